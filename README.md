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

## Release 1.4

This is release 1.4 of the block, an area recovery. Both levels are laid
out again from release 1.3's RTL, unchanged, in a smaller outline: the
partition is 1,599.84 x 835.38 um (1.415 to 1.336 mm2) at 66.20%
utilization, and the die 3,245.28 x 2,044.98 um (6.955 to 6.637 mm2) at
1.59:1. The ports and their order are kept at both levels, the partition's
pins keep their places along its north edge and the top's north pins their
places along the die's edge, while the west and east pins move 49.14 um
south with the band. Every target of release 1.3 is held, its power
included. `make signoff` from a clean clone of commit 1b62c71 gave
SIGNOFF PASS at both levels with the lock check passing, the area, power
and rate goals met and every own check passing, and `signoff run
--release` passes at both levels. `signoff/pending` is empty, and release
1.4 is signed off. The release is described in `doc/release_notes.rst`.

The targets of the requirements and the figures measured are listed below.
Sign-off and own-check figures come from `make signoff` of the release
(`runs/2026-12-25_release_1_4.rst`).

| target | requirement | measured | state |
|---|---|---|---|
| partition utilization | 66% +- 1 point | 66.20% of the area open to cells (`make check-utilization`); 59.92% in release 1.3 | met |
| partition area | sign-off `die_area_um2` at most 1,355,000 | 1,336,474 um2, 1,599.84 x 835.38 um (sign-off `goals`) | met |
| outline | at most 7 mm2 and `die_area_um2` at most 6,715,000, width over height 1.40 to 1.60 | 3,245.28 x 2,044.98 um, 6.637 mm2, 1.59:1 (sign-off `goals`, `make check-floorplan`) | met |
| power, partition | sign-off `power_mw` at most 39.17 mW on `test=interior` (release 1.3 plus 3%) | 37.77 mW, against 38.03 mW in release 1.3 (sign-off `goals`) | met |
| power, top | `power_mw` at most 178.36 mW and own logic at most 17.99 mW on `test=workload` | 172.20 mW against 173.16 mW, own logic 17.53 mW against 17.47 mW; flat run of the workload through the four routed partitions 111.40 mW against 112.32 mW (`make flat-power`) | met |
| rate at release 1.2's | `workload_ns` at most 96,540.345 and 968,977.31 ns, partition `bench_cycles` at most 4,591, `bench_px_per_kcycle` at least 885 | 96,540.345 ns and 968,977.31 ns, 4,591 cycles, 894 (sign-off `goals`) | met |
| function of release 1.2 | every port and programmer-visible register as in release 1.2 | every port at every clock edge of all 24 bench runs equal to release 1.2's RTL (`make check-port-trace`); the RTL is release 1.3's, unchanged | met |
| main clock, routed, slow corner | 6.666 ns with 5% OCV, 200 ps setup uncertainty | sign-off setup slack +0.324 ns (partition), +0.098 ns (top) | met |
| hold, routed, all corners | 50 ps hold uncertainty, both modes | sign-off hold slack +0.082 ns (partition), +0.061 ns (top) | met |
| flat timing across both levels | both modes, both corners, every partition port budget | no violation; clk setup +0.123 ns, hold +0.094 ns (`make flat-timing`) | met |
| clock pin slew | 150 ps at the typical corner (sign-off) | within the limit at both levels (sign-off `clocks`) | met |
| skew at port registers | the project's 0.270 ns in both modes | worst 0.190 ns, on the top's `u_frame_writer.active_bmode` (`make flat-skew`) | met |
| read beat to engine SRAM write | 5 cycles | 3 edges after the transfer edge (`make check-latency`, worst of 44,064 beats) | met |
| ports and pins | release 1.3's ports and pin order at both levels; the partition's pins and the top's north pins at their places | sign-off `frozen` (ports, pin order) against release 1.3's routed layouts rebuilt from its commit (`make release-start`, GDS hashes equal to release 1.3's); the partition's LEF against release 1.3's by edge, order, place and shape (`make check-lef-frozen`); the top's pins against the record of release 1.3's (`make check-top-pins`) | met |
| spare cells | about 1% of each level's cell area, every register within about 150 um of a cluster | partition 35 clusters, 1.28%, farthest 142.7 um; top 52 clusters, 1.56%, farthest 126.8 um (`make check-spares`) | met |
| no cell that drives nothing | every placed logic cell drives a load | none at either level (`make check-unloaded`) | met |
| cells | about 129,000 | 117,747 after synthesis (16,879 top + 4 x 25,217) | near the plan |
| static IR drop | 3% per rail (2% partition, 1% top) | 0.077% (VDD) and 0.135% (VSS) in the partition, 0.130% and 0.127% at the top (sign-off `ir`) | met |
| routing, DRC, LVS | no violation, every deck at both levels | 0 router rule and 0 antenna violations; sign-off `drc` (the kit's extra rules included), `lvs` and `antenna` pass | met |
| strict antenna deck | no ratio over the kit's limit | no marker on either GDS (`make antenna-strict`) | met |
| scan | full scan, chains shift | 4 partition and 5 top chains shift end to end (`make check-scan-shift`) | met |
| clock gating | every gate closes when idle | all 17 partition and 249 top RTL gates closed in idle functional cycles, no edge passed (`make check-clock-gates`) | met |
| equivalence | routed netlist equal to RTL | both levels proved (`make equiv-routed`); sign-off `equiv` and `rtl` pass; the write-back index proved in range (`make index-proof`); the surviving credit mutant proved equal to the RTL (`make credit-survivor-proof`) | met |
| coverage | 90% of lines and branches | 99.6% of lines and 99.4% of branches (top), 99.2% and 98.5% (partition, with the cadence bench) | met |
| mutants | 85% of all, 70% of control | 28 of 30 and 17 of 20 (top), 27 of 30 and 20 of 20 (partition, with the cadence bench; 26 of 30 by its own bench alone, which binds at `--release`); six faults of the bound and `ID` caught (sign-off `faults`) | met |
| sign-off | SIGNOFF PASS at both levels and the project's checks passing | SIGNOFF PASS at both levels with the lock check, the frozen checks against release 1.3's routed layouts and the kit's extra DRC rules; `signoff run --release` passes at both levels; every own check passes (`make signoff`) | signed off |

No metal fill is drawn at either level, and the kit's density rules were
not run; both are left to chip integration (`doc/integration.rst`,
section 13).

## Use

The tools are listed, with their versions and the step each runs, in
`tools/README.rst`. The sign-off command `signoff` must be installed; it is
the project's sign-off and judges each level from `signoff/`.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, mutant and coverage checks at both levels, the clock-gate check, the port-trace comparison with release 1.2's RTL, the flow at full size through detailed routing of both levels, the floorplan and spare checks, early sign-off, a fail on any router or antenna violation, negative routed slack that `signoff/pending` does not list or failing spare check, a cell that drives nothing, the proof of the routed netlists against the RTL, the index proof and the proof of the surviving credit mutant |
| `make signoff` | rebuilds every level to GDS, runs the whole sign-off of the partition and then the top, and every project check below; outside CI |
| `make handoff` | builds the hand-off views of both levels into `build/handoff/` with a SHA-256 manifest: GDS, LEF, Liberty and SPEF at each corner, synthesized and routed netlists, constraints in plain numbers for each mode and corner, budgets and integration notes |
| `make check-handoff-timing` | times both levels flat from the hand-off files alone and compares every worst slack with flat timing, within 10 ps |
| `make route gds` | synthesis, placement, clock tree, routing and GDS of both levels |
| `make check-spares` | the spare clusters of both routed levels against their rules, and their lists |
| `make antenna-strict` | the kit's antenna deck in a strict form on both levels' GDS |
| `make index-proof` | proof that the write-back queue's indices stay in range, on which the partition's equivalence rests |
| `make credit-survivor-proof` | proof that the surviving mutant of the write-address credit gives the RTL's grant in every cycle |
| `make check-clock-gates` | every clock gate of both levels seen closing in idle functional cycles |
| `make release-start` | release 1.3's routed layouts, rebuilt from its commit and held to its GDS hashes, for the frozen checks |
| `make check-lef-frozen` | the partition's LEF against release 1.3's: every pin's edge and order, and its place and shape on edges of unchanged length |
| `make check-top-pins` | the routed top's pins against the record of release 1.3's: every pin's edge, order and layer, and each north pin's place and shape |
| `make pin-record` | the record of the top's pins, written again from release 1.3's rebuilt top |
| `make check-port-trace` | every port at every clock edge of every bench run against release 1.2's RTL |
| `make check-unloaded` | no placed logic cell, spares and ties aside, whose outputs drive nothing |
| `make power-report` | each level's sign-off power broken down by unit and kind, register groups, clock tree and SRAMs |
| `make flat-power` | the top's workload simulated flat through the four routed partitions, and its power in OpenROAD (outside `make signoff`) |
| `make flat-timing flat-skew` | flat timing across both levels in both modes at both corners, with port budgets and port-register skew |
| `make check-scan-shift` | shift simulation through every chain of the routed design |
| `make sim-4state` | four-state reset simulation: no control output unknown after reset |
| `make check-utilization`, `make check-floorplan` | utilization of the partition, and the placed design against the floorplan and scan targets and the die's aspect |
| `make check-latency` | the 5-cycle read-beat bound |
| `make bench`, `make model` | the top bench in the simulator, and the protocol models (outside CI) |

`.ci/run` installs what it needs and calls `make test`.

## Documents

The design is described in `doc/`: the specification, the interface (ports,
registers and bit-exact behaviour), the partition budgets, the protocol model,
the design review, the test plan, the integration notes and the release
notes. Runs that decided something are recorded in `runs/`.
