..
   ===========================================================================
   status_history.rst
   The README's status and targets table as they stood at commit b3ca15c,
   and the top's figures of placement I5 as they stood at commit 8854436
   ===========================================================================

Status and targets before the README was cut to current figures
================================================================

The README held the whole history of both levels in its status section
and every figure ever measured in its targets table. It now gives only the
current figures. What it held at commit b3ca15c is kept below as it was
written; each figure names its run and commit there, and the runs'
records in ``runs/`` give the detail.

Status at commit b3ca15c
------------------------

The RTL is complete at full size. It was frozen at commit a5d4497 and
changed once since, at commit 3016a9e, for register names (below). It
passes every run of the top-level testbench, reaches 98.9% line and 97.4%
branch coverage, and shows no unknown control output after reset in a
four-state simulation. Scan chains are stitched by location on both levels.

The partition's fifth pass (run ``channel_route``: RTL of commit 3016a9e,
flow of commit 1c2e048) is the first whose detailed route ends with no
violations (seventeen passes). Its ECO stage then swapped 46 cells to SLVT
on the routed database, with no cell moved and no wire rerouted (commits
7e901b7 and 436b3ae). The whole ``signoff run --record`` on that database
(tree of commit bd624a9) ends **SIGNOFF OPEN**: 25 checks pass, slack
among them (setup +11.3 ps at SS, from -20.8 ps before the ECO; hold met in
both modes), and one stays open: electrical, with 125 pins over the
0.32 ns slew limit at SS (worst 0.369 ns; 163 before the ECO) on the nets of
repair buffers with 24 to 68 pins. Those need buffers, which the ECO's
rerouting form would add; its partial reroute failed a third time and its
whole reroute (about three hours) was not run. A scan shift simulation of
the final netlist flushed all five chains (8,306 flops). The partition is
**not signed off**.

The top has its first detailed route, a GDS and a whole ``signoff run``
(run ``top_route``: placed and its tree built at commit c04a730, top10;
globally routed by the script of commit 39bc085; detailed-routed,
finished and signed off at commit 2add264): detailed routing left 15
markers after six passes, and the verdict is **SIGNOFF FAIL** with func
setup -863.7 ps and hold -382.9 ps at SS. The cause was placement: the
placer starts every cell at the die's centre, inside the partition row, so
cells of one cluster came to lie on both sides of a partition and their
nets and register-tree leaves went round it. A scan shift simulation of
the top's final netlist flushed all 28 chains (38,750 flops). The design
is **not signed off**.

The top has since been placed again from a fenced start (run
``top_fence``). Its placement A, routed and finished with the flow of
commit 9de0766 (19 detailed-route markers after six passes), was timed by
sign-off's timing checks alone: func setup is unchanged at -864.1 ps (SS),
now in register decodes that the placer drew into the north tier's
channels, while func hold improved to -199.9 ps, scan-shift hold to
-261.6 ps (from -1,498.2), register clock slew to 124.3 ps (from 1,080.6)
and the scan_clk port skew to 54.7 ps, and no output port is unbuffered.
The committed flow fences the northern logic into the strip north of the
macro tiers through global placement (placement C, commit 89215cd). At global route it reads -764.3 ps of setup
and -255.8 ps of hold (estimates, against -1,351.2 and -582.1 ps for the
first top at the same stage), with 11,525 units of overflow; 588 of the 709
gcells still congested lie in that strip.

The committed flow is now placement F of run ``top_strip`` (commit
c16d194): the strip is 54 um deep, the two ingress FIFO macros stand back
to back with their pins facing out, half-way up the strip, every net
across the partition row gets a repeater in the nearest channel, and the
global-route step repairs on the route's parasitics. Its global route is
the first of the top to converge with no overflow (after 6 extra
iterations), and it reads -143.7 ps of setup and -57.4 ps of hold before
repair and +0.002 ps of setup after the setup repair (estimates, with the
fourth partition pass's views). Its hold repair (3,108 endpoints, most on
the macros' write-data pins) was stopped unfinished after 1,300 rounds
(-41.2 ps), and it has not been routed in detail or signed off.

Placement G is F's flow run again on the fifth partition pass's views
(run ``top_strip``). It routes globally with no overflow and meets setup
after repair there, but 3,115 endpoints, most of them macro input pins,
miss hold by up to 72.6 ps on the route (estimates). The macros' clock
branches are balanced 40 ps ahead of the partitions' registers at SS, and
their long wires, whose delay does not scale with the corner, bring the
macros after those registers at FF. The flow now gives each such endpoint
a chain of delay buffers sized in bulk from its slack on the route, in a
session of its own (``flow/bw_top/hold_route.tcl``, 8,369 buffers). G's
detailed route read 11,683 violations after three of ten passes and was
stopped; its chains stood in the narrow pin channels between the macro
pairs. With each macro pin's chain at its net's driver instead (placement
H, commit d6db35f), the global route reads -4.6 ps of hold and -32.6 ps of
setup with no overflow (estimates), but the chains bring the top's hold
buffers to 11.14% of its standard-cell area against the 10% allowed
(``report_targets.tcl`` on H's global-route database; 10.43% on macro pins
against the plan's 4%), so the lasting cure lies in the macro branches of
the tree. H's first detailed-route pass read 33,098 violations, as many as
G's: about 24,000 of the markers lie in the north strip round the ingress
FIFO macros, where the top's logic is densest, and that strip's density is
the next thing to change.

The committed flow is now placement I2 of run ``top_strip`` (commit
16a2ee2). It places the top at a density of 0.40 in place of 0.60, which
brings the strip's densest 20 um square from 66.5% of cells to 44.3%
(placement I). Its south macro clock branches leave the trunk at its
midpoints and have a repeater every 40 um down the channel and along the
gap beneath the row, so that their delay lies in buffers, which scale with
the corner as the partition's insertion does. At global route, after the
bulk hold chains, I2 reads -19.2 ps of setup and -8.0 ps of hold with no
overflow (estimates), with 2,193 bulk hold buffers on 1,314 endpoints
(8,759 in I without the repeaters), and ``report_targets.tcl`` puts the
top's hold buffers at 3.65% of its cell area (2.78% on macro pins), within
the 10% budget. The partition register means at SS stay at 616.2 to
627.1 ps against the plan's 595 (tree-stage estimate), because the trunk's
pins arrive at 373 to 388 ps; the trunk was not changed.

I2 is the first top of the committed flow routed in detail: 19,884
violations after the first pass and 4 after the tenth (1 h 34 min on 12
threads), where G, at a density of 0.60, had read 11,683 after three. Its
ECO stage swapped 525 cells to SLVT (setup -53.4 to +12.4 ps on extracted
parasitics), and the flow wrote its GDS. Its whole ``signoff run --record``
(placement and route from the flow of commit 16a2ee2, run from the tree of
commit b20f7d9, 6 jobs, 2 h 10 min) ends in **SIGNOFF FAIL**, with 22
checks passed: func setup is met at every corner, and lvs, rtl, equiv,
gatesim, bench, coverage, mutants, crossings, power, grid, macros,
constrained and sdc pass. drc passed every rule of its deck and failed
only because ``signoff/pending`` still held a ``bw_top:drc`` row with
nothing failing under it; the row is now removed. routing, slack, clocks,
electrical, ir and levels are open, each with its figures in
``signoff/pending``. A scan shift simulation of its final netlist flushed all 28
chains (38,722 flops). The tree's balance was then corrected to time the
partitions' clock-pin nets as the route does (commit 12b1eae, placement
I3): after the tree the partition means read 592.1 to 603.1 ps, and at
global route the bulk step chains 598 endpoints with 1,060 buffers, setup
-14.0 ps and hold -4.1 ps (estimates). I3 has not been routed. The top's
figures in the table and in ``signoff/pending`` come from I2's run unless
a row names another.

Placement I4 (commit 37248a6, run ``top_strip``) runs the committed flow
from the floorplan with a fix for each cause that I2's open checks showed:
the upper twiddle macro one row above the lower one, whose M4 obstruction
its ``rd_out[0]`` pin's wire had touched (routing); repair aiming 25%
under the slew limit (electrical); the scan legs padded again on the
global route, where I2's routed cfg_clk registers had seen scan_clk
125 ps before core_clk's, and a session with the scan-shift SDC that
chains the endpoints short of hold in that mode (slack); a clock buffer
at any register clock pin over 75 ps of slew on the global route (clocks);
and a second round of functional hold chains. At global route, after its
chains, I4 reads setup -21.1 ps, functional hold -14.2 ps (51 pins of four
south-tier macros, whose leaf clock wires each route moves) and scan-shift
hold -8.1 ps (from -105.2 ps, with 926 buffers), with no overflow
(estimates). Its detailed route did not converge: 1,001 markers after ten
passes (2 h 39 min on 13 threads), all but two round the two ingress FIFO
macros, where 466 of the 926 scan-shift chain buffers stand among the
FIFO's write-data pins; the twiddle column is clean. sign-off's timing
checks alone on that dirty route (``signoff run --only timing``) show the
other fixes at work: the clocks check passes, 7 pins at SS exceed the slew
limit (worst 0.322 ns; I2: 102, worst 0.421 ns), the scan-shift paths
between domains and the reset removal are met (``fh_rst_n`` +54.0 ps at
SS; I2: -128.1 ps), and what fails is func setup -47.7 ps at SS beside the
ingress macros and hold -36.6 ps at FF on scan links within ``u_parser``,
in both modes. I4 has no whole ``signoff run``; the top's last whole run
is I2's. Since I4, the scan-shift session gives paths from ports the
within-domain margin: rerun on I4's database before its chains, it puts
239 chain buffers round the FIFO macros in place of 466 (651 in all, in
place of 926), with scan-shift hold -11.9 ps at global route (estimate);
that database has not been routed in detail, so the committed flow's
route is untried.

The bump sites now stand at half the pitch in the band of the macro tiers
and the partition row, as the plan asks where the top's share is
exceeded. sign-off's ir check alone on I2 then reads 3.11% on VDD and
2.24% on VSS against 2.0% (from 3.45% and 2.82%). What stays over 2% is
local: the first row above the south tier has its VDD rail beyond the
reach of the grid's M5 stubs, which start past the SRAM grid's 1 um halo,
and the worst cells sit there beside the south branches' clock buffers
(``runs/top_strip.rst``). A floorplan with that halo at 0.8 um above and
below the macros reaches the rail; it has not been placed or routed.


Targets and results at commit b3ca15c
-------------------------------------

The table gives each target of the specification that has been measured,
with the run and the commit that measured it. Figures from placement use
estimated parasitics and are estimates.

=====================================  ===============  ==================  ===========================  =======
Target                                 Limit            Measured            Run                          Commit
=====================================  ===============  ==================  ===========================  =======
longest transform (bench figure)       12,800 cycles    12,449 cycles       bench-mutants                5487251
testbench runs, wall time              under 40 s       9 runs, 62 s        bench-mutants                3d12602
line and branch coverage               90%, 90%         98.9%, 97.4%        bench-mutants                5984346
mutants caught, all / control (top     85% / 70%        86.7% / 85%         ``.ci/run`` trial            3016a9e
draw)
mutants caught, all / control          85% / 70%        93.3% / 80%         bench-mutants (partition     5984346
(partition draw)                                                            configuration)
four-state outputs after reset         none unknown     none unknown        ``four_state_sim.py``        a5d4497
partition starting utilization         62%              61.4%               ``report_targets.tcl``       6b6bea1
channels between partitions            at most 8 um     5.99 to 6.14 um     ``report_targets.tcl``       6b6bea1
SLVT share, partition / top            at most 32%      20.9% / 7.7%        ``report_targets.tcl``       6b6bea1
scan chains, partition / top           at most 2,500    2,052 / 2,380       ``scan_chains``              70b14ec
partition setup after the tree (SS)    0 ps             +0.07 ps            ``channel_route``            6b6bea1
partition global-route overflow        0                0                   ``channel_route``            0efccee
partition detailed-route violations    0                919 (seven passes)  ``channel_route``            f348eb1
partition setup, routed (SS)           0 ps             -37.0 ps            ``signoff run`` (partition)  e4d5c45
partition hold, routed                 0 ps             func +4.2 ps (FF);  ``signoff run`` (partition)  e4d5c45
                                                        scan shift
                                                        -100.9 ps (SS)
partition hold, routed, with the       0 ps             scan shift met;     ``signoff run`` (partition,  2d4ed65
shift-mode exception                                    output hold         slack only)
                                                        -30.3 ps (SS)
partition IR drop (signoff)            at most 1.0%     0.389% (2.72 mV)    ``signoff run`` (partition)  e4d5c45
partition scan shift, final netlist    every chain      5 chains, 8,313     ``scan_shift_sim.py``        e4d5c45
                                                        flops flushed
partition hold buffers (6_final)       at most 10%      1.63% (cross-level  ``report_targets.tcl``       e4d5c45
                                                        0.53, scan shift
                                                        1.00, other 0.10)
partition whole sign-off               SIGNOFF PASS     SIGNOFF OPEN        ``signoff run`` (partition,  5e0be2e
                                                        (open: rtl,         third)
                                                        routing, drc, lvs,
                                                        slack, electrical)
top hold after the tree (FF)           0 ps             -56.3 ps            ``top_route`` (top10)        6a18b67
                                                        (estimate, one
                                                        corner loaded)
top setup after the tree (SS)          0 ps             -56.1 ps            ``top_route`` (top10)        c04a730
                                                        (estimate, reset
                                                        bound counted from
                                                        the mean arrival)
partition register mean at top (SS)    at most 595 ps   586.1 to 592.8 ps   ``top_route`` (top10)        6a18b67
top registers on partition mean (SS)   -25 to +5 ps     -14.9 to -3.0 ps    ``top_route`` (top10)        6a18b67
macro lead on partition mean (SS)      32 to 48 ps      32.1 to 42.1 ps     ``top_route`` (top10)        6a18b67
                                                        (8 of 8)
top global-route overflow              0                24 congested        ``top_route`` (top10)        6a18b67
                                                        gcells after 25
                                                        extra iterations
                                                        (stopped)
top global-route overflow, routed run  0                7,656 units (25     ``top_route``                39bc085
                                                        extra iterations,
                                                        with congestion
                                                        allowed)
top detailed-route violations          0                15 (six passes)     ``top_route``                2add264
top setup and hold at global           0 ps             -764.3 ps setup,    ``top_fence`` (C)            89215cd
route, fenced placement                                 -255.8 ps hold
                                                        (estimates)
top global-route overflow, fenced      0                11,525 units, 709   ``top_fence`` (C)            89215cd
placement                                               congested gcells
                                                        (25 extra
                                                        iterations)
top detailed-route violations,         0                19 (six passes)     ``top_fence`` (A)            9de0766
placement A
top setup, routed, placement A         0 ps             -864.1 ps (SS),     ``signoff run --only``       9de0766
                                                        -443.1 ps (FF)      timing checks (A)
top hold, routed, placement A          0 ps             func -199.9 ps      ``signoff run --only``       9de0766
                                                        (SS); scan shift    timing checks (A)
                                                        -261.6 ps (SS)
top setup, routed (func)               0 ps             -863.7 ps (SS),     ``signoff run`` (top)        2add264
                                                        -486.1 ps (FF)
top hold, routed                       0 ps             func -382.9 ps      ``signoff run`` (top)        2add264
                                                        (SS); scan shift
                                                        -1,498.2 ps (SS)
top IR drop (plan's bumps)             at most 2.0%     4.19% VDD,          ``signoff run`` (top,        c91e9b3
                                                        4.62% VSS           grid and ir only)
flat timing, func (SS / FF)            0 ps             setup -1,131.3 /    ``flat_timing.tcl``          c91e9b3
                                                        -542.2 ps; hold
                                                        -382.9 / -365.6 ps
flat timing, scan shift (SS / FF)      0 ps             setup met; hold     ``flat_timing.tcl``          c91e9b3
                                                        -1,528.9 / -991.9
                                                        ps
top scan shift, final netlist          every chain      28 chains, 38,750   ``scan_shift_sim.py``        2add264
                                                        flops flushed
top whole sign-off                     SIGNOFF PASS     SIGNOFF FAIL        ``signoff run`` (top)        2add264
                                                        (failed: grid, ir,
                                                        drc, electrical,
                                                        constrained,
                                                        levels; open:
                                                        routing, slack,
                                                        clocks)
partition detailed-route violations,   0                0 (seventeen        ``channel_route`` (fifth)    1c2e048
fifth pass                                              passes)
partition setup, routed, fifth pass    0 ps             -20.8 ps (6 of      ``signoff run`` (partition,  2830958
(SS)                                                    16,613 endpoints)   fifth pass)
partition hold, routed, fifth pass     0 ps             met in both modes   ``signoff run`` (partition,  2830958
                                                        at SS, TT and FF    fifth pass)
partition slew, routed, fifth pass     at most 0.32 ns  163 pins over,      ``signoff run`` (partition,  2830958
(SS)                                                    worst 0.380 ns      fifth pass)
partition starting utilization,        62%              61.5%               ``report_targets.tcl``       1c2e048
fifth pass                                                                  (6_final)
partition SLVT share and hold          at most 32%;     20.4%; 2.10%        ``report_targets.tcl``       1c2e048
buffers, fifth pass                    at most 10%      (cross-level 0.78,  (6_final)
                                                        scan shift 1.00,
                                                        other 0.31)
partition scan shift, fifth pass       every chain      5 chains, 8,306     ``scan_shift_sim.py``        1c2e048
                                                        flops flushed
top global-route overflow,             0                0 after 6 extra     ``top_strip`` (F)            c16d194
placement F                                             iterations
top setup at global route,             0 ps             -143.7 ps before    ``top_strip`` (F)            c16d194
placement F (SS)                                        repair, +0.002 ps
                                                        after (estimates)
top hold at global route,              0 ps             -57.4 ps before     ``top_strip`` (F)            c16d194
placement F                                             repair; repair
                                                        unfinished
partition whole sign-off, fifth        SIGNOFF PASS     SIGNOFF OPEN        ``signoff run --record``     fdd37bf
pass                                                    (open: slack,       (partition, fifth pass)
                                                        electrical)
partition setup, routed, after the     0 ps             +11.3 ps            ``signoff run --record``     bd624a9
threshold-voltage ECO (SS)                                                  (partition, after the ECO)
partition slew, routed, after the      at most 0.32 ns  125 pins over,      ``signoff run --record``     bd624a9
threshold-voltage ECO (SS)                              worst 0.369 ns      (partition, after the ECO)
partition SLVT share, after the ECO    at most 32%      20.47%              ``report_targets.tcl``       436b3ae
                                                                            (6_final)
partition whole sign-off, after the    SIGNOFF PASS     SIGNOFF OPEN        ``signoff run --record``     bd624a9
threshold-voltage ECO                                   (open: electrical)  (partition, after the ECO)
top hold at global route, placement    0 ps             -72.6 ps before     ``top_strip`` (G)            6d4afde
G                                                       the bulk chains,
                                                        -16.8 ps after
                                                        (8,369 buffers)
top detailed-route violations,         0                11,683 after three  ``top_strip`` (G)            6d4afde
placement G                                             of ten passes
                                                        (stopped)
top setup and hold at global route,    0 ps             -32.6 ps setup,     ``top_strip`` (H)            d6db35f
placement H                                             -4.6 ps hold
                                                        (estimates)
top detailed-route violations,         0                33,098 after its    ``top_strip`` (H)            d6db35f
placement H                                             first pass (given
                                                        one)
top setup and hold at global route,    0 ps             -19.2 ps setup,     ``top_strip`` (I2)           16a2ee2
placement I2                                            -8.0 ps hold
                                                        (estimates)
top hold buffers, placement I2         at most 10%      3.65% (macro pin    ``report_targets.tcl`` (I2   16a2ee2
                                                        2.78%)              5_1_grt and 6_final)
top detailed-route violations,         0                4 after ten passes  ``top_strip`` (I2)           16a2ee2
placement I2                                            (19,884 after the
                                                        first)
top SLVT share, placement I2           at most 32%      10.97% (after the   ``report_targets.tcl`` (I2   16a2ee2
                                                        threshold-voltage   6_final)
                                                        ECO)
top setup and hold at global route,    0 ps             -14.0 ps setup,     ``top_strip`` (I3)           12b1eae
placement I3                                            -4.1 ps hold
                                                        (estimates)
top hold buffers, placement I3         at most 10%      2.21% (macro pin    ``report_targets.tcl`` (I3   12b1eae
                                                        1.42%)              5_1_grt)
partition register mean at top (SS),   at most 595 ps   592.1 to 603.1 ps   ``top_strip`` (I3)           12b1eae
placement I3                                            (tree-stage
                                                        estimate)
top setup, routed, placement I2        0 ps             met at SS, TT and   ``signoff run`` (top, I2)    b20f7d9
(func)                                                  FF
top hold, routed, placement I2         0 ps             func -0.7 ps (FF,   ``signoff run`` (top, I2)    b20f7d9
                                                        2 endpoints); scan
                                                        shift -70.9 ps
                                                        (SS, 191)
top routing markers, placement I2      0                4 (M4 spacing)      ``signoff run`` (top, I2)    b20f7d9
top slew, placement I2 (SS)            at most 0.32 ns  102 pins over,      ``signoff run`` (top, I2)    b20f7d9
                                                        worst 0.421 ns
top IR drop, placement I2              at most 2.0%     3.45% VDD, 2.82%    ``signoff run`` (top, I2)    b20f7d9
                                                        VSS
top lvs, placement I2                  pass             pass                ``signoff run`` (top, I2)    b20f7d9
top scan shift, final netlist,         every chain      28 chains, 38,722   ``scan_shift_sim.py``        16a2ee2
placement I2                                            flops flushed
flat timing, func (SS / FF),           0 ps             setup -34.6 /       ``flat_timing.tcl``          f46fddf
placement I2                                            +257.1 ps; hold
                                                        +14.3 / +1.1 ps
flat timing, scan shift (SS / FF),     0 ps             setup met; hold     ``flat_timing.tcl``          f46fddf
placement I2                                            -122.9 / -75.9 ps
core_clk skew across levels (SS),      at most 100 ps   133.2 ps            ``clock_skew.tcl``           f46fddf
placement I2
top whole sign-off, placement I2       SIGNOFF PASS     SIGNOFF FAIL        ``signoff run --record``     b20f7d9
                                                        (failed: drc, on a  (top, I2)
                                                        stale open row
                                                        only; open:
                                                        routing, slack,
                                                        clocks,
                                                        electrical, ir,
                                                        levels)
top setup and hold at global route,    0 ps             -21.1 ps setup,     ``top_strip`` (I4)           37248a6
placement I4                                            -14.2 ps func
                                                        hold, -8.1 ps
                                                        scan-shift hold
                                                        (estimates)
top detailed-route violations,         0                1,001 after ten     ``top_strip`` (I4)           37248a6
placement I4                                            passes, all but
                                                        two round the
                                                        ingress FIFO
                                                        macros
top setup, routed, placement I4        0 ps             -47.7 ps (25        sign-off timing checks       37248a6
(func, SS)                                              endpoints, beside   alone (top, I4)
                                                        the ingress
                                                        macros)
top hold, routed, placement I4         0 ps             func -36.6 ps (FF,  sign-off timing checks       37248a6
                                                        115); scan shift    alone (top, I4)
                                                        -36.6 ps (FF,
                                                        127), cross-domain
                                                        paths and removal
                                                        met
top slew, routed, placement I4 (SS)    at most 0.32 ns  7 pins over, worst  sign-off timing checks       37248a6
                                                        0.322 ns            alone (top, I4)
top register clock slew, placement I4  at most 60 ps    met (clocks check)  sign-off timing checks       37248a6
                                                                            alone (top, I4)
top hold buffers and SLVT share,       at most 10%; at  3.27% (macro pin    ``report_targets.tcl`` (I4   37248a6
placement I4                           most 32%         1.77, crossing      6_final)
                                                        0.34, scan shift
                                                        0.31, other 0.83);
                                                        11.33%
top IR drop, bumps at half the pitch   at most 2.0%     3.11% VDD, 2.24%    sign-off ir check alone      37248a6
over the tiers, placement I2                            VSS                 (top, I2)
=====================================  ===============  ==================  ===========================  =======

Run names such as ``top_cts`` are records in ``runs/``; top7, top8, top10
and top10b are runs within ``top_route``. ``report_targets.tcl`` ran on the partition's
``2_floorplan``, ``5_1_grt`` and ``6_final`` databases and on the top's
``3_place``. The fifth pass's figures come from its whole ``signoff run``
on the tree of commit 2830958 and from ``report_targets.tcl`` and
``scan_shift_sim.py`` on its ``6_final``. The fourth pass's whole ``signoff run`` read the fourth pass's
GDS and routed database (floorplan at commit b6c6e03, routed with the flow of
f348eb1 and ``DETAILED_ROUTE_END_ITERATION = 6`` given to the run, no ECO)
in all three runs (the first from the tree of commit e4d5c45, the third
from 5e0be2e). The top's whole run read its first routed GDS and database
(commit 2add264). The reports lie in the build folder; their figures are in
``signoff/pending``, ``runs/channel_route.rst`` and ``runs/top_route.rst``.
``runs/signoff.csv`` is written by ``signoff run --record`` (last written,
for the partition, by its whole run after the threshold-voltage ECO, tree of
commit bd624a9, and for the top by placement I2's whole run, tree of commit
b20f7d9).



Top figures of placement I5 at commit 8854436
---------------------------------------------

The top's figures below were the README's until the top was routed from
the RTL of commit 35cf8a7 (run ``relayout2``). They are kept as they were
written; they describe placement I5 of run ``top_strip`` (RTL before
commit 35cf8a7, flow of commit d4182b9), whose build folder no longer
exists.

* **Top (bw_top): not signed off.** Its layout from the RTL of commit
  35cf8a7 (run ``relayout``, flow of commit 5163429) reached the global
  route with no overflow. Its scan-shift hold step left -322.7 ps
  (estimate) on lane 3's reset pipeline, whose first stage the tree
  builder had put on a copy of the lane's test clock multiplexer (a
  scratch session showed the copy right after ``clock_tree_synthesis``);
  the scan legs, padded after the tree, reach only the original
  multiplexers. Its detailed route stopped in the first pass with DRT-0255
  on the scan_clk port, whose M7 column lies over a grid strap on M5 on
  this die. Neither was mended, and no top from the current RTL is routed.
  The last top layout with figures is placement I5 (run ``top_strip``),
  built from the RTL before
  commit 35cf8a7 on a build folder that no longer exists. Its figures,
  below and in ``signoff/pending``, are those of that layout: its detailed
  route left 238 markers at the ingress FIFO macros' pins, and sign-off's
  timing checks on it left func setup -43.4 ps at SS, func hold -15.1 ps
  at FF, scan-shift hold -36.2 ps at FF and 85 slew pins at SS; lvs failed
  on 26 shorts and the static drop was 3.05% on VDD against 2.0%. The
  top's last whole ``signoff run`` is placement I2's (flow of commit
  16a2ee2, tree of commit b20f7d9): SIGNOFF FAIL.

=====================================  ===============  ==================  ===========================  =======
Target                                 Limit            Measured            Run                          Commit
=====================================  ===============  ==================  ===========================  =======
channels between partitions            at most 8 um     5.99 to 6.14 um     ``report_targets.tcl`` (top  d4182b9
                                                                            I5, 6_final)
top global-route overflow              0                0                   ``top_strip`` (I5)           d4182b9
top setup and hold at global route     0 ps             setup -21.1 ps,     ``top_strip`` (I5)           d4182b9
                                                        func hold -14.2
                                                        ps, scan-shift
                                                        hold -30.1 ps
                                                        (estimates)
top detailed-route violations          0                238 after ten       ``top_strip`` (I5)           d4182b9
                                                        passes (236 at the
                                                        ingress FIFO
                                                        macros)
top setup, routed (func)               0 ps             -43.4 ps at SS (8   sign-off timing checks       5b2296e
                                                        endpoints); +161.3  alone (top, I5)
                                                        ps at TT, +262.6
                                                        ps at FF
top hold, routed                       0 ps             func met at SS,     sign-off timing checks       5b2296e
                                                        -4.4 ps at TT,      alone (top, I5)
                                                        -15.1 ps at FF
                                                        (43); scan shift
                                                        -8.4 ps at SS,
                                                        -6.8 ps at TT,
                                                        -36.2 ps at FF
                                                        (54)
top slew, routed (SS)                  at most 0.32 ns  85 pins over,       sign-off timing checks       5b2296e
                                                        worst 0.395 ns      alone (top, I5)
top register clock slew                at most 60 ps    65.9 ps at TT on    sign-off timing checks       5b2296e
                                                        one pin             alone (top, I5)
top hold buffers                       at most 10%      2.94% (macro pin    ``report_targets.tcl`` (top  d4182b9
                                                        1.77, crossing      I5, 6_final)
                                                        0.34, scan shift
                                                        0.31, other 0.50,
                                                        cross-level 0.02)
top SLVT share                         at most 32%      11.34%              ``report_targets.tcl`` (top  d4182b9
                                                                            I5, 6_final)
top routing markers (sign-off)         0                238 rule markers    sign-off routing check       5b2296e
                                                        and 48 shorts, all  alone (top, I5)
                                                        but one at x 418
                                                        to 421 um, y 289
                                                        to 296 um
top lvs                                pass             fail: 26 shorts,    sign-off lvs check alone     5b2296e
                                                        at the detailed     (top, I5)
                                                        route's unrepaired
                                                        shorts
top IR drop                            at most 2.0%     3.05% VDD (21.3     sign-off ir check alone      5b2296e
                                                        mV), 2.23% VSS      (top, I5)
                                                        (15.6 mV)
IR drop summed over the levels         at most 3%       VDD 24.07 mV, VSS   ``check_ir.py`` (partition   5b2296e
                                                        19.26 mV against    bd624a9, top I5)
                                                        18.9 mV (3% of
                                                        0.63 V)
flat timing, func (SS / FF)            0 ps             setup -43.4 /       ``flat_timing.tcl`` (I5)     5b2296e
                                                        +262.6 ps; hold
                                                        +15.1 / -15.1 ps
flat timing, scan shift (SS / FF)      0 ps             setup met; hold     ``flat_timing.tcl`` (I5)     5b2296e
                                                        +0.1 / -36.2 ps
core_clk partition register means      at most 595 ps   613.6 to 672.7 ps   ``clock_skew.tcl`` (I5,      5b2296e
(SS)                                                                        flat, func)
core_clk skew across levels (SS)       at most 100 ps   167.7 ps            ``clock_skew.tcl`` (I5,      5b2296e
                                                                            flat, func)
top scan shift, final netlist          every chain      28 chains, 38,722   ``scan_shift_sim.py`` (I5)   d4182b9
                                                        flops flushed
top whole sign-off                     SIGNOFF PASS     SIGNOFF FAIL        ``signoff run --record``     b20f7d9
                                                        (failed: drc, on a  (top, I2)
                                                        stale open row
                                                        only; open:
                                                        routing, slack,
                                                        clocks,
                                                        electrical, ir,
                                                        levels)
=====================================  ===============  ==================  ===========================  =======

* **Top routing.** Placement I5's detailed route leaves 238 markers after
  ten passes, 236 of them at the west pins of the ingress FIFO macros
  (x 400 to 440 um, y 280 to 300 um), on the FIFO's write data and the
  logic beside it. That window holds 154 more cells than on placement I2,
  whose route was clean there: 100 scan-shift chain buffers, most of them
  on the Gray-code synchronizers whose D hold check the scan-shift
  constraints now drop (commit 79d5793, after I5's chains were built), 69
  repair buffers for slew, and 30 more bulk hold buffers. No ECO has
  rerouted that window, and the flow with the new constraints has not been
  run. sign-off's routing check alone on I5 reads the same 238 markers
  in 24 rule items, and 48 shorts, all but one
  within 3 x 7 um at the FIFO macros' west pins (x 418 to 421 um, y 289 to
  296 um); its lvs check finds 26 of those shorts.
* **Top timing** (sign-off's timing checks alone on I5, tree of commit
  5b2296e):

  - func setup -43.4 ps at SS on 8 endpoints, ``u_parser.slot`` into
    ``u_parser.slot_data`` beside the FIFO macros;
  - func hold -15.1 ps at FF on 43 endpoints and -4.4 ps at TT on one,
    scan links within ``u_parser`` (``u_parser.h3_tag[3]`` into
    ``u_parser.prb[3]``). Those links join top register groups whose
    routed clock arrivals at SS spread by 55 ps on I5 (81 ps on I4), where
    the tree's estimate had them within 21 ps (``runs/top_strip.rst``);
  - scan-shift hold -36.2 ps at FF on 54 endpoints (``u_regs.hold_addr``
    into ``u_regs.access_addr``, across cfg_clk and core_clk), -8.4 ps at
    SS on 18 (``fh_tdata`` into ``u_ingress_fifo.ram_wd``) and -6.8 ps at
    TT on 2. The scan legs are padded to equal means at SS; at FF, on the
    global route, the fh_clk registers saw scan_clk about 150 ps before
    the core_clk registers beside them (the cfg_clk ones were not
    measured so), and a scan-shift chain stops at eight buffers;
  - slew over 0.32 ns on 85 pins at SS (worst ``_64293_/A2``, 0.395 ns),
    84 at TT and 93 at FF, in both modes.

  No hold or slew ECO has been run on the routed top.
* **Top clocks.** One register clock pin, ``u_smp_rst_pipe3.stage1``,
  reaches 65.9 ps of slew at TT against 60 on I5 (I4 passed); the flow
  buffers a register clock pin only above 75 ps on the global route.
* **Top static drop.** Fed at the plan's bump sites (four points on the M9
  strap under each 16 um pad, at half the pitch over the tiers and the
  row; ``scripts/bump_sources.tcl`` writes ``signoff/bw_top.bumps.toml``):
  sign-off's ir check alone on I5 reads 3.05% on VDD (21.3 mV at
  ``clkbuf_1_0__f_clock_south_1_net``, in the first row above the south
  tier) and 2.23% on VSS (15.6 mV at ``u_ingress_ram0``) against 2.0%, and
  summed with the partition's (0.40% on VDD, 0.52% on VSS) the drop is
  24.07 mV on VDD and 19.26 mV on VSS (``scripts/check_ir.py``) against
  18.9 mV, 3% of the 0.63 V supply at SS.
  The cells over 2% sit in the first rows beyond the SRAM grid's
  1 um halo, whose rails the grid's M5 stubs miss; a halo of 0.8 um above
  and below the macros reaches them in a floorplan that was not placed or
  routed, and the flow still has the 1 um halo. The levels check reads the
  partition's own run, which is SIGNOFF FAIL on its sixth pass, so it
  leaves the top open.
* **Clock insertion and skew** (``scripts/clock_skew.tcl``, flat, I5
  routed, func at SS): the partitions' core_clk register means are
  613.6 to 672.7 ps against 595 (``u_channel1`` the latest; the others 613.6
  to 620.7 ps), the top's registers 570.5 to 638.3 ps and the macro clock
  pins 521.7 to 638.1 ps, and core_clk's skew is 116.6 ps within the top
  level and 167.7 ps across levels against 80 and 100; the smp_clk lanes
  reach 115.0 to 120.8 ps of skew across levels, and smp_clk3's top
  registers 378.6 ps against 350. At FF, core_clk's skew is 94.0 ps within
  the top and 115.9 ps across levels. In scan shift every register now sees
  scan_clk (8,306 per partition; the 8,024 behind the engine's clock gates
  had seen none on I2), and scan_clk's insertion at the top's registers,
  704.8 ps at SS, exceeds the 350 ps that the plan allows.
* **Flat timing** (``scripts/flat_timing.tcl`` in OpenSTA, both levels'
  final netlists from sign-off and their extracted SPEF, ``read_spef
  -path`` for each partition copy, with the partitions' own crossing
  exceptions): on I5 func setup is -43.4 ps at SS (TNS -92.7 ps; one
  partition boundary pin at -3.1 ps) and +262.6 ps at FF, func hold
  +15.1 ps at SS and -15.1 ps at FF (TNS -223.2 ps), scan-shift setup met,
  and scan-shift hold +0.1 ps at SS and -36.2 ps at FF (TNS -419.8 ps).
  The func setup and the FF hold misses equal sign-off's top-level
  figures; at SS in shift mode the flat session reads +0.1 ps where
  sign-off's top-level run reads -8.4 ps (``fh_tdata[54]`` into
  ``u_ingress_fifo.ram_wd[54]``), which was not traced. The boundary
  measure reads each partition pin's slack at the leaf pins behind it and
  was not shown failing on a bad input.
* **Not run:** the whole ``signoff run`` on I5, so its drc, RTL and
  netlist checks and levels stand at I2's whole run; any routing ECO on
  either level's current database; a routed top from the RTL of commit
  35cf8a7. ``make signoff`` as one target from a clean checkout has not
  been run. The sixth partition pass is the first layout built by
  ``make`` on an empty build folder (``make channel-abstract
  NUM_CORES=11``), and whether a second run repeats it exactly was not
  tried. ``flow/flow.mk`` leaves the rerouting ECO
  (``flow/common/eco.tcl``) out unless ``BW_RUN_ECO = 1``.
