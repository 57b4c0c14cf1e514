#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_vt_share.py
# SLVT share of the placed standard cells
# ---------------------------------------------------------------------------
import argparse
import re
import sys

# Cell name suffixes of the ASAP7 threshold flavours
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}

# Physical-only cells carry no function and are left out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")


def count_flavours(def_path):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("-"):
                continue
            master = line.split()[2]
            if PHYSICAL.match(master) or not master.endswith(tuple(FLAVOURS)):
                continue
            for suffix, flavour in FLAVOURS.items():
                if master.endswith(suffix):
                    counts[flavour] += 1
                    break
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-pct", type=float, default=28.0)
    args = parser.parse_args()

    counts = count_flavours(args.def_file)
    total = sum(counts.values())
    if total == 0:
        print("FAIL vt_share: no standard cell found in", args.def_file)
        return 1
    share = 100.0 * counts["SLVT"] / total
    print(f"cells {total}: SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']}")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict} vt_share: SLVT {share:.1f}% of cells (at most {args.max_pct}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
