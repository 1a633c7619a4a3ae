// Four-state reset check: no control output of cle_top is unknown after reset.
`timescale 1ns/1ps

module xprop_tb;

    // CLOCKS
    // Core, symbol and ring periods of the specification. The cycle count
    // after release can be raised with +cycles=N (core cycles).
    reg clk_core = 1'b0;
    reg clk_sym = 1'b0;
    reg clk_ring = 1'b0;

    always #4.2553 clk_core = ~clk_core;
    always #8.138 clk_sym = ~clk_sym;
    always #16.276 clk_ring = ~clk_ring;

    // INPUTS
    reg         rst_core_n = 1'b1;
    reg         rst_sym_n = 1'b1;
    reg         rst_ring_n = 1'b1;
    reg         op_valid = 1'b0;
    reg  [63:0] op_data = 64'd0;
    reg         smp_valid = 1'b0;
    reg  [31:0] smp_data = 32'd0;
    reg         sym_ready = 1'b1;
    reg         ring_in_valid = 1'b0;
    reg         ring_in_sop = 1'b0;
    reg  [15:0] ring_in_data = 16'd0;
    reg         ring_out_ready = 1'b1;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;
    reg  [17:0] scan_in = 18'd0;

    wire        op_ready;
    wire        op_idle;
    wire        smp_ready;
    wire        sym_valid;
    wire [31:0] sym_data;
    wire        ring_in_ready;
    wire        ring_out_valid;
    wire        ring_out_sop;
    wire [15:0] ring_out_data;
    wire [17:0] scan_out;

    cle_top dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_sym        (clk_sym),
        .rst_sym_n      (rst_sym_n),
        .clk_ring       (clk_ring),
        .rst_ring_n     (rst_ring_n),
        .op_valid       (op_valid),
        .op_ready       (op_ready),
        .op_data        (op_data),
        .op_idle        (op_idle),
        .smp_valid      (smp_valid),
        .smp_ready      (smp_ready),
        .smp_data       (smp_data),
        .sym_valid      (sym_valid),
        .sym_ready      (sym_ready),
        .sym_data       (sym_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_sop    (ring_in_sop),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Data inputs change on the falling edge with known values, so that an
    // unknown output can only come from the design.
    always @(negedge clk_core) begin
        op_data <= {$urandom, $urandom};
        smp_data <= $urandom;
    end

    always @(negedge clk_ring) begin
        ring_in_data <= $urandom;
    end

    // CHECKS
    // Each output is sampled just before its own clock's rising edge while
    // checking is on.
    reg checking = 1'b0;
    integer errors = 0;
    integer samples = 0;

    task automatic sample(input [8*16-1:0] name, input value);
        begin
            samples = samples + 1;
            if ($isunknown(value)) begin
                errors = errors + 1;
                if (errors <= 20) begin
                    $display("xprop: %0s unknown at %0t ns", name, $time);
                end
            end
        end
    endtask

    always @(posedge clk_core) begin
        if (checking) begin
            sample("op_ready", op_ready);
            sample("op_idle", op_idle);
            sample("smp_ready", smp_ready);
        end
    end

    always @(posedge clk_sym) begin
        if (checking) begin
            sample("sym_valid", sym_valid);
        end
    end

    always @(posedge clk_ring) begin
        if (checking) begin
            sample("ring_in_ready", ring_in_ready);
            sample("ring_out_valid", ring_out_valid);
            sample("ring_out_sop", ring_out_sop);
        end
    end

    // SEQUENCE
    // The registers start unknown. All three resets fall at 1 ns, before the
    // first clock edge, so that the falling edge reaches every asynchronous
    // reset. They are held for four ring cycles and released apart, each on
    // its own clock.
    integer cycles;
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 400;
        end
        #1;
        rst_core_n = 1'b0;
        rst_sym_n = 1'b0;
        rst_ring_n = 1'b0;
        repeat (4) @(posedge clk_ring);
        checking = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;
        @(negedge clk_sym);
        rst_sym_n = 1'b1;
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        repeat (cycles) @(posedge clk_core);
        checking = 1'b0;

        if (samples == 0 || errors != 0) begin
            $display("xprop: %0d unknown samples of %0d", errors, samples);
            $display("xprop: FAIL");
            $error("xprop: control outputs unknown or not sampled");
        end else begin
            $display("xprop: %0d samples of seven control outputs, none unknown", samples);
            $display("xprop: PASS");
        end
        $finish;
    end

endmodule
