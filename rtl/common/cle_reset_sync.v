// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module cle_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg [1:0] stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // Scan reaches every flop's reset through the raw port in test mode.
    assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
