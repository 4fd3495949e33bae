-- =============================================================================
-- dispatcher.m  Job queues, dispatch and status order per cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  QUEUES       : 2;     -- queue 0 takes one engine per job, queue 1 takes two
  RING         : 2;     -- slots in each queue ring
  ENGINES      : 2;     -- engines of one kind, each with its own channel
  LATENCY      : 2;     -- enabled cycles from a read request to its data
  DRAIN_WAIT   : 3;     -- enabled cycles from an abort to the error status
  PORT_DEPTH   : 3;     -- accesses accepted by the bridge and not yet finished
  SINGLE_JOBS  : 3;
  PAIR_JOBS    : 1;
  JOBS         : SINGLE_JOBS + PAIR_JOBS;
  SEQ_LIMIT    : 6;     -- enough for every job to be posted and posted again
  RESETS       : 1;

type
  queue_t     : 0..QUEUES-1;
  slot_t      : 0..RING-1;
  engine_t    : 0..ENGINES-1;
  requester_t : 0..ENGINES;        -- ENGINES is the dispatcher's own requester
  job_t       : 0..JOBS-1;
  seq_t       : 0..SEQ_LIMIT-1;

  descriptor_t : record
    seq : seq_t;
    job : job_t;
  end;

  access_kind_t : enum { POLL_READ, COLUMN_READ, RESULT_WRITE, STATUS_WRITE };

  access_t : record
    kind      : access_kind_t;
    queue     : queue_t;           -- poll read
    slot      : slot_t;            -- poll read
    engine    : engine_t;          -- column read
    job       : job_t;             -- column read and writes
    failed    : boolean;           -- status write
    due       : 0..LATENCY;        -- reads, enabled cycles until the data
    performed : boolean;
    data      : descriptor_t;      -- poll read once performed, undefined for an empty slot
    discard   : boolean;           -- poll read issued before HOLD was set
  end;

  unit_state_t     : enum { IDLE, READ_REQUEST, READ_WAIT, WRITE_REQUEST, FINISHED, FAILED, ABORTED };
  dispatch_state_t : enum { READY, DRAIN, STATUS };
  run_t            : enum { NOT_RUN, RUNNING, ENDED };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- SDRAM
  ring              : array [queue_t] of array [slot_t] of descriptor_t;

  -- bridge and SDRAM, in issue order
  port              : array [0..PORT_DEPTH-1] of access_t;
  port_count        : 0..PORT_DEPTH;

  -- queue registers
  queue_head        : array [queue_t] of slot_t;
  queue_seq         : array [queue_t] of seq_t;
  queue_enable      : array [queue_t] of boolean;
  hold              : boolean;

  -- dispatcher
  waiting           : array [0..QUEUES-1] of job_t;
  waiting_count     : 0..QUEUES;
  poll_pending      : array [queue_t] of boolean;
  dispatch_state    : dispatch_state_t;
  dispatch_job      : job_t;
  dispatch_failed   : boolean;
  drain_timer       : 0..DRAIN_WAIT;

  -- engines with their channels
  unit_state        : array [engine_t] of unit_state_t;
  unit_job          : array [engine_t] of job_t;

  -- host
  host_posted       : array [queue_t] of 0..SINGLE_JOBS;
  host_seq          : array [queue_t] of seq_t;
  host_slot         : array [queue_t] of slot_t;
  host_ring         : array [queue_t] of array [slot_t] of job_t;
  resets            : 0..RESETS;

  -- observers
  run               : array [job_t] of run_t;
  status_written    : array [job_t] of boolean;
  results_issued    : array [job_t] of 0..ENGINES;
  results_performed : array [job_t] of 0..ENGINES;
  ahead             : array [job_t] of 0..QUEUES-1;

-- -----------------------------------------------------------------------------
-- Jobs
-- -----------------------------------------------------------------------------

function job_queue(job : job_t) : queue_t;
begin
  if job < SINGLE_JOBS then
    return 0;
  end;
  return 1;
end;

function job_engines(job : job_t) : 1..ENGINES;
begin
  if job < SINGLE_JOBS then
    return 1;
  end;
  return ENGINES;
end;

function queue_jobs(queue : queue_t) : 0..SINGLE_JOBS;
begin
  if queue = 0 then
    return SINGLE_JOBS;
  end;
  return PAIR_JOBS;
end;

function queue_job(queue : queue_t; index : 0..SINGLE_JOBS-1) : job_t;
begin
  if queue = 0 then
    return index;
  end;
  return SINGLE_JOBS + index;
end;

function free_engines() : 0..ENGINES;
var
  count : 0..ENGINES;
begin
  count := 0;
  for engine : engine_t do
    if unit_state[engine] = IDLE then
      count := count + 1;
    end;
  end;
  return count;
end;

function queue_waiting(queue : queue_t) : boolean;
begin
  return exists i : 0..QUEUES-1 do i < waiting_count & job_queue(waiting[i]) = queue end;
end;

-- -----------------------------------------------------------------------------
-- Bridge and SDRAM
-- -----------------------------------------------------------------------------

function is_read(access : access_t) : boolean;
begin
  return access.kind = POLL_READ | access.kind = COLUMN_READ;
end;

procedure remove_access(index : 0..PORT_DEPTH-1);
var
  i : 0..PORT_DEPTH;
begin
  i := index;
  while i + 1 < port_count do
    port[i] := port[i + 1];
    i := i + 1;
  end;
  undefine port[port_count - 1];
  port_count := port_count - 1;
end;

procedure issue(kind : access_kind_t);
begin
  undefine port[port_count];
  port[port_count].kind      := kind;
  port[port_count].performed := false;
  if kind = POLL_READ | kind = COLUMN_READ then
    port[port_count].due := LATENCY;
  end;
  port_count := port_count + 1;
end;

procedure perform_write(access : access_t);
begin
  alias job : access.job do
    if access.kind = RESULT_WRITE then
      assert !status_written[job] "result write performed after the status word of its job";
      results_performed[job] := results_performed[job] + 1;
    else
      assert !status_written[job] "status word written twice";
      assert results_performed[job] = results_issued[job] "status word performed before a result write of its job";
      if !access.failed then
        assert results_issued[job] = job_engines(job) "job reported done without all its results";
      end;
      status_written[job] := true;
      run[job] := ENDED;
      undefine results_issued[job];
      undefine results_performed[job];
    end;
  end;
end;

-- Accesses are performed in issue order. A performed read stays in the port
-- until its data is due at the tile.
rule "SDRAM performs the oldest access"
  exists i : 0..PORT_DEPTH-1 do i < port_count & !port[i].performed end
==>
var
  index : 0..PORT_DEPTH-1;
begin
  index := 0;
  while port[index].performed do
    index := index + 1;
  end;

  alias access : port[index] do
    switch access.kind
      case POLL_READ:
        if !isundefined(ring[access.queue][access.slot].seq) then
          access.data := ring[access.queue][access.slot];
        end;
        access.performed := true;
      case COLUMN_READ:
        access.performed := true;
      else
        perform_write(access);
        remove_access(index);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Tile cycle
-- -----------------------------------------------------------------------------

function requesting(requester : requester_t) : boolean;
begin
  if requester < ENGINES then
    return unit_state[requester] = READ_REQUEST | unit_state[requester] = WRITE_REQUEST;
  end;
  return dispatch_state = STATUS | exists queue : queue_t do poll_pending[queue] end;
end;

-- The bridge raises the enable only when every read due in the cycle has its
-- data and the port can take one more request.
function cycle_enabled() : boolean;
begin
  return port_count < PORT_DEPTH
       & !exists i : 0..PORT_DEPTH-1 do
            i < port_count & is_read(port[i]) & port[i].due = 1 & !port[i].performed end;
end;

procedure fetch(access : access_t);
begin
  alias queue : access.queue do
    cover "poll read issued before HOLD discarded" access.discard;
    if !access.discard & queue_enable[queue] & !queue_waiting(queue)
     & !isundefined(access.data.seq) then
      cover "stale descriptor in the ring not fetched" access.data.seq < queue_seq[queue];
      if access.data.seq = queue_seq[queue] then
        waiting[waiting_count] := access.data.job;
        ahead[access.data.job] := waiting_count;
        waiting_count := waiting_count + 1;
        queue_head[queue] := (queue_head[queue] + 1) % RING;
        queue_seq[queue]  := queue_seq[queue] + 1;
      end;
    end;
  end;
end;

procedure column_data(access : access_t; fail : boolean);
begin
  alias engine : access.engine do
    if isundefined(unit_job[engine]) then
      error "column read returned to an idle unit";
    end;
    assert unit_job[engine] = access.job "column read returned to a unit running another job";
    if unit_state[engine] = READ_WAIT then
      if fail then
        unit_state[engine] := FAILED;
      else
        unit_state[engine] := WRITE_REQUEST;
      end;
    else
      assert unit_state[engine] = ABORTED "column data for a unit that is not waiting";
      cover "column data of an aborted unit dropped" true;
    end;
  end;
end;

procedure place(job : job_t);
var
  needed   : 0..ENGINES;
  position : 0..QUEUES-1;
begin
  assert run[job] = NOT_RUN "job started again";
  assert ahead[job] = 0 "job placed ahead of an older fetched job";
  run[job] := RUNNING;
  results_issued[job]    := 0;
  results_performed[job] := 0;

  needed := job_engines(job);
  for engine : engine_t do
    if needed > 0 & unit_state[engine] = IDLE then
      unit_state[engine] := READ_REQUEST;
      unit_job[engine]   := job;
      needed := needed - 1;
    end;
  end;

  for i : 0..QUEUES-1 do
    if i < waiting_count then
      if waiting[i] = job then
        position := i;
      elsif ahead[waiting[i]] > 0 then
        ahead[waiting[i]] := ahead[waiting[i]] - 1;
      end;
    end;
  end;
  for i := 0 to QUEUES - 2 do
    if i >= position & i + 1 < waiting_count then
      waiting[i] := waiting[i + 1];
    end;
  end;
  undefine waiting[waiting_count - 1];
  waiting_count := waiting_count - 1;
  undefine ahead[job];
end;

-- A unit is done with its job once its channel has issued the last result
-- write, which can be well after the engine itself has finished.
function unit_done(engine : engine_t) : boolean;
begin
  return unit_state[engine] = FINISHED;
end;

procedure dispatch_step();
var
  chosen : job_t;
  found  : boolean;
begin
  switch dispatch_state
    case READY:
      found := false;
      for engine : engine_t do
        if !found & unit_state[engine] = FAILED then
          chosen := unit_job[engine];
          found  := true;
        end;
      end;
      if found then
        for engine : engine_t do
          if !isundefined(unit_job[engine]) then
            if unit_job[engine] = chosen then
              unit_state[engine] := ABORTED;
            end;
          end;
        end;
        dispatch_state  := DRAIN;
        dispatch_job    := chosen;
        dispatch_failed := true;
        drain_timer     := DRAIN_WAIT;
        return;
      end;

      for engine : engine_t do
        if !found & unit_done(engine) then
          chosen := unit_job[engine];
          found  := forall other : engine_t do
                      isundefined(unit_job[other]) | unit_job[other] != chosen
                      | unit_done(other) end;
        end;
      end;
      if found then
        dispatch_state  := STATUS;
        dispatch_job    := chosen;
        dispatch_failed := false;
        return;
      end;

      if !hold & waiting_count > 0 then
        if free_engines() >= job_engines(waiting[0]) then
          place(waiting[0]);
        elsif waiting_count > 1 & free_engines() > 0 then
          cover "later job kept waiting behind a held engine" true;
        end;
      end;

    case DRAIN:
      drain_timer := drain_timer - 1;
      if drain_timer = 0 then
        dispatch_state := STATUS;
        undefine drain_timer;
      end;

    case STATUS:
  end;
end;

procedure free_units(job : job_t);
begin
  for engine : engine_t do
    if !isundefined(unit_job[engine]) then
      if unit_job[engine] = job then
        assert !exists i : 0..PORT_DEPTH-1 do
                 i < port_count & port[i].kind = COLUMN_READ & port[i].engine = engine end
               "unit freed with a column read outstanding";
        unit_state[engine] := IDLE;
        undefine unit_job[engine];
      end;
    end;
  end;
end;

-- Requests are taken from the state at the start of the cycle, so a unit
-- aborted in this cycle can still be granted the request it presented.
ruleset grant : requester_t; fail : boolean; round : boolean do
  rule "tile cycle"
    cycle_enabled()
    & (requesting(grant) | (grant = ENGINES & !exists other : requester_t do requesting(other) end))
  ==>
  var
    granted        : boolean;
    granted_state  : unit_state_t;
    granted_status : boolean;
    granted_poll   : boolean;
    poll_queue     : queue_t;
  begin
    -- requests presented in this cycle
    granted := requesting(grant);
    if grant < ENGINES then
      granted_state := unit_state[grant];
    else
      granted_status := dispatch_state = STATUS;
      granted_poll   := false;
      if !granted_status then
        for queue : queue_t do
          if !granted_poll & poll_pending[queue] then
            granted_poll := true;
            poll_queue   := queue;
          end;
        end;
      end;
    end;

    -- read data
    for i : 0..PORT_DEPTH-1 do
      if i < port_count & is_read(port[i]) then
        port[i].due := port[i].due - 1;
      end;
    end;
    if port_count > 0 & is_read(port[0]) & port[0].due = 0 then
      if port[0].kind = POLL_READ then
        fetch(port[0]);
      else
        column_data(port[0], fail);
      end;
      remove_access(0);
    end;
    assert !exists i : 0..PORT_DEPTH-1 do i < port_count & is_read(port[i]) & port[i].due = 0 end
           "read data due behind another access";

    -- dispatcher
    dispatch_step();

    -- tile memory arbiter
    if granted & grant < ENGINES then
      cover "request granted in the cycle its unit was aborted" unit_state[grant] = ABORTED;
      if granted_state = READ_REQUEST then
        issue(COLUMN_READ);
        port[port_count - 1].engine := grant;
        port[port_count - 1].job    := unit_job[grant];
        if unit_state[grant] = READ_REQUEST then
          unit_state[grant] := READ_WAIT;
        end;
      else
        issue(RESULT_WRITE);
        port[port_count - 1].job := unit_job[grant];
        results_issued[unit_job[grant]] := results_issued[unit_job[grant]] + 1;
        if unit_state[grant] = WRITE_REQUEST then
          unit_state[grant] := FINISHED;
        end;
      end;
    elsif granted & granted_status then
      cover "status write queued behind a result write of its job"
        exists i : 0..PORT_DEPTH-1 do
          i < port_count & port[i].kind = RESULT_WRITE & port[i].job = dispatch_job end;
      issue(STATUS_WRITE);
      port[port_count - 1].job    := dispatch_job;
      port[port_count - 1].failed := dispatch_failed;
      free_units(dispatch_job);
      dispatch_state := READY;
      undefine dispatch_job;
      undefine dispatch_failed;
    elsif granted & granted_poll then
      issue(POLL_READ);
      port[port_count - 1].queue   := poll_queue;
      port[port_count - 1].slot    := queue_head[poll_queue];
      port[port_count - 1].discard := false;
      poll_pending[poll_queue] := false;
    end;

    -- poll round
    if round & !hold & !exists queue : queue_t do poll_pending[queue] end then
      for queue : queue_t do
        poll_pending[queue] := queue_enable[queue] & !queue_waiting(queue);
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Host
-- -----------------------------------------------------------------------------

procedure post(queue : queue_t; job : job_t);
begin
  alias slot : host_slot[queue] do
    ring[queue][slot].seq := host_seq[queue];
    ring[queue][slot].job := job;
    host_ring[queue][slot] := job;
    host_seq[queue] := host_seq[queue] + 1;
    slot := (slot + 1) % RING;
  end;
end;

-- A slot is written again only once the job in it has its status word.
ruleset queue : queue_t do
  rule "host posts a job"
    host_posted[queue] < queue_jobs(queue)
    & (isundefined(host_ring[queue][host_slot[queue]])
       | status_written[host_ring[queue][host_slot[queue]]])
  ==>
  begin
    post(queue, queue_job(queue, host_posted[queue]));
    host_posted[queue] := host_posted[queue] + 1;
  end;
end;

rule "host sets HOLD"
  !hold
==>
begin
  hold := true;
  for queue : queue_t do
    poll_pending[queue] := false;
  end;
  for i : 0..PORT_DEPTH-1 do
    if i < port_count & port[i].kind = POLL_READ then
      port[i].discard := true;
    end;
  end;
end;

rule "host clears HOLD"
  hold
==>
begin
  hold := false;
end;

-- The reset sequence as the tile sees it: every accepted write is performed,
-- every accepted read is dropped, then the tile starts from its reset values.
rule "tile reset"
  resets < RESETS
==>
begin
  cover "tile reset with a later job of the queue ended and an earlier one not"
    exists job : job_t do
      job > 0 & job < SINGLE_JOBS & run[job] = ENDED & run[job - 1] != ENDED end;
  for i : 0..PORT_DEPTH-1 do
    if i < port_count & !is_read(port[i]) & !port[i].performed then
      perform_write(port[i]);
    end;
  end;
  undefine port;
  port_count := 0;

  for queue : queue_t do
    queue_head[queue]   := 0;
    queue_seq[queue]    := 0;
    queue_enable[queue] := false;
    poll_pending[queue] := false;
  end;
  hold := true;
  undefine waiting;
  undefine ahead;
  waiting_count := 0;
  dispatch_state := READY;
  undefine dispatch_job;
  undefine dispatch_failed;
  undefine drain_timer;
  for engine : engine_t do
    unit_state[engine] := IDLE;
  end;
  undefine unit_job;

  for job : job_t do
    if run[job] = RUNNING then
      run[job] := NOT_RUN;
      undefine results_issued[job];
      undefine results_performed[job];
    end;
  end;
  resets := resets + 1;
end;

-- The host posts every job that has no status word again, under fresh
-- sequence numbers, so a stale descriptor left in the ring never matches.
ruleset queue : queue_t do
  rule "host enables a queue after the tile reset"
    resets > 0 & !queue_enable[queue]
  ==>
  var
    job : job_t;
  begin
    queue_head[queue] := host_slot[queue];
    queue_seq[queue]  := host_seq[queue];
    for index : 0..SINGLE_JOBS-1 do
      if index < host_posted[queue] then
        job := queue_job(queue, index);
        if !status_written[job] then
          cover "job without a status word posted again" true;
          post(queue, job);
        end;
      end;
    end;
    queue_enable[queue] := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start and properties
-- -----------------------------------------------------------------------------

startstate "queues enabled"
begin
  undefine ring;
  undefine port;
  port_count := 0;

  for queue : queue_t do
    queue_head[queue]   := 0;
    queue_seq[queue]    := 0;
    queue_enable[queue] := true;
    poll_pending[queue] := false;
    host_posted[queue]  := 0;
    host_seq[queue]     := 0;
    host_slot[queue]    := 0;
  end;
  hold := false;

  undefine waiting;
  undefine ahead;
  waiting_count := 0;
  dispatch_state := READY;
  undefine dispatch_job;
  undefine dispatch_failed;
  undefine drain_timer;

  for engine : engine_t do
    unit_state[engine] := IDLE;
  end;
  undefine unit_job;

  undefine host_ring;
  resets := 0;

  for job : job_t do
    run[job]            := NOT_RUN;
    status_written[job] := false;
  end;
  undefine results_issued;
  undefine results_performed;
end;

cover "job ended by a run-time error"
  dispatch_state = DRAIN;

cover "two jobs running at once"
  unit_state[0] != IDLE & unit_state[1] != IDLE & !isundefined(unit_job[0]) & !isundefined(unit_job[1])
  & unit_job[0] != unit_job[1];

liveness "every job ends"
  forall job : job_t do run[job] = ENDED end;
