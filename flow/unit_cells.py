#!/usr/bin/env python3
# ==========================================================================
# unit_cells.py
# Cells and area of each unit after synthesis
# ==========================================================================

# flow/unit_cells.py NETLIST LIBERTY REPORT

import collections
import json
import os
import re
import subprocess
import sys
import tempfile


def module_type(name):
    return re.sub(r"\$.*", "", name.lstrip("\\"))


def main():
    netlist, liberty, report = sys.argv[1:4]

    with tempfile.NamedTemporaryFile(suffix=".json") as stat_file:
        script = (
            f"read_liberty -lib {liberty}; "
            f"read_verilog -sv {netlist}; "
            "hierarchy -top bagan_rcm; "
            f"tee -q -o {stat_file.name} stat -json -liberty {liberty}"
        )
        subprocess.run(["yosys", "-q", "-p", script], check=True)
        modules = {
            name.lstrip("\\"): entry
            for name, entry in json.load(open(stat_file.name))["modules"].items()
        }

    areas = {}
    with open(liberty) as lib:
        cell = None
        for line in lib:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))

    # Each leaf cell goes to the nearest unit above it. The wrappers are
    # no units of their own, so their cells count with the unit around them.
    wrappers = {"rcm_sram_512x32", "rcm_clock_gate", "rcm_sync", "rcm_reset_sync"}
    top = "bagan_rcm"
    units = collections.OrderedDict()
    units["bagan_rcm (top level)"] = [1, collections.Counter()]

    def walk(name, owner, copies):
        for cell, count in modules[name]["num_cells_by_type"].items():
            if cell in modules:
                kind = module_type(cell)
                if kind in wrappers:
                    walk(cell, owner, copies * count)
                else:
                    units.setdefault(kind, [0, collections.Counter()])
                    units[kind][0] += copies * count
                    walk(cell, kind, copies * count)
            else:
                units[owner][1][cell] += copies * count

    walk(top, "bagan_rcm (top level)", 1)

    def figures(cells):
        kept = {c: n for c, n in cells.items() if not c.startswith("sg13g2_buf_")}
        standard = {c: n for c, n in kept.items() if c.startswith("sg13g2_")}
        flops = sum(n for c, n in standard.items() if "df" in c)
        buffers = sum(n for c, n in cells.items() if c.startswith("sg13g2_buf_"))
        area = sum(n * areas.get(c, 0.0) for c, n in standard.items())
        macros = sum(n for c, n in kept.items() if not c.startswith("sg13g2_"))
        return sum(standard.values()), flops, area, buffers, macros

    lines = []
    header = f"{'Unit':<26} {'Copies':>6} {'Cells':>8} {'Flops':>7} {'Area um2':>11} {'ABC buffers':>11} {'Macros':>6}"
    lines.append(header)
    lines.append("-" * len(header))
    totals = [0, 0, 0.0, 0, 0]
    for name in sorted(units, key=lambda n: -figures(units[n][1])[2]):
        copies, cells = units[name]
        values = figures(cells)
        totals = [a + b for a, b in zip(totals, values)]
        lines.append(f"{name:<26} {copies:>6} {values[0]:>8} {values[1]:>7} {values[2]:>11.0f} {values[3]:>11} {values[4]:>6}")
    lines.append("-" * len(header))
    lines.append(f"{'total':<26} {'':>6} {totals[0]:>8} {totals[1]:>7} {totals[2]:>11.0f} {totals[3]:>11} {totals[4]:>6}")
    lines.append("")
    lines.append("Cells and area leave out ABC's buffers (sg13g2_buf_*) and the table memories.")
    lines.append("Flops are counted at their synthesized (non-scan) size.")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
    open(report, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
