Release 1.6: the low-power revision of the 75 MHz grade
=======================================================

Release 1.6 adds ``mos_lp``, the 75 MHz block on the base outline and pins
with 40 more clock gates, and fixes faults in CI and in the own checks that
the review of release 1.5 found. Releases 1.3, 1.4 and 1.5 are unchanged.
The runs below are on the working build at 8 threads unless a line says
otherwise, and the figures are at ss_100C_1v60 unless another corner is
named.

Trial netlist
-------------

Release 1.3's sources with ``lp/rtl.patch`` synthesised to 42,038 cells at
13.333 ns (release 1.3's: 42,140 in the same build), 77 clock gates of which
40 are new, and 9,728 registers. The locked release 1.3 bench passed all its
runs on the revision's RTL with 6,510, 6,717 and 37 cycles, as release 1.3.

The first patch failed nine of the bench's runs (``register 020 reads
00000000, expected 00001000``, and result headers with the wrong settings).
The register block's gated reset flops never saw their reset: the simulator
applies a clear only at its edge, and the register-port reset is low from
the start of those runs, so with the gate closed no edge reached them. The
gates in front of reset flops now also open while the port is in reset,
through a flag flop on that reset. A first form of that fix took the reset
net itself into the enables, and synthesis then merged the inversion into
the test-mode mux that roots the reset tree, which the reset tree stage
refused (``0 test-mode muxes behind u_clock_reset.u_axi_reset.stage2``).

At placement on estimated wires every gate enable met its setup with at
least 3.746 ns (``make lp-gate-enables``, the AXI4-Lite delay line gate
worst), and the path classes stayed positive:

============================== ============ ============
class (setup slack, ns)        release 1.3  ``mos_lp``
                               placement    placement
============================== ============ ============
slot pointer to score value    0.832        1.388
angle unit, any                0.689        0.396
rotation lane                  0.870        0.619
covariance MAC                 0.449        0.752
registers                      1.118        0.604
arbiter                        2.366        2.579
bank pipelines                 1.372        1.106
north ports in                 1.118        0.971
south ports in                 1.245        0.604
============================== ============ ============

The sign-off power run needs a routed layout, so the first power figure is
the first routed layout's.

First layout
------------

The first pass through the base's stages stopped at routing with setup
-0.209 ns (a working array read, its launching flop clocked 0.6 ns after the
capturing one) and hold -0.004 ns (``snap_data`` into a MAC beat flop, now a
plain flop behind its gate). Reading that tree we found that the tree stage
takes every SRAM clock pin off its net and joins it to the ungated clock of
the nearest gate, as release 1.3 needs, which undid the macro gates and
clocked port 1 again. The tree stage now leaves a macro clock pin that a
gate or a tie drives. With that alone the tree builder hung each macro gate
low in the tree, and the macros were clocked 3.40 to 4.12 ns against 3.57 to
3.91 ns for the registers. A clock stage of the revision's own
(``flow/lp_clock.tcl``) clocks each macro gate from its bank's pipeline gate
in the channel and drives the macro's wire through a ``clkbuf_16``: 3.08 to
3.33 ns. Routing then passed with setup +0.275 ns and hold +0.050 ns.

That layout went through a whole ``signoff run signoff/mos_lp.toml`` at
``045ff1e``: every check passed but ``record``, since the level had no
recorded figures yet::

    SIGNOFF FAIL mos_lp (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=42032 ... power_mw=65.404 ... setup_slack_ns=0.59837 hold_slack_ns=0.062651 ...

Closure
-------

Two own checks failed on that layout.

* Clear arcs. At the register-port reset's assertion the clear arc of
  ``irq``'s flop reached the east pin 0.206 ns late. The flop sits in the
  register block 2.2 mm west of the pin; the reset tree's root mux, a
  ``mux2_1``, took 0.82 ns and the pin's wire 2.5 ns behind weak repair
  buffers. The clock stage now makes the root mux a ``mux2_4`` and keeps it
  so, and its repair sees the paths through clear and preset arcs. A first
  try without the latter lost the ``mux2_4`` to repair, which sizes by the
  paths it sees, and ended at -0.176 ns. Now +0.676 ns.
* Clock targets. Routed, ``clk`` came 3.752 to 4.440 ns with 0.688 ns of
  skew, and ``axi_clk`` up to 4.187 ns, against the plan's 4.0 and 0.5 ns.
  The 77 gates put two or three buffer levels more above most registers than
  release 1.3 has, and the gated branches were the latest. The clock stage
  now makes every gate an ``sdlclkp_4`` and every slow clock buffer a
  ``clkbuf_16`` on global routes, takes out late links and trims early
  leaves, as the derivative's does.

=========================== ================ ================ ================
routed tree at ss           first layout     gates and        plus a second
                                             buffers sized    pass of sizing
=========================== ================ ================ ================
clk insertion               3.752 to 4.440   3.728 to 4.078   3.684 to 4.102
clk skew                    0.688            0.350            0.418
axi_clk insertion           up to 4.187      3.747 to 3.960   3.755 to 3.993
=========================== ================ ================ ================

The second pass (a tighter window for the late links and every buffer more
than 0.08 ns behind the median made a ``clkbuf_16``) moved more cells than
the locked legalisation could place (604 cells off the sites) and, with the
legalisation unlocked, came out worse, so the release keeps the middle
column. The insertion stays 0.078 ns over the plan's 4.0 ns and is listed
open (``runs/open_steps.txt``); the skew meets its target.

Path classes and gate enables
-----------------------------

On the signed-off layout's database (``make lp-path-classes-global`` on the
clock stage's global routes against the base's tree stage, and
``make lp-path-classes`` routed against release 1.3's signed-off layout),
worst setup slack by class in ns:

============================ ========= ========= ========= =========
class                        1.3, GR   lp, GR    1.3,      lp,
                                                 routed    routed
============================ ========= ========= ========= =========
slot pointer to score value  0.806     3.164     0.818     2.897
angle unit, any              0.118     -0.031    1.086     1.241
working array read muxes     -0.056    -0.026    1.369     1.784
jacobi control               -0.056    -0.276    1.086     1.241
smoothing                    0.900     -0.292    1.154     1.455
covariance MAC               1.264     0.423     1.193     1.322
registers                    1.594     0.335     1.323     1.411
arbiter                      1.729     2.038     1.948     2.546
bank pipelines               0.905     0.642     1.218     1.395
north ports in               1.653     0.356     1.622     1.486
south ports out              5.022     4.347     4.936     4.402
east ports out               2.431     3.053     2.943     3.048
============================ ========= ========= ========= =========

On global routes, before the routing stage's repair, both layouts have
classes a little under zero; routed, every class of the revision is at least
+1.241 ns and the base's worst is +0.818 ns. The enables of the 40 new gates
keep at least 2.730 ns routed (the MAC's beat gates, then the delay-line
gate at 2.775 ns; ``make lp-gate-enables LP_STAGE=routed``), against 3.746
ns at placement and 2.102 ns over all 77 gates on global routes.

Power
-----

The sign-off power run of the layout that is signed off (``signoff run
signoff/mos_lp.toml --record`` at ``bb6dbda``) gives 66.60 mW at the
sign-off workload, 18.60 mW in its instance table and the limits' 48 mW for
the six macros, against 99.77 mW for release 1.3's base (the release run of
``380e003``). By group, from ``scripts/power_units.py`` on the two tables:

========================= ============ ============ ============ ========
group, mW                 release 1.3  first layout ``mos_lp``   change
                          base         (045ff1e)    signed off
========================= ============ ============ ============ ========
SRAM macros (own)         24.97        0.93         0.93         -24.04
flops                     13.73        6.54         6.55         -7.18
clock buffers             8.37         5.15         6.40         -1.97
other logic               4.61         4.62         4.54         -0.07
clock gates               0.09         0.17         0.17         +0.08
macro allowance (limits)  48.00        48.00        48.00
total                     99.77        65.40        66.60        -33.17
========================= ============ ============ ============ ========

By unit, the gains are where the plan's estimate put them: each bank's macro
-4.00 to -4.01 mW, the register block's flops -2.57 mW, the MAC's -2.89 mW
and the arbiter's -1.76 mW, with 40 new gates at +0.07 mW. The clock buffers
at the top level fell 1.95 mW, since the buffers below the new gates switch
only when their gates open; the first layout's tree saved 3.21 mW, and the
clock stage's ``clkbuf_16`` sizing for the insertion target gave back
1.25 mW. The solver (6.67 mW), the score, slots, smoothing and stream units
are as in release 1.3. Against the estimate (69.0 mW) the result is 2.4 mW
lower, mostly the clock buffers, which the estimate did not count.

=============== ========== ==========
unit, mW        release    ``mos_lp``
                1.3 base
=============== ========== ==========
top level       10.64      8.73
each bank       4.25       0.24 to 0.27
arbiter         2.06       0.33
MAC             3.35       0.47
solver          6.75       6.67
registers       2.82       0.23
score           0.17       0.17
slots           0.18       0.18
smoothing       0.07       0.07
stream          0.20       0.20
=============== ========== ==========

The static IR drop at this power is 0.27% (4.9 mV) on the worst rail
(release 1.3: 0.40%).

CI and own checks
-----------------

=============================== ============================ ============================
item                            release 1.5                  release 1.6
=============================== ============================ ============================
coverage in CI                  none                         every level's bench run
early checks in CI              the base's placement         base, 90 MHz grade,
                                                             derivative, low-power
                                                             revision, reduced revision
floorplan and scan check in CI  the base's placement, base   every placed level, each
                                figures built in             from its own settings, each
                                                             rejecting a case of its own
CI steps, time                  19 in a row, 1,431 s         32 in five lanes, 1,195 s
whole sign-off, levels          four, three sign-off runs    five, two sign-off runs
                                at once                      at once
memory peak of make signoff     45.9 GB of 47 GB             32.5 GB of 47 GB
noise bound's uncoupled victim  accepted under 1 fF, no      0.6 fF accepted, 1.2 fF
                                case                         refused, zero coupling
                                                             refused
clear-arc report                worst path per category;     every flop of the tree
                                irq paths not judged         judged, no exception
=============================== ============================ ============================

CI ran ``.ci/run`` with an empty ``HOME`` on a clean checkout of ``bb6dbda``
(``ci: 1195 s on 15 cores``, ``ci: 32 passed, 0 failed``). The lanes' bench
runs took 617 to 927 s each with coverage; the reduced revision's placement,
which CI now builds for its early and floorplan checks, 443 s. The low-power
revision's recording run was in its DRC, on one thread, for the first half
of that run; no other work ran.

The clear-arc report on the released layouts, at ss, before and after the
change of the report (figures of the reports on the release run's layouts
of ``380e003``):

=================== ====================================== =====================================
level               release 1.5 report                     release 1.6 report
=================== ====================================== =====================================
``mos``             passes                                 passes, 0 failing paths
``mos_east``        passes; irq -0.306 ns not judged       fails: irq -0.306 ns
``mos_fast``        passes; irq -2.091 ns, a criterion     fails: 22 paths, irq -2.091 ns, the
                    -0.115 ns not judged                   sets into the scoring registers
                                                           down to -0.230 ns
``mos_lite``        passes; irq -0.252 ns not judged       fails: irq -0.252 ns
``mos_lp``          (first layout) irq -0.206 ns           passes: irq +0.535 ns, slot records
                                                           +2.308 ns
=================== ====================================== =====================================

The paths are real. The register-port reset is asserted through its
synchroniser, so the clear and preset arcs of the tree's flops launch a
transition at a timed edge; the register block's probe (``make
reset-launch``) shows ``irq``, both criteria and several floor-shift bits
change at the assertion. The three released layouts stay as they are, and
their reports are listed in ``runs/open_steps.txt``.

Release runs
------------

A clean checkout of ``fc188b0`` ran ``make signoff THREADS=8``. It built
every stage of all five levels to the GDS, checked release 1.2's final
layouts by hash (``build/mos/final/mos.def: OK`` and the rest), ran each
level's own checks, and signed off four levels with the release bars::

    SIGNOFF PASS mos_east: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mos: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mos_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mos_lite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own steps listed in ``runs/open_steps.txt`` were reported open and the
run went on::

    OPEN  fast-clear-arcs: at the register-port reset's assertion the clear arc of irq's flop misses ...
    OPEN  lite-clear-arcs: the register-port reset's assertion reaches irq through its flop's clear arc 0.252 ns ...
    OPEN  lp-check-clocks: the low-power revision's clk insertion reaches 4.078 ns at ss ...
    OPEN  east-clear-arcs: the register-port reset's assertion reaches irq through its flop's clear arc 0.306 ns ...

The machine's disk filled while the low-power revision's sign-off run was
in its timing checks (``signoff itself failed (OSError(28, 'No space left on
device'))`` in its mutants, ``openroad exited with 1: no output`` at tt), and
the run then ended with the shell that started it. The disk held the build
folders of earlier release runs and of this release's trials; we removed
those. In the same checkout and build folder, ``make signoff-lp-run
THREADS=8`` then ran the revision's sign-off run again, and the last step
of ``make signoff`` (the pin tables and path classes against the base)
followed::

    SIGNOFF PASS mos_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    pins: build/mos_fast/handoff/mos_pins.csv equals build/mos/handoff/mos_pins.csv, 344 pins
    pins: build/mos_lite/handoff/mos_pins.csv keeps the sides and order of build/mos/handoff/mos_pins.csv: east 2, north 159, south 75, west 108
    pins: build/mos_lp/handoff/mos_pins.csv equals build/mos/handoff/mos_pins.csv, 344 pins

Both exited 0. With ``--release`` the revision's figures were compared with
the recorded ones and the ``record`` check passed, so they equal the
recording run's (setup +1.364 ns, hold +0.045 ns, 66.60 mW).

The peak memory of the run was 32.5 GB of the machine's 47 GB (at 00:56,
while the base's and the reduced revision's sign-off runs went with the
other levels' layouts and own checks beside them), sampled every 10 s,
against 45.9 GB in release 1.5's second run.

Open
----

* The revision's clk insertion is 4.078 ns at ss against the plan's 4.0 ns;
  its skew, 0.350 ns, meets the 0.5 ns target.
* The noise bound on ``clknet_4_3_0_clk`` keeps 0.016 of the supply to its
  margin.
* The released layouts' clear-arc paths into ``irq`` (and the grade's into
  the scoring registers) at the register-port reset's assertion fail, and
  stay in ``runs/open_steps.txt``.
* Only the revision's figures were recorded in this release, by a recording
  run of that level alone; no whole ``make signoff RECORD=1`` of five levels
  was run.
* CI's 1,195 s had one single-threaded DRC beside it for its first half.
* The power of each step was read at the routed layout; no power run at
  placement or on global routes was made, since the sign-off power run needs
  a routed layout.
