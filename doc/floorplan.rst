Phuket-GWD floorplan
====================

The layout follows the data flow. Indices enter at the north centre, where
the reuse unit sits between its four pairs of tag macros. The cores sit on
the west and east edges, so their links enter through edge strips and cross
a field of position banks on each side to reach the spine in the middle.
The spine holds the return FIFOs, the bank arbiters and the ready bits. The
injector and the tiler output registers sit at the south centre over the
tile pins, between the attribute and primitive-queue pairs.

::

    north:  scan  |  idx pins, gpu_clk  |  scan
   +--------------------------------------------------------------------+
   | batches   | tag pairs | input and | tag pairs | staging | dispatch |
   | assemble  | lanes 0,1 | reuse     | lanes 2,3 | pair    |          |
   |    +-----------------+ +----------------+ +-----------------+      |
   | w  | bank 0 | bank 1 | |                | | bank 5 | bank 4 |  e   |
   | e  |--------+--------| |     spine      | |--------+--------|  a   |
   | s  | bank 2 | bank 3 | |                | | bank 7 | bank 6 |  s   |
   | t  +-----------------+ +----------------+ +-----------------+  t   |
   | primq 0-3 | attr 0-3 | injector, tile regs | attr 4-7 | primq 4-7  |
   +--------------------------------------------------------------------+
    south:  tile pins

Targets
-------

======================================  ==========================================
item                                    target
======================================  ==========================================
outline                                 rectangle, 4:3 wide
starting utilization                    62% (cells, taps and macros over the core)
signal routing                          M1 to M7
power grid straps                       M8 and M9
static IR drop                          within 3% per rail
SLVT cells                              at most 32% of cells
======================================  ==========================================

The block is flat, so the whole IR budget belongs to this level's grid, from
the bumps to the cell and macro pins.

Outline
-------

The outline is sized from the macros and the cells at 62%.

=====================  ===============  =====  ============
macro                  size (um)        count  area (um2)
=====================  ===============  =====  ============
fakeram_256x64         16.72 x 42.0     16     11,236
fakeram7_256x32        8.36 x 42.0      10     3,511
fakeram7_256x34        8.93 x 42.0      8      3,000
fakeregfile_128x64     8.36 x 33.6      8      2,247
total                                   42     19,995
=====================  ===============  =====  ============

With about 12,000 um2 of cells and taps the core needs
(19,995 + 12,000) / 0.62 = 51,600 um2, which as a 4:3 rectangle is about
262 x 197 um. The core is a whole number of rows (0.27 um) and sites
(0.054 um), and sits 2.7 um inside the die on every side. The die keeps the
4:3 ratio through the choice of the site count. For the first estimate this
gives 729 rows of 4,893 sites, a core of 264.22 x 196.83 um and a die of
269.62 x 202.23 um. The outline script computes the same from the
synthesized netlist, counting the growth of the flops into scan flops and
the taps, and the outline is fixed at RTL freeze.

All coordinates below are die coordinates in um, with the origin at the
south-west corner, for the first-estimate outline. The floorplan script
finds the macros by their instance names, computes their positions from the
real outline by the rules below, and snaps them to the site grid in x and
the M4 tracks in y.

Regions and macros
------------------

Each pair of macros faces across a pin channel, with the west macro in MY
and the east macro in R0, because the macros have their pins on their west
edge. Neighbouring pairs stand 2 um apart, two halos, and every macro has a
1 um halo. When they abutted, the router reached the pins next to a shared
edge only through the other macro's obstruction. Each macro also moves by
less than one 144 nm track period towards its channel, so that the M3 and M5
tracks fall where the router reaches the register files' pins, which are only
144 nm apart in a 24 nm strip at the edge; with the tracks elsewhere the first
routes left over 1,000 violations at those pins.
The macros block only M1 to M4, so wires leave a pin channel on M5 to M7
over the macros. Every row piece gets its own tap cells, including the
short pieces in the small pin channels, which a stock tap step would leave
empty. The bank pin channels hold no cells at all. With the halos their row
pieces would be 2.3 um long, shorter than the 4.3 um that a row piece needs
to be crossed by fine straps of both nets (see `Power grid`_).

=====================  ========  ====================================================
item                   width     reason
=====================  ========  ====================================================
edge strip             15.12 um  the link pin registers and the trunks of one side
bank pin channel       10.8 um   the pin wires of two position macros and room for
                                 the hold buffers that the macro inputs need
small pin channel      6.48 um   tag, staging, attribute and queue pairs
index gap              16.2 um   the input and reuse logic between lanes 1 and 2,
                                 and again between lane 3 and staging
south centre           62.1 um   the injector, the fetch queue and the tiler output
                                 register, over the tile pins
=====================  ========  ====================================================

The table gives the regions of the routed layout of commit cef0c27, the
layout of the sign-off run, with the macro edges read from its DEF
(``make report-pins`` writes them beside the pin list). The core runs from
2.70 to 271.62 um in x and from 2.70 to 203.04 um in y.

==============  ====================  ==================  ============================================
region          x                     y                   contents
==============  ====================  ==================  ============================================
west strip      2.70 to 17.87         44.74 to 203.04     pin registers of cores 0 to 3, west trunk
west field      17.87 to 106.33       59.86 to 145.82     banks 0 (outer) and 1 (inner) in the north
                                                          row, 2 and 3 in the south row
spine           106.33 to 167.96      44.74 to 169.44     stations, return FIFOs, arbiters, ready bits
east field      167.96 to 256.38      59.86 to 145.82     banks 5 (inner) and 4 (outer) in the north
                                                          row, 7 and 6 in the south row
east strip      256.38 to 271.62      44.74 to 203.04     pin registers of cores 4 to 7, east trunk
north band      82.67 to 231.03       161.04 to 203.04    tag pairs from x = 82.67 to 191.57 (top
                                                          42 um from y = 169.44), staging pair from
                                                          x = 207.91, front-end logic around them
south band      5.16 to 269.04        2.74 to 44.74       from the west: queue pairs 0-1 and 2-3,
                                                          attribute pairs of banks 0-1 and 2-3, south
                                                          centre, attribute pairs of banks 4-5 and
                                                          6-7, queue pairs 4-5 and 6-7
south centre    106.33 to 167.97      2.70 to 44.74       injector, fetch queue, tiler output register
==============  ====================  ==================  ============================================

The channels come out slightly narrower than their settings, because every
macro is snapped to the site grid and moved towards its channel by less
than one track period.

=================================  ============  =======================
gap                                setting (um)  built (um)
=================================  ============  =======================
bank pin channel                   10.8          10.68
small pin channel (tag pairs)      6.48          6.36
index gap, lanes 1 and 2           16.2          16.38
index gap, lane 3 and staging      16.2          16.33
between the bank rows              2.0           1.97
field gap south of the fields      15.12         15.12
field gap north of the fields      15.12         15.22 (staging),
                                                 23.62 (tag pairs)
=================================  ============  =======================

The two bank rows stand 2 um apart. The gaps above and below the fields hold
the write and read registers of each bank at the mouth of its pin channel,
the north row's at its north end and the south row's at its south end. In
each bank pair the low position macro is the west one. In the routed layout
the placer has not kept the write registers there (see `Bus plan`_).

The spine width is what the cells in it need. We estimate its contents at
about 5,900 um2: the return FIFOs (6,912 flops and their read multiplexers,
about 3,100 um2), the ready sub-arrays with their set, clear and read ports
(about 1,850 um2), the bank arbiters and write multiplexers (about 600 um2)
and the stations (about 320 um2). Each micrometre taken from the four bank
channels of a row widens the spine by 4 um.

In the built layout the spine lies between the inner bank macros and is
61.6 um wide. That follows from the 10.8 um bank channels, which leave room
for the hold buffers of the macro inputs (about five beside each fakeram
input). The first placement (Phuket-GWD runs, first placement) reached
63.5% overall with no hot spot in the spine on the congestion estimate, so
we keep 10.8 um. The areas below are the planning estimates for the
first-estimate outline.

=========================  ============  ==========================  =======
region                     area (um2)    cells (um2, estimate)       density
=========================  ============  ==========================  =======
spine                      9,340         5,900                       63%
south centre               2,610         2,200                       84%
north band, logic part     6,000         2,700                       45%
edge strips                5,950         700                         12%
gaps above and below the   4,350         640                         15%
fields
=========================  ============  ==========================  =======

The south centre is the densest region, with the fetch queue (about 3,840
flops) and the 513 output flops. Its overflow goes into the south end of the
spine directly above it.

Pins
----

The cores and the tiler adopt this pin order. Pins alternate between two
layers along each edge, M4 and M6 on the side edges and M5 and M7 on the
north and south edges, each on its own tracks. The coordinates are those of
the routed layout of commit cef0c27 on the frozen outline of
274.320 x 205.740 um. The full list, with every port's edge, layer, centre
and width in the order along its edge, is generated from the routed layout
by ``make report-pins`` as ``doc/pins.csv``.

==================  ==============================================  =============================================
edge                place                                           order
==================  ==============================================  =============================================
west                four equal segments of 38.76 um between         ``disp<c>_valid``, ``disp<c>_data[0]`` to
                    y = 201.74 and 46.70, core 0 northmost, pins    ``[95]``, ``disp<c>_credit``,
                    0.184 um apart                                  ``ret<c>_valid``, ``ret<c>_data[0]`` to
                                                                    ``[109]``, ``ret<c>_credit``, north to south
east                the same segments for cores 4 to 7              the same order
north, centre       0.192 um apart from x = 123.80 to 150.10,       ``idx_valid``, ``idx_ready``, ``idx_cfg``,
                    with ``gpu_rst_n`` at 136.86 and ``gpu_clk``    ``idx_last``, ``idx_keep[0]`` to ``[3]``,
                    at 137.04, just west of the centre line         ``idx_data[0]`` to ``[59]``, ``gpu_rst_n``,
                    (137.16)                                        ``gpu_clk``, ``idx_data[60]`` to ``[127]``,
                                                                    west to east
north, west third   x = 41.96 to 49.50, 8 um centred on the         ``scan_en``, ``scan_in[0]`` to ``[7]``,
                    middle of the third                             ``scan_out[0]`` to ``[7]``
north, east third   x = 224.84 to 232.34, the same rule             ``scan_in[8]`` to ``[15]``, ``scan_out[8]``
                                                                    to ``[15]``
south, centre       0.096 um apart from x = 112.52 to 161.81,       ``tile_valid``, ``tile_ready``,
                    centred on x = 137.16                           ``tile_data[0]`` to ``[511]``, west to east
==================  ==============================================  =============================================

The side segments run from 4 um below the north die edge down to 2 um above
the south band, and are centred at y = 182.36, 143.60, 104.84 and 66.08. The
south band is left free of link pins, because its macros leave no room for
their registers.

Bus plan
--------

Repeaters can only be placed where there are cell rows, which is in the
strips, the spine, the gaps, the pin channels and the bands' logic. We keep
every unrepeated run under 60 um, except across a bank field, where a run
over the macros is up to 76 um long. On M6 that is about 0.9 kOhm and 13 fF,
which one strong buffer drives without a repeater. The stations of each bus
are the ones that the latency tables in the specification count.

The table below is generated from the routed layout by ``make report-buses``.
Each bus is split into hops between its stations, and the wires of a hop are
found by query rather than by list: the worst path to every endpoint of the
hop, from its start group to its end group, both given as port and instance
name patterns in ``flow/buses.tsv``. The stations column gives the registers
(or macros and pins) that end each hop, with the boxes that hold them, and
the layers column the routed length of the hop's nets by layer. The run is
the longest distance from a driver pin to a load pin with no cell between
them, and rep. counts the buffers and inverters on the hop's paths. The
plan's layers and run stand under each measured figure. This table is of
release 1.3's layout after the post-route ECO (``7_eco.def``), timed with
the SPEF of ``make handoff``.

.. include:: busplan.rst

The outer banks take their read data down their own field so that the spine
keeps its vertical tracks for the inner banks, the attribute writes and the
read requests. Across the west edge of the south centre the outer banks,
attribute and queue reads and the read requests come to about 610 wires,
against about 1,180 tracks on M4 and M6 in the south band and the gap above
it.

Every bus keeps its stations in the netlist, so the latencies of the
specification hold, but the placer has not kept them where the plan put
them. The figures below are of release 1.0's layout (commit b254fe8), and
release 1.3's table above shows the same pattern. The write registers of all eight banks are spread over the west
field and its gaps (x = 46 to 110 um, y = 50 to 169 um) instead of standing
at the mouths of their pin channels, so the east banks get their write data
over unrepeated runs of up to 233 um (bank 6) and the attribute writes over
up to 169 um. The return stations and FIFO words are spread from x = 5 to
271 um rather than held at the spine edge and in the spine. The read
registers of all banks sit together in the spine (x = 145 to 164 um), and
the primitive-queue write station lies east of the south centre
(x = 186 to 239 um, y = 31 to 57 um). The west trunk station sits at
x = 58 to 81 um in the north band, not at the north end of the west strip,
and the credit register of core 4 sits in the spine (x = 124 um), so its
port buffer drives 145 um to the east pin.

Most hops that cross a bank field therefore have runs of 100 to 125 um
where the plan allowed 76 um, the bank read data of an outer bank runs up
to 181 um to its first gate in the south centre, and the primitive-queue
writes up to 202 um. The router also put a quarter to two thirds of the
dispatch, credit and return wiring on M4 where the plan named M5 to M7, and
half of the primitive-queue writes on M6. None of this costs setup slack
yet: the worst hop is ``tile_ready`` at 21.2 ps, whose fan-out tree runs
86 um against the planned 40 um, and every other hop keeps 33 ps or more.
It costs hold margin and slew. Before the post-route ECO two hops had under
10 ps of hold at FF: the return link from ``ret4_data`` to its pin
registers (5.2 ps, then the block's worst hold) and the bank write
registers to the position macros (9.6 ps). The ECO's hold buffers bring
every hop to 17 ps or more, and they are counted in the repeaters above.

Holding the plan in a new layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.05 GHz grade leaves the stations and layers to the placer and the
router. A layout that must hold them should do so by construction. The
1.15 GHz speed grade tried
this section (see `The speed grade's bus plan`_ below), and the table after
the list records the plan as it was written before that.

The installed OpenROAD (26Q2) gives these handles.

* A station register can be placed by script before global placement with
  ``place_inst -name NAME -location {x y} -status FIRM``, after finding its
  flops by the same name patterns as ``flow/buses.tsv``. The global placer
  and the legalizer then leave it where it is. A fence region in the
  database (``dbRegion`` with a ``dbGroup``) would hold a group more
  loosely, but we would first have to show that the placer keeps cells
  inside one.
* ``create_blockage -region {x1 y1 x2 y2} -max_density 30`` keeps part of a
  gap free for the repeaters of the buses that cross it.
* There is no layer range per net. ``set_routing_layers`` sets one range
  for every signal net and one for the clocks, and a non-default rule
  (``create_ndr``, ``assign_ndr``) sets width, spacing and vias, not layers.
  A bus can still be held to M5 to M7 through its route guides: the global
  router's guides are written with ``write_guides``, the bus nets' guides
  are moved to those layers by script, and ``read_guides`` loads them again
  before detailed routing. ``set_global_routing_region_adjustment`` can
  lower the capacity of M3 and M4 over a box such as the north band, but
  that lifts every net in the box, not only the buses.
* A repeater can be put at a given point with
  ``insert_buffer -net NET -location {x y}``, and ``set_dont_touch`` keeps
  the later repair from moving or removing it.

The coordinates below are die coordinates of the frozen outline, with the
macro edges of the routed layout. The bank pin channels run from x = 34.6
to 45.3 (bank 0 and bank 2 below it), 78.8 to 89.6 (banks 1 and 3), 184.7 to
195.5 (banks 5 and 7) and 229.0 to 239.7 um (banks 4 and 6). Their mouths
open into the gap north of the fields (y = 145.8 to 161.0) for the north
row and the gap south of the fields (y = 44.7 to 59.9) for the south row.
A bank's 106 write flops and 9 read flops take about 42 um2, so a box of
14 x 8 um holds them at about 40% density.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - bus
     - measured (table above)
     - what would hold the plan
   * - bank write buses
     - The write registers of all banks are spread over x = 46 to 110,
       y = 50 to 169. Runs reach 233 um into the position macros, and 19%
       of that hop is on M4.
     - Each bank's ``wr_*`` flops are placed FIRM in a 14 x 8 um box
       centred on its channel, at y = 147 to 155 for the north row and
       y = 51 to 59 for the south row. The run into the channel is then
       under 60 um. The leg from the spine arbiter to an outer bank runs
       about 70 um along the gap, with one repeater near x = 62 or 212,
       where a blockage at 30% keeps room. The hop is guided onto M6.
   * - attribute writes
     - Runs reach 169 um, and a third of the wire is on M6, which the plan
       did not name.
     - The attribute data leaves the same write register box. For the
       south row it is about 20 um down the small pin channel of its
       attribute pair (x = 66.3 to 72.8, 91.6 to 98.0, 176.3 to 182.8 and
       201.5 to 208.0) on M5. For the north row it crosses the south bank
       row on M7, about 90 um to a repeater in the south gap at the foot of
       the same bank channel, which is longer than the plan's 76 um because
       the bank channels hold no rows.
   * - read requests
     - The read registers of all banks sit together in the spine
       (x = 145 to 164, y = 62 to 68). Runs reach 133 and 160 um.
     - The ``read_*`` flops share the write register box at their
       channel's mouth, which brings the run into the macros under 60 um.
       The requests leave the injector through repeaters at the south end
       of the spine (y = 45 to 60) and at the inner channel mouths, on M5
       to M7 by their guides.
   * - return links
     - Pin registers, stations and FIFO words are spread from x = 5 to
       271. Runs reach 109 to 123 um, and about 30% of each hop is on M4.
     - The ``pin_*`` flops of each port are placed FIRM in its edge strip
       (x = 2.7 to 17.9 or 256.4 to 271.6) at its segment's height
       (y = 182.4, 143.6, 104.8 and 66.1 for cores 0 to 3 and 4 to 7),
       and the ``station_*`` flops at the spine edge at the same height
       (x = 106.3 to 112 or 162 to 168). The crossing between them is the
       field's width, about 89 um on M6, which needs a strong driver at the
       pin register. The FIFO words follow their station into the spine.
   * - return credits
     - The credit register of core 4 sits in the spine (x = 124), so its
       port buffer drives 145 um to the east pin. 29% of the first hop is
       on M4.
     - Each ``ret_credit`` flop is placed FIRM in its edge strip beside its
       pin. Its long leg is then the crossing from the spine, which is
       guided onto M6 as for the return links.
   * - dispatch trunks
     - The west trunk station sits at x = 58 to 81 in the north band, not
       at the north end of the west strip. Runs reach 102 and 118 um, and
       25 to 39% of the wire is on M4.
     - The ``g_side`` and ``station_*`` flops of each side are placed FIRM
       at the north end of their strip (y = 190 to 203). The west trunk
       then runs about 200 um along the north band from the beat register
       at the staging pair, with repeaters every 55 um on M6, and the trunk
       down each strip gets repeaters at y = 150 and 100 on M5 or M7.
   * - credit and answer pulses
     - The credit pin registers lie in part at x = 80 to 149, and the
       credit station at x = 30 to 81. Runs reach 108 and 115 um, with up
       to 66% on M4.
     - The ``credit_pin`` flops are placed FIRM in the strip beside their
       pins, and the ``credit_station`` and ``answer_station`` flops beside
       the trunk station at the north end of each strip, as the plan has
       it. The pulses then share the trunk's repeater points, on M5 and M6.
   * - bank read data, outer and inner banks
     - No station. Runs reach 181 um (outer) and 137 um (inner) from the
       macro pins to the first gate in the south centre.
     - A repeater on each bit at the south mouth of its bank channel
       (y = 45 to 60), held there by ``insert_buffer -location`` after
       placement, cuts the run in two. The north row's data still crosses
       the south bank row, up to about 87 um. The nets are guided onto M5
       to M7 as the plan names.
   * - attribute and queue reads
     - No station. Runs reach 94 um from the attribute macros and 164 um
       from the queue macros, with 37% of the attribute reads on M4.
     - Repeaters in the south gap above the queue pairs (x = 20 to 50 and
       225 to 255), for which a blockage at 30% keeps room, bring the queue
       reads under 60 um. The reads are guided onto M6.
   * - primitive-queue writes
     - The write station lies east of the south centre (x = 186 to 239,
       y = 31 to 57). Runs reach 202 um, and half the wire is on M6 where
       the plan named M5 and M7.
     - The station for queues 4 to 7 is placed FIRM at the south end of
       the spine and the matching register for queues 0 to 3 in the south
       gap above their pairs (x = 5 to 55, y = 45 to 60), as the plan has
       it. A repeater in the south gap near x = 215 serves queues 4 to 7.
       The hop is guided onto M5 and M7.

The index input, ``tile_ready``, the ready checks and the tiler output keep
their runs under 100 um and need none of this.

The speed grade's bus plan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.15 GHz grade keeps this floorplan and holds part of the plan. Its
pin registers of every link stand in the outer half of their edge strip
beside their pins, its trunk, credit and answer stations in the inner half
at the strip's north end, and its queue write stations in the south gaps,
each group held in an inclusive placement region from the first global
placement on (``flow/bus_stations.tcl``, boxes found from the pins, macros
and strips by the rules of ``flow/bus_stations.tsv``). The long runs of
each hop, every net over 60 um on the worst paths to the hop's endpoints,
get the layers of the table above through a per-net layer range before the
placement repair, which its buffers take over (``flow/bus_layers.tcl``).

The return stations and the bank write and read registers are left to the
placer. Held at the spine's edges and at the channel mouths they pulled
the return FIFOs' read and arbiter logic and the 15-cell bank write mux
across the fields, and placement missed by up to 290 ps (run record
Release 2.0 closure). The speed grade's measured table, from its routed
layout and hand-off SPEF at 0.869 ns:

.. include:: busplan_fast.rst

Power grid
----------

=========  ==================================================  ======  =====================================
layer      use                                                 width   pitch
=========  ==================================================  ======  =====================================
M1, M2     followpins on every row                             rail    0.54 um per rail
M3 to M7   via stacks, and M5 straps over each macro on its    0.12    1.44 um over a macro
           M4 supply pins
M8         straps across each macro, joining its M5 straps     1.7     5.4 um over a macro
           to M9, drawn to the macro's edges
M8         ties across the logic, one over every rail,         0.22    0.54 um per net
           joining the M9 straps through the rails' via
           stacks, and the macro M8 straps of their net
M9         straps, VDD and VSS alternating, drawn 0.4 um wide  0.96    25 / 13 = 1.92 um between straps
           and widened afterwards
=========  ==================================================  ======  =====================================

Every M9 strap drops a single-cut via stack to each rail of its net that it
crosses, so that a stack blocks little of M3 to M7. At 1.92 um both nets
cross every row piece of 4.3 um or more, which includes the small pin
channels. The cuts of the V6 to V8 stacks are spaced for the kit's cut
pitch, which the default via arrays break.

The grid's post script (``pdn_ties.tcl``) draws three things that the grid
builder can't.

* The M9 straps are widened from 0.4 to 0.96 um, the widest that keeps the
  0.5 um spacing class. M9 has 0.4 ohm a square in the kit's extraction
  rules, so a 0.4 um strap has 1 ohm per um. Built at full width by the grid
  builder, the straps lost the via stacks of several narrow row pieces. A
  short strap that the builder adds to repair a channel keeps the wide strap
  beside it 0.5 um away.
* The M8 ties join the M9 straps across the logic, so that each bump feeds
  every M9 strap near it and not only the one under it. A tie lies exactly
  over a rail of its own net, so the rail's via stacks pass through it, and
  it keeps clear of the other net's stacks. At 0.22 um the ties of the two
  nets stand 0.05 um apart. A tie that lies within a macro M8 strap of its
  own net, at least 40 nm (the minimum step) inside its edges, runs across
  the macro's halo into that strap. That joins each macro's grid sideways
  to the logic around it. Other ties stop 1.1 um short of the macros, and
  0.5 or 1 um from a macro's M8 strap that runs past the macro's edge.
* The grid builder ends a macro's M8 straps at the outermost M5 straps of
  their net, so an M9 strap crossing the macro within about 1.4 um of its
  edge got no via. The post script takes the M8 straps to the macro's edges
  and adds those vias. This is done before the ties are drawn, so that the
  ties meet the straps at the macro's edge.

Each crossing of a macro's M5 and M8 straps has a via stack with one V5 cut
and two cuts in V6 and in V7, about 20 ohm in the kit's rules. The kit's
via rule for V5 spaces a second cut out. The M8 straps over the macros are
1.7 um wide, which needs the 1 um spacing class, so that they carry current
sideways to the ties. With the ties joined to them, a denser macro grid
over the tag register files (M5 and M8 at twice the density) was no longer
needed. It had raised the clock skew from 49 to 55 ps, since its stacks
take M6 and M7 tracks.

The grid is fed from flip-chip bumps in a staggered array. The VDD bumps sit
on a 50 um grid centred on the die in x, with their rows 12.5 um above the
die centre and its multiples of 50 um, and the VSS bumps on the same grid
shifted by 25 um in x and in y, each at least 10 um inside the die edge. The
row offset gives each net four rows and puts a row of each within 5 um of
the tag register files, the densest load (VDD at 165.37 um, just below them,
and VSS at 190.37 um, across them). A bump's 16 um pad joins every M9 strap
of its net that runs under it along the pad's length, and the IR analysis
models it as voltage sources on each of those straps every 2 um within
7 um of the bump's row. The bump script
(``bumps.py --pitch 50 --row-offset 12.5 --pad-step 2``) computes the points
from the floorplan's DEF.

=====  =====================================  ===============================
net    x (um)                                 y (um)
=====  =====================================  ===============================
VDD    37.16, 87.16, 137.16, 187.16, 237.16   15.37, 65.37, 115.37, 165.37
VSS    12.16, 62.16, 112.16, 162.16, 212.16,  40.37, 90.37, 140.37, 190.37
       262.16
=====  =====================================  ===============================

That is 20 VDD and 24 VSS bumps, serving about 2,700 and 2,200 um2 of the
core each.

IR budget
---------

=============================  ======  =======  ==========
load                           count   each     total
=============================  ======  =======  ==========
fakeram_256x64                 16      3.0 mW   48 mW
other macros                   26      1.5 mW   39 mW
first estimate of cells        85,000           60 mW
total                                           147 mW
=============================  ======  =======  ==========

The cell figure is a planning estimate, about 0.7 uW a cell, until the power
analysis with the workload activity replaces it. At 0.7 V the block draws
about 210 mA per rail, about 10 mA per bump, and 3% is 21 mV.

Sign-off's power analysis differs from this budget in two ways. The cells
take about 20 mW on the workload, well below the estimate. The macros are
counted twice over: sign-off adds the figures above to the energies of the
macros' Liberty views, which charge 1.35 pJ at each clock edge for every
macro size. With every macro clocked in every cycle those energies came to
147 mW, and the workload power to 255 mW. The macro clock gates (see the
specification, Clocking) bring them to about 45 mW and the total to
152 mW, of which the figures above are 87 mW.

In the kit's extraction rules the M1 rail has about 70 ohm per um, M9 and
M8 have 0.4 ohm a square, and a single cut has 6 to 17 ohm, so a
single-cut stack from M5 to M8 has about 28 ohm. Sign-off's analysis of
the first routed grid put most of the drop in three places: the long run of
the 0.4 um M9 straps from the bump rows to the tag band, the single-cut M5
to M8 stacks over the macros (up to 1.4 mA and 39 mV in one stack at a tag
register file), and M9 straps over a macro that had no via to its M8
straps. Once those were mended, the sideways path between M9 straps
through M8 was what remained: the ties stopped short of every macro, so a
macro's grid reached the logic beside it only through the M9 straps.
The analysis spreads each macro's current over the nodes of its M4 supply
pins, so the drop inside a macro's own grid counts in full. On the
workload, the grid above keeps release 1.3's drop to 17.4 mV (2.48%) on
VDD, at a tag macro's clock gate, and 9.2 mV on VSS.
The figures of each run are in runs/.

Releases 1.1 and 1.2 as ECOs
----------------------------

Releases 1.1 and 1.2 were built as functional ECOs, one on the other, on
release 1.0's routed database. From release 1.3 on, each grade is laid out
whole from the RTL with both patches applied (``make grade-source``), so
the ECO scripts stand in the tree outside the build and CI:
flow/release.mk, flow/release_handoff.mk, flow/eco_functional.tcl,
flow/eco_cone.py, flow/picture_eco.tcl, tools/release.mk,
tests/scan/drop_flops.py, the small plan cases in tests/cases/eco_plan and
the configurations ``gwd_rotate`` and
``gwd_credit`` with their exception lists. They run at commit 70f3490, the
last that includes them in ``make``, and this section describes them as
they ran there.

Release 1.1 ECO
~~~~~~~~~~~~~~~

Release 1.1 changes only the dispatcher's tie rule (Phuket-GWD
specification, Staging and dispatch), and keeps release 1.0's layout. The
frozen RTL, benches and scripts stay as they are, so make still rebuilds
release 1.0's database, and the change goes onto that routed database
(``7_eco.odb``) as a functional ECO. Sign-off reads it through its own
configuration (``signoff/gwd_rotate.toml``), with release 1.0's limits and
a frozen table that allows only the added registers and the removed gates.

The RTL and bench change stands as a patch in eco/, and ``make
rotate-source`` applies it to a copy of the sources in build/rotate/src.
The patched copy is synthesized with release 1.0's settings.

The plan (``flow/eco_cone.py``, ``make rotate-plan``) compares the two
syntheses. It simulates both under 32,768 random patterns, where a
register of one name gets the same pattern in both netlists, and takes as
changed every data input of a register, clock gate or macro whose values
differ. In every other block of 512 patterns each bus draws a weight (a bit
is one with probability 1/2, 1/8, 1/32, 7/8 or 31/32), so that carries and
rare states get their turn. A register bus is taken whole as soon as one
of its bits has changed, because a counter's top bits differ under few
patterns. The fan-in cones of the changed inputs are copied from the new
netlist, down to register outputs and input ports, and these leaves are
matched to the layout's registers by register name. The plan also lists the
gates of the released layout that only the replaced cones read, and these
are removed. Random patterns can miss a change, so it is the equivalence
proof of the routed netlist against the patched RTL (``make
rotate-equiv-final``) that shows the plan complete. ``make rotate-plan``
fails when the plan's list of added registers and removed gates differs
from the committed one that sign-off reads.

The layout step (``flow/eco_functional.tcl``, ``make rotate``) works on the
released database as follows:

1. The new cells and nets are created and the changed data inputs are moved
   to the new cones. The gates of the plan are removed, after a check that
   none of them drives a kept cell or a port.
2. Each new cell starts at the mean place of what it connects to (the
   driver of each input net and the loads of each output net), and the
   places are relaxed over 100 passes across the whole cone.
3. Every released cell is locked, and the new cells alone are legalised.
4. Each new flop is connected to the clock net of the nearest register on
   the same clock, so the clock tree is not rebuilt.
5. The wires of every touched net are removed and rerouted.
6. Setup is repaired on global routes with a 20 ps margin, and the layout
   is routed and extracted.
7. Setup and hold are repaired on the extracted wires, hold only at the
   endpoints under the flow's own 10 ps margin. In both repairs the released
   cells keep their masters, and nets that join released cells alone keep
   their buffering, so only what the patch connects to is sized or
   buffered. A first run held hold at release 1.0's 15 ps and buffered
   released nets too, and it put a delay cell and a slew buffer on two
   return inputs of core 4, which moved their model arcs by up to 64 ps for
   0.2 ps of hold.
8. The layout is routed again and filled. The step stops if a released
   cell has moved or the outline, a macro or a pin has changed, and it
   counts resized released cells, of which the sign-off goals allow none.

The figures come from ``make rotate`` on the development build, started
from release 1.0's routed database.

====================================================  ======
item                                                  count
====================================================  ======
registers and clock gates with changed data inputs    403
changed data inputs                                   406
new registers (``u_dispatch.tied[0]`` to ``[27]``)    28
gates copied from the new synthesis                   2,129
gates of the released layout removed                  1,455
data inputs of released registers rewired             378
cells added in all, with the repair                   2,851
released cells resized or moved                       0
router violations                                     0
====================================================  ======

Most of the changed inputs are not in the tie logic itself. The choice now
reads the tie bits, so every register that reads the chosen core or
``beat_take`` changes with it.

==================================================================  =====
registers                                                           count
==================================================================  =====
``u_dispatch.tied``, new                                            28
``u_dispatch.batch_core``, ``beat_reg_core``, ``beat_reg_valid``    7
``u_dispatch.credit`` and ``outstanding`` counters                  160
beat clock gate ``u_dispatch.u_gate_beat``                          1
staging queue entries and counts (``u_staging.g_queue``)            196
staging queue clock gates                                           2
``u_staging.beat_vertex``, ``beat_slot``, ``desc_valid``            9
==================================================================  =====

Timing in the ECO's own extraction, before and after:

==================  ===========  ===============
check               release 1.0  release 1.1 ECO
==================  ===========  ===============
setup at SS         +20.5 ps     +20.4 ps
hold at FF          +16.6 ps     +11.8 ps
==================  ===========  ===============

The 28 new flops are plain flops, not scan flops, and they are on no scan
chain, so scan test does not cover their fan-in. Putting them on a chain
means rewiring scan hops, which moves released wires, and release 1.2 does
it (see `Release 1.2 ECO`_).

Release 1.2 ECO
~~~~~~~~~~~~~~~

Release 1.2 counts the dispatch credit pulse that a core sends right after
its restart answer (Phuket-GWD specification, Link restart), and puts
release 1.1's 28 tie flops on the scan chains. It goes onto release 1.1's
routed database (``8_rotate.odb``) with the same plan and layout scripts,
which take the release as a parameter (``flow/release.mk``), so ``make
rotate`` still rebuilds release 1.1 to the same DEF. Sign-off reads it
through ``signoff/gwd_credit.toml``, whose frozen table starts from release
1.1's DEF.

The plan finds the eight credit counters changed (64 data inputs), copies
566 gates and removes 270. Three steps of the layout ECO are new, each
switched on by a setting of release 1.2:

1. Before the released cells are locked, every flop that matches
   ``u_dispatch.tied*`` is replaced by its scan twin (``DFFHQNx1`` by
   ``SDFHx1`` of the same threshold), with its name, nets and place. The
   twin is wider, so these flops stay unlocked and are legalised with the
   new cells. The plan lists them with the removed gates as frozen
   exceptions.
2. Each swapped flop joins the nearest leaf, judged from the leaf buffer,
   of its own clock (found through the buffers above the leaf) that holds
   fewer sinks than release 1.0's largest leaf (55).
3. Each swapped flop goes into the scan hop A to B whose detour,
   ``|A - N| + |N - B| - |A - B|``, is shortest, among the chains that stay
   within the floorplan check's balance bound. Its SI takes the net that fed
   B's SI, B's SI takes its QN, and its SE joins B's scan enable net. The
   nets of the new hops may then be buffered, so hold repair in the shift
   paths reaches them, and hold is repaired up to 16.5 ps.

====================================================  ======
item                                                  count
====================================================  ======
registers with changed data inputs (``credit``)       64
gates copied from the new synthesis                   566
gates of the released layout removed                  270
tie flops swapped for scan flops                      28
flops moved to another clock leaf                     23
scan hops added (chains 3, 4 and 5)                   4, 12, 12
chain lengths after the ECO                           1,309 to 1,322
cells added in all, with the repair                   876
released cells moved, other than the swapped flops    0
router violations                                     0
====================================================  ======

Timing in the ECO's own extraction, before and after:

==================  ===========  ===============
check               release 1.1  release 1.2 ECO
==================  ===========  ===============
setup at SS         +19.3 ps     +14.2 ps
hold at FF          +11.8 ps     +15.1 ps
==================  ===========  ===============

The figures come from ``make credit`` on the development build, started
from release 1.1's routed database.
