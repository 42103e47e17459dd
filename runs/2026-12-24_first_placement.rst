.. ===========================================================================
.. 2026-12-24_first_placement.rst : first placement of both levels
.. ===========================================================================

==========================================
Run record: first placement of both levels
==========================================

1 Run
=====

Both levels were taken through floorplan, scan replacement, power grid,
global and detailed placement and scan stitching from commit 422f7d3 with
``make place``, at full size with four threads. The whole flow of both levels
took about 25 s, most of it in the two placements (5.4 s and 8.2 s, at most
330 MB). ``make check-floorplan`` and early sign-off were run on the placed
DEFs.

2 Partition
===========

The partition's size is computed in the floorplan script from the netlist:
466,932 um2 of cells, 76,640 um2 more for the 5,280 scan flip-flops and
515,391 um2 of SRAMs, over 66% utilization. The width is set by two
784.48-um SRAMs and the corridors. The die is 1,723.68 by 945.00 um, and the
floorplan check measures 65.90% utilization before any tree or repair
buffer.

A trial global route of the placed partition with the plan's single east
corridor left 17% of the partition over capacity. The blend band's nets reach
the north band only through the corridor, and about 600 nets need to, not the
148 that the plan counted. A second 70-um corridor at the west end was added,
and the trial then routed within capacity, at almost no cost in area. This
changes the plan and is entered in *esposende-fsp design review*.

The placed timing report gave these lines.

::

    wns max 0.000
    worst slack max 0.699
    worst slack min -0.643
    tns max 0.000
    Startpoint: u_sram_window_a.u_macro
    Endpoint: u_sram_window_a.rdata[8]$_DFFE_PP_

The worst setup path is the SRAM read into its read register (5.43 ns of
clock-to-output), which is why every SRAM read is registered at its pins
(finding R8). Hold into the SRAMs' data pins is 0.64 ns short with ideal
clocks and is left to the hold repair after the clock tree.

3 Top
=====

The die is two partition widths and a 39.84-um channel wide, and two
partitions, a 362.88-um band and a 30.24-um port strip high:
3,492.96 by 2,290.68 um, 8.00 mm2 at 1.52:1. The band's height is set by the
top's cell area at 66%; the two stacked histogram SRAMs alone need 349.5 um.

The placed timing report gave these lines.

::

    wns max 0.000
    worst slack max 0.002
    worst slack min -0.659
    tns max 0.000
    Startpoint: m_axi_wready (input port clocked by clk)
    Endpoint: u_frame_writer.u_power_beats.count[3]$_DFFE_PP0P_

The worst path runs from ``m_axi_wready`` at the north edge, after its
3.6-ns budget, about 1 mm down to the frame writer in the band. It meets
timing by 2 ps after repair buffering. An earlier netlist missed by 0.3 to
0.8 ns on the same ready paths, so registering the ready inputs ahead of the
queues is the first change to weigh if routing takes the margin away.

4 Floorplan check and early sign-off
====================================

The floorplan check passes at both levels: utilization, SRAM orientation and
rows, keep-outs, corridors and channels, pin edges and order, layer limits,
scan flip-flops and chains (four in the partition with 5,280 flip-flops, five
at the top, chain c passing engine c's four). Its failing case, a partition
DEF with ``clk`` moved to the west edge, fails as it must. Early sign-off
ended as below at both levels.

::

    PASS  sdc          21 of 21 items passed, 21 s
    SIGNOFF PARTIAL esposende_fsp (not signed off): 4 passed; not applicable: placement

5 Outline
=========

At 32 lanes the die is 8.00 mm2, over the 7 mm2 of the requirements. The
partition has 0.54 mm2 of cells with scan against the 0.42 mm2 that the plan
left, so each partition is 1.63 mm2 rather than 1.415 mm2. The same flow
gives 6.998 mm2 at 1.74:1 with a 16-lane partition, which misses the
throughput goal (section 3 of the synthesis record), and 6.55 mm2 at 8 lanes.
No setting meets both the area and the throughput, so the outline stays an
open item, listed with its figures in the pending list. Its possible causes
to work on are the engine's flip-flops (5,280 against 3,300) and the top's
band height.

6 Not run
=========

Clock trees, routing, GDS and the whole sign-off runs were not done in this
run. Global routing ran only as the trial above, outside the committed flow.
