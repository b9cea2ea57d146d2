#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SESSION_FILES = ("complete", "summary.tsv", "setup.rpt", "hold.rpt", "ports.tsv", "clocks.tsv")


def read_summary(path):
    values = {"input": [], "setup_path": None, "hold_path": None}
    for line in path.read_text().splitlines():
        key, _, rest = line.partition("\t")
        if key == "input":
            values["input"].append(rest)
        elif key.endswith("_path"):
            values[key] = rest.split("\t")
        else:
            values[key] = rest
    return values


def skew_bound_ps(limits):
    # Sign-off holds the port registers of each level within 5% of the clock period of that
    # level's own mean on ASAP7; the top's limits give no bound between levels, so the two
    # means may sit at most that far apart.
    config = tomllib.loads(limits.read_text())
    for clock in config.get("timing", {}).get("clock", []):
        if "clk" in clock.get("name", []) and "func" in clock.get("modes", ["func"]):
            return 0.05 * clock["period_ns"] * 1000.0
    raise SystemExit(f"FAIL no clk period for func in {limits}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--skew-limit-ps", type=float)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    failures = []
    lines = []
    sessions = {}

    # every mode and corner must have run to the end
    for mode in MODES:
        for corner in CORNERS:
            folder = arguments.dir / mode / corner
            missing = [name for name in SESSION_FILES if not (folder / name).is_file()]
            if missing:
                failures.append(f"{mode}/{corner}: {', '.join(missing)} missing")
                continue
            for report in ("setup.rpt", "hold.rpt"):
                if "slack" not in (folder / report).read_text():
                    failures.append(f"{mode}/{corner}: {report} holds no path")
            summary = read_summary(folder / "summary.tsv")
            needed = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "top_parasitics"]
            absent = [key for key in needed if key not in summary]
            if absent or summary["setup_path"] is None or summary["hold_path"] is None:
                failures.append(f"{mode}/{corner}: summary.tsv lacks {', '.join(absent) or 'the worst paths'}")
                continue
            summary["seconds"] = (folder / "complete").read_text().split()[-1]
            sessions[(mode, corner)] = summary

    development = sorted({summary["top_parasitics"] for summary in sessions.values()} - {"extracted"})
    if development:
        lines.append(f"DEVELOPMENT INPUTS: the top's own nets have {' and '.join(development)} parasitics,")
        lines.append("so these figures are not the flat result of the design.")
        lines.append("")
    if sessions:
        lines.append("inputs:")
        lines.extend(f"  {path}" for path in next(iter(sessions.values()))["input"])
        lines.append("")

    # slack of each mode and corner
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11} {'run s':>6}")
    for (mode, corner), summary in sessions.items():
        lines.append(f"{mode:6} {corner:6} {float(summary['setup_wns_ps']):10.1f} {float(summary['setup_tns_ps']):11.1f} "
                     f"{float(summary['hold_wns_ps']):10.1f} {float(summary['hold_tns_ps']):11.1f} {summary['seconds']:>6}")
        for check in ("setup", "hold"):
            if float(summary[f"{check}_wns_ps"]) < 0:
                failures.append(f"{mode}/{corner}: {check} WNS {float(summary[check + '_wns_ps']):.1f} ps, "
                                f"{summary.get(check + '_violations', '?')} endpoints")
    lines.append("")
    lines.append("worst paths (slack ps, from, to):")
    for (mode, corner), summary in sessions.items():
        for check in ("setup", "hold"):
            slack, from_scope, start, to_scope, end = summary[f"{check}_path"]
            lines.append(f"  {mode}/{corner} {check:5} {float(slack):8.1f}  {from_scope}: {start}")
            lines.append(f"  {'':20}->  {to_scope}: {end}")
    lines.append("")

    # clk arrival at the registers of each level, midway between early and late
    bound = arguments.skew_limit_ps if arguments.skew_limit_ps is not None else skew_bound_ps(arguments.limits)
    lines.append(f"clk arrival at the registers in func (ps), skew bound {bound:.1f} ps between the mean arrival")
    lines.append("at the top's port registers and at each partition's port registers")
    for corner in CORNERS:
        if ("func", corner) not in sessions:
            continue
        arrivals = {}
        with open(arguments.dir / "func" / corner / "clocks.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                middle = (float(row["early_ps"]) + float(row["late_ps"])) / 2
                arrivals.setdefault(row["scope"], {"all": [], "port": []})
                arrivals[row["scope"]]["all"].append(middle)
                if row["port"] == "1":
                    arrivals[row["scope"]]["port"].append(middle)
        lines.append(f"  {corner}: {'level':10} {'registers':>9} {'min':>7} {'max':>7} {'mean':>7} "
                     f"{'port regs':>9} {'port mean':>9} {'skew':>7}")
        top_ports = arrivals.get("top", {}).get("port", [])
        if not top_ports:
            failures.append(f"func/{corner}: no port registers of the top found")
        for scope in ["top"] + arguments.partitions:
            if scope not in arrivals or not arrivals[scope]["port"]:
                failures.append(f"func/{corner}: no port registers found in {scope}")
                continue
            every = arrivals[scope]["all"]
            ports = arrivals[scope]["port"]
            mean = statistics.fmean(ports)
            skew = ""
            if scope != "top" and top_ports:
                difference = mean - statistics.fmean(top_ports)
                skew = f"{difference:7.1f}"
                if abs(difference) > bound:
                    failures.append(f"func/{corner}: {scope} port registers {difference:.1f} ps from the top's, "
                                    f"bound {bound:.1f} ps")
            lines.append(f"      {scope:10} {len(every):9} {min(every):7.1f} {max(every):7.1f} "
                         f"{statistics.fmean(every):7.1f} {len(ports):9} {mean:9.1f} {skew:>7}")
    lines.append("")

    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("flat timing: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    (arguments.out or arguments.dir / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
