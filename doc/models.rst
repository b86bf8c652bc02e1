Models
======

The reorder window and the reuse lookup are checked in two Murphi models
before their RTL is written, and a Python model gives the tiler stream that
the testbench expects. ``make model`` runs ``model/check_models.sh``, which
translates each Murphi model with rumur, compiles it with
``cc -O2 -mcx16 -lpthread`` and runs it for at most 300 s. The script also
runs each model once with one of its rules taken out, and that run must stop
on the error the rule prevents. Any other error, a time-out or a missing tool
fails the script.

====================================  =========================================================  ==========  ======
run                                   result                                                     states      time
====================================  =========================================================  ==========  ======
window                                no error                                                   5,611,907   18 s
window, two cores                     no error                                                   17,100,917  137 s
reuse                                 no error                                                   102,796     78 s
window, counter on ``link_up`` alone  ``dispatch credits do not add up to the core's buffers``    70          0 s
====================================  =========================================================  ==========  ======

The figures come from one run of ``model/check_models.sh`` with four threads
on 2026-12-25, with the model files of commit b6a3075, on a machine shared with
other jobs. The last row is the counter of releases 1.0 and 1.1. Before the
restart was timed, the same script gave 6,309,523 states in 15 s for the
window model on commit 740fffa.

Both models are far from the sizes of the block, so what they show is that
no small case breaks the rules. They do not show the latencies or the rates.

Window model
------------

``model/window.m`` holds the batch ring, the slots with their ready bits and
bank data, the primitive entries, the lookup with its batch cuts, the
dispatcher, retire and free, the injector with its reuse of the previous
primitive's fetched slots, and one core per link with its dispatch buffer
and its work. Every message is a Murphi rule: allocate, hit, dispatch beat,
return beats 0 and 1 in any order between vertices, ready, release, retire,
free, reset, restart beat and the return credit pulses. A message that its
receiver does not expect in its state is an error.

The restart answer and the dispatch credit pulses are timed, because the
first credit after the answer depends on the cycle in which it is sent. A
clock edge of each link moves the answer from the return pin register
through ``answer`` and ``answer_station`` into ``link_up``, and a pulse
through ``credit_pin`` and ``credit_station`` into the counter, as in
Phuket-GWD specification, Link restart. The core drives its answer in the
cycle in which it takes the restart beat, and a pulse in any later cycle. A
pulse that it drove before it took the beat stays on the wire in the
answer's cycle. ``COUNT_AT_ANSWER_STATION`` chooses the counter of release
1.2, which also opens on ``answer_station``, or, set to false, that of
releases 1.0 and 1.1, which opens on ``link_up`` alone.

Only the restart is timed, and the rest of the model keeps its order of
messages. An edge fires only while an answer or a pulse is on its way, and
each link has its own edges, because nothing but the counter compares the
two paths. Once ``link_up`` is set, every pulse is counted until the next
reset, so the model then counts a pulse as the core frees its buffer. A
pulse driven while no answer is on its way is dropped at the pin, because
any later answer is driven at least a cycle after it. With every pulse
carried through the registers, the two-core run did not finish within
300 s.

It runs with a window of 5 batches, ``REUSE_BATCHES`` = 2 (so a free
distance of 3), 2 slots a batch, primitive limit 1, one core with one
dispatch buffer and two vertices of work, 1 return credit and one GWD reset
after the first. A second run takes two cores, a window of 4 and
``REUSE_BATCHES`` = 1, because two cores at the larger window did not finish
within 300 s.

The model checks:

- ownership: a beat is only written into a live slot whose vertex is
  outstanding and of the same allocation, a batch is never freed while an
  unreleased primitive points into it or while one of its vertices is
  outstanding, and an allocation never finds the slot owned;
- data: each of the three vertices that the tiler gets, whether read from
  the banks or reused from the previous primitive, belongs to the allocation
  that the primitive was built with;
- order: words reach the tiler in batch order, a new draw only follows
  ``draw_end``, and no word of a draw follows its ``draw_end``;
- credits: a core never gets a dispatch beat without a free buffer, the GWD
  never counts more dispatch credits than the core has buffers, and a core
  never holds more return credits than the GWD has buffers. Once the link
  is up in the reset that the core answered, the GWD's dispatch credits, the
  beats and pulses on their way, a full core buffer and the credits that the
  core still owes add up to its buffers, so a lost credit is an error and
  not only a deadlock;
- deadlock: every state has a move that changes it (rumur's default check).

The model leaves out the bank arbitration, the port FIFO depth beyond one
beat, the fetch window of eight primitives and the read-ahead head check, the
staging macros, the least-loaded choice, the enabled-core mask and all
timing but that of the link restart. Draws are strips, which reach furthest
back. Hits are only taken from the batch ``REUSE_BATCHES`` - 1 behind the
open batch. After a reset,
lookups wait until every link is up, because before that they touch nothing
that a link message reads.

Reuse model
-----------

``model/reuse.m`` is cycle-accurate from L0 to L3. It has two tag sets of two
ways, three lanes, the read of the tag macros at the edge that ends L1, the
L3 write at the same edge (a read at that edge returns the old entry), the
bypass of the allocations of the last two compare cycles (merged into the
macro data by set and way, see Decisions), the second L2 cycle for a group
with more than two new vertices, the repeated tag read of a group held in
L1, the newer-serial rule for a double match, both batch cuts (vertex limit
4, primitive limit 3, list or strip), the jump of the serial at a new draw,
and the drain and sweep at a serial wrap with a 4-bit serial.
The only stalls are the second L2 cycle and the drain.

The model checks:

- a hit is on an entry of the same index whose batch is less than
  ``REUSE_BATCHES`` behind the batch of the lane that takes it;
- a hit other than a repeat within the group is on an entry that the table
  still holds once every allocation made so far is written;
- an index is never allocated while a live entry for it exists in that
  table;
- no batch holds more new vertices or primitives than its limits;
- the serial never wraps before its sweep;
- deadlock.

The second check is an error and not lost reuse. The lookup sees the table
plus the bypass, which together hold every allocation, so a miss on a live
entry means a cycle that the bypass does not cover. Evictions by the way rule
are not counted, because the check looks at the table after the same
evictions.

The model picks a group's indices when the group reaches L2, because no
step before L2 reads them. The L1 read samples every set, so the read
address does not matter either. It empties a tag entry once it is no longer
live, because the serial only grows between sweeps and a dead entry then
acts like an empty way. It leaves out the window, the staging writes, fans
and partial groups.

Decisions
---------

These are rules that the RTL must follow. The plan did not fix them, or fixed
them in a form that a model found wrong.

- Both cuts are made as soon as a lane brings the batch to its vertex limit
  or its primitive limit, and the next lane goes to a new batch.
- The end of a draw goes with the batch that holds the draw's last lookup,
  also when that lookup closed the batch at a limit, and also when the draw
  ends with no lookup after the last cut (an empty group with ``idx_last``
  or a configuration packet). Its last primitive then carries ``draw_end``,
  and a ``no_prim`` word follows only when that batch holds no primitive.
  Only a draw of no index opens an empty batch for its end. The Murphi
  models still open an empty batch in the first two cases, which changes
  only the form of the end and not its order.
- The first batch of a new draw takes the serial of the draw's last batch
  plus ``REUSE_BATCHES``.
- Each lane's live check uses the serial of the lane's own batch, after the
  cuts of the earlier lanes of its group.
- A lane that repeats an earlier lane's index takes that lane's slot only if
  the slot is live for the lane's own batch. Otherwise it allocates.
- Every lane is classified in the first L2 cycle of its group. The second
  cycle only sends out the allocations past the second.
- The bypass is merged into the macro data by set and way. For each way of
  the lane's set, L2 takes the newest of the previous cycle's allocation to
  that set and way, the one from two cycles back, and the macro data, and
  only then compares. A lookup then sees exactly the table that the earlier
  allocations leave, and its result does not depend on bubbles in the
  pipeline.
- The GWD sends its first restart beat after the tag sweep that follows
  reset, and drops every answer, beat and credit pulse from a core until that
  beat's answer arrives.
- The counter counts every dispatch credit pulse that the core sends from
  the cycle right after its answer on, and none before. The answer passes one
  register more than a pulse on its way, so from release 1.2 the counter
  also opens on ``answer_station``. Releases 1.0 and 1.1 wrongly open it on
  ``link_up`` alone (Phuket-GWD specification, Link restart).
- The injector forgets the previous primitive's fetched slots whenever it
  passes a batch with no primitive, and ``WINDOW_BATCHES`` must be at least
  ``REUSE_BATCHES`` + 3.

Findings
--------

Each case below but the last is a failing run of a model without the rule,
and each must be repeated by a bench test. The design review table keeps
them, with the way rule of the reference model (M5), as rows M1 to M6, and
their ids are given here in brackets.

**Restart answer from before a second reset (M1).** The GWD leaves reset and
sends its restart beat. It is reset again before the answer arrives, leaves
reset and sends another restart beat. The answer to the first beat then
arrives and is taken as the answer, the link comes up, and the GWD counts the
core's credit pulses. The core then takes the second restart beat, drops the
work that the GWD has sent since, answers again (ignored, the link is up) and
grants its credits a second time, so the GWD counts twice the core's buffers
(the model stops on "dispatch credit beyond the core's buffers"). The plan
and the interface let the restart beat go out in the first cycle after reset,
so this is a fault of both. Holding the first restart beat until the end of
the 128-cycle sweep fixes it. The answer to a restart beat sent just before
the reset is back within 64 cycles plus the two link latencies, well before
the sweep ends, and is dropped. The interface's Reset and Link
restart sections must say so. Bench test: reset the GWD alone with the cores
running, release it, and reset it again for the minimum length between its
first restart beat and the answer. No core may get more beats than its
buffers, and the traffic after the second restart must complete.

**Previous primitive's slots across a window wrap (M2).** With a window of
``REUSE_BATCHES`` + 2 the previous primitive can point into the batch that its
own batch's retirement frees, and that batch opens again as the very next
batch. A strip in which every lookup ends a primitive makes this happen with
no batch of no primitive in between, so the forget rule does not apply and the
injector gives the tiler the old vertex. At ``WINDOW_BATCHES`` of
``REUSE_BATCHES`` + 3 or more, at least one batch with no primitive lies
between, and the rule is enough. With 16 to 64 batches and
``REUSE_BATCHES`` = 8 this holds, and every bench run checks it before it
starts. Bench test for the
rule itself: a primitive, then single-index draws until the batch of one of
its slots has opened again, then a primitive that uses the new vertex of that
slot in the same pointer position. The model finds this case as soon as the
rule is taken out.

**Repeated lane past a cut (M3).** A strip group (B, B, B) at primitive limit 3,
looked up when the open batch is one serial after B's entry: lane 0 hits B at
distance 1, lane 1 ends the batch on its third primitive, and lane 2 falls in
the next batch. Taking lane 0's slot there reaches distance 2, which is
``REUSE_BATCHES`` and beyond the reach that the free distance allows. A live
check against the serial of the group's first lane instead of each lane's own
fails on the same group through the tag table. Bench test: a strip of
repeated indices at primitive limit 1 to 3 where a hit at distance 7 is
followed by cuts within its group, with ``tile_ready`` held low until the
referenced batch has been freed and opened again. The tiler must still get
the right positions.

**Held group without its second read.** A group in L1 behind a group that
takes two L2 cycles, whose read is not repeated, misses the allocation that
the group before the long one made in the other set, and allocates that index
a second time. This repeats the plan's own review case and confirms the
repeated read. Bench test: a group of three new vertices, followed by a group
that repeats an index that the group before the long one allocated in
another tag set.

**Bypass by any match (M4).** Comparing the lane's index against the bypass
entries regardless of their set and way, as the plan words it, lets a group
hit an entry that a newer allocation has already replaced in the table. A
group that arrives one cycle later, after a bubble, misses the same entry.
Reuse is then timing-dependent, and so are the vertex cuts and the places
of ``no_prim`` words at the tiler. Bench test: allocate x, then allocate an
index of the same set as the first allocation of the next group, then look up
x in the next group and again after a one-cycle bubble. Both runs must give
the same tiler stream.

**Free distance.** Freeing batch b when batch b + ``REUSE_BATCHES`` retires
frees a batch that a strip primitive still points into. The free distance of
``REUSE_BATCHES`` + 1 holds.

**Wrap margin.** With the model's sizes the serial wraps before the sweep at
a margin of 8 and not at 10. The margin must cover the serial advance of the
group in L2 and of the groups in L1 and L0 and the one taken in the same cycle
as the drain starts, each at most one serial a lane plus ``REUSE_BATCHES`` at
a draw end. For the block that is 4 groups of at most 4 + 8 serials, 48, well
within the margin of 256.

**First credit after the answer (M7).** With the counter of releases 1.0 and 1.1
the window model stops on ``dispatch credits do not add up to the core's
buffers``. The GWD leaves reset, its quiet period ends and it sends the
restart beat. The core, with one buffer, leaves reset, takes the beat and
drives its answer in cycle 0, and its one credit pulse in cycle 1. Edge 1
loads the answer into the return pin register. Edge 2 loads it into
``answer`` and the pulse into ``credit_pin``, and edge 3 loads
``answer_station`` and ``credit_station``. Edge 4 sets ``link_up`` while the
counter, still closed, drops the pulse. The link is now up with no credit at
the GWD, no beat on its way and the core's buffer free, which adds up to 0
of 1. The release 1.1 bench had found it first, and the model missed it
until its restart was timed. Bench test: a core that grants one credit in
the cycle right after its answer must be sent a batch, and once the links
have settled, with the first credit sent one, two and three cycles after the
answer, the GWD must hold every credit that the core granted. A pulse sent
in the answer's own cycle must still be dropped.

**Vertex cut before a new vertex (M6).** The specification places the vertex cut
before a new vertex that would exceed ``vertex_limit``. In a fan that lets
three cuts fall between the centre's lookup in lane 0 and lane 3: a centre
that hits 7 batches back in a full open batch, followed by three new
vertices at vertex limit 1, gives a primitive in batch n + 3 that points into
batch n - 7, one beyond the free distance. With the cut made as soon as a
batch reaches its limit, a hit in lane 0 leaves no cut behind it, and the
bound of the specification holds. This case comes from checking the
specification against the cut rule of the models. Neither Murphi model has
fans.

Bench coverage
~~~~~~~~~~~~~~

The findings run of the bench (``+test=findings``) repeats M1 and M3 to M6,
and every run checks M2 at its start. M7 is the credit run's case
(``+test=credit``, from release 1.2's bench), which ``make
credit-bench-fails`` runs on the RTL of releases 1.1 and 1.2. ``make findings-fails`` runs the
findings run in the simulator on the RTL and on a copy for each finding
with its fix undone. Every copy must fail with the
bench error that its patch names, so a copy that fails for another reason
does not count. The same runs bind the macro watchers (Phuket-GWD
specification, Verification), which check the primitive-queue entries at
the macro pins, among them that no pointer lies more than the free
distance of 9 batches behind its entry's batch. Sign-off's bench runs
without the watchers.

=====  =====================================  ==========================================
row    undone form (patch)                    bench error that catches it
=====  =====================================  ==========================================
M1     answers before the first restart       ``ret_credit pulse before the restart
       beat taken (m1)                        answer``
M1     first restart beat at once after       ``ret_credit pulse before the restart
       reset (m1b)                            answer`` (the late answer is taken)
M2     ``REUSE_BATCHES`` 62 at 64 batches     ``package: WINDOW_BATCHES 64 is below
       (m2)                                   REUSE_BATCHES + 3``
M3     repeat takes the earlier lane's slot   repeated index dispatched once, and a
       without the live check (m3)            pointer 10 batches back at the queue
M4     way data replaced only where the       a hit on the replaced entry after the
       bypass matches (m4)                    bubble
M4     plain bypass, as the plan words it     a hit on the replaced entry with and
       (m4b)                                  without the bubble
M5     first allocation of a step into way    1,636 vertices for two long rows, not
       0, the second into way 1 (m5)          1,028
M6     vertex cut before the new vertex       centre dispatched once, and a pointer
       (m6)                                   10 batches back at the queue
=====  =====================================  ==========================================

For M1 the cores of the findings run answer every restart beat in turn, as
a core may when a second beat reaches it before it has answered the first. With
the first beat sent at once after reset, the answer to the beat from before
the second reset then arrives after the new beat and is taken, which is the
finding's failure. The bench stops on the first sign of it, the return
credits granted to a core whose link has not restarted, before the doubled
dispatch credits would show.

Three parts stay unreached, each for a reason:

- M2 is checked as a rule of the package, and no run simulates a window of
  ``REUSE_BATCHES`` + 2, because the check stops such a run at its start.
  The forget rule itself is exercised by the review run (S5).
- For M3 the tiler still gets the right positions with the fix undone, so
  that part of the bench test can't fail. A primitive that points one batch
  too far back is among the four oldest unreleased primitives when that
  batch is freed, and the injector reads each of their vertices as soon as
  the ready bit is seen, long before the ring comes round to the batch
  again.
  The bench therefore catches the undone fix at the dispatch count and at
  the queue pins.
- The doubled dispatch credits of M1 are not reached, as said above.

``make findings-fails`` also plants the two mutants that survived sign-off's
bench (read-go and cand-en), which only the macro watchers can see, and
each must fail with its macro error (Phuket-GWD specification, Return and
banks and Assembly).

Reference model
---------------

``model/gwd_model.py`` reads index words (one ``idx_cfg idx_last idx_keep
idx_data`` a line, in hex) and gives the tiler words, one a line: the three
indices, ``prim_num``, ``draw_tag``, ``no_prim`` and ``draw_end``. The bench
turns indices into positions itself. The model has eager cuts, the tag table
of 128 sets and two ways, the live check per lane, the repeat rule and the
fan repacking. A fan's first group is its first four indices, and every
later group is the centre and the next three, which the input stage collects
across the words of the input assembler.

Tags are written with the block's way rule. The model splits each group into
L2 steps, which end after the second new vertex or at a cut. The first
allocation of a step goes to the empty or older way of its set (way 0 on a
tie), or to the other way from the group's last allocation to that set. The
second allocation of a step always takes the other way from the first,
because each way macro has one write port, even when the two are in
different sets. For example, with index 1 in way 0 of set 1 and the newer
index 129 in way 1, the group (500, 257) writes 500 into way 0 of the empty
set 116, so 257 evicts 129 and not the older 1.

The end of a draw goes with the draw's last batch, as Phuket-GWD interface,
Tiler link, requires. When a draw ends with an empty group or a
configuration packet right after a cut, the batch that the cut closed is
still the last batch, so its last primitive carries ``draw_end``. A
``no_prim`` word follows only when that batch holds no primitive, as when
index 3 of the list 0, 1, 2, 3 fills a batch of its own at vertex limit 1.
Only a draw without any index opens an empty batch for its end. The next draw's first batch then takes the
serial of that last batch plus ``REUSE_BATCHES``.

======================================  ===============================================
command                                 use
======================================  ===============================================
``gwd_model.py stream WORDS``           expected tiler words
``gwd_model.py check WORDS SEEN``       compares seen tiler words, exit 1 on a mismatch
``gwd_model.py mesh``                   grid mesh as index words
``gwd_model.py perf``                   throughput estimate on a grid mesh
======================================  ===============================================

The estimate times each group and batch in stream order against the limits
of the pipeline: one group a cycle in the lookup and two for a group of more
than two new vertices, one new vertex a cycle through staging with 16
batches of it ahead of dispatch, the core whose return link frees first,
two return beats a vertex after the round trip (``--round-trip``, 100 cycles
by default), the ready latency of 6, one primitive a cycle into the tiler,
and the window (``--window``). It does not count the extra lookup cycle of a
group with a cut inside it, which is about 4% of the mesh's groups and
leaves the lookup well above one primitive a cycle. With 64 rows of quads
and a round trip of 100 it gives:

==========  ==================  ===========  =====================
row length  new vertices/prim   prims/cycle  plan's way rule
==========  ==================  ===========  =====================
32          0.524               1.000        1.000
96          0.513               1.000        1.000
160         1.006               0.994        0.994
256         1.004               0.996        0.573
==========  ==================  ===========  =====================

Rows of up to about 110 quads keep their reuse. Past that, staging holds
the block near one primitive a cycle, as the specification says. Under the
plan's way rule (``--way-rule order``, the first allocation of a cycle into
way 0) rows of 128, 256 and 512 quads fall far below, with 1.746 new
vertices a primitive at 256. The row stride then maps the shared vertices of
neighbouring columns to the same set, and the rule overwrites a live entry
while the other way holds a dead one. The block's rule loses nothing against
the older-way rule without the write ports (``--way-rule oldest``). Both
give 12,336 new vertices on 24 rows of 256 quads, and 32,896 on 64 rows.

The reference model is exact except near a serial wrap. It clears the tags
after the group that brings the open serial to the threshold, while the
block still hits in the groups that it has taken when its drain starts. How
many those are depends on the timing at the input, so a cut, and with it a
``no_prim`` word, can move within a few groups of a wrap. The tests in
``model/test_gwd_model.py`` run in under two seconds with pytest. One of them
feeds the ``check`` command a wrong stream and requires it to fail.
