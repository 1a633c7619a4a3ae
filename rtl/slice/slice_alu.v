// Vector ALU and shifter of one lane on 8, 16 and 32-bit elements.
module slice_alu (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        alu_valid,
    input  wire        shift_valid,
    input  wire [2:0]  func,            // VALU function; VSHIFT kind in 1:0
    input  wire [1:0]  width,
    input  wire        sat,
    input  wire [4:0]  amount,
    input  wire [2:0]  dest,
    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,
    output reg         write_enable,
    output reg  [2:0]  write_addr,
    output wire [31:0] write_data
);

    localparam FUNC_ADD = 3'd0;
    localparam FUNC_SUB = 3'd1;
    localparam FUNC_AND = 3'd2;
    localparam FUNC_OR  = 3'd3;
    localparam FUNC_XOR = 3'd4;
    localparam FUNC_MIN = 3'd5;
    localparam FUNC_MAX = 3'd6;
    localparam FUNC_AVG = 3'd7;

    wire       operand_clk;
    reg [31:0] a;
    reg [31:0] b;
    reg [2:0]  op;
    reg [1:0]  size;
    reg        saturate;
    reg [4:0]  distance;
    reg        shift;

    // OPERAND REGISTERS
    cle_clock_gate u_gate (
        .clk       (clk),
        .enable    (alu_valid | shift_valid),
        .test_mode (test_mode),
        .gclk      (operand_clk)
    );

    always @(posedge operand_clk) begin
        a <= operand_a;
        b <= operand_b;
        op <= func;
        size <= width;
        saturate <= sat;
        distance <= amount;
        shift <= shift_valid;
        write_addr <= dest;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= alu_valid | shift_valid;
        end
    end

    // ELEMENT LAYOUT
    wire       bytes = size == 2'd0;
    wire       halves = size == 2'd1;
    wire       words = size[1];
    wire [3:1] element_start = {bytes, ~words, bytes};
    wire [3:0] element_top = {1'b1, bytes, ~words, bytes};

    // ADDER
    // Sub, min and max add the inverted b with carry in. Avg adds b with carry in.
    wire        invert_b = op == FUNC_SUB || op == FUNC_MIN || op == FUNC_MAX;
    wire        carry_in = invert_b || op == FUNC_AVG;
    wire [31:0] b_in = invert_b ? ~b : b;
    wire [35:0] byte_sums;                  // byte i at [9i +: 9], carry out in bit 8
    wire [3:0]  extend;                     // bit w of the sum one bit wider
    wire [3:0]  overflow;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_byte
            wire carry;

            if (i == 0) begin : g_first
                assign carry = carry_in;
            end else begin : g_next
                assign carry = element_start[i] ? carry_in : byte_sums[9*i - 1];
            end

            assign byte_sums[9*i +: 9] = {1'b0, a[8*i +: 8]} + {1'b0, b_in[8*i +: 8]} + {8'd0, carry};
            assign extend[i] = a[8*i + 7] ^ b_in[8*i + 7] ^ byte_sums[9*i + 8];
            assign overflow[i] = (a[8*i + 7] == b_in[8*i + 7]) && (byte_sums[9*i + 7] != a[8*i + 7]);
        end
    endgenerate

    // ALU RESULT
    wire [31:0] alu_result;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_alu
            localparam integer PAIR_TOP = i | 1;
            wire [7:0] a_byte = a[8*i +: 8];
            wire [7:0] b_byte = b[8*i +: 8];
            wire [7:0] sum_byte = byte_sums[9*i +: 8];
            wire       element_extend = bytes ? extend[i] : (halves ? extend[PAIR_TOP] : extend[3]);
            wire       element_overflow = bytes ? overflow[i] : (halves ? overflow[PAIR_TOP] : overflow[3]);
            wire       element_sign = bytes ? a[8*i + 7] : (halves ? a[8*PAIR_TOP + 7] : a[31]);
            wire [7:0] limit = element_top[i] ? {element_sign, {7{~element_sign}}} : {8{~element_sign}};
            wire       upper_bit;
            reg  [7:0] value;

            if (i == 3) begin : g_last
                assign upper_bit = element_extend;
            end else begin : g_inner
                assign upper_bit = element_top[i] ? element_extend : byte_sums[9*(i + 1)];
            end

            always @* begin
                case (op)
                    FUNC_ADD,
                    FUNC_SUB: value = (saturate && element_overflow) ? limit : sum_byte;
                    FUNC_AND: value = a_byte & b_byte;
                    FUNC_OR:  value = a_byte | b_byte;
                    FUNC_XOR: value = a_byte ^ b_byte;
                    FUNC_MIN: value = element_extend ? a_byte : b_byte;
                    FUNC_MAX: value = element_extend ? b_byte : a_byte;
                    default:  value = {upper_bit, sum_byte[7:1]};
                endcase
            end

            assign alu_result[8*i +: 8] = value;
        end
    endgenerate

    // SHIFTER
    // Each element width has its own shifters; shift_by_width holds bytes, halves and words.
    // Kinds 2 and 3 fill with the sign, kind 1 with zero, so one right shifter serves all three.
    wire [95:0] shift_by_width;

    genvar w;
    genvar e;
    generate
        for (w = 0; w < 3; w = w + 1) begin : g_width
            localparam integer W = 8 << w;
            localparam [4:0] MASK = 5'b11111 >> (2 - w);

            wire [4:0] n = distance & MASK;

            for (e = 0; e < 32 / W; e = e + 1) begin : g_element
                wire        [W-1:0] x = a[W*e +: W];
                wire                fill = op[1] & x[W-1];
                wire signed [W+1:0] x_wide = {fill, x, 1'b0};
                wire        [W-1:0] left = x << n;
                wire        [W+1:0] right = x_wide >>> n;
                wire        [W-1:0] rounded = right[W:1] + {{(W-1){1'b0}}, right[0]};
                wire        [W-1:0] lost = {W{1'b1}} << (MASK - n);
                wire                clipped = |((x ^ {W{x[W-1]}}) & lost);
                wire        [W-1:0] limit = {x[W-1], {(W-1){~x[W-1]}}};
                reg         [W-1:0] value;

                always @* begin
                    case (op[1:0])
                        2'd0:    value = (saturate && clipped) ? limit : left;
                        2'd1,
                        2'd2:    value = right[W:1];
                        default: value = rounded;
                    endcase
                end

                assign shift_by_width[32*w + W*e +: W] = value;
            end
        end
    endgenerate

    wire [31:0] shift_result = bytes ? shift_by_width[31:0] : (halves ? shift_by_width[63:32] : shift_by_width[95:64]);

    assign write_data = shift ? shift_result : alu_result;

endmodule
