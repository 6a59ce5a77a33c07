-- =============================================================================
-- replace.m : slot replacement and replay messages, one bank
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------

const
  PORTS         : 2;
  SLOTS         : 2;
  DEPTH         : 2;
  CMDS          : 3;
  COUNT_MAX     : 2;
  NSIDS         : 2;
  CMD_NSID      : 0;

  -- Each switch is 1 in the contract. A run with one of them at 0 must fail.
  BUSY_RULE     : 1;
  REPLAY_FIRST  : 1;
  PENDING_FIRST : 1;
  QUIESCE_QUEUE : 1;
  FRAME_END     : 1;
  DRAIN_STREAM  : 1;

type
  Port      : 0..PORTS-1;
  Slot      : scalarset(SLOTS);
  Cmd       : 0..CMDS-1;
  Nsid      : 0..NSIDS-1;
  Count     : 0..COUNT_MAX;
  Half      : 0..1;
  QueueLen  : 0..DEPTH;
  QueueIdx  : 0..DEPTH-1;
  Overtake  : 0..3;

  CmdState  : enum { C_IDLE, C_PORT, C_BANK, C_WAIT, C_STREAM, C_HELD };
  RegKind   : enum { R_NONE, R_BANK0 };
  Channel   : enum { CH_FREE, CH_BANK0, CH_BANK1 };
  Key       : enum { K_CURRENT, K_NEW, K_STALE };
  RspKind   : enum { K_FIRST, K_LAST, K_ERROR };
  Status    : enum { S_INVALID, S_NSID, S_COUNT, S_BUSY };
  UpdOp     : enum { U_BEGIN, U_WRITE, U_COMMIT, U_INVALIDATE };
  InjState  : enum { I_IDLE, I_HEADER, I_READY };
  RepState  : enum { P_IDLE, P_DRAIN, P_WRITE, P_END };
  BistState : enum { B_OFF, B_QUIESCE, B_ON };

  Command : record
    state    : CmdState;
    slot     : Slot;
    first    : boolean;
    released : boolean;
  end;

  PortReg : record
    kind : RegKind;
    cmd  : Cmd;
  end;

  GrantMsg : record
    valid  : boolean;
    cmd    : Cmd;
  end;

  ReleaseMsg : record
    valid : boolean;
    slot  : Slot;
  end;

  UpdateMsg : record
    valid : boolean;
    op    : UpdOp;
    slot  : Slot;
    half  : Half;
    nsid  : Nsid;
  end;

  SlotEntry : record
    valid   : boolean;
    nsid    : Nsid;
    count   : Count;
    pending : boolean;
    writing : boolean;
  end;

  Stream : record
    active : boolean;
    cmd    : Cmd;
    slot   : Slot;
    stale  : boolean;
    half   : Half;
  end;

var
  -- requesters and crossbar
  command    : array [Cmd] of Command;
  portreg    : array [Port] of PortReg;
  channel    : array [Port] of Channel;
  bank1      : boolean;
  overtakes  : Overtake;
  older      : array [Cmd] of array [Cmd] of boolean;

  -- messages
  grant      : GrantMsg;
  rel        : ReleaseMsg;
  upd        : UpdateMsg;

  -- bank 0
  table      : array [Slot] of SlotEntry;
  sram       : array [Slot] of array [Half] of Key;
  queue      : array [QueueIdx] of Cmd;
  qlen       : QueueLen;
  stream     : Stream;

  -- top sequencer
  inj        : InjState;
  inj_slot   : Slot;
  inj_nsid   : Nsid;
  rep        : RepState;
  rep_op     : UpdOp;
  rep_slot   : Slot;
  rep_nsid   : Nsid;
  rep_half   : Half;
  bist       : BistState;

-- =============================================================================
-- Functions
-- =============================================================================

-- Commands 0 and 1 belong to requester 0, command 2 to requester 1. Only
-- requester 0 has traffic on bank 1, as in the starvation case.
function port_of(c : Cmd) : Port;
begin
  if c = CMDS - 1 then return 1; else return 0; end;
end;

function window() : boolean;
begin
  return exists p : Port do channel[p] = CH_BANK0 end;
end;

function replay_ready() : boolean;
begin
  return qlen > 0 & !table[command[queue[0]].slot].pending;
end;

function replay_port() : Port;
begin
  return port_of(queue[0]);
end;

function replay_blocks_port(p : Port) : boolean;
begin
  return REPLAY_FIRST = 1 & replay_ready() & replay_port() = p;
end;

function replay_blocks_bank() : boolean;
begin
  return REPLAY_FIRST = 1 & replay_ready();
end;

function stream_of(s : Slot) : boolean;
begin
  return stream.active & stream.slot = s;
end;

function slot_drained(s : Slot) : boolean;
begin
  if DRAIN_STREAM = 1 then
    return table[s].pending & table[s].count = 0 & !stream_of(s);
  else
    return table[s].pending & table[s].count = 0;
  end;
end;

function queue_full() : boolean;
begin
  return qlen = DEPTH;
end;

function holders(s : Slot) : Count;
var n : 0..CMDS+PORTS;
begin
  n := 0;
  for c : Cmd do
    if (command[c].state = C_STREAM | command[c].state = C_HELD) & !command[c].released then
      if command[c].slot = s then n := n + 1; end;
    end;
  end;
  if rel.valid then
    if rel.slot = s then n := n + 1; end;
  end;
  if n > COUNT_MAX then return COUNT_MAX; end;
  return n;
end;

function block_empty() : boolean;
begin
  return (forall p : Port do portreg[p].kind = R_NONE & channel[p] = CH_FREE end)
       & !window() & !bank1 & !grant.valid & !stream.active
       & inj = I_IDLE & rep = P_IDLE & !upd.valid
       & (QUIESCE_QUEUE = 0 | qlen = 0);
end;

procedure count_overtake(p : Port; on_bank0 : boolean);
begin
  if replay_ready() & overtakes < 3 then
    if on_bank0 | replay_port() = p then
      overtakes := overtakes + 1;
    end;
  end;
end;

procedure idle_command(c : Cmd);
begin
  command[c].state := C_IDLE;
  undefine command[c].slot;
  command[c].first := false;
  command[c].released := false;
end;

procedure clear_grant();
begin
  grant.valid := false;
  undefine grant.cmd;
end;

procedure clear_upd();
begin
  upd.valid := false;
  undefine upd.op;
  undefine upd.slot;
  undefine upd.half;
  undefine upd.nsid;
end;

procedure send_upd(op : UpdOp; s : Slot);
begin
  clear_upd();
  upd.valid := true;
  upd.op := op;
  upd.slot := s;
end;

-- The response has no ready, so the requester takes every beat as it comes.
procedure deliver(kind : RspKind; c : Cmd; key : Key; stale : boolean);
begin
  switch kind
  case K_ERROR:
    if command[c].state != C_BANK & command[c].state != C_WAIT then
      error "error beat for a command that expects none";
    end;
    idle_command(c);
  case K_FIRST:
    if command[c].state != C_STREAM | command[c].first then error "unexpected first beat"; end;
    assert key = K_CURRENT & !stale "stream returned a key other than its generation's";
    command[c].first := true;
  case K_LAST:
    if command[c].state != C_STREAM | !command[c].first then error "unexpected last beat"; end;
    assert key = K_CURRENT & !stale "keys of one stream from two generations";
    if command[c].released then
      idle_command(c);
    else
      command[c].state := C_HELD;
      command[c].first := false;
    end;
  end;
end;

procedure send_error(c : Cmd; st : Status);
begin
  assert !(table[command[c].slot].pending & (st = S_INVALID | st = S_NSID))
    "lookup to a slot under replacement refused";
  deliver(K_ERROR, c, K_STALE, false);
end;

procedure enqueue(c : Cmd);
begin
  if queue_full() then
    if BUSY_RULE = 1 then
      send_error(c, S_BUSY);
    else
      error "lookup reached a full queue";
    end;
  else
    queue[qlen] := c;
    qlen := qlen + 1;
    command[c].state := C_WAIT;
    for x : Cmd do
      older[x][c] := command[x].state = C_WAIT & x != c;
    end;
  end;
end;

procedure pop_queue();
begin
  for x : Cmd do
    assert !(command[x].state = C_WAIT & older[x][queue[0]]) "replay out of arrival order";
    older[x][queue[0]] := false;
    older[queue[0]][x] := false;
  end;
  for i : QueueIdx do
    if i + 1 < qlen then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[qlen - 1];
  qlen := qlen - 1;
  overtakes := 0;
end;

-- Rule 2 of the lookup checks, for a new lookup and for a replay
procedure check_and_serve(c : Cmd);
var s : Slot;
begin
  s := command[c].slot;
  if !table[s].valid then
    send_error(c, S_INVALID);
  elsif table[s].nsid != CMD_NSID then
    send_error(c, S_NSID);
  elsif table[s].count = COUNT_MAX then
    send_error(c, S_COUNT);
  else
    table[s].count := table[s].count + 1;
    command[c].state := C_STREAM;
    stream.active := true;
    stream.cmd    := c;
    stream.slot   := s;
    stream.stale  := false;
    stream.half   := 0;
  end;
end;

procedure bank_lookup(c : Cmd);
var s : Slot;
begin
  if bist = B_ON then error "lookup in the bank during MBIST"; end;
  if stream.active then error "lookup while the bank streams"; end;
  s := command[c].slot;
  if PENDING_FIRST = 1 then
    if table[s].pending then
      enqueue(c);
    else
      check_and_serve(c);
    end;
  else
    -- valid and namespace tested before replace pending
    if !table[s].valid then
      send_error(c, S_INVALID);
    elsif table[s].nsid != CMD_NSID then
      send_error(c, S_NSID);
    elsif table[s].pending then
      enqueue(c);
    else
      check_and_serve(c);
    end;
  end;
end;

-- =============================================================================
-- Requesters
-- =============================================================================

ruleset c : Cmd; s : Slot do
  rule "request to bank 0"
    bist = B_OFF & command[c].state = C_IDLE & portreg[port_of(c)].kind = R_NONE
  ==>
  begin
    command[c].state := C_PORT;
    command[c].slot  := s;
    portreg[port_of(c)].kind := R_BANK0;
    portreg[port_of(c)].cmd  := c;
  end;
end;

-- A release may come as soon as the first beat is in, before the stream ends.
ruleset c : Cmd do
  rule "release"
    !rel.valid
    & (command[c].state = C_HELD
       | (command[c].state = C_STREAM & command[c].first & !command[c].released))
  ==>
  begin
    rel.valid := true;
    rel.slot  := command[c].slot;
    if command[c].state = C_HELD then
      idle_command(c);
    else
      command[c].released := true;
    end;
  end;
end;

-- =============================================================================
-- Crossbar
-- =============================================================================

ruleset p : Port do
  rule "grant lookup on bank 0"
    portreg[p].kind = R_BANK0 & !window() & channel[p] = CH_FREE & !grant.valid
    & !replay_blocks_bank() & !replay_blocks_port(p)
    & (BUSY_RULE = 1 | !queue_full())
  ==>
  begin
    count_overtake(p, true);
    channel[p] := CH_BANK0;
    command[portreg[p].cmd].state := C_BANK;
    bank_lookup(portreg[p].cmd);
    portreg[p].kind := R_NONE;
    undefine portreg[p].cmd;
  end;

  rule "grant lookup on bank 1"
    p = 0 & bist = B_OFF & !bank1 & channel[p] = CH_FREE & !replay_blocks_port(p)
  ==>
  begin
    count_overtake(p, false);
    bank1 := true;
    channel[p] := CH_BANK1;
  end;

  rule "bank 1 stream ends"
    channel[p] = CH_BANK1
  ==>
  begin
    bank1 := false;
    channel[p] := CH_FREE;
  end;
end;

-- Without the BUSY rule a replay shares the lookup handshake and its queue gate.
rule "grant replay"
  replay_ready() & !window() & channel[replay_port()] = CH_FREE & !grant.valid
  & (BUSY_RULE = 1 | !queue_full())
==>
begin
  channel[replay_port()] := CH_BANK0;
  grant.valid := true;
  grant.cmd   := queue[0];
  overtakes  := 0;
end;

-- The window is a fixed 30 cycles, long enough for the bank to finish.
ruleset p : Port do
  rule "bank 0 window ends"
    channel[p] = CH_BANK0 & !grant.valid & !stream.active
  ==>
  begin
    channel[p] := CH_FREE;
  end;
end;

-- =============================================================================
-- Bank 0
-- =============================================================================

rule "bank takes replay grant"
  grant.valid
==>
var c : Cmd;
begin
  if bist = B_ON then error "replay in the bank during MBIST"; end;
  if stream.active then error "replay while the bank streams"; end;
  if qlen = 0 then error "replay grant with an empty queue"; end;
  c := grant.cmd;
  if queue[0] != c then error "replay grant for another entry"; end;
  if !table[command[c].slot].pending then
    pop_queue();
    check_and_serve(c);
  end;
  clear_grant();
end;

rule "bank streams first half"
  stream.active & stream.half = 0
==>
begin
  if bist = B_ON then error "stream during MBIST"; end;
  deliver(K_FIRST, stream.cmd, sram[stream.slot][0], stream.stale);
  stream.half := 1;
end;

rule "bank streams last half"
  stream.active & stream.half = 1
==>
begin
  if bist = B_ON then error "stream during MBIST"; end;
  deliver(K_LAST, stream.cmd, sram[stream.slot][1], stream.stale);
  stream.active := false;
  undefine stream.cmd;
  undefine stream.slot;
  undefine stream.stale;
  undefine stream.half;
end;

rule "bank takes release"
  rel.valid
==>
begin
  if table[rel.slot].count = 0 then
    error "release of a zero count by a counted command";
  end;
  table[rel.slot].count := table[rel.slot].count - 1;
  rel.valid := false;
  undefine rel.slot;
end;

rule "bank takes BEGIN or WRITE"
  upd.valid & (upd.op = U_BEGIN | upd.op = U_WRITE)
==>
begin
  if bist = B_ON then error "slot update during MBIST"; end;
  if upd.op = U_BEGIN then
    if exists s : Slot do table[s].pending end then
      error "BEGIN with a replacement already pending";
    end;
    table[upd.slot].pending := true;
  else
    if !slot_drained(upd.slot) then error "WRITE before DRAINED"; end;
    table[upd.slot].writing := true;
    sram[upd.slot][upd.half] := K_NEW;
  end;
  clear_upd();
end;

-- COMMIT and INVALIDATE wait in the holding register until the slot is drained
rule "bank takes COMMIT or INVALIDATE"
  upd.valid & (upd.op = U_COMMIT | upd.op = U_INVALIDATE) & slot_drained(upd.slot)
==>
begin
  if bist = B_ON then error "slot update during MBIST"; end;
  table[upd.slot].valid := upd.op = U_COMMIT;
  if upd.op = U_COMMIT then
    table[upd.slot].nsid := upd.nsid;
  else
    undefine table[upd.slot].nsid;
  end;
  for h : Half do
    if upd.op = U_COMMIT & sram[upd.slot][h] = K_NEW then
      sram[upd.slot][h] := K_CURRENT;
    else
      sram[upd.slot][h] := K_STALE;
    end;
  end;
  if stream_of(upd.slot) then stream.stale := true; end;
  table[upd.slot].pending := false;
  table[upd.slot].writing := false;
  clear_upd();
end;

-- =============================================================================
-- Top: injection and replacement sequence
-- =============================================================================

rule "frame header beat"
  inj = I_IDLE & bist = B_OFF
==>
begin
  inj := I_HEADER;
end;

-- inj_ready falls only between frames
ruleset s : Slot; n : Nsid do
  rule "frame ends and unwraps"
    inj = I_HEADER & (FRAME_END = 1 | bist = B_OFF)
  ==>
  begin
    inj := I_READY;
    inj_slot := s;
    inj_nsid := n;
  end;
end;

rule "replacement starts"
  inj = I_READY & rep = P_IDLE & !upd.valid
==>
begin
  rep := P_DRAIN;
  rep_op := U_COMMIT;
  rep_slot := inj_slot;
  rep_nsid := inj_nsid;
  rep_half := 0;
  inj := I_IDLE;
  undefine inj_slot;
  undefine inj_nsid;
  send_upd(U_BEGIN, rep_slot);
end;

ruleset s : Slot do
  rule "INVALIDATE starts"
    rep = P_IDLE & inj != I_READY & bist = B_OFF & !upd.valid
  ==>
  begin
    rep := P_DRAIN;
    rep_op := U_INVALIDATE;
    rep_slot := s;
    undefine rep_nsid;
    undefine rep_half;
    send_upd(U_BEGIN, s);
  end;
end;

-- upd_drained is a level, sampled once BEGIN has acted
rule "top sees DRAINED"
  rep = P_DRAIN & !upd.valid & slot_drained(rep_slot)
==>
begin
  if rep_op = U_COMMIT then rep := P_WRITE; else rep := P_END; end;
end;

rule "top sends WRITE"
  rep = P_WRITE & !upd.valid
==>
begin
  send_upd(U_WRITE, rep_slot);
  upd.half := rep_half;
  if rep_half = 1 then
    rep := P_END;
    undefine rep_half;
  else
    rep_half := 1;
  end;
end;

rule "top sends COMMIT or INVALIDATE"
  rep = P_END & !upd.valid
==>
begin
  send_upd(rep_op, rep_slot);
  if rep_op = U_COMMIT then upd.nsid := rep_nsid; end;
  rep := P_IDLE;
  undefine rep_op;
  undefine rep_slot;
  undefine rep_nsid;
end;

-- =============================================================================
-- MBIST
-- =============================================================================

rule "MBIST start"
  bist = B_OFF
==>
begin
  bist := B_QUIESCE;
end;

rule "bist_mode set"
  bist = B_QUIESCE & block_empty()
==>
begin
  bist := B_ON;
  for s : Slot do
    for h : Half do
      sram[s][h] := K_STALE;
    end;
  end;
end;

rule "MBIST ends"
  bist = B_ON
==>
begin
  for s : Slot do
    table[s].valid := false;
    undefine table[s].nsid;
    table[s].pending := false;
  end;
  bist := B_OFF;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  for c : Cmd do
    idle_command(c);
  end;
  for p : Port do
    portreg[p].kind := R_NONE;
    undefine portreg[p].cmd;
    channel[p] := CH_FREE;
  end;
  rel.valid := false;
  undefine rel.slot;
  bank1 := false;
  overtakes := 0;
  for x : Cmd do
    for y : Cmd do
      older[x][y] := false;
    end;
  end;
  clear_grant();
  clear_upd();
  for s : Slot do
    table[s].valid := false;
    undefine table[s].nsid;
    table[s].count := 0;
    table[s].pending := false;
    table[s].writing := false;
    for h : Half do
      sram[s][h] := K_STALE;
    end;
  end;
  undefine queue;
  qlen := 0;
  stream.active := false;
  undefine stream.cmd;
  undefine stream.slot;
  undefine stream.stale;
  undefine stream.half;
  inj := I_IDLE;
  undefine inj_slot;
  undefine inj_nsid;
  rep := P_IDLE;
  undefine rep_op;
  undefine rep_slot;
  undefine rep_nsid;
  undefine rep_half;
  bist := B_OFF;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "no stream of a slot while its keys are written"
  forall s : Slot do table[s].writing -> !stream_of(s) end;

invariant "bist_mode only on a quiet block"
  bist = B_ON -> (qlen = 0 & !stream.active & !grant.valid & !upd.valid & rep = P_IDLE);

invariant "a pending replay goes before new lookups on its bank and requester"
  overtakes = 0;

invariant "queue entries are waiting lookups"
  forall i : QueueIdx do i < qlen -> command[queue[i]].state = C_WAIT end;

invariant "waiting lookups are in the queue"
  forall c : Cmd do
    command[c].state = C_WAIT -> exists i : QueueIdx do i < qlen & queue[i] = c end
  end;

invariant "count equals the commands that hold it"
  forall s : Slot do table[s].count = holders(s) end;

-- One property keeps the liveness pass short. From every state the block can
-- answer every lookup, finish its replacement and reach bist_mode.
liveness "every lookup answered, replacement and MBIST start complete"
  (forall c : Cmd do command[c].state = C_IDLE | command[c].state = C_HELD end)
  & rep = P_IDLE & inj = I_IDLE & bist != B_QUIESCE;
