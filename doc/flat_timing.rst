.. ===========================================================================
.. flat_timing.rst : flat timing of both levels and the partition checks
.. ===========================================================================

=================================
esposende-fsp flat timing
=================================

1 Design
========

The top ``esposende_fsp`` holds four instances of the hardened partition
``fsp_engine``. Sign-off times each level alone, the top against the
partition's timing views, so no sign-off run sees a path across a partition
port with both of its ends. The flat run described here times the whole
design at once, with each partition by its own cells and wires, and confirms
the partition port budgets of the *esposende-fsp partition budgets*. Two
smaller checks of the partition stand beside it, one for utilization and
one for clock skew at port registers.

2 Flat timing
=============

2.1 Method
----------

Each level's netlist is written from its database, and its parasitics are
extracted with the kit's rules where the database is routed, or estimated
from the placement where it is not. One session for each mode (``func``,
``shift``) and corner (``slow``, ``fast``) links the top with the partition's
netlist, reads the top's parasitics and, for each instance, the partition's
parasitics under that instance's path. It then reads the top's constraints
of the mode. Each level is extracted once with the kit's rules and read at
each corner with its capacitance scaled as sign-off scales it, 1.12 times
nominal at the slow corner and 0.88 times at the fast corner.

When the top has a clock tree, the constraints are read with
``clock_tree_built`` set, so every clock is propagated and the port budgets
count from the mean clock arrival. A top without a tree, in which one input
drives more clock pins than the kit's fanout limit of 8, is timed with ideal
clocks at both levels, because a propagated clock through one unbuffered
net has no meaning. Every figure then rests on a balanced tree and is an
estimate.

The outside share of each partition port is measured as the budgets define
it. The figures are listed below.

============ ========================================================================
direction    outside share
============ ========================================================================
input        arrival at the partition's first cells, less the partition's mean clock
             arrival (setup from the late, hold from the early arrival)
output       setup: period plus mean arrival, less the 0.2 ns setup uncertainty,
             less the late required time at the partition's driver
output       hold: mean arrival plus the 0.05 ns hold uncertainty, less the early
             required time at the driver
============ ========================================================================

A setup share may not exceed the budget's maximum and a hold share may not
fall below its minimum. The budgets are read from the partition's
``[[timing.port]]`` entries in its sign-off configuration, so a budget changed
there is judged at once. Both shares include the few microns of wire inside
the partition, so they err on the safe side. A run fails on any negative
slack, any port over its budget or any port that no entry names.

2.2 Run
-------

The results below come from the release run of release 1.5.1 at the
5.555-ns period (*Run record: release 1.5.1*). Both levels are routed and
extracted, and the top's clock tree, built for skew alone, propagates every
clock. The extraction covers 28,049 routed nets of the top and 33,480 of
the partition. 2,224 drivers
have no parasitics and are timed on their pin loads, of which 2,136 are open
outputs of spare cells and 88 are other open outputs. None drives a load,
which would fail the run. The worst slack of each clock is listed below.

=========== ========= ========= ========= ========= ========== ==========
run         clk       clk       apb_pclk  apb_pclk  async      async
            setup     hold      setup     hold      setup      hold
=========== ========= ========= ========= ========= ========== ==========
func slow   0.025     0.180     6.318     0.292     0.596      0.759
func fast   0.985     0.075     8.536     0.089     3.468      0.243
shift slow  23.953    0.180     26.318    0.292     24.259     0.714
shift fast  27.698    0.075     28.536    0.089     27.627     0.235
=========== ========= ========= ========= ========= ========== ==========

All figures are in ns, and every run passes with no negative slack.
Release 1.5's flat run gave +0.030 ns of ``clk`` setup and +0.094 ns of
hold. Release 1.4's flat run at 6.666 ns gave +0.123 ns of ``clk`` setup and
+0.094 ns of hold. Release 1.4's layouts timed flat at 5.555 ns gave
-0.988 ns of ``clk`` setup (TNS -1,113 ns) and -0.374 ns of recovery at the
slow corner (*Run record: release 1.5*).

Every port meets its budget in every run. The budgets were derived again
for 5.555 ns (*esposende-fsp partition budgets*, section 3). The tightest
are listed below, each with the instance where its share is largest.

================== ========== ============== ======== ========= ==================
ports              run        instance       share    budget    use
================== ========== ============== ======== ========= ==================
``scan_*`` in      func slow  ``u_engine0``  3.964    4.2 max   94%
``cfg_*`` in       func slow  ``u_engine0``  3.932    4.3 max   91%
``rst_n`` in       shift slow ``u_engine3``  12.107   15.0 max  81%
``w_*`` out        func slow  ``u_engine3``  1.159    3.3 max   35%
``ar_*`` in        func fast  ``u_engine3``  0.061    0.0 min   hold margin 0.061
``r_*`` in         func fast  ``u_engine0``  0.077    0.0 min   hold margin 0.077
================== ========== ============== ======== ========= ==================

Shares and budgets are in ns.

In release 1.5 a session took 5.8 to 5.9 s and 0.68 to 0.76 GB with 2
threads, and writing the netlist and parasitics of each level 2 to 2.3 s.
With ``make -j4`` the four sessions run side by side.

2.3 Earlier runs
----------------

The first flat run, of 2026-12-24 at commit 0a4a4ed, timed the placed top
with ideal clocks and estimated parasitics against the routed partition.
Every path met setup and hold across the ports, but ``scan_in`` took 4.36 ns
of its 3.3 ns budget in functional mode and 11.06 ns of 10 ns in shift, and
``rst_n`` in shift took 11.83 ns of 2.5 ns. These budgets were raised to
5.0 ns, 15.0 ns and 15.0 ns. A later run measured up to 4.36 ns at
``cfg_*`` against 3.3 ns, and that budget was raised to 4.8 ns
(*esposende-fsp partition budgets*, section 3).

In release 1.1, before the top's partition output chains were given strong
buffers, ``w_data[48]`` of ``u_engine0`` took 3.497 ns of its 3.3-ns output
budget (*Run record: release 1.1*). In the layouts made on the way to
release 1.1's second run, the top's synchronized reset took up to 3.53 ns of
the 2.5-ns ``rst_n`` budget, first with its synchronizer pulled to the
``rst_n`` port on the north edge, then, with the synchronizer held in the
middle, with the partitions' pins at the end of a buffer chain of the whole
reset net. The net has since been split into a branch of its own for the
partition pins. Without the strong buffers on chains into the partitions,
``scan_in[0]`` of ``u_engine2`` took 5.038 of its 5.0 ns (*Run record:
release 1.1, second run*).

Release 1.2's release run gave +0.094 ns of ``clk`` setup and
+0.110 ns of hold, with the worst setup paths inside the partitions at the
SAD array's ``difference_1[7]`` of lane 27, and ``scan_*`` took 4.788 of its
5.0 ns (*Run record: release 1.2*).

3 Skew at port registers
========================

Every register on a path across a partition port, on either side, and every
top register on a path from or to a top port, is compared with the mean
clock arrival at the registers of its own level and clock. Each partition
instance counts as a level of its own. Ports that are constant in the mode
are left out. A register passes within 0.27 ns in both modes, which keeps
it clear of sign-off's clock rule of the larger of 2% of the period and
0.3 ns. An SRAM passes within the larger of 3% of the period and 0.5 ns.
The results of release 1.5.1 are listed below, with the limit of the worst
register (*Run record: release 1.5.1*).

=========== ============ ============== ============ ==========
run         registers    worst offset   limit        over
=========== ============ ============== ============ ==========
func slow   4,164        0.172 ns       0.270 ns     0
func fast   4,164        0.083 ns       0.270 ns     0
shift slow  4,809        0.172 ns       0.270 ns     0
shift fast  4,809        0.083 ns       0.270 ns     0
=========== ============ ============== ============ ==========

At the slow corner the worst register is the top's
``u_axi_master.m_axi_wdata[55]``, one of the W channel's port registers that
are clocked late by design (*esposende-fsp specification*, section 8.1),
0.172 ns from the top's mean, and at the fast corner
``u_blend.write_addr[6]`` of ``u_engine0``. In release 1.5 the worst offset
was 0.162 ns, at ``blend_alpha[2]`` of ``u_engine3``.

The top's tree drives each partition's clock pin the partition's mean
insertion delay ahead of the top registers' mean arrival, so the registers
of both levels arrive together on average. The arrivals of the ``clk``
registers of each level in release 1.5.1 are listed below.

=============== ========== ====================== ======================
level           registers  slow corner (ns)       fast corner (ns)
=============== ========== ====================== ======================
top             7,678      2.743 to 3.064, 2.860  1.061 to 1.205, 1.118
``u_engine0``   4,457      2.714 to 2.999, 2.837  1.057 to 1.197, 1.114
``u_engine1``   4,457      2.713 to 2.999, 2.837  1.057 to 1.198, 1.114
``u_engine2``   4,457      2.721 to 3.006, 2.845  1.060 to 1.201, 1.117
``u_engine3``   4,457      2.713 to 2.998, 2.837  1.058 to 1.199, 1.116
=============== ========== ====================== ======================

Each range is followed by its mean. At the slow corner the engines' means
lie 0.015 to 0.023 ns before the top's, and at the fast corner within
0.004 ns of it, so every engine is within the 0.10 ns that the budgets allow
(*esposende-fsp partition budgets*, section 2.2). In release 1.5 they lay
0.016 to 0.034 ns after it.

4 Partition utilization
=======================

Utilization is the area of the standard cells over the core area open to
them, that is the rows left after the SRAMs' halos less their parts under
hard placement blockages, with fill and decap cells left out
(*esposende-fsp specification*, section 8.6). The judged figure is that of
the scan stage, whose cells are the synthesized netlist with its scan
replacements, as the floorplan sizes the core. It must lie within one point
of 66%. The figures of ``make check-utilization`` on the partition of
release 1.5 are listed below (*Run record: release 1.5*).

=================== ============ ============ ============ ===============
stage               cells        open area    share        SRAMs counted
=================== ============ ============ ============ ===============
after scan swap     497,793 um2  745,500 um2  66.77%       76.96%
placed              534,947 um2  745,500 um2  71.76%       79.79%
routed              570,678 um2  745,500 um2  76.55%       82.50%
=================== ============ ============ ============ ===============

The check passes. The placed and routed figures hold the buffers of
placement, repair and the clock tree and are given for information. The
share with the SRAMs counted is over the whole core of 1,316,432 um2.
Release 1.4 read 66.20%. Synthesis at 5.555 ns at medium effort would have
read 67.42%, and high effort keeps the partition within the band
(*Run record: release 1.5*).

5 Checks on bad inputs
======================

Each check was run with ``make flat-timing-fails`` on an input that it
must reject, on the final layouts of release 1.5 (*Run record: release
1.5*). The runs and the lines that turned are listed below.

=============================== ==================================================
bad input                       result
=============================== ==================================================
main period cut to nine tenths  clk setup -0.525 ns, TNS -505.207 ns, FAIL
(5.000 ns)
``w_*`` output budget 1.0 ns    ``u_engine1`` ``w_*`` out 1.193 of 1.000, FAIL
skew limit 0.1 ns (func slow)   248 registers over, FAIL
a loaded net of the top without ``u_axi_master.ar_last[0]`` counted with its loads,
parasitics                      FAIL
placed partition judged as the  71.76% against 66% +- 1 point, FAIL
synthesized netlist
=============================== ==================================================

The target passes, since every check fails on its bad input. Its
utilization run overwrites the logs of ``make check-utilization``, which is
therefore run again afterwards for its own figures.

6 Commands
==========

The targets are listed below. Each ends in an error where its check fails.

================================ ===============================================
command                          checks
================================ ===============================================
``make -j4 flat-timing``         slack, boundary paths and port budgets, 4 runs
``make -j4 flat-skew``           skew at port registers, 4 runs
``make check-utilization``       partition utilization
``make flat-timing-fails``       every check on its bad input
================================ ===============================================

The top's database is the make variable ``TOP_DB`` and the partition's
``ENGINE_DB``. Both default to the routed database of their level,
``build/layout/<level>/7_droute.odb``. Set to a placed database, a level is
timed on estimated parasitics.
