First routing
=============

The placed design (runs/2026-12-23-first-placement.rst) was taken through
the clock tree, global and detailed routing, fill and the GDS merge on 8
threads, at first on the 67,119-cell netlist and then on the frozen RTL's
72,841 cells. A run from netlist to GDS takes about 4 minutes, detailed
routing 20 to 50 seconds, at a peak of 2.7 GB.

Clock tree. A tree built from an explicit list of nets left the gated
branches unbalanced (registers 152 to 528 ps), so the tree is built below a
fixed two-buffer trunk from the pin to the die centre. LVT buffers cost
113 ps in the trunk alone, so the trunk and tree use SLVT buffers. Macro
clock pins hung straight on leaf nets ran 90 ps late with 196 ps of slew
(25 fF a pin), so each macro gets a sized buffer beside an ungated leaf.

Congestion. The first global route overflowed by 7,629 tracks, nearly all
on M6 beside the spine: over the macros M6 is the only horizontal layer, and
the macro grid's M5-to-M8 via arrays took a fifth of it. One via row there
and a 10% reserve on M4 to M7 brought it to 76, and the final layout ends 3
tracks over the adjusted capacity, all on edges with free raw tracks.

Router violations. 1,039 violations sat at the tag register files' pins,
144 nm apart in a 24 nm strip. Where the M5 and M3 tracks fall in that strip
decided it, so each macro now moves by under one track period to the phase
that routed clean; the mirrored register files needed their M3 phase too
once the larger netlist moved the die (358 violations, then 0). Nine more
lay between abutting macros, which now stand 2 um apart.

Sign-off findings on the way: 110 slew misses on the scan_en tree, whose
case analysis hid it from every repair (the repairs now lift it), and 44
nets without parasitics, whose buffers had their nets' names.

=============================  ============  ==============  ==========
figure                         limit         first routed    final
=============================  ============  ==============  ==========
router violations              0             1,039           0
global-route overflow          0             7,629           3
setup WNS at SS, func          0             +21.4 ps        +25.2 ps
hold WNS at FF                 0             +6.9 ps         +5.5 ps
clock insertion at SS          380 ps        n/a             311.6 ps
clock skew at SS (all sinks)   60 ps         n/a             39.9 ps
static drop, own check         21 mV         114 mV          35.5 mV
=============================  ============  ==============  ==========

Slack, clock and drop figures are the own checks (make checks) on the
layout of commit 8f8dab8. The drop is not met and is listed in
signoff/pending.
