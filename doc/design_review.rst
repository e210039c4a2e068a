..
   ===========================================================================
   design_review.rst
   Design review findings on the plan and their cover
   ===========================================================================

==========================
Design review of the plan
==========================

The plan was reviewed before design work by reviewers who worked concrete
cases through it. Each finding below gives the failing case, its severity, the
fix made to the plan or the reason for none, and the testbench run or flow run
that covers it. Runs of the top-level testbench are named by their ``+test``
argument, and where a run holds several scenarios, the scenario is named as
well and is printed by the run. A second round worked further cases through
the plan and the requirements (findings 11 to 16). Every testbench run named
below passes at the commit named in the README. A cover marked "not run yet"
or "not built yet" belongs to a later stage of the flow.

1 Findings
==========

The table lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The block-scaling bound of a DIF butterfly was taken as 1 + sqrt(2).
       With a = (12,500, -12,500), b = -a and W at exponent 512, a recorded
       peak of 25,000 chose a 1-bit shift and the output reached 35,355. Pass
       0 had no peak, so full-scale 16-bit BFP input overflowed a + b.
     - high
     - Shift 0 up to a peak of 11,585, 1 up to 23,170, 2 above. The fill port
       records the input peak for pass 0. The butterfly saturates as a
       backstop, and the reference model asserts that it never does.
     - testbench run ``formats`` (scenarios ``finding1`` and ``bfp``)
   * - 2
     - The transform waited for the last admitted section, so a 273-PRB
       section admitted just before the deadline ended the transform after
       the strobe. A message paused or cut in mid-section stopped the rotation.
     - high
     - The cut is a fixed 13,000 core_clk cycles before the strobe and the
       transform starts there whatever is in flight. Later beats are dropped
       and the section is counted in ``SEC_CUT``. A short message ends its
       section at ``fh_tlast`` and counts in ``SEC_TRUNC``.
     - testbench run ``rotation`` (scenario ``finding2``), buffer-protocol
       Murphi model
   * - 3
     - Sections late for a buffer in TRANSFORM, READY or OUTPUT, and sections
       for A+2 while the buffer of A-1 was still read out, were admitted.
     - high
     - Admit only into a buffer in FILL with the section's tag before its
       cut, or for A+2 into a FREE buffer, which is then allocated. Everything
       else is dropped and counted in ``SEC_DROP``.
     - testbench run ``rotation`` (scenario ``finding3``), buffer-protocol
       Murphi model
   * - 4
     - A face-to-face macro pair brings 532 signals to an 8-um pin channel,
       which holds 222 M3 and 166 M5 tracks.
     - high
     - The partition's pins of a pair are spread on M3 and M5 over the pair's
       whole width, and the top lifts the nets over the macros on M5 to M7.
     - partition pin placement script (``flow/bw_channel/pins.tcl``), the
       floorplan check in CI (pin sides and layers), partition global route
       (run ``channel_route``). The top's global route has not completed yet.
   * - 5
     - Macros 60 ps ahead of the partition registers and top registers 15 ps
       after them gave a top spread of 75 ps before the top's own spread, and
       the lead shrinks at FF, so the write path's hold was under-budgeted.
     - high
     - Lead of 40 ps within 8 at SS (about 22 within 5 at FF), top registers
       -25 to +5 ps, partition registers within 60 ps, partition means within
       10 ps, one or two delay cells per macro input pin.
     - ``scripts/clock_skew.tcl`` and the hold-buffer classes of
       ``scripts/report_targets.tcl``. The top's tree does not meet the lead
       yet (run ``top_cts``).
   * - 6
     - One source point per bump at a 50-um pitch read 2.7% of drop over the
       macro tiers, against the top's share of 2.0%.
     - high
     - Each bump is given as points along the M9 straps under its 16-um pad,
       and the bump pitch is halved over the tiers if the share is exceeded.
     - sign-off IR check at both levels and ``scripts/check_ir.py``, which
       sums the levels' drops (partition run; the top has not been run)
   * - 7
     - During and just after ``fh_rst_n`` alone, ``fh_tready`` was 1 and beats
       were lost. ``core_rst_n`` alone reset a Gray pointer by two bits at
       once, and ``smp_rst_n1`` alone did the same to a sample FIFO.
     - high
     - Every two-clock structure sees both resets, synchronized into each
       side, and holds both pointers while either is in reset. ``fh_tready``
       is a register held low until both sides are out of reset. Minimum
       reset lengths cover the other side's synchronizers.
     - testbench run ``finding7``
   * - 8
     - ``smp_rst_n2`` alone made the core side count a phantom strobe, so the
       channel ran a symbol ahead for good. A missing strobe did the same.
     - medium
     - The core side reloads its copy of the strobe toggle during either reset
       and for three cycles after. A symbol timer per channel is realigned by
       strobes in its window and advances the air symbol when a strobe is
       missing.
     - testbench run ``rotation`` (scenario ``finding8``)
   * - 9
     - ``scan_clk`` from the west edge reached the clock multiplexers over very
       different distances, over 90 ps apart in shift mode, and the functional
       tree's insertion plus the leg exceeded 350 ps.
     - medium
     - ``scan_clk`` enters beside ``core_clk``. Finding 16 changes how its
       distribution is balanced.
     - ``scripts/clock_skew.tcl`` in scan_shift and
       ``scripts/scan_shift_sim.py`` (partition run; the top has not been
       routed)
   * - 10
     - The core side's drain rate was overstated for narrow formats, so a
       burst of modulation-compressed messages holds ``fh_tready`` low far
       longer than the plan implied.
     - medium
     - The interface specification states the drain rate per format, the
       longest single low stretch of ``fh_tready`` and the back-pressure a
       MAC must absorb.
     - testbench runs ``workload`` and ``finding10``
   * - 11
     - With A = 9 and no section for symbol 11 during symbol 9, the strobe
       makes tag 11 equal to A+1 with no buffer in FILL, so every on-time
       section for it was dropped, and the all-zero transform had no buffer.
     - high
     - Rule 1 of the buffer rotation: whenever no buffer holds A+1 and its cut
       has not passed, a FREE buffer goes to FILL for A+1, before rule 2, and
       also after a load of A.
     - testbench run ``rotation`` (scenario ``review``, on-time sections with no
       early section), buffer-protocol Murphi model
   * - 12
     - Modulation compression needs modCompScaler and the constellation shift
       flag, which travel in C-plane section extensions, but the plan gave
       them no way into the block.
     - high
     - A 32-entry table of csf and modCompScaler keyed by channel and
       sectionId, loaded through the register port. A section without an
       entry is skipped and counted in ``SEC_DROP_NOSCALE``.
     - testbench run ``formats`` (scenario ``modcomp``)
   * - 13
     - A lost strobe left the next symbol's first samples in the sample FIFO,
       and an underflow of k cycles left k samples behind, so later symbols
       started late.
     - high
     - A symbol whose strobe the timer replaces is abandoned, its buffer freed
       and the FIFO flushed by a four-phase handshake before the next symbol.
       Each underflow cycle skips the sample that it should have carried.
     - testbench run ``rotation`` (scenarios ``finding8`` and ``review``)
   * - 14
     - The timer counts 562,504 cycles a slot against 562,500, so a lane held
       in reset for one second drifts 7.1 us and its strobes never fall in the
       window again.
     - high
     - After any reset, a load of A, or two misplaced strobes in a row, the
       next strobe realigns the timer wherever it falls, and software reloads
       A.
     - testbench run ``rotation`` (scenario ``review``, lane reset with drift)
   * - 15
     - A reset synchronizer asserts asynchronously into the D logic of
       synchronous-reset flops, so some flops see the reset an edge before
       others. A load address could clear while the write enable stayed high
       and destroy a twiddle entry.
     - high
     - Each synchronizer output passes through two ordinary flops in its
       domain, and every synchronous reset comes from the second, so both
       edges are timed. Reset lengths include these cycles.
     - testbench run ``finding7`` (twiddle table intact after resets);
       static timing of the reset paths in the partition's sign-off run
   * - 16
     - Balancing ``scan_clk`` to every test multiplexer pads the core leg on
       top of the planned 320 ps of insertion, which leaves about 30 ps for
       495 um of buffered wire at SS.
     - medium
     - ``scan_clk`` is balanced at the sinks, not at the multiplexers. The
       core multiplexer is fed directly, and the smp_clk, fh_clk and cfg_clk
       trees are shortened by the delay of their scan legs.
     - scan-leg delays after the top's tree (``flow/bw_top/scan_legs.tcl``)
       and ``scripts/clock_skew.tcl`` in scan_shift (the top has not been
       routed)
