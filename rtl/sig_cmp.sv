module sig_cmp (
    input  logic        clk,
    input  logic        distance_load,
    input  logic        result_load,
    input  logic        occupied,
    input  logic [15:0] mean,
    input  logic [15:0] ref_prev,
    input  logic [15:0] ref_self,
    input  logic [15:0] ref_next,
    input  logic        use_prev,
    input  logic        use_next,
    input  logic [15:0] threshold,
    output logic        compared,
    output logic [15:0] distance,
    output logic        flag,
    output logic [5:0]  excess
);

    localparam logic [15:0] NO_REF = 16'hFFFF;

    logic [16:0] prev_up;
    logic [16:0] prev_down;
    logic [16:0] self_up;
    logic [16:0] self_down;
    logic [16:0] next_up;
    logic [16:0] next_down;
    logic [15:0] prev_diff;
    logic [15:0] self_diff;
    logic [15:0] next_diff;
    logic        prev_ok;
    logic        self_ok;
    logic        next_ok;
    logic        prev_use;
    logic        self_use;
    logic        next_use;
    logic [15:0] prev_dist;
    logic [15:0] self_dist;
    logic [15:0] next_dist;
    logic [15:0] limit;

    logic        prev_best;
    logic        self_best;
    logic        any_ok;
    logic        all_over;
    logic [15:0] best;
    logic [16:0] prev_over;
    logic [16:0] self_over;
    logic [16:0] next_over;
    logic [16:0] over;

    // absolute differences
    assign prev_up = {1'b0, mean} - {1'b0, ref_prev};
    assign prev_down = {1'b0, ref_prev} - {1'b0, mean};
    assign self_up = {1'b0, mean} - {1'b0, ref_self};
    assign self_down = {1'b0, ref_self} - {1'b0, mean};
    assign next_up = {1'b0, mean} - {1'b0, ref_next};
    assign next_down = {1'b0, ref_next} - {1'b0, mean};
    assign prev_diff = prev_up[16] ? prev_down[15:0] : prev_up[15:0];
    assign self_diff = self_up[16] ? self_down[15:0] : self_up[15:0];
    assign next_diff = next_up[16] ? next_down[15:0] : next_up[15:0];

    assign prev_ok = occupied & use_prev & (ref_prev != NO_REF);
    assign self_ok = occupied & (ref_self != NO_REF);
    assign next_ok = occupied & use_next & (ref_next != NO_REF);

    always_ff @(posedge clk) begin
        if (distance_load) begin
            prev_use <= prev_ok;
            self_use <= self_ok;
            next_use <= next_ok;
            prev_dist <= prev_diff;
            self_dist <= self_diff;
            next_dist <= next_diff;
            limit <= threshold;
        end
    end

    // minimum, compares against each other and the threshold side by side
    assign prev_best = prev_use & (!self_use | (prev_dist <= self_dist)) & (!next_use | (prev_dist <= next_dist));
    assign self_best = self_use & !prev_best & (!next_use | (self_dist <= next_dist));
    assign any_ok = prev_use | self_use | next_use;
    assign prev_over = {1'b0, prev_dist} - {1'b0, limit};
    assign self_over = {1'b0, self_dist} - {1'b0, limit};
    assign next_over = {1'b0, next_dist} - {1'b0, limit};
    assign all_over = (!prev_use | (prev_dist > limit)) & (!self_use | (self_dist > limit)) & (!next_use | (next_dist > limit));

    always_comb begin
        if (prev_best) begin
            best = prev_dist;
            over = prev_over;
        end else if (self_best) begin
            best = self_dist;
            over = self_over;
        end else begin
            best = next_dist;
            over = next_over;
        end
    end

    always_ff @(posedge clk) begin
        if (result_load) begin
            compared <= any_ok;
            distance <= best;
            flag <= any_ok & all_over;
            excess <= (over[15:10] != 6'd0) ? 6'd63 : over[9:4];
        end
    end

endmodule
