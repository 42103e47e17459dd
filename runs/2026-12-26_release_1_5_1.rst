.. ===========================================================================
.. 2026-12-26_release_1_5_1.rst : status copy reset and the top's new layout
.. ===========================================================================

==============================
Run record: release 1.5.1
==============================

Release 1.5.1 changes how the APB side of the status copy is reset and lays
the top out again at 5.555 ns. This record gives the fault, the two forms of
the fix, the runs that show it, the top's layout runs that closed the write
channel again, and the sign-off runs.

1 The fault
===========

After an APB reset alone, with ``rst_n`` high and frames running, the first
reads of ``STATUS``, ``FRAMES``, ``IRQ_STATUS`` and ``LAST`` returned 0, 0,
0x00 and 0x0000_8000, values the main domain did not hold. The APB side of
the status handshake (the request synchronizer, the acknowledge and the
copies that reads return) was reset by the APB reset, and the copies were
loaded again only after the main domain's request had crossed the
synchronizer, at least three ``apb_pclk`` cycles after ``apb_pready`` rose.
No run had seen it: every reset of the locked cases is followed by an
``ID`` read, and every case read of a main-domain register waits 60 ``clk``
cycles.

2 The fix
=========

A first form reset the APB side through a third reset synchronizer fed by
``rst_n | apb_presetn``, so that it was reset only while both resets were
asserted. Its review (*esposende-fsp design review*, rows Z1 to Z5) showed
it failing shift timing on 62 ``apb_pclk`` reset pins, which test mode
reached from ``rst_n`` under the crossings' 5.555 ns bound (up to -6.97 ns),
and a 0.1 ns reset pulse on the copies when ``rst_n`` fell just before the
end of a long ``apb_presetn``. It also left the pre-reset values readable
through a long ``rst_n`` alone. The layout run of that form timed the scan
view's path from ``rst_n`` to the new synchronizer at -1.588 ns.

The kept form (dd0fb35) crosses ``rst_n`` to ``apb_pclk`` as a level through
a two-stage ``fsp_sync`` in ``fsp_apb_regs`` and clears the APB side
synchronously while it is low. Test mode holds the level high. An APB reset
alone then leaves the copy running, and ``rst_n`` clears it within 4
``apb_pclk`` cycles of its assertion.

The runs that show it are two new cases of the top's extra bench, which
reset one domain alone with frame 0 done and frame 1 in its input, start a
read as the reset ends and compare it exactly with the main domain's value.

============================ ======= ============ ============ ============
run                          reads   release 1.5  first form   release 1.5.1
============================ ======= ============ ============ ============
``reset_status_apb_sweep``   58      58 fail      pass         pass
``reset_status_main_sweep``  15      15 fail      15 fail      pass
============================ ======= ============ ============ ============

The first failure on release 1.5's RTL::

    bench: APB read of 0x020: 0x00000000, expected 0x00000003 under mask 0xffffffff

A first version of the cases changed two files of the top bench, which the
lock holds; the clean-clone runs of that version failed sign-off's
``lock`` check, and the cases were rewritten on the locked bench. The port
trace against release 1.4's RTL then differed in one run, ``pixel_errors``,
whose 30th access read ``IRQ_STATUS`` as 0x01 against 0x11, because the
status copy now starts at another phase after the first reset. The run is
listed as not compared, with that reason.

3 The top's layout
==================

The first run of the top with the new RTL, on release 1.5's flow, missed by
0.005 ns, and the runs that followed by 0.067 to 0.124 ns, all on one class:
``m_axi_wready`` through the W channel's port registers to ``m_axi_wdata``.
Release 1.5's layout, rebuilt from its commit and timed the same way, gave
+0.109 ns into those registers and +0.135 ns out of them, +0.244 ns summed
through them. In the new runs the sum was -0.16 to +0.03 ns. Two causes were
found in the layouts.

* The W ready buffer was left by legalization at the foot of the channel
  between the north partitions, 1,400 um of port wire from its pin, which
  the external driver drives (0.28 pF, 0.28 ns). In release 1.5 it had come
  to rest at the site above the channel, 570 um away.
* The W channel's output buffers stood up to 180 um from their port
  registers, so each register's own output drove the wire through a
  ``buf_2`` (0.149 pF on ``Q``, 1.73 ns from clock to pin against 0.93 ns in
  release 1.5).

The flow's figures of the runs that decided something are listed below
(slow corner, the top's routed timing).

=============================================== ========= ========= ==========
change                                          setup     TNS       W sum
=============================================== ========= ========= ==========
release 1.5's flow, new RTL                     -0.067    -1.629
input buffers at the free site nearest the      -0.066    -0.077
pin, in order of placed slack
the same, distance measured around the          -0.369    -17.463
partitions
input buffers firm while outputs are legalized  -0.114    -0.627
output buffers beside their port registers      +0.035    0         +0.31
ready and valid inputs on ``buf_16``            -0.054    -0.727    +0.31
W registers clocked late, one delay buffer      +0.083    0         +0.43
each (kept)
W registers under their pins with their gates   -0.408    -3.639
=============================================== ========= ========= ==========

Letting the ECO rounds size the kept port buffers pushed the W ready buffer
out of its site again, and pricing area lower in the rounds' repair changed
nothing; neither was kept. With the last change the W registers arrive 0.12
to 0.19 ns after the registers' mean (flat skew 0.172 ns of 0.270), and
sign-off's slack is +0.005 ns on ``m_axi_wready`` to ``m_axi_wdata[50]``,
where the flow gives +0.083 ns. Sign-off times the port wire at 0.216 ns
where the flow gives 0.131 ns.

4 Sign-off
==========

The partition's layout is release 1.5's: its GDS is c27be49c... by
SHA-256, as before. The top's figures were recorded with ``--record`` on
the final layouts (d96f631), after a whole run of the partition at the
default folder, which first failed only its frozen check for want of
``make release-start`` in the working build and passed once that had run.

The release run is ``make signoff`` on a clean clone of d96f631 beside the
locked files, with an empty home at eight threads. Its step results are
listed below (seconds).

===================== ====== ======= ===================== ====== =======
step                  result time    step                  result time
===================== ====== ======= ===================== ====== =======
synth                 PASS   35      check-scan-shift      PASS   23
route                 PASS   99      sim-4state            PASS   5
gds                   PASS   11      check-latency         PASS   19
timing-routed         PASS   10      equiv-routed-top      PASS   9
release-start         PASS   104     equiv-routed-engine   PASS   25
check-lef-frozen      PASS   3       index-proof           PASS   5
check-top-pins        PASS   4       credit-survivor-proof PASS   4
check-floorplan       PASS   4       check-clock-gates     PASS   46
signoff-fsp_engine    PASS   822     check-port-trace      PASS   120
signoff-esposende_fsp PASS   1483    check-unloaded        PASS   4
flat-timing           PASS   35      check-spares          PASS   5
flat-skew             PASS   41      antenna-strict        PASS   983
check-utilization     PASS   5       power-report          PASS   13
check-period          PASS   3       handoff               PASS   62
check-cases           PASS   13      check-handoff-timing  PASS   10
check-px-ready        PASS   30
===================== ====== ======= ===================== ====== =======

The run ended with ``signoff: PASS, every step passed`` after 4,035 s of
steps. The two sign-off lines::

    SIGNOFF PASS fsp_engine: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS esposende_fsp: 33 passed; not applicable: rebuilt

Both levels' GDS equal the working checkout's by SHA-256 (c4e8ec6d...
``esposende_fsp``, c27be49c... ``fsp_engine``). The top's figures against
release 1.5 are listed below.

========================= ============ ============
figure                    release 1.5  release 1.5.1
========================= ============ ============
setup slack (sign-off)    +0.034 ns    +0.005 ns
hold slack (sign-off)     +0.058 ns    +0.072 ns
flat ``clk`` setup, hold  +0.030,      +0.025,
                          +0.094 ns    +0.075 ns
port-register skew        0.162 ns     0.172 ns
IR drop, VDD and VSS      0.119%,      0.121%,
                          0.190%       0.222%
power                     206.23 mW    206.48 mW
workload energy           166,866 nJ   167,069 nJ
own logic's energy        17,262 nJ    17,465 nJ
========================= ============ ============

``signoff run --release`` on the same clone gave ``SIGNOFF PASS fsp_engine:
31 passed``, with 26 of 30 and 19 of 20 mutants caught, and ``SIGNOFF PASS
esposende_fsp: 33 passed``, with 27 of 30 and 17 of 20. The top's new
survivor is ``scan_mode`` stuck at 1 in ``status_clear_n``, which
``test=reset_status_main_sweep`` of the extra bench catches (``STATUS`` read
as 0x0000_0003 where 0x0000_0000 is expected) but the release does not
count.

CI (``.ci/run``) passed on a clean clone of 7069401, whose code equals
d96f631's, with an empty home in about 27 minutes. Two earlier clean-clone
runs of 030761e were stopped when sign-off's lock check failed on the two
bench files that the first version of the status cases had changed.
``make flat-power`` was not run for this release.
