.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=================================
esposende-fsp integration notes
=================================

1 Design
========

esposende-fsp is the flash-artifact suppressor and persistence stage of a
power Doppler ultrasound ASIC, in IHP SG13G2 at 150 MHz. It is delivered as
one hard block, ``esposende_fsp``, which contains four instances of the
hardened partition ``fsp_engine``. It connects to the Doppler estimator on
its west edge, to the memory fabric and the APB bus on its north edge, and
to the interrupt and test logic on its east edge. The ports, registers and
behaviour are specified in *esposende-fsp interface*, and the floorplan,
clocking and budgets in *esposende-fsp specification*.

The design is not yet signed off. The figures of timing, area, power and IR
drop will follow from the run records, and this document will then give
them.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` collects the views below into ``build/handoff/``. It first
brings the layout, routed timing and views of both levels up to date, as
``make route gds timing-engine-routed timing-top-routed views-top`` does, and writes
the netlist of each level from its routed database.

========================= ========================================================= ========
file                      contents                                                  per
========================= ========================================================= ========
``esposende_fsp.gds``     layout of the top, with the partition's layout merged     design
                          into its four instances
``fsp_engine.gds``        layout of the partition                                   design
``fsp_engine.lef``        abstract of the partition: outline, pins, blockages       design
``fsp_engine_*.lib``      timing model of the partition, in files for the slow,     corner
                          typical and fast corners
``esposende_fsp.lef``     abstract of the top for the chip: outline, pins on        design
                          TopMetal1, Metal3 and TopMetal2 supply pins, blockages
``esposende_fsp_*.lib``   timing model of the top, a file for each corner, each     corner
                          written in a session of its own without driving cells
``*.v``                   routed gate-level netlist of each level                   level
``*.spef``                extracted parasitics of each routed level                 level
``*.sdc``                 constraints of each level, a file for each mode and the   mode
                          shared file that both source
``budgets.rst``           *esposende-fsp partition budgets*                         design
``MANIFEST.txt``          SHA-256 hash of every file, the commit and whether the    design
                          working tree was clean
========================= ========================================================= ========

The corners are the kit's slow corner (1.08 V, 125 C) with maximum RC and its
fast corner with minimum RC. The kit's extraction rules for the flow hold one
nominal set, so each level has one SPEF, which the flow's routed timing uses
at both corners. The modes are ``func`` and ``shift``.

The constraints source procedures from the sign-off installation
(``/opt/signoff/sdc.tcl``), which the hand-off does not contain.

2.2 Sign-off run
----------------

``make signoff`` builds both levels from synthesis to GDS and routed timing,
runs the sign-off of the partition and then that of the top, and runs the
project's own checks: flat timing and skew, utilization, the scan shift
simulation of the routed netlists, the four-state reset simulation, the read
latency and the equivalence of both routed netlists with the RTL. A failing
step does not stop the steps after it. The table of results is printed and
written to ``build/signoff/summary.txt``, and the target fails when any step
fails. Each step ends with one of the results below.

======== ===================================================================
result   meaning
======== ===================================================================
PASS     the step passed
OPEN     the sign-off failed only on checks listed in ``signoff/pending``
LISTED   an own check failed, and ``signoff/pending`` lists its row
FAIL     the step failed, or could not run
======== ===================================================================

An open or listed step is neither a pass nor a failure of the target. The
run takes more than an hour, and it waits while another whole sign-off is
running, since two must not run at once.

3 Clocks and resets
===================

3.1 Clocks
----------

The block has two clocks, asynchronous to each other, as listed below. Both
run at 25 MHz in shift mode.

============== ============================ ===========================================
clock          functional                   used by
============== ============================ ===========================================
``clk``        150 MHz (6.666 ns)           pixel stream, AXI4 master, status outputs
``apb_pclk``   50 MHz (20 ns)               APB4 register file
============== ============================ ===========================================

The I/O delays that the block assumes are the external share of the period,
measured from the mean clock arrival at the block's registers.

============== ========= ============ ===========
interface      edge      clock        I/O delay
============== ========= ============ ===========
pixel stream   west      ``clk``      2.7 ns
AXI4 master    north     ``clk``      3.6 ns
status         east      ``clk``      3.0 ns
APB4           north     ``apb_pclk`` 10 ns
============== ========= ============ ===========

3.2 Resets
----------

``rst_n`` resets the main domain and the AXI4 interface, and ``apb_presetn``
the APB domain. Both are asserted asynchronously and released through a
synchronizer inside the block, so either may be released at any time. Each
must be held low for at least 8 cycles of ``apb_pclk`` and 8 cycles of
``clk``, which is 160 ns at the functional clocks and 320 ns with both clocks
at 25 MHz (*esposende-fsp interface*, section 8.1).

The frame-store fabric must be reset with ``rst_n``, because the block
assumes that no AXI4 transaction is outstanding after it. A reset of the APB
domain alone returns the configuration registers to their reset values and
so clears ``CTRL.ENABLE``, while frames already in flight complete.

After ``rst_n`` is released, ``px_ready`` stays low for at least 256 cycles
while the histogram SRAMs are cleared. While either domain is in reset no
port of that domain accepts a transfer.

4 Pixel link
============

The estimator sends frames line by line over ``px_valid`` and ``px_ready``,
with ``px_sof`` on the first pixel and ``px_eol`` on the last pixel of each
line. A pixel is transferred at a rising edge of ``clk`` at which both are
high. The programmed geometry, not the markers, decides where a frame ends.

The estimator need not be reset with the block. After a reset, and whenever
the input is between frames and may start one, pixels are accepted and
discarded until the next ``px_sof``. ``px_ready`` is low during reset, during
the histogram clear, while a frame may not start yet under the ordering
rules, and while the frame writer's buffer is full. The outcome of each
marker error is given in *esposende-fsp interface*, section 3.

5 AXI4 master
=============

The master issues INCR bursts only, with 64-bit data. Writes are full beats
with all strobes set, in bursts of up to 8 beats. Reads are bursts of up to
9 beats, and template rows are 32-bit narrow reads (``ARSIZE`` 2). Read IDs
are 0 to 3, one for each engine, and write IDs 0 to 4, where 4 is the input's
frame writer. No burst crosses a line of its buffer or a 4 KB boundary.

The master relies only on the ordering of AXI4 within one ID. Read data and
write responses of different IDs may interleave in any order.
``m_axi_rready`` and ``m_axi_bready`` are high whenever the block is out of
reset, so the fabric does not wait on them. A response other than OKAY sets an
error bit in ``IRQ_STATUS``, and the frame still completes. The exact rules
are in *esposende-fsp interface*, section 4.

The fabric must carry the bandwidth below at 200 frames a second of
512 by 1,024 pixels. The figures follow from the beats of a frame
(*esposende-fsp specification*, section 2.2), counted at 8 bytes a beat,
although a narrow template beat carries only 4.

========== ====================== =====================
channel    beats a frame          bandwidth (MB/s)
========== ====================== =====================
read       442,368 to 458,752     708 to 734
write      278,528                446
========== ====================== =====================

6 Frame store
=============

The frame store is a region of 5 MB starting at ``BASE``, which must be a
multiple of 1 MB. It holds three B-mode buffers, two power buffers and two
persisted-map buffers at fixed offsets, listed in *esposende-fsp interface*,
section 2. The persisted map of frame N, which is the block's result, lies in
persisted-map buffer N mod 2, where frames are numbered from 0 after each
reset and restart. It is complete at frame-done of frame N and stays valid
until the processing of the next frame that writes the same buffer begins.

7 Register programming
======================

The registers are listed in *esposende-fsp interface*, section 7. A
write takes effect in the main domain within 16 ``apb_pclk`` cycles, and is
used from the next frame that starts after that. The block is started in
this order:

1. Write ``GEOMETRY`` with ``WIDTH_M1`` and ``HEIGHT_M1``, which are W/32 - 1
   and H/32 - 1.
2. Write ``BASE`` with the frame store's base, whose bits 19:0 are 0.
3. Write ``PERSIST.ALPHA``, the weight of the persisted map in 256ths.
4. Write ``SURGE.THRESHOLD``, in histogram bins.
5. Write ``IRQ_ENABLE`` with the interrupts to be used.
6. Set ``CTRL.ENABLE``.

Frames then start at the next ``px_sof``. A later change of ``PERSIST`` or
``SURGE`` is used from the next frame that starts. A change of ``BASE`` or
``GEOMETRY`` restarts the sequence at the next frame start, and that frame
waits until every earlier frame is done (``STATUS.DRAINING``). To change
``BASE`` and ``GEOMETRY`` together without a frame started between the two
writes, clear ``CTRL.ENABLE``, wait for ``STATUS.BUSY`` to fall, write both
and set ``CTRL.ENABLE`` again. When ``CTRL.ENABLE`` is cleared, no new frame
starts and a frame whose input has begun completes.

8 Interrupts and status
=======================

``status_irq`` is high while a bit of ``IRQ_STATUS`` and the same bit of
``IRQ_ENABLE`` are both set. The bits are listed below. Each is cleared by
writing a one to it, within 16 ``apb_pclk`` cycles.

======= =============== ====================================================
bit     name            set when
======= =============== ====================================================
0       ``FRAME_DONE``  a frame is done
1       ``SURGE``       a frame's statistics find a surge
2       ``RD_ERROR``    a read response is not OKAY
3       ``WR_ERROR``    a write response is not OKAY
4       ``PIXEL_ERROR`` a pixel marker is misplaced or missing
======= =============== ====================================================

The status outputs are registered on ``clk``. ``status_frame_done`` pulses
for one cycle at each frame-done, and ``status_error`` is high while an error
bit is set. An interrupt controller on another clock must synchronize
``status_irq``.

9 Scan
======

The block has full scan with five chains. The test inputs take the values
below in each mode.

============ ============= =========== ================================
mode         ``scan_mode`` ``scan_en`` use
============ ============= =========== ================================
func         0             0           functional operation
shift        1             1           shift at 25 MHz on both clocks
============ ============= =========== ================================

``scan_in[3:0]`` and ``scan_out[3:0]`` are the four chains of ``clk``, each
passing through one engine, and ``scan_in[4]`` and ``scan_out[4]`` the chain
of ``apb_pclk``. ``scan_mode`` bypasses the reset synchronizers and opens
the test input of the clock gates. The test ports lie on the east edge. The chain
lengths follow from the first synthesis and will be given here.

10 Power
========

The block takes chip power on TopMetal2, which carries nothing else. Its
signals route up to TopMetal1. The static IR drop is limited to 3% per rail,
shared as 1.0% for the top, from TopMetal2 to the partition pins and the
top's cells, and 2.0% inside each partition. The supply pins, the power
figures at the sustained workload and the measured drop will follow from the
run records.

11 Status
=========

The design is not yet signed off. Both levels are routed to GDS with no
router rule or antenna violation, and sign-off's timing of each routed level
passes with the worst slacks below (*Run record: both levels routed to GDS,
with sign-off's timing*).

=================== ============ ============
level               setup        hold
=================== ============ ============
``fsp_engine``      +0.091 ns    +0.106 ns
``esposende_fsp``   +0.341 ns    +0.123 ns
=================== ============ ============

Flat timing of both routed levels together passes in both modes at both
corners (*esposende-fsp flat timing*). The scan shift simulation passes on
every chain of the routed top, whose chains 0 to 2 hold 7,166 flip-flops,
chain 3 holds 7,167 and chain 4 holds 195. ``make handoff`` collects the
views of section 2.1, and ``make signoff`` runs the flow, the sign-off of
both levels and the project's own checks (section 2.2). No whole sign-off
has a recorded result yet, so DRC, LVS and IR drop are not yet given here,
nor are the supply pins and the power figures.

The open items are those listed in ``signoff/pending``:

* the die outline of 8.00 mm2, over the 7 mm2 of the requirements,
* the aspect of 1.52:1, which meets 3:2 only together with the area above,
* the partition's utilization of 67.92% after placement and 71.01% routed,
  against 66%,
* the partition's equivalence, whose proof of the routed netlist gave no
  answer within 1,200 s, while the top's routed netlist is proved equal.
