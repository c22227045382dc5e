// Port shaper of one direction: framer packet credits and the byte capacity of the radio frame.
// The framer's credit nibble is taken in a quarter-clock register and added once per quarter cycle in the
// core domain, where a toggle marks each new sample. A credit is spent when a descriptor leaves the release
// port, and the direction may be picked while its credits exceed its picks in flight and its capacity bucket
// is not negative.
module bwm_port_shaper #(
  parameter DIR = 0
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        quarter_clk,
  // The credit counter is a core register cleared by the quarter reset, which is timed at the edge relation.
  // verilator lint_off SYNCASYNCNET
  input  wire        quarter_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  wire        test_mode,
  input  wire        scan_en,

  // Framer credits and frame ticks
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0] cred_count,
  input  wire        frame_toggle,
  input  wire [39:0] conn_count,
  // verilator lint_on UNUSEDSIGNAL

  // Core bus
  input  wire        cb_req,
  input  wire        cb_we,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0] cb_addr,
  input  wire [31:0] cb_wdata,
  // verilator lint_on UNUSEDSIGNAL

  // Release pipeline
  input  wire        grant_valid,
  input  wire [1:0]  grant_dir,
  input  wire        deq_valid,
  input  wire [1:0]  deq_dir,
  input  wire [13:0] deq_length,
  input  wire        rel_fire,
  input  wire [1:0]  rel_fire_dir,
  output reg         dir_ok,

  // Read-back
  output wire [15:0] port_capacity,
  output wire [15:0] credits
);

  localparam [1:0] DIR_INDEX = DIR[1:0];
  localparam [15:0] CREDIT_MAX = 16'h7FFF;

  // Credit sample
  reg [3:0] credit_sample;
  reg       credit_toggle;

  always @(posedge quarter_clk or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      credit_sample <= 4'd0;
      credit_toggle <= 1'b0;
    end else begin
      credit_sample <= cred_count[4*DIR +: 4];
      credit_toggle <= ~credit_toggle;
    end
  end

  // Credit counter
  // The counter and the toggle it follows keep their values through a core reset, so credits returned
  // while the core domain is in reset are still counted, and no sample is counted twice.
  reg        credit_seen;
  reg [15:0] credit_count;

  wire        fire_hit = rel_fire & (rel_fire_dir == DIR_INDEX);
  wire        credit_new = credit_toggle ^ credit_seen;
  wire [3:0]  credit_increment = credit_new ? credit_sample : 4'd0;
  wire [16:0] credit_sum = {credit_count[15], credit_count} + {13'd0, credit_increment} - {16'd0, fire_hit};
  wire        credit_overflow = ~credit_sum[16] & credit_sum[15];

  always @(posedge core_clk or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      credit_seen <= 1'b0;
      credit_count <= 16'd0;
    end else begin
      credit_seen <= credit_toggle;
      if (credit_overflow)
        credit_count <= CREDIT_MAX;
      else
        credit_count <= credit_sum[15:0];
    end
  end

  // Picks in flight
  // A pick stays in flight from its grant until its descriptor leaves the release port.
  reg [3:0] in_flight;

  wire grant_hit = grant_valid & (grant_dir == DIR_INDEX);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      in_flight <= 4'd0;
    else if (grant_hit && !fire_hit)
      in_flight <= in_flight + 4'd1;
    else if (fire_hit && !grant_hit)
      in_flight <= in_flight - 4'd1;
  end

  // Port capacity register
  wire capacity_write = cb_req & cb_we & (cb_addr[15:2] == {12'd2, DIR_INDEX});
  wire capacity_clk;
  reg [15:0] capacity;

  bwm_clock_gate u_capacity_gate (
    .clk         (core_clk),
    .enable      (capacity_write),
    .test_enable (test_mode | scan_en),
    .gclk        (capacity_clk)
  );

  always @(posedge capacity_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      capacity <= 16'hFFFF;
    else
      capacity <= cb_wdata[15:0];
  end

  // Credit of one frame
  // The configured payload less one byte for each connected slot, and never below zero.
  wire [9:0]  connected = conn_count[10*DIR +: 10];
  wire [16:0] payload_left = {1'b0, capacity} - {7'd0, connected};
  reg  [15:0] frame_credit;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      frame_credit <= 16'd0;
    else if (payload_left[16])
      frame_credit <= 16'd0;
    else
      frame_credit <= payload_left[15:0];
  end

  // Frame tick
  // The crossbar switches conn_count a quarter cycle before frame_toggle changes, so frame_credit already
  // holds the new count when the core sees the change.
  reg frame_seen;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      frame_seen <= 1'b0;
    else
      frame_seen <= frame_toggle;
  end

  wire frame_tick = frame_toggle ^ frame_seen;

  // Capacity bucket
  // A frame tick sets the bucket to min(bucket + credit, credit), and a packet at stage O is debited in
  // the same cycle. The bucket can fall to four maximum-length packets below zero, so 18 bits keep a
  // spare bit.
  reg [17:0] bucket;

  wire        debit_hit = deq_valid & (deq_dir == DIR_INDEX);
  wire [17:0] debit_term = debit_hit ? ~{4'd0, deq_length} : 18'd0;
  wire [17:0] credit_wide = {2'd0, frame_credit};
  wire [17:0] base_term = (frame_tick & ~bucket[17]) ? credit_wide : bucket;
  wire [17:0] credit_term = (frame_tick & bucket[17]) ? credit_wide : 18'd0;

  wire [17:0] bucket_sum_row = base_term ^ credit_term ^ debit_term;
  wire [16:0] bucket_carry_row = (base_term[16:0] & credit_term[16:0])
                               | (base_term[16:0] & debit_term[16:0])
                               | (credit_term[16:0] & debit_term[16:0]);
  wire [17:0] bucket_next = bucket_sum_row + {bucket_carry_row, debit_hit};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      bucket <= 18'd0;
    else
      bucket <= bucket_next;
  end

  // Direction gate
  // Credits less picks in flight after this edge. A credit spent on a release also ends a pick, so only
  // new credits and a grant move the difference. The grant comes late in stage P, so both tests are
  // registered, and the grant, registered beside them, selects one after the edge.
  wire [17:0] credit_margin = {{2{credit_count[15]}}, credit_count} + {14'd0, credit_increment} - {14'd0, in_flight};
  wire        margin_one = ~credit_margin[17] & (|credit_margin);
  wire        margin_two = ~credit_margin[17] & (|credit_margin[16:1]);

  reg ok_without_grant;
  reg ok_with_grant;
  reg granted;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ok_without_grant <= 1'b0;
      ok_with_grant <= 1'b0;
      granted <= 1'b0;
    end else begin
      ok_without_grant <= margin_one & ~bucket_next[17];
      ok_with_grant <= margin_two & ~bucket_next[17];
      granted <= grant_hit;
    end
  end

  always @(*)
    dir_ok = granted ? ok_with_grant : ok_without_grant;

  // Read-back
  assign port_capacity = capacity;
  assign credits = credit_count;

endmodule
