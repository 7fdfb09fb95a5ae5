Routing: port buffers, the scan enable tree and the layer reserve
=================================================================

Runs on 2026-12-23 through ``make final`` (tree, global and detailed routing,
fill, GDS) on the netlist of commit ``5a044f1``, with the flow scripts of this
record not yet committed. Timing after routing is extracted with the kit's
maximum RC rules at ss_100C_1v60 and its minimum rules at ff_n40C_1v95. The
SRAM has only a typical view, so every figure on a macro path is an
estimate. Sign-off was run with ``--only slack,electrical`` and
``--only routing,antenna,placement,grid,macros``.

First route
-----------

Global routing held back 0.45 of met1, 0.35 of met2 and 0.1 of met3 and
met4. Detailed routing closed with no marker in 64 iterations, and sign-off
passed placement, grid, macros, antenna and routing, with setup +1.054 ns and
hold +0.106 ns. Electrical failed::

    fail slew/func/ss_100C_1v60: 184 pins over; worst g_bank[4].u_bank.stage1_addend[18]$_DFF_P_/SCE 1.959 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer2064/Y 366.7 fF (at most 360.7)
    fail slew/func/tt_025C_1v80: 61 pins over; worst g_bank[3].u_bank.u_sram.u_macro/addr0[7] 0.1798 ns (at most 0.04)
    fail port_buffers: 120 ports meet logic with no buffer or pad between: axi_clk_en, res_data[0], ...

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
repair left their nets alone and the timer in the flow showed no slew on
them. The ports had no buffers of their own.

Fix: ``buffer_ports`` before the tree, ``repair_design -case_ports`` after it
and on the global routes, a fifth of each limit kept in hand there, and the
flow's electrical report taken with the case analysis lifted.

Second route
------------

The flow's own check then stopped the stage with 130 slew and capacitance
violations, all on nets from the logic region to banks 4 and 5::

    Driver pins
     rebuffer908/Y output (sky130_fd_sc_hd__inv_4) (1704, 485)
    Load pins
     g_bank[5].u_bank.u_sram._095_/A2 input (sky130_fd_sc_hd__a22o_1) (2529, 472)
    wire 1996.145 um

The pins are 0.8 mm apart and the wire was 2.0 mm: global routing had
overflowed by 4,184 tracks against the reduced capacity, mostly horizontal
at the mouth of channel B, and sent these nets round the banks along the die
edges. Over the nets longer than 300 um the routed wire was 1.35 times the
half-perimeter, and 343 nets were over 1.5 times. A repair on the extracted
wires, followed by an incremental route, made it worse (2.96 ns on the
scan enables of bank 5). Cutting wires at 500 um left 3 violations.

Fix: the reserve is 0.2 on met1 and met2 and 0.05 on met3 and met4. The
detailed router still closed with no marker. The overflow that is left
(778 tracks) is horizontal, in the first 200 um of channel B, where the
placer packs the channel's cells to 54 to 67% in 50 um bins and leaves the
rest of the channel empty.

Third route and the tree fix
----------------------------

The routed layout then passed sign-off's slack check (setup +0.751 ns,
hold +0.121 ns). At the typical corner 674 register clock pins had over
150 ps of slew, all behind the gates of the six banks. The legaliser had put
the root of each bank's gated branch outside the channel fence, up to
720 um from its gate, and the SRAM clock wires loaded the gates' clock nets
(see ``layout_cts_first.rst``). With the branch buffers in the fence and a
buffer on each SRAM clock pin, only the eight SRAM clock pins farthest from
their gates stay over 150 ps (worst 0.42 ns, on ``clk1``), and the overflow
fell to 225 tracks. With that buffer beside the gate rather than beside the
net's driver, four stay over (worst 0.24 ns).

Results
-------

The last column is the current flow: the buffer on each SRAM clock pin sits
beside its gate, and the repair on global routes keeps 30% of the slew limit
in hand, since sign-off still read up to 1.60 ns on six scan enables and
buffers of bank 5 at 20%.

=================================== ========== ========== ========== ==========
figure                              first      second     third      current
=================================== ========== ========== ========== ==========
overflow, tracks (reduced capacity) 3,712      4,184      778        185
router markers                      0          0          0          0
wire length, m                      3.020      3.090      3.010      2.960
setup WNS, flow, ns                 +1.066     +0.950     +0.787     +0.763
hold WNS, flow, ns                  +0.109     +0.105     +0.115     +0.116
slew and capacitance, flow          9          130        0          0
setup WNS, sign-off, ns             +1.054                +0.751     +0.895
hold WNS, sign-off, ns              +0.106                +0.121     +0.110
sign-off slew pins at ss, not SRAM  184                   0          0
clock pins over 150 ps, typical                           674        4
cell area, um2                      588,370    590,245    585,150    586,410
=================================== ========== ========== ========== ==========

The worst setup path is the angle unit's loop (``u_cordic.x[17]`` to
``u_cordic.y[26]``, 29 levels), as the plan expects.

Open
----

- Sign-off still fails electrical on the SRAMs' own 0.04 ns limit, on 55
  ``addr0`` pins (0.29 ns at ss) and the 7 tied ``addr1`` pins, which the
  flow's view raises. The sign-off configuration needs these pins under
  ``[[timing.macro_pin]]``.
- Sign-off's antenna check skips the SRAM inputs until its ``[[macro]]``
  entry names the run-time LEF copy with their gate areas. The flow itself
  routes against those areas.
- Four SRAM clock pins over 150 ps at typical, by the flow's own extraction
  with the kit's nominal rules (sign-off's clocks check was not run).
- The crowding at the mouth of channel B comes from the placement.
- DRC, LVS, the clocks check and the power checks were not run.

Congestion map
--------------

``doc/pictures/congestion.png`` (``make doc-picture``) draws the global
router's overflow report of the last route over the die, the SRAMs in blue
and each overflowing gcell edge in yellow to red by its overflow. Of the 158
edges (185 tracks against the reduced capacity), most sit at the west mouth
of channel B, where the bank pipelines of column B meet the logic region;
the rest are single edges in the logic region. The report's lines look
like::

    violation type: Horizontal congestion
        comment: capacity:17 usage:19 congestion:2
        bbox = (1725.0000, 434.7000) - (1731.9000, 441.6000) on Layer -

Detailed routing closed with no marker in spite of them, so they were left.
