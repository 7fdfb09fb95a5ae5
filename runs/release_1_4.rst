Release 1.4: the 90 MHz grade
==============================

Release 1.4 adds ``mos_fast``, release 1.3's block closed at 11.111 ns on the
base outline. It is a new implementation from synthesis in its own build
folder, with release 1.3's sources and the grade's patch
(``fast/rtl.patch``). Release 1.3's two revisions are unchanged. The runs
below are on the working build at 8 threads unless a line says otherwise,
and the figures are at ss_100C_1v60 unless another corner is named.

Trial netlist
-------------

Release 1.3's RTL synthesised at 11.111 ns gave 43,339 cells (release 1.3's
sources gave 42,140 at 13.333 ns in the same build), and the synthesis
estimate met the clock with 0.08 ns to spare. We placed it on the base
floorplan with the scan flops, clock gates, spare islands, 5% OCV and the
grade's uncertainty, and read the worst path of each class
(``flow/path_classes.tcl``). At placement the clocks are ideal and the ports
have no buffers yet. After the tree stage, which buffers the ports and
repairs timing, the same classes were read on global routes:

============================== =============== ===============
class                          placement       global routes
============================== =============== ===============
slot pointer to score value    +0.942          +0.403
angle unit into the lane       +0.613          +0.812
angle unit, any path           +0.226          +0.289
working array read muxes       +0.816          -1.418 (10)
working array writes           +2.932          -0.005 (1)
bank pipelines                 +0.943          +0.191
smoothing                      +0.899          +0.081
stream                         +0.766          +0.261
registers (AXI4-Lite read)     -2.410 (32)     +0.866
north ports in                 +0.659          +0.702
south ports in, out            +0.567, +3.069  +0.488, +2.342
west ports in, out             -2.410, +4.257  +0.866, +4.081
east ports in, out             +1.120, +1.896  +1.066, +0.428
============================== =============== ===============

Slack in ns, with the endpoints under zero in parentheses. The placement's
-2.410 ns is ``s_axi_araddr[6]`` driving a ``nor4_2`` 3.4 ns away without a
port buffer, and it closes once the ports are buffered. The class that stays
short is the working array's read::

    u_jacobi.read_entry_a[2]/Q (sedfxtp_2)        1.420   5.148
    u_jacobi.u_array._09149_/X (or2_4, fanout 17) 0.933   7.033
    u_jacobi.u_array._09165_/X (a22o_4, fanout 24) 0.791  8.492
    ...
    u_jacobi.u_array.read_data_a[18]/D                    14.922
    slack (VIOLATED)                                      -1.418

The read address is compared with every group number of the array in the
same cycle as the 4:1 and 25:1 selects, so each address bit fans out through
the decode into 24 data bits of 25 groups.

First pass
----------

The array's read address is now held decoded. ``mos_jacobi`` registers a
one-hot group select and a one-hot word select beside the address, from the
same issue tag, and ``mos_work_array`` builds both select levels as and-or
trees on them. No cycle is added, and the bench measures 37 cycles a
rotation as before. On global routes the class went from -1.418 to
+0.245 ns, and the worst path was then the angle unit's own iteration
(``u_cordic.y`` to ``u_cordic.x``, -0.173 ns at two endpoints), which the
routing stage's repair closed.

The ``irq`` flop (``u_regs.irq``) is placed by ``flow/fast_ports.tcl`` at the
free site nearest the east pin, 17.9 um from it, and held there, since the
east pins keep only 4.1 ns inside the block. Its input crosses the die in a
whole cycle. The ECO stage may now strengthen a held reset tree buffer in
place (the first layout stopped on ``reset_tree_axi_level2_buffer74``).

The first layout routed with no marker and reached setup +0.685 ns and hold
+0.102 ns by the flow's extraction. The first whole ``signoff run
signoff/mos_fast.toml`` on it (1,936 s) passed 28 checks. It failed
``clocks`` and ``record``, the latter because no figures were recorded yet::

    FAIL  clocks       14 of 16 items passed, 510 s
      fail slew/func/tt_025C_1v80: 278.65 ps (at most 150), u_regs.irq$_DFF_PP0_/CLK; 1 of 9821 pins over
    figures: ... setup_slack_ns=0.88795 hold_slack_ns=0.090656 ... power_mw=110.1

The project's own checks on that layout found three more misses:
``make fast-check-clocks`` read clk skew 0.804 ns against the 0.5 ns target,
the noise bound put ``reset_tree_axi_level2_net74`` at 0.365 of the supply
held low against a 0.332 margin and one SRAM clock net 0.071 over, and the
clear-arc report missed the register's bits (below).

Second pass
-----------

Each miss had one cause in the grade's new placement.

* The ``irq`` flop is the only free-running sink at the east edge, so the
  tree builder hung it alone on a leaf buffer in the logic region, 1,367 um
  away. A clock stage of the grade's own (``flow/fast_clock.tcl``) moves that
  leaf beside the flop and holds it, and makes the trim buffer in front of it
  a ``clkbuf_16`` to drive the long wire. Its clock pin then read 51 ps at ss
  on the placement estimate.
* The reset tree's leaf beside the flop hung on a level-two net 1,933 um
  long. The same stage splits that wire with four ``buf_8`` repeaters.
* Four free-running leaves near the root (``clkbuf_leaf_99`` to ``_102``)
  came 0.6 ns ahead of the median once routed, although the tree stage had
  trimmed them on the placement estimate. The clock stage trims again on
  global routes, in rounds until none is 0.2 ns ahead (10, 4, 4 and 0
  leaves).
* Every SRAM clock net gets twice the spacing, as release 1.3's metal patch
  gave bank 0's.

====================================== ============ ============
figure                                 first pass   second pass
====================================== ============ ============
clock-pin slew at tt, sign-off         278.65 ps    141.69 ps
clk skew, ``make fast-check-clocks``   0.804 ns     0.477 ns
noise, the long reset net held low     0.365 over   0.192
routed setup, flow's extraction        +0.685 ns    +0.729 ns
routed hold, flow's extraction         +0.102 ns    +0.094 ns
====================================== ============ ============

The clear-arc report matched the database's instance names, which escape the
brackets of bus bits, against the timer's, so it never found
``u_regs.max_sources_n[2:0]``. It now takes the escapes off. The noise bound
refused a victim with no coupling at all, a 0.43 fF net between a reset
buffer and the register beside it, and could not read an antenna diode as a
receiver. It now accepts a net under 1 fF without coupling, judges no diode,
and still refuses the test trunk without coupling (11 fF).

Cycle figures
-------------

The grade adds no register on any path, so its cycle figures are release
1.3's. The write-back probe (``make write-back-distance``) times the
eigensolver's 72 result-word grants at the bank arbiter against each result
header in the latency run. Both versions give the first word 141 cycles and
the last 70 cycles before the header, in all 12 detections, so the bench's
reset at 105 cycles before the header falls on word 36 in both.

===================================== ============ ============
figure                                release 1.3  ``mos_fast``
===================================== ============ ============
rotation, bench                       37 cycles    37 cycles
last beat to header, bench            6,717        6,717
sustained, bench                      6,510        6,510
write-back to header, first and last  141, 70      141, 70
===================================== ============ ============

Clear arcs
----------

``make clear-arcs``, ``east-clear-arcs`` and ``fast-clear-arcs`` time the
register-port reset through the clear arcs of the flops on its tree into the
slot records, with ``sta_preset_clear_arcs_enabled`` set, on each signed-off
layout. In release 1.3 the MAX_SOURCES flops are the spare ``sdfrtp`` cells,
in the grade the RTL register. The figures are those of the release run;
with the bus-bit names matched, the report finds six flops in every layout
(the three MAX_SOURCES bits, ``set_current`` and ``set_criterion[1:0]``).

==================== ====================== ====================== ======================
layout               into the slot records  any endpoint, same     any flop on the tree,
                     (ss; ff)               flops (ss)             for comparison (ss)
==================== ====================== ====================== ======================
release 1.3 base     +4.602; +1.512 ns      +1.175 ns              +0.253 ns
release 1.3 reduced  +4.140; +1.507 ns      +0.506 ns              -0.306 ns
``mos_fast``         +2.883; +1.419 ns      -0.115 ns              -2.091 ns
==================== ====================== ====================== ======================

The check is the first column, which passes in all three. The other two are
reported and not judged. Both failing figures end at the ``irq`` port
through the clear arc of ``u_regs.irq`` (reduced revision and grade) or at a
register-block register through ``u_regs.set_criterion[0]`` (grade), paths
of release 1.2's logic that no limit of the specification covers. They are
listed as open in the release notes.

Second sign-off run
-------------------

``signoff run signoff/mos_fast.toml`` on the second pass (working build,
commit ``54b3796``, 2,309 s) passed 29 checks and failed only ``record``::

    PASS  clocks       16 of 16 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed, 2298 s
    SIGNOFF FAIL mos_fast (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    figures: setup_slack_ns=0.895937 hold_slack_ns=0.077799 clock_skew_ns=0.415184 clock_slew_ps=141.69
             power_mw=110.148 ir_drop_pct=0.4305 synth_cells=43422 placed_cells=49593 utilisation_pct=77.50

The grade's own checks on the same layout (``flow/fast_checks.mk``) all
passed, each with its bad case failing as it should:

======================================= =====================================================
check                                   result
======================================= =====================================================
``equivalence-fast``                    final netlist EQUIVALENT to the grade's RTL, 29 s
``fast-scan-sim``                       8 chains of 1,227 and 1,228, 9,821 flops, 2,464
                                        shifts at 40 ns
``fast-four-state``                     reset run and 12 bench runs, 0 assertions fired
``fast-check-clocks``                   clk skew 0.477 ns, insertion 3.292 to 3.769 ns;
                                        axi_clk 0.169 ns, 3.503 to 3.672 ns
``fast-reset-report``                   recovery at ss +7.498 (core), +5.812 ns (axi);
                                        removal at ff +0.379, +0.583 ns
``fast-sram-paths``                     half-cycle read +4.112, +3.620, +4.011 ns in
                                        columns A, B, C at ss
``fast-noise``                          293 victims, worst 0.381 held high (a clock net),
                                        0.304 held low (core reset tree), none over
``fast-clear-arcs``                     into the slot records +2.883 ns (ss), +1.419 ns (ff)
``fast-handoff``, ``fast-check-pins``   views read back, 344 pins equal to release 1.3's
``fast-check-models``                   0 faults of 674 at ss and at ff
``write-back-distance``                 141 and 70 cycles in 12 detections
======================================= =====================================================

Path classes on the routed layouts, by the flow's extraction at ss
(``make fast-path-classes``, slack in ns):

============================== ============= ============
class                          release 1.3   ``mos_fast``
                               base
============================== ============= ============
slot pointer to score value    +0.818        +1.006
angle unit into the lane       +1.372        +1.158
angle unit, any path           +1.086        +0.729
working array read muxes       +1.369        +1.037
working array writes           +2.032        +1.217
bank pipelines                 +1.218        +1.062
arbiter                        +1.948        +1.069
covariance MAC                 +1.193        +0.904
smoothing                      +1.154        +0.970
stream                         +1.699        +0.793
registers                      +1.323        +0.982
north ports in, out            +1.622, 5.639 +0.944, 3.236
south ports in, out            +1.699, 4.936 +0.793, 2.143
west ports in, out             +2.996, 7.436 +1.105, 3.762
east ports in, out             +1.323, 2.943 +1.006, 2.713
============================== ============= ============

The worst path of the grade is now the angle unit's own iteration, as on
global routes after the first pass. The slot pointer to score value path,
release 1.3's worst, keeps more slack in the grade than in release 1.3,
because the new placement puts the slot records nearer the scoring unit.
The ``irq`` output keeps 2.713 ns with its flop beside the pin, against
2.943 ns at 75 MHz from the register block.

Cells and area
--------------

============================== ============= ============
figure                         release 1.3   ``mos_fast``
                               base
============================== ============= ============
cells synthesised              42,134        43,422
cells placed (sign-off count)  48,072        49,593
standard-cell area             593,621 um2   603,033 um2
utilisation (sign-off)         77.2%         77.5%
wire length                    2.970 m       3.033 m
rotation lanes                 1             1
============================== ============= ============

Not run or not checked
----------------------

* The path classes are read by the flow's extraction, not sign-off's.
* The clear-arc paths that fail (``irq`` port, ``u_regs.set_criterion[0]``)
  were not changed, since no limit covers them.
* No bad case shows the noise bound accepting an uncoupled net of under 1 fF
  and refusing one just over.

Release run
-----------

A clean checkout of commit ``54b3796`` with an empty ``build/`` ran ``make
signoff RECORD=1 THREADS=8`` in 161 minutes (exit 0). The grade's part ran beside
the 75 MHz grade's and started half a minute later. Each part rebuilt every
stage from the sources, ran the project's own checks, a recording run of the
sign-off command and then a run with ``--release``::

    SIGNOFF PASS mos_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mos: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mos_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mos: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mos_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mos_east: 31 passed; not applicable: rebuilt, levels, faults
    pins: build/mos_fast/handoff/mos_pins.csv equals build/mos/handoff/mos_pins.csv, 344 pins

The release 1.2 start check passed in the same run::

    build/mos/final/mos.def: OK
    build/mos/final/mos.v: OK
    build/mos_east/final/mos.def: OK
    build/mos_east/final/mos.v: OK

The grade's figures in the release run equal those of the working build
(setup +0.896 ns, hold +0.078 ns, clk skew 0.415 ns by sign-off, clock-pin
slew 141.69 ps at tt, power 110.1 mW, IR drop 0.43%), and ``mos``'s recorded
and ``mos_east``'s recorded rows came out with the same values as release
1.3's, so ``runs/signoff.csv`` changed only by the grade's rows.

A second clean checkout, of ``e3e83b4`` with those figures committed, then
ran the grade's part alone (``make signoff-shared signoff-fast THREADS=8``,
47 minutes) against them: ``SIGNOFF PASS mos_fast: 30 passed`` with
``--release``, exit 0. No second whole run of the 75 MHz grade was made.

===================================== ============ ============
figure, release run                   ``mos``      ``mos_fast``
===================================== ============ ============
clk period                            13.333 ns    11.111 ns
setup slack, ss                       +0.995 ns    +0.896 ns
hold slack, ff                        +0.092 ns    +0.078 ns
scan shift setup, ss                  +12.43 ns    +12.78 ns
clk skew, sign-off                    0.340 ns     0.415 ns
clock insertion, sign-off mean        3.12 ns      3.49 ns
clock-pin slew at tt                  110.1 ps     141.7 ps
port register skew                    0.120 ns     0.220 ns
IR drop                               0.40%        0.43%
power                                 99.8 mW      110.1 mW
cells synthesised, placed             42,134,      43,422,
                                      48,072       49,593
utilisation                           77.2%        77.5%
wire length                           2.970 m      3.033 m
coverage, lines and branches          98.4, 97.7%  98.4, 97.6%
mutants                               28/30, 19/20 28/30, 19/20
===================================== ============ ============

The picture of the grade's routed layout is ``doc/pictures/fast_routed.png``.
