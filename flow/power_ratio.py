# ---------------------------------------------------------------------------
# power_ratio.py
# Idle and partial-load power against full load
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# The specification's limits, standard cells at SS
LIMITS = {"idle": 0.15, "partial": 0.40}
RUNS = ["full", "partial", "idle"]


def window_offsets(log_path):
    # Window starts from the slot start, as the bench wrapper prints them
    text = Path(log_path).read_text()
    if "POWER windows done" not in text:
        sys.exit(f"power_ratio: {log_path}: the run ended before its last window")
    start = re.search(r"POWER slot start at cycle (\d+)", text)
    if not start:
        sys.exit(f"power_ratio: {log_path}: no slot start")
    reference = int(start.group(1))
    return [int(cycle) - reference for cycle in re.findall(r"POWER window \d+ from cycle (\d+)", text)]


def bench_errors(log_path):
    # Failed checks and assertions of the bench, which do not stop the run
    text = Path(log_path).read_text()
    return len(re.findall(r"^(?:FAIL:|\[\d+\] %Error)", text, re.M))


def window_power(table_path):
    lines = Path(table_path).read_text().splitlines()
    header = lines[0].split("\t")
    column = header.index("total_mw")
    return [float(line.split("\t")[column]) for line in lines[1:]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="RUN.log and RUN.tsv of each run")
    parser.add_argument("--covers", required=True, help="what the figures cover")
    args = parser.parse_args()
    folder = Path(args.folder)

    # Same windows in every run
    offsets = {}
    power = {}
    for run in RUNS:
        for suffix in ("log", "tsv"):
            if not (folder / f"{run}.{suffix}").exists():
                sys.exit(f"power_ratio: no {run}.{suffix} in {folder}")
        offsets[run] = window_offsets(folder / f"{run}.log")
        power[run] = window_power(folder / f"{run}.tsv")
        if len(power[run]) != len(offsets[run]):
            sys.exit(f"power_ratio: {run}: {len(offsets[run])} windows simulated, {len(power[run])} priced")
    for run in RUNS[1:]:
        if offsets[run] != offsets["full"]:
            sys.exit(f"power_ratio: {run} windows start at {offsets[run]}, full load at {offsets['full']}")

    # Mean power of each run
    print(f"Standard-cell power at SS, {len(offsets['full'])} windows of one slot: {args.covers}")
    print(f"window start, cycles from slot start: {' '.join(str(offset) for offset in offsets['full'])}")
    mean = {}
    for run in RUNS:
        mean[run] = sum(power[run]) / len(power[run])
        windows = " ".join(f"{value:.3f}" for value in power[run])
        errors = bench_errors(folder / f"{run}.log")
        print(f"{run:8} mean {mean[run]:8.3f} mW   windows {windows}   bench errors {errors}")

    # Ratios
    failed = 0
    for run, limit in LIMITS.items():
        ratio = mean[run] / mean["full"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"POWER {verdict} {run}/full = {100 * ratio:.1f}% (limit {100 * limit:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
