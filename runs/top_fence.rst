..
   ===========================================================================
   top_fence.rst
   Top placed again from a fenced start
   ===========================================================================

Top placed again from a fenced start
====================================

The first routed top (run ``top_route``) missed func setup by 863.7 ps and
hold by 382.9 ps at SS, because cells of one cluster lay in both the north
and the south gap of a partition and their nets went round it. This run
places the top again with the cause removed, and mends three more faults
that the first top's sign-off report showed.

Cause
-----

ORFS calls the global placer with ``-force_center_initial_place``, so every
cell starts at the die's centre, y = 150.4 um, which lies inside the
partition row (y = 101.76 to 170.88 um). The density force then pushes each
cell out of the row on the side nearer to it, and the wire force does not
bring it back across the row. In the first top's placement, 19 ``u_reorder``
cells and a register-tree leaf of ten flops lay in a south gap, with a net
such as this one between the halves::

   u_reorder.fill_data[354] QN -> wire16558 (532.2, 100.2) -> wire16557 -> wire16556
                               -> place12975 (527.0, 99.1) -> _36401_/A (544.3, 172.0)

Placements
----------

Three placements were made from the same floorplan, each through the
flow's timing-driven placement, resizing and legalisation, the tree and the
own global route (25 extra iterations, congestion allowed). A fourth form
was stopped at placement.

=====  ======================================  ==============================
Run    Start of global placement               Where the northern logic went
=====  ======================================  ==============================
A      a plain pass fenced north of the row,   9,705 cells in the north gap
       then the flow's pass unfenced from      and 23,343 in the north
       there (``-skip_initial_place``)         tier's channels, 5,334 in the
                                               strip north of the tiers
B      the same with the fence on the strip    the flow's pass drew them back:
       north of the tiers                      11,038 in the gap, 19,573 in
                                               the channels (stopped after
                                               placement)
C      the flow's own pass inside the strip's  34,222 cells in the strip,
       fence, which the hook after it          2,334 in the gap and 2,179 in
       removes                                 the channels (the placer's
                                               repair buffers and the free
                                               cells)
=====  ======================================  ==============================

The fence is a region of the database with a group of type
``POWER_DOMAIN`` (``flow/bw_top/place_fence.tcl``); it holds every cell that
has no net to the die's or a partition's south edge (33,297 cells; 180 stay
free). The placer fences a region's bounding box and ignores the fixed
cells in it: a fence from the row up, kept through the flow's pass, left
10,346 cells over the tier's macros at resizing, and legalisation failed
on 22 of them (DPL-0036). The strip holds only the two ingress macros,
which legalisation cleared (largest move 26.8 um).

The hook buffers the ports itself (``DONT_BUFFER_PORTS = 1``), including the
scan outputs' gates and ``test_mode`` and ``scan_en``, which ``buffer_ports``
leaves out because the functional SDC holds them constant. It applies
``DONT_USE_CELLS`` first (the flow does so only after the hook;
``buffer_ports`` had picked ``HB3xp67``, which the scan stitcher does not
take for a buffer), and passes over the flow's next ``remove_buffers``,
which would take the port buffers out again. Keeping them with
``dont_touch`` instead stopped the timing-driven placer's repair
(RSZ-3006).

The placer's routability mode is left off. It never reached its target
here: 1.28 weighted congestion at best after 22 rounds in the first top (26
minutes), 1.29 after nine rounds and 40 minutes in a first try of run A.

Other changes in the run
------------------------

* Scan legs (``flow/bw_top/scan_legs.tcl``) are measured in shift mode:
  test_mode is held at 1 for the measure and each domain's registers'
  mean scan_clk arrival is read directly. The old rule took a domain's
  functional tree depth from its scan leg's own arrival, which counted the
  leg's wire twice; cfg_clk's registers then saw scan_clk 1.5 ns after the
  mean, and scan-shift hold failed by 1,498.2 ps.
* ``test_mode`` is freed for one more ``repair_design`` after the tree. Held
  constant, its port drove 47 pins across the die at up to 14.7 ns of slew.
* M8 and M9 straps stand at half the pitch (12.5 um), 1.8 um wide and
  1.0 um apart, against a static drop of 4.19% on VDD and 4.62% on VSS with
  25 um and 1.6 um. The bump points were generated again (``make bumps``:
  102 VDD and 85 VSS sites, 70 M9 straps a net).
* The top's clock pins are one M7 track wide (0.032 um). At 0.064 um the
  deck's M7.W.3 refused them as an even multiple of the minimum width.

Results
-------

Figures at SS from the flow's own reports (estimated parasitics at
placement and after the tree, global-route parasitics at global route).
The first top's are from run ``top_route``. Run A's stages ran on 12
threads, run C's on 4.

===========================================  ============  ============  ============
Figure                                       top_route     A             C
===========================================  ============  ============  ============
setup WNS after legalisation (ideal clocks)  -44.4 ps      -41.1 ps      +28.5 ps
hold buffers after the tree                  2,700         1,349         965
global route: congested gcells after 5 /     9,342 /       3,519 /       2,110 /
10 / 15 / 20 / 25 extra iterations, and      5,814 /       1,458 /       1,407 /
at the end                                   1,663 / 162   935 / 581 /   1,279 /
                                             / 34 / 42     9 / 7         1,187 /
                                                                         1,137 / 709
global route: 3D overflow                    7,656         8,750         11,525
global route: setup WNS                      -1,351.2 ps   -869.0 ps     -764.3 ps
global route: hold WNS (either corner)       -582.1 ps     -264.7 ps     -255.8 ps
global route: run time                       88 min        52 min        24 min
===========================================  ============  ============  ============

Run A's worst path at global route runs from ``u_regs.access_addr[0]``
into ``u_regs.mc_scaler[136]``, through a register decode placed in
channel 1's pair channels and north gap::

   u_regs.access_addr[0]/QN           864.0
   place12784/Y (BUFx2)       280.8  1178.4
   _56945_/Y (OR3x4, 20 loads) 345.9 1590.8
   _57310_/Y (OR2x2)          287.4  1878.3
   place10780/Y (BUFx2)       345.0  2223.2
   u_regs.mc_scaler[136]/D           2302.2
   slack                             -869.0

Its launch clock also came 218 ps after the capture clock: the net
``net16238`` of the register tree's tap 1 feeds pad chains both north and
south of partition 1, and global routing took it round the partition. 24
nets in all have pins on both sides of the row (the four smp_clk nets into
the partitions' north clock pins, tap nets of the register and macro
branches, and buffer trees of ``scan_en`` and ``test_mode``); they made 2,128
of the 3,519 congested gcells after five extra iterations, over the
partitions where vertical capacity is 0.

Run A went on to detailed routing on 11 threads: 20,868 / 2,655 / 1,688 /
47 / 19 / 19 violations in six passes and 76 minutes (the first top: 18,891
/ 2,435 / 1,245 / 33 / 15 / 15 in 92 minutes on 10 threads). Its final
stage was run, and sign-off's timing checks were run on it alone
(``signoff run --only parasitics,slack,clocks,electrical,constrained``, 12
cores, 16 minutes; not a sign-off run):

=====================================  ====================  ====================
Figure                                 top_route (whole)     A (timing checks)
=====================================  ====================  ====================
func setup, SS / TT / FF               -863.7 / -629.2 /     -864.1 / -600.7 /
                                       -486.1 ps             -443.1 ps
func hold, SS / FF                     -382.9 / -365.6 ps    -199.9 / -221.6 ps
scan-shift hold, SS                    -1,498.2 ps           -261.6 ps
scan-shift removal, SS                 -1,508.2 ps           -152.6 ps
register clock slew (60 ps allowed)    1,080.6 ps, 36 pins   124.3 ps, 4 pins
scan_clk port skew (0.5 ns allowed)    1.32 ns               54.7 ps
slew over 0.32 ns, SS                  1,184 pins, worst     1,606 pins, worst
                                       14.73 ns              1.50 ns
unbuffered output ports                28                    0
constrained                            failed                passed
=====================================  ====================  ====================

The scan legs and the port buffers did what they were for. Setup did not
move: the worst paths are now the ``u_regs`` decodes in the tier's
channels. The worst hold path is ``dfe1_strobe`` into partition 1, and
the worst slew is on a ``scan_en`` tree that crosses the row.

Run C's worst path at global route runs from the ingress FIFO into
``u_parser.slot_data[510]``, through nets stretched along the strip, which
is 36 um tall and 868 um wide::

   u_ingress_fifo.out_resync/QN        822.6
   _41135_/Y (AO21x2, 71.7 fF)  61.7  1305.3
   place9888/Y (BUFx2)         441.8  1747.0
   _41146_/Y (NOR2x1, 55.1 fF) 268.7  2015.7   slew 923.5
   _41147_/Y (AO21x1)          266.4  2282.1
   slack                              -764.3

The strip also holds 588 of the 709 gcells still congested at the end of
global routing (run A: 7). So the strip alone is too thin for the top's
logic; the fence keeps the cells out of the tier, but the next placement
needs a deeper region for them, or the tier's channels kept free another
way.

Run C's trunk came out later than before: the four partitions' clock pins
reached 342.6 to 378.6 ps before padding, and the common pin arrival after
274 padding buffers is 378.6 ps (partition register means 624 to 637 ps,
against 335.1 ps and 586 to 593 ps in run A). The scan legs left the seven
domains' shift-mode means at 652.9 to 687.7 ps with 54 buffers.

Not done
--------

Neither placement had a whole sign-off run, and run C was not routed in
detail.
IR drop was not analysed on the new grid. The 24 nets that cross the
partition row are not yet kept to the slice channels.
