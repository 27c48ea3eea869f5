# ----------------------------------------------------------------------
# offset_check.tcl: routed clock offsets against their table
# ----------------------------------------------------------------------

# Run in sta from the project root with the variables of
# flat_session.tcl in func mode, TABLE for the offsets document and
# REPORTS for the list of endpoints
if {[catch {

  # ====================================================================
  # Limits
  # ====================================================================

  # Largest offset from the balanced tree, and how far a routed offset
  # may lie from its endpoint's routed value and outside its group's
  # routed range (Bejar-P2P Specification, section 13.1)
  set offset_limit 130.0
  set tolerance    10.0

  # A register further than this from its clock's balanced mean is
  # scheduled, and must be in the table. reg_clk has no skew target of
  # its own and takes core_clk's.
  set off_tree {
    core_clk 100.0
    pclk*    80.0
    reg_clk  100.0
  }

  # ====================================================================
  # Table
  # ====================================================================

  # Simple tables of two or more columns in an RST document, each as its
  # header cells and rows of cells with their line numbers. A row whose
  # first cell is empty continues the row above.
  proc rst_tables {path} {
    if {![file readable $path]} { error "missing $path" }
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set rule {^=+( +=+)+$}
    set tables {}
    set at 0
    while {$at < [llength $lines]} {
      set top [lindex $lines $at]
      if {![regexp $rule $top]} {
        incr at
        continue
      }
      set spans [regexp -all -inline -indices {=+} $top]
      set rules {}
      for {set end [expr {$at + 1}]} {$end < [llength $lines]} {incr end} {
        set line [lindex $lines $end]
        if {[regexp $rule $line]} {
          if {$line ne $top} { error "$path:[expr {$end + 1}]: rule differs from the table's first rule" }
          lappend rules $end
          if {[llength $rules] == 2} break
        }
      }
      if {[llength $rules] != 2} { error "$path:[expr {$at + 1}]: table without its closing rule" }
      lassign $rules middle bottom
      set rows {}
      for {set number [expr {$at + 1}]} {$number < $bottom} {incr number} {
        if {$number == $middle} continue
        set line [lindex $lines $number]
        if {[string trim $line] eq ""} continue
        set cells {}
        set previous 0
        foreach span $spans {
          lassign $span first last
          if {[string trim [string range $line $previous [expr {$first - 1}]]] ne ""} {
            error "$path:[expr {$number + 1}]: text between columns"
          }
          if {$span eq [lindex $spans end]} { set last end }
          lappend cells [string trim [string range $line $first $last]]
          set previous [expr {[lindex $span 1] + 1}]
        }
        set kind [expr {$number < $middle ? "header" : "body"}]
        if {[lindex $cells 0] eq "" && [llength $rows] && [lindex $rows end 0] eq $kind} {
          set joined {}
          foreach old [lindex $rows end 2] new $cells {
            lappend joined [string trim "$old $new"]
          }
          lset rows end 2 $joined
        } else {
          if {[lindex $cells 0] eq ""} { error "$path:[expr {$number + 1}]: row without its first cell" }
          lappend rows [list $kind [expr {$number + 1}] $cells]
        }
      }
      set header {}
      set body {}
      foreach row $rows {
        lassign $row kind number cells
        if {$kind eq "header"} { set header $cells } else { lappend body [list $number $cells] }
      }
      lappend tables [list $header $body]
      set at [expr {$bottom + 1}]
    }
    return $tables
  }

  # The one table of the document with these column titles
  proc table_rows {tables path columns} {
    set found {}
    foreach table $tables {
      if {[lrange [lindex $table 0] 0 end] eq [lrange $columns 0 end]} { lappend found [lindex $table 1] }
    }
    if {[llength $found] != 1} {
      error "$path has [llength $found] tables headed '[join $columns {, }]', not one"
    }
    set rows [lindex $found 0]
    if {![llength $rows]} { error "$path: the table headed '[join $columns {, }]' is empty" }
    return $rows
  }

  set corner $::env(CORNER)
  set table_path $::env(TABLE)
  set tables [rst_tables $table_path]

  # Offset groups. Planned values are whole ps or "balanced", routed
  # ranges "LOW to HIGH ps".
  set number {[+-]?[0-9]+(?:\.[0-9]+)?}
  set groups {}
  foreach row [table_rows $tables $table_path {Group Pins Clock Planned "Routed at SS" "Routed at FF"}] {
    lassign $row line cells
    lassign $cells name pins clock planned ss ff
    set where "$table_path:$line"
    if {[dict exists $groups $name]} { error "$where: group '$name' given twice" }
    if {![string is integer -strict $pins] || $pins < 1} { error "$where: pin count '$pins'" }
    if {$planned eq "balanced"} {
      set planned 0.0
    } elseif {![regexp "^($number) ps\$" $planned -> planned]} {
      error "$where: planned offset '$planned'"
    }
    set range [dict create SS $ss FF $ff]
    if {![regexp "^($number) to ($number) ps\$" [dict get $range $corner] -> low high] || $low > $high} {
      error "$where: routed range at $corner '[dict get $range $corner]'"
    }
    foreach value [list $planned $low $high] {
      if {abs($value) > $offset_limit} { error "$where: $value ps in the table is beyond $offset_limit ps" }
    }
    dict set groups $name [dict create pins $pins clock $clock planned $planned low $low high $high \
                             range [dict get $range $corner]]
  }

  # Endpoints by instance and pin, each with its group's planned offset
  # and its own routed offset at SS and at FF ("-71.3 ps")
  set endpoints {}
  set routed    {}
  foreach row [table_rows $tables $table_path {Instance Pin Group Planned "Routed at SS" "Routed at FF"}] {
    lassign $row line cells
    lassign $cells instance pin group planned ss ff
    set where "$table_path:$line"
    if {![regexp {^``([^`]+)``$} $instance -> instance]} { error "$where: instance '$instance' not in literal quotes" }
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $pin]} { error "$where: pin '$pin'" }
    if {![dict exists $groups $group]} { error "$where: no group '$group'" }
    if {$planned eq "balanced"} {
      set planned 0.0
    } elseif {![regexp "^($number) ps\$" $planned -> planned]} {
      error "$where: planned offset '$planned'"
    }
    if {$planned != [dict get $groups $group planned]} {
      error "$where: planned offset $planned ps differs from group '$group'"
    }
    set value [dict get [dict create SS $ss FF $ff] $corner]
    if {![regexp "^($number) ps\$" $value -> value]} { error "$where: routed offset at $corner '$value'" }
    if {abs($value) > $offset_limit} { error "$where: $value ps in the table is beyond $offset_limit ps" }
    set name $instance/$pin
    if {[dict exists $endpoints $name]} { error "$where: $name given twice" }
    dict set endpoints $name $group
    dict set routed $name $value
  }
  dict for {name values} $groups {
    set listed [llength [lsearch -all -exact [dict values $endpoints] $name]]
    if {$listed != [dict get $values pins]} {
      error "$table_path: group '$name' has [dict get $values pins] pins but $listed endpoints"
    }
  }
  puts "table $table_path: [dict size $groups] groups, [dict size $endpoints] endpoints"

  # ====================================================================
  # Routed trees
  # ====================================================================

  source scripts/flat_session.tcl
  if {$mode ne "func"} { error "the offsets are measured in func, not $mode" }
  if {$top_out eq ""} { error "the offsets are read flat, so TOP_OUT must name the top's sign-off folder" }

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

  # Clock pins of the macros, whichever clock reaches them
  set macro_pins {}
  foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ fakeregfile_*" *] {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} continue
      dict set macro_pins [get_full_name $pin] $pin
    }
  }
  if {[dict size $macro_pins] == 0} { error "no macro clock pin in $top" }

  set misses  {}
  set seen    {}
  set results {}
  set worst   {}
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    if {[get_property [get_clocks $clock] is_virtual]} continue
    set threshold {}
    dict for {pattern value} $off_tree {
      if {[string match $pattern $clock]} { set threshold $value }
    }
    if {$threshold eq ""} { error "no skew target for $clock" }

    # Sinks: edge-triggered registers and the macros' clock pins
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      dict set sinks [get_full_name $pin] $pin
    }
    dict for {name pin} $macro_pins {
      if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} {
        dict set sinks $name $pin
      }
    }

    # Balanced sinks are every one the table does not list
    set balanced  {}
    set scheduled {}
    dict for {name pin} $sinks {
      set time [latency $pin]
      if {[dict exists $endpoints $name]} {
        dict set scheduled $name $time
      } elseif {[dict exists $macro_pins $name]} {
        lappend misses "$name, a macro clock pin on $clock, is missing from the table"
      } else {
        dict set balanced $name $time
      }
    }
    if {![dict size $balanced]} { error "$clock reaches no balanced register" }
    set times [dict values $balanced]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    # Registers off the tree
    set furthest 0.0
    set ranked {}
    dict for {name time} $balanced {
      set offset [expr {$time - $mean}]
      set furthest [expr {max($furthest, abs($offset))}]
      lappend ranked [list $name $time $offset]
      if {abs($offset) > $threshold} {
        lappend misses [format "%s on %s is %+.1f ps off the balanced tree, beyond %.0f ps, and missing from the table" \
                          $name $clock $offset $threshold]
      }
    }
    puts [format "%-10s mean %6.1f ps over %d balanced sinks, furthest %5.1f ps from it, limit %.0f" \
            $clock $mean [dict size $balanced] $furthest $threshold]
    dict set worst $clock [lrange [lsort -real -decreasing -index 2 [lmap entry $ranked {
      lreplace $entry 2 2 [expr {abs([lindex $entry 2])}]
    }]] 0 9]

    # Scheduled endpoints against their rows
    dict for {name time} $scheduled {
      set group [dict get $endpoints $name]
      set row   [dict get $groups $group]
      if {[dict get $row clock] ne $clock} {
        lappend misses "$name is on $clock, but its group '$group' is on [dict get $row clock]"
        continue
      }
      dict set seen $name 1
      set offset [expr {$time - $mean}]
      set low    [expr {[dict get $row low] - $tolerance}]
      set high   [expr {[dict get $row high] + $tolerance}]
      set listed [dict get $routed $name]
      set verdict ok
      if {abs($offset - $listed) > $tolerance} {
        set verdict MISS
        lappend misses [format "%s reads %+.1f ps, %+.1f ps from its row's %+.1f ps (%.0f ps allowed)" \
                          $name $offset [expr {$offset - $listed}] $listed $tolerance]
      }
      if {abs($offset) > $offset_limit} {
        set verdict MISS
        lappend misses [format "%s is %+.1f ps off the balanced tree, beyond %.0f ps" $name $offset $offset_limit]
      }
      if {$offset < $low || $offset > $high} {
        set verdict MISS
        lappend misses [format "%s reads %+.1f ps, outside %+.0f to %+.0f ps (group '%s' %s, %.0f ps either side)" \
                          $name $offset $low $high $group [dict get $row range] $tolerance]
      }
      lappend results [list $name $group $time $offset $low $high $verdict $listed]
    }
  }

  # Listed endpoints that no clock reaches
  dict for {name group} $endpoints {
    if {![dict exists $seen $name]} { lappend misses "$name ($group) in the table is not a clock sink of $top" }
  }

  # ====================================================================
  # Report
  # ====================================================================

  # Each group's routed range in the table's own form
  puts [format "%-14s %4s  %-16s  %-18s  %s" group pins "routed at $corner" "table at $corner" window]
  dict for {group row} $groups {
    set values {}
    foreach entry $results {
      if {[lindex $entry 1] eq $group} { lappend values [lindex $entry 3] }
    }
    if {![llength $values]} {
      puts [format "%-14s %4d  %-16s" $group 0 "no pin found"]
      continue
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-14s %4d  %-16s  %-18s  %+.0f to %+.0f ps" $group [llength $values] \
            [format "%d to %+d ps" [expr {int(floor($low))}] [expr {int(ceil($high))}]] \
            [dict get $row range] \
            [expr {[dict get $row low] - $tolerance}] [expr {[dict get $row high] + $tolerance}]]
  }

  file mkdir $::env(REPORTS)
  set report $::env(REPORTS)/offset_check_$corner.rpt
  set channel [open $report w]
  puts $channel "Scheduled clock offsets of $top at $corner against $table_path, in ps\n"
  puts $channel "  latency   offset      row  window          group           verdict  pin"
  foreach entry [lsort -real -index 3 $results] {
    lassign $entry name group time offset low high verdict listed
    puts $channel [format "  %7.1f  %+7.1f  %+7.1f  %+5.0f to %+4.0f  %-14s  %-7s  %s" \
                     $time $offset $listed $low $high $group $verdict $name]
  }
  dict for {clock entries} $worst {
    puts $channel "\n  Balanced sinks of $clock furthest from its mean"
    foreach entry $entries {
      lassign $entry name time distance
      puts $channel [format "  %7.1f  %7.1f  %s" $time $distance $name]
    }
  }
  if {[llength $misses]} {
    puts $channel "\n  Misses"
    foreach miss $misses { puts $channel "  $miss" }
  }
  close $channel
  puts "report $report"

  foreach miss [lrange $misses 0 19] { puts "miss: $miss" }
  if {[llength $misses] > 20} { puts "miss: and [expr {[llength $misses] - 20}] more in the report" }
  if {[llength $misses]} { error "[llength $misses] [expr {[llength $misses] == 1 ? "offset misses" : "offsets miss"}] the table or its limits" }
} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}
puts PASS
exit 0
