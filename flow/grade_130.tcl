# release 1.2, the 130 MHz grade
# only what differs from release 1.0's settings

# clock tree
# repair margins from the correlation of the flow's slack with the sign-off's on the first routed grade (R12):
# the flow read every compared path as slower than the sign-off did, by at least 0.009 ns on setup and on hold, so
# these margins leave each repaired path about 0.03 ns at sign-off
set setup_margin 0.02
set hold_margin 0.02
