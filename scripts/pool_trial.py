#!/usr/bin/env python3
"""Runs the workload with the waiting pool at other sizes, on a copy of the RTL, and prints the packet rate."""
import json
import pathlib
import re
import shutil
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[1]
sizes = [int(size) for size in sys.argv[1:]] or [24, 32]
design = json.loads((root / "design.json").read_text())

for size in sizes:
    out = root / "build" / "pool_trial" / str(size)
    shutil.rmtree(out, ignore_errors=True)
    (out / "rtl").mkdir(parents=True)
    sources = []
    for file in design["files"]:
        copy = out / file
        text = (root / file).read_text()
        if file.endswith("miss_table.sv"):
            text, count = re.subn(r"localparam int POOL = \d+;", f"localparam int POOL = {size};", text)
            if count != 1:
                sys.exit("pool_trial: POOL not found in miss_table.sv")
        copy.write_text(text)
        sources.append(str(copy))
    sources += [str(root / file) for file in design["bench"]["files"]]

    subprocess.run(["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--cc", "--main", "--exe", "--top-module", design["bench"]["top"], "--prefix", "Vbench",
                    "-o", "bench", "--Mdir", str(out / "obj"), "--output-split-cfuncs", "1000", *sources],
                   check=True, capture_output=True)
    # the large evaluation file is built without optimization, which is far quicker here
    subprocess.run(["make", "-s", "-C", str(out / "obj"), "-f", "Vbench.mk", "-j", "3",
                    "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"], check=True, capture_output=True)
    run = subprocess.run([str(out / "obj" / "bench"), "+test=workload", "+period_ns=1.12"],
                         cwd=root, capture_output=True, text=True, timeout=600)
    (out / "workload.log").write_text(run.stdout)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", run.stdout, re.M))
    verdict = "BENCH PASS" if "BENCH PASS" in run.stdout and "BENCH FAIL" not in run.stdout else "BENCH FAIL"
    print(f"pool {size}: packet_rate_per_kcycle {figures.get('packet_rate_per_kcycle', 'none')}, "
          f"access_rate_per_kcycle {figures.get('access_rate_per_kcycle', 'none')}, {verdict}")
