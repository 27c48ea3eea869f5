# ----------------------------------------------------------------------
# bejar_p2p.sdc: top-level constraints, func and shift modes
# ----------------------------------------------------------------------

# Sign-off names the mode. The flow runs without one: func clocks with the
# test pins left free, so that placement and repair also see shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# ======================================================================
# Clocks
# ======================================================================

# core_clk 1.125 GHz, pclk0 to pclk3 1.0 GHz, reg_clk 250 MHz, shift 100 MHz
if {$mode eq "shift"} {
  set core_period  10000.0
  set pclk_period  10000.0
  set reg_period   10000.0
} else {
  set core_period  888.889
  set pclk_period  1000.0
  set reg_period   4000.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk0    -period $pclk_period [get_ports pclk0]
create_clock -name pclk1    -period $pclk_period [get_ports pclk1]
create_clock -name pclk2    -period $pclk_period [get_ports pclk2]
create_clock -name pclk3    -period $pclk_period [get_ports pclk3]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

# Setup uncertainty 3% of the period, rounded up: 26.7, 30, 120 and 300 ps
if {$mode eq "shift"} {
  set_clock_uncertainty -setup 300.0 [all_clocks]
} else {
  set_clock_uncertainty -setup 26.7  [get_clocks core_clk]
  set_clock_uncertainty -setup 30.0  [get_clocks pclk*]
  set_clock_uncertainty -setup 120.0 [get_clocks reg_clk]
}
set_clock_uncertainty -hold 8.0 [all_clocks]

# ======================================================================
# Test mode
# ======================================================================

# Sign-off holds the test pins low in func and high in shift, to time the
# functional paths and the chains apart. The flow leaves them free.
switch $mode {
  func  { set_case_analysis 0 [get_ports {scan_en scan_mode}] }
  shift { set_case_analysis 1 [get_ports {scan_en scan_mode}] }
}

# ======================================================================
# Variation
# ======================================================================

set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ======================================================================
# Port electrical
# ======================================================================

set_load 5.0  [all_outputs]
set_load 10.0 [get_ports {reg_ack reg_rdata* reg_err scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# ======================================================================
# Root ports (pN_ on pclkN)
# ======================================================================

# 450 ps of each cycle at the inputs and 400 ps at the outputs belong to
# the controller
foreach port {0 1 2 3} {
  set outside [at_mean_arrival pclk$port]
  set inputs  [get_ports -filter "direction == input"  p${port}_*]
  set outputs [get_ports -filter "direction == output" p${port}_*]
  set_input_delay  {*}$outside -max 450.0 $inputs
  set_input_delay  {*}$outside -min 0.0   $inputs
  set_output_delay {*}$outside -max 400.0 $outputs
  set_output_delay {*}$outside -min 0.0   $outputs
}

# The budgets count from the mean clock arrival at the registers, and the
# root ports' registers lie inside the partitions, whose views hide them:
# the top's own timing counts them from the clock port, while flat timing
# counts them from the partition's registers, about 200 ps later at SS.
# Hold at FF then asks the top for delay cells that take about twice their
# FF delay at SS, and flat setup at SS missed by up to 38.3 ps (layout T24).
# Once the tree is built, the layout flow (no mode named) also times each
# root-port input from the partition's clock pin plus the partition's mean
# register arrival at SS, the reference of flat timing, so that hold
# repair keeps the setup that flat timing needs. The sign-off modes keep
# the port reference above; this bound only adds to it.
set partition_reference [expr {$mode eq "flow" && ![info exists ::block_views]
                                && [info exists ::clock_tree_built] && $::clock_tree_built}]
if {$partition_reference} {
  if {![info exists ::port_clock_mean(pclk)]} {
    error "bejar_p2p.sdc: the partition's mean pclk arrival (clock_means_slow.tcl) is not loaded"
  }
  foreach port {0 1 2 3} {
    set inputs [get_ports -filter "direction == input" p${port}_*]
    set_input_delay -clock pclk$port -reference_pin [get_pins u_port$port/pclk] \
      -max [expr {450.0 + $::port_clock_mean(pclk)}] -add_delay $inputs
  }
}

# ======================================================================
# Register port (reg_, reg_clk)
# ======================================================================

# Half of the 4000 ps cycle belongs to the management complex
set outside      [at_mean_arrival reg_clk]
set reg_inputs   [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs  [get_ports {reg_ack reg_rdata* reg_err}]
set_input_delay  {*}$outside -max 2000.0 $reg_inputs
set_input_delay  {*}$outside -min 0.0    $reg_inputs
set_output_delay {*}$outside -max 2000.0 $reg_outputs
set_output_delay {*}$outside -min 0.0    $reg_outputs

# ======================================================================
# Resets
# ======================================================================

# A raw reset reaches every reset synchronizer within 1000 ps of its port.
# The top's own synchronizers take the whole bound. A partition's view gives
# its reset pins the partition's 300 ps share as a setup time, so the same
# bound to those pins covers the synchronizers inside.
set reset_inputs [get_ports {rst_core_n rst_p*_n rst_reg_n}]
set reset_pins   [get_pins {u_port*/rst_core_n u_port*/rst_pclk_n u_port*/cfg_reset_n}]
set_max_delay 1000.0 -ignore_clock_latency -from $reset_inputs -to [concat [all_registers -async_pins] $reset_pins]

# The register block samples its core and port reset levels again through
# plain synchronizers. A raw reset reaches their first stages through the
# reset synchronizers' clears within the same bound.
set reset_samplers [get_pins {u_regs.u_core_reset_sync.first_stage*/D u_regs.g_port*.u_alive_sync.first_stage*/D}]
set_max_delay 1000.0 -ignore_clock_latency -from $reset_inputs -to $reset_samplers
set_false_path -hold -from $reset_inputs

# ======================================================================
# Scan ports
# ======================================================================

# Chains by clock: 4p and 4p+1 on partition p's pclk, 4p+2 and 4p+3 and
# the top's own 16 to 26 on core_clk, and 27 on reg_clk
set chains {
  pclk0    {0 1}
  pclk1    {4 5}
  pclk2    {8 9}
  pclk3    {12 13}
  core_clk {2 3 6 7 10 11 14 15 16 17 18 19 20 21 22 23 24 25 26}
  reg_clk  {27}
}

# Shift holds 4000 ps at the pins. The functional modes time the chain
# ends at their own clock with the root ports' shares, 45% of the period
# in and 40% out, and on reg_clk with the register port's 2000 ps.
dict for {clock numbers} $chains {
  set period [get_property [get_clocks $clock] period]
  if {$mode eq "shift"} {
    set in_delay  4000.0
    set out_delay 4000.0
  } elseif {$clock eq "reg_clk"} {
    set in_delay  2000.0
    set out_delay 2000.0
  } else {
    set in_delay  [expr {0.45 * $period}]
    set out_delay [expr {0.40 * $period}]
  }
  set outside  [at_mean_arrival $clock]
  set scan_in  [get_ports [lmap number $numbers { string cat "scan_in\[" $number "\]" }]]
  set scan_out [get_ports [lmap number $numbers { string cat "scan_out\[" $number "\]" }]]
  set_input_delay  {*}$outside -max $in_delay  $scan_in
  set_input_delay  {*}$outside -min 0.0        $scan_in
  set_output_delay {*}$outside -max $out_delay $scan_out
  set_output_delay {*}$outside -min 0.0        $scan_out
}

# The chains into a partition on its pclk, in the layout flow, also from
# the partition's registers, as the root-port inputs above
if {$partition_reference} {
  foreach port {0 1 2 3} {
    set numbers [dict get $chains pclk$port]
    set scan_in [get_ports [lmap number $numbers { string cat "scan_in\[" $number "\]" }]]
    set_input_delay -clock pclk$port -reference_pin [get_pins u_port$port/pclk] \
      -max [expr {0.45 * $pclk_period + $::port_clock_mean(pclk)}] -add_delay $scan_in
  }
}

# ======================================================================
# Clock crossings
# ======================================================================

# A crossing is bounded by one period of the faster of its two clocks and
# needs no hold check, since the capturing flop waits for its qualifier
# or its synchronizer. At a partition's pin the bound is the whole
# crossing, since the view gives the pin the partition's share as setup.
set core_crossing $core_period
set pclk_crossing $pclk_period

# Configuration bus from reg_clk. The toggle enters synchronizers. The
# address, data and last flag load on the edge that flips the toggle and
# hold until every receiver acknowledges. A receiver takes them two of its
# own edges after the toggle reaches its first synchronizer stage, so one
# period bounds them.
set config_bus   [get_cells {u_regs.cfg_req* u_regs.cfg_addr* u_regs.cfg_wdata* u_regs.cfg_last*}]
set config_pins  [get_pins -filter "direction == input" u_port*/cfg_*]
set_max_delay $core_crossing -ignore_clock_latency -from $config_bus -to [get_clocks core_clk]
set_false_path -hold                               -from $config_bus -to [get_clocks core_clk]
set_max_delay $pclk_crossing -ignore_clock_latency -from $config_bus -to $config_pins
set_false_path -hold                               -from $config_bus -to $config_pins

# Acknowledges and replay requests of the partitions, launched on their
# pclk and synchronized into reg_clk. The paths start inside the
# partitions, so they are named through the pins.
set partition_status [get_pins {u_port*/cfg_ack u_port*/cfg_need_replay}]
set status_sync      [get_cells {u_regs.g_port*.u_ack_sync.first_stage* u_regs.g_port*.u_need_replay_sync.first_stage*}]
set_max_delay $pclk_crossing -ignore_clock_latency -through $partition_status -to $status_sync
set_false_path -hold                               -through $partition_status -to $status_sync

# Port-in-reset levels of the partitions, on core_clk, into reg_clk
set port_reset      [get_pins u_port*/egress_port_reset]
set port_reset_sync [get_cells u_regs.g_port*.u_in_reset_sync.first_stage*]
set_max_delay $core_crossing -ignore_clock_latency -through $port_reset -to $port_reset_sync
set_false_path -hold                               -through $port_reset -to $port_reset_sync

# Core receiver's acknowledge into reg_clk, and the tag generation into
# core_clk through a synchronizer per bit
set core_ack       [get_cells u_cfg_core.cfg_ack*]
set core_ack_sync  [get_cells u_regs.u_core_ack_sync.first_stage*]
set tag_gen        [get_cells u_regs.tag_gen*]
set tag_gen_sync   [get_cells u_cfg_core.g_tag_gen*.first_stage*]
set_max_delay $core_crossing -ignore_clock_latency -from $core_ack -to $core_ack_sync
set_false_path -hold                               -from $core_ack -to $core_ack_sync
set_max_delay $core_crossing -ignore_clock_latency -from $tag_gen  -to $tag_gen_sync
set_false_path -hold                               -from $tag_gen  -to $tag_gen_sync

# The fabric's reset waits for reg_clk to advance the generation; that
# level clears the core_clk reset synchronizer asynchronously
set generation_ready [get_cells {u_regs.core_reset_held* u_regs.u_core_reset.second_stage*}]
set_max_delay $core_crossing -ignore_clock_latency -from $generation_ready -to [get_clocks core_clk]
set_false_path -hold                               -from $generation_ready -to [get_clocks core_clk]
