First placement
===============

The first netlist (runs/2026-12-23-first-synthesis.rst) through floorplan,
macro placement, pins, grid, taps, scan swap, global placement, scan
stitching, resizing and detailed placement (``make place``, commit 54300d5).
Floorplan took about 9 s and placement about 26 s on eight threads.

=============================  =============================
figure                         value
=============================  =============================
die                            271.782 x 203.850 um (4:3)
core                           266.382 x 198.450 um
utilization at floorplan       62.0%
utilization after placement    63.5%
scan chains                    16, of 1,289 to 1,290 flops
WNS, SS, func (ideal clocks)   -16.4 ps
TNS, SS, func                  -63.4 ps on 6 endpoints
=============================  =============================

All ten worst paths lie in the one-cycle L2 loop of the reuse lookup. Nine
start at the tag register file ``u_reuse.u_tag_3_0`` (240 ps clock to
output with the 10% macro derate) and end on ``fill``, ``vertex_count`` or
``prim_count``:

::

   Startpoint: u_reuse.u_tag_3_0.u_mem
   Endpoint: u_reuse.fill[1]$_SDFF_PP0_
   Corner: slow
     239.80  239.80 ^ u_reuse.u_tag_3_0.u_mem/rdata_out[29] (fakeregfile_128x64)
   ...
     -16.42   slack (VIOLATED)

The miss is within the 5% of the period (48 ps) that this stage allows. The
layout picture shows the plan's regions: the tag pairs and the staging pair
in the north band, the two bank fields with the spine between them, and the
attribute and queue pairs on both sides of the open south centre over the
tiler pins (doc/images/gwd_placed.png). The congestion estimate (RUDY,
doc/images/gwd_congestion_rudy.png) is highest at the mouths of the bank
pin channels and along the spine, with no hot spot over the south centre,
where the 513-bit tiler bus leaves (review row R10).

Not run: clock tree, routing, hold, IR drop and DRC. The early sign-off
check (``make early``) passes its sdc, constrained, exceptions and tap items
on this DEF.
