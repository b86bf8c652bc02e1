Phuket-GWD integration
======================

The geometry work distributor (GWD) is placed between the two shader-core
columns. Cores 0 to 3 face its west edge and cores 4 to 7 its east edge, the
input assembler abuts its north edge and the tiler sits below its south
edge. The GWD is one flat block with one clock, ``gpu_clk``, and one reset,
``gpu_rst_n``. Every link signal is registered right at the GWD's pin, with
the single exception of ``tile_ready``, so each link is a register-to-register
path shared between the GWD and its neighbour, and each crossing takes one
cycle.

What is seen at the ports is specified in Phuket-GWD interface. This page
gives what the cores, the tiler and the chip must do to match it, and how
to load the hand-off views. Every figure here is measured on the routed
layout of release 1.3 after the post-route ECO, on the frozen outline of
274.320 x 205.740 um, unless it names another release. The 1.15 GHz speed
grade (releases 2.0 and 2.1) has its own section, `1.15 GHz speed grade`_,
with its targets, and `Releases 1.0 to 1.2 and 2.0`_ gives what differs on
the releases before 1.3 and 2.1.

Core links
----------

Each core c has a dispatch link (``disp<c>_valid``, ``disp<c>_data[95:0]``
out, ``disp<c>_credit`` in) and a return link (``ret<c>_valid``,
``ret<c>_data[109:0]`` in, ``ret<c>_credit`` out). Both links spend one
credit per beat. The receiver of the beats grants credits as one-cycle
pulses on the credit wire, and the sender never sends a beat without a
credit. The fields of both beats are given in Phuket-GWD interface, Dispatch
link and Return link.

A core must register every link input at its pin and drive every link output
straight from a register. The GWD does the same, and the two 476 ps budgets
of a core link add up to the whole period (see `Port budgets`_).

Dispatch credits
~~~~~~~~~~~~~~~~

A core grants one credit for each dispatch beat buffer that it frees. The
GWD counts up to 255 credits for each core, and more outstanding credits than
that is a protocol error of the core.

The dispatch credit loop is 8 cycles long for a core that pulses
``disp<c>_credit`` in the cycle after it samples the beat (Phuket-GWD
specification, Credit loops). Such a core must grant at least 8 credits to
take one beat a cycle. Every extra cycle that a core takes between sampling a
beat and pulsing its credit adds one credit to that figure. Staging gives at
most one new vertex a cycle over a long run, which is half a beat, so 4
credits hold the average rate. We ask for 8 so that the credit loop never
holds back a beat that staging has ready.

Return credits
~~~~~~~~~~~~~~

After the link restart the GWD grants each core 8 return credits, one pulse
a cycle, and one more each time a beat leaves that core's return FIFO. The
core spends one credit on every return beat except the restart answer. The
return loop is 6 cycles for a core that loads its beat register in the cycle
after it registers the credit pulse. The two spare credits cover up to two
more cycles, so a core keeps one beat a cycle going as long as its beat
register is loaded within three cycles of registering the credit.
Releases 1.0 to 1.2 and 2.0 send each pulse one cycle later (see
`Releases 1.0 to 1.2 and 2.0`_).

Beat order
~~~~~~~~~~

=====================================================================  ==========
rule                                                                   link
=====================================================================  ==========
the beats of a batch go to one core in vertex order, the last with     dispatch
``batch_end`` (bit 76)
batches sent to one core arrive in batch order                         dispatch
a beat with ``valid1`` (bit 75) carries a second vertex in slot        dispatch
``slot0`` + 1
a restart beat (bit 77) costs no credit and has every other field 0    dispatch
each vertex comes back as two beats on its own core's return link      return
beat 1 (z, w) follows beat 0 (x, y, attribute handle) on that link     return
beats of other vertices may come between beat 0 and beat 1             return
vertices may come back in any order, within and across batches         return
both beats repeat the slot that the dispatch beat gave the vertex      return
=====================================================================  ==========

A beat for a slot that holds no outstanding vertex, or a second beat 1 for a
complete vertex, is a protocol error that the GWD does not detect. The slot
then holds whatever was written last, and the tiler can get wrong positions.

Tiler link
----------

The GWD offers a word with ``tile_valid`` and holds it until an edge at which
``tile_ready`` is 1. ``tile_ready`` may be 1 while ``tile_valid`` is 0. It is
not registered at its pin, because it drives the load enable of the output
register and the pop of the fetch queue directly, so a word can leave every
cycle while ``tile_ready`` stays 1.

The tiler must drive ``tile_ready`` to the GWD pin within 430 ps of the mean
clock arrival. After that budget and the 30 ps setup uncertainty, about
490 ps remain for the buffer tree inside the GWD to the 513 load enables of
the output register and to the fetch-queue pop. Note that ``tile_valid``
may reach the pin as late as 522 ps (952 - 430) after the clock, so
``tile_ready`` can't be derived from ``tile_valid`` or ``tile_data`` in the
same cycle. It must come from the tiler's own state, for example a register
that says whether its input buffer has room.

Words leave in API order. The word layout, ``draw_end`` and the ``no_prim``
words that end a draw without a primitive are given in Phuket-GWD interface,
Tiler link.

Port budgets
------------

Budgets are external delays counted from the mean clock arrival at the
registers. For a GWD input, the neighbour's clock-to-output and the wire to
the GWD pin must fit in the budget. For a GWD output, the wire from the pin
and the neighbour's input path up to its register, setup included, must fit.

=================  =================  ============  ============
ports              neighbour          GWD input     GWD output
=================  =================  ============  ============
``idx_*``          input assembler    380 ps        380 ps
``disp<c>_*``      core c             476 ps        476 ps
``ret<c>_*``       core c             476 ps        476 ps
``tile_*``         tiler              430 ps        430 ps
``scan_*``         test access        4 ns          4 ns
=================  =================  ============  ============

The figures are for mode func, and the link ports keep them in mode shift.
The ``scan_*`` figure is for mode shift. In mode func the scan ports have
476 ps, because the last flop of each chain is also a functional register.

Hold is checked with a minimum external delay of 0 ps in both directions, so
each side must meet hold on its own half of a link. The block's checks
assume a ``BUFx2_ASAP7_75t_L`` driving every input, ``gpu_clk`` and
``gpu_rst_n`` included, and 4 fF on every output. A neighbour should drive
at least that strongly and load each output no more. ``gpu_rst_n`` has no
budget (see `Reset`_).

Clock
-----

==================================  ==================================
item                                value
==================================  ==================================
clock                               ``gpu_clk``, rising edge only
period                              0.952 ns in mode func, 10 ns in
                                    mode shift
insertion delay, pin to registers   at most 380 ps
skew                                within 60 ps
setup and hold uncertainty          30 ps and 8 ps, both modes
setup corner                        SS, 0.63 V, 100 C, with OCV
hold corners                        SS and FF (0.77 V, 0 C)
pin                                 north edge, just west of the centre
==================================  ==================================

The tree is rooted at the die centre and fed from the pin. The cores and the
tiler build their own trees to the same insertion delay, so the mean arrival
at the registers is the same on both sides of every link and the links close
without extra margin. The chip must therefore deliver ``gpu_clk`` to the
clock pins of the GWD, the cores and the tiler in phase.

The measured tree, from the ``gpu_clk`` pin to the register clock pins,
is below. The mean arrival is the figure that the neighbours build to, and
the one from which the port budgets count. The spread is from the earliest
to the latest register, and the skew is the own check's figure over every
sink (Phuket-GWD specification, Clocking).

======  =============  ==============  ============  =======
corner  mean arrival   earliest        latest        skew
======  =============  ==============  ============  =======
SS      296.4 ps       275.5 ps        317.3 ps      54.9 ps
FF      186.6 ps       174.2 ps        199.1 ps      37.0 ps
======  =============  ==============  ============  =======

Release 1.0's mean arrival was 293.6 ps at SS and 186.2 ps at FF. If the
neighbours' mean arrival differs from the GWD's, the chip must
deliver the clock earlier to the block with the longer tree, by the
difference, because otherwise the difference comes out of the link budgets.

There is no other clock, and no clock leaves the block. The clock gates
inside use ``scan_en`` as their test enable and need nothing from the chip.

Pins
----

The cores and the tiler adopt this pin order and place their own link pins
in the same order along the facing edge, so that every link runs straight
across. Pins alternate between two layers along each edge, each on its own
tracks. The table gives die coordinates in um on the frozen die of
274.320 x 205.740 um, with the origin at the south-west corner. Every
release has the pins of release 1.0's layout, and the post-route ECO moves
no pin. Every port's layer, centre and width, in order along
its edge, is in the generated pin list ``doc/pins.csv`` (``make report-pins``).

.. list-table::
   :header-rows: 1
   :widths: 8 24 54 14

   * - edge
     - span (um)
     - pins, in order
     - layers
   * - west
     - core 0, y = 201.74 to 162.98
     - ``disp0_valid``, ``disp0_data[0]`` to ``[95]``, ``disp0_credit``,
       ``ret0_valid``, ``ret0_data[0]`` to ``[109]``, ``ret0_credit``,
       north to south, 0.184 um apart
     - M4 and M6
   * - west
     - core 1, y = 162.98 to 124.22
     - the same order for core 1
     - M4 and M6
   * - west
     - core 2, y = 124.22 to 85.46
     - the same order for core 2
     - M4 and M6
   * - west
     - core 3, y = 85.46 to 46.70
     - the same order for core 3
     - M4 and M6
   * - east
     - cores 4 to 7, the same spans as cores 0 to 3
     - the same order, core 4 northmost
     - M4 and M6
   * - north, west third
     - x = 41.96 to 49.50
     - ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``,
       west to east
     - M5 and M7
   * - north, centre
     - x = 123.80 to 150.10, 0.192 um apart
     - ``idx_valid``, ``idx_ready``, ``idx_cfg``, ``idx_last``,
       ``idx_keep[0]`` to ``[3]``, ``idx_data[0]`` to ``[59]``,
       ``gpu_rst_n`` (x = 136.86), ``gpu_clk`` (x = 137.04),
       ``idx_data[60]`` to ``[127]``, west to east
     - M5 and M7
   * - north, east third
     - x = 224.84 to 232.34
     - ``scan_in[8]`` to ``[15]``, ``scan_out[8]`` to ``[15]``, west to east
     - M5 and M7
   * - south, centre
     - x = 112.52 to 161.81, 0.096 um apart
     - ``tile_valid``, ``tile_ready``, ``tile_data[0]`` to ``[511]``, west to
       east
     - M5 and M7

Each side edge carries its links from 4 um below the north die edge down to
46.7 um above the south die edge, in four equal segments of 210 pins, core 0
and core 4 in the northmost. That keeps the link pins off the south band,
whose macros leave no room for link registers. The index, clock and reset
pins sit around the centre of the north edge (x = 137.16), each scan group
is spread over 8 um in the middle of an outer third, and the tiler pins are
centred on the south edge.

Power
-----

The grid is fed from flip-chip bumps in a staggered array, one supply pair
(``VDD``, ``VSS``) for the whole block. The ``VDD`` bumps sit on a 50 um
grid centred on the die in x, with their rows 12.5 um above the die centre
and its multiples of 50 um, and the ``VSS`` bumps on the same grid shifted
by 25 um in x and in y. Each bump has a 16 um pad that lands on the block's
own M9 straps of its net, which are the supply pins of the abstract.

=====  =====================================  ===============================
net    x (um)                                 y (um)
=====  =====================================  ===============================
VDD    37.16, 87.16, 137.16, 187.16, 237.16   15.37, 65.37, 115.37, 165.37
VSS    12.16, 62.16, 112.16, 162.16, 212.16,  40.37, 90.37, 140.37, 190.37
       262.16
=====  =====================================  ===============================

That is 20 ``VDD`` and 24 ``VSS`` bumps. The figures below are sign-off's,
on the workload of the top testbench in mode func at 0.7 V.

=================================  ==================================
item                               value
=================================  ==================================
supply                             0.7 V, one domain
workload power                     152.7 mW, of which 131.9 mW in
                                   the macros
static IR drop, workload           2.48% (17.4 mV) on ``VDD``, 1.32%
                                   (9.2 mV) on ``VSS``, limit 3%
                                   (21 mV) per rail
current                            about 218 mA per rail, 11 mA per
                                   ``VDD`` bump and 9 mA per ``VSS``
                                   bump
=================================  ==================================

The macro figure is pessimistic by about 45 mW (Phuket-GWD specification,
Power). The whole 3% is spent inside the GWD, from the bumps to the cell
and macro pins, so any drop in the package and the bumps themselves is
outside that budget and must be carried by the chip.

Signals route on M1 to M7 and the grid uses M8 and M9, so no layer over the
block is free for chip routing.

Test
----

======================  ==============================================
item                    value
======================  ==============================================
chains                  16, from ``scan_in[k]`` to ``scan_out[k]``
chain length            balanced within one flop, 1,309 or 1,310
                        flops each (20,955 flops)
shift                   mode shift, ``scan_en`` at 1, ``gpu_clk`` at
                        10 ns (100 MHz), about 13 us per load
``scan_en`` in func     0
clock gates             ``scan_en`` is their test enable, so every gate
                        is open during shift
======================  ==============================================

Every flop is a scan flop, and the chains are stitched by placement, so
their order is known only from the routed netlist. With ``scan_en`` at 0 the
block is timed as in mode func, so a capture clock of up to 1.05 GHz is
covered. In mode func each ``scan_out`` pin follows the last flop of its
chain and toggles with functional data, and the chip must not use it
outside test. The 42 macros are not on the chains, and the GWD has no
memory test logic.

Reset
-----

================================  ==============================================
item                              value
================================  ==============================================
pin                               ``gpu_rst_n``, active low, asynchronous at the
                                  pin on both edges
minimum length                    4 cycles of ``gpu_clk``, with the clock running
registers first reset             at the fifth rising edge after the pin falls
outputs in reset                  all 0
out of reset                      within 4 cycles after the pin rises
tag sweep                         128 cycles after that, with ``idx_ready`` at 0
================================  ==============================================

The pin passes a two-stage synchronizer, and every flop has a synchronous
reset, because the kit's scan flops have no asynchronous one. The chip's
reset needs no timing relation to ``gpu_clk``, but the clock must run for
the whole pulse. The first restart beat goes out once the tag sweep has
ended, three cycles after ``idx_ready`` first rises.

A reset of the GWD alone
~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the GWD alone, with the cores and the tiler running, drops all
work in flight inside the GWD. The link restart makes sure that no credit is
lost and no stale return is written.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - neighbour
     - what it sees
     - what it must do
   * - input assembler
     - ``idx_ready`` at 0 through the reset and the tag sweep, and the
       configuration back at its reset values
     - send a configuration packet again and resume at a draw boundary
   * - core c
     - a restart beat on ``disp<c>``, repeated every 256 cycles until its
       answer arrives
     - answer as described in `Link restart`_
   * - tiler
     - the word offered when the reset began is withdrawn, and every draw
       whose words had started ends without ``draw_end``
     - accept a draw cut short in this way

=================  ====================
configuration      value after reset
=================  ====================
topology           0 (triangle list)
vertex_limit       32
prim_limit         32
core_mask          all ones
draw_tag           0
=================  ====================

Link restart
~~~~~~~~~~~~

After each reset the GWD holds no dispatch credit, grants no return credit
and sends a restart beat (bit 77 set) on every dispatch link. A core that
receives a restart beat must take it even with all its buffers full, and
then do the following, in order:

1. drop all work from before the restart beat and set its return credits
   to 0,
2. send one return beat with the answer bit (108) set, which needs no
   credit, within 64 cycles of the restart beat,
3. grant its dispatch credits, the first at the earliest in the cycle
   after the answer,
4. count the 8 return credits that the GWD then grants, one a cycle.

Releases 1.0 and 1.1 drop a dispatch credit pulse sent in the cycle right
after the answer, so a core that works with one of them must send its first
credit two or more cycles after the answer. From release 1.2 that pulse is
counted and the rule no longer applies (Phuket-GWD specification, Link
restart).

The GWD ignores the core's credit pulses and return beats until the answer
arrives, so anything that the core sent before it handled the restart is
never counted or written. The 64-cycle answer matters because the restart
beat is repeated every 256 cycles until the answer arrives. A repeat that
reached a core which had already answered would make it drop its work and
grant its credits a second time.

The GWD and the cores may leave reset in any order. A restart beat that
reaches a core still in reset is lost and repeated 256 cycles later. A core
whose link is not up holds no credit and is never chosen for a batch, so the
GWD works with the cores that have answered. A core that is reset alone,
while the GWD keeps running, must be followed by a reset of the GWD,
because only the GWD starts a restart. That reset drops the work of every
core.

The GWD does not see a reset of the tiler, so the tiler must hold
``tile_ready`` at 0 while it is in reset, or a word is lost.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` from the database
of the post-route ECO. The LEF and both timing models are also committed in
``views/``, and sign-off checks that they equal the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - view
     - files
     - content
   * - layout
     - ``gwd.gds``
     - the routed block merged with the kit's cell layouts. The kit's macros
       have no layout, so each of the 42 stands as an empty cell of its own
       name.
   * - abstract
     - ``gwd.lef``
     - outline, signal pins as in `Pins`_, the M9 straps of ``VDD`` and
       ``VSS`` as supply pins, and obstructions on M1 to M9 with each pin
       cut out
   * - timing model
     - ``gwd_SS.lib``, ``gwd_FF.lib``
     - arcs at the pins in mode func, at SS (0.63 V, 100 C) and at FF
       (0.77 V, 0 C), each written with that corner alone loaded
   * - netlist
     - ``gwd.v``, ``gwd_physical.v``
     - the routed netlist with the scan chains and the clock tree, without
       and with the filler, tap and decap cells
   * - parasitics
     - ``gwd_SS.spef``, ``gwd_FF.spef``
     - the routed nets, extracted with the kit's rules (one model serves
       both corners)
   * - constraints
     - ``gwd_<mode>_<corner>.sdc``
     - func and shift at SS and FF, with every port budget as a number
       counted from the measured mean arrival, sourcing no other file

To time the chip on the models, read ``gwd.lef`` with the other LEFs and
``gwd_SS.lib`` or ``gwd_FF.lib`` with the corner's cell libraries, one
corner per session, and instantiate ``gwd`` from the chip's netlist. For
flat timing, read ``gwd.v`` and the corner's SPEF with ``read_spef -path``
on the GWD's instance. Note the following when the models are used.

* The models carry no on-chip variation. The block is signed off with
  derates of 0.95 and 1.05 on cells and wires (0.90 and 1.10 on the
  macros), so the chip must set the same derates on the GWD's instance.
  Without them, on release 1.0's layout, the models' clock-to-output arcs
  read up to 30 ps early on late paths and up to 28 ps late on early ones
  at SS, which makes hold at
  the neighbours' inputs look better than it is.
* The models are written without the port drivers that the block's own
  checks assume, so the chip times each link with its real driver.
* ``gpu_rst_n`` is bounded inside the block by a maximum delay that ignores
  the clock latency. A Liberty arc cannot say that, so the models give it
  an ordinary setup arc to the synchronizer, which differs from the block's
  bound by the synchronizer's clock latency (288 ps at SS). The chip must
  treat the pin as asynchronous, as `Reset`_ says.
* The models' arcs agree with the routed netlist and its SPEF within 0.7 ps
  at both corners on every link and scan port.
* The hand-off SDC times outputs without clock reconvergence credit against
  the reference register, so on release 1.0's layout its output slacks
  read 6 to 41 ps below those of the block's own constraints.

Releases 1.3 and 2.1 are layouts of their own, so every model arc differs
from the release before at the same grade. Against release 1.0's views,
release 1.3's arcs move by up to +157.3 ps (the setup arc of
``ret4_data[30]`` at SS), and against release 2.0's, release 2.1's by up to
-128.7 ps (the setup arc of ``idx_data[20]`` at SS). The outline, the macro
statements and every pin of the abstract, supply pins included, are
unchanged, and so is the pin list in all 2,365 pins. Only the obstructions
differ, by the block's own wiring. The chip must read the new views and
rerun its flat timing (the comparisons of ``make grade-handoff-compare``,
with and without ``GRADE=fast``, are in the run record of releases 1.3 and
2.1).

1.15 GHz speed grade
--------------------

Releases 2.0 and 2.1 are a second speed grade of the GWD for the faster
part of the GPU, at 1.15 GHz (0.869 ns in mode func). Release 2.1 has
release 1.3's RTL, and release 2.0 release 1.2's. Each has the cycle
behaviour of its 1.05 GHz counterpart at every port, so every rule above that is counted
in cycles holds unchanged, the credit counts, the link restart and the
minimum reset length included. What changes for the neighbours is the
period and their share of it.

=================  =================  ==============  ==============
ports              neighbour          1.05 GHz grade  1.15 GHz grade
=================  =================  ==============  ==============
``idx_*``          input assembler    380 ps          347 ps
``disp<c>_*``      core c             476 ps          435 ps
``ret<c>_*``       core c             476 ps          435 ps
``tile_*``         tiler              430 ps          393 ps
``scan_*``, func   test access        476 ps          435 ps
``scan_*``, shift  test access        4 ns            4 ns
=================  =================  ==============  ==============

The budgets count from the mean clock arrival as in `Port budgets`_, and
each holds for the GWD's inputs and outputs alike. They are the 1.05 GHz
grade's scaled to the shorter period and rounded up, so each neighbour keeps
its share of the cycle (Phuket-GWD specification, Speed grades). On a core
link the core has 435 ps of each crossing and the GWD keeps 434 ps, so each
crossing still takes one cycle. A neighbour that was closed against the
1.05 GHz grade's budgets must be closed again against these. ``tile_valid``
may now reach its pin as late as 476 ps (869 - 393) after the clock, so
``tile_ready`` must still come from the tiler's own state.

The outline of 274.320 x 205.740 um, the pins, their edges and their order
are release 1.0's, as given in `Pins`_ and the generated pin list, so the
cores and the tiler keep the pin order that they adopted. The clock targets
are also unchanged, with an insertion delay of at most 380 ps, skew within
60 ps and the same uncertainties, because the cores and the tiler of the
faster part build their trees to the same figures. The chip must deliver
``gpu_clk`` in phase as in `Clock`_, at 0.869 ns in mode func and 10 ns in
mode shift.

The IR analysis of the speed grade counts 3.3 mW for each 256x64 macro and
1.65 mW for each smaller one, and holds the drop within 3% per rail. Scan
and reset are as in `Test`_ and `Reset`_, with 16 chains shifted at
100 MHz.

The measured figures and the hand-off views in this document belong to
release 1.3, and that includes the mean clock arrival to which the
neighbours build. The speed grade's layout is measured on its own, and its
figures, the mean arrival among them, follow in its run records with its
hand-off views.

Releases 1.0 to 1.2 and 2.0
---------------------------

Releases 1.0, 1.1, 1.2 and 2.0 were handed over with two faults that
releases 1.3 and 2.1 mend, with the same outline, pins and pin order.

* The injector's head check can pass over a primitive that enters the
  fetch window where the check stands. With a full window, which a tiler
  that drops ``tile_ready`` often or a late vertex brings, the stream to the
  tiler can then stop for good, with ``tile_valid`` at 0 although every
  vertex is back. Only a reset of the GWD recovers.
* Each return credit pulse leaves one cycle late, so the return loop is 7
  cycles. A core keeps one beat a cycle only if it loads its beat register
  within two cycles of registering the credit; one that takes three gets
  200 beats through in 224 cycles.

Releases 1.0 and 1.1 also drop the first dispatch credit after the restart
answer (see `Link restart`_).

What the block needs from the chip
----------------------------------

* ``gpu_clk`` in phase at the GWD, the cores and the tiler, with the trees
  built to the mean arrival above.
* The bumps of `Power`_ on the block's M9 straps, and the package drop
  outside the 3% that the block spends.
* No chip routing over the block, since M8 and M9 carry the grid.
* Neighbours that meet the link rules and budgets above, drive each input
  at least as strongly as a ``BUFx2_ASAP7_75t_L`` and load each output with
  at most 4 fF.
* ``scan_en`` held at 0 outside test.
* For the 1.15 GHz grade, ``gpu_clk`` at 0.869 ns in mode func and
  neighbours that meet that grade's budgets.
