include = ["signoff/magpie_tsu.limits.toml", "signoff/magpie_tsu.power.toml"]
design = "design.json"
patience = 3.0

[files]
# The synthesized netlist with the layout's spare cells added by name (flow/synth_spares.tcl): the spares are placed
# by the floorplan and have no RTL, and the equivalence check pairs the final netlist's registers with these.
synth = "build/flow/synth_spares.v"
def = "build/flow/magpie_tsu.def"
gds = "build/flow/magpie_tsu.gds"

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

# PROJECT FAULTS
# The workload run of the bench fails a walker that takes under one entry per cycle
[[fault]]
name = "walker_primitive_pause"
patch = "tests/faults/walker_primitive_pause.patch"
fails = "bench"

# The walker caps each run's y axis by its view's x limit; the bench's limit run fails it
[[fault]]
name = "limit_axis_swap"
patch = "tests/faults/limit_axis_swap.patch"
fails = "bench"

# The routed netlist's chain cut, then the shift simulation on it
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py build/dft_route/netlist.v"
command = "make dft-route"
says = "pattern never seen at scan_out"
needs = ["build/synth/magpie_tsu.v", "build/flow/floorplan.odb", "build/flow/global.odb", "build/flow/repair.odb",
         "build/flow/place.odb", "build/flow/cts.odb", "build/flow/global_route.odb", "build/flow/detail_route.odb",
         "build/flow/hold_shift_fits.txt", "build/flow/eco.odb", "build/flow/port_hold.odb", "build/flow/port_hold_shift.odb", "build/flow/final.odb",
         "build/flow/magpie_tsu.def", "build/dft_route/netlist.v"]

[[fault]]
name = "unreset_fill_ready"
patch = "tests/faults/unreset_fill_ready.patch"
command = "make xcheck-rtl"
says = "FAIL fill0_rsp_ready"

# A two-cycle path on one walker accumulator bit, planted in a copy of the functional constraints that the
# placed walker check reads, about three minutes
[[fault]]
name = "walker_loop_multicycle"
build = "python3 tests/faults/walker_loop_multicycle.py"
command = "make check-walker WALKER_SDC=build/faults/walker_loop.sdc"
says = "FAIL walker: multicycle path at SS"
needs = ["build/synth/magpie_tsu.v", "build/flow/floorplan.odb", "build/flow/global.odb", "build/flow/repair.odb",
         "build/flow/place.odb", "build/flow/place.def"]

# Floorplan to detailed placement again, about half a minute
[[fault]]
name = "turned_tag_macros"
patch = "tests/faults/turned_tag_macros.patch"
build = "make place"
command = "make check-floorplan"
says = "is placed R180"
needs = ["build/synth/magpie_tsu.v", "build/flow/floorplan.odb", "build/flow/global.odb", "build/flow/repair.odb",
         "build/flow/place.odb", "build/flow/place.def"]

# One group of spare cells taken out of a copy of the placed DEF, about half a minute
[[fault]]
name = "spare_group_removed"
build = "python3 tests/faults/spare_group_removed.py build/flow/place.def --out build/faults/spare_group_removed.def"
command = "make check-floorplan-def FLOORPLAN_DEF=build/faults/spare_group_removed.def"
says = "above spare_max_reach"
needs = ["build/synth/magpie_tsu.v", "build/flow/floorplan.odb", "build/flow/global.odb", "build/flow/repair.odb",
         "build/flow/place.odb", "build/flow/place.def"]
