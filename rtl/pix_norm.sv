module pix_norm (
    input  logic        clk,
    input  logic        product_load,
    input  logic        mean_load,
    input  logic [14:0] sum,
    input  logic [3:0]  count,
    output logic [15:0] mean
);

    logic [22:0] recip;
    logic [27:0] high_full;
    logic [24:0] low_full;
    logic [23:0] high_product;
    logic [14:0] low_product;
    logic [23:0] total;

    // ceil(2^22 / count), floor(sum * recip / 2^18) is exact for every sum below 2^15
    always_comb begin
        case (count)
            4'd1: recip = 23'd4194304;
            4'd2: recip = 23'd2097152;
            4'd3: recip = 23'd1398102;
            4'd4: recip = 23'd1048576;
            4'd5: recip = 23'd838861;
            4'd6: recip = 23'd699051;
            4'd7: recip = 23'd599187;
            4'd8: recip = 23'd524288;
            default: recip = 23'd0;
        endcase
    end

    // partial products, split at bit 10 of the reciprocal
    assign high_full = sum * recip[22:10];
    assign low_full = sum * recip[9:0];

    always_ff @(posedge clk) begin
        if (product_load) begin
            high_product <= high_full[23:0];
            low_product <= low_full[24:10];
        end
    end

    // the low ten bits of the low product cannot carry into bit 18
    assign total = high_product + {9'd0, low_product};

    always_ff @(posedge clk) begin
        if (mean_load) begin
            mean <= total[23:8];
        end
    end

endmodule
