# Talsi-RCU reference model

from fractions import Fraction

DIR_BIN_TO_DEC = 0
DIR_DEC_TO_BIN = 1

RND_NEAREST_EVEN = 0
RND_TOWARD_ZERO = 1
RND_UP = 2
RND_DOWN = 3
RND_NEAREST_AWAY = 4
ROUNDING_NAMES = ("nearest-even", "toward-zero", "up", "down", "nearest-away")

FLAG_INVALID = 8
FLAG_OVERFLOW = 4
FLAG_UNDERFLOW = 2
FLAG_INEXACT = 1

# binary128
BIN_PRECISION = 113
BIN_BIAS = 16383
BIN_EMAX = 16383
BIN_EMIN = -16382
BIN_FRACTION_MASK = (1 << 112) - 1
BIN_INFINITY = 0x7FFF << 112
BIN_DEFAULT_NAN = 0x7FFF8 << 108
BIN_MAX_FINITE = (0x7FFE << 112) | BIN_FRACTION_MASK
BIN_SIGN = 1 << 127

# decimal128, DPD
DEC_DIGITS = 34
DEC_BIAS = 6176
DEC_Q_MIN = -6176
DEC_Q_MAX = 6111
DEC_COEFFICIENT_LIMIT = 10 ** DEC_DIGITS
DEC_INFINITY = 0x78 << 120
DEC_DEFAULT_NAN = 0x7C << 120
DEC_SIGN = 1 << 127

# exponent estimator and table
ESTIMATE_MULTIPLIER = 1292913986
TABLE_K_MIN = -313
TABLE_K_MAX = 312
TABLE_ENTRIES = 626
OVERFLOW_ADJUSTED_EXPONENT = 4933
UNDERFLOW_ADJUSTED_EXPONENT = -4967

# operand classes
FINITE = "finite"
ZERO = "zero"
INFINITY = "infinity"
QUIET_NAN = "qnan"
SIGNALING_NAN = "snan"


# exact logarithms

def floor_log2(value):
    """floor(log2(value)) of a positive Fraction or int, exactly."""
    value = Fraction(value)
    estimate = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** estimate > value:
        estimate -= 1
    while Fraction(2) ** (estimate + 1) <= value:
        estimate += 1
    return estimate


def floor_log10(value):
    """floor(log10(value)) of a positive Fraction or int, exactly."""
    value = Fraction(value)
    estimate = (floor_log2(value) * ESTIMATE_MULTIPLIER) >> 32
    while Fraction(10) ** estimate > value:
        estimate -= 1
    while Fraction(10) ** (estimate + 1) <= value:
        estimate += 1
    return estimate


def digit_count(coefficient):
    return len(str(coefficient)) if coefficient else 0


# rounding of a non-negative ratio to an integer

def round_ratio(numerator, denominator, rnd, negative):
    """Round numerator/denominator (both >= 0) to an integer; return (integer, inexact)."""
    quotient, remainder = divmod(numerator, denominator)
    if remainder == 0:
        return quotient, False
    if rnd == RND_TOWARD_ZERO:
        up = False
    elif rnd == RND_UP:
        up = not negative
    elif rnd == RND_DOWN:
        up = negative
    elif rnd == RND_NEAREST_EVEN:
        twice = 2 * remainder
        up = twice > denominator or (twice == denominator and quotient & 1 == 1)
    elif rnd == RND_NEAREST_AWAY:
        up = 2 * remainder >= denominator
    else:
        raise ValueError("rounding code %d is not a rounding direction" % rnd)
    return quotient + (1 if up else 0), True


# DPD declets

def declet_decode(bits):
    """Three digits of a 10-bit declet; non-canonical declets decode as IEEE 754-2008 clause 3.5.2."""
    p, q, r = (bits >> 9) & 1, (bits >> 8) & 1, (bits >> 7) & 1
    s, t, u = (bits >> 6) & 1, (bits >> 5) & 1, (bits >> 4) & 1
    v = (bits >> 3) & 1
    w, x, y = (bits >> 2) & 1, (bits >> 1) & 1, bits & 1
    pqr = (p << 2) | (q << 1) | r
    stu = (s << 2) | (t << 1) | u
    wxy = (w << 2) | (x << 1) | y
    pq_y = (p << 2) | (q << 1) | y
    st_y = (s << 2) | (t << 1) | y
    pq_u = (p << 2) | (q << 1) | u
    if v == 0:
        digits = (pqr, stu, wxy)
    elif (w, x) == (0, 0):
        digits = (pqr, stu, 8 + y)
    elif (w, x) == (0, 1):
        digits = (pqr, 8 + u, st_y)
    elif (w, x) == (1, 0):
        digits = (8 + r, stu, pq_y)
    elif (s, t) == (0, 0):
        digits = (8 + r, 8 + u, pq_y)
    elif (s, t) == (0, 1):
        digits = (8 + r, pq_u, 8 + y)
    elif (s, t) == (1, 0):
        digits = (pqr, 8 + u, 8 + y)
    else:
        digits = (8 + r, 8 + u, 8 + y)
    return digits[0] * 100 + digits[1] * 10 + digits[2]


def declet_encode(value):
    """Canonical 10-bit declet of 0..999."""
    d1, d2, d3 = value // 100, (value // 10) % 10, value % 10
    large = (d1 >= 8, d2 >= 8, d3 >= 8)
    r, u, y = d1 & 1, d2 & 1, d3 & 1
    if large == (False, False, False):
        return (d1 << 7) | (d2 << 4) | d3
    if large == (False, False, True):
        return (d1 << 7) | (d2 << 4) | 0b1000 | y
    if large == (False, True, False):
        return (d1 << 7) | ((d3 >> 1) << 5) | (u << 4) | 0b1010 | y
    if large == (True, False, False):
        return ((d3 >> 1) << 8) | (r << 7) | (d2 << 4) | 0b1100 | y
    if large == (True, True, False):
        return ((d3 >> 1) << 8) | (r << 7) | (0b00 << 5) | (u << 4) | 0b1110 | y
    if large == (True, False, True):
        return ((d2 >> 1) << 8) | (r << 7) | (0b01 << 5) | (u << 4) | 0b1110 | y
    if large == (False, True, True):
        return ((d1 >> 1) << 8) | (r << 7) | (0b10 << 5) | (u << 4) | 0b1110 | y
    return (r << 7) | (0b11 << 5) | (u << 4) | 0b1110 | y


# List the 24 non-canonical declets (three large digits with pq not 00)
NONCANONICAL_DECLETS = tuple(
    (pq << 8) | (r << 7) | (0b11 << 5) | (u << 4) | 0b1110 | y
    for pq in (1, 2, 3) for r in (0, 1) for u in (0, 1) for y in (0, 1))


# binary128 fields

def unpack_binary(operand):
    """Return (class, sign, significand, e2) with value = significand * 2**(e2 - 112)."""
    sign = (operand >> 127) & 1
    biased = (operand >> 112) & 0x7FFF
    fraction = operand & BIN_FRACTION_MASK
    if biased == 0x7FFF:
        if fraction == 0:
            return INFINITY, sign, 0, 0
        if (fraction >> 111) & 1:
            return QUIET_NAN, sign, 0, 0
        return SIGNALING_NAN, sign, 0, 0
    if biased == 0:
        if fraction == 0:
            return ZERO, sign, 0, 0
        shift = 113 - fraction.bit_length()
        return FINITE, sign, fraction << shift, BIN_EMIN - shift
    return FINITE, sign, fraction | (1 << 112), biased - BIN_BIAS


def pack_binary(sign, biased, fraction):
    return (sign << 127) | (biased << 112) | fraction


def binary_value(operand):
    """Exact value of a finite binary128 operand as a Fraction."""
    kind, sign, significand, e2 = unpack_binary(operand)
    if kind == ZERO:
        return Fraction(0)
    if kind != FINITE:
        raise ValueError("binary operand is not finite")
    value = Fraction(significand) * Fraction(2) ** (e2 - 112)
    return -value if sign else value


# decimal128 fields

def unpack_decimal(operand):
    """Return (class, sign, coefficient, q) with value = coefficient * 10**q."""
    sign = (operand >> 127) & 1
    combination = (operand >> 110) & 0x1FFFF
    top = combination >> 12
    if top >> 1 == 0b1111:
        if top & 1 == 0:
            return INFINITY, sign, 0, 0
        if (combination >> 11) & 1:
            return SIGNALING_NAN, sign, 0, 0
        return QUIET_NAN, sign, 0, 0
    if top >> 3 == 0b11:
        exponent_high = (top >> 1) & 0b11
        leading = 8 + (top & 1)
    else:
        exponent_high = top >> 3
        leading = top & 0b111
    biased = (exponent_high << 12) | (combination & 0xFFF)
    coefficient = leading
    for position in range(10, -1, -1):
        coefficient = coefficient * 1000 + declet_decode((operand >> (10 * position)) & 0x3FF)
    if coefficient == 0:
        return ZERO, sign, 0, biased - DEC_BIAS
    return FINITE, sign, coefficient, biased - DEC_BIAS


def pack_decimal(sign, coefficient, q):
    """Canonical decimal128 of coefficient * 10**q."""
    if not 0 <= coefficient < DEC_COEFFICIENT_LIMIT or not DEC_Q_MIN <= q <= DEC_Q_MAX:
        raise ValueError("decimal coefficient or exponent out of range")
    biased = q + DEC_BIAS
    leading = coefficient // 10 ** 33
    if leading < 8:
        top = ((biased >> 12) << 3) | leading
    else:
        top = (0b11 << 3) | ((biased >> 12) << 1) | (leading - 8)
    result = (sign << 127) | (top << 122) | ((biased & 0xFFF) << 110)
    trailing = coefficient % 10 ** 33
    for position in range(11):
        result |= declet_encode(trailing % 1000) << (10 * position)
        trailing //= 1000
    return result


def decimal_value(operand):
    """Exact value of a finite decimal128 operand as a Fraction."""
    kind, sign, coefficient, q = unpack_decimal(operand)
    if kind not in (FINITE, ZERO):
        raise ValueError("decimal operand is not finite")
    value = coefficient * Fraction(10) ** q
    return -value if sign else value


# rounding to decimal128

def round_to_decimal(sign, magnitude, rnd):
    """Round a positive Fraction to decimal128; return (result, flags)."""
    decimal_exponent = floor_log10(magnitude)
    q = decimal_exponent - (DEC_DIGITS - 1)
    scaled = magnitude / Fraction(10) ** q
    coefficient, inexact = round_ratio(scaled.numerator, scaled.denominator, rnd, sign == 1)

    # Renormalise a carry into the 35th digit
    if coefficient == DEC_COEFFICIENT_LIMIT:
        coefficient //= 10
        q += 1

    # Move an exact result to the exponent nearest zero
    if not inexact:
        while q < 0 and coefficient % 10 == 0:
            coefficient //= 10
            q += 1

    if q > DEC_Q_MAX or q < DEC_Q_MIN:
        raise ValueError("binary128 value outside the decimal128 range")
    return pack_decimal(sign, coefficient, q), FLAG_INEXACT if inexact else 0


# rounding to binary128

def round_binary_unbounded(sign, magnitude, rnd):
    """Round to 113 bits with an unbounded exponent; return (significand, e, inexact)."""
    exponent = floor_log2(magnitude)
    scaled = magnitude / Fraction(2) ** (exponent - 112)
    significand, inexact = round_ratio(scaled.numerator, scaled.denominator, rnd, sign == 1)
    if significand == 1 << 113:
        significand >>= 1
        exponent += 1
    return significand, exponent, inexact


def overflow_result(sign, rnd):
    if rnd in (RND_NEAREST_EVEN, RND_NEAREST_AWAY):
        to_infinity = True
    elif rnd == RND_TOWARD_ZERO:
        to_infinity = False
    elif rnd == RND_UP:
        to_infinity = sign == 0
    else:
        to_infinity = sign == 1
    magnitude = BIN_INFINITY if to_infinity else BIN_MAX_FINITE
    return (sign << 127) | magnitude


def underflow_result(sign, rnd):
    if rnd == RND_UP:
        away = sign == 0
    elif rnd == RND_DOWN:
        away = sign == 1
    else:
        away = False
    return (sign << 127) | (1 if away else 0)


def round_to_binary(sign, magnitude, rnd):
    """Round a positive Fraction to binary128; return (result, flags)."""
    # Detect overflow and tininess on the unbounded rounding. No decimal128 value lies
    # between 2^-16382 - 2^-16495 and 2^-16382, so tininess before and after rounding agree.
    significand, exponent, inexact = round_binary_unbounded(sign, magnitude, rnd)
    if exponent > BIN_EMAX:
        return overflow_result(sign, rnd), FLAG_OVERFLOW | FLAG_INEXACT
    tiny = exponent < BIN_EMIN

    # Round again on the subnormal grid
    if floor_log2(magnitude) < BIN_EMIN:
        scaled = magnitude * Fraction(2) ** (112 - BIN_EMIN)
        significand, inexact = round_ratio(scaled.numerator, scaled.denominator, rnd, sign == 1)
        exponent = BIN_EMIN

    if significand >= 1 << 112:
        result = pack_binary(sign, exponent + BIN_BIAS, significand - (1 << 112))
    else:
        result = pack_binary(sign, 0, significand)
    flags = 0
    if inexact:
        flags |= FLAG_INEXACT
        if tiny:
            flags |= FLAG_UNDERFLOW
    return result, flags


# exponent estimator and table index

def estimate_decimal_exponent(e2):
    """D = floor(e2 * log10(2)) by the fixed-point multiplier, floor toward minus infinity."""
    return (e2 * ESTIMATE_MULTIPLIER) >> 32


def check_estimator(e2_low=-16494, e2_high=16383):
    """Compare the estimator with floor(e2 * log10(2)) by integer powers; return mismatching e2."""
    mismatches = []
    for e2 in range(e2_low, e2_high + 1):
        estimate = estimate_decimal_exponent(e2)
        if e2 >= 0:
            correct = 10 ** estimate <= 2 ** e2 < 10 ** (estimate + 1)
        else:
            # 10^D <= 2^e2 < 10^(D+1) with D < 0
            correct = 10 ** (-estimate - 1) < 2 ** (-e2) <= 10 ** (-estimate)
        if not correct:
            mismatches.append(e2)
    return mismatches


def decimal_adjusted_exponent(coefficient, q):
    return q + digit_count(coefficient) - 1


def entry_of_power(power):
    """(entry index i, k, j) for 10^power = 10^(16k) * 10^j."""
    k = power // 16
    return k - TABLE_K_MIN, k, power - 16 * k


def entry_index(direction, operand):
    """Table entry index i that a conversion reads, or None when it reads no table entry."""
    if direction == DIR_BIN_TO_DEC:
        kind, sign, significand, e2 = unpack_binary(operand)
        if kind != FINITE:
            return None
        return entry_of_power(32 - estimate_decimal_exponent(e2))[0]
    kind, sign, coefficient, q = unpack_decimal(operand)
    if kind != FINITE:
        return None
    adjusted = decimal_adjusted_exponent(coefficient, q)
    if adjusted >= OVERFLOW_ADJUSTED_EXPONENT or adjusted <= UNDERFLOW_ADJUSTED_EXPONENT:
        return None
    return entry_of_power(adjusted - (DEC_DIGITS - 1))[0]


# one request

def default_nan(direction):
    return DEC_DEFAULT_NAN if direction == DIR_BIN_TO_DEC else BIN_DEFAULT_NAN


def convert(direction, operand, rnd, table_valid=True, bad_words=frozenset()):
    """One request; return (result128, flags4, table_err)."""
    if direction not in (DIR_BIN_TO_DEC, DIR_DEC_TO_BIN):
        raise ValueError("direction must be 0 or 1")
    if not 0 <= rnd <= 7:
        raise ValueError("rounding code must be 0 to 7")

    # Reserved rounding codes
    if rnd > RND_NEAREST_AWAY:
        return default_nan(direction), FLAG_INVALID, 0

    # Specials
    if direction == DIR_BIN_TO_DEC:
        kind, sign, significand, e2 = unpack_binary(operand)
    else:
        kind, sign, coefficient, q = unpack_decimal(operand)
    if kind in (QUIET_NAN, SIGNALING_NAN):
        return default_nan(direction), FLAG_INVALID if kind == SIGNALING_NAN else 0, 0
    if kind == INFINITY:
        if direction == DIR_BIN_TO_DEC:
            return (sign << 127) | DEC_INFINITY, 0, 0
        return (sign << 127) | BIN_INFINITY, 0, 0
    if kind == ZERO:
        if direction == DIR_BIN_TO_DEC:
            return pack_decimal(sign, 0, 0), 0, 0
        return sign << 127, 0, 0

    # Table not loaded
    if not table_valid:
        return default_nan(direction), 0, 1

    # Overflow and underflow decided by the estimator
    if direction == DIR_DEC_TO_BIN:
        adjusted = decimal_adjusted_exponent(coefficient, q)
        if adjusted >= OVERFLOW_ADJUSTED_EXPONENT:
            return overflow_result(sign, rnd), FLAG_OVERFLOW | FLAG_INEXACT, 0
        if adjusted <= UNDERFLOW_ADJUSTED_EXPONENT:
            return underflow_result(sign, rnd), FLAG_UNDERFLOW | FLAG_INEXACT, 0

    # Read both words of the entry
    index = entry_index(direction, operand)
    if 2 * index in bad_words or 2 * index + 1 in bad_words:
        return default_nan(direction), 0, 1

    if direction == DIR_BIN_TO_DEC:
        magnitude = Fraction(significand) * Fraction(2) ** (e2 - 112)
        result, flags = round_to_decimal(sign, magnitude, rnd)
    else:
        magnitude = coefficient * Fraction(10) ** q
        result, flags = round_to_binary(sign, magnitude, rnd)
    return result, flags, 0


def uses_table(direction, operand, rnd):
    return rnd <= RND_NEAREST_AWAY and entry_index(direction, operand) is not None
