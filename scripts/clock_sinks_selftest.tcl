# Self-test of the clock-sink check (scripts/clock_sinks.tcl): a clock
# buffer planted on the database's clk net with nothing on its output must
# stop the check. Run by make check-clock-sinks on the tile's placed
# database; SINKS_DB names it.
read_db $::env(SINKS_DB)
source $::env(ROOT)/scripts/clock_sinks.tcl
set block [ord::get_db_block]
set clk [$block findNet clk]
if {$clk eq "NULL"} { error "self-test: no clk net in $::env(SINKS_DB)" }
set defects [clock_sink_defects]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set planted [odb::dbInst_create $block $master planted_clock_buffer]
set net [odb::dbNet_create $block planted_clock_buffer_out]
$net setSigType CLOCK
[$planted findITerm A] connect $clk
[$planted findITerm Y] connect $net
if {![catch {check_clock_sinks "self-test"} message]} {
  error "FAIL clock sink check: the planted sinkless buffer passed"
}
if {"planted_clock_buffer" ni [clock_sink_defects]} {
  error "FAIL clock sink check: the planted buffer is not among the defects: $message"
}
puts "PASS clock sink check: refused the planted buffer ($message); [llength $defects] defects before planting"
