Release 2.0 closure: the 1.15 GHz speed grade
=============================================

The trial (Release 2.0 trial) met 0.869 ns after routing on the 1.05 GHz
grade's floorplan, so the closure did not need new macro places or RTL. It
failed the clock skew (75.9 ps against 60 ps), left the bus stations where
the placer happened to put them, and used SLVT wherever synthesis and the
resizer chose. Each run below is one build of the speed grade from
synthesis, with a run of the working tree named by its build folder
(build/fast-aN), judged at placement and global route and then after the
post-route ECO. Slack is at SS in mode func, from the flow's own timing;
skew is the own clock check on the routed layout at SS.

=======  ==========================================  =========  ========  =============  =========  ========
run      change                                      placement  global    routed setup   own skew   result
                                                     WNS (ps)   route     / hold (ps)    (ps)
=======  ==========================================  =========  ========  =============  =========  ========
trial    none                                        -112.1     +13.6     +22.7 / +14.6  75.9       skew
a1       at most 4 macro gates per feed net          -112.1     +14.1     +8.7 / +16.7   62.5       skew
a2       the cap also on the one-level-up moves      -112.1     +13.7     +28.6 / +17.1  70.5       skew
a3       every station where the plan puts it,       -266.9     -96.0     stopped        n/a        dropped
         plan layers on runs over 30 um
a4       bank registers halfway to the spine,        -192.4     -102.7    stopped        n/a        dropped
         plan layers on runs over 60 um
a5       a2 with a fallback to the nearest upper     -112.1     +13.3     +20.2 / +15.5  81.7       skew
         feed, Vt plan
a6       a5 with the stations of the pin, trunk      -116.5     +23.3     +20.1 / +14.4  41.7       kept
         and queue-write registers, plan layers
         on runs over 60 um
a7       a5 with the fallback within 40 um and       -112.1     +18.0     +20.1 / +16.1  71.5       skew
         BUFx12 drivers on macro feeds
a8       a7 with a tree skew bound of 20 ps          -112.1     +14.5     +20.1 / +15.9  35.2       kept
a9       a7 with the tree evened to 40 ps after      -112.1     +12.6     +14.7 / +17.2  67.8       dropped
         the macro stages are hung
final    a6's bus plan with a8's clock settings      -125.8     +12.1     +20.0 / +15.5  57.9       closed
=======  ==========================================  =========  ========  =============  =========  ========

Routed setup and hold are the ECO's own figures after the Vt plan where a
run had one (a5 to a9 and final), and before it otherwise. The Vt plan
gives slack back down to its 20 ps floor, which is why the runs with it
end near +20 ps.

Clock skew
----------

The flow takes the macro clock pins off the tree before it is built and
hangs each macro's clock gate afterwards on the feed of a nearby leaf
buffer, one level higher where the gate comes out late. In the trial all
16 tag gates and four bank gates ended on one net behind one BUFx12, and
its slow edge made the three leaf buffers on that net, and their
registers, up to 100 ps late. Capping the gates per net (a1, a2) moved the
late gates elsewhere, and a cap with a fallback (a5) sent some to far feeds.
In a5 the latest registers sat behind a BUFx4 whose net had taken four
tag gates on top of its buffers, so in a7 every driver of a macro feed
becomes a BUFx12. That was still not enough: the registers alone lay 57 ps
apart. The tree
builder keeps part of its skew bound back for legalising and routing, and
with a bound of 20 ps instead of 30 ps (a8) the registers lay 35 ps apart,
for about 35 ps more insertion delay. Evening out the built tree with the
layout tool's own command (a9) widened the skew and was dropped.

The settings are in flow/config_fast.mk (``GWD_MACRO_FEED_LIMIT`` 6,
``GWD_MACRO_FEED_REACH`` 40 um, ``GWD_MACRO_FEED_DRIVER`` BUFx12,
``GWD_CTS_MAX_SKEW`` 20 ps), and each is inert for the 1.05 GHz grade. The
final layout's skew, 57.9 ps at SS, is closer to the limit than a8's,
because the bus stations moved the registers of the strips. No useful skew
is spent on purpose: the repairs may move a clock buffer, but the
insertion delay and skew of every sink stay within the specification's
380 ps and 60 ps.

Bus plan
--------

The stations of the floorplan's Bus plan section are held in placement
regions from the first global placement on (flow/bus_stations.tcl), with
each box found from the pins, the macros and the edge strips of the
floorplan (flow/bus_stations.tsv). The long runs of each hop get the
plan's layers (flow/bus_layers.tcl): every net on the worst path to a hop's
endpoints that spans more than 60 um, before the placement repair buffers
it, and the buffers that a repair adds take the range over.

Holding every station where the plan puts it (a3) cost 267 ps at placement
and 96 ps at global route, with 3,000 tracks of overflow. The bank write
registers at the mouths of their pin channels pulled the 15-cell mux from
the return FIFOs' read pointers across the fields (349 endpoints, 290.8 ps
at worst), and the return stations at the spine's edges pulled the FIFO
read and arbiter logic apart (80 endpoints, 83 ps). Halfway between the
channel mouth and the spine (a4) the bank write hop still missed by
192.7 ps. Layers on every run over 30 um (6,864 nets) crowded M5 to M7. The
kept plan holds the pin registers of every link in the outer half of their
edge strip beside their pins, the trunk, credit and answer stations in the
inner half at the strip's north end, and the queue write stations in the
south gaps, and leaves the return stations and the bank write and read
registers to the placer. It gives the plan's layers to 1,891 nets, of which
the router left 971 partly on other layers (its own count). Placement lost
4 ps against the trial and global route gained 10 ps.

The measured table, generated by ``make GRADE=fast report-buses`` from the
final layout and the hand-off SPEF, is doc/busplan_fast.rst. Every hop
meets setup, the least being the bank write hop (20.0 ps) and
``tile_ready`` (18.6 ps), and every hop keeps 15.5 ps of hold or more.

Vt plan
-------

SLVT is allowed on the clock tree, whose buffers and clock gates are SLVT
by the flow's settings because they set the insertion delay, and on the
critical cones: cells whose worst setup slack at SS is under 30 ps after
the post-route ECO. Every other SLVT cell takes its LVT twin, which has the
same outline and pins, so no wire moves (flow/vt_plan.tcl). A swap that
leaves a path under 20 ps goes back and stays SLVT. On the final layout
the plan swapped 3,927 cells to LVT, and 5,869 of 105,502 cells (5.56%) stay
SLVT, against the limit of 32%, which the own SLVT check holds. ``make
GRADE=fast report-vt`` gives the class of the worst path through each:

=============================================  ======  ======
where the SLVT cells are                       cells   share
=============================================  ======  ======
clock tree                                     2,040   34.8%
reuse unit, other cones                        1,086   18.5%
bank write bus, FIFO heads to write register   705     12.0%
reuse loop after the tag read                  492     8.4%
return unit, other cones                       316     5.4%
ready checks, head check                       272     4.6%
batch unit                                     257     4.4%
the rest (11 classes)                          701     11.9%
=============================================  ======  ======

Worst paths before and after
----------------------------

Setup at SS and hold at FF in mode func, on each layout's own extraction
(``make GRADE=fast report-paths``):

==========  =====  ================================================  =============================================  ==========  =====
layout      rank   start                                             end                                            slack (ps)  cells
==========  =====  ================================================  =============================================  ==========  =====
trial       1      ``tile_ready``                                    ``u_inject.tile_data[383]``                    21.5        12
trial       2      ``u_reuse.batch_cut``                             ``u_reuse.lane_way[1]``                        22.7        25
trial       3      ``u_reuse.done[0]``                               ``u_reuse.u_gate_l2.u_icg/ENA``                23.6        19
trial       hold   ``u_reuse.l3_src[0]``                             ``u_reuse.group_slot[1]``                      13.2
final       1      ``tile_ready``                                    ``u_inject.tile_data[441]``                    18.6        13
final       5      ``u_return.g_port[1].read_ptr[1]``                ``g_bank[2].u_bank.wr_payload[71]``            20.0        15
final       hold   ``u_dispatch.g_pin[4].pin_beat[17]``              ``u_dispatch.g_side[1].side_beat[68]/SI``      15.5
==========  =====  ================================================  =============================================  ==========  =====

The final layout's placement, with an ideal clock and estimated wires,
failed at 72 endpoints, against 18 in the trial. The bank write bus and
the reuse loop lead, and the repairs after the clock tree close both:

.. include:: 2026-12-25-release-2.0-closure-placement.inc

Paths within 30 ps of failing on the final layout after routing, by class:

.. include:: 2026-12-25-release-2.0-closure-routed.inc

Sign-off
--------

``signoff run signoff/gwd_fast.toml --record`` on the development build of
commit 94a8fc1 (run H, 89 minutes on a machine shared with other runs)
ended ``SIGNOFF PASS gwd_fast: 29 passed``, with frozen, antenna, levels,
faults and record not applicable (the run wrote the figures that a release
run compares). The layout is the one that ``make signoff`` rebuilt from a
clean clone of commit 55863bd in run G (the same 7_eco.def, sha256
99533b08). Run G took 192 minutes and ended ``SIGNOFF PASS`` for all four
configurations (``gwd`` 29 checks, ``gwd_credit`` 30, ``gwd_rotate`` 30,
``gwd_fast`` 29), every own check of the four layouts passed or stood on
the pending list (release 1.1's scan-full), releases 1.0 to 1.2 came out
with their released DEFs (7_eco 25f001c3, 8_rotate 03494c12, 9_credit
2ba213d7), and its recorded figures equal run H's.

``signoff run signoff/gwd_fast.toml --release`` on commit 85a8139, which
adds only run H's figures to runs/signoff.csv, ended ``SIGNOFF PASS
gwd_fast: 30 passed`` (lock, committed views, goals 7 of 7 and the recorded
figures 21 of 21 included) in 93 minutes. At a release the main bench alone
counts, and mutants 2 and 94 survive it, as in the 1.05 GHz grade (29 of 30
and 19 of 20, above the 85% and 70% bars). A first release run beside
run G's sign-off runs was stopped by a memory guard before it ended, and
gave no verdict.

==================================  =================  ==========================================
item                                limit              run H
==================================  =================  ==========================================
setup, worst mode and corner        0 ps               +23.5 ps (SS, func, ``tile_ready`` to
                                                       ``u_inject.tile_data[498]``)
hold, worst mode and corner         0 ps               +14.7 ps (FF)
clock skew, sign-off                none of its own    48.4 ps; port skew 24.3 ps (limit 43.5)
clock slew at the registers         60 ps              30.9 ps (TT)
static IR drop                      3% per rail        2.69% VDD (18.8 mV at ``u_tag_2_1``),
                                                       1.39% VSS
workload power                      none               167.4 mW
coverage, lines and branches        90%                99.9%, 99.8%
mutants, all and control            85%, 70%           30 of 30, 20 of 20 (96.7% and 95.0% by
                                                       the main bench alone)
goals                               7 goals            7 passed (0.93 primitives per cycle,
                                                       8 cycles to the tiler, 12 of 12
                                                       single-credit batches, 12 and 12 per
                                                       core in the rotate run)
==================================  =================  ==========================================

The own checks of the same layout (``make GRADE=fast grade-checks``) all
passed: insertion delay 370.5 ps and skew 57.9 ps at SS (46.2 and 42.8 ps
at TT and FF), setup +18.6 ps and hold +15.5 ps on the flow's extraction,
SLVT 5.56% of cells, final utilization 66.77%, own drop 1.64% VDD and
1.36% VSS, the floorplan check's 28 items (pins, sides and order, macros,
16 chains of 1,311 to 1,312 flops, every flop on a chain), scan shift
through all 16 chains and the four-state reset check. The synthesized and
the routed netlists are proved equal to the RTL (``make GRADE=fast equiv``
and ``equiv-final``), and the routed proof's bad case ends not equivalent
(``make GRADE=fast equiv-final-fails``, exit 1 in 4.5 minutes).

Power and drop at the new clock
-------------------------------

Sign-off puts the workload at 167.4 mW at 1.15 GHz, against 152.2 mW for
release 1.2 at 1.05 GHz, with the macros at their scaled full-load figures
(3.3 mW and 1.65 mW, 95.7 mW for the 42 on top of their Liberty energies).
The static drop is 2.69% on VDD, at tag macro ``u_tag_2_1`` in the north
band, against 2.46% for release 1.2, and 1.39% on VSS. The grid is release
1.0's, unchanged. The own drop analysis at the typical corner, with the
speed grade's macro power, reads 11.5 mV on VDD and 9.6 mV on VSS.

What is open
------------

- The return stations and the bank write and read registers are not held
  where the Bus plan section puts them (see above), and the router left 971
  of the 1,891 nets with plan layers partly on other layers.
- The clock settings were found over nine runs in which the skew moved
  between 35 and 82 ps with placement alone. The final 57.9 ps is 2.1 ps
  under the limit, and the insertion delay of 370.5 ps is 9.5 ps under it,
  so a change of placement can break either; the own check would catch it.
- The Vt plan spends setup slack down to its 20 ps floor on the flow's
  extraction, which sign-off reads as +23.5 ps.
- The speed grade's timing models move by up to 160 ps against release
  1.2's (runs/2026-12-25-release-2.0-views.inc), since the tree's insertion
  delay and every path are new; the chip must time the faster part with
  these views.
- As in the 1.05 GHz grade, the main bench alone catches 29 of 30 and 19 of
  20 mutants at a release, and the timing models carry no OCV.
