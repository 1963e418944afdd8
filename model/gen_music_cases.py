"""Cases of tests/cases aimed at the arithmetic of the subspace iteration.

They use the scene, modem and file machinery of gen_cases.py and are written
the same way, from fixed seeds.
"""

import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import pbr_model as model


class RecordedLevel(int):
    """The residue level, keeping every residue that the rule compares with it."""

    def __init__(self, value):
        self.residues = []

    def __gt__(self, residue):
        self.residues.append(residue)
        return int.__gt__(self, residue)


def dropped_residues(case):
    """Runs the case and gives the residues that the residue rule set to zero."""
    plain = model.RESIDUE_LEVEL
    level = RecordedLevel(plain)
    model.RESIDUE_LEVEL = level
    try:
        case.run()
    finally:
        model.RESIDUE_LEVEL = plain

    # A zero residue is a column dropped in an earlier round.
    return [residue for residue in level.residues if 0 < residue < plain]


def first_paths_within(case, bins):
    def check(engine):
        for entry in engine.trace:
            scene = case.truth[entry["number"]]
            for path, result in enumerate(entry["paths"]):
                delay = model.first_path_delay(result["m0"], result["t1"]) / 16
                if not result["valid"] or abs(delay - scene.direct_delay(path)) > bins:
                    return False
        return True
    return check


# With a single ray and no added noise R has one eigenvalue above its
# rounding. Columns 1 to 3 are then close to column 0, and what their
# projections leave is 1 to 3 LSB, well below the residue level, so the rule
# sets them to zero in the first round and Q keeps column 0 only. The
# rounding of the tone words is the only noise.
def case_rank_one():
    case = gen_cases.Case("rank_one", 7, 1111, 0.0)
    case.hop, sequences = gen_cases.make_hop(case.rng)
    case.writes.append((0x000, gen_cases.CTRL_RUN))
    rng = case.rng
    rays = [[(rng.uniform(8.0, 120.0), 5000.0, rng.uniform(0, 2 * math.pi))] for _ in range(gen_cases.PATHS)]
    sequence = rng.randrange(8)
    case.add(gen_cases.Scene(rays), gen_cases.procedure_specs(sequence, sequences[sequence]), 0)

    residues = dropped_residues(case)
    largest = max(residues, default=0)
    case.intents.append((f"{len(residues)} columns set to zero by the residue rule, from residues of at most "
                         f"{largest} LSB",
                         lambda engine: len(residues) == (model.COLUMNS - 1) * gen_cases.PATHS and largest <= 3))
    case.intents.append(("every path valid",
                         lambda engine: all(result["valid"] for entry in engine.trace
                                            for result in entry["paths"])))
    return case


CLEAN_AMPLITUDE = 12000.0
CLEAN_NOISE = (0.0, 30.0, 60.0)


# One ray per path at phase 0 and no frequency offset, so the tone product of
# channel k is 12000 exp(-j 2 pi k d / 128) plus the noise of its procedure.
# The local tones of 14000 to 16000 leave the reflector tones at about
# 24,600 to 28,100, clear of the clip. R is close to rank one, and without
# the residue rule every first path of the case comes out 1.7 to 4.9 bins
# early.
def case_clean_path():
    case = gen_cases.Case("clean_path", 808, 0, 0.0)
    case.hop, sequences = gen_cases.make_hop(case.rng)
    case.writes.append((0x000, gen_cases.CTRL_RUN))
    rng = case.rng
    for number, noise in enumerate(CLEAN_NOISE):
        case.modem.noise = noise
        rays = [[(rng.uniform(4.0, 94.0), CLEAN_AMPLITUDE, 0.0)] for _ in range(gen_cases.PATHS)]
        case.add(gen_cases.Scene(rays), gen_cases.procedure_specs(0, sequences[0]), number)

    case.intents.append(("no tone rejected", lambda engine: not engine.queue_words))
    case.intents.append(("every path valid, its first path within one bin of its ray",
                         first_paths_within(case, 1.0)))
    return case


CASES = {
    "rank_one": case_rank_one,
    "clean_path": case_clean_path,
}


if __name__ == "__main__":
    raise SystemExit(gen_cases.main(CASES, "write the subspace cases of tests/cases"))
