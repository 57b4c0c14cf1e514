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

# Partitions of the block; the measured one is u_part0, enable bit 0
PARTITIONS = 8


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


def enable_masks(text):
    # Partition enable mask of each run, as RUN=MASK words
    masks = {}
    for word in text.split():
        run, mask = word.split("=")
        masks[run] = int(mask, 0)
    for run in RUNS:
        if run not in masks:
            sys.exit(f"power_ratio: no enable mask for {run}")
        if masks[run] and not masks[run] & 1:
            sys.exit(f"power_ratio: u_part0 is disabled in {run}, so it cannot stand for the enabled partitions")
    return masks


def verdicts(mean, label):
    # Ratios against the limits; the count of failures
    failed = 0
    for run, limit in LIMITS.items():
        ratio = mean[run] / mean["full"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"POWER {verdict} {label}{run}/full = {100 * ratio:.1f}% (limit {100 * limit:.0f}%)")
    return failed


def block_power(args, offsets, top):
    # The top's cells and eight partitions, window by window
    # An enabled partition takes u_part0's window of the same run, and a
    # disabled one u_part0's idle window: its clock is stopped at the top.
    masks = enable_masks(args.enable)
    part_folder = Path(args.part_folder)
    part = {}
    for run in RUNS:
        if not (part_folder / f"{run}.tsv").exists():
            sys.exit(f"power_ratio: no {run}.tsv in {part_folder}")
        part[run] = window_power(part_folder / f"{run}.tsv")
        if len(part[run]) != len(offsets[run]):
            sys.exit(f"power_ratio: {run}: {len(offsets[run])} windows of the top, {len(part[run])} of u_part0")
        if (part_folder / f"{run}.log").exists() and window_offsets(part_folder / f"{run}.log") != offsets[run]:
            sys.exit(f"power_ratio: {run}: u_part0 windows start elsewhere than the top's")
    block = {}
    for run in RUNS:
        enabled = bin(masks[run] & (2**PARTITIONS - 1)).count("1")
        print(f"{run:8} enable {masks[run]:#04x}: {enabled} partitions as u_part0 {run}, "
              f"{PARTITIONS - enabled} as u_part0 idle")
        block[run] = []
        for window in range(len(top[run])):
            partitions = enabled * part[run][window] + (PARTITIONS - enabled) * part["idle"][window]
            block[run].append(top[run][window] + partitions)
    return part, block


def print_runs(title, power):
    # Mean and windows of each run, in mW
    mean = {}
    print(title)
    for run in RUNS:
        mean[run] = sum(power[run]) / len(power[run])
        windows = " ".join(f"{value:.3f}" for value in power[run])
        print(f"{run:8} mean {mean[run]:8.3f} mW   windows {windows}")
    return mean


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="RUN.log and RUN.tsv of each run")
    parser.add_argument("--covers", required=True, help="what the figures cover")
    parser.add_argument("--part-folder", help="RUN.tsv of u_part0: --folder then holds the top's, and the ratios are the block's")
    parser.add_argument("--enable", default="full=0xff partial=0xff idle=0x00",
                        help="partition enable mask of each run, as RUN=MASK words")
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
    if args.part_folder:
        print("top cells")
    for run in RUNS:
        mean[run] = sum(power[run]) / len(power[run])
        windows = " ".join(f"{value:.3f}" for value in power[run])
        errors = bench_errors(folder / f"{run}.log")
        print(f"{run:8} mean {mean[run]:8.3f} mW   windows {windows}   bench errors {errors}")

    # Ratios of one design, or of the block
    if not args.part_folder:
        return 1 if verdicts(mean, "") else 0
    part, block = block_power(args, offsets, power)
    part_mean = print_runs("u_part0", part)
    for run in LIMITS:
        print(f"u_part0 alone {run}/full = {100 * part_mean[run] / part_mean['full']:.1f}%")
    block_mean = print_runs("block", block)
    return 1 if verdicts(block_mean, "block ") else 0


if __name__ == "__main__":
    sys.exit(main())
