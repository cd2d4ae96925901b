-- ============================================================================
-- exchange.m   Descriptor, command, frame and completion messages
-- ============================================================================

const
  EXCHANGES      : 2;
  MAX_LENGTH     : 3;
  MAX_BURST      : 2;
  DESC_DEPTH     : 2;
  CMD_DEPTH      : 2;
  CPL_DEPTH      : 2;
  RQ_DEPTH       : 2;
  TX_DEPTH       : 2;
  LINK_RESETS    : 2;
  REOPENS        : 1;
  TAGS           : 8;

  -- rule choices, each 1 in the design and 0 in the rule it replaced
  STATUS_WAITS_BURST : 1;
  CUT_XFER_REPORTED  : 1;
  TAG_COMPARE        : 1;
  ROUTE_FROM_CONTEXT : 1;
  RSP_NEEDS_QUEUED   : 1;

  -- 1 lets the command processor discard every completion of an abandoned
  -- incarnation by the tag that the record carries. With 0 a completion of
  -- the old incarnation ends the new one.
  CPL_TAGGED         : 1;

type
  xid_t          : 0..EXCHANGES-1;
  bytes_t        : 0..MAX_LENGTH;
  burst_t        : 0..MAX_BURST;
  tag_t          : 0..TAGS-1;
  incarnation_t  : 0..REOPENS+1;
  opcode_t       : enum { OPEN, POST_STATUS, REQUEUE };
  frame_k        : enum { XFER_RDY, RESPONSE };
  cpl_k          : enum { CPL_XFER, CPL_RSP, CPL_REJECT };
  init_k         : enum { I_IDLE, I_WAIT, I_DONE };
  proc_k         : enum { C_IDLE, C_NEW, C_OPEN, C_DONE };

  -- The incarnation counts the accepted OPENs of an exchange. The design
  -- holds only its tag. The model carries the count on every message in
  -- place of the fields that tell two initiators apart (ox_id, port and
  -- rport), and the checks compare it.
  context_t : record
    open           : boolean;
    bytes_received : bytes_t;
    next_offset    : bytes_t;
    burst_left     : burst_t;
    residual       : bytes_t;
    status_posted  : boolean;
    failed         : boolean;
    rsp_queued     : boolean;
    tag            : tag_t;
    incarnation    : incarnation_t;
  end;

  desc_t : record
    xid         : xid_t;
    offset      : bytes_t;
    last        : boolean;
    incarnation : incarnation_t;
  end;

  cmd_t : record
    opcode : opcode_t;
    xid    : xid_t;
    length : bytes_t;
    frame  : frame_k;
  end;

  cpl_t : record
    xid         : xid_t;
    kind        : cpl_k;
    cut         : boolean;
    incarnation : incarnation_t;
  end;

  -- incarnation of the port and rport held in the entry
  entry_t : record
    xid         : xid_t;
    kind        : frame_k;
    tag         : tag_t;
    incarnation : incarnation_t;
  end;

  -- route is the incarnation of the port and rport template, taken from
  -- the entry, and incarnation that of ox_id and the context fields
  frame_t : record
    xid         : xid_t;
    kind        : frame_k;
    route       : incarnation_t;
    incarnation : incarnation_t;
    offset      : bytes_t;
    burst       : burst_t;
    bytes       : bytes_t;
    residual    : bytes_t;
    status      : boolean;
  end;

  initiator_t : record
    phase       : init_k;
    incarnation : incarnation_t;
    length      : bytes_t;
    sent        : bytes_t;
    burst_left  : burst_t;
  end;

  processor_t : record
    phase       : proc_k;
    incarnation : incarnation_t;
    length      : bytes_t;
    status      : boolean;
    cut_xfer    : 0..LINK_RESETS;
    cut_rsp     : 0..LINK_RESETS;
  end;

var
  context   : array [xid_t] of context_t;
  initiator : array [xid_t] of initiator_t;
  processor : array [xid_t] of processor_t;
  descs     : array [0..DESC_DEPTH-1] of desc_t;
  desc_count: 0..DESC_DEPTH;
  cmds      : array [0..CMD_DEPTH-1] of cmd_t;
  cmd_count : 0..CMD_DEPTH;
  cpls      : array [0..CPL_DEPTH-1] of cpl_t;
  cpl_count : 0..CPL_DEPTH;
  ready     : array [0..RQ_DEPTH-1] of entry_t;
  rq_count  : 0..RQ_DEPTH;
  tx        : array [0..TX_DEPTH-1] of frame_t;
  tx_count  : 0..TX_DEPTH;
  tx_started: boolean;
  resets    : 0..LINK_RESETS;
  reopens   : 0..REOPENS;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

function min(a : bytes_t; b : bytes_t) : bytes_t;
begin
  if a < b then return a; else return b; endif;
end;

procedure push_cpl(x : xid_t; k : cpl_k; cut : boolean; incarnation : incarnation_t);
begin
  assert cpl_count < CPL_DEPTH "completion queue overflow";
  cpls[cpl_count].xid := x;
  cpls[cpl_count].kind := k;
  cpls[cpl_count].cut := cut;
  cpls[cpl_count].incarnation := incarnation;
  cpl_count := cpl_count + 1;
end;

-- An entry takes the tag of the context after the operation that queues it
procedure push_ready(x : xid_t; k : frame_k);
begin
  assert rq_count < RQ_DEPTH "ready queue overflow";
  ready[rq_count].xid := x;
  ready[rq_count].kind := k;
  ready[rq_count].tag := context[x].tag;
  ready[rq_count].incarnation := context[x].incarnation;
  rq_count := rq_count + 1;
end;

procedure push_cmd(o : opcode_t; x : xid_t; length : bytes_t; f : frame_k);
begin
  cmds[cmd_count].opcode := o;
  cmds[cmd_count].xid := x;
  if o = OPEN then cmds[cmd_count].length := length; endif;
  if o = REQUEUE then cmds[cmd_count].frame := f; endif;
  cmd_count := cmd_count + 1;
end;

procedure pop_desc();
begin
  for k := 0 to DESC_DEPTH - 2 do descs[k] := descs[k + 1]; end;
  undefine descs[DESC_DEPTH - 1];
  desc_count := desc_count - 1;
end;

procedure pop_cmd();
begin
  for k := 0 to CMD_DEPTH - 2 do cmds[k] := cmds[k + 1]; end;
  undefine cmds[CMD_DEPTH - 1];
  cmd_count := cmd_count - 1;
end;

procedure pop_cpl();
begin
  for k := 0 to CPL_DEPTH - 2 do cpls[k] := cpls[k + 1]; end;
  undefine cpls[CPL_DEPTH - 1];
  cpl_count := cpl_count - 1;
end;

procedure pop_ready();
begin
  for k := 0 to RQ_DEPTH - 2 do ready[k] := ready[k + 1]; end;
  undefine ready[RQ_DEPTH - 1];
  rq_count := rq_count - 1;
end;

procedure pop_tx();
begin
  for k := 0 to TX_DEPTH - 2 do tx[k] := tx[k + 1]; end;
  undefine tx[TX_DEPTH - 1];
  tx_count := tx_count - 1;
  tx_started := false;
end;

-- ----------------------------------------------------------------------------
-- Context rules
-- ----------------------------------------------------------------------------

-- Rule 4: the end of a burst queues the response or the next burst
procedure burst_end(x : xid_t);
begin
  if context[x].status_posted then
    context[x].rsp_queued := true;
    push_ready(x, RESPONSE);
  elsif context[x].residual != 0 then
    context[x].burst_left := min(MAX_BURST, context[x].residual);
    push_ready(x, XFER_RDY);
  endif;
end;

-- Every descriptor carries one byte unit. A descriptor of a replaced
-- incarnation differs from the context in ox_id or port, and rule 1 drops it.
procedure merge(d : desc_t);
var x : xid_t;
begin
  x := d.xid;
  if !context[x].open | context[x].rsp_queued | d.incarnation != context[x].incarnation then
    -- dropped
  elsif d.offset = context[x].next_offset & context[x].burst_left >= 1 then
    context[x].bytes_received := context[x].bytes_received + 1;
    context[x].next_offset := context[x].next_offset + 1;
    context[x].burst_left := context[x].burst_left - 1;
    context[x].residual := context[x].residual - 1;
    if d.last & context[x].burst_left != 0 then
      context[x].failed := true;
    endif;
    if context[x].burst_left = 0 then
      burst_end(x);
    endif;
  else
    context[x].failed := true;
  endif;
end;

procedure command(c : cmd_t);
var x : xid_t;
begin
  x := c.xid;
  switch c.opcode
  case OPEN:
    context[x].tag := (context[x].tag + 1) % TAGS;
    context[x].incarnation := context[x].incarnation + 1;
    context[x].open := true;
    context[x].bytes_received := 0;
    context[x].next_offset := 0;
    context[x].residual := c.length;
    context[x].status_posted := false;
    context[x].failed := false;
    context[x].rsp_queued := false;
    if c.length != 0 then
      context[x].burst_left := min(MAX_BURST, c.length);
      push_ready(x, XFER_RDY);
    else
      context[x].burst_left := 0;
    endif;
  case POST_STATUS:
    if !context[x].open | context[x].status_posted then
      push_cpl(x, CPL_REJECT, false, context[x].incarnation);
    else
      context[x].status_posted := true;
      if context[x].burst_left = 0 | STATUS_WAITS_BURST = 0 then
        context[x].rsp_queued := true;
        push_ready(x, RESPONSE);
      endif;
    endif;
  case REQUEUE:
    if c.frame = XFER_RDY then
      if !context[x].open | context[x].rsp_queued | context[x].burst_left = 0 then
        push_cpl(x, CPL_REJECT, false, context[x].incarnation);
      else
        push_ready(x, XFER_RDY);
      endif;
    else
      if !context[x].rsp_queued then
        push_cpl(x, CPL_REJECT, false, context[x].incarnation);
      else
        push_ready(x, RESPONSE);
      endif;
    endif;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine context;
  undefine initiator;
  undefine processor;
  for x : xid_t do
    context[x].open := false;
    context[x].tag := 0;
    context[x].incarnation := 0;
    initiator[x].phase := I_IDLE;
    processor[x].phase := C_IDLE;
  end;
  undefine descs;
  undefine cmds;
  undefine cpls;
  undefine ready;
  undefine tx;
  desc_count := 0;
  cmd_count := 0;
  cpl_count := 0;
  rq_count := 0;
  tx_count := 0;
  tx_started := false;
  resets := 0;
  reopens := 0;
end;

-- ----------------------------------------------------------------------------
-- Initiator
-- ----------------------------------------------------------------------------

procedure command_received(x : xid_t; length : bytes_t; incarnation : incarnation_t);
begin
  initiator[x].phase := I_WAIT;
  initiator[x].incarnation := incarnation;
  initiator[x].length := length;
  initiator[x].sent := 0;
  initiator[x].burst_left := 0;
  processor[x].phase := C_NEW;
  processor[x].incarnation := incarnation;
  processor[x].length := length;
  processor[x].status := false;
  processor[x].cut_xfer := 0;
  processor[x].cut_rsp := 0;
end;

ruleset x : xid_t; length : bytes_t do
rule "initiator sends FCP_CMND"
  initiator[x].phase = I_IDLE
==>
begin
  command_received(x, length, 1);
end;

-- The command processor abandons the exchange and gives its ID to a new
-- initiator, whose OPEN replaces the context while frames of the old
-- incarnation may still be queued. Only exchange 0 is taken over, which
-- loses no case with one reopen because the two exchanges are alike.
rule "new initiator takes over the exchange"
  x = 0 & (processor[x].phase = C_OPEN | processor[x].phase = C_DONE) & reopens < REOPENS
==>
begin
  reopens := reopens + 1;
  command_received(x, length, processor[x].incarnation + 1);
end;
end;

ruleset x : xid_t do
rule "initiator sends data"
  initiator[x].phase = I_WAIT & initiator[x].burst_left > 0 & desc_count < DESC_DEPTH
==>
begin
  descs[desc_count].xid := x;
  descs[desc_count].offset := initiator[x].sent;
  descs[desc_count].last := initiator[x].burst_left = 1;
  descs[desc_count].incarnation := initiator[x].incarnation;
  desc_count := desc_count + 1;
  initiator[x].sent := initiator[x].sent + 1;
  initiator[x].burst_left := initiator[x].burst_left - 1;
end;
end;

-- ----------------------------------------------------------------------------
-- Command processor
-- ----------------------------------------------------------------------------

ruleset x : xid_t do
rule "processor opens"
  processor[x].phase = C_NEW & cmd_count < CMD_DEPTH
==>
begin
  push_cmd(OPEN, x, processor[x].length, XFER_RDY);
  processor[x].phase := C_OPEN;
end;

-- Status may be posted at any time after OPEN, ahead of the data too
rule "processor posts status"
  processor[x].phase = C_OPEN & !processor[x].status & cmd_count < CMD_DEPTH
==>
begin
  push_cmd(POST_STATUS, x, 0, XFER_RDY);
  processor[x].status := true;
end;
end;

rule "processor takes a completion"
  cpl_count > 0
==>
var c : cpl_t;
begin
  c := cpls[0];
  pop_cpl();
  assert c.kind != CPL_REJECT "command rejected";

  -- Without a tag only a processor that has not yet sent the new OPEN knows
  -- that a completion belongs to the abandoned incarnation
  if c.incarnation = processor[c.xid].incarnation
     | (CPL_TAGGED = 0 & processor[c.xid].phase != C_NEW) then
    assert processor[c.xid].phase = C_OPEN "completion for an exchange not open";
    if c.cut & c.kind = CPL_XFER then
      processor[c.xid].cut_xfer := processor[c.xid].cut_xfer + 1;
    elsif c.cut then
      processor[c.xid].cut_rsp := processor[c.xid].cut_rsp + 1;
    else
      assert c.kind = CPL_RSP "completion for a transfer-ready sent whole";
      assert processor[c.xid].status "response completed before status";
      processor[c.xid].phase := C_DONE;
    endif;
  endif;
end;

ruleset x : xid_t do
rule "processor requeues a cut transfer-ready"
  processor[x].phase = C_OPEN & processor[x].cut_xfer > 0 & cmd_count < CMD_DEPTH
==>
begin
  push_cmd(REQUEUE, x, 0, XFER_RDY);
  processor[x].cut_xfer := processor[x].cut_xfer - 1;
end;

rule "processor requeues a cut response"
  processor[x].phase = C_OPEN & processor[x].cut_rsp > 0 & cmd_count < CMD_DEPTH
==>
begin
  push_cmd(REQUEUE, x, 0, RESPONSE);
  processor[x].cut_rsp := processor[x].cut_rsp - 1;
end;
end;

-- ----------------------------------------------------------------------------
-- Engine: D0 takes a descriptor or a command in either order
-- ----------------------------------------------------------------------------

rule "D0 takes a descriptor"
  desc_count > 0 & rq_count < RQ_DEPTH
==>
begin
  merge(descs[0]);
  pop_desc();
end;

rule "D0 takes a command"
  cmd_count > 0 & rq_count < RQ_DEPTH & cpl_count < CPL_DEPTH
==>
begin
  command(cmds[0]);
  pop_cmd();
end;

function stale() : boolean;
begin
  return TAG_COMPARE = 1
       & (ready[0].tag != context[ready[0].xid].tag
          | (RSP_NEEDS_QUEUED = 1 & ready[0].kind = RESPONSE & !context[ready[0].xid].rsp_queued));
end;

-- Context read, then the frame, in one step
rule "frame builder"
  rq_count > 0 & tx_count < TX_DEPTH & !stale()
==>
var x : xid_t;
begin
  x := ready[0].xid;
  undefine tx[tx_count];
  tx[tx_count].xid := x;
  tx[tx_count].kind := ready[0].kind;
  if ROUTE_FROM_CONTEXT = 1 then
    tx[tx_count].route := context[x].incarnation;
  else
    tx[tx_count].route := ready[0].incarnation;
  endif;
  tx[tx_count].incarnation := context[x].incarnation;
  if ready[0].kind = XFER_RDY then
    tx[tx_count].offset := context[x].next_offset;
    tx[tx_count].burst := context[x].burst_left;
  else
    tx[tx_count].bytes := context[x].bytes_received;
    tx[tx_count].residual := context[x].residual;
    tx[tx_count].status := context[x].status_posted;
  endif;
  tx_count := tx_count + 1;
  pop_ready();
end;

-- No frame and no completion
rule "frame builder drops a stale entry"
  rq_count > 0 & stale()
==>
begin
  pop_ready();
end;

-- ----------------------------------------------------------------------------
-- Link side
-- ----------------------------------------------------------------------------

-- A frame is checked as its first beat leaves, so a cut frame is checked too
rule "link takes the first beat"
  tx_count > 0 & !tx_started
==>
begin
  if tx[0].kind = RESPONSE then
    assert tx[0].status "response without posted status";
  endif;
  assert tx[0].route = tx[0].incarnation "frame mixes two incarnations";
  tx_started := true;
end;

rule "link takes the last beat"
  tx_started & cpl_count < CPL_DEPTH
==>
var f : frame_t;
    x : xid_t;
begin
  f := tx[0];
  x := f.xid;
  pop_tx();

  -- initiator of a replaced incarnation has gone, and its frames go nowhere
  if f.incarnation != initiator[x].incarnation then
    if f.kind = RESPONSE then
      push_cpl(x, CPL_RSP, false, f.incarnation);
    endif;
  elsif f.kind = XFER_RDY then
    assert initiator[x].phase = I_WAIT & initiator[x].burst_left = 0 "unexpected FCP_XFER_RDY";
    assert f.offset = initiator[x].sent & f.burst != 0
           & f.burst = min(MAX_BURST, initiator[x].length - initiator[x].sent)
      "FCP_XFER_RDY for the wrong burst";
    initiator[x].burst_left := f.burst;
  else
    assert initiator[x].phase = I_WAIT "unexpected response";
    assert initiator[x].burst_left = 0 & f.bytes = initiator[x].sent
      "response overtakes the data";
    assert f.residual = initiator[x].length - initiator[x].sent "wrong residual";
    initiator[x].phase := I_DONE;
    push_cpl(x, CPL_RSP, false, f.incarnation);
  endif;
end;

-- A link reset cuts the frame whose first beat has been taken
rule "link reset"
  resets < LINK_RESETS & tx_started & cpl_count < CPL_DEPTH
==>
var f : frame_t;
begin
  f := tx[0];
  pop_tx();
  resets := resets + 1;
  if f.kind = RESPONSE then
    push_cpl(f.xid, CPL_RSP, true, f.incarnation);
  elsif CUT_XFER_REPORTED = 1 then
    push_cpl(f.xid, CPL_XFER, true, f.incarnation);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function responses(x : xid_t; incarnation : incarnation_t) : 0..RQ_DEPTH+TX_DEPTH;
var k : 0..RQ_DEPTH+TX_DEPTH;
begin
  k := 0;
  for i := 0 to RQ_DEPTH - 1 do
    if i < rq_count & ready[i].xid = x & ready[i].kind = RESPONSE
       & ready[i].incarnation = incarnation then
      k := k + 1;
    endif;
  end;
  for i := 0 to TX_DEPTH - 1 do
    if i < tx_count & tx[i].xid = x & tx[i].kind = RESPONSE
       & tx[i].incarnation = incarnation then
      k := k + 1;
    endif;
  end;
  return k;
end;

invariant "one response in flight at most"
  forall x : xid_t do
    (forall incarnation : incarnation_t do responses(x, incarnation) <= 1 end)
    & (initiator[x].phase = I_DONE -> responses(x, initiator[x].incarnation) = 0)
  end;

-- Only the latest incarnation of each exchange must end. A replaced one
-- need not, but its entries, frames and completions must still drain.
liveness "every exchange ends"
  (forall x : xid_t do
     initiator[x].phase = I_DONE & processor[x].phase = C_DONE
   end)
  & desc_count = 0 & cmd_count = 0 & cpl_count = 0 & rq_count = 0 & tx_count = 0;
