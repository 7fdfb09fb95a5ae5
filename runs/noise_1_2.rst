Crosstalk noise on the release 1.2 layouts
==========================================

The router's repair at global route warned that switching neighbours could
move two or three trunk nets of the core reset tree by 0.65 to 0.69 of the
supply. A glitch on an asynchronous reset clears registers in operation,
and one on a clock net is a false edge, so we bounded the glitch on every
net of both reset trees and on every clock net above the leaves, on the
final layouts of both revisions rebuilt from commit ``4f6ae44`` (their DEFs
and netlists hash the same as release 1.2's, ``make metal-start``'s check).
Nothing in the layout was changed.

Method
------

``make noise`` and ``make east-noise`` run ``flow/noise_extract.tcl`` in
the layout tool on the final database, then ``scripts/spice_margins.py``
and ``scripts/noise_bound.py``:

* Extraction with the kit's calibre-derived OpenRCX rules, as the flow's
  own: the minimum rules for the edges at ff_n40C_1v95, read back into the
  timer with scan and test mode free, so that every net gets its fastest
  rise and fall at its driver; and the maximum rules with every coupling
  capacitor kept (threshold 0) for the SPEF that the bound reads.
* Victims: the nets named ``reset_tree_core_*`` and ``reset_tree_axi_*``,
  each synchroniser's output and its test-mode mux output (the tree root),
  and every clock net reached from the ``clk`` port through buffers,
  inverters and clock gates that is not a ``clknet_leaf_*`` net, the port
  net included (277 nets in the base, 235 in the reduced revision).
* Holder: the driver's output resistance from its Liberty view, the slope
  of delay (over ln 2) or of 20-80% transition (over ln 4) against load
  between the two largest loads, the larger over every arc and input slew,
  and the larger of ff_n40C_1v95 and ss_100C_1v60. A buf_12 pulls up with
  1,720 ohm and down with 788 ohm, a clkbuf_16 with 1,483 and 982 ohm. The
  ``clk`` port is held by the constraints' driving cell (buf_4).
* Bound: the victim's extracted RC network, with the holder as a resistor
  to the rail and the receivers' pin capacitance at ff, is solved exactly
  in its modes against each aggressor taken as a full-supply ramp in its
  20-80% transition time, injected through its coupling capacitors. The
  peaks of all aggressors are added at each receiver. An RC network's
  response to an injected current is never negative, so the sum bounds
  every alignment of the edges. A tie-cell output is the only aggressor
  taken as quiet. The wire resistance is in, node by node.
* Margin: NMH (held high, aggressors falling) and NML (held low, aggressors
  rising) at each receiver, from the unity-gain points of its first stage.
  The kit's CCS noise views give them at ss_n40C_1v60 and ff_n40C_1v95.
  Every pin whose first stage is an inverter (the buffers, the clock
  buffers and the SRAM's clock inputs, whose first stage is OpenRAM's
  ``pinv_0``) is also swept in ngspice at tt, ss, ff, sf and fs, at -40 and
  100 C and at 1.60 and 1.95 V. The smallest fraction of the supply over
  all of these is taken. The skewed corners decide: the buffers' NMH is
  0.55 at ss_n40C_1v60 but 0.43 at fs, 100 C, 1.60 V.

The held-high case is the one that matters for the resets, which are high
in operation. The bound mixes corners on purpose: edges at ff, holder at
ss, margin at the worst of twenty corners.

Checks of the method: on four victims the bound's share of the largest
aggressor agrees with an ngspice transient of the same RC network to four
digits (0.03531 against 0.03531 on ``sram_clock_05181``, 0.01720 against
0.01720 on ``reset_tree_core_level3_net49``). ngspice DC sweeps of buf_12's
first stage give NML 0.384 and NMH 0.553 at ss_n40C_1v60, against 0.396
and 0.535 from the CCS noise view.

Results
-------

``make noise east-noise -k THREADS=4`` at commit ``d8cd2b6`` on
2026-12-23 took 129 s and 132 s after the fault cases (4.5 minutes in all,
most of it in the margin sweeps). Bounds and margins are fractions of the
supply.

======================== ================== ================== ==================
class, held high         base bound         reduced bound      margin
======================== ================== ================== ==================
core reset tree          0.316 (level2_48)  0.298 (level2_41)  0.426
register-port reset tree 0.280 (level3_68)  0.216 (level2_57)  0.426
clock above the leaves   0.343 (SRAM clock) 0.294 (SRAM clock) 0.306
clk port net             0.032              0.009              0.400
======================== ================== ================== ==================

Held low, the worst are 0.214 and 0.202 (core tree), 0.200 and 0.126
(register-port tree) and 0.241 and 0.215 (clock), against NML 0.306 to
0.332. The trunk that the router named, ``reset_tree_core_level3_net49``
(buf_12, 221 fF, 62 fF of it coupling, 945 ohm of wire to its receiver),
has 0.268 held high. Its largest neighbours are met3 and met4 wires 1.1 um
away over 30 to 67 um, and none runs on its next track for more than
13 um.

Base::

    worst reset_core held high: 0.316 of Vdd on reset_tree_core_level2_net48 (its margin 0.426), least slack +0.110 on reset_tree_core_level2_net48
    worst clock held high: 0.343 of Vdd on sram_clock_05181 (its margin 0.306), least slack -0.037 on sram_clock_05181
    NOISE FAIL: 277 victims, worst bound 0.343 of Vdd held high (sram_clock_05181), 0.241 held low (sram_clock_05181), 1 over margin
    OVER-high: sram_clock_05181

Reduced revision::

    worst reset_core held high: 0.298 of Vdd on reset_tree_core_level2_net41 (its margin 0.426), least slack +0.128 on reset_tree_core_level2_net41
    worst clock held high: 0.294 of Vdd on sram_clock_06596 (its margin 0.306), least slack +0.012 on sram_clock_06596
    NOISE PASS: 235 victims, worst bound 0.298 of Vdd held high (reset_tree_core_level2_net41), 0.215 held low (clknet_2_0_0_clk), 0 over margin

Both reset trees pass in both revisions with at least 0.110 of the supply
in hand. The reset leaves, whose receivers are flop reset pins with CCS
noise margins only, have at least 0.233 in hand.

Over margin
-----------

One net is over, in the base: ``sram_clock_05181``, bank 0's SRAM clock
(``clk0`` of ``g_bank[0].u_bank.u_sram.u_macro``), driven by the clkbuf_16
``sram_clock_05180``. It has 133 fF, 56 fF of it coupling, and 741 um of
wire, 610 um of it on met3. Held high it reaches 0.343 against the SRAM
input's 0.306 (fs, 100 C, 1.60 V). 51 fF of its coupling and 0.313 of the
0.343 come from 45 met3 wires within 1.5 um, the SRAM's address and data
nets routed in the same corridor; 0.212 comes from the 24 of them on the
next track (0.38 um), the longest ``_1358_`` (28 um), ``net5163`` (17 um)
and ``net5148`` (12 um, 119 um within 1.5 um). Where these nets are
launched by the same clock edge they switch while the clock is high, which
is the case bounded. Either of these would bring it under the margin:

* twice the met3 spacing on the 610 um run (one free track each side),
  which takes most of the 0.212 from the next tracks;
* a supply shield on met3 on both sides of that run, or routing it on met4
  with its neighbours at 1 um or more.

At one consistent corner (holder, edges and margin all at ff) the same net
has 0.292 against 0.416, so the excess rests on the mixed corners. The
reduced revision's bank 0 clock ``sram_clock_06596`` has the same
corridor, 586 um on met3, and passes with only 0.012 in hand, so the same
change would give it room as well.

Fault cases
-----------

``make noise-cases`` runs before every noise run, on
``tests/cases/noise_trunk.spef``: a three-node buf_12 trunk with 30 fF of
coupling to a 300 ps aggressor. The target fails if any case comes out
otherwise::

    noise: tests/cases/noise_trunk.spef held by buf_12 passes: worst reset_core held high: 0.174 of Vdd on reset_trunk (its margin 0.535), least slack +0.361 on reset_trunk
    noise: a 50 kOhm holder is over margin as it should be: worst reset_core held high: 0.568 of Vdd on reset_trunk (its margin 0.535), least slack -0.033 on reset_trunk
    noise: a trunk without coupling is refused as it should be: NOISE ERROR spef: reset_trunk has no coupling capacitance

The bound exits 1 over margin and 2 on an error: a missing file, section,
victim, receiver or aggressor edge, an unparsed line, a net without
coupling, or caps that do not add up to the net's total.

Not checked
-----------

* Flop reset and set pins, the mux and the scan data pin have CCS noise
  margins at ss_n40C_1v60 and ff_n40C_1v95 only. Their first stage is not
  a lone inverter, so they were not swept at the skewed corners.
* Glitches are judged by DC margin, with no credit for their width and no
  propagation through the receiver.
* The holder is a linear resistor at the large-signal value, and the
  aggressors are ideal ramps at their driver's slope. Their own wire
  resistance, timing windows and logic correlation are left out.
* Coupling to other quiet nets counts as ground, with no Miller factor.
* No inductance, no substrate or supply noise, and no leaf clock net or
  data net was checked.
