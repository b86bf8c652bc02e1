Release 1.0
===========

Release 1.0 is commit 9f5f1d4: the frozen RTL, the final locked limits, the
flow with its post-route ECO, the hand-off views and the bench with the
macro pin watchers. We cloned that commit into an empty folder, with the
lock folder of the specification beside it, and ran ``make signoff`` and
then ``signoff run signoff/gwd.toml -j 4 --release`` in the clone.

``make signoff`` rebuilt everything from synthesis to GDS and the views,
ran sign-off in full with ``--record`` and then every own check, in 56
minutes:

::

   SIGNOFF PASS gwd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   checks: all passed
   SCAN PASS
   XCHECK PASS

The lock folder was put beside the clone only after this step had started,
so its lock check did not apply; the release step compared it. The release
step took 49 minutes and passed every check that applies, with the lock,
the committed views and the recorded figures compared:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  slack        36 of 36 items passed, 1109 s
   PASS  mutants      2 of 2 items passed, 2905 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gwd: 30 passed; not applicable: frozen, antenna, levels, faults

The layout and every figure equal those of ``make signoff`` on commit
b254fe8 (runs/2026-12-24-hold-closure-and-eco.rst), and runs/signoff.csv is
unchanged by this run. The two runs differ only in the mutant counts:
``make signoff`` on 9f5f1d4 counts the extra bench and catches 30 of 30
and 20 of 20, while the release step counts the main bench alone and
catches 29 of 30 and 19 of 20, above the bars of 85% and 70%.

=================================  =====================================
figure                             release 1.0
=================================  =====================================
setup, worst (SS, func)            +22.6 ps
hold, worst (FF, both modes)       +15.6 ps
clock skew, sign-off / own check   46.6 ps / 49.0 ps
insertion delay, latest sink (SS)  329.9 ps
static IR drop, VDD / VSS          2.46% / 1.35%
workload power                     152.0 mW
cells, synthesized / placed        71,649 / 100,318
utilization                        66.03%
die                                274.320 x 205.740 um
router violations, DRC             0, 0
coverage, lines / branches         99.86% / 99.80%
views compared (rebuilt)           gwd.lef, gwd_SS.lib, gwd_FF.lib
=================================  =====================================

CI on a clean clone of commit 6391063 (documents after 9f5f1d4 only)
passed in 15 minutes 38 seconds.

Nothing stands in signoff/pending. Not applicable: frozen (no ECO
configuration freezes a design), antenna (the kit has no antenna rules),
levels (no hardened partition) and faults (no planted fault is listed).
