#!/usr/bin/env python3
# ==========================================================================
# targets.py   own targets that the sign-off command does not measure
# ==========================================================================

import argparse
import re
import statistics
import sys
import tomllib

# ==========================================================================
# Targets
# ==========================================================================
SLVT_SHARE_MOST = 0.28
ASPECT = 2.0
BUMP_PITCH_UM = 50.0
BUMP_PITCH_TOLERANCE_UM = 0.01
STRIP_LEAST_UM = 45.0
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = 0


def verdict(name, passed, text):
    global failures
    print(f"{'pass' if passed else 'FAIL':6} {name:18} {text}")
    if not passed:
        failures += 1


# ==========================================================================
# Threshold flavours
# ==========================================================================
# Kit cells end in _L, _R or _SL. Taps, fill and decaps do no logic and
# are left out, as are macros and hardened blocks.
def flavour_counts(netlist):
    counts = {"L": 0, "R": 0, "SL": 0}
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s", line)
            if match and not PHYSICAL_CELLS.match(match.group(1)):
                counts[match.group(2)] += 1
    return counts


def check_flavours(level, netlist):
    counts = flavour_counts(netlist)
    cells = sum(counts.values())
    if cells == 0:
        verdict(f"slvt_share {level}", False, f"no kit cells found in {netlist}")
        return
    share = counts["SL"] / cells
    verdict(f"slvt_share {level}", share <= SLVT_SHARE_MOST,
            f"{share:.1%} of {cells} cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}), "
            f"most {SLVT_SHARE_MOST:.0%}, in {netlist}")


# ==========================================================================
# Outline and strip
# ==========================================================================
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    step = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M)
    if not (units and die and step):
        sys.exit(f"targets: units, die area or rows missing in {path}")
    scale = float(units.group(1))
    x_low, y_low, x_high, y_high = (int(value) / scale for value in die.groups())
    tiles = [(name, int(x) / scale, int(y) / scale) for name, x, y in
             re.findall(r"^\s*- (\S+) reach_tile \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)]
    return {"die": (x_low, y_low, x_high, y_high), "site": int(step.group(1)) / scale, "tiles": tiles}


def check_outline(layout, path):
    x_low, y_low, x_high, y_high = layout["die"]
    width, height = x_high - x_low, y_high - y_low
    error = abs(width - ASPECT * height)
    verdict("aspect", error <= layout["site"],
            f"{width:.3f} x {height:.3f} um, width less twice the height {width - ASPECT * height:+.3f} um, "
            f"within one site ({layout['site']:.3f} um), in {path}")

    if len(layout["tiles"]) != 8:
        verdict("strip", False, f"{len(layout['tiles'])} tiles placed in {path}, 8 expected")
        return
    strip = min(y for _, _, y in layout["tiles"]) - y_low
    verdict("strip", strip >= STRIP_LEAST_UM,
            f"{strip:.3f} um from the south edge to the tiles, least {STRIP_LEAST_UM:.0f} um")


# ==========================================================================
# Bumps
# ==========================================================================
# Each bump feeds its rail at points 2 um apart along one M9 strap, so the
# points of one bump share x and lie in one run of y.
def bump_sites(points):
    columns = {}
    for layer, x, y in points:
        columns.setdefault(round(x, 3), []).append(y)
    sites = []
    for x, ys in columns.items():
        ys.sort()
        run = [ys[0]]
        for y in ys[1:]:
            if y - run[-1] > 2.5:
                sites.append((x, statistics.mean(run)))
                run = []
            run.append(y)
        sites.append((x, statistics.mean(run)))
    return sites


def steps(values):
    values = sorted(set(round(value, 3) for value in values))
    return [b - a for a, b in zip(values, values[1:])]


def check_bumps(path, layout):
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {}).get("sources", {})
    if set(power) != {"VDD", "VSS"} or not power["VDD"] or not power["VSS"]:
        verdict("bump_pitch", False, f"no VDD and VSS sources in {path}")
        return

    # Same-rail bumps of a checkerboard lie one pitch apart in rows and
    # columns and two pitches apart along a row, and the bump above a VDD
    # bump is a VSS bump, its strap a fixed offset away.
    faults = []
    sites = {net: bump_sites(points) for net, points in power.items()}
    for net, places in sites.items():
        for axis, name in ((0, "columns"), (1, "rows")):
            wrong = [step for step in steps(place[axis] for place in places)
                     if abs(step - BUMP_PITCH_UM) > BUMP_PITCH_TOLERANCE_UM]
            if wrong:
                faults.append(f"{net} {name} step {wrong[0]:.3f} um")
        rows = {}
        for x, y in places:
            rows.setdefault(round(y, 1), []).append(x)
        for y, xs in rows.items():
            wrong = [step for step in steps(xs) if abs(step - 2 * BUMP_PITCH_UM) > BUMP_PITCH_TOLERANCE_UM]
            if wrong:
                faults.append(f"{net} row at {y} um step {wrong[0]:.3f} um")
    pair = []
    for x_vdd, y_vdd in sites["VDD"]:
        neighbours = [x for x, y in sites["VSS"] if abs(abs(y - y_vdd) - BUMP_PITCH_UM) <= 1.0]
        if neighbours:
            pair.append(min((x - x_vdd for x in neighbours), key=abs))
    offsets = sorted(set(round(offset, 3) for offset in pair))
    if len(offsets) != 1 or abs(offsets[0]) >= BUMP_PITCH_UM / 2:
        faults.append(f"VSS columns lie {offsets} um from the VDD columns")

    # The array covers the die: no edge is farther than one pitch from a bump
    x_low, y_low, x_high, y_high = layout["die"]
    every = sites["VDD"] + sites["VSS"]
    margins = (min(x for x, _ in every) - x_low, x_high - max(x for x, _ in every),
               min(y for _, y in every) - y_low, y_high - max(y for _, y in every))
    if max(margins) > BUMP_PITCH_UM:
        faults.append(f"edge margins {', '.join(f'{margin:.1f}' for margin in margins)} um")

    verdict("bump_pitch", not faults,
            f"{len(sites['VDD'])} VDD and {len(sites['VSS'])} VSS bumps, pitch {BUMP_PITCH_UM:.0f} um, "
            f"VSS columns {offsets[0] if len(offsets) == 1 else offsets} um from VDD"
            + (f": {'; '.join(faults[:4])}" if faults else ""))


# ==========================================================================
# Main
# ==========================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bumps", required=True)
    arguments = parser.parse_args()

    if not arguments.netlist:
        verdict("slvt_share", False, "no netlist given")
    for item in arguments.netlist:
        level, _, netlist = item.partition("=")
        try:
            check_flavours(level, netlist)
        except OSError as error:
            verdict(f"slvt_share {level}", False, str(error))
    try:
        layout = read_def(arguments.top_def)
        check_outline(layout, arguments.top_def)
        check_bumps(arguments.bumps, layout)
    except (OSError, tomllib.TOMLDecodeError) as error:
        verdict("outline", False, str(error))

    print(f"targets: {failures} failed" if failures else "targets: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
