// Downlink Gold code generator, one chip per step.
module cle_scramble_gen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [17:0] scr_init,
    input  wire        restart,
    input  wire        step,
    input  wire        frame_last,   // the chip of this step is the last of the frame
    output wire        scr_i,        // 1 for a -1 chip
    output wire        scr_q
);

    reg [17:0] x;   // bit k holds x(i + k)
    reg [17:0] y;   // bit k holds y(i + k)

    wire x_next = x[7] ^ x[0];
    wire y_next = y[10] ^ y[7] ^ y[5] ^ y[0];

    // Q is z(i + 131072), taken from the present states by the shifted-sequence masks.
    wire x_shift = x[4] ^ x[6] ^ x[15];
    wire y_shift = y[5] ^ y[6] ^ y[8] ^ y[9] ^ y[10] ^ y[11] ^ y[12] ^ y[13] ^ y[14] ^ y[15];

    assign scr_i = x[0] ^ y[0];
    assign scr_q = x_shift ^ y_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x <= 18'h00001;
            y <= 18'h3ffff;
        end else if (restart || (step && frame_last)) begin
            x <= scr_init;
            y <= 18'h3ffff;
        end else if (step) begin
            x <= {x_next, x[17:1]};
            y <= {y_next, y[17:1]};
        end
    end

endmodule
