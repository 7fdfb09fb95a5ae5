Angle unit alone at ss_100C_1v60
================================

We synthesised ``mos_cordic`` by itself and timed it before fixing the
rotation schedule, to learn how many doubled vectoring steps fit in one
cycle. The command was::

   tools/unit/cordic.sh

It runs synthesis twice against ``sky130_fd_sc_hd__ss_100C_1v60.lib`` with
the technology and cell LEF (4 threads), once for a balanced build and once
for speed, and times each netlist in OpenSTA (``sta``, 4 threads). The
timing run uses:

* a 13.333 ns clock with 0.4 ns setup uncertainty,
* 5% late and early derates,
* every flop replaced by its scan twin (``sdfxtp``, ``sdfrtp``, ``sdfstp``)
  with the scan enable held low, so the scan mux is on every data path,
* 1 ns input and output delays, because the pivot entries come from array
  flops and the pair goes to the lane's flops,
* 2.5 fF plus 2 fF a sink on every net, as there is no layout yet. This is
  about 15 um plus 12 um of met1 and met2 a sink, and it is pessimistic for
  a compact unit.

Synthesis was given 1.4 ns of uncertainty in place of 0.4 ns to leave room
for the derates and the scan muxes, which it does not see.

Results
-------

========== ======= ========= =========== ================ ===============
build      cells   registers area (um2)  vectoring loop   worst path
========== ======= ========= =========== ================ ===============
balanced   3,584   327       28,315      -2.45 ns         -2.63 ns
speed      5,424   327       36,815      +5.39 ns         +4.94 ns
========== ======= ========= =========== ================ ===============

The vectoring loop is the path from the ``x``, ``y`` and one-hot step
registers back to ``x`` and ``y``. In the speed build it arrives at 7.04 ns
against a required time of 12.43 ns::

   Startpoint: step_select[13]$_DFFE_PN0P_
   Endpoint: x[25]$_DFFE_PP_
        2    0.793    0.793 v step_select[13]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
       10    0.483    2.070 ^ _05862_/X (sky130_fd_sc_hd__buf_2)
        ...  26 more gates: shifter, carry-save level and prefix adder
                  7.041   data arrival time
         -0.400   12.933   clock uncertainty
         -0.506   12.427   library setup time

The worst path of the speed build is the setup cycle, from the ``apq`` input
through the subtract and the negation into ``y`` (4.94 ns of slack).

The balanced build is met by the synthesis estimate (0.03 ns to spare), so
synthesis trades time for area and builds every adder as a ripple chain. The
timer with our heavier wires then finds the loop at 14.85 ns and the
diagonal sum ``(sum + r) >>> 1`` at 15.04 ns::

   Startpoint: length[0]$_DFFE_PP_
   Endpoint: diagonal_high[25]$_DFFE_PP_
        2    0.497    1.372 ^ _3488_/COUT (sky130_fd_sc_hd__fa_1)
        2    0.847    6.248 v _3502_/COUT (sky130_fd_sc_hd__fa_2)
        2    0.791    9.964 v _3512_/X (sky130_fd_sc_hd__maj3_2)
                 15.035   data arrival time
                 -2.626   slack (VIOLATED)

Two earlier versions taught us where the time goes. With a binary step
counter decoded in front of the shifters, the loop missed by 1.3 ns even by
the synthesis estimate: the decode alone took 2.7 ns at a fan-out of 63. The
step is now a one-hot register, and each shifter is one AND-OR level. The
length multiply by 96667 in one cycle also missed. It is now ``3 x`` and
``5 x`` in one cycle and ``3 x (2^15 - 2^9 - 2^5) - 5 x`` in the next, and
the diagonal update has its own two stages.

Decision
--------

* One doubled step a cycle, 18 cycles for the angle. The loop takes 7.0 ns
  with fast adders, so a second step in the same cycle would need about
  13 ns and cannot fit in the 12.4 ns left.
* The lanes start in the cycle after the last step. A rotation takes 37
  cycles with one lane: pivot read 1, setup 1, steps 18, then 14 pairs and
  3 cycles of lane latency.
* Synthesis of the block must keep the adders of the loop fast. A balanced
  build with only the real 0.4 ns of uncertainty makes them ripple chains
  that fail at our wire estimate. The block's synthesis needs a speed goal
  or a larger margin on this unit. We measured this only on the unit, not
  after placement.

Not checked
-----------

Hold, the fast corner, real wires after placement and clock skew were not
checked. The input and output delays are guesses, so the setup-cycle paths
from ``app``, ``aqq`` and ``apq`` are only as good as the 1 ns assumed for
the array's pivot registers.

Guard bits in the cosine and sine pair
--------------------------------------

The pair now steps in 22 bits from ``round(2^20 / K) = 636751`` and is
rounded to 18 bits after the last step. The loop registers ``pair_cosine``
and ``pair_sine`` grew by four bits, and the 18-bit ``cosine`` and ``sine``
became registers of their own, loaded at the edge that ends the last step
from ``next[21:4] + next[3]``. The increment hangs off the pair's adder and
does not feed back, so the loop keeps one carry-propagate adder and the
rotation keeps its 37 cycles. We reran the same script with the same
settings, writing into a scratch folder::

   CORDIC_BUILD=build/precision/cordic tools/unit/cordic.sh

The timing script now also reports the path into the rounded pair.

========== ========= ======= ========= =========== ============ ========== ==========
build      pair      cells   registers area (um2)  vectoring    rounded    worst path
                                                   loop         pair
========== ========= ======= ========= =========== ============ ========== ==========
balanced   18 bits   3,584   327       28,315      -2.45 ns                -2.63 ns
balanced   22 bits   3,964   371       31,172      -2.54 ns     -2.88 ns   -3.19 ns
speed      18 bits   5,424   327       36,815      +5.39 ns                +4.94 ns
speed      22 bits   6,022   371       40,934      +4.98 ns     +4.81 ns   +4.35 ns
========== ========= ======= ========= =========== ============ ========== ==========

The 44 new registers are the eight guard bits and the two 18-bit outputs.
In the speed build the loop arrives at 7.44 ns and the rounded pair at
7.62 ns::

   Startpoint: step_select[15]$_DFFE_PN0P_
   Endpoint: cosine[13]$_SDFFE_PP0P_
       28    0.636    1.886 ^ _05997_/X (sky130_fd_sc_hd__clkbuf_8)
        ...  shifter, the pair's adder and the increment
                  7.619   data arrival time
                 12.430   data required time
                  4.811   slack (MET)

The worst path of the speed build is again the setup cycle, from ``aqq``
into ``y`` at 8.04 ns. That logic did not change, so the 0.6 ns it lost
against the first run is synthesis taking a different structure, not the
pair. In the balanced build the setup path, the loop and the rounded pair
all miss by 2.5 to 3.2 ns, as before, so the conclusion stands that this
unit needs a speed goal.

We also tried the rounding as a carry-save level that adds the constant 8
to the step's two operands with a second 22-bit adder beside the pair's
own. It was faster (rounded pair at 6.85 ns) but cost 406 more cells and
2,536 um2 in the speed build, with time to spare either way, so we kept
the increment.

The hold check, the fast corner and real wires are still unchecked, as for
the first run.
