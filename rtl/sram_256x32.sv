// ======================================================================
// sram_256x32.sv  256-word by 32-bit dual-port SRAM wrapper
// ======================================================================

module sram_256x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask
);

  logic [31:0] macro_rd_data;
  logic        read_pending;

  // ====================================================================
  // Macro
  // ====================================================================
  // Port 0 only writes, so its read data is left open
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (wr_mask),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_rd_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ====================================================================
  // Read capture
  // ====================================================================
  // The macro output is only valid after a read, so the capture register
  // loads in the cycle after rd_en and holds between reads.
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_rd_data;
    end
  end

endmodule
