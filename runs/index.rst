.. ===========================================================================
.. index.rst : table of the runs that decided something
.. ===========================================================================

======================
esposende-fsp run log
======================

Each run below decided something, and each has a record in this folder. The
figures are those of the run's own reports. Timing before the clock tree is
taken with ideal clocks at the slow corner (1.08 V, 125 C) with 5% derates
and 200 ps of setup uncertainty. Hold before the clock tree is not repaired
and is listed only to show its size. Overflow and DRC counts exist only
after global and detailed routing. From the clock tree on, timing is taken
with propagated clocks at the slow corner for setup and at both corners for
hold, whose worst is listed with its corner.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - first synthesis
     - 422f7d3
     - ``fsp_engine``
     - synthesis
     - met, 0.02 spare (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 982,214 um2 with SRAMs
   * - first synthesis
     - 422f7d3
     - ``esposende_fsp``
     - synthesis
     - met, 0.01 spare (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 718,133 um2 with SRAMs
   * - first placement
     - 422f7d3
     - ``fsp_engine``
     - detailed placement
     - +0.699
     - 0
     - -0.643
     - not run
     - not run
     - die 1,723.68 x 945.00 um
   * - first placement
     - 422f7d3
     - ``esposende_fsp``
     - detailed placement
     - +0.002
     - 0
     - -0.659
     - not run
     - not run
     - die 3,492.96 x 2,290.68 um

   * - partition route
     - c44b221
     - ``fsp_engine``
     - clock tree
     - +0.573
     - 0
     - +0.100 (both corners)
     - not run
     - not run
     - 1,127,267 um2 with SRAMs, 70%
   * - partition route
     - c44b221
     - ``fsp_engine``
     - global route
     - +0.290
     - 0
     - -0.138 (fast, estimate)
     - 5,177 tracks over the reduced capacity, none over the tracks
     - not run
     - 1,135,413 um2 with SRAMs, 71%
   * - partition route
     - c44b221
     - ``fsp_engine``
     - detailed route
     - +0.297
     - 0
     - +0.134 (fast, extracted)
     - none
     - 0
     - 1,141,452 um2 with SRAMs, 71%
   * - both levels routed
     - 45a8654
     - ``fsp_engine``
     - detailed route, GDS
     - +0.091 (sign-off)
     - 0
     - +0.106 (sign-off)
     - 5,040 tracks over the reduced capacity at global route
     - 0
     - 1,141,071 um2 with SRAMs, 71%
   * - both levels routed
     - 45a8654
     - ``esposende_fsp``
     - detailed route, GDS
     - +0.341 (sign-off)
     - 0
     - +0.123 (sign-off)
     - 976 tracks over the reduced capacity at global route
     - 0
     - die 3,492.96 x 2,290.68 um, 8.00 mm2
   * - outline redesign, run a
     - working tree on 8b1eaa4
     - ``fsp_engine``
     - global route, failed
     - +0.201 (tree, estimate)
     - 0
     - +0.100 (fast, estimate)
     - 7,110 edges
     - not run
     - die 1,604.64 x 880.74 um
   * - outline redesign, run b
     - working tree on 8b1eaa4
     - ``fsp_engine``
     - global route, failed
     - +0.063 (tree, estimate)
     - 0
     - +0.101 (fast, estimate)
     - 6,884 edges
     - not run
     - die 1,590.72 x 888.30 um
   * - outline redesign, run c
     - working tree on 8b1eaa4
     - ``fsp_engine``
     - global route, failed
     - -1.297 (tree, estimate)
     - -53.470
     - +0.102 (fast, estimate)
     - 26,574 edges
     - not run
     - die 1,590.72 x 888.30 um
   * - outline redesign, run d
     - working tree on 8b1eaa4
     - ``fsp_engine``
     - global route, failed
     - -1.321 (tree, estimate)
     - -39.322
     - +0.100 (fast, estimate)
     - 16,078 edges
     - not run
     - die 1,590.72 x 888.30 um
   * - outline redesign, run e
     - 124eac0
     - ``fsp_engine``
     - global route
     - +0.141 (estimate)
     - 0
     - +0.100 (fast, estimate)
     - 1,306 edges
     - not run
     - die 1,599.84 x 884.52 um, 66.00%
   * - outline redesign
     - d54321f
     - ``fsp_engine``
     - ECO rounds, GDS
     - +0.011 (flow), +0.053 (sign-off)
     - 0
     - +0.107 (flow), +0.108 (sign-off)
     - 1,306 edges at global route
     - 0
     - die 1,599.84 x 884.52 um, 66.00%
   * - outline redesign
     - d54321f
     - ``esposende_fsp``
     - ECO rounds, GDS
     - +0.088 (flow)
     - 0
     - +0.128 (flow)
     - none reported at global route
     - 0
     - die 3,245.28 x 2,143.26 um, 6.955 mm2
   * - release 1.1, spares
     - 6f0a9f8
     - ``fsp_engine``
     - ECO rounds, GDS
     - +0.071 (flow), +0.013 (sign-off)
     - 0
     - +0.122 (flow), +0.118 (sign-off)
     - not reported
     - 0
     - die 1,599.84 x 884.52 um, 66.00%, spares 1.09%
   * - release 1.1, spares
     - 6f0a9f8
     - ``esposende_fsp``
     - ECO rounds, GDS
     - +0.111 (flow), +0.072 (sign-off)
     - 0
     - +0.110 (flow), +0.093 (sign-off)
     - not reported
     - 0
     - die 3,245.28 x 2,143.26 um, 6.955 mm2, spares 1.52%
   * - release 1.1, second run
     - 81bccbd
     - ``fsp_engine``
     - ECO rounds, GDS
     - +0.094 (flow), +0.099 (sign-off)
     - 0
     - +0.102 (flow), +0.114 (sign-off)
     - not reported
     - 0
     - die 1,599.84 x 884.52 um, 66.00%, spares 1.10%
   * - release 1.1, second run
     - 81bccbd
     - ``esposende_fsp``
     - ECO rounds, GDS
     - +0.133 (flow), +0.126 (sign-off)
     - 0
     - +0.110 (flow), +0.106 (sign-off)
     - not reported
     - 0
     - die 3,245.28 x 2,143.26 um, 6.955 mm2, spares 1.45%
   * - release 1.2, first change in metal
     - 713f282
     - ``esposende_fsp``
     - change in metal on release 1.1's routed top
     - +0.133 (flow)
     - 0
     - +0.110 (flow)
     - not reported
     - 0 (sign-off ``electrical``: one pin with a fanout of 12)
     - unchanged, 10 spares used
   * - release 1.2
     - 16b76d2
     - ``esposende_fsp``
     - change in metal on release 1.1's routed top, GDS
     - +0.133 (flow), +0.126 (sign-off)
     - 0
     - +0.110 (flow), +0.106 (sign-off)
     - not reported
     - 0
     - unchanged, 11 spares used, 24 nets routed again
   * - release 1.3, partition
     - 8140173
     - ``fsp_engine``
     - routed with the power flow, GDS
     - +0.115 (flow), +0.159 (sign-off)
     - 0
     - +0.062 (flow), +0.073 (sign-off)
     - not reported
     - 0
     - 38.03 mW, utilization 59.92%
   * - release 1.3, top, pins placed anew
     - e394bf7
     - ``esposende_fsp``
     - routed
     - -0.222 (flow)
     - not reported
     - +0.068 (flow)
     - not reported
     - 0
     - 308 pins moved from release 1.2's places
   * - release 1.3, top
     - 174de10
     - ``esposende_fsp``
     - routed, GDS
     - +0.115 (flow), +0.140 (sign-off)
     - 0
     - +0.085 (flow), +0.076 (sign-off)
     - not reported
     - 0
     - 173.16 mW, pins as in release 1.2
   * - release 1.4, partition split A
     - trial before 06a4b18, blend band 202.52 um
     - ``fsp_engine``
     - routed
     - +0.408 (placed), +0.292 (flow)
     - 0
     - +0.070 (flow, fast)
     - 1,657
     - 0
     - 1,965,368 um of wire, utilization 66.17%
   * - release 1.4, partition
     - 06a4b18
     - ``fsp_engine``
     - routed, GDS
     - +0.410 (placed), +0.337 (flow), +0.324 (sign-off)
     - 0
     - +0.052 (flow, fast), +0.082 (sign-off)
     - 1,474
     - 0
     - 1,336,474 um2, utilization 66.20%, 37.77 mW
   * - release 1.4, top, timing-driven tree
     - 06a4b18
     - ``esposende_fsp``
     - routed, GDS
     - +0.096 (flow), +0.087 (sign-off)
     - 0
     - +0.097 (flow, fast), +0.065 (sign-off)
     - 2,837
     - 0
     - 6,636,532 um2, own logic 18.25 mW over 17.99 mW
   * - release 1.4, top
     - 9e4e2a9
     - ``esposende_fsp``
     - routed, GDS
     - +0.123 (flow), +0.098 (sign-off)
     - 0
     - +0.094 (flow, fast), +0.061 (sign-off)
     - 2,996
     - 0
     - 172.20 mW, own logic 17.53 mW
   * - release 1.4 at 5.555 ns, partition
     - 3906670 (rebuilt), timed at 5.555 ns
     - ``fsp_engine``
     - routed, sign-off timing
     - -0.787 (sign-off)
     - -211.2, 611 endpoints
     - +0.082 (sign-off)
     - 1,474
     - 0
     - release 1.4's layout at the new period
   * - release 1.4 at 5.555 ns, top
     - 3906670 (rebuilt), timed at 5.555 ns
     - ``esposende_fsp``
     - routed, sign-off timing
     - -1.013 (sign-off)
     - -242.9, 613 endpoints
     - +0.061 (sign-off)
     - 2,996
     - 0
     - release 1.4's layout at the new period
   * - release 1.5, partition, SRAM clocks and budgets
     - a60f18f
     - ``fsp_engine``
     - routed
     - +0.055 (flow)
     - 0
     - +0.034 (flow, fast)
     - not recorded
     - 0
     - netlist synthesized at 6.666 ns
   * - release 1.5, top before the RTL changes
     - 941d32d
     - ``esposende_fsp``
     - routed
     - -1.430 (flow)
     - -276.454
     - not recorded
     - 0 after the keep-out
     - 0
     - release 1.4's RTL
   * - release 1.5, top, pipelined RTL
     - 57573c6
     - ``esposende_fsp``
     - routed
     - -0.305 (flow)
     - -12.300
     - +0.064 (flow, fast)
     - not recorded
     - 0
     - ``m_axi_wready`` to ``m_axi_wdata`` left
   * - release 1.5, partition
     - 4596664
     - ``fsp_engine``
     - routed, GDS
     - +0.047 (flow), +0.020 (sign-off)
     - 0
     - +0.072 (flow, fast), +0.068 (sign-off)
     - not recorded
     - 0
     - 1,336,474 um2, utilization 66.77%, 45.15 mW
   * - release 1.5, top
     - 588a389
     - ``esposende_fsp``
     - routed, GDS
     - +0.080 (flow), +0.034 (sign-off)
     - 0
     - +0.063 (flow, fast), +0.058 (sign-off)
     - not recorded
     - 0
     - 206.23 mW, own logic 17,262 nJ
   * - release 1.5.1, top, release 1.5's flow
     - dd0fb35
     - ``esposende_fsp``
     - routed
     - -0.067 (flow)
     - -1.629
     - not recorded
     - not recorded
     - 0
     - W ready to W data class
   * - release 1.5.1, top
     - 030761e
     - ``esposende_fsp``
     - routed, GDS
     - +0.083 (flow), +0.005 (sign-off)
     - 0
     - +0.077 (flow, fast), +0.072 (sign-off)
     - not recorded
     - 0
     - 703,261 um2 of cells, 206.48 mW, own logic 17,465 nJ

The records are listed below.

* ``2026-12-24_first_synthesis.rst``: cell counts, the choice of ``LANES``
  and the queue depths of the top.
* ``2026-12-24_first_placement.rst``: floorplans of both levels, the second
  corridor, placed timing and the outline.
* ``2026-12-24_partition_route.rst``: clock tree, SRAM clocks, insertion
  delay, global and detailed routing and routed timing of the partition.
* ``2026-12-24_signoff.rst``: the whole sign-off runs of both levels, both
  SIGNOFF PASS, and what they leave open.
* ``2026-12-24_routed_both_levels.rst``: both levels routed to GDS, the
  clock balance between the levels, the budgets that flat timing raised and
  sign-off's timing of both layouts.
* ``2026-12-24_outline_redesign.rst``: the partition redrawn for a die of
  6.955 mm2, five floorplans judged at global routing, the ECO rounds and
  the own checks on the redrawn layouts.
* ``2026-12-24_release_signoff.rst``: ``make signoff`` of release 1.0 from a
  clean clone, SIGNOFF PASS at both levels and every own check passing.
* ``2026-12-24_release_1_1.rst``: spare cells, their count and placement,
  the ECO margins and the partition output chains, the extra DRC rules and
  the strict antenna deck, and the first ``make signoff`` of release 1.1
  from a clean clone, open on the top's spare reach.
* ``2026-12-24_release_1_1_second.rst``: the constraints read on extracted
  wires, the spare reach measured after the clock tree, the top's held
  spares and reset branches, and the second ``make signoff`` of release 1.1
  from a clean clone, every step passing.
* ``2026-12-25_release_1_2.rst``: the change of the function in metal on
  release 1.1's routed top, the logic found by query, the other wires held,
  the fanout of the bounded select, the frozen check, and ``make signoff``
  of release 1.2 from a clean clone.
* ``2026-12-25_release_1_3.rst``: the power analysis of release 1.2, the
  flow's power changes judged on release 1.2's RTL, the RTL's changes, the
  top's pins held to release 1.2's places, the partition's insertion taken
  from its pin, and ``make signoff`` of release 1.3 from a clean clone.
* ``2026-12-25_release_1_5.rst``: release 1.4's layouts at 5.555 ns sorted
  by cause, the SRAM clock arrival, the top's keep-out, port buffers and
  RTL changes with their paths, and the release run of the 180 MHz grade.
* ``2026-12-26_release_1_5_1.rst``: the status copy's reset after an APB
  reset alone, the two forms of the fix and the runs that show it, the
  top's W channel closed again in its new layout, and the release run of
  release 1.5.1.
* ``2026-12-25_release_1_4.rst``: the partition's channels for 66%, two
  splits judged at placement and global route, the die and its pin rule,
  the top's clock tree for the own-logic power goal, the partition cadence
  bench and the proof of the credit survivor, and ``make signoff`` of
  release 1.4 from a clean clone.

``signoff.csv`` holds the main figures of the last whole sign-off run of each
level. It is written by ``signoff run ... --record`` and compared by the
sign-off command's ``record`` check; it is not edited by hand.
