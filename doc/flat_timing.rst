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

The results below come from the run of 2026-12-24 at commit 0a4a4ed, on the
placed top (``4_placed.odb``, sha256 b3740391f9bddb89) with ideal clocks and
estimated parasitics, and the routed partition (``7_droute.odb``, sha256
4a32f33afc364c54) with extracted parasitics. The estimate leaves 2,091 top
drivers without parasitics, mostly the reset and tie nets, which are timed on
their pin loads alone. The worst slack of each clock is listed below.

=========== ========= ========== ========= ========== ========== ==========
run         clk setup clk hold   clk hold  apb_pclk   async      async
                                 TNS       setup/hold setup      hold
=========== ========= ========== ========= ========== ========== ==========
func slow   0.230     -0.669     -32.430   6.123      1.186      1.007
                                           / 0.321
func fast   1.838     -0.271     -13.774   8.295      4.261      0.375
                                           / 0.098
shift slow  27.036    -0.669     -32.434   26.123     24.585     0.303
                                           / 0.321
shift fast  28.676    -0.271     -13.769   28.295     27.621     0.090
                                           / 0.098
=========== ========= ========== ========= ========== ========== ==========

All figures are in ns. The hold misses lie in the top, at the data inputs of
the histogram SRAMs, which the placed top has not yet had repaired. Every
path across a partition port meets setup and hold.

The port budgets hold on every data port. The figures outside the budgets
are listed below, with the worst data port for comparison.

================== ============= ========== ============= ===========================
ports              run           share      budget        result
================== ============= ========== ============= ===========================
``cfg_*`` in       func slow     2.923      3.3 max       89% used, the worst data port
``r_*`` in         func fast     0.128      0.0 min       hold margin 0.128 ns
``scan_in`` in     func slow     4.356      3.3 max       over in all four instances
``scan_in`` in     shift slow    11.056     10.0 max      over in all four instances
``rst_n`` in       shift slow    11.827     2.5 max       over in all four instances
================== ============= ========== ============= ===========================

Each top scan input drives chain 0 of one partition directly, so the
partition's ``scan_in`` sees the top's own port budget (3.3 ns in functional
mode, 10 ns in shift) plus the wire across the band. In shift the top's
``rst_n`` is timed like data with 10 ns and bypasses the synchronizer, so it
reaches the partition's ``rst_n`` 11.8 ns after the edge, against a
partition budget of 2.5 ns that was written for the synchronized reset. The
paths themselves meet timing. The budgets of ``scan_in`` and of ``rst_n`` in
shift must be raised in the budgets document and the partition's sign-off
configuration, or the top must register those inputs before the partition.

A session takes 6 to 8 s and about 0.7 GB with 2 threads. The four ran side
by side in 9.2 s, against 28 s one after another.

3 Skew at port registers
========================

Every register on a path across a partition port, on either side, and every
top register on a path from or to a top port, is compared with the mean
clock arrival at the registers of its own level and clock. Ports that are
constant in the mode are left out. A register passes within the larger of 2%
of the period and 0.3 ns, an SRAM within the larger of 3% and 0.5 ns. Since
the placed top has no tree, its 1,371 (``func``) and 1,953 (``shift``) port
registers are not judged and the check fails. The partition registers are
measured on propagated clocks from each partition's clock pin, driven with
no net delay and a slew of 0.15 ns. The results are listed below.

=========== ============ ============== ============ ==========
run         registers    worst offset   limit        over
=========== ============ ============== ============ ==========
func slow   2,996        0.262 ns       0.300 ns     0
func fast   2,996        0.213 ns       0.300 ns     0
shift slow  2,996        0.262 ns       0.800 ns     0
shift fast  2,996        0.213 ns       0.800 ns     0
=========== ============ ============== ============ ==========

The worst register, ``u_blend.weight[14]``, is fed by ``cfg_weight``. The
partition's 5,280 registers arrive from 1.448 to 1.837 ns (mean 1.526 ns) at
the slow corner and from 0.651 to 0.902 ns (mean 0.689 ns) at the fast
corner.

4 Partition utilization
=======================

Utilization is the area of the standard cells and macros over the core area,
with fill and decap cells left out. The placed figure is judged against a
band of 65% to 67% about the specification's 66%. The figures are listed
below.

=================== ============ ============ ============ ==========
stage               cells        macros       core         share
=================== ============ ============ ============ ==========
after scan swap     543,572 um2  515,391 um2  1,606,847    65.90%
placed (judged)     575,250 um2  515,391 um2  1,606,847    67.87%
routed              621,535 um2  515,391 um2  1,606,847    70.76%
=================== ============ ============ ============ ==========

The placed partition is 0.87 points over the band, because placement's
repair adds 31,700 um2 of buffers to a core sized for the scan netlist.

5 Checks on bad inputs
======================

Each check was run once on an input that it must reject, with
``make flat-timing-fails``. The runs and the lines that turned are listed
below.

============================== ==================================================
bad input                      result
============================== ==================================================
main period cut to 6.0 ns      clk setup -0.436 ns, TNS -35.888 ns, FAIL
``w_*`` output budget 1.0 ns   ``u_engine0`` ``w_*`` out 1.383 of 1.000, FAIL
skew limit 0.1 ns (func fast)  12 registers over, worst 0.213 ns, FAIL
utilization band 68% to 70%    FAIL, and PASS on the scan-stage figure of 65.90%
============================== ==================================================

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
``ENGINE_DB``. Once the top is routed with its clock tree, the same targets
run on it with ``TOP_DB=build/layout/esposende_fsp/7_droute.odb``, and the
run then takes extracted parasitics and propagated clocks at both levels.
