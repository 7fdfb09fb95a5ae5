Low-power revision: clock insertion and noise spacing (release 1.7)
===================================================================

Release 1.6 signed ``mos_lp`` off with its clk insertion at 4.078 ns at ss
against the plan's 4.0 ns, listed open in ``runs/open_steps.txt``, and with
``clknet_4_3_0_clk`` keeping only 0.016 of the supply to its noise margin.
This run changes the revision's clock stage (``flow/lp_clock.tcl``) twice,
once for each item, and rebuilds the clock, routing, ECO and final stages.
The floorplan, power grid, placement and tree stages are unchanged, and
their stamps matched. Every run of this record used 6 threads on the working
build, and the figures are at ss_100C_1v60 unless another corner is named.

Cause of the late tree
----------------------

We walked the routed tree of the released layout from each register clock
pin back to the ``clk`` port, with the ECO stage's parasitics at ss. The
latest pins, the arbiter's command registers, sit ten cells below the port:

==================================== ============ ========== =========== ======
cell                                 kind         place, um  output, ns  loads
==================================== ============ ========== =========== ======
``clkbuf_0_clk``                     clkbuf_16    782, 993   0.446       1
``clkbuf_1_0_0_clk``                 clkbuf_16    1310, 539  0.859       2
``clkbuf_2_1_0_clk``                 clkbuf_16    1343, 514  1.262       2
``clkbuf_3_2_0_clk``                 clkbuf_16    1443, 397  1.642       2
``clkbuf_4_4__f_clk``                clkbuf_16    1448, 462  2.120       6
``clkbuf_5_11__f_clk``               clkbuf_4     1311, 500  2.510       1
``clkbuf_leaf_14_clk``               clkbuf_16    1292, 500  2.848       7
``u_arbiter.g_command[0].u_gate``    sdlclkp_4    1312, 579  3.220       1
``clkbuf_0_u_arbiter__0008_``        clkbuf_16    1318, 588  3.641       4
``clkbuf_leaf_2_u_arbiter__0008_``   clkbuf_16    1500, 593  4.069       12
==================================== ============ ========== =========== ======

* Buffer sizing. The clock stage had already made every slow buffer a
  ``clkbuf_16`` (313 drivers). Each stage still costs 0.34 to 0.48 ns at
  ss, so more sizing buys little, and the second pass of sizing in release
  1.6 came out worse.
* Gate depth. The 71 gates of the registers were reached at 2.09 to
  3.16 ns, and two buffer levels follow each gate. Of the 9,420 pins, 3,347
  sat eleven cells below the port and 5,748 ten.
* Trunk. The root buffer by the ``clk`` pin drove a single load, the tree's
  first buffer 1 mm away at the middle of the logic region, and that buffer
  drove the two second-level buffers 146 um and 58 um from it. Every
  register and every macro paid for both buffers. The late-link step of the
  clock stage never saw this pair, because it walks up from a late leaf and
  stops at the first link, and it kept those links (``clkbuf_5_11__f_clk``
  and two more) since the leaves below them would then come early.
* Macro gates. The six macro gates hang from their banks' pipeline gates,
  and the macros were clocked 3.04 to 3.28 ns on the clock stage's placement
  estimate, against 3.41 to 3.82 ns for the registers, so they did not set
  the insertion.

Attempt 1: one trunk buffer out
-------------------------------

A buffer that is the root buffer's only load is taken out, and its loads
join the root's net, so ``clkbuf_0_clk`` drives the tree's first split
(``clkbuf_1_0_0_clk`` was taken out). Every later step of the clock stage
is as in release 1.6. This moves every leaf by the same amount, so the skew
and the balance between branches stay as they were. The stage's own
estimate on global routes moved from 3.855 to 4.263 ns to 3.538 to
3.979 ns. ``make lp-global-route`` on the clock stage's database gave::

    released (clock stage of bb6dbda)            attempt 1
    overflow 12 tracks on 12 gcell edges         overflow 13 tracks on 13 gcell edges
    setup WNS ss -0.285 ns                       setup WNS ss -0.203 ns
    hold WNS ff 0.015 ns                         hold WNS ff 0.005 ns
    clk skew 0.415 ns, insertion 3.920 to 4.335  clk skew 0.428 ns, insertion 3.597 to 4.025
    axi_clk skew 0.212 ns, 3.905 to 4.116        axi_clk skew 0.245 ns, 3.581 to 3.826

Routed, ``make lp-check-clocks`` gave clk 3.465 to 3.822 ns with 0.357 ns
of skew, so the target was met with the first attempt and no second one was
made. The routing stage ended with setup +1.172 ns and hold +0.093 ns.

The noise bound on that layout (``make lp-noise``) then had five clock or
reset nets under 0.05 of the supply. The worst was ``clknet_4_4__f_clk`` at
+0.005, and ``clknet_0_clk``, which now carries the 1 mm trunk straight to
the first split, was at +0.030. The core reset net
``reset_tree_core_level3_net53`` had +0.035. Because the noise bound moves
from one route to the next on these nets, the spacing below covers both
trees and not only the nets that failed.

Cause of the coupling
---------------------

``make noise-neighbours`` on the released layout for ``clknet_4_3_0_clk``
shows a trunk of 900 um (met3 521 um, met4 377 um) with 94.5 fF of its
212.7 fF to other nets. Its neighbours run beside it on the next track at
0.32 um, the minimum spacing on met3 and met4::

    clknet_4_3_0_clk net663 met4 22.4 91.9 0.32
    clknet_4_3_0_clk u_jacobi.u_array._08064_ met3 66.9 85.3 0.32
    clknet_4_3_0_clk net9556 met3 57.3 57.3 0.32

(aggressor, layer, length on the next track, length within 1.5 um and
smallest spacing, in um). The aggressors are the working array's data and
the lane's operands, which switch together. The trunk crosses the logic
region on the clock layers, met3 and met4, where these nets also run. Its
``clkbuf_16`` holds it with about 1.5 kOhm, and the ``clkbuf_4`` inputs
behind it allow 0.400 of the supply, so the bound of 0.384 held high left
0.016. The next trunks of the same tree (``clknet_4_4__f_clk`` +0.034,
``clknet_2_1_0_clk`` +0.048) had the same layers and neighbours.

Attempt 2: twice the spacing on the clock trunks and reset trees
----------------------------------------------------------------

The clock stage gives every clock net above the leaves and every reset tree
net the double-spacing rule ``noise_spacing`` that the SRAM clock nets
already had. It walks from the ``clk`` port through clock buffers and gates
and takes each net that drives a buffer or a gate (285 nets, the macro
clock nets among them), and it takes every ``reset_tree_*`` net (127). The
rule is set in the revision's own clock stage, so no other level's stage
inputs change. In attempt 1's layout the victims of the noise bound held
74 mm of the 2,969 mm of wire.

On global routes the clock stage's database gave overflow 52 tracks on 51
gcell edges, setup WNS -0.322 ns at ss and hold +0.056 ns at ff before the
routing stage's repair, and clk 3.497 to 3.848 ns with 0.351 ns of skew.
The routing stage's repair then raised the overflow to 142 tracks on 139
edges, and the detailed router finished with no markers.

Routed, ``clknet_4_3_0_clk`` has no neighbour on the next track. The
nearest wire is 0.93 um away, and the trunk's coupling is 45.6 fF of
189.8 fF. The worst clock or reset net of the noise bound is now the macro
clock net ``macro_clock_06116`` at +0.068, which had the rule already. The
worst reset net is ``reset_tree_core_level2_net50`` at +0.073::

    worst clock held high: 0.238 of Vdd on macro_clock_06116 (its margin 0.306), least slack +0.068 on macro_clock_06116
    worst reset_core held low: 0.259 of Vdd on reset_tree_core_level2_net50 (its margin 0.332), least slack +0.073 on reset_tree_core_level2_net50
    NOISE PASS: 400 victims, worst bound 0.339 of Vdd held high (reset_tree_core_level2_net50), 0.259 held low (reset_tree_core_level2_net50), 0 over margin

The shorter wires to the neighbours also made the tree faster. The layout
is kept with both changes.

Results
-------

Released is the layout signed off at ``bb6dbda``. Attempt 1 is at
``3105d56``, and the kept layout is at ``e4c3801``. The clock figures come
from ``make lp-check-clocks``, the stage figures from the routing stage's
summary, and the noise figures from ``make lp-noise``. Power and the
sign-off slacks come from the sign-off command (the recording run of
``bb6dbda``, and the release run below for the kept layout). Attempt 1 had
no sign-off run, since one sign-off run was allowed and it went to the kept
layout.

=============================== ================= ================= =================
                                released          attempt 1         kept
=============================== ================= ================= =================
clk insertion, routed           3.728 to 4.078    3.465 to 3.822    3.413 to 3.698
clk skew, routed                0.350             0.357             0.285
axi_clk insertion, routed       3.747 to 3.960    3.475 to 3.704    3.422 to 3.626
clk on global routes            3.920 to 4.335    3.597 to 4.025    3.497 to 3.848
gate clock pins, routed         2.09 to 3.16      not read          1.79 to 2.85
cells from the port, routed     9 to 11           not read          8 to 10
routing stage setup, hold       +1.241, +0.089    +1.172, +0.093    +1.176, +0.069
overflow, routing stage         30 tracks         15 tracks         43 tracks
wire length, um                 2,975,549         2,969,309         3,009,150
worst clock net, noise          +0.016            +0.005            +0.068
                                clknet_4_3_0_clk  clknet_4_4__f_clk macro_clock_06116
worst reset net, noise          +0.062            +0.035            +0.073
clknet_4_3_0_clk, noise         +0.016            +0.053            +0.189
power, sign-off (mW)            66.60             not run           66.50
clock network power (mW)        6.28              not run           6.17
=============================== ================= ================= =================

Besides these, 16 pins are twelve cells below the port (thirteen before).
They are the AXI4-Lite registers behind both the AXI4-Lite gate and an
offset-table gate.

Slacks of the sign-off command, worst over each mode, in ns:

======================= =========== ===========
check, corner           released    kept
======================= =========== ===========
setup, func, ss         +1.364      +1.310
hold, func, ff          +0.045      +0.042
hold, func, ss          +0.285      +0.308
removal, func, ss       +1.112      +1.183
removal, func, ff       +0.383      +0.402
removal, shift, ff      +0.279      +0.300
setup, shift, ss        +12.754     +12.806
======================= =========== ===========

The worst hold at ff is of the same kind in both layouts (a ``snap_data``
input into a MAC beat register), and it lost 3 ps. The power goal (94.0 mW), the skew
target (0.5 ns) and every slack hold, so the layout is kept. The power moved
by 0.1 mW, mostly in the clock network, where one buffer fewer and the
lower coupling on the trunks count.

Own checks
----------

All of ``make signoff-lp-checks`` was run on the kept layout, with
``make lp-gate-enables LP_STAGE=routed``, ``make lp-path-classes`` and
``make lp-check-pins``. Every check passed, and each of their bad cases
failed as it should.

* ``lp-check-clocks``: clk 3.413 to 3.698 ns, skew 0.285 ns; axi_clk 3.422
  to 3.626 ns, skew 0.204 ns. Its skew case and the unclocked-macro case
  fail as they should.
* ``lp-noise``: 400 victims, none over margin, worst slack +0.068 as above.
* ``lp-clear-arcs``: ``irq`` through its flop's clear arc at +0.863 ns at ss
  (released +0.535 ns), slot records +2.841 ns at ss.
* ``lp-gate-enables LP_STAGE=routed``: 77 gates, worst +2.449 ns (the
  arbiter's delay-line gate).
* ``lp-path-classes``: every class at least +1.174 ns routed (the stream
  unit), against +0.818 ns for release 1.3's worst.
* ``lp-check-pins``: 344 pins equal to release 1.3's table, and both
  moved-pin cases differ.
* Equivalence of the final netlist in 50 s, scan shift through 8 chains,
  four-state runs, write-back distance (141 and 70 cycles), reset report
  (removal at ff +0.410 ns core, +0.441 ns register port), hand-off views,
  timing models (0 faults at ss and ff), SRAM paths and the gate probe.

The bench does not depend on the layout, and the sign-off run below ran it
again with the same cycle figures (6,510, 6,717 and 37).

The clear-arc exception case stopped passing on this layout. It asks for
2.5 ns of slack, so that the paths of ``g_set[1].floor_shift[4]`` into the
scoring unit's floor registers fail beside the excused ones of
``g_set[0].floor_shift[4]``. The earlier clock now gives those paths 2.53 ns
or more, so none failed and the case could not show that the exception
covers only its own register::

    clear_arcs_judged ss max below 2.500: paths 1 excused 0 failing 1 flops 879
    clear-arc report: no endpoint with an excused path of u_regs.g_set[0].floor_shift[4] and a failing one of u_regs.g_set[1].floor_shift[4]

The slack that the case asks for is now a setting of ``flow/clear_arcs.mk``
(2.5 ns on every level as before), and the revision asks for 3.0 ns. The
case then fails on 84 paths, and 21 of their endpoints are shared with the
excused paths, as on the released layout.

Sign-off
--------

``signoff run signoff/mos_lp.toml --release -j 6 --out build/signoff/lp17``
at ``5f6edca``::

    figures: ... cell_area_um2=5.9798e+05 wire_length_um=3.0071e+06 power_mw=66.496 period_ns=13.333 setup_slack_ns=1.3101 hold_slack_ns=0.042296 ...
    SIGNOFF PASS mos_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its clocks check gave ``clock_skew_ns`` 0.274 and ``clock_slew_ps`` 118.4
at tt, and the static IR drop is 0.27%. The ``record`` check passed, so the
figures lie within its tolerance of ``runs/signoff.csv``, which was not
recorded again.

Open and not run
----------------

* ``lp-check-clocks`` is taken out of ``runs/open_steps.txt``.
* Attempt 1 was judged on global routes, routed and run through the clock
  report and the noise bound only, with no sign-off run.
* Only the revision's layout was rebuilt. No whole ``make signoff`` and no
  CI run were made.
* The power was not broken down by unit or group for this layout.
