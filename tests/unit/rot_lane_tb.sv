module rot_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 13;
  localparam int SAMPLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_epoch = 1'b0;
  logic [47:0] in_pol = '0;
  logic [19:0] in_radius = '0;
  logic [19:0] in_angle = '0;
  logic [19:0] cfg_ofs = '0;
  logic [20:0] cfg_origin = '0;
  logic [15:0] cfg_scale = '0;
  logic        out_valid;
  logic        out_epoch;
  logic        out_offgrid;
  logic [18:0] out_pos;
  logic [3:0]  out_sector;
  logic [47:0] out_pol;

  logic [96:0] stimulus [SAMPLES];
  logic [23:0] expected [SAMPLES];

  typedef struct {
    int          index;
    longint      cycle;
    logic        epoch;
    logic [47:0] pol;
  } entry_t;

  entry_t pending [$];
  longint cycle = 0;
  int     checked = 0;
  int     errors = 0;
  int     offgrid = 0;

  logic [13:1]        stage_valid;
  logic signed [20:0] origin;
  logic [15:0]        scale;

  rot_config u_config (.clk, .rst_n, .in_valid, .in_epoch, .cfg_origin, .cfg_scale, .stage_valid, .out_epoch, .origin, .scale);

  rot_lane dut (.clk, .in_valid, .stage_valid, .in_pol, .in_radius, .in_angle, .cfg_ofs, .origin, .scale, .out_offgrid,
                .out_pos, .out_sector, .out_pol);

  assign out_valid = stage_valid[13];

  always #4.235 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // drive one sample per cycle with random gaps and random configuration in the gaps
  initial begin
    $readmemh("build/unit_front/rot_lane.stim", stimulus);
    $readmemh("build/unit_front/rot_lane.expect", expected);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int index = 0; index < SAMPLES; index++) begin
      while ($urandom_range(3) == 0) begin
        in_valid <= 1'b0;
        in_radius <= 20'($urandom);
        in_angle <= 20'($urandom);
        cfg_ofs <= 20'($urandom);
        cfg_origin <= 21'($urandom);
        cfg_scale <= 16'($urandom);
        @(posedge clk);
      end
      in_valid <= 1'b1;
      in_epoch <= 1'($urandom);
      in_pol <= {16'($urandom), 32'($urandom)};
      {in_radius, in_angle, cfg_ofs, cfg_origin, cfg_scale} <= stimulus[index];
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);
    if (pending.size() != 0) begin
      $display("rot_lane: %0d samples never came out", pending.size());
      errors++;
    end
    if (checked != SAMPLES) begin
      errors++;
    end
    $display("rot_lane: %0d samples checked, %0d off the grid, %0d errors", checked, offgrid, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  int input_index = 0;

  always @(posedge clk) begin
    if (rst_n && in_valid) begin
      pending.push_back('{input_index, cycle, in_epoch, in_pol});
      input_index <= input_index + 1;
    end
    if (out_valid) begin
      entry_t      head;
      logic [23:0] want;
      head = pending.pop_front();
      want = expected[head.index];
      checked++;
      offgrid += int'(want[23]);
      if (cycle - head.cycle != LATENCY || out_epoch != head.epoch || out_pol != head.pol
          || out_offgrid != want[23] || out_sector != want[22:19]
          || (!want[23] && out_pos != want[18:0])) begin
        if (errors < 10) begin
          $display("rot_lane: sample %0d latency %0d got offgrid %b sector %h pos %h, want %b %h %h",
                   head.index, cycle - head.cycle, out_offgrid, out_sector, out_pos,
                   want[23], want[22:19], want[18:0]);
        end
        errors++;
      end
    end
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
