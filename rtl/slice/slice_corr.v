// Despread correlator of one lane: five local code channels with symbol hold registers.
module slice_corr (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        chip_valid,
    input  wire [31:0] chip,            // Q 31:16, I 15:0
    input  wire        scr_i,
    input  wire        scr_q,
    input  wire [4:0]  ovsf,
    input  wire [4:0]  close,
    input  wire [4:0]  cen,
    input  wire [4:0]  restart,         // the sum starts again with this chip
    input  wire [19:0] sym_shift,       // channel c at [4c +: 4]
    input  wire [2:0]  drain_ch,
    output wire [31:0] symbol           // hold register of drain_ch
);

    wire signed [17:0] chip_i = {{2{chip[15]}}, chip[15:0]};
    wire signed [17:0] chip_q = {{2{chip[31]}}, chip[31:16]};
    wire               despread_clk;
    wire               acc_clk;
    wire               fresh_clk;

    reg                despread_valid;
    reg  signed [17:0] z_i;
    reg  signed [17:0] z_q;
    reg         [4:0]  z_ovsf;
    reg         [4:0]  z_close;
    reg         [4:0]  z_cen;
    reg         [4:0]  z_restart;
    reg         [4:0]  fresh;           // the accumulator restarts with the next chip
    reg         [4:0]  round;           // the hold register takes the closed sum
    wire        [159:0] holds;

    // DESPREAD
    // A chip saturated to -32768 on both rails gives +65536, so the sum takes 18 bits.
    wire signed [17:0] scr_term_ii = scr_i ? -chip_i : chip_i;
    wire signed [17:0] scr_term_qq = scr_q ? -chip_q : chip_q;
    wire signed [17:0] scr_term_iq = scr_i ? -chip_q : chip_q;
    wire signed [17:0] scr_term_qi = scr_q ? -chip_i : chip_i;

    cle_clock_gate u_despread_gate (
        .clk       (clk),
        .enable    (chip_valid),
        .test_mode (test_mode),
        .gclk      (despread_clk)
    );

    always @(posedge despread_clk) begin
        z_i <= scr_term_ii + scr_term_qq;
        z_q <= scr_term_iq - scr_term_qi;
        z_ovsf <= ovsf;
        z_close <= close;
        z_cen <= cen;
        z_restart <= restart;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            despread_valid <= 1'b0;
        end else begin
            despread_valid <= chip_valid;
        end
    end

    // ACCUMULATE
    cle_clock_gate u_acc_gate (
        .clk       (clk),
        .enable    (despread_valid),
        .test_mode (test_mode),
        .gclk      (acc_clk)
    );

    // Every sum restarts with the first chip after reset. The accumulators sit on a gated clock
    // and keep their power-up value where the synchronized reset is low from the start and never falls.
    // The gate of fresh opens in reset for the same case, so that fresh is set at a clock edge.
    cle_clock_gate u_fresh_gate (
        .clk       (clk),
        .enable    (despread_valid | ~rst_n),
        .test_mode (test_mode),
        .gclk      (fresh_clk)
    );

    always @(posedge fresh_clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= 5'b11111;
        end else begin
            fresh <= z_close & z_cen;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round <= 5'd0;
        end else begin
            round <= {5{despread_valid}} & z_close & z_cen;
        end
    end

    genvar c;
    generate
        for (c = 0; c < 5; c = c + 1) begin : g_channel
            reg         [26:0] acc_i;
            reg         [26:0] acc_q;
            wire        [26:0] term_i = {{9{z_i[17]}}, z_i};
            wire        [26:0] term_q = {{9{z_q[17]}}, z_q};
            wire        [26:0] flip = {27{z_ovsf[c]}};
            wire               start = fresh[c] | z_restart[c];
            wire        [26:0] base_i = start ? 27'd0 : acc_i;
            wire        [26:0] base_q = start ? 27'd0 : acc_q;
            wire        [3:0]  shift = sym_shift[4*c +: 4];
            wire               hold_clk;
            reg         [31:0] hold;

            always @(posedge acc_clk or negedge rst_n) begin
                if (!rst_n) begin
                    acc_i <= 27'd0;
                    acc_q <= 27'd0;
                end else if (!z_cen[c]) begin
                    acc_i <= 27'd0;
                    acc_q <= 27'd0;
                end else begin
                    acc_i <= base_i + (term_i ^ flip) + {26'd0, z_ovsf[c]};
                    acc_q <= base_q + (term_q ^ flip) + {26'd0, z_ovsf[c]};
                end
            end

            // ROUND AND SATURATE
            cle_clock_gate u_hold_gate (
                .clk       (clk),
                .enable    (round[c]),
                .test_mode (test_mode),
                .gclk      (hold_clk)
            );

            always @(posedge hold_clk) begin
                hold[15:0] <= round_saturate(acc_i, shift);
                hold[31:16] <= round_saturate(acc_q, shift);
            end

            assign holds[32*c +: 32] = hold;
        end
    endgenerate

    // Only the 16 bits below the cut and the rounding bit are shifted. The sum fits 16 bits
    // when every bit from 15 + shift up equals the sign; 0x7fff is not rounded up.
    function [15:0] round_saturate;
        input [26:0] value;
        input [3:0]  shift;
        reg   [32:0] extended;
        reg   [16:0] window;
        reg   [11:0] checked;
        reg          fits;
        reg          round_up;
        begin
            extended = {{5{value[26]}}, value, 1'b0};
            window = extended[{1'b0, shift} +: 17];
            checked = {12{1'b1}} << shift;
            fits = ~|((value[26:15] ^ {12{value[26]}}) & checked);
            round_up = window[0] & (window[16:1] != 16'h7fff);
            if (fits) begin
                round_saturate = window[16:1] + {15'd0, round_up};
            end else begin
                round_saturate = {value[26], {15{~value[26]}}};
            end
        end
    endfunction

    // DRAIN
    reg [31:0] drained;

    always @* begin
        case (drain_ch)
            3'd0:    drained = holds[31:0];
            3'd1:    drained = holds[63:32];
            3'd2:    drained = holds[95:64];
            3'd3:    drained = holds[127:96];
            3'd4:    drained = holds[159:128];
            default: drained = 32'd0;
        endcase
    end

    assign symbol = drained;

endmodule
