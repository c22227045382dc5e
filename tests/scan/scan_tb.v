`timescale 1ns / 1ps

// Scan shift through every chain of the bwm netlist, against the chain map of its database
module scan_tb;

  localparam CHAINS = 8;
  localparam MARGIN = 64;
  localparam MAX_CYCLES = 16384;
  localparam real SCAN_HALF = 25.0;
  localparam real CORE_HALF = 6.1035;

  // Chain map, one line per chain: chain, length, inversion
  integer length [0:CHAINS-1];
  reg     inverted [0:CHAINS-1];

  reg [8*256-1:0] map_name;
  integer map_file;
  integer fields;
  integer chain;
  integer chain_number;
  integer chain_length;
  integer chain_inverted;
  integer longest;
  integer cycles;

  initial begin
    if (!$value$plusargs("chains=%s", map_name)) begin
      $display("scan_tb: no +chains=FILE given");
      $display("SCAN FAIL");
      $fatal(1);
    end
    map_file = $fopen(map_name, "r");
    if (map_file == 0) begin
      $display("scan_tb: cannot open the chain map %0s", map_name);
      $display("SCAN FAIL");
      $fatal(1);
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      fields = $fscanf(map_file, "%d %d %d\n", chain_number, chain_length, chain_inverted);
      if (fields != 3 || chain_number != chain || chain_length < 1) begin
        $display("scan_tb: line %0d of the chain map does not parse", chain + 1);
        $display("SCAN FAIL");
        $fatal(1);
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(map_file);
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scan_tb: a chain of %0d flops is longer than the bench allows", longest);
      $display("SCAN FAIL");
      $fatal(1);
    end
  end

  // Ports
  reg         clk_core = 1'b0;
  reg         scan_clk = 1'b0;
  reg  [7:0]  scan_in = 8'd0;
  wire [7:0]  scan_out;

  wire        enq_ready;
  wire        enq_drop;
  wire [15:0] enq_drop_handle;
  wire        rel_valid;
  wire [37:0] rel_data;
  wire [31:0] tdm_out_data;
  wire [3:0]  tdm_out_strobe;
  wire [3:0]  tdm_out_fsync;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;

  // clk_core keeps running, and the root mux must pass scan_clk alone.
  always #(CORE_HALF) clk_core = ~clk_core;

  // Shift mode: test_mode and scan_en high, resets released, every other input low
  bwm u_dut (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .div_sync        (1'b0),
    .rst_core_n      (1'b1),
    .rst_half_n      (1'b1),
    .rst_quarter_n   (1'b1),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tdm_in_data     (32'd0),
    .tdm_in_strobe   (4'd0),
    .tdm_in_fsync    (4'd0),
    .tdm_out_data    (tdm_out_data),
    .tdm_out_strobe  (tdm_out_strobe),
    .tdm_out_fsync   (tdm_out_fsync),
    .cred_count      (16'd0),
    .enq_valid       (1'b0),
    .enq_ready       (enq_ready),
    .enq_data        (36'd0),
    .enq_drop        (enq_drop),
    .enq_drop_handle (enq_drop_handle),
    .rel_valid       (rel_valid),
    .rel_ready       (1'b0),
    .rel_data        (rel_data),
    .s_axi_awaddr    (16'd0),
    .s_axi_awprot    (3'd0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (32'd0),
    .s_axi_wstrb     (4'd0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_araddr    (16'd0),
    .s_axi_arprot    (3'd0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b0)
  );

  // Bit streams: a 31-bit Galois LFSR per chain, each from its own seed
  reg [30:0] stream [0:CHAINS-1];
  reg [7:0]  sent [0:MAX_CYCLES-1];
  reg [7:0]  received [0:MAX_CYCLES-1];

  integer cycle;
  integer position;
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer delay;
  integer agreeing;
  integer best_delay;
  integer best_agreeing;
  integer failed;
  reg     expected;
  reg     observed;

  initial begin
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      stream[chain] = 31'h1234567 * (chain + 1) + 31'h55;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Clock gate latches open while scan_clk is low
    #(4 * SCAN_HALF);

    // Shift: drive scan_in with scan_clk low, capture on the rising edge, sample just before it falls
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = stream[chain][0];
        stream[chain] = stream[chain][0] ? (stream[chain] >> 1) ^ 31'h48000000 : stream[chain] >> 1;
      end
      sent[cycle] = scan_in;
      #(SCAN_HALF);
      scan_clk = 1'b1;
      #(SCAN_HALF - 1.0);
      received[cycle] = scan_out;
      #1.0;
      scan_clk = 1'b0;

      // After edge k the last flop of a chain of length L holds the bit sent before edge k - L + 1.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = cycle - length[chain] + 1;
        if (position >= 0) begin
          expected = sent[position][chain] ^ inverted[chain];
          observed = received[cycle][chain];
          compared[chain] = compared[chain] + 1;
          if (observed !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end

    // Results, chain by chain. A failing chain also reports the delay at which its output best
    // follows its input.
    failed = 0;
    $display("scan_tb: %0d shift cycles of scan_clk at %0.1f ns", cycles, 2.0 * SCAN_HALF);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] == 0 && compared[chain] >= MARGIN) begin
        $display("chain %0d: length %0d, %0d bits compared, pass", chain, length[chain], compared[chain]);
      end else begin
        failed = failed + 1;
        best_delay = -1;
        best_agreeing = -1;
        for (delay = 1; delay < cycles - MARGIN / 2; delay = delay + 1) begin
          agreeing = 0;
          for (cycle = cycles - MARGIN / 2; cycle < cycles; cycle = cycle + 1) begin
            if (received[cycle][chain] === (sent[cycle - delay + 1][chain] ^ inverted[chain])) begin
              agreeing = agreeing + 1;
            end
          end
          if (agreeing > best_agreeing) begin
            best_agreeing = agreeing;
            best_delay = delay;
          end
        end
        $display("chain %0d: length %0d, %0d bits compared, %0d mismatches from cycle %0d, fail (the last %0d outputs match best at a delay of %0d, %0d of them)",
                 chain, length[chain], compared[chain], mismatches[chain], first_mismatch[chain],
                 MARGIN / 2, best_delay, best_agreeing);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("scan_tb: %0d of %0d chains fail", failed, CHAINS);
      $display("SCAN FAIL");
      $fatal(1);
    end
  end

endmodule
