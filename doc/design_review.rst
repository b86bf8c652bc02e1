Phuket-GWD design review
========================

The plan was reviewed before any design work by reviewers who had no part
in it. They worked concrete cases through it and reported only faults that
they could show. Each row gives the failing case, the fix that is now part
of the specification, and the test or run that shows the fix holds. Rows S1
to S5 come from a second review of the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A mesh ends every batch on its 32nd primitive. With the primitive
       count taken after the lookup loop, the next group was looked up in a
       batch that should have closed, and primitives 33 and 34 overwrote
       entries 0 and 1 of the primitive queue.
     - serious
     - Both cuts are decided in L2. The primitive count follows from the
       topology and the lane positions, and each lane leaves L2 with its
       batch number.
     - run test=cuts (primitive-limit cuts at every lane position, limits 1
       to 4), Murphi reuse model
   * - R2
     - A fan of 600 triangles at 16 batches kept the centre in slot {0, 0}
       after batch 0 was freed. A strip with a primitive limit of 1 reached
       one batch beyond the free distance.
     - serious
     - The centre is looked up again in every fan group. A batch is freed
       when the batch REUSE_BATCHES + 1 later has retired, with the bound
       derived in the specification.
     - run test=cuts (fan longer than the window, strip with primitive
       limit 1, list with vertex limit 1), Murphi window model
   * - R3
     - A grid whose rows fall outside the reuse distance needs 1.01 new
       vertices a triangle. Staging writes won every cycle in which the
       lookup advanced, beats were read only while the input stalled, and
       the rate fell to 0.79 primitives a cycle.
     - serious
     - Each staging macro is read whenever it is not written, and the beat
       is built in flops. REUSE_BATCHES went from 4 to 8 to keep the reuse
       of rows up to about 200 triangles. The ceiling of one new vertex a
       cycle is stated.
     - run test=workload on a grid with long rows
   * - R4
     - The head check read the oldest unreleased primitive through a
       pipelined read, so each primitive was read again after its release
       and the rate was 0.5 a cycle.
     - serious
     - The head check reads ahead of the head, one new primitive a cycle,
       and restarts at the first one found not ready.
     - run test=workload, unit bench inject
   * - R5
     - A group held in L1 while the group ahead took two L2 cycles compared
       only against that group's allocations. It missed an allocation made
       three cycles earlier and allocated the same index twice.
     - minor
     - A group held in L1 repeats its tag read in its last L1 cycle. A
       double match takes the newer serial.
     - Murphi reuse model, run test=reuse (a three-miss group followed by a
       repeat)
   * - R6
     - The wrap sweep closed every port and dropped returns. A lost beat 1
       left its ready bit low and the window deadlocked. Groups in L0 and L1
       could also compare against stale tags after the wrap.
     - serious
     - The lookup drains before the sweep and only ``idx_ready`` is held
       low. Dispatch, returns and injection go on.
     - unit bench serial_wrap, Murphi window model
   * - R7
     - With ``tile_ready`` registered at its pin, the output register could
       not advance at the edge at which the tiler took a word. The rate was
       0.5 a cycle, or words were lost and repeated.
     - serious
     - ``tile_ready`` drives the output register's load enable and the
       fetch-queue pop directly, within its budget.
     - run test=tile_ready (random ready), run test=workload (ready held
       high)
   * - R8
     - A reset of the GWD alone in mid-traffic dropped beats without credit,
       so the cores' return credits leaked, and old beats could land in a
       reopened batch.
     - serious
     - Every core link restarts after reset. Both sides grant their credits
       as pulses, and returns from before the restart are ignored.
     - run test=reset (GWD reset alone in mid-traffic, with an access in
       the first cycle after reset), Murphi window model
   * - R9
     - An uncontended triangle on vertices 0, 8 and 16 of one batch needed
       three reads of one single-port bank and reached the tiler port in
       cycle 6, against a limit of 5.
     - serious
     - A vertex is read as soon as its ready bit is seen, and read data goes
       to the output register in one cycle, so the third read is at the port
       in cycle 5.
     - unit bench inject (three vertices in one bank), run test=latency
   * - R10
     - With the tile pins under the attribute pairs, the 513-bit output bus
       ran 100 um along the south band over macros, where M6 has about 656
       tracks for about 840 wires.
     - minor
     - The injector and the tiler output registers sit at the south centre
       over the tile pins, with the attribute and queue pairs on both
       sides.
     - placed layout picture and congestion map
   * - S1
     - The link opened at the core's first credit pulse after the restart.
       A pulse that the core sent just before it handled the restart looks
       the same, so the GWD counted a buffer that the core had dropped, and
       an old return beat could be written.
     - serious
     - The core answers the restart with a return beat that has bit 108
       set, needs no credit and comes before its new dispatch credits.
       Until it arrives, the GWD ignores that core's credit pulses and
       return beats.
     - run test=reset, Murphi window model
   * - S2
     - A restart beat that reaches a core still held in reset is lost, and
       that core's link never comes up.
     - serious
     - The GWD repeats the restart beat every 256 cycles until the answer
       arrives. A core out of reset answers within 64 cycles.
     - run test=core_reset (a core held in reset while the GWD restarts),
       Murphi window model
   * - S3
     - The drain started at the wrap itself. Groups still in the pipeline
       opened batches past 2^16 - 1, the serial wrapped with old entries
       still valid, and an entry written 65,536 batches earlier looked
       current.
     - serious
     - The drain and sweep start when the serial reaches 2^16 - 256, which
       covers every cut and draw boundary still in the pipeline. The serial
       restarts at 0 after the sweep.
     - unit bench serial_wrap
   * - S4
     - A draw whose last batch holds no primitive (97 list indices with
       index 96 in a new batch, or a draw of one or two indices) had no
       entry to carry the end-of-draw flag, and the tiler never saw
       ``draw_end``.
     - serious
     - The injector sends a tiler word with ``no_prim`` and ``draw_end``
       set after the draw's last primitive.
     - run test=draw_end, unit bench inject
   * - S5
     - After 64 short draws without a primitive the ring had wrapped, and
       the next primitive pointed to the same slots as the last one fetched.
       The injector reused the old vertex data.
     - serious
     - The injector forgets the previous primitive's fetched slots whenever
       it passes a batch that holds no primitive.
     - unit bench inject, run test=draw_end
   * - M1
     - The GWD is reset twice in quick succession. The answer to the
       restart beat sent after the first reset arrives after the second
       and is taken for the new answer, so the core later drops work and
       grants its credits twice.
     - serious
     - The first restart beat goes out only after the 128-cycle sweep, and
       every answer before it is dropped.
     - Murphi window model (variant without the rule fails), run
       test=findings, which fails with either part of the fix undone
       (make findings-fails)
   * - M2
     - With WINDOW_BATCHES of REUSE_BATCHES + 2, the forget rule of S5 is
       not enough and the tiler gets an old vertex.
     - minor
     - WINDOW_BATCHES must be at least REUSE_BATCHES + 3, which the range
       of 16 to 64 keeps. Every bench run checks the package at its start.
     - Murphi window model (window too small fails), the bench's package
       check, which fails on a window of REUSE_BATCHES + 2
       (make findings-fails)
   * - M3
     - Across a cut inside a group, a lane that repeats an earlier lane's
       index takes a slot one batch beyond the free distance.
     - serious
     - Each lane checks liveness against its own batch's serial, and a
       repeat takes the earlier slot only if it is live for that batch.
     - Murphi reuse model (variant without the rule fails), run
       test=findings, which fails with the fix undone on the dispatch
       count and on a queue entry beyond the free distance
       (make findings-fails)
   * - M4
     - The bypass of the last two allocations can hit an entry that a
       newer allocation has already replaced, so where cuts fall depends
       on pipeline bubbles.
     - minor
     - The bypass is merged into the read data by set and way before the
       compare.
     - Murphi reuse model, run test=findings, which fails with the plan's
       plain bypass with and without the bubble, and with a merge only of
       matching entries after the bubble (make findings-fails)
   * - M5
     - On meshes with rows of 128 quads or more, the second allocation of a
       cycle always replaces way 1 and overwrites live entries, and
       throughput falls to about 0.57 in the reference model.
     - serious
     - Write the new entry into the empty or older way. The bench mesh has
       rows of 96 quads and does not show it.
     - reference model (perf on rows of 256 quads), run test=findings,
       which fails with the fix undone (make findings-fails)
   * - M6
     - With the vertex cut placed before a new vertex that would exceed the
       limit, a fan centre that hits 7 batches back, followed by three new
       vertices at vertex limit 1, gives a primitive that points one batch
       beyond the free distance.
     - serious
     - The vertex cut falls right after the new vertex that fills the batch.
     - reference model; found by checking the specification against the
       models' cut rule; run test=findings, which fails with
       the fix undone, also on a queue entry beyond the free distance
       (make findings-fails)
   * - M7
     - A dispatch credit pulse that a core sends in the cycle right after
       its restart answer reaches the counter at the edge that sets
       ``link_up`` and is dropped, so a core that grants a single credit in
       that cycle is never sent a batch (releases 1.0 and 1.1).
     - serious
     - From release 1.2 the counter also opens on ``answer_station``.
     - Murphi window model with the restart timed, which fails with the
       counter of releases 1.0 and 1.1; run test=credit, which fails on
       release 1.1's RTL (make credit-bench-fails)
   * - B1
     - A return write won its bank over an injection read. On the grid mesh
       every primitive needs about one read, so each lost read cost a cycle
       at the tiler, and the rate was 0.85 against the 0.9 goal.
     - major
     - The read goes first and the write waits one cycle in its register.
     - run test=workload (0.936 primitives a cycle)
   * - B2
     - ``iq_take`` was a combinational ready and rose again for a descriptor
       already held, so an empty end-of-draw descriptor could be withdrawn
       untaken, and its ``no_prim`` word and done pulse were lost.
     - serious
     - ``iq_take`` leaves a register and reports the take of the cycle
       before.
     - unit bench inject
   * - P1
     - The first full sign-off run found a static drop of 18.7% on VDD and
       22.3% on VSS, against 3%, worst at the tag register files. Of the
       255 mW of workload power 147 mW came from the macros' clock edges,
       taken in every cycle whether a macro was enabled or not. Much of the
       rest of the drop lay in the macro grids' single-cut M5 to M8 stacks,
       in M8 straps that stopped short of an M9 strap over the macro, and
       in the 0.4 um M9 straps.
     - serious
     - Each macro's clock is gated by its enables (152 mW). The M9 straps
       are 0.96 um wide, an M8 tie runs over every rail and into the macro
       M8 straps of its net, the macro stacks have two cuts in V6 and V7,
       the macro M8 straps are 1.7 um wide and reach every M9 strap over
       the macro, the bump rows are offset so that both nets have a row at
       the tag band, and each pad feeds its straps along its length.
       Sign-off's drop is 2.46% on VDD and 1.35% on VSS.
     - sign-off ir, own check check-ir

Rows M1 to M6 come from the model checks and the reference model, after
the plan was fixed. Row M7 was found by the release 1.1 bench and then
reproduced by the window model once it timed the link restart. Rows B1 and B2 come from the benches, and row P1 from
the first full sign-off run.

Two points were noted without being counted as faults. An empty core mask
now keeps the previous mask. The kit's Verilog models of the macros OR each
write into the old word and model the register file as single-port, so the
project uses its own macro models.
