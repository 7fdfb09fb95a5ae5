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

Hand-off
--------

Each revision is delivered with its GDS, netlist, parasitics, LEF, timing
models for the slow, typical and fast corners, the constraints and the pin
order. ``make handoff`` builds those of the base revision (below) in
``build/mos/handoff/``, and ``make east-handoff`` the same views of the
reduced revision in ``build/mos_east/handoff/``.

Hand-off views
--------------

``make handoff`` builds the views of the base revision in ``build/mos/handoff/``
from the final layout and then checks them. Nothing of this is committed. On 8
threads it takes about 80 s once the final layout exists.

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

Not yet done: a timing of the LEF and model abstract inside a top level
against the flat netlist.
