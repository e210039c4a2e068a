..
   ===========================================================================
   interface.rst
   Ports, registers, message formats and timing of bw_top
   ===========================================================================

==========================================
Basswood-FHD interface specification
==========================================

Basswood-FHD receives downlink O-RAN 7.2x U-plane messages over eCPRI for four
antennas of one 100 MHz, 30 kHz carrier, decompresses each PRB, places it at its
subcarrier, runs a 4,096-point IFFT per antenna and symbol, adds the cyclic
prefix and delivers 122.88 MS/s samples on four DFE lanes. This document gives
everything that is seen at the ports of ``bw_top`` and in its registers, with
the numbers that verification needs. The arithmetic is exact, and the reference
model in ``model/`` follows it bit for bit.

1 Clocks and resets
===================

1.1 Clocks
----------

All functional clocks are mutually asynchronous. The nominal frequencies below
are the ones the design is timed at.

===============  ==============  ========================================
Port             Frequency       Domain
===============  ==============  ========================================
``core_clk``     1,125 MHz       parser, unpacker, buffers, IFFT, output
``fh_clk``       390.625 MHz     ingress write side
``smp_clk<n>``   122.88 MHz      DFE lane n (n = 0 to 3)
``cfg_clk``      200 MHz         register port
``scan_clk``     100 MHz         every flop, scan shift only
===============  ==============  ========================================

With ``test_mode`` at 1 every functional clock is replaced by ``scan_clk``.
``test_mode`` and ``scan_en`` are 0 in functional operation.

1.2 Resets
----------

Each domain has an active-low reset port. A reset is asserted asynchronously
and released synchronously inside the block. Every reset must be held low for
at least the length in the table below, which covers the reset synchronizer, the
two retiming flops behind it, and the synchronizers of the other side of every
two-clock structure that the domain takes part in.

================  ==================  ==========================================
Reset             Minimum low time    Also clears
================  ==================  ==========================================
``core_rst_n``    131 ns              every core_clk register, the core side of
                                      the ingress FIFO, of the four sample FIFOs
                                      and of the register handshake
``fh_rst_n``      41 ns               the write side of the ingress FIFO
``cfg_rst_n``     80 ns               the cfg_clk side of the register handshake
``smp_rst_n<n>``  131 ns              the lane side of sample FIFO n
================  ==================  ==========================================

After a reset is released, the logic behind it leaves reset within 4 cycles of
its own clock, and a two-clock structure resumes within a further 4 cycles of
each of its clocks. No port accepts a transfer while the logic behind it is in
reset. After a reset is asserted, every output that it clears takes its reset
value within 4 cycles of that output's own clock. The effect of each reset
alone is given below.

* ``fh_rst_n``: ``fh_tready`` falls within 3 fh_clk cycles of the assertion and
  stays low until both sides of the ingress FIFO are out of reset. The ingress
  FIFO is emptied, and the message that the parser was reading ends there, as
  truncated (``SEC_TRUNC``) if a section was open. The first beat accepted
  after the reset starts a new packet.
* ``core_rst_n``: every core_clk register returns to its reset value, the
  registers of section 4 included. ``fh_tready`` is low as for ``fh_rst_n``. If
  a packet was in progress on the port when the reset came, its remaining beats
  are accepted after the reset and discarded, up to and including the beat
  with ``fh_tlast``.
  ``cfg_ack`` stays low, and a request that is pending at the port completes
  after the reset. A write acknowledged 30 ns or more before the reset is lost
  with the register that it wrote, except a twiddle entry. A write acknowledged
  later than that is performed again after the reset, without a second
  acknowledge, so it is kept. A write counts as acknowledged at the first
  rising edge of cfg_clk that samples ``cfg_ack`` at 1. Every lane outputs ``dfe<n>_valid`` at 0 and ignores its
  strobes until the channel's air symbol has been loaded again. The twiddle
  tables are kept, because they are held in macros that no reset writes.
* ``cfg_rst_n``: ``cfg_ack`` falls and stays low until both sides of the
  handshake are idle. A request that the core side had already taken either
  completes or does not (the order is free), so software repeats it.
* ``smp_rst_n<n>``: lane n outputs ``dfe<n>_valid`` at 0 and ignores
  ``dfe<n>_strobe``. Sample FIFO n is emptied, and the symbol that was on air
  on lane n is abandoned and its buffer freed. The core side never counts a
  strobe because of the reset. The channel's symbol timer goes on advancing the
  air symbol counter, and the first strobe after the reset realigns it wherever
  it falls (section 5.4). Other lanes are not affected.

2 Fronthaul ingress
===================

2.1 AXI4-Stream port
--------------------

The port is an AXI4-Stream slave on ``fh_clk`` with the signals below. A beat is
transferred in a cycle in which ``fh_tvalid`` and ``fh_tready`` are both 1.

===============  ====  =========  ===============================================
Signal           Dir   Width      Meaning
===============  ====  =========  ===============================================
``fh_tdata``     in    128        16 bytes, byte k in bits 8k+7 to 8k; byte 0 is
                                  first on the wire
``fh_tkeep``     in    16         bit k set when byte k is valid
``fh_tlast``     in    1          last beat of a packet
``fh_tvalid``    in    1          beat valid
``fh_tready``    out   1          a flop gated by the reset flops; 0 in reset
===============  ====  =========  ===============================================

Each packet carries exactly one eCPRI message, starting at its common header.
Every beat but the last has all 16 bytes valid. The last beat has 1 to 16
valid bytes in a run from byte 0. The block passes PRBs on as they arrive, so a
beat that breaks this rule ends its message at that beat: the PRBs completed
before it are kept, none of its bytes is used, and the message counts in
``MSG_DROP_FORMAT`` (and in ``MSG_RX`` too if its headers had passed). Multi-byte fields are big-endian, and bit 7
of a byte is sent first.

2.2 Message format
------------------

A message is read as the byte fields below. Offsets are from the first byte of
the packet. Fields marked "checked" must have the value shown, or the whole
message is dropped and counted in ``MSG_DROP_FORMAT``.

======  ========  ===========================  =====================================
Byte    Bits      Field                        Use
======  ========  ===========================  =====================================
0       7:4       ecpriRevision                checked, 1
0       3:1       reserved                     ignored
0       0         ecpriConcatenation (C)       checked, 0
1       7:0       ecpriMessage                 checked, 0 (IQ data)
2-3               ecpriPayload                 bytes after byte 3 that belong to
                                                 the message
4-5               ecpriPcid (eAxC ID)          matched against ``EAXC<n>``
6-7               ecpriSeqid                   ignored
8       7         dataDirection                checked, 1 (downlink)
8       6:4       payloadVersion               checked, 1
8       3:0       filterIndex                  ignored
9       7:0       frameId                      symbol tag
10      7:4       subframeId                   symbol tag, checked 0 to 9
10-11   3:0, 7:6  slotId                       symbol tag, checked 0 to 1
11      5:0       symbolId                     symbol tag, checked 0 to 13
12 on             sections                     until byte 3 + ecpriPayload
======  ========  ===========================  =====================================

Bytes after byte 3 + ecpriPayload are padding and are ignored. The eAxC ID must
equal ``EAXC<n>`` of a channel whose enable bit is set in ``CTRL``, or the
message is dropped and counted in ``MSG_DROP_EAXC``. The lowest such channel is
used when several match. A message whose fields pass is counted in ``MSG_RX``
once its first 12 bytes have been parsed, even if a reset or a framing error
ends it later. A message whose ecpriPayload is under 8 is accepted and holds
no section.

The symbol tag of the message is the linear symbol number

   tag = frameId x 280 + subframeId x 28 + slotId x 14 + symbolId,

which runs from 0 to 71,679. Tags are compared modulo 71,680.

Each section has the 6-byte header below, followed by its PRBs.

======  ======  ==================  ==========================================
Byte    Bits    Field               Use
======  ======  ==================  ==========================================
0-1     15:4    sectionId           key of the modulation-compression table
1       3       rb                  checked, 0
1       2       symInc              checked, 0
1-2     9:0     startPrbu           first PRB
3       7:0     numPrbu             PRB count; 0 means 273
4       7:4     udIqWidth           w; 0 means 16
4       3:0     udCompMeth          0 none, 1 BFP, 4 modulation compression
5       7:0     reserved            ignored
======  ======  ==================  ==========================================

A section is invalid if rb or symInc is 1, startPrbu + numPrbu exceeds 273,
udCompMeth is not 0, 1 or 4, or udCompMeth is 4 with w above 4. An invalid
section ends the parsing of its message. The rest of the message is discarded
and counted once in ``SEC_DROP_FORMAT``. A modulation-compressed section that
has no entry in the table of section 4.4 is skipped and counted in
``SEC_DROP_NOSCALE``, and parsing goes on with the next section. If the section
area ends with fewer than 6 bytes left, those bytes are ignored.

2.3 PRB formats
---------------

Every PRB holds 12 resource elements, each an I and a Q value of w bits, sent
I0, Q0, I1, Q1 and so on, most significant bit first. The PRB sizes and the
decompressed 16-bit values are these.

=====================  ============  =================================================
udCompMeth             PRB bytes     Decompressed value of a w-bit code c
=====================  ============  =================================================
0, no compression      3w            c sign-extended; w = 16 gives the raw sample
1, BFP                 1 + 3w        sat16(c x 2^e), e = bits 3:0 of the first byte
4, modulation          3w            sat16(shift((2c + csf) x M, 4 - w - X))
=====================  ============  =================================================

Here c is a w-bit two's complement number. For modulation compression the
table entry gives csf and the 15-bit modCompScaler, whose bits 14:11 are the
exponent X and bits 10:0 the mantissa M. shift(v, k) is v x 2^k for k of 0 or
more, and the arithmetic shift right of v by -k bits (rounding toward minus
infinity) for negative k. sat16 limits a value to -32,768 to 32,767.

A message that ends (``fh_tlast``) inside a section, or before byte 3 +
ecpriPayload, ends that section at the last complete PRB. Its complete PRBs are
kept, and that section is counted once in ``SEC_TRUNC``. A message that ends
between sections, inside a section header or at a beat that breaks the rule of
section 2.1 adds no ``SEC_TRUNC``, nor does a section that is being skipped for
want of a table entry. A broken beat in a message already counted in
``MSG_DROP_FORMAT``, ``MSG_DROP_EAXC`` or ``SEC_DROP_FORMAT`` adds no further
count.

2.4 Drain rate and back-pressure
--------------------------------

The ingress FIFO holds 64 beats (1,024 bytes). The unpacker delivers one PRB
every 4 core_clk cycles at most, and reads at most one 16-byte beat a cycle.
The core side therefore drains the rates below, against 50 Gb/s at line rate.

=========================  ==========  ===============
Format                     PRB bytes   Drain rate
=========================  ==========  ===============
BFP, w = 16                49          110 Gb/s
BFP, w = 9                 28          63 Gb/s
no compression, w = 16     48          108 Gb/s
modulation, w = 1 to 4     3 to 12     6.75 to 27 Gb/s
=========================  ==========  ===============

A MAC that sends faster than the drain rate sees ``fh_tready`` low. The longest
time for which a burst is held off is set by the slowest format: a full FIFO
of 1-bit modulation-compressed PRBs (3 bytes each, 341 PRBs) takes 341 x 4 =
1,364 core_clk cycles, or 1.22 us, to drain, and each section header adds up
to 8 cycles. The MAC must accept back-pressure for this long over a burst.
Within such a burst ``fh_tready`` rises again as soon as the unpacker frees a FIFO entry, so a single low stretch outside reset
lasts at most 200 ns. A burst of four 273-PRB messages at 2-bit modulation
compression (6,624 bytes with headers) arrives in 1.06 us at line rate and
takes about 3.9 us to drain, so the MAC holds about 2.8 us of it in its own
buffer.

3 Register port
===============

3.1 Handshake
-------------

The register port is a four-phase request and acknowledge handshake on
``cfg_clk``.

================  ====  =====  ================================================
Signal            Dir   Width  Meaning
================  ====  =====  ================================================
``cfg_req``       in    1      request; held at 1 until ``cfg_ack`` is 1
``cfg_write``     in    1      1 for a write
``cfg_addr``      in    12     word address
``cfg_wdata``     in    32     write data
``cfg_ack``       out   1      acknowledge; ``cfg_rdata`` is valid while it is 1
``cfg_rdata``     out   32     read data
================  ====  =====  ================================================

The master sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, then raises
``cfg_req``, and holds them all until it sees ``cfg_ack`` at 1. It then lowers
``cfg_req``, and the block lowers ``cfg_ack``. A new request may start once
``cfg_ack`` is 0. A write has taken effect in every unit by the time
``cfg_ack`` rises. Reads of unmapped addresses return 0, and writes to them and
to read-only registers are ignored. An access takes under 40 cfg_clk cycles,
except a twiddle access, which waits for the twiddle macros (section 3.3).

3.2 Register map
----------------

The registers below are 32 bits wide. Counters are 16 bits, wrap at 65,536,
are cleared only by ``core_rst_n`` and read as bits 15:0. Bits outside the
listed fields read as 0.

==============  ========================  ====  ============================================
Address         Name                      Type  Fields
==============  ========================  ====  ============================================
0x000           ``ID``                    RO    0x42570100
0x001           ``CTRL``                  RW    3:0 channel enable (reset 0)
0x002           ``GAIN``                  RW    15:0 gain G, unsigned, 0x8000 is 1.0 (reset
                                                0x8000); 20:16 shift SH (reset 12)
0x004 + n       ``EAXC<n>``               RW    15:0 eAxC ID of channel n (reset n)
0x008           ``MSG_RX``                RO    messages accepted
0x009           ``MSG_DROP_FORMAT``       RO    messages dropped for a header or framing
                                                error
0x00A           ``MSG_DROP_EAXC``         RO    messages for no enabled channel
0x00B           ``SEC_DROP_FORMAT``       RO    messages cut by an invalid section
0x00C           ``SEC_DROP_NOSCALE``      RO    modulation-compressed sections without a
                                                table entry
0x00D           ``SEC_TRUNC``             RO    sections ended by the end of a message
0x100 + 16n     ``AIR<n>``                RW    air symbol of channel n: 23:16 frameId,
                                                15:12 subframeId, 11:6 slotId, 5:0 symbolId;
                                                a write loads A and a read returns A
0x101 + 16n     ``CH_STATUS<n>``          RO    0 air symbol loaded; 1 timer aligned
0x102 + 16n     ``SEC_ADMIT<n>``          RO    sections admitted
0x103 + 16n     ``SEC_DROP<n>``           RO    sections dropped by the admission rule
0x104 + 16n     ``SEC_CUT<n>``            RO    sections with PRBs dropped at the cut
0x105 + 16n     ``PRB_WRITTEN<n>``        RO    PRBs written into a buffer
0x106 + 16n     ``SYM_DONE<n>``           RO    transforms completed
0x107 + 16n     ``STROBE_MISSING<n>``     RO    strobes replaced by the timer
0x108 + 16n     ``STROBE_MISPLACED<n>``   RO    strobes outside the window
0x109 + 16n     ``UNDERFLOW<n>``          RO    lane cycles without a sample
0x10A + 16n     ``SYM_ABANDONED<n>``      RO    symbols abandoned or late
0x10B + 16n     ``XFORM_MAX<n>``          RO    longest transform since ``core_rst_n``, in
                                                core_clk cycles from its start at the cut to
                                                its end
0x200 + 2e      ``MC_KEY<e>``             RW    entry e = 0 to 31: 31 valid, 13:12 channel,
                                                11:0 sectionId (reset 0)
0x201 + 2e      ``MC_SCALE<e>``           RW    15 csf, 14:0 modCompScaler (reset 0)
0x400 + k       ``TWIDDLE<k>``            RW    k = 0 to 511: 31:16 cosine, 15:0 sine, two's
                                                complement
==============  ========================  ====  ============================================

3.3 Twiddle table
-----------------

Entry k is meant to hold round(32,768 cos(2 pi k / 4,096)), limited to 32,767,
and round(32,768 sin(2 pi k / 4,096)). A write is broadcast to all four
channels. It waits in each channel until that channel's twiddle macro is free,
which takes at most 2,200 core_clk cycles, and ``cfg_ack`` rises once every
channel has written it. A read returns channel 0's copy. A transform that runs
while an entry changes may use the old or the new value (the order is free),
so the table is loaded before traffic. The table is kept through every reset.

3.4 Modulation-compression table
--------------------------------

The table has 32 entries, each of a key (channel and sectionId) and a scale
(csf and modCompScaler). At a modulation-compressed section header the lowest
valid entry whose channel and sectionId match is used. A write takes effect for
every section header that is parsed after its ``cfg_ack``. A section header
parsed while the entry is being written sees the old or the new entry (the
order is free). The table is cleared by ``core_rst_n``.

4 Symbol buffers and admission
==============================

4.1 Air symbol
--------------

Each channel has an air symbol counter A, the symbol now on air on its lane. A
write to ``AIR<n>`` loads A and restarts the channel: every buffer is freed,
the lane's symbol in progress is abandoned, the symbol timer starts at position
0 and is marked unaligned, and bit 0 of ``CH_STATUS<n>`` is set. A buffer in
TRANSFORM at the load is freed when its transform ends, and that transform
counts in neither ``SYM_DONE<n>`` nor ``XFORM_MAX<n>``. The sample FIFO is
flushed before the first sample of the new A+1 is written. Until the first
load after ``core_rst_n`` the channel admits no section, runs no transform and
holds ``dfe<n>_valid`` at 0. A is advanced by each strobe and by the symbol
timer (section 5.4).

4.2 Buffer rotation
-------------------

Each channel has three buffers. A buffer is FREE, FILL (for one symbol tag),
TRANSFORM, READY or OUTPUT. The rules below are applied in every core_clk cycle
in this order.

1. When no buffer holds tag A+1 and the cut of A+1 has not passed, a FREE
   buffer is put into FILL for A+1. This also happens right after a load of A.
2. A section header for tag A+2 finds no buffer holding A+2 and a FREE buffer:
   that buffer is put into FILL for A+2.
3. At the cut of A+1 the buffer that holds A+1 goes to TRANSFORM.
4. A finished transform puts its buffer into READY.
5. The output puts a READY buffer into OUTPUT when it writes its first sample
   to the sample FIFO, and frees it when the symbol's last sample is written,
   when the symbol is abandoned, or when A has passed it.
6. A strobe that advances A onto a buffer still in FILL (possible only while
   the timer is unaligned) frees that buffer, and its symbol is abandoned.

Entering FILL clears the buffer's written map and its peak, and drops every
write of the fill port that is still pending for that buffer. A symbol with no
admitted section is still transformed, and gives zeros.

4.3 Admission
-------------

A section is admitted when a buffer in FILL holds its tag and that buffer's cut
has not passed, or when rule 2 allocates one for it. Every other section is
dropped whole and counted in ``SEC_DROP<n>``: sections for A or earlier, for a
buffer in TRANSFORM, READY or OUTPUT, for A+2 while no buffer is FREE, and for
A+3 or later. Tags are compared as (tag - A) mod 71,680, and a difference of
35,840 or more counts as earlier. An admitted section counts in
``SEC_ADMIT<n>``, and each of its PRBs that reaches the buffer counts in
``PRB_WRITTEN<n>``.

4.4 Cut
-------

The cut of symbol S falls 13,000 core_clk cycles before the expected strobe of
S, that is at timer position P - 13,000 of symbol S-1, where P is the period of
S-1 (section 5.4). The transform starts at the cut whatever is in flight. PRB
beats of that symbol that reach the channel after the cut are dropped, and their
section is counted once in ``SEC_CUT<n>``.

4.5 Bin placement
-----------------

Resource element k (0 to 11) of PRB n (0 to 272) is placed in bin
(12n + k - 1,638) mod 4,096. Bins that no written PRB covers are zero in the
transform, and so is every bin of a PRB that no admitted section wrote in this
buffer. Where two admitted sections write the same PRB, the later one wins.
The guard bins 1,638 to 2,457 are always zero.

5 Transform and output
======================

5.1 IFFT
--------

The transform is a radix-2 decimation-in-frequency IFFT of 4,096 points in 12
passes, with the twiddle W(k) = exp(+j 2 pi k / 4,096). Pass p (0 to 11) has the
span s = 2,048 / 2^p and pairs the bins i and i + s of every group. Its twiddle
exponent is k = (i mod s) x 2^p, which lies in 0 to 2,047. The cosine and sine
(c, s) of exponent k are taken from the twiddle table T as follows, with C and S
the table's cosine and sine.

==================  ========================
k                   (c, s)
==================  ========================
0 to 511            (C[k], S[k])
512                 (23,170, 23,170)
513 to 1,024        (S[j], C[j]), j = 1,024 - k
1,025 to 1,535      (-S[j], C[j]), j = k - 1,024
1,536               (-23,170, 23,170)
1,537 to 2,047      (-C[j], S[j]), j = 2,048 - k
==================  ========================

Each I and Q value of the pass inputs a and b is first shifted right by the
pass shift sh with rounding, x' = (x + 2^(sh-1)) >> sh for sh above 0. Then
a takes sat16(a' + b'), and b takes sat16((d x W + 2^14) >> 15), where
d = a' - b' and the complex product is formed exactly with c and s as above.
All shifts are arithmetic.

The shift of pass 0 comes from the peak of the samples written into the buffer
during FILL, and the shift of pass p from the peak of the outputs of pass p-1.
The peak is the largest magnitude of any I or Q value. A peak up to 11,585 gives
sh = 0, up to 23,170 gives 1, and above that 2. The block exponent E is the sum
of the 12 shifts.

5.2 Output samples
------------------

The transform leaves time sample t in bin position bitrev12(t). Each symbol is
sent as its cyclic prefix, samples 4,096 - L to 4,095, then samples 0 to 4,095.
L is 352 for symbol 0 of each slot (symbolId 0) and 288 otherwise, so a symbol
is 4,448 or 4,384 samples long. Each I and Q value y is scaled as

   v = y x G,  t = 15 + SH - E,
   out = sat16((v + 2^(t-1)) >> t) for t above 0, sat16(v x 2^(-t)) otherwise.

A write of ``GAIN`` changes G and SH together, and it applies to samples scaled
after its ``cfg_ack``. Samples already in the sample FIFO keep their scaling.

5.3 DFE lane
------------

Lane n has the ports below, all on ``smp_clk<n>``.

==================  ====  =====  ===============================================
Signal              Dir   Width  Meaning
==================  ====  =====  ===============================================
``dfe<n>_strobe``   in    1      start of a symbol on air, a one-cycle pulse
``dfe<n>_valid``    out   1      sample valid
``dfe<n>_iq``       out   32     I in bits 31:16, Q in bits 15:0
==================  ====  =====  ===============================================

``dfe<n>_valid`` rises on the 8th rising edge of ``smp_clk<n>`` after the edge
that samples ``dfe<n>_strobe`` at 1, and stays at 1 for exactly 4,448 or 4,384
cycles, the length of the channel's next symbol. One sample leaves in each of
those cycles, cyclic prefix first. Strobes are expected once a symbol, so that
windows follow each other without a gap. Every strobe starts a new window 8
edges after it, and a window that is still open at that edge ends there. A
strobe that comes early therefore cuts the symbol on air short, and the symbol
after it is abandoned when its first sample cannot be in place in time.
Strobes while lane n or the core is in reset, or before the channel's air
symbol has been loaded, are ignored.

A lane cycle in a window for which no sample is ready carries zeros, is counted
in ``UNDERFLOW<n>``, and the sample that it should have carried is skipped, so
the rest of the symbol and the next symbol stay in place. If the symbol's first
sample is not ready at the start of its window, the whole window carries zeros,
those cycles are not counted in ``UNDERFLOW<n>``, and the symbol is abandoned.
Samples of that symbol that were already in the sample FIFO are discarded
before the next symbol is primed, so the next window carries its own symbol
exactly. After an early strobe within the timer window
(section 5.4) the window that it starts carries zeros, unless the window that it
cuts short carried no sample, in which case the new window carries its symbol
exactly. The window after that is exact again. A misplaced strobe (section 5.4)
also starts a window. Its length and samples are free, it can count once in
``SYM_ABANDONED<n>``, and the next window carries its symbol exactly or zeros.
A window whose symbol is abandoned while it runs (a load of ``AIR<n>``, or a
flush) carries zeros for the rest of its cycles, and those cycles are neither
counted in ``UNDERFLOW<n>`` nor skipped.

``SYM_ABANDONED<n>`` counts each abandoned symbol once. A symbol is abandoned
when its window starts without its first sample, when A reaches it after its
cut but before its first sample is written, when A passes it while it is being
written, when the timer replaces its strobe, and when ``smp_rst_n<n>`` or a
load of ``AIR<n>`` comes while it is being written. A symbol that a strobe cuts
short after its first sample was sent is not counted. Nor are the buffers that
a load of ``AIR<n>`` frees before their output starts. A symbol that A reaches
during its transform is counted by the end of that transform, also when a load
of ``AIR<n>`` overtakes the transform.

5.4 Symbol timer
----------------

Each channel has a symbol timer on core_clk. Its period P is 40,723 cycles for a
symbol of 4,448 samples and 40,137 for one of 4,384. A strobe, synchronized to
core_clk, that falls within 64 cycles of the expected position P realigns the
timer to position 0 and advances A. A strobe outside that window is counted in
``STROBE_MISPLACED<n>`` and does not advance A. If no strobe has come by position
P + 64, the timer advances A itself, counts ``STROBE_MISSING<n>``, and continues
as if the strobe had come at P. The symbol that the missing strobe should have
started is abandoned: its buffer is freed and the sample FIFO is flushed before
the next symbol is primed. While lane n is in reset, missing strobes are not
counted.

During and after ``core_rst_n`` or ``smp_rst_n<n>``, and after a load of
``AIR<n>`` or two misplaced strobes in a row (with no strobe in the window
between them; a replacement by the timer does not break the run), the timer is
unaligned (bit 1 of ``CH_STATUS<n>`` is 0), and the next strobe realigns it and
advances A wherever it falls. Once lane n is
out of reset, an unaligned timer never replaces a strobe. It stops at P + 64
and waits for the strobe. While lane n is in reset, the timer goes on
advancing A at each period. A timer that is waiting at P + 64 when lane n
enters reset advances A at once, and then at each period. Software should
reload ``AIR<n>`` after a realignment, because the count of strobes lost in
between is not known.

6 Test ports
============

The test ports are on the west edge, except ``scan_clk``, which enters at the
north middle beside ``core_clk``.

================  ====  =====  ==================================================
Signal            Dir   Width  Meaning
================  ====  =====  ==================================================
``test_mode``     in    1      1 selects scan_clk for every clock tree and holds
                               every reset synchronizer released
``scan_en``       in    1      1 shifts the scan chains
``scan_in``       in    28     chain inputs
``scan_out``      out   28     chain outputs, 0 while ``test_mode`` is 0
================  ====  =====  ==================================================

Chains 0 and 1 are the top's core_clk chains, chain 2 its fh_clk chain,
chain 3 its cfg_clk chain and chain 4 + n the two flops of lane n's reset
pipeline on smp_clk<n>. Chains 8 + 5n to 11 + 5n are the core_clk chains of
channel n and chain 12 + 5n its smp_clk chain. A scan flop has only an
inverting output, so a chain inverts between consecutive flops; the number of
flops in each chain is given with the netlist.

7 Concurrent events
===================

Where two events can meet on one resource in one cycle, the outcome is the one
below.

========================================  ==================================================
Events                                    Outcome
========================================  ==================================================
load of ``AIR<n>`` and a strobe           the load is applied after the strobe, so A
                                            takes the loaded value
load of ``AIR<n>`` and a section header   a header that reaches the channel in the cycle
                                          the load takes effect is dropped and counted in
                                          ``SEC_DROP<n>``
PRB beat and the cut of its buffer        a beat that reaches the channel in the cut
                                          cycle or later is dropped
section header and the cut of its buffer  a header that reaches the channel up to
                                          two cycles before the cut is admitted
two sections writing one PRB              the one admitted later wins
section for A+2 and rule 1 in one cycle   rule 1 takes the FREE buffer first
twiddle write and a running transform     the transform uses the old or new entry (free)
table write and a section header          the header sees the old or new entry (free)
register write and a message header       the header sees the old or new value of ``CTRL``
                                          and ``EAXC<n>`` (free)
counter read and its increment            the value before or after (free)
``cfg_rst_n`` during an access            the access completes or not (free)
========================================  ==================================================

8 Port timing
=============

Input and output delays are counted from the mean clock arrival at the
registers of the port's clock, each port is driven by a ``BUFx4_ASAP7_75t_R``
and loaded with 5 fF, and the budgets below hold at the slow and the fast
corner.

=====================  ============  ============  ==================================
Ports                  Clock         Mode          Budget, input and output
=====================  ============  ============  ==================================
``fh_t*``              fh_clk        func          1,150 ps
``cfg_*`` data         cfg_clk       func          2,500 ps
``dfe<n>_*``           smp_clk<n>    func          3,250 ps
other data ports       their clock   func          30% of the clock's period
every data port        scan_clk      scan_shift    3,000 ps
=====================  ============  ============  ==================================

The reset ports and ``test_mode`` are asynchronous to every clock.
