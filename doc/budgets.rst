.. ===========================================================================
.. budgets.rst : timing budgets of the partition ports
.. ===========================================================================

=================================
esposende-fsp partition budgets
=================================

1 Design
========

The four engines (``u_engine0`` to ``u_engine3``) are instances of one
hardened partition, ``fsp_engine``, which signs off alone. Every engine port
is registered on both sides of the boundary, so each path across it runs from
a register in one level to a register in the other. The budgets below split
each such path between the two levels, so that the engine and the top can each
be closed alone and still meet in flat timing.

Every budget counts from the mean clock arrival at the engine's registers,
as the engine's constraints set it. An input budget is the time by which data
has left the top and reached the engine pin. An output budget is the time that
the top needs from the engine pin to its own register. The clock is ``clk`` at
5.555 ns in functional mode (the 180 MHz grade of release 1.5; 6.666 ns
before) and 40 ns in scan shift. The setup uncertainty of
0.2 ns and the hold uncertainty of 0.05 ns belong to the level that captures.

2 Clock balance
===============

2.1 Target insertion delay
--------------------------

The engine's clock tree is built to a target insertion delay, from the
``clk`` pin to the mean clock pin of its registers, listed below. The first
target of 1.00 ns was an estimate made before the engine was laid out, and
the first routed floorplan, with its SRAM rows across the whole width, gave
1.48 to 1.62 ns at the slow corner. The redrawn partition keeps its logic in
one column next to the pin segment, and its routed tree gives 1.375 ns at the
slow corner and 0.569 ns at the fast corner, on wires extracted at
sign-off's corners (*Run record: outline redesign*). With the spare cells of
release 1.1 it gave 1.460 ns and 0.604 ns (*Run record: release 1.1,
second run*, the partition's routed timing stage). The partition of release
1.4, laid out again in its smaller outline, gives 1.460 ns at the slow
corner, 0.914 ns at the typical corner and 0.601 ns at the fast corner, as
its views stage measures them (*Run record: release 1.4*). The partition of
release 1.5 hangs its SRAMs' clock buffers on the root net of its tree, for
their designed arrival ahead of the registers, and that load makes the
registers' mean later: 1.611 ns at the slow corner, 0.999 ns at the typical
corner and 0.646 ns at the fast corner (*Run record: release 1.5*). The
target is set about those figures, because the top's tree is balanced to the
mean arrival that the routed engine's views stage measures (section 2.2),
and no port budget depends on the insertion delay itself.

============ ===================== ==============
corner       target insertion      tolerance
============ ===================== ==============
slow         1.60 ns               +/- 0.10 ns
fast         0.65 ns               +/- 0.05 ns
============ ===================== ==============

All four instances share one layout and one set of timing views, so they have
the same insertion delay at each corner.

2.2 Balance at the top
----------------------

The top's tree treats each engine ``clk`` pin as a sink that lies the
engine's insertion delay before its registers. The tree builder takes that
delay as the latest register arrival of the engine's view, not the mean,
and so drives the pin too early. The top's
clock-tree stage measures the mean clock arrival at the top's registers and
puts buffers ahead of each engine's ``clk`` pin until the pin lies the
engine's own mean register arrival at the slow corner, as its views stage
writes it, before that mean, so that the top's registers
beside a pin segment and the engine's registers see the clock edge within
0.10 ns of each other. The budgets below assume this offset of at most
0.10 ns either way. On the layouts of release 1.4, whose top tree is built
for skew alone, the engines' mean register arrival is 2.723 to 2.863 ns
against the top's 2.788 ns at the slow corner, and 1.085 to 1.141 ns
against 1.095 ns at the fast corner, so no engine lies more than 0.075 ns
from the top (``make flat-timing``, *Run record: release 1.4*). In release
1.3 the engines lay 0.012 to 0.020 ns after the top at the slow corner
(*Run record: release 1.3*).

Without the balance, the top would clock its fan-out register and the engine
pin at the same time, and the fan-out register would launch a full insertion
delay (0.8 to 1.0 ns) before the engine's input register captures. Against a
clock-to-output of 0.12 ns at the fast corner, hold would then fail by about
0.5 ns on every input of all four engines. Flat timing across both levels at
the fast corner is the check that the balance holds.

3 Port budgets
==============

3.1 Functional mode
-------------------

The budgets of the engine ports in functional mode are listed below. The
internal share is what remains of the period for the engine's side of the
path at the slow corner, after the setup uncertainty. The hold budget is the
earliest time at which data may change at the pin, and it binds at the fast
corner.

=========================================== ====== ============== =============== ================
ports                                       dir    setup budget   internal share  hold budget
=========================================== ====== ============== =============== ================
``job_valid``, ``job_bx``, ``job_by``       in     3.3 ns         2.055 ns        0.0 ns
``cfg_*``                                   in     4.3 ns         1.055 ns        0.0 ns
``ar_ready``, ``aw_ready``, ``w_ready``     in     3.3 ns         2.055 ns        0.0 ns
``r_valid``, ``r_data``, ``b_valid``        in     3.3 ns         2.055 ns        0.0 ns
``ar_valid``, ``ar_addr``, ``ar_len``,      out    3.3 ns         2.055 ns        -0.15 ns
``ar_narrow``
``aw_valid``, ``aw_addr``                   out    3.3 ns         2.055 ns        -0.15 ns
``w_valid``, ``w_data``, ``w_last``         out    3.3 ns         2.055 ns        -0.15 ns
``done_valid``                              out    3.3 ns         2.055 ns        -0.15 ns
``rst_n``                                   in     2.5 ns         2.855 ns        0.0 ns
``scan_in``, ``scan_en``, ``scan_mode``     in     4.2 ns         1.155 ns        0.0 ns
``scan_out``                                out    4.2 ns         1.155 ns        -0.15 ns
=========================================== ====== ============== =============== ================

The frame constants ``cfg_*`` reach all four engines from one context
register in the band, and flat timing of the routed top measured up to
3.88 to 4.36 ns outside the engine (*esposende-fsp flat timing*, runs of
2026-12-24), so they got 4.8 ns at 6.666 ns. At 5.555 ns that left the
engine 0.555 ns, and its input registers beside the pin segment took 0.882 ns
with the port buffer, wire, setup and clock offset on release 1.4's routed
partition (*Run record: release 1.5*), so the budget moves to 4.3 ns and the
top's repair closes its side within it.

An output hold budget of -0.15 ns means that the engine must hold the old
value at its pin until 0.15 ns after its mean clock edge, plus the hold
uncertainty.

3.2 Scan shift mode
-------------------

In scan shift every functional port but ``rst_n`` keeps the budget of
section 3.1 at the 40 ns clock. The top drives each engine's ``scan_in[0]``
straight from its own ``scan_in`` port, whose budget is 2.75 ns in functional
mode at 5.555 ns (3.3 ns at 6.666 ns) and 10 ns in shift, across the band. In shift, test mode bypasses the
top's reset synchronizer, so ``rst_n`` also comes from the top's port. Flat
timing of the placed top measured 4.36 ns outside the engine at ``scan_in``
in functional mode, 11.06 ns in shift, and 11.83 ns at ``rst_n`` in shift
(*esposende-fsp flat timing*, runs of 2026-12-24), so the scan ports got 5.0 ns
in functional mode at 6.666 ns and these ports 15.0 ns in shift, listed
below. At 5.555 ns the top's own functional test budget falls from 3.3 to
2.75 ns, about half the period, and the engine's scan ports get 4.2 ns in
functional mode: with 4.4 ns the engine's first scan flop missed by
0.009 ns at sign-off (*Run record: release 1.5*).

=========================================== ====== ============== =============== ================
ports                                       dir    setup budget   internal share  hold budget
=========================================== ====== ============== =============== ================
``rst_n``                                   in     15.0 ns        24.8 ns         0.0 ns
``scan_in``, ``scan_en``, ``scan_mode``     in     15.0 ns        24.8 ns         0.0 ns
``scan_out``                                out    15.0 ns        24.8 ns         -0.15 ns
=========================================== ====== ============== =============== ================

In shift ``scan_mode`` and ``scan_en`` are held at 1 and in functional mode at
0, so their budgets serve only a flow that leaves them free.

4 Derivation
============

4.1 Setup at the slow corner
----------------------------

Each side of a boundary path holds a register, a buffer at the port and a
short wire, since the top's fan-out and capture registers stand beside the pin
segment. The shares that each level needs are listed below, with the cells'
delays at the slow corner under the 5% late derate.

=============================================== =========== ===========
part of the path                                input       output
=============================================== =========== ===========
launching register, clock-to-output into 20 fF  0.43 ns     0.43 ns
offset of the launching clock from the mean     0.10 ns     0.10 ns
port buffer and up to 150 um of wire            0.30 ns     0.30 ns
wire inside the capturing level, up to 300 um   0.25 ns     0.25 ns
capturing register, setup                       0.15 ns     0.15 ns
offset of the capturing clock from the mean     0.10 ns     0.10 ns
total                                           1.33 ns     1.33 ns
=============================================== =========== ===========

The path needs about 1.3 ns of the 5.355 ns that remain after the uncertainty
at 5.555 ns. The budget of 3.3 ns, set at the middle of the 6.666-ns period,
is kept: the engine's side of every data port met its 2.055 ns share on
release 1.4's routed partition at the new period. The top's side keeps its
margin of about 2.4 ns on an input and 2.8 ns on an output, as at 6.666 ns,
which covers a dispatcher or frame-constant register of the top up to about
800 um from the pin segment. It is the engine's margin that shrinks, to
about 1.55 ns on a path that it captures and 1.2 ns on one that it
launches. ``rst_n`` drives about 5,300 reset pins in the engine
through a buffer tree across the partition, so the engine gets 0.8 ns more of
the period for it, and the top, whose reset synchronizer stands at the band's
centre within 500 um of every engine pin segment, keeps 2.5 ns. The top's
placement holds the synchronizer there and gives the engines' ``rst_n`` pins
a buffer branch of their own: left to placement, the synchronizer followed
the ``rst_n`` port to the north edge, and buffered as one net with the
top's own reset pins, the engines' pins came at the end of a long chain;
either way up to 3.53 ns of the 2.5 ns was used (*Run record: release 1.1,
second run*).

4.2 Hold at the fast corner
---------------------------

At the fast corner, under the 5% early derate, the top's fan-out register
changes its output 0.12 ns after its clock edge. That edge may come 0.10 ns
before the engine's mean, so data changes at the pin no earlier than 0.02 ns
after the mean, which meets the input hold budget of 0.0 ns. The engine must
then hold for its own register's hold time (up to 0.05 ns), the 0.05 ns
uncertainty and up to 0.10 ns by which that register's clock is later than the
mean, so each input path inside the engine needs at least 0.20 ns of delay,
which hold repair adds where the port buffer does not give it.

On an output the top's capture register may be clocked 0.10 ns after the
engine's mean and needs up to 0.05 ns of hold time, so the engine must hold
its pin until 0.15 ns after the mean. Its output register changes 0.12 ns
after a clock that may be 0.10 ns early, so hold repair adds a delay cell on
the output paths that fall short. At the slow corner every clock-to-output is
more than twice as long, so the same hold budgets bind less there.

5 Drivers and loads
===================

5.1 Partition
-------------

Every input of the engine is driven by a top register or repair buffer, which
the constraints model as ``sg13g2_buf_4``, and ``clk`` by the last buffer of the
top's tree, modelled as ``sg13g2_buf_8``. Each output sees a top register
beside the pin segment through at most 100 um of wire. At 0.173 fF/um (the
platform's signal wire) and 3.5 fF for the input pin of ``sg13g2_buf_4`` that
is 21 fF.

5.2 Top level
-------------

The top's ports face the neighbouring blocks of the chip. Each input is driven
as by ``sg13g2_buf_4`` and each clock as by ``sg13g2_buf_8``. Each output load
is the wire to the neighbour's input buffer at 0.173 fF/um, plus 3.5 fF of
pin, as listed below.

=================================== ============ ================= ==========
ports                               edge         wire              load
=================================== ============ ================= ==========
``px_ready``                        west         100 um            21 fF
``m_axi_*``                         north        1,000 um          177 fF
``apb_*``                           north        1,000 um          177 fF
``status_*``                        east         500 um            90 fF
``scan_out``                        east         500 um            90 fF
=================================== ============ ================= ==========

The Doppler estimator abuts on the west, so its input buffers lie within
100 um of the pins. The memory fabric and the APB bridge lie far to the north,
taken as 1 mm of wire, and the status and test logic of the chip lies to the
east at about half that distance.

5.3 Test ports of the top
-------------------------

The top's scan ports are timed in both modes. In functional mode they keep
about half of the main period (2.75 ns of 5.555 ns), so that a chain's last register and the
unused chain inputs are constrained like other ports. In shift they have
10 ns of the 40 ns clock, a quarter of the period for the tester's skew and
the wire to the chip's test pins. The resets are timed in shift, where
``scan_mode`` bypasses their synchronizers, with the same 10 ns. In
functional mode each reset keeps a bound of one period of its own clock to
its synchronizer, without a removal check.
