# ----------------------------------------------------------------------
# eco.tcl: bejar_p2p repair on extracted wires, then routing again
# ----------------------------------------------------------------------

set ::clock_tree_built 1
source flow/bejar_p2p/setup.tcl
restore 6_route
set fast_views       [list $port_views/bejar_port_fast.lib]
set shared_libraries {fakeregfile_64x64 fakeregfile_128x64}
source flow/corners.tcl
source flow/clock_arrivals.tcl

set block [ord::get_db_block]

# Master and place of every cell, to find the nets whose pins changed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# ======================================================================
# Repair on the routed wires
# ======================================================================

# The extraction of the routed layout replaces the estimates. Slew and
# load are repaired first, since long nets read slower here than at
# global routing, then setup and hold as in the route stage.
read_spef $build/6_route.spef
remove_fillers
set before [cell_states]

global_route -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal

unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 10.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The wires of every net at a new, resized or moved cell are routed again
set after   [cell_states]
set cells   0
set changed {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr cells
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed [$net getName] $net
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco: %d cells new or changed, %d nets routed again" $cells [dict size $changed]]
global_route -end_incremental

# ======================================================================
# Detailed route and fill
# ======================================================================

detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1

# A router's own repair on extracted wires, where the tools provide one,
# mends the few slews that detours leave behind
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
  source $::env(ROUTED_REPAIR)
}

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ======================================================================
# Fed M7 straps
# ======================================================================

# The deck allows M7 up to 0.64 um wide, so each 1.6 um strap of the grid
# is split into three of 0.48 um, 0.08 um apart, within its own outline,
# where no signal wire runs. Each V6 array under it gives way to one array
# a narrow strap, of two cut columns, or one where its M6 ends.
proc narrow_via {block template name columns width} {
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set params [$template getViaParams]
  $params setNumCutCols $columns
  set span [expr {$columns * [$params getXCutSize] + ($columns - 1) * [$params getXCutSpacing]}]
  $params setXTopEnclosure [expr {($width - $span) / 2}]
  $params setXBottomEnclosure [$params getYTopEnclosure]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$template getViaGenerateRule]
  $via setViaParams $params
  return $via
}

set m7    [[ord::get_db_tech] findLayer M7]
set wide  1600
set width 480
set shifts {-560 0 560}
set count 0
foreach name {VDD VSS} {
  set net [$block findNet $name]

  # Wide straps and the V6 arrays that meet them
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDX] == $wide} {
        lappend straps [list $swire $box]
      }
    }
  }
  set arrays {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "M7"} continue
      foreach entry $straps {
        set strap [lindex $entry 1]
        if {[$box xMax] > [$strap xMin] && [$box xMin] < [$strap xMax] &&
            [$box yMax] > [$strap yMin] && [$box yMin] < [$strap yMax]} {
          lappend arrays [list $swire $box $via [expr {([$strap xMin] + [$strap xMax]) / 2}]]
          break
        }
      }
    }
  }
  if {[llength $arrays] == 0} { error "eco: no V6 array under a wide $name strap" }

  # Arrays on the narrow straps
  set template NULL
  foreach entry $arrays {
    if {[[lindex $entry 1] getDX] == $wide} { set template [lindex $entry 2] ; break }
  }
  if {$template eq "NULL"} { error "eco: no full V6 array under a wide $name strap" }
  set params   [$template getViaParams]
  set cut      [$params getXCutSize]
  set spacing  [$params getXCutSpacing]
  set two [narrow_via $block $template via6_7_${width}_288_3_2_340_80 2 $width]
  set one [narrow_via $block $template via6_7_${width}_288_3_1_340_80 1 $width]
  foreach entry $arrays {
    lassign $entry swire box via center
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # pdngen sizes an array to where its M6 and M7 shapes overlap
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbSBox_destroy $box
    foreach shift $shifts {
      set middle [expr {$center + $shift}]
      set half_two [expr {$cut + $spacing / 2 + 11}]
      set half_one [expr {$cut / 2 + 11}]
      if {$middle - $half_two >= $x0 && $middle + $half_two <= $x1} {
        odb::dbSBox_create $swire $two $middle $y STRIPE
      } elseif {$middle - $half_one >= $x0 && $middle + $half_one <= $x1} {
        odb::dbSBox_create $swire $one $middle $y STRIPE
      }
    }
  }

  # The straps
  foreach entry $straps {
    lassign $entry swire box
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbSBox_destroy $box
    foreach shift $shifts {
      set left [expr {$center + $shift - $width / 2}]
      odb::dbSBox_create $swire $m7 $left $y0 [expr {$left + $width}] $y1 STRIPE
    }
    incr count
  }

  # Supply pins on the straps
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      set changed 0
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq $m7 && [$box getDX] == $wide} {
          set center [expr {([$box xMin] + [$box xMax]) / 2}]
          foreach shift $shifts {
            set left [expr {$center + $shift - $width / 2}]
            lappend shapes [list $layer $left [$box yMin] [expr {$left + $width}] [$box yMax]]
          }
          set changed 1
        } else {
          lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {!$changed} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      foreach shape $shapes { odb::dbBox_create $pin {*}$shape }
      $pin setPlacementStatus $status
    }
  }
}
puts "eco: $count M7 straps of 1.6 um split into three of 0.48 um"

write_db  $build/6_final.odb
write_def $build/final.def

# ======================================================================
# Reports
# ======================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef  $build/6_final.spef

report_scene_slack
report_clock_arrivals {core_clk pclk0 pclk1 pclk2 pclk3 reg_clk}
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end > $build/6_final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end > $build/6_final_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -format end > $build/6_final_misses.rpt
report_design_area
