.. ===========================================================================
.. 2026-12-24_first_synthesis.rst : first synthesis of both levels
.. ===========================================================================

==========================================
Run record: first synthesis of both levels
==========================================

1 Run
=====

Both levels were synthesized at the slow corner from commit 422f7d3 with
``make synth`` (partition alone, top with the partition as a black box), and
the partition again at 16 and 8 lanes with ``make synth-engine-lanes``. The
synthesis log gave these lines.

::

    Note: [FLOW-040] 25765 cells, 5280 of them registers, area 982214.1; the clock of 6.67 ns is met with 0.02 ns to spare
    Note: [FLOW-040] 17271 cells, 3841 of them registers, area 839330.7; the clock of 6.67 ns is met with 0.15 ns to spare
    Note: [FLOW-040] 13399 cells, 3249 of them registers, area 777303.5; the clock of 6.67 ns is met with 0.12 ns to spare
    Note: [FLOW-040] 17541 cells, 7740 of them registers, area 718132.7; the clock of 6.67 ns is met with 0.01 ns to spare

2 Counts
========

The counts of both levels are listed below. Cells include the SRAMs and the
clock gates, and the standard-cell area leaves out the SRAMs. Flip-flops are
counted before scan insertion.

===================== ======= ========== =========== ================ ===============
level                 cells   flip-flops clock gates standard cells   plan's estimate
===================== ======= ========== =========== ================ ===============
engine, 32 lanes      25,765  5,280      460         466,823 um2      25,500 cells
engine, 16 lanes      17,271  3,841      376         323,940 um2
engine, 8 lanes       13,399  3,249      353         261,912 um2
top, own logic        17,541  7,740      147         476,111 um2      26,500 cells
===================== ======= ========== =========== ================ ===============

The whole design holds 17,541 + 4 x 25,765 = 120,601 cells, against the
plan's 128,500.

3 Choice of LANES
=================

32 lanes comes nearest the planned 25,500 cells an engine (265 over, against
8,229 under at 16 lanes), and it is the only size whose workload figure
reaches the goal. The top bench's workload gave 894 px/kcycle at 32 lanes,
723 at 16 and 423 at 8, against the goal of 800. ``LANES`` stays at 32.

The engine's flip-flops are 5,280 against the plan's 3,300 (finding R3). At
32 lanes they go to the lanes (1,856), the window row and shadow registers
(768), the minimum's capture bank (512), the read registers at the SRAM pins
(352) and the blend (about 390). These are function the plan asks for, so
the planned size is corrected rather than the design cut. The outline that
follows is in the placement record of the same day.

4 Top queues
============

The top's first synthesis had 9,854 flip-flops, most of them in queues held
in flip-flops. The engines' request queues were cut from 6 entries to 4,
their write-beat queues from 12 to 8 (a burst is offered once four beats are
queued), and the frame writer's beat queues from 16 to 12 and 11. Every
bench run still passes, and the workload figure did not fall.

========================= =========== ======== ================ ========
step                      flip-flops  cells    standard cells   workload
========================= =========== ======== ================ ========
before                    9,854       21,779   602,716 um2      892
engine queues             8,318       18,714   509,969 um2      894
frame writer queues       7,740       17,541   476,111 um2      894
========================= =========== ======== ================ ========

Write-beat queues of 6 gave 852 px/kcycle and a frame writer held at 8 beats
gave 866, so both were rejected.

5 Not run or open
=================

* The partition's netlist was proved equal to its RTL before the blend and
  write-address changes, but on the final RTL the proof gave no answer
  within 2,160 s. The top's netlist is proved equal. The miss is listed in
  the pending list of the sign-off configuration.
* The synthesis estimate of timing is the tool's own, with estimated wires.
  Placed timing is in the placement record.
