`timescale 1ns/1ps

module chan_tb #(
    parameter int LANES = 2
);

    localparam int TRANSFERS = 4 / LANES;

    logic                  clk = 1'b0;
    logic                  rst_n = 1'b0;
    logic                  ring_clk = 1'b0;
    logic                  ring_rst_n = 1'b0;
    logic                  pix_valid = 1'b0;
    logic [1:0]            pix_index = '0;
    logic                  pix_line_start = 1'b0;
    logic                  pix_dir = 1'b0;
    logic [3:0]            pix_sector = '0;
    logic [7:0]            pix_die = '0;
    logic [10:0]           pix_pixel = '0;
    logic [15*LANES-1:0]   pix_sum = '0;
    logic [4*LANES-1:0]    pix_count = '0;
    logic [LANES-1:0]      flag_valid;
    logic [LANES-1:0]      flag_dir;
    logic [8*LANES-1:0]    flag_die;
    logic [11*LANES-1:0]   flag_pixel;
    logic [6*LANES-1:0]    flag_excess;
    logic                  cfg_ready;
    logic [7:0]            ring_out;
    logic [1:0]            scan_out;

    always #4.235 clk = !clk;

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
    end
    always #20 ring_clk = !ring_clk;

    ddc_chan #(
        .LANES (LANES)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .pix_valid      (pix_valid),
        .pix_index      (pix_index),
        .pix_line_start (pix_line_start),
        .pix_dir        (pix_dir),
        .pix_sector     (pix_sector),
        .pix_die        (pix_die),
        .pix_pixel      (pix_pixel),
        .pix_sum        (pix_sum),
        .pix_count      (pix_count),
        .flag_valid     (flag_valid),
        .flag_dir       (flag_dir),
        .flag_die       (flag_die),
        .flag_pixel     (flag_pixel),
        .flag_excess    (flag_excess),
        .cfg_ready      (cfg_ready),
        .ring_in        (8'h00),
        .ring_out       (ring_out),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (2'b00),
        .scan_out       (scan_out)
    );

    // reference model state
    int unsigned store [0:2047];
    int unsigned counts [0:511];
    int unsigned thr [0:15];
    bit          age [0:15];
    bit          pend_valid;
    int unsigned pend_sector;
    int unsigned pend_value;
    bit          k_valid;
    int unsigned k_bin;
    bit          big;
    int unsigned transfer_count;
    int unsigned hdrop_count;
    int unsigned shift_active;
    int unsigned min_count_active;
    int unsigned margin_active;
    bit          load_pending;
    int unsigned prev_word [0:3];
    int unsigned expect_queue [$];
    int          errors;
    int          flags_seen;
    int          flags_expected;
    int          compares;
    int          engine_halvings;
    int          back_to_back;
    int unsigned last_update_addr;
    int unsigned base [0:2047];
    int          cycle_count = 0;
    int          die_step;

    // pixel values in scan order for one quad
    int unsigned quad_sum [0:3];
    int unsigned quad_count [0:3];

    function automatic int unsigned absdiff(int unsigned a, int unsigned b);
        return (a > b) ? a - b : b - a;
    endfunction

    task automatic model_reset();
        for (int p = 0; p < 2048; p++) begin
            store[p] = 16'hFFFF;
        end
        for (int a = 0; a < 512; a++) begin
            counts[a] = 0;
        end
        for (int s = 0; s < 16; s++) begin
            thr[s] = 16'hFFFF;
            age[s] = 1'b0;
        end
        pend_valid = 1'b0;
        k_valid = 1'b0;
        big = 1'b0;
        transfer_count = 0;
        hdrop_count = 0;
        shift_active = 4;
        min_count_active = 16;
        margin_active = 16'h40;
        load_pending = 1'b0;
        last_update_addr = 1024;
    endtask

    task automatic model_hist(int unsigned sector, bit has_source, int unsigned distance);
        int unsigned n;
        n = transfer_count;
        transfer_count++;
        if (n % 16 == 15) begin
            int unsigned j;
            int unsigned v;
            int unsigned s;
            int unsigned b;
            j = (n / 16) % 512;
            s = j >> 5;
            b = j & 31;
            v = counts[j];
            if (has_source) begin
                hdrop_count++;
            end
            if (age[s]) begin
                counts[j] = v >> 1;
                if (v > 1) begin
                    engine_halvings++;
                end
            end
            if (v >= min_count_active_engine) begin
                k_valid = 1'b1;
                k_bin = b;
            end
            if (v >= 16'h8000) begin
                big = 1'b1;
            end
            if (b == 31) begin
                pend_valid = 1'b1;
                pend_sector = s;
                if (!k_valid) begin
                    pend_value = 16'hFFFF;
                end else begin
                    pend_value = ((k_bin + 1) << shift_engine) + margin_engine;
                    if (pend_value > 16'hFFFF) begin
                        pend_value = 16'hFFFF;
                    end
                end
                age[s] = big;
                k_valid = 1'b0;
                big = 1'b0;
            end
            last_update_addr = 1024;
        end else if (has_source) begin
            int unsigned bin;
            int unsigned a;
            bin = distance >> shift_active;
            if (bin > 31) begin
                bin = 31;
            end
            a = sector * 32 + bin;
            if (counts[a] < 16'hFFFF) begin
                counts[a]++;
            end
            if (a == last_update_addr) begin
                back_to_back++;
            end
            last_update_addr = a;
        end else begin
            last_update_addr = 1024;
        end
    endtask

    int unsigned min_count_active_engine;
    int unsigned margin_engine;
    int unsigned shift_engine;

    // one quad: model, then the transfers with idle gaps
    task automatic send_quad(int unsigned word, bit line_start, bit dir, int unsigned sector,
                             int unsigned die, int max_gap);
        int unsigned self_old [0:3];
        int unsigned ahead_old [0:3];
        int unsigned scan_view [0:5];
        int unsigned written [0:3];
        int unsigned ahead_word;
        ahead_word = dir ? (word + 511) % 512 : (word + 1) % 512;
        for (int j = 0; j < 4; j++) begin
            self_old[j] = store[4 * word + j];
            ahead_old[j] = store[4 * ahead_word + j];
            written[j] = self_old[j];
        end
        scan_view[0] = prev_word[dir ? 0 : 3];
        for (int k = 0; k < 4; k++) begin
            scan_view[k + 1] = self_old[dir ? 3 - k : k];
        end
        scan_view[5] = ahead_old[dir ? 3 : 0];

        for (int i = 0; i < TRANSFERS; i++) begin
            bit          has_source;
            int unsigned source_distance;
            bit          first;
            first = line_start & (i == 0);
            if (first & load_pending) begin
                shift_active = int'(dut.u_regs.shift_value);
                min_count_active = int'(dut.u_regs.min_count_value);
                margin_active = int'(dut.u_regs.margin_value);
                load_pending = 1'b0;
            end
            if (transfer_count % 16 == 15) begin
                if (pend_valid) begin
                    thr[pend_sector] = pend_value;
                    pend_valid = 1'b0;
                end
                min_count_active_engine = min_count_active;
                margin_engine = margin_active;
                shift_engine = shift_active;
            end
            has_source = 1'b0;
            source_distance = 0;
            for (int l = 0; l < LANES; l++) begin
                int          k;
                int unsigned j;
                int unsigned p;
                int unsigned c;
                int unsigned mean;
                bit          ok;
                int unsigned best;
                k = LANES * i + l;
                j = dir ? 3 - k : k;
                p = 4 * word + j;
                c = quad_count[k];
                mean = c ? ((quad_sum[k] * 16) / c) & 16'hFFFF : 0;
                ok = 1'b0;
                best = 0;
                if (c != 0) begin
                    bit          prev_use;
                    bit          next_use;
                    int unsigned refs [0:2];
                    bit          uses [0:2];
                    prev_use = !(first & (l == 0)) & !(dir ? p == 2047 : p == 0);
                    next_use = !(dir ? p == 0 : p == 2047);
                    refs[0] = scan_view[k];
                    refs[1] = scan_view[k + 1];
                    refs[2] = scan_view[k + 2];
                    uses[0] = prev_use;
                    uses[1] = 1'b1;
                    uses[2] = next_use;
                    for (int r = 0; r < 3; r++) begin
                        if (uses[r] & (refs[r] != 16'hFFFF)) begin
                            if (!ok | (absdiff(mean, refs[r]) < best)) begin
                                best = absdiff(mean, refs[r]);
                            end
                            ok = 1'b1;
                        end
                    end
                    written[j] = mean;
                end
                if (ok) begin
                    compares++;
                    if (!has_source) begin
                        has_source = 1'b1;
                        source_distance = best;
                    end
                    if (best > thr[sector]) begin
                        int unsigned ex;
                        ex = (best - thr[sector]) >> 4;
                        if (ex > 63) begin
                            ex = 63;
                        end
                        expect_queue.push_back({l[0], dir, die[7:0], p[10:0], ex[5:0]});
                        flags_expected++;
                    end
                end
            end
            model_hist(sector, has_source, source_distance);

            // drive the transfer
            for (int g = $urandom_range(max_gap, 0); g > 0; g--) begin
                @(negedge clk);
                pix_valid = 1'b0;
            end
            @(negedge clk);
            pix_valid = 1'b1;
            pix_index = 2'(i);
            pix_line_start = first;
            pix_dir = dir;
            pix_sector = 4'(sector);
            pix_die = 8'(die);
            pix_pixel = 11'(4 * word + (dir ? 3 - LANES * i : LANES * i));
            for (int l = 0; l < LANES; l++) begin
                pix_sum[15*l +: 15] = 15'(quad_sum[LANES * i + l]);
                pix_count[4*l +: 4] = 4'(quad_count[LANES * i + l]);
            end
        end
        for (int j = 0; j < 4; j++) begin
            store[4 * word + j] = written[j];
            prev_word[j] = self_old[j];
        end
    endtask

    task automatic idle(int cycles);
        for (int c = 0; c < cycles; c++) begin
            @(negedge clk);
            pix_valid = 1'b0;
            pix_line_start = 1'b0;
        end
    endtask

    // pixel data: a die pattern, per-die noise, rare defects and empty pixels
    task automatic make_quad(int unsigned word, bit dir, int unsigned die, int noise, int defect_rate, int empty_rate);
        for (int k = 0; k < 4; k++) begin
            int unsigned p;
            int          v;
            int unsigned c;
            p = 4 * word + (dir ? 3 - k : k);
            v = int'(base[p]) + $urandom_range(2 * noise, 0) - noise + int'(die % 2) * die_step;
            if (defect_rate != 0 && $urandom_range(defect_rate - 1, 0) == 0) begin
                v = v + 600 + $urandom_range(1500, 0);
            end
            if (v < 0) begin
                v = 0;
            end
            if (v > 4095) begin
                v = 4095;
            end
            c = $urandom_range(8, 1);
            if (empty_rate != 0 && $urandom_range(empty_rate - 1, 0) == 0) begin
                c = 0;
            end
            quad_count[k] = c;
            quad_sum[k] = c * v + ((c > 1 && noise != 0) ? $urandom_range(c - 1, 0) : 0);
        end
    endtask

    // a scan of consecutive quads from one start, wrapping into the next die
    task automatic run_line(int unsigned start_word, bit dir, int unsigned die, int quads, int max_gap,
                            int noise, int defect_rate, int empty_rate, int sector_mode, int load_at = -1);
        int unsigned word;
        int unsigned current_die;
        word = start_word;
        current_die = die;
        idle(2 + $urandom_range(2, 0));
        for (int q = 0; q < quads; q++) begin
            int unsigned sector;
            sector = (sector_mode == 0) ? 0 : ((word >> 6) & 4'hF);
            if (q == load_at) begin
                load_config(5, 24, 16'h30);
            end
            make_quad(word, dir, current_die, noise, defect_rate, empty_rate);
            send_quad(word, q == 0, dir, sector, current_die, max_gap);
            if (!dir & (word == 511)) begin
                current_die++;
            end
            if (dir & (word == 0)) begin
                current_die++;
            end
            word = dir ? (word + 511) % 512 : (word + 1) % 512;
        end
        idle(1);
    endtask

    // flags leave the partition in transfer order, lane 0 first
    always @(posedge clk) begin
        if (rst_n) begin
            for (int l = 0; l < LANES; l++) begin
                if (flag_valid[l]) begin
                    logic [26:0] got;
                    got = {l[0], flag_dir[l], flag_die[8*l +: 8], flag_pixel[11*l +: 11], flag_excess[6*l +: 6]};
                    flags_seen++;
                    if (expect_queue.size() == 0) begin
                        errors++;
                        $display("unexpected flag %h", got);
                    end else begin
                        logic [26:0] want;
                        want = 27'(expect_queue.pop_front());
                        if (got != want) begin
                            errors++;
                            if (errors < 20) begin
                                $display("flag mismatch at %0t: got lane %0d dir %0d die %0d pixel %0d excess %0d, want lane %0d dir %0d die %0d pixel %0d excess %0d",
                                         $time, got[26], got[25], got[24:17], got[16:6], got[5:0],
                                         want[26], want[25], want[24:17], want[16:6], want[5:0]);
                            end
                        end
                    end
                end
            end
        end
    end

    task automatic hist_read(int unsigned addr, output int unsigned word);
        @(negedge clk);
        dut.u_regs.request_addr = 9'(addr);
        dut.u_regs.request = 1'b1;
        while (!dut.u_regs.answered) begin
            @(negedge clk);
        end
        word = int'(dut.u_regs.answer);
        dut.u_regs.request = 1'b0;
        @(negedge clk);
        @(negedge clk);
    endtask

    task automatic check_hist(string label);
        int mismatches;
        mismatches = 0;
        idle(20);
        for (int a = 0; a < 512; a++) begin
            int unsigned w;
            hist_read(a, w);
            if (w != counts[a]) begin
                mismatches++;
                if (mismatches < 10) begin
                    $display("%s: histogram word %0d is %0d, model %0d", label, a, w, counts[a]);
                end
            end
        end
        errors += mismatches;
        $display("%s: histogram read back, %0d mismatches", label, mismatches);
    endtask

    task automatic load_config(int unsigned shift, int unsigned min_count, int unsigned margin);
        @(negedge clk);
        pix_valid = 1'b0;
        dut.u_regs.shift_value = 3'(shift);
        dut.u_regs.min_count_value = 16'(min_count);
        dut.u_regs.margin_value = 16'(margin);
        dut.u_regs.load_strobe = 1'b1;
        @(negedge clk);
        dut.u_regs.load_strobe = 1'b0;
        load_pending = 1'b1;
    endtask

    initial begin
        int unsigned word;
        errors = 0;
        flags_seen = 0;
        flags_expected = 0;
        compares = 0;
        engine_halvings = 0;
        back_to_back = 0;
        die_step = 0;
        for (int p = 0; p < 2048; p++) begin
            base[p] = 300 + (p * 37) % 900 + ((p / 128) % 3) * 500;
            prev_word[p % 4] = 16'hFFFF;
        end
        model_reset();
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        while (!cfg_ready) begin
            @(negedge clk);
        end
        $display("cfg_ready after reset");

        // rising scan over four dies, flags from the second die on, with ring reads in free cycles
        fork
            run_line(0, 1'b0, 0, 4 * 512, 2, 12, 200, 20, 1);
            begin
                repeat (3000) @(negedge clk);
                for (int r = 0; r < 8; r++) begin
                    int unsigned got;
                    int unsigned addr;
                    int          started;
                    addr = 32 * (r % 4) + 2 + r;
                    started = cycle_count;
                    hist_read(addr, got);
                    if ((got > counts[addr]) || (cycle_count - started > 200)) begin
                        errors++;
                        $display("ring read of word %0d during traffic: %0d after %0d cycles, model %0d", addr, got, cycle_count - started, counts[addr]);
                    end
                    repeat (500) @(negedge clk);
                end
                $display("ring reads during traffic done");
            end
        join
        check_hist("rising");

        // restart mid-die, falling scan
        run_line(300, 1'b1, 9, 3 * 512 + 77, 3, 12, 150, 10, 1, 700);

        // new settings, applied at the next line start
        load_config(3, 8, 16'h20);
        run_line(100, 1'b0, 20, 2 * 512, 1, 20, 100, 30, 1);
        check_hist("settings");

        // smooth die pattern, so that every neighbour can give the minimum
        for (int p = 0; p < 2048; p++) begin
            base[p] = 1500 + (p % 16) * 2;
        end
        run_line(500, 1'b0, 60, 3 * 512 + 5, 2, 40, 300, 10, 1);
        run_line(7, 1'b1, 70, 2 * 512 + 9, 2, 40, 300, 10, 1);
        run_line(260, 1'b0, 80, 40, 1, 40, 300, 10, 1);
        run_line(261, 1'b1, 90, 3, 1, 40, 300, 10, 1);
        run_line(2, 1'b0, 100, 2 * 512, 2, 40, 300, 10, 1);
        check_hist("neighbours");

        // no threshold while min_count is out of reach, then every pixel flags from the publication on
        die_step = 100;
        load_config(4, 16'hFFFF, 16'h40);
        run_line(0, 1'b0, 110, 9 * 512, 1, 0, 0, 0, 0);
        load_config(4, 0, 16'h40);
        run_line(0, 1'b0, 120, 9 * 512, 1, 0, 0, 0, 0);
        die_step = 0;

        // identical pixels back to back: one bin fills, ages and is halved
        for (int p = 0; p < 2048; p++) begin
            base[p] = 2000;
        end
        run_line(0, 1'b0, 40, 5 * 512, 0, 0, 0, 0, 0);
        run_line(0, 1'b0, 50, 60 * 512, 0, 0, 0, 0, 0);
        check_hist("ageing");
        $display("compares %0d, flags %0d expected %0d, back-to-back updates %0d, halvings %0d",
                 compares, flags_seen, flags_expected, back_to_back, engine_halvings);
        $display("transfers %0d model %0d, hdrop %0d model %0d, flags counted %0d",
                 dut.u_regs.transfers, transfer_count, dut.u_regs.hdrops, hdrop_count, dut.u_regs.flags);
        if (dut.u_regs.transfers != transfer_count) errors++;
        if (dut.u_regs.hdrops != hdrop_count) errors++;
        if (dut.u_regs.flags != flags_seen) errors++;
        if (expect_queue.size() != 0) errors++;
        if (engine_halvings == 0) errors++;
        if (flags_expected < 50) errors++;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
