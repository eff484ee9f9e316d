#!/usr/bin/env python3
"""Writes the scan chain description for test hand-off from the flow's chain files.

    scripts/scan_chain_description.py OUT.csv [--top-chains JSON] [--quadrant-chains JSON]

Exit status 0 when the description is written, 1 on any miss (the file is then not written).
"""

import argparse
import csv
import io
import json
import os
import re
import sys

CHAINS = 16
CHAINS_PER_QUADRANT = 4
SPREAD = 0.02
COLUMNS = ["chain", "scan_in", "scan_out", "segment", "level", "instance", "level_chain", "phase", "length",
           "chain_length", "parity", "scan_out_shows"]


def load(path, level, misses):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except OSError as error:
        misses.append(f"cannot read {path}: {error.strerror}")
        return None
    except json.JSONDecodeError as error:
        misses.append(f"{path} is no JSON file: {error}")
        return None
    if data.get("level") != level or not isinstance(data.get("chains"), list):
        misses.append(f"{path} holds no chain list of level {level}")
        return None
    return data["chains"]


def describe(top_chains, quadrant_chains, misses):
    """Rows of the description, one per segment, and the measured chain lengths."""
    quadrant = {}
    for chain in quadrant_chains:
        cells = chain.get("cells")
        if cells is not None and len(cells) != chain["length"]:
            misses.append(f"quadrant chain {chain['chain']} lists {len(cells)} cells for length {chain['length']}")
        if chain["inversions"] % 2 != chain["parity"]:
            misses.append(f"quadrant chain {chain['chain']} has {chain['inversions']} inversions but parity "
                          f"{chain['parity']}")
        quadrant[chain["chain"]] = chain

    if len(top_chains) != CHAINS:
        misses.append(f"{len(top_chains)} chains, not {CHAINS}")
    numbers = sorted(chain["chain"] for chain in top_chains)
    if numbers != list(range(len(top_chains))):
        misses.append(f"chain numbers {numbers} are not 0 to {len(top_chains) - 1}")

    rows = []
    lengths = {}
    for chain in sorted(top_chains, key=lambda c: c["chain"]):
        number = chain["chain"]
        name = f"chain {number}"
        for port in ("scan_in", "scan_out"):
            if chain[port] != f"{port}[{number}]":
                misses.append(f"{name} uses {chain[port]}, not {port}[{number}]")
        segments = chain["segments"]
        if not segments:
            misses.append(f"{name} has no segments")
            continue

        # Order: the partition first, then the top, never back into a partition
        levels = [segment["level"] for segment in segments]
        for earlier, later in zip(levels, levels[1:]):
            if earlier == "vrf_top" and later == "vrf_quadrant":
                misses.append(f"{name} runs from the top into a partition ({' -> '.join(levels)})")
                break
        expected_quadrant = f"u_quadrant{number // CHAINS_PER_QUADRANT}"
        first = segments[0]
        if first["level"] != "vrf_quadrant" or first.get("instance") != expected_quadrant or \
                first.get("chain") != number % CHAINS_PER_QUADRANT:
            misses.append(f"{name} starts in {first.get('instance', first['level'])} chain {first.get('chain', '-')}, "
                          f"not {expected_quadrant} chain {number % CHAINS_PER_QUADRANT}")

        total = 0
        inversions = 0
        chain_rows = []
        for index, segment in enumerate(segments):
            length = segment["length"]
            if length <= 0:
                misses.append(f"{name} segment {index + 1} has length {length}")
            if segment["level"] == "vrf_quadrant":
                match = re.match(r"^u_quadrant(\d+)$", segment.get("instance", ""))
                partition = int(match.group(1)) if match else None
                phase = f"scan_clk{partition}" if match else "?"
                if segment["phase"] != phase:
                    misses.append(f"{name} segment {index + 1} in {segment.get('instance')} is clocked by "
                                  f"{segment['phase']}, its partition by {phase}")
                source = quadrant.get(segment.get("chain"))
                if source is None:
                    misses.append(f"{name} segment {index + 1} uses quadrant chain {segment.get('chain')}, "
                                  "which the quadrant file does not hold")
                else:
                    if source["length"] != length:
                        misses.append(f"{name} segment {index + 1} has length {length}, quadrant chain "
                                      f"{source['chain']} has {source['length']}")
                    inversions += source["inversions"]
                instance = segment.get("instance", "")
                level_chain = segment.get("chain", "")
            elif segment["level"] == "vrf_top":
                if segment["phase"] != "scan_clk0":
                    misses.append(f"{name} segment {index + 1} in the top is clocked by {segment['phase']}, "
                                  "the top's registers by scan_clk0")
                cells = segment.get("cells")
                if cells is None or len(cells) != length:
                    misses.append(f"{name} segment {index + 1} in the top lists "
                                  f"{'no' if cells is None else len(cells)} cells for length {length}")
                # Every scan flop of the top is an SDFH, whose only output QN inverts
                inversions += length
                instance = "vrf_top"
                level_chain = ""
            else:
                misses.append(f"{name} segment {index + 1} has unknown level {segment['level']}")
                continue
            total += length
            chain_rows.append([number, chain["scan_in"], chain["scan_out"], index + 1, segment["level"], instance,
                               level_chain, segment["phase"], length])

        if total != chain["length"]:
            misses.append(f"{name}: segments add up to {total}, the chain length is {chain['length']}")
        if inversions != chain["inversions"] or inversions % 2 != chain["parity"]:
            misses.append(f"{name}: segments invert {inversions} times, the chain file says {chain['inversions']} "
                          f"with parity {chain['parity']}")
        lengths[number] = total
        parity = inversions % 2
        rows += [row + [total, parity, "inverted" if parity else "true"] for row in chain_rows]

    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        spread = longest / shortest - 1 if shortest else float("inf")
        if spread > SPREAD:
            misses.append(f"chain lengths {shortest} to {longest} differ by {100 * spread:.2f}%, "
                          f"more than {100 * SPREAD:.0f}%")
    return rows, lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    parser.add_argument("--top-chains", default="build/vrf_top/scan_chains.json")
    parser.add_argument("--quadrant-chains", default="build/vrf_quadrant/scan_chains.json")
    args = parser.parse_args()

    misses = []
    top_chains = load(args.top_chains, "vrf_top", misses)
    quadrant_chains = load(args.quadrant_chains, "vrf_quadrant", misses)
    rows, lengths = [], {}
    if top_chains is not None and quadrant_chains is not None:
        print(f"read {args.top_chains}: {len(top_chains)} chains; {args.quadrant_chains}: "
              f"{len(quadrant_chains)} quadrant chains")
        try:
            rows, lengths = describe(top_chains, quadrant_chains, misses)
        except (KeyError, TypeError) as error:
            misses.append(f"chain file entry without field {error}")

    for number in sorted(lengths):
        segments = [row for row in rows if row[0] == number]
        parts = ", ".join(f"{row[5]}{' chain ' + str(row[6]) if row[6] != '' else ''} ({row[7]}) {row[8]}"
                          for row in segments)
        tail = f"; {segments[0][9]} flops, parity {segments[0][10]}" if segments and len(segments[0]) > 9 else ""
        print(f"chain {number}: {parts}{tail}")
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        parities = sorted({row[10] for row in rows if len(row) > 10})
        print(f"measured {len(lengths)} chains, {sum(lengths.values())} flops, lengths {shortest} to {longest} "
              f"(spread {100 * (longest / shortest - 1):.2f}%), parities {parities}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"{len(misses)} misses, {args.out} not written")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1

    text = io.StringIO()
    text.write(f"# Generated by scripts/scan_chain_description.py from {args.top_chains} and "
               f"{args.quadrant_chains}\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerows(rows)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text.getvalue())
    print(f"wrote {args.out}: {len(lengths)} chains, {len(rows)} segments")
    return 0


if __name__ == "__main__":
    sys.exit(main())
