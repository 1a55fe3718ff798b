// ======================================================================
// ring_master.sv  Register ring master for the testbench
// ======================================================================

`timescale 1ns/1ps

module ring_master (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  // ====================================================================
  // Constants
  // ====================================================================
  localparam logic [3:0] NODE_NUMBER  = 4'd5;
  localparam logic [1:0] OP_READ      = 2'b01;
  localparam logic [1:0] OP_WRITE     = 2'b10;
  localparam int         PACKET_BYTES = 7;
  localparam int         REPLY_WAIT   = 400;
  localparam int         RESET_GRACE  = 40;

  // ====================================================================
  // Ring cycle count and packet capture
  // ====================================================================
  typedef struct {
    logic [7:0] bytes [PACKET_BYTES];
    longint     start_cycle;
  } packet_t;

  longint      cycle;
  packet_t     received [$];
  packet_t     partial;
  int          partial_count;
  int          truncated;
  int          unknown_outputs;
  bit          checking;
  bit          cut_by_reset;

  initial begin
    ring_in_data    = 8'd0;
    ring_in_frame   = 1'b0;
    cycle           = 0;
    partial_count   = 0;
    truncated       = 0;
    unknown_outputs = 0;
    checking        = 1'b0;
  end

  // Bytes are captured on the falling edge and driven just after it, half
  // a cycle from the node's own edge. A packet is kept only if all seven
  // bytes were seen outside ring reset, so a reply that overlaps a ring
  // reset counts as lost.
  always @(negedge ring_clk) begin
    cycle = cycle + 1;

    if (!ring_rst_n) begin
      partial_count = 0;
      cut_by_reset  = 1'b1;
    end else begin
      // Data bytes may carry memory bits that were never written
      if (checking && $isunknown(ring_out_frame)) begin
        unknown_outputs++;
      end

      if (ring_out_frame === 1'b1) begin
        if (partial_count != 0) begin
          truncated++;
        end
        if (checking && $isunknown(ring_out_data)) begin
          unknown_outputs++;
        end
        partial.bytes[0]    = ring_out_data;
        partial.start_cycle = cycle;
        partial_count       = 1;
      end else if (partial_count != 0) begin
        partial.bytes[partial_count] = ring_out_data;
        partial_count++;
        if (partial_count == PACKET_BYTES) begin
          received.push_back(partial);
          partial_count = 0;
        end
      end
    end
  end

  // ====================================================================
  // Byte source
  // ====================================================================
  // One process sends every packet, so that the access code is built once
  // however many callers it has.
  logic [7:0] job_bytes [2 * PACKET_BYTES];
  bit         job_frames [2 * PACKET_BYTES];
  int         job_length;
  bit         job_busy = 1'b0;
  bit         job_stray;
  packet_t    job_reply;
  bit         job_seen;
  longint     job_latency;

  initial begin
    forever begin
      wait (job_busy);
      if (job_stray) begin
        send_stray();
      end else begin
        send_packet();
      end
      job_busy = 1'b0;
    end
  end

  // Sends the bytes and waits for the next packet to come round, for at
  // most REPLY_WAIT cycles
  task automatic send_packet();
    longint start_cycle;
    int     waited;
    int     reset_left;

    received.delete();
    cut_by_reset = 1'b0;
    @(negedge ring_clk);
    #1;
    start_cycle = cycle;
    for (int k = 0; k < job_length; k++) begin
      ring_in_data  = job_bytes[k];
      ring_in_frame = job_frames[k];
      @(negedge ring_clk);
      #1;
    end
    ring_in_data  = 8'd0;
    ring_in_frame = 1'b0;

    // A ring reset after the first byte leaves the node without the
    // packet, so the wait ends RESET_GRACE cycles after the reset ends
    waited     = 0;
    job_seen   = 1'b0;
    reset_left = -1;
    while (waited < REPLY_WAIT && received.size() == 0 && reset_left != 0) begin
      @(posedge ring_clk);
      waited++;
      if (!ring_rst_n || cut_by_reset) begin
        reset_left = RESET_GRACE;
      end else if (reset_left > 0) begin
        reset_left--;
      end
      cut_by_reset = 1'b0;
    end
    if (received.size() != 0) begin
      job_reply   = received.pop_front();
      job_seen    = 1'b1;
      job_latency = job_reply.start_cycle - start_cycle;
    end
  endtask

  // One byte with frame low outside any packet, looked for at ring_out
  task automatic send_stray();
    longint start_cycle;
    @(negedge ring_clk);
    #1;
    start_cycle   = cycle;
    ring_in_data  = job_bytes[0];
    ring_in_frame = 1'b0;
    job_seen      = 1'b0;
    job_latency   = -1;
    for (int k = 0; k < 6 && !job_seen; k++) begin
      @(negedge ring_clk);
      ring_in_data = 8'd0;
      #1;
      if (ring_out_data === job_bytes[0] && ring_out_frame === 1'b0) begin
        job_seen    = 1'b1;
        job_latency = cycle - start_cycle;
      end
    end
  endtask

  // A whole packet, the usual job
  task automatic run_job();
    if (!job_stray) begin
      job_length = PACKET_BYTES;
      for (int k = 0; k < PACKET_BYTES; k++) begin
        job_frames[k] = (k == 0);
      end
    end
    job_busy = 1'b1;
    wait (!job_busy);
  endtask

  // ====================================================================
  // Register access
  // ====================================================================
  // The status is 0 (OK), 1 (ERR_RESET) or 2 (ERR_ADDR). replied is low
  // when no packet came back, and consistent is low when the reply does
  // not echo the request.
  task automatic access(input  bit          write,
                        input  logic [15:0] address,
                        input  logic [31:0] write_data,
                        output logic [1:0]  status,
                        output logic [31:0] read_data,
                        output bit          replied,
                        output bit          consistent);
    logic [1:0] op;

    op           = write ? OP_WRITE : OP_READ;
    job_bytes[0] = {NODE_NUMBER, op, 2'b00};
    job_bytes[1] = address[15:8];
    job_bytes[2] = address[7:0];
    job_bytes[3] = write_data[7:0];
    job_bytes[4] = write_data[15:8];
    job_bytes[5] = write_data[23:16];
    job_bytes[6] = write_data[31:24];
    job_stray    = 1'b0;
    run_job();

    replied    = job_seen;
    status     = 2'bxx;
    read_data  = 32'hxxxx_xxxx;
    consistent = 1'b0;
    if (replied) begin
      status     = job_reply.bytes[0][1:0];
      read_data  = {job_reply.bytes[6], job_reply.bytes[5], job_reply.bytes[4], job_reply.bytes[3]};
      consistent = (job_reply.bytes[0][7:2] == {NODE_NUMBER, op})
                && (job_reply.bytes[1] == address[15:8])
                && (job_reply.bytes[2] == address[7:0])
                && (!write || status != 2'b00 || read_data == write_data);
    end
  endtask

  // Sends a packet that is not for this node. The latency is counted in
  // ring_clk cycles from the byte at ring_in to the same byte at ring_out.
  task automatic pass_through(input  logic [7:0] bytes [PACKET_BYTES],
                              output bit         unchanged,
                              output longint     latency);
    for (int k = 0; k < PACKET_BYTES; k++) begin
      job_bytes[k] = bytes[k];
    end
    job_stray = 1'b0;
    run_job();
    unchanged = job_seen;
    latency   = job_latency;
    if (job_seen) begin
      for (int k = 0; k < PACKET_BYTES; k++) begin
        if (job_reply.bytes[k] !== bytes[k]) begin
          unchanged = 1'b0;
        end
      end
    end
  endtask

  // A fragment of head bytes cut short by a whole packet that starts in
  // the next cycle. The first packet seen at ring_out is returned.
  task automatic cut_packet(input  logic [7:0] head [PACKET_BYTES],
                            input  int         head_length,
                            input  logic [7:0] bytes [PACKET_BYTES],
                            output bit         seen,
                            output logic [7:0] reply [PACKET_BYTES]);
    for (int k = 0; k < head_length; k++) begin
      job_bytes[k]  = head[k];
      job_frames[k] = (k == 0);
    end
    for (int k = 0; k < PACKET_BYTES; k++) begin
      job_bytes[head_length + k]  = bytes[k];
      job_frames[head_length + k] = (k == 0);
    end
    job_length = head_length + PACKET_BYTES;
    job_stray  = 1'b0;
    job_busy   = 1'b1;
    wait (!job_busy);
    seen = job_seen;
    for (int k = 0; k < PACKET_BYTES; k++) begin
      reply[k] = job_seen ? job_reply.bytes[k] : 8'hxx;
    end
  endtask

  task automatic stray_byte(input logic [7:0] value, output bit seen, output longint latency);
    job_bytes[0] = value;
    job_stray    = 1'b1;
    run_job();
    seen    = job_seen;
    latency = job_latency;
  endtask

endmodule
