..
   ===========================================================================
   synthesis_cell_counts.rst
   First full synthesis of both levels
   ===========================================================================

First full synthesis of both levels
===================================

Both levels were synthesized with ``BUTTERFLIES`` at 2, LVT first with RVT
and SLVT allowed, flops mapped to DFFHQN (DFFHQx4 is barred on the command
line) and the stock adder map left out. The partition was synthesized with
its hierarchy kept, the top flat with ``bw_channel`` as a black box. The RTL
was copied into ``build/bw_channel/rtl_snapshot`` before the partition run,
because units were still being edited and every edit restarted synthesis.

The counts below are from yosys's ``synth_stat.txt`` and exclude macros.

==========  ========  ==========  =====  ========  ======  =====================
Level       Cells     Area (um2)  Flops  Buffers   SLVT    Plan
==========  ========  ==========  =====  ========  ======  =====================
bw_channel  62,114    7,871       8,285  7,382     28.2%   26,000 per partition
bw_top      35,866    4,385       5,198  4,289     13.8%   16,000
==========  ========  ==========  =====  ========  ======  =====================

The partition is 2.4 times its planned size at two butterflies, so
``BUTTERFLIES`` at 1 is the setting nearest 26,000 cells. That setting was
not synthesized here. The top's count includes 5,198 flops, of which 5,184
are scan candidates (the rest are the reset synchronizers' asynchronous
flops).

With scan flops counted at their SDFH area the partition comes to
8,475 um2, which gives a die of 207.41 x 69.12 um at 61.7% starting
utilization. That is wider than the macro tier (141.68 um), so the tiers
are centred on each partition and the channels between partitions stay at
6 um.

The file lists in ``designs/bw_channel.json`` and ``designs/bw_top.json``
lack ``rtl/bw_fft_adder.sv``, ``rtl/bw_fft_butterfly.sv`` and
``rtl/bw_fft_product.sv``, which ``bw_fft_engine`` instantiates. These runs
added them on the make command line (``VERILOG_FILES``).
