module rot_lane (
  input  logic               clk,
  input  logic               in_valid,
  input  logic [13:1]        stage_valid,     // from the shared configuration pipeline
  input  logic [47:0]        in_pol,
  input  logic [19:0]        in_radius,
  input  logic [19:0]        in_angle,
  input  logic [19:0]        cfg_ofs,
  input  logic signed [20:0] origin,
  input  logic [15:0]        scale,
  output logic               out_offgrid,
  output logic [18:0]        out_pos,
  output logic [3:0]         out_sector,
  output logic [47:0]        out_pol
);

  localparam int STAGES = 13;

  // atan(2^-i) in units of 2^-24 turn
  localparam logic [17:0][23:0] ANGLE = {
    24'd20, 24'd41, 24'd81, 24'd163, 24'd326, 24'd652, 24'd1304, 24'd2608, 24'd5215,
    24'd10430, 24'd20860, 24'd41718, 24'd83416, 24'd166669, 24'd332050, 24'd654136,
    24'd1238021, 24'd2097152
  };

  logic [47:0]        pol_q [1:STAGES];
  logic [3:0]         sector_q [2:STAGES];

  logic [19:0]        theta_q;
  logic [27:0]        radius_high_q;
  logic [26:0]        radius_low_q;
  logic [35:0]        radius_product;
  logic signed [24:0] radius_plus;
  logic signed [24:0] radius_minus;

  logic signed [24:0] x_q [2:10];
  logic signed [24:0] y_q [2:10];
  logic signed [21:0] z_start_q;
  logic signed [23:0] z_stage [2:10];
  logic signed [24:0] x_next [3:10];
  logic signed [24:0] y_next [3:10];

  logic               forward_last;
  logic signed [24:0] x_last_term;
  logic signed [24:0] x_last;
  logic signed [24:0] distance;
  logic [21:0]        distance_q;
  logic [12:11]       negative_q;
  logic [29:0]        product_low_q;
  logic [29:0]        product_high_q;
  logic [37:0]        product;
  logic [18:0]        grid;

  // every stage loads only behind a valid sample, so its clock can be gated
  always_ff @(posedge clk) begin
    if (in_valid) begin
      pol_q[1] <= in_pol;
    end
    for (int stage = 2; stage <= STAGES; stage++) begin
      if (stage_valid[stage - 1]) begin
        pol_q[stage] <= pol_q[stage - 1];
      end
    end
    if (stage_valid[1]) begin
      sector_q[2] <= theta_q[19:16];
    end
    for (int stage = 3; stage <= STAGES; stage++) begin
      if (stage_valid[stage - 1]) begin
        sector_q[stage] <= sector_q[stage - 1];
      end
    end
  end

  assign out_pol = pol_q[STAGES];
  assign out_sector = sector_q[STAGES];

  // angle offset and radius pre-scaling, split at bit 8 of 39797
  always_ff @(posedge clk) begin
    if (in_valid) begin
      theta_q <= in_angle + cfg_ofs;
      radius_high_q <= in_radius * 8'h9b;
      radius_low_q <= in_radius * 7'h75;
    end
  end

  assign radius_product = {radius_high_q, 8'd0} + 36'(radius_low_q);
  assign radius_plus = 25'(radius_product[35:14]);
  assign radius_minus = -radius_plus;

  // quadrant pre-rotation folded into iteration 0, which always turns forward since z starts non-negative
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      x_q[2] <= (theta_q[19] ^ theta_q[18]) ? radius_minus : radius_plus;
      y_q[2] <= theta_q[19] ? radius_minus : radius_plus;
      z_start_q <= {theta_q[17:0], 4'd0} - 22'(ANGLE[0]);
    end
  end

  assign z_stage[2] = 24'(z_start_q);

  // iterations 1 to 16, two per stage.
  // the residual angle after iteration i fits in 23 - i bits for every theta, so z narrows along the pipeline.
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    localparam int FIRST = 2 * pair + 1;
    localparam int SECOND = 2 * pair + 2;
    localparam int MIDDLE_BITS = 23 - FIRST;
    localparam int Z_BITS = 23 - SECOND;

    logic               forward_first;
    logic signed [24:0] x_term_first;
    logic signed [24:0] y_term_first;
    logic signed [24:0] x_first;
    logic signed [24:0] y_first;
    logic signed [23:0] z_first;
    logic               forward_second;
    logic signed [24:0] x_term_second;
    logic signed [24:0] y_term_second;
    logic signed [23:0] z_second;
    logic [Z_BITS-1:0]  z_q;

    assign forward_first = !z_stage[pair + 2][23];
    assign x_term_first = y_q[pair + 2] >>> FIRST;
    assign y_term_first = x_q[pair + 2] >>> FIRST;
    assign x_first = x_q[pair + 2] + (x_term_first ^ {25{forward_first}}) + 25'(forward_first);
    assign y_first = y_q[pair + 2] + (y_term_first ^ {25{!forward_first}}) + 25'(!forward_first);
    assign z_first = z_stage[pair + 2] + (ANGLE[FIRST] ^ {24{forward_first}}) + 24'(forward_first);

    assign forward_second = !z_first[MIDDLE_BITS - 1];
    assign x_term_second = y_first >>> SECOND;
    assign y_term_second = x_first >>> SECOND;
    assign x_next[pair + 3] = x_first + (x_term_second ^ {25{forward_second}}) + 25'(forward_second);
    assign y_next[pair + 3] = y_first + (y_term_second ^ {25{!forward_second}}) + 25'(!forward_second);
    assign z_second = z_first + (ANGLE[SECOND] ^ {24{forward_second}}) + 24'(forward_second);

    always_ff @(posedge clk) begin
      if (stage_valid[pair + 2]) begin
        z_q <= z_second[Z_BITS-1:0];
      end
    end

    assign z_stage[pair + 3] = 24'(signed'(z_q));
  end

  always_ff @(posedge clk) begin
    for (int stage = 3; stage <= 10; stage++) begin
      if (stage_valid[stage - 1]) begin
        x_q[stage] <= x_next[stage];
        y_q[stage] <= y_next[stage];
      end
    end
  end

  // iteration 17 and origin
  assign forward_last = !z_stage[10][23];
  assign x_last_term = y_q[10] >>> 17;
  assign x_last = x_q[10] + (x_last_term ^ {25{forward_last}}) + 25'(forward_last);
  assign distance = (x_last >>> 2) - 25'(origin);

  always_ff @(posedge clk) begin
    if (stage_valid[10]) begin
      distance_q <= distance[21:0];
      negative_q[11] <= distance[24];
    end
  end

  // scale multiply in two byte halves
  always_ff @(posedge clk) begin
    if (stage_valid[11]) begin
      product_low_q <= distance_q * scale[7:0];
      product_high_q <= distance_q * scale[15:8];
      negative_q[12] <= negative_q[11];
    end
  end

  assign product = 38'(product_low_q) + {product_high_q, 8'd0};
  assign grid = product[32:14];

  // scan position runs backwards while falling
  always_ff @(posedge clk) begin
    if (stage_valid[12]) begin
      out_offgrid <= negative_q[12] || (product[37:33] != '0);
      out_pos <= sector_q[12][3] ? grid : ~grid;
    end
  end

endmodule
