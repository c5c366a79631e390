#!/usr/bin/env python3
# ==========================================================================
# ir_hot_spots.py   worst static drop per rail and cell group
# ==========================================================================

import argparse
import csv
import gzip
import math
import os
import re
import sys

RAILS = ("VDD", "VSS")


# ==========================================================================
# Cell groups of each level
# ==========================================================================
# A unit group holds the cells named inside the unit and the logic cells
# that feed its registers, because synthesis flattens the unit and leaves
# its gates with bare numbered names. A clock group holds every kit cell
# that drives a net marked as a clock in the DEF (buffers, gates and root
# delays), except those that its pattern names. Groups marked True are
# also marked on the IR maps.
ROW_CLOCK = r"(row_clock_|g_port\\\[\d+\\\]\.u_port\.u_clock_buffer\.)"

LEVELS = {
    "tile": [
        ("reduce tree",         "unit",     r"u_reduce\.",              True),
        ("clock buffers",       "clock",    ROW_CLOCK,                  True),
        ("row clock buffers",   "name",     ROW_CLOCK,                  True),
        ("registers",           "register", None,                       False),
    ],
    "top": [
        ("result merge",        "unit",     r"u_result_merge\.",        True),
        ("update distribution", "unit",     r"u_update_distribution\.", True),
        ("clock buffers",       "clock",    None,                       True),
        ("registers",           "register", None,                       False),
        ("SRAM macros",         "name",     r"u_sram_\d+_\d+\.",        False),
    ],
}

# Scan inputs are left out of a unit's logic, because the scan enable tree
# reaches every register of the level.
SCAN_PINS = {"SE", "SI"}


class InputError(Exception):
    pass


# ==========================================================================
# Liberty pins and sequential cells
# ==========================================================================
LIBERTY_ITEM = re.compile(r"\b(cell|pin|ff|latch|clock_gating_integrated_cell|direction|clock)"
                          r"\s*[(:]\s*\(?\s*\"?([^\s\");,]+)")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read Liberty {path}: {error}")
        cell, pin = None, None
        for match in LIBERTY_ITEM.finditer(text):
            keyword, value = match.groups()
            if keyword == "cell":
                cell = cells.setdefault(value, {"outputs": set(), "clocks": set(), "kind": "logic"})
                pin = None
            elif cell is None:
                continue
            elif keyword == "pin":
                pin = value
            elif keyword == "direction" and pin and value == "output":
                cell["outputs"].add(pin)
            elif keyword == "clock" and pin and value == "true":
                cell["clocks"].add(pin)
            elif keyword == "ff":
                cell["kind"] = "register"
            elif keyword in ("latch", "clock_gating_integrated_cell") and cell["kind"] == "logic":
                cell["kind"] = "sequential"
    if not cells:
        raise InputError("no cells in the Liberty files")
    return cells


# ==========================================================================
# Macros and hardened blocks
# ==========================================================================
def read_blocks(paths, cells):
    for path in paths:
        try:
            with open(path) as handle:
                names = re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        if not names:
            raise InputError(f"no MACRO in {path}")
        for name in names:
            cells[name] = {"outputs": set(), "clocks": set(), "kind": "block"}


# ==========================================================================
# DEF components and nets
# ==========================================================================
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    masters, nets = {}, []
    section, net = None, None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("COMPONENTS", "NETS"):
                section = fields[0]
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and fields[0] == "-":
                masters[fields[1]] = fields[2]
            elif section == "NETS":
                if fields[0] == "-":
                    net = {"clock": False, "pins": [], "open": True}
                    nets.append(net)
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(fields) > 2 else ""
                if net is None:
                    continue
                if "USE CLOCK" in line:
                    net["clock"] = True
                if net["open"]:
                    head = re.split(r"[+;]", line, 1)
                    net["pins"].extend(CONNECTION.findall(head[0]))
                    if len(head) > 1:
                        net["open"] = False
    if not masters or not nets:
        raise InputError(f"no components or nets in {path}")
    return masters, nets


# ==========================================================================
# Voltage files
# ==========================================================================
def read_voltages(path, rail, supply):
    drops = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        header = [name.strip().lower() for name in next(rows, [])]
        try:
            columns = [header.index(name) for name in ("instance", "x location", "y location", "voltage")]
        except ValueError:
            raise InputError(f"{path}: header {header} lacks Instance, X location, Y location or Voltage")
        for number, row in enumerate(rows, start=2):
            try:
                instance = row[columns[0]]
                x, y, volts = (float(row[column]) for column in columns[1:])
            except (IndexError, ValueError):
                raise InputError(f"{path} line {number}: cannot read {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise InputError(f"{path} line {number}: value out of range in {row}")
            drop = supply - volts if rail == "VDD" else volts
            if instance not in drops or drop > drops[instance][0]:
                drops[instance] = (drop, x, y)
    if not drops:
        raise InputError(f"{path} holds no rows")
    return drops


# ==========================================================================
# Group members
# ==========================================================================
def group_members(kind, pattern, masters, nets, cells):
    if kind == "register":
        return {name for name, master in masters.items() if cells.get(master, {}).get("kind") == "register"}

    if kind == "name":
        expression = re.compile(pattern)
        return {name for name in masters if expression.match(name)}

    if kind == "clock":
        excluded = re.compile(pattern) if pattern else None
        members = set()
        for net in nets:
            if not net["clock"]:
                continue
            for instance, pin in net["pins"]:
                if pin in cells.get(masters.get(instance), {}).get("outputs", ()):
                    if not (excluded and excluded.match(instance)):
                        members.add(instance)
        return members

    # unit: its named cells, then backwards from every input of those cells
    # through logic cells up to a register, a macro or a port
    expression = re.compile(pattern)
    loads_of = {}
    for net in nets:
        if net["clock"]:
            continue
        driver = None
        for instance, pin in net["pins"]:
            if pin in cells.get(masters.get(instance), {}).get("outputs", ()):
                driver = instance
        if driver is None:
            continue
        for instance, pin in net["pins"]:
            if instance != driver:
                loads_of.setdefault(instance, []).append((pin, driver))

    named = {name for name in masters if expression.match(name)}
    members = set(named)
    pending = list(members)
    while pending:
        instance = pending.pop()
        clocks = cells.get(masters[instance], {}).get("clocks", ())
        for pin, driver in loads_of.get(instance, ()):
            if pin in clocks or pin in SCAN_PINS or driver in members:
                continue
            if cells.get(masters.get(driver), {}).get("kind") != "logic":
                continue
            members.add(driver)
            pending.append(driver)

    # Logic that also feeds cells outside the unit (slot decode, shared
    # buffers of a bus) is dropped, so the group is the unit's own logic.
    fanout = {}
    for instance, inputs in loads_of.items():
        for _, driver in inputs:
            fanout.setdefault(driver, set()).add(instance)
    changed = True
    while changed:
        shared = {name for name in members - named if not fanout.get(name, set()) <= members}
        members -= shared
        changed = bool(shared)
    return members


def worst_of(drops, members):
    (drop, x, y), name = max((drops[name], name) for name in members)
    return drop, name, x, y


# ==========================================================================
# Table
# ==========================================================================
def plain_name(name):
    return name.replace("\\", "")


def print_table(level, supply, rows):
    headings = ("Level", "Rail", "Group", "Cells", "Drop mV", "%% of %.2f V" % supply, "Worst instance", "X um", "Y um")
    lines = []
    for rail, group, count, (drop, name, x, y) in rows:
        lines.append((level, rail, group, str(count), "%.2f" % (1000 * drop), "%.3f" % (100 * drop / supply),
                      plain_name(name), "%.2f" % x, "%.2f" % y))
    widths = [max(len(heading), *(len(line[index]) for line in lines)) for index, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    right = {3, 4, 5, 7, 8}

    def text(line):
        return "  ".join(value.rjust(width) if index in right else value.ljust(width)
                         for index, (value, width) in enumerate(zip(line, widths))).rstrip()

    print(rule)
    print(text(headings))
    print(rule)
    for line in lines:
        print(text(line))
    print(rule)


# ==========================================================================
# Main
# ==========================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--ir-dir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("--block-lef", nargs="*", default=[], help="LEF of the macros and blocks that the level holds")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--marks", help="CSV of the points that the IR maps mark")
    arguments = parser.parse_args()

    try:
        drops = {rail: read_voltages(os.path.join(arguments.ir_dir, rail + ".voltage.csv"), rail, arguments.supply)
                 for rail in RAILS}
        cells = read_liberty(arguments.liberty)
        read_blocks(arguments.block_lef, cells)
        masters, nets = read_def(arguments.def_file)
        unknown = sorted({masters.get(instance, instance) for net in nets for instance, _ in net["pins"]
                          if instance != "PIN" and masters.get(instance) not in cells})
        if unknown:
            raise InputError(f"no Liberty or block LEF for {', '.join(unknown[:5])}")

        # The voltage files must come from the same layout as the DEF.
        for rail in RAILS:
            missing = [name for name in masters if name not in drops[rail]]
            extra = [name for name in drops[rail] if name not in masters]
            if missing or extra:
                example = plain_name((missing or extra)[0])
                raise InputError(f"{rail}: {len(missing)} cells of the DEF have no pin in the voltage file and "
                                 f"{len(extra)} of its instances are not in the DEF (such as {example})")

        groups = [("worst overall", set(masters), True)]
        for name, kind, pattern, marked in LEVELS[arguments.level]:
            members = group_members(kind, pattern, masters, nets, cells)
            if not members:
                raise InputError(f"group {name!r} matches no cell of {arguments.def_file}")
            groups.append((name, members, marked))

        rows = []
        for rail in RAILS:
            for name, members, _ in groups:
                rows.append((rail, name, len(members), worst_of(drops[rail], members)))
    except InputError as error:
        print(f"FAIL   ir_hot_spots       {error}")
        sys.exit(1)

    print_table(arguments.level, arguments.supply, rows)

    if arguments.marks:
        marked = {name for name, _, flag in groups if flag}
        with open(arguments.marks, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("rail", "group", "instance", "x", "y", "drop_mv"))
            for rail, name, _, (drop, instance, x, y) in rows:
                if name in marked:
                    writer.writerow((rail, name, plain_name(instance), x, y, "%.3f" % (1000 * drop)))


if __name__ == "__main__":
    main()
