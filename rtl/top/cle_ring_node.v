// Configuration ring node that forwards packets and hands engine requests to the core.
module cle_ring_node (
    input  wire        clk_ring,
    input  wire        rst_ring_n,
    input  wire        ring_in_valid,
    output wire        ring_in_ready,
    input  wire        ring_in_sop,
    input  wire [15:0] ring_in_data,
    output reg         ring_out_valid,
    input  wire        ring_out_ready,
    output reg         ring_out_sop,
    output reg  [15:0] ring_out_data,
    output reg         ring_req,
    output reg         ring_write,
    output reg  [7:0]  ring_addr,
    output reg  [15:0] ring_wdata,
    input  wire        core_ack,
    input  wire        core_err,
    input  wire [15:0] core_rdata,
    output reg         ring_rst_busy,
    output reg         ring_rst_ack,
    input  wire        core_rst_busy,
    input  wire        core_rst_ack
);

    localparam [1:0] XCH_REQUEST = 2'd0;
    localparam [1:0] XCH_RELEASE = 2'd1;
    localparam [1:0] XCH_CLOSED = 2'd2;
    localparam [1:0] XCH_OPEN = 2'd3;

    localparam [1:0] ASM_HEADER = 2'd0;
    localparam [1:0] ASM_DATA = 2'd1;
    localparam [1:0] ASM_FULL = 2'd2;

    localparam [1:0] HS_IDLE = 2'd0;
    localparam [1:0] HS_WAIT_ACK = 2'd1;
    localparam [1:0] HS_WAIT_DROP = 2'd2;

    // SYNCHRONIZERS
    wire core_ack_seen;
    wire core_busy_seen;
    wire core_rst_ack_seen;

    cle_sync #(.STAGES(2)) u_ack_sync (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .d     (core_ack),
        .q     (core_ack_seen)
    );

    cle_sync #(.STAGES(2)) u_busy_sync (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .d     (core_rst_busy),
        .q     (core_busy_seen)
    );

    cle_sync #(.STAGES(2)) u_rst_ack_sync (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .d     (core_rst_ack),
        .q     (core_rst_ack_seen)
    );

    // RESET EXCHANGE WITH THE CORE
    reg [1:0] ring_state;

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            ring_state <= XCH_REQUEST;
            ring_rst_busy <= 1'b1;
            ring_rst_ack <= 1'b0;
        end else begin
            ring_rst_ack <= core_busy_seen && ring_state != XCH_OPEN;
            case (ring_state)
                XCH_REQUEST: begin
                    if (core_rst_ack_seen) begin
                        ring_state <= XCH_RELEASE;
                        ring_rst_busy <= 1'b0;
                    end
                end
                XCH_RELEASE: begin
                    if (!core_rst_ack_seen) begin
                        ring_state <= XCH_CLOSED;
                    end
                end
                XCH_CLOSED: begin
                    if (!core_busy_seen && !ring_rst_ack) begin
                        ring_state <= XCH_OPEN;
                    end
                end
                default: begin
                    if (core_busy_seen) begin
                        ring_state <= XCH_CLOSED;
                    end
                end
            endcase
        end
    end

    // Requests go to the core only while the exchange is complete and the
    // core is not asking to clear.
    wire ring_live = ring_state == XCH_OPEN && !core_busy_seen;

    // PACKET ASSEMBLY
    reg        in_open;
    reg [1:0]  asm_state;
    reg [15:0] asm_header;
    reg [15:0] asm_data;

    assign ring_in_ready = in_open && asm_state != ASM_FULL;

    wire in_take = ring_in_valid && ring_in_ready;
    wire engine_packet = !asm_header[10] && asm_header[15:12] == 4'd0;
    wire forward_valid = asm_state == ASM_FULL && !engine_packet;

    // RESPONSE SLOT
    reg        rsp_valid;
    reg [15:0] rsp_header;
    reg [15:0] rsp_data;

    reg [1:0] hs_state;
    wire      engine_dispatch = asm_state == ASM_FULL && engine_packet && !rsp_valid && hs_state == HS_IDLE;

    // OUTPUT
    reg  out_data_phase;                 // header sent, data word next
    reg  out_from_rsp;
    reg  rsp_first;                      // the response slot wins the next tie
    wire out_free = !ring_out_valid || ring_out_ready;
    wire pick_rsp = rsp_valid && (!forward_valid || rsp_first);
    wire forward_sent = out_free && out_data_phase && !out_from_rsp;
    wire rsp_sent = out_free && out_data_phase && out_from_rsp;

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            in_open <= 1'b0;
            asm_state <= ASM_HEADER;
        end else begin
            in_open <= 1'b1;
            case (asm_state)
                ASM_HEADER: begin
                    if (in_take && ring_in_sop) begin
                        asm_state <= ASM_DATA;
                    end
                end
                ASM_DATA: begin
                    if (in_take && !ring_in_sop) begin
                        asm_state <= ASM_FULL;
                    end
                end
                default: begin
                    if (engine_dispatch || forward_sent) begin
                        asm_state <= ASM_HEADER;
                    end
                end
            endcase
        end
    end

    // A header where data is expected restarts the packet.
    always @(posedge clk_ring) begin
        if (in_take && ring_in_sop) begin
            asm_header <= ring_in_data;
        end
        if (in_take && !ring_in_sop && asm_state == ASM_DATA) begin
            asm_data <= ring_in_data;
        end
    end

    // ENGINE REQUEST HANDSHAKE
    wire [15:0] error_header = {4'd0, ring_write, 1'b1, 1'b1, 1'b0, ring_addr};
    wire [15:0] dispatch_error_header = {4'd0, asm_header[11], 1'b1, 1'b1, 1'b0, asm_header[7:0]};
    wire [15:0] answer_header = {4'd0, ring_write, 1'b1, core_err, 1'b0, ring_addr};

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            hs_state <= HS_IDLE;
            ring_req <= 1'b0;
            rsp_valid <= 1'b0;
        end else begin
            case (hs_state)
                HS_IDLE: begin
                    if (engine_dispatch && ring_live) begin
                        hs_state <= HS_WAIT_ACK;
                        ring_req <= 1'b1;
                    end else if (engine_dispatch) begin
                        rsp_valid <= 1'b1;
                    end
                end
                HS_WAIT_ACK: begin
                    if (!ring_live || core_ack_seen) begin
                        hs_state <= HS_WAIT_DROP;
                        ring_req <= 1'b0;
                        rsp_valid <= 1'b1;
                    end
                end
                default: begin
                    if (!core_ack_seen) begin
                        hs_state <= HS_IDLE;
                    end
                end
            endcase
            if (rsp_sent) begin
                rsp_valid <= 1'b0;
            end
        end
    end

    // The request fields have no reset and load only with a live exchange,
    // because after a ring reset the core can still be reading them for the
    // access it completes.
    always @(posedge clk_ring) begin
        if (engine_dispatch && ring_live) begin
            ring_write <= asm_header[11];
            ring_addr <= asm_header[7:0];
            ring_wdata <= asm_data;
        end
        if (engine_dispatch && !ring_live) begin
            rsp_header <= dispatch_error_header;
            rsp_data <= 16'd0;
        end
        if (hs_state == HS_WAIT_ACK && !ring_live) begin
            rsp_header <= error_header;
            rsp_data <= 16'd0;
        end else if (hs_state == HS_WAIT_ACK && core_ack_seen) begin
            rsp_header <= answer_header;
            rsp_data <= core_rdata;
        end
    end

    // PACKET OUTPUT
    wire [15:0] forward_header = asm_header[10] ? asm_header : {asm_header[15:12] - 4'd1, asm_header[11:0]};

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            ring_out_valid <= 1'b0;
            ring_out_sop <= 1'b0;
            out_data_phase <= 1'b0;
            out_from_rsp <= 1'b0;
            rsp_first <= 1'b0;
        end else if (out_free) begin
            if (out_data_phase) begin
                ring_out_valid <= 1'b1;
                ring_out_sop <= 1'b0;
                out_data_phase <= 1'b0;
            end else if (forward_valid || rsp_valid) begin
                ring_out_valid <= 1'b1;
                ring_out_sop <= 1'b1;
                out_data_phase <= 1'b1;
                out_from_rsp <= pick_rsp;
                rsp_first <= !pick_rsp;
            end else begin
                ring_out_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk_ring) begin
        if (out_free && out_data_phase) begin
            ring_out_data <= out_from_rsp ? rsp_data : asm_data;
        end else if (out_free) begin
            ring_out_data <= pick_rsp ? rsp_header : forward_header;
        end
    end

endmodule
