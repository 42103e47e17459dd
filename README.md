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

## Release 1.0

This is release 1.0 of the block, as handed to chip integration. Both levels
give SIGNOFF PASS with the sign-off command on the routed layouts and GDS
whose flow is that of commit d54321f, the outline goal of 7 mm2 included,
and every check of the project's own passes. Nothing is open in
`signoff/pending`. `make signoff` from a clean clone of commit ea8be62 gave
SIGNOFF PASS at both levels and passed every step in 35 minutes
(`runs/2026-12-24_release_signoff.rst`), and every figure below is that
run's. The release, its contents and its open weaknesses are described in
`doc/release_notes.rst`.

**RTL freeze.** The RTL is frozen at commit da1f9a3, the last commit that
changes `rtl/`. The outline that goes with it is that of the redrawn
floorplan of commit 124eac0, derived in the specification, section 8.6:
partition 1,599.84 x 884.52 um at 66.00% of its area open to cells, die
3,245.28 x 2,143.26 um (6.955 mm2, 1.51:1). Later RTL changes need a reason
from a report, a review or a failing test.

The targets of the requirements and the figures measured are listed below.
Sign-off figures come from the whole sign-off runs of the routed layouts
(`runs/signoff.csv`), layout and own-check figures from
`runs/2026-12-24_outline_redesign.rst`, and synthesis and bench figures from
the frozen RTL (`runs/2026-12-24_first_synthesis.rst`).

| target | requirement | measured | state |
|---|---|---|---|
| main clock, routed, slow corner | 6.666 ns with 5% OCV, 200 ps setup uncertainty | sign-off setup slack +0.053 ns (partition), +0.065 ns (top) | met |
| hold, routed, all corners | 50 ps hold uncertainty, both modes | sign-off hold slack +0.108 ns (partition), +0.097 ns (top) | met |
| flat timing across both levels | both modes, both corners, every partition port budget | no violation; worst clk setup +0.011 ns, hold +0.128 ns; tightest budget `cfg_*` at 4.498 of 4.8 ns (`make flat-timing`) | met |
| clock pin slew | 150 ps at the typical corner (sign-off) | within the limit at both levels (sign-off `clocks`) | met |
| skew at port registers | 2% of the period or 300 ps | worst 0.201 ns (`make flat-skew`) | met |
| sustained rate | 0.8 px/cycle (`bench_px_per_kcycle` at least 800) | 894 on the top bench's workload (sign-off `goals`) | met |
| read beat to engine SRAM write | 5 cycles | 3 edges after the transfer edge (`make check-latency`, worst of 44,064 beats) | met |
| partition utilization | 66% | 66.00% of the area open to cells (69.80% placed, 75.75% routed; 75.93% with the SRAMs counted) (`make check-utilization`) | met |
| outline | at most 7 mm2, about 3:2 | 3,245.28 x 2,143.26 um, 6.955 mm2, 1.51:1 (sign-off `goals`) | met |
| channels between partitions | at most 40 um | 39.84 um (`make check-floorplan`) | met |
| edges | AXI4 and APB north, pixels west, status east | as required (`make check-floorplan`) | met |
| cells | about 129,000 | 120,570 after synthesis (17,534 top + 4 x 25,759) | near the plan |
| static IR drop | 3% per rail (2% partition, 1% top) | 0.148% partition, 0.215% top (sign-off `ir`) | met |
| routing, DRC, LVS | no violation | 0 router rule and 0 antenna violations; sign-off `drc`, `lvs` and `antenna` pass at both levels | met |
| scan | full scan, chains shift | 4 partition and 5 top chains shift end to end (`make check-scan-shift`) | met |
| equivalence | routed netlist equal to RTL | both levels proved (`make equiv-routed`, partition in 7 s) | met |
| coverage | 90% of lines and branches | 99.6% and 99.4% (top), 99.2% and 98.4% (partition) | met |
| mutants | 85% of all, 70% of control | 29 of 30 and 17 of 20 (top), 26 of 30 and 19 of 20 (partition) | met |
| power | none set | 57.07 mW a partition, 261.1 mW in all on the workload (sign-off `power`) | recorded |
| sign-off | SIGNOFF PASS at both levels and the project's checks passing | SIGNOFF PASS at both levels, every own check passing (`make signoff`) | signed off |

The kit's extra DRC rules are not run at the top, and no metal fill is
drawn at either level; both are left to chip integration
(`doc/integration.rst`, section 12).

## Use

The tools are listed, with their versions and the step each runs, in
`tools/README.rst`. The sign-off command `signoff` must be installed; it is
the project's sign-off and judges each level from `signoff/`.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, mutant and coverage checks at both levels, the flow at full size through detailed routing of both levels, the floorplan check, early sign-off, a fail on any router or antenna violation or negative routed slack that `signoff/pending` does not list, and the proof of the routed netlists against the RTL |
| `make signoff` | rebuilds every level to GDS, runs the whole sign-off of the partition and then the top, and every project check below; outside CI |
| `make handoff` | builds the hand-off views of both levels into `build/handoff/` with a SHA-256 manifest: GDS, LEF, Liberty and SPEF at each corner, synthesized and routed netlists, constraints in plain numbers for each mode and corner, budgets and integration notes |
| `make check-handoff-timing` | times both levels flat from the hand-off files alone and compares every worst slack with flat timing, within 10 ps |
| `make route gds` | synthesis, placement, clock tree, routing and GDS of both levels |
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
