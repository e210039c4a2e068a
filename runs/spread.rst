..
   ===========================================================================
   spread.rst
   The top built by make with the ingress FIFO's cells spread
   ===========================================================================

Run spread
==========

The top was built by ``make -o channel-abstract top-final`` (flow of commit
d48704d, 12 threads) from synthesis, against the partition of run
``rebuild`` (``runs/rebuild.rst``: the seventh pass, repeated by ``make``).
Two settings differ from run ``rebuild``'s top:

* ``flow/bw_top/fence_spread.tcl``, called from the hook after global
  placement, moves the cells that the fenced global placement leaves over
  the two ingress FIFO macros into the 2 um bins around them, up to 50%
  of each bin's free area (``BW_FENCE_SPREAD_DENSITY``).
* ``clock_sinks.tcl`` buffers a top register clock pin over 50 ps of slew
  at SS on the global route (``BW_SINK_SLEW_PS``, 75 before).

Global placement up to the hook is run ``rebuild``'s.

Placement
---------

The spread moved 1,635 cells off ``u_ingress_ram0`` and
``u_ingress_ram1``, at most 21.5 um. Cell area in 4 um bins beside the
macros, read from the databases by a probe script outside the
repository:

=====================================  ================  ==================
4 um bins at y 284 to 304 um, after    run ``rebuild``   run ``spread``
detailed placement
=====================================  ================  ==================
west of ``u_ingress_ram0`` (x 420 to   42 to 82%         31 to 56%
428 um)
east of ``u_ingress_ram1`` (x 448 to   47 to 95%         41 to 60%
456 um)
=====================================  ================  ==================

After the tree and its hold repair the bins beside the macros read at
most 66%; one bin north of them (x 432 um, y 312 um) reads 84%. The bins further out stand at about 30 to 45%.

Global route
------------

No overflow. ``clock_sinks.tcl`` buffered 36 register clock pins (52.2 to
68.8 ps at SS; 28 of them ``u_regs.hold_wdata``); ``hold_bulk.tcl``
chained 2,384 and then 186 endpoints (5,755 buffers in bulk, 5 endpoints
left for want of setup slack); ``shift_hold.tcl`` chained 893 endpoints
with 1,189 buffers and left 6 (worst -3.3 ps). After ``grt_repair.tcl``
the global route's estimate reads setup -123.0 ps (TNS -168.3 ps) and hold
+2.1 ps, against -127.4 ps in run ``rebuild``.

Detailed route
--------------

::

   23863 3749 2417 104 25 8 8 5 5 5 5 5

The router stopped after these twelve passes (of fifteen allowed) with 5
markers, all on M3 where nets meet the partitions' north-edge pins at
y 171.42 um: metal spacing and end-of-line spacing of
``ch3_buf1_1_wd[124]`` and of ``ch3_buf2_0_wd[95]`` against
``u_channel3`` (x 755.42 and 812.16 um), and metal spacing of
``net12940`` against ``u_channel1`` (x 335.81 um). None stands at the
ingress FIFO. Route about 60 minutes; from global placement to GDS about
2 h 20 min. The threshold-voltage ECO swapped 386 cells to SLVT.

Sign-off
--------

The whole ``signoff run signoff/bw_top.toml -j 8 --record`` (tree of
commit d48704d, 75 min) read SIGNOFF FAIL: 21 checks passed; drc, lvs,
clocks and record failed only because nothing failed under their pending
rows any more (those rows were then removed); routing, ir, slack,
electrical and levels were open under their rows.

* clocks: register clock-pin slew at most 41.073 ps at TT (60 allowed),
  at ``u_reorder.fill_valid[3]``; 0 of 5,515 pins over.
* lvs: 0 shorts and 0 of 66,050 nets open; its other items pass (the kit
  has no LVS deck: the GDS's metal and vias are traced to the cells' pins).
* drc: 258 rules on 564 of the die's 2,816 windows, 0 violations judged
  (309,590 markers in 19 rules that stock blocks break too are not
  judged).
* routing: the route's 5 markers.
* slack: func setup +0.08 ps at SS, +139.9 ps at TT, +199.6 ps at FF;
  func hold +24.7 ps at SS, +13.8 ps at TT, +5.8 ps at FF; scan-shift
  hold -10.0 ps at SS (6 of 25,463 endpoints, ``fh_tlast`` into
  ``u_ingress_fifo.drop_to_last``, TNS -40.2 ps), +11.9 ps at TT and
  +5.8 ps at FF.
* electrical: 2 pins over 0.32 ns at SS (``place12832/A`` 0.493 ns,
  ``place14333/A`` 0.329 ns), ``place12832/A`` alone at TT and FF.
* ir: 2.134% on VDD (14.9 mV) and 2.290% on VSS (16.0 mV), both at
  ``clkbuf_1_1__f_clock_north_3_net``.
* levels: the partition's own run (run ``rebuild``) is SIGNOFF OPEN.
* Figures written to ``runs/signoff.csv``: cell area 6,583.1 um2, power
  451.18 mW (each of the four partition copies counted with its own run's
  22.09 mW), wire length 1,532,526 um, clock skew 159.6 ps, port skew
  93.9 ps.

Layout picture: ``runs/bw_top_6_final.png`` (``make top-image
IMAGE_STAGE=6_final``).

Project checks
--------------

On the same databases and sign-off's parasitics (``make signoff-scripts``,
with the flat timing and clock skew cases also run side by side by hand
with the same commands):

* ``report_targets.tcl``: hold buffers 10.99% of the top's standard-cell
  area (9,919 cells; macro pin 7.10%, scan shift 2.61%) against at most
  10%; SLVT 8.63%; channels 6.01 to 6.16 um.
* ``check_ir.py``: summed drop 16.74 mV (VDD) and 17.85 mV (VSS) against
  18.9 mV; the top alone over its share.
* ``flat_timing.tcl``: func setup -171.4 ps at SS on 3 partition boundary
  pins (``u_channel3/reg_shift[1]``, ``u_channel3/reg_shift[4]``,
  ``u_channel2/reg_shift[4]``), +99.3 ps at FF; func hold +15.4 / -0.5 ps;
  scan-shift hold -9.0 / -0.5 ps (SS / FF). Not traced.
* ``clock_skew.tcl``: core_clk skew 127.2 ps within the top and 141.5 ps
  across levels at SS; partition means 583.2 to 623.7 ps against 595.
* ``scan_shift_sim.py``: all 28 chains (38,795 flops) flush.
