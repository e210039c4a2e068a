..
   ===========================================================================
   channel_place.rst
   Channel partition placed with its full RTL
   ===========================================================================

Channel partition placed with its full RTL
==========================================

``bw_channel`` was taken from synthesis through detailed placement with the
RTL of the five partition units (snapshot in ``build/bw_channel/rtl_snapshot``,
``BUTTERFLIES`` at 2), scan flops swapped in after floorplan, both corners
loaded and 3 threads. The run took 29 min 42 s. Timing is at SS with
estimated parasitics, ideal clocks, 5% derates and the 25 ps setup
uncertainty.

Results
-------

The placed partition against its targets:

================================  ==========================  ==============
Figure                            Value                       Target
================================  ==========================  ==============
Die                               207.41 x 69.12 um, 3.001:1  3:1
Starting utilization              61.7%                       62%
Utilization after placement       61.5%
Cells (no taps), area             61,805, 8,456 um2
Scan flops (SDFH), plain DFFHQ    8,285, 0
LVT, RVT, SLVT                    27.7%, 50.4%, 22.0%         SLVT at most 32%
core_clk setup WNS                -307.8 ps                   at least -44 ps
core_clk setup TNS                -291,104 ps
Violating endpoints               1,620
Worst register-to-register slack  +13.7 ps
Macro read pins, worst slack      +181.0 ps (``buf*_rd``)
Macro write pins, worst slack     +454.9 ps (``buf*_wd``)
Hold WNS at FF (before the tree)  +0.4 ps
================================  ==========================  ==============

``scripts/check_floorplan.tcl`` passed on ``3_place`` with 0 failures, and
``signoff run signoff/bw_channel.toml --early`` on the same database gave
SIGNOFF PARTIAL (lock, placement, exceptions, constrained and sdc passed;
36,758 timed endpoints, 126 under the crossing bounds).

Misses and their RTL causes
---------------------------

Every violating endpoint starts at one of three input pins that the
partition uses without a register at its edge. Internal paths and the macro
paths meet timing.

===============  ==========  =========  ======================================  ======
Start point      Endpoints   WNS (ps)   Worst end point                         Levels
===============  ==========  =========  ======================================  ======
``reg_gain``     111         -307.8     ``u_output/prod_hh[0][14]``             18
``core_rst_n``   1,503       -269.0     ``u_buffer_ctrl/written_map[364]``      16
``reg_shift``    6           -113.2     ``u_output/shift_amount[1]``            11
===============  ==========  =========  ======================================  ======

* ``reg_gain`` feeds the first partial-product stage of the output gain
  multiplier in ``bw_output`` directly (AND, five XOR/XNOR levels, then the
  compressor tree into ``prod_hh``). The pin's budget leaves 344 ps after the
  top's share, and the multiplier stage alone takes 577 ps.
* ``core_rst_n`` is combined with the lane reset flags in ``bw_sample_fifo``
  (AND2, AND4) and then runs through the buffer-rotation logic of
  ``bw_buffer_ctrl`` into the written-map clears, with four repair buffers
  for a fan-out of over a thousand flops.
* ``reg_shift`` goes through the shift-amount arithmetic of ``bw_output``
  (11 levels) into ``shift_amount``.

The fix belongs in the RTL: register ``reg_gain``, ``reg_shift`` and
``core_rst_n`` at the partition's edge (one flop each, as the fill inputs
are) before any logic. ``reg_gain`` and ``reg_shift`` are quasi-static, so
one cycle of latency changes nothing that the interface specification
states. ``core_rst_n`` then reaches its domain one cycle later, which the
131 ns minimum reset length covers. No timing exception was added for them.
Neither the clock tree, hold repair nor scan stitching has been run.
