#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py: sign-off's power instance table by place and unit
# ============================================================================
# Joins a power instance table (instance, cell, internal, switching, leakage,
# total in W) with classify.tcl's clock-network table and prints the power by
# place: clock tree above the gates by role, clock gates, trees below gates,
# registers with and without a gate above them, logic and SRAM macros, each
# by unit. Optionally adds each gate's open share (gate_activity.sh).
#   power_breakdown.py CLASSES INSTANCES [SHARES]
import csv
import re
import sys
from collections import defaultdict

ROLES = [
    (r"^clock_(fe_)?root", "trunk"),
    (r"^clock_trunk", "trunk"),
    (r"^clock_branch_\d+$", "branch buffer"),
    (r"^clock_branch_\d+_end", "pin buffer"),
    (r"^clock_(delay|trim)", "balance delay cell"),
    (r"^clock_far", "far-sink buffer"),
    (r"registers_", "tree of ungated registers"),
]


def unit(name):
    match = re.match(r"(u_[a-z_0-9]+)", name)
    if not match:
        return "top"
    if re.match(r"u_(di\d|tb|bb\d)$", match.group(1)):
        return "memory wrappers"
    return match.group(1)


def role(name):
    for pattern, label in ROLES:
        if re.search(pattern, name):
            return label
    return "other tree cell"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: power_breakdown.py CLASSES INSTANCES [SHARES]")
    classes = {}
    for row in csv.reader(open(sys.argv[1]), delimiter="\t"):
        classes[row[0].replace("\\", "")] = row[1:]
    if not classes:
        sys.exit("power_breakdown: empty clock-network table " + sys.argv[1])
    groups = defaultdict(float)
    total = 0.0
    matched = 0
    for row in csv.DictReader(open(sys.argv[2]), delimiter="\t"):
        name = row["instance"].replace("\\", "")
        power = float(row["total_w"]) * 1e3
        total += power
        kind = classes.get(name)
        if kind:
            matched += 1
        if row["cell"].startswith("RM_"):
            key = ("SRAM macros", "", "")
        elif kind and kind[0] == "tree":
            if kind[2]:
                key = ("clock tree below a gate", "", unit(kind[2].replace("\\", "")))
            else:
                key = ("clock tree above the gates", role(name), "")
        elif kind and kind[0] == "gate":
            key = ("clock gates", "", unit(name))
        elif kind and kind[0] == "register":
            key = ("registers", "gated" if kind[2] else "ungated", unit(name))
        else:
            key = ("logic", "", unit(name))
        groups[key] += power
    if matched == 0:
        sys.exit("power_breakdown: no instance of the power table is in the clock-network table")
    print(f"total {total:.3f} mW")
    print()
    by_place = defaultdict(float)
    for key, power in groups.items():
        by_place[key[:2]] += power
    print("place                                                        mW")
    for key, power in sorted(by_place.items(), key=lambda item: -item[1]):
        print(f"{key[0] + (', ' + key[1] if key[1] else ''):58s} {power:7.3f}")
    print()
    print("place and unit                                               mW")
    for key, power in sorted(groups.items(), key=lambda item: -item[1]):
        if not key[2] or power < 0.005:
            continue
        label = key[0] + (", " + key[1] if key[1] else "")
        print(f"{label:36s} {key[2]:21s} {power:7.3f}")
    if len(sys.argv) > 3:
        print()
        print("gate                                              open share")
        for line in open(sys.argv[3]):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4 and fields[0] != "gate" and not line.startswith("#"):
                print(f"{fields[0]:52s} {float(fields[3]):8.4f}")


if __name__ == "__main__":
    main()
