..
   ===========================================================================
   plan_budgets.rst
   Partition port budgets derived from the top
   ===========================================================================

Partition port budgets
======================

The port delays of ``bw_channel`` are the top's share of each path that
crosses the partition edge. They count from the mean clock arrival at the
partition's registers, as the top's budgets do, and are set in the
partition's SDC for both modes. The top's own ports keep the specification's
budgets (1,150 ps on ``fh_*``, 3,250 ps on ``dfe*``, 2,500 ps on ``cfg_*``,
30% of the clock period elsewhere, 3,000 ps in scan shift).

Register-to-register pins
-------------------------

The ``fill_*`` and ``reg_*`` pins, ``core_rst_n`` and the register outputs
``reg_ack`` and ``reg_rdata`` are registered at the top (``bw_reorder``,
``bw_regs`` and the reset pipeline in the north strip) and again inside the
partition, within one ``core_clk`` period. The top's share covers its
clock-to-output, about 170 um of repeated wire across the north macro tier,
and the spread between the top's register window (-25 to +5 ps) and the
partition's (-30 to +30 ps). It is set to 60% of the period less the setup
uncertainty, which leaves the partition 344 ps for its input buffer, wire
and setup.

The same rule gives ``smp_rst_n`` 60% of the ``smp_clk`` period less its
uncertainty.

Macro pins
----------

The ``buf*`` and ``twd*`` pins connect to the macros of the partition's own
tiers through wire and repair buffers only. The macro clock pins are planned
40 ps ahead of the partition's mean register arrival at SS (17 ps at FF,
after the 5 ps tolerance). The read path starts at the macro's clock pin and
ends at the first partition register. The write path starts at a partition
output flop and ends at the macro pin, where the early macro clock shortens
setup and helps hold. The budgets are built up as follows.

=============================================  ======  =======  =========
Item (ps)                                      Read    Write    Write hold
=============================================  ======  =======  =========
Macro clock relative to partition registers    -40     -40      -17
Macro clock to output, 218 ps with 10% derate  +240
Macro setup or hold, 50 ps with 10% derate             +55      +55
Top wire from macro pin to partition pin       +80     +80
Port delay in the partition SDC                280     175      -38
=============================================  ======  =======  =========

The write path's hold figure is the SDC's ``-min`` output delay. The read
path leaves the partition 584 ps less the capture flop's setup for wire and
at most six gates, the buffer select included.

Lane pins
---------

The ``dfe_*`` pins drive the top's lane ports directly beneath the partition
through a port buffer. The partition's budget is the top's 3,250 ps plus
50 ps for that buffer and wire.

Test pins
---------

In functional mode ``test_mode`` and ``scan_en`` are held at 0, and the scan
pins get 30% of the period of their chain's clock (``scan_in[3]`` and
``scan_out[3]`` are on ``smp_clk``, the rest on ``core_clk``). In scan shift
every pin is at 3,000 ps on ``scan_clk``.

Summary
-------

The budgets below are in the partition SDC and in its sign-off
configuration. Every ``-min`` delay is 0 except on the macro write pins.

=====================================================  ========  ======  =========
Pins                                                   Clock     Max     Min
=====================================================  ========  ======  =========
``fill_*``, ``reg_*`` inputs, ``core_rst_n``           core_clk  520     0
``reg_ack``, ``reg_rdata``                             core_clk  520     0
``buf*_rd``, ``twd*_rd``                               core_clk  280     0
``buf*``, ``twd*`` address, enables and write data     core_clk  175     -38
``dfe_strobe``, ``dfe_valid``, ``dfe_iq``              smp_clk   3,300   0
``smp_rst_n``                                          smp_clk   4,740   0
``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  chain's   30%     0
All pins in scan shift                                 scan_clk  3,000   0
=====================================================  ========  ======  =========

Crossings between ``core_clk`` and ``smp_clk`` inside the partition are
bounded to one ``core_clk`` period (888.9 ps) with no hold check. They are
the Gray pointers, the Gray skip count, the strobe toggle, the flush
handshake, the quasi-static lane levels and the reset flags, each into a
two-flop synchronizer, and the FIFO entries, which are read only behind the
synchronized write pointer.
