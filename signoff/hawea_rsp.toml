# Hawea-RSP on sky130hd
include = "signoff/hawea_rsp.limits.toml"
design = "design.json"
# 75,000 cells, ten SRAMs and 4.7 mm2 of fill: three times each tool's time-out
patience = 3

[vars]
# the flow's build folder (FLOW_VARIANT); signoff run ... -D variant=NAME
variant = "base"
results = "build/flow/results/sky130hd/hawea_rsp/$variant"
views = "build/flow/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hawea_rsp.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hawea_rsp.sdc"]
vars = { SDC_MODE = "shift" }

# SRAMs, with the antenna gate areas that the kit's LEFs lack
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# hand-off abstract and timing models, against those that make handoff builds
[[rebuilt]]
committed = "views/hawea_rsp.lef"
built = "build/handoff/hawea_rsp.lef"

[[rebuilt]]
committed = "views/hawea_rsp_*.lib"
built = "build/handoff/hawea_rsp_*.lib"

# longest bound on a crossing or a reset pin
[timing]
max_delay_ns = 12.0

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAMs' Liberty limits these inputs to 0.04 ns, which no cell meets at the slow corner, so they are held to the SDC's 1.5 ns"

# ports that the specification's budgets leave out
# Every input has a driver and every port a budget in both modes. While
# shifting, the data mover and the register port keep their functional
# budgets against the tester clock, and in functional operation the scan
# ports keep the tester's.
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan, and the chains are stitched after global placement"

# the lockup latch of the chain that passes from clk_cfg to clk_core
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the scan stitcher puts a lockup latch (dlxtn) where a chain passes from clk_cfg flops to clk_core flops, so that shift holds across the two trees"

# registers that synthesis merged, dropped or rebuilt
[[retimed]]
registers = ["u_moments.ctl[*]", "u_moments.bank_enable[*]", "u_moments.u_cordic.y[41]",
             "u_moments.u_cordic.angle_carry", "u_moments.alu_b[19]", "u_moments.high_b[9]",
             "u_moments.u_log2.fraction_a[*]", "u_moments.u_log2.fine_b[*]", "u_accum.one[*]"]
reason = "synthesis merges registers with the same next state and reset (microcode control bits that decode the same step, such as ctl[2] into ctl[0]; sign copies alu_b[19] and high_b[9]; the CORDIC's y[41] into its direction flag and angle_carry into the angle adder's carry), drops the constant u_accum.one, and moves u_log2's table lookup ahead of new flops; these names are absent from the synthesized netlist, so the rtl check finds no partner for them"

# IR drop feed
# A ring around the block feeds both ends of every met5 strap. The straps run
# the full width of a 2364.6 x 1977.9 um die at a 27.2 um pitch, VDD centered
# at y = 29.92 + 27.2 k (k = 0 to 71) and VSS at y = 16.32 + 27.2 k (k = 0 to 72),
# as the power grid script builds them from the core edge at y = 2.72, and are
# fed at x = 0.8 and x = 2363.8.
[power]
sources.VDD = [
  ["met5", 0.8, 29.92], ["met5", 2363.8, 29.92],
  ["met5", 0.8, 57.12], ["met5", 2363.8, 57.12],
  ["met5", 0.8, 84.32], ["met5", 2363.8, 84.32],
  ["met5", 0.8, 111.52], ["met5", 2363.8, 111.52],
  ["met5", 0.8, 138.72], ["met5", 2363.8, 138.72],
  ["met5", 0.8, 165.92], ["met5", 2363.8, 165.92],
  ["met5", 0.8, 193.12], ["met5", 2363.8, 193.12],
  ["met5", 0.8, 220.32], ["met5", 2363.8, 220.32],
  ["met5", 0.8, 247.52], ["met5", 2363.8, 247.52],
  ["met5", 0.8, 274.72], ["met5", 2363.8, 274.72],
  ["met5", 0.8, 301.92], ["met5", 2363.8, 301.92],
  ["met5", 0.8, 329.12], ["met5", 2363.8, 329.12],
  ["met5", 0.8, 356.32], ["met5", 2363.8, 356.32],
  ["met5", 0.8, 383.52], ["met5", 2363.8, 383.52],
  ["met5", 0.8, 410.72], ["met5", 2363.8, 410.72],
  ["met5", 0.8, 437.92], ["met5", 2363.8, 437.92],
  ["met5", 0.8, 465.12], ["met5", 2363.8, 465.12],
  ["met5", 0.8, 492.32], ["met5", 2363.8, 492.32],
  ["met5", 0.8, 519.52], ["met5", 2363.8, 519.52],
  ["met5", 0.8, 546.72], ["met5", 2363.8, 546.72],
  ["met5", 0.8, 573.92], ["met5", 2363.8, 573.92],
  ["met5", 0.8, 601.12], ["met5", 2363.8, 601.12],
  ["met5", 0.8, 628.32], ["met5", 2363.8, 628.32],
  ["met5", 0.8, 655.52], ["met5", 2363.8, 655.52],
  ["met5", 0.8, 682.72], ["met5", 2363.8, 682.72],
  ["met5", 0.8, 709.92], ["met5", 2363.8, 709.92],
  ["met5", 0.8, 737.12], ["met5", 2363.8, 737.12],
  ["met5", 0.8, 764.32], ["met5", 2363.8, 764.32],
  ["met5", 0.8, 791.52], ["met5", 2363.8, 791.52],
  ["met5", 0.8, 818.72], ["met5", 2363.8, 818.72],
  ["met5", 0.8, 845.92], ["met5", 2363.8, 845.92],
  ["met5", 0.8, 873.12], ["met5", 2363.8, 873.12],
  ["met5", 0.8, 900.32], ["met5", 2363.8, 900.32],
  ["met5", 0.8, 927.52], ["met5", 2363.8, 927.52],
  ["met5", 0.8, 954.72], ["met5", 2363.8, 954.72],
  ["met5", 0.8, 981.92], ["met5", 2363.8, 981.92],
  ["met5", 0.8, 1009.12], ["met5", 2363.8, 1009.12],
  ["met5", 0.8, 1036.32], ["met5", 2363.8, 1036.32],
  ["met5", 0.8, 1063.52], ["met5", 2363.8, 1063.52],
  ["met5", 0.8, 1090.72], ["met5", 2363.8, 1090.72],
  ["met5", 0.8, 1117.92], ["met5", 2363.8, 1117.92],
  ["met5", 0.8, 1145.12], ["met5", 2363.8, 1145.12],
  ["met5", 0.8, 1172.32], ["met5", 2363.8, 1172.32],
  ["met5", 0.8, 1199.52], ["met5", 2363.8, 1199.52],
  ["met5", 0.8, 1226.72], ["met5", 2363.8, 1226.72],
  ["met5", 0.8, 1253.92], ["met5", 2363.8, 1253.92],
  ["met5", 0.8, 1281.12], ["met5", 2363.8, 1281.12],
  ["met5", 0.8, 1308.32], ["met5", 2363.8, 1308.32],
  ["met5", 0.8, 1335.52], ["met5", 2363.8, 1335.52],
  ["met5", 0.8, 1362.72], ["met5", 2363.8, 1362.72],
  ["met5", 0.8, 1389.92], ["met5", 2363.8, 1389.92],
  ["met5", 0.8, 1417.12], ["met5", 2363.8, 1417.12],
  ["met5", 0.8, 1444.32], ["met5", 2363.8, 1444.32],
  ["met5", 0.8, 1471.52], ["met5", 2363.8, 1471.52],
  ["met5", 0.8, 1498.72], ["met5", 2363.8, 1498.72],
  ["met5", 0.8, 1525.92], ["met5", 2363.8, 1525.92],
  ["met5", 0.8, 1553.12], ["met5", 2363.8, 1553.12],
  ["met5", 0.8, 1580.32], ["met5", 2363.8, 1580.32],
  ["met5", 0.8, 1607.52], ["met5", 2363.8, 1607.52],
  ["met5", 0.8, 1634.72], ["met5", 2363.8, 1634.72],
  ["met5", 0.8, 1661.92], ["met5", 2363.8, 1661.92],
  ["met5", 0.8, 1689.12], ["met5", 2363.8, 1689.12],
  ["met5", 0.8, 1716.32], ["met5", 2363.8, 1716.32],
  ["met5", 0.8, 1743.52], ["met5", 2363.8, 1743.52],
  ["met5", 0.8, 1770.72], ["met5", 2363.8, 1770.72],
  ["met5", 0.8, 1797.92], ["met5", 2363.8, 1797.92],
  ["met5", 0.8, 1825.12], ["met5", 2363.8, 1825.12],
  ["met5", 0.8, 1852.32], ["met5", 2363.8, 1852.32],
  ["met5", 0.8, 1879.52], ["met5", 2363.8, 1879.52],
  ["met5", 0.8, 1906.72], ["met5", 2363.8, 1906.72],
  ["met5", 0.8, 1933.92], ["met5", 2363.8, 1933.92],
  ["met5", 0.8, 1961.12], ["met5", 2363.8, 1961.12],
]
sources.VSS = [
  ["met5", 0.8, 16.32], ["met5", 2363.8, 16.32],
  ["met5", 0.8, 43.52], ["met5", 2363.8, 43.52],
  ["met5", 0.8, 70.72], ["met5", 2363.8, 70.72],
  ["met5", 0.8, 97.92], ["met5", 2363.8, 97.92],
  ["met5", 0.8, 125.12], ["met5", 2363.8, 125.12],
  ["met5", 0.8, 152.32], ["met5", 2363.8, 152.32],
  ["met5", 0.8, 179.52], ["met5", 2363.8, 179.52],
  ["met5", 0.8, 206.72], ["met5", 2363.8, 206.72],
  ["met5", 0.8, 233.92], ["met5", 2363.8, 233.92],
  ["met5", 0.8, 261.12], ["met5", 2363.8, 261.12],
  ["met5", 0.8, 288.32], ["met5", 2363.8, 288.32],
  ["met5", 0.8, 315.52], ["met5", 2363.8, 315.52],
  ["met5", 0.8, 342.72], ["met5", 2363.8, 342.72],
  ["met5", 0.8, 369.92], ["met5", 2363.8, 369.92],
  ["met5", 0.8, 397.12], ["met5", 2363.8, 397.12],
  ["met5", 0.8, 424.32], ["met5", 2363.8, 424.32],
  ["met5", 0.8, 451.52], ["met5", 2363.8, 451.52],
  ["met5", 0.8, 478.72], ["met5", 2363.8, 478.72],
  ["met5", 0.8, 505.92], ["met5", 2363.8, 505.92],
  ["met5", 0.8, 533.12], ["met5", 2363.8, 533.12],
  ["met5", 0.8, 560.32], ["met5", 2363.8, 560.32],
  ["met5", 0.8, 587.52], ["met5", 2363.8, 587.52],
  ["met5", 0.8, 614.72], ["met5", 2363.8, 614.72],
  ["met5", 0.8, 641.92], ["met5", 2363.8, 641.92],
  ["met5", 0.8, 669.12], ["met5", 2363.8, 669.12],
  ["met5", 0.8, 696.32], ["met5", 2363.8, 696.32],
  ["met5", 0.8, 723.52], ["met5", 2363.8, 723.52],
  ["met5", 0.8, 750.72], ["met5", 2363.8, 750.72],
  ["met5", 0.8, 777.92], ["met5", 2363.8, 777.92],
  ["met5", 0.8, 805.12], ["met5", 2363.8, 805.12],
  ["met5", 0.8, 832.32], ["met5", 2363.8, 832.32],
  ["met5", 0.8, 859.52], ["met5", 2363.8, 859.52],
  ["met5", 0.8, 886.72], ["met5", 2363.8, 886.72],
  ["met5", 0.8, 913.92], ["met5", 2363.8, 913.92],
  ["met5", 0.8, 941.12], ["met5", 2363.8, 941.12],
  ["met5", 0.8, 968.32], ["met5", 2363.8, 968.32],
  ["met5", 0.8, 995.52], ["met5", 2363.8, 995.52],
  ["met5", 0.8, 1022.72], ["met5", 2363.8, 1022.72],
  ["met5", 0.8, 1049.92], ["met5", 2363.8, 1049.92],
  ["met5", 0.8, 1077.12], ["met5", 2363.8, 1077.12],
  ["met5", 0.8, 1104.32], ["met5", 2363.8, 1104.32],
  ["met5", 0.8, 1131.52], ["met5", 2363.8, 1131.52],
  ["met5", 0.8, 1158.72], ["met5", 2363.8, 1158.72],
  ["met5", 0.8, 1185.92], ["met5", 2363.8, 1185.92],
  ["met5", 0.8, 1213.12], ["met5", 2363.8, 1213.12],
  ["met5", 0.8, 1240.32], ["met5", 2363.8, 1240.32],
  ["met5", 0.8, 1267.52], ["met5", 2363.8, 1267.52],
  ["met5", 0.8, 1294.72], ["met5", 2363.8, 1294.72],
  ["met5", 0.8, 1321.92], ["met5", 2363.8, 1321.92],
  ["met5", 0.8, 1349.12], ["met5", 2363.8, 1349.12],
  ["met5", 0.8, 1376.32], ["met5", 2363.8, 1376.32],
  ["met5", 0.8, 1403.52], ["met5", 2363.8, 1403.52],
  ["met5", 0.8, 1430.72], ["met5", 2363.8, 1430.72],
  ["met5", 0.8, 1457.92], ["met5", 2363.8, 1457.92],
  ["met5", 0.8, 1485.12], ["met5", 2363.8, 1485.12],
  ["met5", 0.8, 1512.32], ["met5", 2363.8, 1512.32],
  ["met5", 0.8, 1539.52], ["met5", 2363.8, 1539.52],
  ["met5", 0.8, 1566.72], ["met5", 2363.8, 1566.72],
  ["met5", 0.8, 1593.92], ["met5", 2363.8, 1593.92],
  ["met5", 0.8, 1621.12], ["met5", 2363.8, 1621.12],
  ["met5", 0.8, 1648.32], ["met5", 2363.8, 1648.32],
  ["met5", 0.8, 1675.52], ["met5", 2363.8, 1675.52],
  ["met5", 0.8, 1702.72], ["met5", 2363.8, 1702.72],
  ["met5", 0.8, 1729.92], ["met5", 2363.8, 1729.92],
  ["met5", 0.8, 1757.12], ["met5", 2363.8, 1757.12],
  ["met5", 0.8, 1784.32], ["met5", 2363.8, 1784.32],
  ["met5", 0.8, 1811.52], ["met5", 2363.8, 1811.52],
  ["met5", 0.8, 1838.72], ["met5", 2363.8, 1838.72],
  ["met5", 0.8, 1865.92], ["met5", 2363.8, 1865.92],
  ["met5", 0.8, 1893.12], ["met5", 2363.8, 1893.12],
  ["met5", 0.8, 1920.32], ["met5", 2363.8, 1920.32],
  ["met5", 0.8, 1947.52], ["met5", 2363.8, 1947.52],
  ["met5", 0.8, 1974.72], ["met5", 2363.8, 1974.72],
]

# faults planted in a copy
[[fault]]
name = "late_bank_read"
patch = "tests/faults/late_bank_read.patch"
fails = "bench:run/test=workload"

# The reset simulation is called as a script, so that it keeps the CPUs of
# the sign-off run (make xprop pins its own).
[[fault]]
name = "request_no_reset"
patch = "tests/faults/request_no_reset.patch"
command = "scripts/xprop/run.sh . build/xprop/fault"
says = "in_ready is x"

[[fault]]
name = "single_flop_sync"
patch = "tests/faults/single_flop_sync.patch"
build = "tests/faults/synth_db.sh $results/6_final.odb"
fails = "crossings:synchroniser/u_cfg/request"
