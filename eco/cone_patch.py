#!/usr/bin/env python3
# ==========================================================================
# cone_patch.py   changed register cones for a functional ECO
# ==========================================================================

import argparse
import fnmatch
import gzip
import random
import re
import sys

PATTERNS = 1024
MASK = (1 << PATTERNS) - 1
CANDIDATES = 64

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\$\[\].]+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def bare(name):
    return name[1:] if name.startswith("\\") else name


# ==========================================================================
# Cell functions
# ==========================================================================
def read_liberty(paths):
    cells = {}
    header = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        matches = list(header.finditer(text))
        for index, match in enumerate(matches):
            end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
            body = text[match.end():end]
            sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[(:]", body) is not None
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                if direction is None:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                    outputs[pin.group(1)] = function.group(1) if function else None
                else:
                    inputs.append(pin.group(1))
            cells[match.group(1)] = (sequential, outputs, inputs)
    return cells


# Liberty's ! * + become Python's bitwise operators on unbounded integers,
# and the result is masked to the pattern width.
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    return compile(f"({expression}) & MASK", text, "eval")


# ==========================================================================
# Netlists
# ==========================================================================
class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        start = text.index("module ")
        body = text[text.index(";", start) + 1:text.index("endmodule")]
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            name = bare(name)
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        self.cells = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            if master not in library:
                sys.exit(f"cone_patch: {path}: no Liberty cell {master} for {bare(name)}")
            self.cells[bare(name)] = (master, {pin: bare(net) for pin, net in CONNECTION.findall(pins)})
        self.aliases = {bare(left): bare(right) for left, right in ASSIGN.findall(body)}
        self.library = library
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in library[master][1]:
                    self.driver[net] = (name, pin)
        self.values = {}

    def source(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_register(self, name):
        return self.library[self.cells[name][0]][0]

    # Parallel random values, with register outputs and inputs as leaves
    def value(self, net, leaves):
        stack = [self.source(net)]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net in ("1'b0", "1'b1"):
                self.values[net] = MASK if net.endswith("1") else 0
                stack.pop()
                continue
            if net not in self.driver:
                self.values[net] = leaves(("port", net))
                stack.pop()
                continue
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            sequential, outputs, _ = self.library[master]
            if sequential or outputs[pin] is None:
                self.values[net] = leaves(("pin", name, pin))
                stack.pop()
                continue
            missing = [self.source(n) for p, n in pins.items() if p not in outputs and self.source(n) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {p: self.values[self.source(n)] for p, n in pins.items() if p not in outputs}
            self.values[net] = eval(FUNCTIONS[outputs[pin]], {"MASK": MASK}, {"v": v})
            stack.pop()
        return self.values[self.source(net)]

    # Register and clock gate inputs, without clock and scan pins
    def sinks(self):
        result = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_register(name):
                continue
            for pin, net in pins.items():
                if pin not in self.library[master][1] and pin not in ("CLK", "SE", "SI"):
                    result[(name, pin)] = net
        return result


FUNCTIONS = {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist of the routed start database")
    parser.add_argument("patched", help="netlist synthesized from the patched RTL")
    parser.add_argument("out", help="Tcl file of the cones to copy")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--expect", type=int, help="number of changed register inputs required")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs that the layout added, such as scan outputs")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    for sequential, outputs, _ in library.values():
        for function in outputs.values():
            if function is not None and function not in FUNCTIONS:
                FUNCTIONS[function] = compile_function(function)
    layout = Netlist(args.layout, library)
    patched = Netlist(args.patched, library)

    # Both netlists read the same random value at each register output and
    # input port. Scan ports exist in the layout only.
    generator = random.Random(args.seed)
    leaf_values = {}

    def leaves(key):
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(PATTERNS)
        return leaf_values[key]

    layout_registers = {n for n in layout.cells if layout.is_register(n)}
    patched_registers = {n for n in patched.cells if patched.is_register(n)}
    missing = sorted(patched_registers - layout_registers)
    if missing:
        sys.exit(f"cone_patch: registers missing from the layout: {missing[:5]}")

    # Register inputs whose function changed
    layout_sinks = layout.sinks()
    patched_sinks = patched.sinks()
    changed = []
    for sink, net in sorted(patched_sinks.items()):
        if sink not in layout_sinks:
            sys.exit(f"cone_patch: {sink[0]}/{sink[1]} is missing from the layout")
        if patched.value(net, leaves) != layout.value(layout_sinks[sink], leaves):
            changed.append(sink)
    outputs = [p for p, d in patched.ports.items()
               if d == "output" and not any(fnmatch.fnmatchcase(p, pattern) for pattern in args.inserted)]
    for port in outputs:
        if patched.value(port, leaves) != layout.value(port, leaves):
            sys.exit(f"cone_patch: output {port} changed, which this ECO does not handle")
    if not changed:
        sys.exit("cone_patch: no register input changed")
    if args.expect is not None and len(changed) != args.expect:
        sys.exit(f"cone_patch: {len(changed)} register inputs changed, {args.expect} expected: {changed}")

    # Layout nets by value. A value that is nearly constant over the
    # patterns is never matched, since many functions share it.
    by_value = {}
    for net in list(layout.driver) + [p for p, d in layout.ports.items() if d == "input"]:
        name = layout.driver.get(net, (None,))[0]
        if name is not None and layout.cells[name][0].startswith(("TIE",)):
            continue
        if net.startswith("clknet") or net == "clk":
            continue
        value = layout.value(net, leaves)
        ones = bin(value).count("1")
        if min(ones, PATTERNS - ones) < PATTERNS // 16:
            continue
        by_value.setdefault(value, []).append(net)

    # New cone of each changed input, down to nets the layout already has
    gates = []

    def source_of(net):
        net = patched.source(net)
        value = patched.value(net, leaves)
        if value in by_value:
            return "nets {" + " ".join("{" + n + "}" for n in by_value[value][:CANDIDATES]) + "}"
        if net in ("1'b0", "1'b1"):
            return f"const {net[-1]}"
        if net not in patched.driver:
            return "nets {{" + net + "}}"
        name, pin = patched.driver[net]
        master, pins = patched.cells[name]
        if master.startswith("TIE"):
            return f"const {1 if master.startswith('TIEHI') else 0}"
        if patched.is_register(name):
            sys.exit(f"cone_patch: {name}/{pin} has no net of the same value in the layout")
        if name not in [g[0] for g in gates]:
            inputs = [(p, source_of(n)) for p, n in sorted(pins.items()) if p not in library[master][1]]
            gates.append((name, master, pin, inputs))
        return "gate {" + name + "}"

    sinks = [(name, pin, source_of(patched_sinks[(name, pin)])) for name, pin in changed]

    lines = [
        "# Generated by eco/cone_patch.py from the routed start netlist and the",
        "# netlist of the patched RTL. Do not edit by hand.",
        "set cone_sinks {",
    ]
    lines += [f"    {{{{{name}}} {pin} {{{source}}}}}" for name, pin, source in sinks]
    lines += ["}", "set cone_gates {"]
    for name, master, pin, inputs in gates:
        pins = " ".join(f"{{{p} {{{s}}}}}" for p, s in inputs)
        lines.append(f"    {{{{{name}}} {master} {pin} {{{pins}}}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cone_patch: {len(changed)} register inputs changed, {len(gates)} gates to copy")
    for name, pin, source in sinks:
        print(f"  {name}/{pin} from {source[:100]}")
    for name, master, pin, inputs in gates:
        print(f"  gate {name} {master}: " + ", ".join(f"{p} from {s[:60]}" for p, s in inputs))


if __name__ == "__main__":
    main()
