====================
Talsi-RCU block plan
====================

Talsi-RCU converts binary128 to decimal128 and back for the floating-point unit
(FPU) of one processor core. Each of the chip's eight cores has one, placed
beside its FPU. The FPU sends an operand with a direction, a rounding direction
and a tag, and takes back the result with four exception flags and a
table-error bit. One conversion runs at a time on a single iterative
multiplier, and five 256x128 SRAMs hold a table of powers of ten that the
service processor loads through a 32-bit register port at power-on.

The block is hardened flat as ``talsi_rcu`` in ASAP7 at 850 MHz, with five
``fakeram_256x128`` macros. The RTL as frozen has about 74,000 standard
cells, against the specification's estimate of about 48,000, and the block is
planned at that size (section "Size").
This plan follows the Talsi-RCU block implementation specification. The
ports, the register map, the resets and the rules for colliding requests are
given in the Talsi-RCU interface document.

.. list-table:: Targets
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock ``clk``
     - 850 MHz (1.176 ns) at SS, 0.63 V, 100 C, with hold also checked at FF
   * - Service clock ``svc_clk``
     - 200 MHz (5.0 ns), asynchronous to ``clk``
   * - Uncertainty
     - 30 ps setup on ``clk``, 150 ps setup on ``svc_clk``, 8 ps hold on both
   * - Request and result ports
     - 470 ps input delay, 530 ps output delay
   * - Register port
     - 2.5 ns input delay and 2.5 ns output delay
   * - Modes
     - ``func``, and ``shift`` (full-scan shift at 100 MHz through eight
       balanced chains)
   * - Latency
     - at most 40 cycles, or 80 cycles with a recheck, at the chosen
       ``SLICE_BITS``
   * - Threshold voltage
     - SLVT on at most 32% of instances, LVT unrestricted
   * - Static IR drop
     - within 3% per rail, with each SRAM drawing 2.5 mW
   * - Routing
     - signals on M1 to M7, power on M8 and M9, no global-routing overflow
       over the multiplier array

Function
========

Formats
-------

The binary side is IEEE 754 binary128. The decimal side is decimal128 in
densely packed decimal (DPD). Its layout follows the decimal64 layout of "Fast
Algorithm of A 64-bit Decimal Logarithmic Converter", section III.A, scaled to
128 bits. The parameters there (w = 8, five declets, bias 398, 16 digits)
become w = 12, 11 declets, bias 6176 and 34 digits.

.. list-table:: Decimal128 fields
   :header-rows: 1
   :widths: 15 30 55

   * - Bits
     - Field
     - Contents
   * - 127
     - sign
     - 1 for negative
   * - 126:122
     - combination field, first five bits
     - the two leading bits of the biased exponent and the leading digit, or
       ``11110`` for infinity and ``11111`` for NaN
   * - 121:110
     - combination field, remaining w = 12 bits
     - the low 12 bits of the 14-bit biased exponent (in a NaN, bit 121 marks
       a signaling NaN)
   * - 109:0
     - trailing significand
     - 11 declets, with declet 0 at bits 9:0 holding the lowest three digits

The exponent q of a finite decimal value runs from -6176 to 6111 (biased 0 to
12287), and the coefficient C has up to 34 digits. Non-canonical declets decode
as IEEE 754-2008 section 3.5.2 gives, and the trailing bits of an infinity or a
NaN are ignored. Every result is canonical.

Rounding directions
-------------------

Each request carries a rounding direction on ``req_rnd``, and every finite
result is correctly rounded in it.

.. list-table:: Rounding codes
   :header-rows: 1
   :widths: 15 35 50

   * - Code
     - Direction
     - Package constant
   * - 0
     - ties to even
     - ``RND_NEAREST_EVEN``
   * - 1
     - toward zero
     - ``RND_TOWARD_ZERO``
   * - 2
     - toward +infinity
     - ``RND_UP``
   * - 3
     - toward -infinity
     - ``RND_DOWN``
   * - 4
     - ties away from zero
     - ``RND_NEAREST_AWAY``
   * - 5 to 7
     - reserved
     - (default quiet NaN with invalid, as the interface document gives)

Flags
-----

.. list-table:: Exception flags on ``rsp_flags``
   :header-rows: 1
   :widths: 10 15 75

   * - Bit
     - Flag
     - Raised when
   * - 3
     - invalid
     - the operand is a signaling NaN, or the rounding code is reserved
   * - 2
     - overflow
     - decimal to binary only, when the result, rounded with an unbounded
       exponent, exceeds the largest finite binary128 number (together with
       inexact)
   * - 1
     - underflow
     - decimal to binary only, when the result is tiny and inexact
   * - 0
     - inexact
     - the result differs from the operand's value

Tininess is detected after rounding. A decimal-to-binary result is tiny when
it is nonzero and, rounded to 113 bits with an unbounded exponent, lies below
2^-16382 in magnitude. An exact subnormal result raises no flag. An overflow
gives infinity or the largest finite number, as the sign and the rounding
direction select.

Binary to decimal can neither overflow nor underflow, because every binary128
value (from about 6.5E-4966 to 1.19E+4932) lies well inside the normal range
of decimal128. It raises only invalid and inexact.

Specials and default NaNs
-------------------------

Zeros, infinities and NaNs bypass the table.

.. list-table:: Special operands
   :header-rows: 1
   :widths: 20 55 25

   * - Operand
     - Result
     - Flags
   * - +0 or -0
     - zero of the same sign, with exponent 0 (decimal biased exponent 6176,
       so +0 is ``0x2208_0000_0000_0000_0000_0000_0000_0000``). A decimal zero
       of any exponent gives a binary zero of its sign.
     - none
   * - infinity
     - infinity of the same sign (binary ``0x7FFF_0000_...``, decimal
       ``0x7800_0000_...`` for +infinity)
     - none
   * - quiet NaN
     - default quiet NaN of the destination format
     - none
   * - signaling NaN
     - default quiet NaN of the destination format
     - invalid

The default quiet NaN has sign 0 and payload 0. In binary128 it is
``0x7FFF8000_00000000_00000000_00000000``, and in decimal128 it is
``0x7C000000_00000000_00000000_00000000``.

Preferred exponent
------------------

An exact decimal result takes the exponent nearest zero at which its
coefficient fits 34 digits. Binary 1.0 therefore gives coefficient 1 with
exponent 0, binary 0.5 gives 5E-1, and binary 10^35 gives coefficient 10^33
with exponent 2. An inexact decimal result has a full 34-digit coefficient.
When rounding carries a coefficient up to 10^34, the result becomes 10^33 with
the exponent raised by one.

Subnormals
----------

Binary subnormal operands are normalised in ``rcu_unpack``, which shifts the
significand until bit 112 is set and lowers the exponent to match. From there
they follow the normal path. Decimal to binary produces subnormal results with
correct rounding at the bottom of the exponent range. No binary128 value is
subnormal in decimal128.

Power-of-ten table
------------------

The table holds 626 entries, one for every 16 decades. Entry k, for k from
-313 to 312, is T_k, the 240-bit truncated significand of 10^(16k). It lies in
[2^239, 2^240) and satisfies 10^(16k) ~ T_k x 2^(floor(log2 10^(16k)) - 239).
It is truncated, never rounded. Entries k = 0 to 6 (indices 313 to 319) are
exact, since 5^96 has 223 bits. Every other entry is short of its power by
less than one unit in bit 0. A power 10^(16k+j) is formed as T_k times 10^j, with 0 <= j <= 15.

Entry k has index i = k + 313. Word 2i holds bits 239:120 of T_k and word 2i+1
holds bits 119:0. Word w is stored in SRAM floor(w / 256) at row w mod 256.
Each SRAM word holds 120 data bits (bits 119:0) and eight check bits (bits
127:120). The 626 entries fill 1,252 of the 1,280 rows, and words 1,252 to
1,279 hold zero, which is a valid codeword.

.. list-table:: Entry selection
   :header-rows: 1
   :widths: 20 80

   * - Direction
     - Entry and small power
   * - Binary to decimal
     - The operand is x = M x 2^(e2 - 112) with M in [2^112, 2^113) for every
       finite nonzero operand, subnormals included.
       D = floor(e2 x 1292913986 / 2^32), an arithmetic shift that rounds
       toward minus infinity for negative e2.
       p = 32 - D, k = floor(p / 16), j = p - 16k. Then x x 10^p lies in
       [10^32, 10^34).
   * - Decimal to binary
     - The coefficient has n digits (1 to 34) and the exponent is q. The
       adjusted exponent is a = q + n - 1, q' = a - 33, k = floor(q' / 16) and
       j = q' - 16k.

D equals floor(e2 x log10 2) for every e2 from -16494 to 16383, as the
model's estimator check shows by exact integer comparison over that range.
Binary to decimal uses k from -307 to 312, and decimal to binary uses k from
-313 to 306, so the table covers 10^-5008 to 10^5007.

A decimal operand outside the binary128 range is decided by the estimator
without the table. With a >= 4933 its value is at least 10^4933, above the
largest binary128 number (about 1.19E+4932), and it takes the overflow result.
With a <= -4967 its value is below 10^-4966, under half the smallest
subnormal (2^-16495, about 3.2E-4966), and it takes the underflow result (zero
or the smallest subnormal, as the sign and direction select) with underflow
and inexact. Every binary128 operand needs a table entry.

SEC-DED code
------------

Each word is protected by a (128,120) Hsiao SEC-DED code. Data bit d (0 to
119) has the d-th column of this list of 8-bit values:

#. the 56 values of weight 3 in increasing order (0x07 to 0xE0),
#. the 56 values of weight 5 in increasing order (0x1F to 0xF8),
#. the 8 values of weight 7 in increasing order (0x7F to 0xFE).

Check bit r is the XOR of the data bits whose column has bit r set, so each
check bit covers exactly 63 data bits. The syndrome is the recomputed check
bits XOR the stored ones. The 120 data columns and the eight single-bit
columns of the check bits are all 128 odd-weight 8-bit values, so every
odd-weight syndrome points at exactly one bit.

.. list-table:: Syndrome decoding
   :header-rows: 1
   :widths: 25 45 30

   * - Syndrome
     - Action
     - Counted as
   * - zero
     - data used as read
     - no error
   * - equal to a data column
     - that data bit is flipped
     - corrected
   * - weight 1
     - a check bit was wrong, data used as read
     - corrected
   * - even weight, nonzero
     - the word cannot be used
     - uncorrectable

As examples, data 1 (bit 0 alone) has check bits 0x07, all-ones data has
0xFF, and all-zero data has 0x00.

Microarchitecture
=================

Conversion
----------

Both directions multiply a significand by a power of ten on the same array.
Binary to decimal computes C = M x 2^(e2 - 112) x 10^p, with p chosen from
the estimate so that C has 33 or 34 digits before the digit-count adjust.
Decimal to binary computes the binary significand as C x 10^q' scaled to 113
bits. It first shifts the BCD coefficient left by 34 - n digits, which lowers
the exponent to q' = a - 33, so the coefficient has 110 to 113 bits and the
product's leading bit lands at bit 236 to 240. The scale is T_k x 10^j,
normalised to 128 bits.

Units
-----

Every unit is one module in its own file under ``rtl/``.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Function
   * - Multiplier
     - ``rcu_multiplier``
     - radix-4 Booth array, 128-bit multiplicand by one ``SLICE_BITS``-wide
       multiplier slice per pass, two-row carry-save accumulator
   * - Resolver
     - ``rcu_resolve``
     - carry-propagate add of the two accumulator rows in two cycles
   * - Sequencer
     - ``rcu_control``
     - accepts requests and schedules passes, table reads, recheck and result
   * - Unpack
     - ``rcu_unpack``
     - binary field split, special classes, leading-zero count,
       normalisation of subnormals
   * - DPD decoder
     - ``rcu_dpd_decode``
     - combination field and 11 declets to 34 BCD digits, with the
       leading-digit count
   * - DPD encoder
     - ``rcu_dpd_encode``
     - 34 BCD digits to canonical declets
   * - BCD converter
     - ``rcu_bcd_convert``
     - digit-group pre-conversion before the array, digit extraction after it
   * - Exponent estimator
     - ``rcu_exp_estimate``
     - decimal or binary exponent estimate, entry k, small power j, the
       scale's binary exponent, and the out-of-range decisions
   * - Power-of-ten generator
     - ``rcu_pow10``
     - 10^j constants, entry times 10^j on the array, normalisation to 128
       bits
   * - Rounding
     - ``rcu_round``
     - round decision in all five directions, recheck window, exactness
       from the exponents, preferred exponent, flags
   * - Pack
     - ``rcu_pack``
     - result fields, specials and default NaNs
   * - Table
     - ``rcu_table``
     - five ``rcu_sram``, address decode, read register, ECC correction, ECC
       encoding of writes, CTRL and ERRORS
   * - SEC-DED
     - ``rcu_secded_encode``, ``rcu_secded_decode``
     - the (128,120) code
   * - Register port
     - ``rcu_regport``
     - service-domain registers and the four-phase port
   * - Crossing
     - ``rcu_cdc_handshake``
     - four-phase request and acknowledge between the two domains
   * - Wrappers
     - ``rcu_sram``, ``rcu_clock_gate``, ``rcu_sync``, ``rcu_reset_sync``
     - SRAM macro, clock gate, two-flop synchroniser, reset synchroniser

Multiplier and pass
-------------------

The multiplier holds a 128-bit multiplicand and retires one multiplier slice
of ``SLICE_BITS`` bits per pass, and ``SLICE_BITS`` is 20. Radix-4 Booth
recoding turns the slice into ten digits, each selecting 0, 1 or 2 times the
multiplicand with a sign, and each partial product carries the negation
increment of the one below it. The two accumulator rows come straight from
registers, so one full-adder level merges them with the last digit's
increment while the digits are selected, which adds no delay to the pass. The
ten partial products and those two rows make twelve rows, which three levels
of 4:2 compressors reduce to two (12, 6, 4 and 2 rows). The two new rows
shift right by ``SLICE_BITS`` into the accumulator. The bits that leave it
are resolved one pass later, off the pass path, by an adder of
``SLICE_BITS`` bits with a carried bit, so the low part of the product stays
exact for the rounding window. A load starts the accumulator at an addend,
which the coefficient combination and the recheck use.

A pass is one cycle and is never split, because the pass count sets the
latency that the FPU's scheduler assumes. It contains the Booth selection, the
reduction and the shift. A product of a b-bit multiplier needs N passes, the
least N with N x ``SLICE_BITS`` > b + 1, followed by two resolver cycles.

.. list-table:: Pass figures by slice width
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - ``SLICE_BITS``
     - 16
     - 20 (chosen)
     - 24
     - 28
   * - Booth digits per pass
     - 8
     - 10
     - 12
     - 14
   * - Rows into the compressors
     - 10
     - 12
     - 14
     - 16
   * - Levels of 4:2 compressors
     - 3
     - 3
     - 3
     - 3
   * - Passes for 10^j (50 bits)
     - 4
     - 3
     - 3
     - 2
   * - Passes for a significand (113 bits)
     - 8
     - 6
     - 5
     - 5
   * - Worst latency, and with a recheck (cycles)
     - 44, 84
     - 39, 73
     - 37, 69
     - 36, 66

The cycle leaves 1.146 ns at SS after the 30 ps uncertainty, which is roughly
25 to 30 gate levels. The pass holds the Booth selection and three compressor
levels of three XOR delays each. The rest goes to the wiring of each slice
across 128 columns and to the feedback from the accumulator. At width 24 the
pass met timing in the first placement, and most failing paths started at
the table's read register (run record "First placement at width 24").

``SLICE_BITS`` was set from the first synthesis at four widths (run record
"Slice width from the first synthesis"). The latencies in the table above are
the datapath model's for the RTL as it stands, in which the corrected high
word is registered before the entry scale at every width. At 16 bits the
schedule exceeds both bounds, and at 18 bits it takes 41 cycles, one over the
bound of 40. Width 20 meets the bound with one cycle to spare and has fewer
cells than 24.

Read path
---------

A conversion read requested in cycle t reaches the SRAM at the end of that
cycle. The SRAM output (218 ps after the clock, an estimate from the
typical-only view) is registered at once in the table's read register at the
end of cycle t+1. In cycle t+2 the word is corrected and written into the
multiplicand register, ready for the next pass. Each syndrome bit is an XOR of
64 inputs (63 data bits and the stored check bit), which takes six levels of
two-input XOR. The column match and the flip add about three levels, so the
correction fits one cycle with margin. This read is the block's second tight
path.

The check's outcome must not steer the array in the same cycle. The first
placement showed the syndrome deciding whether the coefficient product
started, and through the operand select it reached every multiplicand and
accumulator bit (-44 ps at SS). That product reads no table word, so it
starts whatever the check gives, and a failed read abandons it when the
sequencer goes to deliver the table error.

Cycle schedule
--------------

The schedule below is the one that the datapath model prints for each
request (``python3 model/datapath.py --schedule DIR OPERAND RND``) at
``SLICE_BITS`` = 20. Cycle 0 is the first cycle after the request handshake,
and the latency is the last cycle plus one. A product runs from the cycle
that loads it to the cycle in which its resolved high part is valid, which
also loads the next product, so adjacent steps share a cycle. In binary to
decimal the reciprocal product starts while the window is decided, and a
recheck replaces it.

.. list-table:: Cycle schedule at 20 bits
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Binary to decimal
     - Decimal to binary
   * - Unpack or DPD decode
     - 0
     - 0
   * - Order of rules, estimate first stage
     - 1
     - 1
   * - Estimate second stage, low word read
     - 2
     - 2
   * - High word read
     - 3
     - 3
   * - ECC correction of both words
     - 4 to 5
     - 4 to 5
   * - BCD to binary of the two 17-digit halves
     -
     - 2 to 6
   * - High half times 10^17 plus the low half (3 passes)
     -
     - 6 to 10
   * - Entry times 10^j (3 passes)
     - 6 to 12
     - 10 to 16
   * - Significand times scale (6 passes)
     - 12 to 21
     - 16 to 25
   * - Extraction, digit-count adjust (times 10 on the unrounded product)
       and window decision
     - 21 to 24
     -
   * - Leading-bit location, extraction and window decision
     -
     - 25 to 28
   * - Integer part times the reciprocal of 10^17 (6 passes)
     - 22 to 31
     -
   * - Extraction of the 34 BCD digits
     - 31 to 37
     -
   * - Increment (with the carry from 10^34 to 10^33 and q + 1),
       trailing-zero strip, DPD encoding, pack
     - 37 to 38
     -
   * - Result register loaded
     - 38
     - 28
   * - Latency
     - 39
     - 29
   * - Recheck, for a product in the first window
     - 24 to 58
     - 28 to 62
   * - Latency with a recheck
     - 73
     - 63

The recheck multiplies the low and the high word each by 10^j, then the
significand by the low and the high half of the resulting 256-bit scale, and
decides the window again. It adds 34 cycles in both directions, and in binary
to decimal the digit steps follow it. A request that ends early has a
latency of 3 cycles (reserved rounding code, special operand or TABLE_VALID
at 0), 4 (decided by the estimator) or 7 (an uncorrectable word).

These figures are from the datapath model, and the bench measured the same
worst cases on the RTL: 39 and 73 cycles binary to decimal, 29 and 63
decimal to binary, against the bounds of 40 and 80. The case files mark the
cases that recheck.

Recheck and exactness
---------------------

The first product is formed from the top 128 bits of the entry, so it can lie
just below the true value. The boundaries are the midpoints and also the
representable values. Without the second kind, an exact result such as
decimal 0.5 or binary 1E+35, computed through a truncated entry, would land
just below its representable value, round wrongly in the directed modes and
raise inexact in the others.

The window is given in bits of the product. The first product is short by
less than 2^115 units of its last bit, and the recheck product by less than
2^2. Ten times a product, after the digit-count adjust, is short by less than
2^118 and 2^6. With boundaries every 2^w product bits, a product is in the
window when its bits [w-1:0] are all zero or its bits [w-1:115] (118, or 2
and 6 for the recheck) are all one. A product in the first window is formed
again from both words of the entry, and the second window uses the recheck
bound below, which reaches 2^-124.9 of a result unit in binary to decimal and
2^-122.8 in decimal to binary.

No residual product is formed, because exactness is decided from the
operands' exponents. The scaled value is Y = X x 10^pi x 2^g in units of the
result, where X is the operand's significand or coefficient, pi the power of
ten applied (in decimal to binary, the operand's own exponent q) and g a
known exponent. Boundaries lie every 2^-s units, with s = 1, or 2 in the top
subnormal binade.

.. list-table:: Exactness
   :header-rows: 1
   :widths: 20 80

   * - Power of ten
     - Rule
   * - pi >= 0
     - Y is on a boundary's grid exactly when g + pi + tz(X) + s >= 0, where
       tz(X) counts the trailing zero bits of X. This is decided before any
       product, so an exact value never rechecks.
   * - pi from -1 to -48
     - Y x 2^s x 5^-pi is an integer, as is the boundary times the same
       factor, and the recheck error times 2^s x 5^48 is below one. A product
       still in the window after the recheck therefore lies on its boundary.
   * - pi of -49 and below
     - 5^49 exceeds every X, so no value lies on a boundary, and the product
       rounds as it lies.

A product that is not on its boundary and is still in the window after the
recheck rounds as it lies. This is right because no value lies above a
boundary by less than the recheck product's error. That product falls short
of the exact value by less than X x A + 1 units of its last bit, where A is
exact for each table entry and small power of ten and holds the entry's
truncation and the scale bits below the normalising shift. The passes drop no
product bit at ``SLICE_BITS`` = 20. The model's boundary search
(``python3 model/search_boundaries.py --jobs 2``) takes this bound for every
exponent of both formats and finds 207 operands within 16 times the bound of
a boundary, every one farther from it than the bound. The closest above a
boundary is decimal ``0x44f2b9f5f630ee74612b754335bec33d``, at 1.31 times its
bound. The search rests on ``model/datapath.py`` following the RTL's register
widths, and it does not cover the digit extraction of binary to decimal.

Table words per conversion
--------------------------

Every conversion that needs the table reads both words of its entry (2i and
2i+1), once each, whether or not it rechecks. Its table error and the error
counts therefore depend only on the operand and the table contents.

.. list-table:: Table words read
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Words read
   * - Reserved rounding code
     - none
   * - Zero, infinity or NaN
     - none
   * - TABLE_VALID is 0 when the request is accepted
     - none
   * - Decimal to binary decided by the estimator (a >= 4933 or a <= -4967)
     - none
   * - Every other conversion, with or without a recheck
     - 2i and 2i+1

The exactness decision reads no word, because it uses only the exponents.

Size
====

The specification's estimate rested on the premise that the slice width
moves the size most. The RTL as frozen synthesizes to 73,969 standard cells
and 8,986 um2 at ``SLICE_BITS`` = 20, besides the five SRAMs, and the block is
planned at that size. The figures below are from the synthesis of the release
run (run record "Release run: first whole sign-off of the routed block",
commit 45c825c with the RTL of e05f7a2). It keeps the hierarchy of five units
and flattens every other unit into the top.

.. list-table:: Standard cells by unit
   :header-rows: 1
   :widths: 30 18 14 10 14 14

   * - Unit
     - Instance
     - Cells
     - Share
     - Registers
     - Area (um2)
   * - BCD converter
     - ``bcd_convert``
     - 22,369
     - 30.2%
     - 1,128
     - 2,790
   * - Rounding
     - ``round``
     - 17,979
     - 24.3%
     - 780
     - 1,879
   * - Multiplier
     - ``array``
     - 11,606
     - 15.7%
     - 689
     - 1,567
   * - Exponent estimator
     - ``estimate``
     - 4,502
     - 6.1%
     - 122
     - 522
   * - Resolver
     - ``resolve``
     - 1,357
     - 1.8%
     - 273
     - 206
   * - Every other unit, flattened into the top
     -
     - 16,156
     - 21.8%
     - 2,150
     - 2,021
   * - Total
     -
     - 73,969
     - 100%
     - 5,142
     - 8,986

The top's cells carry no unit name after flattening, so only its registers
can be split by instance: the sequencer holds 749, the operand registers 607,
the crossing 435, the table 188 and the register port 163, with four in the
reset synchronisers and four without a name. Unpack, the DPD decoder and
encoder, the power-of-ten generator, the SEC-DED code and pack hold no
registers of their own.

The BCD converter and the rounding unit carry the size, 54.5% of the cells
between them, while the multiplier, which the slice width sizes, has 15.7%.
Across the legal widths the first synthesis moved the total by about 5,600
cells, from 60,178 at 16 bits to 65,821 at 28 (run record "Slice width from
the first synthesis").

The BCD converter extracts the 34 digits in trees of its own rather than on
the array. Each of its two 17-digit lanes keeps a 63-bit fraction in
carry-save form and multiplies it at once by 10^2, 10^4 and 10^6 in
constant-multiplier trees of 7, 9 and 11 rows on 70 bits, which yields six
digits per lane in each step. The rows come in pairs because both carry-save
rows are scaled, so no step waits for a carry to propagate. The upper lane
first turns its 57-bit quotient into a fraction by a constant multiplication
by ceil(2^114 / 10^17), a tree of 24 rows on 63 bits. In the other direction
each lane converts groups of four digits to binary and joins them in trees of
7 and 8 rows. The unit holds thirteen compressor trees in all, and its 1,128
registers hold the digit groups, the carry-save states, the block carries and
the digits.

The rounding unit takes each of its steps in one cycle on the whole product.
It shifts the 241-bit product by the rounding position both ways at once,
right into a 113-bit integer part and left into a 244-bit fraction, through
two barrel shifters of eight and nine levels. The digit-count adjust
multiplies the whole fraction by ten in a 248-bit adder, and the window test
compares each of the 244 fraction bits with a variable start and end. The
decision forms the rounded-up significand in a 113-bit incrementer beside a
113-bit comparison with 10^33. The decimal finish adds the increment across
34 BCD digits and strips trailing zeros with a 136-bit shift of up to 34
digits. Its 780 registers hold the integer part, the fraction, the rounded-up
significand and the finished digits.

In the release run the routed block has 77,760 cells with its taps, port
buffers and hold buffers. The sign-off's size check passes with 68,132 cells
without buffers and ties, against the 96,000 of the locked limits, which are
twice the specification's estimate.

Synthesis hierarchy
-------------------

From release 2.0 every unit is mapped as a module of its own, and so is
every arithmetic module inside a unit: each ``rcu_compressor_tree``,
``rcu_constant_multiplier``, ``rcu_adder``, ``rcu_secded_encode`` and
``rcu_secded_decode`` instance, and the wrappers. The top module holds only
the wiring between units, eight buffers and two tie cells. An edit to one
unit's control then leaves the trees, adders and carry chains of the other
modules to be mapped from the same input, so that the equivalence check of a
later ECO compares like structures. ``flow/scripts/synth_keep.tcl`` names the
modules, and ``SYNTH_OPT_HIER`` carries constants and unused outputs across
the kept boundaries, as flat mapping would.

The slang frontend gives each instance a module of its own, so the netlist
holds 180 modules. The figures below are from the release 2.0 synthesis
(run record "Release 2.0 placement trials").

.. list-table:: Standard cells by unit, release 2.0
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Registers
   * - BCD converter
     - ``bcd_convert``
     - 26,599
     - 1,132
   * - Rounding
     - ``round``
     - 18,568
     - 780
   * - Multiplier
     - ``array``
     - 11,740
     - 651
   * - Operand registers
     - ``operands``
     - 7,792
     - 607
   * - Exponent estimator
     - ``estimate``
     - 4,547
     - 122
   * - Sequencer
     - ``control``
     - 3,934
     - 727
   * - Table
     - ``power_table``
     - 1,845
     - 188
   * - Unpack
     - ``unpack``
     - 1,792
     - 0
   * - Resolver
     - ``resolve``
     - 1,719
     - 259
   * - Crossing
     - ``crossing``
     - 912
     - 435
   * - Register port
     - ``regport``
     - 776
     - 163
   * - Pack and DPD encoder
     - ``pack``
     - 719
     - 0
   * - DPD decoder
     - ``dpd_decode``
     - 647
     - 0
   * - Power-of-ten generator
     - ``pow10``
     - 500
     - 0
   * - Reset synchronisers and top
     -
     - 18
     - 4
   * - Total
     -
     - 82,108
     - 5,068

Without ``SYNTH_OPT_HIER`` the same hierarchy gave 97,211 cells and
18,750 um2, because constant inputs such as the scaled rows of the
constant-multiplier trees and the constants of the power-of-ten generator
were no longer folded into the modules that read them. With it, the cost
against release 1.0's synthesis settings on the same RTL is 12% more cells
(82,108 against 73,117) and 6% more area with the SRAMs (16,700 against
15,757 um2). The hierarchical optimisation removes 59 registers whose
outputs no kept module reads, among them the multiplier's top multiplier
bits and the low bits of the retired product.

Floorplan
=========

Outline
-------

The outline is a rectangle twice as wide as tall, with the long edge to the
south. It starts from 46% utilisation, counting cells, taps and macros over
the core area.

.. list-table:: Core size as planned
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Standard-cell area (estimate)
     - 5,800 um2
   * - Macro area (5 x 16.72 x 84 um)
     - 7,022 um2
   * - Core area at 46% ((5,800 + 7,022) / 0.46)
     - 27,874 um2
   * - Core height (square root of 27,874 / 2)
     - 118 um (437 rows of 0.27 um)
   * - Core width
     - 236 um
   * - Area left for cells after macros and pin channels
     - 18,726 um2, so the cells fill about 31% of it

The first placement (width 24) took the synthesized area at 46% utilization
and gave a die of 265.04 x 132.52 um (run record "First placement at width
24").

RTL freeze
----------

The RTL is frozen at commit e05f7a2, the RTL of the release run. From here
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit. The outline that 46% starting utilization gives for
that RTL is fixed with it.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Synthesized cells and area, SRAMs included
     - 73,974 cells, 15,865 um2
   * - Die (width x height)
     - 269.28 x 134.64 um
   * - Die area
     - 36,256 um2
   * - Core (width x height)
     - 265.19 x 130.41 um, 2.05 um in from the west edge and 2.16 um from the south
   * - Core area
     - 34,584 um2
   * - Starting utilization (cells, taps and SRAMs over the core)
     - 46.2%

Placement
---------

::

    north                  scan_ pins (middle)
   +--------------------------------------------------------------+
   |SRAM|SRAM|  table read register, ECC, pow10    |SRAM|SRAM|SRAM|
   | W1 | W0 |                                     | E0 | E1 | E2 |
   | MY | MY |        multiplier (centre)          | R0 | R0 | R0 |
   |    |    |                                     |    |    |    |
   +---------+   BCD conversion, resolver, round   +--------------+
   | regport |   unpack, DPD decode and encode, pack, result reg  |
   +--------------------------------------------------------------+
    west: reg_ pins, svc_clk, svc_rst_n    south: req_ and rsp_ pins, clk, rst_n

The SRAMs stand upright (16.72 x 84 um), two in the north-west corner and
three in the north-east corner, flush with the core edges. Their pins lie on
one long edge, so the west pair is mirrored (MY) and the east three stay at
R0, and every pin edge faces the centre. Each pin edge gets a 5 um channel
with a hard placement blockage. The west bank then takes 43.4 um of the north
edge and the east bank 65.2 um, which leaves 127 um between them for the
table logic and the top of the multiplier, and 34 um of height under the
banks. The macros block M1 to M4, and M5 to M7 route over them.

The multiplier sits at the centre of the core in its own placement region,
between the table words arriving from the north and the operands and results
at the south edge. Macros are placed by a query on their master, and pins by
script from the pin list.

Spare cells
-----------

From release 2.0 the block carries spare gates, so that a later functional
fix can be made in the metal layers alone. A group holds two INVx1, two
NAND2x1, two NOR2x1, two AO21x1, one AO22x1, one AOI22x1, one XOR2x1 and one
BUFx4f, weighted toward the AO21 and inverters that the release 1.1 patch
used most, with one TIELOx1 whose net ties every input of the group. A group
is 4.536 um wide on one row and 1.22 um2 with its tie cell.

The base grid puts one group in each tile of about 20 um. The core of
265.19 x 130.41 um divides into 13 x 7 tiles of 20.4 x 18.6 um, of which 25
lie mostly on an SRAM or a pin channel, which leaves 66 groups over the
standard-cell area, the multiplier's region included. A functional fix is
most likely in control and register logic, so the register port, the
crossing, the table's read and error logic and the sequencer get a cluster
of eight groups each at half the base pitch (about 10 um), where a coarse
placement puts most of the unit's cells. That gives 98 groups: 1,176 gates
and 98 tie cells, 120 um2, about 1.2% of the cell area and 1.6% of the
placed cells. A 32-bit read-data select at the register port, such as the
1.1 change needed, takes its 32 AO21 from the register port's and the
crossing's clusters and the base groups beside them, within about 40 um.

``flow/scripts/spare_cells.tcl`` places the groups by a query of the rows,
the SRAMs' halos, the channels' blockages, the taps and the multiplier's
fence before the flow's global placement, fixes them and sets them
dont_touch, so that repair, buffering, scan stitching, the clock tree, the
post-route ECO and fill leave them as placed. Spare outputs are unloaded.
Spare flops are not added, because a flop added later in metal would change
the clock tree and the scan chains, and the sign-off has no setting that
takes a spare flop in every check.

Pins
----

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 50 13 25

   * - Edge
     - Pins
     - Count
     - Room
   * - South
     - ``req_*`` (140), ``rsp_*`` (141), ``clk``, ``rst_n``
     - 283
     - 236 um, about 0.83 um per pin
   * - West
     - ``reg_*`` (83), ``svc_clk``, ``svc_rst_n``
     - 85
     - 34 um under the bank, about 0.4 um per pin
   * - North
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - the middle of the edge

The south edge follows the FPU's pin order, written as a committed pin list
that the FPU holds. Operand bit i stands next to result bit i, from west to
east, with ``clk`` and ``rst_n`` at the middle.

Clocks, resets and crossings
============================

Clocks
------

``clk`` enters at the middle of the south edge and ``svc_clk`` on the west
edge. Clock gating is used throughout. Each register group has its own
``rcu_clock_gate``, which instantiates ``ICGx*_ASAP7_75t_L`` with ``scan_en``
on SE. The enable of a gate includes the synchronous reset of its registers,
because a register behind a closed gate never sees its reset. Yosys
``clockgate`` is not used, since it drops that reset. The SRAM clock pins are
taken off before clock tree synthesis, so that the tree builder does not
balance them as a separate macro branch behind a chain of delay buffers. After
the tree is built, each SRAM gets a ``BUFx4_ASAP7_75t_L`` of its own at the foot
of its pin channel, fed from the nearest ungated branch of the ``clk`` tree.
The SRAM is then clocked about as early as the clock gates, which leaves its
read path some margin and its input hold paths no harder.

Every output comes from a register, through at most one gate for the reset,
because the port budgets leave no room for a path from an input to an output.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Time left
   * - Request input to its first register
     - 1,176 - 470 - 30 = 676 ps, less setup
   * - Register to a result output
     - 1,176 - 530 - 30 = 616 ps, including clock to output
   * - Request input straight to an output
     - 1,176 - 470 - 530 - 30 = 146 ps, too little
   * - Register-port input to its first register
     - 5,000 - 2,500 - 150 = 2,350 ps
   * - Register-port input straight to ``reg_ack``
     - 5,000 - 2,500 - 2,500 - 150 = -150 ps, impossible

Port delays are taken from the clock's mean arrival and applied again after
the clock tree. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output drives 5 fF, with minimum delays of 0.

Resets
------

Each reset passes a two-flop ``rcu_reset_sync`` in its own domain and acts
synchronously on assertion and release, because no ASAP7 scan flop has an
asynchronous reset. A reset must be held for at least four cycles of its clock
with the clock running. The effect of each reset alone is given in the
interface document.

Crossings
---------

Accesses to the core-domain registers (CTRL, ERRORS and CMD) cross by a
four-phase handshake of two-flop synchronised levels, one access at a time.
The payload (address, write data and staging word) is copied into a holding
register without reset when the access starts, and stays stable until the
core has finished with it. Read data returns in a held register qualified by
the acknowledge. The core domain's reset state and its busy level return
through synchronisers for STATUS.

At power-on the request flop of the service domain can come up at 1 before
``svc_rst_n`` reaches it. The core side therefore takes the raw ``svc_rst_n``
through an ``rcu_sync`` into ``clk``, and accepts no request while it shows
the service domain in reset. ``rst_n`` sets the core side to that state.

The crossing paths take ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, each with its written reason.

Scan
----

Every flop is replaced by an ``SDFH`` scan flop by an odb script after the
floorplan, and stitched by location after global placement into eight chains
that differ by at most one flop. The RTL ties ``scan_out`` low until then. The
service-domain flops close one chain behind a ``DLLx1`` lockup latch. The
first placement (width 24) stitched 4,595 scan flops into eight chains of 574
or 575.

In ``shift`` both clocks run at 10 ns on one waveform and are timed together,
with ``scan_en`` at 1. In ``func`` the scan flop's SI check stays timed with
``scan_en`` at 0, so the path from the lockup latch into the first
service-domain flop takes ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold`` and a written reason. The project's own simulation
flushes every chain.

Power grid and threshold voltage
================================

VDD and VSS run as M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh
whose M9 straps are the block's supply pins. Signals use M1 to M7 only. The
M4 supply stripes of the SRAMs connect to the M5 straps. Static IR drop is
held within 3% per rail, with each SRAM adding 2.5 mW (12.5 mW for the five).

LVT is the base flavour and provides the flops and clock buffers. SLVT goes
only where timing repair needs it, on at most 32% of instances (fill, taps and
decaps aside). Synthesis bars ``*_ASAP7_75t_SL`` on make's command line,
because those cells have the same area as LVT and the mapper would otherwise
take them freely. The post-route ECO swaps cells on failing setup paths and
drivers of nets over the slew limit to SLVT, which keeps outline and pins.
The share is recorded at each stage with ``make slvt-share`` and stayed
under 1% in the release run, so no swap back to LVT is made.

Constraints
===========

The SDC is in ps and split by mode into ``constraints/func.sdc`` and
``constraints/shift.sdc``, each arranged by clock and interface. Timing repair
covers the SS and FF corners. The SRAM has a typical-only timing view, which
gets a 10% derate, so every figure that rests on it is an estimate.

Figures from the first synthesis
================================

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 26

   * - Figure
     - Planned
     - Measured
     - Run record
   * - Standard cells
     - about 48,000 (the specification's estimate)
     - 61,880 at width 20
     - Slice width from the first synthesis
   * - Area
     - 5,800 um2 of cells and 7,022 um2 of macros
     - 14,305 um2 at width 20, SRAMs included
     - Slice width from the first synthesis
   * - ``SLICE_BITS``
     - 24
     - 20
     - Slice width from the first synthesis
   * - Core size
     - 236 x 118 um
     - the die less the flow's 2 um core margin
     - First placement at width 24
   * - Die size
     - core plus margin
     - 265.04 x 132.52 um at width 24, from 46% utilization
     - First placement at width 24
   * - Scan flops per chain
     - (flops / 8)
     - 574 or 575 (4,595 flops in eight chains) at width 24
     - First placement at width 24

The cell count moves little with the slice width, because the bulk lies
outside the multiplier. The size of the RTL as frozen is given in section
"Size".
