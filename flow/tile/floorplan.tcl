source flow/tile/setup.tcl

# NETLIST
read_verilog $::env(TILE_NETLIST)
link_design rxeq_tile
read_strict_sdc constraints/rxeq_tile.func.sdc

# CORE SIZE
# The outline is frozen from the routed tile-r21 (2,191.7 um2 of cells) at
# 62% utilization, so the core no longer follows the netlist. The scan-swap
# area is still reported for the floorplan check.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

set site_width 0.054
set row_height 0.27
set sites 1102
set rows 220
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "Tile cells %d, flops %d, cell area after scan swap %.1f um2" $cells $flops $cell_area]
puts [format "Tile core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization after scan swap %.1f%%" \
  $core_width $core_height $rows $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

# ROWS AND TRACKS
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ASAP7 M1 carries the cell pins, so signals start on M2. Nothing above M5
# belongs to the tile.
set_routing_layers -signal M2-M5 -clock M2-M5

# TAPS
# A tap every 25 um in each row keeps every cell within the kit's 30 um.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# PINS
source flow/tile/pins.tcl

write_db $tile_dir/2_1_floorplan.odb
