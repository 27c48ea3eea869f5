// ----------------------------------------------------------------------
// p2p_credits.sv: link and egress credits of one destination
// ----------------------------------------------------------------------

module p2p_credits (
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             port_reset,
  // From the partition
  input  logic [59:0]      fc_avail,
  input  logic [59:0]      fc_sent,
  input  logic             egress_credit,
  // Use by the issue unit
  input  logic             egress_used,
  input  logic [2:0]       issued_class,
  input  logic [4:0]       issued_credits,
  // Credit state for the next grant
  output logic             egress_ready,
  output logic [2:0]       header_one,
  output logic [2:0]       header_two,
  output logic [2:0][4:0]  data_room,
  // Non-posted headers, for the tag table
  output logic [7:0]       np_issued,
  output logic [7:0]       np_sent
);

  import bejar_pkg::*;

  // ----------------------------------------------------------------------
  // Egress buffer credits
  // ----------------------------------------------------------------------

  // Credits are held full while the partition is in reset, so that they
  // come back only when its reset level falls.
  logic [3:0]  egress_count;
  logic [3:0]  egress_count_next;

  assign egress_count_next = egress_count + 4'(egress_credit) - 4'(egress_used);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || port_reset) begin
      egress_count <= 4'(EGRESS_CREDITS);
      egress_ready <= 1'b1;
    end else begin
      egress_count <= egress_count_next;
      egress_ready <= egress_count_next != 4'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Link credits
  // ----------------------------------------------------------------------

  // The partition's snapshot gives limit less consumed and what it has
  // consumed from the egress stream. Their sum less what was issued here is
  // the room left at the top, and a stale snapshot only gives less room.
  // The room is kept as registered flags and low bits. The TLP in the issue
  // register is not in it yet and is taken off at the end: a header by the
  // choice of a flag, data credits in five bits.
  logic [59:0]       avail_in;
  logic [59:0]       sent_in;
  logic [2:0][7:0]   header_issued;
  logic [2:0][11:0]  data_issued;
  logic [2:0][4:0]   data_pending;
  logic [2:0][2:0]   header_above;
  logic [2:0]        data_none;
  logic [2:0]        data_wide;
  logic [2:0][4:0]   data_low;

  localparam int HEADER_LSB [3] = '{FC_PH_LSB, FC_NPH_LSB, FC_CPLH_LSB};
  localparam int DATA_LSB   [3] = '{FC_PD_LSB, FC_NPD_LSB, FC_CPLD_LSB};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      data_pending[k] = issued_class[k] ? issued_credits : 5'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    avail_in <= fc_avail;
    sent_in  <= fc_sent;
  end

  // The counts clear while the partition is in reset. The room follows a
  // cycle later, which only gives less room for that cycle. A negative
  // room, in the upper half of the counter range, counts as none.
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 3; k++) begin
      logic [7:0]   header_left;
      logic [11:0]  data_left;

      if (!core_reset_n || port_reset) begin
        header_issued[k] <= '0;
        data_issued[k]   <= '0;
      end else begin
        header_issued[k] <= header_issued[k] + 8'(issued_class[k]);
        data_issued[k]   <= data_issued[k] + 12'(data_pending[k]);
      end

      header_left = avail_in[HEADER_LSB[k] +: HDR_CREDIT_W] + sent_in[HEADER_LSB[k] +: HDR_CREDIT_W]
                    - header_issued[k] - 8'(issued_class[k]);
      data_left   = avail_in[DATA_LSB[k] +: DATA_CREDIT_W] + sent_in[DATA_LSB[k] +: DATA_CREDIT_W]
                    - data_issued[k] - 12'(data_pending[k]);
      for (int n = 0; n < 3; n++) begin
        header_above[k][n] <= !header_left[7] && header_left > 8'(n);
      end
      data_none[k] <= data_left[11];
      data_wide[k] <= |data_left[10:5];
      data_low[k]  <= data_left[4:0];
    end
  end

  // The issue count takes the header in the issue register as well
  assign np_issued = header_issued[CLS_NP] + 8'(issued_class[CLS_NP]);
  assign np_sent   = sent_in[FC_NPH_LSB +: HDR_CREDIT_W];

  // A room of 32 or more covers any TLP (16 credits at most) and the one
  // pending, so only the low bits are worked on
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      header_one[k] = issued_class[k] ? header_above[k][1] : header_above[k][0];
      header_two[k] = issued_class[k] ? header_above[k][2] : header_above[k][1];
      if (data_none[k]) begin
        data_room[k] = 5'd0;
      end else if (data_wide[k]) begin
        data_room[k] = 5'd31;
      end else if (data_low[k] < data_pending[k]) begin
        data_room[k] = 5'd0;
      end else begin
        data_room[k] = data_low[k] - data_pending[k];
      end
    end
  end

endmodule
