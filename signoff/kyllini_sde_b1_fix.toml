include = ["signoff/kyllini_sde.limits.toml"]
design = "eco/b1_fix_design.json"

# the layout under sign-off; -D pnr=FOLDER judges an attempt's layout
[vars]
pnr = "build/b1_fix/spare/pnr"

# revision B1 of release 1.8: the release 1.1 sources with the revision B1 patch and the pixel-port repair,
# synthesized and laid out afresh, with spare cell groups in the routed layout
[files]
synth = "build/b1_fix/synth/kyllini_sde.v"
def = "$pnr/final.def"
gds = "$pnr/final.gds"

# the release 1.3 layout, whose checksum runs/release_1.3_final_def.sha256 records
[frozen]
start = "build/eco2/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B1 takes the slot of release 1.3, so it keeps its outline, pins and pin order"

# guide beats over every bench run without backpressure, leaving out first beats inside a guide tile that wait for
# their table; the bench holds those to the table's own bound
[[goal]]
figure = "bench_max_slice_latency"
max = 7

[[mode]]
name = "func"
sdc = ["constraints/kyllini_sde.func.sdc"]

# shift times scan_en against the scan ports' budget, as revision B does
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
from = ["settings_crossing.hold_data*", "status_crossing.hold_data*"]
reason = "held stable while the request is high and loaded on the receiving side only by the synchronized request"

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
