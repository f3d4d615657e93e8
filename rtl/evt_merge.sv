module evt_merge #(
  parameter int LANES = 2,
  parameter int FLAG_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [4*LANES-1:0]    f_valid,
  input  logic [4*LANES-1:0]    f_dir,
  input  logic [32*LANES-1:0]   f_die,
  input  logic [44*LANES-1:0]   f_pixel,
  input  logic [24*LANES-1:0]   f_excess,
  output logic                  wr_en,
  output logic [31:0]           wr_data,
  input  logic                  wr_full,
  output logic [7:0]            flagdrop_inc,
  output logic                  events_inc
);

  // the open entry sits outside the store, so the store holds one entry less than a channel
  localparam int STORE_DEPTH = FLAG_DEPTH - 1;
  localparam int INDEX_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  typedef struct packed {
    logic        dir;
    logic [7:0]  die;
    logic [10:0] pixel;
    logic [3:0]  length;
    logic [5:0]  excess;
  } entry_t;

  logic [3:0]  pending;
  logic [7:0]  drops;
  logic [3:0]  grant;
  logic [1:0]  last_grant;
  entry_t      head [4];

  // per-channel flag fifos
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    entry_t                store [STORE_DEPTH];
    logic [INDEX_BITS-1:0] read_index;
    logic [INDEX_BITS-1:0] write_index;
    logic [COUNT_BITS-1:0] count;
    logic                  open_valid;
    entry_t                open_entry;
    logic [10:0]           open_last;

    logic                  take_store;
    logic                  take_open;
    entry_t                push_entry;
    logic                  push;
    logic [LANES-1:0]      drop;
    logic                  next_valid;
    logic                  open_load;
    entry_t                next_entry;
    logic [10:0]           next_last;

    assign pending[channel] = (count != '0) || open_valid;

    // the store is not a power of two deep, so the head is selected slot by slot
    always_comb begin
      head[channel] = open_entry;
      for (int slot = 0; slot < STORE_DEPTH; slot++) begin
        if ((count != '0) && (read_index == INDEX_BITS'(slot))) begin
          head[channel] = store[slot];
        end
      end
    end
    assign take_store = grant[channel] && (count != '0);
    assign take_open = grant[channel] && (count == '0);

    // lane 0 then lane 1, each against the open entry as the previous lane left it.
    // one push per cycle is enough, because the two lanes of a transfer are adjacent pixels.
    always_comb begin
      logic                  current_valid;
      entry_t                current;
      logic [10:0]           current_last;
      logic [COUNT_BITS-1:0] used;
      logic                  dir;
      logic [7:0]            die;
      logic [10:0]           pixel;
      logic [5:0]            excess;
      logic                  adjacent;
      logic                  continues;

      current_valid = open_valid && !take_open;
      current = open_entry;
      current_last = open_last;
      used = count - COUNT_BITS'(take_store);
      push = 1'b0;
      push_entry = open_entry;
      drop = '0;
      open_load = 1'b0;

      for (int lane = 0; lane < LANES; lane++) begin
        dir = f_dir[channel * LANES + lane];
        die = f_die[8 * (channel * LANES + lane) +: 8];
        pixel = f_pixel[11 * (channel * LANES + lane) +: 11];
        excess = f_excess[6 * (channel * LANES + lane) +: 6];
        if (dir) begin
          adjacent = ({1'b0, pixel} + 12'd1) == {1'b0, current_last};
        end else begin
          adjacent = ({1'b0, current_last} + 12'd1) == {1'b0, pixel};
        end
        continues = current_valid && adjacent && (dir == current.dir) && (die == current.die)
                    && (current.length != 4'd15);

        if (f_valid[channel * LANES + lane]) begin
          if (continues) begin
            open_load = 1'b1;
            current.length = current.length + 4'd1;
            current_last = pixel;
            if (excess > current.excess) begin
              current.excess = excess;
            end
          end else if (current_valid && (push || (used == COUNT_BITS'(STORE_DEPTH)))) begin
            drop[lane] = 1'b1;
          end else begin
            if (current_valid) begin
              push_entry = current;
              push = 1'b1;
            end
            open_load = 1'b1;
            current = '{dir: dir, die: die, pixel: pixel, length: 4'd0, excess: excess};
            current_valid = 1'b1;
            current_last = pixel;
          end
        end
      end

      next_valid = current_valid;
      next_entry = current;
      next_last = current_last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_index <= '0;
        write_index <= '0;
        count <= '0;
        open_valid <= 1'b0;
      end else begin
        if (take_store) begin
          read_index <= (read_index == INDEX_BITS'(STORE_DEPTH - 1)) ? '0 : read_index + 1'b1;
        end
        if (push) begin
          write_index <= (write_index == INDEX_BITS'(STORE_DEPTH - 1)) ? '0 : write_index + 1'b1;
        end
        count <= count - COUNT_BITS'(take_store) + COUNT_BITS'(push);
        open_valid <= next_valid;
      end
    end

    // entries load only on a push or an extension, so their clocks can be gated
    always_ff @(posedge clk) begin
      if (open_load) begin
        open_entry <= next_entry;
        open_last <= next_last;
      end
      for (int slot = 0; slot < STORE_DEPTH; slot++) begin
        if (push && (write_index == INDEX_BITS'(slot))) begin
          store[slot] <= push_entry;
        end
      end
    end

    assign drops[2 * channel +: 2] = 2'(drop);
  end

  // round robin, starting after the last channel served
  always_comb begin
    logic [1:0] channel;
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      channel = last_grant + 2'(step);
      if (!wr_full && pending[channel] && (grant == '0)) begin
        grant[channel] = 1'b1;
      end
    end
  end

  always_comb begin
    wr_data = '0;
    for (int channel = 0; channel < 4; channel++) begin
      if (grant[channel]) begin
        wr_data = {2'(channel), head[channel]};
      end
    end
  end

  assign wr_en = grant != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
      events_inc <= 1'b0;
      flagdrop_inc <= '0;
    end else begin
      events_inc <= wr_en;
      flagdrop_inc <= drops;
      for (int channel = 0; channel < 4; channel++) begin
        if (grant[channel]) begin
          last_grant <= 2'(channel);
        end
      end
    end
  end

endmodule
