// Per-flow counters and the read side of every core-domain register.
// One update path serves all flows: a release at stage O selects its flow's counters, which are read, added
// to and written back through that flow's clock gate in the next cycle. A write clears a counter by setting
// a flag that reads as zero until the next update, so a clear and an update of different flows never
// compete for the write-back.
module bwm_counters #(
  parameter NUM_FLOWS = 40
) (
  input  wire                    core_clk,
  input  wire                    core_rst_n,
  input  wire                    test_mode,
  input  wire                    scan_en,

  // Core bus
  input  wire                    cb_req,
  input  wire                    cb_we,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0]             cb_addr,
  // verilator lint_on UNUSEDSIGNAL
  output reg  [31:0]             cb_rdata,
  output reg                     cb_err,

  // Stage O
  input  wire                    deq_valid,
  input  wire [5:0]              deq_flow,
  input  wire [13:0]             deq_length,
  input  wire [15:0]             deq_sojourn,

  // Dropped enqueues
  input  wire                    drop_valid,
  input  wire [5:0]              drop_flow,
  input  wire                    drop_invalid,

  // Registers of the other core units
  input  wire [NUM_FLOWS-1:0]    flow_enable,
  input  wire [2*NUM_FLOWS-1:0]  flow_dir,
  input  wire [3*NUM_FLOWS-1:0]  flow_class,
  input  wire [10*NUM_FLOWS-1:0] flow_limit,
  input  wire [20*NUM_FLOWS-1:0] flow_rate,
  input  wire [16*NUM_FLOWS-1:0] flow_burst,
  input  wire [17*NUM_FLOWS-1:0] flow_tokens,
  input  wire [511:0]            quantum,
  input  wire [63:0]             port_capacity,
  input  wire [63:0]             credits
);

  localparam [7:0] FLOW_COUNT = NUM_FLOWS[7:0];

  wire test_enable = test_mode | scan_en;

  // Address decode
  // cb_addr and cb_we hold still from two core cycles before cb_req, so they are decoded into core flops
  // that settle before cb_req, and the clears and the read selection start from those flops.
  reg                 address_write;
  reg [5:0]           address_flow;
  reg [1:0]           address_word;
  reg [4:0]           address_index;
  reg [NUM_FLOWS-1:0] address_select;
  reg                 flow_region;
  reg                 counter_region;
  reg                 invalid_address;
  reg                 capacity_address;
  reg                 credits_address;
  reg                 quantum_address;

  wire flow_in_range = cb_addr[11:4] < FLOW_COUNT;

  integer select_flow;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address_write <= 1'b0;
      address_flow <= 6'd0;
      address_word <= 2'd0;
      address_index <= 5'd0;
      address_select <= {NUM_FLOWS{1'b0}};
      flow_region <= 1'b0;
      counter_region <= 1'b0;
      invalid_address <= 1'b0;
      capacity_address <= 1'b0;
      credits_address <= 1'b0;
      quantum_address <= 1'b0;
    end else begin
      address_write <= cb_we;
      address_flow <= cb_addr[9:4];
      address_word <= cb_addr[3:2];
      address_index <= cb_addr[6:2];
      for (select_flow = 0; select_flow < NUM_FLOWS; select_flow = select_flow + 1)
        address_select[select_flow] <= cb_addr[11:4] == select_flow[7:0];
      flow_region <= (cb_addr[15:12] == 4'h1) & flow_in_range;
      counter_region <= (cb_addr[15:12] == 4'h2) & flow_in_range;
      invalid_address <= cb_addr[15:2] == 14'h0005;
      capacity_address <= cb_addr[15:4] == 12'h002;
      credits_address <= cb_addr[15:4] == 12'h004;
      quantum_address <= cb_addr[15:7] == 9'h002;
    end
  end

  wire mapped = flow_region | counter_region | invalid_address | capacity_address | credits_address
              | quantum_address;

  // Counter clears
  wire counter_write = cb_req & address_write & counter_region;
  wire clear_packets = counter_write & (address_word == 2'd0);
  wire clear_bytes = counter_write & (address_word == 2'd1);
  wire clear_drops = counter_write & (address_word == 2'd2);
  wire clear_sojourn = counter_write & (address_word == 2'd3);
  wire clear_invalid = cb_req & address_write & invalid_address;

  // Stored counters and their clear flags, one bus per counter
  wire [32*NUM_FLOWS-1:0] packets_stored;
  wire [32*NUM_FLOWS-1:0] bytes_stored;
  wire [16*NUM_FLOWS-1:0] drops_stored;
  wire [16*NUM_FLOWS-1:0] sojourn_stored;
  wire [NUM_FLOWS-1:0]    packets_zero;
  wire [NUM_FLOWS-1:0]    bytes_zero;
  wire [NUM_FLOWS-1:0]    drops_zero;
  wire [NUM_FLOWS-1:0]    sojourn_zero;

  // Release update, stage O
  // A descriptor in O only sets its flow's select flop, so the flow number from the queue drives 40 small
  // decoders rather than the counter multiplexers.
  reg [NUM_FLOWS-1:0] update_select;
  reg [5:0]           update_flow;
  reg [13:0]          update_length;
  reg [15:0]          update_sojourn;

  integer decode_flow;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      update_select <= {NUM_FLOWS{1'b0}};
      update_flow <= 6'd0;
      update_length <= 14'd0;
      update_sojourn <= 16'd0;
    end else begin
      for (decode_flow = 0; decode_flow < NUM_FLOWS; decode_flow = decode_flow + 1)
        update_select[decode_flow] <= deq_valid & (deq_flow == decode_flow[5:0]);
      update_flow <= deq_flow;
      update_length <= deq_length;
      update_sojourn <= deq_sojourn;
    end
  end

  // Release update, write-back
  // The flow's counters are read in the update cycle, when they already hold the previous update and any
  // clear up to the last edge. A clear of the updated flow in this cycle acts first, so the release is
  // counted after it.
  reg [31:0] packets_base;
  reg [31:0] bytes_base;
  reg [15:0] sojourn_base;

  integer base_flow;

  always @(*) begin
    packets_base = 32'd0;
    bytes_base = 32'd0;
    sojourn_base = 16'd0;
    for (base_flow = 0; base_flow < NUM_FLOWS; base_flow = base_flow + 1) begin
      if (update_select[base_flow] && !packets_zero[base_flow])
        packets_base = packets_base | packets_stored[32*base_flow +: 32];
      if (update_select[base_flow] && !bytes_zero[base_flow])
        bytes_base = bytes_base | bytes_stored[32*base_flow +: 32];
      if (update_select[base_flow] && !sojourn_zero[base_flow])
        sojourn_base = sojourn_base | sojourn_stored[16*base_flow +: 16];
    end
  end

  wire clear_update = address_flow == update_flow;

  wire [31:0] packets_start = (clear_packets & clear_update) ? 32'd0 : packets_base;
  wire [31:0] bytes_start = (clear_bytes & clear_update) ? 32'd0 : bytes_base;
  wire [15:0] sojourn_start = (clear_sojourn & clear_update) ? 16'd0 : sojourn_base;

  wire [31:0] packets_next = packets_start + 32'd1;
  wire [31:0] bytes_next = bytes_start + {18'd0, update_length};
  wire [15:0] sojourn_next = (update_sojourn > sojourn_start) ? update_sojourn : sojourn_start;

  // Drop update
  // Drops are counted in the cycle they are reported.
  wire drop_event = drop_valid & ~drop_invalid & ({2'd0, drop_flow} < FLOW_COUNT);
  wire drop_clear_here = clear_drops & (address_flow == drop_flow);

  wire [15:0] drops_start = (drops_zero[drop_flow] | drop_clear_here) ? 16'd0 : drops_stored[16*drop_flow +: 16];
  wire [15:0] drops_next = (&drops_start) ? drops_start : drops_start + 16'd1;

  // Per-flow registers
  genvar flow;

  generate
    for (flow = 0; flow < NUM_FLOWS; flow = flow + 1) begin : flow_counters
      wire       update_hit = update_select[flow];
      wire       drop_hit = drop_event & (drop_flow == flow);
      wire       clear_hit = address_select[flow];
      wire       release_clk;
      wire       drop_clk;
      reg [31:0] packets;
      reg [31:0] bytes;
      reg [15:0] sojourn;
      reg [15:0] drops;
      reg        packets_cleared;
      reg        bytes_cleared;
      reg        sojourn_cleared;
      reg        drops_cleared;

      bwm_clock_gate u_release_gate (
        .clk         (core_clk),
        .enable      (update_hit),
        .test_enable (test_enable),
        .gclk        (release_clk)
      );

      always @(posedge release_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          packets <= 32'd0;
          bytes <= 32'd0;
          sojourn <= 16'd0;
        end else begin
          packets <= packets_next;
          bytes <= bytes_next;
          sojourn <= sojourn_next;
        end
      end

      bwm_clock_gate u_drop_gate (
        .clk         (core_clk),
        .enable      (drop_hit),
        .test_enable (test_enable),
        .gclk        (drop_clk)
      );

      always @(posedge drop_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          drops <= 16'd0;
        else
          drops <= drops_next;
      end

      // Clear flags
      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          packets_cleared <= 1'b0;
          bytes_cleared <= 1'b0;
          sojourn_cleared <= 1'b0;
          drops_cleared <= 1'b0;
        end else begin
          if (update_hit)
            packets_cleared <= 1'b0;
          else if (clear_packets && clear_hit)
            packets_cleared <= 1'b1;

          if (update_hit)
            bytes_cleared <= 1'b0;
          else if (clear_bytes && clear_hit)
            bytes_cleared <= 1'b1;

          if (update_hit)
            sojourn_cleared <= 1'b0;
          else if (clear_sojourn && clear_hit)
            sojourn_cleared <= 1'b1;

          if (drop_hit)
            drops_cleared <= 1'b0;
          else if (clear_drops && clear_hit)
            drops_cleared <= 1'b1;
        end
      end

      assign packets_stored[32*flow +: 32] = packets;
      assign bytes_stored[32*flow +: 32] = bytes;
      assign sojourn_stored[16*flow +: 16] = sojourn;
      assign drops_stored[16*flow +: 16] = drops;
      assign packets_zero[flow] = packets_cleared;
      assign bytes_zero[flow] = bytes_cleared;
      assign sojourn_zero[flow] = sojourn_cleared;
      assign drops_zero[flow] = drops_cleared;
    end
  endgenerate

  // Drops to a flow at or above NUM_FLOWS
  reg [15:0] invalid_drops;

  wire [15:0] invalid_start = clear_invalid ? 16'd0 : invalid_drops;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      invalid_drops <= 16'd0;
    else if (drop_invalid && !(&invalid_start))
      invalid_drops <= invalid_start + 16'd1;
    else
      invalid_drops <= invalid_start;
  end

  // Read selection
  // A read takes the registers as they stand in its cb_req cycle, before the updates of that cycle's edge.
  // Each flow's words are gated by its own decoded select and ORed over the flows.
  reg [19:0] rate_word;
  reg [15:0] burst_word;
  reg [15:0] control_word;
  reg [16:0] tokens_word;
  reg [31:0] packets_word;
  reg [31:0] bytes_word;
  reg [15:0] drops_word;
  reg [15:0] sojourn_word;

  integer read_flow;

  always @(*) begin
    rate_word = 20'd0;
    burst_word = 16'd0;
    control_word = 16'd0;
    tokens_word = 17'd0;
    packets_word = 32'd0;
    bytes_word = 32'd0;
    drops_word = 16'd0;
    sojourn_word = 16'd0;
    for (read_flow = 0; read_flow < NUM_FLOWS; read_flow = read_flow + 1) begin
      if (address_select[read_flow]) begin
        rate_word = rate_word | flow_rate[20*read_flow +: 20];
        burst_word = burst_word | flow_burst[16*read_flow +: 16];
        control_word = control_word | {flow_limit[10*read_flow +: 10], flow_class[3*read_flow +: 3],
                                       flow_dir[2*read_flow +: 2], flow_enable[read_flow]};
        tokens_word = tokens_word | flow_tokens[17*read_flow +: 17];
      end
      if (address_select[read_flow] && !packets_zero[read_flow])
        packets_word = packets_word | packets_stored[32*read_flow +: 32];
      if (address_select[read_flow] && !bytes_zero[read_flow])
        bytes_word = bytes_word | bytes_stored[32*read_flow +: 32];
      if (address_select[read_flow] && !drops_zero[read_flow])
        drops_word = drops_word | drops_stored[16*read_flow +: 16];
      if (address_select[read_flow] && !sojourn_zero[read_flow])
        sojourn_word = sojourn_word | sojourn_stored[16*read_flow +: 16];
    end
  end

  wire [15:0] credits_word = credits[16*address_index[1:0] +: 16];

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (flow_region) begin
      case (address_word)
        2'd0: read_value = {12'd0, rate_word};
        2'd1: read_value = {16'd0, burst_word};
        2'd2: read_value = {6'd0, control_word[15:6], 5'd0, control_word[5:3], 2'd0, control_word[2:1], 3'd0,
                            control_word[0]};
        default: read_value = {{15{tokens_word[16]}}, tokens_word};
      endcase
    end else if (counter_region) begin
      case (address_word)
        2'd0: read_value = packets_word;
        2'd1: read_value = bytes_word;
        2'd2: read_value = {16'd0, drops_word};
        default: read_value = {16'd0, sojourn_word};
      endcase
    end else if (invalid_address) begin
      read_value = {16'd0, invalid_drops};
    end else if (capacity_address) begin
      read_value = {16'd0, port_capacity[16*address_index[1:0] +: 16]};
    end else if (credits_address) begin
      read_value = {{16{credits_word[15]}}, credits_word};
    end else if (quantum_address) begin
      read_value = {16'd0, quantum[16*address_index +: 16]};
    end
  end

  // Read data register
  wire read_clk;

  bwm_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (cb_req),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cb_rdata <= 32'd0;
      cb_err <= 1'b0;
    end else begin
      cb_rdata <= read_value;
      cb_err <= ~mapped;
    end
  end

endmodule
