// ----------------------------------------------------------------------
// p2p_ingress.sv: source skid, completion lookup and header rewrite
// ----------------------------------------------------------------------

module p2p_ingress #(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic          core_clk,
  input  logic          core_reset_n,
  input  logic          scan_en,
  input  logic [1:0]    tag_gen,
  input  logic          port_reset,
  input  logic          port_reset_start,
  // Beats from the partition
  input  logic          ingress_valid,
  output logic          ingress_ready,
  input  logic [287:0]  ingress_beat,
  // Unsupported Request completions of this port's destination
  input  logic          reject_valid,
  output logic          reject_ready,
  input  logic [127:0]  reject_header,
  input  logic [1:0]    reject_dest,
  // Tag table of this port
  output logic          lookup_read,
  output logic [5:0]    lookup_read_index,
  output logic          lookup_held,
  input  logic          lookup_valid,
  input  logic          lookup_live,
  input  logic [15:0]   lookup_requester_id,
  input  logic [7:0]    lookup_tag,
  input  logic [1:0]    lookup_source,
  output logic          free_enable,
  output logic [5:0]    free_index,
  // Receive path stalled, for the tag table's timeout
  output logic          receive_stall,
  // Data beat at C1, for eligibility
  output logic          flight_valid,
  output logic [1:0]    flight_dest,
  output logic [1:0]    flight_cls,
  // Header entering C2
  output logic          next_valid,
  output logic [1:0]    next_dest,
  output logic [1:0]    next_cls,
  output logic [3:0]    next_beats,
  output logic          next_load,
  // C2 towards the destinations
  output logic          out_valid,
  output logic          out_sop,
  output logic          out_abort,
  output logic [1:0]    out_dest,
  output logic [1:0]    out_cls,
  output logic [3:0]    out_beats,
  output logic [255:0]  out_data,
  input  logic          out_accept
);

  import bejar_pkg::*;

  localparam int SKID_W = LOOKUP_BIT + 1;

  // ----------------------------------------------------------------------
  // Skid buffer, C0 at its head
  // ----------------------------------------------------------------------

  logic               head_valid;
  logic [SKID_W-1:0]  head_beat;
  logic               spare_valid;
  logic [SKID_W-1:0]  spare_beat;
  logic               push;
  logic               pop;
  logic               head_load;
  logic               spare_load;
  logic               spare_valid_next;
  logic               head_clk;
  logic               spare_clk;

  assign push             = ingress_valid && ingress_ready;
  assign head_load        = pop ? (spare_valid || push) : (push && !head_valid);
  assign spare_load       = push && head_valid && !pop;
  assign spare_valid_next = !pop && (spare_valid || (push && head_valid));

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      head_valid    <= 1'b0;
      spare_valid   <= 1'b0;
      ingress_ready <= 1'b0;
    end else begin
      head_valid    <= pop ? (spare_valid || push) : (head_valid || push);
      spare_valid   <= spare_valid_next;
      ingress_ready <= !spare_valid_next && !port_reset;
    end
  end

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= spare_valid ? spare_beat : ingress_beat[SKID_W-1:0];
  end

  always_ff @(posedge spare_clk) begin
    spare_beat <= ingress_beat[SKID_W-1:0];
  end

  // Beats held when the port's reset starts were taken before it. Their
  // non-posted requests are dropped however long the reset lasts, because
  // the partition's admission counters restart without them.
  logic  head_stale;
  logic  spare_stale;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      head_stale  <= 1'b0;
      spare_stale <= 1'b0;
    end else if (port_reset_start) begin
      head_stale  <= 1'b1;
      spare_stale <= 1'b1;
    end else begin
      if (head_load) begin
        head_stale <= spare_valid && spare_stale;
      end
      if (spare_load) begin
        spare_stale <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Head fields
  // ----------------------------------------------------------------------

  logic        head_sop;
  logic        head_eop;
  logic        head_abort;
  logic [1:0]  head_cls;
  logic        head_lookup;
  logic [6:0]  head_length;
  logic [3:0]  head_beats;

  assign head_sop    = head_beat[SOP_BIT];
  assign head_eop    = head_beat[EOP_BIT];
  assign head_abort  = head_beat[ABORT_BIT];
  assign head_cls    = head_beat[CLS_LSB +: 2];
  assign head_lookup = head_beat[LOOKUP_BIT] && head_cls == CLS_CPL;
  assign head_length = head_beat[HDR_LENGTH_LSB +: 7];
  assign head_beats  = head_beat[HDR_FMT_DATA_BIT] ? 4'((head_length + 7'd7) >> 3) : 4'd0;

  // ----------------------------------------------------------------------
  // Beat selection into C1
  // ----------------------------------------------------------------------

  // Every TLP leaves C0 with exactly the beat count of its header. A TLP
  // that ends early, or is cut by a port reset, is filled with pad beats
  // and the last one carries abort.
  logic        open;
  logic [3:0]  remaining;
  logic        padding;

  logic        c1_valid;
  logic        c1_sop;
  logic        c1_last;
  logic        c1_abort;
  logic        c1_lookup;
  logic [1:0]  c1_dest;
  logic [1:0]  c1_cls;
  logic [3:0]  c1_beats;
  logic        c1_stale;
  logic        c1_drop;
  logic        c1_advance;
  logic        c1_free;

  logic  tail_cut;
  logic  sop_in_open;
  logic  lookup_wait;
  logic  head_discard;
  logic  pad_next;
  logic  reject_next;
  logic  take_pad;
  logic  take_reject;
  logic  take_head;
  logic  take_any;
  logic  pad_last;
  logic  head_last;

  assign tail_cut     = open && port_reset && !head_valid && !ingress_ready;
  assign sop_in_open  = open && head_valid && head_sop;
  assign head_discard = head_valid && !open && (!head_sop || (head_abort && head_beats == 4'd0));

  // What C1 takes next is known early, and only whether it takes it waits
  // for C1 to be free, which keeps the late term off the selects of C1
  assign pad_next    = padding || tail_cut || sop_in_open;

  // A reject waits for the beats taken before the port's reset, because
  // its requester must see it behind the posted writes and completions
  // among them. A stale spare always sits behind a stale head.
  assign reject_next = !open && reject_valid && !(head_valid && head_stale);
  assign take_pad    = c1_free && pad_next;
  assign take_reject = c1_free && !pad_next && reject_next;
  assign take_head   = c1_free && head_valid && !head_discard && !pad_next && !reject_next && !lookup_wait;
  assign take_any    = take_pad || take_reject || take_head;
  assign pop         = take_head || head_discard;

  assign reject_ready      = take_reject;
  assign lookup_held       = c1_valid && c1_sop && c1_lookup;
  assign lookup_wait       = head_lookup && lookup_held;
  assign lookup_read       = head_valid && head_sop && head_lookup && !lookup_wait;
  assign lookup_read_index = head_beat[CPL_TAG_LSB +: 6];

  assign pad_last  = remaining == 4'd1;
  assign head_last = head_sop ? (head_beats == 4'd0) : (remaining == 4'd1);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      open      <= 1'b0;
      remaining <= '0;
      padding   <= 1'b0;
    end else if (take_pad) begin
      remaining <= remaining - 1'b1;
      open      <= !pad_last;
      padding   <= !pad_last;
    end else if (take_head) begin
      if (head_sop) begin
        remaining <= head_beats;
        open      <= !head_last;
        padding   <= !head_last && head_eop;
      end else begin
        remaining <= remaining - 1'b1;
        open      <= !head_last;
        padding   <= !head_last && head_eop;
      end
    end
  end

  // ----------------------------------------------------------------------
  // C1 register
  // ----------------------------------------------------------------------

  logic [255:0]  c1_data;
  logic          c1_clk;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      c1_valid <= 1'b0;
    end else if (take_any) begin
      c1_valid <= 1'b1;
    end else if (c1_advance) begin
      c1_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      c1_stale <= 1'b0;
    end else if (port_reset_start) begin
      c1_stale <= 1'b1;
    end else if (take_any) begin
      c1_stale <= !pad_next && !reject_next && head_stale;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_any) begin
      if (pad_next) begin
        c1_sop    <= 1'b0;
        c1_last   <= pad_last;
        c1_abort  <= pad_last;
        c1_lookup <= 1'b0;
        c1_dest   <= '0;
        c1_cls    <= '0;
        c1_beats  <= '0;
      end else if (reject_next) begin
        c1_sop    <= 1'b1;
        c1_last   <= 1'b1;
        c1_abort  <= 1'b0;
        c1_lookup <= 1'b0;
        c1_dest   <= reject_dest;
        c1_cls    <= CLS_CPL;
        c1_beats  <= '0;
      end else begin
        c1_sop    <= head_sop;
        c1_last   <= head_last;
        c1_abort  <= head_last && head_abort;
        c1_lookup <= head_lookup;
        c1_dest   <= head_beat[DEST_LSB +: 2];
        c1_cls    <= head_cls;
        c1_beats  <= head_beats;
      end
    end
  end

  clock_gate u_c1_gate (
    .clk         (core_clk),
    .enable      (take_any),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    if (pad_next) begin
      c1_data <= '0;
    end else if (reject_next) begin
      c1_data <= {128'd0, reject_header};
    end else begin
      c1_data <= head_beat[DATA_W-1:0];
    end
  end

  // ----------------------------------------------------------------------
  // Completion lookup and rewrite
  // ----------------------------------------------------------------------

  logic        track_drop;
  logic [1:0]  track_dest;
  logic [1:0]  track_cls;
  logic        out_cancel;

  logic          c1_is_lookup;
  logic          generation_match;
  logic          entry_known;
  logic          entry_live;
  logic [1:0]    header_dest;
  logic          header_drop;
  logic          has_data;
  logic [6:0]    length;
  logic [12:0]   byte_count;
  logic [8:0]    bytes_left;
  logic          final_completion;
  logic [255:0]  rewritten;
  logic          c2_free;
  logic          c2_load;

  assign c1_is_lookup     = c1_sop && c1_lookup;
  assign generation_match = c1_data[CPL_TAG_LSB + 6 +: 2] == tag_gen;
  assign entry_known      = lookup_valid && generation_match;
  assign entry_live       = lookup_live && generation_match;

  // A live entry's source is never this port, which keeps the table's read
  // data out of the drop decision
  assign header_dest = c1_is_lookup ? lookup_source : c1_dest;
  assign header_drop = c1_is_lookup ? !entry_live
                                    : c1_cls == 2'd3 || c1_dest == PORT
                                      || (c1_cls == CLS_NP && (c1_stale || port_reset_start));
  assign c1_drop     = c1_sop ? header_drop : track_drop;

  assign c2_free    = !out_valid || out_accept;
  assign c1_advance = c1_valid && (c1_drop || c2_free);
  assign c1_free    = !c1_valid || c1_advance;
  assign c2_load    = c1_advance && !c1_drop;

  // Byte Count 0 stands for 4096
  assign has_data         = c1_data[HDR_FMT_DATA_BIT];
  assign length           = c1_data[HDR_LENGTH_LSB +: 7];
  assign byte_count       = {c1_data[CPL_BYTE_COUNT_LSB +: 12] == 12'd0, c1_data[CPL_BYTE_COUNT_LSB +: 12]};
  assign bytes_left       = {length, 2'b00} - 9'(c1_data[CPL_LOWER_ADDRESS_LSB +: 2]);
  assign final_completion = !has_data || byte_count <= 13'(bytes_left);

  assign free_enable = c1_advance && c1_is_lookup && entry_known && final_completion;
  assign free_index  = c1_data[CPL_TAG_LSB +: 6];

  always_comb begin
    rewritten = c1_data;
    if (c1_is_lookup) begin
      rewritten[CPL_REQUESTER_ID_LSB +: 16] = lookup_requester_id;
      rewritten[CPL_TAG_LSB +: 8]           = lookup_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      track_drop <= 1'b0;
      track_dest <= '0;
      track_cls  <= '0;
    end else if (c1_advance && c1_sop && !c1_last) begin
      track_drop <= header_drop;
      track_dest <= header_dest;
      track_cls  <= c1_cls;
    end else if (out_cancel) begin
      track_drop <= 1'b1;
    end
  end

  assign next_valid = c1_valid && c1_sop && !header_drop;
  assign next_dest  = header_dest;
  assign next_cls   = c1_cls;
  assign next_beats = c1_beats;
  assign next_load  = c2_load;

  assign flight_valid = c1_valid && !c1_sop && !track_drop;
  assign flight_dest  = track_dest;
  assign flight_cls   = track_cls;

  // Any beat of this port refused or held before the lookup
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      receive_stall <= 1'b0;
    end else begin
      receive_stall <= (ingress_valid && !ingress_ready) || (head_valid && !pop)
                       || (c1_valid && !c1_advance);
    end
  end

  // ----------------------------------------------------------------------
  // C2 register
  // ----------------------------------------------------------------------

  // A non-posted header still waiting at C2 when the reset starts is
  // dropped there, and its payload with it.
  logic  c2_clk;

  assign out_cancel = port_reset_start && out_valid && out_sop && out_cls == CLS_NP && !out_accept;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      out_valid <= 1'b0;
    end else if (c2_load) begin
      out_valid <= 1'b1;
    end else if (out_accept || out_cancel) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (c2_load) begin
      out_sop     <= c1_sop;
      out_abort   <= c1_abort;
      out_dest    <= c1_sop ? header_dest : track_dest;
      out_cls     <= c1_sop ? c1_cls : track_cls;
      out_beats   <= c1_beats;
    end
  end

  clock_gate u_c2_gate (
    .clk         (core_clk),
    .enable      (c2_load),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    out_data <= rewritten;
  end

endmodule
