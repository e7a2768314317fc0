#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import simulate  # noqa: E402


def evaluate(expression, values):
    text = expression.replace("1'b1", "1").replace("1'b0", "0")
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


# Sort the kit cells into buffers, inverters and scan flops
def classify(cells):
    kinds = {}
    for name, cell in cells.items():
        outputs = cell["outputs"]
        if cell["states"] and "SI" in cell["inputs"] and "SE" in cell["inputs"] and len(outputs) == 1:
            state = cell["states"][0]
            output, function = next(iter(outputs.items()))
            values = {pin: 0 for pin in cell["inputs"]}
            values["SE"] = 1
            results = []
            for bit in (0, 1):
                values["SI"] = bit
                stored = evaluate(state["next"], values)
                results.append(evaluate(function, {state["variable"]: stored, state["complement"]: 1 - stored}))
            if results in ([0, 1], [1, 0]):
                kinds[name] = ("scan", output, results[0])
        elif not cell["states"] and not cell["clock_gate"] and len(cell["inputs"]) == 1 and len(outputs) == 1:
            pin = cell["inputs"][0]
            output, function = next(iter(outputs.items()))
            if function is None:
                continue
            results = [evaluate(function, {pin: bit}) for bit in (0, 1)]
            if results in ([0, 1], [1, 0]):
                kinds[name] = ("buffer", output, results[0])
    return kinds


# Trace every chain from scan_in to scan_out
def trace(flat, kinds, chains):
    loads = {}
    for index, (path, cell, pins) in enumerate(flat.instances):
        if cell not in kinds:
            continue
        kind, output, _ = kinds[cell]
        for pin, bits in pins.items():
            if pin == output or len(bits) != 1:
                continue
            if kind == "buffer" or pin == "SI":
                loads.setdefault(flat.find(bits[0]), []).append((index, pin))
    port_nets = {flat.find(bit): bit for bit in flat.ports if bit[0] == "scan_out"}

    def output_net(index):
        path, cell, pins = flat.instances[index]
        bits = pins.get(kinds[cell][1])
        return flat.find(bits[0]) if bits and len(bits) == 1 else None

    found = {}
    for chain in range(chains):
        start = ("scan_in", chain)
        if start not in flat.ports:
            return None, f"no port scan_in[{chain}]"
        net = flat.find(start)
        parity = 0
        flops = []
        seen = set()
        while True:
            frontier = [(net, parity)]
            hits = []
            while frontier:
                current, polarity = frontier.pop()
                if current in port_nets:
                    hits.append(("port", port_nets[current], polarity))
                for index, pin in loads.get(current, []):
                    cell = flat.instances[index][1]
                    kind, _, inverts = kinds[cell]
                    if kind == "scan":
                        hits.append(("flop", index, polarity))
                    else:
                        following = output_net(index)
                        if following is not None:
                            frontier.append((following, polarity ^ inverts))
            if len(hits) != 1:
                where = netlist.bit_name(net) if net[0] != "const" else "a constant"
                problem = "ends open" if not hits else f"forks into {len(hits)} loads"
                return None, f"chain {chain} {problem} after {len(flops)} flops at {where}"
            kind, target, parity = hits[0]
            if kind == "port":
                if target != ("scan_out", chain):
                    return None, f"chain {chain} reaches {netlist.bit_name(target)} after {len(flops)} flops"
                break
            if target in seen:
                return None, f"chain {chain} loops at {flat.instances[target][0]}"
            seen.add(target)
            flops.append(target)
            parity ^= kinds[flat.instances[target][1]][2]
            net = output_net(target)
            if net is None:
                return None, f"chain {chain} ends at the open output of {flat.instances[target][0]}"
        found[chain] = {"flops": [flat.instances[i][0] for i in flops], "invert": parity}
    return found, None


# Tie one scan input of a copy low, to see the simulation catch it
def break_chain(source, target, instance):
    with open(source) as text:
        content = text.read()
    name = re.escape("\\" + instance + " ") if re.search(r"[^\w]", instance) else re.escape(instance) + r"\s"
    match = re.search(r"\s" + name + r"\s*\(", content)
    if not match:
        return False
    end = content.index(");", match.end())
    body = content[match.end():end]
    changed, count = re.subn(r"\.SI\s*\(\s*[^)]*\)", ".SI(1'b0)", body)
    if count != 1:
        return False
    with open(target, "w") as out:
        out.write(content[:match.end()] + changed + content[end:])
    return True


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell summary from liberty_models.py")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--sim", required=True, help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--pclk-chain", type=int, default=7)
    parser.add_argument("--break-chain", type=int, help="tie the scan input of this chain's middle flop low")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    def finish(status, message):
        word = "PASS" if status == simulate.PASSED else "FAIL"
        print(f"scan_shift: {word} {message}")
        return status

    print(f"scan_shift: reading {args.netlist}")
    try:
        with open(args.cells) as text:
            kinds = classify(json.load(text))
        flat = netlist.read(args.netlist)
    except (OSError, ValueError, netlist.NetlistError) as error:
        return finish(simulate.NOT_RUN, f"scan_chains_passed 0: netlist not read ({error})")
    scan_cells = sum(1 for _, cell, _ in flat.instances if kinds.get(cell, ("",))[0] == "scan")
    print(f"  {len(flat.instances)} cells, {scan_cells} scan flops")

    print("scan_shift: tracing the chains")
    chains, problem = trace(flat, kinds, args.chains)
    if problem:
        return finish(simulate.FAILED, f"scan_chains_passed 0: {problem}")
    on_chains = sum(len(c["flops"]) for c in chains.values())
    for chain, found in chains.items():
        polarity = "inverting" if found["invert"] else "non-inverting"
        print(f"  chain {chain}: {len(found['flops'])} flops, {polarity}")
    if on_chains != scan_cells:
        return finish(simulate.FAILED, f"scan_chains_passed 0: {on_chains} of {scan_cells} scan flops on the chains")

    design = args.netlist
    if args.break_chain is not None:
        flops = chains[args.break_chain]["flops"]
        victim = flops[len(flops) // 2]
        design = os.path.join(args.work, "broken_" + os.path.basename(args.netlist))
        os.makedirs(args.work, exist_ok=True)
        if "/" in victim or not break_chain(args.netlist, design, victim):
            return finish(simulate.NOT_RUN, f"scan_chains_passed 0: could not break chain {args.break_chain}")
        print(f"scan_shift: scan input of {victim} tied low in a copy")

    plusargs = [f"+seed={args.seed}", f"+pclk_chain={args.pclk_chain}"]
    for chain, found in chains.items():
        plusargs += [f"+length_{chain}={len(found['flops'])}", f"+invert_{chain}={found['invert']}"]
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
    status, result, log = simulate.run(args.sim, args.models + [design, bench], "scan_shift_tb",
                                       args.work, plusargs, args.seed)
    if log:
        print(f"  log: {log}")
    figure = result.replace("RESULT PASS ", "").replace("RESULT FAIL ", "")
    if args.break_chain is None or status == simulate.NOT_RUN:
        return finish(status, figure)

    # Expect mismatches on the broken chain
    with open(log, errors="replace") as text:
        counts = {int(chain): int(count) for chain, count in
                  re.findall(r"scan_shift_tb: chain (\d+) on \w+: .*, (\d+) mismatches", text.read())}
    others = sorted(chain for chain, count in counts.items() if count and chain != args.break_chain)
    if others:
        print(f"  chains {' '.join(map(str, others))} fail without the break too; see check-scan")
    if status == simulate.FAILED and counts.get(args.break_chain, 0) > 0:
        return finish(simulate.PASSED, f"the simulation caught the broken chain {args.break_chain} ({figure})")
    return finish(simulate.FAILED, f"the simulation missed the broken chain {args.break_chain} ({figure})")


if __name__ == "__main__":
    sys.exit(main())
