.. ===========================================================================
.. release_notes.rst : contents and state of each release
.. ===========================================================================

===============================
esposende-fsp release notes
===============================

1 Release 1.5.1
===============

Release 1.5.1 corrects the reads of the status registers after a reset of
one domain alone. The APB side of the status copy is now cleared from
``rst_n`` through a level synchronizer, not by ``apb_presetn``, so the
first read after an APB reset alone returns the main domain's values, and
reads during and after ``rst_n`` return its reset values. The partition is
release 1.5's, unchanged. The top is laid out again at 5.555 ns with its
outline, ports and pins.

1.1 Commits
-----------

The commits of the release are listed below.

============================ =========== ===================================================
item                         commit      note
============================ =========== ===================================================
documents                    786b355     ``STATUS.INPUT``, ``LAST``, frame 0, ``BASE``, a
                                         short ``ENABLE`` clear, a clear lost at an APB
                                         reset, the SRAM views' fast corner, the reset
                                         margin
status copy                  dd0fb35     cleared from ``rst_n`` through a level
                                         synchronizer, held off in test mode
status sweeps                7069401     two cases of the extra bench with a main-domain
                                         read as the first access after each reset
port trace                   27f9904     ``pixel_errors`` not compared, with its reason
documents                    df75eb1     the reads after each reset, the ninth review,
                                         block overhead, clock ratios, lags
top layout                   030761e     port buffers' sites, the W channel's output
                                         buffers and late port registers
figures recorded             d96f631     ``runs/signoff.csv`` on the final layouts; the
                                         release run is ``make signoff`` from a clean clone
                                         of this commit
============================ =========== ===================================================

1.2 Figures against release 1.5
-------------------------------

Sign-off's figures of the top are listed below (``runs/signoff.csv``). The
partition's are release 1.5's.

================================== ============= =============
figure                             top 1.5       top 1.5.1
================================== ============= =============
setup slack (slow)                 +0.034 ns     +0.005 ns
hold slack (fast)                  +0.058 ns     +0.072 ns
synthesized cells                  17,404        17,396
cell area after routing            709,739 um2   703,261 um2
power at the typical corner        206.23 mW     206.48 mW
workload energy                    166,866 nJ    167,069 nJ
own logic's energy                 17,262 nJ     17,465 nJ
routed wire                        2.650 m       2.677 m
port-register skew (flat)          0.162 ns      0.172 ns
static IR drop, VDD and VSS        0.119% and    0.121% and
                                   0.190%        0.222%
flat timing, clk setup and hold    +0.030 and    +0.025 and
                                   +0.094 ns     +0.075 ns
spare clusters, farthest register  38, 130.6 um  38, 122.9 um
================================== ============= =============

The top's layout keeps release 1.5's clock tree and repair, and three
changes to the port buffers and the W channel's registers closed it at
5.555 ns again (*Run record: release 1.5.1*, section 3). Its setup slack is
the W ready input into the W channel's port registers.

1.3 State
---------

The release run is ``make signoff`` on a clean clone of d96f631 beside the
locked files, with an empty home at eight threads. It gave SIGNOFF PASS at
``fsp_engine`` (31 checks) and ``esposende_fsp`` (33 checks, the lock, the
frozen checks against release 1.4, the goals, the six faults and the kit's
extra DRC rules included), and every own check passed: ``signoff: PASS,
every step passed`` after 4,035 s of steps (*Run record: release 1.5.1*,
section 4). The hand-off GDS are c4e8ec6d... (``esposende_fsp``) and
c27be49c... (``fsp_engine``) by SHA-256, equal to the working checkout's.
``signoff/pending`` is empty. ``signoff run --release`` on the same clone
passes at both levels (31 and 33 checks; the top's mutants 27 of 30 and 17
of 20, the partition's 26 of 30 and 19 of 20). Release 1.5.1 is signed off
at 5.555 ns.

1.4 Not run
-----------

* Metal fill and the kit's density rules, at either level.
* ``make flat-power`` runs outside ``make signoff`` and was not run for this
  release.
* The port-trace comparison leaves five bench runs uncompared
  (``reset_main``, ``reset_both``, ``restart_window``, ``axi_stress`` and
  ``pixel_errors``); both versions must still pass them.

1.5 Known weaknesses
--------------------

* The top's setup slack is +0.005 ns at sign-off, on the W ready input
  into the W channel's port registers, where the flow gives +0.083 ns:
  sign-off times the port's wire about 0.09 ns slower. The partition's is
  +0.020 ns.
* The W channel's port registers are clocked late by one delay buffer
  each, sized by the tree's estimate at the clock-tree stage. The flat
  skew check holds them within 0.27 ns of the mean; nothing else checks
  the lag.
* A reset built from both reset pins was rejected for its runt pulse, but
  a reset pin that glitches shorter than two ``apb_pclk`` cycles may still
  be missed by the level synchronizer, so the copy would keep its values
  through that glitch; the specification's minimum reset length excludes
  it.
* One mutant of the top survives at ``--release``: ``scan_mode`` stuck at 1
  in ``status_clear_n``, which leaves the status copy uncleared by
  ``rst_n``. The extra bench's ``test=reset_status_main_sweep`` catches it,
  but a release counts the main bench alone, which reads the registers too
  late after a reset to see it; an assertion bound into the main bench is
  not written yet (*esposende-fsp test plan*, section 6.1).
* The weaknesses of release 1.5 (section 2.9) stand, apart from its setup
  margin at the top.

2 Release 1.5
=============

Release 1.5 is the 180 MHz grade of the block. Both levels are closed at a
main period of 5.555 ns at the slow corner, with release 1.4's outline,
ports, pin order and pin places at both levels, so the chip takes the grade
as a drop-in. The SRAMs are clocked at a designed arrival, four units of the
top are pipelined for named paths, the top's port buffers stand beside
their pins, and the partition's port budgets are derived again. Release 1.4
stays the 150 MHz release and is buildable from its commit.

2.1 Commits
-----------

The commits of the release are listed below.

============================ =========== ===================================================
item                         commit      note
============================ =========== ===================================================
period and lock              f0e2b30     the main period set once at 5.555 ns, the limits,
                                         ``make check-period``, budgets, pending rows
simulator runs               f106eb8     the period passed to the runs of ``tools/``
start and goals              b01f3c0     ``make release-start`` rebuilds release 1.4; the
                                         partition's frozen check and goals
SRAM clocks                  8e0b4a3     a designed arrival ahead of the registers; the
                                         top's port buffer cells
reset sweeps                 b9cb2af     cases at the main period, extra bench, the top's
                                         frozen check and goals
top keep-out                 941d32d     three empty rows under the north pins; the SRAMs'
                                         reach
scan budget                  a60f18f     the partition's scan ports at 4.2 ns
synthesis effort             4596664     high effort, for the partition's utilization
port trace                   572a71f     comparison with release 1.4's RTL and its list
sign-off steps               e30a780     ``check-period`` and ``check-cases`` in ``make
                                         signoff``; the budgets document
top RTL                      57573c6     AXI4 handshakes, frame-writer offer, statistics
                                         sum, pixel ready
port buffers                 588a389     each kept port buffer beside its pin
figures recorded             c8a4479     ``runs/signoff.csv`` on the final layouts
review fixes                 cb478b5     ``make check-px-ready``; the eighth review's rows
record fixed                 9cb1988     release 1.4's own-logic power row out of
                                         ``runs/signoff.csv``; the release run is ``make
                                         signoff`` from a clean clone of this commit
============================ =========== ===================================================

2.2 Release 1.4 at 5.555 ns and what closed it
----------------------------------------------

Release 1.4's routed layouts, rebuilt from its commit, missed setup at
5.555 ns by 0.787 ns on 611 endpoints of the partition and by 1.013 ns on
613 of the top. The classes are listed below with what closed each
(*Run record: release 1.5*, sections 1 and 2).

==================================== ========= ======== ==========================================
class                                endpoints worst    closed by
==================================== ========= ======== ==========================================
partition: SRAM read data            352       -0.752   the SRAMs' designed clock arrival
partition: blend, weak drivers       26        -0.787   repair at the new period
partition: SAD lanes, depth          173       -0.689   repair at the new period
partition: ``cfg_*`` inputs          51        -0.378   the budget moved from 4.8 to 4.3 ns
partition: scan ports (functional)   8         -0.658   the budget moved from 5.0 to 4.2 ns
partition: reset recovery            1         -0.181   repair at the new period
top: AXI4 ready inputs               247       -1.013   RTL: addresses taken while valid is low,
                                                        a write-data slice
top: band to write-channel registers 57        -0.928   RTL: registered offer and requests
top: AXI4 output ports               139       -0.704   port buffers of 4x and 8x strength beside
                                                        their pins
top: SRAM read data                  72        -0.823   the SRAMs' designed clock arrival
top: reset recovery                  59        -0.401   repair at the new period
top: pixel input, decimator          19        -0.870   RTL: the px_ready decision; repair
top: histogram, statistics, fan-out  16        -0.322   RTL: the statistics sum split; repair
top: scan ports (functional)         3         -0.775   the top's test budget of 2.75 ns
top: read-return data input          1         -0.487   the port buffer beside its pin
==================================== ========= ======== ==========================================

The SRAMs' inputs give up the advance: on the final layouts the worst is a
partition data input (``A_DIN``) at +0.338 ns, the partition's enables have
+2.25 ns or more, and the top's worst is a memory enable at +0.869 ns
(``flow/sram_input_slack.tcl``, flow parasitics, slow corner).

2.3 RTL changes
---------------

Each RTL change serves a named path of the routed top at the slow corner.
The partition's RTL is release 1.4's.

======================= ============================================================ ============ ============
unit                    path and change                                              before       after
======================= ============================================================ ============ ============
``fsp_axi_master``      ``m_axi_arready`` into the read queues: a read address is    -0.885 ns    +0.282 ns
                        taken only while ``m_axi_arvalid`` is low
``fsp_axi_master``      ``m_axi_awready`` into the write queues and descriptors: a   -1.292 ns    +0.411 ns
                        grant only while ``m_axi_awvalid`` is low
``fsp_axi_master``      ``m_axi_wready`` into the write queues: a two-entry          -1.448 ns    closed with
                        write-data slice whose ready selects a registered state                   the port
                                                                                                  buffers
``fsp_axi_master``      queue counts to the arbiters: requests registered from the   -0.030 ns    +0.324 ns
                        next counts
``fsp_frame_writer``    ``u_tags.count`` to ``m_axi_awaddr``: the burst offer        -1.160 ns    +0.324 ns
                        registered and withdrawn a cycle after a grant
``fsp_statistics``      ``first2`` to ``cumulative[24]``: the sum split at bit 10,   -0.564 ns    +0.981 ns
                        the low part a cycle ahead
``fsp_pixel_in``        ``px_sof`` to ``px_ready``: three registered outcomes that   -0.575 ns    +0.415 ns
                        ``px_valid`` and ``px_sof`` select
======================= ============================================================ ============ ============

Frame-writer bursts leave a cycle later when nothing stalls, a read address
leaves an idle cycle between back-to-back reads, and the order of bursts of
different sources can change, all of which *esposende-fsp interface*
(sections 3.3 and 4.2) leaves free. The workload runs at 891 output pixels
per 1,000 cycles (894 in release 1.4) in 0.26% more cycles, and a read beat
still reaches its engine SRAM 3 edges after the transfer.
``make check-port-trace`` compares every port with release 1.4's RTL, and
its list ``flow/port_trace_free.txt`` names the ports, channels and runs
that may differ, each with its reason.

2.4 Figures against release 1.4
-------------------------------

Sign-off's figures of both releases are listed below (``runs/signoff.csv``;
release 1.4 at 6.666 ns).

================================== ============= ============= ============== ==============
figure                             partition 1.4 partition 1.5 top 1.4        top 1.5
================================== ============= ============= ============== ==============
main period                        6.666 ns      5.555 ns      6.666 ns       5.555 ns
setup slack (slow)                 +0.324 ns     +0.020 ns     +0.098 ns      +0.034 ns
hold slack (fast)                  +0.082 ns     +0.068 ns     +0.061 ns      +0.058 ns
synthesized cells                  25,217        25,341        16,879         17,404
cell area after routing            566,904 um2   570,678 um2   699,829 um2    709,739 um2
utilization (scan stage)           66.20%        66.77%
outline                            1,599.84 x    unchanged     3,245.28 x     unchanged
                                   835.38 um                   2,044.98 um
power at the typical corner        37.77 mW      45.15 mW      172.20 mW      206.23 mW
own logic (total less macros)                                  17.53 mW       21.33 mW
workload time                      96,540.345 ns 80,464.77 ns  968,977.31 ns  809,117.31 ns
workload energy                    3,646 nJ      3,633 nJ      166,860 nJ     166,866 nJ
own logic's energy                                             16,988 nJ      17,262 nJ
energy goal                                      4,011 nJ                     183,546 nJ,
                                                                              18,687 nJ
routed wire                        1.952 m       1.944 m       2.588 m        2.650 m
port-register skew (flat)          0.190 ns      0.162 ns
================================== ============= ============= ============== ==============

Power rises with the clock, and the energy of each workload stays within
0.4% of release 1.4's at both levels, well within the goals of 10% over.
The top's own logic takes 1.6% more energy than in release 1.4, for the
pipeline registers and the stronger port buffers. The flat run of the top's
workload through the four routed partitions (``make flat-power``) gives
134.20 mW over 809,177 ns, 108,593 nJ against release 1.4's 107,951 nJ
(111.40 mW over 969,037 ns), with each partition at 26.95 to 27.30 mW and
the top's own cells and SRAMs at 25.66 mW
(``runs/power/release_1_5_flat_power.txt``).

2.5 Spares
----------

The spare cells follow release 1.1's rules at both levels (``make
check-spares``): the partition holds 35 clusters (1.28% of its other cells'
area) and the top 38 (1.12%), every register lies within 140.8 um and
130.6 um of a cluster, and the nearest spare of each kind within 176.4 um
and 141.8 um.

2.6 Mutants
-----------

The partition's RTL is unchanged, so its draw is release 1.4's: 27 of 30
and 20 of 20 with the cadence bench, 26 of 30 and 19 of 20 by its own bench,
which binds at ``--release``. The top's mutants were drawn again on the
pipelined RTL: 28 of 30 and 17 of 20, the same figures as release 1.4's,
with no survivor in the changed code. The sign-off command does not take
``--release`` together with ``--only``, so the draws were run with ``--only
mutants``, and the whole ``--release`` runs count the main benches alone.

2.7 State
---------

The release run is ``make signoff`` on a clean clone of 9cb1988 beside the
locked files, with an empty home at eight threads. It gave SIGNOFF PASS at
``fsp_engine`` (31 checks) and ``esposende_fsp`` (33 checks, the lock, the
frozen checks against release 1.4, the goals, the six faults and the kit's
extra DRC rules included), and every own check passed, the partition's
utilization of 66.77% and the ``px_ready`` check included: ``signoff: PASS,
every step passed`` after 3,912 s of steps (*Run record: release 1.5*,
section 4). The hand-off GDS are 2f0abc3a... (``esposende_fsp``)
and c27be49c... (``fsp_engine``) by SHA-256, equal to the working
checkout's. ``signoff/pending`` is empty. ``signoff run --release`` on the
same clone passes at both levels (31 and 33 checks). Release 1.5 is signed
off at 5.555 ns. A first release run, of c8a4479,
failed only the top's record check, on release 1.4's own-logic power row
left in ``runs/signoff.csv``, which 9cb1988 removed.

2.8 Not run
-----------

* Metal fill and the kit's density rules, at either level.
* ``make flat-power`` runs outside ``make signoff``.
* The port-trace comparison leaves four bench runs uncompared, whose
  stimulus follows the design's own timing (``reset_main``, ``reset_both``,
  ``restart_window``, ``axi_stress``); both versions must still pass them.

2.9 Known weaknesses
--------------------

* The partition's setup slack is +0.020 ns at sign-off and the top's
  +0.034 ns: the grade has little margin at the slow corner.
* The port-trace list frees most of the top's ports as channels, since the
  pipelined AXI4 handshakes move every later transfer and the bench's
  memory follows them, so the comparison holds the order and content of the
  transfers rather than their cycles.
* The partition's SRAMs hang on the root net of its tree, whose load makes
  its registers' mean arrival 0.15 ns later than in release 1.4 (1.611 ns at
  the slow corner).
* The SRAM clock's reach and aim are settings of each level, checked by the
  clock-tree stage's report and by sign-off's slack, not by a check of
  their own.

3 Release 1.4
=============

Release 1.4 recovers area. Both levels are laid out again from release
1.3's RTL, unchanged, in an outline sized to the specification's 66%
utilization. The partition keeps its width and loses 49.14 um of height,
and the die shrinks with it by twice that. The ports and their order are
kept at both levels, and every target of release 1.3 is held, its power
included.

3.1 Commits
-----------

The commits of the release are listed below.

============================ =========== ===================================================
item                         commit      note
============================ =========== ===================================================
start and checks             b724ae2     ``make release-start`` rebuilds release 1.3;
                                         ``make check-top-pins``; the partition's LEF by
                                         edge and order; the die's aspect
outline                      06a4b18     the partition's channels, the die, the pin rule,
                                         the goals
partition cadence bench      269c4a3     extra bench; ``make credit-survivor-proof``
top clock tree               9e4e2a9     the top's tree built for skew alone
figures recorded             fddfc01     ``runs/signoff.csv`` on the final layouts
review fixes                 fe9d76c     west and east pins held to the band's places,
                                         aspect fault at 1.65
load-order check             1b62c71     the cadence bench asserts the survivor's
                                         premise; the release run is ``make signoff``
                                         from a clean clone of this commit
============================ =========== ===================================================

3.2 Outline
-----------

The outlines of both releases are listed below (*esposende-fsp
specification*, sections 8.4, 8.6 and 10).

====================================== ====================== ======================
figure                                 release 1.3            release 1.4
====================================== ====================== ======================
partition                              1,599.84 x 884.52 um   1,599.84 x 835.38 um
partition area                         1,415,090 um2          1,336,474 um2
partition core                         1,590.24 x 876.96 um   1,590.24 x 827.82 um
area open to standard cells            823,644 um2            745,500 um2
partition utilization                  59.92%                 66.20%
blend band and window channel          228.98 and 170.68 um   210.08 and 140.44 um
band density at the top                67.54%                 67.54%
die                                    3,245.28 x 2,143.26 um 3,245.28 x 2,044.98 um
die area                               6,955,480 um2          6,636,532 um2
aspect, width over height              1.51                   1.59
====================================== ====================== ======================

The area open to cells and the utilization are those of ``make
check-utilization``. The band keeps its 351.54 um, which the histogram's
SRAM stack sets, so its density is unchanged. The partition's pins keep
their places along its north edge, and the top's north pins keep theirs.
The top's 45 west and east pins move 49.14 um south with the band, as
listed in *esposende-fsp integration notes*, section 3.

3.3 Power, wire and slack
-------------------------

Sign-off's power at the typical corner in functional mode is listed below
by kind for both releases, on the same runs as in release 1.3.

================================== ============= ============= ============== ==============
kind (mW)                          partition 1.3 partition 1.4 top 1.3        top 1.4
================================== ============= ============= ============== ==============
registers                          15.13         15.16         8.64           8.71
clock-tree buffers and inverters   6.38          6.23          5.38           5.36
clock gates                        1.86          1.76          0.58           0.58
combinational logic                8.87          8.81          2.86           2.87
SRAMs                              5.80          5.81          3.59           3.59
partitions                                                     152.11         151.08
total                              38.03         37.77         173.16         172.20
own logic (total less macros)      32.23         31.95         17.47          17.53
goal                                             39.17                        178.36, 17.99
workload time (ns)                 96,540.345    96,540.345    968,977.31     968,977.31
workload energy (nJ)               3,671.1       3,646.2       167,792        166,860
================================== ============= ============= ============== ==============

The power breakdowns of release 1.4 are kept in ``runs/power/``.

Sign-off's worst slack and the routed wire of both releases are listed
below.

================== ============ ============ ============ ============ ============ ============
level              setup 1.3    setup 1.4    hold 1.3     hold 1.4     wire 1.3     wire 1.4
================== ============ ============ ============ ============ ============ ============
``fsp_engine``     +0.159 ns    +0.324 ns    +0.073 ns    +0.082 ns    2.005 m      1.952 m
``esposende_fsp``  +0.140 ns    +0.098 ns    +0.076 ns    +0.061 ns    2.593 m      2.588 m
================== ============ ============ ============ ============ ============ ============

The top's first layout on the new die read 18.25 mW of own logic against
the goal of 17.99 mW, all of it in a clock tree that ran a padded branch
along the north port strip. The top's tree is now built for skew alone,
and the histogram SRAMs take their clock one level further up the tree
(*Run record: release 1.4*). The flat run of the top's workload through the
four routed partitions (``make flat-power``) gives 111.40 mW against
112.32 mW in release 1.3, with each partition at 22.3 to 22.7 mW and the
top's own cells and SRAMs at 21.11 mW.

3.4 Spares
----------

The spare cells follow release 1.1's rules at both levels, and their lists
are in the hand-off. The figures of ``make check-spares`` are listed below.

================================== ================= =================
figure                             release 1.3       release 1.4
================================== ================= =================
spare clusters, partition and top  30 and 44         35 and 52
spare share of cell area           1.11% and 1.33%   1.28% and 1.56%
farthest register to a cluster     131.0 and 140.2   142.7 and 126.8
(um)
nearest spare of each kind (um)    142.8 and 143.8   171.7 and 135.9
================================== ================= =================

The shorter partition holds its registers closer together, and more
clusters were needed for every register to lie within 145 um of one at
placement. The partition's spares stay free until the clock tree stands,
and its legalization at 66% spread some clusters' members, so the farthest
spare of one kind (``sg13g2_a21oi_1``) lies 171.7 um from a register,
though every register lies within 142.7 um of a cluster's middle.

3.5 Partition benches and mutants
---------------------------------

The partition cadence bench (``fsp_engine_cadence_tb``) is sign-off's extra
bench of the partition, with three runs. It counts for mutants and
coverage in ``make signoff`` and not at ``--release``, and prints no
``FIGURE`` line. It catches two survivors of release 1.2, so the
partition's draw gives 27 of 30 and 20 of 20 with it, and 26 of 30 by the
partition bench alone. The two survivors of release 1.3 that the test plan
named for it change no port: the write-address credit with bit 5 out of
its empty test is proved equal to the RTL at its grant (``make
credit-survivor-proof``), and ``template_row == 15`` compared as 7 is
argued and shown by the run ``test=late_template`` (*esposende-fsp test
plan*, section 6.1). The top's ``bmode_base`` without reset stays a
survivor that no port can show. The top's draw gives 28 of 30 and 17 of
20, as in release 1.3. Coverage stays 99.2% and 98.5% at the partition and
99.6% and 99.4% at the top.

3.6 State
---------

``make signoff`` from a clean clone of commit 1b62c71, placed beside the
locked files, gave SIGNOFF PASS at both levels with the lock check passing,
the frozen checks keeping release 1.3's ports and pin order, the area,
power and rate goals met, and every own step passing, the partition's
utilization included (*Run record: release 1.4*). ``signoff run --release``
passes at both levels, and ``signoff/pending`` is empty. Release 1.4 is
signed off. The hand-off GDS have SHA-256
0432da155015b4aad0ebf936fb2ec844fc749256b353f84a40426d4e54bdb121
(``fsp_engine``) and
97f8b404c714c52e7297a0b4c5572a89d6299b1d84a0efa974c238e4da376596
(``esposende_fsp``). Releases 1.0 to 1.3 stay buildable from their commits,
and ``make release-start`` rebuilds release 1.3's layouts from commit
1cbfcf6 with the GDS of its hand-off.

3.7 Not run
-----------

Metal fill and the kit's density rules were not run at either level. The
flat power run is not part of ``make signoff`` and was run on the working
layouts, which equal the release run's by hash. The comparison of port
traces on the two partition mutants was made once, outside make.

3.8 Known weaknesses
--------------------

* The top's clock tree is built without regard to the data paths, so the
  tree gives no path skew on purpose. The histogram SRAMs' read paths rest
  on their clock being taken one level above the nearest leaf, and the
  top's setup slack is +0.098 ns against +0.140 ns in release 1.3.
* ``template_row == 15`` compared as 7 rests on an argument and on
  simulation, not on a proof.
* The partition's channels carry more nets per micron at their mouths than
  in release 1.3 (3.03 and 3.25 against 3.00 and 2.75), and its global
  route overflows 1,474 tracks against 869 before detailed routing clears
  them. No limit on overflow by region is set (design review W6).
* The histogram SRAMs' clock tap is chosen by a level count rather than a
  target arrival (design review W4).
* In the partition the farthest spare of one kind lies 171.7 um from a
  register, though every register lies within 142.7 um of a cluster's
  middle (design review W7).
* The partitions' clock pins are delayed to the first buffer count past the
  aim, so ``u_engine1``'s registers arrive 0.075 ns after the top's mean,
  and the tightest port, ``scan_in`` of ``u_engine0``, uses 4.889 of its
  5.0 ns (design review W9).
* The west and east pins moved 49.14 um, so a chip built for release 1.3's
  pins must be placed or routed again at the pixel stream and status edges
  (design review W1).
* The weaknesses of release 1.3 (section 4.8) stand.

4 Release 1.3
=============

Release 1.3 recovers power. Both levels are laid out anew from RTL that
carries release 1.2's function, interface revision 2 with ``ID``
0x4653_5002, at 150 MHz and release 1.2's rate, in release 1.2's outline
with its pins in their order. Every port and programmer-visible register
behaves as in release 1.2, cycle for cycle, on every bench run. Sign-off
power falls by 33% at the partition and 34% at the top.

4.1 Commits
-----------

The commits of the release are listed below.

============================ =========== ===================================================
item                         commit      note
============================ =========== ===================================================
release 1.2's function       be32c5c     ``rtl/`` takes the bounded weight and ``ID``; the
                                         six faults become patches on ``rtl/``
power analysis               f6b188b     ``make power-report``
port traces                  58b8413     ``make check-port-trace`` against release 1.2's RTL
flow for power               53773e4     ``buf_2`` clock leaves, hold margin by endpoint,
                                         removal of buffers that drive nothing
partition RTL                8140173     two-stage SAD lanes, gated port and SRAM registers
top RTL                      e394bf7     22 groups of held registers gated
port registers, assertions   c81d9f6     the top's AXI4 port registers stay on ``clk``
frozen pins                  cdd58da     the top's pins from a record of release 1.2
flat power                   86ff939     ``make flat-power``
release run                  da70f93     ``make signoff`` from a clean clone
============================ =========== ===================================================

4.2 Power
---------

Sign-off's power at the typical corner in functional mode is listed below
by kind for both releases. The partition is judged on its bench's
``test=interior`` run and the top on ``test=workload``, with each partition
counted at its own run's power.

================================== ============= ============= ============== ==============
kind (mW)                          partition 1.2 partition 1.3 top 1.2        top 1.3
================================== ============= ============= ============== ==============
registers                          24.38         15.13         17.55          8.64
clock tree and clock gates         10.82         8.23          8.70           5.97
combinational logic                12.31         8.87          3.27           2.86
SRAMs                              9.28          5.80          3.81           3.59
partitions                                                     227.21         152.11
total                              56.80         38.03         260.54         173.16
own logic (total less macros)      47.52         32.23         29.52          17.47
goal                                             48.28                        221.46, 25.09
workload time (ns)                 96,540.345    96,540.345    968,977.31     968,977.31
workload energy (nJ)               5,483.8       3,671.1       252,454        167,792
================================== ============= ============= ============== ==============

The units that changed most are listed below.

====================================== ======= =======
unit (mW)                              1.2     1.3
====================================== ======= =======
partition ``u_sad_array``              15.34   9.84
partition window, template SRAMs       7.29    5.57
partition power and persist SRAMs      3.15    1.29
partition clock-tree buffers           9.27    6.38
partition repair and hold buffers      4.66    1.96
top ``u_axi_master``                   5.35    2.27
top ``u_dispatcher``                   1.46    0.14
top ``u_pixel_in``                     1.46    0.74
top ``u_decimator``                    1.31    0.56
top ``u_histogram``                    1.72    1.05
top clock-tree buffers                 8.35    5.38
====================================== ======= =======

Sign-off counts each partition at its busy interior run. The top's own flat
run of ``test=workload`` through the four partitions' routed netlists and
parasitics (``make flat-power``, in OpenROAD as sign-off) gives 158.37 mW
for release 1.2, with each partition at 31.0 to 31.4 mW, and 112.32 mW for
release 1.3, with each partition at 22.6 to 23.0 mW and the top's own cells
and SRAMs at 21.06 mW (33.40 mW in release 1.2). The partitions draw less
in the workload than in their own run, because they wait on read data for
much of each block. The reports are kept in ``runs/power/``.

4.3 Changes and their gains
---------------------------

Each change is listed below with its gain, measured with sign-off's power on
a routed layout. The flow's changes were measured first, on release 1.2's
RTL, and the RTL's on top of them.

=== ============================================================ ================================
no  change                                                       measured
=== ============================================================ ================================
L2  hold margin 0.03 ns at registers, 0.1 ns at the inputs of    partition 56.80 to 56.61 mW
    SRAMs and partitions (hold buffers 1,623 to 965)
L1  clock-tree leaves on ``buf_2`` (clock-pin slew 99 ps)        partition 56.61 to 54.92 mW;
                                                                 top's own logic 29.52 to 27.83 mW
                                                                 with L1 and L2
P1  two-stage SAD lanes, 1,024 difference registers out,         partition 54.92 to 38.03 mW,
P2  read beat, SRAM data and addresses gated, frame constants    the five together
P3  and descriptor gated, lane and template enables, the
P4  minimum's bank read through a multiplexer
P5
T1  22 groups of held top registers gated (1,921 registers, 64    top's own logic 27.83 to 17.47 mW
    new RTL gates), the AXI4 port registers kept on ``clk``
=== ============================================================ ================================

Power recovery in repair after the tree and on global routes was tried on
the partition and left out, because the ECO buffered again what it had
sized down (57.28 mW). ``buf_1`` clock leaves gave 54.63 mW but 131-ps
clock slew and 0.58-ns skew, and were left out too. The RTL changes were
measured together, not one by one. Their estimates before the change are
in *esposende-fsp specification*, section 12.2.

4.4 State
---------

``make signoff`` from a clean clone of commit 174de10 gave SIGNOFF PASS at
both levels, with the frozen checks keeping release 1.2's outline, pins and
pin order, the power and rate goals met and every own step passing but the
partition's utilization, which ``signoff/pending`` lists (*Run record:
release 1.3*). ``signoff run --release`` passes at both levels. Release 1.3
is signed off at its power target. The hand-off GDS have SHA-256
25c93bdb9ff8c73ddd21a1359d36813416dbd81457c5cd670f20132689b661b3
(``fsp_engine``) and
56db96bda8c9faf64650fadf9286ca00014e4208fc212f1d3b1f0289748120f9
(``esposende_fsp``). Releases 1.0, 1.1 and 1.2 stay buildable
from their commits, and ``make release-start`` rebuilds release 1.2's
layouts from commit fa6f3ef with the GDS of its hand-off.

4.5 Slack against release 1.2
-----------------------------

Sign-off's worst slack of both releases is listed below.

================== ============== ============== ============== ==============
level              setup 1.2      setup 1.3      hold 1.2       hold 1.3
================== ============== ============== ============== ==============
``fsp_engine``     +0.099 ns      +0.159 ns      +0.114 ns      +0.073 ns
``esposende_fsp``  +0.126 ns      +0.140 ns      +0.106 ns      +0.076 ns
================== ============== ============== ============== ==============

4.6 Cells, utilization and spares
---------------------------------

The figures of the synthesis and layout are listed below.

================================== ================= =================
figure                             release 1.2       release 1.3
================================== ================= =================
partition cells after synthesis    25,759            25,217
partition registers                5,280             4,422
partition clock gates              460               586 (17 in RTL)
top cells after synthesis          17,574            16,879
top RTL clock gates                133 with 4 x 4    249 with 4 x 17
partition utilization              66.00%            59.92%
spare clusters, partition and top  33 and 49         30 and 44
spare share of cell area           1.10% and 1.45%   1.11% and 1.33%
farthest register to a cluster     135.7 and 130.1   131.0 and 140.2
(um)
================================== ================= =================

The partition's utilization misses the specification's 66% +- 1 point,
because the outline stays release 1.2's while the lanes lost 860 registers.
It is listed in ``signoff/pending``, and the design is not padded.

4.7 Not run
-----------

Metal fill and the kit's density rules were not run at either level. The
flat power run is not part of ``make signoff`` (it takes about 25 minutes)
and was run on the working layouts, which equal the release run's by hash.
The RTL changes' gains were not measured one by one.

4.8 Known weaknesses
--------------------

* The clock gates' test enable is ``scan_mode``, which holds every gate open
  in capture, so a stuck-at fault on a gate enable is not observed by scan
  (design review V5). Release 1.2's gates had the same test enable.
* The partition's frame constants load only while it holds no job, which
  rests on the interface rule that the ``cfg_`` inputs then hold still. The
  partition asserts the rule in simulation, and the top's dispatcher keeps
  it, but a chip that drove the partition otherwise would not be caught in
  silicon.
* The router's own power analysis reads the partition's registers about a
  third below OpenROAD's on the same inputs (49.7 against 56.8 mW on release
  1.2); the flat power run uses OpenROAD, as sign-off does.
* The APB-clock registers are not gated, because the clock-gate check
  compares every gate with ``clk`` only (about 0.2 mW).
* The workload-time goals are release 1.2's exact figures, 96,540.345 ns and
  968,977.31 ns, above the rounded figures of 96,540 and 968,977 ns, which
  the same cycles of the same benches cannot meet.

5 Release 1.2
=============

Release 1.2 is the first change of the function made in the metal layers
alone. It carries revision 2 of the interface (*esposende-fsp interface*,
section 10): the weight of a surge frame is bounded below at 0x2000, one
quarter, and ``ID`` reads 0x4653_5002. The partition is release 1.1's,
byte for byte. The top is release 1.1's routed layout with eleven of its
spare cells put to use and 24 nets routed again, with no cell added,
removed, moved or resized.

5.1 Commits
-----------

The commits that the release rests on are listed below.

============================ =========== ===================================================
item                         commit      note
============================ =========== ===================================================
base layouts                 a7c77dd     release 1.1; ``rtl/`` and the layout flow of both
                                         levels are unchanged since
change of the function       0a7ecaf     ``eco/release_1_2/rtl.patch``, applied to a copy of
                                         ``rtl/`` by ``make eco-rtl``; model, cases, bench
reference and proof          9442329     synthesis of the changed RTL, proof of the routed
                                         top against it
metal-only change            16b76d2     the stage of ``mk/release_1_2.mk`` and its scripts
                                         in ``eco/release_1_2/`` (first 713f282)
mask comparison              fc5e835     ``make check-masks``
release run                  d5c5156     ``make signoff`` from a clean clone
============================ =========== ===================================================

5.2 The change
--------------

The change is made by a stage of the flow on release 1.1's routed top,
which ``make route`` rebuilds from the committed files in its own folder
(``build/layout/esposende_fsp_base``). ``make check-base`` shows both
levels' GDS equal to release 1.1's, by the SHA-256 of release 1.1's run and
against the layouts that ``make release-start`` rebuilds from commit
a7c77dd. The stage finds the logic by query and stops unless it finds what
it expects: behind the D pin of each bit of ``u_statistics.weight`` the term
that carries the quotient bit and its select (``finish & surge``), and in
read data bit 0 the term of a net that is 1 for index 0 alone, which the
stage evaluates for all 1,024 indices. The spares of the cluster nearest to
each piece of logic are taken, and the stage's choice must equal the
committed records ``eco/release_1_2/spares_used.txt`` and
``eco/release_1_2/connections.txt``.

The spares used are listed below, with their places in the top.

==================== ================== ================ ====================================
instance             cell               place (um)       function
==================== ================== ================ ====================================
spare_18_nor2_1_0    ``sg13g2_nor2_1``  3128.16, 945.00  q14 or q15 clear
spare_18_mux2_1_0    ``sg13g2_mux2_1``  3129.60, 941.22  weight bit 13 input, q13 or (q14 or
                                                         q15 clear)
spare_18_o21ai_1_0   ``sg13g2_o21ai_1`` 3124.32, 956.34  not ((q14 or q15) and select)
spare_18_inv_2_0     ``sg13g2_inv_2``   3117.12, 945.00  (q14 or q15) and select
spare_18_a21oi_1_0   ``sg13g2_a21oi_1`` 3121.92, 952.56  not (select and quotient at least
                                                         0x2000)
spare_18_inv_4_0     ``sg13g2_inv_4``   3123.36, 945.00  select and quotient at least 0x2000,
                                                         to bits 0, 2, 10, 11 and 12
spare_18_buf_4_0     ``sg13g2_buf_4``   3120.48, 956.34  the same, to bits 3 to 9
spare_18_tiehigh_0   ``sg13g2_tiehi``   3126.72, 956.34  constant 1 of the mux
spare_10_mux2_1_0    ``sg13g2_mux2_1``  3156.96, 1152.90 read data bit 1, 1 for index 0
spare_10_tiehigh_0   ``sg13g2_tiehi``   3157.92, 1164.24 constant 1 of the mux
spare_10_tielow_2    ``sg13g2_tielo``   3155.52, 1160.46 read data bit 0 term of index 0, held
                                                         at 0
==================== ================== ================ ====================================

Bits 0 to 12 of the weight take the quotient only where it is 0x2000 or
more, and bit 13 is forced to 1 where the quotient is under 0x2000, so such
a quotient loads exactly 0x2000. Bits 14 and 15 are unchanged. The select
pins keep the two groups of release 1.1's buffers, so no net drives more
than eight pins. The B1 pin of ``_20035_``, which carried the index 0 term
into read data bit 0, moves to a tie-low net, and read data bit 1 goes
through the spare mux.

The 24 nets that the change touches are routed again in a session in which
every other net of the design is held as fixed metal, and their routes are
spliced into the patched design. Seven are new (``eco_*``), nine lose or
gain pins (the quotient bits 13 to 15, the select and its inverse, the two
select buffers' nets, the index 0 decode and read data bit 1's old net) and
eight are tie nets of the used spares. The stage then fails if any other
net, cell, pin or supply wire differs from the base. Each pin that changed
net is listed in ``eco/release_1_2/connections.txt``.

5.3 Masks
---------

The merged GDS of the top is compared with release 1.1's layer by layer
(``make check-masks``). The layers that differ are listed below, with the
area of their exclusive OR. Every layer below Metal1, and Metal1, TopVia1,
TopMetal1, TopVia2 and TopMetal2, is unchanged, so eight masks change.

=============== ========== ============== ======================
layer           GDS        XOR (um2)      windows of difference
=============== ========== ============== ======================
Via1            19/0       0.705          20
Metal2          10/0       77.032         45
Via2            29/0       2.852          79
Metal3          30/0       192.805        52
Via3            49/0       1.264          35
Metal4          50/0       101.482        16
Via4            66/0       0.072          2
Metal5          67/0       13.882         1
=============== ========== ============== ======================

The Metal1 mask is unchanged, because every new Metal1 shape of the change,
the landing of a new Via1 cut, lies within Metal1 that was already drawn.

5.4 Changes for integration
---------------------------

The top's GDS, routed netlist, parasitics and views change; its LEF keeps
release 1.1's outline, pins and pin order. The partition's files are release
1.1's. The hand-off's spare list of the top marks the eleven used spares and
their function (*esposende-fsp integration notes*, section 12). Software
tells the revisions apart by ``ID[7:0]`` (*esposende-fsp interface*,
section 7.2).

5.5 State
---------

Both levels give SIGNOFF PASS: the partition with 28 checks passed, the
top with 32, its frozen check passing against release 1.1's routed top,
its goals holding 0 cells added, removed, resized or moved, ``equiv``
against the changed RTL's synthesis and ``rtl`` against the changed RTL
passing, six planted faults of the bound and ``ID`` caught, and the kit's
extra DRC rules run (862 rules). ``signoff run --release`` passes at both
levels (29 and 33 checks). ``make signoff`` from a clean clone of commit
d5c5156 passed every step in 4,503 s, the base check, the mask comparison,
the proof of the routed top against the changed RTL, the spare check with
the record and the strict antenna deck on both GDS included (*Run record:
release 1.2*). The GDS of the partition is release 1.1's
(4aab273d72031be1364050c94ab225537de14ebb76deb739a92c797d1fc19cac) and the
top's merged GDS has SHA-256
9d65da000e23bb19550f9674e84cbbc021fa975ab8868acf62becde6bd53473b. Releases
1.0 and 1.1 stay buildable from their commits, as ``make release-start``
shows for release 1.1 in every such run.

5.6 Slack against release 1.1
-----------------------------

The slack of both releases is listed below, from the whole sign-off runs of
each. The new logic is not near critical.

================== ============== ============== ============== ==============
level              setup 1.1      setup 1.2      hold 1.1       hold 1.2
================== ============== ============== ============== ==============
``fsp_engine``     +0.099 ns      +0.099 ns      +0.114 ns      +0.114 ns
``esposende_fsp``  +0.126 ns      +0.126 ns      +0.106 ns      +0.106 ns
================== ============== ============== ============== ==============

The worst paths through the new logic, in the change's own timing of the
extracted top, are listed below (``build/layout/esposende_fsp/7_eco_timing.rpt``).

====== ======= ================================== ================================== =========
check  corner  from                               to                                 slack
====== ======= ================================== ================================== =========
setup  slow    ``u_statistics.state[0]``          ``u_statistics.weight[9]``         +1.735 ns
hold   fast    ``u_apb_regs.shadow_last[1]``      ``u_apb_regs.apb_prdata[1]``       +0.341 ns
====== ======= ================================== ================================== =========

The setup path runs through the spare a21oi, inv_4 and buf_4 of the bounded
select, and the hold path through the spare mux of read data bit 1.

5.7 Not run
-----------

Metal fill and the kit's density rules were not run at either level, as in
release 1.1.

5.8 Known weaknesses
--------------------

The items below stand, though no check fails on them.

* The partition has no ``[frozen]`` table in its sign-off, because sign-off
  stops on a start that equals the final layout. ``make check-base`` stands
  in for it (``signoff/pending``, ``fsp_engine_frozen``).
* Two spare mux cells are used, so the nearest free mux of a top register
  lies up to 222.9 um away, against 136.9 um in release 1.1; every register
  still lies within 130.1 um of a cluster.
* Port-register skew at the top stands at the project's own limit of
  0.300 ns at ``u_axi_master.b_in_resp[1]``, and the two top buffers
  ``rebuffer10`` and ``rebuffer224`` drive nothing. Both lie in the base
  layers and are items for the next full layout. The change adds a third
  such buffer, ``rebuffer6277``, whose seven select loads now hang on the
  spare ``buf_4``. Its input could have been moved to the bounded select
  instead, which would have spared the ``buf_4`` and seven pin moves.
* A comparison of the bound moved by one (``<=`` in place of ``<``) gives
  the same weights and cannot be caught (*esposende-fsp test plan*,
  section 2.7).

6 Release 1.1
=============

Release 1.1 is a tape-out base for later changes in the metal layers alone.
It adds spare cells to both levels, lays both out again within release
1.0's outline and pins, and runs every deck of the kit at both levels. The
RTL is that of release 1.0, frozen at da1f9a3.

6.1 Commits
-----------

The commits that the release rests on are listed below.

============================ =========== ===================================================
item                         commit      note
============================ =========== ===================================================
RTL freeze                   da1f9a3     unchanged since release 1.0
outline and pins             124eac0     unchanged since release 1.0, held by sign-off's
                                         frozen check against release 1.0's layouts
layout flow of the figures   81bccbd     last commit that changes a layout stage's script or
                                         settings; 84008a1 corrects a comment in one
release run                  72695fc     ``make signoff`` from a clean clone (second run)
============================ =========== ===================================================

A first ``make signoff`` of release 1.1, from a clean clone of commit
f03fe19, ended open on the spare check at the top (*Run record: release
1.1*). The layouts were then made again with the changes of section 6.3's
last four items (*Run record: release 1.1, second run*).

6.2 Changes for integration
---------------------------

The LEF abstracts of both levels keep release 1.0's outline, pins and pin
order, which sign-off's frozen check compares with release 1.0's routed
layouts, rebuilt from its commit by ``make release-start``. The GDS, the
synthesized and routed netlists, the parasitics, the Liberty views and the
constraints written for each corner change, because both levels were placed
and routed again around the spare cells. Each level's spare list is a new
view of the hand-off (*esposende-fsp integration notes*, section 12).

6.3 Contents
------------

The changes from release 1.0 are listed below.

* Spare cells at both levels (*esposende-fsp specification*, section 8.7):
  33 clusters in the partition (1.10% of its other standard cells) and 49 at
  the top (1.45%), held to their rules by ``make check-spares``. Every
  register lies within 150 um of a cluster, the farthest at 135.7 um in the
  partition and 130.1 um at the top.
* The kit's extra DRC rules in the top's sign-off.
* The kit's antenna deck in a strict form on both levels' GDS, the top's
  with its partitions merged, as a step of ``make signoff``
  (``make antenna-strict``).
* A proof from reset that the write-back queue's indices stay in range, on
  which the partition's equivalence rests (``make index-proof``), in CI and
  in ``make signoff``.
* A check that every clock gate of both levels closes in idle functional
  cycles (``make check-clock-gates``), in CI and in ``make signoff``.
* The ECO rounds keep 0.11 ns of setup in hand at the top and 0.05 ns in
  the partition, and every small buffer on a chain that a partition output
  drives at the top is made a strong one, so that flat timing meets every
  port budget.
* The ECO rounds and the routed timing stage read the constraints again on
  the extracted wires, so that the port budgets count from the mean
  register arrival that sign-off takes.
* The spare reach is measured again once the clock tree stands, and
  clusters are added where it is missed; the top's spares are held in place
  from their first legal placement on, every spare of both levels from the
  tree on. The spare check traces each spare flip-flop's clock to the
  ``clk`` port.
* The top's main reset synchronizer is held at the middle of the
  partitions' ``rst_n`` pins, its output is split into a branch for those
  pins and one for the top's own reset pins, and the small buffers on the
  top's chains into partition inputs are made strong ones.
* Flat timing sorts the drivers without parasitics and fails on any that
  drives a load.

6.4 State
---------

Both levels give SIGNOFF PASS with the frozen check passing against release
1.0's routed layouts, the top's sign-off running the kit's extra DRC rules
(862 rules at both levels), and ``signoff run --release`` passes at both
levels. ``make signoff`` from a clean clone of commit 72695fc passed every
step: flat timing and skew in both modes at both corners, utilization, the
scan shift of every chain, the four-state reset simulation, the read-beat
bound, the proofs of both routed netlists with the spares in them, the
index proof, the clock-gate check, the spare check, the strict antenna deck
on both levels' GDS, the hand-off and its timing check (*Run record:
release 1.1, second run*). Release 1.0 stays buildable from its commit, as
``make release-start`` shows in every such run.

6.5 Slack against release 1.0
-----------------------------

The spares were to cost no setup margin. The slack of both releases is
listed below, from the whole sign-off runs of each.

================== ============== ============== ============== ==============
level              setup 1.0      setup 1.1      hold 1.0       hold 1.1
================== ============== ============== ============== ==============
``fsp_engine``     +0.053 ns      +0.099 ns      +0.108 ns      +0.114 ns
``esposende_fsp``  +0.065 ns      +0.126 ns      +0.097 ns      +0.106 ns
================== ============== ============== ============== ==============

In the first run the partition's setup slack had fallen to +0.013 ns, on
``scan_in[2]`` to a shadow-row register's scan data pin in functional mode:
the flow's port delays counted from the mean register arrival taken before
extraction, which read that path 0.034 ns better than sign-off. With the
constraints read again on the extracted wires, the ECO rounds repaired it,
and the flow's routed slack (+0.094 ns) and sign-off's (+0.099 ns) now lie
within 5 ps.

6.6 Not run
-----------

Metal fill and the kit's density rules were not run at either level, and
are left to chip integration (*esposende-fsp integration notes*,
section 13).

6.7 Known weaknesses
--------------------

The items below stand, though no check fails on them.

* Port-register skew at the top reaches the project's own limit of 0.300 ns
  at ``u_axi_master.b_in_resp[1]`` at the slow corner (``make flat-skew``);
  sign-off's clocks check reads 0.293 ns against its 0.5 ns.
* The spare reach is placed at 145 um and judged at 150 um, while registers
  still moved up to 16 um after the tree in one layout of the top, so the
  margin rests on the routed check rather than on the placement rule.
* A spare flip-flop put to use is not scanned until a change stitches it
  into a chain (*esposende-fsp integration notes*, section 12).
* Nine mutants survive sign-off's draw, each explained in *esposende-fsp
  test plan*, section 6.1. The clock-gate check covers the one with the
  minimum stage's test enable inverted.
* The handed-off constraints keep each port's worst slack exact, but a port
  delay carries the clock path that its worst path shares with the
  reference register, so delays can differ slightly within a bus.

7 Release 1.0
=============

Release 1.0 hands esposende-fsp to chip integration as a hardened block:
the top level ``esposende_fsp`` with four instances of the partition
``fsp_engine``, in IHP SG13G2 at 150 MHz, on a die of 3,245.28 um by
2,143.26 um (6.955 mm2, 1.51:1).

7.1 Commits
-----------

The commits that the release rests on are listed below.

============================ =========== ===================================================
item                         commit      note
============================ =========== ===================================================
RTL freeze                   da1f9a3     last commit that changes ``rtl/``
outline                      124eac0     redrawn partition of the specification, section 8.4
layout flow of the figures   d54321f     last commit that changes a layout stage's script or
                                         settings
release run                  ea8be62     ``make signoff`` from a clean clone
============================ =========== ===================================================

7.2 Contents
------------

A checkout holds the RTL and its testbenches, the reference and protocol
models, the constraints by mode, the synthesis script, the layout stages
from floorplan to the ECO rounds and GDS, the sign-off configuration of both
levels, the documents and the run records. ``make handoff`` builds from it,
into ``build/handoff/``, every view that *esposende-fsp integration notes*,
section 2, lists: the GDS of both levels, the LEF abstracts, Liberty and
SPEF at the slow, typical and fast corners, the synthesized and routed
netlists, the constraints of both modes at each corner in plain numbers, the
partition budgets, the integration notes and a SHA-256 manifest.

7.3 State
---------

Both levels give SIGNOFF PASS, the top's outline goal of 7 mm2 included, and
every check of the project's own passes: flat timing and skew at port
registers in both modes at both corners, utilization, the scan shift
simulation of every chain, the four-state reset simulation, the 5-cycle
read-beat bound, the proofs of both routed netlists against the RTL, the
hand-off and its timing check. ``signoff/pending`` is empty. ``make
signoff`` from a clean clone of commit ea8be62 passed every step in 2,074 s,
and the figures of the README come from it (*Run record: release
sign-off*).

7.4 Not run
-----------

The items below were not run for the release and are left to chip
integration (*esposende-fsp integration notes*, section 12).

* Metal fill and the kit's density rules, at either level.
* The kit's extra DRC rules at the top, whose sign-off runs the deck
  without them. The partition's sign-off runs them.
* The stricter antenna deck of the kit's flow notes on the top's GDS.

7.5 Known weaknesses
--------------------

The items below stand, though no check fails on them.

* Setup slack is thin at both levels: +0.053 ns in the partition and
  +0.065 ns at the top in sign-off, and +0.011 ns on a SAD lane in flat
  timing.
* The partition's proof lets an unknown value of the RTL take any value
  (``golden_x: dont_care``). The only such value that the netlist does not
  match otherwise is the read of the write-back queue at index 3, which its
  index, reset to 0 and wrapped at 2, never reaches; that is argued from the
  RTL, not proved.
* Nine mutants survive sign-off's draw, each explained in
  *esposende-fsp test plan*, section 6.1.
* The handed-off constraints keep each port's worst slack exact, but a port
  delay carries the clock path that its worst path shares with the
  reference register, so delays can differ slightly within a bus.
