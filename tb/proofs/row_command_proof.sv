// ======================================================================
// row_command_proof.sv  Propagation row of cov_array never exceeds 63
// ======================================================================

module row_command_check (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] state,
  input  logic       ready_q,
  input  logic [6:0] row_cmd_q,
  input  logic       cmd_valid,
  input  logic [2:0] cmd_op,
  input  logic [6:0] cmd_row
);

  localparam logic [2:0] OP_PROP      = 3'd3;
  localparam logic [3:0] PROP_COLUMN  = 4'd3;
  localparam logic [3:0] PROP_PASS    = 4'd8;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The sequencer sends a propagation row as {3'd0, target}
  always_comb begin
    if (!started) assume (!rst);
`ifndef FREE_ROW
    if (cmd_valid && cmd_op == OP_PROP) assume (!cmd_row[6]);
`endif
  end

  always_comb begin
    if (started && rst) begin
      if (ready_q) assert (state == 4'd0);
      if (state >= PROP_COLUMN && state <= PROP_PASS) assert (!row_cmd_q[6]);
    end
  end

endmodule

bind cov_array row_command_check u_row_command_check (
  .clk       (clk),
  .rst       (rst),
  .state     (state),
  .ready_q   (ready_q),
  .row_cmd_q (row_cmd_q),
  .cmd_valid (cmd_valid),
  .cmd_op    (cmd_op),
  .cmd_row   (cmd_row)
);

module row_command_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [6:0]  cmd_row,
  input  logic [6:0]  cmd_col,
  input  logic [23:0] cmd_coef_x,
  input  logic [23:0] cmd_coef_y,
  input  logic [23:0] cmd_coef_z,
  input  logic        cmd_unit,
  input  logic [31:0] cmd_value,
  input  logic [23:0] cmd_recip,
  input  logic [4:0]  cmd_nbits,
  input  logic [6:0]  cmd_shift,
  input  logic [1:0]  cmd_scale,
  output logic        cmd_ready
);

  cov_array #(.LANES(6)) u_cov_array (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_op     (cmd_op),
    .cmd_row    (cmd_row),
    .cmd_col    (cmd_col),
    .cmd_coef_x (cmd_coef_x),
    .cmd_coef_y (cmd_coef_y),
    .cmd_coef_z (cmd_coef_z),
    .cmd_unit   (cmd_unit),
    .cmd_value  (cmd_value),
    .cmd_recip  (cmd_recip),
    .cmd_nbits  (cmd_nbits),
    .cmd_shift  (cmd_shift),
    .cmd_scale  (cmd_scale),
    .gather_done  (),
    .pht_x        (),
    .pht_y        (),
    .pht_z        (),
    .pht_clk      (),
    .pht_res      (),
    .pht_nbits    (),
    .gain_valid   (),
    .gain_index   (),
    .gain_value   (),
    .write_full   (),
    .write_notlow ()
  );

endmodule
