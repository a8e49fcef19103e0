set top_build $::env(TOP_BUILD)
read_db $top_build/7_place.odb
source $::env(ROOT)/flow/top/timing.tcl
set block [ord::get_db_block]

# TILES OFF THE TREE
# The builder puts the tiles and the clock gates together on one macro tree,
# balanced to the tiles' own insertion, which clocks the gated registers
# early. The tiles' clk pins are taken off the net here, and the next stage
# hangs them on a tree of their own.
set clk_net [$block findNet clk]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend tiles $inst
  }
}

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, where M5 has 19, so the
# tree is sized on M5. Clusters span at most 20 um, as in the tile: with
# 40 um, the routed leaves of 30 sinks on a BUFx8 reached 182 ps of slew at
# SS and 167 ps at TT, where sign-off allows 60 ps at TT (top-r11). The builder's dummy loads are left out, since it
# takes them from an SLVT inverter that it then cannot find in the database
# (CTS-0118).
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 20 \
  -dont_use_dummy_load \
  -repair_clock_nets
global_connect
write_db $top_build/8_cts_tree.odb
