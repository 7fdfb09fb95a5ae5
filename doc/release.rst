Release 1.0
===========

Release 1.0 holds two revisions of ``mos``: the base on the outline fixed at
RTL freeze, and the reduced revision that gives the east 5% of the length to
the neighbour. Both come from the frozen RTL (commit ``93e3e5d``) and were
built and signed off from a clean checkout of commit ``5e5154e`` by
``make signoff THREADS=8`` (run record ``runs/release_1_0.rst``).
Each revision gave ``SIGNOFF PASS`` under the release bars, with nothing
open, and its final netlist is proven equal to the RTL.

What each revision holds
------------------------

=================== ========================================= =========================================
item                ``mos`` (base)                            ``mos_east`` (reduced)
=================== ========================================= =========================================
die                 3,100 x 1,006 um                          2,944.98 x 1,006 um
configuration       ``signoff/mos.toml``                      ``signoff/mos_east.toml``, netlist frozen
                                                              to the base's logic and pin order
made by             the layout flow (``make final``)          a scripted ECO on the base's final layout
                                                              (``make east``)
verdict             SIGNOFF PASS mos: 30 passed               SIGNOFF PASS mos_east: 31 passed
views               ``make handoff``                          ``make east-handoff``
=================== ========================================= =========================================

Each revision's views are its GDS, the netlist with supply ports, SPEF and
Liberty at ss, tt and ff, the LEF, the constraints of both modes and the pin
table. The views are built again by ``make`` from the committed files and
are not committed. The integration notes describe each view and what the top level
must provide.

Figures
-------

All figures are those of the release run. Where two are given, the first is
the base's and the second the reduced revision's.

=================================== ================== ===================================
figure                              limit              measured
=================================== ================== ===================================
setup slack, ss_100C_1v60           0                  +0.895 ns; +1.100 ns
hold slack, ff_n40C_1v95            0                  +0.110 ns; +0.117 ns
scan shift setup and hold           0                  +12.56 ns setup, +0.110 ns hold; +12.23 ns, +0.117 ns
clk skew (sign-off)                 0.5 ns (the plan)  0.402 ns; 0.405 ns
IR drop, straps fed at both ends    3% per rail        0.40%; 0.40%
DRC, LVS, antennas                  clean              clean; clean
cells from synthesis                34,000 to 42,000   41,908 (9,724 registers)
cycles per detection, latency       7,600; 7,800       6,510; 6,717
cycles per rotation                 44                 37
equivalence of the final netlist    proven             proven in 17 s; 14 s
model against the layout, ss, ff    within tolerance   PASS, largest difference -0.289 ns; -0.309 ns
pin comparison                      PASS               PASS, 344 pins, east pins moved -155.02 um
=================================== ================== ===================================

Estimates
---------

* Every path through an SRAM rests on the macro's typical view, derated by
  10%. The plan's timing section and the integration notes give each class's
  slack by column and how far the macro's arcs may move before it fails. The
  tightest is the hold of the port 0 inputs at ff, with about 0.44 ns.
* The IR drop takes the met5 straps as fed at their west and east ends. The
  top-level grid's own drop up to the block's edges is not included.
* Power (98.6 mW; 98.3 mW) is the sign-off command's figure for its
  workload at its corner, not a measurement.

Open
----

Nothing is open in the sign-off: there is no ``signoff/pending``, and
``tb/pending`` is empty. These weaknesses are known and listed:

* In the four-state simulator, RTL assertions of ``u_score``, ``u_stream``
  and ``u_arbiter`` fire on unknown state in the four bench runs that start
  with random resets (``make bench-four-state``). Every run's own checks pass.
* Three mutants survive the sign-off's mutant check. The verification notes
  give each, with the reason it cannot be seen at the ports.
* The fast models' hold on the register-port inputs is thin (+0.002 ns;
  +0.004 ns) when the input is driven ideally at its minimum delay of 0. With
  the driver that the constraints name it is +0.257 ns; +0.258 ns. The
  integration notes trace the path and explain why no change was made.
* The model comparison covers ss and ff in functional mode. The typical
  corner, the shift mode and a real top level were not run.
* The sign-off's DRC did not check density, and its DRC and LVS take the
  SRAMs as the kit's black boxes.
* The reduced revision's clock pins reach 136.7 ps of slew at the typical
  corner against the limit of 150 ps, where the base has 111.7 ps.
