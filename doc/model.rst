Reference model
===============

The reference model in ``model/`` computes every result beat of the block from the snapshot
beats, bit for bit as the plan's section "Arithmetic" defines it. It is plain Python on
integers, so no width is implied by the language. Each width that the plan names is applied
explicitly, and a value that would wrap or clip there is counted. numpy is used only for the
floating-point reference and the scenes.

Model
-----

=========================== ===============================================================
function                    step
=========================== ===============================================================
``decode_beats``            snapshot beats to I and Q, 8 snapshots by 12 channels
``covariance``              ``rnd(., 4)`` products accumulated into 32-bit words
``forward_sum``,            subarray sum, forward-backward sum and the unitary transform
``forward_backward``,       to the real 8x8 ``T``
``unitary``
``normalise``               block exponent ``e``, the 24-bit ``A`` and the trace ``t``
``angle``                   doubled vectoring steps, the cosine and sine pair, the length
``rotate``, ``solve``       the diagonal and pair updates, six sweeps of 28 rotations
``sort_eigen``              stable sort, largest first
``log2_fixed``, ``score``   floor, LOG2, integer means, MDL or AIC, offsets, argmin
``result_beats``            header, eigenvalue and eigenvector beats, cut to MAX_SOURCES
``run_detection``           24 beats, tag, settings and MAX_SOURCES to the result beats
``detection_details``       the same with every intermediate value and the width events
``float_reference``         eigh of ``T / 2^e`` and the criteria in floating point
=========================== ===============================================================

Settings are a dictionary with ``criterion``, ``floor_shift`` and ``offsets`` (eight values,
signed or as 32-bit words). The header's sequence field is left at 0. ``max_sources`` is
the MAX_SOURCES register and defaults to its reset value 7, which gives the results of
releases 1.0 to 1.2.

The floating-point reference takes the same ``T``, so it sees the same covariance rounding
and differs from the model only in the eigensolver and the scoring. It sorts the eigenvalues
of ``T / 2^e``, floors them at ``max(1, t 2^-shift)`` with the unrounded trace, and evaluates
MDL and AIC with exact logarithms and means in the model's units of 2^-10, so the offsets
apply unchanged.

Scenes
------

``model/scenes.py`` builds detections for a uniform linear array of 12 channels at half a
wavelength. A source has an angle from broadside and a power in dBFS, where 0 dBFS is a
complex amplitude of magnitude 32768. A Gaussian source draws a complex Gaussian amplitude per
snapshot, and a constant source draws only the phase, so that a full-scale source need not
clip. Noise is complex Gaussian per channel, set in dBFS or as an SNR below the strongest
source. Samples are rounded to the nearest integer and saturated to 16 bits. Every scene takes
a seed for numpy's default generator, so each vector file is reproducible.

Test vectors
------------

``python3 model/gen_cases.py`` writes ``tests/cases/`` (format in its ``README.rst``), and
``--check`` regenerates into a scratch folder and compares. There are 40 records:

* 0 to 11, the review cases: every sample at -32768, one source at -3 dBFS, noise-free
  full-scale sources at 30 degrees and at broadside, two sources 30 dB apart, one source at
  40, 60 and 80 dB SNR and noise-free, the largest normalised trace below 2^22
  (``t = 2^22 - 1``), a trace that rounding lifts to ``t = 2^22``, and all samples 0.
* 12 to 25, the workload group: random scenes of 0 to 4 sources with the default settings.
  Records 0 to 25 all use the default settings.
* 26 to 39: random scenes scored with AIC, with offsets (including the extreme values
  ``-2^31`` and ``2^31 - 1``), and with floor shifts 0, 8, 12, 20, 24 and 31.

Two more records, in ``limits_detections.hex`` and ``limits_results.hex``, take the
detections of ``workload_08`` and ``workload_04`` with offset 7 at ``-2^31``, which selects
seven sources. They give the bench results in which every MAX_SOURCES value below 7 cuts an
eigenvector.

The two trace records were found by bisection on the source power. Every review case gives a
count of 1 where one source is present (2 for the unequal pair), and every case from 60 dB
SNR upward sets the clamp bit.

Checks
------

``python3 model/test_model.py`` (``make model-test``) runs the checks below in about two
seconds and exits non-zero on any failure. The file also runs under pytest where it is
installed.

* The constants match their definitions (636751, 96667, the AIC penalties of the plan, the
  log table), LOG2 is exact at powers of two, monotonic and within 1.5 units of
  ``1024 log2(v)``.
* The literal block formulas of the unitary transform equal ``Q^H G Q`` exactly.
* A diagonal matrix (every ``apq = 0``) and ``V = 2^22 I`` come back unchanged, and the
  angle unit gives ``cos`` and ``sin`` within 12 LSB and the length within 4 LSB plus
  ``2e-5`` of itself, with no wrap even at the corner ``app = 2^23 - 1``, ``aqq = -2^23``.
* Over 3,000 random pivots the rounded pair keeps ``|c + j s|`` within 1.5 LSB of 2^16. The
  pair without guard bits missed by up to 9 LSB and fails this check.
* No width wraps and no ``sat24`` clips in any case or in 60 further random scenes.
* The eigenvalues sum to ``t`` minus 0 to 168. A diagonal update floors ``sum - r`` and
  ``sum + r``, which have the same parity, so a rotation loses 0 or 1 of the trace and no other
  step changes it.
* ``V`` stays orthonormal within ``1e-3`` and the eigenvalues agree with the floating-point
  reference within ``1e-4`` of the trace. Both bounds are three to four times the worst
  figure of the study below.
* The review cases give their expected counts and clamp bits, record 4 exercises ``neg = 1``,
  the trace records give ``2^22 - 1`` and ``2^22``, and the zero record gives ``e = 0``,
  ``t = 0`` and a count of 0.
* The result beats decode to the model's values, and the vector files regenerate identically.
* Every MAX_SOURCES value from 0 to 7 on ``r3_unequal_power``, ``aic_03`` and the two
  seven-source records gives the header count ``min(count, limit)``, ``5 + 4 k`` beats, the
  first beats of the unlimited result, and no other change to the header.

Widths
------

We ran the model and the floating-point reference on the 40 records and on 25,000 random
scenes (``python3 model/study.py --detections 20000 --aic 5000``, 48 seconds on four
processes). The random scenes have 0 to 4 Gaussian sources at -60 to 60 degrees and -30 to
-3 dBFS, at an SNR of -5 to 60 dB below the strongest source, or noise alone at -50 to
-10 dBFS. 20,000 were scored with MDL and 5,000 with AIC, all with floor shift 16.

No width wrapped and ``sat24`` never clipped. The peaks against each width:

================== ======== ==================== =============================================
value              width    peak seen            note
================== ======== ==================== =============================================
accumulator        32       2^30 exactly         every sample at -32768, the bound of the plan
``T``              40       2^35.3               same record
working array      24       2^22.0 (4,195,776)   largest eigenvalue, one guard bit left
vectoring x, y     27       2^23.4               2^25.94 at the corner of the 24-bit inputs
cosine, sine pair  22       1,048,583            ``2^20 + 7``, just above the pair's 2^20
cosine, sine       18       65,536               exactly 2^16 after rounding
================== ======== ==================== =============================================

The vectoring width is set by the corner case, not by the scenes: inputs of 25 bits grow by
``sqrt(2)`` and by the double-step gain of 2.712, which leaves 2^25.94 against 2^26.

Accuracy against floating point, over the 25,000 random scenes, with the pair in 18 bits
throughout (the first run of this study) and with four guard bits (the plan now):

========================================================= ================= =================
figure                                                    18 bits           22 bits
                                                          median / max      median / max
========================================================= ================= =================
eigenvalue error, relative to the trace                   2.2e-5 / 2.4e-4   9.8e-6 / 2.6e-5
eigenvector error, component, gap above 1% of the trace   2.8e-4 / 3.1e-3   6.1e-5 / 7.4e-4
``V`` orthogonality, ``max |V^T V / 2^44 - I|``           1.4e-3 / 4.1e-3   1.3e-4 / 3.0e-4
trace lost in the diagonal updates, max                   80 LSB            76 LSB
========================================================= ================= =================

The 40 records reach an eigenvalue error of 1.9e-5 of the trace and an orthogonality error
of 1.8e-4 (2.8e-4 and 3.4e-3 with 18 bits). Eigenvectors of eigenvalues closer than 1% of
the trace are not unique, and are left out of the vector figure.

With 18 bits throughout, the error was set by the cosine and sine pair. Its 18 truncating
steps left ``|c + j s|`` off 2^16 by up to about 1e-4, the lanes applied that gain to every
pair, and the diagonal was taken from the exact length. A diagnostic on the 40 records and
300 random scenes had replaced the pair by the rounded cosine and sine of the same angle
(eigenvalue error 2.0e-5 of the trace, orthogonality 1.2e-4) and by the same recursion with
four more fractional bits (1.9e-5 and 2.4e-4). We adopted the second. The pair now stays
within about 1.2 LSB of unit length, and the eigenvalue error of the records is close to
what the exact cosine and sine gave, so the pair no longer sets it.

Source count
------------

The fixed-point count differed from the floating-point count in 85 of 20,000 MDL scenes
(0.42%, against 152 with 18 bits) and in 24 of 5,000 AIC scenes (0.48%, against 49). The
differences are still mostly at high SNR:

============== ============== ================= =================
SNR (dB)       MDL scenes     MDL differ        AIC differ
============== ============== ================= =================
below 10       3,725          3 (0.08%)         0 of 922
10 to 20       2,443          0                 1 of 622
20 to 30       2,434          9 (0.37%)         3 of 568
30 to 40       2,498          21 (0.84%)        4 of 624
40 to 50       2,441          22 (0.90%)        4 of 582
50 to 60       2,454          30 (1.22%)        12 of 663
noise only     4,005          0                 0 of 1,019
============== ============== ================= =================

* The fixed-point count was the higher one in 78 of the 85 MDL differences and in 22 of the
  24 AIC ones. For one source above 45 dB, the fixed-point noise eigenvalues now differ from
  the floating-point ones by a median of 8.7e-6 and at most 2.3e-5 of the trace, and the
  largest of them has a median of 9.6e-6 of the trace (4.7e-5 with 18 bits). The default
  floor of 2^-16 (1.5e-5) sits inside that error, so a scene whose true noise eigenvalues lie
  under the floor can still be counted one higher. The largest noise eigenvalue of those
  scenes, 1.2e-4 of the trace, is now a real one, which the floating-point reference finds
  within 2 LSB. Record 29 (``aic_03``, floor shift 20) still gives a count of 6 against 4.
  Its floor of 2^-20 (9.5e-7 of the trace) lies well below the remaining error.
* 36 of the 85 had two sources closer than 5 degrees, and 74 had a floating-point score
  margin below 2,048 (two bits of a log), so the decision was near its threshold anyway.
* Against the true number of sources, the fixed-point count was right in 15,088 MDL scenes
  (15,054 with 18 bits) and the floating-point count in 15,103.

Software can still raise the floor for high-SNR use. On the first 6,000 MDL scenes
(``--detections 6000 --aic 0 --floor-shift 12``, against the same run at 16), a floor shift
of 12 (2.4e-4 of the trace, well above the rounding noise) cut the differences from 28 to 5
(from 44 to 5 with 18 bits). The true count was then found in 4,486 scenes against 4,530
with the default shift, because the higher floor also hides the weakest sources.
