-- ============================================================================
-- fsp_write_response.m : write-response tracking pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and faults
-- ----------------------------------------------------------------------------

const
  ENGINES      : 2;
  SOURCES      : ENGINES + 1;
  WRITER       : ENGINES;
  BLOCKS       : 2;
  INPUT_BURSTS : BLOCKS;
  JOB_BURSTS   : 2;
  QUEUE        : 2;
  DEPTH        : 2 * INPUT_BURSTS;
  TAGS         : 4;
  STALE        : TAGS;
  PERFORMS     : DEPTH + ENGINES * JOB_BURSTS;
  ACCESSES     : PERFORMS + 2 * ENGINES;

  -- FAULT selects one broken stage, 0 is the intended pipeline:
  --   1 input complete when no writer burst is outstanding, counted at grant
  --   2 engine done at its last write request
  --   3 writer responses counted for the frame in input
  --   4 frame N-1 looked up in a context that N+1 may have reused
  FAULT        : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Tag         : 0..TAGS-1;
  Value       : 0..TAGS;
  Parity      : 0..1;
  Block       : 0..BLOCKS-1;
  Half        : 0..JOB_BURSTS-1;
  Engine      : 0..ENGINES-1;
  Source      : 0..SOURCES-1;
  Slot        : 0..DEPTH-1;
  Read        : 0..1;
  FramePhase  : enum { FREE, INPUT, WAITING, PROCESSING, DONE };
  EnginePhase : enum { IDLE, READ, WAIT_READ, WRITE, RESPONSE };

  Request : record
    valid : boolean;
    tag   : Tag;
    block : Block;
    half  : Half;
  end;

  Queue : record
    count : 0..QUEUE;
    entry : array [0..QUEUE-1] of Request;
  end;

  Burst : record
    tag       : Tag;
    block     : Block;
    half      : Half;
    performed : boolean;
  end;

  Outstanding : record
    count : 0..DEPTH;
    entry : array [Slot] of Burst;
  end;

  Order : record
    count : 0..DEPTH;
    entry : array [Slot] of Tag;
  end;

  Frame : record
    phase       : FramePhase;
    tag         : Tag;
    first       : boolean;
    formed      : 0..INPUT_BURSTS;
    outstanding : 0..INPUT_BURSTS;
    answered    : 0..INPUT_BURSTS;
    dispatched  : 0..BLOCKS;
    finished    : 0..BLOCKS;
  end;

  Job : record
    valid : boolean;
    tag   : Tag;
    block : Block;
    first : boolean;
  end;

  EngineState : record
    phase     : EnginePhase;
    tag       : Tag;
    block     : Block;
    unread    : array [Read] of boolean;
    issued    : 0..JOB_BURSTS;
    responses : 0..JOB_BURSTS;
  end;

  Link : record
    job          : Job;
    ar_out       : boolean;
    read_issued  : boolean;
    r_fanout     : boolean;
    r_in         : boolean;
    aw_out       : Request;
    aw_in        : Request;
    b_out        : boolean;
    b_in         : boolean;
    done_out     : boolean;
    done_in      : boolean;
  end;

  Grant : record
    valid : boolean;
    id    : Source;
    tag   : Tag;
    block : Block;
    half  : Half;
  end;

  Response : record
    valid : boolean;
    id    : Source;
  end;

  State : record
    frames  : array [Parity] of Frame;
    newest  : Tag;
    started : boolean;
    packer  : Request;
    queues  : array [Source] of Queue;
    pointer : Source;
    holding : array [Engine] of 0..2;
    aw      : Grant;
    order   : Order;
    fabric  : array [Source] of Outstanding;
    b_reg   : Response;
    engines : array [Engine] of EngineState;
    links   : array [Engine] of Link;
    power   : array [Parity] of array [Block] of Value;
    persist : array [Parity] of array [Block] of array [Half] of Value;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  s : State;

-- ----------------------------------------------------------------------------
-- Frames
-- ----------------------------------------------------------------------------

function older(t : Tag) : Tag;
begin
  return (t + TAGS - 1) % TAGS;
end;

function live(p : Parity) : boolean;
begin
  return s.frames[p].phase = INPUT | s.frames[p].phase = WAITING | s.frames[p].phase = PROCESSING;
end;

function input_complete(p : Parity) : boolean;
begin
  if FAULT = 1 then
    return s.frames[p].phase = WAITING & s.frames[p].outstanding = 0 & !s.packer.valid;
  end;
  return s.frames[p].phase = WAITING & s.frames[p].answered = INPUT_BURSTS;
end;

-- Frame N-1 is done once its own context is done or already reused by N+1.
function previous_done(p : Parity) : boolean;
begin
  return s.frames[p].first
         | s.frames[1 - p].phase = DONE
         | s.frames[1 - p].phase = FREE
         | FAULT != 4 & s.frames[1 - p].tag = (s.frames[p].tag + 1) % TAGS;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

-- Reads of a frame that are still to be performed, whether issued or not.
function reads_power(t : Tag; b : Block; p : Parity; block : Block; value : Tag) : boolean;
begin
  return t % 2 = p & b = block & t != value;
end;

function reads_persist(t : Tag; first : boolean; b : Block; p : Parity; block : Block; value : Tag) : boolean;
begin
  return !first & older(t) % 2 = p & b = block & older(t) != value;
end;

function needed(persisted : boolean; p : Parity; block : Block; value : Tag) : boolean;
var t : Tag;
begin
  for q : Parity do
    if live(q) then
      for b : Block do
        if b >= s.frames[q].dispatched then
          t := s.frames[q].tag;
          if !persisted & reads_power(t, b, p, block, value) then
            return true;
          end;
          if persisted & reads_persist(t, s.frames[q].first, b, p, block, value) then
            return true;
          end;
        end;
      end;
    end;
  end;

  for e : Engine do
    if s.links[e].job.valid then
      t := s.links[e].job.tag;
      if !persisted & reads_power(t, s.links[e].job.block, p, block, value) then
        return true;
      end;
      if persisted & reads_persist(t, s.links[e].job.first, s.links[e].job.block, p, block, value) then
        return true;
      end;
    end;
    if s.engines[e].phase = READ | s.engines[e].phase = WAIT_READ then
      t := s.engines[e].tag;
      if !persisted & s.engines[e].unread[0] & reads_power(t, s.engines[e].block, p, block, value) then
        return true;
      end;
      if persisted & s.engines[e].unread[1] & reads_persist(t, false, s.engines[e].block, p, block, value) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Environment choices
-- ----------------------------------------------------------------------------

function perform_valid(perform : 0..PERFORMS) : boolean;
var id   : Source;
var slot : 0..DEPTH;
begin
  if perform = 0 then
    return true;
  end;
  if perform <= DEPTH then
    id   := WRITER;
    slot := perform - 1;
  else
    id   := (perform - DEPTH - 1) / JOB_BURSTS;
    slot := (perform - DEPTH - 1) % JOB_BURSTS;
  end;
  return slot < s.fabric[id].count & !s.fabric[id].entry[slot].performed;
end;

function read_valid(read : 0..2 * ENGINES) : boolean;
begin
  if read = 0 then
    return true;
  end;
  return s.links[(read - 1) / 2].read_issued & s.engines[(read - 1) / 2].unread[(read - 1) % 2];
end;

-- The frame store performs one access a cycle, a write burst or a read.
function access_valid(access : 0..ACCESSES) : boolean;
begin
  if access <= PERFORMS then
    return perform_valid(access);
  end;
  return read_valid(access - PERFORMS);
end;

function answer_valid(answer : 0..SOURCES) : boolean;
begin
  if answer = 0 then
    return true;
  end;
  return s.fabric[answer - 1].count > 0 & s.fabric[answer - 1].entry[0].performed;
end;

function rdata_valid(rdata : 0..ENGINES) : boolean;
begin
  if rdata = 0 then
    return true;
  end;
  return s.links[rdata - 1].read_issued
         & !s.engines[rdata - 1].unread[0] & !s.engines[rdata - 1].unread[1];
end;

-- ----------------------------------------------------------------------------
-- Frame-done
-- ----------------------------------------------------------------------------

procedure check_frame_done(p : Parity);
var t : Tag;
begin
  t := s.frames[p].tag;
  assert s.frames[p].answered = INPUT_BURSTS "frame-done before its input write responses";
  assert previous_done(p) "frame-done out of order";
  for e : Engine do
    assert !(s.engines[e].phase != IDLE & s.engines[e].tag = t) "frame-done while an engine holds a job";
    for slot : Slot do
      if slot < s.fabric[e].count then
        assert s.fabric[e].entry[slot].tag != t "frame-done before every write response";
      end;
    end;
    assert !(s.aw.valid & s.aw.id = e & s.aw.tag = t) "frame-done before every write response";
    assert !(s.links[e].aw_in.valid | s.links[e].aw_out.valid) "frame-done before every write request";
    assert s.queues[e].count = 0 "frame-done before every write request";
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

ruleset pixel : boolean; accept : boolean; access : 0..ACCESSES;
        answer : 0..SOURCES; rdata : 0..ENGINES do
  rule "cycle"
    access_valid(access) & answer_valid(answer) & rdata_valid(rdata)
    & (accept -> s.aw.valid)
  ==>
    var n       : State;
    var perform : 0..PERFORMS;
    var read    : 0..2 * ENGINES;
    var p      : Parity;
    var t      : Tag;
    var id     : Source;
    var slot   : 0..DEPTH;
    var e      : Engine;
    var source : Source;
    var found  : boolean;
    var fewest : 0..2;
  begin
    n := s;
    perform := access <= PERFORMS ? access : 0;
    read    := access > PERFORMS ? access - PERFORMS : 0;

    -- Frame start
    if pixel & s.started then
      p := (s.newest + 1) % 2;
    else
      p := 0;
    end;
    if pixel & !(exists q : Parity do s.frames[q].phase = INPUT endexists)
       & !live(p) then
      t := s.started ? (s.newest + 1) % TAGS : 0;
      undefine n.frames[p];
      n.frames[p].phase       := INPUT;
      n.frames[p].tag         := t;
      n.frames[p].first       := !s.started;
      n.frames[p].formed      := 0;
      n.frames[p].outstanding := 0;
      n.frames[p].answered    := 0;
      n.frames[p].dispatched  := 0;
      n.frames[p].finished    := 0;
      n.newest                := t;
      n.started               := true;
    end;

    -- Packer
    if s.packer.valid & s.queues[WRITER].count < QUEUE then
      n.queues[WRITER].entry[s.queues[WRITER].count] := s.packer;
      n.queues[WRITER].count := s.queues[WRITER].count + 1;
      undefine n.packer;
      n.packer.valid := false;
    end;
    for q : Parity do
      if s.frames[q].phase = INPUT & pixel & !s.packer.valid then
        n.packer.valid := true;
        n.packer.tag   := s.frames[q].tag;
        n.packer.block := s.frames[q].formed;
        n.frames[q].formed := s.frames[q].formed + 1;
        if s.frames[q].formed + 1 = INPUT_BURSTS then
          n.frames[q].phase := WAITING;
        end;
      end;
    end;

    -- Engine requests into their queues
    for x : Engine do
      n.links[x].aw_in := s.links[x].aw_out;
      if s.links[x].aw_in.valid then
        assert n.queues[x].count < QUEUE "request queue overflow";
        n.queues[x].entry[n.queues[x].count] := s.links[x].aw_in;
        n.queues[x].count := n.queues[x].count + 1;
      end;
    end;

    -- Write arbiter and ID map
    if s.aw.valid & accept then
      id := s.aw.id;
      assert s.fabric[id].count < DEPTH "fabric queue overflow";
      n.fabric[id].entry[s.fabric[id].count].tag       := s.aw.tag;
      n.fabric[id].entry[s.fabric[id].count].block     := s.aw.block;
      if id != WRITER then
        n.fabric[id].entry[s.fabric[id].count].half    := s.aw.half;
      end;
      n.fabric[id].entry[s.fabric[id].count].performed := false;
      n.fabric[id].count := s.fabric[id].count + 1;
      undefine n.aw;
      n.aw.valid := false;
    end;
    if !s.aw.valid then
      found := false;
      for step := 1 to SOURCES do
        source := (s.pointer + step) % SOURCES;
        if !found & s.queues[source].count > 0 then
          found := true;
          n.pointer  := source;
          n.aw.valid := true;
          n.aw.id    := source;
          n.aw.tag   := s.queues[source].entry[0].tag;
          n.aw.block := s.queues[source].entry[0].block;
          if source != WRITER then
            n.aw.half := s.queues[source].entry[0].half;
          end;
          for k := 0 to QUEUE - 2 do
            if k + 1 < n.queues[source].count then
              n.queues[source].entry[k] := n.queues[source].entry[k + 1];
            end;
          end;
          undefine n.queues[source].entry[n.queues[source].count - 1];
          n.queues[source].count := n.queues[source].count - 1;
          if source = WRITER then
            p := n.aw.tag % 2;
            n.frames[p].outstanding := n.frames[p].outstanding + 1;
            n.order.entry[s.order.count] := n.aw.tag;
            n.order.count := s.order.count + 1;
          end;
        end;
      end;
    end;

    -- Fabric performs a write
    if perform > 0 then
      if perform <= DEPTH then
        id   := WRITER;
        slot := perform - 1;
      else
        id   := (perform - DEPTH - 1) / JOB_BURSTS;
        slot := (perform - DEPTH - 1) % JOB_BURSTS;
      end;
      t := s.fabric[id].entry[slot].tag;
      if id = WRITER then
        assert !needed(false, t % 2, s.fabric[id].entry[slot].block, t) "input write overwrites a buffer still to be read";
        n.power[t % 2][s.fabric[id].entry[slot].block] := t;
      else
        assert !needed(true, t % 2, s.fabric[id].entry[slot].block, t) "persisted write overwrites a buffer still to be read";
        n.persist[t % 2][s.fabric[id].entry[slot].block][s.fabric[id].entry[slot].half] := t;
      end;
      n.fabric[id].entry[slot].performed := true;
    end;

    -- Fabric performs a read
    if read > 0 then
      e := (read - 1) / 2;
      t := s.engines[e].tag;
      if (read - 1) % 2 = 0 then
        assert s.power[t % 2][s.engines[e].block] = t "power read returns another frame's data";
      else
        for h : Half do
          assert s.persist[older(t) % 2][s.engines[e].block][h] = older(t) "warp read returns another frame's data";
        end;
      end;
      n.engines[e].unread[(read - 1) % 2] := false;
    end;

    -- Fabric write response, in order within an ID
    undefine n.b_reg;
    n.b_reg.valid := false;
    if answer > 0 then
      id := answer - 1;
      for k := 0 to DEPTH - 2 do
        if k + 1 < n.fabric[id].count then
          n.fabric[id].entry[k] := n.fabric[id].entry[k + 1];
        end;
      end;
      undefine n.fabric[id].entry[n.fabric[id].count - 1];
      n.fabric[id].count := n.fabric[id].count - 1;
      n.b_reg.valid := true;
      n.b_reg.id    := id;
    end;

    -- Response routing by ID
    for x : Engine do
      n.links[x].b_out := false;
    end;
    if s.b_reg.valid then
      if s.b_reg.id = WRITER then
        t := s.order.entry[0];
        for k := 0 to DEPTH - 2 do
          if k + 1 < n.order.count then
            n.order.entry[k] := n.order.entry[k + 1];
          end;
        end;
        undefine n.order.entry[n.order.count - 1];
        n.order.count := n.order.count - 1;
        if FAULT = 3 then
          t := s.newest;
        end;
        p := t % 2;
        assert n.frames[p].answered < INPUT_BURSTS "input write response without a burst";
        n.frames[p].answered := n.frames[p].answered + 1;
        if n.frames[p].outstanding > 0 then
          n.frames[p].outstanding := n.frames[p].outstanding - 1;
        end;
      else
        n.links[s.b_reg.id].b_out := true;
      end;
    end;

    -- Read data to the engines
    for x : Engine do
      if s.links[x].ar_out then
        n.links[x].read_issued := true;
      end;
      n.links[x].r_fanout := false;
      n.links[x].r_in     := s.links[x].r_fanout;
    end;
    if rdata > 0 then
      n.links[rdata - 1].read_issued := false;
      n.links[rdata - 1].r_fanout    := true;
    end;

    -- Engines
    for x : Engine do
      n.links[x].b_in     := s.links[x].b_out;
      n.links[x].done_in  := s.links[x].done_out;
      n.links[x].done_out := false;
      n.links[x].ar_out   := false;
      undefine n.links[x].aw_out;
      n.links[x].aw_out.valid := false;

      switch s.engines[x].phase
      case READ:
        n.links[x].ar_out := true;
        n.engines[x].phase := WAIT_READ;
      case WAIT_READ:
        if s.links[x].r_in then
          n.engines[x].phase := WRITE;
        end;
      case WRITE:
        n.links[x].aw_out.valid := true;
        n.links[x].aw_out.tag   := s.engines[x].tag;
        n.links[x].aw_out.block := s.engines[x].block;
        n.links[x].aw_out.half  := s.engines[x].issued;
        n.engines[x].issued := s.engines[x].issued + 1;
        if s.engines[x].issued + 1 = JOB_BURSTS then
          n.engines[x].phase := RESPONSE;
          if FAULT = 2 then
            n.links[x].done_out := true;
          end;
        end;
      else
      end;

      if s.links[x].b_in then
        assert s.engines[x].phase = WRITE | s.engines[x].phase = RESPONSE "write response without a request";
        n.engines[x].responses := s.engines[x].responses + 1;
        if s.engines[x].responses + 1 = JOB_BURSTS then
          if FAULT != 2 then
            n.links[x].done_out := true;
          end;
          undefine n.engines[x];
          n.engines[x].phase := IDLE;
        end;
      end;

      if s.links[x].job.valid then
        assert s.engines[x].phase = IDLE "engine takes a job while busy";
        n.engines[x].phase     := READ;
        n.engines[x].tag       := s.links[x].job.tag;
        n.engines[x].block     := s.links[x].job.block;
        n.engines[x].unread[0] := true;
        n.engines[x].unread[1] := !s.links[x].job.first;
        n.engines[x].issued    := 0;
        n.engines[x].responses := 0;
      end;
    end;

    -- Dispatcher, done count and frame-done
    for q : Parity do
      if s.frames[q].phase = PROCESSING then
        for x : Engine do
          if s.links[x].done_in then
            n.holding[x] := n.holding[x] - 1;
            n.frames[q].finished := n.frames[q].finished + 1;
          end;
        end;
        if n.frames[q].finished = BLOCKS then
          check_frame_done(q);
          n.frames[q].phase := DONE;
          undefine n.frames[q].formed;
          undefine n.frames[q].dispatched;
          undefine n.frames[q].finished;
        end;
      end;
    end;

    for x : Engine do
      undefine n.links[x].job;
      n.links[x].job.valid := false;
    end;
    for q : Parity do
      if s.frames[q].phase = PROCESSING & s.frames[q].dispatched < BLOCKS then
        fewest := 2;
        for x : Engine do
          if s.holding[x] < fewest then
            fewest := s.holding[x];
          end;
        end;
        found := false;
        for x : Engine do
          if !found & fewest < 2 & s.holding[x] = fewest then
            found := true;
            n.holding[x] := n.holding[x] + 1;
            n.links[x].job.valid := true;
            n.links[x].job.tag   := s.frames[q].tag;
            n.links[x].job.block := s.frames[q].dispatched;
            n.links[x].job.first := s.frames[q].first;
            n.frames[q].dispatched := s.frames[q].dispatched + 1;
          end;
        end;
      end;
    end;

    for q : Parity do
      if input_complete(q) & previous_done(q)
         & !(s.frames[1 - q].phase = PROCESSING) then
        n.frames[q].phase := PROCESSING;
      end;
    end;

    s := n;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine s;
  for q : Parity do
    s.frames[q].phase := FREE;
  end;
  s.started := false;
  s.packer.valid := false;
  for source : Source do
    s.queues[source].count := 0;
    s.fabric[source].count := 0;
  end;
  s.pointer := WRITER;
  s.aw.valid := false;
  s.order.count := 0;
  s.b_reg.valid := false;
  for e : Engine do
    s.holding[e] := 0;
    s.engines[e].phase := IDLE;
    s.links[e].job.valid := false;
    s.links[e].ar_out := false;
    s.links[e].read_issued := false;
    s.links[e].r_fanout := false;
    s.links[e].r_in := false;
    s.links[e].aw_out.valid := false;
    s.links[e].aw_in.valid := false;
    s.links[e].b_out := false;
    s.links[e].b_in := false;
    s.links[e].done_out := false;
    s.links[e].done_in := false;
  end;
  for q : Parity do
    for b : Block do
      s.power[q][b] := STALE;
      for h : Half do
        s.persist[q][b][h] := STALE;
      end;
    end;
  end;
end;
