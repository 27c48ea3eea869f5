// ----------------------------------------------------------------------
// p2p_queues.sv: queue pointers, head registers and side arrays
// ----------------------------------------------------------------------

module p2p_queues (
  input  logic                    core_clk,
  input  logic                    core_reset_n,
  input  logic                    scan_en,
  input  logic                    port_start,
  input  logic [2:0]              source_start,
  // C2 of the three sources, by slot
  input  logic [2:0][1:0]         slot_cls,
  input  logic [2:0][3:0]         slot_beats,
  input  logic [2:0]              slot_abort,
  input  logic [2:0][127:0]       slot_header,
  // Writes from the crossbar
  input  logic [2:0]              header_slot,
  input  logic [8:0]              header_in,
  input  logic [127:0]            header_word,
  output logic [5:0]              header_write_address,
  input  logic [2:0]              data_slot,
  input  logic [8:0]              data_in,
  output logic [6:0]              data_write_address,
  // Space for the crossbar
  output logic [8:0]              header_space,
  output logic [8:0]              header_space_two,
  output logic [8:0][4:0]         data_free,
  // Pops from the issue unit
  input  logic [8:0]              grant,
  // Header refill and the header of the issue cycle
  output logic                    refill_read,
  output logic [5:0]              refill_address,
  input  logic [127:0]            refill_data,
  output logic [127:0]            issue_header,
  // State for eligibility
  output logic [8:0]              head_present,
  output logic [8:0]              next_present,
  output logic [8:0]              head_stale,
  output logic [8:0]              next_stale,
  output logic [8:0][4:0]         head_credits,
  output logic [8:0][4:0]         next_credits,
  output logic [8:0]              head_blocked,
  output logic [8:0]              next_blocked,
  output logic [8:0]              data_available,
  // Data beat being streamed
  input  logic [8:0]              stream_queue,
  input  logic [4:0]              stream_credits,
  input  logic [8:0]              stream_pop,
  output logic                    stream_available,
  output logic [6:0]              stream_address,
  output logic                    stream_abort
);

  import bejar_pkg::*;

  // ----------------------------------------------------------------------
  // Queue layout
  // ----------------------------------------------------------------------

  // Queue q holds class q % 3 from source slot q / 3. Each slot owns one
  // contiguous region of the header memory and one of the data memory.
  localparam int HEADER_SLOT = HDR_Q_P + HDR_Q_NP + HDR_Q_CPL;
  localparam int DATA_SLOT   = DATA_Q_P + DATA_Q_NP + DATA_Q_CPL;
  localparam int ORDER_SLOTS = HDR_Q_NP + HDR_Q_CPL;

  // Each queue's number of entries as a constant table, for the bounds of
  // the loops over a queue's entries: with a function call in the bound,
  // one RTL reader took over 2.5 GB for one such loop alone, and ran out
  // of memory on the whole top. Synthesis gives the same netlist.
  localparam int HEADER_SIZE [9] = '{HDR_Q_P, HDR_Q_NP, HDR_Q_CPL,
                                     HDR_Q_P, HDR_Q_NP, HDR_Q_CPL,
                                     HDR_Q_P, HDR_Q_NP, HDR_Q_CPL};
  localparam int DATA_SIZE [9]   = '{DATA_Q_P, DATA_Q_NP, DATA_Q_CPL,
                                     DATA_Q_P, DATA_Q_NP, DATA_Q_CPL,
                                     DATA_Q_P, DATA_Q_NP, DATA_Q_CPL};

  function automatic int header_size(int q);
    case (q % 3)
      0:       return HDR_Q_P;
      1:       return HDR_Q_NP;
      default: return HDR_Q_CPL;
    endcase
  endfunction

  function automatic int header_first(int q);
    case (q % 3)
      0:       return (q / 3) * HEADER_SLOT;
      1:       return (q / 3) * HEADER_SLOT + HDR_Q_P;
      default: return (q / 3) * HEADER_SLOT + HDR_Q_P + HDR_Q_NP;
    endcase
  endfunction

  function automatic int data_size(int q);
    case (q % 3)
      0:       return DATA_Q_P;
      1:       return DATA_Q_NP;
      default: return DATA_Q_CPL;
    endcase
  endfunction

  function automatic int data_first(int q);
    case (q % 3)
      0:       return (q / 3) * DATA_SLOT;
      1:       return (q / 3) * DATA_SLOT + DATA_Q_P;
      default: return (q / 3) * DATA_SLOT + DATA_Q_P + DATA_Q_NP;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Writes by slot
  // ----------------------------------------------------------------------

  // Every queue is written by its own slot only, so the write address of
  // each slot is known from registers before the crossbar's select.
  logic [2:0][5:0]  slot_header_address;
  logic [2:0][6:0]  slot_data_address;
  logic [8:0][5:0]  header_tail;
  logic [8:0][6:0]  data_tail;

  always_comb begin
    header_write_address = '0;
    data_write_address   = '0;
    for (int i = 0; i < 3; i++) begin
      slot_header_address[i] = '0;
      slot_data_address[i]   = '0;
      for (int c = 0; c < 3; c++) begin
        if (slot_cls[i] == 2'(c)) begin
          slot_header_address[i] = header_tail[3 * i + c];
          slot_data_address[i]   = data_tail[3 * i + c];
        end
      end
      header_write_address = header_write_address | (header_slot[i] ? slot_header_address[i] : 6'd0);
      data_write_address   = data_write_address | (data_slot[i] ? slot_data_address[i] : 7'd0);
    end
  end

  // ----------------------------------------------------------------------
  // Pointers and counts
  // ----------------------------------------------------------------------

  logic [8:0][5:0]  header_head;
  logic [8:0][5:0]  header_next;
  logic [8:0][5:0]  header_tail_next;
  logic [8:0][5:0]  header_tail_new;
  logic [8:0][3:0]  header_count;
  logic [8:0][6:0]  data_head;
  logic [8:0][6:0]  data_head_next;
  logic [8:0][6:0]  data_tail_next;
  logic [8:0][4:0]  data_count;
  logic [8:0][4:0]  data_free_new;
  logic [8:0]       data_pop;
  logic [8:0]       flush;

  // Counts keep only the bits that their queue's size needs
  function automatic logic [3:0] header_count_mask(int q);
    return 4'((1 << $clog2(header_size(q) + 1)) - 1);
  endfunction

  function automatic logic [4:0] data_count_mask(int q);
    return 5'((1 << $clog2(data_size(q) + 1)) - 1);
  endfunction

  function automatic logic [5:0] header_step(logic [5:0] pointer, int q);
    return pointer == 6'(header_first(q) + header_size(q) - 1) ? 6'(header_first(q)) : pointer + 1'b1;
  endfunction

  function automatic logic [6:0] data_step(logic [6:0] pointer, int q);
    return pointer == 7'(data_first(q) + data_size(q) - 1) ? 7'(data_first(q)) : pointer + 1'b1;
  endfunction

  always_comb begin
    for (int q = 0; q < 9; q++) begin
      flush[q]            = source_start[q / 3] && q % 3 == int'(CLS_NP);
      header_next[q]      = header_step(header_head[q], q);
      header_tail_next[q] = header_step(header_tail[q], q);
      header_tail_new[q]  = header_in[q] ? header_tail_next[q] : header_tail[q];
      data_head_next[q]   = data_step(data_head[q], q);
      data_tail_next[q]   = data_step(data_tail[q], q);
      data_free_new[q]    = data_free[q] + 5'(data_pop[q]) - (header_in[q] ? 5'(slot_beats[q / 3]) : 5'd0);
    end
  end

  // A non-posted queue is flushed in the first cycle of its source's reset
  // and left empty at once. Its data beats still come in behind the stream
  // in progress and are popped by the drain below.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int q = 0; q < 9; q++) begin
        header_head[q]  <= 6'(header_first(q));
        header_tail[q]  <= 6'(header_first(q));
        header_count[q] <= '0;
        data_head[q]    <= 7'(data_first(q));
        data_tail[q]    <= 7'(data_first(q));
        data_count[q]   <= '0;
        data_free[q]    <= 5'(data_size(q));
      end
    end else begin
      for (int q = 0; q < 9; q++) begin
        header_tail[q] <= header_tail_new[q];
        if (flush[q]) begin
          header_head[q]  <= header_tail_new[q];
          header_count[q] <= '0;
        end else begin
          if (grant[q]) begin
            header_head[q] <= header_next[q];
          end
          header_count[q] <= (header_count[q] + 4'(header_in[q]) - 4'(grant[q])) & header_count_mask(q);
        end

        if (data_pop[q]) begin
          data_head[q] <= data_head_next[q];
        end
        if (data_in[q]) begin
          data_tail[q] <= data_tail_next[q];
        end
        data_count[q] <= (data_count[q] + 5'(data_in[q]) - 5'(data_pop[q])) & data_count_mask(q);
        data_free[q]  <= data_free_new[q] & data_count_mask(q);
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 9; q++) begin
      header_space[q]     = header_count[q] < 4'(header_size(q));
      header_space_two[q] = header_count[q] < 4'(header_size(q) - 1);
      data_available[q]   = data_count[q] != 5'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Drain of flushed data
  // ----------------------------------------------------------------------

  // At a flush every reserved beat beyond those of the stream in progress
  // belongs to a discarded request. Each is popped once it has been written
  // and the stream has ended, and the queue's headers wait until none is
  // left, so that a later request never takes one of them.
  localparam int DROP_W = $clog2(DATA_Q_NP + 1);

  logic [2:0][DROP_W-1:0]  data_drop;
  logic [3:0]              stream_beats;
  logic [8:0]              drain_pop;
  logic [8:0]              drain_done;

  assign stream_beats = 4'((stream_credits + 5'd1) >> 1);

  always_comb begin
    for (int q = 0; q < 9; q++) begin
      drain_pop[q]  = 1'b0;
      drain_done[q] = 1'b1;
      if (q % 3 == int'(CLS_NP)) begin
        drain_pop[q]  = data_drop[q / 3] != '0 && data_available[q] && !stream_queue[q];
        drain_done[q] = data_drop[q / 3] == '0;
      end
      data_pop[q] = stream_pop[q] || drain_pop[q];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      data_drop <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        int  q;

        q = 3 * i + int'(CLS_NP);
        if (flush[q]) begin
          data_drop[i] <= DROP_W'(DATA_Q_NP) - DROP_W'(data_free_new[q])
                          - (stream_queue[q] ? DROP_W'(stream_beats) - DROP_W'(stream_pop[q]) : '0);
        end else if (drain_pop[q]) begin
          data_drop[i] <= data_drop[i] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 9; q++) begin
      head_present[q] = header_count[q] != 4'd0 && drain_done[q];
      next_present[q] = header_count[q] > 4'd1 && drain_done[q];
    end
  end

  // ----------------------------------------------------------------------
  // Headers queued before this port's reset
  // ----------------------------------------------------------------------

  // The headers queued when this port's reset starts are counted, and each
  // is discarded when it is granted, also after the reset has ended.
  logic [8:0][3:0]  stale_count;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stale_count <= '0;
    end else begin
      for (int q = 0; q < 9; q++) begin
        if (flush[q]) begin
          stale_count[q] <= '0;
        end else if (port_start) begin
          stale_count[q] <= (header_count[q] + 4'(header_in[q]) - 4'(grant[q])) & header_count_mask(q);
        end else if (grant[q] && stale_count[q] != 4'd0) begin
          stale_count[q] <= (stale_count[q] - 1'b1) & header_count_mask(q);
        end
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 9; q++) begin
      head_stale[q] = stale_count[q] != 4'd0;
      next_stale[q] = stale_count[q] > 4'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Head registers and refill
  // ----------------------------------------------------------------------

  // A header written in the cycle its queue's last header pops goes to the
  // head register, and no refill is read, because the refill would read
  // the entry being written. Headers for the head register are taken from
  // a copy of the write one cycle later, which keeps the crossbar's select
  // off the head registers. Such a head is first eligible in that cycle,
  // so the grant never needs it earlier. A refill is loaded even when its
  // queue is granted again, so that every head register holds the header
  // granted from it through the issue cycle.
  logic [8:0][127:0]  head_header;
  logic [8:0]         head_in_memory;
  logic [8:0]         head_clk;
  logic [8:0]         copy_queue;
  logic [127:0]       copy_header;
  logic               copy_clk;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      head_in_memory <= '0;
      copy_queue     <= '0;
    end else begin
      for (int q = 0; q < 9; q++) begin
        head_in_memory[q] <= grant[q] && header_count[q] > 4'd1;
        copy_queue[q]     <= header_in[q] && (header_count[q] == 4'd0 || (header_count[q] == 4'd1 && grant[q]));
      end
    end
  end

  clock_gate u_copy_gate (
    .clk         (core_clk),
    .enable      (|header_slot),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_header <= header_word;
  end

  for (genvar q = 0; q < 9; q++) begin : g_head

    logic [127:0]  held;

    clock_gate u_head_gate (
      .clk         (core_clk),
      .enable      (copy_queue[q] || head_in_memory[q]),
      .test_enable (scan_en),
      .gated_clk   (head_clk[q])
    );

    always_ff @(posedge head_clk[q]) begin
      held <= head_in_memory[q] ? refill_data : copy_header;
    end

    assign head_header[q] = held;

  end

  always_comb begin
    refill_read    = 1'b0;
    refill_address = '0;
    for (int q = 0; q < 9; q++) begin
      refill_read    = refill_read | (grant[q] && header_count[q] > 4'd1);
      refill_address = refill_address | (grant[q] ? header_next[q] : 6'd0);
    end
  end

  // ----------------------------------------------------------------------
  // Issue select
  // ----------------------------------------------------------------------

  // The grant only loads this register. The issue header is selected in
  // the following cycle from the granted queue's head register, which
  // keeps the grant off 128 bits.
  logic [8:0]  issue_select;

  always_ff @(posedge core_clk) begin
    issue_select <= grant;
  end

  always_comb begin
    issue_header = '0;
    for (int q = 0; q < 9; q++) begin
      issue_header = issue_header | (issue_select[q] ? head_header[q] : 128'd0);
    end
  end

  // ----------------------------------------------------------------------
  // Side arrays
  // ----------------------------------------------------------------------

  // Each non-posted request and completion keeps a mask of the posted
  // writes of its source that are older and block it. A posted write that
  // issues clears its bit in every mask one cycle later, from a register of
  // the pops, and the masks are read through that register meanwhile, which
  // keeps the grant off the masks. Each slot's entries are written from
  // that slot's own C2 header.
  logic [3*HEADER_SLOT-1:0][4:0]             entry_credits;
  logic [2:0][HDR_Q_P-1:0]                   posted_live;
  logic [2:0][HDR_Q_P-1:0][15:0]             posted_id;
  logic [2:0][ORDER_SLOTS-1:0][HDR_Q_P-1:0]  order_mask;
  logic [2:0][HDR_Q_P-1:0]                   posted_pop;
  logic [2:0][HDR_Q_P-1:0]                   posted_popped;
  logic [2:0][HDR_Q_P-1:0]                   blocking;
  logic [2:0][4:0]                           word_credits;
  logic [2:0]                                word_relaxed;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      word_credits[i] = slot_header[i][HDR_FMT_DATA_BIT]
                        ? 5'((slot_header[i][HDR_LENGTH_LSB +: 7] + 7'd3) >> 2) : 5'd0;
      word_relaxed[i] = slot_header[i][HDR_RO_BIT];
      for (int j = 0; j < HDR_Q_P; j++) begin
        posted_pop[i][j] = grant[3 * i] && header_head[3 * i] == 6'(i * HEADER_SLOT + j);
        blocking[i][j]   = posted_live[i][j]
                           && (!slot_header[i][HDR_IDO_BIT]
                               || posted_id[i][j] == slot_header[i][HDR_ID_LSB +: 16]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 9; q++) begin
      for (int e = 0; e < HEADER_SIZE[q]; e++) begin
        if (header_in[q] && header_tail[q] == 6'(header_first(q) + e)) begin
          entry_credits[header_first(q) + e] <= word_credits[q / 3];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < HDR_Q_P; j++) begin
        if (header_in[3 * i] && header_tail[3 * i] == 6'(i * HEADER_SLOT + j)) begin
          posted_id[i][j] <= slot_header[i][HDR_ID_LSB +: 16];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      posted_live   <= '0;
      posted_popped <= '0;
      order_mask    <= '0;
    end else begin
      posted_popped <= posted_pop;
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < HDR_Q_P; j++) begin
          if (posted_pop[i][j]) begin
            posted_live[i][j] <= 1'b0;
          end
          if (header_in[3 * i] && header_tail[3 * i] == 6'(i * HEADER_SLOT + j)) begin
            posted_live[i][j] <= 1'b1;
          end
        end

        for (int e = 0; e < ORDER_SLOTS; e++) begin
          order_mask[i][e] <= order_mask[i][e] & ~posted_popped[i];
          if (header_in[3 * i + 1] && header_tail[3 * i + 1] == 6'(i * HEADER_SLOT + HDR_Q_P + e)) begin
            order_mask[i][e] <= blocking[i];
          end
          if (header_in[3 * i + 2] && header_tail[3 * i + 2] == 6'(i * HEADER_SLOT + HDR_Q_P + e)) begin
            order_mask[i][e] <= word_relaxed[i] ? '0 : blocking[i];
          end
        end
      end
    end
  end

  // Head and next entry
  always_comb begin
    for (int q = 0; q < 9; q++) begin
      head_credits[q] = '0;
      next_credits[q] = '0;
      head_blocked[q] = 1'b0;
      next_blocked[q] = 1'b0;
      for (int e = 0; e < HEADER_SIZE[q]; e++) begin
        int  here;
        int  after;

        here  = header_first(q) + e;
        after = header_first(q) + (e + 1) % header_size(q);
        if (header_head[q] == 6'(here)) begin
          head_credits[q] = entry_credits[here];
          next_credits[q] = entry_credits[after];
          if (q % 3 != 0) begin
            head_blocked[q] = |(order_mask[q / 3][here - (q / 3) * HEADER_SLOT - HDR_Q_P] & ~posted_popped[q / 3]);
            next_blocked[q] = |(order_mask[q / 3][after - (q / 3) * HEADER_SLOT - HDR_Q_P] & ~posted_popped[q / 3]);
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Data stream
  // ----------------------------------------------------------------------

  logic [3*DATA_SLOT-1:0]  entry_abort;

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 9; q++) begin
      for (int e = 0; e < DATA_SIZE[q]; e++) begin
        if (data_in[q] && data_tail[q] == 7'(data_first(q) + e)) begin
          entry_abort[data_first(q) + e] <= slot_abort[q / 3];
        end
      end
    end
  end

  always_comb begin
    stream_available = 1'b0;
    stream_address   = '0;
    stream_abort     = 1'b0;
    for (int q = 0; q < 9; q++) begin
      stream_available = stream_available | (stream_queue[q] && data_available[q]);
      stream_address   = stream_address | (stream_queue[q] ? data_head[q] : 7'd0);
      for (int e = 0; e < DATA_SIZE[q]; e++) begin
        stream_abort = stream_abort
                       | (stream_queue[q] && data_head[q] == 7'(data_first(q) + e) && entry_abort[data_first(q) + e]);
      end
    end
  end

endmodule
