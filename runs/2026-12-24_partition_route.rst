.. ===========================================================================
.. 2026-12-24_partition_route.rst : clock tree and routing of the partition
.. ===========================================================================

================================================
Run record: clock tree and routing of fsp_engine
================================================

1 Run
=====

The partition was taken from its placed database through the clock tree,
timing repair, global routing with antenna repair, fill, detailed routing
and a hold repair on the extracted wires with ``make route-engine``, and
timed on extracted wires at the slow and fast corners with
``make timing-engine-routed``, at commit c44b221 with four threads. The placed database is the one of the first placement, unchanged.
The stages after placement took about 70 s in all, and no stage used more
than 0.9 GB.

Every repair loads the slow corner (1.08 V, 125 C, SRAMs at 1.08 V, 125 C)
and the fast corner (1.32 V, -40 C, SRAMs at 1.32 V, -55 C) together. The
layout flow leaves ``scan_en`` free, so that hold on the shift paths is
repaired too. The routed timing is taken one corner a session with
``scan_en`` held at 0, as the functional constraints set it.

The figures of each stage are listed below. Before the clock tree the
``scan_en`` paths to all 5,280 flip-flops are timed at the functional period,
which is why setup reads -4.3 ns there and +0.699 ns in the placement record.

=========================== ========= ========== ========= ========= ========= ======== ========
stage                       setup     setup TNS  hold      setup     hold      run time peak
                            slow (ns) slow (ns)  slow (ns) fast (ns) fast (ns)          memory
=========================== ========= ========== ========= ========= ========= ======== ========
placed, ideal clocks        -4.317    -5,438.2   -0.643    +0.050    -0.266    5.5 s    305 MB
tree, before repair         -4.455    -5,995.4   -0.488    +0.003    -0.216
tree, after repair          +0.573    0          +0.100    +2.074    +0.100    11.7 s   392 MB
global route, before repair -0.219    -0.276     -0.412    +2.165    -0.678
global route, after repair  +0.290    0          -0.095    +1.915    -0.138    19.8 s   420 MB
detailed route, extracted   +0.315    0          +0.064    +2.166    +0.047
hold repair, routed again   +0.297    0          +0.351    +2.166    +0.134    36.2 s   895 MB
=========================== ========= ========== ========= ========= ========= ======== ========

The detailed route and its hold repair are one stage, whose time and memory
are listed in the last row. The routed reports ended with these lines.

::

    figure routed   slow registers 5280 arrival 1.353 to 1.817 mean 1.477 spread 0.463
    figure routed   slow setup   0.297 tns     0.000 hold   0.351 tns     0.000
    figure routed   fast registers 5280 arrival 0.604 to 0.910 mean 0.648 spread 0.305
    figure routed   fast setup   2.166 tns     0.000 hold   0.134 tns     0.000

2 Clock tree
============

The tree is built in one call with clusters of at most 8 sinks, because the
kit's fanout limit of 8 holds on clock nets too. All 460 clock gates stay in
the tree, and their gated branches are balanced against the free ones. The
six SRAM clock pins are taken off the clock before the tree is built. Each
SRAM then gets a buffer of its own beside its clock pin, fed from the tree net
two levels above the leaf nearest to the pin.

The first tree was built with 160 um between buffers and 60 um clusters. It
had 44 levels, mostly chains of single buffers, and 3.18 ns of mean
insertion delay. Without those two limits it had 11 levels and 1.73 ns.

The SRAMs were first hung directly on the nearest leaf. The wire of about
270 um from its leaf gave ``window_a`` 1.68 ns of slew at the clock pin and
clocked it 1.2 ns after its read registers, so the read paths failed by
0.88 ns.

::

    Startpoint: u_sram_window_a.u_macro
    Endpoint: u_sram_window_a.rdata[60]$_DFFE_PP_
              1.682    0.000    2.834 ^ u_sram_window_a.u_macro/A_CLK
                                   -0.883   slack (VIOLATED)

A buffer of their own beside the pin cured this. One level above the leaf,
the SRAMs were clocked about with their registers, and routed setup was
+0.11 ns. Two levels above, their clock comes earlier than their own leaf
would give it, between 0.27 ns before and 0.10 ns after the registers' mean
at the slow corner (1.207 ns for ``window_b`` to 1.573 ns for ``power``).
Their read paths and hold at their inputs both gain from an early clock, and
their inputs had 0.69 to 4.6 ns of setup to spare. Routed setup then rose to
+0.32 ns.

A bound of 0.15 ns on the tree's skew only made it later. Without the bound,
the tree's mean arrival fell by 0.14 ns and repair left more setup slack.
The smallest buffers and inverters are kept out of the tree, because chains
of them only added delay.

The steps of the tree are compared below, each with the setup slack after
repair at the slow corner.

=========================================== ============ ============ ====== =============
tree                                        insertion    insertion    levels setup after
                                            slow (ns)    fast (ns)           repair (ns)
=========================================== ============ ============ ====== =============
160 um buffer distance, 60 um clusters      3.18         1.41         44     +0.29
without them, SRAMs on leaves               1.73         0.81         11     -0.88
SRAM buffers one level above the leaf       1.73         0.81         11     +0.48
no cells below size 4, 16x root buffer      1.71         0.80         10     +0.37
no skew bound                               1.57         0.75         10     +0.54
SRAM buffers two levels above the leaf      1.57         0.75         10     +0.57
=========================================== ============ ============ ====== =============

The final tree has 1,526 buffers and inverters and 10 levels. Repair added
698 hold buffers after the tree, 373 on the global routes and 811 on the
extracted wires. Cell and SRAM area grew from 1,088,783 um2 (68%) after
placement to 1,141,452 um2 (71%).

3 Insertion delay
=================

The partition budgets set the insertion delay to 1.00 ns +/- 0.10 ns at the
slow corner and 0.45 ns +/- 0.05 ns at the fast corner. The routed tree misses
both, as listed below.

====== =============== ============ ========== ========== ==========
corner target (ns)     mean (ns)    earliest   latest     spread
====== =============== ============ ========== ========== ==========
slow   1.00 +/- 0.10   1.477        1.353      1.817      0.463
fast   0.45 +/- 0.05   0.647        0.604      0.910      0.305
====== =============== ============ ========== ========== ==========

The clock pin is at the east end of the north edge. The farthest flip-flop
lies 2.59 mm from it, and 3.08 mm along the way through its two clock gates,
since every register of ``u_sad_array`` sits behind the module's gate and one
of the gates that synthesis inferred. Some of those inner gates clock six
registers spread over 1 mm. A stage of the tree takes 0.13 to 0.25 ns at the
slow corner, and the longest ways need 8 to 10 stages. The tree is therefore
near what this floorplan and gating allow, and no setting tried came within
0.4 ns of the target.

The registers on port paths lie between 1.353 and 1.817 ns at the slow
corner, within 0.34 ns of the mean. The late end is ``u_blend.weight``, in
the blend band far from the pins. Either the budget is raised to the routed
figures (1.48 ns and 0.65 ns), so that the top's tree drives the engine pins
that much earlier, or the clock gating of ``u_sad_array`` is flattened. This
is for the partition budgets to settle.

4 Global route
==============

Signals route on Metal2 to Metal5. The global router's capacity is reduced
by 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, which leaves
98,340, 170,940, 236,933 and 377,475 tracks on these layers. The first
route left 2.1% of the die above that reduced capacity, up to 152% near
x = 58 um, y = 360 um. After repair, 1,796 gcell edges carried 5,177 tracks
more than the reduced capacity, and none more than their real tracks. The
crowded edges lie in the two 70-um corridors between the bands, on the
vertical layers, and in the blend band along ``persist_1``, on the
horizontal ones. The route was judged good enough for detailed routing, since
every crowded edge still had free tracks, and detailed routing bore this out.

A diode sits beside each of the 138 input pins, because the partition's
abstract carries no antenna values for the top's wires. Antenna repair after
the global route found no violation.

Hold is repaired on the global routes together with setup, and the nets
that the repair changed are then routed again. After that re-route the
global-route estimate read hold at -0.138 ns at the fast corner, at the
inputs of the ``power`` SRAM and its address registers. The extracted wires
read hold as met at both corners. One run repaired hold after that re-route instead. It met
hold by the estimate (+0.090 ns fast), but the extracted hold fell to
+0.005 ns slow and +0.023 ns fast, so that order was dropped. A larger hold
margin of 0.15 ns on the global routes gained 0.006 ns at the fast corner
and cost 0.05 ns of setup, and was dropped too.

5 Detailed route
================

Fill cells (``sg13g2_fill_1`` to ``_8``, no decap) are placed before
detailed routing and joined to the supplies. The router's violations fell
from 2,776 in the first pass to 0 in the tenth. It then cured the antenna
violations with metal bridges on 70 nets and ended with none.

On the extracted wires hold was met by only 0.047 ns at the fast corner, at
the inputs of ``window_a`` and ``power`` and on some shift paths, against the
0.1 ns that the flow aims at. The global-route estimates had read these
paths about 0.05 ns better. Hold is therefore repaired once more on the
extracted wires: the fill is taken out, 811 hold buffers go in, the changed
nets are routed again around the standing wires and the fill is put back.
The second route fell from 327 violations to 0 in seven passes and bridged
5 nets for antennas. Fast-corner hold rose to 0.134 ns for 0.5% of area, and
setup fell by 0.018 ns.

A fresh rule check of the whole routed layout finds 0 violations. The same
count reads 22 on a copy with three cells moved by 0.96 um, so the check does
report faults. Antenna check after routing finds none. The layout holds
40,115 fill cells and no decap cell.

The wire lengths are listed below. No signal uses Metal1 or TopMetal1.

========= ==============
layer     wire (um)
========= ==============
Metal2    473,205
Metal3    732,337
Metal4    411,144
Metal5    652,038
total     2,268,726
========= ==============

There are 261,838 vias. The routed report lists no slew, capacitance or
fanout violation at either corner.

The ``scan_en`` net has a buffer tree of 1,149 buffers, inverters and delay
cells, with a fanout of at most 8 and up to 17 levels, reaching all 5,280
scan flip-flops. With ``scan_en`` left free, its paths into the flip-flops
miss the functional period by 0.192 ns on the extracted wires (its 3.3 ns
budget plus the tree). Functional mode holds ``scan_en`` at 0 and shift runs
at 40 ns, so no mode of the sign-off times these paths at 6.666 ns.

6 Sign-off timing of the routed partition
==========================================

Sign-off's slack, electrical and clock checks were then run on the routed
DEF (commit c71c1ba, ``signoff run signoff/fsp_engine.toml --only
slack,electrical,clocks``, 2 minutes), with its own extraction at the slow
corner with maximum RC and the fast corner with minimum RC, in both modes.
The run ended with the lines below.

::

    PASS  slack        42 of 42 items passed, 72 s
    PASS  electrical   19 of 19 items passed, 72 s
    FAIL  clocks       8 of 10 items passed, 116 s
            fail slew/func/typ_1p20V_25C: 531.37 ps (at most 150), load_wdata[13]$_DFF_P_/CLK; 2 of 5280 pins over
    figures: period_ns=6.666 setup_slack_ns=0.12941 hold_slack_ns=0.10319

Setup and hold are met in every mode at both corners, by 0.129 ns and
0.103 ns. Two register clock pins are over the clock slew limit at the
typical corner, and stand in the pending list until the tree is mended.

7 Open items and checks not run
===============================

* The insertion delay misses the budget, as section 3 describes.
* The flow times both corners on the kit's single set of extraction rules.
  Sign-off's own timing of the routed layout is in section 6.
* The shift mode was not timed separately on the routed layout. Its paths
  are covered by the free ``scan_en`` during repair only.
* The partition's timing views were not written again from the routed
  layout, so the top still reads the placed views.
* No GDS was written, and KLayout's DRC and LVS were not run.
