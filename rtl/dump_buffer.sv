// ======================================================================
// dump_buffer.sv  Dump memory, arrival bitmaps and epoch close
// ======================================================================

module dump_buffer (
  input  logic        clk,
  // rst clears the macro enables synchronously and the rest asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        accept,

  input  logic        dump_valid,
  output logic        dump_ready,
  // bits 63:55 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] dump_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [63:0] cfg_enable,
  input  logic [19:0] cfg_deadline,
  input  logic [19:0] cfg_period,

  output logic        close_valid,
  output logic        close_tag,
  output logic [63:0] close_arrived,
  output logic        stale_dump,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  // ======================================================================
  // Capture
  // ======================================================================

  logic        take;
  logic        capture_valid;
  logic        capture_tag;
  logic [5:0]  capture_chan;
  logic [23:0] capture_i;
  logic [23:0] capture_q;

  assign take = dump_valid & dump_ready;

  // one dump every other cycle, because each dump takes two write cycles
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      dump_ready    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      dump_ready    <= accept & ~take;
      capture_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      capture_i    <= dump_data[23:0];
      capture_q    <= dump_data[47:24];
      capture_chan <= dump_data[53:48];
      capture_tag  <= dump_data[54];
    end
  end

  // ======================================================================
  // Epoch state
  // ======================================================================

  logic        open_tag;
  logic        epoch_open;
  logic        epoch_seen;
  logic [19:0] epoch_timer;
  logic [63:0] arrived_0;
  logic [63:0] arrived_1;
  logic [63:0] arrived_open;
  logic [63:0] channel_bit;
  logic        store;
  logic        stale;
  logic        all_arrived;
  logic        deadline_due;
  logic        period_due;
  logic        epoch_start;
  logic        epoch_close;

  // a dump in the deadline cycle is late for its epoch and so stale
  assign store        = capture_valid & accept & (capture_tag == open_tag) & ~(epoch_open & deadline_due);
  assign stale        = capture_valid & accept & ~store;
  assign arrived_open = open_tag ? arrived_1 : arrived_0;
  assign channel_bit  = 64'd1 << capture_chan;
  assign all_arrived  = (arrived_open & cfg_enable) == cfg_enable;
  assign deadline_due = epoch_timer >= cfg_deadline;
  assign period_due   = epoch_timer >= cfg_period;

  // The period start is only tested between epochs. An epoch still open at
  // its period is followed by the next one in the cycle after it closes,
  // and that epoch keeps its nominal start for its deadline and period.
  assign epoch_start = ~epoch_open & (store | (epoch_seen & period_due));
  assign epoch_close = epoch_open & (all_arrived | deadline_due);

  // cycles since the last epoch start
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      epoch_timer <= 20'd0;
    end else if (!accept) begin
      epoch_timer <= 20'd0;
    end else if (epoch_start && epoch_seen && period_due) begin
      epoch_timer <= epoch_timer - cfg_period + 20'd1;
    end else if (epoch_start) begin
      epoch_timer <= 20'd1;
    end else if (epoch_timer != 20'hFFFFF) begin
      epoch_timer <= epoch_timer + 20'd1;
    end
  end

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      open_tag   <= 1'b0;
      epoch_open <= 1'b0;
      epoch_seen <= 1'b0;
    end else if (!accept) begin
      open_tag   <= 1'b0;
      epoch_open <= 1'b0;
      epoch_seen <= 1'b0;
    end else begin
      if (epoch_start) begin
        epoch_open <= 1'b1;
        epoch_seen <= 1'b1;
      end
      if (epoch_close) begin
        epoch_open <= 1'b0;
        open_tag   <= ~open_tag;
      end
    end
  end

  // ======================================================================
  // Arrival bitmaps
  // ======================================================================

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      arrived_0 <= 64'd0;
      arrived_1 <= 64'd0;
    end else if (epoch_start) begin
      if (!open_tag) begin
        arrived_0 <= store ? channel_bit : 64'd0;
      end
      if (open_tag) begin
        arrived_1 <= store ? channel_bit : 64'd0;
      end
    end else if (store) begin
      if (!open_tag) begin
        arrived_0 <= arrived_0 | channel_bit;
      end
      if (open_tag) begin
        arrived_1 <= arrived_1 | channel_bit;
      end
    end
  end

  // ======================================================================
  // Close event
  // ======================================================================

  logic close_delay_1;
  logic close_delay_2;

  // The pulse is delayed until the last write of the epoch has reached the
  // array, so a read started on close_valid never meets a write.
  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      close_delay_1 <= 1'b0;
      close_delay_2 <= 1'b0;
      close_valid   <= 1'b0;
      close_tag     <= 1'b0;
      stale_dump    <= 1'b0;
    end else begin
      close_delay_1 <= epoch_close & accept;
      close_delay_2 <= close_delay_1;
      close_valid   <= close_delay_2;
      stale_dump    <= stale;
      if (epoch_close && accept) begin
        close_tag <= open_tag;
      end
    end
  end

  // the closed tag's bitmap is not written again until after the next close
  assign close_arrived = close_tag ? arrived_1 : arrived_0;

  // ======================================================================
  // Dump memory
  // ======================================================================

  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        write_second;

  always_ff @(posedge clk or negedge rst) begin
    if (!rst) begin
      write_second <= 1'b0;
    end else begin
      write_second <= store;
    end
  end

  // synchronous reset on the macro enable and address
  always_ff @(posedge clk) begin
    if (!rst) begin
      write_enable  <= 1'b0;
      write_address <= 8'd0;
    end else if (store) begin
      write_enable  <= 1'b1;
      write_address <= {capture_tag, capture_chan, 1'b0};
    end else if (write_second) begin
      write_enable  <= 1'b1;
      write_address <= {capture_tag, capture_chan, 1'b1};
    end else begin
      write_enable  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_data <= {{8{capture_i[23]}}, capture_i};
    end else if (write_second) begin
      write_data <= {{8{capture_q[23]}}, capture_q};
    end
  end

  sram_256x32 u_dump (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (write_enable),
    .wr_addr (write_address),
    .wr_data (write_data),
    .wr_mask (4'b1111)
  );

endmodule
