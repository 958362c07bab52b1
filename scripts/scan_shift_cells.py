#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", re.S | re.M)
PRIMITIVE = re.compile(r"^`ifdef\s+(\w+)\s*\n`else\s*\n`define.*?^`endif\s*$", re.S | re.M)

# The kit's flops and latches have no clock-to-output delay. Behind a
# zero-delay clock tree a flop can then take its neighbour's new value in
# the same time step, so every storage output is given 10 ps.
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def used_masters(netlists):
    masters = set()
    for netlist in netlists:
        for line in netlist.read_text().splitlines():
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                masters.add(match.group(1))
    return masters


def kit_models(model_dir):
    modules = {}
    primitives = {}
    for name in MODEL_FILES:
        path = model_dir / name
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)
    return modules, primitives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    modules, primitives = kit_models(args.models)
    if not modules or not primitives:
        sys.exit(f"no cell models read from {args.models}")

    cells = sorted(master for master in used_masters(args.netlists) if CELL_NAME.match(master))
    if not cells:
        sys.exit("no ASAP7 cells found in " + " ".join(map(str, args.netlists)))

    # The kit models only its RVT cells. An LVT or SLVT cell has the same
    # function, so it gets a copy of the RVT model under its own name.
    missing = []
    text = ["`timescale 1ns/10ps", ""]
    text.extend(primitives[name] + "\n" for name in sorted(primitives))
    for cell in cells:
        base = CELL_NAME.match(cell).group(1)
        model = modules.get(f"{base}_ASAP7_75t_R")
        if model is None:
            missing.append(cell)
            continue
        model = model.replace(f"module {base}_ASAP7_75t_R", f"module {cell}", 1)
        model, delayed = STORAGE_OUTPUT.subn(r"\1buf #(0.01) (\2, \3);", model)
        if "altos_dff" in model and not delayed:
            sys.exit(f"no storage output found in the model of {cell}")
        text.extend(["`celldefine", model, "`endcelldefine", ""])
    if missing:
        sys.exit("no kit model for " + " ".join(missing))

    args.out.write_text("\n".join(text))
    print(f"{args.out}: {len(cells)} cells")


if __name__ == "__main__":
    main()
