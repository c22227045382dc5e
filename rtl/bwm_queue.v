// Descriptor queues: one linked list per flow over 512 descriptors.
// An enqueue is registered (E0), checked against its flow's descriptor limit,
// and then takes the registered free candidate in E1, where it writes DQ0 and
// links the old tail in DQ1. A grant in P reads the head in D, the words arrive
// in the second half of L, and the descriptor leaves for the release FIFO in O.
// We read the next head straight from DQ1 when a flow is granted in two
// consecutive cycles, so one backlogged flow also releases every cycle.
// A link word carries the arrival stamp of the descriptor that it points to,
// so the stamp of every descriptor is known by D, like its address.
module bwm_queue #(
  parameter NUM_FLOWS = 40
) (
  input  wire                    core_clk,
  input  wire                    core_rst_n,
  input  wire                    frame_toggle,

  input  wire                    enq_valid,
  output reg                     enq_ready,
  input  wire [35:0]             enq_data,
  output reg                     enq_drop,
  output reg  [15:0]             enq_drop_handle,

  input  wire [10*NUM_FLOWS-1:0] flow_limit,
  output wire [NUM_FLOWS-1:0]    flow_nonempty,

  input  wire                    grant_valid,
  input  wire [1:0]              grant_dir,
  input  wire [5:0]              grant_flow,

  output reg                     deq_valid,
  output reg  [1:0]              deq_dir,
  output reg  [5:0]              deq_flow,
  output reg  [13:0]             deq_length,
  output reg  [15:0]             deq_handle,
  output reg  [15:0]             deq_sojourn,

  output reg                     drop_valid,
  output reg  [5:0]              drop_flow,
  output reg                     drop_invalid
);

  localparam NF = NUM_FLOWS;

  integer i;

  // Frame tick stamp
  reg        toggle_sample;
  reg        toggle_last;
  reg [22:0] stamp_now;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_sample <= 1'b0;
      toggle_last <= 1'b0;
      stamp_now <= 23'd0;
    end else begin
      toggle_sample <= frame_toggle;
      toggle_last <= toggle_sample;
      if (toggle_sample != toggle_last)
        stamp_now <= stamp_now + 23'd1;
    end
  end

  // Per-flow tables, flattened for the selects below
  wire [9*NF-1:0]  head_all;
  wire [9*NF-1:0]  tail_all;
  wire [10*NF-1:0] count_all;
  wire [23*NF-1:0] head_stamp_all;
  wire [NF-1:0]    count_one;

  // Pipeline registers
  reg        e0_valid;
  reg [5:0]  e0_flow;
  reg [13:0] e0_length;
  reg [15:0] e0_handle;

  reg        e1_valid;
  reg        e1_drop;
  reg        e1_invalid;
  reg [5:0]  e1_flow;
  reg [13:0] e1_length;
  reg [15:0] e1_handle;

  reg        e2_drop;
  reg        e2_invalid;
  reg [5:0]  e2_flow;
  reg [15:0] e2_handle;

  reg        d_valid;
  reg [1:0]  d_dir;
  reg [5:0]  d_flow;

  reg        l_valid;
  reg [1:0]  l_dir;
  reg [5:0]  l_flow;
  reg [8:0]  l_desc;
  reg        l_has_next;
  reg [22:0] l_stamp;

  reg [9:0]  free_count;
  reg [511:0] free_map;
  reg        candidate_valid;
  reg [8:0]  candidate;

  wire [31:0] dq0_rdata;
  wire [31:0] dq1_rdata;
  wire [8:0]  link_next = dq1_rdata[8:0];
  wire [22:0] link_stamp = dq1_rdata[31:9];

  // E0: limit check, counting an accepted enqueue of the same flow still in E1
  wire       e0_invalid = (e0_flow >= NF);
  reg  [9:0] e0_count;
  reg  [9:0] e0_limit;

  always @(*) begin
    e0_count = 10'd0;
    e0_limit = 10'd0;
    for (i = 0; i < NF; i = i + 1) begin
      if (e0_flow == i) begin
        e0_count = count_all[10*i +: 10];
        e0_limit = flow_limit[10*i +: 10];
      end
    end
  end

  wire        e1_accept = e1_valid & ~e1_drop;
  wire        e0_pending = e1_accept & (e1_flow == e0_flow);
  wire [10:0] e0_held = {1'b0, e0_count} + {10'd0, e0_pending};
  wire        e0_drop = e0_invalid | (e0_held >= {1'b0, e0_limit});

  // E1: the old tail of the enqueued flow
  reg        e1_nonempty;
  reg [8:0]  e1_tail;

  always @(*) begin
    e1_nonempty = 1'b0;
    e1_tail = 9'd0;
    for (i = 0; i < NF; i = i + 1) begin
      if (e1_flow == i) begin
        e1_nonempty = flow_nonempty[i];
        e1_tail = tail_all[9*i +: 9];
      end
    end
  end

  // D: head, or DQ1's next pointer when L holds the same flow
  reg        d_nonempty;
  reg [8:0]  d_head;
  reg [22:0] d_head_stamp;

  always @(*) begin
    d_nonempty = 1'b0;
    d_head = 9'd0;
    d_head_stamp = 23'd0;
    for (i = 0; i < NF; i = i + 1) begin
      if (d_flow == i) begin
        d_nonempty = flow_nonempty[i];
        d_head = head_all[9*i +: 9];
        d_head_stamp = head_stamp_all[23*i +: 23];
      end
    end
  end

  wire        d_follow = l_valid & (l_flow == d_flow);
  wire [8:0]  d_address = d_follow ? link_next : d_head;
  wire [22:0] d_stamp = d_follow ? link_stamp : d_head_stamp;

  // L: the next head is written unless D already follows it
  wire l_link = l_valid & l_has_next & ~(d_valid & (d_flow == l_flow));

  // Flow tables
  genvar f;
  generate
    for (f = 0; f < NF; f = f + 1) begin : g_flow
      reg [8:0]  head;
      reg [22:0] head_stamp;
      reg [8:0]  tail;
      reg [9:0]  count;
      reg        nonempty;

      wire enq_hit = e1_accept & (e1_flow == f);
      wire pick_hit = grant_valid & (grant_flow == f);
      wire link_hit = l_link & (l_flow == f);

      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          count <= 10'd0;
          nonempty <= 1'b0;
        end else begin
          if (enq_hit & ~pick_hit)
            count <= count + 10'd1;
          else if (pick_hit & ~enq_hit)
            count <= count - 10'd1;
          nonempty <= enq_hit | (nonempty & ~(pick_hit & count_one[f]));
        end
      end

      // An enqueue to an empty flow and a link write never meet (queue_pipe)
      always @(posedge core_clk) begin
        if (enq_hit & ~nonempty) begin
          head <= candidate;
          head_stamp <= stamp_now;
        end else if (link_hit) begin
          head <= link_next;
          head_stamp <= link_stamp;
        end
        if (enq_hit)
          tail <= candidate;
      end

      assign head_all[9*f +: 9] = head;
      assign tail_all[9*f +: 9] = tail;
      assign count_all[10*f +: 10] = count;
      assign head_stamp_all[23*f +: 23] = head_stamp;
      assign count_one[f] = (count == 10'd1);
      assign flow_nonempty[f] = nonempty;
    end
  endgenerate

  // Input register and enqueue pipeline
  wire transfer = enq_valid & enq_ready;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
      e1_drop <= 1'b0;
      e2_drop <= 1'b0;
      enq_drop <= 1'b0;
      drop_valid <= 1'b0;
      drop_invalid <= 1'b0;
    end else begin
      e0_valid <= transfer;
      e1_valid <= e0_valid;
      e1_drop <= e0_valid & e0_drop;
      e2_drop <= e1_drop;
      enq_drop <= e2_drop;
      drop_valid <= e2_drop;
      drop_invalid <= e2_drop & e2_invalid;
    end
  end

  always @(posedge core_clk) begin
    e0_flow <= enq_data[35:30];
    e0_length <= enq_data[29:16];
    e0_handle <= enq_data[15:0];
    e1_invalid <= e0_invalid;
    e1_flow <= e0_flow;
    e1_length <= e0_length;
    e1_handle <= e0_handle;
    e2_invalid <= e1_invalid;
    e2_flow <= e1_flow;
    e2_handle <= e1_handle;
    enq_drop_handle <= e2_handle;
    drop_flow <= e2_flow;
  end

  // Free count: a transfer reserves a descriptor, a drop or a release returns one
  wire       return_drop = e0_valid & e0_drop;
  wire [9:0] available = free_count + {9'd0, return_drop} + {9'd0, l_valid};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_count <= 10'd512;
      enq_ready <= 1'b0;
    end else if (transfer) begin
      free_count <= available - 10'd1;
      enq_ready <= (available >= 10'd2);
    end else begin
      free_count <= available;
      enq_ready <= (available != 10'd0);
    end
  end

  // Free bitmap and candidate. The candidate leaves the bitmap when it is
  // chosen, so the next one is encoded straight from the registered bitmap.
  wire [511:0] release_bit;
  wire [511:0] first_bit;
  wire [63:0]  group_any;
  wire [63:0]  group_below;
  wire [191:0] group_low;
  wire [7:0]   block_any;
  wire [7:0]   block_below;
  wire [23:0]  block_low;

  function [2:0] first8;
    input [7:0] bits;
    begin
      if (bits[0])
        first8 = 3'd0;
      else if (bits[1])
        first8 = 3'd1;
      else if (bits[2])
        first8 = 3'd2;
      else if (bits[3])
        first8 = 3'd3;
      else if (bits[4])
        first8 = 3'd4;
      else if (bits[5])
        first8 = 3'd5;
      else if (bits[6])
        first8 = 3'd6;
      else
        first8 = 3'd7;
    end
  endfunction

  genvar g;
  genvar k;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_block
      assign block_any[g] = |group_any[8*g +: 8];
      assign block_low[3*g +: 3] = first8(group_any[8*g +: 8]);
      if (g == 0) begin : g_first
        assign block_below[g] = 1'b0;
      end else begin : g_rest
        assign block_below[g] = |block_any[g-1:0];
      end
    end

    for (g = 0; g < 64; g = g + 1) begin : g_group
      assign group_any[g] = |free_map[8*g +: 8];
      assign group_low[3*g +: 3] = first8(free_map[8*g +: 8]);
      if (g % 8 == 0) begin : g_first
        assign group_below[g] = block_below[g/8];
      end else begin : g_rest
        assign group_below[g] = block_below[g/8] | (|group_any[g-1:8*(g/8)]);
      end
    end

    for (k = 0; k < 512; k = k + 1) begin : g_bit
      assign release_bit[k] = l_valid & (l_desc == k);
      if (k % 8 == 0) begin : g_first
        assign first_bit[k] = free_map[k] & ~group_below[k/8];
      end else begin : g_rest
        assign first_bit[k] = free_map[k] & ~group_below[k/8] & ~(|free_map[k-1:8*(k/8)]);
      end
    end
  endgenerate

  wire       free_found = |block_any;
  wire [2:0] free_block = first8(block_any);
  wire [2:0] free_group = block_low[3*free_block +: 3];
  wire [5:0] free_group_index = {free_block, free_group};
  wire [2:0] free_bit = group_low[3*free_group_index +: 3];
  wire       choose = e1_accept | ~candidate_valid;
  wire [511:0] chosen_bit = choose ? first_bit : 512'd0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_map <= {512{1'b1}};
      candidate_valid <= 1'b0;
      candidate <= 9'd0;
    end else begin
      free_map <= (free_map & ~chosen_bit) | release_bit;
      if (choose) begin
        candidate_valid <= free_found;
        candidate <= {free_group_index, free_bit};
      end
    end
  end

  // P and D registers
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      d_valid <= 1'b0;
      l_valid <= 1'b0;
      deq_valid <= 1'b0;
    end else begin
      d_valid <= grant_valid;
      l_valid <= d_valid;
      deq_valid <= l_valid;
    end
  end

  always @(posedge core_clk) begin
    d_dir <= grant_dir;
    d_flow <= grant_flow;
    l_dir <= d_dir;
    l_flow <= d_flow;
    l_desc <= d_address;
    l_has_next <= d_nonempty;
    l_stamp <= d_stamp;
  end

  // O registers: length and handle from DQ0, sojourn from the stamp taken in D
  wire [22:0] sojourn = stamp_now - l_stamp;

  always @(posedge core_clk) begin
    deq_dir <= l_dir;
    deq_flow <= l_flow;
    deq_length <= dq0_rdata[29:16];
    deq_handle <= dq0_rdata[15:0];
    if (|sojourn[22:16])
      deq_sojourn <= 16'hFFFF;
    else
      deq_sojourn <= sojourn[15:0];
  end

  // Descriptor SRAMs
  wire [31:0] dq0_wdata = {2'b00, e1_length, e1_handle};
  wire [31:0] dq1_wdata = {stamp_now, candidate};
  wire        dq1_link = e1_accept & e1_nonempty;

  bwm_sram u_dq0 (
    .clk      (core_clk),
    .p0_en    (e1_accept),
    .p0_we    (1'b1),
    .p0_mask  (4'hF),
    .p0_addr  (candidate),
    .p0_wdata (dq0_wdata),
    .p0_rdata (),
    .p1_en    (d_valid),
    .p1_addr  (d_address),
    .p1_rdata (dq0_rdata)
  );

  bwm_sram u_dq1 (
    .clk      (core_clk),
    .p0_en    (dq1_link),
    .p0_we    (1'b1),
    .p0_mask  (4'hF),
    .p0_addr  (e1_tail),
    .p0_wdata (dq1_wdata),
    .p0_rdata (),
    .p1_en    (d_valid),
    .p1_addr  (d_address),
    .p1_rdata (dq1_rdata)
  );

endmodule
