Release 1.3: MAX_SOURCES in metal
=================================

Release 1.3 puts the MAX_SOURCES register and the new identity on the spare
cells of release 1.2, in metal and vias only, in both revisions, and routes
bank 0's SRAM clock again with twice the spacing after the first crosstalk
noise bound (run record ``noise_1_2``). The runs below are on the working
build at 8 threads unless a line says otherwise; the release runs are at the
end.

Start
-----

Both revisions' release 1.2 final layouts, rebuilt from this checkout, hash
the same as those of a build of ``dda40e2`` on the same machine at 8
threads (``eco/max_sources/release_1_2.sha256``)::

    build/mos/final/mos.def: OK
    build/mos/final/mos.v: OK
    build/mos_east/final/mos.def: OK
    build/mos_east/final/mos.v: OK

Where the limit goes
--------------------

The first change plan limited the count in the streamer when a result's
header is built, with the limit held in three enable flops of the stream
island. The slot's count enters the streamer through one net a bit, which
the mapping found by function (``u_stream._0027_``, ``_0035_`` inverted,
``_0018_``), and those nets reach the beat logic with 2.2 ns of setup slack
at ss. The compare and select took that and more:

=========================================== ============ =========== =====================
trial (base, patch stage)                   setup WNS    violations  cause
=========================================== ============ =========== =====================
streamer, first spare allocation            -5.566 ns    29          weak o22ai_1 driving
                                                                     0.10 pF to far islands
streamer, spares near the inputs            -4.249 ns    14          6 mux2 needed, 4 in the
                                                                     island, the rest 160 to
                                                                     200 um away
record write (kept)                         +0.827 ns    9, then 0   see below
=========================================== ============ =========== =====================

The path into the slot records has 10.59 ns of slack in release 1.2
(``u_slots.record_count[8][1]`` at ss), so the limit moved there: the count
is limited as it is recorded when scoring ends. The streamer is unchanged.
This also answers the review's M2: a result keeps the count it was scored
with, and its header and beats read one record.

Spare allocation
----------------

The mapping first took spares island by island in the order of the change's
gates, and then the nearest island to the named one. The register block's
anchors sit in the west channel, 100 to 200 um from any island, and several
are driven by size 1 cells. The electrical violations of the patch stage
went 29, 9, 7, 4, 0 with these changes, each read off the stage's
``electrical.rpt``:

* Spares nearest to the gate's inputs and loads, once the named island is
  full, with the gates on an old register's data pin placed first.
* mux2 with its select on one data input as AND and OR gates, since the
  register island holds more mux2 than nand2 and inverters.
* The third bit's next state on an o22ai, where the island's two a22oi were
  taken, instead of an a22oi 180 um away driving a flop's D (1.78 ns).
* The write response's new map cut in where the old map decodes the low
  index bits (``u_regs._0021_``), instead of on the response's data cone,
  whose a2bb2oi_1 could not drive the wire to an island (1.56 ns, 0.04 pF).
* Candidate nets ranked by distance over drive strength, and the DEF
  reader taught the ``+ SOURCE TIMING`` components, which had hidden the
  repair buffers from it: the read decode then takes an inv_4 beside the
  island (``net4564``) instead of a nor2_1 in the channel.

Spares used and left
--------------------

From ``build/*/metal/patch.rpt`` (used of total):

=========== =========================================== ===========================================
island      base                                        reduced revision
=========== =========================================== ===========================================
regs        a22oi 2/2, inv 6/6, mux2 3/4, nand2 6/6,    the same
            nor2 4/4, o21ai 3/3, o22ai 1/2, sdfrtp 3/4
score       a21oi 1/3, inv 3/6, mux2 3/4, nand2 2/6,    the same
            nor2 2/4, o21ai 1/3, xor2 2/2
g02         nand2 2/2                                   nand2 2/2
g04         nand2 1/2                                   inv 1/2
g13                                                     nand2 1/2
total       45 of 502                                   46 of 502
=========== =========================================== ===========================================

Left in the register island for a later change: a21oi 3, mux2 1, o22ai 1,
xor2 2, xnor2 2, sdfrtp 1, sdfxtp 1, sedfxtp 1 and no inverter, nand2 or
nor2. The scoring unit's island keeps 27 of its 41 cells, the streamer's and
the control island all 41, and 24 of the 26 gate islands (23 in the reduced
revision) are untouched.

The three flops take the register-port reset from the nearest leaves that
stay within the tree's 16 pins: ``reset_tree_axi_level1_net45`` (15 pins
before, 101 um from the island) and ``net5`` (4 before, 137 um) in the base,
and three leaves of 15 pins each in the reduced revision.

Patch figures
-------------

From each revision's ``metal/summary.rpt`` and ``patch_paths.rpt``:

=================================== ================== ==================
figure                              base               reduced
=================================== ================== ==================
new nets                            42                 43
pin edits                           181                183
nets routed again by the patch      79                 82
patch wire (new nets, flop outputs) 4,820 um           5,278 um
longest patch net                   metal_limit0,      metal_limit2,
                                    402 um             584 um
antennas                            9 layer jumps      4 layer jumps
new paths, setup at ss              +2.996 ns          +3.685 ns
new paths, hold at ff               +0.316 ns          +0.312 ns
stage setup WNS (1.2's eco stage)   +0.818 (+0.882) ns +0.800 (+0.800) ns
stage hold WNS (1.2's eco stage)    +0.086 (+0.086) ns +0.044 (+0.044) ns
=================================== ================== ==================

The base's worst setup path at the stage is still release 1.2's
(``u_slots.solve_pointer[2]`` to ``u_score.score_value[31]``), 0.064 ns
less than in release 1.2. No patch net is on it; we did not trace which of the
wires that the router moved round the patch took the time.

The router's antenna repair first put a diode in place of a fill cell on a
neighbour that the incremental global route moved, and the command's frozen
check failed on it::

    FAIL  frozen       2 of 3 items passed, 557 s
            fail base_layers: 2 changes: FILLER_191_1605 (sky130_fd_sc_hd__fill_2 gone from 748.42 530.4 MX), ANTENNA_28 (sky130_fd_sc_hd__diode_2 new at 748.42 530.4 MX)

The stage now keeps the diode from the router, so antennas are mended by
layer jumps only, and checks the cells again after routing. Then::

    PASS  frozen       3 of 3 items passed, 184 s

with ``cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0``; the
command counts 222 nets with changed wires in the base and 293 in the reduced
revision, the patch's own and the neighbours that the router moved to make
room.

Noise, before and after
-----------------------

``make noise east-noise`` on the release 1.2 final layouts (run record
``noise_1_2``) and on the patched ones (fractions of the supply, held high):

=============================== ================= ================= ========
net                             release 1.2       release 1.3       margin
=============================== ================= ================= ========
base, bank 0 SRAM clock         0.343 (over)      0.258             0.306
reduced, bank 0 SRAM clock      0.294             0.248             0.306
base, worst core reset net      0.316             0.316             0.426
reduced, worst core reset net   0.298             0.298             0.426
base, worst register-port reset 0.280             0.288             0.426
=============================== ================= ================= ========

Both revisions pass (``NOISE PASS: 277 victims ... 0 over margin``, ``NOISE
PASS: 235 victims ... 0 over margin``). The bank 0 clock net is 812 um long
after the patch in the base, against 741 um.

Reset trees
-----------

``make reset-report`` on the patched layouts: the register-port tree drives
878 pins (875 in release 1.2), with the same four levels.

============= ======== ====================== ============= ============
revision      domain   after Q at ss          recovery, ss  removal, ff
============= ======== ====================== ============= ============
base          core     1.722 to 2.469 ns      +9.822 ns     +0.439 ns
base          axi      1.975 to 2.405 ns      +10.223 ns    +0.516 ns
reduced       core     1.662 to 2.436 ns      +9.770 ns     +0.416 ns
reduced       axi      1.428 to 1.997 ns      +10.328 ns    +0.471 ns
============= ======== ====================== ============= ============

Proofs and own checks
---------------------

* ``make equivalence-metal``: the base's patched netlist against the patched
  RTL, ``Verdict: EQUIVALENT (exit 0)`` in 171 s.
* ``make equivalence-revisions``: the reduced revision's patched netlist
  against the base's, ``EQUIVALENT`` in 4 s, after a first run that kept the
  antenna diodes failed on ``ANTENNA_28.DIODE`` as a point of its own.
* Scan shift on both patched netlists: 8 chains of 1,221 or 1,222 flops,
  9,774 in all, as in release 1.2; ``SCAN PASS``.
* ``make four-state-metal``: the four-state reset check and all twelve bench
  runs on the patched sources pass, and both fault cases fail as they should.
* ``make check-models`` and ``make check-east-models`` on the patched views:
  0 faults at ss and ff in both revisions.
* Sign-off command, working build: ``bench``, ``coverage``, ``gatesim`` (24
  of 24) and ``mutants`` pass with the bench patch. The default draw leaves
  the three survivors of release 1.2 (the verification notes). None of its
  50 mutants falls in the changed lines.

Not run or open
---------------

* The clear-arc path from the register-port reset through the three new
  flops into the slot records is not timed (the timer leaves clear arcs out).
* ``tb/unit/control/mos_regs_tb.sv``, the register unit bench of release
  1.0, still expects the old identity and an unmapped 0x024, and was not run
  on the patched RTL.

Release run
-----------

A clean checkout of ``513ba8e`` with an empty build ran
``make signoff RECORD=1 THREADS=8`` in 151 minutes (9,066 s). It rebuilt both
revisions of release 1.2, checked the start by hash, patched and routed both,
and ran every own check and, for each revision, a recording run and a run
with the release bars::

    SIGNOFF PASS mos: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mos: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mos_east: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mos_east: 31 passed; not applicable: rebuilt, levels, faults

Lines of the base's release run::

    PASS  frozen       3 of 3 items passed, 554 s
    PASS  equiv        6 of 6 items passed, 484 s
    PASS  slack        48 of 48 items passed, 486 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed

and of the own checks in the same run::

    Verdict: EQUIVALENT (exit 0)            (base against the patched RTL, 114 s)
    Verdict: EQUIVALENT (exit 0)            (reduced against the patched RTL, 116 s)
    Verdict: EQUIVALENT (exit 0)            (reduced against base, 3 s)
    SCAN PASS: 8 chains, 2452 shifts at 40.0 ns
    clk       9417 pins  insertion min 3.074  mean 3.196  max 3.439 ns  skew 0.364 ns
    clk       9417 pins  insertion min 3.166  mean 3.492  max 3.612 ns  skew 0.446 ns
    compare_pins: PASS, 344 pins, east edge and its 2 pins moved by -155.020 um
    compare_models: PASS mos_east ff_n40C_1v95, 674 checks compared, 0 faults
    NOISE PASS: 277 victims, worst bound 0.316 of Vdd held high (reset_tree_core_level2_net48), 0.217 held low (clknet_4_0_0_clk), 0 over margin
    NOISE PASS: 235 victims, worst bound 0.298 of Vdd held high (reset_tree_core_level2_net41), 0.215 held low (clknet_2_0_0_clk), 0 over margin

The recorded figures against release 1.2's (``runs/signoff.csv``):

=================== ==================== ====================
figure              base, 1.2 to 1.3     reduced, 1.2 to 1.3
=================== ==================== ====================
setup slack         +1.058 to +0.995 ns  +1.008 to +1.002 ns
hold slack          +0.092 to +0.092 ns  +0.113 to +0.113 ns
power               99.74 to 99.77 mW    98.82 to 98.84 mW
wire length         2.962 to 2.970 m     2.772 to 2.781 m
timed endpoints     51,006 to 51,018     +12 likewise
cells synthesised   41,908 to 42,134     41,908 to 42,134
=================== ==================== ====================

The synthesised count is now the patched RTL's, the reference of the patched
netlists; the layouts' cells are release 1.2's. The bench patch changed after
this run (``8c4048d``: tests for mutants 10 and 22 of the seed 2 draw). On it
the sign-off command's ``lock``, ``design``, ``bench``, ``coverage``,
``gatesim`` and ``mutants`` pass on the working build (the figures of
coverage, 98.4% and 97.7%, and of mutants, 28 of 30 and 19 of 20, are
unchanged), and CI passed 13 of 13 steps in 545 s on a clean clone of
``de165cc``. A second whole ``make signoff`` against the recorded figures was
not run.
