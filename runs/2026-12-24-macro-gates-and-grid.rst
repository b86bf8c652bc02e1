Macro clock gates and the grid for static IR drop
=================================================

The first full sign-off run failed its static IR check at 18.7% on VDD and
22.3% on VSS against 3%. We read sign-off's power and IR files
(``power/instances.tsv``, ``ir/NET.current.csv``, ``ir/NET.voltage.csv``)
and found four causes, each fixed in turn and measured with
``signoff run signoff/gwd.toml --only power,ir``.

* The macros took 147 mW of the 255 mW workload power. Their Liberty views
  charge 1.35 pJ at every clock edge, and every macro was clocked in every
  cycle. Sign-off then adds the specification's 87 mW on top.
* The 0.4 um M9 straps have 1 ohm per um in the kit's rules, and the tag
  band at the north edge was fed from a VDD bump row 16 to 50 um away. The
  bump straps carried up to 10 mA each.
* Each crossing of a macro's M5 and M8 straps has a single-cut stack of
  about 28 ohm. At a tag register file one stack carried 1.4 mA, 39 mV.
* The grid builder ended each macro M8 strap at the outermost M5 strap of
  its net, so an M9 strap over the macro near its edge had no via. Over
  ``u_tag_3_0`` one of the two VSS straps fed nothing into the macro.

Fixes and results
-----------------

======================================================  =========  =========  =========  =========
layout                                                  power      VDD drop   VSS drop   skew (SS)
======================================================  =========  =========  =========  =========
first sign-off grid, no macro gates (commit b74e4f9)    255.3 mW   18.7%      22.3%      39.9 ps
macro clock gates (RTL of commit 739af33), same grid    152.4 mW   10.8%      13.0%      54.4 ps
and wide M9, M5 1.44 um, M8 2.92 um, bump rows offset   152.1 mW   5.06%      6.69%      69.8 ps
and macro M8 straps to the macro edges                  152.1 mW   4.71%      4.28%      70.1 ps
M8 back at 5.4 um (commit f58e14f)                      152.0 mW   5.50%      4.78%      43.7 ps
======================================================  =========  =========  =========  =========

The macros' Liberty power fell from 147.4 mW to 44.9 mW with the gates. The
tag register files, whose read clock now runs only with a lookup group and
whose write clock only with an allocation, fell from about 5.6 mW to 2.7 mW
each by their views.

With the M8 straps over the macros at 2.92 um, the clock skew over every
sink came out at 70, 66 and 80 ps in three layouts (with the BUFx4 taken out
of the tree's buffers, and with the M5 straps back at 2.16 um), against the
60 ps limit. The late sinks were the pin registers at the die edges, 40 ps
later than the tree builder's estimate. Back at 5.4 um the skew was 43.7 ps,
so that pitch stays, and the drop is 0.8 points worse on VDD than the best
layout                                                  above. A clock routing layer range (M4 to M7) was also tried and
changed nothing.

The layout of commit f58e14f, rebuilt from a clean clone, gives in the own
checks: setup +34.9 ps at SS and hold +6.7 ps at FF in mode func, insertion
delay 322.8 ps and skew 43.7 ps at SS, utilization 61.95% at the floorplan
and 65.34% at the end, 5.94% SLVT cells, and own static drop 21.5 mV on VDD
and 22.2 mV on VSS against 21 mV (listed).

What is open
------------

The drop stays above 3% (``gwd:ir:drop/*`` and ``check-ir/*`` in
signoff/pending). The worst points are still the tag register files, 38.5
mV on VDD at ``u_tag_3_0`` and 33.5 mV on VSS at ``u_tag_3_1``, against
about 20 mV at the cells near them, so most of what is left lies in the
macro grids' stacks. Next: two-cut stacks on the tag register files only,
where the M6 tracks over the north band are less busy than over the bank
fields, and a clock skew repair that would let the M8 straps over the macros
go back to 2.92 um.
