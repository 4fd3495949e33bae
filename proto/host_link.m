-- =============================================================================
-- host_link.m  Host link sessions, replay and receive commit
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  WINDOW      : 2;     -- stands for the host window of 32
  SEQ_RANGE   : 4;     -- sequence numbers are taken modulo 4
  OPERATIONS  : 3;     -- host requests after the first CONNECT
  SESSIONS    : 2;
  RX_HALVES   : 4;     -- receive FIFO, two frames of two halves each
  TX_DEPTH    : 2;     -- response frames on the wire

type
  seq_t       : 0..SEQ_RANGE-1;
  session_t   : 0..SESSIONS;       -- 0 before the first CONNECT
  operation_t : 0..OPERATIONS;     -- 0 is the memory content at power-on
  opcode_t    : enum { CONNECT, WRITE_MEMORY, READ_MEMORY, WRITE_REGS };
  status_t    : enum { DONE, WRONG_SESSION };

  request_t : record
    opcode    : opcode_t;
    session   : session_t;
    seq       : seq_t;
    operation : operation_t;       -- value written, or the number of the read
  end;

  response_t : record
    opcode  : opcode_t;
    session : session_t;
    status  : status_t;
    seq     : seq_t;
    ack     : seq_t;
    data    : operation_t;
  end;

  -- Floor is the newest memory write acknowledged when a read was first sent.
  entry_t : record
    opcode    : opcode_t;
    operation : operation_t;
    floor     : operation_t;
    acked     : boolean;
    answered  : boolean;
  end;

  half_t : record
    frame : request_t;
    part  : 0..1;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- host
  host_session       : session_t;
  host_base          : seq_t;
  host_count         : 0..WINDOW;
  host_window        : array [0..WINDOW-1] of entry_t;
  host_next          : 1..OPERATIONS+1;
  host_memory_acked  : operation_t;

  -- responses on the wire
  tx                 : array [0..TX_DEPTH-1] of response_t;
  tx_count           : 0..TX_DEPTH;

  -- receive FIFO, write side in eth_rx_clk and read side in mem_clk
  rx_half            : array [0..RX_HALVES-1] of half_t;
  rx_write           : 0..RX_HALVES-1;
  rx_commit          : 0..RX_HALVES-1;
  rx_read            : 0..RX_HALVES-1;
  rx_used            : 0..RX_HALVES;
  rx_frames          : 0..RX_HALVES/2;
  rx_frame           : request_t;

  -- board
  board_session      : session_t;
  board_expected     : seq_t;
  pending_write      : request_t;
  memory             : operation_t;

  -- observers
  performed          : array [1..OPERATIONS] of boolean;
  last_write         : operation_t;
  opened             : array [1..SESSIONS] of boolean;

-- -----------------------------------------------------------------------------
-- Sequence arithmetic
-- -----------------------------------------------------------------------------

function seq_add(seq : seq_t; count : 0..SEQ_RANGE) : seq_t;
begin
  return (seq + count) % SEQ_RANGE;
end;

function seq_distance(later : seq_t; earlier : seq_t) : seq_t;
begin
  return (later + SEQ_RANGE - earlier) % SEQ_RANGE;
end;

-- -----------------------------------------------------------------------------
-- Wires and the receive FIFO
-- -----------------------------------------------------------------------------

procedure remove_response(index : 0..TX_DEPTH-1);
var
  i : 0..TX_DEPTH;
begin
  i := index;
  while i + 1 < tx_count do
    tx[i] := tx[i + 1];
    i := i + 1;
  end;
  undefine tx[tx_count - 1];
  tx_count := tx_count - 1;
end;

-- The wire carries one request frame at a time, and a frame sent while
-- another is arriving is lost. The first half lands in the FIFO as it arrives.
procedure send(opcode : opcode_t; seq : seq_t; operation : operation_t);
begin
  if isundefined(rx_frame.opcode) & rx_used < RX_HALVES then
    rx_frame.opcode    := opcode;
    rx_frame.session   := host_session;
    rx_frame.seq       := seq;
    rx_frame.operation := operation;
    rx_half[rx_write].frame := rx_frame;
    rx_half[rx_write].part  := 0;
    rx_write := (rx_write + 1) % RX_HALVES;
    rx_used  := rx_used + 1;
  end;
end;

-- The write pointer is reloaded from the committed pointer, which itself is
-- never reset, so the read side keeps its place.
procedure drop_partial_frame();
begin
  cover "partial frame dropped behind a committed frame" rx_frames > 0;
  rx_write := rx_commit;
  rx_used  := rx_used - 1;
  undefine rx_half[rx_commit];
  undefine rx_frame;
end;

-- -----------------------------------------------------------------------------
-- Host
-- -----------------------------------------------------------------------------

function complete(entry : entry_t) : boolean;
begin
  return entry.acked & (entry.opcode != READ_MEMORY | entry.answered);
end;

procedure open_session(first : seq_t);
begin
  undefine host_window;
  host_session := host_session + 1;
  host_base    := first;
  host_count   := 1;
  host_window[0].opcode    := CONNECT;
  host_window[0].operation := 0;
  host_window[0].acked     := false;
  host_window[0].answered  := false;
  send(CONNECT, first, 0);
end;

procedure acknowledge(index : 0..WINDOW-1);
begin
  alias entry : host_window[index] do
    if entry.opcode = CONNECT then
      assert opened[host_session] "host took an acknowledgement for a CONNECT the board did not perform";
    else
      assert performed[entry.operation] "host took an acknowledgement for a request the board did not perform";
    end;
    if entry.opcode = WRITE_MEMORY & entry.operation > host_memory_acked then
      host_memory_acked := entry.operation;
    end;
    entry.acked := true;
  end;
end;

procedure retire();
begin
  while host_count > 0 & complete(host_window[0]) do
    for i := 0 to WINDOW - 2 do
      host_window[i] := host_window[i + 1];
    end;
    undefine host_window[WINDOW - 1];
    host_base  := seq_add(host_base, 1);
    host_count := host_count - 1;
    cover "sequence number wraps" host_base = 0;
  end;
end;

-- Sequence numbers are only ever compared by distance, so the first session
-- can start at 0 without loss. The second starts anywhere.
rule "host connects"
  host_session = 0
==>
begin
  open_session(0);
end;

ruleset first : seq_t do
  -- Requests of the closed session that were not acknowledged have an unknown
  -- outcome and are not sent again, so a write can never be performed twice.
  rule "host reconnects with a new session"
    host_session > 0 & host_session < SESSIONS
  ==>
  begin
    cover "reconnect with a write unacknowledged" exists i : 0..WINDOW-1 do
      i < host_count & host_window[i].opcode = WRITE_MEMORY & !host_window[i].acked end;
    open_session(first);
  end;
end;

ruleset opcode : opcode_t do
  rule "host sends a request"
    opcode != CONNECT & host_session > 0 & host_count < WINDOW & host_next <= OPERATIONS
  ==>
  begin
    alias entry : host_window[host_count] do
      entry.opcode    := opcode;
      entry.operation := host_next;
      entry.acked     := false;
      entry.answered  := false;
      if opcode = READ_MEMORY then
        entry.floor := host_memory_acked;
      end;
    end;
    send(opcode, seq_add(host_base, host_count), host_next);
    host_count := host_count + 1;
    host_next  := host_next + 1;
  end;
end;

ruleset index : 0..WINDOW-1 do
  rule "host retransmits"
    index < host_count & !complete(host_window[index])
  ==>
  begin
    send(host_window[index].opcode, seq_add(host_base, index), host_window[index].operation);
  end;
end;

rule "host takes a response"
  tx_count > 0
==>
var
  response : response_t;
  index    : seq_t;
  advance  : seq_t;
begin
  response := tx[0];
  remove_response(0);

  -- A response of a closed session, or one refused for the wrong session,
  -- carries an acknowledgement counted in another session, so it is ignored.
  if response.session = host_session & response.status = DONE then
    index := seq_distance(response.seq, host_base);
    cover "response to a retired request ignored" index >= host_count;
    if index < host_count then
      if host_window[index].opcode != response.opcode then
        error "response does not match the request at its sequence number";
      end;
      if response.opcode = READ_MEMORY & !host_window[index].answered then
        assert response.data >= host_window[index].floor "read returned data older than an acknowledged write";
        host_window[index].answered := true;
      end;
    end;

    advance := seq_distance(response.ack, host_base);
    if advance > host_count then
      error "acknowledgement beyond the requests sent";
    end;
    for i : 0..WINDOW-1 do
      if i < advance & !host_window[i].acked then
        acknowledge(i);
      end;
    end;
    retire();
  end;
end;

-- -----------------------------------------------------------------------------
-- Loss and link drop
-- -----------------------------------------------------------------------------

ruleset index : 0..TX_DEPTH-1 do
  rule "response frame lost"
    index < tx_count
  ==>
  begin
    remove_response(index);
  end;
end;

rule "receiver commits a frame"
  !isundefined(rx_frame.opcode)
==>
begin
  if rx_used < RX_HALVES then
    rx_half[rx_write].frame := rx_frame;
    rx_half[rx_write].part  := 1;
    rx_write  := (rx_write + 1) % RX_HALVES;
    rx_used   := rx_used + 1;
    rx_commit := rx_write;
    rx_frames := rx_frames + 1;
    undefine rx_frame;
  else
    drop_partial_frame();
  end;
end;

rule "request frame fails its FCS check"
  !isundefined(rx_frame.opcode)
==>
begin
  drop_partial_frame();
end;

rule "link drops"
  tx_count > 0 | !isundefined(rx_frame.opcode)
==>
begin
  undefine tx;
  tx_count := 0;
  if !isundefined(rx_frame.opcode) then
    drop_partial_frame();
  end;
end;

-- -----------------------------------------------------------------------------
-- Board: host link engine and memory
-- -----------------------------------------------------------------------------

procedure answer(frame : request_t; status : status_t; data : operation_t);
begin
  if tx_count < TX_DEPTH then
    tx[tx_count].opcode  := frame.opcode;
    tx[tx_count].session := frame.session;
    tx[tx_count].status  := status;
    tx[tx_count].seq     := frame.seq;
    tx[tx_count].ack     := board_expected;
    if frame.opcode = READ_MEMORY & status = DONE then
      tx[tx_count].data := data;
    end;
    tx_count := tx_count + 1;
  end;
end;

procedure check_write(operation : operation_t);
begin
  assert !performed[operation] "write performed twice";
  assert operation > last_write "writes performed out of sequence order";
  performed[operation] := true;
  last_write := operation;
end;

procedure perform(frame : request_t);
begin
  switch frame.opcode
    case WRITE_MEMORY:
      pending_write := frame;
    case READ_MEMORY:
      performed[frame.operation] := true;
      answer(frame, DONE, memory);
    case WRITE_REGS:
      check_write(frame.operation);
      answer(frame, DONE, 0);
  end;
end;

-- A retransmitted write is answered and not performed again. A retransmitted
-- read is performed again with the data current now.
procedure replay(frame : request_t);
begin
  cover "retransmitted write answered and not performed" frame.opcode != READ_MEMORY;
  cover "retransmitted read performed again" frame.opcode = READ_MEMORY;
  answer(frame, DONE, memory);
end;

rule "engine takes a frame"
  rx_frames > 0 & isundefined(pending_write.opcode)
==>
var
  frame    : request_t;
  distance : seq_t;
begin
  alias first : rx_half[rx_read]; second : rx_half[(rx_read + 1) % RX_HALVES] do
    if isundefined(first.part) | isundefined(second.part) then
      error "engine read a half frame that was never written";
    end;
    assert first.part = 0 & second.part = 1 & first.frame = second.frame "engine read a partial frame";
    frame := first.frame;
    undefine first;
    undefine second;
  end;
  rx_read   := (rx_read + 2) % RX_HALVES;
  rx_used   := rx_used - 2;
  rx_frames := rx_frames - 1;

  if frame.opcode = CONNECT then
    if frame.session = board_session then
      cover "duplicate CONNECT answered and not performed" true;
      answer(frame, DONE, 0);
    else
      board_session  := frame.session;
      board_expected := seq_add(frame.seq, 1);
      opened[frame.session] := true;
      answer(frame, DONE, 0);
    end;
  elsif frame.session != board_session then
    cover "request of another session refused" board_session > 0;
    answer(frame, WRONG_SESSION, 0);
  else
    distance := seq_distance(frame.seq, board_expected);
    if distance = 0 then
      board_expected := seq_add(board_expected, 1);
      perform(frame);
    elsif distance >= SEQ_RANGE - WINDOW then
      replay(frame);
    end;
  end;
end;

-- The engine takes the next frame only after write_done of the last burst.
rule "memory write done"
  !isundefined(pending_write.opcode)
==>
begin
  check_write(pending_write.operation);
  memory := pending_write.operation;
  answer(pending_write, DONE, 0);
  undefine pending_write;
end;

-- -----------------------------------------------------------------------------
-- Start and properties
-- -----------------------------------------------------------------------------

startstate "power-on"
begin
  host_session      := 0;
  host_base         := 0;
  host_count        := 0;
  undefine host_window;
  host_next         := 1;
  host_memory_acked := 0;

  undefine tx;
  tx_count   := 0;

  undefine rx_half;
  rx_write  := 0;
  rx_commit := 0;
  rx_read   := 0;
  rx_used   := 0;
  rx_frames := 0;
  undefine rx_frame;

  board_session  := 0;
  board_expected := 0;
  undefine pending_write;
  memory         := 0;

  for i : 1..OPERATIONS do
    performed[i] := false;
  end;
  last_write := 0;
  for i : 1..SESSIONS do
    opened[i] := false;
  end;
end;

invariant "committed frames stay inside the FIFO"
  rx_frames * 2 <= rx_used;

liveness "host can always finish"
  host_session > 0 & host_next > OPERATIONS & host_count = 0;
