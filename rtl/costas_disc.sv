// ======================================================================
// costas_disc.sv  CORDIC Costas discriminator and lock counter
// ======================================================================

module costas_disc (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [5:0]  in_chan,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  input  logic [3:0]  in_lock,

  output logic        out_valid,
  output logic [5:0]  out_chan,
  output logic [23:0] out_phi,
  output logic [3:0]  out_lock
);

  localparam int STEPS = 22;

  // ======================================================================
  // Arctangent table
  // ======================================================================

  // a(k) = round(2^24 atan(2^-k) / (2 pi)), the angle of step k in 2^-24
  // cycle, rounded half up. a(0) is exactly 2^21.
  function automatic logic signed [23:0] step_angle(input int k);
    case (k)
      0:       step_angle = 24'sd2097152;
      1:       step_angle = 24'sd1238021;
      2:       step_angle = 24'sd654136;
      3:       step_angle = 24'sd332050;
      4:       step_angle = 24'sd166669;
      5:       step_angle = 24'sd83416;
      6:       step_angle = 24'sd41718;
      7:       step_angle = 24'sd20860;
      8:       step_angle = 24'sd10430;
      9:       step_angle = 24'sd5215;
      10:      step_angle = 24'sd2608;
      11:      step_angle = 24'sd1304;
      12:      step_angle = 24'sd652;
      13:      step_angle = 24'sd326;
      14:      step_angle = 24'sd163;
      15:      step_angle = 24'sd81;
      16:      step_angle = 24'sd41;
      17:      step_angle = 24'sd20;
      18:      step_angle = 24'sd10;
      19:      step_angle = 24'sd5;
      20:      step_angle = 24'sd3;
      21:      step_angle = 24'sd1;
      default: step_angle = 24'sd0;
    endcase
  endfunction

  // ======================================================================
  // Clock gate
  // ======================================================================

  logic [STEPS+2:0] valid_pipe;
  logic             pipe_gclk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid_pipe)),
    .test_enable (scan_en),
    .gclk        (pipe_gclk)
  );

  // valid_pipe[0] input register, [1] after the fold, [k + 2] after step k
  always_ff @(posedge pipe_gclk or negedge rst) begin
    if (!rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STEPS+1:0], in_valid};
    end
  end

  // ======================================================================
  // Input register
  // ======================================================================

  logic        [5:0]  input_chan;
  logic signed [23:0] input_i;
  logic signed [23:0] input_q;
  logic        [3:0]  input_lock;

  always_ff @(posedge pipe_gclk) begin
    input_chan <= in_chan;
    input_i    <= in_i;
    input_q    <= in_q;
    input_lock <= in_lock;
  end

  // ======================================================================
  // Fold into the right half plane
  // ======================================================================

  logic signed [26:0] x_pipe [STEPS+1];
  logic signed [26:0] y_pipe [STEPS+1];
  logic signed [23:0] z_pipe [STEPS+1];
  logic        [5:0]  chan_pipe [STEPS+1];
  logic        [3:0]  lock_pipe [STEPS+1];

  logic signed [26:0] wide_i;
  logic signed [26:0] wide_q;

  assign wide_i = 27'(input_i);
  assign wide_q = 27'(input_q);

  // ======================================================================
  // Fold and vectoring steps
  // ======================================================================

  always_ff @(posedge pipe_gclk) begin
    if (input_i[23]) begin
      x_pipe[0] <= -wide_i;
      y_pipe[0] <= -wide_q;
    end else begin
      x_pipe[0] <= wide_i;
      y_pipe[0] <= wide_q;
    end
    z_pipe[0]    <= 24'sd0;
    chan_pipe[0] <= input_chan;
    lock_pipe[0] <= input_lock;

    for (int k = 0; k < STEPS; k++) begin
      if (!y_pipe[k][26]) begin
        x_pipe[k+1] <= x_pipe[k] + (y_pipe[k] >>> k);
        y_pipe[k+1] <= y_pipe[k] - (x_pipe[k] >>> k);
        z_pipe[k+1] <= z_pipe[k] + step_angle(k);
      end else begin
        x_pipe[k+1] <= x_pipe[k] - (y_pipe[k] >>> k);
        y_pipe[k+1] <= y_pipe[k] + (x_pipe[k] >>> k);
        z_pipe[k+1] <= z_pipe[k] - step_angle(k);
      end
      chan_pipe[k+1] <= chan_pipe[k];
      lock_pipe[k+1] <= lock_pipe[k];
    end
  end

  // ======================================================================
  // Lock counter and output
  // ======================================================================

  logic signed [23:0] phi;
  logic        [3:0]  lock_before;
  logic               phi_small;

  assign phi         = z_pipe[STEPS];
  assign lock_before = lock_pipe[STEPS];

  // |phi| < 2^20, that is -2^20 < phi < 2^20
  assign phi_small = (phi[23:20] == 4'b0000) | ((phi[23:20] == 4'b1111) & (phi[19:0] != 20'd0));

  always_ff @(posedge pipe_gclk) begin
    out_chan <= chan_pipe[STEPS];
    out_phi  <= phi;
    if (phi_small) begin
      out_lock <= (lock_before == 4'd15) ? 4'd15 : lock_before + 4'd1;
    end else begin
      out_lock <= (lock_before < 4'd2) ? 4'd0 : lock_before - 4'd2;
    end
  end

  assign out_valid = valid_pipe[STEPS+2];

endmodule
