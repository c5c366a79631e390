#!/usr/bin/env python3
# ==========================================================================
# liberty_delta.py   largest change between two timing views
# ==========================================================================

import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


TOKEN = re.compile(r'\bpin\s*\(\s*"?(?P<pin>[^")]+)"?\s*\)'
                   r"|\b(?P<kind>cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\b"
                   r"|\bvalues\s*\((?P<values>[^;]*)\)\s*;"
                   r"|\b(?P<scalar>capacitance|max_capacitance|max_transition)\s*:\s*(?P<number>[^;]+);")


def groups(path):
    result = []
    pin = ""
    kind = ""
    for match in TOKEN.finditer(open(path).read()):
        if match.group("pin"):
            pin = match.group("pin")
        elif match.group("kind"):
            kind = match.group("kind")
        elif match.group("values") is not None:
            result.append((pin, kind, [float(n) for n in NUMBER.findall(match.group("values"))]))
        else:
            result.append((pin, match.group("scalar"), [float(n) for n in NUMBER.findall(match.group("number"))]))
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_delta.py BEFORE.lib AFTER.lib")
    before = groups(sys.argv[1])
    after = groups(sys.argv[2])
    if len(before) != len(after):
        sys.exit(f"liberty_delta: {len(before)} value groups against {len(after)}, the views differ in structure")
    worst = {}
    reindexed = 0
    for (pin, kind, old), (new_pin, new_kind, new) in zip(before, after):
        if (pin, kind) != (new_pin, new_kind):
            sys.exit(f"liberty_delta: group {pin} {kind} does not pair with {new_pin} {new_kind}")
        # A table whose index points moved is not compared point by point.
        if len(old) != len(new):
            reindexed += 1
            continue
        for a, b in zip(old, new):
            delta = b - a
            if abs(delta) > abs(worst.get(kind, (0.0, "", 0.0))[0]):
                worst[kind] = (delta, pin, a)
    print(f"liberty_delta: {len(before)} value groups paired, {reindexed} with other index points not compared")
    for kind, (delta, pin, value) in sorted(worst.items()):
        print(f"  {kind:16s} largest change {delta:+.3f} at {pin} (from {value:.3f})")


if __name__ == "__main__":
    main()
