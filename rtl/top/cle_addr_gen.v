// Bank and row of one slice's request, from a flat address or a window word.
module cle_addr_gen #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        load,
    input  wire        window,      // 1: window word of a stream, 0: flat address
    input  wire [11:0] base,
    input  wire [11:0] stride,
    input  wire [9:0]  word,        // window word of slice 0
    input  wire [1:0]  stream,
    output reg  [2:0]  bank,
    output reg  [8:0]  row
);

    localparam [11:0] LANE_INDEX  = LANE;
    localparam [9:0]  LANE_OFFSET = 4 * LANE;

    // FLAT ADDRESS
    wire [11:0] lane_step = stride * LANE_INDEX;
    wire [11:0] flat      = base + lane_step;

    // WINDOW WORD
    // Slice s runs 8s chips, four words, behind slice 0 in the same stream.
    wire [9:0] lane_word   = word - LANE_OFFSET;
    wire [2:0] window_bank = lane_word[4:2] + {stream, 1'b0};

    always @(posedge clk) begin
        if (load) begin
            if (window) begin
                bank <= window_bank;
                row  <= {stream, lane_word[9:5], lane_word[1:0]};
            end else begin
                bank <= flat[11:9];
                row  <= flat[8:0];
            end
        end
    end

endmodule
