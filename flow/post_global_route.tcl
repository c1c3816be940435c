# Antenna repair
# A margin of 50% leaves room for the nets that detailed routing lengthens,
# since each later repair costs another detailed route. At 30% the first full
# run still needed five diode rounds inside detailed routing.
repair_antennas -iterations 5 -ratio_margin 50
check_placement -verbose

# Supplies of the new buffers and diodes
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
