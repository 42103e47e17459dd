.. ===========================================================================
.. scan_test.rst : scan shift simulation of both levels
.. ===========================================================================

=====================================
esposende-fsp scan shift simulation
=====================================

1 Design
========

Every flip-flop of esposende-fsp is a scan flip-flop of the
``sg13g2_sdfrbpq`` family. The layout flow swaps the flip-flops after the
floorplan and stitches the chains by location after global placement. The
partition ``fsp_engine`` has four chains on ``clk``. The top
``esposende_fsp`` has the five chains of *esposende-fsp specification*,
section 6.4. Chain c, for c from 0 to 3, runs from ``scan_in[c]`` through
the four chains of ``u_engine<c>`` in order and then through a quarter of
the top's ``clk`` registers to ``scan_out[c]``. Chain 4 holds the
``apb_pclk`` registers.

The scan shift simulation shifts a pseudo-random stream through every chain
of the netlists written from the layout databases. It checks that each scan
output repeats its scan input one chain length later, bit for bit.

2 Running the check
===================

``make check-scan-shift`` runs the partition alone and then the top with its
four partition instances, and fails if either run fails.
``make check-scan-shift-engine`` runs the partition alone, which is the
quicker run when a chain has to be found. The make variables below choose
the databases and the run.

===================== ============================================== ======================================
variable              default                                        use
===================== ============================================== ======================================
``TOP_DB``            ``build/layout/esposende_fsp/4_placed.odb``    top database
``ENGINE_DB``         ``build/layout/fsp_engine/7_droute.odb``       partition database, linked into the top
``TOP_STITCH_LOG``    ``4_placed.log`` beside ``TOP_DB``             stitch log of the top
``ENGINE_STITCH_LOG`` ``4_placed.log`` beside ``ENGINE_DB``          stitch log of the partition
``SCAN_CYCLES``       three times the longest chain                  shift cycles of a run, at most 65,536
``SCAN_SEED``         1                                              seed of the input streams
``SCAN_PERIOD_NS``    40.0                                           period of both clocks
===================== ============================================== ======================================

A run takes three steps.

1. The router writes each level's netlist from its database with
   ``flow/write_netlist.tcl``. The same script traces each chain from its
   scan input through buffers, delay cells, inverters and partition chains
   to the port where it ends, and counts the scan flip-flops that no chain
   reaches.
2. The traces give the chain lengths, and the stitch logs of the placement
   stage must agree with them. A top chain's length is the sum of the four
   partition chains it passes and its own registers. The run stops before
   simulation if a chain is broken, loops, ends at another port, is
   inverted, passes other partition chains than its stitch log names, holds
   another number of flip-flops than the stitch log, or ends on the first
   stage of a synchronizer, or if a scan flip-flop is on no chain.
3. The bench ``tb/fsp_scan_shift_tb.sv`` runs the netlists in four-state
   simulation from an unknown state, with the kit's cell models without
   their timing and the SRAMs' behavioural models.

3 Bench
=======

The bench holds ``scan_mode`` and ``scan_en`` at 1 and both resets,
``rst_n`` and ``apb_presetn``, inactive at 1. Every other input is held at
0. Both clocks run in phase at the shift period of 40 ns. Each chain has an
input stream of its own from a 32-bit xorshift generator, applied on the
falling edge, so that a chain joined to another shows as a mismatch even
where the two lengths agree.

After rising edge n a chain of L flip-flops must show bit n - L + 1 of its
input stream at its scan output. The outputs before edge L - 1 come from the
unknown start state and are not checked. From edge L - 1 on, each output is
compared with its input bit, and an unknown value counts as a wrong bit.
Each chain prints a PASS or FAIL line with its length. A failing chain also
gives its first wrong cycle, its number of wrong bits and the delay at which
its last 256 outputs repeat its own input, or 0 where no delay does. A run
passes only when the simulator exits with 0, every chain prints PASS and the
bench ends on ``SCAN PASS``.

4 Results
=========

Both levels pass on the routed partition and the placed top, with the
databases of the current flow. The chain lengths of the run are listed
below. Each top chain holds 5,280 partition flip-flops, which are 4 chains
of 1,320, before its own registers.

========== ============== ============ ============= ========= ============== ======
level      chain          clock        own flops     length    bits checked   result
========== ============== ============ ============= ========= ============== ======
partition  0 to 3         ``clk``      1,320 each    1,320     2,641 each     pass
top        0, 1 and 2     ``clk``      1,886 each    7,166     14,336 each    pass
top        3              ``clk``      1,887         7,167     14,335         pass
top        4              ``apb_pclk`` 195           195       21,307         pass
========== ============== ============ ============= ========= ============== ======

The partition runs 3,960 cycles and the top 21,501. The run times below were
measured by ``make check-scan-shift`` from an empty ``build/scan``, each
including the simulator's compile, on four threads.

=============================== ============ ============
run                             time         memory
=============================== ============ ============
netlists, traces and lengths    under 1 s    under 0.2 GB
partition, 3,960 cycles         1.6 s        0.27 GB
top, 21,501 cycles              14.5 s       0.66 GB
whole target                    17.9 s
=============================== ============ ============

A top run of 65,536 cycles with seed 7 also passed, in 28.7 s. The top
database after detailed routing, ``build/layout/esposende_fsp/7_droute.odb``,
passed the same check in 13.2 s (``TOP_DB`` set to it), with its clock tree
and repair buffers in the netlist.

5 Seen to fail
==============

``make check-scan-shift-fails`` copies the top's netlist into
``build/scan/altered/`` and swaps the scan inputs of the last flip-flops of
chains 0 and 1, so that each chain ends on the other's stream. It checks
that exactly two lines of the netlist changed and that the run fails on
chains 0 and 1 alone. Both chains keep their length of 7,166, so only their
streams tell them apart. The run failed as below, and the target passed.

=========== ===================================================== ==========
chain       bench line                                            result
=========== ===================================================== ==========
0           7,363 of 14,336 bits wrong from cycle 7,165           fail
1           7,363 of 14,336 bits wrong from cycle 7,165           fail
2, 3 and 4  no wrong bit                                          pass
=========== ===================================================== ==========

The length check was also seen to stop a run when a copy of the top's
stitch log gave chain 1 1,885 flip-flops instead of 1,886. On a copy of the
top's trace edited to hold a broken chain ending on a synchronizer's first
stage, it failed with one message for each fault.

6 Limits
========

The simulation has no delays, so it shows the connection and the order of
each chain but not its timing. Hold and setup of the shift paths belong to
the timing of the shift mode. Capture with ``scan_en`` at 0 is not run. The
clock gates' test enables and the reset bypass are covered only in so far
as every chain shifts through them. The stitch logs are read from the
placement stage, so a run started while that stage is being run again stops
at the length check and has to be repeated.
