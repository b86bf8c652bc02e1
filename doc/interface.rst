Phuket-GWD interface
====================

The geometry work distributor (GWD) has one clock, ``gpu_clk``, and one
reset, ``gpu_rst_n``. Every functional input is sampled by a register right
at its pin and every functional output comes straight from a register, with
the single exception of ``tile_ready`` (see `Tiler link`_). All transfers
happen on the rising edge of ``gpu_clk``. Bit 0 is the least significant bit
of every field.

Ports
-----

=================  =====  =====  =================================================
port               dir    width  use
=================  =====  =====  =================================================
gpu_clk            in     1      clock, 0.952 ns in mode func, 10 ns in mode shift
gpu_rst_n          in     1      reset, active low, asynchronous at the pin
idx_valid          in     1      index group or configuration packet offered
idx_ready          out    1      the GWD takes the offered word at this edge
idx_data           in     128    four 32-bit indices, or a configuration packet
idx_cfg            in     1      ``idx_data`` is a configuration packet
idx_last           in     1      this group ends the draw
idx_keep           in     4      valid lanes of the group
disp<c>_valid      out    1      dispatch beat to core c (c = 0 to 7)
disp<c>_data       out    96     dispatch beat
disp<c>_credit     in     1      core c frees one dispatch beat buffer
ret<c>_valid       in     1      return beat from core c
ret<c>_data        in     110    return beat
ret<c>_credit      out    1      the GWD frees one return beat buffer for core c
tile_valid         out    1      tiler word offered
tile_ready         in     1      the tiler takes the offered word at this edge
tile_data          out    512    tiler word
scan_en            in     1      scan shift enable, also the test enable of every clock gate
scan_in            in     16     scan chain inputs
scan_out           out    16     scan chain outputs
=================  =====  =====  =================================================

In mode func ``scan_en`` is 0, ``scan_in`` is ignored and ``scan_out`` shows
the last register of each chain, which has no meaning there. In the RTL,
before the chains are stitched, ``scan_out`` is 0.

Index link
----------

The input assembler offers a word with ``idx_valid`` and holds it, unchanged,
until an edge at which ``idx_ready`` is 1. ``idx_ready`` is a registered
output, so the GWD keeps a two-entry skid buffer behind the pin registers.
``idx_ready`` is 0 while the GWD is in reset, during the tag sweep that
follows reset, and during the drain and sweep of a serial wrap (see the
specification, Reuse lookup).

Index groups
~~~~~~~~~~~~

With ``idx_cfg`` at 0 the word is an index group. Lane l holds the 32-bit
index ``idx_data[32*l+31 : 32*l]`` and is valid when ``idx_keep[l]`` is 1.
Lanes are taken in order from lane 0, and the group ends at its first lane
whose keep bit is 0, so the lanes after it are ignored even when their keep
bits are set (``idx_keep`` = 1011 carries lanes 0 and 1). A group with no
valid lane is legal and is used to end a draw with ``idx_last``.

A draw is the run of groups from the first group after a configuration packet
or after a group with ``idx_last``, up to and including the next group with
``idx_last``. A configuration packet that arrives while a draw is open (some
group taken since the last ``idx_last``) ends that draw first, exactly as a
group with no valid lane and ``idx_last`` would have.

A group may repeat an index, within itself or across groups. Reuse is only a
saving, so the primitive stream at the tiler is the same whether or not a
repeated index is found in the reuse cache.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

With ``idx_cfg`` at 1 the word is a configuration packet. ``idx_keep`` and
``idx_last`` are ignored. The packet takes effect at the next draw.

===========  ================  ==========================================================
bits         field             meaning
===========  ================  ==========================================================
1:0          topology          0 triangle list, 1 triangle strip, 2 triangle fan, 3 is taken as 0
7:2          (reserved)        ignored
13:8         vertex_limit      most new vertices in one batch, 1 to 32; 0 and 33 to 63 give 32
15:14        (reserved)        ignored
21:16        prim_limit        most primitives in one batch, 1 to 32; 0 and 33 to 63 give 32
23:22        (reserved)        ignored
31:24        core_mask         enabled cores, bit c for core c; 0 keeps the previous mask
39:32        draw_tag          copied into the header of every tiler word of the draw
127:40       (reserved)        ignored
===========  ================  ==========================================================

After reset the configuration is a triangle list, both limits at 32, every
core enabled and draw tag 0. A change of ``core_mask`` applies to every
batch whose core is chosen from the cycle after the edge at which the packet
is taken. Batches closed before the packet may go out under either mask, so the
order of a mask change against those batches is free. A batch already sent,
or being sent, to a core that the packet disables completes on that core and
its returns are taken as usual.

Primitives
~~~~~~~~~~

Positions k count the indices of a draw from 0, in order.

- List: primitive j is (k = 3j, 3j+1, 3j+2). One or two indices left at the end
  of the draw form no primitive.
- Strip: for each k of 2 and more, primitive k-2 is (k-2, k-1, k) for even k
  and (k-1, k-2, k) for odd k, so that every triangle keeps its winding.
- Fan: index 0 is the centre, and for each k of 2 and more the primitive is
  (0, k-1, k).

A draw of fewer than three indices, or one whose last batch holds no
primitive, still sends its end-of-draw flag (see `Tiler link`_).

Dispatch link
-------------

The GWD sends each batch to one core as beats of two new vertices. A beat is
sent with ``disp<c>_valid`` for one cycle and costs one dispatch credit, except
the restart beat, which costs none. The GWD never sends a beat without a
credit. Each pulse of ``disp<c>_credit`` (1 for one cycle) grants one credit.
The GWD counts up to 255 credits for each core, so a core may grant any
number of beat buffers up to 255. More outstanding credits than 255 is a
protocol error of the core.

===========  ==========  ===============================================================
bits         field       meaning
===========  ==========  ===============================================================
31:0         index0      index of the first vertex of the beat
63:32        index1      index of the second vertex, when valid1 is 1; else 0
74:64        slot0       slot of the first vertex, {batch[5:0], vertex[4:0]}
75           valid1      the beat carries a second vertex, whose slot is slot0 + 1
76           batch_end   last beat of the batch
77           restart     link restart beat; every other field is 0
85:78        draw_tag    the draw tag of the batch
95:86        (zero)      always 0
===========  ==========  ===============================================================

A slot is {batch, vertex}. The batch field counts the batch in the window
ring (0 to WINDOW_BATCHES - 1) and the vertex field the new vertex within the
batch (0 to 31). With WINDOW_BATCHES below 64 the high batch bits are 0.
After reset the first batch takes ring position 0. The beats of one batch go to one core, in vertex order, and the beats of
different batches to one core go in batch order. A core may shade and return
the vertices of its work in any order.

Core choice
~~~~~~~~~~~

A core is eligible for a batch when it is enabled in ``core_mask``, its link
is up and it holds at least one dispatch credit. The batch goes to the
eligible core with the fewest outstanding vertices (vertices dispatched to
it and not yet returned), with the counts as they stood in the cycle before
the choice. Release 1.0 gives a tie to the lower core number. From release
1.1 a tie goes to the first tied core after the core that took the previous
batch, with core 0 following core 7, and the first tie after reset counts
from core 7, so it goes to core 0 when core 0 is among the tied cores.

For example, with cores 2, 5 and 6 eligible and idle and every other core
busy or masked, a batch that follows one on core 5 goes to core 6 (release
1.0: core 2), and a batch that follows one on core 6 goes to core 2.

The outstanding counts are internal, so the core of a batch can be predicted
at the ports only from a settled state, in which no beat, return beat or
credit pulse is in flight. Ports, beats, credits, the order of beats on a
link, throughput and latencies are unchanged from release 1.0.

Return link
-----------

A core returns each vertex as two beats. Beat 0 carries x, y and the
attribute handle, and beat 1 carries z and w. Beat 1 of a vertex must follow
its beat 0 on the same link. Beats of other vertices may come between them.
Each beat costs one return credit, except the restart answer. Each pulse of
``ret<c>_credit`` grants one credit. The GWD grants 8 credits for each core
after the link restart, and one more each time it frees a buffer.

===========  ==========  ===============================================================
bits         field       meaning
===========  ==========  ===============================================================
95:0         payload     beat 0: x in 31:0, y in 63:32, attribute handle in 95:64;
                         beat 1: z in 31:0, w in 63:32, 95:64 ignored
106:96       slot        the slot that the dispatch beat gave the vertex
107          beat        0 or 1
108          answer      restart answer: no credit, every other field ignored
109          (ignored)
===========  ==========  ===============================================================

A beat for a slot that holds no outstanding vertex, or a second beat 1 for a
vertex that is already complete, is a protocol error of the core. The GWD
does not detect it, and the ready bit and position of that slot then follow
the last write.

Several return beats for slots of one bank can arrive in one cycle, on
different links. Each bank writes one beat a cycle, so the others wait in
their port FIFOs. The bank serves the waiting links in a fixed rotation. The
order in which beats of different links are written is free, because each
slot has one owner. When a return write and an injection read meet at a bank, the read goes
first and the write waits one cycle in the bank, which takes no other beat
meanwhile. A write that has waited goes first in the next cycle, and a read
that meets it waits one cycle. A ready bit can therefore be set one cycle
later under contention. A slot is only read after its ready bit is set, which is after
both its beats have been written.

Link restart
~~~~~~~~~~~~

Every core link restarts after each reset of the GWD, and both sides keep no
credit across it.

1. While the GWD is in reset, all its outputs are 0 and it ignores every
   input but ``gpu_rst_n`` and ``scan_en``.
2. After reset the GWD has no dispatch credit and grants no return credit. It
   sends the first restart beat on every dispatch link (``disp<c>_valid``
   with bit 77 set) once the tag sweep that follows reset has ended, three
   cycles after ``idx_ready`` first rises, and repeats it every 256 cycles
   until that core's answer arrives. An answer that arrives before the first
   restart beat is dropped.
3. A core that receives a restart beat drops all work from before it, sets
   its return credits to 0, sends one return beat with the answer bit (108)
   set, and only then grants its dispatch credits, the first at the earliest
   in the cycle after the answer. It needs no credit to send the answer, and
   it takes a restart beat even when all its buffers are full. A core that is out of reset answers within 64 cycles of the
   restart beat, so a restart beat that reaches a core still in reset is
   repeated until the core can answer.
4. Until the answer arrives, the GWD ignores every ``disp<c>_credit`` pulse
   and every return beat from that core. Credit pulses and beats that the
   core sent before it handled the restart are therefore dropped.
5. After the answer the GWD counts the core's credit pulses and grants its
   8 return credits, one pulse a cycle. The link is then up.

Release 1.2 counts every credit pulse from the cycle right after the answer
on, as step 5 says. Releases 1.0 and 1.1 drop a pulse sent in that cycle
and count from the second cycle after the answer (Phuket-GWD
specification, Link restart).

An answer beat that arrives while the link is already up is ignored. A core
that is reset alone, while the GWD keeps running, must be followed by a reset
of the GWD, because only the GWD starts a restart.

Tiler link
----------

The GWD offers a word with ``tile_valid`` and holds it until an edge at which
``tile_ready`` is 1. ``tile_ready`` may be 1 while ``tile_valid`` is 0, and
then nothing is transferred. ``tile_ready`` is not registered at its pin. It
drives the load enable of the tiler output register directly, so a word can
be taken every cycle while ``tile_ready`` stays 1. The tiler must drive
``tile_ready`` within its 430 ps output budget.

==========  =========  =============================================================
bits        field      meaning
==========  =========  =============================================================
159:0       vertex 0   x in 31:0, y in 63:32, z in 95:64, w in 127:96, attribute in 159:128
319:160     vertex 1   the same fields
479:320     vertex 2   the same fields
495:480     prim_num   number of the primitive in its draw, from 0, modulo 65,536
503:496     draw_tag   the draw tag of the draw
509:504     (zero)     always 0
510         no_prim    the word carries no primitive; vertices and prim_num are 0
511         draw_end   the last word of the draw
==========  =========  =============================================================

Words leave in API order: the primitives of each draw in the order of their
positions, and draws in the order in which they were taken. The last
primitive of a draw carries ``draw_end``. When a draw has no primitive in its
last batch (a list of 97 indices whose index 96 is the first of a new batch,
or a draw of one or two indices), its last primitive goes without
``draw_end``, and a word with ``no_prim`` and ``draw_end`` follows it. A draw
with no index at all still ends with such a word. A ``no_prim`` word carries
the draw's ``draw_tag``.

Reset
-----

``gpu_rst_n`` is synchronized inside the GWD by two registers, and one more
register stage in the synchronizer and one in each unit carry it to the
registers, which are first reset at the fifth rising edge after the pin
falls.
Its minimum length at the pin is 4 cycles of ``gpu_clk`` in mode func.
After the pin rises, the GWD leaves reset within 4 cycles and then clears the
tag tables, which takes 128 cycles, while ``idx_ready`` stays 0. Outputs other
than ``idx_ready`` are valid from the first cycle after reset, but no restart
beat is sent until the sweep has ended.

Every output is 0 in reset, and the configuration returns to its reset
values, so the input assembler sends a configuration packet again and
resumes at a draw boundary. No port takes a transfer while the logic behind
it is in reset. A reset of the GWD alone, with the cores and the tiler
running, drops the work in flight inside the GWD. The link restart makes sure
that no credit is lost and no stale return is written. A tiler word that was
offered when reset began is withdrawn, so the tiler sees each draw whose
words had started before reset cut short and without ``draw_end``.

Registers visible at the ports
------------------------------

The GWD has no register that is read or written over a port. The state that
decides what the ports show is the configuration below, set by configuration
packets and by reset.

==============  =====  ==================  ==============================================
register        width  reset               set by
==============  =====  ==================  ==============================================
topology        2      0 (list)            configuration packet, from the next draw
vertex_limit    6      32                  configuration packet, from the next draw
prim_limit      6      32                  configuration packet, from the next draw
core_mask       8      all ones            configuration packet with a nonzero mask
draw_tag        8      0                   configuration packet, from the next draw
==============  =====  ==================  ==============================================

Shared resources and their order
--------------------------------

===============================================  ============================================================
case                                             outcome
===============================================  ============================================================
two return beats for one bank in one cycle       one is written, the other waits in its FIFO; order free
a return write and an injection read, one bank   the read goes first, the write waits one cycle
two allocations in one tag set in one cycle      the first to the empty or older way, the second to the other
a group repeating an index                       the later lane takes the earlier lane's slot
a lookup hitting a slot written in that cycle    the hit is taken from the bypass, never from the stale tag
tile_ready with tile_valid at 0                  nothing is transferred
an empty core mask                               the previous mask stays
every enabled core without credit                the batch waits; no beat is sent without a credit
eligible cores tied at the fewest outstanding    from 1.1 the first after the previous batch's core (1.0: the
                                                 lowest-numbered), see `Core choice`_
a core disabled with batches in flight           those batches complete and their returns are taken
credit pulse before the restart answer           ignored
return beat before the restart answer            ignored, neither written nor credited
===============================================  ============================================================
