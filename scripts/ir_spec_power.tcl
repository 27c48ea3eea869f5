# ----------------------------------------------------------------------
# ir_spec_power.tcl: top IR drop at the specified register-file power
# ----------------------------------------------------------------------

# Run in openroad from the project root with OUT, the top's sign-off
# folder, and NET. The sign-off's own layout and per-instance power are
# read, each register file is set to the power that the specification
# takes for IR, and the net is fed at the chip's via points of the
# committed sources file.
set spec_mw   {fakeregfile_128x64 3.0 fakeregfile_64x64 2.0}
set limit_pct 2.5   ;# the top's share of the 3% per rail (specification, section 12)
set volts     0.7
set via_um    0.48
set along_um  0.66

if {[catch {
  if {[info exists ::env(LIMIT_PCT)]} {
    if {$::env(LIMIT_PCT) > $limit_pct} { error "LIMIT_PCT may only lower the limit" }
    set limit_pct $::env(LIMIT_PCT)
  }
  # ALONG_UM shortens the via points, only to see the node test below fail
  if {[info exists ::env(ALONG_UM)]} {
    if {$::env(ALONG_UM) >= $along_um} { error "ALONG_UM may only shorten the via points" }
    set along_um $::env(ALONG_UM)
  }
  set net_name $::env(NET)
  set database $::env(OUT)/layout/final.odb
  set powers   $::env(OUT)/power/instances.tsv
  set sources  signoff/bejar_p2p.sources.toml
  if {[info exists ::env(SOURCES)]} { set sources $::env(SOURCES) }
  foreach file [list $database $powers $sources] {
    if {![file readable $file]} { error "missing $file" }
  }
  read_db $database
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set net   [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }

  # Sheet and cut resistances of the kit: its wire resistance per um, in
  # kohm, at each layer's least width
  set found {}
  foreach line [split [read [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]] \n] {
    if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name ohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} continue
      if {$kind eq "layer"} {
        set ohms [expr {1e3 * $ohms * [ord::dbu_to_microns [$layer getWidth]]}]
      } else {
        set ohms [expr {1e3 * $ohms}]
      }
      $layer setResistance $ohms
      lappend found $name
    }
  }
  foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    if {$name ni $found} { error "no resistance for $name in the kit's setRC.tcl" }
  }

  # ====================================================================
  # Power
  # ====================================================================

  foreach other [$block getNets] {
    switch [$other getSigType] {
      POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
      GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
  }

  # The power report names instances without the layout's escapes
  set by_name {}
  foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }

  set file [open $powers]
  set header [gets $file]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} { error "unknown header in $powers" }
  set total_w  0.0
  set macros   0
  set set_insts 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} { error "unparsed line in $powers: $line" }
    lassign $fields name cell - - - watts
    if {[dict exists $spec_mw $cell]} {
      set watts [expr {[dict get $spec_mw $cell] * 1e-3}]
      incr macros
    }
    if {$watts <= 0} continue
    if {![dict exists $by_name $name]} { error "no instance $name in the layout" }
    set_pdnsim_inst_power -inst [[dict get $by_name $name] getName] -power $watts
    set total_w [expr {$total_w + $watts}]
    incr set_insts
  }
  close $file
  if {$macros != 28} { error "$macros register files in $powers, not 28" }

  # ====================================================================
  # Via points
  # ====================================================================

  # The net's pins become plain straps, and the via points its only pins
  set points {}
  set reading 0
  foreach line [split [read [open $sources]] \n] {
    if {[regexp "^sources\\.$net_name = \\\[" $line]} { set reading 1; continue }
    if {$reading && [string match "\]*" $line]} { set reading 0 }
    if {$reading} {
      if {![regexp {^\s*\["M7", ([\d.]+), ([\d.]+)\],$} $line -> x y]} { error "unparsed line in $sources: $line" }
      lappend points [list $x $y]
    }
  }
  if {![llength $points]} { error "no via points of $net_name in $sources" }

  set swire [odb::dbSWire_create $net ROUTED]
  set m7    [$tech findLayer M7]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  # The analyzer ties a pin only to mesh nodes inside it, and its nodes
  # on an M7 strap stand 0.64 um apart. A via point is taken 0.48 um
  # across its strap and 0.66 um along it, so that it always holds a node.
  set term   [lindex [$net getBTerms] 0]
  set pin    [odb::dbBPin_create $term]
  set across [ord::microns_to_dbu [expr {$via_um / 2}]]
  set along  [ord::microns_to_dbu [expr {$along_um / 2}]]
  foreach point $points {
    lassign [lmap value $point { ord::microns_to_dbu $value }] x y
    odb::dbBox_create $pin $m7 [expr {$x - $across}] [expr {$y - $along}] [expr {$x + $across}] [expr {$y + $along}]
  }
  $pin setPlacementStatus FIRM

  # ====================================================================
  # Solve
  # ====================================================================

  set voltages $::env(REPORTS)/ir_spec_$net_name.csv
  set currents $::env(REPORTS)/ir_spec_${net_name}_current.csv
  analyze_power_grid -net $net_name -voltage_file $voltages -enable_em -em_outfile $currents

  # The analyzer leaves a pin without a mesh node inside it unconnected,
  # so every via point must hold a node of its strap. Via points whose
  # strap carries no current there, such as those over a partition beyond
  # the end of its M6 pins, are counted.
  set strap_nodes {}
  set file [open $currents]
  gets $file
  while {[gets $file line] >= 0} {
    if {![string match M7,*,M7,* $line]} continue
    lassign [split $line ,] - x0 y0 - - y1 amps
    dict lappend strap_nodes [format %.3f $x0] [list $y0 [expr {abs($amps)}]] [list $y1 [expr {abs($amps)}]]
  }
  close $file
  set idle 0
  set along_half [expr {$along_um / 2}]
  foreach point $points {
    lassign $point x y
    set key [format %.3f $x]
    if {![dict exists $strap_nodes $key]} { error "no M7 strap under the via point at ($x, $y)" }
    set inside 0
    set amps   0.0
    foreach node [dict get $strap_nodes $key] {
      lassign $node node_y node_amps
      if {abs($node_y - $y) <= $along_half} {
        set inside 1
        set amps [expr {max($amps, $node_amps)}]
      }
    }
    if {!$inside} { error "the via point at ($x, $y) holds no node of the analyzer's mesh" }
    if {$amps < 1e-9} { incr idle }
  }

  # Worst instance terminal of the net
  set file [open $voltages]
  gets $file
  set worst $volts
  if {$net_name eq "VSS"} { set worst 0.0 }
  set where ""
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name - layer x y voltage
    set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
    set worst_drop [expr {$net_name eq "VSS" ? $worst : $volts - $worst}]
    if {$drop > $worst_drop} { set worst $voltage; set where "$name ($x, $y)" }
  }
  close $file
  set drop_v   [expr {$net_name eq "VSS" ? $worst : $volts - $worst}]
  set drop_pct [expr {100.0 * $drop_v / $volts}]
  puts [format "%-24s %s, %d via points, %d instances, %.1f mW (register files at 3.0 and 2.0 mW)" \
    net $net_name [llength $points] $set_insts [expr {1e3 * $total_w}]]
  puts [format "%-24s %d of %d on straps that carry no current there" idle_via_points $idle [llength $points]]
  puts [format "%-24s %.2f%% (%.1f mV at %s), limit %.1f%%" ir_drop $drop_pct [expr {1e3 * $drop_v}] $where $limit_pct]
  if {$drop_pct > $limit_pct} { error "IR drop over the limit" }
} message]} {
  puts "error: $message"
  puts FAIL
  exit 1
}
puts PASS
