// Complex multiplier of one filter step: 8-bit I/Q sample by 16-bit I/Q tap.
module slice_mac (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        enable,          // a step is in the product or sum stage
    input  wire [31:0] tap,             // Q 31:16, I 15:0
    input  wire [15:0] sample,          // Q 15:8, I 7:0
    output reg  [24:0] sum_i,
    output reg  [24:0] sum_q
);

    wire signed [7:0]  sample_i = sample[7:0];
    wire signed [7:0]  sample_q = sample[15:8];
    wire signed [15:0] tap_i = tap[15:0];
    wire signed [15:0] tap_q = tap[31:16];
    wire               gclk;

    reg signed [23:0] product_ii;
    reg signed [23:0] product_qq;
    reg signed [23:0] product_iq;
    reg signed [23:0] product_qi;

    cle_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .test_mode (test_mode),
        .gclk      (gclk)
    );

    // PRODUCTS
    always @(posedge gclk) begin
        product_ii <= sample_i * tap_i;
        product_qq <= sample_q * tap_q;
        product_iq <= sample_i * tap_q;
        product_qi <= sample_q * tap_i;
    end

    // COMPLEX SUM
    always @(posedge gclk) begin
        sum_i <= {product_ii[23], product_ii} - {product_qq[23], product_qq};
        sum_q <= {product_iq[23], product_iq} + {product_qi[23], product_qi};
    end

endmodule
