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
the layout after the post-route ECO (``7_eco.def``) as ``make signoff``
built it on commit b254fe8, timed with the SPEF of ``make handoff``.

.. include:: busplan.rst

The outer banks take their read data down their own field so that the spine
keeps its vertical tracks for the inner banks, the attribute writes and the
read requests. Across the west edge of the south centre the outer banks,
attribute and queue reads and the read requests come to about 610 wires,
against about 1,180 tracks on M4 and M6 in the south band and the gap above
it.

Every bus keeps its stations in the netlist, so the latencies of the
specification hold, but the placer has not kept them where the plan put
them. The write registers of all eight banks are spread over the west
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
Stations held by region, and repeaters in the pin channels, are
what we would try first if a later change takes setup slack from these
buses.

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
workload, the grid above keeps the drop to 17.2 mV (2.46%) on VDD, at a
tag register file, and 9.4 mV on VSS.
The figures of each run are in runs/.
