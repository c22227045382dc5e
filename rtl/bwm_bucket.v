// Token bucket and configuration registers of one flow.
// Every core cycle we add the flow's rate to its tokens, take off the length of a packet of this flow that
// is at stage O, and hold the result at the burst size. Tokens are signed with 16 fraction bits, and the
// flow is eligible while it is enabled and its tokens are not negative. The loop is one carry-save row,
// one prefix adder and a compare of the integer part against the burst.
module bwm_bucket #(
  parameter FLOW = 0
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        test_mode,
  input  wire        scan_en,

  // Core bus
  input  wire        cb_req,
  input  wire        cb_we,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0] cb_addr,
  input  wire [31:0] cb_wdata,
  // verilator lint_on UNUSEDSIGNAL

  // Stage O
  input  wire        deq_valid,
  input  wire [5:0]  deq_flow,
  input  wire [13:0] deq_length,

  // Pickers and queue
  output wire        flow_eligible,
  output wire [1:0]  flow_dir,
  output wire [2:0]  flow_class,
  output wire [9:0]  flow_limit,

  // Register read
  input  wire        read_select,
  input  wire [1:0]  read_word,
  output reg  [31:0] read_data
);

  localparam [5:0] FLOW_INDEX = FLOW[5:0];

  // Register writes
  wire flow_write = cb_req & cb_we & (cb_addr[15:12] == 4'h1) & (cb_addr[11:4] == {2'd0, FLOW_INDEX});
  wire rate_write = flow_write & (cb_addr[3:2] == 2'd0);
  wire burst_write = flow_write & (cb_addr[3:2] == 2'd1);
  wire control_write = flow_write & (cb_addr[3:2] == 2'd2);

  wire test_enable = test_mode | scan_en;

  // Rate
  wire rate_clk;
  reg [19:0] rate;

  bwm_clock_gate u_rate_gate (
    .clk         (core_clk),
    .enable      (rate_write),
    .test_enable (test_enable),
    .gclk        (rate_clk)
  );

  always @(posedge rate_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      rate <= 20'd0;
    else
      rate <= cb_wdata[19:0];
  end

  // Burst
  wire burst_clk;
  reg [15:0] burst;

  bwm_clock_gate u_burst_gate (
    .clk         (core_clk),
    .enable      (burst_write),
    .test_enable (test_enable),
    .gclk        (burst_clk)
  );

  always @(posedge burst_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      burst <= 16'd0;
    else
      burst <= cb_wdata[15:0];
  end

  // Enable, direction, class and descriptor limit
  wire control_clk;
  reg       enable;
  reg [1:0] direction;
  reg [2:0] class_index;
  reg [9:0] limit;

  bwm_clock_gate u_control_gate (
    .clk         (core_clk),
    .enable      (control_write),
    .test_enable (test_enable),
    .gclk        (control_clk)
  );

  always @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      direction <= 2'd0;
      class_index <= 3'd0;
      limit <= 10'd512;
    end else begin
      enable <= cb_wdata[0];
      direction <= cb_wdata[5:4];
      class_index <= cb_wdata[10:8];
      limit <= cb_wdata[25:16];
    end
  end

  // Debit of a packet at stage O
  reg [32:0] tokens;

  wire        debit = deq_valid & (deq_flow == FLOW_INDEX);
  wire [17:0] integer_tokens = {tokens[32], tokens[32:16]};
  wire [17:0] integer_rate = {14'd0, rate[19:16]};
  wire [17:0] integer_debit = debit ? ~{4'd0, deq_length} : 18'd0;

  // Tokens plus rate less length
  // The length only reaches the integer part, so the carry-save row covers bits 33:16, and the fraction
  // bits of tokens and rate go straight into the adder. The length is added as its complement, and the
  // one enters at bit 16, where the carry vector has a free place. The sum takes 34 bits, since a full
  // bucket plus the largest rate passes 2^32.
  wire [17:0] sum_row = integer_tokens ^ integer_rate ^ integer_debit;
  wire [16:0] carry_row = (integer_tokens[16:0] & integer_rate[16:0])
                        | (integer_tokens[16:0] & integer_debit[16:0])
                        | (integer_rate[16:0] & integer_debit[16:0]);
  wire [33:0] new_tokens = {sum_row, tokens[15:0]} + {carry_row, debit, rate[15:0]};

  // Saturation test
  // The burst has no fraction bits, so we compare only the integer part of the new tokens.
  wire saturate = ~new_tokens[33] & (new_tokens[32:16] >= {1'b0, burst});

  // Token register
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      tokens <= 33'd0;
    else if (saturate)
      tokens <= {1'b0, burst, 16'd0};
    else
      tokens <= new_tokens[32:0];
  end

  // Outputs
  assign flow_eligible = enable & ~tokens[32];
  assign flow_dir = direction;
  assign flow_class = class_index;
  assign flow_limit = limit;

  // Register read
  // The word is selected here and zero unless this flow is addressed, so each bucket sends the counters'
  // read stage 32 bits rather than all 66 bits of its registers.
  always @(*) begin
    read_data = 32'd0;
    if (read_select) begin
      case (read_word)
        2'd0: read_data = {12'd0, rate};
        2'd1: read_data = {16'd0, burst};
        2'd2: read_data = {6'd0, limit, 5'd0, class_index, 2'd0, direction, 3'd0, enable};
        default: read_data = {{15{tokens[32]}}, tokens[32:16]};
      endcase
    end
  end

endmodule
