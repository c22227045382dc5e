// Slot crossbar on the half clock. Each finished ingress word goes through port 0 into the data page of its
// frame's parity, and each egress slot reads its two map words from the active map page and up to four bytes
// from the page of the previous frame through port 1, in a fixed run of half cycles that ends before its
// egress window opens. A swap request counts the connected entries of the shadow page, flips the pages and
// conn_count at the next lookup of slot 0, which follows the ingress frame wrap, and then copies the new
// active page into the new shadow page. The crossbar's registers and the map are served on the xb_* bus, where map accesses wait
// while the map is cleared, counted or copied.
module bwm_xbar (
  input  wire        half_clk,
  input  wire        half_rst_n,

  // Ingress timer and slot words
  input  wire        quarter_phase,
  input  wire [8:0]  ingress_slot,
  input  wire [2:0]  ingress_cycle,
  input  wire        ingress_parity,
  input  wire [31:0] ingress_word,
  input  wire [3:0]  ingress_misaligned,

  // TDM configuration and egress bytes
  output reg  [1:0]  reference_direction,
  output reg  [31:0] egress_word,

  // Register bus
  input  wire        xb_req,
  input  wire        xb_we,
  // xb_addr[1:0] is not decoded, since every register is a word and MAP lanes go by byte strobes
  // verilator lint_off UNUSEDSIGNAL
  input  wire [15:0] xb_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [31:0] xb_wdata,
  input  wire [3:0]  xb_wstrb,
  output reg         xb_ack,
  output reg  [31:0] xb_rdata,
  output reg         xb_err,

  // Connected slots of the live page
  output reg  [39:0] conn_count
);

  localparam MAP_CLEAR = 3'd0;
  localparam MAP_IDLE = 3'd1;
  localparam MAP_COUNT = 3'd2;
  localparam MAP_READY = 3'd3;
  localparam MAP_COPY = 3'd4;

  // SRAM data
  wire [31:0] data_page0_port1;
  wire [31:0] data_page1_port1;
  wire [31:0] map0_port0;
  wire [31:0] map1_port0;
  wire [31:0] map2_port0;
  wire [31:0] map3_port0;
  wire [31:0] map0_port1;
  wire [31:0] map1_port1;
  wire [31:0] map2_port1;
  wire [31:0] map3_port1;

  // Quarter cycle phase
  // The ingress registers change on a quarter edge, which is also a half edge, and hold for two half
  // cycles. A change of quarter_phase marks the first of the two, so each quarter event is taken once.
  reg phase_seen;
  reg phase_known;

  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      phase_seen <= 1'b0;
      phase_known <= 1'b0;
    end else begin
      phase_seen <= quarter_phase;
      phase_known <= 1'b1;
    end
  end

  wire first_half = phase_known & (quarter_phase != phase_seen);
  wire word_done = first_half & (ingress_cycle == 3'd4);
  wire slot_start = first_half & (ingress_cycle == 3'd0);
  wire frame_start = slot_start & (ingress_slot == 9'd0);

  // Map page state
  reg [2:0] map_state;
  reg [9:0] sweep;
  reg [2:0] sweep_pipe;
  reg       active_page;
  reg       swap_request;
  reg       lookup_enable;

  wire clearing = (map_state == MAP_CLEAR);
  wire counting = (map_state == MAP_COUNT);
  wire copying = map_state[2];
  wire count_ready = (map_state == MAP_READY);
  wire sweeping = clearing | counting | copying;
  wire sweep_end = (sweep == 10'd514);
  wire sweep_issue = (counting | copying) & ~sweep[9];
  wire clear_write = clearing & ~sweep[9];
  wire copy_read = copying & ~sweep[9];
  wire copy_write = copying & sweep_pipe[0];

  wire lookup_start = slot_start & (lookup_enable | (frame_start & ~clearing));
  wire swap = frame_start & count_ready;
  wire next_active = active_page ^ swap;
  wire [1:0] active_pair = {active_page, ~active_page};
  wire [1:0] next_active_pair = {next_active, ~next_active};
  wire [1:0] shadow_pair = ~active_pair;

  // Register bus decode
  reg access_pending;
  reg [1:0] map_read_pipe;
  reg map_read_pair;
  reg map_read_high;

  wire access_map = (xb_addr[15:12] == 4'h8);
  wire access_tdm_ctrl = (xb_addr[15:2] == 14'h0001);
  wire access_xbar_ctrl = (xb_addr[15:2] == 14'h0002);
  wire access_status = (xb_addr[15:2] == 14'h0003);
  wire access_conn_count = (xb_addr[15:4] == 12'h003);
  wire access_register = access_tdm_ctrl | access_xbar_ctrl | access_status | access_conn_count;

  // A map access waits for the clear, the count and the copy, and for the cycle of a swap.
  wire map_free = (map_state == MAP_IDLE) | (count_ready & ~swap);
  wire map_write_issue = access_pending & access_map & xb_we & map_free;
  wire map_read_issue = access_pending & access_map & ~xb_we & map_free & (map_read_pipe == 2'd0);
  wire register_access = access_pending & ~access_map;
  wire register_write = register_access & access_register & xb_we & xb_wstrb[0];

  wire request_write = register_write & access_xbar_ctrl & xb_wdata[0];
  wire [3:0] misaligned_clear = {4{register_write & access_status}} & xb_wdata[3:0];

  // Page state machine
  // A map write while the count is done restarts the count, and the swap waits for the new one.
  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      map_state <= MAP_CLEAR;
      active_page <= 1'b0;
      swap_request <= 1'b0;
      lookup_enable <= 1'b0;
    end else begin
      case (map_state)
        MAP_CLEAR: begin
          if (sweep_end)
            map_state <= MAP_IDLE;
        end
        MAP_IDLE: begin
          if (swap_request)
            map_state <= MAP_COUNT;
        end
        MAP_COUNT: begin
          if (sweep_end)
            map_state <= MAP_READY;
        end
        MAP_READY: begin
          if (swap)
            map_state <= MAP_COPY;
          else if (map_write_issue)
            map_state <= MAP_COUNT;
        end
        default: begin
          if (sweep_end)
            map_state <= MAP_IDLE;
        end
      endcase

      active_page <= next_active;

      if (swap)
        swap_request <= 1'b0;
      else if (request_write)
        swap_request <= 1'b1;

      if (frame_start & ~clearing)
        lookup_enable <= 1'b1;
    end
  end

  // Sweep over the 512 map words
  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      sweep <= 10'd0;
      sweep_pipe <= 3'd0;
    end else begin
      if (sweeping & ~sweep_end)
        sweep <= sweep + 10'd1;
      else
        sweep <= 10'd0;

      sweep_pipe <= {sweep_pipe[1:0], sweep_issue};
    end
  end

  // Connected-slot count of the shadow page
  wire [3:0] pair_a_connected = {map1_port1[31], map1_port1[15], map0_port1[31], map0_port1[15]};
  wire [3:0] pair_b_connected = {map3_port1[31], map3_port1[15], map2_port1[31], map2_port1[15]};
  wire count_start = (map_state == MAP_IDLE) | (count_ready & map_write_issue);

  reg [3:0]  count_bits;
  reg [39:0] count_value;

  integer direction;

  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      count_bits <= 4'd0;
      count_value <= 40'd0;
      conn_count <= 40'd0;
    end else begin
      if (counting & sweep_pipe[1])
        count_bits <= active_page ? pair_a_connected : pair_b_connected;

      if (count_start)
        count_value <= 40'd0;
      else if (counting & sweep_pipe[2]) begin
        for (direction = 0; direction < 4; direction = direction + 1)
          count_value[10*direction +: 10] <= count_value[10*direction +: 10] + {9'd0, count_bits[direction]};
      end

      if (swap)
        conn_count <= count_value;
    end
  end

  // Map port 0: clear, copy and register writes
  // Macro bit 2p is the low word of pair p (directions 0 and 1), bit 2p+1 the high word. Write data is not
  // registered: a copy writes the word that the active pair reads out in the same half cycle, after the
  // falling edge, and a register write takes xb_wdata, which holds through the cycle of xb_ack.
  reg [3:0]  map_port0_enable;
  reg [1:0]  map_port0_write;
  reg [17:0] map_port0_slot;
  reg [3:0]  map_port0_mask;
  reg [1:0]  map_port0_source;

  wire [8:0] copy_slot = sweep[8:0] - 9'd1;
  wire [1:0] write_half = {xb_addr[2], ~xb_addr[2]};

  wire [31:0] active_low = active_page ? map2_port0 : map0_port0;
  wire [31:0] active_high = active_page ? map3_port0 : map1_port0;
  wire [31:0] map_port0_low_data = map_port0_source[1] ? active_low : (map_port0_source[0] ? 32'h00FF_00FF : xb_wdata);
  wire [31:0] map_port0_high_data = map_port0_source[1] ? active_high : (map_port0_source[0] ? 32'h00FF_00FF : xb_wdata);

  integer pair;

  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      map_port0_enable <= 4'd0;
      map_port0_write <= 2'd0;
      map_port0_slot <= 18'd0;
      map_port0_mask <= 4'd0;
      map_port0_source <= 2'd0;
    end else begin
      for (pair = 0; pair < 2; pair = pair + 1) begin
        if (clear_write) begin
          map_port0_enable[2*pair +: 2] <= 2'b11;
          map_port0_write[pair] <= 1'b1;
          map_port0_slot[9*pair +: 9] <= sweep[8:0];
        end else if (copy_read & active_pair[pair]) begin
          map_port0_enable[2*pair +: 2] <= 2'b11;
          map_port0_write[pair] <= 1'b0;
          map_port0_slot[9*pair +: 9] <= sweep[8:0];
        end else if (copy_write & shadow_pair[pair]) begin
          map_port0_enable[2*pair +: 2] <= 2'b11;
          map_port0_write[pair] <= 1'b1;
          map_port0_slot[9*pair +: 9] <= copy_slot;
        end else if (map_write_issue & shadow_pair[pair]) begin
          map_port0_enable[2*pair +: 2] <= write_half;
          map_port0_write[pair] <= 1'b1;
          map_port0_slot[9*pair +: 9] <= xb_addr[11:3];
        end else begin
          map_port0_enable[2*pair +: 2] <= 2'b00;
        end
      end

      if (clear_write | copy_write)
        map_port0_mask <= 4'hF;
      else if (map_write_issue)
        map_port0_mask <= xb_wstrb;

      map_port0_source <= {copy_write, clear_write};
    end
  end

  // Map port 1: lookups on the active pair, count and register reads on the shadow pair
  reg [1:0]  map_read_enable;
  reg [17:0] map_read_slot;

  wire shadow_read = (counting & sweep_issue) | map_read_issue;
  wire [8:0] shadow_read_slot = counting ? sweep[8:0] : xb_addr[11:3];

  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      map_read_enable <= 2'd0;
      map_read_slot <= 18'd0;
    end else begin
      for (pair = 0; pair < 2; pair = pair + 1) begin
        if (lookup_start & next_active_pair[pair]) begin
          map_read_enable[pair] <= 1'b1;
          map_read_slot[9*pair +: 9] <= ingress_slot;
        end else if (shadow_read & ~next_active_pair[pair]) begin
          map_read_enable[pair] <= 1'b1;
          map_read_slot[9*pair +: 9] <= shadow_read_slot;
        end else begin
          map_read_enable[pair] <= 1'b0;
        end
      end
    end
  end

  // Data page writes
  // The page follows the parity that came with the word, so slot 511's word goes to the page of the frame
  // in which its window lay, although it reaches the SRAM after the timer has wrapped. Slot and word come
  // straight from the ingress registers, which hold until the quarter edge on which the SRAM takes them.
  reg [1:0]  data_write_enable;
  reg        frame_started;
  reg        ingress_ready;

  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      data_write_enable <= 2'd0;
      frame_started <= 1'b0;
      ingress_ready <= 1'b0;
    end else begin
      data_write_enable <= {word_done & ingress_parity, word_done & ~ingress_parity};

      if (word_done & (ingress_slot == 9'd0))
        frame_started <= 1'b1;

      if (word_done & (ingress_slot == 9'd511) & frame_started)
        ingress_ready <= 1'b1;
    end
  end

  // Lookup sequence
  // Half cycle k after a slot start is lookup_step[k]: map words arrive in step 1, the data page is
  // addressed for directions 0 to 3 in steps 2 to 5, and their bytes arrive in steps 4 to 7.
  reg [7:0]  lookup_step;
  reg        read_page;
  reg        read_valid;
  reg [3:0]  entry_connected;
  reg [7:0]  entry_direction;
  reg [35:0] entry_source;

  wire [31:0] active_low_entries = active_page ? map2_port1 : map0_port1;
  wire [31:0] active_high_entries = active_page ? map3_port1 : map1_port1;
  wire [63:0] entries = {active_high_entries, active_low_entries};

  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      lookup_step <= 8'd0;
      read_page <= 1'b0;
      read_valid <= 1'b0;
      entry_connected <= 4'd0;
      entry_direction <= 8'd0;
      entry_source <= 36'd0;
    end else begin
      lookup_step <= {lookup_step[6:0], lookup_start};

      if (frame_start & ~clearing) begin
        read_page <= ~ingress_parity;
        read_valid <= ingress_ready;
      end

      if (lookup_step[1]) begin
        for (direction = 0; direction < 4; direction = direction + 1) begin
          entry_connected[direction] <= entries[16*direction + 15];
          entry_direction[2*direction +: 2] <= entries[16*direction + 9 +: 2];
          entry_source[9*direction +: 9] <= entries[16*direction +: 9];
        end
      end
    end
  end

  // Data page reads
  reg [1:0] data_read_enable;
  reg [8:0] data_read_slot;

  wire [3:0] read_step = lookup_step[5:2];
  wire [1:0] read_index = {read_step[2] | read_step[3], read_step[1] | read_step[3]};
  wire read_connected = entry_connected[read_index];
  wire read_request = (|read_step) & read_connected & read_valid;

  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      data_read_enable <= 2'd0;
      data_read_slot <= 9'd0;
    end else begin
      data_read_enable <= {read_request & read_page, read_request & ~read_page};

      if (|read_step)
        data_read_slot <= entry_source[9*read_index +: 9];
    end
  end

  // Egress bytes
  // A connected slot sends the idle fill until a whole ingress frame is in a page.
  wire [3:0] byte_step = lookup_step[7:4];
  wire [1:0] byte_index = {byte_step[2] | byte_step[3], byte_step[1] | byte_step[3]};
  wire [31:0] page_word = read_page ? data_page1_port1 : data_page0_port1;
  wire [1:0] byte_lane = entry_direction[2*byte_index +: 2];
  wire [7:0] source_byte = page_word[8*byte_lane +: 8];
  wire [7:0] byte_idle = entry_source[9*byte_index +: 8];
  wire byte_connected = entry_connected[byte_index];

  reg [7:0] egress_byte;

  always @(*) begin
    if (!byte_connected)
      egress_byte = byte_idle;
    else if (read_valid)
      egress_byte = source_byte;
    else
      egress_byte = 8'hFF;
  end

  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      egress_word <= 32'hFFFF_FFFF;
    end else begin
      for (direction = 0; direction < 4; direction = direction + 1) begin
        if (byte_step[direction])
          egress_word[8*direction +: 8] <= egress_byte;
      end
    end
  end

  // Registers and the map on the bus
  reg [3:0] misaligned;

  reg [31:0] register_value;

  always @(*) begin
    register_value = 32'd0;
    if (access_tdm_ctrl)
      register_value[1:0] = reference_direction;
    if (access_xbar_ctrl)
      register_value[0] = swap_request;
    if (access_status)
      register_value[11:0] = {active_page, copying, counting, swap_request, 4'd0, misaligned};
    if (access_conn_count)
      register_value[9:0] = conn_count[10*xb_addr[3:2] +: 10];
  end

  wire [31:0] map_read_data = map_read_pair ? (map_read_high ? map3_port1 : map2_port1)
                                            : (map_read_high ? map1_port1 : map0_port1);

  always @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      access_pending <= 1'b0;
      map_read_pipe <= 2'd0;
      map_read_pair <= 1'b0;
      map_read_high <= 1'b0;
      xb_ack <= 1'b0;
      xb_err <= 1'b0;
      xb_rdata <= 32'd0;
      reference_direction <= 2'd0;
      misaligned <= 4'd0;
    end else begin
      xb_ack <= 1'b0;
      xb_err <= 1'b0;

      if (xb_req)
        access_pending <= 1'b1;

      map_read_pipe <= {map_read_pipe[0], map_read_issue};

      if (map_read_issue) begin
        map_read_pair <= ~active_page;
        map_read_high <= xb_addr[2];
      end

      if (register_access) begin
        access_pending <= 1'b0;
        xb_ack <= 1'b1;
        xb_err <= ~access_register;
        xb_rdata <= xb_we ? 32'd0 : register_value;
      end else if (map_write_issue) begin
        access_pending <= 1'b0;
        xb_ack <= 1'b1;
        xb_rdata <= 32'd0;
      end else if (map_read_pipe[1]) begin
        access_pending <= 1'b0;
        xb_ack <= 1'b1;
        xb_rdata <= map_read_data;
      end

      if (register_write & access_tdm_ctrl)
        reference_direction <= xb_wdata[1:0];

      misaligned <= (misaligned & ~misaligned_clear) | (ingress_misaligned & {4{first_half}});
    end
  end

  // Data pages
  bwm_sram u_xd0 (
    .clk      (half_clk),
    .p0_en    (data_write_enable[0]),
    .p0_we    (1'b1),
    .p0_mask  (4'hF),
    .p0_addr  (ingress_slot),
    .p0_wdata (ingress_word),
    // verilator lint_off PINCONNECTEMPTY
    .p0_rdata (),
    // verilator lint_on PINCONNECTEMPTY
    .p1_en    (data_read_enable[0]),
    .p1_addr  (data_read_slot),
    .p1_rdata (data_page0_port1)
  );

  bwm_sram u_xd1 (
    .clk      (half_clk),
    .p0_en    (data_write_enable[1]),
    .p0_we    (1'b1),
    .p0_mask  (4'hF),
    .p0_addr  (ingress_slot),
    .p0_wdata (ingress_word),
    // verilator lint_off PINCONNECTEMPTY
    .p0_rdata (),
    // verilator lint_on PINCONNECTEMPTY
    .p1_en    (data_read_enable[1]),
    .p1_addr  (data_read_slot),
    .p1_rdata (data_page1_port1)
  );

  // Map page A
  bwm_sram u_xm0 (
    .clk      (half_clk),
    .p0_en    (map_port0_enable[0]),
    .p0_we    (map_port0_write[0]),
    .p0_mask  (map_port0_mask),
    .p0_addr  (map_port0_slot[8:0]),
    .p0_wdata (map_port0_low_data),
    .p0_rdata (map0_port0),
    .p1_en    (map_read_enable[0]),
    .p1_addr  (map_read_slot[8:0]),
    .p1_rdata (map0_port1)
  );

  bwm_sram u_xm1 (
    .clk      (half_clk),
    .p0_en    (map_port0_enable[1]),
    .p0_we    (map_port0_write[0]),
    .p0_mask  (map_port0_mask),
    .p0_addr  (map_port0_slot[8:0]),
    .p0_wdata (map_port0_high_data),
    .p0_rdata (map1_port0),
    .p1_en    (map_read_enable[0]),
    .p1_addr  (map_read_slot[8:0]),
    .p1_rdata (map1_port1)
  );

  // Map page B
  bwm_sram u_xm2 (
    .clk      (half_clk),
    .p0_en    (map_port0_enable[2]),
    .p0_we    (map_port0_write[1]),
    .p0_mask  (map_port0_mask),
    .p0_addr  (map_port0_slot[17:9]),
    .p0_wdata (map_port0_low_data),
    .p0_rdata (map2_port0),
    .p1_en    (map_read_enable[1]),
    .p1_addr  (map_read_slot[17:9]),
    .p1_rdata (map2_port1)
  );

  bwm_sram u_xm3 (
    .clk      (half_clk),
    .p0_en    (map_port0_enable[3]),
    .p0_we    (map_port0_write[1]),
    .p0_mask  (map_port0_mask),
    .p0_addr  (map_port0_slot[17:9]),
    .p0_wdata (map_port0_high_data),
    .p0_rdata (map3_port0),
    .p1_en    (map_read_enable[1]),
    .p1_addr  (map_read_slot[17:9]),
    .p1_rdata (map3_port1)
  );

endmodule
