# ROUTER MARKERS
# The detailed router writes the markers that it could not clear to the
# report given by -output_drc, and ends without an error when some are left.
# A stage that routes therefore reads its report back and stops unless it is
# empty. A missing report stops the stage too, and so does a line that is
# neither a marker, its sources nor its box. make check-route-markers plants
# a report with one marker and one with an unread line.
proc route_markers {report} {
  if {![file exists $report]} {
    error "route markers: no report $report"
  }
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set markers 0
  foreach line $lines {
    if {[regexp {^violation type: } $line]} {
      incr markers
    } elseif {![regexp {^\s*(srcs:.*|bbox = .*|)$} $line]} {
      error "route markers: unread line in $report: $line"
    }
  }
  return $markers
}
proc check_route_markers {report where} {
  set markers [route_markers $report]
  if {$markers > 0} {
    error "$where: $markers router markers left ($report)"
  }
  puts "$where: 0 router markers ([file tail $report])"
}
