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

==============  ====================  ==================  ============================================
region          x                     y                   contents
==============  ====================  ==================  ============================================
west strip      2.70 to 17.82         2.70 to 199.53      pin registers of cores 0 to 3, west trunk
west field      17.82 to 93.42        59.12 to 143.12     banks 0 (outer) and 1 (inner) in the north
                                                          row, 2 and 3 in the south row
spine           93.42 to 176.20       44.70 to 157.53     stations, return FIFOs, arbiters, ready bits
east field      176.20 to 251.80      59.12 to 143.12     banks 5 (inner) and 4 (outer) in the north
                                                          row, 7 and 6 in the south row
east strip      251.80 to 266.92      2.70 to 199.53      pin registers of cores 4 to 7, east trunk
north band      17.82 to 251.80       157.53 to 199.53    tag pairs from x = 80.27, staging pair from
                                                          x = 205.55, front-end logic between them
south band      8.51 to 261.12        2.70 to 44.70       from the west: queue pairs 0-1 and 2-3,
                                                          attribute pairs of banks 0-1 and 2-3, south
                                                          centre, attribute pairs of banks 4-5 and
                                                          6-7, queue pairs 4-5 and 6-7
south centre    103.76 to 165.86      2.70 to 44.70       injector, fetch queue, tiler output register
==============  ====================  ==================  ============================================

The two bank rows stand 2 um apart. The gaps above and below the fields hold
the write and read registers of each bank at the mouth of its pin channel,
the north row's at its north end and the south row's at its south end. In
each bank pair the low position macro is the west one.

The spine width is what the cells in it need. We estimate its contents at
about 5,900 um2: the return FIFOs (6,912 flops and their read multiplexers,
about 3,100 um2), the ready sub-arrays with their set, clear and read ports
(about 1,850 um2), the bank arbiters and write multiplexers (about 600 um2)
and the stations (about 320 um2). With 10.8 um bank channels the spine would
be 57 um wide and about 92% full. Each micrometre taken from the four bank
channels of a row widens it by 4 um, and at 4.32 um it is 82.8 um wide and
about 63% full.

The region table above was drawn for 4.32 um bank channels. The layout
scripts use 10.8 um, because each fakeram input needs about five hold
buffers beside its pins, and the first placement (Phuket-GWD runs, first
placement) put the spine at x = 106.4 to 165.4 um, 59 um wide. That placement
reached 63.5% overall with no hot spot in the spine on the congestion
estimate, so we keep 10.8 um and read the spine's coordinates from the
scripts rather than from the table.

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
north and south edges, each on its own tracks.

==================  ==============================================  =============================================
edge                place                                           order
==================  ==============================================  =============================================
west                four equal segments between y = 46.7 and        ``disp<c>_valid``, ``disp<c>_data[0]`` to
                    198.23, core 0 northmost, pins spread           ``[95]``, ``disp<c>_credit``,
                    evenly over the segment                         ``ret<c>_valid``, ``ret<c>_data[0]`` to
                                                                    ``[109]``, ``ret<c>_credit``, north to south
east                the same segments for cores 4 to 7              the same order
north, centre       0.192 um apart around x = 134.81                ``gpu_rst_n`` and ``gpu_clk`` just west of
                                                                    the centre line, the first half of
                                                                    ``idx_valid``, ``idx_ready``, ``idx_cfg``,
                                                                    ``idx_last``, ``idx_keep[0]`` to ``[3]``,
                                                                    ``idx_data[0]`` to ``[127]`` west of them
                                                                    and the second half east, west to east
north, west third   8 um span centred on the middle of the third    ``scan_en``, ``scan_in[0]`` to ``[7]``,
                                                                    ``scan_out[0]`` to ``[7]``
north, east third   8 um span centred on the middle of the third    ``scan_in[8]`` to ``[15]``, ``scan_out[8]``
                                                                    to ``[15]``
south, centre       0.096 um apart, 49.3 um centred on x = 134.81   ``tile_valid``, ``tile_ready``,
                                                                    ``tile_data[0]`` to ``[511]``, west to east
==================  ==============================================  =============================================

The side segments are 37.9 um tall and centred at y = 179.29, 141.41, 103.52
and 65.64. The south band is left free of link pins, because its macros
leave no room for their registers.

Bus plan
--------

Repeaters can only be placed where there are cell rows, which is in the
strips, the spine, the gaps, the pin channels and the bands' logic. We keep
every unrepeated run under 60 um, except across a bank field, where a run
over the macros is up to 76 um long. On M6 that is about 0.9 kOhm and 13 fF,
which one strong buffer drives without a repeater. The stations named below
are the ones that the latency tables in the specification count.

.. list-table::
   :header-rows: 1
   :widths: 14 9 22 18 20 6 11

   * - bus
     - wires
     - from and to
     - stations
     - layers over the macro fields
     - run
     - slack
   * - index input
     - 136
     - idx pins to the input unit
     - pin registers only
     - none (short, M4 and M5)
     - 20 um
     - not yet measured
   * - dispatch trunks
     - 2 x 100
     - beat register at the staging pair to the pin registers of one side
     - trunk station at the north end of each edge strip
     - M6 across the north band, M5 and M7 down the strip
     - 60 um
     - not yet measured
   * - credit and answer pulses
     - 2 x 8
     - pin registers to the dispatcher
     - one station per side, beside the trunk station
     - M6, M5
     - 60 um
     - not yet measured
   * - return links
     - 8 x 109
     - pin register to the port FIFO
     - station at the spine edge
     - M6 over the field
     - 76 um
     - not yet measured
   * - return credits
     - 8
     - spine arbiter to the credit pin register
     - none
     - M6 over the field
     - 76 um
     - not yet measured
   * - bank write buses
     - 8 x 106
     - spine arbiter to the write register at the bank's channel mouth
     - the write register
     - M6 over the field
     - 76 um
     - not yet measured
   * - attribute writes
     - 8 x 41
     - spine arbiter to the attribute pair in the south band
     - the write register at the channel mouth
     - M5 and M7 down the spine
     - 60 um
     - not yet measured
   * - read requests
     - 8 x 9
     - injector to the read register at the bank's channel mouth
     - the read register
     - M5 and M7 up the spine, M6 over the field
     - 60 um
     - not yet measured
   * - bank read data, outer banks
     - 4 x 128
     - outer bank channel mouth to the output register
     - none
     - M5 and M7 down the field, M6 along the south band
     - 60 um
     - not yet measured
   * - bank read data, inner banks
     - 4 x 128
     - inner bank channel mouth to the output register
     - none
     - M6 into the spine, M5 and M7 down it
     - 60 um
     - not yet measured
   * - attribute and queue reads
     - 8 x 32, 8 x 34
     - south band pairs to the injector
     - none
     - M6 over the south band
     - 60 um
     - not yet measured
   * - primitive-queue writes
     - 8 x 43
     - assembler to the queue pairs
     - one station in the spine, with a matching register on the west half
     - M5 and M7 down the spine and the fields
     - 60 um
     - not yet measured
   * - ready checks
     - 3 x 11, 24
     - injector to the ready sub-arrays
     - none
     - inside the spine
     - 40 um
     - not yet measured
   * - tiler output
     - 513
     - output register to the tile pins
     - none
     - none (short, M5 and M7)
     - 10 um
     - not yet measured
   * - ``tile_ready``
     - 1 to 514
     - pin to the output enables and the fetch-queue pop
     - none
     - buffer tree in the south centre
     - 40 um
     - not yet measured

The outer banks take their read data down their own field so that the spine
keeps its vertical tracks for the inner banks, the attribute writes and the
read requests. Across the west edge of the south centre the outer banks,
attribute and queue reads and the read requests come to about 610 wires,
against about 1,180 tracks on M4 and M6 in the south band and the gap above
it.

Power grid
----------

=========  ==================================================  ======  =====================================
layer      use                                                 width   pitch
=========  ==================================================  ======  =====================================
M1, M2     followpins on every row                             rail    0.54 um per rail
M3 to M7   via stacks, and M5 straps over each macro on its    0.12    2.16 um over a macro
           M4 supply pins
M8         straps across each macro, joining its M5 straps     1.0     5.4 um over a macro
           to M9
M8         ties across the logic, each over a rail of its      0.3     1.62 um per net
           own net, joining the M9 straps through the rails'
           via stacks
M9         fine straps, VDD and VSS alternating                0.4     25 / 13 = 1.92 um between straps
M9         the fine strap nearest each bump column, widened    1.4     50 um per rail
=========  ==================================================  ======  =====================================

The first routed layouts had only the fine M9 straps. Away from the macros a
strap that no bump column met was fed through the rails alone, and the static
drop came out about 114 mV against the 21 mV limit. The M8 ties are the
remedy that this section foresaw. A tie lies exactly over a rail of its own
net, so the rail's via stacks pass through it and join it to every M9 strap
of that net that it crosses, and it keeps clear of the other net's stacks
(the nearest is 0.27 um away, which leaves 0.06 um to its landing pad). A
wider M8 strap, or one that the grid builder draws, covers the other net's
rails and cuts their stacks, so the ties are drawn by the grid's post script
and stop 1 um short of the macros, whose own M8 straps carry both nets. A
separate 4 um bump strap overlapped the fine strap under it and was dropped
by the grid builder; the fine strap there is widened to 1.4 um instead, the
most that keeps a wide strap's 1.0 um spacing to its neighbours' stacks.

Every fine M9 strap drops a single-cut via stack to each rail of its net
that it crosses, so that a stack blocks little of M3 to M7. At 1.92 um both
nets cross every row piece of 4.3 um or more, which includes the small pin
channels. The cuts of the V6 to V8 stacks are spaced for the kit's cut
pitch, which the default via arrays break.

The grid is fed from flip-chip bumps in a staggered array. The VDD bumps sit
on a 50 um grid centred on the die and the VSS bumps on the same grid
shifted by 25 um in x and in y, each at least 10 um inside the die edge.
A bump's 16 um pad joins every M9 strap of its net that runs under it, and
the IR analysis models it as a voltage source on each of those straps at the
bump's row. For the
first-estimate die this gives the positions below, and the bump script
computes them again from the floorplan's DEF.

=====  =================================  ======================
net    x                                  y
=====  =================================  ======================
VDD    34.81, 84.81, 134.81, 184.81,      51.12, 101.12, 151.12
       234.81
VSS    59.81, 109.81, 159.81, 209.81      26.12, 76.12, 126.12,
                                          176.12
=====  =================================  ======================

That is 15 VDD and 16 VSS bumps, each serving about 3,300 um2 of the core.

IR budget
---------

=============================  ======  =======  ==========
load                           count   each     total
=============================  ======  =======  ==========
fakeram_256x64                 16      3.0 mW   48 mW
other macros                   26      1.5 mW   39 mW
standard cells (estimate)      85,000           60 mW
total                                           147 mW
=============================  ======  =======  ==========

The cell figure is a planning estimate, about 0.7 uW a cell, until the power
analysis with the workload activity replaces it. At 0.7 V the block draws
about 210 mA per rail, about 14 mA per bump, and 3% is 21 mV.

We estimate the drop from the kit's extraction rules, in which the M1 and
M2 rails have about 30 ohm per um and the M9 straps about 0.36 ohm per
square. Away from the macros the only horizontal path from a bump strap to
the cells is the rails, about 8 ohm per square for each net, and the
farthest cell is 25 um from a bump strap of its net. With about
4.1 uA per um2 this gives about 10.5 mV. The bump strap adds about 5.5 mV
between its bumps and the via stacks under 1 mV, about 17 mV in all. That
is within the 21 mV limit but close to it, and it rests on the typical-only
macro power and the estimate for the cells. If the static IR analysis shows
more, horizontal M8 straps across the logic regions are the remedy, since
M8 carries nothing else there.
