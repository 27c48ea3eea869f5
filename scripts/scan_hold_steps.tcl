# ----------------------------------------------------------------------
# scan_hold_steps.tcl: scan chain hold cells by clock tree distance
# ----------------------------------------------------------------------

# Run in openroad with DATABASE, a level's database, and REPORT, the file
# for the list of chain steps. The chain count of hold cells must stay
# within tolerance_pct of the scan shift class of hold_buffers.tcl.
set tolerance_pct 3.0

set root_ports {bejar_port {^(rx|host|tx|fc)_} bejar_p2p {^p[0-3]_}}
set write_pins {^(waddr_in|wdata_in|wmask_in|wen_in)(\[|$)}
set classes    {one_leaf one_branch other_branch other_clock chain_end boundary}
set titles     {
  one_leaf     "one leaf"
  one_branch   "one branch"
  other_branch "different branches"
  other_clock  "different clocks"
  chain_end    "chain ends"
  boundary     "port boundary"
}

if {[catch {
  foreach name {DATABASE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  }
  set database $::env(DATABASE)
  if {![file readable $database]} { error "missing $database" }
  read_db $database
  set block [ord::get_db_block]
  set level [$block getName]
  if {![dict exists $root_ports $level]} { error "unknown level $level" }
  set root_pattern [dict get $root_ports $level]

  # ====================================================================
  # Hold cells
  # ====================================================================

  # Cells named hold<N>, and delay cells under any name, as in the tally
  set hold {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [$master getName]]} {
      dict set hold [$inst getName] [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  if {![llength [lsearch -all -regexp [dict keys $hold] {^hold\d+$}]]} {
    error "no cell named hold<N> in $level, so hold repair's cells are not recognized"
  }

  # ====================================================================
  # Tracing
  # ====================================================================

  # Repair put clock inverters (CKINVDC) on some of the top's chain wires.
  # The walk passes them; the tally's reference below keeps its own
  # pattern, which stops there.
  # A lock-up latch passes the chain on from its D pin.
  set pass_pattern {^(BUF|HB|INV|CKINV)}
  proc lockup {inst} {
    expr {[string match lockup_* [$inst getName]] && [string match DLL* [[$inst getMaster] getName]]}
  }
  proc passes {inst} {
    expr {[regexp $::pass_pattern [[$inst getMaster] getName]] || [lockup $inst]}
  }

  proc input_net {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[lockup $inst] && [[$iterm getMTerm] getName] ne "D"} continue
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    if {[llength $nets] != 1} { error "[$inst getName] has [llength $nets] connected inputs, not one" }
    return [lindex $nets 0]
  }

  # Driving end of a net, {port NAME} or {pin INSTANCE PIN}, and the
  # cells passed on the way, in signal order
  proc source {net} {
    set cells {}
    while {1} {
      set drivers {}
      set ports   {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend ports $bterm }
      }
      set count [expr {[llength $drivers] + [llength $ports]}]
      if {$count != 1} { error "net [$net getName] has $count drivers, not one" }
      if {[llength $ports]} {
        return [list [list port [[lindex $ports 0] getName]] $cells]
      }
      set driver [lindex $drivers 0]
      set inst   [$driver getInst]
      if {![passes $inst]} {
        return [list [list pin [$inst getName] [[$driver getMTerm] getName]] $cells]
      }
      if {[llength $cells] > 200} { error "no end behind net [$net getName]" }
      set cells [linsert $cells 0 [$inst getName]]
      set net [input_net $inst]
    }
  }

  # Ends a net reaches, kept by net
  proc loads {net} {
    set key [$net getId]
    if {[info exists ::loads($key)]} { return $::loads($key) }
    set ::loads($key) {}
    set ends {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[passes $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend ends {*}[loads [$output getNet]]
          }
        }
      } else {
        lappend ends [list pin [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [list port [$bterm getName]] }
    }
    set ::loads($key) [lsort -unique $ends]
  }

  # Clock nets up to the port, as flow/scan.tcl follows them
  proc clock_path {net} {
    set key [$net getId]
    if {[info exists ::clock_paths($key)]} { return $::clock_paths($key) }
    set nets {}
    set root ""
    while {$root eq ""} {
      lappend nets [$net getId]
      foreach port [$net getBTerms] { set root [$port getName] }
      if {$root ne ""} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
      set inst [$driver getInst]
      set next ""
      foreach input {CLK A} {
        set iterm [$inst findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set next [$iterm getNet]
          break
        }
      }
      if {$next eq ""} { set root "[$inst getName]/[[$driver getMTerm] getName]" }
      if {[llength $nets] > 100} { error "clock net [$net getName] loops" }
      set net $next
    }
    set ::clock_paths($key) [list $root $nets]
  }

  # ====================================================================
  # Chains
  # ====================================================================

  # Scan inputs by driving end: SI pins, scan_out ports, partition
  # scan_in pins
  set flops {}
  set feeds {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} { error "SI of [$inst getName] is not connected" }
      dict set flops [$inst getName] $inst
      lassign [source $net] from cells
      dict lappend feeds $from [list [list flop [$inst getName]] $cells]
    } elseif {$master eq "bejar_port"} {
      foreach iterm [$inst getITerms] {
        if {![regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is not connected" }
        lassign [source [$iterm getNet]] from cells
        dict lappend feeds $from [list [list pin [$inst getName] [[$iterm getMTerm] getName]] $cells]
      }
    }
  }
  if {![dict size $flops]} { error "$level has no scan flop" }

  set chain_count 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
      if {[$bterm getNet] eq "NULL"} { error "[$bterm getName] is not connected" }
      lassign [source [$bterm getNet]] from cells
      dict lappend feeds $from [list [list port [$bterm getName]] $cells]
      incr chain_count
    }
  }
  if {!$chain_count} { error "$level has no scan_out port" }

  # One step per wire. At the top a chain leaves a partition by the
  # scan_out pin of the number it entered by.
  set steps   {}
  set visited {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL"} { error "no port scan_in\[$chain\]" }
    set at    [list port "scan_in\[$chain\]"]
    set index 0
    while {1} {
      if {![dict exists $feeds $at]} { error "chain $chain stops at [join [lrange $at 1 end] /], which feeds no scan input" }
      set next [dict get $feeds $at]
      if {[llength $next] != 1} { error "chain $chain forks at [join [lrange $at 1 end] /] into [llength $next] scan inputs" }
      lassign [lindex $next 0] to cells
      lappend steps [list $chain $index $at $to $cells]
      incr index
      switch [lindex $to 0] {
        flop {
          set name [lindex $to 1]
          if {[dict exists $visited $name]} { error "chain $chain reaches $name a second time" }
          dict set visited $name $chain
          set at [list pin $name QN]
        }
        pin {
          regsub {scan_in} [lindex $to 2] scan_out pin
          set at [list pin [lindex $to 1] $pin]
        }
        port {
          if {[lindex $to 1] ne "scan_out\[$chain\]"} { error "chain $chain ends at [lindex $to 1]" }
          break
        }
      }
    }
  }
  if {[dict size $visited] != [dict size $flops]} {
    error "[expr {[dict size $flops] - [dict size $visited]}] of [dict size $flops] scan flops are on no chain"
  }

  # ====================================================================
  # Classes
  # ====================================================================

  # Distance: levels from the farther clock pin up to the first shared net
  set tally     {}
  set histogram {}
  foreach class $classes { dict set tally $class {0 0 0 0.0} }
  set chain_cells {}
  set rows        {}
  set latches     {}
  foreach step $steps {
    lassign $step chain index from to cells
    set distance -
    set shared   -
    set from_flop [expr {[lindex $from 0] eq "pin" && [dict exists $flops [lindex $from 1]]}]
    set to_flop   [expr {[lindex $to 0] eq "flop"}]
    if {!$from_flop && !$to_flop} {
      set class boundary
    } elseif {!$from_flop || !$to_flop} {
      set class chain_end
    } else {
      set launch  [clock_path [[[dict get $flops [lindex $from 1]] findITerm CLK] getNet]]
      set capture [clock_path [[[dict get $flops [lindex $to 1]] findITerm CLK] getNet]]
      if {[lindex $launch 0] ne [lindex $capture 0]} {
        set class other_clock
      } else {
        set up 0
        foreach net [lindex $launch 1] {
          set down [lsearch -exact [lindex $capture 1] $net]
          if {$down >= 0} break
          incr up
        }
        if {$down < 0} { error "the clocks of [lindex $from 1] and [lindex $to 1] share no net" }
        set distance [expr {max($up, $down)}]
        set shared   $up/$down
        set class    [lindex {one_leaf one_branch} $distance]
        if {$class eq ""} { set class other_branch }
      }
    }

    foreach cell $cells {
      if {[lockup [$block findInst $cell]]} { dict incr latches $class }
    }

    set held {}
    set area 0.0
    foreach cell $cells {
      if {![dict exists $hold $cell]} continue
      lappend held $cell
      set area [expr {$area + [dict get $hold $cell]}]
      dict set chain_cells $cell $class
    }
    lassign [dict get $tally $class] count with_hold cell_count cell_area
    dict set tally $class [list [incr count] [expr {$with_hold + ([llength $held] > 0)}] \
                             [expr {$cell_count + [llength $held]}] [expr {$cell_area + $area}]]
    if {$distance ne "-"} {
      if {![dict exists $histogram $distance]} { dict set histogram $distance {0 0 0 0.0} }
      lassign [dict get $histogram $distance] count with_hold cell_count cell_area
      dict set histogram $distance [list [incr count] [expr {$with_hold + ([llength $held] > 0)}] \
                                      [expr {$cell_count + [llength $held]}] [expr {$cell_area + $area}]]
    }
    lappend rows [list $chain $index [join [lrange $from 1 [expr {$from_flop ? 1 : 2}]] /] [join [lrange $to 1 2] /] $class $shared \
                    [llength $held] $area [expr {[llength $held] ? [join $held ,] : "-"}]]
  }

  # ====================================================================
  # Tally reference
  # ====================================================================

  # The scan shift class of hold_buffers.tcl, told again from each hold
  # cell's ends. A cell takes root_port, then crossbar_write, then
  # scan_shift, so one on a chain wire that also reaches a root port
  # counts there in the tally.
  proc end_tags {end} {
    set tags {}
    if {[lindex $end 0] eq "port"} {
      set name [lindex $end 1]
      if {[regexp $::root_pattern $name]} { lappend tags root_port }
      if {[regexp {^scan_(in|out)} $name]} { lappend tags scan_shift }
      return $tags
    }
    lassign $end kind inst pin
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    set master [$master getName]
    if {[string match fakeregfile_* $master] && [regexp $::write_pins $pin]} { lappend tags crossbar_write }
    if {$pin eq "SI" || ($master eq "bejar_port" && [regexp {^scan_(in|out)} $pin])} { lappend tags scan_shift }
    return $tags
  }

  set pass_pattern {^(BUF|HB|INV)}
  set reference {}
  dict for {cell area} $hold {
    set inst [$block findInst $cell]
    set tags [end_tags [lindex [source [input_net $inst]] 0]]
    set reached 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach end [loads [$output getNet]] {
          lappend tags {*}[end_tags $end]
          incr reached
        }
      }
    }
    if {!$reached} { error "hold cell $cell drives nothing" }
    set class other
    foreach candidate {root_port crossbar_write scan_shift} {
      if {$candidate in $tags} {
        set class $candidate
        break
      }
    }
    dict set reference $cell $class
  }

  set scan_reference 0
  set only_reference 0
  set only_chain     {}
  dict for {cell class} $reference {
    if {$class eq "scan_shift"} {
      incr scan_reference
      if {![dict exists $chain_cells $cell]} { incr only_reference }
    } elseif {[dict exists $chain_cells $cell]} {
      dict incr only_chain $class
    }
  }
  set scan_chain [dict size $chain_cells]

  # ====================================================================
  # Report
  # ====================================================================

  # Step list
  file mkdir [file dirname $::env(REPORT)]
  set channel [open $::env(REPORT) w]
  puts $channel "Scan chain steps of $level in [file normalize $database]"
  puts $channel "shared: levels from the launch and capture clock pins up to their first common net\n"
  set width [tcl::mathfunc::max {*}[lmap row $rows { expr {max([string length [lindex $row 2]], [string length [lindex $row 3]])} }]]
  set layout "%-5s %-5s %-${width}s  %-${width}s  %-13s %-6s %5s %8s  %s"
  puts $channel [format $layout chain step from to class shared cells "area um2" "hold cells"]
  foreach row $rows {
    lset row 7 [format %.3f [lindex $row 7]]
    puts $channel [format $layout {*}$row]
  }
  close $channel

  # Tables
  puts [format "%-28s %s, %d scan flops on %d chains" level $level [dict size $flops] $chain_count]
  puts [format "%-28s %7s %10s %10s %10s" class steps "with hold" "hold cells" "area um2"]
  set totals {0 0 0 0.0}
  foreach class $classes {
    if {$class eq "boundary" && $level ne "bejar_p2p"} continue
    set figures [dict get $tally $class]
    puts [format "%-28s %7d %10d %10d %10.1f" [dict get $titles $class] {*}$figures]
    set totals [lmap total $totals figure $figures { expr {$total + $figure} }]
  }
  puts [format "%-28s %7d %10d %10d %10.1f" "all steps" {*}$totals]

  puts [format "%-28s %7s %10s %10s %10s" "tree distance, one clock" steps "with hold" "hold cells" "area um2"]
  foreach distance [lsort -integer [dict keys $histogram]] {
    puts [format "%-28s %7d %10d %10d %10.1f" "  $distance levels" {*}[dict get $histogram $distance]]
  }

  foreach class $classes {
    if {[dict exists $latches $class]} {
      puts [format "%-28s %7d" "lock-up latches, [dict get $titles $class]" [dict get $latches $class]]
    }
  }
  puts [format "%-28s %7d" scan_hold_cells $scan_chain]
  puts [format "%-28s %7d, %d of them off the chain walk" reference_scan_shift $scan_reference $only_reference]
  dict for {class count} $only_chain {
    puts [format "%-28s %7d on chain wires, counted under %s by the tally" "" $count $class]
  }
  puts "report $::env(REPORT)"

  # Against the tally
  set difference [expr {abs($scan_chain - $scan_reference)}]
  if {$difference > $tolerance_pct / 100.0 * max($scan_reference, 1)} {
    error "the chains hold $scan_chain cells and the tally's scan shift class $scan_reference, more than $tolerance_pct% apart"
  }
} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}
puts PASS
exit 0
