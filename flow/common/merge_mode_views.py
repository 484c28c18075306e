#!/usr/bin/env python3
"""Merge a block's shift-mode timing model into its functional one."""

import argparse
import re
import sys


def parse(lines):
    """Read Liberty text into nested groups: [header, [items]], an attribute being a plain line."""
    root = ["", []]
    stack = [root]
    for line in lines:
        text = line.strip()
        if text.endswith("{"):
            group = [line, []]
            stack[-1][1].append(group)
            stack.append(group)
        elif text == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced closing brace")
            stack.pop()
        else:
            stack[-1][1].append(line)
    if len(stack) != 1:
        raise ValueError("unclosed group")
    return root


def emit(group, out):
    for item in group[1]:
        if isinstance(item, list):
            out.append(item[0])
            emit(item, out)
            out.append(re.match(r"\s*", item[0]).group(0) + "}")
        else:
            out.append(item)


def name_of(group, kind):
    match = re.match(r'\s*' + kind + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', group[0])
    return match.group(1) if match else None


def children(group, kind):
    return [item for item in group[1] if isinstance(item, list) and name_of(item, kind) is not None]


def pins_of(cell):
    """Every pin group of a cell, also those inside bus groups, by name."""
    pins = {}
    for pin in children(cell, "pin"):
        pins[name_of(pin, "pin")] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            pins[name_of(pin, "pin")] = pin
    return pins


def related_pin(timing):
    for item in timing[1]:
        if isinstance(item, str):
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', item)
            if match:
                return match.group(1)
    return None


def rename_templates(group, names):
    """Point every table of a copied group at the renamed templates."""
    header = group[0]
    for name in names:
        header = re.sub(r"\(" + re.escape(name) + r"\)", "(" + names[name] + ")", header)
    copied = [header, []]
    for item in group[1]:
        copied[1].append(rename_templates(item, names) if isinstance(item, list) else item)
    return copied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True, help="timing model written from the functional constraints")
    parser.add_argument("--shift", required=True, help="timing model written from the shift constraints")
    parser.add_argument("--clock", default="scan_clk", help="the shift mode's clock pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.func) as file:
        func = parse(file.read().split("\n"))
    with open(args.shift) as file:
        shift = parse(file.read().split("\n"))
    func_library = children(func, "library")[0]
    shift_library = children(shift, "library")[0]
    func_cell = children(func_library, "cell")[0]
    shift_cell = children(shift_library, "cell")[0]

    # Add the shift model's table templates under names of their own
    names = {}
    position = func_library[1].index(func_cell)
    for template in children(shift_library, "lu_table_template"):
        name = name_of(template, "lu_table_template")
        names[name] = name + "_shift"
    for template in children(shift_library, "lu_table_template"):
        func_library[1].insert(position, rename_templates(template, names))
        position += 1

    # Give the shift clock pin the shift model's group, and every other pin the shift model's arcs
    func_pins = pins_of(func_cell)
    shift_pins = pins_of(shift_cell)
    added = 0
    for name, shift_pin in shift_pins.items():
        if name not in func_pins:
            sys.exit(f"merge_mode_views: pin {name} is in the shift model only")
        func_pin = func_pins[name]
        if name == args.clock:
            func_pin[1] = rename_templates(shift_pin, names)[1]
            continue
        if any(related_pin(item) == args.clock for item in children(func_pin, "timing")):
            sys.exit(f"merge_mode_views: pin {name} already has an arc from {args.clock}")
        for timing in children(shift_pin, "timing"):
            if related_pin(timing) != args.clock:
                sys.exit(f"merge_mode_views: pin {name} has a shift arc from {related_pin(timing)}")
            func_pin[1].append(rename_templates(timing, names))
            added += 1
    if not any(related_pin(t) == args.clock for p in func_pins.values() for t in children(p, "timing")):
        sys.exit("merge_mode_views: the shift model gave no arc")

    out = []
    emit(func, out)
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"merge_mode_views: {added} shift arcs from {args.clock} added, {len(names)} templates, wrote {args.out}")


if __name__ == "__main__":
    main()
