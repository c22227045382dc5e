// Hybrid E1/Ethernet bandwidth manager: slot crossbar, descriptor queues, hierarchical shaper and AXI4-Lite control
module bwm #(
  parameter NUM_FLOWS = 40
) (
  // Clocks, sync and resets
  input  wire        clk_core,
  input  wire        scan_clk,
  input  wire        div_sync,
  input  wire        rst_core_n,
  input  wire        rst_half_n,
  input  wire        rst_quarter_n,

  // Test
  input  wire        test_mode,
  input  wire        scan_en,
  // scan_in joins the chains when they are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]  scan_out,

  // TDM ingress and egress
  input  wire [31:0] tdm_in_data,
  input  wire [3:0]  tdm_in_strobe,
  input  wire [3:0]  tdm_in_fsync,
  output wire [31:0] tdm_out_data,
  output wire [3:0]  tdm_out_strobe,
  output wire [3:0]  tdm_out_fsync,

  // Framer credits
  input  wire [15:0] cred_count,

  // Enqueue
  input  wire        enq_valid,
  output wire        enq_ready,
  input  wire [35:0] enq_data,
  output wire        enq_drop,
  output wire [15:0] enq_drop_handle,

  // Release
  output wire        rel_valid,
  input  wire        rel_ready,
  output wire [37:0] rel_data,

  // AXI4-Lite
  input  wire [15:0] s_axi_awaddr,
  input  wire [2:0]  s_axi_awprot,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [15:0] s_axi_araddr,
  input  wire [2:0]  s_axi_arprot,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready
);

  localparam NF = NUM_FLOWS;

  // Clocks and resets
  wire core_clk;
  wire half_clk;
  wire quarter_clk;
  wire core_rst_n;
  wire half_rst_n;
  wire quarter_rst_n;

  // Crossbar register bus
  wire        xb_req;
  wire        xb_we;
  wire [15:0] xb_addr;
  wire [31:0] xb_wdata;
  wire [3:0]  xb_wstrb;
  wire        xb_ack;
  wire [31:0] xb_rdata;
  wire        xb_err;

  // Core register bus
  wire        cb_req;
  wire        cb_we;
  wire [15:0] cb_addr;
  wire [31:0] cb_wdata;
  wire [31:0] cb_rdata;
  wire        cb_err;

  // Ingress timer, slot words and egress bytes
  wire        quarter_phase;
  wire [8:0]  ingress_slot;
  wire [2:0]  ingress_cycle;
  wire        ingress_parity;
  wire [31:0] ingress_word;
  wire [3:0]  ingress_misaligned;
  wire        frame_toggle;
  wire [1:0]  reference_direction;
  wire [31:0] egress_word;
  wire [39:0] conn_count;

  // Flow state
  wire [NF-1:0]    flow_nonempty;
  wire [NF-1:0]    flow_eligible;
  wire [2*NF-1:0]  flow_dir;
  wire [3*NF-1:0]  flow_class;
  wire [10*NF-1:0] flow_limit;

  // Release pipeline
  wire [3:0]  pick_valid;
  wire [23:0] pick_flow;
  wire [3:0]  dir_ok;
  wire        grant_valid;
  wire [1:0]  grant_dir;
  wire [5:0]  grant_flow;
  wire        deq_valid;
  wire [1:0]  deq_dir;
  wire [5:0]  deq_flow;
  wire [13:0] deq_length;
  wire [15:0] deq_handle;
  wire [15:0] deq_sojourn;
  wire        rel_fire;
  wire [1:0]  rel_fire_dir;
  wire        drop_valid;
  wire [5:0]  drop_flow;
  wire        drop_invalid;

  // Register read
  wire [NF-1:0]    flow_read_select;
  wire [1:0]       flow_read_word;
  wire [32*NF-1:0] flow_read_data;
  wire [2:0]       quantum_read_class;
  wire [63:0]      quantum_read;
  wire [63:0]      port_capacity;
  wire [63:0]  credits;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  bwm_clocks u_clocks (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .div_sync      (div_sync),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_quarter_n (rst_quarter_n),
    .core_clk      (core_clk),
    .half_clk      (half_clk),
    .quarter_clk   (quarter_clk),
    .core_rst_n    (core_rst_n),
    .half_rst_n    (half_rst_n),
    .quarter_rst_n (quarter_rst_n)
  );

  bwm_axi #(
    .NUM_FLOWS (NF)
  ) u_axi (
    .half_clk      (half_clk),
    .half_rst_n    (half_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .quarter_rst_n (quarter_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .xb_req        (xb_req),
    .xb_we         (xb_we),
    .xb_addr       (xb_addr),
    .xb_wdata      (xb_wdata),
    .xb_wstrb      (xb_wstrb),
    .xb_ack        (xb_ack),
    .xb_rdata      (xb_rdata),
    .xb_err        (xb_err),
    .cb_req        (cb_req),
    .cb_we         (cb_we),
    .cb_addr       (cb_addr),
    .cb_wdata      (cb_wdata),
    .cb_rdata      (cb_rdata),
    .cb_err        (cb_err)
  );

  // TDM and crossbar
  bwm_tdm_rx u_tdm_rx (
    .quarter_clk         (quarter_clk),
    .quarter_rst_n       (quarter_rst_n),
    .tdm_in_data         (tdm_in_data),
    .tdm_in_strobe       (tdm_in_strobe),
    .tdm_in_fsync        (tdm_in_fsync),
    .reference_direction (reference_direction),
    .quarter_phase       (quarter_phase),
    .ingress_slot        (ingress_slot),
    .ingress_cycle       (ingress_cycle),
    .ingress_parity      (ingress_parity),
    .ingress_word        (ingress_word),
    .ingress_misaligned  (ingress_misaligned),
    .frame_toggle        (frame_toggle)
  );

  bwm_tdm_tx u_tdm_tx (
    .quarter_clk    (quarter_clk),
    .quarter_rst_n  (quarter_rst_n),
    .ingress_slot   (ingress_slot),
    .ingress_cycle  (ingress_cycle),
    .egress_word    (egress_word),
    .tdm_out_data   (tdm_out_data),
    .tdm_out_strobe (tdm_out_strobe),
    .tdm_out_fsync  (tdm_out_fsync)
  );

  bwm_xbar u_xbar (
    .half_clk            (half_clk),
    .half_rst_n          (half_rst_n),
    .quarter_phase       (quarter_phase),
    .ingress_slot        (ingress_slot),
    .ingress_cycle       (ingress_cycle),
    .ingress_parity      (ingress_parity),
    .ingress_word        (ingress_word),
    .ingress_misaligned  (ingress_misaligned),
    .reference_direction (reference_direction),
    .egress_word         (egress_word),
    .xb_req              (xb_req),
    .xb_we               (xb_we),
    .xb_addr             (xb_addr),
    .xb_wdata            (xb_wdata),
    .xb_wstrb            (xb_wstrb),
    .xb_ack              (xb_ack),
    .xb_rdata            (xb_rdata),
    .xb_err              (xb_err),
    .conn_count          (conn_count)
  );

  // Descriptor queues and release
  bwm_queue #(
    .NUM_FLOWS (NF)
  ) u_queue (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .frame_toggle    (frame_toggle),
    .enq_valid       (enq_valid),
    .enq_ready       (enq_ready),
    .enq_data        (enq_data),
    .enq_drop        (enq_drop),
    .enq_drop_handle (enq_drop_handle),
    .flow_limit      (flow_limit),
    .flow_nonempty   (flow_nonempty),
    .grant_valid     (grant_valid),
    .grant_dir       (grant_dir),
    .grant_flow      (grant_flow),
    .deq_valid       (deq_valid),
    .deq_dir         (deq_dir),
    .deq_flow        (deq_flow),
    .deq_length      (deq_length),
    .deq_handle      (deq_handle),
    .deq_sojourn     (deq_sojourn),
    .drop_valid      (drop_valid),
    .drop_flow       (drop_flow),
    .drop_invalid    (drop_invalid)
  );

  bwm_release u_release (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .quarter_rst_n (quarter_rst_n),
    .pick_valid    (pick_valid),
    .pick_flow     (pick_flow),
    .dir_ok        (dir_ok),
    .grant_valid   (grant_valid),
    .grant_dir     (grant_dir),
    .grant_flow    (grant_flow),
    .deq_valid     (deq_valid),
    .deq_dir       (deq_dir),
    .deq_flow      (deq_flow),
    .deq_length    (deq_length),
    .deq_handle    (deq_handle),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_data      (rel_data),
    .rel_fire      (rel_fire),
    .rel_fire_dir  (rel_fire_dir)
  );

  // Token buckets
  genvar f;
  generate
    for (f = 0; f < NF; f = f + 1) begin : g_bucket
      bwm_bucket #(
        .FLOW (f)
      ) u_bucket (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .cb_req        (cb_req),
        .cb_we         (cb_we),
        .cb_addr       (cb_addr),
        .cb_wdata      (cb_wdata),
        .deq_valid     (deq_valid),
        .deq_flow      (deq_flow),
        .deq_length    (deq_length),
        .flow_eligible (flow_eligible[f]),
        .flow_dir      (flow_dir[2*f+1:2*f]),
        .flow_class    (flow_class[3*f+2:3*f]),
        .flow_limit    (flow_limit[10*f+9:10*f]),
        .read_select   (flow_read_select[f]),
        .read_word     (flow_read_word),
        .read_data     (flow_read_data[32*f+31:32*f])
      );
    end
  endgenerate

  // Pickers and port shapers, one of each per direction
  genvar d;
  generate
    for (d = 0; d < 4; d = d + 1) begin : g_direction
      bwm_picker #(
        .DIR       (d),
        .NUM_FLOWS (NF)
      ) u_picker (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .cb_req        (cb_req),
        .cb_we         (cb_we),
        .cb_addr       (cb_addr),
        .cb_wdata      (cb_wdata),
        .flow_eligible (flow_eligible),
        .flow_nonempty (flow_nonempty),
        .flow_dir      (flow_dir),
        .flow_class    (flow_class),
        .pick_valid    (pick_valid[d]),
        .pick_flow     (pick_flow[6*d+5:6*d]),
        .grant_valid   (grant_valid),
        .grant_dir     (grant_dir),
        .deq_valid     (deq_valid),
        .deq_dir       (deq_dir),
        .deq_flow      (deq_flow),
        .deq_length    (deq_length),
        .read_class    (quantum_read_class),
        .read_quantum  (quantum_read[16*d+15:16*d])
      );

      bwm_port_shaper #(
        .DIR (d)
      ) u_port_shaper (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .quarter_clk   (quarter_clk),
        .quarter_rst_n (quarter_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .cred_count    (cred_count),
        .frame_toggle  (frame_toggle),
        .conn_count    (conn_count),
        .cb_req        (cb_req),
        .cb_we         (cb_we),
        .cb_addr       (cb_addr),
        .cb_wdata      (cb_wdata),
        .grant_valid   (grant_valid),
        .grant_dir     (grant_dir),
        .deq_valid     (deq_valid),
        .deq_dir       (deq_dir),
        .deq_length    (deq_length),
        .rel_fire      (rel_fire),
        .rel_fire_dir  (rel_fire_dir),
        .dir_ok        (dir_ok[d]),
        .port_capacity (port_capacity[16*d+15:16*d]),
        .credits       (credits[16*d+15:16*d])
      );
    end
  endgenerate

  // Counters and the core register read mux
  bwm_counters #(
    .NUM_FLOWS (NF)
  ) u_counters (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .cb_req             (cb_req),
    .cb_we              (cb_we),
    .cb_addr            (cb_addr),
    .cb_rdata           (cb_rdata),
    .cb_err             (cb_err),
    .deq_valid          (deq_valid),
    .deq_flow           (deq_flow),
    .deq_length         (deq_length),
    .deq_sojourn        (deq_sojourn),
    .drop_valid         (drop_valid),
    .drop_flow          (drop_flow),
    .drop_invalid       (drop_invalid),
    .flow_read_select   (flow_read_select),
    .flow_read_word     (flow_read_word),
    .flow_read_data     (flow_read_data),
    .quantum_read_class (quantum_read_class),
    .quantum_read       (quantum_read),
    .port_capacity      (port_capacity),
    .credits            (credits)
  );

endmodule
