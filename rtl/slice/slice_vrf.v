// Vector register file of one lane: eight 32-bit registers, four write ports, two read ports.
module slice_vrf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire [3:0]   write_enable,
    input  wire [11:0]  write_addr,     // port p at [3p +: 3]
    input  wire [127:0] write_data,     // port p at [32p +: 32]
    input  wire [2:0]   read_addr_a,
    input  wire [2:0]   read_addr_b,
    output wire [31:0]  read_data_a,
    output wire [31:0]  read_data_b
);

    wire [255:0] registers;

    genvar r;
    genvar p;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_reg
            wire [3:0]  hit;
            wire [31:0] data;
            wire        gclk;
            reg  [31:0] value;

            for (p = 0; p < 4; p = p + 1) begin : g_port
                assign hit[p] = write_enable[p] & (write_addr[3*p +: 3] == r);
            end

            // The sequencer never lands two writes on one register in a cycle, so the ports are ORed.
            assign data = ({32{hit[0]}} & write_data[31:0])
                        | ({32{hit[1]}} & write_data[63:32])
                        | ({32{hit[2]}} & write_data[95:64])
                        | ({32{hit[3]}} & write_data[127:96]);

            // Open in reset, so that the register clears at a clock edge even where the
            // synchronized reset is low from power-up and never falls.
            cle_clock_gate u_gate (
                .clk       (clk),
                .enable    ((|hit) | ~rst_n),
                .test_mode (test_mode),
                .gclk      (gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else begin
                    value <= data;
                end
            end

            always @(posedge clk) begin
                if (rst_n) begin
                    assert ((hit & (hit - 4'd1)) == 4'd0);
                end
            end

            assign registers[32*r +: 32] = value;
        end
    endgenerate

    // READ PORTS
    assign read_data_a = registers[32*read_addr_a +: 32];
    assign read_data_b = registers[32*read_addr_b +: 32];

endmodule
