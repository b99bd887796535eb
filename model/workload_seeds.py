#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# workload_seeds.py  workload cases over a range of seeds
# ----------------------------------------------------------------------------
"""Writes OUT/SEED/tests/cases/workload.hex for each seed, so that the
testbench can run the workload case from OUT/SEED."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", type=int, default=2000)
    parser.add_argument("--count", type=int, default=24)
    parser.add_argument("--turns", choices=("spread", "consecutive"), default="spread")
    args = parser.parse_args()
    gen_cases.DEEP_TURNS = args.turns
    for seed in range(args.first, args.first + args.count):
        program = gen_cases.Program("workload", seed)
        gen_cases.case_workload(program)
        program.counters(range(gen_cases.SLICES))
        folder = os.path.join(args.out, str(seed), "tests", "cases")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "workload.hex"), "w") as handle:
            handle.write(program.text())


if __name__ == "__main__":
    main()
