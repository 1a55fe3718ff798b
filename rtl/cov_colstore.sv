// ======================================================================
// cov_colstore.sv  Column store of PHt for the lanes
// ======================================================================

module cov_colstore #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                store_enable,
  input  logic [4:0]          store_group,
  input  logic [LANES*32-1:0] store_words,
  input  logic [4:0]          read_group,
  input  logic [2:0]          read_phase,
  input  logic                read_clear,
  input  logic                read_replace,
  input  logic [2:0]          replace_lane,
  input  logic [31:0]         replace_word,
  output logic [LANES*32-1:0] lane_words,
  input  logic [6:0]          gain_select,
  output logic [31:0]         gain_word
);

  localparam int STATES     = 75;
  localparam int GROUPS     = (STATES + LANES - 1) / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LANE_BITS  = $clog2(LANES);

  // ====================================================================
  // Storage
  // ====================================================================
  // Word j sits in bank j mod L at group j div L. A group is written
  // whole from the lanes, so each group has its own clock gate and its
  // registers need no enable.
  logic [31:0] words [STATES];
  logic [31:0] bank_words [LANES][GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_clock;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (store_enable && (store_group == 5'(group))),
      .test_enable (scan_en),
      .gclk        (group_clock)
    );

    for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
      if (group * LANES + bank < STATES) begin : g_word
        logic [31:0] word_q;

        always_ff @(posedge group_clock) begin
          word_q <= store_words[bank*32 +: 32];
        end

        assign words[group*LANES+bank] = word_q;
        assign bank_words[bank][group] = word_q;
      end else begin : g_empty
        assign bank_words[bank][group] = '0;
      end
    end
  end

  // ====================================================================
  // Lane read
  // ====================================================================
  // Lane l takes word w + l, where w = read_group L + read_phase. Bank b
  // reads group read_group, or the next one for b < read_phase, and the
  // bank words are then rotated by read_phase.
  logic [31:0] bank_read [LANES];

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      logic [4:0] group;
      group = read_group + ((3'(bank) < read_phase) ? 5'd1 : 5'd0);
      bank_read[bank] = (32'(group) < GROUPS) ? bank_words[bank][group[GROUP_BITS-1:0]] : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] bank;
      bank = 4'(read_phase) + 4'(lane);
      if (bank >= 4'(LANES)) begin
        bank = bank - 4'(LANES);
      end
      if (read_replace && (replace_lane == 3'(lane))) begin
        lane_words[lane*32 +: 32] <= replace_word;
      end else if (read_clear) begin
        lane_words[lane*32 +: 32] <= '0;
      end else begin
        lane_words[lane*32 +: 32] <= bank_read[bank[LANE_BITS-1:0]];
      end
    end
  end

  // ====================================================================
  // Gain read
  // ====================================================================
  assign gain_word = (gain_select < 7'(STATES)) ? words[gain_select] : '0;

endmodule
