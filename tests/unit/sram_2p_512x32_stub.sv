module sram_2p_512x32 (
  input  logic        clk_w,
  input  logic        en_w,
  input  logic [8:0]  addr_w,
  input  logic [31:0] wdata_w,
  input  logic        clk_r,
  input  logic        en_r,
  input  logic [8:0]  addr_r,
  output logic [31:0] rdata_r
);

  logic [31:0] memory [512];

  initial begin
    for (int index = 0; index < 512; index++) begin
      memory[index] = $urandom;
    end
  end

  always_ff @(posedge clk_w) begin
    if (en_w) begin
      memory[addr_w] <= wdata_w;
    end
  end

  // output is garbage in every cycle that does not follow a read
  always_ff @(posedge clk_r) begin
    if (en_r) begin
      rdata_r <= memory[addr_r];
    end else begin
      rdata_r <= $urandom;
    end
  end

endmodule
