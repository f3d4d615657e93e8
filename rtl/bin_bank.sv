module bin_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  look_addr0,
  input  logic [7:0]  look_addr1,
  output logic        look_occ0,
  output logic        look_occ1,
  input  logic [7:0]  op_addr,
  input  logic        op_repeat,
  input  logic        op_issue,
  input  logic        op_two,
  input  logic [47:0] op_data0,
  input  logic [47:0] op_data1,
  input  logic        evict,
  input  logic [7:0]  evict_addr,
  output logic        evict_occ,
  output logic        evict_hazard,
  input  logic        sweep_rd,
  input  logic [7:0]  sweep_addr,
  output logic        issued,
  output logic [7:0]  issued_addr,
  output logic [63:0] rdata,
  output logic [1:0]  ninth
);

  logic [255:0] occ;
  logic [255:0] occ_next;
  logic [15:0]  occ_load;

  logic         s0_valid;
  logic [7:0]   s0_addr;
  logic         s0_two;
  logic         s0_repeat;
  logic [47:0]  s0_data0;
  logic [47:0]  s0_data1;

  logic         s1_valid;
  logic [7:0]   s1_addr;
  logic         s1_two;
  logic         s1_repeat;
  logic [47:0]  s1_data0;
  logic [47:0]  s1_data1;

  logic         s2_valid;
  logic [7:0]   s2_addr;
  logic         s2_two;
  logic         s2_repeat;
  logic [59:0]  s2_single;
  logic [59:0]  s2_pair;
  logic         s2_from_w1;
  logic         s2_from_w2;

  logic         w1_valid;
  logic [7:0]   w1_addr;
  logic [63:0]  w1_word;
  logic [63:0]  w2_word;

  logic         port_a_en;
  logic         port_a_read;
  logic [7:0]   port_a_addr;
  logic [31:0]  rdata_lo;
  logic [31:0]  rdata_hi;
  logic [63:0]  rdata_q;

  logic         op_read;
  logic [63:0]  base;
  logic [3:0]   base_count;
  logic         full;
  logic         room_two;
  logic [59:0]  sum_single;
  logic [59:0]  sum_pair;
  logic [63:0]  word;

  // occupancy flags, read for the samples at the window stage and for the sweep
  assign look_occ0 = occ[look_addr0];
  assign look_occ1 = occ[look_addr1];
  assign evict_occ = occ[evict_addr];

  // The flags load a word of 16 at a time, so that each word sits behind one clock gate that opens only
  // for an eviction or an issue into it.
  always_comb begin
    occ_next = occ;
    if (evict) begin
      occ_next[evict_addr] = 1'b0;
    end
    if (op_issue) begin
      occ_next[op_addr] = 1'b1;
    end
    for (int word = 0; word < 16; word++) begin
      occ_load[word] = (evict && evict_addr[7:4] == 4'(word)) || (op_issue && op_addr[7:4] == 4'(word));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occ <= '0;
    end else begin
      for (int word = 0; word < 16; word++) begin
        if (occ_load[word]) begin
          occ[16*word +: 16] <= occ_next[16*word +: 16];
        end
      end
    end
  end

  assign evict_hazard = s0_valid && s0_addr == evict_addr;
  assign issued = s0_valid;
  assign issued_addr = s0_addr;

  // a repeat hit whose word is written by one of the two accesses ahead takes it from the forward mux
  assign op_read = op_repeat && !(s0_valid && s0_addr == op_addr) && !(s1_valid && s1_addr == op_addr);

  // port a for repeat reads and sweep reads; the address loads only for a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_a_en <= 1'b0;
      port_a_read <= 1'b0;
      port_a_addr <= '0;
    end else begin
      port_a_en <= sweep_rd || (op_issue && op_read);
      port_a_read <= port_a_en;
      if (sweep_rd || (op_issue && op_read)) begin
        port_a_addr <= sweep_rd ? sweep_addr : op_addr;
      end
    end
  end

  sram_2p_256x32 u_lo (
    .clk_a(clk),
    .en_a(port_a_en),
    .addr_a(port_a_addr),
    .rdata_a(rdata_lo),
    .clk_b(clk),
    .en_b(s2_valid),
    .addr_b(s2_addr),
    .wdata_b(word[31:0])
  );

  sram_2p_256x32 u_hi (
    .clk_a(clk),
    .en_a(port_a_en),
    .addr_a(port_a_addr),
    .rdata_a(rdata_hi),
    .clk_b(clk),
    .en_b(s2_valid),
    .addr_b(s2_addr),
    .wdata_b(word[63:32])
  );

  // read data register at the macro pins, loaded in the cycle after each read
  always_ff @(posedge clk) begin
    if (port_a_read) begin
      rdata_q <= {rdata_hi, rdata_lo};
    end
  end

  assign rdata = rdata_q;

  // access pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s0_valid <= op_issue;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  // each stage's fields load only with its valid
  always_ff @(posedge clk) begin
    if (op_issue) begin
      s0_addr <= op_addr;
      s0_two <= op_two;
      s0_repeat <= op_repeat;
      s0_data0 <= op_data0;
      s0_data1 <= op_data1;
    end
    if (s0_valid) begin
      s1_addr <= s0_addr;
      s1_two <= s0_two;
      s1_repeat <= s0_repeat;
      s1_data0 <= s0_data0;
      s1_data1 <= s0_data1;
    end
    if (s1_valid) begin
      s2_addr <= s1_addr;
      s2_two <= s1_two;
      s2_repeat <= s1_repeat;
    end
    // forward selects, from the access now in s2 and the last write, which are the two writes ahead of the one in s1
    s2_from_w1 <= s2_valid && s2_addr == s1_addr;
    s2_from_w2 <= w1_valid && w1_addr == s1_addr;
  end

  // widen to the word's sums and form the pair sum one stage ahead of the add
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      for (int c = 0; c < 4; c++) begin
        s2_single[15 * c +: 15] <= 15'(s1_data0[12 * c +: 12]);
        s2_pair[15 * c +: 15] <= 15'(s1_data0[12 * c +: 12]) + 15'(s1_data1[12 * c +: 12]);
      end
    end
  end

  // forward mux, last write first, then the one before, then the macro
  always_comb begin
    if (!s2_repeat) begin
      base = '0;
    end else if (s2_from_w1) begin
      base = w1_word;
    end else if (s2_from_w2) begin
      base = w2_word;
    end else begin
      base = rdata_q;
    end
  end

  assign base_count = base[63:60];
  assign full = base_count[3];
  assign room_two = base_count < 4'd7;

  // both sums are formed and the count picks one
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sum_single[15 * c +: 15] = base[15 * c +: 15] + s2_single[15 * c +: 15];
      sum_pair[15 * c +: 15] = base[15 * c +: 15] + s2_pair[15 * c +: 15];
    end
    if (full) begin
      word = base;
    end else if (s2_two && room_two) begin
      word = {base_count + 4'd2, sum_pair};
    end else begin
      word = {base_count + 4'd1, sum_single};
    end
    if (!s2_valid) begin
      ninth = 2'b00;
    end else if (full) begin
      ninth = s2_two ? 2'b11 : 2'b01;
    end else if (s2_two && !room_two) begin
      ninth = 2'b01;
    end else begin
      ninth = 2'b00;
    end
  end

  // write history for the forward mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      w1_addr <= s2_addr;
      w1_word <= word;
    end
    if (w1_valid) begin
      w2_word <= w1_word;
    end
  end

  // activity rule: port A reads only for a sweep read or a repeat hit that the two accesses ahead do not write
  port_a_has_cause: assert property (@(posedge clk) disable iff (!rst_n)
      (sweep_rd || op_issue && op_repeat && !(s0_valid && s0_addr == op_addr) && !(s1_valid && s1_addr == op_addr))
      == 1'b0 |=> !port_a_en)
      else $error("bin bank: port A read of word %0d without a sweep read or a repeat hit", port_a_addr);

  // the arbiter issues a repeat read only when the sweep leaves port A free
  read_port_free: assert property (@(posedge clk) disable iff (!rst_n) !(op_issue && op_read && sweep_rd))
      else $error("bin bank: a repeat read of word %0d issued while the sweep reads port A", op_addr);

  // an issued access keeps its kind into the pipeline
  issue_kind: assert property (@(posedge clk) disable iff (!rst_n) op_issue |=> s0_two == $past(op_two))
      else $error("bin bank: an issued access changed between single and pair on entering the pipeline");

endmodule
