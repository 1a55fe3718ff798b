// ======================================================================
// sky130_fd_sc_hd__sdlclkp_4.sv  Clock gate cell model for RTL simulation
// ======================================================================

`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  // Transparent while CLK is low, as in the cell. An unknown enable is kept
  // and reaches GCLK, so the check sees it.
  always_latch begin
    if (!CLK) begin
      enable_latch <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
