module cdc_toggle (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_req,
  output logic src_busy,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse,
  input  logic dst_ack
);

  logic [3:0] settle;
  logic       request;
  logic       ack_seen;
  logic       request_seen;
  logic       request_last;
  logic       acknowledge;

  // source side
  sync_2ff u_ack_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(acknowledge),
    .q(ack_seen)
  );

  // the request returns to zero, so a reset of either side alone leaves both in a known phase.
  // after a source reset, busy is held for 15 cycles, in which an acknowledge of the cancelled request
  // can still come back. that covers a destination clock up to six times slower than the source.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      settle <= '0;
      request <= 1'b0;
    end else begin
      if (settle != 4'd15) begin
        settle <= settle + 4'd1;
      end
      if (ack_seen) begin
        request <= 1'b0;
      end else if (src_req && !src_busy) begin
        request <= 1'b1;
      end
    end
  end

  assign src_busy = settle != 4'd15 || request || ack_seen;

  // destination side
  sync_2ff u_request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(request),
    .q(request_seen)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request_last <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_last <= request_seen;
      if (!request_seen) begin
        acknowledge <= 1'b0;
      end else if (dst_ack) begin
        acknowledge <= 1'b1;
      end
    end
  end

  assign dst_pulse = request_seen && !request_last;

endmodule
