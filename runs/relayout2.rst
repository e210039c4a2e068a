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
