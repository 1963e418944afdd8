"""Cycle count of one procedure's processing for a given LANES.

We count the cycles of each phase from the schedule of the specification and
a fixed set of per-step latencies, listed below so that the RTL can be held
against them. Intake runs alongside processing and is not counted. The real
figure comes from the testbench.
"""

import argparse
import math
import pathlib
import re

PATHS = 4
FFT_POINTS = 128
BUTTERFLIES = 64
CHANNELS = 79
ENTRIES = 36
ORDER = 8
COLUMNS = 4
ROUNDS = 16
SCAN_POINTS = 128

# Memories
MEMORY_LATENCY = 2

# Lane pipeline depth
LANE_LATENCY = 4

# IFFT, one butterfly a cycle
BUTTERFLY_LATENCY = 6
PEAK_LATENCY = 3

# Covariance
UNLOAD_CYCLES = 1
WRITE_PORTS = 2

# Column chain of pbr_music, per column
NORM_CYCLES = 2
DOT_CYCLES = 4
UPDATE_CYCLES = 3
ENERGY_CYCLES = 4
SCALE_CYCLES = 2

# We assume a table seed, one Newton step and an exact correction for both
# the square root and the reciprocal. Bit-serial units (17 and 18 cycles)
# lengthen the chain to about 210 cycles, and LANES 4 and up then miss the
# goal.
ISQRT_CYCLES = 5
RECIPROCAL_CYCLES = 5

# Scan
POWER_CYCLES = 3

# Results
RESULT_WORDS = 5


def ifft_cycles(lanes):
    # The in-order butterfly issue keeps every operand of the next stage more
    # than BUTTERFLY_LATENCY cycles old, so stages and paths follow each other
    # without a drain. Each path's peak search overlaps the next path's load.
    first_stage = FFT_POINTS
    other_stages = 6 * BUTTERFLIES
    per_path = first_stage + other_stages
    tail = MEMORY_LATENCY + BUTTERFLY_LATENCY + FFT_POINTS // 2 + MEMORY_LATENCY + PEAK_LATENCY
    return {
        "per path": per_path,
        "paths": PATHS * per_path,
        "pipeline and last peak search": tail,
        "total": PATHS * per_path + tail,
    }


def covariance_cycles(lanes):
    # One pass streams channels 0 to 78 through the window, and each lane
    # owns one entry of the group. The forward-backward sums, shift and
    # writes of a path hide under the next path's passes.
    groups = math.ceil(ENTRIES / lanes)
    per_pass = CHANNELS + UNLOAD_CYCLES
    per_path = groups * per_pass
    tail = MEMORY_LATENCY + LANE_LATENCY + math.ceil(ENTRIES / WRITE_PORTS)
    return {
        "passes per path": groups,
        "per pass": per_pass,
        "paths": PATHS * per_path,
        "pipeline and last write": tail,
        "total": PATHS * per_path + tail,
    }


def vector_cycles(lanes):
    return math.ceil(ORDER / lanes)


def chain_cycles(lanes):
    # Column c waits only for its projection on column c-1, because the
    # projections on earlier columns and the first norm run while column
    # c-1 is still in the square root and reciprocal.
    issue = vector_cycles(lanes) - 1
    total = NORM_CYCLES
    for c in range(COLUMNS):
        if c > 0:
            total += DOT_CYCLES + UPDATE_CYCLES + 2 * issue
        total += NORM_CYCLES + ENERGY_CYCLES + issue
        total += ISQRT_CYCLES + RECIPROCAL_CYCLES + SCALE_CYCLES + issue
    return total


def chain_lane_cycles(lanes):
    # dot products, updates, energy and scaling of one round
    vector_operations = sum(2 * c + 2 for c in range(COLUMNS))
    return vector_operations * vector_cycles(lanes)


def product_cycles(lanes):
    outputs = ORDER * COLUMNS
    return math.ceil(outputs / lanes) * ORDER


def subspace_cycles(lanes):
    # Paths 0 and 1, then 2 and 3, alternate round by round. Path A's column
    # chain runs while the lanes do path B's R*Q and A's own vector steps.
    chain = chain_cycles(lanes)
    lane_work = product_cycles(lanes) + chain_lane_cycles(lanes)
    half_round = max(chain, lane_work)
    load = 2 * (math.ceil(ENTRIES / WRITE_PORTS) + MEMORY_LATENCY)
    store = 2 * math.ceil(ORDER * COLUMNS / WRITE_PORTS)
    last_half = max(chain, chain_lane_cycles(lanes))
    per_pair = (load + product_cycles(lanes) + LANE_LATENCY
                + (2 * ROUNDS - 1) * half_round + last_half + store)
    return {
        "column chain": chain,
        "R*Q": product_cycles(lanes),
        "lane work per half round": lane_work,
        "half round": half_round,
        "per pair": per_pair,
        "total": 2 * per_pair,
    }


def scan_cycles(lanes):
    sums = SCAN_POINTS * COLUMNS
    per_path = math.ceil(sums / lanes) * ORDER
    first_load = math.ceil(ORDER * COLUMNS / WRITE_PORTS) + MEMORY_LATENCY
    tail = LANE_LATENCY + POWER_CYCLES + 1
    return {
        "per path": per_path,
        "first Q load": first_load,
        "total": first_load + PATHS * per_path + tail,
    }


def result_cycles(lanes):
    return {"total": RESULT_WORDS + 1}


PHASES = [
    ("IFFT", ifft_cycles),
    ("covariance", covariance_cycles),
    ("subspace", subspace_cycles),
    ("scan", scan_cycles),
    ("results", result_cycles),
]


def procedure_cycles(lanes):
    return {name: count(lanes)["total"] for name, count in PHASES}


def requirement(lanes):
    return 68000 / lanes + 2200


def operations_estimate(lanes):
    return 51328 / lanes + 2200


def detail(lanes):
    lines = [f"LANES = {lanes}", ""]
    for name, count in PHASES:
        figures = count(lanes)
        lines.append(f"{name}")
        for key, value in figures.items():
            lines.append(f"  {key:<28} {value:>8}")
    return lines


def summary(lane_range):
    names = [name for name, _ in PHASES]
    head = f"{'LANES':>5} " + " ".join(f"{name:>10}" for name in names)
    head += f" {'total':>8} {'estimate':>9} {'required':>9} {'ratio':>6} {'goal':>5}"
    lines = [head]
    for lanes in lane_range:
        cycles = procedure_cycles(lanes)
        total = sum(cycles.values())
        ratio = total / requirement(lanes)
        row = f"{lanes:>5} " + " ".join(f"{cycles[name]:>10}" for name in names)
        row += f" {total:>8} {operations_estimate(lanes):>9.0f} {requirement(lanes):>9.0f}"
        row += f" {ratio:>6.3f} {'met' if ratio <= 1.05 else 'MISS':>5}"
        lines.append(row)
    return lines


def package_lanes():
    package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "pbr_pkg.sv"
    if package.exists():
        found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", package.read_text())
        if found:
            return int(found.group(1))
    return 6


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=package_lanes())
    args = parser.parse_args()
    if not 2 <= args.lanes <= 8:
        parser.error("LANES is 2 to 8")

    print("\n".join(detail(args.lanes)))
    print()
    print("\n".join(summary(range(2, 9))))
    total = sum(procedure_cycles(args.lanes).values())
    ratio = total / requirement(args.lanes)
    print()
    print(f"LANES {args.lanes}: {total} cycles, {ratio:.3f} of 68000/LANES + 2200")
    return 0 if ratio <= 1.05 else 1


if __name__ == "__main__":
    raise SystemExit(main())
