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


def residual_columns(case):
    """Runs the case and counts columns of at most 3 LSB with a negative part after their projections."""
    norms = []
    plain = model.norm_vector

    def recorded(vector):
        norms.append(vector)
        return plain(vector)

    model.norm_vector = recorded
    try:
        engine = case.run()
    finally:
        model.norm_vector = plain

    # Each column is normalized twice, the second time after its projections.
    count = 0
    for vector in norms[1::2]:
        parts = [part for element in vector for part in element]
        if 0 < max(abs(part) for part in parts) <= 3 and min(parts) < 0:
            count += 1
    return engine, count


# With a single ray and no added noise R has one eigenvalue above its
# rounding. Columns 1 to 3 are then close to column 0, and what their
# projections leave is a few LSB, so their second norm shifts by 12 bits or
# more and depends on the low bits of the largest part. The rounding of the
# tone words is the only noise.
def case_rank_one():
    case = gen_cases.Case("rank_one", 7, 1111, 0.0)
    case.hop, sequences = gen_cases.make_hop(case.rng)
    case.writes.append((0x000, gen_cases.CTRL_RUN))
    rng = case.rng
    rays = [[(rng.uniform(8.0, 120.0), 5000.0, rng.uniform(0, 2 * math.pi))] for _ in range(gen_cases.PATHS)]
    sequence = rng.randrange(8)
    case.add(gen_cases.Scene(rays), gen_cases.procedure_specs(sequence, sequences[sequence]), 0)

    engine, count = residual_columns(case)
    case.intents.append((f"{count} columns of at most 3 LSB with a negative part after their projections",
                         lambda engine: count >= 8))
    case.intents.append(("every path valid",
                         lambda engine: all(result["valid"] for entry in engine.trace
                                            for result in entry["paths"])))
    return case


CASES = {
    "rank_one": case_rank_one,
}


if __name__ == "__main__":
    raise SystemExit(gen_cases.main(CASES, "write the subspace cases of tests/cases"))
