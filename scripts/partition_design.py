#!/usr/bin/env python3
"""Write designs/beam_partition.json from design.json."""

import argparse
import json
import sys

PARTITION = "beam_partition"

# The partition's design bench is a suite of the top's bench, which tests the partitions where they stand, and the
# partition's own bench, whose runs are named partition_*.
SUITE = "beam_partition_suite_tb"
PARTITION_BENCH_FILES = ["tb/beam_partition_tb.sv", "tb/beam_partition_suite_tb.sv"]
PARTITION_RUNS = ["+test=partition_resets"]


def partition_design(top):
    files = top["files"]
    cut = files.index(f"rtl/{PARTITION}.sv") + 1
    bench = dict(top["bench"])
    bench["top"] = SUITE
    bench["files"] = files[cut:] + top["bench"]["files"] + PARTITION_BENCH_FILES
    bench["plusargs"] = top["bench"]["plusargs"] + PARTITION_RUNS
    bench["instance"] = "top.dut.u_beam0"
    return {
        "top": PARTITION,
        "files": files[:cut],
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 10, "target_ns": 10}],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": bench,
        "spec": top["spec"],
        "model": top["model"],
        "macros": [name for name in top["macros"] if name != PARTITION],
        "platform": top["platform"],
        "flow": {"config": f"flow/{PARTITION}/setup.tcl", "sdc": [f"constraints/{PARTITION}.func.sdc"]},
        "goal": {"figure": "macro_area_um2", "claimed": None},
        "lineage": top["lineage"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if the committed file is stale")
    arguments = parser.parse_args()

    with open("design.json") as handle:
        top = json.load(handle)
    text = json.dumps(partition_design(top), indent=2) + "\n"
    target = f"designs/{PARTITION}.json"

    if arguments.check:
        with open(target) as handle:
            if handle.read() != text:
                print(f"{target} is stale: run scripts/partition_design.py", file=sys.stderr)
                return 1
        return 0

    with open(target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
