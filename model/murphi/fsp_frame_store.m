-- ============================================================================
-- fsp_frame_store.m : frame-store messages, buffer rotation and restarts
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and faults
-- ----------------------------------------------------------------------------

const
  BLOCKS   : 2;
  ENGINES  : 2;
  TAGS     : 4;
  SEQUENCE : 6;
  WRITES   : 2 * BLOCKS;
  STALE    : TAGS;

  -- FAULT selects one broken rule, 0 is the intended protocol:
  --   1 input of N starts before frame-done of N-2
  --   2 restart without drain
  --   3 processing starts before the input write responses
  --   4 engine done before its write response
  --   5 frame-done counts blocks against the live register
  --   6 two B-mode buffers instead of three
  --   7 processing of N starts once N-1 is fully dispatched
  --   8 processing waits for ENABLE
  --   9 frame start checked on registers older than those it copies
  FAULT    : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Tag        : 0..TAGS-1;
  Value      : 0..TAGS;
  Number     : 0..SEQUENCE-1;
  Block      : 0..BLOCKS-1;
  Count      : 0..BLOCKS;
  Engine     : 0..ENGINES-1;
  Buffer     : 0..6;
  Write      : 0..WRITES-1;
  Geometry   : 0..1;
  Access     : enum { TEMPLATE, POWER, WINDOW0, WINDOW1, WARP0, WARP1, PERSIST };
  FramePhase : enum { FREE, INPUT, WAITING, PROCESSING, DONE };
  JobPhase   : enum { IDLE, LOAD, WARP, WRITE, RESPONSE };

  Frame : record
    phase      : FramePhase;
    number     : Number;
    first      : boolean;
    previous   : Tag;
    blocks     : Count;
    issued     : 0..WRITES;
    answered   : 0..WRITES;
    performed  : array [Write] of boolean;
    dispatched : Count;
    finished   : Count;
  end;

  Job : record
    phase   : JobPhase;
    frame   : Tag;
    block   : Block;
    pending : array [Access] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  frames        : array [Tag] of Frame;
  jobs          : array [Engine] of Job;
  memory        : array [Buffer] of array [Block] of Value;
  enable        : boolean;
  geometry      : Geometry;
  restart       : boolean;
  started       : boolean;
  newest        : Tag;
  newest_number : Number;
  last_geometry : Geometry;
  ready         : boolean;

-- ----------------------------------------------------------------------------
-- Buffer rotation
-- ----------------------------------------------------------------------------

function blocks_of(g : Geometry) : Count;
begin
  return BLOCKS - g;
end;

function bmode_buffer(n : Number) : Buffer;
begin
  if FAULT = 6 then
    return n % 2;
  end;
  return n % 3;
end;

function power_buffer(n : Number) : Buffer;
begin
  return 3 + n % 2;
end;

function persist_buffer(n : Number) : Buffer;
begin
  return 5 + n % 2;
end;

function before(n : Number) : Number;
begin
  return (n + SEQUENCE - 1) % SEQUENCE;
end;

-- ----------------------------------------------------------------------------
-- Accesses of a job
-- ----------------------------------------------------------------------------

function is_load(a : Access) : boolean;
begin
  return a = TEMPLATE | a = POWER | a = WINDOW0 | a = WINDOW1;
end;

function is_warp(a : Access) : boolean;
begin
  return a = WARP0 | a = WARP1;
end;

function applies(f : Tag; a : Access) : boolean;
begin
  switch a
  case WINDOW0, WARP0:
    return !frames[f].first;
  case WINDOW1, WARP1:
    return !frames[f].first & frames[f].blocks > 1;
  else
    return true;
  end;
end;

function target_buffer(f : Tag; a : Access) : Buffer;
begin
  switch a
  case TEMPLATE:
    return bmode_buffer(frames[f].number);
  case POWER:
    return power_buffer(frames[f].number);
  case WINDOW0, WINDOW1:
    return bmode_buffer(before(frames[f].number));
  case WARP0, WARP1:
    return persist_buffer(before(frames[f].number));
  else
    return persist_buffer(frames[f].number);
  end;
end;

function target_region(b : Block; a : Access) : Block;
begin
  switch a
  case WINDOW0, WARP0:
    return 0;
  case WINDOW1, WARP1:
    return 1;
  else
    return b;
  end;
end;

function expected(f : Tag; a : Access) : Tag;
begin
  if a = WINDOW0 | a = WINDOW1 | is_warp(a) then
    return frames[f].previous;
  end;
  return f;
end;

-- ----------------------------------------------------------------------------
-- Input writes
-- ----------------------------------------------------------------------------

function write_buffer(f : Tag; i : Write) : Buffer;
begin
  if i % 2 = 0 then
    return bmode_buffer(frames[f].number);
  end;
  return power_buffer(frames[f].number);
end;

function write_region(i : Write) : Block;
begin
  return i / 2;
end;

-- ----------------------------------------------------------------------------
-- Frame order
-- ----------------------------------------------------------------------------

function age(f : Tag) : 0..TAGS-1;
begin
  return (newest + TAGS - f) % TAGS;
end;

function live(f : Tag) : boolean;
begin
  return frames[f].phase = INPUT | frames[f].phase = WAITING | frames[f].phase = PROCESSING;
end;

function live_count() : 0..TAGS;
var count : 0..TAGS;
begin
  count := 0;
  for f : Tag do
    if live(f) then
      count := count + 1;
    end;
  end;
  return count;
end;

function drained() : boolean;
begin
  for f : Tag do
    if live(f) then
      return false;
    end;
    if frames[f].phase = DONE & frames[f].answered < frames[f].issued then
      return false;
    end;
  end;
  for e : Engine do
    if jobs[e].phase != IDLE then
      return false;
    end;
  end;
  return true;
end;

function done_blocks(f : Tag) : Count;
begin
  if FAULT = 5 then
    return blocks_of(geometry);
  end;
  return frames[f].blocks;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

-- A write conflicts when a read still to be performed, issued or not, needs
-- this region to hold another frame's data.
function conflicts(buffer : Buffer; region : Block; value : Tag) : boolean;
begin
  for e : Engine do
    if jobs[e].phase = LOAD | jobs[e].phase = WARP then
      for a : Access do
        if a != PERSIST & jobs[e].pending[a]
           & target_buffer(jobs[e].frame, a) = buffer
           & target_region(jobs[e].block, a) = region
           & expected(jobs[e].frame, a) != value then
          return true;
        end;
      end;
    end;
  end;

  for f : Tag do
    if live(f) then
      for b : Block do
        if b >= frames[f].dispatched & b < frames[f].blocks then
          for a : Access do
            if a != PERSIST & applies(f, a)
               & target_buffer(f, a) = buffer
               & target_region(b, a) = region
               & expected(f, a) != value then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Context release
-- ----------------------------------------------------------------------------

-- A done frame is released once no later frame will read its data. Its
-- memory is marked stale then, so the tag can be reused without aliasing.
procedure tidy();
var needed : boolean;
begin
  for f : Tag do
    if frames[f].phase = DONE & !(started & newest = f) then
      needed := false;
      for g : Tag do
        if g != f & live(g) & !frames[g].first then
          if frames[g].previous = f then
            needed := true;
          end;
        end;
      end;
      if !needed then
        undefine frames[f];
        frames[f].phase := FREE;
        for buffer : Buffer do
          for region : Block do
            if memory[buffer][region] = f then
              memory[buffer][region] := STALE;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Tags only meet in equality and in age from the newest frame, so every
-- state is renumbered to make the newest frame tag 0.
procedure rotate(shift : Tag);
var old : array [Tag] of Frame;
begin
  old := frames;
  for f : Tag do
    frames[(f + TAGS - shift) % TAGS] := old[f];
  end;
  for f : Tag do
    if !isundefined(frames[f].previous) then
      frames[f].previous := (frames[f].previous + TAGS - shift) % TAGS;
    end;
  end;
  for e : Engine do
    if jobs[e].phase != IDLE then
      jobs[e].frame := (jobs[e].frame + TAGS - shift) % TAGS;
    end;
  end;
  for buffer : Buffer do
    for region : Block do
      if memory[buffer][region] != STALE then
        memory[buffer][region] := (memory[buffer][region] + TAGS - shift) % TAGS;
      end;
    end;
  end;
  newest := 0;
end;

procedure frame_done(f : Tag);
begin
  assert frames[f].dispatched = frames[f].blocks "frame-done before every block is written";
  assert frames[f].answered = frames[f].issued "frame-done before its input write responses";
  for e : Engine do
    assert !(jobs[e].phase != IDLE & jobs[e].frame = f) "frame-done before every write response";
  end;
  for g : Tag do
    assert !(g != f & live(g) & age(g) > age(f)) "frame-done out of order";
  end;

  frames[f].phase := DONE;
  undefine frames[f].number;
  undefine frames[f].blocks;
  undefine frames[f].dispatched;
  undefine frames[f].finished;
end;

-- ----------------------------------------------------------------------------
-- Hardware guards
-- ----------------------------------------------------------------------------

function can_issue_input(f : Tag) : boolean;
begin
  return frames[f].phase = INPUT;
end;

function can_perform_input(f : Tag; i : Write) : boolean;
begin
  return frames[f].phase != FREE
         & i >= frames[f].answered & i < frames[f].issued
         & !frames[f].performed[i];
end;

function can_answer_input(f : Tag) : boolean;
begin
  return frames[f].phase != FREE
         & frames[f].answered < frames[f].issued
         & frames[f].performed[frames[f].answered]
         & !exists g : Tag do
              g != f & frames[g].phase != FREE
              & frames[g].answered < frames[g].issued & age(g) > age(f)
            endexists;
end;

function can_start_processing(f : Tag) : boolean;
begin
  return frames[f].phase = WAITING
         & (FAULT != 8 | enable)
         & (FAULT = 3 | frames[f].answered = frames[f].issued)
         & (frames[f].first | frames[frames[f].previous].phase = DONE
            | FAULT = 7 & frames[frames[f].previous].phase = PROCESSING
              & frames[frames[f].previous].dispatched = frames[frames[f].previous].blocks)
         & !exists g : Tag do
              g != f & frames[g].phase = PROCESSING
              & !(FAULT = 7 & frames[g].dispatched = frames[g].blocks)
            endexists
         & !exists g : Tag do g != f & frames[g].phase = WAITING & age(g) > age(f) endexists;
end;

function can_send_job(f : Tag; e : Engine) : boolean;
begin
  return frames[f].phase = PROCESSING
         & frames[f].dispatched < frames[f].blocks
         & jobs[e].phase = IDLE
         & !exists other : Engine do other < e & jobs[other].phase = IDLE endexists;
end;

function can_perform_read(e : Engine; a : Access) : boolean;
begin
  return (jobs[e].phase = LOAD & is_load(a) | jobs[e].phase = WARP & is_warp(a))
         & jobs[e].pending[a];
end;

function progress() : boolean;
begin
  for f : Tag do
    if can_issue_input(f) | can_answer_input(f) | can_start_processing(f) then
      return true;
    end;
    for i : Write do
      if can_perform_input(f, i) then
        return true;
      end;
    end;
    for e : Engine do
      if can_send_job(f, e) then
        return true;
      end;
    end;
  end;
  for e : Engine do
    if jobs[e].phase = WRITE | jobs[e].phase = RESPONSE then
      return true;
    end;
    for a : Access do
      if can_perform_read(e, a) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Software
-- ----------------------------------------------------------------------------

rule "enable rises"
  !enable
==>
  enable  := true;
  restart := true;
end;

rule "enable falls"
  enable
==>
  enable := false;
end;

ruleset g : Geometry do
  rule "geometry written"
    geometry != g
  ==>
    geometry := g;
  end;
end;

-- ----------------------------------------------------------------------------
-- Frame writer
-- ----------------------------------------------------------------------------

function start_allowed() : boolean;
begin
  if restart | !started | geometry != last_geometry then
    return FAULT = 2 | drained();
  end;
  return live_count() <= (FAULT = 1 ? 2 : 1);
end;

-- The intended design decides px_ready and copies the frame context from one
-- snapshot of the registers, which this rule does atomically. Fault 9 decides
-- px_ready first, so a register change can slip in before the first pixel.
rule "px_ready decided"
  FAULT = 9 & !ready
  & (!enable | !exists f : Tag do frames[f].phase = INPUT endexists & start_allowed())
==>
  ready := true;
end;

rule "frame starts"
  enable
  & !exists f : Tag do frames[f].phase = INPUT endexists
  & (FAULT = 9 ? ready : start_allowed())
==>
  var t          : Tag;
  var is_restart : boolean;
begin
  is_restart := restart | !started | geometry != last_geometry;
  t := started ? (newest + 1) % TAGS : 0;
  assert frames[t].phase = FREE "frame context reused while live";

  undefine frames[t];
  frames[t].phase      := INPUT;
  frames[t].first      := is_restart;
  frames[t].number     := is_restart ? 0 : (newest_number + 1) % SEQUENCE;
  if !is_restart then
    frames[t].previous := newest;
  end;
  frames[t].blocks     := blocks_of(geometry);
  frames[t].issued     := 0;
  frames[t].answered   := 0;
  frames[t].dispatched := 0;
  frames[t].finished   := 0;

  newest        := t;
  newest_number := frames[t].number;
  started       := true;
  restart       := false;
  last_geometry := geometry;
  ready         := false;
  tidy();
  rotate(t);
end;

ruleset f : Tag do
  rule "writer issues input burst"
    can_issue_input(f)
  ==>
    frames[f].performed[frames[f].issued] := false;
    frames[f].issued := frames[f].issued + 1;
    if frames[f].issued = 2 * frames[f].blocks then
      frames[f].phase := WAITING;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric, ID 4
-- ----------------------------------------------------------------------------

ruleset f : Tag; i : Write do
  rule "fabric performs input write"
    can_perform_input(f, i)
  ==>
    assert !conflicts(write_buffer(f, i), write_region(i), f) "input write overwrites a buffer still to be read";
    memory[write_buffer(f, i)][write_region(i)] := f;
    frames[f].performed[i] := true;
  end;
end;

ruleset f : Tag do
  rule "fabric answers input write"
    can_answer_input(f)
  ==>
    undefine frames[f].performed[frames[f].answered];
    frames[f].answered := frames[f].answered + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Dispatcher
-- ----------------------------------------------------------------------------

ruleset f : Tag do
  rule "processing starts"
    can_start_processing(f)
  ==>
    frames[f].phase := PROCESSING;
  end;
end;

ruleset f : Tag; e : Engine do
  rule "dispatcher sends job"
    can_send_job(f, e)
  ==>
    jobs[e].phase := LOAD;
    jobs[e].frame := f;
    jobs[e].block := frames[f].dispatched;
    for a : Access do
      jobs[e].pending[a] := applies(f, a);
    end;
    frames[f].dispatched := frames[f].dispatched + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Engines and fabric, IDs 0 and 1
-- ----------------------------------------------------------------------------

ruleset e : Engine; a : Access do
  rule "fabric performs read"
    can_perform_read(e, a)
  ==>
    var f     : Tag;
    var empty : boolean;
  begin
    f := jobs[e].frame;
    assert memory[target_buffer(f, a)][target_region(jobs[e].block, a)] = expected(f, a) "read returns another frame's data";
    jobs[e].pending[a] := false;

    -- answers of one ID arrive in order, so only the last one matters
    empty := true;
    for other : Access do
      if jobs[e].pending[other] & (jobs[e].phase = LOAD & is_load(other) | jobs[e].phase = WARP & is_warp(other)) then
        empty := false;
      end;
    end;
    if empty & jobs[e].phase = LOAD then
      jobs[e].phase := WARP;
      empty := !jobs[e].pending[WARP0] & !jobs[e].pending[WARP1];
    end;
    if empty & jobs[e].phase = WARP then
      jobs[e].phase := WRITE;
      if FAULT = 4 then
        frames[f].finished := frames[f].finished + 1;
        if frames[f].finished = done_blocks(f) then
          frame_done(f);
        end;
      end;
    end;
    tidy();
  end;
end;

ruleset e : Engine do
  rule "fabric performs persisted write"
    jobs[e].phase = WRITE
  ==>
    var f : Tag;
  begin
    f := jobs[e].frame;
    assert !conflicts(persist_buffer(frames[f].number), jobs[e].block, f) "persisted write overwrites a buffer still to be read";
    memory[persist_buffer(frames[f].number)][jobs[e].block] := f;
    jobs[e].pending[PERSIST] := false;
    jobs[e].phase := RESPONSE;
  end;
end;

ruleset e : Engine do
  rule "engine takes write response"
    jobs[e].phase = RESPONSE
  ==>
    var f : Tag;
  begin
    f := jobs[e].frame;
    undefine jobs[e];
    jobs[e].phase := IDLE;
    if FAULT != 4 then
      frames[f].finished := frames[f].finished + 1;
      if frames[f].finished = done_blocks(f) then
        frame_done(f);
      end;
    end;
    tidy();
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine frames;
  for f : Tag do
    frames[f].phase := FREE;
  end;
  undefine jobs;
  for e : Engine do
    jobs[e].phase := IDLE;
  end;
  for buffer : Buffer do
    for region : Block do
      memory[buffer][region] := STALE;
    end;
  end;
  enable   := false;
  geometry := 0;
  restart  := false;
  started  := false;
  undefine newest;
  undefine newest_number;
  undefine last_geometry;
  ready    := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "at most two frames in flight"
  live_count() <= 2 | FAULT != 0;

-- Every hardware rule but the frame start moves a frame forward, so a state
-- with a frame in flight and no such rule enabled is a deadlock.
invariant "no deadlock with a frame in flight"
  live_count() = 0 | progress();
