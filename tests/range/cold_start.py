#!/usr/bin/env python3
# ============================================================================
# cold_start.py  Cold-start convergence over many channel seeds
# ============================================================================
#
# Runs the reference model from reset coefficients on the channel of the
# operating-range sweep (N = 21, 1 LSB of noise, 20,000 cycles, bits counted
# from cycle 10,000) at each crosstalk level, over many seeds, and counts the
# seeds that converged: no bit error in the counted window and dm_sync set
# from some cycle to the end. The sync column gives the largest share of the
# counted pairs with dm_sync set among the seeds that failed.

import argparse
import csv
import os
import sys
import time
from multiprocessing import Pool

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import operating_range  # noqa: E402

CROSSTALK = (0.10, 0.11, 0.12, 0.13, 0.14, 0.15)
FIRST_SEED = 40


def converged(record):
    return record["errors"] == 0 and record["lock"] is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(operating_range.ROOT,
                                                      "build", "cold_start"))
    parser.add_argument("--seeds", type=int, default=64)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    seeds = range(FIRST_SEED, FIRST_SEED + args.seeds)
    work = [("crosstalk", x, "cold", s) for x in CROSSTALK for s in seeds]
    began = time.time()
    with Pool(args.jobs) as pool:
        records = list(pool.imap(operating_range.run, work, chunksize=1))
    if len(records) != len(work):
        sys.exit(f"{len(records)} results of {len(work)} runs")

    fields = []
    for r in records:
        fields.extend(k for k in r if k not in fields)
    with open(os.path.join(args.out, "cold_start.csv"), "w", newline="") as f:
        writer = csv.DictWriter(f, fields)
        writer.writeheader()
        writer.writerows(records)

    lines = [f"{'crosstalk':>9s} {'converged':>10s} {'lock cycle':>11s} "
             f"{'failed: errors of bits':>24s} {'sync':>5s}  failed seeds"]
    every = None
    whole = True
    for x in CROSSTALK:
        group = [r for r in records if r["value"] == x]
        good = [r for r in group if converged(r)]
        bad = [r for r in group if not converged(r)]
        locks = [r["lock"] for r in good]
        lock = f"{min(locks)}-{max(locks)}" if locks else "none"
        if bad:
            errors = [r["errors"] for r in bad]
            failed = f"{min(errors)}-{max(errors)} of {bad[0]['bits']}"
            sync = f"{max(r['sync_share'] for r in bad):5.3f}"
        else:
            failed, sync = "none", "-"
        seeds_failed = " ".join(str(r["seed"]) for r in bad)
        lines.append(f"{x:9.2f} {len(good):4d} of {len(group):<3d} {lock:>11s} "
                     f"{failed:>24s} {sync:>5s}  {seeds_failed}")
        whole = whole and len(good) == len(group)
        if whole:
            every = x
    lines.append(f"largest crosstalk with every seed converged: "
                 f"{'none' if every is None else f'{every:.2f}'}")
    lines.append(f"{len(records)} runs, seeds {seeds.start} to {seeds.stop - 1}, "
                 f"{time.time() - began:.0f} s on {args.jobs} workers")
    with open(os.path.join(args.out, "cold_start.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
