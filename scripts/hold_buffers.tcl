# ----------------------------------------------------------------------
# hold_buffers.tcl: hold repair cells of a level by path class
# ----------------------------------------------------------------------

# Run in openroad from the project root with OUT, a level's sign-off
# folder, or in the router with DATABASE, a stage's database. Hold
# buffers stay under 8% of a partition's cell area and under 10% of the
# top's. HOLD_LIMIT_PCT may set a lower limit.
set limits_pct {bejar_port 8.0 bejar_p2p 10.0}

# Root ports by level: the top's pN_ ports and the partition's pclk side
set root_ports {bejar_port {^(rx|host|tx|fc)_} bejar_p2p {^p[0-3]_}}

set write_pins {^(waddr_in|wdata_in|wmask_in|wen_in)(\[|$)}
set classes    {root_port crossbar_write scan_shift other}
set titles     {
  root_port      "root-port inputs and outputs"
  crossbar_write "crossbar writes into the register files"
  scan_shift     "scan shift"
  other          "other"
}

if {[catch {
  if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set database $::env(DATABASE)
  } else {
    set database $::env(OUT)/layout/final.odb
  }
  if {![file readable $database]} { error "missing $database" }
  read_db $database
  set block [ord::get_db_block]
  set level [$block getName]
  if {![dict exists $limits_pct $level]} { error "no limit for $level" }
  set limit_pct [dict get $limits_pct $level]
  if {[info exists ::env(HOLD_LIMIT_PCT)] && $::env(HOLD_LIMIT_PCT) ne ""} {
    set lower $::env(HOLD_LIMIT_PCT)
    if {![string is double -strict $lower] || $lower > $limit_pct} {
      error "HOLD_LIMIT_PCT is $lower, not a number below the level's limit of $limit_pct%"
    }
    set limit_pct $lower
  }
  set root_pattern [dict get $root_ports $level]

  # ====================================================================
  # Hold cells
  # ====================================================================

  # The router names the cells that hold repair inserts hold1, hold2 and
  # so on. Delay cells (HB) are barred from every other step, so one
  # under another name is a buffer that hold repair changed, and counts.
  set cell_area 0.0
  set hold      {}
  set masters   {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr masters [$master getName]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend hold [list $inst $area inserted]
    } elseif {[string match HB* [$master getName]]} {
      lappend hold [list $inst $area resized]
    }
  }
  if {$cell_area == 0} { error "$level has no standard cells" }
  if {![llength [lsearch -all -index 2 $hold inserted]]} {
    error "no cell named hold<N> in $level, so hold repair's cells are not recognized"
  }

  # What the classes need to find in the level
  if {![llength [lsearch -all -inline -regexp [lmap term [$block getBTerms] { $term getName }] $root_pattern]]} {
    error "$level has no port matching $root_pattern"
  }
  if {$level eq "bejar_p2p" && ![llength [lsearch -all -inline -glob [dict keys $masters] fakeregfile_*]]} {
    error "$level has no register file, so crossbar writes cannot be told"
  }
  if {![llength [lsearch -all -inline -glob [dict keys $masters] SDF*]]} {
    error "$level has no scan flip-flop, so scan shift cannot be told"
  }

  # ====================================================================
  # Path classes
  # ====================================================================

  # Buffers, delay cells and inverters pass a signal on, so a hold cell's
  # path is followed through them to the pins it starts and ends at. The
  # scan chains leave some flip-flops through an inverter, and a lock-up
  # latch (DLL) passes a chain's bit on in shift.
  proc passes {inst} {
    regexp {^(BUF|HB|INV|DLL)} [[$inst getMaster] getName]
  }

  proc signal_net {inst output} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets $net }
      }
    }
    if {[llength $nets] != 1} {
      error "[$inst getName] has [llength $nets] connected [expr {$output ? "outputs" : "inputs"}], not one"
    }
    return [lindex $nets 0]
  }

  # Classes that a pin or port at one end of a path stands for
  proc end_tags {master pin} {
    set tags {}
    if {[string match fakeregfile_* $master] && [regexp $::write_pins $pin]} { lappend tags crossbar_write }
    if {$pin eq "SI" || ($master eq "bejar_port" && [regexp {^scan_(in|out)} $pin])} { lappend tags scan_shift }
    return $tags
  }
  proc port_tags {name} {
    set tags {}
    if {[regexp $::root_pattern $name]} { lappend tags root_port }
    if {[regexp {^p([0-3])_} $name -> port]} { lappend tags "p$port" }
    if {[regexp {^scan_(in|out)} $name]} { lappend tags scan_shift }
    return $tags
  }

  # Tags of every load a net reaches through buffers, kept by net
  proc load_tags {net} {
    set key [$net getId]
    if {[info exists ::load_tags($key)]} { return $::load_tags($key) }
    set ::load_tags($key) {}
    set tags  {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[passes $inst]} {
        lappend tags {*}[load_tags [signal_net $inst 1]]
      } else {
        lappend tags {*}[end_tags [[$inst getMaster] getName] [[$iterm getMTerm] getName]] load
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} continue
      incr loads
      lappend tags {*}[port_tags [$bterm getName]] load
    }
    if {!$loads} { error "net [$net getName] drives nothing" }
    set ::load_tags($key) [lsort -unique $tags]
  }

  # Tags of the driver a net comes from through buffers
  proc source_tags {net} {
    set key [$net getId]
    if {[info exists ::source_tags($key)]} { return $::source_tags($key) }
    set ::source_tags($key) {}
    set tags {}
    set drivers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr drivers
      set inst [$iterm getInst]
      if {[passes $inst]} {
        set tags [source_tags [signal_net $inst 0]]
      } else {
        set tags [end_tags [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      incr drivers
      set tags [port_tags [$bterm getName]]
    }
    if {$drivers != 1} { error "net [$net getName] has $drivers drivers, not one" }
    set ::source_tags($key) [lsort -unique [concat $tags source]]
  }

  # A cell takes the first class its path's ends stand for
  set tally {}
  foreach class $classes { dict set tally $class {0 0.0 0 0.0} }
  set mixed 0
  set by_port {}
  foreach entry $hold {
    lassign $entry inst area kind
    set loads [load_tags [signal_net $inst 1]]
    set from  [source_tags [signal_net $inst 0]]
    if {"load" ni $loads || "source" ni $from} { error "the path of [$inst getName] is cut" }
    set tags [concat $from $loads]
    set found {}
    foreach class [lrange $classes 0 end-1] {
      if {$class in $tags} { lappend found $class }
    }
    if {[llength $found] > 1} { incr mixed }
    set class [expr {[llength $found] ? [lindex $found 0] : "other"}]
    lassign [dict get $tally $class] cells cells_area resized resized_area
    incr cells
    set cells_area [expr {$cells_area + $area}]
    if {$kind eq "resized"} {
      incr resized
      set resized_area [expr {$resized_area + $area}]
    }
    dict set tally $class [list $cells $cells_area $resized $resized_area]
    if {$class eq "root_port"} {
      set port [lsearch -inline -regexp $tags {^p[0-3]$}]
      if {$port ne ""} {
        lassign [expr {[dict exists $by_port $port] ? [dict get $by_port $port] : {0 0.0}}] count port_area
        dict set by_port $port [list [incr count] [expr {$port_area + $area}]]
      }
    }
  }

  # ====================================================================
  # Table
  # ====================================================================

  puts [format "%-24s %s, %.1f um2 of standard cells" level $level $cell_area]
  puts [format "%-42s %7s %10s %8s" class cells "area um2" share]
  set total       0
  set total_area  0.0
  set all_resized 0
  foreach class $classes {
    lassign [dict get $tally $class] cells cells_area resized
    puts [format "%-42s %7d %10.1f %7.2f%%" [dict get $titles $class] $cells $cells_area [expr {100.0 * $cells_area / $cell_area}]]
    incr total $cells
    incr all_resized $resized
    set total_area [expr {$total_area + $cells_area}]
  }
  set hold_pct [expr {100.0 * $total_area / $cell_area}]
  puts [format "%-42s %7d %10.1f %7.2f%%" "all hold cells" $total $total_area $hold_pct]
  puts "$all_resized of them are delay cells that hold repair resized, $mixed are on paths of two classes and take the first"
  set latches [tcl::mathop::+ 0 {*}[lmap {name count} $masters { expr {[string match DLL* $name] ? $count : 0} }]]
  puts [format "%-42s %7d" "lock-up latches on the scan chains" $latches]
  foreach port [lsort [dict keys $by_port]] {
    lassign [dict get $by_port $port] count port_area
    puts [format "%-42s %7d %10.1f" "  root port $port" $count $port_area]
  }
  puts [format "%-24s %7.2f%% (limit under %g%%)" hold_area_share $hold_pct $limit_pct]
  if {$hold_pct >= $limit_pct} { error "hold buffers over the limit" }
} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}
puts PASS
exit 0
