# ----------------------------------------------------------------------
# cts.tcl: bejar_p2p clock trees, scheduled offsets and timing repair
# ----------------------------------------------------------------------

source flow/bejar_p2p/setup.tcl
source flow/scan.tcl
restore 4_place
set fast_views       [list $port_views/bejar_port_fast.lib]
set shared_libraries {fakeregfile_64x64 fakeregfile_128x64}
source flow/corners.tcl
source flow/clock_arrivals.tcl

set block [ord::get_db_block]

# Cell area without taps and blocks
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# ======================================================================
# Scheduled offsets
# ======================================================================

# Every register file's write clock comes 60 ps early, and the read clock
# of the data and tag memories 80 ps early. The header memories' read
# clock stays on the balanced tree, since their read address is late.
set write_clocks {}
set read_clocks  {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set name [string map {\\ \\\\ [ \\[ ] \\]} [$inst getName]]
  lappend write_clocks [get_pins $name/wclk]
  if {![string match *header* [$inst getName]]} {
    lappend read_clocks [get_pins $name/rclk]
  }
}
set write_offset -60.0
set read_offset  -80.0
set_clock_latency $write_offset $write_clocks
set_clock_latency $read_offset  $read_clocks
puts [format "offsets: %d write clocks at %.0f ps, %d read clocks at %.0f ps" \
  [llength $write_clocks] $write_offset [llength $read_clocks] $read_offset]

# ======================================================================
# Clock trees
# ======================================================================

# Trunks on M5, as in the partition. The tree takes the partitions' own
# insertion delay from their views, and builds the pins' latencies above
# as skew.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# No leaf buffer drives registers more than 20 um apart. The head
# registers of one queue spread over 110 um behind their gate, and a leaf
# cluster across 57 um of them left a register 47 um from its buffer
# with 102 ps of slew once routed (run T18).
set tree_buffer   BUFx12f_ASAP7_75t_SL
set max_skew      40.0
set leaf_diameter 20.0
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -max_skew $max_skew -latency_as_skew \
  -sink_clustering_max_diameter $leaf_diameter

# ======================================================================
# Timing repair
# ======================================================================

# Port delays against the built tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_arrivals {core_clk pclk0 pclk1 pclk2 pclk3 reg_clk}

# ======================================================================
# Scan chains along the tree
# ======================================================================

# As in the partition, in bands of 20 um, the leaf clusters' diameter.
# The partitions' chains pass through and keep their order.
set domains [scan_domains {core_clk reg_clk}]
set steps [concat [order_domain $domains core_clk {16 17 18 19 20 21 22 23 24 25 26} 20.0] \
                  [order_domain $domains reg_clk {27} 20.0]]
estimate_parasitics -placement

# Lock-up latches by the partition's rule, with the top's margin
set hold_margin   10.0
set lockup_bound  [expr {33.0 - 8.6 - 8.0 - $hold_margin}]
insert_lockups $steps $lockup_bound
detailed_placement
estimate_parasitics -placement

repair_timing -setup

# The hold channel under leg A's partitions opens for the delay cells
set port_bottom [[[$block findInst u_port0] getBBox] yMin]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $port_bottom} { odb::dbBlockage_destroy $blockage }
}

# Delay cells for hold, as in the partition. With the chains along the
# tree, the root ports' inputs take most of them, since the partitions'
# registers see pclk about 200 ps after the top's port.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set area_before [cell_area]
repair_timing -hold -hold_margin $hold_margin
set hold_area [expr {[cell_area] - $area_before}]

# An input port whose net still reaches more than buffers and delay cells
# gets one buffer of its own at the port, as every output has from
# placement. Clock inputs keep their trees' roots.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set input_buffers {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getIoType] ne "INPUT" || [$term getName] in $clock_ports} continue
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match {BUF*} $master] && ![string match {HB*} $master]} { set bare 1 }
  }
  if {!$bare} continue
  set box [[lindex [$term getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name input_buffer \
    -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  lappend input_buffers [$term getName]
}
puts "cts: [llength $input_buffers] input ports given a buffer: $input_buffers"

detailed_placement
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
report_scene_slack
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end > $build/5_cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end > $build/5_cts_hold_$scene.rpt
  puts [exec cat $build/5_cts_setup_$scene.rpt $build/5_cts_hold_$scene.rpt]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/5_cts_paths.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -format end > $build/5_cts_misses.rpt

report_design_area
puts [format "cts: hold repair added %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_area [expr {100.0 * $hold_area / [cell_area]}] [cell_area]]

write_db  $build/5_cts.odb
write_def $build/5_cts.def
