module sig_store #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  fetch_valid,
    input  logic [1:0]            fetch_index,
    input  logic                  fetch_line_start,
    input  logic                  fetch_dir,
    input  logic [8:0]            fetch_word,

    input  logic [1:0]            pre_index,
    input  logic                  pre_line_start,
    input  logic                  pre_dir,
    input  logic [8:0]            pre_word,

    input  logic                  cmp_valid,
    input  logic [1:0]            cmp_index,
    input  logic [8:0]            cmp_word,
    input  logic [LANES-1:0]      cmp_occupied,
    input  logic [16*LANES-1:0]   cmp_mean,

    output logic [16*LANES-1:0]   ref_prev,
    output logic [16*LANES-1:0]   ref_self,
    output logic [16*LANES-1:0]   ref_next,
    output logic [LANES-1:0]      use_prev,
    output logic [LANES-1:0]      use_next,
    output logic                  clear_done,
    input  logic                  scan_en
);

    localparam logic [1:0] LAST_INDEX = 2'(4 / LANES - 1);

    localparam logic [1:0] LOAD_NONE = 2'd0;
    localparam logic [1:0] LOAD_SELF = 2'd1;
    localparam logic [1:0] LOAD_AHEAD = 2'd2;
    localparam logic [1:0] LOAD_SHIFT = 2'd3;

    logic        clear_busy;
    logic [8:0]  clear_addr;
    logic        clear_clk;

    logic        ahead_pending;
    logic [8:0]  ahead_addr;
    logic [1:0]  load_kind;

    logic [63:0] word_prev;
    logic [63:0] word_self;
    logic [63:0] word_ahead;
    logic [63:0] assembly;
    logic [63:0] merged;

    logic        write_pending;
    logic [8:0]  write_addr;

    logic [8:0]  fetch_next;
    logic        quad_fetch;
    logic        read_fire;
    logic [8:0]  read_addr;
    logic [1:0]  read_kind;
    logic        write_due;
    logic        write_fire;
    logic [8:0]  write_target;

    logic        ram_en;
    logic        ram_we;
    logic [8:0]  ram_addr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_rdata;

    logic [4*LANES-1:0] self_sel_all;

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

    // reads: the quad's own word after a line start, then one word ahead in scan order
    assign fetch_next = fetch_dir ? fetch_word - 9'd1 : fetch_word + 9'd1;
    assign quad_fetch = fetch_valid & !clear_busy & (fetch_line_start | (fetch_index == 2'd0));

    always_comb begin
        read_fire = 1'b0;
        read_addr = fetch_next;
        read_kind = LOAD_NONE;
        if (ahead_pending) begin
            read_fire = 1'b1;
            read_addr = ahead_addr;
            read_kind = LOAD_AHEAD;
        end else if (quad_fetch) begin
            read_fire = 1'b1;
            if (fetch_line_start) begin
                read_addr = fetch_word;
                read_kind = LOAD_SELF;
            end else begin
                read_addr = fetch_next;
                read_kind = LOAD_SHIFT;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_pending <= 1'b0;
            load_kind <= LOAD_NONE;
        end else begin
            ahead_pending <= quad_fetch & fetch_line_start & !ahead_pending;
            load_kind <= read_kind;
        end
    end

    always_ff @(posedge clk) begin
        ahead_addr <= fetch_next;
    end

    // read data straight into the word registers
    always_ff @(posedge clk) begin
        case (load_kind)
            LOAD_SELF: begin
                word_self <= ram_rdata;
            end
            LOAD_AHEAD: begin
                word_ahead <= ram_rdata;
            end
            LOAD_SHIFT: begin
                word_prev <= word_self;
                word_self <= word_ahead;
                word_ahead <= ram_rdata;
            end
            default: begin
            end
        endcase
    end

    // reference selects decoded a stage ahead: own word fields 0-3, then the outer word's field 0 and 3
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [2:0]  pos;
        logic [1:0]  field;
        logic [5:0]  prev_pick;
        logic [5:0]  next_pick;
        logic [3:0]  self_pick;
        logic [5:0]  prev_sel;
        logic [5:0]  next_sel;
        logic [3:0]  self_sel;
        logic        prev_on;
        logic        next_on;
        logic        prev_use;
        logic        next_use;
        logic [15:0] self_ref;
        logic [15:0] prev_ref;
        logic [15:0] next_ref;

        assign pos = 3'(LANES) * {1'b0, pre_index} + 3'(lane);
        assign field = pre_dir ? 2'd3 - pos[1:0] : pos[1:0];

        always_comb begin
            self_pick = 4'b0001 << field;
            prev_pick = 6'd0;
            next_pick = 6'd0;
            if (pos == 3'd0) begin
                prev_pick = pre_dir ? 6'b010000 : 6'b100000;
            end else begin
                prev_pick[3:0] = pre_dir ? self_pick << 1 : self_pick >> 1;
            end
            if (pos == 3'd3) begin
                next_pick = pre_dir ? 6'b100000 : 6'b010000;
            end else begin
                next_pick[3:0] = pre_dir ? self_pick >> 1 : self_pick << 1;
            end
        end

        // neighbours outside the die line, and the predecessor of a new window
        assign prev_on = !((lane == 0) & pre_line_start) & !((pos == 3'd0) & (pre_dir ? pre_word == 9'd511 : pre_word == 9'd0));
        assign next_on = !((pos == 3'd3) & (pre_dir ? pre_word == 9'd0 : pre_word == 9'd511));

        always_ff @(posedge clk) begin
            self_sel <= self_pick;
            prev_sel <= prev_pick;
            next_sel <= next_pick;
            prev_use <= prev_on;
            next_use <= next_on;
        end

        assign use_prev[lane] = prev_use;
        assign use_next[lane] = next_use;
        assign self_sel_all[4*lane +: 4] = self_sel;

        always_comb begin
            self_ref = '0;
            prev_ref = ({16{prev_sel[4]}} & word_prev[15:0]) | ({16{prev_sel[5]}} & word_prev[63:48]);
            next_ref = ({16{next_sel[4]}} & word_ahead[15:0]) | ({16{next_sel[5]}} & word_ahead[63:48]);
            for (int f = 0; f < 4; f++) begin
                self_ref = self_ref | ({16{self_sel[f]}} & word_self[16*f +: 16]);
                prev_ref = prev_ref | ({16{prev_sel[f]}} & word_self[16*f +: 16]);
                next_ref = next_ref | ({16{next_sel[f]}} & word_self[16*f +: 16]);
            end
        end

        assign ref_self[16*lane +: 16] = self_ref;
        assign ref_prev[16*lane +: 16] = prev_ref;
        assign ref_next[16*lane +: 16] = next_ref;
    end

    // write-back word: mean of an occupied pixel, old reference of an empty one
    always_comb begin
        merged = assembly;
        if (cmp_valid) begin
            for (int lane = 0; lane < LANES; lane++) begin
                for (int f = 0; f < 4; f++) begin
                    if (self_sel_all[4*lane + f]) begin
                        merged[16*f +: 16] = cmp_occupied[lane] ? cmp_mean[16*lane +: 16] : ref_self[16*lane +: 16];
                    end
                end
            end
        end
    end

    // write-back when the quad's last transfer is compared, one cycle later if a read takes the port
    assign write_due = cmp_valid & (cmp_index == LAST_INDEX);
    assign write_fire = (write_due | write_pending) & !read_fire;
    assign write_target = write_pending ? write_addr : cmp_word;

    always_ff @(posedge clk) begin
        assembly <= merged;
        if (write_due) begin
            write_addr <= cmp_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= (write_due | write_pending) & read_fire;
        end
    end

    assign ram_en = clear_busy | read_fire | write_fire;
    assign ram_we = clear_busy | !read_fire;
    assign ram_addr = clear_busy ? clear_addr : (read_fire ? read_addr : write_target);
    assign ram_wdata = clear_busy ? 64'hFFFF_FFFF_FFFF_FFFF : merged;

    sram_1p_512x64 u_ram (
        .clk   (clk),
        .en    (ram_en),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
    );

    // activity rule: a read only for a valid quad fetch or the read-ahead behind a line start. The rules of both
    // levels compare two sampled cycles and never a value from before the first edge, so that a start from
    // random register values before the reset does not trip them.
    read_has_cause: assert property (@(posedge clk) disable iff (!rst_n)
        (fetch_valid && fetch_line_start && ~clear_busy) == 1'b0
        |=> fetch_valid && (fetch_line_start || fetch_index == 2'd0) || !(ram_en && !ram_we))
        else $error("reference store: read of word %0d without a quad fetch or read-ahead", ram_addr);

    clear_gate_cause: assert property (@(posedge clear_clk) disable iff (!rst_n) clear_busy || !rst_n)
        else $error("reference store: clear address clocked outside the clear pass");

endmodule
