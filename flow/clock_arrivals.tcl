# ----------------------------------------------------------------------
# clock_arrivals.tcl: clock arrival spread by kind of sink
# ----------------------------------------------------------------------

# Late rising arrivals of one clock in the session's one scene, grouped
# as flops, register-file clock pins and partition clock pins
proc clock_arrivals {clock} {
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master eq "bejar_port" || [string match fakeregfile* $master]} continue
    dict lappend groups flop [get_property $pin arrival_max_rise]
  }
  foreach pin [get_pins -quiet {u_port*/core_clk u_port*/pclk *u_macro/rclk *u_macro/wclk}] {
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    set kind [get_property [get_property $pin liberty_port] name]
    if {$kind eq "rclk" && [string match *header* [get_full_name $pin]]} { set kind rclk_header }
    dict lappend groups $kind [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc report_clock_arrivals {clocks} {
  foreach clock $clocks {
    dict for {kind values} [clock_arrivals $clock] {
      set sorted [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "arrival: %-8s %-11s %6d pins, min %6.1f, mean %6.1f, max %6.1f ps" \
        $clock $kind [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
    }
  }
}
