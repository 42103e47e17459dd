# esposende-fsp

esposende-fsp is the flash-artifact suppressor and motion-compensated
persistence stage of a power Doppler ultrasound ASIC, in IHP SG13G2. This is
its 180 MHz grade: the main clock runs at 5.555 ns at the slow corner, for
240 frames/s with the 14% margin that the requirements' 150 MHz gives 200
frames/s. It stores B-mode and log-power frames from the Doppler estimator in
an external frame store over a 64-bit AXI4 master, scales down the power of
flash frames from a 95th-percentile history, and writes back a persisted power
map that follows the tissue's motion. The top level `esposende_fsp` holds the
input, statistics, dispatch and AXI4 units and four instances of the hardened
partition `fsp_engine`, which search, warp and blend 32x32-pixel blocks.

![Routed top level](runs/esposende_fsp_routed.png)

## Release 1.5.1

This is release 1.5.1 of the block, the 180 MHz grade. Both levels are
closed at 5.555 ns in release 1.4's outline, with its ports, their order and
their places kept at both levels, so the chip takes it as a drop-in.
Release 1.5.1 corrects the status registers' reads after a reset of one
domain alone: the APB side of the status copy is cleared from `rst_n`, so
the first read after an APB reset alone returns the main domain's values.
The partition is release 1.5's; the top is laid out again. The release is
described in `doc/release_notes.rst`; release 1.4 stays the 150 MHz release
and release 1.5 is buildable from its commit. `make signoff` from a clean
clone of commit d96f631 gave SIGNOFF PASS at both levels at 5.555 ns with
every own check passing, `signoff run --release` passes at both levels, and
`signoff/pending` is empty: release 1.5.1 is signed off.

The targets of the requirements and the figures measured are listed below.
Sign-off figures come from the whole sign-off of the final layouts
(`runs/signoff.csv`, `runs/2026-12-26_release_1_5_1.rst`).

| target | requirement | measured | state |
|---|---|---|---|
| main clock, routed, slow corner | 5.555 ns (this grade; the requirements' 6.666 ns) with 5% OCV, 200 ps setup uncertainty | sign-off setup slack +0.020 ns (partition), +0.005 ns (top) | met |
| hold, routed, all corners | 50 ps hold uncertainty, both modes | sign-off hold slack +0.068 ns (partition), +0.072 ns (top) | met |
| flat timing across both levels | both modes, both corners, every partition port budget at 5.555 ns | no violation; clk setup +0.025 ns, hold +0.075 ns; budgets of `doc/budgets.rst` met, the tightest `scan_in` at 3.964 of 4.2 ns (`make flat-timing`) | met |
| skew at port registers | the project's 0.270 ns in both modes | worst 0.172 ns, at a W channel port register clocked 0.18 ns late by design (`make flat-skew`) | met |
| read beat to engine SRAM write | 5 cycles | 3 edges after the transfer edge, worst of 44,064 beats (`make check-latency`) | met |
| rate | `bench_px_per_kcycle` at least 885, partition `bench_cycles` at most 4,636, `workload_ns` at most 81,255 and 815,556 ns | 891 px/kcycle, 4,591 cycles, 80,464.77 ns and 809,117.31 ns (sign-off `goals`) | met |
| energy | `workload_energy_nj` at most 4,011 (partition) and 183,546 (top), own logic at most 18,687 nJ | 3,633 nJ and 167,069 nJ, own logic 17,465 nJ (sign-off `goals`); power 45.15 mW and 206.48 mW at 180 MHz; flat run of the workload through the four routed partitions of release 1.5 134.20 mW, 108,593 nJ against 107,951 nJ in release 1.4 (`make flat-power`, not run for release 1.5.1) | met |
| outline and pins | release 1.4's outline and pins at both levels, 7 mm2, 1.40 to 1.60 | partition 1,599.84 x 835.38 um, die 3,245.28 x 2,044.98 um (6.637 mm2, 1.59:1); sign-off `frozen` keeps ports, pin order, pins and outline against release 1.4's routed layouts rebuilt from its commit (`make release-start`); `make check-lef-frozen`, `make check-top-pins` | met |
| partition utilization | 66% +- 1 point | 66.77% of the area open to cells (`make check-utilization`) | met |
| function | the interface's behaviour; port timing only where the interface leaves it free | 12 top runs, 5 reset-sweep runs and 12 partition runs pass, among them the first reads after each reset alone; every port not on the list `flow/port_trace_free.txt` equal to release 1.4's RTL at every edge of 7 bench runs, 5 runs not compared for the reasons that the list gives (`make check-port-trace`) | met |
| clock pin slew | 150 ps at the typical corner (sign-off) | within the limit at both levels (sign-off `clocks`) | met |
| spare cells | about 1% of each level's cell area, every register within about 150 um of a cluster | partition 35 clusters, farthest register 140.8 um; top 38 clusters, 122.9 um (`make check-spares`) | met |
| no cell that drives nothing | every placed logic cell drives a load | none at either level (`make check-unloaded`) | met |
| cells | about 129,000 | 118,760 after synthesis (17,396 top + 4 x 25,341) | near the plan |
| static IR drop | 3% per rail (2% partition, 1% top) | 0.103% (VDD) and 0.151% (VSS) in the partition, 0.121% and 0.222% at the top (sign-off `ir`) | met |
| routing, DRC, LVS | no violation, every deck at both levels | 0 router rule and 0 antenna violations; sign-off `drc` (the kit's extra rules included at the top), `lvs` and `antenna` pass | met |
| scan | full scan, chains shift | every chain shifts end to end (`make check-scan-shift`) | met |
| clock gating | every gate closes when idle | all 249 top RTL gates closed in idle functional cycles (`make check-clock-gates`) | met |
| equivalence | routed netlist equal to RTL | sign-off `equiv` and `rtl`, `make equiv-routed`, `make index-proof`, `make credit-survivor-proof` | met |
| coverage | 90% of lines and branches | 99.2% and 98.5% (partition, with the cadence bench), 99.65% and 99.47% (top) | met |
| mutants | 85% of all, 70% of control | partition 27 of 30 and 20 of 20 (26 of 30 and 19 of 20 by its own bench, which binds at `--release`); top 27 of 30 and 17 of 20 at `--release`, whose one new survivor the extra bench catches | met |
| sign-off | SIGNOFF PASS at both levels and the project's checks passing | `make signoff` from a clean clone of commit d96f631 beside the locked files: SIGNOFF PASS at both levels (31 and 33 checks) with the lock check, the frozen checks against release 1.4, the rate and energy goals and the kit's extra DRC rules, and every own check passing; `signoff run --release` passes at both levels | signed off |

No metal fill is drawn at either level, and the kit's density rules were
not run; both are left to chip integration (`doc/integration.rst`,
section 13).

## Use

The tools are listed, with their versions and the step each runs, in
`tools/README.rst`. The sign-off command `signoff` must be installed; it is
the project's sign-off and judges each level from `signoff/`.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, mutant and coverage checks at both levels, the period check, the clock-gate check, the `px_ready` check, the port-trace comparison with release 1.4's RTL, the flow at full size through detailed routing of both levels, the floorplan and spare checks, early sign-off, a fail on any router or antenna violation, negative routed slack that `signoff/pending` does not list or failing spare check, a cell that drives nothing, the proof of the routed netlists against the RTL, the index proof and the proof of the surviving credit mutant |
| `make signoff` | rebuilds every level to GDS, runs the whole sign-off of the partition and then the top, and every project check below; outside CI |
| `make handoff` | builds the hand-off views of both levels into `build/handoff/` with a SHA-256 manifest: GDS, LEF, Liberty and SPEF at each corner, synthesized and routed netlists, constraints in plain numbers for each mode and corner, budgets and integration notes |
| `make check-handoff-timing` | times both levels flat from the hand-off files alone and compares every worst slack with flat timing, within 10 ps |
| `make route gds` | synthesis, placement, clock tree, routing and GDS of both levels |
| `make check-spares` | the spare clusters of both routed levels against their rules, and their lists |
| `make antenna-strict` | the kit's antenna deck in a strict form on both levels' GDS |
| `make index-proof` | proof that the write-back queue's indices stay in range, on which the partition's equivalence rests |
| `make credit-survivor-proof` | proof that the surviving mutant of the write-address credit gives the RTL's grant in every cycle |
| `make check-clock-gates` | every clock gate of both levels seen closing in idle functional cycles |
| `make release-start` | release 1.4's routed layouts, rebuilt from its commit and held to its GDS hashes, for the frozen checks |
| `make check-lef-frozen` | the partition's LEF against release 1.4's: every pin's edge and order, and its place and shape on edges of unchanged length |
| `make check-top-pins` | the routed top's pins against the record of release 1.4's: every pin's edge, order and layer, and each pin's place and shape |
| `make pin-record` | the record of the top's pins, written again from release 1.4's rebuilt top |
| `make check-port-trace` | every port at every clock edge of every bench run against release 1.4's RTL, apart from the ports, channels and runs that `flow/port_trace_free.txt` lists with their reasons |
| `make check-period` | the design descriptions and limits held to the main period of `constraints/main_period.sdc` |
| `make check-cases` | every case file written again by the model's generator and compared with `tests/cases` |
| `make check-unloaded` | no placed logic cell, spares and ties aside, whose outputs drive nothing |
| `make power-report` | each level's sign-off power broken down by unit and kind, register groups, clock tree and SRAMs |
| `make flat-power` | the top's workload simulated flat through the four routed partitions, and its power in OpenROAD (outside `make signoff`) |
| `make flat-timing flat-skew` | flat timing across both levels in both modes at both corners, with port budgets and port-register skew |
| `make check-scan-shift` | shift simulation through every chain of the routed design |
| `make sim-4state` | four-state reset simulation: no control output unknown after reset |
| `make check-utilization`, `make check-floorplan` | utilization of the partition, and the placed design against the floorplan and scan targets and the die's aspect |
| `make check-latency` | the 5-cycle read-beat bound |
| `make check-px-ready` | every cycle of `px_ready` low traced to a cause that the interface allows |
| `make bench`, `make model` | the top bench in the simulator, and the protocol models (outside CI) |

`.ci/run` installs what it needs and calls `make test`.

## Documents

The design is described in `doc/`: the specification, the interface (ports,
registers and bit-exact behaviour), the partition budgets, the protocol model,
the design review, the test plan, the integration notes and the release
notes. Runs that decided something are recorded in `runs/`.
