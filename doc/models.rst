..
   ===========================================================================
   models.rst
   Reference model, test cases and Murphi models
   ===========================================================================

=============================================
Basswood-FHD reference and protocol models
=============================================

The reference model in ``model/bw_model.py`` computes, bit for bit, what
``bw_top`` delivers for a given register setup and stream of AXI beats. It
follows the interface specification from the beat checks of section 2 to the
output scaling of section 5.2, and it keeps the counters of section 3.2.
``model/gen_cases.py`` builds the testbench cases from it, and two Murphi
models check the buffer ownership protocol and the fill pipeline of the
channel partition.

1 Reference model
=================

1.1 Transform
-------------

``ifft_symbol(bins, table, peak_in)`` is the IFFT of the interface
specification, section 5.1, and needs nothing else from the model. ``bins``
holds 4,096 (I, Q) pairs that are already zero for unwritten PRBs and guard
bins, ``table`` the 512 (C, S) twiddle entries and ``peak_in`` the fill peak.
It returns the time samples and the block exponent E. A butterfly result
outside 16 bits raises ``SaturationError``, so every case built with the
intended twiddle table is also a check that the thresholds 11,585 and 23,170
leave no overflow.

The transform is compared with a floating-point IDFT (``numpy.fft.ifft`` of
the same bins, scaled by 4,096 / 2^E) at all 4,096 time samples of the four
inputs that ``model/test_bw_model.py`` builds. The table gives the errors
that ``python3 model/measure_accuracy.py`` prints for them, in output LSBs at
a full scale of 32,768. They are measured on these inputs and are not bounds.

=========================================  =========  ===========  ==========
Input                                      rms error  worst error  at sample
=========================================  =========  ===========  ==========
full band, random levels up to 20,000      2.32       42.21        0
full band at (32,767, 32,767)              1.43       8.11         3
every third PRB up to 300 (sparse band)    7.46       26.65        4,051
single tone                                0.81       1.97         477
=========================================  =========  ===========  ==========

The model checks (``make -f model/model.mk model_test``) hold the full band at
20,000, the sparse band and the tone to an rms error under 12 LSBs and a worst
error under 64 LSBs, taken at time samples 0 to 2 and every 97th sample from 5.
These limits guard the model on those inputs only, and the specified arithmetic
exceeds them on other legal inputs, such as random sections at random levels.
On the full band the worst error sits at the first time samples, because the
round-half-up shifts leave a small positive bias in every pass and the sums of
a DIF transform collect it there. This is a property of the specified
arithmetic.

1.2 Rules the model applies where the specification is silent
-------------------------------------------------------------

* A packet shorter than 12 bytes is counted in ``MSG_DROP_FORMAT``.
* The header checks come before the eAxC match, so a message that fails both
  counts only in ``MSG_DROP_FORMAT``.
* A section that runs past byte 3 + ecpriPayload while the packet goes on
  keeps its complete PRBs and counts in ``SEC_TRUNC``. No case relies on this.
* The pass-0 peak includes samples that a later section overwrote, because the
  fill port keeps the peak of every sample written during FILL.

2 Test cases
============

2.1 Cases
---------

``make -f model/model.mk cases`` runs the model checks and writes the folders
below into ``tests/cases/`` in the format that the testbench reads. Every case
loads the intended twiddle table, and the generator writes them all in about
seven seconds.

A case can hold several scenarios. Each scenario is written as for a run of its
own and is then placed on other channels, and later by a whole number of
symbols, with its eAxC IDs, table keys, tags and message times mapped to match.
Scenarios of one case share the register setup and the AIR value, and the
case's counters are the model's sums over all of them. The window of every
channel is checked in every listed symbol, so a channel that no scenario uses
in a symbol must give zeros there.

A register write in ``config.hex`` carries the symbol index after whose strobe
it is made. Writes of index 0 are made before the AIR load, and the testbench
makes a later write 1 us after the strobe of lane 0, ahead of the symbol's
first message. The model applies it at the same point.

=========  ============  =========  =========  ==================================================
Case       Scenario      Channels   Symbols    Content
=========  ============  =========  =========  ==================================================
workload   workload      0 to 3     1 to 3     273 PRBs per antenna and symbol, two or three
                                               BFP sections a message (mostly 9 and 16 bits),
                                               antennas 2 and 3 one symbol early, tag wrap to 0
                                               at a long-CP symbol
formats    finding1      0 to 3     1          opposite pairs at exponents 512 and 1536 in
                                               passes 0 and 1, full-scale BFP, coherent full
                                               band that saturates at the output
formats    bfp           0, 1       2          BFP at widths 1 to 16 at full scale and in
                                               saturation, uncompressed at 8, 12 and 16 bits
formats    modcomp       2, 3       2          widths 1 to 4, csf 0 and 1, exponents from 0 to
                                               15, duplicate keys, an invalid entry, sections
                                               without an entry
formats    order         0, 1, 3    3, 4       shuffled small sections, edge-word neighbours
                                               back to back, overlaps, early then on time, and
                                               on channel 0 a full-scale PRB overwritten by a
                                               small one
formats    section_gap   2          3          the fill pipeline counterexample of section 4.3
formats    drops         0 to 3     5, 6       sections for A-1, A, A+3 and for a transformed
                                               buffer, invalid sections, every header check,
                                               eAxC mismatch, a repeated eAxC ID (channel 2)
                                               and a disabled channel (channel 3), a truncated
                                               message, padding, a short tail
=========  ============  =========  =========  ==================================================

The scenarios of ``formats`` share ``SH`` = 8, which ``finding1`` needs so
that its coherent channel saturates while its pair channel keeps a few hundred
LSBs. The other scenarios then reach an rms output between about 70 and 3,100
LSBs, with no saturated sample. Index 3 of ``formats`` is a long-CP symbol.
Because ``drops`` gives channel 2 the eAxC ID of channel 1 and disables channel
3, it comes last, and its two writes are made after strobe 4.

2.2 Timing the cases assume
---------------------------

The expected output does not depend on cycle timing as long as the testbench
keeps to the rules below. Times are counted from the strobe of lane 0 that
starts the message's symbol index, or from the last AIR load for index 0.

* Messages before the cut are placed from 4.0 to 20.0 us, and the messages
  meant to arrive after the cut from 28.5 to 31.5 us. Each offset leaves room
  for the previous message at line rate or at the unpacker's drain rate,
  whichever is slower, with 25% margin.
* Every lane's strobes fall within 3 us of lane 0's strobes of the same index.
* The first strobe of each lane comes about one timer period of the loaded
  symbol after its AIR load, so that symbol 1 is transformed and primed.

2.3 Counters
------------

``counters.hex`` lists ``MSG_RX`` to ``SEC_TRUNC`` and, for every channel,
``SEC_ADMIT``, ``SEC_DROP``, ``SEC_CUT``, ``PRB_WRITTEN``,
``STROBE_MISPLACED`` and ``UNDERFLOW``. ``SYM_DONE``, ``STROBE_MISSING``,
``SYM_ABANDONED`` and ``XFORM_MAX`` are left out, because their values depend on
when the testbench stops relative to the symbol timer.

3 Buffer protocol model
=======================

3.1 Scope
---------

``model/murphi/buffer_protocol.m`` holds the three buffers of one channel, the
symbol timer, the fill port with one open section and one accepted write, the
engine and the output with its flush. Tags are kept relative to A, which keeps
the state finite. The events are listed below, and any of them can occur in any
state where its guard holds.

=====================  ====================================================
Event                  Guard and effect
=====================  ====================================================
section header         tag A-1 to A+3, admitted by the rules of the
                       interface specification, section 4.3
PRB beat, write        a beat of a live section is accepted, the write lands
                       later in the bank
cut of A+1             once a symbol, the buffer of A+1 goes to TRANSFORM
transform start, done  start waits for the fill drain
first, last sample     the output takes a READY buffer of the symbol it
                       writes, and frees it at the end
strobe                 on time or replaced by the timer after the cut and the
                       transform, misplaced at any time, or taken wherever it
                       falls while the timer is unaligned
load of A              at any time
flush acknowledge      ends the flush of the sample FIFO
=====================  ====================================================

The model checks one owner per buffer, owners that match the buffer table,
FILL only for A+1 and A+2, one buffer per tag, no write into a buffer owned by
the output and no write of an earlier symbol into a refilled buffer, symbols
on air in tag order, and that from every state a buffer can again accept
sections for A+1 (a rumur liveness property).

The model leaves out the lane and core resets, the counters and the written
map. The fill pipeline is reduced to one accepted write, and cycle timing only
enters through the guards of the strobes and of the transform start.

3.2 Result
----------

The run explores 744,360 states in about 25 s on two threads and finds no
error with the rules of section 5.

4 Fill pipeline model
=====================

4.1 Scope
---------

``model/murphi/fill_pipeline.m`` runs the fill port cycle by cycle for up to
three PRBs chosen from PRBs 141 to 144, with real word addresses and banks.
Each PRB either continues its section (the next PRB, at least four cycles
later) or starts a new one (any of the four PRBs, at least five cycles later).
Every word half records which PRB wrote it last.

4.2 Access schedule
-------------------

The table gives the bank accesses of one PRB, counted from the cycle in which
its first beat reaches the fill port. A request reaches the macro one cycle
later, and read data is seen three cycles after the request.

======  ================================================
Cycle   Access
======  ================================================
0       read w0
1       read w0+3, write w0+1
2       write w0+2
3       write w0 (read data of w0 with the upper half merged)
4       write w0+3 (read data of w0+3 with the lower half merged)
======  ================================================

A read of a word that is written in the same cycle is not sent to its bank.
The written data is taken instead. Writes of the three previous cycles are
also forwarded to a read of the same word, but with this schedule no
sequence needs them.

4.3 Result
----------

The run explores 942 states in under a second. It finds no error when a new
section starts at least five cycles after the previous PRB. With four cycles
it finds a bank conflict: PRB 141 followed at once by PRB 141 again, in a new
section, reads w0 in the cycle in which the first copy writes w0+3, and both
words of PRB 141 lie in bank 2. PRB 141 followed by PRB 143 meets the same
way. The case ``section_gap`` sends these sequences at the unpacker's full
rate.

5 Rules settled by the models
=============================

The rules below are not stated in the interface specification or the design
specification. Each was needed to pass the models, and each shows its failing
sequence when it is removed.

====  ==========================================  ==========================================
No.   Rule                                        Sequence without it
====  ==========================================  ==========================================
1     A load of A frees every buffer except one   cut, transform start, load: rule 1 puts
      in TRANSFORM, which is freed when its       the engine's buffer into FILL while the
      transform ends.                             transform runs
2     A buffer entering FILL drops the fill       section for A+1, beat accepted, load: the
      port's accepted writes and its open         write lands in the buffer refilled for
      section for that buffer.                    the new A+1
3     The cut of a buffer kills the open          section for A+1, cut, transform start,
      section of that buffer, so later beats      beat: the fill port and the engine own
      are dropped.                                one buffer
4     A strobe that advances A onto a buffer      strobe while unaligned before the cut: a
      still in FILL cuts it at once. It is        buffer stays in FILL for tag A
      transformed and freed when done, and the
      symbol is late.
5     An unaligned timer never replaces a         chosen, so that the first strobe after a
      strobe.                                     load may come late
6     A load abandons the lane's symbol and       chosen, so that no sample of the old A
      flushes the sample FIFO.                    is sent in a window of the new one
7     The first PRB of a section starts at        see section 4.3
      least five cycles after the previous PRB.
8     A write that lands in a FREE buffer is      none, the next FILL entry clears the
      harmless.                                   written map
====  ==========================================  ==========================================

The partition frees such a buffer at once instead of transforming it first
(interface specification, section 4.2, rule 6). Both give the same result at
the ports, since the symbol is abandoned either way, but the model has not been
run with the partition's variant.

Removing the wait for the transform from the on-time strobe gives no error,
so an on-time strobe before the transform ends only makes the symbol late.

6 Testbench scenarios
=====================

Rules 1, 2 and 4 need register writes or strobes that the case format cannot
express, so they are given here as scenarios for the testbench.

**Load during a transform.** Run channel 0 with traffic, and write ``AIR0``
about 1 us after the cut of A+1, while the engine is busy. Sections for the
new A+1 and A+2 must then be admitted, the symbols after the load must match
the model, and no output may carry data of the symbol that was transforming.

**Load with a section open.** Start a 273-PRB section at 16-bit BFP for A+1 and
write ``AIR0`` while its beats are still arriving. The rest of the section must
not appear in the buffer filled for the new A+1, whose output must match the
model for the sections sent after the load.

**Early first strobe.** Load ``AIR0`` and give the first strobe of lane 0 about
10 us after the load, before the cut of A+1, with sections for A+1 already
admitted. The first window must carry zeros and count in ``SYM_ABANDONED0``, and
the symbols after it must match the model.

7 Runs
======

``make -f model/model.mk model`` builds both models with rumur, compiles them
with ``cc -O2 -mcx16`` and fails when a property fails or a run does not end
within 300 s. The runs below were made with each rule removed in turn, on
copies of the models under ``build/model/``.

=================================  ==========================================
Run                                Result
=================================  ==========================================
buffer_protocol                    no error, 744,360 states
fill_pipeline                      no error, 942 states
without rule 1                     owners do not match the buffer table
without rule 2                     write of an earlier symbol into a
                                   refilled buffer
without rule 2, section part       write of an earlier symbol into a
                                   refilled buffer
without rule 3                     one owner per buffer fails
without rule 4                     FILL only for A+1 and A+2 fails
without rule 7                     two accesses to one bank in a cycle
without same-cycle forwarding      two accesses to one bank in a cycle
without older-write forwarding      no error
=================================  ==========================================
