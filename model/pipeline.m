const
  ADDRESS_COUNT: 2;
  LINE_COUNT: 2;
  HISTORY_DEPTH: 2;
  REISSUE_LIMIT: 1;

  -- cycles, scaled down from the configured values
  WRITE_LEAD: 1;
  WINDOW: 2;
  LATENCY_0: 2;
  LATENCY_1: 3;
  LATE_LIMIT: 2;
  REFRESH_BUSY: 2;
  REFRESH_QUIET: 1;
  -- bus cycles of a re-issue sequence after its RD (PRE and the row restore)
  REISSUE_TAIL: 2;

  -- rules of the design, each set to false to reproduce its counterexample
  MATCH_BY_ARRIVAL: true;
  HOLD_READ_BEHIND_WRITE: true;
  FREEZE_AT_ALERT: true;
  RESTART_WINDOW: true;
  NEVER_FENCE_LAST: true;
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
  Index: 0..HISTORY_DEPTH - 1;
  Count: 0..HISTORY_DEPTH;
  -- reads accepted ahead of a read and not yet returned
  Rank: 0..HISTORY_DEPTH;
  Age: 0..2;
  Mask: 0..3;
  Timer: 0..3;
  Due: -LATE_LIMIT..LATENCY_1;
  Stage: 0..LATENCY_1 - 1;

  Command: enum { NOP, RD, WR, REF };
  WordState: enum { NONE, FLIGHT, CLEAN, BAD, MISSING };
  Outcome: enum { GOOD_WORD, BAD_WORD, NO_WORD };
  Phase: enum { IDLE, DRAIN, REPLAY_ACT, REPLAY_WR, REPLAY_PRE, CLOSE, RESTORE };
  Refresh: enum { READY, BUSY, QUIET };

  Word: record
    valid: boolean;
    address: Address;
    value: Age;
  end;

  Entry: record
    kind: Command;
    address: Address;
    value: Age;
    line: Line;
    lead: Timer;
    dataLeft: boolean;
    window: Timer;
    retired: array[Channel] of boolean;
    failed: array[Channel] of boolean;
    inSet: boolean;
    replayed: boolean;
    checked: boolean;
    due: array[Channel] of Due;
    returns: array[Channel] of WordState;
    word: array[Channel] of Word;
    reissues: 0..REISSUE_LIMIT + 1;
    waiting: boolean;
    done: boolean;
    rank: Rank;
  end;

var
  history: array[Index] of Entry;
  historyCount: Count;
  skid: record
    full: boolean;
    kind: Command;
    address: Address;
    line: Line;
    checked: boolean;
    rank: Rank;
  end;
  buffer: array[Line] of record
    busy: boolean;
    address: Address;
    value: Age;
  end;
  memory: array[Channel] of array[Address] of Age;
  returnPipe: array[Channel] of array[Stage] of Word;
  refresh: Refresh;
  refreshTimer: Timer;
  phase: Phase;
  reissueTail: 0..REISSUE_TAIL;
  fenced: array[Channel] of boolean;
  fatal: boolean;
  known: array[Address] of boolean;

function other(c: Channel): Channel;
begin
  return 1 - c;
end;

function latency(c: Channel): Due;
begin
  return (c = 0 ? LATENCY_0 : LATENCY_1);
end;

function inMask(m: Mask; c: Channel): boolean;
begin
  return (c = 0 ? m % 2 = 1 : m >= 2);
end;

function older(v: Age): Age;
begin
  return (v = 2 ? 2 : v + 1);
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

function dataOutstanding(): boolean;
begin
  return exists i: Index do isWrite(i) & !history[i].dataLeft end;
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

function replayWindowOpen(c: Channel): boolean;
begin
  return exists i: Index do
    isWrite(i) & history[i].replayed & !history[i].retired[c]
  end;
end;

function lastAlertCycle(c: Channel): boolean;
begin
  return exists i: Index do
    isWrite(i) & history[i].failed[c] & history[i].dataLeft &
    history[i].window = 1 & !history[i].inSet
  end;
end;

function alertPossible(c: Channel): boolean;
begin
  return !fenced[c] & exists i: Index do isWrite(i) & history[i].failed[c] end;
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
  undefine buffer[l];
  buffer[l].busy := false;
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

procedure ageData(a: Address);
begin
  for c: Channel do
    memory[c][a] := older(memory[c][a]);
    for s: Stage do
      if returnPipe[c][s].valid then
        if returnPipe[c][s].address = a then
          returnPipe[c][s].value := older(returnPipe[c][s].value);
        end;
      end;
    end;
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
      if history[i].address = a & (history[i].kind = WR | history[i].checked) then
        history[i].value := older(history[i].value);
      end;
      if history[i].kind = RD then
        for c: Channel do
          if history[i].returns[c] = CLEAN | history[i].returns[c] = BAD then
            if history[i].word[c].address = a then
              history[i].word[c].value := older(history[i].word[c].value);
            end;
          end;
        end;
      end;
    end;
  end;
end;

procedure forget(a: Address);
begin
  known[a] := false;
  for c: Channel do
    memory[c][a] := 2;
  end;
end;

procedure clearPipe(c: Channel);
begin
  for s: Stage do
    undefine returnPipe[c][s];
    returnPipe[c][s].valid := false;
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
  for c: Channel do
    clearPipe(c);
  end;
  phase := IDLE;
  reissueTail := 0;
end;

procedure fence(c: Channel);
begin
  if fenced[other(c)] & NEVER_FENCE_LAST then
    stop();
  elsif !fenced[c] then
    fenced[c] := true;
    clearPipe(c);
    for i: Index do
      if isWrite(i) then
        history[i].retired[c] := true;
        history[i].failed[c] := false;
      elsif isRead(i) then
        history[i].returns[c] := NONE;
        undefine history[i].due[c];
        undefine history[i].word[c];
      end;
    end;
    collect();
  end;
end;

procedure retire(k: Index);
begin
  for c: Channel do
    if history[k].failed[c] then
      error "write retired with its alert outstanding";
    end;
    history[k].retired[c] := true;
  end;
  undefine history[k].window;
  collect();
end;

function replayTarget(): Count;
begin
  for j: Index do
    if isWrite(j) then
      if history[j].inSet then
        return j;
      end;
    end;
  end;
  return HISTORY_DEPTH;
end;

procedure issueRead(i: Index);
begin
  for c: Channel do
    if fenced[c] then
      history[i].returns[c] := NONE;
    else
      history[i].returns[c] := FLIGHT;
      history[i].due[c] := latency(c);
      returnPipe[c][latency(c) - 1].valid := true;
      returnPipe[c][latency(c) - 1].address := history[i].address;
      returnPipe[c][latency(c) - 1].value := memory[c][history[i].address];
    end;
  end;
end;

procedure sequencerCommand();
begin
  if refresh = BUSY then
    error "sequencer command during refresh";
  end;
end;

procedure takeReplaySet();
begin
  for j: Index do
    if isWrite(j) then
      history[j].inSet := REPLAY_ALL_UNRETIRED | history[j].dataLeft;
      history[j].replayed := false;
    end;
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
      memory[c][a] := 0;
    end;
    clearPipe(c);
    fenced[c] := false;
  end;
  for a: Address do
    known[a] := true;
  end;
  refresh := READY;
  undefine refreshTimer;
  phase := IDLE;
  reissueTail := 0;
  fatal := false;
end;

-- one core cycle
ruleset command: Command; a: Address;
        outcome0: Outcome; outcome1: Outcome;
        alerts: Mask; failures: Mask; threshold: boolean; reissueFirst: boolean;
        pick: Index do
  rule "cycle"
    !fatal &
    (pick > 0 -> exists j: Index do j >= pick & isRead(j) end) &
    (command != NOP -> !skid.full & phase = IDLE & refresh != BUSY) &
    (command = WR -> exists l: Line do !buffer[l].busy end) &
    (forall c: Channel do
       (inMask(alerts, c) -> alertPossible(c)) &
       (lastAlertCycle(c) & !fenced[c] -> inMask(alerts, c))
     end) &
    (failures != 0 ->
       exists i: Index do isWrite(i) & !history[i].dataLeft & history[i].lead = 1 end) &
    (outcome0 != GOOD_WORD -> !fenced[0] & returnPipe[0][0].valid) &
    (outcome1 != GOOD_WORD -> !fenced[1] & returnPipe[1][0].valid) &
    (threshold -> outcome0 != GOOD_WORD | outcome1 != GOOD_WORD | alerts != 0)
  ==>
  var arriving: array[Channel] of Word;
  var outcome: array[Channel] of Outcome;
  var running: boolean;
  var good: boolean;
  var word: Word;
  var target: Index;
  var matched: boolean;
  var busUsed: boolean;
  var tail: boolean;
  var reissueFree: boolean;
  var returned: boolean;
  var chosen: Index;
  var free: Line;
  begin
    outcome[0] := outcome0;
    outcome[1] := outcome1;

    -- return pipes shift
    for c: Channel do
      if !fenced[c] then
        arriving[c] := returnPipe[c][0];
        if outcome[c] = NO_WORD then
          arriving[c].valid := false;
        end;
        for s: Stage do
          if s < LATENCY_1 - 1 then
            returnPipe[c][s] := returnPipe[c][s + 1];
          end;
        end;
        undefine returnPipe[c][LATENCY_1 - 1];
        returnPipe[c][LATENCY_1 - 1].valid := false;
      end;
    end;

    -- read slots, matched by expected arrival or by order
    for c: Channel do
      if !fenced[c] then
        matched := false;
        for i: Index do
          if isRead(i) then
            if history[i].returns[c] = FLIGHT then
              if history[i].due[c] > -LATE_LIMIT then
                history[i].due[c] := history[i].due[c] - 1;
              end;
              if MATCH_BY_ARRIVAL then
                if history[i].due[c] = 0 then
                  if arriving[c].valid then
                    matched := true;
                    history[i].word[c] := arriving[c];
                    history[i].returns[c] := (outcome[c] = BAD_WORD ? BAD : CLEAN);
                  else
                    history[i].returns[c] := MISSING;
                  end;
                  undefine history[i].due[c];
                end;
              else
                if arriving[c].valid & !matched then
                  matched := true;
                  history[i].word[c] := arriving[c];
                  history[i].returns[c] := (outcome[c] = BAD_WORD ? BAD : CLEAN);
                  undefine history[i].due[c];
                elsif history[i].due[c] = -LATE_LIMIT then
                  history[i].returns[c] := MISSING;
                  undefine history[i].due[c];
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- alerts, judged against the phase at the start of the cycle
    running := phase != IDLE & phase != DRAIN;
    for c: Channel do
      if inMask(alerts, c) & !fenced[c] & !fatal then
        for i: Index do
          if isWrite(i) then
            history[i].failed[c] := false;
          end;
        end;
        if running | replayWindowOpen(c) then
          fence(c);
        else
          -- while a replay waits the alert is only counted
          if phase = IDLE then
            phase := DRAIN;
            if FREEZE_AT_ALERT then
              takeReplaySet();
            end;
          end;
          if threshold then
            fence(c);
          end;
        end;
      end;
    end;

    -- error counts
    if threshold & !fatal then
      for c: Channel do
        if outcome[c] != GOOD_WORD & !fatal then
          fence(c);
        end;
      end;
    end;

    if fatal then
      return;
    end;

    -- compare and select
    for k := HISTORY_DEPTH - 1 to 0 by -1 do
      if isRead(k) then
        if !history[k].waiting & !history[k].done &
           (forall c: Channel do history[k].returns[c] != FLIGHT end) &
           (exists c: Channel do history[k].returns[c] != NONE end) then
          good := false;
          for c: Channel do
            if history[k].returns[c] = CLEAN then
              if history[k].returns[other(c)] = CLEAN then
                good := history[k].word[c] = history[k].word[other(c)];
              else
                good := history[k].returns[other(c)] = NONE |
                        history[k].returns[other(c)] = BAD;
              end;
              word := history[k].word[c];
            end;
          end;
          if good then
            if history[k].checked &
               (word.address != history[k].address | word.value != history[k].value) then
              error "wrong or stale data returned with good status";
            end;
          elsif history[k].reissues < REISSUE_LIMIT | !LIMIT_REISSUES then
            history[k].waiting := true;
          end;
          history[k].done := !history[k].waiting;
          if history[k].done then
            history[k].checked := false;
            undefine history[k].value;
          end;
          for c: Channel do
            history[k].returns[c] := NONE;
            undefine history[k].word[c];
          end;
        end;
      end;
    end;

    -- host return, one line a cycle in read order
    returned := false;
    for k: Index do
      if isRead(k) & !returned then
        if history[k].done then
          returned := true;
          returnRead(k);
        elsif KEEP_RETURN_ORDER then
          returned := true;
        end;
      end;
    end;

    -- alert windows
    for k := HISTORY_DEPTH - 1 to 0 by -1 do
      if isWrite(k) then
        if history[k].dataLeft & !isundefined(history[k].window) then
          if history[k].inSet then
            if !RESTART_WINDOW & history[k].window > 0 then
              history[k].window := history[k].window - 1;
            end;
          elsif history[k].window > 0 then
            history[k].window := history[k].window - 1;
            if history[k].window = 0 then
              retire(k);
            end;
          end;
        end;
      end;
    end;

    -- write data leaves
    for i: Index do
      if isWrite(i) then
        if !history[i].dataLeft then
          if history[i].lead > 0 then
            history[i].lead := history[i].lead - 1;
          end;
          if history[i].lead = 0 then
            history[i].dataLeft := true;
            undefine history[i].lead;
            if RESTART_WINDOW | isundefined(history[i].window) then
              history[i].window := WINDOW;
            end;
            for c: Channel do
              if !fenced[c] then
                if inMask(failures, c) then
                  history[i].failed[c] := true;
                else
                  memory[c][history[i].address] := buffer[history[i].line].value;
                end;
              end;
            end;
            if history[i].window = 0 then
              retire(i);
            end;
          end;
        end;
      end;
    end;

    -- refresh timers
    switch refresh
    case BUSY:
      refreshTimer := refreshTimer - 1;
      if refreshTimer = 0 then
        refresh := QUIET;
        refreshTimer := REFRESH_QUIET;
      end;
    case QUIET:
      refreshTimer := refreshTimer - 1;
      if refreshTimer = 0 then
        refresh := READY;
        undefine refreshTimer;
      end;
    endswitch;

    -- replay sequencer owns the command bus
    tail := reissueTail > 0;
    if tail then
      sequencerCommand();
      reissueTail := reissueTail - 1;
    end;
    busUsed := phase != IDLE | tail;
    switch phase
    case DRAIN:
      if !tail &
         (WAIT_FOR_REFRESH -> refresh = READY) &
         (REPLAY_ALL_UNRETIRED -> !dataOutstanding()) then
        sequencerCommand();
        if dataOutstanding() then
          error "precharge while write data is outstanding";
        end;
        if !FREEZE_AT_ALERT then
          takeReplaySet();
        end;
        phase := (replayTarget() < HISTORY_DEPTH ? REPLAY_ACT : CLOSE);
      end;
    case REPLAY_ACT:
      sequencerCommand();
      phase := REPLAY_WR;
    case REPLAY_WR:
      sequencerCommand();
      phase := REPLAY_PRE;
      if replayTarget() < HISTORY_DEPTH then
        target := replayTarget();
        if !buffer[history[target].line].busy |
           buffer[history[target].line].address != history[target].address then
          error "replay reads a line that was freed";
        end;
        history[target].inSet := false;
        history[target].replayed := true;
        history[target].dataLeft := false;
        history[target].lead := WRITE_LEAD;
        if RESTART_WINDOW then
          undefine history[target].window;
        end;
        for c: Channel do
          history[target].retired[c] := fenced[c];
        end;
      end;
    case REPLAY_PRE:
      if !dataOutstanding() then
        sequencerCommand();
        phase := (replayTarget() < HISTORY_DEPTH ? REPLAY_ACT : CLOSE);
      end;
    case CLOSE:
      sequencerCommand();
      phase := RESTORE;
    case RESTORE:
      sequencerCommand();
      phase := IDLE;
    endswitch;

    -- read reissue, also while a replay waits, for a re-issue that the sequencer took first
    reissueFree := !busUsed | (reissueFirst & phase = DRAIN & !tail);
    if !TAKE_ANY_WAITING & waitingCount() > 1 then
      reissueFree := false;
    end;
    if reissueFree & (WAIT_FOR_REFRESH -> refresh = READY) then
      -- any waiting line may go, the picked one if it waits, else the lowest
      chosen := pick;
      if !(isRead(chosen) & history[chosen].waiting) then
        for k := HISTORY_DEPTH - 1 to 0 by -1 do
          if isRead(k) then
            if history[k].waiting then
              chosen := k;
            end;
          end;
        end;
      end;
      if isRead(chosen) & history[chosen].waiting then
        sequencerCommand();
        busUsed := true;
        history[chosen].waiting := false;
        history[chosen].reissues := history[chosen].reissues + 1;
        issueRead(chosen);
        reissueTail := REISSUE_TAIL;
      end;
    end;

    -- command mirror
    if !busUsed & skid.full then
      switch skid.kind
      case REF:
        refresh := BUSY;
        refreshTimer := REFRESH_BUSY;
        undefine skid;
        skid.full := false;
      case RD:
        if historyCount < HISTORY_DEPTH &
           (HOLD_READ_BEHIND_WRITE -> !writePending(skid.address)) then
          target := historyCount;
          historyCount := historyCount + 1;
          history[target].kind := RD;
          history[target].address := skid.address;
          history[target].checked := skid.checked;
          if skid.checked then
            history[target].value := 0;
          end;
          history[target].reissues := 0;
          history[target].waiting := false;
          history[target].done := false;
          history[target].rank := skid.rank;
          issueRead(target);
          undefine skid;
          skid.full := false;
        end;
      case WR:
        if historyCount < HISTORY_DEPTH &
           (HOLD_WRITE_BEHIND_READ -> !readPending(skid.address)) then
          target := historyCount;
          historyCount := historyCount + 1;
          history[target].kind := WR;
          history[target].address := skid.address;
          history[target].line := skid.line;
          history[target].value := buffer[skid.line].value;
          history[target].lead := WRITE_LEAD;
          history[target].dataLeft := false;
          history[target].inSet := false;
          history[target].replayed := false;
          for c: Channel do
            history[target].retired[c] := fenced[c];
            history[target].failed[c] := false;
          end;
          undefine skid;
          skid.full := false;
        end;
      endswitch;
    end;

    -- host interface accepts
    switch command
    case RD:
      skid.full := true;
      skid.kind := RD;
      skid.address := a;
      skid.checked := known[a];
      skid.rank := readCount();
    case WR:
      for l: Line do
        if !buffer[l].busy then
          free := l;
        end;
      end;
      ageData(a);
      buffer[free].busy := true;
      buffer[free].address := a;
      buffer[free].value := 0;
      known[a] := true;
      skid.full := true;
      skid.kind := WR;
      skid.address := a;
      skid.line := free;
    case REF:
      skid.full := true;
      skid.kind := REF;
    endswitch;
  end;
end;

-- core reset after a fence or the fatal stop
rule "core reset"
  (fatal | fenced[0] | fenced[1]) & historyCount = 0 & !skid.full & phase = IDLE &
  reissueTail = 0
==>
begin
  refresh := READY;
  undefine refreshTimer;
  for c: Channel do
    fenced[c] := false;
    clearPipe(c);
  end;
  if REWRITE_AFTER_RESET then
    for a: Address do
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

-- at depth 2 with one re-issue a withheld line is taken before a second one is withheld
cover "two lines wait for re-issue"
  (HISTORY_DEPTH = 2 & REISSUE_LIMIT = 1) | waitingCount() >= 2;

cover "replay runs while a line waits"
  phase != IDLE & phase != DRAIN & waitingCount() > 0;

cover "compared read waits behind a re-issued read"
  exists i: Index do
    isRead(i) & history[i].done &
    exists j: Index do
      j < i & isRead(j) & !history[j].done &
      (history[j].waiting | history[j].reissues > 0)
    end
  end;

cover "re-issued read in flight while a replay waits"
  phase = DRAIN & exists i: Index do isRead(i) & history[i].reissues = 1 & exists c: Channel do history[i].returns[c] = FLIGHT end end;

-- the first precharge does not wait for reads in flight
cover "replay runs with a read in flight"
  phase != IDLE & phase != DRAIN & exists i: Index do isRead(i) & exists c: Channel do history[i].returns[c] = FLIGHT end end;

cover "read held behind a write"
  skid.full & skid.kind = RD & writePending(skid.address);

cover "write held behind a read"
  skid.full & skid.kind = WR & readPending(skid.address);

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

invariant "retired memory holds the last accepted write"
  forall a: Address do
    forall c: Channel do
      known[a] & !fenced[c] & !fatal & !writePending(a) &
      !(skid.full & skid.kind = WR & skid.address = a)
      -> memory[c][a] = 0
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
