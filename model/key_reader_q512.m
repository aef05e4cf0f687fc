-- =============================================================================
-- key_reader_q512.m
-- Two-cycle key reader of lecco_prx_q512, one rule per edge
-- =============================================================================

const
  SLOTS        : 4;
  POINTERS     : 8;     -- 2 * SLOTS, slot number plus lap bit
  STALE        : 8;     -- key record of a word not written since the reset
  BEATS        : 3;
  IN_FLIGHT    : 2;     -- keys sent from the read flops or the copy, not yet taken
  KEY_INTERVAL : 3;
  COMMIT_GAP   : 2;     -- fewest edges from one commit to the next in the interval check
  EARLY_LOAD   : false;
  SINGLE_COPY  : false;

type
  Slot      : 0..SLOTS-1;
  Pointer   : 0..POINTERS-1;
  Beat      : 0..BEATS-1;
  Taken     : 0..SLOTS;
  Sent      : 0..IN_FLIGHT;
  Entry     : 0..1;
  Budget    : -1..KEY_INTERVAL+2*SLOTS;

  -- A key record is stood in for by the allocation number of the frame that
  -- wrote it, so a key from another lap reads as wrong.
  KeyRecord : 0..STALE;

  FrameState : enum { Free, Queued };

  Frame : record
    state      : FrameState;
    key_in     : boolean;
    verdict_in : boolean;
    pass       : boolean;
  end;

var
  -- admission and writers
  allocated         : Pointer;
  adm_slotted       : boolean;
  taken             : Taken;
  key_pointer       : Pointer;
  verdict_pointer   : Pointer;

  -- verdict queue
  fetch_slot        : Pointer;
  known             : array [Entry] of boolean;
  passed            : array [Entry] of boolean;
  pending           : boolean;

  -- key reads
  read_pointer      : Pointer;
  read_last         : boolean;
  output_full       : boolean;

  -- read flops and copy of the newest record
  held_full         : boolean;
  held_copy         : boolean;
  held_entry        : Entry;
  held_key          : KeyRecord;
  beat              : Beat;
  copy_key          : array [Entry] of KeyRecord;
  newest_entry      : Entry;
  copy_valid        : boolean;
  copy_pass         : boolean;

  -- key bus, key_data as key record and beat number
  key_valid         : boolean;
  key_record        : KeyRecord;
  key_beat          : Beat;
  key_last          : boolean;
  skid_valid        : boolean;
  skid_record       : KeyRecord;
  skid_beat         : Beat;
  skid_last         : boolean;
  ev_key_sent       : boolean;

  -- macros and their port B outputs
  key_ram           : array [Slot] of KeyRecord;
  verdict_ram       : array [Slot] of boolean;
  key_dout          : KeyRecord;
  key_dout_settling : boolean;
  verdict_dout      : boolean;

  -- checker state
  frame             : array [Pointer] of Frame;
  held_frame        : Pointer;
  sent              : array [0..IN_FLIGHT-1] of Pointer;
  sent_count        : Sent;
  engine_beat       : Beat;
  leaving           : Sent;
  commit_writes     : boolean;
  since_commit      : 0..COMMIT_GAP;
  interval_armed    : boolean;
  interval_target   : Pointer;
  interval_budget   : Budget;
  interval_skips    : boolean;
  passed_behind     : Taken;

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

function Partner(p : Pointer) : Pointer;
begin
  return (p + SLOTS) % POINTERS;
end;

function Distance(tail : Pointer; head : Pointer) : 0..POINTERS-1;
begin
  return (head + POINTERS - tail) % POINTERS;
end;

function Count(b : boolean) : 0..1;
begin
  return b ? 1 : 0;
end;

procedure Retire(p : Pointer);
begin
  frame[p].state      := Free;
  frame[p].key_in     := false;
  frame[p].verdict_in := false;
  undefine frame[p].pass;
end;

-- Start the count towards the next key that was committed before this first
-- beat, if there is one. The key whose first beat this is still waits in the
-- read flops, so the slots between it and read_pointer are the ones passed
-- over since it entered.
procedure ArmInterval(first : Pointer);
var committed : 0..POINTERS-1;
var p         : Pointer;
var found     : boolean;
begin
  assert held_full & held_frame = first "first beat of a key that has left the read flops";
  interval_armed := false;
  undefine interval_target;
  undefine interval_budget;
  undefine interval_skips;
  if !commit_writes then
    undefine passed_behind;
    return;
  end;
  committed := Distance(read_pointer, key_pointer);
  if Distance(read_pointer, verdict_pointer) < committed then
    committed := Distance(read_pointer, verdict_pointer);
  end;
  p     := read_pointer;
  found := false;
  for i : 0..SLOTS-1 do
    if !found & i < committed then
      if frame[p].pass then
        found           := true;
        interval_armed  := true;
        interval_target := p;
        interval_budget := KEY_INTERVAL + passed_behind + i;
        interval_skips  := passed_behind + i > 0;
      end;
    end;
    p := Succ(p);
  end;
  undefine passed_behind;
end;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------

-- Key words start as STALE and verdict words as undefined, and a read of
-- either before its write stops the run. The macros are not reset, but their
-- old contents can then make no difference, so a core reset leads back to
-- this start state and needs no rule of its own.
startstate "power-up"
begin
  allocated       := 0;
  adm_slotted     := false;
  taken           := 0;
  key_pointer     := 0;
  verdict_pointer := 0;

  fetch_slot := 0;
  for e : Entry do
    known[e] := false;
    undefine passed[e];
  end;
  pending := false;

  read_pointer := 0;
  read_last    := false;
  output_full  := false;

  held_full    := false;
  held_copy    := false;
  undefine held_entry;
  undefine held_key;
  beat         := 0;
  undefine copy_key;
  newest_entry := 0;
  copy_valid   := false;
  undefine copy_pass;

  key_valid  := false;
  undefine key_record;
  undefine key_beat;
  key_last   := false;
  skid_valid := false;
  undefine skid_record;
  undefine skid_beat;
  undefine skid_last;
  ev_key_sent := false;

  for s : Slot do
    key_ram[s] := STALE;
    undefine verdict_ram[s];
  end;
  undefine key_dout;
  key_dout_settling := false;
  undefine verdict_dout;

  for p : Pointer do
    Retire(p);
  end;
  undefine held_frame;
  undefine sent;
  sent_count     := 0;
  engine_beat    := 0;
  leaving        := 0;
  commit_writes  := true;
  since_commit   := COMMIT_GAP;
  interval_armed := false;
  undefine interval_target;
  undefine interval_budget;
  undefine interval_skips;
  undefine passed_behind;
end;

-- -----------------------------------------------------------------------------
-- Clock edge
-- -----------------------------------------------------------------------------

ruleset admit : boolean; key_write : boolean; verdict_write : boolean;
        verdict_pass : boolean; key_ready : boolean do
  -- Admissions are at least two edges apart, because adm_slotted reaches the
  -- slot count one edge after slot_free. key_ready is held at 1 while
  -- key_valid is 0, where it changes nothing.
  rule "core_clk edge"
    (!admit | (taken < SLOTS & !adm_slotted))
    & (!key_write | key_pointer != allocated)
    & (!verdict_write | verdict_pointer != allocated)
    & (verdict_write | !verdict_pass)
    & (key_valid | key_ready)
  ==>
  var slot, read_ahead, read_slot : Pointer;
  var beat_last, send, held_done, held_free, out_free, accepted : boolean;
  var pass_over, output_ready, copy_ready, enter, enter_copy, load, resolve : boolean;
  var read_fails, read : boolean;
  var occupied : 0..3;
  var fetch, take_copy, fill, fill_pass : boolean;
  var fill_entry : 0..2;
  var copy_busy : boolean;
  var copy_target : Entry;
  var beat_record, spare : KeyRecord;
  var next_known, next_passed : array [Entry] of boolean;
  begin
    slot       := read_pointer;
    read_ahead := Succ(read_pointer);

    -- read flops and key bus terms
    beat_last := beat = BEATS - 1;
    send      := held_full & !skid_valid;
    held_done := send & beat_last;
    held_free := !held_full | held_done;
    out_free  := !key_valid | key_ready;
    accepted  := key_valid & key_ready;

    -- key interval, counted as the testbench counts it
    if interval_armed then
      if interval_budget >= 0 then
        interval_budget := interval_budget - 1;
      end;
      if !key_ready then
        interval_armed := false;
        undefine interval_target;
        undefine interval_budget;
        undefine interval_skips;
      end;
    end;
    if accepted & key_beat = 0 then
      if interval_armed then
        assert key_record = interval_target "key started ahead of an earlier committed key";
        assert interval_budget >= 0
          "key started over three cycles plus one per cancelled slot after the previous one";
        cover "key started with no cycle to spare" interval_budget = 0;
        cover "key started after a cancelled slot" interval_skips;
      end;
      ArmInterval(key_record);
    end;

    -- The interval is checked only while the writers act as the commit path
    -- does. It writes a frame's key and verdict on the edge of its cmt_valid,
    -- and frame ends are several edges apart.
    if commit_writes then
      if key_write != verdict_write | (verdict_write & since_commit < COMMIT_GAP) then
        commit_writes  := false;
        interval_armed := false;
        undefine interval_target;
        undefine interval_budget;
        undefine interval_skips;
      end;
    end;
    if !commit_writes then
      since_commit := COMMIT_GAP;
    elsif verdict_write then
      since_commit := 1;
    elsif since_commit < COMMIT_GAP then
      since_commit := since_commit + 1;
    end;

    -- admission
    if admit then
      assert frame[allocated].state = Free "allocation number reused before release";
      assert frame[Partner(allocated)].state != Queued
        "slot allocated while its previous frame is unresolved";
      frame[allocated].state := Queued;
      allocated := Succ(allocated);
    end;

    -- slot resolution
    pass_over    := known[0] & !passed[0] & key_pointer != slot;
    output_ready := output_full & (EARLY_LOAD | !read_last);
    copy_ready   := copy_valid & key_pointer = read_ahead;
    enter        := known[0] & passed[0] & held_free & (output_ready | copy_ready);
    enter_copy   := enter & !output_ready;
    load         := enter & output_ready;
    resolve      := pass_over | enter;

    -- key read
    read_slot  := resolve ? read_ahead : slot;
    read_fails := resolve & known[1] & !passed[1];
    read       := !read_last & (!output_full | resolve) & key_pointer != read_slot & !read_fails;

    -- verdict fetch
    occupied  := Count(known[0]) + Count(known[1]) + Count(pending);
    fetch     := occupied - Count(resolve) < 2 & verdict_pointer != fetch_slot;
    take_copy := fetch & verdict_pointer = Succ(fetch_slot) & !pending;
    fill      := pending | take_copy;

    -- copy of the newest record
    copy_busy   := held_full & held_copy & !held_done;
    if SINGLE_COPY then
      copy_target := 0;
    else
      copy_target := copy_busy ? 1 - held_entry : 1 - newest_entry;
    end;

    cover "copy serves the newest key" enter_copy;
    cover "copy serves a key whose read was dropped" enter_copy & output_full;
    cover "copy serves two keys in a row" enter_copy & held_full & held_copy;
    cover "key written while the copy is sent" key_write & copy_busy;
    cover "key written as its slot enters from the copy" key_write & enter_copy;
    cover "read flops load while the next slot is read" load & read;
    cover "cancelled slot passed over at the macro output" pass_over & output_full;
    cover "read of a cancelled slot held back" read_fails;

    -- load rule and key macro ports
    if load then
      assert !key_dout_settling "read flops loaded on the edge after their read";
      assert key_dout = slot "read flops loaded with another slot's key";
    end;
    if read then
      assert !key_dout_settling "key macros read on consecutive edges";
      assert !(key_write & SlotOf(key_pointer) = SlotOf(read_slot))
        "port A and port B address one key slot on the same edge";
      assert frame[read_slot].state = Queued & frame[read_slot].key_in
        "key slot read before its write";
    end;

    -- verdict macro ports and the copied verdict
    if fetch & !take_copy then
      assert !(verdict_write & SlotOf(verdict_pointer) = SlotOf(fetch_slot))
        "port A and port B address one verdict slot on the same edge";
      assert frame[fetch_slot].state = Queued & frame[fetch_slot].verdict_in
        "verdict slot read before its write";
    end;
    if take_copy then
      assert frame[fetch_slot].verdict_in & copy_pass = frame[fetch_slot].pass
        "verdict taken from the copy is not its slot's";
    end;
    assert occupied <= 2 "verdict queue holds more than two slots";

    -- slot resolution checks
    if pass_over then
      assert frame[slot].state = Queued & frame[slot].verdict_in & !frame[slot].pass
        "passing slot passed over, key lost";
      assert frame[slot].key_in "slot freed before its key write";
      cover "cancelled slot freed while the first beat ahead of it waits"
        held_full & key_valid & !key_ready & key_beat = 0 & key_record = held_frame;
      Retire(slot);
      if !isundefined(passed_behind) then
        if passed_behind < SLOTS then
          passed_behind := passed_behind + 1;
        end;
      end;
    end;
    if enter then
      assert frame[slot].state = Queued & frame[slot].verdict_in & frame[slot].pass
        "slot sent whose verdict did not pass";
      if enter_copy then
        assert copy_key[newest_entry] = slot & key_pointer = read_ahead
          "copy used for a key other than the newest";
      end;
      -- Cancelled slots behind a stalled key are passed over, so its
      -- allocation number can come round again while it is sent.
      Retire(slot);
      passed_behind := 0;
    end;

    -- beats leaving the read flops or the copy
    if send then
      beat_record := held_copy ? copy_key[held_entry] : held_key;
      assert beat_record = held_frame "beat taken from another slot's key";
    else
      undefine beat_record;
    end;
    if send & beat = 0 then
      assert sent_count < IN_FLIGHT "more keys in flight than the key bus can hold";
      sent[sent_count] := held_frame;
      sent_count       := sent_count + 1;
    end;
    if held_done then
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
      assert key_record = sent[0] "key sent is not the one written for its slot";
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
    taken       := taken + Count(adm_slotted) - Count(pass_over) - Count(ev_key_sent);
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
        key_record := beat_record;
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
      skid_record := beat_record;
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

    -- verdict queue
    next_known  := known;
    next_passed := passed;
    if resolve then
      next_known[0] := known[1];
      next_known[1] := false;
      if known[1] then
        next_passed[0] := passed[1];
      else
        undefine next_passed[0];
      end;
      undefine next_passed[1];
    end;
    if fill then
      if pending then
        fill_entry := Count(known[0] & !resolve);
        fill_pass  := verdict_dout;
      else
        fill_entry := Count(known[0]) + Count(known[1]) - Count(resolve);
        fill_pass  := copy_pass;
      end;
      assert fill_entry <= 1 "verdict queue filled past its second entry";
      next_known[fill_entry]  := true;
      next_passed[fill_entry] := fill_pass;
    end;
    known  := next_known;
    passed := next_passed;

    -- verdict macro, read data one edge after the read
    if fetch & !take_copy then
      verdict_dout := verdict_ram[SlotOf(fetch_slot)];
    else
      undefine verdict_dout;
    end;
    pending := fetch & !take_copy;
    if fetch then
      fetch_slot := Succ(fetch_slot);
    end;

    -- resolved slots, whose words are dead until written again
    if resolve then
      key_ram[SlotOf(slot)] := STALE;
      undefine verdict_ram[SlotOf(slot)];
      read_pointer := read_ahead;
    end;

    -- read flops and copy
    if load then
      held_key := key_dout;
    end;
    if enter then
      held_copy  := enter_copy;
      held_entry := newest_entry;
      held_frame := slot;
    end;
    held_full := enter | (held_full & !held_done);
    if SINGLE_COPY & key_write & (copy_busy | enter_copy) then
      copy_valid := false;
    elsif key_write then
      assert !(copy_busy & copy_target = held_entry)
        "key written into the copy entry that the key bus sends from";
      copy_key[copy_target] := key_pointer;
      newest_entry          := copy_target;
      copy_valid            := true;
    end;
    if verdict_write then
      copy_pass := verdict_pass;
    end;

    -- key macro output, unknown until the second edge after its read
    if read then
      key_dout := key_ram[SlotOf(read_slot)];
    end;
    key_dout_settling := read;
    read_last         := read;
    output_full       := read | (output_full & !resolve);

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

    -- Values that can no longer be used are dropped, to keep the state count
    -- down. A later use of one stops the run as a read of an undefined value.
    if !output_full then
      undefine key_dout;
    end;
    if !held_full then
      held_copy := false;
      undefine held_frame;
    end;
    if !held_full | held_copy then
      undefine held_key;
    end;
    if !held_copy then
      undefine held_entry;
    end;
    for e : Entry do
      if !(copy_valid & e = newest_entry) & !(held_copy & e = held_entry) then
        undefine copy_key[e];
      end;
    end;

    -- The two copy entries behave alike, so the newest is always named 0.
    if newest_entry = 1 then
      if isundefined(copy_key[0]) then
        undefine spare;
      else
        spare := copy_key[0];
      end;
      copy_key[0] := copy_key[1];
      if isundefined(spare) then
        undefine copy_key[1];
      else
        copy_key[1] := spare;
      end;
      newest_entry := 0;
      if held_copy then
        held_entry := 1 - held_entry;
      end;
    end;
    if fetch_slot = verdict_pointer then
      undefine copy_pass;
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
  taken + Count(adm_slotted) = Holding() + Count(held_full) + leaving;

invariant "writers stay between reader and admission"
  Distance(read_pointer, key_pointer) <= Distance(read_pointer, allocated)
  & Distance(read_pointer, verdict_pointer) <= Distance(read_pointer, allocated);

invariant "frames between reader and admission are exactly the unresolved ones"
  forall p : Pointer do
    (frame[p].state = Queued)
      = (Distance(read_pointer, p) < Distance(read_pointer, allocated))
  end;

invariant "verdict queue holds the verdicts of the oldest slots in order"
  Distance(read_pointer, fetch_slot) = Count(known[0]) + Count(known[1]) + Count(pending)
  & (known[1] -> known[0])
  & (pending -> !known[1])
  & (known[0] -> frame[read_pointer].verdict_in & passed[0] = frame[read_pointer].pass)
  & (known[1] -> frame[Succ(read_pointer)].verdict_in
                 & passed[1] = frame[Succ(read_pointer)].pass);

invariant "verdicts fetched only behind the verdict writer"
  Distance(read_pointer, fetch_slot) <= Distance(read_pointer, verdict_pointer);

invariant "copy holds the newest key"
  copy_valid -> copy_key[newest_entry] = (key_pointer + POINTERS - 1) % POINTERS;

liveness "every admitted frame leaves"
  taken = 0 & !adm_slotted & key_pointer = allocated & verdict_pointer = allocated
  & !output_full & !held_full & !key_valid & !skid_valid & !ev_key_sent;

-- -----------------------------------------------------------------------------
-- Covers
-- -----------------------------------------------------------------------------

cover "queue full with its own frame in every reader stage"
  taken = SLOTS & known[1] & output_full & held_full & leaving > 0;

cover "two keys between the read flops and the engine"
  sent_count = IN_FLIGHT;

cover "slot written again while its key is on the key bus"
  key_valid & key_ram[SlotOf(key_record)] != key_record
  & key_ram[SlotOf(key_record)] != STALE;
