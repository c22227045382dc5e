`timescale 1ns/1ps

// Self-checking top-level testbench of bwm, one run per +test=NAME.
// Every port is driven and sampled a tenth of a core period after the core edge, in one ordered tick, so
// the models of the framers, the switch block and the AXI master never race the design.
module bwm_tb;

  import bwm_ref_pkg::*;

  // Ports

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic div_sync = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_half_n = 1'b1;
  logic rst_quarter_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  logic [31:0] tdm_in_data = 32'd0;
  logic [3:0] tdm_in_strobe = 4'd0;
  logic [3:0] tdm_in_fsync = 4'd0;
  wire [31:0] tdm_out_data;
  wire [3:0] tdm_out_strobe;
  wire [3:0] tdm_out_fsync;
  logic [15:0] cred_count = 16'd0;

  logic enq_valid = 1'b0;
  wire enq_ready;
  logic [35:0] enq_data = 36'd0;
  wire enq_drop;
  wire [15:0] enq_drop_handle;
  wire rel_valid;
  logic rel_ready = 1'b0;
  wire [37:0] rel_data;

  logic [15:0] s_axi_awaddr = 16'd0;
  logic [2:0] s_axi_awprot = 3'd0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'd0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = 16'd0;
  logic [2:0] s_axi_arprot = 3'd0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  bwm dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .div_sync(div_sync),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tdm_in_data(tdm_in_data),
    .tdm_in_strobe(tdm_in_strobe),
    .tdm_in_fsync(tdm_in_fsync),
    .tdm_out_data(tdm_out_data),
    .tdm_out_strobe(tdm_out_strobe),
    .tdm_out_fsync(tdm_out_fsync),
    .cred_count(cred_count),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .enq_drop(enq_drop),
    .enq_drop_handle(enq_drop_handle),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_data(rel_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // Register map

  localparam int REG_ID = 16'h0000;
  localparam int REG_TDM_CTRL = 16'h0004;
  localparam int REG_XBAR_CTRL = 16'h0008;
  localparam int REG_STATUS = 16'h000C;
  localparam int REG_NUM_FLOWS = 16'h0010;
  localparam int REG_DROP_INVALID = 16'h0014;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_ABANDONED = -1;

  localparam int RELEASE_FIFO = 6;

  localparam int CORE = 0;
  localparam int HALF = 1;
  localparam int QUARTER = 2;

  function automatic int port_capacity_addr(int d);
    return 16'h0020 + 4 * d;
  endfunction

  function automatic int conn_count_addr(int d);
    return 16'h0030 + 4 * d;
  endfunction

  function automatic int credits_addr(int d);
    return 16'h0040 + 4 * d;
  endfunction

  function automatic int quantum_addr(int d, int c);
    return 16'h0100 + 32 * d + 4 * c;
  endfunction

  function automatic int flow_addr(int f, int word);
    return 16'h1000 + 16 * f + 4 * word;
  endfunction

  function automatic int counter_addr(int f, int word);
    return 16'h2000 + 16 * f + 4 * word;
  endfunction

  function automatic int map_addr(int slot, int pair);
    return 16'h8000 + 8 * slot + 4 * pair;
  endfunction

  // Run selection and clock

  string test_name = "workload";
  real period_ns = 12.207;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Scoreboard

  bwm_ref_queues queues = new();
  bwm_ref_buckets buckets = new();
  bwm_ref_credits credits = new();
  bwm_ref_capacity capacity = new();
  bwm_ref_xbar xbar = new();

  event ev_core;
  event ev_half;
  event ev_quarter;

  longint edge_count = 0;
  int num_flows = 48;
  bit checks_on = 1'b0;
  bit reset_checks_on = 1'b0;

  function automatic void fail(string text);
    model_error(text);
  endfunction

  // Divided clocks as the framers see them: div_sync on core edge n makes n+1 a common rising edge,
  // and a resync finishes the current quarter period, then holds both clocks low until that phase.

  longint quarter_next = 4;
  longint half_next = 2;
  longint quarter_last = -100;
  bit quarter_edge = 1'b0;
  bit half_edge = 1'b0;
  longint quarter_ticks = 0;
  int resyncs = 0;
  int stretch_total = 0;
  longint sync_at = -1;
  bit sync_every_frame = 1'b1;

  // Reset synchronizers as the specification gives them: two flops of the domain's clock

  bit sync1 [3] = '{1'b0, 1'b0, 1'b0};
  bit sync2 [3] = '{1'b0, 1'b0, 1'b0};
  bit sync3 [3] = '{1'b0, 1'b0, 1'b0};
  bit in_reset [3] = '{1'b1, 1'b1, 1'b1};
  longint entry_edge [3] = '{0, 0, 0};
  longint exit_edge [3] = '{0, 0, 0};

  function automatic bit pin_level(int domain);
    if (domain == CORE)
      return rst_core_n;
    if (domain == HALF)
      return rst_half_n;
    return rst_quarter_n;
  endfunction

  // a domain is out of reset for its ports once its synchronizer has been high for one full cycle
  function automatic bit port_ready(int domain);
    return sync2[domain] && sync3[domain];
  endfunction

  function automatic void reset_edge(int domain);
    bit was;
    was = in_reset[domain];
    sync3[domain] = sync2[domain];
    sync2[domain] = sync1[domain];
    sync1[domain] = pin_level(domain);
    in_reset[domain] = !sync2[domain];
    if (in_reset[domain] && !was) begin
      entry_edge[domain] = edge_count;
      domain_entry(domain);
    end
    if (!in_reset[domain] && was) begin
      exit_edge[domain] = edge_count;
      if (domain == QUARTER) begin
        queues.quarter_reset_tick(edge_count);
        capacity.extra_tick();
        quarter_exit_tick = quarter_ticks;
        partial_pins.delete();
        partial_open = 1;
        partial_ready = 0;
      end
    end
  endfunction

  function automatic void clock_edge();
    longint aligned;
    longint target;
    quarter_edge = (edge_count == quarter_next);
    half_edge = quarter_edge || (edge_count == half_next);
    if (quarter_edge) begin
      if (checks_on && edge_count - quarter_last < 4)
        fail($sformatf("framer clock period of %0d core cycles", edge_count - quarter_last));
      quarter_last = edge_count;
      quarter_next = edge_count + 4;
      half_next = edge_count + 2;
      quarter_ticks++;
    end
    if (div_sync) begin
      aligned = edge_count + 1;
      target = quarter_next;
      while ((target - aligned) % 4 != 0)
        target++;
      if (target != quarter_next) begin
        resyncs++;
        stretch_total += int'(target - quarter_next);
      end
      quarter_next = target;
    end
    reset_edge(CORE);
    if (half_edge)
      reset_edge(HALF);
    if (quarter_edge)
      reset_edge(QUARTER);
  endfunction

  // Domain entries change what the scoreboard expects

  function automatic void domain_entry(int domain);
    if (domain == CORE) begin
      queues.core_reset();
      credits.core_reset();
      for (int f = 0; f < FLOWS_MAX; f++) begin
        flow_class[f] = 0;
        flow_enabled[f] = 0;
        buckets.configure(f, 0, 0);
      end
      for (int d = 0; d < DIRECTIONS; d++) begin
        capacity.capacity[d] = 65535;
        capacity.reset_bucket(d);
        for (int c = 0; c < CLASSES; c++)
          quantum[d][c] = 1536;
      end
      core_resets++;
    end
    if (domain == HALF) begin
      tdm_reference = 0;
      xbar.clear();
      for (int d = 0; d < DIRECTIONS; d++)
        capacity.conn[d] = 0;
      axi_half_reset();
      half_entry_tick = quarter_ticks;
    end
    if (domain == QUARTER) begin
      credits.quarter_reset(queues.held);
      aligned = 0;
      last_strobe_edge = 0;
    end
  endfunction

  // Configuration mirrors

  int flow_class [FLOWS_MAX];
  bit flow_enabled [FLOWS_MAX];
  int quantum [DIRECTIONS][CLASSES];
  int core_resets = 0;

  initial begin
    for (int f = 0; f < FLOWS_MAX; f++) begin
      flow_class[f] = 0;
      flow_enabled[f] = 0;
    end
    for (int d = 0; d < DIRECTIONS; d++)
      for (int c = 0; c < CLASSES; c++)
        quantum[d][c] = 1536;
  end

  // Edge and tick

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
    bwm_ref_log::now = edge_count;
    clock_edge();
    #(period_ns * 0.1);
    tick();
  end

  function automatic void tick();
    check_port_edges();
    core_tick();
    if (half_edge)
      half_tick();
    if (quarter_edge)
      quarter_tick();
    -> ev_core;
    if (half_edge)
      -> ev_half;
    if (quarter_edge)
      -> ev_quarter;
  endfunction

  // Divided-clock outputs move only on the edges of their clock, so a short divided period shows here

  logic [39:0] last_quarter_outputs = 40'd0;
  logic [38:0] last_half_outputs = 39'd0;

  function automatic void check_port_edges();
    logic [39:0] quarter_outputs;
    logic [38:0] half_outputs;
    quarter_outputs = {tdm_out_data, tdm_out_strobe, tdm_out_fsync};
    half_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
    if (checks_on && quarter_outputs != last_quarter_outputs && !quarter_edge)
      fail("a TDM output moved on a core edge that is no clk_quarter edge");
    if (checks_on && half_outputs != last_half_outputs && !half_edge)
      fail("an AXI output moved on a core edge that is no clk_half edge");
    last_quarter_outputs = quarter_outputs;
    last_half_outputs = half_outputs;
  endfunction

  // Switch block: enqueue driver, release consumer, enq_drop monitor

  typedef struct {
    int flow;
    int length;
  } item_t;

  item_t enq_script[$];
  bit gen_on = 1'b0;
  int gen_flows[$];
  int gen_position = 0;
  int gen_length_min = 64;
  int gen_length_max = 64;
  int gen_held_limit = 512;
  int gen_flow_cap = 1024;
  int gen_own_cap [FLOWS_MAX];
  int gen_count = 0;

  bit enq_have = 1'b0;
  bit enq_fire = 1'b0;
  int enq_flow = 0;
  int enq_length = 0;
  int enq_handle = 0;
  int next_handle = 0;
  longint enq_transfers = 0;
  longint drops_seen = 0;

  bit rel_ready_next = 1'b0;
  bit rel_fire = 1'b0;
  bit rel_prev_valid = 1'b0;
  bit rel_prev_fire = 1'b0;
  logic [37:0] rel_prev_data = 38'd0;
  longint rel_transfers = 0;
  longint dir_releases [DIRECTIONS];
  longint dir_bytes [DIRECTIONS];
  longint flow_releases [FLOWS_MAX];
  longint flow_bytes [FLOWS_MAX];
  longint class_bytes [DIRECTIONS][CLASSES];
  longint last_release_edge = 0;

  // measurement window
  bit measuring = 1'b0;
  longint measure_cycles = 0;
  longint measure_enq = 0;
  longint measure_rel = 0;
  longint measure_ready = 0;
  longint measure_ready_idle = 0;

  initial begin
    for (int f = 0; f < FLOWS_MAX; f++) begin
      gen_own_cap[f] = 0;
      flow_releases[f] = 0;
      flow_bytes[f] = 0;
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      dir_releases[d] = 0;
      dir_bytes[d] = 0;
      for (int c = 0; c < CLASSES; c++)
        class_bytes[d][c] = 0;
    end
  end

  function automatic int alloc_handle();
    for (int i = 0; i < 65536; i++) begin
      next_handle = (next_handle + 1) & 16'hFFFF;
      if (queues.handle_free(next_handle) && !queues.lost[next_handle])
        return next_handle;
    end
    fail("no free buffer handle");
    return 0;
  endfunction

  // enqueues of a stimulus file: each is offered from its cycle on, with the file's handle
  typedef struct {
    longint at;
    int flow;
    int length;
    int handle;
  } case_item_t;

  case_item_t case_enq[$];
  bit case_running = 1'b0;
  bit case_ready_level = 1'b0;
  bit case_ready_at[longint];
  bit case_pop_at[longint];

  function automatic bit next_item();
    item_t item;
    int tries;
    if (case_enq.size() > 0) begin
      if (case_enq[0].at > edge_count)
        return 0;
      enq_flow = case_enq[0].flow;
      enq_length = case_enq[0].length;
      enq_handle = case_enq[0].handle;
      void'(case_enq.pop_front());
      return 1;
    end
    if (enq_script.size() > 0) begin
      item = enq_script.pop_front();
    end else if (gen_on && gen_flows.size() > 0 && queues.held < gen_held_limit) begin
      tries = 0;
      do begin
        item.flow = gen_flows[gen_position];
        gen_position = (gen_position + 1) % gen_flows.size();
        tries++;
      end while (item.flow < FLOWS_MAX && queues.flow_held(item.flow) >= (gen_own_cap[item.flow] > 0 ? gen_own_cap[item.flow] : gen_flow_cap) && tries <= gen_flows.size());
      if (tries > gen_flows.size())
        return 0;
      item.length = gen_length_min + int'(mix3(gen_count, 5, 9) % (gen_length_max - gen_length_min + 1));
      gen_count++;
    end else begin
      return 0;
    end
    enq_flow = item.flow;
    enq_length = item.length;
    enq_handle = alloc_handle();
    return 1;
  endfunction

  function automatic void record_release(longint at_edge, logic [37:0] data);
    int dir;
    int flow;
    int length;
    int handle;
    dir = data[37:36];
    flow = data[35:30];
    length = data[29:16];
    handle = data[15:0];
    queues.release_packet(at_edge, dir, flow, length, handle);
    if (in_reset[QUARTER] && at_edge == entry_edge[QUARTER] + 1)
      credits.end_pick(dir);
    else
      credits.spend(dir);
    framer_buffer[dir]++;
    buckets.debit(flow, length, at_edge);
    capacity.debit(dir, length);
    rel_transfers++;
    dir_releases[dir]++;
    dir_bytes[dir] += length;
    flow_releases[flow]++;
    flow_bytes[flow] += length;
    class_bytes[dir][flow_class[flow]] += length;
    last_release_edge = at_edge;
    window_bytes[dir] += length;
    turn_release(dir, flow, length);
  endfunction

  function automatic void core_tick();
    // reset state at the ports
    if (reset_checks_on) begin
      if (in_reset[CORE] && enq_ready)
        fail("enq_ready high while the core domain is in reset");
      if (in_reset[CORE] && rel_valid)
        fail("rel_valid high while the core domain is in reset");
      if (in_reset[CORE] && enq_drop)
        fail("enq_drop high while the core domain is in reset");
      if (in_reset[QUARTER] && edge_count > entry_edge[QUARTER] && rel_valid)
        fail("rel_valid high while the quarter domain is in reset");
    end
    if (checks_on && !in_reset[CORE] && edge_count > exit_edge[CORE] + 1)
      queues.check_pool(1'b0, enq_ready);
    if (checks_on && !in_reset[CORE] && exit_edge[CORE] == edge_count - 1 && !enq_ready && queues.held < DESCRIPTORS - 2)
      fail("enq_ready low in the first cycle after the core reset");

    // drops three cycles after the transfer
    if (reset_checks_on) begin
      queues.drop_report(edge_count, enq_drop, enq_drop_handle);
      if (enq_drop)
        drops_seen++;
    end

    // the release output holds until it is taken
    if (reset_checks_on && rel_prev_valid && !rel_prev_fire && !in_reset[CORE] && !in_reset[QUARTER] && !rel_reset_window())
      if (!rel_valid || rel_data != rel_prev_data)
        fail($sformatf("rel_valid or rel_data changed before the transfer (was handle %0d)", rel_prev_data[15:0]));

    // enqueue driver
    if (enq_fire)
      enq_have = 0;
    enq_fire = 0;
    if (!enq_have)
      enq_have = next_item();
    enq_valid = enq_have;
    enq_data = {6'(enq_flow), 14'(enq_length), 16'(enq_handle)};
    if (enq_valid && enq_ready) begin
      enq_fire = 1;
      queues.enqueue(edge_count + 1, enq_flow, enq_length, enq_handle);
      enq_transfers++;
      if (measuring)
        measure_enq++;
    end

    // release consumer
    rel_ready = rel_ready_next;
    if (case_running) begin
      if (case_ready_at.exists(edge_count))
        case_ready_level = case_ready_at[edge_count];
      rel_ready = case_ready_level || case_pop_at.exists(edge_count);
    end
    queues.port_sample(edge_count, rel_valid, in_reset[QUARTER]);
    rel_fire = rel_valid && rel_ready;
    if (rel_fire) begin
      record_release(edge_count + 1, rel_data);
      if (measuring)
        measure_rel++;
    end
    if (measuring) begin
      measure_cycles++;
      if (rel_ready) begin
        measure_ready++;
        if (!rel_valid)
          measure_ready_idle++;
      end
    end
    rel_prev_valid = rel_valid;
    rel_prev_data = rel_data;
    rel_prev_fire = rel_fire;

    // chip-wide divider sync
    div_sync = (sync_at == edge_count + 1);
  endfunction

  function automatic bit rel_reset_window();
    return edge_count <= entry_edge[QUARTER] + 1 || edge_count <= entry_edge[CORE] + 1;
  endfunction

  // AXI4-Lite master, one access at a time, on clk_half

  typedef struct {
    bit write;
    bit pair;
    int addr;
    int data;
    bit [3:0] strobe;
    int read_addr;
  } axi_request_t;

  axi_request_t axi_queue[$];
  int axi_next_id = 0;
  int axi_serving_id = 0;
  int axi_result_resp[int];
  int axi_result_data[int];
  longint axi_accept_edge[int];
  bit axi_busy = 1'b0;
  bit axi_write = 1'b0;
  bit axi_pair = 1'b0;
  bit pair_b_seen = 1'b0;
  bit pair_r_seen = 1'b0;
  bit pair_read_first = 1'b0;
  int pair_write_resp = 0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit ar_done = 1'b0;
  bit aw_fire = 1'b0;
  bit w_fire = 1'b0;
  bit ar_fire = 1'b0;
  bit b_fire = 1'b0;
  bit r_fire = 1'b0;
  int axi_resp_seen = 0;
  int axi_rresp_seen = 0;
  int axi_data_seen = 0;
  int pair_read_data = 0;
  int pair_read_resp = 0;
  int axi_pair_read_resp = 0;
  longint axi_started = 0;
  longint axi_accepted_at = 0;
  longint axi_accesses = 0;

  function automatic void axi_complete(int resp, int data);
    axi_result_resp[axi_serving_id] = resp;
    axi_result_data[axi_serving_id] = data;
    axi_accept_edge[axi_serving_id] = axi_accepted_at;
    axi_serving_id++;
    axi_busy = 0;
    axi_pair = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    aw_done = 0;
    w_done = 0;
    ar_done = 0;
    axi_accesses++;
  endfunction

  // an access under way when the half domain enters reset is abandoned with no response
  function automatic void axi_half_reset();
    if (axi_busy && (aw_done || w_done || ar_done || aw_fire || w_fire || ar_fire))
      axi_complete(RESP_ABANDONED, 0);
    aw_fire = 0;
    w_fire = 0;
    ar_fire = 0;
    b_fire = 0;
    r_fire = 0;
  endfunction

  int axi_response_hold = 0;
  int response_waited = 0;
  logic [38:0] held_response = 39'd0;

  function automatic void half_tick();
    axi_request_t request;
    if (reset_checks_on && in_reset[HALF] && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("an AXI ready is high while the half domain is in reset");
    if (reset_checks_on && in_reset[HALF] && (s_axi_bvalid || s_axi_rvalid))
      fail("an AXI response is valid while the half domain is in reset");

    // transfers decided at the last tick took place on this edge; a write and read offered together
    // complete when both have answered
    if (axi_pair && (b_fire || r_fire)) begin
      if (r_fire && !pair_b_seen)
        pair_read_first = 1;
      if (b_fire) begin
        pair_b_seen = 1;
        pair_write_resp = axi_resp_seen;
      end
      if (r_fire) begin
        pair_r_seen = 1;
        pair_read_data = axi_data_seen;
        pair_read_resp = axi_rresp_seen;
      end
      b_fire = 0;
      r_fire = 0;
      if (pair_b_seen && pair_r_seen) begin
        axi_pair = 0;
        axi_complete(pair_read_first ? RESP_ABANDONED : pair_write_resp, pair_read_data);
        axi_pair_read_resp = pair_read_resp;
      end
    end
    if (aw_fire) begin
      s_axi_awvalid = 0;
      aw_done = 1;
      axi_accepted_at = edge_count;
    end
    if (w_fire) begin
      s_axi_wvalid = 0;
      w_done = 1;
    end
    if (ar_fire) begin
      s_axi_arvalid = 0;
      ar_done = 1;
      axi_accepted_at = edge_count;
    end
    if (b_fire)
      axi_complete(axi_resp_seen, 0);
    if (r_fire)
      axi_complete(axi_rresp_seen, axi_data_seen);
    aw_fire = 0;
    w_fire = 0;
    ar_fire = 0;
    b_fire = 0;
    r_fire = 0;

    // next access
    if (!axi_busy && axi_queue.size() > 0) begin
      request = axi_queue.pop_front();
      axi_busy = 1;
      axi_write = request.write;
      axi_pair = request.pair;
      pair_b_seen = 0;
      pair_r_seen = 0;
      pair_read_first = 0;
      axi_started = edge_count;
      if (request.pair) begin
        s_axi_araddr = 16'(request.read_addr);
        s_axi_arvalid = 1;
      end
      if (request.write) begin
        s_axi_awaddr = 16'(request.addr);
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strobe;
        s_axi_awvalid = 1;
        s_axi_wvalid = 1;
      end else begin
        s_axi_araddr = 16'(request.addr);
        s_axi_arvalid = 1;
      end
    end

    // a response held off by bready or rready stays unchanged until it is taken
    if (s_axi_bvalid || s_axi_rvalid) begin
      if (response_waited > 0 && {s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rvalid ? s_axi_rdata : 32'd0} != held_response)
        fail("an AXI response changed while bready or rready was low");
      held_response = {s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, s_axi_rvalid ? s_axi_rdata : 32'd0};
      if (response_waited < axi_response_hold) begin
        response_waited++;
        s_axi_bready = 0;
        s_axi_rready = 0;
      end else begin
        s_axi_bready = 1;
        s_axi_rready = 1;
      end
    end else begin
      response_waited = 0;
      s_axi_bready = 1;
      s_axi_rready = 1;
    end

    // transfers of the next edge
    aw_fire = s_axi_awvalid && s_axi_awready;
    w_fire = s_axi_wvalid && s_axi_wready;
    ar_fire = s_axi_arvalid && s_axi_arready;
    if (s_axi_bvalid && s_axi_bready && reset_checks_on) begin
      if (!(axi_busy && axi_write && aw_done && w_done && !pair_b_seen))
        fail("AXI write response without a write");
      else begin
        b_fire = 1;
        axi_resp_seen = s_axi_bresp;
      end
    end
    if (s_axi_rvalid && s_axi_rready && reset_checks_on) begin
      if (!(axi_busy && (!axi_write || axi_pair) && ar_done && !pair_r_seen))
        fail("AXI read response without a read");
      else begin
        r_fire = 1;
        axi_rresp_seen = s_axi_rresp;
        axi_data_seen = s_axi_rdata;
      end
    end
    if (b_fire || r_fire)
      response_waited = 0;
    if (axi_busy && edge_count - axi_started > 40000) begin
      fail($sformatf("AXI access to 0x%04h took no response", axi_write ? s_axi_awaddr : s_axi_araddr));
      axi_complete(RESP_ABANDONED, 0);
    end
  endfunction

  task automatic axi_access(input bit write, input int addr, input int data, input bit [3:0] strobe,
                            output int resp, output int rdata);
    axi_request_t request;
    int id;
    request.write = write;
    request.pair = 0;
    request.addr = addr;
    request.data = data;
    request.strobe = strobe;
    request.read_addr = 0;
    id = axi_next_id;
    axi_next_id++;
    axi_queue.push_back(request);
    while (!axi_result_resp.exists(id))
      @(ev_half);
    resp = axi_result_resp[id];
    rdata = axi_result_data[id];
    axi_last_accept = axi_accept_edge[id];
    axi_result_resp.delete(id);
    axi_result_data.delete(id);
    axi_accept_edge.delete(id);
  endtask

  longint axi_last_accept = 0;

  // a write and a read offered in the same cycle: the write is served first
  task automatic axi_write_read(input int write_addr, input int data, input int read_addr,
                                output int write_resp, output int read_data, output int read_resp);
    axi_request_t request;
    int id;
    request.write = 1;
    request.pair = 1;
    request.addr = write_addr;
    request.data = data;
    request.strobe = 4'hF;
    request.read_addr = read_addr;
    id = axi_next_id;
    axi_next_id++;
    axi_queue.push_back(request);
    while (!axi_result_resp.exists(id))
      @(ev_half);
    write_resp = axi_result_resp[id];
    read_data = axi_result_data[id];
    read_resp = axi_pair_read_resp;
    axi_result_resp.delete(id);
    axi_result_data.delete(id);
    axi_accept_edge.delete(id);
  endtask

  task automatic reg_write(input int addr, input int data, input bit [3:0] strobe = 4'hF);
    int resp;
    int rdata;
    axi_access(1, addr, data, strobe, resp, rdata);
    if (resp != RESP_OKAY)
      fail($sformatf("write of 0x%08h to 0x%04h returned response %0d", data, addr, resp));
    mirror_write(addr, data, strobe);
  endtask

  task automatic reg_read(input int addr, output int data);
    int resp;
    axi_access(0, addr, 0, 4'h0, resp, data);
    if (resp != RESP_OKAY)
      fail($sformatf("read of 0x%04h returned response %0d", addr, resp));
  endtask

  task automatic reg_expect(input int addr, input int expected, input string name);
    int value;
    reg_read(addr, value);
    if (value != expected)
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, addr, value, expected));
  endtask

  // registers whose writes change what the scoreboard expects
  function automatic void mirror_write(int addr, int data, bit [3:0] strobe);
    int f;
    int d;
    if (addr == REG_TDM_CTRL && strobe[0])
      tdm_reference = data & 3;
    if (addr == REG_XBAR_CTRL && data[0])
      xbar.request_swap();
    if (addr == REG_DROP_INVALID)
      queues.clear_counter("DROP_INVALID", 0);
    if (addr >= 16'h0020 && addr < 16'h0030)
      capacity.capacity[(addr - 16'h0020) / 4] = data & 16'hFFFF;
    if (addr >= 16'h0100 && addr < 16'h0180)
      quantum[(addr - 16'h0100) / 32][((addr - 16'h0100) % 32) / 4] = data & 16'hFFFF;
    if (addr >= 16'h2000 && addr < 16'h2400) begin
      f = (addr - 16'h2000) / 16;
      case ((addr % 16) / 4)
        0: queues.clear_counter("REL_PKTS", f);
        1: queues.clear_counter("REL_BYTES", f);
        2: queues.clear_counter("DROP_PKTS", f);
        default: queues.clear_counter("MAX_SOJOURN", f);
      endcase
    end
    if (addr >= 16'h8000 && addr < 16'h9000) begin
      d = ((addr % 8) / 4) * 2;
      if (strobe[1:0] == 2'b11)
        xbar.map_write((addr - 16'h8000) / 8, d, data[15:0]);
      if (strobe[3:2] == 2'b11)
        xbar.map_write((addr - 16'h8000) / 8, d + 1, data[31:16]);
    end
  endfunction

  // Flow configuration; the mirror is set first, since the design acts from the write's core edge

  task automatic set_flow(input int f, input int dir, input int cls, input int rate, input int burst,
                          input int limit, input bit enable);
    buckets.configure(f, rate, burst);
    reg_write(flow_addr(f, 0), rate);
    reg_write(flow_addr(f, 1), burst);
    queues.direction[f] = dir;
    queues.limit[f] = limit;
    flow_class[f] = cls;
    flow_enabled[f] = enable;
    reg_write(flow_addr(f, 2), (limit << 16) | (cls << 8) | (dir << 4) | int'(enable));
  endtask

  task automatic set_flow_enable(input int f, input bit enable);
    flow_enabled[f] = enable;
    reg_write(flow_addr(f, 2), (queues.limit[f] << 16) | (flow_class[f] << 8) | (queues.direction[f] << 4) | int'(enable));
  endtask

  task automatic set_flow_limit(input int f, input int limit);
    queues.limit[f] = limit;
    reg_write(flow_addr(f, 2), (limit << 16) | (flow_class[f] << 8) | (queues.direction[f] << 4) | int'(flow_enabled[f]));
  endtask

  task automatic set_flow_rate(input int f, input int rate, input int burst);
    buckets.configure(f, rate, burst);
    reg_write(flow_addr(f, 0), rate);
    reg_write(flow_addr(f, 1), burst);
  endtask

  // TDM framers: ingress drivers, egress monitors and credit return, on the framers' clk_quarter

  int frame_position = FRAME_QUARTER - 60;
  longint frame_number = 0;
  int fsync_position [DIRECTIONS] = '{0, 0, 0, 0};
  bit aligned = 1'b0;
  longint aligned_frame = 0;
  longint quarter_activity_frame = -10;
  longint half_activity_frame = -10;
  longint half_activity_tick = -1000;
  longint half_entry_tick = 0;
  longint last_strobe_edge = 0;
  longint strobe_gap_min = 1000;

  function automatic longint at_edge_gap();
    return edge_count - last_strobe_edge;
  endfunction
  logic [31:0] slot_data = 32'd0;
  bit slot_sampled = 1'b0;
  bit frame_open = 1'b0;
  int frame_checked = 0;
  int frame_data_slots = 0;
  longint tdm_frames_checked = 0;
  longint tdm_frames_full = 0;
  longint window_bytes [DIRECTIONS];
  longint window_log [DIRECTIONS][longint];

  typedef struct {
    longint frame;
    int checked;
    int data_slots;
    int mapped_slots;
    int mapped_matches;
  } frame_result_t;

  frame_result_t frame_results[$];

  int framer_window [DIRECTIONS] = '{32, 32, 32, 32};
  int framer_drain_every [DIRECTIONS] = '{1, 1, 1, 1};
  bit framer_return [DIRECTIONS] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int framer_buffer [DIRECTIONS] = '{0, 0, 0, 0};

  initial begin
    for (int d = 0; d < DIRECTIONS; d++)
      window_bytes[d] = 0;
  end

  function automatic void frame_begin();
    if (port_ready(QUARTER)) begin
      queues.frame_tick(edge_count);
      for (int d = 0; d < DIRECTIONS; d++)
        window_log[d][frame_number - 1] = window_bytes[d];
      capacity.frame_tick();
      if (!aligned) begin
        aligned = 1;
        aligned_frame = frame_number;
        capacity.extra_tick();
        partial_close();
      end
    end
    for (int d = 0; d < DIRECTIONS; d++)
      window_bytes[d] = 0;
    if (sync_every_frame)
      sync_at = quarter_next + 3;
  endfunction

  function automatic void quarter_tick();
    frame_position++;
    if (frame_position == FRAME_QUARTER) begin
      frame_position = 0;
      frame_number++;
    end
    if (!rst_quarter_n || in_reset[QUARTER])
      quarter_activity_frame = frame_number;
    if (!rst_half_n || in_reset[HALF]) begin
      half_activity_frame = frame_number;
      half_activity_tick = quarter_ticks;
    end
    if (frame_position == 0)
      frame_begin();
    egress_monitor();
    ingress_drive();
    credit_drive();
  endfunction

  function automatic void egress_monitor();
    int e;
    int slot;
    longint eframe;
    logic [3:0] strobe_expected;
    logic [3:0] fsync_expected;
    bit data_valid;
    bit idle_valid;
    frame_result_t result;
    if (in_reset[QUARTER]) begin
      if (reset_checks_on && (tdm_out_data != 0 || tdm_out_strobe != 0 || tdm_out_fsync != 0))
        fail("TDM outputs not zero while the quarter domain is in reset");
      frame_open = 0;
      return;
    end
    if (!aligned) begin
      restart_grid_check();
      return;
    end
    e = (frame_position - EGRESS_DELAY + FRAME_QUARTER) % FRAME_QUARTER;
    eframe = (frame_position >= EGRESS_DELAY) ? frame_number : frame_number - 1;
    if (eframe < aligned_frame)
      return;

    // slot grid
    strobe_expected = (e % 5 == 0) ? 4'hF : 4'h0;
    fsync_expected = (e == 0) ? 4'hF : 4'h0;
    if (tdm_out_strobe != strobe_expected || tdm_out_fsync != fsync_expected)
      fail($sformatf("egress cycle %0d of frame %0d: strobe %b fsync %b, expected %b %b", e, eframe, tdm_out_strobe, tdm_out_fsync, strobe_expected, fsync_expected));

    // slot strobes are never closer than five quarter periods
    if (tdm_out_strobe[0]) begin
      if (last_strobe_edge > 0 && at_edge_gap() < strobe_gap_min)
        strobe_gap_min = at_edge_gap();
      last_strobe_edge = edge_count;
    end
    if (e == 0) begin
      xbar.frame_start();
      frame_open = 1;
      frame_checked = 0;
      frame_data_slots = 0;
    end
    slot = e / 5;

    // bytes, held for the whole window
    if (e % 5 != 0) begin
      if (slot_sampled && tdm_out_data != slot_data)
        fail($sformatf("egress slot %0d of frame %0d changed inside its window", slot, eframe));
    end else begin
      slot_data = tdm_out_data;
      slot_sampled = 1;
      data_valid = quarter_activity_frame < eframe - 1 && half_activity_frame < eframe - 1 && aligned_frame <= eframe - 1;
      idle_valid = quarter_ticks - half_activity_tick > 16;
      if (in_reset[HALF] && quarter_ticks - half_entry_tick > 4) begin
        if (tdm_out_data != 32'hFFFFFFFF)
          fail($sformatf("egress slot %0d carried 0x%08h during a half reset, expected 0xFF in every slot", slot, tdm_out_data));
      end else if (idle_valid && frame_open) begin
        partial_check(eframe, slot);
        for (int d = 0; d < DIRECTIONS; d++)
          xbar.egress_byte(eframe, d, slot, tdm_out_data[8 * d +: 8], data_valid);
        frame_checked++;
        if (data_valid)
          frame_data_slots++;
      end
    end

    if (e == FRAME_QUARTER - 1 && frame_open) begin
      result.frame = eframe;
      result.checked = frame_checked;
      result.data_slots = frame_data_slots;
      result.mapped_slots = xbar.mapped_slots;
      result.mapped_matches = xbar.mapped_matches;
      xbar.frame_end(eframe);
      if (xbar.swap_frames.size() > 0 && xbar.swap_frames[xbar.swap_frames.size() - 1] == eframe)
        for (int d = 0; d < DIRECTIONS; d++)
          capacity.conn[d] = xbar.conn_count(d);
      frame_results.push_back(result);
      tdm_frames_checked++;
      if (frame_checked == SLOTS && frame_data_slots == SLOTS)
        tdm_frames_full++;
      frame_open = 0;
    end
  endfunction

  // After a quarter reset T runs from 0 in the first cycle out of reset until an ingress fsync loads it.
  // T lags the pins by two cycles (the fsync is registered at the port, and T is loaded in the cycle in
  // which it is sampled high), so the egress fsync leaves EGRESS_DELAY - 2 cycles after the exit. A slot
  // phase that the reset left behind shows here, before the framers' next fsync realigns the timer.
  localparam int TIMER_LAG = 2;
  longint quarter_exit_tick = -1;
  longint last_fsync_tick = -1;
  longint restart_cycles_checked = 0;

  function automatic void restart_grid_check();
    longint k;
    int e;
    logic [3:0] strobe_expected;
    logic [3:0] fsync_expected;
    if (quarter_exit_tick < 0 || last_fsync_tick >= quarter_exit_tick)
      return;
    k = quarter_ticks - quarter_exit_tick;
    if (k < EGRESS_DELAY - TIMER_LAG)
      return;
    e = int'((k - EGRESS_DELAY + TIMER_LAG) % FRAME_QUARTER);
    strobe_expected = (e % 5 == 0) ? 4'hF : 4'h0;
    fsync_expected = (e == 0) ? 4'hF : 4'h0;
    if (tdm_out_strobe != strobe_expected || tdm_out_fsync != fsync_expected)
      fail($sformatf("egress cycle %0d after the quarter reset (T from 0 at the exit): strobe %b fsync %b, expected %b %b", e, tdm_out_strobe, tdm_out_fsync, strobe_expected, fsync_expected));
    restart_cycles_checked++;
  endfunction

  // The ingress frame after a quarter reset. From the first cycle out of reset to the reference fsync that
  // aligns T again, slot p of T takes the pins of cycles 5p - 2 to 5p + 2 after the exit (T lags the pins
  // by two cycles, and the port registers are still clear in the first cycle). The slots whose window
  // ended before the fsync's load are written, and the egress frame after the realignment carries them.
  int tdm_reference = 0;
  bit partial_open = 1'b0;
  bit partial_ready = 1'b0;
  longint partial_frame = 0;
  int partial_slots = 0;
  longint partial_checked = 0;
  logic [35:0] partial_pins[$];

  function automatic void partial_close();
    longint fsync_at;
    if (!partial_open)
      return;
    partial_open = 0;
    fsync_at = quarter_ticks - quarter_exit_tick;
    if (fsync_position[tdm_reference] != 0 || fsync_at < 4 || fsync_at != partial_pins.size())
      return;
    partial_ready = 1;
    partial_frame = frame_number;
    partial_slots = int'((fsync_at - 4) / 5) + 1;
  endfunction

  function automatic bit [7:0] partial_byte(int dir, int slot);
    bit [7:0] value;
    value = 8'hFF;
    for (int k = 5 * slot - 2; k <= 5 * slot + 2; k++)
      if (k >= 0 && k < partial_pins.size() && partial_pins[k][32 + dir])
        value = partial_pins[k][8 * dir +: 8];
    return value;
  endfunction

  function automatic void partial_check(longint eframe, int slot);
    bit [15:0] entry;
    if (!partial_ready || eframe != partial_frame || xbar.swap_pending || half_activity_frame >= eframe - 1)
      return;
    for (int d = 0; d < DIRECTIONS; d++) begin
      entry = xbar.active[slot * DIRECTIONS + d];
      if (entry[15] && entry[8:0] < partial_slots) begin
        partial_checked++;
        if (tdm_out_data[8 * d +: 8] != partial_byte(entry[10:9], entry[8:0]))
          fail($sformatf("egress frame %0d slot %0d direction %0d carried 0x%02h, expected 0x%02h from slot %0d of direction %0d in the ingress frame after the quarter reset", eframe, slot, d, tdm_out_data[8 * d +: 8], partial_byte(entry[10:9], entry[8:0]), entry[8:0], entry[10:9]));
      end
    end
  endfunction

  function automatic void ingress_drive();
    int slot;
    int cycle;
    bit [4:0] strobes;
    slot = frame_position / 5;
    cycle = frame_position % 5;
    for (int d = 0; d < DIRECTIONS; d++) begin
      strobes = bwm_ref_xbar::ingress_strobes(frame_number, d, slot);
      tdm_in_strobe[d] = strobes[cycle];
      tdm_in_data[8 * d +: 8] = bwm_ref_xbar::ingress_byte(frame_number, d, slot, cycle);
      tdm_in_fsync[d] = (frame_position == fsync_position[d]);
    end
    if (tdm_in_fsync != 4'h0)
      last_fsync_tick = quarter_ticks;
    if (partial_open && !in_reset[QUARTER] && tdm_in_fsync[tdm_reference])
      partial_open = 0;
    if (partial_open && !in_reset[QUARTER] && partial_pins.size() < 2 * FRAME_QUARTER)
      partial_pins.push_back({tdm_in_strobe, tdm_in_data});
  endfunction

  // each framer keeps at most its window of packets and credits outstanding, and drains one packet
  // every framer_drain_every quarter cycles; its credit interface follows rst_quarter_n
  function automatic void credit_drive();
    int grant;
    int room;
    for (int d = 0; d < DIRECTIONS; d++) begin
      if (framer_drain_every[d] > 0 && framer_buffer[d] > 0 && quarter_ticks % framer_drain_every[d] == 0)
        framer_buffer[d] = framer_buffer[d] - (framer_drain_every[d] == 1 ? (framer_buffer[d] > 15 ? 15 : framer_buffer[d]) : 1);
      grant = 0;
      if (rst_quarter_n && port_ready(QUARTER) && framer_return[d]) begin
        room = framer_window[d] - int'(credits.balance(d)) - framer_buffer[d];
        grant = room < 0 ? 0 : (room > 15 ? 15 : room);
        credits.grant(d, grant);
      end
      cred_count[4 * d +: 4] = 4'(grant);
    end
  endfunction

  // Waiting

  task automatic wait_core(input int cycles);
    repeat (cycles) @(ev_core);
  endtask

  task automatic wait_position(input int position);
    do
      @(ev_quarter);
    while (frame_position != position);
  endtask

  task automatic wait_frames(input int frames);
    repeat (frames) wait_position(0);
  endtask

  // wait until the core edge about to come is n quarter-phase steps after a quarter rising edge
  task automatic wait_phase(input int phase);
    do
      @(ev_core);
    while ((edge_count + 1 - quarter_last) % 4 != phase);
  endtask

  task automatic wait_quiet(input int cycles, input int timeout);
    longint start;
    start = edge_count;
    while (edge_count - last_release_edge < cycles && edge_count - start < timeout)
      @(ev_core);
  endtask

  task automatic drain(input int timeout);
    longint start;
    gen_on = 0;
    rel_ready_next = 1;
    start = edge_count;
    while ((queues.outstanding() > 0 || enq_have || enq_script.size() > 0) && edge_count - start < timeout)
      @(ev_core);
    wait_core(8);
    if (queues.outstanding() > 0)
      fail($sformatf("%0d handles never came back after the traffic stopped", queues.outstanding()));
  endtask

  task automatic wait_swap(input int frames);
    int count;
    longint start;
    count = xbar.swap_frames.size();
    start = frame_number;
    while (xbar.swap_frames.size() == count && frame_number - start <= frames)
      @(ev_quarter);
    if (xbar.swap_frames.size() == count)
      fail($sformatf("no egress frame used the new map page within %0d frames", frames));
  endtask

  task automatic wait_copy_done();
    int status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while ((status & 32'h700) != 0 && tries < 400);
    if ((status & 32'h700) != 0)
      fail($sformatf("STATUS 0x%08h: swap, count or copy still running", status));
  endtask

  // an egress frame from the given one on whose every slot was checked
  function automatic bit full_frame_since(longint first);
    foreach (frame_results[i])
      if (frame_results[i].frame >= first && frame_results[i].checked == SLOTS && frame_results[i].data_slots == SLOTS)
        return 1;
    return 0;
  endfunction

  // Counters against the scoreboard, read when nothing is in flight

  task automatic check_counters(input int first, input int last);
    int value;
    for (int f = first; f <= last; f++) begin
      reg_read(counter_addr(f, 0), value);
      queues.check_counter("REL_PKTS", f, longint'(unsigned'(value)));
      reg_read(counter_addr(f, 1), value);
      queues.check_counter("REL_BYTES", f, longint'(unsigned'(value)));
      reg_read(counter_addr(f, 2), value);
      queues.check_counter("DROP_PKTS", f, longint'(unsigned'(value)));
      reg_read(counter_addr(f, 3), value);
      queues.check_counter("MAX_SOJOURN", f, longint'(unsigned'(value)));
    end
  endtask

  // framer credits: returns stop, releases stop with the credits, and the counts must agree
  task automatic check_credits(input string when);
    int value;
    bit saved [DIRECTIONS];
    for (int d = 0; d < DIRECTIONS; d++) begin
      saved[d] = framer_return[d];
      framer_return[d] = 0;
    end
    wait_quiet(48, 4000);
    wait_core(16);
    for (int d = 0; d < DIRECTIONS; d++) begin
      reg_read(credits_addr(d), value);
      if (longint'(value) != credits.balance(d))
        fail($sformatf("%s: CREDITS[%0d] reads %0d, the framer holds %0d outstanding", when, d, value, credits.balance(d)));
    end
    for (int d = 0; d < DIRECTIONS; d++)
      framer_return[d] = saved[d];
  endtask

  // Bring-up: divider sync, resets released, identity read

  // The reset pins start high and then fall, so that every synchronized reset has a falling edge
  // even where simulation starts its flops at 0.
  task automatic bring_up();
    int value;
    wait_core(3);
    sync_at = edge_count + 3;
    wait_core(16);
    rst_quarter_n = 0;
    rst_half_n = 0;
    rst_core_n = 0;
    while (!in_reset[CORE] || !in_reset[HALF] || !in_reset[QUARTER])
      @(ev_core);
    wait_core(4);
    reset_checks_on = 1;
    wait_core(12);
    rst_quarter_n = 1;
    rst_half_n = 1;
    rst_core_n = 1;
    while (in_reset[CORE] || in_reset[HALF] || in_reset[QUARTER] || !port_ready(HALF))
      @(ev_core);
    wait_core(4);
    checks_on = 1;
    rel_ready_next = 1;
    reg_expect(REG_ID, 32'h42574D01, "ID");
    reg_read(REG_NUM_FLOWS, value);
    if (value < 40 || value > 64)
      fail($sformatf("NUM_FLOWS reads %0d, outside 40 to 64", value));
    else
      num_flows = value;
    queues.num_flows = num_flows;
  endtask

  // map entries
  function automatic bit [15:0] connected(int dir, int slot);
    return 16'h8000 | 16'(dir << 9) | 16'(slot);
  endfunction

  task automatic write_map_pair(input int slot, input int pair, input bit [15:0] low, input bit [15:0] high);
    reg_write(map_addr(slot, pair), {high, low});
  endtask

  task automatic swap_map();
    reg_write(REG_XBAR_CTRL, 1);
  endtask

  // every egress slot of every direction connected to a source spread over the ingress frame
  task automatic write_full_map(input int seed);
    bit [15:0] entry [DIRECTIONS];
    int h;
    for (int s = 0; s < SLOTS; s++) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        h = int'(mix3(seed, s, d));
        entry[d] = connected(h & 3, (h >> 2) % SLOTS);
      end
      write_map_pair(s, 0, entry[0], entry[1]);
      write_map_pair(s, 1, entry[2], entry[3]);
    end
  endtask

  // a sparse map: some slots connected, the rest idle with their own codes
  task automatic write_sparse_map(input int seed, input int first, input int last);
    bit [15:0] entry [DIRECTIONS];
    int h;
    for (int s = first; s <= last; s++) begin
      for (int d = 0; d < DIRECTIONS; d++) begin
        h = int'(mix3(seed, s, d));
        if ((h & 3) != 0)
          entry[d] = connected((h >> 2) & 3, (h >> 4) % SLOTS);
        else
          entry[d] = 16'(((h >> 8) % 254) + 1);
      end
      write_map_pair(s, 0, entry[0], entry[1]);
      write_map_pair(s, 1, entry[2], entry[3]);
    end
  endtask

  // all flows up to count spread over the directions at full rate
  task automatic configure_flows(input int count, input int directions);
    for (int f = 0; f < count; f++)
      set_flow(f, f % directions, (f / directions) % CLASSES, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
  endtask

  function automatic void generate_over(int first, int last, int length_min, int length_max);
    gen_flows.delete();
    for (int f = first; f <= last; f++)
      gen_flows.push_back(f);
    gen_position = 0;
    gen_length_min = length_min;
    gen_length_max = length_max;
    gen_on = 1;
  endfunction

  task automatic start_measure();
    measure_cycles = 0;
    measure_enq = 0;
    measure_rel = 0;
    measure_ready = 0;
    measure_ready_idle = 0;
    measuring = 1;
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=workload: every flow backlogged, every credit available, rel_ready high, all 2,048 slots mapped

  task automatic test_workload();
    int value;
    frame_result_t full_frame;
    bit found;
    bring_up();
    configure_flows(num_flows, DIRECTIONS);
    for (int d = 0; d < DIRECTIONS; d++)
      framer_window[d] = 48;

    // prefill, then one enqueue and one release per cycle
    rel_ready_next = 0;
    generate_over(0, num_flows - 1, 4, 20);
    gen_held_limit = 240;
    wait_core(260);
    gen_held_limit = DESCRIPTORS;
    rel_ready_next = 1;
    fork
      begin
        wait_core(300);
        start_measure();
        wait_core(4000);
        measuring = 0;
      end
      begin
        write_full_map(11);
        swap_map();
      end
    join
    if (measure_cycles != 4000)
      fail("measurement window length");
    $display("FIGURE enq_per_kcycle %0d", measure_enq * 1000 / measure_cycles);
    $display("FIGURE rel_per_kcycle %0d", measure_rel * 1000 / measure_cycles);

    // the first full frame on the mapped page
    wait_swap(3);
    found = 0;
    foreach (frame_results[i])
      if (!found && xbar.swap_frames.size() > 0 && frame_results[i].frame >= xbar.swap_frames[0] && frame_results[i].data_slots == SLOTS) begin
        full_frame = frame_results[i];
        found = 1;
      end
    if (!found)
      fail("no fully checked egress frame on the mapped page");
    else
      $display("FIGURE slots_per_frame %0d", full_frame.mapped_matches);
    if (found && full_frame.mapped_slots != DIRECTIONS * SLOTS)
      fail($sformatf("egress frame %0d has %0d connected slots, expected 2048", full_frame.frame, full_frame.mapped_slots));
    for (int d = 0; d < DIRECTIONS; d++)
      reg_expect(conn_count_addr(d), SLOTS, "CONN_COUNT");

    drain(20000);
    check_counters(0, num_flows - 1);
    check_credits("after the workload");
    $display("workload: %0d enqueues, %0d releases, %0d frames checked", enq_transfers, rel_transfers, tdm_frames_checked);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=limits (R4, rule 1): flow 7 overdriven past its limit while the port keeps one enqueue a cycle

  task automatic fill_pool();
    int low_cycles;
    generate_over(0, num_flows - 1, 40, 80);
    gen_held_limit = DESCRIPTORS + 64;
    low_cycles = 0;
    while (low_cycles < 16) begin
      @(ev_core);
      low_cycles = enq_ready ? 0 : low_cycles + 1;
    end
    gen_on = 0;
    wait_core(8);
    $display("limits: the pool filled with %0d descriptors held", queues.held);
    if (queues.held != DESCRIPTORS)
      fail($sformatf("enq_ready stayed low with %0d descriptors held, the pool is %0d", queues.held, DESCRIPTORS));
  endtask

  task automatic test_limits();
    int value;
    int overdriven;
    int invalid;
    longint drops_before;
    bring_up();
    overdriven = 7;
    for (int f = 0; f < num_flows; f++)
      if (f != overdriven)
        set_flow(f, f % 3, 0, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    set_flow(overdriven, 3, 0, 20'hFFFFF, 16'hFFFF, 16, 0);

    // a disabled flow picks nothing, so its drops are exact: 16 held, the rest dropped
    queues.exact[overdriven] = 1;
    gen_flows.delete();
    for (int i = 0; i < 3 * num_flows; i++) begin
      if (i % 4 == 0)
        gen_flows.push_back(overdriven);
      else
        gen_flows.push_back((i * 5 + 1) % num_flows == overdriven ? 0 : (i * 5 + 1) % num_flows);
    end
    gen_length_min = 16;
    gen_length_max = 96;
    gen_held_limit = 400;
    gen_on = 1;
    wait_core(200);
    start_measure();
    wait_core(2000);
    measuring = 0;
    if (measure_enq != measure_cycles)
      fail($sformatf("the enqueue port took %0d transfers in %0d cycles with one flow overdriven", measure_enq, measure_cycles));
    $display("limits: %0d enqueues in %0d cycles, %0d drops reported, flow %0d holds %0d", measure_enq, measure_cycles, drops_seen, overdriven, queues.flow_held_decided(overdriven));
    if (queues.flow_held_decided(overdriven) != 16)
      fail($sformatf("flow %0d holds %0d descriptors at its limit of 16", overdriven, queues.flow_held_decided(overdriven)));

    // enqueues to flows at or above NUM_FLOWS, between the others
    invalid = 0;
    for (int i = 0; i < 6; i++) begin
      enq_script.push_back('{flow: (i % 2 == 0) ? 63 : num_flows, length: 100});
      enq_script.push_back('{flow: 1, length: 64});
      invalid++;
    end
    wait_core(100);

    // released slowly while still overdriven: drops follow the limit within the picks in flight
    queues.exact[overdriven] = 0;
    set_flow_rate(overdriven, 20'h00800, 16'd64);
    set_flow_enable(overdriven, 1);
    wait_core(3000);

    // a lower limit removes nothing, and drops follow until the flow is below it
    set_flow_enable(overdriven, 0);
    wait_core(40);
    queues.exact[overdriven] = 1;
    set_flow_limit(overdriven, 4);
    wait_core(400);

    drops_before = drops_seen;
    set_flow_rate(overdriven, 20'hFFFFF, 16'hFFFF);
    queues.exact[overdriven] = 0;
    set_flow_enable(overdriven, 1);
    drain(20000);

    // Every flow disabled at a limit of 3, offered 0 to 3 packets and then 4 more: exactly 3 held.
    // The first offer is the flow number's count of ones, modulo 4, so flows whose numbers differ in
    // one bit hold different counts while their limits are tested.
    gen_on = 0;
    for (int f = 0; f < num_flows; f++) begin
      set_flow_limit(f, 3);
      set_flow_enable(f, 0);
      queues.exact[f] = 1;
    end
    for (int f = 0; f < num_flows; f++)
      for (int i = 0; i < $countones(f) % 4; i++)
        enq_script.push_back('{flow: f, length: 64 + f});
    for (int i = 0; i < 4; i++)
      for (int f = 0; f < num_flows; f++)
        enq_script.push_back('{flow: f, length: 64 + f});
    while (enq_script.size() > 0 || enq_have)
      @(ev_core);
    wait_core(8);
    for (int f = 0; f < num_flows; f++)
      if (queues.flow_held_decided(f) != 3)
        fail($sformatf("flow %0d holds %0d descriptors at a limit of 3", f, queues.flow_held_decided(f)));

    // the pool of 512: enq_ready falls exactly when every descriptor is held, twice around a drain
    for (int f = 0; f < num_flows; f++) begin
      set_flow_limit(f, DESCRIPTORS);
      queues.exact[f] = 0;
    end
    for (int round = 0; round < 2; round++) begin
      fill_pool();
      for (int f = 0; f < num_flows; f++)
        set_flow_enable(f, 1);
      drain(20000);
      for (int f = 0; f < num_flows; f++)
        set_flow_enable(f, 0);
    end
    for (int f = 0; f < num_flows; f++)
      set_flow_enable(f, 1);
    if (queues.drop_pkts[overdriven] == 0)
      fail("no drop counted for the overdriven flow");
    check_counters(0, num_flows - 1);

    // every flow has dropped at its limit of 3, and a cleared drop counter reads 0
    for (int f = 0; f < num_flows; f++)
      reg_write(counter_addr(f, 2), 0);
    for (int f = 0; f < num_flows; f++)
      reg_expect(counter_addr(f, 2), 0, "DROP_PKTS after its clear");
    reg_read(REG_DROP_INVALID, value);
    queues.check_counter("DROP_INVALID", 0, value);
    if (queues.drop_invalid != invalid)
      fail($sformatf("%0d enqueues to invalid flows, %0d reported", invalid, queues.drop_invalid));
    $display("limits: %0d drops on flow %0d, %0d to invalid flows", queues.drop_pkts[overdriven], overdriven, queues.drop_invalid);
    reg_write(REG_DROP_INVALID, 0);
    reg_expect(REG_DROP_INVALID, 0, "DROP_INVALID after its clear");
    if (drops_seen != queues.dropped_total)
      fail($sformatf("%0d drops reported on enq_drop, %0d expected", drops_seen, queues.dropped_total));
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=tdm_edges (R8): slot 511 to slot 0 and slot 0 to slot 511 on every direction; misaligned fsync

  task automatic test_tdm_edges();
    int value;
    longint checked_before;
    int swaps_before;
    longint swap_wait_from;
    bit [15:0] entry [DIRECTIONS];
    longint first;
    int edge_matches;
    bring_up();

    // slot 0 from slot 511 and slot 511 from slot 0, crossing directions; slots 1 and 510 likewise
    for (int d = 0; d < DIRECTIONS; d++)
      entry[d] = connected((d + 1) % 4, 511);
    write_map_pair(0, 0, entry[0], entry[1]);
    write_map_pair(0, 1, entry[2], entry[3]);
    for (int d = 0; d < DIRECTIONS; d++)
      entry[d] = connected((d + 3) % 4, 0);
    write_map_pair(511, 0, entry[0], entry[1]);
    write_map_pair(511, 1, entry[2], entry[3]);
    for (int d = 0; d < DIRECTIONS; d++)
      entry[d] = connected(d, 510);
    write_map_pair(1, 0, entry[0], entry[1]);
    write_map_pair(1, 1, entry[2], entry[3]);
    for (int d = 0; d < DIRECTIONS; d++)
      entry[d] = connected(3 - d, 1);
    write_map_pair(510, 0, entry[0], entry[1]);
    write_map_pair(510, 1, entry[2], entry[3]);
    write_sparse_map(5, 2, 9);
    write_sparse_map(6, 502, 509);

    swap_map();
    wait_swap(3);
    first = xbar.swap_frames[0];

    // A second swap, which counts page A while page B is live, runs beside the frame checks below. Page A
    // is the copy of page B with egress slots 20 to 99 connected for the quarter resets at the end.
    for (int s = 20; s < 100; s++) begin
      for (int d = 0; d < DIRECTIONS; d++)
        entry[d] = connected((s + d) % 4, (s * 7 + d * 61) % 250);
      write_map_pair(s, 0, entry[0], entry[1]);
      write_map_pair(s, 1, entry[2], entry[3]);
    end
    swaps_before = xbar.swap_frames.size();
    swap_map();
    wait_frames(1);
    wait_position(20);

    // every frame from the swap on carried the edge connections
    edge_matches = 0;
    foreach (frame_results[i])
      if (frame_results[i].frame >= first) begin
        if (frame_results[i].data_slots != SLOTS)
          fail($sformatf("egress frame %0d was not fully checked", frame_results[i].frame));
        if (frame_results[i].mapped_matches != frame_results[i].mapped_slots)
          fail($sformatf("egress frame %0d: %0d of %0d connected slots carried their byte", frame_results[i].frame, frame_results[i].mapped_matches, frame_results[i].mapped_slots));
        edge_matches++;
      end
    if (edge_matches < 2)
      fail($sformatf("only %0d egress frames checked on the edge map", edge_matches));
    $display("tdm_edges: %0d frames with slot 511 to 0 and 0 to 511 on every direction", edge_matches);

    // misaligned fsync of direction 2, and of direction 0 with direction 1 as reference
    reg_write(REG_STATUS, 32'hF);
    reg_read(REG_STATUS, value);
    if ((value & 32'hF) != 0)
      fail($sformatf("STATUS misaligned bits 0x%0h after clearing", value & 32'hF));
    if (frame_position > 1100)
      wait_position(10);
    fsync_position[2] = 1234;
    wait_position(1300);
    fsync_position[2] = 0;
    reg_read(REG_STATUS, value);
    if ((value & 32'hF) != 32'h4)
      fail($sformatf("STATUS misaligned bits 0x%0h after a misaligned fsync on direction 2, expected 0x4", value & 32'hF));
    reg_write(REG_STATUS, 32'h4);
    reg_read(REG_STATUS, value);
    if ((value & 32'hF) != 0)
      fail($sformatf("STATUS misaligned bits 0x%0h after write-1-to-clear", value & 32'hF));
    reg_write(REG_TDM_CTRL, 1);
    reg_expect(REG_TDM_CTRL, 1, "TDM_CTRL");
    wait_position(1500);
    fsync_position[0] = 2000;
    wait_position(2100);
    fsync_position[0] = 0;
    reg_read(REG_STATUS, value);
    if ((value & 32'hF) != 32'h1)
      fail($sformatf("STATUS misaligned bits 0x%0h after a misaligned fsync on direction 0 with reference 1, expected 0x1", value & 32'hF));
    reg_write(REG_TDM_CTRL, 0);
    reg_write(REG_STATUS, 32'hF);
    wait_frames(1);
    wait_position(20);
    reg_read(REG_STATUS, value);
    if ((value & 32'hF) != 0)
      fail($sformatf("STATUS misaligned bits 0x%0h with every fsync aligned", value & 32'hF));

    // Quarter resets in mid frame: T restarts from 0 and the slot windows follow it until the next
    // fsync, and egress slots 20 to 99 read sources among the first 250 slots of that ingress frame. The two
    // pulses differ by one period, so a window phase that a reset left behind shows in one of them.
    swap_wait_from = frame_number;
    while (xbar.swap_frames.size() == swaps_before && frame_number - swap_wait_from < 3)
      @(ev_quarter);
    if (xbar.swap_frames.size() == swaps_before)
      fail("no egress frame used page A again after the second swap");
    for (int d = 0; d < DIRECTIONS; d++)
      reg_expect(conn_count_addr(d), xbar.conn_count(d), "CONN_COUNT after a swap back to page A");
    for (int pulse = 0; pulse < 2; pulse++) begin
      checked_before = partial_checked;
      quarter_reset_pulse(0, 3 + pulse, 1, 600 + 37 * pulse);
      wait_frames(1);
      wait_position(EGRESS_DELAY + 5 * 100 + 10);
      $display("tdm_edges: quarter reset of %0d periods, %0d egress bytes checked from the ingress frame after it", 3 + pulse, partial_checked - checked_before);
      if (partial_checked - checked_before < 200)
        fail($sformatf("only %0d egress bytes checked from the ingress frame after a quarter reset", partial_checked - checked_before));
    end
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=swap (R13, rule 2): capacity follows the new count in the swap frame; a map write while the
  // swap is pending restarts the count, and the swap waits for it

  task automatic test_swap();
    int value;
    longint request_frame;
    longint swap_frame;
    longint old_credit;
    longint new_credit;
    longint tolerance;
    bit [15:0] late;
    int conn0;
    longint stopped_from;
    bring_up();
    for (int f = 20; f < 24; f++)
      set_flow(f, 1, 0, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    reg_write(port_capacity_addr(1), 20000);
    framer_window[1] = 48;

    // direction 1 fully connected, direction 0 in part
    for (int s = 0; s < SLOTS; s++)
      write_map_pair(s, 0, (s % 3 == 0) ? connected(2, (s * 7) % SLOTS) : 16'h0055, connected((s >> 1) & 3, (s * 5 + 3) % SLOTS));
    generate_over(20, 23, 16, 16);
    gen_held_limit = 200;
    wait_frames(1);

    // request early in a frame; the count is done long before the wrap
    wait_position(200);
    request_frame = frame_number;
    swap_map();
    do
      reg_read(REG_STATUS, value);
    while ((value & 32'h300) != 32'h100 && frame_position < 2000);
    if ((value & 32'h300) != 32'h100)
      fail($sformatf("STATUS 0x%08h: the count did not finish before the wrap", value));
    reg_expect(REG_XBAR_CTRL, 1, "XBAR_CTRL while the swap is pending");

    // a second request and a write of 0 while pending change nothing
    reg_write(REG_XBAR_CTRL, 1);
    reg_write(REG_XBAR_CTRL, 0);
    reg_read(REG_STATUS, value);
    if ((value & 32'h300) != 32'h100)
      fail($sformatf("STATUS 0x%08h after a second request and a write of 0 while pending", value));

    // a write while pending, too late for a new count before this wrap
    wait_position(2330);
    late = connected(3, 77);
    reg_write(map_addr(5, 0), {connected((5 >> 1) & 3, 28), late});
    if (frame_number != request_frame)
      fail("the late map write was not answered inside the request frame");

    // no access until the swap, which must wait one frame for the restarted count
    wait_swap(4);
    swap_frame = xbar.swap_frames[0];
    if (swap_frame != request_frame + 2)
      fail($sformatf("swap took effect in egress frame %0d, expected %0d (request in %0d, count restarted)", swap_frame, request_frame + 2, request_frame));
    wait_copy_done();
    reg_expect(conn_count_addr(1), SLOTS, "CONN_COUNT[1]");
    conn0 = xbar.conn_count(0);
    reg_expect(conn_count_addr(0), conn0, "CONN_COUNT[0]");
    reg_read(REG_STATUS, value);
    if (value[11] != 1)
      fail("STATUS shows page A active after the swap");
    reg_expect(map_addr(5, 0), {connected((5 >> 1) & 3, 28), late}, "MAP[5] pair 0 after the copy");
    reg_expect(map_addr(300, 0), {xbar.active[300 * 4 + 1], xbar.active[300 * 4]}, "MAP[300] pair 0 after the copy");

    // 16-bit lanes of the shadow page
    reg_write(map_addr(9, 1), 32'h1234_8001, 4'b0011);
    reg_write(map_addr(9, 1), 32'h80FE_5678, 4'b1100);
    reg_expect(map_addr(9, 1), 32'h80FE_8001, "MAP[9] pair 1 after lane writes");

    // A capacity below the connected slots gives no credit. It is written after the tick that credits the
    // frame after the swap, so that frame keeps its credit, and the next tick stops the direction.
    reg_write(port_capacity_addr(1), 300);

    // capacity of direction 1 per frame tick; from the frame after the request on, every frame starts
    // with the direction backlogged and its credit spent
    wait_frames(1);
    wait_position(100);
    old_credit = 20000;
    new_credit = 20000 - SLOTS;
    tolerance = (1 + IN_FLIGHT) * 16 + 16;
    for (longint k = request_frame + 1; k <= swap_frame + 1; k++) begin
      $display("swap: frame %0d, direction 1 released %0d bytes", k, window_log[1][k]);
      if (k < swap_frame && (window_log[1][k] > old_credit + tolerance || window_log[1][k] < old_credit - tolerance))
        fail($sformatf("frame %0d before the swap: %0d bytes, capacity %0d", k, window_log[1][k], old_credit));
      if (k >= swap_frame && (window_log[1][k] > new_credit + tolerance || window_log[1][k] < new_credit - tolerance))
        fail($sformatf("frame %0d on the new page: %0d bytes, capacity less 512 connected slots is %0d", k, window_log[1][k], new_credit));
    end

    // The backlogged direction stops once its bucket is spent. The mirror holds 512 from here, since the
    // model counts capacity less slots without a floor.
    capacity.capacity[1] = SLOTS;
    stopped_from = dir_releases[1];
    wait_position(1280);
    $display("swap: direction 1 released %0d packets in half a frame at a capacity of 300 bytes with 512 slots connected", dir_releases[1] - stopped_from);
    if (dir_releases[1] != stopped_from)
      fail($sformatf("direction 1 released %0d packets in half a frame with its capacity below its connected slots", dir_releases[1] - stopped_from));

    // written in mid frame, so that the design's frame tick and the scoreboard's agree on the credit
    reg_write(port_capacity_addr(1), 20000);
    drain(40000);
    check_counters(20, 23);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=credits (R3, rule 5): core and quarter resets with credits in flight

  task automatic measure_direction_rates(output longint counts [DIRECTIONS]);
    longint start [DIRECTIONS];
    for (int d = 0; d < DIRECTIONS; d++)
      start[d] = dir_releases[d];
    wait_core(4000);
    for (int d = 0; d < DIRECTIONS; d++)
      counts[d] = dir_releases[d] - start[d];
  endtask

  task automatic test_credits();
    int value;
    longint rates_before [DIRECTIONS];
    longint rates_after [DIRECTIONS];
    bring_up();
    configure_flows(16, DIRECTIONS);
    for (int d = 0; d < DIRECTIONS; d++) begin
      framer_window[d] = 8;
      framer_drain_every[d] = 2 + d;
    end
    generate_over(0, 15, 16, 48);
    gen_held_limit = 300;
    wait_frames(1);
    wait_position(100);
    measure_direction_rates(rates_before);

    // core reset: the queues and picks in flight are lost, the credits stay. The FIFO is full when the
    // pin falls, and rel_ready is high again so that a descriptor leaves on the edge where the core
    // domain enters reset, and that release spends its credit.
    rel_ready_next = 0;
    wait_core(12);
    wait_phase(1);
    rst_core_n = 0;
    rel_ready_next = 1;
    while (!in_reset[CORE])
      @(ev_core);
    if (last_release_edge != edge_count)
      fail("no release on the edge where the core domain entered reset");
    wait_core(2);
    rst_core_n = 1;
    while (in_reset[CORE])
      @(ev_core);
    configure_flows(16, DIRECTIONS);
    check_credits("after a core reset");

    // the framer's credits pace each direction as before; a core reset leaves the capacity buckets
    // at 0, so the rate is measured after a frame tick
    wait_frames(1);
    wait_position(100);
    measure_direction_rates(rates_after);
    for (int d = 0; d < DIRECTIONS; d++) begin
      $display("credits: direction %0d released %0d packets in 4000 cycles before the core reset, %0d after", d, rates_before[d], rates_after[d]);
      if (rates_before[d] < 4000 / (16 * framer_drain_every[d]))
        fail($sformatf("direction %0d released %0d packets in 4000 cycles on a window of 8 credits", d, rates_before[d]));
      if (rates_after[d] < rates_before[d] - rates_before[d] / 20 - 4)
        fail($sformatf("direction %0d released %0d packets after the core reset, %0d before", d, rates_after[d], rates_before[d]));
    end

    // quarter reset with picks in flight and grants held back: the counters go negative
    rel_ready_next = 0;
    wait_core(12);
    for (int d = 0; d < DIRECTIONS; d++)
      framer_return[d] = 0;
    quarter_reset_pulse(2, 10, 1);
    wait_core(40);
    for (int d = 0; d < DIRECTIONS; d++) begin
      reg_read(credits_addr(d), value);
      if (longint'(value) != credits.balance(d))
        fail($sformatf("CREDITS[%0d] reads %0d after a quarter reset, the framer holds %0d", d, value, credits.balance(d)));
      if (credits.balance(d) > 0)
        fail($sformatf("direction %0d: credits %0d after a quarter reset with no grants", d, credits.balance(d)));
    end
    $display("credits: after the quarter reset %0d %0d %0d %0d", credits.balance(0), credits.balance(1), credits.balance(2), credits.balance(3));
    if (credits.balance(0) + credits.balance(1) + credits.balance(2) + credits.balance(3) >= 0)
      fail("no descriptor picked before the quarter reset left after it");
    for (int d = 0; d < DIRECTIONS; d++)
      framer_return[d] = 1;
    wait_core(2000);
    check_credits("after a quarter reset");

    // a minimum quarter reset whose framer grants arrive in the first cycle after it
    quarter_reset_pulse(3, 2, 1);
    wait_core(1000);
    check_credits("after a short quarter reset");
    drain(40000);
    check_counters(0, 15);
  endtask

  // rst_quarter_n low for the given quarter periods; no release on the core edge after the domain
  // enters reset, since whether that release is charged before or after the clear is not specified
  task automatic quarter_reset_pulse(input int phase, input int periods, input bit ready_after, input int position = -1);
    if (position >= 0)
      wait_position(position);
    else
      wait_phase(phase);
    rst_quarter_n = 0;
    rel_ready_next = 0;
    while (!in_reset[QUARTER])
      @(ev_core);
    @(ev_core);
    rel_ready_next = ready_after;
    repeat (periods > 2 ? periods - 2 : 0)
      @(ev_quarter);
    wait_phase((phase + 1) % 4);
    rst_quarter_n = 1;
    while (!port_ready(QUARTER))
      @(ev_core);
  endtask

  // a core reset that enters on the edge that raises enq_drop for an invalid flow's enqueue
  task automatic core_reset_after_drop();
    enq_script.push_back('{flow: 63, length: 10});
    while (!(enq_fire && enq_flow == 63))
      @(ev_core);
    wait_core(2);
    rst_core_n = 0;
    wait_core(4);
    rst_core_n = 1;
    while (in_reset[CORE])
      @(ev_core);
    configure_flows(16, DIRECTIONS);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=quarter_credits (rule 5): a pick is in flight until the core edge after its descriptor leaves
  // the release port, so the transfers on the edge where the quarter domain enters reset and on the
  // edge after it still end their picks, and repeated quarter resets leave no pick counted in flight

  localparam int QUARTER_DIRECTION = 1;
  localparam int QUARTER_FLOW = 5;
  localparam int QUARTER_BUFFERS = 12;
  localparam int QUARTER_RESETS = 3;

  task automatic expect_quarter_credits(input int expected, input string when);
    int value;
    reg_read(credits_addr(QUARTER_DIRECTION), value);
    if (value != expected || longint'(value) != credits.balance(QUARTER_DIRECTION))
      fail($sformatf("%s: CREDITS[%0d] reads %0d, expected %0d (the framer holds %0d outstanding)", when, QUARTER_DIRECTION, value, expected, credits.balance(QUARTER_DIRECTION)));
  endtask

  // Six picked descriptors wait in the release FIFO when rst_quarter_n falls right after the quarter
  // edge Q0, and rel_ready rises in the next core cycle. The domain enters reset on Q0 + 8, and a
  // descriptor leaves on every core edge up to the one after the entry.
  task automatic quarter_credits_round(input int round);
    longint first_edge;
    longint first_tick;
    longint entry;
    bit left [longint];
    rel_ready_next = 0;
    for (int i = 0; i < QUARTER_BUFFERS; i++)
      enq_script.push_back('{flow: QUARTER_FLOW, length: 64});
    while (enq_script.size() > 0 || enq_have)
      @(ev_core);
    wait_core(16);
    if (!rel_valid)
      fail($sformatf("reset %0d: no descriptor offered with rel_ready low", round));

    @(ev_quarter);
    first_edge = edge_count;
    first_tick = quarter_ticks;
    rst_quarter_n = 0;
    rel_ready_next = 1;
    while (!in_reset[QUARTER]) begin
      @(ev_core);
      if (rel_fire)
        left[edge_count + 1] = 1;
    end
    entry = entry_edge[QUARTER];
    if (entry != first_edge + 8)
      fail($sformatf("reset %0d: quarter domain entered reset %0d core edges after Q0", round, entry - first_edge));
    for (longint e = first_edge + 2; e <= entry + 1; e++)
      if (!left.exists(e))
        fail($sformatf("reset %0d: no transfer on core edge Q0 + %0d (entry at Q0 + %0d)", round, e - first_edge, entry - first_edge));

    while (quarter_ticks < first_tick + 6)
      @(ev_quarter);
    rst_quarter_n = 1;
    while (!port_ready(QUARTER))
      @(ev_core);
    wait_quiet(48, 4000);
    if (queues.outstanding() > 0 || rel_valid)
      fail($sformatf("reset %0d: %0d descriptors still queued or offered", round, queues.outstanding()));
    expect_quarter_credits(QUARTER_BUFFERS, $sformatf("after quarter reset %0d", round));
  endtask

  task automatic test_quarter_credits();
    longint start;
    longint released;
    int value;
    for (int d = 0; d < DIRECTIONS; d++) begin
      framer_window[d] = QUARTER_BUFFERS;
      framer_drain_every[d] = 1;
      framer_return[d] = 1;
    end
    bring_up();
    reg_write(port_capacity_addr(QUARTER_DIRECTION), 16'hFFFF);
    set_flow(QUARTER_FLOW, QUARTER_DIRECTION, 0, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    wait_frames(1);
    expect_quarter_credits(QUARTER_BUFFERS, "before the quarter resets");

    for (int round = 1; round <= QUARTER_RESETS; round++)
      quarter_credits_round(round);

    // no more credits: the 12 held pass and no pick is left in flight to block one of them
    framer_return[QUARTER_DIRECTION] = 0;
    wait_core(16);
    start = flow_releases[QUARTER_FLOW];
    for (int i = 0; i < 16; i++)
      enq_script.push_back('{flow: QUARTER_FLOW, length: 64});
    while (enq_script.size() > 0 || enq_have)
      @(ev_core);
    wait_quiet(64, 4000);
    released = flow_releases[QUARTER_FLOW] - start;
    reg_read(credits_addr(QUARTER_DIRECTION), value);
    $display("quarter_credits: %0d of 16 packets released on %0d credits after %0d quarter resets, CREDITS[%0d] reads %0d", released, QUARTER_BUFFERS, QUARTER_RESETS, QUARTER_DIRECTION, value);
    if (released != QUARTER_BUFFERS)
      fail($sformatf("%0d packets released on %0d credits after %0d quarter resets", released, QUARTER_BUFFERS, QUARTER_RESETS));
    if (value != 0 || longint'(value) != credits.balance(QUARTER_DIRECTION))
      fail($sformatf("CREDITS[%0d] reads %0d after its credits were spent, the framer holds %0d outstanding", QUARTER_DIRECTION, value, credits.balance(QUARTER_DIRECTION)));

    framer_return[QUARTER_DIRECTION] = 1;
    drain(4000);
    check_counters(QUARTER_FLOW, QUARTER_FLOW);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=resets (R6): each domain's reset alone in mid-traffic, at each phase, with an access in the
  // first cycle after it

  task automatic core_reset_case(input int phase, input bit long_pulse);
    int resp;
    int value;
    longint fire_before;
    gen_on = 1;
    wait_phase(phase);
    rst_core_n = 0;
    if (long_pulse) begin
      while (!in_reset[CORE])
        @(ev_core);
      axi_access(1, flow_addr(1, 0), 32'h1234, 4'hF, resp, value);
      if (resp != RESP_SLVERR)
        fail($sformatf("write to FLOW_RATE[1] in a core reset returned %0d, expected SLVERR", resp));
      axi_access(0, counter_addr(0, 0), 0, 4'h0, resp, value);
      if (resp != RESP_SLVERR)
        fail($sformatf("read of REL_PKTS[0] in a core reset returned %0d, expected SLVERR", resp));
      reg_read(REG_STATUS, value);
      if (!value[16])
        fail("STATUS bit 16 clear in a core reset");
      wait_phase((phase + 2) % 4);
    end else begin
      wait_core(2);
    end
    rst_core_n = 1;

    // the enqueue held valid through the reset goes on the first edge after it
    while (in_reset[CORE])
      @(ev_core);
    fire_before = enq_transfers;
    wait_core(2);
    if (enq_transfers == fire_before)
      fail("the enqueue held through a core reset was not taken in the first cycle after it");
    do
      reg_read(REG_STATUS, value);
    while (value[16]);
    reg_expect(flow_addr(1, 0), 0, "FLOW_RATE[1] after a core reset");
    configure_flows(16, DIRECTIONS);
  endtask

  // A core register read whose request meets the end of a core reset, with the reset's end swept over
  // nine core cycles. Each read returns the register's reset value or SLVERR. At one offset the counters'
  // address flops leave reset on the edge before the request, two edges before the read stage takes them,
  // which is the least time that the constraints give that path.
  task automatic core_reset_read_sweep();
    int resp;
    int value;
    int answered = 0;
    int refused = 0;
    for (int offset = 0; offset < 9; offset++) begin
      while (axi_busy || axi_queue.size() > 0)
        @(ev_half);
      rst_core_n = 0;
      while (!in_reset[CORE])
        @(ev_core);
      wait_core(2);
      fork
        axi_access(0, quantum_addr(2, 5), 0, 4'h0, resp, value);
        begin
          while (!axi_busy)
            @(ev_core);
          wait_core(offset);
          rst_core_n = 1;
        end
      join
      if (resp == RESP_OKAY && value == 1536)
        answered++;
      else if (resp == RESP_SLVERR && value == 0)
        refused++;
      else
        fail($sformatf("QUANTUM[2][5] read at the end of a core reset (offset %0d) returned 0x%08h with response %0d", offset, value, resp));
      while (in_reset[CORE])
        @(ev_core);
    end
    if (answered == 0 || refused == 0)
      fail($sformatf("reads at the end of a core reset: %0d answered and %0d refused, the sweep missed the edge", answered, refused));
    $display("resets: %0d reads at the end of a core reset answered, %0d refused", answered, refused);
    configure_flows(16, DIRECTIONS);
  endtask

  task automatic half_reset_case(input int phase, input bit long_pulse);
    int resp;
    int value;
    longint exit_at;
    while (axi_busy || axi_queue.size() > 0)
      @(ev_half);
    wait_phase(phase);
    rst_half_n = 0;
    while (!in_reset[HALF])
      @(ev_core);

    // a read offered during the reset is taken in the first cycle after it
    fork
      begin
        axi_access(0, REG_ID, 0, 4'h0, resp, value);
      end
      begin
        wait_core(long_pulse ? 12 : 2);
        wait_phase((phase + 3) % 4);
        rst_half_n = 1;
        while (in_reset[HALF])
          @(ev_core);
        exit_at = edge_count;
      end
    join
    if (resp != RESP_OKAY || value != 32'h42574D01)
      fail($sformatf("ID read held through a half reset returned 0x%08h with response %0d", value, resp));
    if (axi_last_accept > exit_at + 4)
      fail($sformatf("read held through a half reset was taken %0d core cycles after the reset", axi_last_accept - exit_at));

    // map accesses wait for the clear of both pages
    reg_write(map_addr(100 + phase, 0), {connected(1, 200), 16'h0042});
    reg_expect(map_addr(100 + phase, 0), {connected(1, 200), 16'h0042}, "MAP entry written after a half reset");
    reg_expect(map_addr(100 + phase + 1, 0), 32'h00FF00FF, "MAP entry after a half reset");
    reg_expect(REG_TDM_CTRL, 0, "TDM_CTRL after a half reset");
    reg_read(REG_STATUS, value);
    if ((value & 32'hF00) != 0)
      fail($sformatf("STATUS 0x%08h after a half reset: swap, count, copy or page B", value));
    for (int d = 0; d < DIRECTIONS; d++)
      reg_expect(conn_count_addr(d), 0, "CONN_COUNT after a half reset");

    // the core domain keeps its configuration
    reg_expect(flow_addr(phase, 0), 20'hFFFFF, "FLOW_RATE after a half reset");
    reg_expect(flow_addr(phase, 2), (DESCRIPTORS << 16) | (((phase / DIRECTIONS) % CLASSES) << 8) | ((phase % DIRECTIONS) << 4) | 1, "FLOW_CTRL after a half reset");
  endtask

  task automatic quarter_reset_case(input int phase, input bit long_pulse);
    int value;
    fork
      quarter_reset_pulse(phase, long_pulse ? 12 : 2, 1);
      begin
        while (!in_reset[QUARTER])
          @(ev_core);
        if (long_pulse) begin
          reg_read(REG_STATUS, value);
          if (!value[17])
            fail("STATUS bit 17 clear in a quarter reset");
        end
      end
    join
    wait_core(400);
  endtask

  task automatic test_resets();
    int value;
    longint frames_before;
    int swaps_before;
    longint swap_wait_from;
    bring_up();
    configure_flows(16, DIRECTIONS);
    write_sparse_map(3, 0, 63);
    generate_over(0, 15, 16, 300);
    gen_held_limit = 256;

    // the core resets keep the crossbar, so they run while the swap waits for its frame
    swaps_before = xbar.swap_frames.size();
    swap_map();
    for (int phase = 0; phase < 4; phase++) begin
      core_reset_case(phase, phase < 2);
      wait_core(300);
    end
    swap_wait_from = frame_number;
    while (xbar.swap_frames.size() == swaps_before && frame_number - swap_wait_from < 3)
      @(ev_quarter);
    if (xbar.swap_frames.size() == swaps_before)
      fail("no egress frame used the new map page after the core resets");
    for (int phase = 0; phase < 4; phase++) begin
      half_reset_case(phase, phase >= 2);
      wait_core(300);
      quarter_reset_case(phase, phase % 2 == 0);
    end

    // resets that enter on the edge that raises an egress frame sync, and one that raises enq_drop
    quarter_reset_pulse(1, 3, 1, EGRESS_DELAY - 2);
    wait_core(400);
    core_reset_after_drop();
    core_reset_read_sweep();
    check_credits("after the resets");

    // after the last resets the map is idle everywhere, so a new page gives full frames again
    write_sparse_map(4, 0, 31);
    swap_map();
    wait_swap(3);
    frames_before = frame_number;
    while (!full_frame_since(xbar.swap_frames[xbar.swap_frames.size() - 1]) && frame_number - frames_before < 3)
      @(ev_quarter);
    if (!full_frame_since(xbar.swap_frames[xbar.swap_frames.size() - 1]))
      fail("no fully checked egress frame on the new page after the resets");
    drain(40000);
    check_counters(0, 15);
    $display("resets: %0d core resets, %0d full egress frames checked", core_resets, tdm_frames_full);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=sync_phase (R5): div_sync in each of the four phases in mid-traffic

  bit axi_background = 1'b0;
  longint background_reads = 0;

  task automatic background_reads_loop();
    int value;
    while (axi_background) begin
      reg_read(REG_ID, value);
      if (value != 32'h42574D01)
        fail($sformatf("ID reads 0x%08h during a resync", value));
      reg_read(flow_addr(2, 1), value);
      if (value != 16'hFFFF)
        fail($sformatf("FLOW_BURST[2] reads 0x%08h during a resync", value));
      background_reads++;
    end
  endtask

  task automatic test_sync_phase();
    longint frames_before;
    int resyncs_before;
    int phases [4] = '{1, 2, 3, 0};
    bring_up();
    configure_flows(16, DIRECTIONS);
    write_sparse_map(8, 0, 127);
    swap_map();
    generate_over(0, 15, 16, 200);
    gen_held_limit = 256;
    wait_swap(3);
    frames_before = tdm_frames_full;
    resyncs_before = resyncs;
    axi_background = 1;
    fork
      background_reads_loop();
    join_none
    for (int i = 0; i < 4; i++) begin
      wait_core(1500 + 97 * i);
      sync_every_frame = 0;
      sync_at = quarter_next + 3 + phases[i];
      wait_core(40);
      $display("sync_phase: div_sync on edge %0d, %0d resyncs, %0d core cycles of stretch so far", sync_at, resyncs, stretch_total);
    end
    sync_every_frame = 1;
    wait_frames(2);
    wait_position(20);
    axi_background = 0;
    wait_core(200);
    if (resyncs - resyncs_before != 3)
      fail($sformatf("%0d resyncs for three syncs out of phase", resyncs - resyncs_before));
    if (tdm_frames_full < frames_before + 2)
      fail("TDM traffic did not carry on through the resyncs");
    if (background_reads < 10)
      fail("AXI traffic did not carry on through the resyncs");
    drain(40000);
    check_counters(0, 15);
    check_credits("after the resyncs");
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=stamp (R7): sojourn of several frames read back
  //
  // Saturation is not simulated. MAX_SOJOURN saturates at 65,535 frame ticks, 8.2 s or 671 million
  // core cycles, and the 23-bit stamp wraps after 1,048.6 s. We rely on the specification's range
  // for both, and this run shows the counter's unit and the subtraction across frame ticks.

  task automatic test_stamp();
    int value;
    bring_up();
    set_flow(5, 2, 0, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    for (int f = 0; f < num_flows; f++)
      if (f != 5)
        set_flow(f, f % DIRECTIONS, 0, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 0);

    // every other flow holds packets, disabled, for three frame ticks
    wait_position(1280);
    for (int f = 0; f < num_flows; f++)
      if (f != 5)
        enq_script.push_back('{flow: f, length: 100 + f});
    for (int i = 0; i < 3; i++) begin
      enq_script.push_back('{flow: 6, length: 200 + i});
      enq_script.push_back('{flow: 5, length: 60 + i});
    end
    wait_frames(3);
    wait_position(1280);
    for (int f = 0; f < num_flows; f++)
      if (f != 5)
        set_flow_enable(f, 1);
    drain(4000);
    reg_read(counter_addr(6, 3), value);
    if (value != 3)
      fail($sformatf("MAX_SOJOURN[6] reads %0d after three frames held", value));
    check_counters(0, num_flows - 1);

    // a clear leaves 0, and the next release sets the counter again
    for (int f = 0; f < num_flows; f++)
      reg_write(counter_addr(f, 3), 0);
    for (int f = 0; f < num_flows; f++) begin
      reg_read(counter_addr(f, 3), value);
      queues.check_counter("MAX_SOJOURN", f, longint'(unsigned'(value)));
    end
    for (int f = 0; f < num_flows; f++)
      enq_script.push_back('{flow: f, length: 50});
    drain(4000);
    check_counters(0, num_flows - 1);
    $display("stamp: sojourn of 3 frames read back on %0d flows; saturation at 65,535 ticks (8.2 s) is not simulated", num_flows - 1);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=rates (R9, rule 4): token bucket bound with maximum-length packets, capacity saturation after
  // idle frames, DWRR shares

  task automatic test_rates();
    int value;
    longint start_edge;
    longint expected;
    longint total;
    longint share;
    longint first_frame;
    longint capacity3;
    longint quanta [3] = '{1536, 4608, 3072};
    longint shaped_start;
    int shaped [$];
    bring_up();

    // token buckets with maximum-length packets
    set_flow(8, 0, 0, 20'h40000, 40000, DESCRIPTORS, 1);
    set_flow(9, 2, 0, 20'h20000, 0, DESCRIPTORS, 1);
    for (int i = 0; i < 12; i++) begin
      enq_script.push_back('{flow: 8, length: MAX_LENGTH});
      enq_script.push_back('{flow: 9, length: MAX_LENGTH});
    end

    // DWRR on direction 1: classes 0, 1 and 2 with quanta in 1 : 3 : 2
    reg_write(quantum_addr(1, 0), quanta[0]);
    reg_write(quantum_addr(1, 1), quanta[1]);
    reg_write(quantum_addr(1, 2), quanta[2]);
    set_flow(16, 1, 0, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    set_flow(17, 1, 1, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    set_flow(18, 1, 2, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    set_flow(19, 1, 1, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    framer_window[1] = 48;

    // capacity of direction 3: idle for two frame ticks, then backlogged
    capacity3 = 3000;
    reg_write(port_capacity_addr(3), capacity3);
    set_flow(12, 3, 0, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);

    // every other flow shaped at 1/16 byte a cycle with a burst of one packet on direction 2, so each
    // bucket is held to its rate from above and below
    shaped.delete();
    for (int f = 0; f < num_flows; f++)
      if (!(f inside {8, 9, 12, 16, 17, 18, 19})) begin
        shaped.push_back(f);
        set_flow(f, 2, 3, 20'h01000, 64, DESCRIPTORS, 1);
        gen_own_cap[f] = 2;
      end

    start_edge = edge_count;
    gen_flows.delete();
    gen_flows = '{16, 17, 18, 19};
    gen_length_min = 64;
    gen_length_max = 64;
    gen_flow_cap = 24;
    gen_held_limit = 400;
    gen_on = 1;
    for (int d = 0; d < CLASSES; d++)
      class_bytes[1][d] = 0;
    wait_frames(2);
    wait_position(1000);
    first_frame = frame_number;
    gen_flows = '{16, 17, 18, 19, 12};
    foreach (shaped[i])
      gen_flows.push_back(shaped[i]);
    shaped_start = edge_count;
    wait_frames(2);
    wait_position(200);

    // rule 4: one frame's credit after idle frames, then one frame's credit each frame
    $display("rates: direction 3 released %0d and %0d bytes in its first two frames at %0d a frame", window_log[3][first_frame], window_log[3][first_frame + 1], capacity3);
    if (window_log[3][first_frame] > capacity3 + (1 + IN_FLIGHT) * 64 + 64)
      fail($sformatf("direction 3 released %0d bytes after idle frames, its bucket saturates at %0d", window_log[3][first_frame], capacity3));
    if (window_log[3][first_frame] < capacity3 - 64)
      fail($sformatf("direction 3 released %0d bytes after idle frames, expected its %0d saturated credit", window_log[3][first_frame], capacity3));
    if (window_log[3][first_frame + 1] > capacity3 + (1 + IN_FLIGHT) * 64 + 64 || window_log[3][first_frame + 1] < capacity3 - (1 + IN_FLIGHT) * 64 - 64)
      fail($sformatf("direction 3 released %0d bytes in a frame at %0d", window_log[3][first_frame + 1], capacity3));

    // DWRR: each class within a quantum and a packet of its share
    total = class_bytes[1][0] + class_bytes[1][1] + class_bytes[1][2];
    for (int c = 0; c < 3; c++) begin
      share = total * quanta[c] / (quanta[0] + quanta[1] + quanta[2]);
      $display("rates: class %0d of direction 1 took %0d of %0d bytes, share %0d", c, class_bytes[1][c], total, share);
      if (class_bytes[1][c] > share + 2 * quanta[1] + 4 * 64 || class_bytes[1][c] < share - 2 * quanta[1] - 4 * 64)
        fail($sformatf("class %0d of direction 1 took %0d bytes, its quantum share is %0d", c, class_bytes[1][c], share));
    end
    if (flow_bytes[17] > flow_bytes[19] + 2 * 64 || flow_bytes[19] > flow_bytes[17] + 2 * 64)
      fail($sformatf("round robin inside class 1: flows 17 and 19 took %0d and %0d bytes", flow_bytes[17], flow_bytes[19]));
    if (total < 3 * 60000)
      fail($sformatf("direction 1 released only %0d bytes in three frames", total));

    // the buckets: bound by the scoreboard on every release, and the rate reached
    reg_read(flow_addr(8, 3), value);
    if (value < -4 * MAX_LENGTH || value > 40000)
      fail($sformatf("FLOW_TOKENS[8] reads %0d", value));
    expected = (edge_count - start_edge) * 4;
    if (flow_bytes[8] < expected - 40000 - 2 * MAX_LENGTH)
      fail($sformatf("flow 8 released %0d bytes in %0d cycles at 4 bytes a cycle", flow_bytes[8], edge_count - start_edge));
    expected = (edge_count - start_edge) * 2;
    if (flow_bytes[9] < expected - 2 * MAX_LENGTH)
      fail($sformatf("flow 9 released %0d bytes in %0d cycles at 2 bytes a cycle", flow_bytes[9], edge_count - start_edge));
    $display("rates: flow 8 %0d bytes, flow 9 %0d bytes in %0d cycles; bucket margins %0d and %0d bytes", flow_bytes[8], flow_bytes[9], edge_count - start_edge, buckets.margin(8), buckets.margin(9));
    foreach (shaped[i])
      if (flow_bytes[shaped[i]] < (edge_count - shaped_start) / 16 - 3 * 64)
        fail($sformatf("flow %0d released %0d bytes in %0d cycles at 1/16 byte a cycle", shaped[i], flow_bytes[shaped[i]], edge_count - shaped_start));
    gen_on = 0;
    set_flow_rate(8, 20'hFFFFF, 16'hFFFF);
    set_flow_rate(9, 20'hFFFFF, 16'hFFFF);
    foreach (shaped[i])
      set_flow_rate(shaped[i], 20'hFFFFF, 16'hFFFF);
    reg_write(port_capacity_addr(3), 16'hFFFF);
    drain(40000);
    check_counters(0, num_flows - 1);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=fifo_stall (R1): rel_ready dropped at every phase of sustained release

  // Fairness under the release port's limit: every direction serves three classes with quanta
  // 1 : 2 : 3, and the flows of a class take turns. Flow f runs on direction (f + rotation) mod 4.
  int fair_quanta [3] = '{64, 128, 192};

  task automatic fairness_window(input int rotation, input bit stalls, input int idle_flow);
    longint flow_start [FLOWS_MAX];
    longint class_start [DIRECTIONS][3];
    longint spread_min;
    longint spread_max;
    longint class_total;
    longint share;
    int cases;
    for (int f = 0; f < num_flows - 1; f++)
      set_flow(f, (f + rotation) % DIRECTIONS, (f / DIRECTIONS) % 3, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    rel_ready_next = 0;
    generate_over(0, num_flows - 2, 4, 20);
    gen_flow_cap = 8;
    gen_held_limit = 8 * num_flows;
    wait_core(400);
    rel_ready_next = 1;
    wait_core(100);
    for (int f = 0; f < FLOWS_MAX; f++)
      flow_start[f] = flow_releases[f];
    for (int d = 0; d < DIRECTIONS; d++)
      for (int c = 0; c < 3; c++)
        class_start[d][c] = class_bytes[d][c];
    start_measure();
    cases = 0;
    if (stalls) begin
      fork
        begin
          // rel_ready low for 1 to 7 cycles after 1 to 8 high ones, then at random
          for (int low = 1; low <= 7; low++)
            for (int gap = 1; gap <= 8; gap++) begin
              rel_ready_next = 0;
              wait_core(low);
              rel_ready_next = 1;
              wait_core(gap);
              cases++;
            end
          for (int i = 0; i < 600; i++) begin
            rel_ready_next = (mix3(i, 3, 3) % 4) != 0;
            wait_core(1);
          end
          rel_ready_next = 1;
          wait_core(1000);
        end
        begin
          // clears of an idle flow's counters land beside other flows' releases
          for (int i = 0; i < 6; i++)
            for (int w = 0; w < 4; w++)
              reg_write(counter_addr(idle_flow, w), 0);
        end
      join
    end else begin
      wait_core(1200);
    end
    measuring = 0;
    if (stalls) begin
      $display("fifo_stall: %0d stall cases, %0d cycles with rel_ready high, %0d of them without rel_valid", cases, measure_ready, measure_ready_idle);
      if (measure_ready_idle != 0)
        fail($sformatf("rel_valid low in %0d of %0d cycles with rel_ready high under backlog", measure_ready_idle, measure_ready));
      $display("FIGURE rel_per_kcycle_ready %0d", measure_rel * 1000 / measure_ready);
    end

    for (int d = 0; d < DIRECTIONS; d++) begin
      class_total = 0;
      for (int c = 0; c < 3; c++)
        class_total += class_bytes[d][c] - class_start[d][c];
      for (int c = 0; c < 3; c++) begin
        share = class_total * fair_quanta[c] / 384;
        if (class_bytes[d][c] - class_start[d][c] > share + 2 * 192 + 4 * 20 || class_bytes[d][c] - class_start[d][c] < share - 2 * 192 - 4 * 20)
          fail($sformatf("rotation %0d: direction %0d class %0d took %0d of %0d bytes, its quantum share is %0d", rotation, d, c, class_bytes[d][c] - class_start[d][c], class_total, share));
        spread_min = 1 << 30;
        spread_max = 0;
        for (int f = 0; f < num_flows - 1; f++)
          if ((f + rotation) % DIRECTIONS == d && (f / DIRECTIONS) % 3 == c) begin
            if (flow_releases[f] - flow_start[f] < spread_min)
              spread_min = flow_releases[f] - flow_start[f];
            if (flow_releases[f] - flow_start[f] > spread_max)
              spread_max = flow_releases[f] - flow_start[f];
          end
        if (spread_max - spread_min > 2)
          fail($sformatf("rotation %0d: direction %0d class %0d: its flows released between %0d and %0d packets in turn", rotation, d, c, spread_min, spread_max));
      end
    end
    drain(20000);
  endtask

  task automatic test_fifo_stall();
    int idle_flow;
    bring_up();
    idle_flow = num_flows - 1;
    for (int d = 0; d < DIRECTIONS; d++) begin
      framer_window[d] = 48;
      for (int c = 0; c < 3; c++)
        reg_write(quantum_addr(d, c), fair_quanta[c]);
    end
    for (int rotation = 0; rotation < DIRECTIONS; rotation++)
      fairness_window(rotation, rotation == 0, idle_flow);

    // One flow alone, enqueued and released every cycle: its last descriptor is picked while it is
    // enqueued again, and freed descriptors are taken again at once.
    generate_over(num_flows - 2, num_flows - 2, 4, 8);
    gen_held_limit = DESCRIPTORS;
    gen_flow_cap = 1024;
    wait_core(60);
    start_measure();
    wait_core(1000);
    measuring = 0;
    $display("fifo_stall: one flow alone took %0d enqueues and gave %0d releases in %0d cycles", measure_enq, measure_rel, measure_cycles);
    if (measure_enq != measure_cycles || measure_rel != measure_cycles)
      fail($sformatf("one backlogged flow: %0d enqueues and %0d releases in %0d cycles", measure_enq, measure_rel, measure_cycles));
    drain(20000);
    check_counters(0, num_flows - 1);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=classes: DWRR over all eight classes of direction 2, classes 4 to 7 with quanta unlike those of
  // classes 0 to 3, so a class number that loses its top bit shows
  //
  // Every class stays backlogged, and every quantum is at least 6 L, where L = 20 bytes is the longest
  // packet here. A class leaves its turn with its deficit, less the charges still on their way, between
  // 1 - 6 L and 0, since up to six grants are charged after the last test above zero. So every turn
  // grants at least one packet, the turns leave the release port as runs of one class in the order
  // 0, 1, ..., 7, and a turn of class c grants its quantum q(c) within E = 6 L - 1 = 119 bytes.
  // Over R whole rounds the deficits at the ends telescope, so class c takes R q(c) within E bytes, and
  // with T the bytes of all classes and Q the sum of the quanta, class c lies within
  // E (1 + 6 q(c) / Q) bytes of its quantum share T q(c) / Q.

  localparam int TURN_DIRECTION = 2;
  localparam int TURN_LENGTH_MAX = 20;
  localparam int TURN_ERROR = 6 * TURN_LENGTH_MAX - 1;
  localparam int TURN_FIRST = 2;
  localparam int TURN_ROUNDS = 10;

  int turn_quanta [CLASSES] = '{192, 448, 320, 960, 1344, 256, 704, 160};
  bit turn_watch = 1'b0;
  bit turn_inside = 1'b0;
  int turn_class = -1;
  int turn_bytes = 0;
  int turn_flow = 0;
  int turn_round_starts = 0;
  int turns_checked = 0;
  int turn_worst = 0;
  longint turn_class_bytes [CLASSES];
  longint turn_flow_packets [FLOWS_MAX];

  // releases of the watched direction, in pick order, split into turns at each change of class, and into
  // rounds where class 0 follows class 7
  function automatic void turn_release(int dir, int flow, int length);
    int cls;
    bit was_inside;
    int deviation;
    if (!turn_watch || dir != TURN_DIRECTION)
      return;
    cls = flow_class[flow];
    if (cls != turn_class) begin
      was_inside = turn_inside;
      if (cls == 0 && turn_class == CLASSES - 1)
        turn_round_starts++;
      turn_inside = turn_round_starts >= TURN_FIRST && turn_round_starts < TURN_FIRST + TURN_ROUNDS;
      if ((was_inside || turn_inside) && cls != (turn_class + 1) % CLASSES)
        fail($sformatf("classes: flow %0d of class %0d released right after a turn of class %0d (last flow %0d), where the turn of class %0d is due", flow, cls, turn_class, turn_flow, (turn_class + 1) % CLASSES));
      if (was_inside) begin
        deviation = turn_bytes - turn_quanta[turn_class];
        if (deviation < -TURN_ERROR || deviation > TURN_ERROR)
          fail($sformatf("classes: a turn of class %0d granted %0d bytes, its quantum is %0d within %0d", turn_class, turn_bytes, turn_quanta[turn_class], TURN_ERROR));
        if (deviation < 0)
          deviation = -deviation;
        if (deviation > turn_worst)
          turn_worst = deviation;
        turns_checked++;
      end
      turn_class = cls;
      turn_bytes = 0;
    end
    turn_bytes += length;
    turn_flow = flow;
    if (turn_inside) begin
      turn_class_bytes[cls] += length;
      turn_flow_packets[flow]++;
    end
  endfunction

  task automatic test_classes();
    int flows [$];
    int f;
    longint start_edge;
    longint total;
    longint quanta_sum;
    longint share;
    longint limit;
    longint error;
    bring_up();
    framer_window[TURN_DIRECTION] = 48;
    for (int c = 0; c < CLASSES; c++)
      reg_write(quantum_addr(TURN_DIRECTION, c), turn_quanta[c]);

    // flows 20 to 27 take classes 4, 1, 6, 3, 0, 5, 2, 7, and flows 28 and 29 join classes 4 and 7
    for (int i = 0; i < 10; i++) begin
      f = 20 + i;
      flows.push_back(f);
      set_flow(f, TURN_DIRECTION, i < 8 ? (5 * i + 4) % CLASSES : (i == 8 ? 4 : 7), 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    end
    for (int c = 0; c < CLASSES; c++)
      turn_class_bytes[c] = 0;
    foreach (flows[i])
      turn_flow_packets[flows[i]] = 0;

    // backlog first, so that no class runs dry during the window
    rel_ready_next = 0;
    gen_flows = flows;
    gen_position = 0;
    gen_length_min = 4;
    gen_length_max = TURN_LENGTH_MAX;
    gen_flow_cap = 40;
    gen_held_limit = 40 * flows.size();
    gen_on = 1;
    wait_core(450);
    turn_watch = 1;
    rel_ready_next = 1;
    start_edge = edge_count;
    while (turn_round_starts < TURN_FIRST + TURN_ROUNDS && edge_count - start_edge < 30000)
      @(ev_core);
    turn_watch = 0;
    if (turn_round_starts < TURN_FIRST + TURN_ROUNDS)
      fail($sformatf("classes: %0d rounds of direction %0d not complete after %0d cycles", TURN_ROUNDS, TURN_DIRECTION, edge_count - start_edge));
    $display("classes: %0d rounds, %0d turns checked in %0d cycles, a turn at most %0d bytes from its quantum", TURN_ROUNDS, turns_checked, edge_count - start_edge, turn_worst);

    // class shares over the whole rounds
    total = 0;
    quanta_sum = 0;
    for (int c = 0; c < CLASSES; c++) begin
      total += turn_class_bytes[c];
      quanta_sum += turn_quanta[c];
    end
    for (int c = 0; c < CLASSES; c++) begin
      share = total * turn_quanta[c] / quanta_sum;
      limit = TURN_ERROR * (quanta_sum + (CLASSES - 2) * turn_quanta[c]);
      $display("classes: class %0d took %0d of %0d bytes, quantum share %0d within %0d", c, turn_class_bytes[c], total, share, limit / quanta_sum);

      // compared in units of 1/Q byte, so that no rounding enters the test
      error = turn_class_bytes[c] * quanta_sum - total * turn_quanta[c];
      if (error > limit || error < -limit)
        fail($sformatf("classes: class %0d of direction %0d took %0d of %0d bytes, its quantum share is %0d within %0d", c, TURN_DIRECTION, turn_class_bytes[c], total, share, limit / quanta_sum));
      if (turn_class_bytes[c] > TURN_ROUNDS * turn_quanta[c] + TURN_ERROR || turn_class_bytes[c] < TURN_ROUNDS * turn_quanta[c] - TURN_ERROR)
        fail($sformatf("classes: class %0d of direction %0d took %0d bytes in %0d turns of quantum %0d, more than %0d from their sum", c, TURN_DIRECTION, turn_class_bytes[c], TURN_ROUNDS, turn_quanta[c], TURN_ERROR));
    end

    // round robin inside classes 4 and 7
    if (turn_flow_packets[20] > turn_flow_packets[28] + 1 || turn_flow_packets[28] > turn_flow_packets[20] + 1)
      fail($sformatf("classes: flows 20 and 28 of class 4 released %0d and %0d packets", turn_flow_packets[20], turn_flow_packets[28]));
    if (turn_flow_packets[27] > turn_flow_packets[29] + 1 || turn_flow_packets[29] > turn_flow_packets[27] + 1)
      fail($sformatf("classes: flows 27 and 29 of class 7 released %0d and %0d packets", turn_flow_packets[27], turn_flow_packets[29]));

    gen_on = 0;
    gen_flow_cap = 1024;
    gen_held_limit = DESCRIPTORS;
    drain(20000);
    check_counters(20, 29);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=axi: register map, reset values, reserved bits, SLVERR and the clears

  task automatic expect_slverr(input bit write, input int addr);
    int resp;
    int value;
    axi_access(write, addr, 32'hFFFF_FFFF, 4'hF, resp, value);
    if (resp != RESP_SLVERR)
      fail($sformatf("%s of unmapped address 0x%04h returned %0d, expected SLVERR", write ? "write" : "read", addr, resp));
  endtask

  task automatic test_axi();
    int value;
    int resp;
    int i_resp;
    int unmapped [$];
    longint saturate_from;
    bring_up();

    // Credits saturate at 32,767: direction 3's framer returns 15 a cycle while nothing is released,
    // through every register test below. The quarter reset at the end clears the counter and the
    // framer's credit interface together.
    framer_window[3] = 40000;
    saturate_from = quarter_ticks;

    // reset values
    reg_expect(REG_TDM_CTRL, 0, "TDM_CTRL");
    reg_expect(REG_XBAR_CTRL, 0, "XBAR_CTRL");
    reg_expect(REG_DROP_INVALID, 0, "DROP_INVALID");
    for (int d = 0; d < DIRECTIONS; d++) begin
      reg_expect(port_capacity_addr(d), 16'hFFFF, "PORT_CAPACITY");
      reg_expect(conn_count_addr(d), 0, "CONN_COUNT");
      for (int c = 0; c < CLASSES; c++)
        reg_expect(quantum_addr(d, c), 1536, "QUANTUM");
    end
    for (int f = 0; f < num_flows; f += 13) begin
      reg_expect(flow_addr(f, 0), 0, "FLOW_RATE");
      reg_expect(flow_addr(f, 1), 0, "FLOW_BURST");
      reg_expect(flow_addr(f, 2), DESCRIPTORS << 16, "FLOW_CTRL");
      reg_expect(flow_addr(f, 3), 0, "FLOW_TOKENS");
      for (int w = 0; w < 4; w++)
        reg_expect(counter_addr(f, w), 0, "flow counter");
    end
    reg_expect(map_addr(0, 0), 32'h00FF00FF, "MAP");
    reg_expect(map_addr(511, 1), 32'h00FF00FF, "MAP");

    // reserved bits read 0
    reg_write(REG_TDM_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_TDM_CTRL, 2, "TDM_CTRL reserved bits");
    reg_write(REG_TDM_CTRL, 0);
    reg_write(port_capacity_addr(2), 32'hABCD_1234);
    reg_expect(port_capacity_addr(2), 32'h1234, "PORT_CAPACITY reserved bits");
    reg_write(quantum_addr(3, 7), 32'h5555_4321);
    reg_expect(quantum_addr(3, 7), 32'h4321, "QUANTUM reserved bits");
    reg_write(flow_addr(3, 0), 32'hFFFF_FFFF);
    reg_expect(flow_addr(3, 0), 32'h000F_FFFF, "FLOW_RATE reserved bits");
    reg_write(flow_addr(3, 1), 32'hFFFF_FFFF);
    reg_expect(flow_addr(3, 1), 32'h0000_FFFF, "FLOW_BURST reserved bits");
    reg_write(flow_addr(3, 2), 32'hFC2B_F7FE);
    reg_expect(flow_addr(3, 2), 32'h002B_0730, "FLOW_CTRL reserved bits");
    queues.direction[3] = 3;
    queues.limit[3] = 43;
    flow_class[3] = 7;

    // tokens fill at the rate up to the burst with the flow idle
    reg_read(flow_addr(3, 3), value);
    if (value <= 0 || value > 65535)
      fail($sformatf("FLOW_TOKENS[3] reads %0d while filling at 16 bytes a cycle", value));
    reg_write(flow_addr(3, 1), 100);
    wait_core(4);
    reg_expect(flow_addr(3, 3), 100, "FLOW_TOKENS cut to a lower burst");
    reg_write(flow_addr(3, 0), 0);
    reg_write(flow_addr(3, 1), 0);
    reg_write(flow_addr(3, 2), DESCRIPTORS << 16);
    queues.direction[3] = 0;
    queues.limit[3] = DESCRIPTORS;
    flow_class[3] = 0;

    // every flow, class and port register holds its own value
    for (int f = 0; f < num_flows; f++) begin
      reg_write(flow_addr(f, 0), (f * 4099 + 17) & 20'hFFFFF);
      reg_write(flow_addr(f, 1), (f * 977 + 5) & 16'hFFFF);
      reg_write(flow_addr(f, 2), (((f * 7 + 1) % 513) << 16) | ((f % 8) << 8) | ((f % 4) << 4));
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      reg_write(port_capacity_addr(d), 1000 + 111 * d);
      for (int c = 0; c < CLASSES; c++)
        reg_write(quantum_addr(d, c), 200 + 32 * d + c);
    end
    for (int f = 0; f < num_flows; f++) begin
      reg_expect(flow_addr(f, 0), (f * 4099 + 17) & 20'hFFFFF, "FLOW_RATE of every flow");
      reg_expect(flow_addr(f, 1), (f * 977 + 5) & 16'hFFFF, "FLOW_BURST of every flow");
      reg_expect(flow_addr(f, 2), (((f * 7 + 1) % 513) << 16) | ((f % 8) << 8) | ((f % 4) << 4), "FLOW_CTRL of every flow");
    end
    for (int d = 0; d < DIRECTIONS; d++) begin
      reg_expect(port_capacity_addr(d), 1000 + 111 * d, "PORT_CAPACITY of every direction");
      for (int c = 0; c < CLASSES; c++)
        reg_expect(quantum_addr(d, c), 200 + 32 * d + c, "QUANTUM of every class");
    end
    for (int f = 0; f < num_flows; f++) begin
      reg_write(flow_addr(f, 0), 0);
      reg_write(flow_addr(f, 1), 0);
      reg_write(flow_addr(f, 2), DESCRIPTORS << 16);
    end
    for (int d = 0; d < DIRECTIONS; d++)
      reg_write(port_capacity_addr(d), 16'hFFFF);

    // unmapped addresses
    unmapped = '{16'h0018, 16'h001C, 16'h0050, 16'h0080, 16'h0180, 16'h0FFC, 16'h2400 + 16 * 64, 16'h4000, 16'h9000, 16'hFFFC};
    if (num_flows < 64) begin
      unmapped.push_back(flow_addr(num_flows, 0));
      unmapped.push_back(flow_addr(63, 2));
      unmapped.push_back(counter_addr(num_flows, 0));
    end
    foreach (unmapped[i]) begin
      expect_slverr(0, unmapped[i]);
      expect_slverr(1, unmapped[i]);
    end
    reg_expect(REG_ID, 32'h42574D01, "ID after writes to unmapped addresses");
    reg_expect(REG_TDM_CTRL, 0, "TDM_CTRL after writes to unmapped addresses");

    // a write and a read of one register offered together: the write goes first
    axi_write_read(port_capacity_addr(1), 32'h0000_4321, port_capacity_addr(1), resp, value, i_resp);
    if (resp == RESP_ABANDONED)
      fail("a read offered together with a write was answered first");
    else if (resp != RESP_OKAY || i_resp != RESP_OKAY || value != 32'h4321)
      fail($sformatf("write and read offered together: responses %0d and %0d, read 0x%08h, expected 0x4321", resp, i_resp, value));
    axi_write_read(map_addr(7, 1), 32'h0033_0044, map_addr(7, 1), resp, value, i_resp);
    if (resp != RESP_OKAY || i_resp != RESP_OKAY || value != 32'h0033_0044)
      fail($sformatf("map write and read offered together: responses %0d and %0d, read 0x%08h", resp, i_resp, value));
    mirror_write(map_addr(7, 1), 32'h0033_0044, 4'hF);
    reg_write(port_capacity_addr(1), 16'hFFFF);

    // counters count releases and clear on a write
    set_flow(4, 1, 2, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    for (int i = 0; i < 5; i++)
      enq_script.push_back('{flow: 4, length: 100 * (i + 1)});
    enq_script.push_back('{flow: 60, length: 10});
    drain(2000);
    check_counters(4, 4);
    reg_expect(counter_addr(4, 0), 5, "REL_PKTS[4]");
    reg_expect(counter_addr(4, 1), 1500, "REL_BYTES[4]");
    reg_write(counter_addr(4, 0), 0);
    reg_write(counter_addr(4, 1), 0);
    reg_expect(counter_addr(4, 0), 0, "REL_PKTS[4] after its clear");
    reg_expect(counter_addr(4, 1), 0, "REL_BYTES[4] after its clear");
    enq_script.push_back('{flow: 4, length: 77});
    enq_script.push_back('{flow: 4, length: 88});
    drain(2000);
    reg_expect(counter_addr(4, 0), 2, "REL_PKTS[4] counting again after its clear");
    reg_expect(counter_addr(4, 1), 165, "REL_BYTES[4] counting again after its clear");
    check_counters(4, 4);

    // responses held off by bready and rready for three half cycles
    axi_response_hold = 3;
    reg_expect(REG_ID, 32'h42574D01, "ID with rready held low");
    reg_write(port_capacity_addr(0), 1234);
    reg_expect(port_capacity_addr(0), 1234, "PORT_CAPACITY[0] with bready and rready held low");
    reg_write(map_addr(3, 0), 32'h8203_0077);
    reg_expect(map_addr(3, 0), 32'h8203_0077, "MAP[3] with bready and rready held low");
    expect_slverr(0, 16'h0018);
    expect_slverr(1, 16'h0018);
    axi_response_hold = 0;
    reg_write(port_capacity_addr(0), 16'hFFFF);
    reg_read(REG_DROP_INVALID, value);
    queues.check_counter("DROP_INVALID", 0, value);

    // core registers return SLVERR in a core reset and keep their value; half registers are served
    reg_write(flow_addr(2, 0), 555);
    rst_core_n = 0;
    while (!in_reset[CORE])
      @(ev_core);
    axi_access(1, flow_addr(2, 0), 777, 4'hF, resp, value);
    if (resp != RESP_SLVERR)
      fail($sformatf("write of FLOW_RATE[2] in a core reset returned %0d", resp));
    axi_access(0, flow_addr(2, 0), 0, 4'h0, resp, value);
    if (resp != RESP_SLVERR)
      fail($sformatf("read of FLOW_RATE[2] in a core reset returned %0d", resp));
    axi_access(0, credits_addr(0), 0, 4'h0, resp, value);
    if (resp != RESP_SLVERR)
      fail($sformatf("read of CREDITS[0] in a core reset returned %0d", resp));
    reg_read(REG_STATUS, value);
    if (!value[16])
      fail("STATUS bit 16 clear in a core reset");
    reg_write(REG_TDM_CTRL, 0);
    rst_core_n = 1;
    do
      reg_read(REG_STATUS, value);
    while (value[16]);
    reg_expect(flow_addr(2, 0), 0, "FLOW_RATE[2] after a core reset");

    // 36,000 credits returned to direction 3
    while (quarter_ticks - saturate_from < 2400)
      @(ev_quarter);
    reg_expect(credits_addr(3), 32767, "CREDITS[3] after 36,000 credits returned");
    framer_window[3] = 32;

    // quarter reset shows in STATUS
    rst_quarter_n = 0;
    while (!in_reset[QUARTER])
      @(ev_core);
    reg_read(REG_STATUS, value);
    if (!value[17])
      fail("STATUS bit 17 clear in a quarter reset");
    rst_quarter_n = 1;
    while (!port_ready(QUARTER))
      @(ev_core);
    do
      reg_read(REG_STATUS, value);
    while (value[17]);
    check_credits("after the register tests");
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=cases: the queue hazard cases and the queue model's counterexample, replayed from tests/cases
  //
  // Cycle 0 of a file is the first cycle of its replay. The file's enqueues are offered from their cycles
  // with their handles. A grant can't be ordered at the ports, so the release FIFO is first filled with
  // six descriptors of a filler flow on direction 1 while rel_ready is low. P can then grant only in the
  // cycle after a pop, and a grant line of cycle g becomes a pop in cycle g - 1, so the flow is offered
  // in exactly that cycle. A file that drives rel_ready itself runs without the filler, and its flows
  // are offered in every cycle. The case flows run on direction 0, class 0, at full rate. A core reset
  // clears the configuration, so after one the bench writes it again and sets rel_ready high; grants
  // after a reset come when the flow is ready again.

  typedef struct {
    int cycle;
    string kind;
    int flow;
    int value;
    int handle;
  } case_event_t;

  string case_files [8] = '{
    "tests/cases/back_to_back_at_limit.txt",
    "tests/cases/consecutive_picks.txt",
    "tests/cases/fifo_full_ready_low.txt",
    "tests/cases/fresh_head_after_last_pick.txt",
    "tests/cases/head_write_with_fresh_enqueue.txt",
    "tests/cases/last_released_while_enqueued.txt",
    "tests/cases/stamps_through_links.txt",
    "tests/cases/reset_with_drop_in_flight.txt"
  };

  task automatic read_case(input string path, output case_event_t events[$]);
    int fd;
    int fields;
    string line;
    string kind;
    int cycle;
    int a;
    int b;
    int c;
    case_event_t event_line;
    events.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("stimulus file %s can't be read", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r")
        continue;
      kind = "";
      fields = $sscanf(line, "%d %s", cycle, kind);
      event_line.cycle = cycle;
      event_line.kind = kind;
      event_line.flow = 0;
      event_line.value = 0;
      event_line.handle = 0;
      if (fields == 2 && kind == "enq") begin
        fields = $sscanf(line, "%d %s %d %d %h", cycle, kind, a, b, c);
        event_line.flow = a;
        event_line.value = b;
        event_line.handle = c;
        fields = (fields == 5) ? 2 : 0;
      end else if (fields == 2 && kind == "limit") begin
        fields = $sscanf(line, "%d %s %d %d", cycle, kind, a, b);
        event_line.flow = a;
        event_line.value = b;
        fields = (fields == 4) ? 2 : 0;
      end else if (fields == 2 && (kind == "grant" || kind == "ready" || kind == "reset")) begin
        fields = $sscanf(line, "%d %s %d", cycle, kind, a);
        event_line.flow = a;
        event_line.value = a;
        fields = (fields == 3) ? 2 : 0;
      end else begin
        fields = 0;
      end
      if (fields != 2 || cycle < 0) begin
        fail($sformatf("%s: line not understood: %s", path, line));
        continue;
      end
      events.push_back(event_line);
    end
    $fclose(fd);
    if (events.size() == 0)
      fail($sformatf("stimulus file %s holds no events", path));
  endtask

  task automatic case_flows_up(input bit [63:0] used, input int limits [FLOWS_MAX]);
    reg_write(quantum_addr(0, 0), 16'hFFFF);
    quantum[0][0] = 16'hFFFF;
    for (int f = 0; f < num_flows; f++)
      if (used[f])
        set_flow(f, 0, 0, 20'hFFFFF, 16'hFFFF, limits[f], 1);
  endtask

  task automatic replay_case(input string path);
    case_event_t events[$];
    case_item_t item;
    bit [63:0] used;
    int limits [FLOWS_MAX];
    bit gated;
    int filler;
    longint base;
    longint shift;
    longint last;
    longint reset_at;
    int reset_cycles;
    int last_enq [FLOWS_MAX];
    int first_grant [FLOWS_MAX];
    longint enq_before;
    longint rel_before;
    longint drops_before;
    string how;
    read_case(path, events);
    if (events.size() == 0)
      return;

    // flows, limits of cycle 0, and whether the file drives rel_ready
    used = 0;
    gated = 1;
    reset_at = -1;
    reset_cycles = 0;
    for (int f = 0; f < FLOWS_MAX; f++) begin
      limits[f] = DESCRIPTORS;
      last_enq[f] = -1;
      first_grant[f] = 1 << 30;
    end
    foreach (events[i]) begin
      if (events[i].kind != "ready" && events[i].kind != "reset") begin
        if (events[i].flow >= num_flows - 1)
          fail($sformatf("%s: flow %0d is not free for a case beside the filler flow", path, events[i].flow));
        else
          used[events[i].flow] = 1;
      end
      if (events[i].kind == "ready")
        gated = 0;
      if (events[i].kind == "limit" && events[i].cycle == 0)
        limits[events[i].flow] = events[i].value;
      if (events[i].kind == "enq" && events[i].cycle > last_enq[events[i].flow])
        last_enq[events[i].flow] = events[i].cycle;
      if (events[i].kind == "grant" && events[i].cycle < first_grant[events[i].flow])
        first_grant[events[i].flow] = events[i].cycle;
      if (events[i].kind == "reset") begin
        if (reset_at >= 0 || events[i].cycle < 2)
          fail($sformatf("%s: one core reset from cycle 2 on is supported", path));
        reset_at = events[i].cycle;
        reset_cycles = events[i].value;
      end
    end
    case_flows_up(used, limits);

    // a flow whose every enqueue is decided before its first grant is held to its limit exactly
    for (int f = 0; f < num_flows; f++)
      if (used[f] && limits[f] < DESCRIPTORS && last_enq[f] + DROP_DELAY < first_grant[f])
        queues.exact[f] = 1;

    // the filler: six descriptors granted with rel_ready low fill the FIFO
    rel_ready_next = 0;
    filler = num_flows - 1;
    if (gated) begin
      set_flow(filler, 1, 0, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
      for (int i = 0; i < RELEASE_FIFO; i++)
        enq_script.push_back('{flow: filler, length: 64});
      while (enq_script.size() > 0 || enq_have)
        @(ev_core);
      wait_core(16);
      if (!rel_valid)
        fail($sformatf("%s: release FIFO not filled by the filler flow", path));
    end

    // schedule every event from the cycle after the next edge; cycles after the reset wait for it
    enq_before = enq_transfers;
    rel_before = rel_transfers;
    drops_before = drops_seen;
    case_ready_at.delete();
    case_pop_at.delete();
    case_ready_level = gated ? 1'b0 : 1'b1;
    base = edge_count + 2;
    last = 0;
    foreach (events[i]) begin
      shift = (reset_at >= 0 && events[i].cycle > reset_at) ? reset_cycles : 0;
      if (events[i].cycle + shift > last)
        last = events[i].cycle + shift;
      case (events[i].kind)
        "enq": begin
          item.at = base + events[i].cycle + shift;
          item.flow = events[i].flow;
          item.length = events[i].value;
          item.handle = events[i].handle;
          case_enq.push_back(item);
        end
        "grant":
          if (gated && (reset_at < 0 || events[i].cycle < reset_at))
            case_pop_at[base + events[i].cycle + shift - 1] = 1;
        "ready":
          case_ready_at[base + events[i].cycle + shift] = events[i].value != 0;
        default: ;
      endcase
    end
    if (reset_at >= 0)
      case_ready_at[base + reset_at + reset_cycles] = 1;
    case_running = 1;

    // limits after cycle 0 are written at their cycle, so they land some AXI latency later
    foreach (events[i])
      if (events[i].kind == "limit" && events[i].cycle > 0) begin
        while (edge_count < base + events[i].cycle)
          @(ev_core);
        set_flow_limit(events[i].flow, events[i].value);
      end

    // the core reset: pin low two edges ahead, so the domain is in reset from the file's cycle on
    if (reset_at >= 0) begin
      while (edge_count < base + reset_at - 2)
        @(ev_core);
      rst_core_n = 0;
      while (edge_count < base + reset_at - 2 + reset_cycles)
        @(ev_core);
      rst_core_n = 1;
      while (in_reset[CORE])
        @(ev_core);
      case_flows_up(used, limits);
    end
    while (edge_count < base + last + 16)
      @(ev_core);
    case_running = 0;
    if (case_enq.size() > 0)
      fail($sformatf("%s: %0d enqueues never offered", path, case_enq.size()));
    case_enq.delete();
    drain(20000);
    for (int f = 0; f < num_flows; f++)
      queues.exact[f] = 0;
    if (gated)
      how = "grants through the full FIFO";
    else
      how = "rel_ready from the file";
    $display("cases: %s, %0d enqueues, %0d releases, %0d drops, %s", path, enq_transfers - enq_before, rel_transfers - rel_before, drops_seen - drops_before, how);
    check_counters(0, 1);
    check_counters(filler, filler);
    for (int f = 0; f < num_flows; f++)
      if (used[f])
        set_flow(f, 0, 0, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 0);
  endtask

  task automatic test_cases();
    bring_up();
    next_handle = 16'hF000;
    for (int d = 0; d < DIRECTIONS; d++)
      framer_window[d] = 48;

    // capacity is credited at a frame tick after the core reset of the bring-up
    wait_frames(1);
    wait_position(40);
    foreach (case_files[i])
      replay_case(case_files[i]);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // test=counter_races: clears and reads of one flow's counters beside that flow's own releases and drops
  //
  // The core edge on which a clear lands does not show at the ports, so each clear is swept over a burst of
  // sixteen events of its flow, one core cycle a step. At every step the counter must hold exactly the
  // events from its clear on, so the count left after the burst never rises as the clear moves later,
  // falls by at most one a step, and runs from the whole burst to none. A count left from before the clear
  // shows as more than the burst.

  localparam int RACE_BURST = 16;
  localparam int RACE_PREFILL = 200;
  localparam int RACE_SPAN = 24;
  localparam int RACE_FIRST = -8;
  localparam int RACE_LAST = 24;
  localparam int RACE_READ_RELEASES = 1100;

  string counter_names [4] = '{"REL_PKTS", "REL_BYTES", "DROP_PKTS", "MAX_SOJOURN"};

  typedef struct {
    longint at;
    int length;
  } race_release_t;

  typedef struct {
    int word;
    longint address_at;
    longint data_at;
    int value;
  } race_read_t;

  int race_flow = -1;
  race_release_t race_releases[$];
  longint race_drops[$];

  // releases of race_flow and every drop, each with the edge on which it took place
  task automatic race_monitor();
    forever begin
      @(ev_core);
      if (rel_fire && rel_data[35:30] == race_flow)
        race_releases.push_back('{at: edge_count + 1, length: int'(rel_data[29:16])});
      if (enq_drop)
        race_drops.push_back(edge_count);
    end
  endtask

  // lengths 1 to 16, each once, so that every number of the burst's last releases has its own byte sum
  function automatic int race_length(int i);
    return (5 * i + 3) % RACE_BURST + 1;
  endfunction

  task automatic race_quiet(input int f, input int held);
    while (enq_script.size() > 0 || enq_have || queues.flow_held(f) > held)
      @(ev_core);
    wait_core(8);
  endtask

  function automatic void race_consecutive(string what, int f, int offset, longint edges[$]);
    if (edges.size() != RACE_BURST) begin
      fail($sformatf("offset %0d: the burst of flow %0d gave %0d %s, expected %0d", offset, f, edges.size(), what, RACE_BURST));
      return;
    end
    for (int i = 1; i < RACE_BURST; i++)
      if (edges[i] != edges[0] + i) begin
        fail($sformatf("offset %0d: %s %0d of the burst of flow %0d came %0d cycles after the first, not in consecutive cycles", offset, what, i, f, edges[i] - edges[0]));
        return;
      end
  endfunction

  // The burst is offered offset core cycles before the clear (after it, for a negative offset). Both are
  // placed from one clk_half edge, so each step moves the clear by exactly one core cycle against the
  // burst, never by the two of a clk_half period.
  task automatic race_clear(input int f, input int word, input int offset);
    int resp;
    int data;
    @(ev_half);
    fork
      begin
        wait_core(RACE_SPAN - offset);
        for (int i = 0; i < RACE_BURST; i++)
          enq_script.push_back('{flow: f, length: race_length(i)});
      end
      begin
        wait_core(RACE_SPAN);
        axi_access(1, counter_addr(f, word), 32'hFFFF_FFFF, 4'hF, resp, data);
        if (resp != RESP_OKAY)
          fail($sformatf("offset %0d: clear of %s[%0d] returned response %0d", offset, counter_names[word], f, resp));
      end
    join
  endtask

  // REL_PKTS or REL_BYTES: counted is the number of the burst's releases that the counter holds
  task automatic release_clear_round(input int f, input int word, input int offset, output int counted);
    int value;
    int sum;
    longint edges[$];
    for (int i = 0; i < RACE_PREFILL; i++)
      enq_script.push_back('{flow: f, length: 1 + i % 4});
    race_quiet(f, 0);
    reg_read(counter_addr(f, word), value);
    queues.check_counter(counter_names[word], f, longint'(unsigned'(value)));

    race_releases.delete();
    race_clear(f, word, offset);
    race_quiet(f, 0);
    foreach (race_releases[i])
      edges.push_back(race_releases[i].at);
    race_consecutive("releases", f, offset, edges);

    // the counter against the burst, and the scoreboard takes what it holds
    reg_read(counter_addr(f, word), value);
    if (word == 0) begin
      counted = value;
      queues.rel_pkts[f] = longint'(unsigned'(value));
    end else begin
      counted = -1;
      sum = 0;
      for (int j = 0; j <= RACE_BURST; j++) begin
        if (value == sum)
          counted = j;
        if (j < RACE_BURST)
          sum += race_length(RACE_BURST - 1 - j);
      end
      if (counted < 0)
        fail($sformatf("offset %0d: REL_BYTES[%0d] reads %0d after its clear, which is the sum of no number of the burst's last releases (at most %0d)", offset, f, value, sum));
      queues.rel_bytes[f] = longint'(unsigned'(value));
    end
  endtask

  task automatic drop_clear_round(input int f, input int offset, output int counted);
    int value;
    for (int i = 0; i < RACE_PREFILL; i++)
      enq_script.push_back('{flow: f, length: 64});
    race_quiet(f, 1);
    reg_read(counter_addr(f, 2), value);
    queues.check_counter("DROP_PKTS", f, longint'(unsigned'(value)));

    race_drops.delete();
    race_clear(f, 2, offset);
    race_quiet(f, 1);
    race_consecutive("drops", f, offset, race_drops);

    reg_read(counter_addr(f, 2), value);
    counted = value;
    queues.drop_pkts[f] = value;
  endtask

  // One sweep of REL_PKTS, REL_BYTES or DROP_PKTS of flow f
  task automatic count_sweep(input int f, input int word);
    int counted;
    int previous;
    string line;
    line = "";
    previous = RACE_BURST;
    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
      if (word == 2)
        drop_clear_round(f, offset, counted);
      else
        release_clear_round(f, word, offset, counted);
      line = {line, $sformatf(" %0d", counted)};
      if (counted < 0)
        continue;
      if (counted > RACE_BURST)
        fail($sformatf("offset %0d: %s[%0d] counts %0d events after its clear in a burst of %0d, so the count before the clear survived", offset, counter_names[word], f, counted, RACE_BURST));
      else if (offset == RACE_FIRST && counted != RACE_BURST)
        fail($sformatf("offset %0d: %s[%0d] counts %0d of the burst of %0d with the clear at the sweep's first step, so the sweep starts inside the burst", offset, counter_names[word], f, counted, RACE_BURST));
      else if (counted > previous)
        fail($sformatf("offset %0d: %s[%0d] counts %0d of the burst after its clear, %0d at offset %0d, so a later clear left more events", offset, counter_names[word], f, counted, previous, offset - 1));
      else if (previous - counted > 1)
        fail($sformatf("offset %0d: %s[%0d] counts %0d of the burst after its clear, %0d at offset %0d, so an event was lost or counted twice", offset, counter_names[word], f, counted, previous, offset - 1));
      previous = counted;
    end
    if (previous != 0)
      fail($sformatf("offset %0d: %s[%0d] still counts %0d of the burst with the clear at the sweep's last step, so the sweep ends inside the burst", RACE_LAST, counter_names[word], f, previous));
    $display("counter_races: %s[%0d] events of the burst counted after a clear at offsets %0d to %0d:%s", counter_names[word], f, RACE_FIRST, RACE_LAST, line);
  endtask

  // MAX_SOJOURN: flow f holds one packet from an earlier frame, which leaves first and sets the maximum.
  // The burst that follows is fresh, so after the clear the counter holds no more than the burst's own
  // longest sojourn, and never the held packet's.
  task automatic sojourn_clear_round(input int f, input int offset, output int value, output int held_sojourn, output int burst_longest);
    longint edges[$];
    set_flow_enable(f, 1);
    race_quiet(f, 0);
    reg_read(counter_addr(f, 3), held_sojourn);
    queues.check_counter("MAX_SOJOURN", f, held_sojourn);
    queues.sojourn_lo[f] = 0;
    queues.sojourn_hi[f] = 0;

    race_flow = f;
    race_releases.delete();
    race_clear(f, 3, offset);
    race_quiet(f, 0);
    foreach (race_releases[i])
      edges.push_back(race_releases[i].at);
    race_consecutive("releases", f, offset, edges);

    reg_read(counter_addr(f, 3), value);
    burst_longest = queues.sojourn_hi[f];
    queues.sojourn_lo[f] = value;
    queues.sojourn_hi[f] = value;
  endtask

  task automatic sojourn_sweep(input int first_flow);
    int f;
    int value;
    int held_sojourn;
    int burst_longest;
    int previous;
    string line;
    line = "";
    previous = 1 << 30;
    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
      f = first_flow + offset - RACE_FIRST;
      sojourn_clear_round(f, offset, value, held_sojourn, burst_longest);
      line = {line, $sformatf(" %0d/%0d", held_sojourn, value)};
      if (held_sojourn <= burst_longest)
        fail($sformatf("offset %0d: the held packet of flow %0d set MAX_SOJOURN to %0d, no more than the burst's longest sojourn of %0d", offset, f, held_sojourn, burst_longest));
      if (value > burst_longest)
        fail($sformatf("offset %0d: MAX_SOJOURN[%0d] reads %0d after its clear, more than the burst's longest sojourn of %0d (before the clear it held %0d)", offset, f, value, burst_longest, held_sojourn));
      else if (value > previous)
        fail($sformatf("offset %0d: MAX_SOJOURN[%0d] reads %0d after its clear, %0d at offset %0d", offset, f, value, previous, offset - 1));
      previous = value;
    end
    $display("counter_races: MAX_SOJOURN before and after a clear at offsets %0d to %0d, flows %0d to %0d:%s", RACE_FIRST, RACE_LAST, first_flow, f, line);
  endtask

  // Reads of REL_PKTS and REL_BYTES, back to back, while the flow releases one descriptor a cycle. Each
  // read holds the count of one core cycle of its access: at least the releases that left the port before
  // its address was taken, at most those that left by its data plus the six that the release FIFO holds,
  // and for the bytes exactly the sum of the first releases in port order.
  task automatic read_race(input int f);
    race_read_t reads[$];
    race_read_t one;
    longint bytes[$];
    longint last_value [2];
    int resp;
    int low;
    int left;
    int high;
    int index;
    bit found;
    reg_write(counter_addr(f, 0), 0);
    reg_write(counter_addr(f, 1), 0);
    race_flow = f;
    race_releases.delete();
    for (int i = 0; i < RACE_READ_RELEASES; i++)
      enq_script.push_back('{flow: f, length: 1 + (7 * i) % 16});
    while (race_releases.size() < 8)
      @(ev_core);
    while (race_releases.size() < RACE_READ_RELEASES - 32) begin
      one.word = reads.size() % 2;
      axi_access(0, counter_addr(f, one.word), 0, 4'h0, resp, one.value);
      one.address_at = axi_last_accept;
      one.data_at = edge_count;
      if (resp != RESP_OKAY)
        fail($sformatf("read of %s[%0d] while it counts returned response %0d", counter_names[one.word], f, resp));
      reads.push_back(one);
    end
    race_quiet(f, 0);

    bytes.push_back(0);
    foreach (race_releases[i])
      bytes.push_back(bytes[i] + race_releases[i].length);
    for (int i = 1; i < race_releases.size(); i++)
      if (race_releases[i].at >= reads[0].address_at && race_releases[i].at <= reads[reads.size() - 1].data_at && race_releases[i].at != race_releases[i - 1].at + 1) begin
        fail($sformatf("flow %0d released at edges %0d and %0d while its counters were read, not one a cycle", f, race_releases[i - 1].at, race_releases[i].at));
        break;
      end

    last_value[0] = 0;
    last_value[1] = 0;
    foreach (reads[r]) begin
      low = 0;
      left = 0;
      foreach (race_releases[i]) begin
        if (race_releases[i].at < reads[r].address_at)
          low++;
        if (race_releases[i].at <= reads[r].data_at)
          left++;
      end
      high = left + RELEASE_FIFO;
      if (high > race_releases.size())
        high = race_releases.size();
      found = 0;
      index = 0;
      for (int j = low; j <= high; j++)
        if ((reads[r].word == 0 && reads[r].value == j) || (reads[r].word == 1 && longint'(unsigned'(reads[r].value)) == bytes[j])) begin
          found = 1;
          index = j;
        end
      if (!found)
        fail($sformatf("read %0d of %s[%0d] (address at edge %0d, data at edge %0d) returned %0d, expected the count of %0d to %0d releases (%0d to %0d bytes)", r, counter_names[reads[r].word], f, reads[r].address_at, reads[r].data_at, reads[r].value, low, high, bytes[low], bytes[high]));
      else if (longint'(unsigned'(reads[r].value)) < last_value[reads[r].word])
        fail($sformatf("read %0d of %s[%0d] returned %0d after an earlier read returned %0d", r, counter_names[reads[r].word], f, reads[r].value, last_value[reads[r].word]));
      last_value[reads[r].word] = longint'(unsigned'(reads[r].value));
    end
    $display("counter_races: %0d reads of REL_PKTS[%0d] and REL_BYTES[%0d] while %0d releases left one a cycle, up to %0d packets and %0d bytes", reads.size(), f, f, race_releases.size(), last_value[0], last_value[1]);
  endtask

  // DROP_PKTS of one flow driven past its 16-bit range, then held there and cleared

  localparam int DROP_CEILING = 65535;
  localparam int SATURATION_DROPS = 65600;
  localparam int SATURATION_MORE = 100;
  localparam int SATURATION_AFTER_CLEAR = 5;

  // drops of flow f, one a core cycle, each reported on enq_drop
  task automatic drop_run(input int f, input int count);
    longint span;
    race_drops.delete();
    for (int i = 0; i < count; i++)
      enq_script.push_back('{flow: f, length: 64});
    race_quiet(f, 1);
    if (race_drops.size() != count) begin
      fail($sformatf("%0d enqueues to flow %0d gave %0d drops", count, f, race_drops.size()));
      return;
    end
    span = race_drops[count - 1] - race_drops[0] + 1;
    if (span != count)
      fail($sformatf("%0d drops of flow %0d took %0d core cycles, not one a cycle", count, f, span));
  endtask

  task automatic drop_expect(input int f, input int expected, input string when, output int value);
    reg_read(counter_addr(f, 2), value);
    queues.check_counter("DROP_PKTS", f, longint'(unsigned'(value)));
    if (value != expected)
      fail($sformatf("DROP_PKTS[%0d] reads %0d %s, expected %0d", f, value, when, expected));
  endtask

  task automatic drop_saturation(input int f);
    longint start;
    int past;
    int held;
    int cleared;
    start = edge_count;
    reg_write(counter_addr(f, 2), 0);

    // past the ceiling
    drop_run(f, SATURATION_DROPS);
    drop_expect(f, DROP_CEILING, $sformatf("after %0d drops", SATURATION_DROPS), past);

    // held at the ceiling
    drop_run(f, SATURATION_MORE);
    drop_expect(f, DROP_CEILING, $sformatf("after %0d more drops", SATURATION_MORE), held);

    // counting again after a clear
    reg_write(counter_addr(f, 2), 0);
    drop_run(f, SATURATION_AFTER_CLEAR);
    drop_expect(f, SATURATION_AFTER_CLEAR, $sformatf("after its clear and %0d drops", SATURATION_AFTER_CLEAR), cleared);
    $display("counter_races: DROP_PKTS[%0d] read %0d after %0d drops of one a cycle, %0d after %0d more, and %0d after its clear and %0d more, in %0d core cycles", f, past, SATURATION_DROPS, held, SATURATION_MORE, cleared, SATURATION_AFTER_CLEAR, edge_count - start);
  endtask

  task automatic test_counter_races();
    int release_flow;
    int drop_flow;
    int sojourn_flow;
    int sojourn_flows;
    longint held_frame;
    bring_up();
    release_flow = 1;
    drop_flow = 2;
    sojourn_flow = 4;
    sojourn_flows = RACE_LAST - RACE_FIRST + 1;
    if (sojourn_flow + sojourn_flows > num_flows)
      fail($sformatf("%0d flows needed for the sojourn sweep, %0d present", sojourn_flow + sojourn_flows, num_flows));
    for (int d = 0; d < 3; d++)
      framer_window[d] = 48;
    fork
      race_monitor();
    join_none

    // the release flow on direction 0, the drop flow disabled at a limit of one, and one packet held in
    // each flow of the sojourn sweep on direction 2
    set_flow(release_flow, 0, 0, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 1);
    set_flow(drop_flow, 1, 0, 20'hFFFFF, 16'hFFFF, 1, 0);
    queues.exact[drop_flow] = 1;
    for (int f = sojourn_flow; f < sojourn_flow + sojourn_flows; f++)
      set_flow(f, 2, 0, 20'hFFFFF, 16'hFFFF, DESCRIPTORS, 0);
    enq_script.push_back('{flow: drop_flow, length: 64});
    for (int f = sojourn_flow; f < sojourn_flow + sojourn_flows; f++)
      enq_script.push_back('{flow: f, length: 32});
    held_frame = frame_number;

    // drops need no capacity, so they run while the bring-up's frame tick is awaited
    count_sweep(drop_flow, 2);
    race_flow = release_flow;
    count_sweep(release_flow, 0);
    count_sweep(release_flow, 1);
    read_race(release_flow);

    // the held packets wait at least two frame ticks
    while (frame_number < held_frame + 2)
      @(ev_quarter);
    wait_position(40);
    sojourn_sweep(sojourn_flow);

    // the drop flow, still disabled at its limit, past the range of its drop counter
    drop_saturation(drop_flow);

    set_flow_enable(drop_flow, 1);
    drain(4000);
    check_counters(release_flow, release_flow);
    check_counters(drop_flow, drop_flow);
    check_counters(sojourn_flow, sojourn_flow + sojourn_flows - 1);
  endtask

  // ---------------------------------------------------------------------------------------------------
  // Run, watchdog and verdict

  longint watchdog_limit = 400000;
  bit verdict_given = 1'b0;

  string run_names[$];
  int    name_start;

  initial begin
    if (test_name == "stamp" || test_name == "rates" || test_name == "resets" || test_name == "swap")
      watchdog_limit = 700000;
    // a run may name several tests, separated by commas, which run one after the other
    foreach (test_name[i])
      if (test_name[i] == ",") begin
        run_names.push_back(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    run_names.push_back(test_name.substr(name_start, test_name.len() - 1));
    foreach (run_names[i])
      run_test(run_names[i]);
    verdict();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "limits": test_limits();
      "tdm_edges": test_tdm_edges();
      "swap": test_swap();
      "credits": test_credits();
      "quarter_credits": test_quarter_credits();
      "resets": test_resets();
      "sync_phase": test_sync_phase();
      "stamp": test_stamp();
      "rates": test_rates();
      "fifo_stall": test_fifo_stall();
      "classes": test_classes();
      "axi": test_axi();
      "cases": test_cases();
      "counter_races": test_counter_races();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    wait_core(1);
    while (edge_count < watchdog_limit)
      @(ev_core);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_limit));
    verdict();
  end

  function automatic void verdict();
    if (verdict_given)
      return;
    verdict_given = 1;
    final_checks();
    $display("%s: %0d core cycles, %0d enqueues, %0d releases, %0d drops, %0d AXI accesses, %0d egress frames checked, %0d egress cycles and %0d bytes checked after quarter resets", test_name, edge_count, enq_transfers, rel_transfers, drops_seen, axi_accesses, tdm_frames_checked, restart_cycles_checked, partial_checked);
    if (bwm_ref_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches in test=%s, first: %s", bwm_ref_log::errors, test_name, bwm_ref_log::first[0]);
    $finish;
  endfunction

  function automatic void final_checks();
    if (strobe_gap_min < 20)
      fail($sformatf("egress strobes %0d core cycles apart, a divided period shorter than nominal", strobe_gap_min));
    if (checks_on && edge_count - quarter_last > 8)
      fail("the divided clocks stopped");
  endfunction

endmodule
