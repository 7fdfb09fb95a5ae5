Integration notes
=================

``mos`` sits between the range-Doppler block (north) and the angle solver
(south), with the register port towards the SoC interconnect (west) and the
chirp sequencer's memory to the east. These notes give what the top level
must provide. The ports, registers and result format are in the interface
document.

Outline and pins
----------------

=================== ===================================================================
item                value
=================== ===================================================================
die                 3,100 x 1,006 um (base revision)
north pins          ``clk``, ``rst_n``, ``snap_*``, ``scan_in[7:0]``, ``scan_en``,
                    ``test_mode``, on met2, between die x 728 and 1,500 um
south pins          ``res_*``, ``scan_out[7:0]``, on met2, between die x 728 and 1,500 um
west pins           ``s_axi_*``, ``axi_clk_en``, ``axi_rst_n``, on met3, within 75 um of
                    y = 503 um (the centre line of the channel between banks 0 and 1)
east pins           ``frame_sync``, ``irq``, on met3
signal layers       met1 to met4; nothing of the block's signals on met5
=================== ===================================================================

The reduced revision ``mos_east`` is 2,944.98 x 1,006 um, 155.02 um shorter
at the east edge. Its north, south and west pins keep their coordinates, and
its east pins keep their order and spacing and move with the edge; its met5
straps keep their tracks and end at the new east edge.

Supplies
--------

The block's supply pins are horizontal met5 straps that run from its west
edge to its east edge, 3.2 um wide, alternating every 27.2 um: VSS centre
lines at y = 38.08 + 54.4 n um and VDD centre lines at y = 65.28 + 54.4 n um
(n = 0 to 17), in die coordinates. They are the
top-level grid's own straps continued across the block, so the top level
places its met5 straps on the same tracks and joins them at both edges. The
SRAM rings are reached only through these straps. The block's static IR drop
is judged at 3% of each rail with the straps fed at both ends; the drop in
the top-level grid up to the block's edges is the top level's share.

Clocks and resets
-----------------

``clk`` is the only clock input. The SoC drives ``axi_clk_en`` high in the
core cycle that ends at each rising edge of its AXI4-Lite clock, with the
interface document's 6.7 ns budget; the block gates its own AXI4-Lite clock
from it, so there is no second clock pin and no crossing at the boundary.

``rst_n`` must be low for at least 8 core cycles and ``axi_rst_n`` for at
least 4 AXI4-Lite cycles with ``axi_clk_en`` running. A core reset can cut a
result in the middle, without ``res_last``, so the angle solver's input must
be reset with ``rst_n``. In use, ``scan_en`` and ``test_mode`` are tied low.
Inside the block, each reset is distributed from its synchroniser by a
planned buffer tree (from release 1.2); the top level sees only the two
reset ports and their synchronisers' recovery and removal figures, which
the block's timing views carry.

The register-port reset clears ``irq``. It falls in the core cycle after the
second AXI4-Lite edge after ``axi_rst_n`` falls, and stays low while the
reset is held, because IRQ_STATUS and IRQ_ENABLE are held at 0 and core
events are not recorded. The removal moves nothing at ``irq``, and it stays
low afterwards until software writes IRQ_ENABLE and an enabled event
occurs.

When ``rst_n`` falls, ``snap_ready``, ``res_valid`` and ``res_last`` go low
at the second core edge after it, each through its own flop's clear, and stay
low until the second core edge after ``rst_n`` rises. ``res_data`` is not
cleared and carries nothing while ``res_valid`` is low, and a result cut off
by the reset ends without ``res_last``.

Each of these falls is made by a flop's clear at the end of a reset tree,
launched by its synchroniser's clock edge, and is timed to its side's budget
like a registered output, through the tree and the clear arc to the pin
(``make clear-arcs`` and ``make core-clear-arcs``, and the levels' own
targets). Every level meets those budgets at ss and ff, so the top level may
sample ``irq``, ``snap_ready``, ``res_valid`` and ``res_last`` on ``clk``
as any other output of their sides. The least slack at ss, from the whole
sign-off of release 1.8:

==========  ======================  ==========================  ==========================
level       ``irq``, ss             core reset's ports, ss      core reset's ports, ff
==========  ======================  ==========================  ==========================
mos         +0.763 ns               +2.476 ns                   +1.172 ns
mos_east    +1.000 ns               +2.258 ns                   +1.194 ns
mos_fast    +0.342 ns               +0.378 ns                   +1.152 ns
mos_lite    +1.380 ns               +2.863 ns                   +1.039 ns
mos_lp      +0.924 ns               +1.259 ns                   +1.385 ns
==========  ======================  ==========================  ==========================

``irq`` has the east budget of 6.7 ns, ``snap_ready`` the north budget of
5.3 ns, and ``res_valid`` and ``res_last`` the south budget of 6.0 ns. The
core reset's columns give the least slack of the three ports.

SRAM timing
-----------

The six SRAMs have a typical timing view only, so every path through a bank
is an estimate. The constraints derate the macro's clock-to-output by 10% and
leave its setup and hold times as the view gives them. The table gives, for
the worst column, how far each arc of the macro can move before a path
through a bank fails, on the final layouts with the hand-off parasitics. A
real view's setup or hold time can be compared with these figures directly,
while its clock-to-output may grow by the setup slack over 1.10 (at ss) and
shrink by the hold slack over 0.90 (at ff). ``wmask0`` is tied to 1 and port 1
is held off (``csb1`` at 1, ``addr1`` at 0), so neither carries a path. The
figures come from ``make sram-paths`` and ``make east-sram-paths``
(``build/mos/sram_paths/sram_paths.rpt`` and
``build/mos_east/sram_paths/sram_paths.rpt``) on release 1.8's final
layouts (``runs/release_1_8.rst``). The plan's timing section gives
every column of release 1.0's layouts.

=========== ================== ======================== ========================
class       macro arc          may grow, setup at ss    may grow, hold at ff
                               (base, reduced)          (base, reduced)
=========== ================== ======================== ========================
address     setup, hold time   7.078, 6.655 ns          0.458, 0.344 ns
data        setup, hold time   7.131, 7.268 ns          0.456, 0.350 ns
select      setup, hold time   7.048, 6.932 ns          0.810, 0.735 ns
write       setup, hold time   7.326, 7.558 ns          0.676, 0.635 ns
read        clock-to-output    4.611, 4.203 ns          may shrink 7.399,
                                                        7.409 ns
=========== ================== ======================== ========================

The tightest is the hold time of the port 0 address and data inputs at ff,
with about 0.34 ns to spare in the reduced revision and 0.46 ns in the base.
A real fast view whose hold time exceeds the typical one by more than that
needs delay on those inputs.

Hand-off
--------

Each revision is delivered with its GDS, netlist, parasitics, LEF, timing
models for the slow, typical and fast corners, the constraints and the pin
order. ``make handoff`` builds those of the base revision (below) in
``build/mos/handoff/``, and ``make east-handoff`` the same views of the
reduced revision in ``build/mos_east/handoff/``.

From release 1.8 every level is laid out again from the mended sources
(``build/mos/final``, ``build/mos_east/final`` and each level's ``final``
stage), so every layer changes, with the netlist, parasitics and timing
models. The outline, the pins and their order, the supply straps and the
ports stay, and the pin comparisons of each level's own checks hold them to
release 1.3's tables. A top level that holds an earlier release replaces
the whole macro. The ID register reads 0x4D4F5302 (revision 0x02) as from
release 1.3, and software that does not write MAX_SOURCES sees the results
of release 1.2. The interface document gives the register and the rule of
when a write applies.

The 90 MHz grade ``mos_fast`` is delivered with the same views, built by
``make fast-handoff`` in ``build/mos_fast/handoff/``. Its timing models are
named ``mos_fast_ss_100C_1v60.lib`` and so on (library ``mos_fast_<corner>``)
and its constraints ``mos_fast_func.sdc``, while the cell, LEF macro and
netlist module stay ``mos``. Its outline, pin table, layers and supply pins
are those of release 1.3's base revision (``make fast-check-pins`` compares
the pin tables line by line), so a top level laid out for the base takes the
grade in the same place. Its core clock must be 90 MHz or slower, with the
AXI4-Lite clock still the core clock divided by two through ``axi_clk_en``,
and its ports keep the 75 MHz grade's budgets. The models were checked
against the grade's layout at ss and ff (0 faults of 674 at each, at most
+0.003 ns optimistic; run record ``release_1_4``).

The derivative ``mos_lite`` has six 1 KB SRAM banks
(sky130_sram_1kbyte_1rw1r_32x256_8) and six detection slots, at 75 MHz on
an outline of its own, 2,750 x 951.2 um (2.62 mm2). ``make lite-handoff``
builds the same views in ``build/mos_lite/handoff/``. Its timing models are
named ``mos_lite_ss_100C_1v60.lib`` and so on (library ``mos_lite_<corner>``)
and its constraints ``mos_lite_func.sdc``, while the cell, LEF macro and
netlist module stay ``mos``. Each side holds the base's pins in the base's
order (``make lite-check-pins`` compares side and order with release 1.3's
table), but the coordinates are its own: the north and south pins lie
between x 975 and 1,747 um, the west pins within 75 um of y 478.2 um, and
``frame_sync`` and ``irq`` at y 475.0 and 481.8 um on the east edge. The
met5 straps continue the top-level grid at the base's pitch (17 of each
supply). Its clocks, port budgets, layers and supply figures are the 75 MHz
grade's. It reads ID 0x4D4F5302 like the full block, so software that must
know it can hold only six detections has to be told by the SoC's own
description. A seventh detection sent in a burst waits at its first beat
with ``snap_ready`` low until a result has gone out.

The low-power revision ``mos_lp`` is the 75 MHz block with clock gates on
the SRAM clocks and on flops that load in few cycles. ``make lp-handoff``
builds the same views in ``build/mos_lp/handoff/``, with the timing models
named ``mos_lp_ss_100C_1v60.lib`` and so on (library ``mos_lp_<corner>``)
and the constraints ``mos_lp_func.sdc``, while the cell, LEF macro and
netlist module stay ``mos``. Its outline, pins, layers, supply pins, clocks,
port budgets and identity are those of release 1.3's base revision, pin
coordinates included (``make lp-check-pins`` compares the pin tables line by
line), so a top level laid out for the base takes it in the same place. Each
SRAM's ``clk0`` is driven by a clock gate inside the block and its ``clk1``
is tied low. Its layout meets its clock targets (``make lp-check-clocks``:
clk 3.209 to 3.663 ns at ss with 0.454 ns of skew, against 4.0 and 0.5 ns,
in the whole sign-off of release 1.8), and its models are checked against it
at ss and ff with ``make lp-check-models``.

Hand-off views
--------------

``make handoff`` builds the views of the base revision in ``build/mos/handoff/``
from the final layout and then checks them. Nothing of this is committed. On 8
threads it takes about 80 s once the final layout exists. ``make
east-handoff``, ``make fast-handoff``, ``make lite-handoff`` and ``make
lp-handoff`` build the same views of ``mos_east``, ``mos_fast``, ``mos_lite``
and ``mos_lp`` in their own build folders.

========================== ==================================================================
file                       contents and origin
========================== ==================================================================
``mos.gds``                the final GDS, copied
``mos.lef``                the final stage's abstract: VDD and VSS as the met5 straps, signal
                           pins on met2 (north, south) and met3 (west, east), every layer
                           blocked over the die outside the pins
``mos.v``                  the final netlist with supply connections: ports ``VDD`` and
                           ``VSS`` (inout), and every cell's ``VPWR``, ``VGND``, ``VPB``,
                           ``VNB`` or ``vccd1``, ``vssd1`` joined to them. Fill and tap cells
                           hold no devices and are left out, as in the final netlist.
``mos_<corner>.spef``      parasitics of the final DEF, one file a corner
``mos_<corner>.lib``       timing model of the functional mode, one file a corner
``mos_func.sdc``           the functional constraints, with the common file written in
``mos_shift.sdc``          the scan shift constraints, likewise
``mos_pins.csv``           every signal pin: name, direction, edge, layer, centre in um,
                           order along its edge (west to east, or south to north)
========================== ==================================================================

We give the supply pins in the netlist because the top level needs them for
LVS and for a simulation with supplies. A timer reads the netlist as it is,
since the cells' Liberty names these pins as supply pins. OpenSTA linked it with
the tt_025C_1v80 SPEF and ``mos_func.sdc`` without a warning (setup +4.027 ns,
hold +0.219 ns, in 20 s).

=============== ============== ===================================================
corner          RC rules       cells
=============== ============== ===================================================
ss_100C_1v60    max            ``sky130_fd_sc_hd__ss_100C_1v60``
tt_025C_1v80    nom            ``sky130_fd_sc_hd__tt_025C_1v80``
ff_n40C_1v95    min            ``sky130_fd_sc_hd__ff_n40C_1v95``
=============== ============== ===================================================

The SRAM has a typical view only, so every model uses it, with the derates
of the constraints.

How the views are made:

* Netlist and parasitics come from ``flow/handoff.tcl`` in one OpenROAD
  session on the final DEF, with the kit's ``rules.openrcx.sky130A.*.calibre``
  rules and the kit's resistance per cut (mcon 9.3, via 4.5, via2 and via3
  3.41, via4 0.38 ohm), which the technology LEF lacks. This is the
  extraction that sign-off runs, and the three files equal its own, byte for
  byte apart from the date. The router's own extraction read 7% more total
  capacitance on the same layout, so we do not use it here.
* ``flow/timing_view.tcl`` writes each model in a router session of its own,
  with one corner loaded. With several corners in one session the fast model
  would take the slow clock-to-output. It reads the layout, that corner's
  SPEF and the functional constraints without ``set_driving_cell``, because
  the model would otherwise count the clock port's driver into every arc.
  Clocks are propagated. ``scan_en`` and ``test_mode`` stay at 0, so the
  models hold no shift-mode arcs.
* ``flow/pin_table.py`` reads the pins from the final DEF. The first line of
  the table gives the die (``# die_um`` with lower left and upper right), which
  the pin comparison needs.

Checks
~~~~~~

``make check-handoff`` (part of ``make handoff``) runs ``flow/handoff_check.tcl``
in OpenROAD. It reads ``mos.lef`` back and requires the supply pins on met5
alone and each signal pin on met2 or met3, requires the same signal pins in
the pin table, and reads each model back and requires every LEF signal pin
in it. It then compares the pin table with a copy whose east edge and east
pins are moved 155 um west, which must pass.

=============== ============ =========== ======================================
corner          setup WNS    hold WNS    model read back
=============== ============ =========== ======================================
ss_100C_1v60    +0.893 ns    +0.257 ns   356 pins, 678 arc sets
tt_025C_1v80    +4.071 ns    +0.061 ns   356 pins, 678 arc sets
ff_n40C_1v95    +4.985 ns    +0.002 ns   356 pins, 678 arc sets
=============== ============ =========== ======================================

The slacks are those of the model sessions (functional mode, propagated
clocks, no driving cells), not sign-off's figures. The model's clock to
``irq`` is 5.93 ns at ss_100C_1v60 and 2.15 ns at ff_n40C_1v95 for the
smallest load, so each model carries its own corner.

``scripts/compare_pins.py BASE REVISION`` compares two pin tables as the late
change asks: north, south and west pins keep their coordinates exactly, the
east pins keep their order and their y and all move by the change of the die
width, and every pin stands in both. It exits 1 and names each difference
otherwise. ``make check-compare-pins`` runs it on ``tests/cases/pins_*.csv``:
the base against the reduced outline passes, and a moved north pin and two
swapped east pins fail. The reduced outline of ``make reduced-trial``
(2,944.98 um wide) passes against the base table.

``make east-handoff`` compares the reduced revision's pin table with the
base's: ``compare_pins: PASS, 344 pins, east edge and its 2 pins moved by
-155.020 um``.

Models against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-models`` (base) and ``make check-east-models`` (reduced) time
each revision twice at ss_100C_1v60 and at ff_n40C_1v95, one corner a
session, from the views in its hand-off folder as they stand:

* flat, in OpenROAD (``flow/model_check_block.tcl``): ``mos.v``, that corner's
  SPEF and ``mos_func.sdc`` with its driving cells and loads, the tree built
  and clocks propagated, as sign-off reads them.
* abstract, in OpenSTA (``flow/model_check_model.tcl``): a wrapper
  ``mos_wrapper`` with the same ports and one instance of ``mos_<corner>.lib``,
  under the constraints that the flat session recorded (driving cells, loads,
  case analysis, uncertainties and the 5% derates).

The wrapper has no registers, so the reference pins of the port budgets have
nothing to point at. The flat session writes each port delay into the
wrapper's SDC with the latency it resolved at the reference register added:
the late latency for ``-max`` and the early one for ``-min``, on inputs and
outputs alike, which is how the timer resolves a ``-reference_pin``. At ff
the base gives 1.174 and 1.298 ns for both clocks, at ss 3.249 and 3.591 ns
on ``clk`` and 3.272 and 3.616 ns on ``axi_clk`` (``references.tsv`` in
``build/mos/model_check/<corner>/``).

``scripts/compare_models.py`` then compares each port's worst setup and hold
slack, and the clocks that launch and capture it, and fails on a port that
one side times and the other does not. The model's clock-to-output arcs hold
underated delays, and the wrapper's global derates bring them to the flat
figures. We compared the base's flat port slacks once, by hand, with the
endpoint list of its last whole sign-off run (``sta.tsv`` under
``build/signoff/mos/timing/func/``): every output agrees within 0.1 ps at
both corners, and sign-off lists no input below the flat figure. That
comparison is not part of the targets.

The AXI4-Lite clock
^^^^^^^^^^^^^^^^^^^

The model has one clock pin, ``clk``. The arcs of ``s_axi_*`` and
``axi_rst_n`` are relative to it and hold the clock gate and the ``axi_clk``
tree, but they are valid only at the AXI4-Lite edges, every second rising
edge of ``clk``. The top level must time these pins against its AXI4-Lite
clock phase, not against ``clk``: the wrapper does this with a second clock
on its ``clk`` port (26.666 ns, the edges 1, 2 and 5 of ``clk``, in phase
with the SoC's AXI4-Lite edge), and with false paths between that clock and
``clk``. The flat timing has no port path that crosses between the two, and
the comparison would fail on one. Without the second clock a top level times
these pins in one core cycle, half their budget. A multicycle of 2 for setup
and 1 for hold on the same pins should be equivalent, but was not tried.
``axi_clk_en`` stays on ``clk``.

Tolerance
^^^^^^^^^

A port fails in either direction, with a different limit on each side. On
inputs the flat timing's clock reconvergence credit is first added back to
the wrapper's slack, and the result is the model's error:

* Optimistic (the model's slack above the flat one, after the credit): at
  most 20 ps, at every port and corner.
* Pessimistic: at most the larger of 50 ps and 5% of the block's share of
  the path (from the input port to the capturing register, with that
  register's clock latency, or from the clock edge to the output port).

The pessimism allowance is what it was in release 1.0. A pessimistic model
only makes the top level safer, so we allow one derate's worth of the
block's share of the path, never less than the 50 ps hold uncertainty, and
on inputs the credit on top, which the model cannot give.

The optimism bound is the sum of what the model can legitimately get wrong:

* Table interpolation. The check tables have seven slew points. From their
  curvature, linear interpolation between points is off by up to 12 ps at
  ss_100C_1v60 and 6 ps at ff_n40C_1v95 over the whole table, and by less
  than 4 ps below 0.3 ns of slew, where ports are driven.
* The view's ideal driver and the clock pin. Where the first cell sits at
  the pin, the lumped and the routed load are the same to the driver. Every
  port with less than 0.05 pF behind its pin agrees within 4.3 ps in the
  release views, and with buffers at all pins (below) every check of the
  base agrees within 3.0 ps optimistic and 8.2 ps pessimistic.

That is about 16 ps at ss, so we allow 20 ps. It is 40% of the 50 ps hold
uncertainty, so a top level that closes hold on the model keeps at least
30 ps of that uncertainty for the clock.

The reconvergence credit never widens the optimism bound. The model has one
clock pin, so nothing inside it can be credited, and on every ``axi_clk``
input the flat timing credits the path from ``clk`` through the AXI4-Lite
gate (0.222 ns at ss and 0.079 ns at ff on the base, 0.238 and 0.086 ns on
the reduced revision). An exact model therefore reads exactly that credit
below the block, and does so within 3 ps once the pins are buffered. The
credit is not there at a top level either, because the SoC's register that
launches the data is not clocked through the block's gate. Compared with the
plain flat slack, the credit would hide up to 64 ps of optimistic hold arc on
these pins, so the error is taken with the credit added back.

Optimism at long port nets
^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.0 the model is optimistic only on the hold of inputs whose net
runs far from the pin before its first cell: ``frame_sync`` (1.38 mm,
2.47 kohm and 0.256 pF to ``wire6248``), ``axi_clk_en`` (0.7 mm, 0.117 pF)
and the ``s_axi_*`` inputs and ``axi_rst_n`` (0.07 to 0.18 pF). Inputs with
less than 0.05 pF behind the pin agree within 4.3 ps. The worst case is
``frame_sync`` at ss on the base, a falling input into
``u_regs.frame_sample``:

=============================================== ================ =================
ss_100C_1v60, hold, ``frame_sync`` falling      flat layout      model in wrapper
=============================================== ================ =================
driver                                          buf_4 on the     buf_4 on 0.256 pF
                                                routed net       at the pin
input delay (early reference latency)           3.249 ns         3.249 ns
delay of driver and port net                    0.427 ns         0.591 ns
port to ``frame_sample/D`` with an ideal driver 2.166 ns         2.166 ns
capture clock, uncertainty and library hold     3.051 ns         3.053 ns
slack                                           +2.792 ns        +2.953 ns
=============================================== ================ =================

The model session times the port with an ideal driver, and OpenROAD gives the
same 2.166 ns, of which 0.243 ns is the RC of the port net. In the wrapper,
as at any top level, the driver sees the model's pin capacitance, which is
the whole net, lumped. It takes 0.414 ns to drive it, and its 0.545 ns slew
then adds 0.177 ns through the model's hold table. In the layout the
resistance of the wire shields most of that capacitance from the driver,
which adds only 0.427 ns in all. The data is 0.164 ns later in the wrapper,
the clock side differs by 3 ps, and the hold slack reads 0.161 ns better.
The same effect makes setup 0.204 ns pessimistic. The clock latencies, the
reference latency, the derates and the reconvergence credit agree on both
sides, and nothing in the view's constraints or the wrapper's set-up changes
it. The delay calculator of the flat timing matters on such a net: with
Arnoldi the flat slack reads +2.894 ns.

The cause is in the layout, so the fix is too. We tried it outside the flow,
on the base's final database: a buf_4 at each of the 64 inputs with more than
0.05 pF behind the pin, placed 20 um (east) or 45 um (west) from the pin in the
channel fence of column C or A, the port nets and the new nets routed again, and the
hand-off extraction, models and model check run again. Both corners then pass
with 0 faults, ``frame_sync`` hold agrees within 3 ps (+2.994 ns flat), and every
``axi_clk`` input reads its credit below the block within 3 ps. The flat
hold WNS stays +0.498 ns at ss and +0.110 ns at ff, the flat setup WNS stays
+0.895 ns at ss and drops from +4.832 to +4.755 ns at ff (the ``frame_sync``
path), and the model session's hold WNS at ff rises from +0.002 to
+0.104 ns. The trial was not run through sign-off, and not on the
reduced revision, whose east pin buffer must move with the edge.

Release 1.1 puts the fix in the flow. The tree stage makes each port buffer
within 50 um of a channel fence a member of it, so the legaliser keeps it
beside its pin (``frame_sync``'s port net is 13 um long), and the reduced
revision's ECO puts every port buffer back beside its pin after its
incremental placement, which had pulled them up to 690 um into the channels.

Results
^^^^^^^

Release 1.8's layouts, from each level's model check (``make check-models``,
``check-east-models``, ``fast-check-models``, ``lite-check-models`` and
``lp-check-models``) on its views of the release 1.8 run, 674 checks each:

=========== ============ ============================== ================================ ====== ======
level       corner       most optimistic                most pessimistic (allowed)       faults result
=========== ============ ============================== ================================ ====== ======
mos         ss_100C_1v60 +0.003 ns ``irq`` hold         -0.255 ns ``s_axi_wvalid``       0      PASS
                                                        hold (0.487 ns)
mos         ff_n40C_1v95 +0.001 ns ``snap_data[10]``    -0.091 ns ``s_axi_wdata[6]``     0      PASS
                         setup                          hold (0.171 ns)
mos_east    ss_100C_1v60 +0.003 ns ``snap_ready`` hold  -0.237 ns ``s_axi_wstrb[3]``     0      PASS
                                                        hold (0.445 ns)
mos_east    ff_n40C_1v95 +0.001 ns ``frame_sync``       -0.085 ns ``s_axi_wdata[21]``    0      PASS
                         setup                          hold (0.161 ns)
mos_fast    ss_100C_1v60 +0.004 ns ``s_axi_araddr[6]``  -0.267 ns ``s_axi_araddr[6]``    0      PASS
                         hold                           setup (0.652 ns)
mos_fast    ff_n40C_1v95 +0.003 ns ``s_axi_araddr[6]``  -0.097 ns ``s_axi_araddr[6]``    0      PASS
                         hold                           setup (0.223 ns)
mos_lite    ss_100C_1v60 +0.004 ns ``scan_out[6]`` hold -0.248 ns ``s_axi_wdata[15]``    0      PASS
                                                        setup (0.431 ns)
mos_lite    ff_n40C_1v95 +0.001 ns ``snap_data[109]``   -0.089 ns ``s_axi_araddr[9]``    0      PASS
                         hold                           setup (0.228 ns)
mos_lp      ss_100C_1v60 +0.003 ns ``res_data[30]``     -0.190 ns ``s_axi_araddr[5]``    0      PASS
                         hold                           setup (0.539 ns)
mos_lp      ff_n40C_1v95 +0.001 ns ``scan_in[3]``       -0.073 ns ``s_axi_araddr[8]``    0      PASS
                         setup                          setup (0.189 ns)
=========== ============ ============================== ================================ ====== ======

The earlier releases' results follow. ``make check-models`` and ``make
check-east-models`` with the bound in place, on the views of the release run
of 1.0 (commit ``5e5154e``), from
``build/<revision>/model_check/<corner>/compare.log`` and ``compare.tsv``
(674 checks on 337 ports each; ``clk``, ``scan_en``, ``test_mode`` and the
unused address bits ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` are timed
on neither side). Optimism is the error after the credit, pessimism the plain
difference with its allowance.

=========== ============ ============================ ============================== ====== ======
revision    corner       most optimistic              most pessimistic (allowed)     faults result
=========== ============ ============================ ============================== ====== ======
mos         ss_100C_1v60 +0.161 ns ``frame_sync``     -0.289 ns ``axi_rst_n``        21     FAIL
                         hold                         setup (0.704 ns)
mos         ff_n40C_1v95 +0.043 ns ``frame_sync``     -0.107 ns ``axi_rst_n``        3      FAIL
                         hold                         setup (0.248 ns)
mos_east    ss_100C_1v60 +0.136 ns ``frame_sync``     -0.309 ns ``s_axi_wdata[8]``   23     FAIL
                         hold                         setup (0.435 ns)
mos_east    ff_n40C_1v95 +0.048 ns ``frame_sync``     -0.118 ns ``s_axi_wdata[8]``   1      FAIL
                         hold                         setup (0.158 ns)
mos, trial  ss_100C_1v60 +0.003 ns ``snap_data[96]``  -0.224 ns ``s_axi_araddr[6]``  0      PASS
                         setup                        setup (0.636 ns)
mos, trial  ff_n40C_1v95 +0.001 ns ``irq`` hold       -0.080 ns ``s_axi_araddr[10]`` 0      PASS
                                                      setup (0.216 ns)
=========== ============ ============================ ============================== ====== ======

With the port buffers at their pins, the release 1.1 layouts (the views of
the working build that equals the release run, commit ``aaec7f7``) pass:

=========== ============ ============================ ============================== ====== ======
revision    corner       most optimistic              most pessimistic (allowed)     faults result
=========== ============ ============================ ============================== ====== ======
mos         ss_100C_1v60 +0.003 ns ``res_last`` hold  -0.229 ns ``s_axi_awaddr[11]`` 0      PASS
                                                      hold (0.426 ns)
mos         ff_n40C_1v95 +0.001 ns ``frame_sync``     -0.082 ns ``s_axi_araddr[11]`` 0      PASS
                         setup                        setup (0.216 ns)
mos_east    ss_100C_1v60 +0.003 ns ``frame_sync``     -0.226 ns ``s_axi_araddr[4]``  0      PASS
                         setup                        setup (0.708 ns)
mos_east    ff_n40C_1v95 +0.001 ns ``snap_data[91]``  -0.086 ns ``s_axi_araddr[6]``  0      PASS
                         hold                         setup (0.216 ns)
=========== ============ ============================ ============================== ====== ======

Release 1.3's layouts, the metal patch on release 1.2 (the views of the
working build of commit ``513ba8e``):

=========== ============ ============================ ============================== ====== ======
revision    corner       most optimistic              most pessimistic (allowed)     faults result
=========== ============ ============================ ============================== ====== ======
mos         ss_100C_1v60 +0.005 ns ``snap_data[104]`` -0.211 ns ``s_axi_araddr[10]`` 0      PASS
                         setup                        hold (0.489 ns)
mos         ff_n40C_1v95 +0.001 ns ``scan_in[5]``     -0.076 ns ``s_axi_bready``     0      PASS
                         setup                        setup (0.152 ns)
mos_east    ss_100C_1v60 +0.003 ns ``snap_data[102]`` -0.298 ns ``s_axi_araddr[6]``  0      PASS
                         setup                        setup (0.694 ns)
mos_east    ff_n40C_1v95 +0.001 ns ``snap_tag[3]``    -0.087 ns ``s_axi_araddr[11]`` 0      PASS
                         setup                        setup (0.223 ns)
=========== ============ ============================ ============================== ====== ======

Release 1.2's layouts, with the planned reset trees (the views of its
release run, commit ``dda40e2``):

=========== ============ ============================ ============================== ====== ======
revision    corner       most optimistic              most pessimistic (allowed)     faults result
=========== ============ ============================ ============================== ====== ======
mos         ss_100C_1v60 +0.004 ns ``snap_data[104]`` -0.207 ns ``s_axi_awaddr[11]`` 0      PASS
                         setup                        hold (0.398 ns)
mos         ff_n40C_1v95 +0.001 ns ``scan_in[5]``     -0.076 ns ``s_axi_bready``     0      PASS
                         setup                        setup (0.151 ns)
mos_east    ss_100C_1v60 +0.003 ns ``snap_data[110]`` -0.238 ns ``s_axi_wdata[18]``  0      PASS
                         setup                        hold (0.453 ns)
mos_east    ff_n40C_1v95 +0.001 ns ``snap_tag[3]``    -0.087 ns ``s_axi_araddr[4]``  0      PASS
                         setup                        setup (0.222 ns)
=========== ============ ============================ ============================== ====== ======

In the release 1.0 views, every fault is an optimistic hold arc at a long port net: ``frame_sync``
everywhere, ``axi_clk_en`` (+0.072 ns at ss and +0.021 ns at ff on the base,
+0.020 ns at ss on the reduced revision), and ``axi_rst_n`` and ``s_axi_*``
inputs at ss (up to +0.057 ns at ``s_axi_wdata[18]`` on the base and
+0.064 ns at ``s_axi_wdata[8]`` on the reduced revision), with
``s_axi_wdata[9]`` at +0.021 ns at ff on the base. No setup check and no
output is optimistic by more than 4 ps, and every port stays within 74% of
its pessimism allowance. The release 1.0 views therefore fail the check
until the port buffers are in the layout. The trial rows are the base with
the port buffers above, from ``build/model_dev/eco_all/check/<corner>/compare.log``.

Each target also runs two bad inputs, and each must fail on its own side:

* The slow model in the fast corner's wrapper against the fast flat timing
  (``slow_model_fast_layout``) must fail as pessimistic. It fails all 674
  checks on each revision, 353 of them as pessimistic, up to -4.25 ns of
  setup at ``irq`` on the base.
* The slow model with the hold arcs of ``snap_valid`` lowered by 40 ps
  (``flow/model_check_shift.tcl``), in the slow corner's wrapper against the
  slow flat timing (``hold_shifted``), must fail as optimistic at that pin.
  It does, by +0.037 ns on the base and +0.040 ns on the reduced revision.
  The tolerance of release 1.0 passed the same tables on both revisions with
  0 faults, since 40 ps lies under its 50 ps floor.

The thin hold figure
^^^^^^^^^^^^^^^^^^^^

Release 1.2's fast model sessions print hold WNS +0.093 ns (base) and
+0.104 ns (reduced).

With the port buffers at their pins, release 1.1's fast model sessions print
hold WNS +0.084 ns (base) and +0.104 ns (reduced), and their worst hold path
is no longer a port input but the register-port reset's removal, from
``u_clock_reset.u_axi_reset.stage2`` into ``u_regs``. The rest of this
section describes release 1.0's figure.

The fast model sessions print hold WNS +0.002 ns (base) and +0.004 ns
(reduced), in ``work/view_ff_n40C_1v95.log`` of ``make handoff`` and
``make east-handoff``. ``make check-models`` and ``make check-east-models``
repeat that session's timing in the router, without writing a model, and
report the path (``view_hold.rpt`` and each port's hold in
``view_ports.tsv``, in ``build/<revision>/model_check/ff_n40C_1v95/``). On
the base it is ``s_axi_awaddr[10]`` through the input buffer ``input4854``
(buf_1) into ``u_regs.write_index[8]$_DFFE_PP_/D`` (sedfxtp_4). On the
reduced revision, whose tree is built again, it is ``s_axi_wstrb[0]``
through ``input4899`` (buf_1) into ``u_regs.write_strobe[0]$_DFFE_PP_/D``
(sedfxtp_1), and ``s_axi_awaddr[10]`` follows with +0.021 ns. The minimum
input delay of 0 counts from the register nearest the mean ``axi_clk``
arrival, ``u_regs.shadow_offset[160]`` on the base and
``u_regs.s_axi_rdata[7]`` on the reduced revision.

=============================================== ===================== =====================
ff_n40C_1v95, hold                               base,                 reduced,
                                                 ``s_axi_awaddr[10]``  ``s_axi_wstrb[0]``
=============================================== ===================== =====================
capture after the reference, late against early 0.116 ns              0.101 ns
library hold                                    -0.105 ns             -0.103 ns
model session (no driving cell)                 +0.002 ns             +0.004 ns
flat, sign-off constraints (buf_4 driver)       +0.257 ns             +0.258 ns
model in the wrapper (buf_4 driver)             +0.179 ns             +0.172 ns
=============================================== ===================== =====================

The flat figures are those of ``block_ports.tsv`` and equal sign-off's
(``build/signoff/mos/timing/func/ff_n40C_1v95/sta.tsv`` and the same file
under ``build/signoff/mos_east``). The wrapper's
are from ``model_ports.tsv``. On the base, the difference between the model
session and sign-off is made of:

* the buf_4 driver on the pin's 0.125 pF net, which puts 0.179 ns and a
  0.26 ns transition ahead of ``input4854``. The view's SDC has no driving
  cell, so the input switches ideally at its minimum delay of 0 from the mean
  arrival.
* 0.079 ns of reconvergence credit on the tree that the reference register
  and ``write_index[8]`` share, which OpenSTA gives and the router's timer in
  the model session does not.

So +0.002 ns is the block's own margin against its budget with a driver of
no delay, and an artefact of the view's SDC, not a miss of the block: with
the driver that the specification names it has +0.257 ns. The model's hold
arc on the pin is 1.10 ns after a rising edge at its ``clk`` pin (for a
rising input, at a 0.03 ns clock transition, about the same at 0.26 ns of
data transition). That is the late latency of ``write_index[8]`` (1.27 ns
from the pin) with its library hold, less the 0.06 ns of ``input4854``. It
holds neither a driver nor a reconvergence credit, so the top level sees the
whole requirement and adds its own driver and wire.

At the top level the data comes from the SoC's AXI4-Lite register, whose
clock-to-output, buffers and wire all come on top of the +0.002 ns, and
against that stands only the top's skew of that register's clock against the
block's mean ``axi_clk`` arrival. In the model session 37 of the 220 inputs
have less than 0.1 ns of hold (19 less than 0.05 ns), all on ``axi_clk``:
``s_axi_wdata``, ``s_axi_awaddr``, ``s_axi_wstrb``, ``s_axi_bready`` and
``s_axi_rready``. The reduced revision has 47 and 44, all ``s_axi_awaddr``,
``s_axi_wdata`` and ``s_axi_wstrb``. Its rebuilt ``axi_clk`` tree spreads by
0.18 ns where the base's spreads by 0.07 ns, so more of the registers behind
these pins are clocked late against the mean arrival.

For this figure alone we would not change the layout flow. The block meets
its budget with the specified driver, and the model states the requirement
exactly, so a top level that launches these pins earlier than the block's
mean arrival sees the miss in its own timing. The port buffers that the
optimism bound asks for raise it as well: in the trial above the model
session's hold WNS at ff is +0.104 ns. A hold margin on the input ports (0.1 ns at
ff in the block's hold repair, about one delay cell on each of those 37
inputs, 47 on the reduced revision) would be the fix at the cause if the SoC's AXI4-Lite registers are
clocked earlier than the block's mean arrival by more than their
clock-to-output. This was not tried.

Not checked: the typical corner, the scan shift mode (the models hold no
shift arcs), the LEF abstract, and a real top level. The model's buses are
partly grouped (``res_data``, ``s_axi_araddr``, ``s_axi_awaddr``,
``s_axi_bresp`` and ``s_axi_rdata``) and partly single pins named like bus
bits; OpenSTA links the wrapper's bus connections to both, other readers were
not tried.
