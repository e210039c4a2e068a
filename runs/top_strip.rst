..
   ===========================================================================
   top_strip.rst
   Top placements D, E and F: the north strip, the ingress macros and the row
   ===========================================================================

Top placements D, E and F
=========================

Run ``top_fence`` ended with placement C: the top's logic fenced into the
strip north of the macro tiers through the flow's global placement. Its
global route still missed setup by 764.3 ps, with 709 gcells congested at
the end, 588 of them in the strip. This run looked for the cause in the
layout and took three placements to global routing. All three used the
partition views of the fourth partition pass (the one routed in run
``channel_route``), so their partition timing is that layout's, not the
fifth pass's.

What placement C showed
-----------------------

The strip's cells were binned by x in 50 um steps from C's placed database.
Only 250 um of the strip's 868 um held logic, at 44 to 56% local
utilization around the two ingress FIFO macros in the middle; the rest held
1 to 8%. The congestion report put 250 + 157 + 118 + 58 of the congested
gcells in the 50 x 40 um around those macros, and 121 more on one clock net
over partition 1. Each fakeregfile_64x64 is 8.36 x 28 um with all 210 pins
on its west edge on M4, and the strip was 35 um tall, so the macros left 5
um of rows beneath them, and the second macro's pins faced the first
macro's back across a 4 um gap.

Global routing gave every gcell over the partition row no capacity on any
layer up to M7 (capacity and usage 9 of 9 on M7 at every gcell sampled over
partition 1 in C's database; the partition's abstract has obstructions on
M1 to M6 only, and the cause of the M7 blockage was not found). In the
routed placement A no signal wire runs on M7 over a partition. Nets with
pins on both sides of the row were routed straight across it with overflow:
four smp reset nets into the partitions' south-edge reset pins, and the
south macro tiers' clock branches, whose root buffers the tree builder had
moved beneath the row while their taps stayed in the strip.

Placement D: a deeper strip
---------------------------

The strip was made 54.0 um tall in place of 36.18 (die 870.048 x 318.600
um). Global placement put the logic in a rounder cluster around the macros,
and the strip's rows beneath the macros filled. At global route (25 extra
iterations, congestion allowed, no repair), compared with C:

=====================================  ===========  ===========
Figure                                 C            D
=====================================  ===========  ===========
congested gcells, 5 / 10 extra iter.   2,110 /      1,695 /
                                       1,407        1,241
congested gcells at the end            709          850
  of them around the ingress macros    (about 580)  343
  of them over the partition row       121          about 500
setup / hold, estimated, SS            -764.3 /     -773.0 /
                                       -255.8 ps    -159.2 ps
hold buffers after the tree            965          801
=====================================  ===========  ===========

Around the macros, 290 of the congestion report's entries named the
macros' write data and 221 the fronthaul data; eight nets crossed the row
(968 of the 1,241 gcells at ten iterations). The worst paths were again
NAND2x1 and NOR2x1 gates driving nets that the route had stretched (440 ps
of slew, 695 ps for one stage), which the flow's own repair after global
routing would have mended had it not been turned off for the top.

Placement E: macros back to back, repeaters in the channels, repair
----------------------------------------------------------------------

Three changes went into placement E (flow of this run):

* The two ingress macros stand back to back, the first unmirrored (pins
  west) and the second mirrored (pins east), 2.16 um apart, so that each
  one's pins face open rows.
* Every signal net with pins on both sides of the partition row gets a
  repeater in the channel or margin nearest its driver, half-way up the row
  (``flow/bw_top/row_crossing.tcl``, after scan stitching): 11 nets, the four
  smp reset nets, the four smp_clk inputs ahead of their multiplexers and
  three scan and test nets. The clock multiplexers' outputs are left to the
  trunk, which now feeds each south tier's branch through a buffer in the
  channel nearest its tap.
* The global-route step repairs design rules and timing on the global
  route's parasitics, with incremental routing after each repair, as the
  flow's own step does.

The first try stopped in the hook with ``EST-0104 inconsistent parasitics
state`` at the first ``insert_buffer``: scan stitching had edited the
netlist through the database after the placer's timing-driven rounds. The
hook now estimates the parasitics again before inserting.

Global routing converged with no overflow on any layer after 22 extra
iterations, the first top to do so (263 congested gcells after 5, 7 of them
vertical)::

   M2   4147328   332788   8.02%   0 / 0 / 0
   ...
   Total 24937016 2623360 10.52%  0 / 0 / 0

Before repair it read -560.5 ps of setup and -76.9 ps of hold (estimates).
The tree needed 1,850 hold buffers against D's 801; most of the extra ones
stand on the south tiers' write data pins, whose branch now runs through a
channel and whose lead over the partition registers was balanced at SS
only. The remaining congestion after five iterations lay west of the first
macro, where the fronthaul data nets, whose pins stand right above the
macros, ran round them on M6 (365 entries).

Placement F: the macros half-way up the strip
---------------------------------------------

The macros were moved from the strip's north edge to half-way up it, so
that about 12 um of rows lie above and below them.

Global routing converged with no overflow on any layer after 6 extra
iterations (one congested gcell after 5), and before repair it read
-143.7 ps of setup and -57.4 ps of hold (estimates at SS and FF)::

   M2   4147293   320851   7.74%   0 / 0 / 0
   ...
   Total 24937127 2553930 10.24%  0 / 0 / 0

The repair that followed met setup: ``repair_design`` mended 32 slew
violations with 29 buffers in 55 s, and ``repair_timing`` found 469
endpoints short and ended at +0.002 ps with 195 cells resized (189 to a
faster Vt) and 17 buffers. Its hold repair then found 3,108 endpoints short
(-41.6 ps, most of them write-data pins of the macros, which the plan
budgets one or two delay cells each) and was stopped after 1,300 rounds
(about 1 h 30 min) at -41.2 ps and -16.8 ns in all, so F has no
global-route database.

=====================================  ===========  ===========  ===========
Figure                                 D            E            F
=====================================  ===========  ===========  ===========
congested gcells after 5 extra iter.   1,695        263          1
extra iterations to no overflow        not reached  22           6
                                       (850 left    
                                       after 25)
setup before repair, SS (estimate)     -773.0 ps    -560.5 ps    -143.7 ps
hold before repair (estimate)          -159.2 ps    -76.9 ps     -57.4 ps
setup after repair (estimate)          no repair    -389 ps,     +0.002 ps
                                                    repair
                                                    stopped
hold buffers after the tree            801          1,850        1,597
=====================================  ===========  ===========  ===========

Placement E's setup repair made no headway past about -389 ps in 470
rounds (35 minutes) on ``u_parser.slot_data``, whose select comes from the
parser's state through an adder and fans out to 512 flops round the
macros, and was stopped; the same path met after repair in F.

None of D, E and F was routed in detail or signed off, and F's hold repair
was stopped unfinished. All three rest on the fourth partition pass's views,
not on the fifth pass's.

Placement G: F's flow on the fifth pass's views
------------------------------------------------

G is F's flow run again from synthesis on the fifth partition pass's views
(5 threads, build folder ``bw_top_g``). Its tree stage read the views from
before the partition's threshold-voltage ECO; the global route and the
stages after it read those written after it. The tree stage::

   clock_trunk: 207 padding buffers, partition insertion 238.8 ps from its slow view, common pin arrival 378.5 ps
   [INFO RSZ-0046] Found 927 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1123 hold buffers.            (final hold +10.008 ps)

Global route, first session (``global_route.tcl``): no overflow; before
repair, setup -90.8 ps and hold -55.76 ps; the setup repair ended at
+0.016 ps (622 endpoints); the hold repair then found 2,884 endpoints short.

Why hold falls at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One path, ``u_channel0`` into ``u_ch0_buf1_2.u_macro/addr_in[6]``, timed at
FF on the tree stage's database in three ways:

=========================================  ============  ============  ============
Figure (FF, min)                           M5 clock      platform      global
                                           estimate      estimate      route
=========================================  ============  ============  ============
wire, ``clock_pin_0`` to the partition's   55.5 ps       55.5 ps       27.2 ps
clock pin
``clock_feed_0`` to the pad after it       29.9 ps       81.2 ps       82.4 ps
(in the channel, to the south gap)
macro clock pin arrival                    401.3 ps      561.9 ps      453.1 ps
hold slack                                 +22.8 ps      -69.9 ps      -46.5 ps
=========================================  ============  ============  ============

The tree stage judges hold on the M5 estimate (``flow/common/pre_cts.tcl``),
where the path had 22.8 ps to spare, so it got no buffer. On the route, the
partition pin's wire is half the estimate and the south branch's long net
through the channel is nearly three times it. Neither delay scales with the
corner, while the partition's own insertion does (212 to 266 ps at SS, 130
to 164 ps at FF in its views), so the macros, balanced 40 ps ahead at SS,
come after the partition's registers at FF. Putting the clock nets on M4 to
M7 in the global route (commit b089281) left the
worst hold at -55.76 ps, the same as without it.

Hold chains in bulk
~~~~~~~~~~~~~~~~~~~

The resizer's hold repair on the route's parasitics adds one buffer a round
(F: 1,300 rounds in 1.5 hours). ``flow/bw_top/hold_bulk.tcl`` instead gives
each endpoint short of the 10 ps margin its whole chain of ``BUFx2`` at
once, sized from its slack and a buffer's delay at FF, within its setup
slack. Tried on the tree stage's database with a 40 ps margin (placement
parasitics): 9,033 endpoints chained in about three minutes, one buffer
giving 13.6 ps at the median (10.4 to 23.9).

Two tries inside the global-route session failed. With the route's
parasitics live, each insertion updated the route's estimate, and the first
round had not ended after 15 minutes; it was stopped. With the insertions on
placement parasitics, the detailed placement after them crashed inside the
incremental route::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    6# dpl::Opendp::detailedPlacement(...)

The hold step is now a session of its own (``flow/bw_top/hold_route.tcl``,
commit 6d4afde): it reads the database that the first session saved after
its setup repair, routes it from scratch, sizes the chains on that route
(a buffer taken as 11 ps at FF), inserts them on placement parasitics,
legalizes, and routes from scratch again for the guides::

   hold_route: before hold      worst slack max -16.94, min -72.62
   hold_bulk: 3115 endpoints chained, 0 left for want of setup slack
   hold_route: 8369 hold buffers in bulk
   [INFO GRT-0096] ... Total 24937171 2566212 10.29%  0 / 0 / 0
   hold_route: after hold       worst slack max -96.54, min -16.75, tns max -453.48

The same database timed on the placement estimate reads +33.5 ps of setup
with no endpoint short: the setup misses on the route come from the route.


Detailed route of G
~~~~~~~~~~~~~~~~~~~

The detailed route was given ten passes on 11 threads. The first three
read::

   [INFO DRT-0199]   Number of violations = 32084.     (54 min)
   [INFO DRT-0199]   Number of violations = 12317.     (42 min)
   [INFO DRT-0199]   Number of violations = 11683.     (13 min)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0    995     60    689     18    568     20    123
   eolKeepOut           0   1932      0   1212      0   1779      0    510
   Metal Spacing       23    231      0    779      0    207      0     84
   CutSpcTbl            0      0      0      0    340      0    365      0

The fourth pass stood at 10,315 at 40%, and the run was stopped after
2 h 3 min, with six more passes to go at 13 to 42 minutes each and the
count falling by a few percent a pass. The first routed top (run ``top_route``)
had read 18,891, 2,435 and 1,245 after its first three passes.

The layout picture after the hold chains (``runs/bw_top_5_1_grt.png``,
hold buffers in green) shows where they went: into the narrow pin
channels between the macro pairs, where each macro has its 210 pins on one
edge. The router's violations were not located, so that they lie there is
a guess, and H's first pass (below) did not bear it out. ``hold_bulk.tcl``
now stands a macro pin's chain at its net's driver, for the write data a
partition pin on the partition's edge.

Hold chains at the driver (placement H)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hold_route.tcl`` was run again on G's database before hold, with a
macro pin's chain stood at its net's driver (build folder ``bw_top_h``,
12 threads). The same 3,115 endpoints got the same 8,369 buffers, which
now stand mostly along the partitions' edges
(``runs/bw_top_5_1_grt_driver.png``)::

   hold_route: after hold       worst slack max -32.58, min -4.64, tns max -1858.91
   [INFO GRT-0096] ... Total 24937171 2567953 10.30%  0 / 0 / 0

=====================================  ==============  ==============
Figure after the hold chains           G (at the pin)  H (at driver)
                                       (estimates)     (estimates)
=====================================  ==============  ==============
setup, worst                           -96.5 ps        -32.6 ps
setup, total                           -453.5 ps       -1,858.9 ps
hold, worst                            -16.8 ps        -4.6 ps
global-route overflow                  0               0
=====================================  ==============  ==============

``report_targets.tcl`` on H's global-route database, once it counted the
bulk chains as hold buffers (commit 3526dba)::

   hold buffers, macro pin            647.57 um2, 10.43 % (8883) reported               -
   hold buffers, all                  691.97 um2, 11.14 % (9492) at most 10 %           FAIL

The chains cost more than the hold-buffer budget allows; the plan budgets
4% on macro pins. They make up for a clock that brings the macros after the
partitions' registers at FF, and the lasting cure is a macro branch whose
delay is in buffers, so that the lead holds at both corners.

H's first detailed-route pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

H's detailed route was given its first pass alone (14 threads, 29 min)::

   [INFO DRT-0199]   Number of violations = 33098.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   Short                0      1   3462    199   1397     38    844     61    353
   eolKeepOut           0      0   6915      0   2578      0   2201      0    379
   Recheck             12      0   3045      0   2017      0    741      0    356

That is G's count (32,084), so where the chains stand does not decide the
first pass. The router's report places the markers: of 27,197 listed,
about 24,000 lie in the north strip (y 260 to 318 um) between x 250 and
500 um, round the ingress FIFO macros, where the top's logic is densest
(the orange cluster in the pictures); 980 name a hold-chain net. The
strip's cell density, which the global route's capacity model passes with
no overflow, is the likely cause of the stalled route, and the next thing
to change.

Resuming H's route
~~~~~~~~~~~~~~~~~~

H's one-pass routed database was given to the router as its input (read in
place of the global route's database, 11 threads), to go on from its first
pass. The router stopped 10 minutes in, at 10% of that pass::

   [ERROR DRT-1231] Pin u_parser.h1_payload\[11\]$_DFF_P_/D does not have access point

So each detailed route starts from the global route's database. H's route
was then started again from its global route (11 threads, six passes); its
first pass read 33,098 violations again, and it was stopped in its second
pass once placement I2 (below) was at hand.

Placement I: a lower density
----------------------------

The strip's cells were binned in 20 x 20 um squares. On G's placed database
the densest square held 66.5% of its area in cells (70% on H's global
route, with the chains); the logic filled about ten squares along x round
the ingress macros. Placement I is G's floorplan placed again with
``PLACE_DENSITY`` 0.40 in place of 0.60 (build folder ``bw_top_i``, 4
threads), the tree and global route as G's:

=====================================  ==============  ==============
Figure                                 G (0.60)        I (0.40)
=====================================  ==============  ==============
densest 20 um square, placed           66.5%           44.3%
squares along x holding logic          about 10        about 13
hold buffers after the tree            1,123           1,124
setup / hold before repair, global     -90.8 /         -111.8 /
route (estimates)                      -55.8 ps        -80.4 ps
setup after the setup repair           +0.016 ps       -1.0 ps
bulk hold chains: endpoints, buffers   3,115, 8,369    3,056, 8,759
=====================================  ==============  ==============

Both routed globally with no overflow. Spreading the logic cost nothing in
setup after repair, and the hold misses on the macro pins stayed.

Placement I2: south macro branches in buffers
---------------------------------------------

G's diagnosis (above) traced the lost lead at FF to the south branch: from
its tap it ran through two repair buffers and a feed buffer in the channel,
then 147 um along the gap beneath the row on one net, 232 ps from the tap
at FF on the global route, that net alone 82.4 ps against 30 ps in the
placement estimate on which the branches are balanced. In I2
(``clock_trunk.tcl``, commit 16a2ee2) each south branch leaves the trunk at
the midpoint buffer of its half, which stands over a channel, and has a
repeater every 40 um (``BW_CLOCK_FEED_PITCH``) down that channel and along
the gap: 61 trunk, tap and branch buffers in place of 37. I2 is I's placed
database with that tree (build folder ``bw_top_i2``, 3 threads), and then
the same global route and bulk hold step.

Before the padding (tree stage, SS, placement estimate), I's south macros
led their partition's mean by 25.2 to 38.1 ps, I2's by 63.8 to 76.1 ps; the
padding brought both into the window (I2: 221 pads, south lead 37.1 to
48.8 ps, north 35.0 to 48.2 ps; the partition means stayed at 616.2 to
627.1 ps against 595, as in G and I)::

   hold_route: before hold      worst slack max -25.07, min -56.95
   hold_bulk: 1314 endpoints chained, 0 left for want of setup slack
   hold_route: 2193 hold buffers in bulk
   [INFO GRT-0096] ... Total 24937441 2588595 10.38%  0 / 0 / 0
   hold_route: after hold       worst slack max -19.17, min -7.97

=====================================  ==============  ==============
Figure                                 I               I2
=====================================  ==============  ==============
hold buffers after the tree            1,124           766
setup / hold before repair, global     -111.8 /        -110.2 /
route (estimates)                      -80.4 ps        -56.8 ps
setup after the setup repair           -1.0 ps         -16.3 ps
bulk hold chains: endpoints, buffers   3,056, 8,759    1,314, 2,193
after the chains, setup / hold         -188.4 /        -19.2 /
(estimates)                            -8.5 ps         -8.0 ps
=====================================  ==============  ==============

``report_targets.tcl`` on I2's global-route database::

   hold buffers, macro pin            163.95 um2, 2.78 % (2249) reported               -
   hold buffers, all                  215.71 um2, 3.65 % (2959) at most 10 %           PASS

The top's hold buffers are thus back within the budget (11.14% in H). The
layout picture after the chains is ``runs/bw_top_5_1_grt_i2.png``. The
partition means over 595 ps come from the trunk itself, whose pins arrive
at 373 to 388 ps at SS; that was not changed.

Placement I3: the balance on the route's terms
----------------------------------------------

The clock paths of I2 were timed on its database after the setup repair in
two ways: on the placement estimate, as the balance times them, and on a
fresh global route. At SS, on the path from partition 0's registers to
``u_ch0_buf1_2.u_macro``, the trunk's nets (clock estimate on M5) came
within 4 ps of the route at each stage, while the net from ``clock_pin_0``
into the partition's clock pin read 55.7 ps against 25.8 ps on the route.
Estimated with the clock on M6 or M7 it stayed at 55.7 ps: the estimator
times that net, which ends on the partition's pin, at the platform's
signal wire RC, though its signal type is CLOCK. With signal wires on M5 as
well it read 35.3 ps, and the partition's pin arrived at 332.7 ps at SS
and 225.6 ps at FF against 328.5 and 218.7 ps on the route. The macros had
thus led by about 36 ps less on the route than in the balance.

The balance now estimates signal wires on M5 while it measures, and puts
the platform's estimate back after it (commit 12b1eae). I3 is I2's placed
database with that tree (build folder ``bw_top_i3``, 3 threads):

=====================================  ==============  ==============
Figure                                 I2              I3
=====================================  ==============  ==============
partition means after the tree (SS,    616.2 to        592.1 to
estimate; plan at most 595 ps)         627.1 ps        603.1 ps
padding buffers                        221             195
hold buffers after the tree            766             703
setup / hold before repair, global     -110.2 /        -93.2 /
route (estimates)                      -56.8 ps        -60.6 ps
setup after the setup repair           -16.3 ps        +0.02 ps
bulk hold chains: endpoints, buffers   1,314, 2,193    598, 1,060
after the chains, setup / hold         -19.2 /         -14.0 /
(estimates)                            -8.0 ps         -4.1 ps
top hold buffers (``report_targets``)  3.65%           2.21%
=====================================  ==============  ==============

Both routed globally with no overflow, before and after the chains. The
worst hold before the chains (-60.6 ps) lies on macro write-data pins next
to the channel between partitions 0 and 1 (``u_ch0_buf2_*``,
``u_ch1_buf0_*``: on I2's global route before the chains, 256 of the 294
endpoints short by more than 10 ps at FF), whose data comes from partition
pins nearby; those paths were not traced further.

Detailed route of I2
~~~~~~~~~~~~~~~~~~~~

I2's global route (commit 16a2ee2 flow) was routed in detail with the
flow's ten passes on 12 threads (``run_topg_route`` form of ``make
top-route`` and ``top-final``: route, threshold-voltage ECO, finish, GDS;
build folder ``bw_top_i2``)::

   [INFO DRT-0199]   Number of violations = 19884.   (29 min 50 s)
   [INFO DRT-0199]   Number of violations = 3826.    (32 min 10 s)
   [INFO DRT-0199]   Number of violations = 2502.    (8 min 39 s)
   [INFO DRT-0199]   Number of violations = 273.
   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   5_2_route                       5869          25284

That is 1 h 34 min and 25.3 GB at its peak; antenna check 0 net and 0 pin
violations. G at density 0.60 had read 32,084, 12,317 and 11,683 after its
first three passes, so the strip's density was the cause of the stalled
routes. Four markers remain; the scripted rerouting ECO was not run on
them.

The ECO stage then timed the routed database on extracted parasitics::

   vt_eco: before    worst slack max -53.44, min -0.72, tns max -576.62
   vt_eco: setup round 1, 65 paths under 10.0 ps, 155 cells swapped
   vt_eco: slew round 1, 1024 pins over 300.0 ps, 370 drivers swapped
   vt_eco: after     worst slack max 12.36, min -0.72, tns max 0.00
   vt_eco: 525 cells swapped to SLVT, 667 pins still over 300.0 ps

Finish and GDS took 27 minutes, about 20 of them in the flow's own power
grid analysis, which sign-off repeats with the bumps. ``report_targets.tcl``
on ``6_final``: SLVT 10.97% of the top's cells (32% allowed), hold buffers
3.65% of cell area (2.78% on macro pins).

Sign-off of I2
~~~~~~~~~~~~~~

``build/bw_top`` was pointed at I2's build folder and ``signoff run
signoff/bw_top.toml -j 6 --record`` was run on its GDS and final
database (tree of commit b20f7d9). The check lines, with the time at which
each reported::

   PASS  size         2 of 2 items passed, 50 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  crossings    9 of 9 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 394 s
   PASS  bench        19 of 19 items passed, 716 s
   PASS  rtl, coverage, parasitics, placement
   OPEN  electrical   7 of 13 items passed, 1032 s
   OPEN  slack        38 of 45 items passed, 1036 s
   PASS  corners      11 of 11 items passed, 1041 s
   PASS  grid         7 of 7 items passed, 1086 s
   PASS  power        10 of 10 items passed, 1144 s
   PASS  gatesim      18 of 18 items passed, 1214 s
   OPEN  clocks       11 of 13 items passed, 1816 s
   PASS  constrained, exceptions, sdc
   PASS  lvs          7 of 7 items passed, 1832 s
   PASS  macros       19 of 19 items passed, 2278 s
   OPEN  ir           0 of 2 items passed, 2451 s
   OPEN  routing      4 of 5 items passed, 5237 s
   PASS  mutants      2 of 2 items passed, 5360 s

The open items:

* slack: func setup met at SS, TT and FF. func hold -0.7 ps at FF on 2 of
  25,439 endpoints (``u_channel2/buf0_3_wd[51]`` into
  ``u_ch2_buf0_3.u_macro/wd_in[51]``). Scan-shift hold -70.9 ps at SS on
  191 endpoints (``u_regs.hold_wdata[2]`` into ``u_regs.reg_wdata[2]``),
  -74.5 ps at TT, -75.9 ps at FF; scan-shift removal -128.1 ps at SS
  (``fh_rst_n`` into ``u_fh_rst_sync.stage1``, 4 of 14 endpoints).
* electrical: 102 pins over the 0.32 ns slew limit at SS (worst
  ``place12358/Y``, 0.421 ns), 88 at TT, 175 at FF.
* clocks: one register clock pin at 96.7 ps of slew at TT, against 60
  (``u_regs.u_core_rst_sync.stage1``).
* ir: 3.447% on VDD (24.1 mV, at ``clkbuf_1_0__f_clock_south_1_net``,
  305.7 / 96.4 um) and 2.825% on VSS (19.8 mV, at ``u_channel1``) against
  2.0%, fed at the 408 bump points a rail.
* routing: 4 M4 spacing markers, all between ``chN_twd1_rd[0]`` and the
  macro ``u_chN_twd0``, one in each channel; the detailed route's 4.

The run ended after 2 h 10 min::

   FAIL  drc          3 of 4 items passed, 7810 s
           fail pending/*: nothing fails under the pending row bw_top:drc: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL bw_top (not signed off): 22 passed; failed: drc; open: routing, ir, slack, clocks, electrical, levels

drc passed every rule on all 564 windows; it failed only on the stale
``bw_top:drc`` row of ``signoff/pending``, which is now removed. levels is
open because the partition's own run is SIGNOFF OPEN.

The top's final netlist flushed all 28 scan chains (``scan_shift_sim.py``,
38,722 flops, 1,397 s).

Flat timing of I2
~~~~~~~~~~~~~~~~~

``scripts/flat_timing.tcl`` first read -942.9 ps of func setup at SS. The
worst paths ran from the sample FIFO's entries, on core_clk, to its
``dfe_iq`` registers on smp_clk1, inside a partition: the flat session had
only the top's SDC, so those crossings were timed as synchronous on the
clocks' nearest edges. The partition's own SDC bounds them to one
core_clk period and drops their hold checks. ``flat_setup.tcl`` now
applies that SDC's crossing exceptions to each partition's registers on
the top's clock names (commit f46fddf)::

   flat func slow setup WNS -34.6 TNS -56.3 hold WNS 14.3 TNS 0.0
   flat func fast setup WNS 257.1 TNS 0.0 hold WNS 1.1 TNS 0.0
   flat scan_shift slow setup WNS 4143.8 TNS 0.0 hold WNS -122.9 TNS -5282.6
   flat scan_shift fast setup WNS 4375.4 TNS 0.0 hold WNS -75.9 TNS -2852.9

The func misses at SS are three quasi-static register paths from
``u_regs.shift`` and ``u_regs.gain`` into ``u_channel3``, at the row's far
end; the scan-shift misses run from the reset ports into the reset
synchronizers. ``clock_skew.tcl`` in the same sessions (func, SS): the
partitions' core_clk register means 597.1 to 626.6 ps against 595, the
macro clock pins 510.1 to 635.3 ps, core_clk's skew across levels 133.2 ps
against 100, smp_clk0 to smp_clk3 104.5 to 126.9 ps across levels; in scan
shift, 8,024 partition register clock pins see no clock in the session (not
traced) and scan_clk's insertion exceeds its limits.

Placement I4: the fixes of I2's sign-off in the flow
----------------------------------------------------

I2's whole sign-off left routing, slack, clocks, electrical and ir open.
Each cause was read from that run's reports and its database, and I4 runs
the committed flow with a fix for each from the floorplan on (commit
37248a6; build folder ``bw_top_i4``, 8 threads to global route):

* routing: the 4 M4 spacing markers lay between ``chN_twd1_rd[0]`` and the
  macro ``u_chN_twd0`` below it. The upper twiddle macro abutted the lower
  one, and its ``rd_out[0]`` pin lies 0.048 um above its lower edge, so
  the pin's wire came within the spacing of the lower macro's M4
  obstruction. The upper macro now stands one row higher (``top_twd_gap``,
  0.270 um; placed at 221.856 um, 0.288 um above the lower one's top).
* electrical: the 102 pins over 0.32 ns at SS were on nets that the global
  route's estimate had put under the limit. repair_design now aims 25%
  under it (``SLEW_MARGIN``); the placement's repair then inserted 1,091
  buffers on 552 nets (I: 497 on 270).
* slack, scan shift: in shift mode on routed I2, cfg_clk's registers saw
  scan_clk at a mean of 593.1 ps and core_clk's at 717.9 ps (fh_clk
  747.8, smp_clk0 to 3 621.6 to 675.2 ps; ``scan_legs_route::report`` on
  I2's final database with sign-off's SS SPEF), though the tree stage had
  padded the legs to one mean (cfg_clk was then the latest domain, at
  735.8 ps). The register paths from cfg_clk into core_clk registers
  (``u_regs.hold_wdata`` into ``u_regs.reg_wdata``) missed hold by 70.9 ps,
  and ``fh_rst_n`` missed removal at the fh_clk synchronizer by 128.1 ps.
  The legs are now measured and padded again on the global route
  (``scan_legs_route.tcl``, in ``hold_route.tcl``), and a session with the
  scan-shift SDC gives each endpoint short of hold its chain
  (``shift_hold.tcl``): 30 ps of margin on paths between domains or from
  ports, 10 ps within one domain, within the functional setup slack that
  ``hold_route.tcl`` tabulates.
* clocks: ``u_regs.u_core_rst_sync.stage1`` stood far from its leaf
  (98.2 ps of clock slew at SS on I3's global route). A register clock
  pin over 75 ps at SS on the global route now gets a buffer of its own
  (``clock_sinks.tcl``). A first trial at 55 ps (on a copy of I3) buffered
  37 pins that read 55 to 62 ps, delayed their registers by about 38 ps at
  FF and opened scan-input hold misses of up to 8.6 ps, so the limit was
  raised; on I4 no pin was over it.
* slack, func: the bulk hold chains get a second round on a fresh global
  route.
* ir: the plan halves the bump pitch over the macro tiers where the top's
  share is exceeded; ``bump_sources.tcl`` now does so in the band from the
  south tier's lower edge to the north tier's upper edge (391 VDD and 357
  VSS sites, from 102 and 102). sign-off's ir check alone on I2 then read
  3.114% on VDD and 2.237% on VSS (from 3.447% and 2.825%).

Before the flow took them, the new steps were tried on a copy of I3's
database before its hold chains (build folder ``bw_top_i3t``): the
scan-shift session with the 30 ps margin on every endpoint chained 6,942
endpoints with 10,113 buffers, since most scan links within a domain sit
between 10 and 30 ps; with the margin split by domain it chained 421
endpoints with 1,249 buffers and took shift-mode hold at global route from
-120.4 ps to -3.2 ps (estimates).

I4 through global route (estimates; SS for setup, the worse corner for
hold)::

   clock_trunk: partition registers 593.6 to 600.6 ps after the balance (I3 592.1 to 603.1)
   repair after the tree: 578 hold buffers (I3 703)
   global_route: before repair  worst slack max -88.65, min -58.91
   global_route: setup repaired worst slack max -22.05
   hold_route: before hold      worst slack max -61.03, min -54.88
   scan_legs_route: core_clk 710.2, fh_clk 684.2, cfg_clk 670.1, smp_clk0 650.2,
                    smp_clk1 648.7, smp_clk2 684.2, smp_clk3 658.4 ps; 11 leg buffers
   hold_route: 0 register clock pins buffered
   hold_bulk: 662 endpoints chained, 1,018 buffers
   hold_route: after hold       worst slack max -21.83, min -7.54
   hold_route: after round 2, 1,193 hold buffers in bulk
                                worst slack max -21.07, min -14.16
   scan_legs_route: after, spread of the domain means 43.7 ps
   shift_hold: before           scan shift worst hold -105.20 ps, TNS -1,657.75
   shift_hold: 212 endpoints short of 30 ps across domains or from ports
   shift_hold: 376 endpoints chained with 926 buffers
   shift_hold: after            scan shift worst hold -8.06 ps, TNS -49.49
   [INFO GRT-0096] ... Total 24937982 2591127 10.39%  0 / 0 / 0

The second round of chains did not help: after its fresh route, 51
endpoints missed functional hold by up to 14.2 ps, all of them macro pins
of the south banks ``u_ch0_buf2_2``, ``u_ch0_buf2_3``, ``u_ch2_buf2_2``
and ``u_ch2_buf2_3``, where after the first round the worst had been
7.5 ps: each route moves those macros' long leaf clock wires, and a round
chains what the last route showed. On the copy of I3 the same kind of miss
came from ``u_ch1_twd0``'s clock pin, 124 ps down its leaf's wire (279 ps
of slew at FF, estimate).

Static drop of I2 with the bumps at half the pitch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

sign-off's ir check alone on I2 with the new ``signoff/bw_top.bumps.toml``
(``signoff run --only ir``, 33 min)::

   fail drop/VDD: 3.1139 % (at most 2), 21.8 mV at clkbuf_1_0__f_clock_south_1_net (305.694, 96.39)
   fail drop/VSS: 2.237 % (at most 2), 15.7 mV at u_ingress_ram0.u_macro (429.754, 290.4)

The drop over 2% is local. Of 550,126 VDD supply pins in its voltage
report, 53 read over 14 mV: 46 in the row at y = 96.39 um, the first row
above the south tier's macros, round the south branches' clock buffers,
5 in a pair channel of the north tier at y = 244.9 um, and the two
ingress FIFO macros. Of the VSS pins 13 do: 7 in that pair channel, 4 in
the first row above the north tier (y = 264.6 um) and the two ingress
macros. In the floorplan database the first row above the south tier has
its VDD rail at y = 96.381 to 96.399 um, while the M5 stubs that tie the
rails to M6 in the gap start at 96.907 um (VDD) and 96.637 um (VSS): the
SRAM grid's 1 um halo (``flow/bw_top/pdn.tcl``) ends at 96.376 um, and
pdngen starts each stub at the next rail of its net with room for its
vias, so that row's VDD rail is fed only along its length from the
channels. A floorplan with that halo at 0.8 um above and below the macros
(1.0 um at their sides; build folder ``bw_top_fpx``, floorplan only) starts
the VDD stubs at 96.367 um, over the rail. That floorplan was not placed
or routed, and the flow still has the 1 um halo.

Detailed route of I4
~~~~~~~~~~~~~~~~~~~~

The detailed route (ten passes, 13 threads, 2 h 39 min, 25.5 GB) did not
converge::

   20179 / 5138 / 3849 / 1608 / 1377 / 1327 / 1065 / 1065 / 1027 / 1001 violations

I2 had read 19,884 / 3,826 / 2,502 / 273 / 62 / 33 / 13 / 13 / 4 / 4. All
but two of the 1,001 markers lie in 60 x 20 um round the two ingress FIFO
macros in the north strip (x 400 to 460 um, y 280 to 300 um): 456
end-of-line keep-out, 275 shorts, 105 end-of-line spacing, 87 metal
spacing, 67 cut spacing and 11 cut shorts, on M2 (364), M4 (273) and M3
(237). Their nets are the FIFO's write data (``ingress_wd``, 222 marker
entries), the scan-shift chains (``shift_hold_net_*``, 158) and the logic
beside them. In the 70 x 30 um window round those macros, the global-route
database holds 466 of the 926 scan-shift chain buffers, beside 249 repair
hold buffers and 73 bulk chain buffers (I2: 316 and 43, and no shift
chains), at 37.9% of the window in cells against I2's 35.5%. The shift
chains of the FIFO's paths thus crowded the pins that were already the
strip's hardest to reach, and the twiddle column, whose marker the gap
mends, is clean.

The threshold-voltage ECO then timed the dirty route on extracted
parasitics (func)::

   vt_eco: before  worst slack max -71.10, min -36.63, TNS max -4143.26
   vt_eco: setup round 1, 205 paths under 10.0 ps, 528 cells swapped
   vt_eco: slew round 1, 430 pins over 300.0 ps, 309 drivers swapped
   vt_eco: after   worst slack max -47.70, min -36.63, TNS max -276.02
   vt_eco: 815 cells swapped to SLVT, 307 pins still over 300.0 ps

The pins still over the slew target are led by the loads of
``place10840`` (a BUFx5 of the placement's repair). Finish and GDS
followed (5 min).

Timing sign-off of I4
~~~~~~~~~~~~~~~~~~~~~

sign-off's timing checks alone on I4's final database (``signoff run
--only timing``, 8 jobs, 19 min, tree of commit 37248a6 with the open
rows of that time)::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 7 pins over; worst _64293_/A2 0.3217 ns (at most 0.32)
           fail slew/func/FF: 38 pins over; worst _64293_/A2 0.3386 ns (at most 0.32)
   OPEN  slack        38 of 45 items passed
           fail setup/func/SS: -0.047702 ns, u_parser.slot[1] to u_parser.slot_data[345]; 25 of 25459 endpoints miss
           fail hold/func/SS: -0.007611 ns, u_parser.tok_data[78] to u_parser.tok_data[58]/SI; 6 of 25439 endpoints miss
           fail hold/func/FF: -0.036634 ns, u_parser.h3_tag[3] to u_parser.prb[3]/SI; 115 of 25439 endpoints miss
           fail hold/scan_shift/FF: -0.036634 ns, u_parser.h3_tag[3] to u_parser.prb[3]/SI; 127 of 25480 endpoints miss
   FAIL  clocks       13 of 14 items passed
           fail pending/*: nothing fails under the pending row bw_top:clocks: remove the row
   PASS  parasitics, corners, exceptions, constrained, sdc

So the shift-mode paths between domains, which had failed by 70.9 ps on
I2, are met, and the worst scan-shift misses are the same scan links
within ``u_parser`` that fail in func; ``fh_rst_n``'s removal at
``u_fh_rst_sync.stage1`` reads +54.0 ps at SS (I2: -128.1). The register
clock slew is met at every pin, and the ``bw_top:clocks`` row is removed.
The setup misses lie beside the ingress macros, on the dirty route.
``report_targets.tcl`` on I4's ``6_final``: hold buffers 3.27% of the
top's cell area (2,697: macro pin 1.77%, crossing 0.34%, scan shift 0.31%,
other 0.83%, cross-level 0.02%), SLVT 11.33% of cells. Its hold pattern
now takes the scan-shift chains (``shift_hold_<N>``): before that change
the planted case ``top_hold`` failed on ``shift_hold_1`` (not listed), and
after it the case passes.

The scan-shift chains of the port paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 466 chain buffers round the ingress FIFO macros, 124 chains end on
``u_ingress_fifo.ram_wd`` D pins, whose paths start at the ``fh_tdata``
ports and so had the 30 ps margin; the rest end on the FIFO's Gray-code
synchronizers, status registers and ``u_fh_rst_sync``. ``shift_hold.tcl``
now gives port paths the within-domain margin (10 ps). Rerun on a copy of
I4's database before its hold chains (build folder ``bw_top_i4p``, 6
threads; ``hold_route.tcl`` gave the same 1,018 first-round buffers)::

   shift_hold: 60 endpoints short of 30 ps across domains, 7460 within one domain or from ports
   shift_hold: 330 endpoints chained with 651 buffers
   shift_hold: after, scan shift mode  worst slack min -11.87, TNS min -61.09

239 of the 651 buffers stand in the 70 x 30 um window round the FIFO
macros (I4: 466 of 926), and the window holds 37.2% of its area in cells
(I4 37.9%, I2 35.5%). That database was not routed in detail.

Placement I5: the port chains at the die's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``shift_hold.tcl`` now places the chain of a path from a port at that
port's input buffer on the die's edge (commit d4182b9), where the FIFO's
write-data paths begin. I5 is I4's floorplan, placement and tree (4_cts)
with the global-route steps run again by the committed flow (build folder
``bw_top_i5``, 8 threads): ``hold_route.tcl`` took 15 min and gave the
same chains as I4 (1,018 buffers in the first round and 175 in the second;
setup -21.07 ps, functional hold -14.16 ps after them), and the scan-shift
session took 11 min::

   shift_hold: 60 endpoints short of 30 ps across domains, 7460 within one domain or from ports short of 30 ps
   shift_hold: 330 endpoints chained with 651 buffers, 0 left for want of functional setup slack (worst 1e9 ps)
   shift_hold: 186 of those buffers at the input buffers of ports
   shift_hold: after, scan shift mode  worst slack min -30.08, TNS min -354.10

The global route has no overflow (10.4% of the resources used). The 70 x
30 um window round the FIFO macros holds 100 chain buffers (I4: 466; the
I4 rerun with the narrower port margin: 239) and 36.7% of its area in
cells (I4 37.9%, I2 35.5%).

The worst scan-shift hold misses at global route (estimates, FF) are the
FIFO's Gray-code synchronizers, ``u_ingress_fifo.write_gray[n]`` into
``u_write_gray_sync.stage1[n]`` (-30.8 to -19.1 ps): their fh_clk
registers see scan_clk at 344 ps at FF and the core_clk registers beside
them at 497 ps, since the scan legs are padded to equal means at SS and
the core_clk trunk's long wires do not shrink at FF as the legs' buffers
do. Their chains stop at the 8-buffer limit. Those stages are scan flops,
held on SI in shift mode, and the partition's scan-shift constraints
already drop the D hold check of its synchronizers' first stages for that
reason; the top's now do the same for its own (commit 79d5793). The SDC's
guard that every such stage is a scan flop failed, as it should, on a
copy of I4's final netlist with one stage made a plain flop (``19 of 20
synchronizer first stages are scan flops``), and passed on I4's own.
Next come scan links within ``u_parser`` (-7.4 ps and less) and
``core_rst_n`` into its reset synchronizer (-4.9 ps).
