# Detailed routing settings, read by the global route, route and ECO stages, so that a change here restarts the
# flow at the global route.

# The router's last iteration, counted from 0. On run d8's global route (7,841 overflowing segments) the
# router left 44,606 violations after iteration 2, the cap until then, and in run dr30 (the same global
# route, 8 threads) 11,026 after iteration 3, 2,206 after 10, 2,008 after 12 and 1,888 after 15, each
# iteration after the twelfth clearing under 2% in 9 to 16 minutes. So the router stops after iteration 12
# while the global route overflows; a route without overflow can take the router's stock 64.
set route_iterations 12

# The most violations left at which the antenna round runs: it costs another detailed route, and on a
# crowded route clears little.
set antenna_route_violations 1000

# Antenna repair, in the route stage and the ECO
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30

# Diodes in the ECO's slow session, before its second detailed route. On run r10's route the repair put
# 12,609 diodes on the 2,092 nets over the ratio, and the router then left 196,264 and 117,647 violations
# after iterations 0 and 1, against 117,862 and 59,838 without them, so the ECO inserts none.
set eco_antenna_diodes 0

# Detours round the SRAMs after the global route and in the ECO's slow session (flow/macro_detour.tcl).
# In run h8, 1,995 of the router's 2,008 violations after iteration 12 lay inside the outlines of three
# crossbar SRAMs, on 86 nets that the global route takes straight across them. A signal net whose guides
# run more than detour_inset um inside a macro gets buffers (detour_buffer) at the corners of a path round
# it, detour_channel um outside the macro's edge, which is the middle of the 60 um channels.
set detour_buffer sky130_fd_sc_hd__buf_8
set detour_channel 30.0
set detour_inset 10.0

# Guides round the SRAMs before the detailed route (macro_guides in flow/macro_detour.tcl): a signal or
# clock net whose guides run more than guide_inset um inside a macro gets new guides round it. The global
# route's guides at an SRAM's pins reach up to 8.64 um inside its outline (the gcell past the one that
# holds the pin; run r12's global route), so those nets stay as they are. A path to
# a macro's pin comes in from a point guide_approach um outside the macro's edge, more than a gcell (6.9
# um), so that it runs along no macro edge in the gcells that straddle it.
set guide_inset 10.0
set guide_approach 8.0
