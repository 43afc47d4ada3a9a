#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.DOTALL)


def read_netlist(path):
    text = open(path).read()
    top = text[text.index("module "):]
    instances = {}
    for master, name, body in INSTANCE.findall(top):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
    return instances


def trace(instances, chains):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    def successors(net, chain, passed=0):
        # Scan data may pass buffers that repair has put on the path.
        found = []
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if pin == "SCD" and master.startswith("sg13g2_sdf"):
                found.append((name, passed))
            elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                found += successors(pins["X"], chain, passed + 1)
            elif pin == "A" and name == f"scan_out{chain}_gate":
                # The AND with test_mode in front of the scan output pad.
                found += successors(pins["X"], chain, passed)
            elif pin == "c2p" and name == f"u_pad_scan_out{chain}":
                found.append((name, passed))
        return found

    result = []
    for chain in range(chains):
        pad = instances.get(f"u_pad_scan_in{chain}")
        if pad is None:
            sys.exit(f"no scan input pad u_pad_scan_in{chain}")
        net = pad[1]["p2c"]
        members = []
        buffers = 0
        visited = set()
        while True:
            found = successors(net, chain)
            if len(found) != 1:
                sys.exit(f"chain {chain}: {len(found)} scan loads after {len(members)} flops at net {net}")
            name, passed = found[0]
            buffers += passed
            master, pins = instances[name]
            if master.startswith("sg13g2_IOPadOut"):
                break
            if name in visited:
                sys.exit(f"chain {chain}: loops back to {name} after {len(members)} flops")
            visited.add(name)
            members.append(name)
            net = pins["Q"]
        result.append((members, buffers))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--order", help="write each chain's flops, one per line, to this file")
    args = parser.parse_args()

    chains = trace(read_netlist(args.netlist), args.chains)
    for index, (members, buffers) in enumerate(chains):
        print(f"chain {index}: {len(members)} flops, {buffers} buffers")
    if args.order:
        with open(args.order, "w") as out:
            for index, (members, _) in enumerate(chains):
                for name in members:
                    out.write(f"{index} {name}\n")


if __name__ == "__main__":
    main()
