// Release stage: one grant a cycle among the four directions, and the output FIFO.
// A direction is granted in P, round robin among those whose picker offers a
// flow and whose port shaper allows it. We grant only while the FIFO's free
// entries exceed the grants still in D, L and O, so rel_ready only pops the
// FIFO. The FIFO holds six entries, of which the first is the output register.
module bwm_release (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        quarter_rst_n,

  input  wire [3:0]  pick_valid,
  input  wire [23:0] pick_flow,
  input  wire [3:0]  dir_ok,
  output wire        grant_valid,
  output wire [1:0]  grant_dir,
  output wire [5:0]  grant_flow,

  input  wire        deq_valid,
  input  wire [1:0]  deq_dir,
  input  wire [5:0]  deq_flow,
  input  wire [13:0] deq_length,
  input  wire [15:0] deq_handle,

  output reg         rel_valid,
  input  wire        rel_ready,
  output reg  [37:0] rel_data,
  output reg         rel_fire,
  output reg  [1:0]  rel_fire_dir
);

  localparam DEPTH = 6;
  localparam STORE = DEPTH - 1;

  // Grants in flight
  reg       d_valid;
  reg       l_valid;
  reg       out_valid;
  reg [2:0] store_count;

  wire [2:0] in_flight = {2'b00, d_valid} + {2'b00, l_valid} + {2'b00, deq_valid};
  wire [2:0] occupied = store_count + {2'b00, out_valid};
  wire [2:0] vacant = DEPTH - occupied;
  wire       room = (vacant > in_flight);

  // Round robin from the direction after the last grant
  // The order depends only on the last grant, so a direction wins when it requests and no direction ahead
  // of it in that order does, and the flow is taken straight from the winner.
  reg  [1:0] last_dir;
  wire [3:0] request = pick_valid & dir_ok;

  reg [15:0] ahead;
  reg [3:0]  win;
  reg [5:0]  win_flow;
  integer direction;
  integer other;

  always @(*) begin
    for (direction = 0; direction < 4; direction = direction + 1) begin
      for (other = 0; other < 4; other = other + 1)
        ahead[4*direction + other] = ((other[1:0] - last_dir - 2'd1) < (direction[1:0] - last_dir - 2'd1));
      win[direction] = request[direction] & ~(|(request & ahead[4*direction +: 4]));
    end

    win_flow = 6'd0;
    for (direction = 0; direction < 4; direction = direction + 1) begin
      if (win[direction])
        win_flow = win_flow | pick_flow[6*direction +: 6];
    end
  end

  assign grant_valid = room & (|request);
  assign grant_dir = {win[2] | win[3], win[1] | win[3]};
  assign grant_flow = win_flow;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_dir <= 2'd3;
      d_valid <= 1'b0;
      l_valid <= 1'b0;
    end else begin
      if (grant_valid)
        last_dir <= grant_dir;
      d_valid <= grant_valid;
      l_valid <= d_valid;
    end
  end

  // Output FIFO: five stored entries behind the output register
  reg [37:0] store [0:STORE-1];
  reg [2:0]  read_index;
  reg [2:0]  write_index;

  wire [37:0] entry = {deq_dir, deq_flow, deq_length, deq_handle};
  wire        pop = rel_valid & rel_ready;
  wire        advance = pop | ~out_valid;
  wire        from_store = advance & (store_count != 3'd0);
  wire        bypass = advance & (store_count == 3'd0) & deq_valid;
  wire        stored = deq_valid & ~bypass;
  wire        out_next = from_store | bypass | (out_valid & ~pop);

  wire [2:0] read_step = (read_index == STORE - 1) ? 3'd0 : read_index + 3'd1;
  wire [2:0] write_step = (write_index == STORE - 1) ? 3'd0 : write_index + 3'd1;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      rel_valid <= 1'b0;
      store_count <= 3'd0;
      read_index <= 3'd0;
      write_index <= 3'd0;
    end else begin
      out_valid <= out_next;

      // The quarter reset, sampled here, holds the output back without losing it
      rel_valid <= out_next & quarter_rst_n;

      if (from_store)
        read_index <= read_step;
      if (stored)
        write_index <= write_step;
      if (stored & ~from_store)
        store_count <= store_count + 3'd1;
      else if (from_store & ~stored)
        store_count <= store_count - 3'd1;
    end
  end

  // Credit spend
  // rel_fire ends a pick in flight and spends its credit on the edge after its transfer, for every
  // transfer: no reset clears it. A descriptor that leaves on the edge where the core reset asserts has
  // still reached the framer, and one that leaves on the edge where the quarter domain enters reset, or
  // on the edge after it, still ends its pick. rel_valid is 0 throughout a core reset, so rel_fire is 0
  // from the first core edge in reset.
  always @(posedge core_clk)
    rel_fire <= pop;

  always @(posedge core_clk) begin
    if (from_store)
      rel_data <= store[read_index];
    else if (bypass)
      rel_data <= entry;
    if (stored)
      store[write_index] <= entry;
    rel_fire_dir <= rel_data[37:36];
  end

endmodule
