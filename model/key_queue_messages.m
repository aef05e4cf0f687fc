-- =============================================================================
-- key_queue_messages.m
-- Key queue admission, writer and reader messages
-- =============================================================================

const
  SLOTS            : 2;
  POINTERS         : 4;     -- 2 * SLOTS, slot number plus lap bit
  FRAME_IDS        : 3;     -- every line frame, runts included
  DEPTH            : 3;     -- events in flight towards each writer
  CONTENTS         : 36;    -- (2 * FRAME_IDS) ^ SLOTS old SRAM patterns
  KEY_WRITER_FAULT : false;

type
  Slot     : 0..SLOTS-1;
  Pointer  : 0..POINTERS-1;
  FrameId  : 0..FRAME_IDS-1;
  Taken    : 0..SLOTS;
  Contents : 0..CONTENTS-1;

  FrameClass : enum { Runt, RuntFields, EarlyFields, Short, Long, Aborted };
  EventKind  : enum { Start, Fields, Admit, Finish };

  Event : record
    kind    : EventKind;
    frame   : FrameId;
    slotted : boolean;
    slot    : Slot;
    pass    : boolean;
  end;

  Channel : record
    count : 0..DEPTH;
    entry : array [0..DEPTH-1] of Event;
  end;

  KeyState     : enum { KeyIdle, KeyOpen, KeyFieldsIn, KeyAdmitted, KeyDone, KeyNoSlot };
  VerdictState : enum { VerdictIdle, VerdictOpen, VerdictAdmitted, VerdictNoSlot };

  Owner : record
    valid      : boolean;
    frame      : FrameId;
    allocation : Pointer;
    pass       : boolean;
    key_in     : boolean;
    verdict_in : boolean;
  end;

var
  -- line and admission point
  line_busy    : boolean;
  line_class   : FrameClass;
  line_next    : EventKind;
  line_frame   : FrameId;
  line_slotted : boolean;
  line_slot    : Slot;
  next_frame   : FrameId;
  allocated    : Pointer;
  taken        : Taken;
  releases     : Taken;

  -- channels from the line
  to_key       : Channel;
  to_verdict   : Channel;

  -- key writer
  key_state    : KeyState;
  key_frame    : FrameId;
  key_pointer  : Pointer;

  -- verdict writer
  verdict_state   : VerdictState;
  verdict_pointer : Pointer;

  -- reader
  read_pointer : Pointer;
  holding      : boolean;
  held_key     : FrameId;
  held_slot    : Slot;

  -- key and verdict SRAMs
  key_ram      : array [Slot] of FrameId;
  verdict_ram  : array [Slot] of boolean;

  -- checker state
  owner        : array [Slot] of Owner;
  next_out     : Pointer;
  resets_off   : boolean;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function Succ(p : Pointer) : Pointer;
begin
  return (p + 1) % POINTERS;
end;

function SlotOf(p : Pointer) : Slot;
begin
  return p % SLOTS;
end;

function NextEvent(c : FrameClass; k : EventKind) : EventKind;
begin
  switch k
  case Start:
    switch c
    case Runt:                    return Finish;
    case RuntFields, EarlyFields: return Fields;
    else                          return Admit;
    endswitch;
  case Fields:
    return (c = EarlyFields) ? Admit : Finish;
  case Admit:
    return (c = Long) ? Fields : Finish;
  else
    return Finish;
  endswitch;
end;

procedure Push(var ch : Channel; e : Event);
begin
  assert ch.count < DEPTH "channel overflow";
  ch.entry[ch.count] := e;
  ch.count := ch.count + 1;
end;

procedure Pop(var ch : Channel);
begin
  for i := 0 to DEPTH - 2 do
    if i + 1 < ch.count then
      ch.entry[i] := ch.entry[i + 1];
    end;
  end;
  ch.count := ch.count - 1;
  undefine ch.entry[ch.count];
end;

procedure ClearChannel(var ch : Channel);
begin
  ch.count := 0;
  undefine ch.entry;
end;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------

procedure ResetCore();
begin
  line_busy := false;
  undefine line_class;
  undefine line_next;
  undefine line_frame;
  undefine line_slotted;
  undefine line_slot;
  next_frame := 0;
  allocated  := 0;
  taken      := 0;
  releases   := 0;

  ClearChannel(to_key);
  ClearChannel(to_verdict);

  key_state   := KeyIdle;
  undefine key_frame;
  key_pointer := 0;

  verdict_state   := VerdictIdle;
  verdict_pointer := 0;

  read_pointer := 0;
  holding      := false;
  undefine held_key;
  undefine held_slot;

  for s : Slot do
    owner[s].valid := false;
    undefine owner[s].frame;
    undefine owner[s].allocation;
    undefine owner[s].pass;
    owner[s].key_in     := false;
    owner[s].verdict_in := false;
  end;
  next_out := 0;
end;

-- Every pattern of old keys and old verdicts is offered, including keys
-- that match frames about to come.
procedure FillSrams(pattern : Contents);
var rest : 0..CONTENTS;
begin
  rest := pattern;
  for s : Slot do
    key_ram[s]     := rest % FRAME_IDS;
    verdict_ram[s] := (rest / FRAME_IDS) % 2 = 1;
    rest           := rest / (2 * FRAME_IDS);
  end;
end;

ruleset pattern : Contents do
  startstate "power-up"
    FillSrams(pattern);
    ResetCore();
    resets_off := false;
  end;
end;

-- The SRAMs keep what they hold. Any old content is already offered by the
-- power-up states.
rule "core reset"
  !resets_off
==>
  ResetCore();
end;

-- Liveness is judged only once resets have stopped, because a reset drains
-- the queue by discarding it.
rule "resets stop"
  !resets_off
==>
  resets_off := true;
end;

-- -----------------------------------------------------------------------------
-- Line and admission point
-- -----------------------------------------------------------------------------

function Make(k : EventKind) : Event;
var e : Event;
begin
  undefine e;
  e.kind  := k;
  e.frame := line_frame;
  return e;
end;

ruleset c : FrameClass do
  rule "frame starts"
    !line_busy & to_key.count < DEPTH & to_verdict.count < DEPTH
  ==>
    line_busy  := true;
    line_class := c;
    line_frame := next_frame;
    next_frame := (next_frame + 1) % FRAME_IDS;
    line_next  := NextEvent(c, Start);
    Push(to_key, Make(Start));
    Push(to_verdict, Make(Start));
  end;
end;

rule "header fields complete"
  line_busy & line_next = Fields & to_key.count < DEPTH
==>
  Push(to_key, Make(Fields));
  line_next := NextEvent(line_class, Fields);
end;

rule "eighth byte admits frame"
  line_busy & line_next = Admit & to_key.count < DEPTH & to_verdict.count < DEPTH
==>
var e : Event;
begin
  e := Make(Admit);
  e.slotted := taken < SLOTS;
  if e.slotted then
    e.slot := SlotOf(allocated);
    assert !owner[e.slot].valid "slot allocated while still owned";
    owner[e.slot].valid      := true;
    owner[e.slot].frame      := line_frame;
    owner[e.slot].allocation := allocated;
    owner[e.slot].key_in     := false;
    owner[e.slot].verdict_in := false;
    allocated := Succ(allocated);
    taken     := taken + 1;
    line_slot := e.slot;
  end;
  line_slotted := e.slotted;
  Push(to_key, e);
  Push(to_verdict, e);
  line_next := NextEvent(line_class, Admit);
end;

ruleset pass : boolean do
  rule "frame ends"
    line_busy & line_next = Finish & to_key.count < DEPTH & to_verdict.count < DEPTH
    & (pass -> (line_class = EarlyFields | line_class = Short | line_class = Long))
  ==>
  var e : Event;
  begin
    e := Make(Finish);
    if line_class != Runt & line_class != RuntFields then
      e.pass := pass;
      if line_slotted then
        owner[line_slot].pass := pass;
      end;
    end;
    Push(to_key, e);
    Push(to_verdict, e);
    line_busy := false;
    undefine line_class;
    undefine line_next;
    undefine line_frame;
    undefine line_slotted;
    undefine line_slot;
  end;
end;

rule "release reaches admission"
  releases > 0
==>
  assert taken > 0 "release with no slot taken";
  taken    := taken - 1;
  releases := releases - 1;
end;

-- -----------------------------------------------------------------------------
-- Key writer
-- -----------------------------------------------------------------------------

procedure WriteKey();
var s : Slot;
begin
  s := SlotOf(key_pointer);
  assert owner[s].valid & owner[s].frame = key_frame
    "key written into a slot that its frame does not own";
  assert !owner[s].key_in "second key written for one frame";
  key_ram[s]        := key_frame;
  owner[s].key_in   := true;
  key_pointer       := Succ(key_pointer);
end;

procedure KeyAdmit(e : Event);
begin
  if e.slotted then
    if e.slot != SlotOf(key_pointer) then
      error "key writer out of step with the admitted slot";
    end;
    key_state := KeyAdmitted;
  else
    key_state := KeyNoSlot;
  end;
end;

rule "key writer takes event"
  to_key.count > 0
==>
var e : Event;
begin
  e := to_key.entry[0];
  Pop(to_key);

  switch key_state
  case KeyIdle:
    if e.kind != Start then error "key writer: event outside a frame"; end;
    key_state := KeyOpen;
    key_frame := e.frame;

  case KeyOpen:
    switch e.kind
    case Fields:
      key_state := KeyFieldsIn;
    case Admit:
      KeyAdmit(e);
    case Finish:
      -- runt
      if KEY_WRITER_FAULT then WriteKey(); end;
      key_state := KeyIdle;
      undefine key_frame;
    else
      error "key writer: start inside a frame";
    endswitch;

  case KeyFieldsIn:
    switch e.kind
    case Admit:
      KeyAdmit(e);
      if key_state = KeyAdmitted then
        WriteKey();
        key_state := KeyDone;
      end;
    case Finish:
      if KEY_WRITER_FAULT then WriteKey(); end;
      key_state := KeyIdle;
      undefine key_frame;
    else
      error "key writer: unexpected event with fields complete";
    endswitch;

  case KeyAdmitted:
    switch e.kind
    case Fields:
      WriteKey();
      key_state := KeyDone;
    case Finish:
      -- truncated or aborted, partial key at the frame end
      WriteKey();
      key_state := KeyIdle;
      undefine key_frame;
    else
      error "key writer: unexpected event after admission";
    endswitch;

  case KeyDone:
    if e.kind != Finish then error "key writer: unexpected event after key write"; end;
    key_state := KeyIdle;
    undefine key_frame;

  case KeyNoSlot:
    switch e.kind
    case Fields:
    case Finish:
      key_state := KeyIdle;
      undefine key_frame;
    else
      error "key writer: unexpected event for a frame without slot";
    endswitch;
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Verdict writer
-- -----------------------------------------------------------------------------

rule "verdict writer takes event"
  to_verdict.count > 0
==>
var e : Event;
var s : Slot;
begin
  e := to_verdict.entry[0];
  Pop(to_verdict);

  switch verdict_state
  case VerdictIdle:
    if e.kind != Start then error "verdict writer: event outside a frame"; end;
    verdict_state := VerdictOpen;

  case VerdictOpen:
    switch e.kind
    case Admit:
      if e.slotted then
        if e.slot != SlotOf(verdict_pointer) then
          error "verdict writer out of step with the admitted slot";
        end;
        verdict_state := VerdictAdmitted;
      else
        verdict_state := VerdictNoSlot;
      end;
    case Finish:
      verdict_state := VerdictIdle;
    else
      error "verdict writer: unexpected event before admission";
    endswitch;

  case VerdictAdmitted:
    if e.kind != Finish then error "verdict writer: unexpected event after admission"; end;
    s := SlotOf(verdict_pointer);
    assert owner[s].valid & owner[s].frame = e.frame
      "verdict written into a slot that its frame does not own";
    assert !owner[s].verdict_in "second verdict written for one frame";
    verdict_ram[s]      := e.pass;
    owner[s].verdict_in := true;
    verdict_pointer     := Succ(verdict_pointer);
    verdict_state       := VerdictIdle;

  case VerdictNoSlot:
    if e.kind != Finish then error "verdict writer: unexpected event for a frame without slot"; end;
    verdict_state := VerdictIdle;
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Reader and lookup engine
-- -----------------------------------------------------------------------------

procedure Release(s : Slot);
begin
  assert owner[s].valid "slot released twice";
  assert owner[s].allocation = next_out "slot released out of frame order";
  owner[s].valid      := false;
  undefine owner[s].frame;
  undefine owner[s].allocation;
  undefine owner[s].pass;
  owner[s].key_in     := false;
  owner[s].verdict_in := false;
  next_out     := Succ(next_out);
  read_pointer := Succ(read_pointer);
  releases     := releases + 1;
end;

rule "reader takes slot"
  !holding & key_pointer != read_pointer & verdict_pointer != read_pointer
==>
var s : Slot;
begin
  s := SlotOf(read_pointer);
  assert owner[s].valid & owner[s].key_in & owner[s].verdict_in
    "slot read before both writes of its frame";

  if verdict_ram[s] then
    holding   := true;
    held_key  := key_ram[s];
    held_slot := s;
  else
    assert !owner[s].pass "passing frame skipped, key lost";
    Release(s);
  end;
end;

rule "lookup engine accepts key"
  holding
==>
  assert owner[held_slot].pass "key of a failed frame sent";
  assert held_key = owner[held_slot].frame "key sent is not the one written for its slot";
  Release(held_slot);
  holding := false;
  undefine held_key;
  undefine held_slot;
end;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

function OwnedSlots() : Taken;
var n : Taken;
begin
  n := 0;
  for s : Slot do
    if owner[s].valid then n := n + 1; end;
  end;
  return n;
end;

invariant "occupancy counts every owned slot and pending release"
  taken = OwnedSlots() + releases;

function Ahead(p : Pointer) : 0..POINTERS-1;
begin
  return (p + POINTERS - read_pointer) % POINTERS;
end;

invariant "reader never passes a writer"
  Ahead(allocated) <= SLOTS & Ahead(key_pointer) <= Ahead(allocated)
  & Ahead(verdict_pointer) <= Ahead(allocated);

liveness "every slotted frame leaves once resets stop"
  !resets_off
  | (!line_busy & to_key.count = 0 & to_verdict.count = 0
     & key_state = KeyIdle & verdict_state = VerdictIdle
     & !holding & taken = 0);
