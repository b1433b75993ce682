#!/usr/bin/env python3
# ============================================================================
# long_workload.py : stimulus and expected results of a frame
# ============================================================================
import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fit_arith
import gen_cases as gc

FRAME_PIXELS = 256 * 256


# Pixels are drawn as for the workload case, so that every fit runs to the
# six-pass limit, the most passes at the reset value of ITER_LIMIT.
def sampler(rng):
    return gc.synth_pixel(rng, rng.uniform(100, 400), gc.log_uniform(rng, 150, 1500),
                          rng.uniform(0.2, 2.0), rng.randint(0, 6))


def accept(pixel):
    result = gc.fit(pixel)
    return result["iters"] == gc.ITER_LIMIT and result["status"] == fit_arith.STATUS_LIMIT


def main():
    parser = argparse.ArgumentParser(description="Writes a frame of workload pixels and its expected results.")
    parser.add_argument("--pixels", type=int, default=FRAME_PIXELS)
    parser.add_argument("--seed", type=int, default=2001)
    parser.add_argument("--out", required=True, help="path prefix of the .stim and .exp files")
    args = parser.parse_args()
    if not 1 <= args.pixels <= FRAME_PIXELS:
        parser.error(f"--pixels must be 1 to {FRAME_PIXELS}")

    # Frame
    rng = random.Random(args.seed)
    case = gc.Case("frame", f"{args.pixels} workload pixels with indices from 0, seed {args.seed}, no gaps")
    case.irf()
    case.pixels(0, gc.draw(rng, args.pixels, sampler, accept))
    case.finish()

    # Files
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    gc.write_stim(case, args.out + ".stim")
    gc.write_exp(case, args.out + ".exp")
    summary = gc.case_summary(case)
    print(f"frame: {summary['pixels']} pixels, {summary['beats']} beats, passes {dict(summary['passes'])}")


if __name__ == "__main__":
    main()
