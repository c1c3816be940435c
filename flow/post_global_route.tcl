# Antenna repair
# A margin leaves room for the nets that detailed routing lengthens, since
# each later repair costs another detailed route. At 30% the first full run
# still needed five diode rounds inside detailed routing, before the SRAM
# inputs had buffers. At 50% dev3 took 3,340 diodes on 988 nets beyond the
# 600 of the stock round, and 406 diode pins broke the slew limit at ss after
# routing, so the margin is back at 30%.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Supplies of the new buffers and diodes
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
