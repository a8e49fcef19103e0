set top_build $::env(TOP_BUILD)
read_db $top_build/12_slew.odb
source $::env(ROOT)/flow/top/timing.tcl
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/rxeq_top.func.sdc
foreach corner {ss ff} {
  read_spef -corner $corner $top_build/12_slew.spef
}
set reports $top_build/reports

# VT SWAP ON THE ROUTED TOP
# The ECO rounds foresaw +10.6 and +10.4 ps of setup at SS and their
# extractions read -20.3 and -12.9 ps (top-r15), since the repair
# estimates every net of a cell that it changes from placement, about 20%
# under the extracted wire. Here the cells of the worst path are swapped
# from LVT to SLVT by replace_cell, which keeps each net's extraction. The
# two flavors share their layout but for the implant, so no wire moves and
# the stage routes nothing.
set setup_margin 25
proc setup_slack {} {
  return [sta::worst_slack -max -corner ss]
}
proc hold_slack {} {
  return [expr {min([sta::worst_slack -min -corner ss], [sta::worst_slack -min -corner ff])}]
}
set hold_before [hold_slack]
puts [format "12_slew: setup SS %.1f ps, TNS SS %.1f ps; hold %.1f ps" [setup_slack] \
  [sta::total_negative_slack -max -corner ss] $hold_before]

# Paths into a tile need more. The views' setup times are scalars that carry
# neither the derates nor the slew of the tile's first cells, and flat
# timing read up to 33 ps less than the view on the broadcast into u_tile_11
# (top-r15: flat -14.2 ps, view +18.6 ps at u_tile_11/win_sample[20]). Flat
# timing must reach +20 ps, so they are swapped up to 55 ps.
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == rxeq_tile" *] -filter "direction == input"]
set tile_margin 55
proc worst_path {args} {
  return [lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack {*}$args] 0]
}
proc swap_path {path} {
  global swapped
  set count 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_L $master]} continue
    # Registers stay LVT. A faster flop also speeds its scan hop into the
    # next flop's SI, which took hold at FF from 14.0 to 9.9 ps in top-r17.
    if {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]]} continue
    set fast [regsub {_L$} $master _SL]
    if {[get_lib_cells -quiet $fast] eq ""} continue
    replace_cell $inst $fast
    lappend swapped [get_full_name $inst]
    incr count
  }
  if {$count == 0} {
    puts "vt_swap: no LVT cell left on the path to [get_full_name [get_property $path endpoint]]"
  }
  return $count
}

set swapped {}
for {set round 1} {[setup_slack] < $setup_margin && $round <= 200} {incr round} {
  if {![swap_path [worst_path]]} break
}
for {set round 1} {$round <= 400} {incr round} {
  set path [worst_path -to $tile_pins]
  if {[get_property $path slack] >= $tile_margin || ![swap_path $path]} break
}
puts [format "vt_swap: worst path into a tile %.1f ps" [get_property [worst_path -to $tile_pins] slack]]

# HOLD AFTER THE SWAPS
# A swap speeds every path through the cell, the shortest ones too. In
# top-r17's first run the swaps took hold at FF from 14.0 to 9.9 ps, on scan
# hops from a swapped flop straight into the next flop's SI (u_align/h1[23]
# to u_align/h1[19]). While hold is under the ECO's margin, the swapped cells
# on the worst hold path go back to LVT. Reading hold after each swap inside
# the swap loop left this session's timing wrong (-664.7 ps of setup where a
# new session read +78.3 ps), so the swaps are undone after the loop.
set hold_margin 14
set undone {}
for {set round 1} {[hold_slack] < $hold_margin && $round <= 100} {incr round} {
  set path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  set count 0
  foreach name $names {
    set index [lsearch -exact $swapped $name]
    if {$index < 0} continue
    set inst [get_cells $name]
    replace_cell $inst [regsub {_SL$} [get_property $inst ref_name] _L]
    set swapped [lreplace $swapped $index $index]
    lappend undone $name
    incr count
  }
  if {$count == 0} {
    puts "vt_swap: no swapped cell on the worst hold path"
    break
  }
}
puts [format "vt_swap: %d swaps undone for hold" [llength $undone]]

# SLEW AFTER THE SWAPS
# The split leaves a net over the slew limit where its buffer cannot stand
# half-way to every load (top-r18: scan_out[2], 323 ps at the port with the
# buffer 131 um west of it). The driver of each such net goes to SLVT,
# which keeps its footprint and wires (313 ps there).
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line] || [regexp {^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      error "vt_swap: unread line in the slew report: $line"
    }
    lappend pins $pin
  }
  return $pins
}
unset_case_analysis [get_ports scan_en]
set slew_swapped {}
foreach pin [slew_pins] {
  set port [get_ports -quiet $pin]
  if {[llength $port]} {
    set net [[sta::sta_to_db_port $port] getNet]
  } else {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [get_cells [[$iterm getInst] getName]]
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_L $master]} continue
    replace_cell $inst [regsub {_L$} $master _SL]
    lappend slew_swapped [get_full_name $inst]
  }
}
set slew_left [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts [format "vt_swap: %d drivers to SLVT for slew, %d pins left over the limit" [llength $slew_swapped] $slew_left]
set swapped [concat $swapped $slew_swapped]
set hold_after [hold_slack]
puts [format "vt_swap: %d cells to SLVT; setup SS %.1f ps, TNS SS %.1f ps, %.1f ps into a tile; hold %.1f ps" [llength $swapped] \
  [setup_slack] [sta::total_negative_slack -max -corner ss] [get_property [worst_path -to $tile_pins] slack] $hold_after]
if {$hold_after < 0 && $hold_after < $hold_before} {
  error "vt_swap: hold fell from $hold_before to $hold_after"
}
set out [open $reports/13_vt_swapped.txt w]
puts $out [join $swapped \n]
close $out
set out [open $reports/13_vt_undone.txt w]
puts $out [join $undone \n]
close $out
report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/13_vt_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/13_vt_hold_ff.rpt

write_db $top_build/13_vt.odb
