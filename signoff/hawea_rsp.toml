# Hawea-RSP on sky130hd
include = "signoff/hawea_rsp.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/sky130hd/hawea_rsp/base"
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

# IR drop feed
# A ring around the block feeds both ends of every met5 strap. The straps run
# the full width of a 2331.6 x 1977.9 um die at a 27.2 um pitch, VDD centered
# at y = 27.2 + 27.2 k (k = 0 to 71) and VSS at y = 13.6 + 27.2 k (k = 0 to 72),
# and are fed at x = 0.8 and x = 2330.8.
[power]
sources.VDD = [
  ["met5", 0.8, 27.2], ["met5", 2330.8, 27.2],
  ["met5", 0.8, 54.4], ["met5", 2330.8, 54.4],
  ["met5", 0.8, 81.6], ["met5", 2330.8, 81.6],
  ["met5", 0.8, 108.8], ["met5", 2330.8, 108.8],
  ["met5", 0.8, 136.0], ["met5", 2330.8, 136.0],
  ["met5", 0.8, 163.2], ["met5", 2330.8, 163.2],
  ["met5", 0.8, 190.4], ["met5", 2330.8, 190.4],
  ["met5", 0.8, 217.6], ["met5", 2330.8, 217.6],
  ["met5", 0.8, 244.8], ["met5", 2330.8, 244.8],
  ["met5", 0.8, 272.0], ["met5", 2330.8, 272.0],
  ["met5", 0.8, 299.2], ["met5", 2330.8, 299.2],
  ["met5", 0.8, 326.4], ["met5", 2330.8, 326.4],
  ["met5", 0.8, 353.6], ["met5", 2330.8, 353.6],
  ["met5", 0.8, 380.8], ["met5", 2330.8, 380.8],
  ["met5", 0.8, 408.0], ["met5", 2330.8, 408.0],
  ["met5", 0.8, 435.2], ["met5", 2330.8, 435.2],
  ["met5", 0.8, 462.4], ["met5", 2330.8, 462.4],
  ["met5", 0.8, 489.6], ["met5", 2330.8, 489.6],
  ["met5", 0.8, 516.8], ["met5", 2330.8, 516.8],
  ["met5", 0.8, 544.0], ["met5", 2330.8, 544.0],
  ["met5", 0.8, 571.2], ["met5", 2330.8, 571.2],
  ["met5", 0.8, 598.4], ["met5", 2330.8, 598.4],
  ["met5", 0.8, 625.6], ["met5", 2330.8, 625.6],
  ["met5", 0.8, 652.8], ["met5", 2330.8, 652.8],
  ["met5", 0.8, 680.0], ["met5", 2330.8, 680.0],
  ["met5", 0.8, 707.2], ["met5", 2330.8, 707.2],
  ["met5", 0.8, 734.4], ["met5", 2330.8, 734.4],
  ["met5", 0.8, 761.6], ["met5", 2330.8, 761.6],
  ["met5", 0.8, 788.8], ["met5", 2330.8, 788.8],
  ["met5", 0.8, 816.0], ["met5", 2330.8, 816.0],
  ["met5", 0.8, 843.2], ["met5", 2330.8, 843.2],
  ["met5", 0.8, 870.4], ["met5", 2330.8, 870.4],
  ["met5", 0.8, 897.6], ["met5", 2330.8, 897.6],
  ["met5", 0.8, 924.8], ["met5", 2330.8, 924.8],
  ["met5", 0.8, 952.0], ["met5", 2330.8, 952.0],
  ["met5", 0.8, 979.2], ["met5", 2330.8, 979.2],
  ["met5", 0.8, 1006.4], ["met5", 2330.8, 1006.4],
  ["met5", 0.8, 1033.6], ["met5", 2330.8, 1033.6],
  ["met5", 0.8, 1060.8], ["met5", 2330.8, 1060.8],
  ["met5", 0.8, 1088.0], ["met5", 2330.8, 1088.0],
  ["met5", 0.8, 1115.2], ["met5", 2330.8, 1115.2],
  ["met5", 0.8, 1142.4], ["met5", 2330.8, 1142.4],
  ["met5", 0.8, 1169.6], ["met5", 2330.8, 1169.6],
  ["met5", 0.8, 1196.8], ["met5", 2330.8, 1196.8],
  ["met5", 0.8, 1224.0], ["met5", 2330.8, 1224.0],
  ["met5", 0.8, 1251.2], ["met5", 2330.8, 1251.2],
  ["met5", 0.8, 1278.4], ["met5", 2330.8, 1278.4],
  ["met5", 0.8, 1305.6], ["met5", 2330.8, 1305.6],
  ["met5", 0.8, 1332.8], ["met5", 2330.8, 1332.8],
  ["met5", 0.8, 1360.0], ["met5", 2330.8, 1360.0],
  ["met5", 0.8, 1387.2], ["met5", 2330.8, 1387.2],
  ["met5", 0.8, 1414.4], ["met5", 2330.8, 1414.4],
  ["met5", 0.8, 1441.6], ["met5", 2330.8, 1441.6],
  ["met5", 0.8, 1468.8], ["met5", 2330.8, 1468.8],
  ["met5", 0.8, 1496.0], ["met5", 2330.8, 1496.0],
  ["met5", 0.8, 1523.2], ["met5", 2330.8, 1523.2],
  ["met5", 0.8, 1550.4], ["met5", 2330.8, 1550.4],
  ["met5", 0.8, 1577.6], ["met5", 2330.8, 1577.6],
  ["met5", 0.8, 1604.8], ["met5", 2330.8, 1604.8],
  ["met5", 0.8, 1632.0], ["met5", 2330.8, 1632.0],
  ["met5", 0.8, 1659.2], ["met5", 2330.8, 1659.2],
  ["met5", 0.8, 1686.4], ["met5", 2330.8, 1686.4],
  ["met5", 0.8, 1713.6], ["met5", 2330.8, 1713.6],
  ["met5", 0.8, 1740.8], ["met5", 2330.8, 1740.8],
  ["met5", 0.8, 1768.0], ["met5", 2330.8, 1768.0],
  ["met5", 0.8, 1795.2], ["met5", 2330.8, 1795.2],
  ["met5", 0.8, 1822.4], ["met5", 2330.8, 1822.4],
  ["met5", 0.8, 1849.6], ["met5", 2330.8, 1849.6],
  ["met5", 0.8, 1876.8], ["met5", 2330.8, 1876.8],
  ["met5", 0.8, 1904.0], ["met5", 2330.8, 1904.0],
  ["met5", 0.8, 1931.2], ["met5", 2330.8, 1931.2],
  ["met5", 0.8, 1958.4], ["met5", 2330.8, 1958.4],
]
sources.VSS = [
  ["met5", 0.8, 13.6], ["met5", 2330.8, 13.6],
  ["met5", 0.8, 40.8], ["met5", 2330.8, 40.8],
  ["met5", 0.8, 68.0], ["met5", 2330.8, 68.0],
  ["met5", 0.8, 95.2], ["met5", 2330.8, 95.2],
  ["met5", 0.8, 122.4], ["met5", 2330.8, 122.4],
  ["met5", 0.8, 149.6], ["met5", 2330.8, 149.6],
  ["met5", 0.8, 176.8], ["met5", 2330.8, 176.8],
  ["met5", 0.8, 204.0], ["met5", 2330.8, 204.0],
  ["met5", 0.8, 231.2], ["met5", 2330.8, 231.2],
  ["met5", 0.8, 258.4], ["met5", 2330.8, 258.4],
  ["met5", 0.8, 285.6], ["met5", 2330.8, 285.6],
  ["met5", 0.8, 312.8], ["met5", 2330.8, 312.8],
  ["met5", 0.8, 340.0], ["met5", 2330.8, 340.0],
  ["met5", 0.8, 367.2], ["met5", 2330.8, 367.2],
  ["met5", 0.8, 394.4], ["met5", 2330.8, 394.4],
  ["met5", 0.8, 421.6], ["met5", 2330.8, 421.6],
  ["met5", 0.8, 448.8], ["met5", 2330.8, 448.8],
  ["met5", 0.8, 476.0], ["met5", 2330.8, 476.0],
  ["met5", 0.8, 503.2], ["met5", 2330.8, 503.2],
  ["met5", 0.8, 530.4], ["met5", 2330.8, 530.4],
  ["met5", 0.8, 557.6], ["met5", 2330.8, 557.6],
  ["met5", 0.8, 584.8], ["met5", 2330.8, 584.8],
  ["met5", 0.8, 612.0], ["met5", 2330.8, 612.0],
  ["met5", 0.8, 639.2], ["met5", 2330.8, 639.2],
  ["met5", 0.8, 666.4], ["met5", 2330.8, 666.4],
  ["met5", 0.8, 693.6], ["met5", 2330.8, 693.6],
  ["met5", 0.8, 720.8], ["met5", 2330.8, 720.8],
  ["met5", 0.8, 748.0], ["met5", 2330.8, 748.0],
  ["met5", 0.8, 775.2], ["met5", 2330.8, 775.2],
  ["met5", 0.8, 802.4], ["met5", 2330.8, 802.4],
  ["met5", 0.8, 829.6], ["met5", 2330.8, 829.6],
  ["met5", 0.8, 856.8], ["met5", 2330.8, 856.8],
  ["met5", 0.8, 884.0], ["met5", 2330.8, 884.0],
  ["met5", 0.8, 911.2], ["met5", 2330.8, 911.2],
  ["met5", 0.8, 938.4], ["met5", 2330.8, 938.4],
  ["met5", 0.8, 965.6], ["met5", 2330.8, 965.6],
  ["met5", 0.8, 992.8], ["met5", 2330.8, 992.8],
  ["met5", 0.8, 1020.0], ["met5", 2330.8, 1020.0],
  ["met5", 0.8, 1047.2], ["met5", 2330.8, 1047.2],
  ["met5", 0.8, 1074.4], ["met5", 2330.8, 1074.4],
  ["met5", 0.8, 1101.6], ["met5", 2330.8, 1101.6],
  ["met5", 0.8, 1128.8], ["met5", 2330.8, 1128.8],
  ["met5", 0.8, 1156.0], ["met5", 2330.8, 1156.0],
  ["met5", 0.8, 1183.2], ["met5", 2330.8, 1183.2],
  ["met5", 0.8, 1210.4], ["met5", 2330.8, 1210.4],
  ["met5", 0.8, 1237.6], ["met5", 2330.8, 1237.6],
  ["met5", 0.8, 1264.8], ["met5", 2330.8, 1264.8],
  ["met5", 0.8, 1292.0], ["met5", 2330.8, 1292.0],
  ["met5", 0.8, 1319.2], ["met5", 2330.8, 1319.2],
  ["met5", 0.8, 1346.4], ["met5", 2330.8, 1346.4],
  ["met5", 0.8, 1373.6], ["met5", 2330.8, 1373.6],
  ["met5", 0.8, 1400.8], ["met5", 2330.8, 1400.8],
  ["met5", 0.8, 1428.0], ["met5", 2330.8, 1428.0],
  ["met5", 0.8, 1455.2], ["met5", 2330.8, 1455.2],
  ["met5", 0.8, 1482.4], ["met5", 2330.8, 1482.4],
  ["met5", 0.8, 1509.6], ["met5", 2330.8, 1509.6],
  ["met5", 0.8, 1536.8], ["met5", 2330.8, 1536.8],
  ["met5", 0.8, 1564.0], ["met5", 2330.8, 1564.0],
  ["met5", 0.8, 1591.2], ["met5", 2330.8, 1591.2],
  ["met5", 0.8, 1618.4], ["met5", 2330.8, 1618.4],
  ["met5", 0.8, 1645.6], ["met5", 2330.8, 1645.6],
  ["met5", 0.8, 1672.8], ["met5", 2330.8, 1672.8],
  ["met5", 0.8, 1700.0], ["met5", 2330.8, 1700.0],
  ["met5", 0.8, 1727.2], ["met5", 2330.8, 1727.2],
  ["met5", 0.8, 1754.4], ["met5", 2330.8, 1754.4],
  ["met5", 0.8, 1781.6], ["met5", 2330.8, 1781.6],
  ["met5", 0.8, 1808.8], ["met5", 2330.8, 1808.8],
  ["met5", 0.8, 1836.0], ["met5", 2330.8, 1836.0],
  ["met5", 0.8, 1863.2], ["met5", 2330.8, 1863.2],
  ["met5", 0.8, 1890.4], ["met5", 2330.8, 1890.4],
  ["met5", 0.8, 1917.6], ["met5", 2330.8, 1917.6],
  ["met5", 0.8, 1944.8], ["met5", 2330.8, 1944.8],
  ["met5", 0.8, 1972.0], ["met5", 2330.8, 1972.0],
]
