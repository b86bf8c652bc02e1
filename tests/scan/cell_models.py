#!/usr/bin/env python3
"""Cell models of the kit under the RVT, LVT and SLVT names, for gate-level runs."""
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
SUFFIXES = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flop-delay", default="0.02", help="ns, on every flop and latch output")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    parts = []
    delayed = 0
    for name in MODEL_FILES:
        path = kit / name
        if not path.is_file():
            sys.exit(f"cell_models: missing {path}")
        text = path.read_text()

        # A clock that passes a clock gate or tree buffers arrives a few delta
        # cycles late in a zero-delay run. Flop and latch outputs are delayed
        # so that no flop can take its neighbour's new value at the same edge.
        if "SEQ" in name:
            text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                  rf"\1buf #({args.flop_delay}) (\2, \3);", text, flags=re.M)
            delayed += count

        # the kit has RVT models only
        for suffix in SUFFIXES:
            parts.append(f"// {name}, {suffix} names\n")
            parts.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ")
                         .replace("_ASAP7_75t_R;", f"_ASAP7_75t_{suffix};")
                         .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{suffix}("))
            parts.append("\n")
    if delayed == 0:
        sys.exit("cell_models: no flop output found to delay")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(parts))
    modules = len(re.findall(r"^module ", "".join(parts), flags=re.M))
    print(f"cell_models: {modules} modules, {delayed} flop and latch outputs delayed, {out}")


if __name__ == "__main__":
    main()
