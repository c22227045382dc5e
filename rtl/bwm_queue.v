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
  reg [NF-1:0] e0_select;
  reg        e0_invalid;
  reg [13:0] e0_length;
  reg [15:0] e0_handle;

  reg        e1_valid;
  reg        e1_drop;
  reg        e1_invalid;
  reg [5:0]  e1_flow;
  reg [NF-1:0] e1_select;
  reg [13:0] e1_length;
  reg [15:0] e1_handle;

  reg        e2_drop;
  reg        e2_invalid;
  reg [5:0]  e2_flow;
  reg [15:0] e2_handle;

  reg        d_valid;
  reg [1:0]  d_dir;
  reg [5:0]  d_flow;
  reg [NF-1:0] d_select;
  reg        d_follow;

  reg        l_valid;
  reg [1:0]  l_dir;
  reg [5:0]  l_flow;
  reg [8:0]  l_desc;
  reg        l_has_next;
  reg [22:0] l_stamp;

  wire [NF-1:0] grant_select;

  reg [9:0]  free_count;
  reg [511:0] free_map;
  reg        candidate_valid;
  reg [8:0]  candidate;

  wire [31:0] dq0_rdata;
  wire [31:0] dq1_rdata;
  wire [8:0]  link_next = dq1_rdata[8:0];
  wire [22:0] link_stamp = dq1_rdata[31:9];

  // E0: limit check, counting an accepted enqueue of the same flow still in E1
  // and leaving out a grant of the flow in D
  wire [9:0] e0_count;
  wire [9:0] e0_limit;

  genvar b;
  genvar f;
  generate
    for (b = 0; b < 10; b = b + 1) begin : g_e0_bit
      wire [NF-1:0] count_column;
      wire [NF-1:0] limit_column;

      for (f = 0; f < NF; f = f + 1) begin : g_column
        assign count_column[f] = count_all[10*f + b];
        assign limit_column[f] = flow_limit[10*f + b];
      end

      assign e0_count[b] = |(count_column & e0_select);
      assign e0_limit[b] = |(limit_column & e0_select);
    end
  endgenerate

  wire        e1_accept = e1_valid & ~e1_drop;
  wire        e0_pending = e1_accept & (e1_flow == e0_flow);
  wire        e0_taken = |(d_select & e0_select);
  wire [10:0] e0_held = {1'b0, e0_count} + {10'd0, e0_pending} - {10'd0, e0_taken};
  wire        e0_drop = e0_invalid | (e0_held >= {1'b0, e0_limit});

  // E1: the old tail of the enqueued flow
  wire       e1_nonempty = |(e1_select & flow_nonempty);
  wire [8:0] e1_tail;

  generate
    for (b = 0; b < 9; b = b + 1) begin : g_e1_bit
      wire [NF-1:0] tail_column;

      for (f = 0; f < NF; f = f + 1) begin : g_column
        assign tail_column[f] = tail_all[9*f + b];
      end

      assign e1_tail[b] = |(tail_column & e1_select);
    end
  endgenerate

  // D: head, or DQ1's next pointer when L holds the same flow
  wire        d_nonempty = |(d_select & flow_nonempty);
  wire [8:0]  d_head;
  wire [22:0] d_head_stamp;

  generate
    for (b = 0; b < 9; b = b + 1) begin : g_head_bit
      wire [NF-1:0] head_column;

      for (f = 0; f < NF; f = f + 1) begin : g_column
        assign head_column[f] = head_all[9*f + b];
      end

      assign d_head[b] = |(head_column & d_select);
    end

    for (b = 0; b < 23; b = b + 1) begin : g_stamp_bit
      wire [NF-1:0] stamp_column;

      for (f = 0; f < NF; f = f + 1) begin : g_column
        assign stamp_column[f] = head_stamp_all[23*f + b];
      end

      assign d_head_stamp[b] = |(stamp_column & d_select);
    end
  endgenerate

  wire [8:0]  d_address = d_follow ? link_next : d_head;
  wire [22:0] d_stamp = d_follow ? link_stamp : d_head_stamp;

  // L: the next head is written unless D already follows it
  wire l_link = l_valid & l_has_next & ~(d_valid & d_follow);

  // Grant decode in two halves, so that each grant bit drives few gates
  wire [7:0] grant_high;
  wire [7:0] grant_low;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_grant
      assign grant_high[b] = grant_valid & (grant_flow[5:3] == b);
      assign grant_low[b] = (grant_flow[2:0] == b);
    end
  endgenerate

  // Flow tables
  generate
    for (f = 0; f < NF; f = f + 1) begin : g_flow
      reg [8:0]  head;
      reg [22:0] head_stamp;
      reg [8:0]  tail;
      reg [9:0]  count;
      reg        nonempty;

      wire enq_hit = e1_accept & e1_select[f];
      wire pick_hit = grant_select[f];
      wire take_hit = d_select[f];
      wire link_hit = l_link & (l_flow == f);

      // A grant comes off the count at the end of D, away from the late grant,
      // so the register is one high while the grant is in D. The flag and the
      // limit check allow for it.
      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          count <= 10'd0;
          nonempty <= 1'b0;
        end else begin
          if (enq_hit & ~take_hit)
            count <= count + 10'd1;
          else if (take_hit & ~enq_hit)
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
      assign count_one[f] = take_hit ? (count == 10'd2) : (count == 10'd1);
      assign flow_nonempty[f] = nonempty;
      assign grant_select[f] = grant_high[f/8] & grant_low[f%8];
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
    e0_invalid <= (enq_data[35:30] >= NF);
    e0_length <= enq_data[29:16];
    e0_handle <= enq_data[15:0];
    for (i = 0; i < NF; i = i + 1)
      e0_select[i] <= (enq_data[35:30] == i);
    e1_invalid <= e0_invalid;
    e1_flow <= e0_flow;
    e1_select <= e0_select;
    e1_length <= e0_length;
    e1_handle <= e0_handle;
    e2_invalid <= e1_invalid;
    e2_flow <= e1_flow;
    e2_handle <= e1_handle;
    enq_drop_handle <= e2_handle;
    drop_flow <= e2_flow;
  end

  // Free count: a transfer reserves a descriptor, a drop or a release returns one.
  // Each sum and compare comes from the registers, so the late drop and the
  // transfer only select.
  wire       return_drop = e0_valid & e0_drop;
  wire [9:0] free_less = free_count - 10'd1;
  wire [9:0] free_more = free_count + 10'd1;
  wire [9:0] free_more_two = free_count + 10'd2;
  wire       free_any = |free_count;
  wire       free_many = |free_count[9:1];

  wire [9:0] released = l_valid ? free_more : free_count;
  wire [9:0] released_less = l_valid ? free_count : free_less;
  wire [9:0] released_more = l_valid ? free_more_two : free_more;
  wire       released_any = free_any | l_valid;
  wire       released_many = free_many | (free_any & l_valid);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_count <= 10'd512;
      enq_ready <= 1'b0;
    end else if (transfer) begin
      free_count <= return_drop ? released : released_less;
      enq_ready <= return_drop ? released_any : released_many;
    end else begin
      free_count <= return_drop ? released_more : released;
      enq_ready <= return_drop | released_any;
    end
  end

  // Free bitmap and candidate. The candidate leaves the bitmap when it is
  // chosen, so the next one is encoded straight from the registered bitmap.
  // The search finds the lowest free bit of every group of 8 and the lowest
  // free group of every block of 64 at once, and the lowest free block selects.
  function [7:0] lowest8;
    input [7:0] bits;
    begin
      lowest8[0] = bits[0];
      lowest8[1] = bits[1] & ~bits[0];
      lowest8[2] = bits[2] & ~|bits[1:0];
      lowest8[3] = bits[3] & ~|bits[2:0];
      lowest8[4] = bits[4] & ~|bits[3:0];
      lowest8[5] = bits[5] & ~|bits[4:0];
      lowest8[6] = bits[6] & ~|bits[5:0];
      lowest8[7] = bits[7] & ~|bits[6:0];
    end
  endfunction

  function [2:0] encode8;
    input [7:0] onehot;
    begin
      encode8[2] = |onehot[7:4];
      encode8[1] = |{onehot[7:6], onehot[3:2]};
      encode8[0] = |{onehot[7], onehot[5], onehot[3], onehot[1]};
    end
  endfunction

  function [2:0] select8;
    input [7:0]  onehot;
    input [23:0] values;
    integer n;
    begin
      select8 = 3'd0;
      for (n = 0; n < 8; n = n + 1)
        select8 = select8 | (values[3*n +: 3] & {3{onehot[n]}});
    end
  endfunction

  wire [511:0] release_bit;
  wire [511:0] chosen_bit;

  // Groups of 8 descriptors
  wire [63:0]  group_any;
  wire [511:0] group_lowest;
  wire [191:0] group_bit;

  // Blocks of 8 groups
  wire [7:0]   block_any;
  wire [63:0]  block_lowest;
  wire [23:0]  block_group;
  wire [23:0]  block_bit;

  // Whole bitmap
  wire [7:0]   lowest_block = lowest8(block_any);
  wire         free_found = |block_any;
  wire         choose = e1_accept | ~candidate_valid;
  wire [7:0]   chosen_block = lowest_block & {8{choose}};
  wire [8:0]   free_first;

  assign free_first[8:6] = encode8(lowest_block);
  assign free_first[5:3] = select8(lowest_block, block_group);
  assign free_first[2:0] = select8(lowest_block, block_bit);

  genvar g;
  genvar k;
  generate
    for (g = 0; g < 64; g = g + 1) begin : g_group
      assign group_any[g] = |free_map[8*g +: 8];
      assign group_lowest[8*g +: 8] = lowest8(free_map[8*g +: 8]);
      assign group_bit[3*g +: 3] = encode8(group_lowest[8*g +: 8]);
    end

    for (g = 0; g < 8; g = g + 1) begin : g_block
      assign block_any[g] = |group_any[8*g +: 8];
      assign block_lowest[8*g +: 8] = lowest8(group_any[8*g +: 8]);
      assign block_group[3*g +: 3] = encode8(block_lowest[8*g +: 8]);
      assign block_bit[3*g +: 3] = select8(block_lowest[8*g +: 8], group_bit[24*g +: 24]);
    end

    for (k = 0; k < 512; k = k + 1) begin : g_bit
      assign release_bit[k] = l_valid & (l_desc == k);
      assign chosen_bit[k] = chosen_block[k/64] & block_lowest[k/8] & group_lowest[k];
    end
  endgenerate

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_map <= {512{1'b1}};
      candidate_valid <= 1'b0;
      candidate <= 9'd0;
    end else begin
      free_map <= (free_map & ~chosen_bit) | release_bit;
      if (choose) begin
        candidate_valid <= free_found;
        candidate <= free_first;
      end
    end
  end

  // P and D registers
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      d_valid <= 1'b0;
      d_select <= {NF{1'b0}};
      d_follow <= 1'b0;
      l_valid <= 1'b0;
      deq_valid <= 1'b0;
    end else begin
      d_valid <= grant_valid;
      d_select <= grant_select;
      d_follow <= d_valid & (d_flow == grant_flow);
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

  // O registers: length and handle from DQ0, sojourn from the stamp taken in D.
  // The sojourn saturates unless the high stamp bits are equal, or one apart
  // with a borrow out of the low 16 bits.
  wire [16:0] sojourn_low = {1'b0, stamp_now[15:0]} - {1'b0, l_stamp[15:0]};
  wire        sojourn_borrow = sojourn_low[16];
  wire        high_same = (stamp_now[22:16] == l_stamp[22:16]);
  wire        high_next = (stamp_now[22:16] == l_stamp[22:16] + 7'd1);
  wire        sojourn_saturated = sojourn_borrow ? ~high_next : ~high_same;

  always @(posedge core_clk) begin
    deq_dir <= l_dir;
    deq_flow <= l_flow;
    deq_length <= dq0_rdata[29:16];
    deq_handle <= dq0_rdata[15:0];
    if (sojourn_saturated)
      deq_sojourn <= 16'hFFFF;
    else
      deq_sojourn <= sojourn_low[15:0];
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
