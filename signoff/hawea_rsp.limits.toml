# Hawea-RSP on sky130hd: limits from the specification
kind = "block"
kit = "sky130hd"

# planned size: about 38,000 cells as placed; ceiling at twice that
cells = 76000

# corners: clk_core is closed at ss 1.60 V 100 C, hold is also met at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counts 4 mW in the static IR-drop analysis
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.3333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# data mover: sample stream and record stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# scan shift: the tester on the west edge has the register port's budget
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# throughput: at most 300 cycles per 32-pulse gate in the sustained workload
[[goal]]
figure = "bench_cycles_per_gate"
max = 300

# outline fixed at RTL freeze: 2364.6 x 1977.9 um, 46% of the placeable area
[[goal]]
figure = "die_area_um2"
max = 4677000
