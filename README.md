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

## Status

The design is not signed off. The sign-off command gives SIGNOFF PASS at both
levels on the routed layouts and GDS of commit ca939ac, and `make signoff`
reproduced both verdicts from a clean checkout of commit d0e439a
(`runs/2026-12-24_signoff.rst`). Both levels route with no router rule or
antenna violation, and flat timing across both levels passes in both modes
at both corners. Three items stay open in `signoff/pending`: the outline is
8.00 mm2 against 7 mm2 after three attempts, the partition's utilization after
placement is 67.92% against 66%, and the project's own proof of the
partition's routed netlist ends without an answer within its budget.

**RTL freeze.** The RTL is frozen at commit da1f9a3, the last commit that
changes `rtl/`. The outline that goes with it is derived in the
specification, section 8.6: partition 1,723.68 x 945.00 um at 65.90%
utilization, die 3,492.96 x 2,290.68 um (8.00 mm2, 1.52:1). Later RTL
changes need a reason from a report, a review or a failing test.

The targets of the requirements and the figures measured are listed below.
Layout and sign-off figures come from the routed layouts at commit ca939ac,
whose flow is that of 45a8654 (`runs/2026-12-24_routed_both_levels.rst`,
`runs/2026-12-24_signoff.rst`); synthesis and bench figures come from the
frozen RTL (`runs/2026-12-24_first_synthesis.rst`).

| target | requirement | measured | state |
|---|---|---|---|
| main clock, routed, slow corner | 6.666 ns with 5% OCV, 200 ps setup uncertainty | sign-off setup slack +0.091 ns (partition), +0.341 ns (top) | met |
| hold, routed, all corners | 50 ps hold uncertainty, both modes | sign-off hold slack +0.106 ns (partition), +0.123 ns (top) | met |
| flat timing across both levels | both modes, both corners, every partition port budget | no violation; worst clk setup +0.321 ns, hold +0.122 ns; tightest budget `job_bx` at 3.266 of 3.3 ns (`make flat-timing`) | met |
| clock pin slew | 150 ps at the typical corner (sign-off) | within the limit at both levels (sign-off clocks check) | met |
| skew at port registers | 2% of the period or 300 ps | worst 0.202 ns (`make flat-skew`) | met |
| sustained rate | 0.8 px/cycle (`bench_px_per_kcycle` at least 800) | 894 on the top bench's workload | met on the bench |
| read beat to engine SRAM write | 5 cycles | 3 edges after the transfer edge (`make check-latency`, worst of 44,064 beats) | met |
| partition utilization | 66% | 65.90% from the synthesized netlist, 67.92% placed, 71.01% routed (`make check-utilization`) | missed after placement, listed in `signoff/pending` |
| outline | at most 7 mm2, about 3:2 | 3,492.96 x 2,290.68 um, 8.00 mm2, 1.52:1 at `LANES` = 32; best attempt 7.32 mm2 at synthesis, not taken (specification, section 8.6) | area missed after three attempts, listed in `signoff/pending` |
| channels between partitions | at most 40 um | 39.84 um | met |
| cells | about 129,000 | 120,601 after synthesis (17,541 top + 4 x 25,765) | near the plan |
| static IR drop | 3% per rail (2% partition, 1% top) | 0.24% partition, 0.11% top (sign-off ir check) | met |
| routing | no router rule or antenna violation | 0 and 0 at both levels | met |
| scan | full scan, chains shift | 4 partition and 5 top chains shift end to end (`make check-scan-shift`) | met |
| equivalence | routed netlist equal to RTL | top proved; partition without an answer in 1,200 s (sign-off's own equiv and rtl checks pass on it) | partition listed in `signoff/pending` |
| coverage | 90% of lines and branches | 99.6% and 99.4% (top), 99.2% and 98.4% (partition) | met |
| power | none set | 57.4 mW a partition, 262 mW in all on the workload (sign-off power check) | recorded |
| sign-off | SIGNOFF PASS at both levels and the project's checks passing | SIGNOFF PASS at both levels; utilization, outline and the partition's own proof open | not signed off |

## Use

The tools are listed, with their versions and the step each runs, in
`tools/README.rst`. The sign-off command `signoff` must be installed; it is
the project's sign-off and judges each level from `signoff/`.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, mutant and coverage checks at both levels, the flow at full size through detailed routing of both levels, the floorplan check, early sign-off, a fail on any router or antenna violation or negative routed slack that `signoff/pending` does not list, and the proof of the routed netlists against the RTL |
| `make signoff` | rebuilds every level to GDS, runs the whole sign-off of the partition and then the top, and every project check below; outside CI |
| `make handoff` | collects GDS, LEF, Liberty, netlists, SPEF, constraints and budgets into `build/handoff/` |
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
the design review, the test plan and the integration notes. Runs that decided
something are recorded in `runs/`.
