// Configuration registers on clk_core, reached from the ring node and forwarded to the slices.
module cle_cfg_regs (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         test_mode,
    input  wire         ring_req,
    input  wire         ring_write,
    input  wire [7:0]   ring_addr,
    input  wire [15:0]  ring_wdata,
    output reg          core_ack,
    output reg          core_err,
    output reg  [15:0]  core_rdata,
    input  wire         ring_rst_busy,
    input  wire         ring_rst_ack,
    output reg          core_rst_busy,
    output reg          core_rst_ack,
    input  wire         idle,
    input  wire         overrun_evt,
    input  wire         win_err_evt,
    input  wire         conflict_evt,
    input  wire         fifo_closed,
    input  wire         discard_evt,
    input  wire [11:0]  committed,
    input  wire [11:0]  retain,
    output reg          chip_out,
    output reg  [5:0]   red_shift,
    output reg  [17:0]  scr_init,
    output wire [19:0]  ch_en,
    output wire [79:0]  ch_sf,
    output wire [179:0] ch_code,
    output wire [127:0] pat,
    output reg          cfg_out_valid,
    output reg  [15:0]  cfg_out_data,
    input  wire         cfg_in_valid,
    input  wire [15:0]  cfg_in_data
);

    localparam [1:0] XCH_REQUEST = 2'd0;
    localparam [1:0] XCH_RELEASE = 2'd1;
    localparam [1:0] XCH_CLOSED = 2'd2;
    localparam [1:0] XCH_OPEN = 2'd3;

    localparam [2:0] ACC_IDLE = 3'd0;
    localparam [2:0] ACC_LOCAL = 3'd1;
    localparam [2:0] ACC_SLICE_DATA = 3'd2;
    localparam [2:0] ACC_SLICE_HEADER = 3'd3;
    localparam [2:0] ACC_SLICE_VALUE = 3'd4;

    localparam [15:0] ID_VALUE = 16'hC1E5;
    localparam [63:0] PAT_IDENTITY = 64'hFEDC_BA98_7654_3210;

    // SYNCHRONIZERS
    wire ring_req_seen;
    wire ring_busy_seen;
    wire ring_rst_ack_seen;

    cle_sync #(.STAGES(2)) u_req_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (ring_req),
        .q     (ring_req_seen)
    );

    cle_sync #(.STAGES(2)) u_busy_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (ring_rst_busy),
        .q     (ring_busy_seen)
    );

    cle_sync #(.STAGES(2)) u_rst_ack_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (ring_rst_ack),
        .q     (ring_rst_ack_seen)
    );

    // RESET EXCHANGE WITH THE RING
    reg [1:0] core_state;
    reg [2:0] access_state;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_state <= XCH_REQUEST;
            core_rst_busy <= 1'b1;
            core_rst_ack <= 1'b0;
        end else begin
            core_rst_ack <= ring_busy_seen && core_state != XCH_OPEN && access_state == ACC_IDLE && !core_ack;
            case (core_state)
                XCH_REQUEST: begin
                    if (ring_rst_ack_seen) begin
                        core_state <= XCH_RELEASE;
                        core_rst_busy <= 1'b0;
                    end
                end
                XCH_RELEASE: begin
                    if (!ring_rst_ack_seen) begin
                        core_state <= XCH_CLOSED;
                    end
                end
                XCH_CLOSED: begin
                    if (!ring_busy_seen && !core_rst_ack) begin
                        core_state <= XCH_OPEN;
                    end
                end
                default: begin
                    if (ring_busy_seen) begin
                        core_state <= XCH_CLOSED;
                    end
                end
            endcase
        end
    end

    // A request that was high before the exchange completed is never started,
    // because the ring drops it before it acknowledges the clear.
    wire start = core_state == XCH_OPEN && !ring_busy_seen && ring_req_seen && !core_ack && access_state == ACC_IDLE;

    // ADDRESS DECODE
    reg status_overrun;
    reg status_win_err;
    reg status_conflict;
    reg status_discard;

    wire [4:0] channel = ring_addr[4:0] - 5'd16;
    wire       channel_hit = ring_addr[7:4] == 4'h1 || ring_addr[7:2] == 6'b0010_00;
    wire       pat_hit = ring_addr[7:3] == 5'b0100_0;
    wire       slice_hit = ring_addr[7:5] == 3'b100 && ring_addr[2:0] <= 3'd5;

    wire [15:0] channel_word [0:19];
    wire [15:0] pat_word [0:7];

    reg [15:0] read_value;
    reg        local_hit;

    always @(*) begin
        read_value = 16'd0;
        local_hit = 1'b1;
        case (ring_addr)
            8'h00: read_value = ID_VALUE;
            8'h01: read_value = {10'd0, status_discard, fifo_closed, status_conflict, status_win_err, status_overrun, idle};
            8'h02: read_value = {15'd0, chip_out};
            8'h03: read_value = {10'd0, red_shift};
            8'h04: read_value = scr_init[15:0];
            8'h05: read_value = {14'd0, scr_init[17:16]};
            8'h08: read_value = {4'd0, committed};
            8'h09: read_value = {4'd0, retain};
            default: begin
                if (channel_hit) begin
                    read_value = channel_word[channel];
                end else if (pat_hit) begin
                    read_value = pat_word[ring_addr[2:0]];
                end else begin
                    local_hit = 1'b0;
                end
            end
        endcase
    end

    wire local_write = start && ring_write && local_hit;

    // STATUS
    wire status_clear = local_write && ring_addr == 8'h01;

    // An event in the cycle of a clearing write keeps its bit set.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            status_overrun <= 1'b0;
            status_win_err <= 1'b0;
            status_conflict <= 1'b0;
            status_discard <= 1'b0;
        end else begin
            status_overrun <= overrun_evt || (status_overrun && !(status_clear && ring_wdata[1]));
            status_win_err <= win_err_evt || (status_win_err && !(status_clear && ring_wdata[2]));
            status_conflict <= conflict_evt || (status_conflict && !(status_clear && ring_wdata[3]));
            status_discard <= discard_evt || (status_discard && !(status_clear && ring_wdata[5]));
        end
    end

    // READ-WRITE REGISTERS
    // Gated registers with a reset keep their gate open in reset, so that they
    // clear at a clock edge even where the synchronized reset is low from
    // power-up and never falls.
    wire shift_clk;
    wire scrambler_clk;

    cle_clock_gate u_shift_gate (
        .clk       (clk_core),
        .enable    ((local_write & (ring_addr == 8'h03)) | ~rst_core_n),
        .test_mode (test_mode),
        .gclk      (shift_clk)
    );

    cle_clock_gate u_scrambler_gate (
        .clk       (clk_core),
        .enable    ((local_write & (ring_addr == 8'h04)) | ~rst_core_n),
        .test_mode (test_mode),
        .gclk      (scrambler_clk)
    );

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            chip_out <= 1'b0;
            scr_init[17:16] <= 2'b00;
        end else if (local_write) begin
            case (ring_addr)
                8'h02: chip_out <= ring_wdata[0];
                8'h05: scr_init[17:16] <= ring_wdata[1:0];
                default: begin
                end
            endcase
        end
    end

    always @(posedge shift_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            red_shift <= 6'd13;
        end else begin
            red_shift <= ring_wdata[5:0];
        end
    end

    always @(posedge scrambler_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            scr_init[15:0] <= 16'h0001;
        end else begin
            scr_init[15:0] <= ring_wdata;
        end
    end

    // CHANNEL AND PATTERN REGISTERS
    genvar index;

    generate
        for (index = 0; index < 20; index = index + 1) begin : g_channel
            wire       channel_clk;
            reg        enable;
            reg [3:0]  sf;
            reg [8:0]  code;

            cle_clock_gate u_gate (
                .clk       (clk_core),
                .enable    ((local_write & channel_hit & (channel == index)) | ~rst_core_n),
                .test_mode (test_mode),
                .gclk      (channel_clk)
            );

            always @(posedge channel_clk or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    enable <= 1'b0;
                    sf <= 4'd0;
                    code <= 9'd0;
                end else begin
                    enable <= ring_wdata[15];
                    sf <= ring_wdata[14:11];
                    code <= ring_wdata[8:0];
                end
            end

            assign ch_en[index] = enable;
            assign ch_sf[4*index +: 4] = sf;
            assign ch_code[9*index +: 9] = code;
            assign channel_word[index] = {enable, sf, 2'b00, code};
        end

        for (index = 0; index < 8; index = index + 1) begin : g_pattern
            wire       pattern_clk;
            reg [15:0] bits;

            cle_clock_gate u_gate (
                .clk       (clk_core),
                .enable    ((local_write & pat_hit & (ring_addr[2:0] == index)) | ~rst_core_n),
                .test_mode (test_mode),
                .gclk      (pattern_clk)
            );

            always @(posedge pattern_clk or negedge rst_core_n) begin
                if (!rst_core_n) begin
                    bits <= PAT_IDENTITY[16*(index % 4) +: 16];
                end else begin
                    bits <= ring_wdata;
                end
            end

            assign pat[16*index +: 16] = bits;
            assign pat_word[index] = bits;
        end
    endgenerate

    // ACCESS SEQUENCE
    // Local registers are read a cycle after the write, so the answer is the
    // value after the access. Slice registers travel as a request packet into
    // slice 0 and come back as a response packet from slice 3.
    wire [15:0] slice_header = {2'b00, ring_addr[4:3], ring_write, 1'b0, 7'd0, ring_addr[2:0]};

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            access_state <= ACC_IDLE;
            core_ack <= 1'b0;
            cfg_out_valid <= 1'b0;
        end else begin
            case (access_state)
                ACC_IDLE: begin
                    if (start && slice_hit) begin
                        access_state <= ACC_SLICE_DATA;
                        cfg_out_valid <= 1'b1;
                    end else if (start) begin
                        access_state <= ACC_LOCAL;
                    end
                end
                ACC_LOCAL: begin
                    access_state <= ACC_IDLE;
                    core_ack <= 1'b1;
                end
                ACC_SLICE_DATA: begin
                    access_state <= ACC_SLICE_HEADER;
                end
                ACC_SLICE_HEADER: begin
                    cfg_out_valid <= 1'b0;
                    if (cfg_in_valid && cfg_in_data[10]) begin
                        access_state <= ACC_SLICE_VALUE;
                    end
                end
                default: begin
                    if (cfg_in_valid) begin
                        access_state <= ACC_IDLE;
                        core_ack <= 1'b1;
                    end
                end
            endcase
            if (core_ack && !ring_req_seen) begin
                core_ack <= 1'b0;
            end
        end
    end

    wire header_load = access_state == ACC_IDLE && start && slice_hit;
    wire answer_load = access_state == ACC_LOCAL || (access_state == ACC_SLICE_VALUE && cfg_in_valid);
    wire packet_clk;
    wire answer_clk;

    cle_clock_gate u_packet_gate (
        .clk       (clk_core),
        .enable    (header_load | (access_state == ACC_SLICE_DATA)),
        .test_mode (test_mode),
        .gclk      (packet_clk)
    );

    cle_clock_gate u_answer_gate (
        .clk       (clk_core),
        .enable    (answer_load),
        .test_mode (test_mode),
        .gclk      (answer_clk)
    );

    always @(posedge packet_clk) begin
        cfg_out_data <= header_load ? slice_header : ring_wdata;
    end

    // The answer holds no reset, so it stays stable through a core reset
    // while the ring node may be sampling it.
    always @(posedge answer_clk) begin
        if (access_state == ACC_LOCAL) begin
            core_err <= !local_hit;
            core_rdata <= read_value;
        end else begin
            core_err <= 1'b0;
            core_rdata <= cfg_in_data;
        end
    end

endmodule
