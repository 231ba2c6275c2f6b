const
  ADDRESS_COUNT: 2;
  LINE_COUNT: 2;
  HISTORY_DEPTH: 2;
  REISSUE_LIMIT: 1;
  -- false for ERR_THRESH = 0, where only alerts fence
  COUNT_FENCE: true;
  -- false opens both banks at the start, and the scheduler sends no ACT, PRE or REF
  ROW_COMMANDS: true;
  -- false drops only words on channel 1, and no word is uncorrectable
  WORD_FAULTS: true;

  -- rules of the design, each set to false to reproduce its counterexample
  HOLD_READ_BEHIND_WRITE: true;
  FREEZE_AT_ALERT: true;
  NEVER_FENCE_LAST: true;
  RESTORE_OPEN_ROWS: true;
  HOLD_WRITE_BEHIND_READ: true;
  REPLAY_ALL_UNRETIRED: true;
  WAIT_FOR_REFRESH: true;
  REWRITE_AFTER_RESET: true;
  KEEP_RETURN_ORDER: true;
  LIMIT_REISSUES: true;
  TAKE_ANY_WAITING: true;

type
  Channel: 0..1;
  Address: scalarset(ADDRESS_COUNT);
  Line: scalarset(LINE_COUNT);
  -- data is named by how many writes to its address were accepted after it
  Age: 0..2;
  Index: 0..HISTORY_DEPTH - 1;
  Count: 0..HISTORY_DEPTH;
  -- reads accepted ahead of a read and not yet returned
  Rank: 0..HISTORY_DEPTH;

  Command: enum { ACT, PRE, REF, RD, WR };
  WordState: enum { NONE, FLIGHT, CLEAN, BAD, MISSING };
  Outcome: enum { GOOD_WORD, BAD_WORD, NO_WORD };
  Phase: enum { IDLE, DRAIN, REPLAY };
  Refresh: enum { READY, BUSY, QUIET };

  Entry: record
    kind: Command;
    address: Address;
    value: Age;
    line: Line;
    dataLeft: boolean;
    retired: array[Channel] of boolean;
    failed: array[Channel] of boolean;
    inSet: boolean;
    replayed: boolean;
    checked: boolean;
    returns: array[Channel] of WordState;
    word: array[Channel] of Age;
    reissues: 0..REISSUE_LIMIT + 1;
    waiting: boolean;
    done: boolean;
    rank: Rank;
  end;

  Skid: record
    full: boolean;
    kind: Command;
    address: Address;
    value: Age;
    line: Line;
    checked: boolean;
    rank: Rank;
  end;

  BufferLine: record
    busy: boolean;
    address: Address;
    value: Age;
  end;

  Dram: record
    memory: array[Address] of Age;
    open: array[Address] of boolean;
    refreshing: boolean;
  end;

var
  history: array[Index] of Entry;
  historyCount: Count;
  skid: Skid;
  buffer: array[Line] of BufferLine;
  dram: array[Channel] of Dram;
  rowOpen: array[Address] of boolean;
  refresh: Refresh;
  phase: Phase;
  fenced: array[Channel] of boolean;
  fatal: boolean;

  -- scheduler and checker state
  schedulerOpen: array[Address] of boolean;
  known: array[Address] of boolean;

function other(c: Channel): Channel;
begin
  return 1 - c;
end;

function isWrite(i: Index): boolean;
begin
  return i < historyCount & history[i].kind = WR;
end;

function isRead(i: Index): boolean;
begin
  return i < historyCount & history[i].kind = RD;
end;

function writePending(a: Address): boolean;
begin
  return exists i: Index do isWrite(i) & history[i].address = a end;
end;

function readPending(a: Address): boolean;
begin
  return exists i: Index do isRead(i) & history[i].address = a end;
end;

function dataOutstanding(a: Address): boolean;
begin
  return exists i: Index do
    isWrite(i) & history[i].address = a & !history[i].dataLeft
  end;
end;

function replayWindowOpen(c: Channel): boolean;
begin
  return exists i: Index do
    isWrite(i) & history[i].replayed & !history[i].retired[c]
  end;
end;

function readCount(): Rank;
var n: Rank;
begin
  n := 0;
  for i: Index do
    if isRead(i) then
      n := n + 1;
    end;
  end;
  return n;
end;

function waitingCount(): Count;
var n: Count;
begin
  n := 0;
  for i: Index do
    if isRead(i) then
      if history[i].waiting then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- history table
procedure removeEntry(i: Index);
begin
  for j: Index do
    if j >= i & j + 1 < historyCount then
      history[j] := history[j + 1];
    end;
  end;
  historyCount := historyCount - 1;
  undefine history[historyCount];
end;

procedure returnRead(i: Index);
var r: Rank;
begin
  r := history[i].rank;
  if r != 0 then
    error "read returned ahead of an older read";
  end;
  removeEntry(i);
  for j: Index do
    if isRead(j) then
      if history[j].rank > r then
        history[j].rank := history[j].rank - 1;
      end;
    end;
  end;
  if skid.full & skid.kind = RD then
    if skid.rank > r then
      skid.rank := skid.rank - 1;
    end;
  end;
end;

procedure freeLine(l: Line);
begin
  buffer[l].busy := false;
  undefine buffer[l].address;
  undefine buffer[l].value;
end;

procedure collect();
begin
  for k := HISTORY_DEPTH - 1 to 0 by -1 do
    if isWrite(k) then
      if history[k].retired[0] & history[k].retired[1] then
        freeLine(history[k].line);
        removeEntry(k);
      end;
    end;
  end;
end;

function older(v: Age): Age;
begin
  return (v = 2 ? 2 : v + 1);
end;

procedure ageData(a: Address);
begin
  for c: Channel do
    dram[c].memory[a] := older(dram[c].memory[a]);
  end;
  for l: Line do
    if buffer[l].busy then
      if buffer[l].address = a then
        buffer[l].value := older(buffer[l].value);
      end;
    end;
  end;
  for i: Index do
    if i < historyCount then
      if history[i].address = a then
        if history[i].kind = WR then
          history[i].value := older(history[i].value);
        else
          if history[i].checked then
            history[i].value := older(history[i].value);
          end;
          for c: Channel do
            if !isundefined(history[i].word[c]) then
              history[i].word[c] := older(history[i].word[c]);
            end;
          end;
        end;
      end;
    end;
  end;
  if skid.full then
    if (skid.kind = RD & skid.checked) | skid.kind = WR then
      if skid.address = a then
        skid.value := older(skid.value);
      end;
    end;
  end;
end;

-- after a reset the old contents of a line are taken as one unknown value
procedure forget(a: Address);
begin
  known[a] := false;
  for c: Channel do
    dram[c].memory[a] := 2;
  end;
end;

-- fatal stop
procedure stop();
begin
  fatal := true;
  for k := HISTORY_DEPTH - 1 to 0 by -1 do
    if isWrite(k) then
      forget(history[k].address);
      freeLine(history[k].line);
    end;
    if k < historyCount then
      removeEntry(k);
    end;
  end;
  if skid.full & skid.kind = WR then
    forget(skid.address);
    freeLine(skid.line);
  end;
  undefine skid;
  skid.full := false;
  phase := IDLE;
end;

procedure fence(c: Channel);
begin
  if fenced[other(c)] & NEVER_FENCE_LAST then
    stop();
  else
    fenced[c] := true;
    undefine dram[c].open;
    undefine dram[c].refreshing;
    for i: Index do
      if isWrite(i) then
        history[i].retired[c] := true;
        history[i].failed[c] := false;
      elsif isRead(i) then
        history[i].returns[c] := NONE;
        undefine history[i].word[c];
      end;
    end;
    collect();
  end;
end;

-- dram side, where an unexpected command is an error
procedure dramCommand(c: Channel; k: Command; a: Address);
begin
  if dram[c].refreshing then
    error "command during refresh";
  end;
  switch k
  case ACT:
    if dram[c].open[a] then
      error "activate to an open bank";
    end;
    dram[c].open[a] := true;
  case PRE:
    dram[c].open[a] := false;
  case RD, WR:
    if !dram[c].open[a] then
      error "read or write to a closed bank";
    end;
  endswitch;
end;

procedure dramRefresh(c: Channel);
begin
  if dram[c].refreshing then
    error "command during refresh";
  end;
  if exists a: Address do dram[c].open[a] end then
    error "refresh with a bank open";
  end;
  dram[c].refreshing := true;
end;

procedure prechargeAll(c: Channel);
begin
  if dram[c].refreshing then
    error "precharge during refresh";
  end;
  for a: Address do
    if dataOutstanding(a) then
      error "precharge while write data is outstanding";
    end;
    dram[c].open[a] := false;
  end;
end;

procedure countError(c: Channel; threshold: boolean);
begin
  if threshold then
    fence(c);
  end;
end;

startstate
begin
  undefine history;
  historyCount := 0;
  undefine skid;
  skid.full := false;
  for l: Line do
    undefine buffer[l];
    buffer[l].busy := false;
  end;
  for c: Channel do
    for a: Address do
      dram[c].memory[a] := 0;
      dram[c].open[a] := !ROW_COMMANDS;
    end;
    dram[c].refreshing := false;
    fenced[c] := false;
  end;
  for a: Address do
    rowOpen[a] := !ROW_COMMANDS;
    schedulerOpen[a] := !ROW_COMMANDS;
    known[a] := true;
  end;
  refresh := READY;
  phase := IDLE;
  fatal := false;
end;

-- scheduler
ruleset a: Address do
  rule "scheduler activate"
    ROW_COMMANDS & !fatal & phase = IDLE & !skid.full & refresh != BUSY &
    !schedulerOpen[a]
  ==>
  begin
    skid.full := true;
    skid.kind := ACT;
    skid.address := a;
    schedulerOpen[a] := true;
  end;

  rule "scheduler precharge"
    ROW_COMMANDS & !fatal & phase = IDLE & !skid.full & refresh != BUSY &
    schedulerOpen[a]
  ==>
  begin
    skid.full := true;
    skid.kind := PRE;
    skid.address := a;
    schedulerOpen[a] := false;
  end;

  rule "scheduler read"
    !fatal & phase = IDLE & !skid.full & refresh != BUSY & schedulerOpen[a]
  ==>
  begin
    skid.full := true;
    skid.kind := RD;
    skid.address := a;
    skid.checked := known[a];
    if known[a] then
      skid.value := 0;
    end;
    skid.rank := readCount();
  end;

  ruleset l: Line do
    rule "scheduler write"
      !fatal & phase = IDLE & !skid.full & refresh != BUSY & schedulerOpen[a] &
      !buffer[l].busy
    ==>
    begin
      ageData(a);
      buffer[l].busy := true;
      buffer[l].address := a;
      buffer[l].value := 0;
      skid.full := true;
      skid.kind := WR;
      skid.address := a;
      skid.value := 0;
      skid.line := l;
      known[a] := true;
    end;
  end;
end;

rule "scheduler refresh"
  ROW_COMMANDS & !fatal & phase = IDLE & !skid.full & refresh != BUSY &
  forall a: Address do !schedulerOpen[a] end
==>
begin
  skid.full := true;
  skid.kind := REF;
end;

-- command mirror
rule "mirror issue"
  skid.full & !fatal & phase = IDLE &
  (skid.kind = RD | skid.kind = WR -> historyCount < HISTORY_DEPTH) &
  (skid.kind = RD & HOLD_READ_BEHIND_WRITE -> !writePending(skid.address)) &
  (skid.kind = RD | skid.kind = PRE -> !dataOutstanding(skid.address)) &
  (skid.kind = WR & HOLD_WRITE_BEHIND_READ -> !readPending(skid.address))
==>
var i: Index;
begin
  for c: Channel do
    if !fenced[c] then
      if skid.kind = REF then
        dramRefresh(c);
      else
        dramCommand(c, skid.kind, skid.address);
      end;
    end;
  end;

  switch skid.kind
  case ACT:
    rowOpen[skid.address] := true;
  case PRE:
    rowOpen[skid.address] := false;
  case REF:
    refresh := BUSY;
  case RD, WR:
    i := historyCount;
    historyCount := historyCount + 1;
    history[i].kind := skid.kind;
    history[i].address := skid.address;
    if skid.kind = RD then
      history[i].checked := skid.checked;
      if skid.checked then
        history[i].value := skid.value;
      end;
      history[i].reissues := 0;
      history[i].waiting := false;
      history[i].done := false;
      history[i].rank := skid.rank;
      for c: Channel do
        if fenced[c] then
          history[i].returns[c] := NONE;
        else
          history[i].returns[c] := FLIGHT;
          history[i].word[c] := dram[c].memory[skid.address];
        end;
      end;
    else
      history[i].value := skid.value;
      history[i].line := skid.line;
      history[i].dataLeft := false;
      history[i].inSet := false;
      history[i].replayed := false;
      for c: Channel do
        history[i].retired[c] := fenced[c];
        history[i].failed[c] := false;
      end;
    end;
  endswitch;

  undefine skid;
  skid.full := false;
end;

rule "refresh busy time ends"
  refresh = BUSY
==>
begin
  for c: Channel do
    if !fenced[c] then
      dram[c].refreshing := false;
    end;
  end;
  refresh := QUIET;
end;

rule "refresh quiet time ends"
  refresh = QUIET
==>
begin
  refresh := READY;
end;

-- write data and alert windows
ruleset i: Index; fail0: boolean; fail1: boolean do
  rule "write data leaves"
    isWrite(i) & !history[i].dataLeft &
    forall j: Index do j < i & isWrite(j) -> history[j].dataLeft end
  ==>
  begin
    history[i].dataLeft := true;
    for c: Channel do
      if !fenced[c] then
        if (c = 0 & fail0) | (c = 1 & fail1) then
          history[i].failed[c] := true;
        else
          dram[c].memory[history[i].address] := buffer[history[i].line].value;
        end;
      end;
    end;
  end;
end;

-- one configured window covers both channels, so windows end in data order
ruleset i: Index do
  rule "alert window ends"
    isWrite(i) & history[i].dataLeft & !history[i].inSet &
    (forall c: Channel do !history[i].failed[c] end) &
    (forall j: Index do j < i -> !isWrite(j) end)
  ==>
  begin
    for c: Channel do
      history[i].retired[c] := true;
    end;
    collect();
  end;
end;

ruleset i: Index; c: Channel; threshold: boolean do
  rule "alert arrives"
    isWrite(i) & history[i].failed[c] & !fatal & (threshold -> COUNT_FENCE)
  ==>
  begin
    history[i].failed[c] := false;
    if phase = REPLAY | replayWindowOpen(c) then
      fence(c);
    else
      -- while a replay waits the alert is only counted
      if phase = IDLE then
        phase := DRAIN;
        for j: Index do
          if isWrite(j) & FREEZE_AT_ALERT then
            history[j].inSet := REPLAY_ALL_UNRETIRED | history[j].dataLeft;
            history[j].replayed := false;
          end;
        end;
      end;
      if threshold then
        fence(c);
      end;
    end;
  end;
end;

-- read returns and compare
ruleset i: Index; c: Channel; outcome: Outcome; threshold: boolean do
  rule "read word returns"
    isRead(i) & history[i].returns[c] = FLIGHT & !fenced[c] &
    (outcome = GOOD_WORD -> !threshold) & (threshold -> COUNT_FENCE) &
    (!WORD_FAULTS -> outcome = GOOD_WORD | (c = 1 & outcome = NO_WORD))
  ==>
  begin
    switch outcome
    case GOOD_WORD:
      history[i].returns[c] := CLEAN;
    case BAD_WORD:
      history[i].returns[c] := BAD;
      undefine history[i].word[c];
    case NO_WORD:
      history[i].returns[c] := MISSING;
      undefine history[i].word[c];
    endswitch;
    if outcome != GOOD_WORD then
      countError(c, threshold);
    end;
  end;
end;

ruleset i: Index do
  rule "compare and select"
    isRead(i) & !history[i].waiting & !history[i].done &
    (forall c: Channel do history[i].returns[c] != FLIGHT end) &
    (exists c: Channel do history[i].returns[c] != NONE end)
  ==>
  var good: boolean;
  var word: Age;
  begin
    good := false;
    for c: Channel do
      if history[i].returns[c] = CLEAN then
        if history[i].returns[other(c)] = CLEAN then
          good := history[i].word[c] = history[i].word[other(c)];
        else
          good := history[i].returns[other(c)] = NONE |
                  history[i].returns[other(c)] = BAD;
        end;
        word := history[i].word[c];
      end;
    end;

    if good then
      if history[i].checked & word != history[i].value then
        error "stale data returned with good status";
      end;
    elsif history[i].reissues < REISSUE_LIMIT | !LIMIT_REISSUES then
      history[i].waiting := true;
    end;
    history[i].done := !history[i].waiting;
    if history[i].done then
      history[i].checked := false;
      undefine history[i].value;
    end;
    for c: Channel do
      history[i].returns[c] := NONE;
      undefine history[i].word[c];
    end;
  end;
end;

-- a compared read goes back to the host behind every older read
ruleset i: Index do
  rule "read returns"
    isRead(i) & history[i].done &
    (KEEP_RETURN_ORDER -> forall j: Index do j < i -> !isRead(j) end)
  ==>
  begin
    returnRead(i);
  end;
end;

-- replay sequencer
rule "sequencer starts replay"
  phase = DRAIN &
  (WAIT_FOR_REFRESH -> refresh = READY) &
  (REPLAY_ALL_UNRETIRED -> forall j: Index do isWrite(j) -> history[j].dataLeft end)
==>
begin
  if !FREEZE_AT_ALERT then
    for j: Index do
      if isWrite(j) then
        history[j].inSet := history[j].dataLeft;
        history[j].replayed := false;
      end;
    end;
  end;
  for c: Channel do
    if !fenced[c] then
      prechargeAll(c);
    end;
  end;
  phase := REPLAY;
end;

ruleset i: Index; fail0: boolean; fail1: boolean do
  rule "sequencer replays a write"
    phase = REPLAY & isWrite(i) & history[i].inSet &
    forall j: Index do j < i & isWrite(j) -> !history[j].inSet end
  ==>
  var a: Address;
  begin
    a := history[i].address;
    if !buffer[history[i].line].busy | buffer[history[i].line].address != a then
      error "replay reads a line that was freed";
    end;
    for c: Channel do
      if !fenced[c] then
        dramCommand(c, ACT, a);
        dramCommand(c, WR, a);
        if (c = 0 & fail0) | (c = 1 & fail1) then
          history[i].failed[c] := true;
        else
          dram[c].memory[a] := buffer[history[i].line].value;
        end;
        dramCommand(c, PRE, a);
        history[i].retired[c] := false;
      end;
    end;
    history[i].inSet := false;
    history[i].replayed := true;
  end;
end;

rule "sequencer closes replay"
  phase = REPLAY &
  forall j: Index do isWrite(j) -> !history[j].inSet end
==>
begin
  for c: Channel do
    if !fenced[c] then
      prechargeAll(c);
      for a: Address do
        if rowOpen[a] & RESTORE_OPEN_ROWS then
          dramCommand(c, ACT, a);
        end;
      end;
    end;
  end;
  if !RESTORE_OPEN_ROWS then
    for a: Address do
      rowOpen[a] := false;
      schedulerOpen[a] := false;
    end;
  end;
  phase := IDLE;
end;

-- a re-issue taken before a replay runs while the replay waits, and
-- waiting lines go in any order
ruleset i: Index do
  rule "sequencer reissues a read"
    !fatal & (phase = IDLE | phase = DRAIN) & isRead(i) & history[i].waiting &
    (WAIT_FOR_REFRESH -> refresh = READY) &
    (!TAKE_ANY_WAITING -> waitingCount() = 1)
  ==>
  var a: Address;
  begin
    a := history[i].address;
    for c: Channel do
      if !fenced[c] then
        if dram[c].open[a] then
          dramCommand(c, PRE, a);
        end;
        dramCommand(c, ACT, a);
        dramCommand(c, RD, a);
        history[i].returns[c] := FLIGHT;
        history[i].word[c] := dram[c].memory[a];
        dramCommand(c, PRE, a);
        if rowOpen[a] then
          dramCommand(c, ACT, a);
        end;
      end;
    end;
    history[i].waiting := false;
    history[i].reissues := history[i].reissues + 1;
  end;
end;

-- core reset after a fence or the fatal stop
rule "core reset"
  (fatal | fenced[0] | fenced[1]) & historyCount = 0 & !skid.full &
  phase = IDLE & refresh = READY
==>
begin
  for c: Channel do
    fenced[c] := false;
    dram[c].refreshing := false;
    for a: Address do
      dram[c].open[a] := !ROW_COMMANDS;
    end;
  end;
  for a: Address do
    rowOpen[a] := !ROW_COMMANDS;
    schedulerOpen[a] := !ROW_COMMANDS;
    if REWRITE_AFTER_RESET then
      forget(a);
    end;
  end;
  fatal := false;
end;

-- properties
invariant "last unfenced channel is never fenced"
  !(fenced[0] & fenced[1]);

cover "write replayed"
  exists i: Index do isWrite(i) & history[i].replayed end;

cover "every buffer line in one replay set"
  forall l: Line do
    exists i: Index do isWrite(i) & history[i].line = l & history[i].inSet end
  end;

cover "read reissued"
  exists i: Index do isRead(i) & history[i].reissues = 1 end;

cover "read reissued up to the limit"
  exists i: Index do isRead(i) & history[i].reissues = REISSUE_LIMIT end;

cover "every history entry waits for re-issue"
  forall i: Index do isRead(i) & history[i].waiting end;

cover "replay waits with every read withheld"
  phase = DRAIN & historyCount = HISTORY_DEPTH &
  (exists i: Index do isWrite(i) end) &
  forall i: Index do isRead(i) -> history[i].waiting end;

cover "replay runs while a line waits"
  phase = REPLAY & waitingCount() > 0;

cover "compared read waits behind a re-issued read"
  exists i: Index do
    isRead(i) & history[i].done &
    exists j: Index do
      j < i & isRead(j) & !history[j].done &
      (history[j].waiting | history[j].reissues > 0)
    end
  end;

cover "command waits in the skid buffer during a replay"
  phase = REPLAY & skid.full;

cover "replay waits for refresh"
  ROW_COMMANDS -> phase = DRAIN & refresh != READY;

cover "re-issued read in flight while a replay waits"
  phase = DRAIN & exists i: Index do isRead(i) & history[i].reissues = 1 & exists c: Channel do history[i].returns[c] = FLIGHT end end;

-- the first precharge does not wait for reads in flight
cover "replay runs with a read in flight"
  phase = REPLAY & exists i: Index do isRead(i) & exists c: Channel do history[i].returns[c] = FLIGHT end end;

cover "degraded"
  fenced[0] | fenced[1];

cover "fatal stop"
  fatal;

invariant "history write owns its buffer line"
  forall i: Index do
    isWrite(i) ->
      buffer[history[i].line].busy &
      buffer[history[i].line].address = history[i].address &
      buffer[history[i].line].value = history[i].value
  end;

invariant "buffer line has one owner"
  forall i: Index do
    forall j: Index do
      isWrite(i) & isWrite(j) & i != j -> history[i].line != history[j].line
    end &
    (isWrite(i) & skid.full & skid.kind = WR -> history[i].line != skid.line)
  end;

invariant "retired memory holds the last accepted write"
  forall a: Address do
    forall c: Channel do
      known[a] & !fenced[c] & !fatal & !writePending(a) &
      !(skid.full & skid.kind = WR & skid.address = a)
      -> dram[c].memory[a] = 0
    end
  end;

invariant "re-issues per line bounded"
  forall i: Index do isRead(i) -> history[i].reissues <= REISSUE_LIMIT end;

invariant "no replay set holds a withheld or re-issued line"
  forall i: Index do
    forall j: Index do
      isRead(i) & (history[i].waiting | history[i].reissues > 0) &
      isWrite(j) & history[j].inSet
      -> history[i].address != history[j].address
    end
  end;

liveness "withheld lines are re-issued or returned"
  waitingCount() = 0;
