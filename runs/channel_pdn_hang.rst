..
   ===========================================================================
   channel_pdn_hang.rst
   Channel floorplan stopped in the grid step
   ===========================================================================

Channel floorplan stopped in the grid step
==========================================

The first floorplan of ``bw_channel`` (port stubs, 132 um2 of tie cells)
reached the grid step and printed its only lines there twice::

   [INFO PDN-0001] Inserting grid: core
   [INFO PDN-0001] Inserting grid: core

The step then used one core for 30 minutes without output and was stopped.

Diagnosis
---------

ORFS's ``pdn.tcl`` calls ``pdngen`` itself after sourcing ``PDN_TCL``. The
partition's grid script also ended with ``pdngen``, so the grid was built a
second time over the first, and that second build did not finish.

Fix
---

The ``pdngen`` call was removed from ``flow/bw_channel/pdn.tcl`` (and left
out of the top's). The step then took 22 s.

=====================  ===========  ==========
Run                    Grid step    Result
=====================  ===========  ==========
Two ``pdngen`` calls   over 30 min  stopped
One ``pdngen`` call    22 s         grid built
=====================  ===========  ==========

The grid's connectivity was not analysed beyond the check that every supply
pin is on a supply net (``scripts/check_floorplan.tcl``).
