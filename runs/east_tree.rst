Reduced outline: placement and clock tree rebuilt in the ECO
============================================================

The first reduced revision (run record ``east_first``) kept the base's clock
tree and closed the logic region up towards column A in proportion. It
signed off, but with 0.491 ns of skew on ``clk`` against the plan's 0.5 ns
and 1,644 tracks of global-route overflow against the base's 185. This run
changes ``flow/eco_east.tcl`` so that the logic is placed again and the tree
is built again inside the ECO. Run on 2026-12-23 from the working tree on
commit ``eb7cf9d`` (the ECO scripts uncommitted), on the signed-off base
layout ``build/mos/final/mos.odb``, into ``build/east_dev``.

Cause
-----

We binned the overflow of the first reduced route (``make east``,
``build/mos_east/route/congestion.rpt``) by region and by direction:

============================================ ========== ========== ==========
region                                       horizontal vertical   total
============================================ ========== ========== ==========
channel B, first 160 um from its west        872        8          880
logic region (591 of it at x 1,250 to 1,400) 265        499        764
============================================ ========== ========== ==========

By layer the router gave met1 505, met2 479, met3 632 and met4 28 tracks.
The same spots overflow in the base (149 tracks at the mouth of channel B).
The proportional close-up did not create them but made them worse.

* Mouth of channel B. The base's repair buffers on the nets from the logic
  region to banks 4 and 5 (``load_slew*``, ``max_cap*``, ``rebuffer*``,
  about 260 cells) are members of no fence. The legaliser keeps every cell
  that is not a member out of a fence, so they stand crowded in the 30 um
  mouth of channel B, where all their wires enter the channel together.
* Working array. The channel fences hold only 49,000 um2 of cells (18 to 19%
  of their area), so the logic region carries 524,000 um2 at 67% (the
  placer's figure), and the close-up by 0.839 left the array's densest
  gcells denser still. The nets there are the array's read muxes and the
  lane's operands (``u_jacobi``).

The clock skew came from the close-up too: the stream buffer's registers
moved west and were clocked 70 ps earlier, while the latest sinks in the
working array stayed where they were.

Change
------

``flow/eco_east.tcl`` now does the following.

* The old tree is removed right after the wires. A walk from the ``clk`` port through
  buffers and clock gates finds its 884 buffers (``clkbuf_*`` and
  ``sram_clock_*``), and the stage stops if the list is empty, holds any
  other name, or if any buffer is left after ``remove_buffers``.
* ``global_placement -incremental -timing_driven -routability_driven`` from
  the closed-up places, at the base's density of 0.60 (raised to 0.67 by the
  placer, which is what the region needs), with ideal clocks, the routing
  stage's layer reserve and the netlist left alone.
* Free cells that placement puts outside the logic region and the channel
  mouths are handled before legalisation. 104 cells placed over a bank (the
  SRAMs' tie cells and part of the register block, pulled towards pins
  beyond the bank) go back to their closed-up places. 338 cells placed in
  channel C or in the gap beside it join the nearest fence at the nearest
  point inside it.
* The tree is built as the base's tree stage builds it, from a copy of that
  stage in ``flow/east_cts.tcl``: SRAM clock pins off the net during the
  build, ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` with ``-max_skew
  0.4``, each SRAM clock pin behind a ``clkbuf_16`` beside its nearest
  clock gate, and the gated branches of the bank gates in their fences.
* The port budgets are read again against the new tree, and repair stays at
  buffering and sizing (``set_opt_config -keep_logic 1``, unchanged).

The stage stopped six times at the legaliser's 40 um limit while we found
where placement leaves cells outside the logic region. Each stop named the
cell, between 423 um (an SRAM tie cell placed over bank 0) and 1,017 um
(``max_cap6233``, placed in channel C and legalised back into the mouth of
channel B). No layout came out of those attempts. The run below is the first
that passed the stage, and it was not tuned further.

``make east-global-route`` (new, ``flow/east_global_route.tcl``) routes the
placed ECO globally with the routing stage's settings and times it on the
routes before the detailed router is started. Run on the first reduced
placement, it gives the routing stage's own overflow figure (1,644). It
stops if its overflow report lists an edge that it cannot read, which a
report in a changed format was seen to do.

Results
-------

On global routes, before detailed routing, the first revision (left,
``build/east_dev/global_route_first/summary.rpt``) and this run (right,
``make east-global-route EAST=build/east_dev``,
``build/east_dev/global_route/summary.rpt``) gave::

    overflow 1644 tracks on 1069 gcell edges      overflow 74 tracks on 73 gcell edges
    setup WNS ss 0.312 ns                         setup WNS ss 0.205 ns
    hold WNS ff 0.091 ns                          hold WNS ff 0.072 ns
    clk skew 0.544 ns                             clk skew 0.446 ns

Overflow was near the base's and timing met, so the run went on to detailed
routing and the final stage (``make east EAST=build/east_dev``)::

    overflow 74 tracks on 73 gcell edges, 273 on 265 after repair
    router markers 0
    antenna nets 0
    setup WNS 0.873 ns
    hold WNS 0.113 ns
    slew, capacitance and fanout violations 0

The clock report (``make check-east-clocks EAST=build/east_dev``,
``build/east_dev/final/clocks.rpt``)::

    clk       9367 pins  insertion min 3.267  mean 3.501  max 3.723 ns  skew 0.456 ns
    axi_clk    357 pins  insertion min 3.479  mean 3.588  max 3.660 ns  skew 0.180 ns

``signoff run build/east_dev/mos_east_dev.toml --only frozen,timing`` on a
copy of ``signoff/mos_east.toml`` whose files point at ``build/east_dev/final``
(report in ``build/signoff/east_dev``)::

    PASS  frozen       2 of 2 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=13.333 setup_slack_ns=1.1002 hold_slack_ns=0.11659 timed_endpoints=50906 exceptions=4 excepted_endpoints=0
    SIGNOFF PARTIAL mos_east_dev (not signed off): 9 passed; not run: lock, design, bench, [...]

All nine checks of the two groups passed (``frozen``, ``parasitics``,
``electrical``, ``corners``, ``slack``, ``clocks``, ``constrained``, ``sdc``,
``exceptions``). ``frozen`` counts 869 cells added, 479 removed and 2,014
resized against the base's final DEF: the old tree of 884 buffers went and a
new one of 456 came (444 from the tree builder and 12 beside the gates for
the SRAM clock pins).

In the table, "first" is the signed-off reduced revision (``make east``,
``build/mos_east``, and its recorded sign-off in ``build/signoff/mos_east``),
"tree" is this run (files in ``build/east_dev``, sign-off in
``build/signoff/east_dev``), and "base" the signed-off base (``build/mos``,
``build/signoff/mos``).

======================================= ========== ========== ========== ==========================================
figure                                  base       first      tree       source (tree)
======================================= ========== ========== ========== ==========================================
global-route overflow (tracks)          185        1,644      74         ``route/summary.rpt``
same, after repair                      158        1,530      273        ``route/summary.rpt``
setup slack, ss (ns)                    +0.895     +0.689     +1.100     sign-off ``setup_slack_ns``
hold slack, ff (ns)                     +0.110     +0.120     +0.117     sign-off ``hold_slack_ns``
clk skew, clock report (ns)             0.421      0.491      0.456      ``final/clocks.rpt``
clk skew, sign-off (ns)                 0.402      0.492      0.405      sign-off ``clock_skew_ns``
axi_clk skew, clock report (ns)         0.07       0.076      0.180      ``final/clocks.rpt``
clock pin slew at typical (ps)          111.7      113.7      136.7      sign-off ``clock_slew_ps``
clock tree buffers                      884        884        456        ``place/place.log``
standard-cell area (um2)                586,410    588,787    591,701    ``route/summary.rpt``
wire length (m)                         2.96       2.91       2.81       ``route/summary.rpt``
legalisation, largest move (um)         --         16.9       13.2       ``place/moves.rpt``
legalisation, average move (um)         --         0.8        1.4        ``place/place.log``
router markers                          0          0          0          ``route/summary.rpt``
======================================= ========== ========== ========== ==========================================

Global placement itself moved cells by 42.4 um on average and up to
1,013 um (the repair buffers that left the mouth of channel B for channel
C), which is the point of it. Of the overflow that is left, 63 tracks lie
in the logic region around the working array and 11 in channel B.

We keep the run: overflow is down to below the base's, setup slack is up by
0.41 ns, and skew on ``clk`` is back to the base's by sign-off's measure
(0.405 against 0.402 ns), with 44 ps in hand on the project's own 0.5 ns
limit instead of 9 ps.

Watch and unchecked
-------------------

* ``axi_clk`` skew rose from 0.076 to 0.180 ns and the worst clock-pin slew
  at typical from 113.7 to 136.7 ps, against sign-off's 150 ps. Both pass,
  but the slew has less margin than before.
* Overflow figures of different placements compare only roughly. On the
  base's own tree-stage database the global-route step of
  ``flow/east_global_route.tcl`` ended at 954 tracks
  (``build/east_dev/global_route_base/summary.rpt``), where the base's
  routing stage had ended at 185 after the router fell back to off-track
  upper layers. The first reduced route took that fallback as well; this
  run did not need it.
* Also run on ``build/east_dev/final/mos.v``: the equivalence proof against
  the RTL (``make equivalence EQ_NETLIST=build/east_dev/final/mos.v
  EQ_DIR=build/east_dev/equivalence_final``, proven in 18 s) and the scan
  shift simulation (``make scan-sim-run SCAN_NETLIST=build/east_dev/final/mos.v
  SCAN_DIR=build/east_dev/scan_tree``, eight chains, SCAN PASS).
* The pin comparison (``make check-east-pins EAST=build/east_dev``) passed::

      compare_pins: PASS, 344 pins, east edge and its 2 pins moved by -155.020 um

* Not run: the whole sign-off (DRC, LVS, antennas, grid, IR, power, goals,
  record and the rest), and the hand-off views other than the pin table, with
  their read-back. Paths through the SRAMs rest on its typical view and are
  estimates.
* ``build/mos_east`` still holds the first revision. The run is kept in
  ``build/east_dev`` only, and ``make east`` rebuilds the default folder
  from these scripts.
