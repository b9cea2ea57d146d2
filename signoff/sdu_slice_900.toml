include = "signoff/sdu_slice_900.limits.toml"
design = "designs/sdu_slice.json"

[files]
synth = "build/synth_900/sdu_slice/synth.v"
def = "build/layout_900/sdu_slice/spared.def"
gds = "build/layout_900/sdu_slice/results/asap7/sdu_slice/spares/6_final.gds"

# The slice of releases 2.1 and 3.0 is release 2.0's with spare cells in free sites of its
# routed layout, where fill stood. The start is 2.0's routed DEF, which the tree lays out byte
# for byte as clean-04 did.
[frozen]
start = "build/layout_900/sdu_slice/routed.def"
keep = ["logic", "placement", "ports", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "every cell of release 2.0 keeps its master and place, and its ports, pins and outline stay; the spare cells are new in 2.1 and the fill that they replace is not compared"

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
