Low-power revision: own checks on the first layout
==================================================

We ran the revision's own checks (``flow/lp_checks.mk``) one at a time on 4
threads, on the layout that ``make lp THREADS=8`` built at commit
``045ff1e``. The layout was copied into a build folder of its own with
release 1.3's base and patched sources beside it, and ``make
lp-layout-current`` found every stage current. The rules are those of
commit ``2670095``, and ``make equivalence-lp`` and ``make lp-check-clocks``
were run again at ``382428d`` with the same results. Every check but the
clock targets passes, and each bad case fails as it should.

Results
-------

======================== ====== ===============================================================
target                   result figures
======================== ====== ===============================================================
``equivalence-lp``       pass   equivalent in 32 s; a ``nand2`` of ``u_regs`` made a ``nor2``
                                differs at ``s_axi_rvalid`` (145 s); a 3 s budget ends undecided
``lp-scan-sim``          pass   8 chains of 1,222 or 1,223 flops, 9,778 flops, 2,454 shifts
``lp-four-state``        pass   reset run and all 12 bench runs, 0 assertions fired
``lp-write-back``        pass   first result word to header 141 cycles, last 70, as release 1.3
``lp-check-clocks``      fail   ``clk`` skew 0.748 ns, insertion 4.493 ns; ``axi_clk`` 4.187 ns
``lp-reset-report``      pass   core 355 and AXI 879 reset pins, recovery at ss +9.646 and
                                +9.976 ns, removal at ff +0.339 and +0.527 ns
``lp-noise``             pass   397 victims, worst 0.382 of the supply, 0 over margin
``lp-clear-arcs``        pass   into the slot records +0.741 ns at ss, +1.134 ns at ff
``lp-handoff``           pass   model sessions: setup +0.597, +4.078, +4.962 ns and hold
                                +0.323, +0.128, +0.052 ns at ss, tt and ff
``lp-check-models``      pass   0 faults of 674 at ss and at ff, at most +0.003 ns optimistic
``lp-sram-paths``        pass   read setup at ss +4.848 ns (column C), input hold at ff
                                +0.485 ns (data, column C); ``clk1`` tied 0 on all six
``lp-check-pins``        pass   344 pins equal to release 1.3's table, die line included
======================== ====== ===============================================================

The clock-pin slew at tt is the sign-off command's. ``signoff run
signoff/mos_lp.toml --only clocks`` passed its 16 items in 568 s, with
``clock_slew_ps`` 115.9 and ``clock_skew_ns`` 0.754. The clear-arc report's
line for the whole reset tree, which it prints and does not judge, reads
-0.206 ns at ss to ``irq`` through the clear arc of ``u_regs.irq``. The
derivative reads -0.252 ns and the 90 MHz grade -2.091 ns on the same line.

Clock targets
-------------

From ``build/mos_lp/clocks/clocks.rpt``::

  clk       9420 pins  insertion min 3.745  mean 4.068  max 4.493 ns  skew 0.748 ns
           earliest spare_g43_sdfxtp_0/CLK
           latest   u_arbiter.g_answer[3].word[30]$_DFF_P_/CLK
  axi_clk    358 pins  insertion min 3.928  mean 4.103  max 4.187 ns  skew 0.259 ns
           latest   u_regs.g_offset[4].word[10]$_DFFE_PP0P_/CLK
  macro clock pins tied, not clocked: clk1 at 0 on 6 macros

The tree is two to three buffer levels deeper than release 1.3's. The tree
builder reports a path depth of 9 to 11 (``build/mos_lp/cts/cts.log``),
against 7 to 8 in the base, because 77 clock gates now stand between the
root and most registers. The gates' clock pins are reached at 2.15 to 3.30 ns
at ss, where release 1.3's were reached at 1.68 to 2.24 ns. The path to
``u_arbiter.g_answer[3].u_gate`` passes seven buffers (``clkbuf_0_clk`` to
``clkbuf_leaf_14_clk``), and the branch behind that gate adds two more. Its
root ``clkbuf_0_u_arbiter__0004_`` (a ``clkbuf_8``) drives 0.193 pF at 0.35 ns
of slew and takes 0.508 ns, and its leaf ``clkbuf_4`` takes 0.471 ns.

The clock stage balanced the branches on placement wires, at 3.474 to
3.932 ns (``build/mos_lp/clock/clock.rpt``). The routed wires add 0.14 to
0.68 ns a pin, unevenly. By mean over the group, the arbiter's command gates
add 0.49 ns, the working array 0.44 ns, the answer gates 0.42 ns, the
register block's offset gates 0.34 ns and the scoring unit 0.14 ns. The route
stage's own extraction gives the same figures as the final one, so the ECO
stage did not move them. The ``axi_clk`` branch passes two gates in series,
the AXI4-Lite gate and then a gate of the offset table.

============================================ =============== ===============
at ss, routed                                release 1.3     ``mos_lp``
============================================ =============== ===============
``clk`` insertion, earliest and latest       3.074, 3.439 ns 3.745, 4.493 ns
``clk`` skew                                 0.364 ns        0.748 ns
``axi_clk`` insertion, latest                3.256 ns        4.187 ns
``axi_clk`` skew                             0.051 ns        0.259 ns
tree path depth                              7 to 8          9 to 11
clock pins of the clock gates                1.68 to 2.24 ns 2.15 to 3.30 ns
============================================ =============== ===============

The fix belongs to the tree and clock stages (``flow/cts.tcl`` and
``flow/lp_clock.tcl``): fewer levels above the gates, and a balance judged on
routed or globally routed wires rather than on placement wires. It was not
tried here, and the check stays failing until the layout is rebuilt.

Not run
-------

``make signoff-lp`` and the whole sign-off command were not run. The pin
table was compared with the copied release 1.3 hand-off table, which was not
rebuilt. ``make lp-path-classes`` was not run.
