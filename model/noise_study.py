"""First-path error of the specified arithmetic against the noise level."""

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import pbr_model as model


def trial(rng, noise):
    scene = gen_cases.two_ray_scene(rng, rng.uniform(10, 60))
    received = 0
    y = []
    for k in range(model.CHANNELS):
        value = scene.product(0, k) + complex(rng.gauss(0, noise), rng.gauss(0, noise))
        y.append((round(value.real), round(value.imag)))
        if k not in gen_cases.UNUSED_CHANNELS:
            received |= 1 << k
    result = model.process_path(y, received)
    found = model.first_path_delay(result["m0"], result["t1"]) / 16
    Q = np.array([[complex(*value) for value in row] for row in result["Q"]]) / model.ONE
    orthogonality = np.max(np.abs(Q.conj().T @ Q - np.eye(model.COLUMNS)))
    return found - scene.direct_delay(0), orthogonality


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=40)
    args = parser.parse_args()

    print(f"{'noise':>6} {'SNR dB':>7} {'within 1 bin':>13} {'mean':>7} {'rms':>6} {'Q^H Q - I':>10}")
    for noise in (3, 10, 30, 60, 100, 150, 250, 400):
        rng = random.Random(7)
        runs = [trial(rng, noise) for _ in range(args.trials)]
        errors = np.array([error for error, _ in runs])
        orthogonality = max(value for _, value in runs)
        snr = 20 * np.log10(5000 / (noise * np.sqrt(2)))
        print(f"{noise:>6} {snr:>7.1f} {np.mean(np.abs(errors) <= 1):>13.2f} "
              f"{np.mean(errors):>+7.2f} {np.sqrt(np.mean(errors ** 2)):>6.2f} {orthogonality:>10.3f}")


if __name__ == "__main__":
    main()
