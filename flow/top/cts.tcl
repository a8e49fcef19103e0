set top_build $::env(TOP_BUILD)
read_db $top_build/7_place.odb
source $::env(ROOT)/flow/top/timing.tcl
source $::env(ROOT)/scripts/clock_sinks.tcl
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
# tree is sized on M5. With 40 um clusters of 30 sinks, the routed leaves
# reached 167 ps of slew at TT, where sign-off allows 60 ps (top-r11). The
# builder kept few of its clusters within 20 um, since the spine's registers
# lie sparse: leaves of 30 sinks still spanned up to 81 um and read 107 ps at
# TT after global route (top-r14). Clusters of 12 sinks and the split below
# bring the placement estimate under 60 ps. The builder's dummy loads are
# left out, since it takes them from an SLVT inverter that it then cannot
# find in the database (CTS-0118).
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 \
  -dont_use_dummy_load \
  -repair_clock_nets

# LEAF SPLIT
# Sinks over 20 um from their leaf buffer go to new buffers of the same
# size, each at the centre of a group of sinks within 20 um of its seed,
# the farthest sink left. The new buffers hang on the leaf's own parent net,
# and the next stage levels their delay with the rest. Where no sink lies
# within 20 um of the leaf buffer, the leaf buffer itself moves to its first
# group's centre and keeps that group: in top-r15 a new buffer took every
# sink of clkbuf_leaf_28_clk_regs, which was left driving nothing.
set reach [ord::microns_to_dbu 20.0]
set split 0
set moved 0
foreach leaf [$block getInsts] {
  if {![string match clkbuf_leaf_* [$leaf getName]]} continue
  set output [$leaf findITerm Y]
  set parent [[$leaf findITerm A] getNet]
  lassign [$leaf getLocation] leaf_x leaf_y
  set far {}
  set near 0
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} { lappend far [list $iterm $x $y] } else { incr near }
  }
  while {[llength $far]} {
    set far [lsort -integer -decreasing -index 1 $far]
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} { lappend group $entry } else { lappend rest $entry }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    if {$near == 0} {
      # The leaf buffer keeps this group and moves to it.
      $leaf setLocation {*}$centre
      $leaf setPlacementStatus PLACED
      set near [llength $group]
      incr moved
      continue
    }
    set name [$leaf getName]_split$split
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $group {
      lassign $entry iterm x y
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "leaf split: $split new leaf buffers, $moved leaf buffers moved to their sinks"
check_clock_sinks "clock tree"

global_connect
write_db $top_build/8_cts_tree.odb
