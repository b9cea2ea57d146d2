#!/usr/bin/env python3
"""Sign-off configurations of release 1.1's layouts at the 900 MHz grade, for the baseline.

Writes, from a level's 800 MHz configuration, one that includes the grade's locked limits
and names the layouts of 1.1 in another build folder. The [frozen] table and the [[goal]]s
of the 800 MHz configuration go (the grade's limits carry the goals). The top takes the
grade's own constraints; a partition's functional constraints are those of 1.1 with the
clock period and every port budget scaled by 1.111 / 1.25, which stands in for the budgets
that the grade derives again, and the same scale is applied to its [[timing.port]] budgets.
The shift constraints are 1.1's, since that mode keeps its 10 ns.

    grade_baseline.py --level sdu_slice --base /path/to/build --out build/grade/baseline
"""
import argparse
import re
import sys
from pathlib import Path

OLD_PS = 1250
NEW_PS = 1111
SCALE = NEW_PS / OLD_PS


def scale_sdc(text):
    """Scale the clock period and every -max budget or bound of a functional SDC."""
    out = []
    changed = 0
    for line in text.splitlines():
        new = line
        if line.startswith('create_clock -name clk -period '):
            new = line.replace(f'-period {OLD_PS} ', f'-period {NEW_PS} ')
        elif re.match(r'set_(input|output)_delay .* -max \d+ ', line):
            new = re.sub(r'-max (\d+) ', lambda m: f'-max {round(int(m.group(1)) * SCALE)} ', line)
        elif line.startswith(f'set_max_delay {OLD_PS} '):
            new = line.replace(f'set_max_delay {OLD_PS} ', f'set_max_delay {NEW_PS} ')
        changed += new != line
        out.append(new)
    if not any(l.startswith(f'create_clock -name clk -period {NEW_PS} ') for l in out):
        raise SystemExit('grade_baseline: no clk period of 1250 ps to scale')
    return '\n'.join(out) + '\n', changed


def sections(text):
    """Split a TOML file into its leading part and its tables, keeping each table's lines."""
    parts = [['', []]]
    for line in text.splitlines():
        header = re.match(r'^\[\[?([^\]]+)\]\]?\s*$', line)
        if header:
            parts.append([header.group(1), [line]])
        else:
            parts[-1][1].append(line)
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--base', required=True, help="build folder of release 1.1's layouts")
    parser.add_argument('--out', required=True)
    parser.add_argument('--reports', default='', help='folder of the partitions\' baseline runs (the top)')
    args = parser.parse_args()

    level = args.level
    out = Path(args.out)
    (out / 'constraints').mkdir(parents=True, exist_ok=True)
    base = args.base.rstrip('/')
    config = Path(f'signoff/{level}.toml').read_text()

    kept = []
    for name, lines in sections(config):
        if name in ('frozen', 'goal'):
            continue
        body = '\n'.join(lines)
        if name == '':
            body = body.replace(f'include = "signoff/{level}.limits.toml"',
                                f'include = "signoff/{level}_900.limits.toml"')
            if f'{level}_900.limits.toml' not in body:
                raise SystemExit(f'grade_baseline: {level}.toml does not include its limits')
        if name == 'timing.port' and '"func"' in body:
            body = re.sub(r'(input|output)_ns = \[0\.0, ([0-9.]+)\]',
                          lambda m: f'{m.group(1)}_ns = [0.0, {float(m.group(2)) * SCALE:.3f}]', body)
        # the layouts of 1.1 in the other build folder
        body = re.sub(r'"build/', f'"{base}/', body)
        if name == 'macro' and args.reports and 'name = "sdu_' in body:
            macro = re.search(r'name = "(sdu_\w+)"', body).group(1)
            body += f'\nreport = "{args.reports}/{macro}_900/report.json"'
        kept.append(body)
    text = '\n'.join(kept) + '\n'

    for mode in ('func', 'shift'):
        sdc = f'constraints/{level}_{mode}.sdc'
        if f'"{sdc}"' not in text:
            raise SystemExit(f'grade_baseline: {level}.toml names no {sdc}')
        if mode == 'shift':
            continue
        if level == 'sdu_top':
            new = 'constraints/sdu_top_900_func.sdc'
        else:
            scaled, changed = scale_sdc(Path(sdc).read_text())
            new = str(out / 'constraints' / f'{level}_900_func.sdc')
            Path(new).write_text(f'# {sdc} with clk and its budgets scaled by {NEW_PS}/{OLD_PS}, '
                                 f'written by flow/grade_baseline.py\n' + scaled)
            print(f'{new}: {changed} lines scaled')
        text = text.replace(f'"{sdc}"', f'"{new}"')

    # the workload at the grade's period, which the testbench takes as a plusarg
    text += '\n[power]\nworkload = "test=workload +period_ns=1.111"\n'

    target = out / f'{level}_900.toml'
    target.write_text(f'# release 1.1 at the 900 MHz grade, written by flow/grade_baseline.py\n' + text)
    print(target)
    return 0


if __name__ == '__main__':
    sys.exit(main())
