Release 1.2: the first credit after the restart answer, and full scan again
============================================================================

Releases 1.0 and 1.1 share a functional bug that the release 1.1 bench
found. A dispatch credit pulse that a core sends in the cycle right after
its restart answer is not counted, although the interface counts it
(Phuket-GWD interface, Link restart, step 5). The answer passes one
register more than the pulse on its way to the dispatcher, and the counter
opened on ``link_up`` alone, which rises at the very edge at which that
pulse arrives. The GWD then holds one credit fewer than the core granted,
and a core that grants a single credit in that cycle is never sent a batch.
Release 1.1 also left its 28 new tie flops (``u_dispatch.tied[*]``) off the
scan chains, so it does not have full scan.

Release 1.2 fixes both, as one functional ECO on release 1.1's routed
database (``8_rotate.odb``), because the chip has built to the released
abstract, pins and clock figures. Releases 1.0 and 1.1 still build and sign
off from the same checkout.

The patch
---------

eco/credit.patch is applied after eco/rotate.patch to a copy of the frozen
sources (``make credit-source``, build/credit/src). In the dispatcher the
credit counter now adds a pulse while ``link_up`` or ``answer_station`` is
high, where ``answer_station`` counts only once answers are taken at all
(model finding M1). Every pulse from the cycle right after the answer on is
counted, and every pulse up to and including the answer's cycle is still
dropped (Phuket-GWD specification, Link restart, which has the cycle table).
Nothing else at the ports changes.

The bench change came first and was written from the interface alone. The
credit run (``+test=credit``) has cores that send their first pulse in the
answer's own cycle and in each of the three cycles after it, and holds the
GWD's use of credits to the bench's own count. A core that grants a single
credit in the cycle right after the answer must receive all 12 batches sent
while it is the only enabled core. A core held in reset through two restart
beats checks the repeated restart, and five resets of the GWD alone in
mid-traffic, one at each edge from the one that samples the answer to the
one that counts the pulse after it, check that a pulse of the old link is
dropped and the new link's first pulse is counted. The rotate run no longer
delays its cores' first credit. Sign-off allows a bench twelve runs, so the
credit run follows the reset run in release 1.2's list (``+test=reset
+also_credit``).

``make credit-bench-fails`` runs the credit run on both releases' RTL:

::

   release 1.1: BENCH FAIL run credit seed 1 cycle 608: credit, first credit 1 cycles after the answer:
                core 1 has held 1 credits for 65 cycles while the GWD holds vertices for it
   release 1.1: FIGURE credit_single_core_batches 0
   release 1.2: BENCH PASS
   release 1.2: FIGURE credit_single_core_batches 12
   the credit run fails on release 1.1's RTL and passes on release 1.2's, as expected

On release 1.1 it fails eight times: the cores whose first pulse follows the
answer's cycle directly hold an unused credit, and the single-credit cores
of the single-credit, repeated-restart and reset parts get none of their 12
batches. A copy of the bench that counts only from the second cycle after
the answer fails on a beat without a credit, and a copy that also counts the
answer's own cycle fails on core 0.

How the bug escaped
-------------------

Three checks could have caught the lost pulse, and none did. The window
model (Phuket-GWD models, Window model) sent the restart answer and each
credit pulse as whole messages on one ordered queue, which stood for the
plan's rule that both paths reach the counter with the same latency; the
RTL never met that rule, and a pulse that arrives at the edge that sets
``link_up`` could not happen in the model. Its credit check was also
one-sided, stopping on a credit beyond the core's buffers but never on one
too few. The reuse model is cycle-accurate, but only from L0 to L3, and
holds neither link. The release 1.0 bench met the case in every run, since
its cores send the first credit in the cycle right after the answer, but
each core grants 16 credits and the GWD went on with 15; the bench checked
only that no beat comes without a credit, and nothing compared the GWD's
count with the core's. In the backpressure run of release 1.0 in run D,
core 0 granted a single credit, took no batch, and the run still ended
``BENCH PASS``.

We extended the model that should have held it. The window model now moves
the answer and each pulse through their registers into ``link_up`` and the
counter, and checks that the GWD's credits, the beats and pulses on their
way and the credits that the core still owes add up to the core's buffers
once the link is up. With the counter of releases 1.0 and 1.1
(``window_count_at_link_up`` in ``model/check_models.sh``) it stops on that
invariant in 70 states, and its counterexample (one buffer, answer in cycle
0, the single pulse in cycle 1, dropped at edge 4) is the credit run's
single-credit core. The bench's credit run checks the exact count, so a like
case in another run of a later release would show as an unused credit. The
model counts every pulse after ``link_up`` at once, so it says nothing about
later credits; the two-core run with every pulse timed did not end within
300 s.

The cone
--------

``make credit-plan`` compares the syntheses of releases 1.1 and 1.2 with
the same random patterns as release 1.1 and reads release 1.1's routed
netlist. Release 1.2's synthesis gave 72,147 cells, 20,983 of them flops.

==================================================  ======
item                                                count
==================================================  ======
registers with changed data inputs (``credit``)     64
gates copied from the patched synthesis             566
leaves of the copied cones                          193
data inputs of released registers rewired           64
released gates removed, read only by old cones      270
new registers                                       0
released flops swapped for scan flops               28
==================================================  ======

Only the eight credit counters change. ``make credit-equiv`` proves the
patched synthesis equal to the patched RTL, and ``make credit-equiv-final``
proves the ECO's routed netlist, scan flops included, equal to that
synthesis with ``scan_en`` at 0 (both EQUIVALENT).

The layout ECO
--------------

``make credit`` runs release 1.1's ECO script with the release as a
parameter: its start database, plan, name and settings
(Phuket-GWD floorplan, Release 1.2 ECO). Three steps are new, and release
1.1's ECO, rebuilt with the same script, gives the same DEF as before
(SHA-256 03494c12...).

- Scan. The 28 tie flops are swapped for their scan twins (DFFHQNx1 for
  SDFHx1 of the same threshold), keep their nets and are legalised in
  place; 27 of them moved to make room for the larger cell. Each goes into
  the chain hop whose detour is shortest, among the chains that stay within
  the floorplan check's balance bound (13 flops over the shortest chain).
  Chains 4 and 5 took 12 each and chain 3 the other four, so the chains
  now hold 1,309 to 1,322 flops. The mean detour is 2.6 um and the largest
  29.3 um. Each flop's SE joins the scan enable net of the flop after it.
- Clock. Each swapped flop joins the nearest leaf of its own clock that has
  fewer sinks than release 1.0's largest leaf (55). 23 left
  ``clknet_leaf_126_clock_trunk_1``, which release 1.1 had taken from 48 to
  72 sinks.
- Hold. Nets of the new scan hops may take hold buffers, so that hold
  repair, which sees ``scan_en`` free, reaches the shift paths of the new
  hops. The repair still reaches only the nets that the patch and the hops
  touch.

The first run repaired hold up to 15 ps at FF, release 1.0's figure:

::

   before  setup at slow    19.3 ps, hold at fast   11.8 ps, hold at slow   30.8 ps
   plan     566 gates and 0 registers added, 64 inputs rewired, 270 gates removed
   scan     28 released flops swapped for their scan twins
   clock    23 flops moved to another leaf, largest leaf now 55 sinks (limit 55)
   scan     28 flops put on chains, lengths now 1309 to 1322 (bound 13 over the shortest)
   scan     largest detour 29.268 um, mean 2.6 um
   placed  setup at slow  -564.8 ps, hold at fast   -9.1 ps, hold at slow   19.4 ps
   routed  setup at slow    14.3 ps, hold at fast  -10.2 ps, hold at slow   16.2 ps
   routed   endpoints under the hold margin of 15 ps at fast: 9
   placed   869 cells added, 28 released cells resized, none moved
   placed   27 of 28 swapped flops moved by legalising
   routing  no router violation, outline, macros and pins unchanged
   after   setup at slow    14.2 ps, hold at fast   15.0 ps, hold at slow   30.8 ps

====================================  ========  ===========  ===========
leaf                                  release   release 1.1  release 1.2
                                      1.0
====================================  ========  ===========  ===========
``clknet_leaf_124_clock_trunk_1``     34        36           40
``clknet_leaf_125_clock_trunk_1``     35        35           36
``clknet_leaf_126_clock_trunk_1``     48        72           49
``clknet_leaf_128_clock_trunk_1``     35        37           41
``clknet_leaf_130_clock_trunk_1``     34        34           48
====================================  ========  ===========  ===========

The new hops' hold is what the repair bought: after routing, the worst
hold endpoints at FF were the SI pins of the new hops (-10.2 ps), and after
the repair they stood at 15.0 ps and above. Sign-off then read 14.3 ps on
the new hop from ``u_dispatch.tied[12]`` to ``u_dispatch.credit[16]``, both
on ``clknet_leaf_130_clock_trunk_1``, because its extraction stands 1 to 2
ps apart from the flow's. The repair margin is now 16.5 ps. It added 16
more hold buffers, and every endpoint that the patch or a new hop touches
reads 16.6 ps or more in the ECO's timing. The worst endpoint left there is
a released input of a tag macro (``u_reuse.u_tag_0_0.u_mem/raddr_in[5]``,
15.1 ps), which the ECO does not repair and sign-off reads at 17.4 ps. The
final run's report differs from the first in these lines:

::

   routed   endpoints under the hold margin of 16.5 ps at fast: 17
   placed   876 cells added, 28 released cells resized, none moved
   after   setup at slow    14.2 ps, hold at fast   15.1 ps, hold at slow   30.8 ps

Setup at SS falls from 19.3 to 14.2 ps in the ECO's timing. The worst
endpoints are now in the dispatcher beside the patch and the moved leaves
(``u_dispatch.beat_reg[45]`` at 14.2 ps, ``outstanding[59]`` at 15.0 ps),
where release 1.1's were in the reuse lookup (``u_reuse.l3_hit_slot[21]``,
20.4 ps).

Frozen check and size
---------------------

Sign-off's frozen check compares the ECO's layout with release 1.1's
``8_rotate.def`` and keeps pins, pin order, outline, clock tree and
placement. The included list (signoff/gwd_credit.except.toml, written by
the plan) names the 270 removed gates and the 28 swapped flops. The 23 of
those flops that moved to another leaf are the clock tree's only changes,
and the 297 listed names the placement's. The goals bound the ECO's size
from the synthesized cone and the scan hops:

=================  =======  ======================================================
figure             run F    goal, and how it is bounded
=================  =======  ======================================================
cells_added        876      at most 1,200: 566 gates, and up to about 600 cells of
                            repair, hold buffers on the 28 new hops among them
cells_removed      270      at most 300: the plan's 270 dead gates
cells_resized      28       at most 28: the swapped flops, whose master changes
cells_moved        27       at most 28: the swapped flops, legalised in place
nets_rerouted      2,149    at most 2,500: the cones' own nets (about 600), their
                            193 leaves, the 64 rewired inputs, the 28 flops' hop,
                            enable and clock nets, and about as many that the
                            router moves around them
=================  =======  ======================================================

Sign-off
--------

Run F is ``make signoff`` on a clean clone of commit 604e48e, with the
specification's lock folder beside it. It rebuilt release 1.0 from
synthesis, both ECOs with their syntheses and proofs, and the views of all
three releases, then ran sign-off in full with ``--record`` on ``gwd`` and
``gwd_credit`` side by side, with the own checks of both layouts, and then
on ``gwd_rotate`` with its own. A first attempt (run E, on commit e0ce478)
ran all three configurations at once beside a CI trial, and the kernel
ended release 1.0's sign-off for want of memory after ten minutes; each run
holds 10 to 14 GB, so ``make signoff`` now runs two at a time.

::

   SIGNOFF PASS gwd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS gwd_credit: 30 passed; not applicable: antenna, levels, faults, record
   checks: all passed                                       (1.0 and 1.2)
   floorplan-base: 28 passed, 0 failed, 0 listed, 0 reported, 0 errors
   floorplan-credit: 28 passed, 0 failed, 0 listed, 0 reported, 0 errors
   SCAN PASS                                                (1.0; 1.2 with all 20,983 flops)
   XCHECK PASS
   SIGNOFF PASS gwd_rotate: 30 passed; not applicable: antenna, levels, faults, record
   checks: all passed                                       (1.1)
   LISTED  floorplan-rotate/scan-full      28      0  8_rotate.def: 20955 scan flops, 28 registers without scan
   floorplan-rotate: 27 passed, 0 failed, 1 listed, 0 reported, 0 errors
   SCAN TRACE PASS 16 chains, 20955 flops                   (1.1, without the 28 tie flops)
   SCAN PASS
   XCHECK PASS

``make signoff`` took 145 minutes and exited 0: every configuration
passed, and every own check of the three layouts passed but release 1.1's
scan-full item, which signoff/pending lists. The lines above are excerpts
of its log.

The three DEFs equal the development build's (SHA-256 of ``7_eco.def``
25f001c3..., ``8_rotate.def`` 03494c12..., ``9_credit.def`` 2ba213d7...),
and so do release 1.2's views. Release 1.0's and release 1.1's figures
equal those of run D. ``--record`` rewrote the ``gwd_credit`` rows of
runs/signoff.csv, which held the figures of a development run before the
last hold change; that file alone was committed as b115073, and the clone
was moved on to it before the release step, so the release step ran on a
clean checkout whose only change against 604e48e is the recorded figures.

Then ``signoff run signoff/gwd_credit.toml -j 4 --release`` ran in the same
clone, beside the ``gwd_rotate`` run of ``make signoff``:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  frozen       6 of 6 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 837 s
   PASS  slack        36 of 36 items passed, 1605 s
   PASS  drc          3 of 3 items passed, 3409 s
   PASS  mutants      2 of 2 items passed, 3507 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gwd_credit: 31 passed; not applicable: antenna, levels, faults

It took 59 minutes. The release counts the main bench alone for mutants:
29 of 30 and 19 of 20 caught, above the bars of 85% and 70%, with the same
two survivors as releases 1.0 and 1.1 (mutant 2, a bank's spare read in a
stall cycle, and mutant 94, a queue entry written a step early), which the
extra bench catches. The goals passed with the figures of run F, and the
record check found all 21 recorded figures within 2%.

Release 1.0, 1.1 and 1.2
------------------------

Sign-off's figures of run F for releases 1.0 and 1.2, and of run C (which
runs D and F repeat) for release 1.1; the own checks' figures are marked.

=================================  =====================  =====================  =====================
figure                             release 1.0            release 1.1            release 1.2
=================================  =====================  =====================  =====================
setup, worst (SS, func)            +22.6 ps               +23.2 ps               +21.8 ps
hold, worst (FF, both modes)       +15.6 ps               +11.5 ps               +15.6 ps
hold at SS                         +31.3 ps               +31.3 ps               +31.3 ps
setup / hold at TT, func           +165.6 / +23.7 ps      +164.0 / +23.7 ps      +164.4 / +23.7 ps
setup at FF, func                  +239.4 ps              +240.2 ps              +239.4 ps
clock skew, sign-off               46.6 ps                43.7 ps                43.7 ps
clock latency, mean at SS          296.0 ps               296.3 ps               296.5 ps
static IR drop, worst rail         2.46%                  2.46%                  2.46%
workload power                     152.0 mW               152.1 mW               152.2 mW
cells, synthesized / placed        71,649 / 100,318       72,466 / 101,714       72,105 / 102,320
utilization                        66.03%                 66.27%                 66.36%
router violations, DRC             0, 0                   0, 0                   0, 0
throughput, latency (bench)        0.931, 8 cycles        0.927, 8 cycles        0.930, 8 cycles
light-load share per core          96 on core 0 (a)       12 on each             12 on each
single-credit core's batches       0 of 12 (b)            0 of 12 (b)            12 of 12
scan flops on chains               20,955 of 20,955       20,955 of 20,983       20,983 of 20,983
largest clock leaf                 55 sinks               72 sinks               55 sinks
clock insertion, latest (own, SS)  329.9 ps               329.9 ps               329.9 ps
clock skew (own, SS)               49.0 ps                45.9 ps                45.3 ps
setup at SS / hold at FF (own)     20.5 / 16.6 ps         20.4 / 11.8 ps         14.2 / 15.1 ps
SLVT share of cells (own)          2.99%                  4.28%                  4.70%
static drop at 0.2 (own), VDD/VSS  1.59% / 1.13%          1.59% / 1.13%          1.59% / 1.13%
coverage, lines / branches         99.86% / 99.80%        99.86% / 99.80%        99.86% / 99.80%
mutants (with the extra bench)     30 of 30, 20 of 20     100%, 100%             30 of 30, 20 of 20
=================================  =====================  =====================  =====================

(a) The rotate run on release 1.0's RTL (``make rotate-bench-fails``).

(b) The credit run on release 1.1's RTL (``make credit-bench-fails``);
release 1.0 has the same counter.

Timing before and after the ECO, in sign-off, at both corners that bind:
setup at SS in mode func moves from +23.2 to +21.8 ps, and hold at FF from
+11.5 to +15.6 ps, in both modes. Hold at SS stays +31.3 ps and setup at
FF +239.4 ps. Hold at FF thus comes back to release 1.0's figure. The worst
hold endpoint at FF is now release 1.0's own, the write data of bank 2's
position macro (``g_bank[2].u_bank.u_pos_lo.u_mem/wd_in[22]`` from
``wr_payload[22]``, 15.6 ps in all three releases' timing of it), which the
ECO does not touch; the new scan hops read 16.8 ps and more.

Views
-----

``make handoff`` built release 1.2's views, and ``make
credit-handoff-compare`` held its abstract and pin list against release
1.0's and its model arcs against release 1.1's
(runs/2026-12-25-credit-views.inc). The macro statements and all 2,367
pins of the abstract are equal, and so is the pin list (2,365 ports); the
obstructions differ by the two ECOs' wiring (up to 654 um2 more on M7). Of
9,106 model arcs, 273 move by more than 1 ps against release 1.1 and 16 by
more than 5 ps:

======  ====================  ======================  ==========
corner  pin                   arc                     difference
======  ====================  ======================  ==========
SS      ``scan_out[5]``       clock to output, late   +12.2 ps
SS      ``scan_out[5]``       clock to output, early  +11.2 ps
SS      ``ret5_data[31]``     hold                    +10.6 ps
SS      ``ret4_data[48]``     hold                    +9.5 ps
SS      ``ret5_data[51]``     setup                   +7.9 ps
SS      ``disp4_credit``      hold                    +6.7 ps
SS      ``ret4_data[36]``     hold                    +6.2 ps
SS      ``gpu_clk``           minimum period          +6.2 ps
SS      ``ret4_data[45]``     setup                   +5.2 ps
SS      ``ret4_data[45]``     hold                    -5.3 ps
SS      ``ret5_data[51]``     hold                    -5.7 ps
SS      ``ret4_data[36]``     setup                   -5.8 ps
SS      ``disp4_credit``      setup                   -6.8 ps
SS      ``ret5_data[31]``     setup                   -8.8 ps
FF      ``scan_out[5]``       clock to output, early  +5.2 ps
FF      ``scan_out[5]``       clock to output, late   +5.2 ps
======  ====================  ======================  ==========

Chain 5 ends on ``u_return.g_port[5].pin_data[14]``, whose leaf
(``clknet_leaf_131_clock_trunk_1``) hangs below the same buffer as the leaf
that took 14 of the moved flops, so its clock comes later and the
clock-to-output of ``scan_out[5]`` with it. The return and credit inputs of
cores 4 and 5 have their pin registers in the same corner; their clock
paths were not traced. None of these arcs breaks a port budget in sign-off,
but the chip's flat timing should be rerun with release 1.2's views.

What failed or went unchecked
-----------------------------

- Run E, the first ``make signoff`` of release 1.2, ran out of memory with
  three sign-off runs and a CI trial side by side; the kernel ended
  release 1.0's run. ``make signoff`` now runs two configurations at a
  time.
- A CI trial of commit 33b5970 stopped on ``make rotate-equiv-final-fails``:
  the changed netlist gave no answer (exit 2) where the same inputs give
  exit 1 on an idle machine. The bad case now counts either exit as the
  check not passing (tools/README.rst, Release 1.1).
- Release 1.1 as released keeps its own-check miss: its 28 tie flops are on
  no scan chain (``floorplan-rotate/scan-full`` in signoff/pending).
- Sixteen model arcs move by more than 5 ps against release 1.1, the
  largest +12.2 ps.
- The abstract's obstructions differ from release 1.0's and 1.1's; its
  statements and pins are equal.
- The window model times only the first credits of a restart; the credit
  run's 64-cycle bound on an unused credit is measured, not derived; its
  answer-cycle probe runs at the first restart only.
- The scan trace of the shift simulation now takes the floorplan check's
  balance bound, 13 flops at these lengths, in place of one flop; no bad
  case of its own checks that bound.
