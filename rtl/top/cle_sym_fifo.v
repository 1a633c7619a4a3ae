// Symbol FIFO with a merge buffer on clk_core, two two-port SRAMs and a read port on clk_sym.
module cle_sym_fifo (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [3:0]   mb_valid,
    input  wire [127:0] mb_data,
    input  wire         mb_chip_valid,
    input  wire [31:0]  mb_chip_data,
    input  wire         mb_last,
    output reg  [9:0]   free_words,
    output wire         wr_open,
    output wire         discard_evt,
    input  wire         clk_sym,
    input  wire         rst_sym_n,
    output reg          sym_valid,
    output reg  [31:0]  sym_data,
    input  wire         sym_ready,
    input  wire         test_mode
);

    localparam MB_WORDS = 24;
    localparam SOURCES = 5;

    localparam [1:0] XCH_REQUEST = 2'd0;
    localparam [1:0] XCH_RELEASE = 2'd1;
    localparam [1:0] XCH_CLOSED = 2'd2;
    localparam [1:0] XCH_OPEN = 2'd3;

    // CROSSING REGISTERS
    reg [1:0] wr_state;
    reg       wr_clear_req;
    reg       wr_clear_ack;
    reg [9:0] wr_ptr;
    reg [9:0] wr_gray;

    reg [1:0] rd_state;
    reg       rd_clear_req;
    reg       rd_clear_ack;
    reg [9:0] rd_ptr;                    // next word to fetch from the SRAMs
    reg [9:0] rd_gray;

    // SYNCHRONIZERS INTO CLK_CORE
    wire       rd_clear_req_seen;
    wire       rd_clear_ack_seen;
    wire [9:0] rd_gray_seen;

    cle_sync #(.STAGES(2)) u_rd_req_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (rd_clear_req),
        .q     (rd_clear_req_seen)
    );

    cle_sync #(.STAGES(2)) u_rd_ack_sync (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (rd_clear_ack),
        .q     (rd_clear_ack_seen)
    );

    // SYNCHRONIZERS INTO CLK_SYM
    wire       wr_clear_req_seen;
    wire       wr_clear_ack_seen;
    wire [9:0] wr_gray_seen;

    cle_sync #(.STAGES(2)) u_wr_req_sync (
        .clk   (clk_sym),
        .rst_n (rst_sym_n),
        .d     (wr_clear_req),
        .q     (wr_clear_req_seen)
    );

    cle_sync #(.STAGES(2)) u_wr_ack_sync (
        .clk   (clk_sym),
        .rst_n (rst_sym_n),
        .d     (wr_clear_ack),
        .q     (wr_clear_ack_seen)
    );

    // Pointers take one stage more than the clear flags, so a pointer torn by
    // a reset reaches the far side no earlier than the flag that closes it.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin : g_pointer_sync
            cle_sync #(.STAGES(3)) u_rd_gray_sync (
                .clk   (clk_core),
                .rst_n (rst_core_n),
                .d     (rd_gray[bit_index]),
                .q     (rd_gray_seen[bit_index])
            );

            cle_sync #(.STAGES(3)) u_wr_gray_sync (
                .clk   (clk_sym),
                .rst_n (rst_sym_n),
                .d     (wr_gray[bit_index]),
                .q     (wr_gray_seen[bit_index])
            );
        end
    endgenerate

    // WRITE SIDE RESET EXCHANGE
    reg  set_start;                      // the next word opens a set
    wire any_word = mb_chip_valid || (|mb_valid);
    wire set_boundary = mb_last || (set_start && !any_word);

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            wr_state <= XCH_REQUEST;
            wr_clear_req <= 1'b1;
            wr_clear_ack <= 1'b0;
        end else begin
            wr_clear_ack <= rd_clear_req_seen && wr_state != XCH_OPEN;
            case (wr_state)
                XCH_REQUEST: begin
                    if (rd_clear_ack_seen) begin
                        wr_state <= XCH_RELEASE;
                        wr_clear_req <= 1'b0;
                    end
                end
                XCH_RELEASE: begin
                    if (!rd_clear_ack_seen) begin
                        wr_state <= XCH_CLOSED;
                    end
                end
                XCH_CLOSED: begin
                    if (!rd_clear_req_seen && !wr_clear_ack && set_boundary) begin
                        wr_state <= XCH_OPEN;
                    end
                end
                default: begin
                    if (rd_clear_req_seen) begin
                        wr_state <= XCH_CLOSED;
                    end
                end
            endcase
        end
    end

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            set_start <= 1'b1;
        end else begin
            set_start <= set_boundary;
        end
    end

    // The write side stores words only while open and not being cleared.
    wire wr_live = wr_state == XCH_OPEN && !rd_clear_req_seen;

    assign wr_open = wr_state == XCH_OPEN;

    // A word offered while the write side is not live is lost.
    assign discard_evt = any_word && !wr_live;

    // MERGE INPUT COMPACTION
    // Source 0 is the chip word, sources 1 to 4 are lanes 0 to 3.
    wire [SOURCES-1:0] source_valid = {mb_valid, mb_chip_valid};
    wire [31:0]        source_data [0:SOURCES-1];

    assign source_data[0] = mb_chip_data;
    assign source_data[1] = mb_data[31:0];
    assign source_data[2] = mb_data[63:32];
    assign source_data[3] = mb_data[95:64];
    assign source_data[4] = mb_data[127:96];

    reg [4:0] mb_head;
    reg [4:0] mb_tail;
    reg [4:0] mb_count;

    reg [2:0] source_rank [0:SOURCES-1];
    reg [2:0] word_count;
    integer   source;

    always @(*) begin
        word_count = 3'd0;
        for (source = 0; source < SOURCES; source = source + 1) begin
            source_rank[source] = word_count;
            word_count = word_count + {2'b00, source_valid[source]};
        end
    end

    wire [2:0] accepted = wr_live ? word_count : 3'd0;

    // MERGE BUFFER
    wire [32*MB_WORDS-1:0] mb_words;

    genvar entry;
    generate
        for (entry = 0; entry < MB_WORDS; entry = entry + 1) begin : g_merge
            localparam [5:0] SLOT = entry;

            // The distance from the tail comes from registers alone, which
            // keeps the slot adder off the path from the merge inputs.
            wire [5:0] ahead = SLOT + MB_WORDS - {1'b0, mb_tail};
            wire [5:0] distance = ahead >= MB_WORDS ? ahead - MB_WORDS : ahead;

            reg        load;
            reg [31:0] load_data;
            reg [31:0] word;
            wire       entry_clk;
            integer    input_index;

            always @(*) begin
                load = 1'b0;
                load_data = 32'd0;
                for (input_index = 0; input_index < SOURCES; input_index = input_index + 1) begin
                    if (wr_live && source_valid[input_index] && distance == {3'b000, source_rank[input_index]}) begin
                        load = 1'b1;
                        load_data = load_data | source_data[input_index];
                    end
                end
            end

            cle_clock_gate u_gate (
                .clk       (clk_core),
                .enable    (load),
                .test_mode (test_mode),
                .gclk      (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= load_data;
            end

            assign mb_words[32*entry +: 32] = word;
        end
    endgenerate

    // DRAIN INTO THE SRAMS
    wire       drain = mb_count != 5'd0;
    wire [4:0] mb_count_next = mb_count + {2'b00, accepted} - {4'd0, drain};
    wire [5:0] tail_sum = {1'b0, mb_tail} + {3'b000, accepted};
    wire [4:0] mb_tail_next = tail_sum >= MB_WORDS ? tail_sum[4:0] - MB_WORDS : tail_sum[4:0];
    wire [4:0] mb_head_next = mb_head == MB_WORDS - 1 ? 5'd0 : mb_head + 5'd1;
    wire [9:0] wr_ptr_next = wr_ptr + {9'd0, drain};

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            mb_head <= 5'd0;
            mb_tail <= 5'd0;
            mb_count <= 5'd0;
            wr_ptr <= 10'd0;
            wr_gray <= 10'd0;
        end else if (!wr_live) begin
            mb_head <= 5'd0;
            mb_tail <= 5'd0;
            mb_count <= 5'd0;
            wr_ptr <= 10'd0;
            wr_gray <= 10'd0;
        end else begin
            if (drain) begin
                mb_head <= mb_head_next;
            end
            mb_tail <= mb_tail_next;
            mb_count <= mb_count_next;
            wr_ptr <= wr_ptr_next;
            wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
        end
    end

    reg [31:0] drain_data;
    integer    head_index;

    always @(*) begin
        drain_data = 32'd0;
        for (head_index = 0; head_index < MB_WORDS; head_index = head_index + 1) begin
            if (mb_head == head_index[4:0]) begin
                drain_data = mb_words[32*head_index +: 32];
            end
        end
    end

    // FREE WORDS
    reg [9:0] rd_ptr_seen;
    reg [9:0] rd_ptr_binary;
    integer   rd_bit;

    always @(*) begin
        for (rd_bit = 0; rd_bit < 10; rd_bit = rd_bit + 1) begin
            rd_ptr_binary[rd_bit] = ^(rd_gray_seen >> rd_bit);
        end
    end

    wire [9:0] held_words = wr_ptr - rd_ptr_seen + {5'd0, mb_count};
    wire [9:0] room_words = 10'd512 - held_words;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rd_ptr_seen <= 10'd0;
            free_words <= 10'd512;
        end else if (!wr_live) begin
            rd_ptr_seen <= 10'd0;
            free_words <= 10'd512;
        end else begin
            rd_ptr_seen <= rd_ptr_binary;
            free_words <= room_words - {7'd0, accepted};
        end
    end

    // SRAMS
    wire        fetch;
    wire [31:0] sram_rd_data [0:1];

    genvar ram;
    generate
        for (ram = 0; ram < 2; ram = ram + 1) begin : g_ram
            cle_sym_ram u_ram (
                .wr_clk    (clk_core),
                .wr_enable (drain && wr_ptr[8] == ram),
                .wr_addr   (wr_ptr[7:0]),
                .wr_data   (drain_data),
                .rd_clk    (clk_sym),
                .rd_enable (fetch && rd_ptr[8] == ram),
                .rd_addr   (rd_ptr[7:0]),
                .rd_data   (sram_rd_data[ram])
            );
        end
    endgenerate

    // READ SIDE RESET EXCHANGE
    always @(posedge clk_sym or negedge rst_sym_n) begin
        if (!rst_sym_n) begin
            rd_state <= XCH_REQUEST;
            rd_clear_req <= 1'b1;
            rd_clear_ack <= 1'b0;
        end else begin
            rd_clear_ack <= wr_clear_req_seen && rd_state != XCH_OPEN;
            case (rd_state)
                XCH_REQUEST: begin
                    if (wr_clear_ack_seen) begin
                        rd_state <= XCH_RELEASE;
                        rd_clear_req <= 1'b0;
                    end
                end
                XCH_RELEASE: begin
                    if (!wr_clear_ack_seen) begin
                        rd_state <= XCH_CLOSED;
                    end
                end
                XCH_CLOSED: begin
                    if (!wr_clear_req_seen && !rd_clear_ack) begin
                        rd_state <= XCH_OPEN;
                    end
                end
                default: begin
                    if (wr_clear_req_seen) begin
                        rd_state <= XCH_CLOSED;
                    end
                end
            endcase
        end
    end

    wire rd_live = rd_state == XCH_OPEN && !wr_clear_req_seen;

    // READ PIPELINE
    // A fetch reads the SRAM at the end of the cycle, and the word then waits
    // on the SRAM output (fetched) until the output register takes it.
    reg [9:0] wr_ptr_seen;
    reg [9:0] wr_ptr_binary;
    reg       fetched;
    reg       fetched_ram;
    integer   wr_bit;

    always @(*) begin
        for (wr_bit = 0; wr_bit < 10; wr_bit = wr_bit + 1) begin
            wr_ptr_binary[wr_bit] = ^(wr_gray_seen >> wr_bit);
        end
    end

    wire advance = !sym_valid || sym_ready;
    wire [9:0] rd_ptr_next = rd_ptr + {9'd0, fetch};

    assign fetch = rd_live && wr_ptr_seen != rd_ptr && (!fetched || advance);

    always @(posedge clk_sym or negedge rst_sym_n) begin
        if (!rst_sym_n) begin
            wr_ptr_seen <= 10'd0;
            rd_ptr <= 10'd0;
            rd_gray <= 10'd0;
            fetched <= 1'b0;
            fetched_ram <= 1'b0;
            sym_valid <= 1'b0;
        end else if (!rd_live) begin
            wr_ptr_seen <= 10'd0;
            rd_ptr <= 10'd0;
            rd_gray <= 10'd0;
            fetched <= 1'b0;
            sym_valid <= 1'b0;
        end else begin
            wr_ptr_seen <= wr_ptr_binary;
            rd_ptr <= rd_ptr_next;
            rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
            if (fetch) begin
                fetched <= 1'b1;
                fetched_ram <= rd_ptr[8];
            end else if (advance) begin
                fetched <= 1'b0;
            end
            if (advance) begin
                sym_valid <= fetched;
            end
        end
    end

    always @(posedge clk_sym) begin
        if (advance && fetched) begin
            sym_data <= sram_rd_data[fetched_ram];
        end
    end

    // CHECKS
    always @(posedge clk_core) begin
        if (wr_live) begin
            assert ({7'd0, accepted} <= free_words);
            assert ({1'b0, mb_count} + {3'b000, accepted} - {5'd0, drain} <= MB_WORDS);
        end
        if (rst_core_n && (wr_state != XCH_OPEN)) begin
            assert (mb_count == 5'd0);
        end
    end

endmodule
