..
   ===========================================================================
   top_stub_partition_place.rst
   Top placed against the partition's port-stub views
   ===========================================================================

Top placed against the partition's port-stub views
==================================================

The top was taken through placement while the partition was still a port
stub, to prove the top's floorplan scripts before the partition's real
views existed. Its own logic (35,866 cells at synthesis) was complete. The
partition views were written from the placed stub, so they carry pins and
no timing arcs. The run used ``build/bw_top_trial`` and 3 threads.

Results
-------

The floorplan script gave a die of 617.11 x 268.92 um from the 144.18 x
48.06 um stub partition. All 62 macros were placed and locked by script,
and the macro placer reported ``MPL-0017 No unfixed macros`` and skipped.
Placement finished with the figures below (``flow/common/report_place.tcl``,
SS for setup, FF for hold, estimated parasitics, ideal clocks).

=========================  =================
Figure                     Value
=========================  =================
core_clk setup WNS         +409 ps
fh_clk setup WNS           +388 ps
cfg_clk setup WNS          +284 ps
Hold WNS, TNS at FF        -11.3 ps, -805 ps
Cells (no macros, taps)    34,173
Cell area                  4,681 um2
LVT, RVT, SLVT             23.7%, 68.5%, 7.8%
Channels between slices    6.01 to 6.16 um
=========================  =================

Findings
--------

``scripts/check_floorplan.tcl`` failed this database twice, and both were
real:

* 4,896 supply pins of cells that timing-driven global placement and repair
  had added were on no supply net. ORFS applies the global connection rules
  only in the grid step. ``flow/common/supply_connect.tcl`` now runs
  ``global_connect`` after global and after detailed placement at both
  levels.
* The floorplan's ``check_setup`` reported 7,092 unconstrained endpoints.
  They are the macro inputs and partition inputs, which no arc of the stub
  partition's view reaches. They are expected to close with the placed
  partition's views, which were not yet available for this run.

Hold is not repaired before the clock tree, so the FF figure is for record
only. Partition paths are missing from every figure above.

The partition's own ``3_3_place_gp`` was then run again with the hook. Before
it, ``scripts/check_floorplan.tcl`` reported 14,402 unconnected supply pins
at that stage. After it the check passed with 0 failures.
