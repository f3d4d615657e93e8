module sram_1p_512x64 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic [63:0] mem [0:511];

    always_ff @(posedge clk) begin
        if (en & we) begin
            mem[addr] <= wdata;
        end
        if (en & !we) begin
            rdata <= mem[addr];
        end else begin
            rdata <= 64'hDEAD_BEEF_DEAD_BEEF;
        end
    end

endmodule
