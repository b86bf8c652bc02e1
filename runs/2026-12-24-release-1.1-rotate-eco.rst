Release 1.1: the rotating tie-break as a functional ECO
=======================================================

The chip's power manager asked for equal use of the cores. In release 1.0 a
tie between eligible cores with the fewest outstanding vertices goes to the
lower core number, so at light load core 0 takes the first batch of nearly
every draw. From release 1.1 a tie goes to the first tied core after the one
that took the previous batch, core 0 following core 7, and the first tie
after reset goes to core 0 (Phuket-GWD specification, Staging and dispatch).
Nothing else at the ports changes. The cores and the tiler have built to
release 1.0's abstract, pins and clock figures, so the change goes onto
release 1.0's routed database (``7_eco.odb``, after the post-route timing
ECO) as a functional ECO, and the frozen RTL, scripts and tests still build
and sign off release 1.0.

The patch
---------

eco/rotate.patch holds the RTL change and the bench change, and ``make
rotate-source`` applies it to a copy of the frozen sources in
build/rotate/src. In the dispatcher every pair of cores gets a second
registered bit, ``tied``, set when the two outstanding counts are equal, and
within a tied pair the core nearer after ``batch_core`` wins. ``batch_core``
resets to core 7. The bench gains the rotate run and two settings of the
core model (credits held back, and the cycle of the first credit after the
answer). Sign-off allows a bench twelve runs, so the rotate run follows the
findings run in release 1.1's list (``+test=findings +also_rotate``).

Tests first
-----------

The rotate run checks the core of every batch at the dispatch pins, each
batch sent from a settled state: 96 draws of one batch at light load (the
first tie after reset and the wrap after core 7 among them), masked cores,
a reset in mid-run, cores without credit and uneven loads. ``make
rotate-bench-fails`` runs it on both releases' RTL:

::

   release 1.0: rotate share: c0 96 c1 0 c2 0 c3 0 c4 0 c5 0 c6 0 c7 0 (96 batches)
   release 1.1: rotate share: c0 12 c1 12 c2 12 c3 12 c4 12 c5 12 c6 12 c7 12 (96 batches)
   the rotate run fails on release 1.0's RTL and passes on release 1.1's, as expected

On release 1.0 it fails in all five parts (95 of 96 light-load batches, 12
of 13 masked ties, 14 of 14 ties without credit and 1 of 3 uneven loads on
another core). Seven hand mutants of the new logic were each caught by the
rotate run: rotation reversed, ``batch_core`` reset to 0, load ignored,
distance off by one, pointer stepped by one, mask or credit left out of
eligibility. In ``make test-rotate`` sign-off's mutants of the patched RTL
were all caught (50 caught, 2 equivalent, 1 set aside by rule), and none
survived in the new logic.

Writing the run brought out a deviation that both releases share: a credit
pulse that a core sends in the cycle right after its restart answer is not
counted (Phuket-GWD specification, Link restart). The
rotate run's cores send their first credit a cycle later. It is left for a
later release, because release 1.1 changes nothing but the tie rule;
release 1.2 fixes it (runs/2026-12-25-release-1.2-credit-eco.rst).

The cone
--------

``flow/eco_cone.py`` (``make rotate-plan``) simulates both syntheses under
32,768 random patterns, drawn from register names so that both netlists see
the same values, with weighted patterns in every other block and register
buses taken whole. A first plan that compared the cones' structure took
11,019 registers as changed, because synthesis restructures far from the
change, and one with 1,024 plain random patterns found only 33, missing the
counters whose top bits differ under few patterns. The final plan:

==================================================  ======
item                                                count
==================================================  ======
registers and clock gates with changed inputs       403
changed data inputs                                 406
new registers (``u_dispatch.tied[0]`` to ``[27]``)  28
gates copied from the patched synthesis             2,129
leaves of the copied cones                          550
data inputs of released registers rewired           378
released gates removed, read only by old cones      1,455
==================================================  ======

The changed registers are the dispatcher's credit (64) and outstanding (96)
counters, ``batch_core``, ``beat_reg_core``, ``beat_reg_valid`` and the beat
clock gate, and in staging the queue entries (192) and counts (4), their two
clock gates, ``beat_vertex``, ``beat_slot`` and ``desc_valid``. All of these
read the chosen core or ``beat_take``. The copied gates are mostly INV (523),
AO32 (439), AND2 (181) and AO221 (174).

Random patterns can miss a change. The proof is ``make rotate-equiv`` (the
patched synthesis against the patched RTL, EQUIVALENT) together with ``make
rotate-equiv-final`` (the ECO's routed netlist against the patched
synthesis, EQUIVALENT in 52 s). A direct proof of the routed netlist against
the RTL, with the new synthesis's stages as hints, gave no answer after 16
minutes (tools/README.rst, Release 1.1).

The layout ECO
--------------

``flow/eco_functional.tcl`` (``make rotate``) applies the plan to
``7_eco.odb`` (Phuket-GWD floorplan, Release 1.1 ECO). Three things decided
the result:

- Placement. With each new cell at the mean of its placed neighbours the
  cone spread from the dispatcher (x about 70 um) to the staging queues (x
  about 223 um), and setup after routing read -1,062 ps. Start places taken
  from each input net's driver and each output net's loads, relaxed over 100
  passes, gave -590 ps.
- Repair. On extracted wires the repair only sized cells and stopped at
  -243 ps. Repair on global routes with a 20 ps margin buffered the long
  nets and reached +20.5 ps after routing.
- Scope. At release 1.0's 15 ps hold margin, and with released nets free,
  the repair put a delay cell on a scan hop and a slew buffer on
  ``ret4_data[47]``, which moved that input's setup arc by 64 ps. The ECO now
  repairs hold only under 10 ps, and nets between released cells alone keep
  their buffering.

A first sign-off of the ECO failed its parasitics check on 59 nets: the tie
flops had been created with plain brackets in their names, which the
database keeps escaped, so sign-off could not pair their pins with the
SPEF. The plan now escapes them. Two runs of ``make rotate`` give the same
DEF.

::

   before  setup at slow    20.5 ps, hold at fast   16.6 ps, hold at slow   30.8 ps
   plan     2129 gates and 28 registers added, 378 inputs rewired, 1455 gates removed
   placed  setup at slow  -694.2 ps, hold at fast   13.0 ps, hold at slow   29.1 ps
   routed  setup at slow    20.5 ps, hold at fast   11.8 ps, hold at slow   30.8 ps
   placed   2851 cells added, 0 released cells resized, none moved
   routing  no router violation, outline, macros and pins unchanged
   after   setup at slow    20.4 ps, hold at fast   11.8 ps, hold at slow   30.8 ps

The worst hold endpoint is the scan hop into ``u_dispatch.credit[40]``.
Each new flop takes the clock net of the nearest register, and 24 of the 28
found theirs on one leaf (``clknet_leaf_126_clock_trunk_1``, the other four
on two more). That leaf now reaches ``credit[40]`` about 11 ps later in a
slow-library timing of both layouts, which is what takes the hop's hold from
16.6 to 11.8 ps. Spreading the flops over several leaves, or a leaf buffer
of their own, would keep it, and is left for a later ECO.

Frozen check and size
---------------------

Sign-off's frozen check compared the ECO's layout with release 1.0's
``7_eco.def`` and passed all six items (pins, pin order, outline, clock tree
and placement, and the exception list, every name of which matched a
change). The 28 added flops are the clock tree's only changes and the 1,455
removed gates the placement's only changes. Its figures, with the goals
that bound them from the synthesized cone:

=================  =======  ======================================================
figure             run C    goal, and how it is bounded
=================  =======  ======================================================
cells_added        2,851    at most 3,200: 2,129 gates and 28 flops, and up to
                            about 1,000 cells of repair
cells_removed      1,455    at most 1,455: the plan's dead gates
cells_resized      0        0: released cells keep their masters
cells_moved        0        0: released cells are locked
nets_rerouted      5,397    at most 6,000: the cones' own nets, their 550 leaves,
                            the 378 rewired inputs and the clock leaves, and about
                            as many that the router moves around them
=================  =======  ======================================================

Sign-off
--------

Run C is ``make signoff`` on a clean clone of commit 159e914, with the
specification's lock folder beside it. It rebuilt release 1.0 from
synthesis to its views, then the patched copy, its synthesis and proof, the
ECO, its proof and its views, ran sign-off in full on both configurations
with ``--record``, and the own checks of both layouts:

::

   SIGNOFF PASS gwd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   checks: all passed
   SCAN PASS
   XCHECK PASS
   SIGNOFF PASS gwd_rotate: 30 passed; not applicable: antenna, levels, faults, record
   checks: all passed
   FAIL scan-full: 20955 scan flops, 28 registers without scan ['u_dispatch.tied[0]$_DFF_P_', ...]
   FAIL scan-chains: 16 chains traced, 7866 flops on them, 13089 left out; [...]
   FAIL scan-balance: chain lengths 0 to 1310

It took 157 minutes. Release 1.0's figures equal those of its release run
(run R), and the ECO's DEF and views equal the development build's. The
``gwd_rotate`` run passed every check that applies, with the frozen table,
the goals and the committed views of release 1.1 compared, and recorded its
figures in runs/signoff.csv.

The floorplan check on the ECO's routed DEF failed three items. scan-full
counts the 28 tie flops, which are on no chain. scan-chains and
scan-balance trace the chains in a placed layout and stop at the routed
layout's hold buffers on scan hops: they fail the same way on release 1.0's
``7_eco.def``, which was never checked with them. Because make stopped
there, the scan shift and the reset check of the ECO's netlist were run by
hand in the same clone, and ``make rotate-checks`` now runs every check
whatever an earlier one gives. The scan shift runs on the routed netlist
without the 28 tie flops (``tests/scan/drop_flops.py``, which stops if any
other number matches), since the chain trace stops at a flop on no chain:

::

   SCAN TRACE PASS 16 chains, 20955 flops
   SCAN PASS
   XCHECK PASS

``signoff run signoff/gwd_rotate.toml -j 4 --release`` was started on the
same clone after ``make signoff``. After 73 minutes, when that session
ended, it had passed 26 checks (lock, rebuilt, frozen, equiv, rtl, slack,
drc, bench and coverage among them), with mutants, goals and record still
running, and it was stopped there. In the next session it ran again on the
same clone and build, and passed in 70 minutes (4,205 s). That clone's
checkout was not clean by then: ``--record`` had rewritten
runs/signoff.csv, and tests/scan/drop_flops.py had been added by hand. The
release run of record is therefore run D.

Run D is ``make signoff`` on a clean clone of commit 392b820, the commit
after the ECO checks' fix (dd8f7c6) and the documents, with the lock folder
beside it, and then ``signoff run signoff/gwd_rotate.toml -j 4 --release``
in the same clone. ``make signoff`` took 148 minutes and gave the same
lines as run C: ``SIGNOFF PASS`` for both configurations, every own check of
release 1.0's layout, and on the ECO's layout every own check but the
three listed floorplan items, with the scan shift (``SCAN PASS``) and the
reset check (``XCHECK PASS``) now run by ``make rotate-checks`` itself.
make then exits with an error, on the listed floorplan items. Every figure
of both sign-off runs equals run C's, save the bench's simulation seconds,
and so do the DEFs of both layouts (SHA-256 of ``8_rotate.def``
03494c12..., of ``7_eco.def`` 25f001c3...); ``--record`` left
runs/signoff.csv unchanged, so the checkout stayed clean. The release
step:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 4 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  frozen       6 of 6 items passed, 306 s
   PASS  slack        36 of 36 items passed, 1393 s
   PASS  drc          3 of 3 items passed, 4083 s
   PASS  mutants      2 of 2 items passed, 4103 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS gwd_rotate: 31 passed; not applicable: antenna, levels, faults

It took 69 minutes (4,118 s); the lines above are an excerpt of its output.

The release counts the main bench alone for mutants, as at release 1.0's
release: 29 of 30 and 19 of 20 caught, above the bars of 85% and 70%, with
the same two survivors as release 1.0 (mutant 2, a bank's spare read in a
stall cycle, and mutant 94, a queue entry written a step early), which the
extra bench catches. The goals passed with the figures of run C, and the
record check found all 20 recorded figures within 2%.

Views
-----

``make handoff`` built release 1.1's views, and ``make
rotate-handoff-compare`` held them against release 1.0's
(runs/2026-12-24-rotate-views.inc). The macro statements and all 2,367
pins of the abstract are equal, and so is the pin list (2,365 ports). Only
the obstructions differ, by the ECO's wiring, between 35 and 400 um2 more
on each of M2 to M7, over which the chip routes nothing. Of 9,106 model
arcs, 335 move by more than 1 ps and 37 by more than 5 ps, nearly all on
the return inputs of cores 4 and 5 and on ``scan_out[5]``, whose pin
registers' wires the router moved. The largest is +15.8 ps on the setup arc
of ``ret4_data[68]`` at SS, and +7.4 ps on the hold arc of
``ret5_data[50]`` at FF.

Release 1.0 and 1.1
-------------------

Sign-off's figures of run C, which run D repeated; the own checks' figures are marked.

=================================  =====================  =====================
figure                             release 1.0            release 1.1
=================================  =====================  =====================
setup, worst (SS, func)            +22.6 ps               +23.2 ps
hold, worst (FF, both modes)       +15.6 ps               +11.5 ps
setup / hold at TT, func           +165.6 / +23.7 ps      +164.0 / +23.7 ps
clock skew, sign-off               46.6 ps                43.7 ps
clock latency, mean at SS          296.0 ps               296.3 ps
static IR drop, worst rail         2.46%                  2.46%
workload power                     152.0 mW               152.1 mW
cells, synthesized / placed        71,649 / 100,318       72,466 / 101,714
utilization                        66.03%                 66.27%
router violations, DRC             0, 0                   0, 0
throughput, latency (bench)        0.931, 8 cycles        0.927, 8 cycles
light-load share per core          96 on core 0 (a)       12 on each
clock insertion, latest (own, SS)  329.9 ps               329.9 ps
clock skew (own, SS)               49.0 ps                45.9 ps
hold at FF (own)                   16.6 ps                11.8 ps
SLVT share of cells (own)          2.99%                  4.28%
static drop at 0.2 (own), VDD/VSS  1.59% / 1.13%          1.59% / 1.13%
coverage, lines / branches         99.86% / 99.80%        99.86% / 99.80%
mutants (with the extra bench)     30 of 30, 20 of 20     100%, 100%
=================================  =====================  =====================

(a) The rotate run on release 1.0's RTL (``make rotate-bench-fails``).

What failed or went unchecked
-----------------------------

- The 28 tie flops are plain flops on no scan chain, so scan test does not
  cover their fan-in.
- 24 of the 28 tie flops hang on one clock leaf, which they make later by
  about 11 ps at SS.
- The abstract's obstructions differ from release 1.0's, where the request
  asked for an equal LEF. The macro statements and pins are equal.
- Hold at FF falls from +15.6 ps to +11.5 ps in sign-off, under release
  1.0's 15 ps margin for flat timing at the chip and above the own aim of
  10 ps.
- Thirty-seven model arcs move by more than 5 ps. None of them breaks a
  port budget in sign-off, but the chip's flat timing should be rerun with
  release 1.1's views.
- The credit pulse right after a restart answer stays uncounted in both
  releases.
- The floorplan check's scan-full, scan-chains and scan-balance items fail
  on the ECO's routed layout (listed above), and the scan shift of the ECO's
  netlist runs without the 28 tie flops.
- ``make signoff`` exits with an error on the ECO layout's three listed
  floorplan items, after both configurations' sign-off and every other own
  check have run.
