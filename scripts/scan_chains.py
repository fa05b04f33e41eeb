#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write their lengths and inversions for the shift testbench."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)

# Stages that pass a scan bit: the pin it enters, the pin it leaves, whether it inverts
PASSING = [
    (re.compile(r"^(BUF|HB)"), "A", "Y", False),
    (re.compile(r"^(CK)?INV"), "A", "Y", True),
]


def read_netlist(path):
    text = open(path).read()
    loads = defaultdict(list)
    pins = {}
    masters = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.strip()
        masters[name] = master
        pins[name] = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins[name].items():
            loads[net.strip()].append((name, pin))
    ports = {}
    for target, source in ASSIGN.findall(text):
        ports.setdefault(source.strip(), []).append(target.strip())
    return masters, pins, loads, ports


def next_stages(net, masters, pins, loads, ports):
    """Scan stages and ports reached from a net through buffers and inverters, with the inversion on the way."""
    found = []
    queue = [(net, False)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen or len(seen) > 256:
            continue
        seen.add(net)
        for port in ports.get(net, []):
            found.append(("port", port, inverted))
        if net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for name, pin in loads.get(net, []):
            master = masters[name]
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inverted))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", name, inverted))
            elif name.startswith("scan_mux_") and pin == "B1":
                for flop, flop_pin in loads.get(pins[name].get("Y", ""), []):
                    if flop_pin == "D" and masters[flop].startswith("DFF"):
                        found.append(("flop", flop, inverted))
            else:
                for pattern, entry, exit_pin, inverts in PASSING:
                    if pattern.match(master) and pin == entry and exit_pin in pins[name]:
                        queue.append((pins[name][exit_pin], inverted != inverts))
    return found


def trace(chain, netlist):
    masters, pins, loads, ports = netlist
    net = f"scan_in[{chain}]"
    flops = []
    latches = 0
    inversions = 0
    while True:
        stages = next_stages(net, *netlist)
        if len(stages) != 1:
            after = flops[-1] if flops else "scan_in"
            what = "nothing" if not stages else ", ".join(stage[1] for stage in stages)
            return flops, latches, inversions, f"after {after} reaches {what}"
        kind, name, inverted = stages[0]
        inversions += inverted
        if kind == "port":
            problem = "" if name == f"scan_out[{chain}]" else f"ends on {name}"
            return flops, latches, inversions, problem
        if name in flops:
            return flops, latches, inversions, f"loops at {name}"
        if kind == "latch":
            latches += 1
            net = pins[name]["Q"]
            continue

        # Every scan flop of the kit leaves through QN, so each one inverts the bit it passes.
        flops.append(name)
        inversions += 1
        net = pins[name]["QN"]


def clock_gates_off_scan_enable(netlist):
    """Clock gates whose test enable is not scan_en or a buffered copy of it."""
    masters, pins, loads, _ = netlist
    copies = set()
    queue = [("scan_en", False)]
    while queue:
        net, inverted = queue.pop()
        if (net, inverted) in copies:
            continue
        copies.add((net, inverted))
        for name, pin in loads.get(net, []):
            for pattern, entry, exit_pin, inverts in PASSING:
                if pattern.match(masters[name]) and pin == entry and exit_pin in pins[name]:
                    queue.append((pins[name][exit_pin], inverted != inverts))
    gates = [name for name, master in masters.items() if master.startswith("ICG")]
    return gates, [name for name in gates if (pins[name].get("SE"), False) not in copies]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", required=True, help="SystemVerilog include with the expected chains")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    masters = netlist[0]
    scan_flops = {name for name, master in masters.items() if re.match(r"^(SDF|DFFASR)", master)}
    on_chains = set()
    lengths = []
    parities = []
    latch_counts = []
    broken = 0
    for chain in range(args.chains):
        flops, latches, inversions, problem = trace(chain, netlist)
        on_chains.update(flops)
        if problem:
            broken += 1
            print(f"BROKEN chain {chain}: {problem} ({len(flops)} flops traced)")
            lengths.append(0)
        else:
            print(f"TRACE chain {chain}: {len(flops)} flops, {latches} lockup latches, "
                  f"{inversions} inversions ({'inverting' if inversions % 2 else 'non-inverting'}), "
                  f"first {flops[0] if flops else '-'}, last {flops[-1] if flops else '-'}")
            lengths.append(len(flops))
        parities.append(inversions % 2)
        latch_counts.append(latches)

    gates, off_enable = clock_gates_off_scan_enable(netlist)
    for name in off_enable[:10]:
        print(f"GATE clock gate {name} takes its test enable from {netlist[1][name].get('SE')}, not scan_en")

    off_chains = sorted(scan_flops - on_chains)
    for name in off_chains[:20]:
        print(f"OFF scan flop {name} is on no chain")

    # A broken chain is written with length 0, which the testbench reports as a failure of its own.
    with open(args.include, "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {args.chains};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, parities))}}};\n")
        out.write(f"localparam int CHAIN_LATCHES [CHAIN_COUNT] = '{{{', '.join(map(str, latch_counts))}}};\n")
        out.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
        out.write(f"localparam int OFF_CHAIN_FLOPS = {len(off_chains)};\n")
    print(f"GATES {len(gates) - len(off_enable)} of {len(gates)} clock gates take their test enable from scan_en")
    print(f"TRACE {args.chains - broken} complete chains, {broken} broken, "
          f"{sum(lengths)} flops, {sum(latch_counts)} lockup latches, {len(off_chains)} of {len(scan_flops)} scan flops off the chains")


if __name__ == "__main__":
    main()
