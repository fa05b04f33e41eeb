include = "signoff/magpie_tsu.limits.toml"
design = "design.json"
patience = 3.0

[files]
synth = "build/synth/magpie_tsu.v"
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
# The scan ports take half the period in functional use and a quarter of the
# tester's period in shift, where every other port keeps its widest
# functional budget.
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
