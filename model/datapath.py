#!/usr/bin/env python3
# Talsi-RCU datapath mirror

import argparse
import sys

SLICE_BITS = 20

# binary128
BIN_BIAS = 16383
BIN_EMAX = 16383
BIN_EMIN = -16382
BIN_FRACTION_MASK = (1 << 112) - 1
BIN_INFINITY = 0x7FFF << 112
BIN_DEFAULT_NAN = 0x7FFF8 << 108
BIN_MAX_FINITE = (0x7FFE << 112) | BIN_FRACTION_MASK
SUBNORMAL_ULP_EXPONENT = BIN_EMIN - 112

# decimal128
DEC_BIAS = 6176
DEC_INFINITY = 0x78 << 120
DEC_DEFAULT_NAN = 0x7C << 120
TEN_33 = 10 ** 33
TEN_34 = 10 ** 34

# request fields
DIR_BIN_TO_DEC = 0
DIR_DEC_TO_BIN = 1
RND_NEAREST_EVEN = 0
RND_TOWARD_ZERO = 1
RND_UP = 2
RND_DOWN = 3
RND_NEAREST_AWAY = 4

FLAG_INVALID = 8
FLAG_OVERFLOW = 4
FLAG_UNDERFLOW = 2
FLAG_INEXACT = 1

# estimator constants (both checked exhaustively by --self-test)
LOG10_2_MULTIPLIER = 1292913986
LOG2_TEN16_MULTIPLIER = 1741647
LOG2_TEN16_SHIFT = 15
TABLE_K_MIN = -313
TABLE_K_MAX = 312
OVERFLOW_ADJUSTED_EXPONENT = 4933
UNDERFLOW_ADJUSTED_EXPONENT = -4967

# Recheck window, in bits of the product. A product P (P1 of the first
# pass, P2 of the recheck, times ten after a digit-count adjust) lies below
# the exact scaled value by less than 2^WINDOW_BITS units of its last bit:
#   P1 = X * S1, S1 = top 128 bits of T128 * 10^j, T128 = top 128 bits of
#        the entry; S1 is short of the exact scale by less than 3 units,
#        so P1 is short by less than 3 * 2^113 < 2^115.
#   P2 = floor(X * S2 / 2^128), S2 = the entry times 10^j shifted to 256
#        bits; S2 is short by less than 2^16 + 1 units, so P2 is short by
#        less than 2 + 1 < 2^2.
#   Ten times a product is short by less than 2^118 and 2^6.
# With the rounding position at bit r and the boundaries (midpoints and
# representable values) every 2^w bits, w = r - 1 (r - 2 in the top
# subnormal binade, where tininess needs the 113-bit rounding too), the
# product is in the window when its bits [w-1:0] are all zero or its bits
# [w-1:WINDOW_BITS] are all one.
WINDOW_BITS_FIRST = 115
WINDOW_BITS_FIRST_TIMES_TEN = 118
WINDOW_BITS_RECHECK = 2
WINDOW_BITS_RECHECK_TIMES_TEN = 6

# Exactness on a boundary (the residual test). The scaled value is
# Y = X * 10^pi * 2^g in units of the result, with X the operand significand
# (binary M, or the 34-digit coefficient), pi the power of ten used and g a
# known exponent. For decimal to binary the sign and the limit below use the
# operand's own exponent q (the coefficient before its shift to 34 digits),
# because Y = C * 10^q * 2^g as well and tz(X) + pi = tz(C) + q. Boundaries lie every 2^-s units (s = 1, or 2 in the top
# subnormal binade).
#   pi >= 0: Y = odd * 2^(g + pi + tz(X)), so Y is on the grid exactly when
#     g + pi + tz(X) + s >= 0. This needs no product, so such a value is
#     settled on the first product and never rechecks.
#   pi < 0, -pi <= 48: Y * 2^s * 5^-pi is an integer (g + pi + s >= 0 holds
#     wherever -pi <= 48), as is the boundary times the same factor, and the
#     recheck bound times 2^s * 5^48 is below one. A product still in the
#     window after the recheck is therefore exactly on its boundary.
#   pi < 0, -pi >= 49: 5^49 exceeds every X, so Y is never on a boundary,
#     and the product rounds as it lies with a nonzero tail.
# The power of five thus enters only as the constant 48; no product of it
# is formed and no table word is read for it.
EXACT_FIVE_LIMIT = 48

def passes(bits):
    """Passes for a multiplier of the given width (N * W > bits + 1)."""
    return (bits + 1) // SLICE_BITS + 1


# power-of-ten table

_table_cache = {}


def table_exponent(k):
    """E_k = floor(log2(10^(16k))), exactly."""
    if k >= 0:
        return (10 ** (16 * k)).bit_length() - 1
    return -(10 ** (-16 * k)).bit_length()


def table_significand(k):
    """T_k, the 240-bit truncated significand of 10^(16k)."""
    if k not in _table_cache:
        shift = 239 - table_exponent(k)
        if k >= 0:
            value = (10 ** (16 * k) << shift) if shift >= 0 else (10 ** (16 * k)) >> -shift
        else:
            value = (1 << shift) // 10 ** (-16 * k)
        _table_cache[k] = value
    return _table_cache[k]


def estimate_exponent_of_entry(k):
    """The RTL's E_k: (k * 1741647) >> 15."""
    return (k * LOG2_TEN16_MULTIPLIER) >> LOG2_TEN16_SHIFT


# DPD

def declet_decode(bits):
    p, q, r = (bits >> 9) & 1, (bits >> 8) & 1, (bits >> 7) & 1
    s, t, u = (bits >> 6) & 1, (bits >> 5) & 1, (bits >> 4) & 1
    v, w, x, y = (bits >> 3) & 1, (bits >> 2) & 1, (bits >> 1) & 1, bits & 1
    pqr, stu, wxy = 4 * p + 2 * q + r, 4 * s + 2 * t + u, 4 * w + 2 * x + y
    if v == 0:
        digits = (pqr, stu, wxy)
    elif (w, x) == (0, 0):
        digits = (pqr, stu, 8 + y)
    elif (w, x) == (0, 1):
        digits = (pqr, 8 + u, 4 * s + 2 * t + y)
    elif (w, x) == (1, 0):
        digits = (8 + r, stu, 4 * p + 2 * q + y)
    elif (s, t) == (0, 0):
        digits = (8 + r, 8 + u, 4 * p + 2 * q + y)
    elif (s, t) == (0, 1):
        digits = (8 + r, 4 * p + 2 * q + u, 8 + y)
    elif (s, t) == (1, 0):
        digits = (pqr, 8 + u, 8 + y)
    else:
        digits = (8 + r, 8 + u, 8 + y)
    return 100 * digits[0] + 10 * digits[1] + digits[2]


def declet_encode(value):
    d1, d2, d3 = value // 100, (value // 10) % 10, value % 10
    a, e, i = d1 >= 8, d2 >= 8, d3 >= 8
    r, u, y = d1 & 1, d2 & 1, d3 & 1
    if not (a or e or i):
        return (d1 << 7) | (d2 << 4) | d3
    if (a, e, i) == (False, False, True):
        return (d1 << 7) | (d2 << 4) | 0b1000 | y
    if (a, e, i) == (False, True, False):
        return (d1 << 7) | ((d3 >> 1) << 5) | (u << 4) | 0b1010 | y
    if (a, e, i) == (True, False, False):
        return ((d3 >> 1) << 8) | (r << 7) | (d2 << 4) | 0b1100 | y
    if (a, e, i) == (True, True, False):
        return ((d3 >> 1) << 8) | (r << 7) | (u << 4) | 0b1110 | y
    if (a, e, i) == (True, False, True):
        return ((d2 >> 1) << 8) | (r << 7) | (0b01 << 5) | (u << 4) | 0b1110 | y
    if (a, e, i) == (False, True, True):
        return ((d1 >> 1) << 8) | (r << 7) | (0b10 << 5) | (u << 4) | 0b1110 | y
    return (r << 7) | (0b11 << 5) | (u << 4) | 0b1110 | y


def unpack_decimal(operand):
    """(kind, sign, coefficient, q); kind is finite, zero, inf, qnan or snan."""
    sign = operand >> 127
    combination = (operand >> 110) & 0x1FFFF
    top = combination >> 12
    if top >> 1 == 0b1111:
        if top & 1 == 0:
            return "inf", sign, 0, 0
        return ("snan" if (combination >> 11) & 1 else "qnan"), sign, 0, 0
    if top >> 3 == 0b11:
        biased = (((top >> 1) & 3) << 12) | (combination & 0xFFF)
        coefficient = 8 + (top & 1)
    else:
        biased = ((top >> 3) << 12) | (combination & 0xFFF)
        coefficient = top & 7
    for position in range(10, -1, -1):
        coefficient = 1000 * coefficient + declet_decode((operand >> (10 * position)) & 0x3FF)
    return ("finite" if coefficient else "zero"), sign, coefficient, biased - DEC_BIAS


def pack_decimal(sign, coefficient, q):
    biased = q + DEC_BIAS
    leading = coefficient // TEN_33
    if leading < 8:
        top = ((biased >> 12) << 3) | leading
    else:
        top = (0b11 << 3) | ((biased >> 12) << 1) | (leading - 8)
    result = (sign << 127) | (top << 122) | ((biased & 0xFFF) << 110)
    trailing = coefficient % TEN_33
    for position in range(11):
        result |= declet_encode(trailing % 1000) << (10 * position)
        trailing //= 1000
    return result


def unpack_binary(operand):
    """(kind, sign, M, e2) with value M * 2^(e2 - 112), M normalised to 113 bits."""
    sign = operand >> 127
    biased = (operand >> 112) & 0x7FFF
    fraction = operand & BIN_FRACTION_MASK
    if biased == 0x7FFF:
        if fraction == 0:
            return "inf", sign, 0, 0
        return ("qnan" if (fraction >> 111) & 1 else "snan"), sign, 0, 0
    if biased == 0:
        if fraction == 0:
            return "zero", sign, 0, 0
        shift = 113 - fraction.bit_length()
        return "finite", sign, fraction << shift, BIN_EMIN - shift
    return "finite", sign, fraction | (1 << 112), biased - BIN_BIAS


def floor_log2_ratio(numerator, denominator):
    """floor(log2(numerator / denominator)) of positive integers."""
    estimate = numerator.bit_length() - denominator.bit_length()
    while (numerator << max(-estimate, 0)) < (denominator << max(estimate, 0)):
        estimate -= 1
    while (numerator << max(-estimate - 1, 0)) >= (denominator << max(estimate + 1, 0)):
        estimate += 1
    return estimate


def trailing_zeros(value):
    return (value & -value).bit_length() - 1


# rounding helpers

def round_up(rnd, sign, lsb, half, sticky):
    if rnd == RND_NEAREST_EVEN:
        return half and (sticky or lsb)
    if rnd == RND_NEAREST_AWAY:
        return half
    if rnd == RND_UP:
        return sign == 0 and (half or sticky)
    if rnd == RND_DOWN:
        return sign == 1 and (half or sticky)
    return False


def overflow_result(sign, rnd):
    if rnd == RND_TOWARD_ZERO or (rnd == RND_UP and sign) or (rnd == RND_DOWN and not sign):
        return (sign << 127) | BIN_MAX_FINITE
    return (sign << 127) | BIN_INFINITY


def underflow_result(sign, rnd):
    away = (rnd == RND_UP and not sign) or (rnd == RND_DOWN and sign)
    return (sign << 127) | (1 if away else 0)


def in_window(product, grid, window_bits):
    """Bits [grid-1:0] all zero, or bits [grid-1:window_bits] all one."""
    low = product & ((1 << grid) - 1)
    if low == 0:
        return True
    return (low >> window_bits) == (1 << (grid - window_bits)) - 1


class Trace:
    """What one request does in the datapath."""

    def __init__(self, direction, operand, rnd):
        self.direction = direction
        self.operand = operand
        self.rnd = rnd
        self.path = "early"
        self.uses_table = False
        self.index = 0
        self.rechecks = False
        self.adjusted = False
        self.on_boundary = False
        self.result = 0
        self.flags = 0
        self.table_err = 0


# products

def first_scale(k, j):
    """S1 = top 128 bits of T128 * 10^j, and its shift."""
    t128 = table_significand(k) >> 112
    scaled = t128 * 10 ** j
    shift = scaled.bit_length() - 128
    return scaled >> shift, shift


def recheck_scale(k, j, shift):
    """S2 = T_k * 10^j * 2^(15 - shift), 256 bits, from the words and two 10^j products."""
    entry = table_significand(k)
    high, low = entry >> 120, entry & ((1 << 120) - 1)
    low_product = low * 10 ** j
    high_product = high * 10 ** j + (low_product >> 120)
    full = (high_product << 120) | (low_product & ((1 << 120) - 1))
    scale = (full << 15) >> shift
    assert (1 << 254) <= scale < (1 << 256)
    return scale


def recheck_product(x, scale):
    """floor(X * S2 / 2^128) by two chained products."""
    low_product = x * (scale & ((1 << 128) - 1))
    return x * (scale >> 128) + (low_product >> 128)


# rounding step shared by both products

def decide(trace, product, r, grid_shift, window_bits, power, exact_grid_exponent, final):
    """Round one product as rcu_round does.

    Returns (units, sticky, window, boundary): units is the value in steps of
    2^(r - grid_shift) product bits, moved up to the boundary when the value is
    exactly on it; sticky is set when a nonzero tail lies beyond the product.
    """
    grid = r - grid_shift
    window = in_window(product, grid, window_bits)
    units = product >> grid
    if not window:
        return units, True, False, False
    if power >= 0:
        boundary = exact_grid_exponent >= 0
        if boundary:
            below = product & ((1 << grid) - 1)
            return units + (1 if below else 0), False, True, True
        return units, True, True, False
    if not final:
        return units, True, True, False
    if -power <= EXACT_FIVE_LIMIT:
        below = product & ((1 << grid) - 1)
        return units + (1 if below else 0), False, True, True
    return units, True, True, False


def binary_to_decimal(trace, sign, significand, e2):
    rnd = trace.rnd
    estimate = (e2 * LOG10_2_MULTIPLIER) >> 32
    power = 32 - estimate
    k, j = power >> 4, power & 15
    trace.uses_table = True
    trace.index = k - TABLE_K_MIN
    exponent_k = estimate_exponent_of_entry(k)
    scale, shift = first_scale(k, j)
    r = 239 - e2 - exponent_k - shift
    trace.r = r
    tz = trailing_zeros(significand)

    def attempt(product, r, window_bits, window_bits_ten, final):
        # Adjust the digit count on the unrounded product
        adjusted = (product >> r) < TEN_33
        if adjusted:
            product *= 10
            window_bits = window_bits_ten
        power_used = power + (1 if adjusted else 0)
        exact_grid = (e2 - 112) + power_used + tz + 1
        units, sticky, window, boundary = decide(trace, product, r, 1, window_bits,
                                                 power_used, exact_grid, final)
        return adjusted, power_used, units, sticky, window, boundary

    product = significand * scale
    trace.first_product = product
    adjusted, power_used, units, sticky, window, boundary = attempt(
        product, r, WINDOW_BITS_FIRST, WINDOW_BITS_FIRST_TIMES_TEN, False)
    trace.first_window = window
    if window and not boundary:
        trace.rechecks = True
        product = recheck_product(significand, recheck_scale(k, j, shift))
        trace.recheck_product = product
        adjusted, power_used, units, sticky, window, boundary = attempt(
            product, r - 1, WINDOW_BITS_RECHECK, WINDOW_BITS_RECHECK_TIMES_TEN, True)
    trace.adjusted = adjusted
    trace.on_boundary = boundary

    # Round the coefficient
    coefficient, half = units >> 1, units & 1
    inexact = half or sticky
    if round_up(rnd, sign, coefficient & 1, half, sticky):
        coefficient += 1
    q = -power_used

    # Renormalise a carry into the 35th digit
    if coefficient == TEN_34:
        coefficient = TEN_33
        q += 1

    # Strip trailing zeros of an exact result while q < 0
    if not inexact:
        while q < 0 and coefficient % 10 == 0:
            coefficient //= 10
            q += 1
    trace.result = pack_decimal(sign, coefficient, q)
    trace.flags = FLAG_INEXACT if inexact else 0


def decimal_to_binary(trace, sign, coefficient, q):
    rnd = trace.rnd
    digits = len(str(coefficient))
    adjusted_exponent = q + digits - 1
    if adjusted_exponent >= OVERFLOW_ADJUSTED_EXPONENT:
        trace.path = "estimate"
        trace.result = overflow_result(sign, rnd)
        trace.flags = FLAG_OVERFLOW | FLAG_INEXACT
        return
    if adjusted_exponent <= UNDERFLOW_ADJUSTED_EXPONENT:
        trace.path = "estimate"
        trace.result = underflow_result(sign, rnd)
        trace.flags = FLAG_UNDERFLOW | FLAG_INEXACT
        return

    # Shift the coefficient to 34 digits
    x = coefficient * 10 ** (34 - digits)
    power = adjusted_exponent - 33
    k, j = power >> 4, power & 15
    trace.uses_table = True
    trace.index = k - TABLE_K_MIN
    exponent_k = estimate_exponent_of_entry(k)
    scale, shift = first_scale(k, j)
    tz = trailing_zeros(x)

    def attempt(product, offset, window_bits, final):
        # value = product * 2^(shift + E_k - 127 + offset)
        binary_exponent_offset = shift + exponent_k - 127 + offset
        lead = product.bit_length() - 1
        exponent = lead + binary_exponent_offset
        if exponent >= BIN_EMIN:
            ulp_exponent = exponent - 112
        else:
            ulp_exponent = SUBNORMAL_ULP_EXPONENT
        r = min(ulp_exponent - binary_exponent_offset, 243)
        top_subnormal = exponent == BIN_EMIN - 1
        grid_shift = 2 if top_subnormal else 1
        exact_grid = -ulp_exponent + power + tz + grid_shift
        units, sticky, window, boundary = decide(trace, product, r, grid_shift, window_bits,
                                                 q, exact_grid, final)
        return exponent, ulp_exponent, top_subnormal, grid_shift, units, sticky, window, boundary

    product = x * scale
    trace.first_product = product
    outcome = attempt(product, 0, WINDOW_BITS_FIRST, False)
    trace.first_window = outcome[6]
    if outcome[6] and not outcome[7]:
        trace.rechecks = True
        product = recheck_product(x, recheck_scale(k, j, shift))
        trace.recheck_product = product
        outcome = attempt(product, 1, WINDOW_BITS_RECHECK, True)
    exponent, ulp_exponent, top_subnormal, grid_shift, units, sticky, window, boundary = outcome
    trace.on_boundary = boundary

    # Round at the result's position
    significand = units >> grid_shift
    extra = units & ((1 << grid_shift) - 1)
    half = extra >> (grid_shift - 1)
    tail = sticky or (extra & ((1 << (grid_shift - 1)) - 1)) != 0
    inexact = half or tail
    if round_up(rnd, sign, significand & 1, half, tail):
        significand += 1

    # Detect tininess on the 113-bit rounding
    tiny = exponent < BIN_EMIN
    if top_subnormal:
        fine = units >> 1
        fine_half = units & 1
        fine_up = round_up(rnd, sign, fine & 1, fine_half, sticky)
        tiny = (fine + (1 if fine_up else 0)) < (1 << 113)

    # Renormalise a carry into bit 113
    if significand == 1 << 113:
        significand >>= 1
        ulp_exponent += 1
    if ulp_exponent + 112 > BIN_EMAX:
        trace.result = overflow_result(sign, rnd)
        trace.flags = FLAG_OVERFLOW | FLAG_INEXACT
        return
    if significand >> 112:
        biased = ulp_exponent + 112 + BIN_BIAS
    else:
        biased = 0
    trace.result = (sign << 127) | (biased << 112) | (significand & BIN_FRACTION_MASK)
    trace.flags = (FLAG_INEXACT if inexact else 0) | (FLAG_UNDERFLOW if (inexact and tiny) else 0)


def run(direction, operand, rnd, table_valid=True, bad_words=frozenset()):
    """Follow one request through the datapath; return its Trace."""
    trace = Trace(direction, operand, rnd)
    default_nan = DEC_DEFAULT_NAN if direction == DIR_BIN_TO_DEC else BIN_DEFAULT_NAN

    # Reserved rounding codes
    if rnd > RND_NEAREST_AWAY:
        trace.result, trace.flags = default_nan, FLAG_INVALID
        return trace

    # Specials
    if direction == DIR_BIN_TO_DEC:
        kind, sign, significand, e2 = unpack_binary(operand)
    else:
        kind, sign, coefficient, q = unpack_decimal(operand)
    if kind in ("qnan", "snan"):
        trace.result, trace.flags = default_nan, (FLAG_INVALID if kind == "snan" else 0)
        return trace
    if kind == "inf":
        trace.result = (sign << 127) | (DEC_INFINITY if direction == DIR_BIN_TO_DEC else BIN_INFINITY)
        return trace
    if kind == "zero":
        trace.result = pack_decimal(sign, 0, 0) if direction == DIR_BIN_TO_DEC else sign << 127
        return trace

    # Table not loaded
    if not table_valid:
        trace.result, trace.table_err = default_nan, 1
        return trace

    trace.path = "table"
    if direction == DIR_BIN_TO_DEC:
        binary_to_decimal(trace, sign, significand, e2)
    else:
        decimal_to_binary(trace, sign, coefficient, q)
    if trace.uses_table and (2 * trace.index in bad_words or 2 * trace.index + 1 in bad_words):
        trace.result, trace.flags, trace.table_err = default_nan, 0, 1
        trace.rechecks = False
        trace.path = "table_error"
    return trace


def convert(direction, operand, rnd, table_valid=True, bad_words=frozenset()):
    trace = run(direction, operand, rnd, table_valid, bad_words)
    return trace.result, trace.flags, trace.table_err


def rechecks(direction, operand, rnd):
    return run(direction, operand, rnd).rechecks


# schedule of the RTL, in clk cycles; cycle 0 follows the request handshake
# and the result is valid one cycle after the cycle that loads it

RESOLVE_CYCLES = 2
BCD_TO_BINARY_CYCLES = 4
BINARY_TO_BCD_CYCLES = 6


def product_cycles(multiplier_bits):
    """From the cycle that loads a product to the cycle its resolved high part is valid."""
    return passes(multiplier_bits) + 1 + RESOLVE_CYCLES


def schedule(trace):
    """List of (step, first cycle, last cycle); the latency is the last cycle plus one."""
    steps = []

    def step(name, first, last):
        steps.append((name, first, last))
        return last

    cycle = step("unpack", 0, 0)
    cycle = step("rules, estimate stage 1", 1, 1)
    if trace.path == "early":
        step("result", 2, 2)
        return steps
    cycle = step("estimate stage 2, read low word", 2, 2)
    if trace.path == "estimate":
        step("result", 3, 3)
        return steps
    cycle = step("read high word", 3, 3)
    cycle = step("both words corrected", 4, 5)
    if trace.path == "table_error":
        step("result", 6, 6)
        return steps
    if trace.direction == DIR_BIN_TO_DEC:
        # The corrected high word is registered before the entry scale starts
        start = 6
    else:
        # The coefficient halves from the converter are combined on the array
        converted = 2 + BCD_TO_BINARY_CYCLES
        step("BCD to binary, 17-digit halves", 2, converted)
        combine = max(5, converted)
        start = step("coefficient high half times 10^17", combine, combine + passes(57) + 1)
    done = step("entry times 10^j", start, start + product_cycles(50))
    done = step("first product", done, done + product_cycles(113))

    def round_steps(done):
        if trace.direction == DIR_BIN_TO_DEC:
            step("extract, times ten", done, done + 1)
            step("decide window", done + 2, done + 3)
            return done + 3
        step("locate, extract, decide window", done, done + 3)
        return done + 3

    check = round_steps(done)
    if trace.rechecks:
        done = step("low word times 10^j", check, check + product_cycles(50))
        done = step("high word times 10^j", done, done + product_cycles(50))
        done = step("recheck, low half of scale", done + 1, done + 1 + product_cycles(113))
        done = step("recheck, high half of scale", done, done + product_cycles(113))
        check = round_steps(done)
    if trace.direction == DIR_BIN_TO_DEC:
        start = check - 2
        done = step("integer part times 10^-17 reciprocal", start, start + product_cycles(114))
        done = step("BCD digits", done, done + BINARY_TO_BCD_CYCLES)
        step("increment, strip, pack", done, done + 1)
    else:
        step("result", check, check)
    return steps


def cycles(direction, operand, rnd):
    return schedule(run(direction, operand, rnd))[-1][2] + 1


# checks

def self_test():
    """Check the estimator constants and the exponent ranges exhaustively."""
    failures = 0
    for e2 in range(-16494, 16384):
        d = (e2 * LOG10_2_MULTIPLIER) >> 32
        if e2 >= 0:
            good = 10 ** d <= 2 ** e2 < 10 ** (d + 1)
        else:
            good = 10 ** (-d - 1) < 2 ** (-e2) <= 10 ** (-d)
        if not good:
            failures += 1
        p = 32 - d
        if not TABLE_K_MIN <= p >> 4 <= TABLE_K_MAX:
            failures += 1
    print("estimator D checked over every e2: %d failures" % failures)
    bad_k = [k for k in range(TABLE_K_MIN, TABLE_K_MAX + 1)
             if estimate_exponent_of_entry(k) != table_exponent(k)]
    print("E_k checked over every entry: %d failures" % len(bad_k))

    # The exactness rule for pi < 0 needs g + pi + s >= 0 wherever -pi <= 48
    bad_grid = 0
    for e2 in range(-16494, 16384):
        power = 32 - ((e2 * LOG10_2_MULTIPLIER) >> 32)
        for used in (power, power + 1):
            # Only binades that reach 10^(33 - pi) can use the power pi
            reachable = e2 >= 0 and (1 << (e2 + 1)) > 10 ** (33 - used)
            if -EXACT_FIVE_LIMIT <= used < 0 and reachable and (e2 - 112) + used + 1 < 0:
                bad_grid += 1
    for used in range(-EXACT_FIVE_LIMIT, 0):
        # value = C * 10^q, C in [1, 10^34): its binade, or one below it
        divisor = 10 ** -used
        lowest = floor_log2_ratio(1, divisor) - 1
        highest = floor_log2_ratio(TEN_34 - 1, divisor)
        for exponent in range(lowest, highest + 1):
            if -(exponent - 112) + used + 1 < 0:
                bad_grid += 1
    print("exactness grid condition checked: %d failures" % bad_grid)
    return failures + len(bad_k) + bad_grid


def main():
    parser = argparse.ArgumentParser(description="Talsi-RCU datapath mirror")
    parser.add_argument("--schedule", nargs=3, metavar=("DIR", "OPERAND", "RND"),
                        help="print the schedule of one request (operand in hex)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 1 if self_test() else 0
    if args.schedule:
        direction, operand, rnd = int(args.schedule[0]), int(args.schedule[1], 16), int(args.schedule[2])
        trace = run(direction, operand, rnd)
        print("result %032x flags %x table_err %d rechecks %d entry %d" %
              (trace.result, trace.flags, trace.table_err, trace.rechecks, trace.index))
        steps = schedule(trace)
        for name, first, last in steps:
            print("  cycles %3d to %3d  %s" % (first, last, name))
        print("latency %d cycles" % (steps[-1][2] + 1))
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
