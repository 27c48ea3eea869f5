// ----------------------------------------------------------------------
// reset_sync.sv: reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------

module reset_sync (
  input  logic  clk,
  input  logic  reset_n_in,
  input  logic  scan_mode,
  output logic  reset_n_out
);

  logic  first_stage;
  logic  second_stage;

  // Release two edges after the input rises
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In scan mode the raw reset drives the domain, so that test controls it.
  // A low input has already cleared both stages, so an OR serves as the
  // bypass, and with scan_mode low the raw reset reaches the output only
  // through the stages' clears.
  assign reset_n_out = second_stage | (scan_mode & reset_n_in);

endmodule
