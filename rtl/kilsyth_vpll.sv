// ======================================================================
// kilsyth_vpll.sv  Vector phase-locked loop engine, top level
// ======================================================================

module kilsyth_vpll #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Correlator links
  input  logic        corr_dump_valid,
  output logic        corr_dump_ready,
  input  logic [63:0] corr_dump_data,
  output logic        corr_cmd_valid,
  input  logic        corr_cmd_ready,
  output logic [71:0] corr_cmd_data,

  // Navigation links
  input  logic        nav_ins_valid,
  output logic        nav_ins_ready,
  input  logic [95:0] nav_ins_data,
  output logic        nav_state_valid,
  input  logic        nav_state_ready,
  output logic [63:0] nav_state_data,

  // Register ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // ====================================================================
  // Resets
  // ====================================================================
  logic rst;
  logic ring_rst;
  logic main_in_reset;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst)
  );

  assign main_in_reset = ~rst;

  // ====================================================================
  // Scan ports
  // ====================================================================
  // The chains are stitched into the placed netlist, which then reads
  // scan_in and drives scan_out, so both are idle here.
  assign scan_out = 17'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // ====================================================================
  // Register ring
  // ====================================================================
  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [1:0]  ack_status;
  logic [31:0] ack_rdata;

  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_status     (ack_status),
    .ack_rdata      (ack_rdata),
    .main_in_reset  (main_in_reset)
  );

  // ====================================================================
  // Registers
  // ====================================================================
  logic        cfg_run;
  logic [63:0] cfg_enable;
  logic [19:0] cfg_dump_deadline;
  logic [19:0] cfg_ins_deadline;
  logic [19:0] cfg_epoch_period;
  logic [15:0] cfg_latch_fraction;
  logic [7:0]  cfg_init_exp;
  logic [4:0]  cfg_r_exp;
  logic [4:0]  cfg_q_exp;
  logic [31:0] cfg_p0_pos;
  logic [31:0] cfg_p0_vel;
  logic [31:0] cfg_p0_att;
  logic [31:0] cfg_p0_clk;
  logic [31:0] cfg_p0_drift;
  logic [31:0] cfg_p0_res;
  logic [31:0] cfg_q_pos;
  logic [31:0] cfg_q_vel;
  logic [31:0] cfg_q_att;
  logic [31:0] cfg_q_clk;
  logic [31:0] cfg_q_drift;
  logic [31:0] cfg_q_res;

  logic        st_ready;
  logic [15:0] st_epoch;
  logic [7:0]  st_exponent;
  logic        ev_ins_missed;
  logic        ev_msg_skipped;
  logic        ev_full_seen;
  logic        ev_exp_limit;
  logic        ev_stale_ins;
  logic        ev_skipped;
  logic        ev_bad_s;
  logic        ev_stale_dump;

  logic        mem_req;
  logic        mem_write;
  logic        mem_sel;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [3:0]  mem_mask;
  logic        mem_ack;
  logic [31:0] mem_rdata;

  reg_block u_reg_block (
    .clk                (clk),
    .rst                (rst),
    .req                (req),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack                (ack),
    .ack_status         (ack_status),
    .ack_rdata          (ack_rdata),
    .cfg_run            (cfg_run),
    .cfg_enable         (cfg_enable),
    .cfg_dump_deadline  (cfg_dump_deadline),
    .cfg_ins_deadline   (cfg_ins_deadline),
    .cfg_epoch_period   (cfg_epoch_period),
    .cfg_latch_fraction (cfg_latch_fraction),
    .cfg_init_exp       (cfg_init_exp),
    .cfg_r_exp          (cfg_r_exp),
    .cfg_q_exp          (cfg_q_exp),
    .cfg_p0_pos         (cfg_p0_pos),
    .cfg_p0_vel         (cfg_p0_vel),
    .cfg_p0_att         (cfg_p0_att),
    .cfg_p0_clk         (cfg_p0_clk),
    .cfg_p0_drift       (cfg_p0_drift),
    .cfg_p0_res         (cfg_p0_res),
    .cfg_q_pos          (cfg_q_pos),
    .cfg_q_vel          (cfg_q_vel),
    .cfg_q_att          (cfg_q_att),
    .cfg_q_clk          (cfg_q_clk),
    .cfg_q_drift        (cfg_q_drift),
    .cfg_q_res          (cfg_q_res),
    .st_ready           (st_ready),
    .st_epoch           (st_epoch),
    .st_exponent        (st_exponent),
    .ev_ins_missed      (ev_ins_missed),
    .ev_msg_skipped     (ev_msg_skipped),
    .ev_full_seen       (ev_full_seen),
    .ev_exp_limit       (ev_exp_limit),
    .ev_stale_ins       (ev_stale_ins),
    .ev_skipped         (ev_skipped),
    .ev_bad_s           (ev_bad_s),
    .ev_stale_dump      (ev_stale_dump),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_sel            (mem_sel),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_mask           (mem_mask),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata)
  );

  // ====================================================================
  // Links
  // ====================================================================
  logic        link_enable;

  logic        dump_valid;
  logic        dump_ready;
  logic [63:0] dump_data;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [71:0] cmd_data;

  logic        ins_valid;
  logic        ins_ready;
  logic [95:0] ins_data;
  logic        ins_late;
  logic        ins_late_mark;
  logic        state_valid;
  logic        state_ready;
  logic [63:0] state_data;

  corr_if u_corr_if (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .enable          (link_enable),
    .corr_dump_valid (corr_dump_valid),
    .corr_dump_ready (corr_dump_ready),
    .corr_dump_data  (corr_dump_data),
    .corr_cmd_valid  (corr_cmd_valid),
    .corr_cmd_ready  (corr_cmd_ready),
    .corr_cmd_data   (corr_cmd_data),
    .dump_valid      (dump_valid),
    .dump_ready      (dump_ready),
    .dump_data       (dump_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_data        (cmd_data)
  );

  nav_if u_nav_if (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .enable          (link_enable),
    .nav_ins_valid   (nav_ins_valid),
    .nav_ins_ready   (nav_ins_ready),
    .nav_ins_data    (nav_ins_data),
    .nav_state_valid (nav_state_valid),
    .nav_state_ready (nav_state_ready),
    .nav_state_data  (nav_state_data),
    .ins_valid       (ins_valid),
    .ins_ready       (ins_ready),
    .ins_data        (ins_data),
    .ins_late_mark   (ins_late_mark),
    .ins_late        (ins_late),
    .state_valid     (state_valid),
    .state_ready     (state_ready),
    .state_data      (state_data)
  );

  // ====================================================================
  // Dump buffer
  // ====================================================================
  logic        close_valid;
  logic        close_tag;
  logic [63:0] close_arrived;
  logic        dump_rd_en;
  logic [7:0]  dump_rd_addr;
  logic [31:0] dump_rd_data;

  dump_buffer u_dump_buffer (
    .clk           (clk),
    .rst           (rst),
    .accept        (link_enable),
    .dump_valid    (dump_valid),
    .dump_ready    (dump_ready),
    .dump_data     (dump_data),
    .cfg_enable    (cfg_enable),
    .cfg_deadline  (cfg_dump_deadline),
    .cfg_period    (cfg_epoch_period),
    .close_valid   (close_valid),
    .close_tag     (close_tag),
    .close_arrived (close_arrived),
    .stale_dump    (ev_stale_dump),
    .rd_en         (dump_rd_en),
    .rd_addr       (dump_rd_addr),
    .rd_data       (dump_rd_data)
  );

  // ====================================================================
  // Discriminator
  // ====================================================================
  logic        disc_valid;
  logic [5:0]  disc_chan;
  logic [23:0] disc_i;
  logic [23:0] disc_q;
  logic [3:0]  disc_lock;
  logic        disc_out_valid;
  logic [5:0]  disc_out_chan;
  logic [23:0] disc_out_phi;
  logic [3:0]  disc_out_lock;

  costas_disc u_costas (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (disc_valid),
    .in_chan   (disc_chan),
    .in_i      (disc_i),
    .in_q      (disc_q),
    .in_lock   (disc_lock),
    .out_valid (disc_out_valid),
    .out_chan  (disc_out_chan),
    .out_phi   (disc_out_phi),
    .out_lock  (disc_out_lock)
  );

  // ====================================================================
  // Reciprocal
  // ====================================================================
  logic        recip_start;
  logic [47:0] recip_s;
  logic        recip_done;
  logic        recip_bad;
  logic [23:0] recip_x;
  logic [5:0]  recip_z;

  recip u_recip (
    .clk     (clk),
    .rst     (rst),
    .start   (recip_start),
    .s_value (recip_s),
    .done    (recip_done),
    .bad     (recip_bad),
    .recip_x (recip_x),
    .recip_z (recip_z)
  );

  // ====================================================================
  // Covariance array
  // ====================================================================
  logic        cov_cmd_valid;
  logic        cov_cmd_ready;
  logic [2:0]  cov_cmd_op;
  logic [6:0]  cov_cmd_row;
  logic [6:0]  cov_cmd_col;
  logic [23:0] cov_cmd_coef_x;
  logic [23:0] cov_cmd_coef_y;
  logic [23:0] cov_cmd_coef_z;
  logic        cov_cmd_unit;
  logic [31:0] cov_cmd_value;
  logic [23:0] cov_cmd_recip;
  logic [4:0]  cov_cmd_nbits;
  logic [6:0]  cov_cmd_shift;
  logic [1:0]  cov_cmd_scale;
  logic        cov_gather_done;
  logic [31:0] cov_pht_x;
  logic [31:0] cov_pht_y;
  logic [31:0] cov_pht_z;
  logic [31:0] cov_pht_clk;
  logic [31:0] cov_pht_res;
  logic [4:0]  cov_pht_nbits;
  logic        cov_gain_valid;
  logic [6:0]  cov_gain_index;
  logic [23:0] cov_gain_value;
  logic        cov_write_full;
  logic        cov_write_notlow;

  cov_array #(
    .LANES (LANES)
  ) u_cov_array (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cmd_valid    (cov_cmd_valid),
    .cmd_ready    (cov_cmd_ready),
    .cmd_op       (cov_cmd_op),
    .cmd_row      (cov_cmd_row),
    .cmd_col      (cov_cmd_col),
    .cmd_coef_x   (cov_cmd_coef_x),
    .cmd_coef_y   (cov_cmd_coef_y),
    .cmd_coef_z   (cov_cmd_coef_z),
    .cmd_unit     (cov_cmd_unit),
    .cmd_value    (cov_cmd_value),
    .cmd_recip    (cov_cmd_recip),
    .cmd_nbits    (cov_cmd_nbits),
    .cmd_shift    (cov_cmd_shift),
    .cmd_scale    (cov_cmd_scale),
    .gather_done  (cov_gather_done),
    .pht_x        (cov_pht_x),
    .pht_y        (cov_pht_y),
    .pht_z        (cov_pht_z),
    .pht_clk      (cov_pht_clk),
    .pht_res      (cov_pht_res),
    .pht_nbits    (cov_pht_nbits),
    .gain_valid   (cov_gain_valid),
    .gain_index   (cov_gain_index),
    .gain_value   (cov_gain_value),
    .write_full   (cov_write_full),
    .write_notlow (cov_write_notlow)
  );

  // ====================================================================
  // NCO commands
  // ====================================================================
  logic        nco_start;
  logic        nco_tag;
  logic        nco_done;
  logic        nco_state_rd_en;
  logic [7:0]  nco_state_rd_addr;
  logic [31:0] nco_state_rd_data;
  logic        nco_chan_a_rd_en;
  logic [7:0]  nco_chan_a_rd_addr;
  logic [31:0] nco_chan_a_rd_data;
  logic        nco_chan_b_rd_en;
  logic [7:0]  nco_chan_b_rd_addr;
  logic [31:0] nco_chan_b_rd_data;
  logic        nco_chan_a_wr_en;
  logic [7:0]  nco_chan_a_wr_addr;
  logic [31:0] nco_chan_a_wr_data;

  nco_cmd u_nco_cmd (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (nco_start),
    .tag            (nco_tag),
    .cfg_enable     (cfg_enable),
    .done           (nco_done),
    .state_rd_en    (nco_state_rd_en),
    .state_rd_addr  (nco_state_rd_addr),
    .state_rd_data  (nco_state_rd_data),
    .chan_a_rd_en   (nco_chan_a_rd_en),
    .chan_a_rd_addr (nco_chan_a_rd_addr),
    .chan_a_rd_data (nco_chan_a_rd_data),
    .chan_b_rd_en   (nco_chan_b_rd_en),
    .chan_b_rd_addr (nco_chan_b_rd_addr),
    .chan_b_rd_data (nco_chan_b_rd_data),
    .chan_a_wr_en   (nco_chan_a_wr_en),
    .chan_a_wr_addr (nco_chan_a_wr_addr),
    .chan_a_wr_data (nco_chan_a_wr_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data)
  );

  // ====================================================================
  // Channel and scratch memories
  // ====================================================================
  logic        state_rd_en;
  logic [7:0]  state_rd_addr;
  logic [31:0] state_rd_data;
  logic        state_wr_en;
  logic [7:0]  state_wr_addr;
  logic [31:0] state_wr_data;
  logic [3:0]  state_wr_mask;

  logic        gain_rd_en;
  logic [7:0]  gain_rd_addr;
  logic [31:0] gain_rd_data;
  logic        gain_wr_en;
  logic [7:0]  gain_wr_addr;
  logic [31:0] gain_wr_data;
  logic [3:0]  gain_wr_mask;

  logic        chan_a_rd_en;
  logic [7:0]  chan_a_rd_addr;
  logic [31:0] chan_a_rd_data;
  logic        chan_a_wr_en;
  logic [7:0]  chan_a_wr_addr;
  logic [31:0] chan_a_wr_data;
  logic [3:0]  chan_a_wr_mask;

  logic        chan_b_rd_en;
  logic [7:0]  chan_b_rd_addr;
  logic [31:0] chan_b_rd_data;
  logic        chan_b_wr_en;
  logic [7:0]  chan_b_wr_addr;
  logic [31:0] chan_b_wr_data;
  logic [3:0]  chan_b_wr_mask;

  sram_256x32 u_state (
    .clk     (clk),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (state_rd_data),
    .wr_en   (state_wr_en),
    .wr_addr (state_wr_addr),
    .wr_data (state_wr_data),
    .wr_mask (state_wr_mask)
  );

  sram_256x32 u_gain (
    .clk     (clk),
    .rd_en   (gain_rd_en),
    .rd_addr (gain_rd_addr),
    .rd_data (gain_rd_data),
    .wr_en   (gain_wr_en),
    .wr_addr (gain_wr_addr),
    .wr_data (gain_wr_data),
    .wr_mask (gain_wr_mask)
  );

  sram_256x32 u_chan_a (
    .clk     (clk),
    .rd_en   (chan_a_rd_en),
    .rd_addr (chan_a_rd_addr),
    .rd_data (chan_a_rd_data),
    .wr_en   (chan_a_wr_en),
    .wr_addr (chan_a_wr_addr),
    .wr_data (chan_a_wr_data),
    .wr_mask (chan_a_wr_mask)
  );

  sram_256x32 u_chan_b (
    .clk     (clk),
    .rd_en   (chan_b_rd_en),
    .rd_addr (chan_b_rd_addr),
    .rd_data (chan_b_rd_data),
    .wr_en   (chan_b_wr_en),
    .wr_addr (chan_b_wr_addr),
    .wr_data (chan_b_wr_data),
    .wr_mask (chan_b_wr_mask)
  );

  // ====================================================================
  // Sequencer
  // ====================================================================
  sequencer u_sequencer (
    .clk                (clk),
    .rst                (rst),

    // Configuration and status
    .cfg_run            (cfg_run),
    .cfg_enable         (cfg_enable),
    .cfg_ins_deadline   (cfg_ins_deadline),
    .cfg_latch_fraction (cfg_latch_fraction),
    .cfg_init_exp       (cfg_init_exp),
    .cfg_r_exp          (cfg_r_exp),
    .cfg_q_exp          (cfg_q_exp),
    .cfg_p0_pos         (cfg_p0_pos),
    .cfg_p0_vel         (cfg_p0_vel),
    .cfg_p0_att         (cfg_p0_att),
    .cfg_p0_clk         (cfg_p0_clk),
    .cfg_p0_drift       (cfg_p0_drift),
    .cfg_p0_res         (cfg_p0_res),
    .cfg_q_pos          (cfg_q_pos),
    .cfg_q_vel          (cfg_q_vel),
    .cfg_q_att          (cfg_q_att),
    .cfg_q_clk          (cfg_q_clk),
    .cfg_q_drift        (cfg_q_drift),
    .cfg_q_res          (cfg_q_res),
    .st_ready           (st_ready),
    .st_epoch           (st_epoch),
    .st_exponent        (st_exponent),
    .ev_ins_missed      (ev_ins_missed),
    .ev_msg_skipped     (ev_msg_skipped),
    .ev_full_seen       (ev_full_seen),
    .ev_exp_limit       (ev_exp_limit),
    .ev_stale_ins       (ev_stale_ins),
    .ev_skipped         (ev_skipped),
    .ev_bad_s           (ev_bad_s),

    // Register access to the channel memories
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_sel            (mem_sel),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_mask           (mem_mask),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata),

    // Links
    .link_enable        (link_enable),
    .ins_valid          (ins_valid),
    .ins_ready          (ins_ready),
    .ins_data           (ins_data),
    .ins_late           (ins_late),
    .ins_late_mark      (ins_late_mark),
    .state_valid        (state_valid),
    .state_ready        (state_ready),
    .state_data         (state_data),

    // Dump buffer
    .close_valid        (close_valid),
    .close_tag          (close_tag),
    .close_arrived      (close_arrived),
    .dump_rd_en         (dump_rd_en),
    .dump_rd_addr       (dump_rd_addr),
    .dump_rd_data       (dump_rd_data),

    // Discriminator
    .disc_valid         (disc_valid),
    .disc_chan          (disc_chan),
    .disc_i             (disc_i),
    .disc_q             (disc_q),
    .disc_lock          (disc_lock),
    .disc_out_valid     (disc_out_valid),
    .disc_out_chan      (disc_out_chan),
    .disc_out_phi       (disc_out_phi),
    .disc_out_lock      (disc_out_lock),

    // Reciprocal
    .recip_start        (recip_start),
    .recip_s            (recip_s),
    .recip_done         (recip_done),
    .recip_bad          (recip_bad),
    .recip_x            (recip_x),
    .recip_z            (recip_z),

    // Covariance array
    .cov_cmd_valid      (cov_cmd_valid),
    .cov_cmd_ready      (cov_cmd_ready),
    .cov_cmd_op         (cov_cmd_op),
    .cov_cmd_row        (cov_cmd_row),
    .cov_cmd_col        (cov_cmd_col),
    .cov_cmd_coef_x     (cov_cmd_coef_x),
    .cov_cmd_coef_y     (cov_cmd_coef_y),
    .cov_cmd_coef_z     (cov_cmd_coef_z),
    .cov_cmd_unit       (cov_cmd_unit),
    .cov_cmd_value      (cov_cmd_value),
    .cov_cmd_recip      (cov_cmd_recip),
    .cov_cmd_nbits      (cov_cmd_nbits),
    .cov_cmd_shift      (cov_cmd_shift),
    .cov_cmd_scale      (cov_cmd_scale),
    .cov_gather_done    (cov_gather_done),
    .cov_pht_x          (cov_pht_x),
    .cov_pht_y          (cov_pht_y),
    .cov_pht_z          (cov_pht_z),
    .cov_pht_clk        (cov_pht_clk),
    .cov_pht_res        (cov_pht_res),
    .cov_pht_nbits      (cov_pht_nbits),
    .cov_gain_valid     (cov_gain_valid),
    .cov_gain_index     (cov_gain_index),
    .cov_gain_value     (cov_gain_value),
    .cov_write_full     (cov_write_full),
    .cov_write_notlow   (cov_write_notlow),

    // NCO commands
    .nco_start          (nco_start),
    .nco_tag            (nco_tag),
    .nco_done           (nco_done),
    .nco_state_rd_en    (nco_state_rd_en),
    .nco_state_rd_addr  (nco_state_rd_addr),
    .nco_state_rd_data  (nco_state_rd_data),
    .nco_chan_a_rd_en   (nco_chan_a_rd_en),
    .nco_chan_a_rd_addr (nco_chan_a_rd_addr),
    .nco_chan_a_rd_data (nco_chan_a_rd_data),
    .nco_chan_b_rd_en   (nco_chan_b_rd_en),
    .nco_chan_b_rd_addr (nco_chan_b_rd_addr),
    .nco_chan_b_rd_data (nco_chan_b_rd_data),
    .nco_chan_a_wr_en   (nco_chan_a_wr_en),
    .nco_chan_a_wr_addr (nco_chan_a_wr_addr),
    .nco_chan_a_wr_data (nco_chan_a_wr_data),

    // Memories
    .state_rd_en        (state_rd_en),
    .state_rd_addr      (state_rd_addr),
    .state_rd_data      (state_rd_data),
    .state_wr_en        (state_wr_en),
    .state_wr_addr      (state_wr_addr),
    .state_wr_data      (state_wr_data),
    .state_wr_mask      (state_wr_mask),
    .gain_rd_en         (gain_rd_en),
    .gain_rd_addr       (gain_rd_addr),
    .gain_rd_data       (gain_rd_data),
    .gain_wr_en         (gain_wr_en),
    .gain_wr_addr       (gain_wr_addr),
    .gain_wr_data       (gain_wr_data),
    .gain_wr_mask       (gain_wr_mask),
    .chan_a_rd_en       (chan_a_rd_en),
    .chan_a_rd_addr     (chan_a_rd_addr),
    .chan_a_rd_data     (chan_a_rd_data),
    .chan_a_wr_en       (chan_a_wr_en),
    .chan_a_wr_addr     (chan_a_wr_addr),
    .chan_a_wr_data     (chan_a_wr_data),
    .chan_a_wr_mask     (chan_a_wr_mask),
    .chan_b_rd_en       (chan_b_rd_en),
    .chan_b_rd_addr     (chan_b_rd_addr),
    .chan_b_rd_data     (chan_b_rd_data),
    .chan_b_wr_en       (chan_b_wr_en),
    .chan_b_wr_addr     (chan_b_wr_addr),
    .chan_b_wr_data     (chan_b_wr_data),
    .chan_b_wr_mask     (chan_b_wr_mask)
  );

endmodule
