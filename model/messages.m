-- ----------------------------------------------------------------------
-- messages.m: ordering, credit and tag protocol across the top
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  QUEUE_DEPTH      : 2;
  FIFO_DEPTH       : 2;
  OUTBOUND_DEPTH   : 1;
  TAG_COUNT        : 2;
  GENERATIONS      : 4;
  EGRESS_CREDITS   : 2;
  LINK_CREDITS     : 1;
  COUNT_MODULUS    : 4;
  WRITER_FUNCTION  : 0;
  LIVE_MAX         : 12;

  -- One read and one posted write in flight per source, and two resets
  -- in a run. The completer's own posted writes are checked from a second
  -- start state without resets, because with both the run takes longer
  -- than five minutes, as it does with two reads or writes per source.
  DEVICE_REQUESTS  : 1;
  DEVICE_WRITES    : 1;
  COMPLETER_WRITES : 1;
  RESETS           : 2;

  -- One admission credit for each non-posted queue entry, as in the
  -- design, where both are 8
  ADMIT_CREDITS    : 2;

  -- The decode pipeline is checked from a start state of its own with the
  -- design's values, because together with the queues it does not fit.
  DECODE_CREDITS   : 8;
  NP_OK_THRESHOLD  : 5;

-- ======================================================================
-- Types
-- ======================================================================

type
  source_t    : scalarset(2);
  tag_t       : 0 .. TAG_COUNT - 1;
  age_t       : 0 .. GENERATIONS - 1;
  function_t  : 0 .. 1;
  fill_t      : 0 .. QUEUE_DEPTH;
  count_t     : 0 .. COUNT_MODULUS - 1;
  link_t      : 0 .. LINK_CREDITS;
  live_t      : 0 .. LIVE_MAX;
  class_t     : enum { POSTED, NON_POSTED };
  attribute_t : enum { STRICT, RELAXED, ID_BASED };
  tag_state_t : enum { FREE, VALID, ORPHAN };
  part_t      : enum { PROTOCOL, RETURN_PATH, DECODE };

  -- Original Requester ID and Tag, reduced to what the checks compare.
  -- At most one request in flight is tracked and the others share one
  -- value, so a swap between two requests shows when either is tracked.
  requester_t : record
    source  : source_t;
    tracked : boolean;
  end;

  source_device_t : record
    outstanding : 0 .. DEVICE_REQUESTS;
    tracked     : boolean;
  end;

  -- Only the class travels in the ingress FIFO
  token_fifo_t : record
    count : 0 .. FIFO_DEPTH;
    entry : array [0 .. FIFO_DEPTH - 1] of class_t;
  end;

  -- The Requester ID and IDO of a request are drawn at issue, the first
  -- point that reads them, so an entry holds only its ordering count.
  request_entry_t : record
    posted_ahead : fill_t;
  end;

  request_queue_t : record
    count : fill_t;
    entry : array [0 .. QUEUE_DEPTH - 1] of request_entry_t;
  end;

  tag_entry_t : record
    state : tag_state_t;
    owner : requester_t;
  end;

  egress_entry_t : record
    class      : class_t;
    requester  : requester_t;
    tag        : tag_t;
    header_ido : boolean;
  end;

  egress_fifo_t : record
    count : 0 .. EGRESS_CREDITS;
    entry : array [0 .. EGRESS_CREDITS - 1] of egress_entry_t;
  end;

  posted_buffer_t : record
    full   : boolean;
    source : source_t;
  end;

  request_buffer_t : record
    full          : boolean;
    tag           : tag_t;
    age           : age_t;
    requester     : requester_t;
    behind_posted : boolean;
    header_ido    : boolean;
  end;

  work_t : record
    busy      : boolean;
    tag       : tag_t;
    age       : age_t;
    requester : requester_t;
    remaining : 0 .. 2;
  end;

  outbound_entry_t : record
    completion  : boolean;
    destination : source_t;
    tag         : tag_t;
    age         : age_t;
    requester   : requester_t;
    final       : boolean;
  end;

  outbound_fifo_t : record
    count : 0 .. OUTBOUND_DEPTH;
    entry : array [0 .. OUTBOUND_DEPTH - 1] of outbound_entry_t;
  end;

  -- Attributes and Completer ID are drawn at issue as well
  completion_entry_t : record
    tracked      : boolean;
    final        : boolean;
    posted_ahead : fill_t;
  end;

  completion_queue_t : record
    count : fill_t;
    entry : array [0 .. QUEUE_DEPTH - 1] of completion_entry_t;
  end;

  decode_t : record
    rx         : boolean;
    stage1     : boolean;
    stage2     : boolean;
    holding    : boolean;
    np_ok      : boolean;
    np_ok_seen : boolean;
    credits    : 0 .. DECODE_CREDITS;
  end;

-- ======================================================================
-- State
-- ======================================================================

var
  part              : part_t;
  resets_taken      : 0 .. RESETS;
  resets_open       : boolean;

  -- Sources
  source_device     : array [source_t] of source_device_t;
  ingress_fifo      : array [source_t] of token_fifo_t;
  admit_credits     : array [source_t] of 0 .. ADMIT_CREDITS;

  -- Destination queues and tag table
  posted_queue      : array [source_t] of fill_t;
  request_queue     : array [source_t] of request_queue_t;
  tag_table         : array [tag_t] of tag_entry_t;

  -- Egress and link credits
  egress_fifo       : egress_fifo_t;
  egress_credits    : 0 .. EGRESS_CREDITS;
  link_free         : array [class_t] of link_t;
  top_free          : array [class_t] of link_t;
  in_flight         : array [class_t] of count_t;
  unseen            : array [class_t] of count_t;

  -- Completer behind the destination
  completer_posted  : posted_buffer_t;
  completer_request : request_buffer_t;
  completer_work    : work_t;
  completer_out     : outbound_fifo_t;

  -- Return path at each source's own port
  return_posted     : array [source_t] of fill_t;
  completion_queue  : array [source_t] of completion_queue_t;

  -- Decode pipeline of one partition
  decode            : decode_t;

-- The wrapping link counters are held as differences. link_free is the
-- limit less consumed at port_tx and top_free its copy in the last
-- snapshot. in_flight is the top's issued count less the snapshot's sent
-- count, and unseen is port_tx's sent count less the snapshot's.

-- Generations are held relative to the current one, so an age of 0 is the
-- current generation.

-- ======================================================================
-- Queue procedures
-- ======================================================================

procedure push_token(var fifo : token_fifo_t; class : class_t);
begin
  fifo.entry[fifo.count] := class;
  fifo.count := fifo.count + 1;
end;

procedure pop_token(var fifo : token_fifo_t);
begin
  for index : 0 .. FIFO_DEPTH - 1 do
    if index + 1 < fifo.count then
      fifo.entry[index] := fifo.entry[index + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

procedure pop_request(var queue : request_queue_t);
begin
  for index : 0 .. QUEUE_DEPTH - 1 do
    if index + 1 < queue.count then
      queue.entry[index] := queue.entry[index + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure pop_completion(var queue : completion_queue_t);
begin
  for index : 0 .. QUEUE_DEPTH - 1 do
    if index + 1 < queue.count then
      queue.entry[index] := queue.entry[index + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure pop_egress();
begin
  for index : 0 .. EGRESS_CREDITS - 1 do
    if index + 1 < egress_fifo.count then
      egress_fifo.entry[index] := egress_fifo.entry[index + 1];
    end;
  end;
  egress_fifo.count := egress_fifo.count - 1;
  undefine egress_fifo.entry[egress_fifo.count];
end;

procedure pop_outbound();
begin
  for index : 0 .. OUTBOUND_DEPTH - 1 do
    if index + 1 < completer_out.count then
      completer_out.entry[index] := completer_out.entry[index + 1];
    end;
  end;
  completer_out.count := completer_out.count - 1;
  undefine completer_out.entry[completer_out.count];
end;

-- ======================================================================
-- Rules of the top
-- ======================================================================

-- Request against older posted writes of its source, with the original
-- Requester ID from the side array
function request_may_pass(entry           : request_entry_t;
                          ido             : boolean;
                          function_number : function_t) : boolean;
begin
  return entry.posted_ahead = 0
       | (ido & function_number != WRITER_FUNCTION);
end;

-- Completion against older posted writes of its completer
function completion_may_pass(entry     : completion_entry_t;
                             attribute : attribute_t;
                             completer : function_t) : boolean;
begin
  return entry.posted_ahead = 0
       | attribute = RELAXED
       | (attribute = ID_BASED & completer != WRITER_FUNCTION);
end;

-- Snapshot less issued but not yet sent, clamped at 0
function top_available(class : class_t) : link_t;
begin
  if in_flight[class] >= top_free[class] then
    return 0;
  end;
  return top_free[class] - in_flight[class];
end;

function reset_allowed() : boolean;
begin
  return part = PROTOCOL & resets_open & resets_taken < RESETS;
end;

function free_tag_exists() : boolean;
begin
  return exists tag : tag_t do tag_table[tag].state = FREE end;
end;

function first_free_tag() : tag_t;
begin
  for tag : tag_t do
    if tag_table[tag].state = FREE then
      return tag;
    end;
  end;
  error "no free tag";
end;

-- ======================================================================
-- Bookkeeping
-- ======================================================================

-- Requests of a source carried anywhere, as a request or a final completion
function live_requests(source : source_t; tracked : boolean) : live_t;
var
  count : live_t;
begin
  count := 0;

  if !tracked then
    count := request_queue[source].count;
    for index : 0 .. FIFO_DEPTH - 1 do
      if index < ingress_fifo[source].count
       & ingress_fifo[source].entry[index] = NON_POSTED then
        count := count + 1;
      end;
    end;
  end;

  for index : 0 .. EGRESS_CREDITS - 1 do
    if index < egress_fifo.count
     & egress_fifo.entry[index].class = NON_POSTED
     & egress_fifo.entry[index].requester.source = source
     & egress_fifo.entry[index].requester.tracked = tracked then
      count := count + 1;
    end;
  end;

  if completer_request.full
   & completer_request.requester.source = source
   & completer_request.requester.tracked = tracked then
    count := count + 1;
  end;

  if completer_work.busy
   & completer_work.requester.source = source
   & completer_work.requester.tracked = tracked then
    count := count + 1;
  end;

  for index : 0 .. OUTBOUND_DEPTH - 1 do
    if index < completer_out.count
     & completer_out.entry[index].completion
     & completer_out.entry[index].final
     & completer_out.entry[index].requester.source = source
     & completer_out.entry[index].requester.tracked = tracked then
      count := count + 1;
    end;
  end;

  for index : 0 .. QUEUE_DEPTH - 1 do
    if index < completion_queue[source].count
     & completion_queue[source].entry[index].final
     & completion_queue[source].entry[index].tracked = tracked then
      count := count + 1;
    end;
  end;

  return count;
end;

-- Posted writes of a source not yet taken by the completer
function posted_in_flight(source : source_t) : live_t;
var
  count : live_t;
begin
  count := posted_queue[source];
  for index : 0 .. FIFO_DEPTH - 1 do
    if index < ingress_fifo[source].count
     & ingress_fifo[source].entry[index] = POSTED then
      count := count + 1;
    end;
  end;
  for index : 0 .. EGRESS_CREDITS - 1 do
    if index < egress_fifo.count
     & egress_fifo.entry[index].class = POSTED
     & egress_fifo.entry[index].requester.source = source then
      count := count + 1;
    end;
  end;
  if completer_posted.full & completer_posted.source = source then
    count := count + 1;
  end;
  return count;
end;

-- Posted writes of the completer not yet taken by their port
function completer_writes() : live_t;
var
  count : live_t;
begin
  count := 0;
  for source : source_t do
    count := count + return_posted[source];
  end;
  for index : 0 .. OUTBOUND_DEPTH - 1 do
    if index < completer_out.count
     & !completer_out.entry[index].completion then
      count := count + 1;
    end;
  end;
  return count;
end;

-- The tracked request or any completion of it
function tracked_live() : boolean;
begin
  return (exists source : source_t do
            source_device[source].tracked
          | live_requests(source, true) > 0
          | exists index : 0 .. QUEUE_DEPTH - 1 do
              index < completion_queue[source].count
              & completion_queue[source].entry[index].tracked
            end
        end)
       | (exists index : 0 .. OUTBOUND_DEPTH - 1 do
            index < completer_out.count
            & completer_out.entry[index].completion
            & completer_out.entry[index].requester.tracked
          end);
end;

function idle() : boolean;
begin
  return (forall source : source_t do
            source_device[source].outstanding = 0
          & !source_device[source].tracked
          & ingress_fifo[source].count = 0
          & posted_queue[source] = 0
          & request_queue[source].count = 0
          & return_posted[source] = 0
          & completion_queue[source].count = 0
        end)
       & (forall tag : tag_t do tag_table[tag].state = FREE end)
       & egress_fifo.count = 0
       & !completer_posted.full
       & !completer_request.full
       & !completer_work.busy
       & completer_out.count = 0
       & top_free = link_free
       & (forall class : class_t do unseen[class] = 0 end);
end;

function credits_restored() : boolean;
begin
  return (forall source : source_t do
            admit_credits[source] = ADMIT_CREDITS
        end)
       & egress_credits = EGRESS_CREDITS
       & (forall class : class_t do
            link_free[class] = LINK_CREDITS
          & top_available(class) = LINK_CREDITS
        end);
end;

-- Every message under a current tag belongs to the entry's owner
function tags_owned() : boolean;
begin
  return (forall index : 0 .. EGRESS_CREDITS - 1 do
            index < egress_fifo.count
            & egress_fifo.entry[index].class = NON_POSTED
            -> tag_table[egress_fifo.entry[index].tag].state != FREE
             & tag_table[egress_fifo.entry[index].tag].owner
               = egress_fifo.entry[index].requester
          end)
       & (completer_request.full & completer_request.age = 0
          -> tag_table[completer_request.tag].state != FREE
           & tag_table[completer_request.tag].owner
             = completer_request.requester)
       & (completer_work.busy & completer_work.age = 0
          -> tag_table[completer_work.tag].state != FREE
           & tag_table[completer_work.tag].owner = completer_work.requester)
       & (forall index : 0 .. OUTBOUND_DEPTH - 1 do
            index < completer_out.count
            & completer_out.entry[index].completion
            & completer_out.entry[index].age = 0
            -> tag_table[completer_out.entry[index].tag].state != FREE
             & tag_table[completer_out.entry[index].tag].owner
               = completer_out.entry[index].requester
          end);
end;

-- At most one request under each current tag
function tags_single() : boolean;
var
  holders : array [tag_t] of 0 .. EGRESS_CREDITS + 2;
begin
  for tag : tag_t do
    holders[tag] := 0;
  end;
  for index : 0 .. EGRESS_CREDITS - 1 do
    if index < egress_fifo.count
     & egress_fifo.entry[index].class = NON_POSTED then
      holders[egress_fifo.entry[index].tag]
        := holders[egress_fifo.entry[index].tag] + 1;
    end;
  end;
  if completer_request.full & completer_request.age = 0 then
    holders[completer_request.tag] := holders[completer_request.tag] + 1;
  end;
  if completer_work.busy & completer_work.age = 0 then
    holders[completer_work.tag] := holders[completer_work.tag] + 1;
  end;
  return forall tag : tag_t do holders[tag] <= 1 end;
end;

-- ======================================================================
-- Start states
-- ======================================================================

procedure clear_protocol();
begin
  undefine resets_taken;
  undefine resets_open;
  undefine source_device;
  undefine ingress_fifo;
  undefine admit_credits;
  undefine posted_queue;
  undefine request_queue;
  undefine tag_table;
  undefine egress_fifo;
  undefine egress_credits;
  undefine link_free;
  undefine top_free;
  undefine in_flight;
  undefine unseen;
  undefine completer_posted;
  undefine completer_request;
  undefine completer_work;
  undefine completer_out;
  undefine return_posted;
  undefine completion_queue;
end;

procedure start_protocol(start : part_t);
begin
  clear_protocol();
  part         := start;
  resets_taken := 0;
  resets_open  := true;

  for source : source_t do
    source_device[source].outstanding := 0;
    source_device[source].tracked     := false;
    ingress_fifo[source].count        := 0;
    admit_credits[source]             := ADMIT_CREDITS;
    posted_queue[source]              := 0;
    request_queue[source].count       := 0;
    return_posted[source]             := 0;
    completion_queue[source].count    := 0;
  end;

  for tag : tag_t do
    tag_table[tag].state := FREE;
  end;

  egress_fifo.count := 0;
  egress_credits    := EGRESS_CREDITS;
  for class : class_t do
    link_free[class] := LINK_CREDITS;
    top_free[class]  := LINK_CREDITS;
    in_flight[class] := 0;
    unseen[class]    := 0;
  end;

  completer_posted.full  := false;
  completer_request.full := false;
  completer_work.busy    := false;
  completer_out.count    := 0;

  undefine decode;
end;

startstate "protocol"
begin
  start_protocol(PROTOCOL);
end;

startstate "return path"
begin
  start_protocol(RETURN_PATH);
end;

startstate "decode pipeline"
begin
  clear_protocol();
  part := DECODE;

  decode.rx         := false;
  decode.stage1     := false;
  decode.stage2     := false;
  decode.holding    := false;
  decode.np_ok      := true;
  decode.np_ok_seen := true;
  decode.credits    := DECODE_CREDITS;
end;

-- ======================================================================
-- Sources and their ports
-- ======================================================================

ruleset source : source_t do

  -- Requesters
  rule "source sends posted write"
    part != DECODE
    & ingress_fifo[source].count < FIFO_DEPTH
    & posted_in_flight(source) < DEVICE_WRITES
  ==>
  begin
    push_token(ingress_fifo[source], POSTED);
  end;

  -- A request takes its admission credit as it enters the FIFO
  rule "source sends request"
    part != DECODE
    & ingress_fifo[source].count < FIFO_DEPTH
    & admit_credits[source] > 0
    & source_device[source].outstanding < DEVICE_REQUESTS
  ==>
  begin
    push_token(ingress_fifo[source], NON_POSTED);
    admit_credits[source] := admit_credits[source] - 1;
    source_device[source].outstanding
      := source_device[source].outstanding + 1;
  end;

  -- Queue write (C0 to C2)
  rule "top queues posted write"
    part != DECODE
    & ingress_fifo[source].count > 0
    & ingress_fifo[source].entry[0] = POSTED
    & posted_queue[source] < QUEUE_DEPTH
  ==>
  begin
    posted_queue[source] := posted_queue[source] + 1;
    pop_token(ingress_fifo[source]);
  end;

  rule "top queues request"
    part != DECODE
    & ingress_fifo[source].count > 0
    & ingress_fifo[source].entry[0] = NON_POSTED
  ==>
  var
    count : fill_t;
  begin
    count := request_queue[source].count;
    assert count < QUEUE_DEPTH "admitted request finds its queue full";
    request_queue[source].entry[count].posted_ahead := posted_queue[source];
    request_queue[source].count := count + 1;
    pop_token(ingress_fifo[source]);
  end;

  -- Issue at the destination (C3, C4)
  rule "destination issues posted write"
    part != DECODE
    & posted_queue[source] > 0
    & top_available(POSTED) > 0
    & egress_credits > 0
  ==>
  var
    count : 0 .. EGRESS_CREDITS;
  begin
    count := egress_fifo.count;
    assert count < EGRESS_CREDITS "egress buffer overrun";
    egress_fifo.entry[count].class             := POSTED;
    egress_fifo.entry[count].requester.source  := source;
    egress_fifo.entry[count].requester.tracked := false;
    egress_fifo.entry[count].header_ido        := false;
    egress_fifo.count := count + 1;

    posted_queue[source] := posted_queue[source] - 1;
    for index : 0 .. QUEUE_DEPTH - 1 do
      if index < request_queue[source].count
       & request_queue[source].entry[index].posted_ahead > 0 then
        request_queue[source].entry[index].posted_ahead
          := request_queue[source].entry[index].posted_ahead - 1;
      end;
    end;

    egress_credits    := egress_credits - 1;
    in_flight[POSTED] := (in_flight[POSTED] + 1) % COUNT_MODULUS;
  end;

  ruleset function_number : function_t; ido : boolean; tracked : boolean do
    rule "destination issues request"
      part != DECODE
      & request_queue[source].count > 0
      & request_may_pass(request_queue[source].entry[0], ido, function_number)
      & (!tracked | !tracked_live())
      & free_tag_exists()
      & top_available(NON_POSTED) > 0
      & egress_credits > 0
    ==>
    var
      head  : request_entry_t;
      tag   : tag_t;
      count : 0 .. EGRESS_CREDITS;
    begin
      head := request_queue[source].entry[0];
      assert head.posted_ahead = 0
           | (ido & function_number != WRITER_FUNCTION)
        "request passes an older posted write of its requester";

      -- Tag remap
      tag := first_free_tag();
      tag_table[tag].state         := VALID;
      tag_table[tag].owner.source  := source;
      tag_table[tag].owner.tracked := tracked;
      if tracked then
        source_device[source].tracked := true;
      end;

      count := egress_fifo.count;
      assert count < EGRESS_CREDITS "egress buffer overrun";
      egress_fifo.entry[count].class      := NON_POSTED;
      egress_fifo.entry[count].requester  := tag_table[tag].owner;
      egress_fifo.entry[count].tag        := tag;
      egress_fifo.entry[count].header_ido := false;
      egress_fifo.count := count + 1;

      -- Admission credit back as the request leaves its queue
      pop_request(request_queue[source]);
      assert admit_credits[source] < ADMIT_CREDITS
        "admission credit returned twice";
      admit_credits[source] := admit_credits[source] + 1;

      egress_credits        := egress_credits - 1;
      in_flight[NON_POSTED] := (in_flight[NON_POSTED] + 1) % COUNT_MODULUS;
    end;
  end;

  -- Return path
  rule "port issues posted write from the completer"
    part != DECODE
    & return_posted[source] > 0
  ==>
  begin
    return_posted[source] := return_posted[source] - 1;
    for index : 0 .. QUEUE_DEPTH - 1 do
      if index < completion_queue[source].count
       & completion_queue[source].entry[index].posted_ahead > 0 then
        completion_queue[source].entry[index].posted_ahead
          := completion_queue[source].entry[index].posted_ahead - 1;
      end;
    end;
  end;

  ruleset attribute : attribute_t; completer : function_t do
    rule "port issues completion"
      part != DECODE
      & completion_queue[source].count > 0
      & (attribute = ID_BASED | completer = WRITER_FUNCTION)
      & completion_may_pass(completion_queue[source].entry[0],
                            attribute, completer)
    ==>
    var
      head : completion_entry_t;
    begin
      head := completion_queue[source].entry[0];
      assert head.posted_ahead = 0
           | attribute = RELAXED
           | (attribute = ID_BASED & completer != WRITER_FUNCTION)
        "completion passes an older posted write of its completer";

      -- Requester
      if head.tracked then
        assert source_device[source].tracked
          "completion for a request not outstanding";
        if head.final then
          source_device[source].tracked := false;
          source_device[source].outstanding
            := source_device[source].outstanding - 1;
        end;
      else
        assert source_device[source].outstanding
               > (source_device[source].tracked ? 1 : 0)
          "completion for a request not outstanding";
        if head.final then
          source_device[source].outstanding
            := source_device[source].outstanding - 1;
        end;
      end;

      pop_completion(completion_queue[source]);
    end;
  end;

  -- The requester's completion timeout is taken only after a reset and
  -- only for a request that no longer exists anywhere. A request lost in
  -- any other way then fails the drain check.
  rule "requester times out a lost request"
    part != DECODE
    & resets_taken > 0
    & source_device[source].outstanding
      - (source_device[source].tracked ? 1 : 0)
      > live_requests(source, false)
  ==>
  begin
    source_device[source].outstanding
      := source_device[source].outstanding - 1;
  end;

  rule "requester times out its tracked request"
    part != DECODE
    & resets_taken > 0
    & source_device[source].tracked
    & live_requests(source, true) = 0
  ==>
  begin
    source_device[source].tracked := false;
    source_device[source].outstanding
      := source_device[source].outstanding - 1;
  end;

  -- Port reset, seen by the top as egress_port_reset
  rule "port reset"
    part != DECODE
    & reset_allowed()
  ==>
  begin
    resets_taken := resets_taken + 1;

    source_device[source].outstanding := 0;
    source_device[source].tracked     := false;

    ingress_fifo[source].count := 0;
    undefine ingress_fifo[source].entry;
    admit_credits[source] := ADMIT_CREDITS;

    -- Queued requests were never issued, so they hold no tag
    request_queue[source].count := 0;
    undefine request_queue[source].entry;

    for tag : tag_t do
      if tag_table[tag].state = VALID
       & tag_table[tag].owner.source = source then
        tag_table[tag].state := ORPHAN;
      end;
    end;

    -- Everything queued for the port goes, since a completion delivered
    -- after the reset would answer a request the port no longer has
    return_posted[source] := 0;
    completion_queue[source].count := 0;
    undefine completion_queue[source].entry;
  end;

end;

-- ======================================================================
-- Link to the completer
-- ======================================================================

rule "port_tx sends to the completer"
  part != DECODE
  & egress_fifo.count > 0
==>
var
  head : egress_entry_t;
begin
  head := egress_fifo.entry[0];
  assert link_free[head.class] > 0 "link credit overrun";
  link_free[head.class] := link_free[head.class] - 1;
  unseen[head.class]    := (unseen[head.class] + 1) % COUNT_MODULUS;

  if head.class = POSTED then
    completer_posted.full   := true;
    completer_posted.source := head.requester.source;
  else
    completer_request.full          := true;
    completer_request.tag           := head.tag;
    completer_request.age           := 0;
    completer_request.requester     := head.requester;
    completer_request.behind_posted := completer_posted.full;
    completer_request.header_ido    := head.header_ido;
  end;

  pop_egress();
  assert egress_credits < EGRESS_CREDITS "egress credit returned twice";
  egress_credits := egress_credits + 1;
end;

-- Both halves of the snapshot cross in one step
rule "credit snapshot reaches the top"
  part != DECODE
  & (top_free != link_free | exists class : class_t do unseen[class] != 0 end)
==>
begin
  for class : class_t do
    top_free[class]  := link_free[class];
    in_flight[class] := (in_flight[class] + COUNT_MODULUS - unseen[class])
                        % COUNT_MODULUS;
    unseen[class]    := 0;
  end;
end;

-- ======================================================================
-- Completer
-- ======================================================================

-- Taking a TLP frees its buffer and returns the credit at once
rule "completer takes posted write"
  part != DECODE
  & completer_posted.full
==>
begin
  completer_posted.full := false;
  undefine completer_posted.source;
  if completer_request.full then
    completer_request.behind_posted := false;
  end;
  link_free[POSTED] := link_free[POSTED] + 1;
end;

-- The completer passes a posted write only with IDO in the header. It no
-- longer sees the original Requester ID, so a forwarded request must keep
-- its order behind every older posted write of its source.
ruleset pieces : 1 .. 2 do
  rule "completer takes request"
    part != DECODE
    & completer_request.full
    & !completer_work.busy
    & (!completer_request.behind_posted | completer_request.header_ido)
  ==>
  begin
    if completer_request.behind_posted then
      assert completer_posted.source != completer_request.requester.source
        "request passes an older posted write of its source at the completer";
    end;

    completer_work.busy      := true;
    completer_work.tag       := completer_request.tag;
    completer_work.age       := completer_request.age;
    completer_work.requester := completer_request.requester;
    completer_work.remaining := pieces;

    completer_request.full := false;
    undefine completer_request.tag;
    undefine completer_request.age;
    undefine completer_request.requester;
    undefine completer_request.behind_posted;
    undefine completer_request.header_ido;
    link_free[NON_POSTED] := link_free[NON_POSTED] + 1;
  end;
end;

rule "completer sends completion"
  part != DECODE
  & completer_work.busy
  & completer_out.count < OUTBOUND_DEPTH
==>
var
  count : 0 .. OUTBOUND_DEPTH;
begin
  count := completer_out.count;
  completer_out.entry[count].completion := true;
  completer_out.entry[count].tag        := completer_work.tag;
  completer_out.entry[count].age        := completer_work.age;
  completer_out.entry[count].requester  := completer_work.requester;
  completer_out.entry[count].final      := completer_work.remaining = 1;
  completer_out.count := count + 1;

  if completer_work.remaining = 1 then
    completer_work.busy := false;
    undefine completer_work.tag;
    undefine completer_work.age;
    undefine completer_work.requester;
    undefine completer_work.remaining;
  else
    completer_work.remaining := completer_work.remaining - 1;
  end;
end;

ruleset destination : source_t do
  rule "completer sends posted write"
    part = RETURN_PATH
    & completer_out.count < OUTBOUND_DEPTH
    & completer_writes() < COMPLETER_WRITES
  ==>
  var
    count : 0 .. OUTBOUND_DEPTH;
  begin
    count := completer_out.count;
    completer_out.entry[count].completion  := false;
    completer_out.entry[count].destination := destination;
    completer_out.count := count + 1;
  end;
end;

-- ======================================================================
-- Completer's TLPs at the top (C1)
-- ======================================================================

rule "top queues posted write from the completer"
  part != DECODE
  & completer_out.count > 0
  & !completer_out.entry[0].completion
  & return_posted[completer_out.entry[0].destination] < QUEUE_DEPTH
==>
begin
  return_posted[completer_out.entry[0].destination]
    := return_posted[completer_out.entry[0].destination] + 1;
  pop_outbound();
end;

-- Older generation or orphan entry
rule "top drops completion"
  part != DECODE
  & completer_out.count > 0
  & completer_out.entry[0].completion
  & (completer_out.entry[0].age != 0
   | tag_table[completer_out.entry[0].tag].state = ORPHAN)
==>
begin
  if completer_out.entry[0].age = 0 & completer_out.entry[0].final then
    tag_table[completer_out.entry[0].tag].state := FREE;
    undefine tag_table[completer_out.entry[0].tag].owner;
  end;
  pop_outbound();
end;

rule "top restores completion"
  part != DECODE
  & completer_out.count > 0
  & completer_out.entry[0].completion
  & completer_out.entry[0].age = 0
  & tag_table[completer_out.entry[0].tag].state = VALID
  & completion_queue[tag_table[completer_out.entry[0].tag].owner.source].count
    < QUEUE_DEPTH
==>
var
  head  : outbound_entry_t;
  owner : requester_t;
  count : fill_t;
begin
  head  := completer_out.entry[0];
  owner := tag_table[head.tag].owner;
  assert owner = head.requester "completion restored to another requester";

  count := completion_queue[owner.source].count;
  completion_queue[owner.source].entry[count].tracked      := owner.tracked;
  completion_queue[owner.source].entry[count].final        := head.final;
  completion_queue[owner.source].entry[count].posted_ahead
    := return_posted[owner.source];
  completion_queue[owner.source].count := count + 1;

  if head.final then
    tag_table[head.tag].state := FREE;
    undefine tag_table[head.tag].owner;
  end;
  pop_outbound();
end;

-- ======================================================================
-- Core reset
-- ======================================================================

-- Not taken while the completer holds a request three generations old,
-- since the 2-bit count would wrap onto it
rule "core reset"
  part != DECODE
  & reset_allowed()
  & (!completer_request.full | completer_request.age < GENERATIONS - 1)
  & (!completer_work.busy | completer_work.age < GENERATIONS - 1)
==>
begin
  resets_taken := resets_taken + 1;

  -- Queues, FIFOs and admission counters
  for source : source_t do
    ingress_fifo[source].count := 0;
    undefine ingress_fifo[source].entry;
    admit_credits[source] := ADMIT_CREDITS;

    posted_queue[source] := 0;
    request_queue[source].count := 0;
    undefine request_queue[source].entry;

    return_posted[source] := 0;
    completion_queue[source].count := 0;
    undefine completion_queue[source].entry;
  end;
  completer_out.count := 0;
  undefine completer_out.entry;

  -- Tag table
  for tag : tag_t do
    tag_table[tag].state := FREE;
    undefine tag_table[tag].owner;
  end;

  -- Egress, with link consumed kept in port_tx
  egress_fifo.count := 0;
  undefine egress_fifo.entry;
  egress_credits := EGRESS_CREDITS;
  for class : class_t do
    top_free[class]  := 0;
    in_flight[class] := 0;
    unseen[class]    := 0;
  end;

  -- Generation advance
  if completer_request.full then
    completer_request.age := completer_request.age + 1;
  end;
  if completer_work.busy then
    completer_work.age := completer_work.age + 1;
  end;
end;

-- From here on every state must drain without a reset
rule "resets end"
  part != DECODE
  & reset_allowed()
==>
begin
  resets_open := false;
end;

-- ======================================================================
-- Decode pipeline and rx_np_ok, cycle by cycle
-- ======================================================================

-- A stage holds a non-posted hit or not, since posted writes and misses
-- take no credit. The controller presents a request while rx_np_ok is
-- high or was high the cycle before, and keeps presenting one that
-- rx_ready did not take. Returns may come at any time.
ruleset present : boolean; stall : boolean do
  rule "pclk cycle"
    part = DECODE
    & (!present | decode.np_ok | decode.np_ok_seen | decode.holding)
    & (!decode.holding | present)
  ==>
  begin
    if !stall then
      if decode.stage2 then
        assert decode.credits > 0 "non-posted request parked in decode";
        decode.credits := decode.credits - 1;
      end;
      decode.stage2  := decode.stage1;
      decode.stage1  := decode.rx;
      decode.rx      := present;
      decode.holding := false;
    else
      decode.holding := present;
    end;

    decode.np_ok_seen := decode.np_ok;
    decode.np_ok      := decode.credits >= NP_OK_THRESHOLD;
  end;
end;

rule "admission credit returns"
  part = DECODE
  & decode.credits < DECODE_CREDITS
==>
begin
  decode.credits := decode.credits + 1;
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "current tag owned by its request"
  part = DECODE | tags_owned();

invariant "one request per current tag"
  part = DECODE | tags_single();

invariant "credits restored when idle"
  part = DECODE | !idle() | credits_restored();

liveness "traffic drains"
  part = DECODE | idle();

liveness "rx_np_ok rises again"
  part != DECODE | decode.np_ok;
