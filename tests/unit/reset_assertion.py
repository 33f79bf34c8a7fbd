#!/usr/bin/env python3
"""Fails where the asynchronous assertion of a reset reaches the next-state logic of a register, an
enable or a macro input that the reset does not reset. A reset counts as resetting a register when
it clears the register asynchronously, or when the register's next value is a constant while the
reset is asserted. The design is elaborated flat by Yosys in func, with scan_mode and scan_en at 0."""
import json
import pathlib
import re
import shutil
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[2]
out = root / "build" / "periphery" / "reset_assertion"
X = 2
held = {"scan_mode": 0, "scan_en": 0}


def stop(message):
    print(f"FAIL reset_assertion: {message}", flush=True)
    sys.exit(1)


if shutil.which("yosys") is None:
    stop("yosys not found")

# flat netlist of simple gates, kit cells and macros as black boxes
description = json.loads((root / "design.json").read_text())
top = description["top"]
models = sorted((root / "tb" / "models").glob("*.v"))
cells = [name for path in models for name in re.findall(r"^module\s+(\w+)", path.read_text(), re.M)]
out.mkdir(parents=True, exist_ok=True)
netlist = out / "netlist.json"
netlist.unlink(missing_ok=True)
blackboxes = " ".join(f"--blackboxed-module {name}" for name in cells)
sources = " ".join([str(path) for path in models] + description["files"])
registers = "t:$*dff* t:$dlatch* %u"
script = f"""read_slang --threads 1 --ignore-assertions --top {top} {blackboxes} {sources}
hierarchy -check -top {top}
proc
setattr -set register 1 {registers} %x:+[Q] {registers} %d
flatten
memory_collect
memory_map
opt_clean
techmap
opt_clean
write_json {netlist}
"""
(out / "elaborate.ys").write_text(script)
result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-s", str(out / "elaborate.ys")],
                        cwd=root, capture_output=True, text=True)
if result.returncode != 0 or not netlist.exists():
    stop(f"yosys exit status {result.returncode}, log in {out / 'yosys.log'}")

design = json.loads(netlist.read_text())
module = design["modules"][top]
ports = module["ports"]
black = {name for name, body in design["modules"].items() if body.get("attributes", {}).get("blackbox")}

# bit names, register outputs first
names = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: ("register" not in item[1]["attributes"], len(item[0]))):
    if net["hide_name"]:
        continue
    width = len(net["bits"])
    for i, bit in enumerate(net["bits"]):
        if isinstance(bit, int) and bit not in names:
            index = net.get("offset", 0) + (width - 1 - i if net.get("upto") else i)
            names[bit] = f"{name}[{index}]" if width > 1 else name

# cells by kind
gates = {"$_NOT_": "A", "$_BUF_": "A", "$_AND_": "AB", "$_OR_": "AB", "$_XOR_": "AB", "$_NAND_": "AB",
         "$_NOR_": "AB", "$_XNOR_": "AB", "$_ANDNOT_": "AB", "$_ORNOT_": "AB", "$_MUX_": "ABS", "$_NMUX_": "ABS"}
storage_types = re.compile(r"^\$_(DFF_[NP]|DFF_[NP][NP][01]|DFFE_[NP][NP]|SDFF_[NP][NP][01]|SDFFE_[NP][NP][01][NP]"
                           r"|ALDFF_[NP][NP]|DLATCH_[NP])_$")
combinational = []
storage = []
instances = []
for name, cell in module["cells"].items():
    kind = cell["type"]
    if kind in gates:
        combinational.append((kind, [cell["connections"][pin][0] for pin in gates[kind]], cell["connections"]["Y"][0]))
    elif storage_types.match(kind):
        storage.append((name, kind, {pin: bits[0] for pin, bits in cell["connections"].items()}))
    elif kind in black:
        instances.append((name, cell))
    elif kind != "$scopeinfo":
        stop(f"cell {name} of type {kind} is not handled")
if not storage:
    stop("no flip-flops in the netlist")
size = 2 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

# combinational cells in order, inputs first
driver = {output: index for index, (kind, inputs, output) in enumerate(combinational)}
order = []
state = [0] * len(combinational)
for start in range(len(combinational)):
    stack = [(start, 0)]
    while stack:
        index, position = stack.pop()
        if position == 0:
            if state[index] == 2:
                continue
            state[index] = 1
        inputs = combinational[index][1]
        while position < len(inputs):
            above = driver.get(inputs[position]) if isinstance(inputs[position], int) else None
            position += 1
            if above is not None and state[above] == 1:
                stop(f"combinational loop through {names.get(inputs[position - 1])}")
            if above is not None and state[above] == 0:
                stack.append((index, position))
                stack.append((above, 0))
                break
        else:
            state[index] = 2
            order.append(index)


def gate(kind, a, b=X, s=X):
    if kind == "$_NOT_":
        return X if a == X else 1 - a
    if kind == "$_BUF_":
        return a
    if kind in ("$_MUX_", "$_NMUX_"):
        value = a if s == 0 else b if s == 1 else a if a == b else X
        return value if kind == "$_MUX_" or value == X else 1 - value
    if kind in ("$_ANDNOT_", "$_ORNOT_"):
        b = X if b == X else 1 - b
        kind = kind.replace("NOT", "")
    if kind in ("$_AND_", "$_NAND_"):
        value = 0 if 0 in (a, b) else 1 if a == b == 1 else X
    elif kind in ("$_OR_", "$_NOR_"):
        value = 1 if 1 in (a, b) else 0 if a == b == 0 else X
    else:
        value = X if X in (a, b) else a ^ b
    return value if kind in ("$_AND_", "$_OR_", "$_XOR_") or value == X else 1 - value


def value_of(values, bit):
    return values[bit] if isinstance(bit, int) else {"0": 0, "1": 1}.get(bit, X)


def active(values, bit, polarity):
    level = value_of(values, bit)
    return X if level == X else int(level == polarity)


def asynchronous(kind, pins):
    """pin, active level and loaded value of an asynchronous clear, set or load"""
    if kind.startswith("$_ALDFF_"):
        return pins["L"], int(kind[-2] == "P"), pins["AD"]
    match = re.match(r"^\$_DFF_[NP]([NP])([01])_$", kind)
    if match:
        return pins["R"], int(match.group(1) == "P"), match.group(2)
    return None


def evaluate(forced):
    """three-valued values of every net with the forced bits, flip-flop outputs unknown unless cleared"""
    values = [X] * size
    for bit, level in forced.items():
        values[bit] = level
    while True:
        for index in order:
            kind, inputs, output = combinational[index]
            if output not in forced:
                values[output] = gate(kind, *[value_of(values, bit) for bit in inputs])
        changed = False
        for name, kind, pins in storage:
            control = asynchronous(kind, pins)
            if control and active(values, control[0], control[1]) == 1:
                loaded = value_of(values, control[2])
                if values[pins["Q"]] != loaded:
                    values[pins["Q"]] = loaded
                    changed = True
        if not changed:
            return values


def next_value(values, kind, pins):
    """the value taken at the next clock edge"""
    data = value_of(values, pins["D"])
    flags = kind.split("_")[2]
    if kind.startswith(("$_DLATCH_", "$_DFFE_", "$_SDFFE_")):
        enable = active(values, pins["E"], int(flags[-1] == "P"))
        keep = value_of(values, pins["Q"])
        data = data if enable == 1 else keep if enable == 0 else data if data == keep else X
    if kind.startswith("$_SDFF"):
        reset = active(values, pins["R"], int(flags[1] == "P"))
        data = int(flags[2]) if reset == 1 else data if reset == 0 else data if data == int(flags[2]) else X
    if kind.startswith("$_ALDFF_"):
        load = active(values, pins["L"], int(flags[1] == "P"))
        loaded = value_of(values, pins["AD"])
        data = data if load == 0 else loaded if load == 1 else data if data == loaded else X
    return data


def listing(found):
    groups = {}
    for name in found:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        groups.setdefault(match.group(1) if match else name, []).append(int(match.group(2)) if match else None)
    lines = []
    for name, indices in sorted(groups.items()):
        if indices == [None]:
            lines.append(name)
            continue
        runs = []
        for index in sorted(indices, reverse=True):
            if runs and runs[-1][1] == index + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        lines.append(name + "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs) + "]")
    return lines


held_bits = {bit: level for name, level in held.items() for bit in ports[name]["bits"]}
base = evaluate(held_bits)
clocks = {bit for clock in description["clocks"] for bit in ports[clock["port"]]["bits"]}
clocks |= {pins["C"] for name, kind, pins in storage if isinstance(pins.get("C"), int)}

# the stated resets, then any other net that clears flip-flops asynchronously
resets = []
for reset in [description["reset"]] + (description.get("more_resets") or []):
    bit = ports[reset["port"]]["bits"][0]
    resets.append((reset["port"], bit, 0 if reset["active"] == "low" else 1))
covered = set()
for label, bit, level in resets:
    values = evaluate({**held_bits, bit: level})
    covered |= {name for name, kind, pins in storage
                if asynchronous(kind, pins) and active(values, *asynchronous(kind, pins)[:2]) == 1}
for name, kind, pins in storage:
    control = asynchronous(kind, pins)
    if control and name not in covered and isinstance(control[0], int) and active(base, *control[:2]) == X:
        if all(bit != control[0] for label, bit, level in resets):
            resets.append((names.get(control[0], f"net {control[0]}"), control[0], control[1]))

failures = 0
for label, source, level in resets:
    values = evaluate({**held_bits, source: level})

    # nets that follow the assertion at once: the reset, and the outputs of the flip-flops it clears
    cleared = set()
    reached = {source}
    for name, kind, pins in storage:
        control = asynchronous(kind, pins)
        if control and active(values, *control[:2]) == 1 and active(base, *control[:2]) != 1:
            cleared.add(name)
            reached.add(pins["Q"])
    if not cleared:
        failures += 1
        print(f"FAIL reset_assertion: {label} clears no flip-flop asynchronously")
        continue

    # forward through the logic that the held inputs leave open
    for index in order:
        kind, inputs, output = combinational[index]
        if base[output] != X:
            continue
        paths = inputs
        if kind in ("$_MUX_", "$_NMUX_") and value_of(base, inputs[2]) != X:
            paths = [inputs[value_of(base, inputs[2])]]
        if any(bit in reached for bit in paths):
            reached.add(output)

    # registers and macro inputs that the assertion reaches but does not fix
    found = set()
    for name, kind, pins in storage:
        if name not in cleared and any(bit in reached for pin, bit in pins.items() if pin not in ("C", "Q")):
            if next_value(values, kind, pins) == X:
                found.add(names.get(pins["Q"], name))
    for name, cell in instances:
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                found |= {f"{name}.{pin}[{i}]" for i, bit in enumerate(bits)
                          if bit in reached and bit not in clocks and value_of(values, bit) == X}
    print(f"{label}: clears {len(cleared)} flip-flops asynchronously and reaches {len(reached)} nets")
    for line in listing(found):
        print(f"FAIL {label} asserted reaches {line}, which it does not reset")
    if found:
        failures += len(found)
        print(f"FAIL {label}: {len(found)} flip-flops or macro pins")

if failures:
    stop(f"{failures} in all")
print("PASS reset_assertion")
