#!/usr/bin/env python3
# Reference model self-check

import decimal
import itertools
import os
import random
import sys
from fractions import Fraction

import cases
import rcu_model as model
import table

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL %s %s" % (name, detail), flush=True)
    return condition


def section(title):
    print("selfcheck: %s" % title, flush=True)


# estimator

def check_estimator():
    section("estimator D = floor(e2 * 1292913986 / 2^32) for e2 in [-16494, 16383]")
    mismatches = model.check_estimator()
    check("estimator", not mismatches, "mismatch at e2 = %s" % mismatches[:10])
    check("estimator range", len(range(-16494, 16384)) == 32878)


# table and code

def independent_columns():
    columns = []
    for weight in (3, 5, 7):
        values = sorted(sum(1 << bit for bit in bits) for bits in itertools.combinations(range(8), weight))
        columns += values
    return columns


def check_table():
    section("table significands, words and check bits")
    for k in range(table.K_MIN, table.K_MAX + 1):
        significand = table.entry_significand(k)
        shift = table.power_exponent(k)
        exact = Fraction(10) ** (16 * k) / Fraction(2) ** shift
        check("entry %d range" % k, 1 << 239 <= significand < 1 << 240)
        check("entry %d truncation" % k, significand <= exact < significand + 1)

    check("entry 0 is 2^239", table.entry_significand(0) == 1 << 239)
    check("entry 1 is 10^16 shifted", table.entry_significand(1) == 10 ** 16 << (239 - 53))

    section("Hsiao columns against an independent construction")
    check("column list", list(table.COLUMNS) == independent_columns())
    check("column count", len(set(table.COLUMNS)) == 120)
    check("data bit 0 column", table.encode(1) == (0x07 << 120) | 1)
    check("data bit 56 column", table.encode(1 << 56) == (0x1F << 120) | (1 << 56))
    check("data bit 119 column", table.encode(1 << 119) == (0xFE << 120) | (1 << 119))

    section("table image round trip")
    words = table.data_words()
    for word, data in enumerate(words):
        codeword = table.encode(data)
        check("word %d syndrome" % word, table.syndrome(codeword) == 0)
        check("word %d decode" % word, table.decode(codeword) == (data, table.CLEAN))
    check("unused words zero", all(data == 0 for data in words[2 * table.ENTRIES:]))
    image_path = os.path.join(cases.CASES_DIR, "table.hex")
    if check("table.hex present", os.path.exists(image_path), image_path):
        with open(image_path) as handle:
            lines = handle.read().splitlines()
        check("table.hex content", lines == table.image_lines(), "differs from model/table.py")

    section("single-error correction on every bit of sample words")
    rng = random.Random(3)
    samples = [words[0], words[1], words[626], words[1251], rng.getrandbits(120), (1 << 120) - 1]
    for data in samples:
        codeword = table.encode(data)
        for bit in range(128):
            decoded, status = table.decode(codeword ^ (1 << bit))
            check("single error bit %d" % bit, (decoded, status) == (data, table.CORRECTED),
                  "data %030x" % data)
        for _ in range(200):
            first, second = rng.sample(range(128), 2)
            status = table.decode(codeword ^ (1 << first) ^ (1 << second))[1]
            check("double error bits %d %d" % (first, second), status == table.UNCORRECTABLE)


# DPD

def check_dpd():
    section("DPD declets: 1000 canonical and 24 non-canonical")
    encoded = set()
    for value in range(1000):
        declet = model.declet_encode(value)
        encoded.add(declet)
        check("declet %03d round trip" % value, model.declet_decode(declet) == value)
    check("canonical declets distinct", len(encoded) == 1000)
    check("non-canonical count", len(set(model.NONCANONICAL_DECLETS)) == 24)
    check("declet space", encoded | set(model.NONCANONICAL_DECLETS) == set(range(1024)))
    for declet in model.NONCANONICAL_DECLETS:
        value = model.declet_decode(declet)
        check("non-canonical %03x" % declet, model.declet_encode(value) == declet & 0xFF
              and value == model.declet_decode(declet & 0xFF))

    # Compare published declets and decimal128 encodings
    for value, declet in ((5, 0x005), (9, 0x009), (55, 0x055), (79, 0x079), (80, 0x00A), (99, 0x05F),
                          (555, 0x2D5), (888, 0x06E), (999, 0x0FF)):
        check("declet of %d" % value, model.declet_encode(value) == declet)
    check("decimal128 max", model.pack_decimal(0, 10 ** 34 - 1, 6111) == 0x77FFCFF3FCFF3FCFF3FCFF3FCFF3FCFF)
    check("decimal128 one", model.pack_decimal(0, 1, 0) == 0x22080000000000000000000000000001)
    check("decimal128 minus zero", model.pack_decimal(1, 0, 0) == 0xA2080000000000000000000000000000)
    check("decimal128 smallest", model.pack_decimal(0, 1, -6176) == 1)
    rng = random.Random(4)
    for _ in range(300):
        coefficient = rng.randrange(10 ** rng.randint(1, 34))
        q = rng.randint(model.DEC_Q_MIN, model.DEC_Q_MAX)
        operand = model.pack_decimal(rng.getrandbits(1), coefficient, q)
        kind, sign, decoded, decoded_q = model.unpack_decimal(operand)
        check("decimal128 round trip", (decoded, decoded_q) == (coefficient, q) and (operand >> 127) == sign)


# rules of one request

def check_rules():
    section("order of rules, table errors and estimator decisions")
    one = cases.binary(0, 1)
    check("binary 1.0 code 5 without table",
          model.convert(0, one, 5, table_valid=False) == (model.DEC_DEFAULT_NAN, model.FLAG_INVALID, 0))
    check("quiet NaN code 7",
          model.convert(0, model.BIN_DEFAULT_NAN, 7) == (model.DEC_DEFAULT_NAN, model.FLAG_INVALID, 0))
    check("minus zero code 6",
          model.convert(1, model.pack_decimal(1, 0, 0), 6) == (model.BIN_DEFAULT_NAN, model.FLAG_INVALID, 0))
    check("signaling NaN", model.convert(0, 0x7FFF0000000000000000000000000001, 0)
          == (model.DEC_DEFAULT_NAN, model.FLAG_INVALID, 0))
    check("decimal signaling NaN",
          model.convert(1, 0x7E << 120, 1) == (model.BIN_DEFAULT_NAN, model.FLAG_INVALID, 0))
    check("zero without table",
          model.convert(0, 1 << 127, 0, table_valid=False) == (0xA2080000000000000000000000000000, 0, 0))
    check("table not valid", model.convert(0, one, 0, table_valid=False) == (model.DEC_DEFAULT_NAN, 0, 1))
    huge = model.pack_decimal(0, 1, 6000)
    check("estimator overflow needs table valid",
          model.convert(1, huge, 0, table_valid=False) == (model.BIN_DEFAULT_NAN, 0, 1))
    every_word = frozenset(range(1280))
    check("estimator overflow reads no word", model.convert(1, huge, 0, bad_words=every_word)
          == (model.BIN_INFINITY, model.FLAG_OVERFLOW | model.FLAG_INEXACT, 0))
    index = model.entry_index(0, one)
    check("binary 1.0 entry", index == 315)
    for word in (2 * index, 2 * index + 1):
        check("bad word %d" % word, model.convert(0, one, 0, bad_words={word}) == (model.DEC_DEFAULT_NAN, 0, 1))
    check("other bad words", model.convert(0, one, 0, bad_words={2 * index - 1, 2 * index + 2})[2] == 0)
    check("decimal 0.1 entry", model.entry_index(1, model.pack_decimal(0, 1, -1)) == 310)

    # Estimator decisions equal exact rounding
    for coefficient, q in ((1, 4933), (10 ** 34 - 1, 4900), (1, 6111), (10 ** 34 - 1, -5000), (1, -6176)):
        for rnd in range(5):
            for sign in (0, 1):
                operand = model.pack_decimal(sign, coefficient, q)
                value = coefficient * Fraction(10) ** q
                check("estimator decision %dE%d" % (coefficient, q),
                      model.convert(1, operand, rnd)[:2] == model.round_to_binary(sign, value, rnd))
                check("estimator reads no entry", model.entry_index(1, operand) is None)

    # Check no decimal128 value lies where the two tininess rules differ
    normal = Fraction(2) ** model.BIN_EMIN
    q = model.floor_log10(normal) - 33
    closest = (normal / Fraction(10) ** q).__floor__() * Fraction(10) ** q
    check("tininess rules agree", closest < normal - Fraction(2) ** (model.BIN_EMIN - 113))

    # Every operand has its entry in the table
    for e2 in (-16494, -16383, -16382, 0, 16383):
        check("binary entry e2 %d" % e2, 0 <= cases.binary_entry(e2) < model.TABLE_ENTRIES)
    check("decimal entries", min(cases.DECIMAL_POWERS) == 0 and max(cases.DECIMAL_POWERS) == 619)
    check("binary entries", min(cases.BINARY_EXPONENTS) == 6 and max(cases.BINARY_EXPONENTS) == 625)


# independent re-derivation of conversions

DECIMAL_ROUNDING = (decimal.ROUND_HALF_EVEN, decimal.ROUND_DOWN, decimal.ROUND_CEILING,
                    decimal.ROUND_FLOOR, decimal.ROUND_HALF_UP)


def expected_decimal(operand, rnd):
    """Binary to decimal by the decimal module, with the preferred exponent rule applied after."""
    kind, sign, significand, e2 = model.unpack_binary(operand)
    power = e2 - 112
    if power >= 0:
        exact = decimal.Decimal((sign, tuple(int(c) for c in str(significand << power)), 0))
    else:
        exact = decimal.Decimal((sign, tuple(int(c) for c in str(significand * 5 ** -power)), power))
    context = decimal.Context(prec=34, rounding=DECIMAL_ROUNDING[rnd], Emax=6144, Emin=-6143, traps=[])
    rounded = context.plus(exact)
    inexact = bool(context.flags[decimal.Inexact])
    digits = rounded.as_tuple()
    coefficient = int("".join(str(d) for d in digits.digits))
    q = digits.exponent
    if not inexact:
        # Move to the exponent nearest zero
        while q < 0 and coefficient % 10 == 0:
            coefficient //= 10
            q += 1
        while q > 0 and coefficient * 10 < 10 ** 34:
            coefficient *= 10
            q -= 1
    elif coefficient < 10 ** 33:
        coefficient *= 10
        q -= 1
    return sign, coefficient, q, 0 if not inexact else model.FLAG_INEXACT


def binary_neighbours(result):
    """Magnitudes of the binary128 values next below and above a finite result."""
    magnitude = result & ~model.BIN_SIGN
    below = model.binary_value(magnitude - 1) if magnitude > 0 else None
    above = model.binary_value(magnitude + 1) if magnitude < model.BIN_MAX_FINITE else Fraction(2) ** 16384
    return below, above


def check_binary_result(operand, rnd, result, flags):
    """Check a decimal to binary result by its neighbours, without the model's rounding."""
    value = model.decimal_value(operand)
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    away = (rnd == model.RND_UP and sign == 0) or (rnd == model.RND_DOWN and sign == 1)
    toward = rnd == model.RND_TOWARD_ZERO or (rnd in (model.RND_UP, model.RND_DOWN) and not away)
    top = Fraction(2) ** 16384
    largest = model.binary_value(model.BIN_MAX_FINITE)

    # Overflow thresholds by direction
    if away:
        overflow = magnitude > largest
    elif toward:
        overflow = magnitude >= top
    else:
        overflow = magnitude >= top - Fraction(2) ** (16383 - 113)

    # Tininess after rounding by direction
    normal = Fraction(2) ** model.BIN_EMIN
    step = Fraction(2) ** (model.BIN_EMIN - 113)
    if away:
        tiny = magnitude <= normal - step
    elif toward:
        tiny = magnitude < normal
    else:
        tiny = magnitude < normal - step / 2

    if (result >> 127) != sign:
        return False
    if overflow:
        expected = model.BIN_INFINITY if (away or not toward) else model.BIN_MAX_FINITE
        return result & ~model.BIN_SIGN == expected and flags == model.FLAG_OVERFLOW | model.FLAG_INEXACT
    if (result >> 112) & 0x7FFF == 0x7FFF:
        return False
    rounded = abs(model.binary_value(result))
    below, above = binary_neighbours(result)
    if toward:
        placed = rounded <= magnitude < above
    elif away:
        placed = (below is None or below < magnitude) and magnitude <= rounded
    else:
        placed = True
        for neighbour in (below, above):
            if neighbour is None:
                continue
            gap, own = abs(magnitude - neighbour), abs(magnitude - rounded)
            if gap < own:
                placed = False
            if gap == own:
                if rnd == model.RND_NEAREST_EVEN:
                    placed = placed and result & 1 == 0
                else:
                    placed = placed and rounded > neighbour
    inexact = rounded != magnitude
    expected_flags = (model.FLAG_INEXACT if inexact else 0) | (model.FLAG_UNDERFLOW if inexact and tiny else 0)
    return placed and flags == expected_flags


def random_operands(rng, count):
    operands = []
    for _ in range(count):
        direction = rng.getrandbits(1)
        if direction == 0:
            operand = cases.random_binary(rng, rng.randint(cases.E2_MIN, cases.E2_MAX), rng.getrandbits(1))
        else:
            adjusted = rng.choice((rng.randint(-4966, 4932), rng.randint(-4966, -4925),
                                   rng.randint(4925, 4932), rng.randint(-40, 40)))
            operand = cases.random_decimal(rng, adjusted - 33, rng.getrandbits(1))
        operands.append((direction, operand))
    return operands


def check_conversions():
    section("random conversions against the decimal module and neighbour tests")
    rng = random.Random(9)
    operands = random_operands(rng, 400)
    directed = cases.directed_cases().cases
    operands += [(direction, operand) for direction, rnd, operand in directed[::3]]
    for direction, operand in operands:
        rnd = rng.randrange(5)
        result, flags, table_err = model.convert(direction, operand, rnd)
        if not check("no table error", table_err == 0):
            continue
        if direction == 0:
            kind, sign, coefficient, q = model.unpack_decimal(result)
            got = (sign, coefficient, q, flags)
            check("binary to decimal %032x rnd %d" % (operand, rnd), got == expected_decimal(operand, rnd),
                  "model %s decimal module %s" % (got, expected_decimal(operand, rnd)))
            check("canonical result", model.pack_decimal(sign, coefficient, q) == result)
        else:
            check("decimal to binary %032x rnd %d" % (operand, rnd),
                  check_binary_result(operand, rnd, result, flags), "result %032x flags %x" % (result, flags))

        # Entry scale puts the value in [10^32, 10^34)
        if direction == 0:
            kind, sign, significand, e2 = model.unpack_binary(operand)
            power = 32 - model.estimate_decimal_exponent(e2)
            scaled = significand * Fraction(2) ** (e2 - 112) * Fraction(10) ** power
            check("scaled range", 10 ** 32 <= scaled < 10 ** 34)


# generated case files

def check_case_files():
    section("case files against the model")
    for name, generator, entry_limit in cases.GENERATORS:
        path = os.path.join(cases.CASES_DIR, name)
        if not check("%s present" % name, os.path.exists(path), path):
            continue
        with open(path) as handle:
            lines = handle.read().splitlines()
        check("%s header" % name, lines[0] == cases.HEADER)
        check("%s terminator" % name, lines[-1] == cases.TERMINATOR)
        check("%s length" % name, len(lines) < cases.MAX_FILE_LINES)
        # Take the rechecks bit from the datapath mirror unless the header says it is 0
        marked = cases.NO_MARKS_HEADER not in lines
        rechecks = lambda *request: False
        if marked:
            try:
                rechecks = cases.load_recheck_function(True)
            except SystemExit as error:
                check("%s rechecks bits" % name, False, str(error))
                continue
        entries = set()
        bad = 0
        for line in lines[1:-1]:
            if line.startswith("//"):
                continue
            word = int(line, 16)
            direction, rnd = word >> 284, (word >> 280) & 0xF
            flags, marks, index = (word >> 276) & 0xF, (word >> 272) & 0xF, (word >> 256) & 0xFFFF
            operand, result = (word >> 128) & ((1 << 128) - 1), word & ((1 << 128) - 1)
            expected = model.convert(direction, operand, rnd)
            uses = model.uses_table(direction, operand, rnd)
            recheck_bit = int(uses and rechecks(direction, operand, rnd))
            good = (len(line) == 72 and expected == (result, flags, 0) and marks == (recheck_bit << 1) | int(uses)
                    and (index == model.entry_index(direction, operand) if uses else index == 0))
            if not good:
                bad += 1
                print("  %s: %s" % (name, line))
            if uses:
                entries.add(index)
        check("%s lines" % name, bad == 0, "%d lines differ" % bad)
        if entry_limit is not None:
            check("%s entries" % name, len(entries) <= entry_limit, "%d entries" % len(entries))


def main():
    # Allow decimal strings of exact binary128 values (up to 11,500 digits)
    sys.set_int_max_str_digits(0)

    check_estimator()
    check_table()
    check_dpd()
    check_rules()
    check_conversions()
    check_case_files()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
