#!/usr/bin/env python3
# ============================================================================
# bench.py  Builds the testbench in Verilator and runs it
# ============================================================================
"""Usage, from the repository root:

    python3 tb/bench.py                  build, then every run of design.json
    python3 tb/bench.py +test=registers  build, then the runs given
    python3 tb/bench.py --no-build ...   reuse the last build
    python3 tb/bench.py --build-only     build alone
    python3 tb/bench.py --rtl=DIR ...    build from a modified copy of rtl/ in DIR

Logs go to build/tb/run.NAME.log. The kit's cell and SRAM models are read
from $PDK_ROOT in place.
"""

import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
JOBS = 3

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

design = json.loads((ROOT / "design.json").read_text())
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
          kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
          kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
          kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
rtl = sorted(path for pattern in design["files"] for path in ROOT.glob(pattern))
bench = [ROOT / name for name in design["bench"]["files"]]
period = design["clocks"][0]["period_ns"]


def build(rtl):
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(JOBS),
               "--top-module", design["bench"]["top"], "--Mdir", str(BUILD / "obj"), "-o", "bench",
               *map(str, models + rtl + bench)]
    start = time.monotonic()
    with open(BUILD / "build.log", "w") as log:
        done = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                              env=dict(os.environ, MAKEFLAGS=f"-j{JOBS}"))
    if done.returncode:
        sys.exit(f"build failed, see {BUILD / 'build.log'}")
    print(f"built in {time.monotonic() - start:.0f} s")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run(plusargs):
    words = plusargs.split()
    name = ",".join(word[1:] for word in words if not word.startswith("+verilator"))
    safe = re.sub(r"[^\w.,=+-]", "_", name)
    log = BUILD / f"run.{safe}.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        subprocess.run([str(BUILD / "obj" / "bench"), *words, f"+period_ns={period:g}"],
                       cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text and "%Error" not in text
    cpu = re.search(r"Verilator: cpu ([\d.]+) s", text)
    first = next((line for line in lines if line.startswith(("ERROR", "  ", "%"))), "")
    return name, passed, float(cpu[1]) if cpu else seconds, first


def main(arguments):
    other = [Path(word.split("=", 1)[1]).resolve() for word in arguments if word.startswith("--rtl=")]
    sources = sorted(other[0].glob("*.sv")) if other else rtl
    if "--no-build" not in arguments:
        build(sources)
    if "--build-only" in arguments:
        return 0
    asked = [word for word in arguments if word.startswith("+")]
    runs = asked or design["bench"]["plusargs"]
    with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
        results = list(pool.map(run, runs))
    total = 0.0
    for name, passed, seconds, first in results:
        total += seconds
        print(f"{'PASS' if passed else 'FAIL'}  {seconds:6.1f} s  {name}  {'' if passed else first[:150]}")
    print(f"{sum(passed for _, passed, _, _ in results)} passed, {sum(not passed for _, passed, _, _ in results)} failed, "
          f"{total:.1f} s of simulation")
    return 0 if all(passed for _, passed, _, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
