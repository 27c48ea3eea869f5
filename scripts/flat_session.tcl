# ----------------------------------------------------------------------
# flat_session.tcl: both levels linked flat at one corner
# ----------------------------------------------------------------------

# PORT_OUT and TOP_OUT name the levels' sign-off folders, CORNER is SS or
# FF and SIGNOFF_MODE is func or shift. Without TOP_OUT the partition is
# linked alone.
set corner $::env(CORNER)
set mode   $::env(SIGNOFF_MODE)
if {$corner ni {SS FF}} { error "CORNER is $corner, not SS or FF" }
if {$mode ni {func shift}} { error "SIGNOFF_MODE is $mode, not func or shift" }

set root     [pwd]
set port_out [file normalize $::env(PORT_OUT)]
set top_out  ""
if {[info exists ::env(TOP_OUT)] && $::env(TOP_OUT) ne ""} {
  set top_out [file normalize $::env(TOP_OUT)]
}
set partitions {}
if {$top_out ne ""} { set partitions {u_port0 u_port1 u_port2 u_port3} }

proc needed {path} {
  if {![file readable $path]} { error "missing $path" }
  return $path
}

# ======================================================================
# Liberty
# ======================================================================

# Sign-off keeps its own copy of a library that it changed (the clock
# gates' arc conditions), so that copy is taken where a folder holds one.
proc view {path} {
  foreach folder [list $::top_out $::port_out] {
    if {$folder ne "" && [file exists $folder/liberty$path]} { return $folder/liberty$path }
  }
  return [needed $path]
}

# The first library sets the units, in ps as the constraints are. The
# kit's output pin timing groups draw a warning each (1212).
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty [view $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [view $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
  read_liberty [view $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [view $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
  read_liberty [view $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# The register files have a typical view only, which serves every corner
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
foreach master $macro_masters {
  read_liberty [view $lib_dir/$master.lib]
}

# ======================================================================
# Netlists
# ======================================================================

read_verilog [needed $port_out/layout/final.v]
if {$top_out eq ""} {
  set top bejar_port
} else {
  read_verilog [needed $top_out/layout/final.v]
  set top bejar_p2p
}
link_design $top

# A partition left as a black box would time as a hole in the design
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    error "$instance is not linked to the partition's netlist"
  }
}

# ======================================================================
# Parasitics
# ======================================================================

# Each partition copy takes the partition's own extraction under its
# instance name
if {$top_out eq ""} {
  read_spef [needed $port_out/parasitics/$corner.spef]
} else {
  read_spef [needed $top_out/parasitics/$corner.spef]
  foreach instance $partitions {
    read_spef -path $instance [needed $port_out/parasitics/$corner.spef]
  }
}

# ======================================================================
# Constraints
# ======================================================================

# The constraints measure the port budgets from the built trees, with
# sign-off's clock arrival procedures. Sign-off leaves the register files
# out of the mean arrival, and the timer alone cannot tell them apart, so
# they are named once the procedures are loaded. The procedures also read
# every register's latency again for each clock they are asked about,
# which took 400 s on the placed top, and the trees do not change while
# the constraints are read, so the first reading is kept.
set ::clock_tree_built 1
proc adapt_arrivals {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl"} return
  proc ::clock_arrival::macros {} [list return $::macro_masters]
  catch {rename ::clock_arrival::read_latencies {}}
  rename ::clock_arrival::latencies ::clock_arrival::read_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    variable kept
    sta::worst_slack_cmd max
    if {![info exists kept]} { set kept [read_latencies $skip] }
    return $kept
  }
  unset -nocomplain ::clock_arrival::kept
}
trace add execution source leave adapt_arrivals

# A bound that the top sets to a partition pin ends there in the top's own
# timing. Flat, the path runs on to a register inside, so such a pin is
# taken as a -through point of the same exception. A raw reset pin's bound
# covers its way to the synchronizers' clears, as inside the partition; in
# shift the raw reset also drives the domain through the synchronizers'
# bypass, which neither level bounds.
proc on_partition_pin {pin} {
  expr {[llength $::partitions] && [regexp {^u_port[0-3]/[^/]+$} [get_full_name $pin]]}
}
proc through_partition_pins {command args} {
  set at [lsearch -exact $args -to]
  if {$at < 0} { return [uplevel 1 [list ::flat::$command {*}$args]] }
  set inside {}
  set ends   {}
  foreach object [lindex $args $at+1] {
    if {[regexp {_p_Pin$} $object] && [on_partition_pin $object]} {
      lappend inside $object
    } else {
      lappend ends $object
    }
  }
  if {[llength $ends]} {
    uplevel 1 [list ::flat::$command {*}[lreplace $args $at $at+1 -to $ends]]
  }
  set resets [lsearch -all -inline -regexp [lmap pin $inside { get_full_name $pin }] {/(rst_core_n|rst_pclk_n)$}]
  set others [lsearch -all -inline -not -regexp [lmap pin $inside { get_full_name $pin }] {/(rst_core_n|rst_pclk_n)$}]
  if {[llength $resets]} {
    uplevel 1 [list ::flat::$command {*}[lreplace $args $at $at+1 -through [get_pins $resets] -to [all_registers -async_pins]]]
  }
  if {[llength $others]} {
    uplevel 1 [list ::flat::$command {*}[lreplace $args $at $at+1 -through [get_pins $others]]]
  }
}
namespace eval ::flat {}

# Constraints that name nothing would drop their exceptions, so any
# warning while they are read stops the run
proc constrain {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set said [sta::redirect_string_end]
  set complaints [lsearch -all -inline -regexp [split $said \n] {^(Warning|Error)}]
  foreach line $complaints { puts $line }
  if {$failed} { error $message }
  if {[llength $complaints]} { error "[llength $complaints] warnings in the constraints" }
}

foreach command {set_max_delay set_false_path} {
  rename ::$command ::flat::$command
  interp alias {} ::$command {} through_partition_pins $command
}
cd $root
set failed [catch { constrain [list read_sdc [needed sdc/$top.sdc]] } message]
trace remove execution source leave adapt_arrivals
foreach command {set_max_delay set_false_path} {
  interp alias {} ::$command {}
  rename ::flat::$command ::$command
}
if {$failed} { error $message }

# The partitions' own crossings, which the top's constraints do not see,
# come from the crossing section of the partition's constraints, applied
# in each copy with its pclk
proc section {file title} {
  set channel [open [needed $file]]
  set lines [split [read $channel] \n]
  close $channel
  set rule {^# =+$}
  set first -1
  for {set at 1} {$at < [llength $lines] - 1} {incr at} {
    if {[lindex $lines $at] eq "# $title" && [regexp $rule [lindex $lines $at-1]]} {
      set first [expr {$at + 2}]
      break
    }
  }
  if {$first < 0} { error "$file has no section '$title'" }
  set body {}
  foreach line [lrange $lines $first end] {
    if {[regexp $rule $line]} break
    lappend body $line
  }
  return [join $body \n]
}

if {[llength $partitions]} {
  set crossings [section sdc/bejar_port.sdc "Clock crossings"]
  set core_period [get_property [get_clocks core_clk] period]
  rename ::get_clocks ::flat::get_clocks
  foreach instance $partitions {
    set pclk pclk[string index $instance end]
    proc ::get_clocks {args} [format {
      ::flat::get_clocks {*}[lmap word $args { expr {$word eq "pclk" ? "%s" : $word} }]
    } $pclk]
    set failed [catch {
      constrain [list current_instance $instance]
      constrain [list namespace eval ::partition_crossings [list set core_period $core_period]]
      constrain [list namespace eval ::partition_crossings $crossings]
      constrain current_instance
    } message]
    if {$failed} break
  }
  rename ::get_clocks {}
  rename ::flat::get_clocks ::get_clocks
  if {$failed} { error $message }
}

# As sign-off times: propagated clocks, recovery and gating checks
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
