# esposende-fsp

esposende-fsp is the flash-artifact suppressor and motion-compensated
persistence stage of a power Doppler ultrasound ASIC, in IHP SG13G2 at
150 MHz. It stores B-mode and log-power frames from the Doppler estimator in
an external frame store over a 64-bit AXI4 master, scales down the power of
flash frames from a 95th-percentile history, and writes back a persisted power
map that follows the tissue's motion. The top level `esposende_fsp` holds the
input, statistics, dispatch and AXI4 units and four instances of the hardened
partition `fsp_engine`, which search, warp and blend 32x32-pixel blocks.

![Routed top level](runs/esposende_fsp_routed.png)

## Release 1.2

This is release 1.2 of the block, the first change of the function made in
the metal layers alone. It carries revision 2 of the interface: a surge
frame's weight is bounded below at one quarter (0x2000), and `ID` reads
0x4653_5002. `rtl/` and the layout flow stay as release 1.1 froze them, so
`make` rebuilds release 1.1's layouts, and `make check-base` shows both
levels' GDS equal to release 1.1's byte for byte. The change is a patch in
`eco/release_1_2/` that `make eco-rtl` applies to a copy of the RTL, and a
stage of the flow (`mk/release_1_2.mk`) that finds the logic and the nearest
free spare cells by query on release 1.1's routed top, reconnects eleven
spares and routes the 24 touched nets again with every other wire held. No
cell is added, removed, moved or resized, and only Metal2 to Metal5 and
Via1 to Via4 differ from release 1.1's masks. The partition is release
1.1's. `make signoff` from a clean clone of commit d5c5156 gave SIGNOFF
PASS at both levels and passed every step; the run's figures are those
below. The release, the spares it uses, the nets and masks it changes and
its open items are described in `doc/release_notes.rst`.

One item stays open in `signoff/pending`, as a fault of the sign-off
command: it stops the partition's frozen check, started from release 1.1's
partition, with "frozen.start is the final layout itself", because release
1.2 keeps that partition byte for byte. `make check-base` stands in for it.

The targets of the requirements and the figures measured are listed below.
Sign-off and own-check figures come from `make signoff` of the release
(`runs/2026-12-25_release_1_2.rst`), and synthesis and bench figures from
release 1.2's RTL.

| target | requirement | measured | state |
|---|---|---|---|
| main clock, routed, slow corner | 6.666 ns with 5% OCV, 200 ps setup uncertainty | sign-off setup slack +0.099 ns (partition, as in release 1.1), +0.126 ns (top, as in release 1.1); the worst path through the new logic +1.735 ns | met |
| hold, routed, all corners | 50 ps hold uncertainty, both modes | sign-off hold slack +0.114 ns (partition), +0.106 ns (top), both as in release 1.1; the worst path through the new logic +0.341 ns | met |
| flat timing across both levels | both modes, both corners, every partition port budget | no violation; worst clk setup +0.094 ns, hold +0.110 ns; tightest budget `scan_in` at 4.788 of 5.0 ns (`make flat-timing`) | met |
| clock pin slew | 150 ps at the typical corner (sign-off) | within the limit at both levels (sign-off `clocks`) | met |
| skew at port registers | 2% of the period or 300 ps | worst 0.300 ns, at the limit, on the top's `b_in_resp[1]` (`make flat-skew`); sign-off's clocks check reads 0.293 ns against its 0.5 ns | met |
| sustained rate | 0.8 px/cycle (`bench_px_per_kcycle` at least 800) | 894 on the top bench's workload (sign-off `goals`) | met |
| read beat to engine SRAM write | 5 cycles | 3 edges after the transfer edge (`make check-latency`, worst of 44,064 beats) | met |
| partition utilization | 66% | 66.00% of the area open to cells (70.61% placed, 75.93% routed with repair, tree and spares) (`make check-utilization`) | met |
| change in metal alone | cells, fill, pins and outline of release 1.1's top kept, only metal and via masks changed | sign-off `frozen` against release 1.1's routed top: 0 cells added, removed, resized or moved, 24 nets rerouted, no other wire changed; Metal2 to Metal5 and Via1 to Via4 differ, no layer below Metal1 (`make check-masks`); partition GDS and the top's base GDS equal to release 1.1's (`make check-base`) | met |
| outline | at most 7 mm2, about 3:2 | 3,245.28 x 2,143.26 um, 6.955 mm2, 1.51:1 (sign-off `goals`) | met |
| channels between partitions | at most 40 um | 39.84 um (`make check-floorplan`) | met |
| edges | AXI4 and APB north, pixels west, status east | as required (`make check-floorplan`) | met |
| spare cells | about 1% of each level's cell area, every register within about 150 um of a cluster | partition 33 clusters, 1.10%, farthest 135.7 um; top 49 clusters, 1.45%, farthest 130.1 um, 11 spares used by release 1.2 as its record lists (`make check-spares`) | met |
| cells | about 129,000 | 120,570 after synthesis as laid out (17,534 top + 4 x 25,759), and 2,715 spare and tie cells (4 x 495 + 735), 11 of them used by release 1.2; release 1.2's RTL synthesizes to 17,574 top cells, the reference of its sign-off | near the plan |
| static IR drop | 3% per rail (2% partition, 1% top) | 0.134% partition, 0.170% top, worst rail of each (sign-off `ir`) | met |
| routing, DRC, LVS | no violation, every deck at both levels | 0 router rule and 0 antenna violations; sign-off `drc` (862 rules at both levels, the kit's extra rules included), `lvs` and `antenna` pass | met |
| strict antenna deck | no ratio over the kit's limit | no marker on the partition's GDS nor on the top's with its partitions merged (`make antenna-strict`) | met |
| scan | full scan, chains shift | 4 partition and 5 top chains shift end to end (`make check-scan-shift`); spare flip-flops stay out of the chains | met |
| clock gating | every gate closes when idle | all 4 partition and 133 top gates closed in idle functional cycles, no edge passed (`make check-clock-gates`) | met |
| equivalence | routed netlist equal to RTL | both levels proved, the top against release 1.2's RTL (`make equiv-routed`); sign-off `equiv` against the changed RTL's synthesis and `rtl` pass; the write-back index, on which the partition's proof rests, proved in range (`make index-proof`) | met |
| coverage | 90% of lines and branches | 99.6% and 99.4% (top), 99.2% and 98.4% (partition) | met |
| mutants | 85% of all, 70% of control | 29 of 30 and 17 of 20 (top), 26 of 30 and 19 of 20 (partition); six faults of the bound and `ID` caught (sign-off `faults`) | met |
| power | none set | 56.80 mW a partition, 260.5 mW in all on the workload (sign-off `power`) | recorded |
| sign-off | SIGNOFF PASS at both levels and the project's checks passing | SIGNOFF PASS at both levels, the top with the frozen check against release 1.1 and the kit's extra DRC rules; `signoff run --release` passes at both levels; every own check passes (`make signoff`); the partition's frozen check stands open as a fault of the command, `make check-base` in its place | signed off, one tool item open |

No metal fill is drawn at either level, and the kit's density rules were
not run; both are left to chip integration (`doc/integration.rst`,
section 13).

## Use

The tools are listed, with their versions and the step each runs, in
`tools/README.rst`. The sign-off command `signoff` must be installed; it is
the project's sign-off and judges each level from `signoff/`.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, mutant and coverage checks at both levels, the clock-gate check, the flow at full size through detailed routing of both levels, the floorplan and spare checks, early sign-off, a fail on any router or antenna violation, negative routed slack that `signoff/pending` does not list or failing spare check, the proof of the routed netlists against the RTL and the index proof |
| `make signoff` | rebuilds every level to GDS, runs the whole sign-off of the partition and then the top, and every project check below; outside CI |
| `make handoff` | builds the hand-off views of both levels into `build/handoff/` with a SHA-256 manifest: GDS, LEF, Liberty and SPEF at each corner, synthesized and routed netlists, constraints in plain numbers for each mode and corner, budgets and integration notes |
| `make check-handoff-timing` | times both levels flat from the hand-off files alone and compares every worst slack with flat timing, within 10 ps |
| `make route gds` | synthesis, placement, clock tree, routing and GDS of both levels |
| `make check-spares` | the spare clusters of both routed levels against their rules, and their lists |
| `make antenna-strict` | the kit's antenna deck in a strict form on both levels' GDS |
| `make check-masks` | the merged top GDS of a metal-only change against its base's, layer by layer, failing where a layer outside the metal and via stack differs |
| `make check-masks-fails` | the mask comparison on a copy of the top with one logic cell moved, which must fail, and with one Metal2 wire moved, which must pass |
| `make index-proof` | proof that the write-back queue's indices stay in range, on which the partition's equivalence rests |
| `make check-clock-gates` | every clock gate of both levels seen closing in idle functional cycles |
| `make release-start` | release 1.1's routed layouts, rebuilt from its commit, for the frozen check |
| `make check-base` | both levels' GDS of release 1.1, as this checkout builds them, against release 1.1's hashes and rebuilt layouts |
| `make eco-rtl`, `make eco-record` | release 1.2's RTL copy with its patch, and the records of spares and pins that the metal-only change must find |
| `make check-eco-fails` | the change's stage on a base with a rewired weight term, and its comparison on a DEF with one other net moved, both of which must fail |
| `make flat-timing flat-skew` | flat timing across both levels in both modes at both corners, with port budgets and port-register skew |
| `make check-scan-shift` | shift simulation through every chain of the routed design |
| `make sim-4state` | four-state reset simulation: no control output unknown after reset |
| `make check-utilization`, `make check-floorplan` | utilization of the partition, and the placed design against the floorplan and scan targets |
| `make check-latency` | the 5-cycle read-beat bound |
| `make bench`, `make model` | the top bench in the simulator, and the protocol models (outside CI) |

`.ci/run` installs what it needs and calls `make test`.

## Documents

The design is described in `doc/`: the specification, the interface (ports,
registers and bit-exact behaviour), the partition budgets, the protocol model,
the design review, the test plan, the integration notes and the release
notes. Runs that decided something are recorded in `runs/`.
