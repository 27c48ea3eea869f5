# ----------------------------------------------------------------------
# route.tcl: bejar_p2p global and detailed routing, fill
# ----------------------------------------------------------------------

# Port delays against the built tree
set ::clock_tree_built 1
source flow/bejar_p2p/setup.tcl
restore 5_cts
set fast_views       [list $port_views/bejar_port_fast.lib]
set shared_libraries {fakeregfile_64x64 fakeregfile_128x64}
source flow/corners.tcl
source flow/clock_arrivals.tcl

# ======================================================================
# Global route
# ======================================================================

# M2 to M6 in the elbow and spines, M7 alone over the partitions
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $build/6_congestion.rpt -verbose

# Repair on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup

unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 10.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The hold cells and their legalization lengthen crossbar writes into the
# register files after the first repair (an INVx1 left driving 23 fF on
# layout T34's first route), so setup is repaired once more on the new
# global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
global_route -end_incremental

# Long nets over the partitions gather antenna charge on M7
repair_antennas

# Slack on the global routes
estimate_parasitics -global_routing
report_scene_slack

# A layout that misses setup by more than 22% of the core_clk period at
# SS stops before the long step. Global routes read up to 160 ps worse
# than the extracted wires after the repair stage (layouts T10 and T12).
set setup_floor -200.0
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$worst < $setup_floor} {
  error [format "route: setup misses by %.1f ps after global routing" $worst]
}

# ======================================================================
# Detailed route
# ======================================================================

detailed_route -output_drc $build/6_route_drc.rpt -verbose 1
check_antennas -report_file $build/6_antenna.rpt

# ======================================================================
# Fill
# ======================================================================

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db  $build/6_route.odb
write_def $build/6_route.def

# ======================================================================
# Reports
# ======================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef  $build/6_route.spef

report_scene_slack
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end > $build/6_route_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end > $build/6_route_hold_$scene.rpt
  report_clock_latency -scenes $scene -digits 1
}
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -format end > $build/6_route_misses.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/6_route_paths.rpt
report_design_area
