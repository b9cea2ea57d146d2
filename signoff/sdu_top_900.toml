include = "signoff/sdu_top_900.limits.toml"
design = "designs/sdu_top.json"

[files]
synth = "build/synth_900/sdu_top/synth.v"
def = "build/layout_900/sdu_top/spared.def"
gds = "build/layout_900/sdu_top/results/asap7/sdu_top/spares/6_final.gds"

# A layout of its own in release 3.0 on the partitions of 3.0, with spare cells seeded into
# free sites of the routed layout as in 2.1. Every pin of 1.1 keeps its place, which the grade
# interface check compares, and the second probe lane's pins are new.

# the workload at the grade's period
[power]
workload = "test=workload +period_ns=1.111"

[[mode]]
name = "func"
sdc = ["constraints/sdu_top_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdu_top_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.sv"]

# routed partitions of 3.0, with their abstracts, timing views, GDS and sign-off runs
[[macro]]
name = "sdu_slice"
lef = "build/layout_900/views_spares/sdu_slice.lef"
gds = "build/layout_900/sdu_slice/results/asap7/sdu_slice/spares/6_final.gds"
lib = { slow = "build/layout_900/views_spares/sdu_slice_ss.lib", typical = "build/layout_900/views_spares/sdu_slice_tt.lib", fast = "build/layout_900/views_spares/sdu_slice_ff.lib" }
report = "build/signoff/sdu_slice_900/report.json"

[[macro]]
name = "sdu_tracker"
lef = "build/layout_900/views_spares/sdu_tracker.lef"
gds = "build/layout_900/sdu_tracker/results/asap7/sdu_tracker/spares/6_final.gds"
lib = { slow = "build/layout_900/views_spares/sdu_tracker_ss.lib", typical = "build/layout_900/views_spares/sdu_tracker_tt.lib", fast = "build/layout_900/views_spares/sdu_tracker_ff.lib" }
report = "build/signoff/sdu_tracker_900/report.json"

# crossings between clk and pclk, and the asynchronous reset pins
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.core_stage_n*"]
modes = ["func"]
reason = "rst_n reaches this register only through the scan_mode bypass of the core reset synchronizer, which functional mode holds on the synchronized reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin enters a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.access_req*", "u_apb.limit_req*", "u_apb.limits_settled*", "u_registers.access_ack*", "u_registers.limit_ack*", "u_registers.core_up*", "u_registers.limits_valid*"]
reason = "requests and acknowledges of the register and limit handshakes, and the core's state, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_select*", "u_apb.access_write*", "u_apb.write_value*", "u_apb.limit_data*", "u_registers.read_data*"]
reason = "held from before the request until the acknowledge, and taken only after the synchronized request or acknowledge; the netlist keeps the write_value register's name for access_data, its low four bits"

# scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched after global placement and the RTL ties the chain outputs low until then, while functional operation holds scan_en and scan_mode low"

# inputs that the interface specification leaves unused
[[allow]]
what = "unread_input"
names = ["cmt_addr[0]", "cmt_addr[1]", "cmt_addr[2]", "cmt_addr[46]", "cmt_addr[47]", "cmt_addr[48]"]
reason = "bits 2:0 of each lane's address lie inside the 8-byte word, whose bytes cmt_mask selects"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word aligned, and none holds more than 7 written bits, since a write to a counter clears it whatever its data"
