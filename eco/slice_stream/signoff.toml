include = "signoff/sdu_slice_900.limits.toml"
name = "eco_slice_stream"
design = "build/eco/slice_stream/designs/sdu_slice.json"

[files]
synth = "build/eco/slice_stream/synth/sdu_slice/synth.v"
def = "build/eco/slice_stream/eco.def"
gds = "build/layout_900/sdu_slice/results/asap7/sdu_slice/eco_slice_stream/6_final.gds"

# A rehearsal of the metal-only ECO on release 2.1's routed layout with its spares: the same
# cells in the same places, fill and taps included, and the same ports, pins and outline.
[frozen]
start = "build/layout_900/sdu_slice/spared.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change connects spare cells of the base layers and routes the changed nets again, so the base-layer masks of the release stay"

# the workload at the grade's period
[power]
workload = "test=workload +period_ns=1.111"

[[mode]]
name = "func"
sdc = ["constraints/sdu_slice_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdu_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.sv"]

# port budgets, derived in the integration notes
[[timing.port]]
name = ["bank_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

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
