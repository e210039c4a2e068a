..
   ===========================================================================
   channel_place_registered.rst
   Channel placed with its edge pins registered
   ===========================================================================

Channel placed with its edge pins registered
============================================

The first placement of the partition (run ``channel_place``) missed by
307.8 ps, and every violating endpoint started at ``reg_gain``,
``reg_shift`` or ``core_rst_n``, which fed the gain multiplier, the shift
arithmetic and the reset fan-out without a register at the edge. The three
pins were registered at the partition's edge (commit cd5e5ae) and the
partition was run again from synthesis through detailed placement on 6
threads, with the same scripts and settings.

Results
-------

The figures are from ``flow/common/report_place.tcl`` on ``3_place``
(SS for setup, FF for hold, estimated parasitics, ideal clocks, 5% derates,
25 ps setup uncertainty).

================================  ==============  ==============
Figure                            Before          After
================================  ==============  ==============
setup WNS at SS                   -307.8 ps       +21.0 ps
setup TNS at SS                   -291,104 ps     0 ps
hold WNS at FF (before the tree)  +0.4 ps         +0.3 ps
cells (no taps)                   61,805          60,243
flops                             8,285           8,312
cell area                         8,456 um2       8,319 um2
LVT, RVT, SLVT                    27.7, 50.4,     26.2, 51.8,
                                  22.0%           22.1%
================================  ==============  ==============

The worst path now starts at the registered reset and runs through the lane
reset terms of ``u_sample_fifo`` into the written-map clears of
``u_buffer_ctrl`` (16 levels with three repair buffers for a fan-out of 35,
21.0 ps of slack). The next worst paths are the same with other map bits. The
clock tree, hold repair and scan stitching have not been run, so the figures
leave out clock skew and the hold buffers.

The run was made at commit 490854b of the RTL and scripts.
