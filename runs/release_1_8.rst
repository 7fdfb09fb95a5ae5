Release 1.8
===========

Release 1.8 mends the scoring of a detection during a register-port reset,
times both resets' assertion through the flops' clear and preset arcs, and
lays every level out again from the mended sources. This record gives the
cause, the mend and its bench, the layout runs and what each needed to close,
and the whole sign-off.

Scoring during a register-port reset
------------------------------------

``mos_score`` took the criterion, floor shift and offsets of the detection's
set straight from the active sets in ``mos_regs`` (selected by
``solve_set``), and used them as they stood at each step: the floor shift as
each eigenvalue arrived, the criterion in the penalty stage, each offset at
its order. ``mos_slots`` recorded the criterion bit from the same live
select. ``axi_rst_n`` clears both active sets, so a register-port reset in
the roughly 130 cycles of a detection's scoring mixed the old set with the
defaults, and some headers matched neither.

The mend (commit ``75e42bb``) holds the three settings in ``mos_score`` from
the handshake of the detection's first eigenvalue (262 flops with an enable,
on the scoring unit's gated clock), floors the first eigenvalue with the
shift as it is taken, and gives the held criterion to the slot. Nothing else
in the register-port domain feeds a core computation over more than one
cycle: ``set_current`` is taken once at a detection's first beat, and
MAX_SOURCES once at R.

The sweep bench (``tb/reset_sweep_tb.sv``, ``make reset-sweep``) sends one
detection to the idle block with its own set (AIC, floor shift 2, offsets
that select k = 6, MAX_SOURCES 5) and lets ``axi_rst_n`` act at 90 edges
from H - 150 to H + 4, each checked beat for beat against the model's
result for the set that the interface names. On the sources of each level
(``make reset-sweep-base``, ``-fast``, ``-lite``, ``-lp``) all 90 points
pass, and the set is taken at H - 140, that is R - 138, on every level. On
the unmended sources of ``eb97e61`` (``make reset-sweep-unmended``) 76
points fail:

=====================  =======  =====  =========  ==================================
reset acts at          k        clamp  criterion  result
=====================  =======  =====  =========  ==================================
H - 150 to H - 141     3        0      0          defaults, as expected
H - 140                3        0      0          defaults where the set is expected
H - 139 to H - 135     3 to 6   1      0          neither set
H - 134 to H - 104     0        1      0          neither set
H - 102 to H - 90      7        1      0          neither set
H - 88 to H - 3        6        1      0          criterion bit of neither set
H - 2 to H + 4         5        1      1          the detection's set at limit 5
=====================  =======  =====  =========  ==================================

The edge at which the register-port reset acts is checked at the ports:
``irq``, enabled for COMMIT, is high after A - 1 and low after A.

Clear and preset arcs in the layout
-----------------------------------

The timer leaves paths through clear and preset arcs out unless
``sta_preset_clear_arcs_enabled`` is set, and the layout stages had never set
it, so repair never saw a reset's assertion reach a port or a register late.
The clear-arc report found those paths only after the layout. From this
release every layout stage that times (placement, tree, clock stages,
routing, ECO and the reduced outline's ECO) sets it.

On the first new run of the mended sources, before that change, the
register-port reset reached ``irq`` late on two levels, and on the grade the
core reset's assertion failed into the rotation datapath once routed. With
the change, repair buffers these paths like any other, and what it could not
mend needed a change of the clock stages (below).

Layout runs
-----------

Every level was laid out from synthesis with the mended sources. The base and
the reduced outline had been release 1.2's layouts with release 1.3's metal
patch, and the grade, the derivative and the reduced outline carried release
1.7's late changes; none of those patches applies to a new netlist. Their
rules stay in the tree outside the build (``flow/metal_patch.mk``,
``flow/clear_eco.mk``, ``flow/clear_checks.mk``, ``flow/clear_eco.tcl``,
``eco/clear_arcs/``, ``eco/max_sources/change.py``), and run at commit
``79ec1f4``. The MAX_SOURCES change is now part of ``rtl/``.

Figures at ss on each level's routed layout, from the stage reports and the
project's own clock and clear-arc reports. "First" is the run of the mended
sources with the layout flow of release 1.7, "clear arcs timed" the same flow
with the clear arcs timed, and "released" the layout of this release.

=============================================  ========  ========  ========  ========  ========
figure                                         mos       mos_east  mos_fast  mos_lite  mos_lp
=============================================  ========  ========  ========  ========  ========
``irq`` clear arc, first                       -0.348    +0.319    n/a       -0.818    +0.722
``irq`` clear arc, clear arcs timed            +1.122    n/a       -1.687    n/a       n/a
``irq`` clear arc, released                    +0.763    +1.000    +0.342    +1.380    +0.924
clk insertion, clear arcs timed (ns)           3.501 to  3.662 to  n/a       3.498 to  3.104 to
                                               4.066     4.239               3.826     3.656
clk insertion, released (ns)                   3.470 to  3.134 to  3.510 to  3.300 to  3.209 to
                                               3.818     3.614     3.858     3.638     3.663
clk skew, clear arcs timed (ns)                0.565     0.576     n/a       0.328     0.551
clk skew, released (ns)                        0.348     0.480     0.348     0.338     0.454
setup WNS at the ECO stage, released (ns)      +0.143    +0.243    +0.202    +0.905    +0.127
=============================================  ========  ========  ========  ========  ========

"n/a" marks a figure that was not taken on that run: the grade's first run
was not given the clear-arc report, and the reduced outline, the derivative
and the low-power revision were not reported between the two changes. The
grade's "clear arcs timed" figure is its routing stage's, which stopped on
it. The clk figures are those of ``make check-clocks`` and the levels' own clock
reports, before the clock stages changed at commits ``bc2291b`` and
``30c3026``.

What each level needed:

* **Base and reduced outline.** With the clear arcs timed, repair buffered
  ``irq``'s 2.2 mm output path and the base met it with +0.763 ns. Their clock
  trees then missed the plan's targets (base 0.565 ns of skew and 4.066 ns of
  insertion), since release 1.2's tree had been tuned for release 1.2's
  netlist and the mended one has 262 more registers. Both now run the
  derivative's clock stage (``flow/clock.tcl``: late links out, late branches
  on clkbuf_16, early leaves trimmed, on global routes, and the SRAM clocks at
  double spacing) with the low-power revision's removal of the root buffer's
  single-load link.
* **Grade.** Its clock stage holds ``irq``'s flop at the east pin, and the
  register-port tree reached it through four levels and three repeaters
  (``irq`` -1.687 ns once routed). ``irq``'s clear pin is now fed from the
  tree's root net through one buf_16 halfway, and its leaf is removed, as
  release 1.7's late change did by hand. The core reset's assertion through
  the rotation unit's step registers missed by up to 0.80 ns into the rotation
  datapath. A flop whose clear arc starts a path with less than 0.6 ns of slack
  on global routes now takes its clear pin two levels up the tree: 15 flops.
* **Derivative.** Repair alone closed ``irq`` (-0.818 to +1.380 ns).
* **Low-power revision.** Its tree came 0.551 ns of skew routed, with the
  banks' pipelines earliest. Its clock stage trims leaves 0.15 ns ahead of
  the median (was 0.2 ns).

Core reset through the clear arcs
---------------------------------

The core reset's clear-arc report (``make core-clear-arcs`` and the levels'
own targets) is new in this release; ``runs/core_clear_arcs.rst`` gives its
rules, its exception lists with their probe, and its cases. It times the
core synchroniser's assertion through the clear or preset pins of the 355
flops on the tree (343 in the derivative) into the three output ports that
those flops drive and into every register, bank and clock gate that
``rst_n`` does not reset, the register block's commit path among them. On
the released layouts no path fails at ss or ff, so nothing is excused:

======================================  ================  ================  ================  ================  ================
worst slack (ns)                        mos               mos_east          mos_fast          mos_lite          mos_lp
======================================  ================  ================  ================  ================  ================
output ports, ss and ff                 +2.476, +1.172    +2.258, +1.194    +0.378, +1.152    +2.863, +1.039    +1.259, +1.385
registers without a reset, ss and ff    +0.143, +1.022    +0.323, +1.102    +0.202, +0.963    +0.917, +1.036    +0.127, +1.080
======================================  ================  ================  ================  ================  ================

On earlier layouts of this release it did fail. The grade's final layout
before the clock-stage change missed by 0.563 ns from ``u_slots.set_index``
into ``u_regs.set_offsets`` (151 paths), a real hazard, since at the
assertion it could load part of a settings set that only the register-port
reset clears. The base's layout of that time missed by 1.723 ns into the
rotation unit's cosine register and by 0.779 ns into the working array's
clock gates, paths that the exception list covers.

Sign-off
--------

The whole sign-off ran on the build of commit ``e23ad2f`` in the working
build folder, not on a clean checkout: ``make signoff RECORD=1 THREADS=8``
from 17:30 to 19:35 (125 minutes). It passed the resource guard (105.9
GB free, 38.6 GB of memory available), found every layout stage current,
ran each level's own checks, and for each level a recording run and then a
run with the release bars against the figures just recorded::

    SIGNOFF PASS mos_east: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mos: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mos_east: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mos: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mos_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mos_lite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mos_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mos_lite: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mos_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mos_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recording runs and the release bars' runs took about 35 minutes each at
8 threads, two at a time. Two steps of CI are listed open in
``runs/open_steps.txt`` (the reduced outline's and the grade's utilisation),
and no step of ``make signoff`` was open. The build folder peaked at
16.6 GB (``scripts/disk_peak.py``). A base run without ``--record`` or
``--release`` on the same layouts, started before the whole run, failed only
its ``record`` check (setup slack 0.453 ns against release 1.7's recorded
0.995 ns, and 52,586 timed endpoints against 51,018), which the recording
run then renewed.

Beside it, CI (``make ci``) on a clean checkout of ``1de2b0d`` passed 35
steps with the two listed open, in 1,640 s on 4 cores, and after the run on
``e123bd9`` the same in 877 s on 12 cores. A first CI run, on
``384d7ad``, failed three steps: the four-state bench runs on the unpatched
bench, which expects release 1.2's identity (now dropped, since the patched
copy runs them), the scan check of the reduced outline's placement, which
did not follow the hold repair's delay buffer behind ``scan_in[0]`` and
``[1]``, and the two utilisation bounds.

The run then failed its last step, the derivative's path classes against the
base's (``make lite-path-classes``): ``no path in class slot pointer to score
value``. The mend registers the settings at the first eigenvalue, so the
path that class named no longer exists; it now ends at the held settings
(commit ``35fe845``). That step and the others of the run's last line (``make
fast-check-pins lite-check-pins lite-path-classes lp-check-pins
lp-path-classes``) were then run by hand on the same build and passed. The
whole run was not repeated.

Open
----

* CI lists two of its own steps open. The reduced outline's placement holds
  51.5% utilisation against the floorplan check's 45 to 51% for the
  specification's "about 48%", and the 90 MHz grade's placement 44.2% against
  38 to 44% for the starting 41% (``runs/open_steps.txt``). The mended
  netlist synthesises to 42,284 cells against the 38,000 planned.
* The grade keeps the least margins: ``irq`` +0.342 ns and the core reset's
  ports +0.378 ns at ss, and the register-port reset's root net
  (``u_regs._0003_``), which now also feeds ``irq``'s clear pin across the die,
  +0.003 of the supply to its noise margin held low.
* The sweep bench covers one detection in the idle block with ``axi_clk_en``
  running, on RTL. A detection that waits behind others, ``axi_clk_en`` held
  low and the netlists are not swept.
* The core reset's exception lists (52 registers, 54 in the grade) rest on a
  probe in the bench's three reset runs, which shows only that the unknown
  values reach no output there. No path needed them on the released layouts.
* The whole run used the working build folder, not a clean checkout, and
  after ``runs/signoff.csv`` was committed from it no second whole ``make
  signoff`` with ``--release`` was made.
* The whole run's last step (the derivative's path classes) failed on a
  class that the mend had emptied. The class was mended and that step and
  the others of its line passed by hand on the same build; the whole run
  was not repeated.
* The plan's SRAM figures for every column and several figures in the
  integration notes' history are release 1.0's to 1.7's layouts, each named
  with its run; the integration notes give release 1.8's where the SoC uses
  them.
* Carried: ``mos_lp``'s surviving mutants 104 and 109, and the items of
  earlier releases.
