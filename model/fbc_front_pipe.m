-- SIZES

const
  SLICES: 2;
  TAGS: 2;
  TILES: 4;
  TILES_PER_LINE: 2;
  LINES: 2;
  WAYS: 2;
  RING: 3;              -- ring beats per slice
  DESCS: 2;             -- descriptor slots per slice
  MAXB: 2;              -- beats of the longest tile
  MISSES: 2;            -- miss table entries
  PACE: 4;              -- cycles between two reads of one slice
  HIT_CYCLES: 6;        -- request to AR handshake on a hit
  FIRST_ASKED: 1;       -- requests ask for tiles 1 and 2 only
  LAST_ASKED: 2;
  REWRITTEN: 2;         -- the tile that the encoder rewrites
  TRIGGER: 1;           -- offset in its line of a tile whose lookup probes the next line
  WITHDRAW: true;       -- the requester may withdraw a request that waits
  FILL_ERRORS: true;

type
  slice_t: 0..SLICES-1;
  tag_t: 0..TAGS-1;
  tile_t: 0..TILES-1;
  asked_t: FIRST_ASKED..LAST_ASKED;
  line_t: 0..LINES-1;
  offset_t: 0..TILES_PER_LINE-1;
  way_t: 0..WAYS-1;
  ring_t: 0..RING-1;
  number_t: 0..2*RING-1;      -- allocation number, beats allocated modulo twice the ring
  credit_t: -MAXB..RING;
  miss_t: 0..MISSES-1;
  version_t: 0..1;
  beats_t: 0..MAXB;

  phase_t: enum {IDLE, FRONT, MISS_WAIT, QUEUED, ISSUED};
  op_t: enum {OP_NONE, OP_LOOKUP, OP_INVAL};
  ar_t: enum {AR_NONE, AR_FIRST, AR_NEXT, AR_FILL};
  write_t: enum {W_IDLE, W_ENTRY, W_ENTRY_MEM, W_INVAL, W_DONE};
  env_t: enum {E_NONE, E_FILL_SERVE, E_FILL_OK, E_FILL_ERR, E_FREE, E_WRITE};
  probe_stage_t: enum {P_NONE, P_WAIT, P_READ, P_RESULT};

  request_t: record
    phase: phase_t;
    tile: tile_t;
    slice: slice_t;         -- chosen at acceptance
    reserve: beats_t;       -- ring beats reserved at acceptance
    newest: boolean;        -- rec_done of the tile came before the request
    entry: version_t;
    err: boolean;
    miss: miss_t;
    base: number_t;
    beats: beats_t;
    issued: beats_t;        -- reads through the AR handshake
    queued: beats_t;        -- reads loaded into the AR register
    age: 0..HIT_CYCLES;     -- cycles since accept, hits only, until the first AR handshake
    excused: boolean;       -- arready was low while waiting
    uncounted: 0..1;        -- a queued short miss not yet counted
  end;

  word_t: record
    line: line_t;
    entry: array [offset_t] of version_t;
  end;

  stage_t: record
    op: op_t;
    tag: tag_t;
    line: line_t;
    word: array [way_t] of word_t;  -- SRAM read data, undefined where never written
  end;

  result_t: record
    valid: boolean;
    tag: tag_t;
    hit: boolean;
    entry: version_t;
  end;

  miss_rec_t: record
    valid: boolean;
    line: line_t;
    dropped: boolean;
    prefetch: boolean;      -- allocated by a probe, with no waiter
    sent: boolean;          -- AR handshake done
    served: boolean;
    returned: boolean;
    err: boolean;
    installed: boolean;
    settle: 0..1;           -- cycle kept after the install
    snap: array [offset_t] of version_t;
  end;

  probe_t: record
    stage: probe_stage_t;
    line: line_t;
    match: array [way_t] of boolean;  -- tag compare of the SRAM words read
    hit: boolean;
  end;

  ar_rec_t: record
    kind: ar_t;
    tag: tag_t;
    miss: miss_t;
  end;

  desc_t: record
    tag: tag_t;
    base: number_t;
    beats: beats_t;
    freed: beats_t;         -- leading beats already returned
  end;

  slice_rec_t: record
    avail: credit_t;        -- ring credit, below zero in debt
    descs: 0..DESCS;
    wp: number_t;           -- beats allocated
    freed: number_t;        -- beats freed
    owner: array [ring_t] of tag_t;
    successor: array [ring_t] of tag_t;  -- allocated while the owner still holds the beat
    desc: array [0..DESCS-1] of desc_t;
    desc_n: 0..DESCS;
    pace: 0..PACE-1;        -- cycles since the slice's last read, saturating
  end;

  pin_t: record
    valid: boolean;         -- a request not taken at the last edge
    tag: tag_t;
    tile: tile_t;
  end;

  look_t: record
    valid: boolean;
    read: boolean;                    -- the look had the SRAM, else it reads as a miss
    way: way_t;                       -- way whose tag matched, undefined if none
    entry: version_t;
    reserve: beats_t;
  end;

  queue_t: record
    tag: array [0..TAGS-1] of tag_t;
    n: 0..TAGS;
  end;

-- STATE

var
  req: array [tag_t] of request_t;
  rr: slice_t;                          -- slice chosen last
  ir: stage_t;                          -- input register, SRAM address cycle
  cmp: stage_t;                         -- SRAM data and compare
  res: result_t;                        -- lookup result, allocation cycle
  probe: probe_t;                       -- next-line probe
  pin: pin_t;                           -- request pin register
  ready: boolean;                       -- mc_req_ready
  next_reserve: beats_t;                -- reservation of a request at the coming edge
  sized: boolean;                       -- ready rose on a look's reservation under MAXB
  held: boolean;                        -- a request waited on the pin as ready was formed
  look2: look_t;                        -- waiting request's look, compare cycle
  look3: look_t;                        -- waiting request's look, result
  sq: array [slice_t] of queue_t;       -- known entries waiting for their slice's first read
  first: result_t;                      -- first read toward the arbiter
  ar: ar_rec_t;                         -- arbitration result
  arpin: ar_rec_t;                      -- AR pin register
  valid: array [way_t] of boolean;
  sram: array [way_t] of word_t;
  misses: array [miss_t] of miss_rec_t;
  fq: array [0..MISSES-1] of miss_t;    -- fills waiting for the arbiter
  fq_n: 0..MISSES;
  mq: array [0..MISSES-1] of miss_t;    -- fills at the memory, ID 4 order
  mq_n: 0..MISSES;
  iq: array [0..TILES-1] of tile_t;     -- invalidation queue
  iq_n: 0..TILES;
  slices: array [slice_t] of slice_rec_t;
  mem_entry: array [tile_t] of version_t;
  wr: array [tile_t] of write_t;
  draining: boolean;                    -- no new requests or rewrites

-- FUNCTIONS

function line_of(n: tile_t): line_t;
begin
  return n / TILES_PER_LINE;
end;

function offset_of(n: tile_t): offset_t;
begin
  return n % TILES_PER_LINE;
end;

function beats_of(v: version_t): beats_t;
begin
  if v = 0 then return 1; else return 2; endif;
end;

function allocated(s: slice_t): 0..DESCS*MAXB;
var sum: 0..DESCS*MAXB;
begin
  sum := 0;
  for i := 0 to DESCS-1 do
    if i < slices[s].desc_n then
      sum := sum + slices[s].desc[i].beats - slices[s].desc[i].freed;
    endif;
  endfor;
  return sum;
end;

function owned(s: slice_t): 0..2*RING;
var count: 0..2*RING;
begin
  count := 0;
  for a: ring_t do
    if !isundefined(slices[s].owner[a]) then
      count := count + 1;
    endif;
    if !isundefined(slices[s].successor[a]) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function owns(s: slice_t; a: number_t; t: tag_t): boolean;
begin
  if isundefined(slices[s].owner[a % RING]) then
    return false;
  endif;
  return slices[s].owner[a % RING] = t;
end;

-- The front end's gate on a read: the beat's allocation number is less than a ring ahead
-- of the beats freed in its slice.
function beat_free(s: slice_t; a: number_t): boolean;
begin
  return (a + 2 * RING - slices[s].freed) % (2 * RING) < RING;
end;

function number_of(t: tag_t; i: beats_t): number_t;
begin
  return (req[t].base + i) % (2 * RING);
end;

function waiters(m: miss_t): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if req[t].phase = MISS_WAIT & req[t].miss = m then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function front_places(t: tag_t): 0..4;
var count: 0..4;
begin
  count := 0;
  if ir.op = OP_LOOKUP & ir.tag = t then count := count + 1; endif;
  if cmp.op = OP_LOOKUP & cmp.tag = t then count := count + 1; endif;
  if res.valid & res.tag = t then count := count + 1; endif;
  if req[t].phase = MISS_WAIT then count := count + 1; endif;
  return count;
end;

function first_places(t: tag_t): 0..3;
var count: 0..3;
begin
  count := 0;
  if first.valid & first.tag = t then count := count + 1; endif;
  if ar.kind = AR_FIRST & ar.tag = t then count := count + 1; endif;
  if arpin.kind = AR_FIRST & arpin.tag = t then count := count + 1; endif;
  return count;
end;

function fill_places(k: miss_t): 0..4;
var count: 0..4;
begin
  count := 0;
  for i := 0 to MISSES-1 do
    if i < fq_n then if fq[i] = k then count := count + 1; endif; endif;
    if i < mq_n then if mq[i] = k then count := count + 1; endif; endif;
  endfor;
  if ar.kind = AR_FILL & ar.miss = k then count := count + 1; endif;
  if arpin.kind = AR_FILL & arpin.miss = k then count := count + 1; endif;
  return count;
end;

function free_misses(): 0..MISSES;
var count: 0..MISSES;
begin
  count := 0;
  for k: miss_t do
    if !misses[k].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function unresolved(): 0..3;
var count: 0..3;
begin
  count := 0;
  if ir.op = OP_LOOKUP then count := count + 1; endif;
  if cmp.op = OP_LOOKUP then count := count + 1; endif;
  if res.valid then count := count + 1; endif;
  return count;
end;

-- ring beats reserved by requests taken and not yet given their beats
function reserved(s: slice_t): 0..TAGS*MAXB;
var sum: 0..TAGS*MAXB;
begin
  sum := 0;
  for t: tag_t do
    if (req[t].phase = FRONT | req[t].phase = MISS_WAIT | req[t].phase = QUEUED) & req[t].slice = s then
      sum := sum + req[t].reserve;
    endif;
  endfor;
  return sum;
end;

function waiting(s: slice_t): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if (req[t].phase = FRONT | req[t].phase = MISS_WAIT | req[t].phase = QUEUED) & req[t].slice = s then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function beats_known(t: tag_t): beats_t;
begin
  if req[t].err then return 0; else return beats_of(req[t].entry); endif;
end;

-- a tile with more beats than its request reserved
function short(t: tag_t): boolean;
begin
  return req[t].phase = QUEUED & beats_known(t) > req[t].reserve;
end;

function shorts(): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if short(t) then count := count + 1; endif;
  endfor;
  return count;
end;

-- A short hit is counted from the cycle that it may first issue, a short miss a cycle later.
function shorts_counted(): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if short(t) & req[t].uncounted = 0 then count := count + 1; endif;
  endfor;
  return count;
end;

function hits_queued(s: slice_t): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for i := 0 to TAGS-1 do
    if i < sq[s].n then
      if !short(sq[s].tag[i]) & isundefined(req[sq[s].tag[i]].miss) then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function queue_places(t: tag_t): 0..SLICES*TAGS;
var count: 0..SLICES*TAGS;
begin
  count := 0;
  for x: slice_t do
    for i := 0 to TAGS-1 do
      if i < sq[x].n then
        if sq[x].tag[i] = t then count := count + 1; endif;
      endif;
    endfor;
  endfor;
  return count;
end;

-- the entry of a tile from a returned fill of its line that no entry write has dropped
function table_hit(n: tile_t; dropped: array [miss_t] of boolean): boolean;
begin
  return exists m: miss_t do
    misses[m].valid & misses[m].line = line_of(n) & misses[m].returned & !misses[m].err & !dropped[m]
  endexists;
end;

function table_entry(n: tile_t; dropped: array [miss_t] of boolean): version_t;
var v: version_t;
begin
  v := 0;
  for m: miss_t do
    if misses[m].valid & misses[m].line = line_of(n) & misses[m].returned & !misses[m].err & !dropped[m] then
      v := misses[m].snap[offset_of(n)];
    endif;
  endfor;
  return v;
end;

function line_held(l: line_t): boolean;
begin
  return exists k: miss_t do misses[k].valid & misses[k].line = l endexists;
end;

procedure clear_stage(var st: stage_t);
begin
  undefine st;
  st.op := OP_NONE;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_miss(m: miss_t);
begin
  undefine misses[m];
  misses[m].valid := false;
end;

procedure push_fill(k: miss_t);
begin
  fq[fq_n] := k;
  fq_n := fq_n + 1;
end;

-- the oldest fill with a waiter, else the oldest prefetch
procedure take_fill(var k: miss_t);
var pick: 0..MISSES-1; found: boolean;
begin
  pick := 0;
  found := false;
  for i := 0 to MISSES-1 do
    if !found & i < fq_n then
      if waiters(fq[i]) > 0 then
        found := true;
        pick := i;
      endif;
    endif;
  endfor;
  k := fq[pick];
  for i := 0 to MISSES-2 do
    if pick <= i & i + 1 < fq_n then fq[i] := fq[i+1]; endif;
  endfor;
  undefine fq[fq_n-1];
  fq_n := fq_n - 1;
end;

procedure pop_mq();
begin
  for i := 0 to MISSES-2 do
    if i + 1 < mq_n then mq[i] := mq[i+1]; endif;
  endfor;
  undefine mq[MISSES-1];
  mq_n := mq_n - 1;
end;

-- Ring space, descriptor and address of a tile in the slice chosen at acceptance. A
-- tile within its reservation gives back what it does not use, and a short tile takes
-- the beats it lacks. In debt a beat can still be held by an older tile of the slice,
-- and the tile then queues behind it as the beat's successor.
procedure allocate(t: tag_t);
var s: slice_t; b: beats_t; a: ring_t;
begin
  s := req[t].slice;
  b := beats_known(t);
  if !req[t].err & req[t].newest then
    assert req[t].entry = 1 "stale length entry after rec_done";
  endif;
  if b > req[t].reserve then
    assert slices[s].avail >= b - req[t].reserve "short tile takes beats that are not free";
  endif;

  for i := 0 to MAXB-1 do
    if i < b then
      a := (slices[s].wp + i) % RING;
      if isundefined(slices[s].owner[a]) then
        slices[s].owner[a] := t;
      else
        assert isundefined(slices[s].successor[a]) "ring beat allocated to a third tile";
        slices[s].successor[a] := t;
      endif;
    endif;
  endfor;
  assert slices[s].desc_n < DESCS "descriptor slot allocated twice";

  req[t].base := slices[s].wp;
  req[t].beats := b;
  req[t].issued := 0;
  req[t].queued := 0;
  req[t].uncounted := 0;
  undefine req[t].miss;
  slices[s].wp := (slices[s].wp + b) % (2 * RING);
  slices[s].avail := slices[s].avail + req[t].reserve - b;
  slices[s].desc[slices[s].desc_n].tag := t;
  slices[s].desc[slices[s].desc_n].base := req[t].base;
  slices[s].desc[slices[s].desc_n].beats := b;
  slices[s].desc[slices[s].desc_n].freed := 0;
  slices[s].desc_n := slices[s].desc_n + 1;
  req[t].phase := ISSUED;
end;

procedure free_beat(s: slice_t; a: number_t; t: tag_t);
var p: ring_t;
begin
  p := a % RING;
  assert owns(s, a, t) "freed ring beat not owned by the tile";
  if isundefined(slices[s].successor[p]) then
    undefine slices[s].owner[p];
  else
    slices[s].owner[p] := slices[s].successor[p];
    undefine slices[s].successor[p];
  endif;
  slices[s].freed := (slices[s].freed + 1) % (2 * RING);
end;

-- Counts a whole ring apart give the same gate and the same beats, so the model takes a
-- ring off every count of a slice once its frees pass a ring. This keeps the states as
-- few as with a plain write pointer, and the count of beats allocated still wraps.
procedure rebase(s: slice_t);
begin
  if slices[s].freed >= RING then
    slices[s].freed := slices[s].freed - RING;
    slices[s].wp := (slices[s].wp + RING) % (2 * RING);
    for i := 0 to DESCS-1 do
      if i < slices[s].desc_n then
        slices[s].desc[i].base := (slices[s].desc[i].base + RING) % (2 * RING);
      endif;
    endfor;
    for t: tag_t do
      if req[t].phase = ISSUED & req[t].slice = s then
        req[t].base := (req[t].base + RING) % (2 * RING);
      endif;
    endfor;
  endif;
end;

procedure enqueue(t: tag_t; delay: 0..1);
var s: slice_t;
begin
  s := req[t].slice;
  sq[s].tag[sq[s].n] := t;
  sq[s].n := sq[s].n + 1;
  req[t].phase := QUEUED;
  req[t].uncounted := 0;
  if beats_known(t) > req[t].reserve then
    req[t].uncounted := delay;
  endif;
end;

procedure dequeue(s: slice_t);
begin
  for i := 0 to TAGS-2 do
    if i + 1 < sq[s].n then sq[s].tag[i] := sq[s].tag[i+1]; endif;
  endfor;
  undefine sq[s].tag[sq[s].n-1];
  sq[s].n := sq[s].n - 1;
end;

-- CLOCK CYCLE

-- The requester presents a request or none. It holds a request that was not taken
-- while valid stays high, and may withdraw it and present another after a cycle low.
ruleset present: boolean; t_in: tag_t; n_in: asked_t; arready: boolean; env: env_t; env_sel: 0..MISSES-1 do
rule "cycle"
  (!present | ((pin.valid -> (t_in = pin.tag & n_in = pin.tile))
               & (!pin.valid -> (!draining & req[t_in].phase = IDLE & (wr[n_in] = W_IDLE | wr[n_in] = W_DONE)))))
  & (present | (t_in = 0 & n_in = FIRST_ASKED))
  & (WITHDRAW | present | !pin.valid)
  & (FILL_ERRORS | env != E_FILL_ERR)
  & (env = E_FILL_SERVE | env = E_FREE | env_sel = 0)
  & (env != E_FREE | env_sel < SLICES)
  & (!draining | env != E_WRITE | wr[REWRITTEN] != W_IDLE)
==>
var
  valid_now: array [way_t] of boolean;
  dropped_now: array [miss_t] of boolean;
  avail_now: array [slice_t] of credit_t;
  descs_now: array [slice_t] of 0..DESCS;
  pin_now: boolean;
  look3_now: look_t;
  lookups_open: 0..4;
  shorts_now: 0..TAGS;
  done: boolean;
  found: boolean;
  victim: way_t;
  t: tag_t;
  s: slice_t;
  cand: slice_t;
  ar_loaded: slice_t;
  ar_load: boolean;
  head_seen: boolean;
  first_load: boolean;
  ready_next: boolean;
  room_count: 0..SLICES;
  room_two: boolean;
  any_fit: boolean;
  k: miss_t;
  b: beats_t;
  probe_busy: boolean;
  probe_read: boolean;
  probe_start: boolean;
  probe_line: line_t;
  install_waits: boolean;
  cmp_busy: boolean;
  queued_now: array [slice_t] of boolean;
  ready_was: boolean;
  offer: boolean;
  free_misses_now: 0..MISSES;
  probe_result_now: boolean;
  cmp_inval: boolean;
  look_cmp: boolean;
  queued_n: array [slice_t] of 0..TAGS;
  entered: array [slice_t] of boolean;
  rotate: array [slice_t] of boolean;
begin
  valid_now := valid;
  for m: miss_t do
    dropped_now[m] := misses[m].valid & misses[m].dropped;
  endfor;
  for y: slice_t do
    avail_now[y] := slices[y].avail;
    descs_now[y] := slices[y].descs;
  endfor;
  pin_now := pin.valid;
  look3_now := look3;
  shorts_now := shorts_counted();
  for y: tag_t do
    if req[y].phase = QUEUED & req[y].uncounted > 0 then
      req[y].uncounted := req[y].uncounted - 1;
    endif;
  endfor;
  lookups_open := 0;
  if ready then lookups_open := lookups_open + 1; endif;
  if ir.op = OP_LOOKUP then lookups_open := lookups_open + 1; endif;
  if cmp.op = OP_LOOKUP then lookups_open := lookups_open + 1; endif;
  if res.valid & !res.hit then lookups_open := lookups_open + 1; endif;
  install_waits := exists m: miss_t do
    misses[m].valid & misses[m].returned & !misses[m].err & !misses[m].installed & !dropped_now[m]
  endexists;
  cmp_busy := cmp.op != OP_NONE;
  for y: slice_t do
    queued_now[y] := sq[y].n > 0;
    queued_n[y] := sq[y].n;
    entered[y] := false;
    rotate[y] := false;
  endfor;
  ready_was := ready;
  offer := ready & (!sized | (held & pin.valid));
  free_misses_now := free_misses();
  probe_result_now := probe.stage = P_RESULT;
  cmp_inval := cmp.op = OP_INVAL;
  look_cmp := look2.valid & look2.read;
  probe_busy := probe.stage = P_READ | probe.stage = P_RESULT;
  probe_read := false;
  probe_start := false;
  first_load := false;

  -- AR HANDSHAKE

  if arpin.kind != AR_NONE & arready then
    if arpin.kind = AR_FILL then
      misses[arpin.miss].sent := true;
      mq[mq_n] := arpin.miss;
      mq_n := mq_n + 1;
    else
      t := arpin.tag;
      s := req[t].slice;
      assert req[t].phase = ISSUED "read for a tile that is not allocated";
      assert req[t].issued < req[t].beats "more reads than beats";
      assert owns(s, number_of(t, req[t].issued), t) "read into ring space of another tile";
      req[t].issued := req[t].issued + 1;
      if arpin.kind = AR_FIRST then
        undefine req[t].age;
        undefine req[t].excused;
      endif;
    endif;
    undefine arpin;
    arpin.kind := AR_NONE;
  endif;

  -- WIRE TO THE SOUTH EDGE

  if arpin.kind = AR_NONE & ar.kind != AR_NONE then
    arpin := ar;
    undefine ar;
    ar.kind := AR_NONE;
  endif;

  -- AR ARBITER

  ar_load := false;
  if ar.kind = AR_NONE then
    if first.valid then
      ar.kind := AR_FIRST;
      ar.tag := first.tag;
      req[first.tag].queued := 1;
      ar_load := true;
      ar_loaded := req[first.tag].slice;
      clear_result(first);
    elsif fq_n > 0 then
      ar.kind := AR_FILL;
      take_fill(k);
      ar.miss := k;
    else
      -- Continuation reads go in allocation order per slice, and the oldest waits until
      -- its beat has been freed.
      for x: slice_t do
        if !ar_load & slices[x].pace = PACE-1 then
          head_seen := false;
          for i := 0 to DESCS-1 do
            if !head_seen & i < slices[x].desc_n then
              t := slices[x].desc[i].tag;
              if req[t].phase = ISSUED & req[t].queued >= 1 & req[t].queued < req[t].beats then
                head_seen := true;
                if beat_free(x, number_of(t, req[t].queued)) then
                  ar.kind := AR_NEXT;
                  ar.tag := t;
                  req[t].queued := req[t].queued + 1;
                  ar_load := true;
                  ar_loaded := x;
                endif;
              endif;
            endif;
          endfor;
        endif;
      endfor;
    endif;
  endif;
  for x: slice_t do
    if ar_load & ar_loaded = x then
      slices[x].pace := 0;
    elsif slices[x].pace < PACE-1 then
      slices[x].pace := slices[x].pace + 1;
    endif;
  endfor;

  -- ALLOCATION CYCLE

  -- A hit within its reservation goes straight to the first read when no hit of its
  -- slice is queued, and joins its slice's queue otherwise. A short tile always queues.
  if res.valid then
    t := res.tag;
    s := req[t].slice;
    if res.hit then
      req[t].entry := res.entry;
      if beats_of(res.entry) > req[t].reserve then
        enqueue(t, 0);
        entered[s] := true;
      elsif !first.valid & hits_queued(s) = 0 then
        assert beat_free(s, slices[s].wp) "hit's first ring beat not free";
        allocate(t);
        first.valid := true;
        first.tag := t;
        first_load := true;
      else
        enqueue(t, 0);
        entered[s] := true;
      endif;
    else
      done := false;
      for m: miss_t do
        if !done & misses[m].valid & misses[m].line = line_of(req[t].tile) & !misses[m].dropped then
          done := true;
          req[t].miss := m;
        endif;
      endfor;
      for m: miss_t do
        if !done & !misses[m].valid then
          done := true;
          misses[m].valid := true;
          misses[m].line := line_of(req[t].tile);
          misses[m].dropped := false;
          misses[m].prefetch := false;
          misses[m].sent := false;
          misses[m].served := false;
          misses[m].returned := false;
          misses[m].err := false;
          misses[m].installed := false;
          push_fill(m);
          req[t].miss := m;
        endif;
      endfor;
      assert done "miss finds no miss table entry";
      req[t].phase := MISS_WAIT;
    endif;
    clear_result(res);
    if offset_of(req[t].tile) = TRIGGER & line_of(req[t].tile) < LINES-1 then
      probe_start := true;
      probe_line := line_of(req[t].tile) + 1;
    endif;
  endif;

  -- The head of one slice queue issues in a cycle without a hit's first read, from the
  -- cycle after it was queued. A short tile issues only once a short tile is counted,
  -- so that ready stays low, while no request can be taken and none is on its way to
  -- the allocation stage, and once its slice has the beats it lacks. A short tile that
  -- lacks them goes to the back of its queue when another tile waits there and none
  -- enters it in this cycle. A tile with beats also waits until its first beat is free.
  done := false;
  for y: slice_t do
    if queued_now[y] then
      t := sq[y].tag[0];
      b := beats_known(t);
      rotate[y] := queued_n[y] >= 2 & b > req[t].reserve
                 & !(shorts_now > 0 & !ready & ir.op != OP_LOOKUP & cmp.op != OP_LOOKUP
                     & slices[y].avail >= b - req[t].reserve);
    endif;
    if !done & !first_load & queued_now[y] then
      t := sq[y].tag[0];
      b := beats_known(t);
      if (b = 0 | (!first.valid & beat_free(y, slices[y].wp)))
         & (b <= req[t].reserve
            | (shorts_now > 0 & !ready & ir.op != OP_LOOKUP & cmp.op != OP_LOOKUP
               & slices[y].avail >= b - req[t].reserve)) then
        done := true;
        dequeue(y);
        allocate(t);
        if b > 0 then
          first.valid := true;
          first.tag := t;
          first_load := true;
        endif;
      endif;
    endif;
  endfor;

  -- One waiter of a returned fill a cycle goes to its slice's queue.
  done := false;
  for m: miss_t do
    for w: tag_t do
      if !done & misses[m].valid & misses[m].returned
         & req[w].phase = MISS_WAIT & req[w].miss = m then
        done := true;
        if misses[m].err then
          req[w].err := true;
        else
          req[w].entry := misses[m].snap[offset_of(req[w].tile)];
        endif;
        enqueue(w, 1);
        entered[req[w].slice] := true;
      endif;
    endfor;
  endfor;

  -- SHORT TILE ROTATION

  for y: slice_t do
    if rotate[y] & !entered[y] then
      t := sq[y].tag[0];
      dequeue(y);
      sq[y].tag[sq[y].n] := t;
      sq[y].n := sq[y].n + 1;
    endif;
  endfor;

  -- PREFETCH

  -- A probe that missed takes an entry with no waiter when no entry holds its line
  -- and every request not yet looked up, or that may be taken at the coming edge,
  -- still finds a free entry.
  if probe.stage = P_RESULT then
    if !probe.hit & !line_held(probe.line) & free_misses() > unresolved() + (ready_was ? 1 : 0) then
      done := false;
      for m: miss_t do
        if !done & !misses[m].valid then
          done := true;
          misses[m].valid := true;
          misses[m].line := probe.line;
          misses[m].dropped := false;
          misses[m].prefetch := true;
          misses[m].sent := false;
          misses[m].served := false;
          misses[m].returned := false;
          misses[m].err := false;
          misses[m].installed := false;
          push_fill(m);
        endif;
      endfor;
    endif;
    undefine probe;
    probe.stage := P_NONE;
  endif;

  -- COMPARE CYCLE

  -- A returned fill that no entry write has dropped answers as a hit.
  if cmp.op = OP_LOOKUP then
    t := cmp.tag;
    res.valid := true;
    res.tag := t;
    res.hit := false;
    for w: way_t do
      if !res.hit & valid_now[w] & cmp.word[w].line = line_of(req[t].tile) then
        res.hit := true;
        res.entry := cmp.word[w].entry[offset_of(req[t].tile)];
      endif;
    endfor;
    if !res.hit & table_hit(req[t].tile, dropped_now) then
      res.hit := true;
      res.entry := table_entry(req[t].tile, dropped_now);
    endif;
    if !res.hit then
      undefine req[t].age;
      undefine req[t].excused;
    endif;
    clear_stage(cmp);
  elsif cmp.op = OP_INVAL then
    for w: way_t do
      if valid_now[w] & cmp.word[w].line = cmp.line then
        valid[w] := false;
      endif;
    endfor;
    for n: tile_t do
      if wr[n] = W_INVAL & line_of(n) = cmp.line then
        wr[n] := W_DONE;                -- rec_done
      endif;
    endfor;
    clear_stage(cmp);
  endif;

  -- The look's result counts only while the same request still waits.
  undefine look3;
  look3.valid := false;
  if look2.valid & pin_now then
    look3.valid := true;
    look3.reserve := MAXB;
    if !isundefined(look2.way) then
      if valid_now[look2.way] then
        look3.reserve := beats_of(look2.entry);
      endif;
    endif;
    if table_hit(pin.tile, dropped_now) then
      look3.reserve := beats_of(table_entry(pin.tile, dropped_now));
    endif;
  endif;
  undefine look2;
  look2.valid := false;

  if probe.stage = P_READ then
    probe.hit := exists w: way_t do valid_now[w] & probe.match[w] endexists;
    undefine probe.match;
    probe.stage := P_RESULT;
  endif;

  -- SRAM CYCLE

  -- Lookups go first, then invalidation reads, probes and installs. An install waits
  -- through every compare cycle. A waiting request's look comes last and gives way to
  -- any of them that waits, and then reads as a miss.
  if pin_now & !ready then
    look2.valid := true;
    look2.read := false;
  endif;
  if ir.op = OP_LOOKUP then
    cmp.op := OP_LOOKUP;
    cmp.tag := ir.tag;
    cmp.word := sram;
    clear_stage(ir);
  elsif iq_n > 0 & cmp.op = OP_NONE then
    cmp.op := OP_INVAL;
    cmp.line := line_of(iq[0]);
    cmp.word := sram;
    for i := 0 to TILES-2 do
      if i + 1 < iq_n then iq[i] := iq[i+1]; endif;
    endfor;
    undefine iq[TILES-1];
    iq_n := iq_n - 1;
  elsif probe.stage = P_WAIT then
    probe_read := true;
    for w: way_t do
      probe.match[w] := !isundefined(sram[w].line) & sram[w].line = probe.line;
    endfor;
    probe.stage := P_READ;
  elsif install_waits & !cmp_busy & !look_cmp & iq_n = 0 & probe.stage = P_NONE then
    done := false;
    for m: miss_t do
      if !done & misses[m].valid & misses[m].returned & !misses[m].err
         & !misses[m].installed & !dropped_now[m] then
        done := true;
        found := false;
        for w: way_t do
          if !found & !valid_now[w] then
            found := true;
            victim := w;
          endif;
        endfor;
        assert found "no free way for a line that is not cached";
        sram[victim].line := misses[m].line;
        sram[victim].entry := misses[m].snap;
        valid[victim] := true;
        misses[m].installed := true;
        misses[m].settle := 1;
      endif;
    endfor;
  elsif look2.valid & iq_n = 0 & !cmp_inval & !install_waits then
    look2.read := true;
    for w: way_t do
      if !isundefined(sram[w].line) then
        if sram[w].line = line_of(pin.tile) then
          look2.way := w;
          look2.entry := sram[w].entry[offset_of(pin.tile)];
        endif;
      endif;
    endfor;
  endif;

  -- NEXT-LINE PROBE

  -- A newer probe replaces one still waiting, and one that comes while a probe has
  -- read the SRAM is dropped.
  if probe_start & !probe_busy & !probe_read then
    undefine probe;
    probe.stage := P_WAIT;
    probe.line := probe_line;
  endif;

  -- MISS TABLE RETIRE

  -- An installed entry stays one more cycle, so a lookup that read the SRAM just
  -- before the install joins it instead of fetching the line again.
  for m: miss_t do
    if misses[m].valid & misses[m].installed & misses[m].settle > 0 then
      misses[m].settle := misses[m].settle - 1;
    elsif misses[m].valid & misses[m].returned & waiters(m) = 0
       & (misses[m].installed | misses[m].dropped | misses[m].err) then
      clear_miss(m);
    endif;
  endfor;

  -- REQUEST ACCEPT

  -- The slice is chosen in the cycle that ready is high, from the credits as they were
  -- at the cycle's start, among the slices with a credit of at least one beat and a
  -- descriptor. Slices whose credit holds the whole reservation go first, then the
  -- most free descriptors, then the least credit among those that hold it or the most
  -- among those in debt, then rotation after the slice chosen last.
  found := false;
  for i := 1 to SLICES do
    cand := (rr + i) % SLICES;
    if avail_now[cand] >= 1 & descs_now[cand] >= 1 then
      if !found then
        found := true;
        s := cand;
      elsif (avail_now[cand] >= next_reserve) != (avail_now[s] >= next_reserve) then
        if avail_now[cand] >= next_reserve then s := cand; endif;
      elsif descs_now[cand] != descs_now[s] then
        if descs_now[cand] > descs_now[s] then s := cand; endif;
      elsif avail_now[s] >= next_reserve then
        if avail_now[cand] < avail_now[s] then s := cand; endif;
      elsif avail_now[cand] > avail_now[s] then
        s := cand;
      endif;
    endif;
  endfor;
  if present & offer then
    assert found "request taken with no slice that has ring credit";
    assert slices[s].avail >= 1 & slices[s].descs >= 1
      "slice choice counts on beats that a short tile took";
    slices[s].avail := slices[s].avail - next_reserve;
    slices[s].descs := slices[s].descs - 1;
    rr := s;
    req[t_in].phase := FRONT;
    req[t_in].tile := n_in;
    req[t_in].slice := s;
    req[t_in].reserve := next_reserve;
    req[t_in].newest := wr[n_in] = W_DONE;
    req[t_in].err := false;
    req[t_in].age := 0;
    req[t_in].excused := false;
    ir.op := OP_LOOKUP;
    ir.tag := t_in;
  endif;

  -- Ready rises when some slice has a credit of at least one beat and a descriptor,
  -- and stays high only while two requests can be taken: two such slices, or one that
  -- keeps a beat of credit after a longest tile's charge and has two descriptors. A
  -- short tile holds it low, and the miss table keeps an entry for every request not
  -- yet looked up.
  room_count := 0;
  room_two := false;
  for y: slice_t do
    if avail_now[y] >= 1 & descs_now[y] >= 1 then room_count := room_count + 1; endif;
    if avail_now[y] >= 1 + MAXB & descs_now[y] >= 2 then room_two := true; endif;
  endfor;
  any_fit := room_count >= 1;
  ready_next := shorts_now = 0
              & free_misses_now > lookups_open + (probe_result_now ? 1 : 0)
              & (ready_was ? (room_count >= 2 | room_two) : any_fit);

  -- The look sizes the reservation only while the same request has waited since, and
  -- the size is held while ready rises. Ready that rose on it is not offered if the pin
  -- was let go in the meantime, since the request at the edge may then be another one.
  sized := !ready_was & next_reserve < MAXB;
  held := pin_now;
  if ready_was then
    next_reserve := MAXB;
  elsif !ready_next then
    if look3_now.valid & pin_now then
      next_reserve := look3_now.reserve;
    elsif !pin_now then
      next_reserve := MAXB;
    endif;
  endif;
  ready := ready_next;

  undefine pin;
  pin.valid := false;
  if present & !offer then
    pin.valid := true;
    pin.tag := t_in;
    pin.tile := n_in;
  endif;

  -- HIT TIMER

  for y: tag_t do
    if !isundefined(req[y].age) & !(present & offer & y = t_in) then
      if req[y].age < HIT_CYCLES then
        req[y].age := req[y].age + 1;
      endif;
      if !arready then
        req[y].excused := true;
      endif;
    endif;
  endfor;

  -- MEMORY, SLICES AND WRITE PATH

  switch env
  case E_FILL_SERVE:
    done := false;
    for i := 0 to MISSES-1 do
      if !done & i < mq_n & i = env_sel then
        if !misses[mq[i]].served then
          for o: offset_t do
            misses[mq[i]].snap[o] := mem_entry[misses[mq[i]].line * TILES_PER_LINE + o];
          endfor;
          misses[mq[i]].served := true;
        endif;
        done := true;
      endif;
    endfor;
  case E_FILL_OK, E_FILL_ERR:
    if mq_n > 0 then
      if misses[mq[0]].served then
        misses[mq[0]].returned := true;
        misses[mq[0]].err := env = E_FILL_ERR;
        pop_mq();
      endif;
    endif;
  case E_FREE:
    -- A longest tile (raw in the design) is freed in two steps, all but its last beat
    -- first, and the last beat with its descriptor slot.
    s := env_sel;
    if slices[s].desc_n > 0 then
      t := slices[s].desc[0].tag;
      if req[t].issued = req[t].beats & slices[s].desc[0].beats = MAXB & slices[s].desc[0].freed = 0 then
        for k := 0 to MAXB-2 do
          free_beat(s, (slices[s].desc[0].base + k) % (2 * RING), t);
        endfor;
        rebase(s);
        slices[s].avail := slices[s].avail + MAXB - 1;
        slices[s].desc[0].freed := MAXB - 1;
      elsif req[t].issued = req[t].beats then
        for k := 0 to MAXB-1 do
          if slices[s].desc[0].freed <= k & k < slices[s].desc[0].beats then
            free_beat(s, (slices[s].desc[0].base + k) % (2 * RING), t);
          endif;
        endfor;
        rebase(s);
        slices[s].avail := slices[s].avail + slices[s].desc[0].beats - slices[s].desc[0].freed;
        slices[s].descs := slices[s].descs + 1;
        for i := 0 to DESCS-2 do
          if i + 1 < slices[s].desc_n then slices[s].desc[i] := slices[s].desc[i+1]; endif;
        endfor;
        undefine slices[s].desc[DESCS-1];
        slices[s].desc_n := slices[s].desc_n - 1;
        if slices[s].desc_n = 0 then
          assert slices[s].freed = slices[s].wp "ring counts differ on an empty slice";
          slices[s].wp := 0;
          slices[s].freed := 0;
        endif;
        undefine req[t];
        req[t].phase := IDLE;
      endif;
    endif;
  case E_WRITE:
    switch wr[REWRITTEN]
    case W_IDLE:
      if (forall x: tag_t do req[x].phase = IDLE | req[x].tile != REWRITTEN endforall)
         & !(pin.valid & pin.tile = REWRITTEN) & !(present & n_in = REWRITTEN) then
        wr[REWRITTEN] := W_ENTRY;
      endif;
    case W_ENTRY:
      mem_entry[REWRITTEN] := 1;
      wr[REWRITTEN] := W_ENTRY_MEM;
    case W_ENTRY_MEM:
      -- entry write response drops the fills of the line
      for m: miss_t do
        if misses[m].valid & misses[m].line = line_of(REWRITTEN) & !misses[m].installed then
          misses[m].dropped := true;
        endif;
      endfor;
      iq[iq_n] := REWRITTEN;
      iq_n := iq_n + 1;
      wr[REWRITTEN] := W_INVAL;
    else
    endswitch;
  else
  endswitch;
end;
end;

-- DRAIN

-- Once the traffic stops every request must finish. A state in which no cycle
-- changes anything is reported as a deadlock, and only a fully drained front end
-- leaves the drain.
rule "drain"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining
  & (forall t: tag_t do req[t].phase = IDLE endforall)
  & (forall k: miss_t do !misses[k].valid endforall)
  & probe.stage = P_NONE
  & !pin.valid
  & (wr[REWRITTEN] = W_IDLE | wr[REWRITTEN] = W_DONE)
==>
begin
  draining := false;
end;

-- RESET

startstate "reset"
begin
  for t: tag_t do
    undefine req[t];
    req[t].phase := IDLE;
  endfor;
  rr := SLICES - 1;
  clear_stage(ir);
  clear_stage(cmp);
  clear_result(res);
  clear_result(first);
  undefine probe;
  probe.stage := P_NONE;
  undefine pin;
  pin.valid := false;
  ready := false;
  next_reserve := MAXB;
  sized := false;
  held := false;
  undefine look2;
  look2.valid := false;
  undefine look3;
  look3.valid := false;
  for s: slice_t do
    undefine sq[s];
    sq[s].n := 0;
  endfor;
  undefine ar;
  ar.kind := AR_NONE;
  undefine arpin;
  arpin.kind := AR_NONE;
  for w: way_t do
    valid[w] := false;
    undefine sram[w];
  endfor;
  for k: miss_t do
    clear_miss(k);
  endfor;
  undefine fq;
  fq_n := 0;
  undefine mq;
  mq_n := 0;
  undefine iq;
  iq_n := 0;
  for s: slice_t do
    undefine slices[s];
    slices[s].avail := RING;
    slices[s].descs := DESCS;
    slices[s].wp := 0;
    slices[s].freed := 0;
    slices[s].desc_n := 0;
    slices[s].pace := PACE-1;
  endfor;
  for n: tile_t do
    mem_entry[n] := 0;
    wr[n] := W_IDLE;
  endfor;
  draining := false;
end;

-- PROPERTIES

invariant "hit misses its AR cycle"
  forall t: tag_t do
    isundefined(req[t].age) | req[t].excused | req[t].age < HIT_CYCLES
  endforall;

invariant "line held in two ways"
  forall w: way_t do forall v: way_t do
    w = v | !(valid[w] & valid[v] & sram[w].line = sram[v].line)
  endforall endforall;

invariant "request lost or duplicated in the front end"
  forall t: tag_t do
    ((req[t].phase = FRONT | req[t].phase = MISS_WAIT) -> (front_places(t) = 1 & queue_places(t) = 0))
    & (req[t].phase = QUEUED -> (front_places(t) = 0 & queue_places(t) = 1))
    & ((req[t].phase = IDLE | req[t].phase = ISSUED) -> (front_places(t) = 0 & queue_places(t) = 0))
  endforall;

invariant "first read lost or duplicated"
  forall t: tag_t do
    (req[t].phase = ISSUED & req[t].beats > 0 & req[t].issued = 0) = (first_places(t) = 1)
    & first_places(t) <= 1
  endforall;

invariant "fill lost or duplicated on its way to memory"
  forall k: miss_t do
    fill_places(k) = (misses[k].valid & !misses[k].returned ? 1 : 0)
  endforall;

invariant "ring credit lost"
  forall s: slice_t do
    slices[s].avail + reserved(s) + allocated(s) = RING
  endforall;

invariant "descriptor credit lost"
  forall s: slice_t do
    slices[s].descs + waiting(s) + slices[s].desc_n = DESCS
  endforall;

invariant "accepted requests exceed the free miss table entries"
  free_misses() >= unresolved();

invariant "fill outstanding for a cached line"
  forall k: miss_t do
    !(misses[k].valid & !misses[k].installed & !misses[k].dropped
      & exists w: way_t do valid[w] & sram[w].line = misses[k].line endexists)
  endforall;

-- Under the requester's rules no tile has more beats than its request reserved, so
-- the short-tile path is never taken.
invariant "tile short of its reservation"
  shorts() = 0;

invariant "ring ownership differs from descriptors"
  forall s: slice_t do owned(s) = allocated(s) endforall;

invariant "ring counts differ from descriptors"
  forall s: slice_t do
    (slices[s].wp + 2 * RING - slices[s].freed) % (2 * RING) = allocated(s)
  endforall;

invariant "ring debt beyond a reservation less a beat"
  forall s: slice_t do slices[s].avail >= 1 - MAXB endforall;

invariant "ring overfull"
  forall s: slice_t do allocated(s) <= RING + MAXB - 1 endforall;

-- COVERAGE

-- Each of these must be reached, or the run fails.
cover "prefetch fill outstanding"
  exists k: miss_t do misses[k].valid & misses[k].prefetch & !misses[k].returned endexists;

cover "prefetch installed with no waiter"
  exists k: miss_t do misses[k].valid & misses[k].prefetch & misses[k].installed & waiters(k) = 0 endexists;

cover "prefetch dropped at the entry write's response"
  exists k: miss_t do misses[k].valid & misses[k].prefetch & misses[k].dropped endexists;

cover "miss joined a prefetch"
  exists k: miss_t do misses[k].valid & misses[k].prefetch & waiters(k) > 0 endexists;

cover "prefetch fill error"
  !FILL_ERRORS | exists k: miss_t do misses[k].valid & misses[k].prefetch & misses[k].err endexists;

cover "look sized a reservation below the longest tile"
  exists t: tag_t do req[t].phase = FRONT & req[t].reserve < MAXB endexists;

cover "request withdrawn as ready rose on a look"
  !WITHDRAW | (ready & sized & !pin.valid);

-- With two tags and two slices a request always finds an empty slice, so only the run
-- with one slice goes into debt.
cover "slice in debt"
  SLICES > 1 | exists s: slice_t do slices[s].avail < 0 endexists;

cover "read waits for its ring beat"
  SLICES > 1 | exists t: tag_t do
    req[t].phase = ISSUED & req[t].queued >= 1 & req[t].queued < req[t].beats
    & !beat_free(req[t].slice, number_of(t, req[t].queued))
  endexists;
