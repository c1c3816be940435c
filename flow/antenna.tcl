# Antenna repair
# A margin of 30% leaves room for the nets that detailed routing lengthens,
# since each later repair costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
