# ----------------------------------------------------------------------
# hold_buffers.tcl: area of hold repair cells in a level's layout
# ----------------------------------------------------------------------

# Run in openroad from the project root with OUT, a level's sign-off
# folder. Hold buffers stay under 8% of a partition's cell area and
# under 10% of the top's.
set limits_pct {bejar_port 8.0 bejar_p2p 10.0}

if {[catch {
  set database $::env(OUT)/layout/final.odb
  if {![file readable $database]} { error "missing $database" }
  read_db $database
  set block [ord::get_db_block]
  set level [$block getName]
  if {![dict exists $limits_pct $level]} { error "no limit for $level" }
  set limit_pct [dict get $limits_pct $level]

  # The router names the cells that hold repair inserts hold1, hold2 and
  # so on. Delay cells (HB) are barred from every other step, so one
  # under another name is a buffer that hold repair changed, and counts.
  set cell_area     0.0
  set inserted      0
  set inserted_area 0.0
  set changed       0
  set changed_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr inserted
      set inserted_area [expr {$inserted_area + $area}]
    } elseif {[string match HB* [$master getName]]} {
      incr changed
      set changed_area [expr {$changed_area + $area}]
    }
  }
  if {$cell_area == 0} { error "$level has no standard cells" }

  set hold_area [expr {$inserted_area + $changed_area}]
  set hold_pct  [expr {100.0 * $hold_area / $cell_area}]
  puts [format "%-24s %s" level $level]
  puts [format "%-24s %8.1f um2, %d cells" hold_inserted $inserted_area $inserted]
  puts [format "%-24s %8.1f um2, %d cells" hold_delay_cells_resized $changed_area $changed]
  puts [format "%-24s %8.1f um2" cell_area $cell_area]
  puts [format "%-24s %7.2f%% (limit under %.0f%%)" hold_area_share $hold_pct $limit_pct]
  if {$hold_pct >= $limit_pct} { error "hold buffers over the limit" }
} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}
puts PASS
exit 0
