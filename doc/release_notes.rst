.. ===========================================================================
.. release_notes.rst : contents and state of each release
.. ===========================================================================

===============================
esposende-fsp release notes
===============================

1 Release 1.1
=============

Release 1.1 is a tape-out base for later changes in the metal layers alone.
It adds spare cells to both levels, lays both out again within release
1.0's outline and pins, and runs every deck of the kit at both levels. The
RTL is that of release 1.0, frozen at da1f9a3.

1.1 Commits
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
1.1*). The layouts were then made again with the changes of section 1.3's
last four items (*Run record: release 1.1, second run*).

1.2 Changes for integration
---------------------------

The LEF abstracts of both levels keep release 1.0's outline, pins and pin
order, which sign-off's frozen check compares with release 1.0's routed
layouts, rebuilt from its commit by ``make release-start``. The GDS, the
synthesized and routed netlists, the parasitics, the Liberty views and the
constraints written for each corner change, because both levels were placed
and routed again around the spare cells. Each level's spare list is a new
view of the hand-off (*esposende-fsp integration notes*, section 12).

1.3 Contents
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

1.4 State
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

1.5 Slack against release 1.0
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

1.6 Not run
-----------

Metal fill and the kit's density rules were not run at either level, and
are left to chip integration (*esposende-fsp integration notes*,
section 13).

1.7 Known weaknesses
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

2 Release 1.0
=============

Release 1.0 hands esposende-fsp to chip integration as a hardened block:
the top level ``esposende_fsp`` with four instances of the partition
``fsp_engine``, in IHP SG13G2 at 150 MHz, on a die of 3,245.28 um by
2,143.26 um (6.955 mm2, 1.51:1).

2.1 Commits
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

2.2 Contents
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

2.3 State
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

2.4 Not run
-----------

The items below were not run for the release and are left to chip
integration (*esposende-fsp integration notes*, section 12).

* Metal fill and the kit's density rules, at either level.
* The kit's extra DRC rules at the top, whose sign-off runs the deck
  without them. The partition's sign-off runs them.
* The stricter antenna deck of the kit's flow notes on the top's GDS.

2.5 Known weaknesses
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
