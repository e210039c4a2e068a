..
   ===========================================================================
   top_cts.rst
   Top clock tree with the SRAM clocks held off the builder
   ===========================================================================

Top clock tree with the SRAM clocks held off the builder
========================================================

The top was placed at commit 5487251 and its tree was built against the
partition's views from the partition's own tree (``4_cts``, estimated
parasitics), whose ``max_clock_tree_path`` reads 265 ps (rise) at SS and
160 ps at FF on ``core_clk``. The 60 SRAM and register-file clock pins were
taken off before the builder ran (``flow/bw_top/macro_clocks.tcl``), so the
builder saw the four partition pins as macro sinks and 4,761 registers on
``core_clock``.

First attempt
-------------

Reconnecting the SRAM pins after the tree changed nets whose parasitics had
been estimated, and the repair that followed stopped at once::

   [ERROR EST-0104] inconsistent parasitics state

The parasitics are now estimated again after the pins are reconnected.

Second attempt
--------------

Each SRAM clock pin was hung on the tree net one level above the leaves that
lay nearest the macro. Most macros of a tier found the same net, so up to
fourteen macros and their wire hung on one buffer. The macros were clocked
far behind the partition registers, and repair after the tree could not
recover::

   0* | ... | -513.322 | ... | 2863 | u_channel3/buf2_2_rd[2]
   final |       7 |   15103 |  0 | +0.8% | -583.924 | -1600648.375 | u_ch3_buf1_0.u_macro/wd_in[12]
   [ERROR RSZ-0060] Max buffer count reached.

Setup missed by 513 ps on the read data into the partitions and hold by
584 ps on the macro write data, both from the same late macro clock.

Change
------

Each macro now gets a BUFx4 of its own, placed at the driver of the tree net
two levels above the leaves nearest it, so a tree buffer sees one small load
and the new buffer drives the wire to its macro.

Third attempt
-------------

With a buffer for each macro two levels above the leaves, setup after the
tree was met but for 13 endpoints (the raw ``core_rst_n`` into its
synchronizer's reset pins, -188.6 ps), and hold repair again ran out of
buffers with the macro write pins 117 ps short::

   final |  0 | 15115 | 0 | +0.8% | -116.800 | -89591.219 | u_ch1_buf0_2.u_macro/wd_in[96]
   [ERROR RSZ-0060] Max buffer count reached.

The macros are still clocked well after the partition registers that write
them, so hold repair alone cannot close the write paths. For the first full
pass the top repairs setup only after the tree (``BW_SETUP_ONLY``) and skips
the repair after global routing, and its hold misses are left for sign-off
to report. The macro branch needs to be built as the plan says, from the
partition's measured insertion, before the top's hold can close.

Latencies after the third attempt
---------------------------------

The top was placed again with the partitions on the routing pitches and its
tree rebuilt (commit 6b6bea1 flow, setup-only repair). Clock latencies were
read from ``4_cts`` with estimated parasitics, midway between early and late
arrival, in ps.

====================================  ===========  ===========
Sink                                  SS           FF
====================================  ===========  ===========
``u_channel1/core_clk`` (earliest)    416.5        256.4
``u_channel3/core_clk`` (latest)      602.2        429.5
top registers (sampled)               714 to 776   413 to 471
SRAM clock pins (sampled)             823 to 905   488 to 560
====================================  ===========  ===========

The partition pins lie 186 ps apart, and the partition registers (about 265
ps behind their pin at SS) then span 680 to 870 ps. The SRAMs arrive 80 to
170 ps after the top registers instead of 40 ps ahead of the partition
registers, because a macro's own buffer drives 100 to 200 um of wire from a
tree net that is itself deep in a tree of 735 ps mean insertion. The tool's
tree is too slow for this die, so the plan's trunk with one tap per
partition and separate macro branches has to be built by script.

The scan legs were set on this tree (``flow/bw_top/scan_legs.tcl``): 126
buffers in all, from 12 on ``smp_clk1`` and ``smp_clk2`` to 39 on
``cfg_clk``, against a core_clk register arrival of 733.5 ps.
