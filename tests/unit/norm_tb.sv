`timescale 1ns/1ps

module norm_tb;

    logic        clk = 1'b0;
    logic [14:0] sum = '0;
    logic [3:0]  count = '0;
    logic [15:0] mean;
    int          errors = 0;
    int          checked = 0;
    int unsigned want [$];

    always #4.235 clk = !clk;

    pix_norm dut (
        .clk   (clk),
        .sum   (sum),
        .count (count),
        .mean  (mean)
    );

    // two-cycle latency, one input per cycle
    always @(posedge clk) begin
        if (want.size() > 2) begin
            int unsigned expected;
            expected = want.pop_front();
            checked++;
            if (mean != 16'(expected)) begin
                errors++;
                if (errors < 10) begin
                    $display("mean %0d, want %0d", mean, expected);
                end
            end
        end
    end

    initial begin
        for (int c = 1; c <= 8; c++) begin
            for (int s = 0; s < 32768; s++) begin
                @(negedge clk);
                sum = 15'(s);
                count = 4'(c);
                want.push_back(((s * 16) / c) & 16'hFFFF);
            end
        end
        for (int extra = 0; extra < 3; extra++) begin
            @(negedge clk);
            sum = '0;
            count = 4'd1;
            want.push_back(0);
        end
        @(negedge clk);
        $display("pix_norm: %0d checked, %0d errors", checked, errors);
        if (errors == 0 && checked >= 262144) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
