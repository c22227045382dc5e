// TDM egress of the four directions. The egress timer E follows the ingress timer T at the pins by eight
// cycles: we delay the ingress frame start and run our own slot count from it, one cycle ahead of the
// output registers. Each slot window loads the crossbar's egress word once, in its first cycle, and every
// output stays at zero while the quarter domain is in reset.
module bwm_tdm_tx (
  input  wire        quarter_clk,
  input  wire        quarter_rst_n,
  input  wire [8:0]  ingress_slot,
  input  wire [2:0]  ingress_cycle,
  input  wire [31:0] egress_word,
  output reg  [31:0] tdm_out_data,
  output reg  [3:0]  tdm_out_strobe,
  output reg  [3:0]  tdm_out_fsync
);

  // Delayed frame start
  // The ingress timer register trails the pins by two cycles and the egress timer leads the outputs by
  // one, so four delay stages give E = T - 8.
  wire ingress_frame_start = (ingress_slot == 9'd0) & (ingress_cycle == 3'd0);

  reg [3:0] frame_delay;

  always @(posedge quarter_clk or negedge quarter_rst_n) begin
    if (!quarter_rst_n)
      frame_delay <= 4'd0;
    else
      frame_delay <= {frame_delay[2:0], ingress_frame_start};
  end

  // Egress timer, one cycle ahead of the outputs
  // The reset value is 2555, five cycles behind the ingress timer's reset value of 0.
  reg [8:0] egress_slot;
  reg [2:0] egress_cycle;

  wire egress_last_cycle = (egress_cycle == 3'd4);
  wire egress_frame_start = frame_delay[3] | (egress_last_cycle & (egress_slot == 9'd511));

  always @(posedge quarter_clk or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      egress_slot <= 9'd511;
      egress_cycle <= 3'd0;
    end else begin
      if (egress_frame_start)
        egress_slot <= 9'd0;
      else if (egress_last_cycle)
        egress_slot <= egress_slot + 9'd1;

      if (egress_frame_start | egress_last_cycle)
        egress_cycle <= 3'd0;
      else
        egress_cycle <= egress_cycle + 3'd1;
    end
  end

  // Output registers
  wire window_first = (egress_cycle == 3'd0);
  wire frame_first = window_first & (egress_slot == 9'd0);

  always @(posedge quarter_clk or negedge quarter_rst_n) begin
    if (!quarter_rst_n) begin
      tdm_out_data <= 32'd0;
      tdm_out_strobe <= 4'd0;
      tdm_out_fsync <= 4'd0;
    end else begin
      if (window_first)
        tdm_out_data <= egress_word;
      tdm_out_strobe <= {4{window_first}};
      tdm_out_fsync <= {4{frame_first}};
    end
  end

endmodule
