-- =============================================================================
-- key_reader_pipeline.m
-- Key queue reader pipeline, one rule per clock edge
-- =============================================================================

const
  SLOTS      : 3;
  POINTERS   : 6;     -- 2 * SLOTS, slot number plus lap bit
  CONTENTS   : 1728;  -- (2 * POINTERS) ^ SLOTS old SRAM patterns
  BEATS      : 3;
  EARLY_READ : false;

type
  Slot     : 0..SLOTS-1;
  Pointer  : 0..POINTERS-1;
  Beat     : 0..BEATS-1;
  Contents : 0..CONTENTS-1;

  -- A key record is stood in for by the allocation number of the frame that
  -- wrote it, so a key from another lap or from before reset reads as wrong.
  KeyRecord : Pointer;

var
  -- admission and writers
  allocated       : Pointer;
  released        : Pointer;
  key_pointer     : Pointer;
  verdict_pointer : Pointer;

  -- port B request, data inside the macro until the next edge
  read_pointer    : Pointer;
  fetch_valid     : boolean;
  fetch_pointer   : Pointer;
  fetch_key       : KeyRecord;
  fetch_pass      : boolean;

  -- read-data flops
  data_valid      : boolean;
  data_pointer    : Pointer;
  data_key        : KeyRecord;
  data_pass       : boolean;

  -- key output register
  out_valid       : boolean;
  out_key         : KeyRecord;
  beat            : Beat;

  -- key and verdict SRAMs
  key_ram         : array [Slot] of KeyRecord;
  verdict_ram     : array [Slot] of boolean;

  -- checker state
  -- Indexed by allocation number and cleared when the slot leaves the data
  -- flops. The SRAM slot of a key in the output register can already be
  -- holding a later frame.
  key_in          : array [Pointer] of boolean;
  verdict_in      : array [Pointer] of boolean;
  written_pass    : array [Pointer] of boolean;
  next_taken      : Pointer;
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

function Distance(tail : Pointer; head : Pointer) : 0..POINTERS-1;
begin
  return (head + POINTERS - tail) % POINTERS;
end;

-- -----------------------------------------------------------------------------
-- Core reset
-- -----------------------------------------------------------------------------

procedure ResetCore();
begin
  allocated       := 0;
  released        := 0;
  key_pointer     := 0;
  verdict_pointer := 0;

  read_pointer := 0;
  fetch_valid  := false;
  undefine fetch_pointer;
  undefine fetch_key;
  undefine fetch_pass;

  data_valid := false;
  undefine data_pointer;
  undefine data_key;
  undefine data_pass;

  out_valid := false;
  undefine out_key;
  undefine beat;

  for p : Pointer do
    key_in[p]     := false;
    verdict_in[p] := false;
    undefine written_pass[p];
  end;
  next_taken := 0;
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
-- Clock edge
-- -----------------------------------------------------------------------------

ruleset admit : boolean; key_write : boolean; verdict_write : boolean;
        verdict_pass : boolean; key_ready : boolean do
  rule "core_clk edge"
    -- writes only for frames admitted on an earlier edge
    (!key_write | key_pointer != allocated)
    & (!verdict_write | verdict_pointer != allocated)
    & (verdict_write | !verdict_pass)
    & (!admit | Distance(released, allocated) < SLOTS)
    & (out_valid | !key_ready)
  ==>
  var beat_taken, last_taken, skip, load, data_free : boolean;
  var key_seen, verdict_seen : Pointer;
  var slot_ready, issue : boolean;
  var r : Slot;
  var new_key : KeyRecord;
  var new_pass : boolean;
  begin
    -- output beats
    beat_taken := out_valid & key_ready;
    last_taken := beat_taken & beat = BEATS - 1;

    -- read-data flops, skip or move to output register
    skip      := data_valid & !data_pass;
    load      := data_valid & data_pass & (!out_valid | last_taken);
    data_free := !data_valid | skip | (data_pass & !out_valid);

    -- port B request
    if EARLY_READ then
      key_seen     := key_write ? Succ(key_pointer) : key_pointer;
      verdict_seen := verdict_write ? Succ(verdict_pointer) : verdict_pointer;
    else
      key_seen     := key_pointer;
      verdict_seen := verdict_pointer;
    end;
    slot_ready := key_seen != read_pointer & verdict_seen != read_pointer;
    issue      := slot_ready & !fetch_valid & data_free;

    -- same-address checks on this edge
    r := SlotOf(read_pointer);
    if issue then
      assert !(key_write & SlotOf(key_pointer) = r)
        "port A and port B address one key slot on the same edge";
      assert !(verdict_write & SlotOf(verdict_pointer) = r)
        "port A and port B address one verdict slot on the same edge";
      assert key_in[read_pointer] & verdict_in[read_pointer] "slot read before both writes of its frame";
      new_key  := key_ram[r];
      new_pass := verdict_ram[r];
    end;

    -- checks on data leaving the read-data flops
    if fetch_valid & data_valid then
      assert skip | load "read data overwritten before use";
    end;
    if skip | load then
      assert data_pointer = next_taken "slot taken out of frame order";
      next_taken := Succ(next_taken);
    end;
    if skip then
      assert !written_pass[data_pointer] "passing frame skipped, key lost";
    end;
    if load then
      assert written_pass[data_pointer] "key of a failed frame sent";
      assert data_key = data_pointer "key sent is not the one written for its slot";
    end;
    if skip | load then
      key_in[data_pointer]     := false;
      verdict_in[data_pointer] := false;
      undefine written_pass[data_pointer];
    end;

    -- Releases are counted, not addressed. A failed slot in the data flops
    -- is released while the key ahead of it may still be stalled on
    -- key_ready, and both can be released on one edge.
    if last_taken then
      released := Succ(released);
    end;
    if skip then
      released := Succ(released);
    end;

    -- output register
    if load then
      out_valid   := true;
      out_key     := data_key;
      beat        := 0;
    elsif last_taken then
      out_valid := false;
          undefine out_key;
      undefine beat;
    elsif beat_taken then
      beat := beat + 1;
    end;

    -- read-data flops
    if fetch_valid then
      data_valid   := true;
      data_pointer := fetch_pointer;
      data_key     := fetch_key;
      data_pass    := fetch_pass;
    elsif skip | load then
      data_valid := false;
      undefine data_pointer;
      undefine data_key;
      undefine data_pass;
    end;

    -- SRAM port B
    if issue then
      fetch_valid   := true;
      fetch_pointer := read_pointer;
      fetch_key     := new_key;
      fetch_pass    := new_pass;
      read_pointer  := Succ(read_pointer);
    else
      fetch_valid := false;
      undefine fetch_pointer;
      undefine fetch_key;
      undefine fetch_pass;
    end;

    -- SRAM port A
    if key_write then
      key_ram[SlotOf(key_pointer)] := key_pointer;
      key_in[key_pointer] := true;
      key_pointer := Succ(key_pointer);
    end;
    if verdict_write then
      verdict_ram[SlotOf(verdict_pointer)]  := verdict_pass;
      verdict_in[verdict_pointer]   := true;
      written_pass[verdict_pointer] := verdict_pass;
      verdict_pointer := Succ(verdict_pointer);
    end;

    -- admission
    if admit then
      allocated := Succ(allocated);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

invariant "occupancy never exceeds the slot count"
  Distance(released, allocated) <= SLOTS;

invariant "writers stay between reader and admission"
  Distance(released, key_pointer) <= Distance(released, allocated)
  & Distance(released, verdict_pointer) <= Distance(released, allocated)
  & Distance(released, read_pointer) <= Distance(released, key_pointer)
  & Distance(released, read_pointer) <= Distance(released, verdict_pointer);

invariant "read pointer counts the slots held in the reader"
  Distance(released, read_pointer)
    = (out_valid ? 1 : 0) + (data_valid ? 1 : 0) + (fetch_valid ? 1 : 0);

liveness "every slotted frame leaves once resets stop"
  !resets_off
  | (released = allocated & !fetch_valid & !data_valid & !out_valid);
