Second bench run
================

The first bench run (runs, first bench run) lost every restart answer. The
bench wrote the ports from inside its step task, and in the Verilator build
those writes never reached DUT logic that reads a port through a net: the
return data and ``tile_ready`` stayed at their values from time zero. The
bench now drives the ports from an always block at the falling edge, with the
same order of drive, checks and test code. No check changed.

The sign-off bench check (``make test-bench``) then gave:

::

   OPEN  bench        13 of 14 items passed, 72 s
     fail run/test=wrap: BENCH FAIL run wrap seed 1 cycle 60002: no serial
       wrap sweep seen
   figures: bench_tiler_prims_per_cycle=0.85 bench_cycles=6021
            bench_return_to_tiler_cycles=8

=============================  =============  =====================
figure                         goal           measured
=============================  =============  =====================
tiler primitives per cycle     at least 0.9   0.85
worst return to tiler latency  at most 11     8 cycles
runs passing                   11             10
=============================  =============  =====================

The wrap run needs a serial wrap, which at the full 16-bit serial takes more
draws than its watchdog allows; only the unit bench shortens the serial.
The throughput miss is open. The workload mesh has rows of 96 quads, where
the reference model keeps full reuse with either tag way rule. A trial
change of the lookup that writes the empty or older way gave the same 2,425
new vertices for 4,608 primitives and the same 0.85, so it was reverted.
In both runs cores 6 and 7 received one batch each while cores 0 to 5 took
19 to 27, which points at the dispatcher's choice of core.
