`timescale 1ns / 1ps

module ddc_ring_host (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out
);

  localparam int RETURN_CYCLES = 64;
  localparam int LATENCY = 5;
  localparam int POLL_LIMIT = 400;

  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h08;
  localparam logic [7:0] ADDR_SNAP = 8'h09;

  int errors = 0;
  int frames = 0;
  bit stopped = 0;

  logic [31:0] returned[$];
  realtime returned_at[$];
  realtime sent_at[$];
  logic [31:0] receiving = '0;
  realtime receiving_at = 0;
  int received_bytes = 0;
  realtime last_edge = 0;
  realtime period = 0;

  initial ring_in = 8'h00;

  function automatic void report(input string message);
    errors++;
    if (!stopped)
      $display("ERROR %0t ring: %s", $time, message);
  endfunction

  // a lost frame ends the run, since every later check depends on the ring
  task automatic abort(input string message);
    report(message);
    $display("BENCH FAIL");
    stopped = 1;
    $finish;
    forever @(negedge ring_clk);
  endtask

  // frame receiver
  always @(negedge ring_clk) begin
    if (last_edge > 0)
      period = $realtime - last_edge;
    last_edge = $realtime;
    if (ring_rst_n !== 1'b1) begin
      if (ring_rst_n === 1'b0 && ring_out !== 8'h00)
        report($sformatf("ring_out %02h during the ring reset", ring_out));
      received_bytes = 0;
    end else if ($isunknown(ring_out)) begin
      report("ring_out unknown");
    end else if (received_bytes == 0) begin
      if (ring_out[7]) begin
        receiving = {ring_out, 24'h000000};
        receiving_at = $realtime;
        received_bytes = 1;
      end else if (ring_out != 8'h00) begin
        report($sformatf("stray byte %02h between frames", ring_out));
      end
    end else begin
      receiving[31 - 8 * received_bytes -: 8] = ring_out;
      received_bytes++;
      if (received_bytes == 4) begin
        returned.push_back(receiving);
        returned_at.push_back(receiving_at);
        received_bytes = 0;
      end
    end
  end

  function automatic logic [7:0] header(input bit write, input int hop);
    return {1'b1, write, 1'b0, 3'(hop), 2'b00};
  endfunction

  // hops past the last node come back unserved with the hop count used up
  function automatic logic [7:0] header_back(input bit write, input int hop);
    if (hop <= 4)
      return {1'b1, write, 1'b1, 3'd0, 2'b00};
    return {1'b1, write, 1'b0, 3'(hop - 5), 2'b00};
  endfunction

  // four bytes and one idle byte
  task automatic send(input logic [31:0] frame);
    for (int i = 3; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in = frame[8 * i +: 8];
      if (i == 3)
        sent_at.push_back($realtime);
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    frames++;
  endtask

  task automatic collect(output logic [31:0] frame, output bit found);
    int waited = 0;
    while (returned.size() == 0 && waited < RETURN_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    found = returned.size() != 0;
    frame = 32'h0;
    if (found) begin
      realtime cycles = (returned_at.pop_front() - sent_at.pop_front()) / period;
      frame = returned.pop_front();
      if (cycles < LATENCY - 0.5 || cycles > LATENCY + 0.5)
        report($sformatf("frame %08h came back after %0.1f ring cycles", frame, cycles));
    end else begin
      void'(sent_at.pop_front());
    end
  endtask

  function automatic void check_back(input logic [31:0] sent, input logic [31:0] back, input int hop);
    bit write = sent[30];
    logic [7:0] head = header_back(write, hop);
    if (back[31:24] !== head || back[23:16] !== sent[23:16])
      report($sformatf("frame %08h to hop %0d came back as %08h, header %02h expected", sent, hop, back, head));
    else if ((write || hop > 4) && back[15:0] !== sent[15:0])
      report($sformatf("frame %08h to hop %0d came back with data %04h", sent, hop, back[15:0]));
  endfunction

  task automatic access(input bit write, input int hop, input logic [7:0] addr, input logic [15:0] data,
                        output logic [15:0] rdata);
    logic [31:0] frame = {header(write, hop), addr, data};
    logic [31:0] back;
    bit found;
    send(frame);
    collect(back, found);
    if (!found)
      abort($sformatf("frame %08h to hop %0d did not come back", frame, hop));
    check_back(frame, back, hop);
    rdata = back[15:0];
  endtask

  task automatic write(input int hop, input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    access(1'b1, hop, addr, data, unused);
  endtask

  task automatic read(input int hop, input logic [7:0] addr, output logic [15:0] data);
    access(1'b0, hop, addr, 16'h0000, data);
  endtask

  // frames back to back with one idle byte each, answers checked in order
  task automatic read_burst(input int hops[], input logic [7:0] addrs[], output logic [15:0] data[]);
    logic [31:0] back;
    bit found;
    data = new[hops.size()];
    for (int i = 0; i < hops.size(); i++)
      send({header(1'b0, hops[i]), addrs[i], 16'h0000});
    for (int i = 0; i < hops.size(); i++) begin
      collect(back, found);
      if (!found)
        abort($sformatf("answer %0d of a burst of %0d did not come back", i, hops.size()));
      check_back({header(1'b0, hops[i]), addrs[i], 16'h0000}, back, hops[i]);
      data[i] = back[15:0];
    end
  endtask

  task automatic write_burst(input int hops[], input logic [7:0] addrs[], input logic [15:0] data[]);
    logic [31:0] back;
    bit found;
    for (int i = 0; i < hops.size(); i++)
      send({header(1'b1, hops[i]), addrs[i], data[i]});
    for (int i = 0; i < hops.size(); i++) begin
      collect(back, found);
      if (!found)
        abort($sformatf("write %0d of a burst of %0d did not come back", i, hops.size()));
      check_back({header(1'b1, hops[i]), addrs[i], data[i]}, back, hops[i]);
    end
  endtask

  // a frame sent while the reset synchronizer still holds the nodes is lost, and lost whole,
  // because its address and data bytes are idle bytes
  task automatic read_optional(input int hop, input logic [7:0] addr, output bit found, output logic [15:0] data);
    logic [31:0] frame = {header(1'b0, hop), addr, 16'h0000};
    logic [31:0] back;
    send(frame);
    collect(back, found);
    if (found)
      check_back(frame, back, hop);
    data = back[15:0];
  endtask

  task automatic wait_status(input int hop, input logic [15:0] mask, input logic [15:0] value, input string what);
    logic [15:0] status;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      read(hop, ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    abort($sformatf("hop %0d: %s not reached, STATUS %04h", hop, what, status));
  endtask

  task automatic commit(input int hop);
    write(hop, ADDR_COMMIT, 16'h0000);
    wait_status(hop, 16'h0001, 16'h0000, "commit done");
  endtask

  task automatic snapshot(input int hop);
    write(hop, ADDR_SNAP, 16'h0000);
    wait_status(hop, 16'h0002, 16'h0000, "snapshot done");
  endtask

  task automatic wait_ready();
    wait_status(0, 16'h0004, 16'h0004, "core ready");
  endtask

endmodule
