// In-order issue of operations as slice micro-operations, with the filter loop and chip path.
`include "cle_defs.vh"

module cle_sequencer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // operation FIFO head
    input  wire         head_valid,
    input  wire [63:0]  head_data,
    output wire         head_take,
    output wire         seq_idle,

    // slices
    output wire [3:0]   issue_valid,
    output wire [4*`UOP_W-1:0] issue_uop,

    // configuration
    input  wire         chip_out,

    // sample window
    input  wire [11:0]  committed,
    output reg  [11:0]  retain,
    input  wire [2:0]   wbank,
    input  wire         whalf,
    output reg          win_err_evt,

    // reduction and permute
    output wire [1:0]   red_mode,
    input  wire         red_valid,
    input  wire [1:0]   red_out_mode,
    input  wire [31:0]  red_data,
    output wire         perm_enable,
    output wire         perm_pattern,

    // symbol FIFO merge input
    input  wire [3:0]   cap_valid,
    output wire [3:0]   mb_valid,
    output wire         mb_chip_valid,
    output wire [31:0]  mb_chip_data,
    output wire         mb_last,
    input  wire [9:0]   free_words,

    // code generators
    output wire         code_restart,
    output wire         code_step,
    input  wire [19:0]  ovsf,
    input  wire [19:0]  close,
    input  wire [19:0]  cen,
    input  wire [19:0]  restart_sum,
    input  wire         scr_i,
    input  wire         scr_q,
    output wire         issue_advance,
    input  wire [4:0]   issue_closes,
    input  wire         issue_ready
);

    localparam MACS = `CLE_MACS_PER_SLICE;
    localparam [11:0] GROUP_CHIPS = MACS;

    localparam [2:0] MODE_IDLE = 3'd0;
    localparam [2:0] MODE_MEM  = 3'd1;
    localparam [2:0] MODE_PERM = 3'd2;
    localparam [2:0] MODE_RED  = 3'd3;
    localparam [2:0] MODE_FIR  = 3'd4;

    // OPERATION FIELDS
    wire [3:0]   opcode     = head_data[63:60];
    wire [2:0]   op_vd      = head_data[59:57];
    wire [2:0]   op_va      = head_data[56:54];
    wire [2:0]   op_vb      = head_data[53:51];
    wire [2:0]   op_func    = head_data[50:48];
    wire [1:0]   op_width   = head_data[47:46];
    wire         op_sat     = head_data[45];
    wire [1:0]   op_kind    = head_data[44:43];
    wire [4:0]   op_amount  = head_data[42:38];
    wire [11:0]  op_base    = head_data[56:45];
    wire [11:0]  op_stride  = head_data[44:33];
    wire [7:0]   op_taddr   = head_data[55:48];
    wire [1:0]   op_lane    = head_data[47:46];
    wire         op_one     = head_data[45];
    wire [31:0]  op_data    = head_data[31:0];
    wire [11:0]  op_n0      = head_data[59:48];
    wire [9:0]   op_groups  = head_data[47:38];
    wire [2:0]   op_set     = head_data[37:35];
    wire         op_rel     = head_data[34];
    wire [11:0]  op_r       = head_data[59:48];
    wire         op_pattern = head_data[53];

    // STATE
    reg [2:0]   mode;
    reg [3:0]   mem_pending;
    reg [2:0]   wait_count;
    reg [3:0]   busy [0:7];      // cycles until the register may be used again
    reg [3:0]   bank_busy;       // cycles until bank requests have completed
    reg [9:0]   reserved;        // FIFO words reserved and not yet offered
    reg [4:0]   merge_level;     // words in the FIFO's merge buffer

    // filter groups
    reg [11:0]  group_n;         // first chip of the next group
    reg [10:0]  groups_left;
    reg         fir_chip_out;    // chip_out of the groups in flight
    reg [3:0]   chips_pending;   // chips issued and not yet reduced

    // read engine
    reg         read_active;
    reg [4:0]   read_tau;
    reg [9:0]   read_word0;
    reg [2:0]   read_words;
    reg [11:0]  read_n;
    reg         read_rel;
    reg [2:0]   slot_count;
    reg         read_go;
    reg [2:0]   read_slot;

    // release of the retained start
    reg [3:0]   release_count;
    reg [11:0]  release_value;
    reg         release_write;

    // step engine
    reg [3:0]   step_delay;
    reg         step_pending;
    reg         pending_h0;
    reg [2:0]   pending_words;
    reg [2:0]   pending_base;
    reg [2:0]   pending_set;
    reg         step_active;
    reg [4:0]   step_count;
    reg         step_h0;
    reg [2:0]   step_words;
    reg [2:0]   step_base;
    reg [2:0]   step_set;

    // chip queue and drains
    reg         chip_stage_valid;
    reg [31:0]  chip_stage_data;
    reg [19:0]  chip_stage_close;
    reg [31:0]  queue_data  [0:3];
    reg [19:0]  queue_close [0:3];
    reg [1:0]   queue_wr;
    reg [1:0]   queue_rd;
    reg [2:0]   queue_count;
    reg [4:0]   drained;          // local channels already drained for the head chip

    // offer pipeline to the merge input, four stages
    reg [3:0]   offer_valid;
    reg [3:0]   offer_lanes [0:3];
    reg [3:0]   offer_chip;
    reg [31:0]  offer_data  [0:3];
    reg [3:0]   offer_last;

    // permute and reduction modes, three stages
    reg [2:0]   perm_stage;
    reg [2:0]   pattern_stage;
    reg [1:0]   red_stage [0:2];

    // micro-operation register
    reg [3:0]   vop_q [0:3];
    reg [2:0]   vd_q;
    reg [2:0]   va_q;
    reg [2:0]   vb_q;
    reg [2:0]   func_q;
    reg [1:0]   width_q;
    reg         sat_q;
    reg [4:0]   amount_q;
    reg [31:0]  imm_q;
    reg [2:0]   bank_q [0:3];
    reg [8:0]   row_q  [0:3];
    reg [7:0]   taddr_q;
    reg         fir_rd_q;
    reg [2:0]   slot_q;
    reg         fir_step_q;
    reg [3:0]   sidx_q;
    reg         acc_first_q;
    reg         acc_last_q;
    reg         drain_q;
    reg [2:0]   drain_ch_q;

    // ADDRESS GENERATORS
    reg         addr_load;
    reg         addr_window;
    reg [9:0]   addr_word;
    reg [1:0]   addr_stream;
    wire [2:0]  addr_bank [0:3];
    wire [8:0]  addr_row  [0:3];

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_addr
            cle_addr_gen #(
                .LANE (s)
            ) u_addr_gen (
                .clk    (clk),
                .load   (addr_load),
                .window (addr_window),
                .base   (op_base),
                .stride (op_stride),
                .word   (addr_word),
                .stream (addr_stream),
                .bank   (addr_bank[s]),
                .row    (addr_row[s])
            );
        end
    endgenerate

    // SCOREBOARD
    wire [7:0] reg_free;
    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_free
            assign reg_free[r] = (busy[r] == 4'd0);
        end
    endgenerate

    wire vd_free = reg_free[op_vd];
    wire va_free = reg_free[op_va];
    wire vb_free = reg_free[op_vb];

    // PIPELINE STATUS
    wire queue_empty = (queue_count == 3'd0);
    wire tail_idle   = (chips_pending == 4'd0) && !chip_stage_valid && queue_empty;
    wire fir_done    = !read_active && !step_pending && !step_active;
    wire filter_idle = fir_done && tail_idle;
    wire reads_quiet = !read_active && (release_count == 4'd0);
    wire quiet       = filter_idle && reads_quiet && (&reg_free) && (bank_busy == 4'd0) &&
                       (reserved == 10'd0) && (offer_valid == 4'd0);

    assign seq_idle = (mode == MODE_IDLE) && quiet;

    // CREDIT
    wire [5:0]  group_words = (fir_chip_out ? GROUP_CHIPS[5:0] : 6'd0) + {1'b0, issue_closes};
    wire [10:0] group_need  = {1'b0, reserved} + {5'd0, group_words};
    wire [10:0] vout_need   = {1'b0, reserved} + 11'd4;
    wire        group_credit = ({1'b0, free_words} >= group_need);
    wire        vout_credit  = ({1'b0, free_words} >= vout_need);

    // MERGE BUFFER ROOM
    // The merge buffer takes up to five words a cycle and drains one, so a run
    // of VOUTs could overfill it while the FIFO still has free words. A VOUT
    // waits until the 24 words hold it on top of five for every offer in flight.
    wire [2:0] offers_in_flight = {2'd0, offer_valid[0]} + {2'd0, offer_valid[1]} +
                                  {2'd0, offer_valid[2]} + {2'd0, offer_valid[3]};
    wire [5:0] merge_ahead      = {1'b0, merge_level} + {offers_in_flight, 2'b00} + {3'd0, offers_in_flight};
    wire       vout_room        = (merge_ahead <= 6'd20);

    // GROUP START CHECKS
    wire [11:0] commit_gap  = committed - (group_n + GROUP_CHIPS);
    // A group is checked against the retained start that every group started
    // before it sets. The group in its reads and a group whose release is
    // pending set theirs only later, so the check takes the later one's value.
    wire [11:0] read_release = read_n + GROUP_CHIPS - 12'd31;
    wire [11:0] retain_ahead = (read_active && read_rel) ? read_release :
                               ((release_count != 4'd0) && release_write) ? release_value : retain;
    wire [11:0] window_gap  = group_n - 12'd31 - retain_ahead;
    wire [10:0] group_first = group_n[10:0] - 11'd7;
    wire        group_h0    = group_first[0];
    wire [2:0]  group_words_per_segment = ((MACS == 3) && group_h0) ? 3'd6 : 3'd5;
    wire        read_free   = !read_active || (read_tau == 5'd31);
    wire        group_start = (mode == MODE_FIR) && (groups_left != 11'd0) && read_free &&
                              (commit_gap < 12'd2048) && group_credit && issue_ready;

    assign issue_advance = group_start;

    // CHIP PATH
    wire chip_now = red_valid && (red_out_mode == 2'd0);

    assign code_step = chip_now;

    // DRAIN SELECTION
    wire [19:0] head_close = queue_close[queue_rd];
    wire [4:0]  drain_any;
    wire [19:0] drained_mask;

    generate
        for (r = 0; r < 5; r = r + 1) begin : g_drain_any
            assign drained_mask[4*r +: 4] = {4{drained[r]}};
            assign drain_any[r] = |(head_close[4*r +: 4] & ~drained_mask[4*r +: 4]);
        end
    endgenerate

    reg [2:0] drain_sel;
    integer   c;

    always @(*) begin
        drain_sel = 3'd0;
        for (c = 4; c >= 0; c = c - 1) begin
            if (drain_any[c]) begin
                drain_sel = c[2:0];
            end
        end
    end

    wire [4:0] drain_onehot = 5'd1 << drain_sel;
    wire       drain_has    = |drain_any;
    wire       drain_last   = !(|(drain_any & ~drain_onehot));
    wire       drain_first  = (drained == 5'd0);
    wire [3:0] drain_lanes  = head_close[4*drain_sel +: 4];
    wire       drain_go     = !queue_empty;
    wire       drain_pop    = drain_go && (!drain_has || drain_last);

    // OFFERED WORDS
    wire [2:0] offered = {2'd0, mb_valid[0]} + {2'd0, mb_valid[1]} + {2'd0, mb_valid[2]} +
                         {2'd0, mb_valid[3]} + {2'd0, mb_chip_valid};

    // DECISION
    // Every field below is registered at the end of the decision cycle D, so the
    // micro-operation sits in the slices' issue registers in cycle U = D + 2.
    reg [3:0]  next_vop [0:3];
    reg [2:0]  next_vd;
    reg [2:0]  next_va;
    reg [2:0]  next_vb;
    reg [2:0]  next_func;
    reg [1:0]  next_width;
    reg        next_sat;
    reg [4:0]  next_amount;
    reg [31:0] next_imm;
    reg [7:0]  next_taddr;
    reg        next_mem;

    reg [2:0]  next_mode;
    reg        next_take;
    reg        next_load_mem;
    reg        next_fir_start;
    reg        next_restart;
    reg        next_win;
    reg        next_vout;
    reg        next_perm;
    reg        next_red;
    reg        next_write;
    reg [3:0]  next_write_latency;

    reg [3:0]  mem_go;
    integer    lane;
    integer    other;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            next_vop[lane] = `VOP_NOP;
        end
        next_vd            = op_vd;
        next_va            = op_va;
        next_vb            = op_vb;
        next_func          = op_func;
        next_width         = op_width;
        next_sat           = op_sat;
        next_amount        = op_amount;
        next_imm           = op_data;
        next_taddr         = op_taddr;
        next_mem           = 1'b0;
        next_mode          = mode;
        next_take          = 1'b0;
        next_load_mem      = 1'b0;
        next_fir_start     = 1'b0;
        next_restart       = 1'b0;
        next_win           = 1'b0;
        next_vout          = 1'b0;
        next_perm          = 1'b0;
        next_red           = 1'b0;
        next_write         = 1'b0;
        next_write_latency = 4'd0;

        // Lower lanes go first into a shared bank, and the writer's bank stays
        // free while its buffer is half full.
        for (lane = 0; lane < 4; lane = lane + 1) begin
            mem_go[lane] = mem_pending[lane] && !(whalf && (addr_bank[lane] == wbank));
            for (other = 0; other < lane; other = other + 1) begin
                if (mem_pending[other] && (addr_bank[other] == addr_bank[lane])) begin
                    mem_go[lane] = 1'b0;
                end
            end
        end

        // VPERM, VRED, VOUT and CODE wait for an empty filter pipeline, so they
        // never share red_out, perm_out or the code generators with filter chips.
        // A FIR whose chip_out differs from the groups in flight waits for them,
        // so reservations and chip words agree. A FIR with the same chip_out
        // starts behind the last group of the one before it, and every other
        // operation waits for that filter's last read and step.
        case (mode)
            MODE_IDLE: begin
                if (head_valid && (fir_done || (opcode == `OP_FIR))) begin
                    case (opcode)
                        `OP_NOP: begin
                            next_take = 1'b1;
                        end
                        `OP_VLD: begin
                            if (vd_free) begin
                                next_load_mem = 1'b1;
                                next_mode     = MODE_MEM;
                            end
                        end
                        `OP_VST: begin
                            if (vd_free) begin
                                next_load_mem = 1'b1;
                                next_mode     = MODE_MEM;
                            end
                        end
                        `OP_TLD: begin
                            if (vd_free) begin
                                for (lane = 0; lane < 4; lane = lane + 1) begin
                                    next_vop[lane] = `VOP_TLD;
                                end
                                next_write         = 1'b1;
                                next_write_latency = 4'd2;
                                next_take          = 1'b1;
                            end
                        end
                        `OP_TST: begin
                            if (vd_free) begin
                                for (lane = 0; lane < 4; lane = lane + 1) begin
                                    next_vop[lane] = `VOP_TST;
                                end
                                next_va   = op_vd;
                                next_take = 1'b1;
                            end
                        end
                        `OP_TWR: begin
                            next_vop[op_lane] = `VOP_TWR;
                            next_take        = 1'b1;
                        end
                        `OP_VMOVI: begin
                            if (vd_free) begin
                                for (lane = 0; lane < 4; lane = lane + 1) begin
                                    if (!op_one || (op_lane == lane[1:0])) begin
                                        next_vop[lane] = `VOP_VMOVI;
                                    end
                                end
                                next_take = 1'b1;
                            end
                        end
                        `OP_VALU: begin
                            if (vd_free && va_free && vb_free) begin
                                for (lane = 0; lane < 4; lane = lane + 1) begin
                                    next_vop[lane] = `VOP_VALU;
                                end
                                next_write         = 1'b1;
                                next_write_latency = 4'd1;
                                next_take          = 1'b1;
                            end
                        end
                        `OP_VSHIFT: begin
                            if (vd_free && va_free) begin
                                for (lane = 0; lane < 4; lane = lane + 1) begin
                                    next_vop[lane] = `VOP_VSHIFT;
                                end
                                next_func          = {1'b0, op_kind};
                                next_write         = 1'b1;
                                next_write_latency = 4'd1;
                                next_take          = 1'b1;
                            end
                        end
                        `OP_VPERM: begin
                            if (vd_free && va_free && filter_idle) begin
                                for (lane = 0; lane < 4; lane = lane + 1) begin
                                    next_vop[lane] = `VOP_PSEND;
                                end
                                next_perm = 1'b1;
                                next_mode = MODE_PERM;
                            end
                        end
                        `OP_VRED: begin
                            if (vd_free && va_free && filter_idle) begin
                                for (lane = 0; lane < 4; lane = lane + 1) begin
                                    next_vop[lane] = `VOP_RSEND;
                                end
                                next_red  = 1'b1;
                                next_mode = MODE_RED;
                            end
                        end
                        `OP_FIR: begin
                            if (filter_idle || (chip_out == fir_chip_out)) begin
                                next_fir_start = 1'b1;
                                next_mode      = MODE_FIR;
                            end
                        end
                        `OP_WIN: begin
                            if (reads_quiet) begin
                                next_win  = 1'b1;
                                next_take = 1'b1;
                            end
                        end
                        `OP_CODE: begin
                            if (filter_idle) begin
                                next_restart = 1'b1;
                                next_take    = 1'b1;
                            end
                        end
                        `OP_VOUT: begin
                            if (vd_free && filter_idle && vout_credit && vout_room) begin
                                for (lane = 0; lane < 4; lane = lane + 1) begin
                                    next_vop[lane] = `VOP_PSEND;
                                end
                                next_va   = op_vd;
                                next_vout = 1'b1;
                                next_take = 1'b1;
                            end
                        end
                        default: begin
                            if (quiet) begin
                                next_take = 1'b1;
                            end
                        end
                    endcase
                end
            end

            MODE_MEM: begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    if (mem_go[lane]) begin
                        next_vop[lane] = (opcode == `OP_VLD) ? `VOP_VLD : `VOP_VST;
                    end
                end
                next_va        = op_vd;
                next_mem       = 1'b1;
                if (opcode == `OP_VLD) begin
                    next_write         = |mem_go;
                    next_write_latency = 4'd8;
                end
                if ((mem_pending & ~mem_go) == 4'd0) begin
                    next_mode = MODE_IDLE;
                    next_take = 1'b1;
                end
            end

            MODE_PERM: begin
                if (wait_count == 3'd0) begin
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        next_vop[lane] = `VOP_PRECV;
                    end
                    next_mode = MODE_IDLE;
                    next_take = 1'b1;
                end
            end

            MODE_RED: begin
                if (wait_count == 3'd0) begin
                    for (lane = 0; lane < 4; lane = lane + 1) begin
                        next_vop[lane] = `VOP_RRECV;
                    end
                    next_mode = MODE_IDLE;
                    next_take = 1'b1;
                end
            end

            MODE_FIR: begin
                if (groups_left == 11'd0) begin
                    next_mode = MODE_IDLE;
                    next_take = 1'b1;
                end
            end

            default: begin
                next_mode = MODE_IDLE;
            end
        endcase
    end

    // OPERATION CONTROL
    integer b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode          <= MODE_IDLE;
            mem_pending   <= 4'd0;
            wait_count    <= 3'd0;
            bank_busy     <= 4'd0;
            win_err_evt   <= 1'b0;
            fir_chip_out  <= 1'b0;
        end else begin
            mode        <= next_mode;
            win_err_evt <= group_start && (window_gap >= 12'd2048);

            if (next_load_mem) begin
                mem_pending <= 4'b1111;
            end else if (mode == MODE_MEM) begin
                mem_pending <= mem_pending & ~mem_go;
            end

            if (next_perm) begin
                wait_count <= 3'd3;
            end else if (next_red) begin
                wait_count <= 3'd4;
            end else if (wait_count != 3'd0) begin
                wait_count <= wait_count - 3'd1;
            end

            if (next_mem || read_go) begin
                bank_busy <= 4'd10;
            end else if (bank_busy != 4'd0) begin
                bank_busy <= bank_busy - 4'd1;
            end

            if (next_fir_start && filter_idle) begin
                fir_chip_out <= chip_out;
            end
        end
    end

    // SCOREBOARD COUNTERS
    // Gated registers with a reset keep their gate open in reset, so that they
    // clear at a clock edge even where the synchronized reset is low from
    // power-up and never falls.
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_busy
            wire write_here = next_write && (op_vd == r);
            wire busy_clk;

            cle_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_here | (busy[r] != 4'd0) | ~rst_n),
                .test_mode (test_mode),
                .gclk      (busy_clk)
            );

            always @(posedge busy_clk or negedge rst_n) begin
                if (!rst_n) begin
                    busy[r] <= 4'd0;
                end else if (write_here) begin
                    busy[r] <= next_write_latency;
                end else begin
                    busy[r] <= busy[r] - 4'd1;
                end
            end
        end
    endgenerate

    // GROUP COUNT
    wire group_clk;

    cle_clock_gate u_group_gate (
        .clk       (clk),
        .enable    (next_fir_start | group_start | ~rst_n),
        .test_mode (test_mode),
        .gclk      (group_clk)
    );

    always @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_n     <= 12'd0;
            groups_left <= 11'd0;
        end else if (next_fir_start) begin
            group_n     <= op_n0;
            groups_left <= {1'b0, op_groups} + 11'd1;
        end else begin
            group_n     <= group_n + GROUP_CHIPS;
            groups_left <= groups_left - 11'd1;
        end
    end

    // RETAINED START
    wire retain_clk;

    cle_clock_gate u_retain_gate (
        .clk       (clk),
        .enable    (next_win | ((release_count == 4'd1) & release_write) | ~rst_n),
        .test_mode (test_mode),
        .gclk      (retain_clk)
    );

    always @(posedge retain_clk or negedge rst_n) begin
        if (!rst_n) begin
            retain <= 12'd0;
        end else if (next_win) begin
            retain <= op_r;
        end else begin
            retain <= release_value;
        end
    end

    // A FIR leaves the head once its last group has started, so each group keeps
    // its own tap set and release flag.
    assign head_take = next_take;

    // READ ENGINE
    // Word d of segment t is read at tau = 8t + d, ten cycles ahead of the
    // segment's steps, which covers the eight-cycle slot latency for every d.
    wire [2:0] read_d    = read_tau[2:0];
    wire [1:0] read_t    = read_tau[4:3];
    wire       read_here = read_active && (read_d < read_words);

    always @(*) begin
        addr_load   = next_load_mem || read_here;
        addr_window = read_here;
        addr_word   = read_word0 + {7'd0, read_d};
        addr_stream = read_t;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active   <= 1'b0;
            read_tau      <= 5'd0;
            slot_count    <= 3'd0;
            read_go       <= 1'b0;
            read_slot     <= 3'd0;
            release_count <= 4'd0;
            release_write <= 1'b0;
            chips_pending <= 4'd0;
        end else begin
            read_go   <= read_here;
            read_slot <= slot_count;
            if (read_here) begin
                slot_count <= slot_count + 3'd1;
            end

            if (group_start) begin
                read_active <= 1'b1;
                read_tau    <= 5'd0;
            end else if (read_active) begin
                read_tau <= read_tau + 5'd1;
                if (read_tau == 5'd31) begin
                    read_active <= 1'b0;
                end
            end

            // Every read of the group has returned ten cycles after its last tau.
            if (read_active && (read_tau == 5'd31)) begin
                release_count <= 4'd10;
                release_write <= read_rel;
            end else if (release_count != 4'd0) begin
                release_count <= release_count - 4'd1;
            end

            if (group_start && chip_now) begin
                chips_pending <= chips_pending + GROUP_CHIPS[3:0] - 4'd1;
            end else if (group_start) begin
                chips_pending <= chips_pending + GROUP_CHIPS[3:0];
            end else if (chip_now) begin
                chips_pending <= chips_pending - 4'd1;
            end
        end
    end

    // The group's fields for the read and step engines share one gate.
    wire start_clk;
    wire release_clk;

    cle_clock_gate u_start_gate (
        .clk       (clk),
        .enable    (group_start),
        .test_mode (test_mode),
        .gclk      (start_clk)
    );

    cle_clock_gate u_release_gate (
        .clk       (clk),
        .enable    (read_active & (read_tau == 5'd31)),
        .test_mode (test_mode),
        .gclk      (release_clk)
    );

    always @(posedge start_clk) begin
        read_word0 <= group_first[10:1];
        read_words <= group_words_per_segment;
        read_n     <= group_n;
        read_rel   <= op_rel;
    end

    always @(posedge release_clk) begin
        release_value <= read_release;
    end

    // STEP ENGINE
    // The first step of a group is decided eleven cycles after its start, so
    // that tau 0 of the reads leads step 0 by ten cycles.
    wire [1:0] step_t = step_count[4:3];
    wire [2:0] step_k = step_count[2:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_delay   <= 4'd0;
            step_pending <= 1'b0;
            step_active  <= 1'b0;
            step_count   <= 5'd0;
        end else begin
            if (group_start) begin
                step_delay   <= 4'd11;
                step_pending <= 1'b1;
            end else if (step_delay != 4'd0) begin
                step_delay <= step_delay - 4'd1;
            end

            if (step_pending && (step_delay == 4'd1)) begin
                step_pending <= 1'b0;
                step_active  <= 1'b1;
                step_count   <= 5'd0;
            end else if (step_active) begin
                step_count <= step_count + 5'd1;
                if (step_count == 5'd31) begin
                    step_active <= 1'b0;
                end
            end
        end
    end

    wire step_start = step_pending && (step_delay == 4'd1);
    wire step_clk;

    cle_clock_gate u_step_gate (
        .clk       (clk),
        .enable    (step_start),
        .test_mode (test_mode),
        .gclk      (step_clk)
    );

    always @(posedge start_clk) begin
        pending_h0    <= group_h0;
        pending_words <= group_words_per_segment;
        pending_base  <= slot_count;
        pending_set   <= op_set;
    end

    always @(posedge step_clk) begin
        step_h0    <= pending_h0;
        step_words <= pending_words;
        step_set   <= pending_set;
    end

    always @(posedge clk) begin
        if (step_start) begin
            step_base <= pending_base;
        end else if (step_active && (step_k == 3'd7)) begin
            step_base <= step_base + step_words;
        end
    end

    wire [3:0] step_sidx = {step_base, 1'b0} + {3'd0, step_h0} + {1'b0, step_k};

    // CHIP QUEUE
    // Chips enter the queue a cycle after reduction, so the first drain of a
    // chip sits in the slices at least three cycles after its correlation.
    wire queue_push = chip_stage_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_stage_valid <= 1'b0;
            queue_wr      <= 2'd0;
            queue_rd      <= 2'd0;
            queue_count   <= 3'd0;
        end else begin
            chip_stage_valid <= chip_now && (fir_chip_out || (|close));

            if (queue_push) begin
                queue_wr <= queue_wr + 2'd1;
            end
            if (drain_pop) begin
                queue_rd <= queue_rd + 2'd1;
            end
            if (queue_push && !drain_pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (drain_pop && !queue_push) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    wire drained_clk;

    cle_clock_gate u_drained_gate (
        .clk       (clk),
        .enable    (drain_go | ~rst_n),
        .test_mode (test_mode),
        .gclk      (drained_clk)
    );

    always @(posedge drained_clk or negedge rst_n) begin
        if (!rst_n) begin
            drained <= 5'd0;
        end else if (drain_pop) begin
            drained <= 5'd0;
        end else begin
            drained <= drained | drain_onehot;
        end
    end

    always @(posedge clk) begin
        chip_stage_data  <= red_data;
        chip_stage_close <= close;
    end

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_queue
            wire entry_clk;

            cle_clock_gate u_gate (
                .clk       (clk),
                .enable    (queue_push & (queue_wr == q)),
                .test_mode (test_mode),
                .gclk      (entry_clk)
            );

            always @(posedge entry_clk) begin
                queue_data[q]  <= chip_stage_data;
                queue_close[q] <= chip_stage_close;
            end
        end
    endgenerate

    // OFFER PIPELINE
    integer stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_valid   <= 4'd0;
            offer_chip    <= 4'd0;
            offer_last    <= 4'd0;
            perm_stage    <= 3'd0;
            pattern_stage <= 3'd0;
            reserved      <= 10'd0;
            merge_level   <= 5'd0;
            for (stage = 0; stage < 3; stage = stage + 1) begin
                red_stage[stage] <= 2'd0;
            end
            for (stage = 0; stage < 4; stage = stage + 1) begin
                offer_lanes[stage] <= 4'd0;
            end
        end else begin
            offer_valid[0]  <= drain_go || next_vout;
            offer_chip[0]   <= drain_go && drain_first && fir_chip_out;
            offer_last[0]   <= next_vout || drain_pop;
            offer_lanes[0]  <= next_vout ? 4'b1111 : (drain_has ? drain_lanes : 4'd0);
            offer_valid[3:1] <= offer_valid[2:0];
            offer_chip[3:1]  <= offer_chip[2:0];
            offer_last[3:1]  <= offer_last[2:0];
            for (stage = 1; stage < 4; stage = stage + 1) begin
                offer_lanes[stage] <= offer_lanes[stage-1];
            end

            perm_stage    <= {perm_stage[1:0], next_perm};
            pattern_stage <= {pattern_stage[1:0], op_pattern};
            red_stage[0]  <= next_red ? ((op_width == 2'd1) ? 2'd1 : 2'd2) : 2'd0;
            red_stage[1]  <= red_stage[0];
            red_stage[2]  <= red_stage[1];

            // The FIFO's free count takes a word in the cycle after it is offered,
            // when the word leaves the reserved count.
            merge_level <= merge_level + {2'd0, offered} - {4'd0, (merge_level != 5'd0)};

            if (group_start) begin
                reserved <= reserved + {4'd0, group_words} - {7'd0, offered};
            end else if (next_vout) begin
                reserved <= reserved + 10'd4 - {7'd0, offered};
            end else begin
                reserved <= reserved - {7'd0, offered};
            end
        end
    end

    always @(posedge clk) begin
        offer_data[0] <= queue_data[queue_rd];
        for (stage = 1; stage < 4; stage = stage + 1) begin
            offer_data[stage] <= offer_data[stage-1];
        end
    end

    assign mb_valid      = offer_valid[3] ? (cap_valid & offer_lanes[3]) : 4'd0;
    assign mb_chip_valid = offer_valid[3] && offer_chip[3];
    assign mb_chip_data  = offer_data[3];
    assign mb_last       = offer_valid[3] && offer_last[3];
    assign perm_enable   = perm_stage[2];
    assign perm_pattern  = pattern_stage[2];
    assign red_mode      = red_stage[2];
    assign code_restart  = next_restart;

    // MICRO-OPERATION REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (b = 0; b < 4; b = b + 1) begin
                vop_q[b] <= `VOP_NOP;
            end
            fir_rd_q    <= 1'b0;
            fir_step_q  <= 1'b0;
            acc_first_q <= 1'b0;
            acc_last_q  <= 1'b0;
            drain_q     <= 1'b0;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                vop_q[b] <= next_vop[b];
            end
            fir_rd_q    <= read_go;
            fir_step_q  <= step_active;
            acc_first_q <= step_active && (step_count == 5'd0);
            acc_last_q  <= step_active && (step_count == 5'd31);
            drain_q     <= drain_go && drain_has;
        end
    end

    always @(posedge clk) begin
        vd_q       <= next_vd;
        va_q       <= next_va;
        vb_q       <= next_vb;
        func_q     <= next_func;
        width_q    <= next_width;
        sat_q      <= next_sat;
        amount_q   <= next_amount;
        imm_q      <= next_imm;
        taddr_q    <= step_active ? {step_set, step_t, 3'd7 - step_k} : next_taddr;
        slot_q     <= read_slot;
        sidx_q     <= step_sidx;
        drain_ch_q <= drain_sel;
        for (b = 0; b < 4; b = b + 1) begin
            bank_q[b] <= addr_bank[b];
            row_q[b]  <= addr_row[b];
        end
    end

    // SLICE WORDS
    // The channel fields are driven in the cycle the chip leaves the reduction,
    // beside the registered micro-operation, so correlation starts in R = U.
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_issue
            wire [4:0] local_ovsf;
            wire [4:0] local_close;
            wire [4:0] local_cen;
            wire [4:0] local_restart;
            genvar ch;
            for (ch = 0; ch < 5; ch = ch + 1) begin : g_local
                assign local_ovsf[ch]  = ovsf[4*ch + s];
                assign local_close[ch] = close[4*ch + s];
                assign local_cen[ch]   = cen[4*ch + s];
                assign local_restart[ch] = restart_sum[4*ch + s];
            end

            assign issue_valid[s] = (vop_q[s] != `VOP_NOP) || fir_rd_q || fir_step_q || drain_q || chip_now;

            assign issue_uop[`UOP_W*s +: `UOP_W] = {
                local_restart,
                drain_ch_q,
                drain_q,
                local_cen,
                local_close,
                local_ovsf,
                scr_q,
                scr_i,
                chip_now,
                acc_last_q,
                acc_first_q,
                sidx_q,
                fir_step_q,
                slot_q,
                fir_rd_q,
                taddr_q,
                row_q[s],
                bank_q[s],
                imm_q,
                amount_q,
                sat_q,
                width_q,
                func_q,
                vb_q,
                va_q,
                vd_q,
                vop_q[s]
            };
        end
    endgenerate

    // CHECKS
    always @(posedge clk) begin
        if (queue_push && !drain_pop) assert (queue_count != 3'd4);
    end

endmodule
