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

A unit owns a buffer according to its state: the fill port in FILL, the engine
in TRANSFORM, the output in OUTPUT. Each unit drives four bank requests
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
least one cycle after ``fill_sop``, beats of one PRB come on three consecutive
cycles, and PRBs start at least four cycles apart. ``fill_eop`` comes with the
last beat of a section, or alone for a section that ends without a beat.
``fill_word`` is the word that holds samples 0 and 1 of the beat in its
positions 2 and 3; samples 2 and 3 go to positions 0 and 1 of the next word.

A PRB covers the words w0 to w0+3, where w0 and w0+3 are shared with the
neighbouring PRBs. The fill port writes w0+1 and w0+2 whole and merges its half
into w0 and w0+3 by a read, a merge and a write. A pending write to a word is
forwarded to a later read of the same word that is already in the pipeline, so
the pipeline never stalls. Every write that the fill port accepts for a buffer
is performed within ``FILL_DRAIN`` - 2 cycles of that buffer's cut, and the
engine starts ``FILL_DRAIN`` cycles after the cut. The fill port keeps the peak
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
* Flush. The core side stops writing and raises ``flush_req``. The lane side
  discards every entry while it sees the request, raises ``flush_ack`` once the
  FIFO has been empty for three cycles, and lowers it after the request falls.
  The core side resumes once it sees ``flush_ack`` low again.

The core side keeps the symbol P that it is writing and its sample index.

* P's first sample is written only while A is before P. When A reaches P first,
  P is late: its buffer is freed and P moves on.
* A written symbol that A has passed is abandoned and its buffer freed.
* When the timer replaces a strobe, the symbol that it starts is abandoned and
  the FIFO is flushed.
* A restart (load of A, ``core_rst_n``) or a lane reset abandons P, and the
  core side starts again with A+1 once the lane is out of reset.
* P's buffer is freed when its last sample has been written or skipped.

The strobe is crossed to core_clk as a toggle. The core side's copy of the
toggle is reloaded from the synchronized toggle during either reset and for
three cycles after it, so a reset never makes a strobe.
