# ----------------------------------------------------------------------
# cts.tcl: bejar_port clock trees and timing repair
# ----------------------------------------------------------------------

source flow/bejar_port/setup.tcl
source flow/scan.tcl
restore 4_place
source flow/corners.tcl

# Cell area without taps
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# ======================================================================
# Clock trees
# ======================================================================

# The platform's clock wire has nearly three times the resistance of M5,
# where the trunks are routed, so the trees are estimated on M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# One skew bound for both clocks, half of pclk's 80 ps, keeps the
# registers on port paths near the mean arrival.
set tree_buffer BUFx12f_ASAP7_75t_SL
set max_skew    40.0
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -max_skew $max_skew

# ======================================================================
# Timing repair
# ======================================================================

# Port delays against the built tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# ======================================================================
# Scan chains along the tree
# ======================================================================

# Each clock net's flops follow one another, and the nets are taken in
# bands 10 um high, about two leaf clusters, so that a chain crosses
# between branches of the tree once a leaf.
set domains [scan_domains {pclk core_clk}]
set steps [concat [order_domain $domains pclk {0 1} 10.0] [order_domain $domains core_clk {2 3} 10.0]]
estimate_parasitics -placement

# Hold with 12 ps in hand. The flow's extraction read the scan chain heads
# 6 ps better at FF than sign-off's, and the top's flat timing needs some.
set hold_margin 12.0

# A step needs delay cells once its capturing clock comes later than the
# launching one by more than an SDFHx1's clock-to-QN at FF (33 ps at the
# least, early) less the SI hold time (8.6 ps at the most), the 8 ps hold
# uncertainty and the margin. Such steps get a lock-up latch instead.
set lockup_bound [expr {33.0 - 8.6 - 8.0 - $hold_margin}]
insert_lockups $steps $lockup_bound
detailed_placement
estimate_parasitics -placement

repair_timing -setup

# The kit's delay cells, barred with the fractional drives in common.tcl,
# give hold delay in a fraction of the buffers' area.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

set area_before [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $area_before}]

detailed_placement
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement

# Insertion and skew
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
}

# Slack by scene
report_scene_slack
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end > $build/5_cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end > $build/5_cts_hold_$scene.rpt
  puts [exec cat $build/5_cts_setup_$scene.rpt $build/5_cts_hold_$scene.rpt]
}

# Worst paths and misses
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/5_cts_paths.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -format end > $build/5_cts_misses.rpt

# Area and hold cells
report_design_area
puts [format "cts: hold repair added %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_area [expr {100.0 * $hold_area / [cell_area]}] [cell_area]]

write_db  $build/5_cts.odb
write_def $build/5_cts.def
