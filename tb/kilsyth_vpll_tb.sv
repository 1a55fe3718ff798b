// ======================================================================
// kilsyth_vpll_tb.sv  Self-checking top-level testbench
// ======================================================================

`timescale 1ns/1ps

module kilsyth_vpll_tb;

  // ====================================================================
  // Register map
  // ====================================================================
  localparam logic [15:0] REG_CTRL           = 16'h0000;
  localparam logic [15:0] REG_STATUS         = 16'h0001;
  localparam logic [15:0] REG_EPOCH          = 16'h0002;
  localparam logic [15:0] REG_EXPONENT       = 16'h0003;
  localparam logic [15:0] REG_CH_ENABLE_LO   = 16'h0004;
  localparam logic [15:0] REG_CH_ENABLE_HI   = 16'h0005;
  localparam logic [15:0] REG_DUMP_DEADLINE  = 16'h0006;
  localparam logic [15:0] REG_INS_DEADLINE   = 16'h0007;
  localparam logic [15:0] REG_EPOCH_PERIOD   = 16'h0008;
  localparam logic [15:0] REG_LATCH_FRACTION = 16'h0009;
  localparam logic [15:0] REG_INIT_EXP       = 16'h000A;
  localparam logic [15:0] REG_STALE_DUMPS    = 16'h000B;
  localparam logic [15:0] REG_STALE_INS      = 16'h000C;
  localparam logic [15:0] REG_SKIPPED        = 16'h000D;
  localparam logic [15:0] REG_BAD_S          = 16'h000E;
  localparam logic [15:0] REG_CLAMP_STICKY   = 16'h000F;
  localparam logic [15:0] REG_P0_POS         = 16'h0010;
  localparam logic [15:0] REG_P0_VEL         = 16'h0011;
  localparam logic [15:0] REG_P0_ATT         = 16'h0012;
  localparam logic [15:0] REG_P0_CLK         = 16'h0013;
  localparam logic [15:0] REG_P0_DRIFT       = 16'h0014;
  localparam logic [15:0] REG_P0_RES         = 16'h0015;
  localparam logic [15:0] REG_Q_POS          = 16'h0018;
  localparam logic [15:0] REG_Q_VEL          = 16'h0019;
  localparam logic [15:0] REG_Q_ATT          = 16'h001A;
  localparam logic [15:0] REG_Q_CLK          = 16'h001B;
  localparam logic [15:0] REG_Q_DRIFT        = 16'h001C;
  localparam logic [15:0] REG_Q_RES          = 16'h001D;
  localparam logic [15:0] REG_R_DEFAULT      = 16'h0020;
  localparam logic [15:0] REG_NOISE_EXP      = 16'h0022;
  localparam logic [15:0] REG_CHAN_B         = 16'h1000;
  localparam logic [15:0] REG_CHAN_A         = 16'h2000;
  localparam logic [15:0] REG_RING_ID        = 16'hF000;
  localparam logic [15:0] REG_RING_STATUS    = 16'hF001;

  localparam logic [1:0]  STATUS_OK          = 2'd0;
  localparam logic [1:0]  STATUS_RESET       = 2'd1;
  localparam logic [1:0]  STATUS_ADDR        = 2'd2;

  localparam logic [31:0] RING_ID_VALUE      = 32'h4B56_0001;
  localparam int          MESSAGE_TRANSFERS  = 38;
  localparam int          MAIN_RESET_CYCLES  = 32;
  localparam int          RING_RESET_CYCLES  = 4;
  localparam int          FORWARD_CYCLES     = 3;
  localparam real         RING_PERIOD        = 50.0;
  localparam real         RING_OFFSET        = 3.7;
  localparam int          FILE_RECORDS       = 8192;
  localparam int          ERROR_LIMIT        = 40;

  // The schedule's cycle count is not specified. This one is pinned so
  // that a change to it is seen, such as a discriminator step that spends
  // two cycles on a channel without a dump.
  localparam longint      PROP_EPOCH_CYCLES  = 3913;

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

  ring_master master (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame)
  );

  // ====================================================================
  // Run control and error reporting
  // ====================================================================
  string       test_name;
  string       case_name;
  int          errors = 0;
  longint      seed;
  longint      random_state;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0d ns [%s] %s", $time, case_name, text);
  endfunction

  function automatic void note(input string text);
    $display("NOTE  %0d ns [%s] %s", $time, case_name, text);
  endfunction

  // xorshift64, so that Verilator and the four-state simulator draw alike
  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  task automatic finish_run();
    if (master.unknown_outputs != 0) begin
      fail($sformatf("ring_out_frame or a packet header was unknown in %0d ring_clk cycles after reset", master.unknown_outputs));
    end
    if (master.truncated != 0) begin
      fail($sformatf("%0d packets on ring_out were cut short by another frame", master.truncated));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // Stops a run that has already failed often enough to be diagnosed
  always @(posedge clk) begin
    if (errors >= ERROR_LIMIT) begin
      $display("NOTE  error limit reached");
      finish_run();
    end
  end

  // ====================================================================
  // Clocks
  // ====================================================================
  real clk_period;

  // Edges are placed at absolute times, so the period has no rounding drift
  initial begin
    real edge_time;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 9.615;
    end
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + clk_period / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

  // An odd offset keeps the ring clock away from any fixed phase of clk
  initial begin
    real edge_time;
    ring_clk  = 1'b0;
    edge_time = RING_OFFSET;
    forever begin
      #(edge_time - $realtime);
      ring_clk  = ~ring_clk;
      edge_time = edge_time + RING_PERIOD / 2.0;
    end
  end

  // ====================================================================
  // Resets
  // ====================================================================
  bit reset_seen;
  bit run_started;

  initial begin
    rst_n       = 1'b1;
    ring_rst_n  = 1'b1;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 17'd0;
    reset_seen  = 1'b0;
    run_started = 1'b0;
  end

  always @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  // A main reset ends the case that is running
  always @(negedge rst_n) begin
    run_started = 1'b0;
    stop_case();
  end

  // Each reset has an agent process, so that a test can make a ring access
  // while a reset falls on it. The reset is asserted a fraction (phase) of a
  // cycle after the (delay + 1)-th rising edge that follows the request, or
  // that follows the next packet start on ring_in, and held for whole cycles.
  bit  main_agent_busy = 1'b0;
  bit  main_agent_on_frame;
  int  main_agent_delay;
  int  main_agent_cycles;
  real main_agent_phase;
  bit  ring_agent_busy = 1'b0;
  bit  ring_agent_on_frame;
  int  ring_agent_delay;
  int  ring_agent_cycles;
  real ring_agent_phase;

  initial begin
    forever begin
      wait (main_agent_busy);
      if (main_agent_on_frame) wait (ring_in_frame === 1'b1);
      repeat (main_agent_delay + 1) @(posedge clk);
      #(main_agent_phase);
      rst_n = 1'b0;
      repeat (main_agent_cycles) @(posedge clk);
      #(main_agent_phase);
      rst_n = 1'b1;
      main_agent_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      wait (ring_agent_busy);
      if (ring_agent_on_frame) wait (ring_in_frame === 1'b1);
      repeat (ring_agent_delay + 1) @(posedge ring_clk);
      #(ring_agent_phase);
      ring_rst_n = 1'b0;
      repeat (ring_agent_cycles) @(posedge ring_clk);
      #(ring_agent_phase);
      ring_rst_n = 1'b1;
      ring_agent_busy = 1'b0;
    end
  end

  task automatic start_main_reset(input int delay, input bit on_frame, input int cycles, input real phase);
    main_agent_delay    = delay;
    main_agent_on_frame = on_frame;
    main_agent_cycles   = cycles;
    main_agent_phase    = phase;
    main_agent_busy     = 1'b1;
  endtask

  task automatic start_ring_reset(input int delay, input bit on_frame, input int cycles, input real phase);
    ring_agent_delay    = delay;
    ring_agent_on_frame = on_frame;
    ring_agent_cycles   = cycles;
    ring_agent_phase    = phase;
    ring_agent_busy     = 1'b1;
  endtask

  task automatic wait_resets();
    wait (!main_agent_busy && !ring_agent_busy);
  endtask

  task automatic main_reset(input int cycles, input real phase);
    start_main_reset(0, 1'b0, cycles, phase);
    wait_resets();
  endtask

  task automatic ring_reset(input int cycles, input real phase);
    start_ring_reset(0, 1'b0, cycles, phase);
    wait_resets();
  endtask

  // Both resets fall together before the first clock edge, so that no
  // check in the design sees a state from before reset, and rise after
  // their minimum lengths. They fall at 0.5 ns rather than start low,
  // because a simulator may not see a level that it starts with as an
  // edge, and would then clear the design only at the first clock edge.
  bit power_up_busy = 1'b0;

  task automatic power_up();
    power_up_busy = 1'b1;
    wait (!power_up_busy);
    master.checking = 1'b1;
  endtask

  initial begin
    wait (power_up_busy);
    #0.5;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(0.3 * RING_PERIOD);
    ring_rst_n = 1'b1;
  end

  initial begin
    wait (power_up_busy);
    repeat (MAIN_RESET_CYCLES) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
    wait (ring_rst_n === 1'b1);
    power_up_busy = 1'b0;
  end

  // ====================================================================
  // Port checks
  // ====================================================================
  logic        cmd_held;
  logic [71:0] cmd_held_data;
  logic        state_held;
  logic [63:0] state_held_data;
  bit          reset_between_edges;

  initial begin
    cmd_held            = 1'b0;
    state_held          = 1'b0;
    reset_between_edges = 1'b0;
  end

  always @(negedge rst_n) begin
    reset_between_edges = 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen) begin
      // Idle from reset until CTRL.RUN
      if (!rst_n || !run_started) begin
        if (corr_dump_ready !== 1'b0 || corr_cmd_valid !== 1'b0
            || nav_ins_ready !== 1'b0 || nav_state_valid !== 1'b0) begin
          fail($sformatf("link active in reset or before CTRL.RUN: dump_ready %b cmd_valid %b ins_ready %b state_valid %b",
                         corr_dump_ready, corr_cmd_valid, nav_ins_ready, nav_state_valid));
        end
      end

      if ($isunknown({corr_dump_ready, corr_cmd_valid, nav_ins_ready, nav_state_valid})) begin
        fail("unknown value on a link control output");
      end
      if (corr_cmd_valid === 1'b1 && $isunknown(corr_cmd_data)) begin
        fail("unknown bits in a valid command word");
      end
      if (nav_state_valid === 1'b1 && $isunknown(nav_state_data)) begin
        fail("unknown bits in a valid state word");
      end

      // Held offers stay with the same data
      if (rst_n && !reset_between_edges) begin
        if (cmd_held && (corr_cmd_valid !== 1'b1 || corr_cmd_data !== cmd_held_data)) begin
          fail($sformatf("command offer changed before its transfer: %h then valid %b data %h",
                         cmd_held_data, corr_cmd_valid, corr_cmd_data));
        end
        if (state_held && (nav_state_valid !== 1'b1 || nav_state_data !== state_held_data)) begin
          fail($sformatf("state offer changed before its transfer: %h then valid %b data %h",
                         state_held_data, nav_state_valid, nav_state_data));
        end
      end
    end

    cmd_held            = (corr_cmd_valid === 1'b1) && (corr_cmd_ready !== 1'b1);
    cmd_held_data       = corr_cmd_data;
    state_held          = (nav_state_valid === 1'b1) && (nav_state_ready !== 1'b1);
    state_held_data     = nav_state_data;
    reset_between_edges = !rst_n;
  end

  // ====================================================================
  // Case data
  // ====================================================================
  logic [127:0] file_words [0:FILE_RECORDS];
  logic [47:0]  config_records [$];
  logic [95:0]  dump_records [$];
  logic [127:0] ins_records [$];
  logic [71:0]  cmd_records [$];
  logic [63:0]  state_records [$];
  logic [47:0]  reg_records [$];
  logic [79:0]  write_records [$];
  logic [63:0]  enabled;
  int           enabled_count;

  // The first word of a file is its record count
  task automatic load_file(input string path, input int width, ref logic [127:0] records [$]);
    int           fd;
    int           count;
    logic [127:0] empty;

    records.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);

    empty = '1;
    for (int k = 0; k <= FILE_RECORDS; k++) begin
      file_words[k] = empty;
    end
    $readmemh(path, file_words);

    if (file_words[0] === empty || file_words[0] > 128'(FILE_RECORDS - 1)) begin
      fail($sformatf("%s has no valid record count", path));
      return;
    end
    count = int'(file_words[0]);
    for (int k = 1; k <= count; k++) begin
      if (file_words[k] === empty) begin
        fail($sformatf("%s holds fewer than %0d records", path, count));
        return;
      end
      if (width < 128 && (file_words[k] >> width) != 0) begin
        fail($sformatf("%s record %0d is wider than %0d bits", path, k - 1, width));
      end
      records.push_back(file_words[k]);
    end
    if (file_words[count + 1] !== empty) begin
      fail($sformatf("%s holds more than %0d records", path, count));
    end
  endtask

  string case_root;

  task automatic load_case(input string name);
    logic [127:0] words [$];
    string        files [7];
    int           widths [7];

    case_name = name;
    files  = '{"config", "dumps", "ins", "cmds", "states", "regs", "writes"};
    widths = '{48, 96, 128, 72, 64, 48, 80};
    config_records.delete();
    dump_records.delete();
    ins_records.delete();
    cmd_records.delete();
    state_records.delete();
    reg_records.delete();
    write_records.delete();

    for (int f = 0; f < 7; f++) begin
      load_file({case_root, "/", name, "/", files[f], ".hex"}, widths[f], words);
      foreach (words[k]) begin
        case (f)
          0:       config_records.push_back(words[k][47:0]);
          1:       dump_records.push_back(words[k][95:0]);
          2:       ins_records.push_back(words[k]);
          3:       cmd_records.push_back(words[k][71:0]);
          4:       state_records.push_back(words[k][63:0]);
          5:       reg_records.push_back(words[k][47:0]);
          default: write_records.push_back(words[k][79:0]);
        endcase
      end
    end

    // Channel enables as the configuration leaves them
    enabled = 64'd0;
    foreach (config_records[k]) begin
      if (config_records[k][47:32] == REG_CH_ENABLE_LO) enabled[31:0]  = config_records[k][31:0];
      if (config_records[k][47:32] == REG_CH_ENABLE_HI) enabled[63:32] = config_records[k][31:0];
    end
    enabled_count = $countones(enabled);

    if (config_records.size() == 0 || config_records[config_records.size() - 1] != {REG_CTRL, 32'd1}) begin
      fail("the configuration does not end with the CTRL.RUN write");
    end

    note($sformatf("loaded: %0d config, %0d dumps, %0d INS, %0d commands, %0d state transfers, %0d registers, %0d timed writes, %0d channels enabled",
                   config_records.size(), dump_records.size(), ins_records.size(), cmd_records.size(),
                   state_records.size(), reg_records.size(), write_records.size(), enabled_count));
  endtask

  // ====================================================================
  // Link engine
  // ====================================================================
  // Cycle 0 is the clk cycle in which corr_dump_ready is first high after
  // CTRL.RUN. A record for cycle c is on the pins from the middle of cycle
  // c, so it is first sampled at the edge that ends cycle c. A transfer is
  // counted in the cycle that ends at its edge.
  bit          case_armed;
  bit          timing;
  bit          comparing;
  longint      cycle;
  int          dump_next;
  bit          dump_pending;
  int          ins_next;
  bit          ins_pending;
  int          write_next;
  int          case_serial;
  int          cmd_count;
  int          state_count;
  int          ready_mode;
  int          cmd_chance;
  int          state_chance;
  int          window_left;
  bit          state_hold;
  bit          state_trickle;
  int          cmd_hold_left;
  bit          stall_armed;
  int          stall_after;
  bit          loop_running;
  longint      state_release_at;
  int          state_word_errors;

  // Epoch bookkeeping on the command link
  longint      last_dump_cycle [2];
  bit          dump_seen [2];
  int          group_count;
  bit          group_tag;
  bit          group_open;
  bit          previous_tag;
  bit          previous_valid;
  int          group_last_channel;
  longint      group_start;
  longint      group_first_cycle;
  longint      group_last_cycle;
  int          groups_done;
  longint      epoch_cycles_max;

  initial begin
    case_armed        = 1'b0;
    timing            = 1'b0;
    comparing         = 1'b0;
    cycle             = 0;
    ready_mode        = 0;
    case_serial       = 0;
    cmd_chance        = 100;
    state_chance      = 100;
    window_left       = 0;
    state_hold        = 1'b0;
    state_trickle     = 1'b0;
    cmd_hold_left     = 0;
    stall_armed       = 1'b0;
    loop_running      = 1'b0;
    state_release_at  = -1;
    state_word_errors = 0;
    corr_dump_valid   = 1'b0;
    corr_dump_data    = 64'd0;
    nav_ins_valid     = 1'b0;
    nav_ins_data      = 96'd0;
    corr_cmd_ready    = 1'b1;
    nav_state_ready   = 1'b1;
    epoch_cycles_max  = -1;
    clear_case_state();
  end

  function automatic void clear_case_state();
    dump_next          = 0;
    dump_pending       = 1'b0;
    ins_next           = 0;
    ins_pending        = 1'b0;
    write_next         = 0;
    cmd_count          = 0;
    state_count        = 0;
    group_count        = 0;
    group_open         = 1'b0;
    previous_valid     = 1'b0;
    groups_done        = 0;
    group_last_channel = -1;
    dump_seen[0]       = 1'b0;
    dump_seen[1]       = 1'b0;
  endfunction

  function automatic string command_text(input logic [71:0] word);
    return $sformatf("chan %0d tag %0d lock %0d phase %h rate %h",
                     word[69:64], word[70], word[71], word[31:0], word[63:32]);
  endfunction

  function automatic void close_group();
    if (group_count != enabled_count) begin
      fail($sformatf("epoch with tag %0d sent %0d commands, %0d channels are enabled",
                     group_tag, group_count, enabled_count));
    end
    previous_tag   = group_tag;
    previous_valid = 1'b1;
    group_open     = 1'b0;
    group_count    = 0;
    groups_done++;
  endfunction

  function automatic void take_command(input logic [71:0] word);
    int index;
    bit tag;
    int channel;

    index = cmd_count;
    cmd_count++;
    if (index >= cmd_records.size()) begin
      fail($sformatf("command %0d in cycle %0d is beyond the %0d expected: %s",
                     index, cycle, cmd_records.size(), command_text(word)));
    end else if (word !== cmd_records[index]) begin
      fail($sformatf("command %0d in cycle %0d: expected %s, got %s",
                     index, cycle, command_text(cmd_records[index]), command_text(word)));
    end

    tag     = word[70];
    channel = int'(word[69:64]);

    if (group_open && tag != group_tag) begin
      close_group();
    end
    if (!group_open) begin
      if (previous_valid && tag == previous_tag) begin
        fail($sformatf("two epochs in a row sent commands with tag %0d", tag));
      end
      group_open         = 1'b1;
      group_tag          = tag;
      group_last_channel = -1;
      group_start        = dump_seen[tag] ? last_dump_cycle[tag] : -1;
      group_first_cycle  = cycle;
    end
    if (!enabled[channel]) begin
      fail($sformatf("command for channel %0d, which is not enabled", channel));
    end
    if (channel <= group_last_channel) begin
      fail($sformatf("command for channel %0d after channel %0d in one epoch", channel, group_last_channel));
    end
    group_last_channel = channel;
    group_count++;

    if (group_count == enabled_count) begin
      group_last_cycle = cycle;
      if (group_start >= 0 && cycle - group_start > epoch_cycles_max) begin
        epoch_cycles_max = cycle - group_start;
      end
      if (group_start >= 0) begin
        note($sformatf("epoch with tag %0d: last dump in cycle %0d, last command in cycle %0d, %0d cycles",
                       tag, group_start, cycle, cycle - group_start));
        if (case_name == "prop" && cycle - group_start != PROP_EPOCH_CYCLES) begin
          fail($sformatf("prop epoch took %0d cycles from its last dump to its last command, not %0d",
                         cycle - group_start, PROP_EPOCH_CYCLES));
        end
      end
      close_group();
    end
  endfunction

  function automatic void take_state(input logic [63:0] word);
    int index;
    index = state_count;
    state_count++;
    if (index >= state_records.size()) begin
      fail($sformatf("state transfer %0d in cycle %0d is beyond the %0d expected: %h",
                     index, cycle, state_records.size(), word));
    end else if (word !== state_records[index]) begin
      state_word_errors += int'(word[31:0] !== state_records[index][31:0])
                         + int'(word[63:32] !== state_records[index][63:32]);
      fail($sformatf("state transfer %0d (message %0d, words %0d and %0d) in cycle %0d: expected %h, got %h",
                     index, index / MESSAGE_TRANSFERS, 2 * (index % MESSAGE_TRANSFERS),
                     2 * (index % MESSAGE_TRANSFERS) + 1, cycle, state_records[index], word));
    end
    if (index % MESSAGE_TRANSFERS == MESSAGE_TRANSFERS - 1 && word[63:58] != 6'd0) begin
      fail($sformatf("state message %0d: status word %h has reserved bits set", index / MESSAGE_TRANSFERS, word[63:32]));
    end
  endfunction

  // Transfers, at the edge that ends a cycle
  always @(posedge clk) begin
    if (timing) begin
      if (corr_dump_valid && corr_dump_ready === 1'b1) begin
        last_dump_cycle[corr_dump_data[54]] = cycle;
        dump_seen[corr_dump_data[54]]       = 1'b1;
        dump_next++;
        dump_pending = 1'b0;
      end
      if (nav_ins_valid && nav_ins_ready === 1'b1) begin
        ins_next++;
        ins_pending = 1'b0;
      end
    end

    if (corr_cmd_valid === 1'b1 && corr_cmd_ready === 1'b1 && comparing) begin
      take_command(corr_cmd_data);
    end
    if (nav_state_valid === 1'b1 && nav_state_ready === 1'b1 && comparing) begin
      take_state(nav_state_data);
    end
    if (corr_cmd_valid === 1'b1 && corr_cmd_ready === 1'b1 && loop_running) begin
      loop_command(corr_cmd_data);
    end
    if (nav_state_valid === 1'b1 && nav_state_ready === 1'b1 && loop_running) begin
      loop_state(nav_state_data);
    end

    if (timing) begin
      cycle++;
    end
  end

  // Offers and readies, in the middle of a cycle
  always @(negedge clk) begin
    if (case_armed && !timing && rst_n && corr_dump_ready === 1'b1) begin
      timing = 1'b1;
      cycle  = 0;
    end

    if (timing && rst_n) begin
      if (!dump_pending && dump_next < dump_records.size() && longint'(dump_records[dump_next][95:64]) <= cycle) begin
        corr_dump_data  <= dump_records[dump_next][63:0];
        corr_dump_valid <= 1'b1;
        dump_pending = 1'b1;
      end else if (!dump_pending) begin
        corr_dump_valid <= 1'b0;
      end

      if (!ins_pending && ins_next < ins_records.size() && longint'(ins_records[ins_next][127:96]) <= cycle) begin
        nav_ins_data  <= ins_records[ins_next][95:0];
        nav_ins_valid <= 1'b1;
        ins_pending = 1'b1;
      end else if (!ins_pending) begin
        nav_ins_valid <= 1'b0;
      end
    end else begin
      corr_dump_valid <= 1'b0;
      nav_ins_valid   <= 1'b0;
      dump_pending = 1'b0;
      ins_pending  = 1'b0;
    end

    case (ready_mode)
      1: begin
        corr_cmd_ready  <= !corr_cmd_ready;
        nav_state_ready <= !nav_state_ready;
      end
      2: begin
        // Windows of a few hundred cycles, each with its own acceptance rate
        if (window_left == 0) begin
          window_left  = draw_range(20, 1500);
          cmd_chance   = draw_range(0, 4) * 25;
          state_chance = draw_range(0, 4) * 25;
          if (cmd_chance == 0) cmd_chance = 5;
          if (state_chance == 0) state_chance = 5;
        end
        window_left--;
        corr_cmd_ready  <= (draw_range(0, 99) < cmd_chance);
        nav_state_ready <= (draw_range(0, 99) < state_chance);
      end
      default: begin
        corr_cmd_ready  <= 1'b1;
        nav_state_ready <= 1'b1;
      end
    endcase

    // The hold starts once the armed number of state transfers is reached
    if (stall_armed && state_count >= stall_after) begin
      state_hold  = 1'b1;
      stall_armed = 1'b0;
    end
    if (state_hold && state_release_at >= 0 && cycle >= state_release_at) begin
      state_hold       = 1'b0;
      state_release_at = -1;
    end
    if (state_hold) begin
      nav_state_ready <= 1'b0;
    end else if (state_trickle) begin
      nav_state_ready <= (draw_range(0, 99) < 10);
    end
    if (cmd_hold_left > 0) begin
      corr_cmd_ready <= 1'b0;
      cmd_hold_left--;
    end
  end

  // ====================================================================
  // Register access
  // ====================================================================
  // Every access is made by one process, so that its checks are built
  // once. The tasks below post a request and wait for it.
  bit          op_busy = 1'b0;
  bit          op_write;
  bit          op_compare;
  bit          op_quiet;
  logic [15:0] op_address;
  logic [31:0] op_data;
  logic [31:0] op_mask;
  logic [1:0]  op_expected;
  logic [1:0]  op_status;
  logic [31:0] op_read;
  bit          op_replied;

  initial begin
    bit consistent;
    forever begin
      wait (op_busy);
      master.access(op_write, op_address, op_write ? op_data : 32'd0, op_status, op_read, op_replied, consistent);
      if (op_replied && !consistent) begin
        fail($sformatf("access (write %b) of %h: reply does not echo the request (status %0d data %h)",
                       op_write, op_address, op_status, op_read));
      end
      if (!op_quiet) begin
        if (!op_replied) begin
          fail($sformatf("access (write %b) of %h: no reply", op_write, op_address));
        end else if (op_status !== op_expected) begin
          fail($sformatf("access (write %b) of %h: status %0d, expected %0d", op_write, op_address, op_status, op_expected));
        end else if (op_compare && (op_read & op_mask) !== (op_data & op_mask)) begin
          fail($sformatf("register %h reads %h, expected %h (mask %h)", op_address, op_read, op_data, op_mask));
        end
      end
      op_busy = 1'b0;
    end
  end

  task automatic reg_op(input bit          write,
                        input logic [15:0] address,
                        input logic [31:0] data,
                        input logic [1:0]  expected,
                        input bit          compare,
                        input logic [31:0] mask,
                        input bit          quiet);
    // A case's timed writes may share the ring with a test's own accesses
    while (op_busy) begin
      wait (!op_busy);
    end
    op_write    = write;
    op_address  = address;
    op_data     = data;
    op_expected = expected;
    op_compare  = compare;
    op_mask     = mask;
    op_quiet    = quiet;
    op_busy     = 1'b1;
    wait (!op_busy);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected = STATUS_OK);
    reg_op(1'b1, address, data, expected, 1'b0, 32'd0, 1'b0);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected = STATUS_OK);
    reg_op(1'b0, address, 32'd0, expected, 1'b0, 32'd0, 1'b0);
    data = op_read;
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    reg_op(1'b0, address, expected, STATUS_OK, 1'b1, mask, 1'b0);
  endtask

  // The caller judges the outcome
  task automatic ring_access(input  bit          write,
                             input  logic [15:0] address,
                             input  logic [31:0] data,
                             output logic [1:0]  status,
                             output logic [31:0] read_data,
                             output bit          replied);
    reg_op(write, address, data, STATUS_OK, 1'b0, 32'd0, 1'b1);
    status    = op_status;
    read_data = op_read;
    replied   = op_replied;
  endtask

  // Polls RING_STATUS until the ring node sees the main domain out of reset
  task automatic wait_main_ready();
    logic [31:0] data;
    int          tries;
    tries = 0;
    do begin
      reg_read(REG_RING_STATUS, data);
      tries++;
    end while (data[1] !== 1'b0 && tries < 20);
    if (data[1] !== 1'b0) begin
      fail("RING_STATUS.MAIN_IN_RESET stays set after rst_n was released");
    end
  endtask

  // ====================================================================
  // Case runner
  // ====================================================================
  localparam int CASE_LOAD      = 1;
  localparam int CASE_CONFIGURE = 2;
  localparam int CASE_TIME_ZERO = 3;
  localparam int CASE_FINISH    = 4;

  int    case_request = 0;
  string case_request_name;

  initial begin
    forever begin
      wait (case_request != 0);
      case (case_request)
        CASE_LOAD:      load_case(case_request_name);
        CASE_CONFIGURE: configure_case();
        CASE_TIME_ZERO: wait_time_zero();
        default:        finish_case();
      endcase
      case_request = 0;
    end
  end

  task automatic case_step(input int step, input string name = "");
    case_request_name = name;
    case_request      = step;
    wait (case_request == 0);
  endtask

  task automatic start_case(input string name);
    case_step(CASE_LOAD, name);
    case_step(CASE_CONFIGURE);
    case_step(CASE_TIME_ZERO);
  endtask

  task automatic run_case(input string name);
    start_case(name);
    case_step(CASE_FINISH);
  endtask

  task automatic stop_case();
    comparing  = 1'b0;
    case_armed = 1'b0;
    timing     = 1'b0;
  endtask

  // The configuration ends with CTRL.RUN, after which readies may rise
  task automatic configure_case();
    stop_case();
    clear_case_state();
    case_serial++;
    foreach (config_records[k]) begin
      if (config_records[k][47:32] == REG_CTRL && config_records[k][0]) begin
        run_started = 1'b1;
        comparing   = 1'b1;
        case_armed  = 1'b1;
      end
      reg_write(config_records[k][47:32], config_records[k][31:0]);
    end
  endtask

  task automatic wait_time_zero();
    int waited;
    waited = 0;
    while (!timing && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!timing) begin
      fail("corr_dump_ready did not rise within 20,000 cycles of CTRL.RUN");
    end
  endtask

  // Ring writes that the case makes while it runs, each from the cycle in
  // its record. A write cut off by a new case is not counted.
  initial begin
    int serial;
    forever begin
      @(posedge clk);
      if (timing && write_next < write_records.size()
          && longint'(write_records[write_next][79:48]) <= cycle) begin
        serial = case_serial;
        reg_write(write_records[write_next][47:32], write_records[write_next][31:0]);
        if (serial == case_serial) begin
          write_next++;
        end
      end
    end
  end

  // Waits for every expected transfer and a quiet spell after it, then
  // reads the registers that the case lists
  task automatic finish_case();
    longint      last_input;
    logic [31:0] data;

    last_input = 0;
    if (dump_records.size() != 0) begin
      last_input = longint'(dump_records[dump_records.size() - 1][95:64]);
    end
    if (ins_records.size() != 0 && longint'(ins_records[ins_records.size() - 1][127:96]) > last_input) begin
      last_input = longint'(ins_records[ins_records.size() - 1][127:96]);
    end

    while (timing && (cmd_count < cmd_records.size() || state_count < state_records.size()
                      || dump_next < dump_records.size() || ins_next < ins_records.size()
                      || write_next < write_records.size())
           && cycle < last_input + 250000) begin
      @(posedge clk);
    end
    if (!timing) begin
      fail("the case lost its time base");
    end
    if (dump_next < dump_records.size()) begin
      fail($sformatf("only %0d of %0d dumps were accepted", dump_next, dump_records.size()));
    end
    if (ins_next < ins_records.size()) begin
      fail($sformatf("only %0d of %0d INS increments were accepted", ins_next, ins_records.size()));
    end
    if (write_next < write_records.size()) begin
      fail($sformatf("only %0d of %0d timed ring writes were made", write_next, write_records.size()));
    end

    repeat (200) @(posedge clk);

    if (cmd_count != cmd_records.size()) begin
      fail($sformatf("%0d commands received, %0d expected", cmd_count, cmd_records.size()));
    end
    if (state_count != state_records.size()) begin
      fail($sformatf("%0d state transfers received, %0d expected", state_count, state_records.size()));
    end
    if (state_count % MESSAGE_TRANSFERS != 0) begin
      fail($sformatf("the last state message stopped after %0d of %0d transfers",
                     state_count % MESSAGE_TRANSFERS, MESSAGE_TRANSFERS));
    end
    if (group_open) begin
      fail($sformatf("the last epoch sent %0d of %0d commands", group_count, enabled_count));
    end

    foreach (reg_records[k]) begin
      reg_read(reg_records[k][47:32], data);
      if (data !== reg_records[k][31:0]) begin
        fail($sformatf("register %h at the end: expected %h, got %h", reg_records[k][47:32], reg_records[k][31:0], data));
      end
    end

    note($sformatf("done at cycle %0d: %0d commands in %0d epochs, %0d state transfers, %0d registers read",
                   cycle, cmd_count, groups_done, state_count, reg_records.size()));
    stop_case();
  endtask

  // Main reset between cases, then wait for the ring node to see it end
  task automatic reset_between_cases();
    main_reset(MAIN_RESET_CYCLES, clk_period * 0.37);
    wait_main_ready();
  endtask

  task automatic wait_dumps(input int count);
    int waited;
    waited = 0;
    while (dump_next < count && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (dump_next < count) begin
      fail($sformatf("waited for %0d dumps, %0d were accepted", count, dump_next));
    end
  endtask

  task automatic wait_commands(input int count);
    int waited;
    waited = 0;
    while (cmd_count < count && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (cmd_count < count) begin
      fail($sformatf("waited for %0d commands, %0d came", count, cmd_count));
    end
  endtask

  // ====================================================================
  // Tests
  // ====================================================================
  localparam int TEST_WORKLOAD   = 1;
  localparam int TEST_CASES      = 2;
  localparam int TEST_REGISTERS  = 3;
  localparam int TEST_RING_RESET = 4;
  localparam int TEST_RESETS     = 5;
  localparam int TEST_FIRST_ACCESS = 6;
  localparam int TEST_RESET_WRITE  = 7;
  localparam int TEST_STATE_STALL  = 8;
  localparam int TEST_CLOSED_LOOP  = 9;
  localparam int TEST_HANDOVER     = 10;

  int    selected  = 0;
  bit    test_done = 1'b0;
  string default_cases;

  // --------------------------------------------------------------------
  // Model cases
  // --------------------------------------------------------------------
  initial begin
    wait (selected == TEST_WORKLOAD);
    run_case("workload");
    if (epoch_cycles_max < 0) begin
      fail("no complete epoch to measure");
    end else begin
      $display("FIGURE epoch_cycles %0d", epoch_cycles_max);
    end
    test_done = 1'b1;
  end

  function automatic void seed_draw(input longint value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (value * 64'h2545_F491_4F6C_DD1D);
    window_left  = 0;
  endfunction

  function automatic void split_list(input string list, ref string items [$]);
    int first;
    items.delete();
    first = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list.getc(k) == ",") begin
        if (k > first) items.push_back(list.substr(first, k - 1));
        first = k + 1;
      end
    end
  endfunction

  // +seeds= repeats the list once for each seed, the draw restarted from
  // that seed after the reset between cases
  initial begin
    string list;
    string names [$];
    string seeds [$];

    wait (selected == TEST_CASES);
    if (!$value$plusargs("cases=%s", list)) list = default_cases;
    split_list(list, names);
    if ($value$plusargs("seeds=%s", list)) begin
      split_list(list, seeds);
    end else begin
      seeds.push_back($sformatf("%0d", seed));
    end
    foreach (seeds[s]) begin
      foreach (names[k]) begin
        if (s != 0 || k != 0) reset_between_cases();
        if (s != 0 && k == 0) begin
          seed_draw(longint'(seeds[s].atoi()));
          note($sformatf("draw restarted from seed %s", seeds[s]));
        end
        run_case(names[k]);
      end
    end
    test_done = 1'b1;
  end

  // --------------------------------------------------------------------
  // Register map and ring protocol
  // --------------------------------------------------------------------
  // Packets for other nodes and other operations, and bytes outside a
  // packet, pass unchanged. The latency is checked where timed is set.
  task automatic check_forwarding(input bit timed);
    logic [7:0] packet [7];
    bit         unchanged;
    longint     latency;

    for (int k = 0; k < 4; k++) begin
      case (k)
        0:       packet = '{8'h34, 8'h00, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44};
        1:       packet = '{8'h50, 8'h00, 8'h04, 8'h01, 8'h02, 8'h03, 8'h04};
        2:       packet = '{8'h5C, 8'h00, 8'h04, 8'hF1, 8'hF2, 8'hF3, 8'hF4};
        default: packet = '{8'hF8, 8'hF0, 8'h01, 8'h01, 8'h00, 8'h00, 8'h00};
      endcase
      master.pass_through(packet, unchanged, latency);
      if (!unchanged || (timed && latency != FORWARD_CYCLES)) begin
        fail($sformatf("packet with header %h: came back unchanged %b, after %0d cycles", packet[0], unchanged, latency));
      end
    end
    master.stray_byte(8'hA5, unchanged, latency);
    if (!unchanged || (timed && latency != FORWARD_CYCLES)) begin
      fail($sformatf("byte outside a packet: came back %b, after %0d cycles", unchanged, latency));
    end
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] reset_value, input logic [31:0] writable);
    reg_check(address, reset_value);
    if (writable != 32'd0) begin
      reg_write(address, 32'hA5C3_5A3C);
      reg_check(address, 32'hA5C3_5A3C & writable);
      reg_write(address, 32'h5A3C_A5C3);
      reg_check(address, 32'h5A3C_A5C3 & writable);
      reg_write(address, reset_value);
    end else begin
      reg_write(address, 32'h0000_0000, STATUS_ADDR);
      reg_check(address, reset_value);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [7:0]  head [7];
    logic [7:0]  whole [7];
    logic [7:0]  reply [7];
    bit          seen;
    logic [15:0] unmapped [14];
    logic [15:0] registers [20];
    logic [31:0] defaults [20];
    logic [31:0] writable [20];

    wait (selected == TEST_REGISTERS);
    wait_main_ready();
    check_forwarding(1'b0);

    // Ring node registers
    reg_check(REG_RING_ID, RING_ID_VALUE);
    reg_write(REG_RING_ID, 32'd0, STATUS_ADDR);
    reg_check(REG_RING_STATUS, 32'h0000_0001);
    reg_write(REG_RING_STATUS, 32'h0000_0001);
    reg_check(REG_RING_STATUS, 32'h0000_0000);
    reg_read(16'hF002, data, STATUS_ADDR);
    reg_write(16'hF0FF, 32'd0, STATUS_ADDR);

    // Main registers: reset value and the bits that a write keeps
    registers = '{REG_EPOCH, REG_EXPONENT, REG_CH_ENABLE_LO, REG_CH_ENABLE_HI, REG_DUMP_DEADLINE,
                  REG_INS_DEADLINE, REG_EPOCH_PERIOD, REG_LATCH_FRACTION, REG_INIT_EXP, REG_STALE_DUMPS,
                  REG_STALE_INS, REG_SKIPPED, REG_BAD_S, REG_CLAMP_STICKY, REG_P0_POS, 16'h0015,
                  REG_Q_POS, 16'h001D, REG_CTRL, REG_STATUS};
    defaults  = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd20000,
                  32'd4000, 32'd104000, 32'd50412, 32'd0, 32'd0,
                  32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
                  32'd0, 32'd0, 32'd0, 32'd0};
    writable  = '{32'd0, 32'd0, '1, '1, 32'h000F_FFFF,
                  32'h000F_FFFF, 32'h000F_FFFF, 32'h0000_FFFF, 32'h0000_00FF, 32'd0,
                  32'd0, 32'd0, 32'd0, 32'd0, '1, '1,
                  '1, '1, 32'd0, 32'd0};
    for (int k = 0; k < 18; k++) begin
      check_register(registers[k], defaults[k], writable[k]);
    end
    for (int k = 1; k < 5; k++) begin
      check_register(REG_P0_POS + 16'(k), 32'd0, '1);
      check_register(REG_Q_POS + 16'(k), 32'd0, '1);
    end
    check_register(REG_NOISE_EXP, 32'd0, 32'h0000_1F1F);
    reg_check(REG_CTRL, 32'd0);

    // STATUS bits are cleared by writing one, READY is read only
    reg_check(REG_STATUS, 32'd0);
    reg_write(REG_STATUS, 32'h0000_000F);
    reg_check(REG_STATUS, 32'd0);

    // A seven-byte packet cut short by a new frame is no request. The read
    // that cuts it is served, and a foreign packet that cuts it passes.
    reg_write(REG_P0_POS, 32'h1111_2222);
    head  = '{8'h58, 8'h00, 8'h10, 8'hEE, 8'hEE, 8'hEE, 8'hEE};
    whole = '{8'h54, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h00};
    master.cut_packet(head, 3, whole, seen, reply);
    if (!seen || reply[0] !== 8'h54 || reply[1] !== 8'h00 || reply[2] !== 8'h10
        || {reply[6], reply[5], reply[4], reply[3]} !== 32'h1111_2222) begin
      fail($sformatf("read after a cut write fragment: seen %b, reply %p", seen, reply));
    end
    whole = '{8'h38, 8'h00, 8'h10, 8'h12, 8'h34, 8'h56, 8'h78};
    master.cut_packet(head, 5, whole, seen, reply);
    if (!seen || reply !== whole) begin
      fail($sformatf("foreign packet after a cut write fragment: seen %b, reply %p", seen, reply));
    end
    reg_check(REG_P0_POS, 32'h1111_2222);
    reg_write(REG_P0_POS, 32'd0);

    // Addresses with no register
    unmapped = '{16'h0016, 16'h0017, 16'h001E, 16'h001F, REG_R_DEFAULT, 16'h0021, 16'h0100,
                 16'h0FFF, 16'h1100, 16'h2100, 16'h3000, 16'h8000, 16'hEFFF, 16'hF100};
    foreach (unmapped[k]) begin
      reg_read(unmapped[k], data, STATUS_ADDR);
      reg_write(unmapped[k], 32'h1234_5678, STATUS_ADDR);
    end

    // Channel memories: geometry and R, Doppler aid, read-only NCO words
    for (int m = 0; m < 64; m += 21) begin
      for (int w = 0; w < 4; w++) begin
        reg_write(REG_CHAN_B + 16'(4 * m + w), channel_pattern(m, w));
      end
      reg_write(REG_CHAN_A + 16'(4 * m + 3), channel_pattern(m, 4));
      for (int w = 0; w < 3; w++) begin
        reg_write(REG_CHAN_A + 16'(4 * m + w), 32'hFFFF_FFFF, STATUS_ADDR);
      end
    end
    for (int m = 0; m < 64; m += 21) begin
      for (int w = 0; w < 4; w++) begin
        reg_check(REG_CHAN_B + 16'(4 * m + w), channel_pattern(m, w), w == 3 ? '1 : 32'h00FF_FFFF);
      end
      reg_check(REG_CHAN_A + 16'(4 * m + 3), channel_pattern(m, 4));
    end

    // CTRL.RUN with no channel enabled: initialization alone, no epoch. The
    // exponent starts far below the range that R and Q can be scaled to.
    reg_write(REG_INIT_EXP, 32'h0000_00C0);
    run_started = 1'b1;
    reg_write(REG_CTRL, 32'd1);
    data = 32'd0;
    for (int tries = 0; tries < 40 && data[0] !== 1'b1; tries++) begin
      reg_read(REG_STATUS, data);
    end
    if (data[0] !== 1'b1) begin
      fail("STATUS.READY not set after CTRL.RUN");
    end
    if (corr_dump_ready !== 1'b1 || nav_ins_ready !== 1'b1) begin
      fail($sformatf("after initialization corr_dump_ready %b nav_ins_ready %b", corr_dump_ready, nav_ins_ready));
    end
    reg_check(REG_CTRL, 32'd1, 32'd1);
    reg_write(REG_CTRL, 32'd0);
    reg_check(REG_CTRL, 32'd1, 32'd1);
    reg_check(REG_EPOCH, 32'd0);
    reg_check(REG_EXPONENT, 32'h0000_00C0, 32'h0000_00FF);
    for (int m = 0; m < 64; m += 21) begin
      for (int w = 0; w < 3; w++) begin
        reg_check(REG_CHAN_A + 16'(4 * m + w), 32'd0);
      end
      reg_check(REG_CHAN_A + 16'(4 * m + 3), channel_pattern(m, 4));
      reg_check(REG_CHAN_B + 16'(4 * m), channel_pattern(m, 0), 32'h0FFF_FFFF);
      reg_check(REG_CHAN_B + 16'(4 * m + 1), channel_pattern(m, 1), 32'h00FF_FFFF);
      reg_check(REG_CHAN_B + 16'(4 * m + 3), channel_pattern(m, 3));
    end
    test_done = 1'b1;
  end

  // The line of sight fills bits 23:0, and word 0 keeps its top byte for
  // the lock counter
  function automatic logic [31:0] channel_pattern(input int channel, input int word);
    logic [31:0] value;
    value = 32'h1357_9BDF * 32'(word + 1) ^ 32'(channel * 32'h0101_0101);
    if (word == 0) value[31:24] = 8'd0;
    return value;
  endfunction

  // --------------------------------------------------------------------
  // Ring reset in each cycle of a register write
  // --------------------------------------------------------------------
  longint ring_reset_fall_cycle;

  always @(negedge ring_rst_n) begin
    ring_reset_fall_cycle = master.cycle;
  end

  // One write with a ring reset asserted phase ns after the (k + 1)-th
  // rising edge that follows its first byte. outcome is 0 for not done, 1
  // for done with the reply lost, and 2 for a reply.
  task automatic cut_write(input  int          k,
                           input  real         phase,
                           input  logic [15:0] address,
                           input  logic [31:0] new_value,
                           inout  logic [31:0] old_value,
                           output int          outcome);
    logic [1:0]  status;
    logic [31:0] data;
    bit          replied;

    // A reply must have left the node before the reset, never after it
    ring_reset_fall_cycle = -1;
    start_ring_reset(k, 1'b1, RING_RESET_CYCLES, phase);
    ring_access(1'b1, address, new_value, status, data, replied);
    wait_resets();
    if (replied && master.job_reply.start_cycle > ring_reset_fall_cycle) begin
      fail($sformatf("ring reset in cycle %0d of a write: a reply started after the reset", k));
    end
    repeat (8) @(posedge ring_clk);

    reg_read(address, data);
    outcome = 0;
    if (replied) begin
      outcome = 2;
      if (status !== STATUS_OK || data !== new_value) begin
        fail($sformatf("ring reset after a whole write: status %0d, register holds %h, not %h", status, data, new_value));
      end
      note($sformatf("ring reset in cycle %0d falls after the reply: sweep over %0d cycles ends", k, k));
    end else if (data === new_value) begin
      outcome = 1;
    end else if (data !== old_value) begin
      fail($sformatf("ring reset in cycle %0d of a write: register holds %h, neither the old %h nor the new %h",
                     k, data, old_value, new_value));
    end
    if (!replied) begin
      note($sformatf("ring reset in cycle %0d, %0.1f ns after the edge: write %s", k, phase,
                     data === new_value ? "done, reply lost" : "not done"));
    end

    // A late repeat of the interrupted write would overwrite this one
    old_value = ~new_value;
    reg_write(address, old_value);
    repeat (20) @(posedge ring_clk);
    reg_check(address, old_value);
  endtask

  // Once the main side has sampled the request, a later reset cannot undo it
  task automatic check_order(input int outcome, inout int reached, input int position);
    if (outcome < reached) begin
      fail($sformatf("ring reset at position %0d of a sweep: write not done after an earlier reset left it done", position));
    end else begin
      reached = outcome;
    end
  endtask

  initial begin
    logic [1:0]  status;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          replied;
    logic [15:0] address;
    int          counts [3];
    int          outcome;
    int          reached;
    int          first_done;
    real         phase;

    wait (selected == TEST_RING_RESET);
    wait_main_ready();
    reg_write(REG_P0_VEL, 32'h0BAD_F00D);

    reg_write(REG_P0_POS, 32'h0101_0101);
    reg_write(REG_CHAN_B + 16'd7, 32'h0101_0101);

    // Cycle k of the transfer ends at the k-th rising edge after its first
    // byte is driven. The sweep ends at the first reset that falls after
    // the whole reply has come back. A register is written first, then a
    // channel memory word, which waits for a free memory port.
    counts     = '{0, 0, 0};
    first_done = -1;
    for (int pass = 0; pass < 2; pass++) begin
      phase     = (pass == 0) ? 0.23 * RING_PERIOD : 0.71 * RING_PERIOD;
      address   = (pass == 0) ? REG_P0_POS : REG_CHAN_B + 16'd7;
      old_value = 32'h0101_0101;
      outcome   = 0;
      reached   = 0;
      for (int k = 0; k < 80 && outcome != 2; k++) begin
        new_value = {8'(2 * k + 64 * pass + 2), 8'(2 * k + 64 * pass + 3), 8'(k + 64), 8'(k + 128)};
        cut_write(k, phase, address, new_value, old_value, outcome);
        counts[outcome]++;
        check_order(outcome, reached, k);
        if (pass == 0 && outcome == 1 && first_done < 0) begin
          first_done = k;
        end
      end
      if (outcome != 2) begin
        fail("the ring reset sweep never reached the end of the transfer");
      end
    end

    // The register write again, with the reset stepped in 1 ns over the
    // edge that raises the request, so that some reset lands while the
    // main side has seen the request for a single clk cycle
    if (first_done < 0) begin
      fail("no ring reset left a register write done");
    end else begin
      old_value = 32'h0101_0101;
      reg_write(REG_P0_POS, old_value);
      reached = 0;
      for (int step = 0; step < 12; step++) begin
        new_value = {8'(first_done), 8'(step), 8'hC3, 8'h5A};
        cut_write(first_done, 0.5 + step, REG_P0_POS, new_value, old_value, outcome);
        counts[outcome]++;
        check_order(outcome, reached, step);
        if (outcome == 2) begin
          fail($sformatf("ring reset %0.1f ns into cycle %0d of a write: the reply came back", 0.5 + step, first_done));
        end
      end
    end

    // A long ring reset over the request and its acknowledge, which must
    // set MAIN_RESET again
    reg_write(REG_RING_STATUS, 32'h0000_0001);
    reg_check(REG_RING_STATUS, 32'd0);
    old_value = 32'h0202_0202;
    reg_write(REG_P0_POS, old_value);
    start_ring_reset(first_done, 1'b1, 40, 0.5 * RING_PERIOD);
    ring_access(1'b1, REG_P0_POS, 32'h0303_0303, status, data, replied);
    wait_resets();
    repeat (8) @(posedge ring_clk);
    reg_read(REG_P0_POS, data);
    if (replied || (data !== old_value && data !== 32'h0303_0303)) begin
      fail($sformatf("long ring reset during a write: replied %b, register holds %h", replied, data));
    end

    reg_check(REG_P0_VEL, 32'h0BAD_F00D);
    reg_check(REG_RING_ID, RING_ID_VALUE);
    reg_check(REG_RING_STATUS, 32'h0000_0001);
    note($sformatf("ring reset during a write: %0d done with reply lost, %0d not done", counts[1], counts[0]));
    if (counts[1] == 0 || counts[0] == 0) begin
      fail("the sweep did not reach both outcomes, so it did not cover the handshake");
    end
    test_done = 1'b1;
  end

  // --------------------------------------------------------------------
  // Each reset alone and both together, in traffic
  // --------------------------------------------------------------------
  // An access that must either be made or be refused with ERR_RESET
  task automatic write_either(input logic [15:0] address, input logic [31:0] value, input logic [31:0] reset_value);
    logic [1:0]  status;
    logic [31:0] data;
    bit          replied;
    ring_access(1'b1, address, value, status, data, replied);
    if (!replied) begin
      fail($sformatf("first access after the reset: write to %h got no reply", address));
      return;
    end
    wait_main_ready();
    reg_read(address, data);
    if (status == STATUS_OK && data !== value) begin
      fail($sformatf("first access after the reset: write answered OK but %h reads %h, not %h", address, data, value));
    end else if (status == STATUS_RESET && data !== reset_value) begin
      fail($sformatf("first access after the reset: write answered ERR_RESET but %h reads %h, not %h", address, data, reset_value));
    end else if (status != STATUS_OK && status != STATUS_RESET) begin
      fail($sformatf("first access after the reset: write answered status %0d", status));
    end
    note($sformatf("first access after the reset: write answered %s", status == STATUS_OK ? "OK" : "ERR_RESET"));
  endtask

  task automatic check_main_defaults();
    reg_check(REG_CTRL,           32'd0);
    reg_check(REG_STATUS,         32'd0);
    reg_check(REG_EPOCH,          32'd0);
    reg_check(REG_CH_ENABLE_LO,   32'd0);
    reg_check(REG_EPOCH_PERIOD,   32'd104000);
    reg_check(REG_LATCH_FRACTION, 32'd50412);
    reg_check(REG_STALE_DUMPS,    32'd0);
    reg_check(REG_SKIPPED,        32'd0);
  endtask

  // The steps run as separate processes, one after the other
  int    reset_step = 0;
  string reset_case;

  initial begin
    wait (selected == TEST_RESETS);
    if (!$value$plusargs("case=%s", reset_case)) reset_case = default_cases;
    reset_step = 1;
    wait (reset_step == 6);
    test_done = 1'b1;
  end

  // Ring reset alone, in main traffic, with a read in flight
  initial begin
    logic [1:0]  status;
    logic [31:0] data;
    bit          replied;

    wait (reset_step == 1);
    start_case(reset_case);
    wait_commands(enabled_count / 2);
    start_ring_reset(3, 1'b1, RING_RESET_CYCLES, 0.41 * RING_PERIOD);
    ring_access(1'b0, REG_EPOCH, 32'd0, status, data, replied);
    wait_resets();
    if (replied) begin
      fail("a read cut by a ring reset was answered");
    end
    reg_check(REG_CH_ENABLE_LO, enabled[31:0]);
    reg_check(REG_RING_ID, RING_ID_VALUE);

    // A ring reset sets MAIN_RESET, because the node could not watch the
    // main domain meanwhile
    reg_check(REG_RING_STATUS, 32'h0000_0001);
    reg_write(REG_RING_STATUS, 32'h0000_0001);
    reg_check(REG_RING_STATUS, 32'd0);
    case_step(CASE_FINISH);
    reset_step = 2;
  end

  // Main reset alone, while dumps arrive
  initial begin
    wait (reset_step == 2);
    reset_between_cases();
    start_case(reset_case);
    wait_dumps(dump_records.size() / 2 + 1);
    main_reset(MAIN_RESET_CYCLES, 0.53 * clk_period);
    wait_main_ready();
    reg_check(REG_RING_STATUS, 32'h0000_0001);
    reg_write(REG_RING_STATUS, 32'h0000_0001);
    reg_check(REG_RING_STATUS, 32'h0000_0000);
    check_main_defaults();
    reset_step = 3;
  end

  // A long main reset refuses every main access and leaves it undone,
  // including a channel memory write, whose memory the reset does not clear
  initial begin
    logic [31:0] data;

    wait (reset_step == 3);
    reg_write(REG_CHAN_B + 16'd3, 32'h7700_0000);
    start_main_reset(0, 1'b0, 800, 0.21 * clk_period);
    repeat (10) @(posedge ring_clk);
    reg_check(REG_RING_STATUS, 32'h0000_0003);
    reg_write(REG_INIT_EXP, 32'h0000_0011, STATUS_RESET);
    reg_write(REG_CHAN_B + 16'd3, 32'h1234_5678, STATUS_RESET);
    reg_read(REG_EPOCH_PERIOD, data, STATUS_RESET);
    if (!main_agent_busy) begin
      fail("the long main reset ended before its accesses");
    end
    wait_resets();
    wait_main_ready();
    reg_check(REG_INIT_EXP, 32'd0);
    reg_check(REG_CHAN_B + 16'd3, 32'h7700_0000);

    // Main reset asserted in shift. scan_en falls two cycles into the reset,
    // before any ring_clk edge, because a domain that shifts out of reset or
    // is released in shift keeps scan data (Kilsyth-VPLL Interface
    // Specification, section 5.1). test_mode stays high over the release to
    // exercise the synchronizer bypass.
    reg_write(REG_RING_STATUS, 32'h0000_0001);
    reg_check(REG_RING_STATUS, 32'd0);
    reg_write(REG_INIT_EXP, 32'h0000_0011);
    @(posedge ring_clk);
    @(posedge clk);
    #(0.2 * clk_period);
    scan_en   = 1'b1;
    test_mode = 1'b1;
    #(0.41 * clk_period);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(0.2 * clk_period);
    scan_en = 1'b0;
    repeat (MAIN_RESET_CYCLES - 2) @(posedge clk);
    #(0.61 * clk_period);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    test_mode = 1'b0;
    wait_main_ready();
    reg_check(REG_RING_STATUS, 32'h0000_0001);
    reg_write(REG_RING_STATUS, 32'h0000_0001);
    check_main_defaults();
    reg_check(REG_INIT_EXP, 32'd0);
    reset_step = 4;
  end

  // Both resets together, in traffic
  initial begin
    wait (reset_step == 4);
    start_case(reset_case);
    wait_commands(enabled_count / 3);
    start_main_reset(0, 1'b0, MAIN_RESET_CYCLES, 0.29 * clk_period);
    start_ring_reset(0, 1'b0, RING_RESET_CYCLES, 0.29 * RING_PERIOD);
    wait_resets();
    wait_main_ready();
    reg_check(REG_RING_ID, RING_ID_VALUE);
    check_main_defaults();
    reset_step = 5;
  end

  // Accesses during initialization, then the case again from the start
  initial begin
    logic [31:0] data;
    int          checked;

    wait (reset_step == 5);
    case_step(CASE_LOAD, reset_case);
    case_step(CASE_CONFIGURE);
    reg_read(REG_STATUS, data);
    note($sformatf("STATUS read during initialization: %h, corr_dump_ready %s", data, timing ? "high" : "low"));
    if (data[0] === 1'b1 && !timing) begin
      fail("STATUS.READY read as set before corr_dump_ready rose");
    end
    reg_check(REG_CH_ENABLE_LO, enabled[31:0]);
    reg_check(REG_CH_ENABLE_HI, enabled[63:32]);
    checked = 0;
    foreach (config_records[k]) begin
      if (config_records[k][47:40] == 8'h10 && config_records[k][33:32] != 2'd0 && checked < 4) begin
        reg_check(config_records[k][47:32], config_records[k][31:0], config_records[k][33:32] == 2'd3 ? '1 : 32'h00FF_FFFF);
        checked++;
      end
    end
    case_step(CASE_TIME_ZERO);
    case_step(CASE_FINISH);
    reset_step = 6;
  end

  // --------------------------------------------------------------------
  // Main reset in each clk cycle of a channel memory write
  // --------------------------------------------------------------------
  // Memories are not cleared by the reset, so the word shows what was done.
  // As the reset moves later, the outcome may only advance through the
  // order below: made before the reset (OK), refused and not written
  // (ERR_RESET, old word), refused after the write (ERR_RESET, new word),
  // and made after the acknowledge (OK). Neighbouring words must not change.
  localparam int WRITE_BEFORE  = 0;
  localparam int WRITE_REFUSED = 1;
  localparam int WRITE_STANDS  = 2;
  localparam int WRITE_AFTER   = 3;

  initial begin
    logic [1:0]  status;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] address;
    logic [15:0] neighbours [3];
    bit          replied;
    int          outcome;
    int          reached;
    int          counts [4];
    string       names [4];

    wait (selected == TEST_RESET_WRITE);
    wait_main_ready();
    address    = REG_CHAN_B + 16'd3;
    neighbours = '{REG_CHAN_B + 16'd2, REG_CHAN_B + 16'd7, REG_CHAN_A + 16'd3};
    names      = '{"made before the reset", "refused, word unchanged", "refused, write stands",
                   "made after the acknowledge"};
    foreach (neighbours[n]) begin
      reg_write(neighbours[n], channel_pattern(n, 3));
    end
    old_value = 32'h7700_0000;
    reg_write(address, old_value);
    reached = WRITE_BEFORE;
    counts  = '{0, 0, 0, 0};
    for (int k = 0; k < 110; k++) begin
      new_value = 32'h5500_0000 + 32'(k);
      start_main_reset(k, 1'b1, MAIN_RESET_CYCLES, 0.17 * clk_period);
      ring_access(1'b1, address, new_value, status, data, replied);
      wait_resets();
      wait_main_ready();
      reg_read(address, data);

      outcome = -1;
      if (!replied) begin
        fail($sformatf("write with a main reset %0d clk cycles after its first byte: no reply", k));
      end else if (status == STATUS_OK && data === new_value) begin
        outcome = (reached == WRITE_BEFORE) ? WRITE_BEFORE : WRITE_AFTER;
      end else if (status == STATUS_RESET && data === old_value) begin
        outcome = WRITE_REFUSED;
      end else if (status == STATUS_RESET && data === new_value) begin
        outcome = WRITE_STANDS;
      end else begin
        fail($sformatf("write with a main reset %0d clk cycles after its first byte: status %0d, word %h (old %h, new %h)",
                       k, status, data, old_value, new_value));
      end

      if (outcome >= 0) begin
        if (outcome < reached) begin
          fail($sformatf("write with a main reset %0d clk cycles after its first byte: %s after an earlier reset gave %s",
                         k, names[outcome], names[reached]));
        end else begin
          if (outcome != reached) begin
            note($sformatf("main reset %0d clk cycles after the first byte: %s", k, names[outcome]));
          end
          reached = outcome;
        end
        counts[outcome]++;
      end

      old_value = 32'h7700_0000 + 32'(k);
      reg_write(address, old_value);
    end

    foreach (neighbours[n]) begin
      reg_check(neighbours[n], channel_pattern(n, 3), n == 0 ? 32'h00FF_FFFF : '1);
    end
    note($sformatf("main reset during a channel memory write: %0d, %0d, %0d, %0d in order",
                   counts[WRITE_BEFORE], counts[WRITE_REFUSED], counts[WRITE_STANDS], counts[WRITE_AFTER]));
    if (counts[WRITE_REFUSED] == 0 || counts[WRITE_AFTER] == 0) begin
      fail("the main reset sweep did not reach both a refused write and one made after the acknowledge");
    end
    test_done = 1'b1;
  end

  // --------------------------------------------------------------------
  // An access in the first ring_clk cycle after each reset ends
  // --------------------------------------------------------------------
  int headers_in_ring_reset = 0;

  // ring_clk edges from each release to the next header on ring_in
  int edges_after_main = 1000;
  int edges_after_ring = 1000;
  int header_after_main;
  int header_after_ring;
  bit header_armed = 1'b0;

  always @(posedge rst_n) begin
    edges_after_main = 0;
  end

  always @(posedge ring_rst_n) begin
    edges_after_ring = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0 && ring_in_frame === 1'b1) begin
      headers_in_ring_reset++;
    end
    edges_after_main++;
    edges_after_ring++;
    if (header_armed && ring_in_frame === 1'b1) begin
      header_after_main = edges_after_main;
      header_after_ring = edges_after_ring;
      header_armed      = 1'b0;
    end
  end

  task automatic check_first_edge(input string reset_name, input int edges);
    if (edges != 1) begin
      fail($sformatf("the access after %s reached the node %0d ring_clk edges after the release, not at the first",
                     reset_name, edges));
    end
  endtask

  // A header taken at the last ring_clk edge of a ring reset reaches the
  // node while it is held, so the packet is dropped and its write not made.
  // The node must not leave reset one cycle early.
  task automatic check_header_in_reset(input real phase);
    logic [1:0]  status;
    logic [31:0] old_value;
    logic [31:0] data;
    bit          replied;
    int          seen;

    reg_read(REG_INIT_EXP, old_value);
    seen = headers_in_ring_reset;
    start_ring_reset(0, 1'b0, RING_RESET_CYCLES, phase);
    wait (ring_rst_n === 1'b0);
    repeat (RING_RESET_CYCLES - 1) @(posedge ring_clk);
    ring_access(1'b1, REG_INIT_EXP, old_value ^ 32'h0000_005A, status, data, replied);
    wait_resets();
    if (headers_in_ring_reset != seen + 1) begin
      fail($sformatf("the test header was seen at %0d ring_clk edges in reset, expected exactly one",
                     headers_in_ring_reset - seen));
    end
    if (replied) begin
      fail($sformatf("a packet whose header arrived in the last cycle of a ring reset was answered, status %0d",
                     status));
    end
    reg_check(REG_INIT_EXP, old_value);
  endtask

  initial begin
    wait (selected == TEST_FIRST_ACCESS);
    if (!$value$plusargs("case=%s", reset_case)) reset_case = default_cases;
    wait_main_ready();
    check_forwarding(1'b1);
    start_case(reset_case);
    wait_commands(enabled_count / 4);

    // Main reset alone. Started after a ring_clk edge, it ends in the first
    // half of a ring_clk cycle, so the header is taken at the next edge.
    @(posedge ring_clk);
    main_reset(MAIN_RESET_CYCLES, 0.53 * clk_period);
    header_armed = 1'b1;
    write_either(REG_DUMP_DEADLINE, 32'd12345, 32'd20000);
    check_first_edge("rst_n alone", header_after_main);

    // Both together, with the access after the later release
    @(posedge ring_clk);
    start_main_reset(0, 1'b0, MAIN_RESET_CYCLES, 0.29 * clk_period);
    start_ring_reset(0, 1'b0, RING_RESET_CYCLES, 0.29 * RING_PERIOD);
    wait_resets();
    header_armed = 1'b1;
    write_either(REG_INS_DEADLINE, 32'd777, 32'd4000);
    check_first_edge("both resets", header_after_main);

    // Ring reset alone, in traffic
    wait_main_ready();
    start_case(reset_case);
    wait_commands(enabled_count / 4);
    ring_reset(RING_RESET_CYCLES, 0.41 * RING_PERIOD);
    header_armed = 1'b1;
    reg_check(REG_RING_ID, RING_ID_VALUE);
    check_first_edge("ring_rst_n alone", header_after_ring);
    ring_reset(RING_RESET_CYCLES, 0.77 * RING_PERIOD);
    reg_check(REG_CH_ENABLE_LO, enabled[31:0]);
    ring_reset(RING_RESET_CYCLES, 0.41 * RING_PERIOD);
    header_armed = 1'b1;
    check_forwarding(1'b1);
    check_first_edge("ring_rst_n alone", header_after_ring);
    stop_case();

    // A header one cycle earlier, still in reset
    check_header_in_reset(0.41 * RING_PERIOD);
    check_header_in_reset(0.77 * RING_PERIOD);
    test_done = 1'b1;
  end

  // --------------------------------------------------------------------
  // A state message stalled across the next epoch
  // --------------------------------------------------------------------
  // nav_state_ready is held low after 10 transfers of epoch 0's message
  // until epoch 1 has sent its commands, and on until epoch 2 has closed.
  // The rest of the message then trickles out while epoch 2 uses u_state.
  // Epoch 1's message must be skipped, epoch 0's must finish unmixed, and
  // epoch 2's follows normally. A command held back in epoch 2 then keeps
  // the channel memories busy under two ring reads.
  localparam int STALL_AFTER = 10;
  localparam int STALL_GRACE = 400;
  localparam int CMD_HOLD    = 1000;

  // Last configured value of a channel word
  function automatic logic [31:0] configured(input logic [15:0] address);
    logic [31:0] value;
    value = 'x;
    foreach (config_records[k]) begin
      if (config_records[k][47:32] == address) value = config_records[k][31:0];
    end
    return value;
  endfunction

  initial begin
    string       stall_case;
    logic [31:0] data;
    int          waited;

    wait (selected == TEST_STATE_STALL);
    if (!$value$plusargs("case=%s", stall_case)) stall_case = "scale";
    wait_main_ready();
    start_case(stall_case);
    if (state_records.size() < 3 * MESSAGE_TRANSFERS) begin
      fail("the stall needs a case of three epochs or more");
    end

    // Epoch 1's message leaves the expected stream, and STATUS gains MSG_SKIPPED
    for (int k = 0; k < MESSAGE_TRANSFERS; k++) begin
      state_records.delete(MESSAGE_TRANSFERS);
    end
    foreach (reg_records[k]) begin
      if (reg_records[k][47:32] == REG_STATUS) reg_records[k][2] = 1'b1;
    end
    stall_after = STALL_AFTER;
    stall_armed = 1'b1;

    waited = 0;
    while (!state_hold && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (!state_hold) begin
      fail($sformatf("epoch 0's message did not reach %0d transfers", STALL_AFTER));
    end
    wait_commands(2 * enabled_count);
    repeat (STALL_GRACE) @(posedge clk);
    if (state_count != STALL_AFTER) begin
      fail($sformatf("%0d state transfers while nav_state_ready was low", state_count - STALL_AFTER));
    end
    reg_read(REG_STATUS, data);
    if (data[2] !== 1'b1) begin
      fail($sformatf("STATUS reads %h with epoch 0's message stalled and epoch 1 done: MSG_SKIPPED is clear", data));
    end
    waited = 0;
    while ((ins_next < 3 || dump_next < dump_records.size()) && waited < 400000) begin
      @(posedge clk);
      waited++;
    end
    if (ins_next < 3 || dump_next < dump_records.size()) begin
      fail("epoch 2's increment and dumps were not taken while the state link was held");
    end
    note($sformatf("state link released in cycle %0d, after epoch 1's %0d commands and epoch 2's close",
                   cycle, enabled_count));
    state_trickle = 1'b1;
    state_hold    = 1'b0;

    // Nothing but the rest of epoch 0's message until epoch 2 sends commands
    waited = 0;
    while (cmd_count == 2 * enabled_count && waited < 400000) begin
      @(posedge clk);
      if (state_count >= MESSAGE_TRANSFERS) state_trickle = 1'b0;
      waited++;
    end
    state_trickle = 1'b0;
    if (state_count != MESSAGE_TRANSFERS) begin
      fail($sformatf("%0d state transfers before epoch 2's first command, expected the %0d of epoch 0",
                     state_count, MESSAGE_TRANSFERS));
    end

    // Channel words read while a command waits for corr_cmd_ready
    for (int m = 0; m < 64; m++) begin
      if (enabled[m]) begin
        cmd_hold_left = CMD_HOLD;
        reg_check(REG_CHAN_A + 16'(4 * m + 3), configured(REG_CHAN_A + 16'(4 * m + 3)));
        reg_check(REG_CHAN_B + 16'(4 * m + 3), configured(REG_CHAN_B + 16'(4 * m + 3)));
        break;
      end
    end
    case_step(CASE_FINISH);
    test_done = 1'b1;
  end

  // --------------------------------------------------------------------
  // Closed loop
  // --------------------------------------------------------------------
  // Time is counted in epochs from the start of epoch 0's integration,
  // and the command of epoch n runs from its latch at n + 1 + G, G being
  // LATCH_FRACTION / 2^16.
  localparam int  LOOP_EPOCHS      = 42;
  localparam int  LOOP_CHECK_FROM  = 40;
  localparam int  LOOP_FIRST_DUMP  = 200;

  // The latch is set late (G = 0.96) to keep the epochs short. An epoch of
  // 8 or 16 channels takes 7,086 or 12,194 cycles to its last command.
  localparam int  LOOP_LATCH       = 62915;
  localparam int  LOOP_INIT_EXP    = 18;
  localparam int  LOOP_R_EXP       = 12;
  localparam real LOOP_AMPLITUDE   = 2097152.0;
  localparam real LOOP_DRIFT       = 0.0163;
  localparam real LOOP_RATE_BOUND  = 0.002;
  localparam real LOOP_STATE_BOUND = 0.002;

  // Half the 0.02 cycle deviation at which R is configured
  localparam real LOOP_PHASE_BOUND = 0.01;
  localparam real L2_OVER_L1       = 1227.6 / 1575.42;
  localparam real PI               = 3.141592653589793;

  int          loop_period;
  int          loop_latch_cycles;
  int          loop_channels [$];
  real         loop_rate [64];
  real         loop_offset [64];
  logic [23:0] loop_line [64][3];
  logic [31:0] loop_phase_word [64][LOOP_EPOCHS];
  logic [31:0] loop_rate_word [64][LOOP_EPOCHS];
  int          loop_commands;
  longint      loop_longest;
  int          loop_transfers;
  logic [31:0] loop_words [76];
  real         loop_truth [4];
  real         loop_states [LOOP_EPOCHS][4];

  // State words 3 to 5 and 10, the velocity and the clock drift
  function automatic int loop_state_index(input int k);
    return k < 3 ? 3 + k : 10;
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real wrap_cycle(input real value);
    return value - $floor(value + 0.5);
  endfunction

  // Commands in channel order, one per enabled channel and epoch
  function automatic void loop_command(input logic [71:0] word);
    int channel;
    int epoch;
    int expected;

    channel  = int'(word[69:64]);
    epoch    = loop_commands / loop_channels.size();
    expected = loop_channels[loop_commands % loop_channels.size()];
    loop_commands++;
    if (epoch >= LOOP_EPOCHS) begin
      fail($sformatf("command beyond the %0d epochs of the loop: %s", LOOP_EPOCHS, command_text(word)));
      return;
    end
    if (channel != expected || word[70] != epoch[0]) begin
      fail($sformatf("epoch %0d: expected the command of channel %0d with tag %0d, got %s",
                     epoch, expected, epoch[0], command_text(word)));
    end

    // The command must arrive before the latch that takes it
    if (cycle - last_dump_cycle[word[70]] > loop_longest) begin
      loop_longest = cycle - last_dump_cycle[word[70]];
    end
    if (channel == loop_channels[loop_channels.size() - 1]
        && cycle > last_dump_cycle[word[70]] + loop_latch_cycles) begin
      fail($sformatf("epoch %0d: last command in cycle %0d, after its latch in cycle %0d",
                     epoch, cycle, last_dump_cycle[word[70]] + loop_latch_cycles));
    end
    loop_phase_word[channel][epoch] = word[31:0];
    loop_rate_word[channel][epoch]  = word[63:32];
  endfunction

  function automatic void loop_state(input logic [63:0] word);
    int message;
    int t;

    message = loop_transfers / MESSAGE_TRANSFERS;
    t       = loop_transfers % MESSAGE_TRANSFERS;
    loop_transfers++;
    if (message >= LOOP_EPOCHS) begin
      fail($sformatf("state message beyond the %0d epochs of the loop", LOOP_EPOCHS));
      return;
    end
    loop_words[2 * t]     = word[31:0];
    loop_words[2 * t + 1] = word[63:32];
    if (t == MESSAGE_TRANSFERS - 1) begin
      if (loop_words[75][15:0] != 16'(message) || loop_words[75][24] || loop_words[75][31:26] != 6'd0) begin
        fail($sformatf("state message %0d: status word %h, expected EPOCH %0d, INSZ clear and zero reserved bits",
                       message, loop_words[75], message));
      end
      for (int k = 0; k < 4; k++) begin
        loop_states[message][k] = real'($signed(loop_words[loop_state_index(k)])) / 16777216.0;
      end
    end
  endfunction

  // Phase and rate of command n in cycles, and its latch time. The block
  // starts from phase and rate 0, which stand for the commands before the
  // first.
  function automatic void loop_replica(input  int  channel,
                                       input  int  n,
                                       output real phase,
                                       output real rate,
                                       output real latch);
    latch = real'(n + 1) + real'(LOOP_LATCH) / 65536.0;
    if (n < 0) begin
      phase = 0.0;
      rate  = 0.0;
    end else begin
      phase = real'(loop_phase_word[channel][n]) / 4294967296.0;
      rate  = real'($signed(loop_rate_word[channel][n])) / 16777216.0;
    end
  endfunction

  function automatic real loop_true_phase(input int channel, input real time_epochs);
    return loop_offset[channel] + loop_rate[channel] * time_epochs;
  endfunction

  // Prompt sum of integration e, the integral of exp(j 2 pi (true -
  // replica)) in closed form over the parts before and after the latch
  function automatic logic [63:0] loop_dump(input int channel, input int epoch);
    real sum_i;
    real sum_q;
    real fraction;
    real start;
    real width;
    real phase;
    real rate;
    real latch;
    real error;
    real sweep;
    real gain;
    int  in_phase;
    int  quadrature;

    sum_i    = 0.0;
    sum_q    = 0.0;
    fraction = real'(LOOP_LATCH) / 65536.0;
    for (int part = 0; part < 2; part++) begin
      start = real'(epoch) + (part == 0 ? 0.0 : fraction);
      width = part == 0 ? fraction : 1.0 - fraction;
      loop_replica(channel, epoch - 2 + part, phase, rate, latch);
      error = loop_true_phase(channel, start) - phase - rate * (start - latch);
      sweep = (loop_rate[channel] - rate) * width;
      gain  = (sweep > -1.0e-9 && sweep < 1.0e-9) ? 1.0 : $sin(PI * sweep) / (PI * sweep);
      sum_i += width * gain * $cos(2.0 * PI * (error + sweep / 2.0));
      sum_q += width * gain * $sin(2.0 * PI * (error + sweep / 2.0));
    end
    in_phase   = int'(LOOP_AMPLITUDE * sum_i);
    quadrature = int'(LOOP_AMPLITUDE * sum_q);
    return {9'd0, epoch[0], 6'(channel), 24'(quadrature), 24'(in_phase)};
  endfunction

  function automatic logic [31:0] variance_word(input real sigma, input int exponent);
    return 32'(longint'(sigma * sigma * (2.0 ** (48 - exponent))));
  endfunction

  function automatic logic [23:0] q23(input real value);
    return 24'(int'(value * 8388608.0));
  endfunction

  // Satellites spread in azimuth and elevation. Channels 32 to 63 are the
  // same satellites on L2.
  task automatic loop_geometry(input int channel);
    real azimuth;
    real elevation;
    real scale;
    int  satellite;

    satellite = channel % 32;
    azimuth   = (37.0 + 73.0 * satellite) * PI / 180.0;
    elevation = (12.0 + real'((23 * satellite) % 70)) * PI / 180.0;
    scale     = channel < 32 ? 1.0 : L2_OVER_L1;
    loop_line[channel][0] = q23(scale * $cos(elevation) * $cos(azimuth));
    loop_line[channel][1] = q23(scale * $cos(elevation) * $sin(azimuth));
    loop_line[channel][2] = q23(scale * $sin(elevation));
  endtask

  task automatic run_loop(input int number);
    real         velocity [3];
    real         p0 [6];
    real         q [6];
    logic [15:0] p0_registers [6];
    logic [15:0] q_registers [6];
    int          channel;
    longint      dump_cycle;
    int          waited;
    real         rate_worst;
    real         phase_worst;
    real         state_worst;
    real         rate_product;
    real         rate_square;
    real         value;
    string       where_rate;
    string       where_phase;
    string       where_state;

    // Truth and filter settings of each loop
    case_name = $sformatf("loop %0d", number);
    loop_channels.delete();
    p0_registers = '{REG_P0_POS, REG_P0_VEL, REG_P0_ATT, REG_P0_CLK, REG_P0_DRIFT, REG_P0_RES};
    q_registers  = '{REG_Q_POS, REG_Q_VEL, REG_Q_ATT, REG_Q_CLK, REG_Q_DRIFT, REG_Q_RES};
    p0 = '{0.0, 0.0, 0.0, 0.1, 0.05, 0.1};
    q  = '{0.0, 0.0, 0.0, 0.0, 0.0002, 0.001};
    if (number == 1) begin
      velocity   = '{0.0, 0.0, 0.0};
      loop_truth = '{0.0, 0.0, 0.0, LOOP_DRIFT};
      for (int k = 0; k < 8; k++) loop_channels.push_back(9 * k);
      loop_period = 7700;
    end else begin
      velocity   = '{0.0200, -0.0140, 0.0090};
      loop_truth = '{0.0200, -0.0140, 0.0090, 0.0};
      p0[0] = 0.1;
      p0[1] = 0.05;
      q[1]  = 0.0002;
      for (int k = 4; k < 12; k++) loop_channels.push_back(k);
      for (int k = 36; k < 44; k++) loop_channels.push_back(k);
      loop_period = 13200;
    end
    loop_latch_cycles = int'((longint'(loop_period) * LOOP_LATCH) >>> 16);

    enabled = 64'd0;
    foreach (loop_channels[k]) begin
      channel = loop_channels[k];
      enabled[channel] = 1'b1;
      loop_geometry(channel);
      loop_rate[channel] = loop_truth[3];
      for (int axis = 0; axis < 3; axis++) begin
        loop_rate[channel] += real'($signed(loop_line[channel][axis])) / 8388608.0 * velocity[axis];
      end
      loop_offset[channel] = 0.07 * $sin(1.3 + 2.1 * k);
    end
    enabled_count = loop_channels.size();

    // Configuration
    stop_case();
    clear_case_state();
    dump_records.delete();
    ins_records.delete();
    case_serial++;
    loop_commands  = 0;
    loop_transfers = 0;
    loop_longest   = 0;
    reg_write(REG_CH_ENABLE_LO, enabled[31:0]);
    reg_write(REG_CH_ENABLE_HI, enabled[63:32]);
    reg_write(REG_DUMP_DEADLINE, 32'd1000);
    reg_write(REG_INS_DEADLINE, 32'd1000);
    reg_write(REG_EPOCH_PERIOD, 32'(loop_period));
    reg_write(REG_LATCH_FRACTION, 32'(LOOP_LATCH));
    reg_write(REG_INIT_EXP, 32'(LOOP_INIT_EXP));
    reg_write(REG_NOISE_EXP, 32'(LOOP_R_EXP | LOOP_INIT_EXP << 8));
    for (int g = 0; g < 6; g++) begin
      reg_write(p0_registers[g], variance_word(p0[g], LOOP_INIT_EXP));
      reg_write(q_registers[g], variance_word(q[g], LOOP_INIT_EXP));
    end
    foreach (loop_channels[k]) begin
      channel = loop_channels[k];
      for (int axis = 0; axis < 3; axis++) begin
        reg_write(REG_CHAN_B + 16'(4 * channel + axis), {8'd0, loop_line[channel][axis]});
      end
      reg_write(REG_CHAN_B + 16'(4 * channel + 3), variance_word(0.02, LOOP_R_EXP));
      reg_write(REG_CHAN_A + 16'(4 * channel + 3), 32'd0);
    end
    run_started  = 1'b1;
    case_armed   = 1'b1;
    loop_running = 1'b1;
    reg_write(REG_CTRL, 32'd1);
    wait_time_zero();

    // Epochs
    // Epoch e's dumps are made once the commands that its integration
    // runs on are in, and offered at the end of the integration
    for (int epoch = 0; epoch < LOOP_EPOCHS; epoch++) begin
      dump_cycle = LOOP_FIRST_DUMP + longint'(epoch) * loop_period;
      while (timing && cycle < dump_cycle) begin
        @(posedge clk);
      end
      if (loop_commands < epoch * loop_channels.size()) begin
        fail($sformatf("epoch %0d: %0d commands in by the end of epoch %0d's integration",
                       epoch - 1, loop_commands - (epoch - 1) * loop_channels.size(), epoch));
        break;
      end
      foreach (loop_channels[k]) begin
        dump_records.push_back({32'(dump_cycle), loop_dump(loop_channels[k], epoch)});
      end
      ins_records.push_back({32'(dump_cycle), epoch[0], 95'd0});
    end

    waited = 0;
    while ((loop_commands < LOOP_EPOCHS * loop_channels.size()
            || loop_transfers < LOOP_EPOCHS * MESSAGE_TRANSFERS) && waited < 2 * loop_period) begin
      @(posedge clk);
      waited++;
    end
    if (loop_commands != LOOP_EPOCHS * loop_channels.size()) begin
      fail($sformatf("%0d commands, %0d expected", loop_commands, LOOP_EPOCHS * loop_channels.size()));
    end
    if (loop_transfers != LOOP_EPOCHS * MESSAGE_TRANSFERS) begin
      fail($sformatf("%0d state transfers, %0d expected", loop_transfers, LOOP_EPOCHS * MESSAGE_TRANSFERS));
    end
    note($sformatf("at most %0d cycles from an epoch's last dump to a command, latch at %0d",
                   loop_longest, loop_latch_cycles));

    // Schedule as configured: no stale input, missed increment or skipped message
    reg_check(REG_STALE_DUMPS, 32'd0);
    reg_check(REG_STALE_INS, 32'd0);
    reg_check(REG_BAD_S, 32'd0);
    reg_check(REG_SKIPPED, 32'(LOOP_EPOCHS * (64 - loop_channels.size())));
    reg_check(REG_EPOCH, 32'(LOOP_EPOCHS));
    reg_check(REG_STATUS, 32'h1, 32'h17);
    loop_running = 1'b0;
    stop_case();

    // Settled loop
    // Commands against the true phase at their latch and the true rate,
    // the state message against the true velocity and drift
    rate_worst   = 0.0;
    rate_product = 0.0;
    rate_square  = 0.0;
    phase_worst  = 0.0;
    state_worst  = 0.0;
    for (int epoch = 0; epoch < LOOP_EPOCHS; epoch++) begin
      real epoch_rate;
      real epoch_phase;
      real epoch_state;
      real phase;
      real rate;
      real latch;

      epoch_rate  = 0.0;
      epoch_phase = 0.0;
      epoch_state = 0.0;
      foreach (loop_channels[k]) begin
        channel = loop_channels[k];
        loop_replica(channel, epoch, phase, rate, latch);
        value = rate - loop_rate[channel];
        if (magnitude(value) > epoch_rate) epoch_rate = magnitude(value);
        if (epoch >= LOOP_CHECK_FROM) begin
          rate_product += rate * loop_rate[channel];
          rate_square  += loop_rate[channel] * loop_rate[channel];
        end
        if (epoch >= LOOP_CHECK_FROM && magnitude(value) > rate_worst) begin
          rate_worst = magnitude(value);
          where_rate = $sformatf("channel %0d in epoch %0d: %.5f against %.5f", channel, epoch, rate, loop_rate[channel]);
        end
        value = wrap_cycle(phase - loop_true_phase(channel, latch));
        if (magnitude(value) > epoch_phase) epoch_phase = magnitude(value);
        if (epoch >= LOOP_CHECK_FROM && magnitude(value) > phase_worst) begin
          phase_worst = magnitude(value);
          where_phase = $sformatf("channel %0d in epoch %0d: %.5f cycle off", channel, epoch, value);
        end
      end
      for (int k = 0; k < 4; k++) begin
        value = loop_states[epoch][k] - loop_truth[k];
        if (magnitude(value) > epoch_state) epoch_state = magnitude(value);
        if (epoch >= LOOP_CHECK_FROM && magnitude(value) > state_worst) begin
          state_worst = magnitude(value);
          where_state = $sformatf("word %0d in epoch %0d: %.5f against %.5f",
                                  loop_state_index(k), epoch, loop_states[epoch][k], loop_truth[k]);
        end
      end
      if (epoch % 4 == 0 || epoch >= LOOP_CHECK_FROM) begin
        note($sformatf("epoch %2d: RATE off by %.5f, PHASE by %.5f, state by %.5f; x3..x5 %.5f %.5f %.5f, x10 %.5f",
                       epoch, epoch_rate, epoch_phase, epoch_state, loop_states[epoch][0],
                       loop_states[epoch][1], loop_states[epoch][2], loop_states[epoch][3]));
      end
    end
    if (rate_worst > LOOP_RATE_BOUND) begin
      fail($sformatf("RATE off by %.5f cycle per epoch, more than %.3f: %s", rate_worst, LOOP_RATE_BOUND, where_rate));
    end
    if (phase_worst > LOOP_PHASE_BOUND) begin
      fail($sformatf("PHASE off by %.5f cycle at the latch, more than %.3f: %s", phase_worst, LOOP_PHASE_BOUND, where_phase));
    end
    if (state_worst > LOOP_STATE_BOUND) begin
      fail($sformatf("state off by %.5f cycle per epoch, more than %.3f: %s", state_worst, LOOP_STATE_BOUND, where_state));
    end
    note($sformatf("from epoch %0d: RATE off by at most %.5f and at %.3f of the true rate, PHASE off by %.5f, states by %.5f",
                   LOOP_CHECK_FROM, rate_worst, rate_product / rate_square, phase_worst, state_worst));
  endtask

  initial begin
    wait (selected == TEST_CLOSED_LOOP);
    wait_main_ready();
    run_loop(1);
    reset_between_cases();
    run_loop(2);
    test_done = 1'b1;
  end

  // --------------------------------------------------------------------
  // Memory ports handed to and from the command unit
  // --------------------------------------------------------------------
  // The long case is run once to measure, for each epoch, the cycles from
  // its last dump to its first and last commands. In the passes that
  // follow, each epoch's dumps are placed so that a ring access or a state
  // link release falls a chosen number of clk cycles from one of them.
  // Every epoch carries one ring access. Each odd epoch releases the
  // message of the even epoch before it, which was held from its start,
  // so that the odd epoch's own message is skipped.
  localparam int  ACCESS_STEPS      = 8;
  localparam int  RELEASE_STEPS     = 12;
  localparam int  ACCESS_KINDS      = 3;
  localparam int  STEP_ENDS         = 2;
  localparam int  EPOCH_GAP         = 2300;

  // The header leaves on a ring_clk falling edge 0.5 to 2.45 ns after a
  // clk rising edge. The node's request is then taken 53 clk cycles after
  // that edge in every step, because the window keeps the request 3 ns or
  // more away from the clk edge that samples it.
  localparam real LAUNCH_PHASE      = 0.5;
  localparam real LAUNCH_WINDOW     = 1.95;

  // First offset of each sweep in clk cycles, from the epoch's first
  // command transfer at the start of the command step and from its last
  // at the end
  localparam int  ACCESS_FIRST  [STEP_ENDS] = '{-87, -54};
  localparam int  RELEASE_FIRST [STEP_ENDS] = '{-43, -6};

  localparam logic [15:0] READ_B_ADDRESS  = REG_CHAN_B + 16'h00AB;
  localparam logic [15:0] READ_A_ADDRESS  = REG_CHAN_A + 16'h001B;
  localparam logic [15:0] WRITE_A_ADDRESS = REG_CHAN_A + 16'h00F7;
  localparam logic [31:0] READ_B_WORD     = 32'h6A1C_3E95;
  localparam logic [31:0] READ_A_WORD     = 32'hFD4E_8678;
  localparam logic [31:0] WRITE_A_WORD    = 32'h0D87_A850;

  realtime clk_rise_time;
  realtime ring_fall_time;
  realtime header_time;

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  always @(negedge ring_clk) begin
    ring_fall_time = $realtime;
  end

  always @(posedge ring_in_frame) begin
    header_time = $realtime;
  end

  // Value of cycle at a later time, away from any clk rising edge
  function automatic longint cycle_at(input realtime t);
    return cycle + longint'($floor((t - clk_rise_time) / clk_period));
  endfunction

  function automatic real clk_phase(input realtime t);
    real elapsed;
    elapsed = t - clk_rise_time;
    return elapsed - $floor(elapsed / clk_period) * clk_period;
  endfunction

  // The first ring_clk falling edge in the launch window from cycle first on
  function automatic realtime launch_edge(input longint first);
    realtime t;
    t = ring_fall_time + RING_PERIOD;
    while (cycle_at(t) < first || clk_phase(t) < LAUNCH_PHASE
           || clk_phase(t) >= LAUNCH_PHASE + LAUNCH_WINDOW) begin
      t = t + RING_PERIOD;
    end
    return t;
  endfunction

  // An epoch's dumps are the records between two changes of tag
  function automatic void epoch_dumps(input int epoch, output int first, output int last);
    int group;
    first = -1;
    last  = -1;
    group = 0;
    foreach (dump_records[k]) begin
      if (k > 0 && dump_records[k][54] != dump_records[k - 1][54]) group++;
      if (group == epoch) begin
        if (first < 0) first = k;
        last = k;
      end
    end
  endfunction

  function automatic string access_name(input int kind);
    case (kind)
      0:       return "CHAN_B read";
      1:       return "CHAN_A word 3 read";
      default: return "CHAN_A word 3 write";
    endcase
  endfunction

  initial begin
    string       end_names [STEP_ENDS];
    string       command_names [STEP_ENDS];
    int          epochs;
    int          pass;
    int          access_next;
    int          release_next;
    int          access_step [$];
    int          release_step [$];
    int          kept [$];
    longint      nominal [$];
    longint      to_first [$];
    longint      to_last [$];
    longint      reference;
    longint      earliest;
    longint      last_dump;
    realtime     launch_time;
    int          first;
    int          last;
    int          step;
    int          kind;
    int          access_end;
    int          offset;
    int          release_index;
    int          release_end;
    int          release_offset;
    int          word_errors;
    int          failures [STEP_ENDS][ACCESS_KINDS + 1];
    int          wrong_words [STEP_ENDS];
    logic [1:0]  status;
    logic [31:0] data;
    logic [31:0] written;
    bit          replied;

    wait (selected == TEST_HANDOVER);
    end_names     = '{"start", "end"};
    command_names = '{"first", "last"};
    foreach (failures[s, k]) failures[s][k] = 0;
    foreach (wrong_words[s]) wrong_words[s] = 0;

    // Words that nothing but these accesses touches
    wait_main_ready();
    reg_write(READ_B_ADDRESS, READ_B_WORD);
    reg_write(READ_A_ADDRESS, READ_A_WORD);
    reg_write(WRITE_A_ADDRESS, WRITE_A_WORD);

    access_next  = 0;
    release_next = 0;
    pass         = 0;
    while (pass == 0 || access_next < STEP_ENDS * ACCESS_KINDS * ACCESS_STEPS
           || release_next < STEP_ENDS * RELEASE_STEPS) begin
      if (pass != 0) reset_between_cases();
      case_step(CASE_LOAD, "long");
      epochs = ins_records.size();
      epoch_dumps(epochs - 1, first, last);
      if (epochs < 2 || first < 0 || last != dump_records.size() - 1) begin
        fail("the case needs one increment and one group of dumps in each epoch");
        break;
      end

      // The steps of this pass, none in the measuring pass
      access_step.delete();
      release_step.delete();
      for (int e = 0; e < epochs; e++) begin
        access_step.push_back(-1);
        release_step.push_back(-1);
        if (pass != 0 && access_next < STEP_ENDS * ACCESS_KINDS * ACCESS_STEPS) begin
          access_step[e] = access_next;
          access_next++;
        end
        if (pass != 0 && e % 2 == 1 && release_next < STEP_ENDS * RELEASE_STEPS) begin
          release_step[e] = release_next;
          release_next++;
        end
      end

      // Skipped messages leave the expected stream, and kept[e] counts the
      // transfers of the messages before epoch e's
      kept.delete();
      kept.push_back(0);
      for (int e = 0; e < epochs; e++) begin
        kept.push_back(kept[e] + (release_step[e] >= 0 ? 0 : MESSAGE_TRANSFERS));
      end
      for (int e = epochs - 1; e >= 0; e--) begin
        if (release_step[e] >= 0) begin
          for (int k = 0; k < MESSAGE_TRANSFERS; k++) state_records.delete(e * MESSAGE_TRANSFERS);
          foreach (reg_records[k]) begin
            if (reg_records[k][47:32] == REG_STATUS) reg_records[k][2] = 1'b1;
          end
        end
      end

      // Records wait until their epoch is placed
      nominal.delete();
      foreach (dump_records[k]) begin
        nominal.push_back(longint'(dump_records[k][95:64]));
        dump_records[k][95:64] = '1;
      end
      foreach (ins_records[k]) ins_records[k][127:96] = '1;
      case_step(CASE_CONFIGURE);
      case_step(CASE_TIME_ZERO);
      ins_records[0][127:96] = 32'(cycle);

      for (int e = 0; e < epochs; e++) begin
        step          = access_step[e];
        release_index = release_step[e];

        // The previous epoch's commands have left, and every message
        // before this epoch's but a held one
        while (timing && (cmd_count < e * enabled_count
                          || state_count < kept[e] - (release_index >= 0 ? MESSAGE_TRANSFERS : 0))) begin
          @(posedge clk);
        end
        @(negedge clk);
        earliest = cycle + EPOCH_GAP;

        // Dumps at the offset of the step
        if (step >= 0) begin
          access_end  = step / (ACCESS_KINDS * ACCESS_STEPS);
          kind        = step % ACCESS_KINDS;
          offset      = ACCESS_FIRST[access_end] + (step / ACCESS_KINDS) % ACCESS_STEPS;
          reference   = (access_end == 0) ? to_first[e] : to_last[e];
          launch_time = launch_edge(earliest + reference + offset);
          last_dump   = cycle_at(launch_time) - offset - reference;
        end else begin
          last_dump = earliest;
        end
        epoch_dumps(e, first, last);
        for (int k = first; k <= last; k++) begin
          dump_records[k][95:64] = 32'(last_dump - (nominal[last] - nominal[k]));
        end

        // The next increment waits on the link, so that propagation starts
        // as soon as this epoch has ended
        if (e + 1 < epochs) ins_records[e + 1][127:96] = 32'(last_dump + 1);

        if (e + 1 < epochs && release_step[e + 1] >= 0) begin
          state_hold = 1'b1;
        end
        if (release_index >= 0) begin
          release_end      = release_index / RELEASE_STEPS;
          release_offset   = RELEASE_FIRST[release_end] + release_index % RELEASE_STEPS;
          state_release_at = last_dump + release_offset + (release_end == 0 ? to_first[e] : to_last[e]);
          word_errors      = state_word_errors;
        end

        // The ring access, whose header leaves 1 ns after the chosen edge
        if (step >= 0) begin
          #(launch_time - RING_PERIOD / 2.0 - $realtime);
          written = WRITE_A_WORD ^ 32'h7653_7FC2 ^ 32'(step << 8);
          case (kind)
            0:       ring_access(1'b0, READ_B_ADDRESS, 32'd0, status, data, replied);
            1:       ring_access(1'b0, READ_A_ADDRESS, 32'd0, status, data, replied);
            default: ring_access(1'b1, WRITE_A_ADDRESS, written, status, data, replied);
          endcase
          if (header_time < launch_time || header_time > launch_time + 2.0) begin
            fail($sformatf("%s: header at %0.3f ns, planned just after %0.3f ns",
                           access_name(kind), header_time, launch_time));
          end
          if (!replied || status !== STATUS_OK) begin
            fail($sformatf("%s %0d cycles from the %s command: replied %b, status %0d",
                           access_name(kind), offset, command_names[access_end], replied, status));
            failures[access_end][kind]++;
          end else if (kind < 2 && data !== (kind == 0 ? READ_B_WORD : READ_A_WORD)) begin
            fail($sformatf("%s %0d cycles from the %s command: got %h, expected %h",
                           access_name(kind), offset, command_names[access_end], data,
                           kind == 0 ? READ_B_WORD : READ_A_WORD));
            failures[access_end][kind]++;
          end
        end

        // The epoch's commands, at the measured distance from its dumps
        while (timing && cmd_count < (e + 1) * enabled_count) begin
          @(posedge clk);
        end
        if (pass == 0) begin
          to_first.push_back(group_first_cycle - last_dump);
          to_last.push_back(group_last_cycle - last_dump);
        end else if (group_first_cycle != last_dump + to_first[e] || group_last_cycle != last_dump + to_last[e]) begin
          fail($sformatf("epoch %0d: commands %0d to %0d cycles after the last dump, %0d to %0d in the measuring pass",
                         e, group_first_cycle - last_dump, group_last_cycle - last_dump, to_first[e], to_last[e]));
        end

        if (step >= 0 && kind == 2) begin
          reg_read(WRITE_A_ADDRESS, data);
          if (data !== written) begin
            fail($sformatf("CHAN_A word 3 write %0d cycles from the %s command: answered OK, word reads %h, not %h",
                           offset, command_names[access_end], data, written));
            failures[access_end][kind]++;
          end
        end

        // The released message, whole
        if (release_index >= 0) begin
          while (timing && state_count < kept[e]) begin
            @(posedge clk);
          end
          if (state_word_errors != word_errors) begin
            note($sformatf("state link released %0d cycles from the %s command: %0d wrong words",
                           release_offset, command_names[release_end], state_word_errors - word_errors));
            failures[release_end][ACCESS_KINDS]++;
            wrong_words[release_end] += state_word_errors - word_errors;
          end
        end
      end
      case_step(CASE_FINISH);
      pass++;
    end

    foreach (end_names[s]) begin
      note($sformatf("%s of the command step: %0d of %0d CHAN_B reads wrong, %0d of %0d CHAN_A word 3 reads wrong, %0d of %0d CHAN_A word 3 writes lost, %0d of %0d releases with %0d wrong message words",
                     end_names[s], failures[s][0], ACCESS_STEPS, failures[s][1], ACCESS_STEPS,
                     failures[s][2], ACCESS_STEPS, failures[s][3], RELEASE_STEPS, wrong_words[s]));
    end
    test_done = 1'b1;
  end

  // ====================================================================
  // Watchdog and main sequence
  // ====================================================================
  initial begin
    longint limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 8000;
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    finish_run();
  end

  initial begin
    string tests [$];

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed) && !$value$plusargs("seeds=%d", seed)) seed = 1;
    if (!$value$plusargs("case_root=%s", case_root)) case_root = "tests/cases";
    seed_draw(seed);
    case_name = test_name;

    power_up();

    // A list of tests runs them in turn, with a minimum main reset between
    split_list(test_name, tests);
    foreach (tests[t]) begin
      if (t > 0) begin
        test_done = 1'b0;
        reset_between_cases();
      end
      run_test(tests[t]);
      wait (test_done);
    end
    finish_run();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": selected = TEST_WORKLOAD;
      "cases": begin
        default_cases = "scale,gain,prop,faults,innovation,limits,long,faint,seeds,overlap,noise,exp_low,exp_high,weak";
        selected      = TEST_CASES;
      end
      "ready_toggle": begin
        ready_mode    = 1;
        default_cases = "workload";
        selected      = TEST_CASES;
      end
      "ready_random": begin
        ready_mode    = 2;
        default_cases = "workload";
        selected      = TEST_CASES;
      end
      "random_start": begin
        default_cases = "innovation";
        selected      = TEST_CASES;
      end
      "registers":  selected = TEST_REGISTERS;
      "ring_reset": selected = TEST_RING_RESET;
      "resets": begin
        default_cases = "faults";
        selected      = TEST_RESETS;
      end
      "reset_write": selected = TEST_RESET_WRITE;
      "state_stall": selected = TEST_STATE_STALL;
      "closed_loop": selected = TEST_CLOSED_LOOP;
      "handover":    selected = TEST_HANDOVER;
      "first_access": begin
        default_cases = "faults";
        selected      = TEST_FIRST_ACCESS;
      end
      default: begin
        fail($sformatf("unknown test %s", name));
        test_done = 1'b1;
      end
    endcase
  endtask

endmodule
