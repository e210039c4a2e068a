..
   ===========================================================================
   relayout4.rst
   Slew ECO on the routed partition; hold and slew ECO plans for the top
   ===========================================================================

Slew ECO trials on run relayout3's databases
============================================

This run worked on run ``relayout3``'s routed databases (partition seventh
pass, top fourth run; ``runs/relayout3.rst``) in the same build folder. Its
aim was the partition's open electrical item (16 pins over the 0.32 ns slew
limit at SS on two nets) and the top's open items that an ECO can reach
(scan-shift hold, slew, hold-buffer share, the 3 routing markers). None of
its databases was kept: the partition's results were put back byte for byte
from a copy of run ``relayout3``'s, and the top's were not changed. The
figures of the README still come from run ``relayout3``. No sign-off run
was made in this run.

Partition: the slew ECO
-----------------------

``flow/common/slew_split.tcl`` (commit 34469b1) extracts the routed
database (``5_route.odb`` after the threshold-voltage ECO) for both corners,
lists the load pins over 300 ps, and plans one BUFx6f (SLVT) on each net:
on the line from the driver to the middle of the pins over the target,
half way, taking every load nearer to it than to the driver. On run
``relayout3``'s partition it found 91 pins over 300 ps on 8 nets::

    net9345               place9378 BUFx5      12 over, worst 368.4 ps   19 loads move, 0 stay
    u_fill_port/net7737   place7770 BUFx6f     18 over, worst 338.9 ps   43 move, 11 stay
    u_fill_port/net7814   place7847 BUFx10     19 over, worst 338.7 ps   44 move, 12 stay
    net9204               place9237 BUFx5      17 over, worst 313.5 ps   31 move, 6 stay
    _02721_, _00784_      two flops' QN        1 over each, 309.2 ps     1 move each
    _03479_, _03540_      INVx1                12 and 11 over, 309 ps    9 and 11 move

``flow/common/slew_split_apply.tcl`` inserts the buffers in a session that
does not extract, legalizes them with every other cell locked (no other
cell moved), destroys the wires of the changed nets and runs the
incremental global route and the detailed router. Its trials, in order
(14 or 8 threads):

=====  ===================================================  ==============================================
Trial  Nets routed again                                    Outcome
=====  ===================================================  ==============================================
1      the 8 split nets and 8 new ones                      DRT-1231 in the first pass (about 50%):
                                                            ``xform_cycles[13]`` SE has no access point
2      also every net of the cells within 3 um of a new     stopped: the incremental global route took the
       buffer, clock nets included                          non-default rule off ``clknet_0_core_clk_regs``
3      as 2 without clock nets, wires destroyed before      stopped: the incremental global route had not
       the global route (1,977 nets)                        ended after 34 minutes
4      as 3, the neighbours' wires destroyed after the      DRT-1231 on the same pin at 50% of the first
       global route                                         pass (5,792 violations)
5      as 4, with that pin's net (``net10045``, 23 pins)    stopped at 80% of the first pass with 14,590
                                                            violations
6      the split nets and ``net10045``, no neighbours        first pass 1,779 violations; DRT-1231 in the
                                                            second, on
                                                            ``u_fft_engine/g_unit[1]...u_high/_220_/B``
7      every signal wire, from the guides                   clean after 22 passes (77.6 min on 14 threads,
                                                            23 GB)
=====  ===================================================  ==============================================

None of the pins of trials 1, 4 and 6 is near a new buffer (``xform_cycles[13]``
stands at 163 / 63 um, the buffers at x 83 to 128 um), and none of their
neighbours was swapped by the threshold-voltage ECO. A check that the fill
step's decap cells were the cause found none left after ``remove_fillers``.
A probe then read run ``relayout3``'s routed partition in a fresh session
(8 threads), removed the fill, destroyed the wire of ``net9345`` alone and
ran the detailed router: it stopped with DRT-1231 on the same
``xform_cycles[13]`` SE pin, with no cell added or moved and no global
route. The router in a fresh session on this routed database routes that
pin's net again and finds no access point to the pin, which the level's
own detailed route had reached. Why it routes that net again, and why the
access differs, was not found. A second probe did the same on the
detailed router's own output (``5_2_route.odb``, before the fill and the
threshold-voltage swaps) and stopped on the same pin; the original route
had run ``detailed_route`` with the same arguments on the global route.
The probes' scripts were not kept in the project.

With the seventh pass put back, ``signoff run --only electrical`` (tree of
commit 1cf4d39) read electrical OPEN, as before.

Trial 7's passes: 40,046 / 12,751 / 12,121 / 2,324 / 1,282 / 857 / 523 /
382 / 316 / 286 / 110 / 77 / 55 / 17 / 12 / 12 / 4 / 4 / 1 / 1 / 1 / 0
violations (the seventh pass's own route: 39,900 / 12,782 / 11,892 /
2,365 / ... / 0, also 22 passes). After ``do-finish`` the flow's
extraction (``6_final.spef``, both corners) read the 8 planned nets mended,
but 17 other pins over 0.32 ns, worst ``u_fft_engine/place8237/A`` at
0.444 ns, and 46 over 300 ps on 6 nets; setup +25.8 ps and hold +6.0 ps
in that extraction. The whole reroute gave other nets new routes. A second
round of the plan on that database (6 nets, from ``u_fft_engine/unit_sum[4]``
at 444.3 ps to ``net7639`` at 302.0 ps) was routed as trial 6 was and
stopped with DRT-1231 in the first pass, on ``fill_read_data[48]`` SI and
``u_fft_engine/held_table[3][10]`` SE.

The seventh pass's results were then copied back (``5_route``,
``6_final`` odb, sdc, v, gds, spef, the abstract, the three timing views
and ``scan_chains.json``; each compared equal to the copy). The flow leaves
the slew ECO out (``CHANNEL_RUN_SLEW_SPLIT = 0``).

Top: hold and slew ECO plans
----------------------------

``flow/bw_top/route_hold.tcl`` (commit 34469b1, its scan-shift session read
without the flow's functional SDC after a session that read both crashed
in the timer) timed the routed top against its own extraction, in func
then in scan shift, each with the slow and fast corners:

* func: 8,927 hold buffers; 3,474 endpoints under 250 ps of setup slack;
  23 endpoints short of 10 ps of hold (25 ps from ports), the worst
  ``u_ch2_twd0.u_macro/addr_in[0]`` at +0.38 ps.
* scan shift: 83 endpoints short, the worst ``u_regs.access_addr[5]`` at
  -15.8 ps (sign-off: -15.8 ps at FF) and ``u_regs.reg_wdata[*]`` at -11 to
  -12.8 ps. Sign-off's -3.1 ps at SS on ``fh_tkeep[5]`` into
  ``u_ingress_fifo.stage_keep[5]`` is not among them: this extraction read
  that endpoint above 25 ps.
* plan: chains of 122 BUFx2 at 81 endpoints (3 left for want of setup
  slack, ``u_parser.slot_data[234]``, ``[247]`` and ``[250]``, +0.7 to
  +3.0 ps of hold); 5,014 hold buffers have at least 45 ps of hold slack
  in both modes, and 475 of them, one a chain, would take the hold
  buffers from 10.18% (with the chains) to 9.70% of the standard-cell
  area.

``flow/common/slew_split.tcl`` on the top, with partition outputs and
clock nets allowed, first planned 216 nets: 213 of the pins over 300 ps were
partition inputs, read at 0.30 to 3.05 ns against the abstract, where
sign-off, which reads the layout flat, found none. With a block's input
pins left alone it planned exactly the 5 nets of sign-off's electrical
check: ``row_repeater_8_net16824`` (the scan leg into smp_clk3's
multiplexer and its copy, 377.1 ps; the new buffer takes both),
``ch3_buf0_0_addr[0]`` (347.4 ps), ``channel_rdata[122]`` (330.2 ps),
``channel_rdata[124]`` (325.4 ps) and ``ch3_buf0_0_addr[2]`` (323.5 ps).

``flow/bw_top/route_eco_apply.tcl`` ran on a scratch copy of the top
(commit 7bf41f4, 1 thread) as far as the detailed route: 475 hold buffers
taken out, 122 chain buffers and 5 slew buffers in, legalized with no
other cell moved, the 2 nets of the route's 3 markers added, 690 nets to
route. It was stopped there to leave the memory to the partition; the
router was not run. On the first try, the resizer's ``remove_buffers``
given a list of cells took it as one unmatched name and went on to strip
every buffer (GRT-0703); the script now joins each buffer's nets by hand.
The flow leaves the stage out (``TOP_RUN_ROUTE_ECO = 0``).

Later in the run the stage ran again on the scratch copy to its end (12
threads, 32 min, 26 GB): the detailed route went 3,553 / 185 / 112 / 43 /
5 / 5 / 3 / 3 / 3 violations in its passes, with no DRT-1231 stop, and left
the same 3 M3 markers at the partitions' north-edge pins
(``ch1_buf1_0_addr[0]`` now at 335.88 / 171.42 um, ``ch2_buf1_1_wd[111]``
at 542.38 / 171.42 um). ``do-finish do-gds`` (``SKIP_REPORT_METRICS = 1``)
wrote its ``6_final``. On it:

* ``scripts/report_targets.tcl``: hold buffers 9.70% of the standard-cell
  area (8,574 cells; macro pin 5.72%, scan shift 2.78%, other 0.80%,
  crossing 0.38%, cross level 0.02%), SLVT 9.36%.
* ``signoff run --only slack,electrical,routing`` (-j 8, from a worktree of
  commit 52a2416 whose build folder pointed at the scratch copy and at the
  partition's seventh pass): slack and electrical each failed only on
  their pending rows, because nothing failed under them any more (``remove
  the row``). Every slack item passed: worst register paths in its tables
  func setup +1.4 ps at SS, func hold +0.2 ps at FF, scan-shift hold
  +7.4 ps at SS and +0.2 ps at FF. Electrical passed every item, worst
  slew at SS 0.298 ns (``place11882/A``). Routing read OPEN: the same 3 M3
  markers (``ch1_buf1_0_addr[0]`` at 335.889 / 171.428 um,
  ``ch2_buf1_1_wd[111]`` at 542.385 / 171.428 um), under their pending
  row. The run took 26.2 minutes and printed SIGNOFF FAIL (slack and
  electrical on their rows alone, routing open).

This database is not the top of record: no whole sign-off ran on it, and
its scratch copy was kept outside the build folder for the next run.

Other
-----

CI trials (``.ci/run`` in a fresh clone, empty HOME, 3 threads): commit
7bf41f4 ran to its end in 22.5 minutes with the bench check (48 s),
coverage and mutants passing, its exit code not captured; commit 1cf4d39
exited 0 in 20.0 minutes (bench 46 s, coverage and mutants passing).
