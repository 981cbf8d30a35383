const
  BANKS: 2;
  PIPES: 2;
  INDICES: 4;
  ENTRIES: 2;
  DEPTH: 4;
  TOP: 3;
  EVENTS: 2;
  TABLE_WRITES: 1;
  LOOKUP_RUN: 2;
  WAIT_LIMIT: 6;

type
  index_t: 0..INDICES-1;
  bank_t: 0..BANKS-1;
  pipe_t: 0..PIPES-1;
  slot_t: 0..ENTRIES-1;
  version_t: 0..TOP;
  event_id: 0..EVENTS;
  request_t: 0..INDICES;
  mask_t: 0..(1 << INDICES)-1;

  -- owner PIPES is the table port, event 0 marks a table write
  entry_t: record
    index: index_t;
    version: version_t;
    owner: 0..PIPES;
    event: event_id;
  end;

  stage_t: record
    index: index_t;
    version: version_t;
  end;

  pipeline_t: record
    stage: array [0..DEPTH-1] of stage_t;
    pending: array [bank_t] of boolean;
    wait: 0..WAIT_LIMIT;
  end;

var
  cycle: bank_t;
  sram: array [index_t] of version_t;
  buffer: array [slot_t] of entry_t;
  pipe: array [pipe_t] of pipeline_t;

  lookup_request: request_t;
  lookup_read: stage_t;
  lookup_run: array [bank_t] of 0..LOOKUP_RUN;

  event_active: boolean;
  event_no: event_id;
  marked: array [index_t] of boolean;
  rewritten: array [index_t] of boolean;
  table_busy: boolean;
  table_wait: 0..WAIT_LIMIT;
  table_writes_left: 0..TABLE_WRITES;
  resets_left: 0..1;

  -- newest codeword of each index that has entered the buffer
  committed: array [index_t] of version_t;

function bank_of(i: index_t): bank_t;
begin
  return i % BANKS;
end;

function pipe_of(i: index_t): pipe_t;
begin
  return i / BANKS;
end;

function hit(i: index_t): 0..ENTRIES;
begin
  for s: slot_t do
    if !isundefined(buffer[s].index) & buffer[s].index = i then
      return s;
    end;
  end;
  return ENTRIES;
end;

function visible(i: index_t): version_t;
begin
  if hit(i) != ENTRIES then
    return buffer[hit(i)].version;
  end;
  return sram[i];
end;

function free_slots(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for s: slot_t do
    if isundefined(buffer[s].index) then
      n := n + 1;
    end;
  end;
  return n;
end;

function owned_entry(k: 0..PIPES; b: bank_t): 0..ENTRIES;
begin
  for s: slot_t do
    if !isundefined(buffer[s].index) & buffer[s].owner = k & bank_of(buffer[s].index) = b then
      return s;
    end;
  end;
  return ENTRIES;
end;

function pipe_busy(k: pipe_t): boolean;
begin
  return (exists b: bank_t do pipe[k].pending[b] | owned_entry(k, b) != ENTRIES end)
         | (exists d: 0..DEPTH-1 do !isundefined(pipe[k].stage[d].index) end);
end;

function event_entries(): boolean;
begin
  return exists s: slot_t do !isundefined(buffer[s].index) & buffer[s].event = event_no & buffer[s].event != 0 end;
end;

function lane_done_ready(): boolean;
begin
  return event_active
         & (forall k: pipe_t do
              (forall b: bank_t do !pipe[k].pending[b] end)
              & (forall d: 0..DEPTH-1 do isundefined(pipe[k].stage[d].index) end)
            end)
         & !event_entries();
end;

procedure reset_lane();
begin
  for i: index_t do
    committed[i] := sram[i];
    marked[i] := false;
    rewritten[i] := false;
  end;
  undefine buffer;
  for k: pipe_t do
    undefine pipe[k].stage;
    for b: bank_t do
      pipe[k].pending[b] := false;
    end;
    pipe[k].wait := 0;
  end;
  lookup_request := INDICES;
  undefine lookup_read;
  for b: bank_t do
    lookup_run[b] := 0;
  end;
  event_active := false;
  table_busy := false;
  table_wait := 0;
  cycle := 0;
end;

startstate
begin
  for i: index_t do
    sram[i] := 0;
  end;
  event_no := 0;
  table_writes_left := TABLE_WRITES;
  resets_left := 1;
  reset_lane();
end;

-- one rule firing is one clk_core edge

procedure clock(request: request_t; start: mask_t; table_index: request_t);
var
  lookup_bank: 0..BANKS;
  value: version_t;
  stall: array [pipe_t] of boolean;
  free: 0..ENTRIES;
  used: array [bank_t] of boolean;
  choice: array [pipe_t] of 0..BANKS;
  read: array [pipe_t] of stage_t;
  moved: array [pipe_t] of stage_t;
  leaving: array [slot_t] of boolean;
  progress: array [pipe_t] of boolean;
  drained: boolean;
  claim: bank_t;
  s: 0..ENTRIES;
  i: index_t;
begin
  -- lookup in flight: address latched now, result of the one before
  if lookup_request = INDICES then
    lookup_bank := BANKS;
  else
    lookup_bank := bank_of(lookup_request);
  end;
  if !isundefined(lookup_read.index) then
    i := lookup_read.index;
    if hit(i) != ENTRIES then
      value := buffer[hit(i)].version;
    else
      value := lookup_read.version;
    end;
    assert value = committed[i] "lookup returned an old entry";
  end;

  -- re-encoded groups need a buffer entry, counted before this edge frees any
  free := free_slots();
  for k: pipe_t do
    stall[k] := false;
    if !isundefined(pipe[k].stage[DEPTH-1].index) & hit(pipe[k].stage[DEPTH-1].index) = ENTRIES then
      if free = 0 then
        stall[k] := true;
      else
        free := free - 1;
      end;
    end;
  end;

  -- bank arbitration: lookup, then first claims, then fallback
  for b: bank_t do
    used[b] := false;
  end;
  for k: pipe_t do
    choice[k] := BANKS;
    progress[k] := false;
    undefine read[k];
    undefine moved[k];
  end;
  for k: pipe_t do
    claim := (k + cycle) % BANKS;
    if claim != lookup_bank
       & (owned_entry(k, claim) != ENTRIES | (pipe[k].pending[claim] & !stall[k])) then
      choice[k] := claim;
      used[claim] := true;
    end;
  end;
  for k: pipe_t do
    if choice[k] = BANKS then
      for b: bank_t do
        if choice[k] = BANKS & b != lookup_bank & !used[b]
           & (owned_entry(k, b) != ENTRIES | (pipe[k].pending[b] & !stall[k])) then
          choice[k] := b;
          used[b] := true;
        end;
      end;
    end;
  end;

  -- bank accesses of the pipelines, write-back first
  for s2: slot_t do
    leaving[s2] := false;
  end;
  for k: pipe_t do
    if choice[k] != BANKS then
      progress[k] := true;
      s := owned_entry(k, choice[k]);
      if s != ENTRIES then
        leaving[s] := true;
      else
        read[k].index := k * BANKS + choice[k];
        read[k].version := sram[k * BANKS + choice[k]];
        pipe[k].pending[choice[k]] := false;
      end;
    end;
  end;

  -- table writes drain in bank cycles nobody else uses
  drained := false;
  for b: bank_t do
    if b != lookup_bank & !used[b] then
      s := owned_entry(PIPES, b);
      if s != ENTRIES then
        leaving[s] := true;
        drained := true;
      end;
    end;
  end;

  -- read register: buffered codeword wins over the SRAM word
  for k: pipe_t do
    if !stall[k] & !isundefined(pipe[k].stage[0].index) then
      i := pipe[k].stage[0].index;
      moved[k].index := i;
      if hit(i) != ENTRIES then
        moved[k].version := buffer[hit(i)].version;
      else
        moved[k].version := pipe[k].stage[0].version;
      end;
      assert moved[k].version = committed[i] "rewrite read an old entry";
    end;
  end;

  -- SRAM writes at this edge
  for s2: slot_t do
    if leaving[s2] then
      sram[buffer[s2].index] := buffer[s2].version;
    end;
  end;

  -- re-encoded groups enter the buffer; a replaced entry stays until written again
  for k: pipe_t do
    if !stall[k] & !isundefined(pipe[k].stage[DEPTH-1].index) then
      i := pipe[k].stage[DEPTH-1].index;
      assert marked[i] & !rewritten[i] "group rewritten twice or unmarked";
      assert pipe[k].stage[DEPTH-1].version < TOP "version bound";
      rewritten[i] := true;
      committed[i] := pipe[k].stage[DEPTH-1].version + 1;
      progress[k] := true;
      s := hit(i);
      if s != ENTRIES then
        buffer[s].version := committed[i];
        buffer[s].owner := k;
        buffer[s].event := event_no;
        leaving[s] := false;
      else
        for s2: slot_t do
          if s = ENTRIES & isundefined(buffer[s2].index) & !leaving[s2] then
            s := s2;
          end;
        end;
        assert s != ENTRIES "no free buffer entry";
        buffer[s].index := i;
        buffer[s].version := committed[i];
        buffer[s].owner := k;
        buffer[s].event := event_no;
      end;
    end;
  end;
  for s2: slot_t do
    if leaving[s2] then
      undefine buffer[s2];
    end;
  end;

  -- advance the pipelines
  for k: pipe_t do
    if !stall[k] then
      for d := DEPTH-1 to 2 by -1 do
        pipe[k].stage[d] := pipe[k].stage[d-1];
      end;
      pipe[k].stage[1] := moved[k];
      pipe[k].stage[0] := read[k];
    end;
  end;

  -- lookup pipeline
  if lookup_request = INDICES then
    undefine lookup_read;
  else
    lookup_read.index := lookup_request;
    lookup_read.version := sram[lookup_request];
  end;
  lookup_request := request;
  for b: bank_t do
    if request != INDICES & bank_of(request) = b then
      lookup_run[b] := lookup_run[b] + 1;
    else
      lookup_run[b] := 0;
    end;
  end;

  -- lane_done and the table response
  if lane_done_ready() then
    for j: index_t do
      assert !marked[j] | rewritten[j] "lane_done before every marked group was rewritten";
    end;
    event_active := false;
  end;
  if table_busy & (forall b: bank_t do owned_entry(PIPES, b) = ENTRIES end) then
    table_busy := false;
  end;

  -- progress bound
  for k: pipe_t do
    if pipe_busy(k) & !progress[k] then
      assert pipe[k].wait + 1 < WAIT_LIMIT "rewrite pipeline starved";
      pipe[k].wait := pipe[k].wait + 1;
    else
      pipe[k].wait := 0;
    end;
  end;
  if table_busy & !drained then
    assert table_wait + 1 < WAIT_LIMIT "table write starved";
    table_wait := table_wait + 1;
  else
    table_wait := 0;
  end;

  -- new event or table write, only while the lane is idle
  if start != 0 then
    event_no := event_no + 1;
    event_active := true;
    for j: index_t do
      marked[j] := ((start >> j) & 1) = 1;
      rewritten[j] := false;
      if marked[j] then
        pipe[pipe_of(j)].pending[bank_of(j)] := true;
      end;
    end;
  end;
  if table_index != INDICES then
    assert committed[table_index] < TOP "version bound";
    committed[table_index] := committed[table_index] + 1;
    s := hit(table_index);
    if s = ENTRIES then
      for s2: slot_t do
        if s = ENTRIES & isundefined(buffer[s2].index) then
          s := s2;
        end;
      end;
      buffer[s].index := table_index;
    end;
    buffer[s].version := committed[table_index];
    buffer[s].owner := PIPES;
    buffer[s].event := 0;
    table_writes_left := table_writes_left - 1;
    table_busy := true;
  end;

  cycle := (cycle + 1) % BANKS;
end;

function lane_idle(): boolean;
begin
  return !event_active & !table_busy;
end;

ruleset request: request_t do
  rule "cycle"
    request = INDICES | lookup_run[bank_of(request)] < LOOKUP_RUN
  ==>
  begin
    clock(request, 0, INDICES);
  end;

  ruleset start: mask_t do
    rule "cycle, event starts"
      start != 0 & lane_idle() & event_no < EVENTS
      & (request = INDICES | lookup_run[bank_of(request)] < LOOKUP_RUN)
    ==>
    begin
      clock(request, start, INDICES);
    end;
  end;

  ruleset table_index: index_t do
    rule "cycle, table write"
      lane_idle() & table_writes_left > 0 & free_slots() > 0
      & (request = INDICES | lookup_run[bank_of(request)] < LOOKUP_RUN)
    ==>
    begin
      clock(request, 0, table_index);
    end;
  end;
end;

rule "core reset"
  resets_left > 0
==>
begin
  for s: slot_t do
    if !isundefined(buffer[s].index) then
      assert (event_active & buffer[s].event = event_no & buffer[s].event != 0)
             | (table_busy & buffer[s].event = 0)
             "core reset loses finished work";
    end;
  end;
  resets_left := 0;
  reset_lane();
end;

invariant "no codeword goes back"
  forall i: index_t do visible(i) = committed[i] end;
