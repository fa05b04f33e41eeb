include = ["signoff/magpie_tsu.limits.toml", "signoff/magpie_tsu.power.toml"]
design = "eco/rate_limit/design.json"
patience = 3.0

# The patched RTL, synthesized afresh, against which equiv proves the ECO's routed netlist
[files]
synth = "build/eco/rate_limit/synth/magpie_tsu.v"
def = "build/eco/rate_limit/flow/magpie_tsu.def"
gds = "build/eco/rate_limit/flow/magpie_tsu.gds"

# OWN MODELS OF THE SRAM MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/magpie_tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/magpie_tsu_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan, so the RTL holds only the scan ports"

# PORTS BEYOND THE LOCKED BUDGETS
# Drivers and loads are derived in the plan, section "Ports and budgets".
# The scan ports take the primitive port's 425 ps in functional use and a
# quarter of the tester's period in shift, where every other port keeps its
# widest functional budget.
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cfg.count_req", "u_regs.u_cfg.update_req", "u_regs.u_gpu.count_ack", "u_regs.u_gpu.update_ack", "u_regs.u_gpu.waiting"]
reason = "request and acknowledge levels of the configuration and counter handshakes, and the pipeline's waiting level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cfg.update_data"]
to = ["u_regs.u_gpu.marker_cfg"]
reason = "held configuration word, loaded only while the handshake is idle and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_gpu.count_data"]
to = ["u_regs.u_cfg.count_copy"]
reason = "held counter word, loaded on the synchronized counter request and captured on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n", "gpu_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through each domain's reset synchronizer"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has bits above 20, so the top bits of the write data are read by nothing"

# POWER
# Power outside the SRAM macros, whose power rests on no placeholder model, in the workload at the 800 ps speed
# grade: release 1.1's 19.97 mW at 851 ps (run R23) scales to 21.2 mW, and the bar leaves about 0.3 mW for the
# leakage of the SLVT cells that the grade needs.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 22.5


# FROZEN LAYOUT
# The ECO starts from release 1.2's routed layout, rebuilt by make from the unchanged RTL and scripts. No
# start cell moves and none is removed, and the ports, pins, pin order and outline stay; the parent keeps its
# floorplan and release 1.2's LEF.
[frozen]
start = "build/flow/magpie_tsu.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 1.3 is a functional ECO on release 1.2's placed and routed block"

# The ECO's estimate from the RTL patch: 34 scan flops, 122 gates (write, readback, held data, staging
# register, the two views' payload selects, the walkers' limit registers and caps) and up to 30 buffers for
# hold on the new scan hops, 186 cells. The goal is twice that.
[[goal]]
figure = "cells_added"
max = 372

# PROJECT FAULTS
# Release 1.2's faults patch rtl/ or its layout, which the ECO's patched copy and layout do not read; they stay
# with release 1.2's configuration.

# The walker caps view 0's y axis by the x limit, planted in the RTL patch and applied by the ECO's build
[[fault]]
name = "rate_limit_axis_swap"
build = "python3 tests/faults/rate_limit_axis_swap.py && make eco-src"
fails = "bench"

# One of the walker's new limit flops taken off its scan chain in the ECO's routed DEF
[[fault]]
name = "rate_limit_flop_off_chain"
build = "python3 tests/faults/rate_limit_flop_off_chain.py build/eco/rate_limit/flow/magpie_tsu.def"
command = "make eco-scan-check"
says = "is on no chain"
needs = ["build/eco/rate_limit/flow/magpie_tsu.def"]
