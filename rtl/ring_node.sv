module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic        reg_wr,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata,
  input  logic        scan_en
);

  // byte of the frame now at ring_in: 0 header or idle, 1 address, 2 high data, 3 low data
  logic [1:0] position;
  logic       serving;
  logic       writing;
  logic [7:0] held;
  logic [7:0] next_out;
  logic       addr_clk;
  logic       held_clk;
  logic       wdata_clk;

  wire header = position == 2'd0 && ring_in[7];
  wire open_header = header && !ring_in[5];
  wire own_header = open_header && ring_in[4:2] == 3'd0;
  wire reading = serving && !writing;

  // byte rewrite
  always_comb begin
    next_out = ring_in;
    if (own_header) begin
      next_out[5] = 1'b1;
    end else if (open_header) begin
      next_out[4:2] = ring_in[4:2] - 3'd1;
    end else if (reading && position == 2'd2) begin
      next_out = reg_rdata[15:8];
    end else if (reading && position == 2'd3) begin
      next_out = held;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 8'h00;
      position <= 2'd0;
      serving <= 1'b0;
      writing <= 1'b0;
      reg_wr <= 1'b0;
    end else begin
      ring_out <= next_out;
      reg_wr <= 1'b0;
      case (position)
        2'd0: begin
          if (header) begin
            position <= 2'd1;
            serving <= own_header;
            writing <= ring_in[6];
          end
        end
        2'd1: begin
          position <= 2'd2;
        end
        2'd2: begin
          position <= 2'd3;
        end
        default: begin
          position <= 2'd0;
          if (serving && writing) begin
            reg_wr <= 1'b1;
          end
          serving <= 1'b0;
        end
      endcase
    end
  end

  // frame fields, each behind its own clock gate
  clk_gate u_addr_gate (
    .clk     (ring_clk),
    .en      ((position == 2'd1 && serving) || !ring_rst_n),
    .test_en (scan_en),
    .gclk    (addr_clk)
  );

  clk_gate u_held_gate (
    .clk     (ring_clk),
    .en      ((position == 2'd2 && serving) || !ring_rst_n),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  clk_gate u_wdata_gate (
    .clk     (ring_clk),
    .en      ((position == 2'd3 && serving && writing) || !ring_rst_n),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge addr_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reg_addr <= 8'h00;
    end else begin
      reg_addr <= ring_in;
    end
  end

  always_ff @(posedge held_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      held <= 8'h00;
    end else begin
      held <= reading ? reg_rdata[7:0] : ring_in;
    end
  end

  always_ff @(posedge wdata_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reg_wdata <= 16'h0000;
    end else begin
      reg_wdata <= {held, ring_in};
    end
  end

endmodule
