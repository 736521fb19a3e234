// Reset synchronizer

module lsu_reset_sync (
    input  logic clk,
    input  logic raw_rst_n,
    output logic rst_n
);

    logic stage1;

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge raw_rst_n) begin
        if (!raw_rst_n) begin
            stage1 <= 1'b0;
            rst_n  <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            rst_n  <= stage1;
        end
    end

endmodule
