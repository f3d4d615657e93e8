module hist #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  upd_valid,
    input  logic                  upd_slot,
    input  logic [3:0]            upd_sector,
    input  logic [2:0]            upd_shift,
    input  logic [LANES-1:0]      upd_compared,
    input  logic [16*LANES-1:0]   upd_distance,

    input  logic [15:0]           eng_min_count,
    input  logic [15:0]           eng_margin,
    input  logic [2:0]            eng_shift,

    input  logic                  publish,
    input  logic [3:0]            thr_sector,
    output logic [15:0]           thr_value,

    input  logic                  read_req,
    input  logic [8:0]            read_addr,
    output logic                  read_ack,
    output logic [15:0]           read_word,

    output logic                  hdrop,
    output logic                  clear_done,
    input  logic                  scan_en
);

    localparam logic [1:0] OP_UPDATE = 2'd0;
    localparam logic [1:0] OP_ENGINE = 2'd1;
    localparam logic [1:0] OP_PEEK = 2'd2;

    logic        clear_busy;
    logic [8:0]  clear_addr;
    logic [8:0]  eng_word;
    logic        clear_clk;
    logic        engine_clk;
    logic        read_served;

    logic [15:0] source;
    logic [15:0] scaled;
    logic [4:0]  bin;
    logic        any_compared;
    logic        do_engine;
    logic        do_update;
    logic        do_peek;
    logic        launch;
    logic [1:0]  launch_kind;
    logic [8:0]  launch_addr;
    logic        launch_write;

    logic        h1_valid;
    logic [1:0]  h1_kind;
    logic [8:0]  h1_addr;
    logic        h1_write;
    logic [15:0] read_data;

    logic        h2_valid;
    logic [1:0]  h2_kind;
    logic [8:0]  h2_addr;
    logic        h2_write;
    logic        h2_match1;
    logic        h2_match2;
    logic [15:0] value;
    logic [15:0] result;

    logic        fwd1_valid;
    logic [8:0]  fwd1_addr;
    logic [15:0] fwd1_value;
    logic [15:0] fwd2_value;

    logic        h3_engine;
    logic [8:0]  h3_addr;
    logic        h3_reach;
    logic        h3_big;

    logic        k_valid;
    logic [4:0]  k_bin;
    logic        big;
    logic [15:0] age;
    logic [15:0] age_next;
    logic        age_clk;
    logic        last_reach;
    logic [4:0]  last_bin;
    logic [12:0] step;
    logic [16:0] raised;

    logic        pend_valid;
    logic [3:0]  pend_sector;
    logic [15:0] pend_value;
    logic [15:0] thr [0:15];

    logic        ram_en_b;
    logic [8:0]  ram_addr_b;
    logic [15:0] ram_wdata_b;
    logic [15:0] ram_rdata_a;

    // clear pass after reset
    clk_gate u_clear_gate (
        .clk     (clk),
        .en      (clear_busy || !rst_n),
        .test_en (scan_en),
        .gclk    (clear_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_busy <= 1'b1;
        end else if (clear_busy && clear_addr == 9'd511) begin
            clear_busy <= 1'b0;
        end
    end

    always_ff @(posedge clear_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_addr <= 9'd0;
        end else begin
            clear_addr <= clear_addr + 9'd1;
        end
    end

    assign clear_done = !clear_busy;

    // bin of the update source
    assign source = upd_compared[0] ? upd_distance[15:0] : upd_distance[16*LANES-1 -: 16];
    assign any_compared = |upd_compared;
    assign scaled = source >> upd_shift;
    assign bin = (scaled > 16'd31) ? 5'd31 : scaled[4:0];

    // launch: engine slot, update, or the ring's read when port A is free
    assign do_engine = upd_valid & upd_slot & !clear_busy;
    assign do_update = upd_valid & !upd_slot & any_compared & !clear_busy;
    assign do_peek = !do_engine & !do_update & read_req & !read_served & !clear_busy;
    assign launch = do_engine | do_update | do_peek;
    assign hdrop = upd_valid & any_compared & (upd_slot | clear_busy);

    always_comb begin
        if (do_engine) begin
            launch_kind = OP_ENGINE;
            launch_addr = eng_word;
            launch_write = age[eng_word[8:5]];
        end else if (do_update) begin
            launch_kind = OP_UPDATE;
            launch_addr = {upd_sector, bin};
            launch_write = 1'b1;
        end else begin
            launch_kind = OP_PEEK;
            launch_addr = read_addr;
            launch_write = 1'b0;
        end
    end

    clk_gate u_engine_gate (
        .clk     (clk),
        .en      ((upd_valid & upd_slot) || !rst_n),
        .test_en (scan_en),
        .gclk    (engine_clk)
    );

    always_ff @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_word <= 9'd0;
        end else begin
            eng_word <= eng_word + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_served <= 1'b0;
        end else begin
            if (do_peek) begin
                read_served <= 1'b1;
            end else if (!read_req) begin
                read_served <= 1'b0;
            end
        end
    end

    // read data register and address compares
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h1_valid <= 1'b0;
            h2_valid <= 1'b0;
        end else begin
            h1_valid <= launch;
            h2_valid <= h1_valid;
        end
    end

    always_ff @(posedge clk) begin
        h1_kind <= launch_kind;
        h1_addr <= launch_addr;
        h1_write <= launch_write;
        read_data <= ram_rdata_a;
        h2_kind <= h1_kind;
        h2_addr <= h1_addr;
        h2_write <= h1_write;
        h2_match1 <= h2_valid & h2_write & (h2_addr == h1_addr);
        h2_match2 <= fwd1_valid & (fwd1_addr == h1_addr);
    end

    // newest in-flight value first, a same-edge read of a written word is undefined
    always_comb begin
        if (h2_match1) begin
            value = fwd1_value;
        end else if (h2_match2) begin
            value = fwd2_value;
        end else begin
            value = read_data;
        end
        if (h2_kind == OP_UPDATE) begin
            result = value + {15'd0, value != 16'hFFFF};
        end else begin
            result = {1'b0, value[15:1]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fwd1_valid <= 1'b0;
            h3_engine <= 1'b0;
            read_ack <= 1'b0;
        end else begin
            fwd1_valid <= h2_valid & h2_write;
            h3_engine <= h2_valid & (h2_kind == OP_ENGINE);
            read_ack <= h2_valid & (h2_kind == OP_PEEK);
        end
    end

    always_ff @(posedge clk) begin
        fwd1_addr <= h2_addr;
        fwd1_value <= result;
        fwd2_value <= fwd1_value;
        h3_addr <= h2_addr;
        h3_reach <= value >= eng_min_count;
        h3_big <= value[15];
        if (h2_valid & (h2_kind == OP_PEEK)) begin
            read_word <= value;
        end
    end

    assign ram_en_b = clear_busy | (h2_valid & h2_write);
    assign ram_addr_b = clear_busy ? clear_addr : h2_addr;
    assign ram_wdata_b = clear_busy ? 16'd0 : result;

    sram_2p_512x16 u_ram (
        .clk_a   (clk),
        .en_a    (launch),
        .addr_a  (launch_addr),
        .rdata_a (ram_rdata_a),
        .clk_b   (clk),
        .en_b    (ram_en_b),
        .addr_b  (ram_addr_b),
        .wdata_b (ram_wdata_b)
    );

    // threshold engine: largest bin reaching min_count, overflow guard for ageing
    assign last_reach = h3_reach | k_valid;
    assign last_bin = h3_reach ? h3_addr[4:0] : k_bin;
    assign step = {7'd0, last_bin + 6'd1} << eng_shift;
    assign raised = {4'd0, step} + {1'b0, eng_margin};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k_valid <= 1'b0;
            k_bin <= 5'd0;
            big <= 1'b0;
            pend_valid <= 1'b0;
            pend_sector <= 4'd0;
            pend_value <= 16'hFFFF;
        end else begin
            if (h3_engine) begin
                if (h3_addr[4:0] == 5'd31) begin
                    k_valid <= 1'b0;
                    big <= 1'b0;
                    pend_valid <= 1'b1;
                    pend_sector <= h3_addr[8:5];
                    if (!last_reach | raised[16]) begin
                        pend_value <= 16'hFFFF;
                    end else begin
                        pend_value <= raised[15:0];
                    end
                end else begin
                    k_valid <= last_reach;
                    k_bin <= last_bin;
                    big <= big | h3_big;
                end
            end else if (publish) begin
                pend_valid <= 1'b0;
            end
        end
    end

    // sector ages, behind one clock gate
    always_comb begin
        age_next = age;
        age_next[h3_addr[8:5]] = big | h3_big;
    end

    clk_gate u_age_gate (
        .clk     (clk),
        .en      ((h3_engine && h3_addr[4:0] == 5'd31) || !rst_n),
        .test_en (scan_en),
        .gclk    (age_clk)
    );

    always_ff @(posedge age_clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= 16'd0;
        end else begin
            age <= age_next;
        end
    end

    // publication one engine slot after the pass ends
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int sector = 0; sector < 16; sector++) begin
                thr[sector] <= 16'hFFFF;
            end
        end else if (publish & pend_valid) begin
            thr[pend_sector] <= pend_value;
        end
    end

    assign thr_value = thr[thr_sector];

    // activity rule: each clock gate opens only for its own cause, or in reset
    clear_gate_cause: assert property (@(posedge clear_clk) disable iff (!rst_n) clear_busy || !rst_n)
        else $error("histogram: clear address clocked outside the clear pass");

    engine_gate_cause: assert property (@(posedge engine_clk) disable iff (!rst_n) (upd_valid & upd_slot) || !rst_n)
        else $error("histogram: engine word clocked without a slot transfer");

    age_gate_cause: assert property (@(posedge age_clk) disable iff (!rst_n) (h3_engine && h3_addr[4:0] == 5'd31) || !rst_n)
        else $error("histogram: sector ages clocked without the end of a sector's engine pass");

    // activity rule: the word read for a snapshot loads only with the snapshot's read
    read_word_load: assert property (@(posedge clk) (h2_valid & (h2_kind == OP_PEEK)) == 1'b0 |=> $stable(read_word))
        else $error("histogram: snapshot word loaded without a snapshot read");

endmodule
