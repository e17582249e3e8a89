-- SIZES

const
  SLICES: 2;
  TAGS: 2;
  TILES: 2;
  TILES_PER_LINE: 2;
  LINES: 1;
  WAYS: 2;
  RING: 3;              -- ring beats per slice
  DESCS: 2;             -- descriptor slots per slice
  MAXB: 2;              -- beats of the longest tile
  MISSES: 2;            -- miss table entries
  PACE: 4;              -- cycles between two reads of one slice
  HIT_CYCLES: 6;        -- request to AR handshake on a hit
  REWRITTEN: 0;         -- the tile that the encoder rewrites

type
  slice_t: 0..SLICES-1;
  tag_t: 0..TAGS-1;
  tile_t: 0..TILES-1;
  line_t: 0..LINES-1;
  offset_t: 0..TILES_PER_LINE-1;
  way_t: 0..WAYS-1;
  ring_t: 0..RING-1;
  miss_t: 0..MISSES-1;
  version_t: 0..1;
  beats_t: 0..MAXB;

  phase_t: enum {IDLE, FRONT, MISS_WAIT, ISSUED};
  op_t: enum {OP_NONE, OP_LOOKUP, OP_INVAL};
  ar_t: enum {AR_NONE, AR_FIRST, AR_NEXT, AR_FILL};
  write_t: enum {W_IDLE, W_ENTRY, W_ENTRY_MEM, W_INVAL, W_DONE};
  env_t: enum {E_NONE, E_FILL_SERVE, E_FILL_OK, E_FILL_ERR, E_FREE, E_WRITE};

  request_t: record
    phase: phase_t;
    tile: tile_t;
    slice: slice_t;
    newest: boolean;        -- rec_done of the tile came before the request
    entry: version_t;
    err: boolean;
    miss: miss_t;
    base: ring_t;
    beats: beats_t;
    issued: beats_t;        -- reads through the AR handshake
    queued: beats_t;        -- reads loaded into the AR register
    age: 0..HIT_CYCLES;     -- cycles since accept, hits only, until the first AR handshake
    excused: boolean;       -- arready was low while waiting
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
    sent: boolean;          -- AR handshake done
    served: boolean;
    returned: boolean;
    err: boolean;
    installed: boolean;
    settle: 0..1;           -- cycle kept after the install
    snap: array [offset_t] of version_t;
  end;

  ar_rec_t: record
    kind: ar_t;
    tag: tag_t;
    miss: miss_t;
  end;

  desc_t: record
    tag: tag_t;
    base: ring_t;
    beats: beats_t;
    freed: beats_t;         -- leading beats already returned
  end;

  slice_rec_t: record
    avail: 0..RING;
    descs: 0..DESCS;
    wp: ring_t;
    owner: array [ring_t] of tag_t;
    desc: array [0..DESCS-1] of desc_t;
    desc_n: 0..DESCS;
    pace: 0..PACE-1;        -- cycles since the slice's last read, saturating
  end;

-- STATE

var
  req: array [tag_t] of request_t;
  rr: slice_t;                          -- slice chosen last
  ir: stage_t;                          -- input register, SRAM address cycle
  cmp: stage_t;                         -- SRAM data and compare
  res: result_t;                        -- lookup result, allocation cycle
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

function reserved(s: slice_t): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if (req[t].phase = FRONT | req[t].phase = MISS_WAIT)
       & req[t].slice = s then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function allocated(s: slice_t): 0..RING;
var sum: 0..RING;
begin
  sum := 0;
  for i := 0 to DESCS-1 do
    if i < slices[s].desc_n then
      sum := sum + slices[s].desc[i].beats - slices[s].desc[i].freed;
    endif;
  endfor;
  return sum;
end;

function owned(s: slice_t): 0..RING;
var count: 0..RING;
begin
  count := 0;
  for a: ring_t do
    if !isundefined(slices[s].owner[a]) then
      count := count + 1;
    endif;
  endfor;
  return count;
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

procedure pop_fq();
begin
  for i := 0 to MISSES-2 do
    if i + 1 < fq_n then fq[i] := fq[i+1]; endif;
  endfor;
  undefine fq[MISSES-1];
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

-- ring space, descriptor and first read of one tile
procedure allocate(t: tag_t);
var s: slice_t; b: beats_t;
begin
  s := req[t].slice;
  if req[t].err then
    b := 0;
  else
    b := beats_of(req[t].entry);
    if req[t].newest then
      assert req[t].entry = 1 "stale length entry after rec_done";
    endif;
  endif;

  for i := 0 to MAXB-1 do
    if i < b then
      assert isundefined(slices[s].owner[(slices[s].wp + i) % RING]) "ring beat allocated twice";
      slices[s].owner[(slices[s].wp + i) % RING] := t;
    endif;
  endfor;
  assert slices[s].desc_n < DESCS "descriptor slot allocated twice";

  req[t].base := slices[s].wp;
  req[t].beats := b;
  req[t].issued := 0;
  req[t].queued := 0;
  slices[s].wp := (slices[s].wp + b) % RING;
  slices[s].avail := slices[s].avail + MAXB - b;
  slices[s].desc[slices[s].desc_n].tag := t;
  slices[s].desc[slices[s].desc_n].base := req[t].base;
  slices[s].desc[slices[s].desc_n].beats := b;
  slices[s].desc[slices[s].desc_n].freed := 0;
  slices[s].desc_n := slices[s].desc_n + 1;
  req[t].phase := ISSUED;
end;

-- CLOCK CYCLE

ruleset take: boolean; t_in: tag_t; n_in: tile_t; arready: boolean; env: env_t; env_sel: 0..MISSES-1 do
rule "cycle"
  (!take | (req[t_in].phase = IDLE & !draining & (wr[n_in] = W_IDLE | wr[n_in] = W_DONE)))
  & (take | (t_in = 0 & n_in = 0))
  & (env = E_FILL_SERVE | env = E_FREE | env_sel = 0)
  & (env != E_FREE | env_sel < SLICES)
  & (!draining | env != E_WRITE | wr[REWRITTEN] != W_IDLE)
==>
var
  valid_now: array [way_t] of boolean;
  dropped_now: array [miss_t] of boolean;
  done: boolean;
  found: boolean;
  victim: way_t;
  t: tag_t;
  s: slice_t;
  ar_loaded: slice_t;
  ar_load: boolean;
  ready: boolean;
  chosen: slice_t;
begin
  valid_now := valid;
  for k: miss_t do
    dropped_now[k] := misses[k].valid & misses[k].dropped;
  endfor;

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
      assert slices[s].owner[(req[t].base + req[t].issued) % RING] = t "read into ring space of another tile";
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
      ar.miss := fq[0];
      pop_fq();
    else
      for x: slice_t do
        if !ar_load & slices[x].pace = PACE-1 then
          for i := 0 to DESCS-1 do
            if !ar_load & i < slices[x].desc_n then
              t := slices[x].desc[i].tag;
              if req[t].phase = ISSUED & req[t].queued >= 1 & req[t].queued < req[t].beats then
                ar.kind := AR_NEXT;
                ar.tag := t;
                req[t].queued := req[t].queued + 1;
                ar_load := true;
                ar_loaded := x;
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

  -- a result that cannot move stays, which holds the compare stage and the input register
  if res.valid then
    t := res.tag;
    if res.hit then
      if !first.valid then
        req[t].entry := res.entry;
        allocate(t);
        first.valid := true;
        first.tag := t;
        clear_result(res);
      endif;
    else
      done := false;
      for k: miss_t do
        if !done & misses[k].valid & misses[k].line = line_of(req[t].tile) & !misses[k].dropped then
          done := true;
          req[t].miss := k;
        endif;
      endfor;
      for k: miss_t do
        if !done & !misses[k].valid then
          done := true;
          misses[k].valid := true;
          misses[k].line := line_of(req[t].tile);
          misses[k].dropped := false;
          misses[k].sent := false;
          misses[k].served := false;
          misses[k].returned := false;
          misses[k].err := false;
          misses[k].installed := false;
          fq[fq_n] := k;
          fq_n := fq_n + 1;
          req[t].miss := k;
        endif;
      endfor;
      if done then
        req[t].phase := MISS_WAIT;
        clear_result(res);
      endif;
    endif;
  elsif !first.valid then
    -- fill waiters use the allocation cycle when no lookup result holds it
    done := false;
    for k: miss_t do
      for w: tag_t do
        if !done & misses[k].valid & misses[k].returned
           & req[w].phase = MISS_WAIT & req[w].miss = k then
          done := true;
          if misses[k].err then
            req[w].err := true;
          else
            req[w].entry := misses[k].snap[offset_of(req[w].tile)];
          endif;
          undefine req[w].miss;
          allocate(w);
          if !req[w].err then
            first.valid := true;
            first.tag := w;
          endif;
        endif;
      endfor;
    endfor;
  endif;

  -- COMPARE CYCLE

  if cmp.op = OP_LOOKUP & !res.valid then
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

  -- SRAM CYCLE

  if ir.op = OP_LOOKUP then
    if cmp.op = OP_NONE then
      cmp.op := OP_LOOKUP;
      cmp.tag := ir.tag;
      cmp.word := sram;
      clear_stage(ir);
    endif;
  elsif iq_n > 0 & cmp.op = OP_NONE then
    cmp.op := OP_INVAL;
    cmp.line := line_of(iq[0]);
    cmp.word := sram;
    for i := 0 to TILES-2 do
      if i + 1 < iq_n then iq[i] := iq[i+1]; endif;
    endfor;
    undefine iq[TILES-1];
    iq_n := iq_n - 1;
  else
    done := false;
    for k: miss_t do
      if !done & misses[k].valid & misses[k].returned & !misses[k].err
         & !misses[k].installed & !dropped_now[k] then
        done := true;
        found := false;
        for w: way_t do
          if !found & !valid_now[w] then
            found := true;
            victim := w;
          endif;
        endfor;
        assert found "no free way for a line that is not cached";
        sram[victim].line := misses[k].line;
        sram[victim].entry := misses[k].snap;
        valid[victim] := true;
        misses[k].installed := true;
        misses[k].settle := 1;
      endif;
    endfor;
  endif;

  -- MISS TABLE RETIRE

  -- An installed entry stays one more cycle, so a lookup that read the SRAM just
  -- before the install joins it instead of fetching the line again.
  for k: miss_t do
    if misses[k].valid & misses[k].installed & misses[k].settle > 0 then
      misses[k].settle := misses[k].settle - 1;
    elsif misses[k].valid & misses[k].returned & waiters(k) = 0
       & (misses[k].installed | misses[k].dropped | misses[k].err) then
      clear_miss(k);
    endif;
  endfor;

  -- REQUEST ACCEPT

  -- The request goes to the first slice with room after the one chosen last, and
  -- every request not yet past the miss table must find a free entry there.
  found := false;
  for i := 1 to SLICES do
    s := (rr + i) % SLICES;
    if !found & slices[s].avail >= MAXB & slices[s].descs >= 1 then
      found := true;
      chosen := s;
    endif;
  endfor;
  ready := ir.op = OP_NONE & found & free_misses() > unresolved();
  if take & ready then
    req[t_in].phase := FRONT;
    req[t_in].tile := n_in;
    req[t_in].slice := chosen;
    req[t_in].newest := wr[n_in] = W_DONE;
    req[t_in].err := false;
    req[t_in].age := 0;
    req[t_in].excused := false;
    slices[chosen].avail := slices[chosen].avail - MAXB;
    slices[chosen].descs := slices[chosen].descs - 1;
    rr := chosen;
    ir.op := OP_LOOKUP;
    ir.tag := t_in;
  endif;

  -- HIT TIMER

  for x: tag_t do
    if !isundefined(req[x].age) & !(take & ready & x = t_in) then
      if req[x].age < HIT_CYCLES then
        req[x].age := req[x].age + 1;
      endif;
      if !arready then
        req[x].excused := true;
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
          assert slices[s].owner[(slices[s].desc[0].base + k) % RING] = t "freed ring beat not owned by the tile";
          undefine slices[s].owner[(slices[s].desc[0].base + k) % RING];
        endfor;
        slices[s].avail := slices[s].avail + MAXB - 1;
        slices[s].desc[0].freed := MAXB - 1;
      elsif req[t].issued = req[t].beats then
        for k := 0 to MAXB-1 do
          if slices[s].desc[0].freed <= k & k < slices[s].desc[0].beats then
            assert slices[s].owner[(slices[s].desc[0].base + k) % RING] = t "freed ring beat not owned by the tile";
            undefine slices[s].owner[(slices[s].desc[0].base + k) % RING];
          endif;
        endfor;
        slices[s].avail := slices[s].avail + slices[s].desc[0].beats - slices[s].desc[0].freed;
        slices[s].descs := slices[s].descs + 1;
        for i := 0 to DESCS-2 do
          if i + 1 < slices[s].desc_n then slices[s].desc[i] := slices[s].desc[i+1]; endif;
        endfor;
        undefine slices[s].desc[DESCS-1];
        slices[s].desc_n := slices[s].desc_n - 1;
        if slices[s].desc_n = 0 then
          slices[s].wp := 0;
        endif;
        undefine req[t];
        req[t].phase := IDLE;
      endif;
    endif;
  case E_WRITE:
    switch wr[REWRITTEN]
    case W_IDLE:
      if forall x: tag_t do req[x].phase = IDLE | req[x].tile != REWRITTEN endforall then
        wr[REWRITTEN] := W_ENTRY;
      endif;
    case W_ENTRY:
      mem_entry[REWRITTEN] := 1;
      wr[REWRITTEN] := W_ENTRY_MEM;
    case W_ENTRY_MEM:
      -- entry write response drops the fills of the line
      for k: miss_t do
        if misses[k].valid & misses[k].line = line_of(REWRITTEN) & !misses[k].installed then
          misses[k].dropped := true;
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
    ((req[t].phase = FRONT | req[t].phase = MISS_WAIT) -> front_places(t) = 1)
    & ((req[t].phase = IDLE | req[t].phase = ISSUED) -> front_places(t) = 0)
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
    slices[s].avail + MAXB * reserved(s) + allocated(s) = RING
  endforall;

invariant "descriptor credit lost"
  forall s: slice_t do
    slices[s].descs + reserved(s) + slices[s].desc_n = DESCS
  endforall;

invariant "ring ownership differs from descriptors"
  forall s: slice_t do owned(s) = allocated(s) endforall;
