#!/usr/bin/env python3
# SLVT share by level

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))

# The specification's limit: SLVT cells as a share of all cells, LVT unrestricted
SLVT_LIMIT = 28.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# Tap, fill and decap cells carry no logic, so they stay out of the count
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}

MASTERS = r"""
read_db {%(odb)s}
set block [ord::get_db_block]
puts "MASTER design [$block getName]"
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
dict for {name count} $counts {
    puts "MASTER cell $name $count"
}
puts "MASTER end"
"""


def cell_areas():
    """Area in um2 of every standard cell, from the kit's cell LEFs."""
    if not CELL_LEFS:
        raise RuntimeError(f"no cell LEF under {PLATFORM / 'lef'}")
    areas = {}
    for lef in CELL_LEFS:
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def read_netlist(path):
    """Cell counts of each module of a structural netlist."""
    modules = {}
    module = None
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            module = None
            if not words:
                continue
        if words[0] == "module":
            module = re.match(r"[^\s(]+", words[1]).group(0)
            modules[module] = collections.Counter()
            continue
        if module is None or words[0] in KEYWORDS or len(words) < 2:
            continue
        if not re.match(r"[\w\\]", words[0]) or "(" not in statement:
            continue
        modules[module][words[0]] += 1
    if not modules:
        raise RuntimeError(f"{path}: no module found")
    return modules


def read_database(path, timeout):
    """Cell counts of the block in an OpenROAD database."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(MASTERS % {"odb": Path(path).resolve()})
        script = handle.name
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=timeout)
    finally:
        os.unlink(script)
    lines = [line.split() for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    if result.returncode != 0 or ["MASTER", "end"] not in lines:
        raise RuntimeError(f"{path}: openroad could not read it (exit {result.returncode}): {result.stderr.strip()[-300:]}")
    design = None
    counts = collections.Counter()
    for words in lines[:-1]:
        if words[1] == "design" and len(words) == 3:
            design = words[2]
        elif words[1] == "cell" and len(words) == 4:
            counts[words[2]] += int(words[3])
        else:
            raise RuntimeError(f"{path}: unparsed line {' '.join(words)}")
    return {design: counts}


def tally(counts, areas, levels):
    """Standard-cell count and area by flavour, with macros and lower levels apart."""
    figures = {"count": collections.Counter(), "area": collections.Counter(), "macros": collections.Counter(),
               "levels": collections.Counter(), "physical": 0}
    for cell, count in counts.items():
        if PHYSICAL_ONLY.match(cell):
            figures["physical"] += count
        elif cell in levels:
            figures["levels"][cell] += count
        elif "_ASAP7_" in cell:
            if cell not in areas or not STANDARD_CELL.search(cell):
                raise RuntimeError(f"{cell} is in no cell LEF of the kit")
            flavour = FLAVOURS[STANDARD_CELL.search(cell).group(1)]
            figures["count"][flavour] += count
            figures["area"][flavour] += count * areas[cell]
        else:
            figures["macros"][cell] += count
    return figures


def flatten(name, tallies):
    """Cell count and area of a level with every lower level counted for each instance."""
    count = collections.Counter(tallies[name]["count"])
    area = collections.Counter(tallies[name]["area"])
    for lower, instances in tallies[name]["levels"].items():
        lower_count, lower_area = flatten(lower, tallies)
        for flavour in lower_count:
            count[flavour] += instances * lower_count[flavour]
            area[flavour] += instances * lower_area[flavour]
    return count, area


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def main():
    parser = argparse.ArgumentParser(description="SLVT share by level")
    parser.add_argument("inputs", nargs="+", help="netlist (.v) or database (.odb) of each level")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        areas = cell_areas()
        modules = {}
        for path in args.inputs:
            if not Path(path).is_file():
                raise RuntimeError(f"{path} is missing")
            print(f"slvt share: reading {path}", flush=True)
            found = read_database(path, args.timeout) if path.endswith(".odb") else read_netlist(path)
            for name, counts in found.items():
                if name in modules:
                    raise RuntimeError(f"{name} is given twice")
                modules[name] = counts
        levels = set(modules)
        tallies = {name: tally(counts, areas, levels) for name, counts in modules.items()}
    except (RuntimeError, OSError, UnicodeDecodeError, subprocess.TimeoutExpired) as error:
        print(f"slvt share: FAIL, {error}")
        return 1

    rows = ["level                  scope    cells  SLVT cells  SLVT %   area um2  SLVT um2  SLVT area %"]
    misses = []
    empty = []
    used = {lower for figures in tallies.values() for lower in figures["levels"]}
    for name in sorted(tallies, key=lambda level: (level not in used, level)):
        figures = tallies[name]
        scopes = [("own", figures["count"], figures["area"])]
        if figures["levels"]:
            scopes.append(("all", *flatten(name, tallies)))
        for scope, count, area in scopes:
            cells = sum(count.values())
            total_area = sum(area.values())
            if cells == 0:
                empty.append(name)
                continue
            percent = share(count["SLVT"], cells)
            rows.append(f"{name:22} {scope:5} {cells:8d}  {count['SLVT']:10d}  {percent:6.2f}  {total_area:9.1f}  "
                        f"{area['SLVT']:8.1f}  {share(area['SLVT'], total_area):11.2f}")
            if percent > SLVT_LIMIT:
                misses.append(f"{name} ({scope}): {percent:.2f} % of cells are SLVT, over {SLVT_LIMIT:.0f} %")
        others = ", ".join(f"{count} {flavour}" for flavour, count in sorted(figures["count"].items()) if flavour not in ("LVT", "SLVT"))
        macros = ", ".join(f"{count} {cell}" for cell, count in sorted({**figures["macros"], **figures["levels"]}.items()))
        notes = [text for text in (others, f"macros and partitions {macros}" if macros else "",
                                   f"{figures['physical']} tap and fill cells left out" if figures["physical"] else "") if text]
        if notes:
            rows.append(f"{'':22} {'; '.join(notes)}")
    print("\n".join(rows))
    if empty:
        print(f"slvt share: FAIL, no standard cell in {', '.join(empty)}")
        return 1
    for miss in misses:
        print(f"slvt share: MISS {miss}")
    if misses:
        print(f"slvt share: FAIL, {len(misses)} levels over the limit")
        return 1
    print(f"slvt share: PASS, every level at most {SLVT_LIMIT:.0f} % SLVT cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
