// ======================================================================
// prop_row_proof.sv  Sequencer sends propagation rows below 64
// ======================================================================

module prop_row_check (
  input  logic       clk,
  input  logic       rst,
  input  logic       cov_cmd_valid,
  input  logic [2:0] cov_cmd_op,
  input  logic [6:0] cov_cmd_row
);

  localparam logic [2:0] OP_PROP = 3'd3;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst);
`ifdef NO_VALID
    if (started && rst && cov_cmd_op == OP_PROP) assert (!cov_cmd_row[6]);
`else
    if (started && rst && cov_cmd_valid && cov_cmd_op == OP_PROP) assert (!cov_cmd_row[6]);
`endif
  end

endmodule

bind sequencer prop_row_check u_prop_row_check (
  .clk           (clk),
  .rst           (rst),
  .cov_cmd_valid (cov_cmd_valid),
  .cov_cmd_op    (cov_cmd_op),
  .cov_cmd_row   (cov_cmd_row)
);
