include = "signoff/sdu_tracker_900.limits.toml"
design = "designs/sdu_tracker.json"

[files]
synth = "build/synth_900/sdu_tracker/synth.v"
def = "build/layout_900/sdu_tracker/routed/spared.def"
gds = "build/layout_900/sdu_tracker/results/asap7/sdu_tracker/spares/6_final.gds"

# A layout of its own in release 3.0, for the two-lane probe port, with spare cells seeded
# into free sites of the routed layout as in 2.1.

# the workload at the grade's period
[power]
workload = "test=workload +period_ns=1.111"

[[mode]]
name = "func"
sdc = ["constraints/sdu_tracker_900_func.sdc"]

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
input_ns = [0.0, 0.671]
output_ns = [0.0, 0.671]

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
