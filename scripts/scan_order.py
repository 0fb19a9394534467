#!/usr/bin/env python3
"""Order the movable runs of each scan chain by clock leaf and distance.

Reads a table with one line per chain element (chain, fixed, glued, name, x, y, leaf, parent, clock arrival
in ps), where fixed
marks an element that keeps its place and glued one that stays right behind the element before it, and writes
chain and name in the new order.
"""
import argparse
import os
import collections
import sys

WINDOW = 400
SAME_PARENT = 8.0
OTHER_LEAF = 25.0
# micrometres of cost for each picosecond that the next leaf's clock comes later, within the bounds
LATE_CLOCK = float(os.environ.get("SCAN_LATE_CLOCK", 1.5))
LATE_BOUNDS = (-5.0, 20.0)


def order_run(units, start):
    """Greedy walk: the cheapest unit in a window ahead of the oldest one left, where a unit on another leaf
    pays a penalty in micrometres."""
    taken = [False] * len(units)
    order = []
    x, y, leaf, parent, arrival = start
    first = 0
    while len(order) < len(units):
        while taken[first]:
            first += 1
        best = None
        best_cost = None
        for index in range(first, min(len(units), first + WINDOW)):
            if taken[index]:
                continue
            unit = units[index]
            cost = abs(unit["x"] - x) + abs(unit["y"] - y)
            if unit["leaf"] != leaf:
                cost += SAME_PARENT if unit["parent"] == parent else OTHER_LEAF
                later = min(max(unit["arrival"] - arrival, LATE_BOUNDS[0]), LATE_BOUNDS[1])
                cost += LATE_CLOCK * later
            if best_cost is None or cost < best_cost:
                best, best_cost = index, cost
        taken[best] = True
        unit = units[best]
        order.append(unit)
        last = unit["rows"][-1]
        x, y, leaf, parent, arrival = last["x"], last["y"], last["leaf"], last["parent"], last["arrival"]
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("out")
    args = parser.parse_args()

    chains = collections.OrderedDict()
    with open(args.table) as table:
        for line in table:
            chain, fixed, glued, name, x, y, leaf, parent, arrival = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append(
                {"fixed": fixed == "1", "glued": glued == "1", "name": name, "x": float(x), "y": float(y),
                 "leaf": leaf, "parent": parent, "arrival": float(arrival)})

    with open(args.out, "w") as out:
        for chain, rows in chains.items():
            result = []
            index = 0
            while index < len(rows):
                row = rows[index]
                if row["fixed"]:
                    result.append(row)
                    index += 1
                    continue
                units = []
                while index < len(rows) and not rows[index]["fixed"]:
                    row = rows[index]
                    if row["glued"] and units:
                        units[-1]["rows"].append(row)
                    else:
                        units.append({"rows": [row], "x": row["x"], "y": row["y"], "leaf": row["leaf"],
                                      "parent": row["parent"], "arrival": row["arrival"]})
                    index += 1
                previous = result[-1]
                start = (previous["x"], previous["y"], previous["leaf"], previous["parent"], previous["arrival"])
                for unit in order_run(units, start):
                    result.extend(unit["rows"])
            if len(result) != len(rows):
                sys.exit(f"chain {chain}: {len(result)} elements out of {len(rows)}")
            for row in result:
                out.write(f"{chain}\t{row['name']}\n")


if __name__ == "__main__":
    main()
