# ----------------------------------------------------------------------
# place.tcl: bejar_p2p timing-driven placement and design repair
# ----------------------------------------------------------------------

source flow/bejar_p2p/setup.tcl
restore 3_scan

# ======================================================================
# Placement
# ======================================================================

global_placement -timing_driven -skip_initial_place -density $density

# A buffer of its own on every output port: most of the top's outputs
# come straight from a partition's pin, and the electrical check wants a
# buffer or pad between a port and logic. The inputs already meet one,
# since each goes through the top's hold cells or logic first.
buffer_ports -outputs

# Slew, load and fanout, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

# SS with the SDC's derates and uncertainty, clocks still ideal
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end > $build/4_place_clocks.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build/4_place_paths.rpt
report_worst_slack -max
report_tns
report_design_area

# Cells by threshold, the top's logic over the rows left to it, and the
# loads that scan_en reaches directly
set cells     0
set slvt      0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set scan_loads [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]]
puts [format "place: %d cells, %.1f%% SLVT, %.0f um2 of cells in %.0f um2 of rows, %.1f%%, scan_en drives %d pins" \
  $cells [expr {100.0 * $slvt / $cells}] $cell_area $row_area [expr {100.0 * $cell_area / $row_area}] $scan_loads]
puts [exec cat $build/4_place_clocks.rpt]

write_db  $build/4_place.odb
write_def $build/4_place.def
