module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,
    output logic        reg_wr,
    output logic [7:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic [15:0] reg_rdata
);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out <= 8'h00;
        end else begin
            ring_out <= ring_in;
        end
    end

    assign reg_wr = 1'b0;
    assign reg_addr = 8'h00;
    assign reg_wdata = 16'h0000;

endmodule
