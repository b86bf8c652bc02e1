Third bench run
===============

The second bench run (runs, second bench run) left the workload at 0.85
primitives a cycle. Counting the cycles of its steady window showed that the
dispatcher was not the limit: no dispatch beat waited for a credit, and cores
6 and 7 stay idle because ties go to the lower core while cores 0 to 5 drain
between batches, which is the specified least-loaded rule. In all 630 cycles
with ``tile_valid`` low, the head primitive's vertices were ready but its bank
read had not come back. On the grid mesh almost every primitive needs one
bank read, all for vertex position 2 (3,585 of 3,623 grants), so that read
path runs at one a cycle with no slack, and a return write that took the bank
(574 cycles) cost a cycle that was never made up.

The bank now lets an injection read go first and holds the write one cycle in
its register. The injector's ``iq_take`` also leaves a register now, which
mends the empty end-of-draw descriptor that the injector bench lost. The
dispatcher sends the first restart beat after the tag sweep (model finding
M1), and the core model allows for it. The bench's wrap run now allocates
new vertices fast enough for the full 16-bit serial to wrap.

::

   FAIL  bench        14 of 15 items passed, 69 s
     fail pending/run/test=wrap: nothing fails under the pending row
       gwd:bench:run/test=wrap: remove the row
   figures: bench_tiler_prims_per_cycle=0.936 bench_cycles=5441
            bench_return_to_tiler_cycles=8

The only failure was the stale pending row, which was then removed.

=============================  =============  ==========  ==========
figure                         goal           before      after
=============================  =============  ==========  ==========
tiler primitives per cycle     at least 0.9   0.850       0.936
workload cycles                n/a            6,021       5,441
worst return to tiler latency  at most 11     8 cycles    8 cycles
runs passing                   all            10 of 11    11 of 11
injector unit bench            pass           fail        pass
=============================  =============  ==========  ==========

A strict read priority gave 0.968 but can hold a write for ever; we kept the
one-cycle bound. Per-bank read scheduling in the injector alone gave 0.860
for about 5,000 more cells and was not kept. The second allocation way rule
(model finding M5) and the reuse loop's timing were not part of this run.
