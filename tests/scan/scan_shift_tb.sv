// ======================================================================
// scan_shift_tb.sv  Shift test of the stitched scan chains
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ====================================================================
  // Constants
  // ====================================================================
  localparam int  CHAINS       = 17;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int  FLUSH_BITS   = 16;
  localparam int  PATTERN_BITS = 256;
  localparam int  LENGTH_LIMIT = 100000;

  // ====================================================================
  // Ports and design
  // ====================================================================
  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        corr_dump_valid;
  logic        corr_dump_ready;
  logic [63:0] corr_dump_data;
  logic        corr_cmd_valid;
  logic        corr_cmd_ready;
  logic [71:0] corr_cmd_data;
  logic        nav_ins_valid;
  logic        nav_ins_ready;
  logic [95:0] nav_ins_data;
  logic        nav_state_valid;
  logic        nav_state_ready;
  logic [63:0] nav_state_data;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en;
  logic        test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  kilsyth_vpll dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .corr_dump_valid (corr_dump_valid),
    .corr_dump_ready (corr_dump_ready),
    .corr_dump_data  (corr_dump_data),
    .corr_cmd_valid  (corr_cmd_valid),
    .corr_cmd_ready  (corr_cmd_ready),
    .corr_cmd_data   (corr_cmd_data),
    .nav_ins_valid   (nav_ins_valid),
    .nav_ins_ready   (nav_ins_ready),
    .nav_ins_data    (nav_ins_data),
    .nav_state_valid (nav_state_valid),
    .nav_state_ready (nav_state_ready),
    .nav_state_data  (nav_state_data),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ====================================================================
  // Errors
  // ====================================================================
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %s", text);
  endfunction

  task automatic finish_check();
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d errors", errors);
      $error("scan shift test failed, %0d errors", errors);
    end
    $finish;
  endtask

  // ====================================================================
  // Chain list
  // ====================================================================
  // One line a chain from the netlist: index, flop count and whether the
  // chain inverts
  int lengths   [CHAINS];
  bit inverted  [CHAINS];
  int longest;

  task automatic read_chain_list();
    string path;
    int    file;
    int    index;
    int    length;
    int    inversion;
    int    lines;

    if (!$value$plusargs("chains=%s", path)) begin
      fail("no chain list given (+chains=FILE)");
      finish_check();
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("chain list %s can't be read", path));
      finish_check();
    end
    foreach (lengths[k]) begin
      lengths[k] = -1;
    end
    lines = 0;
    while ($fscanf(file, "%d %d %d\n", index, length, inversion) == 3) begin
      if (index < 0 || index >= CHAINS || length < 1 || length > LENGTH_LIMIT) begin
        fail($sformatf("bad chain list line: %0d %0d %0d", index, length, inversion));
      end else begin
        lengths[index]  = length;
        inverted[index] = inversion != 0;
      end
      lines++;
    end
    $fclose(file);

    longest = 0;
    foreach (lengths[k]) begin
      if (lengths[k] < 0) begin
        fail($sformatf("chain %0d is missing from %s", k, path));
      end
      longest = (lengths[k] > longest) ? lengths[k] : longest;
    end
    if (lines != CHAINS) begin
      fail($sformatf("%s has %0d lines for %0d chains", path, lines, CHAINS));
    end
    if (errors != 0) begin
      finish_check();
    end
  endtask

  // ====================================================================
  // Clocks and pins
  // ====================================================================
  // Both clocks shift in phase. Bits are driven and scan_out sampled on
  // the falling edge, half a period from the flops' edge.
  bit clocks_on = 1'b0;

  initial begin
    clk      = 1'b0;
    ring_clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk      = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    rst_n           = 1'b1;
    ring_rst_n      = 1'b1;
    scan_en         = 1'b1;
    test_mode       = 1'b1;
    scan_in         = '0;
    corr_dump_valid = 1'b0;
    corr_dump_data  = '0;
    corr_cmd_ready  = 1'b0;
    nav_ins_valid   = 1'b0;
    nav_ins_data    = '0;
    nav_state_ready = 1'b0;
    ring_in_data    = '0;
    ring_in_frame   = 1'b0;
  end

  // ====================================================================
  // Pattern
  // ====================================================================
  // Each chain gets 0011 for a flush, then bits of its own xorshift
  // sequence, so that only the true length lines the output up with the
  // input
  longint random_state;

  function automatic bit draw_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40];
  endfunction

  // ====================================================================
  // Shift and compare
  // ====================================================================
  logic sent     [CHAINS][];
  logic received [CHAINS][];

  // The smallest delay at which scan_out repeats scan_in over the whole
  // run, or -1
  function automatic int measured_length(input int chain, input int shifts);
    for (int delay = 1; delay <= shifts - PATTERN_BITS; delay++) begin
      bit match;
      match = 1'b1;
      for (int t = delay; t < shifts && match; t++) begin
        match = received[chain][t] === (sent[chain][t - delay] ^ inverted[chain]);
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int     shifts;
    longint seed;

    read_chain_list();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    shifts = longest + FLUSH_BITS + PATTERN_BITS;

    for (int c = 0; c < CHAINS; c++) begin
      sent[c]      = new[shifts];
      received[c]  = new[shifts];
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed << 8) ^ longint'(c + 1);
      for (int t = 0; t < shifts; t++) begin
        sent[c][t] = (t < FLUSH_BITS) ? t[1] : draw_bit();
      end
    end
    $display("NOTE  %0d shifts at %0.1f ns on both clocks, longest chain %0d", shifts, SHIFT_PERIOD, longest);

    // Sample t holds the chain after t rising edges, so a bit driven
    // before edge t + 1 leaves a chain of length L in sample t + L
    #1;
    clocks_on = 1'b1;
    for (int t = 0; t < shifts; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        received[c][t] = scan_out[c];
        scan_in[c]     = sent[c][t];
      end
      @(negedge clk);
    end

    for (int c = 0; c < CHAINS; c++) begin
      int measured;
      int first_wrong;
      first_wrong = -1;
      for (int t = lengths[c]; t < shifts && first_wrong < 0; t++) begin
        if (received[c][t] !== (sent[c][t - lengths[c]] ^ inverted[c])) begin
          first_wrong = t;
        end
      end
      measured = measured_length(c, shifts);
      if (first_wrong >= 0) begin
        fail($sformatf("chain %0d: %0d flops in the netlist, but shift %0d gave %b for bit %0d (%b), measured length %0d",
                       c, lengths[c], first_wrong, received[c][first_wrong], first_wrong - lengths[c],
                       sent[c][first_wrong - lengths[c]], measured));
      end else if (measured != lengths[c]) begin
        fail($sformatf("chain %0d: %0d flops in the netlist, measured length %0d", c, lengths[c], measured));
      end else begin
        $display("NOTE  chain %2d: length %4d, equal to its flop count", c, measured);
      end
    end
    finish_check();
  end

endmodule
