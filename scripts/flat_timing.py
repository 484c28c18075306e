#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
VIEWS = ROOT / "build" / "flow" / "a2a_port" / "views_final"
SRAM_LIBS = [PLATFORM / "lib" / "NLDM" / "fakeram_256x128.lib", PLATFORM / "lib" / "NLDM" / "fakeregfile_128x64.lib"]

# The specification's core_clk limits across the hierarchy, in ps
INSERTION_MAX = 600.0
SKEW_MAX = 100.0

# Corners by cell library: SS is read with the WC views and parasitics, FF with the BC ones
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
EXCEPTION_COMMANDS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups")

# Netlist and placement-estimated parasitics of a top that is not routed yet, with the clock wires on M5
# as the flow estimates them
ESTIMATE = r"""
read_db {%(odb)s}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical {%(netlist)s}

# Define the clocks first: the estimate gives the clock wire's RC only to nets that the timer knows as
# clock nets, and without them every clock net got the signal layers' RC
set ::clock_tree_built 1
cd {%(root)s}
read_sdc {%(sdc)s}
set_propagated_clock [all_clocks]
puts "ESTIMATE clocks [llength [all_clocks]]"
source {%(platform)s/setRC.tcl}
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file {%(spef)s}
puts "ESTIMATE end"
"""

LIBRARIES = r"""
set platform {%(platform)s}
foreach flavour {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_%(stem)s_nldm_*.lib*] 0]
    }
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_%(stem)s_nldm_*.lib] 0]
}
foreach lib {%(sram_libs)s} {
    read_liberty $lib
}
"""

# The partition is linked from its netlist, never from its timing model, so no partition Liberty is read.
LOAD = r"""
read_verilog {%(partition_netlist)s}
read_verilog {%(top_netlist)s}
link_design -no_black_boxes {%(top)s}
set partitions [get_cells -filter "ref_name==%(partition)s"]
if {[llength $partitions] == 0} {
    error "no instance of %(partition)s in %(top)s"
}
foreach instance $partitions {
    puts "FLAT partition [get_full_name $instance]"
}
set partition_names [lmap instance $partitions {get_full_name $instance}]

# Read the top's parasitics first, then each copy's. OpenSTA adds a D_NET that a copy's SPEF gives for a
# port net to the network of the top's net on that pin, while read_spef at the top starts every net's
# network afresh. Only this order joins both halves of a net that crosses the boundary.
%(top_spef_command)s
foreach instance $partitions {
    read_spef -path [get_full_name $instance] {%(partition_spef)s}
}

# Collect the drivers that the annotation report lists
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set section none
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section unannotated
        puts $line
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set section partial
        puts $line
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne "none"} {
        dict set $section [string map {\\ {}} $name] $name
    }
}

# Net of a pin or a top port's pin, empty where it is unconnected (the commands give NULL there)
proc pin_net {pin} {
    if {[$pin is_top_level_port]} {
        set net [[$pin term] net]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    return [expr {$net eq "NULL" ? "" : $net}]
}

# Drivers, loads and levels of a net through the hierarchy
proc net_ends {net} {
    global partition_names
    set drivers {}
    set loads 0
    set levels {}
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        set name [string map {\\ {}} [get_full_name $pin]]
        set level top
        if {[regexp {^([^/]+)/} $name -> head] && $head in $partition_names} {
            set level $head
        }
        if {$level ni $levels} {
            lappend levels $level
        }
        set direction [get_property $pin direction]
        set drives [expr {$direction in {output tristate bidirect}}]
        set receives [expr {$direction in {input bidirect}}]
        # A port of the top drives the design when it is an input
        if {[$pin is_top_level_port]} {
            lassign [list $receives $drives] drives receives
        }
        if {$drives} {
            lappend drivers $name
        }
        incr loads $receives
    }
    $iterator finish
    return [list $drivers $loads $levels]
}

# Check the top's net on every pin of every copy: each driver must reach all of the net's loads on
# both levels through the parasitic network
set pin_count 0
set boundary_nets {}
foreach instance $partitions {
    foreach pin [get_pins -of_objects $instance] {
        incr pin_count
        set net [pin_net $pin]
        if {[llength $net]} {
            dict lappend boundary_nets [get_full_name $net] $net
        }
    }
}
set counts [dict create stitched 0 one_level 0 no_load 0 undriven 0 unannotated 0 partial 0]
set connected 0
dict for {name nets} $boundary_nets {
    incr connected [llength $nets]
    lassign [net_ends [lindex $nets 0]] drivers loads levels
    if {[llength $drivers] == 0} {
        set state undriven
    } elseif {$loads == 0} {
        set state no_load
    } else {
        set state [expr {[llength $levels] > 1 ? "stitched" : "one_level"}]
        foreach driver $drivers {
            if {[dict exists $partial $driver]} {
                set state partial
            }
            if {[dict exists $unannotated $driver]} {
                set state unannotated
            }
        }
    }
    dict incr counts $state
    if {$state in {undriven unannotated partial}} {
        puts "FLAT boundary_miss $state $name [join $drivers ,]"
    }
}
puts "FLAT boundary pins $pin_count connected $connected nets [dict size $boundary_nets] [join $counts]"

# An unannotated driver is expected only where nothing loads it, such as the clock tree's load cells
set expected 0
set unexpected [dict create unannotated 0 partial [dict size $partial] unknown 0]
dict for {name original} $unannotated {
    set pin [get_pins -quiet $original]
    if {[llength $pin] != 1 && [llength [get_ports -quiet $original]] == 1} {
        set pin [sta::find_pin $original]
    }
    if {[llength $pin] != 1} {
        dict incr unexpected unknown
        if {[dict get $unexpected unknown] <= 20} {
            puts "FLAT unexpected unknown $name"
        }
        continue
    }
    set net [pin_net $pin]
    if {[llength $net] && [lindex [net_ends $net] 1] > 0} {
        dict incr unexpected unannotated
        if {[dict get $unexpected unannotated] <= 20} {
            puts "FLAT unexpected unannotated $name"
        }
    } else {
        incr expected
    }
}
foreach name [lrange [dict keys $partial] 0 19] {
    puts "FLAT unexpected partial $name"
}
puts "FLAT unannotated expected $expected [join $unexpected]"

# Read the top's constraints against the built trees
set ::clock_tree_built 1
cd {%(root)s}
# The top's constraints disable the other mode's arcs of the partition's timing model
# (set_disable_timing on the partition instances). Linked from its netlist, the partition has no such
# arcs: its own clock mux, held by the mode's case analysis on scan_mode, picks the clock. So those
# lines are left out here, and each is printed.
rename set_disable_timing sdc_set_disable_timing
proc set_disable_timing {args} {
    set objects [lindex $args end]
    set partition_objects [lmap object $objects {
        expr {[catch {get_property $object ref_name} ref] == 0 && $ref eq "%(partition)s" ? $object : [continue]}
    }]
    if {[llength $objects] && [llength $partition_objects] == [llength $objects]} {
        puts "FLAT left_out [llength $objects] set_disable_timing [lrange $args 0 end-1]"
        return
    }
    if {[llength $partition_objects]} {
        error "set_disable_timing names partition instances among other objects: $args"
    }
    sdc_set_disable_timing {*}$args
}
read_sdc {%(top_sdc)s}
rename set_disable_timing {}
rename sdc_set_disable_timing set_disable_timing
set_propagated_clock [all_clocks]

# Map a clock of the partition to the top's clock of the same copy
proc partition_clock {instance name} {
    regexp {(\d+)$} [get_full_name $instance] -> index
    foreach candidate [list p${index}_$name $name] {
        if {[llength [get_clocks -quiet $candidate]] == 1} {
            return [get_clocks $candidate]
        }
    }
    error "no clock of the top stands for $name in [get_full_name $instance]"
}

# Apply the partition's own exceptions to every copy.
# The top's constraints see the partition through its timing model and so hold none of them.
foreach instance $partitions {
%(partition_exceptions)s
}
"""

REPORT = r"""
# Report slack in ps of the paths that a set of pins lead through
proc report_paths {label delay pins count} {
    set through [expr {[llength $pins] ? [list -through $pins] : {}}]
    set ends [find_timing_paths {*}$through -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach end [lrange $ends 0 [expr {$count - 1}]] {
        set path [$end path]
        set start [[$path start_path] pin]
        set launch none
        regexp {^\S+ \S+ \S+ (\S+) } [[$path start_path] tag] -> launch
        puts "FLAT path $label $delay [format %%.2f [sta::time_sta_ui [$end slack]]] [get_full_name $start] [get_full_name [$path pin]] $launch [get_name [$end target_clk]]"
    }
}

# Slack of every check
foreach delay {max min} {
    puts "FLAT slack $delay [format %%.2f [worst_slack -$delay]] [format %%.2f [total_negative_slack -$delay]]"
}

# Paths across each partition boundary
report_paths boundary max [get_pins -of_objects $partitions] %(path_count)d
report_paths boundary min [get_pins -of_objects $partitions] %(path_count)d

# Worst paths anywhere
report_paths worst max {} 5
report_paths worst min {} 5

# Arrival of a clock's rising edge at a register clock pin, latest and earliest, in ps
proc clock_arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach transition {rise fall} {
        foreach delay {max min} {
            set paths [$vertex path_iterator $transition $delay]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
                    dict lappend found $delay [sta::time_sta_ui [$path arrival]]
                }
            }
            $paths finish
        }
        if {[dict size $found] == 2} {
            return [list [tcl::mathfunc::max {*}[dict get $found max]] [tcl::mathfunc::min {*}[dict get $found min]]]
        }
    }
    return {}
}

# Names of the propagated clocks that reach a clock pin
proc pin_clock_names {pin} {
    set vertex [lindex [$pin vertices] 0]
    set names {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [\^v] \(clock prop\)} [$path tag] -> name] && $name ni $names} {
            lappend names $name
        }
    }
    $paths finish
    return $names
}

# Clock arrivals by level: the top's flops, its SRAMs and each copy's flops
if {%(insertion)d} {
    set sram_cells {%(sram_cells)s}
    set groups {}
    set missing 0
    set other 0
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set level top
        if {[regexp {^([^/]+)/} $name -> head] && $head in $partition_names} {
            set level $head
        } elseif {[[[$pin instance] cell] name] in $sram_cells} {
            set level top_sram
        }
        set arrivals [clock_arrivals $pin core_clk]
        if {$arrivals eq ""} {
            # all_registers also lists the registers of a clock mux's other input, such as the partition's
            # lane clock registers, whose shift-mode input is the scan clock on core_clk's net; those that
            # another clock reaches are counted apart
            if {[llength [pin_clock_names $pin]]} {
                incr other
            } else {
                incr missing
            }
            continue
        }
        lassign $arrivals late early
        if {![dict exists $groups $level]} {
            dict set groups $level [list 0 $late $name $late $name $early $early]
        }
        lassign [dict get $groups $level] count low low_pin high high_pin early_low early_high
        if {$late < $low} {
            set low $late
            set low_pin $name
        }
        if {$late > $high} {
            set high $late
            set high_pin $name
        }
        dict set groups $level [list [incr count] $low $low_pin $high $high_pin [expr {min($early, $early_low)}] [expr {max($early, $early_high)}]]
    }
    dict for {level figures} $groups {
        lassign $figures count low low_pin high high_pin early_low early_high
        puts "FLAT clock $level $count [format %%.2f $low] [format %%.2f $high] [format %%.2f $early_low] [format %%.2f $early_high] $low_pin $high_pin"
    }
    puts "FLAT unclocked $missing"
    puts "FLAT other_clocked $other"
}
puts "FLAT end"
"""


def number(text):
    value = float(text)
    if math.isnan(value):
        raise ValueError(f"{text} is not a number")
    return value


def partition_exceptions(sdc):
    """Exception commands of the partition's constraints, with each clock taken per copy."""
    text = Path(sdc).read_text().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith(EXCEPTION_COMMANDS):
            continue
        if re.search(r"\[get_(pins|cells|ports|nets)\b", line):
            raise RuntimeError(f"{sdc}: this exception names objects that the flat run cannot map: {line}")
        commands.append("    " + re.sub(r"\[get_clocks (\{[^}]*\}|\S+?)\]",
                                        lambda match: f"[partition_clock $instance {match.group(1).strip('{}')}]", line))
    return "\n".join(commands) if commands else "    # none"


def session_script(inputs, mode, corner, report):
    """Tcl that loads the flat design at one corner in one mode, followed by a report."""
    top_spef = inputs.top_spef.get(corner)
    top_spef_command = f"read_spef {{{top_spef}}}" if top_spef else "# no parasitics for the top's own nets"
    fields = {
        "platform": PLATFORM,
        "stem": corner,
        "sram_libs": " ".join(str(path) for path in inputs.sram_libs),
        "partition_netlist": inputs.partition_netlist,
        "top_netlist": inputs.top_netlist,
        "top": inputs.top,
        "partition": inputs.partition,
        "partition_spef": inputs.partition_spef[corner],
        "top_spef_command": top_spef_command,
        "root": ROOT,
        "top_sdc": inputs.sdc_of(inputs.top, mode),
        "partition_exceptions": partition_exceptions(inputs.sdc_of(inputs.partition, mode)),
    }
    return LIBRARIES % fields + LOAD % fields + report


def estimate_top(args, out):
    """Write the netlist and estimated parasitics of an unrouted top, and use them."""
    netlist = (out / f"{args.top}_unrouted.v").resolve()
    spef = (out / f"{args.top}_estimated.spef").resolve()
    odb = Path(args.top_odb).resolve()
    if not odb.is_file():
        raise RuntimeError(f"{odb} is missing")
    libraries = [*(args.sram_lib or SRAM_LIBS), Path(args.partition_netlist).parent / f"{args.partition}_WC.lib"]
    script = LIBRARIES % {"platform": PLATFORM, "stem": "SS", "sram_libs": " ".join(str(path) for path in libraries)}
    sdc = Path(args.sdc_dir).resolve() / f"{args.top}.func.sdc"
    script += ESTIMATE % {"odb": odb, "netlist": netlist, "spef": spef, "platform": PLATFORM, "root": ROOT, "sdc": sdc}
    print(f"flat timing: writing the netlist and estimated parasitics of {odb}", flush=True)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", script_path], capture_output=True, text=True, timeout=args.timeout)
    finally:
        os.unlink(script_path)
    (out / "estimate.log").write_text(result.stdout + result.stderr)
    clocks = re.search(r"ESTIMATE clocks (\d+)", result.stdout)
    if not clocks or int(clocks.group(1)) == 0:
        raise RuntimeError(f"no clock was defined for the estimate of {odb}; see {out / 'estimate.log'}")
    if result.returncode != 0 or "ESTIMATE end" not in result.stdout or not spef.is_file():
        raise RuntimeError(f"openroad could not write the netlist and parasitics of {odb} (exit {result.returncode})")
    args.top_netlist = str(netlist)
    args.top_spef_ss = args.top_spef_ff = str(spef)
    return [f"the top's parasitics are estimated from the placement of {odb}, not extracted, "
            "so every figure is a development figure"]


class Inputs:
    """Netlists, parasitics and constraints of the flat design."""

    def __init__(self, args):
        self.top = args.top
        self.partition = args.partition
        self.partition_netlist = Path(args.partition_netlist).resolve()
        self.top_netlist = Path(args.top_netlist).resolve()
        self.partition_spef = {corner: Path(getattr(args, f"partition_spef_{corner.lower()}")).resolve() for corner in CORNERS}
        self.top_spef = {}
        for corner in CORNERS:
            path = getattr(args, f"top_spef_{corner.lower()}")
            if path:
                self.top_spef[corner] = Path(path).resolve()
        self.sram_libs = [Path(path).resolve() for path in (args.sram_lib or SRAM_LIBS)]
        self.sdc = Path(args.sdc_dir).resolve()

    def sdc_of(self, design, mode):
        return self.sdc / f"{design}.{mode}.sdc"

    def files(self, modes):
        paths = [self.partition_netlist, self.top_netlist, *self.partition_spef.values(), *self.top_spef.values(), *self.sram_libs]
        for mode in modes:
            paths += [self.sdc_of(self.top, mode), self.sdc_of(self.partition, mode)]
        return paths

    def check(self, modes):
        for path in self.files(modes):
            if not path.is_file():
                raise RuntimeError(f"{path} is missing")

    def warnings(self):
        missing = [corner for corner in CORNERS if corner not in self.top_spef]
        if missing:
            return [f"no parasitics for the top's own nets at {', '.join(missing)}: the top's wires count as zero, "
                    "so every figure is a development figure"]
        return []


def add_input_arguments(parser, required=True):
    parser.add_argument("--top", default="echinus_a2a", help="top module")
    parser.add_argument("--partition", default="a2a_port", help="module of the hardened partition")
    sources = parser.add_mutually_exclusive_group(required=required)
    sources.add_argument("--top-netlist", help="the top's netlist")
    sources.add_argument("--top-odb", help="database of an unrouted top, for its netlist and estimated parasitics")
    parser.add_argument("--top-spef-ss", help="the top's parasitics for the slow corner")
    parser.add_argument("--top-spef-ff", help="the top's parasitics for the fast corner")
    parser.add_argument("--partition-netlist", default=str(VIEWS / "a2a_port.v"))
    parser.add_argument("--partition-spef-ss", default=str(VIEWS / "a2a_port_WC.spef"))
    parser.add_argument("--partition-spef-ff", default=str(VIEWS / "a2a_port_BC.spef"))
    parser.add_argument("--sram-lib", action="append", help="Liberty of an SRAM macro (typical only)")
    parser.add_argument("--sdc-dir", default=str(ROOT / "sdc"), help="folder of the constraints, DESIGN.MODE.sdc")


def run_session(script, log_path, tag, threads, timeout):
    """Run one sta session and return its lines that start with the tag."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(["sta", "-no_splash", "-threads", str(threads), "-exit", script_path],
                                capture_output=True, text=True, timeout=timeout)
    finally:
        os.unlink(script_path)
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    lines = [line for line in result.stdout.splitlines() if line.startswith(tag + " ")]
    errors = [line for line in output.splitlines() if re.match(r"Error|\[ERROR", line) or re.search(r"black box|not found", line)]
    if result.returncode != 0 or errors or f"{tag} end" not in lines:
        tail = "\n".join(errors[-5:] or [line for line in output.splitlines() if "1212" not in line][-10:])
        raise RuntimeError(f"{log_path.name}: the session failed (exit {result.returncode}):\n{tail}")
    return lines, output


ANNOTATION_KINDS = ("boundary", "boundary_miss", "unexpected", "unannotated")
BOUNDARY_STATES = ("stitched", "one_level", "no_load", "undriven", "unannotated", "partial")
UNEXPECTED_STATES = ("unannotated", "partial", "unknown")


def parse_annotation(output):
    """The annotation report and the check of the boundary nets, from a session's output."""
    unannotated = re.findall(r"^Found (\d+) unannotated drivers\.", output, re.M)
    partial = re.findall(r"^Found (\d+) partially unannotated drivers\.", output, re.M)
    if len(unannotated) != 1 or len(partial) != 1:
        raise RuntimeError("no parasitic annotation report")
    annotation = {"unannotated": int(unannotated[0]), "partial": int(partial[0]), "misses": [], "unexpected_pins": []}
    for line in output.splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "FLAT" or words[1] not in ANNOTATION_KINDS:
            continue
        fields = dict(zip(words[2::2], words[3::2]))
        if words[1] == "boundary" and len(words) == 8 + 2 * len(BOUNDARY_STATES):
            annotation["pins"] = int(fields["pins"])
            annotation["connected"] = int(fields["connected"])
            annotation["nets"] = int(fields["nets"])
            annotation["states"] = {state: int(fields[state]) for state in BOUNDARY_STATES}
        elif words[1] == "boundary_miss" and len(words) == 5 and words[2] in ("unannotated", "partial"):
            state = "unannotated" if words[2] == "unannotated" else "partly annotated"
            annotation["misses"].append(f"boundary net {words[3]} {state}, driver {words[4]}")
        elif words[1] == "boundary_miss" and len(words) == 4 and words[2] == "undriven":
            annotation["misses"].append(f"boundary net {words[3]} without a driver")
        elif words[1] == "unexpected" and len(words) == 4:
            state = {"unannotated": "unannotated", "partial": "partly annotated", "unknown": "unannotated, pin not looked up"}[words[2]]
            annotation["unexpected_pins"].append(f"driver {words[3]} {state}")
        elif words[1] == "unannotated" and len(words) == 4 + 2 * len(UNEXPECTED_STATES):
            annotation["expected"] = int(fields["expected"])
            annotation["unexpected"] = {state: int(fields[state]) for state in UNEXPECTED_STATES}
        else:
            raise RuntimeError(f"unparsed line: {line}")
    if "states" not in annotation or "unexpected" not in annotation:
        raise RuntimeError("no check of the boundary nets' parasitics")
    return annotation


def annotation_misses(annotation):
    """Boundary nets that are not annotated in full, and unannotated drivers that something loads."""
    misses = []
    if annotation["connected"] == 0:
        misses.append(f"none of the {annotation['pins']} partition pins is connected at the top, so no boundary net was checked")
    states = annotation["states"]
    missed = states["undriven"] + states["unannotated"] + states["partial"]
    if missed:
        misses.append(f"{missed} of {annotation['nets']} boundary nets not annotated in full: "
                      f"{states['unannotated']} unannotated, {states['partial']} partly annotated, {states['undriven']} without a driver"
                      + "".join(f"\n    {text}" for text in annotation["misses"][:20]))
    unexpected = annotation["unexpected"]
    if sum(unexpected.values()):
        misses.append(f"unannotated drivers that the check does not expect: {unexpected['unannotated']} with loads, "
                      f"{unexpected['partial']} partly annotated, {unexpected['unknown']} that the session could not look up"
                      + "".join(f"\n    {text}" for text in annotation["unexpected_pins"][:20]))
    return misses


def parse_session(lines, output, mode, corner):
    figures = {"mode": mode, "corner": corner, "partitions": [], "slack": {}, "clock": {},
               "paths": {"max": [], "min": []}, "worst": {"max": [], "min": []}, "left_out": []}
    figures["annotation"] = parse_annotation(output)
    figures["unannotated"], figures["partial"] = figures["annotation"]["unannotated"], figures["annotation"]["partial"]
    for line in lines[:-1]:
        words = line.split()
        kind = words[1]
        if kind in ANNOTATION_KINDS:
            continue
        elif kind == "partition" and len(words) == 3:
            figures["partitions"].append(words[2])
        elif kind == "slack" and len(words) == 5:
            figures["slack"][words[2]] = (number(words[3]), number(words[4]))
        elif kind == "path" and len(words) == 9 and words[2] in ("boundary", "worst"):
            figures["paths" if words[2] == "boundary" else "worst"][words[3]].append({"slack": number(words[4]), "from": words[5], "to": words[6],
                                               "launch": words[7], "capture": words[8]})
        elif kind == "clock" and len(words) == 10:
            figures["clock"][words[2]] = {"count": int(words[3]), "low": number(words[4]), "high": number(words[5]),
                                          "early_low": number(words[6]), "early_high": number(words[7]),
                                          "low_pin": words[8], "high_pin": words[9]}
        elif kind == "left_out" and len(words) >= 4 and words[3] == "set_disable_timing":
            figures["left_out"].append(f"{' '.join(words[3:])} on {int(words[2])} partition instances")
        elif kind == "unclocked" and len(words) == 3:
            figures["unclocked"] = int(words[2])
        elif kind == "other_clocked" and len(words) == 3:
            figures["other_clocked"] = int(words[2])
        else:
            raise RuntimeError(f"{mode} {corner}: unparsed line: {line}")
    if set(figures["slack"]) != {"max", "min"}:
        raise RuntimeError(f"{mode} {corner}: no slack reported")
    return figures


def level_of(pin, partitions):
    head = pin.split("/", 1)[0]
    return head if "/" in pin and head in partitions else "top"


def check(results, partitions):
    misses = []
    for figures in results:
        where = f"{figures['mode']} at {figures['corner']}"
        if figures["partitions"] != partitions:
            misses.append(f"{where}: partitions {' '.join(figures['partitions'])} linked, not {' '.join(partitions)}")
        misses += [f"{where}: {text}" for text in annotation_misses(figures["annotation"])]
        for delay, name in (("max", "setup"), ("min", "hold")):
            worst, total = figures["slack"][delay]
            if worst < 0:
                misses.append(f"{where}: {name} WNS {worst:.1f} ps, TNS {total:.1f} ps")
        if figures["mode"] != "func":
            continue
        groups = figures["clock"]
        expected = set(partitions) | {"top"}
        if not expected <= set(groups):
            misses.append(f"{where}: no core_clk arrival for {', '.join(sorted(expected - set(groups)))}")
            continue
        if figures.get("unclocked"):
            misses.append(f"{where}: {figures['unclocked']} core_clk registers without a propagated arrival")
        high = max(group["high"] for group in groups.values())
        low = min(group["low"] for group in groups.values())
        if high > INSERTION_MAX:
            misses.append(f"{where}: core_clk insertion {high:.1f} ps over {INSERTION_MAX:.0f}")
        if high - low > SKEW_MAX:
            misses.append(f"{where}: core_clk skew across the hierarchy {high - low:.1f} ps over {SKEW_MAX:.0f}")
    return misses


def format_report(results, warnings, partitions):
    rows = []
    for text in warnings:
        rows.append(f"WARNING: {text}")
    if warnings:
        rows.append("")

    for figures in results:
        for text in figures["left_out"]:
            rows.append(f"{figures['mode']} at {figures['corner']}: left out of the top's constraints: {text}")
    if any(figures["left_out"] for figures in results):
        rows.append("")

    rows.append("Slack (ps)")
    rows.append("mode   corner  setup WNS   setup TNS   hold WNS    hold TNS  unannotated  partly annotated")
    for figures in results:
        setup, hold = figures["slack"]["max"], figures["slack"]["min"]
        rows.append(f"{figures['mode']:6} {figures['corner']:6}  {setup[0]:9.2f}  {setup[1]:10.2f}  {hold[0]:9.2f}  {hold[1]:10.2f}"
                    f"  {figures['unannotated']:11d}  {figures['partial']:16d}")

    rows.append("")
    rows.append("Boundary nets: the top's nets on the pins of the partition copies, each with the parasitics of both levels")
    rows.append("mode   corner  pins connected   nets  stitched  one level  no load  missed  unannotated without load  unexpected")
    for figures in results:
        annotation = figures["annotation"]
        states = annotation["states"]
        missed = states["undriven"] + states["unannotated"] + states["partial"]
        rows.append(f"{figures['mode']:6} {figures['corner']:6}  {annotation['connected']:14d}  {annotation['nets']:5d}  {states['stitched']:8d}"
                    f"  {states['one_level']:9d}  {states['no_load']:7d}  {missed:6d}  {annotation['expected']:25d}  {sum(annotation['unexpected'].values()):10d}")
    for figures in results:
        for text in annotation_misses(figures["annotation"]):
            rows.append(f"{figures['mode']} at {figures['corner']}: {text}")

    for figures in results:
        if not figures["clock"]:
            continue
        groups = figures["clock"]
        high = max(group["high"] for group in groups.values())
        low = min(group["low"] for group in groups.values())
        rows.append("")
        rows.append(f"core_clk arrival at the registers, {figures['mode']} at {figures['corner']} (ps, late; early in brackets)")
        rows.append("level      registers   earliest    latest   spread   (early min to max)")
        for level in sorted(groups, key=lambda name: (name in partitions, name)):
            group = groups[level]
            rows.append(f"{level:10} {group['count']:9d}  {group['low']:9.1f} {group['high']:9.1f} {group['high'] - group['low']:8.1f}"
                        f"   ({group['early_low']:.1f} to {group['early_high']:.1f})")
        rows.append(f"insertion {high:.1f} ps (limit {INSERTION_MAX:.0f}), skew across the hierarchy {high - low:.1f} ps (limit {SKEW_MAX:.0f})")
        if figures.get("other_clocked"):
            rows.append(f"{figures['other_clocked']} registers that all_registers lists for core_clk are reached by other clocks only, and are left out")

    for figures in results:
        for delay, name in (("max", "setup"), ("min", "hold")):
            rows.append("")
            rows.append(f"Worst {name} paths, {figures['mode']} at {figures['corner']}")
            for path in figures["worst"][delay]:
                rows.append(f"  {path['slack']:8.2f}  {path['from']} ({path['launch']}) -> {path['to']} ({path['capture']})")
            paths = figures["paths"][delay]
            crossing = [path for path in paths if level_of(path["from"], partitions) != level_of(path["to"], partitions)]
            rows.append("")
            rows.append(f"Worst {name} paths across a partition boundary, {figures['mode']} at {figures['corner']} "
                        f"({len(crossing)} of the {len(paths)} worst paths through the partition pins)")
            for path in crossing:
                rows.append(f"  {path['slack']:8.2f}  {path['from']} ({path['launch']}) -> {path['to']} ({path['capture']})")
    return "\n".join(rows)


def main():
    parser = argparse.ArgumentParser(description="Flat timing across the hierarchy")
    add_input_arguments(parser)
    parser.add_argument("--threads", type=int, default=1, help="threads for each session")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--paths", type=int, default=20, help="paths through the partition pins for each check")
    parser.add_argument("--out", default=str(ROOT / "build" / "flat"), help="folder for the report and the logs")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        warnings = estimate_top(args, out) if args.top_odb else []
        inputs = Inputs(args)
        inputs.check(args.modes)
        warnings += inputs.warnings()
        for text in warnings:
            print(f"flat timing: WARNING {text}", flush=True)
        sessions = {}
        for mode in args.modes:
            for corner in CORNERS:
                report = REPORT % {
                    "path_count": args.paths,
                    "insertion": 1 if mode == "func" else 0,
                    "sram_cells": " ".join(path.stem for path in inputs.sram_libs),
                }
                sessions[(mode, corner)] = session_script(inputs, mode, corner, report)
    except (RuntimeError, OSError) as error:
        print(f"flat timing: FAIL, {error}")
        return 1

    results = []
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = {}
        for (mode, corner), script in sessions.items():
            print(f"flat timing: {mode} at {corner} started", flush=True)
            futures[pool.submit(run_session, script, out / f"flat_{mode}_{corner}.log", "FLAT", args.threads, args.timeout)] = (mode, corner)
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            try:
                lines, output = future.result()
                figures = parse_session(lines, output, mode, corner)
                results.append(figures)
                setup, hold = figures["slack"]["max"][0], figures["slack"]["min"][0]
                print(f"flat timing: {mode} at {corner} done, setup WNS {setup:.2f} ps, hold WNS {hold:.2f} ps", flush=True)
            except (RuntimeError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
                failures.append(f"{mode} at {corner}: {error}")
                print(f"flat timing: {mode} at {corner} failed", flush=True)
    if failures:
        for text in failures:
            print(f"flat timing: {text}")
        print(f"flat timing: FAIL, {len(failures)} sessions failed")
        return 1

    results.sort(key=lambda figures: (MODES.index(figures["mode"]), list(CORNERS).index(figures["corner"])))
    partitions = results[0]["partitions"]
    if not partitions:
        print(f"flat timing: FAIL, no instance of {args.partition} in {args.top}")
        return 1
    text = format_report(results, warnings, partitions)
    print(text)
    (out / "flat_timing.txt").write_text(text + "\n")

    misses = check(results, partitions)
    for miss in misses:
        print(f"flat timing: MISS {miss}")
    if misses:
        print(f"flat timing: FAIL, {len(misses)} figures outside their bounds")
        return 1
    print("flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
