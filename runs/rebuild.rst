..
   ===========================================================================
   rebuild.rst
   Both levels built by make from a clean checkout
   ===========================================================================

Run rebuild
===========

Both levels were built by ``make`` from an empty build folder, with the
flow's thread count fixed at 12 in ``flow/flow.mk`` (commit of this record's
parent; RTL of commit 35cf8a7): ``make channel-abstract``, then ``make -o
channel-abstract top-final`` beside the partition's ``signoff run
signoff/bw_channel.toml -j 4 --record``.

Partition
---------

The detailed route came clean after 22 passes, with the same counts as
run ``relayout3``'s seventh pass::

   39900 12782 11892 2365 737 433 319 210 145 121 70 48 47 47 8 8 3 3 2 2 2 0

The threshold-voltage ECO swapped 114 cells to SLVT and left 91 pins over
its 300 ps target, as in run ``relayout3``. The whole sign-off (about 70 min, 4
jobs) read SIGNOFF OPEN (25 passed, electrical open: 16 pins over the slew
limit at SS, worst ``_11327_/A2`` 0.3684 ns), and its record left the
partition's rows of ``runs/signoff.csv`` unchanged. The standard-cell area
of ``6_final.odb`` without fill and taps is 8,974.79 um2, the recorded
figure.

Top
---

Synthesis through the global-route steps ran against the seventh pass's
views. ``clock_sinks.tcl`` buffered no register clock pin (none over 75 ps
at SS on the global route); ``hold_bulk.tcl`` chained 2,545 and then 504
endpoints; ``shift_hold.tcl`` chained 591 endpoints with 1,220 buffers (7
left for want of functional setup slack). The detailed route did not
converge::

   25497 5202 3952 1291 896 563 397 360 355 347 229 225 211

(passes 0 to 12 of 15; run ``relayout3``'s top ended at 3). The run was
stopped in its fourteenth pass, so its markers were not read and no
sign-off ran on it.

``make signoff`` on a clean checkout of commit 50615a4 (the same flow, with
the thread count 6 unless the environment gave another) failed the top on items
that no pending row covered: clocks (``u_smp_rst_pipe2.rst_n_out$_DFF_P_/CLK``
at 60.249 ps at TT, 1 of 5,515 pins), lvs (19 shorts, among them VDD and
VSS to signal nets and ``ingress_wd[25]`` to ``ingress_wd[48]``), drc (4
M4.S.1 and 12 M4.S.2 markers at x 422.8 to 423.4 um, y 291.9 to 298.1 um,
the west pins of ``u_ingress_ram0``) and record (cell area 6599.9 um2
against 6470.4, power 451.3 mW against 362.53). Its power is run
``relayout3``'s figure plus four times the partition's 22.087 mW within
0.1%. These figures were not measured in run ``rebuild``.
