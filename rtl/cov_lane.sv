// ======================================================================
// cov_lane.sv  Covariance multiply-accumulate lane
// ======================================================================

module cov_lane (
  input  logic        clk,
  input  logic [31:0] read_word,
  input  logic [31:0] column_word,
  input  logic [23:0] coef,
  input  logic        unit,
  input  logic        multiply_read,
  input  logic [6:0]  shift_coef,
  input  logic [6:0]  shift_unit,
  input  logic        round_down,
  input  logic        subtract,
  input  logic        accumulate,
  input  logic [1:0]  scale,
  input  logic        preset,
  input  logic        preset_round,
  output logic [31:0] result,
  output logic        clamp
);

  localparam int WIDTH  = 56;
  localparam int DIGITS = 12;
  localparam int ROWS   = DIGITS + 1;

  localparam logic [1:0] SCALE_NONE   = 2'd0;
  localparam logic [1:0] SCALE_RIGHT  = 2'd1;
  localparam logic [1:0] SCALE_LEFT   = 2'd2;
  localparam logic [1:0] SCALE_GATHER = 2'd3;

  // ====================================================================
  // Operand registers
  // ====================================================================
  logic [31:0] read_q;
  logic [31:0] column_q;
  logic [23:0] coef_q;
  logic        unit_q;

  always_ff @(posedge clk) begin
    read_q   <= read_word;
    column_q <= column_word;
    coef_q   <= coef;
    unit_q   <= unit;
  end

  // ====================================================================
  // Multiplier stage 1
  // ====================================================================
  // Radix-4 Booth rows of the coefficient, reduced to three rows. The
  // increment of a negated row goes into a free bit of the next row.
  logic [31:0]      multiplicand;
  logic [WIDTH-1:0] rows [ROWS];

  assign multiplicand = multiply_read ? read_q : column_q;

  always_comb begin
    logic [WIDTH-1:0]  single;
    logic [DIGITS-1:0] negative;
    logic [24:0]       extended;

    single   = WIDTH'($signed(multiplicand));
    extended = {coef_q, 1'b0};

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

    for (int digit = 1; digit < DIGITS; digit++) begin
      rows[digit][2*digit-2] = negative[digit-1];
    end

    rows[DIGITS] = WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2);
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

  // Three named registers rather than an array, so that the netlist's
  // register names match the RTL's bit for bit
  logic [WIDTH-1:0] partial0_q;
  logic [WIDTH-1:0] partial1_q;
  logic [WIDTH-1:0] partial2_q;
  logic             unit_partial_q;

  always_ff @(posedge clk) begin
    partial0_q     <= level4[0];
    partial1_q     <= level4[1];
    partial2_q     <= level4[2];
    unit_partial_q <= unit_q;
  end

  // ====================================================================
  // Multiplier stage 2
  // ====================================================================
  logic [WIDTH-1:0] product_q;
  logic             unit_product_q;
  logic [WIDTH-1:0] final_sum;
  logic [WIDTH-1:0] final_carry;

  assign {final_carry, final_sum} = compress(partial0_q, partial1_q, partial2_q);

  always_ff @(posedge clk) begin
    product_q      <= final_sum + final_carry;
    unit_product_q <= unit_partial_q;
  end

  // ====================================================================
  // Shift
  // ====================================================================
  // t = floor(p 2^(1 - s)), saturated to 50 bits, where the shift inputs are
  // s + 16 (0 to 77). Rounding then takes (t + 1) >> 1.
  logic [6:0]         amount;
  logic signed [72:0] widened;
  logic signed [72:0] shifted;
  logic               shift_over;
  logic [49:0]        shift_limited;
  logic signed [49:0] shift_q;

  assign amount     = unit_product_q ? shift_unit : shift_coef;
  assign widened    = {product_q, 17'd0};
  assign shifted    = widened >>> amount;
  assign shift_over = (shifted[72:49] != {24{shifted[72]}});

  always_comb begin
    if (!shift_over) begin
      shift_limited = shifted[49:0];
    end else if (shifted[72]) begin
      shift_limited = {1'b1, 49'd0};
    end else begin
      shift_limited = {1'b0, {49{1'b1}}};
    end
  end

  always_ff @(posedge clk) begin
    shift_q <= shift_limited;
  end

  // ====================================================================
  // Round
  // ====================================================================
  // d = (t + 1) >> 1. In a right-step sweep d - 1 is formed instead, so
  // that the subtract stage gives r + 1 and needs only a shift. sat48 of
  // the sweep is not formed: any |d| of 2^47 or more leaves |r| above
  // 2^45, which clamps to the same word and sets the same clamp flag.
  logic signed [49:0] delta;
  logic [49:0]        addend_q;

  assign delta = 50'((51'(shift_q) + (round_down ? -51'sd1 : 51'sd1)) >>> 1);

  always_ff @(posedge clk) begin
    addend_q <= subtract ? ~delta : delta;
  end

  // ====================================================================
  // Sum, scale and saturate
  // ====================================================================
  // The base register holds the read word for a write-back, or the
  // running sum of a gather, so the adder needs no operand select.
  logic [47:0]        base_q;
  logic [49:0]        total;
  logic signed [50:0] scaled;
  logic               result_over;

  always_ff @(posedge clk) begin
    if (preset) begin
      base_q <= preset_round ? 48'd128 : 48'd0;
    end else if (accumulate) begin
      base_q <= total[47:0];
    end else begin
      base_q <= 48'($signed(read_word));
    end
  end

  assign total = 50'($signed(base_q)) + addend_q + 50'(subtract);

  always_comb begin
    case (scale)
      SCALE_NONE:   scaled = 51'($signed(total));
      SCALE_RIGHT:  scaled = 51'($signed(total[49:1]));
      SCALE_LEFT:   scaled = {total, 1'b0};
      SCALE_GATHER: scaled = 51'($signed(total[49:8]));
    endcase
  end

  assign result_over = (scaled[50:31] != {20{scaled[50]}});

  always_ff @(posedge clk) begin
    if (!result_over) begin
      result <= scaled[31:0];
    end else if (scaled[50]) begin
      result <= 32'h8000_0000;
    end else begin
      result <= 32'h7FFF_FFFF;
    end
    clamp <= result_over;
  end

endmodule
