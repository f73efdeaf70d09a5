-- =============================================================================
-- bank_pipeline.m  --  bank controller and barrier, cycle by cycle
-- =============================================================================

const
  SLICES    : 2;
  WORDS     : 2;
  WINDOW    : 2;
  ROUND_MOD : 8;
  DEPTH     : 3;
  GAP       : 4;
  BEATS     : 4;

  -- Staging level at and above which wr_ready is deasserted.
  READY_LEVEL : 1;

  -- Recheck of the window at every staged write.
  RECHECK : true;

type
  slice_t  : 0..SLICES-1;
  word_t   : 0..WORDS-1;
  round_t  : 0..ROUND_MOD-1;
  slot_t   : 0..WINDOW-1;
  beat_t   : 0..BEATS-1;
  offset_t : 0..3;

  word_r : record
    round : round_t;
    slice : slice_t;
    word  : word_t;
  end;

var
  -- partition side of the write stream
  sending    : boolean;
  send_round : round_t;
  send_slice : slice_t;
  send_word  : word_t;
  ready_q    : boolean;

  -- top input flop and word 0 check
  input_valid : boolean;
  input       : word_r;
  accepted    : boolean;

  -- write staging
  count   : 0..DEPTH;
  staging : array [0..DEPTH-1] of word_r;
  ready   : boolean;
  dropped : boolean;

  -- SRAM, one round tag per word
  mem : array [slot_t] of array [slice_t] of array [word_t] of round_t;

  -- barrier
  present : array [slot_t] of array [slice_t] of boolean;
  base    : round_t;
  reading : boolean;
  beat    : beat_t;
  gap     : 0..GAP;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function ahead(r : round_t) : round_t;
begin
  return (r + ROUND_MOD - base) % ROUND_MOD;
end;

function open_round(r : round_t) : boolean;
begin
  return ahead(r) < WINDOW & !(r = base & reading);
end;

function complete() : boolean;
begin
  return forall s : slice_t do present[base % WINDOW][s] endforall;
end;

function any_present() : boolean;
begin
  return exists i : slot_t do exists s : slice_t do present[i][s] endexists endexists;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "core reset"
begin
  sending := false;
  undefine send_round;
  undefine send_slice;
  undefine send_word;
  ready_q := true;

  input_valid := false;
  undefine input;
  undefine accepted;

  count := 0;
  undefine staging;
  ready := true;
  undefine dropped;

  undefine mem;
  for i : slot_t do
    for s : slice_t do
      present[i][s] := false;
    end;
  end;
  base := 0;
  reading := false;
  undefine beat;
  gap := 0;
end;

-- -----------------------------------------------------------------------------
-- One core clock cycle
-- -----------------------------------------------------------------------------

-- Inputs of the cycle: the partition presents a word (a new slice picks a
-- round from one behind base to two ahead), the decoder is ready, and the
-- stall timer expires.
ruleset present_word : boolean; offset : offset_t; index : slice_t;
        egress_ready : boolean; expire : boolean do
  rule "core clock"
    (present_word -> ready_q)
    & ((present_word & !sending) | (offset = 0 & index = 0))
    & (egress_ready -> reading)
    & (expire -> (!reading & gap = 0 & !complete() & any_present()))
  ==>
  var next_sending : boolean;
  var next_input_valid : boolean;
  var next_input : word_r;
  var release : boolean;
  var read_now : boolean;
  var head : word_r;
  var i : slot_t;
  begin
    -- partition output
    next_input_valid := false;
    undefine next_input;
    next_sending := sending;
    if present_word & ready_q then
      if !sending then
        send_round := (base + offset + ROUND_MOD - 1) % ROUND_MOD;
        send_slice := index;
        send_word := 0;
      end;
      next_input_valid := true;
      next_input.round := send_round;
      next_input.slice := send_slice;
      next_input.word := send_word;
      if send_word = WORDS - 1 then
        next_sending := false;
      else
        next_sending := true;
        send_word := send_word + 1;
      end;
    end;

    -- bank port, reads first
    read_now := reading & egress_ready;
    if read_now then
      i := base % WINDOW;
      if present[i][beat / WORDS] then
        assert mem[i][beat / WORDS][beat % WORDS] = base
          "released round read another round's word";
      end;
    elsif count > 0 then
      head := staging[0];
      i := head.round % WINDOW;
      if head.word = 0 then
        dropped := false;
      end;
      -- Words of a dropped slice are never read, so their SRAM contents are
      -- left undefined to keep the state space small. A second copy of a
      -- present slice can be in staging, and the first copy stays.
      if RECHECK & !open_round(head.round) then
        dropped := true;
        if !present[i][head.slice] then
          undefine mem[i][head.slice];
        end;
      else
        assert !(head.round = base & reading) "word written into a slot under readout";
        assert ahead(head.round) < WINDOW "word written into a slot of another round";
        mem[i][head.slice][head.word] := head.round;
      end;
      if head.word = WORDS - 1 then
        if !dropped then
          assert open_round(head.round) "presence set for a closed round";
          present[i][head.slice] := true;
        end;
        undefine dropped;
      end;
      for k : 0..DEPTH-2 do
        staging[k] := staging[k + 1];
      end;
      undefine staging[DEPTH - 1];
      count := count - 1;
    end;

    -- top input flop into staging, window and duplicate check at word 0
    if input_valid then
      if input.word = 0 then
        accepted := open_round(input.round)
                    & !present[input.round % WINDOW][input.slice];
      end;
      if accepted then
        assert count < DEPTH "write staging overflow";
        staging[count] := input;
        count := count + 1;
      end;
      if input.word = WORDS - 1 then
        undefine accepted;
      end;
    end;

    -- release decision, one cycle, for the base slot only
    release := !reading & gap = 0
               & (complete() | (expire & any_present()));

    -- readout progress and completion
    if gap > 0 then
      gap := gap - 1;
    end;
    if read_now then
      if beat = BEATS - 1 then
        i := base % WINDOW;
        for s : slice_t do
          present[i][s] := false;
        end;
        undefine mem[i];
        base := (base + 1) % ROUND_MOD;
        reading := false;
        undefine beat;
        gap := GAP;
      else
        beat := beat + 1;
      end;
    elsif release then
      reading := true;
      beat := 0;
    end;

    -- registers
    input_valid := next_input_valid;
    input := next_input;
    sending := next_sending;
    if !sending then
      undefine send_round;
      undefine send_slice;
      undefine send_word;
    end;
    ready_q := ready;
    ready := count < READY_LEVEL;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "presence only for open rounds"
  forall i : slot_t do forall s : slice_t do
    present[i][s] -> (ahead(mem[i][s][WORDS - 1]) < WINDOW
                      & mem[i][s][WORDS - 1] % WINDOW = i)
  endforall endforall;

liveness "readout can complete"
  reading & beat = BEATS - 1;
