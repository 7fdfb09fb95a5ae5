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

The reduced revision is 155 um shorter at the east edge. Its north, south and
west pins keep their coordinates, and its east pins keep their order and
spacing and move with the edge.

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

Each revision is to be delivered with its GDS, netlist, parasitics, LEF,
timing models for the slow, typical and fast corners, and the pin order.
None of these views has been built yet; the status is in the README.
