// AXI4-Lite slave of the register map, on the half clock.
// We serve one access at a time, and a write is taken once both its address and its data are offered, so a
// write offered together with a read goes first. ID, NUM_FLOWS and unmapped addresses are answered here,
// crossbar registers go out on the xb bus, and core registers go to the core domain as a one-cycle cb_req
// whose read data we sample two half cycles later. A core access returns SLVERR unless the core domain takes
// its request and stays out of reset until we sample the answer.
module bwm_axi #(
  parameter NUM_FLOWS = 40
) (
  input  wire        half_clk,
  input  wire        half_rst_n,
  input  wire        core_clk,
  // core_rst_n is also sampled as data, for STATUS
  // verilator lint_off SYNCASYNCNET
  input  wire        core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  wire        quarter_rst_n,

  // AXI4-Lite
  input  wire [15:0] s_axi_awaddr,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [2:0]  s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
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
  // verilator lint_off UNUSEDSIGNAL
  input  wire [2:0]  s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,

  // Crossbar bus
  output wire        xb_req,
  output wire        xb_we,
  output wire [15:0] xb_addr,
  output wire [31:0] xb_wdata,
  output wire [3:0]  xb_wstrb,
  input  wire        xb_ack,
  input  wire [31:0] xb_rdata,
  input  wire        xb_err,

  // Core bus
  output reg         cb_req,
  output wire        cb_we,
  output wire [15:0] cb_addr,
  output wire [31:0] cb_wdata,
  input  wire [31:0] cb_rdata,
  input  wire        cb_err
);

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_ACCEPT = 3'd1;
  localparam [2:0] STATE_DECODE = 3'd2;
  localparam [2:0] STATE_CROSSBAR = 3'd3;
  localparam [2:0] STATE_CORE = 3'd4;
  localparam [2:0] STATE_RESPONSE = 3'd5;

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam [31:0] ID_VALUE = 32'h42574D01;
  localparam [31:0] FLOW_COUNT = NUM_FLOWS;

  reg [2:0]  state;
  reg        write_ready;
  reg        read_ready;
  reg        access_write;
  reg [15:0] access_addr;
  reg [31:0] access_wdata;
  reg [3:0]  access_wstrb;
  reg        xb_req_reg;
  reg        cb_start;
  reg        bvalid;
  reg        rvalid;
  reg [1:0]  resp;
  reg [31:0] rdata;

  // Reset state of the other domains
  reg core_in_reset;
  reg quarter_in_reset;

  always @(posedge half_clk) begin
    core_in_reset <= ~core_rst_n;
    quarter_in_reset <= ~quarter_rst_n;
  end

  // Address decode
  wire [13:0] word_addr = access_addr[15:2];
  wire        flow_in_range = {24'd0, access_addr[11:4]} < FLOW_COUNT;

  wire id_hit = word_addr == 14'h0000;
  wire num_flows_hit = word_addr == 14'h0004;
  wire status_hit = word_addr == 14'h0003;

  wire crossbar_hit = (word_addr == 14'h0001)
                    | (word_addr == 14'h0002)
                    | status_hit
                    | (access_addr[15:4] == 12'h003)
                    | (access_addr[15:12] == 4'h8);

  wire core_hit = (word_addr == 14'h0005)
                | (access_addr[15:4] == 12'h002)
                | (access_addr[15:4] == 12'h004)
                | (access_addr[15:7] == 9'h002)
                | ((access_addr[15:12] == 4'h1) & flow_in_range)
                | ((access_addr[15:12] == 4'h2) & flow_in_range);

  wire [31:0] local_rdata = id_hit ? ID_VALUE : FLOW_COUNT;
  wire        local_error = ~(id_hit | num_flows_hit);

  wire [31:0] status_bits = {14'd0, quarter_in_reset, core_in_reset, 16'd0};
  wire [31:0] crossbar_rdata = status_hit ? (xb_rdata | status_bits) : xb_rdata;

  // Core domain request
  // The half-cycle cb_start pulse becomes one core cycle of cb_req. start_seen is set in reset, so a pulse
  // that overlaps the end of a core reset is dropped rather than issued late.
  reg start_seen;
  reg core_live;

  wire new_request = cb_start & ~start_seen;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_seen <= 1'b1;
      cb_req <= 1'b0;
      core_live <= 1'b0;
    end else begin
      start_seen <= cb_start;
      cb_req <= new_request;
      if (new_request)
        core_live <= 1'b1;
    end
  end

  // core_live is set by every request and cleared only by a core reset, so when we sample the read data it
  // shows that the core domain took the request and has stayed out of reset since.
  wire core_error = cb_err | ~core_live;

  // Access sequence
  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      state <= STATE_IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 16'd0;
      xb_req_reg <= 1'b0;
      cb_start <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      resp <= RESP_OKAY;
      rdata <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b1;
            access_write <= 1'b1;
            state <= STATE_ACCEPT;
          end else if (s_axi_arvalid) begin
            read_ready <= 1'b1;
            access_write <= 1'b0;
            state <= STATE_ACCEPT;
          end
        end

        STATE_ACCEPT: begin
          write_ready <= 1'b0;
          read_ready <= 1'b0;
          if (access_write)
            access_addr <= s_axi_awaddr;
          else
            access_addr <= s_axi_araddr;
          state <= STATE_DECODE;
        end

        STATE_DECODE: begin
          if (crossbar_hit) begin
            xb_req_reg <= 1'b1;
            state <= STATE_CROSSBAR;
          end else if (core_hit) begin
            cb_start <= 1'b1;
            state <= STATE_CORE;
          end else begin
            bvalid <= access_write;
            rvalid <= ~access_write;
            resp <= local_error ? RESP_SLVERR : RESP_OKAY;
            if (!access_write)
              rdata <= local_error ? 32'd0 : local_rdata;
            state <= STATE_RESPONSE;
          end
        end

        STATE_CROSSBAR: begin
          xb_req_reg <= 1'b0;
          if (xb_ack) begin
            bvalid <= access_write;
            rvalid <= ~access_write;
            resp <= xb_err ? RESP_SLVERR : RESP_OKAY;
            if (!access_write)
              rdata <= xb_err ? 32'd0 : crossbar_rdata;
            state <= STATE_RESPONSE;
          end
        end

        // cb_start lasts the first half cycle here, and we take the answer at the end of the second.
        STATE_CORE: begin
          cb_start <= 1'b0;
          if (!cb_start) begin
            bvalid <= access_write;
            rvalid <= ~access_write;
            resp <= core_error ? RESP_SLVERR : RESP_OKAY;
            if (!access_write)
              rdata <= core_error ? 32'd0 : cb_rdata;
            state <= STATE_RESPONSE;
          end
        end

        STATE_RESPONSE: begin
          if ((bvalid && s_axi_bready) || (rvalid && s_axi_rready)) begin
            bvalid <= 1'b0;
            rvalid <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Write data
  always @(posedge half_clk) begin
    if (state == STATE_ACCEPT) begin
      access_wdata <= s_axi_wdata;
      access_wstrb <= s_axi_wstrb;
    end
  end

  // AXI outputs
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid = bvalid;
  assign s_axi_bresp = resp;
  assign s_axi_rvalid = rvalid;
  assign s_axi_rresp = resp;
  assign s_axi_rdata = rdata;

  // Local buses
  assign xb_req = xb_req_reg;
  assign xb_we = access_write;
  assign xb_addr = access_addr;
  assign xb_wdata = access_wdata;
  assign xb_wstrb = access_wstrb;

  assign cb_we = access_write;
  assign cb_addr = access_addr;
  assign cb_wdata = access_wdata;

endmodule
