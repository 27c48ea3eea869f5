// ----------------------------------------------------------------------
// p2p_tags.sv: tag remap table of one destination
// ----------------------------------------------------------------------

module p2p_tags (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic [3:0]   port_reset,
  input  logic         own_reset,
  input  logic         timeout_tick,
  input  logic         receive_hold,
  // Completion lookup, read at C0 and used at C1
  input  logic         lookup_read,
  input  logic [5:0]   lookup_read_index,
  input  logic         lookup_held,
  output logic         lookup_valid,
  output logic         lookup_live,
  output logic [15:0]  lookup_requester_id,
  output logic [7:0]   lookup_tag,
  output logic [1:0]   lookup_source,
  input  logic         free_enable,
  input  logic [5:0]   free_index,
  // Requests ended with tx_abort
  input  logic         abort_free,
  input  logic [5:0]   abort_index,
  // Non-posted headers issued and sent on tx_
  input  logic [7:0]   issued_count,
  input  logic [7:0]   sent_count,
  // Allocation at issue
  output logic         alloc_ready,
  output logic         alloc_ready_after_take,
  output logic [5:0]   alloc_index,
  input  logic         alloc_take,
  input  logic [1:0]   alloc_source,
  input  logic         write_enable,
  input  logic [5:0]   write_index,
  input  logic [15:0]  write_requester_id,
  input  logic [7:0]   write_tag,
  input  logic [1:0]   write_source
);

  import bejar_pkg::*;

  // ----------------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------------

  logic [TAG_ENTRIES-1:0]  entry_valid;
  logic [TAG_ENTRIES-1:0]  entry_timed_out;
  logic [TAG_ENTRIES-1:0]  entry_aged;
  logic [TAG_ENTRIES-1:0]  entry_orphan;
  logic [TAG_ENTRIES-1:0]  entry_left;
  logic [TAG_ENTRIES-1:0]  entry_cohort;
  logic [TAG_ENTRIES-1:0]  entry_due;
  logic [1:0]              entry_source [TAG_ENTRIES];

  // ----------------------------------------------------------------------
  // Requests seen leaving tx_
  // ----------------------------------------------------------------------

  // Non-posted headers leave tx_ in issue order. A boundary takes the issue
  // count and the entries not yet seen leaving, and once the sent count has
  // reached it they have all left. The issue count includes the grant of
  // the previous cycle, which matches the entries valid now.
  logic        boundary_open;
  logic [7:0]  boundary;
  logic [7:0]  boundary_gap;
  logic        boundary_passed;

  assign boundary_gap    = sent_count - boundary;
  assign boundary_passed = boundary_open && !boundary_gap[7];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || own_reset) begin
      boundary_open <= 1'b0;
    end else if (!boundary_open) begin
      boundary_open <= 1'b1;
    end else if (boundary_passed) begin
      boundary_open <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!boundary_open) begin
      boundary <= issued_count;
    end
  end

  // ----------------------------------------------------------------------
  // Ageing tick
  // ----------------------------------------------------------------------

  // Completions for this table arrive on this port's rx_. A tick ages the
  // entries only after TICK_DELAY core cycles in a row in which no stage
  // from rx_ to the lookup held a beat, more than that path takes to drain,
  // so a completion presented before the tick is looked up first. A tick
  // that comes while one waits is merged with it, so time in which the
  // block holds the receive path does not count.
  localparam int TICK_DELAY = 64;

  logic        tick_pending;
  logic [5:0]  tick_wait;
  logic        age_tick;
  logic        held;

  // A destination in reset has flushed its path, so it holds nothing
  assign held     = receive_hold && !own_reset;
  assign age_tick = tick_pending && !held && tick_wait == 6'(TICK_DELAY - 1);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tick_pending <= 1'b0;
      tick_wait    <= '0;
    end else if (age_tick) begin
      tick_pending <= timeout_tick;
      tick_wait    <= '0;
    end else if (!tick_pending) begin
      tick_pending <= timeout_tick;
      tick_wait    <= '0;
    end else if (held) begin
      tick_wait <= '0;
    end else begin
      tick_wait <= tick_wait + 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Entry updates
  // ----------------------------------------------------------------------

  // An entry ages only at a tick that came after its request had been seen
  // leaving tx_, so a request held in the egress path keeps its tag. When a
  // tick comes, the entries seen leaving by then are marked due, and the
  // tick ages only those once it reaches the table. A tick merged with a
  // waiting one marks them again, so the merged tick ages the entries seen
  // leaving when the last of its ticks came. An orphan's
  // requester has reset. Its completions are dropped, but it ages as any
  // other entry, so its index is not reused before its own timeout.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      entry_valid     <= '0;
      entry_timed_out <= '0;
      entry_aged      <= '0;
      entry_orphan    <= '0;
      entry_left      <= '0;
      entry_cohort    <= '0;
      entry_due       <= '0;
    end else begin
      for (int i = 0; i < TAG_ENTRIES; i++) begin

        // Source port in reset
        if (entry_valid[i] && port_reset[entry_source[i]]) begin
          entry_orphan[i] <= 1'b1;
        end

        // Destination in reset, its egress path flushed
        if (own_reset) begin
          entry_left[i]   <= 1'b1;
          entry_cohort[i] <= 1'b0;
        end else if (boundary_passed) begin
          entry_left[i]   <= entry_left[i] || entry_cohort[i];
          entry_cohort[i] <= 1'b0;
        end else if (!boundary_open) begin
          entry_cohort[i] <= !entry_left[i];
        end

        // Entries that the tick now coming ages, once it reaches the table
        if (timeout_tick) begin
          entry_due[i] <= entry_left[i];
        end

        // Completion timeout, and the free two ticks later
        if (age_tick && entry_valid[i] && entry_due[i]) begin
          if (!entry_aged[i]) begin
            entry_aged[i] <= 1'b1;
          end else if (!entry_timed_out[i]) begin
            entry_timed_out[i] <= 1'b1;
            entry_aged[i]      <= 1'b0;
          end else begin
            entry_valid[i] <= 1'b0;
          end
        end

        if (free_enable && free_index == i[5:0]) begin
          entry_valid[i] <= 1'b0;
        end

        if (abort_free && abort_index == i[5:0]) begin
          entry_valid[i] <= 1'b0;
        end

        if (alloc_take && alloc_index == i[5:0]) begin
          entry_valid[i]     <= 1'b1;
          entry_timed_out[i] <= 1'b0;
          entry_aged[i]      <= 1'b0;
          entry_orphan[i]    <= 1'b0;
          entry_left[i]      <= 1'b0;
          entry_cohort[i]    <= 1'b0;
          entry_due[i]       <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (alloc_take) begin
      entry_source[alloc_index] <= alloc_source;
    end
  end

  // ----------------------------------------------------------------------
  // Free entry search
  // ----------------------------------------------------------------------

  // The candidate is kept out of the search, so the entry found is still
  // free in the cycle after the candidate is taken.
  logic                    candidate_valid;
  logic [5:0]              candidate;
  logic [TAG_ENTRIES-1:0]  search;
  logic                    search_found;
  logic [5:0]              search_index;

  logic [TAG_ENTRIES-1:0]  search_first;

  always_comb begin
    search = ~entry_valid;
    if (candidate_valid) begin
      search[candidate] = 1'b0;
    end
    search_found = |search;
    search_first = search & (~search + 1'b1);
    search_index = '0;
    for (int i = 0; i < TAG_ENTRIES; i++) begin
      search_index = search_index | (search_first[i] ? i[5:0] : 6'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      candidate_valid <= 1'b0;
      candidate       <= '0;
    end else if (alloc_take || !candidate_valid) begin
      candidate_valid <= search_found;
      candidate       <= search_index;
    end
  end

  assign alloc_ready            = candidate_valid;
  assign alloc_ready_after_take = search_found;
  assign alloc_index            = candidate;

  // ----------------------------------------------------------------------
  // Remap memory
  // ----------------------------------------------------------------------

  // A lookup of the entry being written is not read and counts as a miss,
  // because the macro returns undefined data for that case.
  logic         collision;
  logic         collision_seen;
  logic [63:0]  read_data;
  logic [63:0]  write_data;

  assign collision  = write_enable && lookup_read_index == write_index;
  assign write_data = {38'd0, write_source, write_tag, write_requester_id};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      collision_seen <= 1'b0;
    end else if (lookup_read) begin
      collision_seen <= collision;
    end
  end

  sram_1r1w_64x64 u_table (
    .clk_read      (core_clk),
    .read_enable   (lookup_read && !collision),
    .read_address  (lookup_read_index),
    .read_data     (read_data),
    .clk_write     (core_clk),
    .write_enable  (write_enable),
    .write_address (write_index),
    .write_data    (write_data)
  );

  // The state of the entry that C1 looks up is registered, which keeps the
  // 64-way selects out of C1, so C1 sees it as it was a cycle earlier. The
  // entry read at C0 is watched until it reaches C1, and then while it
  // waits there. A free only comes from the header in C1, which no lookup
  // follows into C1 in the next cycle. An entry allocated in the cycle of
  // its read counts as not valid, and a lookup that is not live is dropped
  // at once, so a header that waits in C1 has an entry that was written
  // before it was read.
  logic [5:0]  watch_index;
  logic [5:0]  watched;
  logic        watch_valid;
  logic        watch_dead;

  assign watch_index = lookup_held ? watched : lookup_read_index;

  always_ff @(posedge core_clk) begin
    watched     <= watch_index;
    watch_valid <= entry_valid[watch_index];
    watch_dead  <= entry_timed_out[watch_index] || entry_orphan[watch_index];
  end

  assign lookup_valid        = watch_valid && !collision_seen;
  assign lookup_live         = lookup_valid && !watch_dead;
  assign lookup_requester_id = read_data[15:0];
  assign lookup_tag          = read_data[23:16];
  assign lookup_source       = read_data[25:24];

endmodule
