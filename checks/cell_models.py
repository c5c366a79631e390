#!/usr/bin/env python3
# ==========================================================================
# cell_models.py   kit cell models for every threshold flavour
# ==========================================================================

import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cell_models.py STDCELL_DIR OUT.v CLOCK_TO_OUTPUT_NS")
    source_dir, target, delay = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]

    # Kit models, RVT only
    primitives = {}
    modules = []
    for group in GROUPS:
        files = sorted(source_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(files) != 1:
            sys.exit(f"cell_models: expected one {group} RVT model in {source_dir}, found {len(files)}")
        text = files[0].read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive\s.*?^endprimitive", "", text, flags=re.S | re.M)
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    if not modules or "altos_dff" not in primitives:
        sys.exit(f"cell_models: no cell models read from {source_dir}")

    # Every flop output changes a little after its clock edge, so that a
    # flop behind more clock buffers than its driver still samples the old
    # value in a simulation without delays.
    flop_output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
    delayed = [flop_output.sub(rf"\1buf #({delay}) (\2, \3);", module) for module in modules]
    if sum(1 for module in delayed if f"#({delay})" in module) < 10:
        sys.exit("cell_models: flop outputs not found in the sequential models")

    # Copies under each flavour's names, with empty physical cells
    lines = ["`timescale 1ns/1ps", ""]
    lines += primitives.values()
    for flavour in FLAVOURS:
        for module in delayed:
            lines.append(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        for cell in PHYSICAL:
            lines.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule")
    target.write_text("\n\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
