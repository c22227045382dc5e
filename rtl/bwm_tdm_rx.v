// TDM ingress of the four directions. We register the slot bus at the ports, run the frame timer from the
// reference direction's frame sync, and merge each slot window into one word with a byte lane per direction.
// The timer, the word and the frame parity belong to the same window, so the crossbar writes a finished word
// while the timer still shows its last cycle and the frame in which it lay.
module bwm_tdm_rx (
  input  wire        quarter_clk,
  input  wire        quarter_rst_n,
  input  wire [31:0] tdm_in_data,
  input  wire [3:0]  tdm_in_strobe,
  input  wire [3:0]  tdm_in_fsync,
  input  wire [1:0]  reference_direction,
  output reg         quarter_phase,
  output reg  [8:0]  ingress_slot,
  output reg  [2:0]  ingress_cycle,
  output reg         ingress_parity,
  output reg  [31:0] ingress_word,
  output reg  [3:0]  ingress_misaligned,
  output reg         frame_toggle
);

  // Port registers
  reg [31:0] data_sample;
  reg [3:0]  strobe_sample;
  reg [3:0]  fsync_sample;

  always @(posedge quarter_clk or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      data_sample <= 32'd0;
      strobe_sample <= 4'd0;
      fsync_sample <= 4'd0;
    end else begin
      data_sample <= tdm_in_data;
      strobe_sample <= tdm_in_strobe;
      fsync_sample <= tdm_in_fsync;
    end
  end

  // Position of the sample in the port registers
  wire reference_sync = fsync_sample[reference_direction];
  wire last_cycle = (ingress_cycle == 3'd4);
  wire frame_end = last_cycle & (ingress_slot == 9'd511);
  wire frame_start = reference_sync | frame_end;
  wire window_start = frame_start | last_cycle;

  // Frame timer
  always @(posedge quarter_clk or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      ingress_slot <= 9'd0;
      ingress_cycle <= 3'd0;
      ingress_parity <= 1'b0;
    end else begin
      if (frame_start)
        ingress_slot <= 9'd0;
      else if (last_cycle)
        ingress_slot <= ingress_slot + 9'd1;

      if (window_start)
        ingress_cycle <= 3'd0;
      else
        ingress_cycle <= ingress_cycle + 3'd1;

      ingress_parity <= ingress_parity ^ frame_start;
    end
  end

  // Slot word assembly
  // A window opens with the idle fill in every lane, and each strobe overwrites its lane, so the last
  // strobe of a window wins.
  integer direction;

  always @(posedge quarter_clk or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      ingress_word <= 32'hFFFF_FFFF;
    end else begin
      for (direction = 0; direction < 4; direction = direction + 1) begin
        if (strobe_sample[direction])
          ingress_word[8*direction +: 8] <= data_sample[8*direction +: 8];
        else if (window_start)
          ingress_word[8*direction +: 8] <= 8'hFF;
      end
    end
  end

  // Frame sync checks and frame tick
  // The tick changes one cycle after the timer passes 0, so the crossbar's connected-slot counts of a swap
  // are in place before the core sees the frame that uses them.
  always @(posedge quarter_clk or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      ingress_misaligned <= 4'd0;
      frame_toggle <= 1'b0;
      quarter_phase <= 1'b0;
    end else begin
      ingress_misaligned <= fsync_sample & {4{~frame_start}};
      frame_toggle <= frame_toggle ^ ((ingress_slot == 9'd0) & (ingress_cycle == 3'd0));
      quarter_phase <= ~quarter_phase;
    end
  end

endmodule
