Hand-off views and their timing models
======================================

``make handoff`` builds the block's views from the database of the
post-route ECO: the GDS, the abstract (LEF), a timing model for SS and one
for FF, the netlist with and without physical cells, SPEF at both corners,
and the constraints of each mode at each corner with every external delay
as a number. The LEF and both models are committed in views/, and
sign-off's rebuilt check compares them with the ones that ``make signoff``
has just built. Each model is written in a session that loads its corner
alone, from constraints without the ``set_driving_cell`` lines, so that no
port driver is counted into the arcs and the fast model gets no slow
clock-to-output.

The figures below are from the views built on the ECO's layout of the
``make signoff`` run on commit b254fe8 (``7_eco.def``, SHA-256
25f001c3...), with the scripts of commit 00f215a. Three builds from one
database gave byte-identical LEF and Liberty files, and
``signoff run --only rebuilt`` passed 3 of 3 items.

Abstract
--------

The layout tool's abstract writer made the supply pins from the narrow
supply terminals only, and its obstructions covered every signal pin.
``flow/handoff_lef.py`` replaces the supply pins with every M9 strap of
``VDD`` (71) and ``VSS`` (72) from the routed DEF's special nets, checks
that each shape of the writer lies on a strap, cuts each signal pin out of
the obstructions with its layer's spacing around it, and drops the implant
layers. On M9 the obstruction is the die less the straps. The LEF reads in
both the layout tool and OpenROAD.

Port arcs against the routed netlist
------------------------------------

``make handoff-arcs`` times every port twice at each corner: on the routed
netlist with its SPEF, and on the model alone in a wrapper. Both read the
model's constraints with every external delay and the clock uncertainty set
to 0, and both apply the block's derates. An input's setup arc is the
period less its worst setup slack, its hold arc the negative of its worst
hold slack, and an output's clock-to-output the period less its worst setup
slack (late) or its worst hold slack (early).

Worst arc per bus in ps, from the routed netlist with its extracted parasitics (netlist) and from
the timing model of the same corner (model), both with no external delay, no port driver and no
clock uncertainty. The last columns give the largest difference of a single port, model minus
netlist, and that port, marked * where it exceeds 5 ps.

======  =======================  ======================  =====  =======  =====  ===============  =======================  ==============
corner  bus                      arc                     ports  netlist  model  model - netlist  largest port difference  at port
======  =======================  ======================  =====  =======  =====  ===============  =======================  ==============
SS      idx_* (in)               setup                   135    -2.3     -2.3   0.0              0.0                      idx_data[126]
SS      idx_* (in)               hold                    135    179.5    179.5  0.0              0.0                      idx_data[100]
SS      disp*_credit             setup                   8      -42.1    -42.1  0.0              0.0                      disp6_credit
SS      disp*_credit             hold                    8      200.8    200.8  0.0              0.0                      disp6_credit
SS      ret*_valid, ret*_data    setup                   880    8.5      8.5    0.0              0.0                      ret7_data[62]
SS      ret*_valid, ret*_data    hold                    880    247.4    247.4  0.0              0.0                      ret5_data[68]
SS      tile_ready               setup                   1      154.3    154.3  0.0              0.0                      tile_ready
SS      tile_ready               hold                    1      183.2    183.2  0.0              0.0                      tile_ready
SS      scan_in                  setup                   16     -28.2    -28.2  0.0              0.0                      scan_in[5]
SS      scan_in                  hold                    16     233.1    233.1  0.0              0.0                      scan_in[5]
SS      idx_ready                clock to output, late   1      588.8    589.3  +0.5             +0.5                     idx_ready
SS      idx_ready                clock to output, early  1      505.7    505.6  -0.1             -0.1                     idx_ready
SS      disp*_valid, disp*_data  clock to output, late   696    538.5    538.8  +0.3             +0.4                     disp1_data[77]
SS      disp*_valid, disp*_data  clock to output, early  696    393.1    393.0  -0.1             -0.4                     disp3_valid
SS      ret*_credit              clock to output, late   8      581.5    581.2  -0.4             -0.4                     ret4_credit
SS      ret*_credit              clock to output, early  8      399.3    399.2  -0.1             -0.4                     ret4_credit
SS      tile_valid, tile_data    clock to output, late   513    626.5    626.7  +0.2             +0.6                     tile_data[506]
SS      tile_valid, tile_data    clock to output, early  513    435.1    434.9  -0.1             -0.7                     tile_data[178]
SS      scan_out                 clock to output, late   16     562.7    562.7  0.0              +0.5                     scan_out[12]
SS      scan_out                 clock to output, early  16     372.7    372.5  -0.2             -0.5                     scan_out[9]
SS      gpu_rst_n                setup                   1      524.9    245.2  -279.6           -279.6                   gpu_rst_n *
FF      idx_* (in)               setup                   135    -55.8    -55.8  0.0              0.0                      idx_data[117]
FF      idx_* (in)               hold                    135    141.1    141.1  0.0              0.0                      idx_data[100]
FF      disp*_credit             setup                   8      -55.0    -55.0  0.0              0.0                      disp6_credit
FF      disp*_credit             hold                    8      140.7    140.7  0.0              0.0                      disp6_credit
FF      ret*_valid, ret*_data    setup                   880    -30.5    -30.5  0.0              0.0                      ret4_data[100]
FF      ret*_valid, ret*_data    hold                    880    156.8    156.8  0.0              0.0                      ret5_data[68]
FF      tile_ready               setup                   1      53.6     53.6   0.0              0.0                      tile_ready
FF      tile_ready               hold                    1      129.7    129.7  0.0              0.0                      tile_ready
FF      scan_in                  setup                   16     -71.5    -71.5  0.0              0.0                      scan_in[5]
FF      scan_in                  hold                    16     157.4    157.4  0.0              0.0                      scan_in[5]
FF      idx_ready                clock to output, late   1      328.8    329.0  +0.2             +0.2                     idx_ready
FF      idx_ready                clock to output, early  1      285.4    285.4  0.0              0.0                      idx_ready
FF      disp*_valid, disp*_data  clock to output, late   696    304.0    304.1  +0.1             +0.2                     disp2_data[77]
FF      disp*_valid, disp*_data  clock to output, early  696    229.3    229.1  -0.2             -0.2                     disp4_data[77]
FF      ret*_credit              clock to output, late   8      343.1    343.0  -0.1             +0.2                     ret1_credit
FF      ret*_credit              clock to output, early  8      239.2    239.1  -0.1             -0.1                     ret5_credit
FF      tile_valid, tile_data    clock to output, late   513    348.1    348.1  +0.1             -0.3                     tile_data[221]
FF      tile_valid, tile_data    clock to output, early  513    253.7    253.6  -0.2             -0.3                     tile_data[207]
FF      scan_out                 clock to output, late   16     329.6    329.6  -0.1             +0.2                     scan_out[14]
FF      scan_out                 clock to output, early  16     224.8    224.7  -0.1             -0.2                     scan_out[9]
FF      gpu_rst_n                setup                   1      502.1    316.9  -185.2           -185.2                   gpu_rst_n *
======  =======================  ======================  =====  =======  =====  ===============  =======================  ==============

Clock tree in ps, from the block's clock pin with no transition: the model's clock tree paths
against the earliest and latest arrival at the register clock pins of the netlist, without and
with the derates.

======  =========  =========  ===========  ===========  ===========  ===========  ============  ==============  ==============
corner  model min  model max  netlist min  netlist max  derated min  derated max  model spread  netlist spread  derated spread
======  =========  =========  ===========  ===========  ===========  ===========  ============  ==============  ==============
SS      264.7      321.9      264.7        321.9        251.4        338.0        57.3          57.3            86.6
FF      166.5      208.3      166.5        208.3        158.2        218.7        41.8          41.8            60.5
======  =========  =========  ===========  ===========  ===========  ===========  ============  ==============  ==============

Every link and scan arc agrees within 0.7 ps at both corners. The one port
over 5 ps is ``gpu_rst_n``. The block bounds it with
``set_max_delay 476 -ignore_clock_latency`` to the first stage of
``gwd_sync`` and checks no hold on it. A Liberty arc cannot hold a bound
that ignores the clock, so the model gives the pin an ordinary setup arc to
that stage, which counts from the clock pin. The two figures differ by the
stage's clock latency, 279.6 ps at SS and 185.2 ps at FF, while the path
from the pin to the stage is the same in both. The chip must treat the pin
as asynchronous and not time it by the model's arc.

The table applies the derates on both sides, which hides one difference,
measured on the views of the routed layout before the ECO (``6_final``,
with the same clock tree and port registers).
The models' clock-to-output and clock tree arcs are written without
on-chip variation, while their setup and hold arcs hold the derates of the
paths inside. Timed without derates, the clock-to-output arcs come out
about 5% off, the late ones early by up to 30 ps and the early ones late by
up to 28 ps at SS (17 and 16 ps at FF). The chip must therefore set the
block's derates on the GWD's instance, or hold at the neighbours' inputs
comes out up to 28 ps too good (Phuket-GWD integration, Hand-off views).

Clock tree that the models carry
--------------------------------

The models carry the tree from the clock pin, without the pin's driver, as
the earliest and latest arrival at the register clock pins. Without
derates they equal the netlist's within 0.1 ps: 264.7 to 321.9 ps at SS and
166.5 to 208.3 ps at FF, a spread of 57.3 and 41.8 ps. With the derates a
top would apply, they read 251.4 to 338.0 ps at SS (86.6 ps) and 158.2 to
218.7 ps at FF (60.5 ps). The spread is the earliest arrival against the
latest over all registers, so it is wider than the own check's skew of
49.0 ps, which compares the latest arrivals. The hand-off constraints
measure the mean arrival at 293.6 ps at SS and 186.2 ps at FF; sign-off
gave 296.0 and 188.5 ps on its own extraction.

Constraints
-----------

The constraints of the block count the port budgets from the mean clock
arrival through a procedure of the sign-off installation. The hand-off SDC
of each mode and corner gives those offsets as numbers, taken at a
register near the mean: an input delay adds its late arrival for setup and
its early one for hold, and an output delay takes the early one off for
setup and the late one for hold. On the layout before the ECO, on every
input the per-port slacks matched
those of the block's constraints to 0.03 ps, and outputs read 6 to 41 ps more
pessimistic, because the block's constraints get a clock reconvergence
credit against the reference register that a neighbour's register cannot
share; the worst output slack was still +20.8 ps.

What was not checked
--------------------

No model is written for mode shift or for a typical corner (the flow has
none). The SPEF comes from the layout tool's extraction with the kit's
rules, one model for both corners, and was compared with sign-off's own
extraction only through the mean clock arrival and the slacks above.
