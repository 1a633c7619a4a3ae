// Byte permute across the four lanes, with capture registers shared with the symbol FIFO.
module cle_permute (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   in_valid,
    input  wire [127:0] in_data,
    input  wire         in_perm,
    input  wire         in_pattern,
    input  wire [127:0] pat,
    input  wire         test_mode,
    output reg  [3:0]   cap_valid,
    output wire [127:0] cap_data,
    output reg  [3:0]   out_valid,
    output reg  [127:0] out_data
);

    // CAPTURE (END OF X)
    reg cap_perm;
    reg cap_pattern;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_valid <= 4'b0000;
            cap_perm <= 1'b0;
            cap_pattern <= 1'b0;
        end else begin
            cap_valid <= in_valid;
            cap_perm <= in_perm & (|in_valid);
            cap_pattern <= in_pattern;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_capture
            wire lane_clk;
            reg  [31:0] lane_data;

            cle_clock_gate u_gate (
                .clk       (clk),
                .enable    (in_valid[lane]),
                .test_mode (test_mode),
                .gclk      (lane_clk)
            );

            always @(posedge lane_clk) begin
                lane_data <= in_data[32*lane +: 32];
            end

            assign cap_data[32*lane +: 32] = lane_data;
        end
    endgenerate

    // PERMUTE (END OF X + 1)
    // Vector byte j sits at bits 8j of the lane-ordered word.
    wire [63:0] order = cap_pattern ? pat[127:64] : pat[63:0];
    wire [127:0] permuted;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 16; byte_index = byte_index + 1) begin : g_byte
            assign permuted[8*byte_index +: 8] = cap_data[8*order[4*byte_index +: 4] +: 8];
        end
    endgenerate

    wire permute_clk;

    cle_clock_gate u_permute_gate (
        .clk       (clk),
        .enable    (cap_perm),
        .test_mode (test_mode),
        .gclk      (permute_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 4'b0000;
        end else begin
            out_valid <= cap_perm ? cap_valid : 4'b0000;
        end
    end

    always @(posedge permute_clk) begin
        out_data <= permuted;
    end

endmodule
