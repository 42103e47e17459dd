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

## Release 1.1

This is release 1.1 of the block, a base for later changes in the metal layers
alone. It adds clusters of spare cells to both levels, lays both out again
within release 1.0's outline, pins and pin order, which sign-off's frozen
check holds against release 1.0's layouts, and runs every deck of the kit at
both levels: the extra DRC rules at the top and a strict antenna deck on both
levels' GDS. The RTL is that of release 1.0, frozen at commit da1f9a3 with the
outline of commit 124eac0 (specification, section 8.6). `make signoff` from a
clean clone of commit 72695fc gave SIGNOFF PASS at both levels, the frozen
check passing against release 1.0 at both, and passed every step, the spare
check included. The run's figures are those below. A first run, of commit
f03fe19, had ended open on the spare check at the top. The release, what
changed for integration and its open items are described in
`doc/release_notes.rst`.

The targets of the requirements and the figures measured are listed below.
Sign-off and own-check figures come from `make signoff` of the release
(`runs/2026-12-24_release_1_1_second.rst`), and synthesis and bench figures from the
frozen RTL.

| target | requirement | measured | state |
|---|---|---|---|
| main clock, routed, slow corner | 6.666 ns with 5% OCV, 200 ps setup uncertainty | sign-off setup slack +0.099 ns (partition, +0.053 ns in release 1.0), +0.126 ns (top, +0.065 ns in release 1.0) | met |
| hold, routed, all corners | 50 ps hold uncertainty, both modes | sign-off hold slack +0.114 ns (partition), +0.106 ns (top) | met |
| flat timing across both levels | both modes, both corners, every partition port budget | no violation; worst clk setup +0.094 ns, hold +0.110 ns; tightest budget `scan_in` at 4.788 of 5.0 ns (`make flat-timing`) | met |
| clock pin slew | 150 ps at the typical corner (sign-off) | within the limit at both levels (sign-off `clocks`) | met |
| skew at port registers | 2% of the period or 300 ps | worst 0.300 ns, at the limit, on the top's `b_in_resp[1]` (`make flat-skew`); sign-off's clocks check reads 0.293 ns against its 0.5 ns | met |
| sustained rate | 0.8 px/cycle (`bench_px_per_kcycle` at least 800) | 894 on the top bench's workload (sign-off `goals`) | met |
| read beat to engine SRAM write | 5 cycles | 3 edges after the transfer edge (`make check-latency`, worst of 44,064 beats) | met |
| partition utilization | 66% | 66.00% of the area open to cells (70.61% placed, 75.93% routed with repair, tree and spares) (`make check-utilization`) | met |
| outline, pins and pin order | release 1.0's, at both levels | unchanged (sign-off `frozen` against release 1.0's routed layouts) | met |
| outline | at most 7 mm2, about 3:2 | 3,245.28 x 2,143.26 um, 6.955 mm2, 1.51:1 (sign-off `goals`) | met |
| channels between partitions | at most 40 um | 39.84 um (`make check-floorplan`) | met |
| edges | AXI4 and APB north, pixels west, status east | as required (`make check-floorplan`) | met |
| spare cells | about 1% of each level's cell area, every register within about 150 um of a cluster | partition 33 clusters, 1.10%, farthest 135.7 um; top 49 clusters, 1.45%, farthest 130.1 um (`make check-spares`) | met |
| cells | about 129,000 | 120,570 after synthesis (17,534 top + 4 x 25,759), and 2,715 spare and tie cells (4 x 495 + 735) | near the plan |
| static IR drop | 3% per rail (2% partition, 1% top) | 0.134% partition, 0.170% top, worst rail of each (sign-off `ir`) | met |
| routing, DRC, LVS | no violation, every deck at both levels | 0 router rule and 0 antenna violations; sign-off `drc` (862 rules at both levels, the kit's extra rules included), `lvs` and `antenna` pass | met |
| strict antenna deck | no ratio over the kit's limit | no marker on the partition's GDS nor on the top's with its partitions merged (`make antenna-strict`) | met |
| scan | full scan, chains shift | 4 partition and 5 top chains shift end to end (`make check-scan-shift`); spare flip-flops stay out of the chains | met |
| clock gating | every gate closes when idle | all 4 partition and 133 top gates closed in idle functional cycles, no edge passed (`make check-clock-gates`) | met |
| equivalence | routed netlist equal to RTL | both levels proved with the spares in the netlists (`make equiv-routed`); the write-back index, on which the partition's proof rests, proved in range (`make index-proof`) | met |
| coverage | 90% of lines and branches | 99.6% and 99.4% (top), 99.2% and 98.4% (partition) | met |
| mutants | 85% of all, 70% of control | 29 of 30 and 17 of 20 (top), 26 of 30 and 19 of 20 (partition) | met |
| power | none set | 56.80 mW a partition, 260.5 mW in all on the workload (sign-off `power`) | recorded |
| sign-off | SIGNOFF PASS at both levels and the project's checks passing | SIGNOFF PASS at both levels with the frozen check and the top's extra DRC rules; `signoff run --release` passes at both levels; every own check passes (`make signoff`) | signed off |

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
| `make release-start` | release 1.0's routed layouts, rebuilt from its commit, for the frozen check |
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
