Request-path models
===================

The request path of the top is checked with two small Murphi models. The first model treats the path as messages between the
front end, the length-table cache, the AXI master, the memory, the slices, the
encoder's write path and the configuration copy. The second runs the front end
cycle by cycle, from the input register to the AR pin register. Both are checked
with Rumur (Debian package ``rumur``), whose generated C is compiled with
``cc -O2 -mcx16 -pthread`` and run on 4 threads.

``make model`` builds and runs every model in ``model/`` under the build folder
(``build/model/`` unless ``BUILD`` is given) and records each run's wall time,
failed runs included. It fails when a run reports an error or a deadlock, when
a coverage point of a model is never reached, when a run takes more than
300 s, when the log lacks the checker's ``No error found``, and when a run
explores no state, as a model file that the checker read as empty showed. The target was seen to fail on
a pipeline model with a seeded error and on a run cut to a 2 s time-out. A
coverage point that is not reached ends the run with an error instead of
``No error found``, as a trial pipeline run with one slice and a point that
one slice cannot reach showed. It
runs outside CI.

Size
----

Each model runs at the smallest size at which requests collide. Requests ask
for tiles 1 and 2 of four tiles in two cache lines. Tile 1 stands for a tile at
offset 16 of its line, so its lookup probes the line of tiles 2 and 3, and the
encoder rewrites tile 2 while that line is being prefetched or filled for a
request.

A request is charged its reservation in its slice from acceptance: a longest
tile's beats, or the beats of the tile found by a look at the waiting request.
A slice takes a request while its credit is at least 1 beat, so the credit can
fall below zero (debt) by up to a reservation less a beat. With tiles of 1 and
2 beats in a ring of 3 beats, a slice that holds a longest tile has a credit
of 1 and takes a second request of 2 beats, going to -1. The second tile's
last beat then falls on the first beat of the first tile, and its read waits
until that beat is freed. A tile of 2 beats taken with a reservation of 1 is
short by 1 beat.

With two tags and two slices a request always finds an empty slice, which
holds any reservation, so only the runs with one slice go into debt. The
message model therefore runs once with two slices and once with one.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Message model
     - Pipeline model
     - Design
   * - Slices
     - 2 (``fbc_messages_errors``), 1 (``fbc_messages_copy``)
     - 2 (``fbc_front_pipe``), 1 (``fbc_front_pipe_withdraw``)
     - 4
   * - Request tags
     - 2
     - 2
     - 64
   * - Picture slots, tiles
     - 1, 4 (2 requested)
     - 1, 4 (2 requested)
     - 16, 131,072
   * - Tiles per cache line
     - 2
     - 2
     - 32
   * - Cache lines met
     - 2
     - 2
     - 4,096 per slot
   * - Cache
     - 1 set x 2 ways
     - 1 set x 2 ways
     - 256 sets x 2 ways
   * - Ring beats per slice
     - 3
     - 3
     - 32
   * - Ring credit
     - -1 to 3
     - -1 to 3
     - -9 to 32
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
   * - Waiting misses
     - 2
     - 2
     - 12
   * - Return beats per tile
     - 2
     - not modelled
     - 16
   * - Read pacing per slice
     - not modelled
     - 1 in 4 cycles
     - 1 in 4 cycles

Tile 2 is rewritten once by the encoder, so it has two versions in memory.
The old entry gives 1 beat and the new entry 2 beats, so a stale entry also
allocates the wrong amount of ring space. The other tiles keep one version
each. A fill of the second line started by a request of tile 2 can outlive
that request and meet the rewrite, and the prefetch after tile 1's lookup is a
fill of that line that no request of tile 2 started, as a request of tile 3
would be. Both models restart a slice's
ring at beat 0 whenever it is empty. An empty ring behaves the same from any
start, and this keeps the write pointer from multiplying the states.

Each slice counts the beats allocated (the write pointer) and the beats freed,
modulo twice its ring (6 here, 64 in the design), and a read of the beat with
allocation number a may go only when a minus the beats freed, modulo twice the
ring, is below the ring size. Counts a whole ring apart give the same gate and
the same ring address, so the models take a ring off every count of a slice
once its frees pass a ring. The write pointer still wraps.

Message model
-------------

``model/fbc_messages.m`` has one rule per message. The rules are:

- ``mc_req``: accept with the slice choice and the reservation. The rule's
  parameters say whether a look gave the reservation and which tile it looked
  at, which may be a tile of a request withdrawn before this one. No request is
  taken while a short tile waits.
- ``lookup``: hit, join of an outstanding fill of the line, or a new fill (AXI
  ID 4). A lookup of tile 1 leaves a probe of the next line pending.
- ``probe``: a prefetch fill with no waiter, when the line is neither cached
  nor held by a fill and the miss table keeps an entry for every request not
  yet looked up.
- ``fill_serve`` and ``fill_resp``: the memory reads the line at any time
  between the AR and the response, and answers OKAY or SLVERR in ID order.
- ``alloc``: ring space, descriptor and the tile's first read, if its beat has
  been freed. A tile within its reservation gives back the beats it does not
  use, and a short tile waits until its slice has the beats it lacks. A beat
  still held by an older tile gets the new tile as its successor.
- ``continue_read``: the next read of a tile, at any later time once its beat
  has been freed, and a first read that ``alloc`` could not send.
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
  applied when the front end is idle, with no fill outstanding and no probe
  pending, which clears the cache.

A message that its receiver does not expect stops the run with an assertion,
for example a read beat for a tile that the slice does not hold, a beat that
lands on a beat not yet decoded, or a return beat for an idle tag.

The interface rule forbids a request for a tile between its first ``rec`` beat
and its ``rec_done``, so tile reads never meet the tile write and the model
takes the tile data when the read is answered. Fill reads do meet entry writes,
so a fill takes its snapshot in a step of its own.

The model runs twice, once with two slices and fill errors and once with one
slice and configuration copies. An earlier form with both had not finished
after 280 s. The message
model has no pins and no clock, so it takes the look as a rule parameter and
does not order short tiles behind other tiles of their slice. A short tile
there holds back every request from the step in which its entry is known, so
the count that a short tile waits for in the front end is not modelled.

Pipeline model
--------------

``model/fbc_front_pipe.m`` has one rule, a clock cycle, with the inputs of the
cycle as rule parameters: the request on the pins (tag and tile, or none),
``axi_arready``, and one event of the memory, the slices or the write path.
The requester holds a request that was not taken while its valid stays high.
In the run ``fbc_front_pipe_withdraw`` it may also drop valid and present
another request after a cycle low, which the interface allows (rule 5). Ready
that rose on a look's reservation below a longest tile is offered only if the
pin held a request both when ready was formed and in the cycle after, as the
front end gates ``mc_req_ready``. Within the rule the stages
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
     - ``mc_req`` taken while ready is high, slice chosen and reservation
       charged
   * - 1
     - SRAM address
     - SRAM port given to the lookup (then invalidations, probes, fill
       installs and a waiting request's look)
   * - 2
     - lookup result
     - SRAM access, tag compare against the valid bits, entry extracted
   * - 3
     - first-read register
     - ring space, descriptor and address for a hit within its reservation,
       slice queue for a short tile, miss table join or allocation for a miss
   * - 4
     - arbitration result
     - arbiter: first read, then fill, then paced continuation reads whose
       beat has been freed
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
arbiter, the memory's fill FIFO, the invalidation queue, the next-line probe,
the request pin register, ``mc_req_ready``, the reservation for the coming
edge, the look's two pipeline registers, the slice chosen last, and per slice
the ring credit, free descriptors, the queue of tiles with a known entry,
the counts of beats allocated and freed, the owner and successor of each ring
beat, descriptor FIFO and pacing counter.

Ready and the slice choice follow the front end. Ready rises when a slice has
a credit of at least 1 beat and a descriptor. It stays high only while two
requests can be taken: two such slices, or one with a credit of at least
1 + 2 beats (11 in the design) and two descriptors. It is low while a short
tile waits and while the miss table could not take a miss from every request
that may be taken or is not yet looked up. The slice is chosen in the cycle
that ready is high, from the credits at the start of that cycle. Slices whose
credit holds the whole reservation go first, then the most free descriptors,
then the least credit among slices that hold the reservation or the most among
slices in debt, then rotation after the slice chosen last. A reservation is
charged at the taking edge, so the credit of the model is the front end's
credit with the charges of the last two requests taken off.

A request that waits while ready is low is looked up in every cycle at the
lowest priority. The look gives way to a lookup, an invalidation read or one
waiting, a probe waiting, and an install waiting, and then reads as a miss.
A fill that has returned and that no entry write has dropped answers a look
and a lookup as a hit. The look's result sets the reservation for the coming
edge only while the same request has waited since, and the reservation is
held while ready rises and set back to a longest tile after a cycle with
ready high.

A hit within its reservation gives back the beats it does not use and goes
straight to the first-read register when no hit of its slice is queued. Any
other tile with a known entry joins its slice's queue: a hit that finds the
first-read register taken, a short tile, and each waiter of a returned fill,
one a cycle. The head of a queue issues from the cycle after it was queued,
one queue a cycle. A short tile issues only in a cycle with ready low, no
taken request in the lookup stages and a short tile counted, and only once its
slice has the beats it lacks. A short tile at the head that lacks its beats goes to the back of its
queue when another tile waits there and no tile enters that queue in the same
cycle. The head of the model's queue stands for the front end's hold
register, which a tile reaches a cycle after it enters the queue, so a short
hit holds ready low from the cycle it may first issue and a short miss from
the cycle after, as in the front end. A short miss therefore waits a cycle at
the head before it may issue.

A tile with beats issues from the head of its queue only when its first beat
has been freed. A hit that goes straight to the first-read register is not
held, because its admission left its first beat free, and the model asserts
that it is (``hit_beat_free`` in the front end). Continuation reads of a slice
go in allocation order, and the oldest one waits at the arbiter until its beat
has been freed while other slices may go.

The probe is started when a lookup result of tile 1 leaves the allocation
stage. It waits for an SRAM cycle with no lookup and no invalidation read,
compares the tags in the next cycle against the valid bits of that cycle, and
decides in the cycle after, beside the allocation stage and after its demand
miss, whether to allocate a prefetch entry. It stops at the AR handshake of each tile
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
   * - Descriptor slot never given twice, ring beat given to at most one
       successor of the tile that holds it
     - assertion at allocation
     - both
   * - A tile reads only into ring beats that it owns
     - the beat of a read is owned by its tile, not held by an older one
     - pipeline (AR handshake), message (read response, and no beat written
       over a beat not yet decoded)
   * - Ring beats owned as allocated
     - owners and successors equal allocated beats, and beats allocated less
       beats freed (modulo twice the ring) equal allocated beats
     - both
   * - Debt within a reservation less a beat (``reserved_in_ring``)
     - credit at least 1 - 2 beats
     - both
   * - Ring not overfull (``ring_not_overfull``)
     - allocated beats at most the ring plus 1 beat
     - both
   * - A fresh hit's first beat is free (``hit_beat_free``)
     - assertion at its allocation
     - pipeline
   * - A taken request finds a slice with a credit of at least 1 beat
     - assertion at the taking edge, against the credits at the start of the
       cycle (``chosen_has_room``) and after any tile issued in that cycle
     - pipeline
   * - A short tile takes only free beats
     - assertion at its issue
     - pipeline
   * - No tile short of its reservation under the interface's rules
     - invariant
     - pipeline
   * - Reservations, ring space and descriptors always returned
     - free plus reserved plus allocated equals the pool
     - both
   * - A miss never waits for a miss table entry
     - assertion at the miss, and the invariant that the free entries cover
       every request not yet looked up
     - pipeline
   * - No fill of a cached line
     - a fill that is neither installed nor dropped is for a line that no
       valid way holds
     - pipeline
   * - No stale entry after ``rec_done``
     - a request accepted after ``rec_done`` of tile 2 uses the new entry
     - both
   * - No tile mixes versions
     - every beat of a decoded tile has the version of the entry used
     - message
   * - No hit on a line read before a configuration copy
     - assertion at lookup
     - message
   * - Beats land at the right ring address
     - address equals base plus beat index
     - message (read response)
   * - Return beats in order
     - beat index equals the next expected index of the tag
     - message
   * - A line in one way only
     - invariant
     - both
   * - No request or fill lost in the front end
     - every request in exactly one place, every fill in exactly one queue
     - pipeline
   * - Every hit reaches its AR handshake within 6 cycles
     - invariant on a per-request cycle counter, waived when ``axi_arready``
       was low during the wait
     - pipeline
   * - No deadlock
     - a ``drain`` rule stops new requests, rewrites and copies, and a state from
       which nothing moves is reported unless every request is done, the miss
       table is empty and no probe is pending
     - both

Each model also has coverage points, which the run must reach: a prefetch
fill outstanding, a prefetch dropped before its install, a miss that joins a
prefetch, and a request taken with a reservation below a longest tile. The
message model also has a short tile waiting, since it takes the look as a rule
parameter. The pipeline model adds a prefetch installed with no waiter, a
prefetch fill error (run with fill errors) and a request withdrawn while ready
rises on a look (run with withdrawals). Both models have a slice in debt and a
read that waits for its ring beat, which only the runs with one slice can
reach. In the runs with two slices these two points hold by definition, and
those runs do not check the debt.

Rumur's own liveness check (every request can still finish from every state)
passed on an earlier form of the message model with fill errors in 140 s,
but had not finished its proof with configuration copies after 290 s. Both runs
therefore use the drain check, which needs no proof step.

Results
-------

From the ``make model`` run of these files, on 4 threads, with
other work on the machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``fbc_messages_errors``
     - no error
     - 4,208,452
     - 14,925,867
     - 48 s
   * - ``fbc_messages_copy``
     - no error
     - 5,512,996
     - 19,877,751
     - 45 s
   * - ``fbc_front_pipe``
     - no error
     - 796,566
     - 13,345,428
     - 90 s
   * - ``fbc_front_pipe_withdraw``
     - no error
     - 1,458,360
     - 32,449,692
     - 154 s

Every run reached all its coverage points, and ``make model`` passed in about
6.5 minutes. The pipeline model reaches no short tile in either run, so its
short-tile path is unchecked there. The unit bench makes short tiles by
changing a waiting request while valid stays high.

Before the ring debt the run ``fbc_messages_copy`` had two slices (4,285,992
states, 39 s), and ``fbc_front_pipe_withdraw`` explored 1,018,424 states in
105 s. The debt lets a second request into the one slice, which accounts for
the larger state count. A first form that kept the counts modulo 6 without
taking a ring off explored 2,242,896 states in 263 s, too close to the limit.
The message run with two slices has the same states as before, as it should,
because a slice never goes into debt there.

A form of the message model with three tags and two slices had not finished
after 300 s at 35.6 million states, and a pipeline model with three tags grew
past 0.8 million states in its first minute with its queue still rising. With
the ring debt, a pipeline model with one slice, three tags and three
descriptors had not finished after 300 s at 2.43 million states, with no error
found up to that point.

Counterexamples
---------------

Every counterexample met while writing the models is listed here and in
``tests/cases/model_counterexamples.txt``, under the name given below. The
traces of the earlier forms name the tiles of their size, in which tiles 0 and
1 shared one line and tile 0 was rewritten, and the file gives each case in
the design's tile numbers.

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

The two traces below were found while a request that followed a withdrawal
could still be taken on the look of the one before. With the gate on
``mc_req_ready`` the pipeline model reaches neither, and the unit bench keeps
them as tests with the waiting request changed while valid stays high.

``model_short_tile_blocks_queue`` (pipeline model, run
``fbc_front_pipe_withdraw``, deadlock, found before the short tile moved to
the back of its queue). A request for tile 1 (1 beat)
waited while ready was low, and its look sized the reservation to 1 beat. It
was withdrawn, ready rose with that reservation held, and a request for tile 2
(2 beats, not cached) was taken with 1 beat reserved. A second request for
tile 2 was taken with 2 beats reserved, which filled the slice's ring of 3
beats. When the fill returned, the first request was short by 1 beat and
entered the slice queue ahead of the second, so it waited for a beat that only
the tile behind it could free. In the design the same holds for a raw tile
taken with the reservation of a small tile while misses of its slice hold more
than 22 beats behind it. The short tile now goes to the back of its queue,
so the tile behind it issues and frees its beats. A copy of the model without
that move, with short misses counted at once, finds this deadlock again.

``model_short_miss_counted_late`` (pipeline model, run
``fbc_front_pipe_withdraw``, "request taken with no slice that has room for
its reservation", found before a short tile waited until it was counted). A
request for tile 2 was taken with the 1-beat reservation of a withdrawn
request's look and missed. Its fill returned the 2-beat entry, and the tile
entered the queue short by 1 beat with 2 beats free. In the next cycle ready was low, so it took its beat, while ready rose
on the 2 beats counted before the take, since the short miss was not yet
counted. The next request was taken with 2 beats reserved and 1 free. In the
front end a resolved miss reaches the hold register a cycle after it enters
the queue and may issue there, while ``short_count`` adds it only at the next
edge, where its issue takes it off again, and ready rises on the ring credit
from before the take. A short tile now takes the beats it lacks only once a
short tile is counted (``short_count`` not zero), so ready, formed in the same
cycle, is already low. A copy of the model without that condition finds the
error again. The trace has not been run on the RTL.

``model_reservation_held_while_ready_rises`` (pipeline model). While the model
was written, a short tile could issue in the cycle it was queued, before ready
had seen it, and a request was then taken into the beat it took. The front end
queues a tile for at least a cycle, so this was a fault of the model. The trace
is kept as a test of a reservation held while ready rises after the request
that was looked at has been withdrawn.

The two traces below come from broken copies of the debt models, made to show
that the ownership checks and the hit path catch a wrong gate or a wrong
admission. Neither is a fault of the front end.

``model_debt_read_gate`` (pipeline model, run ``fbc_front_pipe_withdraw``
with both read gates taken off, "read into ring space of another tile" after
547,938 states in 48 s). Tile 2 was rewritten to its 2-beat entry. A request
for it was taken at a credit of 3, missed, and was given ring beats 0 and 1
when its fill returned. A second request for tile 2 was taken at a credit of 1
and went into debt at -1. It hit and was given beats 2 and 0, with beat 0
still held by the first tile. Its first read went at once, and its
continuation read for beat 0 reached the AR handshake 4 cycles later, before
the first tile had freed the beat. In the message model with one slice the
same copy gives "read queue overflow" after 27,672 states, because four reads
of a ring of 3 beats are in flight, and with a deeper queue it gives "beat
written to ring space of another tile" after 80,170 states.

``model_debt_admission_at_zero`` (pipeline model with one slice, three tags
and three descriptors, admission at a credit of 0, "hit's first ring beat not
free" after 598,289 states in 59 s). A request for tile 1 was taken at a
credit of 3 (to 1) and one for tile 2, rewritten to 2 beats, at a credit of 1
(to -1). Both missed. When the fills returned, tile 1 was given beat 0 and gave
back its unused beat (credit 0), and a second request for tile 1 was taken at
a credit of 0 (to -2). Tile 2 was given beats 1 and 2, and the new request hit
with its first beat on beat 0, which the first tile still held, so its first
read could not go within 6 cycles. At the size of the runs this
mutation cannot fail: a slice with a free descriptor holds at most one other
tile, of at most 2 beats, so its credit is never 0, and the copy of
``fbc_front_pipe_withdraw`` with admission at 0 passed with the same
1,458,360 states. With the invariants on the debt and the overfull ring
left in, the copy with three tags stops first at "ring debt beyond a
reservation less a beat" (30,743 states, 3 s). A copy with a ring of 2
beats also fails. It gives the debt invariant at once (42 states). Without
the two range invariants it gives "hit's first ring beat not free" (67,005
states, 5 s). Without that assertion it gives "ring counts differ from
descriptors", because 4 beats allocated look like none modulo 4. Without that
invariant too it gives "read into ring space of another tile" (156,788
states, 11 s). The same copy with admission at 1 passed (722,072 states,
80 s).

The checks were also seen to fail on deliberately broken copies of the
models, which are not kept in the repository. The entries marked (debt) were
run again on the debt models, and the others were run only on the models
before the ring debt and name the checks as they were then:

- no drop of an outstanding fill at the entry write's response gives "stale
  length entry after rec_done" (``model_fill_dropped_at_entry_response``)
- waiters of a dropped fill left waiting gives a deadlock in the message model
  (``model_dropped_fill_waiters``)
- a miss entry retired while it has waiters gives a deadlock in the pipeline
- a miss entry retired at its install gives "line held in two ways"
- a write pointer that does not advance gives "ring counts differ from
  descriptors" in both models (debt)
- a longest tile that frees its last beat first instead of its leading ones
  gives "read into ring space of another tile" in the run with one slice
  after 488,210 states in 43 s, because the count of beats freed opens the
  gate on the beat still held (debt)
- a hit limit of 5 cycles gives "hit misses its AR cycle", so no hit at this
  size has a cycle to spare
- a reservation that is not held while ready rises gave "request taken with
  no slice that has room for its reservation" in the run with withdrawals
  (``model_reservation_held_while_ready_rises``), and so did a ready that
  rises while a short tile waits. With the debt, admission no longer depends
  on the reservation, and the first mutation gives "tile short of its
  reservation" after 38,515 states in 3 s (debt)
- a ready that is offered after a withdrawal on the look of the request
  before gave "hit misses its AR cycle" in the run with withdrawals after
  55,871 states in 8 s, and with the debt gives "tile short of its
  reservation" after 131,084 states in 10 s (debt). The mutations of the
  short-tile path in the pipeline model below were found before that gate and
  need it taken off again
- a short tile that takes its beats while ready is high gives "slice choice
  counts on beats that a short tile took" in the run with withdrawals
- a short tile that takes its beats without checking its slice's room gives
  "short tile takes beats that are not free"
- a short tile that takes its beats before any short tile is counted gives
  "request taken with no slice that has room for its reservation" in the run
  with withdrawals after 49,378 states in 4 s
  (``model_short_miss_counted_late``)
- a short tile that never goes to the back of its queue gives the deadlock of
  ``model_short_tile_blocks_queue`` in the run with withdrawals, with short
  misses counted at once
- a tile that gives back a longest tile's beats instead of its reservation
  gives "ring credit lost" in both runs of the message model (debt)
- a prefetch entry that is not dropped at the entry write's response gives
  "stale length entry after rec_done" in the pipeline model and "tile mixes
  versions" in the message model (``model_prefetch_dropped_at_entry_response``)
- a prefetch after a probe that hit, or for a line that a miss table entry
  holds, gives "fill outstanding for a cached line"
  (``model_prefetch_cached_line``)
- a prefetch that does not keep an entry for every request not yet looked up,
  or for the request that may be taken at the coming edge, gives "accepted
  requests exceed the free miss table entries"
- a configuration copy applied while a probe is pending gives "hit on a line
  read before the configuration copy" (``model_copy_during_probe``).

Some seeded copies passed. A slice choice that ignores the ring room passed
both pipeline runs before the debt: with two tags one slice is empty whenever
a request waits, and with one slice ready has already checked the room, so the
room condition of the choice never decides. The same holds for the debt
choice, and whether a slice holds the whole reservation, and the order by
credit in debt, never decide in any run. A short tile in the message model
that takes its beats without checking the room passed as well, because with
two slices and two tags a short tile's slice always has the beats. These are
left to the front end's unit bench and its ``chosen_has_room`` assertion.

With the debt, two more copies of ``fbc_front_pipe_withdraw`` passed with
exactly the states of the model itself (1,458,360 states, 153 s each): one
whose queued tiles issue without waiting for their first beat, and one that
takes requests at a credit of 0 (see ``model_debt_admission_at_zero``). With
two tags no first read ever waits for its beat. Before a tile is allocated the
slice holds at most one older tile, of at most 2 beats in a ring of 3, so the
gate of the hold register is never exercised. A search of the copy with three
tags and three descriptors for a queued tile that waits for its first beat
found none in 300 s.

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
- Each slice keeps a signed ring credit: 32 less the beats allocated and not
  freed, less the reservations of requests taken whose entry is not known. A
  slice can take a request when its credit after the charges is at least 1 and
  it has a free descriptor. The whole reservation is charged, so the credit
  can fall to -9, and the slice then takes nothing until frees bring it back
  to 1.
- ``mc_req_ready`` is a register. It rises when some slice has a credit of at
  least 1 beat and a free descriptor. It stays high only while two requests
  can be taken: two slices with a credit of at least 1, or one with a credit of
  at least 11 and two descriptors, after the charges. It is
  low while a configuration copy is pending, while a short tile waits, and
  unless the miss table has more free entries than the requests that may be
  taken, are in the lookup stages or miss in this cycle, with a probe result
  counted as one.
- The slice is chosen when the request is taken, among the slices that can
  take it: first those whose credit holds the whole reservation, then the most
  free descriptors, then the least credit among slices that hold the
  reservation or the most among slices in debt, then rotation after the slice
  chosen last. A slice therefore goes into debt only when no slice holds the
  reservation. The reservation and the descriptor are charged from
  acceptance.
- A request reserves 10 ring beats, or the beats of its tile (none for an error
  tile) when a look at it while it waited gave its entry and it has waited
  since. The look has the lowest priority at the cache SRAMs and reads as a
  miss when it gives way. The reservation found is held while ready rises.
- When the entry is known the tile gives back its reservation minus its beats.
  A tile with more beats than its reservation is short. It waits in its slice's
  queue and takes the beats it lacks only once a short tile is counted, while
  ready is low and no taken request is in the lookup stages. While it lacks them it goes to the back of
  its queue whenever another tile waits there and none enters in that cycle.
- Misses wait with their reservation, and a waiter of a returned fill enters
  its slice's queue behind the tiles already there, one waiter a cycle.
- A raw tile gives its ring space back in two steps, its first 8 beats once its
  return has read them and the last 2 with its descriptor slot at its end.
  Frees come in allocation order.
- Ring space and descriptors are allocated in allocation order, which is the
  slice's descriptor order. A hit can therefore be allocated ahead of an
  earlier miss of the same slice, and the slice decodes in descriptor order.
  A tile takes the next beats at its slice's write pointer even when older
  tiles still hold them, which happens only in debt.
- A read of the beat with allocation number a goes to the AR channel only when
  a minus the slice's beats freed, modulo 64, is below 32, so its ring
  position has been freed. A tile issues from its slice's hold register only
  when its first beat is free. A fresh hit is not held, because its admission
  at a credit of at least 1 leaves its first beat free. Continuation reads
  carry their allocation number and wait in order per slice.
- The AXI address of a tile is computed once at allocation and kept for its
  continuation reads.
- The SRAM serves lookups first, then invalidations, then probes, then fill
  installs, then a waiting request's look. An install waits through the
  compare cycle of every read, and a look gives way to any of the others that
  waits. The
  valid bits are read in the compare cycle, an install sets its bit at the
  write edge and an invalidation clears it at its compare edge.
- The allocation stage serves a lookup result first. A hit within its
  reservation with no hit queued in its slice takes the first-read register,
  and in a cycle without such a hit the head of one slice queue takes it.
- A lookup of a tile at offset 16 of its line starts a probe of the next line
  of the slot, when the tile's line is not the slot's last. A newer probe
  replaces one still waiting for the SRAM, and one that comes after the probe
  has read the SRAM is dropped.
- A probe that misses allocates a miss table entry with no waiter when no entry
  holds its line (dropped and installed entries included), no demand miss of
  the same cycle is on the line, and the miss table then still has an entry
  for every accepted request not yet looked up. A demand miss of the line
  joins the prefetch entry. The entry is dropped at the entry write's response,
  installed, retired and freed after a fill error exactly as a demand entry,
  with zero waiters.
- The arbiter sends the oldest fill that has a waiter first, and a fill with
  none only when no other fill waits.
- A configuration copy also waits until no probe is pending, because the
  probe's line address was formed from the configuration before the copy.
- The AR arbiter takes a first read first, then a fill, then a continuation
  read of a slice whose last read was at least 4 cycles ago and whose beat has
  been freed. A first read is not held by the pacing but restarts its slice's
  count.
- The top keeps a FIFO of ring addresses per slice ID in AR order, and each R
  beat of that ID takes the head, which is valid because AXI returns reads in
  order per ID.
- A pending configuration copy holds ``mc_req_ready`` low. The copy is applied
  when no request is between acceptance and allocation and no fill is
  outstanding, and it clears every valid bit.

Not checked
-----------

- Eviction and LRU, since the two lines fit the two ways. A request whose
  line is evicted between its look and its lookup, and a miss whose entry is
  rewritten before it resolves, are therefore not met.
- The slice choice in debt. With two tags a request always finds an empty
  slice in the runs with two slices, and the runs with one slice have no
  choice, so the order by the whole reservation and by credit never decides
  (see Counterexamples). The order among more than two slices is not met
  either.
- Debt with two slices. Only the runs with one slice go into debt, so the
  message model checks configuration copies with one slice only and fill
  errors without debt.
- A first read that waits for its beat, and the margin of admission at a
  credit of 1 rather than 0. With two tags a slice holds at most one older
  tile, so neither can be reached. Both need three tiles in a slice and were
  shown only on copies with a larger size or a smaller ring, which are not
  among the runs (see ``model_debt_admission_at_zero``). The copy with three
  tags and three descriptors had not finished after 300 s.
- The debt limit of -9 beats and the counts modulo 64. The models check -1 and
  counts modulo 6, and the front end's own assertions check the design's
  values.
- Withdrawn requests and fill errors with two slices in the pipeline model. A
  run with two slices, withdrawals and fill errors had not finished after
  300 s at 2.4 million states, and one with two slices and fill errors alone
  had not finished after 300 s at 2.8 million states, so withdrawals and fill
  errors run with one slice.
- A request whose tile changes while valid stays high, which the interface's
  rule 5 forbids. The model holds it.
- Error tiles in the cache, so no look sizes a reservation to 0 beats.
- The pool's limit of 12 waiting misses, which two tags never reach.
- The message model has no pins and no slice queues. It takes the look as a
  rule parameter and lets a short tile take its beats in any order, so it
  cannot show the deadlock of ``model_short_tile_blocks_queue``. Its reads of
  a slice go in any order once their beats are free, not in allocation
  order.
- The skip of the probe at a slot's last line, since tile 3 is never
  requested, and the next line's address and half-line bit.
- A newer probe that replaces a waiting one for another line, since only tile
  1 starts probes.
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
- In the message model a fill has no AR step of its own, so the order of
  prefetch fills behind demand fills is checked only in the pipeline model.
- A look answered before a configuration copy is applied or in the two
  cycles after, which the front end does not count, and the reservation set
  back to a longest tile at the apply. The pipeline model has no copies, and
  the message model's look reads the cache at acceptance, after any copy.
- Configuration copies and the slices' read responses in the pipeline model.
  With the read responses an earlier form of the pipeline model had not
  finished after 600 s at 6.4 million states, so the message model alone checks the R channel order.
- In both models only tile 2 is rewritten, and only once.
- Starvation under endless traffic. The drain check shows only that every
  request finishes once new requests stop.
- Resets, the configuration copy's clock crossing and the motion
  compensation's return path beyond the tag and beat order.
- The front end's timing of credits. The model charges a reservation at the
  taking edge and gives back a hit's unused beats at once, where the front end
  takes the last two requests' charges off and gives the beats back a cycle
  later. A freed beat counts in the model a cycle later for both ready and the
  choice, where the front end counts it at once for ready.
- The hold register and the per-slice first-read registers of the front end.
  The model has one first-read register for all slices, and a queued tile
  issues from the cycle after it was queued.
