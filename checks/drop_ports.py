#!/usr/bin/env python3
# ==========================================================================
# drop_ports.py   copy of a netlist without some top ports
# ==========================================================================

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST TOP OUT PORT..")
    source, top, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()

    # Module header of the top
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    body_end = text.find("endmodule", header.end())

    # Each port leaves the list, and its declaration becomes a wire
    body = text[header.end():body_end]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {top} has no port {port}")
        names.remove(port)
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output of {top}")

    header_text = f"module {top} (" + ",\n    ".join(names) + ");"
    with open(target, "w") as handle:
        handle.write(text[:header.start()] + header_text + body + text[body_end:])


if __name__ == "__main__":
    main()
