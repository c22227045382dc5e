# Clock tree, timing repair and routing settings, read by the stages after placement

# Clock trees
set clock_core_mux_cell sky130_fd_sc_hd__mux2_8
# Tree levels: {most loads, widest box in um (width plus height)} for the leaf buffers, for the leaf
# buffers behind one clock gate (more are split among clones), and for each buffer level above the
# leaves, where the clock gates stand in the first; the last level repeats until one buffer remains.
set clock_tree_options {
  leaf        {24 250}
  leaf_buffer sky130_fd_sc_hd__clkbuf_16
  gate        {3 300}
  gate_cell   sky130_fd_sc_hd__sdlclkp_4
  levels      {{4 400} {12 1400} {10 6000}}
  buffer      sky130_fd_sc_hd__clkbuf_16
  trunk_step  1200
}

# Insertion targets at the slow corner, pin to sink, with the root mux of each clock
set clock_insertion_targets {
  clk_core    u_clocks/u_core_mux    3.5
  clk_half    u_clocks/u_half_mux    4.0
  clk_quarter u_clocks/u_quarter_mux 4.0
}
set clock_insertion_tolerance 0.2
set clock_skew_limit 0.6
set crossing_skew_limit 0.7

# Root delay cells, coarse while more than clock_delay_fine_above ns are missing
set clock_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set clock_delay_fine_cell sky130_fd_sc_hd__clkbuf_1
set clock_delay_fine_above 0.4
set clock_delay_cells_max 16

# Timing repair margins after the tree
set setup_margin 0.05
set hold_margin 0.05

# Global routing: capacity kept back on each layer for the detailed router
set routing_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.1}
