// ======================================================================
// reg_block.sv  Main-domain registers and ring handshake
// ======================================================================

module reg_block (
  input  logic        clk,
  input  logic        rst,

  // Ring handshake
  input  logic        req,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [1:0]  ack_status,
  output logic [31:0] ack_rdata,

  // Configuration
  output logic        cfg_run,
  output logic [63:0] cfg_enable,
  output logic [19:0] cfg_dump_deadline,
  output logic [19:0] cfg_ins_deadline,
  output logic [19:0] cfg_epoch_period,
  output logic [15:0] cfg_latch_fraction,
  output logic [7:0]  cfg_init_exp,
  output logic [4:0]  cfg_r_exp,
  output logic [4:0]  cfg_q_exp,
  output logic [31:0] cfg_p0_pos,
  output logic [31:0] cfg_p0_vel,
  output logic [31:0] cfg_p0_att,
  output logic [31:0] cfg_p0_clk,
  output logic [31:0] cfg_p0_drift,
  output logic [31:0] cfg_p0_res,
  output logic [31:0] cfg_q_pos,
  output logic [31:0] cfg_q_vel,
  output logic [31:0] cfg_q_att,
  output logic [31:0] cfg_q_clk,
  output logic [31:0] cfg_q_drift,
  output logic [31:0] cfg_q_res,

  // Status and events
  input  logic        st_ready,
  input  logic [15:0] st_epoch,
  input  logic [7:0]  st_exponent,
  input  logic        ev_ins_missed,
  input  logic        ev_msg_skipped,
  input  logic        ev_full_seen,
  input  logic        ev_exp_limit,
  input  logic        ev_stale_ins,
  input  logic        ev_skipped,
  input  logic        ev_bad_s,
  input  logic        ev_stale_dump,

  // Channel memory client
  output logic        mem_req,
  output logic        mem_write,
  output logic        mem_sel,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  output logic [3:0]  mem_mask,
  input  logic        mem_ack,
  input  logic [31:0] mem_rdata
);

  // ====================================================================
  // Register map
  // ====================================================================
  localparam logic [5:0]   ADDR_CTRL            = 6'h00;
  localparam logic [5:0]   ADDR_STATUS          = 6'h01;
  localparam logic [5:0]   ADDR_EPOCH           = 6'h02;
  localparam logic [5:0]   ADDR_EXPONENT        = 6'h03;
  localparam logic [5:0]   ADDR_CH_ENABLE_LO    = 6'h04;
  localparam logic [5:0]   ADDR_CH_ENABLE_HI    = 6'h05;
  localparam logic [5:0]   ADDR_DUMP_DEADLINE   = 6'h06;
  localparam logic [5:0]   ADDR_INS_DEADLINE    = 6'h07;
  localparam logic [5:0]   ADDR_EPOCH_PERIOD    = 6'h08;
  localparam logic [5:0]   ADDR_LATCH_FRACTION  = 6'h09;
  localparam logic [5:0]   ADDR_INIT_EXP        = 6'h0A;
  localparam logic [5:0]   ADDR_STALE_DUMPS     = 6'h0B;
  localparam logic [5:0]   ADDR_STALE_INS       = 6'h0C;
  localparam logic [5:0]   ADDR_SKIPPED         = 6'h0D;
  localparam logic [5:0]   ADDR_BAD_S           = 6'h0E;
  localparam logic [5:0]   ADDR_CLAMP_STICKY    = 6'h0F;
  localparam logic [5:0]   ADDR_P0_POS          = 6'h10;
  localparam logic [5:0]   ADDR_P0_VEL          = 6'h11;
  localparam logic [5:0]   ADDR_P0_ATT          = 6'h12;
  localparam logic [5:0]   ADDR_P0_CLK          = 6'h13;
  localparam logic [5:0]   ADDR_P0_DRIFT        = 6'h14;
  localparam logic [5:0]   ADDR_P0_RES          = 6'h15;
  localparam logic [5:0]   ADDR_Q_POS           = 6'h18;
  localparam logic [5:0]   ADDR_Q_VEL           = 6'h19;
  localparam logic [5:0]   ADDR_Q_ATT           = 6'h1A;
  localparam logic [5:0]   ADDR_Q_CLK           = 6'h1B;
  localparam logic [5:0]   ADDR_Q_DRIFT         = 6'h1C;
  localparam logic [5:0]   ADDR_Q_RES           = 6'h1D;
  localparam logic [5:0]   ADDR_NOISE_EXP       = 6'h22;

  localparam logic [7:0]   PAGE_CHAN_B          = 8'h10;
  localparam logic [7:0]   PAGE_CHAN_A          = 8'h20;

  localparam logic [19:0]  DUMP_DEADLINE_RESET  = 20'd20000;
  localparam logic [19:0]  INS_DEADLINE_RESET   = 20'd4000;
  localparam logic [19:0]  EPOCH_PERIOD_RESET   = 20'd104000;
  localparam logic [15:0]  LATCH_FRACTION_RESET = 16'd50412;

  localparam logic [1:0]   STATUS_OK            = 2'b00;
  localparam logic [1:0]   STATUS_ADDR          = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    MEM_WAIT,
    HOLD
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_dropped;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        register_page;
  logic [5:0]  register_index;
  logic        chan_a_page;
  logic        chan_b_page;
  logic        chan_access;
  logic        chan_read_only;
  logic        register_mapped;
  logic        register_writable;
  logic        write_strobe;
  logic        status_write;
  logic        reply_allowed;
  logic [31:0] read_value;

  logic        ins_missed;
  logic        msg_skipped;
  logic        full_seen;
  logic        exp_limit;
  logic [15:0] stale_dumps;
  logic [15:0] stale_ins;
  logic [15:0] skipped;
  logic [15:0] bad_s;

  // ====================================================================
  // Handshake
  // ====================================================================
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst),
    .d     (req),
    .q     (req_sync)
  );

  // The access runs to its end even if the request falls. Its acknowledge
  // is then withheld, because a ring node that was reset meanwhile may
  // already hold a new request.
  assign reply_allowed = req_sync & !req_dropped;

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      state       <= IDLE;
      ack         <= 1'b0;
      req_dropped <= 1'b0;
      mem_req     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          req_dropped <= 1'b0;
          if (req_sync) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          req_dropped <= req_dropped | !req_sync;
          if (chan_access & !(access_write & chan_read_only)) begin
            mem_req <= 1'b1;
            state   <= MEM_WAIT;
          end else if (reply_allowed) begin
            ack   <= 1'b1;
            state <= HOLD;
          end else begin
            state <= IDLE;
          end
        end

        MEM_WAIT: begin
          req_dropped <= req_dropped | !req_sync;
          if (mem_ack) begin
            mem_req <= 1'b0;
            if (reply_allowed) begin
              ack   <= 1'b1;
              state <= HOLD;
            end else begin
              state <= IDLE;
            end
          end
        end

        HOLD: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields are held by the ring node while req is high
  always_ff @(posedge clk) begin
    if ((state == IDLE) & req_sync) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // ====================================================================
  // Address decode
  // ====================================================================
  assign register_page  = (access_addr[15:6] == 10'd0);
  assign register_index = access_addr[5:0];
  assign chan_b_page    = (access_addr[15:8] == PAGE_CHAN_B);
  assign chan_a_page    = (access_addr[15:8] == PAGE_CHAN_A);
  assign chan_access    = chan_a_page | chan_b_page;

  // Words 0 to 2 of chan_a belong to the NCO command unit
  assign chan_read_only = chan_a_page & (access_addr[1:0] != 2'd3);

  always_comb begin
    case (register_index)
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_CH_ENABLE_LO,
      ADDR_CH_ENABLE_HI,
      ADDR_DUMP_DEADLINE,
      ADDR_INS_DEADLINE,
      ADDR_EPOCH_PERIOD,
      ADDR_LATCH_FRACTION,
      ADDR_INIT_EXP,
      ADDR_P0_POS,
      ADDR_P0_VEL,
      ADDR_P0_ATT,
      ADDR_P0_CLK,
      ADDR_P0_DRIFT,
      ADDR_P0_RES,
      ADDR_Q_POS,
      ADDR_Q_VEL,
      ADDR_Q_ATT,
      ADDR_Q_CLK,
      ADDR_Q_DRIFT,
      ADDR_Q_RES,
      ADDR_NOISE_EXP: begin
        register_mapped   = register_page;
        register_writable = register_page;
      end

      ADDR_EPOCH,
      ADDR_EXPONENT,
      ADDR_STALE_DUMPS,
      ADDR_STALE_INS,
      ADDR_SKIPPED,
      ADDR_BAD_S,
      ADDR_CLAMP_STICKY: begin
        register_mapped   = register_page;
        register_writable = 1'b0;
      end

      default: begin
        register_mapped   = 1'b0;
        register_writable = 1'b0;
      end
    endcase
  end

  assign write_strobe = (state == DECODE) & access_write & register_writable;
  assign status_write = write_strobe & (register_index == ADDR_STATUS);

  // ====================================================================
  // Reply
  // ====================================================================
  always_comb begin
    case (register_index)
      ADDR_CTRL:           read_value = {31'd0, cfg_run};
      ADDR_STATUS:         read_value = {27'd0, exp_limit, full_seen, msg_skipped, ins_missed, st_ready};
      ADDR_EPOCH:          read_value = {16'd0, st_epoch};
      ADDR_EXPONENT:       read_value = {24'd0, st_exponent};
      ADDR_CH_ENABLE_LO:   read_value = cfg_enable[31:0];
      ADDR_CH_ENABLE_HI:   read_value = cfg_enable[63:32];
      ADDR_DUMP_DEADLINE:  read_value = {12'd0, cfg_dump_deadline};
      ADDR_INS_DEADLINE:   read_value = {12'd0, cfg_ins_deadline};
      ADDR_EPOCH_PERIOD:   read_value = {12'd0, cfg_epoch_period};
      ADDR_LATCH_FRACTION: read_value = {16'd0, cfg_latch_fraction};
      ADDR_INIT_EXP:       read_value = {24'd0, cfg_init_exp};
      ADDR_STALE_DUMPS:    read_value = {16'd0, stale_dumps};
      ADDR_STALE_INS:      read_value = {16'd0, stale_ins};
      ADDR_SKIPPED:        read_value = {16'd0, skipped};
      ADDR_BAD_S:          read_value = {16'd0, bad_s};
      ADDR_P0_POS:         read_value = cfg_p0_pos;
      ADDR_P0_VEL:         read_value = cfg_p0_vel;
      ADDR_P0_ATT:         read_value = cfg_p0_att;
      ADDR_P0_CLK:         read_value = cfg_p0_clk;
      ADDR_P0_DRIFT:       read_value = cfg_p0_drift;
      ADDR_P0_RES:         read_value = cfg_p0_res;
      ADDR_Q_POS:          read_value = cfg_q_pos;
      ADDR_Q_VEL:          read_value = cfg_q_vel;
      ADDR_Q_ATT:          read_value = cfg_q_att;
      ADDR_Q_CLK:          read_value = cfg_q_clk;
      ADDR_Q_DRIFT:        read_value = cfg_q_drift;
      ADDR_Q_RES:          read_value = cfg_q_res;
      ADDR_NOISE_EXP:      read_value = {19'd0, cfg_q_exp, 3'd0, cfg_r_exp};
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      ack_status <= STATUS_OK;
      ack_rdata  <= read_value;
      if (chan_access) begin
        if (access_write & chan_read_only) begin
          ack_status <= STATUS_ADDR;
        end
      end else if (access_write ? !register_writable : !register_mapped) begin
        ack_status <= STATUS_ADDR;
      end
    end

    if ((state == MEM_WAIT) & mem_ack & !mem_write) begin
      ack_rdata <= mem_rdata;
    end
  end

  // ====================================================================
  // Channel memory request
  // ====================================================================
  // Bytes 2 to 0 only in words 0 to 2 of chan_b, to keep the lock counter
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      mem_write <= access_write;
      mem_sel   <= chan_b_page;
      mem_addr  <= access_addr[7:0];
      mem_wdata <= access_wdata;
      if (chan_b_page & (access_addr[1:0] != 2'd3)) begin
        mem_mask <= 4'b0111;
      end else begin
        mem_mask <= 4'b1111;
      end
    end
  end

  // ====================================================================
  // Configuration registers
  // ====================================================================
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      cfg_run            <= 1'b0;
      cfg_enable         <= 64'd0;
      cfg_dump_deadline  <= DUMP_DEADLINE_RESET;
      cfg_ins_deadline   <= INS_DEADLINE_RESET;
      cfg_epoch_period   <= EPOCH_PERIOD_RESET;
      cfg_latch_fraction <= LATCH_FRACTION_RESET;
      cfg_init_exp       <= 8'd0;
      cfg_p0_pos         <= 32'd0;
      cfg_p0_vel         <= 32'd0;
      cfg_p0_att         <= 32'd0;
      cfg_p0_clk         <= 32'd0;
      cfg_p0_drift       <= 32'd0;
      cfg_p0_res         <= 32'd0;
      cfg_q_pos          <= 32'd0;
      cfg_q_vel          <= 32'd0;
      cfg_q_att          <= 32'd0;
      cfg_q_clk          <= 32'd0;
      cfg_q_drift        <= 32'd0;
      cfg_q_res          <= 32'd0;
      cfg_r_exp          <= 5'd0;
      cfg_q_exp          <= 5'd0;
    end else if (write_strobe) begin
      case (register_index)
        ADDR_CTRL: begin
          // RUN is set only, and only a reset stops the block
          if (access_wdata[0]) begin
            cfg_run <= 1'b1;
          end
        end
        ADDR_CH_ENABLE_LO:   cfg_enable[31:0]   <= access_wdata;
        ADDR_CH_ENABLE_HI:   cfg_enable[63:32]  <= access_wdata;
        ADDR_DUMP_DEADLINE:  cfg_dump_deadline  <= access_wdata[19:0];
        ADDR_INS_DEADLINE:   cfg_ins_deadline   <= access_wdata[19:0];
        ADDR_EPOCH_PERIOD:   cfg_epoch_period   <= access_wdata[19:0];
        ADDR_LATCH_FRACTION: cfg_latch_fraction <= access_wdata[15:0];
        ADDR_INIT_EXP:       cfg_init_exp       <= access_wdata[7:0];
        ADDR_P0_POS:         cfg_p0_pos         <= access_wdata;
        ADDR_P0_VEL:         cfg_p0_vel         <= access_wdata;
        ADDR_P0_ATT:         cfg_p0_att         <= access_wdata;
        ADDR_P0_CLK:         cfg_p0_clk         <= access_wdata;
        ADDR_P0_DRIFT:       cfg_p0_drift       <= access_wdata;
        ADDR_P0_RES:         cfg_p0_res         <= access_wdata;
        ADDR_Q_POS:          cfg_q_pos          <= access_wdata;
        ADDR_Q_VEL:          cfg_q_vel          <= access_wdata;
        ADDR_Q_ATT:          cfg_q_att          <= access_wdata;
        ADDR_Q_CLK:          cfg_q_clk          <= access_wdata;
        ADDR_Q_DRIFT:        cfg_q_drift        <= access_wdata;
        ADDR_Q_RES:          cfg_q_res          <= access_wdata;
        ADDR_NOISE_EXP: begin
          cfg_r_exp <= access_wdata[4:0];
          cfg_q_exp <= access_wdata[12:8];
        end
        default: begin
        end
      endcase
    end
  end

  // ====================================================================
  // Status flags
  // ====================================================================
  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      ins_missed  <= 1'b0;
      msg_skipped <= 1'b0;
      full_seen   <= 1'b0;
      exp_limit   <= 1'b0;
    end else begin
      if (ev_ins_missed) begin
        ins_missed <= 1'b1;
      end else if (status_write & access_wdata[1]) begin
        ins_missed <= 1'b0;
      end

      if (ev_msg_skipped) begin
        msg_skipped <= 1'b1;
      end else if (status_write & access_wdata[2]) begin
        msg_skipped <= 1'b0;
      end

      if (ev_full_seen) begin
        full_seen <= 1'b1;
      end else if (status_write & access_wdata[3]) begin
        full_seen <= 1'b0;
      end

      if (ev_exp_limit) begin
        exp_limit <= 1'b1;
      end else if (status_write & access_wdata[4]) begin
        exp_limit <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Event counters
  // ====================================================================
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      stale_dumps <= 16'd0;
      stale_ins   <= 16'd0;
      skipped     <= 16'd0;
      bad_s       <= 16'd0;
    end else begin
      if (ev_stale_dump & (stale_dumps != 16'hFFFF)) begin
        stale_dumps <= stale_dumps + 16'd1;
      end

      if (ev_stale_ins & (stale_ins != 16'hFFFF)) begin
        stale_ins <= stale_ins + 16'd1;
      end

      if (ev_skipped & (skipped != 16'hFFFF)) begin
        skipped <= skipped + 16'd1;
      end

      if (ev_bad_s & (bad_s != 16'hFFFF)) begin
        bad_s <= bad_s + 16'd1;
      end
    end
  end

endmodule
