-- ====================================================================
-- mbm_messages.m : MBM slot, credit, spill and refill messages
-- ====================================================================

-- ====================================================================
-- Sizes and switches
-- ====================================================================

const
  PORTS           : 2;
  SOURCES         : 2;
  REQUESTS        : 2;      -- per source, all on REQ_PORT
  REQ_PORT        : 0;
  POOL_SIZE       : 4;
  SLOT_QUOTA      : 2;
  REQ_REGION      : 2;
  RSP_REGION      : 4;
  RING_SIZE       : 2;
  REFILL_DEPTH    : 2;
  RETRY_LIMIT     : 2;
  ENABLE_CHANGES  : 2;
  WRITE_ERRORS    : 1;
  READ_ERRORS     : 1;
  INTERNAL_CHECKS : 1;      -- consistency invariants, off in variants

  -- Source FIFO popped at the refilled commit, as first written
  SPEC_POP_AT_COMMIT      : 0;

  -- Broken variants
  BUG_NO_QUOTA            : 0;
  BUG_RELEASE_AT_ARRIVAL  : 0;
  BUG_CLEAR_AT_READ       : 0;
  BUG_WRITE_ERROR_FREE    : 0;
  BUG_ENABLE_GATES_ALL    : 0;
  BUG_REFILL_BEHIND       : 0;

-- ====================================================================
-- Types
-- ====================================================================

type
  port_t      : 0..PORTS-1;
  source_t    : 0..SOURCES-1;
  seq_t       : 0..REQUESTS-1;
  slots_t     : 0..POOL_SIZE;
  ring_t      : 0..RING_SIZE;
  attempts_t  : 0..RETRY_LIMIT;

  status_t    : enum { UNSENT, PENDING, ACCEPTED, NAKED, DROPPED };
  inflight_t  : enum { IDLE, FROM_STORE, FROM_REFILL };
  entry_t     : enum { WRITING, WRITTEN, NAK_DUE, FAILED, READING };

  request_t : record
    src : source_t;
    seq : seq_t;
  end;

  ring_entry_t : record
    req   : request_t;
    state : entry_t;
  end;

-- ====================================================================
-- State
-- ====================================================================

var
  -- reply slot pool and per-port holdings
  pool            : slots_t;
  held            : array [port_t] of slots_t;
  grant_transit   : array [port_t] of slots_t;
  allowance       : array [port_t] of slots_t;
  credits         : array [port_t] of slots_t;
  used_transit    : array [port_t] of slots_t;
  return_transit  : array [port_t] of slots_t;

  -- protocol engine and replies
  engine_count    : slots_t;
  reply_queue     : array [port_t] of 0..RSP_REGION;

  -- sources and checker
  sent            : array [source_t] of 0..REQUESTS;
  status          : array [source_t] of array [seq_t] of status_t;

  -- request side of REQ_PORT
  store           : array [0..REQ_REGION-1] of request_t;
  store_count     : 0..REQ_REGION;
  refill          : array [0..REFILL_DEPTH-1] of request_t;
  refill_count    : 0..REFILL_DEPTH;
  store_attempts  : attempts_t;
  refill_attempts : attempts_t;
  inflight        : inflight_t;
  backoff         : boolean;
  must_spill      : boolean;
  spill_count     : array [source_t] of ring_t;
  ring_count      : ring_t;
  source_fifo     : array [0..RING_SIZE-1] of source_t;
  fifo_count      : ring_t;
  refill_credits  : 0..REFILL_DEPTH;

  -- spill engine ring of REQ_PORT, oldest first
  ring            : array [0..RING_SIZE-1] of ring_entry_t;
  ring_length     : ring_t;

  -- configuration
  spill_enable    : boolean;
  enable_changes  : 0..ENABLE_CHANGES;

-- ====================================================================
-- Helpers
-- ====================================================================

procedure Finish(req : request_t; outcome : status_t);
begin
  if status[req.src][req.seq] != PENDING then
    error "request ends twice or was never sent";
  endif;
  if outcome = ACCEPTED then
    for k := 0 to REQUESTS-1 do
      if k < req.seq & status[req.src][k] = PENDING then
        error "request dispatched ahead of an older request of its source";
      endif;
    endfor;
  endif;
  status[req.src][req.seq] := outcome;
end;

procedure PopStore();
begin
  for i := 0 to REQ_REGION-2 do
    if i + 1 < store_count then
      store[i] := store[i+1];
    endif;
  endfor;
  undefine store[store_count-1];
  store_count := store_count - 1;
  store_attempts := 0;
end;

procedure PopRefill();
begin
  for i := 0 to REFILL_DEPTH-2 do
    if i + 1 < refill_count then
      refill[i] := refill[i+1];
    endif;
  endfor;
  undefine refill[refill_count-1];
  refill_count := refill_count - 1;
  refill_attempts := 0;
end;

procedure PopRing();
begin
  for i := 0 to RING_SIZE-2 do
    if i + 1 < ring_length then
      ring[i] := ring[i+1];
    endif;
  endfor;
  undefine ring[ring_length-1];
  ring_length := ring_length - 1;
end;

function PopSource() : source_t;
var head : source_t;
begin
  if fifo_count = 0 then
    error "source FIFO popped while empty";
  endif;
  head := source_fifo[0];
  for i := 0 to RING_SIZE-2 do
    if i + 1 < fifo_count then
      source_fifo[i] := source_fifo[i+1];
    endif;
  endfor;
  undefine source_fifo[fifo_count-1];
  fifo_count := fifo_count - 1;
  return head;
end;

procedure ReturnSlot();
begin
  if pool = POOL_SIZE then
    error "slot returned with no slot outstanding";
  endif;
  pool := pool + 1;
end;

function Finished(s : source_t; k : seq_t) : boolean;
begin
  return status[s][k] = ACCEPTED | status[s][k] = NAKED | status[s][k] = DROPPED;
end;

function AllDone() : boolean;
begin
  return (forall s : source_t do forall k : seq_t do Finished(s, k) endforall endforall)
       & engine_count = 0
       & (forall q : port_t do reply_queue[q] = 0 & return_transit[q] = 0 endforall)
       & store_count = 0 & refill_count = 0 & ring_length = 0 & ring_count = 0
       & fifo_count = 0 & (forall s : source_t do spill_count[s] = 0 endforall);
end;

function OwnedByRequests() : 0..POOL_SIZE * 4;
var n : 0..POOL_SIZE * 4;
begin
  n := engine_count;
  for s : source_t do
    for k : seq_t do
      if status[s][k] = PENDING then
        n := n + 1;
      endif;
    endfor;
  endfor;
  for q : port_t do
    n := n + reply_queue[q] + return_transit[q];
  endfor;
  return n;
end;

function AtPorts() : 0..POOL_SIZE * 4;
var n : 0..POOL_SIZE * 4;
begin
  n := 0;
  for q : port_t do
    n := n + grant_transit[q] + allowance[q] + credits[q];
  endfor;
  return n;
end;

function LiveInRing(s : source_t) : ring_t;
var n : 0..RING_SIZE * 2;
begin
  n := 0;
  for i := 0 to RING_SIZE-1 do
    if i < ring_length then
      if ring[i].req.src = s & ring[i].state != FAILED then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i := 0 to REFILL_DEPTH-1 do
    if i < refill_count then
      if refill[i].src = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- ====================================================================
-- Reply slot pool
-- ====================================================================

ruleset p : port_t do

  rule "top gives a slot"
    pool > 0 & (held[p] < SLOT_QUOTA | BUG_NO_QUOTA = 1)
  ==>
  begin
    pool := pool - 1;
    held[p] := held[p] + 1;
    grant_transit[p] := grant_transit[p] + 1;
  end;

  rule "port takes the slot"
    grant_transit[p] > 0
  ==>
  begin
    grant_transit[p] := grant_transit[p] - 1;
    allowance[p] := allowance[p] + 1;
  end;

  -- Only REQ_PORT keeps store entries, so port 1 converts up to its region.
  rule "port sends a request credit"
    allowance[p] > 0
    & credits[p] < REQ_REGION - (p = REQ_PORT ? store_count : 0)
  ==>
  begin
    allowance[p] := allowance[p] - 1;
    credits[p] := credits[p] + 1;
  end;

  rule "top sees slot_used"
    used_transit[p] > 0
  ==>
  begin
    used_transit[p] := used_transit[p] - 1;
    held[p] := held[p] - 1;
  end;

  rule "top sees slot_return"
    return_transit[p] > 0
  ==>
  begin
    return_transit[p] := return_transit[p] - 1;
    ReturnSlot();
  end;

end;

-- ====================================================================
-- Link partner, protocol engine and replies
-- ====================================================================

ruleset s : source_t do
  rule "request arrives"
    sent[s] < REQUESTS & credits[REQ_PORT] > 0
  ==>
  begin
    if store_count = REQ_REGION then
      error "request arrives with no store entry";
    endif;
    credits[REQ_PORT] := credits[REQ_PORT] - 1;
    store[store_count].src := s;
    store[store_count].seq := sent[s];
    store_count := store_count + 1;
    status[s][sent[s]] := PENDING;
    sent[s] := sent[s] + 1;
    used_transit[REQ_PORT] := used_transit[REQ_PORT] + 1;
  end;
end;

rule "engine completes with no reply (dispatch_slot_release)"
  engine_count > 0
==>
begin
  engine_count := engine_count - 1;
  ReturnSlot();
end;

ruleset q : port_t do

  rule "reply arrives on port q"
    engine_count > 0
  ==>
  begin
    if reply_queue[q] = RSP_REGION then
      error "reply arrives with no reply entry";
    endif;
    engine_count := engine_count - 1;
    reply_queue[q] := reply_queue[q] + 1;
  end;

  rule "reply granted on port q"
    reply_queue[q] > 0
  ==>
  begin
    reply_queue[q] := reply_queue[q] - 1;
    if BUG_RELEASE_AT_ARRIVAL = 1 then
      allowance[q] := allowance[q] + 1;
    else
      ReturnSlot();
    endif;
  end;

end;

rule "spill enable written"
  enable_changes < ENABLE_CHANGES
==>
begin
  spill_enable := !spill_enable;
  enable_changes := enable_changes + 1;
end;

-- ====================================================================
-- Request head, grant and outcome
-- ====================================================================

rule "refill head granted"
  inflight = IDLE & !backoff & refill_count > 0
  & (BUG_REFILL_BEHIND = 0 | store_count = 0)
==>
begin
  inflight := FROM_REFILL;
end;

rule "store head granted"
  inflight = IDLE & !backoff & store_count > 0 & !must_spill
  & (refill_count = 0 | BUG_REFILL_BEHIND = 1)
  & (spill_count[store[0].src] = 0 | (BUG_ENABLE_GATES_ALL = 1 & !spill_enable))
==>
begin
  inflight := FROM_STORE;
end;

rule "engine accepts"
  inflight != IDLE
==>
var req : request_t;
    src : source_t;
begin
  if inflight = FROM_STORE then
    Finish(store[0], ACCEPTED);
    PopStore();
  else
    req := refill[0];
    Finish(req, ACCEPTED);
    PopRefill();
    if BUG_CLEAR_AT_READ = 0 then
      spill_count[req.src] := spill_count[req.src] - 1;
    endif;
    if SPEC_POP_AT_COMMIT = 1 then
      src := PopSource();
    endif;
    ring_count := ring_count - 1;
    refill_credits := refill_credits + 1;
  endif;
  engine_count := engine_count + 1;
  inflight := IDLE;
end;

rule "engine blocks"
  inflight != IDLE
==>
var req : request_t;
    src : source_t;
begin
  if inflight = FROM_STORE then
    store_attempts := store_attempts + 1;
    if store_attempts < RETRY_LIMIT then
      backoff := true;
    elsif spill_enable & ring_count < RING_SIZE then
      must_spill := true;
    else
      Finish(store[0], NAKED);
      PopStore();
      return_transit[REQ_PORT] := return_transit[REQ_PORT] + 1;
    endif;
  else
    refill_attempts := refill_attempts + 1;
    if refill_attempts < RETRY_LIMIT then
      backoff := true;
    else
      req := refill[0];
      Finish(req, NAKED);
      PopRefill();
      if BUG_CLEAR_AT_READ = 0 then
        spill_count[req.src] := spill_count[req.src] - 1;
      endif;
      if SPEC_POP_AT_COMMIT = 1 then
        src := PopSource();
      endif;
      ring_count := ring_count - 1;
      refill_credits := refill_credits + 1;
      return_transit[REQ_PORT] := return_transit[REQ_PORT] + 1;
    endif;
  endif;
  inflight := IDLE;
end;

rule "backoff ends"
  backoff
==>
begin
  backoff := false;
end;

-- ====================================================================
-- Spill
-- ====================================================================

rule "store head spilled"
  inflight = IDLE & !backoff & store_count > 0
  & (refill_count = 0 | BUG_REFILL_BEHIND = 1)
  & ring_count < RING_SIZE
  & (must_spill
     | (spill_count[store[0].src] > 0 & (BUG_ENABLE_GATES_ALL = 0 | spill_enable)))
==>
var req : request_t;
begin
  req := store[0];
  if ring_length = RING_SIZE then
    error "spill into a full ring";
  endif;
  ring[ring_length].req := req;
  ring[ring_length].state := WRITING;
  ring_length := ring_length + 1;
  spill_count[req.src] := spill_count[req.src] + 1;
  ring_count := ring_count + 1;
  source_fifo[fifo_count] := req.src;
  fifo_count := fifo_count + 1;
  PopStore();
  must_spill := false;
end;

-- ====================================================================
-- Spill engine: write responses and refill
-- ====================================================================

ruleset i : 0..RING_SIZE-1 do

  rule "write response OKAY"
    i < ring_length & ring[i].state = WRITING
    & forall j : 0..RING_SIZE-1 do j >= i | ring[j].state != WRITING endforall
  ==>
  begin
    ring[i].state := WRITTEN;
  end;

  rule "write response error"
    WRITE_ERRORS = 1
    & i < ring_length & ring[i].state = WRITING
    & forall j : 0..RING_SIZE-1 do j >= i | ring[j].state != WRITING endforall
  ==>
  begin
    ring[i].state := NAK_DUE;
  end;

  -- The NAK beat takes a refill credit and returns it when the NAK has left.
  rule "NAK beat"
    i < ring_length & ring[i].state = NAK_DUE & refill_credits > 0
  ==>
  var src : source_t;
  begin
    Finish(ring[i].req, NAKED);
    spill_count[ring[i].req.src] := spill_count[ring[i].req.src] - 1;
    return_transit[REQ_PORT] := return_transit[REQ_PORT] + 1;
    ring[i].state := FAILED;
    if BUG_WRITE_ERROR_FREE = 1 then
      ring_count := ring_count - 1;
      src := PopSource();
    endif;
  end;

  rule "refill read issued"
    i < ring_length & ring[i].state = WRITTEN & refill_credits > 0
    & forall j : 0..RING_SIZE-1 do j >= i | ring[j].state = READING endforall
  ==>
  begin
    ring[i].state := READING;
    refill_credits := refill_credits - 1;
    if BUG_CLEAR_AT_READ = 1 then
      spill_count[ring[i].req.src] := spill_count[ring[i].req.src] - 1;
    endif;
  end;

end;

rule "SKIP beat"
  ring_length > 0 & ring[0].state = FAILED & refill_credits > 0
==>
var src : source_t;
begin
  PopRing();
  if BUG_WRITE_ERROR_FREE = 0 then
    ring_count := ring_count - 1;
    src := PopSource();
  endif;
end;

-- The source FIFO is popped as each beat arrives, so its head always
-- belongs to the next beat even while DATA entries wait uncommitted.
rule "read response OKAY, DATA beat"
  ring_length > 0 & ring[0].state = READING
==>
var src : source_t;
begin
  if refill_count = REFILL_DEPTH then
    error "DATA beat with the refill buffer full";
  endif;
  refill[refill_count] := ring[0].req;
  refill_count := refill_count + 1;
  if SPEC_POP_AT_COMMIT = 0 then
    src := PopSource();
    if src != ring[0].req.src then
      error "source FIFO out of step with ring order";
    endif;
  endif;
  PopRing();
end;

-- The DROP beat returns its refill credit at once, so the read's credit comes back.
rule "read response error, DROP beat"
  READ_ERRORS = 1 & ring_length > 0 & ring[0].state = READING
==>
var src : source_t;
begin
  src := PopSource();
  if src != ring[0].req.src then
    error "DROP lowers the count of the wrong source";
  endif;
  Finish(ring[0].req, DROPPED);
  if BUG_CLEAR_AT_READ = 0 then
    spill_count[src] := spill_count[src] - 1;
  endif;
  ring_count := ring_count - 1;
  return_transit[REQ_PORT] := return_transit[REQ_PORT] + 1;
  refill_credits := refill_credits + 1;
  PopRing();
end;

rule "all requests ended"
  AllDone()
==>
begin
end;

-- ====================================================================
-- Reset
-- ====================================================================

startstate
begin
  pool := POOL_SIZE;
  for q : port_t do
    held[q] := 0;
    grant_transit[q] := 0;
    allowance[q] := 0;
    credits[q] := 0;
    used_transit[q] := 0;
    return_transit[q] := 0;
    reply_queue[q] := 0;
  endfor;
  engine_count := 0;
  for s : source_t do
    sent[s] := 0;
    spill_count[s] := 0;
    for k : seq_t do
      status[s][k] := UNSENT;
    endfor;
  endfor;
  store_count := 0;
  refill_count := 0;
  store_attempts := 0;
  refill_attempts := 0;
  inflight := IDLE;
  backoff := false;
  must_spill := false;
  ring_count := 0;
  fifo_count := 0;
  refill_credits := REFILL_DEPTH;
  ring_length := 0;
  spill_enable := true;
  enable_changes := 0;
end;

-- ====================================================================
-- Properties
-- ====================================================================

invariant "every slot has one owner and the total is constant"
  pool + AtPorts() + OwnedByRequests() = POOL_SIZE;

invariant "held matches the slots given to each port"
  forall q : port_t do
    held[q] = grant_transit[q] + allowance[q] + credits[q] + used_transit[q]
  endforall;

invariant "no port holds more than its quota"
  forall q : port_t do
    grant_transit[q] + allowance[q] + credits[q] + used_transit[q] <= SLOT_QUOTA
  endforall;

invariant "ring count covers the ring and the refill buffer"
  INTERNAL_CHECKS = 0 | ring_count = ring_length + refill_count;

invariant "spill count matches the live spilled requests"
  INTERNAL_CHECKS = 0 | forall s : source_t do spill_count[s] = LiveInRing(s) endforall;

liveness "every request ends"
  AllDone();

cover "reply granted on the port that did not accept its request"
  reply_queue[1] > 0;

cover "idle port at its quota with the pool empty"
  held[1] = SLOT_QUOTA & pool = 0;

cover "both sources spilled"
  spill_count[0] > 0 & spill_count[1] > 0;

cover "marked head with the spill enable cleared"
  !spill_enable & store_count > 0 & spill_count[store[0].src] > 0;

cover "refill read outstanding behind a waiting refilled request"
  refill_count > 0 & ring_length > 0 & ring[0].state = READING;

cover "write-error NAK due"
  exists i : 0..RING_SIZE-1 do i < ring_length & ring[i].state = NAK_DUE endexists;

cover "failed entry waiting for its SKIP"
  exists i : 0..RING_SIZE-1 do i < ring_length & ring[i].state = FAILED endexists;

cover "request dropped after a read error"
  exists s : source_t do exists k : seq_t do status[s][k] = DROPPED endexists endexists;

cover "refilled request NAKed at the retry limit"
  refill_count > 0 & refill_attempts = RETRY_LIMIT - 1 & inflight = FROM_REFILL;
