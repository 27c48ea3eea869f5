// ----------------------------------------------------------------------
// port_decode.sv: header decode, routing and non-posted admission
// ----------------------------------------------------------------------

module port_decode (
  input  logic                          pclk,
  input  logic                          reset_n,
  input  logic                          fifo_reset_n,
  input  logic                          scan_en,
  input  logic [1:0]                    own_port,
  input  bejar_pkg::shadow_t [3:0]      shadow,
  // Beat from receive
  input  logic                          beat_valid,
  input  logic [255:0]                  beat_data,
  input  logic                          beat_sop,
  input  logic                          beat_eop,
  input  logic                          beat_last,
  input  logic                          beat_abort,
  input  logic                          beat_drop,
  input  logic                          beat_malformed,
  input  logic                          skid_valid,
  input  logic                          skid_load,
  output logic                          advance,
  // Ingress FIFO
  output logic                          fifo_write,
  output logic [263:0]                  fifo_word,
  input  logic                          fifo_full,
  // Host path
  output logic                          host_push,
  output logic [255:0]                  host_push_data,
  output logic                          host_push_sop,
  output logic                          host_push_eop,
  input  logic                          host_space,
  input  logic                          host_np_ok,
  // Admission
  input  logic [3:0][3:0]               credit_returned,
  output logic                          rx_np_ok
);

  import bejar_pkg::*;

  // A non-posted hit takes its admission credit as it leaves stage 2.
  // When rx_np_ok falls at an edge, at most four more non-posted headers
  // can still leave stage 2: those in the input register, the skid and
  // both stages, or three of them and one the controller presents in its
  // reaction cycle while the skid is empty. The free count can drop by one
  // per edge, so rx_np_ok is kept high only while every destination keeps
  // at least five free credits after the edge.
  localparam int NP_OK_FREE = 5;

  // ----------------------------------------------------------------------
  // Stage 1: type decode and split address compare
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [255:0]  data;
    logic          sop;
    logic          eop;
    logic          last;
    logic          aborted;
    logic          drop;
    logic          malformed;
    logic          by_address;
    logic          completion;
    logic [1:0]    request_class;
    logic [3:0]    base_high_greater;
    logic [3:0]    base_high_equal;
    logic [3:0]    base_low_reached;
    logic [3:0]    limit_high_less;
    logic [3:0]    limit_high_equal;
    logic [3:0]    limit_low_reached;
    logic [3:0]    window_enabled;
    logic [3:0]    bus_hit;
    logic          engine_hit;
  } stage1_t;

  stage1_t      fresh;
  logic [15:0]  own_engine_id;
  logic         own_engine_written;
  logic [2:0]   format;
  logic [4:0]   tlp_type;
  logic         memory_type;
  logic         atomic_type;
  logic [43:0]  address;
  logic [7:0]   requester_bus;
  logic [15:0]  requester_id;

  assign format   = beat_data[31:29];
  assign tlp_type = beat_data[28:24];

  assign memory_type = (tlp_type == 5'b00000) & !format[2];
  assign atomic_type = (tlp_type == 5'b01100 | tlp_type == 5'b01101 | tlp_type == 5'b01110)
                     & (format[2:1] == 2'b01);

  // 4DW headers carry address bits 63:32 in DW2, 3DW headers leave them 0
  assign address       = format[0] ? {beat_data[95:64], beat_data[127:116]}
                                   : {32'd0, beat_data[95:84]};
  assign requester_id  = beat_data[95:80];
  assign requester_bus = beat_data[95:88];

  // The own engine ID is copied from its shadow a cycle later, so that the
  // compare below does not wait on the port number select. Shadow writes
  // come many cycles apart, so a header that sees the old ID in the cycle
  // after an ENGINE_ID write still sees the whole configuration before it.
  always_ff @(posedge pclk) begin
    own_engine_id      <= shadow[own_port].engine_id;
    own_engine_written <= shadow[own_port].engine_id_written;
  end

  // The 44-bit compares are split in halves of 22 bits across the stages.
  // Every term taken from the shadows is sampled here, as the beat enters
  // stage 1 or the skid, so a header held in either keeps one configuration.
  always_comb begin
    fresh.data          = beat_data;
    fresh.sop           = beat_sop;
    fresh.eop           = beat_eop;
    fresh.last          = beat_last;
    fresh.aborted       = beat_abort;
    fresh.drop          = beat_drop;
    fresh.malformed     = beat_malformed;
    fresh.by_address    = memory_type | atomic_type;
    fresh.completion    = (tlp_type[4:1] == 4'b0101) & (format == 3'b000 | format == 3'b010);
    fresh.request_class = (memory_type & format[1]) ? CLS_P : CLS_NP;
    for (int port = 0; port < 4; port++) begin
      fresh.base_high_greater[port] = address[43:22] >  shadow[port].base[43:22];
      fresh.base_high_equal[port]   = address[43:22] == shadow[port].base[43:22];
      fresh.base_low_reached[port]  = address[21:0]  >= shadow[port].base[21:0];
      fresh.limit_high_less[port]   = address[43:22] <  shadow[port].limit[43:22];
      fresh.limit_high_equal[port]  = address[43:22] == shadow[port].limit[43:22];
      fresh.limit_low_reached[port] = address[21:0]  <= shadow[port].limit[21:0];
      fresh.window_enabled[port]    = shadow[port].window_enable;
      fresh.bus_hit[port]           = shadow[port].bus_enable
                                    & (requester_bus >= shadow[port].secondary)
                                    & (requester_bus <= shadow[port].subordinate)
                                    & (own_port != 2'(port));
    end
    // Lookup waits for the first ENGINE_ID write, so that the reset value
    // never catches completions to the host
    fresh.engine_hit = (requester_id == own_engine_id) & own_engine_written;
  end

  // Skid entry, filled while stage 1 is held
  stage1_t  skid;
  logic     skid_clk;

  clock_gate u_skid_gate (
    .clk         (pclk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= fresh;
  end

  // Stage 1 register
  stage1_t  stage1;
  logic     stage1_valid;
  logic     stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (pclk),
    .enable      (advance & (skid_valid | beat_valid)),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1 <= skid_valid ? skid : fresh;
  end

  // ----------------------------------------------------------------------
  // Stage 2: route
  // ----------------------------------------------------------------------

  logic [3:0]  window_hit;
  logic        window_any;
  logic [1:0]  window_port;
  logic        bus_any;
  logic [1:0]  bus_port;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      window_hit[port] = stage1.window_enabled[port]
                       & (stage1.base_high_greater[port] | (stage1.base_high_equal[port]  & stage1.base_low_reached[port]))
                       & (stage1.limit_high_less[port]   | (stage1.limit_high_equal[port] & stage1.limit_low_reached[port]))
                       & (own_port != 2'(port));
    end
  end

  // Lowest port number wins
  always_comb begin
    window_port = 2'd0;
    bus_port    = 2'd0;
    for (int port = 3; port >= 0; port--) begin
      if (window_hit[port]) begin
        window_port = 2'(port);
      end
      if (stage1.bus_hit[port]) begin
        bus_port = 2'(port);
      end
    end
  end

  assign window_any = |window_hit;
  assign bus_any    = |stage1.bus_hit;

  // Route of the TLP whose header passes now, then of its payload beats
  logic        header_peer;
  logic [1:0]  header_dest;
  logic [1:0]  header_class;
  logic        header_lookup;

  logic        route_peer;
  logic [1:0]  route_dest;
  logic [1:0]  route_class;
  logic        route_lookup;

  logic        beat_peer;
  logic [1:0]  beat_dest;
  logic [1:0]  beat_class;
  logic        beat_lookup;

  always_comb begin
    header_peer   = 1'b0;
    header_dest   = 2'd0;
    header_class  = CLS_CPL;
    header_lookup = 1'b0;
    if (!stage1.malformed) begin
      if (stage1.by_address & window_any) begin
        header_peer  = 1'b1;
        header_dest  = window_port;
        header_class = stage1.request_class;
      end else if (stage1.completion & stage1.engine_hit) begin
        header_peer   = 1'b1;
        header_lookup = 1'b1;
      end else if (stage1.completion & bus_any) begin
        header_peer = 1'b1;
        header_dest = bus_port;
      end
    end
  end

  assign beat_peer   = stage1.sop ? header_peer   : route_peer;
  assign beat_dest   = stage1.sop ? header_dest   : route_dest;
  assign beat_class  = stage1.sop ? header_class  : route_class;
  assign beat_lookup = stage1.sop ? header_lookup : route_lookup;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      route_peer   <= 1'b0;
      route_dest   <= 2'd0;
      route_class  <= CLS_P;
      route_lookup <= 1'b0;
    end else if (advance & stage1_valid & stage1.sop) begin
      route_peer   <= header_peer;
      route_dest   <= header_dest;
      route_class  <= header_class;
      route_lookup <= header_lookup;
    end
  end

  logic          stage2_valid;
  logic [255:0]  stage2_data;
  logic          stage2_sop;
  logic          stage2_eop;
  logic          stage2_last;
  logic          stage2_abort;
  logic          stage2_drop;
  logic          stage2_peer;
  logic [1:0]    stage2_dest;
  logic [1:0]    stage2_class;
  logic          stage2_lookup;
  logic          stage2_clk;

  clock_gate u_stage2_gate (
    .clk         (pclk),
    .enable      (advance & stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data   <= stage1.data;
    stage2_sop    <= stage1.sop;
    stage2_eop    <= stage1.eop;
    stage2_last   <= stage1.last;
    stage2_abort  <= stage1.aborted;
    stage2_drop   <= stage1.drop;
    stage2_peer   <= beat_peer;
    stage2_dest   <= beat_dest;
    stage2_class  <= beat_class;
    stage2_lookup <= beat_lookup;
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= skid_valid | beat_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2 output
  // ----------------------------------------------------------------------

  logic        peer_open;
  logic        peer_cut;
  logic        cut_now;
  logic        discard;
  logic        header_cut;
  logic        non_posted;
  logic [3:0]  admit_ok;
  logic        peer_go;
  logic        stage2_go;

  // While the core side resets, peer beats are dropped instead of held, so
  // host-bound TLPs behind them still drain. The rest of a peer TLP cut this
  // way is dropped too, even after the reset has ended.
  assign cut_now    = !fifo_reset_n | (!stage2_sop & peer_cut);
  assign discard    = stage2_drop | cut_now;

  // A request without data that is cut at its header leaves with abort on
  // that beat, and the top drops it before any queue, so no credit would
  // come back. It neither takes a credit nor waits for one.
  assign header_cut = stage2_abort & !stage2_data[HDR_FMT_DATA_BIT];
  assign non_posted = stage2_sop & (stage2_class == CLS_NP) & !header_cut;

  assign peer_go    = discard | (!fifo_full & (!non_posted | admit_ok[stage2_dest]));
  assign stage2_go  = stage2_peer ? peer_go : host_space;
  assign advance    = !stage2_valid | stage2_go;

  assign fifo_write = stage2_valid & stage2_peer & !discard & !fifo_full & (!non_posted | admit_ok[stage2_dest]);
  assign host_push  = stage2_valid & !stage2_peer & host_space;

  always_comb begin
    fifo_word                = '0;
    fifo_word[DATA_W-1:0]    = stage2_data;
    fifo_word[SOP_BIT]       = stage2_sop;
    fifo_word[EOP_BIT]       = stage2_last;
    fifo_word[ABORT_BIT]     = stage2_abort;
    fifo_word[CLS_LSB +: 2]  = stage2_class;
    fifo_word[DEST_LSB +: 2] = stage2_dest;
    fifo_word[LOOKUP_BIT]    = stage2_lookup;
  end

  assign host_push_data = stage2_data;
  assign host_push_sop  = stage2_sop;
  assign host_push_eop  = stage2_eop;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      peer_open <= 1'b0;
      peer_cut  <= 1'b0;
    end else begin
      if (stage2_valid & stage2_peer & stage2_go) begin
        if (stage2_sop) begin
          peer_open <= !stage2_eop;
          peer_cut  <= cut_now & !stage2_eop;
        end else if (stage2_eop) begin
          peer_open <= 1'b0;
          peer_cut  <= 1'b0;
        end else begin
          peer_cut  <= peer_cut | cut_now;
        end
      end else if (!fifo_reset_n & peer_open) begin
        peer_cut <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Admission credits and rx_np_ok
  // ----------------------------------------------------------------------

  logic [3:0][3:0]  taken;
  logic [3:0][3:0]  taken_next;
  logic [3:0][3:0]  outstanding_next;
  logic             host_np_ok_seen;
  logic             credits_ok;

  always_comb begin
    credits_ok = 1'b1;
    for (int port = 0; port < 4; port++) begin
      taken_next[port]       = taken[port] + {3'd0, fifo_write & non_posted & (stage2_dest == 2'(port))};
      outstanding_next[port] = taken_next[port] - credit_returned[port];
      credits_ok             = credits_ok & (outstanding_next[port] <= 4'(ADMIT_CREDITS - NP_OK_FREE));
    end
  end

  always_ff @(posedge pclk) begin
    host_np_ok_seen <= host_np_ok;
  end

  // admit_ok uses the returned count of this edge, never a later one, so
  // it can only understate the free credits.
  always_ff @(posedge pclk) begin
    if (!fifo_reset_n) begin
      taken <= '0;
      for (int port = 0; port < 4; port++) begin
        admit_ok[port] <= 1'b1;
      end
    end else begin
      taken <= taken_next;
      for (int port = 0; port < 4; port++) begin
        admit_ok[port] <= outstanding_next[port] < 4'(ADMIT_CREDITS);
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      rx_np_ok <= 1'b0;
    end else begin
      rx_np_ok <= credits_ok & host_np_ok_seen;
    end
  end

endmodule
