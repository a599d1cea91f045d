#!/usr/bin/env python3
# Rounding-boundary search

import argparse
import math
import multiprocessing
import sys
import time
from fractions import Fraction

import datapath
import rcu_model as model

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


# pass widths

# Register widths of rcu_multiplier and rcu_operands
LOW_REGISTER_BITS = 144
RESOLVED_BITS = 128
PRODUCT_BITS = {"entry times 10^j": 178, "word times 10^j": 170, "coefficient": 114,
                "significand times scale": 241}
MULTIPLIER_BITS = {"entry times 10^j": 50, "word times 10^j": 50, "coefficient": 57,
                   "significand times scale": 113}


def dropped_bits(width):
    """Product bits that the passes lose at a slice width: none while both parts fit their registers."""
    lost = {}
    for name, bits in PRODUCT_BITS.items():
        retired = ((MULTIPLIER_BITS[name] + 1) // width + 1) * width
        lost[name] = max(0, retired - LOW_REGISTER_BITS) + max(0, bits - retired - RESOLVED_BITS)
    return lost


# recheck error
#
# The recheck product is P2 = floor(X * S2 / 2^128), with S2 the entry times
# 10^j shifted to 256 bits. It falls short of X * S / 2^128, S being the exact
# scale at the same binary point, by X * A + frac(X * S2 / 2^128), with
# A = (S - S2) / 2^128. S - S2 holds the entry's truncation times
# 10^j * 2^(15 - shift) and the scale bits dropped below the shift, and
# dropped_bits shows that the passes lose none at the RTL's width. The bound
# is therefore X * A + 1 units of P2, with A exact for each entry and small
# power, so no operand's own product enters it. The first product X * S1
# falls short by X * A1 in the same way.

def scales(k, j):
    """(shift, S2, exact scale, first-product slope A1, recheck slope A) for entry k and small power j."""
    first, shift = datapath.first_scale(k, j)
    recheck = datapath.recheck_scale(k, j, shift)
    exact = Fraction(10) ** (16 * k + j) * Fraction(2) ** (239 - datapath.table_exponent(k) + 15 - shift)
    return shift, recheck, exact, exact / (1 << 127) - first, (exact - recheck) / (1 << 128)


def binary_ranges(e2):
    """(start, stop, multiplier, ratio, q) for binary operands of exponent e2, one per decade.

    The field x runs from start to stop, the datapath's significand is x * multiplier,
    and x * ratio is the value in half units of 10^q.
    """
    if e2 >= model.BIN_EMIN:
        start, stop, scale, multiplier = 1 << 112, (1 << 113) - 1, Fraction(2) ** (e2 - 112), 1
    else:
        length = e2 + 16495
        start, stop, scale = 1 << (length - 1), (1 << length) - 1, Fraction(2) ** (model.BIN_EMIN - 112)
        multiplier = 1 << (113 - length)
    ranges = []
    decade = model.floor_log10(start * scale)
    while start <= stop:
        limit = Fraction(10) ** (decade + 1) / scale
        high = min(stop, -(-limit.numerator // limit.denominator) - 1)
        q = decade - (model.DEC_DIGITS - 1)
        ranges.append((start, high, multiplier, 2 * scale / Fraction(10) ** q, q))
        start = high + 1
        decade += 1
    return ranges


def decimal_ranges(power):
    """(start, stop, binade, per_unit, ratio) for 34-digit coefficients at 10^power, one per binade.

    x * ratio is the value in boundary spacings, per_unit of them to a unit of the result. The
    binade above the largest finite number is kept for its lowest boundary, 2^16384.
    """
    ranges = []
    start, stop = 10 ** 33, 10 ** 34 - 1
    binade = model.floor_log2(start * Fraction(10) ** power)
    while start <= stop and binade <= model.BIN_EMAX + 1:
        limit = Fraction(2) ** (binade + 1) / Fraction(10) ** power
        high = min(stop, -(-limit.numerator // limit.denominator) - 1)
        quantum = Fraction(2) ** (max(binade, model.BIN_EMIN) - 112)
        # Quarter the spacing in the top subnormal binade, where tininess needs the 113-bit rounding
        per_unit = 4 if binade == model.BIN_EMIN - 1 else 2
        ranges.append((start, high, binade, per_unit, Fraction(10) ** power * per_unit / quantum))
        start = high + 1
        binade += 1
    return ranges


# regimes of the exactness rule, by the power of ten pi applied

GRID = "grid"
ON_BOUNDARY = "on-boundary"
AS_IT_LIES = "as-it-lies"


def regime(pi):
    """How a product still in the window after the recheck is rounded."""
    if pi >= 0:
        return GRID
    if -pi <= datapath.EXACT_FIVE_LIMIT:
        return ON_BOUNDARY
    return AS_IT_LIES


def decimal_zeros(x):
    count = 0
    while x % 10 == 0:
        x //= 10
        count += 1
    return count


def regimes_of(direction, q, x):
    """Regimes of every encoding of the value; a decimal operand is ruled by its own exponent."""
    if direction == model.DIR_BIN_TO_DEC:
        return {regime(-q)}
    return {regime(q + zeros) for zeros in range(min(decimal_zeros(x), model.DEC_DIGITS - 1) + 1)}


# search of one exponent

BOUND_SCALE = [Fraction(1)]
REPORT_FACTOR = 16


def corrupt_entries(offsets):
    for k, offset in offsets.items():
        datapath._table_cache.pop(k, None)
        datapath._table_cache[k] = datapath.table_significand(k) + offset


def setup_worker(offsets, bound_scale):
    corrupt_entries(offsets)
    BOUND_SCALE[0] = bound_scale


def search_ranges(direction, exponent, absolute_bits=None):
    """Search one exponent; return a dict of counts, candidates and faults."""
    if direction == model.DIR_BIN_TO_DEC:
        power = 32 - ((exponent * datapath.LOG10_2_MULTIPLIER) >> 32)
        pieces = binary_ranges(exponent)
    else:
        power = exponent
        pieces = decimal_ranges(exponent)
    k, j = power >> 4, power & 15
    shift, recheck, exact, first_slope, slope = scales(k, j)
    entry_exponent = datapath.estimate_exponent_of_entry(k)
    outcome = {"ranges": 0, "exact": {GRID: 0, ON_BOUNDARY: 0, AS_IT_LIES: 0}, "candidates": [],
               "faults": [], "errors": {1: [0, 0], 10: [0, 0]}, "bound": 0}

    # Check that no product can lie above the value
    if slope < 0 or first_slope < 0:
        outcome["faults"].append((direction, exponent, "the scale of entry %d exceeds the exact power" % k))
        return outcome

    for piece in pieces:
        outcome["ranges"] += 1
        if direction == model.DIR_BIN_TO_DEC:
            start, stop, multiplier, ratio, q = piece
            pi, per_unit = -q, 2
            times_ten = 10 ** (-power - q)
            if times_ten not in (1, 10):
                outcome["faults"].append((direction, exponent, "power %d does not give q = %d" % (power, q)))
                continue
            # The coefficient is P2 / 2^(r - 1), times ten after a digit-count adjust
            to_spacing = Fraction(2 * times_ten, 1 << (238 - exponent - entry_exponent - shift))
            window_bits = datapath.WINDOW_BITS_RECHECK if times_ten == 1 else datapath.WINDOW_BITS_RECHECK_TIMES_TEN
            first_window = datapath.WINDOW_BITS_FIRST if times_ten == 1 else datapath.WINDOW_BITS_FIRST_TIMES_TEN
        else:
            start, stop, binade, per_unit, ratio = piece
            q = pi = exponent
            multiplier, times_ten = 1, 1
            # The value is P2 * 2^(shift + E_k - 126)
            quantum = Fraction(2) ** (max(binade, model.BIN_EMIN) - 112)
            to_spacing = Fraction(2) ** (shift + entry_exponent - 126) * per_unit / quantum
            window_bits = datapath.WINDOW_BITS_RECHECK
            first_window = datapath.WINDOW_BITS_FIRST

        # Check the scaling against the exact value at the start of the range
        if start * multiplier * exact / (1 << 128) * to_spacing != start * ratio:
            outcome["faults"].append((direction, exponent, "the product's scaling differs from the value"))
            continue

        # Check that both windows cover their products' errors
        recheck_bits = (stop * multiplier * slope + 1) * times_ten
        first_bits = stop * multiplier * first_slope * times_ten
        largest = outcome["errors"][times_ten]
        largest[0] = max(largest[0], first_bits / (1 << 113))
        largest[1] = max(largest[1], recheck_bits)
        outcome["bound"] = max(outcome["bound"], recheck_bits * to_spacing / (per_unit * times_ten))
        if recheck_bits >= 1 << window_bits or first_bits >= 1 << first_window:
            outcome["faults"].append((direction, exponent, "a window misses the product error of entry %d" % k))
            continue

        # Bound in boundary spacings, x * bound_slope + bound_offset
        if absolute_bits is None:
            bound_slope = multiplier * slope * to_spacing * BOUND_SCALE[0]
            bound_offset = to_spacing * BOUND_SCALE[0]
        else:
            bound_slope, bound_offset = Fraction(0), Fraction(per_unit, 1 << absolute_bits)
        numerator, denominator = ratio.numerator, ratio.denominator

        # Count values exactly on a boundary, the multiples of the denominator
        outcome["exact"][regime(pi)] += stop // denominator - (start - 1) // denominator

        # Find operands within the report factor of the bound on either side
        reach = (stop * bound_slope + bound_offset) * REPORT_FACTOR
        window = -(-(reach.numerator * denominator) // reach.denominator) - 1
        if window < 1:
            continue
        if 2 * window >= denominator:
            outcome["faults"].append((direction, exponent, "the bound reaches half the boundary spacing"))
            continue
        for side, low, high in (("above", 1, window), ("below", denominator - window, denominator - 1)):
            for x in all_hits(numerator, denominator, start, stop, low, high):
                residue = (numerator * x) % denominator
                distance = Fraction(residue if side == "above" else denominator - residue, denominator)
                bound = x * bound_slope + bound_offset

                # Check the datapath's own error against the bound
                significand = x * multiplier
                error = (significand * exact / (1 << 128)
                         - datapath.recheck_product(significand, recheck)) * to_spacing
                if not 0 <= error < bound:
                    outcome["faults"].append((direction, exponent, "operand %x errs beyond the bound" % x))
                outcome["candidates"].append((direction, exponent, x, q, side, distance / per_unit,
                                              bound / per_unit, error / per_unit, regimes_of(direction, q, x)))
    return outcome


def work(task):
    return search_ranges(*task)


# candidates

def operand_of(direction, exponent, x):
    if direction == model.DIR_BIN_TO_DEC:
        if exponent >= model.BIN_EMIN:
            return model.pack_binary(0, exponent + model.BIN_BIAS, x - (1 << 112))
        return model.pack_binary(0, 0, x)
    return model.pack_decimal(0, x, exponent)


def encodings(direction, exponent, x):
    """The operand, and for a decimal its shortest encoding too."""
    operands = [operand_of(direction, exponent, x)]
    if direction == model.DIR_DEC_TO_BIN:
        zeros = min(decimal_zeros(x), model.DEC_DIGITS - 1)
        if zeros:
            operands.append(model.pack_decimal(0, x // 10 ** zeros, exponent + zeros))
    return operands


def unsettled(candidate):
    """True when the recheck bound does not decide the candidate."""
    direction, exponent, x, q, side, distance, bound, error, regimes = candidate
    if distance >= bound:
        return False
    return side == "above" or ON_BOUNDARY in regimes


def describe(candidate):
    direction, exponent, x, q, side, distance, bound, error, regimes = candidate
    return ("%s %032x q %d distance %.3e bound %.3e (%.2f) error %.3e %s"
            % ("b2d" if direction == 0 else "d2b", operand_of(direction, exponent, x), q,
               distance, bound, distance / bound, error, "/".join(sorted(regimes))))


def datapath_mismatches(candidate):
    """Rounding directions in which the datapath differs from the reference model."""
    direction, exponent, x = candidate[:3]
    misses = []
    for operand in encodings(direction, exponent, x):
        for rnd in range(5):
            for sign in (0, 1):
                signed = operand | (sign << 127)
                if datapath.convert(direction, signed, rnd) != model.convert(direction, signed, rnd):
                    misses.append((signed, rnd))
    return misses


def main():
    parser = argparse.ArgumentParser(description="Search for operands that the recheck cannot round.")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--step", type=int, default=1, help="search every step-th exponent (1 is the full search)")
    parser.add_argument("--list", type=int, default=8, help="closest operands to print on each side")
    parser.add_argument("--absolute-bits", type=int,
                        help="use a flat bound of 2^-N result units instead of the datapath's")
    parser.add_argument("--bound-scale", type=Fraction, default=Fraction(1),
                        help="scale the datapath's bound (a fault injection)")
    parser.add_argument("--corrupt-entry", action="append", default=[], metavar="K:OFFSET",
                        help="add OFFSET to the table significand of entry K (a fault injection)")
    parser.add_argument("--slice-bits", type=int, default=datapath.SLICE_BITS)
    arguments = parser.parse_args()

    offsets = {}
    for text in arguments.corrupt_entry:
        k, offset = text.split(":")
        offsets[int(k)] = int(offset, 0)
    corrupt_entries(offsets)
    bits = arguments.absolute_bits

    # Check that the passes drop no product bit at the slice width
    lost = dropped_bits(arguments.slice_bits)
    print("search: slice width %d, product bits lost in the passes: %s"
          % (arguments.slice_bits, ", ".join("%s %d" % item for item in lost.items())), flush=True)
    if any(lost.values()):
        print("search: FAIL, the bound has no term for bits lost in the passes")
        return 1

    tasks = [(model.DIR_BIN_TO_DEC, e2, bits) for e2 in range(-16494, model.BIN_EMAX + 1, arguments.step)]
    tasks += [(model.DIR_DEC_TO_BIN, power, bits) for power in range(-4999, 4900, arguments.step)]
    binary_count = sum(1 for task in tasks if task[0] == model.DIR_BIN_TO_DEC)
    bound_name = "datapath recheck bound" if bits is None else "flat 2^-%d result units" % bits
    if arguments.bound_scale != 1:
        bound_name += " times %s" % arguments.bound_scale
    print("search: %d binary exponents and %d decimal exponents, %s, %d jobs"
          % (binary_count, len(tasks) - binary_count, bound_name, arguments.jobs), flush=True)
    if offsets:
        print("search: entries corrupted: %s" % ", ".join("%d by %+d" % item for item in sorted(offsets.items())))

    ranges = 0
    exact = {GRID: 0, ON_BOUNDARY: 0, AS_IT_LIES: 0}
    candidates = []
    faults = []
    errors = {1: [0, 0], 10: [0, 0]}
    largest_bound = {model.DIR_BIN_TO_DEC: 0, model.DIR_DEC_TO_BIN: 0}
    began = time.time()
    with multiprocessing.Pool(arguments.jobs, initializer=setup_worker,
                              initargs=(offsets, arguments.bound_scale)) as pool:
        for done, outcome in enumerate(pool.imap(work, tasks, chunksize=16), 1):
            ranges += outcome["ranges"]
            for name, count in outcome["exact"].items():
                exact[name] += count
            candidates += outcome["candidates"]
            faults += outcome["faults"]
            direction = tasks[done - 1][0]
            largest_bound[direction] = max(largest_bound[direction], outcome["bound"])
            for times_ten, (first_bits, recheck_bits) in outcome["errors"].items():
                errors[times_ten][0] = max(errors[times_ten][0], first_bits)
                errors[times_ten][1] = max(errors[times_ten][1], recheck_bits)
            if done % 4000 == 0 or done == len(tasks):
                print("search: %d of %d exponents, %d candidates, %.0f s"
                      % (done, len(tasks), len(candidates), time.time() - began), flush=True)
    elapsed = time.time() - began

    print("search: %d ranges searched" % ranges)
    print("search: largest error of the first product %.3f x 2^113 (window 2^%d), times ten %.3f x 2^113 "
          "(window 2^%d)" % (errors[1][0], datapath.WINDOW_BITS_FIRST, errors[10][0],
                             datapath.WINDOW_BITS_FIRST_TIMES_TEN))
    print("search: largest error of the recheck product %.3f units (window %d), times ten %.3f (window %d)"
          % (errors[1][1], 1 << datapath.WINDOW_BITS_RECHECK, errors[10][1],
             1 << datapath.WINDOW_BITS_RECHECK_TIMES_TEN))
    print("search: largest recheck bound 2^%.2f of a result unit binary to decimal, 2^%.2f decimal to binary"
          % tuple(math.log2(largest_bound[direction]) if largest_bound[direction] else float("-inf")
                  for direction in (model.DIR_BIN_TO_DEC, model.DIR_DEC_TO_BIN)))
    print("search: exact values on a boundary: %d grid, %d on-boundary, %d as-it-lies"
          % (exact[GRID], exact[ON_BOUNDARY], exact[AS_IT_LIES]))
    for direction, exponent, text in faults[:12]:
        print("search:   fault %s exponent %d: %s" % ("b2d" if direction == 0 else "d2b", exponent, text))

    # List the closest candidates on each side
    candidates.sort(key=lambda c: c[5] / c[6])
    for side in ("above", "below"):
        chosen = [c for c in candidates if c[4] == side]
        print("search: %d operands %s a boundary within %d times the bound, closest:"
              % (len(chosen), side, REPORT_FACTOR))
        for candidate in chosen[:arguments.list]:
            print("search:   %s %s" % (side, describe(candidate)))

    # Run every candidate through the datapath in all directions and both signs
    failures = [c for c in candidates if unsettled(c)]
    mismatched = [c for c in candidates if datapath_mismatches(c)]
    for candidate in failures[:arguments.list]:
        print("search:   unsettled %s" % describe(candidate))
    for candidate in mismatched[:arguments.list]:
        print("search:   datapath differs from the reference on %s" % describe(candidate))

    # Expect the known operands below a midpoint among the candidates
    found = {operand_of(c[0], c[1], c[2]) for c in candidates if c[4] == "below"}
    expected = {NEAR_MIDPOINT_BINARY}
    expected |= {model.pack_decimal(0, c, NEAR_MIDPOINT_EXPONENT) for c in NEAR_MIDPOINT_COEFFICIENTS}
    missing = expected - found if arguments.step == 1 else set()

    settled = len(candidates) - len(failures)
    print("search: %d candidates, %d settled by the recheck bound, %d unsettled, %d differ in the datapath"
          % (len(candidates), settled, len(failures), len(mismatched)))
    print("search: %d known operands below a midpoint missing, %d faults, %d exact values that round as they lie"
          % (len(missing), len(faults), exact[AS_IT_LIES]))
    print("search: %.0f s" % elapsed)
    if arguments.step != 1:
        print("search: partial search (step %d), no conclusion" % arguments.step)
        return 1
    if failures or mismatched or missing or faults or exact[AS_IT_LIES]:
        print("search: FAIL")
        return 1
    print("search: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
