# ----------------------------------------------------------------------
# clock_trees.tcl: insertion delay, skew and scheduled clock offsets
# ----------------------------------------------------------------------

# Run in sta from the project root with the variables of
# flat_session.tcl in func mode, and REPORTS for the list of sinks
if {[catch {
  source scripts/flat_session.tcl
  if {$mode ne "func"} { error "the trees are measured in func, not $mode" }

  # ====================================================================
  # Limits
  # ====================================================================

  # Insertion delay and skew in ps by clock name, and the largest offset
  # of a scheduled endpoint from the mean of its clock's balanced sinks
  set limits {
    core_clk {600.0 100.0}
    pclk*    {600.0 80.0}
    reg_clk  {350.0 {}}
  }
  set offset_limit 130.0
  set misses 0

  # ====================================================================
  # Sinks
  # ====================================================================

  # Latency is the midpoint of the early and late arrival of the rising
  # edge, as sign-off measures the trees
  proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
  }

  # The register files' clock pins are the scheduled endpoints
  set scheduled {}
  foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile_*" *] {
    foreach name {rclk wclk} {
      set pin    [get_pins [get_full_name $macro]/$name]
      set clocks [get_property $pin clocks]
      if {![llength $clocks]} { error "no clock reaches [get_full_name $pin]" }
      foreach clock $clocks {
        dict lappend scheduled [get_name $clock] [list $pin [get_property $macro ref_name] $name]
      }
    }
  }

  # ====================================================================
  # Trees
  # ====================================================================

  file mkdir $::env(REPORTS)
  set report $::env(REPORTS)/clock_trees_$corner.rpt
  set channel [open $report w]
  puts $channel "Clock trees of $top at $corner, latency in ps\n"

  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set limit {}
    dict for {pattern values} $limits {
      if {[string match $pattern $clock]} { set limit $values }
    }
    if {![llength $limit]} { error "no limit for $clock" }
    lassign $limit insertion_limit skew_limit

    # Balanced sinks: every register but the register files
    set balanced {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      dict set balanced [get_full_name $pin] [latency $pin]
    }
    if {![dict size $balanced]} { error "$clock reaches no register" }
    set times [dict values $balanced]
    set shortest  [tcl::mathfunc::min {*}$times]
    set longest   [tcl::mathfunc::max {*}$times]
    set mean      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew      [expr {$longest - $shortest}]
    set insertion $longest

    # Scheduled sinks by offset from the balanced mean
    set offsets {}
    if {[dict exists $scheduled $clock]} {
      foreach sink [dict get $scheduled $clock] {
        lassign $sink pin master name
        set time [latency $pin]
        set insertion [expr {max($insertion, $time)}]
        lappend offsets [list [get_full_name $pin] $master $name $time [expr {$time - $mean}]]
      }
    }

    # Insertion to every sink, skew across the balanced ones
    set lines {}
    set line [format "%-34s %6.1f ps, limit %.0f" "$clock insertion" $insertion $insertion_limit]
    if {$insertion > $insertion_limit} {
      append line "  MISS"
      incr misses
    }
    lappend lines $line
    set line [format "%-34s %6.1f ps, %d sinks from %.1f to %.1f, mean %.1f" \
                "$clock skew" $skew [dict size $balanced] $shortest $longest $mean]
    if {$skew_limit ne ""} {
      append line [format ", limit %.0f" $skew_limit]
      if {$skew > $skew_limit} {
        append line "  MISS"
        incr misses
      }
    }
    lappend lines $line

    # Offsets by register file and pin
    set groups {}
    foreach offset $offsets {
      lassign $offset pin master name time value
      dict lappend groups "$master $name" $value
    }
    dict for {key values} $groups {
      lassign $key master name
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set line [format "%-34s %+6.1f to %+6.1f ps, %d pins, limit %.0f" \
                  "$clock $master/$name offset" $low $high [llength $values] $offset_limit]
      if {max(abs($low), abs($high)) > $offset_limit} {
        append line "  MISS"
        incr misses
      }
      lappend lines $line
    }
    foreach line $lines {
      puts $line
      puts $channel $line
    }

    # Every scheduled pin, and the earliest and latest balanced sinks
    puts $channel "\n  sink       latency   offset  pin"
    foreach offset [lsort -real -index 4 $offsets] {
      lassign $offset pin master name time value
      puts $channel [format "  scheduled  %7.1f  %+7.1f  %s" $time $value $pin]
    }
    set ranked [lsort -real -stride 2 -index 1 $balanced]
    foreach {pin time} [concat [lrange $ranked 0 19] [lrange $ranked end-19 end]] {
      puts $channel [format "  balanced   %7.1f  %+7.1f  %s" $time [expr {$time - $mean}] $pin]
    }
    puts $channel ""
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
