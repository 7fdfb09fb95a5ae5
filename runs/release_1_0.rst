Release 1.0 runs
================

Release 1.0 is signed off by ``make signoff``, which now runs the sign-off
command with ``--release`` on both revisions, after the proofs of both final
netlists, the model comparison and the SRAM path report. Three runs on
2026-12-23, each on 8 threads (``THREADS=8``), each in a clone of the
repository with ``build/`` linked to an empty folder.

First attempt (commit ``158b1e2``)
----------------------------------

``make signoff RECORD=1`` built every stage of the base from an empty build
folder, proved the final netlist, ran the project's checks and reached the
command in 406 s. The command refused the run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and may not
write it. The reduced revision's figures had moved with its rebuilt clock
tree (setup +0.689 to +1.100 ns, wire length 2.91 to 2.81 m), so the record
had to be written first. ``make signoff RECORD=1`` now runs a whole recording
run of its own (``--record``, into ``build/signoff/record_<name>``) ahead of
each release run.

Recording and release (commit ``c12c9a2``)
------------------------------------------

``make signoff RECORD=1`` on the same build folder. The stages are stamped
by content, so none was redone for the base, and the reduced revision's ECO,
routing and final stages ran from its new stamp. It took 4,924 s and
printed::

    SIGNOFF PASS mos: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mos: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mos_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mos_east: 31 passed; not applicable: rebuilt, levels, faults

The base's figures equalled the record, which did not change. The reduced
revision's rows of ``runs/signoff.csv`` changed as follows, and were
committed as ``5e5154e``:

====================== ============ ============
figure                 before       after
====================== ============ ============
setup slack            +0.689 ns    +1.100 ns
hold slack             +0.120 ns    +0.117 ns
standard-cell area     588,787 um2  591,701 um2
wire length            2.907 m      2.806 m
power                  98.64 mW     98.31 mW
====================== ============ ============

The reduced layout equalled the one of run record ``east_tree`` stage by
stage (placement setup +0.738 ns and hold +0.110 ns, 74 tracks of
global-route overflow, 0 router markers).

Release run (commit ``5e5154e``)
--------------------------------

``make signoff THREADS=8`` on a new clone with an empty build folder.

It took 2,885 s (48 minutes):

============================================== ============ ==========
step                                           from         minutes
============================================== ============ ==========
base: synthesis to GDS, proof, own checks,     07:08        7.3
hand-off views, model check, SRAM report
base: sign-off command, ``--release``          07:15        18.3
reduced: ECO, routing, final, proof, own       07:34        5.8
checks, views, model check, SRAM report
reduced: sign-off command, ``--release``       07:40        16.6
============================================== ============ ==========

Both final netlists were proven equal to the RTL (17 s and 14 s). The run
printed, among the rest::

    SCAN PASS: 8 chains, 2440 shifts at 40.0 ns
    FOUR-STATE PASS
    compare_pins: PASS, 344 pins, east edge and its 2 pins moved by -155.020 um
    compare_models: PASS mos ss_100C_1v60, 674 checks compared, 0 faults
    compare_models: PASS mos ff_n40C_1v95, 674 checks compared, 0 faults
    compare_models: PASS mos_east ss_100C_1v60, 674 checks compared, 0 faults
    compare_models: PASS mos_east ff_n40C_1v95, 674 checks compared, 0 faults
    PASS  slack        48 of 48 items passed
            note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  lvs          10 of 10 items passed
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  record       17 of 17 items passed
    SIGNOFF PASS mos: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       2 of 2 items passed
    SIGNOFF PASS mos_east: 31 passed; not applicable: rebuilt, levels, faults

Every figure of both ``report.json`` files, the SRAM path reports, the model
comparisons, the clock reports and the routing summaries equalled those of
the recording run at ``c12c9a2``, byte for byte where they are files.

Figures
-------

From the release runs' ``report.json`` and the project's checks in the same
run. The first figure is the base's, the second the reduced revision's.

======================================= ========================= =========================
figure                                  ``mos``                   ``mos_east``
======================================= ========================= =========================
setup slack, ss_100C_1v60               +0.895 ns                 +1.100 ns
hold slack, ff_n40C_1v95                +0.110 ns                 +0.117 ns
shift mode setup, ss_100C_1v60          +12.56 ns                 +12.23 ns
clk skew, sign-off                      0.402 ns                  0.405 ns
clock slew at typical (limit 150 ps)    111.7 ps                  136.7 ps
port register skew (limit 0.5 ns)       0.158 ns                  0.207 ns
clk skew and largest insertion, ss      0.421 ns, 3.782 ns        0.456 ns, 3.723 ns
(``make check-clocks``)
axi_clk skew and largest insertion      0.073 ns, 3.578 ns        0.180 ns, 3.660 ns
global-route overflow                   185 tracks                74 tracks
static IR drop, worst rail              0.40% (7.2 mV)            0.40% (7.2 mV)
power, sign-off workload                98.6 mW                   98.3 mW
standard-cell area                      586,410 um2               591,701 um2
wire length                             2.959 m                   2.806 m
DRC, LVS, router markers                clean, clean, 0           clean, clean, 0
final netlist against the RTL           proven, 17 s              proven, 14 s
models against the layout, ss and ff    PASS, largest -0.289 ns   PASS, largest -0.309 ns
SRAM paths, tightest class              input hold at ff 0.446 ns input hold at ff 0.441 ns
pin comparison                          (reference)               PASS, 344 pins, east -155.02 um
======================================= ========================= =========================

Not run: ``make bench-four-state``, which is not part of ``make signoff``
because four of its runs exit 1 on RTL assertions (a listed miss in the
verification notes), and CI, which ran separately on commit ``c12c9a2``
(11 steps passed).
