// Operation FIFO between the control processor port and the sequencer.
module cle_op_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        op_valid,
    output wire        op_ready,
    input  wire [63:0] op_data,
    output wire        op_idle,

    output wire        head_valid,
    output wire [63:0] head_data,
    input  wire        head_take,
    input  wire        seq_idle
);

    reg  [63:0] entry [0:3];
    reg  [1:0]  wr_ptr;
    reg  [1:0]  rd_ptr;
    reg  [2:0]  count;
    reg         open;   // low from reset until the first clock edge
    reg         idle_q;

    wire push = op_valid && op_ready;
    wire pop  = head_take && head_valid;

    assign op_ready   = open && (count != 3'd4);
    assign head_valid = (count != 3'd0);
    assign head_data  = entry[rd_ptr];
    assign op_idle    = idle_q;

    // POINTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= 2'd0;
            rd_ptr <= 2'd0;
            count  <= 3'd0;
            open   <= 1'b0;
            idle_q <= 1'b0;
        end else begin
            open <= 1'b1;
            if (push) begin
                wr_ptr <= wr_ptr + 2'd1;
            end
            if (pop) begin
                rd_ptr <= rd_ptr + 2'd1;
            end
            if (push && !pop) begin
                count <= count + 3'd1;
            end else if (pop && !push) begin
                count <= count - 3'd1;
            end
            idle_q <= (count == 3'd0) && !push && seq_idle;
        end
    end

    // STORAGE
    genvar index;

    generate
        for (index = 0; index < 4; index = index + 1) begin : g_entry
            wire entry_clk;

            cle_clock_gate u_gate (
                .clk       (clk),
                .enable    (push & (wr_ptr == index)),
                .test_mode (test_mode),
                .gclk      (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry[index] <= op_data;
            end
        end
    endgenerate

endmodule
