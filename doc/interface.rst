===================
Talsi-RCU interface
===================

Talsi-RCU has two clock domains. The core domain (``clk``, ``rst_n``) holds
the request and result ports, the conversion datapath, the power-of-ten table
and the registers CTRL and ERRORS, and performs the table commands. The
service domain (``svc_clk``, ``svc_rst_n``) holds the register port and the
registers ID, STATUS and DATA0 to DATA3. The formats, rounding codes, flags,
special results and the table layout are given in the Talsi-RCU block plan.
This document gives what you see at the ports and registers.

Ports
=====

Every output comes from a register, through at most one gate for the reset,
so no output depends on an input in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - any
     - core-domain reset, active low
   * - ``svc_clk``
     - in
     - 1
     -
     - service clock, 200 MHz, asynchronous to ``clk``, never faster than ``clk``
   * - ``svc_rst_n``
     - in
     - 1
     - any
     - service-domain reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the block can take a request
   * - ``req_operand``
     - in
     - 128
     - ``clk``
     - binary128 operand when ``req_dir`` is 0, decimal128 (DPD) when 1
   * - ``req_dir``
     - in
     - 1
     - ``clk``
     - 0 binary to decimal, 1 decimal to binary
   * - ``req_rnd``
     - in
     - 3
     - ``clk``
     - rounding direction, 0 to 4, with 5 to 7 reserved
   * - ``req_tag``
     - in
     - 6
     - ``clk``
     - returned unchanged on ``rsp_tag``
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - a result is offered
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - the FPU takes the result
   * - ``rsp_result``
     - out
     - 128
     - ``clk``
     - decimal128 (DPD) or binary128 result
   * - ``rsp_flags``
     - out
     - 4
     - ``clk``
     - invalid, overflow, underflow, inexact (bits 3 to 0)
   * - ``rsp_table_err``
     - out
     - 1
     - ``clk``
     - the table could not be used for this result
   * - ``rsp_tag``
     - out
     - 6
     - ``clk``
     - tag of the request
   * - ``reg_req``
     - in
     - 1
     - ``svc_clk``
     - four-phase access request
   * - ``reg_ack``
     - out
     - 1
     - ``svc_clk``
     - four-phase acknowledge
   * - ``reg_we``
     - in
     - 1
     - ``svc_clk``
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 16
     - ``svc_clk``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``svc_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``svc_clk``
     - read data, valid while ``reg_ack`` is high after a read or an ERRORS
       write
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and the test enable of every clock gate, 0 in
       functional use
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs (low in the RTL, connected when the chains are
       stitched)

Conversions
===========

Handshakes
----------

A request is transferred at a rising edge of ``clk`` at which ``req_valid``
and ``req_ready`` are both high, and a result likewise with ``rsp_valid`` and
``rsp_ready``. You must hold ``req_valid`` and the request fields stable from
the cycle in which ``req_valid`` rises until the transfer. The block holds
``rsp_valid`` and the result fields stable in the same way until the result
is taken, unless ``rst_n`` intervenes.

The block works on one conversion at a time. It holds at most one conversion
in its datapath and one finished result in its result register, so at most
two requests are accepted and not yet returned. It takes the next request
while a result waits for ``rsp_ready``. Results return in the order of the
requests, each with its own tag. The tag is not interpreted, and several
requests may carry the same tag. You may hold ``rsp_ready`` low for any
number of cycles, and no result is lost except by ``rst_n``.

Results
-------

Each request is judged by the rules below in order, and the first rule that
applies decides the result. The destination format is decimal128 when
``req_dir`` is 0 and binary128 when it is 1. The adjusted exponent of a
decimal operand is a = q + n - 1, where n is the number of digits of its
coefficient.

.. list-table::
   :header-rows: 1
   :widths: 5 27 24 17 9 18

   * - Rule
     - Condition
     - ``rsp_result``
     - ``rsp_flags``
     - ``rsp_table_err``
     - Table words read
   * - a
     - ``req_rnd`` is 5, 6 or 7
     - default quiet NaN of the destination format
     - invalid
     - 0
     - none
   * - b
     - the operand is a zero, an infinity or a NaN
     - the special result given in the block plan
     - invalid for a signaling NaN, otherwise none
     - 0
     - none
   * - c
     - TABLE_VALID was 0 when the request was accepted
     - default quiet NaN of the destination format
     - none
     - 1
     - none
   * - d
     - decimal to binary with a >= 4933
     - infinity or the largest finite number, by sign and direction
     - overflow, inexact
     - 0
     - none
   * - d
     - decimal to binary with a <= -4967
     - zero or the smallest subnormal, by sign and direction
     - underflow, inexact
     - 0
     - none
   * - e
     - either word of the entry is uncorrectable
     - default quiet NaN of the destination format
     - none
     - 1
     - 2i and 2i+1
   * - f
     - every other request
     - the correctly rounded result
     - as the block plan gives
     - 0
     - 2i and 2i+1

Rule d gives the results that correct rounding gives. The estimator decides
them because their entries lie outside the table. Rule a applies to every
operand, so binary 1.0 with code 5 and TABLE_VALID at 0, a quiet NaN with code
7, and -0 with code 6 all give the default quiet NaN with invalid. Entry i and
its words are given in the block plan.

Latency
-------

Latency counts the ``clk`` edges from the one that takes the request
(``req_valid`` and ``req_ready`` both high) to the one that raises
``rsp_valid`` with its result. It is at most 40 for a conversion without a
recheck and at most 80 for one with a recheck. The schedule behind these
bounds is in the block plan. The bounds apply only while
``rsp_ready`` is never held low, because a waiting result delays the next
conversion by as long as it waits. The testbench therefore reports latency
only for runs that keep ``rsp_ready`` high, with rechecked cases reported
apart.

``req_ready`` rises at the edge that raises ``rsp_valid``, so with
``rsp_ready`` high one request is taken every latency plus one cycle.

Register port
=============

Handshake
---------

An access is a four-phase handshake on ``svc_clk``:

#. You drive ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raise ``reg_req``.
#. The block raises ``reg_ack`` on a later edge than the one that first
   samples ``reg_req`` high. After a read or an ERRORS write, ``reg_rdata``
   holds the data while ``reg_ack`` is high. After any other write it reads
   0.
#. You lower ``reg_req``. You must hold ``reg_req`` and the access fields
   until you see ``reg_ack`` high.
#. The block lowers ``reg_ack``, and you may start the next access once it is
   low.

ID, STATUS, DATA0 to DATA3 and unmapped addresses answer at the edge after the
one that samples ``reg_req``. CTRL, ERRORS and CMD cross to the core domain,
one access at a time. With both domains out of reset, CTRL and ERRORS raise
``reg_ack`` within 6 ``svc_clk`` cycles plus 6 ``clk`` cycles of the edge that
samples ``reg_req``, and a CMD within 6 ``svc_clk`` cycles plus 10 ``clk``
cycles. While the core domain is in reset they wait without ``reg_ack``, apart
from the case of ``rst_n`` that the reset table gives.

``svc_clk`` must not run faster than ``clk``. The service side can leave a
minimum-length ``svc_rst_n`` before the core's busy level has come back
through its synchroniser, and with ``svc_clk`` at 0.25 ns a CTRL read started
at the release then took the acknowledge of a CMD 3 that the core had taken
before the reset. The testbench also passes with ``svc_clk`` at 0.5 ns, which
lies outside the supported range.

``svc_clk`` may stop while no register access is in flight. Conversions and
``rst_n`` do not need it.

No register has a side effect on a read. A core-domain access that meets
either reset can be performed twice, as the reset table gives. This is
harmless for CMD, which carries its word index, so a repeated command writes
or reads the same word. A CTRL or ERRORS read performed twice still returns
the whole value of one of the two. An ERRORS write performed twice clears
twice, and only the value cleared by the second is returned.

Register map
------------

Registers are 32 bits wide at byte addresses on ``reg_addr``. Only the exact
addresses in the table are mapped. Every other address, 0x0010 and any address
that is not a multiple of four among them, reads 0, ignores writes and is
acknowledged from the service domain. Reserved bits read 0 and ignore writes,
and a read of a write-only register returns 0.

.. list-table::
   :header-rows: 1
   :widths: 10 10 7 9 16 48

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - service
     - constant
     - [7:0] revision (3), [15:8] ``SLICE_BITS``, [31:16] reserved. It reads
       0x0000_1403 at ``SLICE_BITS`` = 20. Release 1.0 reads 0x0000_1401 and
       release 1.1 reads 0x0000_1402.
   * - 0x0004
     - STATUS
     - RO
     - service
     - none, live state
     - [0] core domain in reset, [1] core-domain access in flight, [31:2]
       reserved
   * - 0x0008
     - CTRL
     - RW
     - core
     - 0 by ``rst_n``
     - [0] TABLE_VALID, [31:1] reserved
   * - 0x000C
     - ERRORS
     - RW
     - core
     - 0 by ``rst_n``
     - [7:0] corrected count, [15:8] uncorrectable count, [26:16] word index
       of the last error, [31:27] reserved. A write, whatever its data,
       clears all three fields and returns their value before the clear.
   * - 0x0014
     - DATA0
     - RW
     - service
     - none
     - staging word bits [31:0]
   * - 0x0018
     - DATA1
     - RW
     - service
     - none
     - staging word bits [63:32]
   * - 0x001C
     - DATA2
     - RW
     - service
     - none
     - staging word bits [95:64]
   * - 0x0020
     - DATA3
     - RW
     - service
     - none
     - staging word bits [127:96], so DATA3[31:24] are the check bits
   * - 0x0024
     - CMD
     - WO
     - core
     - none
     - [1:0] command, [26:16] word index 0 to 1279

STATUS bit 0 is the core domain's reset state, sampled through a two-flop
synchroniser two or three ``svc_clk`` cycles late, so a core reset shorter
than one ``svc_clk`` cycle may not show. CTRL shows whether TABLE_VALID has
been cleared. Bit 1 is set when a core-domain access starts and clears when
its crossing has returned to idle.
It also reads 1 after ``svc_rst_n`` while the core finishes a command that it
had taken before the reset. A new core-domain access waits while bit 1 is
high.

Both error counts saturate at 255. The word index is updated on every error,
corrected or not, also once the counts have saturated. A read of ERRORS
returns the counts and the index of one ``clk`` cycle.

A write to ERRORS clears both counts and the word index in the core domain,
in the ``clk`` cycle in which the crossing starts the access, and returns on
``reg_rdata`` the counts and the index that it cleared. Reading and clearing
are one access, so no error is lost between them. The values returned by a
series of clears add up to every error counted, as long as no count reaches
255 between two clears. An error counted in the same ``clk`` cycle as the
clear is counted after it, so its count reads 1 and the index is its word.
Release 1.0 ignores writes to ERRORS and returns 0 for them.

Table commands
--------------

A write to CMD performs one table command on the word whose index is in
CMD[26:16]. The staging word is DATA3 to DATA0, bits 127 to 0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - CMD[1:0]
     - Action
   * - 0
     - none
   * - 1
     - write staging bits [119:0] to the word with check bits computed by the
       block (staging bits [127:120] are ignored)
   * - 2
     - write all 128 staging bits to the word as they are, with the check bits
       from DATA3[31:24], to inject errors
   * - 3
     - read the word as stored, data and check bits without correction, into
       DATA0 to DATA3

A command with an index above 1279 does nothing. Every CMD write is
acknowledged, and ``reg_ack`` rises only after the command is complete. The
SRAM is then written, and after CMD 3 DATA0 to DATA3 hold the word read from
the edge that raises ``reg_ack``. CMD 3 never changes the error
counts. Words 1,252 to 1,279 can be written and read, although no conversion
reads them.

To load the table, write DATA0 to DATA3 and then CMD for each of the 1,252
words, and finally write 1 to CTRL. With CMD 2 you can load the generated
table image, whose lines hold the check bits in bits [127:120]. Each word
takes five accesses, at least 24 ``svc_clk`` cycles at 200 MHz, so the whole
table takes at least 150 us. The bench's master, which waits one idle cycle
between accesses, takes 28.6 cycles a word (about 179 us for the table).

TABLE_VALID and table errors
----------------------------

TABLE_VALID (CTRL bit 0) is cleared by ``rst_n`` and is kept through
``svc_rst_n``. It is sampled when a request is accepted. While it is 0, every
finite nonzero operand gives rule c. Set it after the table is loaded. Clear
it before you rewrite the table, and wait until the conversions already
accepted have returned.

Each table word that a conversion reads is checked by the SEC-DED code of the
block plan. A single error is corrected for that conversion and counted as
corrected. An uncorrectable word is counted as uncorrectable and gives rule e.
A corrected word is not written back, so it is corrected and counted again on
every later read. The error counts change only on conversion reads. They never
change on CMD 1, 2 or 3, on a CTRL write, or on a request decided by rules a
to d. When both words of one conversion have errors, both are counted and the
index shows one of them.

Resets
======

Each reset is synchronised in its own domain and acts synchronously on
assertion and release. Hold it low for at least four cycles of its clock with
the clock running. The core domain enters reset two or three ``clk`` edges
after ``rst_n`` falls and leaves it two or three edges after ``rst_n`` rises.
The service domain behaves the same on ``svc_clk``. No port accepts a transfer
while the logic behind it is in reset. The result fields have no reset, and
only ``rsp_valid`` qualifies them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Effect
   * - ``rst_n`` low alone
     - ``req_ready`` and ``rsp_valid`` fall in the cycle in which the core
       domain enters reset, two synchroniser stages after ``rst_n`` falls, so
       both are low within four ``clk`` edges of it. The conversion in flight
       is aborted, including a request taken at the edge before that cycle,
       and a result not yet taken is dropped. No result is returned for them.
       TABLE_VALID and ERRORS are cleared, and the SRAM contents are kept.
       An ERRORS write performed while the core is in reset changes nothing
       that the reset does not.
       Core-domain register accesses wait without ``reg_ack``, except one
       that the core completed just before the reset (see below). STATUS bit
       0 shows a core reset that spans a ``svc_clk`` edge. A request offered
       in the first cycle after the reset ends is taken, then or later, and
       converts normally (with a table error until TABLE_VALID is set again).
   * - ``svc_rst_n`` low alone
     - The register port is idle with ``reg_ack`` low within four
       ``svc_clk`` edges of ``svc_rst_n`` falling, and the crossing's
       service-side control is cleared. DATA0 to DATA3 are kept. Conversions go
       on, TABLE_VALID and the table are kept, and the core finishes any
       command it has already taken.
   * - Access held on ``reg_req`` through ``svc_rst_n``
     - The access is performed once after the reset ends, with the DATA0 to
       DATA3 that it finds there. If the core had already taken it as a
       command, the command is performed again, on the same word with the same
       data.
   * - ERRORS write held on ``reg_req`` through ``svc_rst_n``
     - If the core had already performed the clear, it performs it again
       after the reset, as every core-domain access. The second clear returns
       what was counted since the first, and the value that the first cleared
       is lost with its acknowledge. Read ERRORS before a clear that may meet
       ``svc_rst_n`` if you need that value.
   * - ``reg_req`` lowered during ``svc_rst_n`` without ``reg_ack``
     - The access is not performed unless the core had already taken it. A
       CTRL or ERRORS write that the core had taken is performed, and the
       value that an ERRORS write cleared is lost. A command that the core had
       taken is completed in the SRAM, but a CMD 3 then leaves DATA0 to DATA3
       unchanged.
   * - Core-domain access in flight when ``rst_n`` falls
     - An access still without ``reg_ack`` when the core domain leaves reset
       is performed then, and a read returns the values after the reset. It
       may also have been performed before the reset. An access that the core
       completed just before the reset can be acknowledged within a few
       cycles of ``rst_n`` falling and still be performed again after the
       reset, because the core still sees its request. A CTRL write
       acknowledged this way can be applied again after the reset, so
       TABLE_VALID can read 1. A repeated CMD reaches the same word with the
       same data.
   * - CTRL or ERRORS read, or ERRORS write, that meets ``rst_n``
     - The access is acknowledged exactly once. It returns either the
       register's value before the reset or its value after the reset (0),
       with all 32 bits from the same one of the two, also when the core
       performs the access a second time after the reset. Which of the two
       you get depends on the ``clk`` cycle in which ``rst_n`` falls, so do
       not read or clear CTRL or ERRORS across a reset to learn their state.
       After the reset ERRORS reads 0 either way. An access started in the
       first ``svc_clk`` cycle after ``rst_n`` rises is performed normally.
   * - Power-on, both resets low
     - The order of release is free. DATA0 to DATA3 and the SRAMs are
       undefined, and the table must be loaded. The core side of the crossing
       takes the raw ``svc_rst_n`` through its own synchroniser, and accepts
       no request while that shows the service domain in reset. ``rst_n``
       puts it in that state. A service-domain request flop that powers up at
       1 is therefore never acted on. This holds over the row above: while
       the core's copy of ``svc_rst_n`` shows the service domain in reset, an
       access still in flight when the core leaves reset is not performed.

Colliding requests
==================

These are the places where two requests can meet on one word, register or
resource, and the outcome of each.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - A table command and a conversion's read of the SRAMs in one cycle
     - The conversion's read goes first. The command waits for a cycle
       without a conversion read. A conversion reads in at most two cycles,
       so the command is never held off for long.
   * - A write (CMD 1 or 2) to a word that a running conversion has not yet
       read
     - The conversion sees the old word or the new one, and the order is
       free. Each word is read whole, but the two words of an entry are read
       apart, so a conversion can see one old and one new word. A conversion
       accepted after ``reg_ack`` rose for the write sees the new word.
   * - A CTRL write while conversions run
     - TABLE_VALID is sampled when a request is accepted, and a later change
       does not affect that conversion. A request accepted while the write is
       in flight may see either value. One accepted after ``reg_ack`` rose
       for the write sees the new one.
   * - A CMD while a previous command is in flight
     - The service side starts a new core-domain access only after the
       previous one has completed and its crossing is idle. Commands are
       therefore performed one at a time, in order.
   * - A conversion read of a word with a single error
     - The corrected data is used and the word is not written back.
   * - CMD 3 of a word with an error
     - The stored bits are returned uncorrected, and the error counts do not
       change.
   * - A DATA write after ``svc_rst_n`` while the core still finishes a
       command taken before the reset
     - The command uses the staging word copied when it started, and does
       not see the new DATA.
   * - An ERRORS read while conversions count errors
     - The read returns the register of one ``clk`` cycle, before or after
       any given error, and the order is free.
   * - An ERRORS write and an error counted in the same ``clk`` cycle
     - The clear goes first. The write returns the values before that
       cycle's error, the count that the error raises reads 1 and the other
       0, and the index is the error's word.
   * - Two errors in the words of one conversion
     - Both are counted, and the index shows one of the two words.
