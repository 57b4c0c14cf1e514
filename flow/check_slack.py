#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_slack.py
# Worst setup and hold slack from a timing report
# ---------------------------------------------------------------------------
import argparse
import re
import sys

SLACK_LINE = re.compile(r"^worst slack (max|min) (-?\d+(\.\d+)?)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    # Placed reports use ideal clocks, and hold is repaired only once the
    # tree stands; their target is setup alone. Hold is still printed.
    parser.add_argument("--setup-only", action="store_true",
                        help="judge setup alone; print hold without a verdict")
    args = parser.parse_args()

    failed = False
    for report in args.reports:
        found = {}
        with open(report) as handle:
            for line in handle:
                match = SLACK_LINE.match(line.strip())
                if match:
                    found[match.group(1)] = float(match.group(2))
        # A report without both figures cannot pass
        for kind, name in (("max", "setup"), ("min", "hold")):
            if kind not in found:
                print(f"FAIL {report}: no worst {name} slack in the report")
                failed = True
                continue
            slack = found[kind]
            if kind == "min" and args.setup_only:
                print(f"INFO {report}: worst {name} slack {slack:.1f} ps (not judged)")
                continue
            verdict = "PASS" if slack >= 0.0 else "FAIL"
            failed = failed or slack < 0.0
            print(f"{verdict} {report}: worst {name} slack {slack:.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
