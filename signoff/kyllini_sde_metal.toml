include = ["signoff/kyllini_sde.limits.toml"]
design = "eco/metal_design.json"

# revision B1: the release 1.1 sources with the revision B1 patch, resynthesized, and revision B's layout rewired
[files]
synth = "build/metal/synth/kyllini_sde.v"
def = "build/metal/pnr/final.def"
gds = "build/metal/pnr/final.gds"

# revision B's layout: every cell, fill included, in its place, and the power layers with their vias untouched. The
# ECO routes on M2 to M7, and its V1 vias put their lower enclosures on the cells' M1 pins, so M1 is not frozen.
[frozen]
start = "build/spare/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO rewires spare cells of revision B and routes the changed nets on M2 to M7"

# guide beats over every bench run without backpressure, leaving out first beats inside a guide tile that wait for
# their table; the bench holds those to the table's own bound
[[goal]]
figure = "bench_max_slice_latency"
max = 7

# the release constraints, with the status crossing's data bit 19 held by a spare flip-flop
[[mode]]
name = "func"
sdc = ["constraints/kyllini_sde_metal.func.sdc"]

# shift times scan_en against the scan ports' budget, as the hand-off constraints of release 1.2 do
[[mode]]
name = "shift"
sdc = ["constraints/kyllini_sde_eco2.shift.sdc"]

# the platform's models are a black box or OR writes into the word
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# settings and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["settings_crossing.request$*", "settings_crossing.acknowledge$*", "status_crossing.request$*", "status_crossing.acknowledge$*"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["settings_crossing.hold_data*", "status_crossing.hold_data*", "spare_g36_dff_0"]
reason = "held stable while the request is high and loaded on the receiving side only by the synchronized request; spare_g36_dff_0 holds the crossing's bit 19 (build/metal/pnr/metal_spares.txt)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous at the pins, each released through a two-flop reset synchronizer in its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "the tester holds both resets inactive while shifting, and the reset synchronizers are in no chain"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after global placement, and scan_en is 0 in functional operation"

# unused APB bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte-address bits 1:0 are ignored and no register holds write data above bit 3, as the register map states"

# Scan ports carry no functional data: scan_en is 0 in func, and their 1 ns budgets bind in shift. In func the
# constraints give them 100 ps outside the block, so that the chain ends stay constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
