// ======================================================================
// sram_512x32.sv  512-word by 32-bit dual-port SRAM wrapper
// ======================================================================

module sram_512x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask
);

  logic [31:0] macro_data;
  logic        read_issued;

  // ====================================================================
  // Macro
  // ====================================================================
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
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
    .dout1  (macro_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ====================================================================
  // Read capture
  // ====================================================================
  // The macro drives dout1 only after a read, so the capture register
  // loads in the cycle after rd_en and otherwise holds its word.
  always_ff @(posedge clk) begin
    read_issued <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rd_data <= macro_data;
    end
  end

endmodule
