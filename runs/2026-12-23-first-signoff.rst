First sign-off run
==================

``signoff run signoff/gwd.toml -j 6 --record`` ran in full on the layout of
the frozen RTL (commit d8cfe51, 72,841 synthesized cells) with the flow as it
was before the M8 grid ties, a state whose commit was not kept, in 51 minutes. It
ended ``SIGNOFF FAIL``: 25 checks passed, and structure, crossings and ir
failed.

::

   FAIL  structure    4 of 6 items passed, 73 s
     fail constant_output: 80 constant outputs not listed under [[allow]] ...
     fail unread_input: 8 unread inputs not listed under [[allow]] ...
   FAIL  crossings    3 of 4 items passed, 532 s
     fail other/gpu_rst_n: gpu_rst_n: matches no crossing that an earlier entry has not taken
   ERROR ir           0 of 2 items passed, 1340 s
     error drop/VDD: power.sources: ['M9', 35.69, 51.925] lies on no wire of VDD
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_tiler_prims_per_cycle=0.931 synth_cells=72799 die_area_um2=56439
     power_mw=255.31 setup_slack_ns=0.035994 hold_slack_ns=0.002504

The constant outputs are the dispatch link's zero field (bits 95 to 86) and
the unread inputs the return link's ignored bit 109; both are now listed
under [[allow]]. In mode shift the constraints time gpu_rst_n as synchronous,
so its second crossing entry matched nothing and was removed. A later run of
``--only structure,crossings`` passed both. The bump points had been made
from an older floorplan and lay on no strap.

With the bump points made again, and the M8 ties and widened bump straps of
commit 8f8dab8 in the grid, ``--only power,ir,grid`` gave:

::

   PASS  grid         7 of 7 items passed, 114 s
   PASS  power        3 of 3 items passed, 652 s
   FAIL  ir           0 of 2 items passed, 1061 s
     fail drop/VDD: 18.733 % (at most 3), 131 mV at u_reuse.u_tag_2_1.u_mem
     fail drop/VSS: 22.271 % (at most 3), 156 mV at u_reuse.u_tag_3_0.u_mem

Of the 255 mW of workload power, 234 mW are in the macros, taken from their
Liberty views, which is far above the 87 mW of the locked macro figures that
the floorplan's IR budget assumed. Every macro is clocked in every cycle, and
the macro grid (0.12 um M5 straps, one via row to M8, cut back to free M6 for
routing) carries that current through too little metal; the worst points are
the tag register files in the north band, whose bump row is 16 um below
them. This is open (signoff/pending). The next steps are clock gates on the
macros' clocks where a macro is idle, fuller M5-to-M8 vias over the macros
with the M6 tracks found elsewhere, and a check of the Liberty figures
against the locked macro power.

The rest of the full run was not repeated on the layout of commit 8f8dab8,
whose grid change touches M8 and M9 only; its own checks and
``--only grid`` passed there.
