// Symbol FIFO memory, a 256x32 two-port SRAM written on port A and read on port B.
module cle_sym_ram (
    input  wire        wr_clk,
    input  wire        wr_enable,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_clk,
    input  wire        rd_enable,
    input  wire [7:0]  rd_addr,
    output wire [31:0] rd_data
);

    wire [31:0] port_a_unused;

    // Port B read data stays on DOUT until the next read of port B.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK       (wr_clk),
        .A_MEN       (wr_enable),
        .A_WEN       (1'b1),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (port_a_unused),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (rd_clk),
        .B_MEN       (rd_enable),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (rd_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
