.. ===========================================================================
.. design_review.rst : review findings, fixes and their tests
.. ===========================================================================

===========================
esposende-fsp design review
===========================

1 Reviews
=========

The plan of esposende-fsp, which became *esposende-fsp specification*, was
reviewed once before design work and a second time, again from the plan and
the requirements alone. The redrawn engine floorplan and outline were
reviewed a third time, from the specification and the requirements alone,
the spare cells of release 1.1 a fourth time, from the requirements and
the specification's and integration notes' sections on spares, the power
changes of release 1.3 a fifth time, from the requirements, the
specification, the interface and the budgets, and the outline, pins, clock
tree and checks of release 1.4 a sixth time, from the requirements, the
documents and the flow's settings, with the build outputs read but nothing
run. The order of release 1.5, the 180 MHz grade, was read against the
requirements, the specification, the interface, the budgets, the locked
benches and the kit's SRAM Liberty before the work started (a seventh
review), and the changed design of release 1.5 was reviewed an eighth time
from the requirements and the documents, with simulations of its own
allowed. The change of release 1.5.1 to the status copy's reset was reviewed
a ninth time, in its first form, from the requirements, the interface, the
specification, the RTL and the constraints, with simulations and timing of
its own allowed.
Each finding was shown on a concrete case worked through the plan by hand.
Nothing was run in any review, so each finding is covered by the run or
check named in its row. The fixes of the first two reviews are part of the
specification and of *esposende-fsp interface*. Those of the third are in
the specification and the budgets.

Rows R1 to R11 come from the first review, rows S1 to S5 from the second,
rows T1 to T5 from the third, rows U1 to U6 from the fourth, rows V1 to V8
from the fifth, rows W1 to W10 from the sixth, rows X1 to X5 from the
seventh, rows Y1 to Y4 from the eighth and rows Z1 to Z5 from the ninth. The runs are named as in *esposende-fsp test
plan*, section 2, by bench and plusargs. A run marked "passes" was seen to
pass on the current design, one marked "not run yet" is planned and has no
result, a case marked "not covered yet" has no run that shows it, and one
marked "to be added" has no run or check named yet.

2 Findings
==========

The findings are listed below with their failing case, severity, fix and
covering run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one 48-pixel window row register, its three loads cannot overlap
       the four shift cycles. A template row costs 6 to 7 cycles, and a
       32-lane search 3,072 to 3,584 cycles instead of 2,048.
     - high
     - A second 48-pixel register loads during the shifts and is copied at
       each row boundary.
     - partition bench ``test=stalls`` and ``test=interior`` (search cycles
       within 65,536/LANES plus 400), top bench ``test=workload``
       (894 px/kcycle), passes
   * - R2
     - At an odd winning dx a warp row arrives as 9 beats, 4 bytes out of
       alignment. Joining halves of two beats before the write puts it at
       edge 6 with back-to-back beats, and without bound when other IDs
       interleave.
     - high
     - Each beat is written whole into one word, the ninth beat's lower half
       joins the row's first word under the bit mask, and the blend
       realigns on read.
     - ``make check-latency`` on top bench ``test=motion`` (odd offsets,
       R-channel gaps, interleaved and reordered IDs), worst 3 edges over
       44,064 beats, partition bench ``test=odd_warp``, passes
   * - R3
     - 66% of a 1,640 by 860 um partition leaves 0.416 mm2 for cells after
       the six SRAMs. A 32-lane engine with about 3,950 scan flip-flops needs
       about 0.47 mm2, so the partition grows to 910 um and the die to
       7.3 mm2.
     - high
     - Cells and area are counted at the first synthesis, LANES is set
       nearest the planned size, flip-flops are held near 3,300 an engine,
       and the outline is set from the measured areas at RTL freeze.
     - first synthesis record of 2026-12-24 (5,280 flip-flops an engine,
       ``LANES`` 32) and the outline of *esposende-fsp specification*,
       section 8.6, derived from it. The redrawn partition is at 66.00% of
       its open area (``make check-utilization`` and ``make
       check-floorplan``, pass) and the die at 6.955 mm2
       (*Run record: outline redesign*)
   * - R4
     - The search reads the template in every cycle and the window SRAMs in
       most, and the read return has no buffer, so the next block's template
       and window beats have no write slot. Two windows (576 words) do not
       fit in 512.
     - medium
     - A write always takes the SRAM's port and the search stalls for that
       cycle. The next window goes into rows the search has finished with.
     - partition bench ``test=stalls`` (next block's loads during the
       search, each load beat landing), top bench ``test=workload``
       (sustained rate), passes
   * - R5
     - For bx = 0 each window row starts 16 bytes before its line, so 6 of
       48 rows cross 4 KB (about 192 illegal bursts a frame), and top-row
       blocks read 8 KB below buffer 0.
     - medium
     - Window rows are clipped to the frame, rows outside it are skipped,
       and candidates that need missing pixels are not eligible.
     - the AXI4 protocol and buffer checks of all top bench runs, with
       32-wide frames in ``test=tie``, ``test=reset_main`` and
       ``test=pixel_errors`` and a base of 1 MB in ``test=workload``,
       partition bench ``test=edges`` and ``test=geometry``, passes
   * - R6
     - Processing of frame N and input of N+1 share one configuration and
       weight. A width change for N+1 makes N's block count wrong and
       frame-done never rises, and statistics of N+1 overwrite N's weight
       while about 100 of N's blocks still blend.
     - medium
     - Two frame contexts, filled by input and statistics and passed to
       processing when it starts. A change of geometry or base restarts the
       sequence.
     - top bench ``test=reconfig`` and ``test=restart_window``, passes
   * - R7
     - After power-up or a mid-frame reset the histogram holds old counts,
       so the first percentile is unknown. A zero-filled history flags frame
       0 as a surge, and an unclipped surge raises the mean for eight
       frames.
     - medium
     - Both SRAMs are cleared after each main reset with ``px_ready`` low,
       the weight is 1.0 until eight frames are in, and surge frames enter
       the history clipped.
     - top bench ``test=reset_main`` (mid-input), ``test=tie``
       (histograms) and ``test=surge`` (two flashes in thirteen frames),
       passes. ``make sim-random-start`` runs the reset runs from random
       start states and passes, and ``make sim-4state`` finds no control
       output unknown after reset
   * - R8
     - The 256x64 macro's read data takes 5.15 to 5.46 ns at the slow
       corner, which leaves 0.2 to 0.5 ns for wire into a register 750 um
       away.
     - medium
     - Each SRAM read is registered at the SRAM's pins inside its wrapper,
       and the second row register of R1 hides the extra cycle.
     - placed timing of the first placement record, with setup met at the
       slow corner with ideal clocks and the SRAM read into its read
       register worst at +0.699 ns, and sign-off's slack check on the routed
       partition at every corner, which passes (*Run record: whole sign-off
       of both levels*)
   * - R9
     - The window and power rows cover 1,569 of 1,640 um and block Metal1 to
       Metal4, so a 56-um corridor gives 233 vertical tracks for about
       215 nets.
     - medium
     - Blend, a copy of the frame constants and the address counters stay
       in the blend band, so only the two 64-bit buses and about 20
       controls cross a corridor widened to 70 um.
     - trial global route of the first placement record, 17% over
       capacity with one corridor, since about 600 nets cross and not 148,
       and within capacity with a second corridor. The redrawn partition
       has no corridor: its column holds two SRAMs and every channel opens
       into the logic column, and its global route ends within capacity
       and its detailed route with no rule violation
       (*Run record: outline redesign*)
   * - R10
     - An APB master released by the same reset pin can complete a
       zero-wait access while the synchronized reset still holds the
       register file, which drops it.
     - low
     - ``apb_pready`` stays low until the synchronized reset is released.
     - top bench ``test=reset_apb`` and ``test=reset_both`` (access in the
       first cycle after each reset), passes
   * - R11
     - Read as signed, Q1.15 tops out at 1 - 2^-15, so a frame without a
       surge is still scaled (65,535 becomes 65,533).
     - low
     - The weight is unsigned Q1.15, and 0x8000 is 1.0.
     - partition bench ``test=full_scale``, reference model self-test
       (``--fault weight_signed``), passes
   * - S1
     - A uniform, stationary block (B-mode 0 in both frames) has all 1,024
       SADs equal. With ties to the first candidate in scan order,
       (-16, -16) wins, the warp is fetched 32 lines and 32 samples away
       and the map drifts every frame. A model written from the same rule
       agrees with the RTL, so no comparison finds it.
     - high
     - (0, 0) wins every tie that includes it, and other ties go to scan
       order.
     - top bench ``test=tie`` (uniform stationary B-mode, non-uniform
       persisted map) and partition bench ``test=ties`` (ties with and
       without (0, 0)), passes
   * - S2
     - Frame 4 in processing reads power buffer 0 and B-mode buffers 1 and
       0. A geometry change restarts the sequence, and the next input is
       frame 0, which has no frame N-2, so the first ordering rule lets it
       start. It writes power 0 and B-mode 0 while frame 4 still reads
       them.
     - high
     - After a restart or enable, ``px_ready`` stays low until every earlier
       frame is done with all its reads and writes complete.
     - ``make model`` (restart during processing), top bench
       ``test=reconfig`` and ``test=restart_window``, passes
   * - S3
     - ``apb_presetn`` asserted just before the main domain samples the
       configuration clears its bits at different times, and the main
       domain captures a mixture (a base of 0xA1000000 instead of
       0xA5A00000).
     - medium
     - Each handshake's payload comes from holding registers that the
       sending domain's reset does not clear, rewritten only when the
       receiver cannot be sampling. The minimum reset length covers both
       handshakes.
     - top bench ``test=reset_apb`` and ``test=reset_both`` (reset at its
       minimum length in each cycle of a transfer), passes. In
       ``test=reset_apb``, 64 steps move ``apb_presetn`` over 21 ``apb_pclk``
       cycles after a ``BASE`` write of 0xA5A00000 or 0x5A500000 while a frame
       starts inside each reset, and every address and frame is checked
       against the whole old or new configuration, passes. Simulation has
       no skew between bits, so a payload that the reset clears shows there
       as a frame that fails to start with the old configuration
   * - S4
     - ``rst_n`` pulses while the estimator sends line 200, and the
       estimator next offers line 200 without ``px_sof``. Holding
       ``px_ready`` low until ``px_sof`` hangs the link, and counting from
       the first pixel splits every later frame.
     - medium
     - After reset, pixels are accepted and discarded until ``px_sof``. The
       outcomes of an early and a missing ``px_sof`` are defined.
     - top bench ``test=reset_main`` (source keeps running) and
       ``test=pixel_errors``, passes
   * - S5
     - The plan budgets only top-level ports. With an engine tree of 0.8 ns
       and the engine clock pin balanced as a leaf, the fan-out register
       launches 0.8 ns before the engine's input register captures. With
       about 0.35 ns of data delay, hold fails by about 0.5 ns on the read
       bus of all four engines, while each level signs off alone.
     - high
     - Each engine port has setup and hold budgets at both corners with a
       target engine insertion delay. The top's tree is balanced to it, and
       the budgets enter the engine's sign-off.
     - the partition's sign-off with the budgets of *esposende-fsp
       partition budgets*, which passes, and flat timing with extracted
       parasitics across both levels (``make flat-timing``), which passes in
       both modes at both corners with every partition port within its
       budget. The target insertion delay was set from the routed tree, and
       the top delays each partition's clock pin to it
   * - T1
     - The engine core of 1,590.24 by 876.96 um is at 65.98% by the
       utilization of the specification, section 8.6 (543,572 um2 of cells
       over 823,895 um2 open), and at 75.93% by section 10.2 and
       *esposende-fsp flat timing*, section 4, which count the six SRAMs
       (1,058,963 over 1,394,577 um2). The 6.955 mm2 outline meets the 66%
       of the requirements only by the first reading. Sized at 66% by the
       second, the outline was 8.00 mm2.
     - high
     - The specification, section 8.6, states utilization as the cells'
       area over the core area open to them, sized to 66%, with the figure
       with the SRAMs counted beside it. Section 10.2 and *esposende-fsp
       flat timing* use the same measure.
     - ``make check-utilization``: 66.00% of the open area, 75.93% with the
       SRAMs counted, passes (*Run record: outline redesign*)
   * - T2
     - ``make check-utilization`` now judges the scan stage, the netlist
       the core is sized from, so it cannot fail on the design. With the
       growth of the last routed layout (32,446 um2 at placement, 82,108 um2
       routed), the placed engine is at 576,018/823,895 = 69.91% and the
       routed one at 75.94%. Sized to 66% after placement, the core is
       1,646.40 um wide and the die 3,357.60 by 2,143.26 um, 7.20 mm2.
     - high
     - None to the design. The 66% applies to the synthesized cells with
       their scan replacements, as the floorplan sizes the core; the buffers
       of repair and the clock tree are area that the layout adds, and the
       placed and routed densities (69.80% and 75.75%) are reported beside
       the judged figure. The check reads the figure from the laid-out rows
       and blockages, not from the floorplan's own arithmetic.
     - ``make flat-timing-fails`` shows the check failing on the placed
       partition read as if it were the synthesized netlist (69.80%), and
       ``make check-utilization`` passes at 66.00%
   * - T3
     - The redrawn engine's tree gives 1.375 ns slow and 0.569 ns fast, 0.075
       and 0.061 ns below the tolerance of the targets in *esposende-fsp
       partition budgets*, section 2.1 (1.55 +/- 0.10 and 0.68 +/- 0.05 ns).
       Section 2.2 still quotes the old view's latest arrival, 1.99 ns. A
       top balanced to the old view (1.48 to 1.62 ns) clocks each engine
       0.105 to 0.245 ns early. ``job_bx`` of ``u_engine2``, at 3.266 of
       its 3.3 ns budget, then takes 3.371 to 3.511 ns.
     - medium
     - The targets and figures of the budgets are set from the redrawn
       engine's view, and the top's tree is balanced to that view before
       flat timing.
     - *esposende-fsp partition budgets*, section 2, targets 1.40 and
       0.57 ns. ``make flat-timing`` on the redrawn layouts passes in both
       modes at both corners with every port within its budget; the
       engines' mean register arrival is 2.419 to 2.424 ns against the
       top's 2.499 ns at the slow corner
   * - T4
     - The specification keeps text of the old floorplan. Section 10.2 sets
       the width by two SRAMs and a 70-um corridor (1,639 of 1,645 um) and
       counts the SRAMs in the 66%. Section 10.4 calls the outline 8.00 mm2
       and open, against 6.955 mm2 in sections 8.1 and 8.6. A 3:2 die of
       7 mm2 (3,240.4 um, section 10.3) is no longer narrower than two
       partitions and the channel (3,239.52 um). Section 8.4 puts three
       SRAMs in the column and its table two. The die table's rows sum to
       3,239.52 by 2,135.70 um, 5.76 and 7.56 um short of the die.
     - low
     - Sections 8.4, 8.6 and 10.2 to 10.4 are brought to the redrawn
       floorplan, with the die margins as rows of the table.
     - none needed beyond the text; the die table of section 10.3 adds up
       to the die
   * - T5
     - Rows R3 and R9 are covered by runs of the old floorplan. R3 cites
       65.90% and a die of 8.00 mm2, and R9's fix is a second 70-um corridor
       at the west end, which the redrawn engine no longer has. The test
       plan (section 2.4), *esposende-fsp flat timing* (section 4, placed
       band of 65% to 67% with the SRAMs counted), the open items of
       *esposende-fsp integration notes* and the project's status table
       still give 8.00 mm2 and 67.92%.
     - medium
     - R3 and R9 are covered again by utilization and global routing of the
       redrawn engine, and the documents are brought to the new outline and
       the definition of utilization chosen in row T1.
     - rows R3 and R9 above, and *Run record: outline redesign*
   * - U1
     - A spare flip-flop put to use by a metal-only change is not scanned,
       and the floorplan check left out every flip-flop named ``spare_*``,
       so it would still report every chain complete.
     - medium
     - The floorplan check leaves out only a spare flip-flop whose outputs
       drive nothing. The integration notes say that a change which puts
       one to use stitches it into a chain of its clock through its tied
       scan data and scan enable pins, in metal alone.
     - ``make check-floorplan`` passes with 33 and 52 unused spare
       flip-flops left out; *esposende-fsp integration notes*, section 12
   * - U2
     - The notes said that only a spare flip-flop's data and output are
       rewired. The top holds 306 ``apb_pclk`` registers, and every spare
       flip-flop hangs on ``clk``. Its reset is tied high, though a control
       register must be reset.
     - medium
     - The notes say that a register on ``apb_pclk`` needs its clock pin
       moved to an ``apb_pclk`` leaf, and that a control register needs its
       reset pin joined to the synchronized reset of its domain.
     - *esposende-fsp integration notes*, section 12
   * - U3
     - Nothing holds a later change to the metal layers. Repair during a
       change adds and resizes cells, which changes the base layers, and
       the frozen check of release 1.1 keeps only the outline and pins.
     - medium
     - The notes say that a metal-only change runs no repair that adds
       cells, mends timing with the spare buffers and inverters alone, and
       is signed off with the frozen check keeping ``base_layers`` against
       release 1.1's routed layout.
     - *esposende-fsp integration notes*, section 12
   * - U4
     - One XOR a cluster does not make "a parity bit". Parity over eight
       bits needs seven XORs from seven clusters, hundreds of um apart.
     - low
     - Section 8.7 says that a cluster serves about one gate-level fix and
       that wider logic draws on several clusters.
     - none needed beyond the text
   * - U5
     - The spare check took any tie cell as a spare input's driver and did
       not hold the tie cells to eight inputs. A clock net driven by any
       buffer counted as the clock tree.
     - low
     - The check requires each input on a tie cell of its own cluster with
       eight inputs at most, and traces each spare flip-flop's clock net
       through buffers and an even number of inverters, through no clock
       gate, to the ``clk`` port.
     - ``make check-spares`` passes on both routed levels;
       ``make check-spares-fails`` fails a partition with one spare
       flip-flop's clock moved to a clock gate's output
   * - U6
     - A fix that needs a new signal between the top and a partition cannot
       be made in metal alone, since the partition has no spare pins and its
       pins are frozen.
     - low
     - Sections 8.7 and 12 say so.
     - none needed beyond the text
   * - V1
     - The power changes take 412 to 860 registers out of the partition, so
       its utilization falls to about 58 to 62% in release 1.2's frozen
       outline, outside 66% +- 1 point.
     - high
     - The outline stays, and the miss is listed with its figure and cause
       in ``signoff/pending`` (``partition_utilization``). The design is not
       padded.
     - ``make check-utilization``: 59.92%, listed in release 1.3; release
       1.4 redraws the outline for release 1.3's RTL, 66.20%, passes
   * - V2
     - If frame-done came from the AXI master's count of write responses, the
       next frame's ``cfg_`` values could reach an engine that still holds
       its last job, whose frame constants then stay on the old frame.
     - high
     - Not a fault of this design: the dispatcher ends a frame only when it
       has counted every engine's ``done_valid`` back to no job held, and
       the ``cfg_`` outputs change only at the next processing start. The
       engine asserts that its ``cfg_`` inputs hold while it holds a job and
       that its count stays within two.
     - every bench run of both levels with the assertions (passes);
       ``make check-port-trace`` (passes)
   * - V3
     - Constants registered in a chain behind the pins could miss a change
       made in the cycle of the frame's first ``job_valid``.
     - medium
     - The count rises one cycle after ``job_valid``, so the ``cfg_``
       registers load at the edge that takes the job and the bases and the
       blend band's copies at the next, two stages in all. The assertion of
       V2 fails on any ``cfg_`` change while a job is held.
     - as V2
   * - V4
     - No check showed that release 1.3 keeps release 1.2's timing at the
       ports cycle for cycle.
     - medium
     - ``make check-port-trace`` compares every port at every clock edge of
       every bench run with release 1.2's RTL, from all-zero and all-one
       starts, in make signoff and CI.
     - ``make check-port-trace`` (passes);
       ``make check-port-trace-fails`` (fails a planted change)
   * - V5
     - The gates' test enable is ``scan_mode``, which holds every gate open
       in capture, so a stuck-at fault on a gate enable captures like a good
       chip.
     - medium
     - Not changed. Release 1.2's 607 gates had the same test enable, and
       the specification's modes (6.3) tie it to ``scan_mode``. Listed as a
       weakness of test coverage in the release notes.
     - not covered
   * - V6
     - A gate that drives a leaf cluster of ``buf_2`` loads directly could
       exceed the 150-ps clock slew limit.
     - medium
     - The tree builder drives each gate's sinks through its own leaf
       buffers, and sign-off measures every clock pin.
     - sign-off ``clocks`` at both levels (clock-pin slew at most 150 ps)
   * - V7
     - Port registers behind a gate lag the ungated ones by about 0.3 ns,
       over the top's 0.27-ns port-register skew limit.
     - medium
     - The top's AXI4 port registers and read-beat registers stay on the
       tree of ``clk``. The partition's gated port registers are balanced by
       the tree and judged at its boundary.
     - ``make flat-skew`` at 0.27 ns in both modes; sign-off ``clocks``
   * - V8
     - The engine's insertion delay has little headroom against the target
       that the top's budgets assume.
     - low
     - The top's tree takes each partition's insertion from its views and
       delays the partition clock pins to match (section 6.2).
     - ``make flat-timing`` (every port budget at both corners)
   * - W1
     - Release 1.4 changes the outline after the RTL was frozen and moves
       the 45 west and east pins 49.14 um (``px_power[0]`` from y = 925.68
       to 876.54 um), so the pixel stream's neighbour on the west edge no
       longer lines up with its pins.
     - high
     - The outline change is the release's purpose. The integration notes
       (section 3) list every moved pin with its old and new place, give the
       frame of the places and what a chip aligned by either edge sees, and
       section 14 says the hand-off views replace release 1.3's.
     - ``make check-top-pins`` holds every pin to the record and the rule
       (passes); the hand-off LEF of the release run
   * - W2
     - The integration notes gave the top's mean register arrival at the
       fast corner as 1.095 ns, while the constraints count the I/O delays
       from 1.154 ns, so pixel-input hold (+0.083 ns in sign-off) would
       shrink by 0.059 ns for a chip that aligns to the documented figure.
     - medium
     - Integration notes section 4.2 now give the hand-off constraints'
       delays of ``px_valid`` at each corner and the reference that the
       top's sign-off reports, beside the flat means.
     - ``make check-handoff-timing`` (hand-off constraints equal to flat
       timing within 10 ps); sign-off ``clocks`` figures of the release run
   * - W3
     - The documents claimed release 1.4's release run and its fault
       targets before they were run on the final layouts.
     - medium
     - The fault targets of the pin, aspect and LEF checks ran again on the
       final layouts, and the release figures are those of the clean-clone
       ``make signoff`` of the release (*Run record: release 1.4*).
     - ``make check-top-pins-fails``, ``check-floorplan-aspect-fails``,
       ``check-lef-frozen-fails`` (pass, the checks fail); the release run
   * - W4
     - The histogram SRAMs' clock tap is a level count, not a target
       arrival, and with the tree built for skew alone two levels gave the
       SRAM its clock after its read register (-0.030 ns on the read path).
     - medium
     - The tap is three levels above the nearest leaf at the top, which
       sign-off times at every SRAM pin in both modes and at every corner.
       Choosing the tap by arrival is left for a later release.
     - sign-off ``slack`` at both corners: read paths pass (+0.288 ns on
       ``u_sram_hist_1``), hold at the SRAM inputs passes (0.126 ns at the
       fast corner, ``u_sram_line`` ``A_REN``)
   * - W5
     - ``make check-top-pins`` allowed any move of a west or east pin along
       its edge, so a top that left the pixel pins at release 1.3's places
       above the band would pass.
     - medium
     - The check now holds every west and east pin to the record's place
       shifted with the band's south edge, read from ``u_engine2`` and the
       partition's LEF, and to its shape, within 1 nm.
     - ``make check-top-pins`` (passes); ``make check-top-pins-fails`` fails
       on ``clk`` moved by a TopMetal1 track and on ``px_valid`` moved by a
       Metal3 track
   * - W6
     - The channel sizing counts SRAM nets only. 637 and 456 nets cross the
       mouths of the blend band and window channel against about 546 and 365
       tracks at the global router's derating, and global routing ends with
       1,474 tracks of overflow (869 in release 1.3).
     - medium
     - The specification (section 8.4) says so and gives the measured
       crossings. Detailed routing clears the overflow. No limit on
       overflow by region is set.
     - the router's rule and antenna checks in CI (0 violations); sign-off
       ``drc`` and ``routing``
   * - W7
     - At 66% the partition's free spare clusters spread, and the farthest
       spare of one kind lies 171.7 um from a register (142.8 um in release
       1.3).
     - low
     - Release 1.1's rule judges the cluster's middle, which every register
       has within 142.7 um. Specification section 8.7 and the release notes
       give the figure. Holding the partition's spares before legalization
       is left for a later release.
     - ``make check-spares`` (passes, and reports the figure)
   * - W8
     - The aspect range of 1.40 to 1.60 was only seen to fail at 1.30,
       while the die stands at 1.587, near the upper end.
     - low
     - The fault target now plants a die at 1.65 as well. The range follows
       the requirements' 3:2 within about 0.1.
     - ``make check-floorplan-aspect-fails`` (fails at 1.30 and 1.65)
   * - W9
     - The partitions' clock-pin delay stops at the first buffer count over
       the aim, so ``u_engine1`` lands 0.075 ns after the top's mean, near
       the budgets' 0.10 ns, and the tightest port uses 4.889 of 5.0 ns.
     - low
     - Not changed in this release. Flat timing holds every port to its
       budget in both modes at both corners.
     - ``make flat-timing`` (passes), ``make flat-skew`` (0.190 of 0.270 ns)
   * - W10
     - The run ``test=late_template`` cannot tell the ``template_row``
       mutant from the RTL, since the bench returns data in request order.
     - low
     - The cadence bench now asserts at the ports the premise of the test
       plan's argument, that each block's last window row is requested after
       its template row 15 (*esposende-fsp test plan*, section 6.1).
     - partition cadence bench, all three runs (passes)
   * - X1
     - At ``--release`` the partition's own bench catches 26 of 30 mutants,
       exactly the bar. A pipeline stage in the read requester, whose two
       release 1.2 survivors only the cadence bench caught, would redraw its
       mutants, and one new survivor would leave ``--release`` short.
     - high
     - Mutants are drawn again after each RTL change, and a survivor gets
       assertions bound into the design and added to the main bench's file
       list, or an extra bench with the item listed. The partition's RTL is
       unchanged in release 1.5, so its draw is release 1.4's. The top's
       redraw on the pipelined RTL catches 28 of 30 and 17 of 20 with no
       survivor in the changed code. The sign-off command does not take
       ``--release`` with ``--only``, so the draws were run with ``--only
       mutants`` and the whole ``--release`` runs count the main benches.
     - sign-off ``mutants`` at both levels (passes); ``signoff run
       --release`` at both levels (release notes, section 1)
   * - X2
     - The locked reset cases step the reset one ``clk`` cycle at a time,
       sized at 6.666 ns, so at 5.555 ns their 48 and 64 steps reach only
       13.3 and 17.8 of the 16 and 21.4 ``apb_pclk`` cycles of the windows.
     - high
     - The project's own cases ``reset_main_sweep``, ``reset_apb_sweep`` and
       ``reset_both_sweep`` take 58, 72 and 77 steps at the main period, run
       by an extra bench of the top; the test plan gives each sweep's window.
     - top extra bench, three runs (pass); ``make check-cases`` (passes, and
       fails on one changed line)
   * - X3
     - With the new limits copied alone, CI's ``sdc`` check fails on the
       6.666-ns constraints, and with the period moved too, release 1.4's
       layouts miss setup and CI's routed-slack check fails.
     - medium
     - The first commits carried the limits, the period at 5.555 ns and the
       two ``routed_slack`` rows with the first timing's worst slack
       (-0.787 and -1.013 ns), which left ``signoff/pending`` once the flow
       met timing.
     - CI's ``sdc`` and routed-slack checks
   * - X4
     - The order cited ``m_axi_wdata[26]`` at +0.123 ns as an output-budget
       path, but that slack lies at the port register's D input, a
       full-period path from the band that misses by about 0.99 ns at
       5.555 ns.
     - medium
     - The band-to-port-register class was closed inside the top: the
       frame writer's offer and the arbiters' requests are registered, and
       the write-data ready selects a registered next state. The port
       registers stay within 0.270 ns of the mean, and the write channel's
       shift is listed for the port-trace comparison.
     - sign-off ``slack`` at the top; ``make flat-skew`` (0.162 ns);
       ``make check-port-trace`` (passes with its list)
   * - X5
     - The kit's setup reaches 0.97 ns on the SRAMs' memory and write
       enables and 0.65 ns on the read enables, so an SRAM clock advanced by
       0.6 ns or more takes that much from the enable paths.
     - medium
     - The SRAMs are clocked at a designed arrival 0.9 ns ahead of the
       registers' mean, and every input class is timed at that arrival. On
       the final layouts the worst SRAM input is a partition data input at
       +0.338 ns and a top memory enable at +0.869 ns, with the partition's
       enables at +2.25 ns or more (``flow/sram_input_slack.tcl``,
       *Run record: release 1.5*).
     - sign-off ``slack`` at both levels (passes)
   * - Y1
     - The budgets document said that the top keeps about 2.0 ns of margin
       on the partition's data ports at 5.555 ns. The top's budget stayed at
       3.3 ns, so its margin is still about 2.4 ns on an input and 2.8 ns on
       an output. It is the engine's margin that shrank, to about 1.55 and
       1.2 ns.
     - low
     - The budgets document (section 4.1) gives both levels' margins.
     - ``make flat-timing`` (passes, every budget met)
   * - Y2
     - The budgets document gave the top's functional scan budget as 3.3 ns
       in two places, while the constraints and the sign-off configuration
       use 2.75 ns.
     - low
     - Both places read 2.75 ns, about half of 5.555 ns.
     - sign-off ``slack`` and ``sdc`` at the top (pass)
   * - Y3
     - The port-trace list frees the pixel channel, so no check held
       ``px_ready`` to the interface's causes. A copy of the pixel input that
       drops ``px_ready`` for a cycle after every pixel with
       ``px_power[5:0]`` = 5 passed the workload at 889 px/kcycle and most
       of the comparison.
     - low
     - ``make check-px-ready`` binds a monitor into the top bench that
       counts every cycle of ``px_ready`` low by cause (reset or clearing,
       a frame that may not start, the writer full) from the design's state
       and fails on a low cycle with no cause. It runs in CI and in ``make
       signoff``.
     - ``make check-px-ready`` (five runs, 0 unexplained low cycles);
       ``make check-px-ready-fails`` (fails on the planted drop)
   * - Y4
     - The test plan said that the ``BASE`` sweep's folded phase puts the
       reset 0.045 ns after the edge, while the bench waits 0.3 ns plus
       the phase, which gives 0.345 ns.
     - low
     - The test plan says 0.345 ns.
     - top bench ``test=reset_apb`` and ``test=reset_apb_sweep`` (pass)
   * - Z1
     - In the first form the status copy's reset was ``rst_n`` or
       ``apb_presetn`` through a third reset synchronizer. In shift, test
       mode bypasses it, so ``rst_n``, timed from ``clk``, reached 62 reset
       pins on ``apb_pclk`` under the crossings' 5.555 ns bound and missed
       it by up to 6.97 ns.
     - high
     - The copy is cleared synchronously from a level synchronizer of
       ``rst_n`` on ``apb_pclk``, whose input test mode holds high, so no
       reset crosses the domains in shift.
     - sign-off ``slack`` in shift at the top (passes)
   * - Z2
     - In the first form the copy's reset was low only while both pins
       were, so ``apb_presetn`` held for 400 ns with ``rst_n`` falling
       0.1 ns before its release gave a 0.1 ns pulse, under the reset
       pulse width of the kit's flip-flops, on the synchronizer and 57
       copy bits.
     - medium
     - No reset of the copy is built from two pins. The level synchronizer
       clears it synchronously, so a short overlap at most delays the clear
       by one ``apb_pclk`` cycle.
     - top bench ``test=reset_both``, ``test=reset_status_apb_sweep`` and
       ``test=reset_status_main_sweep`` (pass)
   * - Z3
     - A main reset alone left the copy holding the frames and statistics
       of before the reset (``FRAMES`` 0x2, ``LAST`` 0x8000_00F3 with
       ``rst_n`` held 2,000 ns), values older than 16 ``apb_pclk`` cycles,
       and the first read after the release still returned them.
     - medium
     - The copy is cleared within 4 ``apb_pclk`` cycles of the assertion of
       ``rst_n``, so reads during and after it return the main domain's
       reset values (*esposende-fsp interface*, section 7.3).
     - top bench ``test=reset_status_main_sweep`` (passes; 15 of 15 first
       reads failed on release 1.5's RTL)
   * - Z4
     - No run read a main-domain register as the first access after a
       reset, and every case read waits 60 ``clk`` cycles after a reset, so
       release 1.5's RTL passed every reset run.
     - medium
     - Two sweep cases of the extra bench reset one domain alone with no
       ``ID`` read and start a read of ``STATUS``, ``FRAMES``,
       ``IRQ_STATUS`` or ``LAST`` as the reset ends, so that it completes in
       the first cycle in which ``apb_pready`` is high, and compare it with
       the main domain's value exactly.
     - top bench ``test=reset_status_apb_sweep`` and
       ``test=reset_status_main_sweep`` (pass; all 73 first reads failed on
       release 1.5's RTL)
   * - Z5
     - The interface (sections 7.3 and 8.1), the specification (6.5, 7.1
       and 7.2), the constraints' comments and the crossing reasons still
       described a copy reset by the APB reset.
     - low
     - All of them describe the copy's clear from ``rst_n``.
     - read against the RTL
