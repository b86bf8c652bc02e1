Surviving mutants and the findings test
=======================================

The full sign-off run on commit 1a8e9fb caught 29 of 30 mutants over all
modules and 19 of 20 in control logic. Two survived:

::

   note: survivor 2 (all): rtl/gwd_bank.sv:165: '!rd_stall' stuck at 1, in the logic of g_bank[2].u_bank.read_go
   note: survivor 94 (control): rtl/gwd_assemble.sv:142: '!lane_last[l]' inverted, in the logic of u_assemble.cand_en

Neither changes anything at the ports. In the cycle in which a read of bank
2 is held, mutant 2 also enables the macros that the waiting write does not
touch, for a read at the write's row. The injector takes read data only in the cycle after a read
that was performed, so the spare data goes nowhere. Mutant 94 writes the
entry of a primitive that ends a step in lane 3 at once, with
``end_of_batch`` set, and the held register writes it again with the right
flag one step later. The injector reads only entries of closed batches, so
it never sees the first write. Both differ at the macro pins, where the
equivalence check compares macros, so no proof of equality applies and none
was run.

The specification said neither rule. It now gives the four kinds of bank
access a cycle and says that no macro is read in the cycle that a held read
waits (Phuket-GWD specification, Return and banks). It also says that each
queue entry is written once, when the next primitive or the close of its
batch is known, is read once, and points at most 9 batches back (Assembly).

The bench checks these rules at the macro pins, through a watcher bound
into each macro model (tb/gwd_macro_watch.sv). We first put the binds into
the bench, and sign-off's design check refused them:

::

   fail bench/inside: 3 places where the bench reaches inside the design: tb/gwd_tb.sv:69 bind
     fakeram_256x64, tb/gwd_tb.sv:72 bind fakeram7_256x32, tb/gwd_tb.sv:75 bind fakeram7_256x34

The watchers therefore stay out of design.json and the main bench. The
simulator runs of ``make findings-fails`` bind them, and plant both mutants
as patches (read-go and cand-en). The read-go patch gives the copy's
gwd_bank a parameter, so that bank 2 alone carries the change, as in
sign-off's mutant. Both fail:

::

   BENCH FAIL run findings seed 1 cycle 2910: bank 2: macros read 101 and written 010 in one cycle
     (attribute, high, low), rows 3c 3c 3c; a bank reads all three macros or writes one beat
   BENCH FAIL run findings seed 1 cycle 356: primitive 3 of ring batch 0 written again before the
     injector read it

In Verilator, with the watchers, all 12 runs pass on the RTL, and on
sign-off's own mutated netlist the workload run catches both mutants.
signoff/gwd.toml now runs the watchers in a second bench of the same top
(``[[extra_bench]]``: the bench files and tb/gwd_macro_watch.sv, with the
workload and findings tests). Sign-off's design check accepts it, and
``signoff run --only design,bench,coverage,mutants`` then caught all 30
and all 20 mutants, both survivors by the workload run:

::

   PASS  mutants      2 of 2 items passed, 538 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

Sign-off counts an extra bench only outside a release, so at a release the
figures stay at 96.7% and 95.0%, above the bars of 85% and 70%.

The findings test was completed as well (Phuket-GWD models, Bench
coverage). Each undone-fix patch now names the bench error that must
catch it, and ``make findings-fails`` fails on any other failure.

- M1: the findings run's cores answer every restart beat in turn. A new
  patch that sends the first restart beat at once after reset (m1b) then
  has the late answer to the beat before the second reset taken, and the
  bench stops on return credits to a core that has not restarted.
- M2: every run checks ``WINDOW_BATCHES`` >= ``REUSE_BATCHES`` + 3 before
  the reset, and the m2 patch (``REUSE_BATCHES`` 62) fails there.
- M3: the m3 patch also fails at the queue pins, on a pointer 10 batches
  back. The tiler positions can't go wrong with that fix undone, because the
  vertex is fetched before its batch is reused.
- M4: a second patch with the plan's plain bypass (m4b) fails with and
  without the bubble. The first patch fails after the bubble only.

========================================  =================  =================
figure                                    before (1a8e9fb)   after
========================================  =================  =================
mutants caught, all                       29 of 30, 96.7%    30 of 30, 100%
mutants caught, control                   19 of 20, 95.0%    20 of 20, 100%
main bench alone, all and control         29 and 19          29 and 19
lines covered                             99.856%            99.856%
branches covered                          99.799%            99.799%
bench runs passing                        12 of 12           12 of 12
bench simulation time, all runs (b)       2.9 s              3.4 s
findings-fails copies failing as named    5 of 5 (a)         10 of 10
========================================  =================  =================

(a) The patches then named no error, and any failure counted. (b) Sign-off's
figure ``rtl_simulation_s``, against a budget of 40 s in design.json.

The "after" figures come from
``signoff run signoff/gwd.toml -j 4 --only design,bench,coverage,mutants``
on the working tree of commit b813e9f with the bench changes and the extra
bench, and from ``make test-units findings-fails``, whose three unit
benches pass. The mutant draw is the same as in the full run.

Open:

- At a release, sign-off counts the main bench alone and lists mutants 2
  and 94 as survivors, because that bench may not reach inside the design.
  The bars are met.
- The doubled dispatch credits of M1 and the wrong tiler positions of M3 are
  not reached, for the reasons given in Phuket-GWD models, Bench coverage.
- Sign-off's gatesim check was not part of this run. In its place all 12
  runs, with the watchers bound, passed in Verilator on the routed netlist
  of the last full run (one random start), which also shows that the
  watchers find their macros in a netlist. The synthesized netlist, the
  other starts and the start from all ones were not run.
