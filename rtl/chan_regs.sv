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
  input  logic        hdrop_inc,
  input  logic        scan_en
);

  localparam logic [2:0] SHIFT_RESET = 3'd4;
  localparam logic [15:0] MIN_COUNT_RESET = 16'd16;
  localparam logic [15:0] MARGIN_RESET = 16'h0040;

  logic [2:0]  shadow_shift;
  logic [15:0] shadow_min_count;
  logic [15:0] shadow_margin;
  logic [2:0]  committed_shift;
  logic [15:0] committed_min_count;
  logic [15:0] committed_margin;
  logic [8:0]  ring_hist_addr;
  logic [8:0]  snap_addr;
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
  logic        snap_ack;
  logic        reload_busy;
  logic        reload_asked;
  logic [31:0] transfers;
  logic        transfers_clk;
  logic        flags_clk;
  logic        hdrops_clk;
  logic [15:0] flags;
  logic [15:0] hdrops;
  logic [31:0] snap_transfers;
  logic [15:0] snap_flags;
  logic [15:0] snap_hdrops;
  logic [15:0] snap_hist;
  logic [15:0] snap_word;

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

  // shadow set
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shadow_shift <= SHIFT_RESET;
      shadow_min_count <= MIN_COUNT_RESET;
      shadow_margin <= MARGIN_RESET;
      ring_hist_addr <= 9'd0;
    end else if (reg_wr) begin
      case (reg_addr)
        8'h02: shadow_shift <= reg_wdata[2:0];
        8'h03: shadow_min_count <= reg_wdata;
        8'h04: shadow_margin <= reg_wdata;
        8'h0A: ring_hist_addr <= reg_wdata[8:0];
        default: ;
      endcase
    end
  end

  // The core can still take a load or a snapshot that a ring reset cut short, so the ring reset does not clear what
  // the core reads. The committed set returns to its reset values on the first ring edge at which the load handshake
  // is idle again, and the snapshot address is only ever loaded by the next snapshot.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      committed_stale <= 1'b1;
    end else if (!load_busy) begin
      committed_stale <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (commit_start) begin
      committed_shift <= shadow_shift;
      committed_min_count <= shadow_min_count;
      committed_margin <= shadow_margin;
    end else if (committed_clear) begin
      committed_shift <= SHIFT_RESET;
      committed_min_count <= MIN_COUNT_RESET;
      committed_margin <= MARGIN_RESET;
    end
    if (snap_start) begin
      snap_addr <= ring_hist_addr;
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
    .dst_ack(snap_ack)
  );

  sync_2ff u_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(reload_done),
    .q(ready_seen)
  );

  // core copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_hist_shift <= SHIFT_RESET;
      cfg_min_count <= MIN_COUNT_RESET;
      cfg_margin <= MARGIN_RESET;
      cfg_load <= 1'b0;
      reload_asked <= 1'b0;
      reload_done <= 1'b0;
    end else begin
      if (!reload_busy) begin
        reload_asked <= 1'b1;
      end
      cfg_load <= load_pulse;
      if (load_pulse) begin
        cfg_hist_shift <= committed_shift;
        cfg_min_count <= committed_min_count;
        cfg_margin <= committed_margin;
        reload_done <= 1'b1;
      end
    end
  end

  // histogram read for the snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_req <= 1'b0;
      hist_addr <= 9'd0;
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= hist_req && hist_ack;
      if (snap_pulse) begin
        hist_req <= 1'b1;
        hist_addr <= snap_addr;
      end else if (hist_ack) begin
        hist_req <= 1'b0;
      end
    end
  end

  // status counters, each clocked only in a cycle that steps it
  clk_gate u_transfers_gate (
    .clk     (clk),
    .en      (transfers_inc || !rst_n),
    .test_en (scan_en),
    .gclk    (transfers_clk)
  );

  clk_gate u_flags_gate (
    .clk     (clk),
    .en      (|flags_inc || !rst_n),
    .test_en (scan_en),
    .gclk    (flags_clk)
  );

  clk_gate u_hdrops_gate (
    .clk     (clk),
    .en      (hdrop_inc || !rst_n),
    .test_en (scan_en),
    .gclk    (hdrops_clk)
  );

  always_ff @(posedge transfers_clk or negedge rst_n) begin
    if (!rst_n) begin
      transfers <= '0;
    end else begin
      transfers <= transfers + 32'(transfers_inc);
    end
  end

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= saturate(flags, 2'(flags_inc[0]) + 2'(flags_inc[1]));
    end
  end

  always_ff @(posedge hdrops_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdrops <= '0;
    end else begin
      hdrops <= saturate(hdrops, 2'(hdrop_inc));
    end
  end

  // snapshot registers hold their value through a core reset
  always_ff @(posedge clk) begin
    if (snap_pulse) begin
      snap_transfers <= transfers;
      snap_flags <= flags;
      snap_hdrops <= hdrops;
    end
    if (hist_req && hist_ack) begin
      snap_hist <= hist_word;
    end
  end

  // register read
  always_comb begin
    case (reg_addr)
      8'h10: snap_word = snap_transfers[15:0];
      8'h11: snap_word = snap_transfers[31:16];
      8'h12: snap_word = snap_flags;
      8'h13: snap_word = snap_hdrops;
      8'h14: snap_word = snap_hist;
      default: snap_word = 16'h0000;
    endcase
  end

  always_comb begin
    case (reg_addr)
      8'h00: reg_rdata = 16'hDDC1;
      8'h01: reg_rdata = {13'd0, ready_seen, snap_pending || snap_asked, load_busy || commit_pending || reload_pending};
      8'h02: reg_rdata = {13'd0, shadow_shift};
      8'h03: reg_rdata = shadow_min_count;
      8'h04: reg_rdata = shadow_margin;
      8'h0A: reg_rdata = {7'd0, ring_hist_addr};
      // snapshots are read only once the acknowledge has come back
      default: reg_rdata = snap_valid ? snap_word : 16'h0000;
    endcase
  end

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // activity rules: the snapshot registers change only on their strobe, HIST_WORD only on the read's acknowledge
  snapshot_load: assert property (@(posedge clk) disable iff (!rst_n)
      snap_pulse == 1'b0 |=> $stable({snap_transfers, snap_flags, snap_hdrops}))
      else $error("partition registers: counter snapshot loaded without the snapshot strobe");

  hist_word_load: assert property (@(posedge clk) disable iff (!rst_n)
      (hist_req && hist_ack) == 1'b0 |=> $stable(snap_hist))
      else $error("partition registers: HIST_WORD snapshot loaded outside the acknowledge of its read");

  // activity rule: a counter's clock gate opens only in a cycle that steps it, or in reset
  transfers_gate_cause: assert property (@(posedge transfers_clk) disable iff (!rst_n) transfers_inc || !rst_n)
      else $error("partition registers: transfer counter clocked without a step");

  flags_gate_cause: assert property (@(posedge flags_clk) disable iff (!rst_n) |flags_inc || !rst_n)
      else $error("partition registers: flag counter clocked without a step");

  hdrops_gate_cause: assert property (@(posedge hdrops_clk) disable iff (!rst_n) hdrop_inc || !rst_n)
      else $error("partition registers: histogram drop counter clocked without a step");

endmodule
