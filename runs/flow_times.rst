..
   ===========================================================================
   flow_times.rst
   Run times of the flow targets
   ===========================================================================

Run times of the flow targets
=============================

The times below were measured on this machine with the thread count shown.
Stage times are ORFS's own (``Elapsed/s``), and include about 25 s per stage
for reading both corners' Liberty files.

=====================================  =======  ==================  ============
Stage                                  Threads  bw_channel (62k)    bw_top (36k)
=====================================  =======  ==================  ============
Synthesis (yosys and ``1_synth``)      1        4 min 30 s          4 min
Floorplan (``2_1``, with repair)       3        221 s               66 s
Macro, tap and grid steps (``2_2-4``)  3        90 s                77 s
Pins and global placement (``3_1-3``)  3        625 s               643 s
Resizing and detailed placement        3        532 s               319 s
Whole placement target from RTL        3        29 min 42 s
Partition views, three corners         2 or 3   about 1 min each
Early sign-off on the placed odb       default  about 4 min
``scripts/check_floorplan.tcl``        1        under 30 s
=====================================  =======  ==================  ============

``make -f flow/flow.mk ci-flow`` runs synthesis through ``3_3_place_gp`` of
the partition and the floorplan check. From the stage times above it takes
about 20 minutes on 3 threads. It was not run as one target on 6 threads.
The top's figures are from the run against the port-stub partition views.

The whole CI entry (``bash .ci/run`` in a fresh clone, empty ``HOME``, 4
threads, testbench and mutants first) ended with exit code 0 in about 40
minutes: about 12 for the testbench and mutants, 20 for the partition through
global placement with the floorplan check, and 8 for the views, the top's
synthesis and the early sign-off of both levels.

Stages after placement
----------------------

The stages below were measured in the first full pass (commit 6b6bea1 flow
settings) on the partition, with other runs sharing the machine.

=====================================  =======  ====================
Stage (partition)                      Threads  Time
=====================================  =======  ====================
Clock tree with repair (``4_1_cts``)   8        about 9 min
Global route, per-layer derating       8        20 min 20 s
Detailed route, pass 0                 8        23 min 33 s
Detailed route, pass 1                 8        about 40 min
=====================================  =======  ====================

Detailed routing did not finish in the pass, so the time to GDS is not known.
The top's tree with setup-only repair took 6 to 15 minutes on 6 threads.

Second full pass
----------------

The partition was run again from synthesis on 11 threads (commit 0efccee
settings), with the top on 4 threads beside it. Times are the chain's own
stage stamps.

=====================================  =======  ====================
Stage                                  Threads  Time
=====================================  =======  ====================
Partition synthesis                    11       5 min
Partition floorplan                    11       4 min
Partition placement                    11       24 min
Partition clock tree with repair       11       12 min
Partition global route with repair     11       23 min 30 s
Partition detailed route, pass 0       11       26 min 35 s
Top synthesis and floorplan            4        6 min
Top placement                          4        34 min
Top clock tree with the trunk script   4        17 min 30 s
=====================================  =======  ====================

Third full pass
---------------

Run ``relayout`` built the partition from synthesis to its views on 11
threads, on a machine of the same kind with faster cores, and the top
through its global-route steps on 12. Times are ORFS's own.

=====================================  ====================  ==============
Stage                                  bw_channel (11)       bw_top (12)
=====================================  ====================  ==============
Synthesis (``1_2_yosys``)              1 min 43 s            47 s
Global placement (``3_3``)             4 min 52 s            4 min 45 s
Clock tree with repair (``4_1_cts``)   3 min 49 s            6 min 38 s
Global route with repair               8 min 22 s
Detailed route                         2 h 27 min (17        stopped after
                                       passes)               17 min
Whole ``make channel-abstract``        about 3 h
=====================================  ====================  ==============

Fourth pass of the top
----------------------

Run ``relayout2`` built the top again from its grid stage to GDS on 11
threads, on the same machine. Times are ORFS's own where it gives them,
and otherwise the logs' time stamps.

=======================================  ====================
Stage (bw_top, 11 threads)               Time
=======================================  ====================
Grid (``2_4``)                           18 s
Global placement (``3_3``)               3 min 57 s
Clock tree with repair (``4_1_cts``)     6 min 3 s
Global route and its three steps         about 19 min
Detailed route, ten passes               48 min 13 s (25.1 GB)
ECO stage, finish and GDS                about 12 min
=======================================  ====================

The whole ``signoff run`` of the top took 57 minutes on 8 jobs (31.4 GB in use on the machine at its peak); a first
try on 10 jobs, beside the flat timing scripts and a CI trial, was ended
by the kernel's out-of-memory killer after 40 minutes (the sign-off
process had 24.8 GB resident).

Run ``relayout3`` (``runs/relayout3.rst``): the partition from global
placement on 10 threads (detailed route on 11), the top from its floorplan
on 4 threads beside it (detailed route on 11).

=======================================  ====================
Stage (bw_channel, seventh pass)         Time
=======================================  ====================
Global placement (``3_3``)               3 min 28 s
Resizing and detailed placement          3 min 14 s
Clock tree with repair (``4_1_cts``)     3 min 37 s
Global route with repair                 7 min 32 s
Detailed route, 22 passes                1 h 18 min (23.5 GB)
Whole ``signoff run`` (4 jobs)           45 and 47 min
=======================================  ====================

=======================================  ====================
Stage (bw_top, fourth run)               Time
=======================================  ====================
Global placement (``3_3``, 4 threads)    4 min 20 s
Clock tree with repair (4 threads)       7 min 27 s
Detailed route, fifteen passes           58 min 43 s (26.5 GB)
Whole ``signoff run`` (8 jobs)           68 min
=======================================  ====================
