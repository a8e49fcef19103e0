set top_build $::env(TOP_BUILD)
# One ECO round: from the routed database ECO_FROM and its extraction
# ECO_FROM.spef to ECO_TO (flow/top.mk runs two rounds).
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
read_db $top_build/$eco_from.odb
source $::env(ROOT)/flow/top/timing.tcl
source $::env(ROOT)/flow/top/regions.tcl
source $::env(ROOT)/flow/top/ports.tcl
source $::env(ROOT)/flow/top/trunk_rule.tcl
source $::env(ROOT)/flow/top/route_markers.tcl
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/rxeq_top.func.sdc
set block [ord::get_db_block]
set reports $top_build/reports
# The database that the round starts from routed clean.
check_route_markers $reports/${eco_from}_violations.rpt "eco $eco_to, input $eco_from"

# ECO ON THE ROUTED TOP
# The routed top is timed on its own extraction (ECO_FROM.spef, written by
# flow/top/extract.tcl in a session of its own, since extraction drops the
# router's patches from the database it runs in). Where setup at SS or hold
# at either corner misses, or a slew or capacitance limit is broken, repair
# runs once more: new and resized cells are legalized with every other cell
# locked, the wires of each net whose pins changed or moved are taken out,
# and global and detailed routing route those nets again. Where nothing
# misses, the routed database passes on unchanged.
#
# The functional SDC holds scan_en low, so the timer sees no slew on it and
# the earlier stages left its 3,586 loads on one net (89.9 ns at the SE pins
# in sign-off, top-r11). Electrical repair therefore runs with scan_en free,
# and the case analysis comes back for timing repair.
# The placement estimate comes first, so that the repair has a source of
# parasitics for the nets it changes; the SPEF then replaces it on every
# routed net. Without it the changed nets fell back to wire-load models
# (EST-0027), and in top-r15 the first round foresaw +2.4 ps of setup at SS
# where its extraction read -26.5 ps, on a buffer that it had sized for a
# net without wire (u_lms/wire10814, BUFx2 on 25.3 fF over 81 um).
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $top_build/$eco_from.spef
}
proc slacks {} {
  return [list [sta::worst_slack -max -corner ss] \
    [expr {min([sta::worst_slack -min -corner ss], [sta::worst_slack -min -corner ff])}]]
}
proc electrical_misses {} {
  unset_case_analysis [get_ports scan_en]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  return $misses
}
# The tree stage buffers the ports, so none should be left here. A buffer
# put in here makes the SPEF name pins that its net no longer has, and the
# SPEF is then read again below.
set unbuffered [ports_to_buffer]
puts "eco: [llength $unbuffered] ports meet logic without a buffer"

lassign [slacks] setup_slack hold_slack
set electrical [electrical_misses]
puts [format "$eco_from: setup SS %.1f ps, TNS SS %.1f ps; hold %.1f ps; %d slew and capacitance misses" $setup_slack \
  [sta::total_negative_slack -max -corner ss] $hold_slack $electrical]
report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/${eco_to}_before_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/${eco_to}_before_hold_ff.rpt

# The margins are the release's targets (+20 ps setup at SS, +10 ps hold
# at FF) with room for flat timing, which read hold up to 4 ps worse than
# the tiles' views (top-r16).
set setup_margin 25
set hold_margin 14
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $electrical == 0 && ![llength $unbuffered]} {
  puts "eco: nothing misses, the routed database passes on unchanged"
  file copy -force $reports/${eco_from}_violations.rpt $reports/${eco_to}_violations.rpt
  check_trunk_rule "eco $eco_to"
  write_db $top_build/$eco_to.odb
  exit
}

# Each net's pins, by cell, pin and place, to find the nets that change.
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}
set shapes {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set shapes [$net getName] [net_shape $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Fill is not placed yet at this stage (flow/top/final.tcl places it).
# Buffers are not removed: merging two routed nets stopped the incremental
# router with GRT-0703 (no segment at a pin) in top-r15.
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -start_incremental
buffer_ports $unbuffered
# The buffers are made in the database, past the parasitics' bookkeeping
# (EST-0104 otherwise), so the estimate and the SPEF are read again.
if {[llength $unbuffered]} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $top_build/$eco_from.spef
  }
}
# The slew margin is 30%, because flat timing reads the nets at the tiles'
# pins slower than the views do. A tile output seen at 256 ps through the
# view reached 343 ps at its load in flat timing (u_tile_8/scan_out[0] to
# u_rls/u_gain/det3[10], in a trial on top-r17 with a 5% margin).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]
# Setup is repaired by Vt swaps first, which keep each cell's footprint, so
# nothing moves and every routed net keeps its extraction. In top-r15 the
# full repair foresaw +2.4 and +5.6 ps in two rounds and the extraction then
# read -26.5 and -24.5 ps, since resized cells were legalized up to 32 um
# away and the nets that were routed anew read only an estimate. A Vt swap
# took the second result from -24.5 to +20.6 ps with 133 cells. The full
# repair runs only for what the swaps leave.
lassign [slacks] setup_slack hold_slack
if {$setup_slack < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -sequence "vt_swap,sizeup_match"
}
lassign [slacks] setup_slack hold_slack
if {$setup_slack < 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
}
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
set_dont_use $delay_cells

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
join_regions
detailed_placement -max_displacement {40 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $shapes $name] && [dict get $shapes $name] eq [net_shape $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/${eco_to}_congestion.rpt

# Every wire is taken out and the whole top is routed again from its guides,
# the changed nets' new ones among them. An incremental detailed route of the
# changed nets alone stopped with DRT-1231 (a pin without an access point) on
# nets that the ECO did not touch, in top-c1 twice in a row. Routing the top
# again in the same session after such a stop held at 1,379 markers, most of
# them on the clk trunk nets' M6 and M7 shapes, for 60 iterations; a full
# route from the guides without the incremental attempt ended at 0 markers
# in 28 minutes (runs/top-c1.rst, ECO).
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $reports/${eco_to}_violations.rpt -verbose 1
check_route_markers $reports/${eco_to}_violations.rpt "eco $eco_to"
if {![design_is_routed]} {
  error "the top has unrouted nets after the ECO"
}
check_trunk_rule "eco $eco_to"
write_db $top_build/$eco_to.odb
