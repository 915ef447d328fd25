#!/usr/bin/env python3
"""Frequency solver against the specification's CORDIC and F formulas.

Writes the cases, runs the solver bench on them and checks every frequency
word and the latency of F of Y (at most 140 cycles after the sums)."""
import argparse
import random
import subprocess
import sys

ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
LATENCY_LIMIT = 140
SUM_LIMIT = 720 * 2**25


def cordic_angle(re, im):
    if re == 0 and im == 0:
        return 0
    bits = max(abs(re), abs(im)).bit_length()
    shift = max(0, bits - 16)
    x, y, z = re >> shift, im >> shift, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        xs, ys = x >> i, y >> i
        if y >= 0:
            x, y, z = x + ys, y - xs, z + ANGLES[i]
        else:
            x, y, z = x - ys, y + xs, z - ANGLES[i]
    angle = z & 0xFFFF
    return angle - 65536 if angle >= 32768 else angle


def frequency_word(sums):
    a1, a8, a64 = (cordic_angle(sums[2 * g], sums[2 * g + 1]) for g in range(3))
    f1 = 64 * a1
    m8 = (f1 - 8 * a8 + 2**18) >> 19
    f8 = 8 * a8 + (m8 << 19)
    m64 = (f8 - a64 + 2**15) >> 16
    f = (a64 + (m64 << 16)) & 0xFFFFFF
    return f - 2**24 if f >= 2**23 else f


def cases(seed):
    random.seed(seed)
    edge = [0, 1, -1, 2**16 - 1, -(2**16), -(2**16) - 1, 2**16, -(2**17), -(2**17) + 1,
            2**20, -(2**20) - 3, SUM_LIMIT, -SUM_LIMIT, SUM_LIMIT - 1, -(SUM_LIMIT - 1)]
    out = [[0] * 12, [SUM_LIMIT, -SUM_LIMIT] * 6]
    for _ in range(40):
        out.append([random.choice(edge) for _ in range(12)])
    # a part that reaches -2^16 after s shifts with ones shifted out: it fits
    # only by the sticky bit, and one more shift would change the angle
    for _ in range(40):
        s = random.randint(1, 18)
        tight = -(2 ** (16 + s)) + random.randint(1, 2**s - 1)
        other = random.randint(-(2 ** (16 + s)) + 1, 2 ** (16 + s) - 1)
        pair = [tight, other] if random.random() < 0.5 else [other, tight]
        rest = [random.randint(-(2**30), 2**30) for _ in range(8)]
        out.append(pair + rest[:4] + rest[4:] + pair[::-1])
    for _ in range(80):
        scale = 2 ** random.randint(0, 34)
        out.append([random.randint(-scale, scale) for _ in range(12)])
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    plain = cases(args.seed)
    restarts = [(plain[i], plain[i + 1]) for i in range(2, 12, 2)]
    expected = []
    with open(args.cases, "w") as file:
        for sums in plain:
            file.write("0 " + " ".join(map(str, sums)) + "\n")
            expected.append(sums)
        for first, second in restarts:
            file.write("1 " + " ".join(map(str, first + second)) + "\n")
            expected.append(second)

    run = subprocess.run([args.sim, f"+cases={args.cases}"], capture_output=True, text=True, timeout=300)
    lines = [line.split() for line in run.stdout.splitlines() if line.startswith("CASE ")]
    if run.returncode != 0 or "END" not in run.stdout or len(lines) != len(expected):
        sys.stdout.write(run.stdout[-2000:] + run.stderr[-2000:])
        sys.exit(f"chain-solver: the bench ran {len(lines)} of {len(expected)} cases")

    failures = 0
    worst = 0
    for line, sums in zip(lines, expected):
        n, fx, lx, fy, ly = int(line[1]), int(line[3]), int(line[4]), int(line[6]), int(line[7])
        want_x, want_y = frequency_word(sums[:6]), frequency_word(sums[6:])
        worst = max(worst, ly)
        if (fx, fy) != (want_x, want_y) or lx < 0 or ly < 0 or lx > ly or ly > LATENCY_LIMIT:
            failures += 1
            if failures <= 10:
                print(f"FAIL case {n}: F {fx} {fy} latency {lx} {ly}, expected F {want_x} {want_y}"
                      f" within {LATENCY_LIMIT} cycles")
    if failures:
        sys.exit(f"chain-solver: {failures} of {len(expected)} cases failed")
    print(f"chain-solver: {len(expected)} cases match the specification, F of Y at most {worst} cycles"
          f" after the sums (limit {LATENCY_LIMIT})")


if __name__ == "__main__":
    main()
