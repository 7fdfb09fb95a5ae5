Reduced outline: first ECO runs
===============================

The reduced revision ``mos_east`` is built by ``make east`` as an ECO on the
signed-off base layout (``build/mos/final/mos.odb``). ``flow/eco_east.tcl``
strips the fill and every signal wire, moves channels B and C and the gap
between them 155.02 um west (337 sites), closes the logic region between
columns A and B up towards column A in proportion (factor 0.839), rebuilds
the outline, macros, fences, taps, pins and grid with the base's own
``outline.tcl`` and ``grid.tcl`` on the shorter die, legalises and repairs.
The base's ``route.tcl`` and ``final.tcl`` then run unchanged on the result.
Runs of 2026-12-23 on the base layout that ``make final`` builds at commit
``08e8be0``, whose stage stamps matched the tree.

Fences dragged the base's repair buffers
----------------------------------------

The first build legalised with moves of up to 1.3 mm::

    29174 cells moved by legalisation
      1305.5 um  ANTENNA_40 (sky130_fd_sc_hd__diode_2) from 2873.2 440.6 to 1567.7 440.6
      1166.5 um  rebuffer970 (sky130_fd_sc_hd__inv_1) from 1087.9 522.2 to 2251.7 519.5
      1161.5 um  rebuffer971 (sky130_fd_sc_hd__inv_12) from 1090.2 525.0 to 2251.7 525.0

The outline script grows each channel fence from the netlist. On the base
that ran before repair, so the repair buffers of the routed base (an
inverter chain in the middle of the logic region, here) joined no fence.
Grown again on the routed netlist, channel C took them in and the
legaliser pulled them to its west edge. Channel C's antenna diode, which
has no output and so is never grown into a fence, was pushed out of the
channel into channel B.

Fix: before the fences are destroyed the script records each cell's group,
and after the outline script it takes out every member that the base did
not have and puts back every base member. The largest move fell to
16.9 um (average 0.8 um over 28,310 cells). The stage now stops when
legalisation moves a cell more than 40 um. A copy of the script without
the fix stopped there, as it should::

    Error: eco_east_no_members.tcl, 173 legalisation moved ANTENNA_40 by 1305.48 um, over 40 um

Frozen netlist
--------------

The resizer of the router may rebuild cones of logic and copy registers
during repair. The ECO stage sets ``set_opt_config -keep_logic 1
-keep_port_buffers 1 -copy_registers off``, which is stored in the
database, so the unchanged routing stage repairs by buffering and sizing
alone. Sign-off's ``frozen`` check (``logic``, ``pin_order``) against the
base's final DEF passed with 317 cells added, 169 resized and none
removed, and ``equiv`` passed against the synthesized netlist. The clock
tree was kept: its sinks moved by the same mapping as their registers, and
``clocks`` passed without a rebuild.

Results
-------

``signoff run signoff/mos_east.toml --only frozen,equiv,slack,electrical,routing``
passed all five checks at the first attempt (6.5 minutes). The whole run
(``-j 12``, 13 minutes) passed 30 checks, DRC, LVS, IR and goals among them,
and failed only the record::

    PASS  ir           2 of 2 items passed, 349 s
    PASS  drc          3 of 3 items passed, 762 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mos_east: run once with --record, and commit it
    SIGNOFF FAIL mos_east (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record needs one whole run with ``--record``, which writes the level's
row into ``runs/signoff.csv``. That has not been done, so the reduced
revision is not signed off yet.

``make east-handoff`` built the views, read them back, and
``scripts/compare_pins.py`` passed::

    compare_pins: PASS, 344 pins, east edge and its 2 pins moved by -155.020 um

The scan shift simulation passed on the reduced netlist (eight chains,
2,440 shifts at 40 ns). The project's clock report gives a skew of
0.491 ns on ``clk`` against its 0.5 ns limit (base 0.421 ns): the stream
buffer's registers, closed up towards column A, are now clocked 70 ps
earlier, while the latest sinks in the working array are unchanged.

=============================== =============== ===============
figure                          base            reduced
=============================== =============== ===============
die                             3,100 x 1,006   2,944.98 x 1,006
die area (um2)                  3,118,600       2,962,650
logic region A to B (um)        975.4           820.4
standard-cell area (um2)        586,410         588,787
utilisation (cells over core
less macros)                    44.3%           50.2%
setup slack, ss (ns)            +0.895          +0.689
hold slack, ff (ns)             +0.110          +0.120
global-route overflow (tracks)  185             1,644
router markers                  0               0
wire length (m)                 2.96            2.91
clock skew, clk, ss (ns)        0.421           0.491
=============================== =============== ===============

The overflow is counted against the derated capacity, as on the base, and
the detailed router closed with no marker. Timing models of the reduced
revision give setup +0.689 ns at ss and hold +0.008 ns at ff (base +0.893
and +0.002 ns). Every path through a bank rests on the SRAM's typical view
and is an estimate.

Recorded run
------------

A second whole run with ``--record`` (12.8 minutes) on the same layout::

    PASS  frozen       2 of 2 items passed
    SIGNOFF PASS mos_east: 30 passed; not applicable: rebuilt, levels, faults, record

IR drop 0.38% on VDD and 0.40% on VSS with the straps fed at their ends.
``runs/signoff.csv`` holds its figures beside the base's.
