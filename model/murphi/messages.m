-- ============================================================================
-- messages.m
-- Fill messages between the core and PHY domains
-- ============================================================================

-- The 16 halfwords of a line are cut to WORDS data entries. The txn and line
-- of a data entry and every *_stale and stale_ok field are ghost fields that
-- only the checks read. MUTANT 0 is the specified protocol, and each other
-- value breaks the one rule marked with its number.

const
  LINES      : 3;
  PORTS      : 2;
  QUEUE      : 2;
  TXN_COUNT  : 8;
  CMD_DEPTH  : 4;
  DATA_DEPTH : 8;
  WORDS      : 2;
  MUTANT     : 0;

type
  line_t  : 0..LINES-1;
  port_t  : 0..PORTS-1;
  slot_t  : 0..QUEUE-1;
  txn_t   : 0..TXN_COUNT-1;
  word_t  : 0..WORDS-1;
  count_t : 0..WORDS;

  command_t : record
    txn      : txn_t;
    prefetch : boolean;
    line     : line_t;
  end;

  -- FINAL is an entry with both the last and the no-data marks
  mark_t : enum { DATA, LAST, FINAL };

  entry_t : record
    mark  : mark_t;
    txn   : txn_t;
    line  : line_t;
    fault : boolean;
  end;

  fill_t : record
    valid    : boolean;
    line     : line_t;
    txn      : txn_t;
    prefetch : boolean;
    issued   : boolean;
    aborted  : boolean;
    killed   : boolean;
    received : count_t;
  end;

  port_state_t : enum { IDLE, WAIT_FILL, WAIT_ENTRY };

  port_rec_t : record
    state    : port_state_t;
    line     : line_t;
    slot     : slot_t;
    word     : word_t;
    stale_ok : boolean;
  end;

  flash_state_t : enum { FLASH_IDLE, FLASH_BUSY, FLASH_ABORT };

var
  -- core domain
  core_reset    : boolean;
  core_sees_phy : boolean;
  port          : array [port_t] of port_rec_t;
  queue         : array [slot_t] of fill_t;
  next_txn      : txn_t;
  abort_held    : boolean;
  abort_txn     : txn_t;
  abort_toggle  : boolean;
  cached        : array [line_t] of boolean;
  cached_stale  : array [line_t] of boolean;

  -- crossing FIFOs
  cmd_fifo      : array [0..CMD_DEPTH-1] of command_t;
  cmd_count     : 0..CMD_DEPTH;
  data_fifo     : array [0..DATA_DEPTH-1] of entry_t;
  data_count    : 0..DATA_DEPTH;

  -- PHY domain
  phy_reset     : boolean;
  phy_sees_core : boolean;
  flash_state   : flash_state_t;
  flash_cmd     : command_t;
  flash_sent    : count_t;
  pending_valid : boolean;
  pending_txn   : txn_t;
  toggle_sync   : boolean;
  toggle_seen   : boolean;
  flight_steps  : 0..2;

  -- no new reads, resets, flushes or flash faults from here on
  quiet         : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function live(s: slot_t): boolean;
begin
  return queue[s].valid & !queue[s].aborted & !queue[s].killed;
end;

-- A read may join a fill of its line unless that fill was aborted or
-- started before a configuration change.
function joinable(s: slot_t; l: line_t): boolean;
begin
  if !queue[s].valid | queue[s].line != l then
    return false;
  end;
  -- variant 2 joins an aborted prefetch
  if MUTANT = 2 then
    return !queue[s].killed;
  end;
  -- variant 6 joins a fill overtaken by a flush
  if MUTANT = 6 then
    return !queue[s].aborted;
  end;
  return live(s);
end;

function free_slot(): boolean;
begin
  return exists s: slot_t do !queue[s].valid end;
end;

function live_fill_of(l: line_t): boolean;
begin
  return exists s: slot_t do live(s) & queue[s].line = l end;
end;

procedure clear_fill(s: slot_t);
begin
  queue[s].valid := false;
  undefine queue[s].line;
  undefine queue[s].txn;
  undefine queue[s].prefetch;
  undefine queue[s].issued;
  undefine queue[s].aborted;
  undefine queue[s].killed;
  undefine queue[s].received;
end;

procedure clear_port(p: port_t);
begin
  port[p].state := IDLE;
  undefine port[p].line;
  undefine port[p].slot;
  undefine port[p].word;
  undefine port[p].stale_ok;
end;

-- the queue is kept packed, slot 0 holds the oldest fill
procedure remove_fill(s: slot_t);
begin
  for p: port_t do
    assert !(port[p].state = WAIT_FILL & port[p].slot = s)
      "read left without its fill";
  end;
  if s = 0 & queue[1].valid then
    queue[0] := queue[1];
    clear_fill(1);
    for p: port_t do
      if port[p].state = WAIT_FILL & port[p].slot = 1 then
        port[p].slot := 0;
      end;
    end;
  else
    clear_fill(s);
  end;
end;

-- Transaction numbers are only compared for equality, so every number is
-- shifted down after an allocation and next_txn stays 0. Equal states then
-- merge across the 8 values of the counter.
function older(t: txn_t): txn_t;
begin
  return (t + TXN_COUNT - 1) % TXN_COUNT;
end;

procedure rebase();
begin
  for s: slot_t do
    if queue[s].valid then queue[s].txn := older(queue[s].txn); end;
  end;
  for i: 0..CMD_DEPTH-1 do
    if i < cmd_count then cmd_fifo[i].txn := older(cmd_fifo[i].txn); end;
  end;
  for i: 0..DATA_DEPTH-1 do
    if i < data_count then data_fifo[i].txn := older(data_fifo[i].txn); end;
  end;
  if flash_state != FLASH_IDLE then flash_cmd.txn := older(flash_cmd.txn); end;
  if pending_valid then pending_txn := older(pending_txn); end;
  abort_txn := older(abort_txn);
end;

procedure allocate(l: line_t; prefetch: boolean);
var s: slot_t;
begin
  if queue[0].valid then s := 1; else s := 0; end;
  queue[s].valid    := true;
  queue[s].line     := l;
  queue[s].txn      := next_txn;
  queue[s].prefetch := prefetch;
  queue[s].issued   := false;
  queue[s].aborted  := false;
  queue[s].killed   := false;
  queue[s].received := 0;
  next_txn := (next_txn + 1) % TXN_COUNT;
  rebase();
  next_txn := older(next_txn);
end;

procedure cmd_clear();
begin
  cmd_count := 0;
  for i: 0..CMD_DEPTH-1 do undefine cmd_fifo[i]; end;
end;

procedure data_clear();
begin
  data_count := 0;
  for i: 0..DATA_DEPTH-1 do undefine data_fifo[i]; end;
end;

procedure data_write(mark: mark_t; fault: boolean);
begin
  -- a core side held in reset drops every write
  if !core_reset then
    assert data_count < DATA_DEPTH "data FIFO overflow";
    data_fifo[data_count].mark  := mark;
    data_fifo[data_count].txn   := flash_cmd.txn;
    data_fifo[data_count].line  := flash_cmd.line;
    data_fifo[data_count].fault := fault;
    data_count := data_count + 1;
  end;
end;

procedure abort_clear();
begin
  abort_held   := false;
  abort_txn    := 0;
  abort_toggle := false;
end;

-- ============================================================================
-- Miss sequencer
-- ============================================================================

procedure send_abort(s: slot_t);
begin
  assert !abort_held "abort register busy";
  -- the held number crosses as a static bus, so a second toggle must not
  -- come before the PHY side has taken the first one
  assert phy_reset | phy_sees_core | toggle_seen = abort_toggle
    "abort register rewritten before the PHY side took it";
  queue[s].aborted := true;
  abort_held   := true;
  abort_txn    := queue[s].txn;
  abort_toggle := !abort_toggle;
end;

-- An abort is sent only when the PHY side has taken the previous toggle
-- (9 clk cycles after it), otherwise the prefetch is left to complete.
function abort_ready(): boolean;
begin
  -- variant 7 is the rule as first written, a free register is enough
  if MUTANT = 7 then
    return !abort_held;
  end;
  return !abort_held
         & (toggle_seen = abort_toggle | phy_reset | phy_sees_core);
end;

procedure prefetch_next(l: line_t);
begin
  if l + 1 < LINES then
    if !cached[l + 1] & !live_fill_of(l + 1) & free_slot() then
      allocate(l + 1, true);
    end;
  end;
end;

procedure finish_okay(p: port_t; s: slot_t);
begin
  assert port[p].line = queue[s].line "read completes with another line";
  assert !queue[s].killed | port[p].stale_ok
    "read served with data of an old configuration";
  clear_port(p);
end;

procedure miss(p: port_t; l: line_t; w: word_t);
var s: slot_t;
begin
  -- join a fill of the line
  if exists t: slot_t do joinable(t, l) end then
    for t: slot_t do
      if joinable(t, l) then s := t; end;
    end;
    queue[s].prefetch := false;
    port[p].line := l;
    if queue[s].received > w then
      finish_okay(p, s);
    else
      port[p].state := WAIT_FILL;
      port[p].slot  := s;
      port[p].word  := w;
    end;
    prefetch_next(l);
    return;
  end;

  -- a miss that needs the flash drops or aborts the prefetch
  for t: slot_t do
    if queue[t].valid & queue[t].prefetch & !queue[t].aborted then
      if queue[t].issued & abort_ready() then
        send_abort(t);
      end;
    end;
  end;
  if queue[1].valid & queue[1].prefetch & !queue[1].issued then
    remove_fill(1);
  end;
  if queue[0].valid & queue[0].prefetch & !queue[0].issued then
    remove_fill(0);
  end;

  port[p].line := l;
  if free_slot() then
    if queue[0].valid then s := 1; else s := 0; end;
    allocate(l, false);
    port[p].state := WAIT_FILL;
    port[p].slot  := s;
    port[p].word  := 0;
    prefetch_next(l);
  else
    port[p].state := WAIT_ENTRY;
    undefine port[p].slot;
    undefine port[p].word;
  end;
end;

-- reads of each port
ruleset p: port_t; l: line_t; w: word_t do
  rule "read misses"
    !quiet & !core_reset & !core_sees_phy & port[p].state = IDLE & !cached[l]
  ==>
  begin
    port[p].stale_ok := false;
    miss(p, l, w);
  end;
end;

ruleset p: port_t do
  rule "read retries for a queue entry"
    !core_reset & !core_sees_phy & port[p].state = WAIT_ENTRY
    & (free_slot() | cached[port[p].line] | live_fill_of(port[p].line))
  ==>
  begin
    if cached[port[p].line] then
      clear_port(p);
    else
      miss(p, port[p].line, 0);
    end;
  end;
end;

-- commands go out in queue order
rule "issue command"
  !core_reset & !core_sees_phy
  & exists s: slot_t do queue[s].valid & !queue[s].issued end
==>
var s: slot_t;
begin
  if !queue[0].issued then s := 0; else s := 1; end;
  assert cmd_count < CMD_DEPTH "command FIFO overflow";
  cmd_fifo[cmd_count].txn      := queue[s].txn;
  cmd_fifo[cmd_count].prefetch := queue[s].prefetch;
  cmd_fifo[cmd_count].line     := queue[s].line;
  cmd_count := cmd_count + 1;
  queue[s].issued := true;
end;

-- data FIFO read side
procedure take_entry(e: entry_t);
begin
  assert queue[0].valid & queue[0].issued "data entry with no fill waiting";
  assert e.txn = queue[0].txn & e.line = queue[0].line
    "data taken for another fill";

  alias head: queue[0] do
    switch e.mark
    case DATA:
      if !head.aborted then
        assert head.received + 1 < WORDS "data entry after the last word";
        head.received := head.received + 1;
        for p: port_t do
          if port[p].state = WAIT_FILL & port[p].slot = 0
             & port[p].word < head.received then
            finish_okay(p, 0);
          end;
        end;
      end;

    case LAST:
      if !head.aborted then
        assert head.received + 1 = WORDS "last mark before the last word";
        head.received := WORDS;
        for p: port_t do
          if port[p].state = WAIT_FILL & port[p].slot = 0 then
            finish_okay(p, 0);
          end;
        end;
        -- variant 5 installs a fill overtaken by a flush
        if !head.killed | MUTANT = 5 then
          cached[head.line] := true;
          cached_stale[head.line] := head.killed;
        end;
      end;

    case FINAL:
      for p: port_t do
        if port[p].state = WAIT_FILL & port[p].slot = 0 then
          assert e.fault "read ends in ERROR without cause";
          clear_port(p);
        end;
      end;
    end;

    if e.mark != DATA then
      if head.aborted then
        abort_held := false;
      end;
      remove_fill(0);
    end;
  end;
end;

rule "take data entry"
  !core_reset & !core_sees_phy & data_count > 0
==>
var e: entry_t;
begin
  e := data_fifo[0];
  for i := 0 to DATA_DEPTH-2 do
    data_fifo[i] := data_fifo[i + 1];
  end;
  undefine data_fifo[DATA_DEPTH-1];
  data_count := data_count - 1;
  take_entry(e);
end;

-- Variant 4 lets the write pointer change of a PHY reset arrive before the
-- reset status, so the core side reads a stale slot of the data FIFO.
rule "take stale entry"
  MUTANT = 4 & phy_reset & !core_sees_phy & !core_reset
  & queue[0].valid & queue[0].issued
==>
var e: entry_t;
begin
  e.mark  := DATA;
  e.txn   := (queue[0].txn + TXN_COUNT - 1) % TXN_COUNT;
  e.line  := queue[0].line;
  e.fault := false;
  take_entry(e);
end;

-- flush or key write
rule "configuration change"
  !quiet & !core_reset
==>
begin
  for s: slot_t do
    if queue[s].valid then queue[s].killed := true; end;
  end;
  for l: line_t do
    cached[l] := false;
    undefine cached_stale[l];
  end;
  for p: port_t do
    if port[p].state != IDLE then port[p].stale_ok := true; end;
  end;
end;

-- ============================================================================
-- Core reset and PHY reset status
-- ============================================================================

rule "core reset asserted"
  !quiet & !core_reset
==>
begin
  core_reset := true;
  -- a PHY side still holding its clear keeps both command pointers at zero
  if phy_sees_core then
    cmd_clear();
  end;
  for p: port_t do clear_port(p); end;
  for s: slot_t do clear_fill(s); end;
  next_txn := 0;
  abort_clear();
  for l: line_t do
    cached[l] := false;
    undefine cached_stale[l];
  end;
  data_clear();
end;

-- the minimum reset length covers the status crossing, the clear that
-- follows it and the abort toggle synchronizer
rule "core reset released"
  core_reset & phy_sees_core & toggle_sync = abort_toggle
==>
begin
  core_reset := false;
end;

rule "core sees PHY reset status"
  core_sees_phy != phy_reset
==>
begin
  core_sees_phy := phy_reset;
  if phy_reset then
    for p: port_t do
      if port[p].state != IDLE then clear_port(p); end;
    end;
    for s: slot_t do clear_fill(s); end;
    abort_clear();
    cmd_clear();
    data_clear();
  end;
end;

-- ============================================================================
-- Flash sequencer
-- ============================================================================

rule "PHY reset asserted"
  !quiet & !phy_reset
==>
begin
  phy_reset     := true;
  if core_sees_phy then
    data_clear();
  end;
  flash_state   := FLASH_IDLE;
  undefine flash_cmd;
  undefine flash_sent;
  pending_valid := false;
  undefine pending_txn;
  toggle_sync   := false;
  toggle_seen   := false;
  flight_steps := 0;
  cmd_clear();
end;

rule "PHY reset released"
  phy_reset & core_sees_phy
==>
begin
  phy_reset := false;
end;

-- variant 8 keeps the clear after the core reset is released
rule "PHY sees core reset status"
  phy_sees_core != core_reset & (MUTANT != 8 | core_reset)
==>
begin
  phy_sees_core := core_reset;
  if core_reset then
    flash_state   := FLASH_IDLE;
    undefine flash_cmd;
    undefine flash_sent;
    pending_valid := false;
    undefine pending_txn;
    cmd_clear();
    data_clear();
  end;
  -- the clear holds the last seen toggle equal to the synchronizer
  toggle_seen := toggle_sync;
  flight_steps := 0;
end;

-- The abort toggle is taken within three phy_clk edges. While one is in
-- flight the flash sequencer makes at most two steps, and none after a start,
-- because a transaction gives no entry in its first 7 edges.
function phy_may_step(): boolean;
begin
  return toggle_seen = abort_toggle | flight_steps < 2;
end;

procedure phy_step();
begin
  if toggle_seen != abort_toggle then
    flight_steps := flight_steps + 1;
  end;
end;

rule "abort toggle crosses"
  !phy_reset & toggle_sync != abort_toggle
==>
begin
  toggle_sync := abort_toggle;
end;

rule "abort request taken"
  !phy_reset & !phy_sees_core & toggle_seen != toggle_sync
==>
begin
  toggle_seen   := toggle_sync;
  flight_steps := 0;
  pending_valid := true;
  pending_txn   := abort_txn;
end;

function honours(c: command_t): boolean;
begin
  if !pending_valid then return false; end;
  -- variant 1 ignores the number and the prefetch flag
  if MUTANT = 1 then return true; end;
  return pending_txn = c.txn & c.prefetch;
end;

rule "flash starts transaction"
  !phy_reset & !phy_sees_core & flash_state = FLASH_IDLE & cmd_count > 0
  & phy_may_step()
==>
begin
  phy_step();
  if toggle_seen != abort_toggle then
    flight_steps := 2;
  end;
  flash_cmd := cmd_fifo[0];
  for i := 0 to CMD_DEPTH-2 do
    cmd_fifo[i] := cmd_fifo[i + 1];
  end;
  undefine cmd_fifo[CMD_DEPTH-1];
  cmd_count  := cmd_count - 1;
  flash_sent := 0;
  if honours(flash_cmd) then
    flash_state   := FLASH_ABORT;
    pending_valid := false;
    undefine pending_txn;
  else
    flash_state := FLASH_BUSY;
    -- A toggle flipped by the core reset can load a number before the
    -- reset status arrives, so only then may a demand carry it.
    if pending_valid then
      if pending_txn = flash_cmd.txn then
        assert core_reset "abort pending for a demand fill";
      else
        pending_valid := false;
        undefine pending_txn;
      end;
    end;
  end;
end;

rule "flash delivers halfword"
  !phy_reset & !phy_sees_core & flash_state = FLASH_BUSY
  & phy_may_step()
==>
begin
  phy_step();
  flash_sent := flash_sent + 1;
  if flash_sent = WORDS then
    data_write(LAST, false);
    flash_state := FLASH_IDLE;
    undefine flash_cmd;
    undefine flash_sent;
  else
    data_write(DATA, false);
  end;
end;

rule "flash honours abort"
  !phy_reset & !phy_sees_core & flash_state = FLASH_BUSY & honours(flash_cmd)
==>
begin
  flash_state   := FLASH_ABORT;
  pending_valid := false;
  undefine pending_txn;
end;

-- The 6-edge discard after phy_cs_n rises is a timing rule, so the model
-- writes the end entry in one step.
rule "flash ends aborted transaction"
  !phy_reset & !phy_sees_core & flash_state = FLASH_ABORT
  & phy_may_step()
==>
begin
  phy_step();
  -- variant 3 writes no end entry
  if MUTANT != 3 then
    data_write(FINAL, false);
  end;
  flash_state := FLASH_IDLE;
  undefine flash_cmd;
  undefine flash_sent;
end;

rule "flash transaction times out"
  !quiet & !phy_reset & !phy_sees_core & flash_state = FLASH_BUSY
  & phy_may_step()
==>
begin
  phy_step();
  data_write(FINAL, true);
  flash_state := FLASH_IDLE;
  undefine flash_cmd;
  undefine flash_sent;
end;

rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "both domains out of reset"
begin
  core_reset    := false;
  core_sees_phy := false;
  for p: port_t do clear_port(p); end;
  for s: slot_t do clear_fill(s); end;
  next_txn := 0;
  abort_clear();
  for l: line_t do
    cached[l] := false;
    undefine cached_stale[l];
  end;
  cmd_clear();
  data_clear();
  phy_reset     := false;
  phy_sees_core := false;
  flash_state   := FLASH_IDLE;
  undefine flash_cmd;
  undefine flash_sent;
  pending_valid := false;
  undefine pending_txn;
  toggle_sync   := false;
  toggle_seen   := false;
  flight_steps := 0;
  quiet         := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "installed lines hold data of the current configuration"
  forall l: line_t do cached[l] -> !cached_stale[l] end;

invariant "one live fill for each line"
  forall s: slot_t do forall t: slot_t do
    (s != t & live(s) & live(t)) -> queue[s].line != queue[t].line
  end end;

invariant "waiting read refers to a fill of its line"
  forall p: port_t do
    port[p].state = WAIT_FILL ->
      (queue[port[p].slot].valid & queue[port[p].slot].line = port[p].line)
  end;

invariant "queue packed and issued in order"
  (queue[1].valid -> queue[0].valid)
  & ((queue[1].valid & queue[1].issued) -> queue[0].issued);

liveness "every read completes"
  forall p: port_t do port[p].state = IDLE end;
