# Self-test of flow/top/route_markers.tcl, the stop of the routing stages on
# markers that the detailed router left. Run by make check-route-markers.
# An empty report must pass; a report with one marker, one with a line that
# the reader does not know, and a missing report must each stop the check.
source $::env(ROOT)/flow/top/route_markers.tcl
set dir $::env(MARKERS_DIR)
file mkdir $dir
proc plant {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
proc expect_stop {report pattern what} {
  if {![catch {check_route_markers $report "self-test, $what"} message]} {
    error "FAIL route markers: $what passed"
  }
  if {![string match $pattern $message]} {
    error "FAIL route markers: $what stopped for another reason: $message"
  }
  puts "self-test, $what: stopped ($message)"
}

# CLEAN REPORT
plant $dir/clean.rpt ""
check_route_markers $dir/clean.rpt "self-test, clean report"

# PLANTED CASES
# The marker is one of the 1,379 that an ECO round of top-c1 left.
plant $dir/marker.rpt "violation type: Rect Only\n\tsrcs: net:clk_trunk_1_0_out\n\tbbox = (50.1760, 81.4400) - (50.2080, 81.5040) on Layer M6\n"
expect_stop $dir/marker.rpt "*1 router markers left*" "one marker"
plant $dir/unread.rpt "violation count 3\n"
expect_stop $dir/unread.rpt "*unread line*" "unread line"
file delete -force $dir/missing.rpt
expect_stop $dir/missing.rpt "*no report*" "missing report"
puts "PASS route markers: refused a marker, an unread line and a missing report"
