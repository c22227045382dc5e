// Deficit weighted round robin over the eight classes of one direction, and round robin among the flows of
// a class. The class to serve is chosen a cycle ahead and held in a register, so the offer in stage P is only
// the ready flows of that class and a search from its pointer. A class gets its quantum in the cycle after it
// becomes current, is served while its deficit is positive, and is charged each packet's length a cycle after
// stage O.
module bwm_picker #(
  parameter DIR = 0,
  parameter NUM_FLOWS = 40
) (
  input  wire                   core_clk,
  input  wire                   core_rst_n,
  input  wire                   test_mode,
  input  wire                   scan_en,

  // Core bus
  input  wire                   cb_req,
  input  wire                   cb_we,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0]            cb_addr,
  input  wire [31:0]            cb_wdata,
  // verilator lint_on UNUSEDSIGNAL

  // Flow state
  input  wire [NUM_FLOWS-1:0]   flow_eligible,
  input  wire [NUM_FLOWS-1:0]   flow_nonempty,
  input  wire [2*NUM_FLOWS-1:0] flow_dir,
  input  wire [3*NUM_FLOWS-1:0] flow_class,
  input  wire [8*NUM_FLOWS-1:0] flow_class_select,

  // Stage P
  output wire                   pick_valid,
  output wire [5:0]             pick_flow,
  input  wire                   grant_valid,
  input  wire [1:0]             grant_dir,

  // Stage O
  input  wire                   deq_valid,
  input  wire [1:0]             deq_dir,
  input  wire [5:0]             deq_flow,
  input  wire [13:0]            deq_length,

  // Read-back
  output wire [127:0]           quantum
);

  localparam [1:0] DIR_INDEX = DIR[1:0];
  localparam [10:0] QUANTUM_BLOCK = {9'd2, DIR_INDEX};

  wire test_enable = test_mode | scan_en;

  // Quantum registers
  wire quantum_write = cb_req & cb_we & (cb_addr[15:5] == QUANTUM_BLOCK);

  genvar class_number;

  generate
    for (class_number = 0; class_number < 8; class_number = class_number + 1) begin : class_quantum
      wire       write_enable = quantum_write & (cb_addr[4:2] == class_number);
      wire       gated_clk;
      reg [15:0] value;

      bwm_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gclk        (gated_clk)
      );

      always @(posedge gated_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          value <= 16'd1536;
        else
          value <= cb_wdata[15:0];
      end

      assign quantum[16*class_number +: 16] = value;
    end
  endgenerate

  // Picker state
  reg [2:0]  current_class;
  reg        pending;
  reg [5:0]  current_pointer;
  wire [47:0]  pointer;
  wire [143:0] deficit;

  // Ready flows of this direction
  // Each bucket sends its class both as a number and decoded, so that the eight class masks here are plain
  // AND terms.
  wire [7:0] current_select = 8'd1 << current_class;

  reg [NUM_FLOWS-1:0] ready;
  reg [NUM_FLOWS-1:0] candidate;
  reg [NUM_FLOWS-1:0] above_pointer;
  reg [7:0]           active;

  integer flow;
  integer class_index;

  always @(*) begin
    for (flow = 0; flow < NUM_FLOWS; flow = flow + 1) begin
      ready[flow] = flow_eligible[flow] & flow_nonempty[flow] & (flow_dir[2*flow +: 2] == DIR_INDEX);
      candidate[flow] = ready[flow] & (|(flow_class_select[8*flow +: 8] & current_select));
      above_pointer[flow] = flow > current_pointer;
    end

    for (class_index = 0; class_index < 8; class_index = class_index + 1) begin
      active[class_index] = 1'b0;
      for (flow = 0; flow < NUM_FLOWS; flow = flow + 1)
        active[class_index] = active[class_index] | (ready[flow] & flow_class_select[8*flow + class_index]);
    end
  end

  // Round-robin search
  // The first candidate after the pointer wins, else the first candidate from flow 0. A candidate is first
  // when no candidate lies below it, which a prefix OR of six steps tells.
  wire [NUM_FLOWS-1:0] upper = candidate & above_pointer;

  reg [NUM_FLOWS-1:0] upper_below;
  reg [NUM_FLOWS-1:0] lower_below;
  integer span;

  always @(*) begin
    upper_below = {upper[NUM_FLOWS-2:0], 1'b0};
    lower_below = {candidate[NUM_FLOWS-2:0], 1'b0};
    for (span = 1; span < NUM_FLOWS; span = span * 2) begin
      upper_below = upper_below | (upper_below << span);
      lower_below = lower_below | (lower_below << span);
    end
  end

  wire [NUM_FLOWS-1:0] upper_first = upper & ~upper_below;
  wire [NUM_FLOWS-1:0] lower_first = candidate & ~lower_below;
  wire [NUM_FLOWS-1:0] chosen = (|upper) ? upper_first : lower_first;

  reg [5:0] chosen_flow;

  integer encode_flow;

  always @(*) begin
    chosen_flow = 6'd0;
    for (encode_flow = 0; encode_flow < NUM_FLOWS; encode_flow = encode_flow + 1) begin
      if (chosen[encode_flow])
        chosen_flow = chosen_flow | encode_flow[5:0];
    end
  end

  // Deficit of the current class
  wire [17:0] current_deficit = deficit[18*current_class +: 18];
  wire [15:0] current_quantum = quantum[16*current_class +: 16];
  wire [18:0] deficit_with_quantum = {current_deficit[17], current_deficit} + {3'd0, current_quantum};

  wire deficit_positive = ~current_deficit[17] & (|current_deficit);
  wire quantum_positive = ~deficit_with_quantum[18] & (|deficit_with_quantum);

  // Offer
  // A class that has just become current is offered only if its quantum brings the deficit above zero.
  // Otherwise it is offered while its deficit is positive, and in the one cycle after we decided to stay,
  // since that decision saw the deficit a cycle earlier.
  reg serving;

  wire offer_allowed = pending ? quantum_positive : (serving | deficit_positive);

  assign pick_valid = (|candidate) & offer_allowed;
  assign pick_flow = chosen_flow;

  wire grant_hit = grant_valid & (grant_dir == DIR_INDEX);

  // Class for the next cycle
  wire current_active = active[current_class];
  wire stay = current_active & (pending ? quantum_positive : deficit_positive);
  wire switch_class = ~stay & (|active);

  reg [2:0] next_class;
  reg [2:0] step_class;
  integer step;

  always @(*) begin
    next_class = current_class;
    for (step = 7; step >= 1; step = step - 1) begin
      step_class = current_class + step[2:0];
      if (active[step_class])
        next_class = step_class;
    end
  end

  // Charge of a packet at stage O
  reg        charge_valid;
  reg [2:0]  charge_class;
  reg [13:0] charge_length;

  wire       deq_hit = deq_valid & (deq_dir == DIR_INDEX);
  wire [2:0] deq_class = flow_class[3*deq_flow +: 3];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      charge_valid <= 1'b0;
      charge_class <= 3'd0;
      charge_length <= 14'd0;
    end else begin
      charge_valid <= deq_hit;
      charge_class <= deq_class;
      charge_length <= deq_length;
    end
  end

  // Deficit updates
  // The current class takes its quantum, its own charge and, while none of its flows is ready, a limit at
  // zero. A charge to any other class is applied on its own.
  // The charge is added as its complement, and the carry vector's free low bit adds the one.
  wire        charge_current = charge_valid & (charge_class == current_class);
  wire [17:0] quantum_term = pending ? {2'd0, current_quantum} : 18'd0;
  wire [17:0] charge_term = charge_current ? ~{4'd0, charge_length} : 18'd0;
  wire [17:0] deficit_sum_row = current_deficit ^ quantum_term ^ charge_term;
  wire [16:0] deficit_carry_row = (current_deficit[16:0] & quantum_term[16:0])
                                | (current_deficit[16:0] & charge_term[16:0])
                                | (quantum_term[16:0] & charge_term[16:0]);
  wire [17:0] current_sum = deficit_sum_row + {deficit_carry_row, charge_current};
  wire [17:0] current_next = (~current_active & ~current_sum[17]) ? 18'd0 : current_sum;

  wire [17:0] charged_deficit = deficit[18*charge_class +: 18];
  wire [17:0] charged_next = charged_deficit - {4'd0, charge_length};

  generate
    for (class_number = 0; class_number < 8; class_number = class_number + 1) begin : class_state
      wire       is_current = current_class == class_number;
      wire       is_charged = charge_valid & (charge_class == class_number);
      wire       deficit_clk;
      wire       pointer_clk;
      reg [17:0] deficit_value;
      reg [5:0]  pointer_value;

      bwm_clock_gate u_deficit_gate (
        .clk         (core_clk),
        .enable      (is_current | is_charged),
        .test_enable (test_enable),
        .gclk        (deficit_clk)
      );

      always @(posedge deficit_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          deficit_value <= 18'd0;
        else if (is_current)
          deficit_value <= current_next;
        else
          deficit_value <= charged_next;
      end

      // Pointer of the last flow granted in this class
      bwm_clock_gate u_pointer_gate (
        .clk         (core_clk),
        .enable      (grant_hit & is_current),
        .test_enable (test_enable),
        .gclk        (pointer_clk)
      );

      always @(posedge pointer_clk or negedge core_rst_n) begin
        if (!core_rst_n)
          pointer_value <= 6'd63;
        else
          pointer_value <= chosen_flow;
      end

      assign deficit[18*class_number +: 18] = deficit_value;
      assign pointer[6*class_number +: 6] = pointer_value;
    end
  endgenerate

  // Class and pointers
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_class <= 3'd0;
      pending <= 1'b1;
      serving <= 1'b0;
      current_pointer <= 6'd63;
    end else begin
      if (switch_class && (next_class != current_class))
        current_pointer <= pointer[6*next_class +: 6];
      else if (grant_hit)
        current_pointer <= chosen_flow;

      if (switch_class)
        current_class <= next_class;

      pending <= switch_class;
      serving <= stay;
    end
  end

endmodule
