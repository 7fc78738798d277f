#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_model.py  Model against exact reconstruction
# ------------------------------------------------------------------------------

import argparse
import random
import sys
from fractions import Fraction

from primes import modulus, prime_ks
from rns_model import (ACC_LIMIT, OFFSET, R_BITS, RESIDUE_MASK, ConstantSet,
                       extend, redc, residues_of)


class Tally:
    def __init__(self):
        self.passed = {}
        self.failed = {}
        self.shown = 0

    def record(self, group, ok, detail):
        table = self.passed if ok else self.failed
        table[group] = table.get(group, 0) + 1
        if not ok and self.shown < 10:
            print(f"FAIL {group}: {detail}")
            self.shown += 1


# ------------------------------------------------------------------------------
# One coefficient against the exact value
# ------------------------------------------------------------------------------

def check_value(tally, group, cset, x, offset, rng, alias=True, allowed=None):
    q, p = cset.q, cset.p
    residues = residues_of(x, q)
    if alias:
        residues = [r + m if r + m <= RESIDUE_MASK and rng.random() < 0.5 else r
                    for r, m in zip(residues, q)]

    options = allowed or ["exact"]
    expected = {"exact": [x % m for m in p], "high": [(x - cset.big_q) % m for m in p]}

    try:
        scaled, alpha, result = extend(residues, cset.rows, offset)
    except AssertionError as error:
        tally.record(group, False, f"k_q={cset.kq} k_p={cset.kp} x={x}: {error}")
        return None

    exact_scaled = [r * pow(cset.big_q // m, -1, m) % m for r, m in zip(residues, q)]
    outcome = next((name for name in options if expected[name] == result), None)
    ok = scaled == exact_scaled and outcome is not None
    tally.record(group, ok, f"k_q={cset.kq} k_p={cset.kp} x={x} alpha={alpha} result={result}")
    return outcome


def check_residues(tally, group, cset, residues, offset):
    q, p = cset.q, cset.p
    exact = [r % m for r, m in zip(residues, q)]
    try:
        scaled, alpha, result = extend(residues, cset.rows, offset)
    except AssertionError as error:
        tally.record(group, False, f"k_q={cset.kq} residues={residues}: {error}")
        return None

    exact_scaled = [r * pow(cset.big_q // m, -1, m) % m for r, m in zip(exact, q)]
    true_alpha = sum(Fraction(xi, m) for xi, m in zip(exact_scaled, q))
    ok = scaled == exact_scaled
    tally.record(group, ok, f"k_q={cset.kq} residues={residues} scaled={scaled}")
    return alpha, int(true_alpha)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_redc(tally, rng, ks):
    for _ in range(2000):
        k = rng.choice(ks)
        q = modulus(k)
        value = rng.choice([rng.randrange(ACC_LIMIT), ACC_LIMIT - 1 - rng.randrange(1 << 20),
                            rng.randrange(1 << 56), rng.randrange(q)])
        try:
            ok = redc(value, k) == value * pow(1 << R_BITS, -1, q) % q
        except AssertionError as error:
            ok = False
            value = f"{value}: {error}"
        tally.record("redc", ok, f"k={k} value={value}")


def check_base(tally, rng, ks, lanes, offset, band):
    chosen = rng.sample(ks, 2 * lanes)
    cset = ConstantSet(chosen[:lanes], chosen[lanes:])
    big_q = cset.big_q
    low_end = cset.exact_below()
    certain = cset.certain_from()

    # exact range
    values = [0, 1, 2, low_end - 1, low_end - 2]
    values += [rng.randrange(1, 1 << 16) for _ in range(4)]
    values += [rng.randrange(low_end) for _ in range(16)]
    for x in values:
        check_value(tally, "exact range", cset, x, offset, rng)

    # above the band
    values = [certain, certain + 1, big_q - 1, big_q - 2]
    values += [rng.randrange(certain, big_q) for _ in range(8)]
    for x in values:
        check_value(tally, "above band", cset, x, offset, rng, allowed=["high"])

    # inside the band
    for _ in range(32):
        x = rng.randrange(low_end, certain)
        outcome = check_value(tally, "inside band", cset, x, offset, rng, allowed=["exact", "high"])
        if outcome:
            position = float((Fraction(x) - Fraction(big_q, 2)) * 1024 / big_q)
            band[outcome].append((position, lanes))

    # scaled residues q-1, estimate L
    residues = [(m - 1) * (big_q // m) % m for m in cset.q]
    got = check_residues(tally, "scaled q-1", cset, residues, offset)
    if got:
        alpha, true_alpha = got
        tally.record("estimate L", alpha == lanes and true_alpha == lanes - 1,
                     f"k_q={cset.kq} alpha={alpha} true={true_alpha}")

    # 28-bit inputs at and above q
    check_residues(tally, "inputs >= q", cset, [RESIDUE_MASK] * lanes, offset)
    residues = [rng.randrange(m, RESIDUE_MASK + 1) for m in cset.q]
    check_residues(tally, "inputs >= q", cset, residues, offset)


def main():
    parser = argparse.ArgumentParser(description="Check the model against exact reconstruction.")
    parser.add_argument("--offset", type=lambda text: int(text, 0), default=OFFSET,
                        help="estimate offset to use (a wrong one must make the check fail)")
    parser.add_argument("--bases", type=int, default=200, help="random bases per lane count")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # the model's bounds are plain asserts, so they must not be stripped
    if not __debug__:
        print("0 passed, 1 failed (asserts disabled by -O)")
        return 1

    rng = random.Random(args.seed)
    ks = prime_ks()
    tally = Tally()
    band = {"exact": [], "high": []}

    check_redc(tally, rng, ks)
    for lanes in range(4, 9):
        for _ in range(args.bases):
            check_base(tally, rng, ks, lanes, args.offset, band)

    print()
    print("group          passed  failed")
    for group in sorted(set(tally.passed) | set(tally.failed)):
        print(f"{group:13s}  {tally.passed.get(group, 0):6d}  {tally.failed.get(group, 0):6d}")

    print()
    print("band, x - Q/2 in units of Q*2^-10 (bound L)")
    for lanes in range(4, 9):
        exact = [pos for pos, n in band["exact"] if n == lanes]
        high = [pos for pos, n in band["high"] if n == lanes]
        top = f"{max(exact):.3f}" if exact else "none"
        bottom = f"{min(high):.3f}" if high else "none"
        print(f"L={lanes}  exact seen up to {top:>6s}  one high seen from {bottom:>6s}  samples {len(exact) + len(high)}")

    passed = sum(tally.passed.values())
    failed = sum(tally.failed.values())
    print()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
