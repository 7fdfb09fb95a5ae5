Release 1.1
===========

Release 1.1 holds the same two revisions of ``mos`` as release 1.0, the base
on the outline fixed at RTL freeze and the reduced revision that gives the
east 5% of the length to the neighbour, from the same frozen RTL. It adds
what a block needs before it goes to masks:

* Spare-cell islands in both revisions, 502 cells (1.0% of the placed
  cells), for a later metal-only fix (the plan, "Spare cells").
* Decap in the rows' free space, bare fill in the rest (the plan, "Decap
  and fill").
* Port buffers of the west and east pins beside their pins, so that the
  timing models are no longer optimistic at long port nets (the integration
  notes, "Models against the layout").
* RTL checks that no longer fire on unknown state before the first reset,
  with ``make bench-four-state`` in ``make signoff`` and CI. The synthesized
  netlist is byte-identical to release 1.0's.

The function, the clocks, the outline and every target are unchanged.
Both revisions were built and signed off from a clean checkout of commit
``aaec7f7`` by ``make signoff RECORD=1 THREADS=8`` (run record
``runs/release_1_1.rst``): each revision gave ``SIGNOFF PASS`` under the
release bars, with nothing open, and its final netlist is proven equal to
the RTL.

What changed against release 1.0
--------------------------------

=================================== ==================================== ====================================
item                                release 1.0                          release 1.1
=================================== ==================================== ====================================
RTL                                 frozen at ``93e3e5d``                the same logic; three RTL checks
                                                                         qualified for unknown operands
spare cells                         none                                 26 gate and 4 register islands,
                                                                         502 cells, flops on the tree and
                                                                         the scan chains
decap                               none, bare fill                      588,549 um2; 440,558 um2
port buffers, west and east pins    up to 1.38 mm from their pins        at their pins, in the channel fences
repair buffers inside a fence       legalised out of it                  join it
slew and load margins at routing    30% and 20%                          40% and 30%, repaired again after
                                                                         timing repair, scan enable included
clock tree                          as built                             early leaves trimmed; in the reduced
                                                                         revision, weak drivers of long
                                                                         leaves and SRAM clock nets upsized
model check                         one tolerance both ways              optimism bounded at 20 ps apart
``make bench-four-state``           listed miss                          passes, in ``make signoff`` and CI
reset report                        none                                 ``make reset-report``
=================================== ==================================== ====================================

Release 1.0 stays buildable from its own commit, ``5e5154e``.

Figures
-------

All figures are those of the release run. Where two are given, the first is
the base's and the second the reduced revision's.

=================================== ================== ======================================
figure                              limit              release 1.0; release 1.1
=================================== ================== ======================================
setup slack, ss_100C_1v60           0                  +0.895, +1.100 ns; +0.677, +0.817 ns
hold slack, ff_n40C_1v95            0                  +0.110, +0.117 ns; +0.094, +0.104 ns
scan shift setup, ss                0                  +12.56, +12.23 ns; +12.62, +12.09 ns
clk skew, ``make check-clocks``     0.5 ns (the plan)  0.421, 0.456 ns; 0.299, 0.450 ns
clk skew, sign-off                  none               0.402, 0.405 ns; 0.265, 0.464 ns
clock-pin slew at tt                150 ps             111.7, 136.7 ps; 139.7, 140.8 ps
port register skew                  0.5 ns             0.158, 0.207 ns; 0.150, 0.309 ns
IR drop, worst rail                 3% per rail        0.40%, 0.40%; 0.40%, 0.40%
power, sign-off workload            none               98.6, 98.3 mW; 99.1, 99.2 mW
standard-cell area (no decap)       none               586,410, 591,701 um2; 586,904,
                                                       595,854 um2
placed cells (sign-off count)       none               48,087; 48,188, 48,395
spare cells                         1 to 2%            0; 502 (1.0%), 502
decap area                          none               0; 588,549, 440,558 um2
utilisation at placement, base      the plan's 41%     42.3%; 42.6%
global-route overflow               none left          185, 74; 439, 27 tracks
wire length                         none               2.959, 2.806 m; 2.957, 2.775 m
DRC, LVS, antennas                  clean              clean
cells from synthesis                34,000 to 42,000   41,908 (unchanged netlist)
models against the layout           20 ps optimism     release 1.0 views fail the new bound;
                                                       0 faults; 0 faults
final netlist against the RTL       proven             proven; proven
=================================== ================== ======================================

The power rose by 0.44 and 0.86 mW: the spare flops are leaves of the clock
tree, and the trim, the port and the repair buffers add a little. The decap
itself adds about 0.2 uW of leakage.

Estimates
---------

* Every path through an SRAM rests on the macro's typical view, derated by
  10%. The plan's timing section and the integration notes give each class's
  slack by column and how far the macro's arcs may move before it fails.
* The IR drop takes the met5 straps as fed at their west and east ends. The
  top-level grid's own drop up to the block's edges is not included.
* Power is the sign-off command's figure for its workload at its corner, not
  a measurement.

Open
----

Nothing is open in the sign-off: there is no ``signoff/pending``, and
``tb/pending`` is empty. These items are open or known weaknesses:

* The reset nets of both domains are still buffered by the layout's repair
  steps, not built as planned trees. ``make reset-report`` gives their
  arrival, spread and recovery and removal slack at ss and ff, and the run
  record compares release 1.0 and 1.1 and a trial of planned trees, which
  was not run again after the scan-enable and skew fixes of this release.
  In 1.1 the register-port reset's removal slack at ff is +0.21 ns (1.0:
  +0.38 ns).
* The RTL checks of ``u_score``, ``u_stream`` and ``u_arbiter`` now also
  pass when an operand is unknown, so an operand that became unknown after
  reset would not fire them. No such case was seen in the eleven bench runs.
* Three mutants survive the sign-off's mutant check. The verification notes
  give each, with the reason it cannot be seen at the ports.
* The clock tree is sensitive to small placement changes; the early-leaf
  trim and, in the reduced revision, the upsized drivers were fitted to the
  trees of this release. The reduced revision's clock-pin slew at tt is
  140.8 ps against 150 ps.
* The model comparison covers ss and ff in functional mode. The typical
  corner, the shift mode and a real top level were not run.
* The sign-off's DRC did not check density, and its DRC and LVS take the
  SRAMs as the kit's black boxes.
