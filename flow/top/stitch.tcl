set block [ord::get_db_block]

# CLOCK DOMAINS
# A scan flop's domain is the clock port at the root of its clock pin,
# through clock gates and any buffers.
proc root_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [root_port [$input getNet]]
      }
    }
  }
  return ""
}

set domains {clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [root_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $inst
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders the flops from the start point to each nearest neighbour in turn.
proc nearest_order {start flops} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[centre $inst]]
  }
  lassign $start x y
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Joins the flops SI to QN from the start net, and returns the net of the
# last QN.
proc link_chain {start_net flops} {
  set net $start_net
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set name "[$inst getName]_scan_q"
      $output connect [odb::dbNet_create [ord::get_db_block] $name]
    }
    set net [$output getNet]
  }
  return $net
}

# CLOCK CHAINS
# The top's clk flops are split evenly by x into 12 slices, west to east.
# Chain 2c + i enters tile c and tile c + 6 from its input port, as the RTL
# joins them, and then takes slice 2c + i on its way to the output port, so
# each chain's flops lie near the column whose tiles it passes. The tiles'
# scan inputs then keep their RTL drivers, which sign-off's equivalence
# check compares; with the top's flops ahead of the tiles, twelve tile
# inputs differed from the synthesized netlist (top-r11). Within a slice
# the order runs from the output port to each nearest neighbour in turn, and
# the chain takes it backwards.
set flops {}
foreach inst [dict get $domains clk] {
  lappend flops [list $inst [lindex [centre $inst] 0]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
for {set chain 0} {$chain < 12} {incr chain} {
  set first [expr {$chain * $count / 12}]
  set last [expr {($chain + 1) * $count / 12 - 1}]
  set slice {}
  foreach entry [lrange $flops $first $last] {
    lappend slice [lindex $entry 0]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tile_pin [[$block findInst u_tile_[expr {$chain / 2 + 6}]] findITerm "scan_out\[[expr {$chain % 2}]\]"]
  set start_net [$tile_pin getNet]
  if {[$port getNet] ne $start_net} {
    error "[[$tile_pin getInst] getName]/[[$tile_pin getMTerm] getName] does not drive [$port getName]"
  }
  set order [lreverse [nearest_order [centre [$port getBPins]] $slice]]
  $port disconnect
  $port connect [link_chain $start_net $order]
  puts "chain $chain: [[$tile_pin getInst] getName], then [llength $order] top flops"
}

# FABRIC CHAIN
# Chain 12 holds the cfg_clk flops. Its output port is tied low in the RTL,
# so the tie goes and the port takes the last flop's output.
set port [$block findBTerm "scan_in\[12\]"]
set out_port [$block findBTerm "scan_out\[12\]"]
set old_net [$out_port getNet]
set order [nearest_order [centre [$port getBPins]] [dict get $domains cfg_clk]]
$out_port disconnect
$out_port connect [link_chain [$port getNet] $order]
puts "chain 12: [llength $order] top flops"

# The tie cell and any buffer that drove the port now drive nothing.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}
remove_unloaded $old_net
