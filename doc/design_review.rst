Design review
=============

The plan was reviewed against the requirements by reading only, in two
rounds. The first round (R1 to R12) worked through ordinary operation,
limits and mode changes, and the budgets. The second round (S1 to S5) added
cases from a later reading of the plan. Each row gives the failing case, its
severity, what changed, and the test or run that covers it. Every covering
test and run named here exists and passes at commit ``93e3e5d``, and the
rows for R10 and S3 rest on the first whole sign-off run
(``runs/signoff_first.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A -6 dBFS target on every channel adds 2.69e8 to a diagonal word per
       snapshot, so eight snapshots pass 2^31 and the word wraps.
     - high
     - Each real product sum is rounded by 2^-4 before it is accumulated;
       eight full-scale snapshots reach at most 2^30.
     - bench run ``test=latency``, records ``r1_full_scale_min`` and
       ``r1_source_m3dbfs`` against the model; the model counts every wrap
       (none)
   * - R2
     - A noise-free source at 30 degrees, scaled from its largest entry, wraps
       the first new diagonal.
     - high
     - The smoothed matrix is normalised from its trace; the CORDIC x and y
       paths are two bits wider than an entry.
     - bench run ``test=latency``, records ``r2_noise_free_30deg`` and
       ``r2_noise_free_broadside``; saturation assertions in the rotation
       lane and angle unit
   * - R3
     - With a_qq < a_pp the vectoring input lies outside the convergence
       range and the rotation grows a_pq.
     - medium
     - Both vectoring inputs are negated when a_qq < a_pp and the diagonal
       update takes its sign from that; the length is scaled by the inverse
       gain off the loop.
     - bench run ``test=latency``, record ``r3_unequal_power`` (a rotation
       with ``neg = 1``); eigensolver unit bench case with negative x
   * - R4
     - A single strong source leaves noise eigenvalues at or below zero, the
       logs are undefined and MDL picks 7.
     - high
     - Every eigenvalue is floored at a programmable fraction of the trace
       (default 2^-16) before the log, and the header flags it.
     - bench run ``test=latency``, records ``r4_snr40``, ``r4_snr60``,
       ``r4_snr80`` and ``r4_noise_free`` (count 1 expected, clamp set)
   * - R5
     - A register in front of the AXI4-Lite clock gate passes each edge one
       core cycle late.
     - high
     - ``axi_clk_en`` drives the gate's enable directly; the gate's latch
       samples it.
     - bench AXI4-Lite master on the true clk/2 phase with inputs random
       until 14.7 ns after each edge, in every run
   * - R6
     - One-cycle core events are missed or doubled by the AXI4-Lite clock,
       and ``irq`` stops with it.
     - high
     - Interrupt status, counters and ``irq`` run on ``clk``; register writes
       reach the core as one-core-cycle strobes.
     - bench run ``test=interrupts`` (results on both core-cycle parities,
       and ``axi_clk_en`` held low across a result)
   * - R7
     - The reduced outline leaves the logic region too dense to route, and
       north or south pins can end up over a bank.
     - high
     - The base is sized from the reduced outline, the bank pipelines are
       fenced in the channels in both revisions, and north and south pins
       stay between die x 728 and 1,500 um (the span for the outline of
       3,100 x 1,006 um).
     - reduced-outline trial after the first global placement (run record
       ``place_first_outline``: 64.7% density, no overflow); the floorplan
       check rejects a north pin east of 1,500 um
       (``tests/cases/floorplan_pin_east.def``); the reduced revision's
       whole sign-off and pin comparison (``runs/east_first.rst``), and
       the release run after the logic region was placed again
       (``runs/east_tree.rst``, ``runs/release_1_0.rst``: 74 tracks of
       global-route overflow)
   * - R8
     - An asynchronous ``axi_rst_n`` edge clears the offset flops at
       different times across the block.
     - medium
     - Both resets are asserted and released through two-stage
       synchronisers, so every reset edge inside is a timed path.
     - constraints give both reset ports input delays (no false path), and
       the early sign-off run passes ``constrained``; bench run
       ``test=resets +part=1`` asserts ``axi_rst_n`` at each phase of a
       transfer
   * - R9
     - A core reset in mid-detection misframes ingest for every later
       detection.
     - medium
     - Framing counts from the first beat after reset; a detection whose
       ``snap_last`` is not on its 24th beat is discarded and flagged.
       (S1 removed the plan's discard-after-reset rule.)
     - bench runs ``test=resets`` (parts 0 to 2) with ``rst_n`` at each beat
       position 1 to 24
   * - R10
     - The SRAM supply rings are walled in on met1 to met4 and can only be
       joined from met5.
     - high
     - met5 carries the top-level grid's horizontal straps over the block,
       joining the met4 straps and every SRAM ring.
     - power grid stage with check_power_grid on both nets; sign-off
       ``grid``, ``macros`` and ``ir`` (0.40% with the straps fed at their
       ends) in the whole run
   * - R11
     - Two plain micro-rotations a cycle do not fit 13.333 ns at ss, and one
       a cycle misses the 44-cycle rotation bound.
     - high
     - The angle unit takes one doubled vectoring step a cycle with one
       carry-propagate add on its sign path, and its direction bits turn the
       cosine and sine pair directly.
     - ``mos_cordic`` synthesised and timed alone at ss (runs/cordic_ss.rst);
       bench figure ``rotation_cycles``
   * - R12
     - The locked ``cells`` figure is twice the planned size.
     - medium
     - No change: it is a ceiling. The planned size is reported at every
       synthesis against the estimate.
     - ``make synth`` writes the count by unit (42,430 cells against 37,000
       planned); the plan's unit table and the README give it
   * - S1
     - The first whole detection after every core reset is thrown away by
       the discard-after-reset rule.
     - high
     - The rule is deleted; the 24-beat check alone rejects a cut detection.
     - bench runs ``test=resets`` (reset between detections and at each
       beat)
   * - S2
     - A rank-one detection with its trace just under 2^23 wraps its
       eigenvalue negative after the last rotation.
     - high
     - The trace is normalised below 2^22, leaving one guard bit.
     - bench run ``test=latency``, records ``trace_upper_limit`` (t = 2^22 - 1)
       and ``trace_rounded_to_limit`` (t = 2^22); saturation assertions
   * - S3
     - An ``axi_rst_n`` synchronised on the core clock can clear
       ``s_axi_awready`` in the middle of an AXI4-Lite cycle, too late for
       the master.
     - high
     - The ``axi_rst_n`` synchroniser runs on the AXI4-Lite clock, so the
       port's outputs change only at its edges; the reset's minimum length is
       given in AXI4-Lite cycles.
     - bench run ``test=resets +part=1`` checks that the port's outputs
       change only at AXI4-Lite edges; sign-off ``slack`` times the clear
       paths (removal +1.16 ns, recovery +4.02 ns at ss)
   * - S4
     - The plan's fallback for the angle unit turns the lanes by twice the
       angle or misses the 44-cycle bound.
     - medium
     - The design uses the fallback form from the start: doubled vectoring
       steps whose direction bits drive the cosine and sine pair, so the
       same bits turn by the half angle.
     - eigensolver unit bench; bench figure ``rotation_cycles``
   * - S5
     - A detection can be scored with a half-updated offset table.
     - medium
     - Settings go to a shadow set and are copied, together, into a second
       active set at a frame event after a commit; each detection keeps the
       set it took at its first beat.
     - bench runs ``test=collisions`` and ``test=scenes``

Change plan of release 1.3
--------------------------

The change plan of the metal revision (MAX_SOURCES on the spare cells) was
read against the specification by reading only, with a short simulation of
the patched streamer of that plan, for failures at reset, in scan shift, at
a commit and with a result in flight. The plan then placed the limit in the
streamer at header time. The rows give what was found and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M1
     - The bench has no patch: the release 1.2 bench expects ID 0x4D4F5301
       and SLVERR at 0x024, and no run sets MAX_SOURCES below 7, so a
       mutant that bypasses the limit survives.
     - medium
     - A bench patch in ``eco/max_sources/`` with the new identity, 0x024
       mapped, results checked against the limit, and a run of its own.
     - bench run ``test=limits`` on the patched RTL and netlists
       (sign-off ``bench``, ``gatesim``, ``mutants``)
   * - M2
     - Limited at header time, results already scored with one set and
       queued behind back-pressure go out with a limit written for a later
       frame, and software has no point at which it can place the write.
     - medium
     - The limit is applied where a detection's count is recorded at the end
       of its scoring, so a queued result keeps the count it was scored
       with. A write before a detection's last beat always applies to it.
       (The move was also needed for timing; see the plan's Metal revision
       1.3.)
     - bench run ``test=limits`` (writes while results are queued and sent,
       and the exact meeting with the record write)
   * - M3
     - The nearest leaf of the register-port reset tree already drives 16
       pins, the tree's limit, and three more would go on a dont_touch net
       that repair never looks at.
     - low
     - The mapping takes the nearest leaves that stay within 16 pins (in
       the base two leaves, 101 and 137 um from the island).
     - ``make reset-report`` on both patched layouts (run record
       ``release_1_3``)
   * - M4
     - A register-port reset reaches the header count and the streamer's
       held limit only through the flops' clear arcs, which the timer does
       not time, so a header and its beats could disagree.
     - low
     - With the limit applied at the record write, header and beats read one
       record, so they agree whatever the clear's timing. The clear-arc path
       into the record's data pins is not timed (listed in the release
       notes).
     - bench run ``test=limits`` (register-port reset at the record write)
   * - M5
     - The interface document keeps the release 1.2 text: no 0x024, the old
       identity, the old meaning of the header count, nothing on MAX_SOURCES
       under either reset or in the table of requests that meet.
     - low
     - The interface document gives MAX_SOURCES, the new identity, the rule
       of the record write, both resets and the meeting rows.
     - bench run ``test=limits``, written from that text

Also read and found sound: the write strobe lasts the one core cycle that
ends at the edge where BVALID rises; a write cut by the register-port reset
is lost; the spare flops keep their scan data and enable pins and the chains
keep their length and order; all used flops hang on leaves of the
free-running clock tree; the read path keeps 4.95 ns of setup slack for the
word-9 and identity terms.

90 MHz grade
------------

The plan of the 90 MHz grade (the plan, "90 MHz grade (``mos_fast``)") was
reviewed by reading only, against the specification, the grade's locked
limits and the locked bench of release 1.3, with the release 1.3 records.
Each finding was checked against the plan and fixed there unless its row
says otherwise. The ids S1 to S5 of this round are its own and are not those
of the plan's second round above. The covering runs are the grade's own, in
its release run and its run record (``runs/release_1_4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The locked ``tb/pending`` row ``*`` lets any item be listed. A project
       row such as ``mos_fast:slack:setup/func/*`` matches it and turns a
       timing miss into SIGNOFF OPEN.
     - medium
     - Kept. ``signoff/pending`` is the project's own list and would hold
       such a row anyway, so the locked row only lets a bench item be listed
       in ``tb/pending`` with its reason. The release bars allow nothing
       open.
     - the grade's release run with ``--release``; ``signoff/pending``
       stays the project's own list, and ``tb/pending`` lists bench items
   * - S2
     - Port budgets scaled with the period (north 4.417, south 5.0, west
       12.25 and east 5.584 ns in the first draft) hand the block 0.9 to
       2.45 ns that the neighbours' clock-to-output and the top-level wires
       do not give back. The locked bench itself drives the AXI4-Lite inputs
       14.7 ns after the edge.
     - high
     - Fixed in the limits. The budgets stay 5.3, 6.0, 14.7 and 6.7 ns.
       ``irq`` then has 4.1 ns from its flop to the pin against 5.9 ns in
       release 1.3, so its flop is placed beside the east pin.
     - sign-off ``sdc`` and ``slack`` on ``mos_fast``; the port paths by
       interface in the grade's run record (``runs/release_1_4.rst``)
   * - S3
     - ``cells = 76000`` leaves the size check far above the planned size,
       so a speed build that grows the angle unit 1.5 times passes it
       unnoticed.
     - medium
     - Kept, as R12. The figure is a ceiling, and the grade reports its
       synthesised and placed counts against the planned 38,000 and
       release 1.3's 42,134.
     - the grade's synthesis and placed cell counts against the planned
       38,000 and release 1.3's 42,134, in the README's size row
   * - S4
     - The cycle budget leaves out the latencies that the locked bench
       fixes. A retiming register on the 3 mm path from the register block
       to the east pin puts ``irq`` three cycles after a result's last beat,
       and ``test=interrupts`` fails. One register on the channel wires
       moves the bank write from c+5 to c+6, so the 8-cycle ``rst_n``
       minimum, for which the bench resets, no longer clears the bank
       pipeline. More than about 35 cycles added between the write-back and
       the header move the bench's write-back reset into scoring with no
       failure.
     - high
     - Fixed in the plan. It lists the latencies that the bench fixes
       (rotation window 33 to 44, ``irq`` at 2, AXI4-Lite read data in the
       next cycle, reset minimum 8, scoring end to header 2) and closes
       their paths by placement, layers and buffering, never by an added
       register. The write-back-to-header distance is measured and kept.
     - all twelve bench runs on ``mos_fast``; the measured
       write-back-to-header distance in the run record
   * - S5
     - The measured figures are not the same at the ports of the two
       grades. ROT_MAX can read up to 43 where the interface document gives
       37, and the latency and the offsets of the scoring end move, while
       both grades read ID 0x4D4F5302.
     - medium
     - Fixed in the plan. The identity names the function revision, which
       both grades share and the locked bench expects. The grade is named
       in the hand-off views and the integration notes, and the interface
       document gives each grade's measured figures.
     - bench run ``test=regs`` on both grades; the interface document's
       figures for each grade, named by their runs

Also read and found sound: the clocks and their uncertainties in both
modes, the AXI4-Lite clock as ``clk`` divided by two through the same gate
(the bench still catches a gate one core cycle late at 11.111 ns), hold, the
cycle arithmetic, the bench's period taken from the first clock of
``fast/design.json``, the angle unit's loop of 7.44 ns in its unit run
(``runs/cordic_ss.rst``), the die-area goal and the IR drop.

Derivative with 1 KB banks
--------------------------

The plan of the derivative (the plan, "Derivative with 1 KB banks
(``mos_lite``)") was reviewed by reading only, against the specification,
its locked limits, the 1 KB macro's LEF and Liberty views and release 1.3's
sources, bench and records. Each finding was checked against the sources
and fixed in the plan unless its row says otherwise. The covering runs are
the derivative's own, in its release run and its run record
(``runs/release_1_5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - The locked bench can't pass with six slots beyond the slots-full run.
       The limits run holds the result stream and sends eight seven-source
       detections, so the seventh first beat waits for ever. The
       write-back-under-streaming case holds 8 results, which six slots
       never reach, so its write-back passes with no read against it.
     - high
     - Fixed in the plan. The derivative's bench patch changes every
       slot-count item and lists each changed line: slots-full fills 6,
       the limits run sends two held groups of four, and at most 4 results
       are held with the lead recomputed.
     - all twelve bench runs on ``mos_lite``; the held results streaming
       across the 72-word write-back, in the run record
   * - D2
     - The register block and the offset table fenced into a 115 x 479.78 um
       channel fill about 130% of its rows. The first outline's placement
       failed at 103% with the same contents in a larger channel.
     - high
     - Fixed in the plan. As in the base, only the bank-side pipelines are
       fenced and the register block is left to the placer by the west pins.
     - each fence's fill in the first placement (29.9% to 31.7%), in the
       plan and the run record
   * - D3
     - ``cells = 76000`` passes a netlist of 100,000 cells at 1.5 times the
       figure, and a die of 2.65 mm2 holds the cells at 39.5% instead of 41%.
     - medium
     - Kept. The cell figure is a ceiling at twice the planned size, as R12
       and the 90 MHz grade's S3. The outline is derived from the first
       placement at 41% and recorded with its utilisation, and the locked
       area is its ceiling.
     - the synthesised count against 38,000 and the first placement's
       utilisation (41.0%), in the run record and the README
   * - D4
     - Setting ``SLOTS = 6`` alone still builds 2 KB banks with 9-bit
       addresses, and editing ``rtl/`` breaks the hash check of the rebuilt
       release 1.2 layouts.
     - medium
     - Fixed in the plan. The derivative's RTL is a patch of its own on a
       copy of release 1.3's sources (slots, address width, macro), and the
       model takes the slot count as an option.
     - the release run's start hash check; the derivative's equivalence
       proof against its patched RTL

Also noted and kept: the identity stays 0x4D4F5302, so software can't tell
the derivative apart by its registers, and the integration notes and
hand-off views name it. The requirement of 12 detections in flight can't
hold with 256-word banks, and the plan states the derivative's six.

Also read and found sound: the word map (252 of 256 words, 8-bit address),
the macro area, the outline arithmetic, the logic region's width, the
channel tracks, the 1 KB macro's read timing, pin facing and supply rings,
throughput with six slots, the bench runs that keep at most four detections
in flight, and the rest of the limits.

Low-power revision
------------------

The plan of the low-power revision (the plan, "Low-power revision of the
75 MHz grade (``mos_lp``)") was reviewed by reading only, against the
specification, its locked limits and release 1.3's sign-off power run and its
instance table. Each finding was fixed in the plan. The covering runs are the
revision's own, in its release run and its run record
(``runs/release_1_6.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - The first estimate reaches the 94.0 mW goal with no margin. The
       register block's 921 flops average 2.9 uW, not 3.6 uW, and with its
       event-loaded flops left clocked the three groups come to about
       94.2 mW before the new gates' own clock pins are counted.
     - high
     - Fixed in the plan. The register block's flops are split by clock and
       load source, the busy fractions are taken from the workload's
       activity, the gates' pins are counted, and the macros' clock edges
       without an access are added as a further source from the same table.
       The estimate is 69.0 mW, and 93.0 mW from the three flop groups
       alone.
     - the estimate table in the plan, then the revision's sign-off power
       run on its routed layout
   * - L2
     - Enables that open only while work is in flight miss the edge that
       starts it: the first beat's handshake after idle, ``snap_last`` in
       discard after ``rst_n``, a complete snapshot waiting for a bank grant,
       the first request to an idle bank.
     - high
     - Fixed in the plan. Each enable is the condition under which its
       flops loaded in release 1.3 (the accepting handshake of that beat, any
       requester's registered request to a bank, the port's takes), so it
       covers the edge that starts work, and none depends only on state
       behind its own gate. The MAC's framing, discard and run control stay
       on the free-running clock.
     - the locked bench's runs on the revision's RTL and netlists, and the
       gate probe's first beat after idle and after ``rst_n``
   * - L3
     - With ``test_mode`` holding every gate open in capture, the new
       enables are never observed by scan, and a stuck enable that hangs the
       block goes unseen.
     - medium
     - Fixed in the plan. The new gates' test enable is ``scan_en``, so they
       are open in shift and follow their enables in capture. The existing
       gates keep ``test_mode``.
     - the scan shift simulation through every chain, and the gate probe's
       capture cycle with a closed enable

Also noted: the macro's Liberty view charges every clock edge on both ports,
selected or not. The macros' own 25 mW, which the plan first took to follow
their accesses, is clock-pin power, and the plan's rule that a clock edge
without an access may be removed covers nearly all of it.
