..
   ===========================================================================
   channel_pin_slots.rst
   Channel pins re-placed after global placement
   ===========================================================================

Channel pins re-placed after global placement
=============================================

The pins of ``bw_channel`` are placed in the floorplan by
``flow/bw_channel/pins.tcl`` at one track, in regions under their macro
slots. The first placement run stopped in ORFS's pin step (``3_2``)::

   [WARNING PPL-0110] Constraint has 426 pins, but only 348 available slots.
   Increase the region 86.13um-100.49um on the TOP edge to 86.13um-127.03um.
   [ERROR PPL-0111] 1 constraint(s) does not have available slots for the pins.

Diagnosis
---------

The placement stage erases ``FOOTPRINT_TCL``, so ORFS places the pins again
after global placement. The region constraints are kept in the database,
but that second ``place_pins`` ran at its default spacing of two tracks. The
twiddle slot (14.36 um) then holds 348 pins on M3 and M5, against the 426
of the twiddle macros, the fill port, the register bus and the test pins.

Fix
---

``PLACE_PINS_ARGS`` gives the second placement the same one-track spacing.
The pins then stay in their regions and move only to follow the placed
cells. ``scripts/check_floorplan.tcl`` holds each pin to its edge, layer and
slot after placement.

=================  ==========================  ==================
Run                Second pin placement        Result
=================  ==========================  ==================
Default spacing    2 tracks, 348 slots          PPL-0111, stopped
One track          1 track, about 690 slots     all 3,655 pins placed
=================  ==========================  ==================
