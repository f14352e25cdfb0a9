include = "signoff/shkhara_sfb.limits.toml"
design = "design.json"

# Time-outs for a flat design of over 100,000 cells
patience = 4

# Flow results; make signoff-run passes another folder with -D results=...
[vars]
results = "build/shkhara_sfb/results"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in the functional mode, held to the fabric budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan flops, chains and their ports are added in the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# Chains that cross from clk to reg_clk pass a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a chain's bit for half a cycle where the chain changes clock"

# Clock gate latch kept as written
[[mutants.keep]]
module = "sfb_clock_gate"
reason = "a latch and an AND on the clock; mutants reach the gate through its enable logic, which lies outside this module"

# Outline fixed at the base RTL freeze
[[goal]]
figure = "die_width_um"
min = 255.95
max = 255.97

[[goal]]
figure = "die_height_um"
min = 170.63
max = 170.65
