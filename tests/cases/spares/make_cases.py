# writes the small cases of the spare check in this folder, DEFs and their arguments
import os, sys, shutil
OUT = os.path.dirname(os.path.abspath(__file__))
SIZES = {}
import re
for vt in ("R", "SL"):
    name = None
    for line in open(f"/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef"):
        w = line.split()
        if w[:1] == ["MACRO"]: name = w[1]
        elif w[:1] == ["SIZE"] and name: SIZES[name] = round(float(w[1]) * 1000)
MIX_R = [("dff","SDFHx1",1),("xor2","XOR2x2",1),("aoi22","AOI22x1",1),("oai22","OAI22x1",1),("buf","BUFx4f",2),("nand2","NAND2x1",2),("nor2","NOR2x1",2),("inv","INVx2",2)]
PINS = {"SDFHx1": ["CLK","D","SE","SI"], "XOR2x2": ["A","B"], "AOI22x1": ["A1","A2","B1","B2"], "OAI22x1": ["A1","A2","B1","B2"], "BUFx4f": ["A"], "NAND2x1": ["A","B"], "NOR2x1": ["A","B"], "INVx2": ["A"]}
ROWS, SITES = 111, 556

def build(change=None):
    change = change or {}
    comps = []   # (name, master, x, y, orient)
    def orient(y): return "N" if (y // 270) % 2 == 0 else "FS"
    comps.append(("u_regs.u_macro", change.get("macro", "fakeregfile_64x64"), 0, 0, "N"))
    for r in range(0, ROWS, 2):
        comps.append((f"TAP_{r}", "TAPCELL_ASAP7_75t_R", 9504, r * 270, orient(r * 270)))
    logic = []
    masters = ["INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "AND2x2_ASAP7_75t_R"]
    if change.get("slvt"):
        masters = [m.replace("_R", "_SL") for m in masters]
    for k in range(42):
        row, col = 2 + k // 6, k % 6
        m = masters[k % 3]
        logic.append((f"u_logic_{k}", m, 10044 + col * 2700, row * 270, orient(row * 270)))
    for k in range(6):
        logic.append((f"u_flop_{k}", "SDFHx1_ASAP7_75t_R", 10044 + k * 2700, 60 * 270, orient(60 * 270)))
    for k in range(4):
        logic.append((f"u_fast_{k}", "NAND2xp5_ASAP7_75t_SL", 13500 + k * 1080, 105 * 270, orient(105 * 270)))
    comps += logic
    for k in range(5):
        comps.append((f"FILLER_{k}", "FILLERxp5_ASAP7_75t_R" if k % 2 else "DECAPx4_ASAP7_75t_R", 25002 + k * 540, 20 * 270, orient(20 * 270)))
    nets = {}
    spares = []
    def cluster(c, vt, x0, row0, mix, wrap=5400):
        x, row = x0, row0
        names = []
        for kind, stem, n in mix:
            for i in range(n):
                names.append((f"spare_{c}_{kind}_{i}", stem + vt, stem))
        names.append((f"spare_tie_{c}", "TIELOx1" + vt, None))
        conns = []
        for name, m, stem in names:
            m = change.get("masters", {}).get(name, m)
            name2 = change.get("rename", {}).get(name, name)
            w = SIZES[m]
            if x + w > x0 + wrap:
                x, row = x0, row + 1
            if name not in change.get("drop", ()):
                comps.append((name2, m, x, row * 270, orient(row * 270)))
                spares.append(name2)
            x += w
            if stem:
                conns += [(name2, p) for p in PINS[stem]]
        conns = [(f"spare_tie_{c}", "L")] + conns
        conns = [cp for cp in conns if cp not in change.get("cut", ())]
        nets[f"spare_low_{c}"] = conns
    cluster("r000", "_ASAP7_75t_R", 17928, 24, MIX_R, 3240)
    cluster("r001", "_ASAP7_75t_R", 20520, 72, MIX_R, 3240)
    cluster("d000", "_ASAP7_75t_SL", 13500, 106, [(k, s, 1) for k, s, _ in MIX_R])
    for extra in change.get("extra", ()):
        comps.append(extra)
    nets["u_logic.n0"] = [("u_logic_0", "Y"), ("u_logic_1", "A")] + change.get("join", [])
    nets["u_fast.n0"] = [("u_fast_0", "Y"), ("u_fast_1", "A"), ("u_fast_2", "A")]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sdu_slice ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {SITES * 54} {ROWS * 270} ) ;"]
    for r in range(ROWS):
        lines.append(f"ROW ROW_{r} asap7sc7p5t 0 {r * 270} {orient(r * 270)} DO {SITES} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(comps)} ;")
    for name, m, x, y, o in comps:
        fixed = "FIXED" if m.startswith(("fake", "TAP")) else "PLACED"
        lines.append(f"    - {name} {m} + SOURCE DIST + {fixed} ( {x} {y} ) {o} ;" if name.startswith("spare_") or m.startswith("TAP")
                     else f"    - {name} {m} + {fixed} ( {x} {y} ) {o} ;")
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    for net, conns in nets.items():
        text = " ".join(f"( {i} {p} )" for i, p in conns)
        if net == "u_logic.n0":
            lines.append(f"    - {net} {text} + USE SIGNAL")
            lines.append("      + ROUTED M2 ( 10100 675 ) ( 12800 * )")
            lines.append("      NEW M3 ( 12800 675 ) ( * 945 ) ;")
        else:
            lines.append(f"    - {net} {text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    critical = ["instance\tcell\tx_um\ty_um\twidth_um\theight_um\tslack_ps"]
    for k, (name, m, x, y, o) in enumerate(logic):
        slack = 40.0 + 7 * int(name[-1]) if name.startswith("u_fast") else 150.0 + k
        if name in change.get("moved", ()):
            x += 540
        critical.append(f"{name}\t{m}\t{x / 1000:.3f}\t{y / 1000:.3f}\t{SIZES[m] / 1000:.3f}\t0.270\t{slack:.1f}")
    return "\n".join(lines) + "\n", "\n".join(critical) + "\n"

BOUNDS = "--reach 20 --dense-slack 80 --dense-reach 5"
cases = {}
def case(name, change=None, args=None, status=None, cut=None, listtext=None):
    cases[name] = (change, args, status, cut, listtext)
case("good")
case("few_spares", args="--min-share 80")
case("top_count", args="--min-count 40")
case("wrong_master", {"masters": {"spare_r000_inv_1": "INVx1_ASAP7_75t_R", "spare_d000_nand2_0": "NAND2x1_ASAP7_75t_R"}})
case("output_connected", {"join": [("spare_r000_nor2_0", "Y")]})
case("input_open", {"cut": [("spare_d000_dff_0", "SI")]})
case("tie_missing", {"drop": ["spare_tie_r000"], "cut": [("spare_tie_r000", "L")]})
case("stray_names", {"rename": {"spare_r000_xor2_0": "spare_r000_xnor2_0"}, "extra": [("spare_x1", "INVx2_ASAP7_75t_R", 1620, 29700, "FS")]})
case("far_reach", args="--min-share 2 --reach 8 --dense-slack 80 --dense-reach 5")
case("slvt_share", {"slvt": True})
case("stale_list", {"moved": ["u_fast_1"]})
case("no_critical", args="--min-share 2 --reach 20 --dense-slack 30 --dense-reach 5")
case("list_missing", args="MISSING", status=2)
case("list_header", status=2, listtext="instance cell x y\n")
case("cut_short", status=2, cut=200)
case("unknown_master", {"macro": "fakeregfile_99x99"}, status=2)

# the expected lines of each case are written by hand and stay
base = "tests/cases/spares"
for name, (change, args, status, cut, listtext) in cases.items():
    d = os.path.join(OUT, name); os.makedirs(d, exist_ok=True)
    deff, crit = build(change)
    if cut:
        deff = "\n".join(deff.split("\n")[:cut]) + "\n"
    shared_def = (change is None or set(change) == {"moved"}) and not cut
    def_path = f"{base}/good/sdu_slice.def" if shared_def else f"{base}/{name}/sdu_slice.def"
    list_path = f"{base}/good/critical.tsv"
    if name == "good" or not shared_def:
        open(os.path.join(OUT, "good" if shared_def else name, "sdu_slice.def"), "w").write(deff)
    if name == "good":
        open(os.path.join(d, "critical.tsv"), "w").write(crit)
    if listtext or (change and ("moved" in change or "slvt" in change)):
        open(os.path.join(d, "critical.tsv"), "w").write(listtext or crit)
        list_path = f"{base}/{name}/critical.tsv"
    if args == "MISSING":
        list_path = f"{base}/{name}/critical.tsv"; args = None
    words = f"slice --def {def_path} --slack {list_path} " + (args if args and "--reach" in args else (args or "--min-share 2") + " " + BOUNDS)
    if args and args.startswith("--min-count"):
        words = words.replace("slice", "top", 1)
    open(os.path.join(d, "args"), "w").write(words + "\n")
    if status:
        open(os.path.join(d, "status"), "w").write(f"{status}\n")
print("\n".join(sorted(cases)))
