// Clock muxes, clock divider and reset synchronizers.
// The divider is a two-bit down-counter (3, 2, 1, 0) on the muxed core clock: bit 0 is the half clock and
// bit 1 the quarter clock, so both rise on the edge that enters state 3. An ordinary core register takes
// div_sync and restarts a phase reference, and the counter leaves state 0 only when that reference allows
// it, so a resync finishes the current quarter period, holds both clocks low and never shortens a period.
// Each domain's reset pin passes a two-flop synchronizer of its own clock, or goes straight through in test mode.
module bwm_clocks (
  input  wire clk_core,
  input  wire scan_clk,
  input  wire test_mode,
  input  wire div_sync,
  input  wire rst_core_n,
  input  wire rst_half_n,
  input  wire rst_quarter_n,
  output wire core_clk,
  output wire half_clk,
  output wire quarter_clk,
  output wire core_rst_n,
  output wire half_rst_n,
  output wire quarter_rst_n
);

  // Core clock root
  sky130_fd_sc_hd__mux2_2 u_core_mux (
    .A0 (clk_core),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (core_clk)
  );

  // Sync capture and phase reference
  reg       sync_seen;
  reg [1:0] phase;

  always @(posedge core_clk) begin
    sync_seen <= div_sync;
    if (sync_seen)
      phase <= 2'd3;
    else
      phase <= phase - 2'd1;
  end

  // The divided clocks may rise on the edge after a sync, and every fourth edge after that.
  wire aligned_edge = sync_seen | (phase == 2'd0);

  // Divider
  // The divider flops drive only the clock muxes. State 0 is the default branch, so an unknown count in a
  // four-state simulation waits there like a real one and becomes known at the first aligned edge.
  reg [1:0] divider;

  always @(posedge core_clk) begin
    case (divider)
      2'd3: divider <= 2'd2;
      2'd2: divider <= 2'd1;
      2'd1: divider <= 2'd0;
      default: divider <= aligned_edge ? 2'd3 : 2'd0;
    endcase
  end

  // Divided clock muxes
  // In test mode the divided muxes take scan_clk from the core mux's output, so that in shift mode the
  // divided trees start behind the core mux, as they do in functional mode.
  sky130_fd_sc_hd__mux2_2 u_half_mux (
    .A0 (divider[0]),
    .A1 (core_clk),
    .S  (test_mode),
    .X  (half_clk)
  );

  sky130_fd_sc_hd__mux2_2 u_quarter_mux (
    .A0 (divider[1]),
    .A1 (core_clk),
    .S  (test_mode),
    .X  (quarter_clk)
  );

  // Reset synchronizers
  wire core_rst_sync;
  wire half_rst_sync;
  wire quarter_rst_sync;

  bwm_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (rst_core_n),
    .q   (core_rst_sync)
  );

  bwm_sync u_half_rst_sync (
    .clk (half_clk),
    .d   (rst_half_n),
    .q   (half_rst_sync)
  );

  bwm_sync u_quarter_rst_sync (
    .clk (quarter_clk),
    .d   (rst_quarter_n),
    .q   (quarter_rst_sync)
  );

  // Test mode bypass
  assign core_rst_n = test_mode ? rst_core_n : core_rst_sync;
  assign half_rst_n = test_mode ? rst_half_n : half_rst_sync;
  assign quarter_rst_n = test_mode ? rst_quarter_n : quarter_rst_sync;

endmodule
