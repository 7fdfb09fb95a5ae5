Model-order selector: plan
==========================

The block is the model-order selector of a corner-radar angle coprocessor.
For each detection it takes eight snapshots of 12 virtual channels from the
range-Doppler block, builds their covariance in six SRAM banks, smooths it
into an 8x8 real symmetric matrix, diagonalises that with a cyclic Jacobi
eigensolver, scores model orders 0 to 7 by MDL or AIC and streams the source
count, the eigenvalues and the signal-subspace eigenvectors to the angle
solver. It is built flat on sky130hd and closed at 75 MHz (13.333 ns) at
ss_100C_1v60, with hold also at ff_n40C_1v95. The ports, registers and result
formats are in the interface document (``interface.rst``).

Targets
-------

=========================================== =======================================
target                                      value
=========================================== =======================================
core clock                                  75 MHz at ss, 1.60 V, 100 C; hold also
                                            at ff, 1.95 V, -40 C
AXI4-Lite clock                             37.5 MHz, the core clock gated by its
                                            phase
uncertainty                                 setup 3% of the period, hold 50 ps
modes                                       ``func``; ``shift`` at 25 MHz
port budgets                                snapshot (north) 5.3 ns, result (south)
                                            6.0 ns, AXI4-Lite (west) 14.7 ns,
                                            ``frame_sync``, ``irq`` (east) and
                                            ``axi_clk_en`` 6.7 ns
outline                                     about 3:1, long edges east-west, 41%
                                            starting utilisation
routing                                     signals on met1 to met4, met5 for the
                                            top-level grid
static IR drop                              3% per rail, 8 mW per SRAM
rotation latency                            at most 44 cycles
detection latency                           at most 7,800 cycles from the last
                                            snapshot beat to the result header
throughput                                  one detection per 7,600 cycles
size                                        about 38,000 placed cells and six
                                            512x32 SRAMs
=========================================== =======================================

Arithmetic
----------

Every step below is integer arithmetic on two's complement values. ``>>>``
is an arithmetic right shift (rounding toward minus infinity), and a shift
by the width of its operand or more gives 0 or -1. ``rnd(v, n)`` is
``(v + 2^(n-1)) >>> n`` for ``n > 0``. ``sat24(v)`` clamps ``v`` to
[-2^23, 2^23 - 1]. The reference model and the RTL compute exactly these
values.

Covariance
~~~~~~~~~~

For each snapshot ``s`` and each channel pair ``i <= j`` (78 pairs) the
products are

* ``pr = I_i I_j + Q_i Q_j`` and, for ``i < j``, ``pi = Q_i I_j - I_i Q_j``
  (33-bit),
* accumulated as ``C_re[i][j] += rnd(pr, 4)`` and ``C_im[i][j] += rnd(pi, 4)``.

That is 144 words of 32 bits per detection (78 real parts and 66 imaginary
parts). A full-scale product sum is below 2^31, so a rounded one is below
2^27 and eight of them below 2^30: the words never wrap. The Hermitian
matrix ``R`` has ``R[i][j] = C_re[i][j] + j C_im[i][j]`` for ``i <= j``
(``C_im[i][i] = 0``) and ``R[j][i] = conj(R[i][j])``.

Smoothing and unitary transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Forward sum over the five 8-element subarrays:
  ``F[a][b] = sum over m = 0..4 of R[a + m][b + m]``, for ``a, b`` in 0..7.
* Forward-backward sum: ``G[a][b] = F[a][b] + conj(F[7 - a][7 - b])``.
  ``G`` is Hermitian and centro-Hermitian.
* Unitary transform without its 1/2 factor: ``T = Q^H G Q`` with
  ``Q = [[I4, j I4], [J4, -j J4]]`` (``J4`` the 4x4 exchange matrix). For a
  centro-Hermitian ``G`` this is real and symmetric, and each entry is a sum
  of four entries of ``G``. With the 4x4 blocks ``G11, G12, G21, G22`` of
  ``G``:

  - ``T11 = Re(G11 + G12 J + J G21 + J G22 J)``
  - ``T12 = -Im(G11 - G12 J + J G21 - J G22 J)``
  - ``T21 = T12^T``
  - ``T22 = Re(G11 - G12 J - J G21 + J G22 J)``

  ``T`` is exact in 40-bit integers.

Normalisation
~~~~~~~~~~~~~

The trace ``tr = sum of T[a][a]`` is at least zero. The block exponent is
``e = bitlength(tr) - 22`` for ``tr > 0`` and 0 for ``tr = 0``. ``tr`` is a
multiple of 4 and at most 160 * 2^30, so ``e`` lies in -19 to 16. Each entry
becomes ``A[a][b] = rnd(T[a][b], e)`` for ``e > 0``, and ``T[a][b] << -e``
otherwise. The normalised trace is ``t = sum of A[a][a]``. The trace bounds
every eigenvalue. It is below 2^22 before rounding, so the largest
eigenvalue keeps one guard bit below the sign of a 24-bit entry, and the
eight roundings can lift ``t`` to at most 2^22 + 3. The eigenvector matrix
starts as ``V = 2^22 I``.

Rotation
~~~~~~~~

The solver runs six sweeps. A sweep rotates the pairs ``(p, q)`` in the
order (0,1), (0,2), ..., (0,7), (1,2), ..., (6,7), 28 in all, so a
detection takes 168 rotations. A rotation reads the values left by the one
before it. ``A[k][p]`` with ``k > p`` means the stored ``A[p][k]``.

1. Pivot: ``app = A[p][p]``, ``aqq = A[q][q]``, ``apq = A[p][q]``.
2. If ``apq = 0`` the rotation changes nothing: ``c = 2^16``, ``s = 0``, and
   the steps below give back the same values.
3. Vectoring input (27-bit): ``x = aqq - app``, ``y = 2 apq``. If ``x < 0``,
   both are negated and ``neg = 1``; otherwise ``neg = 0``.
4. Eighteen steps ``i = 0..17``. The direction is ``d = +1`` if ``y >= 0``
   and -1 otherwise. Each step applies the micro-rotation twice with that one
   direction, that is multiplies by ``(1 - d j 2^-i)^2``:

   - ``u = y <<< 1`` and ``w = x <<< 1`` for ``i = 0``; ``u = y >>> (i - 1)``
     and ``w = x >>> (i - 1)`` otherwise,
   - ``x' = x - (x >>> 2i) + d u``, ``y' = y - (y >>> 2i) - d w``.

   The same direction drives the cosine and sine pair, 22 bits each, from
   ``c = 636751`` (``round(2^20 / K)``, ``K`` the gain of eighteen single
   micro-rotations) and ``s = 0``:

   - ``c' = c - d (s >>> i)``, ``s' = s + d (c >>> i)``.

   After step 17 the pair is rounded to 18 bits, ``c = rnd(c, 4)`` and
   ``s = rnd(s, 4)``, and the lanes use these values. The vectoring turns
   ``(x, y)`` by twice the angle that the pair turns, so the pair ends at
   ``c = 2^16 cos(theta)``, ``s = 2^16 sin(theta)`` with
   ``tan(2 theta) = 2 apq / (aqq - app)`` and ``|theta| <= 45`` degrees.
5. Length: the final ``x`` is the vector length times the gain of the double
   steps, 2.71182. ``r = rnd(x * 96667, 18)`` (``96667 = round(2^18 /
   2.71182)``). If ``apq = 0``, ``r = |aqq - app|``.
6. Diagonal, with ``sum = app + aqq``: for ``neg = 0``,
   ``A'[p][p] = sat24((sum - r) >>> 1)`` and ``A'[q][q] = sat24((sum + r) >>>
   1)``; for ``neg = 1`` the two are swapped. ``A'[p][q] = 0``.
7. Pairs: for every ``k`` other than ``p`` and ``q`` the pair
   ``(A[k][p], A[k][q])``, and for every row ``k`` the pair
   ``(V[k][p], V[k][q])``, becomes

   - ``a' = sat24(rnd(c a - s b, 16))``, ``b' = sat24(rnd(s a + c b, 16))``.

   Six pairs of ``A`` and eight of ``V``: 14 pairs a rotation.

Sort
~~~~

The eigenvalues are the final diagonal ``A[j][j]``, and eigenvector ``j`` is
column ``j`` of ``V``. They are sorted by eigenvalue, largest first; equal
values keep their index order.

Scoring
~~~~~~~

With the sorted eigenvalues ``l0 >= ... >= l7`` and the settings of the
detection's set:

* Floor: ``f = max(1, t >>> shift)`` with the floor shift of CONFIG, and
  ``l'i = max(li, f)``. The header's clamp bit is set if any ``li < f``.
  The log unit therefore never sees a value at or below zero.
* ``LOG2(v)`` for ``v >= 1``, in units of 2^-10: with ``n`` the position of
  the leading one of ``v`` and ``m = v << (16 - n)`` (or ``v >>> (n - 16)``
  when ``n > 16``), ``g = m - 2^16``, ``h = g >>> 10`` and ``fr = g & 1023``,
  the interpolation term is ``ip = ((L[h + 1] - L[h]) fr + 512) >>> 10``
  and ``LOG2(v) = 1024 n + L[h] + ip``, with ``L[h] = round(1024 log2(1 +
  h / 64))`` for ``h = 0..64``. The shift applies to ``ip`` alone.
* For ``k = 0..7``: ``S_k = sum of l'i for i >= k``, the arithmetic mean
  ``M_k = floor(S_k / (8 - k))`` by integer division, and
  ``D_k = (8 - k) LOG2(M_k) - sum of LOG2(l'i) for i >= k``.
* ``MDL_k = 8 D_k + PM[k]``, ``PM[k] = 1536 k (16 - k)``
  (``k (2M - k) log2(N) / 2`` with ``M = N = 8``, in units of 2^-10).
* ``AIC_k = 16 D_k + PA[k]``, ``PA[k] = round(2048 k (16 - k) / ln 2)``:
  0, 44320, 82730, 115231, 141823, 162505, 177278, 186142.
* ``score_k = criterion_k + offset[k]``, in 34 bits. The source count is the
  ``k`` of the smallest score, the lowest such ``k`` on a tie.

Both criteria are scaled by ``1 / ln 2`` against their textbook form, which
changes no decision. The snapshot count ``N = 8`` is the number of snapshots
summed, not the effective count after smoothing; the offsets let software
correct the penalty for its array.

Units
-----

========================= ============================================================ ========= ===========
unit                      function                                                     planned   synthesised
========================= ============================================================ ========= ===========
``mos_cmac``              snapshot double buffer, one complex product per cycle, two   5,000     4,955
                          accumulate commands per cycle to the banks
``mos_bank``,             six bank-side pipelines with their read-modify-write         3,500     4,462
``mos_bank_arbiter``,     adders, fixed-priority arbitration, the SRAM wrapper
``mos_sram``
``mos_smooth``            subarray, forward-backward and unitary sums,                 3,000     3,486
                          normalisation, working-array load
``mos_jacobi``,           pivot control, angle unit, rotation lane(s), 100-entry       17,000    21,535
``mos_cordic``,           working array, sort and write-back
``mos_rotation_lane``,
``mos_work_array``
``mos_score``             floor, log, division, MDL and AIC, offsets, argmin           4,500     2,992
``mos_stream``            result packets                                               800       1,274
``mos_regs``              AXI4-Lite slave, settings, interrupts, counters              2,500     2,631
``mos_slots``,            12 detection slots in arrival order, clock gates, reset      700       1,095
``mos_clock_reset``,      synchronisers
``mos_clock_gate``,
``mos_reset_sync``
total                                                                                  37,000    42,430
========================= ============================================================ ========= ===========

The synthesised counts come from ``make synth`` at commit ``be43d8c``
(``build/mos/synth/cells.txt``; ``mos_slots`` includes the top's own 253
cells). With one lane the block lands at 42,430 cells, just over the
34,000 to 42,000 that the specification expects, so ``LANES`` stays at 1: a
second lane adds the lane and a wider array write path and moves further
away from 38,000 placed cells. The eigensolver is 4,500 cells over its
estimate, mostly the array's per-entry write muxes and the lane's partial
product registers.

Detection slots
~~~~~~~~~~~~~~~

Each detection takes one of 12 slots at its first beat and keeps it until its
result's last beat has gone. A slot moves through filling, waiting, solving,
scored and streaming. Slots are solved and streamed in the order in which
they were filled. The slot record holds the tag, the settings set, the block
exponent, the normalised trace, the source count, the clamp bit and the
criterion.

Banks
~~~~~

Each bank is a sky130_sram_2kbyte_1rw1r_32x512_8 behind ``mos_sram``, using
port 0 only. Slot ``n`` owns words ``42 n`` to ``42 n + 41`` in every bank.
No forward sum uses lags 8 to 11, so only the 124 covariance words of lags 0
to 7 are kept, at offsets 0 to 29, and the 72 result words take offsets 30
to 41 (the memory side section gives the word map). The bank-side register
stage takes the read data half a cycle after the falling edge, and the data
reaches the logic region in the next cycle. Accumulation is done beside the bank: the ingest sends an
accumulate command (or, for the first snapshot, a plain write) with each
rounded product, and the bank pipeline reads, adds and writes the word back.

Eigensolver
~~~~~~~~~~~

The working array holds the 36 entries of the upper triangle of ``A`` and
the 64 entries of ``V``, 24 bits each, in flops. A rotation takes one cycle
of pivot read, 18 cycles of angle steps, the length multiply off the loop,
and 14 pair updates through the rotation lane, whose four 24x18 multipliers
and rounding take a few cycles of latency. The next rotation reads what this
one writes, so rotations do not overlap. ``LANES`` (1 or 2) sets the number
of rotation lanes.

Budget with one lane, planned and measured (bench runs ``test=workload`` and
``test=latency`` at commit ``1d2ee2f``, unit benches for the steps):

=============================================================== ======== ==========
step                                                            planned  measured
=============================================================== ======== ==========
last snapshot beat to the last load word (ingest, smoothing)    325      281
168 rotations                                                   6,384    6,216
sort and first result word                                      80       12
scoring and result header                                       155      about 140
last snapshot beat to result header                             6,944    6,717
sustained cycles per detection                                  6,600    6,510
=============================================================== ======== ==========

The bounds are 7,800 cycles of latency, 7,600 cycles per detection and 44
cycles per rotation (37 measured).

Floorplan
---------

The outline is sized from the placed cell area, not from the estimate. The
first placement of the full netlist (run record ``place_first_outline``) had
0.542 mm2 of standard cells and 1.707 mm2 of SRAM. With the specification's
utilisation, standard-cell area over core area less macro area, 41% needs a
core of 1.707 + 0.542 / 0.41 = 3.03 mm2.

======================================= ==========================================
item                                    value
======================================= ==========================================
die                                     3,100 x 1,006 um (ratio 3.08)
core                                    (10.12, 10.88) to (3,089.82, 995.52) um,
                                        362 rows
columns from the west                   25 um corridor, column A at x 35.12,
                                        logic region 975.4 um, column B at
                                        x 1,693.62, 30 um gap, column C at
                                        x 2,406.72 flush with the core's east edge
banks                                   north R0 with the top edge at 994.40 um,
                                        south MX with the bottom edge at 12.06 um
channel between the banks of a column   y 428.60 to 577.86 um (149.3 um)
utilisation at placement                42.2% (``make check-floorplan``)
======================================= ==========================================

The die height is chosen so that the north banks' top edges sit 0.8 um above
a multiple of 6.9 um and within one row of the core's north edge, which
leaves no sliver of untapped rows beside them. The SRAM's port 0 data and
mask pins are on its bottom edge on met4 and its address and control pins on
the west edge on met3, between 40 and 185 um from the bottom, so a north bank
in R0 and a south bank in MX both face their port 0 into the channel. The
bank-side pipelines of each column are fenced into its channel, with soft
blockages at the mouths of channels A and B. The register block does not
fit beside them in channel A and is left to the placer, which puts it by
the west pins.

Pins: the snapshot stream, clock, core reset and scan inputs are on the north
edge and the result stream and scan outputs on the south edge, all between
die x 728 and 1,500 um, which is over the part of the logic region that the
reduced outline keeps. The register port, ``axi_clk_en`` and ``axi_rst_n``
are on the west edge within 75 um of column A's channel centre line.
``frame_sync`` and ``irq`` are on the east edge.

Cells that are not members of a fence are legalised out of it, and the rows
at the west and east pins and between the banks belong to the channels'
fences. So the port buffer of a west or east pin joins the fence within
50 um of its pin, and a buffer that repair places inside a fence's box joins
that fence; without this, ``frame_sync``'s buffer sat 1.38 mm from its pin,
and repeaters on the nets from channel C to the logic region were pushed to
the logic region's edge (run record ``release_1_1``).

The reduced revision gives the east 5% of the length (155 um) to the
neighbour: columns B and C move west, the logic region narrows from 975 to
820 um, and utilisation rises to about 46%. The trial after the first
placement measured 64.7% local density in the reduced logic region with no
global-route overflow.

Reduced revision
----------------

The reduced revision ``mos_east`` is an ECO on the signed-off base
(``flow/eco_east.tcl``, ``make east``), with its own sign-off configuration
``signoff/mos_east.toml`` under the same locked limits. The RTL and the base's
scripts stay as they are. The ECO removes the fill and the signal wires,
moves columns B and C and the gap between them 155.02 um west (337 sites),
closes the logic region up towards column A, and rebuilds the outline, the
fences, taps, pins and grid with the base's own scripts on the die of
2,944.98 x 1,006 um. Each cell keeps the fence it had in the base.

The close-up alone kept the base's clock tree and signed off, but with
1,644 tracks of global-route overflow and 0.49 ns of skew on ``clk`` (run
record ``east_first``). The ECO therefore also removes the base's clock tree,
places the logic region again by incremental global placement from the
closed-up places, and builds the tree again as the base's tree stage does
(``flow/east_cts.tcl``), which brought the overflow to 74 tracks and the skew
back to the base's (run record ``east_tree``). Repair is held to buffering
and sizing, and the base's routing and final stages run unchanged.
Sign-off's ``frozen`` check holds the netlist's logic and the pin order to
the base's, and ``scripts/compare_pins.py`` holds the pin coordinates.

Spare cells
-----------

The RTL is frozen, so a change that reaches the block late is made in metal
on spare cells. The placement stage adds them (``flow/spares.tcl``) ahead of
global placement, in islands that are FIXED, so that placement and the clock
tree work round them. We size them for two kinds of change: a one-gate fix
anywhere in the logic region, and a new register field of four bits with
about 30 gates of logic beside the unit that needs it.

The script finds the logic region from the SRAM columns, between column A's
east edge and column B's west edge less the 6 um halo (x 724.22 to
1,687.62 um, the full core height). The rows between the north and south
banks, widened by 10 um (y 418.60 to 587.86 um), carry the bank buses into
the logic region and the trunk of the clock tree, and no island enters them.
The islands stand on a grid of five columns and six rows, three on each side
of that band. The rows next to the band sit on its edges and the outer rows
half a pitch from the core edges, which gives a pitch of 192.7 um in x and
163.1 um in y. No point of the logic region is further than 177 um (x plus
y) from an island outside the band, or 185 um inside it.

Four grid places nearest the units that most often take a late change hold
register islands instead of gate islands: the register block, the scoring
unit, the streamer, and the control of the eigensolver and the bank arbiter.
We located the units by the median place of their cells in the release 1.0
placement. Each register island holds four flops of the kind that its unit
uses most, which the script counts by instance name (``u_regs``: sdfrtp;
``u_score`` and ``u_stream``: sedfxtp; ``u_jacobi`` and ``u_arbiter``:
sdfxtp), and one of each other kind.

=============== ============ ===============
cell            gate island  register island
=============== ============ ===============
inv_2           2            6
nand2_2         2            6
nor2_2          2            4
a21oi_1         1            3
o21ai_1         1            3
a22oi_1         1            2
o22ai_1                      2
xor2_1          1            2
xnor2_1                      2
mux2_1          1            4
sdfxtp_1        1            4 or 1
sdfrtp_1                     4 or 1
sedfxtp_1                    4 or 1
conb_1          1            1
total           13           41
=============== ============ ===============

The block has 26 gate islands and 4 register islands, 502 cells in all (50
of them flops, 4,274 um2), which is 1.0% of the 48,188 cells of the final
layout and moves the placed utilisation from 42.3% to 42.6%. Gate islands
are 30 um wide (two rows) and register islands 46 um (four or five rows).
With 20 um gate islands the clock tree came out with 0.676 ns of skew on
``clk``, over the 0.5 ns target, because the tree builder grouped the gates
of banks 4 and 5 under a weak buffer; 30 um gave 0.306 ns. The tree is this
sensitive to any change of the placement, and with the later changes of this
release the skew reached 0.51 ns again, which the early-leaf trim in the
timing plan below corrects. The skew must be checked again after every
change of the islands.

Every spare is named ``spare_ISLAND_KIND_N``, with the gate islands named
``gCR`` by column and row from the south-west (``g00`` to ``g45``) and the
register islands ``regs``, ``score``, ``stream`` and ``control``. In each
island one conb_1 ties every input low and the flops' ``RESET_B`` high, and
outputs are left open. The tie cell keeps one free site on each side inside
its island. Gates, tie cells and tie nets are dont_touch, so that repair
neither sizes nor buffers them. The flops are not, because the tree builder
stops on a dont_touch sink.

The spare flops are leaves of the free-running ``clk`` tree, so that a flop
taken by an ECO has a balanced clock without a new branch. They sit on the
scan chains, stitched by location like every other flop, so that they are
tested and a flop taken by an ECO is already scannable. The chains grow from
1,215 or 1,216 flops to 1,221 or 1,222 (9,774 in all). The sign-off
command's structure, equiv and rtl checks take the spares without an entry.

The reduced revision moves each island whole. An island goes west by the
close-up of its centre, rounded to whole tap pitches (27.6 um), so that it
stays clear of the taps that the outline script places again, and it stays
FIXED. The ECO holds the islands PLACED while it rebuilds the outline,
because a row that holds a FIXED cell is not cut at the macros and its met1
rails then cross the south banks (56 router shorts in the first reduced
route). The cut removes no island. The five columns move 27.6, 55.2, 82.8,
110.4 and 138.0 um west, and no logic cell of the reduced revision is then
further than 171 um from an island.

Metal revision 1.3
------------------

Release 1.3 adds the MAX_SOURCES register, which lets software limit the
source count of the results, and changes the identity's revision field. Its
base layers were those of release 1.2, whose masks were taken as cut, so the
change was made in metal and vias only, on the spare cells, in both
revisions. From release 1.8 the RTL change is part of ``rtl/`` and every
level is laid out in a new run, so the patch below no longer makes a layout
of the build; its rules (``flow/metal_patch.mk``) run at commit ``79ec1f4``.
The bench patch in ``eco/max_sources/`` is still applied to a copy of
``rtl/`` and ``tb/`` in ``build/metal/src/`` by ``make metal-src``, and the
copy is what the sign-off configurations name. The interface is in the
interface document.

The RTL states what the metal builds. The limit is held in three spare
scan flops with asynchronous reset of the register island (sdfrtp), on the
free-running ``clk``, reset by the register-port tree and written by the
register port's one-core-cycle write strobe. The flops clear to zero, so
they hold the field's complement and read back 7 after reset. The limit is
applied where a detection's count is recorded in its slot, as the lesser
of the limit and the scored count. A first plan applied it in the streamer
at header time. The slot's count enters the streamer with 2.2 ns of setup
slack on its way to the beat logic, and the compare, the select and the
wire to the islands took 6 to 8 ns there (setup -4.2 to -5.6 ns at the
patch stage), so the limit moved to the record write, whose path has
10.6 ns of slack. That also keeps a result's count with the settings it was
scored with, and header and beats read one record.

Flow
~~~~

``make metal`` and ``make east-metal`` run three steps on each revision.

* The start. The revision's release 1.2 final DEF and netlist, rebuilt from
  the committed sources, must hash the same as release 1.2's own
  (``eco/max_sources/release_1_2.sha256``, from a build of ``dda40e2`` at 8
  threads), or the target stops.
* The mapping (``scripts/metal_patch.py``). ``eco/max_sources/change.py``
  describes the change in terms of the release 1.2 design: anchors, which
  are functions of named registers and ports (the read address decoded to
  word 9, the write index, the write fire, the old data cone of a response
  register), the gates of the new logic by kind, the registers whose data
  pins move to the new cones, and cuts, nets whose loads move to a new net.
  The script finds the net of the routed netlist that computes each anchor,
  or its complement, by simulating the cones exhaustively (or on 8,192
  random patterns beyond 16 inputs), preferring strong drivers near the
  island. It takes spares in the island that the change names, else the
  free one nearest to the gate's inputs, and writes the edits as a Tcl
  file for the layout tool with a report of the spares used and left. One
  description serves both revisions, whose nets differ by name.
* The patch (``flow/metal.tcl``) applies the edits to the final database,
  checks that no cell was added, removed, moved or resized, and routes
  again only the nets whose pins changed, with an incremental global route
  and the detailed router. An antenna is mended by a layer jump, and the
  diode is kept from the router. The final stage then writes the hand-off
  views of the patched layout (``metal_final``).

Of the patch's 45 spares in the base (46 in the reduced revision), the
register island gives 28: the three flops, the decode of word 9 on the
read and the write side, the read data and response terms of words 0 and 9
and the next-state logic. The compare and select of the count (14 cells)
sit in the scoring unit's register island, about 200 um from the slot
records, and three or four nand2 and inverters come from the gate islands
g02, g04 and g13. What is left for a
later change is in the run record. The register-port reset of the three
flops comes from the nearest leaves of that tree that stay within its 16
pins.

The noise bound of the reset and clock trees (see Reset distribution)
found bank 0's SRAM clock in the base over its input's margin. The patch
routes it again with twice each layer's spacing in both revisions.

Sign-off of the patched layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/mos.toml`` and ``signoff/mos_east.toml`` judge the patched
layouts, with ``[frozen]`` keeping ``base_layers``, ``pins`` and
``outline`` against each revision's release 1.2 final DEF, ``equiv``
against the resynthesised patched RTL (``make metal-synth``) and ``rtl``
against the patched RTL. The reduced revision's relation to the base after
the patch, the same logic and the same pin order, rests on the project's
own checks: ``make equivalence-revisions`` proves the reduced revision's
patched netlist equal to the base's (antenna diodes left out of both, since
the revisions place them differently), and the pin comparison of the
hand-off runs as before. ``make equivalence-metal`` and
``make equivalence-east-metal`` prove each patched netlist against the
patched RTL.

Power grid
----------

The grid is met1 followpins (0.48 um), met4 straps of 1.6 um at a 27.14 um
pitch, and met5 straps of 3.2 um at a 54.4 um pitch from an offset of
27.2 um, running across the block from the west edge to the east edge. The
SRAM supply rings are walled in on met1 to met4 by the macro's own
obstructions, so they are joined only from met5 by via4. The met5 straps
continue the top-level grid and are the block's supply pins, and the
integration notes give their width, pitch and offset. Static IR drop is
judged at 3% per rail with 8 mW per SRAM, fed at the west and east ends of
the met5 straps.

Decap and fill
~~~~~~~~~~~~~~

The rows' free space is filled after detailed routing with the kit's decap
cells (decap_12 down to decap_3) wherever three sites or more are free, and
with bare fill (fill_2, fill_1) in the narrower gaps. Decap carries only the
met1 rails and its own li1, as fill does, so it needs no routing and can go
in after the router. The tie cells keep one free site on each side, and the
filler command does not respect that padding for decap as it does for fill,
so a decap cell that abuts a tie cell is replaced by fill (55 in the base).
Decap is left out of the final Verilog netlist with the fill and taps, but
it holds devices, so the hand-off netlist for the top level's LVS keeps it.
The routing stage writes the area by region to ``route/decap.rpt``. Near the
tree's upper levels means within 20 um of a buffer of its first three levels,
and such decap counts there alone.

=============================== ====================== ======================
region                          base, um2              reduced, um2
                                (1.1; 1.2)             (1.1; 1.2)
=============================== ====================== ======================
logic region                    369,613; 363,137       223,975; 219,852
channels (bank pipelines)       210,279; 209,786       208,176; 208,036
near the tree's upper levels    2,253; 2,924           2,764; 905
elsewhere (corridor, gap)       6,404; 6,414           5,643; 6,726
total decap                     588,549; 582,261       440,558; 435,519
bare fill                       32,223; 31,795         31,015; 31,350
=============================== ====================== ======================

From release 1.2 the report is ``eco/decap.rpt``: the ECO stage takes the
decap and fill out where it changes cells and fills again.

The reduced revision's ECO removes the base's decap with the fill, and its
routing stage fills again. DRC, LVS, antennas, IR drop and power pass with
the decap in (run record ``release_1_1``). Decap adds leakage only, about
0.2 uW at the typical corner for the whole block, so the power on the
workload hardly moves; the release 1.1 figures are in the README.

Reset distribution
~~~~~~~~~~~~~~~~~~

Up to release 1.1 each synchroniser's output was buffered by the layout's
repair steps, as chains of slew repairs with no planned arrival: the core
reset reached bank 4 through about 30 buffers, 2.04 to 8.11 ns after the
second stage's clock edge at ss. From release 1.2, ``flow/reset_tree.tcl``
builds each reset as a buffer tree in the placement stage, after the scan
stitch and before repair. The root is the net after the test-mode bypass
mux behind the synchroniser (``u_clock_reset.u_core_reset``,
``u_clock_reset.u_axi_reset``); buffers that placement left on it are
removed first. The reset pins are grouped by region, one subtree for each
channel fence and one for the free cells, so that no cluster spans a bank.
Leaf clusters hold at most 16 pins within 150 um and are driven by buf_8;
branch clusters take up to 8 buffers and are driven by buf_12; each region's
head is brought to a common depth by buf_12 repeaters on a trunk that runs
along its channel and then to the mux, no wire between two tree buffers
longer than 800 um; a buf_16 beside the mux is the root. A buffer sits at
the centre of its sinks, or on the nearest sink where a macro or blockage
takes that point, and one inside a fence joins it. The tree's cells and
nets are dont_touch, so later repair neither buffers nor resizes them; the
reduced revision's ECO removes them by name and builds them again on the
new places before its clock tree.

=========================== ======================= =======================
tree (release 1.2)          core reset              register-port reset
=========================== ======================= =======================
reset pins                  355 (logic, channels    875 (logic; reduced:
                            A, B, C)                logic and channel A)
buffers, leaves up          42 + 8 + 4 + 1 = 55;    60 + 8 + 1 + 1 = 70;
                            34 + 7 + 4 + 1 = 46     56 + 8 + 2 + 1 = 67
levels to every pin         4                       4
=========================== ======================= =======================

``make reset-report`` gives, for each domain at ss and ff on the routed
layout with extracted parasitics, the buffers and levels behind the
synchroniser, the arrival at the reset pins after the second stage's clock
edge, its spread, the recovery and removal slack and the worst slew; the
figures before and after are in the run record ``release_1_2``. In the base
the core reset arrives 1.72 to 2.47 ns after the edge at ss (spread
0.75 ns, recovery +9.84 ns, removal +1.26 ns) and the register-port reset
1.97 to 2.40 ns; removal at ff is +0.44 and +0.51 ns.

At global route, the router's repair reports two or three trunk nets of the
core tree (400 to 655 um, buf_12 drivers) that switching neighbours could
move by 0.65 to 0.69 of the supply, ahead of reset pins. Trunks of at most
400 um and twice the routing spacing on every net above the leaves were
tried on both revisions: the base's report stayed (0.65 on another trunk
net), while the reduced revision's did not appear, so neither change is in.
Stronger trunk buffers (buf_16) left it too. With the tree's nets open to
repair the report went, but repair hung 22 buffers on the core tree (up to
15 levels to a pin, 3.25 ns of spread), which is what the tree replaces, so
the nets stay dont_touch. No noise analysis after routing was run, and the
item is open (release note).

Crosstalk noise
~~~~~~~~~~~~~~~

``make noise`` and ``make east-noise`` bound the crosstalk glitch on every
net of both reset trees, on the synchronisers' outputs and the tree roots,
and on every clock net above the leaves, on the final layout extracted with
its coupling kept (run record ``noise_1_2``). Each victim is taken as its
RC network held by its driver's Liberty output resistance, the weaker of ff
and ss. Every aggressor is a full-supply ramp in its fastest transition at
ff. The glitch at each receiver is judged against the noise margin of its
first stage, the smallest of the kit's CCS noise views and of DC sweeps in
the simulator at every process corner. The reset nets are high in
operation, so the main case is a net held high while its neighbours fall.
Both trees pass in both revisions. The core tree's worst net reaches 0.316
of the supply in the base and 0.298 in the reduced revision, against a
margin of 0.426. The trunk that the router named,
``reset_tree_core_level3_net49``, reaches 0.268, so the trees stay as they
are. The same run found bank 0's SRAM clock in the base at 0.343 against its
input's 0.306, because of the met3 address and data wires beside it. The
metal patch of release 1.3 routes it again with twice the spacing, which
brings it to 0.258 (run record ``release_1_3``).

90 MHz grade (``mos_fast``)
---------------------------

The 90 MHz grade ``mos_fast`` is release 1.3's block, with its function,
register map and identity, closed at 11.111 ns on the base outline for a SoC
whose core runs at 90 MHz. The reduced outline is not built at this speed.
Release 1.3 stays the 75 MHz grade in both outlines, with its figures
unchanged, since both grades ship. The grade is signed off as ``mos_fast``
(``signoff/mos_fast.toml``) under its locked limits
(``signoff/mos_fast.limits.toml``).

================================ ========================== ==========================
item                             release 1.3                ``mos_fast``
================================ ========================== ==========================
``clk``, ``func``                13.333 ns, setup           11.111 ns, 0.333 ns
                                 uncertainty 0.4 ns
``axi_clk``, ``func``            26.667 ns, 0.8 ns          22.222 ns, 0.667 ns
outlines                         base and reduced           base only
================================ ========================== ==========================

``axi_clk`` is still ``clk`` divided by two through the same gate and
``axi_clk_en``. Everything else stays as in release 1.3: ``shift`` at 40 ns,
hold with 50 ps at ff_n40C_1v95, the port budgets (north 5.3, south 6.0,
west 14.7 and east 6.7 ns), the cycle bounds, 3% IR drop per rail with 8 mW
per SRAM, signals on met1 to met4, and the 3,100 x 1,006 um outline with at
most 3,118,600 um2 of die area. The port budgets do not shrink with the
clock, because the neighbours' clock-to-output and the top-level wires stay
the same. The cycle bounds do not either, so a detection takes 17% less time.

Timing budget
~~~~~~~~~~~~~

At ss_100C_1v60 the 11.111 ns cycle less 0.333 ns of uncertainty and about
0.5 ns of scan mux and setup leaves about 10.3 ns. The 5% late derate takes
that to about 9.8 ns of cell and wire delay, against about 11.8 ns at 75 MHz
(see Timing plan). Every path loses about 2.2 ns of slack against release
1.3. The base's worst path in release 1.3 had +0.995 ns in sign-off (release
run, run record ``release_1_3``), so it is about 1.2 ns short, and every path
that had less than about 2.2 ns needs work, most of it in the RTL.

We follow the paths in classes of start and end points.
``flow/path_classes.tcl`` reports the worst slack of each class and its
endpoints under zero, at placement or on global routes. The classes that
release 1.3 points to are these:

* slot pointer to score value (``u_slots.solve_pointer`` to
  ``u_score.score_value``), the base's worst signed-off path of release 1.3;
  from release 1.8 the scoring unit holds its settings, and the class ends
  at the held settings (``u_score.held_*``),
* the angle unit's feed into the rotation lane (``u_cordic.sine`` to the
  lane's ``sa_low``),
* the working array's read muxes, into ``u_array.read_data_a`` and
  ``read_data_b``,
* the wires between the channels and the logic region, on the paths into
  the bank pipelines, which are fenced in the channels,
* the east and south port paths.

The run records of release 1.3 give no slack by class, so the first class is
the only one with a release 1.3 figure. The half-cycle bank read loses 1.1 ns
and keeps about 3.8 ns in the base by the margins of release 1.3 (see SRAM
paths), so it needs no change.

Port paths
~~~~~~~~~~

With the budgets unchanged, less of each cycle is left inside the block:

=============================== ============= ==================================
interface                       budget        left inside the block at 90 MHz
=============================== ============= ==================================
snapshot stream (north)         5.3 ns        about 5.8 ns from the pin
result stream (south)           6.0 ns        about 5.1 ns to the pin
AXI4-Lite (west, ``axi_clk``)   14.7 ns       about 7.2 ns
``frame_sync``, ``irq``,        6.7 ns        about 4.1 ns
``axi_clk_en`` (east)
=============================== ============= ==================================

``irq`` took 5.9 ns from its flop to the east pin in release 1.3, since the
register block sits by the west pins. That does not fit in 4.1 ns, so the
flop (``u_regs.irq``) is placed at the free site nearest the east pin and
held there, and its input crosses the die in a full cycle. No register is
added on the way, because the bench fixes the cycle in which ``irq`` rises
(below).

Cycle budget
~~~~~~~~~~~~

In release 1.3 a rotation takes 37 cycles, and a detection takes 6,510
cycles sustained and 6,717 from the last beat to the result header. Each
cycle added to a rotation costs 168 cycles a detection, and a stage outside
the rotation loop costs its cycles once a detection. The 44-cycle bound
would allow 7 more cycles a rotation, but the other two bounds allow 6:

* sustained, 6,510 + 6 x 168 = 7,518 cycles against 7,600,
* latency, 6,717 + 1,008 = 7,725 cycles against 7,800.

The locked bench of release 1.3 must pass unchanged, and it fixes these
latencies. Their paths are therefore closed by placement, layers and
buffering, never by an added register.

========================================================= ====================
latency the bench fixes                                   cycles
========================================================= ====================
rotation, pivot read to last write (the bench's window)   33 to 44
``irq`` high after a result's last beat, with its         2
interrupt enabled
AXI4-Lite read data after the address                     the next AXI4-Lite
                                                          cycle
``rst_n`` low for the reset minimum, which covers the     8
synchroniser, the assertion and the bank pipeline
scoring end R to the result header                        2
========================================================= ====================

The ``resets`` run (part 0) resets the core in the middle of a write-back,
timed from a fixed lead of 141 cycles before the header. If more than about
35 cycles were added between the write-back and the header, that reset would
land in scoring and the run would still pass. The grade therefore keeps its
write-back-to-header distance within about 35 cycles of release 1.3's, and
the run record gives the measured figure.

``LANES`` may be 1 or 2 in this grade. Two lanes halve the 14 issue cycles of
a rotation, which buys room for pipeline stages, but a rotation must still
take at least 33 cycles. The grade keeps one lane, since its timing changes
so far add no cycle and a second lane moves the block further from 38,000
cells (see Units).

Sources and flow
~~~~~~~~~~~~~~~~

The grade's RTL is release 1.3's sources, that is release 1.2's ``rtl/`` with
the MAX_SOURCES patch, and the grade's timing changes are a patch of their
own, ``fast/rtl.patch``. ``make fast-src`` copies release 1.3's patched
sources into ``build/mos_fast/src`` and applies the grade's patch to the
copy. Release 1.3's sources, its patches in ``eco/max_sources/`` and its flow
stay as they are and still rebuild release 1.3's layouts.
``fast/design.json`` names the grade's sources with the release 1.3 bench,
and ``constraints/mos_fast_func.sdc`` holds its functional constraints. The
shift mode keeps the base's constraints.

``flow/fast.mk`` runs the base flow's stage scripts in the grade's own build
folder, ``build/mos_fast``, on the grade's netlist and constraints
(``make fast-synth``, ``make fast``). One stage is the grade's own. Between
the power grid and placement, ``flow/fast_ports.tcl`` places the ``irq`` flop
at the free site nearest its pin and holds it there.
``make fast-global-route`` times a placement on the global routes of its
built tree before the detailed router is started.

A second stage of the grade's own, ``flow/fast_clock.tcl``, runs between the
clock tree and routing. The ``irq`` flop is the only free-running sink at the
east edge, and the tree builder hangs it alone on a leaf in the logic region,
1.4 mm away, so the stage moves that leaf beside the flop and holds it, with
a ``clkbuf_16`` on the long wire in front. The reset tree's leaf beside the
flop is fed over 1.9 mm, and four repeaters split that wire. Every SRAM
clock net gets twice the spacing, as bank 0's did in the metal revision, and
early clock leaves are trimmed again on global routes, since the tree
stage's trim by the placement estimate left four leaves near the root 0.6 ns
early once routed. The run record ``release_1_4`` gives each cause and its
figures.

First trial and first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first trial took release 1.3's RTL unchanged. Synthesis at 11.111 ns gave
43,339 cells, against 42,140 for release 1.3's sources at 13.333 ns in the
same build (the release run recorded 42,134), and by its own estimate met the
clock with 0.08 ns to spare. Placed on the base floorplan with scan, clock
gates, spares, on-chip variation and uncertainty, it had -2.410 ns of setup
slack at placement (32 endpoints), on the AXI4-Lite read address into
``s_axi_rdata`` before the port buffers were in. After the clock tree stage
and its repair, on global routes, the worst was -1.418 ns in the working
array's read muxes (``u_jacobi.read_entry_a`` to
``u_jacobi.u_array.read_data_a``), with 10 endpoints under zero in that
class.

The first pass holds the array's read address decoded. ``mos_jacobi``
registers a one-hot group select and a one-hot word select beside the
address, and ``mos_work_array`` builds both levels of the read as and-or
trees on them, so that every select line starts at a flop. No cycle is
added. On global routes the class went from -1.418 to +0.245 ns, and the
worst path is then in the angle unit's own iteration (``u_cordic.y`` to
``u_cordic.x``), -0.173 ns at 2 endpoints. In the grade's flow the ``irq``
flop sits 17.9 um from its pin.

Worst setup slack at ss on global routes after the clock tree, in ns, with
the endpoints under zero in parentheses:

=============================== =============== ===============
class                           first trial     first pass
=============================== =============== ===============
slot pointer to score value     +0.403          +0.232
angle unit into the lane        +0.812          +0.686
angle unit, own iteration       +0.289          -0.173 (2)
working array read muxes        -1.418 (10)     +0.245
working array writes            -0.005 (1)      +0.881
bank pipelines                  +0.191          +0.219
arbiter                         +0.996          +1.033
south ports in (``res_ready``)  +0.488          +0.629
south ports out                 +2.342          +1.509
east ports in                   +1.066          +0.246
east ports out (``irq``)        +0.428          +1.414
=============================== =============== ===============

The bench on the grade's RTL measures 6,510 cycles a detection, 6,717 from
the last beat to the header and 37 a rotation, as in release 1.3, and the
write-back probe 141 and 70 cycles from the first and last result word to
the header, as in release 1.3. The grade's final figures, with every class,
are in its run record.

Derivative with 1 KB banks (``mos_lite``)
-----------------------------------------

``mos_lite`` is the block for a SoC whose memory plan offers the kit's 1 KB
macro, sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um, 32 x 256, port
0 on the bottom and west edges as on the 2 KB macro). It has six of these
banks and six detection slots, and is otherwise release 1.3's block at
75 MHz: the same function per detection, register map, identity, clocks,
modes, port budgets, layers, IR drop and cycle bounds. It is a new
implementation from synthesis on an outline of its own, signed off as
``mos_lite`` (``signoff/mos_lite.toml``) under its locked limits
(``signoff/mos_lite.limits.toml``).

================================ ============================ ============================
item                             release 1.3 base (``mos``)   ``mos_lite``
================================ ============================ ============================
banks                            six 32 x 512, 1.707 mm2      six 32 x 256, 1.144 mm2
detection slots                  12                           6
bank word address                9 bits                       8 bits
outline                          3,100 x 1,006 um, 3.12 mm2   2,750 x 951.2 um, 2.62 mm2
die area goal                    at most 3,118,600 um2        at most 2,615,800 um2      
================================ ============================ ============================

The derivative's die-area goal was a ceiling of 2,650,000 um2 in release
1.5; from release 1.6 the limits fix it at the frozen outline's 2,615,800 um2.

Slots and word map
~~~~~~~~~~~~~~~~~~

Slot ``n`` still owns words ``42 n`` to ``42 n + 41`` in every bank, with
the covariance at offsets 0 to 29 and the results at 30 to 41. Six slots use
252 of the 256 words, so every bank word address is 8 bits wide. The slot
pointers keep their 4-bit fields and stay below 6, and the slot records are
indexed by their low three bits.

The pipeline holds at most one detection accumulating, one being smoothed or
solved and one waiting to stream, so six slots keep the solver's rate of
6,510 cycles a detection. What halves is burst absorption:

* the seventh first beat of a burst waits, with ``snap_ready`` low, until a
  slot is freed by its result's last beat (the full block waits at the
  thirteenth),
* with the result stream held, at most six results wait,
* STATUS [11:8] counts up to 6.

The identity stays 0x4D4F5302, since the registers and the function per
detection are the full block's, so software can't tell the derivative from
the register map. The integration notes and the hand-off views name
``mos_lite`` and its six slots. The requirement of up to 12 detections in
flight is the full block's and does not hold here, because 12 x 42 words do
not fit in 256.

Sources and bench
~~~~~~~~~~~~~~~~~

The derivative's RTL is release 1.3's sources with ``lite/rtl.patch``, made
by ``make lite-src`` on a copy in ``build/mos_lite/src``, as the 90 MHz
grade's is. The patch sets ``SLOTS`` to 6, narrows every bank word address
to 8 bits and puts the 1 KB macro into ``mos_sram``. ``rtl/``, ``eco/`` and
``fast/`` do not change, so the release 1.2 start hash check and the
figures of releases 1.3 and 1.4 hold. The 1 KB macro's simulation model
(``tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v``) is our own, with the
ports of the macro's LEF and Liberty views and the behaviour of the 2 KB
model. The reference model takes the slot count as an option (12 by
default), and its self-test runs both counts.

The bench is the locked release 1.3 bench with ``lite/bench.patch``, applied
to the same copy. It changes every item that depends on the slot count and
nothing else, and its header lists each changed line with its reason:

* the slots-full run fills 6 slots and holds the seventh,
* the limits run sends its eight seven-source detections in two held groups
  of four,
* the write-back-under-streaming case holds at most 4 results (slots less
  two), with its lead recomputed so that the held results still stream
  across a 72-word write-back.

Outline
~~~~~~~

The outline is derived from the first placement, with scan, clock gates,
spares, taps and the port and repair buffers in. Its standard cells take
0.572 mm2 (63,104 cells with taps, ``make lite-outline``), against 0.587 mm2
in the base. At 41% of the core less the macros:

* core area: 1.144 + 0.572 / 0.41 = 2.539 mm2,
* core 2,729.6 x 930.2 um with the 10 um inset, die 2,750 x 951.2 um
  (2.62 mm2, ratio 2.89), 41.0% utilisation.

The plan's first estimate, 2,800 x 930 um, placed at 41.4% but left a
channel of 106 um, and its global routes overflowed by 586 tracks at the
mouth of channel A, where the bank buses of banks 0 and 1 meet the
AXI4-Lite wires to the register block. At 2,790 x 937.6 um (113 um) the
overflow was 378 tracks. The height was raised to the next step of the
macros' 6.9 um grid and the width taken down to hold 41%, which gives a
126.9 um channel and 223 tracks of overflow after the tree (the base had
185), before the pin and clock changes below brought it to 131. The die is
84% of the base's and inside the 2,650,000 um2 ceiling.

================================= ==========================================
item                              value
================================= ==========================================
die                               2,750 x 951.2 um
columns A, B, C (x, um)           35.12, 1,750.20, 2,259.98
logic region between A and B      1,235.3 um wide
channel between the banks         y 414.8 to 541.7 um (126.9 um)
banks                             north R0 with top edges at 939.2 um, south
                                  MX with top edges at 414.8 um
north and south pins              x 975 to 1,747 um
west pins                         channel centre +-75 um
================================= ==========================================

The height keeps the north banks' top edges within one row of the core's
north edge, on the 6.9 um grid as in the base. The channel carries the
same 150 to 162 bank signals per column as in the base's 153 um channel.

Fences
~~~~~~

Only the bank-side pipelines are fenced, in the channel of their column, as
in the base. The register block and the offset table are left to the
placer, which puts them by the west pins, east of column A. In the first
placement of the chosen outline each fence was about a third full:

========= ============ ================= ================== ======
fence     cells        cell area (um2)   row area (um2)     fill
========= ============ ================= ================== ======
A         1,159        15,907            50,126             31.7%
B         1,150        15,806            50,119             31.5%
C         1,183        16,013            53,505             29.9%
========= ============ ================= ================== ======

Pins
~~~~

Each side holds the base's pins in the base's order: snapshots, ``clk``,
``rst_n``, scan inputs and test pins north, results and scan outputs south,
AXI4-Lite west and ``frame_sync`` and ``irq`` east. Only the coordinates
follow the outline. The north and south spans end at the logic region's
east edge (x 975 to 1,747 um) instead of starting at column A, which puts
``clk`` above the middle of the logic region, where the clock tree branches.
With ``clk`` near column A the root wire ran 1 mm east and the tree came
back west to channel A, and clock insertion on global routes reached
4.19 ns against the 4.0 ns target.

Clock stage
~~~~~~~~~~~

``flow/clock.tcl`` runs between the tree and routing, on global routes (the base and the reduced outline run it too from release 1.8).
The tree builder puts clock buffers that drive one other clock buffer into
branches to balance them by its own estimate, and on global routes some of
them were what made a branch late (two ``clkbuf_4`` links added 0.9 ns above
the working array's ``leaf_10``). On a branch more than 0.15 ns behind the
median leaf such a link is taken out, where no leaf below it would then come
more than 0.35 ns ahead of the median. Every clock buffer left on a late
branch becomes a ``clkbuf_16``, the early leaves are trimmed as in the tree
stage, and every SRAM clock net gets twice the spacing, as in the 90 MHz
grade.

Low-power revision of the 75 MHz grade (``mos_lp``)
---------------------------------------------------

``mos_lp`` is the 75 MHz block at lower power for the same SoC slot: release
1.3's function, register map, identity, clocks, modes, port budgets, layers,
IR drop and cycle bounds on the base outline with release 1.3's pin
coordinates, and a power goal of at most 94.0 mW at the sign-off workload. It
is a new implementation from synthesis, signed off as ``mos_lp``
(``signoff/mos_lp.toml``) under its locked limits
(``signoff/mos_lp.limits.toml``). Its RTL is release 1.3's with
``lp/rtl.patch`` on top, and the locked release 1.3 bench runs on it
unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below are release 1.3's base in the release run of ``380e003``
(``make signoff``), whose sign-off power run gave 99.77 mW: 51.77 mW in its
instance table and the limits' 48 mW allowance for the six macros, which the
table does not hold. ``scripts/power_units.py`` sums the table by group, by
unit and by register.

============== ======== ================= ================================
group          mW       instances         largest share
============== ======== ================= ================================
SRAM macros    24.97    6                 4.16 each
flops          13.73    9,774             solver 4.69, MAC 3.15
clock buffers  8.37     1,486             top level 8.32
other logic    4.61     about 36,000      solver 1.97, top level 2.16
clock gates    0.09     37
============== ======== ================= ================================

Every milliwatt of the macros' own 24.97 mW is clock-pin power. The macro's
Liberty view gives 13.81 pJ for every edge on ``clk0`` and on ``clk1``,
selected or not, so a macro clocked on both ports at every core edge costs
4.14 mW. In the workload port 0 is selected in 6.2% to 7.1% of cycles, by
the activity of the same run, and port 1 never.

The flops that take every core edge cost 3.5 to 3.8 uW each in the table,
those on the half-rate ``axi_clk`` about 1.8 uW and the solver's gated flops
about 0.2 uW. Three groups hold most of the ungated ones.

=================================== ========= ====================== ======= ======
register block flops                clock     loaded by              flops   mW
=================================== ========= ====================== ======= ======
active sets (offsets, floor, crit.) clk       a commit at a frame    524     1.854
offset table                        axi_clk   a write to its word    256     0.453
write channel holding registers     axi_clk   address and data takes 46      0.115
read data and response              axi_clk   a read take            34      0.061
counters                            clk       result and framing     32      0.114
                                              events
configuration and interrupt enable  axi_clk   a register write       10      0.018
handshake, interrupts, commit,      clk and   every edge             19      0.056
frame samples, source limit         axi_clk
=================================== ========= ====================== ======= ======

The MAC's flops sit at the ungated figure despite its pipeline gate because
the gate covers only the operand, product and command stages (399 flops at
0.43 uW). The two snapshot buffers (768 channel flops) and their snapshot
numbers and slots (14) are on the free-running clock with load enables,
which synthesis maps to enable flops that take every edge: 782 flops,
2.89 mW. In the arbiter the six banks' command registers (258 flops,
0.94 mW) load on every edge, since their last branch takes the stream's read
address whether or not a bank is granted, the answer registers (192 flops,
0.72 mW) are enable flops on the free-running clock, and the tag and bank
delay lines (64 flops, 0.19 mW) shift on every edge.

From the same run's activity, a beat register of a snapshot buffer loads in
0.06% of cycles, a bank is granted in 4.2% to 4.7%, an answer register loads
in 1.7%, the smoothing and stream delay lines carry a valid bit in 2.0% and
0.3%, the write channel takes in 27% of ``axi_clk`` edges, and no commit
applies after the first.

Gates
~~~~~

Each gate is a ``mos_clock_gate`` with ``scan_en`` as its test enable, so it
is open in shift and its enable acts in the capture cycle. The existing
gates keep ``test_mode``. No gate adds a cycle: its enable is the condition
under which its flops loaded before, so each covers every edge at which they
load, including the edge that starts work.

====================================== ======== ======================================== ==============================
gates                                  clock    enable                                   below each
====================================== ======== ======================================== ==============================
``g_bank[*].u_bank.u_macro_gate`` (6)  clk      the macro's select (a read, a write or   the macro's ``clk0``
                                                an accumulate's write-back)
``u_cmac.g_buffer[*].g_beat[*]`` (6)   clk      the handshake that keeps that beat of    128 flops, and the snapshot
                                                that buffer                              number and slot on the last
                                                                                         beat
``u_arbiter.g_command[*]`` (6)         clk      any request to the bank, granted or not  43 flops
``u_arbiter.g_answer[*]`` (6)          clk      the bank's read coming back              32 flops
``u_arbiter.u_delay_gate``             clk      a smoothing or stream grant, or a valid  64 flops
                                                bit in flight
``u_regs.g_set[*]`` (2)                clk      a commit that fills the set              262 flops
``u_regs.g_offset[*]`` (8)             axi_clk  a write to the word                      32 flops
``u_regs`` address and data gates      axi_clk  the address take, the data take          10 and 36 flops
``u_regs.u_read_gate``                 axi_clk  the read take                            34 flops
``u_regs`` results and dropped gates   clk      ``event_result``, ``event_framing``      16 flops each
====================================== ======== ======================================== ==============================

Port 1 of every macro is never used, and its clock is held low. The gates in
front of the register block's reset flops also open while the register port
is in reset (a flag flop on the port's reset), and those flops keep their
load enables below the gate. Simulation applies a clear only at its edge, so
a reset that is low from the start would otherwise never reach them, and the
open edge after the reset then loads nothing. No enable depends only on state
behind its own gate: the MAC's beat gates open on ``snap_valid`` and
``snap_ready``, the arbiter's on the requesters' registered requests, the
register block's on the port's takes and the core's events. Flops that load
on core events keep those events in their enables (the counters, the read
data) or stay ungated (interrupt status, ``irq``, ROT_MAX and the monitors).

The placer puts each flop gate by its flops. The tree builder hung each
macro gate low in the tree beside its macro, so the clock stage moves it to
its bank's pipeline gate in the channel, takes that gate's clock and drives
the macro's wire through a ``clkbuf_16``, as the macro pins were clocked in
release 1.3.

Estimate
~~~~~~~~

A gated flop is taken at the solver's 0.2 uW, a bank's command registers at
the ungated figure in 5% of cycles, and each new gate's own clock pin at
3.6 uW on ``clk`` and 1.8 uW on ``axi_clk``. The clock buffers below the new
gates are not counted.

========================================== ========== ========= ========
source                                     release    estimate  saving
                                           1.3, mW    mW        mW
========================================== ========== ========= ========
SRAM clocks (port 0 at its select, port 1  24.97      0.93      24.04
held low)
register block, 892 flops                  2.60       0.18      2.42
MAC snapshot buffers, 782 flops            2.89       0.16      2.73
arbiter command, answers, delay lines,     1.85       0.15      1.70
514 flops
new gates' clock pins, 29 on clk, 11 on    0          0.12      -0.12
axi_clk
total at the sign-off workload             99.77      69.0      30.8
the three flop groups alone                99.77      93.0      6.7
========================================== ========== ========= ========

The three flop groups alone come to 93.0 mW, 1.0 mW under the goal. The
macros' clock edges without an access are a further 24.0 mW, which the
function does not need, so the estimate is 69.0 mW with 25 mW of margin.
Operand isolation and downsizing are not needed for the goal.

Clock tree
~~~~~~~~~~

The revision keeps the base's tree stage and adds ``flow/lp_clock.tcl``
between the tree and routing, with these steps.

* The macro gates move as above.
* The tree builder leaves the root buffer by the ``clk`` pin driving a
  single buffer in the middle of the logic region. That buffer is taken out,
  so every register is clocked one buffer earlier (0.31 ns at ss on global
  routes).
* Every clock gate becomes an ``sdlclkp_4`` and every slow clock buffer a
  ``clkbuf_16``, late links are taken out and early leaves trimmed, all on
  global routes.
* Every SRAM clock net, every clock net above the leaves and every reset
  tree net is routed with twice the spacing. The trunks cross the logic
  region on met3 and met4 beside the working array's data, and at minimum
  spacing the noise bound left one of them 0.016 of the supply.
* Hold at ff is repaired again on the gated branches.

Routed, this gives ``clk`` 3.41 to 3.70 ns at ss with 0.29 ns of skew, and
the noise bound keeps every clock and reset net at least 0.068 of the supply
inside its margin (``runs/lp_clock_1_7.rst``).

Timing plan
-----------

At ss_100C_1v60 a 13.333 ns cycle less 0.4 ns of uncertainty, the scan mux
and the flop's setup (about 0.5 ns) leaves about 12.4 ns, and a 5% late
derate takes that to about 11.8 ns of cell and wire delay. A full adder or a
mux4 costs about 1.2 ns there, so every multiplier is pipelined, the angle
unit's loop holds one carry-propagate add, and the working array's read path
is split into a 4:1 level in each group and a 25:1 level at the lane. The
bank paths are registered at both ends, with a full cycle from the macro-side
register to the logic region. Hold is closed at ff_n40C_1v95 with 50 ps of
uncertainty.

The clock tree is held to two targets of its own at ss, by domain: at most
0.5 ns of skew between the flops of one domain, which keeps the port
registers inside the 0.5 ns that sign-off allows around their mean, and at
most 4.0 ns of insertion delay, which bounds the port budgets' offset from
the ideal clock. ``make check-clocks`` measures both on the routed layout.

The tree builder balances the gated branches against the free-running one
only coarsely, and the SRAM clock buffers and the gated branches' moves into
the fences come after it. With the spare islands in, the routed base had
0.51 ns of skew on ``clk``: eleven free-running leaves next to the root and
three gated groups of the working array (about 480 flops) arrived 0.1 ns
ahead of all the rest. The tree stage therefore puts a clkbuf_2 in front of
each leaf buffer whose earliest register lies more than 0.2 ns ahead of the
median leaf, by the placement estimate. The estimate reads the gated banks
up to 0.8 ns late, since their clock nets carry the SRAM clock buffers,
which is why the median and not the latest leaf is the reference. It
trimmed 21 of 442 leaves, and the routed skew fell to 0.30 ns
(release 1.1 figures in the README).

With the planned reset trees in (release 1.2) the placement moved enough
that the base's routed skew on ``clk`` came to 0.529 ns: bank 1's gated
branch arrived 0.40 ns behind the median leaf, with a clkbuf_4 in front of
its gate and a clkbuf_8 behind it, driving 13 leaves, whose edges were 0.24
and 0.39 ns by the placement estimate. The tree stage therefore also finds
every leaf whose latest register lies more than 0.25 ns behind the median
leaf, walks its path up to the root through clock gates, and makes each
clock buffer on it whose edge is slower than 0.2 ns a clkbuf_16. In the base
that resized those two buffers, and the routed skew fell to 0.364 ns. The
reduced revision's ECO does the same with a window of 0.15 ns after its own
tree, since there banks 0 and 1 came 0.16 to 0.19 ns behind by the estimate
and 0.15 ns once routed, banks 4 and 5 0.33 ns ahead, and the skew was
0.501 ns; two clkbuf_8 behind the gates of banks 0 and 1 became clkbuf_16
and the skew fell to 0.441 ns. A narrower early-leaf window was tried first
there and trimmed only two leaves, since banks 4 and 5 are not early by the
estimate at the point where the trim runs.

Electrical ECO
~~~~~~~~~~~~~~

Repair at global route sees each net's estimated length, and keeps 40% of
the slew limit in hand. The detailed router takes some nets round the
crowded rows of the working array: in the release 1.2 base a two-pin net of
698 um from the logic region into channel B was routed over 1,940 um and
reached 1.55 ns of slew against the 1.5 ns limit once extracted. A stage of
its own (``flow/eco.tcl``, between routing and the final stage, in both
revisions) therefore reads the routed layout with its extracted parasitics,
lists every net with a pin over 1.35 ns of slew (a tenth inside the limit)
or a driver over its capacitance limit, and makes each such net's driver
stronger: a buffer or inverter becomes the strongest of its kind (_16), any
other driver gets a buf_8 beside it. Decap and fill leave the rows, the
cells that did not change are locked, the legaliser moves only the new and
resized ones, the nets on their pins lose their wires and are routed again,
and the decap and fill go back. In the release 1.2 base it resized four
drivers (two buf_4, two inv_6) and routed eight nets again; the reduced
revision had nothing to repair and passed through unchanged. The stage
stops on any slew, capacitance or fanout violation, router marker, antenna
violation or negative slack that is left. A general repair on the extracted
parasitics was tried first: it split the nets, whose new parts have no
parasitics, sized an old driver down, and the nets routed again came out
worse (six violations, 2.46 ns), and the stage stopped on them.

In the reduced revision, timing repair had removed the scan enable's
buffers that the repair before it had built, since both ports are held by
case analysis there and their nets carry no slew for it, and strung its own
from the mouth of channel B: a buf_2 there drove 16 scan enable pins over
822 um, the global route read 3.2 ns of slew, and the routing stage's repair
piled 537 buffers into the mouth (103 violations once routed). The ECO now
holds every buffer and net behind ``scan_en`` and ``test_mode`` dont_touch
through timing repair.

SRAM paths
~~~~~~~~~~

The SRAM has a typical view only, so every path into or out of a bank is an
estimate. The constraints derate the macro's delays by 10% (late 1.10, early
0.90) and leave its setup and hold checks as the view gives them (0.103 ns
and -0.056 ns). The paths through a bank fall into these classes:

* inputs of port 0 (``addr0``, ``din0``, ``csb0``, ``web0``), launched by the
  arbiter's command registers and by the bank's own write-back stage,
* read data (``dout0``), launched at the falling edge and taken by
  ``read_word`` half a cycle later,
* tied pins, which carry no path: ``wmask0`` is held at 1, and port 1 is
  held off with ``csb1`` at 1 and ``addr1`` at 0.

``make sram-paths`` and ``make east-sram-paths`` time these classes on the
final layout with the hand-off parasitics and the functional constraints,
one corner a session, and write ``build/mos/sram_paths/sram_paths.rpt`` and
``build/mos_east/sram_paths/sram_paths.rpt``. Each gives the worst slack of
every class in each column at both corners, the tied pins' values and the
clock arrivals. The run fails if a class finds no pin or no path at any one
bank, or if a tied pin is not constant, and the target checks that a class
pointed at port 1's tied address does fail. The worst slack of each class
agrees within 4 ps with the per-endpoint slacks of the sign-off runs of both
revisions (``build/signoff/mos/timing/func/*/sta.tsv`` and the same files
under ``build/signoff/mos_east``).

Worst setup slack at ss_100C_1v60 and hold slack at ff_n40C_1v95 in ns, base
revision (``make sram-paths``, ``build/mos/sram_paths/sram_paths.rpt``):

=========== ====== =============== =============== ===============
class       check  A (banks 0, 1)  B (banks 2, 3)  C (banks 4, 5)
=========== ====== =============== =============== ===============
address     setup  7.339           7.396           6.831
address     hold   0.777           0.446           0.638
data        setup  8.241           7.903           7.456
data        hold   0.621           0.467           0.641
select      setup  7.561           8.184           7.663
select      hold   1.095           0.868           0.882
write       setup  8.651           8.924           7.875
write       hold   0.858           0.727           0.879
read        setup  5.264           4.865           5.417
read        hold   6.704           6.781           6.683
=========== ====== =============== =============== ===============

The same for the reduced revision with its rebuilt tree (``make
east-sram-paths``, ``build/mos_east/sram_paths/sram_paths.rpt``, in the
release run):

=========== ====== =============== =============== ===============
class       check  A (banks 0, 1)  B (banks 2, 3)  C (banks 4, 5)
=========== ====== =============== =============== ===============
address     setup  7.363           7.332           7.196
address     hold   0.703           0.445           0.595
data        setup  7.743           7.706           7.166
data        hold   0.634           0.441           0.598
select      setup  7.911           8.414           7.884
select      hold   1.041           0.887           0.776
write       setup  8.517           8.979           8.154
write       hold   0.909           0.745           0.780
read        setup  4.985           4.383           4.947
read        hold   6.697           6.811           6.754
=========== ====== =============== =============== ===============

The tightest figure is hold into the inputs at ff, and it has about 0.44 ns
to spare in both revisions. Read data has half a cycle, but the macro is
clocked early and ``read_word`` late, so setup keeps 4.9 ns on the base and
4.4 ns on the reduced revision.

We give each margin in the macro's own arc, so that it can be set against a
real view. The setup and hold checks carry no derate, so their margin is the
slack itself. The clock-to-output carries the derate, so it may grow by the
setup slack over 1.10 and shrink by the hold slack over 0.90. The report
measures these derates in each session (1.10 and 0.90 on the clock-to-output,
1.00 on the checks) rather than assuming them. Worst column, base and then
reduced revision, in ns:

=========== ================== ======================== ========================
class       macro arc          may grow (setup at ss)   may change (hold at ff)
=========== ================== ======================== ========================
address     setup, hold time   6.831, 7.196             hold time +0.446, +0.445
data        setup, hold time   7.456, 7.166             hold time +0.467, +0.441
select      setup, hold time   7.561, 7.884             hold time +0.868, +0.776
write       setup, hold time   7.875, 8.154             hold time +0.727, +0.745
read        clock-to-output    4.423, 3.984             -7.425, -7.441
=========== ================== ======================== ========================

The SRAM clock pins hang on a buffer beside each bank's clock gate, so they
see the tree up to the gate and one buffer, while the registers that launch
into the macro sit behind the gate or on a leaf of the free-running branch.
``clk0`` therefore arrives before those registers, which costs setup into the
macro and gives hold. The skew is ``clk0`` less the launching registers'
arrival, late rising edge, range over the two banks of a column, in ns:

======== ================ ================ ================ ================
column   base, ss         base, ff         reduced, ss      reduced, ff
======== ================ ================ ================ ================
A        -0.973 to -0.796 -0.318 to -0.282 -0.949 to -0.715 -0.321 to -0.272
B        -1.045 to -0.485 -0.365 to -0.203 -1.112 to -0.493 -0.423 to -0.178
C        -1.083 to -0.938 -0.371 to -0.333 -1.170 to -0.835 -0.418 to -0.296
======== ================ ================ ================ ================

``clk1`` arrives up to 0.45 ns apart from ``clk0`` on the same macro, which
does not matter because port 1 carries no path.

RTL freeze
----------

The RTL is frozen at commit ``93e3e5d``. Its placed standard-cell area is
0.540 mm2 without taps (``make check-floorplan``), and the outline that 41%
utilisation gives is 3,100 x 1,006 um (3.12 mm2, ratio 3.08), which the
sign-off configuration holds as a goal on the die area. After the freeze an
RTL change needs a reason from a report, a review or a failing test, written
in its commit.

Clocks, resets and scan
-----------------------

There is one clock root, ``clk``. The AXI4-Lite clock ``axi_clk`` is the
output of a clock gate (sky130_fd_sc_hd__sdlclkp behind ``mos_clock_gate``)
whose enable is the ``axi_clk_en`` port with no register in between: the
gate's latch samples the enable in the low half of the cycle that ends at
the AXI4-Lite edge, so the gated edge is the SoC's own. It is constrained as
a generated clock with edges 1, 2 and 5 of ``clk`` on the gate's output. The
other clock gates idle the units and the working-array groups. In ``shift``
every gate is held open by ``test_mode``.

Core events reach the register side as levels, and register writes reach
the core as a strobe of one core cycle (the write pulse together with
``axi_clk_en``). The reset synchronisers are two flops on ``clk`` for
``rst_n`` and two flops on ``axi_clk`` for ``axi_rst_n``, bypassed by
``test_mode``. Each synchroniser's output drives its domain's reset pins
through a planned buffer tree (section "Reset distribution" below, from
release 1.2). Every flop is a scan flop, in eight chains stitched by
location after the first global placement.

Eigensolver
-----------

The eigensolver is ``mos_jacobi`` with the angle unit ``mos_cordic``, one
or two ``mos_rotation_lane`` and the working array ``mos_work_array``. It
takes the 36 words of ``A`` on its load port, runs 168 rotations, sorts the
eigenvalues and offers the 72 result words in the order of the unit
boundaries. A rotation takes 37 cycles with one lane and 30 with two, from
the pivot read to the last write back, both counted.

Schedule
~~~~~~~~

A rotation runs on a fixed schedule, counted from its pivot read (cycle 0):

============== ==========================================================
cycle          work
============== ==========================================================
0              pivot read: ``app``, ``aqq`` and ``apq`` into the array's
               pivot registers
1              setup: ``x = |aqq - app|``, ``y = +-2 apq``, ``neg``, the
               sum of the diagonal and the ``apq = 0`` flag
2 to 19        the 18 doubled vectoring steps, one a cycle, with the
               cosine and sine pair stepped by the same direction, and
               in cycle 19 the pair rounded to 18 bits
18 to 31       pair issue, one pair a cycle (two with two lanes): the
               pair's two entries go into the read address registers
19 to 32       pair read into the lane's operand registers
20 to 33       lane stage 1: eight 24x9 or 24x10 partial products
21 to 34       lane stage 2: both sums with the rounding constant
22 to 35       lane stage 3: shift by 16 and ``sat24``
23 to 36       write back of the pair
20 to 23       length: ``3 x`` and ``5 x``, the product, ``sum +- r``,
               ``sat24`` and the swap for ``neg``
24             write back of the diagonal, and ``apq`` cleared
37             pivot read of the next rotation
============== ==========================================================

The next rotation's pivot reads what this one writes, so it waits for the
last pair to be written. The issue starts two cycles before the cosine and
sine are final, because the reads do not depend on them. Slot ``s`` of a
rotation (0 to 13) is the ``A`` pair at the ``s``-th row other than ``p``
and ``q`` for ``s < 6`` and the ``V`` pair at row ``s - 6`` otherwise. With
two lanes, lane ``l`` takes slots ``l``, ``l + 2`` and so on, and the 14
pairs issue in 7 cycles. No entry is written twice in a rotation, and the
pivot entries are written only by the diagonal update, so the pairs of one
rotation never depend on each other.

Cycle counts, measured in the unit testbench:

================================================= ========== ==========
step                                              one lane   two lanes
================================================= ========== ==========
rotation, pivot read to last write back           37         30
168 rotations                                     6,216      5,040
last load word to first result word               6,228      5,052
result words at one a cycle                       72         72
================================================= ========== ==========

The last load word is written one cycle after it is taken, the pivot read
follows in the next cycle, the sort takes 8 cycles after the last rotation
and the first result word leaves 3 cycles later. Against the budget of 38
cycles a rotation, one lane saves 168 cycles a detection.

Read paths
~~~~~~~~~~

The array holds 100 entries of 24 bits in 25 groups of four:

* groups 0 to 6, the 28 off-diagonal entries of ``A``. Each group is one
  perfect matching of the indices 0 to 7: index 7 with ``m`` and
  ``m - t`` with ``m + t`` modulo 7 for ``t`` = 1 to 3. The two entries of
  an ``A`` pair share an index, so they never share a group.
* groups 7 and 8, the diagonal.
* groups 9 to 24, the columns of ``V`` in halves, so that ``V[r][j]`` is
  entry ``36 + 8 j + r``.

A pair read goes through a 4:1 mux in every group, whose select is the
position of whichever side of the lane reads that group, and a 25:1 mux
for each side at the lane. The result goes straight into the lane's operand
registers. The addresses come from registers, so the read cycle holds the
address compare, the two mux levels and the wires across the array. Each
lane has its own group muxes. The pivot reads have their own 8:1 muxes for
``app`` and ``aqq`` and a 28:1 mux for ``apq``, all registered. The result
words reuse them: an eigenvalue comes through the ``app`` mux and a vector
word through side a of lane 0.

Writes
~~~~~~

Each entry compares the write addresses of the lane outputs, which travel
with the pair through the lane, and takes its data from the side that
names it. The diagonal entries take the new diagonal from the angle unit,
and the load words come in through side a of lane 0. ``V`` is set to
``2^22 I`` in the cycle that writes the last load word.

Each group has its own ``mos_clock_gate``, enabled only in a cycle that
writes one of its four entries. During a rotation the 7 off-diagonal
groups, the diagonal groups and the 4 groups of columns ``p`` and ``q`` of
``V`` are written. The other 12 groups of ``V`` stay gated, and the whole
array is gated while the solver is idle, sorting or sending results.

Angle unit
~~~~~~~~~~

The direction of step ``i + 1`` is the sign of ``y`` after step ``i``, so
the loop from the ``y`` register back to ``y`` is the critical path. Each
step takes one carry-save level and one carry-propagate adder, with the
negations folded into the carry-ins. The shift amounts come from a one-hot
step register, so each shifter is a single AND-OR level. With ``apq = 0``
the steps are skipped, ``c = 2^16`` and ``s = 0`` are loaded at setup, and
``x`` stays at ``|aqq - app|``, which is taken as the length.

The pair registers are 22 bits wide and have their own one-hot shifters
and one adder each. The 18-bit outputs are separate registers, loaded
with ``2^16`` and 0 at setup and otherwise at the edge that ends the last
step, from the top 18 bits of that step's sums plus their bit 3. That
increment is off the loop, so the lanes start in the cycle after the last
step, as in the schedule above, and a rotation takes 37 cycles.

The unit alone was synthesised and timed at ss_100C_1v60 with 0.4 ns
uncertainty, 5% derates, scan flops and an estimate of the wires (the run
record ``runs/cordic_ss.rst``). In a speed build the loop arrives at
7.44 ns against 12.42 ns required, 5.0 ns to spare, the rounded pair at
7.62 ns, and the worst path of the unit has 4.4 ns. In a balanced build
synthesis makes every adder a ripple chain and the loop misses by 2.5 ns,
so the block's synthesis must keep this unit fast. Two doubled steps a
cycle would need about 13 ns, so the angle takes 18 cycles.

Sort and results
~~~~~~~~~~~~~~~~

The sort ranks one eigenvalue a cycle against all eight. Its rank is the
number of larger values plus the number of equal values at lower indexes,
so equal eigenvalues keep their index order. The 8 ranks fill the order
table in 8 cycles. The result words go through a queue of 4 words. A read
is issued only while the queue and the reads in flight leave room, so
``result_ready`` can stall at any cycle without losing a word.

``rotation_max`` is a monitor of the real schedule. It counts the cycles
from each pivot read to the cycle in which the last pair is written. A
clear in the cycle a rotation ends wins, and that rotation is not counted.
The unit testbench reads 37 with one lane and 30 with two.

Registers, scoring and streamer
-------------------------------

The register block ``mos_regs`` sits on two clocks. The AXI4-Lite slave,
the shadow settings and IRQ_ENABLE run on ``axi_clk``. The frame-sync
sample, the commit, both active sets, IRQ_STATUS, the counters, ``irq`` and
``rotation_max_clear`` run on ``clk``. Every flop of the block is cleared by
``axi_rst_sync_n``, and every output comes from a flop.

Register port
~~~~~~~~~~~~~

The write address and the write data each have a holding register, so AW
and W can be taken in either order or together. ``s_axi_awready`` and
``s_axi_wready`` are high while their holding register is empty and no
response is pending. The AXI4-Lite cycle in which both are held is the
write cycle: its closing edge updates the register and raises
``s_axi_bvalid``, and the edge that takes the response raises the readies
again. A read address is decoded at the edge that takes it, and that same
edge loads ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_rvalid``.
``s_axi_arready`` stays low until the response is taken.

======================================== ======================================
transfer, master always ready            AXI4-Lite edges
======================================== ======================================
write, AW and W together                 take at E0, write and ``bvalid`` at
                                         E1, response taken at E2, next take
                                         at E3
write, one channel a cycle later         one more edge
read                                     take and ``rvalid`` at E0, response
                                         taken at E1, next take at E2
first take after ``axi_rst_n`` rises     fourth edge (the synchroniser
                                         releases at the second, the readies
                                         rise at the third)
======================================== ======================================

SLVERR is answered for any word index (address bits 11:2) outside 0 to 9
and 16 to 31. Writes to the read-only registers answer OKAY and change
nothing, but a write to ROT_MAX clears it. Byte lanes without their ``s_axi_wstrb`` bit are not written. The
fields of IRQ_STATUS, COMMIT and ROT_MAX all lie in byte 0, so a write
without ``s_axi_wstrb[0]`` clears, arms and resets nothing.

Core strobes
~~~~~~~~~~~~

A write that acts on ``clk`` state is the write cycle ANDed with
``axi_clk_en``. That is high only in the core cycle that ends at the write
cycle's closing edge, so the W1C of IRQ_STATUS and the arming of COMMIT
take effect at the same edge as a register on ``axi_clk`` would, and last
exactly one core cycle. While the SoC holds ``axi_clk_en`` low the write
cycle cannot close and no strobe is made. ``rotation_max_clear`` is
registered, so it is high in the core cycle after that edge, and the
eigensolver gives it priority over a rotation ending in the same cycle.

A write of 0 to COMMIT[0] is ignored. An armed commit is withdrawn only by
applying it or by ``axi_rst_n``.

Settings sets and commit
~~~~~~~~~~~~~~~~~~~~~~~~

``frame_sync`` is sampled once on ``clk``, and the frame event is a cycle
whose sample is high after a low one. The sample is registered, so
``frame_sync`` high in cycle c and low in cycle c - 1 makes c + 1 the frame
event. A commit applies in a frame-event
cycle in which it is armed and ``set_in_use`` is clear for the set that is
not current. At the closing edge the shadow CONFIG and OFFSET0 to 7 are
copied into that set, ``set_current`` flips, the commit is disarmed and
IRQ_STATUS.COMMIT is set. The next armed state is the COMMIT strobe, or the
armed state when no commit applies. This gives the outcomes of the
interface's table:

* a COMMIT write in the cycle of a frame event arms a commit that waits for
  the next event, whether or not an earlier commit applies at this one.
* a shadow write whose strobe cycle is a frame-event cycle, or whose write
  cycle holds a frame event one core cycle earlier, leaves its old value in
  the copy, because the shadow flops change at the write cycle's closing
  edge.

Interrupts and counters
~~~~~~~~~~~~~~~~~~~~~~~

IRQ_STATUS is set by the event strobes and by an applied commit, and a set
wins over a W1C in the same core cycle. ``irq`` is registered from
IRQ_STATUS and IRQ_ENABLE, so an event in core cycle ``c`` sets its bit at
the end of ``c`` and raises ``irq`` in cycle ``c + 2``. The two 16-bit
counters of COUNTS wrap. The read mux samples every ``clk`` level at the
edge that takes the read, so an increment at that edge is not seen.

Scoring
~~~~~~~

``mos_score`` takes the criterion, floor shift and offsets of the
detection's set at the handshake of its first eigenvalue and holds them
until the next detection's first eigenvalue, so a change of the active sets
during scoring, a register-port reset among them, does not reach the
detection. The slot records the held criterion with the count. Each
eigenvalue is registered at its handshake and floored in the next cycle
against ``max(1, t >>> shift)``, which is registered from the held
``trace`` and floor shift every cycle (the first eigenvalue's from the
shift as it is taken). The floored values and their
logs are kept, eight of each. One log pipeline of six stages (input, leading
one, shift to bit 22, the 64-entry table of ``L[h]`` and ``L[h + 1] - L[h]``,
the 5x10 product, the sum) serves the eight values first and then the eight
means. The orders run from ``k = 7`` down to 0, so each tail sum grows by one
value, and a score equal to the best so far replaces it, which keeps the
lowest ``k`` on a tie. The means come from a restoring divider with a 3-bit
remainder that takes two quotient bits a cycle over the 26-bit sum, 13
cycles. The tail multiplies the mean's log by ``8 - k`` (the divisor),
subtracts the log sum, adds the penalty to ``8 D`` or ``16 D`` and adds the
offset in 34 bits, one stage each.

============================================= ============================
core edges after the eighth value is taken    step
============================================= ============================
1                                             floor, clamp, log input
2 to 6                                        log of ``l'7``
7                                             last log stored
8 + 14 j                                      tail sums, divider load for
                                              ``k = 7 - j``
9 + 14 j to 21 + 14 j                         division
22 + 14 j                                     mean into the log pipeline
27 + 14 j                                     log of the mean
28 + 14 j to 31 + 14 j                        ``(8 - k) LOG2(M)``,
                                              ``D``, criterion, offset
32 + 14 j                                     compare with the best
130                                           ``done``, ``count``,
                                              ``clamp``
============================================= ============================

That is 130 of the 155 cycles in the budget. The datapath runs on its own
``mos_clock_gate``, open from the first eigenvalue until ``done``. A new
eigenvalue must not arrive while the orders are being scored. An assertion
checks this.

Streamer
~~~~~~~~

``mos_stream`` starts a result when ``slot_valid`` is high, it is idle, and
``slot_done`` is low, so the slot store must move to the next record at the
edge that ends the ``slot_done`` cycle. The header is loaded at that start,
with the sequence number of results completed since the core reset
(0 for the first). The word requests follow from the next cycle, indexes 0
to ``8 k + 7`` of ``read_slot``, one a cycle while ``read_ready`` allows.

The answers go into a buffer of 8 words. A request is raised only while
the requests raised, the answers in flight and the words held together stay
below 8, so the answers never wait and need no ready. A pair of words is
moved into the output register whenever it is free, and ``res_valid`` and
``res_data`` then hold until the beat is taken. With a ready receiver the
stream moves one word a cycle, a beat every two cycles, as long as the
memory side answers within 4 cycles. A result then takes ``8 + 8 k`` cycles
plus 6 and the answer latency (38 cycles for ``k = 3`` at latency 1, 41 at
latency 4). At longer latencies the 8 words held limit the rate to 8 words
per latency plus 4 cycles (65 cycles for ``k = 3`` at latency 10).
``res_last`` is on beat ``4 + 4 k``, and ``slot_done`` is high in
the cycle after that beat is taken. The buffer and the output data run on
the streamer's own clock gate, open while a record is offered or a result
is in progress.

Unit benches
~~~~~~~~~~~~

The benches in ``tb/unit/control`` run in the simulator with the kit's cell
models, so the clock gates and synchronisers are the real cells. The
register bench drives AXI4-Lite from a master on the true ``clk / 2``
phase with random inputs until 14.7 ns after each edge, and checks that
the port's outputs change only at register-port edges. The scoring vectors
come from a Python scoring written from the section above, which is
compared with the reference model on every case. ``run_units.sh`` builds
and runs them all and fails if any does not end with a pass.

Memory side
-----------

The memory side takes the snapshot stream into six SRAM banks, keeps the
twelve detection slots in order, smooths a slot's covariance into the
eigensolver's working array, and serves the result write-back and the
streamer's word requests. It is made of ``mos_cmac``, ``mos_bank_arbiter``,
six ``mos_bank`` with their ``mos_sram``, ``mos_slots`` and ``mos_smooth``,
with the word map and the smoothing schedule in ``mos_pkg``. The top
``mos`` wires them to the other units and picks the scoring settings of the
slot being solved from ``mos_regs``' two sets.

Word map
~~~~~~~~

Slot ``n`` owns words ``42 n`` to ``42 n + 41`` of every bank. Word
``(i, d, part)`` holds ``C[i][i + d]``, real part (``part`` 0) or imaginary
part (``part`` 1).

============== ================================ =================================
words          bank                             offset in the slot
============== ================================ =================================
covariance     ``(i + d[1] + 2 part) mod 6``    ``2 (d + 7 part) + (i >= 6)``, 0
                                                to 29
result ``r``   ``r mod 6``                      ``30 + r div 6``, 30 to 41
============== ================================ =================================

Along one diagonal the bank steps by one with ``i``, so the five words
``C[a + m][b + m]`` of a forward-sum part lie in five banks and the part
costs one cycle of reads. The two parts of one product lie two banks apart.
Only lags 0 to 7 are kept: no forward sum reaches lags 8 to 11, so their 20
words are neither computed nor stored, and a slot holds 124 covariance
words. The result index ``r`` is the eigensolver's ``result_index``.

Bank pipeline and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request granted in cycle ``c`` moves as follows.

====== ====================================================================
edge   step
====== ====================================================================
c+1    command register of the bank, on the logic side
c+2    macro takes the command (read, write, or the read of an accumulate)
c+3    read word registered beside the macro
c+4    read word registered on the logic side: the answer
c+4    accumulate: sum of the read word and the addend registered
c+5    accumulate: the sum is written
====== ====================================================================

Reads therefore answer four cycles after their grant, in grant order. An
accumulate owns its bank at ``c+2`` and ``c+5``, so no request is granted on
that bank in cycle ``c+3``. The first snapshot of a detection is written,
not added: its command skips the read and writes at ``c+5`` like an
accumulate. A word accumulated again one or two cycles later reads the old
value from the macro, so the bank forwards the sum in stage ``c+4`` or the
word written at ``c+5``; the match is registered a stage early to keep the
adder path short.

Each cycle the arbiter serves, in this order: the ingest's two commands,
the result write-back, the smoothing step and the streamer. A smoothing step
is granted only if all its five banks are free. The ingest is never refused:
its product order puts successive products in alternate halves of the banks
(0, 2, 4 and 1, 3, 5), so a bank sees at most one accumulate every second
cycle and never one three cycles after another. A snapshot run is either
back to back with the previous one or starts at least three cycles after
it, which keeps that property across runs. An assertion in the arbiter
checks it. While a smoothing pass runs, the ingest finishes the snapshot in
hand and starts no other, so the smoothing finds five free banks almost
every cycle; the snapshot buffer then fills and ``snap_ready`` falls.

Ingest
~~~~~~

``mos_cmac`` counts beats from the core reset: beat, snapshot, and a
discard flag for a detection whose 24th beat had no ``snap_last``. A beat
is kept unless it ends a bad detection or belongs to a discarded one. A
bad detection raises ``event_framing`` once, and if it had taken a slot the
slot is returned (``detection_abort``). Beats go into one of two snapshot
buffers (12 channels of 32 bits each). ``snap_ready`` is a register: high
in the next cycle if the ingest will be discarding, or if the buffer to be
filled next is free and the next beat is not a first beat meeting twelve
used slots.

A full buffer is run as 68 products, lag by lag and row by row, one a
cycle. The product pipeline has three stages: the two channels from the
buffer; eight 16x8 partial products (each 16x16 product split into a signed
high byte and an unsigned low byte of the second operand); the two sums
with the rounding constant 8, shifted by 4. The commands leave with their
banks and addresses. The last product of snapshot 8 marks the slot filled
three cycles after its command, when its write is only two cycles away and
no smoothing read can overtake it.

Slots
~~~~~

``mos_slots`` keeps a head (oldest), a solve pointer and a tail (next free)
over the ring of 12 slots, with counts of slots in use, filled slots
waiting and scored slots waiting for the streamer. A first beat takes the
tail; an abort gives back the newest slot. Smoothing of the slot at the
solve pointer starts when a filled slot waits and the previous one has its
score and all 72 result words written; the slot then counts as scored and
the solve pointer moves on. The streamer frees the head.

============= ===== ================================= =====================
field         bits  written                           read by
============= ===== ================================= =====================
tag           16    first beat (``snap_tag``)         streamer
set           1     first beat (``set_current``)      settings of the score
exponent      6     end of smoothing                  streamer (as 8 bits)
trace         24    end of smoothing                  streamer
count         3     score done                        streamer
clamp         1     score done                        streamer
criterion     1     score done                        streamer
============= ===== ================================= =====================

``set_in_use[n]`` is high while any slot that took set ``n`` is not yet
scored. ``slots_full_next`` tells the ingest that no slot will be free in
the next cycle.

Smoothing schedule
~~~~~~~~~~~~~~~~~~

Every entry of ``T`` is twice a sum of at most four forward-sum parts with
coefficients of plus or minus one or two, and the trace of ``T`` is four
times the sum of the eight real diagonal parts ``F[x][x]``. The table
``SMOOTH_SCHEDULE`` in ``mos_pkg`` holds 132 steps, one forward-sum part
each: 8 trace steps, then for each of the 36 entries in load order its 1 to
4 distinct parts (124 steps). A step reads five banks. The answer is summed
in two halves of three banks, and the next stage adds both halves, with
the coefficient, into a 38-bit accumulator or into the trace sum. 38 bits
hold ``T / 2`` for any 32-bit bank contents.

With ``acc = T / 2``, ``e = bitlength(trace sum) - 20`` (0 when the trace
sum is not positive). Both ``rnd(T, e)`` for ``e > 0`` and ``T << -e``
are the upper 24 bits of ``W + 1``, where ``W`` is the low 25 bits of
``acc`` shifted left by ``2 - e``. One stage shifts, the next rounds and
writes the entry into a four-entry load queue, and adds the diagonal entries
into the normalised trace ``t``. An entry's first step is issued only while
fewer than four finished entries wait, so the queue never overflows when
the eigensolver holds ``load_ready`` low. ``done`` hands ``e`` and ``t`` to
the slot record; ``t`` stays on the scoring unit's ``trace`` input until
the next pass.

Cycle counts
~~~~~~~~~~~~

================================================== ========== ============
step                                               budget     measured
================================================== ========== ============
one snapshot into the banks                        about 78   68 + 8
smoothing pass, start to last load word            125        141
same, waiting for a snapshot in hand               (none)     up to 207
last beat to last load word, block idle            325        281
last beat to result header, whole block            7,800      6,651
sustained cycles per detection (workload)          7,600      6,510
================================================== ========== ============

The first four rows come from the memory-side unit bench and the last two
from the top-level bench (``latency_cycles``, ``detection_cycles``). The
pass is 16 cycles over its line because every entry reads its own parts,
which needs no storage of ``T``; the idle latency stays within the sum of
the ingest and smoothing lines.

Clock gates
~~~~~~~~~~~

================== ============================================= =========
gate               enable                                        flops
================== ============================================= =========
each bank          a command or any stage of its pipeline valid  about 190
product pipeline   a run, or any pipeline stage or done bit set  about 430
smoothing          start, or the pass busy                       about 390
slot records       a first beat, end of smoothing or score done  about 600
================== ============================================= =========

Ports
~~~~~

Every unit also has ``clk`` and ``rst_n`` (``core_rst_n``), and
``test_mode`` where it holds a clock gate. Buses of the six banks are
packed by bank, bank 0 in the low bits.

``mos_cmac``:

========================================= ===== ======= ==========================
port                                      dir   width   function
========================================= ===== ======= ==========================
``snap_valid``, ``snap_data``,            in    1, 128, snapshot stream
``snap_last``                                   1
``snap_ready``                            out   1       snapshot stream
``hold``                                  in    1       smoothing busy
``slots_full_next``                       in    1       no slot next cycle
``free_slot``                             in    4       slot of a first beat
``detection_open``                        out   1       first beat kept
``detection_abort``                       out   1       newest slot given back
``detection_filled``                      out   1       covariance complete
``event_framing``                         out   1       detection discarded
``discarding``                            out   1       STATUS[16]
``command_valid``, ``command_first``      out   1, 1    a product, plain write
``command_real_bank``, ``_address``,      out   3, 9,   real part command
``_data``                                       32
``command_imaginary_valid``, ``_bank``,   out   1, 3,   imaginary part command
``_address``, ``_data``                         9, 32
========================================= ===== ======= ==========================

``mos_bank_arbiter``:

========================================= ===== ======= ==========================
port                                      dir   width   function
========================================= ===== ======= ==========================
``ingest_*``                              in            the two ingest commands
``write_valid``, ``write_ready``          in,   1, 1    result write-back
                                          out
``write_slot``, ``write_index``,          in    4, 7,   slot, result index, word
``write_data``                                  24
``smooth_valid``, ``smooth_ready``        in,   1, 1    smoothing step
                                          out
``smooth_mask``, ``smooth_address``,      in    6, 54,  banks read, addresses,
``smooth_tag``                                  13      tag
``smooth_answer_valid``, ``_tag``,        out   1, 13,  answer four cycles later
``_words``                                      192
``read_valid``, ``read_ready``            in,   1, 1    streamer word request
                                          out
``read_slot``, ``read_index``             in    4, 7
``read_answer_valid``, ``_data``          out   1, 24   answer four cycles later
``bank_valid``, ``bank_kind``             out   6, 12   bank commands
``bank_address``, ``bank_data``           out   54, 192
``bank_read_words``                       in    192     read words of the banks
========================================= ===== ======= ==========================

``mos_bank`` and ``mos_sram``:

========================================= ===== ======= ==========================
port                                      dir   width   function
========================================= ===== ======= ==========================
``command_valid``, ``command_kind``       in    1, 2    read 0, write 1,
                                                        accumulate 2, first 3
``command_address``, ``command_data``     in    9, 32
``read_word``                             out   32      read word beside the macro
``select``, ``write`` (``mos_sram``)      in    1, 1    port 0; port 1 tied off
``address``, ``write_data``               in    9, 32
``read_data``                             out   32      valid after the falling
                                                        edge
========================================= ===== ======= ==========================

``mos_slots``:

========================================= ===== ======= ==========================
port                                      dir   width   function
========================================= ===== ======= ==========================
``detection_open``, ``open_tag``,         in    1, 16,  first beat, its tag and set
``open_set``                                    1
``detection_abort``, ``detection_filled`` in    1, 1    from the ingest
``free_slot``, ``slots_full_next``        out   4, 1    to the ingest
``smooth_start``, ``solve_slot``          out   1, 4    start of a pass, its slot
``solve_set``                             out   1       set of the slot solved
``smooth_done``, ``smooth_exponent``,     in    1, 6,   end of the pass
``smooth_trace``                                24
``results_done``                          in    1       last result word written
``score_done``, ``score_count``,          in    1, 3,   score record
``score_clamp``, ``score_criterion``            1, 1
``stream_valid``, ``stream_slot``,        out           record of the head slot,
``stream_tag``, ``stream_count``,                       as the streamer's
``stream_exponent``, ``stream_trace``,                  ``slot_*`` inputs
``stream_clamp``, ``stream_criterion``
``stream_done``                           in    1       head slot freed
``slots_in_use``, ``set_in_use``          out   4, 2    to the registers
========================================= ===== ======= ==========================

``mos_smooth``:

========================================= ===== ======= ==========================
port                                      dir   width   function
========================================= ===== ======= ==========================
``start``, ``slot``                       in    1, 4    start of a pass
``busy``                                  out   1       start to last load word
``read_*``, ``answer_*``                  mixed         to and from the arbiter
``load_valid``, ``load_ready``,           mixed 1, 1,   the eigensolver's load
``load_data``, ``load_last``                    24, 1   port
``done``, ``exponent``, ``trace``         out   1, 6,   end of the pass
                                                24
========================================= ===== ======= ==========================

Unit benches
~~~~~~~~~~~~

The benches in ``tb/unit/memory`` run in the simulator with the behavioural
SRAM model ``tb/models``, whose read data is unknown from 1 ns after each
rising edge until 3 ns after the falling edge. ``run_units.sh`` builds and
runs them and fails unless each ends with a pass.

* ``mos_bank_tb``: the arbiter and six banks under random ingest, write-back,
  smoothing and streamer traffic, with accumulates one, two and four cycles
  apart, against a model memory.
* ``mos_slots_tb``: one detection through every state, an abort, twelve
  slots in use with the full flag, and the records in order.
* ``mos_memory_tb``: ingest, banks, slots and smoothing on 24 detections
  (full scale, zero, random, single sources, with short and long faulty
  detections between them), at random and full beat rate and with a slow
  ``load_ready``; every load word, ``e`` and ``t`` against
  ``memory_vectors.py``, which follows the plan's arithmetic and is compared
  with the reference model on every detection.
