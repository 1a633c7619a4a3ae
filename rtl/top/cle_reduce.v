// Cross-lane reduction: exact sum of the four partial sums, then rounding and clipping.
module cle_reduce (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   in_valid,
    input  wire [319:0] in_data,
    input  wire [1:0]   in_mode,
    input  wire [5:0]   red_shift,
    input  wire         test_mode,
    output reg          out_valid,
    output reg  [1:0]   out_mode,
    output reg  [31:0]  out_data
);

    // INPUT REGISTERS (END OF X)
    wire take = &in_valid;
    wire input_clk;
    reg  input_valid;
    reg  [319:0] input_data;
    reg  [1:0]   input_mode;

    always @(posedge clk) begin
        if (rst_n) begin
            assert ((in_valid == 4'b0000) || (in_valid == 4'b1111));
        end
    end

    cle_clock_gate u_input_gate (
        .clk       (clk),
        .enable    (take),
        .test_mode (test_mode),
        .gclk      (input_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= take;
        end
    end

    always @(posedge input_clk) begin
        input_data <= in_data;
        input_mode <= in_mode;
    end

    // SUM (END OF X + 1)
    // Shifts of 42 and more all give zero, so the shift is clipped at 42 to
    // keep the rounding term inside the 43-bit sum. The rounding term is
    // added with the partial sums.
    wire [5:0] clipped_shift = (red_shift > 6'd42) ? 6'd42 : red_shift;
    wire [5:0] shift = (input_mode == 2'd0) ? clipped_shift : 6'd0;
    wire [42:0] round_term = (shift == 6'd0) ? 43'd0 : (43'd1 << (shift - 6'd1));

    wire [42:0] lane0_i = {{3{input_data[39]}}, input_data[39:0]};
    wire [42:0] lane1_i = {{3{input_data[119]}}, input_data[119:80]};
    wire [42:0] lane2_i = {{3{input_data[199]}}, input_data[199:160]};
    wire [42:0] lane3_i = {{3{input_data[279]}}, input_data[279:240]};
    wire [42:0] lane0_q = {{3{input_data[79]}}, input_data[79:40]};
    wire [42:0] lane1_q = {{3{input_data[159]}}, input_data[159:120]};
    wire [42:0] lane2_q = {{3{input_data[239]}}, input_data[239:200]};
    wire [42:0] lane3_q = {{3{input_data[319]}}, input_data[319:280]};

    wire sum_clk;
    reg  sum_valid;
    reg  signed [42:0] sum_i;
    reg  signed [42:0] sum_q;
    reg  [5:0]  sum_shift;
    reg  [1:0]  sum_mode;

    cle_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (input_valid),
        .test_mode (test_mode),
        .gclk      (sum_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= input_valid;
        end
    end

    always @(posedge sum_clk) begin
        sum_i <= lane0_i + lane1_i + lane2_i + lane3_i + round_term;
        sum_q <= lane0_q + lane1_q + lane2_q + lane3_q + round_term;
        sum_shift <= shift;
        sum_mode <= input_mode;
    end

    // ROUND AND CLIP (END OF X + 2)
    wire signed [42:0] shifted_i = sum_i >>> sum_shift;
    wire signed [42:0] shifted_q = sum_q >>> sum_shift;

    wire fits_i = (shifted_i[42:15] == {28{shifted_i[42]}});
    wire fits_q = (shifted_q[42:15] == {28{shifted_q[42]}});
    wire [15:0] clipped_i = fits_i ? shifted_i[15:0] : {shifted_i[42], {15{~shifted_i[42]}}};
    wire [15:0] clipped_q = fits_q ? shifted_q[15:0] : {shifted_q[42], {15{~shifted_q[42]}}};

    wire output_clk;

    cle_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (sum_valid),
        .test_mode (test_mode),
        .gclk      (output_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= sum_valid;
        end
    end

    // Mode 2 and the reserved mode 3 give the wrapped 32-bit sum of I.
    always @(posedge output_clk) begin
        out_mode <= sum_mode;
        out_data <= sum_mode[1] ? sum_i[31:0] : {clipped_q, clipped_i};
    end

endmodule
