// ======================================================================
// corr_if.sv  Correlator dump and command links
// ======================================================================

module corr_if (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        corr_dump_valid,
  output logic        corr_dump_ready,
  input  logic [63:0] corr_dump_data,
  output logic        corr_cmd_valid,
  input  logic        corr_cmd_ready,
  output logic [71:0] corr_cmd_data,

  output logic        dump_valid,
  input  logic        dump_ready,
  output logic [63:0] dump_data,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [71:0] cmd_data
);

  // ======================================================================
  // Dump link, pin registers
  // ======================================================================

  logic        dump_pin_valid;
  logic        dump_pin_ready;
  logic [63:0] dump_pin_data;
  logic        dump_pin_take;
  logic        dump_pin_gclk;

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      dump_pin_valid <= 1'b0;
      dump_pin_ready <= 1'b0;
    end else begin
      dump_pin_valid <= corr_dump_valid;
      dump_pin_ready <= corr_dump_ready;
    end
  end

  // data is only taken at an edge where ready is high
  clock_gate u_dump_pin_gate (
    .clk         (clk),
    .enable      (corr_dump_ready),
    .test_enable (scan_en),
    .gclk        (dump_pin_gclk)
  );

  always_ff @(posedge dump_pin_gclk) begin
    dump_pin_data <= corr_dump_data;
  end

  assign dump_pin_take = dump_pin_valid & dump_pin_ready;

  // ======================================================================
  // Dump link, skid buffer
  // ======================================================================

  logic [1:0]  dump_count;
  logic [1:0]  dump_count_next;
  logic        dump_write_pointer;
  logic        dump_read_pointer;
  logic [63:0] dump_slot_0;
  logic [63:0] dump_slot_1;
  logic        dump_pop;
  logic        dump_push;
  logic        dump_drain;
  logic        dump_slot_gclk;

  // an empty buffer passes the pin word straight through
  assign dump_valid = (dump_count != 2'd0) | dump_pin_take;
  assign dump_data  = (dump_count == 2'd0) ? dump_pin_data : (dump_read_pointer ? dump_slot_1 : dump_slot_0);
  assign dump_pop   = dump_valid & dump_ready;
  assign dump_drain = dump_pop & (dump_count != 2'd0);
  assign dump_push  = dump_pin_take & ~(dump_pop & (dump_count == 2'd0));

  assign dump_count_next = dump_count + {1'b0, dump_push} - {1'b0, dump_drain};

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      dump_count         <= 2'd0;
      dump_write_pointer <= 1'b0;
      dump_read_pointer  <= 1'b0;
    end else begin
      dump_count <= dump_count_next;
      if (dump_push) begin
        dump_write_pointer <= ~dump_write_pointer;
      end
      if (dump_drain) begin
        dump_read_pointer <= ~dump_read_pointer;
      end
    end
  end

  clock_gate u_dump_slot_gate (
    .clk         (clk),
    .enable      (dump_pin_take),
    .test_enable (scan_en),
    .gclk        (dump_slot_gclk)
  );

  always_ff @(posedge dump_slot_gclk) begin
    if (dump_push && !dump_write_pointer) begin
      dump_slot_0 <= dump_pin_data;
    end
    if (dump_push && dump_write_pointer) begin
      dump_slot_1 <= dump_pin_data;
    end
  end

  // Ready is registered, so one more word can follow it. It stays high
  // only while the words already held and that word fit the two slots.
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      corr_dump_ready <= 1'b0;
    end else begin
      corr_dump_ready <= enable & ((dump_count_next == 2'd0) | ((dump_count_next == 2'd1) & ~corr_dump_ready));
    end
  end

  // ======================================================================
  // Command link, buffer
  // ======================================================================

  logic [1:0]  cmd_count;
  logic        cmd_write_pointer;
  logic        cmd_read_pointer;
  logic [71:0] cmd_slot_0;
  logic [71:0] cmd_slot_1;
  logic        cmd_push;
  logic        cmd_pop;
  logic        cmd_load;
  logic        cmd_slot_gclk;

  assign cmd_ready = enable & (cmd_count != 2'd2);
  assign cmd_push  = cmd_valid & cmd_ready;

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      cmd_count         <= 2'd0;
      cmd_write_pointer <= 1'b0;
      cmd_read_pointer  <= 1'b0;
    end else begin
      cmd_count <= cmd_count + {1'b0, cmd_push} - {1'b0, cmd_pop};
      if (cmd_push) begin
        cmd_write_pointer <= ~cmd_write_pointer;
      end
      if (cmd_pop) begin
        cmd_read_pointer <= ~cmd_read_pointer;
      end
    end
  end

  clock_gate u_cmd_slot_gate (
    .clk         (clk),
    .enable      (cmd_push),
    .test_enable (scan_en),
    .gclk        (cmd_slot_gclk)
  );

  always_ff @(posedge cmd_slot_gclk) begin
    if (!cmd_write_pointer) begin
      cmd_slot_0 <= cmd_data;
    end
    if (cmd_write_pointer) begin
      cmd_slot_1 <= cmd_data;
    end
  end

  // ======================================================================
  // Command link, output register
  // ======================================================================

  // corr_cmd_ready reaches the 73 load enables through this one gate and
  // must not be registered, because a ready seen a cycle late repeats or
  // loses a command.
  assign cmd_load = corr_cmd_ready | ~corr_cmd_valid;
  assign cmd_pop  = cmd_load & enable & (cmd_count != 2'd0);

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      corr_cmd_valid <= 1'b0;
    end else if (!enable) begin
      corr_cmd_valid <= 1'b0;
    end else if (cmd_load) begin
      corr_cmd_valid <= cmd_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_load) begin
      corr_cmd_data <= cmd_read_pointer ? cmd_slot_1 : cmd_slot_0;
    end
  end

endmodule
