-- =============================================================================
-- key_reader_rtl.m
-- Key stage reader as built, one rule per edge
-- =============================================================================

const
  SLOTS              : 3;
  POINTERS           : 6;     -- 2 * SLOTS, slot number plus lap bit
  CONTENTS           : 1728;  -- (2 * POINTERS) ^ SLOTS old SRAM patterns
  BEATS              : 3;
  IN_FLIGHT          : 2;     -- keys sent from the held-key register, not yet taken
  EARLY_READ         : false;
  IGNORE_HELD_OUTPUT : false;

type
  Slot     : 0..SLOTS-1;
  Pointer  : 0..POINTERS-1;
  Beat     : 0..BEATS-1;
  Taken    : 0..SLOTS;
  Contents : 0..CONTENTS-1;
  Sent     : 0..IN_FLIGHT;

  -- A key record is stood in for by the allocation number of the frame that
  -- wrote it, so a key from another lap or from before reset reads as wrong.
  KeyRecord : Pointer;

  FrameState : enum { Free, Queued, Reading };

  Frame : record
    state      : FrameState;
    key_in     : boolean;
    verdict_in : boolean;
    pass       : boolean;
  end;

var
  -- admission and writers
  allocated       : Pointer;
  adm_slotted     : boolean;
  taken           : Taken;
  key_pointer     : Pointer;
  verdict_pointer : Pointer;

  -- reader
  read_pointer    : Pointer;
  output_full     : boolean;
  held_full       : boolean;
  held_key        : KeyRecord;
  held_pass       : boolean;
  beat            : Beat;

  -- key bus, key_data as key record and beat number
  key_valid       : boolean;
  key_record      : KeyRecord;
  key_beat        : Beat;
  key_last        : boolean;
  skid_valid      : boolean;
  skid_record     : KeyRecord;
  skid_beat       : Beat;
  skid_last       : boolean;
  ev_key_sent     : boolean;

  -- SRAM arrays and port B outputs
  key_ram         : array [Slot] of KeyRecord;
  verdict_ram     : array [Slot] of boolean;
  key_dout        : KeyRecord;
  verdict_dout    : boolean;

  -- checker state
  frame           : array [Pointer] of Frame;
  output_frame    : Pointer;
  held_frame      : Pointer;
  next_move       : Pointer;
  sent            : array [0..IN_FLIGHT-1] of Pointer;
  sent_count      : Sent;
  engine_beat     : Beat;
  leaving         : Sent;
  resets_off      : boolean;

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

-- the other allocation number of the same slot
function Partner(p : Pointer) : Pointer;
begin
  return (p + SLOTS) % POINTERS;
end;

function Distance(tail : Pointer; head : Pointer) : 0..POINTERS-1;
begin
  return (head + POINTERS - tail) % POINTERS;
end;

procedure Release(p : Pointer);
begin
  assert frame[p].state = Reading "slot released that the reader does not hold";
  frame[p].state      := Free;
  frame[p].key_in     := false;
  frame[p].verdict_in := false;
  undefine frame[p].pass;
end;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------

-- The SRAM arrays and the macro outputs are not reset. The outputs are
-- undefined whenever output_full is clear, so any use of them stops the run.
procedure ResetCore();
begin
  allocated       := 0;
  adm_slotted     := false;
  taken           := 0;
  key_pointer     := 0;
  verdict_pointer := 0;

  read_pointer := 0;
  output_full  := false;
  held_full    := false;
  undefine held_key;
  undefine held_pass;
  beat         := 0;

  key_valid  := false;
  undefine key_record;
  undefine key_beat;
  key_last   := false;
  skid_valid := false;
  undefine skid_record;
  undefine skid_beat;
  undefine skid_last;
  ev_key_sent := false;

  undefine key_dout;
  undefine verdict_dout;

  for p : Pointer do
    frame[p].state      := Free;
    frame[p].key_in     := false;
    frame[p].verdict_in := false;
    undefine frame[p].pass;
  end;
  undefine output_frame;
  undefine held_frame;
  next_move   := 0;
  undefine sent;
  sent_count  := 0;
  engine_beat := 0;
  leaving     := 0;
end;

procedure FillSrams(pattern : Contents);
var rest : 0..CONTENTS;
begin
  rest := pattern;
  for s : Slot do
    key_ram[s]     := rest % POINTERS;
    verdict_ram[s] := (rest / POINTERS) % 2 = 1;
    rest           := rest / (2 * POINTERS);
  end;
end;

ruleset pattern : Contents do
  startstate "power-up"
    FillSrams(pattern);
    ResetCore();
    resets_off := false;
  end;
end;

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
-- Clock edge
-- -----------------------------------------------------------------------------

ruleset admit : boolean; key_write : boolean; verdict_write : boolean;
        verdict_pass : boolean; key_ready : boolean do
  -- A frame is admitted on its second compacted word, so admissions are at
  -- least two edges apart. Back to back they would overfill the queue,
  -- because adm_slotted reaches the slot count one edge after slot_free.
  rule "core_clk edge"
    (!admit | (taken < SLOTS & !adm_slotted))
    & (!key_write | key_pointer != allocated)
    & (!verdict_write | verdict_pointer != allocated)
    & (verdict_write | !verdict_pass)
    & (key_valid | !key_ready)
  ==>
  var beat_last, send, skip, held_done, move, issue : boolean;
  var out_free, accepted : boolean;
  var key_seen, verdict_seen : Pointer;
  var read_slot : Slot;
  begin
    -- admission, against the frames as they stood before this edge
    if admit then
      assert frame[allocated].state = Free "allocation number reused before release";
      assert frame[Partner(allocated)].state != Queued
        "slot allocated while its previous frame is unread";
      frame[allocated].state := Queued;
      allocated := Succ(allocated);
    end;

    -- reader terms
    beat_last := beat = BEATS - 1;
    send      := held_full & held_pass & !skid_valid;
    skip      := held_full & !held_pass;
    held_done := skip | (send & beat_last);
    move      := output_full & (!held_full | held_done);

    if EARLY_READ then
      key_seen     := key_write ? Succ(key_pointer) : key_pointer;
      verdict_seen := verdict_write ? Succ(verdict_pointer) : verdict_pointer;
    else
      key_seen     := key_pointer;
      verdict_seen := verdict_pointer;
    end;
    issue := (IGNORE_HELD_OUTPUT | !output_full | move)
             & key_seen != read_pointer & verdict_seen != read_pointer;

    -- key bus terms
    out_free := !key_valid | key_ready;
    accepted := key_valid & key_ready;

    -- port B read
    read_slot := SlotOf(read_pointer);
    if issue then
      assert !(key_write & SlotOf(key_pointer) = read_slot)
        "port A and port B address one key slot on the same edge";
      assert !(verdict_write & SlotOf(verdict_pointer) = read_slot)
        "port A and port B address one verdict slot on the same edge";
      assert frame[read_pointer].state = Queued
        "slot read that holds no admitted frame";
      assert frame[read_pointer].key_in & frame[read_pointer].verdict_in
        "slot read before both writes of its frame";
      assert !output_full | move "macro output overwritten before its slot moved on";
    end;

    -- held-key register
    if move then
      assert output_frame = next_move "slot moved out of frame order";
      next_move := Succ(next_move);
    end;
    if skip then
      assert !frame[held_frame].pass "passing frame skipped, key lost";
      Release(held_frame);
    end;
    if send & beat = 0 then
      assert frame[held_frame].pass "key of a failed frame sent";
      assert sent_count < IN_FLIGHT "more keys in flight than the key bus can hold";
      sent[sent_count] := held_frame;
      sent_count       := sent_count + 1;
    end;

    -- Free the record once the last beat leaves the held-key register. A key
    -- stalled on key_ready can see its allocation number come round again.
    if send & beat_last then
      Release(held_frame);
      leaving := leaving + 1;
    end;

    -- lookup engine
    if ev_key_sent then
      assert leaving > 0 "slot released for a key never sent";
      leaving := leaving - 1;
    end;
    if accepted then
      assert sent_count > 0 "key beat with no key sent";
      assert key_beat = engine_beat "beats of a key out of order";
      assert key_last = (engine_beat = BEATS - 1) "key_last on the wrong beat";
      assert key_record = sent[0] "key sent is not the one written for its frame";
      if key_last then
        for i := 0 to IN_FLIGHT - 2 do
          if i + 1 < sent_count then
            sent[i] := sent[i + 1];
          end;
        end;
        sent_count  := sent_count - 1;
        undefine sent[sent_count];
        engine_beat := 0;
      else
        engine_beat := engine_beat + 1;
      end;
    end;

    -- slot count
    taken := taken + (adm_slotted ? 1 : 0) - (skip ? 1 : 0) - (ev_key_sent ? 1 : 0);
    adm_slotted := admit;
    ev_key_sent := accepted & key_last;

    -- key bus registers
    if out_free then
      if skid_valid then
        key_valid  := true;
        key_record := skid_record;
        key_beat   := skid_beat;
        key_last   := skid_last;
      elsif send then
        key_valid  := true;
        key_record := held_key;
        key_beat   := beat;
        key_last   := beat_last;
      else
        key_valid  := false;
        undefine key_record;
        undefine key_beat;
        key_last   := false;
      end;
    end;

    -- skid register
    if send & !out_free then
      skid_record := held_key;
      skid_beat   := beat;
      skid_last   := beat_last;
    end;
    skid_valid := !out_free & (skid_valid | send);
    if !skid_valid then
      undefine skid_record;
      undefine skid_beat;
      undefine skid_last;
    end;

    -- beat counter
    if send then
      beat := beat_last ? 0 : beat + 1;
    end;

    -- held-key register, loaded from the macro outputs
    if move then
      held_key   := key_dout;
      held_pass  := verdict_dout;
      held_frame := output_frame;
    end;
    held_full := move | (held_full & !held_done);
    if !held_full then
      undefine held_key;
      undefine held_pass;
      undefine held_frame;
    end;

    -- port B outputs hold until the next read
    if issue then
      key_dout     := key_ram[read_slot];
      verdict_dout := verdict_ram[read_slot];
      output_frame := read_pointer;
      frame[read_pointer].state := Reading;
      read_pointer := Succ(read_pointer);
    end;
    output_full := issue | (output_full & !move);
    if !output_full then
      undefine key_dout;
      undefine verdict_dout;
      undefine output_frame;
    end;

    -- port A writes
    if key_write then
      assert frame[key_pointer].state = Queued & !frame[key_pointer].key_in
        "key written for a frame that holds no slot";
      key_ram[SlotOf(key_pointer)] := key_pointer;
      frame[key_pointer].key_in    := true;
      key_pointer := Succ(key_pointer);
    end;
    if verdict_write then
      assert frame[verdict_pointer].state = Queued & !frame[verdict_pointer].verdict_in
        "verdict written for a frame that holds no slot";
      verdict_ram[SlotOf(verdict_pointer)] := verdict_pass;
      frame[verdict_pointer].verdict_in    := true;
      frame[verdict_pointer].pass          := verdict_pass;
      verdict_pointer := Succ(verdict_pointer);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

function Holding() : 0..POINTERS;
var n : 0..POINTERS;
begin
  n := 0;
  for p : Pointer do
    if frame[p].state != Free then n := n + 1; end;
  end;
  return n;
end;

invariant "taken counts every frame admitted and not released"
  taken + (adm_slotted ? 1 : 0) = Holding() + leaving;

invariant "writers stay between reader and admission"
  Distance(read_pointer, key_pointer) <= Distance(read_pointer, allocated)
  & Distance(read_pointer, verdict_pointer) <= Distance(read_pointer, allocated);

invariant "frames between reader and admission are exactly the unread ones"
  forall p : Pointer do
    (frame[p].state = Queued)
      = (Distance(read_pointer, p) < Distance(read_pointer, allocated))
  end;

liveness "every slotted frame leaves once resets stop"
  !resets_off
  | (taken = 0 & !adm_slotted & key_pointer = allocated & verdict_pointer = allocated
     & !output_full & !held_full & !key_valid & !skid_valid & !ev_key_sent);

-- -----------------------------------------------------------------------------
-- Covers
-- -----------------------------------------------------------------------------

cover "queue full with its own frame in every reader stage"
  taken = SLOTS & output_full & held_full & leaving > 0;

cover "failed slot at the macro output behind a stalled key"
  output_full & !verdict_dout & held_full & held_pass & skid_valid;

cover "skip and sent key released on one edge"
  ev_key_sent & held_full & !held_pass;

cover "two keys between the held-key register and the engine"
  sent_count = IN_FLIGHT;

cover "failed slot skipped while the key ahead is not yet taken"
  held_full & !held_pass & sent_count > 0;

cover "slot written again while its key is on the key bus"
  key_valid & key_ram[SlotOf(key_record)] != key_record;
