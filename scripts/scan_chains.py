#!/usr/bin/env python3
# ===========================================================================
# scan_chains.py : expected scan chains of a netlist for simulation
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
SLICE_PIN = re.compile(r"^(?P<instance>.+)/scan_out\[(?P<chain>\d+)\]$")
SLICE_INSTANCE = re.compile(r"^g_slice\[(?P<slice>\d+)\]\.u_slice$")
SCAN_OUT = re.compile(r"^scan_out\[(?P<chain>\d+)\]$")

# The kit's scan flops (SDFH, SDFL) have a QN output only, so every flop of
# a chain inverts the data that passes it
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


def netlist_instances(path):
    instances = {}
    with layout_db.open_text(path) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                instances[layout_db.plain_name(match.group(2))] = match.group(1)
    if not instances:
        raise ChainError(f"no instances read from {path}")
    return instances


def read_chain_list(path):
    """Chains of a chain list as {index: (flops, tail)}, flops in order from the scan input."""
    chains = {}
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 4:
                    raise ChainError(f"{path}:{number}: unreadable chain header: {line.strip()}")
                current = int(words[1])
                if current in chains:
                    raise ChainError(f"{path}:{number}: chain {current} listed twice")
                chains[current] = (int(words[2]), layout_db.plain_name(words[3]), [])
            elif current is None or len(words) != 1:
                raise ChainError(f"{path}:{number}: unreadable line: {line.strip()}")
            else:
                chains[current][2].append(layout_db.plain_name(words[0]))
    if not chains:
        raise ChainError(f"{path}: no chains")
    result = {}
    for index, (count, tail, flops) in sorted(chains.items()):
        if count != len(flops):
            raise ChainError(f"{path}: chain {index} claims {count} flops and lists {len(flops)}")
        result[index] = (flops, tail)
    if sorted(result) != list(range(len(result))):
        raise ChainError(f"{path}: chain indices {sorted(result)} are not 0 to {len(result) - 1}")
    return result


def check_flops(chains, instances, level):
    """Every listed flop is a scan flop of the netlist, once, and every scan flop is listed."""
    seen = set()
    for index, (flops, _) in chains.items():
        for name in flops:
            master = instances.get(name)
            if master is None:
                raise ChainError(f"{level} chain {index}: {name} is not in the netlist")
            if not SCAN_FLOP.match(master):
                raise ChainError(f"{level} chain {index}: {name} is a {master}, not a scan flop")
            if name in seen:
                raise ChainError(f"{level} chain {index}: {name} is listed twice")
            seen.add(name)
    unlisted = sorted(name for name, master in instances.items() if SCAN_FLOP.match(master) and name not in seen)
    if unlisted:
        raise ChainError(f"{level}: {len(unlisted)} scan flops are in no chain, first {unlisted[0]}")


def slice_chains(chain_file, netlist):
    chains = read_chain_list(chain_file)
    check_flops(chains, netlist_instances(netlist), "slice")
    lengths = []
    for index, (flops, tail) in chains.items():
        match = SCAN_OUT.match(tail)
        if not match or int(match.group("chain")) != index:
            raise ChainError(f"slice chain {index} ends at {tail}, not at scan_out[{index}]")
        lengths.append(len(flops))
    return lengths


def top_chains(chain_file, netlist, slice_lengths):
    """Top chain c < 2N runs through chain c mod 2 of slice c div 2 and then a segment of top flops."""
    chains = read_chain_list(chain_file)
    instances = netlist_instances(netlist)
    check_flops(chains, instances, "top")
    fabric_chain = len(chains) - 1
    lengths = []
    for index, (flops, tail) in chains.items():
        pin = SLICE_PIN.match(tail)
        if index == fabric_chain:
            match = SCAN_OUT.match(tail)
            if not match or int(match.group("chain")) != index:
                raise ChainError(f"top chain {index} ends at {tail}, not at scan_out[{index}]")
            lengths.append(len(flops))
            continue
        if not pin:
            raise ChainError(f"top chain {index} starts at {tail}, not at a slice scan output")
        instance = SLICE_INSTANCE.match(pin.group("instance"))
        if instances.get(pin.group("instance")) != "khe_slice" or not instance:
            raise ChainError(f"top chain {index}: {pin.group('instance')} is not a slice instance")
        slice_index = int(instance.group("slice"))
        slice_chain = int(pin.group("chain"))
        if (slice_index, slice_chain) != (index // 2, index % 2):
            raise ChainError(f"top chain {index} leaves chain {slice_chain} of slice {slice_index}, "
                             f"not chain {index % 2} of slice {index // 2}")
        lengths.append(len(flops) + slice_lengths[slice_chain])
    if fabric_chain != 2 * sum(1 for master in instances.values() if master == "khe_slice"):
        raise ChainError(f"top has {len(chains)} chains, not two for each slice and one more")
    return lengths


def write_package(path, name, lengths):
    inverted = [length % 2 for length in lengths]
    with open(path, "w") as out:
        out.write(f"package {name};\n\n")
        out.write(f"  localparam int CHAINS = {len(lengths)};\n\n")
        out.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n\n")
        out.write(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(str(bit) for bit in inverted)}}};\n\n")
        out.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(
        description="Read the chain lists of the flow, check them against the netlists and write the "
                    "length and polarity of each chain as a package for the scan testbench.")
    parser.add_argument("--slice-chains", required=True, help="scan_chains.txt of the slice")
    parser.add_argument("--slice-netlist", required=True, help="slice netlist that is simulated")
    parser.add_argument("--top-chains", help="scan_chains.txt of the top")
    parser.add_argument("--top-netlist", help="top netlist that is simulated")
    parser.add_argument("--package", default="khe_scan_chains_pkg")
    parser.add_argument("--out", required=True, help="SystemVerilog package to write")
    args = parser.parse_args()
    if bool(args.top_chains) != bool(args.top_netlist):
        parser.error("--top-chains and --top-netlist go together")

    try:
        lengths = slice_chains(args.slice_chains, args.slice_netlist)
        level = "slice"
        if args.top_chains:
            lengths = top_chains(args.top_chains, args.top_netlist, lengths)
            level = "top"
    except (ChainError, OSError) as error:
        print(f"FAIL scan_chains: {error}")
        return 1

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    write_package(args.out, args.package, lengths)
    for index, length in enumerate(lengths):
        print(f"scan_chains: {level} chain {index:2d}  {length:5d} flops  "
              f"{'inverted' if length % 2 else 'not inverted'} at scan_out[{index}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
