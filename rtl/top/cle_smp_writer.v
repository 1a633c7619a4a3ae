// Sample writer: splits the input into the four window streams and writes them to the banks.
module cle_smp_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        smp_valid,
    input  wire [31:0] smp_data,
    output reg         smp_ready,
    output reg         wreq_valid,
    output reg  [2:0]  wreq_bank,
    output reg  [8:0]  wreq_addr,
    output wire [31:0] wreq_wdata,
    input  wire        wreq_grant,
    input  wire [11:0] retain,
    output wire [11:0] committed,
    output wire [2:0]  wbank,
    output wire        whalf,
    output reg         overrun
);

    // INPUT SIDE
    reg [1:0]  phase;      // input word number mod 4
    reg [10:0] fill_row;   // window word being assembled, mod 2048

    wire accept = smp_valid & smp_ready;
    wire row_done = accept & (phase == 2'd3);
    wire [1:0] next_phase = phase + {1'b0, accept};
    wire [10:0] next_fill_row = fill_row + {10'd0, row_done};

    // DRAIN SIDE
    reg [10:0] drain_row;  // oldest window word not yet committed
    reg [1:0]  drain_word; // next stream of drain_row to write
    reg [1:0]  rows_held;  // complete rows not yet committed

    wire row_written = wreq_grant & (drain_word == 2'd3);
    wire [1:0] next_drain_word = drain_word + {1'b0, wreq_grant};
    wire [10:0] next_drain_row = drain_row + {10'd0, row_written};
    wire [1:0] next_rows_held = rows_held + {1'b0, row_done} - {1'b0, row_written};

    // WINDOW RULE
    // Ready for the next cycle is computed from the current retain input, so a
    // new R takes effect one cycle late.
    wire [11:0] window_distance = {next_fill_row, 1'b1} - retain;
    wire window_open = (window_distance < 12'd2048);
    wire row_start = (next_phase == 2'd0);
    wire next_ready = ~row_start | (window_open & (next_rows_held != 2'd2));
    wire next_window_block = row_start & ~window_open;

    reg window_block;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
            drain_row <= 11'd0;
            drain_word <= 2'd0;
            rows_held <= 2'd0;
            smp_ready <= 1'b0;
            window_block <= 1'b0;
            overrun <= 1'b0;
        end else begin
            phase <= next_phase;
            drain_row <= next_drain_row;
            drain_word <= next_drain_word;
            rows_held <= next_rows_held;
            smp_ready <= next_ready;
            window_block <= next_window_block;
            overrun <= smp_valid & window_block;
        end
    end

    // FILL ROW
    // Gated registers with a reset keep their gate open in reset, so that they
    // clear at a clock edge even where the synchronized reset is low from
    // power-up and never falls.
    wire fill_clk;

    cle_clock_gate u_fill_gate (
        .clk       (clk),
        .enable    (row_done | ~rst_n),
        .test_mode (test_mode),
        .gclk      (fill_clk)
    );

    always @(posedge fill_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_row <= 11'd0;
        end else begin
            fill_row <= fill_row + 11'd1;
        end
    end

    // BUFFER
    // Two rows of four stream words. Input word 4i+q fills half q[1] of
    // streams q[0] (antenna 0) and 2+q[0] (antenna 1).
    wire [255:0] buffer_data;

    wire [3:0] antenna0_half = {fill_row[0], 1'b0, phase[0], phase[1]};
    wire [3:0] antenna1_half = {fill_row[0], 1'b1, phase[0], phase[1]};

    genvar half;

    generate
        for (half = 0; half < 16; half = half + 1) begin : g_buffer
            wire       sample_clk;
            reg [15:0] sample;

            cle_clock_gate u_gate (
                .clk       (clk),
                .enable    (accept & ((antenna0_half == half) | (antenna1_half == half))),
                .test_mode (test_mode),
                .gclk      (sample_clk)
            );

            always @(posedge sample_clk) begin
                if (antenna0_half == half) begin
                    sample <= smp_data[15:0];
                end else begin
                    sample <= smp_data[31:16];
                end
            end

            assign buffer_data[16*half +: 16] = sample;
        end
    endgenerate

    // WRITE REQUEST
    // Stream t of window word i goes to bank (i[4:2] + 2t) mod 8, row {t, i[9:5], i[1:0]}.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wreq_valid <= 1'b0;
            wreq_bank <= 3'd0;
            wreq_addr <= 9'd0;
        end else begin
            wreq_valid <= (next_rows_held != 2'd0);
            wreq_bank <= next_drain_row[4:2] + {next_drain_word, 1'b0};
            wreq_addr <= {next_drain_word, next_drain_row[9:5], next_drain_row[1:0]};
        end
    end

    assign wreq_wdata = buffer_data[32*{drain_row[0], drain_word} +: 32];

    // STATUS
    assign committed = {drain_row, 1'b0};
    assign wbank = wreq_bank;
    assign whalf = (rows_held == 2'd2) | ((rows_held == 2'd1) & (drain_word == 2'd0));

endmodule
