#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import shutil
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulate  # noqa: E402


# Copy the design with the synchronous reset of one register taken out
def drop_reset(files, target, work):
    file_name, signal = target.split(":")
    copies = []
    changed = 0
    os.makedirs(work, exist_ok=True)
    for path in files:
        copy = os.path.join(work, os.path.basename(path))
        shutil.copyfile(path, copy)
        if os.path.basename(path) == file_name:
            with open(copy) as text:
                content = text.read()
            pattern = r"if \(core_reset\)(\s*(?:begin\s*)?" + re.escape(signal) + r"\s*<=)"
            content, changed = re.subn(pattern, r"if (1'b0)\1", content, count=1)
            with open(copy, "w") as out:
                out.write(content)
        copies.append(copy)
    return copies if changed == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--design", nargs="+", required=True, help="design and model files")
    parser.add_argument("--sim", required=True, help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--run-ns", type=float, default=4000.0)
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="take out one register's reset and expect the check to fail on it")
    args = parser.parse_args()

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_tb.sv")
    design = args.design
    if args.drop_reset:
        design = drop_reset(args.design, args.drop_reset, os.path.join(args.work, "design"))
        if design is None:
            print(f"reset_x: FAIL unknown_control_outputs unknown: no reset of {args.drop_reset} found to take out")
            return simulate.NOT_RUN
        print(f"reset_x: reset of {args.drop_reset} taken out in a copy")

    worst = 0
    for seed in args.seeds:
        print(f"reset_x: seed {seed}")
        status, result, log = simulate.run(args.sim, design + [bench], "reset_x_tb",
                                           os.path.join(args.work, f"seed{seed}"),
                                           [f"+seed={seed}", f"+run_ns={args.run_ns:g}"], seed)
        if status == simulate.NOT_RUN:
            print(f"reset_x: FAIL unknown_control_outputs unknown: {result}")
            return simulate.NOT_RUN
        count = int(re.search(r"unknown_control_outputs (\d+)", result).group(1))
        worst = max(worst, count)
        if args.drop_reset:
            signal = args.drop_reset.split(":")[1]
            with open(log, errors="replace") as text:
                named = re.search(r"reset_x_tb: " + re.escape(signal) + r" unknown", text.read())
            if status == simulate.FAILED and named:
                print(f"reset_x: PASS the check refused the copy without the reset of {signal}")
                return simulate.PASSED
            print(f"reset_x: FAIL the check did not see {signal} unknown ({result})")
            return simulate.FAILED
        if status == simulate.FAILED:
            break

    if worst:
        print(f"reset_x: FAIL unknown_control_outputs {worst}")
        return simulate.FAILED
    print(f"reset_x: PASS unknown_control_outputs 0 (seeds {' '.join(map(str, args.seeds))})")
    return simulate.PASSED


if __name__ == "__main__":
    sys.exit(main())
