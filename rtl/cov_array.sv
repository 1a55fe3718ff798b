// ======================================================================
// cov_array.sv  Covariance banks, lanes and their schedule
// ======================================================================

module cov_array #(
  parameter int LANES = 8
) (
  input  logic        clk,
  // The bank port enables take rst synchronously, every other register
  // asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [2:0]  cmd_op,
  input  logic [6:0]  cmd_row,
  input  logic [6:0]  cmd_col,
  input  logic [23:0] cmd_coef_x,
  input  logic [23:0] cmd_coef_y,
  input  logic [23:0] cmd_coef_z,
  input  logic        cmd_unit,
  input  logic [31:0] cmd_value,
  input  logic [23:0] cmd_recip,
  input  logic [4:0]  cmd_nbits,
  input  logic [6:0]  cmd_shift,
  input  logic [1:0]  cmd_scale,
  output logic        gather_done,
  output logic [31:0] pht_x,
  output logic [31:0] pht_y,
  output logic [31:0] pht_z,
  output logic [31:0] pht_clk,
  output logic [31:0] pht_res,
  output logic [4:0]  pht_nbits,
  output logic        gain_valid,
  output logic [6:0]  gain_index,
  output logic [23:0] gain_value,
  output logic        write_full,
  output logic        write_notlow
);

  localparam int STATES = 75;

  localparam logic [2:0] OP_INIT_ROW = 3'd0;
  localparam logic [2:0] OP_GATHER   = 3'd1;
  localparam logic [2:0] OP_SWEEP    = 3'd2;
  localparam logic [2:0] OP_PROP     = 3'd3;
  localparam logic [2:0] OP_QADD     = 3'd4;

  localparam logic [1:0] SCALE_NONE   = 2'd0;
  localparam logic [1:0] SCALE_RIGHT  = 2'd1;
  localparam logic [1:0] SCALE_GATHER = 2'd3;

  // ====================================================================
  // Slot pipeline stages
  // ====================================================================
  // Stage 0 is the bank read address register (A). A slot enters at
  // stage -3, or at stage -8 when it needs the gain unit first.
  localparam int STAGE_GAIN    = -8;
  localparam int STAGE_PARTNER = -7;
  localparam int STAGE_ADDRESS = -3;
  localparam int STAGE_VERTEX  = -2;
  localparam int STAGE_COEF    = 1;
  localparam int STAGE_READ    = 2;
  localparam int STAGE_RESULT  = 4;
  localparam int STAGE_WRITE   = 5;
  localparam int STAGE_PRESET  = 6;
  localparam int STAGE_STORE   = 8;
  localparam int STAGE_DONE    = 9;

  typedef struct packed {
    logic             column;
    logic             read;
    logic             write;
    logic [6:0]       index;
    logic [4:0]       step;
    logic [6:0]       offset;
    logic [4:0]       word_group;
    logic [2:0]       word_phase;
    logic [2:0]       rotate;
    logic [LANES-1:0] lanes;
    logic             replace;
    logic             fixed_coef;
    logic             accumulate;
    logic             first;
    logic             last;
    logic             finish;
    logic             pht;
    logic [2:0]       term;
    logic             row_start;
    logic             vertex;
    logic             partner;
  } slot_t;

  // ====================================================================
  // Constant tables
  // ====================================================================
  // Quotient and remainder of 0 to 127 by LANES
  function automatic logic [127:0][7:0] division_table();
    for (int value = 0; value < 128; value++) begin
      division_table[value] = {5'(value / LANES), 3'(value % LANES)};
    end
  endfunction

  localparam logic [127:0][7:0] DIVISION = division_table();

  localparam logic [4:0] CLOCK_GROUP = 5'(9 / LANES);
  localparam logic [2:0] CLOCK_LANE  = 3'(9 % LANES);

  function automatic logic [LANES-1:0] lane_mask(input logic [6:0] left);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mask[lane] = (7'(lane) < left);
    end
  endfunction

  function automatic logic [4:0] bit_length(input logic [30:0] value);
    bit_length = 5'd0;
    for (int position = 0; position < 31; position++) begin
      if (value[position]) begin
        bit_length = 5'(position + 1);
      end
    end
  endfunction

  // ====================================================================
  // Command registers
  // ====================================================================
  typedef enum logic [3:0] {
    IDLE,
    ROWS,
    GATHER,
    PROP_COLUMN,
    PROP_STORE,
    PROP_VERTEX,
    PROP_PARTNER,
    PROP_WAIT,
    PROP_PASS,
    DRAIN
  } state_t;

  state_t      state;
  logic        ready_q;
  logic        accept;
  logic [2:0]  op_q;
  logic        pass_q;
  logic [6:0]  row_cmd_q;
  logic [6:0]  col_cmd_q;
  logic [23:0] coef_x_q;
  logic [23:0] coef_y_q;
  logic [23:0] coef_z_q;
  logic        unit_q;
  logic [31:0] value_q;
  logic [23:0] recip_q;
  logic [4:0]  nbits_q;
  logic [6:0]  shift_q;
  logic [1:0]  scale_q;
  logic [6:0]  res_column_q;
  logic [4:0]  res_group_q;
  logic [2:0]  res_lane_q;
  logic [4:0]  vertex_group_q;
  logic [2:0]  vertex_lane_q;

  assign accept    = cmd_valid && ready_q;
  assign cmd_ready = ready_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      row_cmd_q      <= cmd_row;
      col_cmd_q      <= cmd_col;
      coef_x_q       <= cmd_coef_x;
      coef_y_q       <= cmd_coef_y;
      coef_z_q       <= cmd_coef_z;
      unit_q         <= cmd_unit;
      value_q        <= cmd_value;
      recip_q        <= cmd_recip;
      nbits_q        <= cmd_nbits;
      shift_q        <= cmd_shift;
      scale_q        <= (cmd_scale == 2'd3) ? SCALE_NONE : cmd_scale;
      res_column_q   <= cmd_row + 7'd11;
      res_group_q    <= DIVISION[cmd_row + 7'd11][7:3];
      res_lane_q     <= DIVISION[cmd_row + 7'd11][2:0];
      vertex_group_q <= DIVISION[cmd_row][7:3];
      vertex_lane_q  <= DIVISION[cmd_row][2:0];
    end
  end

  // ====================================================================
  // Slot pipeline
  // ====================================================================
  slot_t                        pipe [STAGE_GAIN:STAGE_DONE];
  logic [STAGE_DONE:STAGE_GAIN] pipe_valid;
  slot_t                        issue;
  logic                         issue_valid;
  logic                         issue_early;

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid[STAGE_GAIN] <= issue_valid && issue_early;
      for (int stage = STAGE_GAIN + 1; stage <= STAGE_DONE; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage-1];
      end
      pipe_valid[STAGE_ADDRESS] <= pipe_valid[STAGE_ADDRESS-1] || (issue_valid && !issue_early);
    end
  end

  always_ff @(posedge clk) begin
    pipe[STAGE_GAIN] <= issue;
    for (int stage = STAGE_GAIN + 1; stage <= STAGE_DONE; stage++) begin
      pipe[stage] <= pipe[stage-1];
    end
    if (!pipe_valid[STAGE_ADDRESS-1]) begin
      pipe[STAGE_ADDRESS] <= issue;
    end
  end

  // ====================================================================
  // Issue
  // ====================================================================
  logic [6:0] row_q;
  logic [4:0] row_group_q;
  logic [2:0] row_phase_q;
  logic [6:0] row_left_q;
  logic [2:0] row_rotate_q;
  logic [4:0] step_q;
  logic [6:0] offset_q;
  logic [6:0] left_q;
  logic [4:0] word_group_q;
  logic [2:0] term_q;
  logic       last_step;
  logic [6:0] gather_column;

  assign last_step = (left_q <= 7'(LANES));

  always_comb begin
    case (term_q)
      3'd0:    gather_column = 7'd0;
      3'd1:    gather_column = 7'd1;
      3'd2:    gather_column = 7'd2;
      3'd3:    gather_column = 7'd9;
      default: gather_column = res_column_q;
    endcase
  end

  always_comb begin
    issue       = '0;
    issue_valid = 1'b0;
    issue_early = 1'b0;

    case (state)
      ROWS: begin
        issue_valid      = 1'b1;
        issue_early      = (op_q == OP_SWEEP);
        issue.read       = (op_q != OP_INIT_ROW);
        issue.write      = 1'b1;
        issue.index      = row_q;
        issue.step       = step_q;
        issue.offset     = offset_q;
        issue.word_group = word_group_q;
        issue.word_phase = row_phase_q;
        issue.rotate     = row_rotate_q + offset_q[2:0];
        issue.lanes      = (op_q == OP_QADD) ? LANES'(1) : lane_mask(left_q);
        issue.replace    = (op_q == OP_QADD) || ((op_q == OP_INIT_ROW) && (step_q == 5'd0));
        issue.fixed_coef = (op_q != OP_SWEEP);
        issue.row_start  = (op_q == OP_SWEEP) && (step_q == 5'd0);
      end

      GATHER: begin
        issue_valid      = 1'b1;
        issue.column     = 1'b1;
        issue.read       = 1'b1;
        issue.index      = gather_column;
        issue.step       = step_q;
        issue.offset     = offset_q;
        issue.word_group = step_q;
        issue.rotate     = offset_q[2:0] + gather_column[2:0];
        issue.lanes      = lane_mask(left_q);
        issue.accumulate = 1'b1;
        issue.first      = (term_q == 3'd0);
        issue.last       = (term_q == 3'd4);
        issue.finish     = (term_q == 3'd4) && last_step;
        issue.pht        = 1'b1;
        issue.term       = term_q;
      end

      PROP_COLUMN: begin
        issue_valid      = 1'b1;
        issue.column     = 1'b1;
        issue.read       = 1'b1;
        issue.index      = col_cmd_q;
        issue.step       = step_q;
        issue.offset     = offset_q;
        issue.word_group = step_q;
        issue.rotate     = offset_q[2:0] + col_cmd_q[2:0];
        issue.lanes      = lane_mask(left_q);
        issue.accumulate = 1'b1;
        issue.first      = 1'b1;
        issue.last       = 1'b1;
        issue.term       = 3'd3;
      end

      PROP_VERTEX: begin
        issue_valid  = 1'b1;
        issue_early  = 1'b1;
        issue.index  = col_cmd_q;
        issue.vertex = 1'b1;
      end

      PROP_PARTNER: begin
        issue_valid   = 1'b1;
        issue_early   = 1'b1;
        issue.index   = row_cmd_q;
        issue.partner = 1'b1;
      end

      PROP_PASS: begin
        issue_valid      = 1'b1;
        issue.column     = 1'b1;
        issue.read       = 1'b1;
        issue.write      = 1'b1;
        issue.index      = row_cmd_q;
        issue.step       = step_q;
        issue.offset     = offset_q;
        issue.word_group = step_q;
        issue.rotate     = offset_q[2:0] + row_cmd_q[2:0];
        issue.lanes      = lane_mask(left_q);
        issue.replace    = (step_q == vertex_group_q);
        issue.fixed_coef = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // ====================================================================
  // Command sequence
  // ====================================================================
  logic       busy_to_write;
  logic       busy_to_store;
  logic       busy_to_address;
  logic       busy_any;
  logic       drained;
  logic [6:0] first_row;

  assign busy_to_write   = |pipe_valid[STAGE_WRITE:STAGE_GAIN];
  assign busy_to_store   = |pipe_valid[STAGE_STORE:STAGE_GAIN];
  assign busy_to_address = |pipe_valid[STAGE_ADDRESS:STAGE_GAIN];
  assign busy_any        = |pipe_valid;
  assign drained         = (op_q == OP_GATHER) ? !busy_any : !busy_to_write;
  assign first_row       = (cmd_op == OP_SWEEP) ? 7'd0 : cmd_row;

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      state   <= IDLE;
      ready_q <= 1'b0;
      op_q    <= OP_INIT_ROW;
      pass_q  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ready_q <= !accept;
          if (accept) begin
            op_q   <= cmd_op;
            pass_q <= 1'b0;
            case (cmd_op)
              OP_INIT_ROW: state <= ROWS;
              OP_SWEEP:    state <= ROWS;
              OP_QADD:     state <= ROWS;
              OP_GATHER:   state <= GATHER;
              OP_PROP:     state <= PROP_COLUMN;
              default:     state <= DRAIN;
            endcase
          end
        end

        ROWS: begin
          if ((op_q == OP_QADD) || (last_step && ((op_q != OP_SWEEP) || (row_q == 7'(STATES - 1))))) begin
            state <= DRAIN;
          end
        end

        GATHER: begin
          if ((term_q == 3'd4) && last_step) begin
            state <= DRAIN;
          end
        end

        PROP_COLUMN: begin
          if (last_step) begin
            state <= PROP_STORE;
          end
        end

        // Row b must be in the column store before the vertex reads it
        PROP_STORE: begin
          if (!busy_to_store) begin
            state <= PROP_VERTEX;
          end
        end

        PROP_VERTEX: begin
          state <= PROP_PARTNER;
        end

        PROP_PARTNER: begin
          state <= PROP_WAIT;
        end

        // The pass takes the vertex at its stage -3, so both vertex slots
        // must have left that stage
        PROP_WAIT: begin
          if (!busy_to_address) begin
            state  <= PROP_PASS;
            pass_q <= 1'b1;
          end
        end

        PROP_PASS: begin
          if (last_step) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drained) begin
            state   <= IDLE;
            ready_q <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Slot counters
  logic       row_end;
  logic       step_end;
  logic       column_start;
  logic [6:0] first_left;

  assign row_end      = (state == ROWS) && last_step;
  assign step_end     = (state == ROWS) || (state == PROP_COLUMN) || (state == PROP_PASS)
                        || ((state == GATHER) && (term_q == 3'd4));
  assign column_start = (cmd_op == OP_GATHER) || (cmd_op == OP_PROP);
  assign first_left   = column_start ? 7'(STATES) : 7'(STATES) - first_row;

  always_ff @(posedge clk) begin
    if (accept) begin
      row_q        <= first_row;
      row_group_q  <= DIVISION[first_row][7:3];
      row_phase_q  <= DIVISION[first_row][2:0];
      row_left_q   <= 7'(STATES) - first_row;
      row_rotate_q <= {first_row[1:0], 1'b0};
      step_q       <= '0;
      offset_q     <= '0;
      left_q       <= first_left;
      word_group_q <= DIVISION[first_row][7:3];
      term_q       <= '0;
    end else if (row_end) begin
      row_q        <= row_q + 7'd1;
      row_left_q   <= row_left_q - 7'd1;
      left_q       <= row_left_q - 7'd1;
      row_rotate_q <= row_rotate_q + 3'd2;
      step_q       <= '0;
      offset_q     <= '0;
      if (row_phase_q == 3'(LANES - 1)) begin
        row_phase_q  <= '0;
        row_group_q  <= row_group_q + 5'd1;
        word_group_q <= row_group_q + 5'd1;
      end else begin
        row_phase_q  <= row_phase_q + 3'd1;
        word_group_q <= row_group_q;
      end
    end else if (step_end) begin
      step_q       <= step_q + 5'd1;
      offset_q     <= offset_q + 7'(LANES);
      left_q       <= left_q - 7'(LANES);
      word_group_q <= word_group_q + 5'd1;
      term_q       <= '0;
    end else if (state == GATHER) begin
      term_q <= term_q + 3'd1;
    end else if (state == PROP_STORE) begin
      step_q   <= '0;
      offset_q <= '0;
      left_q   <= 7'(STATES);
    end
  end

  // ====================================================================
  // Lane and gain settings
  // ====================================================================
  // Held for a command, and changed between the two halves of a
  // propagation operation while the pipeline is empty.
  logic        gather_like;
  logic        multiply_read_q;
  logic [6:0]  shift_coef_q;
  logic [6:0]  shift_unit_q;
  logic        round_down_q;
  logic        subtract_q;
  logic        accumulate_q;
  logic [1:0]  lane_scale_q;
  logic        preset_always_q;
  logic        read_clear_q;
  logic [23:0] factor_q;
  logic        factor_sign_q;
  logic [4:0]  gain_shift_q;
  logic        gain_zero_q;
  logic [23:0] fixed_coef_q;
  logic        fixed_unit_q;

  assign gather_like = (op_q == OP_GATHER) || ((op_q == OP_PROP) && !pass_q);

  // The lane shifts are s + 16: s = 15 and -8 for gather terms, 23 and 0
  // for propagation terms and plain words, and sh in a sweep
  always_ff @(posedge clk) begin
    multiply_read_q   <= gather_like;
    shift_coef_q      <= (op_q == OP_SWEEP) ? shift_q + 7'd16 : (gather_like ? 7'd31 : 7'd39);
    shift_unit_q      <= gather_like ? 7'd8 : 7'd16;
    round_down_q      <= (op_q == OP_SWEEP) && (scale_q == SCALE_RIGHT);
    subtract_q        <= (op_q == OP_SWEEP);
    accumulate_q      <= gather_like || (op_q == OP_INIT_ROW);
    lane_scale_q      <= gather_like ? SCALE_GATHER : ((op_q == OP_SWEEP) ? scale_q : SCALE_NONE);
    preset_always_q   <= (op_q == OP_INIT_ROW);
    read_clear_q      <= (op_q == OP_INIT_ROW) || (op_q == OP_QADD);
    factor_q          <= (op_q == OP_SWEEP) ? recip_q : (unit_q ? 24'd1 : coef_x_q);
    factor_sign_q     <= (op_q != OP_SWEEP) && !unit_q && coef_x_q[23];
    gain_shift_q      <= (op_q == OP_SWEEP) ? nbits_q : (unit_q ? 5'd0 : 5'd23);
    gain_zero_q       <= (op_q == OP_SWEEP) && (nbits_q == 5'd0);
    fixed_coef_q      <= ((op_q == OP_PROP) && !unit_q) ? coef_x_q : 24'd1;
    fixed_unit_q      <= (op_q != OP_PROP) || unit_q;
  end

  // ====================================================================
  // Gain unit
  // ====================================================================
  logic [31:0] gain_word;
  logic [23:0] lane_coef;
  logic        lane_unit;
  logic [31:0] vertex;
  logic        vertex_clamp;
  logic        coef_load;
  logic [23:0] coef_value;
  logic        coef_unit;

  // Gather coefficients reach the lanes with the read word (stage 3),
  // fixed ones with the column word (stage -1)
  always_comb begin
    coef_load  = 1'b0;
    coef_value = 24'd1;
    coef_unit  = 1'b1;
    if (pipe_valid[STAGE_COEF] && pipe[STAGE_COEF].accumulate) begin
      coef_load = 1'b1;
      case (pipe[STAGE_COEF].term)
        3'd0: begin
          coef_value = coef_x_q;
          coef_unit  = 1'b0;
        end
        3'd1: begin
          coef_value = coef_y_q;
          coef_unit  = 1'b0;
        end
        3'd2: begin
          coef_value = coef_z_q;
          coef_unit  = 1'b0;
        end
        default: begin
        end
      endcase
    end else if (pipe_valid[STAGE_ADDRESS] && pipe[STAGE_ADDRESS].fixed_coef) begin
      coef_load  = 1'b1;
      coef_value = fixed_coef_q;
      coef_unit  = fixed_unit_q;
    end
  end

  cov_gain u_cov_gain (
    .clk          (clk),
    .rst          (rst),
    .word         (gain_word),
    .factor       (factor_q),
    .factor_sign  (factor_sign_q),
    .shift        (gain_shift_q),
    .gain_zero    (gain_zero_q),
    .row_load     (pipe_valid[STAGE_ADDRESS] && pipe[STAGE_ADDRESS].row_start),
    .row_index    (pipe[STAGE_ADDRESS].index),
    .partner_load (pipe_valid[STAGE_PARTNER] && pipe[STAGE_PARTNER].partner),
    .vertex_load  (pipe_valid[STAGE_ADDRESS] && pipe[STAGE_ADDRESS].vertex),
    .coef_load    (coef_load),
    .coef_value   (coef_value),
    .coef_unit    (coef_unit),
    .lane_coef    (lane_coef),
    .lane_unit    (lane_unit),
    .vertex       (vertex),
    .vertex_clamp (vertex_clamp),
    .gain_valid   (gain_valid),
    .gain_index   (gain_index),
    .gain_value   (gain_value)
  );

  // ====================================================================
  // Column store
  // ====================================================================
  logic [LANES*32-1:0] column_words;
  logic [LANES*32-1:0] lane_results;
  logic [LANES-1:0]    lane_clamps;

  cov_colstore #(
    .LANES (LANES)
  ) u_cov_colstore (
    .clk           (clk),
    .scan_en       (scan_en),
    .store_enable  (pipe_valid[STAGE_STORE] && pipe[STAGE_STORE].accumulate && pipe[STAGE_STORE].last),
    .store_group   (pipe[STAGE_STORE].step),
    .store_words   (lane_results),
    .read_group    (pipe[STAGE_ADDRESS].word_group),
    .read_phase    (pipe[STAGE_ADDRESS].word_phase),
    .read_clear    (read_clear_q),
    .read_replace  (pipe_valid[STAGE_ADDRESS] && pipe[STAGE_ADDRESS].replace),
    .replace_lane  (read_clear_q ? 3'd0 : vertex_lane_q),
    .replace_word  (read_clear_q ? value_q : vertex),
    .lane_words    (column_words),
    .gain_select   (pipe[STAGE_GAIN].index),
    .gain_word     (gain_word)
  );

  // ====================================================================
  // Addresses and banks
  // ====================================================================
  logic [7:0]          bank_read;
  logic [7:0]          bank_write;
  logic [8*9-1:0]      bank_address;
  logic [8*32-1:0]     bank_words;
  logic [8*32-1:0]     bank_results;
  logic [LANES*32-1:0] lane_words;
  logic [7:0]          port_read;
  logic [8:0]          port_read_address [8];
  logic [7:0]          port_write;
  logic [8:0]          port_write_address [8];

  cov_addr #(
    .LANES (LANES)
  ) u_cov_addr (
    .clk          (clk),
    .rst          (rst),
    .slot_valid   (pipe_valid[STAGE_ADDRESS]),
    .slot_column  (pipe[STAGE_ADDRESS].column),
    .slot_read    (pipe[STAGE_ADDRESS].read),
    .slot_write   (pipe[STAGE_ADDRESS].write),
    .slot_index   (pipe[STAGE_ADDRESS].index),
    .slot_step    (pipe[STAGE_ADDRESS].step),
    .slot_offset  (pipe[STAGE_ADDRESS].offset),
    .slot_rotate  (pipe[STAGE_ADDRESS].rotate),
    .slot_lanes   (pipe[STAGE_ADDRESS].lanes),
    .bank_read    (bank_read),
    .bank_write   (bank_write),
    .bank_address (bank_address)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    cov_bank u_cov_bank (
      .clk                (clk),
      .rst                (rst),
      .read_request       (bank_read[bank]),
      .write_request      (bank_write[bank]),
      .address            (bank_address[bank*9 +: 9]),
      .write_word         (bank_results[bank*32 +: 32]),
      .read_word          (bank_words[bank*32 +: 32]),
      .port_read          (port_read[bank]),
      .port_read_address  (port_read_address[bank]),
      .port_write         (port_write[bank]),
      .port_write_address (port_write_address[bank])
    );
  end

  cov_xbar #(
    .LANES (LANES)
  ) u_cov_xbar (
    .read_rotate  (pipe[STAGE_READ].rotate),
    .bank_words   (bank_words),
    .lane_words   (lane_words),
    .write_rotate (pipe[STAGE_RESULT].rotate),
    .lane_results (lane_results),
    .bank_results (bank_results)
  );

  // ====================================================================
  // Lanes
  // ====================================================================
  logic preset;

  assign preset = preset_always_q || (pipe_valid[STAGE_PRESET] && pipe[STAGE_PRESET].first);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cov_lane u_cov_lane (
      .clk             (clk),
      .read_word       (lane_words[lane*32 +: 32]),
      .column_word     (column_words[lane*32 +: 32]),
      .coef            (lane_coef),
      .unit            (lane_unit),
      .multiply_read   (multiply_read_q),
      .shift_coef      (shift_coef_q),
      .shift_unit      (shift_unit_q),
      .round_down      (round_down_q),
      .subtract        (subtract_q),
      .accumulate      (accumulate_q),
      .scale           (lane_scale_q),
      .preset          (preset),
      .preset_round    (!preset_always_q),
      .result          (lane_results[lane*32 +: 32]),
      .clamp           (lane_clamps[lane])
    );
  end

  // ====================================================================
  // Scale flags
  // ====================================================================
  logic [LANES-1:0] lane_full;
  logic [LANES-1:0] lane_notlow;
  logic             written;
  logic             stored;
  logic             pht_saturated;
  logic             vertex_saturated;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] top;
      top               = lane_results[lane*32+28 +: 4];
      lane_full[lane]   = (top[3] != top[2]) || lane_clamps[lane];
      lane_notlow[lane] = (top != {4{top[3]}});
    end
  end

  assign written          = pipe_valid[STAGE_RESULT] && pipe[STAGE_RESULT].write;
  assign stored           = pipe_valid[STAGE_STORE] && pipe[STAGE_STORE].pht && pipe[STAGE_STORE].last;
  assign pht_saturated    = stored && |(lane_clamps & pipe[STAGE_STORE].lanes);
  assign vertex_saturated = pipe_valid[STAGE_VERTEX] && pipe[STAGE_VERTEX].vertex && vertex_clamp;

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      write_full   <= 1'b0;
      write_notlow <= 1'b0;
    end else begin
      write_full   <= (written && |(lane_full & pipe[STAGE_RESULT].lanes)) || pht_saturated || vertex_saturated;
      write_notlow <= written && |(lane_notlow & pipe[STAGE_RESULT].lanes);
    end
  end

  // ====================================================================
  // Gather results
  // ====================================================================
  logic [30:0] magnitude_or_q;
  logic [30:0] magnitude_or;

  always_comb begin
    magnitude_or = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] word;
      word = lane_results[lane*32 +: 32];
      if (pipe[STAGE_STORE].lanes[lane]) begin
        magnitude_or = magnitude_or | (word[30:0] ^ {31{word[31]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      magnitude_or_q <= '0;
    end else if (stored) begin
      magnitude_or_q <= magnitude_or_q | magnitude_or;
    end
  end

  always_ff @(posedge clk) begin
    if (stored && (pipe[STAGE_STORE].step == 5'd0)) begin
      pht_x <= lane_results[0*32 +: 32];
      pht_y <= lane_results[1*32 +: 32];
      pht_z <= lane_results[2*32 +: 32];
    end
    if (stored && (pipe[STAGE_STORE].step == CLOCK_GROUP)) begin
      pht_clk <= lane_results[CLOCK_LANE*32 +: 32];
    end
    if (stored && (pipe[STAGE_STORE].step == res_group_q)) begin
      pht_res <= lane_results[res_lane_q*32 +: 32];
    end
    if (pipe_valid[STAGE_DONE] && pipe[STAGE_DONE].finish) begin
      pht_nbits <= bit_length(magnitude_or_q);
    end
  end

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      gather_done <= 1'b0;
    end else begin
      gather_done <= pipe_valid[STAGE_DONE] && pipe[STAGE_DONE].finish;
    end
  end

  // ====================================================================
  // Pipeline checks
  // ====================================================================
  // A read-modify-write entry must be read at most five cycles before its
  // write register drives port 0, so that the array holds it seven cycles
  // after its read address. No read may reach an address whose write has
  // not yet been taken by the macro.
  logic read_modify_write;

  assign read_modify_write = (op_q != OP_INIT_ROW);

  for (genvar bank = 0; bank < 8; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst)
      !(read_modify_write && port_write[bank])
      || ($past(port_read[bank], 1) && ($past(port_read_address[bank], 1) == port_write_address[bank]))
      || ($past(port_read[bank], 2) && ($past(port_read_address[bank], 2) == port_write_address[bank]))
      || ($past(port_read[bank], 3) && ($past(port_read_address[bank], 3) == port_write_address[bank]))
      || ($past(port_read[bank], 4) && ($past(port_read_address[bank], 4) == port_write_address[bank]))
      || ($past(port_read[bank], 5) && ($past(port_read_address[bank], 5) == port_write_address[bank])))
      else $error("bank %0d: entry %0d written more than 7 cycles after its read address", bank, port_write_address[bank]);

    assert property (@(posedge clk) disable iff (!rst)
      !port_write[bank]
      || !((port_read[bank] && (port_read_address[bank] == port_write_address[bank]))
        || ($past(port_read[bank], 1) && ($past(port_read_address[bank], 1) == port_write_address[bank]))
        || ($past(port_read[bank], 2) && ($past(port_read_address[bank], 2) == port_write_address[bank]))
        || ($past(port_read[bank], 3) && ($past(port_read_address[bank], 3) == port_write_address[bank]))
        || ($past(port_read[bank], 4) && ($past(port_read_address[bank], 4) == port_write_address[bank]))))
      else $error("bank %0d: read of entry %0d while its write is in the pipeline", bank, port_write_address[bank]);
  end

endmodule
