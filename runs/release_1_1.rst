Release 1.1 runs
================

Release 1.1 adds spare-cell islands and decap fill to both revisions, puts
the port buffers of the west and east pins at their pins, and makes the
four-state bench runs pass. The RTL's synthesized netlist is unchanged
(byte-identical). The runs below were made on 2026-12-23 at 8 threads
unless a thread count is given, in the working folder, each from the stage
that changed.

Decap and fill
--------------

The routing stage filled the free space with decap before bare fill. The
first run stopped in the placement check::

    [ERROR DPL-0033] detailed placement checks failed during check placement.

55 padding failures, each a decap cell abutting a tie cell (conb_1 keeps one
site clear on each side). The filler command ignores the padding, which fill
cells are exempt from and decap is not. Decap beside a tie cell is now
replaced by fill. With that, the base (release 1.0 placement, 4 threads)
routed as before, and the sign-off command's layout and deck checks passed
(``--only placement,macros,grid,routing,antenna,power,ir,drc,lvs``):

====================== ============ ============
figure                 1.0          with decap
====================== ============ ============
decap cells            0            55,635
decap area             0            588,738 um2
power, workload        98.6207 mW   98.6209 mW
leakage                0.10658 mW   0.10676 mW
IR drop, worst rail    0.40%        0.40%
DRC, LVS, antenna      clean        clean
====================== ============ ============

Port buffers at their pins
--------------------------

The new optimism bound of the model comparison (20 ps, see the integration
notes) failed release 1.0's views: 21 and 3 faults on the base at ss and ff,
23 and 1 on the reduced revision, the largest ``frame_sync`` hold at ss,
0.161 ns optimistic. ``frame_sync``'s port buffer sat 1.38 mm from its pin,
because a buffer that is not a member of channel C's fence is legalised out
of it, and the model lumps the wire into the pin's capacitance. The tree
stage now makes each port buffer within 50 um of a fence a member of it.
On the base with decap (4 threads) the model check passed with 0 faults at
both corners, the largest optimism +0.003 ns, and the model session's fast
hold rose from +0.002 to +0.052 ns.

Electrical repair
-----------------

With the port buffers moved, the routed base had one slew violation at
exactly the 1.5 ns limit, on a leaf of the scan enable's tree. The timer
gives no slew on nets held by case analysis, so the routing stage's repair
now lifts the case on ``scan_en`` and ``test_mode`` while it repairs slew
and load. With the spare islands in, the base then routed with 35 (no lift)
or 10 (with the lift, 5 threads) violations, among them nets from channel C
to the arbiter that ran 1.8 mm unbuffered (1.74 ns of slew) and a net of
880 um into channel B that read 25% more load extracted than estimated.
Two causes were found and fixed:

* Repair buffers join no fence, and the legaliser moves every cell that is
  not a member out of a fence, so repeaters that repair placed in channel B
  ended at the logic region's edge. A buffer that repair leaves inside a
  fence's box now joins that fence (113 buffers at the placement stage).
* Timing repair sizes and adds cells after the electrical repair, so the
  electrical repair runs again behind it, and it keeps 40% of each slew
  limit and 30% of each capacitance limit in hand (30% and 20% before).

A first attempt moved every buffer whose loads all sat in one fence to the
centre of those loads. It pulled whole repeater chains of the bank buses
into the channels and left 564 violations; it was dropped.

Clock skew
----------

With the spares in, the routed base had 0.508 ns of ``clk`` skew against
the plan's 0.5 ns. The arrivals by leaf (``make check-clocks`` and a dump
of every register's arrival) showed eleven free-running leaves next to the
root and three gated groups of the working array, about 480 flops, at 3.105
to 3.139 ns, and every other register at 3.2 ns or later (latest 3.613 ns,
bank 1). Setting the tree builder's skew limit to 0.3 ns changed nothing.
The placement estimate at the tree stage read the same leaves as the
earliest (2.85 ns) but the gated banks up to 0.8 ns late, so early leaves
are judged against the median leaf: those more than 0.2 ns ahead of it get a
clkbuf_2 in front (21 of 442). Routed skew 0.299 ns.

The reduced revision's rebuilt tree had 0.701 ns, then 0.589 ns with the
same trim (12 of 334 leaves). There banks 4 and 5 came 0.15 ns after every
other register: their gates' clock net was driven by a clkbuf_4 with the
SRAM clock buffers on it, 0.6 ns of slew. Those nets now get a clkbuf_16:
0.442 ns. A partial sign-off run then failed the clock-pin slew at tt on two
arbiter registers (158.9 ps against 150 ps), behind a leaf that spanned
425 um with a clkbuf_8; leaves spanning more than 300 um get a clkbuf_16.

The first clean release run then stopped in the reduced revision's model
check: 10 optimistic faults at ss, up to +0.045 ns on ``s_axi_wdata[5]``
hold. The ECO's incremental placement had pulled the west port buffers up to
690 um into channel A (``s_axi_wdata[5]``'s port net was 806 um long). The
ECO now puts each port buffer back beside its pin. Done before the tree, it
changed the tree's placement enough for 0.58 ns of skew and 4.03 ns of
insertion (bank 1's gated branch late), so it follows the tree; the ECO's
repair also lifts the case on the scan enable, whose nets into channel C
reached 1.60 ns with the buffers moved. Then the model check passed with
0 faults, clk skew 0.450 ns, and the command's clocks, slack, electrical
and frozen checks passed on the reduced layout.

Reset distribution
------------------

``make reset-report`` (new) gives each reset domain's arrival at its reset
pins behind the synchroniser, recovery and removal slack and the worst slew,
one corner a session, on the routed layout. Release 1.0 (its release build)
and release 1.1 (the working build equal to the release run), both still
buffered by repair:

=============== ============ ========== ================ ======== ======== =========
domain, corner  release      buffers    after stage2, ns spread   recovery removal
=============== ============ ========== ================ ======== ======== =========
core, ss        1.0          47         1.84 to 8.40     6.56     +3.87    +1.32
core, ss        1.1          36         2.04 to 8.11     6.08     +4.22    +1.42
core, ff        1.0                     0.65 to 2.89     2.24     +9.80    +0.47
core, ff        1.1                     0.73 to 2.74     2.02     +10.00   +0.46
axi, ss         1.0          39         1.65 to 3.74     2.10     +8.62    +1.21
axi, ss         1.1          66         1.00 to 6.27     5.26     +7.57    +0.67
axi, ff         1.0                     0.58 to 1.28     0.70     +11.42   +0.38
axi, ff         1.1                     0.36 to 2.08     1.72     +11.17   +0.21
=============== ============ ========== ================ ======== ======== =========

A planned tree for each reset (clusters of at most 16 pins within 150 um,
four levels of buf_8, buf_12 and a buf_16 root, dont_touch, grouped by
fence) was built as a trial on the release 1.0 flow at 4 threads. It brought
the core reset to 1.72 to 2.44 ns after stage2 at ss (spread 0.72 ns,
recovery +9.71 ns, removal +1.40 ns) and the register-port reset to 1.91 to
2.54 ns (removal +1.47 ns at ss, +0.48 ns at ff). The trial's route stage
stopped on 19 slew violations of the scan enable into channel C, and its
clk skew was 0.575 ns; the fixes above for both came later and the trial
was not run again with them, so the trees are not in release 1.1.

Release run
-----------

``make signoff RECORD=1 THREADS=8`` on a new clone of commit ``aaec7f7``
with ``build/`` linked to an empty folder. It took 4,128 s (69 minutes):
every stage of both revisions, the proofs, the project's checks, and for
each revision a recording run and then a release run of the command. An
earlier start on commit ``2fda3ca`` was stopped by hand after its base
stages, once the reduced revision's model check was seen to fail in the
working build (above). The run printed, among the rest::

    FOUR-STATE PASS
    bench-four-state: 11 runs, 0 failed, 9 s
    SCAN PASS: 8 chains, 2452 shifts at 40.0 ns
    clk       9417 pins  insertion min 3.297  mean 3.400  max 3.596 ns  skew 0.299 ns
    axi_clk    357 pins  insertion min 3.364  mean 3.450  max 3.526 ns  skew 0.162 ns
    compare_models: PASS mos ss_100C_1v60, 674 checks compared, 0 faults
    compare_models: PASS mos ff_n40C_1v95, 674 checks compared, 0 faults
    SIGNOFF PASS mos: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mos: 30 passed; not applicable: frozen, rebuilt, levels, faults
    clk       9417 pins  insertion min 3.205  mean 3.509  max 3.655 ns  skew 0.450 ns
    axi_clk    357 pins  insertion min 3.515  mean 3.542  max 3.577 ns  skew 0.062 ns
    compare_models: PASS mos_east ss_100C_1v60, 674 checks compared, 0 faults
    compare_models: PASS mos_east ff_n40C_1v95, 674 checks compared, 0 faults
    compare_pins: PASS, 344 pins, east edge and its 2 pins moved by -155.020 um
    SIGNOFF PASS mos_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mos_east: 31 passed; not applicable: rebuilt, levels, faults

Each release run's figures equalled its recording run's but for the RTL
simulation time. The recorded figures (``runs/signoff.csv``) were copied
from the run and committed after it, so the release bars were met against
the figures of the same run; no later whole release run was made.

=============================== ========================= =========================
figure                          release 1.0               release 1.1
=============================== ========================= =========================
setup, ss / tt / ff             +0.895 / - / - ns         +0.677 / +3.879 / +4.870 ns
hold, ss / tt / ff              - / - / +0.110 ns         +0.463 / +0.200 / +0.094 ns
reduced setup, ss / tt / ff     +1.100 ns                 +0.817 / +3.829 / +4.883 ns
reduced hold, ss / tt / ff      +0.117 ns                 +0.477 / +0.207 / +0.104 ns
clk skew, insertion (own)       0.421, 3.782 ns           0.299, 3.596 ns
axi_clk skew, insertion (own)   0.073, 3.578 ns           0.162, 3.526 ns
reduced clk, axi_clk skew       0.456, 0.180 ns           0.450, 0.062 ns
core reset after stage2, ss     1.84 to 8.40 ns           2.04 to 8.11 ns
placed cells, spares, decap     48,087, 0, 0              48,188, 502, 55,855
utilisation at placement        42.3%                     42.6%
overflow, base and reduced      185, 74 tracks            439, 27 tracks
wire length                     2.959, 2.806 m            2.957, 2.775 m
power                           98.6, 98.3 mW             99.1, 99.2 mW
IR drop                         0.40%, 0.40%              0.40%, 0.40%
=============================== ========================= =========================

The release 1.0 column is from its own run record; it gave setup and hold
at their binding corners only. CI (``.ci/run``, empty HOME) passed its 12
steps on a clean clone of ``8ee0125``, which adds only documents, the run
table and nothing that CI builds to the release commit; it was not run on
``aaec7f7`` itself.
