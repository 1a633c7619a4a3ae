// Tinian-CLE top level: slices, banks, control and crossings.
`include "cle_defs.vh"

module cle_top (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_sym,
    input  wire        rst_sym_n,
    input  wire        clk_ring,
    input  wire        rst_ring_n,

    input  wire        op_valid,
    output wire        op_ready,
    input  wire [63:0] op_data,
    output wire        op_idle,

    input  wire        smp_valid,
    output wire        smp_ready,
    input  wire [31:0] smp_data,

    output wire        sym_valid,
    input  wire        sym_ready,
    output wire [31:0] sym_data,

    input  wire        ring_in_valid,
    output wire        ring_in_ready,
    input  wire        ring_in_sop,
    input  wire [15:0] ring_in_data,
    output wire        ring_out_valid,
    input  wire        ring_out_ready,
    output wire        ring_out_sop,
    output wire [15:0] ring_out_data,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    // RESETS
    wire core_rst_n;
    wire sym_rst_n;
    wire ring_rst_n;

    cle_reset_sync u_rst_core (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    cle_reset_sync u_rst_sym (
        .clk        (clk_sym),
        .rst_n      (rst_sym_n),
        .test_mode  (test_mode),
        .rst_sync_n (sym_rst_n)
    );

    cle_reset_sync u_rst_ring (
        .clk        (clk_ring),
        .rst_n      (rst_ring_n),
        .test_mode  (test_mode),
        .rst_sync_n (ring_rst_n)
    );

    // Chains are stitched in the layout.
    wire [15:0] slice_scan_out;

    assign scan_out = 20'd0;

    // NETS
    wire [3:0]          issue_valid;
    wire [4*`UOP_W-1:0] issue_uop;
    wire [4:0]          seg_valid;
    wire [79:0]         seg_data;

    wire [3:0]          sreq_valid;
    wire [3:0]          sreq_write;
    wire [11:0]         sreq_bank;
    wire [35:0]         sreq_addr;
    wire [127:0]        sreq_wdata;
    wire [3:0]          srsp_valid;
    wire [127:0]        srsp_rdata;
    wire [7:0]          breq_valid;
    wire [7:0]          breq_write;
    wire [71:0]         breq_addr;
    wire [255:0]        breq_wdata;
    wire [255:0]        brsp_rdata;
    wire                conflict;

    wire                wreq_valid;
    wire [2:0]          wreq_bank;
    wire [8:0]          wreq_addr;
    wire [31:0]         wreq_wdata;
    wire                wreq_grant;
    wire [11:0]         retain;
    wire [11:0]         committed;
    wire [2:0]          wbank;
    wire                whalf;
    wire                overrun;

    wire [3:0]          perm_out_valid;
    wire [127:0]        perm_out_data;
    wire [3:0]          perm_in_valid;
    wire [127:0]        perm_in_data;
    wire                perm_enable;
    wire                perm_pattern;
    wire [3:0]          cap_valid;
    wire [127:0]        cap_data;

    wire [3:0]          red_out_valid;
    wire [319:0]        red_out_data;
    wire [1:0]          red_mode;
    wire                red_valid;
    wire [1:0]          red_out_mode;
    wire [31:0]         red_data;

    wire [3:0]          mb_valid;
    wire                mb_chip_valid;
    wire [31:0]         mb_chip_data;
    wire                mb_last;
    wire [9:0]          free_words;
    wire                wr_open;
    wire                fifo_discard;

    wire                head_valid;
    wire [63:0]         head_data;
    wire                head_take;
    wire                seq_idle;
    wire                win_err_evt;

    wire                code_restart;
    wire                code_step;
    wire [19:0]         ovsf;
    wire [19:0]         close;
    wire [19:0]         cen;
    wire [19:0]         restart_sum;
    wire                frame_last;
    wire                scr_i;
    wire                scr_q;
    wire                issue_advance;
    wire [4:0]          issue_closes;
    wire                issue_ready;

    wire                chip_out;
    wire [5:0]          red_shift;
    wire [17:0]         scr_init;
    wire [19:0]         ch_en;
    wire [79:0]         ch_sf;
    wire [179:0]        ch_code;
    wire [127:0]        pat;

    wire                ring_req;
    wire                ring_write;
    wire [7:0]          ring_addr;
    wire [15:0]         ring_wdata;
    wire                ring_rst_busy;
    wire                ring_rst_ack;
    wire                core_ack;
    wire                core_err;
    wire [15:0]         core_rdata;
    wire                core_rst_busy;
    wire                core_rst_ack;

    // SLICES
    cle_slice u_slice0 (
        .clk_core       (clk_core),
        .rst_core_n     (core_rst_n),
        .issue_valid    (issue_valid[0]),
        .issue_uop      (issue_uop[0*`UOP_W +: `UOP_W]),
        .cfg_in_valid   (seg_valid[0]),
        .cfg_in_data    (seg_data[0*16 +: 16]),
        .cfg_out_valid  (seg_valid[1]),
        .cfg_out_data   (seg_data[1*16 +: 16]),
        .bank_req_valid (sreq_valid[0]),
        .bank_req_write (sreq_write[0]),
        .bank_req_bank  (sreq_bank[0*3 +: 3]),
        .bank_req_addr  (sreq_addr[0*9 +: 9]),
        .bank_req_wdata (sreq_wdata[0*32 +: 32]),
        .bank_rsp_valid (srsp_valid[0]),
        .bank_rsp_rdata (srsp_rdata[0*32 +: 32]),
        .perm_out_valid (perm_out_valid[0]),
        .perm_out_data  (perm_out_data[0*32 +: 32]),
        .perm_in_valid  (perm_in_valid[0]),
        .perm_in_data   (perm_in_data[0*32 +: 32]),
        .red_out_valid  (red_out_valid[0]),
        .red_out_data   (red_out_data[0*80 +: 80]),
        .red_in_valid   (red_valid),
        .red_in_data    (red_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[0*4 +: 4]),
        .scan_out       (slice_scan_out[0*4 +: 4])
    );

    cle_slice u_slice1 (
        .clk_core       (clk_core),
        .rst_core_n     (core_rst_n),
        .issue_valid    (issue_valid[1]),
        .issue_uop      (issue_uop[1*`UOP_W +: `UOP_W]),
        .cfg_in_valid   (seg_valid[1]),
        .cfg_in_data    (seg_data[1*16 +: 16]),
        .cfg_out_valid  (seg_valid[2]),
        .cfg_out_data   (seg_data[2*16 +: 16]),
        .bank_req_valid (sreq_valid[1]),
        .bank_req_write (sreq_write[1]),
        .bank_req_bank  (sreq_bank[1*3 +: 3]),
        .bank_req_addr  (sreq_addr[1*9 +: 9]),
        .bank_req_wdata (sreq_wdata[1*32 +: 32]),
        .bank_rsp_valid (srsp_valid[1]),
        .bank_rsp_rdata (srsp_rdata[1*32 +: 32]),
        .perm_out_valid (perm_out_valid[1]),
        .perm_out_data  (perm_out_data[1*32 +: 32]),
        .perm_in_valid  (perm_in_valid[1]),
        .perm_in_data   (perm_in_data[1*32 +: 32]),
        .red_out_valid  (red_out_valid[1]),
        .red_out_data   (red_out_data[1*80 +: 80]),
        .red_in_valid   (red_valid),
        .red_in_data    (red_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[1*4 +: 4]),
        .scan_out       (slice_scan_out[1*4 +: 4])
    );

    cle_slice u_slice2 (
        .clk_core       (clk_core),
        .rst_core_n     (core_rst_n),
        .issue_valid    (issue_valid[2]),
        .issue_uop      (issue_uop[2*`UOP_W +: `UOP_W]),
        .cfg_in_valid   (seg_valid[2]),
        .cfg_in_data    (seg_data[2*16 +: 16]),
        .cfg_out_valid  (seg_valid[3]),
        .cfg_out_data   (seg_data[3*16 +: 16]),
        .bank_req_valid (sreq_valid[2]),
        .bank_req_write (sreq_write[2]),
        .bank_req_bank  (sreq_bank[2*3 +: 3]),
        .bank_req_addr  (sreq_addr[2*9 +: 9]),
        .bank_req_wdata (sreq_wdata[2*32 +: 32]),
        .bank_rsp_valid (srsp_valid[2]),
        .bank_rsp_rdata (srsp_rdata[2*32 +: 32]),
        .perm_out_valid (perm_out_valid[2]),
        .perm_out_data  (perm_out_data[2*32 +: 32]),
        .perm_in_valid  (perm_in_valid[2]),
        .perm_in_data   (perm_in_data[2*32 +: 32]),
        .red_out_valid  (red_out_valid[2]),
        .red_out_data   (red_out_data[2*80 +: 80]),
        .red_in_valid   (red_valid),
        .red_in_data    (red_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[2*4 +: 4]),
        .scan_out       (slice_scan_out[2*4 +: 4])
    );

    cle_slice u_slice3 (
        .clk_core       (clk_core),
        .rst_core_n     (core_rst_n),
        .issue_valid    (issue_valid[3]),
        .issue_uop      (issue_uop[3*`UOP_W +: `UOP_W]),
        .cfg_in_valid   (seg_valid[3]),
        .cfg_in_data    (seg_data[3*16 +: 16]),
        .cfg_out_valid  (seg_valid[4]),
        .cfg_out_data   (seg_data[4*16 +: 16]),
        .bank_req_valid (sreq_valid[3]),
        .bank_req_write (sreq_write[3]),
        .bank_req_bank  (sreq_bank[3*3 +: 3]),
        .bank_req_addr  (sreq_addr[3*9 +: 9]),
        .bank_req_wdata (sreq_wdata[3*32 +: 32]),
        .bank_rsp_valid (srsp_valid[3]),
        .bank_rsp_rdata (srsp_rdata[3*32 +: 32]),
        .perm_out_valid (perm_out_valid[3]),
        .perm_out_data  (perm_out_data[3*32 +: 32]),
        .perm_in_valid  (perm_in_valid[3]),
        .perm_in_data   (perm_in_data[3*32 +: 32]),
        .red_out_valid  (red_out_valid[3]),
        .red_out_data   (red_out_data[3*80 +: 80]),
        .red_in_valid   (red_valid),
        .red_in_data    (red_data),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[3*4 +: 4]),
        .scan_out       (slice_scan_out[3*4 +: 4])
    );

    // LOAD PATH
    cle_xbar u_xbar (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .sreq_valid (sreq_valid),
        .sreq_write (sreq_write),
        .sreq_bank  (sreq_bank),
        .sreq_addr  (sreq_addr),
        .sreq_wdata (sreq_wdata),
        .srsp_valid (srsp_valid),
        .srsp_rdata (srsp_rdata),
        .wreq_valid (wreq_valid),
        .wreq_bank  (wreq_bank),
        .wreq_addr  (wreq_addr),
        .wreq_wdata (wreq_wdata),
        .wreq_grant (wreq_grant),
        .breq_valid (breq_valid),
        .breq_write (breq_write),
        .breq_addr  (breq_addr),
        .breq_wdata (breq_wdata),
        .brsp_rdata (brsp_rdata),
        .conflict   (conflict)
    );

    // BANKS
    cle_bank u_bank0 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .req_valid (breq_valid[0]),
        .req_write (breq_write[0]),
        .req_addr  (breq_addr[0*9 +: 9]),
        .req_wdata (breq_wdata[0*32 +: 32]),
        .rsp_rdata (brsp_rdata[0*32 +: 32])
    );

    cle_bank u_bank1 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .req_valid (breq_valid[1]),
        .req_write (breq_write[1]),
        .req_addr  (breq_addr[1*9 +: 9]),
        .req_wdata (breq_wdata[1*32 +: 32]),
        .rsp_rdata (brsp_rdata[1*32 +: 32])
    );

    cle_bank u_bank2 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .req_valid (breq_valid[2]),
        .req_write (breq_write[2]),
        .req_addr  (breq_addr[2*9 +: 9]),
        .req_wdata (breq_wdata[2*32 +: 32]),
        .rsp_rdata (brsp_rdata[2*32 +: 32])
    );

    cle_bank u_bank3 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .req_valid (breq_valid[3]),
        .req_write (breq_write[3]),
        .req_addr  (breq_addr[3*9 +: 9]),
        .req_wdata (breq_wdata[3*32 +: 32]),
        .rsp_rdata (brsp_rdata[3*32 +: 32])
    );

    cle_bank u_bank4 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .req_valid (breq_valid[4]),
        .req_write (breq_write[4]),
        .req_addr  (breq_addr[4*9 +: 9]),
        .req_wdata (breq_wdata[4*32 +: 32]),
        .rsp_rdata (brsp_rdata[4*32 +: 32])
    );

    cle_bank u_bank5 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .req_valid (breq_valid[5]),
        .req_write (breq_write[5]),
        .req_addr  (breq_addr[5*9 +: 9]),
        .req_wdata (breq_wdata[5*32 +: 32]),
        .rsp_rdata (brsp_rdata[5*32 +: 32])
    );

    cle_bank u_bank6 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .req_valid (breq_valid[6]),
        .req_write (breq_write[6]),
        .req_addr  (breq_addr[6*9 +: 9]),
        .req_wdata (breq_wdata[6*32 +: 32]),
        .rsp_rdata (brsp_rdata[6*32 +: 32])
    );

    cle_bank u_bank7 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .req_valid (breq_valid[7]),
        .req_write (breq_write[7]),
        .req_addr  (breq_addr[7*9 +: 9]),
        .req_wdata (breq_wdata[7*32 +: 32]),
        .rsp_rdata (brsp_rdata[7*32 +: 32])
    );

    cle_smp_writer u_writer (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .smp_valid  (smp_valid),
        .smp_data   (smp_data),
        .smp_ready  (smp_ready),
        .wreq_valid (wreq_valid),
        .wreq_bank  (wreq_bank),
        .wreq_addr  (wreq_addr),
        .wreq_wdata (wreq_wdata),
        .wreq_grant (wreq_grant),
        .retain     (retain),
        .committed  (committed),
        .wbank      (wbank),
        .whalf      (whalf),
        .overrun    (overrun)
    );

    // DATA NETWORKS
    cle_reduce u_reduce (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .in_valid  (red_out_valid),
        .in_data   (red_out_data),
        .in_mode   (red_mode),
        .red_shift (red_shift),
        .test_mode (test_mode),
        .out_valid (red_valid),
        .out_mode  (red_out_mode),
        .out_data  (red_data)
    );

    cle_permute u_permute (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .in_valid   (perm_out_valid),
        .in_data    (perm_out_data),
        .in_perm    (perm_enable),
        .in_pattern (perm_pattern),
        .pat        (pat),
        .test_mode  (test_mode),
        .cap_valid  (cap_valid),
        .cap_data   (cap_data),
        .out_valid  (perm_in_valid),
        .out_data   (perm_in_data)
    );

    // CONTROL
    cle_op_port u_op_port (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .op_valid   (op_valid),
        .op_ready   (op_ready),
        .op_data    (op_data),
        .op_idle    (op_idle),
        .head_valid (head_valid),
        .head_data  (head_data),
        .head_take  (head_take),
        .seq_idle   (seq_idle)
    );

    cle_sequencer u_seq (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_take     (head_take),
        .seq_idle      (seq_idle),
        .issue_valid   (issue_valid),
        .issue_uop     (issue_uop),
        .chip_out      (chip_out),
        .committed     (committed),
        .retain        (retain),
        .wbank         (wbank),
        .whalf         (whalf),
        .win_err_evt   (win_err_evt),
        .red_mode      (red_mode),
        .red_valid     (red_valid),
        .red_out_mode  (red_out_mode),
        .red_data      (red_data),
        .perm_enable   (perm_enable),
        .perm_pattern  (perm_pattern),
        .cap_valid     (cap_valid),
        .mb_valid      (mb_valid),
        .mb_chip_valid (mb_chip_valid),
        .mb_chip_data  (mb_chip_data),
        .mb_last       (mb_last),
        .free_words    (free_words),
        .code_restart  (code_restart),
        .code_step     (code_step),
        .ovsf          (ovsf),
        .close         (close),
        .cen           (cen),
        .restart_sum   (restart_sum),
        .scr_i         (scr_i),
        .scr_q         (scr_q),
        .issue_advance (issue_advance),
        .issue_closes  (issue_closes),
        .issue_ready   (issue_ready)
    );

    cle_scramble_gen u_scramble (
        .clk        (clk_core),
        .rst_n      (core_rst_n),
        .scr_init   (scr_init),
        .restart    (code_restart),
        .step       (code_step),
        .frame_last (frame_last),
        .scr_i      (scr_i),
        .scr_q      (scr_q)
    );

    cle_chan_gen u_chan (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .ch_en         (ch_en),
        .ch_sf         (ch_sf),
        .ch_code       (ch_code),
        .restart       (code_restart),
        .step          (code_step),
        .ovsf          (ovsf),
        .close         (close),
        .cen           (cen),
        .restart_sum   (restart_sum),
        .frame_last    (frame_last),
        .issue_advance (issue_advance),
        .issue_closes  (issue_closes),
        .issue_ready   (issue_ready)
    );

    // SYMBOL FIFO
    cle_sym_fifo u_fifo (
        .clk_core      (clk_core),
        .rst_core_n    (core_rst_n),
        .mb_valid      (mb_valid),
        .mb_data       (cap_data),
        .mb_chip_valid (mb_chip_valid),
        .mb_chip_data  (mb_chip_data),
        .mb_last       (mb_last),
        .free_words    (free_words),
        .wr_open       (wr_open),
        .discard_evt   (fifo_discard),
        .clk_sym       (clk_sym),
        .rst_sym_n     (sym_rst_n),
        .sym_valid     (sym_valid),
        .sym_data      (sym_data),
        .sym_ready     (sym_ready),
        .test_mode     (test_mode)
    );

    // CONFIGURATION
    cle_ring_node u_ring (
        .clk_ring       (clk_ring),
        .rst_ring_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_sop    (ring_in_sop),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_sop   (ring_out_sop),
        .ring_out_data  (ring_out_data),
        .ring_req       (ring_req),
        .ring_write     (ring_write),
        .ring_addr      (ring_addr),
        .ring_wdata     (ring_wdata),
        .core_ack       (core_ack),
        .core_err       (core_err),
        .core_rdata     (core_rdata),
        .ring_rst_busy  (ring_rst_busy),
        .ring_rst_ack   (ring_rst_ack),
        .core_rst_busy  (core_rst_busy),
        .core_rst_ack   (core_rst_ack)
    );

    cle_cfg_regs u_cfg (
        .clk_core      (clk_core),
        .rst_core_n    (core_rst_n),
        .test_mode     (test_mode),
        .ring_req      (ring_req),
        .ring_write    (ring_write),
        .ring_addr     (ring_addr),
        .ring_wdata    (ring_wdata),
        .core_ack      (core_ack),
        .core_err      (core_err),
        .core_rdata    (core_rdata),
        .ring_rst_busy (ring_rst_busy),
        .ring_rst_ack  (ring_rst_ack),
        .core_rst_busy (core_rst_busy),
        .core_rst_ack  (core_rst_ack),
        .chip_out      (chip_out),
        .red_shift     (red_shift),
        .scr_init      (scr_init),
        .ch_en         (ch_en),
        .ch_sf         (ch_sf),
        .ch_code       (ch_code),
        .pat           (pat),
        .cfg_out_valid (seg_valid[0]),
        .cfg_out_data  (seg_data[15:0]),
        .cfg_in_valid  (seg_valid[4]),
        .cfg_in_data   (seg_data[79:64]),
        .idle          (op_idle),
        .overrun_evt   (overrun),
        .win_err_evt   (win_err_evt),
        .conflict_evt  (conflict),
        .fifo_closed   (!wr_open),
        .discard_evt   (fifo_discard),
        .committed     (committed),
        .retain        (retain)
    );

endmodule
