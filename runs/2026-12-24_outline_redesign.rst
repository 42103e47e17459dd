.. ===========================================================================
.. 2026-12-24_outline_redesign.rst : partition redrawn for a 7 mm2 die
.. ===========================================================================

==================================
Run record: outline redesign
==================================

1 Cause
=======

The routed layouts of commit ca939ac passed sign-off on a die of
3,492.96 x 2,290.68 um, 8.00 mm2 against the 7 mm2 of the requirements. The
partition was sized with its SRAMs counted in the 66%, which left its rows
about 56% full, and its width was set by two 784-um SRAMs side by side with
two 70-um corridors. A die near 3:2 within 7 mm2 needs partitions about
1,600 um wide and 885 um tall. Utilization is now the cells' area over the
core area open to them (*esposende-fsp specification*, section 8.6), which
sizes the partition to 0.571 mm2 of SRAMs with their keep-outs plus 0.824 mm2
open to cells. The RTL is unchanged.

2 Floorplans tried
==================

Each arrangement was judged at global routing of the partition, with the
same netlist and settings, before any detailed route. The SRAMs block
Metal1 to Metal4 and cannot be turned, so a channel in front of a pin edge
lets its nets out only through its open end on Metal3 and Metal5.

=== ======================================================== ============= ========================================================
run arrangement                                              overflow      global router's finding
=== ======================================================== ============= ========================================================
a   six SRAMs in a west column in pairs back to back,        7,110 edges   436 nets must leave the channel of ``power`` and
    channels of 26 to 53 um                                                ``persist_0`` through 204 tracks
b   persist SRAMs side by side on the south edge, four in    6,884 edges   371 nets must leave the top channel of ``window_a``
    the column, channels of 57 and 113 um                                  through 194 tracks, the channel filled with SAD logic
c   b, with the column's channels capped at 35% density      26,574 edges  the placer left the channels empty and packed the
                                                                           blend band: 928 nets against 351 tracks
d   b, with the channels fenced for the SRAMs' read          16,078 edges  549 nets against 351 tracks in the blend band; the
    registers                                                              fences lost their members when scan replacement
                                                                           rebuilt the flip-flops
e   ``window_a`` and the template on the north edge,         1,306 edges   finishes; 0.3% of the die above capacity, at most 133%
    ``window_b`` and ``power`` in the column, window channel               (0.0, 360.0) to (28.8, 388.8) um
    170 um, blend band 227 um
=== ======================================================== ============= ========================================================

Runs c and d also left the read registers of ``window_a`` up to 800 um from
their SRAM, and the clock-tree stage read -1.3 ns on the SRAM read paths.
Run e halves the SRAMs in the column and gives its two channels 397 um of
height, about 1,030 tracks for about 630 SRAM nets. It became the floorplan
(commit 124eac0).

3 Routed figures
================

Both levels were routed with the redrawn partition. The ECO stage repairs
the routed database on wires extracted at sign-off's corners (capacitance
1.12 times nominal at the slow corner and 0.88 at the fast corner) in rounds
until one finds nothing to repair. The blanket repair margins of the first
layout (0.3 and 0.5 ns of setup, 10% of capacitance and slew), which stood
in for that extraction, are gone. Figures are the flow's own, from
``make timing-engine-routed timing-top-routed`` at commit d54321f.

================================ ================== ===================
figure                           ``fsp_engine``     ``esposende_fsp``
================================ ================== ===================
die                              1,599.84 x 884.52  3,245.28 x 2,143.26
utilization, judged              66.00%             no target
placed and routed density        69.80%, 75.75%     band 67.97% (cells)
global-route overflow            1,306 edges        none reported
ECO rounds                       3                  2
setup after first route (slow)   -0.445 ns          -0.064 ns
setup after ECO (slow)           +0.011 ns          +0.088 ns
hold after ECO (fast)            +0.107 ns          +0.128 ns
router rule violations           0                  0
antenna violations               0                  0
mean register arrival            1.375 / 0.569 ns   2.499 / 0.993 ns
================================ ================== ===================

The hold buffers of the partition's first ECO round lengthened a SAD-lane
path to -0.452 ns and broke four slew limits, which the third round
repaired. Sign-off's quick checks (``signoff run --only
slack,electrical,clocks``) read the partition at +0.053 ns of setup and
+0.108 ns of hold, and the first routed top at +0.004 ns of setup on
``m_axi_wready`` into the write-data registers, 0.020 ns below the flow's
figure on the same wires. The top's ECO stage now keeps 0.05 ns in hand.

4 Own checks
============

``make flat-timing flat-skew check-utilization`` on the routed layouts of
commit d54321f passed. The worst slacks of the flat runs are listed below
in ns.

=========== ========= ========= ========= ========= ========== ==========
run         clk       clk       apb_pclk  apb_pclk  async      async
            setup     hold      setup     hold      setup      hold
=========== ========= ========= ========= ========= ========== ==========
func slow   0.011     0.376     5.895     0.422     0.903      0.864
func fast   1.774     0.128     8.380     0.142     4.242      0.324
shift slow  27.279    0.376     25.895    0.422     23.653     0.512
shift fast  28.851    0.128     28.380    0.142     27.370     0.178
=========== ========= ========= ========= ========= ========== ==========

Every partition port is within its budget; the tightest is ``cfg_base[3]``
of ``u_engine2`` at 4.498 of 4.8 ns. The worst skew at port registers is
0.201 ns against 0.300 ns. ``make flat-timing-fails`` saw each check fail on
its bad input, utilization on the placed partition read as the synthesized
netlist (69.80%). ``make equiv-routed`` proved both routed netlists equal to
the RTL, the partition in 7 s.

5 Not checked here
==================

The whole sign-off of both levels, the scan shift and four-state
simulations and the hand-off are recorded with ``make signoff``
(*Run record: sign-off*). The fences of run d were dropped, not mended.
