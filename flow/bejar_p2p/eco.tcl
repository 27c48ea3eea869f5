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
