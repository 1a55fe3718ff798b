// ======================================================================
// disc_q_proof.sv  disc_q loaded in every cycle, against the original
// ======================================================================

// issue stands for the sequencer's disc_q_issue[2] and dump_word for its
// dump_rd_data. Both copies of costas_disc share every other input.
module disc_q_proof (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [23:0] dump_word,
  input  logic [5:0]  chan,
  input  logic [23:0] i_word,
  input  logic [3:0]  lock
);

  logic        valid;
  logic [23:0] q_original;
  logic [23:0] q_mutant;

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      valid <= 1'b0;
    end else begin
      valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      q_original <= dump_word;
    end
`ifndef HOLD_MUTANT
    q_mutant <= dump_word;
`endif
  end

  logic        original_valid;
  logic [5:0]  original_chan;
  logic [23:0] original_phi;
  logic [3:0]  original_lock;
  logic        mutant_valid;
  logic [5:0]  mutant_chan;
  logic [23:0] mutant_phi;
  logic [3:0]  mutant_lock;

  costas_disc u_original (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (valid),
    .in_chan   (chan),
    .in_i      (i_word),
    .in_q      (q_original),
    .in_lock   (lock),
    .out_valid (original_valid),
    .out_chan  (original_chan),
    .out_phi   (original_phi),
    .out_lock  (original_lock)
  );

  costas_disc u_mutant (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (valid),
    .in_chan   (chan),
    .in_i      (i_word),
    .in_q      (q_mutant),
    .in_lock   (lock),
    .out_valid (mutant_valid),
    .out_chan  (mutant_chan),
    .out_phi   (mutant_phi),
    .out_lock  (mutant_lock)
  );

  // The sequencer reads the outputs only with out_valid
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst);
    if (started && rst) begin
      assert (original_valid == mutant_valid);
      if (original_valid) begin
        assert (original_chan == mutant_chan);
        assert (original_phi == mutant_phi);
        assert (original_lock == mutant_lock);
      end
    end
  end

  // Stage by stage, every slot marked valid holds the same data in both
  // copies, so that induction closes in a few steps
  always_comb begin
    if (started && rst) begin
      if (valid) assert (q_original == q_mutant);
      assert (u_original.valid_pipe == u_mutant.valid_pipe);
      if (u_original.valid_pipe[0]) begin
        assert (u_original.input_chan == u_mutant.input_chan);
        assert (u_original.input_i == u_mutant.input_i);
        assert (u_original.input_q == u_mutant.input_q);
        assert (u_original.input_lock == u_mutant.input_lock);
      end
      for (int stage = 0; stage <= 22; stage++) begin
        if (u_original.valid_pipe[stage + 1]) begin
          assert (u_original.x_pipe[stage] == u_mutant.x_pipe[stage]);
          assert (u_original.y_pipe[stage] == u_mutant.y_pipe[stage]);
          assert (u_original.z_pipe[stage] == u_mutant.z_pipe[stage]);
          assert (u_original.chan_pipe[stage] == u_mutant.chan_pipe[stage]);
          assert (u_original.lock_pipe[stage] == u_mutant.lock_pipe[stage]);
        end
      end
    end
  end

endmodule
