# ---------------------------------------------------------------------------
# flat_summary.py
# Flat timing summary and per-level differences
# ---------------------------------------------------------------------------
import sys
from pathlib import Path

MODES = ["func", "mbist", "shift"]
CORNERS = ["SS", "FF"]
CHECKS = ["setup", "hold"]

# Flat class against the level run that times the same paths
LEVEL_OF_CLASS = {"cross": "top", "top": "top", "part": "part"}


def read_rows(folder):
    rows = {}
    for path in sorted(Path(folder).glob("*.tsv")):
        for line in path.read_text().splitlines():
            scope, mode, corner, check, path_class, slack, start, end = line.split("\t")
            value = float(slack) if slack else None
            rows[(scope, mode, corner, check, path_class)] = (value, start, end)
    return rows


def text(value):
    return "-" if value is None else f"{value:8.1f}"


def main():
    folder = sys.argv[1]
    modes = sys.argv[2].split() if len(sys.argv) > 2 else MODES
    corners = sys.argv[3].split() if len(sys.argv) > 3 else CORNERS
    rows = read_rows(folder)

    # Every run present
    missing = []
    for mode in modes:
        for corner in corners:
            for scope in ["flat", "top", "part"]:
                if (scope, mode, corner, "setup", "all") not in rows:
                    missing.append(f"{scope} {mode} {corner}")
    if missing:
        print("missing runs: " + ", ".join(missing))
        return 1

    # Flat worst slack
    print("Flat worst slack, ps")
    print(f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8} {'setup x':>8} {'hold x':>8}")
    for mode in modes:
        for corner in corners:
            values = [rows[("flat", mode, corner, check, path_class)][0]
                      for path_class in ["all", "cross"] for check in CHECKS]
            print(f"{mode:6} {corner:6} " + " ".join(text(value) for value in values))
    print("(x: worst path across a partition boundary)")
    print()

    # Worst paths across partition boundaries
    print("Worst paths across partition boundaries")
    for mode in modes:
        for corner in corners:
            for check in CHECKS:
                slack, start, end = rows[("flat", mode, corner, check, "cross")]
                print(f"{mode:6} {corner:3} {check:5} {text(slack)}  {start} -> {end}")
    print()

    # Difference from the levels
    print("Flat against the levels, ps (difference = flat - level)")
    print(f"{'mode':6} {'corner':6} {'check':6} {'class':6} {'flat':>8} {'level':>8} {'diff':>8}")
    for mode in modes:
        for corner in corners:
            for check in CHECKS:
                for path_class, level in LEVEL_OF_CLASS.items():
                    flat = rows[("flat", mode, corner, check, path_class)][0]
                    alone = rows[(level, mode, corner, check, path_class)][0]
                    difference = None if flat is None or alone is None else flat - alone
                    print(f"{mode:6} {corner:6} {check:6} {path_class:6} {text(flat)} {text(alone)} {text(difference)}")
    print("(cross and top: top with the partition's Liberty view; part: the partition alone)")
    print()

    # Verdict: every flat path meets setup and hold in every mode and corner
    misses = []
    for mode in modes:
        for corner in corners:
            for check in CHECKS:
                slack, start, end = rows[("flat", mode, corner, check, "all")]
                if slack is None:
                    misses.append(f"{mode} {corner} {check}: no path reported")
                elif slack < 0:
                    misses.append(f"{mode} {corner} {check} {slack:.1f} ps: {start} -> {end}")
    for miss in misses:
        print(f"FLAT MISS {miss}")
    print(f"flat timing: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
