// ----------------------------------------------------------------------
// p2p_dest.sv: queues, ordering and issue of one destination
// ----------------------------------------------------------------------

module p2p_dest #(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic               core_clk,
  input  logic               core_reset_n,
  input  logic               scan_en,
  input  logic [3:0]         port_reset,
  input  logic [3:0]         port_reset_next,
  input  logic [15:0]        engine_id,
  input  logic [1:0]         tag_gen,
  // C2 of every source
  input  logic [3:0]         source_valid,
  input  logic [3:0]         source_sop,
  input  logic [3:0]         source_abort,
  input  logic [3:0][1:0]    source_dest,
  input  logic [3:0][1:0]    source_cls,
  input  logic [3:0][3:0]    source_beats,
  input  logic [3:0][255:0]  source_data,
  output logic [3:0]         source_accept,
  // Headers entering C2 of every source
  input  logic [3:0]         next_valid,
  input  logic [3:0][1:0]    next_dest,
  input  logic [3:0][1:0]    next_cls,
  input  logic [3:0][3:0]    next_beats,
  input  logic [3:0]         next_load,
  // Data beats at C1 of every source
  input  logic [3:0]         flight_valid,
  input  logic [3:0][1:0]    flight_dest,
  input  logic [3:0][1:0]    flight_cls,
  // Partition
  output logic               egress_valid,
  output logic [287:0]       egress_beat,
  input  logic               egress_credit,
  input  logic [59:0]        egress_fc_avail,
  input  logic [59:0]        egress_fc_sent,
  output logic [3:0]         np_credit,
  // Tag table of this port
  input  logic               alloc_ready,
  input  logic               alloc_ready_after_take,
  input  logic [5:0]         alloc_index,
  output logic               alloc_take,
  output logic [1:0]         alloc_source,
  output logic               tag_write,
  output logic [5:0]         tag_write_index,
  output logic [15:0]        tag_write_requester_id,
  output logic [7:0]         tag_write_tag,
  output logic [1:0]         tag_write_source,
  output logic               abort_free,
  output logic [5:0]         abort_index,
  output logic [7:0]         np_issued,
  output logic [7:0]         np_sent,
  // Unsupported Request completions to this port's ingress
  output logic               reject_valid,
  input  logic               reject_ready,
  output logic [127:0]       reject_header,
  output logic [1:0]         reject_dest
);

  function automatic int slot_port(int slot);
    return (slot < int'(PORT)) ? slot : slot + 1;
  endfunction

  // ----------------------------------------------------------------------
  // Start of a source's reset
  // ----------------------------------------------------------------------

  // Each destination keeps its own copy of the first cycle of every port's
  // reset, which flushes queues here, to keep the load of one register low.
  logic [3:0]  port_reset_start;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      port_reset_start <= '0;
    end else begin
      port_reset_start <= port_reset_next & ~port_reset;
    end
  end

  // ----------------------------------------------------------------------
  // Sources by slot
  // ----------------------------------------------------------------------

  logic [2:0]         slot_valid;
  logic [2:0]         slot_sop;
  logic [2:0]         slot_abort;
  logic [2:0][1:0]    slot_dest;
  logic [2:0][1:0]    slot_cls;
  logic [2:0][3:0]    slot_beats;
  logic [2:0][255:0]  slot_data;
  logic [2:0][127:0]  slot_header;
  logic [2:0]         slot_accept;
  logic [2:0]         slot_next_valid;
  logic [2:0][1:0]    slot_next_dest;
  logic [2:0][1:0]    slot_next_cls;
  logic [2:0][3:0]    slot_next_beats;
  logic [2:0]         slot_next_load;
  logic [2:0]         slot_flight_valid;
  logic [2:0][1:0]    slot_flight_dest;
  logic [2:0][1:0]    slot_flight_cls;
  logic [2:0]         slot_start;
  logic [8:0]         data_flight;
  logic [2:0]         slot_np_credit;

  always_comb begin
    source_accept = '0;
    np_credit     = '0;
    for (int i = 0; i < 3; i++) begin
      slot_valid[i] = source_valid[slot_port(i)];
      slot_sop[i]   = source_sop[slot_port(i)];
      slot_abort[i] = source_abort[slot_port(i)];
      slot_dest[i]  = source_dest[slot_port(i)];
      slot_cls[i]   = source_cls[slot_port(i)];
      slot_beats[i] = source_beats[slot_port(i)];
      slot_data[i]  = source_data[slot_port(i)];

      slot_header[i] = source_data[slot_port(i)][127:0];

      slot_next_valid[i] = next_valid[slot_port(i)];
      slot_next_dest[i]  = next_dest[slot_port(i)];
      slot_next_cls[i]   = next_cls[slot_port(i)];
      slot_next_beats[i] = next_beats[slot_port(i)];
      slot_next_load[i]  = next_load[slot_port(i)];

      slot_flight_valid[i] = flight_valid[slot_port(i)];
      slot_flight_dest[i]  = flight_dest[slot_port(i)];
      slot_flight_cls[i]   = flight_cls[slot_port(i)];
      slot_start[i]        = port_reset_start[slot_port(i)];

      source_accept[slot_port(i)] = slot_accept[i];
      np_credit[slot_port(i)]     = slot_np_credit[i];

      for (int c = 0; c < 3; c++) begin
        data_flight[3 * i + c] =
            (flight_valid[slot_port(i)] && flight_dest[slot_port(i)] == PORT
             && flight_cls[slot_port(i)] == 2'(c))
         || (source_valid[slot_port(i)] && !source_sop[slot_port(i)]
             && source_dest[slot_port(i)] == PORT && source_cls[slot_port(i)] == 2'(c));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Write crossbar
  // ----------------------------------------------------------------------

  logic             header_write;
  logic [2:0]       header_slot;
  logic [8:0]       header_queue;
  logic [127:0]     header_word;
  logic [5:0]       header_write_address;
  logic             data_write;
  logic [2:0]       data_slot;
  logic [8:0]       data_queue;
  logic [255:0]     data_word;
  logic [6:0]       data_write_address;
  logic [8:0]       header_space;
  logic [8:0]       header_space_two;
  logic [8:0][4:0]  data_free;

  p2p_xbar #(.PORT(PORT)) u_xbar (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .source_start     (slot_start),
    .in_valid         (slot_valid),
    .in_sop           (slot_sop),
    .in_dest          (slot_dest),
    .in_cls           (slot_cls),
    .in_beats         (slot_beats),
    .in_data          (slot_data),
    .in_accept        (slot_accept),
    .next_valid       (slot_next_valid),
    .next_dest        (slot_next_dest),
    .next_cls         (slot_next_cls),
    .next_beats       (slot_next_beats),
    .next_load        (slot_next_load),
    .flight_valid     (slot_flight_valid),
    .flight_dest      (slot_flight_dest),
    .flight_cls       (slot_flight_cls),
    .header_space     (header_space),
    .header_space_two (header_space_two),
    .data_free        (data_free),
    .header_write     (header_write),
    .header_slot      (header_slot),
    .header_queue     (header_queue),
    .header_word      (header_word),
    .data_write       (data_write),
    .data_slot        (data_slot),
    .data_queue       (data_queue),
    .data_word        (data_word)
  );

  // ----------------------------------------------------------------------
  // Queues
  // ----------------------------------------------------------------------

  logic [8:0]       grant;
  logic             refill_read;
  logic [5:0]       refill_address;
  logic [127:0]     refill_data;
  logic [127:0]     issue_header;
  logic [8:0]       head_present;
  logic [8:0]       next_present;
  logic [8:0]       head_stale;
  logic [8:0]       next_stale;
  logic [8:0][4:0]  head_credits;
  logic [8:0][4:0]  next_credits;
  logic [8:0]       head_blocked;
  logic [8:0]       next_blocked;
  logic [8:0]       data_available;
  logic [8:0]       stream_queue;
  logic [4:0]       stream_credits;
  logic [8:0]       stream_pop;
  logic             stream_available;
  logic [6:0]       stream_address;
  logic             stream_abort;
  logic             data_read;
  logic [255:0]     data_read_word;

  p2p_queues u_queues (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .scan_en              (scan_en),
    .port_start           (port_reset_start[PORT]),
    .source_start         (slot_start),
    .slot_cls             (slot_cls),
    .slot_beats           (slot_beats),
    .slot_abort           (slot_abort),
    .slot_header          (slot_header),
    .header_slot          (header_slot),
    .header_in            (header_queue),
    .header_word          (header_word),
    .header_write_address (header_write_address),
    .data_slot            (data_slot),
    .data_in              (data_queue),
    .data_write_address   (data_write_address),
    .header_space         (header_space),
    .header_space_two     (header_space_two),
    .data_free            (data_free),
    .grant                (grant),
    .refill_read          (refill_read),
    .refill_address       (refill_address),
    .refill_data          (refill_data),
    .issue_header         (issue_header),
    .head_present         (head_present),
    .next_present         (next_present),
    .head_stale           (head_stale),
    .next_stale           (next_stale),
    .head_credits         (head_credits),
    .next_credits         (next_credits),
    .head_blocked         (head_blocked),
    .next_blocked         (next_blocked),
    .data_available       (data_available),
    .stream_queue         (stream_queue),
    .stream_credits       (stream_credits),
    .stream_pop           (stream_pop),
    .stream_available     (stream_available),
    .stream_address       (stream_address),
    .stream_abort         (stream_abort)
  );

  // ----------------------------------------------------------------------
  // Header and data memories
  // ----------------------------------------------------------------------

  for (genvar half = 0; half < 2; half++) begin : g_header_memory
    sram_1r1w_64x64 u_header (
      .clk_read      (core_clk),
      .read_enable   (refill_read),
      .read_address  (refill_address),
      .read_data     (refill_data[64 * half +: 64]),
      .clk_write     (core_clk),
      .write_enable  (header_write),
      .write_address (header_write_address),
      .write_data    (header_word[64 * half +: 64])
    );
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_data_memory
    sram_1r1w_128x64 u_data (
      .clk_read      (core_clk),
      .read_enable   (data_read),
      .read_address  (stream_address),
      .read_data     (data_read_word[64 * quarter +: 64]),
      .clk_write     (core_clk),
      .write_enable  (data_write),
      .write_address (data_write_address),
      .write_data    (data_word[64 * quarter +: 64])
    );
  end

  // ----------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------

  logic             egress_used;
  logic [2:0]       issued_class;
  logic [4:0]       issued_credits;
  logic             egress_ready;
  logic [2:0]       header_one;
  logic [2:0]       header_two;
  logic [2:0][4:0]  data_room;

  p2p_credits u_credits (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .port_reset     (port_reset[PORT]),
    .fc_avail       (egress_fc_avail),
    .fc_sent        (egress_fc_sent),
    .egress_credit  (egress_credit),
    .egress_used    (egress_used),
    .issued_class   (issued_class),
    .issued_credits (issued_credits),
    .egress_ready   (egress_ready),
    .header_one     (header_one),
    .header_two     (header_two),
    .data_room      (data_room),
    .np_issued      (np_issued),
    .np_sent        (np_sent)
  );

  // ----------------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------------

  logic          reject_load;
  logic [127:0]  reject_request;
  logic [1:0]    reject_source;

  p2p_issue #(.PORT(PORT)) u_issue (
    .core_clk               (core_clk),
    .core_reset_n           (core_reset_n),
    .scan_en                (scan_en),
    .port_reset             (port_reset),
    .port_reset_next        (port_reset_next),
    .port_reset_start       (port_reset_start),
    .engine_id              (engine_id),
    .tag_gen                (tag_gen),
    .head_present           (head_present),
    .next_present           (next_present),
    .head_stale             (head_stale),
    .next_stale             (next_stale),
    .head_credits           (head_credits),
    .next_credits           (next_credits),
    .head_blocked           (head_blocked),
    .next_blocked           (next_blocked),
    .data_available         (data_available),
    .data_flight            (data_flight),
    .issue_header           (issue_header),
    .grant                  (grant),
    .stream_queue           (stream_queue),
    .stream_credits         (stream_credits),
    .stream_available       (stream_available),
    .stream_abort           (stream_abort),
    .stream_pop             (stream_pop),
    .data_read              (data_read),
    .data_word              (data_read_word),
    .egress_ready           (egress_ready),
    .header_one             (header_one),
    .header_two             (header_two),
    .data_room              (data_room),
    .egress_used            (egress_used),
    .issued_class           (issued_class),
    .issued_credits         (issued_credits),
    .alloc_ready            (alloc_ready),
    .alloc_ready_after_take (alloc_ready_after_take),
    .alloc_index            (alloc_index),
    .alloc_take             (alloc_take),
    .alloc_source           (alloc_source),
    .tag_write              (tag_write),
    .tag_write_index        (tag_write_index),
    .tag_write_requester_id (tag_write_requester_id),
    .tag_write_tag          (tag_write_tag),
    .tag_write_source       (tag_write_source),
    .abort_free             (abort_free),
    .abort_index            (abort_index),
    .reject_valid           (reject_valid),
    .reject_load            (reject_load),
    .reject_request         (reject_request),
    .reject_source          (reject_source),
    .np_credit              (slot_np_credit),
    .egress_valid           (egress_valid),
    .egress_beat            (egress_beat)
  );

  p2p_reject u_reject (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .engine_id      (engine_id),
    .load           (reject_load),
    .request        (reject_request),
    .request_source (reject_source),
    .reject_valid   (reject_valid),
    .reject_ready   (reject_ready),
    .reject_header  (reject_header),
    .reject_dest    (reject_dest)
  );

endmodule
