.. ===========================================================================
.. specification.rst : structure, floorplan, clocking and budgets
.. ===========================================================================

===========================
esposende-fsp specification
===========================

1 Design
========

esposende-fsp is the flash-artifact suppressor and motion-compensated
persistence stage of a power Doppler ultrasound ASIC, in IHP SG13G2. The
requirements ask for 150 MHz, and release 1.5 is a 180 MHz grade of it. It takes frames of up to 512 lines by 1,024 samples from the Doppler
estimator, each pixel carrying an 8-bit B-mode sample and a 16-bit log power.
It writes each frame to an external frame store through a 64-bit AXI4
master, scales down the power of flash frames, and writes back a persisted
power map that follows the tissue's motion from frame to frame. Software
configures it through an APB4 register file on its own clock.

The ports, registers and bit-exact algorithms are given in *esposende-fsp
interface*. This document describes the structure behind them, with its
floorplan, clocking, resets and budgets, and derives the main sizes and
margins.

1.1 Levels
----------

The design has two levels. The top holds the input, statistics, dispatch and
AXI4 units. The hardened partition ``fsp_engine``, called the engine here, is
placed four times, and each engine searches, warps and blends blocks of 32 by
32 pixels. The cell counts below are the estimates from which the floorplan
was drawn (section 10).

=========== ================== ================================ ================ ======
level       module             instances                        cells (estimate) SRAMs
=========== ================== ================================ ================ ======
top         ``esposende_fsp``  1                                26,500           3
partition   ``fsp_engine``     ``u_engine0`` to ``u_engine3``   25,500 each      6 each
=========== ================== ================================ ================ ======

In all the design holds about 128,500 cells (26,500 + 4 x 25,500) and
27 SRAMs (3 + 4 x 6).

1.2 Sizing parameter
--------------------

``LANES`` is the number of SAD lanes in each engine. It may be 8, 16 or 32,
and 32 is planned. Each lane evaluates one candidate displacement at four
pixels a cycle, so a block search takes 65,536/``LANES`` cycles of passes.
``LANES`` is fixed when the first synthesis has counted the cells and their
area. Section 10.1 shows that 16 is the smallest value that reaches the
throughput target.

1.3 SRAMs
---------

The design uses three SRAM macros of the kit, each behind a wrapper.
Their sizes set the floorplan.

======================== =========== ================== ===== ===============================
wrapper                  macro       size (um)          count use
======================== =========== ================== ===== ===============================
``fsp_sram_1p_256x64``   1P 256x64   784.48 x 118.78    20    window, power and persist, 5 an engine
``fsp_sram_1p_256x32``   1P 256x32   416.64 x 118.78    5     template, 1 an engine, and line buffer
``fsp_sram_2p_256x32``   2P 256x32   702.83 x 136.97    2     histogram
======================== =========== ================== ===== ===============================

2 Data flow
===========

2.1 Phases
----------

A frame passes through three phases. Input of frame N+1 runs while frame N
is processed.

1. Input. Pixels arrive on the ``px_`` link at up to one a cycle. The frame
   writer packs the 16-bit power and the 2x2-decimated B-mode (H/2 lines of
   W/2 samples) into 8-beat write bursts. The decimator keeps one
   full-resolution B-mode line in the line buffer. The histogram counts the
   upper eight bits of each power sample into the SRAM of this frame's
   parity.
2. Statistics. When the input ends, the statistics unit scans and clears the
   histogram and finds the 95th-percentile bin. It compares the bin with the
   mean of the previous eight frames' percentiles and computes the frame's
   weight, an unsigned Q1.15 number in which 0x8000 is 1.0 and means no
   surge.
3. Processing. The dispatcher hands the frame's blocks in raster order to the
   engines. Each engine loads its block, searches the previous frame for the
   block's motion, fetches the previous persisted map at the winning offset,
   blends it with the weighted current power and writes the result back. The
   frame is done when all its blocks have been written and all their writes
   have their responses.

Section 4 gives the rules that order these phases across frames.

2.2 AXI4 traffic
----------------

The read channel carries only the engines' loads and warp fetches. The write
channel carries the input and the write-back. The table below gives the beats
of a full frame of 512 by 1,024 pixels, which has 512 blocks.

=============================== ===================== =======
traffic                         beats a frame         channel
=============================== ===================== =======
power, input                    131,072               write
decimated B-mode, input         16,384                write
persisted map, write-back       131,072               write
engine loads and warp fetches   442,368 to 458,752    read
=============================== ===================== =======

At the target of 0.8 output pixels a cycle a frame takes 655,360 cycles
(524,288/0.8). The read channel is then busy for at most 70% of the cycles
(458,752/655,360) and the write channel for 42.5% (278,528/655,360).

3 Engine
========

3.1 Steps per block
-------------------

Each engine works on one block at a time and loads the next block while it
searches. The steps and their AXI4 traffic are listed below for a block away
from the frame's edges.

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - step
     - SRAM
     - AXI4 traffic per block
     - beats
   * - load template, the block's 16x16 half-resolution B-mode
     - ``template`` 256x32
     - 16 read bursts of 4 beats, 32-bit narrow transfers
     - 64
   * - load current power, 32x32 at 16 bits
     - ``power`` 256x64
     - 32 read bursts of 8 beats
     - 256
   * - load search window, the previous frame's 48x48 half-resolution B-mode
     - ``window_a`` and ``window_b`` 256x64, alternate 8-pixel words
     - 48 read bursts of 6 beats
     - 288
   * - search 1,024 displacements, -16 to +15 half-resolution pixels in x and y
     -
     - none, 65,536/``LANES`` cycles of passes
     - 0
   * - fetch warp, the previous persisted map at twice the winning offset
     - ``persist_0`` or ``persist_1`` 256x64, ping-pong by block
     - 32 read bursts of 8 (even dx) or 9 (odd dx) beats
     - 256 or 288
   * - blend in place and write back
     - the same persist SRAM
     - 32 write bursts of 8 beats
     - 256

A block thus needs 864 read beats at an even winning dx and 896 at an odd
one. Edge blocks need fewer, because window rows are clipped to the frame.

3.2 Loads and stalls
--------------------

A load beat is written into its SRAM in the cycle it arrives, because the
read return has no buffer. A write always takes the SRAM's port, and the
search stalls for one cycle when it needs that SRAM in the same cycle. Only the template and window loads go into
SRAMs that the search reads, so a block has at most 64 + 288 = 352 stall
cycles.

The template SRAM is written with 32-bit narrow transfers, since a 64-bit
beat would need two writes to a 32-bit SRAM. It has four 64-word slots, and
the next block's template goes into a free one. Two windows need 576 words
and the two window SRAMs hold 512, so the next block's window is written into
rows that the current search has finished with. Window row j is last read
at dy = j - 16, so rows 0 to 31 become free one by one and rows 32 to 47 only
when the search ends.

A window row that overhangs the frame is clipped to it, and a row outside the
frame is not read. Edge blocks therefore fetch fewer and shorter bursts, and
no burst leaves its buffer or crosses a 4 KB boundary. A read is requested
only when its SRAM has room for all its beats, so ``m_axi_rready`` stays
high and no beat waits.

3.3 Search
----------

The search walks dy in the outer loop and groups of ``LANES`` adjacent dx
within it. A pass covers the 16 template rows at four cycles a row, so it
takes 64 cycles. The window row register shifts by four pixels a cycle, and
lane l always reads pixels l to l+3 of it, so the lanes need no
multiplexers. A second 48-pixel register loads the next row in three of the
four shift cycles, 16 pixels a cycle from the two window SRAMs, and is copied
into the shift register at each row boundary.

Each lane is pipelined in two stages: the sum of its four absolute
differences, taken in one cycle, and the accumulator. The accumulator has 16
bits, because a SAD is at most 256 x 255 = 65,280. The SRAMs' read words and
the template word wait one cycle in a stage ahead of the row registers, so a
lane sum reaches its accumulator in the same cycle as with the three lane
stages of release 1.2, and every port keeps its timing. A minimum unit
compares the lane sums at the end of each pass. All SRAM reads are registered
at the SRAM's pins, because the macros' clock-to-output is about 5.2 to 5.5 ns
at the slow corner, and the second row register hides the extra cycle.

A search takes a 4-cycle preload of the first window row and then
32 x 32/``LANES`` passes, that is 65,536/``LANES`` cycles of passes. Besides
its passes and stalls a block takes up to 13 + ``LANES`` cycles more: the
start cycle, the preload, seven cycles for the last read to reach the lane
sums, one cycle a lane for the minimum unit and one for its result. The
cycles a block are listed below for each allowed value.

========= ======== ================= ============== ========= ======================
``LANES`` passes   cycles of passes  stalls, most   overhead  cycles a block, most
========= ======== ================= ============== ========= ======================
8         128      8,192             352            21        8,565
16        64       4,096             352            29        4,477
32        32       2,048             352            45        2,445
========= ======== ================= ============== ========= ======================

3.4 Eligibility and ties
------------------------

A candidate that needs a pixel outside the frame is not eligible, so a warp
fetch always lies inside the frame. (0, 0) is always eligible. When (0, 0) is
among the candidates with the least SAD it wins, and other ties go to the
first candidate in scan order. Without this rule a uniform, stationary block
would pick (-16, -16) and drag the persisted map across the image frame after
frame (*esposende-fsp design review*, row S1). The exact rule is in *esposende-fsp
interface*, section 6.4. In frame 0 there is no search, the winner is (0, 0)
and the blend takes the weighted current power alone.

3.5 Warp, blend and write-back
------------------------------

The warp is fetched at twice the winning offset, since the search works at
half resolution. At an odd dx the offset is 4 bytes out of 8-byte alignment,
so a warp row arrives as 9 beats. Each beat is written whole into one word,
and the lower half of the ninth beat joins the row's first word under the bit
mask. ``fsp_blend`` realigns the row as it reads it. No beat waits for another,
which keeps each beat on the path of section 9.2.

The blend writes its result into the persist SRAM in place, and
``fsp_write_back`` sends it as 32 bursts of 8 beats. The two persist SRAMs
alternate by block, so the next block's warp can be fetched while the current
one is written back. An engine writes its persisted rows only after the warp
rows it read for them, and raises ``done_valid`` for a job only when all 32
write responses of the job have arrived.

4 Frame store and ordering
==========================

4.1 Buffers
-----------

The frame store is a 5 MB region at the programmed base, which is a multiple
of 1 MB. It holds three half-resolution B-mode buffers of 128 KB, two power
buffers of 1 MB and two persisted-map buffers of 1 MB, at fixed offsets. Lines
are stored at the stride of their maximum length (512 bytes for B-mode, 2,048
bytes for power), so each line lies inside one 4 KB page and no burst crosses
a line. The offsets and byte lanes are given in *esposende-fsp interface*,
section 2.

Frame N writes B-mode buffer N mod 3 and power buffer N mod 2, reads B-mode
buffer (N-1) mod 3 and persisted buffer (N-1) mod 2, and writes persisted
buffer N mod 2. B-mode needs three buffers because the input of frame N+1
writes one while the processing of frame N reads two.

4.2 Ordering rules
------------------

Three rules keep all reads on data whose writes have completed. They are
listed below with the hazard that each one closes.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - event
     - condition
     - hazard closed
   * - input of frame N starts
     - frame-done of frame N-2 (none for frames 0 and 1)
     - frame N-2 reads power N mod 2, and B-mode N mod 3 as the B-mode of
       its previous frame
   * - processing of frame N starts
     - input of N complete with every write response, statistics of N
       ready, frame-done of N-1
     - frame N reads its input, its weight and the persisted map of N-1
   * - frame-done of frame N
     - every block of N written, with every write response received
     - frame N+1 reads the persisted map of N

While the first rule is not met, and the input is between frames,
``px_ready`` is low. The exact rules are in *esposende-fsp interface*,
section 5.1.

4.3 Frame contexts
------------------

Processing of frame N and input of frame N+1 run together, so the design keeps
two frame contexts. A context holds the geometry, base, persistence factor,
surge threshold, buffer indices and weight of one frame. The configuration
registers are copied into a context when the frame's first pixel is accepted.
Input and statistics fill the context, and it passes to the dispatcher and
engines when processing of that frame starts.

4.4 Restart
-----------

A restart makes the next frame frame 0. It occurs when ``CTRL.ENABLE`` rises,
and when a frame starts whose base or geometry differ from those of the
previous frame. Frame numbers, and with them the buffer indices, start again
from 0, so the first rule of section 4.2 no longer protects the buffers of
the old sequence. The first frame after a restart or enable therefore waits
until every earlier frame has reached frame-done and all of its reads and
writes have completed. Meanwhile ``px_ready`` is low and ``STATUS.DRAINING``
is high. A restart also clears the statistics history.

Whether the next frame is a restart is decided from the main domain's copy of
the base and geometry while the input waits between frames. The same copy
becomes the frame's context when its first pixel is accepted.

4.5 Protocol model
------------------

The ordering rules, the per-ID ordering of AXI4 and the buffer rotation are
model-checked in Murphi, and the models are described in *esposende-fsp
protocol model*. One model covers the messages between the frame writer, the
dispatcher, two engines and an AXI4 fabric that keeps order within an ID and
reorders across IDs, at two frames in flight and two blocks a frame, with a
restart during processing. The second follows the write-response tracking
pipeline cycle by cycle. They check that no buffer is overwritten while it is
read, that every read returns the intended frame's data, that frame-done
rises in order and only after all responses, and that no state deadlocks.
``make model`` runs them. The models have not been run yet, and their
findings and the decisions taken in writing them will be added here.

5 Units
=======

5.1 Top
-------

The top contains the units below, listed from the west edge of the band to
its east edge.

======================== ===================================================================
unit                     function
======================== ===================================================================
``fsp_pixel_in``         ``px_`` link, frame and line counting against the programmed geometry
``fsp_decimator``        2x2 B-mode average with the line buffer (1P 256x32)
``fsp_frame_writer``     packs power and decimated B-mode into 8-beat write bursts
``fsp_axi_master``       read arbiter over four engines, write arbiter over five sources,
                         ID map, AXI4 port registers and write data slice, response tracking
``fsp_read_fanout``      registered distribution of read data to the engines, with a valid
                         for each engine from the read ID
``fsp_dispatcher``       block sequencing, engine allocation, ordering rules of section 4
``fsp_histogram``        read-modify-write counting in two 2P 256x32 SRAMs, ping-pong by frame
``fsp_statistics``       percentile scan, eight-frame history, sequential divider for the weight
``fsp_apb_regs``         APB4 register file on ``apb_pclk``, with the handshakes to ``clk``
``fsp_status``           status outputs and interrupt
======================== ===================================================================

The histogram counts one pixel a cycle, repeated bins included, although its
SRAM read data is registered. A read on port A, the registered data, the
increment and the write on port B take three cycles, so the pipeline forwards
the in-flight counts of the same bin. It also forwards across a read and a
write of one address in the same cycle, which the SRAM does not resolve.
After each main reset both histogram SRAMs are cleared through port B in
256 cycles, while ``px_ready`` is low.

The statistics unit compares the percentile with the eight-frame history.
For a surge it divides ``C * 4096`` by the percentile in a restoring
divider, one quotient bit a cycle, where ``C`` is the sum of the history
plus eight times ``SURGE.THRESHOLD``. The weight register is loaded with that
quotient bounded below at 0x2000, so a quotient under 0x2000 loads 0x2000.
The bound leaves the history entry (``C >> 3``) and the surge flag as they
were. ``LAST.WEIGHT`` and the frame context both take the weight from that
register, so the blend uses the bounded weight. The bound came with release
1.2, which changes the function in the metal layers alone. The exact rule
is in *esposende-fsp interface*, section 6.3.

The percentile scan adds 20 times each bin's count to a running sum of 25
bits and compares the sum with 19 times the pixel count. From release 1.5
the sum is held in two parts split at bit 10. The low part is added one
cycle ahead, beside the scaling, and its carry enters the high part together
with the same bin, so the high part equals bits 24:10 of the whole sum in
every cycle. The comparison needs only those bits, because the target has
no bits below bit 10, and the percentile comes out in the same cycle as
before.

The frame writer offers its next burst to the write arbiter from registers.
The offer is formed one cycle after the burst's descriptor is queued, and
it is withdrawn for one cycle after each grant while the queues take the
grant in. The pixel input decides ``px_ready`` one cycle ahead, for the
pixel held in its input register and for the one that may be accepted in
the same cycle. Three outcomes are formed from registers (no pixel
accepted, a pixel without ``px_sof``, a pixel with it), and ``px_valid``
and ``px_sof`` only choose among them, which gives the same decision as
before in fewer gates behind the pins.

5.2 Engine
----------

The engine contains the units below.

======================== ===================================================================
unit                     function
======================== ===================================================================
``fsp_engine_ctrl``      job sequencing
``fsp_read_requester``   load and warp bursts, placement of odd-offset warp beats
``fsp_sad_array``        ``LANES`` instances of ``fsp_sad_lane`` and the two row registers
``fsp_sad_minimum``      least eligible SAD of each pass, tie rule
``fsp_blend``            realignment of warp rows, weighting and blend
``fsp_write_back``       persisted-row write bursts
======================== ===================================================================

SRAMs, clock gates and synchronizers sit behind wrappers (``fsp_sram_*``,
``fsp_clock_gate``, ``fsp_sync``, ``fsp_reset_sync``), so the kit's cells
appear only there.

6 Clocking
==========

6.1 Clocks
----------

The design has two clocks, which are asynchronous to each other. Their
periods in the two modes are listed below.

============= ============= ====================== ==============
clock         port          functional             scan shift
============= ============= ====================== ==============
``clk``       ``clk``       5.555 ns (180 MHz)     40 ns (25 MHz)
``apb_pclk``  ``apb_pclk``  20 ns (50 MHz)         40 ns (25 MHz)
============= ============= ====================== ==============

Setup is timed at the slow corner (1.08 V, 125 C) with OCV and hold also at
the fast corner. The clock uncertainty is 200 ps for setup and 50 ps for hold.
The main period is set once, in ``constraints/main_period.sdc``, which both
levels' constraints read and make passes to the benches and the own
checks. Releases 1.0 to 1.4 ran it at 6.666 ns (150 MHz). The 5.555-ns grade
carries 240 frames a second at 0.8 pixels a cycle with the same 14% margin
(section 10.1).

6.2 Clock trees
---------------

The top's clock root for ``clk`` lies at the centre of the band, equally far
from the four engine clock pins. Each engine builds a tree to a target
insertion delay, and the top's tree treats each engine clock pin as a sink
with that delay behind it. The top's registers beside a pin segment and the
engine's port registers then see the clock edge at the same time. The target
and the port budgets are given in *esposende-fsp partition budgets*.
From release 1.4 the top's tree is built for skew alone, without regard to
the data paths.

An SRAM's read data arrives up to 5.44 ns after its clock at the slow corner
with the derate, so at 5.555 ns each SRAM is clocked at a designed arrival
0.9 ns ahead of the registers' mean arrival at the slow corner. After the
tree is built, the clock-tree stage hangs each SRAM clock pin on a buffer of
its own beside the pin, fed from the tree net within a reach (900 um in the
partition, 350 um at the top) whose arrival, with that buffer and its wire,
lies nearest the aim, and adds delay buffers beside the pin while the
arrival is more than half a step early. The stage prints each SRAM's
arrival against the aim. The SRAMs' inputs give up the advance, and their
setup is timed against the early clock: the enables (``A_MEN``, ``A_WEN``,
``A_REN`` and the ``B_`` pins), whose setup reaches 0.97 ns, have the least
margin, and the run record lists each pin class's worst slack. Releases up to 1.4 took the SRAMs' clock a fixed
number of levels above their nearest leaf, which at 5.555 ns left them no
advance (*Run record: release 1.5*).

Register groups that load only under an enable are clocked through
``fsp_clock_gate``, a latch-based ``sg13g2_slgcp_1`` with a test enable.

6.3 Modes
---------

The design is timed in two modes, set by the test inputs as below.

======== ============= =========== ==============================================
mode     ``scan_mode`` ``scan_en`` behaviour
======== ============= =========== ==============================================
func     0             0           functional operation
shift    1             1           all chains shift at 25 MHz
======== ============= =========== ==============================================

``scan_mode`` bypasses the reset synchronizers, so each reset pin acts
directly, and drives the test enable of all clock gates, so all gated
clocks run.

6.4 Scan chains
---------------

Every flip-flop is a scan flip-flop, and no chain mixes the two clock
domains. Each engine has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``. The top stitches them with its registers into five
chains, as listed below. The chain lengths follow from the first synthesis.

======= ============== =====================================================
chain   clock          contents
======= ============== =====================================================
0 to 3  ``clk``        chain c holds top registers and, in series, the
                       four chains of engine c
4       ``apb_pclk``   the ``apb_pclk`` registers of ``fsp_apb_regs``
======= ============== =====================================================

6.5 Clock-domain crossings
--------------------------

The two clocks share no paths but the two handshakes of ``fsp_apb_regs``
and the reset synchronizers. One handshake copies the configuration registers
and ``IRQ_STATUS`` clears to ``clk``. The other copies the read-only
registers and ``IRQ_STATUS`` back to ``apb_pclk``. Both use a four-phase
request and acknowledge through ``fsp_sync``. The configuration copy is
repeated for as long as both domains are out of reset, and the status copy
for as long as the main domain is, so either side recovers from its own
reset alone.

The status copy's receiving side on ``apb_pclk`` (its request synchronizer,
its acknowledge and the registers that reads return) mirrors the main
domain, so the APB reset does not touch it. ``rst_n`` crosses to ``apb_pclk``
as a level through a third ``fsp_sync`` and clears it synchronously, within
4 ``apb_pclk`` cycles of its assertion. An APB reset alone then leaves the
copy running, and the first read after it current, and no asynchronous reset
meets a read of these registers. No reset is built from both reset pins,
since a short overlap of the two would give a pulse under the flip-flops'
minimum reset width. In test mode the level is held high, so no reset
crosses the domains in shift.

Each handshake carries its payload from holding registers that the sending
domain's reset does not clear. The sender rewrites them only while the
receiver cannot be sampling, that is after it has seen the acknowledge of the
previous copy fall. A reset of the sending domain in the middle of a copy
therefore cannot change the payload while the receiver captures it. With
payload registers that the reset clears, bits would clear at different times
and the receiver could capture a mixture of old and cleared values
(*esposende-fsp design review*, row S3).

7 Resets
========

7.1 Effect of each reset
------------------------

``rst_n`` resets the main domain and is also the AXI4 interface's reset, so
the frame-store fabric is reset with it. ``apb_presetn`` resets the APB
domain. Both are asserted asynchronously and released through a two-stage
synchronizer (``fsp_reset_sync``) in their own domain. ``rst_n`` also clears
the status copy on ``apb_pclk`` through a level synchronizer (6.5). Each engine receives
the top's synchronized main reset. The table below summarizes what each
reset does alone. *esposende-fsp interface*, section 8.1, gives the exact
outcome.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every frame in flight is lost and no AXI4 transaction is outstanding
       afterwards. Histograms, history, ``IRQ_STATUS``, ``FRAMES`` and
       ``LAST`` return to their reset values. Configuration registers keep
       their values, and with ``CTRL.ENABLE`` set the next frame is frame 0 of
       a new sequence. Reads of the status registers return reset values
       within 4 ``apb_pclk`` cycles of the assertion.
   * - ``apb_presetn`` alone
     - Configuration registers return to their reset values, so ``ENABLE``
       falls in the main domain within 16 ``apb_pclk`` cycles of the release.
       The main domain keeps its frames and state, and the status copy keeps
       following it.

While a domain is in reset, and until its synchronized reset is released, no
port of that domain accepts a transfer. ``px_ready``, ``m_axi_rready``,
``m_axi_bready`` and ``apb_pready`` are low, and so are the AXI4 address and
data valids. After the release of ``rst_n``, ``px_ready`` stays low for the
256 cycles of the histogram clear.

7.2 Minimum length
------------------

Each reset must be held low for at least 8 cycles of ``apb_pclk`` and
8 cycles of ``clk``, which is 160 ns in functional mode
(*esposende-fsp interface*, section 8.1). The length follows from the two
handshakes of section 6.5. A reset of the main domain puts its side of both
handshakes into the reset state, and a reset of the APB domain its side of
the configuration handshake. The other domain must see that state before
the release, or the two sides would resume out of step. The status copy's
clear must also pass its level synchronizer, which takes at most three
``apb_pclk`` cycles. A level
crosses a two-stage synchronizer in at most three cycles of the receiving
clock, two stages and one cycle of phase. For a handshake to return to a
state that both sides agree on, the reset level must cross to the other
domain and the other domain's answer must cross back, which takes at most six
cycles of the slower clock. The two handshakes run in parallel. Eight cycles
leave two cycles of margin, and 8 cycles of ``apb_pclk`` (160 ns) also
cover 8 cycles of ``clk`` (44.4 ns at 5.555 ns). With both clocks at 25 MHz the same rule
gives 320 ns.

7.3 Pixel link after reset
--------------------------

After the reset and the histogram clear, pixels are accepted and discarded
until one arrives with ``px_sof``. The estimator is not reset with the
design and may be in the middle of a frame. Holding ``px_ready`` low until
``px_sof`` would hang the link, since the estimator offers the next pixel and
waits for it to be taken. Counting a frame from the first pixel would split
every later frame (*esposende-fsp design review*, row S4). A ``px_sof``
inside a frame is taken as a normal pixel and sets ``PIXEL_ERROR``. A frame
whose ``px_sof`` is missing is discarded, because pixels between frames are
discarded until the next ``px_sof``. *esposende-fsp interface*, section 3.2,
lists the outcome of each marker condition.

8 Floorplan
===========

8.1 Die
-------

The die is 3,245.28 um by 2,044.98 um (section 8.6). The four partitions
stand in two rows with the top's band between them, so each engine faces the
band and the AXI4 master at its centre. The regions are listed below from
north to south.

====================== ========================================= ===========================================
region                 place                                     contents
====================== ========================================= ===========================================
north port strip       15.12 um along the north edge             pin wires, and input buffers and diodes above the channel
north row              ``u_engine0`` west, ``u_engine1`` east    partitions
band                   351.54 um across the die's middle         all top logic and its three SRAMs
south row              ``u_engine2`` west, ``u_engine3`` east    partitions
channels               39.84 um between the partitions of a row  routing and top power only
====================== ========================================= ===========================================

The pixel stream enters on the west edge, AXI4, APB, clock and reset on the
north edge, and the status and test ports on the east edge. Release 1.4
shrinks the die with the partitions and keeps its width, band and port
strip. Each of the 392 signal pins is placed from a record of release 1.3's
routed top (``make pin-record``) by a fixed rule, because the pin placer's
choice within a region follows the netlist. North pins keep their places,
since the die keeps its width. West and east pins keep their distance from
the band's south edge, so they lie 49.14 um further south than in release
1.3. Every pin keeps its edge, its order along it, its layer and its shape,
and ``make check-top-pins`` holds the routed top to the record. The
partition's pins follow its fixed pin order.

Every switching port of the top has a buffer of its own, and the wire from
the pin to it is kept as placed. An input's buffer takes the free row site
nearest its pin, the inputs in order of their slack at placement, so that
the W ready buffer stands above the channel between the north partitions,
570 um of wire from its pin. The AXI4 ready and valid inputs have 16x
buffers. An output's buffer stands under its pin in the band, except those
of the W channel, which stand beside their port registers. The W ready
input reaches the data outputs through those registers, so they are clocked
0.18 ns after the top registers' mean, within the port-register skew limit
of 0.27 ns.

8.2 Partition orientations
--------------------------

One partition view serves all four positions. Its pins lie in one segment at
the east end of its north edge, and the instances are oriented as below so
that each pin segment lies at the die's vertical centre line, facing the
band.

============= ============ =========== ==============================================
instance      row          orientation pin segment
============= ============ =========== ==============================================
``u_engine0`` north, west  MX          south edge, east end
``u_engine1`` north, east  R180        south edge, west end
``u_engine2`` south, west  R0          north edge, east end
``u_engine3`` south, east  MY          north edge, west end
============= ============ =========== ==============================================

In each instance the pin nearest the view's east end is nearest the centre
line, so the bus order along the segment, counted from the centre line, is
the same for all four. The segment holds all 272 pins of the engine.

8.3 Band
--------

The band holds, from west to east, the pixel input, the decimator and line
buffer, the frame writer, then the AXI4 master, read fan-out and dispatcher
at the centre, then the histogram, the statistics unit, the APB registers and
the status outputs. The two 2P SRAMs of the histogram are stacked with their
pins facing each other, which takes 349.54 um of the band's height with their
halos, pin strips and the 52.92-um channel between them. The top has no
utilization target, and its band is sized for a density of 70%, its cells'
area over the band's area open to them.
The ``clk`` root is at the band's centre (section 6.2).

8.4 Engine floorplan
--------------------

The six SRAMs of an engine take a third of the partition, and none of them
can be turned, so their pin edges run east to west and their nets leave
them only on the horizontal layers or straight up and down. The partition is
therefore arranged as a column of SRAMs at its west edge beside a logic
column, with the two widest rows on its north and south edges. The SRAMs are
listed below from north to south.

=========== ============================ ============= ==========================================
row         SRAMs                        pins face     channel or band in front of the pins
=========== ============================ ============= ==========================================
north edge  ``window_a`` west,           south         window channel (``window_a``), logic
            ``template`` beside it                     column (``template``)
column      ``window_b``                 north         window channel, 140 um
column      ``power``                    south         blend band, 210 um
south edge  ``persist_0`` west,          north         blend band, which runs the whole width
            ``persist_1`` east
=========== ============================ ============= ==========================================

``window_b`` and ``power`` stand back to back. The window channel, between
``window_a`` and ``window_b``, opens east into the SAD array, and the
template faces the array from the north edge. The blend band, between the
persist row and ``power``, holds the blend and write-back units under the
logic column's south end. The pin segment lies at the east end of the north
edge, above the interface registers.

The kit's SRAMs are never rotated. Their pins lie on the macro's south edge
in R0, so a macro whose pins face north is placed MX and one whose pins face
south is placed R0.

Because the column blocks Metal1 to Metal4, a channel's nets leave it only
through its east end on Metal3 and Metal5, about 2.6 tracks per micron of
channel height at the global router's settings. Each SRAM brings about 140
nets (64 read data, 64 write data, address and controls) and the persist
SRAMs 64 more for the bit mask, so a channel shared by two SRAMs needs about
110 um besides the two 11.34-um pin strips. Two earlier arrangements failed
global routing on that count: six SRAMs in the column with four channels of
30 to 60 um left up to 928 nets against 351 tracks at a channel's mouth, and
fencing the channels for the SRAMs' read registers kept other logic out but
left the blend band over capacity and the read registers too far from their
SRAMs. With ``window_a`` and the template on the north edge, the column holds
``window_b`` and ``power`` alone (*Run record: outline redesign*).

The window channel and the blend band share the height that 66% leaves at
the core's width, 350.52 um from release 1.4 on (399.66 um in releases 1.0
to 1.3). The window channel serves two SRAMs and needs about 130 um by the
count above. The blend band's west end serves ``persist_0`` and ``power``
(about 344 nets, so 155 um) and also holds the blend and write-back units.
On release 1.3's routed partition 687 nets crossed the blend band's mouth
(3.0 per um) and 470 the window channel's (2.8 per um), and global routing
left most of its overflow at the blend band's west end. Two splits were
judged at placement and global route, and both routed without a rule or
antenna violation, as listed below (*Run record: release 1.4*).

============================ ============== ============== ==============
quantity                     release 1.3    split A        split B (used)
============================ ============== ============== ==============
blend band                   228.98 um      202.52 um      210.08 um
window channel               170.68 um      148.00 um      140.44 um
placed setup, slow corner    +0.505 ns      +0.408 ns      +0.410 ns
global route overflow        869 tracks     1,657 tracks   1,474 tracks
routed wire                  2.005 m        1.965 m        1.952 m
nets at the blend band mouth 687            603            637
nets at the window mouth     470            489            456
============================ ============== ============== ==============

Split B keeps more of the blend band, where release 1.3's overflow lay, and
gives the lower overflow, the shorter wire and the better routed setup
slack (+0.337 against +0.292 ns in the flow). The counts of SRAM nets above
leave out the logic placed inside the channels, whose nets cross the mouths
too. At the global router's 2.6 tracks per um, split B's channels offer
about 546 and 365 tracks at their mouths, against the 637 and 456 nets that
cross them when routed. Global routing therefore ends with overflow at the
west ends of the window channel and the blend band and along the column's
east edge, and detailed routing, which uses more of the tracks, clears it
with no rule violation.

8.5 Layers and power grid
-------------------------

The routing layers of each level are listed below.

=========== ===================== ========================= ==================
level       signals               power grid                supply pins
=========== ===================== ========================= ==================
partition   Metal1 to Metal5      Metal5 and TopMetal1      TopMetal1
top         Metal1 to TopMetal1   TopMetal2 for chip power  TopMetal2
=========== ===================== ========================= ==================

The partition's abstract leaves TopMetal1 free between its straps. The top
carries the AXI4 and APB nets from the north edge to the band on TopMetal1,
over the north partitions and in the channel. The SRAMs need Metal5 straps
across their Metal4 supply pins.

8.6 Outline
-----------

The outline was first fixed at RTL freeze from the synthesized netlists at
``LANES`` = 32 (section 10.4). Release 1.4 fixes it again for release 1.3's
RTL, whose power changes took 860 registers out of the SAD lanes. The
floorplan stages compute it from the netlists, and the areas below are
theirs.

Utilization is the standard cells' area, with every flip-flop counted at the
area of its scan replacement, over the core area open to standard cells: the
core less the SRAMs, their halos and the placement blockages on their pin
edges. Since the SRAMs take more than a third of the partition's core, this
is the density that sets the die's cost and the routing of the logic. The
partition is sized to 66% by it. Its width stays at release 1.2's 1,590.24
um, so the pins keep their places along the north edge, and its height
follows from the SRAM rows and channels of section 8.4.

======================================== ==================
partition quantity                       value
======================================== ==================
standard cells after synthesis           429,309 um2
scan replacement of 4,422 flip-flops     64,186 um2
six SRAMs                                515,391 um2
SRAMs with halos and pin strips          570,682 um2
core                                     1,590.24 x 827.82 um
area open to standard cells              745,750 um2
utilization                              66.17%
utilization with the SRAMs counted       76.64%
partition with its margins               1,599.84 x 835.38 um
partition area                           1,336,474 um2
======================================== ==================

``make check-utilization`` measures the figure on the scan stage's layout
from the rows that the halos leave and the hard blockages, and fails where it
lies more than one point from 66%. On release 1.4's layout it reads 66.20%
(745,500 um2 open). The placed and routed densities, which hold the buffers
of repair and of the clock tree, are reported beside it.

The band's height is the larger of the histogram's SRAM stack (349.54 um)
and the top's cells at 70% of the band's open area, rounded up to whole rows.

======================================== ==================
top quantity                             value
======================================== ==================
standard cells after synthesis           472,535 um2
scan replacement of 7,740 flip-flops     112,348 um2
three SRAMs                              242,022 um2
band height for the cells at 70%         342.16 um
band, 93 rows                            351.54 um
band density                             67.54%
die width (2 partitions, one channel)    3,245.28 um
die height (2 rows, band, port strip)    2,044.98 um
die area                                 6.637 mm2
aspect ratio                             1.59 : 1
======================================== ==================

``make check-floorplan`` holds the die's width over its height between 1.40
and 1.60.

The first outline, sized with the SRAMs counted in the 66%, came to
3,492.96 x 2,290.68 um (8.00 mm2) with the partition's rows about 56% full
and two 784-um SRAMs side by side setting its width. Three attempts that kept
that floorplan did not reach 7 mm2: cutting the top's queues (9,854 to 7,740
flip-flops), ``LANES`` = 16 (6.998 mm2 but 723 output pixels per 1,000
cycles against the goal of 800), and seven engine cuts studied at synthesis
(3,232 flip-flops, 7.32 mm2). The redrawn partition of section 8.4 kept the
frozen RTL and reached 6.955 mm2 at 1.51:1 (*Run record: outline redesign*).

8.7 Spare cells
---------------

Both levels carry clusters of spare cells, so that a later fix can be made
in the metal layers alone. Each cluster holds the cells below, enough for
about one gate-level fix: a polarity or drive fix, a gated term, a select or
an exclusive OR, and one more register. Wider logic draws on several
clusters. A fix that needs a new signal between the top and a partition
cannot be made in metal alone, since the partition has no spare pins.

================== ===== ====================================================
cell               count use
================== ===== ====================================================
sg13g2_inv_2       1     inversion, light load
sg13g2_inv_4       1     inversion, heavy load
sg13g2_buf_2       1     buffering, light load
sg13g2_buf_4       1     buffering, heavy load
sg13g2_nand2_1     1     two-input NAND
sg13g2_nor2_1      1     two-input NOR
sg13g2_a21oi_1     1     AND-OR-invert
sg13g2_o21ai_1     1     OR-AND-invert
sg13g2_mux2_1      1     2:1 select
sg13g2_xor2_1      1     exclusive OR
sg13g2_sdfrbp_1    1     scan flip-flop with asynchronous reset
================== ===== ====================================================

A cluster's cells take 176.0 um2. The cluster count is 1% of the level's
standard-cell area after legal placement, divided by that, rounded up, and
raised while a register lies more than 145 um from every cluster. The
clusters are placed by a rule rather than on a fixed grid, because the
registers of the top lie in the band and along the north edge, and a grid
over the die would put most clusters over the partitions. The places are
chosen farthest first among the registers, starting at the register nearest
their centroid. Each place then moves to the middle of the box of the
registers nearest to it, snapped to the nearest register, until the places
settle. The clusters go in after the first legal placement, ahead of setup
repair, so that repair sees the cells they push aside.

Setup repair then moves registers, by up to 135 um at the top, and the
legalization that follows spread free clusters on the top's four-row port
strip by up to 60 um and moved the spare flip-flop of one top cluster
242 um from its gates. The top's spares are therefore held in place (FIRM)
from their first legal placement on, and later legalization moves other
cells round them. The partition's clusters stayed together while free
(every register has a spare of each kind within 143.4 um), and held from
the start they cost it 0.015 ns of routed setup slack, so the partition's
spares stay free until the clock tree stands.

Once the clock tree and its repair stand, the reach is measured again on
that placement, as ``make check-spares`` measures it, and a cluster is added
at the farthest register until every register lies within 145 um, six
clusters at most. From then on every spare of both levels is held in
place. After the tree, registers moved 16 um at most, which the 5 um between
the placement reach and the limit below do not cover; the check on the
routed level is what judges the reach. On the layouts of release 1.1 no
cluster was added after the tree at either level; in a run of the top with
free spares one was, and with the reach cut to 115 um six were, as the rule
allows.

In release 1.4's partition, at 66% in the shorter outline, legalization
spread the free clusters' members further. Every register lies within
142.7 um of a cluster's middle, but the farthest spare of one kind
(``sg13g2_a21oi_1``) lies 171.7 um from a register, against 142.8 um in
release 1.3. The rule judges the cluster's middle, so the check passes.

Every input of a spare is tied through a tie cell of its own cluster, with
at most eight inputs on a tie cell, and every output is left open. A spare
flip-flop's reset is tied high and its scan enable, scan data and data low.
The spare gates and tie cells are dont_touch. The spare flip-flops are not,
because the clock tree builder stops on a dont_touch sink.

The spare flip-flops of the first clusters hang on the main clock and are
balanced with the registers by the clock tree, and those of clusters added
after the tree hang on the nearest leaf net of the tree with room for one
more load under the fanout limit of 8, so that a change that puts one to use
rewires only its data and output and finds a clock at the registers'
arrival. They
stay out of the scan chains, which keep the lengths of section 6.4, and a
spare flop put to use is therefore not scanned. Every spare is named
``spare_<cluster>_<cell>_<index>`` and tie cells ``spare_<cluster>_tie...``,
so ``get_cells spare_*`` finds them all.

The utilization of section 8.6 counts no spare, since it is judged on the
scan stage's layout before they go in. ``make check-spares`` reads each
routed level and reports the figures below (*Run record: release 1.1,
second run*). It fails on a cluster whose mix differs, an input not tied by
a tie cell of its own cluster, a tie cell with more than eight inputs, an
output that drives a net, a gate that is not dont_touch or a flop that is, a
spare that is not held in place (FIRM or FIXED), a spare flop whose clock
does not lead back to the ``clk`` port through buffers and an even number of
inverters and through no clock gate, or a register more than 150 um from the
middle of its nearest cluster.

======================================== =============== ===============
quantity                                 partition       top
======================================== =============== ===============
standard cells besides spares            617,854 um2     691,747 um2
clusters                                 33              49
of them added after the clock tree       0               0
spare cells with their tie cells         6,766 um2       10,046 um2
share of the other standard cells        1.10%           1.45%
farthest register from a cluster         135.7 um        130.1 um
nearest spare of every kind within       143.4 um        136.9 um
======================================== =============== ===============

The top needs more clusters than its 1% share (38), because its port
registers along the north edge lie about 900 um from the band. Every
cluster's flip-flop lies within 29 um of the middle of its gates at the top.

Release 1.2 changes the top in the metal layers alone and puts some of its
spares to use. The change writes a record of the spares it uses, which is
kept with the change and read by ``make check-spares`` for the top. The
partition uses none. The record holds one line for each used spare, with
the fields in the table below separated by white space, and lines that
start with ``#`` are comments.

=========== ==================================================================
field       content
=========== ==================================================================
instance    the spare, for example ``spare_17_nor2_1_0``
cell        its cell, as placed
function    name of the function that the spare takes on
connections every pin that the change connects, as ``pin=net``
=========== ==================================================================

Net names are those of the routed database, compared with its escapes
removed, so ``quotient[14]`` matches ``quotient\[14\]``. A used tie cell is
listed with its output pin, and it may go on tying spare inputs.

A used spare must be found with the recorded cell, and every recorded pin
must be on its recorded net. The pins that the record leaves out keep the
rules of a free spare, so an input must still be tied, an output must be
open and a flip-flop's clock must stay on the tree. The spare keeps its
dont_touch setting and stays held in place. The functional pins that a used
tie cell takes on count toward its eight inputs. A tie cell that the record
does not name must drive inputs of its own cluster's spares and nothing
else, and every other spare must be free, so a connection that the record
leaves out fails the check. The check also fails when the record it is
given is missing or holds a line that it cannot read.

A used spare still counts toward its cluster's mix, because no cell is
added or removed, but not toward the reach. The middle of a cluster is
taken over its free spares, and the reach of each kind is measured to its
nearest free spare. The check lists every used spare with its function, and
the spare list of the hand-off marks each spare ``used`` or ``free`` and
gives the function of a used one.

8.8 Masks of a metal-only change
--------------------------------

A change in the metal layers alone, such as release 1.2, must leave every
other mask of its base unchanged. ``make check-masks`` compares the top's GDS
with its four partitions merged against the base's, layer by layer, and
lists each layer that differs with the area of its exclusive OR. The layers
are listed below by their GDS layer numbers. Every datatype of a layer
(drawing, pin, text, fill and the others) goes with it.

=========================== ================== ==========
layers                      GDS layers         may change
=========================== ================== ==========
Metal1 to Metal5            8, 10, 30, 50, 67  yes
Via1 to Via4                19, 29, 49, 66     yes
TopVia1, TopMetal1          125, 126           yes
TopVia2, TopMetal2          133, 134           yes
Activ, GatPoly, Cont        1, 5, 6            no
pSD, NWell                  14, 31             no
DigiBnd, SRAM, TEXT         16, 25, 63         no
Recog, prBoundary           99, 189            no
any other layer                                no
=========================== ================== ==========

Cells are paired by name. Only the shapes and instances that differ within
a pair are taken further, as windows that are placed wherever their cell is
placed in the top. Each layer is then compared by exclusive OR of the whole
merged layout inside its windows, so that a shape which moved under an
equal shape of another cell does not count. A layer with more than 100,000
windows is compared whole in deep mode. A label that moves or changes counts
as a difference of its layer, though it has no area.

On the tops of releases 1.1 and 1.2, the comparison by windows took 9 to
12 s and gave the same area on every layer as an exclusive OR of every whole
layer in deep mode on four threads (``flow/mask_compare.py --flat``), which
took 400 to 520 s.

The check fails when a held layer differs, when a cell is in one file only,
when the top cells or the database units differ, and when a file cannot be
read or holds more than one top cell. A via cell of the router, which holds
metal and via shapes alone, may be added or dropped, since its placements
are compared with the wires. ``make check-masks-fails`` shows that the check
fails on a copy of the top with one logic cell moved 10 um, for its layers
below Metal1, and passes a copy with one Metal2 wire moved 1 um, listing
Metal2 alone.

8.9 Change in metal on the routed top
-------------------------------------

A change in the metal layers alone is a stage of the flow on the base's
routed top, which the flow rebuilds from the base's committed files, with
the RTL change as a patch applied to a copy of ``rtl/``. The synthesis of
the changed RTL is the reference of the level's sign-off and proofs; the
layout is not made again from it. The stage works in four steps.

1. The edit finds the logic to change and the nearest free spares by query
   on the base, checks that the structure it finds is the one the change
   was written for, and stops otherwise. It only reconnects pins: a used
   spare's inputs leave their tie cells and its output drives a new net.
   Its choice of spares and every pin it moves must equal the records
   committed with the change.
2. The touched nets lose their wires and are routed again in a session in
   which every other net is held as fixed metal.
3. Their routes are spliced into the edited design, which is read back,
   checked for rule, antenna and wiring faults and for pins over their
   fanout, slew or load limits, and timed at both corners.
4. Every net but the touched ones, every cell, every pin and every supply
   wire is compared with the base, and any difference fails the stage.

Timing and antenna faults are mended in metal alone, with spare buffers,
other routes or other layers, and never with a diode or a new cell. The
level's sign-off keeps ``base_layers``, pins, pin order and outline of the
base with ``[frozen]`` and names the touched nets as the only wires that may
differ; section 8.8 holds the masks.

9 Budgets
=========

9.1 Top-level ports
-------------------

The I/O delays are the external share of the period, measured from the mean
clock arrival at the registers. They are listed below with the internal share
that remains, before and after the 200 ps setup uncertainty.

============== ============= ============ ========== ============= =====================
interface      edge          clock        external   internal      internal less 0.2 ns
============== ============= ============ ========== ============= =====================
pixel stream   west          ``clk``      2.7 ns     3.966 ns      3.766 ns
AXI4 master    north         ``clk``      3.6 ns     3.066 ns      2.866 ns
status         east          ``clk``      3.0 ns     3.666 ns      3.466 ns
APB4           north         ``apb_pclk`` 10 ns      10 ns         9.8 ns
============== ============= ============ ========== ============= =====================

In functional mode ``scan_mode`` and ``scan_en`` are held at 0, and the
test ports are timed only in shift mode.

9.2 Read-beat path
------------------

An AXI4 read beat must reach its SRAM in any engine within 5 cycles of the
boundary (*esposende-fsp interface*, section 4.2). The path has four register
stages, listed below with the ``clk`` edge at which each captures the beat,
counted from the edge at which ``m_axi_rvalid`` and ``m_axi_rready`` are high.

==== ============================= ===================================================
edge register                      place
==== ============================= ===================================================
0    top input register            ``fsp_axi_master``
1    fan-out register              ``fsp_read_fanout``, at the engine's pin segment
2    engine input register         the engine's boundary
3    SRAM write register           in front of the SRAM's pins
4    SRAM write                    the macro
==== ============================= ===================================================

The SRAM writes at the fourth edge after the transfer, one edge inside the
bound. Because ``m_axi_rready`` is high whenever the master is out of reset
and a read is issued only when its SRAM has room, no beat waits, and the
placement of odd-offset warp beats in section 3.5 keeps all beats on this
path. ``make check-latency`` holds each beat of the bench to the bound.

9.3 Partition ports
-------------------

The engine's ports are registered at the boundary on both sides, so each
path across the boundary runs from one register to another through the pin
segment. Each level signs off alone, so a boundary path that neither level
times could fail in the assembly. With an engine tree of 0.8 ns and the engine
clock pin balanced as a leaf, the top's fan-out register would launch 0.8 ns
before the engine's input register captures. With about 0.35 ns of data delay
hold would then fail by 0.35 - 0.8 - 0.05 = -0.5 ns on the read bus of all four
engines (*esposende-fsp design review*, row S5).

Each engine port therefore has a setup and a hold budget at both corners,
together with a target insertion delay of the engine's tree. The top's tree is
balanced to that target (section 6.2), and the budgets enter the engine's
sign-off as its port constraints. The figures are given in *esposende-fsp
partition budgets*.

9.4 Static IR drop
------------------

The static drop is limited to 3% per rail. The drops of the two levels add,
so the limit is shared as 1.0% for the top, from TopMetal2 to the partition
pins and the top's cells, and 2.0% inside a partition.

9.5 AXI4 handshakes
-------------------

At the 5.555-ns period of release 1.5 an AXI4 input has 5.555 - 3.6 - 0.2
= 1.755 ns from the mean clock arrival of the top's registers to its first
register. In release 1.4 each ready input fed the arbiters' grants and,
through them, the counts of the request queues, up to 18 cells deep. From
release 1.5 each ready loads only the registers at the port, as listed
below.

======= =============================================== ======================================
channel registers that the ready loads                  issue rule
======= =============================================== ======================================
AR      ``m_axi_arvalid``                               a request is taken only while
                                                        ``m_axi_arvalid`` is low
AW      ``m_axi_awvalid``                               a burst is granted only while
                                                        ``m_axi_awvalid`` is low
W       ``m_axi_wvalid``, ``m_axi_wlast``,              a beat is taken only while the skid
        ``m_axi_wdata`` and the skid register's valid   register is empty
======= =============================================== ======================================

The address channels lose at most the cycle after a transfer. Write grants
are at least three cycles apart anyway, since the beats of a burst come
first, and the read data of the bursts in flight covers the gap between
two read requests. The write data channel keeps one beat a cycle with a
two-entry slice, the port registers and a skid register. A beat taken
while the port is held waits in the skid register. ``m_axi_wready`` only
chooses between the two next states of the port registers, which are
formed from registers alone, because its pin lies 1.1 to 1.6 mm along the
north edge from those of ``m_axi_wdata``. The read return is not changed,
so the read-beat path of section 9.2 keeps its four stages.

The arbiters read every request from registers. An engine's read and write
requests are set from the next counts of its queues, so they equal the
tests of the counts in every cycle. The frame writer's offer is registered
(section 5.1), so its bursts are granted one cycle later than in release
1.4. On the workload (``make bench``, ``test=workload``) the five measured
frames take 91,858 cycles against 91,623 with release 1.4's RTL (+0.26%),
and the rate is 891 output pixels per 1,000 cycles against 894.

10 Sizes and margins
====================

10.1 Throughput
---------------

200 frames a second of 524,288 pixels need 104.9 Mpixels/s, which is 0.70
output pixels a cycle at 150 MHz. The target is 0.8 pixels a cycle, which
carries 229 frames a second (150 MHz x 0.8/524,288), a margin of 14% over
200. The 180 MHz grade of release 1.5 carries 275 frames a second at the
same rate, 14% over 240 frames a second, which need 157.3 MHz.

The search gives four engines 4 x 1,024 pixels in 65,536/``LANES`` +
13 + ``LANES`` cycles (section 3.3), a little under ``LANES``/16 pixels a
cycle, less the load stalls of at most 352 cycles a block. The read channel carries at most one beat a cycle, and a block
needs 864 to 896 read beats, so the channel limits the rate to 1,024/864 =
1.18 pixels a cycle at best and 1,024/896 = 1.14 when every winning dx is odd.
The rate for each value of ``LANES`` is the lower of the two bounds, as listed
below.

========= ================ ========================= ================== =============
``LANES`` search, no stall search, 352 stalls        read channel       rate, at most
========= ================ ========================= ================== =============
8         0.50             0.48 (4,096/8,565)        1.14 to 1.18       0.48 to 0.50
16        0.99             0.91 (4,096/4,477)        1.14 to 1.18       0.91 to 0.99
32        1.96             1.68 (4,096/2,445)        1.14 to 1.18       1.14 to 1.18
========= ================ ========================= ================== =============

At 32 lanes the read channel sets the rate, and at 16 the search with its
stalls. At 8 lanes the design reaches neither the target nor the 0.70 pixels
a cycle that 200 frames a second need.

The input takes at most one pixel a cycle, so a full frame's input lasts at
least 524,288 cycles, less than the 655,360 cycles of processing at the
target. Input of frame N+1 overlaps processing of frame N, so processing sets
the frame rate. Processing of frame N+1 starts only after frame-done of frame
N, so the engines drain at every frame boundary. That loss, the AXI4 latency
and the arbitration are not in the bounds above, which is why the target lies
below them. The sustained workload measures the rate as ``FIGURE
px_per_kcycle``, the output pixels per 1,000 cycles between its first and
last frame-done, and the sign-off goal requires at least 800.

10.2 Partition size
-------------------

The six SRAMs of an engine take 0.515 mm2, that is 5 x 784.48 x 118.78 um2
for the 256x64 macros and 416.64 x 118.78 um2 for the template, and 0.571
mm2 with their halos and pin strips. Utilization counts the standard cells
over the rest of the core (section 8.6), so the partition holds its cells
at 66% in 0.571 mm2 plus 1.52 times their area. Release 1.3's netlist
measures 0.493 mm2 of cells with scan, which gives the 1.316 mm2 core of
section 8.6 (1.395 mm2 for the 0.544 mm2 of releases 1.0 to 1.2).

The persist row on the south edge sets the narrowest width at 1,576.52 um
(two SRAMs and their halos), and the SRAM rows and channels of section 8.4
set the height. The core of 1,590.24 by 827.82 um meets both.

10.3 Die size
-------------

The die's width is two partitions, the 39.84-um channel and the 2.88-um
margins of the top's core. Its height is two partitions, the 351.54-um band,
the 15.12-um port strip and the 3.78-um margins, rounded up to whole rows.
The figures are listed below.

======================= ============ ============
quantity                width        height
======================= ============ ============
two partitions          3,199.68 um  1,670.76 um
channel                 39.84 um
band                                 351.54 um
port strip                           15.12 um
rounding to rows                     0.00 um
core margins            5.76 um      7.56 um
die                     3,245.28 um  2,044.98 um
======================= ============ ============

The die of 6.637 mm2 is 5.2% inside the 7 mm2 of the requirements at
1.59:1.

10.4 Outline of each release
----------------------------

The plan's estimates did not hold at 32 lanes with the flip-flop count of
the review (*esposende-fsp design review*, row R3). The first synthesis
counted the cells, flip-flops and area of each level, with ``LANES`` at 32,
the only size that reaches the throughput goal, and fixed the outline of
releases 1.0 to 1.3. Release 1.3's power changes removed 860 of the
engine's registers, and release 1.4 fixes the outline again from release
1.3's netlists. The figures are listed below.

========================== ====================== ====================== ==================
figure                     release 1.0            release 1.4            plan's estimate
========================== ====================== ====================== ==================
engine cells               25,765                 25,217                 25,500
engine flip-flops          5,280                  4,422                  3,300
engine standard cells      0.544 mm2 with scan    0.493 mm2 with scan    0.418 mm2
partition utilization      66.0%                  66.2%                  66%
partition                  1,599.84 x 884.52 um   1,599.84 x 835.38 um   1,645 x 860 um
band                       351.54 um              351.54 um              330 um
die                        3,245.28 x 2,143.26 um 3,245.28 x 2,044.98 um 3,350 x 2,090 um
die area, width:height     6.955 mm2, 1.51        6.637 mm2, 1.59        7.00 mm2, 1.60
========================== ====================== ====================== ==================

Releases 1.1 to 1.3 kept release 1.0's outline, in which release 1.3's
partition came to 59.92%. Release 1.4's figures are those of release 1.3's
netlists.

11 Changes after the second review
==================================

The second review of the plan led to the changes below, which the sections
above include. *esposende-fsp design review* gives the failing case behind
each.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - change
     - section
     - review row
   * - (0, 0) wins any tie that includes it, and other ties go to scan order
     - 3.4
     - S1
   * - the first frame after a restart or enable waits until every earlier
       frame is done and its reads and writes have completed
     - 4.4
     - S2
   * - handshake payloads come from holding registers that the sending
       domain's reset does not clear
     - 6.5
     - S3
   * - after reset, pixels are accepted and discarded until ``px_sof``
     - 7.3
     - S4
   * - every engine port has setup and hold budgets, with a target insertion
       delay for the engine's tree
     - 9.3
     - S5
   * - an engine reports a job done only after all of its write responses
     - 3.5
     - S2

12 Power
========

Power is signed off on the routed netlist with its extracted parasitics,
simulated on one run of each level's bench at the typical corner in
functional mode. The partition is judged on ``test=interior`` (96.54 us,
four blocks back to back), the top on ``test=workload`` (968.98 us), in which
each partition counts at its own run's power. Glitches are not counted. The
tables of this section come from ``make power-report``, which breaks
sign-off's power down by unit and by kind. Those of release 1.2 read the
sign-off run of release 1.2 (run record *Release 1.2*). The whole breakdown
of both releases, and the top's flat workload runs of section 12.3, are kept
in ``runs/power/``.

12.1 Release 1.2
----------------

Release 1.2 takes the power below. The level's own logic is the total less
its SRAMs and partitions.

==================================== ============== =================
kind (mW)                            ``fsp_engine`` ``esposende_fsp``
==================================== ============== =================
registers                            24.38          17.55
clock tree and clock gates           10.82          8.70
combinational logic                  12.31          3.27
SRAMs and partitions                 9.28           231.02
total                                56.80          260.54
own logic                            47.52          29.52
==================================== ============== =================

In the partition the SAD array takes 15.34 mW of register power. Its gate is
open in 61% of the cycles of the run and its lanes accumulate in 57%, so the
lanes are busy for the search itself. The 1,024 absolute-difference
registers alone take 6.70 mW. The read beat and the SRAMs' write-data and
address registers (224 bits, 2.64 mW) are clocked in every cycle, although
their data is used in a quarter of the cycles at most, and the frame
constants (2.30 mW in 418 registers) are clocked in every cycle and change
only between frames. The clock tree has 1,069 leaf buffers of ``buf_4``,
which take 5.02 mW. Every SRAM read is used, and each chip enable is high
only in a cycle with an access (window SRAMs 46%, template 58%, power and
persisted maps 14 to 15% of the cycles). The SRAMs' own input pins still
toggle in idle cycles, because their address and data registers follow the
read beat.

At the top, 1,855 of the 7,789 registers are clocked in more than half of
the cycles while their output changes in fewer than 5%. They take 10.66 mW,
61% of the top's register power. The largest groups are listed below.

=============================================== ===== ===== ===================
registers                                       flops mW    Q toggles per cycle
=============================================== ===== ===== ===================
``u_axi_master.w_in_data``                      256   1.368 0.023
``u_axi_master.ar_in_addr``                     120   0.689 0.001
``u_axi_master.aw_in_addr``                     104   0.625 0.000
``u_apb_regs.status_hold``                      57    0.356 0.000
``u_histogram.write_data_0`` and ``_1``         64    0.460 0.070
``u_dispatcher.context_weight``                 32    0.204 0.000
``u_status.last_word``                          32    0.202 0.000
``u_axi_master.m_axi_awaddr``, ``m_axi_araddr`` 64    0.384 0.007
=============================================== ===== ===== ===================

The top's ``clk`` tree is 18 cells deep. Its first 12 levels run at the
full rate for 1.60 mW, and its last six take 6.89 mW.

12.2 Plan
---------

The changes of release 1.3 follow from these figures. The behaviour at every
port and programmer-visible register stays that of release 1.2 cycle for
cycle, which ``make check-port-trace`` compares on every bench run. Each
gain below is the estimate made before the change, from release 1.2's power
of each instance and the activity of an RTL run.

=== ================================================ ============================================ ========
no  change                                           reason                                       gain, mW
=== ================================================ ============================================ ========
P1  each lane sums its four absolute differences in  the 1,024 difference registers took 6.70 mW  7.4
    one stage; the read words and the template word
    wait one cycle ahead of the row registers (3.3)
P2  read beat, SRAM write data and addresses load    clocked in every cycle, used in a quarter    2.4
    only with their valid or access
P3  frame constants load only while the engine       change only between frames (the ``cfg_``     1.4
    holds no job, the descriptor with ``job_valid``  inputs are held while a job is held,
                                                     *esposende-fsp interface*, section 9.2)
P4  partial sums and the template register only for  clocked in every busy cycle of the array     0.4
    lane tokens, a gate for each shadow-row part
P5  the minimum unit reads its bank through a        the bank shifted 512 bits in every scan      0.8
    multiplexer instead of shifting it               cycle
T1  22 groups of held top registers (engine request  10.66 mW held while clocked                  13.0
    words, FIFO pointers, histogram write port,
    decimator, dispatcher contexts, status and
    statistics results, pixel-input snapshot) load
    only when they can
L1  clock-tree leaves on ``buf_2``                   1,069 ``buf_4`` leaves took 5.02 mW          1.5
L2  hold margin of 0.03 ns at registers, 0.1 ns      1,623 hold buffers, most on scan paths       0.2
    kept at the inputs of SRAMs and partitions
=== ================================================ ============================================ ========

The AXI4 port registers and the read beat's port registers of the top stay
on the tree of ``clk``, because a gate's delay would lag them behind the
other port registers against the 0.27-ns port-register skew limit, and their
gated trees ran along the port strip beside the pins (the first layout with
them overflowed the strip's horizontal tracks in global routing, with the
pins also placed anew). The top's pins keep release 1.2's places from a
record of its routed top (section 8.1). SRAM reads are all used, so the
SRAMs' ports are unchanged. The
APB-clock registers are not gated, because the clock-gate check compares
every gate with ``clk`` only.

12.3 The top's workload, flat
-----------------------------

Sign-off counts each partition at its own ``test=interior`` run, in which it
searches block after block. In the top's workload the partitions wait on
read data for much of each block. ``make flat-power`` simulates the top's
``test=workload`` run on the routed netlists of both levels, with every pin
annotated, and reads the power with the parasitics that flat timing
assembles, in OpenROAD as sign-off does. Its figures are listed below beside
sign-off's.

======================================== ============== ==============
figure (mW)                              release 1.2    release 1.3
======================================== ============== ==============
sign-off ``power_mw`` of the top         260.54         173.16
flat run, total                          158.37         112.32
flat run, each partition                 31.03 to 31.44 22.57 to 22.98
flat run, the top's own cells and SRAMs  33.40          21.06
======================================== ============== ==============

12.4 Release 1.3
----------------

Sign-off's power of release 1.3 is 38.03 mW at the partition (goal 48.28 mW)
and 173.16 mW at the top (goal 221.46 mW), whose own logic takes 17.47 mW
(goal 25.09 mW). The figures by kind and the gain of each change are listed
in *esposende-fsp release notes*, section 4.

12.5 Release 1.4
----------------

Release 1.4 keeps release 1.3's RTL in a smaller outline, and its goals
allow 3% over release 1.3's power. Sign-off's power is 37.77 mW at the
partition (goal 39.17 mW) and 172.20 mW at the top (goal 178.36 mW), whose
own logic takes 17.53 mW (goal 17.99 mW). The flat run of the top's workload
gives 111.40 mW against 112.32 mW. The figures by kind are listed in
*esposende-fsp release notes*, section 3.

12.6 Release 1.5
----------------

Release 1.5 runs the clock at 5.555 ns, so power rises with it and its goals
are set on energy over the same workloads, at most 10% over release 1.4's.
Sign-off's power is 45.15 mW at the partition and 206.23 mW at the top,
whose own logic takes 21.33 mW. The partition's interior run takes
3,633 nJ (goal 4,011 nJ), the top's workload 166,866 nJ (goal 183,546 nJ)
and the top's own logic 17,262 nJ of it (goal 18,687 nJ), within 0.4%, 0.1%
and 1.6% of release 1.4's. The figures are listed in *esposende-fsp release
notes*, section 2. Release 1.5.1's top, laid out again, takes 206.48 mW and
167,069 nJ, its own logic 17,465 nJ (section 1 of the same notes).
