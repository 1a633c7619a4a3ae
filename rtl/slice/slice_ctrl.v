// Lane slice control: issue decode, port registers, load queue and configuration segment.
`include "cle_defs.vh"

module slice_ctrl (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              test_mode,

    input  wire              issue_valid,
    input  wire [`UOP_W-1:0] issue_uop,

    input  wire              cfg_in_valid,
    input  wire [15:0]       cfg_in_data,
    output reg               cfg_out_valid,
    output reg  [15:0]       cfg_out_data,

    output reg               bank_req_valid,
    output reg               bank_req_write,
    output reg  [2:0]        bank_req_bank,
    output reg  [8:0]        bank_req_addr,
    output reg  [31:0]       bank_req_wdata,
    input  wire              bank_rsp_valid,
    input  wire [31:0]       bank_rsp_rdata,

    output reg               perm_out_valid,
    output reg  [31:0]       perm_out_data,
    input  wire              perm_in_valid,
    input  wire [31:0]       perm_in_data,
    output reg               red_out_valid,
    output reg  [79:0]       red_out_data,
    input  wire              red_in_valid,
    input  wire [31:0]       red_in_data,

    // vector registers
    output wire [2:0]        read_addr_a,
    output wire [2:0]        read_addr_b,
    input  wire [31:0]       read_data_a,
    output wire              issue_write,
    output wire [2:0]        issue_write_addr,
    output wire [31:0]       issue_write_data,
    output reg               tap_load,
    output reg  [2:0]        tap_load_addr,
    output wire              bank_load,
    output wire [2:0]        bank_load_addr,
    output wire [31:0]       load_data,

    // ALU
    output wire              alu_valid,
    output wire              shift_valid,
    output wire [2:0]        alu_func,
    output wire [1:0]        alu_width,
    output wire              alu_sat,
    output wire [4:0]        alu_amount,
    output wire [2:0]        alu_dest,

    // tap memory
    output wire              tap_enable,
    output wire              tap_write,
    output wire              tap_read,
    output wire [7:0]        tap_addr,
    output wire [31:0]       tap_wdata,
    input  wire [31:0]       tap_rdata,
    output reg  [31:0]       tap,

    // filter
    output wire              window_write,
    output wire [2:0]        window_slot,
    output reg               window_read,
    output reg  [3:0]        window_index,
    output wire              mac_enable,
    output reg               acc_step,
    output reg               acc_first,
    output reg               acc_last,
    input  wire              hold_valid,
    input  wire [79:0]       hold_data,

    // correlator
    output wire              chip_valid,
    output wire [31:0]       chip,
    output wire              scr_i,
    output wire              scr_q,
    output wire [4:0]        ovsf,
    output wire [4:0]        close,
    output wire [4:0]        cen,
    output wire [4:0]        restart,
    output wire [2:0]        drain_ch,
    output wire [19:0]       sym_shift,
    input  wire [31:0]       symbol
);

    // ISSUE REGISTER
    reg [`UOP_W-1:0] uop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            uop <= {`UOP_W{1'b0}};
        end else begin
            uop <= issue_valid ? issue_uop : {`UOP_W{1'b0}};
        end
    end

    wire [3:0] vop = uop[`UOP_VOP];
    wire [2:0] vd = uop[`UOP_VD];
    wire [1:0] width = uop[`UOP_WIDTH];
    wire       is_vld = vop == `VOP_VLD;
    wire       is_vst = vop == `VOP_VST;
    wire       is_tld = vop == `VOP_TLD;
    wire       is_tst = vop == `VOP_TST;
    wire       is_twr = vop == `VOP_TWR;
    wire       is_vmovi = vop == `VOP_VMOVI;
    wire       is_psend = vop == `VOP_PSEND;
    wire       is_precv = vop == `VOP_PRECV;
    wire       is_rsend = vop == `VOP_RSEND;
    wire       is_rrecv = vop == `VOP_RRECV;
    wire       fir_rd = uop[`UOP_FIR_RD];
    wire       fir_step = uop[`UOP_FIR_STEP];
    wire       drain = uop[`UOP_DRAIN];

    assign read_addr_a = uop[`UOP_VA];
    assign read_addr_b = uop[`UOP_VB];

    // INPUT PORT REGISTERS
    reg        rsp_valid;
    reg [31:0] rsp_data;
    reg        perm_valid;
    reg [31:0] perm_data;
    reg        red_valid;
    reg [31:0] red_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            perm_valid <= 1'b0;
            red_valid <= 1'b0;
        end else begin
            rsp_valid <= bank_rsp_valid;
            perm_valid <= perm_in_valid;
            red_valid <= red_in_valid;
        end
    end

    // The input words are read only in the cycle after their valid, so they
    // are captured only then.
    wire perm_clk_in;
    wire red_clk_in;

    cle_clock_gate u_perm_in_gate (
        .clk       (clk),
        .enable    (perm_in_valid),
        .test_mode (test_mode),
        .gclk      (perm_clk_in)
    );

    cle_clock_gate u_red_in_gate (
        .clk       (clk),
        .enable    (red_in_valid),
        .test_mode (test_mode),
        .gclk      (red_clk_in)
    );

    always @(posedge clk) begin
        rsp_data <= bank_rsp_rdata;
    end

    always @(posedge perm_clk_in) begin
        perm_data <= perm_in_data;
    end

    always @(posedge red_clk_in) begin
        red_data <= red_in_data;
    end

    // ISSUE-CYCLE REGISTER WRITE
    assign issue_write = is_vmovi | (is_precv & perm_valid) | (is_rrecv & red_valid);
    assign issue_write_addr = vd;
    assign issue_write_data = is_vmovi ? uop[`UOP_IMM] : (is_precv ? perm_data : red_data);

    // ALU ISSUE
    assign alu_valid = vop == `VOP_VALU;
    assign shift_valid = vop == `VOP_VSHIFT;
    assign alu_func = uop[`UOP_FUNC];
    assign alu_width = width;
    assign alu_sat = uop[`UOP_SAT];
    assign alu_amount = uop[`UOP_AMOUNT];
    assign alu_dest = vd;

    // TAP MEMORY
    assign tap_enable = is_tld | is_tst | is_twr | fir_step;
    assign tap_write = is_tst | is_twr;
    assign tap_read = is_tld | fir_step;
    assign tap_addr = uop[`UOP_TADDR];
    assign tap_wdata = is_tst ? read_data_a : uop[`UOP_IMM];

    // The SRAM output holds its last read word, so the capture needs no enable.
    always @(posedge clk) begin
        tap <= tap_rdata;
    end

    reg       tld_read;
    reg [2:0] tld_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tld_read <= 1'b0;
            tld_addr <= 3'd0;
            tap_load <= 1'b0;
            tap_load_addr <= 3'd0;
        end else begin
            tld_read <= is_tld;
            tld_addr <= vd;
            tap_load <= tld_read;
            tap_load_addr <= tld_addr;
        end
    end

    // FILTER STEP PIPELINE
    reg product_step;
    reg product_first;
    reg product_last;
    reg sum_step;
    reg sum_first;
    reg sum_last;
    reg capture_first;
    reg capture_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_read <= 1'b0;
            window_index <= 4'd0;
            capture_first <= 1'b0;
            capture_last <= 1'b0;
            product_step <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            sum_step <= 1'b0;
            sum_first <= 1'b0;
            sum_last <= 1'b0;
            acc_step <= 1'b0;
            acc_first <= 1'b0;
            acc_last <= 1'b0;
        end else begin
            window_read <= fir_step;
            window_index <= uop[`UOP_SIDX];
            capture_first <= uop[`UOP_ACC_FIRST];
            capture_last <= uop[`UOP_ACC_LAST];
            product_step <= window_read;
            product_first <= capture_first;
            product_last <= capture_last;
            sum_step <= product_step;
            sum_first <= product_first;
            sum_last <= product_last;
            acc_step <= sum_step;
            acc_first <= sum_first;
            acc_last <= sum_last;
        end
    end

    assign mac_enable = product_step | sum_step;

    // BANK REQUEST PORT
    wire request = is_vld | is_vst | fir_rd;
    wire request_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_req_valid <= 1'b0;
        end else begin
            bank_req_valid <= request;
        end
    end

    cle_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (request),
        .test_mode (test_mode),
        .gclk      (request_clk)
    );

    always @(posedge request_clk) begin
        bank_req_write <= is_vst;
        bank_req_bank <= uop[`UOP_BANK];
        bank_req_addr <= uop[`UOP_ROW];
        bank_req_wdata <= read_data_a;
    end

    // LOAD DESTINATION QUEUE
    // Entries hold the sample flag, the register or slot, the request time and the bank.
    // Eight entries cover one request a cycle at a return latency of up to eight cycles.
    reg  [4:0]  now;
    reg  [11:0] queue [0:7];
    reg  [3:0]  queue_write;
    reg  [3:0]  queue_read;
    wire        push = is_vld | fir_rd;
    wire        pop = rsp_valid;
    wire [11:0] head = queue[queue_read[2:0]];
    wire [3:0]  level = queue_write - queue_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= 5'd0;
            queue_write <= 4'd0;
            queue_read <= 4'd0;
        end else begin
            now <= now + 5'd1;
            if (push) begin
                queue_write <= queue_write + 4'd1;
            end
            if (pop) begin
                queue_read <= queue_read + 4'd1;
            end
        end
    end

    genvar entry;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_queue
            wire gclk;

            cle_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & (queue_write[2:0] == entry)),
                .test_mode (test_mode),
                .gclk      (gclk)
            );

            always @(posedge gclk) begin
                queue[entry] <= {fir_rd, fir_rd ? uop[`UOP_SLOT] : vd, now, uop[`UOP_BANK]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && !pop && level == 4'd8));
            assert (!(pop && level == 4'd0));
        end
    end

    assign bank_load = pop & ~head[11];
    assign bank_load_addr = head[10:8];
    assign load_data = rsp_data;
    assign window_write = pop & head[11];
    assign window_slot = head[10:8];

    // LOAD LATENCY MONITOR
    // The head was stamped in its request cycle and the return register was written a cycle ago.
    wire [4:0] latency = now - head[7:3] - 5'd1;
    wire [3:0] latency_clipped = latency[4] ? 4'd15 : latency[3:0];
    reg  [3:0] latency_max;
    reg  [7:0] banks_seen;
    wire       clear_latency;
    wire       monitor_clk;

    // A gate in front of registers with a reset is held open in reset, so that they clear at a
    // clock edge even where the synchronized reset is low from power-up and never falls.
    cle_clock_gate u_monitor_gate (
        .clk       (clk),
        .enable    (clear_latency | pop | ~rst_n),
        .test_mode (test_mode),
        .gclk      (monitor_clk)
    );

    always @(posedge monitor_clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_max <= 4'd0;
            banks_seen <= 8'd0;
        end else if (clear_latency) begin
            latency_max <= 4'd0;
            banks_seen <= 8'd0;
        end else begin
            if (latency_clipped > latency_max) begin
                latency_max <= latency_clipped;
            end
            banks_seen <= banks_seen | (8'd1 << head[2:0]);
        end
    end

    // CONFIGURATION SEGMENT
    reg        cfg_valid;
    reg [15:0] cfg_word;
    reg        cfg_data_phase;
    reg        cfg_mine;
    reg        cfg_write;
    reg [2:0]  cfg_reg;
    wire       cfg_clk;
    wire       header_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
        end else begin
            cfg_valid <= cfg_in_valid;
        end
    end

    wire cfg_clk_in;

    cle_clock_gate u_cfg_in_gate (
        .clk       (clk),
        .enable    (cfg_in_valid),
        .test_mode (test_mode),
        .gclk      (cfg_clk_in)
    );

    always @(posedge cfg_clk_in) begin
        cfg_word <= cfg_in_data;
    end

    wire       cfg_header = cfg_valid & ~cfg_data_phase;
    wire [1:0] cfg_hop = cfg_word[13:12];
    wire       cfg_request = ~cfg_word[10];
    wire       cfg_access = cfg_valid & cfg_data_phase & cfg_mine;
    wire       cfg_store = cfg_access & cfg_write;

    // Word phase and output word
    cle_clock_gate u_cfg_gate (
        .clk       (clk),
        .enable    (cfg_valid | ~rst_n),
        .test_mode (test_mode),
        .gclk      (cfg_clk)
    );

    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_data_phase <= 1'b0;
        end else begin
            cfg_data_phase <= ~cfg_data_phase;
        end
    end

    // Header fields
    cle_clock_gate u_header_gate (
        .clk       (clk),
        .enable    (cfg_header | ~rst_n),
        .test_mode (test_mode),
        .gclk      (header_clk)
    );

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_mine <= 1'b0;
            cfg_write <= 1'b0;
            cfg_reg <= 3'd0;
        end else begin
            cfg_mine <= cfg_request & (cfg_hop == 2'd0);
            cfg_write <= cfg_word[11];
            cfg_reg <= cfg_word[2:0];
        end
    end

    genvar channel;

    generate
        for (channel = 0; channel < 5; channel = channel + 1) begin : g_sym_shift
            wire      gclk;
            reg [3:0] shift;

            cle_clock_gate u_gate (
                .clk       (clk),
                .enable    ((cfg_store & (cfg_reg == channel)) | ~rst_n),
                .test_mode (test_mode),
                .gclk      (gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    shift <= 4'd0;
                end else begin
                    shift <= cfg_word[3:0];
                end
            end

            assign sym_shift[4*channel +: 4] = shift;
        end
    endgenerate

    assign clear_latency = cfg_store & (cfg_reg == 3'd5);

    reg [15:0] cfg_value;

    always @* begin
        case (cfg_reg)
            3'd0:    cfg_value = {12'd0, sym_shift[3:0]};
            3'd1:    cfg_value = {12'd0, sym_shift[7:4]};
            3'd2:    cfg_value = {12'd0, sym_shift[11:8]};
            3'd3:    cfg_value = {12'd0, sym_shift[15:12]};
            3'd4:    cfg_value = {12'd0, sym_shift[19:16]};
            3'd5:    cfg_value = {banks_seen, 4'd0, latency_max};
            default: cfg_value = 16'd0;
        endcase
        if (cfg_write && cfg_reg < 3'd5) begin
            cfg_value = {12'd0, cfg_word[3:0]};
        end else if (cfg_write) begin
            cfg_value = 16'd0;
        end
    end

    reg [15:0] cfg_next;

    always @* begin
        if (cfg_header && cfg_request && cfg_hop == 2'd0) begin
            cfg_next = cfg_word | 16'h0400;
        end else if (cfg_header && cfg_request) begin
            cfg_next = {cfg_word[15:14], cfg_hop - 2'd1, cfg_word[11:0]};
        end else if (cfg_access) begin
            cfg_next = cfg_value;
        end else begin
            cfg_next = cfg_word;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_out_valid <= 1'b0;
        end else begin
            cfg_out_valid <= cfg_valid;
        end
    end

    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_out_data <= 16'd0;
        end else begin
            cfg_out_data <= cfg_next;
        end
    end

    // CORRELATOR
    assign chip_valid = uop[`UOP_CORR] & red_valid;
    assign chip = red_data;
    assign scr_i = uop[`UOP_SCR_I];
    assign scr_q = uop[`UOP_SCR_Q];
    assign ovsf = uop[`UOP_OVSF];
    assign close = uop[`UOP_CLOSE];
    assign cen = uop[`UOP_CEN];
    assign restart = uop[`UOP_RESTART];
    assign drain_ch = uop[`UOP_DRAIN_CH];

    // PERMUTE AND REDUCTION OUTPUT PORTS
    wire [31:0] send_word = read_data_a;
    wire [79:0] reduce_word = (width == 2'd1)
                            ? {{24{send_word[31]}}, send_word[31:16], {24{send_word[15]}}, send_word[15:0]}
                            : {40'd0, {8{send_word[31]}}, send_word};

    wire perm_send = is_psend | drain;
    wire red_send = is_rsend | hold_valid;
    wire perm_clk;
    wire red_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            perm_out_valid <= 1'b0;
            red_out_valid <= 1'b0;
        end else begin
            perm_out_valid <= perm_send;
            red_out_valid <= red_send;
        end
    end

    cle_clock_gate u_perm_gate (
        .clk       (clk),
        .enable    (perm_send),
        .test_mode (test_mode),
        .gclk      (perm_clk)
    );

    cle_clock_gate u_red_gate (
        .clk       (clk),
        .enable    (red_send),
        .test_mode (test_mode),
        .gclk      (red_clk)
    );

    always @(posedge perm_clk) begin
        perm_out_data <= is_psend ? send_word : symbol;
    end

    always @(posedge red_clk) begin
        red_out_data <= is_rsend ? reduce_word : hold_data;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(is_psend && drain));
            assert (!(is_rsend && hold_valid));
            assert (!(tap_read && tap_write));
            assert (!((is_vld || is_vst) && fir_rd));
        end
    end

endmodule
