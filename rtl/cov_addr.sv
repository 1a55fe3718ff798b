// ======================================================================
// cov_addr.sv  Covariance bank address generation
// ======================================================================

module cov_addr #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             slot_valid,
  input  logic             slot_column,
  input  logic             slot_read,
  input  logic             slot_write,
  input  logic [6:0]       slot_index,
  input  logic [4:0]       slot_step,
  input  logic [6:0]       slot_offset,
  input  logic [2:0]       slot_rotate,
  input  logic [LANES-1:0] slot_lanes,
  output logic [7:0]       bank_read,
  output logic [7:0]       bank_write,
  output logic [8*9-1:0]   bank_address
);

  localparam int STATES = 75;
  localparam int GROUPS = (STATES + LANES - 1) / LANES;

  // ====================================================================
  // Row base tables
  // ====================================================================
  // base(i) is the sum of ceil((75 - r) / 8) over r < i
  // Both tables have 2^n entries, zero past the last row
  function automatic logic [127:0][8:0] base_table();
    int address;
    address = 0;
    base_table = '0;
    for (int row = 0; row < STATES; row++) begin
      base_table[row] = 9'(address);
      address += (STATES - row + 7) / 8;
    end
  endfunction

  localparam logic [127:0][8:0] ROW_BASE = base_table();

  // base(q L + l) for lane l, indexed by group q
  function automatic logic [31:0][8:0] lane_base_table(int lane);
    lane_base_table = '0;
    for (int group = 0; group < GROUPS; group++) begin
      int row;
      row = group * LANES + lane;
      lane_base_table[group] = (row < STATES) ? ROW_BASE[row] : 9'd0;
    end
  endfunction

  // ====================================================================
  // Lane addresses
  // ====================================================================
  // A row slot holds entries (i, i + offset + l). A column slot holds
  // entries (offset + l, c), stored as (min, max).
  logic [8:0]       lane_address   [LANES];
  logic [8:0]       lane_address_q [LANES];
  logic [LANES-1:0] lane_read_q;
  logic [LANES-1:0] lane_write_q;
  logic [2:0]       rotate_q;
  logic [8:0]       shared_base;

  assign shared_base = ROW_BASE[slot_index];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [31:0][8:0] LANE_BASE = lane_base_table(lane);

    logic [6:0] position;
    logic [3:0] above;
    logic [3:0] below;

    assign position = slot_offset + 7'(lane);
    assign above    = 4'((slot_index - position) >> 3);
    assign below    = 4'((position - slot_index) >> 3);

    always_comb begin
      if (!slot_column) begin
        lane_address[lane] = shared_base + 9'(position[6:3]);
      end else if (position <= slot_index) begin
        lane_address[lane] = LANE_BASE[slot_step] + 9'(above);
      end else begin
        lane_address[lane] = shared_base + 9'(below);
      end
    end
  end

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      lane_read_q  <= '0;
      lane_write_q <= '0;
    end else begin
      lane_read_q  <= (slot_valid && slot_read)  ? slot_lanes : '0;
      lane_write_q <= (slot_valid && slot_write) ? slot_lanes : '0;
    end
  end

  always_ff @(posedge clk) begin
    lane_address_q <= lane_address;
    rotate_q       <= slot_rotate;
  end

  // ====================================================================
  // Rotation to banks
  // ====================================================================
  // Bank b serves lane (b - rotate) mod 8
  logic [7:0]     next_read;
  logic [7:0]     next_write;
  logic [8*9-1:0] next_address;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] lane;
      lane = 3'(bank) - rotate_q;
      next_read[bank]          = 1'b0;
      next_write[bank]         = 1'b0;
      next_address[bank*9 +: 9]  = '0;
      for (int source = 0; source < LANES; source++) begin
        if (lane == 3'(source)) begin
          next_read[bank]           = lane_read_q[source];
          next_write[bank]          = lane_write_q[source];
          next_address[bank*9 +: 9] = lane_address_q[source];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      bank_read  <= '0;
      bank_write <= '0;
    end else begin
      bank_read  <= next_read;
      bank_write <= next_write;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= next_address;
  end

endmodule
