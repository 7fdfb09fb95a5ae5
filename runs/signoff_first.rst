First whole sign-off run on the routed base layout
==================================================

Two whole runs of ``signoff run signoff/mos.toml`` on 2026-12-23, on the
layout that ``make final`` builds from commit ``93e3e5d`` (RTL) with the flow
of commit ``205da7e``. The SRAM has only a typical timing view, so every
figure on a path through a bank is an estimate; sign-off applies a 10%
derate there.

First run (``-j 12``, 14.5 minutes)
-----------------------------------

28 checks passed. Two failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
            s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for mos: run once with --record, and commit it

The interface ignores address bits 1:0, so those four inputs drive nothing
by design; they are listed under ``[[allow]]`` with that reason. The IR check
passed at 0.08%, but it fed each met5 strap along its whole length, which
says little. The configuration now feeds each strap only at its west and
east ends, where the top-level grid continues it, which is what the plan
states.

Second run (``--record -j 12``, 13 minutes)
-------------------------------------------

::

    SIGNOFF PASS mos: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================================ ==========================================
figure                                       value
============================================ ==========================================
setup slack, worst (func, ss_100C_1v60)      +0.895 ns, working array read register to
                                             the rotation lane's partial products
hold slack, worst (ff_n40C_1v95)             +0.110 ns
recovery and removal, worst                  +4.017 ns and +1.160 ns
shift mode setup, worst                      +12.56 ns (scan_in to the first flop)
clock insertion delay, mean (ss)             3.44 ns
clock skew (ss)                              0.40 ns
clock slew at typical                        111.7 ps (limit 150)
port register skew (clk, ss)                 0.158 ns (limit 0.5)
static IR drop, ends fed                     VDD 0.381%, VSS 0.398% (limit 3%)
power, workload at tt_025C_1v80              98.6 mW (the SRAMs at 8 mW each)
standard-cell area                           586,410 um2
wire length                                  2.96 m, no signal above met4
router markers, opens, shorts                0, 0, 0
DRC (KLayout deck, 236 rules), LVS           clean, clean (SRAMs as black boxes)
coverage                                     98.4% of lines, 97.7% of branches
mutants caught                               28 of 30, and 19 of 20 in control logic
============================================ ==========================================

Some lines of the report::

    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
            note: 132 listed macro pins are held to the SDC's limits in place of their own
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 554 of 29635 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 36 points of power.sources; ...
    PASS  lvs          10 of 10 items passed
            note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)

The project's own checks passed on the same layout: ``make scan-sim``
on ``build/mos/final/mos.v`` (eight chains, 2,440 shifts at 40 ns) and
``make four-state`` (7,116 core cycles with no unknown control output).

Not covered by this run: the reduced-outline revision, the hand-off views,
and the timing of the SRAM paths at any corner other than the typical view
with its derate.
