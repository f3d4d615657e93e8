// unit-test stand-in, driven by the bench through hierarchical names
module chan_regs (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        reg_wr,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic [15:0] reg_rdata,
    input  logic        clk,
    input  logic        rst_n,
    output logic [2:0]  cfg_hist_shift,
    output logic [15:0] cfg_min_count,
    output logic [15:0] cfg_margin,
    output logic        cfg_load,
    output logic        reload_done,
    output logic        hist_req,
    output logic [8:0]  hist_addr,
    input  logic        hist_ack,
    input  logic [15:0] hist_word,
    input  logic        transfers_inc,
    input  logic [1:0]  flags_inc,
    input  logic        hdrop_inc
);

    logic [2:0]  shift_value = 3'd4;
    logic [15:0] min_count_value = 16'd16;
    logic [15:0] margin_value = 16'h0040;
    logic        load_strobe = 1'b0;
    logic        request = 1'b0;
    logic [8:0]  request_addr = 9'd0;
    logic        answered;
    logic [15:0] answer;
    logic [7:0]  reload_timer;
    int          transfers;
    int          flags;
    int          hdrops;
    int          acks;

    assign reg_rdata = 16'h0000;
    assign cfg_hist_shift = shift_value;
    assign cfg_min_count = min_count_value;
    assign cfg_margin = margin_value;
    assign cfg_load = load_strobe;
    assign reload_done = reload_timer == 8'd40;
    assign hist_req = request;
    assign hist_addr = request_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reload_timer <= 8'd0;
            transfers <= 0;
            flags <= 0;
            hdrops <= 0;
            acks <= 0;
            answered <= 1'b0;
            answer <= 16'h0000;
        end else begin
            if (reload_timer != 8'd40) begin
                reload_timer <= reload_timer + 8'd1;
            end
            transfers <= transfers + 32'(transfers_inc);
            flags <= flags + 32'(flags_inc[0]) + 32'(flags_inc[1]);
            hdrops <= hdrops + 32'(hdrop_inc);
            if (hist_ack) begin
                acks <= acks + 1;
                answered <= 1'b1;
                answer <= hist_word;
            end else if (!request) begin
                answered <= 1'b0;
            end
        end
    end

endmodule
