# Hawea-RSP on IHP SG13G2: reference netlist, synthesized only
kind = "block"
kit = "ihp-sg13g2"

# planned size: about 45,000 synthesized cells; ceiling at twice that
cells = 90000

# corners: setup is judged at slow 1.08 V 125 C
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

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
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_2"
load_ff = 20

# register port on clk_cfg
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan shift: the tester on the west edge has the register port's budget
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20
