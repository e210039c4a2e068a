..
   ===========================================================================
   integration.rst
   Integration notes for placing bw_top in the chip
   ===========================================================================

==============================
Basswood-FHD integration notes
==============================

Basswood-FHD (``bw_top``) is the downlink fronthaul decompressor and IFFT for
four antennas of one 100 MHz, 30 kHz carrier. It takes O-RAN 7.2x U-plane
messages from the fronthaul MAC on a 128-bit AXI4-Stream, and delivers
122.88 MS/s samples to four DFE lanes. The chip carries eight instances. Every
port and register is specified in the interface specification. These notes
give what the chip must provide around each instance.

1 Clocks
========

The block has the clock ports below. All functional clocks are mutually
asynchronous and need no phase relation to each other.

==============  ============  ===========  ====================================
Port            Frequency     Period       Source
==============  ============  ===========  ====================================
``core_clk``    1,125 MHz     0.8889 ns    SoC PLL
``fh_clk``      390.625 MHz   2.560 ns     fronthaul MAC
``smp_clk<n>``  122.88 MHz    8.138 ns     DFE lane n (n = 0 to 3)
``cfg_clk``     200 MHz       5.000 ns     control fabric
``scan_clk``    100 MHz       10.00 ns     scan controller, shift only
==============  ============  ===========  ====================================

With ``test_mode`` at 1 every functional clock is replaced by ``scan_clk``
inside the block. In functional operation ``test_mode`` and ``scan_en`` must be
tied to 0, and ``scan_out`` is then 0.

2 Resets
========

Each clock domain has an active-low reset. A reset is asserted asynchronously
and released synchronously inside the block, so the chip's reset controller
needs no relation to the block's clocks. Each reset must be held low for at
least the time below. Every figure equals 16 cycles of the slowest clock in the
two-clock structures that the domain takes part in, which covers the reset
synchronizer, its two retiming flops and the synchronizers on the far side.

==================  ==============  ==========================================
Reset               Minimum low     Slowest clock it must reach
==================  ==============  ==========================================
``core_rst_n``      131 ns          ``smp_clk<n>``, through the sample FIFOs
``fh_rst_n``        41 ns           ``fh_clk``
``cfg_rst_n``       80 ns           ``cfg_clk``
``smp_rst_n<n>``    131 ns          ``smp_clk<n>``
==================  ==============  ==========================================

The resets can be applied alone or together and in any order. After a release
the logic behind the reset leaves reset within 4 cycles of its own clock, and a
two-clock structure resumes within a further 4 cycles of each of its clocks.
The effect of each reset on the other domains is given in the interface
specification, section 1.2. Note that ``core_rst_n`` returns every register to
its reset value except the twiddle table, so the block must be configured
again after it (section 6).

3 Ports and timing budgets
==========================

Each interface is timed on its own clock with the input and output delays
below. The delays are counted from the mean clock arrival at the block's
registers. The budgets assume that each input is driven by a
``BUFx4_ASAP7_75t_R`` and that each output drives 5 fF.

===============  ==========================================  ==============  ========
Interface        Ports                                       Clock           Budget
===============  ==========================================  ==============  ========
fronthaul        ``fh_tdata``, ``fh_tkeep``, ``fh_tlast``,   ``fh_clk``      1,150 ps
                 ``fh_tvalid``, ``fh_tready``
register port    ``cfg_req``, ``cfg_write``, ``cfg_addr``,   ``cfg_clk``     2,500 ps
                 ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
DFE lane n       ``dfe<n>_strobe``, ``dfe<n>_valid``,        ``smp_clk<n>``  3,250 ps
                 ``dfe<n>_iq``
test             ``scan_en``, ``scan_in``, ``scan_out``      ``scan_clk``    3,000 ps
===============  ==========================================  ==============  ========

The fronthaul pins are on the north edge, the register and test pins on the
west edge and each DFE lane on the south edge beneath its channel.
``core_clk`` and ``scan_clk`` enter side by side at the north middle. In
functional mode the scan inputs are given 30% of their flop's clock period.

4 Fronthaul back-pressure
=========================

The MAC must honour ``fh_tready``. The core side drains narrow
modulation-compressed PRBs slower than line rate (interface specification,
section 2.4), so the MAC must be able to hold a burst off for 1.22 us in all.
A single low stretch of ``fh_tready`` outside reset lasts at most 200 ns. For
a burst of four 273-PRB messages at 2-bit modulation compression, about 2.8 us
of the burst waits in the MAC's own buffer. ``fh_tready`` is also low during
``fh_rst_n`` and ``core_rst_n`` and until both sides of the ingress FIFO are
out of reset.

Each packet must carry exactly one eCPRI message, and every beat but the last
must have all 16 bytes valid. Bytes after the end of the message are padding.
A beat that breaks the second rule ends its message there. The PRBs completed
before it are kept, and the message counts in ``MSG_DROP_FORMAT`` (interface
specification, section 2.1).

5 Register port
===============

The register port is a four-phase request and acknowledge handshake on
``cfg_clk`` (interface specification, section 3.1). The master holds
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` from the rise of ``cfg_req``
until it sees ``cfg_ack``, and starts the next access only once ``cfg_ack`` is
0 again. An access completes within 40 ``cfg_clk`` cycles, except a twiddle
access, which waits until the twiddle macro of every channel is free. That
wait is at most 2,200 ``core_clk`` cycles (2.0 us) while transforms run.

A ``cfg_rst_n`` in mid-access may or may not let the access take effect, so
software repeats it after the reset. A request that is pending during
``core_rst_n`` waits and completes after the reset. ``cfg_ack`` is never
raised while either side of the port is in reset.

6 Programming sequence
======================

After power-up the block is configured in the order below.

1. ``TWIDDLE0`` to ``TWIDDLE511``. The table is held in macros that no reset
   writes, so it is loaded once. No transform runs before the first load of
   ``AIR<n>``, so the macros are free and every write completes quickly.
2. ``GAIN``, the output gain and shift.
3. ``EAXC0`` to ``EAXC3``, the eAxC ID of each channel.
4. ``MC_KEY<e>`` and ``MC_SCALE<e>`` for every section that uses modulation
   compression. A section header parsed while its entry is written can see
   the old or the new entry, so the table is loaded before any channel is
   enabled.
5. ``CTRL``, the channel enables. Messages for an enabled channel are accepted
   from here on.
6. ``AIR<n>`` for each enabled channel, before the first strobe of its lane.
   Until this load the channel admits no section, ignores its strobes and
   holds ``dfe<n>_valid`` at 0.

After ``core_rst_n`` steps 2 to 6 are repeated. ``AIR<n>`` is also reloaded
whenever the symbol timer has realigned (bit 1 of ``CH_STATUS<n>``), because
the number of strobes lost in between is not known.
