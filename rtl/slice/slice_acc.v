// Filter accumulators and hold registers, drained onto the reduction port in chip order.
`include "cle_defs.vh"

module slice_acc (
    input  wire                              clk,
    input  wire                              rst_n,
    input  wire                              test_mode,
    input  wire                              step,          // a step is in the accumulate stage
    input  wire                              first,
    input  wire                              last,
    input  wire [50*`CLE_MACS_PER_SLICE-1:0] sums,          // MAC k at [50k +: 50], Q 49:25, I 24:0
    output wire                              hold_valid,
    output wire [79:0]                       hold_data      // Q 79:40, I 39:0
);

    localparam MACS = `CLE_MACS_PER_SLICE;

    wire             acc_clk;
    wire             hold_clk;
    reg  [MACS-1:0]  drain;
    wire [80*MACS-1:0] selected;

    cle_clock_gate u_acc_gate (
        .clk       (clk),
        .enable    (step),
        .test_mode (test_mode),
        .gclk      (acc_clk)
    );

    cle_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (step & last),
        .test_mode (test_mode),
        .gclk      (hold_clk)
    );

    // ACCUMULATE
    genvar k;
    generate
        for (k = 0; k < MACS; k = k + 1) begin : g_acc
            wire [24:0] sum_i = sums[50*k +: 25];
            wire [24:0] sum_q = sums[50*k + 25 +: 25];
            wire [39:0] addend_i = {{15{sum_i[24]}}, sum_i};
            wire [39:0] addend_q = {{15{sum_q[24]}}, sum_q};
            wire [39:0] next_i;
            wire [39:0] next_q;
            reg  [39:0] acc_i;
            reg  [39:0] acc_q;
            reg  [79:0] hold;

            assign next_i = first ? addend_i : acc_i + addend_i;
            assign next_q = first ? addend_q : acc_q + addend_q;

            always @(posedge acc_clk or negedge rst_n) begin
                if (!rst_n) begin
                    acc_i <= 40'd0;
                    acc_q <= 40'd0;
                end else begin
                    acc_i <= next_i;
                    acc_q <= next_q;
                end
            end

            always @(posedge hold_clk) begin
                hold <= {next_q, next_i};
            end

            assign selected[80*k +: 80] = {80{drain[k]}} & hold;
        end
    endgenerate

    // DRAIN
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= {MACS{1'b0}};
        end else begin
            drain <= {drain[MACS-2:0], step & last};
        end
    end

    // A new group's last step must not overwrite a hold register that has not left yet.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(step && last && (drain[MACS-2:0] != {(MACS-1){1'b0}})));
        end
    end

    generate
        if (MACS == 3) begin : g_three
            assign hold_data = selected[79:0] | selected[159:80] | selected[239:160];
        end else begin : g_two
            assign hold_data = selected[79:0] | selected[159:80];
        end
    endgenerate

    assign hold_valid = |drain;

endmodule
