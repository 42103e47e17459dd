.. ===========================================================================
.. 2026-12-24_routed_both_levels.rst : both levels routed to GDS
.. ===========================================================================

=============================================================
Run record: both levels routed to GDS, with sign-off's timing
=============================================================

1 Run
=====

Both levels were taken from synthesis through placement, clock tree, global
and detailed routing to GDS with ``make route gds``, timed on extracted wires
with ``make timing-engine-routed timing-top-routed``, and judged with
``signoff run --only slack,electrical,clocks`` after each change, at eight
threads. The partition's views for the top (abstract LEF and Liberty for each
corner, each corner in a session of its own) are now written from the routed
partition. The whole flow of both levels takes about 3.5 minutes, of which the
partition's detailed route and its repair take about two. The figures below
are those of the flow at commit 45a8654, which the later commits leave
unchanged.

The partition was judged first. Its first routed layout missed sign-off by
0.144 ns of setup and 5 fF of capacitance, and the top's first clean route
missed by 0.001 ns of setup and 0.084 ns of removal. The table lists the
routed figures of the flow and of sign-off at each step.

============================================== ========= ========= ========= ========= ===========
layout                                         flow      flow      sign-off  sign-off  rule
                                               setup     hold      setup     hold      violations
============================================== ========= ========= ========= ========= ===========
partition, first tree (earlier record)         +0.297    +0.134    +0.129    +0.103    0
partition, budgets set from flat timing        +0.145    +0.100    -0.144    +0.106    0
partition, repair margins                      +0.315    +0.109    +0.091    +0.106    0
top, first route                               -0.326    +0.123    not run   not run   25
top, pins clear of straps, pin delay           +0.051    +0.123    not run   not run   0
top, repair margin 0.3 ns                      +0.302    +0.136    -0.001    -0.084    0
top, margin 0.5 ns, resets timed in the flow   +0.434    +0.128    +0.341    +0.123    0
============================================== ========= ========= ========= ========= ===========

Flow setup is at the slow corner and flow hold at the fast corner, on the
kit's nominal extraction rules. Sign-off's figures are its worst over both
modes and all three corners, with the slow corner on maximum RC.

2 Causes and fixes
==================

2.1 Clock slew at two registers
-------------------------------

Two registers of the partition's load data (``load_wdata[13]`` and
``load_wdata[44]``) sat in the blend band on a leaf whose buffer stood in the
SAD band. Their wire ran round the SRAM rows through a corridor, 0.40 pF in
all, and gave 531 ps of slew against sign-off's 150 ps at the typical corner.
The tree stage now gives every register more than 200 um from its leaf buffer
a buffer of its own beside it. The first version also moved clock gates, and
the extra buffer made the branch of ``clockgate$_42`` 0.09 ns later, which put
the port register ``u_blend.weight[13]`` 0.548 ns from the mean against the
bound of 0.5 ns. Clock gates are now left on their leaves. The final tree has 3
such buffers in the partition and 5 at the top, and the clocks check passes.

2.2 North pins against the grid straps
--------------------------------------

The top's first route left 25 spacing violations on TopMetal1, each between
an AXI4 pin on the north edge and the end of a TopMetal1 strap of the grid,
0.63 um apart against 1.64 um.

::

    violation type: Metal Spacing
        srcs: net:m_axi_wdata[27] net:VSS
        bbox = (773.5600, 2287.5300) - (773.5800, 2289.0400) on Layer TopMetal1

The floorplan now keeps the edge above each strap of either net free of pins,
3 um either side, and the top routes with no violation.

2.3 Clock balance between the levels
------------------------------------

The tree builder treats each partition's ``clk`` pin as a sink with the
partition's latest register arrival behind it (1.99 ns at the slow corner),
not its mean (1.48 to 1.69 ns). It drove the pins about 0.5 ns early, and
chains of single buffers held the top's registers at about 2.5 ns. The tree
stage now measures the top registers' mean arrival and puts buffers of the
size ``sg13g2_buf_4`` ahead of each partition pin until the pin lies the
partition's mean arrival before it. The partition's views stage measures that
mean with the same buffer driving its pin. In flat timing the partitions'
registers then lie 0.08 ns before the top's at the slow corner and 0.02 ns
at the fast corner.

2.4 Sign-off's extraction
-------------------------

The flow extracts with the kit's nominal rules, and sign-off's slow corner
uses maximum RC, about 11% higher. A partition path at +0.145 ns in the flow
missed by 0.144 ns in sign-off
(``u_sad_array.window_row[74]`` to ``g_lane[9].u_lane.difference_0[5]``), and
a net at 290 fF reached 305 fF against 300 fF. Repair after the tree now keeps
0.3 ns of setup (0.5 ns at the top, whose wires are longer) and 10% of the
capacitance and slew limits in hand.

2.5 Port buffers and resets at the top
--------------------------------------

Repair took the buffers of four APB address ports out again, and sign-off's
electrical check failed on them. The top now keeps its port buffers. In shift
mode test mode bypasses the reset synchronizers, and sign-off found removal at
``u_reset_apb.stage_2`` short by 0.084 ns, since the flow had timed the
resets as in functional mode only. With ``scan_en`` left free, the flow now
times both resets as shift mode does, and hold repair mends removal.

2.6 Budgets from flat timing
----------------------------

Flat timing of the placed and then the routed top found three ports whose
outside time exceeded their budgets: ``scan_in`` (4.36 ns against 3.3 ns in
functional mode, 11.06 ns against 10 ns in shift), ``rst_n`` in shift
(11.83 ns against 2.5 ns) and the frame constants ``cfg_*`` (up to 4.36 ns
against 3.3 ns). Each is captured by a register beside the pin segment, so the
partition needs little of the period for it. The budgets were raised to
5.0 ns and 15.0 ns, 15.0 ns and 4.8 ns (*esposende-fsp partition budgets*,
section 3), and the partition was routed again under them.

3 Final figures
===============

The layouts at commit 45a8654 give the figures below.

=============================== ======================= =======================
figure                          ``fsp_engine``          ``esposende_fsp``
=============================== ======================= =======================
router rule violations          0                       0
antenna violations              0                       0
sign-off setup slack            +0.091 ns               +0.341 ns
sign-off hold slack             +0.106 ns               +0.123 ns
clock insertion, slow (flow)    1.57 ns                 2.42 ns
clock insertion, fast (flow)    0.69 ns                 1.04 ns
utilization, routed             71.01%                  not judged
=============================== ======================= =======================

Flat timing (``make flat-timing flat-skew``) passes in both modes at both
corners, with the partition's routed netlist and parasitics under each of the
four instances. Its worst setup slack on ``clk`` is +0.321 ns (functional,
slow) and its worst hold slack +0.122 ns (functional, fast). The tightest port
budget is ``job_bx`` of ``u_engine2`` at 3.266 of 3.300 ns, and the worst
port register lies 0.202 ns from its level's mean clock arrival, against
0.300 ns. The scan shift simulation passes on all five chains of the routed
top, and the top's routed netlist is proved equal to its RTL.

4 Not run or open
=================

* The partition's routed netlist is not proved equal to its RTL: the proof
  ended without an answer after 1,200 s (17,472 compare points undecided).
* The partition's utilization is 67.92% after placement and 71.01% routed,
  against 66%; the floorplan sizes the core at 65.90% from the synthesized
  netlist.
* The outline stays at 8.00 mm2 against 7 mm2.
* Both corners of the flow's own timing use the kit's one nominal set of
  extraction rules, so its figures are better than sign-off's at the slow
  corner.

Each of these is listed in ``signoff/pending``.
