// ======================================================================
// ring_node.sv  Register ring node on ring_clk
// ======================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [1:0]  ack_status,
  input  logic [31:0] ack_rdata,
  input  logic        main_in_reset
);

  // ====================================================================
  // Constants
  // ====================================================================
  localparam logic [3:0]  NODE_NUMBER  = 4'd5;
  localparam logic [1:0]  OP_READ      = 2'b01;
  localparam logic [1:0]  OP_WRITE     = 2'b10;
  localparam logic [1:0]  STATUS_OK    = 2'b00;
  localparam logic [1:0]  STATUS_RESET = 2'b01;
  localparam logic [1:0]  STATUS_ADDR  = 2'b10;
  localparam logic [7:0]  LOCAL_PAGE   = 8'hF0;
  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_STATUS  = 8'h01;
  localparam logic [31:0] RING_ID      = 32'h4B56_0001;
  localparam logic [2:0]  LAST_BYTE    = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    DECIDE,
    WAIT_ACK,
    WAIT_RELEASE,
    SEND
  } state_t;

  state_t      state;
  logic [7:0]  pin_data;
  logic        pin_frame;
  logic [7:0]  node_data;
  logic        node_frame;
  logic [2:0]  byte_count;
  logic [1:0]  packet_op;
  logic [15:0] packet_addr;
  logic [31:0] packet_data;
  logic [1:0]  reply_status;
  logic        main_reset_seen;
  logic        ack_sync;
  logic        main_in_reset_sync;
  logic        header_here;
  logic        take_header;
  logic        status_clear;
  logic        local_access;
  logic        packet_write;
  logic [7:0]  reply_byte;

  // ====================================================================
  // Synchronizers from the main domain
  // ====================================================================
  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst),
    .d     (ack),
    .q     (ack_sync)
  );

  sync_2ff u_main_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst),
    .d     (main_in_reset),
    .q     (main_in_reset_sync)
  );

  // ====================================================================
  // Input registers
  // ====================================================================
  // Two stages without reset, so a packet that starts in the first cycle
  // after ring_rst_n rises reaches the node once its reset has released.
  always_ff @(posedge ring_clk) begin
    pin_data   <= ring_in_data;
    pin_frame  <= ring_in_frame;
    node_data  <= pin_data;
    node_frame <= pin_frame;
  end

  // ====================================================================
  // Packet decode
  // ====================================================================
  assign header_here = node_frame
                     & (node_data[7:4] == NODE_NUMBER)
                     & ((node_data[3:2] == OP_READ) | (node_data[3:2] == OP_WRITE));

  // A second packet for this node while one is held is passed on untouched
  assign take_header = header_here & ((state == IDLE) | (state == RECEIVE));

  assign packet_write = (packet_op == OP_WRITE);
  assign local_access = (packet_addr[15:8] == LOCAL_PAGE);

  // Handshake outputs
  assign req_write = packet_op[1];
  assign req_addr  = packet_addr;
  assign req_wdata = packet_data;

  // ====================================================================
  // Control
  // ====================================================================
  always_ff @(posedge ring_clk or negedge ring_rst) begin
    if (!ring_rst) begin
      state      <= IDLE;
      byte_count <= 3'd0;
      req        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (header_here) begin
            state      <= RECEIVE;
            byte_count <= 3'd1;
          end
        end

        RECEIVE: begin
          if (node_frame) begin
            // A packet cut short is dropped and the new header decoded
            if (header_here) begin
              byte_count <= 3'd1;
            end else begin
              state <= IDLE;
            end
          end else if (byte_count == LAST_BYTE) begin
            state <= DECIDE;
          end else begin
            byte_count <= byte_count + 3'd1;
          end
        end

        DECIDE: begin
          byte_count <= 3'd0;
          if (local_access | main_in_reset_sync) begin
            state <= SEND;
          end else begin
            req   <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (ack_sync) begin
            req   <= 1'b0;
            state <= WAIT_RELEASE;
          end else if (main_in_reset_sync) begin
            req   <= 1'b0;
            state <= SEND;
          end
        end

        WAIT_RELEASE: begin
          if (!ack_sync) begin
            state <= SEND;
          end
        end

        SEND: begin
          if (byte_count == LAST_BYTE) begin
            state <= IDLE;
          end
          byte_count <= byte_count + 3'd1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ====================================================================
  // Packet store and reply
  // ====================================================================
  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      packet_op <= node_data[3:2];
    end

    if ((state == RECEIVE) & !node_frame) begin
      case (byte_count)
        3'd1:    packet_addr[15:8]  <= node_data;
        3'd2:    packet_addr[7:0]   <= node_data;
        3'd3:    packet_data[7:0]   <= node_data;
        3'd4:    packet_data[15:8]  <= node_data;
        3'd5:    packet_data[23:16] <= node_data;
        default: packet_data[31:24] <= node_data;
      endcase
    end

    // Local registers
    if ((state == DECIDE) & local_access) begin
      reply_status <= STATUS_ADDR;
      if (packet_addr[7:0] == ADDR_ID) begin
        if (!packet_write) begin
          reply_status <= STATUS_OK;
          packet_data  <= RING_ID;
        end
      end else if (packet_addr[7:0] == ADDR_STATUS) begin
        reply_status <= STATUS_OK;
        if (!packet_write) begin
          packet_data <= {30'd0, main_in_reset_sync, main_reset_seen};
        end
      end
    end

    // Main domain
    if ((state == DECIDE) & !local_access & main_in_reset_sync) begin
      reply_status <= STATUS_RESET;
    end

    if (state == WAIT_ACK) begin
      if (ack_sync) begin
        reply_status <= ack_status;
        if (!packet_write & (ack_status == STATUS_OK)) begin
          packet_data <= ack_rdata;
        end
      end else if (main_in_reset_sync) begin
        reply_status <= STATUS_RESET;
      end
    end
  end

  // ====================================================================
  // Main reset flag
  // ====================================================================
  assign status_clear = (state == DECIDE)
                      & local_access
                      & packet_write
                      & (packet_addr[7:0] == ADDR_STATUS)
                      & packet_data[0];

  // Set by a ring reset too, because the main domain may have been reset
  // while the node could not see it
  always_ff @(posedge ring_clk or negedge ring_rst) begin
    if (!ring_rst) begin
      main_reset_seen <= 1'b1;
    end else if (main_in_reset_sync) begin
      main_reset_seen <= 1'b1;
    end else if (status_clear) begin
      main_reset_seen <= 1'b0;
    end
  end

  // ====================================================================
  // Ring output
  // ====================================================================
  always_comb begin
    case (byte_count)
      3'd0:    reply_byte = {NODE_NUMBER, packet_op, reply_status};
      3'd1:    reply_byte = packet_addr[15:8];
      3'd2:    reply_byte = packet_addr[7:0];
      3'd3:    reply_byte = packet_data[7:0];
      3'd4:    reply_byte = packet_data[15:8];
      3'd5:    reply_byte = packet_data[23:16];
      default: reply_byte = packet_data[31:24];
    endcase
  end

  // Taken bytes leave as idle bytes, and everything else is passed on
  always_ff @(posedge ring_clk or negedge ring_rst) begin
    if (!ring_rst) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else if (state == SEND) begin
      ring_out_data  <= reply_byte;
      ring_out_frame <= (byte_count == 3'd0);
    end else if (take_header | ((state == RECEIVE) & !node_frame)) begin
      ring_out_data  <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= node_data;
      ring_out_frame <= node_frame;
    end
  end

endmodule
