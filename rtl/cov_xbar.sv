// ======================================================================
// cov_xbar.sv  Bank-to-lane and lane-to-bank rotation
// ======================================================================

module cov_xbar #(
  parameter int LANES = 8
) (
  input  logic [2:0]          read_rotate,
  input  logic [8*32-1:0]     bank_words,
  output logic [LANES*32-1:0] lane_words,
  input  logic [2:0]          write_rotate,
  input  logic [LANES*32-1:0] lane_results,
  output logic [8*32-1:0]     bank_results
);

  // ====================================================================
  // Banks to lanes
  // ====================================================================
  // Lane l takes bank (rotate + l) mod 8
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] bank;
      bank = read_rotate + 3'(lane);
      lane_words[lane*32 +: 32] = bank_words[bank*32 +: 32];
    end
  end

  // ====================================================================
  // Lanes to banks
  // ====================================================================
  // Bank b takes lane (b - rotate) mod 8; banks without a lane get zero
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] lane;
      lane = 3'(bank) - write_rotate;
      bank_results[bank*32 +: 32] = '0;
      for (int source = 0; source < LANES; source++) begin
        if (lane == 3'(source)) begin
          bank_results[bank*32 +: 32] = lane_results[source*32 +: 32];
        end
      end
    end
  end

endmodule
