#!/usr/bin/env python3
# Rounding-boundary search

import argparse
import multiprocessing
import sys
import time
from fractions import Fraction

import rcu_model as model
import table

NEAR_MIDPOINT_BINARY = 0x4948B9B833FE82AE45C899D2ADA4A982
NEAR_MIDPOINT_COEFFICIENTS = (4479568354266396385236129338774721, 8959136708532792770472258677549442)
NEAR_MIDPOINT_EXPONENT = -682


# modular search

def first_in_range(a, m, low, high):
    """Smallest x >= 0 with low <= (a * x) mod m <= high, or None; needs 0 <= low <= high < m."""
    # Unwind the Euclid-like recursion into a loop because its depth follows the operand size
    stack = []
    while True:
        if low == 0:
            x = 0
            break
        a %= m
        if a == 0:
            return None
        k = -(-low // a)
        if a * k <= high:
            x = k
            break
        stack.append((a, m, low))
        a, m, low, high = m, a, (-high) % a, (-low) % a
    while stack:
        a, m, low = stack.pop()
        x = (m * x + low + a - 1) // a
    return x


def first_hit(a, m, start, stop, low, high):
    """Smallest x in [start, stop] with low <= (a * x) mod m <= high, or None."""
    offset = (a * start) % m
    shifted_low = (low - offset) % m
    shifted_high = (high - offset) % m
    if shifted_low <= shifted_high:
        ranges = [(shifted_low, shifted_high)]
    else:
        ranges = [(shifted_low, m - 1), (0, shifted_high)]
    best = None
    for range_low, range_high in ranges:
        step = first_in_range(a, m, range_low, range_high)
        if step is not None and (best is None or step < best):
            best = step
    if best is None or start + best > stop:
        return None
    return start + best


def all_hits(a, m, start, stop, low, high, limit=None):
    hits = []
    if low > high:
        return hits
    while start <= stop:
        x = first_hit(a, m, start, stop, low, high)
        if x is None:
            break
        hits.append(x)
        if limit is not None and len(hits) >= limit:
            break
        start = x + 1
    return hits


# search ranges

def entry_errors():
    """Relative truncation error of every entry: 1 - T_k * 2^s / 10^(16k)."""
    errors = {}
    for k in range(model.TABLE_K_MIN, model.TABLE_K_MAX + 1):
        exact = Fraction(10) ** (16 * k)
        errors[k] = 1 - table.entry_significand(k) * Fraction(2) ** table.power_exponent(k) / exact
    return errors


def binary_ranges(e2):
    """(start, stop, ratio, power) for binary operands of exponent e2, one per decade."""
    if e2 >= model.BIN_EMIN:
        start, stop, scale = 1 << 112, (1 << 113) - 1, Fraction(2) ** (e2 - 112)
    else:
        length = e2 + 16495
        start, stop, scale = 1 << (length - 1), (1 << length) - 1, Fraction(2) ** (model.BIN_EMIN - 112)
    ranges = []
    decade = model.floor_log10(start * scale)
    while start <= stop:
        limit = Fraction(10) ** (decade + 1) / scale
        high = min(stop, -(-limit.numerator // limit.denominator) - 1)
        q = decade - (model.DEC_DIGITS - 1)
        ranges.append((start, high, 2 * scale / Fraction(10) ** q, q))
        start = high + 1
        decade += 1
    return ranges


def decimal_ranges(power):
    """(start, stop, ratio, power) for 34-digit coefficients at 10^power, one per binade."""
    ranges = []
    start, stop = 10 ** 33, 10 ** 34 - 1
    binade = model.floor_log2(start * Fraction(10) ** power)
    while start <= stop and binade <= model.BIN_EMAX:
        limit = Fraction(2) ** (binade + 1) / Fraction(10) ** power
        high = min(stop, -(-limit.numerator // limit.denominator) - 1)
        quantum = Fraction(2) ** (max(binade, model.BIN_EMIN) - 112)
        ranges.append((start, high, 2 * Fraction(10) ** power / quantum, power))
        start = high + 1
        binade += 1
    return ranges


# search

# The product with a truncated entry lies below the exact value by at most the value times the
# entry's relative error. A value above a boundary by less than that would round on the wrong
# side, and with a residual power of five of 5^50 or more it cannot be told from one on the boundary.
RESIDUAL_POWER_LIMIT = 50
REPORT_FACTOR = 16
ERRORS = {}


def search_ranges(direction, exponent, absolute_bits=None, power_limit=RESIDUAL_POWER_LIMIT):
    """Search one exponent; return (ranges searched, exact hits, candidates above, candidates below)."""
    if not ERRORS:
        ERRORS.update(entry_errors())
    if direction == model.DIR_BIN_TO_DEC:
        ranges = binary_ranges(exponent)
        k = (32 - model.estimate_decimal_exponent(exponent)) // 16
    else:
        ranges = decimal_ranges(exponent)
        k = exponent // 16
    error = ERRORS[k]
    bound = None if absolute_bits is None else Fraction(1, 1 << absolute_bits)
    searched = 0
    exact_hits = []
    candidates = []
    below = []
    for start, stop, ratio, power in ranges:
        if abs(power) < power_limit:
            continue
        searched += 1
        numerator, denominator = ratio.numerator, ratio.denominator

        # Find operands exactly on a boundary, which are the multiples of the denominator. Only a
        # division by the power of five needs the residual, because a product by it stays on the
        # binary grid and its exactness follows from the power of two.
        hit = -(-start // denominator) * denominator
        dividing = (power > 0) == (direction == model.DIR_BIN_TO_DEC)
        if hit <= stop and dividing:
            exact_hits.append((direction, exponent, hit))

        # Find operands within a multiple of the largest error above and below a boundary
        largest = (stop * ratio / 2 * error if bound is None else bound) * REPORT_FACTOR
        window = min(denominator - 1, -(-(2 * denominator * largest.numerator) // largest.denominator))
        # Skip exact entries (k = 0 to 6), whose products carry no error
        if window == 0:
            continue
        for x in all_hits(numerator, denominator, start, stop, 1, window):
            distance = Fraction((numerator * x) % denominator, 2 * denominator)
            candidates.append((direction, exponent, x, power, distance, bound or x * ratio / 2 * error))
        for x in all_hits(numerator, denominator, start, stop, denominator - window, denominator - 1):
            distance = Fraction(denominator - (numerator * x) % denominator, 2 * denominator)
            below.append((direction, exponent, x, power, distance, bound or x * ratio / 2 * error))
    return searched, exact_hits, candidates, below


def operand_of(direction, exponent, x):
    if direction == model.DIR_BIN_TO_DEC:
        if exponent >= model.BIN_EMIN:
            return model.pack_binary(0, exponent + model.BIN_BIAS, x - (1 << 112))
        return model.pack_binary(0, 0, x)
    return model.pack_decimal(0, x, exponent)


def work(task):
    return search_ranges(*task)


def describe(candidate):
    direction, exponent, x, power, distance, error = candidate
    return ("%s %032x power %d distance %.3e error %.3e ratio %.3f"
            % ("b2d" if direction == 0 else "d2b", operand_of(direction, exponent, x), power,
               distance, error, distance / error))


def main():
    parser = argparse.ArgumentParser(description="Search for operands just above a rounding boundary.")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--step", type=int, default=1, help="search every step-th exponent (1 is the full search)")
    parser.add_argument("--list", type=int, default=12, help="closest operands to print on each side")
    parser.add_argument("--power-limit", type=int, default=RESIDUAL_POWER_LIMIT,
                        help="smallest power of five searched (the residual settles the smaller ones)")
    parser.add_argument("--absolute-bits", type=int,
                        help="use an error of 2^-N units of the result instead of the table's truncation")
    arguments = parser.parse_args()

    bits = arguments.absolute_bits
    limit = arguments.power_limit
    tasks = [(model.DIR_BIN_TO_DEC, e2, bits, limit) for e2 in range(-16494, model.BIN_EMAX + 1, arguments.step)]
    tasks += [(model.DIR_DEC_TO_BIN, power, bits, limit) for power in range(-4999, 4900, arguments.step)]
    print("search: %d exponents, residual power limit 5^%d, error %s, %d jobs"
          % (len(tasks), limit, "table truncation" if bits is None else "2^-%d units" % bits,
             arguments.jobs), flush=True)

    searched = 0
    exact_hits = []
    above = []
    below = []
    began = time.time()
    with multiprocessing.Pool(arguments.jobs) as pool:
        for done, (count, exact, near_above, near_below) in enumerate(pool.imap(work, tasks, chunksize=16), 1):
            searched += count
            exact_hits += exact
            above += near_above
            below += near_below
            if done % 2000 == 0 or done == len(tasks):
                print("search: %d of %d exponents, %d candidates, %.0f s"
                      % (done, len(tasks), len(above) + len(below), time.time() - began), flush=True)
    above.sort(key=lambda c: c[4] / c[5])
    below.sort(key=lambda c: c[4] / c[5])
    print("search: %d ranges searched, %d exact values on a boundary" % (searched, len(exact_hits)))
    for direction, exponent, x in exact_hits[:12]:
        print("search: exact %s %032x" % ("b2d" if direction == 0 else "d2b", operand_of(direction, exponent, x)))

    # List the closest operands on each side
    print("search: %d operands above a boundary within %d times the error, closest:" % (len(above), REPORT_FACTOR))
    for candidate in above[:arguments.list]:
        print("search:   above " + describe(candidate))
    print("search: %d operands below a boundary within %d times the error, closest:" % (len(below), REPORT_FACTOR))
    for candidate in below[:arguments.list]:
        print("search:   below " + describe(candidate))

    # Expect the known operands below a midpoint among the findings
    known = {operand_of(c[0], c[1], c[2]) for c in below}
    expected = {NEAR_MIDPOINT_BINARY}
    expected |= {model.pack_decimal(0, c, NEAR_MIDPOINT_EXPONENT) for c in NEAR_MIDPOINT_COEFFICIENTS}
    if arguments.step != 1:
        print("search: partial search (step %d), no conclusion" % arguments.step)
        return 1
    missing = expected - known
    if bits is not None and Fraction(REPORT_FACTOR, 1 << bits) < Fraction(376, 10 ** 41):
        missing = set()
    failures = [c for c in above if c[4] <= c[5]]
    print("search: %d known operands below a midpoint missing from the findings" % len(missing))
    print("search: %d operands above a boundary by no more than the error" % len(failures))
    return 1 if failures or exact_hits or missing else 0


if __name__ == "__main__":
    sys.exit(main())
