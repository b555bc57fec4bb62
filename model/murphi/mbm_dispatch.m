-- ====================================================================
-- mbm_dispatch.m : request dispatch pipeline, cycle by cycle
-- ====================================================================

-- ====================================================================
-- Sizes and switches
-- ====================================================================

const
  SOURCES         : 2;
  FRESH_0         : 4;      -- fresh requests of source 0
  FRESH_1         : 2;      -- fresh requests of source 1, after one in the ring
  REQUESTS        : 4;      -- sequence numbers per source
  REQ_REGION      : 4;
  LOOKAHEAD_DEPTH : 2;
  REFILL_DEPTH    : 2;
  INFLIGHT_MAX    : 4;
  DISPATCH_DEPTH  : 4;
  RING_SIZE       : 2;
  RETRY_LIMIT     : 2;
  BACKOFF         : 2;

  -- Rules as first written, each shown to fail
  SPEC_SPILL_IN_FLIGHT    : 0;
  SPEC_SPILL_IN_REFILL    : 0;
  SPEC_SPILL_BACK_TO_BACK : 0;
  SPEC_SPILL_AT_OUTCOME   : 0;

  -- Broken variants
  BUG_NO_REFILL_COPY      : 0;
  BUG_NO_EPOCH            : 0;
  BUG_TAKE_STALE_GRANT    : 0;
  BUG_NEXT_VALID_EARLY    : 0;

-- ====================================================================
-- Types
-- ====================================================================

type
  source_t    : 0..SOURCES-1;
  seq_t       : 0..REQUESTS-1;
  status_t    : enum { UNSENT, PENDING, ACCEPTED, NAKED };
  engine_t    : enum { WAIT, ACCEPT, BLOCK };

  request_t : record
    src : source_t;
    seq : seq_t;
  end;

  granted_t : record
    req   : request_t;
    epoch : boolean;
  end;

  outcome_t : record
    valid : boolean;
    block : boolean;
    req   : request_t;
  end;

-- ====================================================================
-- State
-- ====================================================================

var
  -- port: queue store, oldest uncommitted entry first
  store           : array [0..REQ_REGION-1] of request_t;
  store_count     : 0..REQ_REGION;
  store_inflight  : 0..REQ_REGION;        -- granted, uncommitted
  lookahead_count : 0..LOOKAHEAD_DEPTH;   -- loaded entries after those

  -- port: refill buffer
  refill          : array [0..REFILL_DEPTH-1] of request_t;
  refill_count    : 0..REFILL_DEPTH;
  refill_inflight : 0..REFILL_DEPTH;

  -- port: in-flight order bits, oldest first (true = refill buffer)
  order           : array [0..INFLIGHT_MAX-1] of boolean;
  order_count     : 0..INFLIGHT_MAX;

  -- port: retry and spill control
  store_attempts  : 0..RETRY_LIMIT;
  refill_attempts : 0..RETRY_LIMIT;
  backoff         : 0..BACKOFF;
  must_spill      : boolean;
  port_epoch      : boolean;
  spill_count     : array [source_t] of 0..RING_SIZE + REFILL_DEPTH;
  ring_count      : 0..RING_SIZE;

  -- top: arbiter, crossbar slice, dispatch FIFO, outcome
  top_epoch       : boolean;
  grant_req       : boolean;
  spill_grant     : boolean;
  slice_valid     : boolean;
  slice           : granted_t;
  fifo            : array [0..DISPATCH_DEPTH-1] of granted_t;
  fifo_count      : 0..DISPATCH_DEPTH;
  outcome         : outcome_t;

  -- top: spill engine ring and refill bus
  ring            : array [0..RING_SIZE-1] of request_t;
  ring_length     : 0..RING_SIZE;
  refill_valid    : boolean;
  refill_flit     : request_t;

  -- sources and checker
  sent            : array [source_t] of 0..REQUESTS;
  status          : array [source_t] of array [seq_t] of status_t;

-- ====================================================================
-- Head functions (all from registers)
-- ====================================================================

function RefillWaiting() : boolean;
begin
  return refill_inflight < refill_count;
end;

function LookaheadHead() : boolean;
begin
  return lookahead_count > 0;
end;

function Marked(req : request_t) : boolean;
begin
  return spill_count[req.src] > 0;
end;

-- Entry shown on head_req_flit
function ShowsRefill() : boolean;
begin
  return RefillWaiting();
end;

function Shown() : request_t;
begin
  if RefillWaiting() then
    return refill[refill_inflight];
  else
    return store[store_inflight];
  endif;
end;

function ShownValid() : boolean;
begin
  return RefillWaiting() | LookaheadHead();
end;

function LookaheadPresentable() : boolean;
begin
  return LookaheadHead() & !must_spill & !Marked(store[store_inflight]);
end;

function HeadValid() : boolean;
begin
  return backoff = 0 & order_count < INFLIGHT_MAX
       & (RefillWaiting() | LookaheadPresentable());
end;

function HeadNextValid() : boolean;
var second : boolean;
begin
  if RefillWaiting() then
    second := refill_inflight + 1 < refill_count | LookaheadPresentable();
  elsif BUG_NEXT_VALID_EARLY = 1 then
    second := lookahead_count > 1;
  else
    second := lookahead_count > 1 & !Marked(store[store_inflight + 1]);
  endif;
  return backoff = 0 & order_count + 1 < INFLIGHT_MAX & second;
end;

-- Store entries are freed in order, so a spill waits until no store
-- request of the port is in flight.
function SpillValid() : boolean;
begin
  return backoff = 0 & !RefillWaiting() & LookaheadHead()
       & (must_spill | Marked(store[store_inflight]))
       & ring_count < RING_SIZE
       & (SPEC_SPILL_IN_FLIGHT = 1 | store_inflight = 0);
end;

function Requesting() : boolean;
begin
  return (grant_req ? HeadNextValid() : HeadValid())
       & (port_epoch = top_epoch | BUG_NO_EPOCH = 1)
       & fifo_count + (slice_valid ? 1 : 0) + (grant_req ? 1 : 0) < DISPATCH_DEPTH;
end;

function Finished(s : source_t; k : seq_t) : boolean;
begin
  return status[s][k] = ACCEPTED | status[s][k] = NAKED;
end;

function AllDone() : boolean;
begin
  return sent[0] = FRESH_0 & sent[1] = FRESH_1 + 1
       & forall s : source_t do forall k : seq_t do status[s][k] != PENDING endforall endforall
       & store_count = 0 & refill_count = 0 & order_count = 0 & ring_length = 0
       & !refill_valid & !slice_valid & fifo_count = 0 & !outcome.valid
       & forall s : source_t do spill_count[s] = 0 endforall;
end;

-- ====================================================================
-- Checker and table helpers
-- ====================================================================

procedure Finish(req : request_t; result : status_t);
begin
  if status[req.src][req.seq] != PENDING then
    error "request leaves twice or was never received";
  endif;
  if result = ACCEPTED then
    for k := 0 to REQUESTS-1 do
      if k < req.seq & status[req.src][k] = PENDING then
        error "request dispatched ahead of an older request of its source";
      endif;
    endfor;
  endif;
  status[req.src][req.seq] := result;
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

function PopOrder() : boolean;
var oldest : boolean;
begin
  if order_count = 0 then
    error "outcome with no request in flight";
  endif;
  oldest := order[0];
  for i := 0 to INFLIGHT_MAX-2 do
    if i + 1 < order_count then
      order[i] := order[i+1];
    endif;
  endfor;
  undefine order[order_count-1];
  order_count := order_count - 1;
  return oldest;
end;

procedure ClearOrder();
begin
  for i := 0 to INFLIGHT_MAX-1 do
    undefine order[i];
  endfor;
  order_count := 0;
end;

procedure PopFifo();
begin
  for i := 0 to DISPATCH_DEPTH-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    endif;
  endfor;
  undefine fifo[fifo_count-1];
  fifo_count := fifo_count - 1;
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

-- Refilled request leaves the port for good
procedure FreeRefill(req : request_t);
begin
  if refill[0] != req then
    error "refill buffer entry freed out of order";
  endif;
  PopRefill();
  spill_count[req.src] := spill_count[req.src] - 1;
  ring_count := ring_count - 1;
end;

-- ====================================================================
-- One clock cycle
-- ====================================================================

-- Inputs: arrival (0 none, 1 source 0, 2 source 1), the arbiter's
-- choice, the protocol engine's response, a refill DATA beat and the
-- spill engine taking a flit. The spill grant is decided from registers
-- of the previous cycle, so the top skips a port whose spill grant,
-- refill beat or outcome is visible, since each changes the shown head.
ruleset arrive : 0..2; win : boolean; engine : engine_t;
        send_refill : boolean; spill_take : boolean do
rule "cycle"
  (arrive = 0
   | (store_count < REQ_REGION
      & (arrive = 1 ? sent[0] < FRESH_0 : sent[1] < FRESH_1 + 1)))
  & (!win | Requesting())
  & (engine = WAIT | fifo_count > 0)
  & (!send_refill
     | (ring_length > 0 & !refill_valid
        & refill_count < REFILL_DEPTH))
  & (!spill_take
     | (SpillValid()
        & (SPEC_SPILL_IN_REFILL = 1 | !refill_valid)
        & (SPEC_SPILL_BACK_TO_BACK = 1 | !spill_grant)
        & (SPEC_SPILL_AT_OUTCOME = 1 | !outcome.valid)))
==>
var shown        : request_t;
    shown_valid  : boolean;
    loaded       : 0..REQ_REGION;
    shown_refill : boolean;
    blocked      : boolean;
    oldest       : boolean;
    req          : request_t;
    next_slice   : granted_t;
    next_valid   : boolean;
    next_outcome : outcome_t;
    new_epoch    : boolean;
begin
  -- head registers as seen this cycle
  shown_valid := ShownValid();
  shown_refill := ShowsRefill();
  if shown_valid then
    shown := Shown();
  else
    undefine shown;
  endif;

  -- --------------------------------------------------------------
  -- top: protocol engine at the dispatch output register
  -- --------------------------------------------------------------
  next_outcome.valid := false;
  next_outcome.block := false;
  undefine next_outcome.req;
  new_epoch := top_epoch;
  if engine = ACCEPT then
    Finish(fifo[0].req, ACCEPTED);
    next_outcome.valid := true;
    next_outcome.req := fifo[0].req;
    PopFifo();
  elsif engine = BLOCK then
    next_outcome.valid := true;
    next_outcome.block := true;
    next_outcome.req := fifo[0].req;
    PopFifo();
    new_epoch := !top_epoch;
  endif;

  -- crossbar slice samples the head in the grant cycle
  next_valid := grant_req & shown_valid;
  if next_valid then
    next_slice.req := shown;
    next_slice.epoch := port_epoch;
  else
    undefine next_slice;
  endif;

  -- slice into the FIFO, stale epochs discarded before the pins
  if slice_valid then
    if slice.epoch = new_epoch | BUG_NO_EPOCH = 1 then
      if fifo_count = DISPATCH_DEPTH then
        error "dispatch FIFO overflow";
      endif;
      fifo[fifo_count] := slice;
      fifo_count := fifo_count + 1;
    endif;
  endif;
  if BUG_NO_EPOCH = 0 then
    while fifo_count > 0 & fifo[fifo_count-1].epoch != new_epoch do
      undefine fifo[fifo_count-1];
      fifo_count := fifo_count - 1;
    endwhile;
  endif;

  -- --------------------------------------------------------------
  -- port: outcome, visible this cycle
  -- --------------------------------------------------------------
  blocked := false;
  if outcome.valid then
    oldest := PopOrder();
    if oldest & BUG_NO_REFILL_COPY = 1 then
      -- nothing retained to commit or replay
    elsif oldest then
      if refill[0] != outcome.req then
        error "outcome does not match the oldest in-flight request";
      endif;
    else
      if store[0] != outcome.req then
        error "outcome does not match the oldest in-flight request";
      endif;
    endif;
    if oldest & BUG_NO_REFILL_COPY = 1 then
      if outcome.block then
        blocked := true;
        ClearOrder();
        store_inflight := 0;
        refill_inflight := 0;
        lookahead_count := 0;
        port_epoch := !port_epoch;
        backoff := BACKOFF;
      endif;
    elsif !outcome.block then
      if oldest then
        refill_inflight := refill_inflight - 1;
        FreeRefill(outcome.req);
      else
        store_inflight := store_inflight - 1;
        PopStore();
      endif;
    else
      blocked := true;
      ClearOrder();
      store_inflight := 0;
      refill_inflight := 0;
      lookahead_count := 0;
      port_epoch := !port_epoch;
      backoff := BACKOFF;
      if oldest then
        refill_attempts := refill_attempts + 1;
        if refill_attempts = RETRY_LIMIT then
          Finish(outcome.req, NAKED);
          FreeRefill(outcome.req);
        endif;
      else
        store_attempts := store_attempts + 1;
        if store_attempts = RETRY_LIMIT then
          if ring_count < RING_SIZE then
            must_spill := true;
          else
            Finish(outcome.req, NAKED);
            PopStore();
          endif;
        endif;
      endif;
    endif;
  elsif backoff > 0 then
    backoff := backoff - 1;
  endif;

  -- --------------------------------------------------------------
  -- port: pop on a grant, ignored with a blocked outcome
  -- --------------------------------------------------------------
  if grant_req & (!blocked | BUG_TAKE_STALE_GRANT = 1) then
    if !shown_valid then
      error "grant with no valid head";
    endif;
    if order_count = INFLIGHT_MAX then
      error "grant beyond INFLIGHT_MAX";
    endif;
    order[order_count] := shown_refill;
    order_count := order_count + 1;
    if shown_refill & BUG_NO_REFILL_COPY = 1 then
      FreeRefill(shown);
    elsif shown_refill then
      refill_inflight := refill_inflight + 1;
    else
      store_inflight := store_inflight + 1;
    endif;
  endif;

  -- --------------------------------------------------------------
  -- port: spill grant, commits the shown look-ahead head
  -- --------------------------------------------------------------
  if spill_grant then
    if grant_req then
      error "grant and spill grant in one cycle";
    endif;
    if !shown_valid then
      error "spill grant with no valid head";
    endif;
    if shown_refill then
      error "spill grant takes a refilled request";
    endif;
    if store[0] != shown then
      error "spill frees a store entry that is not the oldest";
    endif;
    if ring_length = RING_SIZE then
      error "spill into a full ring";
    endif;
    ring[ring_length] := shown;
    ring_length := ring_length + 1;
    spill_count[shown.src] := spill_count[shown.src] + 1;
    ring_count := ring_count + 1;
    must_spill := false;
    PopStore();
  endif;

  -- --------------------------------------------------------------
  -- port: refill DATA beat and arrival
  -- --------------------------------------------------------------
  if refill_valid then
    if refill_count = REFILL_DEPTH then
      error "DATA beat with the refill buffer full";
    endif;
    refill[refill_count] := refill_flit;
    refill_count := refill_count + 1;
  endif;

  if arrive > 0 then
    req.src := arrive - 1;
    req.seq := sent[arrive - 1];
    status[req.src][req.seq] := PENDING;
    sent[req.src] := sent[req.src] + 1;
    store[store_count] := req;
    store_count := store_count + 1;
  endif;

  -- look-ahead reload, one cycle after a flush
  if !blocked then
    loaded := store_count - store_inflight;
    if loaded > LOOKAHEAD_DEPTH then
      loaded := LOOKAHEAD_DEPTH;
    endif;
    lookahead_count := loaded;
  endif;

  -- --------------------------------------------------------------
  -- top: registers for the next cycle
  -- --------------------------------------------------------------
  if send_refill then
    refill_valid := true;
    refill_flit := ring[0];
    PopRing();
  else
    refill_valid := false;
    undefine refill_flit;
  endif;
  spill_grant := spill_take;
  grant_req := win;
  slice_valid := next_valid;
  if next_valid then
    slice := next_slice;
  else
    undefine slice;
  endif;
  outcome.valid := next_outcome.valid;
  outcome.block := next_outcome.block;
  if next_outcome.valid then
    outcome.req := next_outcome.req;
  else
    undefine outcome.req;
  endif;
  top_epoch := new_epoch;
end;
end;

rule "all requests ended"
  AllDone()
==>
begin
end;

-- ====================================================================
-- Reset
-- ====================================================================

-- Source 1 starts with one request in its ring, so it is marked.
startstate
begin
  store_count := 0;
  store_inflight := 0;
  lookahead_count := 0;
  refill_count := 0;
  refill_inflight := 0;
  order_count := 0;
  store_attempts := 0;
  refill_attempts := 0;
  backoff := 0;
  must_spill := false;
  port_epoch := false;
  spill_count[0] := 0;
  spill_count[1] := 1;
  ring_count := 1;
  top_epoch := false;
  grant_req := false;
  spill_grant := false;
  slice_valid := false;
  fifo_count := 0;
  outcome.valid := false;
  outcome.block := false;
  ring_length := 1;
  ring[0].src := 1;
  ring[0].seq := 0;
  refill_valid := false;
  sent[0] := 0;
  sent[1] := 1;
  for s : source_t do
    for k : seq_t do
      status[s][k] := UNSENT;
    endfor;
  endfor;
  status[1][0] := PENDING;
end;

-- ====================================================================
-- Properties
-- ====================================================================

invariant "spill_valid and head_req_valid never both asserted"
  !(SpillValid() & HeadValid());

invariant "ring count covers the ring, the refill bus and the refill buffer"
  ring_count = ring_length + (refill_valid ? 1 : 0) + refill_count;

invariant "in-flight order bits match the two tables"
  BUG_NO_REFILL_COPY = 1 | store_inflight + refill_inflight = order_count;

cover "blocked outcome with younger requests in flight"
  outcome.valid & outcome.block & order_count >= 2;

cover "blocked refilled request"
  outcome.valid & outcome.block & order_count > 0 & order[0];

cover "back-to-back grant"
  grant_req & slice_valid;

cover "squashed request discarded in the top"
  slice_valid & slice.epoch != top_epoch;

cover "spill with a refilled request in flight"
  spill_grant & refill_inflight > 0;

cover "refilled and store requests in flight together"
  refill_inflight > 0 & store_inflight > 0;

cover "request NAKed at the retry limit"
  exists s : source_t do exists k : seq_t do status[s][k] = NAKED endexists endexists;

liveness "every request ends"
  AllDone();
