Release 1.5: the derivative with 1 KB banks
===========================================

Release 1.5 adds ``mos_lite``, the block with six 1 KB SRAM banks and six
detection slots at 75 MHz on an outline of its own. It is a new
implementation from synthesis in its own build folder, with release 1.3's
sources and the derivative's patches (``lite/rtl.patch``,
``lite/bench.patch``). Releases 1.3 and 1.4 are unchanged. The runs below
are on the working build at 8 threads unless a line says otherwise, and the
figures are at ss_100C_1v60 unless another corner is named.

Trial netlist and outline
-------------------------

Release 1.3's sources with the derivative's RTL patch synthesised to 41,443
cells at 13.333 ns (release 1.3's: 42,140 in the same build, against the
planned 38,000), with the estimate meeting the clock by 0.21 ns. The first
synthesis warned that the slot records, six entries indexed by 4-bit
pointers, had more index bits than they need; the patch indexes them by the
pointers' low three bits, which never reach 6.

We placed it with scan flops, clock gates, spare islands, taps, 5% OCV and
the uncertainty in, first on the plan's 2,800 x 930 um, and read the
utilisation and each fence's fill (``make lite-outline``):

=========================== ============= ============= ==============
outline (um)                2,800 x 930   2,790 x 937.6 2,750 x 951.2
=========================== ============= ============= ==============
utilisation                 41.4%         41.0%         41.0%
channel between the banks   106.2 um      113.1 um      126.9 um
fence fill A, B, C          38.2, 38.0,   35.9, 36.0,   31.7, 31.5,
                            35.8%         33.7%         29.9%
global-route overflow       586 tracks    378 tracks    223 tracks
setup WNS on global routes  -0.237 ns     0.000 ns      -0.159 ns
clk skew, insertion         0.614 ns,     0.528 ns,     0.542 ns,
                            3.43-4.05 ns  3.53-4.06 ns  3.65-4.19 ns
=========================== ============= ============= ==============

The overflow sat at the mouth of channel A (x 300 to 515 um, 316 of the 378
tracks of the second outline), all horizontal. The edges there carry the
bank buses of banks 0 and 1 and the AXI4-Lite wires, whose port buffers join
channel A's fence beside the west pins and whose loads are in the register
block east of column A (median cell at x 609 um). Of the 645 nets over those
edges 293 were buffer nets, 58 of them from input buffers to ``u_regs``. The
base carries the same nets through a 153 um channel. We raised the height to
the next step of the banks' 6.9 um grid and took the width down to hold
41%, which gave a 126.9 um channel, 223 tracks (the base had 185 at the same
point) and fences under a third full. The die is 2.62 mm2, 84% of the base's
and inside the 2.65 mm2 ceiling. The register islands of the spares sit at
the median of their units' cells in the first placement.

Clock tree
----------

On the third outline the tree's insertion reached 4.19 ns on global routes
against the 4.0 ns target. The tree had ten levels, and its root ran from
``clk`` at x 581 um, by column A, 1 mm east to the first branch at
(1,149, 481) um, from where the branches to channel A came back west.
Tracing the late leaves up the tree::

    clkbuf_0_clk          clkbuf_16  ( 577, 938)  out 0.512
    clkbuf_1_0_0_clk      clkbuf_16  (1149, 481)  out 1.060
    clkbuf_2_2_0_clk      clkbuf_16  (1526, 465)  out 1.593
    clkbuf_4_8_0_clk      clkbuf_4   (1547, 296)  out 2.031  fanout 1
    clkbuf_5_4__f_clk     clkbuf_4   (1522, 359)  out 2.503  fanout 1
    clkbuf_leaf_10_clk    clkbuf_16  (1451, 454)  out 3.005
    clkbuf_7_13__f_clk    clkbuf_16  (1461, 408)  out 3.638
    clkbuf_leaf_200_clk   clkbuf_8   (1544, 348)  out 4.183

Two changes followed from this. The north and south pins now end at the
logic region's east edge (x 975 to 1,747 um) instead of starting at column
A, which puts ``clk`` above the middle of the logic region. And a clock stage
of the derivative's own (``flow/lite_clock.tcl``) works on global routes: a
clock buffer that drives only one other clock buffer or gate, on a branch
more than 0.15 ns behind the median leaf, is taken out where no leaf below
it would come more than 0.35 ns ahead of the median; every clock buffer left
on a late branch becomes a ``clkbuf_16``; early leaves are trimmed as in
the tree stage; the SRAM clock nets get twice the spacing. The tree builder's
own options did not help: sink clustering (24 or 30 sinks, 80 or 100 um)
gave 3.41-4.10 and 3.73-4.28 ns, and a skew bound of 0.25 or 0.15 ns instead
of 0.4 gave the same tree or a later one (3.95-4.45 ns).

With the clock stage alone, on the old pins, five links came out (0.30 to
0.47 ns each) and the tree came to 3.58-4.11 ns: the late branches left were
banks 0 and 1, whose link could not come out without taking other leaves
0.49 ns early. With the pins moved the builder made a tree of 334 leaves
instead of 408, and after the clock stage it read 3.37-3.76 ns on global
routes (clk skew 0.387 ns), with 131 tracks of overflow, setup +0.525 ns and
hold +0.035 ns at ff. We routed it.

Path classes
------------

Worst setup slack by class (``flow/path_classes.tcl``) at placement and on
global routes after the tree, for release 1.3's base (the release 1.2
netlist and stages, from which release 1.3's layout is patched) and for the
derivative. The derivative's global routes are those after its clock stage.
Slack in ns, with the endpoints under zero in parentheses:

============================== ============= ============= ============= =============
class                          base, place   lite, place   base, routes  lite, routes
============================== ============= ============= ============= =============
slot pointer to score value    +0.832        +1.226        +0.806        +0.817
angle unit into the lane       +1.154        +1.035        +1.511        +1.173
angle unit, any                +0.689        +0.725        +0.118        +0.567
working array read muxes       +1.229        +1.740        -0.056 (1)    +1.188
working array writes           +3.940        +3.927        +1.943        +1.404
rotation lane                  +0.870        +0.988        +1.439        +1.050
jacobi control                 +0.689        +0.725        -0.056 (1)    +0.551
score                          +0.462        +1.226        +0.806        +0.817
bank pipelines                 +1.372        +0.789        +0.905        +1.134
from the banks                 +1.372        +0.789        +0.905        +1.134
arbiter                        +2.366        +3.045        +1.729        +2.296
covariance MAC                 +0.449        +0.747        +1.264        +1.159
smoothing                      +1.030        +1.177        +0.900        +0.878
slots                          +2.407        +1.867        +2.410        +1.699
stream                         +1.439        +1.644        +1.179        +0.525
registers                      +1.118        +1.192        +1.594        +0.866
north ports in                 +1.118        +1.399        +1.653        +1.699
north ports out                +6.458        +6.375        +5.690        +5.795
south ports in                 +1.245        +1.192        +1.647        +0.866
south ports out                +5.610        +4.516        +5.022        +3.516
west ports in                  +3.143        +5.133        +5.005        +4.910
west ports out                 +8.636        +9.458        +7.346        +8.019
east ports in                  +2.487        +2.833        +1.594        +1.736
east ports out                 +3.977        +3.500        +2.431        +2.322
============================== ============= ============= ============= =============

No class of the derivative is short at either point, so the RTL patch needed
no timing change. On global routes the base's worst classes, the working
array's read muxes and the eigensolver's control (-0.056 ns, before the
routing stage's repair), gain 1.2 and 0.6 ns. The south ports out lose
1.5 ns and the register paths 0.7 ns, since the pins now lie east of the
streamer and the register block sits by the west pins.

First pass
----------

The routing stage (``flow/route.tcl``, unchanged) took the layout to no
router marker and no antenna fault, with 83 tracks of overflow on its own
global route before repair (161 after), setup +0.849 ns and hold +0.117 ns
by the flow's extraction and no slew, capacitance or fanout violation. The
electrical ECO stage found nothing to do::

    violations as routed 0
    new cells 0, resized 0, nets routed again 0
    router markers 0
    antenna nets 0
    wire length 2889692 um

Route, ECO, final and GDS took 2 minutes 13 seconds on 8 threads. The first
whole ``signoff run signoff/mos_lite.toml`` on it, without the bench-based
checks (the bench patch was not yet final), passed 24 checks in 31 minutes,
DRC and LVS included. Only ``goals`` failed, because the bench's cycle
figures had not been measured in that run::

    PASS  slack        48 of 48 items passed, 201 s
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=91.31 period_ns=13.333 setup_slack_ns=1.0728 hold_slack_ns=0.095127
    SIGNOFF FAIL mos_lite (not signed off): 24 passed; failed: goals; ...

With the bench patch in, the recording pass of the release run (below) gave
``SIGNOFF PASS mos_lite: 29 passed``. No violation was left to burn down,
so no closure run and no ECO followed the first pass.

The shared scripts changed under release 1.3 and 1.4: the settings read the
derivative's file at their end, the spare islands can come from it, the SRAM
derate matches either macro, two procedures gained an option with the old
default, and the stage stamps are written through a file of each make's own.
Each time, the base and reduced layouts rebuilt from release 1.2's sources
hashed the same as release 1.2's (``make metal-start``), and the grade's
final DEF and netlist hashed as before.

Own checks
----------

From the release run's recording part (commit ``5a8e3e8``, clean checkout,
``make signoff RECORD=1 THREADS=8``), where each passed with its bad case
failing as it should:

======================================= ==========================================================
check                                   result
======================================= ==========================================================
equivalence, final netlist against RTL  EQUIVALENT
scan shift                              8 chains of 1,177 and 1,178 flops, 9,422 flops, 2,364
                                        shifts at 40 ns, PASS
four-state runs                         reset run and 12 bench runs, FOUR-STATE PASS
clocks by domain at ss                  clk 9,065 pins, insertion 3.171 to 3.541 ns, skew
                                        0.370 ns; axi_clk 357 pins, 3.252 to 3.404 ns, 0.152 ns
reset report                            recovery at ss +9.829 ns (core), +10.097 ns (axi); removal
                                        at ff +0.460 ns, +0.545 ns; four levels per tree
SRAM path classes, 1 KB macro           worst half-cycle read +5.243 ns at ss (column C; the
                                        macro's clock-to-output may grow by 4.766 ns); every class
                                        positive at ss and ff
noise bound                             NOISE PASS; worst held high 0.377 of the supply on bank 0's
                                        gated clock net (margin 0.400), worst reset tree 0.327
                                        (margin 0.482)
clear arcs into the slot records        +4.834 ns at ss, +1.303 ns at ff
models against the layout               674 checks at ss and at ff, 0 faults
write-back to header                    141 and 70 cycles in all 12 detections
pin sides and order                     release 1.3's: north 159, south 75, west 108, east 2
                                        (``make lite-check-pins``, working build)
======================================= ==========================================================

The clear-arc report also times the tree's flops into every endpoint, which
no limit covers: through ``u_regs.irq`` to the ``irq`` port it reads
-0.252 ns at ss, the same kind of path as the grade's (-2.091 ns) and the
reduced revision's (-0.306 ns).

Power and drop
--------------

The sign-off command's power run on its workload, by group (release 1.3's
base from its release 1.4 run):

=========================== ============ ============
group                       release 1.3  ``mos_lite``
                            base
=========================== ============ ============
SRAMs, with 8 mW each       72.97 mW     65.33 mW
flops                       13.73 mW     13.73 mW
clock network               8.08 mW      7.51 mW
logic                       4.99 mW      4.74 mW
total                       99.77 mW     91.31 mW
static IR drop, worst rail  0.40%        0.35%
=========================== ============ ============

The SRAMs' own share falls by 7.6 mW (24.97 to 17.33 mW before the 48 mW
that the limits add), as the plan expected from the 1 KB macro's clock
power. The clock network saves 0.57 mW over the shorter logic region and
fewer leaves.

Derivative against the base
---------------------------

============================== =================== ===================
figure                         release 1.3 base    ``mos_lite``
============================== =================== ===================
setup WNS, ss                  +0.995 ns           +1.073 ns
hold WNS, ff                   +0.092 ns           +0.095 ns
scan shift setup, ss           +12.43 ns           +12.45 ns
worst path class, routed       +0.818 ns (slot     +0.849 ns (eigensolver
                               pointer to score)   control)
cells synthesised              42,134              41,437
cells placed, final            48,072              47,578
utilisation (41% plan)         41% (0.587 mm2      41.0% (0.572 mm2 at
                               at placement)       first placement)
outline                        3,100 x 1,006 um    2,750 x 951.2 um
die area                       3.119 mm2           2.616 mm2 (84%)
channel between the banks      153 um              126.9 um
fence fill at placement        not recorded        29.9 to 31.7%
wire length                    2.970 m             2.888 m
power                          99.8 mW             91.3 mW
IR drop                        0.40%               0.35%
clk skew, sign-off             0.340 ns            0.370 ns
clk insertion, own report      3.44 ns max         3.17 to 3.54 ns
clock-pin slew at tt           110.1 ps            135.8 ps
rotation, latency, sustained   37, 6,717, 6,510    37, 6,717, 6,510
============================== =================== ===================

The derivative's layout is in ``doc/pictures/lite_routed.png`` and the
overflow of its routing stage's global route in
``doc/pictures/lite_congestion.png``.

Release runs
------------

A clean checkout of ``5a8e3e8`` ran ``make signoff RECORD=1 THREADS=8``. It
ran four sign-off runs side by side, which took up to 45.7 GB of the
machine's 47 GB, and the kernel stopped the base's recording pass
(``Out of memory: Killed process ... (python3) ... anon-rss:7412656kB``).
The derivative's, the grade's and the reduced revision's recording passes
passed::

    SIGNOFF PASS mos_lite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mos_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mos_east: 30 passed; not applicable: rebuilt, levels, faults, record

The base's figures were recorded before and are unchanged, and the grade's
and the reduced revision's were written again with the same values. Once the
figures were written we stopped that run's release passes, committed
``runs/signoff.csv`` and changed ``make signoff`` to run at most three
sign-off runs at once (``380e003``). A second clean checkout of ``380e003``
then ran ``make signoff THREADS=8`` in 6,395 s, exit 0, with a peak of
45.9 GB used::

    SIGNOFF PASS mos_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mos: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mos_east: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mos_lite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pins: build/mos_lite/handoff/mos_pins.csv keeps the sides and order of build/mos/handoff/mos_pins.csv: east 2, north 159, south 75, west 108

The derivative's figures in the second run equal the recorded ones (setup
+1.0728 ns, hold +0.095127 ns, 91.31 mW). CI's 19 steps passed in 1,431 s on
a clean checkout of ``a25c5b2`` while the second run's derivative part ran
beside it.

Open
----

* Three sign-off runs side by side reached 45.9 GB of 47 GB, so the margin
  against the kernel's limit is small.

* The noise bound on bank 0's gated clock net keeps only 0.023 of the supply
  to its receiver's margin.
* The write-back-under-streaming case of the derivative's bench has 4 cycles
  before the write-back and 5 after it.
* The clear-arc path through ``u_regs.irq`` to the ``irq`` port fails by
  0.252 ns where no limit applies, as in the other layouts.
* The clock stage's links and trims are fitted to this placement.
