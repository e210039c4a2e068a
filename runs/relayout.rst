..
   ===========================================================================
   relayout.rst
   Layout of both levels from the mended RTL
   ===========================================================================

Layout of both levels from the mended RTL
=========================================

The RTL of commit 35cf8a7 mends six faults (README, RTL freeze). Both
levels were laid out again from it with the committed flow, on an empty
build folder. The partition ran ``make channel-abstract NUM_CORES=11``
(flow of commit 35cf8a7, three hours from synthesis to its views), and the
top then ran ``make -o channel-abstract top-final NUM_CORES=12`` against
those views.

Partition, sixth pass
---------------------

Placement, the tree and the global route went as in the fifth pass. The
tree's repair met setup to its margin (+43.4 ps) and inserted 2,335 hold
buffers, and the global route had no overflow (usage 41.2%, M2 66.5%).
Repair after it ended at +40.3 ps of setup with 95 cells resized, and at
+10.0 ps of hold with 124 more buffers (64% utilization).

Detailed routing did not converge in its seventeen passes (2 h 27 min on
11 threads, 23.6 GB peak)::

   44071 17211 16109 5411 3445 2493 1799 1558 1145 992 604 385 306 268 249 203 200

=========  ==================  ==================
Pass       Fifth pass          Sixth pass
=========  ==================  ==================
0          41,838              44,071
3          3,258               5,411
6          645                 1,799
13         32                  268
16         0                   200
=========  ==================  ==================

All 200 markers lie in one window of 31 x 13 um (x 75 to 106 um, y 21 to
34 um), on the read-data nets of the buffer macros (``buf0_2_rd``,
``buf1_0_rd`` and others) and the repair buffers beside them
(``runs/bw_channel_6_final.png``, markers in red). By type: 97
end-of-line keep-out, 36 shorts, 31 metal spacing, 24 end-of-line spacing,
11 cut spacing and one cut short. The fifth pass was clean there. No
rerouting ECO has been run on this database.

The threshold-voltage ECO stage then swapped 36 cells to SLVT (setup
-9.5 ps to +16.8 ps on the flow's extraction, hold +3.4 ps) and left 230
pins over the flow's 300 ps slew target. ``report_targets.tcl`` on
``6_final``::

   starting utilization               61.29 %                  61.0 to 63.0 %         pass
   SLVT cells, count                  21.16 % (13809)          at most 32 %           pass
   hold buffers, all                  179.26 um2, 2.00 % (2459) at most 10 %           pass

``scan_shift_sim.py`` on its final netlist::

   scan_shift_sim: PASS 5 chains, 8324 flops

Partition sign-off
------------------

``signoff run signoff/bw_channel.toml -j 4 --record`` ran whole on the
sixth pass (tree of commit 5163429, 43 minutes, beside the top's flow)::

   PASS  slack        30 of 30 items passed, 507 s
   OPEN  electrical   6 of 13 items passed, 507 s
   FAIL  routing      3 of 22 items passed, 1594 s
   FAIL  drc          3 of 6 items passed, 2002 s
   FAIL  lvs          6 of 7 items passed, 112 s
   FAIL  rtl          4 of 5 items passed, 2192 s
   SIGNOFF FAIL bw_channel (not signed off): 21 passed; failed: rtl, routing, drc, lvs; open: electrical

Slack is met in both modes. The scan-shift constraints now hold scan_en
at the scan flops' SE pins (commit 35cf8a7), so the 2,006 registers
behind the engine's clock gate are timed in scan shift, and the gate's SE
pin has a setup check of its own.

=====================  ==========  ==========  ==========
Worst slack (ps)       SS          TT          FF
=====================  ==========  ==========  ==========
func setup             +16.8       +176.3      +230.6
func hold              +18.6       +11.1       +3.4
scan_shift setup       +5,905.6    +6,111.1    +6,228.3
scan_shift hold        +18.6       +11.1       +3.4
=====================  ==========  ==========  ==========

The scan-shift setup figure is the path from the scan_en port to the
engine's clock gate. Electrical leaves 114 pins over the slew limit at SS
(worst ``_18661_/A1``, 0.383 ns), 79 at TT and 80 at FF. Routing, drc and
lvs fail in the marker window above (31 shorts in lvs; M4.AUX.3, M4.S.1
and M5.S.2 with two markers each in drc, on 36 of the die's 147 windows).
The static drop is 0.270% on VDD and 0.258% on VSS.

The rtl check failed because synthesis had merged 56 of the RTL's
registers into others of equal value (the output's 24 bank address
copies, three of the engine's write enables, the fill port's PRB flags
and edge stages, and a few more)::

   fail registers: 3514 of 8401 registers' next states differ from the RTL: buf0_0_addr[0], ...
   note: 56 registers of the RTL have no partner: u_fill_port.bank0[0], u_fill_port.bank3[0], ...
   note: every difference comes through those registers

The fifth pass's netlist had kept them apart. The partition's sign-off
configuration lists the 56 under ``[[retimed]]``, and ``signoff run
--only rtl`` on the same netlist then passed (5 of 5 items, 74 s). The
testbench passes on the final netlist (gatesim, 18 of 18 items).

Top
---

The top ran from synthesis against the sixth pass's views. Its global
route had no overflow, and the global-route steps left (estimates):

=====================================  ==============
Step                                   Result
=====================================  ==============
repair after the first global route    setup +0.4 ps
bulk hold chains (hold_route.tcl)      2,414 buffers; setup -18.2 ps, hold -5.6 ps
scan-shift chains (shift_hold.tcl)     412 endpoints, 854 buffers (68 at port input buffers)
scan-shift hold after the chains       -322.7 ps
=====================================  ==============

The scan-shift miss was traced on the global-route database with a
placement estimate (-280.1 ps): lane 3's reset pipeline, from
``u_smp_rst_pipe3.stage1`` into ``u_smp_rst_pipe3.rst_n_out``. The first
stage's clock came through ``clone_1_u_smp_clk_mux3.u_mux``, a copy of the
lane's test clock multiplexer that the tree stage had made (it is in
``4_1_cts.odb``; its maker is traced below). The copy's scan_clk input stood before the
scan leg that the flow pads at the original multiplexer, so the first
stage saw scan_clk at 471.7 ps and the second at 1,226.5 ps::

   0.0  471.7 ^ u_smp_rst_pipe3.stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0 1226.5 ^ u_smp_rst_pipe3.rst_n_out$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
             -280.1   slack (VIOLATED)

The eight-buffer chain on the path could not cover it. I5's clocks miss
(65.9 ps of slew at ``u_smp_rst_pipe3.stage1``) fits the same cause, but
I5's database is gone and this was not confirmed.

Two mends were tried on the tree stage alone, each rerun from
``3_place.odb``, and neither removed the copy:

* the seven test clock multiplexers held dont_touch around timing repair
  (commit 5685474): repair made the same moves as before (8 gates cloned);
* ``SKIP_GATE_CLONING = 1``: repair cloned no gate (``-skip_gate_cloning``
  in the log), and ``clone_1_u_smp_clk_mux3.u_mux`` still stood in
  ``4_1_cts.odb``.

So the copy is made elsewhere in the tree stage. It is not in
``3_place.odb``, and it stands before the tree is built: the builder's
log gives smp_clock3 one register sink, against four on each other lane
(the two flops of the lane's reset synchronizer and the two of its
pipeline)::

   [INFO CTS-0011]  Clock net "smp_clock2_regs" for registers has 4 sinks.
   [INFO CTS-0011]  Clock net "smp_clock3_regs" for registers has 1 sinks.

A scratch session on ``3_place.odb`` (the tree stage's own steps, one at
a time) showed no copy after the trunk script and after
``repair_clock_inverters``, and the copy right after
``clock_tree_synthesis``. The tree builder makes it, and puts three of
lane 3's four reset flops on it. The scan legs are padded after the tree,
at the original multiplexers only. No mend was made. Both trials were taken out of the flow again, and the
databases of the first attempt were put back in the build folder.

Detailed routing stopped in its first pass, 17 minutes in (24.2 GB
peak), at 90% with 16,792 violations::

   [ERROR DRT-0255] Maze Route cannot find path of net scan_clk in worker of routeBox ( 434910 315210 ) ( 438900 319140 ).

The scan_clk port is one M7 track wide at the north edge, 0.640 um right
of the die's middle (``flow/bw_top/pins.tcl``), at x 438.780 to 438.812 um.
On this die (876.3 um wide) that column lies over the grid's VSS strap on
M5 (x 438.720 to 438.840 um, up to y 318.083 um), with a VDD strap on M5
0.07 um beside it and the M6 and M8 straps below, and the router found no
way down from the pin to its input buffer (``input352`` at y 312.4 um).
The die width follows the cell area, so the pin's column moves against
the strap pitch from one synthesis to the next. That is the likeliest
cause; the pin was not moved and the route was not tried again.


What was not run
----------------

* No rerouting ECO on the partition's marker window.
* No top detailed route, ECO stage, GDS or sign-off from this RTL; the
  scan_clk pin was not moved and the multiplexer's copy was not traced to
  its step.
* Flat timing, clock skew and the top's scan shift simulation, which need
  a routed top.
* A second partition run to see whether ``make`` repeats it exactly.
