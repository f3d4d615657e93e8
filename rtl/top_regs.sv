module top_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  output logic [19:0] cfg_ofs,
  output logic [20:0] cfg_origin,
  output logic [15:0] cfg_scale,
  output logic [7:0]  cfg_lag,
  output logic        cfg_epoch,
  output logic        core_ready,
  input  logic [3:0]  chan_ready,
  input  logic        win_epoch,
  input  logic [1:0]  acc_inc,
  input  logic [3:0]  ninth_inc,
  input  logic [1:0]  skid_inc,
  input  logic [1:0]  behind_inc,
  input  logic [1:0]  offgrid_inc,
  input  logic [1:0]  notready_inc,
  input  logic        restart_inc,
  input  logic [1:0]  posq_inc,
  input  logic [7:0]  flagdrop_inc,
  input  logic        events_inc,
  input  logic [9:0]  flush_add,
  input  logic        flush_valid,
  input  logic        scan_en
);

  localparam logic [19:0] OFS_RESET = 20'h00000;
  localparam logic [20:0] ORIGIN_RESET = 21'h000000;
  localparam logic [15:0] SCALE_RESET = 16'h4000;
  localparam logic [7:0] LAG_RESET = 8'd16;
  localparam int COUNTERS = 13;

  logic [19:0] shadow_ofs;
  logic [20:0] shadow_origin;
  logic [15:0] shadow_scale;
  logic [7:0]  shadow_lag;
  logic [19:0] committed_ofs;
  logic [20:0] committed_origin;
  logic [15:0] committed_scale;
  logic [7:0]  committed_lag;
  logic        committed_stale;
  logic        commit_pending;
  logic        reload_pending;
  logic        reload_seen;
  logic        load_busy;
  logic        snap_pending;
  logic        snap_asked;
  logic        snap_valid;
  logic        snap_busy;
  logic        snap_busy_last;
  logic        ready_seen;
  logic        load_pulse;
  logic        snap_pulse;
  logic        reload_busy;
  logic        reload_asked;
  logic        reload_done;
  logic [31:0] accepted;
  logic [COUNTERS-1:0][15:0] counts;
  logic [COUNTERS-1:0][9:0] steps;
  logic [31:0] snap_accepted;
  logic [COUNTERS-1:0][15:0] snap_counts;
  logic [15:0] snap_word;
  logic        shadow_clk;
  logic        ring_running;
  logic        core_running;
  logic        accepted_clk;
  logic [COUNTERS-1:0] count_clk;
  logic        committed_clk;

  wire write_commit = reg_wr && reg_addr == 8'h08;
  wire write_snap = reg_wr && reg_addr == 8'h09;
  wire want_commit = write_commit || commit_pending;
  wire want_load = want_commit || reload_seen || reload_pending;
  wire load_start = want_load && !load_busy;
  wire commit_start = load_start && want_commit;
  wire committed_clear = committed_stale && !load_busy;
  wire want_snap = write_snap || snap_pending;
  wire snap_start = want_snap && !snap_busy;
  wire reload_request = !reload_asked;

  // The gates in front of registers with a reset stay open until the first clock edge after the reset, so that
  // the reset also clears them on a clock edge and a simulation that starts in reset without a reset edge still
  // clears them. A register of its own holds the gates open, which keeps the reset nets off the enable logic.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // shadow and committed sets
  // The ring reset passes the synchronizer's scan bypass, and synthesis gates no register whose enable is read
  // behind it, so both sets get their clock gates here.
  clk_gate u_shadow_gate (
    .clk     (ring_clk),
    .en      ((reg_wr && reg_addr >= 8'h02 && reg_addr <= 8'h07) || !ring_running),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  clk_gate u_committed_gate (
    .clk     (ring_clk),
    .en      (commit_start || committed_clear),
    .test_en (scan_en),
    .gclk    (committed_clk)
  );

  always_ff @(posedge shadow_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow_ofs <= OFS_RESET;
      shadow_origin <= ORIGIN_RESET;
      shadow_scale <= SCALE_RESET;
      shadow_lag <= LAG_RESET;
    end else begin
      case (reg_addr)
        8'h02: shadow_ofs[15:0] <= reg_wdata;
        8'h03: shadow_ofs[19:16] <= reg_wdata[3:0];
        8'h04: shadow_origin[15:0] <= reg_wdata;
        8'h05: shadow_origin[20:16] <= reg_wdata[4:0];
        8'h06: shadow_scale <= reg_wdata;
        8'h07: shadow_lag <= reg_wdata[7:0];
        default: ;
      endcase
    end
  end

  // The core can still take a load that a ring reset cut short, so the ring reset does not clear the committed set
  // at once. It returns to its reset values on the first ring edge at which the load handshake is idle again.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      committed_stale <= 1'b1;
    end else if (!load_busy) begin
      committed_stale <= 1'b0;
    end
  end

  always_ff @(posedge committed_clk) begin
    if (commit_start) begin
      committed_ofs <= shadow_ofs;
      committed_origin <= shadow_origin;
      committed_scale <= shadow_scale;
      committed_lag <= shadow_lag;
    end else begin
      committed_ofs <= OFS_RESET;
      committed_origin <= ORIGIN_RESET;
      committed_scale <= SCALE_RESET;
      committed_lag <= LAG_RESET;
    end
  end

  // commit, reload and snapshot requests
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_pending <= 1'b0;
      reload_pending <= 1'b0;
      snap_pending <= 1'b0;
      snap_asked <= 1'b0;
      snap_valid <= 1'b0;
      snap_busy_last <= 1'b0;
    end else begin
      commit_pending <= want_commit && !load_start;
      reload_pending <= (reload_seen || reload_pending) && !load_start;
      snap_pending <= want_snap && !snap_start;
      snap_busy_last <= snap_busy;
      if (snap_start) begin
        snap_asked <= 1'b1;
        snap_valid <= 1'b0;
      end else if (snap_asked && snap_busy_last && !snap_busy) begin
        snap_asked <= 1'b0;
        snap_valid <= 1'b1;
      end
    end
  end

  // crossings
  cdc_toggle u_load (
    .src_clk(ring_clk),
    .src_rst_n(ring_rst_n),
    .src_req(load_start),
    .src_busy(load_busy),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .dst_pulse(load_pulse),
    .dst_ack(load_pulse)
  );

  cdc_toggle u_reload (
    .src_clk(clk),
    .src_rst_n(rst_n),
    .src_req(reload_request),
    .src_busy(reload_busy),
    .dst_clk(ring_clk),
    .dst_rst_n(ring_rst_n),
    .dst_pulse(reload_seen),
    .dst_ack(reload_seen)
  );

  cdc_toggle u_snap (
    .src_clk(ring_clk),
    .src_rst_n(ring_rst_n),
    .src_req(snap_start),
    .src_busy(snap_busy),
    .dst_clk(clk),
    .dst_rst_n(rst_n),
    .dst_pulse(snap_pulse),
    .dst_ack(snap_pulse)
  );

  sync_2ff u_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_ready),
    .q(ready_seen)
  );

  // core copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ofs <= OFS_RESET;
      cfg_origin <= ORIGIN_RESET;
      cfg_scale <= SCALE_RESET;
      cfg_lag <= LAG_RESET;
      cfg_epoch <= 1'b0;
      reload_asked <= 1'b0;
      reload_done <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (!reload_busy) begin
        reload_asked <= 1'b1;
      end
      if (load_pulse) begin
        cfg_ofs <= committed_ofs;
        cfg_origin <= committed_origin;
        cfg_scale <= committed_scale;
        cfg_lag <= committed_lag;
        // flip against the window's epoch, not the last load's, so that two loads with no sample
        // between them still restart the window
        cfg_epoch <= !win_epoch;
        reload_done <= 1'b1;
      end
      core_ready <= reload_done && (&chan_ready);
    end
  end

  // counter steps
  always_comb begin
    steps[0] = 10'(ninth_inc);
    steps[1] = 10'(skid_inc[0]) + 10'(skid_inc[1]);
    steps[2] = 10'(behind_inc[0]) + 10'(behind_inc[1]);
    steps[3] = 10'(offgrid_inc[0]) + 10'(offgrid_inc[1]);
    steps[4] = 10'(notready_inc[0]) + 10'(notready_inc[1]);
    steps[5] = 10'(restart_inc);
    steps[6] = 10'(posq_inc[0]) + 10'(posq_inc[1]);
    for (int channel = 0; channel < 4; channel++) begin
      steps[7 + channel] = 10'(flagdrop_inc[2 * channel]) + 10'(flagdrop_inc[2 * channel + 1]);
    end
    steps[11] = flush_valid ? flush_add : 10'd0;
    steps[12] = 10'(events_inc);
  end

  // status counters, each clocked only in a cycle that steps it
  clk_gate u_accepted_gate (
    .clk     (clk),
    .en      (|acc_inc || !core_running),
    .test_en (scan_en),
    .gclk    (accepted_clk)
  );

  always_ff @(posedge accepted_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
    end else begin
      accepted <= accepted + 32'(acc_inc[0]) + 32'(acc_inc[1]);
    end
  end

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_count
    clk_gate u_gate (
      .clk     (clk),
      .en      (steps[counter] != '0 || !core_running),
      .test_en (scan_en),
      .gclk    (count_clk[counter])
    );

    always_ff @(posedge count_clk[counter] or negedge rst_n) begin
      if (!rst_n) begin
        counts[counter] <= '0;
      end else begin
        counts[counter] <= saturate(counts[counter], steps[counter]);
      end
    end
  end

  // snapshot registers hold their value through a core reset
  always_ff @(posedge clk) begin
    if (snap_pulse) begin
      snap_accepted <= accepted;
      snap_counts <= counts;
    end
  end

  // register read
  always_comb begin
    snap_word = 16'h0000;
    if (reg_addr == 8'h10) begin
      snap_word = snap_accepted[15:0];
    end else if (reg_addr == 8'h11) begin
      snap_word = snap_accepted[31:16];
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (reg_addr == 8'(8'h12 + i)) begin
        snap_word = snap_counts[i];
      end
    end
  end

  always_comb begin
    case (reg_addr)
      8'h00: reg_rdata = 16'hDDC0;
      8'h01: reg_rdata = {13'd0, ready_seen, snap_pending || snap_asked, load_busy || commit_pending || reload_pending};
      8'h02: reg_rdata = shadow_ofs[15:0];
      8'h03: reg_rdata = {12'd0, shadow_ofs[19:16]};
      8'h04: reg_rdata = shadow_origin[15:0];
      8'h05: reg_rdata = {11'd0, shadow_origin[20:16]};
      8'h06: reg_rdata = shadow_scale;
      8'h07: reg_rdata = {8'd0, shadow_lag};
      // snapshots are read only once the acknowledge has come back
      default: reg_rdata = snap_valid ? snap_word : 16'h0000;
    endcase
  end

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [9:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // activity rule: the counter snapshots change only on the snapshot strobe
  snapshot_load: assert property (@(posedge clk) disable iff (!rst_n)
      snap_pulse == 1'b0 |=> $stable({snap_accepted, snap_counts}))
      else $error("top registers: counter snapshot loaded without the snapshot strobe");

endmodule
