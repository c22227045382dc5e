`timescale 1ns / 1ps

// Four-state reset check of bwm: each domain's control outputs known from its reset on
module reset_tb;

  localparam real CORE_HALF = 6.1035;
  localparam      NUM_FLOWS = 40;
  localparam      SETTLE = 600;

  // Domains
  localparam CORE = 0;
  localparam HALF = 1;
  localparam QUARTER = 2;

  reg clk_core = 1'b0;
  always #(CORE_HALF) clk_core = ~clk_core;

  // Inputs
  reg         div_sync = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_half_n = 1'b0;
  reg         rst_quarter_n = 1'b0;
  reg  [31:0] tdm_in_data = 32'bx;
  reg  [3:0]  tdm_in_strobe = 4'd0;
  reg  [3:0]  tdm_in_fsync = 4'd0;
  reg  [15:0] cred_count = 16'd0;
  reg         enq_valid = 1'b0;
  reg  [35:0] enq_data = 36'bx;
  reg         rel_ready = 1'b0;
  reg  [15:0] s_axi_awaddr = 16'bx;
  reg         s_axi_awvalid = 1'b0;
  reg  [31:0] s_axi_wdata = 32'bx;
  reg  [3:0]  s_axi_wstrb = 4'bx;
  reg         s_axi_wvalid = 1'b0;
  reg         s_axi_bready = 1'b0;
  reg  [15:0] s_axi_araddr = 16'bx;
  reg         s_axi_arvalid = 1'b0;
  reg         s_axi_rready = 1'b0;

  // Outputs
  wire [7:0]  scan_out;
  wire [31:0] tdm_out_data;
  wire [3:0]  tdm_out_strobe;
  wire [3:0]  tdm_out_fsync;
  wire        enq_ready;
  wire        enq_drop;
  wire [15:0] enq_drop_handle;
  wire        rel_valid;
  wire [37:0] rel_data;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;

  // Functional mode: scan inputs and the protection bits are ignored, so they stay X.
  bwm u_dut (
    .clk_core        (clk_core),
    .scan_clk        (1'b0),
    .div_sync        (div_sync),
    .rst_core_n      (rst_core_n),
    .rst_half_n      (rst_half_n),
    .rst_quarter_n   (rst_quarter_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'bx),
    .scan_out        (scan_out),
    .tdm_in_data     (tdm_in_data),
    .tdm_in_strobe   (tdm_in_strobe),
    .tdm_in_fsync    (tdm_in_fsync),
    .tdm_out_data    (tdm_out_data),
    .tdm_out_strobe  (tdm_out_strobe),
    .tdm_out_fsync   (tdm_out_fsync),
    .cred_count      (cred_count),
    .enq_valid       (enq_valid),
    .enq_ready       (enq_ready),
    .enq_data        (enq_data),
    .enq_drop        (enq_drop),
    .enq_drop_handle (enq_drop_handle),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_data        (rel_data),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (3'bx),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (3'bx),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready)
  );

  // Divided clock edges
  // A div_sync pulse sampled on core edge n makes edge n+1 a rising edge of both divided clocks, and every
  // second and fourth core edge after it. We count core edges from there.
  integer core_edge = -1;
  integer divider_phase = -1;
  reg     sync_sampled = 1'b0;
  event   half_edge;
  event   quarter_edge;

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    if (sync_sampled)
      divider_phase = 0;
    else if (divider_phase >= 0)
      divider_phase = (divider_phase + 1) % 4;
    sync_sampled = div_sync;
    if (divider_phase >= 0 && divider_phase % 2 == 0)
      -> half_edge;
    if (divider_phase == 0)
      -> quarter_edge;
  end

  // Reset windows, counted in edges of each domain's clock since its pin last moved
  // A pin that falls between edges passes the synchronizer on the second edge after it, and a pin that
  // rises leaves the domain in reset up to the third edge after it, so every output of the domain must be
  // known from the second edge after the fall on, and 0 until the third edge after the rise.
  integer since_fall [0:2];
  integer since_rise [0:2];
  reg     armed [0:2];
  reg     pin_low [0:2];

  initial begin : window_setup
    integer domain;
    for (domain = 0; domain < 3; domain = domain + 1) begin
      since_fall[domain] = -1;
      since_rise[domain] = -1;
      armed[domain] = 1'b0;
      pin_low[domain] = 1'b1;
    end
  end

  task automatic count_edge;
    input integer domain;
    begin
      if (since_fall[domain] >= 0)
        since_fall[domain] = since_fall[domain] + 1;
      if (since_rise[domain] >= 0)
        since_rise[domain] = since_rise[domain] + 1;
      if (pin_low[domain] && since_fall[domain] >= 2 && !armed[domain]) begin
        armed[domain] = 1'b1;
        $display("%0.1f ns: outputs of domain %0d checked from here on", $realtime, domain);
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (divider_phase >= 0)
      count_edge(CORE);
  end

  always @(half_edge) count_edge(HALF);
  always @(quarter_edge) count_edge(QUARTER);

  function in_reset;
    input integer domain;
    begin
      in_reset = (pin_low[domain] && since_fall[domain] >= 2)
               || (!pin_low[domain] && since_rise[domain] >= 0 && since_rise[domain] <= 2);
    end
  endfunction

  // The quarter domain's synchronized reset, which the core samples for rel_valid on the next core edge
  reg quarter_held = 1'b0;
  wire quarter_reset_state = (pin_low[QUARTER] && since_fall[QUARTER] >= 2)
                          || (!pin_low[QUARTER] && since_rise[QUARTER] >= 0 && since_rise[QUARTER] <= 1);

  // Checks at every falling core edge, half a cycle after the outputs move
  integer errors = 0;
  integer checks = 0;

  task automatic expect_known;
    input [8*24-1:0] name;
    input [63:0] value;
    input integer width;
    integer bit_index;
    begin
      checks = checks + 1;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          errors = errors + 1;
          if (errors <= 20)
            $display("%0.1f ns: %0s bit %0d is %b", $realtime, name, bit_index, value[bit_index]);
        end
      end
    end
  endtask

  task automatic expect_low;
    input [8*24-1:0] name;
    input [63:0] value;
    input integer width;
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0) begin
          errors = errors + 1;
          if (errors <= 20)
            $display("%0.1f ns: %0s bit %0d is %b in reset", $realtime, name, bit_index, value[bit_index]);
        end
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (armed[CORE]) begin
      expect_known("enq_ready", enq_ready, 1);
      expect_known("enq_drop", enq_drop, 1);
      expect_known("rel_valid", rel_valid, 1);
      if (enq_drop === 1'b1)
        expect_known("enq_drop_handle", enq_drop_handle, 16);
      if (rel_valid === 1'b1)
        expect_known("rel_data", rel_data, 38);
    end
    if (in_reset(CORE)) begin
      expect_low("enq_ready", enq_ready, 1);
      expect_low("enq_drop", enq_drop, 1);
      expect_low("rel_valid", rel_valid, 1);
    end
    if (quarter_held)
      expect_low("rel_valid", rel_valid, 1);
    quarter_held = quarter_reset_state;

    if (armed[HALF]) begin
      expect_known("s_axi_awready", s_axi_awready, 1);
      expect_known("s_axi_wready", s_axi_wready, 1);
      expect_known("s_axi_arready", s_axi_arready, 1);
      expect_known("s_axi_bvalid", s_axi_bvalid, 1);
      expect_known("s_axi_rvalid", s_axi_rvalid, 1);
      if (s_axi_bvalid === 1'b1)
        expect_known("s_axi_bresp", s_axi_bresp, 2);
      if (s_axi_rvalid === 1'b1)
        expect_known("s_axi_rresp", s_axi_rresp, 2);
    end
    if (in_reset(HALF)) begin
      expect_low("s_axi_awready", s_axi_awready, 1);
      expect_low("s_axi_wready", s_axi_wready, 1);
      expect_low("s_axi_arready", s_axi_arready, 1);
      expect_low("s_axi_bvalid", s_axi_bvalid, 1);
      expect_low("s_axi_rvalid", s_axi_rvalid, 1);
    end

    if (armed[QUARTER]) begin
      expect_known("tdm_out_strobe", tdm_out_strobe, 4);
      expect_known("tdm_out_fsync", tdm_out_fsync, 4);
    end
    if (in_reset(QUARTER)) begin
      expect_low("tdm_out_strobe", tdm_out_strobe, 4);
      expect_low("tdm_out_fsync", tdm_out_fsync, 4);
    end
  end

  // Traffic counts
  integer enqueues = 0;
  integer drops = 0;
  integer releases = 0;
  integer responses = 0;
  integer strobes = 0;

  always @(posedge clk_core) begin
    if (enq_valid === 1'b1 && enq_ready === 1'b1)
      enqueues = enqueues + 1;
    if (enq_drop === 1'b1)
      drops = drops + 1;
    if (rel_valid === 1'b1 && rel_ready === 1'b1)
      releases = releases + 1;
  end

  always @(quarter_edge) begin
    if (tdm_out_strobe === 4'hF)
      strobes = strobes + 1;
  end

  // Descriptor traffic
  // Flows 0 to 3 are enabled; flow 3 has a limit of 2, and flow 45 is out of range, so both drop.
  reg traffic = 1'b0;
  reg [5:0] flow;
  reg [13:0] length;
  integer handle = 0;

  always @(posedge clk_core) begin
    #1;
    enq_valid = traffic && ($random % 3 != 0);
    if (enq_valid) begin
      case ($random & 7)
        0: flow = 6'd45;
        1, 2: flow = 6'd3;
        default: flow = $random & 3;
      endcase
      handle = handle + 1;
      length = 14'd64 + ($random & 14'h3FF);
      enq_data = {flow, length, handle[15:0]};
    end else begin
      enq_data = 36'bx;
    end
    rel_ready = traffic && ($random % 4 != 0);
  end

  // TDM traffic: a frame sync every 2,560 quarter cycles, random strobes, and X in every byte lane
  // without a strobe. Each framer returns up to three credits a cycle.
  integer frame_timer = 0;
  integer lane;

  always @(quarter_edge) begin
    #1;
    tdm_in_fsync = (frame_timer == 0) ? 4'hF : 4'h0;
    tdm_in_strobe = $random;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (tdm_in_strobe[lane])
        tdm_in_data[8*lane +: 8] = $random;
      else
        tdm_in_data[8*lane +: 8] = 8'bx;
      cred_count[4*lane +: 4] = $random & 3;
    end
    frame_timer = (frame_timer + 1) % 2560;
  end

  // AXI4-Lite master
  // Configuration writes first, then a loop of reads and writes of core and crossbar registers. An access
  // under way when the half reset comes is abandoned, as the interface specifies.
  localparam AXI_IDLE = 0;
  localparam AXI_ADDRESS = 1;
  localparam AXI_RESPONSE = 2;

  integer axi_state = AXI_IDLE;
  integer axi_step = 0;
  integer axi_wait = 0;
  integer axi_timeouts = 0;
  reg        axi_write;
  reg [15:0] axi_addr;
  reg [31:0] axi_data;
  reg        axi_enable = 1'b0;

  task next_access;
    integer config_flow;
    begin
      axi_write = 1'b1;
      axi_data = 32'd0;
      if (axi_step < 12) begin
        config_flow = axi_step / 3;
        case (axi_step % 3)
          0: begin
            axi_addr = 16'h1000 + 16 * config_flow;
            axi_data = 32'hFFFFF;
          end
          1: begin
            axi_addr = 16'h1004 + 16 * config_flow;
            axi_data = 32'hFFFF;
          end
          default: begin
            axi_addr = 16'h1008 + 16 * config_flow;
            axi_data = {6'd0, (config_flow == 3) ? 10'd2 : 10'd512, 5'd0, 3'd0, 2'd0, config_flow[1:0], 3'd0, 1'b1};
          end
        endcase
      end else begin
        case (axi_step % 6)
          0: begin
            axi_write = 1'b0;
            axi_addr = 16'h000C;
          end
          1: begin
            axi_addr = 16'h0100 + 4 * (axi_step % 8);
            axi_data = 32'd1536;
          end
          2: begin
            axi_write = 1'b0;
            axi_addr = 16'h2000 + 16 * (axi_step % 4);
          end
          3: begin
            axi_write = 1'b0;
            axi_addr = 16'h0040;
          end
          4: begin
            axi_addr = 16'h0004;
            axi_data = 32'd0;
          end
          default: begin
            axi_write = 1'b0;
            axi_addr = 16'h100C;
          end
        endcase
      end
      axi_step = axi_step + 1;
    end
  endtask

  // The handshakes are taken at the edge, before the outputs move.
  reg awready_seen;
  reg arready_seen;
  reg bvalid_seen;
  reg rvalid_seen;

  always @(half_edge) begin
    awready_seen = s_axi_awready;
    arready_seen = s_axi_arready;
    bvalid_seen = s_axi_bvalid;
    rvalid_seen = s_axi_rvalid;
    #1;
    if (!axi_enable || !rst_half_n) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      s_axi_awaddr = 16'bx;
      s_axi_wdata = 32'bx;
      s_axi_wstrb = 4'bx;
      s_axi_araddr = 16'bx;
      axi_state = AXI_IDLE;
    end else begin
      case (axi_state)
        AXI_IDLE: begin
          next_access;
          if (axi_write) begin
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            s_axi_awaddr = axi_addr;
            s_axi_wdata = axi_data;
            s_axi_wstrb = 4'hF;
          end else begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr = axi_addr;
          end
          axi_wait = 0;
          axi_state = AXI_ADDRESS;
        end
        AXI_ADDRESS: begin
          if ((s_axi_awvalid && awready_seen === 1'b1) || (s_axi_arvalid && arready_seen === 1'b1)) begin
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_arvalid = 1'b0;
            s_axi_awaddr = 16'bx;
            s_axi_wdata = 32'bx;
            s_axi_wstrb = 4'bx;
            s_axi_araddr = 16'bx;
            s_axi_bready = axi_write;
            s_axi_rready = !axi_write;
            axi_state = AXI_RESPONSE;
          end
        end
        default: begin
          if ((s_axi_bready && bvalid_seen === 1'b1) || (s_axi_rready && rvalid_seen === 1'b1)) begin
            responses = responses + 1;
            s_axi_bready = 1'b0;
            s_axi_rready = 1'b0;
            axi_state = AXI_IDLE;
          end
        end
      endcase
      axi_wait = axi_wait + 1;
      if (axi_state != AXI_IDLE && axi_wait > 100) begin
        axi_timeouts = axi_timeouts + 1;
        $display("%0.1f ns: AXI access to %h has no answer after 100 half cycles", $realtime, axi_addr);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        axi_state = AXI_IDLE;
      end
    end
  end

  // Reset pins move 3 ns after a core edge, away from every clock edge.
  task automatic reset_pin;
    input integer domain;
    input value;
    begin
      case (domain)
        CORE: rst_core_n = value;
        HALF: rst_half_n = value;
        default: rst_quarter_n = value;
      endcase
      pin_low[domain] = !value;
      if (value)
        since_rise[domain] = 0;
      else
        since_fall[domain] = 0;
    end
  endtask

  task automatic wait_domain_edges;
    input integer domain;
    input integer count;
    integer counted;
    begin
      for (counted = 0; counted < count; counted = counted + 1) begin
        case (domain)
          CORE: @(posedge clk_core);
          HALF: @(half_edge);
          default: @(quarter_edge);
        endcase
      end
      #3;
    end
  endtask

  // One domain's reset alone, held for its minimum pulse of two periods of its clock
  task automatic reset_alone;
    input integer domain;
    input [8*8-1:0] name;
    begin
      $display("%0.1f ns: %0s reset alone, in traffic", $realtime, name);
      wait_domain_edges(domain, 1);
      reset_pin(domain, 1'b0);
      wait_domain_edges(domain, 2);
      reset_pin(domain, 1'b1);
      repeat (SETTLE) @(posedge clk_core);
    end
  endtask

  reg [8*256-1:0] dump_name;

  initial begin
    if ($value$plusargs("dump=%s", dump_name)) begin
      $dumpfile(dump_name);
      $dumpvars(1, reset_tb);
    end

    // Power-on: all resets low, then the divider is aligned, then each reset is held for its minimum
    // pulse counted from the first edge of its running clock.
    pin_low[CORE] = 1'b1;
    pin_low[HALF] = 1'b1;
    pin_low[QUARTER] = 1'b1;
    repeat (3) @(posedge clk_core);
    since_fall[CORE] = 0;
    since_fall[HALF] = 0;
    since_fall[QUARTER] = 0;
`ifdef GATE_LEVEL
    // The divider flops have no reset. In gates an unknown count stays unknown through the divider's
    // logic, where a real flop powers up at 0 or 1, so we hold them at 0 up to the aligned edge,
    // which then loads a known count.
    #3 force u_dut.u_clocks.\divider[0]  = 1'b0;
    force u_dut.u_clocks.\divider[1]  = 1'b0;
    div_sync = 1'b1;
`else
    #3 div_sync = 1'b1;
`endif
    @(posedge clk_core);
    #3 div_sync = 1'b0;
    @(posedge clk_core);
`ifdef GATE_LEVEL
    #1 release u_dut.u_clocks.\divider[0] ;
    release u_dut.u_clocks.\divider[1] ;
`endif
    fork
      begin
        wait_domain_edges(CORE, 2);
        reset_pin(CORE, 1'b1);
      end
      begin
        wait_domain_edges(HALF, 2);
        reset_pin(HALF, 1'b1);
      end
      begin
        wait_domain_edges(QUARTER, 2);
        reset_pin(QUARTER, 1'b1);
      end
    join
    $display("%0.1f ns: power-on resets released", $realtime);

    // Traffic
    repeat (4) @(posedge clk_core);
    axi_enable = 1'b1;
    traffic = 1'b1;
    repeat (2 * SETTLE) @(posedge clk_core);

    // Each domain alone
    reset_alone(CORE, "core");
    reset_alone(HALF, "half");
    reset_alone(QUARTER, "quarter");

    // Verdict
    $display("reset_tb: %0d output checks, %0d enqueues, %0d drops, %0d releases, %0d AXI responses, %0d egress strobes",
             checks, enqueues, drops, releases, responses, strobes);
    if (enqueues == 0 || drops == 0 || releases == 0 || responses == 0 || strobes == 0 || axi_timeouts != 0) begin
      $display("reset_tb: the traffic did not reach every port");
      errors = errors + 1;
    end
    if (!armed[CORE] || !armed[HALF] || !armed[QUARTER]) begin
      $display("reset_tb: a domain never entered reset");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("RESET PASS");
      $finish;
    end else begin
      $display("reset_tb: %0d errors", errors);
      $display("RESET FAIL");
      $fatal(1);
    end
  end

endmodule
