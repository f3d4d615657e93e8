module evt_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        up_clk,
  input  logic        up_rst_n,
  input  logic        up_pin_rst_n,
  input  logic        scan_mode,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  output logic        wr_full,
  output logic        evt_valid,
  output logic [31:0] evt_data,
  input  logic        evt_ready,
  output logic [9:0]  flush_add,
  output logic        flush_valid,
  input  logic        scan_en
);

  localparam int PREFETCH = 4;

  function automatic logic [9:0] to_gray(logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int bit_index = 8; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // write side, core clock
  logic       write_hold;
  logic       write_wait;
  logic [9:0] write_count;
  logic [9:0] write_next;
  logic [9:0] write_gray;
  logic [9:0] read_gray_sync;
  logic [9:0] read_count_sync;
  logic [9:0] read_count_late;
  logic [1:0] reader_state;
  logic       reader_hold;
  logic       reader_seen;
  logic       write_run;

  // read side, uplink clock
  logic       read_hold;
  logic       read_seen;
  logic       read_clear;
  logic       core_live;
  logic       output_valid;
  logic       writer_hold;
  logic [9:0] write_gray_sync;
  logic [9:0] write_count_sync;
  logic [9:0] fetch_count;
  logic [9:0] done_count;
  logic [9:0] done_next;
  logic [9:0] read_gray;
  logic       fetch;
  logic       fetch_pending;
  logic       data_valid;
  logic [31:0] read_data;
  logic [31:0] data_q;
  logic [PREFETCH-1:0][31:0] prefetch;
  logic [1:0] prefetch_head;
  logic [1:0] prefetch_tail;
  logic [2:0] prefetch_count;
  logic       prefetch_pop;
  logic       delivered;
  logic       data_clk;
  logic [PREFETCH-1:0] prefetch_clk;
  logic       output_clk;

  sram_2p_512x32 u_buffer (
    .clk_w(clk),
    .en_w(wr_en),
    .addr_w(write_count[8:0]),
    .wdata_w(wr_data),
    .clk_r(up_clk),
    .en_r(fetch),
    .addr_r(fetch_count[8:0]),
    .rdata_r(read_data)
  );

  // gray pointers and hold states
  sync_2ff #(.WIDTH(10)) u_read_gray_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  sync_2ff #(.WIDTH(2)) u_read_state_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({read_seen, read_hold}),
    .q(reader_state)
  );

  sync_2ff #(.WIDTH(10)) u_write_gray_sync (
    .clk(up_clk),
    .rst_n(up_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_write_hold_sync (
    .clk(up_clk),
    .rst_n(up_rst_n),
    .d(write_hold),
    .q(writer_hold)
  );

  // the core reset clears this stage at once, and the output register drops its word on the next uplink edge
  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk(up_clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_live)
  );

  // the writer holds after its own reset until the reader has cleared, then waits for the reader to run.
  // the read pointer takes two more stages than the reader's hold, so a reader reset is seen before its pointer jumps.
  assign reader_hold = reader_state[0];
  assign reader_seen = reader_state[1];
  assign write_run = !write_hold && !write_wait;
  assign write_next = write_count + 10'(wr_en);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hold <= 1'b1;
      write_wait <= 1'b0;
      write_count <= '0;
      write_gray <= '0;
      read_count_sync <= '0;
      read_count_late <= '0;
      wr_full <= 1'b1;
      flush_valid <= 1'b0;
    end else begin
      read_count_sync <= from_gray(read_gray_sync);
      read_count_late <= read_count_sync;
      flush_valid <= write_run && reader_hold;
      if (write_hold) begin
        if (reader_hold && reader_seen) begin
          write_hold <= 1'b0;
          write_wait <= 1'b1;
        end
      end else if (write_wait) begin
        if (!reader_hold) begin
          write_wait <= 1'b0;
        end else if (!reader_seen) begin
          write_hold <= 1'b1;
          write_wait <= 1'b0;
        end
      end else if (reader_hold) begin
        write_hold <= 1'b1;
      end

      if (write_run && !reader_hold) begin
        write_count <= write_next;
        write_gray <= to_gray(write_next);
        wr_full <= (write_next - read_count_sync) == 10'd512;
      end else begin
        write_count <= '0;
        write_gray <= '0;
        wr_full <= !(write_wait && !reader_hold);
      end
    end
  end

  // words lost to a reader reset, as the writer last saw them
  always_ff @(posedge clk) begin
    flush_add <= write_next - read_count_late;
  end

  // reader hold states {seen, hold} change one bit at a time (hold a 01, hold b 11, release 10, run 00)
  always_ff @(posedge up_clk or negedge up_rst_n) begin
    if (!up_rst_n) begin
      read_hold <= 1'b1;
      read_seen <= 1'b0;
    end else begin
      if (read_hold && !read_seen) begin
        read_seen <= writer_hold;
      end else if (read_hold) begin
        read_hold <= writer_hold;
      end else if (read_seen) begin
        read_hold <= writer_hold;
        read_seen <= writer_hold;
      end else begin
        read_hold <= writer_hold;
      end
    end
  end

  // prefetch while the buffer has room for every word in flight
  assign read_clear = read_hold || !core_live;
  // The uplink reset pin also holds the port low at once, so that evt_valid is 0 throughout an uplink reset even
  // before any edge of up_clk has reached the output register, as at power-up. In scan mode the resets come from
  // their pins anyway, and the gate stays open so that the pin has no path to the port there. The read side
  // counts from the register alone, which keeps the pin off its logic.
  assign evt_valid = output_valid && (up_pin_rst_n || scan_mode);
  assign delivered = output_valid && evt_ready;
  assign done_next = done_count + 10'(delivered);
  assign prefetch_pop = (prefetch_count != '0) && (!output_valid || evt_ready);
  assign fetch = !read_clear && (fetch_count != write_count_sync)
                 && (32'(prefetch_count) + 32'(fetch_pending) + 32'(data_valid) < PREFETCH);

  always_ff @(posedge up_clk or negedge up_rst_n) begin
    if (!up_rst_n) begin
      write_count_sync <= '0;
      fetch_count <= '0;
      done_count <= '0;
      read_gray <= '0;
      fetch_pending <= 1'b0;
      data_valid <= 1'b0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
      output_valid <= 1'b0;
    end else begin
      write_count_sync <= from_gray(write_gray_sync);
      // a fetch on a write pointer that jumped in a writer reset is cleared here, before it reaches the output
      if (read_clear) begin
        fetch_count <= '0;
        done_count <= '0;
        read_gray <= '0;
        fetch_pending <= 1'b0;
        data_valid <= 1'b0;
        prefetch_head <= '0;
        prefetch_tail <= '0;
        prefetch_count <= '0;
        output_valid <= 1'b0;
      end else begin
        fetch_count <= fetch_count + 10'(fetch);
        done_count <= done_next;
        read_gray <= to_gray(done_next);
        fetch_pending <= fetch;
        data_valid <= fetch_pending;
        prefetch_tail <= prefetch_tail + 2'(data_valid);
        prefetch_head <= prefetch_head + 2'(prefetch_pop);
        prefetch_count <= prefetch_count + 3'(data_valid) - 3'(prefetch_pop);
        if (prefetch_pop) begin
          output_valid <= 1'b1;
        end else if (evt_ready) begin
          output_valid <= 1'b0;
        end
      end
    end
  end

  // The uplink reset passes the synchronizer's scan bypass, and synthesis gates no register whose enable is read
  // behind it, so the read side's words get their clock gates here.
  clk_gate u_data_gate (
    .clk     (up_clk),
    .en      (fetch_pending),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  clk_gate u_output_gate (
    .clk     (up_clk),
    .en      (prefetch_pop),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  for (genvar entry = 0; entry < PREFETCH; entry++) begin : g_prefetch
    clk_gate u_gate (
      .clk     (up_clk),
      .en      (data_valid && prefetch_tail == 2'(entry)),
      .test_en (scan_en),
      .gclk    (prefetch_clk[entry])
    );

    always_ff @(posedge prefetch_clk[entry]) begin
      prefetch[entry] <= data_q;
    end
  end

  // read data is registered at the macro pins, in the cycle after each read
  always_ff @(posedge data_clk) begin
    data_q <= read_data;
  end

  always_ff @(posedge output_clk) begin
    evt_data <= prefetch[prefetch_head];
  end

endmodule
