"""First-path error of the specified arithmetic against the noise level."""

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import pbr_model as model

NOISE_LEVELS = (0, 3, 10, 30, 60, 100, 150, 250, 400)

# direct ray amplitude and whether a second, weaker ray follows it
SCENES = {
    "two-ray": (5000.0, True),
    "one-ray": (12000.0, False),
}


def trial(rng, noise, amplitude, second):
    scene = gen_cases.two_ray_scene(rng, rng.uniform(10, 60), amplitude=amplitude, second=second)
    received = 0
    y = []
    for k in range(model.CHANNELS):
        value = scene.product(0, k) + complex(rng.gauss(0, noise), rng.gauss(0, noise))
        y.append((round(value.real), round(value.imag)))
        if k not in gen_cases.UNUSED_CHANNELS:
            received |= 1 << k
    result = model.process_path(y, received)
    found = model.first_path_delay(result["m0"], result["t1"]) / 16

    # Columns that the residue rule dropped are zero and left out.
    Q = np.array([[complex(*value) for value in row] for row in result["Q"]]) / model.ONE
    kept = Q[:, np.any(Q != 0, axis=0)]
    orthogonality = np.max(np.abs(kept.conj().T @ kept - np.eye(kept.shape[1])))
    return found - scene.direct_delay(0), orthogonality, kept.shape[1]


def study(name, trials):
    amplitude, second = SCENES[name]
    print(f"{name}, direct ray {amplitude:.0f}")
    print(f"{'noise':>6} {'SNR dB':>7} {'within 1 bin':>13} {'mean':>7} {'rms':>6} {'Q^H Q - I':>10} {'kept':>5}")
    for noise in NOISE_LEVELS:
        rng = random.Random(7)
        runs = [trial(rng, noise, amplitude, second) for _ in range(trials)]
        errors = np.array([error for error, _, _ in runs])
        orthogonality = max(value for _, value, _ in runs)
        kept = np.mean([count for _, _, count in runs])
        snr = f"{20 * np.log10(amplitude / (noise * np.sqrt(2))):.1f}" if noise else "inf"
        print(f"{noise:>6} {snr:>7} {np.mean(np.abs(errors) <= 1):>13.2f} "
              f"{np.mean(errors):>+7.2f} {np.sqrt(np.mean(errors ** 2)):>6.2f} {orthogonality:>10.4f} {kept:>5.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=40)
    parser.add_argument("--scene", choices=sorted(SCENES), action="append",
                        help="scene to study, both when not given")
    args = parser.parse_args()

    for index, name in enumerate(args.scene or list(SCENES)):
        if index:
            print()
        study(name, args.trials)


if __name__ == "__main__":
    main()
