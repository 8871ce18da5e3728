const
  NOTE_SEES_CANCEL : true;    -- false lets a late note land on an IDLE context (known bad)
  CANCEL_SEES_WAKE : true;    -- false decides a cancel from the state alone (known bad)

type
  Context : 0..1;
  Address : 0..3;
  State : enum { IDLE, RUN, WAIT, DONE };
  Pick : enum { NO_FETCH, WOKEN_FETCH, RUN_FETCH, PEEK };
  Packet : enum { NO_PACKET, START, CANCEL };

  ContextReg : record
    state : State;
    task_addr : Address;      -- next task to fetch, for WAIT the task after the WAIT
    passed : boolean;
    woken : boolean;
    next_known : boolean;
  end;

  MatcherReg : record
    armed : boolean;
    wake : boolean;
    stale : boolean;          -- armed before a cancel or START of its context
  end;

  FetchStage : record
    fetch : boolean;
    note : boolean;
    context : Context;
    address : Address;
    stale : boolean;          -- picked before a cancel or START of its context
  end;

  LoaderReg : record
    packet : Packet;
    context : Context;
    step : 0..3;              -- cycle of the packet, 0 right after its header
    busy : boolean;           -- status read for START
  end;

var
  context : array [Context] of ContextReg;
  matcher : array [Context] of MatcherReg;
  fs : FetchStage;
  loader : LoaderReg;

-- PROGRAMS

-- Tasks 0 and 1 are WAITs and task 2 is a SEND. Context 0 runs 0..1 and
-- ends on a WAIT, context 1 runs 1..2 and ends on the SEND.
function first_task(x : Context) : Address;
begin
  return x;
end;

function last_task(x : Context) : Address;
begin
  return x + 1;
end;

function is_wait(a : Address) : boolean;
begin
  return a < 2;
end;

-- SCHEDULER CANDIDATES

function woken_any(x : Context) : boolean;
begin
  return (matcher[x].wake | context[x].woken) & !context[x].passed;
end;

function runnable(x : Context) : boolean;
begin
  return context[x].state = RUN & !context[x].woken & !context[x].passed;
end;

function peekable(x : Context) : boolean;
begin
  return context[x].state = WAIT & !context[x].passed & !context[x].next_known
       & !(fs.note & fs.context = x);
end;

startstate
begin
  for x : Context do
    undefine context[x];
    context[x].state := IDLE;
    context[x].passed := false;
    context[x].woken := false;
    context[x].next_known := false;
    matcher[x].armed := false;
    matcher[x].wake := false;
    matcher[x].stale := false;
  end;
  undefine fs;
  fs.fetch := false;
  fs.note := false;
  fs.stale := false;
  undefine loader;
  loader.packet := NO_PACKET;
end;

-- LANE CYCLE

-- The pick is any candidate the lane may take, so every scheduling order,
-- credit stall and task write slot is covered. A match is a broadcast that
-- meets the armed threshold. A new packet is taken when the loader is free.
ruleset kind : Pick; pick : Context; match0 : boolean; match1 : boolean;
        packet : Packet; target : Context do
  rule "clock"
    (kind = NO_FETCH & pick = 0
     | kind = WOKEN_FETCH & woken_any(pick)
     | kind = RUN_FETCH & runnable(pick) & !woken_any(0) & !woken_any(1)
     | kind = PEEK & peekable(pick) & !woken_any(0) & !woken_any(1))
    & (!match0 | matcher[0].armed) & (!match1 | matcher[1].armed)
    & (packet = NO_PACKET & target = 0 | packet != NO_PACKET & loader.packet = NO_PACKET)
  ==>
  var
    old : array [Context] of ContextReg;
    match : array [Context] of boolean;
    start : array [Context] of boolean;
    drop : array [Context] of boolean;
    arm : array [Context] of boolean;
    done : array [Context] of boolean;
    fetch : array [Context] of boolean;
    next_fs : FetchStage;
    armed : boolean;
    wake : boolean;
    x : Context;
  begin
    old := context;
    match[0] := match0;
    match[1] := match1;
    for y : Context do
      start[y] := false;
      drop[y] := false;
      arm[y] := false;
      done[y] := false;
      fetch[y] := false;
    end;

    -- start bus
    if loader.packet = START & loader.step = 3 & !loader.busy then
      x := loader.context;
      start[x] := true;
      if old[x].state = RUN | old[x].state = WAIT then
        error "START lands on a context that left IDLE or DONE after its status read";
      end;
    end;
    if loader.packet = CANCEL & loader.step = 2 then
      x := loader.context;
      if old[x].state = DONE
         | old[x].state = WAIT & !(CANCEL_SEES_WAKE & matcher[x].wake) then
        drop[x] := true;
      end;
    end;

    -- decode
    if fs.fetch then
      x := fs.context;
      if fs.stale | start[x] | drop[x] then
        if is_wait(fs.address) then
          error "an arm from before a cancel or START lands";
        else
          error "a task from before a cancel or START decodes";
        end;
      end;
      if is_wait(fs.address) then
        arm[x] := true;
      elsif fs.address = last_task(x) then
        done[x] := true;
      end;
    end;

    -- fetch or peek
    undefine next_fs;
    next_fs.fetch := false;
    next_fs.note := false;
    next_fs.stale := false;
    if kind != NO_FETCH then
      next_fs.context := pick;
      next_fs.address := old[pick].task_addr;
      next_fs.stale := start[pick] | drop[pick];
      if kind = PEEK then
        next_fs.note := true;
      elsif kind = RUN_FETCH & arm[pick] then
        -- its WAIT arms at this edge, so the fetch only notes the next opcode
        next_fs.note := true;
        fetch[pick] := true;
      else
        next_fs.fetch := true;
        fetch[pick] := true;
      end;
    end;

    -- context table
    for y : Context do
      if start[y] then
        context[y].state := RUN;
        context[y].task_addr := first_task(y);
        context[y].passed := false;
        context[y].woken := false;
        context[y].next_known := false;
      elsif drop[y] then
        context[y].state := IDLE;
        undefine context[y].task_addr;
        context[y].passed := false;
        context[y].woken := false;
        context[y].next_known := false;
      elsif arm[y] then
        context[y].state := WAIT;
        context[y].task_addr := fs.address + 1;
        context[y].passed := fs.address = last_task(y);
        context[y].next_known := false;
      else
        if fetch[y] then
          context[y].passed := old[y].task_addr = last_task(y);
          context[y].task_addr := old[y].task_addr + 1;
        end;
        if matcher[y].wake then
          if matcher[y].stale then
            error "a wake from before a cancel or START lands";
          end;
          context[y].state := old[y].passed ? DONE : RUN;
        end;
        if done[y] then
          context[y].state := DONE;
        end;
        context[y].woken := (matcher[y].wake | old[y].woken) & !old[y].passed & !fetch[y];
        if fs.note & fs.context = y & (old[y].state != IDLE | !NOTE_SEES_CANCEL) then
          if fs.stale then
            error "a note from before a cancel or START lands";
          end;
          context[y].next_known := true;
        end;
      end;
      if context[y].state = IDLE | context[y].state = DONE then
        undefine context[y].task_addr;
      end;
    end;

    -- matcher, disarmed by a dropping cancel
    for y : Context do
      armed := matcher[y].armed & !match[y] & !drop[y] | arm[y];
      wake := match[y] & !drop[y];
      matcher[y].stale := (matcher[y].stale | start[y] | drop[y]) & !arm[y] & (armed | wake);
      matcher[y].armed := armed;
      matcher[y].wake := wake;
    end;

    fs := next_fs;

    -- loader
    if loader.packet != NO_PACKET then
      if loader.packet = START & loader.step = 1 then
        loader.busy := old[loader.context].state = RUN | old[loader.context].state = WAIT;
      end;
      if loader.step = 3 then
        undefine loader;
        loader.packet := NO_PACKET;
      else
        loader.step := loader.step + 1;
      end;
    elsif packet != NO_PACKET then
      loader.packet := packet;
      loader.context := target;
      loader.step := 0;
    end;
  end;
end;

-- CHECKS

invariant "an idle context holds nothing of its old run"
  forall x : Context do
    context[x].state = IDLE
    -> !context[x].passed & !context[x].woken & !context[x].next_known
       & !matcher[x].armed & !matcher[x].wake
  end;

invariant "only a waiting context is armed or woken"
  forall x : Context do
    matcher[x].armed | matcher[x].wake -> context[x].state = WAIT
  end;
