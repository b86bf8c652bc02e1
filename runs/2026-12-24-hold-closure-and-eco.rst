Hold closure with a post-route ECO
==================================

The first passing sign-off (commit 1a8e9fb) left +4.6 ps of hold at FF in
both modes. At chip level hold inside a block reads 4 to 6 ps worse in flat
timing than alone, so we aimed for at least +10 ps in sign-off while keeping
+15 ps of setup at SS. This run also gave the flow its post-route ECO stage,
settled where placement could differ between two builds, and recorded the
worst paths of the final layout.

What held hold back
-------------------

We read the hold slack of every endpoint at FF in sign-off's timing facts of
the 1a8e9fb run. Both modes gave the same picture.

==========================================  ===========  ===========
endpoints                                   under 10 ps  under 15 ps
==========================================  ===========  ===========
scan inputs (SI) of flops, Q to SI hops     49           2,495
link pin registers (``ret3/4/5/7_data``)    7            16
index pin registers (``idx_*``)             0            16
macro data inputs                           2            31
scan ports and other registers              0            10
==========================================  ===========  ===========

The scan hops join neighbouring flops with no cell between them, so their
hold is the flop's clock-to-output against its hold time and the 8 ps
uncertainty, plus whatever skew the two leaves have. The link pin registers
of core 4 are clocked about 35 ps after the mean arrival, from which the
input budgets count with a minimum delay of 0. The flow repaired hold after
the clock tree with a margin of 10 ps on estimated wires, and the routed and
extracted wires took 5 to 7 ps of it back.

::

   hold/func/FF   0.004598 ns (at least 0), ret4_data[75] to u_return.g_port[4].pin_data[75]$_DFF_P_/D

Two ways to close it
--------------------

Both were built from the same netlist and timed on extracted wires at both
corners.

==============================================  ============  ==========  ===========  ===========
try                                             cells added   setup (SS)  hold (FF)    hold, 15 ps
==============================================  ============  ==========  ===========  ===========
placement-stage hold margin 18 ps, then ECO     10,140        +18.7 ps    +18.3 ps     0 under
placement-stage margin 10 ps, ECO to 15 ps      5,597         +20.5 ps    +16.6 ps     0 under
==============================================  ============  ==========  ===========  ===========

A larger margin at the clock tree stage pads every endpoint against
estimated wires, nearly twice the buffers of the ECO, and costs 2 ps of
setup. The ECO on extracted wires pads only the endpoints that need it, so
the flow keeps 10 ps at the clock tree and closes the rest after routing.

The ECO stage
-------------

``make final`` now ends with ``make eco`` (``flow/eco.tcl``). It reads the
routed database, extracts it with the platform's rules and times both
corners on that extraction, in mode func with ``scan_en`` free so that the
scan hops are repaired as well. It repairs hold to 15 ps with setup kept,
legalises only the new and resized cells (the others are locked, so their
wires stay), updates the global routes incrementally, routes the touched
nets in detail, fills, extracts again and writes ``7_eco.odb``, ``.def``,
``.v``, ``.sdc``, ``.spef``, the GDS merged from that DEF, and its report
``7_eco.rpt``. It stops if the router leaves a violation or if the outline,
a macro or a pin has moved. Both guards were seen to fail once, on a copy of
the script that planted a router marker and on one that moved a macro by
54 nm, each stopping with its own message (tools/logs/eco_first.txt).

Its report in the sign-off run below (20 s of the flow's 3.5 minutes):

::

   before  setup at slow    21.0 ps, hold at fast    2.8 ps, hold at slow   20.9 ps
   before  endpoints under the hold margin of 15 ps at fast: 2155
   repair   5597 cells added, 2802 resized, 5597 nets added
   routing  no router violation, outline, macros and pins unchanged
   after   setup at slow    20.5 ps, hold at fast   16.6 ps, hold at slow   30.8 ps
   after   endpoints under the hold margin of 15 ps at fast: 0

Sign-off, the own checks, the routed netlist's proof, the scan and reset
simulations, CI and the hand-off views now all read the ECO's outputs. The
routed netlist of the ECO is proved equal to the RTL.

Sign-off on commit b254fe8
--------------------------

``make signoff`` on a clean clone of commit b254fe8 (the limits of the
specification's final lock, the ECO stage) rebuilt everything from synthesis
and ran ``signoff run signoff/gwd.toml -j 4 --record`` and the own checks in
56 minutes:

::

   SIGNOFF PASS gwd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   hold/func/FF   0.015615 ns (at least 0), g_bank[2].u_bank.wr_payload[22]$_DFF_P_/QN to g_bank[2].u_bank.u_pos_lo.u_mem/wd_in[22]
   setup/func/SS  0.022644 ns (at least 0), tile_ready to u_inject.tile_data[501]$_SDFFE_PP0P_/D
   goals die_area_um2/max pass 56439 (at most 56440)
   checks: all passed

The clone had no lock folder beside it, so the lock check did not apply in
that run; ``signoff run --only lock`` on the same clone with the lock in
place passed. The release run compares it.

============================================  ========================  ========================
figure                                        before (1a8e9fb)          after (b254fe8)
============================================  ========================  ========================
setup, func, SS / TT / FF                     +26.5 / 165.4 / 239.0     +22.6 / 165.6 / 239.4
hold, func, SS / TT / FF                      +21.8 / 14.7 / 4.6        +31.3 / 23.7 / 15.6
setup, shift, SS / TT / FF                    +416.6 / 437.1 / 445.3    +416.6 / 437.0 / 445.3
hold, shift, SS / TT / FF                     +21.8 / 14.7 / 4.6        +31.3 / 23.7 / 15.6
clock skew, sign-off / own check (SS)         46.6 / 49.0 ps            46.6 / 49.0 ps
insertion delay, mean / latest sink (SS)      295.9 / 329.8 ps          296.0 / 329.9 ps
static IR drop, workload, VDD                 2.46% (17.2 mV)           2.46% (17.2 mV)
static IR drop, workload, VSS                 1.35% (9.4 mV)            1.35% (9.4 mV)
own IR check, VDD / VSS                       11.14 / 7.84 mV           11.11 / 7.89 mV
cells, synthesized / placed                   71,649 / 94,721           71,649 / 100,318
cell area                                     15,090 um2                15,386 um2
utilization                                   65.48%                    66.03%
workload power                                152.0 mW                  152.0 mW
router violations, DRC                        0, 0                      0, 0
============================================  ========================  ========================

Slacks are sign-off's, in ps. The 5,597 hold buffers add 296 um2 and no
measurable power, and the new cells are placed in the rows beside the flops
that they serve, so the grid's drop does not move.

Two builds give one layout
--------------------------

A development build and a clean clone had once given different placements
(``scan_en`` with three direct loads in one and one in the other). The flow
pins its thread count (``NUM_CORES`` = 8) and has one seed, so we looked
for an input that the stage checksums missed. They hashed
``build/synth/gwd.sdc``, which only sources the func constraints, so an
edit of the constraints alone left the earlier placement in place in a
development build, while a clean build placed afresh. The constraint files
are now inputs of the floorplan stage and of the ECO. Seen on a scratch
clone: a comment added to ``gwd_common.sdc`` left ``floorplan.sum``
unchanged before the fix and changed it after.

The routed layouts of four builds agree. The 1a8e9fb sign-off run, a clean
build of the working tree in a new folder at 8 threads, and one at 4
threads all gave the same ``6_final.def`` (SHA-256 a091f94c...), and the
two clean builds and the b254fe8 sign-off build gave the same
``7_eco.def`` (25f001c3...). The thread count does not change the layout.

Worst paths of the final layout
-------------------------------

``make reports`` lists the ten worst setup paths at SS and hold paths at FF
in each mode on the ECO's layout and the hand-off SPEF, each with what
limits it (see Phuket-GWD floorplan, Bus plan, for how the figures are
taken). The tables below are generated from the b254fe8 layout.

* Setup in func is 20.5 to 29.0 ps on the own extraction (22.6 in
  sign-off). Four classes: the tag read of the reuse lookup (a 240 ps macro
  read and 14 cells to ``l3_hit_slot``), ``tile_ready`` to the output
  register's load enables (its port budget leaves about 490 ps for an
  86 um tree to 513 loads), the batch-open bound compare (23 cells), and the
  return FIFO counters (22 cells, 42 to 50 ps of skew against them, 17 to
  33 um over macros). Next we would move the tag compare and the return
  counters to SLVT (the block uses 3% of its 32%), and give ``tile_ready``
  a flatter, placed buffer tree.
* Hold in func and shift is 16.6 to 17.3 ps on the own extraction, all
  scan hops with no cell between the flops, limited by the capture flop's
  hold time and the uncertainty. The ECO's margin sets this floor; a larger
  one, or a delay cell on each hop when the chains are stitched, would
  raise it. Sign-off's own extraction puts its worst hold, 15.6 ps, on a
  bank write register to a position macro's data pin instead, which the
  ECO had padded to just over 15 ps on ours.
* Setup in shift is the reset pin under its 476 ps bound (416.6 ps to
  spare) and the scan ports (5.6 ns and more), so nothing there is near.

.. include:: 2026-12-24-worst-paths.inc

What was not done
-----------------

The hand-off views were not part of the b254fe8 run, and the extra bench
with the macro watchers came later (runs/2026-12-24-survivors-and-findings.rst);
the release run covers both.
