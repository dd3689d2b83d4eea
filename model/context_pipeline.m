-- Session context pipeline

const
  SESSIONS: 3;
  MERGE_STAGE: 13;
  SWITCH_GAP: 1;

  -- a released piece is kept this many cycles after its last beat
  RETAIN: 12;

  -- keyed by session, so two entries serve three sessions
  TABLE_SIZE: 2;

  -- entries needed when every release is another session
  DISTINCT_SIZE: 6;

  -- C carries no data. It shares its bank with A, so a case that fails
  -- for C fails for A with the two names exchanged.
  UNTRACKED: 2;

type
  Session: 0..SESSIONS - 1;
  Bank: 0..1;
  Stage: 0..MERGE_STAGE;
  Piece: enum { PARSE, PARTIAL, SEQUENCE, SLOT };
  -- 0 is the newest copy, 1 an older one
  Lag: 0..1;
  Slot: 0..TABLE_SIZE - 1;
  Countdown: 0..RETAIN - 1;

  Beat: record
    session: Session;
    carried: array [Piece] of Lag;
  end;

  Entry: record
    session: Session;
    lag: Lag;
    keep: Countdown;
  end;

  Working: record
    session: Session;
    idle: 0..RETAIN;
  end;

var
  pipe: array [Stage] of Beat;
  bank: array [Session] of array [Piece] of Lag;
  working: array [Piece] of Working;
  table: array [Piece] of array [Slot] of Entry;

  lastRead: Session;
  mustSwitch: boolean;
  blocked: array [Bank] of 0..3;

  released: array [Countdown] of boolean;

-- layout

function BankOf(s: Session): Bank;
begin
  if s = 1 then
    return 1;
  else
    return 0;
  endif;
end;

function StageOf(p: Piece): Stage;
begin
  switch p
  case PARSE: return 4;
  case PARTIAL: return 7;
  case SEQUENCE: return 10;
  else return 11;
  endswitch;
end;

function Busy(j: Stage): boolean;
begin
  return !isundefined(pipe[j].session);
end;

function SameSession(j: Stage; k: Stage): boolean;
begin
  return Busy(j) & Busy(k) & pipe[j].session = pipe[k].session;
end;

-- a run of one session writes back from its last beat
function WritesBack(j: Stage): boolean;
begin
  return Busy(j) & !SameSession(j - 1, j);
end;

-- the beat now at stage 12 writes back in the coming cycle
function Conflict(b: Bank): boolean;
begin
  return WritesBack(MERGE_STAGE - 1)
         & BankOf(pipe[MERGE_STAGE - 1].session) = b;
end;

-- the switch gap has passed since the last beat was read
function GapPassed(): boolean;
begin
  return forall j: Stage do j >= SWITCH_GAP | !Busy(j) endforall;
end;

function MaySwitch(s: Session): boolean;
begin
  return (isundefined(lastRead) | lastRead != s)
         & GapPassed() & !Conflict(BankOf(s));
end;

-- stage tables

procedure AgeTables();
begin
  for p: Piece do
    for i: Slot do
      if !isundefined(table[p][i].session) then
        if table[p][i].keep = 0 then
          undefine table[p][i];
        else
          table[p][i].keep := table[p][i].keep - 1;
        endif;
      endif;
    endfor;

    if !isundefined(working[p].session) & working[p].idle < RETAIN then
      working[p].idle := working[p].idle + 1;
    endif;
  endfor;

  for c: Countdown do
    if c < RETAIN - 1 then
      released[c] := released[c + 1];
    else
      released[c] := false;
    endif;
  endfor;
end;

procedure Release(p: Piece);
var keep: Countdown;
    free: 0..TABLE_SIZE;
    count: 0..RETAIN;
begin
  if isundefined(working[p].session) | working[p].idle >= RETAIN then
    return;
  endif;
  keep := RETAIN - working[p].idle;

  free := TABLE_SIZE;
  for i: Slot do
    if isundefined(table[p][i].session) & free = TABLE_SIZE then
      free := i;
    endif;
  endfor;
  assert free < TABLE_SIZE "stage table overflow";
  table[p][free].session := working[p].session;
  table[p][free].lag := 0;
  table[p][free].keep := keep;

  -- count as if every release were another session
  -- Every stage sees the same releases shifted in time, so the parse stage
  -- stands for all of them.
  if p = PARSE then
    released[keep] := true;
    count := 0;
    for c: Countdown do
      if released[c] then
        count := count + 1;
      endif;
    endfor;
    assert count <= DISTINCT_SIZE "table too small for distinct sessions";
    cover "distinct-session table full" count = DISTINCT_SIZE;
  endif;
end;

-- stage use of a piece

procedure Supersede(p: Piece; s: Session);
begin
  if s = UNTRACKED then
    return;
  endif;

  bank[s][p] := 1;
  for i: Slot do
    if !isundefined(table[p][i].session) & table[p][i].session = s then
      table[p][i].lag := 1;
    endif;
  endfor;
  for j: Stage do
    if !isundefined(pipe[j].carried[p]) & pipe[j].session = s then
      pipe[j].carried[p] := 1;
    endif;
  endfor;
end;

procedure UsePiece(p: Piece);
var k: Stage;
    s: Session;
    lag: Lag;
    found: boolean;
begin
  k := StageOf(p);
  if !Busy(k) then
    return;
  endif;
  s := pipe[k].session;

  if !isundefined(working[p].session) & working[p].session = s then
    lag := 0;
  else
    -- take the own copy while the stage still holds one
    found := false;
    for i: Slot do
      if !isundefined(table[p][i].session) & table[p][i].session = s then
        cover "bypass newer than the bank" pipe[k].carried[p] > 0;
        lag := table[p][i].lag;
        undefine table[p][i];
        found := true;
      endif;
    endfor;
    if !found then
      assert !isundefined(pipe[k].carried[p]) "first beat without a fetch";
      lag := pipe[k].carried[p];
    endif;

    Release(p);
  endif;

  assert lag = 0 "stale piece used";

  -- make every other copy older
  undefine pipe[k].carried[p];
  Supersede(p, s);
  working[p].session := s;
  working[p].idle := 0;

  -- carry the piece on only from the last beat of a run
  if !SameSession(k - 1, k) then
    pipe[k].carried[p] := 0;
  endif;
end;

-- merge and write-back

procedure WriteBack();
var s: Session;
    later: boolean;
begin
  if !WritesBack(MERGE_STAGE) then
    undefine pipe[MERGE_STAGE];
    return;
  endif;
  s := pipe[MERGE_STAGE].session;

  for p: Piece do
    assert !isundefined(pipe[MERGE_STAGE].carried[p]) "merge without a piece";

    -- a later run of s past this stage will write again
    later := false;
    for j := StageOf(p) to MERGE_STAGE - 1 do
      if Busy(j) & pipe[j].session = s then
        later := true;
      endif;
    endfor;
    assert later | pipe[MERGE_STAGE].carried[p] = 0
      "write-back of an old piece";

    bank[s][p] := pipe[MERGE_STAGE].carried[p];
  endfor;
  undefine pipe[MERGE_STAGE];
end;

-- forget what no fetch can use

-- Keeping an entry longer is always safe, since an entry is never older
-- than any other copy, so the model drops entries and idle counts that no
-- fetch can need. The parse stage keeps its exact idle count, because it
-- also counts releases.
procedure Forget();
var inFlight: array [Session] of boolean;
    stale: array [Piece] of array [Session] of boolean;
    s: Session;
begin
  for t: Session do
    inFlight[t] := false;
    for p: Piece do
      stale[p][t] := bank[t][p] > 0;
    endfor;
  endfor;

  for j: Stage do
    if Busy(j) then
      s := pipe[j].session;
      inFlight[s] := true;
      for p: Piece do
        if j < StageOf(p) & !isundefined(pipe[j].carried[p]) then
          if pipe[j].carried[p] > 0 then
            stale[p][s] := true;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  for p: Piece do
    for i: Slot do
      if !isundefined(table[p][i].session) then
        assert table[p][i].lag = 0 "stage table holds an old piece";
        if !stale[p][table[p][i].session] then
          undefine table[p][i];
        endif;
      endif;
    endfor;

    if p != PARSE & !isundefined(working[p].session) then
      s := working[p].session;
      if !inFlight[s] & s != lastRead then
        undefine working[p];
      elsif !stale[p][s] then
        working[p].idle := RETAIN;
      endif;
    endif;
  endfor;
end;

-- named cases

procedure NameCases(s: Session);
var first: Stage;
begin
  first := 0;
  while first < MERGE_STAGE & !Busy(first) do
    first := first + 1;
  endwhile;

  cover "switch after an empty FIFO"
    !Busy(0) & !Busy(1) & blocked[BankOf(s)] = 0;
  cover "switch held by a bank conflict" blocked[BankOf(s)] = 2;
  cover "return after a one-beat run"
    first < MERGE_STAGE - 1 & !SameSession(first, first + 1)
    & exists j: Stage do Busy(j) & pipe[j].session = s endexists;
  cover "return across two other sessions"
    forall t: Session do
      exists j: Stage do Busy(j) & pipe[j].session = t endexists
    endforall;

  -- one beat at cycle 0, three of another session at 3 to 5, return at 8
  cover "return eight cycles later"
    !Busy(0) & !Busy(1) & SameSession(2, 3) & SameSession(3, 4)
    & !Busy(5) & !Busy(6) & Busy(7) & pipe[7].session = s
    & pipe[2].session != s & !Busy(8);
end;

-- one core cycle

procedure Cycle(read: boolean; s: Session);
var switching: boolean;
begin
  -- count cycles in which a waiting switch could not be read
  for b: Bank do
    if !read
       & (exists t: Session do
            BankOf(t) = b & (isundefined(lastRead) | lastRead != t)
          endexists)
       & !(GapPassed() & !Conflict(b)) then
      blocked[b] := blocked[b] + 1;
      assert blocked[b] <= 2 "switch costs more than two cycles";
    else
      blocked[b] := 0;
    endif;
  endfor;

  -- advance every stage
  for j := MERGE_STAGE to 1 by -1 do
    pipe[j] := pipe[j - 1];
  endfor;
  undefine pipe[0];
  AgeTables();

  -- read and fetch on a switch
  if read then
    switching := isundefined(lastRead) | lastRead != s;
    pipe[0].session := s;
    if switching then
      for p: Piece do
        pipe[0].carried[p] := bank[s][p];
      endfor;
    endif;
    lastRead := s;
  endif;

  for p: Piece do
    UsePiece(p);
  endfor;
  WriteBack();
  Forget();
end;

-- start

startstate "reset"
begin
  for s: Session do
    for p: Piece do
      bank[s][p] := 0;
    endfor;
  endfor;
  for c: Countdown do
    released[c] := false;
  endfor;
  mustSwitch := false;
  for b: Bank do
    blocked[b] := 0;
  endfor;
end;

-- inputs

-- The FIFO runs empty for at most one cycle beyond the switch gap, except
-- before the first beat.
rule "FIFO empty or switch waiting"
  isundefined(lastRead)
  | (exists j: Stage do j <= SWITCH_GAP & Busy(j) endexists)
  | (exists t: Session do t != lastRead & !MaySwitch(t) endexists)
==>
begin
  Cycle(false, 0);
  mustSwitch := !isundefined(lastRead);
end;

-- the ring command that opens a session is read like a beat
rule "beat or open command of the same session"
  !isundefined(lastRead) & !mustSwitch
==>
begin
  Cycle(true, lastRead);
end;

ruleset s: Session do
  rule "beat or open command of another session"
    MaySwitch(s)
  ==>
  begin
    NameCases(s);
    Cycle(true, s);
    mustSwitch := false;
  end;
end;
