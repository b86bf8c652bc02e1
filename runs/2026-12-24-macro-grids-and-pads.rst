Macro grids, M8 ties and bump pads for static IR drop
=====================================================

After the macro clock gates and the first grid changes, sign-off's static
drop on the workload was 5.50% on VDD (38.5 mV at ``u_tag_3_0``) and 4.78%
on VSS (33.5 mV at ``u_tag_3_1``) against 3% (21 mV). We read sign-off's
``ir/NET.current.csv`` and ``ir/NET.voltage.csv`` around the worst tag
register file and found three causes.

* A tag register file draws about 6 mA on each net, and all of it passed
  through 24 single-cut stacks from M5 to M8 of about 28 ohm each. The
  stacks nearest the bump row carried 0.5 mA, 14 mV across one stack.
* The M9 straps are joined sideways only by M8: narrow ties over the logic
  (0.3 um every 1.62 um for each net) and the 0.96 um macro straps every
  5.4 um. The ties stopped 1 um short of every macro, so a macro's grid met
  the rest of the grid only through the M9 straps that cross it. Cells in
  the pin channels beside the tag macros read 12 to 15 mV, the macros' pins
  up to 38 mV.
* Each bump pad fed its straps at one point, at the bump's row, although a
  16 um pad joins each strap under it along 16 um.

Each change was built from the same netlist to GDS, then measured with
``signoff run --only power,ir,grid`` and the own clock, timing and IR
checks.

Fixes and results
-----------------

The layouts in the table each add their change to the row above, except
the last, which drops the denser grid of the two rows before it.

=============================================================  ===============  ===============  =========  ==========
layout                                                         VDD drop         VSS drop         skew (SS)  setup (SS)
=============================================================  ===============  ===============  =========  ==========
commit f58e14f, one feed point per strap under a pad           5.50% (38.5 mV)  4.78% (33.5 mV)  43.7 ps    +34.9 ps
feed points every 2 um along each pad, same layout             5.16% (36.1 mV)  4.39% (30.7 mV)  43.7 ps    +34.9 ps
an M8 tie over every rail, macro M8 straps 1.7 um              4.32% (30.3 mV)  3.71% (26.0 mV)  46.3 ps    +27.6 ps
two cut rows in V6 and V7 of the macro stacks                  3.66% (25.6 mV)  3.23% (22.6 mV)  49.2 ps    +20.9 ps
M5 at 0.96 um over the register files and 256x32 macros        3.38% (23.7 mV)  2.98% (20.8 mV)  52.8 ps    +23.1 ps
M8 at 0.9 um every 2.8 um there as well (commit e9ff72e)       2.91% (20.4 mV)  2.88% (20.2 mV)  55.2 ps    +22.2 ps
ties run into the macro M8 straps of their net                 2.12% (14.8 mV)  1.24% (8.7 mV)   55.5 ps    +22.2 ps
the same without the denser grid (commit cef0c27)              2.46% (17.2 mV)  1.35% (9.4 mV)   49.0 ps    +21.0 ps
=============================================================  ===============  ===============  =========  ==========

Every layout routed with no router violation and passed sign-off's grid
check, and the workload power stayed at 152.0 to 152.6 mW. Up to commit
e9ff72e the worst point stayed at the tag register files (``u_tag_3_0`` on
VDD, ``u_tag_2_0`` on VSS). The kit's via rule for V5 spaces a second cut
out, so each stack keeps one V5 cut and only V6 and V7 get two. The denser
grid over the tag register files and the 256x32 macros gave them about four
times the stacks, but its stacks take M6 and M7 tracks there, and the clock
skew over every sink rose to 55 ps at SS against the 60 ps limit.

The largest single gain came from the ties. A tie that lies within a macro
M8 strap of its own net, at least 40 nm inside the strap's edges, now runs
across the halo into it (2,010 tie ends). The first try joined ties that
ended closer to a strap's edge, and the router reported 178 minimum-step
markers on M8; the 40 nm rule cleared them. With the macro grids joined to
the logic around them, the denser grid was no longer needed, and commit
cef0c27 drops it for the skew.

The own IR check, which drives every net at an activity of 0.2 (75 mW in
the cells, against 20 mW on the workload) and gives the macros the
specification's 87 mW, read 21.26 mV on VDD and 18.17 mV on VSS on commit
e9ff72e, worst in the west edge strip, and reads 11.14 and 7.84 mV on
commit cef0c27. Swapping the nets of the bump columns, so that VDD has the
outer columns, moved that miss to VSS (23.2 mV) and was dropped.

Feeding a pad along its length is a model change, not a layout change. The
own IR check already fed each bump over its 16 um square.

Full sign-off on commit e9ff72e
-------------------------------

``make signoff`` rebuilt commit e9ff72e from synthesis and ran
``signoff run signoff/gwd.toml -j 4 --record`` and the own checks in 57
minutes. Sign-off passed in full for the first time:

::

   PASS  ir           2 of 2 items passed, 2260 s
   PASS  drc          3 of 3 items passed, 3157 s
     note: 88331 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3252 s
   figures: synth_cells=71649 power_mw=152.12 ir_drop_pct=2.91 setup_slack_ns=0.032184
     hold_slack_ns=0.003335 clock_skew_ns=0.053871
   SIGNOFF PASS gwd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan shift simulation through all 16 chains and the four-state reset
check on the routed netlist passed after it.

Full sign-off on commit 1a8e9fb
-------------------------------

Commit 1a8e9fb has the grid of commit cef0c27 and the parallel CI script.
``make signoff`` rebuilt it from synthesis in 59 minutes and wrote
runs/signoff.csv:

::

   PASS  slack        36 of 36 items passed, 932 s
   PASS  ir           2 of 2 items passed, 2338 s
     pass drop/VDD: 2.463 % (at most 3), 17.2 mV at u_reuse.u_tag_2_1.u_mem (164.21, 186.384)
     pass drop/VSS: 1.3473 % (at most 3), 9.43 mV at u_reuse.u_tag_2_0.u_read_gate.u_icg (143.694, 200.88)
   PASS  clocks       10 of 10 items passed, 2682 s
   PASS  drc          3 of 3 items passed, 3370 s
   PASS  mutants      2 of 2 items passed, 3401 s
     note: survivor 2 (all): rtl/gwd_bank.sv:165: '!rd_stall' stuck at 1, in the logic of g_bank[2].u_bank.read_go
     note: survivor 94 (control): rtl/gwd_assemble.sv:142: '!lane_last[l]' inverted, in the logic of u_assemble.cand_en
   figures: synth_cells=71649 power_mw=152.03 setup_slack_ns=0.02652 hold_slack_ns=0.004598
     clock_skew_ns=0.04661 utilisation_pct=65.48 router_violations=0 drc_violations=0
   SIGNOFF PASS gwd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks after it all passed: insertion delay 329.8 ps and skew
49.0 ps over every sink at SS, setup +21.0 ps at SS and hold +5.2 ps at FF
in both modes, utilization 61.95% at the floorplan and 65.48% at the end,
3.17% SLVT cells, own drop 11.14 mV on VDD and 7.84 mV on VSS, the scan
shift through all 16 chains and the four-state reset check on the routed
netlist. A CI trial of the same commit on a clean clone passed in 42
minutes.

The two surviving mutants were read against the RTL. Dropping the read
stall from ``read_go`` changes the macro enable only in a cycle where a
waiting write holds the macro anyway. The other survivor must be the
fourth lane's term: inverting ``lane_last`` in every lane's write enable
drops the entries of the other lanes, and the strips and workload runs
fail on it with the watchdog. In the fourth lane ``lane_last`` equals the
lane's primitive bit, so the mutant writes that entry a cycle early, and
the held entry rewrites it in the next cycle, before the injector counts
it; the strips and workload runs pass with that change alone. Neither
survivor shows at the ports, and no test was found that kills them.

Release run
-----------

``signoff run signoff/gwd.toml -j 4 --release`` on the layout of commit
cef0c27, with commit 4fc3051 checked out, also passed, and compared the
figures with runs/signoff.csv:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gwd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
