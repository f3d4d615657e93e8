module sram_2p_256x32 (
  input  logic        clk_a,
  input  logic        en_a,
  input  logic [7:0]  addr_a,
  output logic [31:0] rdata_a,
  input  logic        clk_b,
  input  logic        en_b,
  input  logic [7:0]  addr_b,
  input  logic [31:0] wdata_b
);

  logic [31:0] mem [256];
  int          collisions;

  initial begin
    collisions = 0;
    for (int i = 0; i < 256; i++) begin
      mem[i] = $urandom;
    end
  end

  // a read of the word written on the same edge returns garbage, like the macro
  always_ff @(posedge clk_a) begin
    if (en_a) begin
      if (en_b && addr_b == addr_a) begin
        rdata_a <= 32'hdead_beef;
        collisions <= collisions + 1;
      end else begin
        rdata_a <= mem[addr_a];
      end
    end
  end

  always_ff @(posedge clk_b) begin
    if (en_b) begin
      mem[addr_b] <= wdata_b;
    end
  end

endmodule
