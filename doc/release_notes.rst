.. ===========================================================================
.. release_notes.rst : contents and state of each release
.. ===========================================================================

===============================
esposende-fsp release notes
===============================

1 Release 1.0
=============

Release 1.0 hands esposende-fsp to chip integration as a hardened block:
the top level ``esposende_fsp`` with four instances of the partition
``fsp_engine``, in IHP SG13G2 at 150 MHz, on a die of 3,245.28 um by
2,143.26 um (6.955 mm2, 1.51:1).

1.1 Commits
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

1.2 Contents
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

1.3 State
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

1.4 Not run
-----------

The items below were not run for the release and are left to chip
integration (*esposende-fsp integration notes*, section 12).

* Metal fill and the kit's density rules, at either level.
* The kit's extra DRC rules at the top, whose sign-off runs the deck
  without them. The partition's sign-off runs them.
* The stricter antenna deck of the kit's flow notes on the top's GDS.

1.5 Known weaknesses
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
