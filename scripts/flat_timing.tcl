# ----------------------------------------------------------------------
# flat_timing.tcl: flat setup and hold slack across both levels
# ----------------------------------------------------------------------

# Run in sta from the project root with the variables of
# flat_session.tcl and REPORTS, the folder for the path report
if {[catch {
  source scripts/flat_session.tcl

  set label ${mode}_$corner
  set misses 0

  # ====================================================================
  # Parasitics
  # ====================================================================

  # A partition copy whose extraction did not apply leaves about 23,000
  # drivers bare. Unread inputs and the adders' inner outputs are a few
  # dozen, so more than 1% of the cells fails the run.
  with_output_to_variable text report_parasitic_annotation
  if {![regexp {Found (\d+) unannotated drivers} $text -> bare]} {
    error "cannot read the parasitic annotation"
  }
  set cells [llength [get_cells -hierarchical *]]
  puts [format "%-30s %8d of %d cells" unannotated_drivers_$corner $bare $cells]
  if {$bare > 0.01 * $cells} { incr misses }

  # ====================================================================
  # Slack
  # ====================================================================

  foreach {check delay} {setup max hold min} {
    set slack [worst_slack -$delay]
    if {$slack > 1e30} { error "no $check check was timed" }
    set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max 0]]
    puts [format "%-30s %8.1f ps, %d ends failing" ${check}_slack_$label $slack $failing]
    if {$slack < 0} { incr misses }
  }

  # ====================================================================
  # Worst paths
  # ====================================================================

  # Up to ten a group in slack order, of which the first ten are kept
  file mkdir $::env(REPORTS)
  set report $::env(REPORTS)/flat_$label.rpt
  set channel [open $report w]
  puts $channel "Flat timing of $top, mode $mode, corner $corner"
  foreach delay {max min} {
    with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 10 \
      -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    set starts [regexp -all -indices -inline {Startpoint:} $text]
    if {[llength $starts] > 10} {
      set text [string range $text 0 [lindex $starts 10 0]-1]
    }
    puts $channel $text
  }
  close $channel
  puts "report $report"

  if {$misses} { error "$misses [expr {$misses == 1 ? "figure misses its limit" : "figures miss their limits"}]" }
} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}
puts PASS
exit 0
