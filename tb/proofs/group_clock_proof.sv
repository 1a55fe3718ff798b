// ======================================================================
// group_clock_proof.sv  Column store with group 6 on the inverted clock
// ======================================================================

// No bank and no gain select may read group GROUP in a cycle that stores
// it. The read phase must also stay below LANES, because a larger one
// selects a bank word that does not exist and reads as unknown.
module store_read_check #(
  parameter int LANES = 6,
  parameter int GROUP = 6
) (
  input  logic       clk,
  input  logic       store_enable,
  input  logic [4:0] store_group,
  input  logic [4:0] read_group,
  input  logic [2:0] read_phase,
  input  logic [6:0] gain_select
);

  logic store;
  logic read;
  logic phase;

  always_comb begin
    store = store_enable && (store_group == 5'(GROUP));
    read  = (gain_select >= 7'(GROUP * LANES)) && (gain_select < 7'(GROUP * LANES + LANES));
    phase = (read_phase < 3'(LANES));
    for (int bank = 0; bank < LANES; bank++) begin
      if (5'(read_group + ((3'(bank) < read_phase) ? 5'd1 : 5'd0)) == 5'(GROUP)) begin
        read = 1'b1;
      end
    end
  end

`ifdef SOURCE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) assert (phase && !(store && read));
  end
`elsif FREE_READ
  always_comb begin
    assume (phase);
  end
`else
  always_comb begin
    assume (phase && !(store && read));
  end
`endif

endmodule

`ifdef SOURCE
// Steps of the argument, so that induction closes. A stored slot at stage
// 8 entered at stage -3 twelve cycles earlier, and the counters tie the
// state to the steps that follow it.
module array_schedule_check #(
  parameter int LANES = 6
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] state,
  input  logic       ready_q,
  input  logic [2:0] op_q,
  input  logic [4:0] step_q,
  input  logic [6:0] left_q,
  input  logic [2:0] row_phase_q,
  input  logic [4:0] early_valid,
  input  logic [4:0] early_accumulate
);

  localparam int         STATES      = 75;
  localparam logic [2:0] OP_GATHER   = 3'd1;
  localparam logic [2:0] OP_PROP     = 3'd3;
  localparam logic [3:0] IDLE        = 4'd0;
  localparam logic [3:0] ROWS        = 4'd1;
  localparam logic [3:0] GATHER      = 4'd2;
  localparam logic [3:0] PROP_COLUMN = 4'd3;
  localparam logic [3:0] PROP_PASS   = 4'd8;

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst);
    if (started && rst) begin
      if (ready_q) assert (state == IDLE);
      if (state == GATHER) assert (op_q == OP_GATHER);
      if (state >= PROP_COLUMN && state <= PROP_PASS) assert (op_q == OP_PROP);
      if (state == GATHER || state == PROP_COLUMN || state == PROP_PASS) begin
        assert (8'(left_q) + 8'(LANES) * 8'(step_q) == 8'(STATES));
      end
      if (state == ROWS) assert (row_phase_q < 3'(LANES));
      assert ((early_valid & early_accumulate) == 5'd0);
    end
  end

endmodule

// Stages -8 to -4 carry only the slots of the gain unit
bind cov_array array_schedule_check #(.LANES(LANES)) u_array_schedule_check (
  .clk              (clk),
  .rst              (rst),
  .state            (state),
  .ready_q          (ready_q),
  .op_q             (op_q),
  .step_q           (step_q),
  .left_q           (left_q),
  .row_phase_q      (row_phase_q),
  .early_valid      (pipe_valid[-4:-8]),
  .early_accumulate ({pipe[-4].accumulate, pipe[-5].accumulate, pipe[-6].accumulate,
                      pipe[-7].accumulate, pipe[-8].accumulate})
);

bind cov_colstore store_read_check #(.LANES(LANES), .GROUP(`GROUP)) u_store_read_check (
  .clk          (clk),
  .store_enable (store_enable),
  .store_group  (store_group),
  .read_group   (read_group),
  .read_phase   (read_phase),
  .gain_select  (gain_select)
);
`else

// The proof script moves the CLK pin of u_mutant's group 6 gate cell to
// clk_inverted. The store inputs are registered on clk as in cov_array,
// and scan_en is tied low (mission mode).
module group_clock_proof (
  input  logic         clk,
`ifdef MID_RESET
  input  logic         rst,
`endif
  input  logic         store_enable,
  input  logic [4:0]   store_group,
  input  logic [191:0] store_words,
  input  logic [4:0]   read_group,
  input  logic [2:0]   read_phase,
  input  logic         read_clear,
  input  logic         read_replace,
  input  logic [2:0]   replace_lane,
  input  logic [31:0]  replace_word,
  input  logic [6:0]   gain_select
);

  localparam int LANES  = 6;
  localparam int STATES = 75;
  localparam int GROUP  = 6;

  (* keep *) logic clk_inverted;

  assign clk_inverted = !clk;

  // cov_array registers
  logic         store_enable_q;
  logic [4:0]   store_group_q;
  logic [191:0] store_words_q;
  logic [4:0]   read_group_q;
  logic [2:0]   read_phase_q;
  logic         read_clear_q;
  logic         read_replace_q;
  logic [2:0]   replace_lane_q;
  logic [31:0]  replace_word_q;
  logic [6:0]   gain_select_q;

  // The mid_reset control clears the store enable at once, as rst clears
  // pipe_valid in cov_array
`ifdef MID_RESET
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      store_enable_q <= 1'b0;
    end else begin
      store_enable_q <= store_enable;
    end
  end
`else
  always_ff @(posedge clk) begin
    store_enable_q <= store_enable;
  end
`endif

  always_ff @(posedge clk) begin
    store_group_q  <= store_group;
    store_words_q  <= store_words;
    read_group_q   <= read_group;
    read_phase_q   <= read_phase;
    read_clear_q   <= read_clear;
    read_replace_q <= read_replace;
    replace_lane_q <= replace_lane;
    replace_word_q <= replace_word;
    gain_select_q  <= gain_select;
  end

  // Both copies
  logic [191:0] original_lane_words;
  logic [31:0]  original_gain_word;
  logic [191:0] mutant_lane_words;
  logic [31:0]  mutant_gain_word;

  cov_colstore #(
    .LANES (LANES)
  ) u_original (
    .clk          (clk),
    .scan_en      (1'b0),
    .store_enable (store_enable_q),
    .store_group  (store_group_q),
    .store_words  (store_words_q),
    .read_group   (read_group_q),
    .read_phase   (read_phase_q),
    .read_clear   (read_clear_q),
    .read_replace (read_replace_q),
    .replace_lane (replace_lane_q),
    .replace_word (replace_word_q),
    .lane_words   (original_lane_words),
    .gain_select  (gain_select_q),
    .gain_word    (original_gain_word)
  );

  cov_colstore #(
    .LANES (LANES)
  ) u_mutant (
    .clk          (clk),
    .scan_en      (1'b0),
    .store_enable (store_enable_q),
    .store_group  (store_group_q),
    .store_words  (store_words_q),
    .read_group   (read_group_q),
    .read_phase   (read_phase_q),
    .read_clear   (read_clear_q),
    .read_replace (read_replace_q),
    .replace_lane (replace_lane_q),
    .replace_word (replace_word_q),
    .lane_words   (mutant_lane_words),
    .gain_select  (gain_select_q),
    .gain_word    (mutant_gain_word)
  );

  // Read protocol
  store_read_check #(
    .LANES (LANES),
    .GROUP (GROUP)
  ) u_store_read_check (
    .clk          (clk),
    .store_enable (store_enable_q),
    .store_group  (store_group_q),
    .read_group   (read_group_q),
    .read_phase   (read_phase_q),
    .gain_select  (gain_select_q)
  );

  // Between the falling edge and the next rising edge of a store cycle the
  // mutant's group 6 already holds the new words. The same relation is
  // assumed up to the first rising edge, so that both copies start with
  // equal contents.
  logic started = 1'b0;
  logic same_store;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    same_store = (original_lane_words == mutant_lane_words);
    for (int word = 0; word < STATES; word++) begin
      if (word / LANES == GROUP) begin
        if (!clk && u_mutant.g_group[GROUP].group_clock) begin
          if (u_mutant.words[word] != store_words_q[(word % LANES)*32 +: 32]) same_store = 1'b0;
        end else if (u_original.words[word] != u_mutant.words[word]) begin
          same_store = 1'b0;
        end
      end else if (u_original.words[word] != u_mutant.words[word]) begin
        same_store = 1'b0;
      end
    end
    if (!clk && u_mutant.g_group[GROUP].u_clock_gate.u_cell.enable_latched
                != (store_enable_q && store_group_q == 5'(GROUP))) begin
      same_store = 1'b0;
    end
  end

  always_comb begin
    if (!started) assume (same_store);
    if (started) begin
      assert (original_lane_words == mutant_lane_words);
      assert (original_gain_word == mutant_gain_word);
      assert (same_store);
    end
  end

endmodule
`endif
