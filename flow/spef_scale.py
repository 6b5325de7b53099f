#!/usr/bin/env python3
"""Copy of a SPEF file with every capacitance scaled by one factor"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("factor", type=float)
    options = parser.parse_args()

    nets = 0
    values = 0
    section = ""
    with open(options.spef) as source, open(options.out, "w") as target:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        sys.exit(f"spef_scale: {options.spef}:{number}: *D_NET line not understood")
                    line = f"*D_NET {fields[1]} {float(fields[2]) * options.factor:.6g}\n"
                    nets += 1
                section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*END") else section
            elif section == "*CAP" and fields:
                if len(fields) not in (3, 4):
                    sys.exit(f"spef_scale: {options.spef}:{number}: capacitance line not understood")
                fields[-1] = f"{float(fields[-1]) * options.factor:.6g}"
                line = " ".join(fields) + "\n"
                values += 1
            target.write(line)
    if not nets or not values:
        sys.exit(f"spef_scale: {options.spef}: no nets or capacitances found")
    print(f"spef_scale: {nets} nets, {values} capacitances times {options.factor}")


if __name__ == "__main__":
    main()
