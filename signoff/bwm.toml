include = ["signoff/bwm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The flow's build folder; -D build=FOLDER judges another run's results
[vars]
build = "build/flow"

[files]
synth = "$build/results/1_synth.v"
odb = "$build/results/6_final.odb"
gds = "$build/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bwm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwm_shift.sdc"]

# The flow's run-time copy of the kit's LEF, with a gate area of 0.06 um2 on each input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The SRAM view limits its address and mask pins to a 0.04 ns transition, the end of its characterized
# table, which no cell of the kit drives; the constraints hold them to 1.5 ns like every other net.
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns limit on address and mask pins lies below every cell's output transition"

# Outline frozen with the RTL: the 1.6:1 die at 44% starting utilization of the RTL at 414d6ca
[[goal]]
figure = "die_width_um"
min = 3381.45
max = 3381.47

[[goal]]
figure = "die_height_um"
min = 2113.43
max = 2113.45

# Register bus ports that the interface leaves fixed or unread
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register bus ignores the protection type (interface specification, Ports)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY or SLVERR, so bit 0 of BRESP and RRESP is always 0"
