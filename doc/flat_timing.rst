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
of the mode. Both corners use the one set of extraction rules that the kit
provides, so the fast corner is timed on nominal rather than minimum RC.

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

The results below come from the runs of 2026-12-24 at commit a7ecc15, on
the routed top (``7_droute.odb``, sha256 e309804f608adf03) and the routed
partition (``7_droute.odb``, sha256 ff830fba19297acc), both with extracted
parasitics. The top has its clock tree, so every clock is propagated. The
extraction covers 28,746 routed nets of the top and 34,503 of the
partition, and 88 drivers without parasitics are timed on their pin loads.
The worst slack of each clock is listed below.

=========== ========= ========= ========= ========= ========== ==========
run         clk       clk       apb_pclk  apb_pclk  async      async
            setup     hold      setup     hold      setup      hold
=========== ========= ========= ========= ========= ========== ==========
func slow   0.321     0.338     5.601     0.450     1.089      0.823
func fast   1.822     0.122     8.010     0.151     4.275      0.300
shift slow  27.337    0.338     25.601    0.450     23.939     0.518
shift fast  28.729    0.122     28.010    0.151     27.372     0.180
=========== ========= ========= ========= ========= ========== ==========

All figures are in ns, and every run passes with no negative slack. The
worst path across a partition port has a setup slack of 0.916 ns in
functional mode at the slow corner, from the top's ``scan_in[0]`` into
``u_engine0``, and a hold slack of 0.224 ns at the fast corner, on ``r_data``
into ``u_engine3``.

Every port meets its budget in every run. The tightest budgets are listed
below, each with the instance where its share is largest.

================== ========== ============== ======== ========= ==================
ports              run        instance       share    budget    use
================== ========== ============== ======== ========= ==================
``job_*`` in       func slow  ``u_engine2``  3.266    3.3 max   99%
``scan_*`` in      func slow  ``u_engine0``  4.424    5.0 max   88%
``cfg_*`` in       func slow  ``u_engine2``  4.073    4.8 max   85%
``rst_n`` in       shift slow ``u_engine2``  12.230   15.0 max  82%
``scan_*`` in      shift slow ``u_engine0``  11.124   15.0 max  74%
``r_*`` in         func fast  ``u_engine3``  0.042    0.0 min   hold margin 0.042
``aw_*`` out       func slow  ``u_engine0``  0.001    -0.15 min hold margin 0.151
================== ========== ============== ======== ========= ==================

Shares and budgets are in ns. The worst port is ``job_bx[2]`` of
``u_engine2``, 0.034 ns inside its budget, so a longer dispatcher path to
that instance would put the partition's sign-off on an input delay that the
top does not meet.

A session takes 9 to 10 s and 0.7 to 0.8 GB with 2 threads, and writing the
netlist and parasitics of each level about 3 s. With both levels' views and
the four sessions side by side, ``make -j4 flat-timing flat-skew`` took
14.5 s.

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

3 Skew at port registers
========================

Every register on a path across a partition port, on either side, and every
top register on a path from or to a top port, is compared with the mean
clock arrival at the registers of its own level and clock. Each partition
instance counts as a level of its own. Ports that are constant in the mode
are left out. A register passes within the larger of 2% of the period and
0.3 ns, an SRAM within the larger of 3% and 0.5 ns. The results are listed
below, with the limit of the worst register.

=========== ============ ============== ============ ==========
run         registers    worst offset   limit        over
=========== ============ ============== ============ ==========
func slow   4,339        0.202 ns       0.300 ns     0
func fast   4,339        0.074 ns       0.400 ns     0
shift slow  4,919        0.202 ns       0.800 ns     0
shift fast  4,919        0.074 ns       0.800 ns     0
=========== ============ ============== ============ ==========

At the slow corner the worst register is ``u_blend.weight[5]`` of
``u_engine2``, fed by ``cfg_weight``. At the fast corner it is the top's
``u_apb_regs.apb_pslverr`` on ``apb_pclk``, whose limit is 2% of 20 ns.

The top's tree drives each partition's clock pin the partition's mean
insertion delay ahead of the top registers' mean arrival, so the registers
of both levels arrive together on average. The arrivals of the ``clk``
registers of each level are listed below.

=============== ========== ====================== ======================
level           registers  slow corner (ns)       fast corner (ns)
=============== ========== ====================== ======================
top             7,545      2.373 to 2.660, 2.467  1.005 to 1.136, 1.057
``u_engine0``   5,280      2.262 to 2.651, 2.384  1.002 to 1.201, 1.039
``u_engine1``   5,280      2.384 to 2.772, 2.506  1.053 to 1.252, 1.091
``u_engine2``   5,280      2.263 to 2.651, 2.385  1.002 to 1.201, 1.040
``u_engine3``   5,280      2.384 to 2.772, 2.506  1.053 to 1.252, 1.091
=============== ========== ====================== ======================

Each range is followed by its mean. At the slow corner the means of
``u_engine0`` and ``u_engine2`` lie 0.08 ns before the top's and those of
``u_engine1`` and ``u_engine3`` 0.04 ns after it. At the fast corner the
differences are 0.02 ns and 0.03 ns.

4 Partition utilization
=======================

Utilization is the area of the standard cells and macros over the core area,
with fill and decap cells left out. The placed figure is judged against a
band of 65% to 67% about the specification's 66%. The figures of
``make check-utilization`` on the current partition are listed below.

=================== ============ ============ ============ ==========
stage               cells        macros       core         share
=================== ============ ============ ============ ==========
after scan swap     543,572 um2  515,391 um2  1,606,847    65.90%
placed (judged)     576,018 um2  515,391 um2  1,606,847    67.92%
routed              625,680 um2  515,391 um2  1,606,847    71.01%
=================== ============ ============ ============ ==========

The check fails. The placed partition is 0.92 points over the band, because
placement's port buffers and repair add 32,446 um2 to a core sized for the
scan netlist. The miss is listed in ``signoff/pending`` as
``partition_utilization``.

5 Checks on bad inputs
======================

Each check was run on an input that it must reject, with
``make flat-timing-fails`` on the routed layouts at commit a7ecc15. The runs
and the lines that turned are listed below.

============================== ==================================================
bad input                      result
============================== ==================================================
main period cut to 6.0 ns      clk setup -0.345 ns, TNS -39.825 ns, FAIL
``w_*`` output budget 1.0 ns   ``u_engine0`` ``w_*`` out 1.768 of 1.000 and
                               ``u_engine1`` 1.230 of 1.000, FAIL
skew limit 0.1 ns (func fast)  0 registers over, worst 0.074 ns, PASS
utilization band 68% to 70%    FAIL, and PASS on the scan-stage figure of 65.90%
============================== ==================================================

Three of the four checks still fail on their bad inputs. The skew run no
longer does, since on the routed top every port register at the fast corner
lies within 0.074 ns of its level's mean, so ``make flat-timing-fails``
itself fails. At the slow corner a 0.1 ns limit still turns the skew check.
``make flat-skew SKEW_PCT=0 SKEW_NS=0.1`` reported 874 registers over in
functional mode and 875 in shift, and failed. The target's skew run needs a
tighter limit or the slow corner before it shows the check failing again.

The target's utilization runs overwrite the logs of
``make check-utilization``, which is therefore run again afterwards for its
own figures.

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
