First floorplan and grid
========================

Run on 2026-12-22 on the development netlist (``build/layout_dev/mos.v``: the real
port list, six SRAMs and 37,257 cells of pipelined logic in units of the planned
sizes), because no synthesized netlist existed yet. Every figure below rests on
that netlist and must be taken again on the real one.

SRAM view
---------

We read the LEF of ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um)
before choosing orientations.

- Port 0 data, mask and ``addr0[1:0]`` pins are on met4 on the bottom edge
  (x 80 to 530 um). ``addr0[8:2]``, ``csb0``, ``web0`` and ``clk0`` are on met3
  on the west edge, 40 to 185 um above the bottom.
- Port 1 is on the top and east edges.
- met1 and met2 are obstructed over the whole macro. The supply rings are met4
  verticals and met3 horizontals inside the outline, walled in by obstructions.

So R0 puts port 0 on the channel side of a north bank, and MX does so for a
south bank, with the west-edge control pins within 185 um of the channel. The
plan's orientations hold as written.

Geometry
--------

The core snaps to (10.12, 10.88) to (2809.68, 949.28) um. Macro top edges sit
0.8 um above a multiple of 6.9 um, as close to the core edges as that allows,
so the slivers left (1.18 um south, 3.18 um north) hold no row.

=================================== ======================
item                                value
=================================== ======================
column A, B, C (x, um)              35.12, 1413.48, 2126.58
south banks (y, MX)                 12.06 to 428.60
north banks (y, R0)                 529.56 to 946.10
channel height                      100.96 um
logic region width                  695.26 um
macro halo                          6 um
north and south pins                x 728 to 1263 um (159 and 75 pins)
west pins                           channel centre 479.08 um +/- 75 um
east pins                           channel C centre, 6.8 um pitch
=================================== ======================

Grid
----

met1 followpins (0.48 um), met4 straps 1.6 um at 27.14 um pitch (offset
13.57 um), and met5 straps 3.2 um at 54.4 um pitch (offset 27.2 um, power then
ground 27.2 um apart) running across the die to its west and east edges, where
they are the block's supply pins. 11,174 via4 join met5 to the core straps and
the SRAM rings. ``check_power_grid`` found every shape connected on VDD and on
VSS. The met5 figures are our choice for the top-level grid and must be agreed
with it. IR drop was not run.

Not checked
-----------

- IR drop, antennas on the SRAM pins, and routing (detailed) of the pins.
- The fences match ``u_regs.*`` and ``u_bank_N.*``. The real top module was not
  written yet, so these names are a guess to revisit when it lands.
