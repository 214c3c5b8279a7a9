#!/usr/bin/env python3
# Scan chain list checks

import re
import sys

usage = "usage: scan_chains.py members|order NETLIST CHAINS COUNT"
if len(sys.argv) != 5 or sys.argv[1] not in ("members", "order"):
    sys.exit(usage)
mode, netlist_file, chains_file, chain_count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
output_pins = {"GCLK", "L_HI", "L_LO", "Q", "Q_N", "X", "Y", "Z"}
shown = 3


# Stop with status 2 on a netlist that the tracer cannot follow.
def give_up(reason):
    print(f"scan order check cannot run: {reason}")
    sys.exit(2)


# Return a net or instance name without its escape.
def plain(name):
    return name.lstrip("\\")


# read the chain list
problems = []
lengths = {}
chains = {}
chain = None
for line in open(chains_file):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "chain":
        chain = int(words[1])
        lengths[chain] = int(words[2])
        chains[chain] = []
    elif chain is None:
        problems.append(f"{words[0]} is listed before any chain")
    else:
        chains[chain].append(words[0])
listed = {name for names in chains.values() for name in names}
text = open(netlist_file).read()


# Compare the chain list with the netlist's scan flip-flops. A flip-flop off
# the chains passes only as a clone of a listed one that takes the same scan
# data, so that it holds the same bits after every shift.
def check_members():
    if len(lengths) != chain_count:
        problems.append(f"the list has {len(lengths)} chains, expected {chain_count}")
    for chain in range(chain_count):
        if chain not in lengths:
            problems.append(f"chain {chain} is missing from the list")
        elif lengths[chain] < 1 or len(chains[chain]) != lengths[chain]:
            problems.append(f"chain {chain} lists {len(chains[chain])} flip-flops for a length of {lengths[chain]}")

    scan_data = {}
    instance = re.compile(r"^ *sg13g2_sdf\w+ +\\?(\S+) +\((.*?)\);", re.M | re.S)
    for found in instance.finditer(text):
        pin = re.search(r"\.SCD\(([^()]*)\)", found.group(2))
        scan_data[found.group(1)] = pin.group(1).strip() if pin else ""

    on_chains = [name for chain in sorted(chains) for name in chains[chain]]
    if len(set(on_chains)) != len(on_chains):
        problems.append(f"{len(on_chains) - len(set(on_chains))} flip-flops are listed twice")
    missing = [name for name in on_chains if name not in scan_data]
    if missing:
        problems.append(f"{len(missing)} listed flip-flops are not in the netlist, among them {missing[0]}")

    # Leave the spare flip-flops out by name. Their scan pins are tied low
    # until a fix connects them.
    clones = 0
    spares = 0
    for name in sorted(set(scan_data) - set(on_chains)):
        original = re.sub(r"_clone\d+$", "", name)
        if name.startswith("spare_"):
            spares += 1
        elif original != name and original in scan_data and scan_data[original] == scan_data[name]:
            clones += 1
        else:
            problems.append(f"{name} is on no chain")

    print(f"scan flip-flops: {len(scan_data)}, {len(on_chains)} on chains, {clones} clones beside their originals",
          file=sys.stderr)
    print(f"spare flip-flops: {spares} (by name spare_*), left out of the chains", file=sys.stderr)
    for problem in problems[:10]:
        print(problem, file=sys.stderr)
    for chain in range(chain_count):
        print(f"+length{chain}={lengths.get(chain, 0)}")
    sys.exit(3 if problems else 0)


# Trace every scan link back to its source and compare the order with the
# list. A chain out of order still shifts, so the bench cannot see it.
def check_order():
    if problems or sorted(chains) != list(range(chain_count)):
        give_up("the chain list does not hold the expected chains")
    if len(re.findall(r"^ *module\b", text, re.M)) != 1:
        give_up("the netlist does not hold exactly one module")
    inputs = set()
    for low, high, port in re.findall(r"^ *input +(?:\[(\d+):(\d+)\] +)?(\S+) *;", text, re.M):
        if low:
            inputs.update(f"{port}[{bit}]" for bit in range(int(high), int(low) + 1))
        else:
            inputs.add(port)

    # Index every driver by its net. Only standard cells drive, so a net that
    # only a macro drives has no driver here and stops the trace.
    scan_data = {}
    drivers = {}
    for cell, name, body in re.findall(r"^ *(\w+) +\\?(\S+) +\((.*?)\);", text, re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if cell.startswith("sg13g2_sdf"):
            scan_data[name] = pins.get("SCD", "")
        if cell.startswith("sg13g2_"):
            for pin, net in pins.items():
                if pin in output_pins and net:
                    drivers.setdefault(net, []).append((name, cell, pin, pins.get("A")))
    for net, source in re.findall(r"^ *assign +(\S+) *= *(\S+) *;", text, re.M):
        drivers.setdefault(net, []).append(("assign", "assign", "", source))

    # Follow a net back through wires, buffers, delay cells and inverters to
    # a flip-flop, an input port or a constant.
    def source_of(net):
        inverted = False
        for _ in range(100):
            if net in ("", "1'b0", "1'b1") or net in inputs:
                return net or "nothing", inverted
            found = drivers.get(net, [])
            if not found:
                give_up(f"net {plain(net)} has no standard-cell driver")
            if len(found) > 1:
                give_up(f"net {plain(net)} has {len(found)} drivers")
            name, cell, pin, through = found[0]
            if cell.startswith("sg13g2_sdf") and pin in ("Q", "Q_N"):
                return name, inverted != (pin == "Q_N")
            if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
                return ("1'b1" if pin == "L_HI" else "1'b0"), inverted
            if not re.match(r"(assign|sg13g2_(buf_|dlygate|inv_))", cell) or not through:
                give_up(f"net {plain(net)} is driven by {cell} {name}, which the tracer does not follow")
            inverted = inverted != cell.startswith("sg13g2_inv")
            net = through
        give_up(f"net {plain(net)} is over 100 buffers from its source")

    # Take an unlisted clone that shares the scan data of its original for the original.
    def original(name):
        base = re.sub(r"_clone\d+$", "", name)
        if name not in listed and base in listed and scan_data.get(base) == scan_data.get(name):
            return base
        return name

    failed = 0
    for chain in range(chain_count):
        sinks = [(name, scan_data.get(name, "")) for name in chains[chain]]
        sinks.append((f"scan_out[{chain}]", f"scan_out[{chain}]"))
        expected = [f"scan_in[{chain}]"] + chains[chain]
        mismatches = []
        for (sink, net), before in zip(sinks, expected):
            source, inverted = source_of(net)
            source = original(source)
            if source != before or inverted:
                inverse = "the inverse of " if inverted else ""
                mismatches.append(f"chain {chain}: {sink} is fed by {inverse}{source}, the list has {before} before it")
        if mismatches:
            failed += 1
            print("\n".join(mismatches[:shown]))
            if len(mismatches) > shown:
                print(f"chain {chain}: {len(mismatches) - shown} more links differ from the list")
    print(f"scan order: {chain_count - failed} of {chain_count} chains as listed")
    sys.exit(3 if failed else 0)


if mode == "members":
    check_members()
else:
    check_order()
