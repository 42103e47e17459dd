.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=================================
esposende-fsp integration notes
=================================

1 Design
========

esposende-fsp is the flash-artifact suppressor and persistence stage of a
power Doppler ultrasound ASIC, in IHP SG13G2, in the 180 MHz grade of
release 1.5 (the requirements' 150 MHz with margin). It is delivered as
one hard block, ``esposende_fsp``, which contains four instances of the
hardened partition ``fsp_engine``. It connects to the Doppler estimator on
its west edge, to the memory fabric and the APB bus on its north edge, and
to the interrupt and test logic on its east edge. The ports, registers and
behaviour are specified in *esposende-fsp interface*, and the floorplan,
clocking and budgets in *esposende-fsp specification*.

The block is 3,245.28 um by 2,044.98 um (6.637 mm2). Its figures below come
from the routed layouts of the release and the runs named with them.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` collects the views below into ``build/handoff/``. It first
brings synthesis, the layout, routed timing and the views of both levels up
to date, writes the routed netlist of each level from its database, extracts
each level at every corner and writes its constraints at every mode and
corner.

=============================== =================================================== ==============
file                            contents                                            per
=============================== =================================================== ==============
``esposende_fsp.gds``           layout of the top, with the partition's layout      design
                                merged into its four instances
``fsp_engine.gds``              layout of the partition                             design
``esposende_fsp.lef``           abstract of the top for the chip                    design
``fsp_engine.lef``              abstract of the partition                           design
``<level>_<corner>.lib``        timing model of each level at the slow, typical     level, corner
                                and fast corners, each written in a session of its
                                own without driving cells
``<level>_synth.v``             synthesized netlist of each level                   level
``<level>.v``                   routed gate-level netlist of each level             level
``<level>_<corner>.spef``       parasitics of each routed level at the slow,        level, corner
                                typical and fast corners
``<level>_<mode>_<corner>.sdc`` constraints of each level for each mode (``func``,  level, mode,
                                ``shift``) and corner, in plain numbers             corner
``<level>_spares.txt``          spare cells of each level with cell, place and      level
                                orientation
``budgets.rst``                 *esposende-fsp partition budgets*                   design
``integration.rst``             this document                                       design
``MANIFEST.txt``                SHA-256 hash of every file, the commit and whether  design
                                the working tree was clean
=============================== =================================================== ==============

The corners are the kit's slow corner (1.08 V, 125 C), typical corner
(1.20 V, 25 C) and fast corner (1.32 V, -40 C). The kit supplies its SRAM
views for the fast corner at 1.32 V, -55 C, and the flow and flat timing read
them for that corner. Each level is extracted once
with the kit's rules, and the slow and fast files carry its capacitance
scaled to 1.12 and 0.88 times nominal, the maximum and minimum RC that
sign-off uses.

The constraints are written from the project's constraints in a session
that has read the routed design and the corner's parasitics. The port delays,
which the project counts from the mean clock arrival at the registers, stand
in them as numbers at that corner, and nothing is sourced. The top's files
are written with the partitions' netlists and parasitics read, as in flat
timing. A port delay also carries the share of clock path that its worst
path has in common with the reference register, so that each port's worst
slack stays exact, and delays can therefore differ slightly within a bus.
Each written file is read back in a new session and times as the project's
constraints did.

``make check-handoff-timing`` reads only the handed-off netlists, parasitics
and constraints with the kit's Liberty, times both levels flat in both modes
at both corners, and compares each path group's worst setup and hold slack
with flat timing. On the release layouts every difference is 0 ps against a
limit of 10 ps. ``make check-handoff-timing-fails`` shows the check failing
on a main period cut to nine tenths (5.000 ns) and on scan outputs delayed by 5 ns.

2.2 Rebuilding the views
------------------------

Every view is rebuilt from a checkout with ``make handoff``, and the whole
sign-off with ``make signoff``. The tools, their versions and the step that
each runs are listed in ``tools/README.rst``. The layout stages run on eight
threads, since their results repeat exactly only at one thread count.

``make signoff`` builds both levels from synthesis to GDS, rebuilds release
1.0's routed layouts from its commit for sign-off's frozen check, runs the
sign-off of the partition and then of the top, and runs the project's own
checks: flat timing and skew, utilization, the scan shift simulation of the
routed netlists, the four-state reset simulation, the read latency, the
equivalence of both routed netlists with the RTL, the index proof, the
clock-gate check, the spare check, the strict antenna deck on both levels'
GDS, the hand-off and its timing check. A failing step does not stop the
steps after it. The table of results is
printed and written to ``build/signoff/summary.txt``, and the target fails
when any step fails.

3 Pins and layers
=================

The signal pins of the top lie on the edges listed below. The north pins
stand within 2,200 um about the die's vertical centre line, clear of the
ends of the TopMetal1 straps, and the side pins within the band.

======== ============ ================================================ ===== =====================
edge     layer        ports                                            pins  span (um)
======== ============ ================================================ ===== =====================
north    TopMetal1    ``m_axi_*``                                      258   x 523.58 to 2,270.06
north    TopMetal1    ``apb_*``                                        87    x 751.58 to 2,721.50
north    TopMetal1    ``clk``, ``rst_n``                               2     x 2,215.34, 2,233.58
west     Metal3       ``px_*``                                         28    y 876.54 to 1,149.54
east     Metal3       ``status_*``                                     5     y 994.14 to 1,105.02
east     Metal3       ``scan_*``                                       12    y 842.94 to 1,016.82
======== ============ ================================================ ===== =====================

All places are given in the block's own frame, with its origin at the
die's south-west corner. Release 1.5 keeps every pin of release 1.4 at its
place, with its layer and shape, and the die's outline (``make
check-top-pins``), so the 180 MHz grade replaces release 1.4 in the chip's
floorplan as it stands. Release 1.4 kept every pin's edge, order, layer
and shape and, since the die keeps its width, each north pin's place along
the edge. A chip that aligns the block by its south edge sees the north
pins 98.28 um lower and the west and east pins 49.14 um lower than in
release 1.3, and one that aligns it by its north edge sees the west and east
pins 49.14 um higher. Either way the pixel stream's neighbour on the west
edge must be placed or routed again for the new pin places. The north edge
lies at y = 2,044.98 um (2,143.26 um in release 1.3). The west and east pins
keep their distance from the band, whose south edge moves from y = 888.30
to 839.16 um, so each lies 49.14 um further south, as listed below by port.

====== =========================== ===== ======================= =======================
edge   ports                       pins  release 1.3, y (um)     release 1.4, y (um)
====== =========================== ===== ======================= =======================
west   ``px_power``                16    925.68 to 1,158.36      876.54 to 1,109.22
west   ``px_bmode``                8     1,172.64 to 1,198.68    1,123.50 to 1,149.54
west   ``px_ready``                1     1,178.52                1,129.38
west   ``px_valid``                1     1,181.04                1,131.90
west   ``px_sof``                  1     1,188.60                1,139.46
west   ``px_eol``                  1     1,192.80                1,143.66
east   ``scan_in``                 5     892.08 to 895.44        842.94 to 846.30
east   ``status_surge``            1     1,043.28                994.14
east   ``scan_mode``               1     1,047.48                998.34
east   ``scan_out``                5     1,057.56 to 1,065.96    1,008.42 to 1,016.82
east   ``status_frame_done``       1     1,060.92                1,011.78
east   ``scan_en``                 1     1,064.28                1,015.14
east   ``status_busy``             1     1,072.68                1,023.54
east   ``status_irq``              1     1,152.48                1,103.34
east   ``status_error``            1     1,154.16                1,105.02
====== =========================== ===== ======================= =======================

The partition's 272 signal pins keep their places and shapes along its
north edge, which lies at y = 835.38 um in the partition's own frame
(884.52 um in release 1.3).

The block routes signals on Metal1 to TopMetal1 and takes chip power on
TopMetal2, which carries nothing else. Its abstract closes every layer up to
TopMetal1 over the whole die, so no layer is left free above it for chip
signals. The supply pins are horizontal TopMetal2 straps 4 um wide at a
pitch of 80 um across the whole width, ``VSS`` from y = 21.78 um and ``VDD``
from y = 61.78 um.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clocks, asynchronous to each other, as listed below. Both
run at 25 MHz in shift mode.

============== ============================ ===========================================
clock          functional                   used by
============== ============================ ===========================================
``clk``        180 MHz (5.555 ns)           pixel stream, AXI4 master, status outputs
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

4.2 Clock entry and partition budgets
-------------------------------------

``clk`` enters on the north edge at x = 2,215.34 um and runs to a root at
the band's centre. The partitions' clock pins are delayed by buffers so that
each partition's registers see the edge together with the top's. The mean
clock arrival at the registers, from the ``clk`` pin, is listed below from
flat timing of the release layouts (``make flat-timing``).

=============== =================== ===================
registers       slow corner         fast corner
=============== =================== ===================
top             2.934 ns            1.169 ns
partitions      2.950 to 2.968 ns   1.164 to 1.171 ns
=============== =================== ===================

The top's tree is built for skew alone, as in release 1.4 (2.788 and
1.095 ns). Release 1.5's registers see the edge 0.15 ns later at the slow
corner, since each partition's registers lie later behind its pin (section
4.1 of *esposende-fsp partition budgets*) and the SRAMs hang on the tree for
their early clock. The partitions' means lie within 0.034 ns of the top's,
``u_engine3`` the latest.

The I/O delays of section 4.1 count from the mean clock arrival at the
registers, taken with each corner's derates. The hand-off constraints carry
every port's delays as numbers for each corner, and ``make
check-handoff-timing`` holds them to flat timing within 10 ps. Those of
``px_valid`` in functional mode are listed below for release 1.5.

============== ============ ============
corner         minimum      maximum
============== ============ ============
slow           2.800 ns     5.795 ns
typical        1.723 ns     4.605 ns
fast           1.108 ns     3.925 ns
============== ============ ============

Sign-off of the top reports its ``clk`` reference as 2.948 ns, 1.865 ns and
1.240 ns at the slow, typical and fast corners, against the flat means of
the table above. The chip's clock must reach ``clk`` early enough for these
delays to hold as written.

Every port of a partition has a setup and hold budget, given in
*esposende-fsp partition budgets*, which the partition's sign-off holds it
to. Since each level signs off alone, flat timing of both routed levels
together confirms the budgets: it times every path across a partition port
with both ends and measures each port's outside share against its budget.
On the release layouts every port is within its budget in both modes at
both corners. At 5.555 ns the budgets were derived again, and the tightest
is ``scan_in[0]`` of ``u_engine2`` at 3.789 of 4.2 ns in functional mode
(90%), then ``cfg_weight[9]`` of ``u_engine0`` at 3.788 of 4.3 ns (``make
flat-timing``).

4.3 Resets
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

5 Pixel link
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

6 AXI4 master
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

7 Frame store
=============

The frame store is a region of 5 MB starting at ``BASE``, which must be a
multiple of 1 MB. It holds three B-mode buffers, two power buffers and two
persisted-map buffers at fixed offsets, listed in *esposende-fsp interface*,
section 2. The persisted map of frame N, which is the block's result, lies in
persisted-map buffer N mod 2, where frames are numbered from 0 after each
reset and restart. It is complete at frame-done of frame N and stays valid
until the processing of the next frame that writes the same buffer begins.

8 Register programming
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

Software can tell the revision of the function by ``ID[7:0]``, which reads
0x02 from release 1.2, where a surge frame's weight is bounded below at one
quarter, and 0x01 in releases 1.0 and 1.1 (*esposende-fsp interface*,
section 10).

Frames then start at the next ``px_sof``. A later change of ``PERSIST`` or
``SURGE`` is used from the next frame that starts. A change of ``BASE`` or
``GEOMETRY`` restarts the sequence at the next frame start, and that frame
waits until every earlier frame is done (``STATUS.DRAINING``). To change
``BASE`` and ``GEOMETRY`` together without a frame started between the two
writes, clear ``CTRL.ENABLE``, wait for ``STATUS.BUSY`` to fall, write both
and set ``CTRL.ENABLE`` again. When ``CTRL.ENABLE`` is cleared, no new frame
starts and a frame whose input has begun completes. ``CTRL.ENABLE`` must stay
clear for at least 16 ``apb_pclk`` cycles for its next rise to restart the
sequence. A shorter clear may not reach the main domain.

9 Interrupts and status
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

10 Scan
=======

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
the test input of the clock gates. The test ports lie on the east edge. Chains 0 to 2 hold 7,166 flip-flops,
chain 3 holds 7,167 and chain 4 holds 195, and each shifts end to end in the
routed netlist (``make check-scan-shift``).

11 Power
========

The block takes chip power on TopMetal2, which carries nothing else, at the
supply pins of section 3. Inside it, TopMetal2 straps feed each partition's
TopMetal1 supply pins and the top's own grid. The static IR drop is limited
to 3% per rail, shared as 1.0% for the top, from TopMetal2 to the partition
pins and the top's cells, and 2.0% inside each partition. The figures below
come from the sign-off ``ir`` and ``power`` checks of the release 1.5.1
layouts (*Run record: release 1.5.1*), with the supply taken as ideal at
each level's own supply pins.

=================================== ============== ==============
figure                              top            partition
=================================== ============== ==============
worst static drop, ``VDD``          0.121%         0.103%
worst static drop, ``VSS``          0.222%         0.151%
limit                               1.0%           2.0%
power at the typical corner         206.5 mW       45.15 mW
power of release 1.4 at 150 MHz     172.2 mW       37.77 mW
=================================== ============== ==============

The drops of the two levels add, 0.38% at most against 3% (``VSS``,
0.222% + 0.151%, and ``VDD``, 0.121% + 0.103%). The top's sign-off power is that
of the sustained workload (top bench ``test=workload``) and counts each
partition at its own bench run ``test=interior``, in which it searches block
after block. Simulated flat on the same workload, in which the partitions
wait on read data for much of each block, release 1.5's layouts took
134.2 mW, each partition 27.0 to 27.3 mW and the top's own cells and SRAMs
25.7 mW (``make flat-power``, not run again for release 1.5.1; 111.4 mW at
150 MHz in release 1.4). The chip's own grid and
bumps above the block are not part of these figures.

12 Spare cells
==============

Both levels hold clusters of spare cells for a change in the metal layers
alone: an inverter and a buffer of two strengths each, a two-input NAND and
NOR, an AOI, an OAI, a 2:1 mux, an XOR and a scan flip-flop with
asynchronous reset. The mix, count and placement rule are given in
*esposende-fsp specification*, section 8.7. The partition holds 35 clusters
(1.28% of its other cells' area) and the top 38 (1.12%), and every register
of both lies within 150 um of one, the farthest at 140.8 um in the partition
and 130.6 um at the top. Every
spare is held in place (FIRM) in the routed database.
``<level>_spares.txt`` lists each spare with its cell, place and
orientation, whether it is used or free and, if used, its function, and
``get_cells spare_*`` finds them in the routed database. Release 1.5 lays
both levels out anew, so every spare is free again, and the nearest spare
of each kind lies within 176.4 um of every register in the partition and
141.8 um at the top.

Every spare input is tied low, and a spare flip-flop's reset high, through a
tie cell of its own cluster, and every output is open. A change that uses a
spare gate takes its inputs off the tie net and joins them and the output to
the nets of the fix, in the metal layers and vias alone. A change of the
partition is made once and serves all four instances. A fix that needs a
new signal between the top and a partition cannot be made in metal alone,
since the partition has no spare pins.

A spare flip-flop is on the ``clk`` tree at the registers' arrival, that of
a cluster added after the tree on a leaf net of it. A
register on ``clk`` without reset needs its data input and output rewired,
and a control register also needs its reset pin moved from the tie net to
the synchronized reset of its domain. A register on ``apb_pclk`` also needs
its clock pin moved to an ``apb_pclk`` leaf, or it adds a crossing. A spare
flip-flop is in no scan chain. A change that puts one to use must stitch it
into a chain of its clock, through its tied scan data and scan enable pins,
since the floorplan check counts a spare flip-flop whose output drives a net
as a register that the chains must hold.

A metal-only change runs no repair that adds or resizes cells. It mends
timing with the spare buffers and inverters alone, and is signed off with
the sign-off command's frozen check keeping ``base_layers`` against the
routed layout it changes, so that the base layers are shown unchanged.

13 Left to the chip
===================

The items below were not done at the block's level and fall to chip
integration.

* Metal fill. Neither level has fill shapes, and the density rules of the
  kit were checked at neither level. Both levels pass the kit's main and
  extra DRC rules and a strict copy of its antenna deck.
* The chip's clock must reach ``clk`` ahead of its own registers by the
  top's mean insertion delay of section 4.2, or the I/O budgets must be
  reread against the chip's own clock tree.
* ``status_irq`` must be synchronized by an interrupt controller on
  another clock.

14 Status
=========

Both levels pass sign-off on the layouts of release 1.5.1 at 5.555 ns, with
the frozen checks holding release 1.4's ports, pin order, pins and outline,
and every check of the project's own passes, as recorded in *Run record:
release 1.5.1* and *esposende-fsp release notes*, section 1.
``signoff/pending`` is empty. The hand-off views of release 1.5.1 replace
those of release 1.5. The partition's are unchanged, and the top's GDS,
netlists, parasitics and timing views change with its new layout. Every pin
keeps release 1.4's place, so the block replaces release 1.5 in the chip as
it stands. The function at the ports follows *esposende-fsp interface*,
whose section 10 gives what releases 1.5 and 1.5.1 change.
