..
   ===========================================================================
   plan.rst
   Basswood-FHD specification: units, floorplan and clocking
   ===========================================================================

=====================================
Basswood-FHD design specification
=====================================

Basswood-FHD is the downlink fronthaul decompressor and IFFT of a 32T32R O-RAN
radio unit, built in ASAP7 at 1.125 GHz as one top level (``bw_top``) and four
copies of one hardened channel partition (``bw_channel``). What is seen at the
ports and in the registers is specified in the interface specification. This
document gives the units, their internal protocols, the floorplan, the clock
plan and the budgets.

1 Levels and units
==================

The first synthesis of both levels (run ``synthesis_cell_counts``) gave the
sizes below. The partition is 2.4 times the estimate of 26,000 cells. Most of
the excess is flops that the timing needs: 1,656 output flops on the macro
pins, 416 capture flops, 819 bits of written maps and 528 sample FIFO bits
beside the engine's 2,273. ``BUTTERFLIES`` is kept at 2, although 1 would come
nearer 26,000 cells (the engine alone shrinks from about 18,800 to 13,300
cells), because at 1 a transform takes up to 25,080 cycles, over the 12,800
that the symbol budget of section 3 and the specification's goal allow.

==========  ==========  ==========  =====  ======  ============
Level       Cells       Area (um2)  Flops  SLVT    Estimate
==========  ==========  ==========  =====  ======  ============
bw_channel  62,114      7,871       8,285  28.2%   26,000
bw_top      35,866      4,385       5,198  13.8%   16,000
==========  ==========  ==========  =====  ======  ============

The design has two levels. All 58 SRAM macros are instances of the top, so the
partition holds standard cells only.

=========================  =========  ============================================
Unit                       Level      Function
=========================  =========  ============================================
``bw_ingress_fifo``        top        two-clock FIFO, fh_clk to core_clk, in two
                                      ``fakeregfile_64x64``
``bw_section_parser``      top        eCPRI and O-RAN headers, eAxC match
``bw_unpacker``            top        BFP, uncompressed and modulation-compressed
                                      PRBs to 16-bit I and Q
``bw_reorder``             top        PRB to bin mapping, one fill bus per channel
``bw_regs``                top        register port, register file, counters
``bw_buffer_ctrl``         partition  buffer rotation, air symbol, symbol timer,
                                      admission
``bw_fill_port``           partition  PRB writes with read-modify-write of edge
                                      words
``bw_fft_engine``          partition  IFFT over four banks, twiddle table
``bw_output``              partition  cyclic prefix, read-out, output scaling
``bw_sample_fifo``         partition  16-entry FIFO to smp_clk and lane timing
=========================  =========  ============================================

2 Partition internal protocols
==============================

2.1 Bank access
---------------

Each buffer is four banks of ``fakeram_256x128``. Word w (0 to 1,023) holds bins
4w to 4w+3, sample m in bits 32m+31 to 32m with I in the upper half, and is
stored in bank {parity(w), w[1]} at address w[9:2], where parity(w) is the XOR
of all ten bits of w. The two words of a butterfly pair differ in one address
bit and so lie in different banks. Two consecutive words also lie in
different banks.

A unit owns a buffer according to its state: the fill port in FILL and in
TRANSFORM until the engine starts (the drain), the engine in TRANSFORM after
that, and the output in READY and OUTPUT. The fill port names a buffer for each
bank request, because consecutive sections can go to different buffers at the
minimum PRB spacing. Each unit drives four bank requests
(address, chip enable, write enable, write data) for the buffer it names.
``bw_channel`` registers the request of the owner of each buffer into the
partition's output flops, so a request made in cycle t reaches the macro pins
in cycle t+1 and is performed at the edge that ends cycle t+1. Read data is
taken through the buffer and bank select into a capture register at the next
edge, so the unit sees the data of a read requested in cycle t in cycle t+3.
The engine names two banks per read and gets both words, the fill port one
bank and gets its word, and the output one bank and one sample and gets that
sample.

2.2 Section admission and the fill pipeline
-------------------------------------------

``bw_channel`` registers every fill input. ``bw_buffer_ctrl`` answers a section
header with an admission result (accept and buffer, or drop) two cycles after
``fill_sop`` is at the partition pin. The first PRB beat of a section comes at
least two cycles after ``fill_sop``, beats of one PRB come on three consecutive
cycles, and PRBs of one section start at least four cycles apart, so the first
PRB of a section starts at least five cycles after the previous PRB. The fill
pipeline model found a bank conflict with four: a PRB whose two edge words lie
in one bank, followed at once by a new section that starts at the same PRB. ``fill_eop`` comes with the
last beat of a section, or alone for a section that ends without a beat.
``fill_word`` is the word that holds samples 0 and 1 of the beat in its
positions 2 and 3; samples 2 and 3 go to positions 0 and 1 of the next word.

A PRB covers the words w0 to w0+3, where w0 and w0+3 are shared with the
neighbouring PRBs. The fill port writes w0+1 and w0+2 whole and merges its half
into w0 and w0+3 by a read, a merge and a write. A pending write to a word is
forwarded to a later read of the same word that is already in the pipeline, so
the pipeline never stalls. The edge words are read in the cycles of beats 1 and
2, the whole words are written in the cycle after beat 2, and each merged word
is written when its read data returns. When the next PRB's first edge read
meets the previous PRB's last edge write in one bank, the read is dropped and
the write data forwarded if it is the same word of the same buffer, the next
PRB reads its two edges in the other order if it is another word, and if both
of its edges lie in that bank the write waits two cycles and goes out with the
next PRB's whole-word writes, which use the other two banks. The last accepted
write is performed by cut + 6 cycles, and the peak is final by cut + 5. Every write that the fill port accepts for a buffer
is performed within ``FILL_DRAIN`` - 2 cycles of that buffer's cut, and the
engine starts ``FILL_DRAIN`` cycles after the cut. The cut of a buffer ends the
section open for it, and a buffer entering FILL drops the writes still pending
for it. The fill port keeps the peak
magnitude of the samples written into each buffer, cleared when the buffer
enters FILL, and reports each PRB it completes so that ``bw_buffer_ctrl`` sets
its bit in the buffer's written map.

2.3 Transform
-------------

The engine alternates read and write cycles in every bank. With ``BUTTERFLIES``
at 2 a read cycle fetches one pair of words (eight samples, four butterflies)
every second cycle, so a pass is 1,024 cycles and the pipeline drains for at
most 42 cycles between passes. In pass 0 the engine reads the written map and
zeroes the samples of unwritten PRBs and of the guard bins. The twiddle table
is held as even exponents in ``twd0`` and odd ones in ``twd1``. Register
accesses to the table wait for a cycle in which the macro is not read by the
transform.

2.4 Lane
--------

Each sample FIFO entry holds a sample and a flag that marks the first sample of
a symbol. The core side (``bw_output``) writes the samples of one symbol after
another as long as the FIFO has room, and the lane side (``bw_sample_fifo``)
runs the windows of the interface specification.

* Window start. A strobe starts a window 8 edges later, of 4,448 samples if the
  level ``next_long`` was 1 at the strobe and of 4,384 otherwise. ``next_long``
  is 1 when the symbol after the air symbol is symbol 0 of a slot. It changes
  only within a few cycles after each change of the air symbol, so it is
  crossed as a quasi-static level.
* First cycle. If the FIFO head is a first sample it is sent. Otherwise the
  window is a missing symbol and carries zeros.
* Later cycles. A head that is not a first sample is sent. An empty FIFO or a
  first sample at the head gives a zero and one skip. Each skip reaches the
  core side as one pulse, through a Gray-coded count, and makes the core side
  step over one sample without writing it.
* Outside a window, and in a missing symbol, the lane side discards every head
  entry that is not a first sample.
* Missing report. Each window that starts without sending a first sample,
  during a flush too, flips a toggle that reaches the core side as one
  ``window_missed`` pulse, about 71 core_clk cycles after A advanced on the
  window's strobe.
* Flush. The core side stops writing and raises ``flush_req``. The lane side
  discards every entry while it sees the request, raises ``flush_ack`` once the
  FIFO has been empty for three cycles, and lowers it after the request falls.
  The core side resumes once it sees ``flush_ack`` low again.

The core side keeps the symbol P that it is writing and its sample index.

* P's first sample is written only while A is before P. When A reaches P first,
  P is late and moves on, and a sweep frees its buffer once it is READY.
* A written symbol that A has passed is abandoned and its buffer freed.
* A ``window_missed`` pulse abandons P when P is A and its first sample has
  been written, because that sample can no longer open a window. Its buffer
  is freed and the FIFO is flushed before P moves on to A+1. A pulse in any
  other case is ignored, so a late P that was never started is counted only
  by the sweep.
* When the timer replaces a strobe, the symbol that it starts is abandoned and
  the FIFO is flushed.
* A restart (load of A, ``core_rst_n``) or a lane reset abandons P, and the
  core side starts again with A+1 once the lane is out of reset.
* P's buffer is freed when its last sample has been written or skipped.
* A first sample and a flush wait 127 core_clk cycles after A advances, so
  that the lane's window for A has started, and its ``window_missed`` pulse
  has arrived, before the next symbol's first sample can reach the FIFO head.
  Without the wait a missing window can carry the wrong symbol, or abandon the
  next one.
* When A passes a symbol whose first sample was written, the FIFO is flushed
  too, after the same wait, so that its first entry is never sent in a later
  window.
* ``fifo_room`` is registered and means that at least two entries are free, so
  the core side fills the FIFO to 15 entries and sometimes 16.
* ``count_sym_abandoned`` pulses once for each abandon of a started P (A
  passed it, a missing window, a replaced strobe, a lane reset or a restart)
  and once for each late READY buffer that the sweep frees.

The strobe and the missing report are crossed to core_clk as toggles. The core
side's copy of each toggle is reloaded from the synchronized toggle during
either reset and for three cycles after it, so a reset never makes a strobe or
a report.

3 Cycle budget
==============

The rotation of section 4 of the interface specification leaves each buffer
the times below, in core_clk cycles of a short symbol (P = 40,137) measured
from the strobe of its symbol S. The long symbol (P = 40,723) only lengthens
the FILL phase.

=============================================  ============  ======================
Event                                          Cycle         Note
=============================================  ============  ======================
cut of S                                       -13,000       P - 13,000 in S-1
transform start                                -12,984       cut + ``FILL_DRAIN``
transform end, at most                         -192          12 x (1,024 + 42)
last sample of S-1 written to the FIFO         about -73     16 entries, 8-edge delay
first sample of S written                      about -64     must precede the strobe
strobe of S                                    0
=============================================  ============  ======================

The transform therefore ends at least 119 cycles before the first sample of
its symbol is needed. At one butterfly per cycle a transform would take up to
25,080 cycles and the cut would have to move 12,300 cycles earlier, which
would leave FILL only 14,800 cycles of a symbol for the on-time sections.

4 Floorplan
===========

4.1 Partition
-------------

The partition is a 3:1 rectangle lying east-west, sized for 62% starting
utilization of its standard-cell area with scan flops. The first synthesis
gave 8,475 um2 with every flop counted at its scan flop's area, so the
partition is 207.41 x 69.12 um at 61.7% (run ``synthesis_cell_counts``). Its north and south long
edges face its own macros. The pins of each face-to-face macro pair are spread
on M3 and M5 over the pair's whole 41.4-um width, because a pair brings 532
signals and its 8-um pin channel holds only 222 M3 and 166 M5 tracks. The
``fill_`` and ``reg_`` pins lie on the north edge beneath the twiddle column,
the ``dfe_`` pins on the south edge, and the clock pins at the middle of the
north edge. The partition routes to M6.

4.2 Top
-------

The macro sizes fix the tiers. A ``fakeram_256x128`` is 16.72 x 84 um and a
``fakeram7_256x32`` 8.36 x 42 um.

=====================  ============================================  =========
Object                 Make-up                                       Width
=====================  ============================================  =========
face-to-face pair      2 x 16.72 um + 8-um pin channel               41.4 um
north tier             3 pairs, twiddle column of 2 stacked macros   about 140 um
south tier             3 pairs                                       about 130 um
partition              3:1, 62% utilization                          207.41 um
channel slice pitch    partition + 6-um channel                      213.4 um
=====================  ============================================  =========

The partitions form one row across the middle of the die, and each tier is
centred on its partition, which is wider than the tier. The die is 870.05 x
318.60 um: a south margin for the DFE lane pins, the south tier (84 um), a
6.48 um gap, the partition row (69.12 um), an 8.64 um gap, the north tier
(84 um) and a 54 um north strip for the top's logic. Each pair's bank
signals turn in the gap below or above it towards their partition pins,
since over the macros only M6 runs east-west; at 2.16 um both gaps
overflowed in global route (run ``top_route``). The ingress FIFO macros
and the parser sit under the fronthaul pins at the north middle, the two
macros back to back with their pins facing out and half-way up the strip,
so that rows lie above and below them; at 36 um, with the macros at its
north edge, the strip was too crowded to route (run ``top_strip``). The
register block's crossing sits at the west end, and the fill-bus registers
of each channel above that channel. The top routes to M7 and crosses the
macros on M5 to M7. Global routing gives the partition row no capacity, so
each net that crosses the row runs through a repeater in the channel or
margin nearest its driver, half-way up the row.

5 Clock plan
============

5.1 Read-path budget
--------------------

The read path from a buffer macro to the first partition register is the
critical one, and it must pass through wire and at most six gates, the buffer
select included. Each macro clock pin is therefore planned 40 ps ahead of the
mean arrival at its partition's registers at SS.

===========================================  ========
Item                                         ps
===========================================  ========
period                                       888.9
setup uncertainty                            -25
macro clock to output, 218 ps with 10%       -240
capture flop setup                           about -25
macro clock ahead of partition registers     +40
left for wire, six gates and 5% OCV          about 639
===========================================  ========

The write path into a macro needs 55 ps of hold (the view's 50 ps with the 10%
derate of a typical-only view). At FF the lead is about 22 ps, so the hold
need is about 55 + 8 - 17 ps plus about 15 ps of OCV against a clock-to-output
of about 40 ps. One or two delay cells per macro input pin are budgeted, within
4% of the partition's standard-cell area.

The lead scales so only where the branch's delay is in its buffers. The south
tiers' branches reach their macros through a channel beside the partition and
across the gap beneath it, and that wire's delay is the same at FF as at SS.
On the global route of placement G (run ``top_strip``) the macros therefore
came after the partition's registers at FF, not ahead, and 3,115 endpoints,
most of them macro input pins, missed hold by up to 72.6 ps. The flow gives
each such endpoint a chain of delay buffers sized from its slack on that route
(``flow/bw_top/hold_bulk.tcl``): 8,369 buffers in that run.

5.2 Arrival windows
-------------------

The windows below are relative to the partition's mean register arrival. FF
figures scale the SS ones by the cell-delay ratio of about 0.55.

======================  ================  ===============
Sinks                   SS                FF
======================  ================  ===============
macro clock pins        -48 to -32 ps     -27 to -17 ps
top registers           -25 to +5 ps      -14 to +3 ps
partition registers     -30 to +30 ps     -17 to +17 ps
partition means         within 10 ps      within 6 ps
======================  ================  ===============

The top's own spread is then at most 53 ps and the spread across levels at
most 83 ps, against limits of 80 and 100 ps.

5.3 Trees
---------

Each level's trees are built by the tool's tree builder with BUFx12 buffers
on an M5 clock-wire estimate, because the platform's default estimate of 51
ohm/um (M5 has 19) makes the builder add levels. In the partition the
builder puts the engine's clock gate on a short branch of its own and builds
the 2,006 gated flops below it as a separate tree.

At the top, each partition's clock pin is a macro sink whose insertion is the
``max_clock_tree_path`` of its timing view, so the builder balances the
partition pins against the top's registers by the partition's own insertion.
The SRAM clock pins are taken off before the tree is built and hung
afterwards on the register tree of their own clock, one level above the
leaves and on the net nearest each macro, so that they lead the registers by
about one leaf buffer's delay. The lead that this gives is measured by
``scripts/clock_skew.tcl`` against the plan's 40 ps. The specification limits
the insertion at every core_clk sink, partition registers included, to 595
ps. The plan's aim of about 320 ps is not a limit.

``scan_clk`` enters at the north middle beside ``core_clk``. It is balanced at
the sinks, not at the test multiplexers. After the top's tree is built, the
core multiplexer is fed directly, and the scan input of every other
multiplexer is delayed by a chain of buffers (``flow/bw_top/scan_legs.tcl``)
by the difference between the core_clk registers' mean arrival and that
domain's, at SS. ``smp_clk<n>`` enters beneath partition n and its insertion
into the partition must stay within 595 ps.

6 Power grid
============

Rails are on M1 and M2. The partition has straps on M5 and M6, and its supply
pins are its M6 straps. The top has M5 and M6 straps over its logic, macro
grids that reach the macros' M4 pins from M5, M7 straps over everything, and an
M8 and M9 mesh, fed at bump sites at a 50-um pitch for each rail. Each bump is
given to the IR analysis as points along the M9 straps under its 16-um pad.
The 3% static drop limit is shared as 2.0% at the top (12.6 mV of 0.63 V) and
1.0% in the partition (6.3 mV), because the drops add. The macro power for the
analysis is 3.0 mW per ``fakeram_256x128``, 1.2 mW per ``fakeram7_256x32`` and
1.5 mW per ``fakeregfile_64x64``, 156.6 mW in all.

7 Scan
======

Every flop but the reset synchronizers' is replaced by a scan flop (SDFH) after
the floorplan, and chains are stitched by location after global placement. A
chain never leaves its level or its clock domain, so no lockup latches are
needed. Each partition has four chains on core_clk and one on smp_clk, since its
about 7,700 core_clk flops exceed three chains of 2,500. The top
has two chains on core_clk, one on fh_clk, one on cfg_clk and one on each
smp_clk<n> for the two flops of that lane's reset pipeline, and brings each
partition chain to its own pins. No chain is longer than 2,500 flops, and no
chain ends on a synchronizer's first stage. Chains are ordered by clock-tree
leaf, so that consecutive flops share a leaf buffer.

8 Partition port budgets
========================

The port delays of ``bw_channel`` are the top's share of each path that
crosses the partition edge. They count from the mean clock arrival at the
partition's registers, as the top's budgets do, and are set in the
partition's SDC for both modes. The top's own ports keep the specification's
budgets (1,150 ps on ``fh_*``, 3,250 ps on ``dfe*``, 2,500 ps on ``cfg_*``,
30% of the clock period elsewhere, 3,000 ps in scan shift).

8.1 Register-to-register pins
-----------------------------

The ``fill_*`` and ``reg_*`` pins, ``core_rst_n`` and the register outputs
``reg_ack`` and ``reg_rdata`` are registered at the top (``bw_reorder``,
``bw_regs`` and the reset pipeline in the north strip) and again inside the
partition, within one ``core_clk`` period. The top's share covers its
clock-to-output, about 170 um of repeated wire across the north macro tier,
and the spread between the top's register window (-25 to +5 ps) and the
partition's (-30 to +30 ps). It is set to 60% of the period less the setup
uncertainty, which leaves the partition 344 ps for its input buffer, wire
and setup.

The same rule gives ``smp_rst_n`` 60% of the ``smp_clk`` period less its
uncertainty.

8.2 Macro pins
--------------

The ``buf*`` and ``twd*`` pins connect to the macros of the partition's own
tiers through wire and repair buffers only. The macro clock pins are planned
40 ps ahead of the partition's mean register arrival at SS (17 ps at FF,
after the 5 ps tolerance). The read path starts at the macro's clock pin and
ends at the first partition register. The write path starts at a partition
output flop and ends at the macro pin, where the early macro clock shortens
setup and helps hold. The budgets are built up as follows.

=============================================  ======  =======  =========
Item (ps)                                      Read    Write    Write hold
=============================================  ======  =======  =========
Macro clock relative to partition registers    -40     +40      -17
Macro clock to output, 218 ps with 10% derate  +240
Macro setup or hold, 50 ps with 10% derate             +55      +55
Top wire from macro pin to partition pin       +80     +80
Port delay in the partition SDC                280     175      -38
=============================================  ======  =======  =========

The write path's hold figure is the SDC's ``-min`` output delay. The read
path leaves the partition 584 ps less the capture flop's setup for wire and
at most six gates, the buffer select included.

8.3 Lane pins
-------------

The ``dfe_*`` pins drive the top's lane ports directly beneath the partition
through a port buffer. The partition's budget is the top's 3,250 ps plus
50 ps for that buffer and wire.

8.4 Test pins
-------------

In functional mode ``test_mode`` and ``scan_en`` are held at 0, and the scan
pins get 30% of the period of their chain's clock (``scan_in[4]`` and
``scan_out[4]`` are on ``smp_clk``, the rest on ``core_clk``). In scan shift
every pin is at 3,000 ps on ``scan_clk``.

8.5 Summary
-----------

The budgets below are in the partition SDC and in its sign-off
configuration. Every ``-min`` delay is 0 except on the macro write pins.

=====================================================  ========  ======  =========
Pins                                                   Clock     Max     Min
=====================================================  ========  ======  =========
``fill_*``, ``reg_*`` inputs, ``core_rst_n``           core_clk  520     0
``reg_ack``, ``reg_rdata``                             core_clk  520     0
``buf*_rd``, ``twd*_rd``                               core_clk  280     0
``buf*``, ``twd*`` address, enables and write data     core_clk  175     -38
``dfe_strobe``, ``dfe_valid``, ``dfe_iq``              smp_clk   3,300   0
``smp_rst_n``                                          smp_clk   4,740   0
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  chain's   30%     0
All pins in scan shift                                 scan_clk  3,000   0
=====================================================  ========  ======  =========

Crossings between ``core_clk`` and ``smp_clk`` inside the partition are
bounded to one ``core_clk`` period (888.9 ps) with no hold check. They are
the Gray pointers, the Gray skip count, the strobe toggle, the flush
handshake, the quasi-static lane levels and the reset flags, each into a
two-flop synchronizer, and the FIFO entries, which are read only behind the
synchronized write pointer.
