#!/usr/bin/env python3
# ============================================================================
# sram_access.py: SRAM power of a sign-off power run, counted by access
# ============================================================================
# Sign-off's power weights the SRAM Liberty's states as if MEN, WEN and REN
# were independent pins. This counts each port's accesses instead: its clock
# frequency times the duty of WEN and of REN (registered at that clock) times
# the Liberty energy of a write and of a read (*bdec Power Grid*, section
# 2.1), plus the macro's leakage from sign-off's instance table. An estimate.
#   sram_access.py SIGNOFF_RUN_FOLDER
import csv
import json
import re
import sys

# Liberty energies at the typical corner, in pJ (write, read)
ENERGY = {"1P": (110.9, 91.8), "2P": (58.9, 48.3)}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sram_access.py SIGNOFF_RUN_FOLDER")
    folder = sys.argv[1]
    design = json.load(open("design.json"))
    frequency = {clock["port"]: 1e3 / clock["period_ns"] for clock in design["clocks"]}
    duty = {}
    for line in open(f"{folder}/activity/activity.tcl"):
        match = re.match(r'set "::so::activity\((u_\w+)\.u_macro\.([AB])_(WEN|REN)\)" \{(\S+) (\S+)\}', line)
        if match:
            duty[(match.group(1), match.group(2), match.group(3))] = float(match.group(5))
    leakage = {}
    signoff_mw = 0.0
    for row in csv.DictReader(open(f"{folder}/power/instances.tsv"), delimiter="\t"):
        if row["cell"].startswith("RM_"):
            wrapper = row["instance"].split("/")[0]
            leakage[wrapper] = (row["cell"], float(row["leakage_w"]) * 1e3)
            signoff_mw += float(row["total_w"]) * 1e3
    if len(leakage) != 14 or not duty:
        sys.exit(f"sram_access: found {len(leakage)} macros and {len(duty)} enable duties in {folder}")
    total = 0.0
    print("macro  port  clock    write duty  read duty    mW")
    for wrapper in sorted(leakage):
        cell, leak = leakage[wrapper]
        kind = "2P" if "_2P_" in cell else "1P"
        write_pj, read_pj = ENERGY[kind]
        power = leak
        for port in ("A", "B"):
            if (wrapper, port, "WEN") not in duty:
                continue
            clock = "fe_clk" if kind == "2P" and port == "A" else "clk"
            write = duty[(wrapper, port, "WEN")]
            read = duty[(wrapper, port, "REN")]
            port_mw = frequency[clock] * 1e6 * (write * write_pj + read * read_pj) * 1e-12 * 1e3
            power += port_mw
            print(f"{wrapper:6s} {port:5s} {clock:8s} {write:10.5f} {read:10.5f} {port_mw:8.3f}")
        total += power
    print(f"SRAM power counted by access: {total:.3f} mW (sign-off's figure {signoff_mw:.3f} mW)")


if __name__ == "__main__":
    main()
