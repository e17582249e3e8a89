Request-path models
===================

The request path of the top is checked with two small Murphi models before
its RTL is written. The first model treats the path as messages between the
front end, the length-table cache, the AXI master, the memory, the slices, the
encoder's write path and the configuration copy. The second runs the front end
cycle by cycle, from the input register to the AR pin register. Both are checked
with Rumur (Debian package ``rumur``), whose generated C is compiled with
``cc -O2 -mcx16 -pthread`` and run on 4 threads.

``make model`` builds and runs every model in ``build/model/``. It fails when a
run reports an error or a deadlock, when a run takes more than 300 s, and when
the log lacks the checker's ``No error found``. The target was seen to fail on
a pipeline model with a seeded error and on a run cut to a 2 s time-out. It
runs outside CI.

Size
----

Each model runs at the smallest size at which requests collide. The two tiles
share one cache line, so a rewrite of one tile invalidates the line that a
request for the other tile is filling.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Message model
     - Pipeline model
     - Design
   * - Slices
     - 2
     - 2
     - 4
   * - Request tags
     - 2
     - 2
     - 64
   * - Picture slots, tiles
     - 1, 2
     - 1, 2
     - 16, 131,072
   * - Tiles per cache line
     - 2
     - 2
     - 32
   * - Cache
     - 1 set x 2 ways
     - 1 set x 2 ways
     - 256 sets x 2 ways
   * - Ring beats per slice
     - 3
     - 3
     - 32
   * - Descriptor slots per slice
     - 2
     - 2
     - 8
   * - Longest tile
     - 2 beats
     - 2 beats
     - 10 beats
   * - Miss table
     - 2 entries
     - 2 entries
     - 4 entries
   * - Return beats per tile
     - 2
     - not modelled
     - 16
   * - Read pacing per slice
     - not modelled
     - 1 in 4 cycles
     - 1 in 4 cycles

Tile 0 is rewritten once by the encoder, so it has two versions in memory.
The old entry gives 1 beat and the new entry 2 beats, so a stale entry also
allocates the wrong amount of ring space. Tile 1 keeps its one version, since
a rewrite of tile 1 would be the mirror case. Both models restart a slice's
ring at beat 0 whenever it is empty. An empty ring behaves the same from any
start, and this keeps the write pointer from multiplying the states.

Message model
-------------

``model/fbc_messages.m`` has one rule per message. The rules are:

- ``mc_req``: accept to the first slice with room after the one chosen last,
  with the credit check.
- ``lookup``: hit, join of an outstanding fill of the line, or a new fill (AXI
  ID 4).
- ``fill_serve`` and ``fill_resp``: the memory reads the line at any time
  between the AR and the response, and answers OKAY or SLVERR in ID order.
- ``alloc``: ring space, descriptor and the tile's first read.
- ``continue_read``: the next read of a tile, at any later time.
- ``read_resp``: the memory answers tile reads in order per slice ID, and the
  beat is written at the ring address that the top's read FIFO gives.
- ``decode``: the slice starts the oldest tile once its beats are in, checks
  the versions, and frees the ring space and descriptor (``free_valid``). A
  tile of the longest size stands for a raw tile and frees all but its last
  beat here.
- ``ret_beat``: return beats in order to the motion compensation. The last
  return beat of a longest tile frees its last beat and its descriptor slot.
- ``rec_start``, ``entry_mem``, ``entry_resp``, ``invalidate``: tile write,
  entry write landing in memory, entry write response, cache invalidation and
  ``rec_done``.
- ``cfg_write`` and ``cfg_apply``: a configuration copy becomes pending and is
  applied when the front end is idle, which clears the cache.

A message that its receiver does not expect stops the run with an assertion,
for example a read beat for a tile that the slice does not hold, a beat that
lands on a beat not yet decoded, or a return beat for an idle tag.

The interface rule forbids a request for a tile between its first ``rec`` beat
and its ``rec_done``, so tile reads never meet the tile write and the model
takes the tile data when the read is answered. Fill reads do meet entry writes,
so a fill takes its snapshot in a step of its own.

The model runs twice, once with fill errors and once with configuration
copies. An earlier form with both had not finished after 280 s.

Pipeline model
--------------

``model/fbc_front_pipe.m`` has one rule, a clock cycle, with the inputs of the
cycle as rule parameters: a request (tag and tile), ``axi_arready``, and one
event of the memory, the slices or the write path. Within the rule the stages
are updated from the AR pin register back to the input register, so a stage
can move into a register that empties in the same cycle. The valid bits and
the miss table's drop flags are read as they were at the start of the cycle,
and the memory, slice and write-path events take effect at the end of it.

.. list-table::
   :header-rows: 1

   * - Edge after accept
     - Register
     - Work in the cycle before the edge
   * - 0
     - input register
     - ``mc_req`` accepted, first slice with room chosen, credits taken
   * - 1
     - SRAM address
     - SRAM port given to the lookup (then invalidations, then fill installs)
   * - 2
     - lookup result
     - SRAM access, tag compare against the valid bits, entry extracted
   * - 3
     - first-read register
     - ring space, descriptor and address for a hit, miss table join or
       allocation for a miss
   * - 4
     - arbitration result
     - arbiter: first read, then fill, then paced continuation reads
   * - 5
     - AR pin register
     - wire to the south edge
   * - 6
     - AR handshake
     - ``axi_arvalid`` with ``axi_arready`` high

A hit therefore reaches its AR handshake 6 edges after the request is taken,
which is the requirement with no cycle to spare, as in the plan's hit path.
The plan places the read-data register and the allocation differently, but the
count of edges and the conflicts at the SRAM port, the allocation stage and the
arbiter are the same. The model holds the valid bits, the SRAM words of
both ways, the miss table with its fill state, the fill queue toward the
arbiter, the memory's fill FIFO, the invalidation queue, and per slice the ring
credit, descriptor credit, write pointer, ownership of each ring beat,
descriptor FIFO and pacing counter. It stops at the AR handshake of each tile
read, and a slice frees its oldest tile at any time after all of its reads have
been issued. A tile of the longest size is freed in two such steps, all but its
last beat first and then the last beat with its descriptor slot, as the slice
frees a raw tile.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
     - Model
   * - Ring beat and descriptor slot never given twice
     - assertion at allocation
     - both
   * - Ring space and descriptors always returned
     - credit plus reservations plus allocated equals the pool, and owned
       beats equal allocated beats
     - both
   * - No stale entry after ``rec_done``
     - a request accepted after ``rec_done`` of tile 0 uses the new entry
     - both
   * - No tile mixes versions
     - every beat of a decoded tile has the version of the entry used
     - message
   * - No hit on a line read before a configuration copy
     - assertion at lookup
     - message
   * - Beats land at the right ring address
     - address equals base plus beat index, beat owned by the tile
     - message (read response), pipeline (AR handshake)
   * - Return beats in order
     - beat index equals the next expected index of the tag
     - message
   * - A line in one way only
     - invariant
     - both
   * - No request or fill lost in the front end
     - every request in exactly one place, every fill in exactly one queue
     - pipeline
   * - A hit reaches its AR handshake within 6 cycles
     - invariant on a per-request cycle counter, waived when ``axi_arready``
       was low during the wait
     - pipeline
   * - No deadlock
     - a ``drain`` rule stops new requests, rewrites and copies, and a state from
       which nothing moves is reported unless every request is done
     - both

Rumur's own liveness check (every request can still finish from every state)
passed on an earlier form of the message model with fill errors in 140 s,
but had not finished its proof with configuration copies after 290 s. Both runs
therefore use the drain check, which needs no proof step.

Results
-------

From the ``make model`` run of the files as committed, on 4 threads, with
other work on the machine:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
   * - ``fbc_messages_errors``
     - 11,856,324
     - 30,022,658
     - 75 s
   * - ``fbc_messages_copy``
     - 23,976,532
     - 66,497,713
     - 157 s
   * - ``fbc_front_pipe``
     - 530,158
     - 9,931,843
     - 37 s

No run reported an error or a deadlock. The copy run uses about half of the
5-minute limit, and more on a loaded machine, so a larger size for it needs a
cut elsewhere. The message
model has as many states as before the raw tile's split release: at its size
the last beat that a returning tile still holds never keeps a request out, so
the split changes no transition, and its ownership checks still apply.

Counterexamples
---------------

Every counterexample met while writing the models is listed here and in
``tests/cases/model_counterexamples.txt``, under the name given below.

``model_rewrite_during_read`` (message model, "tile mixes versions"). A request
for tile 0 missed, its fill returned the old entry (1 beat) and its read was
issued. The encoder then rewrote tile 0 and the read was answered after the
write, so the tile was decoded with the old entry and new data. The top cannot
order a read behind a write to the same tile without comparing every read
address, so we made it an interface rule: the first ``rec`` beat of a tile
must come after the last ``mc_ret`` beat of every earlier request for it.

``model_rec_done_before_invalidate`` (message model, "tile mixes versions").
As first written, ``rec_done`` was raised at the entry write's response and the
invalidation waited for a free SRAM cycle. A request for tile 0 made right
after ``rec_done`` hit the old line, took the 1-beat entry and read the new
2-beat data. ``rec_done`` is now raised only after the invalidation has been
done in the SRAM.

``model_fill_retire_race`` (pipeline model, "line held in two ways"). A lookup
read the set one cycle before the fill of its line was installed. The fill had
no waiters left, so its miss table entry retired at the install edge, and the
lookup's miss found no entry one cycle later. It fetched the line again, and
the second fill installed it in the other way. A miss table entry now stays
one cycle after its install, and a miss that matches it joins it and takes the
entry from the fill data.

``model_invalidate_install_race`` (pipeline model, "stale length entry after
rec_done"). In this run the fills of the line were marked dropped by the
invalidation in its compare cycle instead of at the entry write's response. A fill of the line for tile 1 read
the old entries before the entry write landed and returned after its response.
The invalidation read the set while the line was not yet installed, and in the
next cycle the fill was installed from the miss table flags of the cycle's
start, which did not yet show the drop. The invalidation found nothing to
clear, ``rec_done`` was raised, and a request for tile 0 hit the old entry.
The drop is therefore marked at the entry write's response, for every entry of
the line that has not been installed, including fills whose data has returned
and waits for the SRAM.

``model_install_deferred`` (pipeline model). The first form of the invariant
on lost fills required a returned fill without waiters to be installed at
once. A lookup held the SRAM in that cycle, so the install was correctly
deferred and the invariant was wrong. It was replaced by the check that every
fill not yet returned sits in exactly one queue. The trace is kept as a test,
because it covers an install delayed by lookups after a ``rec_done``.

``model_fill_error_two_slices`` (pipeline model, deadlock). The model's
environment could free tiles only on slice 0, so an error tile on slice 1 never
left after a fill error. The environment was fixed. The trace is kept as a
test of a fill error with waiters on two slices.

The checks were also seen to fail on deliberately broken copies of the
models, which are not kept in the repository:

- no drop of an outstanding fill at the entry write's response gives "stale
  length entry after rec_done" (``model_fill_dropped_at_entry_response``)
- waiters of a dropped fill left waiting gives a deadlock in the message model
  (``model_dropped_fill_waiters``)
- a miss entry retired while it has waiters gives a deadlock in the pipeline
- a miss entry retired at its install gives "line held in two ways"
- a write pointer that does not advance gives "ring beat allocated twice"
- a longest tile that frees its last beat first instead of its leading ones
  gives "ring beat allocated twice" in the pipeline model
- a hit limit of 5 cycles gives "hit misses its AR cycle", so no hit at this
  size has a cycle to spare.

Decisions
---------

The models rest on the following rules. Where the plan left a point open, the
rule below is the decision, and the specification and the RTL must follow it.

- The first ``rec`` beat of a tile must come after the last ``mc_ret`` beat of
  every earlier request for that tile. Together with the existing rule that no
  request comes between the first ``rec`` beat and ``rec_done``, this keeps
  tile reads and the tile write apart.
- ``rec_done`` is raised after the entry write's response and after the cache
  invalidation of the line has been done in the SRAM.
- At the entry write's response every miss table entry of the line that has
  not been installed is marked dropped, whether its data has returned or not.
  In the RTL the response reaches the miss table two cycles after the pins,
  still ahead of the invalidation's set read, and the model's response is that
  arrival. A fill installed in those two cycles is cleared by the
  invalidation.
  Marking it only when the invalidation reads the set leaves the race of
  ``model_invalidate_install_race``.
  A dropped fill installs nothing. Requests already waiting on it take their
  entry from its data. Later misses on the line do not join it and fetch the
  line again.
- A fill with an error response installs nothing. Each request waiting on it
  becomes an error tile (descriptor with ``desc_err``, no beats, no tile read).
- A miss joins an outstanding, not dropped entry of its line, so a line has at
  most one fill in flight apart from dropped ones.
- A miss table entry retires one cycle after its install, once its data has
  returned and no request waits on it. A miss that matches an installed entry
  joins it and is served from the fill data.
- ``mc_req_ready`` is high when the input register is free in the next cycle,
  no configuration copy is pending, the miss table has more free entries than
  there are accepted requests not yet past it, and some slice has 10 free ring
  beats and a free descriptor slot, counting earlier accepted requests of that
  slice at 10 beats each. The request goes to the first such slice after the
  one chosen last. At allocation the unused beats go back. A miss therefore
  never waits for a miss table entry. Both models charge a request in the cycle
  that takes it. The RTL charges it two edges later and counts the requests in
  between against the slices that they went to, so its ready is lower in some
  cycles and never higher. The front end's unit bench checks the choice and
  that no ring or descriptor store overflows.
- A raw tile gives its ring space back in two steps, its first 8 beats once its
  return has read them and the last 2 with its descriptor slot at its end.
  Because the ring is allocated in order, a later tile can then take only the
  freed leading beats.
- Ring space and descriptors are allocated in allocation order, which is the
  slice's descriptor order. A hit can therefore be allocated ahead of an
  earlier miss of the same slice, and the slice decodes in descriptor order.
- The AXI address of a tile is computed once at allocation and kept for its
  continuation reads.
- The SRAM serves lookups first, then invalidations, then fill installs. The
  valid bits are read in the compare cycle, an install sets its bit at the
  write edge and an invalidation clears it at its compare edge.
- The allocation stage serves a lookup result first. In a cycle without one,
  it allocates one waiter of a returned fill.
- The AR arbiter takes a first read first, then a fill, then a continuation
  read of a slice whose last read was at least 4 cycles ago. The first read of
  a hit comes before the first read of a fill's waiter, because waiters use the
  allocation stage only in cycles without a lookup result. A first read is not
  held by the pacing but restarts its slice's count.
- The top keeps a FIFO of ring addresses per slice ID in AR order, and each R
  beat of that ID takes the head, which is valid because AXI returns reads in
  order per ID.
- A pending configuration copy holds ``mc_req_ready`` low. The copy is applied
  when no request is between acceptance and allocation and no fill is
  outstanding, and it clears every valid bit.

Not checked
-----------

- Eviction and LRU, since the one line never needs a second way.
- Round robin among the slices' continuation reads. The model takes the lowest
  slice that may issue, and no starvation between slices is checked.
- The raw tile's split of 8 and 2 beats, which the models check as 1 and 1 on
  their tiles of 2 beats.
- Four slices, 64 tags, tiles of 3 to 10 beats and 16 return beats. With tiles
  of at most 2 beats, no first read comes within 4 cycles of another read of
  its slice, so the rule that first reads skip the pacing is not exercised. A
  seeded copy that paced first reads passed as well.
- With one cache line an invalidation always turns the lookup behind it into a
  miss, so the model cannot show an invalidation delaying a hit. The priority
  of lookups over invalidations is taken from the plan.
- Error responses on tile reads, which the slice turns into error tiles, and
  the order of write responses per ID. Each tile's writes are matched to their
  own responses.
- Fill errors together with configuration copies in one run.
- Configuration copies and the slices' read responses in the pipeline model.
  With the read responses an earlier form of the pipeline model had not
  finished after 600 s at 6.4 million states, so the message model alone checks the R channel order.
- In the message model only tile 0 is rewritten, and only once.
- Starvation under endless traffic. The drain check shows only that every
  request finishes once new requests stop.
- Resets, the configuration copy's clock crossing and the motion
  compensation's return path beyond the tag and beat order.
- The model's ``mc_req_ready`` depends on whether the input register moves in
  the same cycle. The RTL registers it and must keep the same behaviour with a
  skid entry.
