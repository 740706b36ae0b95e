# Hawea-RSP reference netlist on IHP SG13G2
include = "signoff/hawea_rsp_ihp.limits.toml"
design = "designs/hawea_rsp_ihp.json"

[vars]
results = "build/ihp/results/ihp-sg13g2/hawea_rsp/base"

# The netlist is never placed. Its database holds the linked netlist alone,
# which serves the logic checks.
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/1_synth.odb"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hawea_rsp.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hawea_rsp.sdc"]
vars = { SDC_MODE = "shift" }

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x8_c2_bm_bist"

# longest bound on a crossing or a reset pin
[timing]
max_delay_ns = 12.0

# ports that the specification's budgets leave out
# Every input has a driver and every port a budget in both modes. While
# shifting, the data mover and the register port keep their functional
# budgets against the tester clock, and in functional operation the scan
# ports keep the tester's.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg/request", "u_cfg/core_ack"]
reason = "four-phase request and acknowledge flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg/access_we", "u_cfg/access_addr", "u_cfg/access_wdata", "u_cfg/core_rdata"]
reason = "held stable while the request or the acknowledge is up, and taken only once the synchronized request starts the core's access or the synchronized acknowledge loads cfg_rdata"

# resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_cfg_n"]
reason = "test_mode takes both resets straight from the pins, and the tester holds them high while shifting"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_cfg_n"]
to = ["u_cfg/u_port_alive_sync/u_first"]
reason = "the core side of the register port takes a port reset as a synchronous clear"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_cfg_n"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

# no scan in this netlist
[[allow]]
what = "unread_input"
names = ["scan_en", "scan_in"]
reason = "the IHP netlist has no scan chains, so nothing reads the scan enable and scan inputs"

# registers that synthesis merged, dropped or rebuilt
[[retimed]]
registers = ["u_moments.ctl[*]", "u_moments.bank_enable[*]", "u_moments.u_cordic.y[41]",
             "u_moments.u_cordic.angle_carry", "u_moments.alu_b[19]", "u_moments.high_b[9]",
             "u_moments.u_log2.fraction_a[*]", "u_moments.u_log2.fine_b[*]", "u_accum.one[*]"]
reason = "synthesis merges registers with the same next state and reset (microcode control bits that decode the same step, such as ctl[2] into ctl[0]; sign copies alu_b[19] and high_b[9]; the CORDIC's y[41] into its direction flag and angle_carry into the angle adder's carry), drops the constant u_accum.one, and moves u_log2's table lookup ahead of fifteen new flops, as read in the netlist; the rtl check finds no partner for these"
