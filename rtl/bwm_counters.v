// Per-flow counters and the read side of every core-domain register.
// One update path serves the release counters of all flows: a release at stage O selects its flow's
// counters, which are read and added to in the next cycle and written back through that flow's clock gate
// one cycle later. A drop selects its flow's drop counter in the same way, which is read, added to and
// written back in the next cycle. A write clears a counter by setting a flag that reads as zero until the
// next update, so a clear and an update of different flows never compete for the write-back.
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
  output wire [NUM_FLOWS-1:0]    flow_read_select,
  output wire [1:0]              flow_read_word,
  input  wire [32*NUM_FLOWS-1:0] flow_read_data,
  output wire [2:0]              quantum_read_class,
  input  wire [63:0]             quantum_read,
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

  // Each bucket selects its own word and each picker the quantum of the addressed class, from these
  // decode flops, so only the selected words travel to the read stage.
  assign flow_read_select = address_select & {NUM_FLOWS{flow_region}};
  assign flow_read_word = address_word;
  assign quantum_read_class = address_index[2:0];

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

  // Release update, add stage
  // The flow's counters are read in the add cycle. When the write stage holds the same flow, its result is
  // taken instead, since it lands only on this cycle's edge. A clear of the flow in this cycle acts first,
  // so the release is counted after it.
  reg [NUM_FLOWS-1:0] write_select;
  reg                 write_valid;
  reg [5:0]           write_flow;
  reg [31:0]          packets_write;
  reg [31:0]          bytes_write;
  reg [15:0]          sojourn_write;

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

  wire update_valid = |update_select;
  wire forward_update = write_valid & (write_flow == update_flow);
  wire clear_update = address_flow == update_flow;

  wire [31:0] packets_current = forward_update ? packets_write : packets_base;
  wire [31:0] bytes_current = forward_update ? bytes_write : bytes_base;
  wire [15:0] sojourn_current = forward_update ? sojourn_write : sojourn_base;

  wire [31:0] packets_start = (clear_packets & clear_update) ? 32'd0 : packets_current;
  wire [31:0] bytes_start = (clear_bytes & clear_update) ? 32'd0 : bytes_current;
  wire [15:0] sojourn_start = (clear_sojourn & clear_update) ? 16'd0 : sojourn_current;

  wire [31:0] packets_next = packets_start + 32'd1;
  wire [31:0] bytes_next = bytes_start + {18'd0, update_length};
  wire [15:0] sojourn_next = (update_sojourn > sojourn_start) ? update_sojourn : sojourn_start;

  // Release update, write stage
  wire add_clk;

  bwm_clock_gate u_add_gate (
    .clk         (core_clk),
    .enable      (update_valid),
    .test_enable (test_enable),
    .gclk        (add_clk)
  );

  always @(posedge add_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packets_write <= 32'd0;
      bytes_write <= 32'd0;
      sojourn_write <= 16'd0;
    end else begin
      packets_write <= packets_next;
      bytes_write <= bytes_next;
      sojourn_write <= sojourn_next;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_select <= {NUM_FLOWS{1'b0}};
      write_valid <= 1'b0;
      write_flow <= 6'd0;
    end else begin
      write_select <= update_select;
      write_valid <= update_valid;
      write_flow <= update_flow;
    end
  end

  // Drop update
  // A reported drop sets its flow's select flop, and the next cycle reads, adds to and writes back the
  // flow's drop counter. A clear of that counter in the update cycle acts first.
  wire drop_event = drop_valid & ~drop_invalid & ({2'd0, drop_flow} < FLOW_COUNT);

  reg [NUM_FLOWS-1:0] drop_select;
  reg [5:0]           drop_update_flow;

  integer drop_decode;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_select <= {NUM_FLOWS{1'b0}};
      drop_update_flow <= 6'd0;
    end else begin
      for (drop_decode = 0; drop_decode < NUM_FLOWS; drop_decode = drop_decode + 1)
        drop_select[drop_decode] <= drop_event & (drop_flow == drop_decode[5:0]);
      drop_update_flow <= drop_flow;
    end
  end

  reg [15:0] drops_base;

  integer drop_base_flow;

  always @(*) begin
    drops_base = 16'd0;
    for (drop_base_flow = 0; drop_base_flow < NUM_FLOWS; drop_base_flow = drop_base_flow + 1)
      if (drop_select[drop_base_flow] && !drops_zero[drop_base_flow])
        drops_base = drops_base | drops_stored[16*drop_base_flow +: 16];
  end

  wire [15:0] drops_start = (clear_drops & (address_flow == drop_update_flow)) ? 16'd0 : drops_base;
  wire [15:0] drops_next = (&drops_start) ? drops_start : drops_start + 16'd1;

  // Per-flow registers
  genvar flow;

  generate
    for (flow = 0; flow < NUM_FLOWS; flow = flow + 1) begin : flow_counters
      wire       write_hit = write_select[flow];
      wire       drop_hit = drop_select[flow];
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
        .enable      (write_hit),
        .test_enable (test_enable),
        .gclk        (release_clk)
      );

      always @(posedge release_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          packets <= 32'd0;
          bytes <= 32'd0;
          sojourn <= 16'd0;
        end else begin
          packets <= packets_write;
          bytes <= bytes_write;
          sojourn <= sojourn_write;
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
      // A clear in the write cycle sets the flag over the write, since the written value was taken a cycle
      // before the clear. A clear in the add cycle is already in that value and is cleared by the write.
      always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          packets_cleared <= 1'b0;
          bytes_cleared <= 1'b0;
          sojourn_cleared <= 1'b0;
          drops_cleared <= 1'b0;
        end else begin
          if (clear_packets && clear_hit)
            packets_cleared <= 1'b1;
          else if (write_hit)
            packets_cleared <= 1'b0;

          if (clear_bytes && clear_hit)
            bytes_cleared <= 1'b1;
          else if (write_hit)
            bytes_cleared <= 1'b0;

          if (clear_sojourn && clear_hit)
            sojourn_cleared <= 1'b1;
          else if (write_hit)
            sojourn_cleared <= 1'b0;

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
  // A read takes the registers as they stand in its cb_req cycle, before the updates of that cycle's edge,
  // and a release counter that the write stage holds reads as its new value. The flows are gathered in
  // groups of eight into the read stage registers, which are ORed into the read data one cycle later. The
  // AXI unit samples the read data four core cycles after it raised the request, one cycle after this.
  localparam GROUP_SIZE = 8;
  localparam GROUPS = (NUM_FLOWS + GROUP_SIZE - 1) / GROUP_SIZE;

  reg [32*GROUPS-1:0] group_word;
  reg [31:0]          packets_word;
  reg [31:0]          bytes_word;
  reg [15:0]          drops_word;
  reg [15:0]          sojourn_word;

  integer group;
  integer read_flow;

  always @(*) begin
    group_word = {32*GROUPS{1'b0}};
    for (group = 0; group < GROUPS; group = group + 1) begin
      packets_word = 32'd0;
      bytes_word = 32'd0;
      drops_word = 16'd0;
      sojourn_word = 16'd0;
      for (read_flow = group * GROUP_SIZE; read_flow < (group + 1) * GROUP_SIZE; read_flow = read_flow + 1) begin
        if (read_flow < NUM_FLOWS) begin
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
      if (counter_region) begin
        case (address_word)
          2'd0: group_word[32*group +: 32] = packets_word;
          2'd1: group_word[32*group +: 32] = bytes_word;
          2'd2: group_word[32*group +: 32] = {16'd0, drops_word};
          default: group_word[32*group +: 32] = {16'd0, sojourn_word};
        endcase
      end
    end
  end

  // Flow registers, as the buckets selected them
  reg [31:0] flow_word;

  integer bucket;

  always @(*) begin
    flow_word = 32'd0;
    for (bucket = 0; bucket < NUM_FLOWS; bucket = bucket + 1)
      flow_word = flow_word | flow_read_data[32*bucket +: 32];
  end

  wire [15:0] credits_word = credits[16*address_index[1:0] +: 16];

  reg [31:0] other_word;

  always @(*) begin
    other_word = 32'd0;
    if (flow_region)
      other_word = flow_word;
    else if (invalid_address)
      other_word = {16'd0, invalid_drops};
    else if (capacity_address)
      other_word = {16'd0, port_capacity[16*address_index[1:0] +: 16]};
    else if (credits_address)
      other_word = {{16{credits_word[15]}}, credits_word};
    else if (quantum_address)
      other_word = {16'd0, quantum_read[16*address_index[4:3] +: 16]};
  end

  wire forward_read = counter_region & write_valid & (write_flow == address_flow) & (address_word != 2'd2);

  reg [31:0] forward_word;

  always @(*) begin
    case (address_word)
      2'd0: forward_word = packets_write;
      2'd1: forward_word = bytes_write;
      default: forward_word = {16'd0, sojourn_write};
    endcase
  end

  // Read stage
  wire read_clk;

  reg [32*GROUPS-1:0] read_groups;
  reg [31:0]          read_other;
  reg                 read_forward;
  reg [31:0]          read_forwarded;
  reg                 read_mapped;
  reg                 read_pending;

  bwm_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (cb_req),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_groups <= {32*GROUPS{1'b0}};
      read_other <= 32'd0;
      read_forward <= 1'b0;
      read_forwarded <= 32'd0;
      read_mapped <= 1'b0;
    end else begin
      read_groups <= group_word;
      read_other <= other_word;
      read_forward <= forward_read;
      read_forwarded <= forward_word;
      read_mapped <= mapped;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= cb_req;
  end

  // Two-cycle read selection
  // The functional constraints give the paths from the address decode flops to the read stage two core
  // periods. This checks that the decode flops loaded the same value on the edge before every read stage
  // capture. address_before feeds only the assertion, and synthesis drops both.
  wire [NUM_FLOWS+19:0] address_state = {address_write, address_flow, address_word, address_index, address_select,
                                         flow_region, counter_region, invalid_address, capacity_address,
                                         credits_address, quantum_address};

  reg [NUM_FLOWS+19:0] address_before;

  always @(posedge core_clk) begin
    address_before <= address_state;
    if (cb_req)
      address_held: assert (address_state == address_before);
  end

  reg [31:0] read_value;

  integer read_group;

  always @(*) begin
    read_value = read_other;
    for (read_group = 0; read_group < GROUPS; read_group = read_group + 1)
      read_value = read_value | read_groups[32*read_group +: 32];
    if (read_forward)
      read_value = read_forwarded;
  end

  // Read data register
  wire data_clk;

  bwm_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always @(posedge data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cb_rdata <= 32'd0;
      cb_err <= 1'b0;
    end else begin
      cb_rdata <= read_value;
      cb_err <= ~read_mapped;
    end
  end

endmodule
