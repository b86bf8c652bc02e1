Phuket-GWD specification
========================

.. This file is extended section by section. The sections below fix the
   formats and the unit connections that every unit is written against.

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

Main parameters
---------------

=================  =======  ===================================================
parameter          value    reason
=================  =======  ===================================================
WINDOW_BATCHES     64       batches in the reorder window, accepted 16 to 64
REUSE_BATCHES      8        a hit reaches at most 7 batches behind the open one
free distance      9        batch b is freed when batch b + 9 has retired
SERIAL_BITS        16       batch serial in the tag entries
wrap threshold     2^16-256 the drain and sweep start when the open serial reaches it
staging depth      16       batches between the open batch and the dispatch head
return FIFO        8        beats per return port
dispatch credits   255      most credits counted for one core
restart repeat     256      cycles between restart beats until the answer
=================  =======  ===================================================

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
iq_take                       1          inject       pulse: the injector has taken that descriptor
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
