#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
KIT_FLAVOURS = ("LVT", "SLVT")
PROJECT_MODELS = ("fakeram_256x128.v", "fakeram7_256x34.v", "ICGx1_ASAP7_75t_L.v")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}


class Failure(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"no chain report {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or not re.match(r"^chain\s+length\s+end\s+first\s+->\s+last$", lines[0].strip()):
        raise Failure(f"{path}: no header line 'chain  length  end  first -> last'")
    lengths = {}
    for line in lines[1:]:
        match = re.match(r"^\s*(\d+)\s+(\d+)\s+(-|inverter)\s+(\S+)\s+->\s+(\S+)\s*$", line)
        if not match:
            raise Failure(f"{path}: cannot read line '{line}'")
        chain, length, end = int(match.group(1)), int(match.group(2)), match.group(3)
        if chain in lengths:
            raise Failure(f"{path}: chain {chain} is listed twice")
        if length < 1:
            raise Failure(f"{path}: chain {chain} has length {length}")
        if (end == "inverter") != (length % 2 == 1):
            raise Failure(f"{path}: chain {chain} of length {length} has end '{end}'")
        lengths[chain] = length
    if sorted(lengths) != list(range(CHAINS)):
        raise Failure(f"{path}: lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    return lengths


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-10:]
        raise Failure(f"{command[0]} failed with status {result.returncode}, see {log}:\n" + "".join(tail))


# the kit's cells at the slow corner; ICGs carry a statetable that read_liberty skips, so the project's
# own ICG model is used instead
def cell_models(work, timeout):
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    commands = []
    for flavour in KIT_FLAVOURS:
        for group in KIT_GROUPS:
            found = glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise Failure(f"{len(found)} {group} libraries for {flavour} at SS in {kit}, expected one")
            commands.append(f"read_liberty -overwrite -ignore_miss_func {found[0]}")
    models = os.path.join(work, "cells.v")
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), "-p", "; ".join(commands)],
        os.path.join(work, "cells.out"), timeout)
    with open(os.path.join(work, "cells.log")) as handle:
        skipped = set(re.findall(r"Ignoring cell (\S+) with missing function", handle.read()))
    return models, skipped


# pinless instances (taps, fillers) get empty modules, and any other cell without a model fails the run
def stub_models(instances, known, skipped, work):
    connected = set(instance["cell"] for instance in instances if instance["pins"])
    pinless = set(instance["cell"] for instance in instances if not instance["pins"])
    missing = sorted(connected - known)
    if missing:
        reasons = ", ".join(f"{cell}{' (skipped by read_liberty)' if cell in skipped else ''}" for cell in missing)
        raise Failure(f"no simulation model for {reasons}")
    stubs = os.path.join(work, "stubs.v")
    with open(stubs, "w") as handle:
        for cell in sorted(pinless - known):
            handle.write(f"module {cell};\nendmodule\n")
    return stubs


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            pins[pin.group(1)] = (pin.group(2).strip(), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        instances.append({"cell": match.group(1), "name": match.group(2).strip(), "pins": pins})
    return instances


def connected_nets(expression):
    nets = []
    for item in re.findall(r"\\\S+|[^{},\s]+", expression):
        if not re.match(r"^\d*'[bBhHdD]", item):
            nets.append(item)
    return nets


def model_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)(.*?)^\s*endmodule", text, re.M | re.S):
            outputs[name] = set(re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)",
                                           body, re.M))
    return outputs


# write_verilog names nets after the database, so a net that kept a port's name after the port was
# moved to another net shorts the two in the netlist, which a simulator resolves to X
def check_drivers(text, instances, outputs):
    drivers = {}
    for width, name in re.findall(r"^\s*input\s+(?:\[(\d+):0\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", text, re.M):
        bits = [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]
        for bit in bits:
            drivers.setdefault(bit, []).append(f"input {bit}")
    for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(.*?);", text, re.M):
        drivers.setdefault(target.strip(), []).append(f"assign from {source.strip()}")
    for instance in instances:
        for pin in outputs.get(instance["cell"], ()):
            if pin in instance["pins"]:
                for net in connected_nets(instance["pins"][pin][0]):
                    drivers.setdefault(net, []).append(f"{instance['name']} ({instance['cell']} {pin})")
    shorts = {net: sources for net, sources in drivers.items() if len(sources) > 1}
    if shorts:
        lines = [f"  {net}: {', '.join(sources)}" for net, sources in sorted(shorts.items())[:20]]
        raise Failure(f"{len(shorts)} nets with more than one driver:\n" + "\n".join(lines))


# a net that shares its name with an instance is legal in the database and illegal in Verilog
def check_names(text, instances):
    nets = set(name.strip() for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*;",
                                                   text, re.M))
    clashes = sorted(nets & set(instance["name"] for instance in instances))
    if clashes:
        raise Failure(f"{len(clashes)} nets named like an instance: {', '.join(clashes[:20])}")


def module_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    start = time.time()
    lengths = read_chains(options.chains)
    if not os.path.isfile(options.netlist):
        raise Failure(f"no netlist {options.netlist}")
    ports = None
    with open(options.netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", line)
            if match:
                ports = int(match.group(1)) + 1
                break
    if ports != CHAINS:
        raise Failure(f"{options.netlist}: scan_out has {ports} bits, the chain report lists {CHAINS} chains")

    shutil.rmtree(options.work, ignore_errors=True)
    os.makedirs(options.work)
    lengths_file = os.path.join(options.work, "lengths.txt")
    with open(lengths_file, "w") as handle:
        for chain in range(CHAINS):
            handle.write(f"{chain} {lengths[chain]}\n")

    # models
    cells, skipped = cell_models(options.work, options.timeout)
    project = [os.path.join(ROOT, "tb", "models", name) for name in PROJECT_MODELS]
    known = module_names(cells)
    for path in project:
        known |= module_names(path)
    with open(options.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)
    stubs = stub_models(instances, known, skipped, options.work)
    check_names(text, instances)
    check_drivers(text, instances, model_outputs([cells, *project]))

    # compile and shift
    simulation = os.path.join(options.work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation,
         os.path.join(ROOT, "scripts", "scan_shift_tb.v"), options.netlist, cells, stubs, *project],
        os.path.join(options.work, "compile.log"), options.timeout)
    log = os.path.join(options.work, "simulation.log")
    run(["vvp", "-n", simulation, f"+lengths={lengths_file}"], log, options.timeout)

    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith(("ERROR", "chain", "shift", "SCAN SHIFT")):
            print(line)
    passed = [int(number) for number in re.findall(r"^chain\s+(\d+) .* PASS$", text, re.M)]
    if re.search(r"^ERROR", text, re.M) or not re.search(r"^SCAN SHIFT PASS$", text, re.M) or sorted(passed) != list(range(CHAINS)):
        raise Failure(f"mismatch on the netlist {options.netlist}, see {log}")
    print(f"scan shift: {CHAINS} chains pass on {options.netlist} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"scan shift: FAIL {failure}")
        sys.exit(1)
