#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py    Chain order by place and the scan enable tree
# ==========================================================================

import argparse
import csv
import sys


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_table(path):
    with open(path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def parse_chains(words):
    """'clk_core:0-6 clk_wg:7' to {clock: [chain numbers]}."""
    chains = {}
    for word in words:
        clock, numbers = word.split(":")
        first, _, last = numbers.partition("-")
        chains[clock] = list(range(int(first), int(last or first) + 1))
    return chains


# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------

def path_order(flops, pin_side):
    """A U-shaped path out along the long axis and back, in zigzag slices.

    The path starts and ends on the side of the box nearest the scan pins,
    so that chains cut from it begin and end near them on average.
    """
    xs = [flop["x"] for flop in flops]
    ys = [flop["y"] for flop in flops]
    box = (min(xs), min(ys), max(xs), max(ys))
    long_axis = "x" if box[2] - box[0] >= box[3] - box[1] else "y"
    short_axis = "y" if long_axis == "x" else "x"
    low = box[0] if long_axis == "x" else box[1]
    high = box[2] if long_axis == "x" else box[3]
    middle = (box[1] + box[3]) / 2 if long_axis == "x" else (box[0] + box[2]) / 2
    reverse_long = pin_side[long_axis] > (low + high) / 2

    # About ten flops to a slice in each half.
    slice_width = max(0.5, 20.0 * (high - low) / max(1, len(flops)))

    def key(flop, outward):
        position = flop[long_axis]
        if reverse_long:
            position = high - (position - low)
        column = int((position - low) / slice_width)
        across = flop[short_axis] if column % 2 == 0 else -flop[short_axis]
        return (column, across) if outward else (-column, -across)

    first_half = [flop for flop in flops if flop[short_axis] >= middle]
    second_half = [flop for flop in flops if flop[short_axis] < middle]
    if pin_side[short_axis] >= middle:
        first_half, second_half = second_half, first_half
    # The half away from the pins goes out, and the path comes home through
    # the half beside them.
    return (sorted(first_half, key=lambda flop: key(flop, True))
            + sorted(second_half, key=lambda flop: key(flop, False)))


def branch_order(ordered):
    """Flops grouped by clock branch, the groups in the order of their mean
    place on the path. A link from one gated branch to another, or to the
    free tree, spans their difference in clock arrival and needs hold
    buffers for it, so the chains cross branches only between groups."""
    ranks = {}
    for rank, flop in enumerate(ordered):
        ranks.setdefault(flop.get("branch", "free"), []).append(rank)
    group_rank = {branch: sum(values) / len(values)
                  for branch, values in ranks.items()}
    return sorted(ordered, key=lambda flop: group_rank[flop.get("branch", "free")])


def cut(ordered, count):
    chains = []
    start = 0
    for index in range(count):
        end = start + (len(ordered) - start) // (count - index)
        chains.append(ordered[start:end])
        start = end
    return chains


# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------

def centroid(points):
    return (sum(point["x"] for point in points) / len(points),
            sum(point["y"] for point in points) / len(points))


def enable_tree(chains, leaf_size, branch_size, root_place):
    """Leaf buffers over runs of a chain, branch buffers over runs of leaves."""
    leaves = []
    for chain in chains:
        for start in range(0, len(chain), leaf_size):
            group = chain[start:start + leaf_size]
            x, y = centroid(group)
            leaves.append(dict(x=x, y=y, loads=group))
    branches = []
    for start in range(0, len(leaves), branch_size):
        group = leaves[start:start + branch_size]
        x, y = centroid(group)
        branches.append(dict(x=x, y=y, loads=group))
    root = dict(x=root_place[0], y=root_place[1], loads=branches)
    return root, branches, leaves


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flops", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--chains", nargs="+", required=True)
    parser.add_argument("--max-flops", type=int, default=500)
    parser.add_argument("--buffer", required=True)
    parser.add_argument("--leaf-size", type=int, default=24)
    parser.add_argument("--branch-size", type=int, default=12)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flops = read_table(args.flops)
    pins = {row["name"]: (float(row["x"]), float(row["y"]))
            for row in read_table(args.pins)}
    for flop in flops:
        flop["x"] = float(flop["x"])
        flop["y"] = float(flop["y"])
    chain_numbers = parse_chains(args.chains)

    unknown = [flop["name"] for flop in flops
               if flop["clock"] not in chain_numbers]
    if unknown:
        sys.exit(f"scan_chains: {len(unknown)} scan flops on no chained "
                 f"clock, such as {unknown[0]}")

    edits = []
    report = ["chain\tclock\tflops\tfirst\tlast"]
    all_chains = []
    for clock, numbers in chain_numbers.items():
        members = [flop for flop in flops if flop["clock"] == clock]
        if len(members) > args.max_flops * len(numbers):
            sys.exit(f"scan_chains: {len(members)} flops on {clock} need more "
                     f"than {len(numbers)} chains of {args.max_flops}")
        if not members:
            continue
        side = pins[f"scan_in[{numbers[0]}]"]
        ordered = branch_order(path_order(members, dict(x=side[0], y=side[1])))
        for number, chain in zip(numbers, cut(ordered, len(numbers))):
            if not chain:
                continue
            all_chains.append(chain)
            edits.append(f"pin\t{chain[0]['name']}\tSI\t@port:scan_in[{number}]")
            for previous, flop in zip(chain, chain[1:]):
                edits.append(f"pin\t{flop['name']}\tSI\t@qn:{previous['name']}")
            edits.append(f"port\tscan_out[{number}]\t@qn:{chain[-1]['name']}")
            report.append(f"{number}\t{clock}\t{len(chain)}\t"
                          f"{chain[0]['name']}\t{chain[-1]['name']}")

    root, branches, leaves = enable_tree(
        all_chains, args.leaf_size, args.branch_size, pins["scan_en"])
    edits.append(f"buffer\tscan_en_root\t{args.buffer}\t{root['x']:.3f}\t"
                 f"{root['y']:.3f}\t@port:scan_en\tscan_en_trunk")
    number = 0
    for index, branch in enumerate(branches):
        edits.append(f"buffer\tscan_en_branch{index}\t{args.buffer}\t"
                     f"{branch['x']:.3f}\t{branch['y']:.3f}\tscan_en_trunk\t"
                     f"scan_en_branch{index}")
        for leaf in branch["loads"]:
            edits.append(f"buffer\tscan_en_leaf{number}\t{args.buffer}\t"
                         f"{leaf['x']:.3f}\t{leaf['y']:.3f}\t"
                         f"scan_en_branch{index}\tscan_en_leaf{number}")
            for flop in leaf["loads"]:
                edits.append(f"pin\t{flop['name']}\tSE\tscan_en_leaf{number}")
            number += 1

    with open(args.edits, "w") as out:
        out.write("\n".join(edits) + "\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    longest = max(len(chain) for chain in all_chains)
    print(f"scan_chains: {len(flops)} flops in {len(all_chains)} chains, "
          f"longest {longest}, {1 + len(branches) + len(leaves)} enable buffers")


if __name__ == "__main__":
    main()
