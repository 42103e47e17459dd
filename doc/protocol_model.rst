.. ===========================================================================
.. protocol_model.rst : frame-store protocol models and their results
.. ===========================================================================

==============================
esposende-fsp protocol model
==============================

The frame-store protocol of esposende-fsp is checked by two Murphi models
with the explicit-state checker rumur. The protocol covers the buffer
rotation, the three ordering rules of the frame sequence, restarts, the
ordering of AXI4 and the tracking of write responses (*esposende-fsp
interface*, sections 2, 4.2, 5 and 9.2). The message model follows the
requests and responses between the frame writer, the dispatcher, two engines
and the AXI4 fabric. The pipeline model follows the write-response path of
the AXI master cycle by cycle. Both models check four properties:

* ownership: no write lands in a buffer region that a live frame has still to
  read for another frame's data, whether that read is issued yet or not.
* data: every read returns the data of the frame that the reader expects,
  tracked as a frame tag in every buffer region.
* order: frame-done rises in frame order and only after every write response
  of the frame.
* deadlock: no state with a frame in flight is without a way forward.

``make model`` builds and runs both models. ``make model-faults`` builds each
model once with one rule broken and expects a counterexample from each.
Neither target runs in CI.

1 Models
========

The table below gives the two models and the sizes at which they run. The
sizes are the smallest at which requests of the frame writer and of both
engines collide, and at which input of frame N+1 overlaps processing of
frame N.

============================ =================================================================
model                        contents and size
============================ =================================================================
``fsp_frame_store.m``        frame writer (ID 4), dispatcher, 2 engines (IDs 0 and 1), AXI4
                             fabric, 7 buffers of 2 regions, 1 or 2 blocks a frame, 2 frames
                             in flight, ``CTRL.ENABLE`` and ``GEOMETRY`` written at any time
``fsp_write_response.m``     frame writer and 2 engines as write sources, request queues,
                             round-robin write arbiter, ID map, order table, fabric, response
                             routing, engine response counters, done count and frame-done,
                             2 blocks a frame, 2 input bursts a frame, 2 write bursts a job
============================ =================================================================

2 Message model
===============

2.1 Agents
----------

Each frame is held in a frame context from its start to the point where no
later frame reads its data. Its input writes one B-mode burst and one power
burst for each block region, in order, on ID 4. Processing sends the frame's
blocks in raster order, each to the lowest-numbered idle engine. An engine
job reads its template (B-mode N mod 3) and its power (power N mod 2), then
the window rows of both regions of B-mode (N-1) mod 3, then the warp rows of
both regions of persisted map (N-1) mod 2. It then writes its region of
persisted map N mod 2 and raises done once that write has its response.
Frame 0 of a sequence reads neither the previous B-mode nor the previous
persisted map.

The fabric performs every request, that is, makes it take effect in the frame
store, at any time between its issue and its response. Responses of one ID
return in issue order, and requests of different IDs are performed and
answered in any order. Software can raise or clear ``CTRL.ENABLE`` and change
``GEOMETRY`` between one and two blocks a frame at any time. A frame start
is a restart when ``ENABLE`` has risen since the last start, when the
geometry differs from the previous frame's, or when it is the first frame
after reset.

2.2 Rules
---------

The rules are those of *esposende-fsp interface*, section 5, as listed
below.

=================================== ===================================================================
event                               condition in the model
=================================== ===================================================================
frame start, no restart             ``ENABLE``, no frame in input, at most one frame not done
frame start, restart                ``ENABLE``, no frame in input, every frame done and no request
                                    of any agent outstanding
processing of N starts              input of N complete, every input write of N answered, frame-done
                                    of N-1, no other frame in processing
frame-done of N                     every job of N has its persisted write answered
=================================== ===================================================================

2.3 Checks
----------

Each check of the model is an assertion at the event where it applies or an
invariant over every state, as given below.

======================================================== ================================================
message                                                  checked
======================================================== ================================================
input write overwrites a buffer still to be read         when the fabric performs an input write
persisted write overwrites a buffer still to be read     when the fabric performs a persisted write
read returns another frame's data                        when the fabric performs a read
frame-done before every block is written                 at frame-done
frame-done before its input write responses              at frame-done
frame-done before every write response                   at frame-done
frame-done out of order                                  at frame-done
frame context reused while live                          at frame start
at most two frames in flight                             every state
no deadlock with a frame in flight                       every state
======================================================== ================================================

2.4 Decisions
-------------

The following points are not settled by the interface and were decided for
the model.

1. A write conflicts with a read when the read is still to be performed,
   targets the same region, and expects a different frame's data. A frame's
   own input write to a region that its own template read will take is the
   producer, not a conflict, so a read that comes too early is caught by the
   data check instead.
2. An engine issues all its load reads when it takes the job and all its
   warp reads when its last load read has been performed. Issuing earlier
   than the design does only widens the window in which the fabric may
   perform a read, so the model covers every later issue too. The responses
   of one group arrive in order on one ID, so only the last matters to the
   engine.
3. Frame tags count frames modulo 4. A context is released when it is done and
   no live frame reads its data, and its regions are then marked stale, so a
   reused tag never matches old data. The tags are renumbered after every
   frame start so that the newest frame has tag 0, which cuts the state
   count by four without changing any check, since tags meet only in
   equality and in age.
4. A change of ``BASE`` restarts the sequence exactly like a change of
   ``GEOMETRY``, so it is folded into the geometry register and the buffers
   keep their places. A new base can move a buffer of the new sequence onto
   a different buffer of the old one, but the drain before a restart leaves
   no request of the old sequence outstanding, so the placement does not
   matter.
5. Statistics are not modelled. Their readiness is one more wait in the
   processing rule, and they never touch the frame store.
6. An engine holds one job. With two blocks a frame, two engines and the
   fewest-jobs rule, an engine never takes a second job of the same frame,
   and jobs of the next frame wait for frame-done.
7. The deadlock check is an invariant. Every hardware rule except the frame
   start moves a frame forward through a finite number of steps, so a state
   with a frame in flight and no hardware rule enabled is a deadlock. The
   software rules are always enabled, so the checker's own test for a state
   without successors never fires. The rumur liveness check was tried
   instead and did not finish within the five-minute limit.
8. The frame start decides ``px_ready`` and copies the frame context in one
   step. Section 6.1 explains why the design must do the same.

3 Pipeline model
================

3.1 Stages
----------

The pipeline model advances every register of the write-response path at
each rising edge of ``clk``. The fabric and the pixel stream choose their
inputs anew in every cycle: whether a pixel burst is formed, whether the
AXI4 write address is accepted, which one request the frame store performs,
which ID returns a write response and which engine receives its read data.
The stages are listed below.

================================= ======================================================================
stage                             behaviour in the model
================================= ======================================================================
packer                            forms the frame's next input burst, pushes it into the writer's
                                  request queue one cycle later. The last pixel of the frame is
                                  accepted when the last burst is formed.
engine write request              engine output register, then the top's input register, then the
                                  engine's request queue of depth 2
write arbiter                     round robin over the non-empty queues, loads the AW register only
                                  when it is empty, maps the source to its ID (engine e, writer 4),
                                  pushes the frame tag of each writer burst into the order table
fabric                            takes the AW register when ``AWREADY`` is high, performs one request
                                  a cycle, answers each ID in order
response routing                  B input register, then by ID: ID 4 pops the order table and counts
                                  the response for that frame, ID e drives the engine's response
                                  register and then the engine's input register
engine                            takes its job two cycles after the dispatcher sends it, reads its
                                  power and warp rows, writes two bursts after its read data,
                                  counts responses and raises ``done_valid`` after the last one
dispatcher                        counts ``done_valid`` through the top's input register, raises
                                  frame-done when both blocks are done, starts processing of N when
                                  input of N is complete and frame-done of N-1 has been seen
================================= ======================================================================

No bypass is modelled. Every stage sees the registers of the previous
cycle, so a response and a grant for the same frame in one cycle are counted
in the next.

3.2 Checks
----------

The pipeline model checks ownership and data at each write and read the
frame store performs (power buffers and persisted maps), the order of
frame-done and its responses as in section 2.3, and these conditions of its
own: no request queue or fabric queue overflows, no writer response comes
without a burst of that frame, no engine response comes without a request,
and no engine takes a job while it holds one. A deadlock is a state from
which every choice of the fabric and the pixel stream leads back to the same
state (rumur's stuttering test). No register in the model runs freely, so a
stuck pipeline shows as such a state.

3.3 Decisions
-------------

The following points were decided for the pipeline model.

1. Input of N is complete for the processing rule when the responses
   counted for N equal the number of input bursts of the frame. The total
   is known from the frame's geometry before its input starts. Section 6.2
   shows that a count of outstanding bursts is not enough.
2. A writer response is counted for the frame whose tag is at the head of
   the order table. Input of N+1 can start while responses of N are still
   outstanding, so the frame in input is the wrong one (fault 3).
3. Frame-done of N-1 is kept past the reuse of N-1's context by N+1. Input of
   N+1 may start before processing of N, so a test of the context alone can
   find N+1 there and wait forever (fault 4).
4. The W beats of a burst are folded into the acceptance of its address,
   since write data follows the address order and a response can only follow
   the last beat.
5. The engines' request credits are not modelled. At two bursts a job, a
   queue of two never overflows, and the model asserts that it does not.
6. The fabric performs one request a cycle, either a write or a read. Two
   accesses in one cycle give the same states as the same accesses in two
   successive cycles.

4 Results
=========

The results below were measured with ``make model`` (4 threads, verifier
compiled with ``cc -O2 -mcx16``) on this project's build machine while other
jobs shared it. Times are wall-clock times of the verifier alone.

======================== ============ ================ ========= ============ ========
model                    states       rules fired      time      state size   result
======================== ============ ================ ========= ============ ========
``fsp_frame_store``      1,666,342    12,573,894       29 s      228 bits     no error
``fsp_write_response``   444,382      3,892,390        32 s      417 bits     no error
======================== ============ ================ ========= ============ ========

Repeated runs under other loads took up to 32 s and 42 s. Before the
renumbering of tags (section 2.4), the message model had 6,665,350 states
and ran for 153 to 159 s. Both models stay well inside the five-minute
limit at the sizes of section 1, so neither was cut down. ``make
model-faults`` takes about 2.5 minutes.

5 Broken rules
==============

Each check was seen to fail. ``make model-faults`` sets the model's
``FAULT`` constant to one broken rule, runs the verifier with one thread so
that the search order and the first counterexample stay fixed, and expects
the message given below.

====================== ===== ======================================================== ========================================================= =======
model                  fault broken rule                                              first error                                               states
====================== ===== ======================================================== ========================================================= =======
``fsp_frame_store``    1     input of N starts before frame-done of N-2               input write overwrites a buffer still to be read          401
``fsp_frame_store``    2     restart without drain                                    input write overwrites a buffer still to be read          144
``fsp_frame_store``    3     processing starts before the input write responses       read returns another frame's data                         182
``fsp_frame_store``    4     engine done before its write response                    frame-done before every write response                    1,266
``fsp_frame_store``    5     frame-done counts blocks against the live ``GEOMETRY``   no deadlock with a frame in flight                        3,341
``fsp_frame_store``    6     two B-mode buffers instead of three                      input write overwrites a buffer still to be read          8,641
``fsp_frame_store``    7     processing of N starts once N-1 is fully dispatched      read returns another frame's data                         10,858
``fsp_frame_store``    8     processing waits for ``ENABLE``                          no deadlock with a frame in flight                        357
``fsp_frame_store``    9     frame start checked on registers older than it copies    input write overwrites a buffer still to be read          305
``fsp_write_response`` 1     input complete when no writer burst is outstanding       power read returns another frame's data                   683
``fsp_write_response`` 2     engine done at its last write request                    frame-done while an engine holds a job                    3,104
``fsp_write_response`` 3     writer responses counted for the frame in input          input write response without a burst                      345
``fsp_write_response`` 4     frame N-1 looked up in a context that N+1 may reuse      deadlock                                                  71,286
====================== ===== ======================================================== ========================================================= =======

Fault 5 is the shared-context case of the specification's design review.
With ``GEOMETRY`` changed from one block to two while a one-block frame is
processed, that frame waits for a second block that was never sent.

6 Findings
==========

6.1 Decision and copy of the frame start
----------------------------------------

The interface copies the configuration into the frame context when a
frame's first pixel is accepted (*esposende-fsp interface*, section 5.2),
and holds ``px_ready`` low while a restart frame would start before the
drain (section 3.3). ``px_ready`` is a register, so it is decided a cycle
before the pixel it admits. When a ``GEOMETRY`` or ``BASE`` update, or a
rising ``ENABLE``, reaches the main domain in that cycle, the frame starts as
a restart although ``px_ready`` was decided for a frame without one. The
counterexample of fault 9 is this sequence:

1. ``ENABLE`` rises with a one-block geometry, and frame 0 starts.
2. Frame 0 issues both input bursts and waits for their responses.
3. ``px_ready`` is decided for the next frame, which would be frame 1 and
   needs no frame-done.
4. ``GEOMETRY`` changes to two blocks before the first pixel arrives.
5. The first pixel starts a restart, so frame 0 of a new sequence, and its
   first B-mode burst is written to B-mode buffer 0 region 0. The old frame
   0 has not yet read its template there.

The same happens with ``ENABLE``. While ``ENABLE`` is low, ``px_ready`` is
high and pixels are discarded, so a ``px_sof`` in the cycle in which
``ENABLE`` rises starts a frame 0 while frames of the old sequence may still
be processed. The model therefore takes the decision and the copy from one
snapshot. In the design, the restart test, the ``px_ready`` decision and the
frame-context copy must all use the main-domain configuration as registered
in the cycle before the first pixel, and an update that arrives in that
cycle takes effect from the next frame.

The top bench covers this case with two tests:

* Hold the write responses of frame 0's input, so that frame 0 waits for
  processing. Write ``GEOMETRY`` and present ``px_sof`` in each cycle of the
  window in which the new value reaches the main domain. Check that no ID-4
  write of a new sequence is issued before frame 0 has reached frame-done
  with every response, and that the frame after the write runs either as
  frame 1 with the old geometry or as a restart after the drain.
* Clear ``ENABLE`` after the input of a frame has begun, hold that frame's
  processing with slow read data, then set ``ENABLE`` and present ``px_sof``
  in each cycle of the window in which it reaches the main domain. Check
  that no ID-4 write of the new frame 0 is issued before the old frame's
  frame-done with every response.

6.2 Input completion in the write pipeline
------------------------------------------

The counterexample of pipeline fault 1 shows that a count of outstanding
writer bursts, raised at the grant and lowered at the response, does not
tell when the input of a frame is complete. A burst waits in the writer's
request queue between the packer and the grant, and is counted nowhere
there. The sequence, at one event a cycle:

1. Cycles 1 to 6: frame 0 starts, its first burst is formed, queued,
   granted, accepted and performed.
2. Cycle 7: the last pixel of frame 0 is accepted with the second burst, and
   the fabric answers the first burst.
3. Cycle 8: the response is counted, so no writer burst is outstanding, and
   the second burst moves from the packer into the request queue.
4. Cycle 9: the processing rule sees the input complete with nothing
   outstanding and starts processing, in the same cycle in which the
   arbiter grants the second burst.
5. Cycle 15: engine 1, which took block 1, reads power buffer 0 region 1
   before the second burst has been written there.

The design counts the responses of each frame against the frame's number of
input bursts, as the model does. The top bench test runs the smallest
geometry, returns every input write response at once and delays the grant
of the last input burst behind persisted-row bursts of the previous frame
(or holds ``m_axi_awready`` low for it). It checks that no read of the frame's
template or power rows is issued before the response to that last burst.

6.3 Other broken rules
----------------------

The other faults confirm the rules of the interface and name the event that
a bench test must provoke to catch each one in the design:

* Input of N+2 is held off with ``px_ready`` low until frame-done of N. The
  test presents ``px_sof`` of N+2 while N is still processing (fault 1).
* A restart drains every earlier frame. The test changes ``GEOMETRY`` while a
  frame is processed (fault 2).
* Processing of N waits for every input write response of N. The test delays
  one input write response (fault 3).
* ``done_valid`` follows the last write response of a job, and frame-done
  the last ``done_valid``. The test delays the response to the last
  persisted row of a job by many cycles (faults 4 and pipeline fault 2).
* The block count of a frame comes from its own context. The test changes
  ``GEOMETRY`` between overlapping frames (fault 5).
* Three B-mode buffers are needed because input of N+1 runs while N reads
  B-mode N-1 (fault 6).
* Jobs of N+1 wait for frame-done of N, not for the last job of N to be
  sent, because N+1 warps from persisted map N (fault 7).
* A frame whose input has begun is processed while ``ENABLE`` is low. The
  test clears ``ENABLE`` during input (fault 8).
* Writer responses of N that arrive after input of N+1 has started count for
  N, and processing of N still starts after its context-mate N-1 has been
  replaced by N+1. The test delays the last input write response of N past
  the first pixel of N+1 (pipeline faults 3 and 4).

7 Limits
========

The models leave out the following, each for the reason given.

* The read channel of the AXI master, the read fan-out and the 5-cycle bound
  of read beats. They carry no ordering rule of the frame store, and the
  bench checks the bound.
* The contents of a burst. A buffer region stands for every line of a
  block, and a read or write of a region for all of its bursts.
* ``rst_n``. A reset loses every frame and clears the fabric, so it leaves
  no request to check.
* The statistics unit and the histogram, which do not use the frame store.
* An engine's second job. It does not arise at two blocks a frame.
* Engines 2 and 3. The write arbiter is written for any number of sources
  and runs with three. With two blocks a frame the fewest-jobs rule never
  sends a job to engines 2 and 3, and with four engines and four blocks a
  frame the pipeline model had explored 1.6 million states, with 245,000
  still queued, when it was stopped at five minutes.
* Restarts and ``ENABLE`` in the pipeline model, which the message model
  covers. The pipeline model runs one sequence from reset.
* The B-mode buffers, template and window reads in the pipeline model. Its
  engines read one power region and one persisted region, which carry the
  same rules.
* The credits of the partition interface (*esposende-fsp interface*, section
  9.2). Their depth of four is larger than any queue at the model's size.
