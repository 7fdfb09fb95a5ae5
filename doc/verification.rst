Verification of the model-order selector
========================================

The block is checked at its ports by one self-checking testbench,
``tb/mos_tb.sv`` (top ``mos_tb``, instance ``dut``). It is written from the
interface document and the plan, not from the RTL. Every result beat is
compared exactly with the reference model's vectors in ``tests/cases/``, so
the arithmetic of the plan is checked bit for bit through the whole chain.

Environment
-----------

The bench models the SoC around the block:

* ``clk`` from ``+period_ns`` (13.333 ns by default). Outputs are sampled
  50 ps before each core edge and inputs change 1 ns after it, so no bench
  process races the design in zero-delay simulation.
* An AXI4-Lite master on the true ``clk``/2 phase. ``axi_clk_en`` is high in
  the core cycle that ends at each even core edge. The master samples only at
  those edges, and its inputs hold random values from just after each edge
  until 14.7 ns after it. A clock gate that opens one core cycle late (R5)
  therefore takes garbage and answers out of turn.
* A snapshot source with random gaps, and a result sink that is always ready,
  randomly ready, held, holds only the last beat until a chosen edge, or
  steers the header onto a chosen core-cycle parity.
* Scoring settings for a record: CONFIG and OFFSET0 to 7 are written, COMMIT
  is armed, ``frame_sync`` is raised for one cycle until COMMIT[0] reads 0,
  and then the detection is sent.

The expected result of a detection is the record's beats from
``results.hex``. The bench puts in the header's tag (each send may use a tag
of its own, so order is visible) and its sequence number, which counts
results since the core reset. It then cuts the result to the MAX_SOURCES
limit that the header takes: the first ``5 + 4k`` beats, with
``k = min(count, limit)`` in the header. The bench follows MAX_SOURCES from
the writes and register-port resets that it sees at the ports. A write counts
from the AXI4-Lite edge at which its BVALID rises, a reset from the edge at
which it acts, and a header takes the value in force at the edge before the
one at which it is presented. In every run but ``limits`` the limit stays at
its reset value 7, which gives the results of release 1.2. A detection is
owed a result only if the bench framed it as 24 beats of one record in order
with ``snap_last`` on the 24th, and only if the set it took holds the
record's settings. Results must come
in the order of first beats, with ``res_last`` on exactly the last beat.

Checks that hold in every run
-----------------------------

* Each result beat exactly, its count (5 + 4k, with the limited k) and
  ``res_last``.
* A result beat held with its data until taken; no result beat with no
  detection owed.
* ``snap_ready`` and ``res_valid`` low from the second core edge after
  ``rst_n`` falls until the second core edge after it rises. The bench keeps
  its own copy of both synchronisers to find those edges.
* No address or data taken and no response given by the register port from
  the second AXI4-Lite edge after ``axi_rst_n`` falls until the second edge
  after it rises, and ``irq`` low over the same time.
* Register port outputs change only across an AXI4-Lite edge, also while
  ``axi_clk_en`` is held low.
* Responses counted against requests: no B or R response that is not owed, a
  response held until taken, R in the AXI4-Lite cycle after its address, one
  write and one read at a time, and at the end of the run every request
  answered or cut by a reset.
* No control output unknown once the resets have acted.
* A watchdog on core cycles.

Runs
----

The runs are the ``plusargs`` entries of ``design.json``: ``+test=NAME`` for
each name below, with ``+part=0``, ``+part=1`` and ``+part=2`` for
``resets``. Release 1.3 adds ``limits``, which is listed only in
``eco/max_sources/design.json`` with the patched sources, since the
release 1.2 RTL has no MAX_SOURCES. ``+seed=N`` changes the random choices
and ``+cases=DIR`` the vector folder. Each run ends with ``BENCH PASS``, or ``BENCH FAIL`` and the
reason.

.. list-table::
   :header-rows: 1
   :widths: 14 56 16 14

   * - run
     - what it covers
     - finding or rule
     - figures
   * - ``workload``
     - 8 default-settings records back to back, sink always ready
     - throughput, power activity
     - ``detection_cycles``, ``latency_cycles``, ``rotation_cycles``
   * - ``latency``
     - the review records (``r1_`` to ``r4_``, ``trace_``, ``zero_``) one at
       a time on an idle block, random gaps and sink; ROT_MAX read and held
       to 33 to 44 cycles
     - R1 to R4, upper limit, zero input
     - ``latency_cycles``, ``rotation_cycles``
   * - ``scenes``
     - the AIC, offset and floor-shift records back to back, settings
       committed between them
     - scoring, settings sets
     -
   * - ``slots_full``
     - 14 detections with the sink held: the 13th first beat waits while 12
       slots are in use and STATUS shows 12, and is taken only after the
       first result has gone (from release 1.3, also after the 12th has been
       taken in full); results 3 to 9 then held and released to a ready sink
       across the write-back of the tenth; all 14 checked in order
     - slots, order
     -
   * - ``resets``
     - ``rst_n`` at beat positions N+1, N+4, ... up to 24 (N = 0, 1, 2) with
       an older detection in flight, the source reset with it or not; the
       next whole detection checked. Part 0: core reset in mid-result,
       STATUS[0] in reset, registers kept. Part 1: ``axi_rst_n`` at 10
       core-cycle phases of a write and of a read, and during a detection
       that took a set forcing seven sources. Part 0 also clears ROT_MAX by
       the core reset and resets the core in the middle of a write-back.
       Part 2: both resets together
     - R8, R9, resets
     -
   * - ``framing``
     - short (10 beats, 1 beat) and long (29 beats, 48 beats) detections
       dropped and counted, IRQ FRAMING, STATUS[16]; good detections around
       them
     - framing
     -
   * - ``collisions``
     - every row of "Requests that meet" that the ports reach (below)
     - requests that meet
     -
   * - ``interrupts``
     - headers and last beats steered onto alternate core-cycle parities, one
       RESULT interrupt per result; ``axi_clk_en`` held low across a last
       beat with ``irq`` expected within 2 core cycles; CLAMP, FRAMING and
       COMMIT each on its own enable
     - R6
     -
   * - ``regs``
     - ID, reset values, SLVERR on unmapped reads and writes, unnamed fields,
       writes to read-only registers, ``wstrb`` on OFFSET and CONFIG,
       back-to-back offset writes with AW first, W first and both together,
       commit, ROT_MAX range and clear
     - registers, R5
     -
   * - ``limits``
     - MAX_SOURCES: the reset value and ID 0x4D4F5302; every value 0 to 7
       read back through each address alias with bits above [2:0] set;
       WSTRB[0] low; SLVERR at 0x028 to 0x03C and at upper-bit aliases of
       0x024, also with the address taken before or after the data; a
       write and a read in one AXI4-Lite cycle; 7 again after
       ``axi_rst_n``. Every limit 0 to 7 on the seven-source records, each
       written while the result before it holds its last beat. Writes in
       mid-result with random stalls and while ``res_ready`` is held low.
       A write, and then the register-port reset, acting one cycle before,
       at and one cycle after the edge at which a header is presented, and
       the result after each. A core reset keeps the limit
     - MAX_SOURCES, requests that meet
     -

``resets`` part 0, ``regs`` and ``collisions`` start from random inputs
(``rst_n`` and ``axi_rst_n`` included) for six cycles before the first reset.
Every reset in the runs is at its minimum length (8 core cycles, or 4
AXI4-Lite cycles) except the one that reads STATUS[0] while the core is in
reset. An access follows every reset in the first cycle after it ends: the
source offers a beat and the master offers a write as soon as the bench
releases the reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

The bench cannot see when inside the block a write acts, so each meeting is
found by a sweep or a measurement at the ports:

* Write and read of one register (CONFIG, OFFSET3, IRQ_ENABLE) offered
  together and taken at one AXI4-Lite edge: the read returns the old value.
* Offset write against the frame event that applies a commit: the frame
  event is swept from 4 cycles before to 4 after the write. Every trial must
  leave the new value in the shadow and one of the two values in the active
  set, old before the meeting and new after it.
* COMMIT write against a frame event, swept the same way: the commit is never
  lost and takes effect exactly once, at that event or the next.
* IRQ_STATUS.RESULT against its W1C clear: the clear's core cycle is found
  from ``irq`` falling after a COMMIT clear (``irq`` is one register after
  the status), then last beats are released one cycle after, at, and before
  it. At the meeting ``irq`` must never drop and the bit must stay set.
* ``frame_sync`` held high (one event), pulses two cycles apart, and a frame
  event in the cycle of a first beat. The last commit moves every offset by
  one constant, which leaves the result unchanged, because the interface
  does not say which set such a detection takes.
* A commit held while a detection that took the other set waits, and applied
  once that detection is scored.
* MAX_SOURCES against a header (``limits``). Here the meeting is planned
  exactly, not swept. Six detections are scored while the sink holds the
  first result's last beat, so the slots hold finished results and only the
  streamer moves. Releasing a last beat then puts the next header at a fixed
  delay, which the run measures (the header is seen 3 cycles after the last
  beat is taken). The write, or the reset, is timed to act one cycle before,
  at and one cycle after the header's edge, and the run fails unless the
  write's BVALID, the reset and the header fall on the planned edges. The
  header must take the new limit only when the write or the reset acts one
  cycle before it. After a write the next header takes the new limit in every
  case, and after the last reset so does the result that follows. A
  MAX_SOURCES write and read in one AXI4-Lite cycle return the old value, as
  for the other registers.

* Result write-back against the streamer. In ``slots_full`` the solver runs
  back to back, so write-backs come one header period apart, starting about
  141 cycles before the header they lead to (the eighth eigenvalue, then 130
  cycles of scoring). Seven results are held and released to a ready sink 60
  cycles before the expected write-back, and the run fails unless they are
  still streaming 72 cycles after its start. The streamer then reads a word
  a cycle through the whole write-back.

The rows on ROT_MAX against a rotation end and counter increments against
reads are not reachable from the ports and are left to the unit benches. The
fixed priority on one bank is reached only as far as the write-back and the
streamer meet above. Which bank each request takes cannot be seen at the
ports.

The ``limits`` run also loads ``limits_detections.hex`` and
``limits_results.hex`` after the records of ``index.txt``. Their two
detections are scored with offset 7 at ``-2^31``, which selects seven sources,
so that every limit below 7 drops an eigenvector. No other run sends them.

Release 1.3 limits run
----------------------

The bench patch of the metal revision adds ``+test=limits``. The monitor
keeps the history of MAX_SOURCES at core edges (writes at the edge at which
BVALID rises, the register port's reset at the edge at which it acts) and
gives each result the value after edge R - 1, where R records the
detection's count. The bench cannot see R, so it takes the latest edge that
R can be, the header edge minus 2, or the edge of a STATUS check that showed
the detection scored if that is earlier. A change between the detection's
last beat and that edge fails the run, except in a meeting that a test has
planned in the idle block, where R is exactly the header edge minus 2.

* ID, reset value, read-back of every value through each address alias,
  WSTRB[0], SLVERR on the unmapped offsets beside it, a write and a read in
  one AXI4-Lite cycle, and the register port's reset returning 7. The
  unmapped offsets 0x0A4, 0x084 and 0x0C4, which become MAX_SOURCES, CONFIG
  and OFFSET1 with address bit 7 clear, are also written with the address
  taken three cycles before the data and three cycles after it.
* Every limit 0 to 7 on seven-source records, each written before its
  detection is sent and after the one before it is scored, with all eight
  results held by ``res_ready`` until the last is scored.
* Two detections scored and held, then a write while the first is sent and
  one while ``res_ready`` holds the second. Both keep 7, and a detection sent
  afterwards takes the last value.
* In the idle block, the last-beat-to-header delay is measured once per
  record, and the same detection is sent again with a write whose BVALID
  rises at R - 1, R and R + 1. Only R - 1 changes the header's count. The
  same is done with the register port's reset, on a default-settings record
  of two or more sources limited to one.
* A core reset keeps MAX_SOURCES, and the next result takes it.

The run fails on the release 1.2 RTL and on a variant whose limit is taken
one core cycle late.

Figures
-------

``FIGURE detection_cycles`` is the mean spacing of result headers from the
second header on in the workload run. ``FIGURE latency_cycles`` is the worst
count of core cycles from the last snapshot beat taken to the first cycle the
header is offered, over detections that found the block idle (no detection
owed and no result under way). ``FIGURE rotation_cycles`` is ROT_MAX read at
the end of the run. It must lie between 33 cycles (a pivot read, 18 angle
steps and 14 pair updates with one lane) and the 44 cycles of the targets.

Status
------

Every run was seen to fail on a stand-in design with one fault switched in
at a time: a register in front of the AXI4-Lite clock gate, a W1C clear that
beats a set, sets that survive ``axi_rst_n``, no discard after a long
detection, a sequence number kept over ``rst_n``, ``snap_ready`` high in
reset, interrupt logic on the AXI4-Lite clock, and one flipped result bit.

On the first full RTL all eleven runs pass in Verilator in 7.4 s together
(658,000 core cycles), with ``detection_cycles`` 6,510, ``latency_cycles``
6,717 and ``rotation_cycles`` 37. The RESULT bit meets its W1C clear exactly
at the cycle the interface gives.

Since then the RTL and the netlists have been run as follows (the project's
own checks are described under the next headings):

* ``make bench-four-state`` runs all eleven bench runs on the RTL in the
  four-state simulator (described below). It runs in CI and in
  ``make signoff``. On the release 1.0 RTL (93e3e5d) the four runs that start
  with random resets exited 1 while printing ``BENCH PASS``, because seven
  checks of ``u_score``, ``u_stream`` and ``u_arbiter`` fired at the core
  edges at 40, 53 and 67 ns, before the first reset had reached the core.
  With the checks changed as below, all eleven runs exit 0.
* ``make four-state`` runs the reset check below on the RTL.
* ``make scan-sim`` shifts all eight chains of the placed netlist (in CI) and
  of each level's signed-off netlist (``make signoff``, ``build/*/final/mos.v``).
* The equivalence checker proves the placed netlist (in CI) equal to the
  RTL, and in ``make signoff`` each level's final netlist equal to its RTL
  (``make equivalence-final``, ``make equivalence-east`` and the levels'
  own targets), with scan held off.
* ``make four-state-metal`` runs the reset check and every bench run in the
  four-state simulator on the patched sources (in CI and in
  ``make signoff``). The sign-off command's own rtl check is separate and rests part of
  its compare points on random cycles, as its report notes.

Release 1.3 was run in Verilator on the sources of ``make metal-src``
(the release 1.2 RTL and bench with every patch in ``eco/max_sources/``), in
the way the sign-off command builds and runs the bench, once for each entry of
``eco/max_sources/design.json``. All twelve runs pass in 16.7 s together
(``limits`` 2.7 s). The eleven runs of release 1.2 give the same detections,
results, core cycles and figures as on the release 1.2 sources
(``detection_cycles`` 6,510, ``latency_cycles`` 6,717, ``rotation_cycles``
37), and ``regs`` reads one register more. In the idle block the count is
recorded 6,645 to 6,648 cycles after the last beat, and the header follows
the record by 2 cycles. ``limits`` fails as it should on these designs:

* The release 1.2 RTL with the bench patch: ``register 000 reads 4d4f5301,
  expected 4d4f5302``, at the first read.
* The limit taken one core cycle late before the record: ``record 40
  (seven_0) tag 0c28 beat 0: got 0c2a307f00b60c28, expected
  0c2a307f00b10c28``, the write at R - 1.
* The limit applied in the streamer when a result is sent: ``record 40 beat
  16 of 17: res_last 0``, a held result changed by a later write.

The four-state bench runs, coverage and the netlist runs have not been run
on the release 1.3 sources. The mutant check has, as given under "Mutants".

Mutants
-------

The sign-off mutant check drew five survivors on the first bench, and its
draw with seed 2 three more on the release 1.3 sources (marked "seed 2"). We
answered each with a test where the ports can show the change.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - outcome
   * - 0
     - ROT_MAX counts 1 for every rotation
     - caught by ``workload``, ``latency`` and ``regs``: ROT_MAX reads 1,
       below the 33-cycle floor
   * - 19
     - a result write-back also rewrites the command of bank 2, so a
       streamer read of bank 2 in the same cycle becomes a write
     - caught by ``slots_full``: a held result streamed across the next
       write-back returns a wrong word (``workload_04`` beat 2)
   * - 28
     - the eigensolver's result queue count has no reset
     - survives. The queue holds at most four words, and in reset the
       write-back is always granted while the banks and scoring are held, so
       the queue empties in the first four of the eight reset cycles.
       ``resets`` part 0 now resets the core in the middle of a write-back,
       which passes with and without the mutant
   * - 29
     - bit 15 of ``V[7][3]`` cleared when its group is written and the entry
       is not
     - survives, no port can differ. That group holds ``V[4..7][3]``, which
       only the pairs of rows 4 to 7 in a rotation on column 3 write. Row 7
       is read one cycle before row 4 is written and rewritten three cycles
       after, so the cleared bit is never read
   * - 93
     - bank 2's read register loads at every clocked edge, not only after a
       read
     - survives, no port can differ. The register is used only in the cycle
       after a read loads it (the answer register and the accumulate adder),
       and the extra loads fall in other cycles
   * - 10, seed 2
     - the held write address loses index bit 5 (address bit 7) at every
       AXI4-Lite edge after the one that takes it
     - caught by ``limits``: 0x0A4, 0x084 and 0x0C4 written with the address
       three cycles before the data answer OKAY, because they become
       MAX_SOURCES, CONFIG and OFFSET1. The unmapped writes before gave the
       address a lead only at random
   * - 22, seed 2
     - ``snap_ready`` held low for want of a slot at beats 1 and 2 of the
       first snapshot instead of at the first beat
     - caught by ``slots_full``: the 12th detection, which takes the last
       free slot, stops after its first beat. The run now requires all its
       24 beats within 4,000 cycles with every result held (478 on the RTL)
       and the beat left waiting to be a first beat
   * - 24, seed 2
     - the block exponent loads at every smoothing edge except the one after
       the trace sum completes, instead of at that edge only
     - survives, no port can differ. The exponent is read only at the end of
       smoothing, into the detection's slot. At the edge after the last trace
       part the trace sum takes its final value and ``trace_complete`` rises.
       The design loads the exponent at the next edge. The mutant holds the
       one of the partial sum over that edge and takes the final one at the
       edge after, and the sum stays constant until the next detection.
       Smoothing ends after the 124 entry steps that follow the 8 trace
       steps, so both record the same exponent

With the new checks the runs take 680,000 core cycles and pass in 6.1 s of
simulation. The mutant check now leaves only 28, 29 and 93 (28 of 30 and 19
of 20 caught). We checked each survivor by running every run against the
check's mutated design with that mutant switched on. Each new check was seen
to fail: the ROT_MAX range on mutant 0, the streamed results on mutant 19,
ROT_MAX after the core reset on a design whose ROT_MAX has no reset, and the
two timing premises with their leads moved (the release 400 cycles early,
the reset 121 cycles late).

The mutant check on the release 1.3 sources with the draw of seed 2 left
mutants 10, 22 and 24 above, and 27 of 30 caught. We added the held-address
writes to ``limits`` and the full 12th detection to ``slots_full``. All
twelve runs then pass in 14.6 s of simulation, and the same draw catches 29
of 30, leaving 24. Its control draw catches 17 of 20 before and after. Its
survivors there (95, 101 and 106, in the smoothing unit and the ingest
pipeline) have not been answered yet. The default draw on the same sources
still catches 28 of 30 and 19 of 20. Its survivors are the three of the
first bench, numbered 27, 28 and 93 there.

90 MHz grade
------------

The grade ``mos_fast`` is checked by the release 1.3 bench, unchanged: the
same twelve runs, with the period taken from ``fast/design.json``
(11.111 ns). The bench may not change for this grade, so a mutant that
survives on the grade's sources could get no new test here. The three that
survive are those of the release 1.2 draw, renumbered, and the reasons
given there hold, since the grade changes neither when the working array is
read or written nor any bank.

On the grade's sources (``make fast-src``) all twelve runs pass, in
Verilator as the sign-off command runs them and in the four-state simulator
(``make fast-four-state``, 12 runs, 0 assertions fired). The command's
gate-level runs pass on the grade's final netlist (24 of 24), and its
coverage reads 98.4% of lines and 97.6% of branches. The default mutant draw
catches 28 of 30 and 19 of 20. Its survivors are these:

* 10: bit 15 of ``V[7][3]`` (entry 67, ``u_jacobi.u_array.gen_group[16]``)
  cleared when its group is written and the entry is not, mutant 29 of the
  release 1.2 draw.
* 27: the eigensolver's result queue count has no reset, mutant 28 of the
  release 1.2 draw.
* 93: bank 2's read register loads at every clocked edge, mutant 93 of the
  release 1.2 draw.

The write-back probe (``tb/probes/write_back_probe.sv``,
``make write-back-distance``) is bound into the design in the latency run and
times the 72 result-word grants at the bank arbiter against each result
header. It gives 141 cycles from the first word and 70 from the last in every
detection, on release 1.3's sources and on the grade's, so the reset of the
``resets`` run aims at the same word (36 of 72) in both. It fails when it
waits for a 73rd word that never comes (``make write-back-distance-case``).

Derivative with 1 KB banks
--------------------------

The derivative ``mos_lite`` holds six detections, so the release 1.3 bench
can't pass on it unchanged: on the derivative's sources ``slots_full`` fails
with "12 detections not taken" and ``limits`` with a stalled source, since
the seventh first beat waits for a slot that its held results never free.
Its bench is that bench with ``lite/bench.patch``, which changes only the
items that depend on the slot count. The patch's header lists each changed
line with its reason:

* ``slots_full`` fills six slots and holds the seventh first beat, and reads
  STATUS 0x0600 while all six are in use.
* ``limits`` holds the result stream for its eight seven-source detections
  in two groups of four, and takes the first four results before the fifth
  detection is sent.
* The write-back-under-streaming case of ``slots_full`` holds at most four
  results (slots less two). Its lead is 4 cycles, so that the three held
  results still stream across the 72-word write-back. The run prints
  "streamer released 4 cycles before a write-back, held results out 77
  cycles after its start".

Every other run, vector and expected value is release 1.3's. The other runs
keep at most four slots in use, but for the workload, whose seventh first
beat waits until the first result has gone out; its sustained figure stays
6,510 cycles. The patched bench run on release 1.3's 12-slot sources fails
``slots_full`` with "a 7th detection was taken with all 6 slots in use", as
it should.

The reference model takes the slot count as an option (12 by default), and
its self-test runs both counts: with six slots the seventh first beat
waits, STATUS reads 0x0600, eight held results don't fit and two held
groups of four do. With the option ignored three of its tests fail.

On the derivative's sources all twelve runs pass, in Verilator as the
sign-off command runs them and in the four-state simulator
(``make lite-four-state``, 12 runs, 0 failed). Coverage reads 98.4% of lines
and 97.7% of branches, and the default mutant draw catches 28 of 30 and 19
of 20. Its survivors are 27, 28 and 93, the same three as on the 90 MHz
grade's sources. The write-back probe gives 141 and 70 cycles on the
derivative, as on the full block.

The write-back case of the derivative has 4 cycles before the write-back and
5 after it, against 60 and 67 with twelve slots, so a streamer or write-back
that moves by a few cycles fails it. Only the end of the window is checked
by the run itself; its start rests on the probe's 141 cycles.

Low-power revision
------------------

The low-power revision ``mos_lp`` adds 40 clock gates to release 1.3's RTL
(the plan, section "Low-power revision of the 75 MHz grade", subsection
"Gates") and runs the release 1.3 bench unchanged. On its sources
(``make lp-src``) at ``045ff1e`` the sign-off command's bench, coverage and
mutant checks, run as ``make bench-lp`` runs them, all pass: the twelve runs
give ``detection_cycles`` 6,510, ``latency_cycles`` 6,717 and
``rotation_cycles`` 37 as on release 1.3, coverage reads 98.7% of lines and
98.1% of branches, and the default mutant draw catches 27 of 30 and 17 of 20.

The bench sees a gate that opens late only where a port shows it, and never
sees one that opens too often. The gate probe (``tb/probes/lp_gate_probe.sv``,
``make lp-gate-probe``) is therefore a testbench of its own on the revision's
RTL. It drives the ports as the interface document describes them, reads the
gate outputs and the flops behind them by hierarchical reference, and gives
every input that carries no transfer a random value in every cycle, so that a
gate that follows data instead of a handshake shows. Throughout the run it
checks that:

* every granted bank request is in that bank's command registers in the next
  cycle, with the kind, address and data of the requester that the fixed
  priority picks,
* every read is in its bank's answer register four cycles after its grant,
  with its smoothing tag or streamer bank at the end of the delay lines,
* each macro's ``clk0`` passes exactly the core edges at which ``csb0`` is
  low, and ``clk1`` is low in every cycle,
* every kept snapshot beat is in the buffer and position that the plan gives
  it at the edge that takes it, with the snapshot number and slot at each
  snapshot's last beat, and both detections' results equal the model's
  (record ``workload_00``).

``make lp-gate-probe`` runs it in the simulator in four states. At
``2e96c96`` it ran 18,178 core cycles in 1 s and passed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - step
     - outcome
   * - idle, 400 cycles after both resets and 300 after each later step (10
       windows)
     - no pulse on any of the 40 gates, with ``frame_sync`` pulsing and no
       commit armed
   * - gated reset flops after the resets from time 0 and after a register-port
       reset from written values
     - OFFSET0 to 7, both active sets and both counters at their reset
       values in the flops, and through the port (OFFSET0 to 7,
       ACTIVE_OFFSET0 to 7, ACTIVE_CONFIG 0x00001000, COUNTS 0); read data 0
       and OKAY on the port until the first read, also six AXI4-Lite edges
       after the reset with an unmapped address on the port
   * - first read after idle and after the register-port reset
     - ID reads 0x4D4F5302
   * - first snapshot beat after 300 idle cycles
     - offered after core edge 790, taken at 791 into buffer 0 position 0;
       each bank's first accumulate and first write-back after idle in its
       command registers
   * - first beat after ``rst_n``
     - offered from the cycle in which ``rst_n`` rises (core edge 10,126),
       taken at 10,130 into buffer 0 position 0
   * - a result's last beat, then a short detection dropped after idle
     - COUNTS reads one result, then one drop
   * - first register write after idle and after ``axi_rst_n``
     - holding registers and the offset word loaded; after the reset the write
       was offered as ``axi_rst_n`` rose (core edge 17,596) and taken at
       17,604
   * - commits after idle and after ``axi_rst_n``
     - the set that was not current filled at the frame event, seen in the
       flops and through ACTIVE_CONFIG and ACTIVE_OFFSET0 to 7
   * - capture (``test_mode`` high, ``scan_en`` low), 40 cycles before and
       after shift
     - no pulse on any gate, and every flop behind the gates held
   * - a write to OFFSET6 in capture
     - exactly one pulse each on the address, data and OFFSET6 gates, none on
       the other 37
   * - shift (``scan_en`` high), 16 cycles
     - 16 pulses on each of the 40 gates
   * - totals
     - 48 beats, 3,480 bank commands (24 of them a bank's first after idle),
       1,352 read answers and 5,216 selected macro edges checked

Each case in ``tb/probes/lp_*.patch`` breaks one enable in a copy of the
revision's RTL. ``make lp-gate-probe`` runs the probe on every case and fails
unless the probe fails with the message that the case names. All four did:

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - case
     - change
     - the probe's first message
   * - ``lp_command_late``
     - each bank's command gate opens on the bank's valid bit, the previous
       cycle's grant
     - bank 0 command registers in cycle 798 after a request: valid 1 kind 00
       address xxx
   * - ``lp_beat_running``
     - the snapshot beat gates open on the MAC pipeline's running bit
     - snapshot beat 0 of detection 1 not in buffer 0 position 0
   * - ``lp_delay_open``
     - the arbiter's delay-line gate held open (mutant 104 below)
     - u_arbiter.u_delay_gate gave 400 pulses in 400 cycles idle
   * - ``lp_read_response_open``
     - the read response loads at every edge of its gate (mutant 109 below)
     - read data 00000000 and response 10 at the port six AXI4-Lite edges
       after the reset

The mutant draw on the revision's sources left the survivors below. Five more
were replaced by the sign-off command's own proofs: two that hold a new gate
open (the enables of the OFFSET2 and OFFSET3 gates stuck at 1) and three in
release 1.3's logic (a bit of the working array's read mux, the test enable of
an array group's gate and the enable of bank 3's pipeline gate held at 1).

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - outcome
   * - 23
     - the eigensolver's result queue count has no reset
     - unchanged logic, mutant 28 of the release 1.2 draw; the queue empties
       in the first four cycles of the core reset, as given there
   * - 24
     - bit 15 of ``V[7][3]`` cleared when its group is written and the entry
       is not
     - unchanged logic, mutant 29 of the release 1.2 draw; the cleared bit is
       never read
   * - 30
     - bit 0 of the log table's base stuck at 0 in the scoring unit
     - unchanged logic. The logarithm of an eigenvalue whose table entry has
       an odd base is one LSB low, which reaches a port only through the
       source count, when two orders score within a few LSB of each other.
       No detection of the bench comes that close. Listed, not answered
   * - 94
     - bank 2's read register loads at every edge of its pipeline gate
     - unchanged logic, mutant 93 of the release 1.2 draw; the register is
       read only in the cycle after a read loads it
   * - 104
     - the arbiter's delay-line gate held open (``stream_delay`` term stuck
       at 1)
     - holds a new gate open, so no port can differ. The lines then shift at
       every edge, as in release 1.3, and their ends are used only with the
       valid bits beside them, which are on the free-running clock. The probe
       fails on it (``lp_delay_open``)
   * - 109
     - the read response loads at every edge of the read gate, not only at a
       read's take
     - new logic, and a port can differ: the gate also opens at the first
       AXI4-Lite edge after a register-port reset, where the mutant loads
       SLVERR for an unmapped address on the port while ``s_axi_rvalid`` is
       low. The bench reads the response only with ``s_axi_rvalid``. The
       probe now checks the read data and response after that edge and fails
       on it (``lp_read_response_open``)

Not run: the probe on the revision's netlists, whose gates and flops have
other names, and the release 1.3 bench on ``lp_command_late`` and
``lp_beat_running`` (the other two cases are mutants 104 and 109, on which it
passes). The probe's capture and shift steps drive ``scan_en`` and
``test_mode`` on the RTL, where the scan chains are not yet stitched, so the
flops load their functional inputs in shift. The shift through the stitched
chains of the revision's final netlist is ``make lp-scan-sim`` (8 chains,
9,778 flops). The probe runs in the revision's part of ``make signoff``, not
in CI.

Limits
------

* The expected results are only as right as the reference model.
* The sweeps find the meeting cycle from port behaviour. They show that
  neither request is lost there, but a design that meets one cycle away from
  where the interface puts it passes.
* The bench does not know which set a detection takes when its first beat
  meets a frame event that applies a commit. The interface does not say.
* Results cut by a core reset are dropped by the bench as by a receiver reset
  with ``rst_n``.
* A MAX_SOURCES write is placed at the edge at which its BVALID rises. A
  design that applied it at the edge that takes the address and data, one
  AXI4-Lite cycle earlier, would fail the write meeting, but no such design
  was run.
* The MAX_SOURCES meetings rest on the two cycles from the count record to
  the header in the idle block, a constant of the bench, and on a delay that
  the run measures once. If a design's delays varied, the run would fail on
  its planned edges rather than pass.
* A planned meeting of a write with the record of a result that waits behind
  others is not run. Outside the idle-block meetings the bench fails on any
  change of MAX_SOURCES between a detection's last beat and its record.
* Writes and resets of MAX_SOURCES are checked against headers only with the
  AXI4-Lite clock running.
* The write-back meetings (``slots_full`` and the write-back reset) are timed
  from the scoring latency of the plan. If that changes, ``slots_full``
  fails on its coverage check, but the reset in ``resets`` part 0 only
  fails if the header comes before the reset.

Own checks
----------

The sign-off command traces no scan chain and does not look for unknown
values after reset, so two short simulations of our own cover both. They
run in the simulator in four states (``tools/sim.mk``), and each rule runs a
fault case after the check proper, which must fail with the expected
message. A check that finds no netlist, no chain table or no result fails.

``make scan-sim`` takes the scan-stitched netlist named by ``SCAN_NETLIST``
(``build/mos/place/mos.v`` by default; ``make signoff`` gives it the
patched netlists) with the kit's cell models and the
SRAM model:

* ``tests/scan/trace_chains.py`` follows every ``SCD`` pin back through
  buffers and inverters to the flop or the ``scan_in`` port that drives it,
  and every ``SCE`` pin back to ``scan_en``. It fails unless each chain runs
  from ``scan_in[i]`` to ``scan_out[i]`` and every flop of the netlist is on
  exactly one chain. It writes each chain's length and inversion parity.
* ``tests/scan/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1
  and the resets off, clocks at 40 ns, and shifts a pseudo-random pattern of
  its own into each ``scan_in`` for twice the longest chain. Each
  ``scan_out`` must still be unknown one shift before its chain's length is
  reached, and from then on must return its own pattern delayed by exactly
  that length, with no unknown bit.

``make four-state`` simulates the RTL of ``design.json`` with the SRAM model
from an unknown state (``tests/four_state/four_state_tb.sv``). Every input
is known from time 0. Both resets are held low for their minimum lengths (8
core cycles, 4 AXI4-Lite cycles) and released together. A detection's 24
beats and an AXI4-Lite write and read start in the first cycle after the
resets, and the run goes on until the result's last beat has been taken.
From the second edge of each domain on, none of ``snap_ready``,
``res_valid``, ``res_last``, ``irq``, ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` may be unknown in
any core cycle. The result must have the beat count of the model's vectors.

``make bench-four-state`` runs every bench run of ``design.json`` on the RTL
in the same simulator, from an unknown state. A run passes when the simulator
exits 0, the run ends with ``BENCH PASS`` and no RTL assertion has fired. The
bench's checks alone do not catch an assertion that fires while the ports
behave.

The checks of ``u_score``, ``u_stream`` and ``u_arbiter`` are enabled by the
synchronised core reset, and each one also passes while its own operands are
unknown (a ``$isunknown`` term inside the assertion). The term is needed
because the ``resets`` parts 0 and 2, ``regs`` and ``collisions`` runs start
with random resets. With the default seed ``rst_n`` is high at the first three
core edges, so the synchronised reset is high at the edges at 40, 53 and
67 ns over registers that no reset has reached, and the core reset acts only
at 80 ns. Every operand of these checks is a register with a reset value, or
logic that passes a data register only while a reset valid bit is set (the
bank numbers in ``u_arbiter``), so after the first reset the term should never
hide a cycle. A one-off probe on the release 1.0 RTL,
not kept in the project, confirmed this: in all eleven runs no operand was
unknown in any core cycle after the first reset (between 8,999 and 99,307
cycles a run), and the only cycles it found unknown were the three before the
first reset in the four runs above. Synthesis ignores assertions, and the
netlist synthesized from the changed RTL is byte-identical to that of
release 1.0.

The fault case (``tests/four_state/reset_only_checks.py``) takes the term out
of the streamer's three checks in a copy of the RTL and runs ``regs`` on it.
The target fails unless that run exits 1 with an assertion fired in the
streamer while the bench still prints ``BENCH PASS``.

Results on the placed netlist (41,900 cells, 9,724 scan flops) and on the
RTL, at 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 36 40 12

   * - run
     - outcome
     - wall
   * - scan check, placed netlist
     - 8 chains of 1,215 and 1,216 flops, none inverted, 2,440 shifts pass
     - 4 s
   * - scan check, routed netlist
     - the same chains, pass
     - 5 s
   * - scan fault case: middle ``SCD`` nets of chains 2 and 5 swapped
     - trace and simulation both fail on chains 2 and 5
     - 7 s
   * - scan, one ``SCD`` tied low in chain 3 (by hand)
     - trace finds 608 flops on no chain, simulation 926 wrong bits
     - 4 s
   * - four-state check, RTL
     - 7,116 core cycles checked, 9 result beats, pass
     - 1 s
   * - four-state fault case: ``res_valid`` without its reset value
     - 7,072 unknown control outputs, fail
     - 1 s
   * - bench in four states, RTL, all eleven runs
     - every run exits 0 with ``BENCH PASS``, no assertion fired
     - 9 s
   * - bench fault case: streamer checks without the known-operand term
     - ``regs`` exits 1 with ``BENCH PASS``, 9 assertions fired at 40, 53
       and 67 ns, fail
     - 1 s

The faulty netlist and the RTL copies are written by
``tests/scan/break_chain.py``, ``tests/four_state/drop_reset.py`` and
``tests/four_state/reset_only_checks.py`` under ``build/own_sims/`` on every
run and are never committed.

Limits of these checks:

* Simulation is zero-delay, so shift timing and hold on the chains are left
  to static timing in the shift mode.
* The chain lengths come from the netlist itself. A chain that is complete
  but reordered passes. Only a break, a crossing or a missing flop fails.
* A scan path through any cell other than a buffer or an inverter is reported
  as a fault, even if it would shift correctly.
* The four-state run applies the resets once, from time 0. Resets in
  mid-traffic and at every transfer phase are left to the ``resets`` runs of
  the testbench.
* The known-operand term of the RTL checks would also hide an operand that
  became unknown after the first reset. An unknown control output still fails
  the bench and ``make four-state``, but one that stays inside the block is
  not caught by these checks.

Register-port reset during scoring
----------------------------------

Scoring takes the criterion, floor shift and offsets of a detection's set at
the core edge F at which it takes the detection's first eigenvalue, and holds
them until the count is recorded (commit ``75e42bb``). Before that commit the
scoring unit read the active sets directly for all of its cycles, so a
register-port reset that cleared them during scoring gave results that
neither set gives. The locked bench does not reach this, so a bench of our
own does: ``tb/reset_sweep_tb.sv``, with its vectors written into the build
folder by ``model/gen_sweep.py``.

Every point starts with both resets at their minimum lengths. The bench then
enables the COMMIT interrupt, writes a set of its own to the shadow, commits
it with a frame event, writes MAX_SOURCES = 5 and sends the detection of
``workload_01`` to the idle block with ``res_ready`` held high. The model
gives three results for it:

=================== ======================================= ===== ===== =========
result              settings                                count clamp criterion
=================== ======================================= ===== ===== =========
defaults, limit 7   MDL, floor shift 16, offsets 0          3     0     0
own set, limit 7    AIC, floor shift 2, offsets 6 and 7 at  6     1     1
                    -200,000 and -206,000
own set, limit 5    the same, cut by MAX_SOURCES            5     1     1
=================== ======================================= ===== ===== =========

With floor shift 2 every score is the order's penalty plus its offset. The
two offsets lie 6,000 apart, between the AIC step from 6 to 7 and the MDL
step, so MDL with the same offsets selects 7 and AIC without them 0, and a
result scored with parts of both sets shows in its count.

``axi_rst_n`` is then held low for 4 AXI4-Lite cycles so that it acts at the
edge A (the second AXI4-Lite edge after it falls). H is the edge after which
the header is first on ``res_data``, and the count is recorded at
R = H - 2. The expected result is:

* defaults, limit 7, for A at H - 141 or before (F - 1 or before),
* own set, limit 7, for A from H - 140 to H - 3,
* own set, limit 5, for A at H - 2 or later.

A takes every second edge from H - 150 to H + 4 and every edge from
H - 146 to H - 130 and from H - 5 to H + 1, 90 points in all. Two runs
without the reset first measure the delay from the last snapshot beat to
the header (6,650 edges on every level), and each point is placed from it.
A point fails unless the header comes at the planned edge and ``irq`` (the
COMMIT status) is high after A - 1 and low after A, which shows that the
reset acted at A. The header with its count, clamp and criterion bits and
other fields, every beat, the beat count 5 + 4k and ``res_last`` on exactly
the last beat are compared with the expected result. The boundary is
``FIRST_EIGENVALUE_LEAD`` (140) in the bench, one value for every level, and
the bench prints the first edge at which it sees the own set as ``FIGURE
first_eigenvalue_lead``.

``make reset-sweep`` runs the bench on each level's sources and on the RTL
of commit ``eb97e61``, which must fail (``make reset-sweep-unmended`` puts
that commit's scoring unit into a copy of ``rtl/`` with
``tests/cases/unmended_scoring.patch``). Every target runs in CI.
Results of ``make reset-sweep`` at commit ``0e53c88``, one thread a run and
four runs at once (23 s in all):

==================================== ========== ========================== ======
sources                              clock      outcome                    wall
==================================== ========== ========================== ======
75 MHz (``mos`` and ``mos_east``)    13.333 ns  90 points pass, F = H-140  10 s
90 MHz grade (``mos_fast``)          11.111 ns  90 points pass, F = H-140  11 s
derivative (``mos_lite``)            13.333 ns  90 points pass, F = H-140  10 s
low-power revision (``mos_lp``)      13.333 ns  90 points pass, F = H-140  7 s
``eb97e61``                          13.333 ns  76 of 90 points fail       10 s
==================================== ========== ========================== ======

On the RTL of ``eb97e61`` the headers were these:

============== ===== ===== ========= ==========================================
A              count clamp criterion outcome
============== ===== ===== ========= ==========================================
H-150 to H-141 3     0     0         defaults, limit 7, as expected
H-140          3     0     0         defaults, where the own set is expected
H-139, H-138   3     1     0         neither set
H-137          4     1     0         neither set
H-136          5     1     0         neither set
H-135          6     1     0         neither set
H-134 to H-104 0     1     0         neither set
H-102 to H-90  7     1     0         neither set
H-88 to H-3    6     1     0         neither set (the criterion bit alone)
H-2 to H+4     5     1     1         own set, limit 5, as expected
============== ===== ===== ========= ==========================================

The criterion bit was taken from the active set when the count was
recorded, so every reset before R cleared it. We applied the level patches
to the same RTL by hand and ran the bench on each: the grade, the derivative
and the low-power revision gave the same 76 failures at the same points. A
probe of the scoring unit's take of the first eigenvalue, run once on the
75 MHz sources and not kept, also put F at H - 140.

Limits of the bench:

* One detection, one set and the idle block. A reset during the scoring of a
  detection that waits behind others, or with ``axi_clk_en`` held low, is
  not run.
* F and R are found from the ports, relative to H in the idle block, and rest
  on the reference model's three results.
* The bench runs on the RTL in the four-state simulator only, not in
  Verilator and not on netlists.

Cases of the layout checks
--------------------------

The noise bound and the clear-arc report are our own checks on the layout,
and each has cases that must give a known outcome.

``make noise-cases`` runs the bound on hand-written parasitics
(``tests/cases/noise_*``). A victim without coupling is accepted only under
1 fF of wire capacitance (the net's SPEF total, without pin loads), since a
buffer abutting its one receiver can have no neighbour within the
extractor's reach, while a longer net without coupling means that the
coupling was not extracted. Coupling lines of zero value count as none.

=================================================== ========================
case                                                outcome
=================================================== ========================
trunk held by its buf_12 (41 fF, 30 fF coupled)     passes
the same trunk with a 50 kOhm holder                over margin, exit 1
the same trunk without coupling                     refused, exit 2
the same trunk with its coupling lines at zero      refused, exit 2
a 0.6 fF net without coupling                       passes
a 1.2 fF net without coupling                       refused, exit 2
=================================================== ========================

Before commit ``d83fefc`` the trunk with zero coupling passed. Run on the
stored inputs of the release run, the changed bound writes the four levels'
noise reports byte for byte as before.

The clear-arc report (``make clear-arcs`` and its variants for the other
levels) takes every flop of the register-port reset tree and the worst path
to each endpoint through that flop's own clear or preset arc, at ss and at
ff. A path with negative slack fails unless its register is on
``flow/clear_arcs_exceptions.txt``, which is kept for registers whose arc
launches no transition. The list is empty. Besides the two earlier cases
(the timer's variable unset, and targets that no flop on the tree feeds),
the report is run with ``u_regs.set_floor_shift[4]`` excused and 6.0 ns of
slack asked for. It must still fail on paths of
``u_regs.set_floor_shift[9]`` into the scoring unit's floor registers that
the excused paths also reach. The low-power revision's case excuses
``g_set[0].floor_shift[4]`` and fails on ``g_set[1].floor_shift[4]``. The
case asked for 2.5 ns (3.0 ns in the low-power revision) until the scoring
unit held its settings, and then 4.0 ns (5.0 ns in the derivative). On the
new final layouts those figures left one shared endpoint in mos and mos_lite
and none in mos_east and mos_lp, where the case failed. At 6.0 ns it fails as
it should at all 23 on every level.

``make reset-launch``, which the clear-arc rules call on each level's
sources, drives the register block alone (``tb/probes/reset_launch_tb.sv``)
so that ``irq``, both criteria and both floor shifts differ from their
reset values when the register-port reset asserts. The probe
(``tb/probes/reset_launch_probe.sv``) counts, bit by bit, the transitions
that the clear and preset arcs then launch, checks that nothing loads these
registers while the reset is held, and fails on a launch of any register on
the exception list. On release 1.3's block ``irq``, ``set_criterion[0]`` and
``[1]`` and ``set_floor_shift[0]``, ``[1]``, ``[4]``, ``[5]``, ``[6]`` and
``[9]`` each launch once, so none of them can be excused. Its case excuses
``u_regs.irq`` and must fail.

The probe's run shows a launch where one exists, but a register that does
not launch in it is not shown never to launch, so an exception needs a
proof of its own in its reason. The outcomes above are those of
``make noise-cases`` and the clear-arc rules at commit ``241733c``.

The core reset's report (``make core-clear-arcs`` and its variants) takes
the tree of ``u_clock_reset.u_core_reset`` in the same way, but judges only
the paths that leave it: those into the output ports, against their
budgets, and into every register, bank and clock gate that ``rst_n`` does
not reset, the register block's among them. A register on the same tree is
held in reset for at least 8 cycles after it takes its value, so paths into
it are counted and not judged, and neither are paths into scan pins. A
failing path is excused only by the register it ends at, which must be on
``flow/clear_arcs_core_exceptions.txt`` (the grade's is
``fast/clear_arcs_core_exceptions.txt``, since its read selects differ). The
list holds registers whose value taken as the reset asserts is never used,
each with its reason. A clock gate is excused when every register that it
clocks is excused or on the tree.

``make core-reset-deposit``, which these rules call on each level's sources,
checks the list. The bench's three reset runs are run with
``tb/probes/core_reset_probe.sv`` bound into the design. Just after the
first edge of each assertion of the core reset, the probe makes every listed
register unknown, as a missed setup time could leave it, and the design must
write it again before anything reads it. Each run must end with BENCH PASS
and no unknown control output, after 31 assertions in the three runs. Like
the register-port probe, it shows a use where one exists in these runs, so a
register that they never read after a reset is not shown safe.

============================================== ==========================================
case                                           outcome
============================================== ==========================================
timer's variable unset                         fails, no path through a clear arc
three ports' budgets 1.0 ns short of period    fails on ``snap_ready``, ``res_valid`` and
                                               ``res_last``
2.5 ns asked for, full list                    excuses the paths into
                                               ``u_jacobi.u_cordic.x`` and the working
                                               array's gates
2.5 ns asked for, two registers off the list   fails on paths into ``u_jacobi.u_cordic.x``
                                               and into ``gen_group[0]``'s gate
probe with ``u_regs.max_sources_n`` listed     BENCH FAIL, an unknown result beat
============================================== ==========================================

These outcomes are those of the core reset's rules at commit ``5158386`` on
every level's final layout.
