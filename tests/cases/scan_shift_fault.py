#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_shift import read_instances


# a chain is followed from its scan_in port through the input gate, then from each QN through
# buffers and inverters (pins A and Y only) to the next SI, so cells added by later stages are passed
def trace_chain(instances, chain):
    loads = {}
    for instance in instances:
        for pin, (net, _, _) in instance["pins"].items():
            if pin != "QN" and pin != "Y":
                loads.setdefault(net, []).append((instance, pin))

    def next_flop(net, gates):
        pending = [net]
        found = []
        while pending:
            for instance, pin in loads.get(pending.pop(), []):
                pins = set(instance["pins"])
                if pin == "SI":
                    found.append(instance)
                elif pins == {"A", "Y"} or (gates and "Y" in pins and "QN" not in pins):
                    pending.append(instance["pins"]["Y"][0])
        if len(found) > 1:
            raise SystemExit(f"scan_shift_fault: chain {chain} forks into {[item['name'] for item in found]}")
        return found[0] if found else None

    flops = []
    flop = next_flop(f"scan_in[{chain}]", True)
    while flop is not None:
        flops.append(flop)
        flop = next_flop(flop["pins"]["QN"][0], False)
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("faulty")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second", type=int, default=300)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    flops = trace_chain(read_instances(text), options.chain)
    if len(flops) <= options.second:
        raise SystemExit(f"scan_shift_fault: chain {options.chain} has {len(flops)} flip-flops, "
                         f"too few to swap stages {options.first} and {options.second}")

    # swapping the SI nets of stages first and second drops the stages between them from the chain
    first = flops[options.first]["pins"]["SI"]
    second = flops[options.second]["pins"]["SI"]
    edits = sorted([(first[1], first[2], second[0]), (second[1], second[2], first[0])])
    pieces = []
    position = 0
    for start, end, net in edits:
        pieces.append(text[position:start])
        pieces.append(net + " " if net.startswith("\\") else net)
        position = end
    pieces.append(text[position:])
    with open(options.faulty, "w") as handle:
        handle.write("".join(pieces))
    print(f"scan_shift_fault: chain {options.chain} of {len(flops)} flip-flops, SI of stage {options.first} "
          f"({flops[options.first]['name']}) swapped with stage {options.second} ({flops[options.second]['name']})")


if __name__ == "__main__":
    main()
