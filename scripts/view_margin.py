#!/usr/bin/env python3
# Early clock-to-output of a timing view against its block

import argparse
import bisect
import os
import re
import statistics
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# The block alone at one corner: the earliest arrival at each output and the load that it drives
BLOCK = r"""
set platform {%(platform)s}
foreach flavour {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_%(stem)s_nldm_*.lib*] 0]
    }
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_%(stem)s_nldm_*.lib] 0]
}
read_verilog {%(netlist)s}
link_design {%(design)s}
read_spef {%(spef)s}
set ::clock_tree_built 1
cd {%(root)s}

# Read the constraints as the views are written, without the input driver
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc {%(sdc)s}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
foreach port [get_ports -filter "direction==output"] {
    set ends [find_timing_paths -path_delay min -to $port -group_path_count 1]
    if {[llength $ends] == 0} {
        continue
    }
    set end [lindex $ends 0]
    set clock [get_property $end startpoint_clock]
    if {$clock eq "" || [get_name $clock] ne {%(clock)s}} {
        continue
    }
    set arrival [sta::time_sta_ui [[$end path] arrival]]
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] != 1} {
        error "no net named after [get_full_name $port]"
    }
    with_output_to_variable net_report [list report_net -digits 4 [get_full_name $net]]
    if {![regexp {Total capacitance:\s+([\d.]+)} $net_report -> load]} {
        error "no total capacitance for [get_name $net]: $net_report"
    }
    puts "BLOCK [get_name $port] [format %%.3f $arrival] [format %%.4f $load]"
}
puts "BLOCK end"
"""


def run_block(args):
    """Earliest arrival and load of each output, from the block's own netlist and parasitics."""
    fields = {"platform": PLATFORM, "stem": args.corner, "netlist": Path(args.netlist).resolve(), "design": args.design,
              "spef": Path(args.spef).resolve(), "root": ROOT, "sdc": Path(args.sdc).resolve(), "clock": args.clock}
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(BLOCK % fields)
        script = handle.name
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=args.timeout)
    finally:
        os.unlink(script)
    if args.log:
        Path(args.log).write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "BLOCK end" not in result.stdout:
        raise RuntimeError(f"the block's timing session failed (exit {result.returncode}): {result.stderr.strip()[-400:]}")
    block = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["BLOCK"] and len(words) == 4:
            block[words[1]] = (float(words[2]), float(words[3]))
    if not block:
        raise RuntimeError(f"no output of {args.design} is launched by {args.clock}")
    return block


def interpolate(axis, values, load):
    index = max(1, min(len(axis) - 1, bisect.bisect_left(axis, load)))
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def view_arcs(liberty, clock):
    """Earliest clock-to-output delay tables of each output pin in a Liberty view, by pin."""
    text = Path(liberty).read_text()
    arcs = {}
    for pin in re.finditer(r'pin\("([^"]+)"\) \{\s*direction : output;(.*?)\n    \}\n', text, re.S):
        name, body = pin.group(1), pin.group(2)
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            arc = timing.group(1)
            if f'related_pin : "{clock}"' not in arc or "timing_type : rising_edge" not in arc:
                continue
            tables = []
            for kind in ("cell_rise", "cell_fall"):
                table = re.search(kind + r'\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', arc)
                if table:
                    tables.append(([float(v) for v in table.group(1).split(",")], [float(v) for v in table.group(2).split(",")]))
            if not tables:
                raise RuntimeError(f"{liberty}: the arc from {clock} to {name} has no one-axis delay table")
            arcs[name] = tables
    return arcs


def early_derate(sdc, design):
    """The top's early cell-delay derate of the block's cells, or else the global one."""
    text = Path(sdc).read_text()
    lines = text.splitlines()
    if "$partition_views" in text and f"set partition_views [get_lib_cells -quiet {{*/{design}}}]" not in text:
        raise RuntimeError(f"{sdc}: the partition derate names another cell than {design}")
    for pattern in (r"\s*set_timing_derate\s+-early\s+([\d.]+)\s+-cell_delay\s+\$partition_views\s*$",
                    r"\s*set_timing_derate\s+-early\s+([\d.]+)\s+-cell_delay\s*$"):
        for line in lines:
            match = re.match(pattern, line)
            if match:
                return float(match.group(1))
    raise RuntimeError(f"{sdc} sets no early cell-delay derate")


def main():
    parser = argparse.ArgumentParser(description="Compare a block's earliest clock-to-output arrivals with what its "
                                     "timing view gives a top under the top's early derate.")
    parser.add_argument("--design", default="a2a_port")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the block's constraints of the mode")
    parser.add_argument("--liberty", required=True, help="the block's view of the same corner")
    parser.add_argument("--top-sdc", required=True, help="the top's constraints, for the early derate")
    parser.add_argument("--corner", default="FF", choices=("SS", "TT", "FF"))
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    print(f"view margin: timing {args.design} alone at {args.corner}", flush=True)
    try:
        block = run_block(args)
        arcs = view_arcs(args.liberty, args.clock)
        derate = early_derate(args.top_sdc, args.design)
    except RuntimeError as error:
        print(f"view margin: FAIL: {error}", file=sys.stderr)
        return 1

    missing = sorted(set(block) - set(arcs))
    rows = []
    for port, (arrival, load) in block.items():
        if port in arcs:
            view = derate * min(interpolate(axis, values, load) for axis, values in arcs[port])
            rows.append((view - arrival, port, arrival, view, load))
    rows.sort(reverse=True)

    lines = [f"Early clock-to-output from {args.clock}, {args.design} at {args.corner}",
             f"view: {args.liberty}, read with the top's early derate {derate}",
             f"block: {args.netlist} with {args.spef} and {args.sdc}",
             "",
             f"{'output':<28} {'block (ps)':>11} {'view (ps)':>10} {'later (ps)':>11} {'load (fF)':>10}"]
    lines += [f"{port:<28} {arrival:>11.1f} {view:>10.1f} {later:>11.1f} {load:>10.2f}" for later, port, arrival, view, load in rows]
    lines.append("")
    if rows:
        lines.append(f"outputs: {len(rows)}; the top's early reading less the block's earliest arrival is {rows[0][0]:+.1f} ps at worst "
                     f"({rows[0][1]}), {statistics.median(row[0] for row in rows):+.1f} ps at the median, {rows[-1][0]:+.1f} ps at best")
    for port in missing:
        lines.append(f"MISSING: {port} has a path from {args.clock} in the block and no arc in the view")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(missing):]))
    if missing or not rows:
        print(f"view margin: FAIL: {len(missing)} outputs without an arc in the view", file=sys.stderr)
        return 1
    late = [row for row in rows if row[0] > 0]
    if late:
        print(f"view margin: FAIL: the top reads {len(late)} outputs later than the block's earliest arrival", file=sys.stderr)
        return 1
    print(f"view margin: report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
