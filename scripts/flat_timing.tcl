set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir

# LIBRARIES
# One corner a session. With both loaded, a tile path would mix the corners'
# arcs in one report.
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_[string toupper $corner]_nldm_*.lib*]] {
    read_liberty $lib
  }
}

# NETLISTS
# Without a top netlist the tile is timed alone, against its own SDC.
set netlists [list $::env(FLAT_TILE_NETLIST)]
set design rxeq_tile
if {[info exists ::env(FLAT_TOP_NETLIST)] && $::env(FLAT_TOP_NETLIST) ne ""} {
  lappend netlists $::env(FLAT_TOP_NETLIST)
  set design rxeq_top
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $design

# PARASITICS
# Each tile instance gets its own copy of the tile's parasitics.
set tiles [get_cells -quiet -filter "ref_name == rxeq_tile" *]
if {$design eq "rxeq_top"} {
  if {[llength $tiles] != 12} {
    error "rxeq_top holds [llength $tiles] rxeq_tile instances instead of 12"
  }
  set parasitics [list $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)]
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
} else {
  set parasitics [list $::env(FLAT_TILE_SPEF)]
  read_spef $::env(FLAT_TILE_SPEF)
}

# CONSTRAINTS
# The SDC takes its port budgets from the propagated tree, so the tree counts
# as built before it is read.
set ::clock_tree_built 1
read_sdc $root/constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# REPORTS
set summary [open $out_dir/${mode}_$corner.txt w]
puts $summary "$design, $mode mode, [string toupper $corner] corner"
puts $summary "netlists: [join $netlists {, }]"
puts $summary "parasitics: [join $parasitics {, }]"

proc path_line {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "  %8.1f ps  %s -> %s" [get_property $path slack] $start $end]
}

proc worst_paths {title count args} {
  global summary
  set paths [lrange [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr {$count - 1}]]
  puts $summary "\n$title"
  if {![llength $paths]} {
    puts $summary "  none"
  }
  foreach path $paths {
    puts $summary [path_line $path]
  }
}

# worst slack
set results {}
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  dict set results $check $slack
  worst_paths "Worst $check paths" 3 -path_delay $side
}

# paths across a tile boundary
if {$design eq "rxeq_top"} {
  set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
  set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]
  set into [list -through $tile_inputs]
  set from [list -through $tile_outputs]
} else {
  set into [list -from [all_inputs]]
  set from [list -to [all_outputs]]
}
foreach {check side} {setup max hold min} {
  worst_paths "Worst $check paths into a tile" 5 -path_delay $side {*}$into
  worst_paths "Worst $check paths out of a tile" 5 -path_delay $side {*}$from
}

# clock arrival at the port registers
# The mean of early and late arrival is the figure that the port budgets and
# the integration notes use.
proc clock_pin {register_pin} {
  return [get_pins -of_objects [get_cells -of_objects $register_pin] -filter "is_register_clock == 1"]
}

if {$design eq "rxeq_top"} {
  set port_groups {ADC adc_sample* from decision dec_* to}
} else {
  set port_groups {window win_sample* from candidate cand_symbol* to}
}
puts $summary "\nClock arrival at the port registers (ps)"
puts $summary [format "  %-10s %9s %7s %7s %7s %7s" group registers early late mean spread]
foreach {group pattern direction} $port_groups {
  set paths [find_timing_paths -$direction [get_ports $pattern] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  set names {}
  foreach path $paths {
    set pin [get_property $path [expr {$direction eq "from" ? "endpoint" : "startpoint"}]]
    set clock [clock_pin $pin]
    if {[llength $clock]} {
      dict set names [get_full_name $clock] $clock
    }
  }
  if {![dict size $names]} {
    puts $summary [format "  %-10s %9s" $group none]
    continue
  }
  set early Inf
  set late -Inf
  set centres {}
  dict for {name clock} $names {
    set low [get_property $clock arrival_min_rise]
    set high [get_property $clock arrival_max_rise]
    set early [expr {min($early, $low)}]
    set late [expr {max($late, $high)}]
    lappend centres [expr {($low + $high) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}]
  set spread [expr {[tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres]}]
  puts $summary [format "  %-10s %9d %7.1f %7.1f %7.1f %7.1f" $group [dict size $names] $early $late $mean $spread]
}

# slew limits
# The tiles' views carry no slew limit on their pins, so a slow edge into a
# tile shows only here, at the kit cells behind the pin.
set slew_misses [sta::max_slew_violation_count]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set slew_report [split [string trim [sta::redirect_string_end]] "\n"]
puts $summary "\nSlew limit misses: $slew_misses"
foreach line [lrange $slew_report 0 24] {
  puts $summary "  $line"
}
if {[llength $slew_report] > 25} {
  puts $summary "  ... [expr {[llength $slew_report] - 25}] more lines"
}

# annotation
sta::redirect_string_begin
report_parasitic_annotation
set annotation [string trim [sta::redirect_string_end]]
puts $summary "\nParasitics"
foreach line [split $annotation "\n"] {
  puts $summary "  $line"
}

# RESULT
set failed 0
puts $summary ""
foreach check {setup hold} {
  set slack [dict get $results $check]
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  set line [format "%s flat %s %s %s %s worst slack %+.1f ps" $verdict $design $mode $corner $check $slack]
  puts $summary $line
  puts $line
  if {$slack < 0} {
    set failed 1
  }
}
set verdict [expr {$slew_misses ? "FAIL" : "PASS"}]
set line [format "%s flat %s %s %s slew %d pins over their limit" $verdict $design $mode $corner $slew_misses]
puts $summary $line
puts $line
if {$slew_misses} {
  set failed 1
}
close $summary
if {$failed} {
  exit 1
}
