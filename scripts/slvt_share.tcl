# ----------------------------------------------------------------------
# slvt_share.tcl: share of SLVT cells in a level's layout
# ----------------------------------------------------------------------

# Run in openroad from the project root with OUT, a level's sign-off
# folder. SLVT cells may be at most 25% of the cells of each level.
set limit_pct 25.0

if {[catch {
  set database $::env(OUT)/layout/final.odb
  if {![file readable $database]} { error "missing $database" }
  read_db $database
  set block [ord::get_db_block]

  # Standard cells only: taps, fillers, tie cells aside, and no macro or
  # partition
  set cells      0
  set cell_area  0.0
  set slvt       0
  set slvt_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
  if {!$cells} { error "[$block getName] has no standard cells" }

  set count_pct [expr {100.0 * $slvt / $cells}]
  set area_pct  [expr {100.0 * $slvt_area / $cell_area}]
  puts [format "%-24s %s" level [$block getName]]
  puts [format "%-24s %6.2f%% (%d of %d cells, limit %.0f%%)" slvt_cells $count_pct $slvt $cells $limit_pct]
  puts [format "%-24s %6.2f%% (%.1f of %.1f um2)" slvt_area $area_pct $slvt_area $cell_area]
  if {$count_pct > $limit_pct} { error "SLVT share over the limit" }
} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}
puts PASS
exit 0
