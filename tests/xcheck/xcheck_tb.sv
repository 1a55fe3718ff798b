// ======================================================================
// xcheck_tb.sv  Unknown values on control outputs after reset
// ======================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ====================================================================
  // Constants
  // ====================================================================
  localparam real         CLK_PERIOD         = 9.615;
  localparam real         RING_PERIOD        = 50.0;
  localparam real         RING_OFFSET        = 3.7;
  localparam int          MAIN_RESET_CYCLES  = 32;
  localparam int          RING_RESET_CYCLES  = 4;
  localparam int          SYNC_STAGES        = 2;
  localparam int          IDLE_CYCLES        = 2000;
  localparam int          READY_WAIT         = 20000;
  localparam int          EPOCH_WAIT         = 40000;
  localparam int          TAIL_CYCLES        = 2000;
  localparam int          MESSAGE_TRANSFERS  = 38;
  localparam int          EPOCHS             = 2;
  localparam int          PACKET_BYTES       = 7;
  localparam int          ERROR_LIMIT        = 20;

  localparam logic [15:0] REG_CTRL           = 16'h0000;
  localparam logic [15:0] REG_STATUS         = 16'h0001;
  localparam logic [15:0] REG_CH_ENABLE_LO   = 16'h0004;
  localparam logic [15:0] REG_DUMP_DEADLINE  = 16'h0006;
  localparam logic [15:0] REG_INS_DEADLINE   = 16'h0007;
  localparam logic [15:0] REG_EPOCH_PERIOD   = 16'h0008;
  localparam logic [15:0] REG_P0_POS         = 16'h0010;
  localparam logic [15:0] REG_P0_CLK         = 16'h0013;
  localparam logic [15:0] REG_P0_RES         = 16'h0015;
  localparam logic [15:0] REG_Q_POS          = 16'h0018;
  localparam logic [15:0] REG_CHAN_B         = 16'h1000;
  localparam logic [15:0] REG_CHAN_A         = 16'h2000;
  localparam logic [15:0] REG_RING_STATUS    = 16'hF001;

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
  // Errors
  // ====================================================================
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0t %s", $time, text);
  endfunction

  task automatic finish_check();
    if (errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL %0d errors", errors);
      $error("unknown values on control outputs, %0d errors", errors);
    end
    $finish;
  endtask

  // ====================================================================
  // Clocks
  // ====================================================================
  initial begin
    real edge_time;
    clk       = 1'b0;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + CLK_PERIOD / 2.0;
      #(edge_time - $realtime);
      clk = ~clk;
    end
  end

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
  // Power-up and resets
  // ====================================================================
  // Every input is unknown until 0.5 ns. The resets then fall together and
  // rise after their minimum lengths, a third of a cycle after an edge.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #0.5;
    rst_n           = 1'b0;
    ring_rst_n      = 1'b0;
    corr_dump_valid = 1'b0;
    corr_dump_data  = 64'd0;
    corr_cmd_ready  = 1'b1;
    nav_ins_valid   = 1'b0;
    nav_ins_data    = 96'd0;
    nav_state_ready = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = 17'd0;
  end

  initial begin
    #0.5;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(0.3 * RING_PERIOD);
    ring_rst_n = 1'b1;
  end

  initial begin
    #0.5;
    repeat (MAIN_RESET_CYCLES) @(posedge clk);
    #(0.3 * CLK_PERIOD);
    rst_n = 1'b1;
  end

  // A domain is checked from the edge at which its synchronizer releases
  int main_released_edges = 0;
  int ring_released_edges = 0;

  always @(posedge clk) begin
    main_released_edges = (rst_n === 1'b1) ? main_released_edges + 1 : 0;
  end

  always @(posedge ring_clk) begin
    ring_released_edges = (ring_rst_n === 1'b1) ? ring_released_edges + 1 : 0;
  end

  // ====================================================================
  // Output checks
  // ====================================================================
  longint main_checked = 0;
  longint ring_checked = 0;
  int     packet_byte  = PACKET_BYTES;

  always @(negedge clk) begin
    if (main_released_edges >= SYNC_STAGES) begin
      main_checked++;
      if ($isunknown({corr_dump_ready, corr_cmd_valid, nav_ins_ready, nav_state_valid})) begin
        fail($sformatf("unknown link control: corr_dump_ready %b corr_cmd_valid %b nav_ins_ready %b nav_state_valid %b",
                       corr_dump_ready, corr_cmd_valid, nav_ins_ready, nav_state_valid));
      end
    end
  end

  // Bytes 3 to 6 of a packet are data, which may hold memory bits that
  // were never written. Every other byte is a header, an address or idle.
  always @(negedge ring_clk) begin
    if (ring_released_edges >= SYNC_STAGES) begin
      ring_checked++;
      if ($isunknown(ring_out_frame)) begin
        fail($sformatf("unknown ring_out_frame %b", ring_out_frame));
        packet_byte = PACKET_BYTES;
      end else if (ring_out_frame) begin
        packet_byte = 0;
      end else if (packet_byte < PACKET_BYTES) begin
        packet_byte++;
      end
      if ((packet_byte < 3 || packet_byte >= PACKET_BYTES) && $isunknown(ring_out_data)) begin
        fail($sformatf("unknown ring_out_data %b in %s byte", ring_out_data,
                       packet_byte < PACKET_BYTES ? "a header or address" : "an idle"));
      end
    end
  end

  always @(negedge clk) begin
    if (errors >= ERROR_LIMIT) begin
      $display("NOTE  error limit reached");
      finish_check();
    end
  end

  // ====================================================================
  // Link traffic
  // ====================================================================
  int commands        = 0;
  int state_transfers = 0;
  int dumps           = 0;
  int increments      = 0;

  always @(posedge clk) begin
    if (corr_cmd_valid === 1'b1 && corr_cmd_ready === 1'b1) begin
      commands++;
    end
    if (nav_state_valid === 1'b1 && nav_state_ready === 1'b1) begin
      state_transfers++;
    end
    if (corr_dump_valid === 1'b1 && corr_dump_ready === 1'b1) begin
      dumps++;
    end
    if (nav_ins_valid === 1'b1 && nav_ins_ready === 1'b1) begin
      increments++;
    end
  end

  // One word on each input link, offered from the middle of a cycle and
  // held until the transfer
  task automatic send_dump(input logic [63:0] word);
    int previous;
    previous = dumps;
    @(negedge clk);
    corr_dump_data  = word;
    corr_dump_valid = 1'b1;
    wait (dumps != previous);
    @(negedge clk);
    corr_dump_valid = 1'b0;
  endtask

  task automatic send_increment(input logic [95:0] word);
    int previous;
    previous = increments;
    @(negedge clk);
    nav_ins_data  = word;
    nav_ins_valid = 1'b1;
    wait (increments != previous);
    @(negedge clk);
    nav_ins_valid = 1'b0;
  endtask

  // ====================================================================
  // Register ring
  // ====================================================================
  task automatic reg_access(input  bit          write,
                            input  logic [15:0] address,
                            input  logic [31:0] data,
                            output logic [31:0] read_data);
    logic [1:0] status;
    bit         replied;
    bit         consistent;
    master.access(write, address, data, status, read_data, replied, consistent);
    if (!replied || status !== 2'd0 || !consistent) begin
      fail($sformatf("ring %s of %h: replied %0b status %b", write ? "write" : "read", address, replied, status));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================
  // Channel 0 alone is enabled and given its geometry, because the channel
  // memories start unknown. Epoch 0 gets a dump and an increment. Epoch 1
  // gets neither, so it closes at its deadline and misses its increment.
  initial begin
    logic [31:0] data;
    int          waited;

    wait (main_released_edges >= SYNC_STAGES && ring_released_edges >= SYNC_STAGES);
    repeat (IDLE_CYCLES) @(posedge clk);

    reg_access(1'b0, REG_RING_STATUS, 32'd0, data);
    if (data[1] !== 1'b0) begin
      fail("RING_STATUS.MAIN_IN_RESET is still set");
    end

    reg_write(REG_CH_ENABLE_LO,  32'h0000_0001);
    reg_write(REG_DUMP_DEADLINE, 32'd500);
    reg_write(REG_INS_DEADLINE,  32'd300);
    reg_write(REG_EPOCH_PERIOD,  32'd12000);
    reg_write(REG_P0_POS,        32'h0010_0000);
    reg_write(REG_P0_CLK,        32'h0010_0000);
    reg_write(REG_P0_RES,        32'h0004_0000);
    reg_write(REG_Q_POS,         32'h0000_1000);
    reg_write(REG_CHAN_B + 0,    32'h0040_0000);
    reg_write(REG_CHAN_B + 1,    32'h0020_0000);
    reg_write(REG_CHAN_B + 2,    32'h0060_0000);
    reg_write(REG_CHAN_B + 3,    32'h0001_0000);
    reg_write(REG_CHAN_A + 3,    32'h0000_0100);
    reg_write(REG_CTRL,          32'h0000_0001);
    $display("NOTE  %0t CTRL.RUN written", $time);

    waited = 0;
    while (corr_dump_ready !== 1'b1 && waited < READY_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (corr_dump_ready !== 1'b1) begin
      fail("corr_dump_ready did not rise after CTRL.RUN");
      finish_check();
    end
    $display("NOTE  %0t corr_dump_ready high %0d cycles after CTRL.RUN", $time, waited);

    // Channel 0, tag 0, I = 3000 and Q = 400
    send_dump({9'd0, 1'b0, 6'd0, 24'd400, 24'd3000});
    send_increment({1'b0, 15'd12, 16'd20, 16'hFFF0, 16'd30, 16'd0, 16'hFFE0});

    waited = 0;
    while (state_transfers < EPOCHS * MESSAGE_TRANSFERS && waited < EPOCH_WAIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (TAIL_CYCLES) @(posedge clk);
    reg_access(1'b0, REG_STATUS, 32'd0, data);

    $display("NOTE  %0t %0d commands, %0d state transfers, STATUS %h", $time, commands, state_transfers, data);
    $display("NOTE  %0d clk cycles and %0d ring_clk cycles checked", main_checked, ring_checked);
    if (commands != EPOCHS || state_transfers != EPOCHS * MESSAGE_TRANSFERS) begin
      fail($sformatf("expected %0d commands and %0d state transfers", EPOCHS, EPOCHS * MESSAGE_TRANSFERS));
    end
    finish_check();
  end

  // Ends a run that hangs
  initial begin
    #5ms;
    fail("watchdog: the sequence did not end");
    finish_check();
  end

endmodule
