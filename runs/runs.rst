Runs
====

One row per run that decided something. Slack figures are at the slow
corner (SS) in mode func, in ps, before any clock tree (ideal clocks) up to
the first routing; hold is at the fast corner (FF). Area
is the placed design area of cells, taps and macros.

====================  ==================  =========  ========  ========  ========  =======  ==========  ===================================
run                   stage reached       WNS (ps)   TNS (ps)  hold      overflow  DRC      area (um2)  record
====================  ==================  =========  ========  ========  ========  =======  ==========  ===================================
first synthesis       synthesis           -128 (a)   n/a       n/a       n/a       n/a      30,632 (b)  2026-12-23-first-synthesis.rst
first placement       detailed placement  -16.4      -63.4     not run   not run   not run  33,545      2026-12-23-first-placement.rst
first bench           RTL bench           n/a        n/a       n/a       n/a       n/a      n/a         2026-12-23-first-bench.rst
second bench          RTL bench           n/a        n/a       n/a       n/a       n/a      n/a         2026-12-23-second-bench.rst
third bench           RTL bench           n/a        n/a       n/a       n/a       n/a      n/a         2026-12-23-third-bench.rst
first routing         GDS                 +25.2      0         +5.5      3         0        56,439 (c)  2026-12-23-first-routing.rst
first sign-off        full sign-off       +36.0 (d)  0         +2.5 (d)  3         0        56,439 (c)  2026-12-23-first-signoff.rst
macro gates and grid  GDS, power and IR   +34.9      0         +6.7      3         0        56,439 (c)  2026-12-24-macro-gates-and-grid.rst
macro grids and pads  GDS, power and IR   +21.0      0         +5.2      4         0        56,439 (c)  2026-12-24-macro-grids-and-pads.rst
first passing run     full sign-off       +32.2 (d)  0         +3.3 (d)  6         0        56,439 (c)  2026-12-24-macro-grids-and-pads.rst
final grid sign-off   full sign-off       +26.5 (d)  0         +4.6 (d)  4         0        56,439 (c)  2026-12-24-macro-grids-and-pads.rst
mutant survivors      RTL bench, mutants  n/a        n/a       n/a       n/a       n/a      n/a         2026-12-24-survivors-and-findings.rst
hold margin 18 ps     GDS and ECO         +18.7      0         +18.3     4         0        56,439 (c)  2026-12-24-hold-closure-and-eco.rst
post-route ECO        GDS and ECO         +20.5      0         +16.6     4         0        56,439 (c)  2026-12-24-hold-closure-and-eco.rst
ECO sign-off          full sign-off       +22.6 (d)  0         +15.6(d)  4         0        56,439 (c)  2026-12-24-hold-closure-and-eco.rst
hand-off views        views, arcs         n/a        n/a       n/a       n/a       n/a      n/a         2026-12-24-handoff-views.rst
release 1.0           full sign-off       +22.6 (d)  0         +15.6(d)  4         0        56,439 (c)  2026-12-24-release-1.0.rst
rotate ECO            GDS and ECO         +20.4      0         +11.8     0 (e)     0        56,439 (c)  2026-12-24-release-1.1-rotate-eco.rst
release 1.1 (run C)   full sign-off       +23.2 (d)  0         +11.5(d)  0 (e)     0        56,439 (c)  2026-12-24-release-1.1-rotate-eco.rst
release 1.1 (run D)   release sign-off    +23.2 (d)  0         +11.5(d)  0 (e)     0        56,439 (c)  2026-12-24-release-1.1-rotate-eco.rst
credit ECO            GDS and ECO         +14.2      0         +15.1     0 (e)     0        56,439 (c)  2026-12-25-release-1.2-credit-eco.rst
release 1.2 (run F)   full sign-off       +21.8 (d)  0         +15.6(d)  0 (e)     0        56,439 (c)  2026-12-25-release-1.2-credit-eco.rst
release 1.2 (run F)   release sign-off    +21.8 (d)  0         +15.6(d)  0 (e)     0        56,439 (c)  2026-12-25-release-1.2-credit-eco.rst
speed grade trial     GDS and ECO         +22.7      0         +14.6     50        0        56,439 (c)  2026-12-25-release-2.0-trial.rst
plan stations (a3)    global route        -96.0      -9,092    not run   3,000     not run  56,439 (c)  2026-12-25-release-2.0-closure.rst
tree bound 20 (a8)    GDS and ECO         +20.1      0         +15.9     44        0        56,439 (c)  2026-12-25-release-2.0-closure.rst
speed grade closed    GDS and ECO         +20.0      0         +15.5     59        0        56,439 (c)  2026-12-25-release-2.0-closure.rst
stall and credit      unit benches        n/a        n/a       n/a       n/a       n/a      n/a         2026-12-25-release-1.3-2.1.rst
release 1.3 layout    GDS and ECO         +16.4      0         +16.3     4         0        56,439 (c)  2026-12-25-release-1.3-2.1.rst
release 2.1 layout    GDS and ECO         +12.7      0         +15.2     49        0        56,439 (c)  2026-12-25-release-1.3-2.1.rst
release 1.3 (run I)   full sign-off       +21.8 (d)  0         +15.2(d)  4         0        56,439 (c)  2026-12-25-release-1.3-2.1.rst
release 2.1 (run J)   full sign-off       +18.9 (d)  0         +14.3(d)  49        0        56,439 (c)  2026-12-25-release-1.3-2.1.rst
1.3 and 2.1 (run K)   make signoff        as I, J    0         as I, J   4, 49     0        56,439 (c)  2026-12-25-release-1.3-2.1.rst
1.3 and 2.1 (run L)   release sign-off    as I, J    0         as I, J   4, 49     0        56,439 (c)  2026-12-25-release-1.3-2.1.rst
CI (runs M to O)      CI, both grades     +16.4(f)   0         +16.3(f)  4, 49     0        56,439 (c)  2026-12-26-ci.rst
====================  ==================  =========  ========  ========  ========  =======  ==========  ===================================

(c) Die area. (d) Sign-off's own figures, worst over modes and corners.
(e) The ECO's incremental global route; the detailed router left no violation.
(f) The 1.05 GHz layout's; the 1.15 GHz layout's are +12.7 and +15.2, as in
the release 2.1 layout row.
The speed grade's rows (trial onward) are at 0.869 ns; their slack after
routing is the post-route ECO's own, after its Vt plan where it has one.
(a) Synthesis's own estimate of the layout; with ideal wires it reports
-357.6 ps. (b) Cell area alone, without macros and taps.

The unit benches (``make test-units``) measured 5 cycles from a return port
to the ready bit (limit 6) and 3 cycles from a ready primitive to the tiler
port (limit 5). The injector bench failed until the third bench run.
