#!/usr/bin/env python3
"""Short excerpts of a sign-off run and the flow's reports, for a run record.

usage: excerpts.py SIGNOFF_DIR FLOW_BUILD RUN_NAME > runs/RUN_NAME-reports.txt
"""
import json
import re
import sys
from pathlib import Path

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_GROUP = re.compile(r"^Path Group: (.+)")
PATH_SLACK = re.compile(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"excerpts: {message}", file=sys.stderr)
    sys.exit(1)


def paths(report):
    found = []
    start = end = group = None
    for line in report.read_text().splitlines():
        if match := PATH_START.match(line):
            start = match.group(1)
        elif match := PATH_END.match(line):
            end = match.group(1)
        elif match := PATH_GROUP.match(line):
            group = match.group(1)
        elif match := PATH_SLACK.match(line):
            if start is None or end is None:
                fail(f"{report}: a slack line without its path")
            found.append((float(match.group(1)), group, start, end))
            start = end = group = None
    return sorted(found)


def worst_paths(signoff, out):
    timing = signoff / "timing"
    if not timing.is_dir():
        fail(f"{timing} is missing")
    out.append("Worst paths by mode and corner (slack in ns, from the sign-off run's reports)")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    fail(f"{report} is missing")
                found = paths(report)
                if not found:
                    fail(f"{report} has no path")
                out.append(f"  {mode} {corner} {check}")
                for slack, group, start, end in found[:3]:
                    out.append(f"    {slack:8.4f}  {group:12s} {start} -> {end}")
    out.append("")


def checks(signoff, out):
    report = json.loads((signoff / "report.json").read_text())
    out.append(f"Verdict: {report['verdict']}")
    if report.get("not_run"):
        out.append(f"Not run: {', '.join(report['not_run'])}")
    out.append("")
    out.append("Checks (status, then each item that did not pass)")
    for name, check in report["checks"].items():
        out.append(f"  {name:12s} {check['status']}")
        for item in check.get("items", []):
            if item["status"] != "pass":
                out.append(f"    {item['name']}: {item['status']}: {item.get('text', '')[:240]}")
    out.append("")
    out.append("Figures")
    for name, value in report["figures"].items():
        if isinstance(value, float):
            value = f"{value:.4f}"
        out.append(f"  {name} = {value}")
    out.append("")


def congestion(build, out):
    log = build / "logs" / "5_1_grt.log"
    if not log.is_file():
        fail(f"{log} is missing")
    text = log.read_text()
    start = text.rfind("Final congestion report:")
    if start < 0:
        fail(f"{log} has no congestion report")
    table = [line for line in text[start:].splitlines()[1:16] if re.match(r"^(Layer|M\d|Total)\s", line)]
    if not any(line.startswith("Total") for line in table):
        fail(f"{log}: the congestion table has no total")
    out.append("Global route, last congestion report of the global-route stage's log")
    out.extend("  " + line for line in table)
    out.append("")


def main():
    if len(sys.argv) != 4:
        fail("usage: excerpts.py SIGNOFF_DIR FLOW_BUILD RUN_NAME")
    signoff, build, run = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    out = [f"Excerpts of run {run}, written by scripts/excerpts.py from its sign-off run and flow reports.", ""]
    checks(signoff, out)
    worst_paths(signoff, out)
    congestion(build, out)
    print("\n".join(out))


if __name__ == "__main__":
    main()
