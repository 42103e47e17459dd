.. ===========================================================================
.. 2026-12-25_release_1_5.rst : the 180 MHz grade of release 1.5
.. ===========================================================================

==============================
Run record: release 1.5
==============================

Release 1.5 closes both levels at a main period of 5.555 ns at the slow
corner, in release 1.4's outline and with its pins. This record gives the
failing endpoints of release 1.4's layouts at the new period sorted by
cause, the changes that closed each class with the trials that were judged
and dropped, and the sign-off runs.

1 Release 1.4 at 5.555 ns
=========================

Release 1.4's routed layouts, rebuilt by ``make release-start`` with their
GDS hashes equal to the hand-off's, were timed by sign-off's ``slack`` check
at 5.555 ns with no other change (``signoff run --only parasitics,slack``),
and every failing setup endpoint was listed with its cells and slew by
``flow/failing_endpoints.tcl`` on sign-off's own database and parasitics.
The partition missed by 0.787 ns on 611 of 9,905 endpoints and the top by
1.013 ns on 613 of 16,335. The classes are listed below for the partition.

======================================== ========= ======== =================================
class                                    endpoints worst    worst path
======================================== ========= ======== =================================
SRAM read data to its register           352       -0.752   ``u_sram_persist_0`` ``A_DOUT[59]``
blend, weak drivers on long nets         26        -0.787   ``u_blend.phase[0]`` to
                                                            ``power_pixel[1]``, 1.36 ns of slew
SAD lanes and their minimum, depth       173       -0.689   ``template_pixels[13]`` to a
                                                            lane's ``partial[8]``, 25 cells
frame constants ``cfg_*`` at 4.8 ns      51        -0.378   ``cfg_bmode_cur[0]`` to its register
scan ports in functional mode at 5.0 ns  8         -0.658   a lane's ``total[12]`` to
                                                            ``scan_out[0]``
reset recovery from ``rst_n``            1         -0.181   14 buffers to ``power_we``
======================================== ========= ======== =================================

Each SRAM's clock reached its pin at the same time as its read register's
(1.407 and 1.402 ns), so the read path had no advance: 5.443 ns from clock
to data with the derate, a 0.29-ns buffer and 0.39 ns of setup into a
scan flip-flop. The SRAMs' inputs had more than 1.5 ns to spare, except one
data input behind the blend's weak drivers. The top's classes are listed
below.

======================================== ========= ======== =================================
class                                    endpoints worst    worst path
======================================== ========= ======== =================================
AXI4 ready inputs into counters          247       -1.013   ``m_axi_awready`` to
                                                            ``u_tags.write_ptr[3]``, 16 cells
band to the write channel's registers    57        -0.928   ``u_frame_writer.active_bmode`` to
                                                            ``m_axi_wdata[58]``, 17 cells
AXI4 output ports                        139       -0.704   ``m_axi_wdata[24]``, a ``buf_1``
                                                            port buffer at 1.13 ns of slew
SRAM read data to its register           72        -0.823   ``u_sram_hist_1`` ``A_DOUT[4]``
reset recovery from the synchronizer     59        -0.401   31 cells to ``cfg_base[9]``
pixel input and decimator to frame       19        -0.870   ``u_pixel_in.pix_x[3]`` to
writer and dispatcher                                       ``outstanding_1[5]``, 19 cells
histogram, statistics, read fan-out      16        -0.322   ``u_histogram.from_w1`` to
                                                            ``write_data_0[19]``, 23 cells
scan ports in functional mode            3         -0.775   to ``scan_out[3]``
read-return data input                   1         -0.487   ``m_axi_rdata[47]``, 1.54 ns of slew
======================================== ========= ======== =================================

The top's views of the partition also failed sign-off's minimum period by
0.774 ns, since they were written from the 6.666-ns layout. Flat timing of
both release 1.4 layouts at the new constraints (``make flat-timing`` on the
rebuilt databases) read clk setup -0.988 ns (TNS -1,113 ns) and recovery
-0.374 ns at the slow corner, with hold met at both corners (+0.094 ns fast),
and the engines' scan inputs at 4.339 ns of their 4.2-ns budget.

2 What closed each class
========================

2.1 SRAM clocks
---------------

Each SRAM is now clocked at a designed arrival, 0.9 ns ahead of the
registers' mean at the slow corner, in place of a level count. Three forms
were laid out.

================================================ ================== ===============
form                                             partition          top
================================================ ================== ===============
tree net nearest the aim, no reach               0.80 to 1.00 ns    0.26 to 0.51 ns
                                                 ahead, setup       ahead, mean
                                                 -0.560 -> -0.026   0.86 ns later
repeater branch from the clock pin               0.03 to 0.84 ns    not run
                                                 ahead, -0.546
tree net within a reach, delay buffers to aim    0.85 to 0.92 ns    0.83 to 0.97 ns
                                                 ahead, -0.026      ahead (kept)
================================================ ================== ===============

Without a reach the top hung its SRAMs on trunk nets 0.8 to 1.2 mm away,
whose load made the registers' mean 0.86 ns later. A branch of repeaters of
its own from the clock pin reached the partition's far SRAMs only 0.03 ns
ahead, since the tree's own trunk starts from the die's middle. The reach is
900 um in the partition, where the root net serves, and 350 um at the top.
The SRAMs' enables lose the advance: on the final layouts the worst SRAM
input setup is listed in section 4.

2.2 Repair, budgets and synthesis
---------------------------------

At the new period the flow's repair closed the blend's weak drivers and the
SAD lanes once the SRAM read paths were out of the way: the partition's
routed setup went from -0.560 to -0.026 ns with the SRAM clocks alone. The
partition's budgets were derived again (*esposende-fsp partition budgets*,
section 3): ``cfg_*`` at 4.3 ns outside and the scan ports at 4.2 ns in
functional mode, after 4.4 ns left the first scan flop 0.009 ns short at
sign-off. Synthesis at 5.555 ns built the partition at 953,783 um2, 67.42% of
its open area against 66% +- 1 point, and high effort builds 948,925 um2,
66.77%, after which the partition routes at +0.047 ns in the flow.

2.3 Top layout
--------------

At the new period the top's global route overflowed along the north edge,
26 to 93 gcell edges short, on the wires from the 392 pins to the port
registers and repair buffers below them. Metal3 at 0.25 in place of 0.50
did not clear it. Three empty rows along the north edge did, with Metal3 at
0.50. Moving the AXI4 port registers under their pins made the top worse
(setup -1.45 to -1.77 ns), since their loads in the band pulled the wires
back, and was dropped.

2.4 Top RTL
-----------

Each RTL change serves a path of the routed top at the slow corner, laid out
with the SRAM clocks advanced, as listed below (slack of the routed trials).

======================= ==================================================== ============ ============
unit                    path and change                                      before       after
======================= ==================================================== ============ ============
``fsp_axi_master``      ``m_axi_arready`` to ``u_ar.count``: a read address  -0.885 ns    +0.282 ns
                        is taken only while ``m_axi_arvalid`` is low
``fsp_axi_master``      ``m_axi_awready`` to ``u_aw.count`` and the frame    -1.292 ns    +0.411 ns
                        writer's descriptors: a grant only while
                        ``m_axi_awvalid`` is low
``fsp_axi_master``      ``m_axi_wready`` to ``u_w.count[3]`` and the         -1.448 ns    -0.305 ns
                        frame writer's beats: a two-entry write-data slice
                        in which the ready only selects a registered next
                        state
``fsp_axi_master``      queue counts to the arbiters: requests registered    -0.030 ns    +0.324 ns
                        from the next counts
``fsp_frame_writer``    ``u_tags.count`` to ``m_axi_awaddr[30]``: the burst  -1.160 ns    +0.324 ns
                        offer registered, withdrawn a cycle after a grant
``fsp_statistics``      ``first2`` to ``cumulative[24]``: the sum split at   -0.564 ns    +0.981 ns
                        bit 10, the low part a cycle ahead
``fsp_pixel_in``        ``px_sof`` to ``px_ready``: three registered         -0.575 ns    +0.415 ns
                        outcomes that ``px_valid`` and ``px_sof`` select
======================= ==================================================== ============ ============

The write-data ready path stayed at -0.305 ns on 67 endpoints. Its first
buffer stood 860 um from the ``m_axi_wready`` pin behind 0.249 pF of wire,
since repair had put a buffer of its own on the port's net ahead of the kept
port buffer. With every kept port buffer beside its pin and the port's net
held as it is, the top routes at +0.080 ns setup and +0.221 ns hold (slow)
in the flow, and the other classes close with it.

3 Flow figures
==============

The routed figures of the flow (``8_timing_*``) are listed below.

=================== ============ ============ ============ ============
level               setup slow   hold slow    setup fast   hold fast
=================== ============ ============ ============ ============
``fsp_engine``      +0.047 ns    +0.225 ns    +0.666 ns    +0.072 ns
``esposende_fsp``   +0.080 ns    +0.221 ns    +1.021 ns    +0.063 ns
=================== ============ ============ ============ ============

4 Sign-off
==========

The figures were recorded with ``--record`` on the final layouts
(c8a4479). The partition's first whole run on the working checkout failed
DRC and LVS on a GDS streamed before its last layout, and passed both once
the GDS was streamed again. The top's first recording left out the
partitions' power, since their whole run at the default folder had not yet
passed (25.62 mW instead of 206.23 mW), and was taken again after it.

The first release run, ``make signoff`` on a clean clone of c8a4479, passed
every step but the top's sign-off, whose record check failed on a row of
release 1.4 that release 1.5 no longer measures::

    FAIL  record       16 of 17 items passed, 0 s
            fail measured: 1 recorded figures were not measured: own_logic_power_mw

9cb1988 removed the row, and the release run was made again on a clean
clone of it, beside the locked files, with an empty home at eight threads.
Its step results are listed below (seconds).

===================== ====== ======= ===================== ====== =======
step                  result time    step                  result time
===================== ====== ======= ===================== ====== =======
synth                 PASS   36      check-px-ready        PASS   28
route                 PASS   102     check-scan-shift      PASS   32
gds                   PASS   11      sim-4state            PASS   6
timing-routed         PASS   12      check-latency         PASS   18
release-start         PASS   116     equiv-routed-top      PASS   9
check-lef-frozen      PASS   4       equiv-routed-engine   PASS   24
check-top-pins        PASS   5       index-proof           PASS   5
check-floorplan       PASS   4       credit-survivor-proof PASS   3
signoff-fsp_engine    PASS   799     check-clock-gates     PASS   42
signoff-esposende_fsp PASS   1395    check-port-trace      PASS   109
flat-timing           PASS   35      check-unloaded        PASS   4
flat-skew             PASS   35      check-spares          PASS   5
check-utilization     PASS   4       antenna-strict        PASS   974
check-period          PASS   5       power-report          PASS   13
check-cases           PASS   13      handoff               PASS   55
===================== ====== ======= ===================== ====== =======

``check-handoff-timing`` passed too (9 s). The run ended with ``signoff:
PASS, every step passed`` after 3,912 s of steps. The two sign-off lines::

    SIGNOFF PASS fsp_engine: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS esposende_fsp: 33 passed; not applicable: rebuilt

Both levels' GDS equal the working checkout's by SHA-256 (2f0abc3a...
``esposende_fsp``, c27be49c... ``fsp_engine``). ``signoff run --release``
on the same clone gave ``SIGNOFF PASS fsp_engine: 31 passed``, with 26 of
30 and 19 of 20 mutants caught by the partition's own bench, and ``SIGNOFF
PASS esposende_fsp: 33 passed``. The power breakdowns of the run are kept in
``runs/power/release_1_5_*.rst``.

CI (``.ci/run``) passed on a clean clone of c85baf0 with an empty home in
about 23 minutes.
