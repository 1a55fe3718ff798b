// ======================================================================
// sequencer.sv  Epoch schedule, filter control and state update
// ======================================================================

// The memory words are read whole, and the dump and phase words carry
// sign copies or spare bits above the field that is used. The SRAM
// enable registers take the reset synchronously, the others
// asynchronously.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off SYNCASYNCNET */
module sequencer (
    // ------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------
    input  logic         clk,
    input  logic         rst,

    // ------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------
    input  logic         cfg_run,
    input  logic [63:0]  cfg_enable,
    input  logic [19:0]  cfg_ins_deadline,
    input  logic [15:0]  cfg_latch_fraction,
    input  logic [7:0]   cfg_init_exp,
    input  logic [4:0]   cfg_r_exp,
    input  logic [4:0]   cfg_q_exp,
    input  logic [31:0]  cfg_p0_pos,
    input  logic [31:0]  cfg_p0_vel,
    input  logic [31:0]  cfg_p0_att,
    input  logic [31:0]  cfg_p0_clk,
    input  logic [31:0]  cfg_p0_drift,
    input  logic [31:0]  cfg_p0_res,
    input  logic [31:0]  cfg_q_pos,
    input  logic [31:0]  cfg_q_vel,
    input  logic [31:0]  cfg_q_att,
    input  logic [31:0]  cfg_q_clk,
    input  logic [31:0]  cfg_q_drift,
    input  logic [31:0]  cfg_q_res,

    // ------------------------------------------------------------------
    // Status and events
    // ------------------------------------------------------------------
    output logic         st_ready,
    output logic [15:0]  st_epoch,
    output logic [7:0]   st_exponent,
    output logic         ev_ins_missed,
    output logic         ev_msg_skipped,
    output logic         ev_full_seen,
    output logic         ev_exp_limit,
    output logic         ev_stale_ins,
    output logic         ev_skipped,
    output logic         ev_bad_s,
    output logic         link_enable,

    // ------------------------------------------------------------------
    // Channel memory client
    // ------------------------------------------------------------------
    input  logic         mem_req,
    input  logic         mem_write,
    input  logic         mem_sel,
    input  logic [7:0]   mem_addr,
    input  logic [31:0]  mem_wdata,
    input  logic [3:0]   mem_mask,
    output logic         mem_ack,
    output logic [31:0]  mem_rdata,

    // ------------------------------------------------------------------
    // Navigation link
    // ------------------------------------------------------------------
    input  logic         ins_valid,
    output logic         ins_ready,
    input  logic [95:0]  ins_data,
    input  logic         ins_late,
    output logic         ins_late_mark,
    output logic         state_valid,
    input  logic         state_ready,
    output logic [63:0]  state_data,

    // ------------------------------------------------------------------
    // Dump buffer
    // ------------------------------------------------------------------
    input  logic         close_valid,
    input  logic         close_tag,
    input  logic [63:0]  close_arrived,
    output logic         dump_rd_en,
    output logic [7:0]   dump_rd_addr,
    input  logic [31:0]  dump_rd_data,

    // ------------------------------------------------------------------
    // Discriminator
    // ------------------------------------------------------------------
    output logic         disc_valid,
    output logic [5:0]   disc_chan,
    output logic [23:0]  disc_i,
    output logic [23:0]  disc_q,
    output logic [3:0]   disc_lock,
    input  logic         disc_out_valid,
    input  logic [5:0]   disc_out_chan,
    input  logic [23:0]  disc_out_phi,
    input  logic [3:0]   disc_out_lock,

    // ------------------------------------------------------------------
    // Reciprocal
    // ------------------------------------------------------------------
    output logic         recip_start,
    output logic [47:0]  recip_s,
    input  logic         recip_done,
    input  logic         recip_bad,
    input  logic [23:0]  recip_x,
    input  logic [5:0]   recip_z,

    // ------------------------------------------------------------------
    // Covariance array
    // ------------------------------------------------------------------
    output logic         cov_cmd_valid,
    input  logic         cov_cmd_ready,
    output logic [2:0]   cov_cmd_op,
    output logic [6:0]   cov_cmd_row,
    output logic [6:0]   cov_cmd_col,
    output logic [23:0]  cov_cmd_coef_x,
    output logic [23:0]  cov_cmd_coef_y,
    output logic [23:0]  cov_cmd_coef_z,
    output logic         cov_cmd_unit,
    output logic [31:0]  cov_cmd_value,
    output logic [23:0]  cov_cmd_recip,
    output logic [4:0]   cov_cmd_nbits,
    output logic [6:0]   cov_cmd_shift,
    output logic [1:0]   cov_cmd_scale,
    input  logic         cov_gather_done,
    input  logic [31:0]  cov_pht_x,
    input  logic [31:0]  cov_pht_y,
    input  logic [31:0]  cov_pht_z,
    input  logic [31:0]  cov_pht_clk,
    input  logic [31:0]  cov_pht_res,
    input  logic [4:0]   cov_pht_nbits,
    input  logic         cov_gain_valid,
    input  logic [6:0]   cov_gain_index,
    input  logic [23:0]  cov_gain_value,
    input  logic         cov_write_full,
    input  logic         cov_write_notlow,

    // ------------------------------------------------------------------
    // Command unit
    // ------------------------------------------------------------------
    output logic         nco_start,
    output logic         nco_tag,
    input  logic         nco_done,
    input  logic         nco_state_rd_en,
    input  logic [7:0]   nco_state_rd_addr,
    output logic [31:0]  nco_state_rd_data,
    input  logic         nco_chan_a_rd_en,
    input  logic [7:0]   nco_chan_a_rd_addr,
    output logic [31:0]  nco_chan_a_rd_data,
    input  logic         nco_chan_b_rd_en,
    input  logic [7:0]   nco_chan_b_rd_addr,
    output logic [31:0]  nco_chan_b_rd_data,
    input  logic         nco_chan_a_wr_en,
    input  logic [7:0]   nco_chan_a_wr_addr,
    input  logic [31:0]  nco_chan_a_wr_data,

    // ------------------------------------------------------------------
    // State memory
    // ------------------------------------------------------------------
    output logic         state_rd_en,
    output logic [7:0]   state_rd_addr,
    input  logic [31:0]  state_rd_data,
    output logic         state_wr_en,
    output logic [7:0]   state_wr_addr,
    output logic [31:0]  state_wr_data,
    output logic [3:0]   state_wr_mask,

    // ------------------------------------------------------------------
    // Gain memory
    // ------------------------------------------------------------------
    output logic         gain_rd_en,
    output logic [7:0]   gain_rd_addr,
    input  logic [31:0]  gain_rd_data,
    output logic         gain_wr_en,
    output logic [7:0]   gain_wr_addr,
    output logic [31:0]  gain_wr_data,
    output logic [3:0]   gain_wr_mask,

    // ------------------------------------------------------------------
    // Channel memory A
    // ------------------------------------------------------------------
    output logic         chan_a_rd_en,
    output logic [7:0]   chan_a_rd_addr,
    input  logic [31:0]  chan_a_rd_data,
    output logic         chan_a_wr_en,
    output logic [7:0]   chan_a_wr_addr,
    output logic [31:0]  chan_a_wr_data,
    output logic [3:0]   chan_a_wr_mask,

    // ------------------------------------------------------------------
    // Channel memory B
    // ------------------------------------------------------------------
    output logic         chan_b_rd_en,
    output logic [7:0]   chan_b_rd_addr,
    input  logic [31:0]  chan_b_rd_data,
    output logic         chan_b_wr_en,
    output logic [7:0]   chan_b_wr_addr,
    output logic [31:0]  chan_b_wr_data,
    output logic [3:0]   chan_b_wr_mask
);
    /* verilator lint_on SYNCASYNCNET */
    /* verilator lint_on UNUSEDSIGNAL */

    // ==================================================================
    // Constants
    // ==================================================================

    localparam logic [2:0] OP_INIT_ROW = 3'd0;
    localparam logic [2:0] OP_GATHER   = 3'd1;
    localparam logic [2:0] OP_SWEEP    = 3'd2;
    localparam logic [2:0] OP_PROP     = 3'd3;
    localparam logic [2:0] OP_QADD     = 3'd4;

    localparam logic [1:0] SCALE_NONE  = 2'd0;
    localparam logic [1:0] SCALE_RIGHT = 2'd1;
    localparam logic [1:0] SCALE_LEFT  = 2'd2;

    localparam logic [7:0] XP_BASE      = 8'd80;
    localparam logic [7:0] PHI_BASE     = 8'd128;
    localparam logic [7:0] MESSAGE_BASE = 8'd160;
    localparam logic [7:0] STATUS_WORD  = 8'd235;

    localparam logic [6:0] STATE_COUNT  = 7'd75;
    localparam logic [6:0] LAST_STATE   = 7'd74;
    localparam logic [4:0] PROP_COUNT   = 5'd16;

    localparam logic [2:0] TAG_NONE      = 3'd0;
    localparam logic [2:0] TAG_SUM       = 3'd1;
    localparam logic [2:0] TAG_UNIT      = 3'd2;
    localparam logic [2:0] TAG_LATCH     = 3'd3;
    localparam logic [2:0] TAG_PROPAGATE = 3'd4;
    localparam logic [2:0] TAG_UPDATE    = 3'd5;

    typedef enum logic [3:0] {
        PHASE_IDLE,
        PHASE_INIT,
        PHASE_INS,
        PHASE_PROPAGATE,
        PHASE_NOISE,
        PHASE_CLOSE,
        PHASE_DISCRIMINATE,
        PHASE_UPDATE,
        PHASE_COMMAND,
        PHASE_MESSAGE,
        PHASE_FEEDBACK
    } phase_t;

    typedef enum logic [2:0] {
        UPDATE_FETCH,
        UPDATE_WAIT,
        UPDATE_GATHER,
        UPDATE_VARIANCE,
        UPDATE_RECIPROCAL,
        UPDATE_SWEEP,
        UPDATE_NEXT,
        UPDATE_FINISH
    } update_t;

    typedef enum logic [1:0] {
        SEND_LOW,
        SEND_HIGH,
        SEND_WAIT,
        SEND_OFFER
    } send_t;

    typedef enum logic [2:0] {
        CLIENT_IDLE,
        CLIENT_PENDING,
        CLIENT_READ,
        CLIENT_ACK,
        CLIENT_REST
    } client_t;

    // ==================================================================
    // Helpers
    // ==================================================================

    function automatic logic [2:0] state_group(input logic [6:0] index);
        if (index < 7'd3) begin
            state_group = 3'd0;
        end else if (index < 7'd6) begin
            state_group = 3'd1;
        end else if (index < 7'd9) begin
            state_group = 3'd2;
        end else if (index == 7'd9) begin
            state_group = 3'd3;
        end else if (index == 7'd10) begin
            state_group = 3'd4;
        end else begin
            state_group = 3'd5;
        end
    endfunction

    function automatic logic [31:0] sat32(input logic signed [65:0] value);
        if (value > 66'sh0_7FFF_FFFF) begin
            sat32 = 32'h7FFF_FFFF;
        end else if (value < -66'sh0_8000_0000) begin
            sat32 = 32'h8000_0000;
        end else begin
            sat32 = value[31:0];
        end
    endfunction

    function automatic logic [23:0] negate24(input logic [23:0] value);
        if (value == 24'h80_0000) begin
            negate24 = 24'h7F_FFFF;
        end else begin
            negate24 = -value;
        end
    endfunction

    // Propagation operations in order: target state a, source state b,
    // unit flag, and the signed INS field that forms g.
    function automatic logic [3:0] prop_target(input logic [3:0] index);
        case (index)
            4'd0:    prop_target = 4'd0;
            4'd1:    prop_target = 4'd1;
            4'd2:    prop_target = 4'd2;
            4'd3:    prop_target = 4'd3;
            4'd4:    prop_target = 4'd3;
            4'd5:    prop_target = 4'd4;
            4'd6:    prop_target = 4'd4;
            4'd7:    prop_target = 4'd5;
            4'd8:    prop_target = 4'd5;
            4'd9:    prop_target = 4'd6;
            4'd10:   prop_target = 4'd6;
            4'd11:   prop_target = 4'd7;
            4'd12:   prop_target = 4'd7;
            4'd13:   prop_target = 4'd8;
            4'd14:   prop_target = 4'd8;
            default: prop_target = 4'd9;
        endcase
    endfunction

    function automatic logic [3:0] prop_source(input logic [3:0] index);
        case (index)
            4'd0:    prop_source = 4'd3;
            4'd1:    prop_source = 4'd4;
            4'd2:    prop_source = 4'd5;
            4'd3:    prop_source = 4'd7;
            4'd4:    prop_source = 4'd8;
            4'd5:    prop_source = 4'd6;
            4'd6:    prop_source = 4'd8;
            4'd7:    prop_source = 4'd6;
            4'd8:    prop_source = 4'd7;
            4'd9:    prop_source = 4'd7;
            4'd10:   prop_source = 4'd8;
            4'd11:   prop_source = 4'd6;
            4'd12:   prop_source = 4'd8;
            4'd13:   prop_source = 4'd6;
            4'd14:   prop_source = 4'd7;
            default: prop_source = 4'd10;
        endcase
    endfunction

    function automatic logic [23:0] prop_coefficient(input logic [3:0] index, input logic [94:0] ins);
        logic [23:0] dvx;
        logic [23:0] dvy;
        logic [23:0] dvz;
        logic [23:0] dax;
        logic [23:0] day;
        logic [23:0] daz;
        dvx = {ins[15:0], 8'd0};
        dvy = {ins[31:16], 8'd0};
        dvz = {ins[47:32], 8'd0};
        dax = {ins[63:48], 8'd0};
        day = {ins[79:64], 8'd0};
        daz = {ins[94:80], 9'd0};
        case (index)
            4'd3:    prop_coefficient = negate24(dvz);
            4'd4:    prop_coefficient = dvy;
            4'd5:    prop_coefficient = dvz;
            4'd6:    prop_coefficient = negate24(dvx);
            4'd7:    prop_coefficient = negate24(dvy);
            4'd8:    prop_coefficient = dvx;
            4'd9:    prop_coefficient = daz;
            4'd10:   prop_coefficient = negate24(day);
            4'd11:   prop_coefficient = negate24(daz);
            4'd12:   prop_coefficient = dax;
            4'd13:   prop_coefficient = day;
            4'd14:   prop_coefficient = negate24(dax);
            default: prop_coefficient = 24'd0;
        endcase
    endfunction

    // ==================================================================
    // Signals
    // ==================================================================

    // Schedule
    phase_t             phase;
    phase_t             phase_next;
    update_t            update_step;
    logic [8:0]         walk;
    logic [6:0]         row;
    logic [4:0]         op;
    logic [5:0]         channel;
    logic [15:0]        epoch;
    logic               ready_q;
    logic               init_done;
    logic               ins_take;
    logic               ins_stale;
    logic               ins_missed;
    logic               propagate_done;
    logic               noise_done;
    logic               discriminate_done;
    logic               update_done;
    logic               message_skip;
    logic               message_done;
    logic               feedback_done;

    // Closed epochs and INS
    logic               close_pending;
    logic [19:0]        close_timer;
    logic               deadline_passed;
    logic               close_tag_q;
    logic [94:0]        ins_value;
    logic               ins_zero;
    logic               ins_ready_q;

    // Covariance commands
    logic               command_free;
    logic               command_accepted;
    logic               init_issue;
    logic               prop_issue;
    logic               noise_issue;
    logic               gather_issue;
    logic               sweep_issue;
    logic [1:0]         noise_settle;
    logic [3:0]         op_index;
    logic               prop_unit;
    logic [31:0]        p0_value;
    logic [31:0]        q_value;
    logic [1:0]         sweep_scale;
    logic [6:0]         sweep_shift;
    logic [23:0]        reciprocal;
    logic [5:0]         reciprocal_zeros;
    logic               gather_seen;

    // Scale flags and exponent
    logic               full_pulse;
    logic               notlow_pulse;
    logic               full_flag;
    logic               notlow_flag;
    logic               epoch_full;
    logic [7:0]         exponent;
    logic               sweep_busy;
    logic               sweep_sent;
    logic               gains_done;
    logic [1:0]         scale_step;
    logic               sweep_end;
    logic               exponent_high;
    logic               exponent_low;
    logic               step_held;

    // Multiplier
    logic               mul_issue;
    logic [32:0]        mul_a;
    logic [23:0]        mul_b;
    logic [2:0]         mul_tag;
    logic signed [32:0] operand_a;
    logic [23:0]        operand_b;
    logic [2:0]         operand_tag;
    logic signed [39:0] partial [4];
    logic [2:0]         partial_tag;
    logic signed [56:0] product;
    logic [2:0]         product_tag;
    logic [56:0]        round_half;

    // Sums
    logic               sum_clear;
    logic signed [47:0] sum;
    logic [22:0]        latch_term;
    logic [47:0]        product_fraction;
    logic signed [47:0] sum_half;
    logic signed [47:0] sum_rounded;

    // R and Q scaling
    logic signed [7:0]  exponent_signed;
    logic [4:0]         noise_exp;
    logic signed [8:0]  scale_offset;
    logic [6:0]         scale_amount;
    logic [31:0]        scale_input;
    logic [31:0]        scaled_value;

    // Propagation of x
    logic               xop_busy;
    logic [2:0]         xop_step;
    logic [3:0]         xop_target;
    logic [3:0]         xop_source;
    logic [23:0]        xop_coefficient;
    logic [31:0]        xop_base;
    logic [32:0]        xop_term;
    logic [31:0]        xop_result;

    // Discriminator loop
    logic [63:0]        disc_mask;
    logic               disc_half;
    logic               disc_scan_done;
    logic [2:0]         disc_i_issue;
    logic [2:0]         disc_q_issue;
    logic [5:0]         disc_chan_issue [3];
    logic [6:0]         disc_inflight;
    logic               disc_read_i;
    logic               disc_read_q;

    // Update loop
    logic [2:0]         fetch_step;
    logic               fetch_skip;
    logic               channel_on;
    logic [23:0]        phi;
    logic               phi_arrived;
    logic [23:0]        los_x;
    logic [23:0]        los_y;
    logic [23:0]        los_z;
    logic [31:0]        correction;
    logic [31:0]        noise_r;
    logic [4:0]         inno_step;
    logic               inno_busy;
    logic [3:0]         variance_step;
    logic               variance_busy;
    logic [32:0]        inno_x;
    logic [32:0]        inno_difference;
    logic [31:0]        inno_dh;
    logic [22:0]        innovation;
    logic               update_active;
    logic [6:0]         update_shift;

    // State update
    logic               update_take;
    logic [6:0]         update_index [3];
    logic [6:0]         update_amount;

    // Shift, clamp and round
    logic signed [64:0] shift_input;
    logic [6:0]         shift_amount;
    logic signed [64:0] shifted;
    logic [31:0]        shifted_x;
    logic [6:0]         shifted_index;
    logic               shifted_update;
    logic signed [35:0] clamped;
    logic [31:0]        clamped_x;
    logic [6:0]         clamped_index;
    logic               clamped_update;
    logic [37:0]        rounded_base;
    logic signed [37:0] rounded_sum;
    logic [31:0]        rounded_value;

    // Message and feedback
    logic               copy_read;
    logic [2:0]         copy_issue;
    logic [6:0]         copy_index [3];
    logic               copy_write;
    logic               status_write;
    logic               feedback_write;
    logic               message_busy;
    logic [31:0]        status_word;
    logic               walk_advance;
    logic               init_walk;

    // Sender
    send_t              send_step;
    logic [5:0]         send_transfer;
    logic               send_want;
    logic               send_grant;
    logic [7:0]         send_addr;
    logic [2:0]         send_low_issue;
    logic [2:0]         send_high_issue;

    // Command unit
    logic               nco_active;
    logic               nco_claim;

    // Client
    client_t            client_step;
    logic               client_write;
    logic               client_sel;
    logic [7:0]         client_addr;
    logic [31:0]        client_wdata;
    logic [3:0]         client_mask;
    logic [1:0]         client_wait;
    logic               client_free;
    logic               client_grant;

    // Memory requests
    logic               state_read_want;
    logic [7:0]         state_read_target;
    logic               state_write_want;
    logic [7:0]         state_write_target;
    logic [31:0]        state_write_value;
    logic               gain_read_want;
    logic [7:0]         gain_read_target;
    logic               gain_write_want;
    logic [7:0]         gain_write_target;
    logic [31:0]        gain_write_value;
    logic               chan_a_read_want;
    logic [7:0]         chan_a_read_target;
    logic               chan_a_write_want;
    logic [7:0]         chan_a_write_target;
    logic               chan_b_read_want;
    logic [7:0]         chan_b_read_target;
    logic               chan_b_write_want;
    logic [7:0]         chan_b_write_target;
    logic [31:0]        chan_b_write_value;
    logic               fetching;

    // Memory ports
    logic               state_rd_en_q;
    logic [7:0]         state_rd_addr_q;
    logic               state_wr_en_q;
    logic [7:0]         state_wr_addr_q;
    logic [31:0]        state_wr_data_q;
    logic               gain_rd_en_q;
    logic [7:0]         gain_rd_addr_q;
    logic               gain_wr_en_q;
    logic [7:0]         gain_wr_addr_q;
    logic [31:0]        gain_wr_data_q;
    logic               chan_a_rd_en_q;
    logic [7:0]         chan_a_rd_addr_q;
    logic               chan_a_wr_en_q;
    logic [7:0]         chan_a_wr_addr_q;
    logic [31:0]        chan_a_wr_data_q;
    logic               chan_b_rd_en_q;
    logic [7:0]         chan_b_rd_addr_q;
    logic               chan_b_wr_en_q;
    logic [7:0]         chan_b_wr_addr_q;
    logic [31:0]        chan_b_wr_data_q;
    logic [3:0]         chan_b_wr_mask_q;
    logic               dump_rd_en_q;
    logic [7:0]         dump_rd_addr_q;

    // ==================================================================
    // Main schedule
    // ==================================================================

    always_comb begin
        phase_next = phase;
        case (phase)
            PHASE_IDLE: begin
                if (cfg_run) begin
                    phase_next = PHASE_INIT;
                end
            end
            PHASE_INIT: begin
                if (init_done) begin
                    phase_next = PHASE_INS;
                end
            end
            PHASE_INS: begin
                if (ins_take || ins_missed) begin
                    phase_next = PHASE_PROPAGATE;
                end
            end
            PHASE_PROPAGATE: begin
                if (propagate_done) begin
                    phase_next = PHASE_NOISE;
                end
            end
            PHASE_NOISE: begin
                if (noise_done) begin
                    phase_next = PHASE_CLOSE;
                end
            end
            PHASE_CLOSE: begin
                if (close_pending) begin
                    phase_next = PHASE_DISCRIMINATE;
                end
            end
            PHASE_DISCRIMINATE: begin
                if (discriminate_done) begin
                    phase_next = PHASE_UPDATE;
                end
            end
            PHASE_UPDATE: begin
                if (update_done) begin
                    phase_next = PHASE_COMMAND;
                end
            end
            PHASE_COMMAND: begin
                if (nco_done) begin
                    phase_next = PHASE_MESSAGE;
                end
            end
            PHASE_MESSAGE: begin
                if (message_skip || message_done) begin
                    phase_next = PHASE_FEEDBACK;
                end
            end
            PHASE_FEEDBACK: begin
                if (feedback_done) begin
                    phase_next = PHASE_INS;
                end
            end
            default: begin
                phase_next = PHASE_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            phase   <= PHASE_IDLE;
            epoch   <= '0;
            ready_q <= 1'b0;
        end else begin
            phase <= phase_next;
            if (phase == PHASE_INIT && init_done) begin
                ready_q <= 1'b1;
            end
            if (phase == PHASE_FEEDBACK && feedback_done) begin
                epoch <= epoch + 16'd1;
            end
        end
    end

    assign st_ready    = ready_q;
    assign link_enable = ready_q;
    assign st_epoch    = epoch;

    // Pass position, shared by the phases that walk a memory
    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            walk <= '0;
        end else if (phase_next != phase) begin
            walk <= '0;
        end else if (walk_advance) begin
            walk <= walk + 9'd1;
        end
    end

    // ==================================================================
    // Closed epochs and INS increments
    // ==================================================================

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            close_pending <= 1'b0;
            close_timer   <= '0;
        end else begin
            if (close_valid) begin
                close_pending <= 1'b1;
                close_timer   <= '0;
            end else begin
                if (phase == PHASE_CLOSE) begin
                    close_pending <= 1'b0;
                end
                if (close_timer != 20'hF_FFFF) begin
                    close_timer <= close_timer + 20'd1;
                end
            end
        end
    end

    // A late increment is left on the link, so every increment that came
    // in time is examined before the epoch counts as missed.
    assign ins_take   = (phase == PHASE_INS) && ins_valid && ins_ready_q && !ins_late && (ins_data[95] == epoch[0]);
    assign ins_stale  = (phase == PHASE_INS) && ins_valid && ins_ready_q && !ins_late && (ins_data[95] != epoch[0]);
    assign ins_missed = (phase == PHASE_INS) && close_pending && deadline_passed && (!ins_valid || ins_late);

    // The closed epoch that waits for its increment is past its deadline
    assign ins_late_mark = close_pending && deadline_passed
                        && (phase == PHASE_DISCRIMINATE || phase == PHASE_UPDATE || phase == PHASE_COMMAND
                            || phase == PHASE_MESSAGE || phase == PHASE_FEEDBACK || phase == PHASE_INS);

    // The deadline compare is registered, so the configuration value from
    // the register block reaches only this flop.
    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            deadline_passed <= 1'b0;
        end else begin
            deadline_passed <= !close_valid && (close_timer >= cfg_ins_deadline);
        end
    end

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            ins_ready_q <= 1'b0;
        end else begin
            ins_ready_q <= (phase_next == PHASE_INS);
        end
    end

    assign ins_ready = ins_ready_q;

    always_ff @(posedge clk) begin
        if (ins_take) begin
            ins_value <= ins_data[94:0];
        end else if (ins_missed) begin
            ins_value <= '0;
        end
    end

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            ins_zero <= 1'b0;
        end else if (ins_take || ins_missed) begin
            ins_zero <= ins_missed;
        end
    end

    always_ff @(posedge clk) begin
        if (phase == PHASE_CLOSE && close_pending) begin
            close_tag_q <= close_tag;
        end
    end

    // ==================================================================
    // Covariance commands
    // ==================================================================

    assign command_free     = !cov_cmd_valid;
    assign command_accepted = cov_cmd_valid && cov_cmd_ready;
    assign op_index         = op[3:0];
    assign prop_unit        = (op_index < 4'd3) || (op_index == 4'd15);

    always_comb begin
        case (state_group(row))
            3'd0:    p0_value = cfg_p0_pos;
            3'd1:    p0_value = cfg_p0_vel;
            3'd2:    p0_value = cfg_p0_att;
            3'd3:    p0_value = cfg_p0_clk;
            3'd4:    p0_value = cfg_p0_drift;
            default: p0_value = cfg_p0_res;
        endcase
    end

    always_comb begin
        case (state_group(row))
            3'd0:    q_value = cfg_q_pos;
            3'd1:    q_value = cfg_q_vel;
            3'd2:    q_value = cfg_q_att;
            3'd3:    q_value = cfg_q_clk;
            3'd4:    q_value = cfg_q_drift;
            default: q_value = cfg_q_res;
        endcase
    end

    assign init_issue   = (phase == PHASE_INIT) && command_free && (row != STATE_COUNT);
    assign prop_issue   = (phase == PHASE_PROPAGATE) && command_free && (op != PROP_COUNT) && !xop_busy;
    assign noise_issue  = (phase == PHASE_NOISE) && command_free && (row != STATE_COUNT) && (noise_settle == 2'd0);
    assign gather_issue = (phase == PHASE_UPDATE) && (update_step == UPDATE_WAIT) && command_free && cov_cmd_ready && !sweep_busy && !update_active;
    assign sweep_issue  = (phase == PHASE_UPDATE) && (update_step == UPDATE_SWEEP) && command_free && !sweep_sent;

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            cov_cmd_valid <= 1'b0;
        end else if (init_issue || prop_issue || noise_issue || gather_issue || sweep_issue) begin
            cov_cmd_valid <= 1'b1;
        end else if (cov_cmd_ready) begin
            cov_cmd_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (init_issue) begin
            cov_cmd_op    <= OP_INIT_ROW;
            cov_cmd_row   <= row;
            cov_cmd_value <= p0_value;
        end
        if (prop_issue) begin
            cov_cmd_op     <= OP_PROP;
            cov_cmd_row    <= {3'd0, prop_target(op_index)};
            cov_cmd_col    <= {3'd0, prop_source(op_index)};
            cov_cmd_coef_x <= prop_coefficient(op_index, ins_value);
            cov_cmd_unit   <= prop_unit;
        end
        if (noise_issue) begin
            cov_cmd_op    <= OP_QADD;
            cov_cmd_row   <= row;
            cov_cmd_value <= scaled_value;
        end
        if (gather_issue) begin
            cov_cmd_op     <= OP_GATHER;
            cov_cmd_row    <= {1'b0, channel};
            cov_cmd_coef_x <= los_x;
            cov_cmd_coef_y <= los_y;
            cov_cmd_coef_z <= los_z;
        end
        if (sweep_issue) begin
            cov_cmd_op     <= OP_SWEEP;
            cov_cmd_recip  <= reciprocal;
            cov_cmd_nbits  <= cov_pht_nbits;
            cov_cmd_shift  <= sweep_shift;
            cov_cmd_scale  <= scale_step;
        end
    end

    // Row and operation counters
    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            row          <= '0;
            op           <= '0;
            noise_settle <= '0;
        end else begin
            if (phase_next != phase) begin
                row          <= '0;
                op           <= '0;
                noise_settle <= 2'd3;
            end else begin
                if (command_accepted && (cov_cmd_op == OP_INIT_ROW || cov_cmd_op == OP_QADD)) begin
                    row <= row + 7'd1;
                end
                if (command_accepted && cov_cmd_op == OP_PROP) begin
                    op <= op + 5'd1;
                end
                if (command_accepted && cov_cmd_op == OP_QADD) begin
                    noise_settle <= 2'd3;
                end else if (noise_settle != 2'd0) begin
                    noise_settle <= noise_settle - 2'd1;
                end
            end
        end
    end

    // ==================================================================
    // Scale flags and block exponent
    // ==================================================================

    // Loaded every cycle, no enable
    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            full_pulse   <= 1'b0;
            notlow_pulse <= 1'b0;
        end else begin
            full_pulse   <= cov_write_full;
            notlow_pulse <= cov_write_notlow;
        end
    end

    // A step that would take E past -128 or 127 is not taken, so E and
    // the stored words stay consistent.
    always_comb begin
        step_held = 1'b0;
        if (full_flag || full_pulse) begin
            scale_step = exponent_high ? SCALE_NONE : SCALE_RIGHT;
            step_held  = exponent_high;
        end else if (!(notlow_flag || notlow_pulse)) begin
            scale_step = exponent_low ? SCALE_NONE : SCALE_LEFT;
            step_held  = exponent_low;
        end else begin
            scale_step = SCALE_NONE;
        end
    end

    // E changes only when a sweep or initialization ends, far ahead of the
    // next sweep, so the limit compares are registered.
    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            exponent_high <= 1'b0;
            exponent_low  <= 1'b0;
            ev_exp_limit  <= 1'b0;
        end else begin
            exponent_high <= (exponent == 8'h7F);
            exponent_low  <= (exponent == 8'h80);
            ev_exp_limit  <= sweep_issue && step_held;
        end
    end

    assign sweep_end = sweep_busy && gains_done && cov_cmd_ready && !cov_cmd_valid;

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            full_flag   <= 1'b0;
            notlow_flag <= 1'b0;
            epoch_full  <= 1'b0;
            exponent    <= '0;
            sweep_busy  <= 1'b0;
            sweep_scale <= SCALE_NONE;
            gains_done  <= 1'b0;
        end else begin
            if ((phase == PHASE_IDLE && cfg_run) || sweep_issue) begin
                full_flag   <= 1'b0;
                notlow_flag <= 1'b0;
            end else begin
                full_flag   <= full_flag | full_pulse;
                notlow_flag <= notlow_flag | notlow_pulse;
            end

            if (phase == PHASE_FEEDBACK) begin
                epoch_full <= 1'b0;
            end else if (full_pulse) begin
                epoch_full <= 1'b1;
            end

            if (sweep_issue) begin
                sweep_scale <= scale_step;
            end

            if (command_accepted && cov_cmd_op == OP_SWEEP) begin
                sweep_busy <= 1'b1;
                gains_done <= 1'b0;
            end else begin
                if (cov_gain_valid && cov_gain_index == LAST_STATE) begin
                    gains_done <= 1'b1;
                end
                if (sweep_end) begin
                    sweep_busy <= 1'b0;
                end
            end

            if (phase == PHASE_IDLE && cfg_run) begin
                exponent <= cfg_init_exp;
            end else if (sweep_end && sweep_scale == SCALE_RIGHT) begin
                exponent <= exponent + 8'd1;
            end else if (sweep_end && sweep_scale == SCALE_LEFT) begin
                exponent <= exponent - 8'd1;
            end
        end
    end

    assign st_exponent = exponent;

    // ==================================================================
    // Shared multiplier, 33 x 24, two stages
    // ==================================================================

    always_ff @(posedge clk) begin
        if (mul_issue) begin
            operand_a <= mul_a;
            operand_b <= mul_b;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 3; k++) begin
            partial[k] <= operand_a * $signed({1'b0, operand_b[6*k +: 6]});
        end
        partial[3] <= operand_a * $signed(operand_b[23:18]);
    end

    // The rounding half of each use is added here, so the rounded
    // results need no incrementer after the product register.
    always_comb begin
        case (partial_tag)
            TAG_SUM:       round_half = 57'd1 << 14;
            TAG_LATCH:     round_half = 57'd1 << 15;
            TAG_PROPAGATE: round_half = 57'd1 << 22;
            default:       round_half = 57'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        product <= 57'(partial[0])
                 + (57'(partial[1]) <<< 6)
                 + (57'(partial[2]) <<< 12)
                 + (57'(partial[3]) <<< 18)
                 + $signed(round_half);
    end

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            operand_tag <= TAG_NONE;
            partial_tag <= TAG_NONE;
            product_tag <= TAG_NONE;
        end else begin
            operand_tag <= mul_issue ? mul_tag : TAG_NONE;
            partial_tag <= operand_tag;
            product_tag <= partial_tag;
        end
    end

    // ==================================================================
    // Five-term sums (innovation D and variance S)
    // ==================================================================

    always_ff @(posedge clk) begin
        if (sum_clear) begin
            sum <= '0;
        end else if (product_tag == TAG_SUM) begin
            sum <= sum + product_fraction;
        end else if (product_tag == TAG_UNIT) begin
            sum <= sum + 48'(product <<< 8);
        end
    end

    always_ff @(posedge clk) begin
        if (product_tag == TAG_LATCH) begin
            latch_term <= product[38:16];
        end
    end

    assign product_fraction = {{6{product[56]}}, product[56:15]};
    assign sum_half         = sum >>> 8;
    assign sum_rounded      = sum_half + 48'(sum[7]);
    assign recip_s          = sum;

    // ==================================================================
    // R and Q at the block exponent
    // ==================================================================

    // R and Q are configured at their own exponents, so the shift is
    // E - R_EXP or E - Q_EXP. Both inputs change long before R or Q is
    // scaled, and the amount is registered to keep the subtraction off the
    // shifter's path. Q is chosen from propagation on, so the amount is
    // ready in the first cycle of the noise phase.
    assign exponent_signed = exponent;
    assign noise_exp       = (phase == PHASE_PROPAGATE || phase == PHASE_NOISE) ? cfg_q_exp : cfg_r_exp;
    assign scale_offset    = 9'(exponent_signed) - $signed({4'd0, noise_exp});

    always_ff @(posedge clk) begin
        if (scale_offset > 9'sd32) begin
            scale_amount <= 7'd64;
        end else if (scale_offset < -9'sd32) begin
            scale_amount <= 7'd0;
        end else begin
            scale_amount <= 7'(scale_offset + 9'sd32);
        end
    end

    assign scale_input = (phase == PHASE_NOISE) ? q_value : noise_r;

    // ==================================================================
    // Propagation of x
    // ==================================================================


    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            xop_busy <= 1'b0;
            xop_step <= '0;
        end else if (prop_issue && !prop_unit) begin
            // Operations 1 to 3 and 16 leave x alone, because the NCO
            // commands' rates already carry the advance from velocity and
            // drift.
            xop_busy <= 1'b1;
            xop_step <= '0;
        end else if (xop_busy) begin
            xop_step <= xop_step + 3'd1;
            if (xop_step == 3'd6) begin
                xop_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (prop_issue) begin
            xop_target      <= prop_target(op_index);
            xop_source      <= prop_source(op_index);
            xop_coefficient <= prop_coefficient(op_index, ins_value);
        end
        if (xop_busy && xop_step == 3'd4) begin
            xop_base <= state_rd_data;
        end
    end

    assign xop_term   = product[55:23];
    assign xop_result = sat32(66'($signed(xop_base)) + 66'($signed(xop_term)));

    // ==================================================================
    // Discriminator loop
    // ==================================================================

    assign disc_read_i = (phase == PHASE_DISCRIMINATE) && !disc_scan_done && disc_mask[0] && !disc_half;
    assign disc_read_q = (phase == PHASE_DISCRIMINATE) && !disc_scan_done && disc_mask[0] && disc_half;

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            disc_half      <= 1'b0;
            disc_scan_done <= 1'b0;
            disc_i_issue   <= '0;
            disc_q_issue   <= '0;
            disc_valid     <= 1'b0;
            disc_inflight  <= '0;
        end else begin
            disc_i_issue <= {disc_i_issue[1:0], disc_read_i};
            disc_q_issue <= {disc_q_issue[1:0], disc_read_q};
            disc_valid   <= disc_q_issue[2];
            if (disc_valid && !disc_out_valid) begin
                disc_inflight <= disc_inflight + 7'd1;
            end else if (!disc_valid && disc_out_valid) begin
                disc_inflight <= disc_inflight - 7'd1;
            end
            if (phase == PHASE_CLOSE) begin
                disc_half      <= 1'b0;
                disc_scan_done <= 1'b0;
            end else if (phase == PHASE_DISCRIMINATE && !disc_scan_done) begin
                if (disc_read_i) begin
                    disc_half <= 1'b1;
                end else begin
                    disc_half <= 1'b0;
                    if (channel == 6'd63) begin
                        disc_scan_done <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (phase == PHASE_CLOSE) begin
            disc_mask <= close_arrived;
        end else if (phase == PHASE_DISCRIMINATE && !disc_read_i) begin
            disc_mask <= {1'b0, disc_mask[63:1]};
        end
        disc_chan_issue[0] <= channel;
        disc_chan_issue[1] <= disc_chan_issue[0];
        disc_chan_issue[2] <= disc_chan_issue[1];
        if (disc_i_issue[2]) begin
            disc_i    <= dump_rd_data[23:0];
            disc_lock <= chan_b_rd_data[27:24];
            disc_chan <= disc_chan_issue[2];
        end
        if (disc_q_issue[2]) begin
            disc_q <= dump_rd_data[23:0];
        end
    end

    assign discriminate_done = disc_scan_done && (disc_i_issue == '0) && (disc_q_issue == '0) && !disc_valid && (disc_inflight == '0);

    // ==================================================================
    // Update loop
    // ==================================================================

    assign channel_on  = cfg_enable[channel];
    assign fetch_skip  = (phase == PHASE_UPDATE) && (update_step == UPDATE_FETCH)
                       && ((fetch_step == 3'd0 && !channel_on) || (fetch_step == 3'd6 && !phi_arrived));

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            update_step <= UPDATE_FETCH;
            fetch_step  <= '0;
            channel     <= '0;
            gather_seen <= 1'b0;
            sweep_sent  <= 1'b0;
        end else if (phase == PHASE_CLOSE) begin
            channel <= '0;
        end else if (phase == PHASE_DISCRIMINATE) begin
            update_step <= UPDATE_FETCH;
            fetch_step  <= '0;
            if (!disc_scan_done && !disc_read_i) begin
                channel <= channel + 6'd1;
            end
        end else if (phase == PHASE_UPDATE) begin
            if (gather_issue) begin
                gather_seen <= 1'b0;
            end else if (cov_gather_done) begin
                gather_seen <= 1'b1;
            end
            case (update_step)
                UPDATE_FETCH: begin
                    fetch_step <= fetch_step + 3'd1;
                    if (fetch_skip) begin
                        fetch_step  <= '0;
                        update_step <= UPDATE_NEXT;
                    end else if (fetch_step == 3'd6) begin
                        fetch_step  <= '0;
                        update_step <= UPDATE_WAIT;
                    end
                end
                UPDATE_WAIT: begin
                    if (gather_issue) begin
                        update_step <= UPDATE_GATHER;
                    end
                end
                UPDATE_GATHER: begin
                    if (gather_seen && !inno_busy) begin
                        update_step <= UPDATE_VARIANCE;
                    end
                end
                UPDATE_VARIANCE: begin
                    if (variance_step == 4'd9) begin
                        update_step <= UPDATE_RECIPROCAL;
                    end
                end
                UPDATE_RECIPROCAL: begin
                    if (recip_done) begin
                        update_step <= recip_bad ? UPDATE_NEXT : UPDATE_SWEEP;
                        sweep_sent  <= 1'b0;
                    end
                end
                UPDATE_SWEEP: begin
                    if (sweep_issue) begin
                        sweep_sent <= 1'b1;
                    end
                    if (sweep_sent && command_accepted) begin
                        update_step <= UPDATE_NEXT;
                    end
                end
                UPDATE_NEXT: begin
                    channel <= channel + 6'd1;
                    update_step <= (channel == 6'd63) ? UPDATE_FINISH : UPDATE_FETCH;
                end
                default: begin
                end
            endcase
        end
    end

    assign update_done = (phase == PHASE_UPDATE) && (update_step == UPDATE_FINISH)
                       && !sweep_busy && !update_active && cov_cmd_ready && !cov_cmd_valid;

    // Channel words, three cycles after their reads
    always_ff @(posedge clk) begin
        if (phase == PHASE_UPDATE && update_step == UPDATE_FETCH) begin
            case (fetch_step)
                3'd3: begin
                    phi         <= gain_rd_data[23:0];
                    phi_arrived <= gain_rd_data[31];
                    los_x       <= chan_b_rd_data[23:0];
                    correction  <= chan_a_rd_data;
                end
                3'd4: begin
                    los_y <= chan_b_rd_data[23:0];
                end
                3'd5: begin
                    los_z <= chan_b_rd_data[23:0];
                end
                3'd6: begin
                    noise_r <= chan_b_rd_data;
                end
                default: begin
                end
            endcase
        end
    end

    // Innovation: x and xp reads, four products, then nu
    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            inno_busy <= 1'b0;
            inno_step <= '0;
        end else if (gather_issue) begin
            inno_busy <= 1'b1;
            inno_step <= '0;
        end else if (inno_busy) begin
            inno_step <= inno_step + 5'd1;
            if (inno_step == 5'd17) begin
                inno_busy <= 1'b0;
            end
        end
    end

    assign inno_difference = inno_x - 33'($signed(state_rd_data));

    always_ff @(posedge clk) begin
        if (inno_busy && inno_step[0] && inno_step >= 5'd3 && inno_step <= 5'd11) begin
            inno_x <= 33'($signed(state_rd_data));
        end
        if (inno_busy && inno_step == 5'd16) begin
            inno_dh <= sat32(66'($signed(sum_rounded)));
        end
        if (inno_busy && inno_step == 5'd17) begin
            innovation <= 23'(32'($signed(phi)) - inno_dh - 32'(latch_term));
        end
    end

    // Variance: three products and three unit terms into the sum
    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            variance_busy <= 1'b0;
            variance_step <= '0;
            recip_start   <= 1'b0;
        end else begin
            recip_start <= variance_busy && (variance_step == 4'd9);
            if (phase == PHASE_UPDATE && update_step == UPDATE_GATHER && gather_seen && !inno_busy) begin
                variance_busy <= 1'b1;
                variance_step <= '0;
            end else if (variance_busy) begin
                variance_step <= variance_step + 4'd1;
                if (variance_step == 4'd9) begin
                    variance_busy <= 1'b0;
                end
            end
        end
    end

    // Gain exponent and state update shift
    always_ff @(posedge clk) begin
        if (phase == PHASE_UPDATE && update_step == UPDATE_RECIPROCAL && recip_done) begin
            reciprocal       <= recip_x;
            reciprocal_zeros <= recip_z;
        end
    end

    assign sweep_shift = 7'd62 - 7'(cov_pht_nbits) - 7'(reciprocal_zeros);

    always_ff @(posedge clk) begin
        if (sweep_issue) begin
            update_shift <= 7'd78 - 7'(cov_pht_nbits) - 7'(reciprocal_zeros);
        end
    end

    // ==================================================================
    // State update beside the sweep
    // ==================================================================

    assign update_take = (phase == PHASE_UPDATE) && sweep_busy && cov_gain_valid;

    always_ff @(posedge clk) begin
        update_index[0] <= cov_gain_index;
        update_index[1] <= update_index[0];
        update_index[2] <= update_index[1];
    end

    // ==================================================================
    // Shift, clamp and round, shared by the state update and R and Q
    // ==================================================================

    // Both forms compute floor(v x 2^(1 - s)) first and round after, with
    // s = sh for k(i) x nu and s = E for R and Q. The two never overlap:
    // the state update runs during a sweep, and R_E and Q_E are taken
    // outside it. A value outside 36 bits saturates the 32-bit result
    // either way, so the clamp keeps the adder short.
    assign update_amount = (update_shift > 7'd63) ? 7'd64 : update_shift + 7'd1;

    always_comb begin
        if (product_tag == TAG_UPDATE) begin
            shift_input  = {product[46:0], 18'd0};
            shift_amount = update_amount;
        end else begin
            shift_input  = {scale_input, 33'd0};
            shift_amount = scale_amount;
        end
    end

    always_ff @(posedge clk) begin
        shifted       <= shift_input >>> shift_amount;
        shifted_x     <= state_rd_data;
        shifted_index <= update_index[2];
        clamped_x     <= shifted_x;
        clamped_index <= shifted_index;
        if (shifted > 65'sh7_FFFF_FFFF) begin
            clamped <= 36'sh7_FFFF_FFFF;
        end else if (shifted < -65'sh8_0000_0000) begin
            clamped <= -36'sh8_0000_0000;
        end else begin
            clamped <= shifted[35:0];
        end
    end

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            shifted_update <= 1'b0;
            clamped_update <= 1'b0;
        end else begin
            shifted_update <= (product_tag == TAG_UPDATE);
            clamped_update <= shifted_update;
        end
    end

    assign rounded_base  = clamped_update ? {{6{clamped_x[31]}}, clamped_x} : 38'd0;
    assign rounded_sum   = rounded_base + {{3{clamped[35]}}, clamped[35:1]} + 38'(clamped[0]);
    assign rounded_value = sat32(66'(rounded_sum));

    always_ff @(posedge clk) begin
        if (!clamped_update) begin
            scaled_value <= rounded_value;
        end
    end

    assign update_active = (operand_tag == TAG_UPDATE) || (partial_tag == TAG_UPDATE)
                         || (product_tag == TAG_UPDATE) || shifted_update || clamped_update;

    // ==================================================================
    // Multiplier requests
    // ==================================================================

    always_comb begin
        mul_issue = 1'b0;
        mul_a     = '0;
        mul_b     = '0;
        mul_tag   = TAG_NONE;
        if (update_take) begin
            mul_issue = 1'b1;
            mul_a     = 33'($signed(innovation));
            mul_b     = cov_gain_value;
            mul_tag   = TAG_UPDATE;
        end else if (xop_busy && xop_step == 3'd3) begin
            mul_issue = 1'b1;
            mul_a     = 33'($signed(state_rd_data));
            mul_b     = xop_coefficient;
            mul_tag   = TAG_PROPAGATE;
        end else if (inno_busy && inno_step == 5'd0) begin
            mul_issue = 1'b1;
            mul_a     = 33'($signed(correction));
            mul_b     = {8'd0, cfg_latch_fraction};
            mul_tag   = TAG_LATCH;
        end else if (inno_busy && !inno_step[0] && inno_step >= 5'd4 && inno_step <= 5'd12) begin
            mul_issue = 1'b1;
            mul_a     = inno_difference;
            case (inno_step)
                5'd4: begin
                    mul_b   = los_x;
                    mul_tag = TAG_SUM;
                end
                5'd6: begin
                    mul_b   = los_y;
                    mul_tag = TAG_SUM;
                end
                5'd8: begin
                    mul_b   = los_z;
                    mul_tag = TAG_SUM;
                end
                default: begin
                    mul_b   = 24'd1;
                    mul_tag = TAG_UNIT;
                end
            endcase
        end else if (variance_busy && variance_step <= 4'd5) begin
            mul_issue = 1'b1;
            case (variance_step)
                4'd0: begin
                    mul_a   = 33'($signed(cov_pht_x));
                    mul_b   = los_x;
                    mul_tag = TAG_SUM;
                end
                4'd1: begin
                    mul_a   = 33'($signed(cov_pht_y));
                    mul_b   = los_y;
                    mul_tag = TAG_SUM;
                end
                4'd2: begin
                    mul_a   = 33'($signed(cov_pht_z));
                    mul_b   = los_z;
                    mul_tag = TAG_SUM;
                end
                4'd3: begin
                    mul_a   = 33'($signed(cov_pht_clk));
                    mul_b   = 24'd1;
                    mul_tag = TAG_UNIT;
                end
                4'd4: begin
                    mul_a   = 33'($signed(cov_pht_res));
                    mul_b   = 24'd1;
                    mul_tag = TAG_UNIT;
                end
                default: begin
                    mul_a   = 33'($signed(scaled_value));
                    mul_b   = 24'd1;
                    mul_tag = TAG_UNIT;
                end
            endcase
        end
    end

    assign sum_clear = (inno_busy && inno_step == 5'd0) || (variance_busy && variance_step == 4'd0);

    // ==================================================================
    // Message and feedback
    // ==================================================================

    assign init_walk    = (phase == PHASE_INIT) && !walk[8];
    assign copy_read    = ((phase == PHASE_NOISE) || (phase == PHASE_MESSAGE && !message_skip))
                        && (walk < 9'(STATE_COUNT));
    assign copy_write   = copy_issue[2];
    assign status_write = (phase == PHASE_MESSAGE) && (walk == 9'(STATE_COUNT) + 9'd3);
    assign feedback_write = (phase == PHASE_FEEDBACK) && (walk < 9'(STATE_COUNT))
                          && (walk < 9'd3 || walk == 9'd9 || walk > 9'd10);
    assign walk_advance = init_walk
                        || ((phase == PHASE_NOISE) && (walk < 9'(STATE_COUNT) + 9'd3))
                        || ((phase == PHASE_MESSAGE) && (walk <= 9'(STATE_COUNT) + 9'd3))
                        || ((phase == PHASE_FEEDBACK) && (walk < 9'(STATE_COUNT)));

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            copy_issue <= '0;
        end else begin
            copy_issue <= {copy_issue[1:0], copy_read};
        end
    end

    always_ff @(posedge clk) begin
        copy_index[0] <= walk[6:0];
        copy_index[1] <= copy_index[0];
        copy_index[2] <= copy_index[1];
    end

    assign init_done      = (phase == PHASE_INIT) && walk[8] && (row == STATE_COUNT) && command_free && cov_cmd_ready;
    assign propagate_done = (phase == PHASE_PROPAGATE) && (op == PROP_COUNT) && !xop_busy && command_free;
    assign noise_done     = (phase == PHASE_NOISE) && (row == STATE_COUNT) && command_free
                          && (walk == 9'(STATE_COUNT) + 9'd3);
    assign message_skip   = (phase == PHASE_MESSAGE) && message_busy;
    assign message_done   = (phase == PHASE_MESSAGE) && (walk == 9'(STATE_COUNT) + 9'd4);
    assign feedback_done  = (phase == PHASE_FEEDBACK) && (walk == 9'(STATE_COUNT));
    assign status_word    = {6'd0, epoch_full, ins_zero, exponent, epoch};

    // ==================================================================
    // State message sender
    // ==================================================================

    assign send_want  = message_busy && (send_step == SEND_LOW || send_step == SEND_HIGH);
    assign send_addr  = MESSAGE_BASE + {1'b0, send_transfer, send_step == SEND_HIGH};

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            message_busy    <= 1'b0;
            send_step       <= SEND_LOW;
            send_transfer   <= '0;
            send_low_issue  <= '0;
            send_high_issue <= '0;
            state_valid     <= 1'b0;
        end else begin
            send_low_issue  <= {send_low_issue[1:0], send_grant && send_step == SEND_LOW};
            send_high_issue <= {send_high_issue[1:0], send_grant && send_step == SEND_HIGH};
            if (message_done) begin
                message_busy  <= 1'b1;
                send_step     <= SEND_LOW;
                send_transfer <= '0;
            end else if (message_busy) begin
                case (send_step)
                    SEND_LOW: begin
                        if (send_grant) begin
                            send_step <= SEND_HIGH;
                        end
                    end
                    SEND_HIGH: begin
                        if (send_grant) begin
                            send_step <= SEND_WAIT;
                        end
                    end
                    SEND_WAIT: begin
                        if (send_high_issue[2]) begin
                            send_step   <= SEND_OFFER;
                            state_valid <= 1'b1;
                        end
                    end
                    default: begin
                        if (state_ready) begin
                            state_valid   <= 1'b0;
                            send_step     <= SEND_LOW;
                            send_transfer <= send_transfer + 6'd1;
                            if (send_transfer == 6'd37) begin
                                message_busy <= 1'b0;
                            end
                        end
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (send_low_issue[2]) begin
            state_data[31:0] <= state_rd_data;
        end
        if (send_high_issue[2]) begin
            state_data[63:32] <= state_rd_data;
        end
    end

    // ==================================================================
    // Command unit
    // ==================================================================

    always_ff @(posedge clk) begin
        if (!rst) begin
            nco_active <= 1'b0;
        end else begin
            nco_active <= (phase_next == PHASE_COMMAND);
        end
    end

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            nco_start <= 1'b0;
        end else begin
            nco_start <= (phase == PHASE_UPDATE) && (phase_next == PHASE_COMMAND);
        end
    end

    // The port registers load at the edge on which the command unit takes
    // the ports, so nothing may be granted in the update step's last cycle.
    assign nco_claim = nco_active || update_done;

    assign nco_tag            = close_tag_q;
    assign nco_state_rd_data  = state_rd_data;
    assign nco_chan_a_rd_data = chan_a_rd_data;
    assign nco_chan_b_rd_data = chan_b_rd_data;

    // ==================================================================
    // Channel memory client
    // ==================================================================

    // A ring access waits for a cycle in which the memory has neither a read
    // nor a write of its own, because the macro leaves a read and a write of
    // one word in the same cycle undefined.
    always_comb begin
        if (client_sel) begin
            client_free = !chan_b_read_want && !chan_b_write_want && !nco_claim;
        end else begin
            client_free = !chan_a_read_want && !chan_a_write_want && !nco_claim;
        end
    end

    assign client_grant = (client_step == CLIENT_PENDING) && client_free;

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            client_step <= CLIENT_IDLE;
            client_wait <= '0;
            mem_ack     <= 1'b0;
        end else begin
            mem_ack <= 1'b0;
            case (client_step)
                CLIENT_IDLE: begin
                    if (mem_req) begin
                        client_step <= CLIENT_PENDING;
                    end
                end
                CLIENT_PENDING: begin
                    if (client_grant) begin
                        client_step <= client_write ? CLIENT_ACK : CLIENT_READ;
                        client_wait <= '0;
                        mem_ack     <= client_write;
                    end
                end
                CLIENT_READ: begin
                    client_wait <= client_wait + 2'd1;
                    if (client_wait == 2'd2) begin
                        client_step <= CLIENT_ACK;
                        mem_ack     <= 1'b1;
                    end
                end
                CLIENT_ACK: begin
                    client_step <= CLIENT_REST;
                end
                default: begin
                    client_step <= CLIENT_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (client_step == CLIENT_IDLE && mem_req) begin
            client_write <= mem_write;
            client_sel   <= mem_sel;
            client_addr  <= mem_addr;
            client_wdata <= mem_wdata;
            client_mask  <= mem_mask;
        end
        if (client_step == CLIENT_READ && client_wait == 2'd2) begin
            mem_rdata <= client_sel ? chan_b_rd_data : chan_a_rd_data;
        end
    end

    // ==================================================================
    // Memory requests
    // ==================================================================

    assign fetching = (phase == PHASE_UPDATE) && (update_step == UPDATE_FETCH);

    always_comb begin
        state_read_want   = 1'b0;
        state_read_target = '0;
        if (update_take) begin
            state_read_want   = 1'b1;
            state_read_target = {1'b0, cov_gain_index};
        end else if (xop_busy && xop_step == 3'd0) begin
            state_read_want   = 1'b1;
            state_read_target = {4'd0, xop_source};
        end else if (xop_busy && xop_step == 3'd1) begin
            state_read_want   = 1'b1;
            state_read_target = {4'd0, xop_target};
        end else if (copy_read) begin
            state_read_want   = 1'b1;
            state_read_target = walk[7:0];
        end else if (inno_busy && inno_step <= 5'd9) begin
            state_read_want = 1'b1;
            case (inno_step[4:1])
                4'd0:    state_read_target = 8'd0;
                4'd1:    state_read_target = 8'd1;
                4'd2:    state_read_target = 8'd2;
                4'd3:    state_read_target = 8'd9;
                default: state_read_target = 8'd11 + {2'd0, channel};
            endcase
            if (inno_step[0]) begin
                state_read_target = state_read_target + XP_BASE;
            end
        end
    end

    assign send_grant = send_want && !state_read_want && !nco_claim;

    always_comb begin
        state_write_want   = 1'b0;
        state_write_target = '0;
        state_write_value  = '0;
        if (clamped_update) begin
            state_write_want   = 1'b1;
            state_write_target = {1'b0, clamped_index};
            state_write_value  = rounded_value;
        end else if (init_walk) begin
            state_write_want   = 1'b1;
            state_write_target = walk[7:0];
        end else if (xop_busy && xop_step == 3'd6) begin
            state_write_want   = 1'b1;
            state_write_target = {4'd0, xop_target};
            state_write_value  = xop_result;
        end else if (copy_write) begin
            state_write_want   = 1'b1;
            state_write_target = ((phase == PHASE_NOISE) ? XP_BASE : MESSAGE_BASE) + {1'b0, copy_index[2]};
            state_write_value  = state_rd_data;
        end else if (status_write) begin
            state_write_want   = 1'b1;
            state_write_target = STATUS_WORD;
            state_write_value  = status_word;
        end else if (feedback_write) begin
            state_write_want   = 1'b1;
            state_write_target = walk[7:0];
        end
    end

    always_comb begin
        gain_read_want   = fetching && (fetch_step == 3'd0) && channel_on;
        gain_read_target = PHI_BASE + {2'd0, channel};
    end

    always_comb begin
        gain_write_want   = 1'b0;
        gain_write_target = '0;
        gain_write_value  = '0;
        if (init_walk) begin
            gain_write_want   = 1'b1;
            gain_write_target = walk[7:0];
        end else if (phase == PHASE_DISCRIMINATE && disc_out_valid) begin
            gain_write_want   = 1'b1;
            gain_write_target = PHI_BASE + {2'd0, disc_out_chan};
            gain_write_value  = {1'b1, 7'd0, disc_out_phi};
        end else if (fetching && fetch_step <= 3'd1 && (fetch_step == 3'd1 || !channel_on)) begin
            gain_write_want   = 1'b1;
            gain_write_target = PHI_BASE + {2'd0, channel};
        end
    end

    always_comb begin
        chan_a_read_want   = fetching && (fetch_step == 3'd0) && channel_on;
        chan_a_read_target = {channel, 2'd2};
        chan_a_write_want   = init_walk && (walk[1:0] != 2'd3);
        chan_a_write_target = walk[7:0];
    end

    always_comb begin
        chan_b_read_want   = 1'b0;
        chan_b_read_target = '0;
        if (disc_read_i) begin
            chan_b_read_want   = 1'b1;
            chan_b_read_target = {channel, 2'd0};
        end else if (fetching && fetch_step <= 3'd3 && channel_on) begin
            chan_b_read_want   = 1'b1;
            chan_b_read_target = {channel, fetch_step[1:0]};
        end
    end

    always_comb begin
        chan_b_write_want   = 1'b0;
        chan_b_write_target = '0;
        chan_b_write_value  = '0;
        // Initialization clears byte 3 of words 0 to 2: the lock counter,
        // and spare bits that the masked ring writes never reach.
        if (init_walk && walk[1:0] != 2'd3) begin
            chan_b_write_want   = 1'b1;
            chan_b_write_target = walk[7:0];
        end else if (phase == PHASE_DISCRIMINATE && disc_out_valid) begin
            chan_b_write_want   = 1'b1;
            chan_b_write_target = {disc_out_chan, 2'd0};
            chan_b_write_value  = {4'd0, disc_out_lock, 24'd0};
        end
    end

    // ==================================================================
    // Memory port registers
    // ==================================================================

    // Enables, reset synchronously
    always_ff @(posedge clk) begin
        if (!rst) begin
            state_rd_en_q  <= 1'b0;
            state_wr_en_q  <= 1'b0;
            gain_rd_en_q   <= 1'b0;
            gain_wr_en_q   <= 1'b0;
            chan_a_rd_en_q <= 1'b0;
            chan_a_wr_en_q <= 1'b0;
            chan_b_rd_en_q <= 1'b0;
            chan_b_wr_en_q <= 1'b0;
            dump_rd_en_q   <= 1'b0;
        end else begin
            state_rd_en_q  <= state_read_want || send_grant;
            state_wr_en_q  <= state_write_want;
            gain_rd_en_q   <= gain_read_want;
            gain_wr_en_q   <= gain_write_want;
            chan_a_rd_en_q <= chan_a_read_want || (client_grant && !client_write && !client_sel);
            chan_a_wr_en_q <= chan_a_write_want || (client_grant && client_write && !client_sel);
            chan_b_rd_en_q <= chan_b_read_want || (client_grant && !client_write && client_sel);
            chan_b_wr_en_q <= chan_b_write_want || (client_grant && client_write && client_sel);
            dump_rd_en_q   <= disc_read_i || disc_read_q;
        end
    end

    always_ff @(posedge clk) begin
        if (state_read_want) begin
            state_rd_addr_q <= state_read_target;
        end else if (send_grant) begin
            state_rd_addr_q <= send_addr;
        end
        if (state_write_want) begin
            state_wr_addr_q <= state_write_target;
            state_wr_data_q <= state_write_value;
        end
        if (gain_read_want) begin
            gain_rd_addr_q <= gain_read_target;
        end
        if (gain_write_want) begin
            gain_wr_addr_q <= gain_write_target;
            gain_wr_data_q <= gain_write_value;
        end
        if (chan_a_read_want) begin
            chan_a_rd_addr_q <= chan_a_read_target;
        end else if (client_grant) begin
            chan_a_rd_addr_q <= client_addr;
        end
        if (chan_a_write_want) begin
            chan_a_wr_addr_q <= chan_a_write_target;
            chan_a_wr_data_q <= '0;
        end else if (client_grant) begin
            chan_a_wr_addr_q <= client_addr;
            chan_a_wr_data_q <= client_wdata;
        end
        if (chan_b_read_want) begin
            chan_b_rd_addr_q <= chan_b_read_target;
        end else if (client_grant) begin
            chan_b_rd_addr_q <= client_addr;
        end
        if (chan_b_write_want) begin
            chan_b_wr_addr_q <= chan_b_write_target;
            chan_b_wr_data_q <= chan_b_write_value;
            chan_b_wr_mask_q <= 4'b1000;
        end else if (client_grant) begin
            chan_b_wr_addr_q <= client_addr;
            chan_b_wr_data_q <= client_wdata;
            chan_b_wr_mask_q <= client_mask;
        end
        if (disc_read_i || disc_read_q) begin
            dump_rd_addr_q <= {close_tag_q, channel, disc_read_q};
        end
    end

    // The command unit drives its ports straight through while it runs.
    assign state_rd_en    = nco_active ? nco_state_rd_en    : state_rd_en_q;
    assign state_rd_addr  = nco_active ? nco_state_rd_addr  : state_rd_addr_q;
    assign state_wr_en    = state_wr_en_q;
    assign state_wr_addr  = state_wr_addr_q;
    assign state_wr_data  = state_wr_data_q;
    assign state_wr_mask  = 4'b1111;

    assign gain_rd_en     = gain_rd_en_q;
    assign gain_rd_addr   = gain_rd_addr_q;
    assign gain_wr_en     = gain_wr_en_q;
    assign gain_wr_addr   = gain_wr_addr_q;
    assign gain_wr_data   = gain_wr_data_q;
    assign gain_wr_mask   = 4'b1111;

    assign chan_a_rd_en   = nco_active ? nco_chan_a_rd_en   : chan_a_rd_en_q;
    assign chan_a_rd_addr = nco_active ? nco_chan_a_rd_addr : chan_a_rd_addr_q;
    assign chan_a_wr_en   = nco_active ? nco_chan_a_wr_en   : chan_a_wr_en_q;
    assign chan_a_wr_addr = nco_active ? nco_chan_a_wr_addr : chan_a_wr_addr_q;
    assign chan_a_wr_data = nco_active ? nco_chan_a_wr_data : chan_a_wr_data_q;
    assign chan_a_wr_mask = 4'b1111;

    assign chan_b_rd_en   = nco_active ? nco_chan_b_rd_en   : chan_b_rd_en_q;
    assign chan_b_rd_addr = nco_active ? nco_chan_b_rd_addr : chan_b_rd_addr_q;
    assign chan_b_wr_en   = chan_b_wr_en_q;
    assign chan_b_wr_addr = chan_b_wr_addr_q;
    assign chan_b_wr_data = chan_b_wr_data_q;
    assign chan_b_wr_mask = chan_b_wr_mask_q;

    assign dump_rd_en     = dump_rd_en_q;
    assign dump_rd_addr   = dump_rd_addr_q;

    // ==================================================================
    // Events
    // ==================================================================

    // Loaded every cycle, no enable
    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            ev_ins_missed  <= 1'b0;
            ev_msg_skipped <= 1'b0;
            ev_full_seen   <= 1'b0;
            ev_stale_ins   <= 1'b0;
            ev_skipped     <= 1'b0;
            ev_bad_s       <= 1'b0;
        end else begin
            ev_ins_missed  <= ins_missed;
            ev_msg_skipped <= (phase == PHASE_MESSAGE) && (walk == '0) && message_skip;
            ev_full_seen   <= full_pulse;
            ev_stale_ins   <= ins_stale;
            ev_skipped     <= fetch_skip;
            ev_bad_s       <= (phase == PHASE_UPDATE) && (update_step == UPDATE_RECIPROCAL) && recip_done && recip_bad;
        end
    end

endmodule
