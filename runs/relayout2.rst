..
   ===========================================================================
   relayout2.rst
   The top routed from the mended RTL; the partition's marker window
   ===========================================================================

The top routed from the mended RTL
==================================

This run follows run ``relayout`` (``runs/relayout.rst``) on the same
build folder: the partition's sixth pass (RTL and flow of commit 35cf8a7)
and its views stood unchanged, and the top was run again against them
with ``make -o channel-abstract top-final NUM_CORES=11`` after the flow
mends below, each from the stage that they change.

Partition: a reroute of the marker window
-----------------------------------------

The sixth pass's detailed route left 200 markers, all within x 75 to
106 um and y 21 to 34 um (run ``relayout``). The window holds the read
multiplexers of the buffer macros' data (828 AO22x1, 353 AO221x1, 225
OR4x1 and 588 BUFx2 among others; standard cells other than fill and taps
cover about half of it), where the
read-data buses from both edges of the partition meet; the global route
had no overflow there (M2 66.5% over the level).

``flow/common/drc_window.tcl`` (commit 00978e8) was tried on a copy of
``5_route.odb`` (4 threads): the nets with a wire or pin inside the
markers' outlines grown by 2 um (four windows, 3,745 nets) lost their
wires, and ``detailed_route`` routed them again with every other wire in
place::

   drc_window: 3745 signal nets inside the windows lose their wires
   [INFO DRT-0199]   Number of violations = 22960.      (pass 0, about 15 min, 20 GB)
       Completing 50% with 19216 violations.             (pass 1)

Each pass worked over the whole level, and the count fell by a sixth in
half a pass, so the trial was stopped. The flow runs the stage only with
``BW_RUN_WINDOW = 1``; the partition's database is the sixth pass's, with
its 200 markers.

Partition sign-off, repeated
----------------------------

``signoff run signoff/bw_channel.toml -j 4 --record`` ran whole again on
the sixth pass (tree of commit 00978e8, 48 minutes, beside the top's
flow). The rtl check now passes with the 56 merged registers listed, so
the verdict moved from FAIL to OPEN; every figure is as in run
``relayout``::

   PASS  rtl          5 of 5 items passed, 2293 s
   PASS  slack        30 of 30 items passed, 425 s
   OPEN  electrical   6 of 13 items passed, 424 s
   OPEN  lvs          6 of 7 items passed, 149 s
   OPEN  drc          3 of 6 items passed, 2278 s
   SIGNOFF OPEN bw_channel (not signed off): 22 passed; open: routing, drc, lvs, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The electrical check fails on two items: the slew pins of run
``relayout`` (114 at SS, worst 0.383 ns) and ``port_buffers``: the
scan_en port meets logic with no buffer between. Run ``relayout``'s
check also passed 6 of its 13 items, so the second item most likely
failed then too; the pending row had not named it, and now does.

Top: the clock ports
--------------------

Run ``relayout``'s top stopped in its detailed route with DRT-0255 on
the scan_clk port, and that record took the M5 VSS strap under the port's
column for the likeliest cause. Commit 4588e8f moved both clock ports
after the grid is built (``flow/bw_top/clock_pins.tcl``), each along the
edge by whole M7 pitches to a column 1 um clear of the M5 and M7 straps
and of other pins. The top was run again from its grid stage; its
detailed route stopped in its first pass the same way, now on core_clk::

   clock_pins: core_clk moved from x 437.516 to 441.036 um, clear of the straps and pins by 1.0 um
   clock_pins: scan_clk moved from x 438.796 to 430.796 um, clear of the straps and pins by 1.0 um
   [ERROR DRT-0255] Maze Route cannot find path of net core_clk in worker of routeBox ( 438900 315210 ) ( 442890 319140 ).

Both ports' columns were 4 nm off the M7 track grid (origin 16 nm, pitch
64 nm): ``pins.tcl`` places them from the die's middle, 438.156 um on
this die, and the moves kept the offset. The kit's M7 layer carries
``LEF58_RIGHTWAYONGRIDONLY``, so an upright M7 wire may stand only on a
track, and no wire could reach either port. The strap was not the cause.
Commit 017c5fe centres each port on the nearest clear M7 track, and the
top was run again from its grid stage::

   clock_pins: core_clk moved from x 437.516 to 441.040 um, on an M7 track, clear of the straps and pins by 1.0 um
   clock_pins: scan_clk moved from x 438.796 to 430.800 um, on an M7 track, clear of the straps and pins by 1.0 um

Top: the copy of smp_clk3's multiplexer
---------------------------------------

Commit 4588e8f also gives the tree builder's copies of a test clock
multiplexer the multiplexer's scan leg (``flow/bw_top/scan_legs.tcl``): a
copy is a cell of the same master on the multiplexer's functional clock
net, its B1 is put on the multiplexer's scan input net, and the leg's
buffers drive both. In this run the tree builder again made
``clone_1_u_smp_clk_mux3.u_mux``, and the tree stage found it::

   scan_legs: clone_1_u_smp_clk_mux3.u_mux is a copy of u_smp_clk_mux3.u_mux, and shares its scan leg
   scan_legs: smp_clk3 511.5 -> 773.3 ps with 4 buffers (65.5 ps each), need 238.3

Repair after the global route then put two wire buffers (``wire19184``,
``wire19183``) between the leg's end and the copy's B1, and the global
route's trim (``flow/bw_top/scan_legs_route.tcl``) padded the multiplexer
alone by one buffer and warned for the copy. Commit b4b0f19 pads such a
copy apart by the same count; that commit came after this run's global
route, which was not run again.

Top: placement to the detailed route
------------------------------------

The third run (flow of commit 017c5fe, 11 threads) placed and built the
tree as before. At the global route, with no overflow (usage 10.3%, M5
14.7%), the steps left (estimates)::

   global_route: before repair        worst slack max -78.63, min -45.14
   hold_route: 2146 hold buffers in bulk, after round 2 2757
   hold_route: after round 2          worst slack max -50.63, min -7.76, tns max -540.51
   shift_hold: 250 endpoints chained with 485 buffers (142 at port input buffers)
   shift_hold: after, scan shift mode worst slack min -11.12

A probe on the global-route database (``estimate_parasitics
-global_routing`` after a new global route, one thread) put the setup
misses on ``u_regs.access_addr`` into ``u_regs.mc_section`` (-38.1 ps),
with the capture registers clocked 76 ps before the launch register; the
placement estimate read -4.8 ps. The second run's global route, from a
placement with the ports 4 nm off their tracks, had read -52.7 ps of
setup with -8.7 ns in all; the two placements differ only by that move.

The detailed route (ten passes, 48 min, 25.1 GB) converged::

   23937 3771 2499 230 81 34 20 12 8 8

Its 8 markers are metal spacing and end-of-line spacing on M3, one of
each on four write-data nets of the buffer macros (``ch0_buf0_0_wd[31]``,
``ch3_buf0_0_wd[119]``, ``ch3_buf1_1_wd[126]``, ``ch3_buf2_0_wd[94]``)
where they meet the partitions' north-edge pins at y 171.43 um
(``runs/bw_top_6_final.png``). No ECO rerouted them.

The ECO stage stopped twice in its closing list of pins over the slew
target, on the top's scan_out ports (STA-2204, then STA-0100), before it
wrote its swaps; commit 6b22279 names a port as such, and the stage was
run again from the routed database::

   vt_eco: setup round 1, 118 paths under 10.0 ps, 495 cells swapped
   vt_eco: slew round 1, 327 pins over 300.0 ps, 261 drivers swapped
   vt_eco: hold round 1, 27 paths under 0.0 ps, 16 swaps undone
   vt_eco: after  worst slack max -7.20, min -7.03, tns max -43.90
   vt_eco: 740 cells swapped to SLVT, 210 pins still over 300.0 ps

``report_targets.tcl`` on the top's ``6_final``::

   channel u_channel0 to u_channel1   6.01 um                  0 to 8 um              pass
   SLVT cells, count                  10.11 % (4671)           at most 32 %           pass
   hold buffers, all                  291.45 um2, 4.78 % (3998) at most 10 %           pass

``scan_shift_sim.py`` on the top's final netlist with the partition's::

   scan_shift_sim: PASS 28 chains, 38795 flops

Top sign-off
------------

A first whole run (10 jobs), started beside the flat timing scripts and a
CI trial, was ended by the kernel's out-of-memory killer 40 minutes in
(the sign-off process had 24.8 GB resident). The whole ``signoff run
signoff/bw_top.toml -j 8 --record`` then ran alone (tree of commit
8854436, 57 minutes, 31.4 GB in use on the machine at its peak)::

   PASS  electrical   13 of 13 items passed, 386 s
   OPEN  slack        41 of 45 items passed, 386 s
   PASS  clocks       13 of 13 items passed, 591 s
   PASS  lvs          7 of 7 items passed, 956 s
   OPEN  ir           0 of 2 items passed, 1241 s
   PASS  mutants      2 of 2 items passed, 2370 s
   OPEN  routing      4 of 6 items passed, 2402 s
   FAIL  drc          3 of 7 items passed, 3239 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL bw_top (not signed off): 24 passed; failed: drc; open: routing, ir, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==========  ==========  ==========
Worst slack (ps)       SS          TT          FF
=====================  ==========  ==========  ==========
func setup             -7.2        met         met
func hold              met         met         -7.0
scan_shift hold        -31.8       met         -16.7
=====================  ==========  ==========  ==========

* func setup: 11 of 25,462 endpoints, ``u_parser.state[4]`` into
  ``u_parser.slot_data[501]``;
* func hold at FF: 23 endpoints, ``u_unpacker.u1_left[124]`` into the scan
  input of ``u_parser.tok_data[62]``;
* scan-shift hold: 53 endpoints at SS (``fh_tdata[116]`` into
  ``u_ingress_fifo.ram_wd[116]``) and 55 at FF (``u_regs.hold_addr[8]``
  into ``u_regs.access_addr[8]``).

Against placement I5 (run ``top_strip``) func setup went from -43.4 to
-7.2 ps and func hold at FF from -15.1 to -7.0 ps, the slew pins from 85
to none and the register clock slew passes; scan-shift hold at SS went
from -8.4 to -31.8 ps on port paths. Routing reads the router's 8
markers; lvs passes. The static drop is 2.727% on VDD (19.1 mV at
``clkbuf_1_0__f_clock_south_3_net``) and 2.439% on VSS (17.1 mV), against
2.0%.

Drc failed on 11 markers, all inside two partition copies::

   fail rule/M4.S.1: 2 at (97.69, 130.12) in bw_top, (97.69, 130.13)
   fail rule/M4.S.2: 6 at (548.67, 130.57), (548.70, 130.57), (93.30, 133.31) and 3 more
   fail rule/M5.S.2: 2 at (91.84, 133.29), (91.84, 133.33)
   fail rule/V4.S.1-2-3: 1 at (93.30, 133.31)

``u_channel0`` stands at (15.12, 101.76) um and ``u_channel2`` at
(445.248, 101.76) um, in R0, so the markers lie at x 76 to 104 um, y 28 to
32 um of the partition: inside its detailed route's marker window, where
the partition's own run finds drc markers of the same rules. The deck ran
on 564 of the die's 2,816 windows. No pending row named them, so the run
failed; ``signoff/pending`` has a row for them now. ``signoff run
signoff/bw_top.toml --only drc -j 6`` (tree of commit 18fc687, 48 minutes,
beside a CI trial) then read the same four rules on the same 564 windows::

   OPEN  drc          3 of 7 items passed, 2884 s

The whole run was not repeated.

``scripts/check_ir.py`` on both levels' runs::

   VDD   sum              20.99                        18.90  FAIL
   VSS   sum              18.91                        18.90  FAIL

Flat timing and clock skew
--------------------------

``scripts/flat_timing.tcl`` and ``scripts/clock_skew.tcl`` in OpenSTA on
both levels' final netlists with sign-off's extracted SPEF (the first
sign-off attempt's, from the same databases), 4 threads each::

   flat func slow setup WNS -25.3 TNS -97.1 hold WNS 13.0 TNS 0.0
   flat func slow boundary setup WNS -25.3 (3 of 14572 timed pins negative) hold WNS 92.4 (0 of 14572)
   flat func fast setup WNS 265.7 TNS 0.0 hold WNS -7.0 TNS -60.3
   flat scan_shift slow setup WNS 4963.0 TNS 0.0 hold WNS -13.9 TNS -249.4
   flat scan_shift fast setup WNS 5202.6 TNS 0.0 hold WNS -16.7 TNS -251.3

   core_clk   u_channel1 registers     8219    597.3    617.9    634.7     37.5    595.0  FAIL (insertion)
   core_clk   level top                4819    495.5    577.7    637.6    142.1     80.0  FAIL (skew)
   core_clk   across levels           37695    495.5    600.7    637.6    142.1    100.0  FAIL (skew)
   smp_clk3   across levels             109    247.9    401.0    412.1    164.2    100.0  FAIL (skew)
   clock_skew flat func slow FAIL (11 failures)

The func setup miss at SS is at a partition boundary pin in the flat
session (-25.3 ps) and -7.2 ps in sign-off's top-level run, which times
the partitions by their views; the path was not traced. Against I5 the
partitions' core_clk means moved from 613.6 to 672.7 ps to 591.0 to
617.9 ps, and core_clk's skew across levels from 167.7 to 142.1 ps.

What was not run
----------------

* No ECO that adds cells or reroutes on the top, and no reroute of its 8
  markers; no whole top run with the drc row.
* No partition pass with its read multiplexers spread; the partition's
  database is the sixth pass's.
* Commit b4b0f19 (the global route's scan legs pad a copy of a
  multiplexer that stands on a net of its own) came after this run's
  global route and is untried.
* ``make signoff`` as one target, and a second ``make`` to see whether it
  repeats a layout exactly.
