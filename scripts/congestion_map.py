#!/usr/bin/env python3
"""Coarse map of a global-route congestion report.

Reads the report that global_route writes with -congestion_report_file and
prints the overflow summed over bins of the die, with the most congested
bins and the nets that cross them most often. Exits with 1 on a report that
it cannot parse.
"""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=200.0, help="bin size in um")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()

    text = open(args.report).read()
    entries = text.split("violation type:")[1:]
    bins = collections.Counter()
    kinds = collections.Counter()
    nets = collections.Counter()
    for entry in entries:
        kind = entry.splitlines()[0].strip()
        over = re.search(r"overflow:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not over or not box:
            sys.exit(f"unparsed entry: {entry[:200]!r}")
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        value = int(over.group(1))
        bins[(int(x // args.bin), int(y // args.bin))] += value
        kinds[kind] += value
        for net in re.findall(r"net:(\S+)", entry):
            nets[re.sub(r"\d+", "N", net)] += 1
    if not entries:
        print("no congestion entries")
        return
    print(f"{len(entries)} congested tiles, overflow {sum(bins.values())}: "
          + ", ".join(f"{k} {v}" for k, v in kinds.items()))
    xs = [b[0] for b in bins]
    ys = [b[1] for b in bins]
    print(f"overflow by {args.bin:.0f} um bin (x across, y up):")
    for y in range(max(ys), min(ys) - 1, -1):
        row = "".join(f"{bins.get((x, y), 0):6d}" for x in range(0, max(xs) + 1))
        print(f"{y * args.bin:6.0f} {row}")
    print("       " + "".join(f"{x * args.bin:6.0f}" for x in range(0, max(xs) + 1)))
    print("nets named most often (digits as N):")
    for net, count in nets.most_common(args.top):
        print(f"  {count:6d} {net}")


if __name__ == "__main__":
    main()
