// Lane slice partition: one 32-bit lane of the vector engine.
`include "cle_defs.vh"

module cle_slice (
    input  wire              clk_core,
    input  wire              rst_core_n,

    input  wire              issue_valid,
    input  wire [`UOP_W-1:0] issue_uop,

    input  wire              cfg_in_valid,
    input  wire [15:0]       cfg_in_data,
    output wire              cfg_out_valid,
    output wire [15:0]       cfg_out_data,

    output wire              bank_req_valid,
    output wire              bank_req_write,
    output wire [2:0]        bank_req_bank,
    output wire [8:0]        bank_req_addr,
    output wire [31:0]       bank_req_wdata,
    input  wire              bank_rsp_valid,
    input  wire [31:0]       bank_rsp_rdata,

    output wire              perm_out_valid,
    output wire [31:0]       perm_out_data,
    input  wire              perm_in_valid,
    input  wire [31:0]       perm_in_data,

    output wire              red_out_valid,
    output wire [79:0]       red_out_data,
    input  wire              red_in_valid,
    input  wire [31:0]       red_in_data,

    input  wire              scan_en,
    input  wire              test_mode,
    input  wire [3:0]        scan_in,
    output wire [3:0]        scan_out
);

    localparam MACS = `CLE_MACS_PER_SLICE;

    // Scan chains are stitched in the layout.
    assign scan_out = 4'd0;

    // CONTROL
    wire [2:0]         read_addr_a;
    wire [2:0]         read_addr_b;
    wire [31:0]        read_data_a;
    wire [31:0]        read_data_b;
    wire               issue_write;
    wire [2:0]         issue_write_addr;
    wire [31:0]        issue_write_data;
    wire               tap_load;
    wire [2:0]         tap_load_addr;
    wire               bank_load;
    wire [2:0]         bank_load_addr;
    wire [31:0]        load_data;
    wire               alu_valid;
    wire               shift_valid;
    wire [2:0]         alu_func;
    wire [1:0]         alu_width;
    wire               alu_sat;
    wire [4:0]         alu_amount;
    wire [2:0]         alu_dest;
    wire               alu_write;
    wire [2:0]         alu_write_addr;
    wire [31:0]        alu_write_data;
    wire               tap_enable;
    wire               tap_write;
    wire               tap_read;
    wire [7:0]         tap_addr;
    wire [31:0]        tap_wdata;
    wire [31:0]        tap_rdata;
    wire [31:0]        tap;
    wire               window_write;
    wire [2:0]         window_slot;
    wire               window_read;
    wire [3:0]         window_index;
    wire [16*MACS-1:0] samples;
    wire               mac_enable;
    wire [50*MACS-1:0] sums;
    wire               acc_step;
    wire               acc_first;
    wire               acc_last;
    wire               hold_valid;
    wire [79:0]        hold_data;
    wire               chip_valid;
    wire [31:0]        chip;
    wire               scr_i;
    wire               scr_q;
    wire [4:0]         ovsf;
    wire [4:0]         close;
    wire [4:0]         cen;
    wire [4:0]         restart;
    wire [2:0]         drain_ch;
    wire [19:0]        sym_shift;
    wire [31:0]        symbol;

    slice_ctrl u_ctrl (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .test_mode        (test_mode),
        .issue_valid      (issue_valid),
        .issue_uop        (issue_uop),
        .cfg_in_valid     (cfg_in_valid),
        .cfg_in_data      (cfg_in_data),
        .cfg_out_valid    (cfg_out_valid),
        .cfg_out_data     (cfg_out_data),
        .bank_req_valid   (bank_req_valid),
        .bank_req_write   (bank_req_write),
        .bank_req_bank    (bank_req_bank),
        .bank_req_addr    (bank_req_addr),
        .bank_req_wdata   (bank_req_wdata),
        .bank_rsp_valid   (bank_rsp_valid),
        .bank_rsp_rdata   (bank_rsp_rdata),
        .perm_out_valid   (perm_out_valid),
        .perm_out_data    (perm_out_data),
        .perm_in_valid    (perm_in_valid),
        .perm_in_data     (perm_in_data),
        .red_out_valid    (red_out_valid),
        .red_out_data     (red_out_data),
        .red_in_valid     (red_in_valid),
        .red_in_data      (red_in_data),
        .read_addr_a      (read_addr_a),
        .read_addr_b      (read_addr_b),
        .read_data_a      (read_data_a),
        .issue_write      (issue_write),
        .issue_write_addr (issue_write_addr),
        .issue_write_data (issue_write_data),
        .tap_load         (tap_load),
        .tap_load_addr    (tap_load_addr),
        .bank_load        (bank_load),
        .bank_load_addr   (bank_load_addr),
        .load_data        (load_data),
        .alu_valid        (alu_valid),
        .shift_valid      (shift_valid),
        .alu_func         (alu_func),
        .alu_width        (alu_width),
        .alu_sat          (alu_sat),
        .alu_amount       (alu_amount),
        .alu_dest         (alu_dest),
        .tap_enable       (tap_enable),
        .tap_write        (tap_write),
        .tap_read         (tap_read),
        .tap_addr         (tap_addr),
        .tap_wdata        (tap_wdata),
        .tap_rdata        (tap_rdata),
        .tap              (tap),
        .window_write     (window_write),
        .window_slot      (window_slot),
        .window_read      (window_read),
        .window_index     (window_index),
        .mac_enable       (mac_enable),
        .acc_step         (acc_step),
        .acc_first        (acc_first),
        .acc_last         (acc_last),
        .hold_valid       (hold_valid),
        .hold_data        (hold_data),
        .chip_valid       (chip_valid),
        .chip             (chip),
        .scr_i            (scr_i),
        .scr_q            (scr_q),
        .ovsf             (ovsf),
        .close            (close),
        .cen              (cen),
        .restart          (restart),
        .drain_ch         (drain_ch),
        .sym_shift        (sym_shift),
        .symbol           (symbol)
    );

    // VECTOR REGISTERS
    slice_vrf u_vrf (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .test_mode    (test_mode),
        .write_enable ({bank_load, tap_load, alu_write, issue_write}),
        .write_addr   ({bank_load_addr, tap_load_addr, alu_write_addr, issue_write_addr}),
        .write_data   ({load_data, tap, alu_write_data, issue_write_data}),
        .read_addr_a  (read_addr_a),
        .read_addr_b  (read_addr_b),
        .read_data_a  (read_data_a),
        .read_data_b  (read_data_b)
    );

    // ALU AND SHIFTER
    slice_alu u_alu (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .test_mode    (test_mode),
        .alu_valid    (alu_valid),
        .shift_valid  (shift_valid),
        .func         (alu_func),
        .width        (alu_width),
        .sat          (alu_sat),
        .amount       (alu_amount),
        .dest         (alu_dest),
        .operand_a    (read_data_a),
        .operand_b    (read_data_b),
        .write_enable (alu_write),
        .write_addr   (alu_write_addr),
        .write_data   (alu_write_data)
    );

    // TAP MEMORY
    slice_tap_ram u_tap_ram (
        .clk   (clk_core),
        .enable (tap_enable),
        .write (tap_write),
        .read  (tap_read),
        .addr  (tap_addr),
        .wdata (tap_wdata),
        .rdata (tap_rdata)
    );

    // FILTER
    slice_smp_win u_smp_win (
        .clk        (clk_core),
        .test_mode  (test_mode),
        .write      (window_write),
        .write_slot (window_slot),
        .write_data (load_data),
        .read       (window_read),
        .read_index (window_index),
        .samples    (samples)
    );

    genvar k;
    generate
        for (k = 0; k < MACS; k = k + 1) begin : g_mac
            slice_mac u_mac (
                .clk       (clk_core),
                .test_mode (test_mode),
                .enable    (mac_enable),
                .tap       (tap),
                .sample    (samples[16*k +: 16]),
                .sum_i     (sums[50*k +: 25]),
                .sum_q     (sums[50*k + 25 +: 25])
            );
        end
    endgenerate

    slice_acc u_acc (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .step       (acc_step),
        .first      (acc_first),
        .last       (acc_last),
        .sums       (sums),
        .hold_valid (hold_valid),
        .hold_data  (hold_data)
    );

    // CORRELATOR
    slice_corr u_corr (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .chip_valid (chip_valid),
        .chip       (chip),
        .scr_i      (scr_i),
        .scr_q      (scr_q),
        .ovsf       (ovsf),
        .close      (close),
        .cen        (cen),
        .restart    (restart),
        .sym_shift  (sym_shift),
        .drain_ch   (drain_ch),
        .symbol     (symbol)
    );

endmodule
