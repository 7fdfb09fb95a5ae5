Placement: channel fences that take only registers
==================================================

Runs on 2026-12-22 with the development netlist, timed with
``constraints/mos_func.sdc`` at ss_100C_1v60 and the SRAM's typical Liberty
(placement estimate, ideal clocks), so the timing figures are estimates.

Cause
-----

The first placement put the register block and the bank-side registers in the
channels by name. Flat synthesis names registers after their module but not the
gates, so the gates that feed those registers stayed in the logic region and
about 500 um of wire ran from each gate to its register. The channels then
overflowed and the router spilled over the SRAMs. The congestion report put
most of the overflow over columns A and B and in channel A::

    ('macroA', 'Horizontal') 5365 edges, 22617 tracks
    ('channelA', 'Horizontal') 884 edges, 15021 tracks

Two other tries did not help: routability-driven placement (overflow 78,669
tracks, WNS -2.43 ns) and west pins held to +/- 75 um of the channel centre
(66,135 tracks).

Fix
---

Each fence now grows through gates whose loads all lie in it already, the
column's SRAMs included, and stops at registers (``grow_fence`` in
``flow/procs.tcl``). Channel A took in 3,103 gates, B and C 1,054 each.

======================== =========== =============== ===============
run                      setup WNS   overflow, base  overflow, reduced
======================== =========== =============== ===============
registers only           +0.06 ns    66,209 tracks   68,806 tracks
fences grown, first      +1.18 ns    712 tracks      2 tracks
fences grown, rebuild    +1.18 ns    0               0
======================== =========== =============== ===============

Overflow is the congestion report's sum of missing tracks after global routing
on met1 to met4 with no layer adjustment. The first run with grown fences and
the clean rebuild had the same settings and differ only in the floorplan's
rebuild. We could not tell why, and two later reruns of the same checkpoint gave
0 and 0.

After the fix
-------------

- Setup WNS +1.177 ns, TNS 0, on ``frame_sync`` to ``u_slots``: the east pin is
  1.3 mm from the logic, so its input wire alone takes 0.77 ns.
- Hold WNS -0.579 ns, a removal check from ``rst_n`` into the development
  netlist's synchroniser, which has a reset of its own. The real synchroniser
  has none.
- Utilisation 42.3% (cells 389,305 um2 over core less macros), taps 1.5
  points more. Legalisation moved one cell 1,368 um, which we have not traced.
- Eight chains of 796 or 797 flops; the floorplan check passed.
