Release 1.7
===========

Release 1.7 changes three released layouts by late changes on the
register-port reset tree (``runs/clear_arcs_1_7.rst``) and the low-power
revision's clock stage (``runs/lp_clock_1_7.rst``). This record gives the
whole sign-off of all five levels and, for each changed level, its figures
against its release.

Whole sign-off
--------------

A clean checkout of ``b41cfe1`` ran ``make signoff RECORD=1 THREADS=8``. It
passed the resource guard (84.1 GB free, 46.4 GB of memory available),
built every stage of all five levels from synthesis to the GDS, checked
release 1.2's final layouts and the three released layouts of the late
changes by hash (``build/mos_east/metal_final/mos.def: OK``,
``build/mos_fast/final/mos.def: OK``, ``build/mos_lite/final/mos.def: OK``
and their netlists), ran each level's own checks, and for each level a
recording run and then a run with the release bars against the figures just
recorded::

    SIGNOFF PASS mos: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mos_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mos_east: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mos: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mos_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mos_lite: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mos_fast: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mos_lite: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mos_fast: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mos_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 206 minutes (06:28 to 09:54). The recording runs and the release
bars' runs took 32 to 37 minutes each at 8 threads, two at a time: the base and
the reduced revision first, beside the other levels' own checks, then the
low-power revision's recording run and the grade's two runs in one lane and
the derivative's two runs and the low-power revision's release run in the
other. No own step was open; ``runs/open_steps.txt`` lists none. The pin
tables of the grade and the low-power revision equalled release 1.3's
(``pins: ... equals build/mos/handoff/mos_pins.csv, 344 pins``), and the
derivative's kept its sides and order.

Disk and memory
---------------

``scripts/disk_peak.py`` sampled the build folder every 30 s (410 samples)::

    disk peak: /var/cache/ilocos-mos/rel17_build peaked at 18.60 GB at 2026-12-25T07:55:58 (first sample 0.00 GB, growth 18.60 GB)
    disk peak: free space was lowest at 61.74 GB at 2026-12-25T07:55:58 (first sample 84.09 GB, drop 22.35 GB)

The free space fell 3.75 GB more than the folder grew, since a CI run of
``6d692f9`` built its own folder on the same disk at the time. The tidy steps
removed 18.1 GB in all (1.4 to 1.6 GB after each recording run, 2.1 to 2.2
GB after each release bars' run). The guard's disk figure is now 25 GB, a
third over the peak. Memory was sampled from 07:56, during the base's and
the reduced revision's release runs, to the end: the memory available never
fell below 19.9 GB of 47 GB (08:50, with the low-power revision's and the
derivative's recording runs side by side). Before 07:56 it was not sampled.

Changed levels against their releases
-------------------------------------

Release figures are from ``runs/signoff.csv`` as committed in release 1.6
and the release records (shift slack and IR drop); the changed figures from
the release bars' runs above.

=================================  ============  ============  ============  ============
figure                             mos_east      mos_fast      mos_lite      mos_lp
                                   1.3 / 1.7     1.4 / 1.7     1.5 / 1.7     1.6 / 1.7
=================================  ============  ============  ============  ============
``irq`` clear arc, ss (ns)         -0.306        -2.091        -0.252        +0.535
                                   +0.353        +0.153        +0.362        +0.863
six flops into the slots, ss (ns)  +0.506        -0.115        +0.520        +2.308
                                   +0.464        +1.282        +0.480        +2.841
tree's clear arcs, ff (ns)         +1.024        +1.124        +1.033        +1.002
                                   +1.021        +0.796        +0.906        +0.933
setup, func, ss (ns)               +1.0019       +0.8959       +1.0728       +1.364
                                   +1.0015       +0.8959       +1.0729       +1.310
hold, func, ff (ns)                +0.1135       +0.0778       +0.0951       +0.045
                                   +0.1135       +0.0778       +0.0952       +0.042
setup, shift, ss (ns)              +12.28        +12.78        +12.45        +12.44
                                   +12.28        +12.78        +12.45        +12.30
power (mW)                         98.84         110.15        91.31         66.60
                                   98.84         110.15        91.31         66.50
IR drop                            0.40%         0.43%         0.35%         0.27%
                                   0.40%         0.43%         0.35%         0.27%
cells placed                       48,348        49,593        47,578        50,366
                                   48,348        49,589        47,578        50,186
cell area (um2)                    590,688       603,033       575,737       601,142
                                   590,688       602,993       575,737       597,977
wire length (m)                    2.7806        3.0327        2.8879        2.9737
                                   2.7807        3.0329        2.8882        3.007
cells added, removed, resized,     0, 0, 0, 0    1, 5, 2, 2    0, 0, 0, 0    new clock
moved (sign-off ``frozen``)                                                  stage
nets routed differently            5             256           129           all
proof against the release          equivalent    equivalent    equivalent    RTL proof
pin table                          frozen pins   equal to 1.3  frozen pins   equal to 1.3
=================================  ============  ============  ============  ============

``mos_east``'s counts are against release 1.3's metal revision; its sign-off
``frozen`` check compares with release 1.2's start and passes with the base
layers unchanged. The third row is the report's ``clear_arcs`` line, the
worst path through the clear arcs of the six flops whose outputs reach the
slot records; the grade's floor shift paths, which missed by 0.230 ns, have
+1.243 ns (``runs/clear_arcs_1_7.rst``). The
low-power revision's release figures are release 1.6's, and its own record is
``runs/lp_clock_1_7.rst``.

The pictures of each changed path are ``doc/pictures/clear_*_changed.png``
against ``clear_*_released.png``.

.. image:: ../doc/pictures/clear_east_changed.png
.. image:: ../doc/pictures/clear_lite_changed.png

Sign-off report excerpts
------------------------

The frozen rules of the late changes, from each level's ``report.json`` of
the release bars' runs::

    mos_east  frozen pass: base_layers 0 changes, pins 0 changes, outline 0 changes
    mos_fast  frozen pass: logic 0 changes, placement 0 changes, pins 0 changes, outline 0 changes
              note: placement: frozen.except allows 7 changes
    mos_lite  frozen pass: base_layers 0 changes, pins 0 changes, outline 0 changes

and the clear-arc reports (``summary.rpt`` of each level)::

    mos_east  clear_arcs_tree ss max slack 0.353 paths 1992 flops 878
    mos_fast  clear_arcs_tree ss max slack 0.153 paths 1992 flops 878
    mos_lite  clear_arcs_tree ss max slack 0.362 paths 1962 flops 878
    mos_lp    clear_arcs_tree ss max slack 0.863 paths 1962 flops 879
    mos       clear_arcs_tree ss max slack 0.253 paths 1992 flops 878

The proofs of the changed netlists against their releases' (``make
equivalence-east-clear``, ``-fast-clear``, ``-lite-clear``) each ended with
``Verdict: EQUIVALENT (exit 0)``.

Not done
--------

* After ``runs/signoff.csv`` was committed from this run, no second whole
  ``make signoff`` with ``--release`` was made from a clean checkout of that
  commit. The release bars' runs of this run compared each level with the
  figures that its own recording run had just written, from a clean
  checkout, and the committed file holds exactly those rows.
