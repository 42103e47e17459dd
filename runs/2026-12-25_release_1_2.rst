.. ===========================================================================
.. 2026-12-25_release_1_2.rst : metal-only change and sign-off of release 1.2
.. ===========================================================================

==============================
Run record: release 1.2
==============================

Release 1.2 bounds a surge frame's weight below at 0x2000 and raises
``ID`` to 0x4653_5002, as a change in the metal layers alone on release
1.1's routed top. This record gives the runs that shaped the change's stage
and the release run, ``make signoff`` from a clean clone of commit
d5c5156.

1 Runs that decided the change
==============================

Every layout below was made at eight threads on release 1.1's routed top,
which the flow rebuilds from committed files; ``make check-base`` found
both levels' GDS equal to release 1.1's hashes
(4aab273d... for ``fsp_engine``, b899ed7c... for ``esposende_fsp``) and to
the layouts rebuilt from commit a7c77dd.

1.1 Finding the logic
---------------------

The first edit expected an a22oi and an inverter behind every weight bit,
and stopped at bit 1::

    eco: weight[0] _12375_ sg13g2_a22oi_1 quotient on B1, true select on B2 (net6276)
    eco: FAIL  weight[1] D is not driven by an inverter

Synthesis had built bit 1 as an a21o whose B1 is a nor2b of the inverted
select and the quotient bit. The edit now follows the quotient bit's pin
within three cells of the D pin and takes either form: the true select of
an a22oi pair, or the inverted select on a nor2b's A pin, where the bounded
select goes in inverted. It checks that each select comes from one net and
that the true one is the inverse of the inverted one. The identifier's
decode was found as the B1 pin of ``_20035_``, whose net ``_10407_`` the
edit evaluates for all 1,024 indices of ``apb_paddr[11:2]``.

1.2 Holding every other wire
----------------------------

A session read from the patched DEF turned each of the 29,187 other routed
nets into a special net of its own shapes (560,827 of them) and routed the
touched nets alone: 1,644 um of wire and 227 vias in 2.5 s, with no
violation. Its DEF could not be written with the held nets in it, because
the router's wire-end patches give special shapes of 5 nm (ODB-0465), so
the held nets are dropped again before writing. Reading the routes back
into the patched database with ``read_def -incremental`` brought no wires,
so the touched nets' routes are spliced into the patched DEF and the whole
is read back. ``eco/release_1_2/held.py`` then compares every net with the
base::

    held: 24 nets differ from the base (8 new), 29282 nets and every cell, pin and supply wire as in the base

1.3 Fanout of the ties and the select
-------------------------------------

The spare check's new rule on tie cells found that the first choice of a
tie-low cell would drive nine inputs (``spare_10_tielow_0``), over the
fanout limit of 8. The edit now takes the tie cell of its kind with the
fewest loads.

The first routed layout of the change (commit 713f282) passed the flow's
checks and failed sign-off's ``electrical`` check at every mode and corner::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst spare_18_inv_4_0/Y 12 (at most 8)

The spare ``inv_4`` drove the select pins of twelve weight bits. Release
1.1's repair had split them over two buffers (``net6276``, five pins, and
``net6277``, seven). The edit now keeps that grouping: the first group
hangs on the ``inv_4`` and the second on a spare ``buf_4`` (commit
16b76d2), and the stage counts the pins over their fanout, slew and load
limits on the extracted wires and fails on any. On the first layout the
same count read 1 pin over fanout. ``rebuffer6277`` is left driving
nothing.

1.4 The frozen check
--------------------

Sign-off's ``[frozen]`` compares the layers that ``layers`` names, so with
the signal layers listed it reported every new via and wire of the change.
The touched nets are named under ``except``, and the check then passes with
0 cells added, removed, resized or moved and 24 nets rerouted. The
partition's table, started from release 1.1's partition, stopped::

    error run: frozen.start is the final layout itself

The partition is release 1.1's byte for byte, so the table was taken out
and the item stands in ``signoff/pending`` as a fault of the command, with
``make check-base`` in its place.

1.5 Before and after
--------------------

The flow's figures of the top before and after the change are listed
below, from the routed timing stage and the spare and mask checks.

=============================== ================= =================
figure                          release 1.1       release 1.2
=============================== ================= =================
setup, slow corner (flow)       +0.133 ns         +0.133 ns
hold, fast corner (flow)        +0.110 ns         +0.110 ns
new logic, setup / hold         none              +1.735 / +0.341 ns
spare cells used                0 of 735          11 of 735
farthest register from cluster  130.1 um          130.1 um
nearest free spare of each kind 136.9 um          222.9 um (mux2)
masks that differ               none              8 of 38 layers
=============================== ================= =================

2 Release run
=============

``make signoff`` ran on a clean clone of commit d5c5156 with an empty home
and eight threads, and passed every step in 4,503 s. The top's GDS and DEF
are identical byte for byte to the working checkout's, and the partition's
GDS to release 1.1's. The steps are listed below::

    synth                    PASS         14
    route                    PASS        160
    gds                      PASS         19
    timing-routed            PASS         12
    release-start            PASS        149
    check-base               PASS          3
    signoff-fsp_engine       PASS       1010  SIGNOFF PASS fsp_engine: 28 passed
    signoff-esposende_fsp    PASS       1750  SIGNOFF PASS esposende_fsp: 32 passed
    flat-timing              PASS         42
    flat-skew                PASS         41
    check-utilization        PASS          3
    check-scan-shift         PASS         13
    sim-4state               PASS          4
    check-latency            PASS         20
    equiv-routed-top         PASS         22
    equiv-routed-engine      PASS         10
    index-proof              PASS          4
    check-clock-gates        PASS         46
    check-spares             PASS          4
    check-masks              PASS         19
    antenna-strict           PASS       1090
    handoff                  PASS         59
    check-handoff-timing     PASS          9
    signoff: PASS, every step passed

Lines from the top's sign-off report::

    frozen base_layers pass 0 changes
    frozen listed pass 0 frozen.except names that match no change
    goals cells_added pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    ir drop/VSS pass 0.16967 % (at most 1)
    power total pass 260.5 mW on the run test=workload
    clocks port_skew/func/slow_1p08V_125C/clk pass 0.29323 ns (at most 0.5)

and from the own checks::

    release: esposende_fsp GDS is release 1.1's (b899ed7cc5c1d5b56ad6c703bb4083535405b6ff53b9f7cb897fb9f9429ea7bb)
    masks: PASS, 8 of 38 layers changed, all in the metal stack
    antenna: esposende_fsp PASS, 0 markers, all allowed

``signoff run --release`` then passed at both levels in the working
checkout on the same layouts: ``fsp_engine`` with 29 checks and
``esposende_fsp`` with 33. CI's ``.ci/run`` on a clean clone of the same
commit with an empty home passed in about 20 minutes, the routed top proved
equal to release 1.2's RTL in it. The ``-fails`` targets of the new checks
(``check-eco-fails``, ``check-masks-fails``, ``check-spares-fails``) passed
on the layouts of commit 16b76d2.

3 Checks not run
================

Metal fill and the kit's density rules were not run at either level. The
check of the stage's fanout count on a bad layout was seen only on the
first layout of section 1.3, not in a target of its own.
