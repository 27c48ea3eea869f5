// ----------------------------------------------------------------------
// bejar_port.sv: port partition, one per root port
// ----------------------------------------------------------------------

module bejar_port #(
  parameter int DEPTH = 6
) (
  // Clocks and resets
  input  logic          pclk,
  input  logic          core_clk,
  input  logic          rst_pclk_n,
  input  logic          rst_core_n,
  // Receive from the controller, on pclk
  input  logic          rx_valid,
  output logic          rx_ready,
  input  logic [255:0]  rx_data,
  input  logic          rx_sop,
  input  logic          rx_eop,
  output logic          rx_np_ok,
  // Host path, on pclk
  output logic          host_valid,
  input  logic          host_ready,
  output logic [255:0]  host_data,
  output logic          host_sop,
  output logic          host_eop,
  input  logic          host_np_ok,
  // Transmit to the controller, on pclk
  output logic          tx_valid,
  input  logic          tx_ready,
  output logic [255:0]  tx_data,
  output logic          tx_sop,
  output logic          tx_eop,
  output logic          tx_abort,
  // Link credit limits, on pclk
  input  logic [7:0]    fc_ph_limit,
  input  logic [11:0]   fc_pd_limit,
  input  logic [7:0]    fc_nph_limit,
  input  logic [11:0]   fc_npd_limit,
  input  logic [7:0]    fc_cplh_limit,
  input  logic [11:0]   fc_cpld_limit,
  // Ingress to the top, on core_clk
  output logic          ingress_valid,
  input  logic          ingress_ready,
  output logic [287:0]  ingress_beat,
  input  logic [3:0]    ingress_np_credit,
  output logic          ingress_held,
  // Egress from the top, on core_clk
  input  logic          egress_valid,
  input  logic [287:0]  egress_beat,
  output logic          egress_credit,
  output logic [59:0]   egress_fc_avail,
  output logic [59:0]   egress_fc_sent,
  output logic          egress_port_reset,
  // Configuration from the register block
  input  logic          cfg_reset_n,
  input  logic          cfg_req,
  input  logic [4:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  input  logic          cfg_last,
  output logic          cfg_ack,
  output logic          cfg_need_replay,
  input  logic [1:0]    cfg_port_id,
  // Scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  import bejar_pkg::*;

  localparam int POSITION_W = $clog2(2 * DEPTH);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  // The pclk side resets with rst_pclk_n. Both FIFOs, the core side and the
  // admission counters reset with either reset, each synchronized into the
  // domain that uses it.
  logic  port_reset_pclk_n;
  logic  core_reset_pclk_n;
  logic  fifo_reset_pclk_n;
  logic  port_reset_core_n;
  logic  core_reset_core_n;
  logic  core_side_reset_n;

  reset_sync u_port_reset_pclk (
    .clk         (pclk),
    .reset_n_in  (rst_pclk_n),
    .scan_mode   (scan_mode),
    .reset_n_out (port_reset_pclk_n)
  );

  reset_sync u_core_reset_pclk (
    .clk         (pclk),
    .reset_n_in  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_pclk_n)
  );

  reset_sync u_port_reset_core (
    .clk         (core_clk),
    .reset_n_in  (rst_pclk_n),
    .scan_mode   (scan_mode),
    .reset_n_out (port_reset_core_n)
  );

  reset_sync u_core_reset_core (
    .clk         (core_clk),
    .reset_n_in  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_core_n)
  );

  assign fifo_reset_pclk_n = port_reset_pclk_n & core_reset_pclk_n;
  assign core_side_reset_n = port_reset_core_n & core_reset_core_n;

  // ----------------------------------------------------------------------
  // Readiness of each side
  // ----------------------------------------------------------------------

  logic  table_ready;
  logic  core_running;
  logic  core_running_pclk;
  logic  pclk_running;
  logic  pclk_running_core;
  logic  rx_stop;

  always_ff @(posedge core_clk) begin
    if (!core_side_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  sync_cell u_core_running_sync (
    .clk (pclk),
    .d   (core_running),
    .q   (core_running_pclk)
  );

  always_ff @(posedge pclk) begin
    if (!fifo_reset_pclk_n) begin
      pclk_running <= 1'b0;
    end else begin
      pclk_running <= table_ready;
    end
  end

  sync_cell u_pclk_running_sync (
    .clk (core_clk),
    .d   (pclk_running),
    .q   (pclk_running_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_side_reset_n) begin
      egress_port_reset <= 1'b1;
    end else begin
      egress_port_reset <= !pclk_running_core;
    end
  end

  assign rx_stop = !table_ready | !fifo_reset_pclk_n | !core_running_pclk;

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  shadow_t [3:0]  shadow;
  logic [1:0]     port_id;

  // cfg_port_id is tied at the top, so it needs no synchronizer. The flop
  // gives decode a timed start point instead of a pin.
  always_ff @(posedge pclk) begin
    port_id <= cfg_port_id;
  end

  port_cfg u_cfg (
    .pclk            (pclk),
    .rst_n           (port_reset_pclk_n),
    .cfg_reset_n     (cfg_reset_n),
    .cfg_req         (cfg_req),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_last        (cfg_last),
    .cfg_ack         (cfg_ack),
    .cfg_need_replay (cfg_need_replay),
    .shadow          (shadow),
    .table_ready     (table_ready)
  );

  // ----------------------------------------------------------------------
  // Receive and decode, pclk
  // ----------------------------------------------------------------------

  logic          advance;
  logic          beat_valid;
  logic [255:0]  beat_data;
  logic          beat_sop;
  logic          beat_eop;
  logic          beat_last;
  logic          beat_abort;
  logic          beat_drop;
  logic          beat_malformed;
  logic          skid_valid;
  logic          skid_load;

  logic          ingress_write;
  logic [263:0]  ingress_word;
  logic          ingress_full;

  logic          host_push;
  logic [255:0]  host_push_data;
  logic          host_push_sop;
  logic          host_push_eop;
  logic          host_space;

  logic [3:0][3:0]  credit_returned;

  port_rx u_rx (
    .pclk           (pclk),
    .reset_n        (port_reset_pclk_n),
    .scan_en        (scan_en),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_sop         (rx_sop),
    .rx_eop         (rx_eop),
    .stop           (rx_stop),
    .advance        (advance),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_sop       (beat_sop),
    .beat_eop       (beat_eop),
    .beat_last      (beat_last),
    .beat_abort     (beat_abort),
    .beat_drop      (beat_drop),
    .beat_malformed (beat_malformed),
    .skid_valid     (skid_valid),
    .skid_load      (skid_load)
  );

  port_decode u_decode (
    .pclk            (pclk),
    .reset_n         (port_reset_pclk_n),
    .fifo_reset_n    (fifo_reset_pclk_n),
    .scan_en         (scan_en),
    .own_port        (port_id),
    .shadow          (shadow),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_last       (beat_last),
    .beat_abort      (beat_abort),
    .beat_drop       (beat_drop),
    .beat_malformed  (beat_malformed),
    .skid_valid      (skid_valid),
    .skid_load       (skid_load),
    .advance         (advance),
    .fifo_write      (ingress_write),
    .fifo_word       (ingress_word),
    .fifo_full       (ingress_full),
    .host_push       (host_push),
    .host_push_data  (host_push_data),
    .host_push_sop   (host_push_sop),
    .host_push_eop   (host_push_eop),
    .host_space      (host_space),
    .host_np_ok      (host_np_ok),
    .credit_returned (credit_returned),
    .rx_np_ok        (rx_np_ok)
  );

  port_host u_host (
    .pclk       (pclk),
    .reset_n    (port_reset_pclk_n),
    .scan_en    (scan_en),
    .push       (host_push),
    .push_data  (host_push_data),
    .push_sop   (host_push_sop),
    .push_eop   (host_push_eop),
    .space      (host_space),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_data  (host_data),
    .host_sop   (host_sop),
    .host_eop   (host_eop)
  );

  // ----------------------------------------------------------------------
  // Receive path held
  // ----------------------------------------------------------------------

  // High while the controller presents a beat that rx_ready refuses or
  // decode cannot pass a beat on. The level is stretched to two pclk
  // cycles, so that core_clk samples a one-cycle hold.
  logic  receive_stall;
  logic  receive_stall_last;
  logic  receive_held;
  logic  receive_held_core;

  assign receive_stall = (rx_valid & !rx_ready) | !advance;

  always_ff @(posedge pclk) begin
    if (!port_reset_pclk_n) begin
      receive_stall_last <= 1'b0;
      receive_held       <= 1'b0;
    end else begin
      receive_stall_last <= receive_stall;
      receive_held       <= receive_stall | receive_stall_last;
    end
  end

  sync_cell u_receive_held_sync (
    .clk (core_clk),
    .d   (receive_held),
    .q   (receive_held_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_side_reset_n) begin
      ingress_held <= 1'b0;
    end else begin
      ingress_held <= receive_held_core;
    end
  end

  // ----------------------------------------------------------------------
  // Ingress, pclk to core_clk
  // ----------------------------------------------------------------------

  logic          ingress_empty;
  logic [263:0]  ingress_read_data;
  logic          ingress_read;

  async_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (264)
  ) u_ingress_fifo (
    .scan_en             (scan_en),
    .write_clk           (pclk),
    .write_reset_n       (fifo_reset_pclk_n),
    .write_enable        (ingress_write),
    .write_data          (ingress_word),
    .write_full          (ingress_full),
    .write_read_position (),
    .read_clk            (core_clk),
    .read_reset_n        (core_side_reset_n),
    .read_enable         (ingress_read),
    .read_empty          (ingress_empty),
    .read_data           (ingress_read_data)
  );

  port_ingress u_ingress (
    .core_clk      (core_clk),
    .reset_n       (core_side_reset_n),
    .scan_en       (scan_en),
    .fifo_empty    (ingress_empty),
    .fifo_data     (ingress_read_data),
    .fifo_read     (ingress_read),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_beat  (ingress_beat)
  );

  // ----------------------------------------------------------------------
  // Egress, core_clk to pclk
  // ----------------------------------------------------------------------

  logic                   egress_write;
  logic [260:0]           egress_word;
  logic                   egress_full;
  logic [POSITION_W-1:0]  egress_read_position;
  logic                   egress_empty;
  logic [260:0]           egress_read_data;
  logic                   egress_read;
  logic [59:0]            consumed;
  logic [59:0]            sent;

  port_egress #(
    .DEPTH (DEPTH)
  ) u_egress (
    .core_clk           (core_clk),
    .reset_n            (core_side_reset_n),
    .scan_en            (scan_en),
    .egress_valid       (egress_valid),
    .egress_beat        (egress_beat),
    .egress_credit      (egress_credit),
    .fifo_write         (egress_write),
    .fifo_word          (egress_word),
    .fifo_full          (egress_full),
    .fifo_read_position (egress_read_position)
  );

  async_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (261)
  ) u_egress_fifo (
    .scan_en             (scan_en),
    .write_clk           (core_clk),
    .write_reset_n       (core_side_reset_n),
    .write_enable        (egress_write),
    .write_data          (egress_word),
    .write_full          (egress_full),
    .write_read_position (egress_read_position),
    .read_clk            (pclk),
    .read_reset_n        (fifo_reset_pclk_n),
    .read_enable         (egress_read),
    .read_empty          (egress_empty),
    .read_data           (egress_read_data)
  );

  port_tx u_tx (
    .pclk         (pclk),
    .reset_n      (port_reset_pclk_n),
    .fifo_reset_n (fifo_reset_pclk_n),
    .scan_en      (scan_en),
    .fifo_empty   (egress_empty),
    .fifo_data    (egress_read_data),
    .fifo_read    (egress_read),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_data      (tx_data),
    .tx_sop       (tx_sop),
    .tx_eop       (tx_eop),
    .tx_abort     (tx_abort),
    .consumed     (consumed),
    .sent         (sent)
  );

  // ----------------------------------------------------------------------
  // Flow control and admission crossings
  // ----------------------------------------------------------------------

  port_fc u_fc (
    .scan_en           (scan_en),
    .pclk              (pclk),
    .pclk_reset_n      (fifo_reset_pclk_n),
    .fc_ph_limit       (fc_ph_limit),
    .fc_pd_limit       (fc_pd_limit),
    .fc_nph_limit      (fc_nph_limit),
    .fc_npd_limit      (fc_npd_limit),
    .fc_cplh_limit     (fc_cplh_limit),
    .fc_cpld_limit     (fc_cpld_limit),
    .consumed          (consumed),
    .sent              (sent),
    .credit_returned   (credit_returned),
    .core_clk          (core_clk),
    .core_reset_n      (core_side_reset_n),
    .ingress_np_credit (ingress_np_credit),
    .egress_fc_avail   (egress_fc_avail),
    .egress_fc_sent    (egress_fc_sent)
  );

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
