// OVSF chips, symbol closes and issue-time close count of the 20 code channels.
`include "cle_defs.vh"

module cle_chan_gen (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [19:0]  ch_en,
    input  wire [79:0]  ch_sf,        // L of channel g at [4g +: 4]
    input  wire [179:0] ch_code,      // code number of channel g at [9g +: 9]

    input  wire         restart,      // both position counters to frame position 0
    input  wire         step,         // the chip at the present position is delivered
    output wire [19:0]  ovsf,         // 1 for a -1 chip
    output wire [19:0]  close,
    output wire [19:0]  cen,
    output reg  [19:0]  restart_sum,  // the next chip starts the channel's sum
    output wire         frame_last,

    input  wire         issue_advance, // a filter group of MACS chips is issued
    output reg  [4:0]   issue_closes,  // symbols that close on the next group's chips
    output reg          issue_ready
);

    localparam MACS = `CLE_MACS_PER_SLICE;
    localparam [15:0] FRAME_LAST = 16'd38399;
    localparam [15:0] FRAME_CHIPS = 16'd38400;
    localparam [15:0] GROUP_CHIPS = MACS;

    reg [15:0] chip_pos;
    reg [15:0] issue_pos;

    // POSITION COUNTERS
    wire [15:0] issue_sum = issue_pos + GROUP_CHIPS;

    assign frame_last = (chip_pos == FRAME_LAST);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_pos  <= 16'd0;
            issue_pos <= 16'd0;
        end else begin
            if (restart || (step && frame_last)) begin
                chip_pos <= 16'd0;
            end else if (step) begin
                chip_pos <= chip_pos + 16'd1;
            end
            if (restart) begin
                issue_pos <= 16'd0;
            end else if (issue_advance) begin
                if (issue_sum >= FRAME_CHIPS) begin
                    issue_pos <= issue_sum - FRAME_CHIPS;
                end else begin
                    issue_pos <= issue_sum;
                end
            end
        end
    end

    // SUM RESTARTS
    // CODE and a disabled channel hold the flag until the channel's next chip, so
    // enabling restarts the sum even where no chip passed while it was disabled.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_sum <= {20{1'b1}};
        end else begin
            restart_sum <= {20{restart}} | ~ch_en | (restart_sum & ~{20{step}});
        end
    end

    // SYMBOL BOUNDARIES
    // Entry e is set when the low e + 2 bits of the position are all ones. The
    // frame length is a multiple of 512, so the low nine bits never see the wrap.
    wire [7:0] chip_ones;
    wire [7:0] issue_ones [0:MACS-1];
    wire [8:0] issue_low  [0:MACS-1];

    genvar k;
    genvar j;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_chip_ones
            assign chip_ones[k] = &chip_pos[k+1:0];
        end

        for (j = 0; j < MACS; j = j + 1) begin : g_issue_chip
            localparam [8:0] OFFSET = j;
            assign issue_low[j] = issue_pos[8:0] + OFFSET;
            for (k = 0; k < 8; k = k + 1) begin : g_issue_ones
                assign issue_ones[j][k] = &issue_low[j][k+1:0];
            end
        end
    endgenerate

    // CHANNELS
    // L is taken as L - 2 modulo 8, which covers the legal range 2 to 9.
    wire [19:0] issue_hit;
    wire [8:0]  chip_reversed;

    generate
        for (k = 0; k < 9; k = k + 1) begin : g_reverse
            assign chip_reversed[k] = chip_pos[8-k];
        end
    endgenerate

    genvar g;
    generate
        for (g = 0; g < 20; g = g + 1) begin : g_channel
            wire [3:0] length  = ch_sf[4*g +: 4] - 4'd2;
            wire [2:0] entry   = length[2:0];
            wire [8:0] code    = ch_code[9*g +: 9];
            wire [8:0] aligned = code << (~entry);
            wire [MACS-1:0] hits;

            // Code bit m pairs with position bit L - 1 - m.
            assign ovsf[g]  = ^(aligned & chip_reversed);
            assign close[g] = ch_en[g] && chip_ones[entry];
            assign cen[g]   = ch_en[g];

            for (j = 0; j < MACS; j = j + 1) begin : g_hit
                assign hits[j] = issue_ones[j][entry];
            end
            assign issue_hit[g] = ch_en[g] && (|hits);
        end
    endgenerate

    // ISSUE-TIME CLOSE COUNT
    // A group of at most three chips holds at most one chip with (i + 1) mod 4 = 0,
    // so the channels hit by any of its chips are counted once each.
    reg [4:0] hit_count;
    integer   n;

    always @(*) begin
        hit_count = 5'd0;
        for (n = 0; n < 20; n = n + 1) begin
            hit_count = hit_count + {4'd0, issue_hit[n]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_closes <= 5'd0;
            issue_ready  <= 1'b0;
        end else begin
            issue_closes <= hit_count;
            issue_ready  <= !(restart || issue_advance);
        end
    end

endmodule
