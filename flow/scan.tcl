# ----------------------------------------------------------------------
# scan.tcl: scan flops, chains by place and by clock tree
# ----------------------------------------------------------------------

# ======================================================================
# Scan flops
# ======================================================================

# odb swaps no masters whose pins differ, so each DFFHQN is replaced by the
# SDFH of the same drive and threshold under its own name. Both have QN
# alone, so D, CLK and QN keep their nets.
proc swap_scan_flops {} {
  set db          [ord::get_db]
  set block       [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped     0
  foreach inst [$block getInsts] {
    if {![regsub {^DFFHQN(x\d)} [[$inst getMaster] getName] {SDFH\1} twin]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  global_connect
  puts "scan: $swapped flops swapped"
}

# ======================================================================
# Domains
# ======================================================================

# The clock port behind a clock net, through clock gates and buffers
proc clock_port {net} {
  foreach port [$net getBTerms] { return [$port getName] }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  foreach input {CLK A} {
    set iterm [[$driver getInst] findITerm $input]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [clock_port [$iterm getNet]] }
  }
  return ""
}

# Scan flops by clock port, with their places, which must be the clocks
# expected
proc scan_domains {clocks} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst $x $y]
  }
  if {[lsort [dict keys $domains]] ne [lsort $clocks]} {
    error "scan: flops on clocks [dict keys $domains], expected $clocks"
  }
  return $domains
}

# ======================================================================
# Order
# ======================================================================

# Bands of ten rows, or of the height given in um, walked west to east
# and back, from south to north
proc serpentine {flops {height 2.7}} {
  set band [ord::microns_to_dbu $height]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A synchronizer's first stage may go metastable, so it never ends a chain
# where scan_out would read it. The last other flop takes the end instead.
proc keep_end_settled {flops} {
  set last [lindex $flops end]
  if {![string match *.first_stage* [$last getName]]} { return $flops }
  for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index]
    if {![string match *.first_stage* [$flop getName]]} {
      return [concat [lreplace $flops $index $index] [list $flop]]
    }
  }
  error "scan: a chain of synchronizer first stages alone"
}

# ======================================================================
# Stitching
# ======================================================================

# scan_in[k] to the first SI, each QN to the next SI, the last QN to
# scan_out[k], which leaves the tie cell of the RTL unloaded
proc stitch {chain flops} {
  set block [ord::get_db_block]
  set from [$block findBTerm "scan_in\[$chain\]"]
  set previous [$from getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $from connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName].scan_out"]
    }
    set previous [$output getNet]
  }
  set to [$block findBTerm "scan_out\[$chain\]"]
  set tied [$to getNet]
  $to disconnect
  $to connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $chain of [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# A domain's flops in runs of equal length along the serpentine, one run
# a chain
proc stitch_domain {domains clock chains} {
  set order [serpentine [dict get $domains $clock]]
  set total [llength $order]
  set count [llength $chains]
  set index 0
  foreach chain $chains {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    stitch $chain [keep_end_settled [lrange $order $first $last]]
    incr index
  }
}

# ======================================================================
# Order by clock tree
# ======================================================================

# Buffers and inverters, the cells whose only signal pins are A and Y
proc passes_on {inst} {
  set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]]
  expr {$pins eq {A Y}}
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return $loads
}

# Chain k's first flop, behind the buffers of scan_in[k], and its last,
# ahead of those of scan_out[k]
proc chain_first {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set loads [net_loads $net]
    if {[llength $loads] != 1} { error "scan: scan_in\[$chain\] reaches [llength $loads] pins at once" }
    set inst [$loads getInst]
    if {[[$loads getMTerm] getName] eq "SI"} { return $inst }
    if {![passes_on $inst]} { error "scan: scan_in\[$chain\] reaches [$inst getName]" }
    set net [[$inst findITerm Y] getNet]
  }
}

proc chain_last {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan: nothing drives scan_out\[$chain\]" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
    if {![passes_on $inst]} { error "scan: scan_out\[$chain\] comes from [$inst getName]" }
    set net [[$inst findITerm A] getNet]
  }
}

# Buffers and inverters left driving nothing are removed with their nets,
# back to the flop or port that fed them. A scan flop's QN net without
# loads is scan-only and goes too.
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {[passes_on $inst]} {
      set net_in [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $net_in
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
      return
    } else {
      return
    }
  }
}

# A domain's flops grouped by the net at their clock pin, the nets in a
# serpentine of their drivers' places, and each net's flops walked from
# the one nearest to where the chain stands
proc leaf_order {flops height} {
  set leaves {}
  foreach flop $flops {
    lassign $flop inst
    dict lappend leaves [[$inst findITerm CLK] getNet] $flop
  }
  set places {}
  dict for {net members} $leaves {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
    } else {
      lassign [lindex $members 0] inst x y
    }
    lappend places [list $net $x $y]
  }

  set order {}
  set walk [serpentine $places $height]
  lassign [lsearch -inline -index 0 $places [lindex $walk 0]] net here_x here_y
  foreach net $walk {
    set rest [dict get $leaves $net]
    while {[llength $rest]} {
      set best 0
      set nearest {}
      set index 0
      foreach flop $rest {
        lassign $flop inst x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set best $index
        }
        incr index
      }
      lassign [lindex $rest $best] inst here_x here_y
      lappend order $inst
      set rest [lreplace $rest $best $best]
    }
  }
  return $order
}

# Chains of one domain stitched again along the clock tree, each with its
# own ports and length. Each keeps its first and last flops, which
# timing-driven placement drew to the scan ports where their budgets are
# tight, and the flops between are shared out in runs of the tree order,
# each run turned to meet its ends. The old scan inputs' nets and buffers
# go once nothing reads them.
proc order_domain {domains clock chains height} {
  set block [ord::get_db_block]

  # Ends
  set ends {}
  foreach chain $chains {
    dict set ends $chain [list [chain_first $chain] [chain_last $chain]]
  }
  set kept [concat {*}[dict values $ends]]
  set flops [lmap flop [dict get $domains $clock] {
    if {[lindex $flop 0] in $kept} continue
    set flop
  }]

  # Old links
  set loose {}
  foreach flop [concat [lmap flop $flops { lindex $flop 0 }] [lmap {chain pair} $ends { lindex $pair 1 }]] {
    set input [$flop findITerm SI]
    lappend loose [[$input getNet] getName]
    $input disconnect
  }

  # New links
  set order [leaf_order $flops $height]
  set total [expr {[llength $order] + [llength $kept]}]
  set count [llength $chains]
  set index 0
  set taken 0
  set steps {}
  set length 0
  foreach chain $chains {
    lassign [dict get $ends $chain] first last
    set size [expr {($index + 1) * $total / $count - $index * $total / $count - 2}]
    set run [lrange $order $taken [expr {$taken + $size - 1}]]
    incr taken $size
    if {[distance $first [lindex $run end]] + [distance [lindex $run 0] $last] <
        [distance $first [lindex $run 0]] + [distance [lindex $run end] $last]} {
      set run [lreverse $run]
    }
    set run [keep_end_settled [concat [list $first] $run [list $last]]]

    set launch {}
    foreach flop $run {
      if {$launch ne ""} {
        [$flop findITerm SI] connect [[$launch findITerm QN] getNet]
        set length [expr {$length + [distance $launch $flop]}]
        if {[[$launch findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
          lappend steps [list $chain $launch $flop]
        }
      }
      set launch $flop
    }
    puts "scan: chain $chain of [llength $run] flops, [$first getName] to [[lindex $run end] getName]"
    incr index
  }

  foreach name [lsort -unique $loose] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_unloaded $net }
  }
  puts [format "scan: %s, %d flops, %d steps between clock nets, %.0f um from flop to flop" \
    $clock $total [llength $steps] [ord::dbu_to_microns $length]]
  return $steps
}

proc distance {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# ======================================================================
# Lock-up latches
# ======================================================================

# A step whose capturing clock, late at FF, comes more than the bound
# after the launching clock, early at FF, less the reconvergence credit,
# gets a latch that is open while its clock is low. It is clocked by the
# launching flop's net and placed beside it, so the bit reaches the next
# SI half a cycle after the launch. Repair may resize or remove a cell
# put in by hand, so each latch is marked untouchable.
proc insert_lockups {steps bound} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

  # Hold paths of the steps at FF
  set pins [lmap step $steps { sta::db_to_sta_pin [[lindex $step 2] findITerm SI] }]
  if {![llength $pins]} { return 0 }
  set ends {}
  foreach end [find_timing_paths -path_delay min -scenes fast -to $pins \
                 -group_path_count [llength $pins] -endpoint_path_count 1] {
    dict set ends [get_full_name [$end pin]] $end
  }
  if {[dict size $ends] != [llength $pins]} {
    error "scan: [dict size $ends] hold paths found for [llength $pins] steps between clock nets"
  }

  # Lateness of each capturing clock, all read before the first latch
  set late {}
  foreach step $steps pin $pins {
    set end [dict get $ends [get_full_name $pin]]
    set launched [get_property [sta::db_to_sta_pin [[lindex $step 1] findITerm CLK]] arrival_min_rise]
    lappend late [expr {([$end target_clk_delay] + [$end check_crpr]) * 1e12 - $launched}]
  }

  # Latches in chain order. A synchronizer's first stage must feed only
  # flops of its own clock, so a step that it launches gets no latch and
  # is left to hold repair.
  set numbers {}
  set latches 0
  set settled 0
  foreach step $steps lateness $late {
    if {$lateness <= $bound} continue
    lassign $step chain launch capture
    if {[string match *.first_stage* [$launch getName]]} {
      incr settled
      continue
    }
    dict incr numbers $chain
    set name "lockup_${chain}_[expr {[dict get $numbers $chain] - 1}]"
    set latch [odb::dbInst_create $block $master $name]
    set input [$capture findITerm SI]
    set launched_net [$input getNet]
    $input disconnect
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm D] connect $launched_net
    [$latch findITerm Q] connect $output
    $input connect $output
    lassign [$launch getLocation] x y
    $latch setOrient [$launch getOrient]
    $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
    $latch setPlacementStatus PLACED
    $latch setDoNotTouch 1
    incr latches
  }
  global_connect
  puts [format "scan: %d lock-up latches on %d steps between clock nets, bound %.1f ps, latest capture %.1f ps late, %d steps from a synchronizer's first stage left to hold repair" \
    $latches [llength $steps] $bound [tcl::mathfunc::max {*}$late] $settled]
  return $latches
}
