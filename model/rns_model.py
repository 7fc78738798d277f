#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# rns_model.py  Bit-exact model of the base extension
# ------------------------------------------------------------------------------

import argparse
import math
import sys
from pathlib import Path

from primes import is_prime, modulus

# ------------------------------------------------------------------------------
# Widths and fixed values
# ------------------------------------------------------------------------------

RESIDUE_BITS   = 28
STEP_BITS      = 17
R_BITS         = 2 * STEP_BITS
SLOT_BITS      = 32
ACC_LIMIT      = 1 << 60
RECIP_SHIFT    = 39
TOP_SHIFT      = RESIDUE_BITS - 12
ALPHA_SHIFT    = 23
OFFSET         = 1 << (ALPHA_SHIFT - 1)
COEFFS         = 256
BEAT_SLOTS     = 8

RESIDUE_MASK   = (1 << RESIDUE_BITS) - 1
STEP_MASK      = (1 << STEP_BITS) - 1
SLOT_MASK      = (1 << SLOT_BITS) - 1


# ------------------------------------------------------------------------------
# Montgomery reduction
# ------------------------------------------------------------------------------

def montgomery_step(value, k):
    m = -value & STEP_MASK
    return ((value + m) >> STEP_BITS) + m * ((1 << 11) - k)


def redc(value, k):
    q = modulus(k)
    assert 0 <= value < ACC_LIMIT, "accumulator out of range"

    value = montgomery_step(value, k)
    value = montgomery_step(value, k)
    assert 2 * value < 3 * q, "two-step result not below 1.5q"

    return value - q if value >= q else value


# ------------------------------------------------------------------------------
# Overflow estimate
# ------------------------------------------------------------------------------

def reciprocal(q):
    return (1 << RECIP_SHIFT) // q


def estimate(scaled, recips, offset=OFFSET):
    total = sum((xi >> TOP_SHIFT) * r for xi, r in zip(scaled, recips))
    return (total + offset) >> ALPHA_SHIFT


# ------------------------------------------------------------------------------
# Constant set
# ------------------------------------------------------------------------------

class ConstantSet:
    def __init__(self, kq, kp):
        self.lanes = len(kq)
        self.kq = list(kq)
        self.kp = list(kp)
        self.q = [modulus(k) for k in kq]
        self.p = [modulus(k) for k in kp]

        lanes = self.lanes
        assert 4 <= lanes <= 8 and len(kp) == lanes
        assert all(0 < k < 1024 for k in self.kq + self.kp)
        assert all(is_prime(m) for m in self.q + self.p)
        assert len(set(self.q + self.p)) == 2 * lanes, "moduli not distinct"

        self.big_q = math.prod(self.q)
        self.recip = [reciprocal(q) for q in self.q]

        self.scale = []
        for q in self.q:
            self.scale.append((pow(self.big_q // q, -1, q) << R_BITS) % q)

        self.correction = [(-self.big_q << R_BITS) % p for p in self.p]

        self.diagonal = []
        for d in range(lanes):
            words = []
            for j, p in enumerate(self.p):
                source = self.q[(j + d) % lanes]
                words.append(((self.big_q // source) << R_BITS) % p)
            self.diagonal.append(words)

        # bank rows
        moduli = [(kq << 22) | (kp << 12) | r for kq, kp, r in zip(self.kq, self.kp, self.recip)]
        self.rows = [pack(words) for words in [moduli, self.scale, self.correction] + self.diagonal]

    # exact range is x < Q/2, estimate certain to be one high from Q/2 + Q*L/2^10
    def exact_below(self):
        return (self.big_q + 1) // 2

    def certain_from(self):
        return -(-self.big_q * (512 + self.lanes) // 1024)


# ------------------------------------------------------------------------------
# Beats and rows
# ------------------------------------------------------------------------------

def pack(values):
    beat = 0
    for j, value in enumerate(values):
        assert 0 <= value <= SLOT_MASK
        beat |= value << (SLOT_BITS * j)
    return beat


def slot(beat, j):
    return (beat >> (SLOT_BITS * j)) & SLOT_MASK


def unpack(beat, lanes):
    return [slot(beat, j) & RESIDUE_MASK for j in range(lanes)]


# ------------------------------------------------------------------------------
# Base extension from the constant rows
# ------------------------------------------------------------------------------

# Only the bank rows are read here, as the lanes do, so the check covers the
# row layout as well as the arithmetic.
def extend(residues, rows, offset=OFFSET):
    lanes = len(rows) - 3
    assert len(residues) == lanes

    # moduli word
    kq = [slot(rows[0], j) >> 22 & 0x3FF for j in range(lanes)]
    kp = [slot(rows[0], j) >> 12 & 0x3FF for j in range(lanes)]
    recips = [slot(rows[0], j) & 0xFFF for j in range(lanes)]

    # scaling
    scaled = []
    for i, x in enumerate(residues):
        assert 0 <= x <= RESIDUE_MASK
        scaled.append(redc(x * slot(rows[1], i), kq[i]))

    # overflow estimate
    alpha = estimate(scaled, recips, offset)
    assert 0 <= alpha <= lanes, "estimate above L"

    # diagonal accumulate
    result = []
    for j in range(lanes):
        acc = alpha * slot(rows[2], j)
        for d in range(lanes):
            acc += scaled[(j + d) % lanes] * slot(rows[3 + d], j)
        result.append(redc(acc, kp[j]))

    return scaled, alpha, result


def transform(beats, rows, offset=OFFSET):
    lanes = len(rows) - 3
    return [pack(extend(unpack(beat, lanes), rows, offset)[2]) for beat in beats]


# ------------------------------------------------------------------------------
# STATUS.RESULT_STALL in the core domain
# ------------------------------------------------------------------------------

# One sample per core cycle: (result_valid, result_ready, toggle, reset,
# fabric_reset), where toggle is the clear toggle after its synchronizer and
# the resets are the core domain's copies. Returns the flag after each cycle's
# edge. A stall in the cycle of a clear wins. The fabric reset masks the edge
# detector and holds its previous value at 0, the toggle's reset value.
def stall_flag(samples, flag=0, last=0):
    flags = []
    for valid, ready, toggle, reset, fabric_reset in samples:
        clear = toggle != last and not fabric_reset
        if reset:
            flag = 0
        elif valid and not ready:
            flag = 1
        elif clear:
            flag = 0
        last = 0 if fabric_reset else toggle
        flags.append(flag)
    return flags


# ------------------------------------------------------------------------------
# Exact arithmetic for checks
# ------------------------------------------------------------------------------

def residues_of(x, moduli):
    return [x % m for m in moduli]


def reconstruct(residues, moduli):
    big = math.prod(moduli)
    x = 0
    for r, m in zip(residues, moduli):
        part = big // m
        x += r * part * pow(part, -1, m)
    return x % big


# ------------------------------------------------------------------------------
# Trace of one committed coefficient
# ------------------------------------------------------------------------------

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def main():
    parser = argparse.ArgumentParser(description="Trace one coefficient of the committed vectors.")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--tile", type=int, required=True)
    parser.add_argument("--coef", type=int, required=True)
    args = parser.parse_args()

    cases = Path(__file__).resolve().parent.parent / "tests" / "cases" / f"lanes{args.lanes}"
    lanes = args.lanes
    words = lanes + 3
    rows = read_hex(cases / "sets.hex")
    tiles = read_hex(cases / "tiles.hex")
    expect = read_hex(cases / "expect.hex")
    tile_set = read_hex(cases / "tile_set.hex")

    index = args.tile * COEFFS + args.coef
    set_index = tile_set[args.tile]
    set_rows = rows[set_index * words:(set_index + 1) * words]
    residues = unpack(tiles[index], lanes)
    scaled, alpha, result = extend(residues, set_rows)

    print(f"tile {args.tile} coefficient {args.coef} set {set_index}")
    print(f"alpha {alpha}")
    print("lane  input     scaled    top   recip  result    expect")
    for j in range(lanes):
        recip = slot(set_rows[0], j) & 0xFFF
        print(f"{j:4d}  {residues[j]:07x}   {scaled[j]:07x}   {scaled[j] >> TOP_SHIFT:03x}   {recip:03x}    "
              f"{result[j]:07x}   {slot(expect[index], j):07x}")
    return 0 if pack(result) == expect[index] else 1


if __name__ == "__main__":
    sys.exit(main())
