#!/usr/bin/env python3
# ============================================================================
# gate_cells.py   Run-time cell models for gate-level simulation
# ============================================================================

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
]
THRESHOLDS = ["R", "L", "SL"]

# The kit models only the RVT cells. The LVT and SLVT cells have the same
# function, so their models are the RVT text under the other suffix.
CELL_SUFFIX = re.compile(r"_ASAP7_75t_R\b")

# A flip-flop or latch output gets 10 ps. Without it the cells have no delay,
# and a flop behind more clock buffers than its neighbour would take the
# neighbour's new value at the same edge.
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", type=pathlib.Path)
    parser.add_argument("out_dir", type=pathlib.Path)
    args = parser.parse_args()

    args.out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for name in MODEL_FILES:
        source = args.model_dir / name
        if not source.is_file():
            sys.exit(f"gate_cells: {source} not found")
        text = source.read_text()
        delayed, count = STORAGE_OUTPUT.subn(r"\1buf #(0.01) (\2, \3);", text)
        if name.startswith("asap7sc7p5t_SEQ") and count == 0:
            sys.exit(f"gate_cells: no flip-flop output found in {source}")
        for threshold in THRESHOLDS:
            target = args.out_dir / name.replace("_RVT_", f"_{threshold}VT_")
            target.write_text(CELL_SUFFIX.sub(f"_ASAP7_75t_{threshold}", delayed))
            written.append(target)

    file_list = args.out_dir / "cells.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"gate_cells: {len(written)} model files in {args.out_dir}")


if __name__ == "__main__":
    main()
