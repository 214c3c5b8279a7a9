#!/usr/bin/env python3
# Scan chain netlist cases

import re
import sys

modes = ("cut", "skip", "swap", "stray", "clone", "logic", "open")
if len(sys.argv) != 6 or sys.argv[4] not in modes:
    sys.exit(f"usage: netlist_case.py NETLIST CHAINS OUTPUT {'|'.join(modes)} CHAIN")
netlist_file, chains_file, output_file, mode, chain = sys.argv[1:]

# read the chain list
chains = {}
current = None
with open(chains_file) as lines:
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = words[1]
            chains[current] = []
        elif current is not None:
            chains[current].append(words[0])
flops = chains.get(chain, [])
if len(flops) < 8:
    sys.exit(f"chain {chain} is missing or too short")
middle = len(flops) // 2

with open(netlist_file) as netlist:
    text = netlist.read()


# Return the span of one flip-flop's instance in the netlist.
def instance_span(name):
    header = re.compile(r"^ *sg13g2_sdf\w+ +\\?" + re.escape(name) + r" +\(", re.M)
    found = header.search(text)
    if not found:
        sys.exit(f"no flip-flop {name} in {netlist_file}")
    return found.start(), text.index(");", found.end()) + 2


# Return the net on one pin of a flip-flop.
def pin_net(name, pin):
    start, end = instance_span(name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not found:
        sys.exit(f"{name} has no pin {pin}")
    return found.group(1)


# Return an instance's text with one pin on another net.
def with_pin(instance, pin, net):
    return re.sub(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", instance, count=1)


# Return a copy of a flip-flop under a new name, with its output open.
def copy_of(name, new_name):
    start, end = instance_span(name)
    instance = text[start:end].replace(name, new_name, 1)
    return "\n" + with_pin(instance, "Q", "")


target = flops[middle]
start, end = instance_span(target)
if mode == "cut":
    # Tie the scan data pin of the middle flip-flop low.
    text = text[:start] + with_pin(text[start:end], "SCD", "1'b0") + text[end:]
    print(f"chain {chain}: scan data of {target} tied low")
elif mode == "skip":
    # Connect the flip-flop after the middle one to the one before it, so
    # that the chain is one flip-flop shorter.
    following = flops[middle + 1]
    previous_net = pin_net(flops[middle - 1], "Q")
    start, end = instance_span(following)
    text = text[:start] + with_pin(text[start:end], "SCD", previous_net) + text[end:]
    print(f"chain {chain}: {target} bypassed, {following} now follows {flops[middle - 1]}")
elif mode == "swap":
    # Exchange the middle flip-flop with the one after it, so that the chain
    # keeps its length and only its order differs from the list.
    following = flops[middle + 1]
    next_after = flops[middle + 2]
    target_data = pin_net(target, "SCD")
    target_output = pin_net(target, "Q")
    following_output = pin_net(following, "Q")
    for name, net in ((following, target_data), (target, following_output), (next_after, target_output)):
        start, end = instance_span(name)
        text = text[:start] + with_pin(text[start:end], "SCD", net) + text[end:]
    print(f"chain {chain}: {following} now shifts ahead of {target}")
elif mode == "logic":
    # Pass the middle flip-flop's scan data through an AND gate, a cell that
    # the order check does not trace through.
    target_data = pin_net(target, "SCD")
    gate = f"\n sg13g2_and2_1 scan_case_and (.A({target_data}),\n    .B(1'b1),\n    .X(scan_case_and_x));"
    text = text[:start] + with_pin(text[start:end], "SCD", "scan_case_and_x") + gate + text[end:]
    print(f"chain {chain}: scan data of {target} passes through sg13g2_and2_1 scan_case_and")
elif mode == "open":
    # Put the middle flip-flop's scan data on a net that nothing drives.
    text = text[:start] + with_pin(text[start:end], "SCD", "scan_case_open") + text[end:]
    print(f"chain {chain}: scan data of {target} left on the undriven net scan_case_open")
elif mode == "stray":
    # Add a flip-flop that no chain passes through.
    text = text[:end] + with_pin(copy_of(target, target + "_stray"), "SCD", "1'b0") + text[end:]
    print(f"chain {chain}: {target}_stray added beside the chain")
else:
    # Add a clone that shares the scan data of its original, under a clone
    # number that the netlist does not use yet.
    number = 1
    while f"{target}_clone{number} " in text:
        number += 1
    clone = f"{target}_clone{number}"
    text = text[:end] + copy_of(target, clone) + text[end:]
    print(f"chain {chain}: {clone} added beside its original")

with open(output_file, "w") as output:
    output.write(text)
