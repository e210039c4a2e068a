..
   ===========================================================================
   relayout3.rst
   Partition seventh pass with its read multiplexers spread; top fourth run
   ===========================================================================

Partition seventh pass; top fourth run
======================================

This run follows run ``relayout2`` (``runs/relayout2.rst``) on the same
build folder. The RTL is that of commit 35cf8a7, as before; only the flow
changed (commits 8b79c70, e0571ac and b583513). The partition ran again
from its global placement, with the floorplan and the pins of its sixth
pass (``3_2_place_iop.odb``) kept, so that its abstract stayed as it was
(the new ``bw_channel.lef`` is byte for byte the sixth pass's). The top
ran again from its floorplan against the sixth pass's views, and its
final stages read the seventh pass's GDS and views. Each level was run by
ORFS's step targets (``do-3_3_place_gp`` onward for the partition,
``do-floorplan`` onward for the top) at the thread counts named below;
``make`` reaches the same steps from the committed files.

Partition: the read multiplexers' window
----------------------------------------

The sixth pass's detailed route left 200 markers in x 75 to 106 um, y 21
to 34 um (run ``relayout``). Its route guides (``5_1_grt``'s
``route.guide``) were counted per gcell and layer against the tracks of a
gcell (0.57 um; 15.8 tracks on M2 and M3, 11.9 on M4 and M5, 8.9 on M6).
In the marker window the guides asked for 1.08 nets a track on M2, 1.04
on M3 and 0.87 on M4, against 0.79, 0.61 and 0.41 over the level; 46
tiles of about 5 um had more M2 guides than tracks, and 27 more M3
guides. The standard cells there covered only 45 to 55% of the area, since
the placer's routability mode had already inflated them, and its
weighted congestion had stayed at 1.34 against its target. The read data
of twelve buffer macros and the multiplexers' select nets (20 to 30 AO22
and AO221 select pins each, spread over the window) cross there.

Two mends were judged at the global route before the detailed route:

* A region adjustment of the global route alone (M2 0.35, M3 0.25, M4 0.25
  over x 70 to 112 um, y 16 to 40 um) on the sixth pass's tree: the router
  ran its 30 extra rounds without clearing overflow, took the non-default
  rule off ``clknet_0_core_clk_regs`` and began again, and was stopped.
  It is not in the flow.
* A partial placement blockage over x 70 to 115 um, y 15 to 40 um at 50%,
  for global placement only (``flow/bw_channel/place_window.tcl``, removed
  after it by ``flow/common/post_global_place.tcl``). A trial global
  placement at 40% (no timing or routability mode) left 20 to 30% of cell
  area in the window against 45 to 50% without it, so gpl honours the
  limit. In the flow (50%, routability and timing modes) the window held
  19 to 34% after detailed placement; the placer's weighted congestion
  ended at 1.46.

On the seventh pass's global route the window's guides came to 0.85 nets a
track on M2, 0.81 on M3 and 0.76 on M4 (level: 0.79, 0.60, 0.41), with 19
tiles over their M2 tracks and 10 over M3; the worst M2 tile moved to
x 128 um, just east of the window. The global route had no overflow
(usage 42.1%, M2 66.9%).

Other partition changes, from the sixth pass's sign-off:

* The repair after the global route aims at 0.24 ns of slew in place of
  0.29 ns (``pre_global_route.tcl``): 20 nets, 31 buffers.
* The scan_en port gets a buffer of its own before the global route
  (``scan_en_port_buf``, BUFx4 by the port).
* The detailed route may run 25 passes.

Partition, seventh pass
-----------------------

Step times on 10 threads (11 for the detailed route): global placement
3 min 28 s, resizing 1 min 39 s, detailed placement 1 min 35 s, tree
3 min 37 s (2,439 hold buffers), global route with repair 7 min 32 s
(setup +39.8 ps against its 40 ps margin, hold +10.0 ps, 95 hold buffers).
The detailed route came clean after 22 passes (1 h 18 min, 23.5 GB)::

   39900 12782 11892 2365 737 433 319 210 145 121 70 48 47 47 8 8 3 3 2 2 2 0

=========  ==================  ==================  ==================
Pass       Fifth pass          Sixth pass          Seventh pass
=========  ==================  ==================  ==================
0          41,838              44,071              39,900
3          3,258               5,411               2,365
6          645                 1,799               319
13         32                  268                 47
16         0                   200                 3
21         (ended)             (ended at 16)       0
=========  ==================  ==================  ==================

The threshold-voltage ECO then swapped 114 cells to SLVT (setup -19.4 ps
to +21.8 ps on the flow's extraction, hold +6.2 ps) and left 91 pins over
the flow's 300 ps slew target, most of them on nets of single INVx1
drivers and placement buffers that it does not resize.
``report_targets.tcl`` on ``6_final``::

   starting utilization               61.29 %                  61.0 to 63.0 %         pass
   SLVT cells, count                  21.33 % (13962)          at most 32 %           pass
   hold buffers, all                  184.73 um2, 2.06 % (2534) at most 10 %           pass

``scan_shift_sim.py`` on its final netlist::

   scan_shift_sim: PASS 5 chains, 8324 flops

``runs/bw_channel_6_final.png`` draws it (no markers; the window's lower
density shows in the middle).

Partition sign-off
------------------

``signoff run signoff/bw_channel.toml -j 4 --record`` ran whole twice on
the seventh pass. The first run (tree of commit e0571ac with the flow
change of commit b583513 uncommitted, 45 minutes, beside the top's
detailed route) passed 22 checks and failed routing, drc and lvs only on
their pending rows, which nothing failed under any more ("remove the
row"). With those rows removed (commit 852502c) the second run (47
minutes) reads::

   PASS  lvs          7 of 7 items passed, 128 s
   PASS  routing      5 of 5 items passed, 543 s
   OPEN  electrical   7 of 13 items passed, 638 s
   PASS  slack        30 of 30 items passed, 639 s
   PASS  rtl          5 of 5 items passed, 2372 s
   PASS  mutants      2 of 2 items passed, 2782 s
   SIGNOFF OPEN bw_channel (not signed off): 25 passed; open: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its drc check ran on 36 of the die's 147 windows and passed.

=====================  ==========  ==========  ==========
Worst slack (ps)       SS          TT          FF
=====================  ==========  ==========  ==========
func setup             +21.8
func hold              +21.2       +13.4       +6.1
scan_shift hold        +20.8       +13.4       +5.5
=====================  ==========  ==========  ==========

Electrical leaves 16 pins over the 0.32 ns slew limit at SS (worst
``_11327_/A2``, 0.368 ns), 12 at TT and 28 at FF, on two nets of placement
buffers: ``net9345`` (``place9378``, BUFx5, 19 loads) and
``u_fill_port/net7737`` (``u_fill_port/place7770``, BUFx6f, 54 loads).
The port_buffers item now passes. The static drop is 0.263% on VDD and
0.265% on VSS. Mutants: 27 of 30 (90%) and 16 of 20 control (80%);
coverage 98.8% of lines and 96.9% of branches.

Top: changes
------------

* The SRAM grid's halo is 0.5 um (``flow/bw_top/pdn.tcl``). On run
  ``relayout2``'s floorplan the first VDD rail above each south tier
  (y 96.39 um) and the first VSS rail above each north tier (y 265.14 um)
  had no via to the M5 straps over the width of a macro, which stopped at
  the 1 um halo, the rows' own; on the new floorplan each such rail has a
  V2-V4 stack at every strap (three over the 17 um of ``u_ch0_buf0_2``).
  The worst static drop of run ``relayout2`` stood on those rails.
* Hold and setup margins of 20 ps (10 and 0 before), and a scan-shift hold
  margin of 40 ps for paths from ports (``BW_SHIFT_PORT_HOLD_MARGIN``).
* ``flow/bw_top/grt_repair.tcl``: an electrical repair on the route that
  the hold steps leave. The first global route's repair met setup
  (+19.6 ps), but the hold session's own route put long partition input
  nets on other layers: after its chains the estimate read setup
  -87.6 ps, and a fresh route of that database -105.6 ps, from
  ``u_regs.shift[3]`` into ``u_channel3/reg_shift[3]`` over ``net12649``
  (one BUFx6f, 360 um, 1.55 ns of slew at the partition pin). The repair
  found 160 slew misses and inserted 52 buffers (24 resized): setup
  -17.5 ps, func hold -1.6 ps on its route.
* The detailed route may run fifteen passes.

Top, fourth run
---------------

Floorplan through the global-route steps on 4 threads (the partition's
steps beside it), the detailed route on 11:

=========================================  =================================
Step                                       Result
=========================================  =================================
tree (post_cts.tcl repair)                 3,151 hold buffers
first global route, repair                 setup -100.5 ps before, +19.6 ps after
bulk hold chains (hold_route.tcl)          5,085 buffers, then 5,167 after round 2;
                                           setup -87.6 ps, hold +11.3 ps
scan-shift chains (shift_hold.tcl)         352 endpoints, 609 buffers (31 at port
                                           input buffers); shift hold -9.1 ps
                                           (TNS -9.1 ps)
electrical repair (grt_repair.tcl)         52 buffers, 24 resized; setup -17.5 ps,
                                           hold -1.6 ps
=========================================  =================================

The tree stage gave the copy ``clone_1_u_smp_clk_mux3.u_mux`` the
multiplexer's scan leg (``scan_legs: clone_1_u_smp_clk_mux3.u_mux is a
copy of u_smp_clk_mux3.u_mux, and shares its scan leg``). On the final
database both stand on ``row_repeater_8_net16824``, driven by
``row_repeater_816825`` at x 658 um, with no leg buffer between; the
global route's scan legs padded the other domains (commit b4b0f19 had no
copy to pad apart).

The detailed route (58 min, 26.5 GB) left 3 markers after fifteen
passes::

   25310 4881 3214 609 253 151 76 51 49 49 10 10 5 3 3

all metal spacing (two) and end-of-line spacing (one) on M3, where
``ch1_buf1_0_addr[0]`` and ``ch2_buf1_1_wd[111]`` meet the partitions'
north-edge pins at y 171.42 um. The marker-window reroute
(``drc_window.tcl``) was tried on them: 250 nets within 2 um lost their
wires; the router's first pass swept the whole die in about 20 minutes
and ended at 262 violations, its second was at 30% after 5 minutes, and
it was stopped. The flow leaves it out (``TOP_RUN_WINDOW = 0``), and the
final database is the one before it. The threshold-voltage ECO swapped
729 cells to SLVT (setup -40.6 to +2.2 ps on the flow's extraction,
hold +0.4 ps) and left 238 pins over the flow's 300 ps target.

Top sign-off
------------

``signoff run signoff/bw_top.toml -j 8 --record`` ran whole on the fourth
run (tree of commit 1f4a607, 68 minutes, beside the partition's second
sign-off for its first 15 minutes)::

   FAIL  electrical   7 of 13 items passed, 414 s
   OPEN  slack        43 of 45 items passed, 416 s
   PASS  clocks       13 of 13 items passed, 677 s
   PASS  lvs          7 of 7 items passed, 1040 s
   OPEN  ir           0 of 2 items passed, 1439 s
   OPEN  routing      4 of 6 items passed, 3100 s
   PASS  drc          3 of 3 items passed, 3851 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL bw_top (not signed off): 24 passed; failed: electrical; open: routing, ir, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The drc deck ran on 564 of the die's 2,816 windows and found no judged
marker, so the partitions' own markers of run ``relayout2`` are gone with
the seventh pass. Electrical failed on 5 pins over the slew limit at SS,
for which no pending row stood: ``u_smp_clk_mux3.u_mux/A1`` (0.377 ns,
the scan_clk leg above) and the inputs of four placement buffers on nets
that ``u_channel3``'s output pins drive (0.323 to 0.347 ns). With a row
for them, ``signoff run --only electrical -j 4`` on the same database
(its own ``--out``) reads ``OPEN electrical 7 of 13 items passed``. The
whole run was not repeated.

=====================  ==========  ==========  ==========
Worst slack (ps)       SS          TT          FF
=====================  ==========  ==========  ==========
func setup             met         met         met
func hold              met         met         met
scan_shift hold        -3.1 (2)    met         -15.8 (36)
=====================  ==========  ==========  ==========

The scan-shift misses are ``fh_tkeep[5]`` into
``u_ingress_fifo.stage_keep[5]`` (a port path) at SS and
``u_regs.hold_addr[5]`` into ``u_regs.access_addr[5]`` (cfg_clk registers
into core_clk registers) at FF. The static drop is 2.114% on VDD and
2.268% on VSS, both at ``clkbuf_1_1__f_clock_north_3_net`` (783.2 /
245.4 um) in the 7 um gap between ``u_ch3_buf1_1`` and ``u_ch3_twd0``;
in run ``relayout2`` the same spot read 14.76 mV on VDD and 15.9 mV on VSS
behind the first rails' 19.1 mV, so the grid change removed the first and
left the second as it was. The routing check reads the 3 markers of the
detailed route.

Flat timing, clock skew, IR sum and scan shift
----------------------------------------------

``scripts/flat_timing.tcl`` and ``scripts/clock_skew.tcl`` in OpenSTA on
both levels' final netlists with sign-off's extracted SPEF, 3 threads
each; ``scripts/check_ir.py`` on both sign-off folders::

   flat func slow setup WNS -12.9 TNS -12.9 hold WNS 15.6 TNS 0.0
   flat func slow boundary setup WNS -12.9 (1 of 14572 timed pins negative) hold WNS 68.3 (0 of 14572)
   flat func fast setup WNS 202.7 TNS 0.0 hold WNS -0.4 TNS -0.4
   flat scan_shift slow setup WNS 4960.0 TNS 0.0 hold WNS 1.7 TNS 0.0
   flat scan_shift fast setup WNS 5195.7 TNS 0.0 hold WNS -15.8 TNS -290.3

   core_clk   u_channel1 registers     8219    608.1    624.5    648.5     40.5    595.0  FAIL (insertion)
   core_clk   level top                4819    497.2    579.6    634.8    137.6     80.0  FAIL (skew)
   core_clk   across levels           37695    497.2    602.6    648.5    151.4    100.0  FAIL (skew)
   smp_clk3   across levels             109    295.8    482.5    493.1    197.4    100.0  FAIL (skew)
   clock_skew flat func slow FAIL (13 failures)

   VDD   sum              16.64                        18.90  pass
   VSS   sum              17.75                        18.90  pass

The flat func setup miss at SS (one partition boundary pin) and the flat
FF hold miss (-0.4 ps) stand where sign-off's top-level run, which times
the partitions by their views, meets both; they were not traced.

What was not run
----------------

* No resizing or rerouting ECO on the partition's two slew nets, and no
  hold ECO on the top's scan-shift misses.
* No reroute of the top's 3 markers that completed (the window reroute
  was stopped).
* The levels were built by ORFS's step targets from the stages that
  changed, not by ``make`` from synthesis on an empty build folder. The
  top's stages through its global route read the sixth pass's timing
  views (the abstract is the same file); its finish and sign-off read the
  seventh pass's.
* The whole top sign-off was not repeated with the electrical row; only
  ``--only electrical`` was.

``scan_shift_sim.py`` on the top's final netlist with the partitions'
(512 s)::

   scan_shift_sim: PASS 28 chains, 38795 flops

``report_targets.tcl`` on the top's ``6_final``::

   channel u_channel0 to u_channel1   6.01 um                  0 to 8 um              pass
   SLVT cells, count                  9.29 % (4760)            at most 32 %           pass
   hold buffers, macro pin            402.20 um2, 6.22 % (5516) reported               -
   hold buffers, all                  650.87 um2, 10.06 % (8927) at most 10 %           FAIL
