source flow/tile/setup.tcl
source flow/tile/figures.tcl
source scripts/clock_sinks.tcl
load_stage $tile_dir/4_place.odb constraints/rxeq_tile.func.sdc

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, where M4 and M5, which
# carry the trunk, have 20. The tree is sized on M5 so that it is not
# overbuilt against a wire that the router never draws. The builder's dummy
# loads (clkload*) stay. Without them the skew at SS rose from 13.5 to
# 20.4 ps after the tree, and the incremental route of the next stage's
# repair stopped with GRT-0228 (a usage of 65530, the router's counter
# wrapped) in the closure milestone's first clean rebuild.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M5 -clock M2-M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets
global_connect

detailed_placement
estimate_parasitics -placement

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which
# exists only now that the tree is built.
set ::clock_tree_built 1
read_strict_sdc constraints/rxeq_tile.func.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at both.
# Hold is repaired to 13 ps beyond the uncertainty. Routing and extraction
# take about 4 ps of it, and a register pair inside the tile reads 4 to 6 ps
# worse in flat timing of the top than alone.
repair_timing -setup -repair_tns 100

# The delay cells are barred with the other narrow cells of the platform
# and freed for hold alone. One HB4 gives 30 ps at FF, where each port
# input needs about that much, and takes the place of three BUFx2 in the
# crowded rows along the pin edge.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 13
set_dont_use $delay_cells
global_connect

detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set reports $tile_dir/reports
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {fanout slew} -digits 1 > $reports/5_cts_setup_ss.txt
report_checks -scenes ff -path_delay min -group_path_count 5 -fields {slew} -digits 1 > $reports/5_cts_hold_ff.txt
report_clock_skew -digits 1 > $reports/5_cts_skew.txt
report_clock_latency -digits 1 >> $reports/5_cts_skew.txt

lassign [clock_pin_slew 60.0] slew slew_pin slew_over
puts [format "Worst clock pin slew %.1f ps at %s, %d pins over 60 ps" $slew $slew_pin $slew_over]
set clock_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr clock_buffers }
}
stage_figures 5_cts [dict create clock_buffers $clock_buffers clock_slew_ps $slew]

check_clock_sinks "clock tree"
write_db $tile_dir/5_cts.odb
