.. ===========================================================================
.. 2026-12-24_release_1_1.rst : spare cells, decks and sign-off of release 1.1
.. ===========================================================================

==========================
Run record: release 1.1
==========================

1 Spare cells
=============

Spare clusters were added to the placement stage of both levels
(*esposende-fsp specification*, section 8.7). The runs below, all from the
same RTL and outline, decided how they are counted and placed. Each was
judged at placement and at the routed database's spare check.

================================== ========= ========= ==================================
run                                partition top       result
================================== ========= ========= ==================================
two flip-flops a cluster, farthest 52        not run   2.2% of cell area, reach met
first, Manhattan reach 140 um
the same, Euclidean reach 145 um   27        56        top 2.1%
one flip-flop a cluster, greedy    39        63        more clusters than farthest first
cover of 15-um bins
farthest first, settled, reach     35        57        partition 1.09%, top 1.56%
148 um, after global placement
the same, reach 145 um, inserted   33        52        both within 150 um on the routed
after legal placement, ahead of                        database, before the ECO margins
setup repair                                           below
the same, after the ECO margins    33        51        top 161.8 um, one register on the
                                                       north port strip
top reach 140, 138, 135 um         33        51        the same 51 clusters
top reach 130 um                   33        54        top within 150 um, but routed setup
                                                       -0.220 ns
================================== ========= ========= ==================================

Clusters inserted right after global placement drifted with the repair and
legalization that followed: the partition's farthest register came to
169.3 um on the routed database against 135.6 um when the clusters were
placed. Inserted after the last legalization, at the end of placement, they
pushed the top's port logic aside after setup repair, and the placed top
read -0.384 ns against -0.141 ns without spares. Inserted after the first
legal placement and ahead of setup repair, they moved less than 15 um and
repair saw the cells they displaced.

The top's routed setup then read +0.055 ns in the flow against +0.088 ns
for release 1.0, on the same ``m_axi_wready`` paths to the engines' write
ready registers, because its ECO rounds stop once the slack passes their
margin of 0.05 ns. That margin was raised to 0.11 ns, release 1.0's flow
slack and the 0.020 ns by which sign-off reads the AXI4 ready inputs worse.
The partition's ECO rounds, with no margin, stopped at +0.015 ns, which
sign-off read as +0.013 ns against release 1.0's +0.053 ns, so they were
given 0.05 ns. The partition's flow slack rose to +0.071 ns, but sign-off
still read +0.013 ns, on ``scan_in[2]`` to the scan data pin of
``u_sad_array.shadow_row[331]`` in functional mode. The flow leaves the scan
ports free, so its ECO rounds do not see that path, and it stays as the
partition's worst.

The top with 51 clusters left its farthest register 161.8 um from a cluster,
on the north port strip at x 1,622.6 um, although the clusters were placed
within 132 um of every register. Registers on the four-row strip move up to
30 um in the later legalization. Reaches of 140, 138 and 135 um gave the
same 51 clusters, and 130 um gave 54 clusters within 150 um but a routed
setup of -0.220 ns, where a two-input NOR drove 0.188 pF at 1.2 ns of slew
on an ``m_axi_awready`` path. The 51-cluster top was kept, and the miss is
listed in ``signoff/pending`` as ``spare_reach``.

Flat timing of that top failed one partition budget: ``u_engine0/w_data[48]``
took 3.497 ns of its 3.3-ns output budget. The top's own timing passed it
with 1.326 ns to spare, since it does not count budgets. Slew repair had
strung five single-drive buffers along the wire to ``u_axi_master``. Every
small buffer on a chain that a partition output drives is now made a strong
one after repair at global routing (124 buffers), and flat timing passed
every budget, the tightest ``scan_in`` at 4.857 of 5.0 ns.

The routed flow figures of both releases are listed below.

=================== =============== =============== =============== ===============
flow figure         partition 1.0   partition 1.1   top 1.0         top 1.1
=================== =============== =============== =============== ===============
setup, slow         +0.011 ns       +0.071 ns       +0.088 ns       +0.111 ns
hold, fast          +0.107 ns       +0.122 ns       +0.128 ns       +0.110 ns
mean insertion,     1.375 ns        1.460 ns        2.499 ns        2.305 ns
slow
=================== =============== =============== =============== ===============

2 Decks
=======

The kit's extra DRC rules were run on release 1.0's top GDS before any
change, with ``patience = 4``: 862 rules and no marker in 1,192 s. The
strict antenna deck ran on release 1.0's GDS of both levels and found no
marker: 6.5 minutes for the partition alone and 17 minutes for the top with
its partitions merged, at four threads each.

To see the strict step fail, the partition was first streamed without its
138 input port diodes. Both the strict and the kit's decks passed it, since
the partition's input wires are short. The step's failing case is therefore
a small planted layout, in which a 195-um Metal2 wire reaches its driver
only over a Metal3 bridge. The strict deck reports it on Ant.b_Metal2 at a
ratio of 485, and the kit's deck passes it, since it counts the driver's
diffusion on the whole net.

3 Sign-off
==========

``make signoff THREADS=8`` ran on a clean clone of commit f03fe19, with an
empty build folder and an empty home, on 2026-12-24, from 16:16 UTC. It
rebuilt both levels from synthesis to GDS, rebuilt release 1.0's routed
layouts from its commit, ran the whole sign-off of the partition and then of
the top, and every own check, and ended at 17:29 UTC after 4,400 s
(73 minutes). Its summary is listed below. Every step passed but the spare
check, which fails on the top's farthest register (161.8 um from a cluster)
and is listed in ``signoff/pending`` as ``spare_reach``. The strict antenna
deck found no marker on the partition's GDS nor on the top's with its
partitions merged.

::

    step                     result  seconds  detail
    synth                    PASS         10
    route                    PASS        148
    gds                      PASS         14
    timing-routed            PASS         12
    release-start            PASS        132
    signoff-fsp_engine       PASS        920  SIGNOFF PASS fsp_engine: 29 passed; not applicable: lock, rebuilt, levels, goals, faults
    signoff-esposende_fsp    PASS       1612  SIGNOFF PASS esposende_fsp: 31 passed; not applicable: lock, rebuilt, faults
    flat-timing              PASS         44
    flat-skew                PASS         45
    check-utilization        PASS          3
    check-scan-shift         PASS         15
    sim-4state               PASS          3
    check-latency            PASS         14
    equiv-routed-top         PASS          7
    equiv-routed-engine      PASS          8
    index-proof              PASS          4
    check-clock-gates        PASS         35
    check-spares             LISTED        3  exit 2, listed in signoff/pending as spare_reach
    antenna-strict           PASS       1052
    handoff                  PASS         67
    check-handoff-timing     PASS          9

    signoff: OPEN, no step failed, steps open 1, listed in signoff/pending

The lock check is not applicable in a clone, which has no locked copy of
the limits beside it; it passed in the working checkout's release runs
below. The layout stages gave the same figures as the working checkout, so
the layouts repeat exactly at eight threads. The top's sign-off ran the kit's
extra DRC rules, 862 rules in all with no marker, and took 1,612 s against
840 s for release 1.0 without them.

``signoff run --release`` then passed at both levels on the same layouts in
the working checkout. A release of over 10,000 cells leaves the extra DRC
rules out, which the whole runs above include.

::

    SIGNOFF PASS fsp_engine: 30 passed; not applicable: rebuilt, levels, goals, faults
    SIGNOFF PASS esposende_fsp: 32 passed; not applicable: rebuilt, faults

The figures of the run are listed below, beside release 1.0's.

================================= ================ ================ ================ ================
figure                            partition 1.0    partition 1.1    top 1.0          top 1.1
================================= ================ ================ ================ ================
setup slack (sign-off)            +0.053 ns        +0.013 ns        +0.065 ns        +0.072 ns
hold slack (sign-off)             +0.108 ns        +0.118 ns        +0.097 ns        +0.093 ns
static IR drop, VDD / VSS         0.148% / 0.138%  0.135% / 0.127%  0.142% / 0.215%  0.119% / 0.129%
power at the typical corner       57.07 mW         56.84 mW         261.1 mW         260.5 mW
DRC rules run                     862              862              590              862
cell area (sign-off)              623,927 um2      626,108 um2      686,186 um2      705,600 um2
spare clusters                    none             33               none             51
================================= ================ ================ ================ ================

Flat timing across both levels gave a worst ``clk`` setup slack of
+0.071 ns against +0.011 ns in release 1.0, and hold of +0.110 ns against
+0.128 ns.

The partition's setup slack fell from +0.053 ns to +0.013 ns, on
``scan_in[2]`` to the scan data pin of ``u_sad_array.shadow_row[331]`` in
functional mode. The flow read that path at +0.071 ns. Reading its
constraints again after extraction put it at +0.037 ns, so the order in
which the flow counts port delays from the mean register arrival explains
0.034 ns of the difference. No spare lies on the path.

What was not run: metal fill and the kit's density rules, at either level.

