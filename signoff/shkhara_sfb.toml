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
reason = "scan flops are swapped in at the floorplan and stitched by clock leaf after the clock tree is built"

# Chains that cross from clk to reg_clk pass a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold a chain's bit for half a cycle where the chain changes clock"

# Inputs that the interface leaves unread in the base revision
[[allow]]
what = "unread_input"
names = [
    "d2d_rx_data[11]", "d2d_rx_data[12]", "d2d_rx_data[13]", "d2d_rx_data[14]", "d2d_rx_data[15]",
    "d2d_rx_data[27]", "d2d_rx_data[28]", "d2d_rx_data[29]", "d2d_rx_data[30]", "d2d_rx_data[31]",
    "d2d_rx_data[32]", "d2d_rx_data[33]", "d2d_rx_data[34]", "d2d_rx_data[35]", "d2d_rx_data[36]",
    "d2d_rx_data[37]", "d2d_rx_data[38]", "d2d_rx_data[39]", "d2d_rx_data[40]", "d2d_rx_data[41]",
    "d2d_rx_data[42]", "d2d_rx_data[43]", "d2d_rx_data[44]", "d2d_rx_data[45]", "d2d_rx_data[46]",
    "d2d_rx_data[47]", "d2d_rx_data[48]", "d2d_rx_data[49]", "d2d_rx_data[50]", "d2d_rx_data[51]",
    "d2d_rx_data[52]", "d2d_rx_data[53]", "d2d_rx_data[54]", "d2d_rx_data[55]", "d2d_rx_data[56]",
    "d2d_rx_data[57]", "d2d_rx_data[58]", "d2d_rx_data[59]", "d2d_rx_data[60]", "d2d_rx_data[61]",
    "d2d_rx_data[62]", "d2d_rx_data[63]",
]
reason = "the zero fields of a die-to-die response beat, bits 15:11 and 63:27, which the bridge does not check (Shkhara-SFB interface, Receive channel)"

[[allow]]
what = "unread_input"
names = ["fab_req_class"]
reason = "the stash class, which the base revision treats as base class for every write (Shkhara-SFB interface, Fabric request, west edge)"

[[allow]]
what = "unread_input"
names = [
    "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
    "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
    "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
    "reg_wdata[31]",
]
reason = "no register has a writable bit above bit 15, so the upper half of the write data is unread (Shkhara-SFB interface, Registers)"

# Clock-domain crossings, all in the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack", "u_regs.front_req"]
reason = "the register port's request and acknowledge, each through a two-flop synchronizer (Shkhara-SFB specification, Clocks and modes)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset pin through its two-flop synchronizer in clk (Shkhara-SFB specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.u_sync.stage1", "u_reg_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the register port's reset pin through a two-flop synchronizer in reg_clk, and through another in clk for the core-side handshake flops (Shkhara-SFB specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.front_addr", "u_regs.front_write", "u_regs.front_wdata"]
to = ["u_regs.access_addr", "u_regs.access_write", "u_regs.access_wdata"]
reason = "address, write flag and write data are held while the request crosses, and the core side takes them on the synchronized request (Shkhara-SFB specification, Clocks and modes)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_regs.front_rdata"]
reason = "the read data is held while the acknowledge crosses, and the register side takes it on the synchronized acknowledge (Shkhara-SFB specification, Clocks and modes)"

# Clock gate latch kept as written
[[mutants.keep]]
module = "sfb_clock_gate"
reason = "a latch and an AND on the clock; mutants reach the gate through its enable logic, which lies outside this module"

# Outline of the specification (281.88 x 187.92 um, the largest 1.5 : 1 die
# on the row grid within 53,500 um2), the same in both revisions
[[goal]]
figure = "die_width_um"
min = 281.87
max = 281.89

[[goal]]
figure = "die_height_um"
min = 187.91
max = 187.93

# Declined lines whose fab_wr beat 1 is not presented in the cycle after beat 0
# is accepted (Shkhara-SFB interface, Fabric write channel). The bound is on the
# most in any run, because the workload run, which gives bench_wr_beat_gaps,
# declines no line.
[[goal]]
figure = "bench_max_wr_beat_gaps"
max = 0
