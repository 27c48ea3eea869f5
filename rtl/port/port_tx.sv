// ----------------------------------------------------------------------
// port_tx.sv: transmit register, cut TLPs and link credits
// ----------------------------------------------------------------------

module port_tx (
  input  logic          pclk,
  input  logic          reset_n,
  input  logic          fifo_reset_n,
  input  logic          scan_en,
  // Egress FIFO
  input  logic          fifo_empty,
  input  logic [260:0]  fifo_data,
  output logic          fifo_read,
  // Controller
  output logic          tx_valid,
  input  logic          tx_ready,
  output logic [255:0]  tx_data,
  output logic          tx_sop,
  output logic          tx_eop,
  output logic          tx_abort,
  // Credit counts
  output logic [59:0]   consumed,
  output logic [59:0]   sent
);

  import bejar_pkg::*;

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  // Every cycle with tx_valid high hands a beat over. tx_ready is
  // registered first, so tx_valid is high in a cycle only if tx_ready was
  // high two cycles before.
  logic        tx_ready_seen;
  logic        tlp_open;
  logic        cut_pending;
  logic        send_fifo;
  logic        send_cut;
  logic        tx_header;
  logic        charge_link;
  logic        charge_sent;
  logic        refund_link;
  logic [1:0]  tx_class;
  logic [11:0] tx_data_credits;
  logic [9:0]  fifo_length;
  logic        data_clk;

  assign send_fifo = !fifo_empty & tx_ready_seen & !cut_pending;
  assign send_cut  = cut_pending & tx_ready_seen;
  assign fifo_read = send_fifo;

  always_ff @(posedge pclk) begin
    tx_ready_seen <= tx_ready;
  end

  clock_gate u_data_gate (
    .clk         (pclk),
    .enable      (send_fifo),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Data credits of a header, ceil(Length / 4), worked out as it loads
  assign fifo_length = fifo_data[9:0];

  always_ff @(posedge data_clk) begin
    tx_data         <= fifo_data[DATA_W-1:0];
    tx_class        <= fifo_data[CLS_LSB +: 2];
    tx_data_credits <= fifo_data[30] ? 12'(fifo_length[9:2]) + 12'(|fifo_length[1:0]) : 12'd0;
  end

  // A FIFO cleared by a core reset in the middle of a TLP leaves it open
  // on the link, so an empty beat with eop and abort ends it.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      tx_valid    <= 1'b0;
      tx_sop      <= 1'b0;
      tx_eop      <= 1'b0;
      tx_abort    <= 1'b0;
      tlp_open    <= 1'b0;
      cut_pending <= 1'b0;
      tx_header   <= 1'b0;
      charge_link <= 1'b0;
      charge_sent <= 1'b0;
      refund_link <= 1'b0;
    end else begin
      tx_valid <= send_fifo | send_cut;

      // Credit actions of the beat that loads
      tx_header   <= send_fifo & fifo_data[SOP_BIT];
      charge_sent <= send_fifo & fifo_data[EOP_BIT];
      charge_link <= send_fifo & fifo_data[SOP_BIT] & !(fifo_data[EOP_BIT] & fifo_data[ABORT_BIT]);
      refund_link <= (send_fifo & !fifo_data[SOP_BIT] & fifo_data[EOP_BIT] & fifo_data[ABORT_BIT]) | send_cut;

      if (send_fifo) begin
        tx_sop   <= fifo_data[SOP_BIT];
        tx_eop   <= fifo_data[EOP_BIT];
        tx_abort <= fifo_data[ABORT_BIT];
        tlp_open <= !fifo_data[EOP_BIT];
      end else if (send_cut) begin
        tx_sop   <= 1'b0;
        tx_eop   <= 1'b1;
        tx_abort <= 1'b1;
        tlp_open <= 1'b0;
      end
      cut_pending <= (cut_pending & !send_cut) | (!fifo_reset_n & tlp_open & !send_cut);
    end
  end

  // ----------------------------------------------------------------------
  // Link credits
  // ----------------------------------------------------------------------

  // Header and data credits placed in the fields of a TLP's class
  function automatic logic [59:0] class_credits(input logic [1:0] tlp_class, input logic [7:0] headers,
                                                input logic [11:0] data);
    class_credits = '0;
    case (tlp_class)
      CLS_P: begin
        class_credits[FC_PH_LSB   +: HDR_CREDIT_W]  = headers;
        class_credits[FC_PD_LSB   +: DATA_CREDIT_W] = data;
      end
      CLS_NP: begin
        class_credits[FC_NPH_LSB  +: HDR_CREDIT_W]  = headers;
        class_credits[FC_NPD_LSB  +: DATA_CREDIT_W] = data;
      end
      default: begin
        class_credits[FC_CPLH_LSB +: HDR_CREDIT_W]  = headers;
        class_credits[FC_CPLD_LSB +: DATA_CREDIT_W] = data;
      end
    endcase
  endfunction

  // Each counter of the layout wraps on its own
  function automatic logic [59:0] credit_add(input logic [59:0] count, input logic [59:0] step);
    credit_add[FC_PH_LSB   +: HDR_CREDIT_W]  = count[FC_PH_LSB   +: HDR_CREDIT_W]  + step[FC_PH_LSB   +: HDR_CREDIT_W];
    credit_add[FC_PD_LSB   +: DATA_CREDIT_W] = count[FC_PD_LSB   +: DATA_CREDIT_W] + step[FC_PD_LSB   +: DATA_CREDIT_W];
    credit_add[FC_NPH_LSB  +: HDR_CREDIT_W]  = count[FC_NPH_LSB  +: HDR_CREDIT_W]  + step[FC_NPH_LSB  +: HDR_CREDIT_W];
    credit_add[FC_NPD_LSB  +: DATA_CREDIT_W] = count[FC_NPD_LSB  +: DATA_CREDIT_W] + step[FC_NPD_LSB  +: DATA_CREDIT_W];
    credit_add[FC_CPLH_LSB +: HDR_CREDIT_W]  = count[FC_CPLH_LSB +: HDR_CREDIT_W]  + step[FC_CPLH_LSB +: HDR_CREDIT_W];
    credit_add[FC_CPLD_LSB +: DATA_CREDIT_W] = count[FC_CPLD_LSB +: DATA_CREDIT_W] + step[FC_CPLD_LSB +: DATA_CREDIT_W];
  endfunction

  logic [59:0]  charge;
  logic [59:0]  refund;
  logic [59:0]  sent_step;
  logic [59:0]  link_step;
  logic [1:0]   open_class;
  logic [11:0]  open_data;

  assign charge = class_credits(tx_class, 8'd1, tx_data_credits);

  // The TLP on the link, kept for its last beat
  always_ff @(posedge pclk) begin
    if (tx_header) begin
      open_class <= tx_class;
      open_data  <= tx_data_credits;
    end
  end

  assign refund = class_credits(open_class, 8'hFF, -open_data);

  // A header-only TLP's credits are not yet in open_class and open_data
  assign sent_step = class_credits(tx_header ? tx_class : open_class, 8'd1,
                                   tx_header ? tx_data_credits : open_data);

  // A TLP charges the link count as its header leaves and the sent count
  // as its last beat leaves, because the top ages a request only once it
  // has left whole. A nullified TLP gives its credits back to the link
  // count as its abort beat leaves, because the link partner returns none
  // for it, but it enters the sent count, because the top counted it as
  // issued. A nullified header-only TLP leaves the link count as it was.
  // A cut TLP is refunded by its empty abort beat and never enters the
  // sent count.
  always_comb begin
    link_step = '0;
    if (charge_link) begin
      link_step = charge;
    end else if (refund_link) begin
      link_step = refund;
    end
  end

  // Link count, kept through a core reset
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      consumed <= '0;
    end else begin
      consumed <= credit_add(consumed, link_step);
    end
  end

  // Sent count, cleared with the FIFO
  always_ff @(posedge pclk) begin
    if (!fifo_reset_n) begin
      sent <= '0;
    end else if (charge_sent) begin
      sent <= credit_add(sent, sent_step);
    end
  end

endmodule
