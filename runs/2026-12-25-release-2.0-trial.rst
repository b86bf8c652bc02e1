Release 2.0 trial: release 1.2's RTL at 0.869 ns on the 1.05 GHz floorplan
===========================================================================

The speed grade (Phuket-GWD specification, Speed grades) starts from a
plain trial. We synthesized release 1.2's patched RTL with the 1.15 GHz
constraints (``make GRADE=fast synth``, aim 0.854 ns) and ran it through the
1.05 GHz grade's floorplan, placement, clock tree, routing and post-route
ECO unchanged (``make GRADE=fast final``, flow/config_fast.mk holding
nothing but the include of flow/config.mk). Scan flops, the clock gates, the
5% OCV derates and both uncertainties were in from synthesis on, since they
come from the shared constraints and the flow's own scripts. The run is the
working tree of commit 8c5e1d8 (the grade switch), kept in build/fast-trial.

Synthesis
---------

Synthesis gave 74,310 cells (71,691 at 1.05 GHz), 20,983 registers and
8.2% SLVT cells (6.3%), and its own layout estimate met 869 ps with 36 ps to
spare. The netlist path report, which has no wires and no buffers, showed
the return arbiter's read pointers fanning out to 51 and 108 loads
unbuffered, which the layout's repair takes care of.

Placement
---------

``make GRADE=fast report-classes`` sorts the setup endpoints of mode func at
SS into the closure classes: the reuse loop after the tag read,
``tile_ready`` to the output registers, the other port paths, each hop of
the bus plan (flow/buses.tsv), and the rest by unit. At placement the clock
is ideal and the wires are estimated, so the figures are rough, but they
name the places where the gap is. 18 endpoints failed, 112.3 ps at worst.

.. include:: 2026-12-25-release-2.0-trial-placement.inc

The worst class is the bank write bus, the 15-cell mux from the return
FIFOs' read pointers to the bank write registers. The reuse loop had no
endpoint within 30 ps of failing, and the port paths that failed were two
return pins whose first register had been placed away from its strip.

Routed layout
-------------

The clock tree, the post-CTS repair, routing and the post-route ECO
closed setup and hold on the flow's own extraction: the ECO reported
+22.7 ps of setup at SS and +14.6 ps of hold at FF (5,506 hold buffers
added, 1,783 cells resized). Every setup endpoint within 30 ps of failing:

.. include:: 2026-12-25-release-2.0-trial-routed.inc

The worst reuse loop path reads tag macro ``u_tag_0_0`` (239.8 ps from its
clock pin, 336.4 ps into the tree) and passes 17 cells to
``u_reuse.lane_way[1]`` with 25.0 ps to spare. Two of its cells are hold
buffers (76.5 ps together), put there because the tag macro is clocked
36 ps after the registers' mean.

Sign-off's slack and electrical checks (``signoff run
signoff/gwd_fast.toml --only slack,electrical,clocks``) passed all 36 and 13
items. The clocks check had not ended after 90 minutes on the loaded machine
and was stopped without a verdict, so it was not judged on the trial.

Own checks
----------

``make GRADE=fast checks`` on the trial:

==========================  ==========  ==========  ======================================
check                       value       limit       result
==========================  ==========  ==========  ======================================
insertion delay, SS         345.0 ps    380 ps      pass
skew, SS                    75.9 ps     60 ps       fail (registers 269.0 to 345.0 ps)
skew, typical and FF        72.2, 72.8  60 ps       fail
SLVT share                  7.15%       32%         pass (7,448 of 104,205 cells)
final utilization           66.60%      72%         pass
==========================  ==========  ==========  ======================================

The skew has one cause. The flow takes the macro clock pins off the tree
before the tree is built and hangs each macro's clock gate on the feed of
the nearest leaf buffer afterwards, one level higher where the gate comes
out late. All 16 tag gates and four bank gates ended on one net,
``clknet_leaf_28_clock_trunk_1``, 88 fF behind one BUFx12 with a 95 ps
edge, and the three leaf buffers on that net reached their registers up to
100 ps late (the return pin registers of core 4, at 345 ps). The 1.05 GHz
grade has the same arrangement and met its 60 ps, but with less margin
spent. The static drop of this run was computed with the 1.05 GHz grade's
macro power and is not reported here; the checks now read the speed grade's
limits.

What the trial says
-------------------

The gap at 0.869 ns is small and closes in the repairs: the worst classes
at placement were the bank write bus and a few long internal cones, and
after routing nothing fails. What the trial misses is the clock skew, and
the bus plan is not held: the stations are wherever the placer put them.
The closure record (Release 2.0 closure) takes both up.
