const
  LANES: 1;
  EVENTS: 1;
  SLICES: 2;
  QUEUE: 2;
  BUFFER: 2;
  FIFO: 1;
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
  command_state: enum { CMD_NONE, CMD_REFUSED, CMD_BUSY, CMD_DONE, CMD_ABORTED, CMD_ERROR, CMD_CUT };

  core_phase_t: enum { CORE_RUN, CORE_GATED, CORE_RESET, CORE_RELEASED };
  sequencer_t: enum { SEQ_IDLE, SEQ_WALK, SEQ_WAIT, SEQ_COMPLETE, SEQ_COMMAND, SEQ_TABLE };
  handshake_t: enum { HS_IDLE, HS_PENDING, HS_REQUEST, HS_RELEASE };
  transfer_t: enum { XFER_NONE, XFER_ACCESS };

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
  handshake: handshake_t;
  request: boolean;
  release_aborted: boolean;
  command_register: command_id;
  data_register: 0..1;
  busy_view: boolean;
  ack_view: boolean;
  ack_view_tag: command_id;
  wait_view: boolean;

  -- apb transfer in progress, decided in its setup cycle
  transfer: transfer_t;
  transfer_command: boolean;
  transfer_error: boolean;
  transfer_allowed: boolean;
  transfer_wait: boolean;

  -- core side of the handshake
  core_wait: boolean;
  core_busy: boolean;
  core_ack: boolean;
  request_view: boolean;
  live_view: boolean;
  core_command: command_id;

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

-- A pclk cycle (10 ns) is far longer than the two clk_core synchronizer stages
-- (1.7 ns), so the core has sampled a level of the request before the next
-- pclk edge can change the request, COMMAND or DATA.
function request_seen(): boolean;
begin
  return request_view = request;
end;

function command_ready(): boolean;
begin
  return core_active() & seq_state = SEQ_IDLE & !core_wait & !core_busy & request_view & live_view;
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
  handshake := HS_IDLE;
  request := false;
  release_aborted := false;
  command_register := 0;
  data_register := 0;
  busy_view := false;
  ack_view := false;
  ack_view_tag := 0;
  wait_view := false;
  transfer := XFER_NONE;
  transfer_command := false;
  transfer_error := false;
  transfer_allowed := false;
  transfer_wait := false;

  core_wait := false;
  core_busy := false;
  core_ack := false;
  request_view := false;
  live_view := true;
  core_command := 0;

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

  if handshake != HS_IDLE then
    command_cut[command_register] := true;
  end;
  core_wait := true;
  core_busy := false;
  core_ack := false;
  core_command := 0;
end;

-- A reset lasts at least 40 ns, four pclk edges, so the pclk side sees the
-- core's wait level and acts on it at least once before the core leaves reset.
rule "core reset released"
  core_phase = CORE_RESET
  & wait_view & handshake != HS_PENDING & handshake != HS_REQUEST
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
  core_active() & seq_state = SEQ_IDLE & events_queued > 0 & !command_ready()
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
    if seq_state != SEQ_TABLE then
      error "unexpected table response";
    end;
    lane[l].table_response := false;
    seq_state := SEQ_IDLE;
    core_ack := true;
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
  core_active() & seq_state = SEQ_COMMAND
==>
begin
  if lane[0].table_request != 0 | lane[0].queued != 0 | lane[0].groups != 0 | lane[0].last_taken then
    error "table request during an event";
  end;
  assert command_runs[core_command] = 0 "command run twice";
  assert command_status[core_command] = CMD_BUSY | command_status[core_command] = CMD_CUT
         "command run after its end was reported";
  command_runs[core_command] := 1;
  lane[0].table_request := core_command;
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

-- apb transfers
-- pslverr and the write enables are registered in the setup cycle and used at
-- the end of the access cycle. A pclk reset in between clears them and the
-- transfer waits, to be decided again after the release.

procedure decide(command: boolean);
var busy: boolean;
begin
  busy := handshake != HS_IDLE | busy_view;
  transfer_command := command;
  if command then
    transfer_error := busy | wait_view;
    transfer_allowed := !busy;
    transfer_wait := wait_view;
  else
    transfer_error := handshake != HS_IDLE;
    transfer_allowed := handshake = HS_IDLE;
    transfer_wait := false;
  end;
  transfer := XFER_ACCESS;
end;

rule "setup COMMAND write"
  !apb_reset & transfer = XFER_NONE & next_command <= COMMANDS
==>
begin
  decide(true);
end;

rule "setup DATA write"
  !apb_reset & transfer = XFER_NONE
==>
begin
  decide(false);
end;

rule "access COMMAND write"
  !apb_reset & request_seen() & transfer = XFER_ACCESS & transfer_command
==>
var c: command_t;
var stored: boolean;
begin
  c := next_command;
  next_command := next_command + 1;
  stored := transfer_allowed & !transfer_wait;
  if transfer_error & stored then
    error "COMMAND write refused with pslverr started a command";
  end;
  if !transfer_error & !stored then
    error "COMMAND write completed without pslverr was not stored";
  end;
  if transfer_allowed then
    assert handshake = HS_IDLE "COMMAND write accepted with a command open";
    if stored then
      command_register := c;
      command_data[c] := data_register;
      command_status[c] := CMD_BUSY;
      command_cut[c] := core_phase = CORE_RESET | core_wait;
      handshake := HS_PENDING;
    else
      command_status[c] := CMD_ERROR;
    end;
  else
    command_status[c] := CMD_REFUSED;
  end;
  transfer := XFER_NONE;
end;

rule "access DATA write"
  !apb_reset & request_seen() & transfer = XFER_ACCESS & !transfer_command
==>
begin
  if transfer_allowed then
    data_register := 1 - data_register;
  end;
  transfer := XFER_NONE;
end;

-- apb side of the handshake, one pclk edge a rule

rule "pending command ends with error"
  !apb_reset & request_seen() & handshake = HS_PENDING & wait_view
==>
begin
  assert command_runs[command_register] = 0 "command ended with error after it ran";
  command_status[command_register] := CMD_ERROR;
  handshake := HS_IDLE;
end;

rule "raise request"
  !apb_reset & request_seen() & handshake = HS_PENDING & !wait_view & !busy_view & !ack_view
==>
begin
  request := true;
  handshake := HS_REQUEST;
end;

rule "take acknowledge"
  !apb_reset & request_seen() & handshake = HS_REQUEST & ack_view
==>
begin
  assert ack_view_tag = command_register "result taken from another command";
  request := false;
  release_aborted := false;
  handshake := HS_RELEASE;
end;

rule "request sees core wait"
  !apb_reset & request_seen() & handshake = HS_REQUEST & !ack_view & wait_view
==>
begin
  request := false;
  release_aborted := true;
  handshake := HS_RELEASE;
end;

rule "finish command"
  !apb_reset & request_seen() & handshake = HS_RELEASE & !ack_view & !busy_view
==>
var c: command_t;
begin
  c := command_register;
  if release_aborted then
    assert command_cut[c] "aborted without a core reset";
    command_status[c] := CMD_ABORTED;
  else
    assert command_runs[c] = 1 "done reported for a command not run";
    command_status[c] := CMD_DONE;
  end;
  handshake := HS_IDLE;
end;

-- pclk synchronizers, which have no reset

rule "pclk samples busy"
  busy_view != core_busy
==>
begin
  busy_view := core_busy;
end;

rule "pclk samples ack"
  ack_view != core_ack
==>
begin
  ack_view := core_ack;
  ack_view_tag := core_ack ? core_command : 0;
end;

rule "pclk samples wait"
  wait_view != core_wait
==>
begin
  wait_view := core_wait;
end;

rule "pclk reset asserted"
  !apb_reset & apb_budget > 0
==>
begin
  apb_reset := true;
  apb_budget := apb_budget - 1;
  if handshake != HS_IDLE & command_status[command_register] = CMD_BUSY then
    command_status[command_register] := CMD_CUT;
  end;
  handshake := HS_IDLE;
  request := false;
  release_aborted := false;
  transfer := XFER_NONE;
end;

-- A reset lasts at least 40 ns. The core sees the request fall and the reset
-- within two clk_core cycles, and a command that it takes in that time raises
-- busy early enough for the pclk synchronizer to show it before the release.
rule "pclk reset released"
  apb_reset & !request_view & !live_view & busy_view = core_busy
==>
begin
  apb_reset := false;
end;

-- core side of the handshake, one clk_core edge a rule

rule "core samples request"
  request_view != request
==>
begin
  request_view := request;
end;

rule "core samples apb reset"
  live_view = apb_reset
==>
begin
  live_view := !apb_reset;
end;

rule "core takes command"
  command_ready()
==>
begin
  assert command_register != 0 "command taken from power-up registers";
  assert data_register = command_data[command_register] "command taken from stale registers";
  core_command := command_register;
  core_busy := true;
  seq_state := SEQ_COMMAND;
end;

rule "core lowers wait"
  core_active() & core_wait & !request_view
==>
begin
  core_wait := false;
end;

rule "core lowers ack"
  core_active() & core_ack & !request_view
==>
begin
  core_ack := false;
end;

rule "core lowers busy"
  core_active() & core_busy & !core_ack & seq_state != SEQ_COMMAND & seq_state != SEQ_TABLE
==>
begin
  core_busy := false;
  core_command := 0;
end;

-- properties

invariant "credits conserved"
  core_phase = CORE_RESET
  | forall l: lane_t do credit[l] + lane[l].queued + lane[l].credit_pulses = QUEUE end;

invariant "data registers stable while busy"
  handshake = HS_IDLE | data_register = command_data[command_register];

liveness "all work ends"
  next_event = EVENTS + 1 & next_command = COMMANDS + 1
  & (forall e: event_t do event_status[e] = EV_DELIVERED | event_status[e] = EV_DROPPED end)
  & (forall c: command_t do command_status[c] != CMD_BUSY end)
  & handshake = HS_IDLE & transfer = XFER_NONE & !apb_reset
  & !core_busy & !core_ack & !core_wait
  & seq_state = SEQ_IDLE & core_phase = CORE_RUN;
