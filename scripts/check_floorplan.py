# Floorplan and scan check

import argparse
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LANES = ["rx0", "rx1", "tx0", "tx1"]
LANE_CLOCKS = {"rx0": "rx0_lclk", "rx1": "rx1_lclk", "tx0": "tx0_fclk", "tx1": "tx1_fclk"}
SRAMS = ["fakeram_256x128", "fakeregfile_128x64"]

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text, flush=True)
    if not ok:
        failures.append(text)


def settings(level):
    text = (ROOT / "flow" / level / "config.mk").read_text()
    return dict(re.findall(r"^export\s+(\w+)\s*:?\??=\s*(.*?)\s*$", text, re.M))


def load(args):
    tech = Tech()
    design = Design(tech)
    if args.odb:
        design.readDb(args.odb)
    else:
        tech.readLef(str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
        for flavour in ["L", "SL"]:
            tech.readLef(str(PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        if args.level == "echinus_a2a":
            for name in SRAMS:
                tech.readLef(str(PLATFORM / "lef" / f"{name}.lef"))
            tech.readLef(str(ROOT / "build/flow/a2a_port/views/a2a_port.lef"))
        design.readDef(args.def_file)
    return tech, design


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_places(block):
    """{port: (x, y, layer)} of each placed signal port, in um."""
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                places[bterm.getName()] = (um(block, (box.xMin() + box.xMax()) / 2), um(block, (box.yMin() + box.yMax()) / 2),
                                           box.getTechLayer().getName())
    return places


def edge_of(block, y):
    die = block.getDieArea()
    if abs(y - um(block, die.yMax())) < 1.0:
        return "north"
    if abs(y - um(block, die.yMin())) < 1.0:
        return "south"
    return "side"


def check_outline(block, config, level):
    print("Outline and utilization", flush=True)
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    core_area = um(block, core.dx()) * um(block, core.dy())
    cell_area = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
                    for inst in block.getInsts() if not inst.getMaster().isBlock()
                    and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")))
    macro_area = sum(um(block, inst.getMaster().getWidth()) * um(block, inst.getMaster().getHeight())
                     for inst in block.getInsts() if inst.getMaster().isBlock())
    utilization = 100 * cell_area / (core_area - macro_area)
    print(f"      die {width:.1f} x {height:.1f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"placed utilization {utilization:.1f} %", flush=True)
    if level == "a2a_port":
        check(abs(width / height - 2.0) < 0.05, f"outline is 1:2 (width/height {width / height:.3f})")
        check(config.get("CORE_UTILIZATION") == "58", f"starting utilization is 58 % (flow: {config.get('CORE_UTILIZATION')})")
    check(utilization < 80, f"placed utilization {utilization:.1f} % leaves room for the tree and repair (under 80 %)")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, f"every instance is placed ({len(unplaced)} are not: {unplaced[:3]})")
    open_supply = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts() for iterm in inst.getITerms()
                   if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    check(not open_supply, f"every supply pin is connected ({len(open_supply)} are not: {open_supply[:3]})")


def check_partition_pins(block):
    print("Partition pins", flush=True)
    places = pin_places(block)
    die = block.getDieArea()
    centre = um(block, (die.xMin() + die.xMax()) / 2)
    width = um(block, die.dx())
    north = sorted((x, name) for name, (x, y, _) in places.items() if edge_of(block, y) == "north")
    order = [name for _, name in north]
    means = {}
    for lane in LANES:
        group = [name for name in order if re.match(rf"{lane}_(data\[\d+\]|valid)$", name) or name == LANE_CLOCKS[lane]]
        check(len(group) == 34, f"{lane}: 34 pins on the north edge (found {len(group)})")
        if not group:
            continue
        first, last = order.index(group[0]), order.index(group[-1])
        check(last - first + 1 == len(group), f"{lane}: its pins stand together on the north edge")
        middle = group.index(LANE_CLOCKS[lane]) if LANE_CLOCKS[lane] in group else -1
        check(middle in (16, 17), f"{lane}: {LANE_CLOCKS[lane]} in the middle of its group (position {middle} of {len(group)})")
        means[lane] = sum(places[name][0] for name in group) / len(group)
    check(sorted(means, key=means.get) == LANES, f"lane groups run {', '.join(LANES)} from west to east")
    lane_names = {name for name in places if re.match(r"(rx|tx)\d_", name)}
    south_lanes = [name for name in lane_names if edge_of(block, places[name][1]) != "north"]
    check(not south_lanes, f"every lane pin is on the north edge ({south_lanes[:3]})")
    wrong_layer = [name for name, (_, _, layer) in places.items() if layer != "M5"]
    check(not wrong_layer, f"every signal pin is on M5 ({wrong_layer[:3]})")
    misplaced = [name for name, (x, y, _) in places.items() if name not in lane_names and edge_of(block, y) != "south"]
    check(not misplaced, f"every core-side, clock and test pin is on the south edge ({misplaced[:3]})")
    ing_east = [name for name, (x, _, _) in places.items() if name.startswith("ing_") and x > centre]
    egr_west = [name for name, (x, _, _) in places.items() if name.startswith("egr_") and x < centre]
    check(not ing_east, f"ing_* under the west half ({ing_east[:3]})")
    check(not egr_west, f"egr_* under the east half ({egr_west[:3]})")
    clock_x = places.get("core_clk", (float("inf"),))[0]
    check(abs(clock_x - centre) < 0.02 * width, f"core_clk at the centre of the south edge ({clock_x - centre:+.2f} um)")


def check_regions(block):
    print("Capture and launch regions", flush=True)
    places = pin_places(block)
    core = block.getCoreArea()
    regions = {region.getName(): region for region in block.getRegions()}
    for lane in LANES:
        name = f"{lane}_{'capture' if lane.startswith('rx') else 'launch'}"
        region = regions.get(name)
        check(region is not None, f"region {name} exists")
        if region is None:
            continue
        box = region.getBoundaries()[0]
        xs = [x for pin, (x, _, _) in places.items() if pin.startswith(lane + "_")]
        check(box.yMax() == core.yMax(), f"{name} lies against the north edge of the core")
        check(um(block, box.xMin()) <= min(xs) and max(xs) <= um(block, box.xMax()), f"{name} spans its lane's pins")
        members = [inst for group in region.getGroups() for inst in group.getInsts()]
        outside = [inst.getName() for inst in members
                   if not (box.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= box.xMax()
                           and box.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= box.yMax())]
        check(members and not outside, f"{name}: its {len(members)} cells lie inside it ({outside[:3]})")


def check_top_pins(block):
    print("Top pins", flush=True)
    places = pin_places(block)
    die = block.getDieArea()
    centre = um(block, (die.xMin() + die.xMax()) / 2)
    phy = {name: place for name, place in places.items() if re.match(r"p\d_(rx|tx)\d_", name)}
    check(len(phy) == 8 * 4 * 34, f"{len(phy)} PHY ports (of {8 * 4 * 34})")
    off = [name for name, (_, y, _) in phy.items() if edge_of(block, y) != "north"]
    check(not off, f"every PHY port is on the north edge ({off[:3]})")
    apart = []
    for name, (x, _, _) in phy.items():
        bterm = block.findBTerm(name)
        inner = [iterm for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().isBlock()]
        if inner:
            box = inner[0].getBBox()
            if abs(um(block, (box.xMin() + box.xMax()) / 2) - x) > 0.05:
                apart.append(name)
    check(not apart, f"every PHY port lies straight above its partition pin ({apart[:3]})")
    local = [name for name in places if name.startswith(("s_axis", "m_axis")) or name == "core_clk"]
    far = [name for name in local if edge_of(block, places[name][1]) != "south" or abs(places[name][0] - centre) > 100]
    check(not far, f"AXI4-Stream ports and core_clk at the centre of the south edge ({far[:3]})")


def check_macros(block):
    print("Macros", flush=True)
    core = block.getCoreArea()
    halo = 2 * block.getDbUnitsPerMicron()
    ports = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "a2a_port"), key=lambda inst: inst.getBBox().xMin())
    check(len(ports) == 8, f"eight partitions ({len(ports)})")
    check(all(inst.getOrient() == "R0" for inst in ports), "partitions stand in R0")
    check(all(inst.getBBox().yMax() == core.yMax() for inst in ports), "partitions stand against the north edge of the core")
    gaps = [um(block, right.getBBox().xMin() - left.getBBox().xMax()) for left, right in zip(ports, ports[1:])]
    check(gaps and max(gaps) <= 12 and min(gaps) > 0, f"channels between partitions of at most 12 um ({min(gaps, default=0):.2f} to {max(gaps, default=0):.2f})")
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for inst in block.getInsts():
        if inst.getMaster().getName() not in SRAMS:
            continue
        box = inst.getBBox()
        centre = (box.xMin() + box.xMax()) / 2
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None]
        pins_east = sum((pin.xMin() + pin.xMax()) / 2 > centre for pin in pins) > len(pins) / 2
        logic = [other.getBBox() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None
                 for other_iterm in iterm.getNet().getITerms() for other in [other_iterm.getInst()] if other != inst]
        logic_east = sum((b.xMin() + b.xMax()) / 2 for b in logic) / max(len(logic), 1) > centre
        check(pins_east == logic_east and (inst.getOrient() == "MY") == pins_east,
              f"{inst.getName()} ({inst.getOrient()}) faces its logic with its pins")
        crowded = [cell.getName() for cell in cells
                   if cell.getBBox().xMax() > box.xMin() - halo and cell.getBBox().xMin() < box.xMax() + halo
                   and cell.getBBox().yMax() > box.yMin() - halo and cell.getBBox().yMin() < box.yMax() + halo]
        check(not crowded, f"{inst.getName()}: no cell within its 2 um keep-out ({crowded[:3]})")


def check_layers(block, config, level):
    print("Routing and supply layers", flush=True)
    top = {"a2a_port": "M6", "echinus_a2a": "M7"}[level]
    check(config.get("MAX_ROUTING_LAYER") == top, f"signals route to {top} (flow: {config.get('MAX_ROUTING_LAYER')})")
    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
    print(f"      supply wires on {', '.join(sorted(layers))}", flush=True)
    if level == "a2a_port":
        check({"M1", "M5", "M6"} <= layers and not layers & {"M7", "M8", "M9"}, "supply on M1 rails and M5 and M6 straps, nothing above M6")
        pins = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(pins == {"M6"}, f"supply pins on M6 ({', '.join(sorted(pins))})")
    else:
        check({"M8", "M9"} <= layers, "the supply mesh reaches M8 and M9")


def clock_domains(design, level):
    """{register: clock} from the functional constraints, as the flow's timer sees them."""
    for flavour in ["L", "SL"]:
        for group in ["AO", "INVBUF", "OA", "SIMPLE"]:
            design.evalTclString(f"read_liberty [lindex [glob {PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{flavour}VT_SS_nldm_*.lib*] 0]")
        design.evalTclString(f"read_liberty [lindex [glob {PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_{flavour}VT_SS_nldm_*.lib] 0]")
    if level == "echinus_a2a":
        for name in SRAMS:
            design.evalTclString(f"read_liberty {PLATFORM}/lib/NLDM/{name}.lib")
        design.evalTclString(f"read_liberty {ROOT}/build/flow/a2a_port/views/a2a_port_WC.lib")
    design.evalTclString("sta::network_changed")
    design.evalTclString(f"read_sdc {ROOT}/sdc/{level}.func.sdc")
    text = design.evalTclString(
        "set lines {}\n"
        "foreach clock [all_clocks] {\n"
        "  foreach cell [all_registers -clock $clock -edge_triggered -cells] {\n"
        "    set inst [sta::sta_to_db_inst $cell]\n"
        "    if {$inst ne \"NULL\"} { lappend lines [list [$inst getName] [get_name $clock]] }\n"
        "  }\n"
        "}\n"
        "join $lines \\n")
    domains = {}
    for line in text.splitlines():
        name, clock = line.rsplit(" ", 1)
        domains[name.strip("{}")] = clock
    return domains


def follow(net, seen):
    """Chain elements that a scan net reaches through buffers: scan flops' SI, lockup latches, block scan inputs, scan_out ports."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", inst))
        elif master.startswith("DLLx") and pin == "D":
            found.append(("latch", inst))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            found.append(("block", iterm))
        elif master.startswith("BUF") and inst.getName() not in seen:
            seen.add(inst.getName())
            found += follow(inst.findITerm("Y").getNet(), seen)
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(("out", bterm))
    return found


def check_chains(block, design, config, level):
    print("Scan chains", flush=True)
    domains = clock_domains(design, level)
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check(not plain, f"every flop is a scan flop ({len(plain)} are not: {plain[:3]})")
    first, count = int(config.get("SCAN_FIRST_PORT", 0)), int(config.get("SCAN_CHAINS", 0))
    stitched = set()
    lengths = []
    for port in range(first, first + count):
        scan_in = block.findBTerm(f"scan_in[{port}]")
        net, element, length, clock, last, ended = scan_in.getNet(), None, 0, None, None, False
        latch_before = False
        while net is not None:
            reached = follow(net, set())
            chain_next = [item for item in reached if item[0] != "flop" or item[1].getName() not in stitched]
            if len(chain_next) != 1:
                check(False, f"chain {port}: {len(chain_next)} successors after {length} flops")
                break
            kind, item = chain_next[0]
            if kind == "out":
                ended = item.getName() == f"scan_out[{port}]"
                break
            if kind == "latch":
                latch_before = True
                net = item.findITerm("Q").getNet()
                continue
            if kind == "block":
                net = item.getInst().findITerm(item.getMTerm().getName().replace("scan_in", "scan_out")).getNet()
                continue
            own = domains.get(item.getName())
            if clock is not None and own != clock and not latch_before:
                check(False, f"chain {port}: {item.getName()} changes from {clock} to {own} without a lockup latch")
            latch_before = False
            clock, last = own, item
            stitched.add(item.getName())
            length += 1
            net = item.findITerm("QN").getNet()
        check(ended, f"chain {port}: scan_in[{port}] reaches scan_out[{port}] through {length} flops")
        lengths.append(length)
        if last is not None:
            sync_first = re.search(r"(u_\w*sync\w*/stage1|stage1)", last.getName()) is not None
            check(not sync_first, f"chain {port} does not end on a synchronizer's first stage ({last.getName()})")
    check(stitched == flops, f"every scan flop is on one chain ({len(flops - stitched)} left out)")
    if lengths:
        check(max(lengths) <= 1.1 * min(lengths) + 10, f"chains are balanced ({min(lengths)} to {max(lengths)} flops)")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets")
    parser.add_argument("--level", choices=["a2a_port", "echinus_a2a"], required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    args = parser.parse_args()

    config = settings(args.level)
    print(f"check_floorplan: {args.level} from {args.odb or args.def_file}", flush=True)
    tech, design = load(args)
    block = design.getBlock()
    check_outline(block, config, args.level)
    if args.level == "a2a_port":
        check_partition_pins(block)
        check_regions(block)
    else:
        check_top_pins(block)
        check_macros(block)
    check_layers(block, config, args.level)
    check_chains(block, design, config, args.level)

    print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all passed", flush=True)
    sys.exit(1 if failures else 0)


main()
