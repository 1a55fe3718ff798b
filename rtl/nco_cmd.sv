// ======================================================================
// nco_cmd.sv  NCO command computation per channel
// ======================================================================

module nco_cmd (
  input  logic        clk,
  // rst clears the macro enables synchronously and the rest asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  input  logic        start,
  input  logic        tag,
  input  logic [63:0] cfg_enable,
  output logic        done,

  output logic        state_rd_en,
  output logic [7:0]  state_rd_addr,
  input  logic [31:0] state_rd_data,

  output logic        chan_a_rd_en,
  output logic [7:0]  chan_a_rd_addr,
  input  logic [31:0] chan_a_rd_data,

  output logic        chan_b_rd_en,
  output logic [7:0]  chan_b_rd_addr,
  // of the lock counter in word 0 only its top bit (L >= 8) is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] chan_b_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        chan_a_wr_en,
  output logic [7:0]  chan_a_wr_addr,
  output logic [31:0] chan_a_wr_data,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [71:0] cmd_data
);

  // Channels run in six-cycle slots. A channel spends slot 0 reading its
  // line of sight and starting the six products, slot 1 finishing the sums
  // and reading chan_a, and the start of slot 2 writing chan_a and queuing
  // its command, so three channels overlap. Every memory read is
  // two cycles after its address and stays on rd_data until the next read
  // of that port, which the slot table relies on.
  //
  //   slot phase  0        1        2        3        4        5
  //   0  chan_b   w0 addr           lx data  lx       ly data  ly
  //      state    x addr            x data
  //      product                    x0*lx    x3*lx    x1*ly    x4*ly
  //   1  chan_b   lz data  lz
  //      chan_a   w0 addr           p data            r data   r
  //      product  x2*lz    x5*lz
  //   2  chan_a   a data
  //      write    c        p'       r'
  //      queue             command

  // ======================================================================
  // Control
  // ======================================================================

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_LOAD = 2'd1;
  localparam logic [1:0] MODE_RUN  = 2'd2;

  logic [1:0]  mode;
  logic [3:0]  load_index;
  logic [2:0]  phase;
  logic [63:0] remaining;
  logic        epoch_tag;
  logic        slot_start;
  logic        credit;
  logic        finished;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  logic        slot_valid_0;
  logic        slot_valid_1;
  logic        slot_valid_2;
  logic [5:0]  slot_chan_0;
  logic [5:0]  slot_chan_1;
  logic [5:0]  slot_chan_2;
  logic        slot_lock_0;
  logic        slot_lock_1;
  logic        slot_lock_2;

  logic [7:0]  group_any;
  logic [2:0]  group_first [8];
  logic [5:0]  next_channel;

  // A slot starts only if the queue can hold its command and those of
  // the channels still in flight, so back-pressure never stalls a slot.
  assign credit     = ({1'b0, queue_count} + {2'd0, slot_valid_0} + {2'd0, slot_valid_1}) <= 3'd2;
  assign slot_start = (mode == MODE_RUN) & (phase == 3'd5) & (remaining != 64'd0) & credit;
  assign finished   = (mode == MODE_RUN) & (remaining == 64'd0) & ~slot_valid_0 & ~slot_valid_1 & ~slot_valid_2 & (queue_count == 2'd0);

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      mode       <= MODE_IDLE;
      load_index <= 4'd0;
      phase      <= 3'd0;
      remaining  <= 64'd0;
      epoch_tag  <= 1'b0;
      done       <= 1'b0;
    end else begin
      done <= 1'b0;
      case (mode)
        MODE_IDLE: begin
          if (start) begin
            mode       <= MODE_LOAD;
            load_index <= 4'd0;
            remaining  <= cfg_enable;
            epoch_tag  <= tag;
          end
        end
        MODE_LOAD: begin
          load_index <= load_index + 4'd1;
          // the first slot decision falls in the cycle that reads x(10)
          if (load_index == 4'd9) begin
            mode  <= MODE_RUN;
            phase <= 3'd5;
          end
        end
        default: begin
          phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
          if (slot_start) begin
            remaining <= remaining & ~(64'd1 << next_channel);
          end
          if (finished) begin
            mode <= MODE_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // ======================================================================
  // Slot pipeline
  // ======================================================================

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      slot_valid_0 <= 1'b0;
      slot_valid_1 <= 1'b0;
      slot_valid_2 <= 1'b0;
      slot_chan_0  <= 6'd0;
      slot_chan_1  <= 6'd0;
      slot_chan_2  <= 6'd0;
      slot_lock_0  <= 1'b0;
      slot_lock_1  <= 1'b0;
      slot_lock_2  <= 1'b0;
    end else begin
      if ((mode == MODE_RUN) && (phase == 3'd5)) begin
        slot_valid_0 <= slot_start;
        slot_valid_1 <= slot_valid_0;
        slot_valid_2 <= slot_valid_1;
        slot_chan_0  <= next_channel;
        slot_chan_1  <= slot_chan_0;
        slot_chan_2  <= slot_chan_1;
        slot_lock_1  <= slot_lock_0;
        slot_lock_2  <= slot_lock_1;
      end
      // lock bit L >= 8 of chan_b word 0
      if (phase == 3'd2) begin
        slot_lock_0 <= chan_b_rd_data[27];
      end
    end
  end

  // Lowest enabled channel left, in two register stages. remaining only
  // changes at phase 5, so the result is settled by the next phase 5.
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      group_any    <= 8'd0;
      next_channel <= 6'd0;
      for (int g = 0; g < 8; g++) begin
        group_first[g] <= 3'd0;
      end
    end else begin
      for (int g = 0; g < 8; g++) begin
        group_any[g]   <= remaining[8*g +: 8] != 8'd0;
        group_first[g] <= 3'd0;
        for (int b = 7; b >= 0; b--) begin
          if (remaining[8*g + b]) begin
            group_first[g] <= 3'(b);
          end
        end
      end
      next_channel <= 6'd0;
      for (int g = 7; g >= 0; g--) begin
        if (group_any[g]) begin
          next_channel <= {3'(g), group_first[g]};
        end
      end
    end
  end

  // ======================================================================
  // Memory reads
  // ======================================================================

  logic       x_read_0;
  logic       x_read_1;
  logic       x_read_2;
  logic [3:0] x_index_0;
  logic [3:0] x_index_1;
  logic [3:0] x_index_2;

  // synchronous reset on every register that drives a macro enable
  always_ff @(posedge clk) begin
    if (!rst) begin
      state_rd_en    <= 1'b0;
      state_rd_addr  <= 8'd0;
      chan_b_rd_en   <= 1'b0;
      chan_b_rd_addr <= 8'd0;
      chan_a_rd_en   <= 1'b0;
      chan_a_rd_addr <= 8'd0;
    end else begin
      state_rd_en  <= 1'b0;
      chan_b_rd_en <= 1'b0;
      chan_a_rd_en <= 1'b0;

      // x(0) to x(10), then x(11 + m) with each slot
      if ((mode == MODE_IDLE) && start) begin
        state_rd_en   <= 1'b1;
        state_rd_addr <= 8'd0;
      end else if (mode == MODE_LOAD) begin
        state_rd_en   <= 1'b1;
        state_rd_addr <= {4'd0, load_index} + 8'd1;
      end else if (slot_start) begin
        state_rd_en   <= 1'b1;
        state_rd_addr <= 8'd11 + {2'd0, next_channel};
      end

      // line of sight, slot 0
      if (slot_start) begin
        chan_b_rd_en   <= 1'b1;
        chan_b_rd_addr <= {next_channel, 2'd0};
      end else if (slot_valid_0 && (phase == 3'd1)) begin
        chan_b_rd_en   <= 1'b1;
        chan_b_rd_addr <= {slot_chan_0, 2'd1};
      end else if (slot_valid_0 && (phase == 3'd3)) begin
        chan_b_rd_en   <= 1'b1;
        chan_b_rd_addr <= {slot_chan_0, 2'd2};
      end

      // phase, rate and aid, slot 1
      if (slot_valid_0 && (phase == 3'd5)) begin
        chan_a_rd_en   <= 1'b1;
        chan_a_rd_addr <= {slot_chan_0, 2'd0};
      end else if (slot_valid_1 && (phase == 3'd1)) begin
        chan_a_rd_en   <= 1'b1;
        chan_a_rd_addr <= {slot_chan_1, 2'd1};
      end else if (slot_valid_1 && (phase == 3'd3)) begin
        chan_a_rd_en   <= 1'b1;
        chan_a_rd_addr <= {slot_chan_1, 2'd3};
      end
    end
  end

  // x(0) to x(10) arrive two cycles after their addresses
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      x_read_0 <= 1'b0;
      x_read_1 <= 1'b0;
      x_read_2 <= 1'b0;
    end else begin
      x_read_0 <= ((mode == MODE_IDLE) & start) | (mode == MODE_LOAD);
      x_read_1 <= x_read_0;
      x_read_2 <= x_read_1;
    end
  end

  always_ff @(posedge clk) begin
    x_index_0 <= (mode == MODE_LOAD) ? load_index + 4'd1 : 4'd0;
    x_index_1 <= x_index_0;
    x_index_2 <= x_index_1;
  end

  // ======================================================================
  // Datapath clock gate
  // ======================================================================

  logic datapath_gclk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      ((mode != MODE_IDLE) | start),
    .test_enable (scan_en),
    .gclk        (datapath_gclk)
  );

  // ======================================================================
  // State vector
  // ======================================================================

  logic signed [31:0] position_x;
  logic signed [31:0] position_y;
  logic signed [31:0] position_z;
  logic signed [31:0] velocity_x;
  logic signed [31:0] velocity_y;
  logic signed [31:0] velocity_z;
  logic signed [31:0] clock_phase;
  logic signed [31:0] clock_drift;

  // attitude x(6) to x(8) is read and not kept
  always_ff @(posedge datapath_gclk) begin
    if (x_read_2) begin
      case (x_index_2)
        4'd0:    position_x  <= state_rd_data;
        4'd1:    position_y  <= state_rd_data;
        4'd2:    position_z  <= state_rd_data;
        4'd3:    velocity_x  <= state_rd_data;
        4'd4:    velocity_y  <= state_rd_data;
        4'd5:    velocity_z  <= state_rd_data;
        4'd9:    clock_phase <= state_rd_data;
        4'd10:   clock_drift <= state_rd_data;
        default: ;
      endcase
    end
  end

  // ======================================================================
  // Multiplier
  // ======================================================================

  // term(x, l) = rnd(x l, 15) for a 32-bit x and a Q1.23 l, two stages
  // after the operand register. Stage 1 forms four 32 x 6 partial
  // products, stage 2 adds them with the rounding constant.

  logic signed [31:0] operand_state;
  logic signed [23:0] operand_sight;
  logic signed [38:0] partial [4];
  logic signed [55:0] product_rounded;
  logic signed [40:0] term;

  always_ff @(posedge datapath_gclk) begin
    case (phase)
      3'd2:    operand_state <= position_x;
      3'd3:    operand_state <= velocity_x;
      3'd4:    operand_state <= position_y;
      3'd5:    operand_state <= velocity_y;
      3'd0:    operand_state <= position_z;
      default: operand_state <= velocity_z;
    endcase
    operand_sight <= chan_b_rd_data[23:0];
  end

  always_ff @(posedge datapath_gclk) begin
    partial[0] <= operand_state * $signed({1'b0, operand_sight[5:0]});
    partial[1] <= operand_state * $signed({1'b0, operand_sight[11:6]});
    partial[2] <= operand_state * $signed({1'b0, operand_sight[17:12]});
    partial[3] <= operand_state * $signed(operand_sight[23:18]);
  end

  assign product_rounded = 56'(partial[0])
                         + (56'(partial[1]) <<< 6)
                         + (56'(partial[2]) <<< 12)
                         + (56'(partial[3]) <<< 18)
                         + 56'sd16384;

  always_ff @(posedge datapath_gclk) begin
    term <= 41'(product_rounded >>> 15);
  end

  // ======================================================================
  // Sums C and V
  // ======================================================================

  logic signed [32:0] phase_offset;
  logic signed [43:0] sum_c;
  logic signed [43:0] sum_v;
  logic signed [43:0] term_wide;
  logic signed [35:0] sum_c_rounded;
  logic signed [31:0] correction;
  logic signed [35:0] rate_rounded;

  assign term_wide = 44'(term);

  // x(9) + x(11 + m), taken as 33 bits
  always_ff @(posedge datapath_gclk) begin
    if (phase == 3'd2) begin
      phase_offset <= 33'(clock_phase) + 33'($signed(state_rd_data));
    end
  end

  // C takes the products of phases 2, 4, 0 and V those of 3, 5, 1
  always_ff @(posedge datapath_gclk) begin
    case (phase)
      3'd5:    sum_c <= (44'(phase_offset) <<< 8) + term_wide;
      3'd1:    sum_c <= sum_c + term_wide;
      3'd3:    sum_c <= sum_c + term_wide;
      default: ;
    endcase
    case (phase)
      3'd0:    sum_v <= (44'(clock_drift) <<< 8) + term_wide;
      3'd2:    sum_v <= sum_v + term_wide;
      3'd4:    sum_v <= sum_v + term_wide;
      default: ;
    endcase
  end

  assign sum_c_rounded = 36'((sum_c + 44'sd128) >>> 8);

  always_ff @(posedge datapath_gclk) begin
    if (phase == 3'd4) begin
      correction <= saturate_32(37'(sum_c_rounded));
    end
    if (phase == 3'd5) begin
      rate_rounded <= 36'((sum_v + 44'sd128) >>> 8);
    end
  end

  function automatic logic signed [31:0] saturate_32(input logic signed [36:0] value);
    if (value > 37'sh0_7FFF_FFFF) begin
      saturate_32 = 32'sh7FFF_FFFF;
    end else if (value < -37'sh0_8000_0000) begin
      saturate_32 = -32'sh8000_0000;
    end else begin
      saturate_32 = value[31:0];
    end
  endfunction

  // ======================================================================
  // Phase and rate
  // ======================================================================

  logic        [31:0] phase_old;
  logic        [31:0] phase_new;
  logic signed [31:0] rate_new;
  logic        [23:0] phase_step;

  // p' = p + (r + c) 2^8 modulo 2^32, so only 24 bits of r + c count
  assign phase_step = chan_a_rd_data[23:0] + correction[23:0];

  always_ff @(posedge datapath_gclk) begin
    if (phase == 3'd2) begin
      phase_old <= chan_a_rd_data;
    end
    if (phase == 3'd5) begin
      phase_new <= phase_old + {phase_step, 8'd0};
    end
    if (phase == 3'd0) begin
      rate_new <= saturate_32(37'($signed(chan_a_rd_data)) + 37'(rate_rounded));
    end
  end

  // ======================================================================
  // chan_a write
  // ======================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      chan_a_wr_en   <= 1'b0;
      chan_a_wr_addr <= 8'd0;
    end else if (slot_valid_1 && (phase == 3'd5)) begin
      chan_a_wr_en   <= 1'b1;
      chan_a_wr_addr <= {slot_chan_1, 2'd2};
    end else if (slot_valid_2 && (phase == 3'd0)) begin
      chan_a_wr_en   <= 1'b1;
      chan_a_wr_addr <= {slot_chan_2, 2'd0};
    end else if (slot_valid_2 && (phase == 3'd1)) begin
      chan_a_wr_en   <= 1'b1;
      chan_a_wr_addr <= {slot_chan_2, 2'd1};
    end else begin
      chan_a_wr_en   <= 1'b0;
    end
  end

  always_ff @(posedge datapath_gclk) begin
    case (phase)
      3'd5:    chan_a_wr_data <= correction;
      3'd0:    chan_a_wr_data <= phase_new;
      3'd1:    chan_a_wr_data <= rate_new;
      default: ;
    endcase
  end

  // ======================================================================
  // Command queue
  // ======================================================================

  logic [71:0] queue_entry [3];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;

  assign queue_push = slot_valid_2 & (phase == 3'd1);
  assign queue_pop  = cmd_valid & cmd_ready;
  assign cmd_valid  = queue_count != 2'd0;
  assign cmd_data   = queue_entry[queue_read_pointer];

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      queue_count         <= 2'd0;
      queue_write_pointer <= 2'd0;
      queue_read_pointer  <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) begin
        queue_write_pointer <= (queue_write_pointer == 2'd2) ? 2'd0 : queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= (queue_read_pointer == 2'd2) ? 2'd0 : queue_read_pointer + 2'd1;
      end
    end
  end

  // command word: lock, tag, channel, rate, phase
  always_ff @(posedge datapath_gclk) begin
    if (queue_push) begin
      queue_entry[queue_write_pointer] <= {slot_lock_2, epoch_tag, slot_chan_2, rate_new, phase_new};
    end
  end

endmodule
