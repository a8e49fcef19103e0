set top_build $::env(TOP_BUILD)
read_db $top_build/6_global.odb
source $::env(ROOT)/flow/top/timing.tcl
source $::env(ROOT)/flow/top/regions.tcl
set block [ord::get_db_block]

# ELECTRICAL REPAIR
# Repeaters on the nets from the north edge to the south tiles land over the
# north tiles, where there are no rows. The legalizer may move a cell 80 um,
# more than a tile's height, to bring them back to the spine or a channel.
# New cells that lie in a spine region join its group ahead of each
# legalization, which would otherwise move them out of the region.
# The functional SDC holds scan_en low, so the timer sees no slew on it: it
# is repaired with scan_en free (89.9 ns at the SE pins in sign-off of
# top-r11, where it was not).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
join_regions
detailed_placement -max_displacement {100 80}

# TIMING REPAIR
# Both corners are loaded, so setup is repaired at SS and hold at FF.
# Buffers stay, so that the broadcast lines keep their shape.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_buffer_removal
repair_timing -hold -hold_margin 5
join_regions
detailed_placement -max_displacement {100 80}
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
file mkdir $top_build/reports
report_checks -path_delay max -corner ss -group_path_count 50 -format end > $top_build/reports/place_setup_ends.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} \
  > $top_build/reports/place_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $top_build/reports/place_hold_ff.rpt

puts [format "setup slack SS %.1f ps, FF %.1f ps, TNS SS %.1f ps" [sta::worst_slack -max -corner ss] \
  [sta::worst_slack -max -corner ff] [sta::total_negative_slack -max -corner ss]]
puts [format "hold slack SS %.1f ps, FF %.1f ps" [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]

set cells 0
set slvt 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "cells %d, SLVT %d (%.1f%%), cell area %.1f um2, row utilization %.1f%%" $cells $slvt \
  [expr {100.0 * $slvt / $cells}] [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]

# Centre of each spine group, to show that the groups stayed where planned.
foreach group [$block getGroups] {
  set x 0
  set count 0
  foreach inst [$group getInsts] {
    set x [expr {$x + [lindex [$inst getOrigin] 0]}]
    incr count
  }
  puts [format "group %-6s %5d cells, centre at x = %.1f um" [$group getName] $count [expr {$count ? $x / $count / $dbu : 0}]]
}

write_db $top_build/7_place.odb
