// each checker is bound into the module whose activity it judges. a flattened netlist has none of these
// modules, so the binds attach to nothing there.

module sig_store_activity #(
  parameter int LANES = 2
) (
  input logic       clk,
  input logic       rst_n,
  input logic       fetch_valid,
  input logic [1:0] fetch_index,
  input logic       fetch_line_start,
  input logic       fetch_dir,
  input logic [8:0] fetch_word,
  input logic       cmp_valid,
  input logic [1:0] cmp_index,
  input logic [8:0] cmp_word,
  input logic       ram_en,
  input logic       ram_we,
  input logic [8:0] ram_addr
);

  localparam logic [1:0] LAST_INDEX = 2'(4 / LANES - 1);

  logic [9:0] cleared;
  logic       ahead_due;
  logic [8:0] ahead_word;
  logic       write_owed;
  logic [8:0] owed_word;

  wire       clearing = cleared != 10'd512;
  wire       read = ram_en && !ram_we;
  wire       write = ram_en && ram_we;
  wire [8:0] next_word = fetch_dir ? fetch_word - 9'd1 : fetch_word + 9'd1;
  wire       quad_fetch = fetch_valid && (fetch_line_start || fetch_index == 2'd0);
  wire [8:0] fetch_target = fetch_line_start ? fetch_word : next_word;
  wire       write_due = cmp_valid && cmp_index == LAST_INDEX;
  wire [8:0] write_target = write_owed ? owed_word : cmp_word;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      cleared <= '0;
      ahead_due <= 1'b0;
      write_owed <= 1'b0;
    end else if (clearing) begin
      assert (!$isunknown({read, write})) else $error("reference store: port enable unknown");
      if (ram_en) begin
        assert (write && ram_addr == cleared[8:0])
          else $error("reference store: access to word %0d in the clear pass at word %0d", ram_addr, cleared);
      end
      cleared <= cleared + 10'd1;
    end else begin
      assert (!$isunknown({read, write})) else $error("reference store: port enable unknown");

      if (read) begin
        assert (ahead_due || quad_fetch)
          else $error("reference store: read of word %0d without a quad fetch or read-ahead", ram_addr);
        if (ahead_due) begin
          assert (ram_addr == ahead_word)
            else $error("reference store: read-ahead of word %0d for word %0d", ram_addr, ahead_word);
        end else if (quad_fetch) begin
          assert (ram_addr == fetch_target)
            else $error("reference store: quad fetch of word %0d for word %0d", ram_addr, fetch_target);
        end
      end

      if (write) begin
        assert (write_owed || write_due)
          else $error("reference store: write of word %0d without a quad to write back", ram_addr);
        assert (ram_addr == write_target)
          else $error("reference store: write-back to word %0d for word %0d", ram_addr, write_target);
      end

      ahead_due <= quad_fetch && fetch_line_start && !ahead_due;
      ahead_word <= next_word;
      write_owed <= (write_owed || write_due) && !write;
      owed_word <= write_target;
    end
  end

endmodule

module hist_activity #(
  parameter int LANES = 2
) (
  input logic                clk,
  input logic                rst_n,
  input logic                upd_valid,
  input logic                upd_slot,
  input logic [3:0]          upd_sector,
  input logic [2:0]          upd_shift,
  input logic [LANES-1:0]    upd_compared,
  input logic [16*LANES-1:0] upd_distance,
  input logic                read_req,
  input logic [8:0]          read_addr,
  input logic                en_a,
  input logic [8:0]          addr_a,
  input logic                en_b,
  input logic [8:0]          addr_b
);

  logic [9:0]  cleared;
  logic [8:0]  engine_word;
  logic        served;
  logic [1:0]  back_due;
  logic [8:0]  back_word [2];

  wire         clearing = cleared != 10'd512;
  wire         engine = upd_valid && upd_slot;
  wire         update = upd_valid && !upd_slot && |upd_compared;
  wire         snapshot = read_req && !served && !engine && !update;
  wire [15:0]  source = upd_compared[0] ? upd_distance[15:0] : upd_distance[16*LANES-1 -: 16];
  wire [15:0]  scaled = source >> upd_shift;
  wire [8:0]   update_word = {upd_sector, scaled > 16'd31 ? 5'd31 : scaled[4:0]};
  wire [8:0]   read_target = engine ? engine_word : update ? update_word : read_addr;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      cleared <= '0;
      engine_word <= '0;
      served <= 1'b0;
      back_due <= '0;
    end else begin
      assert (!$isunknown({en_a, en_b})) else $error("histogram: port enable unknown");

      if (clearing) begin
        assert (!en_a) else $error("histogram: port A read of word %0d in the clear pass", addr_a);
        if (en_b) begin
          assert (addr_b == cleared[8:0])
            else $error("histogram: port B write of word %0d in the clear pass at word %0d", addr_b, cleared);
        end
        cleared <= cleared + 10'd1;
      end else begin
        if (en_a) begin
          assert (engine || update || snapshot)
            else $error("histogram: port A read of word %0d without an update, engine step or snapshot", addr_a);
          assert (addr_a == read_target)
            else $error("histogram: port A read of word %0d for word %0d", addr_a, read_target);
        end
        if (en_b) begin
          assert (back_due[1] && addr_b == back_word[1])
            else $error("histogram: port B write of word %0d without its read two cycles before", addr_b);
        end
      end

      if (engine) begin
        engine_word <= engine_word + 9'd1;
      end

      if (en_a && snapshot) begin
        served <= 1'b1;
      end else if (!read_req) begin
        served <= 1'b0;
      end

      // an update's read is always written back, an engine step's only in a sector being aged
      back_due <= {back_due[0], en_a && !clearing && (engine || update)};
      back_word[0] <= addr_a;
      back_word[1] <= back_word[0];
    end
  end

endmodule

module chan_regs_activity (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        clk,
  input logic        rst_n,
  input logic        reg_wr,
  input logic [7:0]  reg_addr,
  input logic [15:0] reg_wdata,
  input logic        load_start,
  input logic        load_busy,
  input logic        load_pulse,
  input logic        snap_start,
  input logic        snap_pulse,
  input logic        hist_req,
  input logic        hist_ack,
  input logic [15:0] hist_word,
  input logic [8:0]  hist_addr,
  input logic [2:0]  shadow_shift,
  input logic [15:0] shadow_min_count,
  input logic [15:0] shadow_margin,
  input logic [8:0]  ring_hist_addr,
  input logic [2:0]  committed_shift,
  input logic [15:0] committed_min_count,
  input logic [15:0] committed_margin,
  input logic [8:0]  snap_addr,
  input logic [2:0]  cfg_hist_shift,
  input logic [15:0] cfg_min_count,
  input logic [15:0] cfg_margin,
  input logic [31:0] snap_transfers,
  input logic [15:0] snap_flags,
  input logic [15:0] snap_hdrops,
  input logic [15:0] snap_hist
);

  // ring domain: shadow set, HIST_ADDR, committed set, snapshot address
  logic        ring_primed;
  logic        commit_held;
  logic [2:0]  shadow_shift_last;
  logic [15:0] shadow_min_count_last;
  logic [15:0] shadow_margin_last;
  logic [8:0]  ring_hist_addr_last;
  logic [2:0]  committed_shift_last;
  logic [15:0] committed_min_count_last;
  logic [15:0] committed_margin_last;
  logic [8:0]  snap_addr_last;
  logic        shift_written;
  logic        min_count_written;
  logic        margin_written;
  logic        hist_addr_written;
  logic [15:0] written_data;
  logic        commit_load;
  logic        clear_due;
  logic        clear_load;
  logic        snap_started;

  wire write_commit = reg_wr && reg_addr == 8'h08;

  // after a ring reset the committed set returns to its reset values once the load handshake is idle
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (ring_rst_n !== 1'b1) begin
      ring_primed <= 1'b0;
      commit_held <= 1'b0;
      clear_due <= 1'b1;
      clear_load <= 1'b0;
    end else begin
      if (ring_primed) begin
        assert (shadow_shift === (shift_written ? written_data[2:0] : shadow_shift_last))
          else $error("partition registers: HIST_SHIFT shadow changed without its write");
        assert (shadow_min_count === (min_count_written ? written_data : shadow_min_count_last))
          else $error("partition registers: MIN_COUNT shadow changed without its write");
        assert (shadow_margin === (margin_written ? written_data : shadow_margin_last))
          else $error("partition registers: MARGIN shadow changed without its write");
        assert (ring_hist_addr === (hist_addr_written ? written_data[8:0] : ring_hist_addr_last))
          else $error("partition registers: HIST_ADDR changed without its write");
        assert ({committed_shift, committed_min_count, committed_margin} ===
                (commit_load ? {shadow_shift_last, shadow_min_count_last, shadow_margin_last}
                 : clear_load ? {3'd4, 16'd16, 16'h0040}
                 : {committed_shift_last, committed_min_count_last, committed_margin_last}))
          else $error("partition registers: committed set changed without a COMMIT's load or the clear after a ring reset");
        assert (snap_addr === (snap_started ? ring_hist_addr_last : snap_addr_last))
          else $error("partition registers: snapshot address changed without a snapshot start");
      end

      ring_primed <= 1'b1;
      commit_held <= (commit_held || write_commit) && !load_start;
      commit_load <= load_start && (commit_held || write_commit);
      clear_load <= clear_due && !load_busy;
      clear_due <= clear_due && load_busy;
      snap_started <= snap_start;
      shift_written <= reg_wr && reg_addr == 8'h02;
      min_count_written <= reg_wr && reg_addr == 8'h03;
      margin_written <= reg_wr && reg_addr == 8'h04;
      hist_addr_written <= reg_wr && reg_addr == 8'h0A;
      written_data <= reg_wdata;
      shadow_shift_last <= shadow_shift;
      shadow_min_count_last <= shadow_min_count;
      shadow_margin_last <= shadow_margin;
      ring_hist_addr_last <= ring_hist_addr;
      committed_shift_last <= committed_shift;
      committed_min_count_last <= committed_min_count;
      committed_margin_last <= committed_margin;
      snap_addr_last <= snap_addr;
    end
  end

  // core domain: core copies and the histogram read address
  logic        core_primed;
  logic        loaded;
  logic        snapped;
  logic [2:0]  cfg_hist_shift_last;
  logic [15:0] cfg_min_count_last;
  logic [15:0] cfg_margin_last;
  logic [8:0]  hist_addr_last;
  logic [2:0]  committed_shift_core;
  logic [15:0] committed_min_count_core;
  logic [15:0] committed_margin_core;
  logic [8:0]  snap_addr_core;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      core_primed <= 1'b0;
    end else begin
      if (core_primed) begin
        assert ({cfg_hist_shift, cfg_min_count, cfg_margin} ===
                (loaded ? {committed_shift_core, committed_min_count_core, committed_margin_core}
                        : {cfg_hist_shift_last, cfg_min_count_last, cfg_margin_last}))
          else $error("partition registers: core copies changed without the load strobe");
        assert (hist_addr === (snapped ? snap_addr_core : hist_addr_last))
          else $error("partition registers: histogram read address changed without the snapshot strobe");
      end

      core_primed <= 1'b1;
      loaded <= load_pulse;
      snapped <= snap_pulse;
      committed_shift_core <= committed_shift;
      committed_min_count_core <= committed_min_count;
      committed_margin_core <= committed_margin;
      snap_addr_core <= snap_addr;
      cfg_hist_shift_last <= cfg_hist_shift;
      cfg_min_count_last <= cfg_min_count;
      cfg_margin_last <= cfg_margin;
      hist_addr_last <= hist_addr;
    end
  end

  // snapshot registers, which have no reset and are checked through a core reset too
  logic        snap_armed = 1'b0;
  logic        snap_primed = 1'b0;
  logic        counts_taken;
  logic        word_taken;
  logic [15:0] word_read;
  logic [31:0] snap_transfers_last;
  logic [15:0] snap_flags_last;
  logic [15:0] snap_hdrops_last;
  logic [15:0] snap_hist_last;

  always @(posedge clk) begin
    if (snap_primed) begin
      assert (counts_taken || {snap_transfers, snap_flags, snap_hdrops} ===
                              {snap_transfers_last, snap_flags_last, snap_hdrops_last})
        else $error("partition registers: counter snapshot changed without the snapshot strobe");
      if (word_taken) begin
        assert (snap_hist === word_read)
          else $error("partition registers: HIST_WORD snapshot missed the word read at its acknowledge");
      end else begin
        assert (snap_hist === snap_hist_last)
          else $error("partition registers: HIST_WORD snapshot changed outside the acknowledge of its read");
      end
    end

    snap_armed <= snap_armed || rst_n === 1'b0;
    snap_primed <= snap_armed;
    counts_taken <= snap_pulse;
    word_taken <= hist_req && hist_ack;
    word_read <= hist_word;
    snap_transfers_last <= snap_transfers;
    snap_flags_last <= snap_flags;
    snap_hdrops_last <= snap_hdrops;
    snap_hist_last <= snap_hist;
  end

endmodule

module bin_bank_activity (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] op_addr,
  input logic       op_repeat,
  input logic       op_issue,
  input logic       sweep_rd,
  input logic [7:0] sweep_addr,
  input logic       issued,
  input logic [7:0] issued_addr,
  input logic       lo_en_a,
  input logic [7:0] lo_addr_a,
  input logic       hi_en_a,
  input logic [7:0] hi_addr_a,
  input logic       lo_en_b,
  input logic [7:0] lo_addr_b,
  input logic       hi_en_b,
  input logic [7:0] hi_addr_b
);

  logic       issued_before;
  logic [7:0] issued_addr_before;
  logic       read_due;
  logic [7:0] read_word;
  logic [2:0] write_due;
  logic [7:0] write_word [3];

  // a repeat hit on a word that one of the two accesses ahead still writes takes it from the forward mux
  wire forwarded = (issued && issued_addr == op_addr) || (issued_before && issued_addr_before == op_addr);
  wire repeat_read = op_issue && op_repeat && !forwarded;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      issued_before <= 1'b0;
      read_due <= 1'b0;
      write_due <= '0;
    end else begin
      assert (!$isunknown({lo_en_a, hi_en_a, lo_en_b, hi_en_b})) else $error("bank: port enable unknown");

      if (lo_en_a || hi_en_a) begin
        assert (lo_en_a && hi_en_a && lo_addr_a == hi_addr_a)
          else $error("bank: port A of the two halves enabled apart");
        assert (read_due)
          else $error("bank: port A read of word %0d without a sweep read or an unforwarded repeat hit", lo_addr_a);
        assert (lo_addr_a == read_word)
          else $error("bank: port A read of word %0d for word %0d", lo_addr_a, read_word);
      end
      if (lo_en_b || hi_en_b) begin
        assert (lo_en_b && hi_en_b && lo_addr_b == hi_addr_b)
          else $error("bank: port B of the two halves enabled apart");
        assert (write_due[2] && lo_addr_b == write_word[2])
          else $error("bank: port B write of word %0d without an access issued three cycles before", lo_addr_b);
      end

      issued_before <= issued;
      issued_addr_before <= issued_addr;
      read_due <= sweep_rd || repeat_read;
      read_word <= sweep_rd ? sweep_addr : op_addr;
      write_due <= {write_due[1:0], op_issue};
      write_word[0] <= op_addr;
      write_word[1] <= write_word[0];
      write_word[2] <= write_word[1];
    end
  end

endmodule

module evt_fifo_activity (
  input logic       clk,
  input logic       rst_n,
  input logic       up_clk,
  input logic       up_rst_n,
  input logic       wr_en,
  input logic       wr_full,
  input logic       evt_valid,
  input logic       evt_ready,
  input logic       en_w,
  input logic [8:0] addr_w,
  input logic       en_r,
  input logic [8:0] addr_r
);

  localparam int WAITING_LIMIT = 4;

  // every write is numbered, and a read must find a word whose write is newer than both the last reset of
  // either side and the last read of that word
  int unsigned write_number = 1;
  int unsigned core_reset_number = 1;
  int unsigned uplink_reset_number = 1;
  int unsigned written [512];
  int unsigned read_last [512];
  int          waiting;

  initial begin
    for (int word = 0; word < 512; word++) begin
      written[word] = 0;
      read_last[word] = 0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      core_reset_number <= write_number;
    end else begin
      assert (!$isunknown(en_w)) else $error("event buffer: write enable unknown");
      if (en_w) begin
        assert (wr_en && !wr_full) else $error("event buffer: write of word %0d without a push", addr_w);
        written[addr_w] <= write_number;
        write_number <= write_number + 1;
      end
    end
  end

  always @(posedge up_clk or negedge up_rst_n or negedge rst_n) begin
    if (up_rst_n !== 1'b1 || rst_n !== 1'b1) begin
      waiting <= 0;
      if (up_rst_n !== 1'b1) begin
        uplink_reset_number <= write_number;
      end
    end else begin
      assert (!$isunknown(en_r)) else $error("event buffer: read enable unknown");
      if (en_r) begin
        assert (written[addr_r] >= core_reset_number && written[addr_r] >= uplink_reset_number &&
                written[addr_r] != read_last[addr_r])
          else $error("event buffer: read of word %0d, which holds no word still to be read", addr_r);
        assert (waiting <= WAITING_LIMIT)
          else $error("event buffer: read with %0d words already read waiting for the uplink", waiting);
        read_last[addr_r] <= written[addr_r];
      end
      waiting <= waiting + int'(en_r) - int'(evt_valid && evt_ready);
    end
  end

endmodule

module top_regs_activity (
  input logic                  ring_clk,
  input logic                  ring_rst_n,
  input logic                  clk,
  input logic                  rst_n,
  input logic                  reg_wr,
  input logic [7:0]            reg_addr,
  input logic [15:0]           reg_wdata,
  input logic                  load_start,
  input logic                  load_busy,
  input logic                  load_pulse,
  input logic                  snap_pulse,
  input logic                  win_epoch,
  input logic [19:0]           shadow_ofs,
  input logic [20:0]           shadow_origin,
  input logic [15:0]           shadow_scale,
  input logic [7:0]            shadow_lag,
  input logic [19:0]           committed_ofs,
  input logic [20:0]           committed_origin,
  input logic [15:0]           committed_scale,
  input logic [7:0]            committed_lag,
  input logic [19:0]           cfg_ofs,
  input logic [20:0]           cfg_origin,
  input logic [15:0]           cfg_scale,
  input logic [7:0]            cfg_lag,
  input logic                  cfg_epoch,
  input logic [31:0]           snap_accepted,
  input logic [13*16-1:0]      snap_counts
);

  // ring domain: shadow and committed sets
  logic        ring_primed;
  logic        commit_held;
  logic        commit_load;
  logic        clear_due;
  logic        clear_load;
  logic        written;
  logic [7:0]  written_addr;
  logic [15:0] written_data;
  logic [64:0] shadow_last;
  logic [64:0] committed_last;
  logic [64:0] shadow_expected;

  wire [64:0] shadow = {shadow_ofs, shadow_origin, shadow_scale, shadow_lag};
  wire [64:0] committed = {committed_ofs, committed_origin, committed_scale, committed_lag};
  wire        write_commit = reg_wr && reg_addr == 8'h08;

  always_comb begin
    logic [19:0] ofs;
    logic [20:0] origin;
    logic [15:0] scale;
    logic [7:0]  lag;
    {ofs, origin, scale, lag} = shadow_last;
    if (written) begin
      case (written_addr)
        8'h02: ofs[15:0] = written_data;
        8'h03: ofs[19:16] = written_data[3:0];
        8'h04: origin[15:0] = written_data;
        8'h05: origin[20:16] = written_data[4:0];
        8'h06: scale = written_data;
        8'h07: lag = written_data[7:0];
        default: ;
      endcase
    end
    shadow_expected = {ofs, origin, scale, lag};
  end

  // after a ring reset the committed set returns to its reset values once the load handshake is idle
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (ring_rst_n !== 1'b1) begin
      ring_primed <= 1'b0;
      commit_held <= 1'b0;
      clear_due <= 1'b1;
      clear_load <= 1'b0;
    end else begin
      if (ring_primed) begin
        assert (shadow === shadow_expected)
          else $error("top registers: shadow set changed without its write");
        assert (committed === (commit_load ? shadow_last : clear_load ? {20'h0, 21'h0, 16'h4000, 8'd16}
                               : committed_last))
          else $error("top registers: committed set changed without a COMMIT's load or the clear after a ring reset");
      end

      ring_primed <= 1'b1;
      commit_held <= (commit_held || write_commit) && !load_start;
      commit_load <= load_start && (commit_held || write_commit);
      clear_load <= clear_due && !load_busy;
      clear_due <= clear_due && load_busy;
      written <= reg_wr;
      written_addr <= reg_addr;
      written_data <= reg_wdata;
      shadow_last <= shadow;
      committed_last <= committed;
    end
  end

  // core domain: core copies
  logic        core_primed;
  logic        loaded;
  logic [64:0] committed_core;
  logic        epoch_next;
  logic [65:0] copies_last;

  wire [65:0] copies = {cfg_ofs, cfg_origin, cfg_scale, cfg_lag, cfg_epoch};

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      core_primed <= 1'b0;
    end else begin
      if (core_primed) begin
        assert (copies === (loaded ? {committed_core, epoch_next} : copies_last))
          else $error("top registers: core copies changed without the load strobe");
      end

      core_primed <= 1'b1;
      loaded <= load_pulse;
      committed_core <= committed;
      epoch_next <= !win_epoch;
      copies_last <= copies;
    end
  end

  // snapshot registers, which have no reset and are checked through a core reset too
  logic          snap_armed = 1'b0;
  logic          snap_primed = 1'b0;
  logic          taken;
  logic [239:0]  snapshot_last;

  wire [239:0] snapshot = {snap_accepted, snap_counts};

  always @(posedge clk) begin
    if (snap_primed) begin
      assert (taken || snapshot === snapshot_last)
        else $error("top registers: counter snapshot changed without the snapshot strobe");
    end

    snap_armed <= snap_armed || rst_n === 1'b0;
    snap_primed <= snap_armed;
    taken <= snap_pulse;
    snapshot_last <= snapshot;
  end

endmodule

bind sig_store sig_store_activity #(.LANES(LANES)) u_activity (
  .clk              (clk),
  .rst_n            (rst_n),
  .fetch_valid      (fetch_valid),
  .fetch_index      (fetch_index),
  .fetch_line_start (fetch_line_start),
  .fetch_dir        (fetch_dir),
  .fetch_word       (fetch_word),
  .cmp_valid        (cmp_valid),
  .cmp_index        (cmp_index),
  .cmp_word         (cmp_word),
  .ram_en           (u_ram.en),
  .ram_we           (u_ram.we),
  .ram_addr         (u_ram.addr)
);

bind hist hist_activity #(.LANES(LANES)) u_activity (
  .clk          (clk),
  .rst_n        (rst_n),
  .upd_valid    (upd_valid),
  .upd_slot     (upd_slot),
  .upd_sector   (upd_sector),
  .upd_shift    (upd_shift),
  .upd_compared (upd_compared),
  .upd_distance (upd_distance),
  .read_req     (read_req),
  .read_addr    (read_addr),
  .en_a         (u_ram.en_a),
  .addr_a       (u_ram.addr_a),
  .en_b         (u_ram.en_b),
  .addr_b       (u_ram.addr_b)
);

bind chan_regs chan_regs_activity u_activity (
  .ring_clk            (ring_clk),
  .ring_rst_n          (ring_rst_n),
  .clk                 (clk),
  .rst_n               (rst_n),
  .reg_wr              (reg_wr),
  .reg_addr            (reg_addr),
  .reg_wdata           (reg_wdata),
  .load_start          (u_load.src_req),
  .load_busy           (u_load.src_busy),
  .load_pulse          (u_load.dst_pulse),
  .snap_start          (u_snap.src_req),
  .snap_pulse          (u_snap.dst_pulse),
  .hist_req            (hist_req),
  .hist_ack            (hist_ack),
  .hist_word           (hist_word),
  .hist_addr           (hist_addr),
  .shadow_shift        (shadow_shift),
  .shadow_min_count    (shadow_min_count),
  .shadow_margin       (shadow_margin),
  .ring_hist_addr      (ring_hist_addr),
  .committed_shift     (committed_shift),
  .committed_min_count (committed_min_count),
  .committed_margin    (committed_margin),
  .snap_addr           (snap_addr),
  .cfg_hist_shift      (cfg_hist_shift),
  .cfg_min_count       (cfg_min_count),
  .cfg_margin          (cfg_margin),
  .snap_transfers      (snap_transfers),
  .snap_flags          (snap_flags),
  .snap_hdrops         (snap_hdrops),
  .snap_hist           (snap_hist)
);

bind bin_bank bin_bank_activity u_activity (
  .clk         (clk),
  .rst_n       (rst_n),
  .op_addr     (op_addr),
  .op_repeat   (op_repeat),
  .op_issue    (op_issue),
  .sweep_rd    (sweep_rd),
  .sweep_addr  (sweep_addr),
  .issued      (issued),
  .issued_addr (issued_addr),
  .lo_en_a     (u_lo.en_a),
  .lo_addr_a   (u_lo.addr_a),
  .hi_en_a     (u_hi.en_a),
  .hi_addr_a   (u_hi.addr_a),
  .lo_en_b     (u_lo.en_b),
  .lo_addr_b   (u_lo.addr_b),
  .hi_en_b     (u_hi.en_b),
  .hi_addr_b   (u_hi.addr_b)
);

bind evt_fifo evt_fifo_activity u_activity (
  .clk       (clk),
  .rst_n     (rst_n),
  .up_clk    (up_clk),
  .up_rst_n  (up_rst_n),
  .wr_en     (wr_en),
  .wr_full   (wr_full),
  .evt_valid (evt_valid),
  .evt_ready (evt_ready),
  .en_w      (u_buffer.en_w),
  .addr_w    (u_buffer.addr_w),
  .en_r      (u_buffer.en_r),
  .addr_r    (u_buffer.addr_r)
);

bind top_regs top_regs_activity u_activity (
  .ring_clk         (ring_clk),
  .ring_rst_n       (ring_rst_n),
  .clk              (clk),
  .rst_n            (rst_n),
  .reg_wr           (reg_wr),
  .reg_addr         (reg_addr),
  .reg_wdata        (reg_wdata),
  .load_start       (u_load.src_req),
  .load_busy        (u_load.src_busy),
  .load_pulse       (u_load.dst_pulse),
  .snap_pulse       (u_snap.dst_pulse),
  .win_epoch        (win_epoch),
  .shadow_ofs       (shadow_ofs),
  .shadow_origin    (shadow_origin),
  .shadow_scale     (shadow_scale),
  .shadow_lag       (shadow_lag),
  .committed_ofs    (committed_ofs),
  .committed_origin (committed_origin),
  .committed_scale  (committed_scale),
  .committed_lag    (committed_lag),
  .cfg_ofs          (cfg_ofs),
  .cfg_origin       (cfg_origin),
  .cfg_scale        (cfg_scale),
  .cfg_lag          (cfg_lag),
  .cfg_epoch        (cfg_epoch),
  .snap_accepted    (snap_accepted),
  .snap_counts      (snap_counts)
);
