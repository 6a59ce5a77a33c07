-- =============================================================================
-- bank_pipe.m : key-bank pipeline and tables, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and rule switches
-- -----------------------------------------------------------------------------

const
  SLOTS        : 2;
  MACROS       : 2;
  WORDS        : 4;
  DEPTH        : 2;
  COUNT_MAX    : 2;
  WINDOW       : 4;

  -- Each switch is 1 in the contract. DRAIN_STREAM at 0 still passes,
  -- because a 4-beat stream leaves the address stage before a release can
  -- reach upd_drained.
  READ_FIRST   : 1;
  DRAIN_STREAM : 1;

type
  Slot      : scalarset(SLOTS);
  Word      : 0..WORDS-1;
  Beat      : 0..WORDS-1;
  Macro     : 0..MACROS-1;
  Count     : 0..COUNT_MAX;
  Owed      : 0..COUNT_MAX;
  QueueLen  : 0..DEPTH;
  QueueIdx  : 0..DEPTH-1;
  Timer     : 0..WINDOW-1;

  Dir       : enum { D_WRITE, D_READ };
  Key       : enum { K_CURRENT, K_NEW, K_STALE };
  InKind    : enum { N_NONE, N_LOOKUP, N_GRANT };
  UpdOp     : enum { U_BEGIN, U_WRITE, U_COMMIT, U_INVALIDATE };
  TopState  : enum { T_IDLE, T_DRAIN, T_WRITE, T_END };

  InputReg : record
    kind : InKind;
    slot : Slot;
    dir  : Dir;
  end;

  Waiting : record
    slot : Slot;
    dir  : Dir;
  end;

  -- stream address stage: the word addressed this cycle
  AddrStage : record
    active : boolean;
    failed : boolean;
    slot   : Slot;
    dir    : Dir;
    beat   : Beat;
    stale  : boolean;
  end;

  BeatReg : record
    valid : boolean;
    last  : boolean;
  end;

  Hold : record
    valid : boolean;
    op    : UpdOp;
    slot  : Slot;
    word  : Word;
  end;

  SlotEntry : record
    valid   : boolean;
    count   : Count;
    pending : boolean;
  end;

  ReleaseReg : record
    valid : boolean;
    slot  : Slot;
  end;

var
  -- bank registers and tables
  inreg      : InputReg;
  addr       : AddrStage;
  collar     : BeatReg;
  outreg     : BeatReg;
  table      : array [Slot] of SlotEntry;
  sram       : array [Slot] of array [Word] of Key;
  queue      : array [QueueIdx] of Waiting;
  qlen       : QueueLen;
  hold       : Hold;
  relreg     : ReleaseReg;
  upd_ready  : boolean;
  upd_drained : boolean;
  rpl_valid  : boolean;

  -- top sequencer and crossbar
  top        : TopState;
  top_op     : UpdOp;
  top_slot   : Slot;
  written    : array [Word] of boolean;
  timer      : Timer;

  -- requesters: counted lookups not yet released
  owed       : array [Slot] of Owed;

-- =============================================================================
-- Functions
-- =============================================================================

-- Encryption order reads words 0 1 2 3, decryption order 0 1 3 2.
-- In decryption order macro 1 is read in two cycles in a row.
function word_of(d : Dir; b : Beat) : Word;
begin
  if d = D_READ & b >= 2 then return 5 - b; end;
  return b;
end;

function macro_of(w : Word) : Macro;
begin
  return w % MACROS;
end;

function stream_in_pipe(s : Slot) : boolean;
begin
  return addr.active & !addr.failed & addr.slot = s;
end;

-- =============================================================================
-- One clock cycle
-- =============================================================================

ruleset xkind : InKind; xslot : Slot; xdir : Dir;
        rel : boolean; rslot : Slot;
        tslot : Slot; tword : Word do
  rule "clock"
    -- crossbar: one lookup or grant per window, a pending replay first
    (xkind = N_NONE | timer = 0)
    & (xkind != N_LOOKUP | !rpl_valid)
    & (xkind != N_GRANT | rpl_valid)
    & (xkind = N_LOOKUP | xdir = D_WRITE)
    -- requesters release only counts they hold
    & (!rel | owed[rslot] > 0)
  ==>
  var
    inc        : array [Slot] of boolean;
    dec        : array [Slot] of boolean;
    read_macro : Macro;
    reading    : boolean;
    head       : Waiting;
    start      : boolean;
    start_err  : boolean;
    s          : Slot;
    new_hold   : Hold;
  begin
    for i : Slot do
      inc[i] := false;
      dec[i] := false;
    end;
    start := false;
    start_err := false;

    -- table check stage
    if inreg.kind != N_NONE then
      if addr.active & !addr.failed & addr.beat != WORDS - 1 then
        error "lookup while the address stage streams";
      end;
      if inreg.kind = N_GRANT then
        if qlen = 0 then error "replay grant with an empty queue"; end;
        head := queue[0];
        s := head.slot;
      else
        s := inreg.slot;
      end;
      if table[s].pending then
        if inreg.kind = N_LOOKUP then
          if qlen = DEPTH then
            start_err := true;
          else
            queue[qlen].slot := s;
            queue[qlen].dir  := inreg.dir;
            qlen := qlen + 1;
          end;
        end;
      else
        if inreg.kind = N_GRANT then
          for i : QueueIdx do
            if i + 1 < qlen then queue[i] := queue[i + 1]; end;
          end;
          undefine queue[qlen - 1];
          qlen := qlen - 1;
        end;
        if !table[s].valid | table[s].count = COUNT_MAX then
          start_err := true;
        else
          inc[s] := true;
          start := true;
        end;
      end;
    end;

    -- release acts on the count before this cycle's lookup
    if relreg.valid then
      if table[relreg.slot].count = 0 then
        error "release of a zero count by a counted command";
      end;
      dec[relreg.slot] := true;
    end;

    -- SRAM read of the address stage
    reading := addr.active & !addr.failed;
    if reading then
      read_macro := macro_of(word_of(addr.dir, addr.beat));
      assert sram[addr.slot][word_of(addr.dir, addr.beat)] = K_CURRENT & !addr.stale
        "stream read a key other than its generation's";
    else
      read_macro := 0;
    end;

    -- read pipeline
    outreg := collar;
    if addr.active then
      collar.valid := true;
      collar.last  := addr.failed | addr.beat = WORDS - 1;
    else
      collar.valid := false;
      collar.last  := false;
    end;

    -- holding register
    if hold.valid then
      switch hold.op
      case U_BEGIN:
        if exists i : Slot do table[i].pending end then
          error "BEGIN with a replacement already pending";
        end;
        table[hold.slot].pending := true;
        hold.valid := false;
      case U_WRITE:
        if READ_FIRST = 0 | !reading | read_macro != macro_of(hold.word) then
          if reading & read_macro = macro_of(hold.word) then
            error "read and write of one macro in one cycle";
          end;
          if !table[hold.slot].pending | stream_in_pipe(hold.slot) then
            error "round key written while its slot streams";
          end;
          sram[hold.slot][hold.word] := K_NEW;
          hold.valid := false;
        end;
      case U_COMMIT, U_INVALIDATE:
        if upd_drained then
          table[hold.slot].valid := hold.op = U_COMMIT;
          table[hold.slot].pending := false;
          for w : Word do
            if hold.op = U_COMMIT & sram[hold.slot][w] = K_NEW then
              sram[hold.slot][w] := K_CURRENT;
            else
              sram[hold.slot][w] := K_STALE;
            end;
          end;
          if stream_in_pipe(hold.slot) then addr.stale := true; end;
          hold.valid := false;
        end;
      end;
      if !hold.valid then
        undefine hold.op;
        undefine hold.slot;
        undefine hold.word;
      end;
    end;

    -- count update
    for i : Slot do
      if inc[i] then
        owed[i] := owed[i] + 1;
      end;
      if inc[i] & !dec[i] then
        table[i].count := table[i].count + 1;
      elsif dec[i] & !inc[i] then
        table[i].count := table[i].count - 1;
      end;
    end;

    -- address stage advance
    if addr.active then
      if addr.failed | addr.beat = WORDS - 1 then
        addr.active := false;
        addr.failed  := false;
        undefine addr.slot;
        undefine addr.dir;
        undefine addr.beat;
        undefine addr.stale;
      else
        addr.beat := addr.beat + 1;
      end;
    end;
    if start then
      addr.active := true;
      addr.failed  := false;
      addr.slot   := s;
      if inreg.kind = N_GRANT then addr.dir := head.dir; else addr.dir := inreg.dir; end;
      addr.beat   := 0;
      addr.stale  := false;
    elsif start_err then
      addr.active := true;
      addr.failed  := true;
      undefine addr.slot;
      undefine addr.dir;
      undefine addr.beat;
      undefine addr.stale;
    end;

    -- top sequencer on upd
    new_hold.valid := false;
    switch top
    case T_IDLE:
      -- word 1 picks INVALIDATE, word 0 a key replacement
      if upd_ready & !(exists i : Slot do table[i].pending end) & tword <= 1 then
        new_hold.valid := true;
        new_hold.op    := U_BEGIN;
        new_hold.slot  := tslot;
        top := T_DRAIN;
        top_slot := tslot;
        if tword = 1 then top_op := U_INVALIDATE; else top_op := U_COMMIT; end;
      end;
    case T_DRAIN:
      if upd_drained & upd_ready then
        if top_op = U_COMMIT then top := T_WRITE; else top := T_END; end;
      end;
    case T_WRITE:
      if upd_ready & !written[tword] then
        new_hold.valid := true;
        new_hold.op    := U_WRITE;
        new_hold.slot  := top_slot;
        new_hold.word  := tword;
        written[tword] := true;
        if forall w : Word do written[w] end then top := T_END; end;
      end;
    case T_END:
      if upd_ready then
        new_hold.valid := true;
        new_hold.op    := top_op;
        new_hold.slot  := top_slot;
        top := T_IDLE;
        undefine top_op;
        undefine top_slot;
        for w : Word do written[w] := false; end;
      end;
    end;
    if new_hold.valid then
      if hold.valid then error "update while the holding register is full"; end;
      hold := new_hold;
    end;

    -- output registers toward the top
    upd_ready := !hold.valid;
    upd_drained := false;
    for i : Slot do
      if table[i].pending & table[i].count = 0 & (DRAIN_STREAM = 0 | !stream_in_pipe(i)) then
        upd_drained := true;
      end;
    end;
    rpl_valid := qlen > 0;
    if qlen > 0 then
      rpl_valid := !table[queue[0].slot].pending;
    end;

    -- input registers
    inreg.kind := xkind;
    if xkind = N_LOOKUP then
      inreg.slot := xslot;
      inreg.dir  := xdir;
    else
      undefine inreg.slot;
      undefine inreg.dir;
    end;
    if xkind != N_NONE then
      timer := WINDOW - 1;
    elsif timer > 0 then
      timer := timer - 1;
    end;
    relreg.valid := rel;
    if rel then
      relreg.slot := rslot;
      owed[rslot] := owed[rslot] - 1;
    else
      undefine relreg.slot;
    end;
  end;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  inreg.kind := N_NONE;
  undefine inreg.slot;
  undefine inreg.dir;
  addr.active := false;
  addr.failed := false;
  undefine addr.slot;
  undefine addr.dir;
  undefine addr.beat;
  undefine addr.stale;
  collar.valid := false;
  collar.last := false;
  outreg.valid := false;
  outreg.last := false;
  for s : Slot do
    table[s].valid := false;
    table[s].count := 0;
    table[s].pending := false;
    owed[s] := 0;
    for w : Word do
      sram[s][w] := K_STALE;
    end;
  end;
  undefine queue;
  qlen := 0;
  hold.valid := false;
  undefine hold.op;
  undefine hold.slot;
  undefine hold.word;
  relreg.valid := false;
  undefine relreg.slot;
  upd_ready := true;
  upd_drained := false;
  rpl_valid := false;
  top := T_IDLE;
  undefine top_op;
  undefine top_slot;
  for w : Word do written[w] := false; end;
  timer := 0;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "count equals the counted lookups not yet released"
  forall s : Slot do
    table[s].count = owed[s] + (relreg.valid & relreg.slot = s ? 1 : 0)
  end;

invariant "upd_drained only in a replacement"
  upd_drained -> exists s : Slot do table[s].pending end;

liveness "every waiting lookup is replayed and the replacement ends"
  qlen = 0 & top = T_IDLE & !hold.valid;
