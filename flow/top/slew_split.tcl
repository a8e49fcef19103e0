set top_build $::env(TOP_BUILD)
read_db $top_build/12_eco.odb
source $::env(ROOT)/flow/top/timing.tcl
source $::env(ROOT)/flow/top/regions.tcl
source $::env(ROOT)/flow/top/trunk_rule.tcl
source $::env(ROOT)/flow/top/route_markers.tcl
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/rxeq_top.func.sdc
set block [ord::get_db_block]
set reports $top_build/reports
check_route_markers $reports/12_eco_violations.rpt "slew split, input 12_eco"

# SLEW ON THE EXTRACTED WIRES
# The ECO rounds repair slew on the placement estimate of the nets that they
# change, and some of their repeaters came out on routes much longer than
# the estimate. In top-r18 the second round left 19 pins over the 320 ps
# limit, ten of them on one net (u_lms/net12696: a BUFx16f, 29 fF and
# 6.9 kohm of routed wire, 345 ps at its loads), and repair_design did not
# split it in either round. Here every net with a pin over 70% of the limit
# in the extraction gets a BUFx4 half-way between its driver and its loads.
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $top_build/12_eco.spef
}
unset_case_analysis [get_ports scan_en]
set limit 320
set threshold [expr {0.7 * $limit}]
puts [format "12_eco: %d pins over the %d ps limit" [sta::max_slew_violation_count] $limit]

# The report is read line by line, and a line that is not a pin row stops
# the stage.
set_max_transition $threshold [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set report [sta::redirect_string_end]
set_max_transition $limit [current_design]
set over {}
foreach line [split $report \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} continue
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin slew]} {
    error "slew split: unread line in the slew report: $line"
  }
  lappend over $pin
}
puts "slew split: [llength $over] pins over $threshold ps"

proc terminal_xy {term} {
  if {[string match *dbBTerm* $term]} {
    lassign [$term getFirstPinLocation] found x y
  } else {
    lassign [$term getAvgXY] found x y
  }
  if {!$found} {
    error "slew split: no position for [$term getName]"
  }
  return [list $x $y]
}

# Nets are collected first, since each one is split once.
set nets {}
foreach pin $over {
  set port [get_ports -quiet $pin]
  if {[llength $port]} {
    set net [[sta::sta_to_db_port $port] getNet]
  } else {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  }
  if {$net eq "NULL" || $net eq ""} {
    error "slew split: $pin has no net"
  }
  dict set nets [$net getName] $net
}

set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
global_route -start_incremental
dict for {name net} $nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    error "slew split: net $name has no driver or no load"
  }
  set sx 0
  set sy 0
  foreach load $loads {
    lassign [terminal_xy $load] x y
    incr sx $x
    incr sy $y
  }
  lassign [terminal_xy $driver] dx dy
  set x [expr {($dx + $sx / [llength $loads]) / 2}]
  set y [expr {($dy + $sy / [llength $loads]) / 2}]

  set inst [odb::dbInst_create $block $buffer slew_split_$count]
  set out_net [odb::dbNet_create $block slew_split_${count}_out]
  foreach load $loads {
    $load disconnect
    $load connect $out_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "slew split: %s, %d loads, buffer at (%.1f, %.1f) um" $name [llength $loads] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr count
}
puts "slew split: $count nets split"

if {$count == 0} {
  global_route -end_incremental
  file copy -force $reports/12_eco_violations.rpt $reports/12_slew_violations.rpt
  check_trunk_rule "slew split"
  write_db $top_build/12_slew.odb
  exit
}

# PLACEMENT
# Only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match slew_split_* [$inst getName]]} {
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

estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $top_build/12_eco.spef
}
puts [format "slew split: %d pins over the limit on the estimate" [sta::max_slew_violation_count]]
set_case_analysis 0 [get_ports scan_en]

# ROUTING
# As in the ECO rounds, the whole top is routed again from its guides.
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -end_incremental -congestion_report_file $reports/12_slew_congestion.rpt
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $reports/12_slew_violations.rpt -verbose 1
check_route_markers $reports/12_slew_violations.rpt "slew split"
if {![design_is_routed]} {
  error "the top has unrouted nets after the slew split"
}
check_trunk_rule "slew split"
write_db $top_build/12_slew.odb
