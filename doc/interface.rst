Interface of the model-order selector
=====================================

The block ``mos`` takes a radar detection as eight snapshots of 12 complex
channels, finds its covariance eigenvalues and eigenvectors, scores model
orders 0 to 7 and returns the source count with the eigenvalues and the
signal-subspace eigenvectors. Everything that can be seen at its ports is
given here. The arithmetic that produces the results is defined in the plan
(section "Arithmetic"), and the reference model in ``model/`` follows it
bit for bit.

Clocks
------

Every flop is clocked by ``clk`` (75 MHz, 13.333 ns) or by the AXI4-Lite
clock, which is ``clk`` gated inside the block by ``axi_clk_en``. The SoC
drives ``axi_clk_en`` high in exactly the core cycle that ends at each rising
edge of its own AXI4-Lite clock (``clk`` divided by two), so the gated clock
has a rising edge at every second core edge, in phase with the SoC's. The
register port's inputs are sampled and its outputs change only at those
edges. When the SoC holds ``axi_clk_en`` low the register port stops, and
the core, the interrupt status and ``irq`` go on running.

Ports
-----

===================== ===== ====== =========== ==========================================
port                  dir   width  clock       function
===================== ===== ====== =========== ==========================================
``clk``               in    1                  core clock, 75 MHz
``rst_n``             in    1      clk         core reset, active low
``axi_clk_en``        in    1      clk         AXI4-Lite clock phase, high in the core
                                               cycle that ends at each AXI4-Lite edge
``axi_rst_n``         in    1      axi         register-port reset, active low
``snap_valid``        in    1      clk         snapshot beat valid
``snap_ready``        out   1      clk         snapshot beat accepted when high with valid
``snap_data``         in    128    clk         four channels of one snapshot
``snap_last``         in    1      clk         last (24th) beat of a detection
``snap_tag``          in    16     clk         detection tag, taken at the first beat
``res_valid``         out   1      clk         result beat valid
``res_ready``         in    1      clk         result beat taken when high with valid
``res_data``          out   64     clk         result beat
``res_last``          out   1      clk         last beat of a result
``s_axi_awaddr``      in    12     axi         write address
``s_axi_awvalid``     in    1      axi
``s_axi_awready``     out   1      axi
``s_axi_wdata``       in    32     axi
``s_axi_wstrb``       in    4      axi         byte enables, honoured on every register
``s_axi_wvalid``      in    1      axi
``s_axi_wready``      out   1      axi
``s_axi_bresp``       out   2      axi         OKAY, or SLVERR for an unmapped address
``s_axi_bvalid``      out   1      axi
``s_axi_bready``      in    1      axi
``s_axi_araddr``      in    12     axi         read address
``s_axi_arvalid``     in    1      axi
``s_axi_arready``     out   1      axi
``s_axi_rdata``       out   32     axi
``s_axi_rresp``       out   2      axi         OKAY, or SLVERR for an unmapped address
``s_axi_rvalid``      out   1      axi
``s_axi_rready``      in    1      axi
``frame_sync``        in    1      clk         frame boundary from the radar sequencer
``irq``               out   1      clk         interrupt, active high, level
``scan_en``           in    1      clk         scan shift enable (test only, 0 in use)
``test_mode``         in    1      clk         test mode (0 in use)
``scan_in``           in    8      clk         scan chain inputs
``scan_out``          out   8      clk         scan chain outputs
===================== ===== ====== =========== ==========================================

Every output is driven from a flop. Both streams follow the usual valid and
ready rules: a beat moves in a cycle in which valid and ready are both high,
and a source that has raised valid keeps valid and its data unchanged until
the beat moves. The block never waits for ``res_ready`` before raising
``res_valid``, and never for ``snap_valid`` before raising ``snap_ready``.

Snapshot stream
---------------

A detection is 24 beats of 128 bits, three per snapshot, snapshots in time
order. Beat ``b`` (0 to 23) carries snapshot ``b / 3`` and channels
``4 (b mod 3)`` to ``4 (b mod 3) + 3``. Lane ``l`` (0 to 3) of a beat,
``snap_data[32 l + 31 : 32 l]``, holds channel ``4 (b mod 3) + l`` with I in
the low 16 bits and Q in the high 16 bits, both two's complement.
``snap_tag`` is taken with the first beat and returned in the result header.
``snap_last`` must be high on the 24th beat and low on the others.

Framing is counted from the first beat accepted after the core reset ends.
A detection whose ``snap_last`` comes before its 24th beat is discarded with
all its beats. A detection whose 24th beat has ``snap_last`` low is discarded,
and every later beat up to and including the next one with ``snap_last``
high is discarded with it. Each discarded detection adds one to the drop
counter and sets IRQ_STATUS.FRAMING. A discarded detection produces no result.
FRAMING is set and the drop counted at the beat that shows the detection
bad: an early ``snap_last``, or a 24th beat without it.

``snap_ready`` is low while the core is in reset, while the snapshot buffer
is full, and at a detection's first beat while all 12 detection slots are in
use (all 6 in the derivative ``mos_lite``). Detections are returned in the
order of their first beats.

Result stream
-------------

A result is a header beat, four eigenvalue beats and four beats for each of
the ``k`` signal eigenvectors, ``5 + 4 k`` beats in all, with ``res_last`` on
the final one. ``k`` is the source count that scoring selects, limited by the
MAX_SOURCES register as it stands when the detection's scoring ends:
``k = min(selected count, MAX_SOURCES)``. With MAX_SOURCES at 0 a result is
the header and the four eigenvalue beats.

Header beat:

========= ===== ===============================================================
bits      width field
========= ===== ===============================================================
15:0      16    tag of the detection
19:16     4     source count ``k`` after the limit, 0 to 7
27:20     8     block exponent ``e``, two's complement
28        1     an eigenvalue was raised to the floor before scoring
29        1     criterion used, 0 for MDL and 1 for AIC
31:30     2     zero
55:32     24    normalised trace ``t``
63:56     8     result sequence number, counting results since the core reset
========= ===== ===============================================================

Eigenvalue beats ``j`` = 0 to 3 carry eigenvalues ``2j`` in bits 31:0 and
``2j + 1`` in bits 63:32, each a 24-bit two's complement value sign-extended
to 32 bits, in descending order. The values are those of the eigensolver,
before the floor.

Eigenvector ``m`` (0 to ``k - 1``) belongs to eigenvalue ``m``. Its beat
``j`` (0 to 3) carries rows ``2j`` in bits 31:0 and ``2j + 1`` in bits
63:32, each a 24-bit two's complement value sign-extended to 32 bits, with
1.0 at 2^22.

The limit drops eigenvectors from the weak end only. A limited result is
therefore the first ``5 + 4 k`` beats of the result that the selected count
would give, with the limited ``k`` in its header. The limit changes neither
the scoring (scores, criterion and offsets) nor any other header field (tag,
exponent, clamp flag, trace and sequence number).

The eigenvalues of the forward-backward smoothed covariance, summed over the
eight snapshots, in units of the input samples squared, are
``lambda * 2^e * 16 / 20``. The factor 16 undoes the rounding step of the
covariance, and 20 counts the five subarrays, the forward-backward pair and
the unnormalised unitary transform.

Registers
---------

The register port is an AXI4-Lite slave with 12-bit addresses and 32-bit
data. Address bits 1:0 are ignored. A write takes an address and a data beat
in either order, or together, and answers on the B channel once both have
arrived. One write and one read are handled at a time. A read answers on the
R channel in the AXI4-Lite cycle after its address is taken. An address that
is not in the table answers SLVERR, reads as zero and changes nothing.

============ ================ ==== ============ =================================================
offset       name             type reset        fields
============ ================ ==== ============ =================================================
0x000        ID               RO   0x4D4F5302   [31:8] 0x4D4F53 ("MOS"); [7:0] revision
0x004        CONFIG           RW   0x00001000   [0] criterion, 0 MDL, 1 AIC; [12:8] floor shift
0x008        COMMIT           RW   0            write 1 to [0] to arm a commit; reads [0] pending
0x00C        STATUS           RO   see below    [0] core in reset; [1] eigensolver busy;
                                                [2] commit pending; [11:8] slots in use;
                                                [16] ingest discarding a detection
0x010        IRQ_STATUS       W1C  0            [0] RESULT; [1] FRAMING; [2] CLAMP; [3] COMMIT
0x014        IRQ_ENABLE       RW   0            [3:0] enables of the IRQ_STATUS bits
0x018        ROT_MAX          RO   0            [7:0] longest rotation in core cycles;
                                                a write of any value clears it
0x01C        COUNTS           RO   0            [15:0] results sent; [31:16] detections dropped
0x020        ACTIVE_CONFIG    RO   0x00001000   [0] criterion and [12:8] floor shift of the
                                                current set; [16] current set index
0x024        MAX_SOURCES      RW   0x00000007   [2:0] largest source count that a result
                                                reports
0x040-0x05C  OFFSET0-7        RW   0            per-order score offset, two's complement
0x060-0x07C  ACTIVE_OFFSET0-7 RO   0            offsets of the current set
============ ================ ==== ============ =================================================

Fields not named read as zero and ignore writes. Offsets 0x028 to 0x03C are
unmapped.

ID[7:0] is the revision of the block. It reads 0x01 in releases 1.0 to 1.2
and 0x02 from release 1.3, which is a metal revision of release 1.2.

Scoring settings (CONFIG and OFFSET0 to 7) are written to a shadow set. The
block keeps two active sets. The current set is the one that a detection
takes at its first beat, and the detection is scored with that set whatever
happens later. A write of 1 to COMMIT[0] arms a commit. At the next frame
event with a commit armed, the shadow set is copied into the set that is not
current, that set becomes current, COMMIT[0] clears and IRQ_STATUS.COMMIT
is set. If a detection that took the other set is still waiting to be
scored, the commit stays armed and is tried again at the next frame event.
A detection that is discarded, or dropped by the core reset, stops holding
its set at the edge that discards it or at which the reset acts.
A frame event is a core cycle in which ``frame_sync`` is sampled high after
being sampled low in the cycle before. The sample is registered, so
``frame_sync`` high in cycle c and low in cycle c - 1 makes c + 1 the frame
event. Detections in flight are never changed by a frame event.

IRQ_STATUS bits are set by core events: RESULT when a result's last beat is
taken, FRAMING when a detection is discarded, CLAMP when a detection is scored
with an eigenvalue raised to the floor, and COMMIT when a commit takes effect.
``irq`` is high while any bit of IRQ_STATUS is set with its enable. The
status bits, the counters and ``irq`` run on the free-running core clock,
so they update while ``axi_clk_en`` is held low: ``irq`` rises in the second
core cycle after the event that sets its bit. COUNTS counts at the edge at which the
event sets its IRQ_STATUS bit.

MAX_SOURCES limits the source count of every result (see "Result stream").
It is not part of the shadow set and needs no commit. Only WSTRB[0] applies
to it, so a write with WSTRB[0] low leaves it unchanged.

The limit is applied once per detection, when its scoring ends. Its count is
recorded in its slot at a core edge R as ``min(selected count, MAX_SOURCES)``,
with MAX_SOURCES as it stands in the core cycle that ends at R. A write of
MAX_SOURCES takes effect at the AXI4-Lite edge at which its BVALID rises (E).
It applies to the detection if E is at or before R - 1, and not if E is at
R or later.

R is not seen at the ports. A header is presented at the core edge after
which ``res_valid`` is first high with that header on ``res_data``. With the
block idle (the streamer idle, no result waiting and ``res_ready`` high) a
detection's header is presented 2 core cycles after R. In that case a write
whose BVALID rises 3 or more core edges before the header edge applies, and
one that rises 2 edges before it or later does not.

A result that waits behind others, or is held by ``res_ready``, keeps the
count recorded when its scoring ended, whatever is written while it waits or
is sent. A write therefore never changes a result that is waiting or in
flight, and the header count always agrees with the beats that follow.

Scoring ends long after the detection's last snapshot beat. In the idle block
we measured R at 6,645 to 6,648 core cycles after the edge that takes the
last beat. To set the limit for a detection, software writes MAX_SOURCES so
that its BVALID rises before the edge that takes the detection's last beat,
and does not write it again until that detection's header has been
presented.

ROT_MAX holds the largest number of core cycles of any rotation since the
core reset ended or the register was last written, from the pivot read to the
last element written back. A rotation is at least 33 cycles (the pivot read,
18 angle steps and 14 pair updates) and at most 44; with one rotation lane it
is 37.

Both grades and the derivative read the same identity, since it names the
function revision. The figures that the block measures are given for each,
from the bench on each one's sources (the run records ``release_1_4`` and
``release_1_5``):

============================================================== =============== =============== ===============
figure                                                         75 MHz          90 MHz          derivative
                                                               (``mos``)       (``mos_fast``)  (``mos_lite``)
============================================================== =============== =============== ===============
core clock                                                     13.333 ns       11.111 ns       13.333 ns
detection slots, STATUS [11:8] at most                         12              12              6
ROT_MAX after a detection                                      37              37              37
cycles from the last beat moving to the header, idle block     6,651 cycles    6,651 cycles    6,651 cycles
the same count, detections back to back (bench)                6,717 cycles    6,717 cycles    6,717 cycles
scoring end R to header, idle block                            2 cycles        2 cycles        2 cycles
first and last result word written back                        141 and 70      141 and 70      141 and 70
before the header                                              cycles          cycles          cycles
============================================================== =============== =============== ===============

The count runs from the cycle in which the last beat moves to the cycle in
which the header is first presented. The idle block gives 6,651 for every
detection. The 6,717 is the bench's latency, measured with detections back
to back.

In the derivative the seventh first beat of a burst waits until a result's
last beat frees a slot, and with the result stream held at most six results
wait.

Requests that meet
------------------

============================================= ==============================================
requests                                      outcome
============================================= ==============================================
AXI write and AXI read of one register in     the read returns the value from before the
the same AXI4-Lite cycle                      write
IRQ_STATUS bit set by an event and cleared    the bit stays set
by a W1C write in the same core cycle
shadow OFFSET or CONFIG write in the cycle    the copy takes the shadow value from before
of the frame event that applies a commit      the write, and the write stays in the shadow
COMMIT write in the cycle of a frame event    the commit is armed and waits for the next
                                              frame event
first beat of a detection in the cycle of a   the detection takes the set that was current
frame event that applies a commit             before the event
ROT_MAX write in the cycle a rotation ends    the register is cleared, and that rotation is
                                              not counted
MAX_SOURCES write taking effect at the edge   the detection is recorded with the new limit
R - 1, where R is the edge that records a
detection's count
MAX_SOURCES write taking effect at the edge   the detection is recorded with the old limit,
R that records a detection's count            and detections scored later take the new one
counter increment and read in one cycle       the read returns the value from before
bank requests from ingest, result write-back, served by fixed priority in that order,
smoothing reads and the streamer on one bank  one a cycle; the others wait
in one cycle
============================================= ==============================================

Resets
------

Both resets are active low. Each is taken through a two-stage synchroniser,
so it acts on the second clock edge of its own domain after its input
changes, at assertion as well as at release.

``rst_n`` resets the core: ingest, the detection slots, the smoothing unit,
the eigensolver, the scoring unit and the streamer, and ROT_MAX. From the
second core edge after ``rst_n`` falls until the second core edge after it
rises, ``snap_ready`` and ``res_valid`` are low, and every detection in flight
is dropped without a count. A result cut off by the reset has no ``res_last``,
so the receiver must be reset with ``rst_n``. The registers keep their values
(MAX_SOURCES among them) and the register port goes on working. STATUS[0]
reads 1 while the core is in reset. The first beat accepted after the reset
starts a new detection.
The minimum length of ``rst_n`` is 8 core cycles: two for the synchroniser,
one for the assertion to reach every flop, and five for the bank pipelines
to finish the access in flight.

``axi_rst_n`` resets the register port and every register but ROT_MAX, including
IRQ_STATUS, the counters, both active sets and MAX_SOURCES. Its synchroniser
runs on the AXI4-Lite clock, so it acts only at AXI4-Lite edges, and the
port's outputs change only at those edges. From the second AXI4-Lite edge
after ``axi_rst_n`` falls until the second AXI4-Lite edge after it rises, the
port accepts no address or data and presents no response, and ``irq`` is low.
A transfer cut by the reset is lost. The core goes on. A detection whose
scoring has not begun is scored with the default settings, and one whose
scoring has begun keeps its own set. The scoring unit takes the set at the
edge F that takes the detection's first eigenvalue, so the detection whose
count is recorded at R is scored wholly with the defaults if the reset acts
at F - 1 or before, and wholly with its own set if it acts at F or later.
Header bits 28 and 29 describe the set that scored it. In the idle block F
is R - 138. The minimum length of ``axi_rst_n``
is 4 AXI4-Lite cycles (8 core cycles with ``axi_clk_en`` running).
MAX_SOURCES returns to 7 at the edge at which the reset acts, and that edge
counts as a write's E does: the detection whose count is recorded at R takes
7 if the reset acts at R - 1 or before, and its old limit if it acts at R or
later.

With ``test_mode`` high both synchronisers are bypassed and the AXI4-Lite
clock gate is held open.
