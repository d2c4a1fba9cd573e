# Routing helpers

# Route globally, or end an incremental session with the extra arguments, and return the overflow in tracks
# The congestion report counts against the capacity less the layer adjustment, which is held back for
# detailed routing. The router says whether the edges over it still have free tracks; where they do, nothing
# overflows the whole capacity. The first figure is that overflow, the second the one over the adjusted capacity.
proc global_route_overflow {stage args} {
  set report $::env(REPORTS_DIR)/$stage.congestion.rpt
  file delete $report
  with_output_to_variable messages {global_route {*}$args -allow_congestion -congestion_report_file $report}
  puts -nonewline $messages

  set adjusted 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr adjusted $excess
      }
    }
    close $channel
  }
  set overflow $adjusted
  if {[regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $messages]} {
    set overflow 0
  }
  puts "$::env(DESIGN_NAME) $stage: global route overflow $overflow tracks, $adjusted over the adjusted capacity"
  return [list $overflow $adjusted]
}

# Add a figure to the stage's summary and run table row
proc note_figure {stage name value {column ""}} {
  set summary [open $::env(REPORTS_DIR)/$stage.summary.rpt a]
  puts $summary "$name $value"
  close $summary
  if {$column ne ""} {
    lset ::stage_row $column $value
    write_stage_row $::env(REPORTS_DIR)/$stage.row.csv
  }
}

# Violations in a routing check report, one entry each
proc count_violations {report} {
  set count 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}
