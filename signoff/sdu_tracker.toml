include = "signoff/sdu_tracker.limits.toml"
design = "designs/sdu_tracker.json"

[files]
synth = "build/synth/sdu_tracker/synth.v"
def = "build/eco/layout/sdu_tracker/routed/routed.def"
gds = "build/eco/layout/sdu_tracker/results/asap7/sdu_tracker/routed/6_final.gds"

# release 1.1: laid out again from its new netlist inside the interface of 1.0
# The start is 1.0's routed DEF, since sign-off's OpenROAD reads no database of the
# flow's newer schema.
[frozen]
start = "build/release-1.0/build/layout/sdu_tracker/routed/routed.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top and the neighbours are laid out from the tracker's 1.0 pins and outline"

# L2 requests oldest epoch first: the release delay that one request credit per lane costs
[[goal]]
figure = "bench_low_credit_release_delay_cycles"
max = 80

[[mode]]
name = "func"
sdc = ["constraints/sdu_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdu_tracker_shift.sdc"]

# the slices' SRAMs, for the top's bench
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# port budgets, derived in the integration notes
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.755]
output_ns = [0.0, 0.755]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# the top's repeaters
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched after global placement and the RTL ties the chain outputs low until then, while functional operation holds scan_en and scan_mode low"
