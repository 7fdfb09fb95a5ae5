First placement of the real netlist and the outline that followed
=================================================================

Runs on 2026-12-22 with the first synthesis of the full RTL (commits
``1d2ee2f`` and ``be43d8c``), timed with ``constraints/mos_func.sdc`` at
ss_100C_1v60 with the SRAM's typical view, ideal clocks and placement
estimates, so the timing figures are estimates.

Cause
-----

Synthesis gave 42,165 cells (9,724 registers) and 0.480 mm2 of standard
cells against the plan's 0.38 mm2. Most of the difference is the eigensolver
(21,800 cells against 17,000 planned) and the memory side (15,600 against
12,200). On the first outline of 2,820 x 960 um the floorplan reported::

    [INFO IFP-0103] Total instances area:           2187687.890 um^2
    [INFO LPN-0111] In region channel_A: the cells, with padding, take 57590.23 um^2,
                    and the rows have 55820.00 um^2 beside taps ...
    [ERROR GPL-0301] Utilization 103.171 % exceeds 100% in region channel_A.

That is 52% utilisation by the specification's definition, and the register
block (2,600 cells) did not fit column A's channel beside the two banks'
pipelines.

Fix
---

The outline is sized from the placed cell area for 41%: 0.542 mm2 of placed
cells and 1.707 mm2 of macros give a core of 3.03 mm2. The die is
3,100 x 1,006 um (ratio 3.08). Its height puts the north banks' top edges
0.8 um above a multiple of 6.9 um and within one row of the core's north
edge, and widens the channel between banks from 101 to 149 um. The register
block is no longer fenced: the placer puts it beside the west pins. North
and south pins lie between die x 728 and 1,500 um, over the part of the
logic region that the reduced outline keeps.

Result
------

======================================= =============== ===============
figure                                  2,820 x 960     3,100 x 1,006
======================================= =============== ===============
utilisation (cells over core less SRAM) 52% (estimate)  42.2%
channel height                          101 um          149 um
placement                               GPL-0301        legal
setup WNS at placement                  not reached     +0.540 ns
hold WNS at placement                   not reached     +0.189 ns
reduced trial, logic-region density     not reached     64.7%
reduced trial, global-route overflow    not reached     0
======================================= =============== ===============

The worst setup path runs from the angle unit's sine register into the first
stage of the rotation lane's multiplier::

    Startpoint: u_jacobi.u_cordic.sine[10]$_DFFE_PP_
    Endpoint: u_jacobi.gen_lane[0].u_lane.sb_high[32]$_DFF_P_
      ... four full adders of the partial-product tree ...
                                        0.540   slack (MET)

The reduced trial moves columns B and C 155 um west, legalises and routes
globally::

    base: logic region 975.4 um wide, density 54.8%, overflow 0 tracks on 0 gcell edges
    reduced: logic region 820.4 um wide, density 64.7%, overflow 0 tracks on 0 gcell edges

Not checked here: the clock tree, routing, hold at the fast corner and the
reduced outline's density after the tree and repair, which add 7 to 10
points on sky130hd. 64.7% plus that growth is close to the 68% at which a
four-layer sky130hd block is known to route clean, so the reduced revision
stays a risk to measure after the base is routed.
