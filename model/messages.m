const
  LANES: 1;
  EVENTS: 2;
  SLICES: 2;
  QUEUE: 2;
  BUFFER: 2;
  FIFO: 2;
  COMPLETIONS: 1;
  COMMANDS: 2;
  RESETS: 1;

type
  lane_t: 0..LANES-1;
  event_t: 1..EVENTS;
  event_id: 0..EVENTS;
  command_t: 1..COMMANDS;
  command_id: 0..COMMANDS;
  owner_t: 1..EVENTS+COMMANDS;
  budget_t: 0..RESETS;
  pattern_t: 0..(1 << LANES)-1;

  event_state: enum { EV_NONE, EV_QUEUED, EV_RUNNING, EV_COMPLETED, EV_DELIVERED, EV_DROPPED };
  command_state: enum { CMD_NONE, CMD_REJECTED, CMD_BUSY, CMD_DONE, CMD_ABORTED, CMD_CUT };
  result_t: enum { RESULT_DONE, RESULT_ABORTED };

  core_phase_t: enum { CORE_RUN, CORE_GATED, CORE_RESET, CORE_RELEASED };
  sequencer_t: enum { SEQ_IDLE, SEQ_WALK, SEQ_WAIT, SEQ_COMPLETE, SEQ_TABLE };
  apb_t: enum { APB_IDLE, APB_WAIT, APB_REQ, APB_RELEASE };
  taker_t: enum { TAKE_FRESH, TAKE_IDLE, TAKE_BUSY, TAKE_ACK };

  slice_t: record
    marked: 0..1;
    last: boolean;
  end;

  lane_state: record
    queue: array [0..QUEUE-1] of slice_t;
    queued: 0..QUEUE;
    groups: 0..SLICES;
    last_taken: boolean;
    event: event_id;
    buffer: array [0..BUFFER-1] of owner_t;
    table_request: command_id;
    done_pulse: boolean;
    credit_pulses: 0..QUEUE;
    table_response: boolean;
  end;

var
  -- event interface (clk_evt)
  evt_reset: boolean;
  evt_budget: budget_t;
  next_event: 1..EVENTS+1;
  event_fifo: array [0..FIFO-1] of event_t;
  events_queued: 0..FIFO;
  completion_fifo: array [0..COMPLETIONS-1] of event_t;
  completions_queued: 0..COMPLETIONS;
  last_delivered: event_id;
  event_status: array [event_t] of event_state;

  -- core reset sequence
  core_phase: core_phase_t;
  core_budget: budget_t;

  -- sequencer
  seq_state: sequencer_t;
  seq_event: event_id;
  seq_slices: 0..SLICES;
  seq_discard: boolean;
  credit: array [lane_t] of 0..QUEUE;
  done_seen: array [lane_t] of boolean;

  lane: array [lane_t] of lane_state;

  -- apb side (pclk)
  apb_reset: boolean;
  apb_budget: budget_t;
  apb_state: apb_t;
  apb_req: boolean;
  apb_command: command_id;
  apb_data: 0..1;
  apb_ack_view: boolean;
  apb_core_reset_view: boolean;
  apb_result: result_t;
  apb_tag: command_id;

  -- core side of the handshake
  take_state: taker_t;
  core_req_view: boolean;
  core_ack: boolean;
  core_command: command_id;
  core_data: 0..1;
  core_orphan: boolean;
  core_issued: boolean;
  core_result: result_t;
  core_tag: command_id;

  -- software and ghost records
  next_command: 1..COMMANDS+1;
  command_status: array [command_t] of command_state;
  command_data: array [command_t] of 0..1;
  command_runs: array [command_t] of 0..1;
  command_cut: array [command_t] of boolean;
  command_reported: array [command_t] of boolean;

function core_active(): boolean;
begin
  return core_phase != CORE_RESET;
end;

function lane_has_entry(l: lane_t; o: owner_t): boolean;
begin
  for s: 0..BUFFER-1 do
    if !isundefined(lane[l].buffer[s]) & lane[l].buffer[s] = o then
      return true;
    end;
  end;
  return false;
end;

function free_slot(l: lane_t): boolean;
begin
  for s: 0..BUFFER-1 do
    if isundefined(lane[l].buffer[s]) then
      return true;
    end;
  end;
  return false;
end;

procedure put_entry(l: lane_t; o: owner_t);
var placed: boolean;
begin
  placed := false;
  for s: 0..BUFFER-1 do
    if !placed & isundefined(lane[l].buffer[s]) then
      lane[l].buffer[s] := o;
      placed := true;
    end;
  end;
  assert placed "write buffer overflow";
end;

procedure clear_lane(l: lane_t);
begin
  undefine lane[l].queue;
  lane[l].queued := 0;
  lane[l].groups := 0;
  lane[l].last_taken := false;
  undefine lane[l].event;
  undefine lane[l].buffer;
  lane[l].table_request := 0;
  lane[l].done_pulse := false;
  lane[l].credit_pulses := 0;
  lane[l].table_response := false;
end;

procedure clear_sequencer();
begin
  seq_state := SEQ_IDLE;
  undefine seq_event;
  seq_slices := 0;
  seq_discard := false;
  for l: lane_t do
    credit[l] := QUEUE;
    done_seen[l] := false;
  end;
end;

procedure drop_event_fifo();
begin
  for i: 0..FIFO-1 do
    if i < events_queued then
      event_status[event_fifo[i]] := EV_DROPPED;
    end;
  end;
  undefine event_fifo;
  events_queued := 0;
end;

startstate
begin
  evt_reset := false;
  evt_budget := RESETS;
  next_event := 1;
  undefine event_fifo;
  events_queued := 0;
  undefine completion_fifo;
  completions_queued := 0;
  last_delivered := 0;
  for e: event_t do
    event_status[e] := EV_NONE;
  end;

  core_phase := CORE_RUN;
  core_budget := RESETS;
  clear_sequencer();
  for l: lane_t do
    clear_lane(l);
  end;

  apb_reset := false;
  apb_budget := RESETS;
  apb_state := APB_IDLE;
  apb_req := false;
  apb_command := 0;
  apb_data := 0;
  apb_ack_view := false;
  apb_core_reset_view := false;
  undefine apb_result;
  undefine apb_tag;

  take_state := TAKE_IDLE;
  core_req_view := false;
  core_ack := false;
  undefine core_command;
  undefine core_data;
  core_orphan := false;
  core_issued := false;
  core_result := RESULT_ABORTED;
  core_tag := 0;

  next_command := 1;
  for c: command_t do
    command_status[c] := CMD_NONE;
    undefine command_data[c];
    command_runs[c] := 0;
    command_cut[c] := false;
    command_reported[c] := false;
  end;
end;

-- event and completion ports

rule "accept event"
  !evt_reset & core_phase = CORE_RUN & events_queued < FIFO & next_event <= EVENTS
==>
begin
  event_fifo[events_queued] := next_event;
  events_queued := events_queued + 1;
  event_status[next_event] := EV_QUEUED;
  next_event := next_event + 1;
end;

rule "deliver completion"
  !evt_reset & completions_queued > 0
==>
var e: event_t;
begin
  e := completion_fifo[0];
  assert event_status[e] = EV_COMPLETED "completion delivered for an event not completed";
  assert e > last_delivered "completions out of event order";
  event_status[e] := EV_DELIVERED;
  last_delivered := e;
  for i: 0..COMPLETIONS-1 do
    if i + 1 < completions_queued then
      completion_fifo[i] := completion_fifo[i+1];
    else
      undefine completion_fifo[i];
    end;
  end;
  completions_queued := completions_queued - 1;
end;

-- resets

rule "event reset asserted"
  !evt_reset & evt_budget > 0
==>
begin
  evt_reset := true;
  evt_budget := evt_budget - 1;
  drop_event_fifo();
  for i: 0..COMPLETIONS-1 do
    if i < completions_queued then
      event_status[completion_fifo[i]] := EV_DROPPED;
    end;
  end;
  undefine completion_fifo;
  completions_queued := 0;
  if seq_state = SEQ_WALK | seq_state = SEQ_WAIT | seq_state = SEQ_COMPLETE then
    seq_discard := true;
  end;
end;

rule "event reset released"
  evt_reset
==>
begin
  evt_reset := false;
end;

rule "core reset gates evt_ready"
  core_phase = CORE_RUN & core_budget > 0
==>
begin
  core_phase := CORE_GATED;
  core_budget := core_budget - 1;
end;

rule "core reset asserted"
  core_phase = CORE_GATED
==>
begin
  -- no finished work may sit only in a write buffer
  for l: lane_t do
    for s: 0..BUFFER-1 do
      if !isundefined(lane[l].buffer[s]) then
        if lane[l].buffer[s] <= EVENTS then
          assert event_status[lane[l].buffer[s]] = EV_RUNNING
                 "core reset loses groups of a completed event";
        else
          assert !command_reported[lane[l].buffer[s] - EVENTS]
                 "core reset loses a table write reported done";
        end;
      end;
    end;
  end;

  core_phase := CORE_RESET;
  drop_event_fifo();
  if seq_state = SEQ_WALK | seq_state = SEQ_WAIT | seq_state = SEQ_COMPLETE then
    event_status[seq_event] := EV_DROPPED;
  end;
  clear_sequencer();
  for l: lane_t do
    clear_lane(l);
  end;

  if apb_state != APB_IDLE then
    command_cut[apb_command] := true;
  end;
  take_state := TAKE_FRESH;
  core_req_view := false;
  core_ack := false;
  undefine core_command;
  undefine core_data;
  core_orphan := false;
  core_issued := false;
  core_result := RESULT_ABORTED;
  core_tag := 0;
end;

rule "core reset released"
  core_phase = CORE_RESET
==>
begin
  core_phase := CORE_RELEASED;
end;

rule "evt_ready released after core reset"
  core_phase = CORE_RELEASED
==>
begin
  core_phase := CORE_RUN;
end;

-- sequencer

rule "start event"
  core_active() & seq_state = SEQ_IDLE & events_queued > 0
==>
begin
  seq_event := event_fifo[0];
  for i: 0..FIFO-1 do
    if i + 1 < events_queued then
      event_fifo[i] := event_fifo[i+1];
    else
      undefine event_fifo[i];
    end;
  end;
  events_queued := events_queued - 1;
  assert event_status[seq_event] = EV_QUEUED "started an event that was not queued";
  event_status[seq_event] := EV_RUNNING;
  seq_slices := 0;
  seq_discard := false;
  for l: lane_t do
    done_seen[l] := false;
  end;
  seq_state := SEQ_WALK;
end;

ruleset pattern: pattern_t; last: boolean do
  rule "send slice"
    core_active() & seq_state = SEQ_WALK
    & (forall l: lane_t do credit[l] > 0 end)
    & (last | seq_slices + 1 < SLICES)
  ==>
  begin
    for l: lane_t do
      if lane[l].queued = QUEUE then
        error "slice sent to a full queue";
      end;
      if isundefined(lane[l].event) then
        lane[l].event := seq_event;
      elsif lane[l].event != seq_event then
        error "slice of a new event before lane_done";
      end;
      lane[l].queue[lane[l].queued].marked := (pattern >> l) & 1;
      lane[l].queue[lane[l].queued].last := last;
      lane[l].queued := lane[l].queued + 1;
      credit[l] := credit[l] - 1;
    end;
    seq_slices := seq_slices + 1;
    if last then
      seq_slices := 0;
      seq_state := SEQ_WAIT;
    end;
  end;
end;

ruleset l: lane_t do
  rule "credit returned"
    core_active() & lane[l].credit_pulses > 0
  ==>
  begin
    assert credit[l] < QUEUE "credit beyond the queue depth";
    credit[l] := credit[l] + 1;
    lane[l].credit_pulses := lane[l].credit_pulses - 1;
  end;

  rule "lane_done taken"
    core_active() & lane[l].done_pulse
  ==>
  begin
    if seq_state != SEQ_WAIT | done_seen[l] then
      error "unexpected lane_done";
    end;
    lane[l].done_pulse := false;
    done_seen[l] := true;
    if forall m: lane_t do done_seen[m] end then
      seq_state := SEQ_COMPLETE;
    end;
  end;

  rule "table response taken"
    core_active() & lane[l].table_response
  ==>
  begin
    if seq_state != SEQ_TABLE | take_state != TAKE_BUSY then
      error "unexpected table response";
    end;
    lane[l].table_response := false;
    seq_state := SEQ_IDLE;
    if core_orphan then
      take_state := TAKE_IDLE;
      undefine core_command;
      undefine core_data;
    else
      core_ack := true;
      core_result := RESULT_DONE;
      core_tag := core_command;
      take_state := TAKE_ACK;
    end;
    core_orphan := false;
    core_issued := false;
  end;
end;

rule "send completion"
  core_active() & seq_state = SEQ_COMPLETE
  & (seq_discard | evt_reset | completions_queued < COMPLETIONS)
==>
begin
  if seq_discard | evt_reset then
    event_status[seq_event] := EV_DROPPED;
  else
    for l: lane_t do
      assert lane[l].queued = 0 & lane[l].groups = 0 "completion before every group is buffered";
    end;
    completion_fifo[completions_queued] := seq_event;
    completions_queued := completions_queued + 1;
    event_status[seq_event] := EV_COMPLETED;
  end;
  undefine seq_event;
  seq_discard := false;
  seq_state := SEQ_IDLE;
end;

rule "issue table command"
  core_active() & seq_state = SEQ_IDLE & take_state = TAKE_BUSY & !core_issued
==>
begin
  if lane[0].table_request != 0 | lane[0].queued != 0 | lane[0].groups != 0 | lane[0].last_taken then
    error "table request during an event";
  end;
  assert command_runs[core_command] = 0 "command run twice";
  assert command_status[core_command] = CMD_BUSY | command_status[core_command] = CMD_CUT
         "command run after its end was reported";
  assert core_data = command_data[core_command] "command run from stale registers";
  command_runs[core_command] := 1;
  lane[0].table_request := core_command;
  core_issued := true;
  seq_state := SEQ_TABLE;
end;

-- lanes

ruleset l: lane_t do
  rule "dispatch slice"
    core_active() & lane[l].queued > 0
  ==>
  begin
    if lane[l].last_taken then
      error "slice after slice_last";
    end;
    lane[l].groups := lane[l].groups + lane[l].queue[0].marked;
    lane[l].last_taken := lane[l].queue[0].last;
    for i: 0..QUEUE-1 do
      if i + 1 < lane[l].queued then
        lane[l].queue[i] := lane[l].queue[i+1];
      else
        undefine lane[l].queue[i];
      end;
    end;
    lane[l].queued := lane[l].queued - 1;
    lane[l].credit_pulses := lane[l].credit_pulses + 1;
  end;

  rule "group enters write buffer"
    core_active() & lane[l].groups > 0 & free_slot(l)
  ==>
  begin
    put_entry(l, lane[l].event);
    lane[l].groups := lane[l].groups - 1;
  end;

  rule "table write enters write buffer"
    core_active() & lane[l].table_request != 0 & free_slot(l)
  ==>
  begin
    put_entry(l, EVENTS + lane[l].table_request);
    lane[l].table_request := 0;
  end;

  ruleset s: 0..BUFFER-1 do
    rule "buffer entry written to SRAM"
      core_active() & !isundefined(lane[l].buffer[s])
    ==>
    begin
      if lane[l].buffer[s] > EVENTS then
        assert !lane[l].table_response "second table response";
        lane[l].table_response := true;
        command_reported[lane[l].buffer[s] - EVENTS] := true;
      end;
      undefine lane[l].buffer[s];
    end;
  end;

  rule "raise lane_done"
    core_active() & lane[l].last_taken & lane[l].groups = 0 & lane[l].queued = 0
    & !lane_has_entry(l, lane[l].event)
    & !lane[l].done_pulse
  ==>
  begin
    lane[l].done_pulse := true;
    lane[l].last_taken := false;
    undefine lane[l].event;
  end;
end;

-- apb side

rule "write DATA"
  !apb_reset & apb_state = APB_IDLE & !core_req_view
==>
begin
  apb_data := 1 - apb_data;
end;

rule "write COMMAND"
  !apb_reset & apb_state = APB_IDLE & !core_req_view & next_command <= COMMANDS
==>
var c: command_t;
begin
  c := next_command;
  next_command := next_command + 1;
  if apb_core_reset_view then
    command_status[c] := CMD_REJECTED;
  else
    apb_command := c;
    command_data[c] := apb_data;
    command_status[c] := CMD_BUSY;
    command_cut[c] := core_phase = CORE_RESET | take_state = TAKE_FRESH;
    apb_state := APB_WAIT;
  end;
end;

-- req may change only after the core has seen its last level, because a pclk
-- cycle is far longer than the synchronizer into clk_core
rule "raise request"
  !apb_reset & apb_state = APB_WAIT & !apb_ack_view
  & (core_phase = CORE_RESET | core_req_view = apb_req)
==>
begin
  apb_req := true;
  apb_state := APB_REQ;
end;

rule "take acknowledge"
  !apb_reset & apb_state = APB_REQ & apb_ack_view
  & (core_phase = CORE_RESET | core_req_view = apb_req)
==>
begin
  apb_result := core_result;
  apb_tag := core_tag;
  apb_req := false;
  apb_state := APB_RELEASE;
end;

rule "finish command"
  !apb_reset & apb_state = APB_RELEASE & !apb_ack_view
==>
begin
  if apb_result = RESULT_DONE then
    assert apb_tag = apb_command "done reported with another command's result";
    assert command_runs[apb_command] = 1 "done reported for a command not run";
    command_status[apb_command] := CMD_DONE;
  else
    assert command_cut[apb_command] "aborted without a reset";
    command_status[apb_command] := CMD_ABORTED;
  end;
  undefine apb_result;
  undefine apb_tag;
  apb_state := APB_IDLE;
end;

rule "pclk samples ack"
  !apb_reset & apb_ack_view != core_ack
==>
begin
  apb_ack_view := core_ack;
end;

rule "pclk samples core reset"
  !apb_reset & apb_core_reset_view != (core_phase = CORE_RESET)
==>
begin
  apb_core_reset_view := core_phase = CORE_RESET;
end;

rule "pclk reset asserted"
  !apb_reset & apb_budget > 0
==>
begin
  apb_reset := true;
  apb_budget := apb_budget - 1;
  if apb_state != APB_IDLE then
    command_status[apb_command] := CMD_CUT;
  end;
  apb_state := APB_IDLE;
  apb_req := false;
  apb_ack_view := false;
  apb_core_reset_view := false;
  undefine apb_result;
  undefine apb_tag;
end;

rule "pclk reset released"
  apb_reset & (core_phase = CORE_RESET | !core_req_view)
==>
begin
  apb_reset := false;
end;

-- core side of the handshake

rule "core samples request"
  core_active() & take_state != TAKE_FRESH & core_req_view != apb_req
==>
begin
  core_req_view := apb_req;
  if !apb_req & take_state = TAKE_BUSY then
    core_orphan := true;
  end;
  if !apb_req & take_state = TAKE_ACK then
    core_ack := false;
    take_state := TAKE_IDLE;
    undefine core_command;
    undefine core_data;
  end;
end;

rule "core leaves reset"
  core_active() & take_state = TAKE_FRESH
==>
begin
  core_req_view := apb_req;
  if apb_req then
    core_ack := true;
    core_result := RESULT_ABORTED;
    core_tag := 0;
    take_state := TAKE_ACK;
  else
    take_state := TAKE_IDLE;
  end;
end;

rule "core takes command"
  core_active() & take_state = TAKE_IDLE & core_req_view
==>
begin
  assert apb_command != 0 "command taken from reset registers";
  core_command := apb_command;
  core_data := apb_data;
  core_orphan := false;
  core_issued := false;
  core_tag := 0;
  take_state := TAKE_BUSY;
end;

-- properties

invariant "credits conserved"
  core_phase = CORE_RESET
  | forall l: lane_t do credit[l] + lane[l].queued + lane[l].credit_pulses = QUEUE end;

invariant "data registers stable while busy"
  apb_state = APB_IDLE | apb_reset | apb_data = command_data[apb_command];

liveness "all work ends"
  next_event = EVENTS + 1 & next_command = COMMANDS + 1
  & (forall e: event_t do event_status[e] = EV_DELIVERED | event_status[e] = EV_DROPPED end)
  & (forall c: command_t do command_status[c] != CMD_BUSY end)
  & apb_state = APB_IDLE & take_state = TAKE_IDLE & !core_ack
  & seq_state = SEQ_IDLE & core_phase = CORE_RUN;
