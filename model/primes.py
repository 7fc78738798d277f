#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# primes.py  Moduli of the form 2^28 - k*2^17 + 1
# ------------------------------------------------------------------------------

import sys

K_LIMIT = 1 << 10

# Miller-Rabin with the twelve prime bases up to 37 is deterministic for every
# n below 3.3e24, which covers all of 2^64, so a 28-bit candidate that passes
# is proven prime.
BASES = (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37)


def modulus(k):
    return (1 << 28) - (k << 17) + 1


def is_prime(n):
    if n < 2:
        return False
    for base in BASES:
        if n % base == 0:
            return n == base

    d = n - 1
    shift = 0
    while d % 2 == 0:
        d //= 2
        shift += 1

    for base in BASES:
        y = pow(base, d, n)
        if y in (1, n - 1):
            continue
        for _ in range(shift - 1):
            y = y * y % n
            if y == n - 1:
                break
        else:
            return False
    return True


def prime_ks():
    return [k for k in range(1, K_LIMIT) if is_prime(modulus(k))]


if __name__ == "__main__":
    ks = prime_ks()
    print(f"{len(ks)} primes 2^28 - k*2^17 + 1 with 0 < k < {K_LIMIT}")
    print(f"smallest k {ks[0]}, largest k {ks[-1]}")
    print()
    print("   k  modulus      hex")
    for k in ks:
        print(f"{k:4d}  {modulus(k):9d}  {modulus(k):07x}")
    sys.exit(0 if ks else 1)
