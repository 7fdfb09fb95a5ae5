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

Reset distribution
------------------

Not done in this release. The reset nets are still buffered by the repair
steps; see the release note.
