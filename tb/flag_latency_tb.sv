`timescale 1ns / 1ps

module flag_latency_tb;

  localparam int CHANNELS = 4;
  localparam int LANES = 2;
  localparam int REPORT_LIMIT = 20;

  // the sign-off bench drives the case and checks its events
  ddc_tb bench ();

  int limit = 12;
  string test_name;

  initial begin
    if (!$value$plusargs("flag_limit=%d", limit))
      limit = 12;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
  end

  // probes
  logic        evict;
  logic [16:0] sweep_quad;
  logic        sweep_dir;
  logic [3:0]  evict_occ;
  logic [3:0]  sweep_rd;
  logic [31:0] sweep_addr;
  logic [3:0]  port_en;
  logic [7:0]  port_addr [4];
  logic [CHANNELS*LANES-1:0]    f_valid;
  logic [CHANNELS*LANES-1:0]    f_dir;
  logic [CHANNELS*8*LANES-1:0]  f_die;
  logic [CHANNELS*11*LANES-1:0] f_pixel;
  logic [7:0]  drops;

  assign evict = bench.dut.u_bins.u_sweep.evict;
  assign sweep_quad = bench.dut.u_bins.u_sweep.sp;
  assign sweep_dir = bench.dut.u_bins.u_sweep.dir;
  assign evict_occ = bench.dut.u_bins.u_sweep.evict_occ;
  assign sweep_rd = bench.dut.u_bins.u_sweep.sweep_rd;
  assign sweep_addr = bench.dut.u_bins.u_sweep.sweep_addr;
  assign f_valid = bench.dut.u_merge.f_valid;
  assign f_dir = bench.dut.u_merge.f_dir;
  assign f_die = bench.dut.u_merge.f_die;
  assign f_pixel = bench.dut.u_merge.f_pixel;
  assign drops = bench.dut.u_merge.drops;

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign port_en[b] = bench.dut.u_bins.g_bank[b].u_bank.port_a_en;
    assign port_addr[b] = bench.dut.u_bins.g_bank[b].u_bank.port_a_addr;
  end

  // quads emitted in the last few cycles, by bin address
  typedef struct {
    logic [16:0] quad;
    logic        dir;
    logic [3:0]  occ;
    int          edge_index;
  } quad_t;

  quad_t recent[$];
  bit    pending[4] = '{default: 0};
  bit [19:0] pending_key[4];
  logic [7:0] pending_addr[4];

  // launch edges of the sweep reads of each pixel, key {dir, die, pixel}
  int launches[bit [19:0]][$];

  int cycle = 0;
  int reads = 0;
  int occupied = 0;
  int measured = 0;
  int dropped = 0;
  int unmatched = 0;
  int over = 0;
  int port_errors = 0;
  int largest = -1;
  int per_channel[CHANNELS] = '{default: 0};
  int spread[int];

  function automatic bit [19:0] key_of(input logic [16:0] quad, input int bank, input logic dir);
    logic [18:0] position = {quad, 2'(bank)};
    logic [18:0] raw = dir ? ~position : position;
    return {dir, raw};
  endfunction

  function automatic void fail(input string message);
    if (unmatched + over + port_errors <= REPORT_LIMIT)
      $display("FAIL %s: cycle %0d: %s", test_name, cycle, message);
  endfunction

  // every value is taken before the edge, so an index is the edge at which the registers load it
  always @(posedge bench.clk) begin
    cycle++;

    // port a loads on the edge after the sweep's request and the macro launches the read on the next
    for (int b = 0; b < 4; b++)
      if (pending[b]) begin
        pending[b] = 0;
        if (port_en[b] !== 1'b1 || port_addr[b] !== pending_addr[b]) begin
          port_errors++;
          fail($sformatf("sweep read of bank %0d word %02h is not on port A", b, pending_addr[b]));
        end else begin
          launches[pending_key[b]].push_back(cycle);
          reads++;
        end
      end

    for (int b = 0; b < 4; b++)
      if (sweep_rd[b] === 1'b1) begin
        automatic bit found = 0;
        foreach (recent[i])
          if (recent[i].quad[7:0] == sweep_addr[8 * b +: 8] && recent[i].occ[b]) begin
            pending_key[b] = key_of(recent[i].quad, b, recent[i].dir);
            found = 1;
          end
        pending_addr[b] = sweep_addr[8 * b +: 8];
        if (found) begin
          pending[b] = 1;
        end else begin
          port_errors++;
          fail($sformatf("sweep read of bank %0d word %02h matches no emitted quad", b, sweep_addr[8 * b +: 8]));
        end
      end

    if (evict === 1'b1) begin
      recent.push_back('{quad: sweep_quad, dir: sweep_dir, occ: evict_occ, edge_index: cycle});
      occupied += $countones(evict_occ);
    end
    while (recent.size() > 0 && recent[0].edge_index < cycle - 8)
      void'(recent.pop_front());

    // the merge takes a flag into its channel's flag fifo on the edge after the top's arrival register
    for (int slot = 0; slot < CHANNELS * LANES; slot++)
      if (f_valid[slot] === 1'b1) begin
        automatic bit [19:0] key = {f_dir[slot], f_die[8 * slot +: 8], f_pixel[11 * slot +: 11]};
        automatic int channel = slot / LANES;
        if (!launches.exists(key) || launches[key].size() == 0) begin
          unmatched++;
          fail($sformatf("flag of channel %0d dir %0d die %0d pixel %0d follows no sweep read", channel, key[19],
                         key[18:11], key[10:0]));
        end else if (drops[slot] === 1'b1) begin
          dropped++;
        end else begin
          automatic int latency = cycle - launches[key][$];
          measured++;
          per_channel[channel]++;
          if (spread.exists(latency))
            spread[latency]++;
          else
            spread[latency] = 1;
          if (latency > largest)
            largest = latency;
          if (latency > limit) begin
            over++;
            fail($sformatf("flag of channel %0d dir %0d die %0d pixel %0d written %0d cycles after its read, limit %0d",
                           channel, key[19], key[18:11], key[10:0], latency, limit));
          end
        end
      end
  end

  final begin
    $display("%s: %0d sweep reads of %0d occupied words, %0d flags written, %0d dropped", test_name, reads,
             occupied, measured, dropped);
    foreach (spread[latency])
      $display("%s: %0d flags written %0d cycles after their read", test_name, spread[latency], latency);
    $display("FIGURE flag_latency_max %0d", largest);
    $display("FIGURE flag_latency_flags %0d", measured);
    if (reads != occupied) begin
      port_errors++;
      fail($sformatf("%0d sweep reads for %0d occupied words", reads, occupied));
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      if (per_channel[channel] == 0) begin
        port_errors++;
        fail($sformatf("no flag of channel %0d was measured", channel));
      end
    if (over + unmatched + port_errors > 0) begin
      $display("FAIL %s: %0d flags over %0d cycles, %0d unmatched, %0d read errors", test_name, over, limit,
               unmatched, port_errors);
      $error("flag latency check failed");
    end else begin
      $display("PASS %s: flag latency at most %0d cycles, limit %0d", test_name, largest, limit);
    end
  end

endmodule
