// ----------------------------------------------------------------------
// p2p_regs.sv: configuration registers and their broadcast
// ----------------------------------------------------------------------

module p2p_regs
  import bejar_pkg::*;
(
  input  logic          reg_clk,
  input  logic          rst_reg_n,
  input  logic          rst_core_n,
  input  logic [3:0]    port_reset_n,
  input  logic          scan_mode,
  // Register port
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_err,
  // Configuration bus
  output logic          cfg_req,
  output logic [4:0]    cfg_addr,
  output logic [31:0]   cfg_wdata,
  output logic          cfg_last,
  input  logic [3:0]    cfg_ack,
  input  logic [3:0]    cfg_need_replay,
  input  logic          core_cfg_ack,
  // Status and tag generation
  input  logic [3:0]    port_in_reset,
  output logic [1:0]    tag_gen,
  output logic          tag_gen_ready
);

  localparam logic [11:0] ADDR_ID          = 12'h100;
  localparam logic [11:0] ADDR_CPL_TIMEOUT = 12'h104;
  localparam logic [11:0] ADDR_STATUS      = 12'h108;
  localparam logic [31:0] ID_VALUE         = 32'h4250_0001;

  // ----------------------------------------------------------------------
  // Resets and synchronizers
  // ----------------------------------------------------------------------

  logic        register_reset_n;
  logic        core_reset_n;
  logic [3:0]  port_alive;
  logic [3:0]  port_running;
  logic        core_reset_seen;
  logic [3:0]  ack_sync;
  logic [3:0]  need_replay_sync;
  logic [3:0]  in_reset_sync;
  logic        core_ack_sync;

  reset_sync u_register_reset (
    .clk         (reg_clk),
    .reset_n_in  (rst_reg_n),
    .scan_mode   (scan_mode),
    .reset_n_out (register_reset_n)
  );

  reset_sync u_core_reset (
    .clk         (reg_clk),
    .reset_n_in  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port

    reset_sync u_port_reset (
      .clk         (reg_clk),
      .reset_n_in  (port_reset_n[p]),
      .scan_mode   (scan_mode),
      .reset_n_out (port_alive[p])
    );

    // The synchronizer's output falls with the raw reset, so the broadcast
    // logic takes it through two more stages
    sync_cell u_alive_sync (
      .clk (reg_clk),
      .d   (port_alive[p]),
      .q   (port_running[p])
    );

    sync_cell u_ack_sync (
      .clk (reg_clk),
      .d   (cfg_ack[p]),
      .q   (ack_sync[p])
    );

    sync_cell u_need_replay_sync (
      .clk (reg_clk),
      .d   (cfg_need_replay[p]),
      .q   (need_replay_sync[p])
    );

    sync_cell u_in_reset_sync (
      .clk (reg_clk),
      .d   (port_in_reset[p]),
      .q   (in_reset_sync[p])
    );

  end

  sync_cell u_core_ack_sync (
    .clk (reg_clk),
    .d   (core_cfg_ack),
    .q   (core_ack_sync)
  );

  // ----------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------

  logic         request;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_data;
  logic [1:0]   reset_held;
  logic         reset_entry;
  logic         armed;
  logic         port_hit;
  logic         id_hit;
  logic         timeout_hit;
  logic         status_hit;
  logic [1:0]   request_port;
  logic [2:0]   request_number;
  logic         request_error;
  logic         master_write;
  logic         write_busy;
  logic         accept;
  logic [31:0]  read_word;
  logic [31:0]  master_word;
  shadow_t [3:0] master;
  logic [23:0]  cpl_timeout;

  // Input register
  always_ff @(posedge reg_clk) begin
    request         <= reg_req;
    request_write   <= reg_we;
    request_address <= reg_addr;
    request_data    <= reg_wdata;
  end

  // A request seen in the first two cycles of the reset was in progress
  // when it began. It is dropped, and the next one is taken only after
  // reg_req has fallen. A request raised as the reset ends is served.
  always_ff @(posedge reg_clk) begin
    reset_held <= {reset_held[0], register_reset_n};
  end

  assign reset_entry = !register_reset_n && reset_held != 2'b00;

  always_ff @(posedge reg_clk) begin
    if (!request)
      armed <= 1'b1;
    else if (reset_entry || accept)
      armed <= 1'b0;
  end

  // Address decode
  assign request_port   = request_address[6:5];
  assign request_number = request_address[4:2];
  assign port_hit       = request_address[11:7] == 5'b0
                       && request_address[1:0] == 2'b0
                       && request_number != 3'd7;
  assign id_hit         = request_address == ADDR_ID;
  assign timeout_hit    = request_address == ADDR_CPL_TIMEOUT;
  assign status_hit     = request_address == ADDR_STATUS;

  assign request_error = request_write ? !(port_hit || timeout_hit)
                                       : !(port_hit || id_hit || timeout_hit || status_hit);
  assign master_write  = request_write && !request_error;

  // A write waits until the previous write has been broadcast
  assign accept = request
               && armed
               && register_reset_n
               && !(master_write && write_busy);

  // Read data
  always_comb begin
    read_word = 32'b0;
    if (port_hit)
      read_word = config_word(master[request_port], request_number);
    if (port_hit && request_number == CFG_ENGINE_ID)
      read_word[CFG_ENGINE_WRITTEN_BIT] = 1'b0;
    if (id_hit)
      read_word = ID_VALUE;
    if (timeout_hit)
      read_word = {8'b0, cpl_timeout};
    if (status_hit)
      read_word = {24'b0, in_reset_sync, 2'b0, tag_gen};
  end

  // Acknowledge
  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= 32'b0;
    end else begin
      reg_ack   <= accept;
      reg_err   <= accept && request_error;
      reg_rdata <= (accept && !request_write) ? read_word : 32'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Master copy
  // ----------------------------------------------------------------------

  // A write of ENGINE_ID also marks the ID as written until rst_reg_n. The
  // mark goes out with the ID, so replays carry it, and never reads back.
  always_comb begin
    master_word = request_data;
    if (request_number == CFG_ENGINE_ID)
      master_word[CFG_ENGINE_WRITTEN_BIT] = 1'b1;
  end

  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      master      <= '0;
      cpl_timeout <= CPL_TIMEOUT_RESET;
    end else if (accept && master_write) begin
      if (port_hit)
        master[request_port] <= config_update(master[request_port], request_number, master_word);
      else
        cpl_timeout <= request_data[CPL_TIMEOUT_W-1:0];
    end
  end

  // ----------------------------------------------------------------------
  // Tag generation
  // ----------------------------------------------------------------------

  logic core_reset_held;

  // core_reset_n falls with the raw reset at any time, so the edge is
  // found on a synchronized copy. The synchronizer holds it low for two
  // edges after the raw reset rises, so even a short pulse is seen.
  sync_cell u_core_reset_sync (
    .clk (reg_clk),
    .d   (core_reset_n),
    .q   (core_reset_seen)
  );

  always_ff @(posedge reg_clk) begin
    core_reset_held <= core_reset_seen;
  end

  always_ff @(posedge reg_clk) begin
    if (!register_reset_n)
      tag_gen <= 2'd0;
    else if (core_reset_held && !core_reset_seen)
      tag_gen <= tag_gen + 2'd1;
  end

  // The fabric's reset is taken from this level alone. It falls with
  // rst_core_n and rises two cycles after the generation has advanced, so
  // the new value is settled on core_clk before any request can be issued.
  assign tag_gen_ready = core_reset_n && (core_reset_held || scan_mode);

  // ----------------------------------------------------------------------
  // Broadcast
  // ----------------------------------------------------------------------

  logic        sending;
  logic        replaying;
  logic        replay_requested;
  logic        write_queued;
  logic [4:0]  write_address;
  logic        all_acked;
  logic        word_done;
  logic        replay_wanted;
  logic        start_write;
  logic        start_replay;
  logic        continue_replay;
  logic        send;
  logic [4:0]  next_address;
  logic [31:0] next_word;

  // Partitions in reset are not waited for. A running partition that
  // needs its table must take every word of the replay.
  assign all_acked = core_ack_sync == cfg_req
                  && ((ack_sync ^ {4{cfg_req}}) & port_running) == 4'b0;

  assign word_done     = sending && all_acked;
  assign replay_wanted = replay_requested || |(need_replay_sync & port_running);

  // Word selection
  assign start_write     = !sending && write_queued;
  assign start_replay    = !sending && !write_queued && replay_wanted;
  assign continue_replay = word_done && replaying && !cfg_last;
  assign send            = start_write || start_replay || continue_replay;

  always_comb begin
    if (start_write)
      next_address = write_address;
    else if (start_replay)
      next_address = 5'd0;
    else if (cfg_addr[2:0] == CFG_CONTROL)
      next_address = {cfg_addr[4:3] + 2'd1, CFG_MEM_BASE_LO};
    else
      next_address = cfg_addr + 5'd1;
  end

  always_comb begin
    if (next_address == CFG_CPL_TIMEOUT)
      next_word = {8'b0, cpl_timeout};
    else
      next_word = config_word(master[next_address[4:3]], next_address[2:0]);
  end

  // Host write queue
  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      write_busy    <= 1'b0;
      write_queued  <= 1'b0;
      write_address <= 5'd0;
    end else if (accept && master_write) begin
      write_busy    <= 1'b1;
      write_queued  <= 1'b1;
      write_address <= port_hit ? {request_port, request_number} : CFG_CPL_TIMEOUT;
    end else begin
      if (start_write)
        write_queued <= 1'b0;
      if (word_done && !replaying)
        write_busy <= 1'b0;
    end
  end

  // Sequencing
  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      sending          <= 1'b0;
      replaying        <= 1'b0;
      replay_requested <= 1'b1;
    end else if (send) begin
      sending   <= 1'b1;
      replaying <= !start_write;
      if (start_replay)
        replay_requested <= 1'b0;
    end else if (word_done) begin
      sending   <= 1'b0;
      replaying <= 1'b0;
    end
  end

  // Bus registers
  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      cfg_req   <= 1'b0;
      cfg_addr  <= 5'd0;
      cfg_wdata <= 32'b0;
      cfg_last  <= 1'b0;
    end else if (send) begin
      cfg_req   <= !cfg_req;
      cfg_addr  <= next_address;
      cfg_wdata <= next_word;
      cfg_last  <= !start_write && next_address == CFG_REPLAY_LAST;
    end
  end

endmodule
