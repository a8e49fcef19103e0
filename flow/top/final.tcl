set top_build $::env(TOP_BUILD)
read_db $top_build/13_vt.odb
source $::env(ROOT)/flow/top/timing.tcl
source $::env(ROOT)/flow/top/clock_arrivals.tcl
source $::env(ROOT)/scripts/clock_sinks.tcl
source $::env(ROOT)/flow/top/trunk_rule.tcl
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/rxeq_top.func.sdc
set block [ord::get_db_block]
set reports $top_build/reports

# FILL
# Decap cells are left out, because placed after routing they can break the
# spacing to the wires.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $reports/6_final_antennas.txt

# NET NAMES
# A net that keeps a port's name after the port was moved off it (the scan
# stitch leaves the tile's scan output on the net named scan_out[c]) is
# written to Verilog as that port's bit, which joins the two. In top-r15 the
# scan flush traced each of the twelve tile chains into both the port and
# the top's first flop. Such nets are renamed.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set new_name "${name}_int"
  if {[$block findNet $new_name] ne "NULL"} {
    error "cannot rename $name: $new_name exists"
  }
  $net rename $new_name
  puts "net $name renamed $new_name, since port $name is on [[$bterm getNet] getName]"
}

# DATABASE
# Written before extraction, which drops the router's patches.
check_clock_sinks "final"
check_trunk_rule "final"
write_db $top_build/6_final.odb
write_def $top_build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $top_build/6_final.v
write_sdc -no_timestamp $top_build/6_final.sdc

# EXTRACTION
# One set of extraction rules serves both corners. The SPEF is read for each
# corner, since a single read leaves the fast corner without it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $top_build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $top_build/6_final.spef
}

# REPORTS
report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/6_final_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/6_final_hold_ff.rpt
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
puts [format "setup slack SS %.1f ps, TNS SS %.1f ps; hold slack SS %.1f ps, FF %.1f ps" \
  [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
  [sta::worst_slack -min -corner ss] [sta::worst_slack -min -corner ff]]
clock_arrivals $reports/6_final_arrivals.txt "build/top/6_final.odb, extracted"

set violations 0
# The slew split leaves the routed database's last violation report, its
# own or the one before, in 12_slew_violations.rpt. The Vt swaps route nothing.
set drc_report [open $reports/12_slew_violations.rpt]
foreach line [split [read $drc_report] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $drc_report
puts "detailed route violations: $violations"
