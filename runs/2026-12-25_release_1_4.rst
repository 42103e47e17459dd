.. ===========================================================================
.. 2026-12-25_release_1_4.rst : area recovery and sign-off of release 1.4
.. ===========================================================================

==============================
Run record: release 1.4
==============================

Release 1.4 lays both levels out again from release 1.3's RTL in a smaller
outline. Release 1.3's power changes left the partition at 59.92% in
release 1.2's outline, and this release brings it back to 66%. This record
gives the floorplans that were judged, the clock tree that the top's power
goal called for, the partition benches' new runs and the release run.

1 Partition floorplan
=====================

At the core's width of 1,590.24 um, 66% of release 1.3's 493,495 um2 of
cells with scan leaves 350.52 um of height for the window channel and the
blend band together, against 399.66 um in release 1.3 (13 rows less).
Release 1.3's routed partition showed where the height could go. Its global
route left most overflow at the west end of the blend band, and its nets
crossed the channels' mouths at the column's east edge (x = 790 um) as
listed below.

============== ========== ====== ===========
channel        height     nets   nets per um
============== ========== ====== ===========
blend band     228.98 um  687    3.00
window channel 170.68 um  470    2.75
============== ========== ====== ===========

Two splits of the 13 rows were laid out on release 1.3's netlist and judged
at placement and global route, then routed, in checkouts of their own.

======================== ============ ============== ==============
figure                   release 1.3  split A        split B
======================== ============ ============== ==============
blend band               228.98 um    202.52 um      210.08 um
window channel           170.68 um    148.00 um      140.44 um
placed setup (slow)      +0.505 ns    +0.408 ns      +0.410 ns
global route overflow    869          1,657          1,474
overflow, Metal3         414          952            823
routed wire              2,005,398 um 1,965,368 um   1,952,311 um
router rule violations   0            0              0
routed setup (flow)      +0.115 ns    +0.292 ns      +0.337 ns
nets at blend band mouth 687          603            637
nets at window mouth     470          489            456
======================== ============ ============== ==============

Overflow counts tracks over capacity after the global router's last
iteration. Both splits hold the same tightest spot as release 1.3, the
power SRAM's pin row at the west edge::

    [INFO GRT-9011] Tightest area (0.0, 331.2) (28.8, 360.0) um: 135% of what detailed routing can fill; 0.2% of the die is above 100%.

The congestion report places split B's overflow at the window channel's
west end (603 of the counted edges), the blend band's west end (291) and
the column's east edge (212), and split A's at the same places with more at
the window channel (814). Split B was taken, since it gave the lower
overflow, the shorter wire and the better setup slack.

The partition is 1,599.84 x 835.38 um (1,336,474 um2, goal 1,355,000) with
the pins at their places along the north edge. ``make check-utilization``
reads 66.20%::

    utilization: scan    66.20% of the open area (25217 cells 493495 um2 of 745500 um2), 76.64% with the SRAMs counted (1008886 um2 of core 1316432 um2) from build/layout/fsp_engine/2_scan.def
    utilization: target 66% +- 1 point, PASS

2 Die and pins
==============

The die follows the partitions at 3,245.28 x 2,044.98 um (6.637 mm2, goal
6,715,000 um2, aspect 1.587). Its 392 pins are placed from the record of
release 1.3's top by the rule of the specification, section 8.1::

    floorplan: pins moved by 0.00 um along the north edge, -49.14 um along the west and east edges
    floorplan: pins from the record by edge: north 347 west 28 east 17

``make check-top-pins`` passes on the routed top, and fails on a copy with
``clk`` moved by one TopMetal1 track::

    pins: north edge 347 of 347 recorded pins, order kept, 0 moved, 0 reshaped, 0 on another layer
    pins: west  edge  28 of  28 recorded pins, order kept, 28 moved along the edge as allowed, 0 on another layer
    pins: FAIL  pin clk moved along the north edge, x 2217.620 um, recorded 2215.340

The partition's abstract keeps every pin's place and shape along the north
edge (``make check-lef-frozen``). Its fault target swaps ``scan_out[3]``
and ``scan_out[2]`` and sees the check fail. The floorplan check holds the
aspect between 1.40 and 1.60 and fails on a copy stretched to 1.30.

3 The top's clock tree and power
================================

The first top layout on the new die met timing (sign-off setup +0.087 ns)
and every goal but the own-logic power, 18.25 mW against at most 17.99 mW
(release 1.3: 17.47 mW). ``make power-report`` put the difference in the
clock tree, 6.08 mW against 5.38 mW, and within it in the ungated trunk of
``clk``, which held 55 ``buf_8`` and 12 ``buf_16`` against 24 and 8 in
release 1.3. The tree builder had sent a level-3 branch along the north
port strip, whose registers are clocked in every cycle, and padded it over
eleven levels to meet the band's gated branches. Release 1.3's tree reached
the strip from the band at level 7 and below.

The attempts are listed below, each a full layout of the top with
sign-off's power check, and flat timing and skew.

==== ============================================== ========= ========== =================
run  tree                                           own logic setup      result
==== ============================================== ========= ========== =================
base timing-driven, as release 1.3                  18.25 mW  +0.087 ns  power goal missed
T1   no 16x cells below the root                    16.87 mW  +0.004 ns  port skew 0.359 ns
                                                                         over 0.270 ns
T2   ``-obstruction_aware``, ``-balance_levels``,   18.25 mW  +0.087 ns  no change (the
     ``-max_skew 0.27``                                                  builder always
                                                                         does so)
T3   built for skew alone (``-no_timing``)          17.54 mW  -0.030 ns  histogram SRAM
                                                                         read paths fail
T4   T3, SRAMs clocked three levels above the leaf  17.53 mW  +0.098 ns  kept
==== ============================================== ========= ========== =================

Setup is sign-off's for the base, T1 and T4, and the flow's routed figure
for T3. In T3 the failing path ran from the histogram SRAM's clock to its
read register, clocked through a gate, with the SRAM's clock taken two
levels above its nearest leaf::

    3.025 ^ u_sram_hist_1.u_macro/A_CLK
    8.629 ^ u_sram_hist_1.u_macro/A_DOUT[12]
   -0.030   slack (VIOLATED)

Taking the SRAM's clock one level higher gives its read path the early
clock that the timing-driven tree had given it. T4's clock tree takes
5.94 mW against 6.67 mW.

4 Partition benches
===================

The partition cadence bench (``fsp_engine_cadence_tb``) is sign-off's extra
bench, with three runs. It catches two survivors of release 1.2 (one step
of the read credit window stuck at 1, ``ar_addr`` loaded without a grant),
so the partition's draw rises to 27 of 30 and 20 of 20. It does not catch
the two release 1.3 survivors that the test plan named for it, since
neither changes a port:

* The write-address credit with bit 5 out of its empty test gives the
  RTL's grant in every cycle, proved by ``make credit-survivor-proof``::

      credit-survivor-proof: PASS, the surviving mutant's grant equals the RTL's in every cycle, induction length 7
      credit-survivor-proof-fails: the grants differ in cycle 3 from reset

* ``template_row == 15`` compared as 7 flags the template's landing early,
  but the search also waits for the window, which lands after every
  template row of its block. The run ``test=late_template`` returns rows 8
  to 15 768 cycles late and passes on the mutant. It fails on a copy in
  which the search also does not wait for the window::

      job 0: first warp request 1346 cycles after its last template or window beat, search takes 2048

The bench's checks were seen to fail on a write credit limited to three
sends, on the read credit step and on ``ar_addr`` loaded without a grant.
In a comparison made once outside make, the port traces of all fifteen
partition runs on each of the two mutants were equal to those on the RTL at
every edge.

A review of the release (design review, row W10) found that
``test=late_template`` cannot tell the ``template_row`` mutant from the
RTL, since the bench returns data in request order. The bench now asserts
at the ports the premise of the argument, that each job's last window row
is requested after its template row 15, jobs requested behind a search
included::

    test=cadence seed=1: 4 jobs with the window's last row after template row 15, 2 behind a search

The assertion was seen to fail on two copies of the RTL made outside the
repository, one with the template and window priority swapped and one with
the template's requests held until the search ahead ends::

    BENCH FAIL test=cadence seed=1: job 1: window row 47 requested before template row 15 (cycle 2599)
    BENCH FAIL test=cadence seed=1: job 3: window row 47 requested before template row 15 (cycle 8619)

The partition's draw stays 27 of 30 and 20 of 20, and its coverage 99.2%
and 98.5%.

5 Before and after
==================

The routed layouts of both releases are compared below, with sign-off's
figures.

========================= ============ ============ ============ ============
figure                    partition    partition    top 1.3      top 1.4
                          1.3          1.4
========================= ============ ============ ============ ============
outline                   1,599.84 x   1,599.84 x   3,245.28 x   3,245.28 x
                          884.52 um    835.38 um    2,143.26 um  2,044.98 um
area                      1,415,090    1,336,474    6,955,480    6,636,532
                          um2          um2          um2          um2
utilization               59.92%       66.20%
sign-off power            38.03 mW     37.77 mW     173.16 mW    172.20 mW
own logic                                           17.47 mW     17.53 mW
setup slack               +0.159 ns    +0.324 ns    +0.140 ns    +0.098 ns
hold slack                +0.073 ns    +0.082 ns    +0.076 ns    +0.061 ns
routed wire               2,005,398 um 1,952,311 um 2,593,228 um 2,587,903 um
========================= ============ ============ ============ ============

6 Release run
=============

The release run is ``make signoff`` from a clean clone of commit 1b62c71,
placed beside the locked files as the working checkout is, with an empty
home, at eight threads. Its summary is listed below::

    step                     result  seconds  detail
    synth                    PASS         11
    route                    PASS        111
    gds                      PASS         11
    timing-routed            PASS         10
    release-start            PASS        112
    check-lef-frozen         PASS          4
    check-top-pins           PASS          3
    check-floorplan          PASS          3
    signoff-fsp_engine       PASS        795  SIGNOFF PASS fsp_engine: 31 passed; not applicable: rebuilt, levels, faults
    signoff-esposende_fsp    PASS       1573  SIGNOFF PASS esposende_fsp: 33 passed; not applicable: rebuilt
    flat-timing              PASS         38
    flat-skew                PASS         36
    check-utilization        PASS          4
    check-scan-shift         PASS         12
    sim-4state               PASS          4
    check-latency            PASS         14
    equiv-routed-top         PASS          7
    equiv-routed-engine      PASS         22
    index-proof              PASS          4
    credit-survivor-proof    PASS          3
    check-clock-gates        PASS         36
    check-port-trace         PASS         83
    check-unloaded           PASS          4
    check-spares             PASS          4
    antenna-strict           PASS        816
    power-report             PASS         10
    handoff                  PASS         48
    check-handoff-timing     PASS          8

    signoff: PASS, every step passed

The run took 3,786 s in its steps. Both levels gave SIGNOFF PASS with the
``lock`` check passing, and every own step passed, the partition's
utilization included. The hand-off GDS have SHA-256
97f8b404c714c52e7297a0b4c5572a89d6299b1d84a0efa974c238e4da376596
(``esposende_fsp``) and
0432da155015b4aad0ebf936fb2ec844fc749256b353f84a40426d4e54bdb121
(``fsp_engine``), equal to the working checkout's.

``signoff run --release`` passed at both levels on the same clone:
SIGNOFF PASS for ``fsp_engine`` with 31 checks passed (its mutants counted
by the partition bench alone, 26 of 30 and 19 of 20) and for
``esposende_fsp`` with 33, the faults of the bound and ``ID`` 6 of 6. At
``--release`` the sign-off command leaves out the kit's extra DRC rules on a
design of over 10,000 cells, as its note says. The whole runs of ``make
signoff`` above ran them at both levels.

A first clean-clone run, of commit fddfc01, was stopped during the
partition's sign-off to take in the fixes of the release's design review
(the top's west and east pins held to their places, the aspect fault at
1.65 and the bench's load-order check). CI (``.ci/run``) passed on a clean
clone of commit 1b62c71 with an empty home in about 22 minutes.

7 Not run
=========

Metal fill and the kit's density rules were not run at either level. The
flat power run was made on the working layouts, whose GDS equal the release
run's by SHA-256, not in ``make signoff``. The comparison of port traces on
the two partition mutants was made once, outside make.
