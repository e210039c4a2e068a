..
   ===========================================================================
   top_place.rst
   Top placed against the placed partition's views
   ===========================================================================

Top placed against the placed partition's views
===============================================

The top was synthesized, floorplanned and globally placed against the views
of the placed partition (``channel_place``): its abstract LEF and timing
models written from ``3_place`` one corner a session and without port
drivers. The run used 3 threads and took 38 min 30 s. The figures are from
``3_place`` (SS for setup, FF for hold, estimated parasitics, ideal clocks).

Results
-------

=========================  ==============================
Figure                     Value
=========================  ==============================
Die                        870.05 x 289.98 um
Partition slices           4 x 207.41 um, channels 5.99 to 6.14 um
Macros                     62, placed and locked by script
core_clk setup WNS, TNS    -252.9 ps, -4,648 ps
fh_clk, cfg_clk setup WNS  +174.0 ps, +424.6 ps
Hold WNS, TNS at FF        -11.3 ps, -1,015 ps (before the tree)
Cells (no macros, taps)    37,307, 5,020 um2
LVT, RVT, SLVT             30.2%, 61.7%, 8.1%
Global placement time      1,419 s
=========================  ==============================

``scripts/check_floorplan.tcl`` passed on ``2_floorplan``, ``3_3_place_gp``
and ``3_place`` with 0 failures. With the partition's real views the 7,092
unconstrained endpoints of the stub run are gone.
``signoff run signoff/bw_top.toml --early`` on the synthesized netlist gave
SIGNOFF PARTIAL after one fix: the reset exceptions, written in a loop,
first failed ``exceptions`` because their comment was not right above the
command (the loop) that signoff attributes them to.

Misses
------

At global placement the worst top paths ended at ``u_channel3/reg_gain``
(-253.9, -220.1 and -211.3 ps for bits 9, 10 and 14), and after detailed
placement the worst is -252.9 ps on the same group. The partition's model gives that pin a
setup time of 590 ps, which is its own unregistered gain multiplier
(``channel_place``). The top's side arrives at 527.8 ps, 8 ps over its
520 ps share, because ``u_regs`` sits at the west end and channel 3 at the
east end, about 650 um away, through six repair buffers.

Registering ``reg_gain``, ``reg_shift`` and ``core_rst_n`` at the
partition's edge removes the first part. The second needs the register bus
to be retimed near each channel (a register stage in the north strip above
each slice) or ``u_regs`` to be placed at the middle of the north strip.
Neither was done here.
