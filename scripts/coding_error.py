#!/usr/bin/env python3
"""Mean absolute pixel error of the block code for each CANDIDATES value, from the reference model."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model import rfc_codec  # noqa: E402

SEED = 7
GRADIENT_BLOCKS = 4000
RANDOM_BLOCKS = 1000


def gradient_block(generator):
    base = generator.randrange(0, 1024 - 200)
    span = generator.choice([8, 32, 64, 128, 200])
    slope_x = generator.uniform(-1, 1)
    slope_y = generator.uniform(-1, 1)
    pixels = []
    for y in range(4):
        for x in range(4):
            value = base + span / 2 + slope_x * span / 6 * (x - 1.5) + slope_y * span / 6 * (y - 1.5)
            value += generator.gauss(0, span / 16)
            pixels.append(max(0, min(1023, int(value))))
    return pixels


def mean_error(blocks, candidates):
    total = 0
    for pixels in blocks:
        decoded = rfc_codec.decode(rfc_codec.encode(pixels, candidates))
        total += sum(abs(given - rebuilt) for given, rebuilt in zip(pixels, decoded))
    return total / (16 * len(blocks))


def main():
    generator = random.Random(SEED)
    gradients = [gradient_block(generator) for _ in range(GRADIENT_BLOCKS)]
    noise = [[generator.randrange(1024) for _ in range(16)] for _ in range(RANDOM_BLOCKS)]
    print("candidates  gradient  random")
    for candidates in range(1, 5):
        print(f"{candidates:10d}  {mean_error(gradients, candidates):8.3f}  {mean_error(noise, candidates):6.2f}")


if __name__ == "__main__":
    main()
