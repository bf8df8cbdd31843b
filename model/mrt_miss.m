-- false checks the credit where a new request leaves the splitter instead,
-- which deadlocks
const
  CREDIT_AT_ENTRY : true;
  ENTRIES : 2;
  REQUESTS : 3;
  PIPE_DEPTH : 2;
  QUEUE_DEPTH : 2;
  LINES : 3;
  SCENARIOS : 6;

type
  EntryId : 0 .. ENTRIES - 1;
  RequestId : 0 .. REQUESTS - 1;
  PipeSlot : 0 .. PIPE_DEPTH - 1;
  PipeCount : 0 .. PIPE_DEPTH;
  QueueSlot : 0 .. QUEUE_DEPTH - 1;
  QueueCount : 0 .. QUEUE_DEPTH;
  LineId : 0 .. LINES - 1;
  ScenarioId : 0 .. SCENARIOS - 1;
  SegmentId : 0 .. 1;
  SegmentCount : 0 .. 2;
  Version : 0 .. 1;
  IndexId : 0 .. 1;

  RequestStage : enum { R_NOT_ISSUED, R_INPUT, R_FRONT, R_ACTIVE, R_DONE };

  Request : record
    stage : RequestStage;
    index : IndexId;
    segments : SegmentCount;
    line : array [SegmentId] of LineId;
    version : Version;
    sent : SegmentCount;
  end;

  Segment : record
    request : RequestId;
    number : SegmentId;
    replay : boolean;
    entry : EntryId;
  end;

  Splitter : record
    busy : boolean;
    request : RequestId;
    next : SegmentId;
    replay : boolean;
    entry : EntryId;
  end;

  EntryState : enum { E_FREE, E_PARKED, E_LOOKUP, E_FETCH, E_RETRY, E_REPLAY_WAIT, E_REPLAYING };

  MessageKind : enum { M_NONE, M_PARK, M_MISS, M_FILLED, M_DEFERRED, M_REMISS, M_RELEASE };

  Message : record
    kind : MessageKind;
    request : RequestId;
    number : SegmentId;
  end;

  Entry : record
    state : EntryState;
    request : RequestId;
    number : SegmentId;
  end;

  Line : record
    valid : boolean;
    line : LineId;
    version : Version;
  end;

  Fetch : record
    busy : boolean;
    line : LineId;
    version : Version;
    waiting : array [EntryId] of boolean;
  end;

  FetchRequest : record
    valid : boolean;
    sent : boolean;
    line : LineId;
    version : Version;
  end;

  FetchResponse : record
    valid : boolean;
    id : EntryId;
    line : LineId;
    version : Version;
  end;

  FillPort : record
    valid : boolean;
    line : LineId;
    version : Version;
    notify : array [EntryId] of boolean;
  end;

  CommandState : enum { C_IDLE, C_DRAIN, C_DONE };
  CommandOperation : enum { OP_WRITE, OP_INVALIDATE };

var
  requests : array [RequestId] of Request;
  splitter : Splitter;
  pipe : array [PipeSlot] of Segment;
  pipe_count : PipeCount;
  entries : array [EntryId] of Entry;
  inbox : array [EntryId] of Message;
  lookup : array [EntryId] of boolean;
  fetches : array [EntryId] of Fetch;
  fetch_request : array [EntryId] of FetchRequest;
  fetch_queue : array [QueueSlot] of EntryId;
  queue_count : QueueCount;
  fetch_response : FetchResponse;
  fill_port : FillPort;
  l1 : Line;
  l2 : Line;
  reserved : array [EntryId] of boolean;
  reserved_flushed : array [EntryId] of boolean;
  command : CommandState;
  operation : CommandOperation;
  snapshot : array [RequestId] of boolean;
  descriptor_version : Version;
  descriptor_valid : boolean;

-- index 0 is rewritten by the command, index 1 is not
function line_index(line : LineId) : IndexId;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function entry_line(e : EntryId) : LineId;
begin
  return requests[entries[e].request].line[entries[e].number];
end;

function entry_free(e : EntryId) : boolean;
begin
  return entries[e].state = E_FREE & inbox[e].kind = M_NONE;
end;

function free_entries() : 0 .. ENTRIES;
var
  count : 0 .. ENTRIES;
begin
  count := 0;
  for e : EntryId do
    if entry_free(e) then
      count := count + 1;
    end;
  end;
  return count;
end;

function new_in_pipe(r : RequestId) : boolean;
begin
  for i : PipeSlot do
    if i < pipe_count then
      if pipe[i].request = r & !pipe[i].replay then
        return true;
      end;
    end;
  end;
  return false;
end;

-- new requests in the splitter or between it and the tag compare
function new_in_flight(except : RequestId; use_except : boolean) : 0 .. REQUESTS;
var
  count : 0 .. REQUESTS;
begin
  count := 0;
  for r : RequestId do
    if !(use_except & r = except) then
      if new_in_pipe(r) | (splitter.busy & !splitter.replay & splitter.request = r) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function any_reserved() : boolean;
begin
  return exists e : EntryId do reserved[e] end;
end;

procedure send(e : EntryId; kind : MessageKind);
begin
  if inbox[e].kind != M_NONE then
    error "a message to a miss entry found its inbox full";
  end;
  inbox[e].kind := kind;
end;

procedure squash(r : RequestId);
var
  kept : PipeCount;
begin
  kept := 0;
  for i : PipeSlot do
    if i < pipe_count then
      if pipe[i].request != r then
        pipe[kept] := pipe[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i : PipeSlot do
    if i >= kept then
      undefine pipe[i];
    end;
  end;
  pipe_count := kept;
  if splitter.busy & splitter.request = r then
    splitter.busy := false;
    undefine splitter.request;
    undefine splitter.next;
    undefine splitter.replay;
    undefine splitter.entry;
  end;
end;

procedure pop_pipe();
begin
  for i : PipeSlot do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure clear_fill_port();
begin
  fill_port.valid := false;
  undefine fill_port.line;
  undefine fill_port.version;
  for e : EntryId do
    fill_port.notify[e] := false;
  end;
end;

-- lines 0 and 1 belong to index 0 and line 2 to index 1
procedure set_scenario(r : RequestId; s : ScenarioId);
begin
  undefine requests[r];
  requests[r].stage := R_NOT_ISSUED;
  requests[r].sent := 0;
  switch s
  case 0:
    requests[r].index := 0;
    requests[r].segments := 1;
    requests[r].line[0] := 0;
  case 1:
    requests[r].index := 0;
    requests[r].segments := 1;
    requests[r].line[0] := 1;
  case 2:
    requests[r].index := 0;
    requests[r].segments := 2;
    requests[r].line[0] := 0;
    requests[r].line[1] := 1;
  case 3:
    requests[r].index := 1;
    requests[r].segments := 1;
    requests[r].line[0] := 2;
  case 4:
    requests[r].index := 1;
    requests[r].segments := 2;
    requests[r].line[0] := 2;
    requests[r].line[1] := 2;
  case 5:
    requests[r].index := 0;
    requests[r].segments := 2;
    requests[r].line[0] := 1;
    requests[r].line[1] := 0;
  end;
end;

ruleset s0 : ScenarioId; s1 : ScenarioId; s2 : ScenarioId do
  startstate "reset"
  begin
    set_scenario(0, s0);
    set_scenario(1, s1);
    set_scenario(2, s2);
    undefine splitter;
    splitter.busy := false;
    undefine pipe;
    pipe_count := 0;
    for e : EntryId do
      undefine entries[e];
      entries[e].state := E_FREE;
      undefine inbox[e];
      inbox[e].kind := M_NONE;
      lookup[e] := false;
      undefine fetches[e];
      fetches[e].busy := false;
      for w : EntryId do
        fetches[e].waiting[w] := false;
      end;
      undefine fetch_request[e];
      fetch_request[e].valid := false;
      fetch_request[e].sent := false;
      reserved[e] := false;
      reserved_flushed[e] := false;
    end;
    undefine fetch_queue;
    queue_count := 0;
    undefine fetch_response;
    fetch_response.valid := false;
    undefine fill_port;
    clear_fill_port();
    undefine l1;
    l1.valid := false;
    undefine l2;
    l2.valid := false;
    command := C_IDLE;
    for r : RequestId do
      snapshot[r] := false;
    end;
    undefine operation;
    descriptor_version := 0;
    descriptor_valid := true;
  end;
end;

-- rendezvous engine and input register

ruleset r : RequestId do
  rule "request accepted into the input register"
    requests[r].stage = R_NOT_ISSUED
    & (r = 0 | requests[r - 1].stage != R_NOT_ISSUED)
    & !(exists q : RequestId do requests[q].stage = R_INPUT end)
  ==>
  begin
    requests[r].stage := R_INPUT;
  end;

  rule "request leaves the input register"
    requests[r].stage = R_INPUT
    & !(command = C_DRAIN & requests[r].index = 0)
  ==>
  begin
    if requests[r].index = 0 then
      requests[r].version := descriptor_version;
    else
      requests[r].version := 0;
    end;
    if requests[r].index = 0 & !descriptor_valid then
      requests[r].stage := R_DONE;
    else
      requests[r].stage := R_FRONT;
    end;
  end;

  -- replays pass new requests waiting in front of the splitter
  rule "new request enters the splitter"
    requests[r].stage = R_FRONT
    & !(exists q : RequestId do q < r & requests[q].stage = R_FRONT end)
    & !splitter.busy
    & !(exists e : EntryId do entries[e].state = E_REPLAY_WAIT end)
    & (!CREDIT_AT_ENTRY | free_entries() > new_in_flight(r, false))
  ==>
  begin
    requests[r].stage := R_ACTIVE;
    splitter.busy := true;
    splitter.request := r;
    splitter.next := 0;
    splitter.replay := false;
    undefine splitter.entry;
  end;
end;

-- splitter

ruleset e : EntryId do
  rule "replay enters the splitter"
    entries[e].state = E_REPLAY_WAIT & inbox[e].kind = M_NONE & !splitter.busy
  ==>
  begin
    entries[e].state := E_REPLAYING;
    splitter.busy := true;
    splitter.request := entries[e].request;
    splitter.next := entries[e].number;
    splitter.replay := true;
    splitter.entry := e;
  end;
end;

rule "splitter sends a segment"
  splitter.busy
  & pipe_count < PIPE_DEPTH
  & (CREDIT_AT_ENTRY | splitter.replay
     | free_entries() > new_in_flight(splitter.request, true))
==>
begin
  pipe[pipe_count].request := splitter.request;
  pipe[pipe_count].number := splitter.next;
  pipe[pipe_count].replay := splitter.replay;
  if splitter.replay then
    pipe[pipe_count].entry := splitter.entry;
  else
    undefine pipe[pipe_count].entry;
  end;
  pipe_count := pipe_count + 1;
  if splitter.next + 1 = requests[splitter.request].segments then
    splitter.busy := false;
    undefine splitter.request;
    undefine splitter.next;
    undefine splitter.replay;
    undefine splitter.entry;
  else
    splitter.next := splitter.next + 1;
  end;
end;

-- L1 tag compare

rule "tag compare"
  pipe_count > 0
==>
var
  head : Segment;
  line : LineId;
  hit : boolean;
  found : boolean;
begin
  head := pipe[0];
  alias request : requests[head.request] do
    line := request.line[head.number];
    hit := l1.valid & l1.line = line;

    if head.replay & reserved[head.entry] then
      assert hit | reserved_flushed[head.entry] "a replay missed the line filled for it";
      reserved[head.entry] := false;
      reserved_flushed[head.entry] := false;
    end;

    if hit then
      assert l1.version = request.version "a segment was translated with another descriptor's page list";
      assert head.number = request.sent "segments of one request left out of order";
      request.sent := request.sent + 1;
      pop_pipe();
      if request.sent = request.segments then
        request.stage := R_DONE;
        if head.replay then
          send(head.entry, M_RELEASE);
        end;
      end;
    else
      squash(head.request);
      if head.replay then
        send(head.entry, M_REMISS);
        inbox[head.entry].number := head.number;
      else
        found := false;
        for e : EntryId do
          if !found & entry_free(e) then
            found := true;
            send(e, M_PARK);
            inbox[e].request := head.request;
            inbox[e].number := head.number;
          end;
        end;
        if !found then
          error "a miss found no free entry";
        end;
      end;
    end;
  end;
end;

-- miss entries

ruleset e : EntryId do
  rule "entry takes a message"
    inbox[e].kind != M_NONE
  ==>
  begin
    alias entry : entries[e]; message : inbox[e] do
      if message.kind = M_PARK & entry.state = E_FREE then
        entry.state := E_PARKED;
        entry.request := message.request;
        entry.number := message.number;
      elsif message.kind = M_MISS & entry.state = E_LOOKUP then
        entry.state := E_FETCH;
        if queue_count = QUEUE_DEPTH then
          error "a fetch found the output queue full";
        end;
        fetch_queue[queue_count] := e;
        queue_count := queue_count + 1;
        fetch_request[e].valid := true;
        fetch_request[e].sent := false;
        fetch_request[e].line := entry_line(e);
        fetch_request[e].version := requests[entry.request].version;
      elsif message.kind = M_FILLED & (entry.state = E_LOOKUP | entry.state = E_FETCH) then
        entry.state := E_REPLAY_WAIT;
      elsif message.kind = M_DEFERRED & (entry.state = E_LOOKUP | entry.state = E_FETCH) then
        entry.state := E_RETRY;
      elsif message.kind = M_REMISS & entry.state = E_REPLAYING then
        entry.state := E_PARKED;
        entry.number := message.number;
      elsif message.kind = M_RELEASE & entry.state = E_REPLAYING then
        undefine entry;
        entry.state := E_FREE;
      else
        error "a miss entry took a message that its state does not expect";
      end;
      undefine message;
      message.kind := M_NONE;
    end;
  end;

  -- a deferred entry reads L2 again once no set is reserved
  rule "entry asks L2"
    (entries[e].state = E_PARKED | (entries[e].state = E_RETRY & !any_reserved()))
    & inbox[e].kind = M_NONE
  ==>
  begin
    assert !lookup[e] "an entry asked L2 twice";
    lookup[e] := true;
    entries[e].state := E_LOOKUP;
  end;

  -- the coalescing match uses the fetch table, which a line leaves only in the step that writes L2
  rule "L2 lookup"
    lookup[e] & !(l2.valid & l2.line = entry_line(e) & fill_port.valid)
  ==>
  var
    line : LineId;
    coalesced : boolean;
  begin
    line := entry_line(e);
    lookup[e] := false;
    if l2.valid & l2.line = line then
      fill_port.valid := true;
      fill_port.line := line;
      fill_port.version := l2.version;
      fill_port.notify[e] := true;
    else
      coalesced := false;
      for f : EntryId do
        if !coalesced & fetches[f].busy & fetches[f].line = line then
          coalesced := true;
          fetches[f].waiting[e] := true;
        end;
      end;
      if !coalesced then
        assert !fetches[e].busy "an entry claimed a fetch while its own was in flight";
        fetches[e].busy := true;
        fetches[e].line := line;
        fetches[e].version := requests[entries[e].request].version;
        send(e, M_MISS);
      end;
    end;
  end;

  -- host answers in any order and after any delay, but only a fetch that has left the port
  rule "host answers a fetch"
    fetch_request[e].valid & fetch_request[e].sent & !fetch_response.valid
  ==>
  begin
    fetch_response.valid := true;
    fetch_response.id := e;
    fetch_response.line := fetch_request[e].line;
    fetch_response.version := fetch_request[e].version;
    undefine fetch_request[e];
    fetch_request[e].valid := false;
    fetch_request[e].sent := false;
  end;
end;

-- the entry counts its fetch as in flight from the push, before the request leaves the port
rule "fetch request leaves the port"
  queue_count > 0
==>
var
  head : EntryId;
begin
  head := fetch_queue[0];
  assert fetch_request[head].valid & !fetch_request[head].sent "a queued fetch was already sent";
  fetch_request[head].sent := true;
  for i : QueueSlot do
    if i + 1 < queue_count then
      fetch_queue[i] := fetch_queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine fetch_queue[queue_count];
end;

rule "fetch response written into L2"
  fetch_response.valid & !fill_port.valid
==>
var
  f : EntryId;
begin
  f := fetch_response.id;
  if !fetches[f].busy | entries[f].state != E_FETCH | fetches[f].line != fetch_response.line then
    error "a fetch response arrived that no entry expects";
  end;
  l2.valid := true;
  l2.line := fetch_response.line;
  l2.version := fetch_response.version;
  fill_port.valid := true;
  fill_port.line := fetch_response.line;
  fill_port.version := fetch_response.version;
  for w : EntryId do
    fill_port.notify[w] := fetches[f].waiting[w];
  end;
  fill_port.notify[f] := true;
  undefine fetches[f];
  fetches[f].busy := false;
  for w : EntryId do
    fetches[f].waiting[w] := false;
  end;
  undefine fetch_response;
  fetch_response.valid := false;
end;

-- no fill may write a set reserved for a replay that has not read L1
rule "L1 fill"
  fill_port.valid
==>
var
  blocked : boolean;
begin
  blocked := exists g : EntryId do reserved[g] & !fill_port.notify[g] end;
  if !blocked then
    l1.valid := true;
    l1.line := fill_port.line;
    l1.version := fill_port.version;
  end;
  for n : EntryId do
    if fill_port.notify[n] then
      if blocked then
        send(n, M_DEFERRED);
      else
        reserved[n] := true;
        send(n, M_FILLED);
      end;
    end;
  end;
  clear_fill_port();
end;

-- command engine, one write or invalidate of index 0

ruleset op : CommandOperation do
  rule "command latched"
    command = C_IDLE
  ==>
  begin
    command := C_DRAIN;
    operation := op;
    for r : RequestId do
      snapshot[r] := requests[r].stage = R_FRONT | requests[r].stage = R_ACTIVE;
    end;
  end;
end;

rule "descriptor changed and caches cleared"
  command = C_DRAIN
  & forall r : RequestId do !snapshot[r] | requests[r].stage = R_DONE end
==>
begin
  command := C_DONE;
  if operation = OP_WRITE then
    descriptor_version := 1;
  else
    descriptor_valid := false;
  end;
  undefine l1;
  l1.valid := false;
  undefine l2;
  l2.valid := false;
  for e : EntryId do
    if reserved[e] then
      reserved_flushed[e] := true;
    end;
  end;
  for r : RequestId do
    snapshot[r] := false;
  end;
end;

rule "quiet"
  (forall r : RequestId do requests[r].stage = R_DONE end)
  & command != C_DRAIN
  & (forall e : EntryId do entries[e].state = E_FREE & inbox[e].kind = M_NONE end)
==>
begin
end;

-- checks

invariant "one entry fetches a line"
  forall f : EntryId do forall g : EntryId do
    (f != g & fetches[f].busy & fetches[g].busy) -> fetches[f].line != fetches[g].line
  end end;

invariant "a fetch belongs to its entry"
  forall f : EntryId do
    fetches[f].busy -> (entries[f].state = E_LOOKUP | entries[f].state = E_FETCH)
  end;

invariant "a queued fetch belongs to an entry that fetches and has not left the port"
  forall i : QueueSlot do
    i < queue_count ->
      (fetches[fetch_queue[i]].busy & entries[fetch_queue[i]].state = E_FETCH
       & fetch_request[fetch_queue[i]].valid & !fetch_request[fetch_queue[i]].sent)
  end;

invariant "a new request in flight always has an entry left"
  CREDIT_AT_ENTRY -> new_in_flight(0, false) <= free_entries();

invariant "no line of the old descriptor survives the command"
  command = C_DONE ->
    (!(l1.valid & line_index(l1.line) = 0 & l1.version = 0)
     & !(l2.valid & line_index(l2.line) = 0 & l2.version = 0)
     & !(fill_port.valid & line_index(fill_port.line) = 0 & fill_port.version = 0)
     & !(fetch_response.valid & line_index(fetch_response.line) = 0 & fetch_response.version = 0))
     & forall f : EntryId do
         !(fetches[f].busy & line_index(fetches[f].line) = 0 & fetches[f].version = 0)
       end;

liveness "every request completes"
  forall r : RequestId do requests[r].stage = R_DONE end;
