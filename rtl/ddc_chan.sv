module ddc_chan #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  ring_clk,
    input  logic                  ring_rst_n,

    input  logic                  pix_valid,
    input  logic [1:0]            pix_index,
    input  logic                  pix_line_start,
    input  logic                  pix_dir,
    input  logic [3:0]            pix_sector,
    input  logic [7:0]            pix_die,
    input  logic [10:0]           pix_pixel,
    input  logic [15*LANES-1:0]   pix_sum,
    input  logic [4*LANES-1:0]    pix_count,

    output logic [LANES-1:0]      flag_valid,
    output logic [LANES-1:0]      flag_dir,
    output logic [8*LANES-1:0]    flag_die,
    output logic [11*LANES-1:0]   flag_pixel,
    output logic [6*LANES-1:0]    flag_excess,

    output logic                  cfg_ready,

    input  logic [7:0]            ring_in,
    output logic [7:0]            ring_out,

    input  logic                  scan_en,
    input  logic                  scan_mode,
    input  logic [1:0]            scan_in,
    output logic [1:0]            scan_out
);

    localparam logic [2:0] SHIFT_RESET = 3'd4;
    localparam logic [15:0] MIN_COUNT_RESET = 16'd16;
    localparam logic [15:0] MARGIN_RESET = 16'h0040;

    // ring side
    logic        reg_wr;
    logic [7:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic [15:0] reg_rdata;

    logic [2:0]  cfg_hist_shift;
    logic [15:0] cfg_min_count;
    logic [15:0] cfg_margin;
    logic        cfg_load;
    logic        reload_done;
    logic        hist_req;
    logic [8:0]  hist_addr;
    logic        hist_ack;
    logic [15:0] hist_word;
    logic        transfers_inc;
    logic [1:0]  flags_inc;
    logic        hdrop_inc;

    // stage 4: partition input register
    logic                  in_valid;
    logic [1:0]            in_index;
    logic                  in_line_start;
    logic                  in_dir;
    logic [3:0]            in_sector;
    logic [7:0]            in_die;
    logic [10:0]           in_pixel;
    logic [15*LANES-1:0]   in_sum;
    logic [4*LANES-1:0]    in_count;

    // active configuration, taken at a line start after a load
    logic        load_pending;
    logic        apply_load;
    logic [2:0]  active_shift;
    logic [15:0] active_min_count;
    logic [15:0] active_margin;
    logic [2:0]  use_shift;
    logic [15:0] use_min_count;
    logic [15:0] use_margin;
    logic [15:0] eng_min_count;
    logic [15:0] eng_margin;
    logic [2:0]  eng_shift;
    logic [3:0]  transfer_phase;
    logic        in_slot;

    // stages 5 to 8
    logic                  s5_valid;
    logic [1:0]            s5_index;
    logic                  s5_line_start;
    logic                  s5_dir;
    logic [3:0]            s5_sector;
    logic [7:0]            s5_die;
    logic [10:0]           s5_pixel;
    logic [LANES-1:0]      s5_occupied;
    logic [2:0]            s5_shift;
    logic                  s5_slot;

    logic                  s6_valid;
    logic [1:0]            s6_index;
    logic                  s6_dir;
    logic [3:0]            s6_sector;
    logic [7:0]            s6_die;
    logic [10:0]           s6_pixel;
    logic [LANES-1:0]      s6_occupied;
    logic [2:0]            s6_shift;
    logic                  s6_slot;

    logic                  s7_valid;
    logic                  s7_dir;
    logic [3:0]            s7_sector;
    logic [7:0]            s7_die;
    logic [10:0]           s7_pixel;
    logic [2:0]            s7_shift;
    logic                  s7_slot;

    logic                  s8_valid;
    logic                  s8_dir;
    logic [3:0]            s8_sector;
    logic [7:0]            s8_die;
    logic [10:0]           s8_pixel;
    logic [2:0]            s8_shift;
    logic                  s8_slot;

    logic [16*LANES-1:0]   mean;
    logic [16*LANES-1:0]   ref_prev;
    logic [16*LANES-1:0]   ref_self;
    logic [16*LANES-1:0]   ref_next;
    logic [LANES-1:0]      use_prev;
    logic [LANES-1:0]      use_next;
    logic [15:0]           threshold;
    logic [LANES-1:0]      compared;
    logic [16*LANES-1:0]   distance;
    logic [LANES-1:0]      flag;
    logic [6*LANES-1:0]    excess;

    logic                  sig_clear_done;
    logic                  hist_clear_done;

    ring_node u_ring (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .reg_wr     (reg_wr),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en)
    );

    chan_regs u_regs (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .reg_wr         (reg_wr),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_hist_shift (cfg_hist_shift),
        .cfg_min_count  (cfg_min_count),
        .cfg_margin     (cfg_margin),
        .cfg_load       (cfg_load),
        .reload_done    (reload_done),
        .hist_req       (hist_req),
        .hist_addr      (hist_addr),
        .hist_ack       (hist_ack),
        .hist_word      (hist_word),
        .transfers_inc  (transfers_inc),
        .flags_inc      (flags_inc),
        .hdrop_inc      (hdrop_inc),
        .scan_en        (scan_en)
    );

    // input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= pix_valid;
        end
    end

    // Every stage register below loads only with its stage's valid, and holds between transfers.
    always_ff @(posedge clk) begin
        if (pix_valid) begin
            in_index <= pix_index;
            in_line_start <= pix_line_start;
            in_dir <= pix_dir;
            in_sector <= pix_sector;
            in_die <= pix_die;
            in_pixel <= pix_pixel;
            in_sum <= pix_sum;
            in_count <= pix_count;
        end
    end

    // configuration and transfer numbering
    assign apply_load = in_valid & in_line_start & load_pending;
    assign use_shift = apply_load ? cfg_hist_shift : active_shift;
    assign use_min_count = apply_load ? cfg_min_count : active_min_count;
    assign use_margin = apply_load ? cfg_margin : active_margin;
    assign in_slot = transfer_phase == 4'd15;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending <= 1'b0;
            active_shift <= SHIFT_RESET;
            active_min_count <= MIN_COUNT_RESET;
            active_margin <= MARGIN_RESET;
            transfer_phase <= 4'd0;
        end else begin
            if (cfg_load) begin
                load_pending <= 1'b1;
            end else if (apply_load) begin
                load_pending <= 1'b0;
            end
            if (apply_load) begin
                active_shift <= cfg_hist_shift;
                active_min_count <= cfg_min_count;
                active_margin <= cfg_margin;
            end
            if (in_valid) begin
                transfer_phase <= transfer_phase + 4'd1;
            end
        end
    end

    // engine settings held from its slot transfer until the next one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_min_count <= MIN_COUNT_RESET;
            eng_margin <= MARGIN_RESET;
            eng_shift <= SHIFT_RESET;
        end else if (in_valid & in_slot) begin
            eng_min_count <= use_min_count;
            eng_margin <= use_margin;
            eng_shift <= use_shift;
        end
    end

    assign transfers_inc = in_valid;

    // pipeline of the transfer fields
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
            s7_valid <= 1'b0;
            s8_valid <= 1'b0;
        end else begin
            s5_valid <= in_valid;
            s6_valid <= s5_valid;
            s7_valid <= s6_valid;
            s8_valid <= s7_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            s5_index <= in_index;
            s5_line_start <= in_line_start;
            s5_dir <= in_dir;
            s5_sector <= in_sector;
            s5_die <= in_die;
            s5_pixel <= in_pixel;
            s5_shift <= use_shift;
            s5_slot <= in_slot;
            for (int lane = 0; lane < LANES; lane++) begin
                s5_occupied[lane] <= in_count[4*lane +: 4] != 4'd0;
            end
        end
        if (s5_valid) begin
            s6_index <= s5_index;
            s6_dir <= s5_dir;
            s6_sector <= s5_sector;
            s6_die <= s5_die;
            s6_pixel <= s5_pixel;
            s6_occupied <= s5_occupied;
            s6_shift <= s5_shift;
            s6_slot <= s5_slot;
        end
        if (s6_valid) begin
            s7_dir <= s6_dir;
            s7_sector <= s6_sector;
            s7_die <= s6_die;
            s7_pixel <= s6_pixel;
            s7_shift <= s6_shift;
            s7_slot <= s6_slot;
        end
        if (s7_valid) begin
            s8_dir <= s7_dir;
            s8_sector <= s7_sector;
            s8_die <= s7_die;
            s8_pixel <= s7_pixel;
            s8_shift <= s7_shift;
            s8_slot <= s7_slot;
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        pix_norm u_norm (
            .clk          (clk),
            .product_load (in_valid),
            .mean_load    (s5_valid),
            .sum   (in_sum[15*lane +: 15]),
            .count (in_count[4*lane +: 4]),
            .mean  (mean[16*lane +: 16])
        );

        sig_cmp u_cmp (
            .clk           (clk),
            .distance_load (s6_valid),
            .result_load   (s7_valid),
            .occupied  (s6_occupied[lane]),
            .mean      (mean[16*lane +: 16]),
            .ref_prev  (ref_prev[16*lane +: 16]),
            .ref_self  (ref_self[16*lane +: 16]),
            .ref_next  (ref_next[16*lane +: 16]),
            .use_prev  (use_prev[lane]),
            .use_next  (use_next[lane]),
            .threshold (threshold),
            .compared  (compared[lane]),
            .distance  (distance[16*lane +: 16]),
            .flag      (flag[lane]),
            .excess    (excess[6*lane +: 6])
        );
    end

    sig_store #(
        .LANES (LANES)
    ) u_store (
        .clk              (clk),
        .rst_n            (rst_n),
        .fetch_valid      (in_valid),
        .fetch_index      (in_index),
        .fetch_line_start (in_line_start),
        .fetch_dir        (in_dir),
        .fetch_word       (in_pixel[10:2]),
        .pre_index        (s5_index),
        .pre_line_start   (s5_line_start),
        .pre_dir          (s5_dir),
        .pre_word         (s5_pixel[10:2]),
        .cmp_valid        (s6_valid),
        .cmp_index        (s6_index),
        .cmp_word         (s6_pixel[10:2]),
        .cmp_occupied     (s6_occupied),
        .cmp_mean         (mean),
        .ref_prev         (ref_prev),
        .ref_self         (ref_self),
        .ref_next         (ref_next),
        .use_prev         (use_prev),
        .use_next         (use_next),
        .clear_done       (sig_clear_done),
        .scan_en          (scan_en)
    );

    hist #(
        .LANES (LANES)
    ) u_hist (
        .clk           (clk),
        .rst_n         (rst_n),
        .upd_valid     (s8_valid),
        .upd_slot      (s8_slot),
        .upd_sector    (s8_sector),
        .upd_shift     (s8_shift),
        .upd_compared  (compared),
        .upd_distance  (distance),
        .eng_min_count (eng_min_count),
        .eng_margin    (eng_margin),
        .eng_shift     (eng_shift),
        .publish       (s5_valid & s5_slot),
        .thr_sector    (s6_sector),
        .thr_value     (threshold),
        .read_req      (hist_req),
        .read_addr     (hist_addr),
        .read_ack      (hist_ack),
        .read_word     (hist_word),
        .hdrop         (hdrop_inc),
        .clear_done    (hist_clear_done),
        .scan_en       (scan_en)
    );

    // stage 9: partition output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_valid <= '0;
        end else begin
            flag_valid <= {LANES{s8_valid}} & flag;
        end
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (s8_valid) begin
                flag_dir[lane] <= s8_dir;
                flag_die[8*lane +: 8] <= s8_die;
                flag_pixel[11*lane +: 11] <= s8_dir ? s8_pixel - 11'(lane) : s8_pixel + 11'(lane);
                flag_excess[6*lane +: 6] <= excess[6*lane +: 6];
            end
        end
    end

    assign flags_inc = 2'(flag_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ready <= 1'b0;
        end else begin
            cfg_ready <= reload_done & sig_clear_done & hist_clear_done;
        end
    end

    assign scan_out = 2'b00;

endmodule
