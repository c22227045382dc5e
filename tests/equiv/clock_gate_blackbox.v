// The clock gate as a black box for the equivalence check of the counters: both sides keep the same gates.
(* blackbox *)
module bwm_clock_gate (input wire clk, input wire enable, input wire test_enable, output wire gclk);
endmodule
