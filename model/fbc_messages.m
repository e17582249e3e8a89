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
  RETB: 2;              -- return beats per tile
  FIRST_ASKED: 1;       -- requests ask for tiles 1 and 2 only
  LAST_ASKED: 2;
  REWRITTEN: 2;         -- the tile that the encoder rewrites
  TRIGGER: 1;           -- offset in its line of a tile whose lookup probes the next line
  FILL_ERRORS: true;
  CFG_COPIES: true;

type
  slice_t: 0..SLICES-1;
  tag_t: scalarset(TAGS);
  tile_t: 0..TILES-1;
  asked_t: FIRST_ASKED..LAST_ASKED;
  line_t: 0..LINES-1;
  offset_t: 0..TILES_PER_LINE-1;
  way_t: 0..WAYS-1;
  ring_t: 0..RING-1;
  number_t: 0..2*RING-1;  -- allocation number, beats allocated modulo twice the ring
  credit_t: -MAXB..RING;
  miss_t: 0..MISSES-1;
  version_t: 0..1;
  beats_t: 0..MAXB;

  phase_t: enum {IDLE, LOOKUP, MISS_WAIT, READY, ISSUED};
  write_t: enum {W_IDLE, W_ENTRY, W_ENTRY_MEM, W_INVAL, W_DONE};

  request_t: record
    phase: phase_t;
    tile: tile_t;
    slice: slice_t;     -- chosen at acceptance
    reserve: beats_t;   -- ring beats reserved at acceptance
    newest: boolean;    -- rec_done of the tile came before the request
    entry: version_t;
    err: boolean;       -- error tile, no reads
    poisoned: boolean;  -- a fill error reached this request
    miss: miss_t;
    base: number_t;
    beats: beats_t;
    issued: beats_t;
    next_ret: 0..RETB;
  end;

  way_rec_t: record
    valid: boolean;
    line: line_t;
    entry: array [offset_t] of version_t;
    stale: boolean;     -- read before the last configuration copy
  end;

  fill_t: record
    valid: boolean;
    line: line_t;
    dropped: boolean;
    prefetch: boolean;  -- allocated by a probe, with no waiter
    stale: boolean;
    served: boolean;
    snap: array [offset_t] of version_t;
  end;

  probe_t: record
    pending: boolean;
    line: line_t;
    stale: boolean;     -- address formed before the last configuration copy
  end;

  read_t: record
    tag: tag_t;
    index: beats_t;
    addr: ring_t;
  end;

  desc_t: record
    tag: tag_t;
    base: number_t;
    beats: beats_t;
  end;

  beat_t: record
    present: boolean;
    version: version_t;
  end;

  slice_rec_t: record
    avail: credit_t;                 -- ring credit, below zero in debt
    descs: 0..DESCS;                 -- descriptor credit
    wp: number_t;                    -- beats allocated
    freed: number_t;                 -- beats freed
    owner: array [ring_t] of tag_t;  -- undefined when free
    successor: array [ring_t] of tag_t;  -- allocated while the owner still holds the beat
    desc: array [0..DESCS-1] of desc_t;
    desc_n: 0..DESCS;
    rdq: array [0..RING-1] of read_t;
    rdq_n: 0..RING;
    slot: array [ring_t] of beat_t;
    ret_busy: boolean;
    ret_tag: tag_t;
    ret_beat: 0..RETB-1;
    ret_err: boolean;
    tail: boolean;                   -- a returning longest tile still holds its last beat
    tail_addr: ring_t;
  end;

-- STATE

var
  req: array [tag_t] of request_t;
  lq: array [0..TAGS-1] of tag_t;
  lq_n: 0..TAGS;
  rr: slice_t;          -- slice chosen last
  cache: array [way_t] of way_rec_t;
  fills: array [miss_t] of fill_t;
  probe: probe_t;       -- next-line probe
  fq: array [0..MISSES-1] of miss_t;
  fq_n: 0..MISSES;
  slices: array [slice_t] of slice_rec_t;
  mem_entry: array [tile_t] of version_t;
  mem_data: array [tile_t] of version_t;
  wr: array [tile_t] of write_t;
  inval_pending: array [tile_t] of boolean;
  cfg_pending: boolean;
  draining: boolean;              -- no new requests, copies or rewrites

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

-- ring beats and descriptors held by requests taken and not yet given their beats
function reserved(s: slice_t): 0..TAGS*MAXB;
var sum: 0..TAGS*MAXB;
begin
  sum := 0;
  for t: tag_t do
    if (req[t].phase = LOOKUP | req[t].phase = MISS_WAIT | req[t].phase = READY) & req[t].slice = s then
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
    if (req[t].phase = LOOKUP | req[t].phase = MISS_WAIT | req[t].phase = READY) & req[t].slice = s then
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
  return req[t].phase = READY & beats_known(t) > req[t].reserve;
end;

function allocated(s: slice_t): 0..DESCS*MAXB;
var sum: 0..DESCS*MAXB;
begin
  sum := 0;
  for i := 0 to DESCS-1 do
    if i < slices[s].desc_n then
      sum := sum + slices[s].desc[i].beats;
    endif;
  endfor;
  if slices[s].tail then
    sum := sum + 1;
  endif;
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

function owns(s: slice_t; a: ring_t; t: tag_t): boolean;
begin
  if isundefined(slices[s].owner[a]) then
    return false;
  endif;
  return slices[s].owner[a] = t;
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

function free_fills(): 0..MISSES;
var count: 0..MISSES;
begin
  count := 0;
  for m: miss_t do
    if !fills[m].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function front_idle(): boolean;
begin
  return lq_n = 0
       & (forall t: tag_t do req[t].phase = IDLE | req[t].phase = ISSUED endforall)
       & (forall m: miss_t do !fills[m].valid endforall)
       & !probe.pending;
end;

procedure clear_request(t: tag_t);
begin
  undefine req[t];
  req[t].phase := IDLE;
end;

procedure clear_fill(m: miss_t);
begin
  undefine fills[m];
  fills[m].valid := false;
end;

procedure clear_way(w: way_t);
begin
  undefine cache[w];
  cache[w].valid := false;
end;

procedure free_beat(s: slice_t; a: ring_t; t: tag_t);
begin
  assert owns(s, a, t) "freed ring beat not owned by the tile";
  if isundefined(slices[s].successor[a]) then
    undefine slices[s].owner[a];
  else
    slices[s].owner[a] := slices[s].successor[a];
    undefine slices[s].successor[a];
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

procedure issue_read(t: tag_t);
var s: slice_t;
begin
  s := req[t].slice;
  assert slices[s].rdq_n < RING "read queue overflow";
  alias r: slices[s].rdq[slices[s].rdq_n] do
    r.tag := t;
    r.index := req[t].issued;
    r.addr := (req[t].base + req[t].issued) % RING;
  endalias;
  slices[s].rdq_n := slices[s].rdq_n + 1;
  req[t].issued := req[t].issued + 1;
end;

-- REQUEST ACCEPT

-- The request reserves the longest tile's beats, or the beats of the tile that a look
-- found in the cache while a request waited. That may be a request withdrawn before
-- this one, so the tile looked at is a parameter of its own. A slice can take it with a
-- credit of at least one beat and a descriptor, and is charged the whole reservation.
-- Slices whose credit holds the reservation go first, then the most free descriptors,
-- then the least credit among those that hold it or the most among those in debt, then
-- rotation after the slice chosen last. No request is taken while a short tile waits.
function look_reserve(looked: boolean; n: asked_t): beats_t;
var b: beats_t;
begin
  b := MAXB;
  if looked then
    for w: way_t do
      if cache[w].valid & cache[w].line = line_of(n) then
        b := beats_of(cache[w].entry[offset_of(n)]);
      endif;
    endfor;
  endif;
  return b;
end;

function has_credit(s: slice_t): boolean;
begin
  return slices[s].avail >= 1 & slices[s].descs >= 1;
end;

function better(x: slice_t; s: slice_t; b: beats_t): boolean;
begin
  if (slices[x].avail >= b) != (slices[s].avail >= b) then
    return slices[x].avail >= b;
  elsif slices[x].descs != slices[s].descs then
    return slices[x].descs > slices[s].descs;
  elsif slices[s].avail >= b then
    return slices[x].avail < slices[s].avail;
  else
    return slices[x].avail > slices[s].avail;
  endif;
end;

ruleset t: tag_t; n: asked_t; looked: boolean; seen: asked_t do
  rule "mc_req"
    req[t].phase = IDLE
    & (looked | seen = FIRST_ASKED)
    & !draining
    & !cfg_pending
    & (exists s: slice_t do has_credit(s) endexists)
    & (forall x: tag_t do !short(x) endforall)
    & free_fills() > lq_n
    & (wr[n] = W_IDLE | wr[n] = W_DONE)
  ==>
  var s: slice_t; r: beats_t; found: boolean; x: slice_t;
  begin
    r := look_reserve(looked, seen);
    found := false;
    for i := 1 to SLICES do
      x := (rr + i) % SLICES;
      if has_credit(x) then
        if !found then
          found := true;
          s := x;
        elsif better(x, s, r) then
          s := x;
        endif;
      endif;
    endfor;
    rr := s;
    slices[s].avail := slices[s].avail - r;
    slices[s].descs := slices[s].descs - 1;
    req[t].phase := LOOKUP;
    req[t].tile := n;
    req[t].slice := s;
    req[t].reserve := r;
    req[t].newest := wr[n] = W_DONE;
    req[t].err := false;
    req[t].poisoned := false;
    req[t].issued := 0;
    req[t].next_ret := 0;
    lq[lq_n] := t;
    lq_n := lq_n + 1;
  end;
end;

-- LOOKUP

rule "lookup"
  lq_n > 0
  & (exists w: way_t do cache[w].valid & cache[w].line = line_of(req[lq[0]].tile) endexists
     | exists m: miss_t do !fills[m].valid | (fills[m].line = line_of(req[lq[0]].tile) & !fills[m].dropped) endexists)
==>
var t: tag_t; l: line_t; hit: boolean; joined: boolean;
begin
  t := lq[0];
  l := line_of(req[t].tile);
  assert req[t].phase = LOOKUP "lookup of a request not in the front end";
  hit := false;
  for w: way_t do
    if !hit & cache[w].valid & cache[w].line = l then
      assert !cache[w].stale "hit on a line read before the configuration copy";
      hit := true;
      req[t].entry := cache[w].entry[offset_of(req[t].tile)];
      req[t].phase := READY;
    endif;
  endfor;

  if !hit then
    joined := false;
    for m: miss_t do
      if !joined & fills[m].valid & fills[m].line = l & !fills[m].dropped then
        joined := true;
        req[t].miss := m;
        req[t].phase := MISS_WAIT;
      endif;
    endfor;
    for m: miss_t do
      if !joined & !fills[m].valid then
        joined := true;
        fills[m].valid := true;
        fills[m].line := l;
        fills[m].dropped := false;
        fills[m].prefetch := false;
        fills[m].stale := false;
        fills[m].served := false;
        fq[fq_n] := m;
        fq_n := fq_n + 1;
        req[t].miss := m;
        req[t].phase := MISS_WAIT;
      endif;
    endfor;
    assert joined "lookup fired without progress";
  endif;

  -- A newer probe replaces one still waiting.
  if offset_of(req[t].tile) = TRIGGER & l < LINES-1 then
    probe.pending := true;
    probe.line := l + 1;
    probe.stale := false;
  endif;

  for i := 0 to TAGS-2 do
    if i + 1 < lq_n then lq[i] := lq[i+1]; endif;
  endfor;
  undefine lq[TAGS-1];
  lq_n := lq_n - 1;
end;

-- NEXT-LINE PROBE

-- A probe that misses takes an entry with no waiter when no entry holds its line and
-- every request not yet looked up still finds a free entry.
rule "probe"
  probe.pending
==>
var done: boolean;
begin
  if !(exists w: way_t do cache[w].valid & cache[w].line = probe.line endexists)
     & !(exists m: miss_t do fills[m].valid & fills[m].line = probe.line endexists)
     & free_fills() > lq_n then
    done := false;
    for m: miss_t do
      if !done & !fills[m].valid then
        done := true;
        fills[m].valid := true;
        fills[m].line := probe.line;
        fills[m].dropped := false;
        fills[m].prefetch := true;
        fills[m].stale := probe.stale;
        fills[m].served := false;
        fq[fq_n] := m;
        fq_n := fq_n + 1;
      endif;
    endfor;
  endif;
  undefine probe;
  probe.pending := false;
end;

-- LENGTH-TABLE FILL (ID 4)

ruleset m: miss_t do
  rule "fill_serve"
    fills[m].valid & !fills[m].served
  ==>
  begin
    for o: offset_t do
      fills[m].snap[o] := mem_entry[fills[m].line * TILES_PER_LINE + o];
    endfor;
    fills[m].served := true;
  end;
end;

ruleset bad: boolean do
  rule "fill_resp"
    fq_n > 0 & fills[fq[0]].served & (!bad | FILL_ERRORS)
  ==>
  var m: miss_t; victim: way_t; found: boolean;
  begin
    m := fq[0];
    assert fills[m].valid "fill response without a fill";

    if !bad & !fills[m].dropped then
      for w: way_t do
        assert !(cache[w].valid & cache[w].line = fills[m].line) "line installed twice";
      endfor;
      found := false;
      for w: way_t do
        if !found & !cache[w].valid then
          found := true;
          victim := w;
        endif;
      endfor;
      assert found "no free way for a line that is not cached";
      cache[victim].valid := true;
      cache[victim].line := fills[m].line;
      cache[victim].entry := fills[m].snap;
      cache[victim].stale := fills[m].stale;
    endif;

    -- waiters take the entry from the fill data, even when it was dropped
    for t: tag_t do
      if req[t].phase = MISS_WAIT & req[t].miss = m then
        if bad then
          req[t].err := true;
          req[t].poisoned := true;
        else
          req[t].entry := fills[m].snap[offset_of(req[t].tile)];
        endif;
        undefine req[t].miss;
        req[t].phase := READY;
      endif;
    endfor;

    clear_fill(m);
    for i := 0 to MISSES-2 do
      if i + 1 < fq_n then fq[i] := fq[i+1]; endif;
    endfor;
    undefine fq[MISSES-1];
    fq_n := fq_n - 1;
  end;
end;

-- ALLOCATION AND FIRST READ

ruleset t: tag_t do
  -- A tile within its reservation gives back what it does not use. A short tile waits
  -- until its slice has the beats it lacks. In debt a beat can still be held by an older
  -- tile of the slice, and the tile then queues behind it as the beat's successor.
  rule "alloc"
    req[t].phase = READY
    & (!short(t) | slices[req[t].slice].avail >= beats_known(t) - req[t].reserve)
  ==>
  var s: slice_t; b: beats_t; a: ring_t;
  begin
    s := req[t].slice;
    b := beats_known(t);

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
    slices[s].wp := (slices[s].wp + b) % (2 * RING);
    slices[s].avail := slices[s].avail + req[t].reserve - b;
    slices[s].desc[slices[s].desc_n].tag := t;
    slices[s].desc[slices[s].desc_n].base := req[t].base;
    slices[s].desc[slices[s].desc_n].beats := b;
    slices[s].desc_n := slices[s].desc_n + 1;
    req[t].phase := ISSUED;

    if b > 0 & beat_free(s, req[t].base) then
      issue_read(t);
    endif;
  end;

  -- CONTINUATION READS

  -- Every read waits until its beat has been freed, a first read too when its slice is
  -- in debt.
  rule "continue_read"
    req[t].phase = ISSUED & req[t].issued < req[t].beats
    & beat_free(req[t].slice, number_of(t, req[t].issued))
  ==>
  begin
    issue_read(t);
  end;
end;

-- TILE READS (ID = SLICE)

ruleset s: slice_t do
  rule "read_resp"
    slices[s].rdq_n > 0
  ==>
  var t: tag_t; a: ring_t;
  begin
    t := slices[s].rdq[0].tag;
    a := slices[s].rdq[0].addr;
    assert req[t].phase = ISSUED & req[t].slice = s "read beat for a tile the slice does not hold";
    assert owns(s, a, t) "beat written to ring space of another tile";
    assert a = (req[t].base + slices[s].rdq[0].index) % RING "beat at the wrong ring address";
    assert !slices[s].slot[a].present "beat overwrites a beat not yet decoded";

    slices[s].slot[a].present := true;
    slices[s].slot[a].version := mem_data[req[t].tile];

    for k := 0 to RING-2 do
      if k + 1 < slices[s].rdq_n then slices[s].rdq[k] := slices[s].rdq[k+1]; endif;
    endfor;
    undefine slices[s].rdq[RING-1];
    slices[s].rdq_n := slices[s].rdq_n - 1;
  end;
end;

-- SLICE DECODE AND FREE

ruleset s: slice_t do
  rule "decode"
    slices[s].desc_n > 0
    & !slices[s].ret_busy
    & forall k: beats_t do
        k >= slices[s].desc[0].beats
        | slices[s].slot[(slices[s].desc[0].base + k) % RING].present
      endforall
  ==>
  var t: tag_t; d: desc_t; bad: boolean; a: ring_t;
  begin
    d := slices[s].desc[0];
    t := d.tag;
    assert req[t].phase = ISSUED "decode of a tile without a request";
    bad := req[t].err;
    for k := 0 to MAXB-1 do
      if k < d.beats then
        a := (d.base + k) % RING;
        assert slices[s].slot[a].version = req[t].entry "tile mixes versions";
        undefine slices[s].slot[a];
        slices[s].slot[a].present := false;
      endif;
    endfor;
    if !bad & req[t].newest then
      assert req[t].entry = 1 "stale length entry after rec_done";
    endif;

    slices[s].ret_busy := true;
    slices[s].ret_tag := t;
    slices[s].ret_beat := 0;
    slices[s].ret_err := bad;

    -- free_valid after row 7 returns the ring beats and the descriptor slot. A longest
    -- tile (raw in the design) frees all but its last beat here, and the last beat with
    -- the descriptor slot after its last return beat.
    for k := 0 to MAXB-1 do
      if k < d.beats & !(d.beats = MAXB & k = MAXB-1) then
        free_beat(s, (d.base + k) % RING, t);
      endif;
    endfor;
    rebase(s);
    if d.beats = MAXB then
      slices[s].tail := true;
      slices[s].tail_addr := (d.base + MAXB - 1) % RING;
      slices[s].avail := slices[s].avail + MAXB - 1;
    else
      slices[s].avail := slices[s].avail + d.beats;
      slices[s].descs := slices[s].descs + 1;
    endif;
    for i := 0 to DESCS-2 do
      if i + 1 < slices[s].desc_n then slices[s].desc[i] := slices[s].desc[i+1]; endif;
    endfor;
    undefine slices[s].desc[DESCS-1];
    slices[s].desc_n := slices[s].desc_n - 1;

    -- An empty ring is the same from any start, so the model restarts it at beat 0.
    if slices[s].desc_n = 0 & !slices[s].tail then
      assert slices[s].freed = slices[s].wp "ring counts differ on an empty slice";
      slices[s].wp := 0;
      slices[s].freed := 0;
    endif;
  end;

  -- RETURN BEATS

  rule "ret_beat"
    slices[s].ret_busy
  ==>
  var t: tag_t;
  begin
    t := slices[s].ret_tag;
    assert req[t].phase = ISSUED "return beat for an idle tag";
    assert slices[s].ret_beat = req[t].next_ret "return beats out of order";
    assert slices[s].ret_err = req[t].poisoned "error flag differs from the responses";
    if req[t].next_ret = RETB-1 then
      if slices[s].tail then
        free_beat(s, slices[s].tail_addr, t);
        rebase(s);
        slices[s].tail := false;
        undefine slices[s].tail_addr;
        slices[s].avail := slices[s].avail + 1;
        slices[s].descs := slices[s].descs + 1;
        if slices[s].desc_n = 0 then
          assert slices[s].freed = slices[s].wp "ring counts differ on an empty slice";
          slices[s].wp := 0;
          slices[s].freed := 0;
        endif;
      endif;
      clear_request(t);
      slices[s].ret_busy := false;
      undefine slices[s].ret_tag;
      undefine slices[s].ret_beat;
      undefine slices[s].ret_err;
    else
      req[t].next_ret := req[t].next_ret + 1;
      slices[s].ret_beat := slices[s].ret_beat + 1;
    endif;
  end;
end;

-- ENCODER WRITES, INVALIDATION, REC_DONE

ruleset n: tile_t do
  -- A tile is rewritten only after the last return beat of every request for it.
  rule "rec_start"
    wr[n] = W_IDLE & n = REWRITTEN & !draining
    & forall t: tag_t do req[t].phase = IDLE | req[t].tile != n endforall
  ==>
  begin
    mem_data[n] := 1;
    wr[n] := W_ENTRY;
  end;

  rule "entry_mem"
    wr[n] = W_ENTRY
  ==>
  begin
    mem_entry[n] := 1;
    wr[n] := W_ENTRY_MEM;
  end;

  rule "entry_resp"
    wr[n] = W_ENTRY_MEM
  ==>
  begin
    inval_pending[n] := true;
    wr[n] := W_INVAL;
  end;

  rule "invalidate"
    inval_pending[n]
  ==>
  begin
    for w: way_t do
      if cache[w].valid & cache[w].line = line_of(n) then
        clear_way(w);
      endif;
    endfor;
    for m: miss_t do
      if fills[m].valid & fills[m].line = line_of(n) then
        fills[m].dropped := true;
      endif;
    endfor;
    inval_pending[n] := false;
    wr[n] := W_DONE;
  end;
end;

-- CONFIGURATION COPY

rule "cfg_write"
  CFG_COPIES & !cfg_pending & !draining
==>
begin
  cfg_pending := true;
end;

rule "cfg_apply"
  cfg_pending & front_idle()
==>
begin
  for w: way_t do
    cache[w].stale := true;
  endfor;
  for m: miss_t do
    fills[m].stale := true;
  endfor;
  probe.stale := true;

  for w: way_t do
    clear_way(w);
  endfor;
  cfg_pending := false;
end;

-- DRAIN

-- Once the traffic stops every request must finish. The model runs with deadlock
-- detection on stuck states, and only a fully drained state has this rule enabled.
rule "drain"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining
  & (forall t: tag_t do req[t].phase = IDLE endforall)
  & (forall n: tile_t do wr[n] = W_IDLE | wr[n] = W_DONE endforall)
  & !cfg_pending
==>
begin
end;

-- RESET

startstate "reset"
begin
  for t: tag_t do
    clear_request(t);
  endfor;
  undefine lq;
  lq_n := 0;
  rr := SLICES - 1;
  for w: way_t do
    clear_way(w);
  endfor;
  for m: miss_t do
    clear_fill(m);
  endfor;
  undefine probe;
  probe.pending := false;
  undefine fq;
  fq_n := 0;
  for s: slice_t do
    undefine slices[s];
    slices[s].avail := RING;
    slices[s].descs := DESCS;
    slices[s].wp := 0;
    slices[s].freed := 0;
    slices[s].desc_n := 0;
    slices[s].rdq_n := 0;
    for a: ring_t do
      slices[s].slot[a].present := false;
    endfor;
    slices[s].ret_busy := false;
    slices[s].tail := false;
  endfor;
  for n: tile_t do
    mem_entry[n] := 0;
    mem_data[n] := 0;
    wr[n] := W_IDLE;
    inval_pending[n] := false;
  endfor;
  cfg_pending := false;
  draining := false;
end;

-- PROPERTIES

invariant "line held in two ways"
  forall w: way_t do forall v: way_t do
    w = v | !(cache[w].valid & cache[v].valid & cache[w].line = cache[v].line)
  endforall endforall;

invariant "ring credit lost"
  forall s: slice_t do
    slices[s].avail + reserved(s) + allocated(s) = RING
  endforall;

invariant "descriptor credit lost"
  forall s: slice_t do
    slices[s].descs + waiting(s) + slices[s].desc_n + (slices[s].tail ? 1 : 0) = DESCS
  endforall;

-- COVERAGE

-- Each of these must be reached, or the run fails.
cover "prefetch fill outstanding"
  exists m: miss_t do fills[m].valid & fills[m].prefetch endexists;

cover "prefetch dropped at the invalidation"
  exists m: miss_t do fills[m].valid & fills[m].prefetch & fills[m].dropped endexists;

cover "miss joined a prefetch"
  exists t: tag_t do req[t].phase = MISS_WAIT & fills[req[t].miss].prefetch endexists;

cover "look sized a reservation below the longest tile"
  exists t: tag_t do req[t].phase = LOOKUP & req[t].reserve < MAXB endexists;

cover "short tile waiting"
  exists t: tag_t do short(t) endexists;

-- With two tags and two slices a request always finds an empty slice, so only the run
-- with one slice goes into debt.
cover "slice in debt"
  SLICES > 1 | exists s: slice_t do slices[s].avail < 0 endexists;

cover "read waits for its ring beat"
  SLICES > 1 | exists t: tag_t do
    req[t].phase = ISSUED & req[t].issued < req[t].beats
    & !beat_free(req[t].slice, number_of(t, req[t].issued))
  endexists;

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

