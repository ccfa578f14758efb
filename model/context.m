-- wcc context protocol: contexts, slot states, spill and refill engines, command map

const
  NCTX : 2;
  NSLOT : 2;
  NTAG : 3;
  K : 2;
  DEPTH : 2;
  NFLIGHT : 1;
  NPAIR : 4;

  -- design decisions, each can be turned off to replay its counterexample
  BUSY_FROM_LOOKUP : true;
  CANCEL_ON_HIT : true;
  SEAL_TO_I1 : true;
  UNTRACKED_BAD : true;
  ERROR_ONLY_SEALED : true;
  WAIT_FOR_ENABLE : true;
  SET_WINS : true;
  REPEAT_READ : true;
  REPEAT_AFTER_LAST_PAIR : true;
  REPEAT_FLAG_SET : true;
  CLEAR_AT_START : true;

  -- set by model.mk for the run with resets
  RESET_RUN : false;

type
  Ctx : scalarset(NCTX);
  Slot : scalarset(NSLOT);
  Tag : scalarset(NTAG);
  Index : 0..K;
  Number : 0..K+1;
  Bits : array[0..K-1] of boolean;
  Cmds : array[Number] of boolean;

  SlotState : enum {Idle, OnChip, Spilled, Sealed};
  CtxState : enum {Free, Live, Loading};
  TagState : enum {Unused, Pipe, Sent};
  Stage : enum {Looked, Passed};
  Kind : enum {SealRequest, ErrorRequest};
  Pair : 0..NPAIR-1;
  Burst : 1..3;

  Context : record
    state : CtxState;
    slot : Slot;
    arrived : Bits;
    parity : Bits;
    errored : boolean;
  end;

  Row : record
    arrived : Bits;
    spilled : boolean;
    sealed : boolean;
    errored : boolean;
    failed : boolean;
    pq : boolean;
    completed : Cmds;
  end;

  Area : record
    valid : boolean;
    parity : Bits;
  end;

  Command : record
    state : TagState;
    tracked : boolean;
    slot : Slot;
    number : Number;
  end;

  Fragment : record
    stage : Stage;
    slot : Slot;
    index : Index;
    seen : SlotState;
    hasctx : boolean;
    ctx : Ctx;
    good : boolean;
    final : boolean;
    parity : boolean;
    tag : Tag;
  end;

  Request : record
    kind : Kind;
    slot : Slot;
    pq : boolean;
    errored : boolean;
  end;

  Spill : record
    busy : boolean;
    victim : Ctx;
    slot : Slot;
    retry : boolean;
    cancelled : boolean;
    data : Bits;
  end;

  Refill : record
    busy : boolean;
    ctx : Ctx;
    slot : Slot;
    burst : Burst;
    pairs : 0..NPAIR;
    bad : boolean;
    late : 0..NPAIR;
    written : array[Pair] of Burst;
  end;

var
  slotstate : array[Slot] of SlotState;
  ctx : array[Ctx] of Context;
  row : array[Slot] of Row;
  area : array[Slot] of Area;
  cmd : array[Tag] of Command;
  pipe : array[0..1] of Fragment;
  inflight : 0..2;
  queue : array[0..DEPTH-1] of Request;
  queued : 0..DEPTH;
  spill : Spill;
  refill : Refill;
  enabled : boolean;
  stale : array[Tag] of boolean;

  -- read_repeat, which has no reset term
  repeat : boolean;


  -- ghost: a cause exists for an error, a bad fragment reached the stripe
  tainted : array[Slot] of boolean;
  badseen : array[Slot] of boolean;

-- functions and procedures

function Busy(c : Ctx) : boolean;
begin
  for n : 0..1 do
    if n < inflight then
      if pipe[n].hasctx & pipe[n].ctx = c & (BUSY_FROM_LOOKUP | pipe[n].stage != Looked) then
        return true;
      end;
    end;
  end;
  return false;
end;

function FreeCtx() : boolean;
begin
  return exists c : Ctx do ctx[c].state = Free end;
end;

function ErrorQueued(s : Slot) : boolean;
begin
  for n : 0..DEPTH-1 do
    if n < queued then
      if queue[n].kind = ErrorRequest & queue[n].slot = s then return true; end;
    end;
  end;
  return false;
end;

function Full(b : Bits) : boolean;
begin
  return forall n : 0..K-1 do b[n] end;
end;

function Empty() : Bits;
var b : Bits;
begin
  for n : 0..K-1 do b[n] := false; end;
  return b;
end;

-- would the waiting fragment finish a clean stripe, so take three tags
function NeedsThree() : boolean;
var c : Ctx; i : Index;
begin
  alias f : pipe[inflight-1] do
    i := f.index;
    if i = K then return false; end;
    switch f.seen
    case Idle:
      return K = 1;
    case OnChip:
      c := f.ctx;
      if ctx[c].state != Live then return false; end;
      if ctx[c].errored | ctx[c].arrived[i] then return false; end;
      return forall n : 0..K-1 do n = i | ctx[c].arrived[n] end;
    else
      return false;
    end;
  end;
end;

procedure Enqueue(k : Kind; s : Slot; pq : boolean; e : boolean);
begin
  assert queued < DEPTH "request queue overflow";
  queue[queued].kind := k;
  queue[queued].slot := s;
  queue[queued].pq := pq;
  queue[queued].errored := e;
  queued := queued + 1;
end;

procedure FreeContext(c : Ctx);
begin
  ctx[c].state := Free;
  undefine ctx[c].slot;
  undefine ctx[c].arrived;
  undefine ctx[c].parity;
  undefine ctx[c].errored;
end;

procedure Take(t : Tag; tracked : boolean; s : Slot; n : Number);
begin
  assert cmd[t].state = Unused "tag taken twice";
  cmd[t].state := Pipe;
  cmd[t].tracked := tracked;
  if tracked then
    cmd[t].slot := s;
    cmd[t].number := n;
  end;
end;

procedure Release(t : Tag);
begin
  cmd[t].state := Unused;
  undefine cmd[t].tracked;
  undefine cmd[t].slot;
  undefine cmd[t].number;
end;

procedure Hit(c : Ctx);
begin
  if CANCEL_ON_HIT & spill.busy then
    if spill.victim = c then spill.cancelled := true; end;
  end;
end;

-- the retiring write: clears the row and decides the host completion
procedure Retire(s : Slot; together : boolean);
var clean : boolean; errslot : boolean;
begin
  clean := !row[s].errored & !row[s].failed;
  for t : Tag do
    if cmd[t].state != Unused & !isundefined(cmd[t].slot) then
      if cmd[t].tracked & cmd[t].slot = s then
        error "stripe retired with a tracked command outstanding";
      end;
    end;
  end;
  if clean then
    assert !badseen[s] | ErrorQueued(s) "bad fragment lost its error mark";
  else
    assert tainted[s] "stripe errored without a cause";
  end;

  -- ERROR_SLOT bit of the slot, with a software clear of an older error in the same cycle
  if !clean then
    if together then
      errslot := SET_WINS;
    else
      errslot := true;
    end;
    assert errslot "error of a retired stripe missing from ERROR_SLOT";
  end;

  clear row[s];
  undefine row[s].arrived;
  slotstate[s] := Idle;
  tainted[s] := false;
  badseen[s] := false;
end;

procedure CheckRetire(s : Slot; together : boolean);
var done : boolean;
begin
  if row[s].sealed then
    done := true;
    for n : Number do
      if row[s].completed[n] != (n < K | row[s].pq) then done := false; end;
    end;
    if done then Retire(s, together); end;
  end;
end;

-- fragment stream

ruleset s : Slot; i : Index do
  rule "I0 lookup"
    inflight < NFLIGHT & (inflight = 0 | pipe[0].stage = Passed) & (enabled | !WAIT_FOR_ENABLE)
  ==>
  begin
    alias f : pipe[inflight] do
      f.stage := Looked;
      f.slot := s;
      f.index := i;
      f.seen := slotstate[s];
      f.hasctx := false;
      if slotstate[s] = OnChip then
        for c : Ctx do
          if ctx[c].state = Live & ctx[c].slot = s then
            f.hasctx := true;
            f.ctx := c;
          end;
        end;
        assert f.hasctx "on-chip slot without a context";
        if BUSY_FROM_LOOKUP then Hit(f.ctx); end;
      end;
    end;
    inflight := inflight + 1;
  end;
end;

-- I1 for a fragment whose context is known (on chip, or just opened or refilled)
ruleset d : Tag; p : Tag; q : Tag do
  rule "I1 issue"
    inflight > 0 & pipe[inflight-1].stage = Looked & queued < DEPTH &
    (pipe[inflight-1].seen = OnChip | pipe[inflight-1].seen = Sealed |
     (pipe[inflight-1].seen = Idle & FreeCtx())) &
    cmd[d].state = Unused &
    (NeedsThree() ->
       (d != p & d != q & p != q & cmd[p].state = Unused & cmd[q].state = Unused)) &
    (!NeedsThree() -> (p = d & q = d))
  ==>
  var c : Ctx; s : Slot; i : Index; bad : boolean; final : boolean; parity : boolean;
  begin
    alias f : pipe[inflight-1] do
      s := f.slot;
      i := f.index;

      -- open a stripe in an idle slot
      if f.seen = Idle then
        assert slotstate[s] = Idle "idle slot changed before I1";
        for x : Ctx do
          if ctx[x].state = Free & !f.hasctx then
            f.hasctx := true;
            f.ctx := x;
          end;
        end;
        c := f.ctx;
        ctx[c].state := Live;
        ctx[c].slot := s;
        ctx[c].arrived := Empty();
        ctx[c].parity := Empty();
        ctx[c].errored := false;
        slotstate[s] := OnChip;
        tainted[s] := false;
        badseen[s] := false;
        f.seen := OnChip;
      end;

      if f.seen = Sealed then
        Take(d, !UNTRACKED_BAD, s, K);
        if !UNTRACKED_BAD then cmd[d].number := i; end;
        if slotstate[s] = Sealed then badseen[s] := true; end;
        Enqueue(ErrorRequest, s, false, true);
        f.good := false;
        f.final := false;
        f.parity := false;
      else
        c := f.ctx;
        assert ctx[c].state = Live & ctx[c].slot = s "context lost its stripe before I1";
        if !BUSY_FROM_LOOKUP then Hit(c); end;
        bad := i = K;
        if !bad then bad := ctx[c].arrived[i]; end;
        if bad then
          Take(d, !UNTRACKED_BAD, s, K);
          if !UNTRACKED_BAD & i < K then cmd[d].number := i; end;
          ctx[c].errored := true;
          undefine ctx[c].parity;
          tainted[s] := true;
          badseen[s] := true;
          f.good := false;
          f.final := false;
          f.parity := false;
        else
          ctx[c].arrived[i] := true;
          final := Full(ctx[c].arrived);
          parity := final & !ctx[c].errored;
          if parity then
            Take(p, true, s, K);
            Take(q, true, s, K+1);
          end;
          Take(d, true, s, i);
          f.good := true;
          f.final := final;
          f.parity := parity;
        end;
      end;
      f.tag := d;
      cmd[d].state := Sent;
      f.stage := Passed;
    end;
  end;
end;

-- I3 last parity write of the oldest fragment
rule "I3 last write"
  inflight > 0 & pipe[0].stage = Passed & queued < DEPTH
==>
var c : Ctx; s : Slot; all : Bits;
begin
  alias f : pipe[0] do
    s := f.slot;
    if f.good then
      c := f.ctx;
      assert ctx[c].state = Live & ctx[c].slot = s "parity written to a context that lost its stripe";
      if f.final then
        if f.parity & !ctx[c].errored then
          all := ctx[c].parity;
          all[f.index] := true;
          assert Full(all) "P and Q sent without every fragment folded in";
        end;
        for t : Tag do
          if cmd[t].state = Pipe & cmd[t].tracked then
            if cmd[t].slot = s & cmd[t].number >= K then cmd[t].state := Sent; end;
          end;
        end;
        Enqueue(SealRequest, s, f.parity, ctx[c].errored);
        slotstate[s] := Sealed;
        FreeContext(c);

        -- a younger fragment that looked up this context sees the seal at I1
        if SEAL_TO_I1 & inflight = 2 then
          if pipe[1].hasctx then
            if pipe[1].ctx = c then
              pipe[1].seen := Sealed;
              pipe[1].hasctx := false;
              undefine pipe[1].ctx;
            end;
          end;
        end;
      elsif !ctx[c].errored then
        ctx[c].parity[f.index] := true;
      end;
    end;
  end;
  pipe[0] := pipe[1];
  undefine pipe[1];
  inflight := inflight - 1;
end;

-- stripe table, ingress requests in order

rule "table SEAL or ERROR"
  queued > 0
==>
var s : Slot;
begin
  s := queue[0].slot;
  switch queue[0].kind
  case SealRequest:
    if row[s].sealed | row[s].spilled | slotstate[s] != Sealed then
      error "SEAL for a row that is not on chip";
    end;
    row[s].sealed := true;
    row[s].pq := queue[0].pq;
    row[s].errored := row[s].errored | queue[0].errored;
    CheckRetire(s, false);
  case ErrorRequest:
    if row[s].sealed then
      row[s].errored := true;
      tainted[s] := true;
    elsif !ERROR_ONLY_SEALED then
      row[s].errored := true;
    end;
  end;
  for n : 0..DEPTH-2 do queue[n] := queue[n+1]; end;
  undefine queue[DEPTH-1];
  queued := queued - 1;
end;

-- target completions

ruleset t : Tag; good : boolean; together : boolean do
  rule "completion"
    cmd[t].state = Sent & !stale[t]
  ==>
  var s : Slot;
  begin
    if cmd[t].tracked then
      s := cmd[t].slot;
      if slotstate[s] = Idle then
        error "tracked completion for an idle slot";
      end;
      if row[s].completed[cmd[t].number] then
        error "command completed twice";
      end;
      row[s].completed[cmd[t].number] := true;
      if !good then
        row[s].failed := true;
        tainted[s] := true;
      end;
      Release(t);
      CheckRetire(s, together);
    else
      Release(t);
    end;
  end;
end;

-- spill engine

ruleset c : Ctx do
  rule "spill start"
    !spill.busy & ctx[c].state = Live & !Busy(c) & !FreeCtx()
  ==>
  var s : Slot;
  begin
    s := ctx[c].slot;
    if ctx[c].errored then
      -- errored stripe is released without a write
      row[s].arrived := ctx[c].arrived;
      row[s].spilled := true;
      row[s].errored := true;
      area[s].valid := false;
      undefine area[s].parity;
      slotstate[s] := Spilled;
      FreeContext(c);
    else
      spill.busy := true;
      spill.victim := c;
      spill.slot := s;
      spill.retry := false;
      spill.cancelled := false;
      spill.data := ctx[c].parity;
    end;
  end;
end;

ruleset okay : boolean do
  rule "AXI4 B"
    spill.busy
  ==>
  var c : Ctx; s : Slot;
  begin
    c := spill.victim;
    s := spill.slot;
    if spill.cancelled then
      undefine spill;
      spill.busy := false;
    elsif ctx[c].errored then
      error "AXI4 write of an errored stripe";
    elsif okay | spill.retry then
      assert !Busy(c) | !CANCEL_ON_HIT "release of a context in use";
      assert ctx[c].state = Live & ctx[c].slot = s "spill of a context that lost its stripe";
      row[s].arrived := ctx[c].arrived;
      row[s].spilled := true;
      row[s].errored := !okay;
      if okay then
        area[s].valid := true;
        area[s].parity := spill.data;
      else
        tainted[s] := true;
      end;
      slotstate[s] := Spilled;
      FreeContext(c);
      undefine spill;
      spill.busy := false;
    else
      spill.retry := true;
      spill.data := ctx[c].parity;
    end;
  end;
end;

-- refill engine

-- An idle flag is never read when every LOAD clears it, so it is undefined
-- like any idle field, and a read of it would fail the run.
procedure IdleFlag();
begin
  if CLEAR_AT_START then
    undefine repeat;
  else
    repeat := false;
  end;
end;

procedure EndRefill();
begin
  undefine refill;
  refill.busy := false;
  IdleFlag();
end;

procedure Refilled(c : Ctx; s : Slot);
begin
  area[s].valid := false;
  undefine area[s].parity;
  ctx[c].state := Live;
  row[s].spilled := false;
  undefine row[s].arrived;
  slotstate[s] := OnChip;
  alias f : pipe[inflight-1] do
    assert f.stage = Looked & f.seen = Spilled & f.slot = s "refill without a waiting fragment";
    f.seen := OnChip;
    f.hasctx := true;
    f.ctx := c;
  end;
end;

ruleset c : Ctx do
  rule "refill LOAD"
    !refill.busy & inflight > 0 & pipe[inflight-1].stage = Looked &
    pipe[inflight-1].seen = Spilled & ctx[c].state = Free
  ==>
  var s : Slot;
  begin
    s := pipe[inflight-1].slot;
    if slotstate[s] != Spilled | !row[s].spilled then
      error "LOAD for a row that is not spilled";
    end;
    ctx[c].state := Loading;
    ctx[c].slot := s;
    ctx[c].arrived := row[s].arrived;
    ctx[c].errored := row[s].errored;
    if CLEAR_AT_START then repeat := false; end;
    if row[s].errored then
      -- no read for an errored stripe
      Refilled(c, s);
      IdleFlag();
    else
      if spill.busy then
        assert spill.slot != s "refill issued while the spill write is open";
      end;
      refill.busy := true;
      refill.ctx := c;
      refill.slot := s;
      refill.burst := 1;
      refill.pairs := 0;
      refill.bad := false;
      refill.late := 0;
    end;
  end;
end;

-- one P and Q pair of the open read burst, bad if either of its beats is
ruleset good : boolean do
  rule "AXI4 R pair"
    refill.busy & refill.pairs < NPAIR
  ==>
  var c : Ctx; s : Slot; p : Pair;
  begin
    c := refill.ctx;
    s := refill.slot;
    assert !ctx[c].errored "read issued for an errored stripe";
    assert ctx[c].state = Loading & ctx[c].slot = s "refill pair written to a context that lost its stripe";
    p := refill.pairs;
    refill.pairs := refill.pairs + 1;
    if refill.late > 0 then
      -- the rest of a burst that was repeated before its end
      refill.written[p] := refill.burst - 1;
      refill.late := refill.late - 1;
    else
      refill.written[p] := refill.burst;
      if !good then refill.bad := true; end;
    end;

    if refill.bad & REPEAT_READ & !repeat & !REPEAT_AFTER_LAST_PAIR & refill.pairs < NPAIR then
      assert refill.burst < 2 "a third read burst for one refill";
      refill.late := NPAIR - refill.pairs;
      refill.burst := refill.burst + 1;
      refill.pairs := 0;
      refill.bad := false;
      repeat := true;
    elsif refill.pairs = NPAIR then
      if refill.bad & REPEAT_READ & !repeat then
        -- the repeat, from the same address
        assert refill.burst < 2 "a third read burst for one refill";
        refill.burst := refill.burst + 1;
        refill.pairs := 0;
        refill.bad := false;
        if REPEAT_FLAG_SET then repeat := true; end;
      elsif refill.bad then
        if REPEAT_READ then
          assert refill.burst = 2 "stripe errored by a refill without a repeat";
        end;
        ctx[c].errored := true;
        tainted[s] := true;
        undefine ctx[c].parity;
        Refilled(c, s);
        EndRefill();
      else
        assert area[s].valid "refill read of a spill area never written";
        for n : Pair do
          assert refill.written[n] = refill.burst "context keeps a pair of an earlier burst";
        end;
        ctx[c].parity := area[s].parity;
        Refilled(c, s);
        EndRefill();
      end;
    end;
  end;
end;

-- core reset and enable

rule "rst_n"
  RESET_RUN
==>
begin
  for t : Tag do
    stale[t] := stale[t] | cmd[t].state = Sent;
    Release(t);
  end;
  for s : Slot do
    slotstate[s] := Idle;
    clear row[s];
    undefine row[s].arrived;
    area[s].valid := false;
    undefine area[s].parity;
    tainted[s] := false;
    badseen[s] := false;
  end;
  for c : Ctx do FreeContext(c); end;
  undefine pipe;
  inflight := 0;
  undefine queue;
  queued := 0;
  undefine spill;
  spill.busy := false;
  undefine refill;
  refill.busy := false;
  -- the flag keeps its value through the reset
  if CLEAR_AT_START then undefine repeat; end;
  enabled := false;
end;

ruleset t : Tag do
  rule "completion from before the reset"
    stale[t]
  ==>
  begin
    assert cmd[t].state = Unused "completion from before the reset hit a live command";
    stale[t] := false;
  end;
end;

-- software waits for the targets to drain before it sets CTRL.ENABLE
rule "CTRL.ENABLE"
  !enabled & forall t : Tag do !stale[t] end
==>
begin
  enabled := true;
end;

startstate
begin
  for s : Slot do
    slotstate[s] := Idle;
    clear row[s];
    undefine row[s].arrived;
    area[s].valid := false;
    undefine area[s].parity;
    tainted[s] := false;
    badseen[s] := false;
  end;
  for c : Ctx do FreeContext(c); end;
  for t : Tag do
    Release(t);
    stale[t] := false;
  end;
  undefine pipe;
  inflight := 0;
  undefine queue;
  queued := 0;
  undefine spill;
  spill.busy := false;
  undefine refill;
  refill.busy := false;
  IdleFlag();
  enabled := true;
end;

-- ownership

invariant "one owner of a stripe's parity"
  forall s : Slot do
    (slotstate[s] = OnChip ->
       exists c : Ctx do ctx[c].state = Live & ctx[c].slot = s end) &
    forall c : Ctx do forall x : Ctx do
      (ctx[c].state = Live & ctx[x].state = Live & c != x) -> ctx[c].slot != ctx[x].slot
    end end &
    forall c : Ctx do
      (ctx[c].state = Live & ctx[c].slot = s) -> slotstate[s] = OnChip
    end
  end;

invariant "one refill and its context"
  forall c : Ctx do
    ctx[c].state = Loading -> (refill.busy & refill.ctx = c)
  end;

invariant "no spill of the refilling context or its slot"
  (spill.busy & refill.busy) ->
    (spill.victim != refill.ctx & spill.slot != refill.slot);

invariant "repeat flag set exactly in the repeat"
  (refill.busy & REPEAT_READ & REPEAT_FLAG_SET & CLEAR_AT_START) ->
    (repeat = (refill.burst = 2));

-- data

invariant "on-chip parity holds every arrived good fragment"
  forall c : Ctx do
    (ctx[c].state = Live & !ctx[c].errored) ->
    forall n : 0..K-1 do
      ctx[c].arrived[n] =
        (ctx[c].parity[n] |
         exists m : 0..1 do
           m < inflight & pipe[m].stage != Looked & pipe[m].good &
           pipe[m].slot = ctx[c].slot & pipe[m].index = n
         end)
    end
  end;

invariant "spilled parity holds every arrived good fragment"
  forall s : Slot do
    (slotstate[s] = Spilled & !row[s].errored) ->
      (area[s].valid & area[s].parity = row[s].arrived)
  end;

-- every open stripe can still drain, so nothing is stuck
liveness "block can drain"
  inflight = 0 & queued = 0 & !spill.busy & !refill.busy &
  forall s : Slot do slotstate[s] = Idle end &
  forall t : Tag do cmd[t].state = Unused end;
