..
   ===========================================================================
   top_route.rst
   Top global route: the partition's clock pins had no legal access
   ===========================================================================

Top global route: the partition's clock pins had no legal access
=================================================================

The partition was run again from its floorplan with its clock pins centred
on M5 tracks (commit c2911fc), and its views were written from the tree
database, one corner a session. The top was placed against them and its
tree built with the trunk script (commit 8be7a62, hold repair on). Global
routing stopped again in pin access::

   [INFO DRT-0076]   Complete 6000 pins.
   [ERROR DRT-0073] No access point for u_channel0/core_clk (bw_channel).
   Error: global_route.tcl, 121 DRT-0073

Diagnosis
---------

Three things were tried on the placed top with OpenROAD's ``pin_access``
command alone (about four minutes a try, scripts kept outside the
repository):

=============================================  ===========================
Try                                            Result
=============================================  ===========================
as placed                                      DRT-0073 on u_channel0/core_clk
M5 to M7 straps in front of the clock pins     DRT-0073 on u_channel0/core_clk
removed (56 shapes)
clock pins shortened to 0.084 um in the        DRT-0073 on u_channel0/core_clk
top's copy of the partition master
=============================================  ===========================

The third try printed the pin as the top's database held it::

   core_clk box M5 103203 68928 103251 69120

that is x = 103.203 to 103.251 um, the off-track pin of the earlier
partition run, not the on-track pin of the views that the top was placed
with. ORFS writes the partition's master into the top's synthesis
database (``1_synth.odb``) from the abstract of that moment, and the
floorplan reads that database. The top's synthesis results had been copied
from the earlier top run to save the synthesis step, so every top run since
the pin fix still carried the earlier partition's pins: the clock pins off
track, and every other pin where the earlier partition's pin placer had put
it. In ``make`` the top's synthesis database depends on the partition's
abstract (ORFS lists ``ADDITIONAL_LEFS`` among its inputs), so a build from
a clean checkout does not have this fault.

Two more findings came out of the search. The partition's clock pins were
0.048 um wide, while the technology's M5 width table allows only these
widths::

   PROPERTY LEF58_WIDTHTABLE
   " WIDTHTABLE 0.024 0.12 0.216 0.312 0.408 0.504 0.6 0.696 0.792 0.888 0.984 ; " ;

Every pin that the pin placer put on M5 is 0.024 um wide (for instance
``buf0_2_addr[5]`` at x = 71.520 to 71.544 um). Whether the width alone
blocks access was not tried. And 768 of the 6,024 M5 pins have a top strap
on their track within 5 um of the partition's edge, which is not an error
in itself.

Fix
---

* ``flow/bw_channel/pins.tcl`` places both clock pins 0.024 um wide (length
  unchanged). The pin width doesn't change the pin's centre, so placement
  is unaffected.
* ``flow/common/pin_width.tcl`` narrows any block pin on a vertical layer
  whose width the layer's width table does not allow, about its own centre.
  The ECO stage sources it, so the partition run that was already in
  detailed routing with the wide pins is mended on its routed database, and
  the nets of the narrowed pins are rerouted there. The top was placed
  against views written from the partition's tree database with the pins
  narrowed by that script (``4_cts_pins``).
* The top's synthesis database was written again against those views
  before its floorplan.

The trunk's own nets were also set dont-touch for that run, because the
tree builder's clock-net repair had put a max-length buffer on three of the
four midpoint nets, which put those partitions' pins about 22 ps behind the
fourth (340.6, 348.7 and 337.9 ps against 316.2 ps before padding, at SS
with estimated parasitics) and partition 1's mean at 596 ps before any
padding. The builder does not skip such a net; it stops::

   [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'clock_trunk_west_mid_net' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net clock_trunk_west_mid_net

The change was taken back, and the trunk's delay stays an open item.

Tree and global route against the fresh master
----------------------------------------------

The top was synthesized into its database again against the partition's
views from the tree database with narrowed pins, placed, and its tree
built with hold repair on (commit 1e20712 scripts with the trunk as at
8be7a62). OpenROAD's ``pin_access`` on the new floorplan completed all
7,573 pins, and global routing then passed pin access.

The trunk script's report after its third round, at SS with estimated
parasitics::

   clock_trunk: round 3 partition 0: pin 334.7, partition registers 582.5, top registers -9.0 to -9.0, north macros -44.1, south macros -34.3 ps
   clock_trunk: round 3 partition 1: pin 327.9, partition registers 575.7, top registers -7.2 to +1.4, north macros -34.1, south macros -26.1 ps
   clock_trunk: round 3 partition 2: pin 341.4, partition registers 589.1, top registers -17.5 to -6.2, north macros -37.6, south macros -35.3 ps
   clock_trunk: round 3 partition 3: pin 328.8, partition registers 576.6, top registers -7.4 to -7.4, north macros -41.7, south macros -40.4 ps
   clock_trunk: 177 padding buffers, partition insertion 247.8 ps from its slow view, common pin arrival 334.8 ps

Seven of the eight macro tiers now lead by 32 to 48 ps. Partition 1's pin
stayed 6.9 ps short of the common arrival, under the 0.6 of a pad that the
script pads, and its south tier then leads by only 26.1 ps: the script
should pad the pin once more when a branch of that partition is later than
its window. Repair after the tree inserted 2,700 hold buffers and ended at
its 10 ps margin. Timed again on the tree database (both corners,
estimated parasitics):

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
worst hold (FF)                            +6.6 ps (a macro write pin)
worst setup (SS)                           -5.2 ps, ``core_rst_n`` into
                                           its synchronizer's reset
next setup endpoint                        +4.0 ps
partition register means (SS)              575.7 to 589.1 ps
top registers on partition mean            -17.5 to +1.4 ps
macro tiers on partition mean              -44.1 to -26.1 ps (7 of 8
                                           within -48 to -32)
=========================================  ==========================

Global routing did not converge. After five extra iterations its report
listed 18,727 congested gcells, all in the band y = 150 to 200 um: the
2.1 um gap between each partition's north edge (y = 166.66 um) and its north
macro tier (y = 168.77 um) and the macros' lower part, where every bank
signal turns from the pair's pin channel towards its partition pin. Each
extra iteration took about five minutes on this design, and the run was
stopped.

Wider gaps between the partitions and their tiers
-------------------------------------------------

Over the macros only M6 runs east-west, so the turns of the bank signals
from each pair's pin channel towards their partition pins must be made in
the gap below the tier or on M6 over it. Each pair brings 532 signals; at
2.16 um the gap held about four gcell rows. The gaps were widened to
8.64 um on the north side, which also carries the fill, register and
twiddle nets, and 6.48 um on the south side (die 870.0 x 300.8 um), and the
top was synthesized into its database again against views written from
the fourth partition pass's tree database, one corner a session, placed and
its tree built (run ``top7``, commit 71ccceb). The router's congestion
reports during the extra iterations:

==================  ==================  =============================
Extra iteration     Congested gcells    of them with no capacity at all
==================  ==================  =============================
5 (2.16 um gaps)    18,727              7,826
5                   5,160               4,571
10                  3,937               3,499
15                  1,967               1,734
20                  603                 506
==================  ==================  =============================

The gcells with no capacity at all lay mostly over the partitions, where
only M7 runs north-south: nets of cells that the placer had put into the
gaps crossed the partitions there. Counted on the tree database, the north
gaps held about 9,900 top cells (1,346 flops, 4,280 other logic, 3,815
resizer buffers, 357 clock buffers and 112 hold buffers) and the south gaps
555. Iteration 25 still listed 628 (503 with no capacity). After its 30th
iteration the router printed::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: smp_clock1

and began another 30 extra iterations, at about five minutes each, and the
run was stopped there. The top was not detailed-routed.

Tap buffers on the trunk
------------------------

On run top7's placement, the trunk script's report before padding put
partition 1's pin at 372.9 ps and the others at 322.2 to 340.3 ps, and
every partition mean over 595 ps after padding (614.7 to 627.6 ps). A walk
of the tree database showed why: the west midpoint drove the branch
buffers of both its taps, thirteen loads over 214 um, and the tree
builder's clock-net repair had put two repeaters (``max_length16423``,
``wire16421``) in front of partition 1's branches and one or none in front
of the others'. Without that repair (``-repair_clock_nets`` left out) the
pins came 400.8 to 469.7 ps. With a tap buffer above each partition that
drives only that partition's branch buffers, and the repair on (run
top8, commit e4d5c45):

=========================================  ==========================
Figure (SS, estimated)                     Value
=========================================  ==========================
pins before padding                        338.3 to 345.3 ps
partition register means                   587.8 to 594.8 ps
top registers on partition mean            -15.8 to +1.7 ps
macro tiers on partition mean              -47.9 to -34.1 ps (8 of 8)
hold after repair (FF)                     +10.0 ps, 1,235 buffers
worst setup                                -17.7 ps, ``core_rst_n`` into
                                           its synchronizer's reset
=========================================  ==========================

The means now sit within 0.2 ps of the 595 ps limit, so the trunk's own
delay stays open.

Rows cut in the gaps
--------------------

A third run (top9, not committed) cut the rows in both gaps around each
partition, 228 rows in all. A first try with placement blockages instead
stopped the detailed placer (``DPL-0033``, 1,056 tap cells outside rows).
With the rows cut, the south macro branches had no room near their tier:
before padding they arrived 2.2 to 56.9 ps after the partition means, and
padding the pins to match put the means at 670.7 to 680.6 ps. The south
gap needs rows for the south branches' tree, so the change was not kept.

Upright M6 walls over the macros
--------------------------------

With the wider gaps, most of the congested gcells that remained after
25 extra iterations (run top7) had no east-west capacity at all, over the
macro tiers (503 of 628)::

   violation type: Horizontal congestion
        srcs: net:ch2_buf1_1_wd\[74\] net:ch2_buf1_1_wd\[84\]
        comment: capacity:0 usage:2 overflow:2
        bbox = (531.2400, 188.1000) - (531.8100, 188.6700) on Layer -

Over a macro only M6 runs east-west. Listing the special wires at five of
those gcells found at each an M6 shape 0.12 um wide and 84 um tall, the
whole height of the macro, on top of an SRAM grid strap::

   inst u_ch2_buf1_0.u_macro fakeram_256x128 MY 517.374 179.568 534.094 263.568
   swire VSS M5 531.314 179.568 531.434 263.568
   swire VSS M6 531.314 179.598 531.434 263.538

The SRAM grid joined its M5 straps to M7 directly. Where an M5 strap ran
under an M7 strap of the same net, pdngen filled the whole overlap with
vias and put an M6 landing under them, so each such pair left an upright
M6 wall that cut every east-west M6 track over its macro. The floorplan
held 36 of them. The grid now joins its M5 straps only to the core grid's
M6 straps, which connect to M7 in turn. Rebuilt on the tapcell database,
the grid has no upright M6 shape and pdngen removes no floating strap (36
before).

The top was then synthesized against the partition's views from its
final database (fourth pass, one corner a session), placed and its tree
built (run top10, commit 6a18b67). Congested gcells during global routing:

==================  ===========================  =====================
Extra iteration     top7 (walls, 71ccceb)        top10 (no walls)
==================  ===========================  =====================
5                   5,160                        10,184
10                  3,937                        6,718
15                  1,967                        1,766
20                  603                          26
25                  628                          24
==================  ===========================  =====================

The early iterations list more gcells than before. Most of them are
north-south gcells over the partitions, where only M7 is free, and they
clear by iteration 20. The 24 left at iteration 25 lie in the pin
channels of the ``buf0`` pairs of channels 1 and 2. A second run of the
same database (top10b) was given 20 extra iterations and
``-allow_congestion`` so that detailed routing could start.

Trunk on the final partition views
----------------------------------

The partition's slow view from its final database gives 253.0 ps of
insertion (249.5 ps from the tree database). The trunk script's last round
at SS with estimated parasitics (run top10)::

   clock_trunk: round 2 partition 0: pin 333.0, partition registers 586.1, top registers -9.2 to -9.2, north macros -38.4, south macros -35.5 ps
   clock_trunk: round 2 partition 1: pin 336.4, partition registers 589.4, top registers -14.5 to -3.0, north macros -39.3, south macros -39.1 ps
   clock_trunk: round 2 partition 2: pin 339.7, partition registers 592.8, top registers -11.9 to -3.5, north macros -41.7, south macros -32.1 ps
   clock_trunk: round 2 partition 3: pin 334.4, partition registers 587.4, top registers -14.9 to -14.9, north macros -36.6, south macros -42.1 ps
   clock_trunk: 163 padding buffers, partition insertion 253.0 ps from its slow view, common pin arrival 339.7 ps

Hold repair after the tree inserted 1,598 buffers. Timed again on the
tree database with one corner loaded at a time (estimated parasitics),
hold at FF misses by 56.3 ps on write and address pins of channel 2's
SRAMs (``u_ch2_buf1_2.u_macro/addr_in[4]``), which the repair, run with
both corners loaded, had left at its margin; at SS hold is met (+12.6 ps).

Reset bound
-----------

On the same database ``core_rst_n`` missed its bound by 149.1 ps at SS::

   u_core_rst_sync.stage2$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)  909.04 1058.17 -149.13 (VIOLATED)

Each reset port's input delay counts from the registers' mean clock
arrival (about 590 ps at SS for core_clk), as the port budgets require,
while its ``set_max_delay -ignore_clock_latency`` of one period drops the
latency at the capture side, so the port's wire was left about 30 ps. The
bound now adds the mean arrival of the slowest corner loaded, and the path
has +209.3 ps (commit c04a730). The longest bound is now a lane reset's
(8.138 ns plus its lane's mean arrival), so the configuration's
``max_delay_ns`` is 8.5.

Global route to the end
-----------------------

Run top10b stopped after 108 minutes, with no database written::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_registers3_1_net
   ...
   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its own route had ended congested, as ``-allow_congestion`` let it, but
after its 20 extra iterations the router gave up one clock net's
non-default rule and ran all 20 again, and the stock step's reroute after
power recovery is not given that option. The top's global route is now a
script of the project (``flow/bw_top/global_route.tcl``). It takes the
tree's non-default rules off 62 nets, allows congestion only when the run
sets ``BW_GRT_ALLOW_CONGESTION``, and writes the guides and the database
(commit 39bc085). Run on top10's tree database with 25 extra iterations
and congestion allowed (13 threads, 88 minutes of routing):

==================  ===========================  ===========================
Extra iteration     top10 (clock rules on)       this run (clock rules off)
==================  ===========================  ===========================
5                   10,184                       9,342
10                  6,718                        5,814
15                  1,766                        1,663
20                  26                           162
==================  ===========================  ===========================

The final report counts overflow per layer after layer assignment::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             3569523        308374            8.64%             7 /  0 / 2789
   M5             4085229        725256           17.75%             0 /  6 / 2875
   M6             3322795        343522           10.34%             6 /  0 / 1184
   M7             3350630        291836            8.71%             0 /  4 / 792
   Total         22660706       2653137           11.71%            14 / 12 / 7656

The database (``5_1_grt.odb``) is kept for detailed routing, which was not
started in this pass. Where the 3D overflow lies was not examined.

Timed on that database with global-route parasitics, slow corner alone::

   worst slack max -1351.24
   worst slack min -571.78
   u_channel2/fill_data[98] (bw_channel) 1348.06 2699.30 -1351.24 (VIOLATED)
   u_reorder.fill_data[354]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L) 1320.51  748.73 -571.78 (VIOLATED)
   u_channel2/dfe_strobe (bw_channel)    722.85  512.50 -210.35 (VIOLATED)

A hold requirement of 1,320 ps at a ``u_reorder`` register puts its clock
about 700 ps later than the 590 ps that the tree was built for with the M5
wire estimate, so the top's register tree is routed much slower than it was
estimated. The routed clock nets were not examined in this pass.

Where the global route loses time
---------------------------------

The routed guides of the nets on the two worst paths of the global-route
database were summed per layer (a script run on ``5_1_grt.odb``, kept
outside the repository); pin boxes are from the pins' positions:

===================================  =====  ======================  ========================================
Net (driver)                         Pins   Pin box (um)            Guide length per layer (um)
===================================  =====  ======================  ========================================
``clknet_2_0_0_clock_registers3_2``  10     x 525.5 to 558.7,       M2 109, M3 115, M4 182, M5 183, M6 10,
(leaf of a top register tree)               y 97.9 to 181.3         M7 6
``net12974`` (``place12975``,        3      x 526.4 to 544.3,       M2 249, M3 260, M5 31, M6 15
BUFx2 after ``u_reorder``)                  y 98.1 to 172.1
===================================  =====  ======================  ========================================

Channel 2's partition lies at y = 101.76 to 170.88 um between x = 442.1
and 649.5 um. Both nets join cells in the south gap (y about 98 um) to
cells in the north gap (y about 172 um), and the register-tree leaf drives
its ten flops on both sides, so each must cross the partition, where the
top has only M7 for north-south wires. Their guides hold no M7 at all to
speak of: the router took them round the partition on M2 to M5, about
five to six times their pin box's half perimeter. The leaf's flop pins
then see a slew of 1,460 ps and 486 ps of wire delay, which puts
``u_reorder``'s clock about 700 ps late, and on the setup path the step
from ``place12975`` through the detoured net and the inverter at its end
(``_36401_``) takes 1,142 ps. The fault lies in placement, which put cells of one cluster
on both sides of a partition, not in the tree or the router; the cells of
``u_reorder`` and their register-tree leaves belong in the north gap.

Detailed route, GDS and the first whole sign-off run
----------------------------------------------------

Detailed routing started from that global-route database, with six passes
given (``DETAILED_ROUTE_END_ITERATION = 5``) and no antenna repair after it
(ASAP7 has no antenna rules), on 10 threads (commit f7aeee8 scripts,
``make`` settings since in ``flow/flow.mk``). It took 92 minutes::

   [INFO DRT-0199]   Number of violations = 18891.
   [INFO DRT-0199]   Number of violations = 2435.
   [INFO DRT-0199]   Number of violations = 1245.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 15.

   Viol/Layer          M2     M3     M4
   Metal Spacing        5      5      4
   eolKeepOut           0      1      0

so the overflow that global routing had left (7,656 units) did not stop
detailed routing. The final stage first stopped in the flow's report with
``PSM-0021`` (M8 and M9 have no resistance in the platform), and ran
through once ``flow/bw_top/pre_final_report.tcl`` gave them one (20
minutes on 8 threads with the GDS merge). The flow's own drop analysis
there, on its default bump pattern (140 um pitch), read 7.20% on VDD and
7.59% on VSS; that pattern is not the plan's, and sign-off's figure is the
one that counts.

A scan shift simulation of the top's final netlist with the partition's
(``scripts/scan_shift_sim.py --level bw_top``) flushed every chain::

   scan_shift_sim: PASS 28 chains, 38750 flops
   scan_shift_sim: 1850 s

The first whole ``signoff run`` of the top (``-j 8``, about two hours, commit
2add264) on that GDS and database::

   SIGNOFF FAIL bw_top (not signed off): 20 passed; failed: grid, ir, drc, electrical, constrained, levels; open: routing, slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

====================================  ==========================================
Check                                 Figure
====================================  ==========================================
slack, func, SS / TT / FF             setup -863.7 / -629.2 / -486.1 ps;
                                      hold -382.9 / -380.4 / -365.6 ps
slack, scan shift, SS                 hold -1,498.2 ps (``scan_in[3]`` to
                                      ``u_regs``), removal -1,508.2 ps
                                      (``cfg_rst_n``)
clocks                                register clock slew 1,080.6 ps at
                                      ``u_reorder.fill_data[354]``; scan_clk
                                      port skew 1.32 ns at SS
electrical                            1,184 pins over the slew limit at SS
                                      (14.73 ns at ``u_smp_clk_mux3``); 28
                                      output ports unbuffered
routing                               15 markers (M2 5, M3 5, M4 4, M3
                                      end-of-line 1)
drc                                   57 judged markers in 8 rules
grid, ir                              no feed points for VDD and VSS
constrained                           20 scan outputs unconstrained in shift
levels                                no report of the partition's own run
                                      (it was still running)
lvs, rtl, gatesim, equiv, crossings,  passed
bench, coverage, mutants, power,
macros, sdc, exceptions
====================================  ==========================================

Three of the failures were mended without a new layout and checked by a
run of those checks alone (``--only grid,ir,constrained,slack,levels``,
commit dc402c5):

* **grid, ir.** ``scripts/bump_sources.tcl`` writes the plan's bump sites
  (50 um pitch a rail, VDD at (25 + 50 i, 25 + 50 j) um and VSS offset by
  25 um in both, four points along the nearest M9 strap of the net under
  each 16 um pad) into ``signoff/bw_top.bumps.toml``, which the top's
  configuration includes. Grid passed. The drop read 6.25% on VDD (43.7 mV)
  and 4.62% on VSS (32.3 mV), 2.0% allowed, both worst at
  ``u_ingress_ram0.u_macro`` (428.8, 283.7) um, beyond the last row of
  sites, which had been left out because its pad would pass the M9 straps'
  ends at y = 281.28 um. The generator now needs only the points on the
  strap, which brings back the northern VDD row (102 sites).
* **constrained.** The partition's views had been written with
  ``test_mode`` and ``scan_en`` held at 0 by the func SDC, so the scan
  outputs had no timing arc and the top's shift-mode scan outputs fed
  from the partitions were unconstrained. The views are now written with
  both freed; ``scan_out[0]`` has a ``core_clk`` rising-edge arc and a
  ``test_mode`` arc. Constrained passed with those views (the slack figures
  were unchanged).
* **levels** now reads the partition's third run and stays open with it
  (``report.json says OPEN``).

Flat timing
-----------

``scripts/flat_timing.tcl`` read both levels' final netlists from the
sign-off runs (``layout/final.v``) and their extracted SPEF
(``parasitics/SS.spef`` and ``FF.spef``, the partition's with ``read_spef
-path`` for each copy). In OpenROAD with ``link_design -hier`` it stopped
on 14,981 drivers without parasitics, 9,316 of them partition drivers of
port nets; in OpenSTA (``sta``) every loaded net was annotated. A
``report_checks -through`` all partition pins had not ended after 20
minutes, so the script now reads each partition pin's slack at the leaf
pins behind it, leaving out the clock pins. Each case took 8 to 25 minutes
on 2 threads (scripts of commit c91e9b3)::

   flat func slow setup WNS -1131.3 TNS -596798.1 hold WNS -382.9 TNS -239368.6
   flat func slow boundary setup WNS -1131.3 (332 of 14572 timed pins negative) hold WNS -138.0 (3185 of 14572)
   flat func fast setup WNS -542.2 TNS -109516.9 hold WNS -365.6 TNS -556334.5
   flat func fast boundary setup WNS -542.2 (17 of 14572 timed pins negative) hold WNS -242.2 (3367 of 14572)
   flat scan_shift slow setup WNS 4153.6 TNS 0.0 hold WNS -1528.9 TNS -545883.8
   flat scan_shift slow boundary setup WNS 4153.6 (0 of 14604 timed pins negative) hold WNS -1240.2 (3192 of 14604)
   flat scan_shift fast setup WNS 4502.9 TNS 0.0 hold WNS -991.9 TNS -740822.4
   flat scan_shift fast boundary setup WNS 4502.9 (0 of 14604 timed pins negative) hold WNS -740.3 (3371 of 14604)

The worst flat setup path ends inside channel 2 (``u_channel2/fill_prb[3]``,
-1,131.3 ps at SS), 268 ps worse than the top's own run, which times the
partition by its view.
