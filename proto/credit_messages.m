-- =============================================================================
-- credit_messages.m  --  board and fabric credit and barrier messages
-- =============================================================================

const
  PORTS        : 2;
  SLICES       : 2;
  WINDOW       : 2;
  ROUND_MOD    : 8;
  INGRESS      : 2;
  BUDGET       : 4;

  -- Specification rules, kept switchable to show what each one protects.
  PENDING_WAIT : true;
  SILENT_LOSS  : false;

type
  port_t  : 0..PORTS-1;
  slice_t : 0..SLICES-1;
  round_t : 0..ROUND_MOD-1;
  slot_t  : 0..WINDOW-1;
  state_t : enum { IDLE, PENDING, UP, DOWN };

  entry_t : record
    round : round_t;
    slice : slice_t;
    bad   : boolean;
  end;

  board_t : record
    credits : 0..BUDGET;
    round   : round_t;
    slice   : slice_t;
  end;

  port_r : record
    state   : state_t;
    start   : round_t;
    slots   : 0..BUDGET;
    space   : 0..INGRESS;
    count   : 0..INGRESS;
    ingress : array [0..INGRESS-1] of entry_t;
    board   : board_t;
  end;

  bank_slot_t : record
    present : array [port_t] of array [slice_t] of boolean;
    tag     : array [port_t] of array [slice_t] of round_t;
  end;

var
  port        : array [port_t] of port_r;
  bank        : array [slot_t] of bank_slot_t;
  base        : round_t;
  reading     : boolean;
  beat        : slice_t;
  last_round  : round_t;
  init_reject : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function ahead(r : round_t) : round_t;
begin
  return (r + ROUND_MOD - base) % ROUND_MOD;
end;

-- Board position relative to base, negative while it holds credits for a
-- round that has already been released.
function position(r : round_t) : -ROUND_MOD..ROUND_MOD;
begin
  if ahead(r) >= ROUND_MOD / 2 then
    return ahead(r) - ROUND_MOD;
  end;
  return ahead(r);
end;

function complete() : boolean;
begin
  return forall p : port_t do forall s : slice_t do
           bank[base % WINDOW].present[p][s] endforall endforall;
end;

function any_present() : boolean;
begin
  return exists i : slot_t do exists p : port_t do exists s : slice_t do
           bank[i].present[p][s] endexists endexists endexists;
end;

-- Every slice that a board may still send has gone through the ingress.
-- The stall timeout is thousands of cycles, far longer than the ingress
-- latency, so it is only allowed to fire once the live ports are drained.
function drained() : boolean;
begin
  return forall p : port_t do
           port[p].state != UP | (port[p].count = 0 & port[p].board.credits = 0)
         endforall;
end;

procedure grant(p : port_t);
var n : 0..BUDGET + SLICES;
var r : round_t;
var s : slice_t;
begin
  while port[p].state = UP & port[p].slots > 0 & port[p].space > 0 do
    n := port[p].board.slice + port[p].board.credits;
    r := (port[p].board.round + n / SLICES) % ROUND_MOD;
    s := n % SLICES;
    assert ahead(r) < WINDOW "credit beyond the window";
    assert !bank[r % WINDOW].present[p][s] | bank[r % WINDOW].tag[p][s] = r
      "credit for a slot owned by another round";
    port[p].slots := port[p].slots - 1;
    port[p].space := port[p].space - 1;
    port[p].board.credits := port[p].board.credits + 1;
  end;
end;

procedure flush(p : port_t);
begin
  port[p].count := 0;
  undefine port[p].ingress;
  undefine port[p].slots;
  undefine port[p].space;
end;

procedure bring_up(p : port_t);
begin
  port[p].state := UP;
  undefine port[p].start;
  port[p].slots := BUDGET;
  port[p].space := INGRESS;
  grant(p);
end;

procedure advance_board(p : port_t);
begin
  port[p].board.credits := port[p].board.credits - 1;
  if port[p].board.slice = SLICES - 1 then
    port[p].board.slice := 0;
    port[p].board.round := (port[p].board.round + 1) % ROUND_MOD;
  else
    port[p].board.slice := port[p].board.slice + 1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "core reset"
begin
  for p : port_t do
    port[p].state := IDLE;
    undefine port[p].start;
    flush(p);
    port[p].board.credits := 0;
    port[p].board.round := 0;
    port[p].board.slice := 0;
  end;
  for i : slot_t do
    for p : port_t do
      for s : slice_t do
        bank[i].present[p][s] := false;
      end;
    end;
    undefine bank[i].tag;
  end;
  base := 0;
  reading := false;
  undefine beat;
  last_round := ROUND_MOD - 1;
  init_reject := false;
end;

-- -----------------------------------------------------------------------------
-- Boards and lanes
-- -----------------------------------------------------------------------------

ruleset p : port_t; bad : boolean do
  rule "board sends slice"
    port[p].board.credits > 0
  ==>
  begin
    if port[p].state = UP then
      assert port[p].count < INGRESS "ingress overflow";
      port[p].ingress[port[p].count].round := port[p].board.round;
      port[p].ingress[port[p].count].slice := port[p].board.slice;
      port[p].ingress[port[p].count].bad := bad;
      port[p].count := port[p].count + 1;
    end;
    advance_board(p);
  end;
end;

ruleset p : port_t do
  rule "lane loses slice"
    SILENT_LOSS & port[p].state = UP & port[p].board.credits > 0
  ==>
  begin
    advance_board(p);
  end;

  rule "lane reset or lock loss"
    port[p].state = UP
  ==>
  begin
    port[p].state := DOWN;
    flush(p);
  end;
end;

-- -----------------------------------------------------------------------------
-- Ingress head leaves the partition
-- -----------------------------------------------------------------------------

ruleset p : port_t do
  rule "slice leaves ingress"
    port[p].state = UP & port[p].count > 0
  ==>
  var e : entry_t;
  var i : slot_t;
  begin
    e := port[p].ingress[0];
    i := e.round % WINDOW;

    -- discard or write
    if e.bad then
    elsif ahead(e.round) >= WINDOW | (e.round = base & reading) then
    elsif bank[i].present[p][e.slice] then
    else
      bank[i].present[p][e.slice] := true;
      bank[i].tag[p][e.slice] := e.round;
    end;

    -- pop
    for k : 0..INGRESS-2 do
      port[p].ingress[k] := port[p].ingress[k + 1];
    end;
    undefine port[p].ingress[INGRESS - 1];
    port[p].count := port[p].count - 1;

    port[p].space := port[p].space + 1;
    grant(p);
  end;
end;

-- -----------------------------------------------------------------------------
-- Software port control
-- -----------------------------------------------------------------------------

-- The board is restarted together with an accepted PORT_INIT and learns the
-- same start round. Offsets past the window add nothing at model size.
ruleset p : port_t; offset : round_t do
  rule "port init"
    offset <= WINDOW | offset = ROUND_MOD - 1
  ==>
  var s : round_t;
  begin
    s := (base + offset) % ROUND_MOD;

    -- A base round whose readout has started counts as passed. Its slots
    -- come back at completion, and crediting them at PORT_INIT as well
    -- would give the board one round beyond the window.
    if offset >= ROUND_MOD / 2 | (offset = 0 & reading) then
      init_reject := true;
    else
      port[p].state := PENDING;
      port[p].start := s;
      flush(p);
      port[p].board.credits := 0;
      port[p].board.round := s;
      port[p].board.slice := 0;

      -- Drop the port's old slices, except in a slot under readout. A slot
      -- left present would be credited at PORT_INIT and again when its
      -- round is read out.
      for i : slot_t do
        if !(reading & i = base % WINDOW) then
          for k : slice_t do
            bank[i].present[p][k] := false;
            undefine bank[i].tag[p][k];
          end;
        end;
      end;

      if s = base | !PENDING_WAIT then
        bring_up(p);
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Barrier and readout
-- -----------------------------------------------------------------------------

rule "release complete round"
  !reading & complete()
==>
begin
  assert base = (last_round + 1) % ROUND_MOD "rounds released out of order";
  reading := true;
  beat := 0;
end;

rule "release by stall timeout"
  !reading & !complete() & any_present() & drained()
==>
begin
  assert base = (last_round + 1) % ROUND_MOD "rounds released out of order";
  reading := true;
  beat := 0;
end;

-- A decoder stall is any interleaving in which this rule waits.
rule "readout beat"
  reading
==>
var i : slot_t;
begin
  i := base % WINDOW;
  for p : port_t do
    if bank[i].present[p][beat] then
      assert bank[i].tag[p][beat] = base "released data of another round";
    end;
  end;

  if beat < SLICES - 1 then
    beat := beat + 1;
  else
    -- readout complete
    for p : port_t do
      for s : slice_t do
        bank[i].present[p][s] := false;
      end;
    end;
    undefine bank[i].tag;
    last_round := base;
    base := (base + 1) % ROUND_MOD;
    reading := false;
    undefine beat;

    for p : port_t do
      if port[p].state = UP then
        assert port[p].slots <= BUDGET - SLICES "slot counter past the window";
        port[p].slots := port[p].slots + SLICES;
      elsif port[p].state = PENDING & port[p].start = base then
        bring_up(p);
      end;
      grant(p);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "slot holds its own round"
  forall i : slot_t do forall p : port_t do forall s : slice_t do
    bank[i].present[p][s] ->
      (bank[i].tag[p][s] % WINDOW = i & ahead(bank[i].tag[p][s]) < WINDOW)
  endforall endforall endforall;

invariant "ingress credits conserved"
  forall p : port_t do
    port[p].state = UP ->
      port[p].space + port[p].board.credits + port[p].count = INGRESS
  endforall;

-- Slots of the window are owed, held as credits, or spent by the board.
invariant "slot credits conserved"
  forall p : port_t do
    port[p].state = UP ->
      port[p].slots + port[p].board.credits
        + SLICES * position(port[p].board.round) + port[p].board.slice = BUDGET
  endforall;

invariant "board at most one round behind base"
  forall p : port_t do
    port[p].state = UP -> position(port[p].board.round) >= -1
  endforall;

invariant "ingress within F"
  forall p : port_t do port[p].count <= INGRESS endforall;

invariant "pending start ahead of base"
  forall p : port_t do
    port[p].state = PENDING -> ahead(port[p].start) < ROUND_MOD / 2
  endforall;

liveness "base can advance"
  reading & beat = SLICES - 1;
