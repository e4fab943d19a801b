-- ============================================================================
-- pipeline.m
-- Lookup pipeline, fill queue and stream buffers, cycle by cycle
-- ============================================================================

-- One rule firing is one clk cycle. Every line falls in one set of two ways,
-- where the tree pseudo-LRU reduces to the bit that chooses within the pair.
-- The data arrays hold the identity of the line that wrote each half-line.
-- MUTANT 0 is the specified pipeline, and each other value breaks the one
-- rule marked with its number.

const
  LINES  : 2;
  WAYS   : 2;
  HALVES : 2;
  PORTS  : 2;
  QUEUE  : 2;
  BUFFER : 2;
  HOLD   : 2;
  MUTANT : 0;

type
  -- lines and ways are symmetric, so states that differ only by a
  -- renaming of them merge
  line_t  : scalarset(LINES);
  way_t   : scalarset(WAYS);
  half_t  : 0..HALVES-1;
  port_t  : 0..PORTS-1;
  slot_t  : 0..QUEUE-1;
  entry_t : 0..BUFFER-1;
  read_t  : enum { NO_READ, READ_LOW, READ_HIGH };

  -- FLUSH stands for a flush and for a key write
  change_t : enum { NO_CHANGE, WINDOW_WRITE, FLUSH };
  kind_t   : enum { DEMAND, LOOKAHEAD };

  -- stale: ghost, in flight when a configuration change took effect
  -- no_load: the design's own mark that keeps the result out of the buffer
  request_t : record
    valid   : boolean;
    kind    : kind_t;
    line    : line_t;
    half    : half_t;
    lost    : boolean;
    stale   : boolean;
    no_load : boolean;
  end;

  lookup_t : record
    valid   : boolean;
    port    : port_t;
    kind    : kind_t;
    line    : line_t;
    half    : half_t;
    hit     : boolean;
    way     : way_t;
    data    : line_t;
    stale   : boolean;
    no_load : boolean;
  end;

  fill_state_t : enum { WAIT_DATA, READY, INSTALL, HOLDING };

  fill_t : record
    valid  : boolean;
    line   : line_t;
    way    : way_t;
    state  : fill_state_t;
    writes : 0..4;
    hold   : 0..HOLD;
    killed : boolean;
  end;

  port_state_t : enum { IDLE, LOOKUP, WAIT_FILL, WAIT_ENTRY };

  port_rec_t : record
    state   : port_state_t;
    line    : line_t;
    half    : half_t;
    slot    : slot_t;
    stale   : boolean;
    no_load : boolean;
  end;

  buffer_t : record
    valid : boolean;
    line  : line_t;
    half  : half_t;
    stale : boolean;
  end;

var
  tag_valid : array [way_t] of boolean;
  tag_line  : array [way_t] of line_t;
  data      : array [way_t] of array [half_t] of line_t;
  plru      : way_t;
  request   : array [port_t] of request_t;
  stage2    : lookup_t;
  stage3    : lookup_t;
  queue     : array [slot_t] of fill_t;
  port      : array [port_t] of port_rec_t;
  stream    : array [port_t] of array [entry_t] of buffer_t;
  sweep     : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_request(p: port_t);
begin
  request[p].valid := false;
  undefine request[p].kind;
  undefine request[p].line;
  undefine request[p].half;
  undefine request[p].lost;
  undefine request[p].stale;
  undefine request[p].no_load;
end;

procedure clear_lookup(var stage: lookup_t);
begin
  stage.valid := false;
  undefine stage.port;
  undefine stage.kind;
  undefine stage.line;
  undefine stage.half;
  undefine stage.hit;
  undefine stage.way;
  undefine stage.data;
  undefine stage.stale;
  undefine stage.no_load;
end;

procedure clear_fill(s: slot_t);
begin
  queue[s].valid := false;
  undefine queue[s].line;
  undefine queue[s].way;
  undefine queue[s].state;
  undefine queue[s].writes;
  undefine queue[s].hold;
  undefine queue[s].killed;
end;

procedure clear_port(p: port_t);
begin
  port[p].state := IDLE;
  undefine port[p].line;
  undefine port[p].half;
  undefine port[p].slot;
  undefine port[p].stale;
  undefine port[p].no_load;
end;

procedure clear_entry(p: port_t; e: entry_t);
begin
  stream[p][e].valid := false;
  undefine stream[p][e].line;
  undefine stream[p][e].half;
  undefine stream[p][e].stale;
end;

-- the queue is kept packed, slot 0 holds the oldest fill
procedure retire(s: slot_t);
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

function in_buffer(p: port_t; l: line_t; h: half_t): boolean;
begin
  return exists e: entry_t do
    stream[p][e].valid & stream[p][e].line = l & stream[p][e].half = h
  end;
end;

-- the newest half-line goes to entry 0
procedure load_buffer(p: port_t; l: line_t; h: half_t; stale: boolean);
begin
  if !(stream[p][0].valid & stream[p][0].line = l & stream[p][0].half = h)
  then
    stream[p][1] := stream[p][0];
  end;
  stream[p][0].valid := true;
  stream[p][0].line  := l;
  stream[p][0].half  := h;
  stream[p][0].stale := stale;
end;

procedure complete(p: port_t; stale: boolean; no_load: boolean);
var l: line_t; h: half_t;
begin
  l := port[p].line;
  h := port[p].half;
  clear_port(p);
  if !no_load then
    load_buffer(p, l, h, stale);
  end;
end;

function other(w: way_t): way_t;
begin
  for v: way_t do
    if v != w then return v; end;
  end;
  error "one way only";
end;

procedure touch(w: way_t);
begin
  plru := other(w);
end;

-- ============================================================================
-- Miss handling in L3
-- ============================================================================

procedure allocate(p: port_t);
var victim: way_t; s: slot_t;
begin
  alias l: port[p].line do
    if !port[p].stale then
      assert forall w: way_t do !(tag_valid[w] & tag_line[w] = l) end
        & forall t: slot_t do
            !(queue[t].valid & !queue[t].killed & queue[t].line = l)
          end
        "line fetched twice";
    end;

    victim := plru;
    -- variant 2 has no sibling rule
    if MUTANT != 2 then
      if exists t: slot_t do queue[t].valid & queue[t].way = victim end then
        victim := other(victim);
      end;
    end;
    touch(victim);

    if queue[0].valid then s := 1; else s := 0; end;
    queue[s].valid  := true;
    queue[s].line   := l;
    queue[s].way    := victim;
    queue[s].state  := WAIT_DATA;
    queue[s].writes := 0;
    undefine queue[s].hold;
    queue[s].killed := false;
    port[p].state := WAIT_FILL;
    port[p].slot  := s;
  end;
end;

-- join a fill of the line, take a free entry, or wait for one
procedure miss(p: port_t);
var joined: boolean;
begin
  joined := false;
  for s: slot_t do
    if !joined & queue[s].valid & !queue[s].killed
       & queue[s].line = port[p].line then
      joined := true;
      if queue[s].state = WAIT_DATA then
        port[p].state := WAIT_FILL;
        port[p].slot  := s;
      else
        complete(p, port[p].stale, port[p].no_load);
      end;
    end;
  end;
  if !joined then
    if exists s: slot_t do !queue[s].valid end then
      allocate(p);
    else
      port[p].state := WAIT_ENTRY;
      undefine port[p].slot;
    end;
  end;
end;

procedure finish_lookup();
begin
  alias q: stage3 do
    if q.hit then
      assert q.data = q.line "lookup returns another line's data";
      touch(q.way);
    end;
    if q.kind = LOOKAHEAD then
      if q.hit & !q.no_load then
        load_buffer(q.port, q.line, q.half, q.stale);
      end;
    elsif q.hit then
      complete(q.port, q.stale, q.no_load);
    else
      miss(q.port);
    end;
  end;
end;

-- ============================================================================
-- SRAM cycle
-- ============================================================================

procedure install_write(s: slot_t);
var step: 0..3;
begin
  alias f: queue[s] do
    f.state := INSTALL;
    step := f.writes;
    -- variant 1 writes the data first and invalidates the tag after
    if MUTANT = 1 then
      if step < 2 then step := step + 1; elsif step = 2 then step := 0; end;
    end;
    switch step
    case 0: tag_valid[f.way] := false;
            undefine tag_line[f.way];
            -- the old data can no longer be read, so equal states merge
            if MUTANT != 1 then
              undefine data[f.way][0];
              undefine data[f.way][1];
            end;
    case 1: data[f.way][0] := f.line;
    case 2: data[f.way][1] := f.line;
    case 3: assert forall w: way_t do
                     !(w != f.way & tag_valid[w] & tag_line[w] = f.line)
                   end "line installed in two ways";
            tag_valid[f.way] := true;
            tag_line[f.way]  := f.line;
    end;
    f.writes := f.writes + 1;
    if f.writes = 4 then
      f.state := HOLDING;
      -- variant 3 retires the fill entry at its tag write
      if MUTANT = 3 then f.hold := 0; else f.hold := HOLD; end;
    end;
  end;
end;

procedure grant(p: port_t);
var hits: 0..WAYS;
begin
  stage2.valid   := true;
  stage2.port    := p;
  stage2.kind    := request[p].kind;
  stage2.line    := request[p].line;
  stage2.half    := request[p].half;
  stage2.stale   := request[p].stale;
  stage2.no_load := request[p].no_load;
  stage2.hit     := false;
  hits := 0;
  for w: way_t do
    if tag_valid[w] & tag_line[w] = request[p].line then
      hits := hits + 1;
      stage2.hit  := true;
      stage2.way  := w;
      stage2.data := data[w][request[p].half];
    end;
  end;
  assert hits <= 1 "line installed in two ways";
  clear_request(p);
end;

-- ============================================================================
-- Configuration change at the end of a cycle
-- ============================================================================

-- variant 5 lets lookups in flight load the stream buffer
procedure mark_request(p: port_t);
begin
  if request[p].valid then
    if request[p].kind = LOOKAHEAD then
      clear_request(p);
    else
      request[p].stale := true;
      if MUTANT != 5 then request[p].no_load := true; end;
    end;
  end;
end;

procedure mark_lookup(var stage: lookup_t);
begin
  if stage.valid then
    if stage.kind = LOOKAHEAD then
      clear_lookup(stage);
    else
      stage.stale := true;
      if MUTANT != 5 then stage.no_load := true; end;
    end;
  end;
end;

procedure take_effect(change: change_t);
begin
  for p: port_t do
    mark_request(p);
    if port[p].state != IDLE then
      port[p].stale := true;
      if MUTANT != 5 then port[p].no_load := true; end;
    end;
    for e: entry_t do
      -- variant 4 keeps the stream buffers
      if MUTANT = 4 then
        if stream[p][e].valid then stream[p][e].stale := true; end;
      else
        clear_entry(p, e);
      end;
    end;
  end;
  mark_lookup(stage2);
  mark_lookup(stage3);

  if change = FLUSH then
    sweep := true;
    for i := QUEUE-1 to 0 by -1 do
      if queue[i].valid then
        if queue[i].state = WAIT_DATA then
          queue[i].killed := true;
        else
          retire(i);
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- One clk cycle
-- ============================================================================

ruleset read0: read_t; line0: line_t; read1: read_t; line1: line_t;
        arrive: boolean; change: change_t; winner: port_t do
  rule "cycle"
    (read0 = NO_READ | port[0].state = IDLE)
    & (read1 = NO_READ | port[1].state = IDLE)
    & (read0 != NO_READ | line0 = line1)
    & (read1 != NO_READ | line1 = line0)
    & (!arrive | exists s: slot_t do
                   queue[s].valid & queue[s].state = WAIT_DATA end)
    & (change = NO_CHANGE | !sweep)
    & (winner = 0 | (request[0].valid & request[1].valid
                     & !request[0].lost & !request[1].lost))
  ==>
  var reads: array [port_t] of boolean;
      lines: array [port_t] of line_t;
      halves: array [port_t] of half_t;
      done: boolean;
      granted: boolean;
      chosen: port_t;
      installed: boolean;
      install_slot: slot_t;
      ahead: array [port_t] of boolean;
      l: line_t;
      h: half_t;
  begin
    reads[0]  := read0 != NO_READ;
    reads[1]  := read1 != NO_READ;
    lines[0]  := line0;
    lines[1]  := line1;
    halves[0] := read0 = READ_HIGH ? 1 : 0;
    halves[1] := read1 = READ_HIGH ? 1 : 0;
    ahead[0] := false;
    ahead[1] := false;

    -- L0 stream-buffer check against the buffer as it was at the last edge
    for p: port_t do
      if reads[p] then
        l := lines[p];
        h := halves[p];
        if in_buffer(p, l, h) then
          for e: entry_t do
            if stream[p][e].valid & stream[p][e].line = l
               & stream[p][e].half = h then
              assert !stream[p][e].stale
                "stream buffer serves data from before a configuration change";
            end;
          end;
          reads[p] := false;
          ahead[p] := h = 0 & !request[p].valid & !in_buffer(p, l, 1);
        end;
      end;
    end;

    -- misses waiting for a queue entry
    -- The design looks such a miss up again; the model lets it join or
    -- allocate at once.
    for p: port_t do
      if port[p].state = WAIT_ENTRY
         & exists s: slot_t do !queue[s].valid end then
        miss(p);
      end;
    end;

    -- L3 tag compare, way select, miss handling
    if stage3.valid then
      finish_lookup();
    end;

    -- fill data, in order of issue
    if arrive then
      done := false;
      for s: slot_t do
        if !done & queue[s].valid & queue[s].state = WAIT_DATA then
          done := true;
          for p: port_t do
            if port[p].state = WAIT_FILL & port[p].slot = s then
              complete(p, port[p].stale, port[p].no_load);
            end;
          end;
          if queue[s].killed then
            retire(s);
          else
            queue[s].state := READY;
          end;
        end;
      end;
    end;

    -- L1 arbitration: a sweep first, then the ports, then an install write
    granted := false;
    installed := false;
    if sweep then
      for w: way_t do
        tag_valid[w] := false;
        undefine tag_line[w];
        for k: half_t do undefine data[w][k]; end;
      end;
      sweep := false;
    elsif request[0].valid | request[1].valid then
      if request[0].valid & request[1].valid then
        if request[0].lost then chosen := 0;
        elsif request[1].lost then chosen := 1;
        else chosen := winner;
        end;
      elsif request[0].valid then
        chosen := 0;
      else
        chosen := 1;
      end;
      granted := true;
    else
      done := false;
      for s: slot_t do
        if !done & queue[s].valid
           & (queue[s].state = READY | queue[s].state = INSTALL) then
          done := true;
          install_write(s);
          installed    := queue[s].state = HOLDING;
          install_slot := s;
        end;
      end;
    end;

    -- edge: L2 to L3, L1 to L2
    stage3 := stage2;
    clear_lookup(stage2);
    if granted then
      grant(chosen);
      for p: port_t do
        if request[p].valid then request[p].lost := true; end;
      end;
    end;

    -- fill entries holding after their tag write
    for i := QUEUE-1 to 0 by -1 do
      if queue[i].valid & queue[i].state = HOLDING then
        if !(installed & i = install_slot) & queue[i].hold > 0 then
          queue[i].hold := queue[i].hold - 1;
        end;
        if queue[i].hold = 0 then retire(i); end;
      end;
    end;

    -- a change at this edge meets the lookups in L1 to L3 and the reads
    -- waiting for fills, but not the address phases that end at it
    if change != NO_CHANGE then
      take_effect(change);
    end;

    -- background lookups after a first word from the stream buffer
    for p: port_t do
      if ahead[p] & !request[p].valid then
        request[p].valid   := true;
        request[p].kind    := LOOKAHEAD;
        request[p].line    := lines[p];
        request[p].half    := 1;
        request[p].lost    := false;
        request[p].stale   := false;
        request[p].no_load := false;
      end;
    end;

    -- new address phases that missed the stream buffer
    for p: port_t do
      if reads[p] then
        port[p].state   := LOOKUP;
        port[p].line    := lines[p];
        port[p].half    := halves[p];
        port[p].stale   := false;
        port[p].no_load := false;
        request[p].valid   := true;
        request[p].kind    := DEMAND;
        request[p].line    := port[p].line;
        request[p].half    := port[p].half;
        request[p].lost    := false;
        request[p].stale   := false;
        request[p].no_load := false;
      end;
    end;

  end;
end;

-- ============================================================================
-- Start state and properties
-- ============================================================================

ruleset w: way_t do
startstate "empty cache"
begin
  for v: way_t do
    tag_valid[v] := false;
    undefine tag_line[v];
    for h: half_t do undefine data[v][h]; end;
  end;
  plru := w;
  for p: port_t do
    clear_request(p);
    clear_port(p);
    for e: entry_t do clear_entry(p, e); end;
  end;
  clear_lookup(stage2);
  clear_lookup(stage3);
  for s: slot_t do clear_fill(s); end;
  sweep := false;
end;
end;

invariant "two queued fills never share a victim way"
  (queue[0].valid & queue[1].valid) -> queue[0].way != queue[1].way;
