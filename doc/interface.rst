.. ===========================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ===========================================================================

===============================
esposende-fsp interface
===============================

esposende-fsp takes B-mode and log-power frames from the Doppler estimator,
stores them in an external frame store through a 64-bit AXI4 master, scales
down flash frames and writes a motion-compensated persisted power map back to
the frame store. Software controls it through an APB4 register file on its own
clock. This document gives everything that can be seen at the ports of the
top level (``esposende_fsp``) and of the hardened partition (``fsp_engine``),
precisely enough to verify the design from it. It describes revision 2 of
the function, which release 1.2 carries (section 10). The floorplan, clocking
and the derivation of sizes and margins are in *esposende-fsp
specification*.

1 Top-level ports
=================

All signals are active high unless the name ends in ``_n`` or ``n``. The
ports are listed by interface in the table below.

===================== ===== ===== ============ ============================================================
port                  dir   width clock        description
===================== ===== ===== ============ ============================================================
``clk``               in    1                  main clock, 180 MHz
``rst_n``             in    1                  main reset, asynchronous assertion
``px_valid``          in    1     ``clk``      pixel valid
``px_ready``          out   1     ``clk``      pixel accepted when high with ``px_valid``
``px_bmode``          in    8     ``clk``      B-mode sample, unsigned
``px_power``          in    16    ``clk``      log power, unsigned
``px_sof``            in    1     ``clk``      first pixel of a frame
``px_eol``            in    1     ``clk``      last pixel of a line
``m_axi_awid``        out   4     ``clk``      write address ID
``m_axi_awaddr``      out   32    ``clk``      write address
``m_axi_awlen``       out   8     ``clk``      burst length minus one
``m_axi_awsize``      out   3     ``clk``      always 3 (8 bytes)
``m_axi_awburst``     out   2     ``clk``      always 1 (INCR)
``m_axi_awvalid``     out   1     ``clk``
``m_axi_awready``     in    1     ``clk``
``m_axi_wdata``       out   64    ``clk``
``m_axi_wstrb``       out   8     ``clk``      always 0xFF
``m_axi_wlast``       out   1     ``clk``
``m_axi_wvalid``      out   1     ``clk``
``m_axi_wready``      in    1     ``clk``
``m_axi_bid``         in    4     ``clk``
``m_axi_bresp``       in    2     ``clk``
``m_axi_bvalid``      in    1     ``clk``
``m_axi_bready``      out   1     ``clk``
``m_axi_arid``        out   4     ``clk``      read address ID (engine number)
``m_axi_araddr``      out   32    ``clk``
``m_axi_arlen``       out   8     ``clk``
``m_axi_arsize``      out   3     ``clk``      2 (template rows) or 3
``m_axi_arburst``     out   2     ``clk``      always 1 (INCR)
``m_axi_arvalid``     out   1     ``clk``
``m_axi_arready``     in    1     ``clk``
``m_axi_rid``         in    4     ``clk``
``m_axi_rdata``       in    64    ``clk``
``m_axi_rresp``       in    2     ``clk``
``m_axi_rlast``       in    1     ``clk``
``m_axi_rvalid``      in    1     ``clk``
``m_axi_rready``      out   1     ``clk``
``apb_pclk``          in    1                  APB clock, 50 MHz, asynchronous to ``clk``
``apb_presetn``       in    1                  APB reset, asynchronous assertion
``apb_paddr``         in    12    ``apb_pclk`` byte address, bits 1:0 ignored
``apb_psel``          in    1     ``apb_pclk``
``apb_penable``       in    1     ``apb_pclk``
``apb_pwrite``        in    1     ``apb_pclk``
``apb_pwdata``        in    32    ``apb_pclk``
``apb_pstrb``         in    4     ``apb_pclk`` byte enables of a write
``apb_prdata``        out   32    ``apb_pclk``
``apb_pready``        out   1     ``apb_pclk``
``apb_pslverr``       out   1     ``apb_pclk``
``status_frame_done`` out   1     ``clk``      one-cycle pulse at each frame-done
``status_busy``       out   1     ``clk``      a frame is in input, statistics or processing
``status_surge``      out   1     ``clk``      surge flag of the last frame whose statistics completed
``status_error``      out   1     ``clk``      an error bit of ``IRQ_STATUS`` is set
``status_irq``        out   1     ``clk``      ``IRQ_STATUS`` and ``IRQ_ENABLE`` share a set bit
``scan_mode``         in    1                  test mode, 0 in functional use
``scan_en``           in    1                  scan shift enable, 0 in functional use
``scan_in``           in    5                  chain inputs, 0 to 3 on ``clk``, 4 on ``apb_pclk``
``scan_out``          out   5                  chain outputs
===================== ===== ===== ============ ============================================================

In functional mode ``clk`` runs at up to 180 MHz and ``apb_pclk`` at up to
50 MHz. The bounds in ``apb_pclk`` cycles of sections 7 and 8 hold at these
rates. They hold for any rates at which ``clk`` is at least as fast as
``apb_pclk`` while each synchronizer settles in its first stage. One that
settles a cycle late adds a cycle of its clock, and the bound on a read's
age then holds while ``clk`` runs at least 8/3 times as fast as
``apb_pclk``.

Every output is driven from a register. Inputs are registered before any
logic except ``px_valid``, ``px_sof`` and the AXI4 ``*ready`` and ``*valid``
handshakes, which follow the AXI4 and valid/ready rules exactly: a transfer
takes place at a rising edge of ``clk`` at which both valid and ready are
high. From release 1.5, ``px_sof`` also selects the next ``px_ready`` through
one multiplexer ahead of its register.

``m_axi_awsize``, ``m_axi_awburst``, ``m_axi_wstrb`` and ``m_axi_arburst`` are
constant. ``m_axi_awid`` takes the values 0 to 4 and ``m_axi_arid`` 0 to 3, so
their upper bits are constant too. They are kept so that the port is a whole
AXI4 master for the interconnect.

2 Frame store
=============

The frame store is a region of 5 MB at the programmed ``BASE`` (a multiple of
1 MB). ``BASE`` is at most 0xFFB0_0000, so that the region lies below 4 GB.
The buffers lie at fixed offsets from it, as listed below.

=================== =========== ========= ===================================
buffer              offset      size      line stride
=================== =========== ========= ===================================
B-mode 0            0x00_0000   128 KB    512 bytes, 8 bits a pixel
B-mode 1            0x02_0000   128 KB    512 bytes
B-mode 2            0x04_0000   128 KB    512 bytes
power 0             0x10_0000   1 MB      2,048 bytes, 16 bits a pixel
power 1             0x20_0000   1 MB      2,048 bytes
persisted map 0     0x30_0000   1 MB      2,048 bytes, 16 bits a pixel
persisted map 1     0x40_0000   1 MB      2,048 bytes
=================== =========== ========= ===================================

Pixel (line y, sample x) of a buffer lies at ``offset + y * stride + x *
bytes``, little-endian, so sample x is in byte lane ``x mod 8`` (B-mode) or
lanes ``2(x mod 4)`` and ``2(x mod 4)+1`` (power) of a 64-bit beat. No burst
crosses a line, and every line lies inside one 4 KB page.

Frames are numbered from 0 after every reset and restart (section 5). Frame N
uses these buffers:

=============================== =====================
use                             buffer
=============================== =====================
decimated B-mode, written       B-mode N mod 3
power, written and read         power N mod 2
previous B-mode, read           B-mode (N-1) mod 3
previous persisted map, read    persisted (N-1) mod 2
persisted map, written          persisted N mod 2
=============================== =====================

Frame 0 reads no template rows, and neither the previous B-mode nor the
previous persisted map.

3 Pixel stream
==============

3.1 Geometry
------------

A frame has H lines of W samples, sent line by line. W is ``32 *
(GEOMETRY.WIDTH_M1 + 1)`` (32 to 1,024) and H is ``32 * (GEOMETRY.HEIGHT_M1 +
1)`` (32 to 512). ``px_sof`` marks the first pixel of a frame and ``px_eol``
the last pixel of each line. The geometry counters, not the markers, decide
where a frame ends.

3.2 Acceptance
--------------

A frame starts at an accepted pixel with ``px_sof`` high when the input is
waiting for a frame. Its W times H pixels are then taken in order. After the
last one, and whenever the input is between frames and a frame may start
(3.3), pixels are accepted and discarded until the next ``px_sof``, so the
estimator is never held by a missing or early marker. The table below gives the outcome of each
marker condition.

============================================ ========================================
condition                                    outcome
============================================ ========================================
``px_sof`` on the pixel after a frame        next frame starts (if allowed, 3.3)
``px_sof`` inside a frame                    taken as a normal pixel, ``PIXEL_ERROR``
``px_eol`` not on sample W-1                 ignored, ``PIXEL_ERROR``
no ``px_eol`` on sample W-1                  line ends anyway, ``PIXEL_ERROR``
pixels between frames without ``px_sof``     accepted and discarded, no error
``CTRL.ENABLE`` low                          frames are not started, pixels discarded
============================================ ========================================

3.3 Back-pressure
-----------------

``px_ready`` is low in these cases only:

* while ``rst_n`` is asserted and until the synchronized reset is released,
  and then for the 256-cycle clearing of both histogram SRAMs, 257 cycles in
  all from the synchronized release;
* when the next pixel could start a frame (the input is between frames) and
  frame N may not start yet: frame-done of frame N-2 has not been reached, or
  the frame is the first after a restart or enable and an earlier frame is not
  yet done with all its reads and writes complete;
* inside a frame, when the frame writer's buffer is full. This happens when
  the AXI4 write channel is held off or carries the engines' bursts, and
  when 16 input bursts are waiting for their write responses, the most that
  the frame writer tracks.

``px_ready`` is decided one cycle ahead of the pixel that it admits, so it
follows these causes with the lags of section 7.5.

4 AXI4 master
=============

4.1 Transactions
----------------

The master issues only INCR bursts. Writes are always full 8-byte beats with
all strobes set. Reads are 64-bit, except template rows, which are 32-bit
narrow transfers (``ARSIZE`` 2, data in the byte lanes that the address
selects). The transactions are listed below for one frame of W by H pixels.
Every burst lies inside one line of its buffer.

=========================== ====== ===== ==================================
transaction                 ID     size  bursts
=========================== ====== ===== ==================================
power line write            4      3     W/32 bursts of 8 beats a line
decimated B-mode write      4      3     a half line of W/16 beats in bursts of up to 8
template row read           e      2     16 bursts of 4 beats a block, none in frame 0
power row read              e      3     32 bursts of 8 beats a block
window row read             e      3     up to 48 bursts of up to 6 beats a block
warp row read               e      3     32 bursts of 8 (even dx) or 9 (odd dx) beats
persisted row write         e      3     32 bursts of 8 beats a block
=========================== ====== ===== ==================================

e is the engine's number (0 to 3). A window row is clipped to the frame: rows
outside the frame are not read and a row that overhangs the left or right
edge starts or ends at the edge.

4.2 Ordering and responses
--------------------------

Write data follows the order of the write addresses. Responses with the same
ID return in order, as AXI4 requires, and the design relies on nothing more:
read data and write responses of different IDs may interleave in any order.
``m_axi_bready`` is high whenever the master is out of reset. ``m_axi_rready``
is high whenever the master is out of reset, since a read is issued only when
its destination SRAM has room for all of its beats.

Every read beat accepted at the boundary is written into its engine SRAM
within 5 cycles: the SRAM's write edge comes at most 5 rising edges of
``clk`` after the edge at which ``m_axi_rvalid`` and ``m_axi_rready`` were
high. The design takes 4 (the top's input register, the fan-out register,
the engine's input register and the SRAM's input register), so the bound
also holds when the transfer edge itself is counted as the first.

A response other than OKAY (``RRESP`` or ``BRESP`` not 0) sets
``IRQ_STATUS.RD_ERROR`` or ``WR_ERROR``. The data of a read beat with an error
is used as it is, and processing goes on, so a frame completes in every case.

5 Frame sequence
================

5.1 Phases and rules
--------------------

A frame passes through input, statistics and processing. Input of frame N+1
overlaps processing of frame N. Three rules order them.

=============================== ===============================================================
event                           condition
=============================== ===============================================================
input of frame N starts         frame-done of frame N-2 (none needed for frames 0 and 1)
processing of frame N starts    input of N complete with every write response, statistics of N ready, frame-done of N-1
frame-done of frame N           every block of N written, with every write response received
=============================== ===============================================================

Input of frame N is complete with every write response when the responses
counted for frame N equal the number of its input bursts, which the geometry
gives. Each response to ID 4 belongs to the frame whose burst it answers, in
the order in which the bursts were issued, not to the frame in input when it
arrives.

At frame-done, ``status_frame_done`` pulses for one cycle, ``FRAMES``
increments and ``IRQ_STATUS.FRAME_DONE`` is set, all in one cycle (7.5).

5.2 Frame context
-----------------

The configuration registers (``BASE``, ``GEOMETRY``, ``PERSIST``, ``SURGE``)
are copied into a frame context when a frame's first pixel is accepted. The
context, with the buffer indices and the frame's weight, serves that frame
through statistics and processing. Because ``px_ready`` is decided one cycle
ahead of the pixel it admits, the restart test (5.3), the ``px_ready``
decision for a frame's first pixel and the copy into the frame context all
use the configuration as it was registered in the cycle before that pixel. An
update that reaches the main domain in that cycle takes effect from the next
frame. A register write therefore takes effect from the next frame that starts
after it reaches the main domain (section 7.3).

5.3 Restart
-------------

A restart makes the next frame frame 0. It happens when ``CTRL.ENABLE`` rises
and when a frame starts whose ``BASE`` or ``GEOMETRY`` differ from those of the
previous frame. The frame that follows a restart starts only once every
earlier frame has reached frame-done and all its reads and writes have their
responses, so no buffer of the old sequence is overwritten while it is read.
A restart also clears the statistics history (6.3).

When ``CTRL.ENABLE`` falls, no new frame starts. A frame whose input has
begun is completed through processing. ``CTRL.ENABLE`` must stay clear for at
least 16 ``apb_pclk`` cycles for its next rise to restart the sequence. A
shorter clear may not reach the main domain.

6 Processing
============

6.1 Decimation and histogram
----------------------------

The decimated B-mode pixel (line i, sample j) of a frame is::

    D[i][j] = (B[2i][2j] + B[2i][2j+1] + B[2i+1][2j] + B[2i+1][2j+1] + 2) >> 2

for i below H/2 and j below W/2. The histogram of frame N counts every power
sample of the frame by its upper eight bits (``h[b]``, b = ``px_power[15:8]``),
with every sample counted exactly, repeated bins included.

6.2 Percentile
--------------

With the frame's pixel count ``n = W * H``, the 95th-percentile bin ``p`` is
the smallest b for which ``20 * (h[0] + ... + h[b]) >= 19 * n``.

6.3 Surge weight
----------------

The history holds up to eight 8-bit entries and a count of them, both cleared
by ``rst_n`` and by a restart. For each frame, in order:

* while the history holds fewer than eight entries, the weight is 0x8000, the
  frame is not a surge and ``p`` enters the history;
* otherwise, with ``S`` the sum of the eight entries and ``T`` the
  ``SURGE.THRESHOLD`` of the frame's context, ``C = S + 8 * T``. The frame is
  a surge when ``8 * p > C``. A surge frame has the weight
  ``max(floor(C * 32768 / (8 * p)), 0x2000)`` and enters the history as
  ``C >> 3``. Any other frame has the weight 0x8000 and enters as ``p``. The
  new entry replaces the oldest.

The weight is unsigned Q1.15, in which 0x8000 is 1.0, so a surge scales the
frame's power by one quarter at least. The bound acts when ``2 * p > C``.
It changes neither the surge decision nor the history entry, and the
weight that ``LAST.WEIGHT`` reads is the bounded one that the blend uses
(6.5). In revision 1 the weight of a surge frame was the quotient alone
(section 10). A surge frame sets ``IRQ_STATUS.SURGE`` when its statistics
complete.

6.4 Search
----------

The frame is processed in blocks of 32 by 32 pixels, ``bx`` from 0 to W/32-1
and ``by`` from 0 to H/32-1. For block (bx, by) of frame N, with D the
decimated B-mode of frame N and P that of frame N-1, the template is
``D[16by+r][16bx+c]`` (r, c from 0 to 15). The candidate displacements are
(dy, dx) with dy and dx from -16 to 15, and::

    SAD(dy, dx) = sum over r, c of | D[16by+r][16bx+c] - P[16by+dy+r][16bx+dx+c] |

A candidate is eligible when every P pixel it uses lies inside the frame:
``0 <= 16by+dy`` and ``16by+dy+15 < H/2``, ``0 <= 16bx+dx`` and ``16bx+dx+15 <
W/2``. The winner is the eligible candidate with the least SAD. When (0, 0)
is among the candidates with the least SAD, it wins. Otherwise ties go to the
first in scan order, dy ascending in the outer loop and dx ascending within
it. (0, 0) is always eligible. In frame 0 there is no search and the winner
is (0, 0).

6.5 Warp and blend
------------------

With the winner (dy, dx), M the persisted map of frame N-1, Q the power of
frame N, ``w`` the frame's weight and ``a`` its ``PERSIST.ALPHA``, each pixel
(r, c) of the block, r and c from 0 to 31, is::

    y  = 32by + r
    x  = 32bx + c
    q  = (Q[y][x] * w + 0x4000) >> 15
    m  = M[y + 2dy][x + 2dx]
    out = (a * m + (256 - a) * q + 128) >> 8        frames after the first
    out = q                                          frame 0

and ``out`` is written to pixel (y, x) of persisted map N. Every value is an
unsigned 16-bit number and no step overflows.

7 Registers
===========

7.1 Access
----------

The register file is an APB4 slave on ``apb_pclk``. Every access completes
without wait states, in the first cycle of its access phase. ``apb_pslverr`` is high for an access to
an address that is not in the table, whose write is dropped and whose read
data is 0. ``apb_pstrb`` selects the bytes that a write changes. While
``apb_presetn`` is asserted and until its synchronized release,
``apb_pready`` is low. It rises at the third ``apb_pclk`` edge after
``apb_presetn`` rises, or the fourth where the synchronizer's first stage
settles late. From then on every access completes without wait states, the
first included, and a read of ``STATUS``, ``FRAMES``, ``LAST`` or
``IRQ_STATUS`` returns the main domain's values (7.3).

7.2 Map
-------

The registers are listed below. Bits not named read as 0 and ignore writes.

======= =============== ====== =========== =========================================================
offset  register        access reset       fields
======= =============== ====== =========== =========================================================
0x000   ``ID``          RO     0x4653_5002 [31:8] design identifier, [7:0] revision of the function
0x004   ``CTRL``        RW     0x0000_0000 [0] ENABLE
0x008   ``IRQ_ENABLE``  RW     0x0000_0000 [4:0] one enable for each ``IRQ_STATUS`` bit
0x00C   ``IRQ_STATUS``  RW1C   0x0000_0000 [0] FRAME_DONE, [1] SURGE, [2] RD_ERROR, [3] WR_ERROR, [4] PIXEL_ERROR
0x010   ``BASE``        RW     0x0000_0000 [31:20] frame store base, bits 19:0 read as 0
0x014   ``GEOMETRY``    RW     0x0000_0F1F [4:0] WIDTH_M1 (W/32 - 1), [11:8] HEIGHT_M1 (H/32 - 1)
0x018   ``PERSIST``     RW     0x0000_00C0 [7:0] ALPHA, weight of the persisted map in 256ths
0x01C   ``SURGE``       RW     0x0000_0010 [7:0] THRESHOLD, in histogram bins
0x020   ``STATUS``      RO     0x0000_0000 [0] BUSY, [1] INPUT, [2] PROCESSING, [3] DRAINING
0x024   ``FRAMES``      RO     0x0000_0000 [15:0] frame-done count, wraps
0x028   ``LAST``        RO     0x0000_8000 [7:0] P95, [15:8] MEAN (S >> 3), [31:16] WEIGHT of the last statistics
======= =============== ====== =========== =========================================================

``STATUS.INPUT`` is high from a frame's first pixel until the last write
response of its input, ``PROCESSING`` while a frame is processed,
``DRAINING`` while a restart waits for earlier frames, and ``BUSY`` while any
of them or a statistics pass is under way. ``LAST.MEAN`` is S >> 3 of the
frame's own decision (6.3), and 0 for a frame decided while the history held
fewer than eight entries. ``LAST`` reads its reset value until the first
statistics after a reset complete.

The low byte of ``ID`` is the revision of the function that section 10
lists. It reads 0x01 in releases 1.0 and 1.1 and 0x02 from release 1.2.

7.3 Clock crossing
------------------

The configuration registers live on ``apb_pclk``. A copy reaches the main
domain through a four-phase request and acknowledge handshake, repeated for as
long as both domains are out of reset, so a write takes effect in the main
domain within 16 ``apb_pclk`` cycles. The read-only registers and
``IRQ_STATUS`` live on ``clk`` and reach the read data through a second
handshake in the other direction, repeated for as long as the main domain is
out of reset, so a read returns values at most 16 ``apb_pclk`` cycles old.
A write of ones to ``IRQ_STATUS`` clears those bits in the main domain within
16 ``apb_pclk`` cycles, through the first handshake.

The copies that reads return follow the main domain's reset, not the APB
domain's. ``apb_presetn`` alone neither clears nor stops them, so the first
access after its release returns values at most 16 ``apb_pclk`` cycles old.
``rst_n`` clears them within 4 ``apb_pclk`` cycles of its assertion, so while
it is asserted, and after its release until the main domain changes them,
reads of ``STATUS``, ``FRAMES``, ``LAST`` and ``IRQ_STATUS`` return their
reset values.
Each handshake carries its payload from holding registers that the sending
domain's reset does not clear and that change only while the receiver cannot
be sampling them.

7.4 Outcomes when requests meet
-------------------------------

The table below settles each case in which two requests meet on one register
or resource.

====================================================== =====================================================
case                                                   outcome
====================================================== =====================================================
``IRQ_STATUS`` bit set by hardware and cleared in one  the bit stays set
cycle
a configuration write while frames run                 used from the next frame that starts (5.2)
``BASE`` or ``GEOMETRY`` write while frames run        restart at the next frame start (5.3)
two pixels of one histogram bin in successive cycles   both counted
histogram SRAM read and write of one address in one    the write's data is forwarded, both counted
cycle
an engine SRAM write (load beat) and a search read     the write takes the port, the search waits one cycle
in one cycle
read requests of several engines                       order is free (round robin)
write bursts of several sources                        order is free (round robin), each burst whole
====================================================== =====================================================

7.5 Lags
--------

The lags between an event and the outputs that follow it are listed below,
in ``clk`` edges counted from the edge at which the event's transfer or
register load takes place.

============================================== ============================================= ==============================
event                                          output                                        lag, most
============================================== ============================================= ==============================
``status_frame_done`` of frame N-2, or the     ``px_ready`` high for frame N's first pixel   2
end of a drain
the write channel accepting again inside a     ``px_ready`` high                             95 while fewer than 16 input
frame                                                                                        bursts await responses,
                                                                                             otherwise free
synchronized release of ``rst_n``              ``px_ready`` high                             257, exactly
last write response of a frame                 ``status_frame_done``, ``FRAMES``,            7
                                               ``IRQ_STATUS.FRAME_DONE``
last pixel of a frame                          ``LAST``, ``status_surge``,                   271, or 295 for a surge frame
                                               ``IRQ_STATUS.SURGE``
first pixel of a frame                         ``status_busy`` high                          2
last write response of the last frame          ``status_busy`` low                           8, or 10 after a drain
error response or misplaced pixel marker       ``status_error`` high                         3
``IRQ_STATUS`` or ``IRQ_ENABLE`` change in     ``status_irq``                                1
the main domain
============================================== ============================================= ==============================

The lag of ``px_ready`` inside a frame is free once 16 input bursts await
their write responses, because the frame writer then waits for a response.
Registers reached over APB add the age of a read (7.3).

8 Resets and modes
==================

8.1 Resets
----------

``rst_n`` resets the main domain and the AXI4 interface, and ``apb_presetn``
the APB domain. Both are asserted asynchronously and released through a
two-stage synchronizer in their own domain. Each must be held low for at least
8 cycles of ``apb_pclk`` and 8 cycles of ``clk`` (160 ns in functional mode),
so that both synchronizers and both handshakes see it. The table below gives
what each does alone.

============================ ================================================================
reset                        effect
============================ ================================================================
``rst_n`` alone              every frame in flight is lost, no AXI4 transaction is outstanding afterwards (the fabric is reset with it), histograms are cleared (3.3), history cleared, ``IRQ_STATUS``, ``FRAMES`` and ``LAST`` return to reset values, and reads return them within 4 ``apb_pclk`` cycles of the assertion (7.3). Configuration registers keep their values, and if ``CTRL.ENABLE`` is set the next frame is frame 0 of a new sequence.
``apb_presetn`` alone        configuration registers return to their reset values, so ``ENABLE`` falls in the main domain within 16 ``apb_pclk`` cycles of the release (5.3). Until then the main domain keeps the last configuration it received, ``ENABLE`` included, with its frames and state. A clear of ``IRQ_STATUS`` that has not reached the main domain when ``apb_presetn`` is asserted may be lost. ``STATUS``, ``FRAMES``, ``LAST`` and ``IRQ_STATUS`` go on following the main domain, and the first access after the release returns them at most 16 ``apb_pclk`` cycles old (7.3).
============================ ================================================================

While a domain is in reset, and until its synchronized release, no port of
that domain accepts a transfer: ``px_ready``, ``m_axi_rready``,
``m_axi_bready`` and ``apb_pready`` are low, and ``m_axi_awvalid``,
``m_axi_wvalid`` and ``m_axi_arvalid`` are low.

8.2 Modes
---------

In functional mode ``scan_mode`` and ``scan_en`` are 0. ``scan_mode`` high
bypasses the reset synchronizers (each reset then acts directly) and enables
the test input of every clock gate. ``scan_en`` high selects shift, in which
``scan_in`` feeds each chain and ``scan_out`` gives its last bit. Chains 0 to
3 hold ``clk`` registers, chain c passing through the four chains of engine c,
and chain 4 holds the ``apb_pclk`` registers.

9 Partition ports
=================

9.1 List
--------

Every port of ``fsp_engine`` is registered at its boundary, on both sides, so
no path crosses the boundary without a register at each end. The ports are
listed below. ``LANES`` is a parameter of the partition (8, 16 or 32).

================== ===== ===== ============================================================
port               dir   width description
================== ===== ===== ============================================================
``clk``            in    1     main clock
``rst_n``          in    1     synchronized main reset from the top
``job_valid``      in    1     a block descriptor, one cycle
``job_bx``         in    5     block column
``job_by``         in    4     block row
``cfg_base``       in    12    ``BASE[31:20]`` of the frame in processing
``cfg_bmode_cur``  in    2     B-mode buffer of frame N (N mod 3)
``cfg_bmode_prev`` in    2     B-mode buffer of frame N-1
``cfg_parity``     in    1     N mod 2: power and written persisted buffer; reads persisted 1-N mod 2
``cfg_width``      in    5     ``WIDTH_M1``
``cfg_height``     in    4     ``HEIGHT_M1``
``cfg_alpha``      in    8     ``ALPHA``
``cfg_weight``     in    16    the frame's weight
``cfg_first``      in    1     frame 0: no search and no warp fetch
``ar_valid``       out   1     read request
``ar_ready``       in    1     the top can take four more requests
``ar_addr``        out   30    byte address bits 31:2
``ar_len``         out   4     burst length minus one (0 to 8)
``ar_narrow``      out   1     32-bit transfers (template rows)
``r_valid``        in    1     a read beat for this engine, in request order
``r_data``         in    64    read data
``aw_valid``       out   1     write request of 8 beats
``aw_ready``       in    1     the top can take four more requests
``aw_addr``        out   26    byte address bits 31:6
``w_valid``        out   1     write beat
``w_ready``        in    1     the top can take four more beats
``w_data``         out   64    write data
``w_last``         out   1     last beat of a burst
``b_valid``        in    1     a write response for this engine, in request order
``done_valid``     out   1     one cycle: the oldest job is written and all its responses are in
``scan_mode``      in    1
``scan_en``        in    1
``scan_in``        in    4     chain inputs
``scan_out``       out   4     chain outputs
================== ===== ===== ============================================================

9.2 Protocol
------------

Because both ends register every signal, the handshakes across the boundary
use credits rather than a valid and ready meeting in one cycle. ``X_valid``
alone marks a transfer. The receiver drives ``X_ready`` high only while it can
take at least four more transfers, and the sender may send in a cycle in which
its registered copy of ``X_ready`` is high. Read data and write responses have
no ready: an engine requests a read only when its SRAM has room for every beat,
and accepts a response at any time.

The dispatcher sends a job only to an engine that holds fewer than two jobs
(one in work and one loading), counting ``done_valid`` pulses. The ``cfg_``
inputs hold the constants of the frame in processing and change only while
the engine holds no job. Jobs of a frame are sent in raster order of blocks,
each to the engine that holds the fewest jobs (the lowest number among
equals), and ``done_valid`` returns in
the order in which the engine took its jobs.

An engine writes its persisted rows only after the warp rows it read for
them, and raises ``done_valid`` for a job once every one of its 32 write
responses has arrived.

10 Revision history
===================

Each revision of the function is listed below with the releases that carry
it. The revision number is the low byte of ``ID`` (7.2). Releases of one
revision differ only as the paragraphs below the table state.

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 44

   * - revision
     - release
     - change
     - reason
   * - 1
     - 1.0 and 1.1
     - First issue. Release 1.1 adds spare cells and leaves the function as
       it was.
     - The block's first release.
   * - 2
     - 1.2
     - The weight of a surge frame is bounded below at 0x2000, one quarter
       (6.3). ``ID`` reads 0x4653_5002 (7.2).
     - With a small ``SURGE.THRESHOLD`` and a large percentile the quotient
       falls towards zero, so the frame's power was blanked in the persisted
       map rather than scaled down. Eight entries of 10 with a threshold of
       0 and ``p`` = 255 gave a weight of 0x0505, which keeps under 4% of
       the power. The new low byte of ``ID`` lets software tell the
       revisions apart.

Releases 1.3 to 1.5 carry revision 2. Release 1.5 moves AXI4 handshakes
only within what AXI4 leaves to the master. A read or write address is
issued only while its port holds none, write beats pass a two-entry
register slice, and a burst of the input is offered one cycle after it is
complete. Addresses and beats can therefore appear in other cycles than with
release 1.4's RTL, and requests of different IDs can be issued in another
order. ``px_ready`` keeps the rule of section 3.3, and its cycles move with
the write channel's, since the frame writer's buffer drains later.

Release 1.5.1 carries revision 2 as well, and its reads of ``STATUS``,
``FRAMES``, ``LAST`` and ``IRQ_STATUS`` around a reset of one domain alone
follow section 7.3. After ``apb_presetn`` alone, release 1.5 returned the
reset values for at least three ``apb_pclk`` cycles after ``apb_pready``
rose, and while ``rst_n`` was asserted it returned the values of before the
reset. ``ID`` reads the same in both releases, so software cannot tell them
apart by it.
