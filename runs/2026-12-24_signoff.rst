.. ===========================================================================
.. 2026-12-24_signoff.rst : whole sign-off runs of both levels
.. ===========================================================================

================================================
Run record: whole sign-off of both levels
================================================

1 Run
=====

The sign-off command ran whole on each level, the partition first and then
the top, with ``signoff run signoff/NAME.toml -j 8 --record``, on the routed
layouts and GDS of commit ca939ac. The partition's run took about 19
minutes and the top's 15, most of each in the kit's DRC deck. The top leaves the kit's extra DRC
rules out (``[decks] extra_rules = false``), as a release run of its size
does.

2 Partition
===========

The partition's run ended as below.

::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1026 s
    figures: setup_slack_ns=0.090589 hold_slack_ns=0.10562 power_mw=57.379
    SIGNOFF PASS fsp_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The static drop is 0.24% of the supply against the partition's share of 2%,
with the supply fed over its 68 VDD and 69 VSS pin shapes on TopMetal1. The
sign-off command notes that 66 of 17,534 compare points of its RTL check rest
on 20,000 random cycles rather than a proof, that the SRAMs are black boxes in
DRC and LVS, and that density was not checked. Its mutant check leaves four
survivors of 30 and one of 20, the same as the test plan explains.

The first whole run on the earlier layout failed on equivalence: the scan step
joins the test enable of the clock gates that synthesis inferred to
``scan_mode``, so 2,596 registers differed from the synthesized netlist while
``scan_mode`` was free. The sign-off configuration now holds ``scan_mode`` low
too when it compares the inserted scan logic.

3 Top
=====

The top's first whole run found three faults before its DRC had ended, and
was stopped. Its GDS held the partitions as empty cells of no size, because
the GDS reader took the partition's LEF path from the DEF's folder, so three
of the four turned instances were out of place (LVS, ``gds/cells``). Its
equivalence and RTL checks compared the partitions' ``scan_in`` pins, which
the RTL ties low and the scan chains drive. The GDS stage now gives the reader
absolute paths and writes no time stamps, and the configuration holds the
partitions' ``scan_in`` low in functional mode, as the RTL ties them.

The second whole run of the top, on the same layout with the new GDS, ended
as below. It took 15 minutes.

::

    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 644 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    figures: bench_px_per_kcycle=894 setup_slack_ns=0.34066 hold_slack_ns=0.12268 power_mw=262.47
    SIGNOFF PASS esposende_fsp: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's static drop is 0.11% of the supply (1.4 mV) against its share of
1%, with the supply fed over its TopMetal2 pin shapes, and the partition's
0.24% comes on top, 0.35% in all against 3%. The top's power of 262 mW counts
each partition with the 57.4 mW of its own run. The partitions are black boxes
in the top's DRC and LVS, on the strength of the partition's own passing run
on the same GDS, and the SRAMs are the kit's black boxes.

4 What the runs leave open
==========================

Both levels give SIGNOFF PASS, but the design is not signed off. The sign-off
command does not judge the outline, since the locked limits hold none yet,
and the project's own checks leave three items open, each in
``signoff/pending``:

* the outline of 8.00 mm2 against 7 mm2;
* the partition's utilization of 67.92% after placement against 66%;
* the partition's routed netlist, which the project's own proof leaves
  without an answer (the sign-off command's own ``equiv`` and ``rtl`` checks
  pass on it).

The kit's extra DRC rules were not run on the top. Density was checked on
neither level, and neither layout has metal fill.

5 From a clean checkout
=======================

``make signoff THREADS=8`` ran in a fresh clone of commit d0e439a. It rebuilt
both levels from synthesis to GDS, ran both whole sign-offs and every project
check, and took 57 minutes. The routed figures and both verdicts equal those
above, and the record check of the partition found its figures unchanged.
Its summary ended as below.

::

    step                     result  seconds  detail
    synth                    PASS          9
    route                    PASS        169
    gds                      PASS         12
    timing-routed            PASS         10
    signoff-fsp_engine       PASS       1078  SIGNOFF PASS fsp_engine: 28 passed
    signoff-esposende_fsp    PASS        907  SIGNOFF PASS esposende_fsp: 30 passed
    flat-timing              PASS         43
    flat-skew                PASS         49
    check-utilization        LISTED        2  exit 2, listed in signoff/pending as partition_utilization
    check-scan-shift         PASS         12
    sim-4state               PASS          3
    check-latency            PASS         15
    equiv-routed-top         PASS          6
    equiv-routed-engine      LISTED     1128  exit 2, listed in signoff/pending as partition_equivalence
    signoff: OPEN, no step failed, steps open 2, listed in signoff/pending

A clean clone of commit 4cb5df3 also passed ``.ci/run`` in 29 minutes.
