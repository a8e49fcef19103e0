source flow/tile/setup.tcl
source flow/tile/figures.tcl
source scripts/clock_sinks.tcl
set ::clock_tree_built 1
load_stage $tile_dir/7_drt.odb constraints/rxeq_tile.func.sdc
set reports $tile_dir/reports

# FILL
# Every row is closed for the DRC deck. Decap cells are left out, because
# placed after routing they can break the spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_nets [check_antennas -report_file $reports/6_final_antennas.txt]

# DATABASE
# Written before extraction, which drops the router's patches.
check_clock_sinks "final"
write_db $tile_dir/6_final.odb
write_def $tile_dir/6_final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $tile_dir/6_final.v
write_sdc -no_timestamp $tile_dir/6_final.sdc

# EXTRACTION
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
# It is read once for each corner, since a single read leaves the fast
# corner without it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $tile_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $tile_dir/6_final.spef
}

# REPORTS
report_checks -scenes ss -path_delay max -group_path_count 5 -fields {fanout} -digits 1 > $reports/6_final_setup_ss.txt
report_checks -scenes ff -path_delay min -group_path_count 5 -digits 1 > $reports/6_final_hold_ff.txt
report_clock_skew -digits 1 > $reports/6_final_skew.txt

set violations 0
set drc_report [open $reports/7_drt_violations.rpt]
foreach line [split [read $drc_report] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $drc_report

lassign [clock_pin_slew 60.0] slew slew_pin slew_over
puts [format "Worst clock pin slew %.1f ps at %s, %d pins over 60 ps" $slew $slew_pin $slew_over]
stage_figures 6_final [dict create drc $violations antenna_nets $antenna_nets clock_slew_ps $slew]
