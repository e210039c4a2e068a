..
   ===========================================================================
   top_place_registered.rst
   Top placed against the registered partition's views
   ===========================================================================

Top placed against the registered partition's views
===================================================

The top was synthesized, floorplanned and placed through detailed placement
against the views of the partition run ``channel_place_registered``, whose
``reg_gain``, ``reg_shift`` and ``core_rst_n`` pins are now registered at its
edge. The views were written from ``3_place`` one corner a session and
without port drivers. The run used 5 threads and the scripts of run
``top_place``.

Results
-------

The figures are from ``flow/common/report_place.tcl`` on ``3_place`` (SS for
setup, FF for hold, estimated parasitics, ideal clocks, 5% derates).

================================  ===============  ===============
Figure                            ``top_place``    This run
================================  ===============  ===============
setup WNS at SS, all groups       -252.9 ps        +4.0 ps
setup TNS at SS                   -4,648 ps        0 ps
core_clk setup WNS                -252.9 ps        +4.0 ps
hold WNS at FF (before the tree)  -11.3 ps         -11.3 ps
cells (no macros, taps)           37,307           37,376
cell area                         5,020 um2        5,007 um2
LVT, RVT, SLVT                    30.2, 61.7,      29.7, 61.5,
                                  8.1%             8.8%
================================  ===============  ===============

``scripts/check_floorplan.tcl`` (``CHECK_LEVEL=bw_top``) passed on
``3_place`` with 0 failures.

The worst path now runs from ``u_regs.reg_wdata[22]`` at the west end to
``u_channel3/reg_wdata[22]`` at the east end, through nine repair buffers
over about 650 um (789 ps of arrival against 793 ps required, with the
partition's 71 ps of pin setup). It meets, but it leaves nothing for the
clock tree's skew. A register stage for the register bus above each slice
would give it a full cycle per half of the die. The hold misses at FF are on
the macro write paths and will be repaired after the clock tree, as the clock
plan budgets. Neither the tree nor hold repair has been run.
