#!/usr/bin/env python3
"""Plants faults in a copy of the testbench, one per plusarg, and checks that each run fails as named."""
import json
import pathlib
import shutil
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[2]
out = root / "build" / "bench_faults"

# file, text in the bench, its faulty form, test run, words of the expected failure
faults = [
    ("tag_rule", "tb/context_model.sv",
     "flips = bypassed ? bypass_flips : raw_flips;",
     'flips = (bypassed && !$test$plusargs("bench_fault=tag_rule")) ? bypass_flips : raw_flips;',
     "ecc", "register 01c reads"),
    ("accept_cycle", "tb/port_agent.sv",
     "if (current.on_time && cycle != current.not_before)",
     'if (current.on_time && cycle != current.not_before + ($test$plusargs("bench_fault=accept_cycle") ? 1 : 0))',
     "ecc", "planned for"),
    ("beat_cycle", "tb/ctx_cache_tb.sv",
     "fill_cycle = release_cycle + 1;",
     'fill_cycle = release_cycle + ($test$plusargs("bench_fault=beat_cycle") ? 2 : 1);',
     "tables", "read beat taken at cycle"),
    ("no_flips", "tb/ctx_cache_tb.sv",
     "macro_backdoor::request++;",
     'if (!$test$plusargs("bench_fault=no_flips")) macro_backdoor::request++;',
     "ecc", "where ERROR is due"),
    ("store_pushed", "tb/ctx_cache_tb.sv",
     "      start = cycle + 4;\n      for (int i = 0; i < 3; i++)\n        planned(0, UPDATE, lines[0]",
     '      if ($test$plusargs("bench_fault=store_pushed")) push_out_of_line_store();\n'
     "      start = cycle + 4;\n      for (int i = 0; i < 3; i++)\n        planned(0, UPDATE, lines[0]",
     "review", "planned for"),
    ("tag_uncorrected", "tb/ctx_cache_tb.sv",
     "void'(tag_check(2, 1'b1, 0));",
     'void\'(tag_check(2, 1\'b1, 0)); if ($test$plusargs("bench_fault=tag_uncorrected")) uncorrected_due++;',
     "ecc", "register 020 reads"),
    ("data_counts", "tb/ctx_cache_tb.sv",
     "      wbinv(0, target, ERROR);\n      void'(data_check(2));",
     '      wbinv(0, target, ERROR);\n      if (!$test$plusargs("bench_fault=data_counts")) void\'(data_check(2));',
     "ecc", "register 020 reads"),
    ("error_log", "tb/ctx_cache_tb.sv",
     "        expect_log(3'd1, target);\n\n      // the clean line is dropped",
     '        expect_log($test$plusargs("bench_fault=error_log") ? 3\'d2 : 3\'d1, target);\n\n      // the clean line is dropped',
     "ecc", "ERRLOG reads"),
    ("data_corrected", "tb/ctx_cache_tb.sv",
     "    expect_register(CORRECTED_COUNT, corrected_due);\n    expect_register(POISON_COUNT",
     '    expect_register(CORRECTED_COUNT, corrected_due + ($test$plusargs("bench_fault=data_corrected") ? 1 : 0));\n'
     "    expect_register(POISON_COUNT",
     "ecc", "register 01c reads"),
    ("poison_count", "tb/ctx_cache_tb.sv",
     "expect_register(POISON_COUNT, 32'd0);",
     'expect_register(POISON_COUNT, $test$plusargs("bench_fault=poison_count") ? 32\'d1 : 32\'d0);',
     "ecc", "register 024 reads"),
    ("miss_used", "tb/ctx_cache_tb.sv",
     "expect_register(STATUS, 32'd15 << 16, 32'h001F_0000);",
     'expect_register(STATUS, ($test$plusargs("bench_fault=miss_used") ? 32\'d14 : 32\'d15) << 16, 32\'h001F_0000);',
     "tables", "register 004 reads"),
    ("at_once", "tb/ctx_cache_tb.sv",
     "> 4 * PCLK_HALF + 0.1)",
     '> ($test$plusargs("bench_fault=at_once") ? 2 : 4) * PCLK_HALF + 0.1)',
     "reset_sweep", "after the core reset"),
    ("write_queue_depth", "tb/axi_host.sv",
     "if (unpaired_data > 2)",
     'if (unpaired_data > ($test$plusargs("bench_fault=write_queue_depth") ? 1 : 2))',
     "axi_errors", "write data beats ahead of their address"),
    ("write_pairing", "tb/axi_host.sv",
     "rank = rank_of(address.id, data);",
     'rank = rank_of(address.id, $test$plusargs("bench_fault=write_pairing") ? ~data : data);',
     "axi_errors", "is no value that id"),
    ("write_order", "tb/axi_host.sv",
     "rank < int'(written_rank[address.id])",
     "rank < int'(written_rank[address.id]) + ($test$plusargs(\"bench_fault=write_order\") ? 1000 : 0)",
     "axi_errors", "older than its last one"),
    ("full_response", "tb/axi_host.sv",
     "if (unpaired_data == 2 || unpaired_addresses == 2)",
     'if ((unpaired_data == 2 || unpaired_addresses == 2) && !$test$plusargs("bench_fault=full_response"))',
     "axi_errors", "while the write queue was full"),
    ("address_streak", "tb/axi_host.sv",
     "address_streak = last_address_accept + 1 == cycle",
     'address_streak = last_address_accept + ($test$plusargs("bench_fault=address_streak") ? 2 : 1) == cycle',
     "axi_errors", "not back to back"),
    ("unpaired_beats", "tb/ctx_cache_tb.sv",
     "if (unpaired_addresses != 0 || unpaired_data != 0)",
     'if (unpaired_addresses != 0 || unpaired_data != ($test$plusargs("bench_fault=unpaired_beats") ? 1 : 0))',
     "flush", "unpaired"),
    ("pair_orders", "tb/ctx_cache_tb.sv",
     "write_pairs_together == 0)",
     'write_pairs_together < ($test$plusargs("bench_fault=pair_orders") ? 100000 : 1))',
     "axi_errors", "write pairs"),
    ("queue_load_sweep", "tb/ctx_cache_tb.sv",
     "if (once == 0 || twice == 0)",
     'if (once == 0 || twice < ($test$plusargs("bench_fault=queue_load_sweep") ? 100 : 1))',
     "review", "queue load sweep"),
    ("queue_load_full", "tb/ctx_cache_tb.sv",
     "if (writes_of(target) != writes)",
     'if (writes_of(target) != writes + ($test$plusargs("bench_fault=queue_load_full") ? 1 : 0))',
     "review", "while the write queue was full"),
]


def main():
    design = json.loads((root / "design.json").read_text())
    shutil.rmtree(out, ignore_errors=True)
    (out / "tb").mkdir(parents=True)
    for path in (root / "tb").rglob("*"):
        if path.is_file():
            copy = out / path.relative_to(root)
            copy.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, copy)

    for name, file, text, faulty, _, _ in faults:
        copy = out / file
        source = copy.read_text()
        if source.count(text) != 1:
            print(f"FAIL {name}: the text to change is not once in {file}")
            return 1
        copy.write_text(source.replace(text, faulty))

    sources = [str(root / f) for f in design["files"]]
    sources += [str(out / f) for f in design["bench"]["files"]]
    build = subprocess.run(
        ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--cc", "--main", "--exe", "--top-module", design["bench"]["top"], "--prefix", "Vbench", "-o", "bench",
         "--Mdir", str(out / "obj"), "--output-split-cfuncs", "1000", *sources],
        capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-2000:], build.stderr[-2000:])
        print("FAIL bench_faults: verilator")
        return 1
    # the large evaluation file is built without optimization, which is far quicker here
    make = subprocess.run(["make", "-s", "-C", str(out / "obj"), "-f", "Vbench.mk", "-j", "3",
                           "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"], capture_output=True, text=True)
    if make.returncode != 0:
        print(make.stderr[-2000:])
        print("FAIL bench_faults: compile")
        return 1

    failed = 0
    for name, _, _, _, test, says in faults:
        run = subprocess.run([str(out / "obj" / "bench"), f"+test={test}", f"+bench_fault={name}", "+period_ns=1.12"],
                             cwd=root, capture_output=True, text=True, timeout=600)
        (out / f"{name}.log").write_text(run.stdout + run.stderr)
        lines = [line for line in run.stdout.splitlines() if line.startswith("BENCH FAIL")]
        if lines and says in lines[0]:
            print(f"PASS {name}: {lines[0]}")
        else:
            print(f"FAIL {name}: {lines[0] if lines else 'the run passed'}")
            failed += 1

    # the unchanged cases pass on the same build
    tests = sorted({fault[4] for fault in faults})
    for test in tests:
        run = subprocess.run([str(out / "obj" / "bench"), f"+test={test}", "+period_ns=1.12"],
                             cwd=root, capture_output=True, text=True, timeout=600)
        (out / f"clean_{test}.log").write_text(run.stdout + run.stderr)
        if "BENCH PASS" not in run.stdout or "BENCH FAIL" in run.stdout:
            print(f"FAIL clean {test}: the run without a fault did not pass")
            failed += 1
        else:
            print(f"PASS clean {test}")
    print(f"{len(faults) + len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
