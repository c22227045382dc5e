// Deficit weighted round robin over the eight classes of one direction, and round robin among the flows of
// a class. The class to serve, and whether its deficit allows an offer, are decided a cycle ahead and held in
// registers, so the offer in stage P is only the ready flows of that class and a search from its pointer. A
// class gets its quantum in its first cycle as current, is served while its deficit is positive, and is
// charged each packet's length a cycle after stage O.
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

  // Register read
  input  wire [2:0]             read_class,
  output wire [15:0]            read_quantum
);

  localparam [1:0] DIR_INDEX = DIR[1:0];
  localparam [10:0] QUANTUM_BLOCK = {9'd2, DIR_INDEX};

  wire test_enable = test_mode | scan_en;

  // Quantum registers
  wire [127:0] quantum;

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

  assign read_quantum = quantum[16*read_class +: 16];

  // Picker state
  reg [2:0]  current_class;
  reg [7:0]  current_select;
  reg        pending;
  reg        serving;
  reg        positive;
  reg [15:0] turn_quantum;
  reg [5:0]  current_pointer;
  wire [47:0]  pointer;
  wire [143:0] deficit;

  // Class of each flow, decoded here from the three class bits that each bucket sends
  // Decoded in the buckets, the classes took eight wires a flow from every bucket into each of the four
  // pickers, the largest part of the pickers' routing demand where global routing overflowed.
  wire [8*NUM_FLOWS-1:0] flow_class_select;

  genvar select_flow;
  generate
    for (select_flow = 0; select_flow < NUM_FLOWS; select_flow = select_flow + 1) begin : g_class_select
      assign flow_class_select[8*select_flow +: 8] = 8'd1 << flow_class[3*select_flow +: 3];
    end
  endgenerate

  // Ready flows of this direction
  // The current class is held decoded, so that the eight class masks here are AND terms of the decoded
  // class bits.
  // The eligibility bits come last from the buckets, so each flow's other terms are formed first and the
  // eligibility bit enters in the last gate before the searches.
  reg [NUM_FLOWS-1:0] waiting;
  reg [NUM_FLOWS-1:0] waiting_current;
  reg [NUM_FLOWS-1:0] ready;
  reg [NUM_FLOWS-1:0] candidate;
  reg [NUM_FLOWS-1:0] above_pointer;
  reg [7:0]           active;

  integer flow;
  integer class_index;

  always @(*) begin
    for (flow = 0; flow < NUM_FLOWS; flow = flow + 1) begin
      waiting[flow] = flow_nonempty[flow] & (flow_dir[2*flow +: 2] == DIR_INDEX);
      waiting_current[flow] = waiting[flow] & (|(flow_class_select[8*flow +: 8] & current_select));
      ready[flow] = flow_eligible[flow] & waiting[flow];
      candidate[flow] = flow_eligible[flow] & waiting_current[flow];
      above_pointer[flow] = flow > current_pointer;
    end

    for (class_index = 0; class_index < 8; class_index = class_index + 1) begin
      active[class_index] = 1'b0;
      for (flow = 0; flow < NUM_FLOWS; flow = flow + 1)
        active[class_index] = active[class_index] | (ready[flow] & flow_class_select[8*flow + class_index]);
    end
  end

  // Round-robin search
  // The first candidate after the pointer wins, else the first candidate from flow 0. Both searches are one:
  // the lowest set bit of the candidates above the pointer followed by all candidates, found by a tree that
  // carries the index of the lowest set bit of each subtree.
  reg [127:0] node_found;
  reg [895:0] node_index;
  integer level;
  integer node;

  always @(*) begin
    node_found = 128'd0;
    node_found[NUM_FLOWS-1:0] = candidate & above_pointer;
    node_found[64 +: NUM_FLOWS] = candidate;
    node_index = 896'd0;
    for (level = 0; level < 7; level = level + 1) begin
      for (node = 0; node < (64 >> level); node = node + 1) begin
        node_index[7*node +: 7] = node_found[2*node] ? node_index[14*node +: 7]
                                                     : (node_index[14*node+7 +: 7] | (7'd1 << level));
        node_found[node] = node_found[2*node] | node_found[2*node+1];
      end
    end
  end

  wire [5:0] chosen_flow = node_index[5:0];

  // Offer
  // The registered test is the quantum test in a class's first cycle and the deficit test after that. A
  // class is offered once more in the cycle after the last one that passed, since that decision was made a
  // cycle before its deficit was seen.
  wire offer_allowed = positive | serving;

  assign pick_valid = (|candidate) & offer_allowed;
  assign pick_flow = chosen_flow;

  wire grant_hit = grant_valid & (grant_dir == DIR_INDEX);

  // Class for the next cycle
  wire current_active = |(active & current_select);
  wire stay = current_active & positive;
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
  wire [17:0] current_deficit = deficit[18*current_class +: 18];
  wire        charge_current = charge_valid & (charge_class == current_class);
  wire [17:0] quantum_term = pending ? {2'd0, turn_quantum} : 18'd0;
  wire [17:0] charge_term = charge_current ? ~{4'd0, charge_length} : 18'd0;
  wire [17:0] deficit_sum_row = current_deficit ^ quantum_term ^ charge_term;
  wire [16:0] deficit_carry_row = (current_deficit[16:0] & quantum_term[16:0])
                                | (current_deficit[16:0] & charge_term[16:0])
                                | (quantum_term[16:0] & charge_term[16:0]);
  wire [17:0] current_sum = deficit_sum_row + {deficit_carry_row, charge_current};
  wire [17:0] current_next = (~current_active & ~current_sum[17]) ? 18'd0 : current_sum;

  wire [17:0] charged_deficit = deficit[18*charge_class +: 18];
  wire [17:0] charged_next = charged_deficit - {4'd0, charge_length};

  // Turn tests of all classes
  // Each class's deficit after this edge plus its quantum, tested from registers for all eight classes at
  // once, so the late choice of the next class only selects one flag. The current class holds its sum
  // (it is current again only while it has a ready flow), the charged class its charged deficit, and any
  // other class its stored deficit. The quantum is taken here for the whole turn, so a QUANTUM write on
  // this edge counts from the class's next turn.
  // A value is above zero when the value less one is not negative, so each test is the sign of one sum
  // whose last term is the charge's complement or minus one.
  wire [18:0] minus_one = 19'h7FFFF;
  wire [18:0] current_wide = {current_deficit[17], current_deficit};
  wire [18:0] charged_wide = {charged_deficit[17], charged_deficit};
  wire [18:0] length_term = ~{5'd0, charge_length};
  wire [18:0] current_last = charge_current ? length_term : minus_one;
  wire [18:0] turn_quantum_wide = {1'b0, quantum_term};
  wire [18:0] current_quantum = {3'd0, quantum[16*current_class +: 16]};
  wire [18:0] charged_quantum = {3'd0, quantum[16*charge_class +: 16]};

  // Only the sign bits are used.
  // verilator lint_off UNUSEDSIGNAL
  wire [18:0] current_less_one = current_wide + turn_quantum_wide + current_last;
  wire [18:0] current_turn_less_one = current_wide + turn_quantum_wide + current_quantum + current_last;
  wire [18:0] charged_turn_less_one = charged_wide + charged_quantum + length_term;

  reg  [7:0]  turn_positive;
  reg  [18:0] stored_turn_less_one;
  // verilator lint_on UNUSEDSIGNAL

  always @(*) begin
    for (class_index = 0; class_index < 8; class_index = class_index + 1) begin
      stored_turn_less_one = {deficit[18*class_index+17], deficit[18*class_index +: 18]}
                           + {3'd0, quantum[16*class_index +: 16]} + minus_one;
      if (current_select[class_index])
        turn_positive[class_index] = ~current_turn_less_one[18];
      else if (charge_valid && (charge_class == class_index[2:0]))
        turn_positive[class_index] = ~charged_turn_less_one[18];
      else
        turn_positive[class_index] = ~stored_turn_less_one[18];
    end
  end

  // Test for the next cycle
  // A new class takes its turn test. The current class that stays keeps its deficit test, which holds
  // only while it has a ready flow, since an idle class's deficit is set to zero or kept negative.
  wire deficit_positive = current_active & ~current_less_one[18];
  wire quantum_positive = turn_positive[next_class];

  generate
    for (class_number = 0; class_number < 8; class_number = class_number + 1) begin : class_state
      wire       is_current = current_select[class_number];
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

  // Class, test and pointers
  // The reset test is the quantum test of class 0 with a zero deficit and the reset quantum.
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_class <= 3'd0;
      current_select <= 8'd1;
      pending <= 1'b1;
      serving <= 1'b0;
      positive <= 1'b1;
      turn_quantum <= 16'd1536;
      current_pointer <= 6'd63;
    end else begin
      if (switch_class && (next_class != current_class))
        current_pointer <= pointer[6*next_class +: 6];
      else if (grant_hit)
        current_pointer <= chosen_flow;

      if (switch_class) begin
        current_class <= next_class;
        current_select <= 8'd1 << next_class;
        turn_quantum <= quantum[16*next_class +: 16];
      end

      pending <= switch_class;
      serving <= stay;
      positive <= switch_class ? quantum_positive : deficit_positive;
    end
  end

endmodule
