# ----------------------------------------------------------------------
# floorplan.tcl: bejar_port outline, rows, taps and pins
# ----------------------------------------------------------------------

source flow/bejar_port/setup.tcl

# ======================================================================
# Netlist
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_verilog $build/synth.v
link_design $design
source $platform/setRC.tcl
read_sdc $sdc

# ======================================================================
# Outline
# ======================================================================

# The core is sized for the netlist as it will stand after scan insertion,
# with every DFFHQN counted at the area of its SDFH twin.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x\d)} [$master getName] {SDFH\1} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set cell_area [expr {$cell_area + $width * $height}]
}

# Sized at 52.5% in the 96 x 80 um proportions that the top reserves,
# with an even number of rows so that both rails end the core. Taps, scan,
# the trees and repair grew the cells by 8.5% from here to routing in
# layout P20 (sized at 50.5%, routed at 54.8%), so the routed core comes
# to about 57%, the middle of the 56% to 58% band.
set utilization 0.525
set aspect      [expr {80.0 / 96.0}]
set site_width  0.054
set row_height  0.270
set core_width  [expr {sqrt($cell_area / $utilization / $aspect)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set rows        [expr {2 * int(ceil($cell_area / $utilization / $core_width / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]

# Four rows of margin keep the edge pins clear of rails and straps
set margin 1.08
set die_width  [expr {$core_width  + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# M7 and above belong to the top
set_routing_layers -signal M2-M6

# ======================================================================
# Taps
# ======================================================================

# A tap every 25 um in checkerboard rows keeps each cell well inside the
# kit's 30 um reach
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

# ======================================================================
# Pins
# ======================================================================

# Mirroring a copy at the top shifts its pins by twice the gap between two
# layers' track offsets, so each edge keeps to one layer, or some pins of a
# mirrored copy miss the top's tracks. The groups follow each other in the
# order given, bits in order, spread evenly over the edge's tracks.
proc place_edge {edge layer groups} {
  set block  [ord::get_db_block]
  set metal  [[ord::get_db_tech] findLayer $layer]
  set grid   [$block findTrackGrid $metal]
  set corner [ord::microns_to_dbu 2.0]
  if {$edge eq "bottom"} {
    set pattern [$grid getGridPatternX 0]
    set length  [[$block getDieArea] dx]
  } else {
    set pattern [$grid getGridPatternY 0]
    set length  [[$block getDieArea] dy]
  }
  set origin [lindex $pattern 0]
  set step   [lindex $pattern 2]
  set first  [expr {int(ceil(($corner - $origin) / double($step)))}]
  set tracks [expr {int(floor(($length - $corner - $origin) / double($step))) - $first + 1}]

  set names {}
  foreach group $groups {
    foreach match $group {
      lappend names {*}[lsort -dictionary [lmap port [get_ports $match] { get_full_name $port }]]
    }
  }
  if {[llength $names] > $tracks} {
    error "floorplan: [llength $names] pins on the $edge edge, which has $tracks $layer tracks"
  }

  # Least width, and the length that gives the least area
  set width  [$metal getWidth]
  set length [expr {int(ceil([$metal getArea] / double($width)))}]
  set size   [lmap value [list $width $length] { ord::dbu_to_microns $value }]
  set inside [expr {[ord::dbu_to_microns $length] / 2.0}]
  if {$edge eq "left"} { set size [lreverse $size] }

  set index 0
  foreach name $names {
    set track [expr {$first + $index * $tracks / [llength $names]}]
    set along [ord::dbu_to_microns [expr {$origin + $track * $step}]]
    if {$edge eq "bottom"} {
      set location [list $along $inside]
    } else {
      set location [list $inside $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "pins: %d on the %s edge over %d %s tracks, %.2f tracks apart" \
    [llength $names] $edge $tracks $layer [expr {double($tracks) / [llength $names]}]]
}

# pclk side on the south edge, west to east: tx_ and fc_ at the corner
# nearest the egress FIFO, rx_ with the clock in the middle, host_ last
place_edge bottom M3 {
  {tx_* fc_*}
  {pclk rst_pclk_n rx_*}
  {host_*}
}

# Core side on the west edge, south to north: egress_ meeting tx_ at the
# corner, ingress_ with core_clk, then the configuration and scan pins
place_edge left M4 {
  {egress_*}
  {core_clk rst_core_n ingress_*}
  {cfg_* scan_*}
}

write_db $build/1_floorplan.odb
