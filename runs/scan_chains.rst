..
   ===========================================================================
   scan_chains.rst
   Scan chains stitched after global placement
   ===========================================================================

Scan chains stitched after global placement
===========================================

``flow/common/scan_stitch.tcl`` stitched the chains of both levels in the
hook after global placement. The plan's three core_clk chains of the
partition could not hold its flops within 2,500 a chain, and the top's
stitch found flops on no planned chain, so both counts changed.

The two stitches that failed are listed below with the tool's own lines.

* Partition, three core_clk chains (an older netlist): ``scan_stitch: chain
  0 on core_clk has 2736 flops, over 2500``. The RTL now has five chains in
  each partition.
* Top, four chains: ``scan_stitch: u_smp_rst_pipe0.rst_n_out$_DFF_P_ is
  clocked from {scan_clk smp_clk0 test_mode}, not from one of {cfg_clk
  core_clk fh_clk}``. The RTL now has one chain for each lane's reset
  pipeline.

The chains as stitched (commit 70b14ec for the partition, da80122 for the
top, whose stitch ran on the placement of commit 5487251) are listed below.
The partition's last chain holds its smp_clk flops, among them the
synchronizers, each followed by its own second stage.

==========  =================================  ===================================
Level       Chains                             Flops
==========  =================================  ===================================
bw_channel  4 on core_clk, 1 on smp_clk        2,052 / 2,052 / 2,052 / 2,052 / 105
bw_top      2 on core_clk, fh_clk, cfg_clk,    2,380 / 2,379 / 642 / 89 / 2 x 4
            4 on smp_clk<n>
==========  =================================  ===================================

The floorplan check (``scripts/check_floorplan.tcl``) follows each chain from
its ``scan_in`` through SI and QN to the gate ahead of ``scan_out``. On the
partition's floorplan database, before stitching, it failed with ``chain 0
from scan_in[0] reaches no scan flop`` for every chain, and on the stitched
``3_3_place_gp`` it passed with every flop on a chain.

Scan shift simulation
---------------------

``scripts/scan_shift_sim.py`` flushed random data through every chain of the
partition's netlist after its tree and global route (``5_1_grt``, written
from the database, hold buffers on the shift paths included), with Verilator
and cell models read from the Liberty files::

   scan_shift_sim: PASS 5 chains, 8313 flops
   scan_shift_sim: 356 s

On a netlist with two SI pins reconnected and a chain record with wrong
lengths it failed every chain and named the first flop off the pattern. The
top's final netlist does not exist yet.
