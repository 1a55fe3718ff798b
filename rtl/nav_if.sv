// ======================================================================
// nav_if.sv  Navigation INS and state links
// ======================================================================

module nav_if (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        nav_ins_valid,
  output logic        nav_ins_ready,
  input  logic [95:0] nav_ins_data,
  output logic        nav_state_valid,
  input  logic        nav_state_ready,
  output logic [63:0] nav_state_data,

  output logic        ins_valid,
  input  logic        ins_ready,
  output logic [95:0] ins_data,
  input  logic        ins_late_mark,
  output logic        ins_late,

  input  logic        state_valid,
  output logic        state_ready,
  input  logic [63:0] state_data
);

  // ======================================================================
  // INS link, pin registers
  // ======================================================================

  logic        ins_pin_valid;
  logic        ins_pin_ready;
  logic [95:0] ins_pin_data;
  logic        ins_pin_take;
  logic        ins_pin_gclk;

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      ins_pin_valid <= 1'b0;
      ins_pin_ready <= 1'b0;
    end else begin
      ins_pin_valid <= nav_ins_valid;
      ins_pin_ready <= nav_ins_ready;
    end
  end

  // data is only taken at an edge where ready is high
  clock_gate u_ins_pin_gate (
    .clk         (clk),
    .enable      (nav_ins_ready),
    .test_enable (scan_en),
    .gclk        (ins_pin_gclk)
  );

  always_ff @(posedge ins_pin_gclk) begin
    ins_pin_data <= nav_ins_data;
  end

  assign ins_pin_take = ins_pin_valid & ins_pin_ready;

  // ======================================================================
  // INS link, skid buffer
  // ======================================================================

  logic [1:0]  ins_count;
  logic [1:0]  ins_count_next;
  logic        ins_write_pointer;
  logic        ins_read_pointer;
  logic [95:0] ins_slot_0;
  logic [95:0] ins_slot_1;
  logic        ins_pop;
  logic        ins_push;
  logic        ins_drain;
  logic        ins_slot_gclk;

  logic        ins_slot_late_0;
  logic        ins_slot_late_1;

  // an empty buffer passes the pin word straight through
  assign ins_valid = (ins_count != 2'd0) | ins_pin_take;
  assign ins_data  = (ins_count == 2'd0) ? ins_pin_data : (ins_read_pointer ? ins_slot_1 : ins_slot_0);
  assign ins_late  = (ins_count == 2'd0) ? ins_late_mark : (ins_read_pointer ? ins_slot_late_1 : ins_slot_late_0);
  assign ins_pop   = ins_valid & ins_ready & ~ins_late;
  assign ins_drain = ins_pop & (ins_count != 2'd0);
  assign ins_push  = ins_pin_take & ~(ins_pop & (ins_count == 2'd0));

  assign ins_count_next = ins_count + {1'b0, ins_push} - {1'b0, ins_drain};

  // Words that arrive after the INS deadline of the epoch still waiting
  // for its increment are marked, and stay in the buffer until that epoch
  // has started propagation, which drops the mark.
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      ins_slot_late_0 <= 1'b0;
      ins_slot_late_1 <= 1'b0;
    end else if (!ins_late_mark) begin
      ins_slot_late_0 <= 1'b0;
      ins_slot_late_1 <= 1'b0;
    end else if (ins_push) begin
      if (!ins_write_pointer) begin
        ins_slot_late_0 <= 1'b1;
      end else begin
        ins_slot_late_1 <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      ins_count         <= 2'd0;
      ins_write_pointer <= 1'b0;
      ins_read_pointer  <= 1'b0;
    end else begin
      ins_count <= ins_count_next;
      if (ins_push) begin
        ins_write_pointer <= ~ins_write_pointer;
      end
      if (ins_drain) begin
        ins_read_pointer <= ~ins_read_pointer;
      end
    end
  end

  clock_gate u_ins_slot_gate (
    .clk         (clk),
    .enable      (ins_pin_take),
    .test_enable (scan_en),
    .gclk        (ins_slot_gclk)
  );

  always_ff @(posedge ins_slot_gclk) begin
    if (ins_push && !ins_write_pointer) begin
      ins_slot_0 <= ins_pin_data;
    end
    if (ins_push && ins_write_pointer) begin
      ins_slot_1 <= ins_pin_data;
    end
  end

  // Ready is registered, so one more word can follow it. It stays high
  // only while the words already held and that word fit the two slots.
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      nav_ins_ready <= 1'b0;
    end else begin
      nav_ins_ready <= enable & ((ins_count_next == 2'd0) | ((ins_count_next == 2'd1) & ~nav_ins_ready));
    end
  end

  // ======================================================================
  // State link, buffer
  // ======================================================================

  logic [1:0]  state_count;
  logic        state_write_pointer;
  logic        state_read_pointer;
  logic [63:0] state_slot_0;
  logic [63:0] state_slot_1;
  logic        state_push;
  logic        state_pop;
  logic        state_load;
  logic        state_slot_gclk;

  assign state_ready = enable & (state_count != 2'd2);
  assign state_push  = state_valid & state_ready;

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      state_count         <= 2'd0;
      state_write_pointer <= 1'b0;
      state_read_pointer  <= 1'b0;
    end else begin
      state_count <= state_count + {1'b0, state_push} - {1'b0, state_pop};
      if (state_push) begin
        state_write_pointer <= ~state_write_pointer;
      end
      if (state_pop) begin
        state_read_pointer <= ~state_read_pointer;
      end
    end
  end

  clock_gate u_state_slot_gate (
    .clk         (clk),
    .enable      (state_push),
    .test_enable (scan_en),
    .gclk        (state_slot_gclk)
  );

  always_ff @(posedge state_slot_gclk) begin
    if (!state_write_pointer) begin
      state_slot_0 <= state_data;
    end
    if (state_write_pointer) begin
      state_slot_1 <= state_data;
    end
  end

  // ======================================================================
  // State link, output register
  // ======================================================================

  // nav_state_ready reaches the 65 load enables through this one gate and
  // must not be registered, because a ready seen a cycle late repeats or
  // loses a state word.
  assign state_load = nav_state_ready | ~nav_state_valid;
  assign state_pop  = state_load & enable & (state_count != 2'd0);

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      nav_state_valid <= 1'b0;
    end else if (!enable) begin
      nav_state_valid <= 1'b0;
    end else if (state_load) begin
      nav_state_valid <= state_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_load) begin
      nav_state_data <= state_read_pointer ? state_slot_1 : state_slot_0;
    end
  end

endmodule
