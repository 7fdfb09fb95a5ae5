Register-port reset clear arcs, release 1.7
===========================================

At the assertion of the register-port reset, ``u_clock_reset.u_axi_reset``'s
second stage falls on an ``axi_clk`` edge, and the fall runs through the
test-mode mux at the tree's root, the planned buffer tree and the clear pin of
``u_regs.irq`` to the ``irq`` port, which has the east budget of 6.7 ns on
``clk``. The clear-arc report times that path and every other path through a
clear or preset arc of the tree's 878 flops. On the released layouts it failed
in three levels and passed in the base.

Paths as released
-----------------

Each stage of the worst path through ``irq``'s clear arc at ss, from
``make clear-arc-paths`` (``flow/clear_arc_paths.tcl``) on the released
layouts and their own parasitics, rebuilt from commit ``3c1cd57``. Times are
in ns, wire in um of Manhattan distance between the pins.

=====================================  ========  ========  ========  ========
stage                                  mos       mos_east  mos_fast  mos_lite
=====================================  ========  ========  ========  ========
``axi_clk`` at the synchroniser        3.208     3.603     3.669     3.385
synchroniser clock to Q                0.665     0.689     0.707     0.692
root mux (mux2_1)                      0.808     0.802     0.815     0.810
tree after the mux                     1.467     1.415     3.210     1.447
tree buffers on the path               4         4         9         4
tree wire on the path                  451       424       2,608     404
clear arc of ``irq``'s flop            0.664     1.015     0.731     0.563
``irq``'s flop to the pin              2.038     2.084     0.389     2.760
flop to pin distance                   2,261     2,150     18        2,023
arrival                                8.852     9.607     9.521     9.658
``clk`` at the budget's reference      2.789     2.988     3.256     3.096
required                               9.105     9.301     7.430     9.407
slack                                  +0.253    -0.306    -2.091    -0.252
=====================================  ========  ========  ========  ========

The required time is the clock edge (13.333 ns, or 11.111 ns in the grade)
plus the capture clock's network and its reconvergence credit, less the
uncertainty and the 6.7 ns budget. The pictures
(``doc/pictures/clear_*_released.png``, made by ``make clear-eco-pictures``)
mark the synchroniser in green, each cell of the path in yellow, ``irq``'s
flop in red and the ``irq`` port in white, over the die and its banks.

.. image:: ../doc/pictures/clear_mos.png
.. image:: ../doc/pictures/clear_fast_released.png

Why the same RTL passes in the base
-----------------------------------

* **mos_east.** The tree and the output path are as in the base. The layout's
  own repair, after the reduced outline was placed again, gave ``irq``'s flop a
  buf_2 451 um away as its load, so the clear arc takes 1.015 ns against
  0.664 ns. ``axi_clk`` also reaches the synchroniser 0.196 ns later against
  ``clk``'s reference than in the base. The two cost 0.55 ns, against the base's
  0.253 ns of slack. The fix must gain 0.306 ns.
* **mos_lite.** The flop sits in the register block as in the base, 2,023 um
  from the pin, but its output reaches the pin through four small inverters,
  one of them driving a span of 1,265 um, which takes 2.760 ns against the
  base's 2.038 ns. The clocks give back 0.13 ns. The fix must gain 0.252 ns.
* **mos_fast.** The grade's clock stage places ``irq``'s flop beside its pin,
  so that ``clk`` to ``irq`` meets the budget at 90 MHz. The reset must then
  cross the die: the tree reaches the flop through five levels and four
  repeaters over 2,608 um, 3.210 ns after the mux. At 11.111 ns only
  4.411 ns remain after the east budget. The fix must gain 2.091 ns.
* **mos_fast, active sets.** ``u_regs.set_floor_shift[4]``, ``[9]`` and
  ``set_criterion[0]`` sit beside the root mux, yet their set and clear pins are
  reached through all five levels of the tree (1.70 ns from the mux, 610 um
  of wire up and down the register block). Behind them the scoring logic takes
  5.8 to 6.1 ns, and 22 paths missed by up to 0.230 ns.

The grade's path can be closed by buffering. Its fixed parts are the clock
difference at launch (3.669 less 3.256 and the 0.095 ns credit, 0.318 ns),
the synchroniser (0.707 ns), the mux (0.815 ns), the clear arc (0.731 ns)
and the port buffer (0.389 ns), 2.960 ns in all against the 4.078 ns that the
budget and the uncertainty leave. That leaves 1.118 ns for the 2,270 um from
the mux to the flop, about the delay of three buf_16 spans of 750 um on met3.
So no RTL change was needed, and ``fast/rtl.patch`` stays as released.

The late change
---------------

A stage of its own (``flow/clear_eco.tcl``, ``flow/clear_eco.mk``) reads each
level's released routed database, rebuilt from the committed files and checked
by hash against its release's final DEF and netlist
(``eco/clear_arcs/released.sha256``, from the release 1.6 run of ``fc188b0``).
It applies the level's change list (``eco/clear_arcs/``), legalises only the
new, resized and moved cells, with the fill cleared within 10 um of them, routes
only the nets that the change touches, fills again and checks that no other
cell differs from the release. Change lists were tried first at placement
estimates (``make mos_fast-clear-eco-trial`` and so on).

* **mos_east.** ``irq``'s clear pin moves from the tree's first level to its
  third (``reset_tree_axi_level3_buffer62``, 114 um away), which takes two
  buffers off the path. Only metal and vias change; 2 nets are routed again.
* **mos_lite.** Likewise onto ``reset_tree_axi_level3_buffer71``, 193 um away.
  The gated clock nets of banks 0 and 1 are routed again with double spacing
  (see the noise figures below); 4 nets in all, metal and vias only.
* **mos_fast.** Three of the active sets' set and clear pins move onto the
  tree's top buffer (``reset_tree_axi_level5_buffer78``), beside them, and
  ``set_floor_shift[9]``'s onto the second level, 80 um away. One buf_16
  (``clear_eco_irq_1`` at x 1,980 um, in column B's channel band) carries the
  reset from the top buffer to ``irq``'s flop in two spans of about 1,130 um,
  and the four repeaters and the first-level buffer that fed ``irq`` alone are
  removed. The root mux becomes a mux2_4
  (0.24 ns faster on every branch). ``irq``'s flop drove a buffer 250 um west,
  which slowed its clear arc; that buffer moves beside the flop, and the port
  buffer becomes a buf_4. 4 cells changed, 5 removed and 12 nets routed
  again.

Trials on placement estimates for the grade, each against the released
layout's estimate of -1.797 ns at ``irq``:

=================================================  ==========
change list                                        ``irq``
=================================================  ==========
sets moved, two buffers, old repeaters removed     -0.377 ns
and mux2_4, sdfrtp_4 flop, buf_4 port buffer       -0.071 ns
mux2_4, buf_4, the flop's load buffer moved        +0.417 ns
as above with mux2_8 and a sdfxtp_4 synchroniser   +0.302 ns
as above with mux2_2                               +0.320 ns
third list with three buffers in spans of 560 um   +0.227 ns
third list with one buffer in spans of 1,130 um    +0.590 ns
=================================================  ==========

The larger flop and mux are slower at these light loads. Routed and
extracted, the third list gave +0.061 ns at ``irq`` and the one-buffer list
+0.157 ns, so the latter was kept. The first routed layout also failed the
sign-off DRC (ct.1_b, twice, at 844.91 531.6): on the top buffer's net the
router set a contact on ``set_floor_shift[9]``'s set pin across one of the
sdfstp cell's own. A sdfstp_1 in its place kept the fault, and moving that
pin to the tree's second level removed it, which the kit's deck showed on a
2,320 by 140 um clip of the channel band and register block before the whole
run (the fault found on the first layout as a check of the clip). The first trial also showed the second buffer legalised back beside
the first, since the legaliser keeps non-members out of the channel's fence;
the stage now lets a new buffer join the fence it is placed in.

Paths after the change
----------------------

From ``make clear-arc-paths-changed`` and the clear-arc reports
(``make east-clear-arcs``, ``fast-clear-arcs``, ``lite-clear-arcs``) on the
changed layouts:

=====================================  ========  ========  ========
stage                                  mos_east  mos_fast  mos_lite
=====================================  ========  ========  ========
root mux                               0.802     0.576     0.810
tree after the mux                     0.734     1.405     0.766
clear arc of ``irq``'s flop            1.036     0.608     0.631
``irq``'s flop to the pin              2.084     0.307     2.760
slack at ``irq``, ss                   +0.353    +0.153    +0.362
worst slack of the tree, ss            +0.353    +0.153    +0.362
worst slack of the tree, ff (min)      +1.021    +0.796    +0.906
active sets to ``u_score``, ss         n/a       +1.243    n/a
=====================================  ========  ========  ========

Every path through a clear or preset arc of the tree meets its budget at ss
and ff on all three layouts, so their rows left ``runs/open_steps.txt``. The
grade keeps 0.153 ns at ``irq``, the least of the five levels.

.. image:: ../doc/pictures/clear_fast_changed.png

Bank clock noise in the derivative
----------------------------------

The noise bound (``make lite-noise``) kept only 0.023 of the supply inside the
receiver's margin on bank 0's gated clock net ``g_bank[0].u_bank._0033_``:
21.7 of its 44.1 fF was coupling, mostly to the bank's own address and data
nets beside it (``g_bank[0].u_bank.u_sram._056_``, ``net539``, ``net4464``),
driven by the gate's sdlclkp_4 with a holding resistance of 4.5 kOhm. The late
change routes bank 0's and bank 1's gated clock nets again with the double
spacing rule that the flow already gives the SRAM clock nets.

==============================  ==============  ==============
net (held high, ss)             released        changed
==============================  ==============  ==============
bank 0 gated clock, coupling    21.7 fF         14.9 fF
bank 0 gated clock, margin      +0.023          +0.141
bank 1 gated clock, margin      +0.068          +0.148
worst clock or reset net        +0.023          +0.056
==============================  ==============  ==============

The worst net is now ``reset_tree_core_level2_net57`` (+0.056), which the
change does not touch.

Each changed netlist is proved equivalent to its release's final netlist
(``make equivalence-east-clear``, ``equivalence-fast-clear``,
``equivalence-lite-clear``: EQUIVALENT, 4 s each).
