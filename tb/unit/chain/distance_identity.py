#!/usr/bin/env python3
"""Check the identities that test_phase_metrics uses for the clipped error.

First, for every rotated sum S that an 18-bit signed sum can hold, the parts
that the RTL forms from T = S >>> 7 (q = T >>> 1, r = T & 1, an operand of at
most 63 and a carry, both cleared on saturation for q outside -128..127) must
give the specification's |e| for x = (S + 128) >>> 8, doubled in 16-QAM.
Second, for every pair of such parts, the last add of the RTL (the I operand
lined up with the Q magnitude, with the I carry as carry-in in QPSK and below
both operands in 16-QAM) must give uI + uQ. Together they cover every pair of
sums. Exit status 1 on a mismatch.
"""
import sys


def specification(s, qam):
    x = (s + 128) >> 8
    if qam:
        level = 96 if x >= 64 else 32 if x >= 0 else -32 if x >= -64 else -96
        return 2 * abs(max(-32, min(32, x - level)))
    level = 64 if x >= 0 else -64
    return abs(max(-64, min(64, x - level)))


def parts(s, qam):
    t = s >> 7
    q, r = t >> 1, t & 1
    if qam:
        v = q & 63
        w = (0b1100000 if not v & 32 else 0) | (v & 31)
    else:
        v = q & 127
        w = (64 if not v & 64 else 0) | (v & 63)
    sign = w >> 6
    saturated = not -128 <= q <= 127
    if saturated:
        return 0, 0, True
    return (w ^ (127 if sign else 0)) & 63, sign ^ r, False


def magnitude(operand, carry, saturated, qam):
    if saturated:
        return 64
    m = operand + carry
    return 2 * m if qam else m


def last_add(i_parts, q_parts, qam):
    operand, carry, saturated = i_parts
    q_operand, q_carry, q_saturated = q_parts
    bit = lambda value, k: (value >> k) & 1
    if qam:
        x = (int(saturated) << 6) | ((operand & 31) << 1) | carry
    else:
        x = (int(saturated) << 6) | operand
    m = (q_operand + q_carry) & 127
    if qam:
        y = ((int(q_saturated) | bit(m, 5)) << 6) | ((m & 31) << 1) | carry
    else:
        y = ((int(q_saturated) | bit(m, 6)) << 6) | (m & 63)
    # the I carry is the carry-in in QPSK only
    return ((x + y + (0 if qam else carry)) & 255)


def main():
    bad = 0
    reachable = {0: set(), 1: set()}
    for s in range(-(1 << 17), 1 << 17):
        for qam in (0, 1):
            p = parts(s, qam)
            reachable[qam].add(p)
            if specification(s, qam) != magnitude(*p, qam):
                bad += 1
                if bad <= 5:
                    print(f"sum {s}, 16-QAM {qam}: specification {specification(s, qam)}, RTL {magnitude(*p, qam)}")
    pairs = 0
    for qam in (0, 1):
        for i_parts in reachable[qam]:
            for q_parts in reachable[qam]:
                pairs += 1
                expected = magnitude(*i_parts, qam) + magnitude(*q_parts, qam)
                if last_add(i_parts, q_parts, qam) != expected:
                    bad += 1
                    if bad <= 5:
                        print(f"16-QAM {qam}, I {i_parts}, Q {q_parts}: RTL {last_add(i_parts, q_parts, qam)}, expected {expected}")
    if bad:
        print(f"distance identity: {bad} mismatches")
        return 1
    print(f"distance identity: the error magnitude matches the specification for every 18-bit sum, "
          f"and the last add gives uI + uQ for all {pairs} pairs of parts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
