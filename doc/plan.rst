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
``e = bitlength(tr) - 22`` for ``tr > 0`` and 0 for ``tr = 0``; it lies in
-21 to 18. Each entry becomes ``A[a][b] = rnd(T[a][b], e)`` for ``e > 0``,
and ``T[a][b] << -e`` otherwise. The normalised trace is ``t = sum of
A[a][a]``. The trace bounds every eigenvalue and is below 2^22 before
rounding, so the largest eigenvalue keeps one guard bit below the sign of a
24-bit entry. The eigenvector matrix starts as ``V = 2^22 I``.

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

   The same direction drives the cosine and sine pair, from ``c = 39797``
   (``round(2^16 / K)``, ``K`` the gain of eighteen single micro-rotations)
   and ``s = 0``, 18 bits each:

   - ``c' = c - d (s >>> i)``, ``s' = s + d (c >>> i)``.

   The vectoring turns ``(x, y)`` by twice the angle that the pair turns, so
   the pair ends at ``c = 2^16 cos(theta)``, ``s = 2^16 sin(theta)`` with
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
  ``LOG2(v) = 1024 n + L[h] + ((L[h + 1] - L[h]) fr + 512) >>> 10`` with
  ``L[h] = round(1024 log2(1 + h / 64))`` for ``h = 0..64``.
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

========================= ============================================================== ============
unit                      function                                                       cells (est.)
========================= ============================================================== ============
``mos_cmac``              snapshot double buffer, one complex product per cycle, two     5,000
                          accumulate commands per cycle to the banks
``mos_bank``,             six bank-side pipelines with their read-modify-write adders,   3,500
``mos_bank_arbiter``,     fixed-priority arbitration, the SRAM wrapper
``mos_sram``
``mos_smooth``            subarray, forward-backward and unitary sums, normalisation,    3,000
                          working-array load
``mos_jacobi``,           pivot control, angle unit, rotation lane(s), 100-entry          17,000
``mos_cordic``,           working array, sort and write-back
``mos_rotation_lane``,
``mos_work_array``
``mos_score``             floor, log, division, MDL and AIC, offsets, argmin             4,500
``mos_stream``            result packets                                                 800
``mos_regs``              AXI4-Lite slave, settings, interrupts, counters                2,500
``mos_slots``,            12 detection slots in arrival order, clock gates, reset        700
``mos_clock_reset``,      synchronisers
``mos_clock_gate``,
``mos_reset_sync``
========================= ============================================================== ============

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
port 0 only. Slot ``n`` owns words ``42 n`` to ``42 n + 41`` in every bank:
the 144 covariance words at offsets 0 to 23 and the 72 result words at
offsets 24 to 35. The bank-side register stage takes the read data half a
cycle after the falling edge, and the data reaches the logic region in the
next cycle. Accumulation is done beside the bank: the ingest sends an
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

Budget with one lane:

=============================================================== ========
step                                                            cycles
=============================================================== ========
snapshots 7 and 8 into the banks                                200
smoothing reads and array load                                  125
168 rotations at 38                                             6,384
eigenvalues and vectors back to the banks, sort                 80
scoring and result header                                       155
last snapshot beat to result header                             6,944
=============================================================== ========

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
``test_mode``. Every flop is a scan flop, in eight chains stitched by
location after the first global placement.
