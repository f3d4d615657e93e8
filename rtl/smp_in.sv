module smp_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [47:0] smp_pol0,
  input  logic [19:0] smp_radius0,
  input  logic [19:0] smp_angle0,
  input  logic [47:0] smp_pol1,
  input  logic [19:0] smp_radius1,
  input  logic [19:0] smp_angle1,
  output logic        s_valid,
  output logic [47:0] s_pol0,
  output logic [19:0] s_radius0,
  output logic [19:0] s_angle0,
  output logic [47:0] s_pol1,
  output logic [19:0] s_radius1,
  output logic [19:0] s_angle1
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= smp_valid;
    end
  end

  // samples load only when valid, so the clock of these registers can be gated
  always_ff @(posedge clk) begin
    if (smp_valid) begin
      s_pol0 <= smp_pol0;
      s_radius0 <= smp_radius0;
      s_angle0 <= smp_angle0;
      s_pol1 <= smp_pol1;
      s_radius1 <= smp_radius1;
      s_angle1 <= smp_angle1;
    end
  end

endmodule
