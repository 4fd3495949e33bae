-- =============================================================================
-- dispatcher.m  Job queues, sequencers and result writer per cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  QUEUES          : 2;     -- queue 0 takes aggregation jobs, queue 1 the pipeline
  RING            : 2;     -- slots in each queue ring
  ENGINES         : 2;     -- engines, each with its own channel
  AGGREGATORS     : 2;     -- aggregation engines, each with its writer entry
  GROUP_RESULTS   : 2;     -- result bursts of the grouped job
  JOB_SLOTS       : 3;     -- two read-outs and one write-channel job at once
  LATENCY         : 2;     -- enabled cycles from a read request to its data
  DRAIN_WAIT      : 3;     -- enabled cycles from an abort to the error status
  END_DELAY       : 2;     -- delay registers from an end flag to the pending set
  PORT_DEPTH      : 3;     -- accesses accepted by the bridge and not yet finished
  BEATS           : 2;     -- enabled cycles of write beats after the grant
  AGGREGATE_JOBS  : 2;
  PIPELINE_JOBS   : 1;
  JOBS            : AGGREGATE_JOBS + PIPELINE_JOBS;
  SEQ_LIMIT       : 5;     -- enough for every job to be posted and posted again
  RESETS          : 1;

-- Left out: argument checks and their errors, the placement search and the
-- configuration bus (a job is placed and started in one cycle), crossbar links
-- and their flush, matchers and their rows in, POLL_INTERVAL, trace capture,
-- more than three job slots, two aggregation engines and two writer entries,
-- and a second tile reset. The end sequencer's four-cycle record read is
-- folded into the cycle of its pick, so a hand-off falls in that cycle. A
-- result burst holds one word, so an entry's burst fills with each word it
-- takes. Job 0 writes one burst and job 1, the grouped job, two. The model
-- counts no cycles, so the cycle figures and bounds beside a read-out are not
-- checked.
--
-- The arbiter may grant any requester in any cycle, in place of the round
-- robin and the four-cycle rule. To keep the run inside five minutes, a cycle
-- passes without a grant only while the dispatcher does not request or has an
-- argument read presented. A presented poll read is therefore never kept
-- waiting long, and the model never shows a status request behind one.
--
-- A status burst takes the store's write port in its BEATS cycles after the
-- grant, where the tile writes it before its request. Every write holds the
-- requester for its BEATS cycles after the grant.

type
  queue_t      : 0..QUEUES-1;
  slot_t       : 0..RING-1;
  engine_t     : 0..ENGINES-1;
  aggregator_t : 0..AGGREGATORS-1;
  job_slot_t   : 0..JOB_SLOTS-1;
  requester_t  : 0..ENGINES;       -- ENGINES is the dispatcher's own requester
  grant_t      : 0..ENGINES+1;     -- ENGINES+1 is a cycle without a grant
  job_t        : 0..JOBS-1;
  seq_t        : 0..SEQ_LIMIT-1;
  stage_t      : 0..END_DELAY-1;
  position_t   : 0..AGGREGATORS-1;
  results_t    : 0..GROUP_RESULTS;

  descriptor_t : record
    seq : seq_t;
    job : job_t;
  end;

  access_kind_t : enum { POLL_READ, ARGUMENT_READ, COLUMN_READ, RESULT_WRITE, STATUS_WRITE };

  access_t : record
    kind      : access_kind_t;
    queue     : queue_t;           -- poll read
    slot      : slot_t;            -- poll read
    engine    : engine_t;          -- column read
    job       : job_t;             -- column read and writes
    failed    : boolean;           -- status write
    rows      : job_t;             -- status write, the job whose count it carries
    due       : 0..LATENCY;        -- reads, enabled cycles until the data
    performed : boolean;
    data      : descriptor_t;      -- poll read once performed, undefined for an empty slot
    discard   : boolean;           -- poll read issued before HOLD was set
  end;

  unit_state_t   : enum { IDLE, READ_REQUEST, READ_WAIT, STREAM_WAIT, WRITE_REQUEST, DONE, ABORTED };
  start_state_t  : enum { START_IDLE, LOAD, LOAD_WAIT, PLACE };
  end_state_t    : enum { END_IDLE, STATUS, DRAIN, END_BEATS };
  end_t          : enum { NO_END, JOB_FINISHED, JOB_FAILED, RESULTS_WRITTEN };
  run_t          : enum { NOT_RUN, RUNNING, ENDED };

  engine_flags_t     : array [engine_t] of boolean;
  aggregator_flags_t : array [aggregator_t] of boolean;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- SDRAM
  ring               : array [queue_t] of array [slot_t] of descriptor_t;

  -- bridge and SDRAM, in issue order
  port               : array [0..PORT_DEPTH-1] of access_t;
  port_count         : 0..PORT_DEPTH;

  -- queue registers
  queue_head         : array [queue_t] of slot_t;
  queue_seq          : array [queue_t] of seq_t;
  queue_enable       : array [queue_t] of boolean;
  hold               : boolean;

  -- fetched jobs
  waiting            : array [0..QUEUES-1] of job_t;
  waiting_count      : 0..QUEUES;
  poll_pending       : array [queue_t] of boolean;

  -- dispatcher requester, a presented request until its grant
  request            : access_kind_t;
  request_queue      : queue_t;
  request_discard    : boolean;

  -- START sequencer
  start_state        : start_state_t;

  -- job slots: unit lists, writer bit, rows out and flags
  slot_job           : array [job_slot_t] of job_t;
  slot_engines       : array [job_slot_t] of engine_flags_t;
  slot_aggregator    : array [job_slot_t] of aggregator_t;
  slot_writer        : array [job_slot_t] of boolean;
  slot_rows          : array [job_slot_t] of job_t;
  results_written    : array [job_slot_t] of boolean;
  end_delay          : array [job_slot_t] of array [stage_t] of end_t;

  -- END sequencer
  end_state          : end_state_t;
  end_slot           : job_slot_t;
  end_failed         : boolean;
  drain_timer        : 0..DRAIN_WAIT;
  end_beat           : 0..BEATS;

  -- result writer, one entry per aggregation engine
  entry_slot         : array [aggregator_t] of job_slot_t;
  entry_words        : array [aggregator_t] of results_t;
  result_valid       : aggregator_flags_t;
  burst_order        : array [position_t] of aggregator_t;   -- full bursts, oldest first
  bursts_waiting     : 0..AGGREGATORS;
  burst_sending      : aggregator_t;
  burst_beat         : 0..BEATS;
  request_entry      : aggregator_t;                         -- presented burst
  count_order        : array [position_t] of aggregator_t;   -- counts, oldest last word first
  counts_waiting     : 0..AGGREGATORS;
  read_turn          : boolean;

  -- engines with their channels
  unit_state         : array [engine_t] of unit_state_t;
  unit_slot          : array [engine_t] of job_slot_t;
  unit_finished      : engine_flags_t;
  unit_error         : engine_flags_t;

  -- aggregation engines, busy while they have a slot
  aggregator_slot     : array [aggregator_t] of job_slot_t;
  aggregator_late     : aggregator_flags_t;
  aggregator_finished : aggregator_flags_t;
  aggregator_error    : aggregator_flags_t;

  -- host
  host_posted        : array [queue_t] of 0..AGGREGATE_JOBS;
  host_seq           : array [queue_t] of seq_t;
  host_slot          : array [queue_t] of slot_t;
  host_ring          : array [queue_t] of array [slot_t] of job_t;
  resets             : 0..RESETS;

  -- observers
  run                : array [job_t] of run_t;
  status_written     : array [job_t] of boolean;
  end_served         : array [job_t] of boolean;
  results_served     : array [job_t] of boolean;
  results_issued     : array [job_t] of results_t;
  results_performed  : array [job_t] of results_t;
  ahead              : array [job_t] of 0..QUEUES-1;
  filled_before      : array [aggregator_t] of aggregator_flags_t;
  counted_before     : array [aggregator_t] of aggregator_flags_t;
  read_behind_burst  : boolean;

-- -----------------------------------------------------------------------------
-- Jobs
-- -----------------------------------------------------------------------------

function job_aggregates(job : job_t) : boolean;
begin
  return job < AGGREGATE_JOBS;
end;

function job_queue(job : job_t) : queue_t;
begin
  if job_aggregates(job) then
    return 0;
  end;
  return 1;
end;

function job_engines(job : job_t) : 1..ENGINES;
begin
  if job_aggregates(job) then
    return 1;
  end;
  return ENGINES;
end;

-- The last aggregation job is grouped and writes two bursts.
function job_results(job : job_t) : 1..GROUP_RESULTS;
begin
  if job = AGGREGATE_JOBS - 1 then
    return GROUP_RESULTS;
  end;
  return 1;
end;

function queue_jobs(queue : queue_t) : 0..AGGREGATE_JOBS;
begin
  if queue = 0 then
    return AGGREGATE_JOBS;
  end;
  return PIPELINE_JOBS;
end;

function queue_job(queue : queue_t; index : 0..AGGREGATE_JOBS-1) : job_t;
begin
  if queue = 0 then
    return index;
  end;
  return AGGREGATE_JOBS + index;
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

function free_aggregators() : 0..AGGREGATORS;
var
  count : 0..AGGREGATORS;
begin
  count := 0;
  for aggregator : aggregator_t do
    if isundefined(aggregator_slot[aggregator]) then
      count := count + 1;
    end;
  end;
  return count;
end;

function fits(job : job_t) : boolean;
begin
  return free_engines() >= job_engines(job) & (!job_aggregates(job) | free_aggregators() > 0);
end;

function queue_waiting(queue : queue_t) : boolean;
begin
  return exists i : 0..QUEUES-1 do i < waiting_count & job_queue(waiting[i]) = queue end;
end;

-- -----------------------------------------------------------------------------
-- Units of a job
-- -----------------------------------------------------------------------------

-- An aggregation job reads one column through an engine's channel into its
-- aggregation engine. The pipeline job runs stage 0 on the lower engine, which
-- reads a column into a pipe, and stage 1 on the other, which reads its own
-- column, joins it with the pipe and writes the result through its channel.

function unit_job(engine : engine_t) : job_t;
begin
  return slot_job[unit_slot[engine]];
end;

function same_job(engine : engine_t; other : engine_t) : boolean;
begin
  return !isundefined(unit_slot[other]) & unit_slot[other] = unit_slot[engine];
end;

function final_unit(engine : engine_t) : boolean;
begin
  return !exists other : engine_t do other > engine & same_job(engine, other) end;
end;

function stage_input_ready(engine : engine_t) : boolean;
begin
  return forall other : engine_t do
           other >= engine | !same_job(engine, other)
           | (unit_state[other] = DONE & !unit_error[other]) end;
end;

function unit_aggregator(engine : engine_t) : aggregator_t;
begin
  return slot_aggregator[unit_slot[engine]];
end;

-- Flags are read through the slot's unit lists. The final unit is the
-- aggregation engine when the slot has one, or else its highest engine.
function slot_end(slot : job_slot_t) : end_t;
var
  finished : boolean;
  failed   : boolean;
  highest  : boolean;
begin
  finished := false;
  failed   := false;
  for engine : engine_t do
    if slot_engines[slot][engine] then
      failed  := failed | unit_error[engine];
      highest := !exists other : engine_t do other > engine & slot_engines[slot][other] end;
      if isundefined(slot_aggregator[slot]) & highest then
        finished := finished | unit_finished[engine];
      end;
    end;
  end;
  if !isundefined(slot_aggregator[slot]) then
    failed   := failed | aggregator_error[slot_aggregator[slot]];
    finished := finished | aggregator_finished[slot_aggregator[slot]];
  end;
  if failed then
    return JOB_FAILED;
  elsif finished then
    return JOB_FINISHED;
  end;
  return NO_END;
end;

-- The writer bit masks the ordinary end flag until the slot is freed.
function slot_flag(slot : job_slot_t) : end_t;
begin
  if isundefined(slot_job[slot]) then
    return NO_END;
  elsif !slot_writer[slot] then
    return slot_end(slot);
  elsif results_written[slot] then
    return RESULTS_WRITTEN;
  end;
  return NO_END;
end;

function pending(slot : job_slot_t) : end_t;
begin
  return end_delay[slot][END_DELAY-1];
end;

-- -----------------------------------------------------------------------------
-- Bridge and SDRAM
-- -----------------------------------------------------------------------------

function is_read(access : access_t) : boolean;
begin
  return access.kind = POLL_READ | access.kind = ARGUMENT_READ | access.kind = COLUMN_READ;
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
  if kind = POLL_READ | kind = ARGUMENT_READ | kind = COLUMN_READ then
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
        assert results_issued[job] = job_results(job) "job reported done without all its results";
        assert !isundefined(access.rows) "status word without its rows out";
        assert access.rows = job "rows out of another job in the status word";
      end;
      status_written[job] := true;
      run[job] := ENDED;
      undefine end_served[job];
      undefine results_served[job];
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
      case ARGUMENT_READ, COLUMN_READ:
        access.performed := true;
      else
        perform_write(access);
        remove_access(index);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Requester
-- -----------------------------------------------------------------------------

function entry_busy(entry : aggregator_t) : boolean;
begin
  return !isundefined(entry_slot[entry]);
end;

function writer_busy() : boolean;
begin
  return exists entry : aggregator_t do entry_busy(entry) end;
end;

function burst_waiting(entry : aggregator_t) : boolean;
begin
  return exists i : position_t do i < bursts_waiting & burst_order[i] = entry end;
end;

-- A burst is full from the take of its word until its last beat.
function burst_full(entry : aggregator_t) : boolean;
begin
  return burst_waiting(entry) | (!isundefined(burst_sending) & burst_sending = entry);
end;

function count_waiting(entry : aggregator_t) : boolean;
begin
  return exists i : position_t do i < counts_waiting & count_order[i] = entry end;
end;

function offers(entry : aggregator_t) : boolean;
begin
  return result_valid[entry] & !burst_full(entry);
end;

function can_offer(entry : aggregator_t) : boolean;
begin
  return entry_busy(entry) & !result_valid[entry]
       & entry_words[entry] < job_results(slot_job[entry_slot[entry]]);
end;

function next_burst() : aggregator_t;
begin
  return burst_order[0];
end;

-- An entry stays in use until the last beat of its job's last burst and its
-- count are written.
function writer_holds(slot : job_slot_t) : boolean;
begin
  return exists entry : aggregator_t do
           entry_busy(entry) & entry_slot[entry] = slot end;
end;

function status_presenting() : boolean;
begin
  return end_state = STATUS & !writer_holds(end_slot);
end;

function writer_presenting() : boolean;
begin
  return bursts_waiting > 0;
end;

function poll_held() : boolean;
begin
  return end_state != END_IDLE
       | exists slot : job_slot_t do exists stage : stage_t do
           end_delay[slot][stage] != NO_END end end;
end;

function poll_wanted() : boolean;
begin
  return !poll_held() & exists queue : queue_t do poll_pending[queue] end;
end;

-- The beats of a status or result burst follow its grant.
function requester_busy() : boolean;
begin
  return end_state = END_BEATS | burst_beat > 0;
end;

function read_waiting() : boolean;
begin
  return (start_state = LOAD & (isundefined(request) | request != ARGUMENT_READ)) | poll_wanted();
end;

function dispatcher_requesting() : boolean;
begin
  return !isundefined(request)
       | (!requester_busy()
          & (status_presenting() | writer_presenting() | start_state = LOAD | poll_wanted()));
end;

function requesting(requester : requester_t) : boolean;
begin
  if requester < ENGINES then
    return unit_state[requester] = READ_REQUEST | unit_state[requester] = WRITE_REQUEST;
  end;
  return dispatcher_requesting();
end;

-- -----------------------------------------------------------------------------
-- Tile cycle
-- -----------------------------------------------------------------------------

-- The bridge raises the enable only when every read due in the cycle has its
-- data and the port can take one more request. Reads stay in the port until
-- their data is due, so a port no deeper than LATENCY can fill with reads and
-- stop the tile for good.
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

-- An error raised by an aggregation job's column is held by its aggregation
-- engine, which also sets finished when its results are ready.
procedure column_data(access : access_t; fail : boolean; late : boolean;
                      var finishing : engine_flags_t);
begin
  alias engine : access.engine do
    if isundefined(unit_slot[engine]) then
      error "column read returned to an idle unit";
    end;
    assert unit_job(engine) = access.job "column read returned to a unit running another job";
    if unit_state[engine] = READ_WAIT then
      if job_aggregates(access.job) then
        unit_state[engine] := DONE;
        finishing[engine]  := true;
        if fail then
          aggregator_error[unit_aggregator(engine)] := true;
        elsif late then
          aggregator_late[unit_aggregator(engine)] := true;
        else
          aggregator_finished[unit_aggregator(engine)] := true;
        end;
      elsif fail then
        unit_state[engine] := DONE;
        unit_error[engine] := true;
      elsif !final_unit(engine) then
        unit_state[engine] := DONE;
        finishing[engine]  := true;
      elsif stage_input_ready(engine) then
        unit_state[engine] := WRITE_REQUEST;
      else
        unit_state[engine] := STREAM_WAIT;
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
  slot     : job_slot_t;
  found    : boolean;
begin
  assert run[job] = NOT_RUN "job started again";
  assert ahead[job] = 0 "job placed ahead of an older fetched job";
  run[job] := RUNNING;
  end_served[job]        := false;
  results_served[job]    := false;
  results_issued[job]    := 0;
  results_performed[job] := 0;
  -- The pipeline takes both engines, so beside a slot in the writer it runs on
  -- units freed by the hand-off.
  cover "pipeline placed on units freed by a hand-off"
    !job_aggregates(job) & exists other : job_slot_t do slot_writer[other] end;
  cover "third job placed beside two in the writer"
    forall entry : aggregator_t do entry_busy(entry) end;

  -- lowest free job slot
  found := false;
  for candidate : job_slot_t do
    if !found & isundefined(slot_job[candidate]) then
      slot  := candidate;
      found := true;
    end;
  end;
  assert found "no free job slot";
  slot_job[slot] := job;

  -- every unit started in one cycle
  needed := job_engines(job);
  for engine : engine_t do
    if needed > 0 & unit_state[engine] = IDLE then
      assert !unit_finished[engine] & !unit_error[engine] "unit started while it holds an end flag";
      unit_state[engine] := READ_REQUEST;
      unit_slot[engine]  := slot;
      slot_engines[slot][engine] := true;
      needed := needed - 1;
    end;
  end;
  if job_aggregates(job) then
    found := false;
    for aggregator : aggregator_t do
      if !found & isundefined(aggregator_slot[aggregator]) then
        assert !aggregator_finished[aggregator] & !aggregator_error[aggregator]
               "unit started while it holds an end flag";
        aggregator_slot[aggregator] := slot;
        slot_aggregator[slot] := aggregator;
        found := true;
      end;
    end;
  end;

  -- fetch order of the jobs left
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

-- The commit writes the slot record after any status beat or count of the
-- cycle.
procedure start_step(var store_taken : boolean);
begin
  switch start_state
    case START_IDLE:
      if !hold & waiting_count > 0 then
        start_state := LOAD;
      end;

    case PLACE:
      if !hold then
        if fits(waiting[0]) & store_taken then
          cover "record write waits for a count" end_state != END_BEATS;
        elsif fits(waiting[0]) then
          place(waiting[0]);
          store_taken := true;
          start_state := START_IDLE;
        elsif waiting_count > 1 & fits(waiting[1]) then
          cover "later job kept waiting behind a held engine" true;
        end;
      end;

    else
  end;
end;

procedure free_engine(slot : job_slot_t; engine : engine_t);
begin
  if isundefined(unit_slot[engine]) then
    error "idle unit freed";
  end;
  assert unit_slot[engine] = slot "unit freed while another job holds it";
  assert !exists i : 0..PORT_DEPTH-1 do
           i < port_count & port[i].kind = COLUMN_READ & port[i].engine = engine end
         "unit freed with a column read outstanding";
  unit_state[engine]    := IDLE;
  unit_finished[engine] := false;
  unit_error[engine]    := false;
  undefine unit_slot[engine];
end;

-- The end sequencer frees the units in the slot's lists, not the units that
-- name the slot.
procedure free_job(slot : job_slot_t);
begin
  if isundefined(slot_job[slot]) then
    error "job slot freed twice";
  end;
  for engine : engine_t do
    if slot_engines[slot][engine] then
      free_engine(slot, engine);
    end;
  end;
  if !isundefined(slot_aggregator[slot]) then
    alias aggregator : slot_aggregator[slot] do
      if isundefined(aggregator_slot[aggregator]) then
        error "idle unit freed";
      end;
      assert aggregator_slot[aggregator] = slot "unit freed while another job holds it";
      assert !entry_busy(aggregator) "aggregation engine freed while its writer entry is in use";
      aggregator_finished[aggregator] := false;
      aggregator_error[aggregator]    := false;
      undefine aggregator_slot[aggregator];
    end;
  end;
  undefine slot_job[slot];
  for engine : engine_t do
    slot_engines[slot][engine] := false;
  end;
  undefine slot_aggregator[slot];
  slot_writer[slot]     := false;
  results_written[slot] := false;
  undefine slot_rows[slot];

  -- The delay still carries the ending just served. It is cleared with the
  -- slot, or the slot would be served again, or its next job ended at once.
  for stage : stage_t do
    end_delay[slot][stage] := NO_END;
  end;
end;

-- The writer starts in the cycle after the hand-off. The delay is cleared
-- after the new flag has entered it, so the flag formed in this cycle from the
-- aggregation engine's held finished flag is cleared too.
procedure hand_off(slot : job_slot_t);
begin
  cover "hand-off while the writer reads out another job" writer_busy();
  for engine : engine_t do
    if slot_engines[slot][engine] then
      free_engine(slot, engine);
      slot_engines[slot][engine] := false;
    end;
  end;
  alias entry : slot_aggregator[slot] do
    assert !entry_busy(entry) "hand-off to a writer entry still in use";
    entry_slot[entry]  := slot;
    entry_words[entry] := 0;
  end;
  slot_writer[slot] := true;
  for stage : stage_t do
    end_delay[slot][stage] := NO_END;
  end;
end;

-- The pick and the record read, folded into one cycle.
procedure take(slot : job_slot_t; var handing : boolean);
begin
  if isundefined(slot_job[slot]) then
    error "ending served for a free job slot";
  end;
  assert !exists lower : job_slot_t do lower < slot & pending(lower) != NO_END end
         "job served ahead of a pending job in a lower slot";
  cover "lower slot served while a higher one is pending"
    exists higher : job_slot_t do higher > slot & pending(higher) != NO_END end;

  alias job : slot_job[slot] do
    if pending(slot) = RESULTS_WRITTEN then
      assert slot_writer[slot] & end_served[job] "results-written flag of a slot not in the writer";
      assert !results_served[job] "results-written flag served twice";
      results_served[job] := true;
    else
      assert !end_served[job] "job end served twice";
      end_served[job] := true;
    end;
  end;

  -- The abort withdraws a channel's request. A channel that held it until its
  -- grant could issue a read after the drain wait, to a unit already freed.
  end_slot := slot;
  if slot_writer[slot] then
    end_state  := STATUS;
    end_failed := false;
  elsif pending(slot) = JOB_FAILED then
    cover "job failing during a read-out" writer_busy();
    for engine : engine_t do
      if slot_engines[slot][engine] then
        unit_state[engine] := ABORTED;
      end;
    end;
    end_state   := DRAIN;
    end_failed  := true;
    drain_timer := DRAIN_WAIT;
  elsif !isundefined(slot_aggregator[slot]) then
    handing := true;
  else
    end_state  := STATUS;
    end_failed := false;
  end;
end;

-- An entry is idle again once its last burst is sent and its count written.
procedure retire(entry : aggregator_t);
begin
  if entry_words[entry] = job_results(slot_job[entry_slot[entry]])
   & !burst_full(entry) & !count_waiting(entry) then
    undefine entry_slot[entry];
    undefine entry_words[entry];
  end;
end;

procedure take_word(entry : aggregator_t);
begin
  assert !burst_full(entry) "result word taken into a burst not yet sent";
  assert !exists lower : aggregator_t do lower < entry & offers(lower) end
         "result word taken ahead of a lower engine";
  cover "two engines offer a word in one cycle"
    exists other : aggregator_t do other != entry & offers(other) end;
  cover "higher engine takes a word while the lower holds a full burst"
    exists lower : aggregator_t do lower < entry & burst_full(lower) end;

  result_valid[entry] := false;
  entry_words[entry]  := entry_words[entry] + 1;
  for other : aggregator_t do
    filled_before[entry][other] := burst_waiting(other);
  end;
  burst_order[bursts_waiting] := entry;
  bursts_waiting := bursts_waiting + 1;

  if entry_words[entry] = job_results(slot_job[entry_slot[entry]]) then
    for other : aggregator_t do
      counted_before[entry][other] := count_waiting(other);
    end;
    count_order[counts_waiting] := entry;
    counts_waiting := counts_waiting + 1;
  end;
end;

-- The count goes into the slot record with the results-written flag.
procedure write_count(entry : aggregator_t);
var
  position : position_t;
begin
  assert !exists other : aggregator_t do counted_before[entry][other] & count_waiting(other) end
         "count written ahead of one whose last word came first";
  alias slot : entry_slot[entry] do
    slot_rows[slot]       := slot_job[aggregator_slot[entry]];
    results_written[slot] := true;
  end;

  for i : position_t do
    if i < counts_waiting & count_order[i] = entry then
      position := i;
    end;
  end;
  for i := 0 to AGGREGATORS - 2 do
    if i >= position & i + 1 < counts_waiting then
      count_order[i] := count_order[i + 1];
    end;
  end;
  undefine count_order[counts_waiting - 1];
  counts_waiting := counts_waiting - 1;
  for other : aggregator_t do
    counted_before[entry][other] := false;
    counted_before[other][entry] := false;
  end;
  retire(entry);
end;

procedure send_burst(entry : aggregator_t);
var
  position : position_t;
begin
  for i : position_t do
    if i < bursts_waiting & burst_order[i] = entry then
      position := i;
    end;
  end;
  for i := 0 to AGGREGATORS - 2 do
    if i >= position & i + 1 < bursts_waiting then
      burst_order[i] := burst_order[i + 1];
    end;
  end;
  undefine burst_order[bursts_waiting - 1];
  bursts_waiting := bursts_waiting - 1;
  for other : aggregator_t do
    filled_before[entry][other] := false;
    filled_before[other][entry] := false;
  end;
  burst_sending := entry;
  burst_beat    := BEATS;
end;

-- The store's write port takes status beats, then one count, then the
-- start sequencer's record write.
procedure writer_step(offer : 0..AGGREGATORS; var store_taken : boolean);
var
  found  : boolean;
  chosen : aggregator_t;
begin
  -- count and flag
  if counts_waiting > 0 then
    if store_taken then
      cover "count and flag wait for the store" true;
      cover "two counts wait for the store" counts_waiting = AGGREGATORS;
    else
      write_count(count_order[0]);
      store_taken := true;
    end;
  end;

  -- one word, lowest engine first
  found := false;
  for entry : aggregator_t do
    if !found & offers(entry) then
      chosen := entry;
      found  := true;
    end;
  end;
  if found then
    take_word(chosen);
  end;

  -- beats of the burst being sent
  if burst_beat > 0 then
    burst_beat := burst_beat - 1;
    if burst_beat = 0 then
      read_turn := true;
      chosen    := burst_sending;
      undefine burst_sending;
      retire(chosen);
    end;
  end;

  -- next result word of an engine
  if offer < AGGREGATORS then
    result_valid[offer] := true;
  end;
end;

function column_data_due() : boolean;
begin
  return port_count > 0 & port[0].kind = COLUMN_READ & port[0].due = 1;
end;

function aggregate_data_due() : boolean;
begin
  return column_data_due() & job_aggregates(port[0].job) & unit_state[port[0].engine] = READ_WAIT;
end;

function argument_presented() : boolean;
begin
  return !isundefined(request) & request = ARGUMENT_READ;
end;

function channel_requesting() : boolean;
begin
  return exists engine : engine_t do requesting(engine) end;
end;

function round_can_start() : boolean;
begin
  return !hold & !(exists queue : queue_t do poll_pending[queue] end)
       & (isundefined(request) | request != POLL_READ);
end;

-- Requests are taken from the state at the start of the cycle, so a unit
-- aborted in this cycle can still be granted the request it presented. A
-- cycle may pass without a grant while only channels request and the
-- dispatcher sends no beats, or while an argument read is presented, which
-- stands for grants to channels outside the model. A run-time error is
-- raised only before the tile reset, which keeps the run inside five minutes.
-- An aggregation engine has its results ready in the cycle of its last column
-- data or, for a longer read-out of its groups, in the next. An engine in the
-- writer offers its next result word in any cycle after the last was taken.
-- The choices are only made where they change something.
ruleset grant : grant_t; fail : boolean; late : boolean; round : boolean;
        offer : 0..AGGREGATORS do
  rule "tile cycle"
    cycle_enabled()
    & (grant > ENGINES | requesting(grant))
    & (grant <= ENGINES | (!requesting(ENGINES) & !(requester_busy() & channel_requesting()))
       | argument_presented())
    & (!fail | (column_data_due() & resets = 0)) & (!late | (!fail & aggregate_data_due()))
    & (!round | round_can_start())
    & (offer = AGGREGATORS | can_offer(offer))
  ==>
  var
    granted       : boolean;
    granted_state : unit_state_t;
    presenting    : boolean;
    newly         : boolean;
    presented     : access_kind_t;
    poll_queue    : queue_t;
    burst_entry   : aggregator_t;
    reading       : boolean;
    read_waited   : boolean;
    found         : boolean;
    chosen        : job_slot_t;
    ends          : array [job_slot_t] of end_t;
    finishing     : engine_flags_t;
    store_taken   : boolean;
    handing       : boolean;
  begin
    -- requests presented in this cycle
    granted := grant <= ENGINES;
    if grant < ENGINES then
      granted_state := unit_state[grant];
    end;
    presenting  := dispatcher_requesting();
    newly       := presenting & isundefined(request);
    read_waited := read_waiting();
    reading     := start_state = LOAD | poll_wanted();
    if !isundefined(request) then
      presented := request;
      if request = POLL_READ then
        poll_queue := request_queue;
      elsif request = RESULT_WRITE then
        burst_entry := request_entry;
      end;
    elsif presenting then
      if status_presenting() then
        presented := STATUS_WRITE;
      elsif writer_presenting() & !(read_turn & reading) then
        presented   := RESULT_WRITE;
        burst_entry := next_burst();
      elsif start_state = LOAD then
        presented := ARGUMENT_READ;
      else
        presented := POLL_READ;
        found := false;
        for queue : queue_t do
          if !found & poll_pending[queue] then
            poll_queue := queue;
            found      := true;
          end;
        end;
        poll_pending[poll_queue] := false;
      end;
    end;
    if end_state = STATUS then
      cover "status request held while the writer's burst of its job is not presented"
        writer_holds(end_slot) & (isundefined(request) | request != RESULT_WRITE);
      cover "status request held through the beats of its job's last burst"
        writer_holds(end_slot) & burst_beat > 0 & entry_slot[burst_sending] = end_slot;
      if !isundefined(request) then
        cover "status request held behind a result write" request = RESULT_WRITE;
        cover "status request held behind an argument read" request = ARGUMENT_READ;
      end;
    end;

    -- A waiting read goes ahead of the writer's next burst after a result
    -- burst, also when a status write comes between. The turn ends with the
    -- next burst or read, or in a free cycle with no read wanting it.
    if newly then
      cover "END request presented ahead of the writer's burst"
        presented = STATUS_WRITE & writer_presenting();
      cover "status presented after a result burst while a read waits for its turn"
        presented = STATUS_WRITE & read_turn & read_waited & writer_presenting();
      cover "read presented after a result burst ahead of a full burst"
        presented != STATUS_WRITE & presented != RESULT_WRITE & read_turn & writer_presenting();
      if presented = RESULT_WRITE then
        assert !exists other : aggregator_t do filled_before[burst_entry][other] end
               "result burst presented ahead of one that filled earlier";
      end;
      if presented != STATUS_WRITE then
        read_turn := false;
      end;
    end;
    if isundefined(request) & !requester_busy() & !reading then
      read_turn := false;
    end;
    if !read_waited | (newly & presented != STATUS_WRITE & presented != RESULT_WRITE) then
      read_behind_burst := false;
    elsif newly & presented = RESULT_WRITE then
      assert !read_behind_burst "argument or poll read waited behind two result bursts";
      read_behind_burst := true;
    end;
    for engine : engine_t do
      finishing[engine] := false;
    end;
    store_taken := end_state = END_BEATS;
    handing     := false;

    -- end flags of this cycle
    for slot : job_slot_t do
      ends[slot] := slot_flag(slot);
    end;
    cover "jobs end in the same cycle"
      exists slot : job_slot_t do exists other : job_slot_t do
        slot != other & ends[slot] != NO_END & end_delay[slot][0] = NO_END
        & ends[other] != NO_END & end_delay[other][0] = NO_END end end;
    cover "two aggregation jobs finish in the same cycle"
      exists slot : job_slot_t do exists other : job_slot_t do
        slot < other & !isundefined(slot_aggregator[slot]) & !isundefined(slot_aggregator[other])
        & ends[slot] = JOB_FINISHED & end_delay[slot][0] = NO_END
        & ends[other] = JOB_FINISHED & end_delay[other][0] = NO_END end end;
    cover "error of a pipeline on units freed by a hand-off beside the slot in the writer"
      (exists engine : engine_t do unit_error[engine] end)
      & exists slot : job_slot_t do slot_writer[slot] end;
    cover "results written and a job ending in the same cycle"
      exists slot : job_slot_t do exists other : job_slot_t do
        ends[slot] = RESULTS_WRITTEN & end_delay[slot][0] = NO_END
        & ends[other] != NO_END & ends[other] != RESULTS_WRITTEN & end_delay[other][0] = NO_END end end;

    -- END sequencer
    switch end_state
      case END_IDLE:
        found := false;
        for slot : job_slot_t do
          if !found & pending(slot) != NO_END then
            chosen := slot;
            found  := true;
          end;
        end;
        if found then
          take(chosen, handing);
        end;

      case DRAIN:
        drain_timer := drain_timer - 1;
        if drain_timer = 0 then
          end_state := STATUS;
          undefine drain_timer;
        end;

      case END_BEATS:
        end_beat := end_beat - 1;
        if end_beat = 0 then
          end_state := END_IDLE;
          undefine end_beat;
        end;

      else
    end;

    -- end flag delay
    for slot : job_slot_t do
      for step := 1 to END_DELAY - 1 do
        end_delay[slot][END_DELAY - step] := end_delay[slot][END_DELAY - step - 1];
      end;
      end_delay[slot][0] := ends[slot];
    end;

    -- aggregation results
    for aggregator : aggregator_t do
      if aggregator_late[aggregator] then
        aggregator_finished[aggregator] := true;
        aggregator_late[aggregator]  := false;
      end;
    end;

    -- stage inputs
    for engine : engine_t do
      if unit_state[engine] = STREAM_WAIT & stage_input_ready(engine) then
        unit_state[engine] := WRITE_REQUEST;
      end;
    end;

    -- read data
    for i : 0..PORT_DEPTH-1 do
      if i < port_count & is_read(port[i]) then
        port[i].due := port[i].due - 1;
      end;
    end;
    if port_count > 0 & is_read(port[0]) & port[0].due = 0 then
      switch port[0].kind
        case POLL_READ:
          fetch(port[0]);
        case ARGUMENT_READ:
          assert start_state = LOAD_WAIT "argument data with no load waiting";
          start_state := PLACE;
        else
          column_data(port[0], fail, late, finishing);
      end;
      remove_access(0);
    end;
    assert !exists i : 0..PORT_DEPTH-1 do i < port_count & is_read(port[i]) & port[i].due = 0 end
           "read data due behind another access";

    -- result writer, then the START sequencer's record write
    writer_step(offer, store_taken);
    start_step(store_taken);

    -- tile memory arbiter
    if granted & grant < ENGINES then
      cover "request granted in the cycle its unit was aborted" unit_state[grant] = ABORTED;
      if granted_state = READ_REQUEST then
        issue(COLUMN_READ);
        port[port_count - 1].engine := grant;
        port[port_count - 1].job    := unit_job(grant);
        if unit_state[grant] = READ_REQUEST then
          unit_state[grant] := READ_WAIT;
        end;
      else
        issue(RESULT_WRITE);
        port[port_count - 1].job := unit_job(grant);
        results_issued[unit_job(grant)] := results_issued[unit_job(grant)] + 1;
        unit_state[grant] := DONE;
        finishing[grant]  := true;
      end;
    elsif granted then
      issue(presented);
      switch presented
        case POLL_READ:
          port[port_count - 1].queue   := poll_queue;
          port[port_count - 1].slot    := queue_head[poll_queue];
          port[port_count - 1].discard := !isundefined(request) & request_discard;
        case ARGUMENT_READ:
          start_state := LOAD_WAIT;
        case RESULT_WRITE:
          alias job : slot_job[entry_slot[burst_entry]] do
            port[port_count - 1].job := job;
            results_issued[job] := results_issued[job] + 1;
          end;
          send_burst(burst_entry);
        case STATUS_WRITE:
          cover "status write queued behind a result write of its job"
            exists i : 0..PORT_DEPTH-1 do
              i < port_count & port[i].kind = RESULT_WRITE & port[i].job = slot_job[end_slot] end;
          port[port_count - 1].job    := slot_job[end_slot];
          port[port_count - 1].failed := end_failed;
          if !end_failed then
            if slot_writer[end_slot] then
              port[port_count - 1].rows := slot_rows[end_slot];
            else
              port[port_count - 1].rows := slot_job[end_slot];
            end;
          end;
          free_job(end_slot);
          end_state := END_BEATS;
          end_beat  := BEATS;
          undefine end_slot;
          undefine end_failed;
      end;
      undefine request;
      undefine request_queue;
      undefine request_discard;
      undefine request_entry;
    end;
    if newly & grant != ENGINES then
      request := presented;
      if presented = POLL_READ then
        request_queue   := poll_queue;
        request_discard := false;
      elsif presented = RESULT_WRITE then
        request_entry := burst_entry;
      end;
    end;

    -- The hand-off is applied after the START sequencer, so the units it frees
    -- are placed in the next cycle at the earliest.
    if handing then
      hand_off(end_slot);
      undefine end_slot;
    end;

    -- held end flags
    for engine : engine_t do
      unit_finished[engine] := unit_finished[engine] | finishing[engine];
    end;

    -- poll round
    if round then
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

-- A poll read already presented stays presented until its grant and is then
-- discarded like one already issued. HOLD is set only before the tile reset,
-- which keeps the run inside five minutes.
rule "host sets HOLD"
  !hold & resets = 0
==>
begin
  hold := true;
  cover "HOLD set during a read-out" writer_busy();
  for queue : queue_t do
    poll_pending[queue] := false;
  end;
  for i : 0..PORT_DEPTH-1 do
    if i < port_count & port[i].kind = POLL_READ then
      port[i].discard := true;
    end;
  end;
  if !isundefined(request) then
    if request = POLL_READ then
      request_discard := true;
    end;
  end;
end;

rule "host clears HOLD"
  hold
==>
begin
  hold := false;
end;

procedure clear_tile();
begin
  undefine port;
  port_count := 0;
  undefine waiting;
  undefine ahead;
  waiting_count := 0;
  undefine request;
  undefine request_queue;
  undefine request_discard;

  start_state := START_IDLE;
  undefine slot_job;
  undefine slot_aggregator;
  undefine slot_rows;
  for slot : job_slot_t do
    for engine : engine_t do
      slot_engines[slot][engine] := false;
    end;
    slot_writer[slot]     := false;
    results_written[slot] := false;
    for stage : stage_t do
      end_delay[slot][stage] := NO_END;
    end;
  end;
  end_state := END_IDLE;
  undefine end_slot;
  undefine end_failed;
  undefine drain_timer;
  undefine end_beat;

  undefine entry_slot;
  undefine entry_words;
  undefine burst_order;
  bursts_waiting := 0;
  undefine burst_sending;
  burst_beat := 0;
  undefine request_entry;
  undefine count_order;
  counts_waiting := 0;
  read_turn      := false;
  for aggregator : aggregator_t do
    result_valid[aggregator] := false;
    for other : aggregator_t do
      filled_before[aggregator][other]  := false;
      counted_before[aggregator][other] := false;
    end;
  end;
  read_behind_burst := false;

  for engine : engine_t do
    unit_state[engine]    := IDLE;
    unit_finished[engine] := false;
    unit_error[engine]    := false;
  end;
  undefine unit_slot;
  for aggregator : aggregator_t do
    aggregator_finished[aggregator] := false;
    aggregator_error[aggregator]    := false;
    aggregator_late[aggregator]  := false;
  end;
  undefine aggregator_slot;
end;

-- The reset sequence as the tile sees it: every accepted write is performed,
-- every accepted read is dropped, then the tile starts from its reset values.
rule "tile reset"
  resets < RESETS
==>
begin
  cover "tile reset with a later job of the queue ended and an earlier one not"
    exists job : job_t do
      job > 0 & job < AGGREGATE_JOBS & run[job] = ENDED & run[job - 1] != ENDED end;
  cover "tile reset during a read-out" writer_busy();
  for i : 0..PORT_DEPTH-1 do
    if i < port_count & !is_read(port[i]) & !port[i].performed then
      perform_write(port[i]);
    end;
  end;
  clear_tile();

  for queue : queue_t do
    queue_head[queue]   := 0;
    queue_seq[queue]    := 0;
    queue_enable[queue] := false;
    poll_pending[queue] := false;
  end;
  hold := true;

  for job : job_t do
    if run[job] = RUNNING then
      run[job] := NOT_RUN;
      undefine end_served[job];
      undefine results_served[job];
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
    for index : 0..AGGREGATE_JOBS-1 do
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
  clear_tile();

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

  undefine host_ring;
  resets := 0;

  for job : job_t do
    run[job]            := NOT_RUN;
    status_written[job] := false;
  end;
  undefine end_served;
  undefine results_served;
  undefine results_issued;
  undefine results_performed;
end;

function job_ended(slot : job_slot_t) : boolean;
begin
  return !slot_writer[slot]
       & ((exists engine : engine_t do
             slot_engines[slot][engine] & unit_state[engine] = DONE & unit_error[engine] end)
          | (isundefined(slot_aggregator[slot])
             & exists engine : engine_t do
                 slot_engines[slot][engine] & unit_state[engine] = DONE & final_unit(engine) end)
          | (!isundefined(slot_aggregator[slot])
             & (aggregator_finished[slot_aggregator[slot]] | aggregator_error[slot_aggregator[slot]])));
end;

-- An ending must stay visible somewhere between the unit and the END
-- sequencer until it is served.
invariant "job ending lost"
  forall slot : job_slot_t do
    job_ended(slot)
    -> (slot_flag(slot) != NO_END
        | (exists stage : stage_t do end_delay[slot][stage] != NO_END end)
        | (end_state != END_IDLE & end_state != END_BEATS & end_slot = slot))
  end;

-- A slot in the writer holds its entry, or its results-written flag is set,
-- delayed or being served.
invariant "slot in the writer lost"
  forall slot : job_slot_t do
    slot_writer[slot]
    -> ((exists entry : aggregator_t do entry_busy(entry) & entry_slot[entry] = slot end)
        | results_written[slot]
        | (exists stage : stage_t do end_delay[slot][stage] = RESULTS_WRITTEN end)
        | (end_state = STATUS & end_slot = slot))
  end;

cover "job ended by a run-time error"
  end_state = DRAIN;

cover "pipeline stage waits for its stage input"
  exists engine : engine_t do unit_state[engine] = STREAM_WAIT end;

cover "two jobs in the writer"
  forall entry : aggregator_t do entry_busy(entry) end;

cover "both entries hold a full burst"
  forall entry : aggregator_t do burst_full(entry) end;

cover "both entries hold a full burst, one the grouped job's second"
  (forall entry : aggregator_t do burst_full(entry) end)
  & exists entry : aggregator_t do entry_words[entry] = GROUP_RESULTS end;

cover "two results-written flags in the delay registers"
  exists slot : job_slot_t do exists other : job_slot_t do
    slot < other
    & (exists stage : stage_t do end_delay[slot][stage] = RESULTS_WRITTEN end)
    & (exists stage : stage_t do end_delay[other][stage] = RESULTS_WRITTEN end) end end;

liveness "every job ends and frees its units"
  (forall job : job_t do run[job] = ENDED end)
  & (forall engine : engine_t do unit_state[engine] = IDLE end)
  & (forall aggregator : aggregator_t do isundefined(aggregator_slot[aggregator]) end)
  & (forall slot : job_slot_t do isundefined(slot_job[slot]) end)
  & !writer_busy();
