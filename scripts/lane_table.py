#!/usr/bin/env python3
"""Lane table

Times every PHY lane of a routed layout at the slow and the fast corner, one corner per
OpenROAD session with that corner's parasitics, and checks each figure against its bound.
"""

import argparse
import math
import os
import subprocess
import sys
import tempfile
from pathlib import Path

import flat_timing

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Bounds in ps, from the specification's lane budgets and the plan's derivation of them
CAPTURE_SKEW_MAX = 25.0
TX_SPREAD_MAX = 40.0
INSERTION_MAX = {"partition": 105.0, "top": 120.0}
TX_LAG = {"SS": (111.0, 268.0), "FF": (58.0, 281.0)}

PARTITION_LOAD = r"""
set platform {%(platform)s}
set stem {%(stem)s}
foreach flavour {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${stem}_nldm_*.lib*] 0]
    }
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${stem}_nldm_*.lib] 0]
}
foreach lib {%(extra_libs)s} {
    read_liberty $lib
}
read_db {%(odb)s}
read_spef {%(spef)s}
set ::clock_tree_built 1
read_sdc {%(sdc)s}
set_propagated_clock [all_clocks]
"""

LANES = r"""
sta::worst_slack_cmd max

# Latest arrival at a pin, in ps, of paths whose tag matches a pattern
proc late_arrival {pin pattern} {
    set latest ""
    foreach edge {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[string match $pattern [$path tag]]} {
                set time [sta::time_sta_ui [$path arrival]]
                if {$latest eq "" || $time > $latest} {
                    set latest $time
                }
            }
        }
        $paths finish
    }
    return $latest
}

proc worst_slack_of {ends} {
    set worst ""
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# RX lanes: capture flops, their clock arrivals and the slack from the lane's pins
foreach clock_port [get_ports *rx*_lclk] {
    set lane [regsub {_lclk$} [get_full_name $clock_port] {}]
    set ports [get_ports [list ${lane}_data[*] ${lane}_valid]]
    set arrivals {}
    foreach pin [get_fanout -from $ports -flat -endpoints_only] {
        set clock_pin [get_pins -of_objects [$pin instance] -filter "lib_pin_name==CLK"]
        lappend arrivals [late_arrival [lindex $clock_pin 0] "*${lane}_lclk ^ (clock prop)*"]
    }
    set setup [worst_slack_of [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
    set hold [worst_slack_of [find_timing_paths -from $ports -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
    puts "LANE rx $lane flops [llength $arrivals] arrivals [join $arrivals ,] setup $setup hold $hold"
}

# TX lanes: data arrival at each pin against tx_fclk at its pin
foreach clock_port [get_ports *tx*_fclk] {
    set lane [regsub {_fclk$} [get_full_name $clock_port] {}]
    set ports [get_ports [list ${lane}_data[*] ${lane}_valid]]
    set clock_arrival [late_arrival [sta::find_pin [get_full_name $clock_port]] "*${lane}_fclk ^ (clock prop)*"]
    set lags {}
    foreach port $ports {
        set data_arrival [late_arrival [sta::find_pin [get_full_name $port]] "*core_clk*"]
        lappend lags [expr {$data_arrival - $clock_arrival}]
    }
    set setup [worst_slack_of [find_timing_paths -to $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
    set hold [worst_slack_of [find_timing_paths -to $ports -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
    puts "LANE tx $lane pins [llength $lags] clock $clock_arrival lags [join $lags ,] setup $setup hold $hold"
}
puts "LANE end"
"""

SESSION = PARTITION_LOAD + LANES


def number(text):
    value = float(text)
    if math.isnan(value):
        raise ValueError(text)
    return value


def run_corner(args, corner):
    spef = args.spef_ss if corner == "SS" else args.spef_ff
    for path in (args.odb, args.sdc, spef):
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} is missing")
    script = SESSION % {
        "platform": PLATFORM,
        "stem": corner,
        "odb": os.path.abspath(args.odb),
        "sdc": os.path.abspath(args.sdc),
        "spef": os.path.abspath(spef),
        "extra_libs": " ".join(os.path.abspath(lib) for lib in args.extra_lib),
    }
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    print(f"lane table: timing {corner} from {args.odb} with {spef}", flush=True)
    try:
        result = subprocess.run(
            ["openroad", "-no_splash", "-threads", str(args.threads), "-exit", script_path],
            capture_output=True, text=True, timeout=args.timeout)
    finally:
        os.unlink(script_path)
    if args.log:
        with open(f"{args.log}.{corner}.log", "w") as log:
            log.write(result.stdout)
            log.write(result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("LANE ")]
    if result.returncode != 0 or "LANE end" not in lines:
        output = [line for line in (result.stdout + result.stderr).splitlines() if "STA-1212" not in line]
        tail = "\n".join(output[-10:])
        raise RuntimeError(f"the {corner} session failed (exit {result.returncode}):\n{tail}")
    return lines[:-1]


def run_top_corner(args, corner):
    inputs = flat_timing.Inputs(args)
    inputs.check(["func"])
    print(f"lane table: timing {corner} flat from {inputs.top_netlist}", flush=True)
    script = flat_timing.session_script(inputs, "func", corner, LANES)
    log = Path(f"{args.log}.{corner}.log" if args.log else os.devnull)
    lines, output = flat_timing.run_session(script, log, "LANE", args.threads, args.timeout)
    annotation = flat_timing.parse_annotation(output)
    misses = flat_timing.annotation_misses(annotation)
    if misses:
        raise RuntimeError(f"the {corner} session's parasitics are incomplete:\n" + "\n".join(misses))
    print(f"lane table: {corner} boundary nets {annotation['nets']}, {annotation['states']['stitched']} stitched", flush=True)
    return lines[:-1]


def parse_corner(lines, corner):
    lanes = {}
    for line in lines:
        words = line.split()
        kind, lane = words[1], words[2]
        fields = dict(zip(words[3::2], words[4::2]))
        if kind == "rx":
            arrivals = [number(value) for value in fields["arrivals"].split(",") if value]
            if int(fields["flops"]) != 33 or len(arrivals) != 33:
                raise RuntimeError(f"{lane} at {corner}: {fields['flops']} capture flops with a clock arrival, not 33")
            lanes[lane] = {
                "kind": "rx",
                "insertion": max(arrivals),
                "skew": max(arrivals) - min(arrivals),
                "setup": number(fields["setup"]),
                "hold": number(fields["hold"]),
            }
        else:
            lags = [number(value) for value in fields["lags"].split(",") if value]
            if int(fields["pins"]) != 33 or len(lags) != 33:
                raise RuntimeError(f"{lane} at {corner}: {fields['pins']} data pins with an arrival, not 33")
            lanes[lane] = {
                "kind": "tx",
                "insertion": number(fields["clock"]),
                "lag": sum(lags) / len(lags),
                "lag_min": min(lags),
                "lag_max": max(lags),
                "spread": max(lags) - min(lags),
                "setup": number(fields["setup"]),
                "hold": number(fields["hold"]),
            }
    if not lanes:
        raise RuntimeError(f"no lane found at {corner}")
    return lanes


def check(table, level):
    misses = []
    for corner, lanes in table.items():
        for lane, figures in sorted(lanes.items()):
            where = f"{lane} at {corner}"
            if figures["setup"] < 0:
                misses.append(f"{where}: setup slack {figures['setup']:.1f} ps")
            if figures["hold"] < 0:
                misses.append(f"{where}: hold slack {figures['hold']:.1f} ps")
            if figures["kind"] == "rx":
                if figures["skew"] > CAPTURE_SKEW_MAX:
                    misses.append(f"{where}: capture skew {figures['skew']:.1f} ps over {CAPTURE_SKEW_MAX:.0f}")
                if figures["insertion"] > INSERTION_MAX[level]:
                    misses.append(f"{where}: lane clock insertion {figures['insertion']:.1f} ps over {INSERTION_MAX[level]:.0f}")
            else:
                low, high = TX_LAG[corner]
                if not (low <= figures["lag_min"] and figures["lag_max"] <= high):
                    misses.append(f"{where}: lag {figures['lag_min']:.1f} to {figures['lag_max']:.1f} ps outside {low:.0f} to {high:.0f}")
                if figures["spread"] > TX_SPREAD_MAX:
                    misses.append(f"{where}: data-to-clock spread {figures['spread']:.1f} ps over {TX_SPREAD_MAX:.0f}")
    return misses


def format_table(table):
    rows = ["corner  lane  insertion  capture skew  setup slack  hold slack  TX lag (min to max)        spread"]
    for corner, lanes in table.items():
        for lane, figures in sorted(lanes.items()):
            if figures["kind"] == "rx":
                rows.append(f"{corner:6}  {lane:4}  {figures['insertion']:9.1f}  {figures['skew']:12.1f}  "
                            f"{figures['setup']:11.1f}  {figures['hold']:10.1f}")
            else:
                rows.append(f"{corner:6}  {lane:4}  {figures['insertion']:9.1f}  {'':12}  "
                            f"{figures['setup']:11.1f}  {figures['hold']:10.1f}  "
                            f"{figures['lag']:6.1f} ({figures['lag_min']:.1f} to {figures['lag_max']:.1f})  "
                            f"{figures['spread']:6.1f}")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", help="routed database (partition level)")
    parser.add_argument("--sdc", default="sdc/a2a_port.func.sdc", help="functional constraints")
    parser.add_argument("--spef-ss", help="parasitics for the slow corner (partition level)")
    parser.add_argument("--spef-ff", help="parasitics for the fast corner (partition level)")
    parser.add_argument("--extra-lib", action="append", default=[], help="Liberty of a macro, at the corner's name")
    parser.add_argument("--level", choices=sorted(INSERTION_MAX), default="partition")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--log", help="stem for each session's log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    flat = parser.add_argument_group("top level", "the flat design of the top and its partitions, read at --level top")
    flat_timing.add_input_arguments(flat, required=False)
    args = parser.parse_args()
    warnings = []
    if args.level == "top":
        if not (args.top_netlist or args.top_odb):
            parser.error("--level top needs --top-netlist or --top-odb")
        run = run_top_corner
        try:
            if args.top_odb:
                out = Path(args.out or "lane_table").resolve().parent
                warnings = flat_timing.estimate_top(args, out)
        except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
            print(f"lane table: FAIL, {error}")
            return 1
        warnings += flat_timing.Inputs(args).warnings()
        for text in warnings:
            print(f"lane table: WARNING {text}", flush=True)
    else:
        if not (args.odb and args.spef_ss and args.spef_ff):
            parser.error("--level partition needs --odb, --spef-ss and --spef-ff")
        run = run_corner

    table = {}
    try:
        for corner in ("SS", "FF"):
            table[corner] = parse_corner(run(args, corner), corner)
            print(f"lane table: {corner} read, {len(table[corner])} lanes", flush=True)
        if sorted(table["SS"]) != sorted(table["FF"]):
            raise RuntimeError("the corners found different lanes")
    except (RuntimeError, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"lane table: FAIL, {error}")
        return 1

    text = "".join(f"WARNING: {line}\n" for line in warnings) + format_table(table)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")

    misses = check(table, args.level)
    for miss in misses:
        print(f"lane table: MISS {miss}")
    if misses:
        print(f"lane table: FAIL, {len(misses)} figures outside their bounds")
        return 1
    print("lane table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
