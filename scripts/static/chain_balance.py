#!/usr/bin/env python3
# Scan chain balance

import argparse
import re
import sys


def read_chains(path):
    """Flops of each chain, and the blocks that each chain runs through."""
    flops = {}
    blocks = {}
    with open(path) as chain_file:
        lines = chain_file.read().splitlines()
    header_seen = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[:2] == ["chain", "position"]:
            header_seen = True
            continue
        if len(words) < 5 or not words[0].isdigit() or not words[1].isdigit():
            raise ValueError(f"{path} line {number}: unread line '{line}'")
        chain = int(words[0])
        kind, cell, instance = words[2], words[3], " ".join(words[4:])
        flops.setdefault(chain, 0)
        blocks.setdefault(chain, [])
        if kind == "yes" and cell.startswith("SDF"):
            flops[chain] += 1
        elif kind == "no" and cell.startswith("DLL") and instance.startswith("scan_lockup_"):
            pass
        elif kind == "block":
            match = re.fullmatch(r"(\S+) chain (\d+)", instance)
            if not match:
                raise ValueError(f"{path} line {number}: unread block segment '{line}'")
            blocks[chain].append((match.group(1), int(match.group(2))))
        else:
            raise ValueError(f"{path} line {number}: neither a scan flop, a lockup latch nor a block '{line}'")
    if not header_seen or not flops:
        raise ValueError(f"{path}: no chain table")
    return flops, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--block-chains", help="scan_chains.txt of the hardened block inside the level")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--limit", type=float, default=2.0)
    arguments = parser.parse_args()
    print(f"checking the scan chains of {arguments.level} in {arguments.chains}")

    # Read the level and, where its chains run through a block, the block
    try:
        flops, blocks = read_chains(arguments.chains)
        block_flops = {}
        if any(blocks.values()):
            if not arguments.block_chains:
                raise ValueError("the chains run through a block, and no block chain file was given")
            block_flops, _ = read_chains(arguments.block_chains)
    except (OSError, ValueError) as error:
        print(f"FAIL chain_balance: cannot read the chains ({error})")
        return 1

    # Add each block segment to the whole chain
    lengths = {}
    for chain in sorted(flops):
        segments = [f"{flops[chain]} own"]
        total = flops[chain]
        for instance, block_chain in blocks[chain]:
            if block_chain not in block_flops:
                print(f"FAIL chain_balance: chain {chain} runs through chain {block_chain} of {instance},"
                      f" which the block file lacks")
                return 1
            total += block_flops[block_chain]
            segments.append(f"{block_flops[block_chain]} in {instance}")
        lengths[chain] = total
        print(f"  chain {chain}: {total} flops ({', '.join(segments)})")

    failures = 0
    verdict = "PASS" if len(lengths) == arguments.count else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} chain_count: {len(lengths)} chains ({arguments.count})")

    shortest = min(lengths.values())
    longest = max(lengths.values())
    spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
    verdict = "PASS" if spread <= arguments.limit else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} chain_balance: longest {longest}, shortest {shortest}, {spread:.2f}% over the shortest"
          f" (limit {arguments.limit:g}%)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
