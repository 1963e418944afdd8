"""Scenario generator for the cases in tests/cases.

Each case is a small radio scene of antenna paths with one or two rays, which
a modem model turns into tone words with random local oscillator phases, a
residual frequency offset and noise. The reference model then runs the
stimulus and gives the expected queue words, result words and profile
memory. All randomness comes from fixed seeds, so a rerun gives the same
files.
"""

import argparse
import cmath
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import case_files
import pbr_model as model

# the seven channels that Bluetooth channel sounding leaves out
UNUSED_CHANNELS = (0, 1, 23, 24, 25, 77, 78)
STEPS = 72
PATHS = 4
CTRL_RUN = 0x3D

# Noise per component in LSB of the two-way product. The physical cases use
# 150 LSB, about 27 dB on a direct ray of 5000, and the others 3 LSB. The
# first paths land within a bin of the direct ray at both levels, since the
# subspace iteration drops the columns that are left as rounding.
NOISE_PHYSICAL = 150.0
NOISE_SMALL = 3.0


class Scene:
    """Rays of every antenna path, each (delay in bins, amplitude, phase)."""

    def __init__(self, rays):
        self.rays = rays

    def product(self, path, channel):
        total = 0j
        for delay, amplitude, phase in self.rays[path]:
            total += amplitude * cmath.exp(1j * (phase - 2 * math.pi * channel * delay / 128))
        return total

    def direct_delay(self, path):
        return self.rays[path][0][0]


def two_ray_scene(rng, direct, amplitude=5000.0, spread=0.4, second=True):
    rays = []
    for _ in range(PATHS):
        delay = direct + rng.uniform(-spread, spread)
        path_rays = [(delay, amplitude, rng.uniform(0, 2 * math.pi))]
        if second:
            path_rays.append((delay + rng.uniform(3.0, 9.0), amplitude * rng.uniform(0.30, 0.45),
                              rng.uniform(0, 2 * math.pi)))
        rays.append(path_rays)
    return Scene(rays)


class Modem:
    def __init__(self, rng, rate, noise):
        self.rng = rng
        self.rate = rate
        self.noise = noise

    def word(self, scene, spec):
        if "word" in spec:
            return spec["word"]
        rng = self.rng
        measured = scene.product(spec["path"], spec.get("physical", spec["channel"]))
        measured *= spec.get("gain", 1.0) * cmath.exp(1j * spec.get("twist", 0.0))
        measured += complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))

        # The engine takes off exp(+j phi) of the step's residual offset.
        phi = (spec["step"] * self.rate) % 65536
        measured *= cmath.exp(2j * math.pi * phi / 65536)

        local = rng.uniform(14000, 16000) * spec.get("local_gain", 1.0)
        local *= cmath.exp(1j * rng.uniform(0, 2 * math.pi))
        reflector = measured * 32768 / local
        li, lq = clamp_round(local)
        ri, rq = clamp_round(reflector)

        quality = spec.get("quality")
        if quality is None:
            quality = rng.randint(1, 3)
        return model.tone_word(li, lq, ri, rq, spec["channel"], spec["path"], spec["sequence"],
                               spec.get("first", 0), spec.get("last", 0), quality)


def clamp_round(value):
    return (max(-32768, min(32767, round(value.real))),
            max(-32768, min(32767, round(value.imag))))


def make_hop(rng, unused=UNUSED_CHANNELS):
    channels = [k for k in range(model.CHANNELS) if k not in unused]
    hop = []
    sequences = []
    for _ in range(8):
        order = channels[:]
        rng.shuffle(order)
        sequences.append(order)
        hop += order + [0x7F] * (128 - len(order))
    return hop, sequences


def procedure_specs(sequence, order, steps=STEPS, first_step=0):
    specs = []
    for step in range(first_step, first_step + steps):
        for path in range(PATHS):
            specs.append({"step": step, "path": path, "channel": order[step],
                          "sequence": sequence})
    specs[0]["first"] = 1
    specs[-1]["last"] = 1
    return specs


def find_spec(specs, step, path):
    for spec in specs:
        if spec["step"] == step and spec["path"] == path:
            return spec
    raise KeyError((step, path))


def earlier_neighbors(order, step):
    """Neighbor channels of step's channel that the hop order brought earlier."""
    position = {channel: index for index, channel in enumerate(order)}
    channel = order[step]
    return [k for k in (channel - 1, channel + 1) if k in position and position[k] < step]


class Case:
    def __init__(self, name, seed, rate, noise):
        self.name = name
        self.rng = random.Random(seed)
        self.modem = Modem(self.rng, rate, noise)
        self.writes = [(0x008, rate & 0xFFFF)]
        self.tones = []
        self.truth = {}
        self.intents = []
        self.hop = None

    def add(self, scene, specs, number=None):
        for spec in specs:
            self.tones.append(self.modem.word(scene, spec))
        if number is not None:
            self.truth[number] = scene

    def run(self):
        return case_files.replay(self.hop, self.writes, self.tones)


# Amplitude bound

AMP_RATIO = 12
NUDGES = sorted(((di, dq) for di in range(-40, 41) for dq in range(-40, 41)),
                key=lambda nudge: (abs(nudge[0]) + abs(nudge[1]), nudge))


def tone_product(word, step, rate):
    fields = model.tone_fields(word)
    pi, pq = model.two_way_product(fields["li"], fields["lq"], fields["ri"], fields["rq"])
    return model.rotate(pi, pq, step, rate)


def bound_magnitude(reference, larger, inside):
    """Magnitude of a tone just inside or just outside the amplitude test against one operand."""
    if larger:
        edge = AMP_RATIO * reference // 4
        return edge if inside else edge + 1
    edge = -(-4 * reference // AMP_RATIO)
    return edge if inside else edge - 1


def with_magnitude(word, step, rate, target):
    """The tone word with its reflector tone scaled and nudged until m(y) is exactly target."""
    fields = model.tone_fields(word)
    scale = target / model.magnitude(*tone_product(word, step, rate))

    # A strong tone needs a stronger local tone too, or the reflector tone clips.
    local_scale = 1.0
    reflector_peak = max(abs(fields["ri"]), abs(fields["rq"])) * scale
    if reflector_peak > 30000:
        local_scale = min(reflector_peak / 30000, 30000 / max(abs(fields["li"]), abs(fields["lq"])))
    li = round(fields["li"] * local_scale)
    lq = round(fields["lq"] * local_scale)
    ri = round(fields["ri"] * scale / local_scale)
    rq = round(fields["rq"] * scale / local_scale)
    for di, dq in NUDGES:
        candidate = model.tone_word(li, lq, ri + di, rq + dq, fields["channel"],
                                    fields["path"], fields["sequence"], fields["first"], fields["last"],
                                    fields["quality"])
        if model.magnitude(*tone_product(candidate, step, rate)) == target:
            return candidate
    raise ValueError(f"no reflector tone gives magnitude {target}")


# the four tones of one operand: larger or smaller than it, just inside or just outside
BOUND_KINDS = [(True, True), (True, False), (False, True), (False, False)]


def neighbor_bounds(specs, words, order, rate, paths):
    """Tones at the amplitude bound against one received neighbor, k-1 or k+1, with no history.

    Each bound tone has one neighbor received before it and the other one later,
    so only that operand decides. Bound tones and their neighbors are kept apart.
    """
    position = {channel: index for index, channel in enumerate(order)}
    taken = set()
    bounds = []
    for offset in (-1, 1):
        for larger, inside in BOUND_KINDS:
            found = None
            for step in range(8, STEPS - 1):
                channel = order[step]
                near = channel + offset
                far = channel - offset
                if near not in position or position[near] >= step:
                    continue
                if far in position and position[far] < step:
                    continue
                for path in paths:
                    spec = find_spec(specs, step, path)
                    neighbor = find_spec(specs, position[near], path)
                    if {(step, path), (position[near], path)} & taken:
                        continue
                    if spec.get("quality") == 0 or neighbor.get("quality") == 0:
                        continue
                    found = (spec, neighbor)
                    break
                if found:
                    break
            spec, neighbor = found
            for step in (spec["step"] - 1, spec["step"], spec["step"] + 1, neighbor["step"]):
                for path in range(PATHS):
                    taken.add((step, path))
            reference = model.magnitude(*tone_product(words[specs.index(neighbor)], neighbor["step"], rate))
            index = specs.index(spec)
            target = bound_magnitude(reference, larger, inside)
            words[index] = with_magnitude(words[index], spec["step"], rate, target)
            bounds.append((spec["step"], spec["path"], inside))
    return bounds


def history_bounds(specs, words, order, rate, history, paths):
    """Tones at the amplitude bound against their history, with no neighbor received.

    history maps (channel, path) to the previous procedure's word and step.
    """
    position = {channel: index for index, channel in enumerate(order)}
    taken = set()
    bounds = []
    for larger, inside in BOUND_KINDS:
        found = None
        for step in range(1, STEPS - 1):
            channel = order[step]
            if any(k in position and position[k] < step for k in (channel - 1, channel + 1)):
                continue
            for path in paths:
                if (channel, path) not in history or (step, path) in taken:
                    continue
                if find_spec(specs, step, path).get("quality") == 0:
                    continue
                found = find_spec(specs, step, path)
                break
            if found:
                break
        spec = found
        for step in (spec["step"] - 1, spec["step"], spec["step"] + 1):
            for path in range(PATHS):
                taken.add((step, path))
        old_word, old_step = history[(spec["channel"], spec["path"])]
        reference = model.magnitude(*tone_product(old_word, old_step, rate))
        index = specs.index(spec)
        words[index] = with_magnitude(words[index], spec["step"], rate, bound_magnitude(reference, larger, inside))
        bounds.append((spec["step"], spec["path"], inside))
    return bounds


def bounds_as_planned(number, bounds):
    """Outside tones are rejected for amplitude alone, inside tones are not rejected."""
    def check(engine):
        found = {}
        for word in engine.queue_words:
            if word >> 60 == 3 and word >> 52 & 0xFF == number:
                found[(word >> 36 & 0x7F, word >> 50 & 3)] = word >> 30 & 0x3F
        return all(found.get((step, path)) == (None if inside else model.REASON_AMPLITUDE)
                   for step, path, inside in bounds)
    return check


# Cases

def case_workload():
    case = Case("workload", 101, -1234, NOISE_PHYSICAL)
    case.hop, sequences = make_hop(case.rng)
    case.writes.append((0x000, CTRL_RUN))
    for number in range(4):
        sequence = case.rng.randrange(8)
        scene = two_ray_scene(case.rng, case.rng.uniform(10, 60))
        case.add(scene, procedure_specs(sequence, sequences[sequence]), number)
    case.intents.append(("no genuine tone rejected", lambda engine: not engine.queue_words))
    case.intents.append(("every path valid",
                         lambda engine: all(result["valid"] for entry in engine.trace
                                            for result in entry["paths"])))
    return case


def case_hop_order():
    case = Case("hop_order", 202, 517, NOISE_PHYSICAL)
    case.hop, sequences = make_hop(case.rng)
    case.writes.append((0x000, CTRL_RUN))
    sequence = 5
    order = sequences[sequence]
    specs = procedure_specs(sequence, order)

    # Path 2 misses channels so that only a few runs of eight remain.
    starved = (10, 19, 30, 35, 44, 53, 62, 71)
    for spec in specs:
        if spec["path"] == 2 and spec["channel"] in starved:
            spec["quality"] = 0
    for path in (0, 1, 3):
        for step in case.rng.sample(range(1, STEPS - 1), 4):
            find_spec(specs, step, path)["quality"] = 0

    # A late direct ray makes the peak search read far into each profile.
    scene = two_ray_scene(case.rng, 96.0)
    words = [case.modem.word(scene, spec) for spec in specs]
    bounds = neighbor_bounds(specs, words, order, case.modem.rate, (0, 1, 3))
    case.tones += words
    case.truth[0] = scene
    case.intents.append(("amplitude bounds against k-1 and k+1", bounds_as_planned(0, bounds)))
    case.intents.append(("path 2 invalid", lambda engine: engine.trace[0]["paths"][2]["valid"] is False))
    case.intents.append(("paths 0, 1, 3 valid",
                         lambda engine: all(engine.trace[0]["paths"][p]["valid"] for p in (0, 1, 3))))
    return case


def case_channels():
    case = Case("channels", 303, 2222, NOISE_SMALL)
    case.hop, sequences = make_hop(case.rng, unused=(1, 2, 23, 24, 25, 76, 77))
    case.writes.append((0x000, CTRL_RUN))
    sequence = 2
    order = sequences[sequence]
    specs = procedure_specs(sequence, order)

    edges = {order.index(0), order.index(78)}
    candidates = [step for step in range(1, STEPS - 1) if step not in edges]
    illegal = [79, 80, 91, 100, 113, 126, 127]
    for channel, step in zip(illegal, case.rng.sample(candidates, len(illegal))):
        spec = find_spec(specs, step, case.rng.randrange(PATHS))
        spec["physical"] = spec["channel"]
        spec["channel"] = channel
    specs[-1]["physical"] = specs[-1]["channel"]
    specs[-1]["channel"] = 127

    scene = two_ray_scene(case.rng, 18.0)
    case.add(scene, specs, 0)

    sequence = 6
    case.add(scene, procedure_specs(sequence, sequences[sequence], steps=12), 1)

    def all_channel_rejects(engine):
        reasons = [word >> 30 & 0x3F for word in engine.queue_words if word >> 60 == 3]
        return len(reasons) == len(illegal) + 1 and all(reason == 1 for reason in reasons)

    case.intents.append(("illegal channels rejected with reason channel", all_channel_rejects))
    case.intents.append(("channels 0 and 78 stored on every path",
                         lambda engine: all(engine.received[path][0] >> k & 1
                                            for path in range(PATHS) for k in (0, 78))))
    case.intents.append(("both procedures processed",
                         lambda engine: [t["number"] for t in engine.trace] == [0, 1]))
    return case


def case_attacks():
    case = Case("attacks", 404, -3000, NOISE_PHYSICAL)
    case.hop, sequences = make_hop(case.rng)
    case.writes.append((0x014, 2))
    case.writes.append((0x000, CTRL_RUN))
    sequence = 3
    order = sequences[sequence]
    scene = two_ray_scene(case.rng, 24.0)

    first = procedure_specs(sequence, order)
    first_words = [case.modem.word(scene, spec) for spec in first]
    case.tones += first_words
    case.truth[0] = scene

    second = procedure_specs(sequence, order)
    planned = {}
    both_before = [s for s in range(2, STEPS - 1) if len(earlier_neighbors(order, s)) == 2]
    one_before = [s for s in range(2, STEPS - 1) if len(earlier_neighbors(order, s)) >= 1]
    rng = case.rng

    # replayed tones, copied word for word from the first procedure
    for step in rng.sample(range(3, STEPS - 1), 3):
        path = rng.randrange(PATHS)
        if (step, path) in planned:
            continue
        index = second.index(find_spec(second, step, path))
        second[index] = {"step": step, "path": path, "channel": order[step],
                         "sequence": sequence, "word": first_words[index]}
        planned[(step, path)] = model.REASON_REPLAY

    # reflected tones, four times the amplitude
    for step in rng.sample(one_before, 3):
        path = rng.randrange(PATHS)
        if (step, path) in planned:
            continue
        spec = find_spec(second, step, path)
        spec["gain"] = 4.0
        spec["local_gain"] = 2.0
        planned[(step, path)] = model.REASON_AMPLITUDE

    # hop mismatch on a channel outside the sequence
    step = rng.choice([s for s in range(3, STEPS - 1) if all((s, p) not in planned for p in range(PATHS))])
    spec = find_spec(second, step, 1)
    spec["channel"] = 24
    planned[(step, 1)] = model.REASON_HOP

    # duplicate, the previous step's channel again
    step = rng.choice([s for s in range(5, STEPS - 1) if all((s, p) not in planned for p in range(PATHS))
                       and all((s - 1, p) not in planned for p in range(PATHS))])
    spec = find_spec(second, step, 2)
    spec["channel"] = order[step - 1]
    planned[(step, 2)] = model.REASON_HOP | model.REASON_DUPLICATE

    # phase-slope break, a third of a turn off
    step = rng.choice([s for s in both_before if all((s, p) not in planned for p in range(PATHS))])
    spec = find_spec(second, step, 3)
    spec["twist"] = 2 * math.pi / 3
    planned[(step, 3)] = model.REASON_SLOPE

    case.add(scene, second, 1)

    def reasons_as_planned(engine):
        found = {}
        for word in engine.queue_words:
            if word >> 60 == 3 and word >> 52 & 0xFF == 1:
                found[(word >> 36 & 0x7F, word >> 50 & 3)] = word >> 30 & 0x3F
        return all(found.get(key, 0) & bits == bits for key, bits in planned.items())

    case.intents.append(("every attack rejected with its reason", reasons_as_planned))
    return case


def case_aborts():
    case = Case("aborts", 505, 777, NOISE_PHYSICAL)
    case.hop, sequences = make_hop(case.rng)
    case.writes.append((0x024, 0x7))
    case.writes.append((0x000, CTRL_RUN))
    scene = two_ray_scene(case.rng, 40.0)

    orphans = []
    for step in range(3):
        orphans.append({"step": step, "path": step, "channel": sequences[0][step], "sequence": 0})
    case.add(scene, orphans)

    sequence = 1
    cut = procedure_specs(sequence, sequences[sequence], steps=20)
    cut[-1].pop("last")
    cut_words = [case.modem.word(scene, spec) for spec in cut]
    case.tones += cut_words
    history = {(spec["channel"], spec["path"]): (word, spec["step"]) for spec, word in zip(cut, cut_words)}

    sequence = 4
    complete = procedure_specs(sequence, sequences[sequence])
    words = [case.modem.word(scene, spec) for spec in complete]
    bounds = history_bounds(complete, words, sequences[sequence], case.modem.rate, history, range(PATHS))
    case.tones += words
    case.truth[1] = scene

    tail = [{"step": 0, "path": 0, "channel": sequences[4][0], "sequence": 4},
            {"step": 1, "path": 0, "channel": sequences[4][1], "sequence": 4}]
    case.add(scene, tail)

    case.intents.append(("one ABORT of procedure 0 by a new first tone",
                         lambda engine: [w for w in engine.queue_words if w >> 60 == 4]
                         == [model.abort_word(0, engine.trace[0]["accepted"], 0)]))
    case.intents.append(("five orphans", lambda engine: engine.orphans == 5))
    case.intents.append(("amplitude bounds against the history", bounds_as_planned(1, bounds)))
    case.intents.append(("procedure 1 processed",
                         lambda engine: [t["number"] for t in engine.trace if not t["aborted"]] == [1]))
    return case


def case_slots():
    case = Case("slots", 606, 4321, NOISE_SMALL)
    case.hop, sequences = make_hop(case.rng)
    case.writes.append((0x000, CTRL_RUN))
    for number in range(7):
        sequence = number % 8
        scene = two_ray_scene(case.rng, case.rng.uniform(10, 60), second=False)
        case.add(scene, procedure_specs(sequence, sequences[sequence], steps=1), number)
    case.intents.append(("seven procedures processed", lambda engine: engine.done == 7))
    return case


# Slope steps at the low end of the tone products

SLOPE_CAUGHT = (25, 30, 45, 60, 90, -90, 120)
SLOPE_PASSED = (10, 15, 20, -20)
SLOPE_AMPLITUDES = (2060, 2250, 2450, 2650)
SLOPE_PRODUCTS = (2048, 3000)


def spread_steps(order, candidates, count, rng):
    """count steps of candidates whose channels are at least two apart."""
    chosen = []
    for step in rng.sample(candidates, len(candidates)):
        if all(abs(order[step] - order[other]) >= 2 for other in chosen):
            chosen.append(step)
        if len(chosen) == count:
            return sorted(chosen)
    raise ValueError(f"only {len(chosen)} of {count} steps found")


def case_slope():
    case = Case("slope", 707, 1500, NOISE_SMALL)
    case.hop, sequences = make_hop(case.rng)
    case.writes.append((0x014, 2))
    case.writes.append((0x000, CTRL_RUN))
    sequence = 6
    order = sequences[sequence]
    rng = case.rng

    # one ray per path, so the phase runs straight across the channels
    rays = [[(rng.uniform(20.0, 40.0), amplitude, rng.uniform(0, 2 * math.pi))]
            for amplitude in SLOPE_AMPLITUDES]
    scene = Scene(rays)

    # Every step angle lands on every path, on tones whose two neighbors came
    # earlier. No two planned tones of a path are neighbors.
    first = procedure_specs(sequence, order)
    angles = SLOPE_CAUGHT + SLOPE_PASSED
    both_before = [s for s in range(2, STEPS - 1) if len(earlier_neighbors(order, s)) == 2]
    twist_steps = spread_steps(order, both_before, len(angles), rng)
    planned = {}
    case.twists = {}
    for path in range(PATHS):
        for index, step in enumerate(twist_steps):
            angle = angles[(index + 3 * path) % len(angles)]
            find_spec(first, step, path)["twist"] = math.radians(angle)
            case.twists[(step, path)] = angle
            planned[(0, step, path)] = model.REASON_SLOPE if angle in SLOPE_CAUGHT else 0

    # reflected tones, four times the amplitude, with one neighbor received
    twisted = set(twist_steps)
    one_before = [s for s in range(2, STEPS - 1) if earlier_neighbors(order, s)
                  and not {s - 1, s, s + 1} & twisted
                  and all(abs(order[s] - order[t]) >= 2 for t in twisted)]
    for path, step in enumerate(rng.sample(one_before, PATHS)):
        spec = find_spec(first, step, path)
        spec["gain"] = 4.0
        spec["local_gain"] = 2.0
        planned[(0, step, path)] = model.REASON_AMPLITUDE

    first_words = [case.modem.word(scene, spec) for spec in first]
    case.tones += first_words
    case.truth[0] = scene

    # A short second procedure replays plain tones of the first word for word.
    second = procedure_specs(sequence, order, steps=16)
    plain = [s for s in range(1, 15) if all((0, s, p) not in planned for p in range(PATHS))]
    for path, step in enumerate(rng.sample(plain, PATHS)):
        index = second.index(find_spec(second, step, path))
        second[index] = dict(second[index], word=first_words[first.index(find_spec(first, step, path))])
        planned[(1, step, path)] = model.REASON_REPLAY
    case.add(scene, second, 1)

    rate = case.modem.rate
    products = [model.magnitude(*tone_product(word, spec["step"], rate))
                for spec, word in zip(first, first_words) if "gain" not in spec]

    def reasons(engine):
        found = {}
        for word in engine.queue_words:
            if word >> 60 == 3:
                found[(word >> 52 & 0xFF, word >> 36 & 0x7F, word >> 50 & 3)] = word >> 30 & 0x3F
        return found

    def planned_exactly(bits):
        def check(engine):
            found = reasons(engine)
            return all(found.get(key, 0) == value for key, value in planned.items() if value == bits)
        return check

    case.intents.append((f"tone products m(y) within {SLOPE_PRODUCTS[0]} to {SLOPE_PRODUCTS[1]}",
                         lambda engine: SLOPE_PRODUCTS[0] <= min(products) and max(products) <= SLOPE_PRODUCTS[1]))
    case.intents.append((f"steps of {', '.join(str(a) for a in SLOPE_CAUGHT)} degrees rejected for slope alone",
                         planned_exactly(model.REASON_SLOPE)))
    case.intents.append((f"steps of {', '.join(str(a) for a in SLOPE_PASSED)} degrees accepted",
                         planned_exactly(0)))
    case.intents.append(("reflected tones rejected for amplitude alone", planned_exactly(model.REASON_AMPLITUDE)))
    case.intents.append(("replayed tones rejected for replay alone", planned_exactly(model.REASON_REPLAY)))
    case.intents.append(("no other tone rejected",
                         lambda engine: all(key in planned for key in reasons(engine))))
    return case


CASES = {
    "workload": case_workload,
    "hop_order": case_hop_order,
    "channels": case_channels,
    "attacks": case_attacks,
    "aborts": case_aborts,
    "slots": case_slots,
    "slope": case_slope,
}


# Report

def report(case, engine):
    lines = [f"== {case.name}: {len(case.tones)} tones, {len(engine.queue_words)} queue words, "
             f"{len(engine.result_words)} result words, orphans {engine.orphans}, "
             f"done {engine.done}"]
    lines.append("queue")
    lines += [f"  {model.describe_word(word)}" for word in engine.queue_words]
    lines.append("results")
    lines += [f"  {model.describe_word(word)}" for word in engine.result_words]

    lines.append("paths")
    errors = []
    for entry in engine.trace:
        if entry["aborted"]:
            lines.append(f"  p{entry['number']} aborted, accepted {entry['accepted']}")
            continue
        scene = case.truth.get(entry["number"])
        for path, result in enumerate(entry["paths"]):
            delay = model.first_path_delay(result["m0"], result["t1"]) / 16
            text = (f"  p{entry['number']} path {path}: m0 {result['m0']:3d} t1 {result['t1']:3d} "
                    f"D {result['dmin']:5d} snapshots {result['snapshots']:2d} shift {result['shift']:2d} "
                    f"valid {int(result['valid'])} delay {delay:7.3f} bins")
            if scene is not None and result["valid"]:
                true_delay = scene.direct_delay(path)
                errors.append(delay - true_delay)
                text += f", true {true_delay:7.3f}, error {delay - true_delay:+.3f}"
            lines.append(text)
    if errors:
        within = sum(abs(error) <= 1.0 for error in errors)
        worst = max(abs(error) for error in errors)
        mean = sum(errors) / len(errors)
        lines.append(f"  first-path error over {len(errors)} valid paths: mean {mean:+.3f} bins, "
                     f"worst {worst:.3f} bins, {within} within one bin")

    for text, check in case.intents:
        lines.append(f"  scenario: {text}: {'yes' if check(engine) else 'NO'}")
    return lines, all(check(engine) for _, check in case.intents)


def main(cases=CASES, description="write the cases of tests/cases"):
    root = pathlib.Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--out", default=str(root / "tests" / "cases"))
    parser.add_argument("names", nargs="*", default=list(cases))
    args = parser.parse_args()

    good = True
    for name in args.names:
        case = cases[name]()
        engine = case.run()
        case_files.save(pathlib.Path(args.out) / name, case.hop, case.writes, case.tones, engine)
        lines, intended = report(case, engine)
        print("\n".join(lines))
        print()
        good = good and intended
    return 0 if good else 1


if __name__ == "__main__":
    raise SystemExit(main())
