# CLOCK BUFFERS WITHOUT SINKS
# A buffer or inverter of a clock tree whose output reaches no pin and no
# port is a defect in a hand-off netlist (top-r15 kept one after its leaf
# split). check_clock_sinks lists every such cell of the block and stops the
# stage that calls it. A cell counts as the tree's when its input or output
# net is a clock net. The tree builder's dummy loads (clkload*, output left
# open) are loads by design and are counted apart.
proc clock_sink_defects {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    set clock 0
    foreach net [list $in_net $out_net] {
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {!$clock} continue
    if {$out_net eq "NULL" && [string match clkload* [$inst getName]]} continue
    if {$out_net eq "NULL" || ([llength [$out_net getITerms]] <= 1 && [llength [$out_net getBTerms]] == 0)} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc dummy_loads {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {[string match clkload* [$inst getName]] && $output ne "NULL" && [$output getNet] eq "NULL"} { lappend found [$inst getName] }
  }
  return $found
}

proc check_clock_sinks {where} {
  set found [clock_sink_defects]
  if {[llength $found]} {
    error "$where: [llength $found] clock buffers or inverters drive no sink: [join [lrange $found 0 19] {, }]"
  }
  puts "$where: every clock buffer and inverter drives a sink ([llength [dummy_loads]] dummy loads of the tree builder)"
}
