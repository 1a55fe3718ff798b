// ======================================================================
// cov_bank.sv  Covariance bank with its port registers
// ======================================================================

module cov_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        read_request,
  input  logic        write_request,
  input  logic [8:0]  address,
  input  logic [31:0] write_word,
  output logic [31:0] read_word,
  output logic        port_read,
  output logic [8:0]  port_read_address,
  output logic        port_write,
  output logic [8:0]  port_write_address
);

  // Stages A, R, X, S and Y lie between the read and write address registers
  localparam int HOLD = 5;

  logic             read_enable_q;
  logic [HOLD-1:0]  write_pending_q;
  logic [8:0]       address_q [HOLD];
  logic             write_enable_q;
  logic [8:0]       write_address_q;
  logic [31:0]      write_data_q;

  // ====================================================================
  // Port enables
  // ====================================================================
  // Synchronous reset, so that an asynchronous reset cannot break the
  // setup time of csb0 or csb1.
  always_ff @(posedge clk) begin
    if (!rst) begin
      read_enable_q   <= 1'b0;
      write_pending_q <= '0;
      write_enable_q  <= 1'b0;
    end else begin
      read_enable_q   <= read_request;
      write_pending_q <= {write_pending_q[HOLD-2:0], write_request};
      write_enable_q  <= write_pending_q[HOLD-1];
    end
  end

  // ====================================================================
  // Addresses and write data
  // ====================================================================
  always_ff @(posedge clk) begin
    address_q[0] <= address;
    for (int stage = 1; stage < HOLD; stage++) begin
      address_q[stage] <= address_q[stage-1];
    end
    write_address_q <= address_q[HOLD-1];
    write_data_q    <= write_word;
  end

  // ====================================================================
  // Memory
  // ====================================================================
  sram_512x32 u_sram (
    .clk     (clk),
    .rd_en   (read_enable_q),
    .rd_addr (address_q[0]),
    .rd_data (read_word),
    .wr_en   (write_enable_q),
    .wr_addr (write_address_q),
    .wr_data (write_data_q),
    .wr_mask (4'b1111)
  );

  assign port_read          = read_enable_q;
  assign port_read_address  = address_q[0];
  assign port_write         = write_enable_q;
  assign port_write_address = write_address_q;

endmodule
