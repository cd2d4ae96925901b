-- ============================================================================
-- pipeline.m   Merge pipeline and in-flight table, cycle model
-- ============================================================================

const
  EXCHANGES          : 2;
  ENTRIES            : 2;
  VALUES             : 8;
  RQ_REGS            : 2;
  RQ_SRAM            : 4;
  TAGS               : 8;
  DRAIN_FREE         : 1;

  -- rule choices, each 1 in the design and 0 in the rule it replaced
  FREE_CLEAN_UNHELD  : 1;
  HOLD_ALL_OPS       : 1;
  HOLD_FROM_D1       : 1;
  COMMANDS_IN_PIPE   : 1;
  RESERVE_SRAM_ONLY  : 1;
  FRAME_WAITS_D0     : 1;
  FRAME_WAITS        : 1;
  RESERVE_AT_D0      : 1;

  -- 1 for the RTL's admission: D0 takes an operation straight into D1, and
  -- only with a free entry left for it, and D1 reads always win the port
  D1_NEVER_STALLS    : 0;

type
  xid_t     : 0..EXCHANGES-1;
  entry_t   : 0..ENTRIES-1;
  slot_t    : 0..ENTRIES;
  value_t   : 0..VALUES-1;
  tag_t     : 0..TAGS-1;
  count_t   : 0..7;
  stage_t   : 0..5;
  source_t  : enum { FROM_BANK, FROM_TABLE, FROM_STAGE };
  port_t    : enum { PORT_IDLE, PORT_MERGE, PORT_FRAME, PORT_DRAIN };
  builder_t : enum { FB_IDLE, FB_READ, FB_DATA };

  op_t : record
    valid   : boolean;
    xid     : xid_t;
    queues  : boolean;    -- D5 only
    expect  : value_t;
    source  : source_t;
    hit     : boolean;
    entry   : entry_t;
    loop    : boolean;
    value   : value_t;
  end;

  line_t : record
    valid   : boolean;
    xid     : xid_t;
    value   : value_t;
    dirty   : boolean;
  end;

  queued_t : record
    xid     : xid_t;
    tag     : tag_t;
    pending : count_t;
  end;

  frame_t : record
    state   : builder_t;
    xid     : xid_t;
    pending : count_t;
    hit     : boolean;
    entry   : entry_t;
  end;

  state_t : record
    stage      : array [stage_t] of op_t;
    table      : array [entry_t] of line_t;
    bank       : array [xid_t] of value_t;
    golden     : array [xid_t] of value_t;
    committed  : array [xid_t] of value_t;
    regs       : array [0..RQ_REGS-1] of queued_t;
    regs_count : 0..RQ_REGS;
    sram       : array [0..RQ_SRAM-1] of queued_t;
    sram_count : 0..RQ_SRAM;
    push_tag   : tag_t;
    pop_tag    : tag_t;
    frame      : frame_t;
  end;

var
  s : state_t;

-- ----------------------------------------------------------------------------
-- Table and queue helpers
-- ----------------------------------------------------------------------------

function find(var t : array [entry_t] of line_t; x : xid_t) : slot_t;
begin
  for e : entry_t do
    if t[e].valid & t[e].xid = x then
      return e;
    endif;
  end;
  return ENTRIES;
end;

function free_slot(var t : array [entry_t] of line_t) : slot_t;
begin
  for e : entry_t do
    if !t[e].valid then
      return e;
    endif;
  end;
  return ENTRIES;
end;

function free_count(var t : array [entry_t] of line_t) : slot_t;
var k : slot_t;
begin
  k := 0;
  for e : entry_t do
    if !t[e].valid then
      k := k + 1;
    endif;
  end;
  return k;
end;

function any_dirty(var t : array [entry_t] of line_t) : boolean;
begin
  return exists e : entry_t do t[e].valid & t[e].dirty end;
end;

function busy(var st : state_t; x : xid_t; first : stage_t; last : stage_t) : count_t;
var k : count_t;
begin
  k := 0;
  for i := first to last do
    if st.stage[i].valid & st.stage[i].xid = x then
      k := k + 1;
    endif;
  end;
  return k;
end;

function in_flight(var st : state_t; first : stage_t; last : stage_t) : count_t;
var k : count_t;
begin
  k := 0;
  for i := first to last do
    if st.stage[i].valid then
      k := k + 1;
    endif;
  end;
  return k;
end;

function misses(st : state_t) : count_t;
var k : count_t;
begin
  k := 0;
  for i := 2 to 4 do
    if st.stage[i].valid & st.stage[i].source = FROM_BANK then
      k := k + 1;
    endif;
  end;
  return k;
end;

-- Places that D1 may still reserve in the ready queue
function places(st : state_t) : count_t;
begin
  if RESERVE_SRAM_ONLY = 1 then
    return RQ_SRAM - st.sram_count;
  else
    return RQ_REGS + RQ_SRAM - st.regs_count - st.sram_count;
  endif;
end;

-- An op holds an entry from its D1 hit until its D4 write
function holds(var st : state_t; i : stage_t; e : entry_t) : boolean;
begin
  if !st.stage[i].valid | (HOLD_FROM_D1 = 0 & i = 2) then
    return false;
  endif;
  if HOLD_ALL_OPS = 1 then
    return st.table[e].valid & st.table[e].xid = st.stage[i].xid;
  endif;
  return st.stage[i].hit & st.stage[i].entry = e;
end;

function held(var st : state_t; e : entry_t) : boolean;
begin
  return (exists i : 2..4 do holds(st, i, e) end)
       | (st.frame.state = FB_DATA & st.frame.hit & st.frame.entry = e);
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_line(var l : line_t);
begin
  undefine l;
  l.valid := false;
end;

-- Values are kept relative to each exchange's committed context, and tags
-- relative to the next pop, so that equal histories give one state.
procedure normalize(var st : state_t);
var base : value_t;
begin
  for x : xid_t do
    base := st.committed[x];
    st.committed[x] := 0;
    st.golden[x] := (st.golden[x] + VALUES - base) % VALUES;
    st.bank[x] := (st.bank[x] + VALUES - base) % VALUES;
    for e : entry_t do
      if st.table[e].valid & st.table[e].xid = x then
        st.table[e].value := (st.table[e].value + VALUES - base) % VALUES;
      endif;
    end;
    for i : stage_t do
      if st.stage[i].valid & st.stage[i].xid = x then
        if !isundefined(st.stage[i].expect) then
          st.stage[i].expect := (st.stage[i].expect + VALUES - base) % VALUES;
        endif;
        if !isundefined(st.stage[i].value) then
          st.stage[i].value := (st.stage[i].value + VALUES - base) % VALUES;
        endif;
      endif;
    end;
  end;

  for k := 0 to RQ_REGS - 1 do
    if k < st.regs_count then
      st.regs[k].tag := (st.regs[k].tag + TAGS - st.pop_tag) % TAGS;
    endif;
  end;
  for k := 0 to RQ_SRAM - 1 do
    if k < st.sram_count then
      st.sram[k].tag := (st.sram[k].tag + TAGS - st.pop_tag) % TAGS;
    endif;
  end;
  st.push_tag := (st.push_tag + TAGS - st.pop_tag) % TAGS;
  st.pop_tag := 0;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine s;
  for i : stage_t do
    clear_op(s.stage[i]);
  end;
  for e : entry_t do
    clear_line(s.table[e]);
  end;
  for x : xid_t do
    s.bank[x] := 0;
    s.golden[x] := 0;
    s.committed[x] := 0;
  end;
  s.regs_count := 0;
  s.sram_count := 0;
  s.push_tag := 0;
  s.pop_tag := 0;
  s.frame.state := FB_IDLE;
end;

-- ----------------------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------------------

-- arrive 0 is no operation, else exchange arrive-1
ruleset arrive : 0..EXCHANGES; command : boolean; owed : boolean; take : boolean; pick : entry_t do
rule "cycle"
  (COMMANDS_IN_PIPE = 1 -> !command)
  & (arrive = 0 -> !command)
  & (any_dirty(s.table) -> (s.table[pick].valid & s.table[pick].dirty))
  & (!any_dirty(s.table) -> pick = 0)
  & ((s.frame.state != FB_IDLE | s.regs_count = 0) -> take)
  & (!s.stage[4].valid -> !owed)
==>
var
  n         : state_t;
  op        : op_t;
  x         : xid_t;
  e         : slot_t;
  w         : slot_t;
  value     : value_t;
  stage_hit : boolean;
  merge_go  : boolean;
  merge_rd  : boolean;
  frame_rd  : boolean;
  frame_ok  : boolean;
  frame_e   : slot_t;
  port      : port_t;
  pushed    : boolean;
  written   : slot_t;
  take_ok   : boolean;
begin
  n := s;

  -- D1 lookup, admission and reservation
  merge_go := false;
  merge_rd := false;
  stage_hit := false;
  e := ENTRIES;
  if s.stage[1].valid then
    x := s.stage[1].xid;
    stage_hit := busy(s, x, 2, 4) > 0;
    e := find(s.table, x);
    if RESERVE_AT_D0 = 1 | places(s) > in_flight(s, 2, 5) then
      if stage_hit | e != ENTRIES then
        merge_go := true;
      elsif free_count(s.table) > misses(s) then
        merge_rd := true;
      endif;
    endif;
  endif;

  -- Frame builder read request
  frame_ok := false;
  frame_rd := false;
  frame_e := ENTRIES;
  if s.frame.state = FB_READ then
    if FRAME_WAITS = 0 then
      frame_ok := true;
    elsif FRAME_WAITS_D0 = 1 then
      frame_ok := busy(s, s.frame.xid, 0, 4) = 0;
    else
      frame_ok := busy(s, s.frame.xid, 1, 4) = 0;
    endif;
    frame_e := find(s.table, s.frame.xid);
    frame_rd := frame_ok & frame_e = ENTRIES;
  endif;

  -- Bank port: reads first until the table runs short of free entries
  if D1_NEVER_STALLS = 1 & merge_rd then
    port := PORT_MERGE;
  elsif any_dirty(s.table) & free_count(s.table) <= DRAIN_FREE then
    port := PORT_DRAIN;
  elsif merge_rd then
    port := PORT_MERGE;
  elsif frame_rd then
    port := PORT_FRAME;
  elsif any_dirty(s.table) then
    port := PORT_DRAIN;
  else
    port := PORT_IDLE;
  endif;
  if port = PORT_MERGE then
    merge_go := true;
  endif;
  if D1_NEVER_STALLS = 1 & s.stage[1].valid then
    assert merge_go "D1 stalls";
  endif;

  -- Entries that D4 passes lower the pending count of queued frames
  if s.stage[4].valid then
    x := s.stage[4].xid;
    for k := 0 to RQ_REGS - 1 do
      if k < s.regs_count & n.regs[k].xid = x & n.regs[k].pending > 0 then
        n.regs[k].pending := n.regs[k].pending - 1;
      endif;
    end;
    for k := 0 to RQ_SRAM - 1 do
      if k < s.sram_count & n.sram[k].xid = x & n.sram[k].pending > 0 then
        n.sram[k].pending := n.sram[k].pending - 1;
      endif;
    end;
    if s.frame.state != FB_IDLE & s.frame.xid = x & s.frame.pending > 0 then
      n.frame.pending := s.frame.pending - 1;
    endif;
  endif;

  -- Frame builder
  if s.frame.state = FB_IDLE then
    if take & s.regs_count > 0 then
      assert s.regs[0].tag = s.pop_tag "ready queue out of D5 order";
      n.frame.state := FB_READ;
      n.frame.xid := s.regs[0].xid;
      n.frame.pending := n.regs[0].pending;
      undefine n.frame.hit;
      undefine n.frame.entry;
      for k := 0 to RQ_REGS - 2 do
        n.regs[k] := n.regs[k + 1];
      end;
      undefine n.regs[RQ_REGS - 1];
      n.regs_count := s.regs_count - 1;
      n.pop_tag := (s.pop_tag + 1) % TAGS;
    endif;
  elsif s.frame.state = FB_READ then
    if frame_ok & (frame_e != ENTRIES | port = PORT_FRAME) then
      if frame_e != ENTRIES then
        value := s.table[frame_e].value;
        n.frame.hit := true;
        n.frame.entry := frame_e;
      else
        value := s.bank[s.frame.xid];
        n.frame.hit := false;
      endif;
      assert s.frame.pending = 0 "frame misses an operation queued before it";
      assert value = s.committed[s.frame.xid] "frame reads a stale context";
      n.frame.state := FB_DATA;
    endif;
  else
    if s.frame.hit then
      assert s.table[s.frame.entry].valid & s.table[s.frame.entry].xid = s.frame.xid
        "frame entry taken by another exchange";
    endif;
    undefine n.frame;
    n.frame.state := FB_IDLE;
  endif;

  -- D5 push into the ready queue SRAM
  pushed := false;
  if s.stage[5].valid & s.stage[5].queues then
    assert n.sram_count < RQ_SRAM "ready queue overflow";
    x := s.stage[5].xid;
    n.sram[n.sram_count].xid := x;
    n.sram[n.sram_count].tag := s.push_tag;
    n.sram[n.sram_count].pending := busy(s, x, 0, 3);
    n.sram_count := n.sram_count + 1;
    n.push_tag := (s.push_tag + 1) % TAGS;
    pushed := true;
  endif;

  -- Register stage refills when D5 leaves the SRAM port free
  if !pushed & n.sram_count > 0 & n.regs_count < RQ_REGS then
    n.regs[n.regs_count] := n.sram[0];
    n.regs_count := n.regs_count + 1;
    for k := 0 to RQ_SRAM - 2 do
      n.sram[k] := n.sram[k + 1];
    end;
    undefine n.sram[RQ_SRAM - 1];
    n.sram_count := n.sram_count - 1;
  endif;

  -- D4 write into the table
  written := ENTRIES;
  if s.stage[4].valid then
    op := s.stage[4];
    if op.hit then
      w := op.entry;
      assert s.table[w].valid & s.table[w].xid = op.xid "D4 writes an entry of another exchange";
    else
      w := find(s.table, op.xid);
      if w = ENTRIES then
        w := free_slot(s.table);
        assert w != ENTRIES "D4 finds no free entry";
      endif;
    endif;
    assert s.committed[op.xid] = op.expect "operation applied out of D0 order";
    n.committed[op.xid] := op.value;
    n.table[w].valid := true;
    n.table[w].xid := op.xid;
    n.table[w].value := op.value;
    n.table[w].dirty := true;
    written := w;
  endif;

  -- Drain one dirty entry
  if port = PORT_DRAIN then
    n.bank[s.table[pick].xid] := s.table[pick].value;
    if written != pick then
      n.table[pick].dirty := false;
    endif;
  endif;

  -- D3 merge, with the one-cycle loop from its own result
  if s.stage[3].valid then
    op := s.stage[3];
    if op.loop then
      assert s.stage[4].valid & s.stage[4].xid = op.xid "loop without its source";
      value := s.stage[4].value;
    else
      value := op.value;
    endif;
    assert value = op.expect "merge reads a wrong context";
    op.value := (value + 1) % VALUES;
    undefine op.loop;
    n.stage[4] := op;
  else
    clear_op(n.stage[4]);
  endif;

  -- D2 select: D3 loop, D4 result, table or bank data
  if s.stage[2].valid then
    op := s.stage[2];
    op.loop := false;
    if s.stage[3].valid & s.stage[3].xid = op.xid then
      op.loop := true;
      undefine op.value;
    elsif s.stage[4].valid & s.stage[4].xid = op.xid then
      op.value := s.stage[4].value;
    elsif op.source = FROM_BANK then
      -- bank data latched at D1
    elsif op.hit then
      assert s.table[op.entry].valid & s.table[op.entry].xid = op.xid "D2 reads an entry of another exchange";
      op.value := s.table[op.entry].value;
    else
      e := find(s.table, op.xid);
      assert e != ENTRIES "forwarded context lost";
      op.value := s.table[e].value;
    endif;
    n.stage[3] := op;
  else
    clear_op(n.stage[3]);
  endif;

  -- D5 takes D4, always
  if s.stage[4].valid then
    n.stage[5].valid := true;
    n.stage[5].xid := s.stage[4].xid;
    n.stage[5].queues := owed;
  else
    clear_op(n.stage[5]);
  endif;

  -- D1 to D2
  if merge_go then
    op := s.stage[1];
    x := op.xid;
    e := find(s.table, x);
    op.hit := e != ENTRIES;
    if op.hit then
      op.entry := e;
    endif;
    if stage_hit then
      op.source := FROM_STAGE;
    elsif op.hit then
      op.source := FROM_TABLE;
    else
      op.source := FROM_BANK;
      op.value := s.bank[x];
    endif;
    n.stage[2] := op;
    clear_op(n.stage[1]);
  else
    clear_op(n.stage[2]);
  endif;

  -- D0 to D1
  if s.stage[0].valid & (!s.stage[1].valid | merge_go) then
    n.stage[1] := s.stage[0];
    clear_op(n.stage[0]);
  endif;

  -- D0 takes a descriptor or a command. With the RTL's admission a free
  -- entry must be left over for it after every miss in D1 to D4.
  if D1_NEVER_STALLS = 1 & merge_rd & port = PORT_MERGE then
    take_ok := free_count(s.table) > misses(s) + 1;
  elsif D1_NEVER_STALLS = 1 then
    take_ok := free_count(s.table) > misses(s);
  else
    take_ok := !n.stage[0].valid;
  endif;
  if arrive != 0 & take_ok
     & (RESERVE_AT_D0 = 0 | places(s) > in_flight(s, 0, 5)) then
    x := arrive - 1;
    if command & COMMANDS_IN_PIPE = 0 then
      -- command written straight into the context
      e := find(n.table, x);
      if e != ENTRIES then
        n.table[e].value := (n.table[e].value + 1) % VALUES;
        n.table[e].dirty := true;
      else
        n.bank[x] := (n.bank[x] + 1) % VALUES;
      endif;
      n.committed[x] := (n.committed[x] + 1) % VALUES;
      n.golden[x] := (n.golden[x] + 1) % VALUES;
    elsif D1_NEVER_STALLS = 1 then
      n.stage[1].valid := true;
      n.stage[1].xid := x;
      n.stage[1].expect := s.golden[x];
      n.golden[x] := (s.golden[x] + 1) % VALUES;
    else
      n.stage[0].valid := true;
      n.stage[0].xid := x;
      n.stage[0].expect := s.golden[x];
      n.golden[x] := (s.golden[x] + 1) % VALUES;
    endif;
  endif;

  -- Free entries
  for f : entry_t do
    if n.table[f].valid & !n.table[f].dirty & !held(n, f) then
      if FREE_CLEAN_UNHELD = 1 | (port = PORT_DRAIN & f = pick) then
        clear_line(n.table[f]);
      endif;
    endif;
  end;

  normalize(n);
  s := n;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one entry per exchange"
  forall a : entry_t do forall b : entry_t do
    (a < b & s.table[a].valid & s.table[b].valid) -> s.table[a].xid != s.table[b].xid
  end end;

invariant "context is the latest"
  forall x : xid_t do
    (find(s.table, x) != ENTRIES -> s.table[find(s.table, x)].value = s.committed[x])
    & (find(s.table, x) = ENTRIES -> s.bank[x] = s.committed[x])
  end;

invariant "no clean unheld entry"
  forall e : entry_t do
    s.table[e].valid -> (s.table[e].dirty | held(s, e))
  end;

liveness "pipeline and table empty"
  (forall i : stage_t do !s.stage[i].valid end)
  & s.regs_count = 0 & s.sram_count = 0 & s.frame.state = FB_IDLE
  & (forall e : entry_t do !s.table[e].valid end);
