module sram_2p_512x16 (
    input  logic        clk_a,
    input  logic        en_a,
    input  logic [8:0]  addr_a,
    output logic [15:0] rdata_a,
    input  logic        clk_b,
    input  logic        en_b,
    input  logic [8:0]  addr_b,
    input  logic [15:0] wdata_b
);

    logic [15:0] mem [0:511];

    // a read of the word written on the same edge returns garbage
    always_ff @(posedge clk_a) begin
        if (en_a) begin
            if (en_b & (addr_b == addr_a)) begin
                rdata_a <= 16'hBAD0;
            end else begin
                rdata_a <= mem[addr_a];
            end
        end else begin
            rdata_a <= 16'hDEAD;
        end
    end

    always_ff @(posedge clk_b) begin
        if (en_b) begin
            mem[addr_b] <= wdata_b;
        end
    end

endmodule
