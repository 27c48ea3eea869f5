// ----------------------------------------------------------------------
// bejar_p2p.sv: four-port peer-to-peer forwarding engine, top level
// ----------------------------------------------------------------------

module bejar_p2p (
  // Clocks and resets
  input  logic          core_clk,
  input  logic          pclk0,
  input  logic          pclk1,
  input  logic          pclk2,
  input  logic          pclk3,
  input  logic          reg_clk,
  input  logic          rst_core_n,
  input  logic          rst_p0_n,
  input  logic          rst_p1_n,
  input  logic          rst_p2_n,
  input  logic          rst_p3_n,
  input  logic          rst_reg_n,
  // Port 0, on pclk0
  input  logic          p0_rx_valid,
  output logic          p0_rx_ready,
  input  logic [255:0]  p0_rx_data,
  input  logic          p0_rx_sop,
  input  logic          p0_rx_eop,
  output logic          p0_rx_np_ok,
  output logic          p0_host_valid,
  input  logic          p0_host_ready,
  output logic [255:0]  p0_host_data,
  output logic          p0_host_sop,
  output logic          p0_host_eop,
  input  logic          p0_host_np_ok,
  output logic          p0_tx_valid,
  input  logic          p0_tx_ready,
  output logic [255:0]  p0_tx_data,
  output logic          p0_tx_sop,
  output logic          p0_tx_eop,
  output logic          p0_tx_abort,
  input  logic [7:0]    p0_fc_ph_limit,
  input  logic [11:0]   p0_fc_pd_limit,
  input  logic [7:0]    p0_fc_nph_limit,
  input  logic [11:0]   p0_fc_npd_limit,
  input  logic [7:0]    p0_fc_cplh_limit,
  input  logic [11:0]   p0_fc_cpld_limit,
  // Port 1, on pclk1
  input  logic          p1_rx_valid,
  output logic          p1_rx_ready,
  input  logic [255:0]  p1_rx_data,
  input  logic          p1_rx_sop,
  input  logic          p1_rx_eop,
  output logic          p1_rx_np_ok,
  output logic          p1_host_valid,
  input  logic          p1_host_ready,
  output logic [255:0]  p1_host_data,
  output logic          p1_host_sop,
  output logic          p1_host_eop,
  input  logic          p1_host_np_ok,
  output logic          p1_tx_valid,
  input  logic          p1_tx_ready,
  output logic [255:0]  p1_tx_data,
  output logic          p1_tx_sop,
  output logic          p1_tx_eop,
  output logic          p1_tx_abort,
  input  logic [7:0]    p1_fc_ph_limit,
  input  logic [11:0]   p1_fc_pd_limit,
  input  logic [7:0]    p1_fc_nph_limit,
  input  logic [11:0]   p1_fc_npd_limit,
  input  logic [7:0]    p1_fc_cplh_limit,
  input  logic [11:0]   p1_fc_cpld_limit,
  // Port 2, on pclk2
  input  logic          p2_rx_valid,
  output logic          p2_rx_ready,
  input  logic [255:0]  p2_rx_data,
  input  logic          p2_rx_sop,
  input  logic          p2_rx_eop,
  output logic          p2_rx_np_ok,
  output logic          p2_host_valid,
  input  logic          p2_host_ready,
  output logic [255:0]  p2_host_data,
  output logic          p2_host_sop,
  output logic          p2_host_eop,
  input  logic          p2_host_np_ok,
  output logic          p2_tx_valid,
  input  logic          p2_tx_ready,
  output logic [255:0]  p2_tx_data,
  output logic          p2_tx_sop,
  output logic          p2_tx_eop,
  output logic          p2_tx_abort,
  input  logic [7:0]    p2_fc_ph_limit,
  input  logic [11:0]   p2_fc_pd_limit,
  input  logic [7:0]    p2_fc_nph_limit,
  input  logic [11:0]   p2_fc_npd_limit,
  input  logic [7:0]    p2_fc_cplh_limit,
  input  logic [11:0]   p2_fc_cpld_limit,
  // Port 3, on pclk3
  input  logic          p3_rx_valid,
  output logic          p3_rx_ready,
  input  logic [255:0]  p3_rx_data,
  input  logic          p3_rx_sop,
  input  logic          p3_rx_eop,
  output logic          p3_rx_np_ok,
  output logic          p3_host_valid,
  input  logic          p3_host_ready,
  output logic [255:0]  p3_host_data,
  output logic          p3_host_sop,
  output logic          p3_host_eop,
  input  logic          p3_host_np_ok,
  output logic          p3_tx_valid,
  input  logic          p3_tx_ready,
  output logic [255:0]  p3_tx_data,
  output logic          p3_tx_sop,
  output logic          p3_tx_eop,
  output logic          p3_tx_abort,
  input  logic [7:0]    p3_fc_ph_limit,
  input  logic [11:0]   p3_fc_pd_limit,
  input  logic [7:0]    p3_fc_nph_limit,
  input  logic [11:0]   p3_fc_npd_limit,
  input  logic [7:0]    p3_fc_cplh_limit,
  input  logic [11:0]   p3_fc_cpld_limit,
  // Register port, on reg_clk
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_err,
  // Scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [27:0]   scan_in,
  output logic [27:0]   scan_out
);

  // ----------------------------------------------------------------------
  // Internal nets
  // ----------------------------------------------------------------------

  // Partitions and fabric
  logic [3:0]        ingress_valid;
  logic [3:0]        ingress_ready;
  logic [4*288-1:0]  ingress_beat;
  logic [15:0]       ingress_np_credit;
  logic [3:0]        ingress_held;
  logic [3:0]        egress_valid;
  logic [4*288-1:0]  egress_beat;
  logic [3:0]        egress_credit;
  logic [4*60-1:0]   egress_fc_avail;
  logic [4*60-1:0]   egress_fc_sent;
  logic [3:0]        egress_port_reset;

  // Configuration bus
  logic              cfg_req;
  logic [4:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic              cfg_last;
  logic [3:0]        cfg_ack;
  logic [3:0]        cfg_need_replay;
  logic              core_cfg_ack;

  // Fabric configuration and reset
  logic [63:0]       engine_id;
  logic [23:0]       cpl_timeout;
  logic [1:0]        reg_tag_gen;
  logic [1:0]        tag_gen;
  logic              tag_gen_ready;
  logic              core_reset_n;

  // ----------------------------------------------------------------------
  // Port partitions
  // ----------------------------------------------------------------------

  bejar_port u_port0 (
    .pclk              (pclk0),
    .core_clk          (core_clk),
    .rst_pclk_n        (rst_p0_n),
    .rst_core_n        (rst_core_n),
    .rx_valid          (p0_rx_valid),
    .rx_ready          (p0_rx_ready),
    .rx_data           (p0_rx_data),
    .rx_sop            (p0_rx_sop),
    .rx_eop            (p0_rx_eop),
    .rx_np_ok          (p0_rx_np_ok),
    .host_valid        (p0_host_valid),
    .host_ready        (p0_host_ready),
    .host_data         (p0_host_data),
    .host_sop          (p0_host_sop),
    .host_eop          (p0_host_eop),
    .host_np_ok        (p0_host_np_ok),
    .tx_valid          (p0_tx_valid),
    .tx_ready          (p0_tx_ready),
    .tx_data           (p0_tx_data),
    .tx_sop            (p0_tx_sop),
    .tx_eop            (p0_tx_eop),
    .tx_abort          (p0_tx_abort),
    .fc_ph_limit       (p0_fc_ph_limit),
    .fc_pd_limit       (p0_fc_pd_limit),
    .fc_nph_limit      (p0_fc_nph_limit),
    .fc_npd_limit      (p0_fc_npd_limit),
    .fc_cplh_limit     (p0_fc_cplh_limit),
    .fc_cpld_limit     (p0_fc_cpld_limit),
    .ingress_valid     (ingress_valid[0]),
    .ingress_ready     (ingress_ready[0]),
    .ingress_beat      (ingress_beat[287:0]),
    .ingress_np_credit (ingress_np_credit[3:0]),
    .ingress_held      (ingress_held[0]),
    .egress_valid      (egress_valid[0]),
    .egress_beat       (egress_beat[287:0]),
    .egress_credit     (egress_credit[0]),
    .egress_fc_avail   (egress_fc_avail[59:0]),
    .egress_fc_sent    (egress_fc_sent[59:0]),
    .egress_port_reset (egress_port_reset[0]),
    .cfg_reset_n       (rst_reg_n),
    .cfg_req           (cfg_req),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_last          (cfg_last),
    .cfg_ack           (cfg_ack[0]),
    .cfg_need_replay   (cfg_need_replay[0]),
    .cfg_port_id       (2'd0),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  bejar_port u_port1 (
    .pclk              (pclk1),
    .core_clk          (core_clk),
    .rst_pclk_n        (rst_p1_n),
    .rst_core_n        (rst_core_n),
    .rx_valid          (p1_rx_valid),
    .rx_ready          (p1_rx_ready),
    .rx_data           (p1_rx_data),
    .rx_sop            (p1_rx_sop),
    .rx_eop            (p1_rx_eop),
    .rx_np_ok          (p1_rx_np_ok),
    .host_valid        (p1_host_valid),
    .host_ready        (p1_host_ready),
    .host_data         (p1_host_data),
    .host_sop          (p1_host_sop),
    .host_eop          (p1_host_eop),
    .host_np_ok        (p1_host_np_ok),
    .tx_valid          (p1_tx_valid),
    .tx_ready          (p1_tx_ready),
    .tx_data           (p1_tx_data),
    .tx_sop            (p1_tx_sop),
    .tx_eop            (p1_tx_eop),
    .tx_abort          (p1_tx_abort),
    .fc_ph_limit       (p1_fc_ph_limit),
    .fc_pd_limit       (p1_fc_pd_limit),
    .fc_nph_limit      (p1_fc_nph_limit),
    .fc_npd_limit      (p1_fc_npd_limit),
    .fc_cplh_limit     (p1_fc_cplh_limit),
    .fc_cpld_limit     (p1_fc_cpld_limit),
    .ingress_valid     (ingress_valid[1]),
    .ingress_ready     (ingress_ready[1]),
    .ingress_beat      (ingress_beat[575:288]),
    .ingress_np_credit (ingress_np_credit[7:4]),
    .ingress_held      (ingress_held[1]),
    .egress_valid      (egress_valid[1]),
    .egress_beat       (egress_beat[575:288]),
    .egress_credit     (egress_credit[1]),
    .egress_fc_avail   (egress_fc_avail[119:60]),
    .egress_fc_sent    (egress_fc_sent[119:60]),
    .egress_port_reset (egress_port_reset[1]),
    .cfg_reset_n       (rst_reg_n),
    .cfg_req           (cfg_req),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_last          (cfg_last),
    .cfg_ack           (cfg_ack[1]),
    .cfg_need_replay   (cfg_need_replay[1]),
    .cfg_port_id       (2'd1),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  bejar_port u_port2 (
    .pclk              (pclk2),
    .core_clk          (core_clk),
    .rst_pclk_n        (rst_p2_n),
    .rst_core_n        (rst_core_n),
    .rx_valid          (p2_rx_valid),
    .rx_ready          (p2_rx_ready),
    .rx_data           (p2_rx_data),
    .rx_sop            (p2_rx_sop),
    .rx_eop            (p2_rx_eop),
    .rx_np_ok          (p2_rx_np_ok),
    .host_valid        (p2_host_valid),
    .host_ready        (p2_host_ready),
    .host_data         (p2_host_data),
    .host_sop          (p2_host_sop),
    .host_eop          (p2_host_eop),
    .host_np_ok        (p2_host_np_ok),
    .tx_valid          (p2_tx_valid),
    .tx_ready          (p2_tx_ready),
    .tx_data           (p2_tx_data),
    .tx_sop            (p2_tx_sop),
    .tx_eop            (p2_tx_eop),
    .tx_abort          (p2_tx_abort),
    .fc_ph_limit       (p2_fc_ph_limit),
    .fc_pd_limit       (p2_fc_pd_limit),
    .fc_nph_limit      (p2_fc_nph_limit),
    .fc_npd_limit      (p2_fc_npd_limit),
    .fc_cplh_limit     (p2_fc_cplh_limit),
    .fc_cpld_limit     (p2_fc_cpld_limit),
    .ingress_valid     (ingress_valid[2]),
    .ingress_ready     (ingress_ready[2]),
    .ingress_beat      (ingress_beat[863:576]),
    .ingress_np_credit (ingress_np_credit[11:8]),
    .ingress_held      (ingress_held[2]),
    .egress_valid      (egress_valid[2]),
    .egress_beat       (egress_beat[863:576]),
    .egress_credit     (egress_credit[2]),
    .egress_fc_avail   (egress_fc_avail[179:120]),
    .egress_fc_sent    (egress_fc_sent[179:120]),
    .egress_port_reset (egress_port_reset[2]),
    .cfg_reset_n       (rst_reg_n),
    .cfg_req           (cfg_req),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_last          (cfg_last),
    .cfg_ack           (cfg_ack[2]),
    .cfg_need_replay   (cfg_need_replay[2]),
    .cfg_port_id       (2'd2),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  bejar_port u_port3 (
    .pclk              (pclk3),
    .core_clk          (core_clk),
    .rst_pclk_n        (rst_p3_n),
    .rst_core_n        (rst_core_n),
    .rx_valid          (p3_rx_valid),
    .rx_ready          (p3_rx_ready),
    .rx_data           (p3_rx_data),
    .rx_sop            (p3_rx_sop),
    .rx_eop            (p3_rx_eop),
    .rx_np_ok          (p3_rx_np_ok),
    .host_valid        (p3_host_valid),
    .host_ready        (p3_host_ready),
    .host_data         (p3_host_data),
    .host_sop          (p3_host_sop),
    .host_eop          (p3_host_eop),
    .host_np_ok        (p3_host_np_ok),
    .tx_valid          (p3_tx_valid),
    .tx_ready          (p3_tx_ready),
    .tx_data           (p3_tx_data),
    .tx_sop            (p3_tx_sop),
    .tx_eop            (p3_tx_eop),
    .tx_abort          (p3_tx_abort),
    .fc_ph_limit       (p3_fc_ph_limit),
    .fc_pd_limit       (p3_fc_pd_limit),
    .fc_nph_limit      (p3_fc_nph_limit),
    .fc_npd_limit      (p3_fc_npd_limit),
    .fc_cplh_limit     (p3_fc_cplh_limit),
    .fc_cpld_limit     (p3_fc_cpld_limit),
    .ingress_valid     (ingress_valid[3]),
    .ingress_ready     (ingress_ready[3]),
    .ingress_beat      (ingress_beat[1151:864]),
    .ingress_np_credit (ingress_np_credit[15:12]),
    .ingress_held      (ingress_held[3]),
    .egress_valid      (egress_valid[3]),
    .egress_beat       (egress_beat[1151:864]),
    .egress_credit     (egress_credit[3]),
    .egress_fc_avail   (egress_fc_avail[239:180]),
    .egress_fc_sent    (egress_fc_sent[239:180]),
    .egress_port_reset (egress_port_reset[3]),
    .cfg_reset_n       (rst_reg_n),
    .cfg_req           (cfg_req),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_last          (cfg_last),
    .cfg_ack           (cfg_ack[3]),
    .cfg_need_replay   (cfg_need_replay[3]),
    .cfg_port_id       (2'd3),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // ----------------------------------------------------------------------
  // Fabric
  // ----------------------------------------------------------------------

  // The fabric leaves reset only after reg_clk has advanced the generation
  reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_n_in  (tag_gen_ready),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  p2p_fabric u_fabric (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .ingress_valid     (ingress_valid),
    .ingress_ready     (ingress_ready),
    .ingress_beat      (ingress_beat),
    .ingress_np_credit (ingress_np_credit),
    .ingress_held      (ingress_held),
    .egress_valid      (egress_valid),
    .egress_beat       (egress_beat),
    .egress_credit     (egress_credit),
    .egress_fc_avail   (egress_fc_avail),
    .egress_fc_sent    (egress_fc_sent),
    .egress_port_reset (egress_port_reset),
    .engine_id         (engine_id),
    .tag_gen           (tag_gen),
    .cpl_timeout       (cpl_timeout),
    .scan_en           (scan_en)
  );

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  p2p_regs u_regs (
    .reg_clk         (reg_clk),
    .rst_reg_n       (rst_reg_n),
    .rst_core_n      (rst_core_n),
    .port_reset_n    ({rst_p3_n, rst_p2_n, rst_p1_n, rst_p0_n}),
    .scan_mode       (scan_mode),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .cfg_req         (cfg_req),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_last        (cfg_last),
    .cfg_ack         (cfg_ack),
    .cfg_need_replay (cfg_need_replay),
    .core_cfg_ack    (core_cfg_ack),
    .port_in_reset   (egress_port_reset),
    .tag_gen         (reg_tag_gen),
    .tag_gen_ready   (tag_gen_ready)
  );

  p2p_cfg_core u_cfg_core (
    .core_clk    (core_clk),
    .rst_reg_n   (rst_reg_n),
    .scan_mode   (scan_mode),
    .cfg_req     (cfg_req),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata[23:0]),
    .cfg_ack     (core_cfg_ack),
    .reg_tag_gen (reg_tag_gen),
    .engine_id   (engine_id),
    .cpl_timeout (cpl_timeout),
    .tag_gen     (tag_gen)
  );

  // ----------------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------------

  // Chains 16 to 27 are stitched after placement
  assign scan_out[27:16] = 12'b0;

endmodule
