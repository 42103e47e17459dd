.. ===========================================================================
.. 2026-12-24_release_1_1_second.rst : second sign-off run of release 1.1
.. ===========================================================================

=======================================
Run record: release 1.1, second run
=======================================

The first ``make signoff`` of release 1.1 (*Run record: release 1.1*) ended
open on the spare check at the top, whose farthest register lay 161.8 um
from a cluster, and left the partition's setup slack at +0.013 ns. This
record gives the changes made after it, the runs that decided them, and the
second ``make signoff``, from a clean clone of commit 72695fc. The RTL, the
outline and the pins are those of the first run.

1 Changes and the runs that decided them
========================================

Every layout below was made at eight threads from committed files; the
layout stages repeat exactly at that count, as the clean clone's layouts
showed (section 2). Each was judged at the routed spare check and in flat
timing of both levels.

1.1 Constraints on the extracted wires
--------------------------------------

The ECO rounds and the routed timing stage now read the constraints again
after extraction (commit bf3a7be), so the port budgets count from the mean
register arrival on the extracted wires, as sign-off takes it. In a session
with both corners loaded the reference came out as in a session of the slow
corner alone. On the partition's routed database of the first run the
reading fell from +0.071 ns to +0.037 ns; the ECO rounds then repaired to
+0.094 ns, and sign-off read +0.099 ns, against +0.013 ns in the first run.

1.2 Spare reach after the clock tree
------------------------------------

Positions of the top's cells were compared between the database written
right after the clusters went in and the placed and routed databases.
Setup repair at placement moved registers by up to 135 um (563 by more than
10 um), and legalization spread the clusters on the four-row port strip:
cluster 11 moved 64 um and cluster 26 58 um. After the clock tree no
register moved more than 16 um, and after global routing less than 1 um.
The miss was therefore one of measuring the reach too early.

The clock-tree stage now measures the reach on its own placement and adds
a cluster at the farthest register until every register is within 145 um,
six at most, with the new spare flip-flop on the nearest leaf of the tree
with room under the fanout limit; every spare is held in place from then on
(commit d8df318). In a scratch run of the top with the reach cut to 115 um,
the stage added its six clusters and stopped at 129.9 um, and the spare
check passed the result with the new flip-flops on tree leaves. The spare
check now traces each spare flip-flop's clock to the ``clk`` port through
buffers and an even number of inverters and through no clock gate, and
``make check-spares-fails`` fails a routed partition whose first spare
flip-flop was moved to a clock gate's output, on the clock alone.

1.3 Reset of the partitions
---------------------------

With the new spares the top's layout changed, and flat timing failed the
partitions' ``rst_n`` budget in functional mode: 2.960 to 3.273 ns of
2.5 ns. The main reset synchronizer had been pulled to the ``rst_n`` port on
the north edge (x 2,586 um), and its output ran 1,000 um along the port
strip and 900 um down to the pins in the middle of the die, through 13 to
16 buffers. Its input from the port has the whole period. The synchronizer
is now held at the middle of the four ``rst_n`` pins (commit 227fca9), which
gave 1.405 to 1.679 ns.

The same commit makes the small buffers on chains that end at a partition
input strong ones, as those on partition output chains already were. It
was first written for the reset chain, where it gained less than 0.04 ns,
and was taken out; the layout without it then failed ``scan_in[0]`` of
``u_engine2`` at 5.038 of 5.0 ns, and with it the worst scan input took
4.728 ns. It was put back with that as its reason.

1.4 Spare flip-flops held with their clusters
---------------------------------------------

On that layout the top's nearest spare of every kind lay up to 220.8 um
from a register, against 139.4 um to the nearest cluster: the spare
flip-flop of cluster 11 lay 242 um from its gates, moved by setup repair and
legalization while it was free. Holding every spare in place from its first
legal placement on kept the top's clusters together (the nearest spare of
every kind within 146.4 um). The partition's clusters had stayed together
while free (143.4 um), and held from the start its routed setup slack read
+0.079 ns against +0.094 ns. Only the top's spares are held from the start
(commit d9165b6), so the partition's layout stays that of section 1.1. That
commit and its comment in the flow give the partition's cost as 0.064 ns,
the difference to the last reading of its ECO rounds (+0.030 ns), which the
rounds take before their last repair; the routed timing stage read 0.015 ns.

With the top's spares held, flat timing failed ``rst_n`` of ``u_engine2``
again, at 3.528 ns: the synchronizer stood in the middle, but the net also
feeds the top's 751 reset pins, and its buffer chain wandered from the
middle to x 2,800 um and back before it reached that pin. The net is now
split beside the synchronizer into a branch for the four partition pins and
one for the rest, each from a held ``sg13g2_buf_8`` (commit 81bccbd). The
partitions' ``rst_n`` then took 1.100 to 1.438 ns, flat timing's worst
``clk`` setup rose from +0.004 ns to +0.094 ns, and the nearest spare of
every kind lies within 136.9 um of every top register.

The runs are summed up below, with the figures of the top's routed flow,
the spare check and flat timing at the slow corner in functional mode.

================================= =========== ========== =========== ===================
top layout                        flow setup  reach      flat setup  flat budgets
================================= =========== ========== =========== ===================
first run (f03fe19)               +0.111 ns   161.8 um   +0.071 ns   pass
reach measured again at the       +0.119 ns   173.8 um   not read    ``rst_n`` 3.369 ns
legal placement (not kept)
reach after the tree (d8df318)    +0.111 ns   136.7 um   not run     not run
and input chains strong           +0.116 ns   passed     not read    ``rst_n`` 3.273 ns
and synchronizer held (227fca9)   +0.114 ns   139.4 um   +0.004 ns   pass, ``scan_in``
                                                                     4.728 ns
the same without the input chains +0.112 ns   passed     -0.013 ns   ``scan_in`` 5.038 ns
every spare held early            +0.110 ns   141.1 um   not run     not run
top spares held early (d9165b6)   +0.111 ns   140.4 um   +0.094 ns   ``rst_n`` 3.528 ns
and reset branches (81bccbd)      +0.133 ns   130.1 um   +0.094 ns   pass, ``scan_in``
                                                                     4.788 ns
================================= =========== ========== =========== ===================

"Passed" is a spare check that passed without its figure being kept, and
"not read" a flat run that failed on a budget whose slack line was not
kept. The flow's setup is that of the top's routed timing stage at the slow
corner.

1.5 Flat timing's drivers without parasitics
--------------------------------------------

The first run's flat timing reported 2,284 drivers without parasitics,
against 88 in release 1.0, without tracing them. Flat timing now sorts
them and fails on any that drives a load (commit 276fd80). On the second
run's layouts the 2,262 are 2,172 open outputs of spare cells and 90 other
open outputs: unused SRAM data bits, the four partitions' ``w_last``
outputs, which the top leaves open, and the outputs of two top buffers,
``rebuffer10`` and ``rebuffer224``, which drive nothing. None drives a
load. ``make flat-timing-fails`` now also drops one loaded net's section
from the top's parasitics, and the run fails on that driver.

2 Sign-off
==========

``make signoff THREADS=8`` ran on a clean clone of commit 72695fc, with an
empty build folder and an empty home, on 2026-12-24, from 21:30 UTC. It
rebuilt both levels from synthesis to GDS, rebuilt release 1.0's routed
layouts from its commit, ran the whole sign-off of the partition and then of
the top, and every own check, and ended at 22:48 UTC after 4,700 s
(78 minutes). Its summary is listed below. Every step passed.

::

    step                     result  seconds  detail
    synth                    PASS         10
    route                    PASS        118
    gds                      PASS         13
    timing-routed            PASS         13
    release-start            PASS        123
    signoff-fsp_engine       PASS       1102  SIGNOFF PASS fsp_engine: 29 passed; not applicable: lock, rebuilt, levels, goals, faults
    signoff-esposende_fsp    PASS       1590  SIGNOFF PASS esposende_fsp: 31 passed; not applicable: lock, rebuilt, faults
    flat-timing              PASS         49
    flat-skew                PASS         47
    check-utilization        PASS          4
    check-scan-shift         PASS         14
    sim-4state               PASS          4
    check-latency            PASS         18
    equiv-routed-top         PASS          8
    equiv-routed-engine      PASS         10
    index-proof              PASS          4
    check-clock-gates        PASS         45
    check-spares             PASS          4
    antenna-strict           PASS       1440
    handoff                  PASS         73
    check-handoff-timing     PASS         11

    signoff: PASS, every step passed

The lock check is not applicable in a clone, which has no locked copy of
the limits beside it; it passed in the working checkout's release runs
below. Both levels' GDS from the clone are identical, byte for byte, to the
working checkout's, before and after commit 84008a1, which changes a
comment of the flow only. The strict antenna deck found no marker on the
partition's GDS nor on the top's with its partitions merged.

``signoff run --release`` then passed at both levels on the same layouts in
the working checkout, the lock check included. A release of over 10,000
cells leaves the extra DRC rules out, which the whole runs above include.

::

    SIGNOFF PASS fsp_engine: 30 passed; not applicable: rebuilt, levels, goals, faults
    SIGNOFF PASS esposende_fsp: 32 passed; not applicable: rebuilt, faults

The figures of the run are listed below, beside the first run's and release
1.0's.

================================= ================ ================ ================ ================ ================ ================
figure                            partition 1.0    partition 1st    partition 2nd    top 1.0          top 1st          top 2nd
================================= ================ ================ ================ ================ ================ ================
setup slack (sign-off)            +0.053 ns        +0.013 ns        +0.099 ns        +0.065 ns        +0.072 ns        +0.126 ns
hold slack (sign-off)             +0.108 ns        +0.118 ns        +0.114 ns        +0.097 ns        +0.093 ns        +0.106 ns
static IR drop, VDD / VSS         0.148% / 0.138%  0.135% / 0.127%  0.134% / 0.128%  0.142% / 0.215%  0.119% / 0.129%  0.129% / 0.170%
power at the typical corner       57.07 mW         56.84 mW         56.80 mW         261.1 mW         260.5 mW         260.5 mW
port-register skew (sign-off)     not kept         not kept         0.187 ns         not kept         not kept         0.293 ns
cell area (sign-off)              623,927 um2      626,108 um2      625,377 um2      686,186 um2      705,600 um2      708,608 um2
spare clusters                    none             33               33               none             51               49
farthest register from a cluster  none             135.7 um         135.7 um         none             161.8 um         130.1 um
================================= ================ ================ ================ ================ ================ ================

Flat timing across both levels gave a worst ``clk`` setup slack of
+0.094 ns and hold of +0.110 ns, the tightest budget ``scan_in`` of
``u_engine0`` at 4.788 of 5.0 ns, and port-register skew up to 0.300 ns
against its 0.300 ns (*esposende-fsp flat timing*). Coverage and mutants
are those of the first run: 99.6% of lines and 99.4% of branches, 29 of 30
and 17 of 20 mutants at the top; 99.2% and 98.4%, 26 of 30 and 19 of 20 in
the partition.

What was not run: metal fill and the kit's density rules, at either level.

3 Noticed and left
==================

* Two commit messages carry figures of another layout than their own:
  a76369d gives the top's farthest register as 136.7 um, which is the
  layout of section 1.2 (the layout of that commit gives 139.4 um), and
  d9165b6 gives 137 um for the nearest spare of every kind, which is the
  figure with the reset branches of commit 81bccbd as well (146.4 um with
  both levels' spares held, 150.7 um with the top's alone), and 0.064 ns
  for the partition's cost of held spares, where the routed timing stage
  read 0.015 ns (section 1.4).
* The top holds two buffers that drive nothing (section 1.5), left by
  repair.
* Port-register skew at the top reaches flat skew's limit of 0.300 ns at
  ``u_axi_master.b_in_resp[1]`` at the slow corner; sign-off's clocks check
  reads 0.293 ns against its 0.5 ns.
* Metal fill and the kit's density rules were not run at either level.
