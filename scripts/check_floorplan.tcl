set root [expr {[info exists ::env(ROOT)] ? $::env(ROOT) : [pwd]}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

set failures 0
proc check {ok message} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $message"
  if {!$ok} {
    incr failures
  }
}

# The newest stage that holds a placement, unless a database is named.
proc open_block {variable candidates} {
  if {[info exists ::env($variable)]} {
    set candidates [list $::env($variable)]
  }
  foreach path $candidates {
    if {[file exists $path]} {
      set db [odb::dbDatabase_create]
      odb::read_db $db $path
      puts "reading $path"
      return [[$db getChip] getBlock]
    }
  }
  return ""
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc layer_number {block name} {
  return [[[[$block getDataBase] getTech] findLayer $name] getRoutingLevel]
}

# NETLIST TRACING
# Buffers, inverters and hold cells pass a signal on unchanged for these
# checks. Clock gates pass the clock.
proc passes {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc driver_port {net through_gates} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set input [$inst findITerm A]
    } elseif {$through_gates && [string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      return ""
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    return [driver_port [$input getNet] $through_gates]
  }
  return ""
}

# Every load on the net, through buffers, that is a scan input of a flop or a
# chain input of a tile, and every chain output port reached.
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend loads [list tile $inst [string map {scan_in scan_out} $pin]]
    } elseif {[passes $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[chain_loads [$output getNet]]
      }
    }
  }
  return $loads
}

# Follows one chain from its input port. Returns the flops, the tiles passed
# and the output port reached, or an error text.
proc trace_chain {block port} {
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set tiles {}
  set seen {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      return [list $flops $tiles "" "[llength $loads] chain loads after [llength $flops] flops"]
    }
    set load [lindex $loads 0]
    switch [lindex $load 0] {
      port {
        return [list $flops $tiles [lindex $load 1] ""]
      }
      flop {
        set inst [lindex $load 1]
        lappend flops $inst
        set next [$inst findITerm QN]
      }
      tile {
        set inst [lindex $load 1]
        lappend tiles [$inst getName]
        set next [$inst findITerm [lindex $load 2]]
      }
    }
    if {[dict exists $seen $inst]} {
      return [list $flops $tiles "" "loop at [$inst getName]"]
    }
    dict set seen $inst 1
    set net [$next getNet]
    if {$net eq "NULL"} {
      return [list $flops $tiles "" "open after [$inst getName]"]
    }
  }
}

proc driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# Every flop is a scan flop with SE on scan_en and SI driven, apart from the
# synchronizer stages (stage1_q and stage2_q of rxeq_sync, and the
# asynchronous-reset flops of rxeq_reset_sync).
proc check_flops {block level} {
  set scan {}
  set plain 0
  set others {}
  set bad_enable 0
  set bad_input 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend scan $inst
      set enable [[$inst findITerm SE] getNet]
      if {$enable eq "NULL" || [driver_port $enable 0] ne "scan_en"} {
        incr bad_enable
      }
      set input [[$inst findITerm SI] getNet]
      if {$input eq "NULL" || ![driven $input]} {
        incr bad_input
      }
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      set name [$inst getName]
      if {[string match DFFASRHQN* $master] || [string match *stage1_q* $name] || [string match *stage2_q* $name]} {
        incr plain
      } else {
        lappend others $name
      }
    }
  }
  check [expr {![llength $others]}] "$level: every flop but the synchronizer stages is a scan flop ([llength $scan] scan, $plain synchronizer, [llength $others] other[expr {[llength $others] ? ": [lrange $others 0 4]" : ""}])"
  check [expr {$bad_enable == 0}] "$level: every scan flop has SE on scan_en ($bad_enable not)"
  check [expr {$bad_input == 0}] "$level: every scan flop has its SI driven ($bad_input not)"
  return $scan
}

proc check_chains {block level specs scan} {
  set chained {}
  set lengths {}
  foreach {chain domain expected_tiles} $specs {
    lassign [trace_chain $block "scan_in\[$chain\]"] flops tiles end problem
    set wrong_domain 0
    foreach inst $flops {
      dict set chained $inst 1
      if {[driver_port [[$inst findITerm CLK] getNet] 1] ne $domain} {
        incr wrong_domain
      }
    }
    set ok [expr {$problem eq "" && $end eq "scan_out\[$chain\]" && $tiles eq $expected_tiles && $wrong_domain == 0}]
    check $ok "$level: chain $chain runs from scan_in\[$chain\] to $end through [llength $flops] $domain flops[expr {[llength $tiles] ? " and $tiles" : ""}][expr {$problem ne "" ? " ($problem)" : ""}][expr {$wrong_domain ? " ($wrong_domain on another clock)" : ""}]"
    if {$domain eq "clk"} {
      lappend lengths [llength $flops]
    }
  }
  check [expr {[dict size $chained] == [llength $scan]}] "$level: the chains hold all [llength $scan] scan flops ([dict size $chained] chained)"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {$spread <= 1}] "$level: the clk flops are split evenly over the chains (lengths $lengths)"
}

# VT MIX
# SLVT at most 25% of the cells of each level. Taps, fillers, decaps and
# the tiles themselves are not counted.
proc check_vt_mix {block level} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  check [expr {$cells > 0 && $share <= 25.0}] [format "%s: SLVT %d of %d cells (%.2f%%), at most 25%%" $level $slvt $cells $share]
}

# TILE
set tile [open_block TILE_ODB [list $build/tile/4_place.odb $build/tile/3_1_global_place.odb]]
check [expr {$tile ne ""}] "tile: a placed database exists"
if {$tile ne ""} {
  set core [$tile getCoreArea]
  set die [$tile getDieArea]
  set area 0
  foreach inst [$tile getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
  check [expr {abs($utilization - 62) <= 3}] [format "tile: utilization %.1f%% within 62%% +- 3 points" $utilization]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check [expr {$aspect >= 0.9 && $aspect <= 1.1}] [format "tile: outline %.3f x %.3f um, aspect %.3f within 10%% of square" \
    [microns $tile [$die dx]] [microns $tile [$die dy]] $aspect]
  # Outline frozen at RTL freeze (doc/floorplan.rst, Outline)
  check [expr {[$die dx] == round([$tile getDbUnitsPerMicron] * 61.668) && [$die dy] == round([$tile getDbUnitsPerMicron] * 61.560)}] \
    [format "tile: outline %.3f x %.3f um is the frozen 61.668 x 61.560 um" [microns $tile [$die dx]] [microns $tile [$die dy]]]

  set off_edge {}
  foreach bterm [$tile getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] != [$die yMin]} {
          lappend off_edge [$bterm getName]
        }
      }
    }
  }
  check [expr {![llength $off_edge]}] "tile: every signal pin on the bottom edge ([llength $off_edge] not[expr {[llength $off_edge] ? ": [lrange $off_edge 0 4]" : ""}])"

  set top_level [layer_number $tile M5]
  check [expr {[$tile getMaxRoutingLayer] <= $top_level && [$tile getMinRoutingLayer] >= 1}] \
    "tile: routing layers M[$tile getMinRoutingLayer] to M[$tile getMaxRoutingLayer], within M1 to M5"
  set high {}
  foreach net [$tile getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$net getName]
        }
      }
    }
  }
  check [expr {![llength $high]}] "tile: no supply metal above M5 ([llength [lsort -unique $high]] nets)"
  check_vt_mix $tile tile
  set tile_scan [check_flops $tile tile]
  check_chains $tile tile {0 clk {} 1 clk {}} $tile_scan
}

# TOP
set top [open_block TOP_ODB [list $build/top/7_place.odb $build/top/6_global.odb]]
check [expr {$top ne ""}] "top: a placed database exists"
if {$top ne ""} {
  set die [$top getDieArea]

  # Tile abstract as the top reads it: nothing above M5.
  set master [[$top getDataBase] findMaster rxeq_tile]
  set highest 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach box [$master getObstructions] {
    set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
  }
  check [expr {$highest <= [layer_number $top M5]}] "top: the tile abstract has no pin or obstruction above M5 (highest M$highest)"

  set north_low Inf
  set south_high 0
  set rows {north {} south {}}
  for {set phase 0} {$phase < 12} {incr phase} {
    set inst [$top findInst u_tile_$phase]
    if {$inst eq "NULL"} {
      check 0 "top: u_tile_$phase exists"
      continue
    }
    set row [expr {$phase < 6 ? "north" : "south"}]
    set orient [expr {$phase < 6 ? "R0" : "MX"}]
    check [expr {[$inst getOrient] eq $orient}] "top: u_tile_$phase in the $row row is $orient ([$inst getOrient])"
    set box [$inst getBBox]
    dict lappend rows $row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $phase]
    if {$phase < 6} {
      set north_low [expr {min($north_low, [$box yMin])}]
    } else {
      set south_high [expr {max($south_high, [$box yMax])}]
    }
  }
  set column_ok 1
  foreach north [dict get $rows north] south [dict get $rows south] {
    if {[lindex $north 0] != [lindex $south 0]} {
      set column_ok 0
    }
  }
  check $column_ok "top: tile p and tile p + 6 share a column"
  set facing 1
  foreach entry [dict get $rows north] {
    if {[lindex $entry 2] != $north_low} {
      set facing 0
    }
  }
  foreach entry [dict get $rows south] {
    if {[lindex $entry 3] != $south_high} {
      set facing 0
    }
  }
  check [expr {$facing && $north_low > $south_high}] [format "top: both rows face a spine of %.2f um" [microns $top [expr {$north_low - $south_high}]]]
  set widest 0
  set narrowest Inf
  foreach row {north south} {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [microns $top [expr {[lindex $sorted $index 0] - [lindex $sorted $index-1 1]}]]
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
    }
  }
  check [expr {$narrowest > 0 && $widest <= 10}] [format "top: channels %.3f to %.3f um, at most 10 um" $narrowest $widest]

  # A full-height M7 strap that crosses a tile's side edge meets the tile
  # grid's M8 straps, which stop at that edge, so its V7 cuts stand partly
  # off M8 (V7.AUX.1 in top-r11).
  set edges {}
  foreach row {north south} {
    foreach entry [dict get $rows $row] {
      lappend edges [lindex $entry 0] [lindex $entry 1]
    }
  }
  set crossing {}
  foreach net {VDD VSS} {
    set net_object [$top findNet $net]
    if {$net_object eq "NULL"} continue
    foreach swire [$net_object getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        foreach edge $edges {
          if {[$box xMin] < $edge && $edge < [$box xMax]} {
            lappend crossing [format "%s at x = %.3f um" $net [microns $top [$box xMin]]]
          }
        }
      }
    }
  }
  check [expr {[llength $crossing] == 0}] "top: no M7 supply strap crosses a tile's side edge ([llength $crossing] do[expr {[llength $crossing] ? ": [lrange $crossing 0 3]" : ""}])"

  check [expr {[$top getMaxRoutingLayer] == [layer_number $top M7]}] \
    "top: signal routing layers M[$top getMinRoutingLayer] to M[$top getMaxRoutingLayer], up to M7"

  set wrong_side {}
  set pin_count 0
  foreach bterm [$top getBTerms] {
    set name [$bterm getName]
    switch -glob $name {
      clk - rst_n - adc_sample* {set side west}
      dec_* {set side east}
      cfg_* - scan_* {set side north}
      default {continue}
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pin_count
        set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                         [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
        if {$found ne $side} {
          lappend wrong_side "$name ($found)"
        }
        if {[[$box getTechLayer] getRoutingLevel] > [layer_number $top M7]} {
          lappend wrong_side "$name (on [[$box getTechLayer] getName])"
        }
      }
    }
  }
  check [expr {$pin_count > 0 && ![llength $wrong_side]}] "top: ADC, clock and reset pins west, decisions east, configuration and scan north, all on M7 or below ([llength $wrong_side] not[expr {[llength $wrong_side] ? ": [lrange $wrong_side 0 4]" : ""}])"

  check_vt_mix $top top
  set top_scan [check_flops $top top]
  set specs {}
  for {set chain 0} {$chain < 12} {incr chain} {
    set column [expr {$chain / 2}]
    lappend specs $chain clk [list u_tile_$column u_tile_[expr {$column + 6}]]
  }
  lappend specs 12 cfg_clk {}
  check_chains $top top $specs $top_scan
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
