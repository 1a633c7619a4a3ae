// Sample window of one lane: eight one-word slots and the capture of a step's samples.
`include "cle_defs.vh"

module slice_smp_win (
    input  wire                              clk,
    input  wire                              test_mode,
    input  wire                              write,
    input  wire [2:0]                        write_slot,
    input  wire [31:0]                       write_data,
    input  wire                              read,
    input  wire [3:0]                        read_index,    // first sample of the step
    output wire [16*`CLE_MACS_PER_SLICE-1:0] samples        // MAC k at [16k +: 16]
);

    localparam MACS = `CLE_MACS_PER_SLICE;

    wire [255:0] window;                // sample j at [16j +: 16]
    wire         capture_clk;

    // SLOTS
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            wire       gclk;
            reg [31:0] value;

            cle_clock_gate u_gate (
                .clk       (clk),
                .enable    (write & (write_slot == s)),
                .test_mode (test_mode),
                .gclk      (gclk)
            );

            always @(posedge gclk) begin
                value <= write_data;
            end

            assign window[32*s +: 32] = value;
        end
    endgenerate

    // CAPTURE
    cle_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read),
        .test_mode (test_mode),
        .gclk      (capture_clk)
    );

    genvar k;
    generate
        for (k = 0; k < MACS; k = k + 1) begin : g_sample
            wire [3:0] index = read_index + k;
            reg [15:0] value;

            always @(posedge capture_clk) begin
                value <= window[16*index +: 16];
            end

            assign samples[16*k +: 16] = value;
        end
    endgenerate

endmodule
