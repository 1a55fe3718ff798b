// ======================================================================
// cov_gain.sv  Gain, propagation vertex and coefficient broadcast
// ======================================================================

module cov_gain (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] word,
  input  logic [23:0] factor,
  input  logic        factor_sign,
  input  logic [4:0]  shift,
  input  logic        gain_zero,
  input  logic        row_load,
  input  logic [6:0]  row_index,
  input  logic        partner_load,
  input  logic        vertex_load,
  input  logic        coef_load,
  input  logic [23:0] coef_value,
  input  logic        coef_unit,
  output logic [23:0] lane_coef,
  output logic        lane_unit,
  output logic [31:0] vertex,
  output logic        vertex_clamp,
  output logic        gain_valid,
  output logic [6:0]  gain_index,
  output logic [23:0] gain_value
);

  localparam int WIDTH  = 56;
  localparam int DIGITS = 12;
  localparam int ROWS   = DIGITS + 1;

  // ====================================================================
  // Operand registers
  // ====================================================================
  logic [31:0] word_q;
  logic [23:0] factor_q;
  logic        factor_sign_q;

  always_ff @(posedge clk) begin
    word_q        <= word;
    factor_q      <= factor;
    factor_sign_q <= factor_sign;
  end

  // ====================================================================
  // Multiplier stage 1
  // ====================================================================
  // The factor is x (unsigned, up to 2^23), g (signed) or 1, so it is
  // taken as 25 bits. Its top Booth digit is factor[23] - factor_sign,
  // which is 0 for g and factor[23] for x, and never negative.
  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    logic [WIDTH-1:0]  single;
    logic [DIGITS-1:0] negative;
    logic [24:0]       extended;

    single   = WIDTH'($signed(word_q));
    extended = {factor_q, 1'b0};

    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0]       window;
      logic             one;
      logic             two;
      logic [WIDTH-1:0] magnitude;

      window          = extended[2*digit +: 3];
      one             = window[0] ^ window[1];
      two             = (window == 3'b011) || (window == 3'b100);
      negative[digit] = window[2] && !(window[1] && window[0]);
      magnitude       = one ? single : (two ? (single << 1) : '0);
      rows[digit]     = (negative[digit] ? ~magnitude : magnitude) << (2 * digit);
    end

    rows[DIGITS] = (factor_q[23] && !factor_sign_q) ? (single << (2 * DIGITS)) : '0;

    for (int digit = 1; digit <= DIGITS; digit++) begin
      rows[digit][2*digit-2] = negative[digit-1];
    end
  end

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // 13 rows to 9, 6, 4 and 3
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      {level1[2*group+1], level1[2*group]} = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level1[8] = rows[12];

    for (int group = 0; group < 3; group++) begin
      {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end

    for (int group = 0; group < 2; group++) begin
      {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end

    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
  end

  logic [WIDTH-1:0] partial_q [3];

  always_ff @(posedge clk) begin
    partial_q <= level4;
  end

  // ====================================================================
  // Multiplier stage 2
  // ====================================================================
  logic [WIDTH-1:0] product_q;
  logic [WIDTH-1:0] final_sum;
  logic [WIDTH-1:0] final_carry;

  assign {final_carry, final_sum} = compress(partial_q[0], partial_q[1], partial_q[2]);

  always_ff @(posedge clk) begin
    product_q <= final_sum + final_carry;
  end

  // ====================================================================
  // Shift and round
  // ====================================================================
  // rnd(p, s) = ((2 p >> s) + 1) >> 1 for s in 0 to 31
  logic signed [56:0] doubled;
  logic signed [56:0] shift_q;
  logic signed [55:0] round_q;

  assign doubled = {product_q, 1'b0};

  always_ff @(posedge clk) begin
    shift_q <= doubled >>> shift;
    round_q <= 56'((shift_q + 57'sd1) >>> 1);
  end

  // ====================================================================
  // Gain and vertex
  // ====================================================================
  logic [23:0]        gain;
  logic signed [56:0] vertex_sum;
  logic               vertex_over;

  always_comb begin
    if (gain_zero) begin
      gain = '0;
    end else if (round_q[55:23] == {33{round_q[55]}}) begin
      gain = round_q[23:0];
    end else if (round_q[55]) begin
      gain = 24'h80_0000;
    end else begin
      gain = 24'h7F_FFFF;
    end
  end

  logic [31:0] partner_q;

  always_ff @(posedge clk) begin
    if (partner_load) begin
      partner_q <= word_q;
    end
  end

  assign vertex_sum  = {{24{partner_q[31]}}, partner_q, 1'b0} + 57'(round_q);
  assign vertex_over = (vertex_sum[56:31] != {26{vertex_sum[56]}});

  always_ff @(posedge clk) begin
    if (vertex_load) begin
      if (!vertex_over) begin
        vertex <= vertex_sum[31:0];
      end else if (vertex_sum[56]) begin
        vertex <= 32'h8000_0000;
      end else begin
        vertex <= 32'h7FFF_FFFF;
      end
      vertex_clamp <= vertex_over;
    end
  end

  // ====================================================================
  // Coefficient broadcast
  // ====================================================================
  // One register feeds every lane. It holds k(i) through row i of a
  // sweep, and otherwise the coefficient of the next slot to reach the
  // lanes.
  always_ff @(posedge clk) begin
    if (row_load) begin
      lane_coef <= gain;
      lane_unit <= 1'b0;
    end else if (coef_load) begin
      lane_coef <= coef_value;
      lane_unit <= coef_unit;
    end
  end

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      gain_valid <= 1'b0;
    end else begin
      gain_valid <= row_load;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      gain_index <= row_index;
    end
  end

  assign gain_value = lane_coef;

endmodule
