.. ===========================================================================
.. 2026-12-24_release_signoff.rst : make signoff of release 1.0
.. ===========================================================================

==============================
Run record: release sign-off
==============================

1 Run
=====

``make signoff THREADS=8`` ran on a clean clone of commit ea8be62, with an
empty build folder and an empty home, on 2026-12-24. It rebuilt both levels
from synthesis to GDS, ran the whole sign-off of the partition and then of
the top, and every own check, and ended at 09:38 UTC after 2,074 s
(34.6 minutes). Its summary is listed below.

::

    step                     result  seconds  detail
    synth                    PASS          7
    route                    PASS         98
    gds                      PASS         10
    timing-routed            PASS          9
    signoff-fsp_engine       PASS        902  SIGNOFF PASS fsp_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    signoff-esposende_fsp    PASS        840  SIGNOFF PASS esposende_fsp: 30 passed; not applicable: lock, frozen, rebuilt, faults
    flat-timing              PASS         40
    flat-skew                PASS         40
    check-utilization        PASS          2
    check-scan-shift         PASS         17
    sim-4state               PASS          2
    check-latency            PASS         19
    equiv-routed-top         PASS          7
    equiv-routed-engine      PASS          8
    handoff                  PASS         62
    check-handoff-timing     PASS         10

    signoff: PASS, every step passed

The layout stages gave the same figures as the working checkout, ECO round
by ECO round, so the layouts repeat exactly at eight threads.

2 Figures
=========

The figures of the run are listed below and agree with the README's table
figure by figure.

================================= ================ ================
figure                            ``fsp_engine``   ``esposende_fsp``
================================= ================ ================
setup slack (sign-off)            +0.053 ns        +0.065 ns
hold slack (sign-off)             +0.108 ns        +0.097 ns
static IR drop, VDD / VSS         0.148% / 0.138%  0.142% / 0.215%
power at the typical corner       57.07 mW         261.1 mW
die                               1,599.84 x       3,245.28 x
                                  884.52 um        2,143.26 um, 6.955 mm2
synthesized cells                 25,759           17,534
mutants caught, all / control     26 of 30 /       29 of 30 /
                                  19 of 20         17 of 20
coverage, lines / branches        99.16% / 98.41%  99.64% / 99.45%
DRC rules run                     862              590
================================= ================ ================

The own checks gave the figures below.

============================ ===================================================
check                        result
============================ ===================================================
flat timing                  worst clk setup +0.011 ns, hold +0.128 ns, every
                             port within budget, tightest ``cfg_*`` 4.498 of
                             4.8 ns
skew at port registers       worst 0.201 ns against 0.300 ns
utilization                  66.00% of the area open to cells (69.80% placed,
                             75.75% routed)
scan shift                   4 partition chains of 1,320 and 5 top chains of
                             7,166, 7,166, 7,166, 7,167 and 195 flip-flops
read-beat bound              worst 3 edges over 44,064 beats, bound 5
equivalence                  both routed netlists proved equal to the RTL
hand-off timing              every worst slack within 0 ps of flat timing
============================ ===================================================

3 Not checked
=============

The clone has no copy of the locked limits beside it, so the sign-off's
``lock`` check had nothing to compare and stands as not applicable. The
same check passed in the working checkout's whole runs of the same layouts
(``runs/signoff.csv``). The ``record`` check compared the figures with
``runs/signoff.csv`` and passed. Metal fill, the kit's density rules, its
extra DRC rules at the top and the stricter antenna deck were not run.
