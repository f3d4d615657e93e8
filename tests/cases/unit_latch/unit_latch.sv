module unit_latch (
    input  logic       enable,
    input  logic [3:0] data,
    output logic [3:0] held
);

    // held keeps its value while enable is low, so it becomes a latch
    always_comb begin
        if (enable) begin
            held = data;
        end
    end

endmodule
