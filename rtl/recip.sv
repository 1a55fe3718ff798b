// ======================================================================
// recip.sv  Reciprocal of the innovation variance
// ======================================================================

module recip (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [47:0] s_value,
    output logic        done,
    output logic        bad,
    output logic [23:0] recip_x,
    output logic [5:0]  recip_z
);

    // ==================================================================
    // Step counter
    // ==================================================================

    localparam logic [4:0] STEP_GROUPS   = 5'd1;
    localparam logic [4:0] STEP_ZEROS    = 5'd2;
    localparam logic [4:0] STEP_SHIFT    = 5'd3;
    localparam logic [4:0] STEP_SEED     = 5'd4;
    localparam logic [4:0] STEP_FACTOR_1 = 5'd7;
    localparam logic [4:0] STEP_UPDATE_1 = 5'd10;
    localparam logic [4:0] STEP_FACTOR_2 = 5'd13;
    localparam logic [4:0] STEP_UPDATE_2 = 5'd16;

    logic [4:0] step;
    logic       done_q;

    always_ff @(posedge clk or negedge rst) begin
        if (!rst) begin
            step   <= '0;
            done_q <= 1'b0;
        end else begin
            done_q <= (step == STEP_UPDATE_2);
            if (start) begin
                step <= STEP_GROUPS;
            end else if (step == STEP_UPDATE_2) begin
                step <= '0;
            end else if (step != '0) begin
                step <= step + 5'd1;
            end
        end
    end

    assign done = done_q;

    // ==================================================================
    // Normalization
    // ==================================================================

    // The count of leading zeros is split into six byte groups, and the
    // shift into a byte step and a bit step, so that every path into and
    // out of the first stage stays short at the slow corner.
    function automatic logic [2:0] byte_zeros(input logic [7:0] value);
        byte_zeros = 3'd7;
        for (int b = 0; b < 8; b++) begin
            if (value[b]) begin
                byte_zeros = 3'(7 - b);
            end
        end
    endfunction

    logic [47:0] variance;
    logic [5:0]  group_any;
    logic [2:0]  group_zeros [6];
    logic [2:0]  lead_group;
    logic [5:0]  zeros;
    logic        not_positive;
    logic [30:0] coarse;
    logic [23:0] normalized;

    always_ff @(posedge clk) begin
        if (start) begin
            variance <= s_value;
        end
    end

    always_ff @(posedge clk) begin
        if (step == STEP_GROUPS) begin
            not_positive <= variance[47] | (variance == '0);
            for (int g = 0; g < 6; g++) begin
                group_any[g]   <= |variance[8*(5-g) +: 8];
                group_zeros[g] <= byte_zeros(variance[8*(5-g) +: 8]);
            end
        end
    end

    always_comb begin
        lead_group = 3'd5;
        for (int g = 5; g >= 0; g--) begin
            if (group_any[g]) begin
                lead_group = 3'(g);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (step == STEP_ZEROS) begin
            zeros  <= {lead_group, group_zeros[lead_group]};
            coarse <= 31'((variance << {lead_group, 3'd0}) >> 17);
        end
    end

    always_ff @(posedge clk) begin
        if (step == STEP_SHIFT) begin
            normalized <= 24'((coarse << zeros[2:0]) >> 7);
        end
    end

    // ==================================================================
    // Seed table
    // ==================================================================

    logic [23:0] seed;

    recip_seed u_seed (
        .index (normalized[22:15]),
        .seed  (seed)
    );

    // ==================================================================
    // Shared multiplier, two stages
    // ==================================================================

    // The operand registers are loaded by the step that produces the
    // operand, so no select sits in front of the partial products. The
    // second stage adds the rounding constant, and for s x x it forms
    // 2^47 + 2^22 - s x x directly, so the Newton factor needs no adder.
    localparam logic [47:0] ROUND_HALF     = 48'h0000_0040_0000;
    localparam logic [47:0] NEGATED_OFFSET = 48'h8000_0040_0004;

    logic [23:0] operand_a;
    logic [23:0] operand_b;
    logic        operand_negate;
    logic [29:0] partial [4];
    logic        partial_negate;
    logic [47:0] term [4];
    logic [24:0] product;

    always_ff @(posedge clk) begin
        partial_negate <= operand_negate;
        for (int k = 0; k < 4; k++) begin
            partial[k] <= operand_a * operand_b[6*k +: 6];
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            term[k] = ({18'd0, partial[k]} << (6 * k)) ^ {48{partial_negate}};
        end
    end

    always_ff @(posedge clk) begin
        product <= 25'((term[0]
                      + term[1]
                      + term[2]
                      + term[3]
                      + (partial_negate ? NEGATED_OFFSET : ROUND_HALF)) >> 23);
    end

    // ==================================================================
    // Newton steps
    // ==================================================================

    logic [23:0] factor;
    logic        over_one;
    logic [23:0] improved;
    logic [23:0] estimate;

    assign factor   = product[23:0];
    assign over_one = product[24] | (product[23] & (|product[22:0]));
    assign improved = over_one ? 24'h80_0000 : product[23:0];

    always_ff @(posedge clk) begin
        case (step)
            STEP_SEED: begin
                estimate       <= seed;
                operand_a      <= normalized;
                operand_b      <= seed;
                operand_negate <= 1'b1;
            end
            STEP_FACTOR_1,
            STEP_FACTOR_2: begin
                operand_a      <= estimate;
                operand_b      <= factor;
                operand_negate <= 1'b0;
            end
            STEP_UPDATE_1,
            STEP_UPDATE_2: begin
                estimate       <= improved;
                operand_a      <= normalized;
                operand_b      <= improved;
                operand_negate <= 1'b1;
            end
            default: begin
            end
        endcase
    end

    // ==================================================================
    // Outputs
    // ==================================================================

    assign bad     = not_positive;
    assign recip_x = estimate;
    assign recip_z = zeros;

endmodule
