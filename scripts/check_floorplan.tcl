# ----------------------------------------------------------------------
# check_floorplan.tcl: placed DEF against the floorplan and scan targets
# ----------------------------------------------------------------------

# Run in OpenROAD with DEF (the placed level) and LEVEL in the environment
set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

# ======================================================================
# Targets
# ======================================================================

# Utilization in percent of the free core with its tolerance in points,
# highest routing layer, pin sides by port pattern, the one layer of each
# edge's signal pins, and scan chains. The partition grows about 2 points
# from placement to routing (54.9% to 56.9% on layout P22, 55.1% to 57.0% on
# P24), so it is placed at 55 +- 1% to end between 56% and 58% once routed.
set targets {
  bejar_port {
    utilization {55.0 1.0}
    top_layer   M6
    supply      M6
    sides {
      bottom {pclk rst_pclk_n rx_* host_* tx_* fc_*}
      left   {core_clk rst_core_n ingress_* egress_* cfg_* scan_*}
    }
    edge_layers {bottom M3 left M4}
    chains      4
    lefs        {}
  }
  bejar_p2p {
    utilization {}
    top_layer   M7
    supply      M7
    sides {
      bottom {pclk0 pclk1 rst_p0_n rst_p1_n p0_* p1_*}
      left   {pclk2 pclk3 rst_p2_n rst_p3_n p2_* p3_*}
    }
    edge_layers {}
    chains      28
    lefs        {build/flow/bejar_port/bejar_port.lef}
  }
}
set target [dict get $targets $level]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef [dict get $target lefs] { read_lef $lef }
read_def $::env(DEF)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set faults 0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc microns {dbu} { ord::dbu_to_microns $dbu }

# ======================================================================
# Utilization
# ======================================================================

# Standard cells, taps included, over the core less the macros
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
if {[llength [dict get $target utilization]]} {
  lassign [dict get $target utilization] aim tolerance
  if {abs($utilization - $aim) > $tolerance} {
    fault [format "utilization %.1f%%, target %.1f +- %.1f" $utilization $aim $tolerance]
  }
}

# ======================================================================
# Keep-outs and macros
# ======================================================================

# Cells stay inside the core, out of the pin margin and the macros' halos
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fault "macro [$inst getName] has no halo"
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                           [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fault "macro [$inst getName] in [$inst getOrient]"
  }
}
puts "macros [llength $keepouts]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "cell [$inst getName] outside the core"
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fault "cell [$inst getName] in a macro's keep-out"
    }
  }
}

# ======================================================================
# Pins and layers
# ======================================================================

# The edge that a pin touches
proc edge_of {box} {
  global die
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}

set top_level    [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set supply       [dict get $target supply]
set stray_layers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$port getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply} { fault "supply pin $name on [$layer getName], not $supply" }
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} { fault "pin $name on [$layer getName]" }
      set edge [edge_of $box]
      if {[dict exists $target edge_layers $edge] && [$layer getName] ne [dict get $target edge_layers $edge]} {
        dict incr stray_layers "$edge [$layer getName]"
      }
      dict for {side patterns} [dict get $target sides] {
        foreach pattern $patterns {
          if {[string match $pattern $name] && [edge_of $box] ne $side} {
            fault "pin $name on the [edge_of $box] edge, not $side"
          }
        }
      }
    }
  }
}

# A mirrored copy keeps its pins on the parent's tracks only where each
# edge has one layer
dict for {key count} $stray_layers {
  lassign $key edge layer
  fault "$count pins on the $edge edge on $layer, not [dict get $target edge_layers $edge]"
}

# No grid or wire above the level's top layer
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "[$net getName] has metal on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# ======================================================================
# Block pins on tracks
# ======================================================================

# Every signal pin of a placed block, mirrored copies included, has its
# centre line on a routing track of its layer, or the router reaches it
# off the grid. Macros and partitions alike.
set track_grids {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getDirection] eq "VERTICAL"} {
    dict set track_grids [$layer getName] [list x [$grid getGridPatternX 0]]
  } else {
    dict set track_grids [$layer getName] [list y [$grid getGridPatternY 0]]
  }
}

set off_track {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $track_grids $layer]} {
          dict incr off_track "[$inst getName] $layer"
          continue
        }
        lassign [dict get $track_grids $layer] axis pattern
        lassign $pattern origin count step
        if {$axis eq "x"} {
          set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
          if {$orient in {MY R180}} {
            set centre [expr {[$box xMax] - $centre}]
          } else {
            set centre [expr {[$box xMin] + $centre}]
          }
        } else {
          set centre [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
          if {$orient in {MX R180}} {
            set centre [expr {[$box yMax] - $centre}]
          } else {
            set centre [expr {[$box yMin] + $centre}]
          }
        }
        set index [expr {($centre - $origin) / double($step)}]
        if {$index != floor($index) || $index < 0 || $index >= $count} {
          dict incr off_track "[$inst getName] $layer"
        }
      }
    }
  }
}
dict for {key shapes} $off_track {
  lassign $key name layer
  fault "$name has $shapes pin shapes off the $layer tracks"
}

# The flow routes this level up to its top layer and no higher
set file   [open flow/$level/floorplan.tcl]
set script [read $file]
close $file
if {![regexp {set_routing_layers\s+-signal\s+\S+-(\S+)} $script -> highest] || $highest ne [dict get $target top_layer]} {
  fault "flow/$level/floorplan.tcl does not route up to [dict get $target top_layer]"
}

# ======================================================================
# Scan chains
# ======================================================================

# Links of a chain: scan flops, and the chains of placed blocks, each
# named by the block and its chain number
proc is_block {inst} { [$inst getMaster] isBlock }

# Walk back from a net through buffers and inverters (the cells whose
# only pins are A and Y) and lock-up latches to the input port, the scan
# flop or the block's scan output that drives it. Each latch passed is
# kept with the flop behind it.
set lockups {}
proc source_of {net} {
  set passed {}
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      foreach latch $passed { lappend ::lockups [list $latch $inst] }
      return $inst
    }
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend passed $inst
      set net [[$inst findITerm D] getNet]
      continue
    }
    if {[is_block $inst] && [regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> chain]} {
      return "[$inst getName] $chain"
    }
    set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      $mterm getName
    }]]
    if {$pins ne {A Y}} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each link after the one or the port that feeds it
set next  {}
set links {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend links $inst
    dict set next [source_of [[$inst findITerm SI] getNet]] $inst
  } elseif {[is_block $inst]} {
    foreach iterm [$inst getITerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
      lappend links "[$inst getName] $chain"
      dict set next [source_of [$iterm getNet]] "[$inst getName] $chain"
    }
  }
}

# Each scan_in[k] reaches scan_out[k] through its links, once each, and
# ends on no synchronizer's first stage
set on_chain {}
set chains 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
  set flops  0
  set blocks {}
  set at [$port getName]
  while {[dict exists $next $at]} {
    set at [dict get $next $at]
    if {[dict exists $on_chain $at]} { fault "chain $chain runs into a link twice"; break }
    dict set on_chain $at $chain
    if {[llength $at] == 2} {
      lappend blocks [join $at /]
    } else {
      incr flops
    }
  }
  set last [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$at eq [$port getName] || $last ne $at} {
    fault "scan_in\[$chain\] does not reach scan_out\[$chain\] ($flops flops)"
  } elseif {[llength $at] == 1 && [string match *.first_stage* [$at getName]]} {
    fault "chain $chain ends on the synchronizer stage [$at getName]"
  } else {
    puts "chain $chain: $flops flops[expr {[llength $blocks] ? ", through [join $blocks {, }]" : ""}]"
    incr chains
  }
}
# A lock-up latch takes the clock net of the flop that launches into it
set latched {}
foreach pair $lockups {
  lassign $pair latch flop
  if {[dict exists $on_chain $flop]} { dict incr latched [dict get $on_chain $flop] }
  if {[[$latch findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]} {
    fault "lock-up latch [$latch getName] is not clocked with [$flop getName]"
  }
}
set latches [llength [lmap inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set inst
}]]
set between [llength [lsort -unique [lmap pair $lockups { lindex $pair 0 }]]]
if {$latches != $between} { fault "$latches latches, $between of them between scan flops" }
foreach chain [lsort -integer [dict keys $latched]] {
  puts "chain $chain: [dict get $latched $chain] lock-up latches"
}

set loose [expr {[llength $links] - [dict size $on_chain]}]
if {$loose} { fault "$loose scan flops or block chains on no chain" }
if {$chains != [dict get $target chains]} {
  fault "$chains chains, target [dict get $target chains]"
}

if {$faults} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: pass"
