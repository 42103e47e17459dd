# esposende-fsp

esposende-fsp is the flash-artifact suppressor and motion-compensated
persistence stage of a power Doppler ultrasound ASIC, in IHP SG13G2 at
150 MHz. It stores B-mode and log-power frames from the Doppler estimator in
an external frame store over a 64-bit AXI4 master, scales down the power of
flash frames from a 95th-percentile history, and writes back a persisted power
map that follows the tissue's motion. The top level `esposende_fsp` holds the
input, statistics, dispatch and AXI4 units and four instances of the hardened
partition `fsp_engine`, which search, warp and blend 32x32-pixel blocks.

![Placed top level](runs/esposende_fsp_placed.png)

## Status

The design is not signed off. Both levels are synthesized and placed at full
size, both benches pass on the RTL, and the partition is routed with no rule
or antenna violation. The top's clock tree and routing, GDS, flat timing and
the whole sign-off runs have not been done yet. The figures below come from
the commit named in each run record under `runs/`.

The targets of the requirements and the figures measured so far are listed
below. Synthesis and placement figures come from commit 422f7d3
(`runs/2026-12-24_first_synthesis.rst`, `runs/2026-12-24_first_placement.rst`),
the partition's route from commit c71c1ba
(`runs/2026-12-24_partition_route.rst`), and bench figures from the same RTL.

| target | requirement | measured | state |
|---|---|---|---|
| main clock, slow corner, placed | 6.666 ns with OCV, 200 ps setup uncertainty | WNS +0.699 ns (partition), +0.002 ns (top), ideal clocks | met before clock tree and routing |
| main clock and hold, routed partition | setup and hold in both modes at both corners | setup +0.129 ns, hold +0.103 ns (sign-off's slack check, `runs/2026-12-24_partition_route.rst`) | met at the partition; top not routed |
| clock pin slew, routed partition | 150 ps at the typical corner | 531 ps at 2 of 5,280 pins | missed, listed in `signoff/pending` |
| partition insertion delay | 1.00 ns slow, 0.45 ns fast (partition budgets) | 1.48 ns slow, 0.65 ns fast | missed, listed in `signoff/pending` |
| sustained rate | 0.8 px/cycle (`bench_px_per_kcycle` at least 800) | 894 on the top bench's workload | met on the bench |
| read beat to engine SRAM write | 5 cycles | 3 edges after the transfer edge (`make check-latency`, worst of 44,064 beats) | met |
| partition utilization | 66% | 65.90% before tree and repair | met |
| outline | at most 7 mm2, about 3:2 | 3,492.96 x 2,290.68 um, 8.00 mm2, 1.52:1 at `LANES` = 32 | missed, listed in `signoff/pending` |
| channels between partitions | at most 40 um | 39.84 um | met |
| cells | about 129,000 | 120,601 (17,541 top + 4 x 25,765) | near the plan |
| static IR drop | 3% per rail | not run | open |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass at both levels; early sign-off passes on both placed levels | not signed off |

## Use

The tools are listed, with their versions and the step each runs, in
`tools/README.rst`. The sign-off command `signoff` must be installed; it is
the project's sign-off and judges each level from `signoff/`.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench and mutant checks at both levels, synthesis and placement at full size, the floorplan check, early sign-off, and the partition's route with no rule or antenna violation |
| `make bench`, `make sim-engine` | the top and partition benches in the simulator |
| `make model` | the protocol models (outside CI) |
| `make check-latency` | the 5-cycle read-beat bound |
| `make synth`, `make place` | synthesis and placement of both levels |
| `make check-floorplan` | the placed design against the floorplan and scan targets |

`.ci/run` installs what it needs and calls `make test`.

## Documents

The design is described in `doc/`: the specification, the interface (ports,
registers and bit-exact behaviour), the partition budgets, the protocol model,
the design review, the test plan and the integration notes. Runs that decided
something are recorded in `runs/`.
