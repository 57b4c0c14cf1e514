# ---------------------------------------------------------------------------
# cholesky_cases.py
# Covariance entries and exact W for the Cholesky bench
# ---------------------------------------------------------------------------
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import che_model as cm  # noqa: E402
import gen_vectors as gv  # noqa: E402

# Tolerances come from the generated vector cases
CASES = os.path.join(ROOT, "tests", "cases")

# Vector scenarios whose W the bench checks
SCENARIOS = ["own_only", "no_taps", "noise_threshold", "late_neighbour", "saturating",
             "strong_neighbour", "pair_eight_ports", "zero_input", "partial_load"]


def case_entries(name):
    """Configuration, R1 floor, covariance entries and model W of one scenario."""
    scenario = [s for s in gv.scenarios() if s.name == name][0]
    scenario = gv.prepared(scenario)
    y, _ = gv.build_slot(scenario)
    model = cm.Model(scenario.config, y)
    result = model.run()[0]
    return scenario.config, result.floors[0], result.covariance, result.w


def write_case(name, folder):
    config, res_floor, entries, w = case_entries(name)
    n_prb = config.n_prb
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)

    # Settings line: n_prb load pair pivot_min res_floor w_tol, all hex
    with open(os.path.join(CASES, name, "meta.txt")) as handle:
        meta = dict(line.split() for line in handle if line.strip())
    with open(os.path.join(path, "settings.hex"), "w") as handle:
        handle.write("%x %x %x %x %x %x\n" % (n_prb, config.load, config.pair, config.pivot_min, res_floor,
                                               int(meta["w_tol"])))

    # Entries and expected W, one partition after another
    with open(os.path.join(path, "entries.hex"), "w") as entry_file, \
            open(os.path.join(path, "expected.hex"), "w") as expected_file:
        for p in range(cm.N_PART):
            for prb in range(n_prb):
                if (p, prb) in entries and (config.enable >> p) & 1:
                    mantissas, exponent = entries[(p, prb)]
                    low, high = cm.entry_words(mantissas, exponent)
                    w_mantissas, w_exponent, clamp = w[(p, prb)]
                    w_low, w_high = cm.entry_words(w_mantissas, w_exponent, clamp)
                else:
                    low = high = w_low = w_high = 0
                entry_file.write("%032x\n%032x\n" % (low, high))
                expected_file.write("%032x\n%032x\n" % (w_low, w_high))


def main(argv):
    folder = argv[1]
    names = argv[2:] or SCENARIOS
    for name in names:
        write_case(name, folder)
        print("wrote", name)


if __name__ == "__main__":
    main(sys.argv)
