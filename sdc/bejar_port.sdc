# ----------------------------------------------------------------------
# bejar_port.sdc: port partition constraints, func and shift modes
# ----------------------------------------------------------------------

# Sign-off names the mode. The flow runs without one: func clocks with the
# test pins left free, so that placement and repair also see shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# ======================================================================
# Clocks
# ======================================================================

# core_clk 1.125 GHz, pclk 1.0 GHz (32 GT/s x8 over 256 bits), shift 100 MHz
if {$mode eq "shift"} {
  set core_period  10000.0
  set pclk_period  10000.0
} else {
  set core_period  888.889
  set pclk_period  1000.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk     -period $pclk_period [get_ports pclk]

# Setup uncertainty 3% of the period, rounded up: 26.7, 30 and 300 ps
if {$mode eq "shift"} {
  set_clock_uncertainty -setup 300.0 [get_clocks {core_clk pclk}]
} else {
  set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
  set_clock_uncertainty -setup 30.0 [get_clocks pclk]
}
set_clock_uncertainty -hold 8.0 [get_clocks {core_clk pclk}]

# ======================================================================
# Test mode
# ======================================================================

# Sign-off holds the test pins low in func and high in shift, to time the
# functional paths and the chains apart. The flow leaves them free.
switch $mode {
  func  { set_case_analysis 0 [get_ports {scan_en scan_mode}] }
  shift { set_case_analysis 1 [get_ports {scan_en scan_mode}] }
}

# The views for the top are written with scan_mode held low. In scan mode a
# raw reset drives its whole domain through the synchronizer's bypass, and
# a view would turn that into a clocked setup on the reset pin far beyond
# its 300 ps. Held low, the pin keeps only its path to the clears.
if {[info exists ::block_views]} {
  set_case_analysis 0 [get_ports scan_mode]
}

# ======================================================================
# Variation
# ======================================================================

set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ======================================================================
# Port electrical
# ======================================================================

set_load 5.0  [all_outputs]
set_load 10.0 [get_ports scan_out*]

# The block's timing views are written without drivers, because the
# model would add the driver's delay to every arc and the top has its own.
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# ======================================================================
# pclk interface (rx_, host_, tx_, fc_)
# ======================================================================

source /opt/signoff/sdc.tcl

set pclk_inputs  [get_ports -filter "direction == input"  {rx_* host_* tx_* fc_*}]
set pclk_outputs [get_ports -filter "direction == output" {rx_* host_* tx_*}]
set outside      [at_mean_arrival pclk]

# Inputs: 450 ps at the top's pin plus 150 ps of top buffer and wire
set_input_delay  {*}$outside -max 600.0 $pclk_inputs
set_input_delay  {*}$outside -min 0.0   $pclk_inputs

# Outputs: 400 ps beyond the top's pin plus 150 ps of top buffer and wire
set_output_delay {*}$outside -max 550.0 $pclk_outputs
set_output_delay {*}$outside -min 0.0   $pclk_outputs

# ======================================================================
# core_clk interface (ingress_, egress_)
# ======================================================================

set core_inputs  [get_ports -filter "direction == input"  {ingress_* egress_*}]
set core_outputs [get_ports -filter "direction == output" {ingress_* egress_*}]
set outside      [at_mean_arrival core_clk]

# Inputs: the top takes all but 150 ps of the cycle, 888.889 - 150.
set_input_delay  {*}$outside -max 738.889 $core_inputs

# ingress_ready drives the ingress advance logic and its clock gate, which
# sits ahead of the clock tree, so it cannot be used within 150 ps. It leaves
# a register of the top and crosses the spine with no logic, which takes at
# most 400 ps, and the partition keeps the remaining 488.889 ps.
set_input_delay  {*}$outside -max 400.0   [get_ports ingress_ready]

# Earliest arrival: a top scan flop's clock-to-output at FF and the spine's
# first repeater come to 40 ps at least. Without it, hold at FF would need
# more delay on the registered inputs than setup at SS leaves.
set_input_delay  {*}$outside -min 40.0    $core_inputs

# Outputs: the partition keeps 200 ps for an RVT scan flop and the port
# buffer at SS, 888.889 - 200
set_output_delay {*}$outside -max 688.889 $core_outputs
set_output_delay {*}$outside -min 0.0     $core_outputs

# ======================================================================
# Configuration interface (cfg_, reg_clk at the top)
# ======================================================================

# A crossing from reg_clk to pclk is bounded by 1000 ps, one period of the
# faster clock. The partition keeps 300 ps of it from pin to register. Its
# view gives each pin that share as a setup time, so the top bounds the
# whole crossing to the pin and is left the other 700 ps.
set config_inputs  [get_ports -filter "direction == input"  cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]

# cfg_req and cfg_reset_n enter synchronizers, and cfg_port_id is tied at
# the top. The address, data and last flag load on the reg_clk edge that
# flips cfg_req and hold until the acknowledge. The receiver takes them two
# pclk edges after the toggle reaches its first synchronizer stage, so the
# bound below leaves them settled.
set_max_delay 300.0 -ignore_clock_latency -from $config_inputs
set_false_path -hold -from $config_inputs

# cfg_ack and cfg_need_replay are pclk registers that the register block
# synchronizes into reg_clk.
set_max_delay 300.0 -ignore_clock_latency -to $config_outputs
set_false_path -hold -to $config_outputs

# ======================================================================
# Resets
# ======================================================================

# Raw resets assert asynchronously at the reset synchronizers' clears and
# leave them through two flops. A raw reset reaches every synchronizer
# within 1000 ps of the top's port, and the partition keeps 300 ps of it,
# shared with the top as at the configuration pins.
set reset_inputs [get_ports {rst_pclk_n rst_core_n}]
set_max_delay 300.0 -ignore_clock_latency -from $reset_inputs -to [all_registers -async_pins]
set_false_path -hold -from $reset_inputs

# ======================================================================
# Scan ports
# ======================================================================

# Chains 0 and 1 shift on pclk, chains 2 and 3 on core_clk
set pclk_scan_in  [get_ports {scan_in[0] scan_in[1]}]
set pclk_scan_out [get_ports {scan_out[0] scan_out[1]}]
set core_scan_in  [get_ports {scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3]}]
set pclk_outside  [at_mean_arrival pclk]
set core_outside  [at_mean_arrival core_clk]

if {$mode eq "shift"} {
  # The top holds 4000 ps at its pins, and its buffers and wire take 150 ps
  # more. Its scan input buffer and wire also take 40 ps at the least.
  set_input_delay  {*}$pclk_outside -max 4150.0 $pclk_scan_in
  set_input_delay  {*}$pclk_outside -min 40.0   $pclk_scan_in
  set_input_delay  {*}$core_outside -max 4150.0 $core_scan_in
  set_input_delay  {*}$core_outside -min 40.0   $core_scan_in
  set_output_delay {*}$pclk_outside -max 4150.0 $pclk_scan_out
  set_output_delay {*}$pclk_outside -min 0.0    $pclk_scan_out
  set_output_delay {*}$core_outside -max 4150.0 $core_scan_out
  set_output_delay {*}$core_outside -min 0.0    $core_scan_out
} else {
  # The SI pins keep their setup check while scan_en is low, so the chain
  # ends are timed at the functional clocks too, with the budgets of the
  # interface on the same clock, the core-side minimum of 40 ps included.
  # That is tighter than shift and keeps the chain ends near their pins.
  set_input_delay  {*}$pclk_outside -max 600.0   $pclk_scan_in
  set_input_delay  {*}$pclk_outside -min 0.0     $pclk_scan_in
  set_input_delay  {*}$core_outside -max 738.889 $core_scan_in
  set_input_delay  {*}$core_outside -min 40.0    $core_scan_in
  set_output_delay {*}$pclk_outside -max 550.0   $pclk_scan_out
  set_output_delay {*}$pclk_outside -min 0.0     $pclk_scan_out
  set_output_delay {*}$core_outside -max 688.889 $core_scan_out
  set_output_delay {*}$core_outside -min 0.0     $core_scan_out
}

# ======================================================================
# Clock crossings
# ======================================================================

# Each crossing is bounded by one period of the faster clock, core_clk, and
# needs no hold check, since the capturing flop waits for its qualifier or
# its synchronizer.
set crossing $core_period

# FIFO Gray pointers: one bit moves a cycle, and two flops synchronize each
set write_gray [get_cells {u_ingress_fifo.write_gray* u_egress_fifo.write_gray*}]
set write_sync [get_cells {u_ingress_fifo.g_write_sync*.first_stage* u_egress_fifo.g_write_sync*.first_stage*}]
set read_gray  [get_cells {u_ingress_fifo.read_gray* u_egress_fifo.read_gray*}]
set read_sync  [get_cells {u_ingress_fifo.g_read_sync*.first_stage* u_egress_fifo.g_read_sync*.first_stage*}]
set_max_delay $crossing -ignore_clock_latency -from $write_gray -to $write_sync
set_false_path -hold                          -from $write_gray -to $write_sync
set_max_delay $crossing -ignore_clock_latency -from $read_gray  -to $read_sync
set_false_path -hold                          -from $read_gray  -to $read_sync

# FIFO storage: an entry is read on the other clock only after the write
# pointer that covers it has passed the synchronizers, so it is stable.
# The storage flops also feed the scan chains on their own clock, which
# keep their checks.
set ingress_storage [get_cells u_ingress_fifo.g_entry*.word*]
set egress_storage  [get_cells u_egress_fifo.g_entry*.word*]
set_max_delay $crossing -ignore_clock_latency -from $ingress_storage -to [get_clocks core_clk]
set_false_path -hold                          -from $ingress_storage -to [get_clocks core_clk]
set_max_delay $crossing -ignore_clock_latency -from $egress_storage  -to [get_clocks pclk]
set_false_path -hold                          -from $egress_storage  -to [get_clocks pclk]

# Admission credit returns: a Gray count per destination into pclk
set credit_gray [get_cells u_fc.returned_gray*]
set credit_sync [get_cells u_fc.g_returned*.first_stage*]
set_max_delay $crossing -ignore_clock_latency -from $credit_gray -to $credit_sync
set_false_path -hold                          -from $credit_gray -to $credit_sync

# Link credit snapshot: a toggle request and its acknowledge, each through
# a synchronizer, and the snapshot bus that the request qualifies
set request          [get_cells u_fc.request*]
set request_sync     [get_cells u_fc.u_request_sync.first_stage*]
set acknowledge      [get_cells u_fc.acknowledge*]
set acknowledge_sync [get_cells u_fc.u_acknowledge_sync.first_stage*]
set snapshot         [get_cells u_fc.snapshot_*]
set_max_delay $crossing -ignore_clock_latency -from $request     -to $request_sync
set_false_path -hold                          -from $request     -to $request_sync
set_max_delay $crossing -ignore_clock_latency -from $acknowledge -to $acknowledge_sync
set_false_path -hold                          -from $acknowledge -to $acknowledge_sync
set_max_delay $crossing -ignore_clock_latency -from $snapshot    -to [get_clocks core_clk]
set_false_path -hold                          -from $snapshot    -to [get_clocks core_clk]

# Running levels of each side, synchronized into the other
set core_running [get_cells core_running*]
set core_sync    [get_cells u_core_running_sync.first_stage*]
set pclk_running [get_cells pclk_running*]
set pclk_sync    [get_cells u_pclk_running_sync.first_stage*]
set_max_delay $crossing -ignore_clock_latency -from $core_running -to $core_sync
set_false_path -hold                          -from $core_running -to $core_sync
set_max_delay $crossing -ignore_clock_latency -from $pclk_running -to $pclk_sync
set_false_path -hold                          -from $pclk_running -to $pclk_sync

# Receive hold level into core_clk
set receive_held      [get_cells receive_held*]
set receive_held_sync [get_cells u_receive_held_sync.first_stage*]
set_max_delay $crossing -ignore_clock_latency -from $receive_held -to $receive_held_sync
set_false_path -hold                          -from $receive_held -to $receive_held_sync
