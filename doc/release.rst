Release notes
=============

Release 1.8
-----------

Release 1.8 mends the scoring of a detection during a register-port reset,
times both resets' assertion through the flops' clear and preset arcs on
every level, and lays every level out again from the mended sources.

* A register-port reset during a detection's scoring gave results that
  neither settings set gives. The scoring unit now holds the criterion, floor
  shift and offsets from the detection's first eigenvalue, and the slot
  records the held criterion, so each result is scored wholly with one set:
  the defaults if the reset acts at F - 1 or before, the detection's own set
  if it acts at F or later, where F is R - 138 in the idle block. A sweep
  bench of its own checks this on every level's sources in CI and fails on
  the scoring unit before the mend (76 of 90 points).
* The core reset's assertion is timed through the clear and preset arcs of
  every flop on its tree, at ss and ff, to the output ports against their
  budgets and to every register it does not reset (``make core-clear-arcs``
  and the levels' own targets, in ``make signoff``). Registers whose value
  taken at that edge is never used are listed with their reason and checked
  by a probe that makes them unknown at each assertion.
* Every layout stage that times now times the clear and preset arcs too, so
  repair sees a late reset edge. The base and the reduced outline run the
  derivative's clock stage (``flow/clock.tcl``); the grade's clock stage feeds
  ``irq``'s clear pin from the root of its tree and lifts the clear pins of
  flops on late paths; the low-power revision trims early leaves closer to
  the median.
* The MAX_SOURCES change is part of ``rtl/``. Release 1.3's metal patch and
  release 1.7's late changes no longer make any delivered layout; their rules
  stay in the tree outside the build and run at commit ``79ec1f4``. Every
  level's hand-off views change in every layer; the outline, pins, straps
  and identity stay.
* The interface and plan documents settle nine points of wording (frame
  event edge, word 9, ROT_MAX and the register-port reset, FRAMING and COUNTS
  edges, the release of a dropped detection's set, the last-beat-to-header
  count, and the set of a detection scored during a register-port reset).

Figures
~~~~~~~

From the whole sign-off of release 1.8 (``runs/release_1_8.rst``): the
sign-off command's runs with the release bars and each level's own checks in
that run. Every level's layout is new, so no figure compares with a release
before it.

========================================  ==============  ==============  ==============  ==============  ==============
figure                                    mos             mos_east        mos_fast        mos_lite        mos_lp
========================================  ==============  ==============  ==============  ==============  ==============
setup at ss (ns)                          +0.453          +0.512          +0.420          +1.151          +0.538
hold at ff (ns)                           +0.063          +0.088          +0.065          +0.095          +0.092
power (mW)                                99.11           99.49           110.97          91.64           66.67
cell area (um2)                           603989          613186          620645          592535          610252
wire length (m)                           3.018           2.848           3.036           2.971           3.002
clk insertion at ss (ns)                  3.470 to 3.818  3.134 to 3.614  3.510 to 3.858  3.300 to 3.638  3.209 to 3.663
clk skew at ss (ns)                       0.348           0.480           0.348           0.338           0.454
``irq`` clear arc at ss (ns)              +0.763          +1.000          +0.342          +1.380          +0.924
core reset to ports, ss (ns)              +2.476          +2.258          +0.378          +2.863          +1.259
core reset to unreset registers, ss (ns)  +0.143          +0.323          +0.202          +0.917          +0.127
noise, least margin (supply)              +0.035          +0.081          +0.003          +0.040          +0.063
========================================  ==============  ==============  ==============  ==============  ==============

Every level passes its clock targets by domain (0.5 ns of skew and 4.0 ns of
insertion at ss), its models' check against the layout with 0 faults at ss
and ff, its proof, scan shift and four-state runs, and both clear-arc reports
with no failing and no excused path.

The run record is ``runs/release_1_8.rst``.

Open
~~~~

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

Release 1.7
-----------

Release 1.7 closes the register-port reset's clear-arc misses of the reduced
revision, the 90 MHz grade and the derivative by late changes on their
released layouts, and the low-power revision's two open clock items. No RTL,
bench, constraint or locked file changes, and the base (``mos``) keeps
release 1.3's layout.

* At the register-port reset's assertion, ``irq`` now reaches its pin within
  the east budget at ss on every level: +0.353 ns in ``mos_east`` (was
  -0.306), +0.153 ns in ``mos_fast`` (was -2.091), +0.362 ns in ``mos_lite``
  (was -0.252), with the base at +0.253 ns and ``mos_lp`` at +0.863 ns. The
  grade's active sets reach the scoring registers with +1.24 ns or more (was
  -0.230). Every path through a clear or preset arc of the tree meets its
  budget at ss and ff, and the integration notes no longer ask the SoC to take
  that fall of ``irq`` as asynchronous.
* The cause of each miss, path by path, and the change lists are in
  ``runs/clear_arcs_1_7.rst``. The grade's fixed parts leave 1.118 ns for the
  2,270 um from the tree's root to ``irq``'s flop at its pin, so buffering
  closes it and ``fast/rtl.patch`` is unchanged.
* The late change is a stage of its own (``flow/clear_eco.tcl``) that starts
  from each level's released routed database, rebuilt from the committed
  files and checked by hash against its release (``eco/clear_arcs/``). It
  legalises only the changed cells and routes only the nets the change
  touches. ``mos_east`` and ``mos_lite`` change in metal and vias only (irq's
  clear pin moves up the tree; the derivative's two bank clock nets get double
  spacing); ``mos_fast`` adds one buffer, removes five, resizes two cells and
  moves one. Each new netlist is proved equivalent to its release's, and the
  pin tables equal their releases'.
* ``mos_lp``'s clk insertion is 3.413 to 3.698 ns at ss with 0.285 ns of skew
  (was 3.728 to 4.078 ns against the plan's 4.0 ns): the buffer that was the
  root's only load is gone. Its clock nets above the leaves and its reset tree
  nets are routed with double spacing, so the worst clock or reset net keeps
  +0.068 of the supply to its noise margin (was +0.016). Power is 66.50 mW.
  The record is ``runs/lp_clock_1_7.rst``.
* ``make signoff`` refuses to start without 25 GB free on the build folder's
  file system and 36 GB of memory, samples the build folder's size beside the
  run (``scripts/disk_peak.py``: 18.6 GB at the peak of the whole run with
  ``RECORD=1``), and removes after each sign-off run the files that nothing
  later reads (``flow/tidy.mk``: 18.1 GB in that run).

Figures
~~~~~~~

From the whole sign-off of a clean checkout of ``b41cfe1`` (``make signoff
RECORD=1 THREADS=8``, ``runs/release_1_7.rst``), where each level passed its
recording run and then its run with the release bars. Released figures are
those that release 1.6 committed in ``runs/signoff.csv`` and the release
records.

===================================  ===========  ===========  ===========  ===========
figure                               mos_east     mos_fast     mos_lite     mos_lp
===================================  ===========  ===========  ===========  ===========
``irq`` clear arc at ss, released    -0.306 ns    -2.091 ns    -0.252 ns    +0.535 ns
``irq`` clear arc at ss, 1.7         +0.353 ns    +0.153 ns    +0.362 ns    +0.863 ns
tree's clear arcs at ff, 1.7         +1.021 ns    +0.796 ns    +0.906 ns    +0.933 ns
setup at ss, released                +1.002 ns    +0.896 ns    +1.073 ns    +1.364 ns
setup at ss, 1.7                     +1.001 ns    +0.896 ns    +1.073 ns    +1.310 ns
hold at ff, released                 +0.113 ns    +0.078 ns    +0.095 ns    +0.045 ns
hold at ff, 1.7                      +0.113 ns    +0.078 ns    +0.095 ns    +0.042 ns
scan shift setup at ss, 1.7          +12.28 ns    +12.78 ns    +12.45 ns    +12.30 ns
power, released                      98.84 mW     110.15 mW    91.31 mW     66.60 mW
power, 1.7                           98.84 mW     110.15 mW    91.31 mW     66.50 mW
IR drop, 1.7                         0.40%        0.43%        0.35%        0.27%
cells placed, 1.7 (released)         48,348 (=)   49,589       47,578 (=)   50,186
                                                  (49,593)                  (50,366)
wire length, 1.7                     2.781 m      3.033 m      2.888 m      3.007 m
change                               metal only   cells +1 -5  metal only   clock stage
                                                  2 resized
                                                  2 moved
nets routed differently              5            256          129          all
worst clock or reset noise margin    +0.058       +0.019       +0.056       +0.068
                                                               (was 0.023)  (was 0.016)
proof against the release's netlist  equivalent   equivalent   equivalent   against RTL
===================================  ===========  ===========  ===========  ===========

The nets routed differently count, against the released DEF, every net
whose wires changed: the touched nets (2 in ``mos_east``, 4 in ``mos_lite``,
12 in ``mos_fast``) and the neighbours that the detailed router moved to
place them, most of them beside the two double-spaced bank clock nets of
the derivative and along the grade's two 1,150 um spans.

Open
~~~~

* After ``runs/signoff.csv`` was committed from the whole run, no second
  whole ``make signoff`` with ``--release`` was made from a clean checkout of
  that commit. The whole run's release-bar runs compared each level with the
  rows its own recording run had just written, and the committed file holds
  those rows.
* The grade keeps 0.153 ns at ``irq`` at ss, the least of the five levels.
* In the grade, the noise bound on the reset tree's top net
  (``reset_tree_axi_level5_net78``), which the late change extended towards
  ``irq``, keeps 0.028 of the supply to its margin, and the clock net
  ``clknet_6_7__f_clk`` keeps 0.019 as released. Both pass; neither has the
  double spacing that the derivative's bank clocks and the low-power
  revision's trunks now have.
* The router did not keep to the touched nets: it moved 3, 125 and 244 other
  nets in the three late changes (above).
* Mutants 104 and 109 of the low-power revision survive the bench; the gate
  probe fails on both (``doc/verification.rst``).
* Release 1.5's open items stand but for the memory margin.

Release 1.6
-----------

Release 1.6 adds the low-power revision of the 75 MHz grade, ``mos_lp``, for
the same SoC slot as the base: release 1.3's function, register map,
identity, clocks, modes, port budgets, layers, IR drop and cycle bounds on
the base outline with release 1.3's pin coordinates, at 66.6 mW at the
sign-off workload against 99.8 mW and the goal of 94.0 mW. Releases 1.3,
1.4 and 1.5 are unchanged.

The revision is a new implementation from synthesis (the plan, "Low-power
revision of the 75 MHz grade"):

* Its RTL is release 1.3's sources with ``lp/rtl.patch``: 40 clock gates
  behind ``mos_clock_gate`` with ``scan_en`` as their test enable. Each
  macro's port 0 is clocked only in the cycles that select it and port 1,
  never used, has its clock held low; the MAC's snapshot buffers are clocked
  per beat, the arbiter's command and answer registers per bank, and the
  register block's sets, offset table, holding registers, read data and
  counters by their loads. No cycle is added, and the locked release 1.3
  bench passes on it unchanged with 6,510, 6,717 and 37 cycles.
* Its flow is the base's stage scripts in its own build folder
  (``flow/lp.mk``) with a clock stage of its own (``flow/lp_clock.tcl``):
  the macro gates on their banks' gate clocks, the register-port reset
  tree's root sized up for the clear arc into ``irq``, every gate an
  ``sdlclkp_4`` and the slow clock buffers ``clkbuf_16``, late links taken
  out and early leaves trimmed. Its own checks are in ``flow/lp_checks.mk``,
  and a probe of the new gates (``make lp-gate-probe``) shows each closing
  when idle, taking the first load after idle and after each reset, and
  following its enable in capture.
* Where the power went and the estimate before the RTL are in the plan, and
  the power by unit and group before and after in ``runs/release_1_6.rst``.

CI and the own checks changed with the review of release 1.5:

* CI's sign-off runs include coverage on every level, and every level that
  CI places gets the early checks and the floorplan and scan check, which
  now reads each level's outline, pins, macros and chains from its own flow
  settings. The reduced revision gets both on its CI placement.
* CI runs in lanes, one for each level, after one step that builds what
  several read, with the cores split between the lanes: 32 steps in 1,195 s
  on a clean checkout of ``bb6dbda``, against 19 steps in 1,431 s.
* ``make signoff`` signs off five levels with at most two sign-off runs at
  once. Its peak in the release run was 32.5 GB of the machine's 47 GB, with
  two sign-off runs and the other levels' own checks side by side.
* The noise bound counts coupling capacitance, not coupling lines, and its
  cases show the 1 fF acceptance of a victim without coupling from both
  sides (a 0.6 fF net accepted, a 1.2 fF one refused) and a trunk whose
  coupling is written as zero refused.
* The clear-arc report judges every flop of the register-port reset tree,
  one path to each endpoint through its own arc. The failing paths into
  ``irq`` and the scoring registers are real: the reset's assertion is
  synchronous by design, so they launch a transition, and a probe of the
  register block shows it. None is excused. The released layouts keep them
  (listed in ``runs/open_steps.txt``), and the integration notes say what
  ``irq`` does under the register-port reset.

Figures
~~~~~~~

From the revision's recording run (``signoff run signoff/mos_lp.toml
--record`` on the working build of ``bb6dbda``, ``SIGNOFF PASS mos_lp: 29
passed``), its own checks on that layout, and the release run of
``fc188b0`` (``make signoff THREADS=8`` on a clean checkout), whose figures
equal the recorded ones (``SIGNOFF PASS mos_lp: 30 passed`` with
``--release``; its part was run again in the same checkout after the disk
filled, see ``runs/release_1_6.rst``).

=================================== ================== ============ ============
figure                              limit              release 1.3  ``mos_lp``
                                                       base
=================================== ================== ============ ============
power, sign-off workload            94.0 mW            99.77 mW     66.60 mW
setup slack, ss_100C_1v60           0                  +0.995 ns    +1.364 ns
hold slack, ff_n40C_1v95            0                  +0.092 ns    +0.045 ns
scan shift setup, ss                0                  +12.43 ns    +12.44 ns
clk skew, own clock report          0.5 ns (the plan)  0.364 ns     0.350 ns
clk insertion, own clock report     4.0 ns (the plan)  3.44 ns      4.078 ns
clock-pin slew at tt                150 ps             110.1 ps     117.9 ps
IR drop, worst rail                 3% per rail        0.40%        0.27%
cells synthesised, placed           76,000             42,134,      42,032,
                                                       48,072       50,366
wire length                         none               2.970 m      2.974 m
half-cycle SRAM read, worst column  0                  see 1.2      +4.800 ns
worst noise bound, clock and reset  margin             0.316        0.384 (margin
                                                                    0.400)
clear arcs into the slot records    0                  +4.602 ns    +2.308 ns
clear arc into ``irq``              east budget        passes       +0.535 ns
rotation, latency, sustained        44, 7,800, 7,600   37, 6,717,   37, 6,717,
                                                       6,510        6,510
write-back to header                about 35 cycles    141, 70      141, 70
                                    of release 1.3's
DRC, LVS, antennas                  clean              clean        clean
models against the layout           20 ps optimism     0 faults     0 faults
coverage, lines and branches        90%                98.4%,       98.7%,
                                                       97.7%        98.1%
mutants                             85%, 70%           28 of 30,    27 of 30,
                                                       19 of 20     17 of 20
=================================== ================== ============ ============

Open
~~~~

* The low-power revision's clk insertion reaches 4.078 ns at ss against the
  plan's 4.0 ns, with the skew (0.350 ns) within its 0.5 ns.
* The released layouts' clear-arc paths into ``irq`` at the register-port
  reset's assertion miss the east budget (0.306 ns in the reduced revision,
  2.091 ns in the grade, 0.252 ns in the derivative), and the grade's active
  sets reach the scoring registers up to 0.230 ns late at that assertion.
* ``runs/signoff.csv`` got the low-power revision's rows from a recording
  run of that level alone on the working build; the other levels' rows are
  those of earlier releases, unchanged. A whole ``make signoff RECORD=1`` of
  all five levels was not run.
* The noise bound on the revision's clock net ``clknet_4_3_0_clk`` keeps only
  0.016 of the supply to its receivers' margin (0.384 held high against
  0.400).
* Mutants 104 and 109 of the revision survive the bench; the gate probe
  fails on both (``doc/verification.rst``).
* Release 1.5's open items stand but for the memory margin.

Release 1.5
-----------

Release 1.5 adds the derivative ``mos_lite`` for a SoC whose memory plan
offers the kit's 1 KB macro. It has six 32 x 256 banks
(sky130_sram_1kbyte_1rw1r_32x256_8) and six detection slots, and otherwise
the 75 MHz grade's function per detection, register map, identity, clocks,
modes, port budgets, layers, IR drop and cycle bounds, on an outline of its
own: 2,750 x 951.2 um (2.62 mm2, 84% of the base's). Releases 1.3 and 1.4
are unchanged.

The derivative is a new implementation from synthesis (the plan,
"Derivative with 1 KB banks"):

* Its RTL is release 1.3's sources with ``lite/rtl.patch``: ``SLOTS`` 6,
  8-bit bank word addresses, the 1 KB macro in ``mos_sram`` and the slot
  records indexed by three pointer bits.
* Its bench is release 1.3's locked bench with ``lite/bench.patch``, which
  changes the slots-full run, the limits run and the write-back case for six
  slots, and nothing else. The reference model takes the slot count as an
  option.
* The 1 KB macro's simulation model is the project's own
  (``tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v``).
* Its flow is the base's stage scripts in its own build folder
  (``flow/lite.mk``, settings ``flow/lite_settings.tcl``), with a clock
  stage of its own (``flow/lite_clock.tcl``) that takes out late links of
  the tree and trims early leaves on global routes. Its own checks are in
  ``flow/lite_checks.mk``.
* The outline comes from the first placement at 41% utilisation, with a
  126.9 um channel. The north and south pins end at the logic region's east
  edge, so ``clk`` sits above the middle of the logic region.
* Software sees six slots in STATUS [11:8], and a seventh detection sent in
  a burst waits at its first beat. The identity is the full block's
  (0x4D4F5302); the integration notes and the hand-off views name the
  derivative.

``make signoff`` now signs off all four levels, with the two revisions of the
75 MHz grade side by side and the 90 MHz grade and then the derivative beside
them.

Figures
~~~~~~~

From the release runs of commits ``5a8e3e8`` (``make signoff RECORD=1
THREADS=8``, recording pass ``SIGNOFF PASS mos_lite: 29 passed``) and
``380e003`` (``make signoff THREADS=8`` with the figures committed, ``SIGNOFF
PASS mos_lite: 30 passed`` with ``--release``),
both on clean checkouts, and the derivative's own checks of the first.

=================================== ================== ============ ============
figure                              limit              release 1.3  ``mos_lite``
                                                       base
=================================== ================== ============ ============
setup slack, ss_100C_1v60           0                  +0.995 ns    +1.073 ns
hold slack, ff_n40C_1v95            0                  +0.092 ns    +0.095 ns
scan shift setup, ss                0                  +12.43 ns    +12.45 ns
clk skew, own clock report          0.5 ns (the plan)  0.364 ns     0.370 ns
clk insertion, own clock report     4.0 ns (the plan)  3.44 ns      3.54 ns
clock-pin slew at tt                150 ps             110.1 ps     135.8 ps
IR drop, worst rail                 3% per rail        0.40%        0.35%
power, sign-off workload            none               99.8 mW      91.3 mW
cells synthesised, placed           76,000             42,134,      41,437,
                                                       48,072       47,578
die area                            2,615,800 um2 [*]  3,118,600    2,615,800
                                                       um2          um2
wire length                         none               2.970 m      2.888 m
half-cycle SRAM read, worst column  0                  see 1.2      +5.243 ns
worst noise bound, clock and reset  margin             0.316        0.377 (margin
                                                                    0.400)
clear arcs into the slot records    0                  +4.602 ns    +4.834 ns
rotation, latency, sustained        44, 7,800, 7,600   37, 6,717,   37, 6,717,
                                                       6,510        6,510
write-back to header                about 35 cycles    141, 70      141, 70
                                    of release 1.3's
DRC, LVS, antennas                  clean              clean        clean
models against the layout           20 ps optimism     0 faults     0 faults
coverage, lines and branches        90%                98.4%,       98.4%,
                                                       97.7%        97.7%
mutants                             85%, 70%           28 of 30,    28 of 30,
                                                       19 of 20     19 of 20
=================================== ================== ============ ============

[*] The derivative's die-area limit was a ceiling of 2,650,000 um2 when
release 1.5 was signed off; from release 1.6 the limits fix it at the frozen
outline, 2,750 x 951.2 um (2,615,800 um2), which release 1.5's layout meets.

Open
~~~~

* The recording run of ``5a8e3e8`` ran four sign-off runs side by side, and
  the kernel stopped the base's recording pass when they took the machine's
  47 GB. The base's figures were already recorded and are unchanged, and the
  derivative's, the grade's and the reduced revision's recording passes
  passed; the release passes of that run were stopped once the figures were
  written. ``make signoff`` now runs three sign-off runs at most, and its
  second whole run (``380e003``, 107 minutes) passed all four levels with
  ``--release`` against the committed figures.
* Three sign-off runs side by side reached 45.9 GB of the machine's 47 GB in
  the second run, so little memory is left for anything beside it.
* The noise bound on bank 0's gated clock net in the derivative keeps 0.023
  of the supply to its receiver's margin.
* The derivative's write-back-under-streaming case has 4 cycles before the
  write-back and 5 after it, against 60 and 67 with twelve slots.
* The clear-arc path through ``u_regs.irq`` to the ``irq`` port fails where
  no limit applies, in every layout (-0.252 ns in the derivative).
* The derivative's clock stage is fitted to this placement, as the grade's
  trims are to its own.
* Release 1.4's open items stand (below), but for the second whole run of
  its three configurations, which the second release run above makes.

Release 1.4
-----------

Release 1.4 adds a 90 MHz grade of the block, ``mos_fast``, for a SoC whose
core clock runs at 90 MHz. It has release 1.3's function, register map and
identity (0x4D4F5302, which names the function revision that both grades
share), the base outline with release 1.3's pin table, the same layers and
the same cycle bounds, and it is closed at 11.111 ns at ss_100C_1v60. The
reduced outline is not built at 90 MHz. Release 1.3 of both revisions is the
75 MHz grade, unchanged.

The grade is a new implementation from synthesis (the plan, "90 MHz grade"):

* Its RTL is release 1.3's sources with one change, ``fast/rtl.patch``. The
  working array's read address is held decoded, a one-hot group and word
  select registered beside it, so that the array's read select lines start
  at a flop. It adds no register to any path the bench times, and the
  grade's cycle figures are release 1.3's.
* Its flow is the base's stage scripts in its own build folder, with two
  stages of its own. ``flow/fast_ports.tcl`` holds the ``irq`` flop at the
  free site beside the east pin. ``flow/fast_clock.tcl`` moves that flop's
  clock leaf beside it, puts four repeaters on its reset leaf's 1.9 mm feed,
  gives the SRAM clock nets twice the spacing and trims early clock leaves on
  global routes.
* Its constraints are ``constraints/mos_fast_func.sdc``, with clk at 11.111 ns
  and 0.333 ns of setup uncertainty and axi_clk at 22.222 ns and 0.667 ns, and
  the unchanged ``mos_shift.sdc``.
* Its hand-off views are in ``build/mos_fast/handoff`` (Liberty named
  ``mos_fast_<corner>``, constraints ``mos_fast_func.sdc``).

The register unit bench now follows release 1.3's register map and runs on
its sources (``make unit-control``). The clear-arc report times the
register-port reset through the clear arcs of the flops on its tree into the
slot records in all three layouts, which release 1.3 left open.

Figures
~~~~~~~

From the release run of commit ``54b3796`` (``make signoff RECORD=1
THREADS=8`` on a clean checkout, ``SIGNOFF PASS mos_fast: 30 passed`` with
``--release``) and the grade's own checks of the same commit; release 1.3's
from its release run.

=================================== ================== ============ ============
figure                              limit              release 1.3  ``mos_fast``
                                                       base
=================================== ================== ============ ============
clk period                          13.333; 11.111 ns  13.333 ns    11.111 ns
setup slack, ss_100C_1v60           0                  +0.995 ns    +0.896 ns
hold slack, ff_n40C_1v95            0                  +0.092 ns    +0.078 ns
scan shift setup, ss                0                  +12.43 ns    +12.78 ns
clk skew, own clock report          0.5 ns (the plan)  0.364 ns     0.477 ns
clk insertion, own clock report     4.0 ns (the plan)  3.44 ns      3.77 ns
clock-pin slew at tt                150 ps             110.1 ps     141.7 ps
port register skew, sign-off        0.5 ns             0.120 ns     0.220 ns
IR drop, worst rail                 3% per rail        0.40%        0.43%
power, sign-off workload            none               99.8 mW      110.1 mW
cells synthesised, placed           76,000             42,134,      43,422,
                                                       48,072       49,593
wire length                         none               2.970 m      3.033 m
half-cycle SRAM read, worst column  0                  see 1.2      +3.620 ns
worst noise bound, reset trees      margin             0.316        0.380 held
                                                                    high, 0.304
                                                                    low
clear arcs into the slot records    0                  +4.602 ns    +2.883 ns
rotation, latency, sustained        44, 7,800, 7,600   37, 6,717,   37, 6,717,
                                                       6,510        6,510
write-back to header                about 35 cycles    141, 70      141, 70
                                    of release 1.3's
DRC, LVS, antennas                  clean              clean        clean
models against the layout           20 ps optimism     0 faults     0 faults
coverage, lines and branches        90%                98.4%,       98.4%,
                                                       97.7%        97.6%
=================================== ================== ============ ============

Open
~~~~

* The grade's figures were recorded and then met with the release bars in
  one whole run (161 minutes, all three configurations SIGNOFF PASS with
  ``--release``), and a second clean run of the grade's part alone against
  the committed figures passed. A second whole ``make signoff`` of all three
  was not run in this release.
* The clear-arc report passes into the slot records in every layout, but
  through the same register-port reset other clear-arc paths fail where no
  limit applies: the reset through ``u_regs.irq`` to the ``irq`` port
  (-2.091 ns in the grade, -0.306 ns in release 1.3's reduced revision), and
  through ``u_regs.set_criterion[0]`` to a register-block register
  (-0.115 ns in the grade). The sign-off command does not time clear arcs.
* The grade's clk skew (0.477 ns) and clock-pin slew at tt (141.7 ps) sit
  close to their limits, and rest on trims fitted to this placement.
* The half-cycle SRAM read keeps +3.620 ns in column B, 0.2 ns under the
  plan's 3.8 ns estimate from release 1.3's margins.
* The noise bound now accepts a victim under 1 fF without coupling and skips
  antenna diodes as receivers; no bad case was added for the first.
* The bench is locked for the grade, so its three mutant survivors (those of
  the release 1.2 draw) keep no new test.
* Release 1.3's open items stand (below), but for the register unit bench
  and the clear-arc path into the slot records, which this release closes.

Release 1.3
-----------

Release 1.3 is a metal revision of release 1.2, in both revisions. The angle
solver's long-range mode resolves fewer sources than the block can report,
so software can now limit the source count:

* A register MAX_SOURCES at 0x024 (RW, reset 7, [2:0]). A detection's count
  is recorded as the lesser of the selected count and MAX_SOURCES when its
  scoring ends, and its result carries that many eigenvectors, strongest
  first (5 + 4k beats). A write applies to every detection whose count is
  recorded after the write's BVALID edge; a write before a detection's last
  beat always applies to it, and a result that waits or is being sent never
  changes (the interface document, "Registers").
* The ID register reads 0x4D4F5302: [7:0] is the revision, 0x02 for this
  metal revision (0x01 in releases 1.0 to 1.2).
* Bank 0's SRAM clock is routed again with twice the spacing, because the
  first crosstalk noise bound of the reset and clock trees put it over the
  SRAM clock input's margin in the base (the plan, "Crosstalk noise").

The router's warning of coupling on the core reset trunks, open in release
1.2, is answered by that bound: the trunk that it named reaches 0.268 of the
supply against a margin of 0.426, and no net of either reset tree is over its
margin in either revision.

Every base layer of release 1.2 is unchanged: no cell is added, removed,
moved or resized, and no fill changes. The change uses 45 spare cells in the
base and 46 in the reduced revision, mapped by ``scripts/metal_patch.py``
from ``eco/max_sources/change.py`` onto each revision's islands and routed by
``flow/metal.tcl`` on that revision's release 1.2 final layout, which is
rebuilt from the release 1.2 sources and checked by hash first (the plan,
"Metal revision 1.3"). The RTL and bench changes are patches in
``eco/max_sources/`` on copies of the release 1.2 sources, which stay as they
are. Release 1.2 (``dda40e2``), release 1.1 (``aaec7f7``) and release 1.0
(``5e5154e``) stay buildable from their own commits.

What changed against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ==================================== ====================================
item                                release 1.2                          release 1.3
=================================== ==================================== ====================================
result source count                 the selected count                   the lesser of it and MAX_SOURCES,
                                                                         recorded when scoring ends
register map                        0x000 to 0x020, 0x040 to 0x07C       and MAX_SOURCES at 0x024
identity                            0x4D4F5301                           0x4D4F5302 (revision 0x02)
spare cells in use                  none                                 45 (base), 46 (reduced) of 502
bank 0 SRAM clock                   routed at the layers' spacing        twice the spacing (noise bound)
base layers, pins, outline          release 1.2                          unchanged (sign-off ``frozen``)
sign-off configurations             ``[frozen]`` of the reduced          ``[frozen]`` of both against their
                                    revision against the base's logic    own release 1.2 final layouts
relation of the two revisions       the command's ``frozen`` logic and   the project's proof of the two
                                    pin order                            patched netlists and the pin
                                                                         comparison
crosstalk noise                     not analysed                         bounded on both reset trees and the
                                                                         clock nets above the leaves
=================================== ==================================== ====================================

Figures
~~~~~~~

From the release run (commit ``513ba8e``). The first figure is the base's,
the second the reduced revision's.

=================================== ================== ======================================
figure                              limit              release 1.2; release 1.3
=================================== ================== ======================================
setup slack, ss_100C_1v60           0                  +1.058, +1.008 ns; +0.995, +1.002 ns
hold slack, ff_n40C_1v95            0                  +0.092, +0.113 ns; +0.092, +0.113 ns
scan shift setup, ss                0                  +12.44, +12.28 ns; +12.43, +12.28 ns
new paths of the patch, ss; ff      0                  none; +2.996 and +0.316 ns, +3.685 and
                                                       +0.312 ns (patch stage)
clk skew, ``make check-clocks``     0.5 ns (the plan)  0.364, 0.441 ns; 0.364, 0.446 ns
clk skew, sign-off                  none               0.340, 0.436 ns; 0.340, 0.440 ns
clock-pin slew at tt                150 ps             110.1, 147.7 ps; 110.1, 147.7 ps
port register skew                  0.5 ns             0.117, 0.286 ns; 0.120, 0.288 ns
IR drop, worst rail                 3% per rail        0.40%, 0.40%; 0.40%, 0.40%
power, sign-off workload            none               99.7, 98.8 mW; 99.8, 98.8 mW
standard-cell area (no decap)       none               593,621, 590,688 um2; unchanged
placed cells (sign-off count)       none               48,072, 48,348; unchanged
spare cells in use                  none               0; 45 and 46 of 502
patch wire, longest net             none               none; 4,820 um and 402 um, 5,278 um
                                                       and 584 um
nets with changed wires             none               (not a metal change); 222 and 293
wire length                         none               2.962, 2.772 m; 2.970, 2.781 m
worst noise bound, reset trees      margin 0.426       not run; 0.316 and 0.298 of the supply
worst noise bound, clock nets       margin 0.306       0.343 (over) and 0.294 before the patch;
                                                       0.258 and 0.248 for bank 0's clock
DRC, LVS, antennas                  clean              clean; clean
cells from synthesis                34,000 to 42,000   41,908; 42,134 (patched RTL)
models against the layout           20 ps optimism     0 faults; 0 faults
coverage, lines and branches        90%                98.4%, 97.7%; 98.4%, 97.7%
=================================== ================== ======================================

The base's setup slack falls by 0.063 ns on a path that no patch net is on
(``u_slots.solve_pointer[2]`` to ``u_score.score_value[31]``), among the
wires that the router moved round the patch.

Open
~~~~

Nothing is open in the sign-off: there is no ``signoff/pending``, and
``tb/pending`` is empty. These items are open or known weaknesses:

* The noise bound is the project's own estimate, not a sign-off check. It
  judges a glitch by the receiver's DC margin, with no credit for its width,
  mixes corners on purpose (edges at ff, holder at ss, margin at the worst
  of twenty), takes the flops' reset pins' margins from the two CCS noise
  corners only, and checks no leaf clock net and no data net (run record
  ``noise_1_2``).
* The path from the register-port reset through the three new flops' clear
  arcs into the slot records is not timed, because the timer leaves clear
  arcs out. A header and its beats read one record, so they agree whatever
  that timing is.
* The rule of when a MAX_SOURCES write applies rests on the edge that
  records a detection's count, which the ports do not show. The interface
  document gives the idle-block offsets as measured and the safe rule for
  software (write before the detection's last beat).
* The register unit bench of release 1.0 (``tb/unit/control/mos_regs_tb.sv``)
  still expects the old identity and an unmapped 0x024 and was not run on
  the patched RTL.
* The sign-off's default mutant draw leaves the three survivors of release
  1.2 and puts none of its 50 mutants in the changed lines; the bench's own
  probes on wrong variants of the change (the limit one cycle late, the limit
  at the streamer, the release 1.2 RTL) are what show that the limits run
  catches the changed logic. Extra draws with seeds 2 and 3 left survivors in
  unchanged logic: seed 2's mutants 10 and 22 are now caught, 24 cannot
  differ at a port, and 95, 101 and 106 of its control group, and seed 3's
  9, 12, 13, 26, 97 and 99, have no test yet.
* The router moved the wires of neighbouring nets to make room for the
  patch (the frozen check counts 222 nets with changed wires in the base and
  293 in the reduced revision, of which 79 and 82 are the patch's own).
* The register island has no inverter, nand2 or nor2 left, so a later change
  of the register block takes them from gate islands 150 to 200 um away.
* From release 1.2: the clock trees' balance rests on fixes fitted to this
  placement, the working array's crowded rows make the router detour some
  nets, the RTL checks of ``u_score``, ``u_stream`` and ``u_arbiter`` pass
  unknown operands, the model comparison covers ss and ff in functional mode
  only, the sign-off's DRC did not check density and takes the SRAMs as the
  kit's black boxes, and every path through an SRAM rests on its typical
  view, derated by 10%.

Release 1.2
-----------

Release 1.2 holds the same two revisions of ``mos`` from the same frozen
RTL, with the reset nets of both domains built as planned buffer trees, the
one item of the release 1.1 scope that release 1.1 left open:

* Each synchroniser's output drives its domain's reset pins through a buffer
  tree built in the placement stage: leaves of at most 16 pins within
  150 um, four levels to every pin, one subtree for each channel fence, all
  dont_touch; the reduced revision's ECO builds the trees again on its new
  places (the plan, "Reset distribution"). The core reset now reaches its
  pins 1.72 to 2.47 ns after the synchroniser's edge at ss, against 2.04 to
  8.11 ns through repair chains in release 1.1.
* Late gated clock branches get clkbuf_16 on their weak drivers, in both
  revisions (the plan, "Timing plan").
* A scripted ECO stage on the routed layout strengthens the drivers of nets
  whose extracted slew is within a tenth of the limit, and routes their nets
  again (the plan, "Electrical ECO"). It resized four drivers in the base.
* The reduced revision's ECO holds the scan enable's buffers through timing
  repair.

The function, the clocks, the outline, the spare islands and every target
are unchanged. Both revisions were built and signed off from a clean
checkout of commit ``dda40e2`` by ``make signoff RECORD=1 THREADS=8`` in
82 minutes (run record ``runs/release_1_2.rst``): each revision gave
``SIGNOFF PASS`` under the release bars, with nothing open in the sign-off,
and its final netlist is proven equal to the RTL. A second whole
``make signoff THREADS=8`` with the release bars, on a clean checkout of
``6f1c4ee`` (after the flow code was moved into procedures), passed both
revisions against the recorded figures in 45 minutes. Release 1.1 (``aaec7f7``)
and release 1.0 (``5e5154e``) stay buildable from their own commits.

What changed against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ==================================== ====================================
item                                release 1.1                          release 1.2
=================================== ==================================== ====================================
reset distribution                  chains of repair buffers (36 and 66  planned trees, 55 and 70 buffers,
                                    in the base, 6 to 22 levels)         4 levels; 46 and 67 in the reduced
                                                                         revision
late clock branches                 as built                             weak drivers to clkbuf_16 (window
                                                                         0.25 ns base, 0.15 ns reduced)
electrical ECO after routing        none; the routing stage stopped on   stage ``eco``: stronger drivers,
                                    any violation                        nets routed again, then the checks
scan enable in the reduced ECO      rebuilt by timing repair             held through timing repair
flow code                                                                fill, figures and extraction shared
                                                                         in ``flow/procs.tcl``
=================================== ==================================== ====================================

Figures
~~~~~~~

From the release run. The first figure is the base's, the second the
reduced revision's.

=================================== ================== ======================================
figure                              limit              release 1.1; release 1.2
=================================== ================== ======================================
setup slack, ss_100C_1v60           0                  +0.677, +0.817 ns; +1.058, +1.008 ns
hold slack, ff_n40C_1v95            0                  +0.094, +0.104 ns; +0.092, +0.113 ns
scan shift setup, ss                0                  +12.62, +12.09 ns; +12.44, +12.28 ns
core reset recovery, ss             0                  +4.22 ns; +9.84 ns (reset report)
core reset removal, ff              0                  +0.46 ns; +0.44 ns (reset report)
clk skew, ``make check-clocks``     0.5 ns (the plan)  0.299, 0.450 ns; 0.364, 0.441 ns
clk skew, sign-off                  none               0.265, 0.464 ns; 0.340, 0.436 ns
clock-pin slew at tt                150 ps             139.7, 140.8 ps; 110.1, 147.7 ps
port register skew                  0.5 ns             0.150, 0.309 ns; 0.117, 0.286 ns
IR drop, worst rail                 3% per rail        0.40%, 0.40%; 0.40%, 0.40%
power, sign-off workload            none               99.1, 99.2 mW; 99.7, 98.8 mW
standard-cell area (no decap)       none               586,904, 595,854 um2; 593,621,
                                                       590,688 um2
placed cells (sign-off count)       none               48,188, 48,395; 48,072, 48,348
spare cells                         1 to 2%            502 (1.0%); 502 (1.0%)
decap area                          none               588,549, 440,558 um2; 582,261,
                                                       435,519 um2
utilisation at placement, base      the plan's 41%     42.6%; 42.7%
global-route overflow               none left          439, 27; 419, 14 tracks
wire length                         none               2.957, 2.775 m; 2.962, 2.772 m
DRC, LVS, antennas                  clean              clean
cells from synthesis                34,000 to 42,000   41,908 (unchanged netlist)
models against the layout           20 ps optimism     0 faults; 0 faults
final netlist against the RTL       proven             proven; proven
=================================== ================== ======================================

The base's power rose by 0.67 mW, of which 0.61 mW is clock power (7.46 to
8.08 mW in the command's breakdown); the reduced revision's fell by
0.36 mW, its clock power by 0.26 mW. The reset trees switch only at reset.
The clock trees were built again on new placements in both revisions; the
change of their power was not broken down further.

Open
~~~~

Nothing is open in the sign-off: there is no ``signoff/pending``, and
``tb/pending`` is empty. These items are open or known weaknesses:

* Coupling on the reset trunks: at global route, the routing stage's repair
  warns in both revisions that switching neighbours could move two or three
  trunk nets of the core reset tree by 0.65 to 0.69 of the supply, ahead of
  reset pins. The tree is dont_touch, so repair does not buffer them.
  Shorter trunks (400 um), twice the routing spacing and buf_16 trunk
  buffers were tried and left the base's warning unchanged (0.65); with the
  nets open to repair the warning went, but repair hung 22 buffers on the
  core tree (up to 15 levels, 3.25 ns of spread), so they stay closed. No
  noise analysis after routing was run, and the sign-off command checks no
  noise.
* The reduced revision's clock-pin slew at tt is 147.7 ps against 150 ps,
  and the clock trees' balance rests on fixes fitted to this placement (the
  early-leaf trim and the late-branch resize with a window per revision).
  The tree has moved by up to 0.2 ns of skew with each change of the
  placement in this release.
* The base's congestion in the working array's rows makes the detailed
  router take some nets 2 to 3 times their length; the ECO stage repairs
  their drivers after the fact, and it resized four in this release.
* The RTL checks of ``u_score``, ``u_stream`` and ``u_arbiter`` also pass
  when an operand is unknown (from release 1.1).
* Three mutants survive the sign-off's mutant check (the verification
  notes).
* The model comparison covers ss and ff in functional mode. The typical
  corner, the shift mode and a real top level were not run.
* The sign-off's DRC did not check density, and its DRC and LVS take the
  SRAMs as the kit's black boxes.
* Every path through an SRAM rests on the macro's typical view, derated by
  10%; the IR drop takes the met5 straps as fed at their west and east ends;
  power is the command's figure for its workload, not a measurement.

Release 1.1
-----------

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~

* Every path through an SRAM rests on the macro's typical view, derated by
  10%. The plan's timing section and the integration notes give each class's
  slack by column and how far the macro's arcs may move before it fails.
* The IR drop takes the met5 straps as fed at their west and east ends. The
  top-level grid's own drop up to the block's edges is not included.
* Power is the sign-off command's figure for its workload at its corner, not
  a measurement.

Open
~~~~

Nothing is open in the sign-off: there is no ``signoff/pending``, and
``tb/pending`` is empty. These items are open or known weaknesses:

* The reset nets of both domains are still buffered by the layout's repair
  steps, not built as planned trees (closed in release 1.2). In 1.1 the
  register-port reset's removal slack at ff is +0.21 ns (1.0: +0.38 ns).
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
