# BROADCAST NETS
# The coefficients, slicer levels, interference weights, reset and ADC
# window reach tiles in several columns from one driver in the spine. Left
# to repair, each became a star of up to 260 um on one large buffer, and at
# global route one of them took 700 ps of wire (top-r11). Each such net gets
# a line of buffers along the spine's centre line instead: one buffer in
# each column that the net reaches, between the column's two pins (tile p
# and tile p + 6 have their pins at the same x), each driving that column's
# pins and the next column's buffer, outward from the driver on both sides.
# The driver keeps its loads in the spine and the first buffer of each side.
# Nets with more than 50 loads in the spine (scan_en) are left to repair.
# The lines are built ahead of global placement, which places their buffers
# with the rest. Built after it (top-r13), the 3,554 buffers overlapped on the
# centre row, and legalizing them pushed the spine's cells up to 118 um
# outward, which left setup at -574 ps after repair. Each buffer joins the
# spine group nearest its column, and a driver counts at the centre of its
# group's region, since no cell is placed yet.
proc build_broadcast_lines {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set spine_bottom 0
  set spine_top 1000000000
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set spine_bottom [expr {max($spine_bottom, [$outline yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$outline yMin])}]
    }
  }
  set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
  set groups {}
  foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} continue
    set box [lindex [[$group getRegion] getBoundaries] 0]
    lappend groups [list $group [$box xMin] [$box xMax]]
  }

  # The nets first, since new nets join the block's list.
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set columns {}
    set spine_loads 0
    set driver_x ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set group [$inst getGroup]
        if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
          set box [lindex [[$group getRegion] getBoundaries] 0]
          set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
      } else {
        incr spine_loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {$driver_x eq "" || [dict size $columns] < 2 || $spine_loads > 50} continue
    lappend candidates [list $net $driver_x $columns]
  }

  set buffers 0
  set index 0
  foreach candidate $candidates {
    lassign $candidate net driver_x columns
    set xs [lsort -integer [dict keys $columns]]
    set west {}
    set east {}
    foreach x $xs {
      if {$x < $driver_x} { lappend west $x } else { lappend east $x }
    }
    set west [lsort -integer -decreasing $west]
    foreach side [list $west $east] {
      set feed $net
      foreach x $side {
        set name bcast_$index
        incr index
        set buffer [odb::dbInst_create $block $master $name]
        set line [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $line
        foreach iterm [dict get $columns $x] {
          $iterm disconnect
          $iterm connect $line
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $spine_centre
        [nearest_group $groups $x] addInst $buffer
        incr buffers
        set feed $line
      }
    }
  }
  puts "broadcast lines: $buffers buffers on [llength $candidates] nets"
}

proc nearest_group {groups x} {
  set best ""
  set best_distance Inf
  foreach entry $groups {
    lassign $entry group x1 x2
    set distance [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  return $best
}
