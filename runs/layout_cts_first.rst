Clock tree: buffer family and the SRAM clock pins
=================================================

Runs on 2026-12-23 from the placement of the 3,100 x 1,006 um outline
(9,724 registers, 37 clock gates, six SRAMs with ``clk0`` and ``clk1`` on
``clk``). Timing is at ss_100C_1v60 and ff_n40C_1v95 with placement
estimates and the SRAM's typical view, so the figures are estimates.

Cause
-----

With ``-max_skew 0.2`` and the builder's own choice of cells, the tree was
built from the plain buffer family, ten levels deep::

    [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree
                    keeps to the families of sky130_fd_sc_hd__buf_1. -buf_list names other cells.
    [WARNING CTS-0946] These families add 29 % to the latency of the tree.
    [INFO CTS-0901]  Latency 2773.0 - 5812.2 ps, skew 3039.3 ps, largest slew at a register 412.0 ps
    [WARNING CTS-0928] By the timer the registers of clk lie 3471.2 ps apart

The builder also reported that a limit of 0.2 ns left it no room
(CTS-0911 asked for about 0.36 ns), so the limit did not bind.

The first way of hanging the SRAM clock pins back on the tree took the
nearest ungated leaf. No ungated register sits near a bank, so those leaves
were 0.15 to 1.8 mm from the macro pins.

Fix
---

- The tree is built from ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` with
  ``-max_skew 0.4``.
- Each SRAM clock pin joins the net that clocks the nearest clock gate, which
  for ``clk0`` is its own bank's gate in the channel (0.1 to 0.7 mm). The
  macro is then clocked about as early as the gate, some 1.5 ns ahead of the
  bank's registers. That costs setup on the short command paths into the
  macro and gives it back on its read data.

================================ ================= =================
figure                           plain buffers     clkbuf family
================================ ================= =================
latency at ss (builder's figure) 2.77 to 5.81 ns   3.45 to 4.13 ns
skew (builder's figure)          3.04 ns           0.68 ns
register spread, timer, clk      3.47 ns           1.06 ns
================================ ================= =================

The unit groups, the 25 array groups and the AXI4-Lite registers all land
within 3.66 to 3.88 ns at ss. Banks 4 and 5 in column C arrive 0.5 ns later
(4.33 ns), since their gates sit 1.5 mm from the root. We have left that, as
their paths have over 4 ns of slack. With the port buffers of the later
runs the builder reports 2.79 to 3.86 ns and 1.07 ns of skew.

Gated branches outside the fences
---------------------------------

After routing, our own extraction at the typical corner with the kit's
nominal rules put 674 register clock pins over sign-off's 150 ps, all behind
the six bank gates. The legaliser had moved the root buffer of each bank's
gated branch out of the channel fence, since clock buffers join no group::

    g_bank[4].u_bank.u_gate.u_cell  2432480 516800 sky130_fd_sc_hd__sdlclkp_4
    clkbuf_0_g_bank_4__u_bank__033_ 1718560 516800 sky130_fd_sc_hd__clkbuf_8

Moving it back alone did not hold. Every clock buffer behind a fenced gate
now joins that gate's fence at the centre of its loads, and each SRAM clock
pin gets a ``clkbuf_16`` beside its gate, so the macro's wire no longer
loads the gates' clock nets.

=========================================== ========== ==========
figure                                      before     after
=========================================== ========== ==========
GCLK slew at ss, banks 4 and 5 (estimate)   0.67 ns    0.11 ns
gate CLK slew at ss, worst (estimate)       1.13 ns    0.34 ns
clock pins over 150 ps at typical (routed)  674        4
worst clock-pin slew at typical (routed)    0.68 ns    0.24 ns
=========================================== ========== ==========

The four left are SRAM clock pins, three of them ``clk1`` on the die-edge
side of the macro, 0.5 to 1.1 mm from any gate. At ss after routing the
9,724 registers arrive 3.36 to 3.78 ns after the root (mean 3.51 ns), the
AXI4-Lite registers among them 3.51 to 3.58 ns (mean 3.54 ns), so the gated
branch is balanced with the core branch. The SRAM clock pins arrive 2.2 to
2.9 ns, ahead of the registers as intended.

Not checked
-----------

Sign-off's clocks check was not run. The typical-corner figures above come
from our own extraction of the final database.
