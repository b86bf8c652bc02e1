Phuket-GWD specification
========================

The geometry work distributor (GWD) sits between the two shader-core columns
of the GPU. It takes indexed geometry from the input assembler, looks every
index up in a four-lane reuse cache and gives each new vertex a slot in a
reorder window. The stream is cut into batches of at most 32 new vertices or
32 primitives, and each batch is sent to the least-loaded enabled core. The
cores return shaded vertices out of order into eight position banks. A ready
bit per slot lets the injector release each primitive to the tiler, in API
order, as soon as its three vertices are in.

The block is built flat in ASAP7, with one clock, 42 SRAM macros and about
72,000 cells. It comes in two speed grades, 1.05 GHz and 1.15 GHz, with the
same function, outline and pins (see `Speed grades`_). What is seen at the
ports is given in Phuket-GWD interface, and the layout in Phuket-GWD
floorplan.

::

                             +--> gwd_staging --> gwd_dispatch --> disp0..7
                             |
   idx --> gwd_input --> gwd_reuse --> gwd_assemble --> gwd_primq --+
                         (L0 to L3)                                 |
                                                                    v
   ret0..7 --> gwd_return --> gwd_bank x 8 -----------------> gwd_inject --> tile

   gwd_batches keeps the ring of batch records that the other units open,
   close, retire and free.


Formats
-------

=====================  =====  ===========================================================
item                   bits   layout
=====================  =====  ===========================================================
slot                   11     {batch[5:0], vertex[4:0]}, bank slot[2:0], bank row slot[10:3]
primitive entry addr   11     {batch[5:0], prim[4:0]}, macro prim[2:0], row {batch, prim[4:3]}
primitive entry        34     ptr0 10:0, ptr1 21:11, ptr2 32:22, end_of_batch 33
tag entry              64     valid 0, index[31:7] in 25:1, serial 41:26, slot 52:42, 63:53 zero
tag set                7      index[6:0]
staging entry          32     the index; macro vertex[0], row {batch[3:0], vertex[4:1]}
position low word      64     {y, x}, written by beat 0
position high word     64     {w, z}, written by beat 1
attribute word         32     the handle, written by beat 0
=====================  =====  ===========================================================

At WINDOW_BATCHES below 64 the batch field narrows to clog2(WINDOW_BATCHES)
bits, and slots, pointers and rows narrow with it. The macros keep their
depth of 256 and the unused rows stay unused.

Because the bank is taken from the low slot bits, consecutive new vertices of
a batch land in different banks. Vertices 0, 8 and 16 of one batch share
bank 0, which is the worst case for the release latency.

Main parameters
---------------

=================  ========  ===================================================
parameter          value     reason
=================  ========  ===================================================
WINDOW_BATCHES     64        batches in the reorder window, accepted 16 to 64
REUSE_BATCHES      8         a hit reaches at most 7 batches behind the open one
free distance      9         batch b is freed when batch b + 9 has retired
SERIAL_BITS        16        batch serial in the tag entries
wrap threshold     2^16-256  the drain and sweep start when the open serial reaches it
staging depth      16        batches between the open batch and the dispatch head
return FIFO        8         beats per return port, and return credits per core
dispatch credits   255       most credits counted for one core
restart repeat     256       cycles between restart beats until the answer
tag sweep          128       cycles to clear every tag row, after reset and at a wrap
fetch window       8         primitives ahead of the head that the injector checks
=================  ========  ===================================================

The sections below derive these values.

Input
-----

The index word is registered at its pin. Because ``idx_ready`` is a
registered output, a two-entry skid buffer catches the words that arrive
while it falls. The input unit decodes configuration packets, which take
effect at the next draw, and marks the first and last group of each draw. A
group leaves the unit with its valid lanes, the position of lane 0 in the
draw, and its draw marks.

A nonzero ``core_mask`` is the one field that does not wait for the next
draw. The dispatcher takes it straight from the index pin register in the
cycle after the packet is taken, and from its own mask register after that.
A batch whose core is chosen in any later cycle therefore sees the new mask.
A packet with an empty mask leaves the mask as it was.

In fan mode the unit repacks the stream so that lane 0 of every group holds
the centre index and lanes 1 to 3 hold the next three indices. For example,
a fan draw of indices 10 to 16 arrives as (10 11 12 13) and (14 15 16 -) and
leaves the unit as (10 11 12 13) and (10 14 15 16). The fan then advances
three indices a group, and the centre is looked up again in every group.

Reuse lookup
------------

Each lane keeps its own copy of the tag table, two ways of 128 sets, in two
of the eight two-port register files. Four lookups a cycle then need no
shared read port. A new group can enter every cycle.

=====  ========================================================================
stage  work
=====  ========================================================================
L0     group register
L1     each lane drives set index[6:0] to the read port of its two way macros
L2     tag data out of the macros, then the compare, the check against the
       allocations of the last two L2 cycles, the live check, the allocation
       of up to two new slots and both batch cuts
L3     allocations written to all four lane copies, each into the empty or
       older way of its set, and new indices written to staging
=====  ========================================================================

A lane hits when a way holds its index with the valid bit set and a serial
less than REUSE_BATCHES behind the serial of the open batch. The serial test
is the live check. A batch is freed only after it has fallen more than
REUSE_BATCHES behind (see `Reuse distance and free bound`_), so a slot that
passes the test is always live. When both ways match, the entry with the
newer serial wins.

The compare, the check against earlier allocations and the live check form
one loop with the allocation, because each group must see the allocations of
the group just ahead. That loop is resolved inside L2 and is not pipelined.
The L3 write lands at the same edge at which the group two behind reads its
tags, and the register files return the old word for a row written in the
same cycle. L2 therefore also takes the allocations of the last two L2
cycles into account, merged into the tag data by set and way: for each way
of a lane's set, the newest of those allocations replaces the macro's word
before the compare. The registers that hold the merge are filled while the
group is in L1, which also keeps a 32-bit compare out of the loop. A plain
bypass, compared beside the tag data, could hit an entry that a newer
allocation had already replaced, and where cuts fell would then depend on
pipeline bubbles (model finding M4).

A new tag goes into the empty or older way of its set, and the first
allocation of a step into a set that the group has already written takes
the other way from that write. The second allocation of one L2 step always
takes the other way from the step's first, because each way macro has one
write port, even where that overwrites the group's own earlier entry in its
set, which costs a later hit but never a wrong one. Always writing the second allocation into way 1 overwrote live
entries on rows of 128 quads or more (model finding M5).

Within a group, a lane that repeats an earlier lane's index takes the slot
of the nearest such lane, but only if that slot is live for the repeat's own
batch. Each lane keeps its batch serial for this check. In the first L2
cycle both lanes are in one batch, and after a cut inside the group the
repeat allocates again when the earlier slot is out of its reuse distance
(model finding M3). A group with more than two new vertices stays in L2 for a
second cycle to allocate the rest, and the group behind it is held in L1. A
group held in L1 repeats its tag read in its last L1 cycle, so its data is
never older than the two cycles that the bypass covers.

As an example, take the group (7, 9, 7, 12) where only 9 is in the cache.
Lane 0 allocates {b, v}, lane 1 takes the slot found for 9, lane 2 takes
lane 0's slot and lane 3 allocates {b, v+1}.

Each new vertex gets the next vertex number of the open batch. L2 also
decides both cuts. The vertex cut falls right after the new vertex that fills the batch to
``vertex_limit``. With a cut placed before the new vertex that would exceed
the limit, a fan centre that hits 7 batches back could be followed by three
cuts in one group, and its primitive would point one batch beyond the free
distance (Phuket-GWD models, Vertex cut before a new vertex). The primitive cut falls after the lane that
completes the ``prim_limit``-th primitive of the batch, and the primitive
count follows from the topology and the lane positions alone. Every lane
leaves L2 with its batch number.

Assembly
--------

The assembler builds primitives from the slot stream using the topology and
the lane positions, as given in Phuket-GWD interface, Primitives. A primitive
belongs to the batch that is open when its last index is looked up, and gets
the next primitive number of that batch. Its entry is written one primitive
late, so that ``end_of_batch`` is known when it is written. A strip group can
complete four primitives, whose consecutive numbers fall in four different
primitive-queue macros, so the writes of one cycle never collide.

Each entry is written exactly once, in the cycle in which the next primitive
of its batch or the close of the batch is known. The last primitive of a
step is held in a register until then, in whichever lane it ends, and its
macro is not written earlier with a provisional ``end_of_batch``. The
injector reads each entry once, after its batch has been handed over, so a
queue row sees one write, then one read, before the next use of its ring
batch writes it again. After a reset the rows count as empty. Every pointer
of an entry names a slot at most 9 ring batches behind the entry's own batch
(the free distance, see `Reuse distance and free bound`_).

Batches
-------

The batch unit keeps a ring of WINDOW_BATCHES batch records. A batch opens
when the first lane after a cut needs it, and closes at its vertex limit,
its primitive limit or the end of a draw. Each batch takes the next serial.
The first batch of a draw takes the previous serial plus REUSE_BATCHES
instead, so no hit crosses a draw.

A batch retires, in ring order, when the ready bits of all its new vertices
are set (read through ``chk_batch`` and ``chk_ready``), every one of its
primitives has left the fetch stage, and the batch before it has retired. A
batch with no primitive retires on its vertices alone. Because an entry is
written one primitive late, the last primitive of a batch reaches the queue
only once the next primitive, which belongs to a later batch, or the end of
the draw is known, and the batch can't retire before then. With
``tile_ready`` held low no primitive leaves the fetch stage, so no batch
with primitives retires and none is freed. A batch with no new
vertex is never dispatched. The slots and entries of a batch are freed when
the batch REUSE_BATCHES + 1 later has retired, and its ready bits are cleared
when it opens again.

Staging and dispatch
--------------------

Staging holds the index of every new vertex until its batch is dispatched,
in two single-port 256x32 macros (see Formats). Writes from L3 have priority.
Each macro is read on its own in any cycle in which it is not written, and
the dispatch beat is assembled in flops from the two reads. Staging leaves
one cycle without a read between two batches, so from a backlog a batch of b
beats takes b + 1 cycles (16 beats in 17 cycles for full batches). At vertex
limit 1 this gives one new vertex every two cycles.

The dispatcher takes closed batches in ring order. The first beat of a
batch chooses its core, and the later beats follow it to that core in vertex
order. The last beat carries ``batch_end``. Every beat spends one credit,
and a beat waits until the chosen core has one. A beat is built next to the
staging pair and leaves on one of two trunks, west for cores 0 to 3 and east
for cores 4 to 7.

A core is eligible when it is enabled in ``core_mask``, its link is up and
it holds at least one credit. The batch goes to the eligible core with the
fewest outstanding vertices (dispatched minus returned). The counts are
compared as they stood in the previous cycle, which keeps the choice off the
counters' adders, so a beat sent or a vertex returned in the cycle of the
choice is not yet seen.

Release 1.0 gives a tie to the lower core number. At light load every core
is idle when a draw starts, so core 0 takes the first batch of nearly every
draw and core 7 almost none. From release 1.1 a tie goes round the cores.
Among the eligible cores with the fewest outstanding vertices, the batch
goes to the first one after the core that took the previous batch, with
core 0 following core 7. The previous batch's core resets to core 7, so the
first tie after reset goes to core 0, or to the lowest-numbered tied core
when core 0 is not among them. A core with fewer outstanding vertices than
every other eligible core still takes the batch, wherever it stands in the
rotation.

As an example, take cores 2, 5 and 6 eligible with no outstanding vertex,
and every other core busy or masked. If the previous batch went to core 5,
the new batch goes to core 6 (release 1.0: core 2). If the previous batch
went to core 6, the rotation passes cores 7, 0 and 1, none of them eligible,
and the batch goes to core 2.

For each pair of cores the dispatcher registers one bit that says whether
the lower-numbered core has no more outstanding vertices than the other, and
from release 1.1 a second bit that is set when the two counts are equal.
Within a tied pair the core nearer after the previous batch's core
(``batch_core``) wins. Release 1.1 was built as a functional ECO on release
1.0's routed layout (Phuket-GWD floorplan, Release 1.1 ECO).

Return and banks
----------------

Each return beat is registered at its pin, crosses the bank field to a
station at the edge of the spine and is written into that port's FIFO. The
beat at the head of a FIFO goes to bank slot[2:0]. Every bank has an arbiter
that serves the FIFO heads waiting for it in a fixed rotation, one beat a
cycle. The winning beat is registered next to the bank's macros and written
in the next cycle.

Beat 0 writes {y, x} into the low position macro and the handle into the
attribute macro. Beat 1 writes {w, z} into the high position macro and sets
the slot's ready bit at the same edge. Beat 1 follows beat 0 on its link and
both go through the same FIFO, so a set ready bit means both are written.
Every beat 1 taken also sends ``vtx_returned`` to the dispatcher, which
keeps the outstanding count of each core.

An injection read wins its bank over a return write, and the write waits
one cycle in its register, during which the arbiter grants nothing new. A
write that has waited goes first in the next cycle, and a read that meets it
is held for that cycle (``rd_stall``). So no write waits more than one cycle.
We give reads the priority because the workload needs about one bank read
per primitive, all for vertex position 2, so a read lost to a write is never
made up: with writes first the bench mesh reached only 0.85 primitives a
cycle, and with reads first 0.94. The ready bits of bank b sit in a
sub-array of 256 flops beside its arbiter, with one set port, the clear port
for a reopening batch, the read ports of the head check and the batch
check.

The three macros of a bank share one address, so in each cycle the bank
makes exactly one of the accesses below, and every other macro of the bank
is disabled (chip enable 0).

===============  ===============================================  ==========
access           macros enabled                                   row
===============  ===============================================  ==========
none             none                                             none
read             low position, high position and attribute, read  read row
write of beat 0  low position and attribute, written              beat's row
write of beat 1  high position, written                           beat's row
===============  ===============================================  ==========

A macro is enabled for a read only in a cycle in which the bank performs
the read of its read register. In the cycle in which a held read waits for
the write (``rd_stall``), only the macros of that write are enabled, and the
read follows in the next cycle. A spare read there would change nothing at
the ports, but it would cost macro energy and put a read and a write of one
bank into the same cycle.

Primitive queue and injection
-----------------------------

The primitive queue holds one entry per primitive in eight single-port
256x34 macros. Writes from the assembler have priority, and a small
read-ahead in flops hides the cycles in which a read loses its macro.

The injector takes batch descriptors from the batch unit in ring order and
reads their entries in primitive order. It keeps a fetch window of the next
eight primitives and takes one new primitive into it each cycle. Its head
check reads the ready bits of the window's primitives ahead of the head.
Ready bits only rise while a slot is live, so a bit seen set stays valid,
and the check restarts at the first primitive that it found not ready.
The check never passes a primitive that it has not read: one that enters
the window where the check stands is read in the next cycle.

Each vertex is read as soon as its ready bit is seen. Each bank serves the
oldest request addressed to it, and a slot that the previous primitive has
already fetched is taken from that fetch instead of being read again. A
primitive is released when it is the oldest and its three vertices are
ready, so primitives leave in order. Read data goes from the macro pins to
the tiler output register in one cycle. Data fetched before its primitive
is released waits in the fetch queue.

``tile_ready`` is not registered. It drives the load enable of the output
register and the pop of the fetch queue directly, so a word can leave every
cycle. The header carries the primitive number in its draw, counted from 0
modulo 65,536, the draw tag, and ``draw_end`` on the last primitive of the
draw. The injector sends ``done_valid`` when every primitive of a batch has
left the fetch stage.

Reuse distance and free bound
-----------------------------

We free a batch once the batch REUSE_BATCHES + 1 later has retired. To see
why this is enough, follow one primitive of batch P. Its three indices are
looked up in three consecutive lookups. For a list or a strip these are its
own three positions. For a fan they are positions k-1 and k with the centre
repeat in lane 0 between them, because the centre is looked up again in
every group. Both cuts fall on boundaries between lanes, and one boundary
holds at most one cut, so at most two cuts fall between the first of the
three lookups and the last. The batch that is open at the first lookup is
therefore P - 2 or later.

Each vertex of the primitive is either allocated in the batch open at its
lookup or hits a slot at most REUSE_BATCHES - 1 = 7 batches behind that
batch. The serial of each batch is at least one ahead of its predecessor, so
a serial distance below 8 means a ring distance below 8 as well. The oldest
slot that a primitive of batch P can point to is then in batch
P - 2 - 7 = P - 9.

When batch b + 9 has retired, every batch up to b + 9 has retired in ring
order, and all their primitives have left the fetch stage. A primitive of a
later batch reaches back at most to b + 1, so nothing can still read batch
b. The free distance is REUSE_BATCHES + 1 = 9.

A strip with ``prim_limit`` 1 reaches the bound. Every primitive closes its
batch, so the cuts after positions k-2 and k-1 both fall inside primitive
k-2, whose first vertex can hit 7 batches behind the batch open at k-2. A
fan without the centre repeat would break the bound, because the centre's
first slot would stay in batch 0 for the whole draw.

The tag table is sized for this distance. The open batch and the seven
behind it hold at most 256 new vertices, the number of entries in one lane's
copy. With 32 primitives a batch, a grid whose rows hold up to about 200
triangles keeps the reuse between rows, because the shared vertices of the
row above were allocated no more than 7 batches earlier.

Window and staging
------------------

A ring position can be opened again only when its previous batch is freed,
that is when the batch 9 later has retired. At most WINDOW_BATCHES - 9
batches are therefore in flight between the oldest unretired batch and the
open one, which is 55 at 64 and 7 at 16. With full batches at one primitive a
cycle, the core round trip must stay below about 55 x 32 = 1,760 cycles at
64, and about 220 cycles at 16, for the throughput to hold.

Every new vertex costs one staging write and one staging read, and each of
the two macros does one access a cycle. Staging therefore caps the block at
one new vertex a cycle over any long run, although L2 can allocate two in a
single cycle. An indexed triangle list needs about 0.5 new vertices a
triangle when reuse works and about 1.01 when rows fall outside the reuse
distance, so the ceiling is above the throughput target in both cases.

The two macros hold 512 entries, which is 16 batches of 32. We need two of
them for full rate, the open batch being written and the batch being read.
The other 14 let the lookup run ahead while the chosen core waits for
credits. Batch b can open only when the batch 16 behind it has been fully
read, and the lookup stalls on that condition.

Credit loops
------------

Each external crossing takes one cycle, because the output and input budgets
of the core links add up to the period and the cores build their trees to
the same insertion delay (see `Clocking`_). The 1.15 GHz grade splits its
period so that this holds as well (see `Speed grades`_).

A return credit goes around a loop of six registers before the buffer it
freed can be used again. Take a beat that leaves port c's FIFO in cycle 0.

=====  ==================================================================
edge   register loaded
=====  ==================================================================
1      credit pulse register at ``ret<c>_credit``
2      the core's credit input register
3      the core's beat register, with a new beat on ``ret<c>_data``
4      the GWD pin register
5      the station at the spine edge
6      the port FIFO, from which the beat can leave in cycle 6
=====  ==================================================================

One beat a cycle on a port therefore needs 6 credits. We grant 8, the
smallest power of two above the loop, and make the FIFO 8 deep, so a FIFO can
never overflow. The two spare credits cover a core that takes up to two more
cycles between its credit register and its beat.

The dispatch loop is longer, because the beat passes the trunk station and
the credit pulse passes a station on its way to the dispatcher.

=====  ==================================================================
edge   register loaded
=====  ==================================================================
1      beat register beside the staging pair (credit spent in cycle 0)
2      trunk station at the north end of the edge strip
3      ``disp<c>_data`` pin register
4      the core's beat input register
5      the core's credit register, pulse on ``disp<c>_credit``
6      the GWD pin register
7      the credit station beside the trunk station
8      the credit counter, usable for the choice in cycle 8
=====  ==================================================================

A core that frees a buffer in the cycle after it samples the beat needs 8
credits to take one beat a cycle. Staging gives at most one new vertex a
cycle, which is half a beat, and 4 credits already sustain that rate.

Latencies
---------

The limits are 6 cycles from a return beat at its pin to its ready bit being
usable, and 5 cycles from a release to the word at the tiler port, both
without contention. The end-to-end figure of the latency run may therefore
not exceed 11 cycles. Cycle n is the cycle after edge n.

For the return path, edge 0 is the edge at which the pin register samples
beat 1 of the vertex.

=====  ==================================================================
cycle  return path
=====  ==================================================================
0      beat in the pin register, crossing the bank field
1      beat in the station, written into the port FIFO at the end of the cycle
2      beat at the FIFO head wins its bank's arbiter, write register loaded
3      write at the macro pins, macro write and ready-bit set at the end
4      ready bit seen by the head check
=====  ==================================================================

The ready bit is usable in cycle 4, two cycles inside the limit.

For the release path, cycle 0 is the cycle in which the injector decides the
release. The slowest uncontended case is a primitive whose three vertices
are still to be read, shown for three banks and for one bank.

=====  ===================================  ===================================
cycle  vertices in three banks              vertices in one bank
=====  ===================================  ===================================
0      release decided                      release decided
1      three read addresses at bank pins    first read address at the bank pins
2      read data to the output register     first data to the output register,
                                            second address at the pins
3      ``tile_valid`` with the word         second data, third address
4                                           third data to the output register
5                                           ``tile_valid`` with the word
=====  ===================================  ===================================

Three vertices in one bank meet the limit only because read data reaches the
output register in the cycle after its address, with no read register in
between. The latency run reports the worst uncontended time from a return
beat at its pin to the word at the tiler port (see `Verification`_).

Reset
-----

``gpu_rst_n`` passes two synchronizer stages and the synchronizer's output
register, and each unit registers the reset once more before use. Every flop
has a synchronous reset, because the kit's scan flops have no asynchronous
one. The table shows a pulse of the minimum length, low at edges 1 to 4.

=====  ======  ======  =====  ==========  ==============================
edge   stage1  stage2  rst    unit reset  flops
=====  ======  ======  =====  ==========  ==============================
1      0       1       0      0           running
2      0       0       0      0           running
3      0       0       1      0           running
4      0       0       1      1           running
5      1       0       1      1           reset, outputs 0
6      1       1       1      1           reset
7      1       1       0      1           reset
8      1       1       0      0           reset
9      1       1       0      0           first functional edge
=====  ======  ======  =====  ==========  ==============================

The minimum length at the pin is 4 cycles, the depth of the reset pipeline.
None of its four registers is reset itself, so from a random start state
each can hold either value. A pulse of four cycles fills the whole pipeline
with reset before the pin rises. Every flop is then reset on at least three
consecutive edges, even when the first sample at the pin is lost to
metastability, and one edge is all that a flop needs.

Registers behind a clock gate see the reset only if their gate is open. Every
gate enable is therefore forced on while the unit's reset is high.

While the reset is high every output is 0, and the pin registers of
``idx_valid``, ``ret<c>_valid`` and ``disp<c>_credit`` are held at 0, so no
port takes a transfer. From the first cycle out of reset the tag sweep
clears all 128 rows of the eight tag macros, one row a cycle, while
``idx_ready`` stays 0. The serial starts at 0, so the first batch after reset takes serial 8.
The first restart beat goes out only when the
sweep has ended, and an answer before it is dropped. The sweep outlasts the
64-cycle answer time plus the link delays, so a late answer to a beat sent
before an earlier reset can never be taken for the new one (model finding
M1).
A reset of the GWD alone, with the cores and the tiler running, drops the
work in flight inside the GWD, and the link restart keeps the credits of both
sides right.

Link restart
------------

After reset the GWD holds no dispatch credit and grants no return credit,
and once the tag sweep has ended it sends a restart beat to every core
(Phuket-GWD interface, Link restart). The
core answers with a return beat that has the answer bit (108) set. The
answer needs no credit and is sent before the core's new dispatch credits.
Until it arrives, the GWD ignores that core's credit pulses and return
beats. A pulse or a beat that the core sent before it handled the restart
is therefore never counted or written.

A restart beat that reaches a core still in reset is lost. The dispatcher
repeats it every 256 cycles until the answer arrives, and a core out of
reset answers within 64 cycles. The repeat interval is well above the answer
time plus the link delays, so a restart beat never reaches a core that has
already answered. Such a core would drop its work and grant its credits a
second time.

The answer is decoded from the return pin register, registered in the
return unit (``answer``) and again at the dispatcher (``answer_station``),
and sets the core's ``link_up`` register. From then on the return unit
grants the port's 8 credits, one pulse a cycle. A credit pulse passes the
pin register ``credit_pin`` and the station ``credit_station`` before the
counter. The answer therefore takes one register more than a pulse sent in
the same cycle. The counter adds a pulse while ``link_up`` or
``answer_station`` is high. Like ``link_up``, ``answer_station`` only opens
the counter once answers are taken at all, after the first restart beat
(model finding M1). Every pulse that the core sends from the cycle right
after its answer on is counted, and every pulse up to and including the
answer's cycle is dropped.

The table follows one restart with the answer sent in cycle 0 and a pulse
in each of cycles 0 to 3. Pulse n is the one sent in cycle n, and edge n
ends cycle n - 1. The counter column names the pulse that reaches the
counter at that edge, which is added or dropped by ``link_up`` and
``answer_station`` as they stood before the edge.

=====  ======================  ==============  ==================  =======  ===========  =======
edge   answer                  ``credit_pin``  ``credit_station``  counter  1.0 and 1.1  1.2
=====  ======================  ==============  ==================  =======  ===========  =======
1      return pin register     pulse 0
2      ``answer``              pulse 1         pulse 0
3      ``answer_station``      pulse 2         pulse 1             pulse 0  dropped      dropped
4      ``link_up``             pulse 3         pulse 2             pulse 1  dropped      counted
5                                              pulse 3             pulse 2  counted      counted
6                                                                  pulse 3  counted      counted
=====  ======================  ==============  ==================  =======  ===========  =======

Releases 1.0 and 1.1 open the counter on ``link_up`` alone. Pulse 1 reaches
the counter at the edge that sets ``link_up`` and is dropped, although
Phuket-GWD interface, Link restart, counts it. The GWD then holds one credit
fewer than the core granted. Nothing overflows, because the GWD still never
sends a beat without a credit, but one beat buffer of the core stays unused,
and a core that grants a single credit, in that cycle, is never sent a
batch. A core that sends its first credit two or more cycles after the
answer is not affected. The release 1.1 bench found the loss, because it
needs the GWD's exact credit count to predict each batch's core.

Release 1.2 also opens the counter on ``answer_station``, which is high in
exactly the cycle before ``link_up`` rises, so pulse 1 is counted at edge 4.
Pulse 0 still reaches the counter one edge earlier and is dropped, as is
every pulse before it. Nothing else at the ports changes. Release 1.2 was
built as a functional ECO on release 1.1's routed layout. The window model times the
answer and the pulses along these registers, and it fails with the counter
of releases 1.0 and 1.1 (Phuket-GWD models, Window model).

Serial wrap
-----------

The 16-bit serial would wrap after 65,536 batches, and an entry written
then would look current again. We sweep the tags before that happens. When
the serial of a newly opened batch reaches 2^16 - 256, the input unit drops
``idx_ready``. The lookup pipeline drains the words already taken, with
their cuts. When the last of them has left L3, the sweep clears every tag
row in 128 cycles, and the serial of the open batch restarts at 0. Dispatch,
returns and injection go on throughout.

The margin of 256 covers the serial advance of every index group still in
the pipeline when the threshold is seen. These are the groups in L0 and L1,
the two skid entries, the pin register and one group taken as ``idx_ready``
falls, at most seven with the group in L2. A configuration packet that ends
no draw takes no lookup stage and opens no batch, so such packets can be
taken in addition. A group can open at most four batches, one per lane
boundary, and the first batch of a draw advances the serial by
REUSE_BATCHES, so one group adds at most 8 + 3 = 11. Seven groups add at most
77, and the serial stays below 2^16.

With full batches the wrap comes about every two milliseconds and costs
about 140 cycles. A stream of very short draws advances the serial by 8 a
draw. Each such draw is a batch of its own, and the injector takes one
descriptor every two cycles (Unit connections), so draws of no index or of
one index go in at 0.5 a cycle, with fast cores and the tiler always ready.
A wrap then comes about every 16,400 cycles and costs under 1% in that
unusual case.

Batches without primitives
--------------------------

The last batch of a draw can hold no primitive. In a list of 97 indices
whose index 96 opens a new batch, that batch completes nothing. A draw of
one or two indices has no primitive at all. The flag for the end of the draw
then has no entry to ride on. The batch unit gives such a batch to the
injector with ``iq_prims`` 0 and ``iq_eod`` 1, and the injector sends a
tiler word with ``no_prim`` and ``draw_end`` set, after the last primitive
of the draw, which goes without ``draw_end``. A batch with no primitive that
does not end its draw produces no word.

The injector also forgets the previous primitive's fetched slots whenever it
passes a batch that holds no primitive. Between two primitives the ring can
wrap, for example across 64 draws of one or two indices, and the same slot
pointers then name new vertices. Without this rule the first primitive
after them could take stale data from the last fetch.

Clocking
--------

There is one clock, ``gpu_clk``, with two modes.

===============================  ==================  ==================
item                             func                shift
===============================  ==================  ==================
period                           0.952 ns            10 ns
``scan_en``                      0                   1
setup uncertainty                30 ps               30 ps
hold uncertainty                 8 ps                8 ps
setup corner                     SS, 0.63 V, 100 C   SS, 0.63 V, 100 C
hold corners                     SS and FF           SS and FF
===============================  ==================  ==================

The table gives the 1.05 GHz grade. The 1.15 GHz grade's func period is in
`Speed grades`_, and every other item of the table holds for both grades.

Port budgets are external delays counted from the mean clock arrival at the
registers.

==================  ============  ============
ports               input         output
==================  ============  ============
``idx_*``           380 ps        380 ps
``disp*``           476 ps        476 ps
``ret*``            476 ps        476 ps
``tile_*``          430 ps        430 ps
``scan_*``          4 ns (shift)  4 ns (shift)
==================  ============  ============

``tile_ready`` is the one input that is not registered at its pin. After its
430 ps budget and the uncertainty, about 490 ps remain for its buffer tree
to the 513 load enables of the output register and ``tile_valid``, and to the
fetch-queue pop.

These are the budgets of the 1.05 GHz grade. The 1.15 GHz grade's budgets,
and what they leave for the ``tile_ready`` tree, are in `Speed grades`_.

The clock tree is rooted at the die centre, fed from the ``gpu_clk`` pin at
the north centre. Its insertion delay must stay within 380 ps and its skew
within 60 ps, the figure to which the cores and the tiler build their own
trees, so that the links close without extra margin. The tree is built on
the registers first, and the clock pins of the 42 macros are joined to it
afterwards, each at a tree buffer near its field. This keeps the balance
points of the tree in the logic instead of being pulled out into the macro
fields.

Clock gates (``gwd_clock_gate``) sit on the ready sub-arrays, the return
FIFOs, the fetch queue, the pipeline registers and the macros. Their test enable is
``scan_en``, so every gate is open in mode shift. A gate's enable latch
closes at the gate's own clock edge, which arrives earlier than the clock at
its flops, so the gates are placed next to the flops they drive to keep that
difference small.

Every macro wrapper gates the macro's clock with the macro's own enable (the
chip enable of an SRAM, and the write and read enables of a register file's
two clocks). A macro takes energy at every clock edge whether or not it is
enabled, and on the workload the macros are enabled in well under half of
the cycles. Gating them took sign-off's workload power from 255 mW to 152 mW
(see RTL freeze). The gate is the last stage of the macro's clock, so the
clock script joins the gate's clock pin, not the macro's, to the register
tree.

Power
-----

The macros have no power data of their own. For the IR analysis each
256x64 macro counts 3 mW and each smaller macro 1.5 mW at full load, 87 mW
for the 42. The 1.15 GHz grade counts more for each macro (see `Speed
grades`_). The kit's placeholder Liberty views of the macros also charge
1.35 pJ at each clock edge, whatever the macro size, and sign-off adds the
figures above to those energies. On the workload, with the macro clocks
gated, the Liberty energies come to about 45 mW, so sign-off's power and IR
analysis is pessimistic by that much. We hold the grid to sign-off's figure
all the same, so the block's own drop has that margin in hand.

Scan
----

Every flop is a scan flop on one of 16 chains, from ``scan_in[k]`` to
``scan_out[k]``. The chains are stitched by placement after the first global
placement, and balanced, so their lengths differ by at most one flop. With
our estimate of about 21,000 flops a chain holds about 1,300, which takes 13
us to load at 100 MHz. ``scan_en`` gets its own buffer tree, since it drives
every scan flop and every clock gate. No chain ends on the first stage of
the reset synchronizer, because that flop samples an asynchronous pin and
could pass a metastable value straight to a ``scan_out`` pin.

``scan_en`` is a case constant in both modes (0 in func, 1 in shift), so
neither mode times its tree. That stands only because ``scan_en`` never
changes close to a clock edge. The tester must change it while ``gpu_clk``
is stopped, or at least 1 ns after a rising edge of ``gpu_clk`` and at least
3 ns before the next one, both when it rises before the first shift edge of
a load and when it falls before the capture edge. The falling edge of a
10 ns shift cycle meets both bounds. The bounds were derived on the routed
layout of release 1.0 at SS, where the tree reached its slowest test enable
2,136 ps after the pin, with a worst slew of 292 ps at a load, so 3 ns
leaves about 0.8 ns for the slew and the setup time of the test enable.
The 1 ns after an edge covers the clock insertion delay (at most 380 ps),
within which a test enable near the pin, reached after 117 ps on that
layout, could otherwise change before its own clock edge arrives. Release
1.3's tree, in the table below (``make report-scan-en``), reaches its
slowest test enable after 1,960 ps and its nearest after 94 ps, within the
same bounds.

The tree is too slow to switch within one functional cycle of 952 ps, so
an at-speed capture cannot be launched by the last shift edge. A capture
at 1.05 GHz must launch and capture on two functional edges after
``scan_en`` has settled at 0. The table below is generated by
``make report-scan-en`` from that layout with the SPEF of ``make handoff``.

.. include:: scan_en.rst

Speed grades
------------

The block comes in two speed grades. Releases 1.0 to 1.3 are the 1.05 GHz
grade, and releases 2.0 and 2.1 the 1.15 GHz grade for the faster part of
the GPU. Releases 1.3 and 2.1 have the same RTL: the files in rtl/ with the
dispatcher patches of releases 1.1 and 1.2 applied (the rotating tie-break,
and the credit counted from the cycle after the restart answer), and the
head check and return credit rules of `Primitive queue and injection`_ and
`Credit loops`_. Each grade is a layout of its own from that RTL at its
period. Both grades have the same cycle behaviour at
every port, so every cycle table in this specification holds for both, and
so do the latencies, the credit loops and the reset and restart lengths.
They also share the outline of 274.320 x 205.740 um (see `RTL freeze`_), the
pins with their edges and their order, and the limits of `Verification`_.
A chip can therefore take either grade in the same place.

========================================  ============================  ================================
item                                      1.05 GHz grade                1.15 GHz grade
========================================  ============================  ================================
releases                                  1.0 to 1.3                    2.0 and 2.1
sign-off configuration                    ``gwd``                       ``gwd_fast``
period and budgets                        constraints/grade_1g05.sdc    constraints/grade_1g15.sdc
mode constraints                          constraints/gwd_func.sdc and  constraints/gwd_fast_func.sdc
                                          gwd_shift.sdc                 and gwd_fast_shift.sdc
period, func                              0.952 ns                      0.869 ns
period, shift                             10 ns                         10 ns
setup and hold uncertainty                30 ps and 8 ps                30 ps and 8 ps
``idx_*`` budget                          380 ps                        347 ps
``disp*`` and ``ret*`` budgets            476 ps                        435 ps
``tile_*`` budget                         430 ps                        393 ps
``scan_*`` in func, ``gpu_rst_n`` wire    476 ps                        435 ps
``scan_*`` in shift                       4 ns                          4 ns
left for the ``tile_ready`` tree          492 ps                        446 ps
clock insertion delay and skew            at most 380 ps, within 60 ps  at most 380 ps, within 60 ps
256x64 macro at full load                 3.0 mW                        3.3 mW
smaller macro at full load                1.5 mW                        1.65 mW
42 macros at full load                    87 mW                         95.7 mW
static IR drop                            within 3% per rail            within 3% per rail
SLVT cells                                at most 32%                   at most 32%
hold at FF, our own aim                   at least +10 ps               at least +10 ps
========================================  ============================  ================================

The grade file sets the period and the budgets, and each mode file reads it
before the constraints that both grades share. The limits of ``gwd_fast``
are in signoff/gwd_fast.limits.toml.

Each func period is the grade's clock period rounded down to a whole
picosecond. For 1.05 GHz that is 952.38 ps, which gives 952 ps, and for
1.15 GHz it is 869.57 ps, which gives 869 ps. Rounding down keeps each grade
at or just above its clock (1.0504 GHz and 1.1507 GHz). Note that rounding
to the nearest picosecond would give 870 ps for the faster grade, which is
1.1494 GHz and short of 1.15 GHz. The 1.05 GHz grade's 952 ps comes out the
same under either rule.

Every neighbour keeps its share of the period. Each budget of the 1.05 GHz
grade is scaled by 869/952 and rounded up to a whole picosecond. The input
assembler's 380 ps becomes 346.9 ps and then 347 ps (40% of the period),
the core links' 476 ps becomes 434.5 ps and then 435 ps (50%), and the
tiler's 430 ps becomes 392.5 ps and then 393 ps (45%). Rounding up gives
the fraction to the neighbour, and the GWD closes its own side against what
remains. On a core link the core has 435 ps of each crossing and the GWD
keeps 434 ps, which together make one period, so each crossing still takes
one cycle. The scan ports in mode func and the wire from ``gpu_rst_n`` to
the first synchronizer stage are bounded to half a period, which is
434.5 ps rounded up to 435 ps. After the tiler's 393 ps and the 30 ps setup
uncertainty, 446 ps remain for the ``tile_ready`` tree.

The macros' power at full load scales linearly with the clock. We scale it
by 1.15/1.05 and round it up to the next 0.05 mW, so each 256x64 macro goes
from 3.0 mW to 3.29 mW and counts 3.3 mW, and each smaller macro goes from
1.5 mW to 1.64 mW and counts 1.65 mW. The 42 macros then count 95.7 mW
(16 x 3.3 mW and 26 x 1.65 mW), and the static drop must still stay within
3% per rail.

The SLVT limit is 32% of cells in both grades. Release 1.3 uses 4.25% of
cells and release 2.1 3.81% (own SLVT check), so both grades leave room
within the same limit. Hold at FF
must be met in both grades, and we aim for at least +10 ps at FF as margin
for the chip's flat timing.

Scan shift stays at 100 MHz in both grades. The bounds on when ``scan_en``
may change (see `Scan`_) were derived from the tree of release 1.0's layout.
On the faster grade's routed layout the tree reaches its last load
1,705 ps after the pin at SS, with a worst slew of 293 ps, so the same
bounds hold (``make GRADE=fast report-scan-en``, table below). At 1.15 GHz,
too, an at-speed capture launches and captures on two functional edges
after ``scan_en`` has settled at 0.

.. include:: scan_en_fast.rst

Both grades are checked alike, with full scan on 16
chains, clock gating, the four-state reset check, the proofs that the
synthesized and the routed netlists equal the RTL, the workload and latency
runs, and the rotate and credit runs of `Verification`_. This section gives
the grades' targets. The figures measured on each layout are in its run
records.

Verification
------------

The testbench checks the tiler stream against a Python reference model that
computes each primitive's positions from its indices, so it does not depend
on how slots are assigned. Two of its runs give the figures of the locked
limits.

========================================  ===============  ==============
figure                                    limit            run
========================================  ===============  ==============
``FIGURE tiler_prims_per_cycle``          at least 0.9     workload
``FIGURE return_to_tiler_cycles``         at most 11       latency
========================================  ===============  ==============

The workload run uses an indexed triangle-list mesh and gives the activity
for the power analysis. The unit benches of the return path and the injector
measure the two latencies at their own boundaries (6 and 5 cycles), and a
unit bench with a narrow serial runs across a wrap. The Murphi window model
checks the link restart down to the cycle of the first credit pulse, the
credits and the batch free rule, and the Murphi reuse model checks the L0 to
L3 pipeline with its bypass and stalls.

From release 1.1 a rotate run checks the core of every batch against the
rule of `Staging and dispatch`_, with each batch sent from a settled state,
in which no beat, return beat or credit pulse is in flight. It covers ties
at light load (96 draws of one batch, which must give every core 11 to 13
of them), masked cores, a reset in mid-run, cores without credit and uneven
loads. In release 1.1's bench its cores send their first credit two cycles
after the restart answer, which releases 1.0 and 1.1 need (see `Link
restart`_). Release 1.2's bench sends it in the cycle right after the answer.

From release 1.2 a credit run checks the first credits of a restart. Cores
send their first pulse in the answer's own cycle (dropped) and in each of
the three cycles after it (counted), and the bench holds the GWD's use of
credits to its own count. A core that grants a single credit in the cycle
right after the answer must receive all 12 batches sent while it is the
only enabled core. The run also covers a restart beat repeated until a core
out of reset answers, and resets of the GWD alone in mid-traffic, at each
edge from the one that samples the answer to the one that counts the pulse
after it. On release 1.1's RTL the run fails, and the single-credit core
gets no batch.

Every bench run first checks that ``WINDOW_BATCHES`` is at least
``REUSE_BATCHES`` + 3 (model finding M2) and that the bench's own copies of
the sizes are the design's. The bench also holds the bank and
primitive-queue macros to the rules of `Return and banks`_ and `Assembly`_
(one kind of bank access a cycle, each queue entry written once and read
once, no pointer beyond the free distance). It sees those pins through
watchers bound into the macro models (tb/gwd_macro_watch.sv). Sign-off's
main bench may not reach inside the design, so the watchers run in a second
bench of the same top (the workload and findings tests), which sign-off
counts for its bench and mutant checks but not at a release, and in the
simulator runs of ``make findings-fails``. Neither rule can be seen at the
ports: a spare read returns data that nothing takes, and an entry written
early is rewritten before it is read.

Unit connections
----------------

Every unit takes ``clk`` (``gpu_clk``) and ``rst``, the synchronous active-high
reset from ``gwd_sync``, and registers ``rst`` once more before use. Units
with clock gates also take ``scan_en``. ``BB`` is clog2(WINDOW_BATCHES) and
``SB`` is BB + 5. Pulses last one cycle.

Front end to back end:

============================  =========  ===========  =====================================================
signal                        width      from to      meaning
============================  =========  ===========  =====================================================
pq_wr_en                      8          assemble     write enable of each primitive-queue macro
                                         to primq
pq_wr_row                     8 x 8      assemble     row of each write
pq_wr_data                    8 x 34     assemble     entry of each write
iq_valid                      1          batches      the oldest batch not yet taken by the injector is
                                         to inject    closed and all its entries are written
iq_batch, iq_prims            BB, 6      batches      that batch and its primitive count, 0 to 32
iq_eod, iq_tag                1, 8       batches      it ends its draw, and the draw tag
iq_take                       1          inject       registered pulse: the injector took that descriptor
                                         to batches
done_valid, done_batch        1, BB      inject       pulse: every primitive of that batch has left the
                                         to batches   fetch stage (at once for a batch of no primitive)
clr_valid, clr_batch          1, BB      batches      pulse: clear the ready bits of that batch
                                         to banks     (the batch is opening again)
chk_batch                     BB         batches      batch whose ready bits are asked for
                                         to banks
chk_ready                     8 x 4      banks to     bank b bit i: ready bit of slot {chk_batch, 8i+b},
                                         batches      one cycle after chk_batch
vtx_returned                  8          return to    pulse: a beat 1 of core c was taken, so one vertex
                                         dispatch     of that core is complete
answer                        8          return to    pulse: a restart answer from core c
                                         dispatch
link_up                       8          dispatch     the restart of core c's link is done
                                         to return
============================  =========  ===========  =====================================================

The injector decides a take inside and reports it one cycle later on
``iq_take``, which leaves a register. The batch unit offers the next
descriptor from the cycle after the pulse, and the injector takes nothing in
the cycle of the pulse, so it takes at most one descriptor every two cycles.
That costs nothing at 32 primitives a batch, and limits a primitive limit of
1 to one primitive every two cycles.

Macro instance names
--------------------

=============================================  ==================  =====
path (as written in the RTL)                   macro               count
=============================================  ==================  =====
u_reuse/u_tag_<lane>_<way>/u_mem               fakeregfile_128x64  8
u_staging/u_stage_<k>/u_mem                    fakeram7_256x32     2
g_bank[<b>].u_bank/u_pos_lo/u_mem              fakeram_256x64      8
g_bank[<b>].u_bank/u_pos_hi/u_mem              fakeram_256x64      8
g_bank[<b>].u_bank/u_attr/u_mem                fakeram7_256x32     8
u_primq/u_queue_<k>/u_mem                      fakeram7_256x34     8
=============================================  ==================  =====

RTL freeze
----------

The RTL is frozen at commit d8cfe51. From then on every change of rtl/
needs a reason from a report, a review finding or a failing test, and its
commit message gives it.

=======================================  ==========================================
change after freeze                      reason
=======================================  ==========================================
clock gates on every macro clock, in     sign-off's static IR drop of 18.7% on VDD
the macro wrappers                       and 22.3% on VSS against 3%, with 147 mW
                                         of the 255 mW workload power in the
                                         macros' clock edges (review row P1)
=======================================  ==========================================

The outline stays the one below: the flow takes the die size from the
specification (``GWD_OUTLINE``) instead of sizing it from a later netlist.

The first estimate of the block was about 85,000 cells. Trial synthesis
gave about 72,000 at the largest accepted window (64 batches), and that is
the planned size. The design is neither padded up to the first estimate nor
cut down to a smaller window.

The frozen RTL synthesizes to 72,841 cells (20,955 registers), and 62%
starting utilization of cells, taps and macros over the core gives this
outline, which can now be fixed as the goal on ``die_area_um2``.

=========  ============  ============  ===============
area       width         height        area
=========  ============  ============  ===============
die        274.320 um    205.740 um    56,438.6 um2
core       268.920 um    200.340 um    53,875.4 um2
=========  ============  ============  ===============
