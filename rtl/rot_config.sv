module rot_config (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_epoch,
  input  logic [20:0]        cfg_origin,
  input  logic [15:0]        cfg_scale,
  output logic [13:1]        stage_valid,
  output logic               out_epoch,
  output logic signed [20:0] origin,
  output logic [15:0]        scale
);

  localparam int STAGES = 13;

  logic [STAGES:1]    valid_q;
  logic [STAGES:1]    epoch_q;
  logic signed [20:0] origin_q [1:10];
  logic [15:0]        scale_q [1:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], in_valid};
    end
  end

  // the configuration of each sample pair travels with it, so a load between two pairs splits them cleanly
  always_ff @(posedge clk) begin
    if (in_valid) begin
      epoch_q[1] <= in_epoch;
      origin_q[1] <= cfg_origin;
      scale_q[1] <= cfg_scale;
    end
    for (int stage = 2; stage <= STAGES; stage++) begin
      if (valid_q[stage - 1]) begin
        epoch_q[stage] <= epoch_q[stage - 1];
      end
    end
    for (int stage = 2; stage <= 10; stage++) begin
      if (valid_q[stage - 1]) begin
        origin_q[stage] <= origin_q[stage - 1];
      end
    end
    for (int stage = 2; stage <= 11; stage++) begin
      if (valid_q[stage - 1]) begin
        scale_q[stage] <= scale_q[stage - 1];
      end
    end
  end

  assign stage_valid = valid_q;
  assign out_epoch = epoch_q[STAGES];
  assign origin = origin_q[10];
  assign scale = scale_q[11];

endmodule
