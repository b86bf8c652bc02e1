Releases 1.3 and 2.1: the tiler stall and the return credit loop mended
========================================================================

Releases 1.0 to 1.2 and 2.0 share two faults of the injector and the return
path. Releases 1.3 (1.05 GHz) and 2.1 (1.15 GHz) mend both in one change of
the RTL, and each grade is laid out once from it.

The faults
----------

The injector's head check walks the fetch window one primitive a cycle. When
it stood on the window's tail, a primitive that arrived there at the end of
that cycle was marked valid, but ``check_valid`` came up 0, and in the next
cycle the check moved on to the following entry without reading it. The
head's ready bits were then never seen, its vertex reads were never asked
for, and the window never popped again: ``tile_valid`` stayed 0 for good
with every vertex back. It needs a full window, which a tiler that drops
``tile_ready`` often or a late vertex brings. The check now stays on an
entry whose ``check_valid`` is 0, so the entry is read in the next cycle
(Phuket-GWD specification, Primitive queue and injection).

In the return path a pop raised the count of owed credits at the next edge,
and the credit pulse was taken from that count, so every pulse left one
cycle after the edge of the specification's loop table (7 registers, not
6). A pop now loads the ``ret<c>_credit`` register in its own cycle. The bank
grants reach the pin registers across the bank field in that cycle, which is
the path that the layout had to close (see below).

Tests first
-----------

Both tests were written from the specification and the fault report, not by
the author of the mend, and stood in signoff/pending as listed misses in the
commit before the mend. On the RTL before the mend:

::

   UNIT FAIL inject cycle 1479: tiler stream stopped: primitive 25 of tag 76 due, no word in 100 cycles of tile_ready, 3 words missing
   unit inject tiler stall, directed: 8 strips held after word 16, 221 of 224 words, 1 stops, longest wait 100 cycles (limit 100)
   unit inject tiler stall, random: 300 short draws, 4998 of 5007 words, 2 stops, longest wait 100 cycles (limit 100)
   UNIT FAIL return cycle 1828: 16 of 16 lone beats: credit pulse on ret_credit in cycles 4 to 4, expected exactly cycle 3, ...
   UNIT FAIL return cycle 2512: port 3, 2 late: 200 beats took 224 cycles on ret_data, limit 200

and after it:

::

   unit inject tiler stall, directed: 8 strips held after word 16, 224 of 224 words, 0 stops, longest wait 14 cycles (limit 100)
   unit inject tiler stall, random: 300 short draws, 5041 of 5041 words, 0 stops, longest wait 50 cycles (limit 100)
   unit return: credit pulse of a lone beat on ret_credit in cycles 3 to 3 after the pin register samples it at edge 0, ...
   unit return: 200 beats on port 3 in 200 cycles with each beat 2 cycles after the earliest (limit 200), at most 8 credits held or in flight (limit 8)

The injector test drives eight strip draws with a tiler hold of 4 to 11
cycles after word 16, so that one hold releases the head on each position of
the check's walk round a full window, and 300 short random draws with a 50%
tiler or late returns out of order. The return test checks a lone beat's
pulse on every port and one core at full rate with beats 0, 1 and 2 cycles
late, and holds credits in hand plus beats in flight to the FIFO depth on
every port in every cycle; that check was seen to fail on a copy that pays
at the FIFO write.

The layouts
-----------

The mends change rtl/, from which release 1.0 was built, so the ECO chain of
releases 1.1 and 1.2 would no longer rebuild any released database. Both
grades are now one layout each of the RTL with the dispatcher patches
applied (``make grade-source``), with release 1.0's floorplan and flow
settings at 1.05 GHz and release 2.0's at 1.15 GHz. No setting changed. The
ECO scripts stay in the tree outside the build and CI and run at commit
70f3490.

================================  =================  =================
development build                 release 1.3        release 2.1
================================  =================  =================
synthesized cells                 73,510             73,815
global route overflow             4 tracks           49 tracks
router violations                 0                  0
setup at SS, flow after ECO       +16.4 ps           +12.7 ps
hold at FF, flow after ECO        +16.3 ps           +15.2 ps
cells added by the ECO's repair   7,033              5,163
credit path, worst at SS          +59.8 ps           +30.7 ps
================================  =================  =================

The credit path row is the worst path to the eight ``ret_credit`` registers
on the hand-off SPEF at SS with the func constraints (derates included). On
both layouts it starts at a FIFO's read pointer and runs through the head
word, the bank request, the bank's grant and the pop to the credit register.
It is not the worst path of either grade, which is the tag read into the
reuse unit's hit slot at 1.05 GHz, and ``tile_ready`` into the tiler output
register at 1.15 GHz, as in release 2.0.

Sign-off
--------

``signoff run --record`` on the development build (run I on ``gwd`` and run
J on ``gwd_fast``, side by side, about an hour each) ended
``SIGNOFF PASS gwd: 29 passed`` and ``SIGNOFF PASS gwd_fast: 29 passed``,
with frozen, antenna, levels, faults and record not applicable. The columns
before are the last recorded figures of the same grade (release 1.2, run F,
and release 2.0, run H).

==================================  ==============  ==============  ==============  ==============
item                                release 1.2     release 1.3     release 2.0     release 2.1
                                    (run F)         (run I)         (run H)         (run J)
==================================  ==============  ==============  ==============  ==============
setup, worst mode and corner        +21.8 ps        +21.8 ps        +23.5 ps        +18.9 ps
hold, worst mode and corner         +15.6 ps        +15.2 ps        +14.7 ps        +14.3 ps
clock skew, own check at SS         45.3 ps         54.9 ps         57.9 ps         48.1 ps
static IR drop, VDD and VSS         2.46%, 1.35%    2.48%, 1.32%    2.69%, 1.39%    2.77%, 1.37%
workload power                      152.2 mW        152.7 mW        167.4 mW        168.5 mW
synthesized cells (sign-off)        72,105          73,468          74,268          73,773
placed cells                        102,320         103,675         105,502         105,627
utilization                         66.4%           66.5%           66.8%           66.9%
coverage, lines and branches        99.86%, 99.80%  99.71%, 99.60%  99.9%, 99.8%    99.71%, 99.60%
mutants, all and control            30/30, 20/20    30/30, 20/20    30/30, 20/20    30/30, 20/20
throughput into the tiler           0.930           0.935           0.930           0.935
==================================  ==============  ==============  ==============  ==============

Mutants are with the extra bench. The main bench alone catches 29 of 30 and
19 of 20 in both runs, and the survivors are mutants 2 and 94 of the earlier
releases (a bank's spare read in a stall cycle, a lane's last flag in the
assembler). No mutant of either run was drawn in the mended lines; the
unit benches' tests above stand for them. The worst setup path of release
1.3 runs from tag macro ``u_tag_0_1`` to ``u_reuse.l3_hit_slot[1]``, and of
release 2.1 from ``tile_ready`` to ``u_inject.tile_data[118]``. The worst
output path of release 1.3 is ``ret4_credit`` at +172.7 ps.

``make signoff`` on a clean clone of commit 959e50a (run K) built both
grades side by side, ran both configurations side by side and every own
check of both layouts, and ended with exit 0 after 80 minutes: ``SIGNOFF
PASS gwd: 28 passed`` and ``SIGNOFF PASS gwd_fast: 28 passed`` (lock not
applicable in a clone without the lock folder). Its layouts equal the
development build's (7_eco.def sha256 bce68199 at 1.05 GHz and d63dcd12 at
1.15 GHz, also in the CI trial at other thread counts), and the figures it
recorded equal those of runs I and J. Its view comparisons, against the
views just committed, found the arcs equal (0.0 ps).

In the same clone, moved on to commit ffbc3b4, which adds only documents and
a change of where the view comparison writes its table, ``signoff run
--release`` on both configurations side by side (run L, about 55 minutes)
ended ``SIGNOFF PASS gwd: 30 passed`` and ``SIGNOFF PASS gwd_fast: 30
passed``, lock, committed views, goals (7 of 7) and recorded figures (21 of
21) included. At a release the main bench alone counts, and mutants 2 and
94 survive it in both, as in every release since 1.0.

The own checks of both layouts passed (``make grade-checks`` and ``make
GRADE=fast grade-checks``):

==================================  =================  =================
own check                           release 1.3        release 2.1
==================================  =================  =================
clock insertion, SS                 338.1 ps           373.5 ps
clock skew, SS                      54.9 ps            48.1 ps
SLVT share of cells                 4.25%              3.81%
utilization at the end              66.54%             66.94%
own static drop, VDD and VSS        1.93%, 1.44%       1.88%, 1.34%
floorplan and scan items            all pass           all pass
scan shift, 16 chains               pass               pass
four-state reset check              pass               pass
==================================  =================  =================

Both synthesized and both routed netlists are proved equal to the RTL
(``make equiv`` and ``make equiv-final``, with and without ``GRADE=fast``).
The hand-off models agree with the routed netlist within 0.7 ps on every
link and scan port (``make handoff-arcs``), apart from the documented setup
arc of ``gpu_rst_n``, which differs by the synchronizer's clock latency
(288.3 ps at SS).

Views
-----

``make grade-handoff-compare GRADE_COMPARE_TABLE=runs/...``, with and
without ``GRADE=fast`` and before the new views were committed, held each
new set of views against the one committed before it, release 1.0's at 1.05 GHz and release 2.0's at
1.15 GHz, and both pin lists against release 1.0's. The macro statements and
every pin are equal; the obstructions and every model arc differ, since
these are new layouts.

Release 1.3 against release 1.0's views:

.. include:: 2026-12-25-views-base.inc

Release 2.1 against release 2.0's views:

.. include:: 2026-12-25-views-fast.inc

What is open
------------

- Release 2.1's insertion delay is 373.5 ps, 6.5 ps under its limit, and
  its setup +18.9 ps, 4.6 ps less than release 2.0's; the bus plan and Vt
  plan are release 2.0's, unchanged.
- Every model arc moves (up to 157 ps against release 1.0's views), so the
  chip must rerun its timing with the new views, and the neighbours' mean
  clock arrival (296.4 ps at SS for release 1.3, 293.6 ps for release 1.0)
  should be checked against their trees.
- No signoff mutant lands on the mended lines, so they are covered by the
  unit benches' tests alone.
