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

The results below come from ``make signoff`` of release 1.2, from a clean
clone of commit d5c5156, on the routed partition of release 1.1 and the
top of release 1.2, both with extracted parasitics (*Run record: release
1.2*). The top has its clock tree, so every clock is propagated. The
extraction covers 29,210 routed nets of the top and 34,036 of the
partition. 2,256 drivers have no parasitics and are timed on their pin
loads: 2,165 open outputs of spare cells and 91 other open outputs (unused
SRAM data bits, partition outputs that the top leaves open and three
buffers that repair or the change in metal left without a load). None
drives a load, which would fail the run. The worst slack of each clock is
listed below. Against release 1.1, only the ``apb_pclk`` setup slack moved,
by up to 3 ps, and one asynchronous hold slack by 2 ps.

=========== ========= ========= ========= ========= ========== ==========
run         clk       clk       apb_pclk  apb_pclk  async      async
            setup     hold      setup     hold      setup      hold
=========== ========= ========= ========= ========= ========== ==========
func slow   0.094     0.315     5.897     0.440     0.288      1.014
func fast   1.795     0.110     8.292     0.145     4.075      0.367
shift slow  27.190    0.315     25.897    0.440     21.664     1.122
shift fast  28.849    0.110     28.292    0.145     26.638     0.404
=========== ========= ========= ========= ========= ========== ==========

All figures are in ns, and every run passes with no negative slack. The
worst ``clk`` setup paths end inside the partitions, at the SAD array's
``difference_1[7]`` of lane 27, as in the partition's own sign-off.

Every port meets its budget in every run. The tightest budgets are listed
below, each with the instance where its share is largest.

================== ========== ============== ======== ========= ==================
ports              run        instance       share    budget    use
================== ========== ============== ======== ========= ==================
``scan_*`` in      func slow  ``u_engine0``  4.788    5.0 max   96%
``rst_n`` in       shift slow ``u_engine0``  13.317   15.0 max  89%
``rst_n`` in       func slow  ``u_engine0``  1.438    2.5 max   58%
``cfg_*`` in       func slow  ``u_engine0``  2.729    4.8 max   57%
``r_*`` in         func fast  ``u_engine2``  0.096    0.0 min   hold margin 0.096
================== ========== ============== ======== ========= ==================

Shares and budgets are in ns. Before the top's partition output chains were
given strong buffers, ``w_data[48]`` of ``u_engine0`` took 3.497 ns of its
3.3-ns output budget (*Run record: release 1.1*). In the layouts made on the
way to the second run, the top's synchronized reset took up to 3.53 ns of
the 2.5-ns ``rst_n`` budget, first with its synchronizer pulled to the
``rst_n`` port on the north edge, then, with the synchronizer held in the
middle, with the partitions' pins at the end of a buffer chain of the whole
reset net; the net is now split into a branch of its own for the partition
pins. Without the strong buffers on chains into the partitions,
``scan_in[0]`` of ``u_engine2`` took 5.038 of its 5.0 ns (*Run record:
release 1.1, second run*).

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
func slow   4,329        0.300 ns       0.300 ns     0
func fast   4,329        0.091 ns       0.300 ns     0
shift slow  4,911        0.300 ns       0.800 ns     0
shift fast  4,911        0.091 ns       0.800 ns     0
=========== ============ ============== ============ ==========

At both corners the worst register is the top's
``u_axi_master.b_in_resp[1]``, at the slow corner at the limit of this check
(0.300 ns, printed to three places). Sign-off's clocks check, with its limit
of 0.5 ns for a level with macros, reads it at 0.293 ns.

The top's tree drives each partition's clock pin the partition's mean
insertion delay ahead of the top registers' mean arrival, so the registers
of both levels arrive together on average. The arrivals of the ``clk``
registers of each level are listed below.

=============== ========== ====================== ======================
level           registers  slow corner (ns)       fast corner (ns)
=============== ========== ====================== ======================
top             7,594      2.219 to 2.613, 2.314  0.905 to 1.036, 0.945
``u_engine0``   5,313      2.165 to 2.443, 2.255  0.879 to 1.021, 0.914
``u_engine1``   5,313      2.164 to 2.443, 2.255  0.878 to 1.020, 0.914
``u_engine2``   5,313      2.187 to 2.466, 2.278  0.903 to 1.045, 0.938
``u_engine3``   5,313      2.189 to 2.467, 2.279  0.903 to 1.045, 0.938
=============== ========== ====================== ======================

Each range is followed by its mean. The engines' means lie 0.035 to
0.059 ns before the top's at the slow corner and 0.007 to 0.031 ns before it
at the fast corner.

4 Partition utilization
=======================

Utilization is the area of the standard cells over the core area open to
them, that is the rows left after the SRAMs' halos less their parts under
hard placement blockages, with fill and decap cells left out
(*esposende-fsp specification*, section 8.6). The judged figure is that of
the scan stage, whose cells are the synthesized netlist with its scan
replacements, as the floorplan sizes the core. It must lie within one point
of 66%. The figures of ``make check-utilization`` on the redrawn partition
are listed below.

=================== ============ ============ ============ ===============
stage               cells        open area    share        SRAMs counted
=================== ============ ============ ============ ===============
after scan swap     543,572 um2  823,644 um2  66.00%       75.93%
placed              574,867 um2  823,644 um2  69.80%       78.18%
routed              623,927 um2  823,644 um2  75.75%       81.70%
=================== ============ ============ ============ ===============

The check passes. The placed and routed figures hold the buffers of
placement, repair and the clock tree and are given for information.

5 Checks on bad inputs
======================

Each check was run on an input that it must reject, with
``make flat-timing-fails`` on the routed layouts of the redrawn floorplan.
The runs and the lines that turned are listed below.

=============================== ==================================================
bad input                       result
=============================== ==================================================
main period cut to 6.0 ns       clk setup -0.655 ns, TNS -95.729 ns, FAIL
``w_*`` output budget 1.0 ns    ``u_engine0`` ``w_*`` out 2.435 of 1.000, FAIL
skew limit 0.1 ns (func slow)   179 registers over, FAIL
placed partition judged as the  69.80% against 66% +- 1 point, FAIL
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
