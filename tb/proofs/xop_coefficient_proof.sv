// ======================================================================
// xop_coefficient_proof.sv  Propagation coefficient unchanged until used
// ======================================================================

// cov_array stays busy for the first BUSY_CYCLES cycles after it accepts
// a propagation command
module prop_busy_check #(
  parameter int BUSY_CYCLES = 12
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       accept,
  input  logic [2:0] cmd_op,
  input  logic       ready_q,
  input  logic [3:0] state,
  input  logic [6:0] left_q
);

  localparam logic [2:0] OP_PROP = 3'd3;

  logic       started = 1'b0;
  logic [5:0] busy_left = 6'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // A main reset clears cov_array and the sequencer together
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      busy_left <= 6'd0;
`ifdef ANY_OP
    end else if (accept) begin
`else
    end else if (accept && cmd_op == OP_PROP) begin
`endif
      busy_left <= 6'(BUSY_CYCLES);
    end else if (busy_left != 6'd0) begin
      busy_left <= busy_left - 6'd1;
    end
  end

  always_comb begin
    if (!started) assume (!rst);
    if (started && rst && busy_left != 6'd0) assert (!ready_q);
  end

  // The column pass of a propagation command takes 13 steps of six words
`ifndef ANY_OP
  if (BUSY_CYCLES <= 12) begin : g_steps
    always_comb begin
      if (started && rst) begin
        if (ready_q) assert (state == 4'd0);
        assert (busy_left <= 6'(BUSY_CYCLES));
        if (busy_left != 6'd0) assert (state == 4'd3 && 8'(left_q) >= 8'd6 * 8'(busy_left) + 8'd3);
      end
    end
  end
`endif

endmodule

// With cov_array busy that long, the coefficient that the mutant reloads
// in every cycle still equals the one taken at the issue when the
// multiplier reads it, after step 2. The other assertions are the steps
// of the argument, so that induction closes.
module xop_check #(
  parameter int BUSY_CYCLES = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        propagating,
  input  logic        prop_issue,
  input  logic [3:0]  op_index,
  input  logic        cov_cmd_valid,
  input  logic        cov_cmd_ready,
  input  logic [2:0]  cov_cmd_op,
  input  logic        xop_busy,
  input  logic [2:0]  xop_step,
  input  logic [23:0] xop_coefficient,
  input  logic [23:0] next_coefficient
);

  localparam logic [2:0] OP_PROP = 3'd3;

  logic       started = 1'b0;
  logic [5:0] busy_left;
  logic       unit_op;

  assign unit_op = (op_index < 4'd3) || (op_index == 4'd15);

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // A main reset clears cov_array and the sequencer together
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      busy_left <= 6'd0;
    end else if (cov_cmd_valid && cov_cmd_ready && cov_cmd_op == OP_PROP) begin
      busy_left <= 6'(BUSY_CYCLES);
    end else if (busy_left != 6'd0) begin
      busy_left <= busy_left - 6'd1;
    end
  end

  always_comb begin
    if (!started) assume (!rst);
`ifndef FREE_READY
    if (busy_left != 6'd0) assume (!cov_cmd_ready);
`endif
    if (started && rst) begin
      if (xop_busy) assert (propagating && xop_step <= 3'd6);
      if (propagating && op_index != 4'd0 && cov_cmd_valid) assert (cov_cmd_op == OP_PROP);
      if (xop_busy && !cov_cmd_valid) assert (busy_left + 6'(xop_step) >= 6'd13);
      if (prop_issue && !unit_op) assert (busy_left >= 6'd6);
      if (xop_busy && xop_step <= 3'd1) assert (busy_left >= 6'd4);
      if (xop_busy && xop_step <= 3'd2) assert (next_coefficient == xop_coefficient);
    end
  end

endmodule

`ifdef SEQUENCER
bind sequencer xop_check #(.BUSY_CYCLES(`BUSY_CYCLES)) u_xop_check (
  .clk              (clk),
  .rst              (rst),
  .propagating      (phase == PHASE_PROPAGATE),
  .prop_issue       (prop_issue),
  .op_index         (op_index),
  .cov_cmd_valid    (cov_cmd_valid),
  .cov_cmd_ready    (cov_cmd_ready),
  .cov_cmd_op       (cov_cmd_op),
  .xop_busy         (xop_busy),
  .xop_step         (xop_step),
  .xop_coefficient  (xop_coefficient),
  .next_coefficient (prop_coefficient(op_index, ins_value))
);
`else
bind cov_array prop_busy_check #(.BUSY_CYCLES(`BUSY_CYCLES)) u_prop_busy_check (
  .clk     (clk),
  .rst     (rst),
  .accept  (accept),
  .cmd_op  (cmd_op),
  .ready_q (ready_q),
  .state   (state),
  .left_q  (left_q)
);
`endif
