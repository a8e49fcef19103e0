set top_build $::env(TOP_BUILD)
read_db $top_build/5_pins.odb
source $::env(ROOT)/flow/top/timing.tcl

# BROADCAST NETS
source $::env(ROOT)/flow/top/broadcast.tcl
build_broadcast_lines BUFx4_ASAP7_75t_L

# GLOBAL PLACEMENT
# Timing-driven placement keeps none of its trial buffers. They would join the
# spine groups of their drivers and crowd the west region with repeaters for
# the window nets, which repair places along the spine instead.
global_placement -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0

# SCAN CHAINS
source $::env(ROOT)/flow/top/stitch.tcl
global_connect

write_db $top_build/6_global.odb
