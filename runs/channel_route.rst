..
   ===========================================================================
   channel_route.rst
   Partition clock tree and first global route
   ===========================================================================

Partition clock tree and first global route
===========================================

The partition was run from its floorplan (commit 7ebad2d, five scan chains
stitched after global placement) through the clock tree into global
routing on 8 threads.

Clock tree
----------

The tree was built with BUFx12 buffers on an M5 clock-wire estimate and
repaired after the SDC was read again with the tree built. The builder put
the engine's clock gate on a macro tree of its own (``CTS-0011 Clock net
"core_clk" for macros has 1 sinks``) and built the 2,006 gated flops as a
separate tree below it. Repair after the tree met setup (4 endpoints, 2
cells resized) and inserted 1,939 hold buffers for 1,278 endpoints, 1.6% of
the area.

=================================  ==============
Figure                             Value
=================================  ==============
placed setup WNS at SS (3_place)   +17.4 ps
hold endpoints after the tree      1,278
hold buffers                       1,939 (+1.6% area)
area after the tree                8,604 um2, 63%
=================================  ==============

Global route
------------

Global routing did not converge. The router reported
``GRT-0101 Running extra iterations to remove overflow`` and was stopped
at its eleventh extra iteration, after about 15 minutes. Its congestion
reports read as follows.

==================  =============  ===============  ==========
Report              Edges over     Total overflow   Horizontal
==================  =============  ===============  ==========
iteration 5         1,076          1,717            869
iteration 10        749            1,208            558
==================  =============  ===============  ==========

The overflow lay in a band from x = 80 to 100 um over the partition's whole
height, and along the north and south edges from x = 60 to 150 um. Most of
the nets named in the band are the macro read data (``buf*_rd``, 1,286
mentions) and their repair buffers, with the fill port's and the engine's
nets. The buffers' read data converges on the read multiplexers in the
middle of the partition, so the horizontal layers are crossed there by most
of the 1,536 read bits.

The router also warned ``GRT-0281 Net scan_en has a large fanout of 8314
terminals``. The flow's SDC holds ``scan_en`` at 0 by case analysis, so
repair never buffered it. ``GRT-0036 Pin core_clk is outside die area``
showed that ``place_pin`` centres a pin on its location, so the clock pins
stood half outside the die.

Changes for the next run
------------------------

* The clock pins are placed half their height inside the die edge.
* ``scan_en`` is freed after the tree is built, so repair buffers it and
  the shift paths get hold repair. The sign-off modes hold it as before.
* The global-route derating is 20% in place of the platform's 25%.
* ``PLACE_DENSITY_LB_ADDON`` is 0.08 in place of 0.20, so the cells spread
  over the whole core.

Detailed routing was not started.

Second and third global routes
------------------------------

The partition was run again from synthesis (commit 70b14ec) with the
changes above. Placement reached +1.8 ps of setup slack at SS (placement
inflation +15.5% against +25.5% before), and repair after the tree buffered
``scan_en`` (``RSZ-0038 Inserted 394 buffers in 1 nets``), met setup within
0.07 ps and inserted 1,903 hold buffers.

Global routing at the 20% derating again left overflow, now along the north
and south edges at x = 60 to 150 um, where the pins of the macro pairs and
of the twiddle column sit. It stayed near 560 edges from the 15th to the 25th
extra iteration and was stopped. The derating was then set per layer for
global routing only (``PRE_GLOBAL_ROUTE_TCL``), and lowered on the vertical
pin layers M3 and M5.

=====================  ===========  ===========  ===========  ==============
Run                    M3, M5       M2           M4, M6       Final overflow
=====================  ===========  ===========  ===========  ==============
platform               25%          25%          25%          1,208 (stopped)
all layers             20%          20%          20%          about 560
                                                              (stopped)
per layer              10%          20%          15%          50
per layer              5%           20%          15%          0
=====================  ===========  ===========  ===========  ==============

The run at 10% ended with ``GRT-0116 Global routing finished with
congestion``, 16 edges over on M3 and 31 on M5, every one in the outermost
row of gcells at the pins, and the router suggested 6%. At 5% the route
converged with no overflow (usage 42.2%, 644,302 um of wire), and repair
after global routing inserted 110 hold buffers. Detailed routing started
from that database.

Detailed routing
----------------

Detailed routing of that database reported 49,918 violations after pass 0
(23 min 33 s on 8 threads) and 21,545 after pass 1 (about 40 min). Most
were on M2 and M3.

===================  ======  ======  ======  ======  ======
Pass 0 (violations)  M2      M3      M4      M5      M6
===================  ======  ======  ======  ======  ======
eolKeepOut           12,603  3,896   2,864   499     27
Short                5,416   2,625   1,259   288     157
Recheck              4,589   3,279   1,002   280     35
Metal Spacing        1,365   2,687   639     92      17
EOL                  2,756   1,213   522     81      4
===================  ======  ======  ======  ======  ======

The run was stopped after pass 1 for lack of time in this pass, so no routed
database, GDS or ECO exists. At two passes an hour the partition needs a
routing run of several hours, or a lighter M2 load (GRT usage on M2 was
65.4%, against 42% over all layers).

Second full pass
----------------

The partition was run again from synthesis on 11 threads (commit 0efccee
settings: pins kept 1.5 um clear of the clock pins). Repair after the tree
met setup and inserted 1,948 hold buffers for 1,317 endpoints. Global
routing converged with no overflow after 15 extra iterations, again with M2
the fullest layer::

   M2              359406        245539           68.32%             0 /  0 /  0
   Total          2113658        894216           42.31%             0 /  0 /  0

Repair after global routing ended at +0.56 ps of setup and +6.7 ps of hold
at its 10 ps margin (``RSZ-0064``). Detailed routing made the same start as
before, held at about 21,000 violations over passes 1 and 2, and then fell
to 7,332 by pass 4, when it was stopped for lack of time.

=====  ===========  ==========
Pass   Violations   Time
=====  ===========  ==========
0      49,120       26 min 35 s
1      20,957       28 min 59 s
2      22,038       31 min 5 s
3      9,601        24 min 50 s
4      7,332        20 min 16 s
=====  ===========  ==========

Pass 2 ended with eolKeepOut (4,518 on M2, 2,302 on M3, 2,518 on M4) and
shorts (1,761 on M2, 1,600 on M3) still the largest classes. After pass 4
end-of-line keep-out (3,185) and shorts (2,222) were still most of the
7,332. At 20 minutes a pass and a fall of about a quarter a pass, the
partition needs a detailed routing run of several more hours on this
placement. The clock pins of this run are also off the M5 tracks (run
``top_trunk``), so the next run starts again from the floorplan.

Global route with less M2
-------------------------

To see whether the detailed router's M2 load could move up, the same tree
database was routed globally in a scratch run with M2 derated by 45% in
place of 20% (M6 10%, the rest unchanged). It did not converge: 729 gcell
edges were over after five extra iterations and 558 after twenty, when it
was stopped. Almost all were horizontal, and 492 of the 558 lay between
x = 80 and 100 um, where the buffers' read data converges on the read
multiplexers. Horizontal capacity in that band, not M2 alone, is what binds,
so the next attempt must spread the cells of that band or lower the local
density there rather than shift layers.


Third pass, and where the violations lie
----------------------------------------

The partition was run again from its floorplan (commit c2911fc pin script:
clock pins on M5 tracks) on 11 threads. Placement met setup with +21.0 ps at
SS, repair after the tree inserted 2,041 hold buffers, and global routing
converged with no overflow (usage 41.8%). Repair after global routing ended
at +0.60 ps of setup and +10.0 ps of hold (at its 10 ps margin), with 135
more hold buffers; the design then held 65,362 cells at 64.3% utilization.
Detailed routing followed the second pass's course and then slowed down:

=====  ===========  ==========
Pass   Violations   Time
=====  ===========  ==========
0      52,309       24 min 13 s
1      24,275       30 min 37 s
2      23,638       24 min 35 s
3      10,913       23 min 51 s
4      7,965        14 min 4 s
5      6,660        13 min 6 s
6      5,914        12 min 37 s
7      5,514        11 min 50 s
=====  ===========  ==========

After pass 7 the classes were end-of-line keep-out (2,391, spread over M2
to M5), shorts (1,667, most on M3 and M2), spacing, end-of-line and cut
spacing on V3 and V4 (406). The router's report after pass 5
(``5_route_drc.rpt-5``, 6,660 markers) was binned by location:

==========================================  ========  ==============================
Where                                       Markers   Main layers
==========================================  ========  ==============================
within 5 um of the north or south edge      3,376     M3 1,203, M4 801, M5 609
middle rows, x = 70 to 120 um               3,259     (the read multiplexers)
elsewhere                                   25
==========================================  ========  ==============================

The edge markers follow the pins. The abstract places all of the
partition's 3,657 north and south pins between x = 60 and 150 um (2,026 on
the north edge, 1,631 on the south), up to 360 pins in 10 um: a pin on
nearly every M3 and every M5 track in the fullest stretches (pitches 0.036 and 0.048 um), with M4 the
only way out between them. The edges from 0 to 60 um and from 150 to 207 um
hold no pins. The middle markers lie where the read data converges, as the
global-route experiment above found. At about 400 fewer markers a pass and
12 minutes a pass, this placement would need many more hours of detailed
routing, so the next partition run spreads the edge pins over more of each
edge and at a wider pitch, and lowers the cell density in the middle band.

Fourth pass: pins two tracks apart
----------------------------------

The partition was run again from its floorplan with its pins two tracks
apart and the twiddle column's north region widened into its neighbours
(commit b6c6e03). A first try let that region overlap the pair slots, and
the pin placer then left the twiddle pins outside their region
(``PPL-0092 Pin twd1_wd[12] is not placed in its constraint edge``); the
regions now abut. The floorplan check passed on the placed database and
failed on a copy with ``twd0_rd[0]`` moved 2 um outside its new range.

The pins per 10 um of edge, from the placed databases:

==========  ============================  ============================
Edge        Third pass (one track)        Fourth pass (two tracks)
==========  ============================  ============================
north       x = 60 to 150 um, up to 335   x = 50 to 160 um, up to 244
south       x = 60 to 150 um, up to 363   x = 50 to 160 um, up to 243
==========  ============================  ============================

Placement met setup with +33.6 ps at SS, repair after the tree inserted
1,863 hold buffers, and global routing converged with no overflow (usage
42.8%, M2 68.5%). Repair after global routing ended at +0.09 ps of setup
and +10.0 ps of hold with 107 more hold buffers (65,316 cells, 64.3%).
Its detailed routing reported 43,371 violations after pass 0 (about 38
minutes on 11 threads, with a CI trial sharing the machine), against 52,309
for the third pass; it was stopped there for time.

Fourth pass: detailed routing
-----------------------------

Detailed routing was run again from the fourth pass's global route (commit
f348eb1 flow) on 13 threads, ended after seven passes
(``DETAILED_ROUTE_END_ITERATION = 6``, passes 0 to 6), and took 1 h 42 min::

   [INFO DRT-0199]   Number of violations = 43371.
   [INFO DRT-0199]   Number of violations = 15979.
   [INFO DRT-0199]   Number of violations = 15124.
   [INFO DRT-0199]   Number of violations = 3840.
   [INFO DRT-0199]   Number of violations = 1967.
   [INFO DRT-0199]   Number of violations = 1279.
   [INFO DRT-0199]   Number of violations = 919.

=========  ==================  ==================
Pass       Third pass          Fourth pass
=========  ==================  ==================
0          52,309              43,371
1          24,275              15,979
3          10,913              3,840
6          5,914               919
=========  ==================  ==================

The 919 left were spread over M2 to M6: 459 end-of-line keep-out, 182
shorts, 110 end-of-line, 104 metal spacing and 64 cut spacing markers.
The antenna check after routing found no net or pin violations, so the
router was not run again for antennas.

Fourth pass: ECO stage
----------------------

The ECO stage (``flow/common/eco.tcl``) ran for the first time on the
routed database, on 11 threads. Two first tries stopped on the script's own
faults, mended since: ``invalid command name "sta::corners"`` (it now reads
the corners that the flow defined) and ``DRT-0509 -bottom_routing_layer is
deprecated`` (the router now takes the layers that the floorplan set).
Before repair, with extracted parasitics of both corners::

   eco: before
   worst slack max -36.96
   worst slack min 0.23
   tns max -5656.15

so the routed partition is 37 ps worse in setup than its global route had
estimated (+0.09 ps). Hold repair inserted 160 buffers and reached its
10 ps margin; setup repair inserted 80 buffers and resized 6 cells and
ended at +2.2 ps (estimated on the extracted parasitics before rerouting).
The script then destroyed the wires of 923 nets (those of new, resized or
moved cells and the 382 nets that the router's last report named). Its
detailed route then counted::

   Completing 50% with 1279902 violations.

after 11 minutes of its first pass, against 919 before the stage, and was
stopped. The cause was not found. The partition went on to fill and GDS from
the routed database as it stood before the ECO, so its setup miss of
-37 ps and its 919 violations stand.

Fourth pass: GDS, views and whole sign-off
------------------------------------------

The routed database before the ECO went through fill, the final stage and
the GDS (``do-finish do-gds``, 10 minutes on 8 threads). The partition's
abstract and its three timing views were written from ``6_final`` with its
extracted parasitics, each corner in a session of its own. The LEF has the
same 3,659 pins as the tree-stage abstract that the top was placed with, and
its first 30,000 PIN and RECT lines are the same; the rest was not compared.

``signoff run signoff/bw_channel.toml -j 6`` ran whole on that GDS and
database in 67 minutes (tree at commit e4d5c45)::

   SIGNOFF FAIL bw_channel (not signed off): 18 passed; failed: mutants, rtl, crossings, drc, lvs, slack, electrical, record; open: routing; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

=================================  =======================================
Figure                             Value
=================================  =======================================
setup, func, SS / TT / FF          -37.0 / +179.3 / +230.1 ps
hold, func, SS / TT / FF           +20.5 / +12.8 / +4.2 ps
hold, scan shift, SS / TT / FF     -100.9 / -81.1 / -73.0 ps
IR drop                            0.389% (2.72 mV; 1.0% allowed)
power                              22.2 mW
DRC                                11 judged markers; 21,622 more in
                                   rules that stock blocks break too
LVS                                65 shorts
=================================  =======================================

The scan-shift hold misses are the first stages of the synchronizers in
``u_sample_fifo`` fed from the core side, and the output hold misses are on
``dfe_iq``. The rtl check's 3,600 differing registers were not diagnosed.
``report_targets.tcl`` on ``6_final``: starting utilization 61.39%, SLVT
20.84% of cells, hold buffers 1.63% of cell area (cross-level 0.53%, scan
shift 1.00%, other 0.10%). ``scan_shift_sim.py`` on ``6_final.v`` flushed
all five chains (8,313 flops)::

   scan_shift_sim: PASS 5 chains, 8313 flops

Fourth pass: second whole sign-off run
--------------------------------------

The configuration gained its ``[[crossing]]`` entries (the synchronizers,
the Gray pointers and skip count, the two reset flags, and the sample FIFO's
words as qualified data), and a second whole run was made with
``--record`` on the same database (commit 6a18b67 tree, 71 minutes with
``-j 5``)::

   SIGNOFF FAIL bw_channel (not signed off): 19 passed; failed: record; open: mutants, rtl, routing, drc, lvs, slack, electrical

Crossings passed (6 of 6 items). The record check failed only on its own
pending row, which the run had made stale by writing 14 figures to
``runs/signoff.csv``. The mutants figures were those of the first run (25 of
30, 13 of 20 control). The testbench then gained checks for six of the
survivors (commit 5984346). With it, the partition's draw catches 28 of 30
and 16 of 20 control mutants. Those figures came from an ``--only
lock,design,bench,mutants`` run of the same tree outside this database's
folder, not from a whole run.

Scan-shift hold on the synchronizers
------------------------------------

The 11 scan-shift hold misses (-100.9 ps at SS) were all on the D pins of
the synchronizers' first stages, fed from the other clock domain. In shift
mode both trees carry scan_clk, but their insertions differ. In that mode,
scan_en holds every scan flop on SI, and the next state of SDFHx1 does not
depend on D. The scan-shift constraints now drop the hold check on those D
pins. A ``--only slack,exceptions,constrained,sdc`` run on the same
database then left these misses:

==================================  ====================  ==================
Item                                First whole run       After the change
==================================  ====================  ==================
setup, func, SS                     -37.0 ps              -37.0 ps
hold, scan shift, SS / TT / FF      -100.9 / -81.1 /      met
                                    -73.0 ps
output hold, scan shift, SS / FF    -30.3 / -31.0 ps      -30.3 / -31.0 ps
==================================  ====================  ==================

The rtl check
-------------

The rtl check was run on the synthesized database (``1_synth.odb``) as
well, and failed alike: 3,603 of 8,247 registers differ, against 3,600 of
8,254 in the final netlist, so the cause lies in synthesis, not in layout.
The synthesized netlist holds ``u_fft_engine.result_a``, four 32-bit words
in the RTL, as two 64-bit words::

     64 result_a[0
     64 result_a[1
     32 result_b[0
     32 result_b[1
     32 result_b[2
     32 result_b[3

The check pairs the netlist's ``result_a[1]`` with the RTL's ``result_a[1]``
by name, while it holds the RTL's ``result_a[2]``. The registers fed from
those words, the bank write data among them, then cannot be matched.
Register names that survive synthesis need a new synthesis of the partition,
and with it a new layout. That was not done.

Fourth pass: second ECO attempt
-------------------------------

The ECO stage was run again on a copy of the fourth pass's routed
database (4 threads, ``BW_ECO_RIPUP_DRC = 1``, ``DETAILED_ROUTE_END_ITERATION
= 20``), with three additions:

* every output port that logic drives directly gets a buffer of its own
  (``scan_out[0]`` to ``[4]`` left their AND gates unbuffered); the script
  stops if a port is still driven by logic afterwards, and it was not;
* the partition's ECO constraints (``flow/bw_channel/eco_constraints.tcl``)
  set a slew limit of 290 ps for the repair, 30 ps under the sign-off
  limit, and ask ``dfe_iq`` and ``dfe_valid`` for 170 ps of hold beyond the
  smp_clk mean: in scan shift their reference is the mean of all registers
  (0.251 ns at SS, most of them on the core_clk tree), while they leave
  registers of the smp_clk tree (0.11 ns);
* only the nets to be rerouted keep their guides.

Its log, before rerouting::

   eco: before
   worst slack max -36.96
   worst slack min 0.23
   eco: 5 output ports buffered
   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 18 nets.
   [INFO RSZ-0032] Inserted 535 hold buffers.          (10.0 ps reached)
   setup repair: 55 cells resized, +2.2 ps (parasitics as extracted before rerouting)
   eco: 604 new or resized cells
   eco: 382 nets from the detailed-route report
   eco: 1345 nets rerouted
   eco: guides cleared on 63749 routed nets

With guides on the rerouted nets only, the router read 73,940 guides
(673,653 in the first attempt) and its track assignment laid 26,985
vertical wires (302,294 before, as many as the partition's first detailed
route), so the first attempt had indeed been laying every net again. The
first pass nevertheless counted::

   Completing 10% with 0 violations.
   Completing 20% with 0 violations.
   Completing 30% with 1193821 violations.

at 21 GB and rising, beside the top's detailed route (22 GB) on a 47 GB
machine, and was stopped. Laying every net twice was therefore not the
cause of the blow-up, and the cause is still not known. The violations
were not written out (the router writes its report only after a pass),
so where they stand was not seen. The partition's routed database stays
as it was before any ECO.

Fifth pass: the RTL of commit 3016a9e, repairs to sign-off's needs
-------------------------------------------------------------------

The partition was run again from synthesis with the RTL of commit 3016a9e
(register names kept) and the flow of commit 1c2e048 on 12 threads:

* the ECO stage's repair constraints (a slew target of 290 ps and the
  output hold budget of ``dfe_iq`` and ``dfe_valid`` that covers the
  scan-shift reference) now reach the tree stage's repair, whose SDC
  carries them into the repair after global routing;
* the five scan outputs get port buffers after the tree;
* setup is repaired to a 40 ps margin, since the routed fourth pass had
  read 37 ps worse than its global route;
* detailed routing is given seventeen passes (iterations 0 to 16).

Repair after the tree met setup to the margin (+40.5 ps with 6 cells
resized and 3 buffers) and inserted 2,346 hold buffers for 1,406
endpoints; the worst hold endpoints at the start were the ``dfe_iq``
outputs (-115.7 ps against the new budget), which took most of the extra
buffers against the fourth pass's 1,863. Global routing converged with no
overflow (usage 41.9%, M2 68.3%), and repair after it ended at +42.3 ps of
setup with 372 cells resized and 11 buffers, and +10.0 ps of hold with 207
more buffers (64,668 cells, 65% utilization).

Detailed routing ended with no violations after seventeen passes (2 h 52
min on 12 threads, 24 GB)::

   41838 15514 13583 3258 1771 1020 645 475 388 217 119 88 60 32 32 32 0

=========  ==================  ==================
Pass       Fourth pass         Fifth pass
=========  ==================  ==================
0          43,371              41,838
3          3,840               3,258
6          919                 645
13         (not run)           32
16         (not run)           0
=========  ==================  ==================

Passes 13 to 15 each left 32; the last pass, whose tiles are the stubborn
ones, took the count to none. The router's antenna check found no
violation.

Fifth pass: final stage, views and whole sign-off
-------------------------------------------------

The routed database went through fill, the final stage and the GDS, and
the abstract and the three timing views were written from ``6_final``, one
corner a session (``make channel-abstract``). ``report_targets.tcl`` on
``6_final``: starting utilization 61.52%, SLVT 20.40% of cells, hold
buffers 2.10% of cell area (cross-level 0.78%, scan shift 1.00%, other
0.31%). ``scan_shift_sim.py`` on ``6_final.v``::

   scan_shift_sim: PASS 5 chains, 8306 flops

``signoff run signoff/bw_channel.toml -j 8`` ran whole on the fifth pass's
GDS and database (tree of commit 2830958, 52 minutes)::

   SIGNOFF FAIL bw_channel (not signed off): 20 passed; failed: rtl, routing, drc, lvs, record; open: slack, electrical

rtl, routing, drc and lvs each passed every item but one, which read
``nothing fails under the pending row bw_channel:NAME: remove the row``:
their rows from the fourth pass were stale, and are removed. The record
check compared this run's figures with the fourth pass's in
``runs/signoff.csv`` (hold slack +6.6 ps against -31.0 ps, wire length
523,840 um against 534,770 um).

=================================  ====================  ====================
Figure                             Fourth pass           Fifth pass
=================================  ====================  ====================
detailed-route violations          919                   0
rtl check                          3,600 registers       passes
                                   differ
lvs                                65 shorts             passes
drc, judged markers                11                    none
setup, func, SS                    -37.0 ps (395         -20.8 ps (6
                                   endpoints)            endpoints)
output hold, scan shift, SS        -30.3 ps              met
slew over 0.32 ns, SS              44 pins, worst        163 pins, worst
                                   0.359 ns              0.380 ns
unbuffered output ports            5                     0
=================================  ====================  ====================

The worst setup path runs from ``u_fft_engine/pass_ten`` into
``u_fft_engine/slot_a``; the flow had repaired setup to +42.3 ps on the
global route's estimate. The slew misses lie on the nets of repair buffers
with 24 to 68 pins (``net9198``, ``net8696``, ``net9393`` among them), which
the same estimate had put under the flow's 290 ps target. Both are what
the ECO stage repairs on extracted parasitics; it was not run, since it now
routes the whole partition again (about three hours on this machine).

With those four rows removed, a second whole run with ``--record`` on the
same database (tree of commit fdd37bf, ``-j 12``, 52 minutes) wrote 14
figures to ``runs/signoff.csv`` and ended::

   SIGNOFF OPEN bw_channel (not signed off): 24 passed; open: slack, electrical

Fifth pass: threshold-voltage ECO
---------------------------------

Both open items sat on routed wires that a cell swap can speed without
moving them. An ASAP7 cell's LVT, RVT and SLVT flavours share one outline
and one set of pin shapes, so the ECO stage now swaps cells to SLVT on the
routed database, with no cell moved and no net rerouted
(``flow/common/vt_eco.tcl``, commit 7e901b7): every cell outside the clock
network on each path short of 10 ps of setup, and the driver of every net
with a pin over 300 ps of slew. Hold paths that a swap would break get
their swaps undone. On the fifth pass's routed database, timed on the
flow's own extraction at both corners::

   vt_eco: before            worst slack max -20.82, min 6.85, tns max -41.79
   vt_eco: setup round 1, 12 paths under 10.0 ps, 36 cells swapped
   vt_eco: slew round 1, 250 pins over 300.0 ps, 10 drivers swapped
   vt_eco: slew round 2, 232 pins over 300.0 ps, 0 drivers swapped
   vt_eco: hold round 1, 0 paths under 0.0 ps, 0 swaps undone
   vt_eco: after             worst slack max 11.25, min 6.85, tns max 0.00
   vt_eco: 46 cells swapped to SLVT, 232 pins still over 300.0 ps

The swaps mend setup; the slew misses sit on long nets whose wire sets the
slew, and a faster driver takes off little (250 to 232 pins over 300 ps).

The first database was written from the session that had extracted, and
its whole sign-off run failed lvs: ``gds/wires: 12 wires, vias or pins of
the database are missing from the GDS``, all on M2 at registers that no
swap had touched. The database had grown from 124 to 170 MB and its DEF
shrunk from 88 to 44 MB: the extraction had rewritten the wires. The stage
now only chooses the swaps in that session and writes them to
``vt_eco_swaps.txt``; ``flow/common/vt_apply.tcl`` makes them in a session
of its own on the routed database as it was read (commit 436b3ae). The
database then kept its size (124 MB, DEF 88 MB) and lvs passed.

A rerouting ECO for the slew misses was tried once more, on a copy of this
database: ``repair_design`` alone added 22 buffers on 27 nets (43 nets
touched), every other routed net kept its wires with its guides cleared,
and the detailed router counted 1,349,653 violations at 30% of its first
pass, at 25.8 GB. It was stopped.

Whole ``signoff run signoff/bw_channel.toml -j 8 --record`` on the ECO's
database (tree of commit bd624a9, with the slack row removed from
``signoff/pending``; 57 minutes)::

   SIGNOFF OPEN bw_channel (not signed off): 25 passed; open: electrical

=================================  ====================  ====================
Figure                             Fifth pass            After the ECO
=================================  ====================  ====================
setup, func, SS                    -20.8 ps (6           +11.3 ps
                                   endpoints)
hold, worst                        +6.6 ps               +6.6 ps
slew over 0.32 ns, SS / TT / FF    163 / 107 / 136       125 / 94 / 131
                                   pins                  pins
worst slew, SS                     0.380 ns              0.369 ns
lvs, drc, routing, rtl             pass                  pass
SLVT cells                         20.40%                20.47%
=================================  ====================  ====================

The mutants check passes with the same seven survivors as before (25, 27
and 29 of all; 94, 95, 99 and 110 of control). ``report_targets.tcl`` on
the new ``6_final``: starting utilization 61.52%, SLVT 20.47% of cells
(13,237), hold buffers 2.10% of cell area. ``scan_shift_sim.py`` on the new
``6_final.v``: ``PASS 5 chains, 8306 flops``. The views were written
again from this database, one corner a session.
