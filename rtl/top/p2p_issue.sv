// ----------------------------------------------------------------------
// p2p_issue.sv: eligibility, grant, data stream and egress register
// ----------------------------------------------------------------------

module p2p_issue #(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,
  input  logic [3:0]       port_reset,
  input  logic [3:0]       port_reset_next,
  input  logic [3:0]       port_reset_start,
  input  logic [15:0]      engine_id,
  input  logic [1:0]       tag_gen,
  // Queue state
  input  logic [8:0]       head_present,
  input  logic [8:0]       next_present,
  input  logic [8:0]       head_stale,
  input  logic [8:0]       next_stale,
  input  logic [8:0][4:0]  head_credits,
  input  logic [8:0][4:0]  next_credits,
  input  logic [8:0]       head_blocked,
  input  logic [8:0]       next_blocked,
  input  logic [8:0]       data_available,
  input  logic [8:0]       data_flight,
  input  logic [127:0]     issue_header,
  output logic [8:0]       grant,
  // Data stream
  output logic [8:0]       stream_queue,
  output logic [4:0]       stream_credits,
  input  logic             stream_available,
  input  logic             stream_abort,
  output logic [8:0]       stream_pop,
  output logic             data_read,
  input  logic [255:0]     data_word,
  // Credits
  input  logic             egress_ready,
  input  logic [2:0]       header_one,
  input  logic [2:0]       header_two,
  input  logic [2:0][4:0]  data_room,
  output logic             egress_used,
  output logic [2:0]       issued_class,
  output logic [4:0]       issued_credits,
  // Tag table
  input  logic             alloc_ready,
  input  logic             alloc_ready_after_take,
  input  logic [5:0]       alloc_index,
  output logic             alloc_take,
  output logic [1:0]       alloc_source,
  output logic             tag_write,
  output logic [5:0]       tag_write_index,
  output logic [15:0]      tag_write_requester_id,
  output logic [7:0]       tag_write_tag,
  output logic [1:0]       tag_write_source,
  output logic             abort_free,
  output logic [5:0]       abort_index,
  // Unsupported Request path
  input  logic             reject_valid,
  output logic             reject_load,
  output logic [127:0]     reject_request,
  output logic [1:0]       reject_source,
  // Admission credits by source slot
  output logic [2:0]       np_credit,
  // Egress
  output logic             egress_valid,
  output logic [287:0]     egress_beat
);

  import bejar_pkg::*;

  localparam logic [8:0] NP_QUEUES = 9'b010_010_010;

  function automatic logic [1:0] slot_port(int slot);
    return (slot < int'(PORT)) ? 2'(slot) : 2'(slot + 1);
  endfunction

  // ----------------------------------------------------------------------
  // Reset of this port and flushes
  // ----------------------------------------------------------------------

  // While this port is in reset every queue is drained without issue, and
  // each non-posted request is answered with Unsupported Request. The modes
  // of the eligibility register come from the reset level one cycle ahead,
  // so that they hold in the cycle of the grant.
  logic        port_down;
  logic        stale_first;
  logic        discard_grant;
  logic [8:0]  flush_hold;

  assign port_down = port_reset[PORT];

  // A source's non-posted queue is flushed in the first cycle of that
  // source's reset, so it is not eligible in that cycle nor in the next
  always_comb begin
    for (int q = 0; q < 9; q++) begin
      flush_hold[q] = NP_QUEUES[q] && (port_reset_start[slot_port(q / 3)]
                                       || (port_reset_next[slot_port(q / 3)] && !port_reset[slot_port(q / 3)]));
    end
  end

  // ----------------------------------------------------------------------
  // Eligibility
  // ----------------------------------------------------------------------

  // Eligibility is registered. For a queue that pops in this cycle it is
  // worked out from the side arrays of the next entry, and the header credit
  // that the grant of this cycle takes is counted, so one queue can issue in
  // consecutive cycles. The data credits of that grant need no count here,
  // because its data holds the next grant through the stream.
  logic [8:0]  eligible;
  logic [8:0]  eligible_next;
  logic [8:0]  stale_next;
  logic [2:0]  class_granted;
  logic [2:0]  header_next_ok;
  logic        tag_next_ok;
  logic        answer;
  logic        reject_next_free;

  always_comb begin
    class_granted = '0;
    for (int q = 0; q < 9; q++) begin
      if (grant[q] && !discard_grant) begin
        class_granted[q % 3] = 1'b1;
      end
    end
    alloc_take       = class_granted[CLS_NP];
    tag_next_ok      = alloc_take ? alloc_ready_after_take : (alloc_ready || alloc_ready_after_take);
    reject_next_free = !reject_valid && !answer && !(|(grant & NP_QUEUES));
    for (int k = 0; k < 3; k++) begin
      header_next_ok[k] = header_two[k] || (header_one[k] && !class_granted[k]);
    end
  end

  always_comb begin
    for (int q = 0; q < 9; q++) begin
      logic  data_ready;
      logic  head_ready;
      logic  next_ready;
      logic  present;
      logic  normal;
      logic  drained;

      data_ready = data_available[q] || data_flight[q];
      head_ready = head_present[q] && !head_blocked[q]
                   && (head_credits[q] == 5'd0 || data_ready)
                   && data_room[q % 3] >= head_credits[q];
      next_ready = next_present[q] && !next_blocked[q]
                   && (next_credits[q] == 5'd0 || data_ready)
                   && data_room[q % 3] >= next_credits[q];
      present    = grant[q] ? next_present[q] : head_present[q];
      normal     = (grant[q] ? next_ready : head_ready) && header_next_ok[q % 3]
                   && (!NP_QUEUES[q] || tag_next_ok);
      drained    = present && (!NP_QUEUES[q] || reject_next_free);

      stale_next[q]    = port_reset_start[PORT] ? present : (grant[q] ? next_stale[q] : head_stale[q]);
      eligible_next[q] = (port_reset_next[PORT] || stale_next[q] ? drained : normal) && !flush_hold[q];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      eligible    <= '0;
      stale_first <= 1'b0;
    end else begin
      eligible    <= eligible_next;
      stale_first <= |(eligible_next & stale_next);
    end
  end

  // Headers that were queued when this port's reset started are discarded
  // also after the reset, ahead of the others. A grant is a discard as well
  // when this port is in reset in the issue cycle, so that every TLP granted
  // for issue is sent and no discarded request takes a tag.
  assign discard_grant = port_reset[PORT] || port_reset_next[PORT] || stale_first;

  // ----------------------------------------------------------------------
  // Grant
  // ----------------------------------------------------------------------

  logic [8:0]  request;
  logic        stream_idle;
  logic        granted;
  logic [4:0]  granted_credits;
  logic [1:0]  granted_slot;
  logic [1:0]  granted_cls;

  always_comb begin
    request = '0;
    if (stream_idle && stale_first) begin
      request = eligible & head_stale;
    end else if (stream_idle && (port_down || egress_ready)) begin
      request = eligible;
    end
  end

  p2p_arbiter #(.WIDTH(9)) u_arbiter (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .request      (request),
    .grant        (grant)
  );

  always_comb begin
    granted         = |request;
    granted_credits = '0;
    granted_slot    = '0;
    granted_cls     = '0;
    for (int q = 0; q < 9; q++) begin
      granted_credits = granted_credits | (grant[q] ? head_credits[q] : 5'd0);
      granted_slot    = granted_slot | (grant[q] ? 2'(q / 3) : 2'd0);
      granted_cls     = granted_cls | (grant[q] ? 2'(q % 3) : 2'd0);
    end
    alloc_source = slot_port(int'(granted_slot));
  end

  // ----------------------------------------------------------------------
  // Issue cycle
  // ----------------------------------------------------------------------

  // A discarded non-posted request is answered with Unsupported Request.
  // Neither an answer nor an admission credit goes to a source in reset.
  logic          issue_valid;
  logic          issue_discard;
  logic [4:0]    issue_credits;
  logic [1:0]    issue_slot;
  logic [1:0]    issue_cls;
  logic [5:0]    issue_tag_index;
  logic          issue_request;
  logic          issue_tagged;
  logic [1:0]    issue_source;
  logic          source_down;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      issue_valid  <= 1'b0;
      issued_class <= '0;
    end else begin
      issue_valid  <= granted;
      issued_class <= class_granted;
    end
  end

  always_ff @(posedge core_clk) begin
    if (granted) begin
      issue_discard   <= discard_grant;
      issue_credits   <= granted_credits;
      issue_slot      <= granted_slot;
      issue_cls       <= granted_cls;
      issue_tag_index <= alloc_index;
    end
  end

  assign issue_request = issue_cls == CLS_NP;
  assign issue_tagged  = issue_request && !issue_discard;
  assign issue_source  = slot_port(int'(issue_slot));
  assign source_down   = port_reset[issue_source];
  assign answer        = issue_valid && issue_request && issue_discard && !source_down;

  assign issued_credits = issue_credits;

  assign tag_write              = issue_valid && issue_tagged;
  assign tag_write_index        = issue_tag_index;
  assign tag_write_requester_id = issue_header[HDR_ID_LSB +: 16];
  assign tag_write_tag          = issue_header[REQ_TAG_LSB +: 8];
  assign tag_write_source       = issue_source;

  assign reject_load    = answer;
  assign reject_request = issue_header;
  assign reject_source  = issue_source;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      np_credit <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        np_credit[i] <= issue_valid && issue_request && !source_down && issue_slot == 2'(i);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Data stream
  // ----------------------------------------------------------------------

  // Data beats are read one cycle behind their header. A beat that has not
  // been written yet holds the stream, and with it the destination. Once
  // this port is in reset the rest of the TLP is discarded, so that no
  // partial TLP reaches the partition after its reset. The stream counts
  // data credits, two a beat, which spares the grant an adder. Whether it
  // is idle is a register of its own, because every request starts there.
  logic [8:0]  stream_owner;
  logic        stream_discard;
  logic        read_now;
  logic        read_valid;
  logic        read_last;
  logic        read_abort;

  assign stream_queue = stream_idle ? 9'd0 : stream_owner;
  assign read_now     = !stream_idle && stream_available && (stream_discard || port_down || egress_ready);
  assign stream_pop   = read_now ? stream_owner : 9'd0;
  assign data_read    = read_now && !stream_discard && !port_down;
  assign egress_used  = (granted && !discard_grant) || data_read;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stream_credits <= '0;
      stream_idle    <= 1'b1;
      stream_owner   <= '0;
      stream_discard <= 1'b0;
      read_valid     <= 1'b0;
      read_last      <= 1'b0;
      read_abort     <= 1'b0;
    end else begin
      if (granted) begin
        stream_credits <= granted_credits;
        stream_idle    <= granted_credits == 5'd0;
        stream_owner   <= grant;
        stream_discard <= discard_grant;
      end else begin
        if (read_now) begin
          stream_credits <= stream_credits > 5'd2 ? stream_credits - 5'd2 : 5'd0;
          stream_idle    <= stream_credits <= 5'd2;
        end
        if (port_down) begin
          stream_discard <= 1'b1;
        end
      end
      read_valid <= data_read;
      read_last  <= stream_credits <= 5'd2;
      read_abort <= stream_abort;
    end
  end

  // ----------------------------------------------------------------------
  // Egress register
  // ----------------------------------------------------------------------

  logic          header_out;
  logic          data_out;
  logic          egress_load;
  logic [127:0]  forwarded;
  logic [262:0]  egress_word;
  logic          egress_clk;

  // Forwarded requests carry this port's engine ID and the remapped tag
  always_comb begin
    forwarded = issue_header;
    if (issue_tagged) begin
      forwarded[HDR_ID_LSB +: 16] = engine_id;
      forwarded[REQ_TAG_LSB +: 8] = {tag_gen, issue_tag_index};
      forwarded[HDR_IDO_BIT]      = 1'b0;
    end
  end

  assign header_out  = issue_valid && !issue_discard;
  assign data_out    = read_valid && !port_down;
  assign egress_load = header_out || data_out;

  // A request ended with abort never reaches its completer, so its tag
  // entry is freed as the abort beat is loaded. The issue registers still
  // hold that request, because the next grant waits for the stream to end.
  assign abort_free  = data_out && read_last && read_abort && issue_tagged;
  assign abort_index = issue_tag_index;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      egress_valid <= 1'b0;
    end else begin
      egress_valid <= egress_load;
    end
  end

  clock_gate u_egress_gate (
    .clk         (core_clk),
    .enable      (egress_load),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    if (header_out) begin
      egress_word[DATA_W-1:0]    <= {128'd0, forwarded};
      egress_word[SOP_BIT]       <= 1'b1;
      egress_word[EOP_BIT]       <= issue_credits == 5'd0;
      egress_word[ABORT_BIT]     <= 1'b0;
      egress_word[CLS_LSB +: 2]  <= issue_cls;
      egress_word[DEST_LSB +: 2] <= issue_source;
    end else begin
      egress_word[DATA_W-1:0]    <= data_word;
      egress_word[SOP_BIT]       <= 1'b0;
      egress_word[EOP_BIT]       <= read_last;
      egress_word[ABORT_BIT]     <= read_last && read_abort;
      egress_word[CLS_LSB +: 2]  <= '0;
      egress_word[DEST_LSB +: 2] <= '0;
    end
  end

  assign egress_beat = {25'd0, egress_word};

endmodule
