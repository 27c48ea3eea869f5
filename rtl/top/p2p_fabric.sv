// ----------------------------------------------------------------------
// p2p_fabric.sv: ingress stages, destinations and tag tables
// ----------------------------------------------------------------------

module p2p_fabric (
  input  logic               core_clk,
  input  logic               core_reset_n,
  // Ingress from the partitions
  input  logic [3:0]         ingress_valid,
  output logic [3:0]         ingress_ready,
  input  logic [4*288-1:0]   ingress_beat,
  output logic [15:0]        ingress_np_credit,
  input  logic [3:0]         ingress_held,
  // Egress to the partitions
  output logic [3:0]         egress_valid,
  output logic [4*288-1:0]   egress_beat,
  input  logic [3:0]         egress_credit,
  input  logic [4*60-1:0]    egress_fc_avail,
  input  logic [4*60-1:0]    egress_fc_sent,
  input  logic [3:0]         egress_port_reset,
  // Configuration, changed only between transfers
  input  logic [4*16-1:0]    engine_id,
  input  logic [1:0]         tag_gen,
  input  logic [23:0]        cpl_timeout,
  // Scan
  input  logic               scan_en
);

  // ----------------------------------------------------------------------
  // Port reset levels and completion timeout tick
  // ----------------------------------------------------------------------

  logic [3:0]   port_reset;
  logic [3:0]   port_reset_start;
  logic [23:0]  tick_count;
  logic         timeout_tick;

  // Reset levels and their first cycles
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      port_reset       <= '0;
      port_reset_start <= '0;
    end else begin
      port_reset       <= egress_port_reset;
      port_reset_start <= egress_port_reset & ~port_reset;
    end
  end

  // The count is compared with the timeout value, so that a new value
  // shortens or lengthens the period in progress once. A value of 0 stops
  // the tick.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || cpl_timeout == 24'd0) begin
      tick_count   <= '0;
      timeout_tick <= 1'b0;
    end else if (tick_count >= cpl_timeout - 1'b1) begin
      tick_count   <= '0;
      timeout_tick <= 1'b1;
    end else begin
      tick_count   <= tick_count + 1'b1;
      timeout_tick <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Ingress stages and tag tables
  // ----------------------------------------------------------------------

  logic [3:0]         source_valid;
  logic [3:0]         source_sop;
  logic [3:0]         source_abort;
  logic [3:0][1:0]    source_dest;
  logic [3:0][1:0]    source_cls;
  logic [3:0][3:0]    source_beats;
  logic [3:0][255:0]  source_data;
  logic [3:0]         source_accept;
  logic [3:0][3:0]    dest_accept;
  logic [3:0]         next_valid;
  logic [3:0][1:0]    next_dest;
  logic [3:0][1:0]    next_cls;
  logic [3:0][3:0]    next_beats;
  logic [3:0]         next_load;
  logic [3:0]         flight_valid;
  logic [3:0][1:0]    flight_dest;
  logic [3:0][1:0]    flight_cls;

  logic [3:0]         reject_valid;
  logic [3:0]         reject_ready;
  logic [3:0][127:0]  reject_header;
  logic [3:0][1:0]    reject_dest;

  logic [3:0]        alloc_ready;
  logic [3:0]        alloc_ready_after_take;
  logic [3:0][5:0]   alloc_index;
  logic [3:0]        alloc_take;
  logic [3:0][1:0]   alloc_source;
  logic [3:0]        tag_write;
  logic [3:0][5:0]   tag_write_index;
  logic [3:0][15:0]  tag_write_requester_id;
  logic [3:0][7:0]   tag_write_tag;
  logic [3:0][1:0]   tag_write_source;
  logic [3:0]        abort_free;
  logic [3:0][5:0]   abort_index;
  logic [3:0][7:0]   np_issued;
  logic [3:0][7:0]   np_sent;
  logic [3:0][3:0]   dest_np_credit;

  for (genvar p = 0; p < 4; p++) begin : g_port

    logic         lookup_read;
    logic [5:0]   lookup_read_index;
    logic         lookup_held;
    logic         lookup_valid;
    logic         lookup_live;
    logic [15:0]  lookup_requester_id;
    logic [7:0]   lookup_tag;
    logic [1:0]   lookup_source;
    logic         free_enable;
    logic [5:0]   free_index;
    logic         receive_stall;

    p2p_ingress #(.PORT(2'(p))) u_ingress (
      .core_clk            (core_clk),
      .core_reset_n        (core_reset_n),
      .scan_en             (scan_en),
      .tag_gen             (tag_gen),
      .port_reset          (port_reset[p]),
      .port_reset_start    (port_reset_start[p]),
      .ingress_valid       (ingress_valid[p]),
      .ingress_ready       (ingress_ready[p]),
      .ingress_beat        (ingress_beat[288 * p +: 288]),
      .reject_valid        (reject_valid[p]),
      .reject_ready        (reject_ready[p]),
      .reject_header       (reject_header[p]),
      .reject_dest         (reject_dest[p]),
      .lookup_read         (lookup_read),
      .lookup_read_index   (lookup_read_index),
      .lookup_held         (lookup_held),
      .lookup_valid        (lookup_valid),
      .lookup_live         (lookup_live),
      .lookup_requester_id (lookup_requester_id),
      .lookup_tag          (lookup_tag),
      .lookup_source       (lookup_source),
      .free_enable         (free_enable),
      .free_index          (free_index),
      .receive_stall       (receive_stall),
      .next_valid          (next_valid[p]),
      .next_dest           (next_dest[p]),
      .next_cls            (next_cls[p]),
      .next_beats          (next_beats[p]),
      .next_load           (next_load[p]),
      .flight_valid        (flight_valid[p]),
      .flight_dest         (flight_dest[p]),
      .flight_cls          (flight_cls[p]),
      .out_valid           (source_valid[p]),
      .out_sop             (source_sop[p]),
      .out_abort           (source_abort[p]),
      .out_dest            (source_dest[p]),
      .out_cls             (source_cls[p]),
      .out_beats           (source_beats[p]),
      .out_data            (source_data[p]),
      .out_accept          (source_accept[p])
    );

    p2p_tags u_tags (
      .core_clk               (core_clk),
      .core_reset_n           (core_reset_n),
      .port_reset             (port_reset),
      .own_reset              (port_reset[p]),
      .timeout_tick           (timeout_tick),
      .receive_hold           (ingress_held[p] | receive_stall),
      .lookup_read            (lookup_read),
      .lookup_read_index      (lookup_read_index),
      .lookup_held            (lookup_held),
      .lookup_valid           (lookup_valid),
      .lookup_live            (lookup_live),
      .lookup_requester_id    (lookup_requester_id),
      .lookup_tag             (lookup_tag),
      .lookup_source          (lookup_source),
      .free_enable            (free_enable),
      .free_index             (free_index),
      .abort_free             (abort_free[p]),
      .abort_index            (abort_index[p]),
      .issued_count           (np_issued[p]),
      .sent_count             (np_sent[p]),
      .alloc_ready            (alloc_ready[p]),
      .alloc_ready_after_take (alloc_ready_after_take[p]),
      .alloc_index            (alloc_index[p]),
      .alloc_take             (alloc_take[p]),
      .alloc_source           (alloc_source[p]),
      .write_enable           (tag_write[p]),
      .write_index            (tag_write_index[p]),
      .write_requester_id     (tag_write_requester_id[p]),
      .write_tag              (tag_write_tag[p]),
      .write_source           (tag_write_source[p])
    );

  end

  // ----------------------------------------------------------------------
  // Destinations
  // ----------------------------------------------------------------------

  for (genvar d = 0; d < 4; d++) begin : g_dest

    p2p_dest #(.PORT(2'(d))) u_dest (
      .core_clk               (core_clk),
      .core_reset_n           (core_reset_n),
      .scan_en                (scan_en),
      .port_reset             (port_reset),
      .port_reset_next        (egress_port_reset),
      .engine_id              (engine_id[16 * d +: 16]),
      .tag_gen                (tag_gen),
      .source_valid           (source_valid),
      .source_sop             (source_sop),
      .source_abort           (source_abort),
      .source_dest            (source_dest),
      .source_cls             (source_cls),
      .source_beats           (source_beats),
      .source_data            (source_data),
      .source_accept          (dest_accept[d]),
      .next_valid             (next_valid),
      .next_dest              (next_dest),
      .next_cls               (next_cls),
      .next_beats             (next_beats),
      .next_load              (next_load),
      .flight_valid           (flight_valid),
      .flight_dest            (flight_dest),
      .flight_cls             (flight_cls),
      .egress_valid           (egress_valid[d]),
      .egress_beat            (egress_beat[288 * d +: 288]),
      .egress_credit          (egress_credit[d]),
      .egress_fc_avail        (egress_fc_avail[60 * d +: 60]),
      .egress_fc_sent         (egress_fc_sent[60 * d +: 60]),
      .np_credit              (dest_np_credit[d]),
      .alloc_ready            (alloc_ready[d]),
      .alloc_ready_after_take (alloc_ready_after_take[d]),
      .alloc_index            (alloc_index[d]),
      .alloc_take             (alloc_take[d]),
      .alloc_source           (alloc_source[d]),
      .tag_write              (tag_write[d]),
      .tag_write_index        (tag_write_index[d]),
      .tag_write_requester_id (tag_write_requester_id[d]),
      .tag_write_tag          (tag_write_tag[d]),
      .tag_write_source       (tag_write_source[d]),
      .abort_free             (abort_free[d]),
      .abort_index            (abort_index[d]),
      .np_issued              (np_issued[d]),
      .np_sent                (np_sent[d]),
      .reject_valid           (reject_valid[d]),
      .reject_ready           (reject_ready[d]),
      .reject_header          (reject_header[d]),
      .reject_dest            (reject_dest[d])
    );

  end

  // ----------------------------------------------------------------------
  // Accepts and admission credits
  // ----------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      source_accept[s] = dest_accept[0][s] | dest_accept[1][s] | dest_accept[2][s] | dest_accept[3][s];
      for (int d = 0; d < 4; d++) begin
        ingress_np_credit[4 * s + d] = dest_np_credit[d][s];
      end
    end
  end

endmodule
