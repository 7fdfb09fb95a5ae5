Core reset clear arcs, new final layouts
========================================

The core synchroniser ``u_clock_reset.u_core_reset`` asserts on a ``clk``
edge, and its fall runs through the test-mode mux, the planned tree and the
clear or preset pins of 355 flops (343 in the derivative). Until now no check
timed the paths that then run on from those flops' outputs. The core reset's
clear-arc report (``make core-clear-arcs`` and its level variants, commit
``5158386``) times them at ss and ff into the three output ports that the
tree's flops drive and into every register, bank and clock gate that
``rst_n`` does not reset. The register block's registers, which only
``axi_rst_n`` resets, are among them, with the commit path from the slot
records through ``set_in_use`` and ``commit_apply`` into ``set_current``,
COMMIT's state and the settings sets.

Results
-------

Each level's final layout with the parasitics of its eco stage, as they stood
at 17:00 to 17:08 on 2026-12-25 (the first 12 hex digits of each
``final/mos.odb``'s MD5 are ``33017ae70d56``, ``2fa7111f0ed7``,
``f8a3dd90053a``, ``a537bfc8cb57`` and ``9dd4d28eff77``). The figures are the
worst slack in ns of each class of endpoint. No path fails, so nothing is
excused, and every case of the rules gives its outcome.

==============================  ======  ========  ========  ========  ======
class and corner                mos     mos_east  mos_fast  mos_lite  mos_lp
==============================  ======  ========  ========  ========  ======
output ports, ss                +2.476  +2.258    +0.378    +2.863    +1.259
output ports, ff                +1.172  +1.194    +1.152    +1.039    +1.385
registers without a reset, ss   +0.143  +0.323    +0.202    +0.917    +0.127
registers without a reset, ff   +1.022  +1.102    +0.963    +1.036    +1.080
register block, ss              +2.062  +1.850    +1.548    +2.283    +0.893
register block, ff              +1.134  +1.221    +1.214    +1.242    +1.296
clock gates' enables, ss        +0.584  +0.740    +0.373    +1.336    +0.948
banks' pins, ss                 +4.479  +5.411    +3.153    +5.020    +3.340
==============================  ======  ========  ========  ========  ======

The worst port path at ss is ``res_valid`` through its own flop's clear in
mos, mos_east and mos_fast, and ``res_last`` in mos_lite and mos_lp.
``snap_ready`` keeps 2.995, 3.001, 0.951, 3.020 and 2.519 ns against its
5.3 ns budget. The worst unreset paths end in the angle unit (``x``, ``y``)
through the clear of its ``step_select``, or in the scoring unit's log sums
through the preset of ``load_k``. Into the register block the worst path is
the commit path's in mos and mos_fast, and elsewhere the one into
``u_regs.detections_dropped`` through the clear of ``u_cmac.beat[0]``. The
commit path's worst, always through the clear of a slot's ``set_index``,
ends in the settings sets' offsets:

========  ==============================  ======
level     endpoint register               slack
========  ==============================  ======
mos       ``u_regs.set_offsets``          +2.062
mos_east  ``u_regs.set_offsets``          +2.155
mos_fast  ``u_regs.set_offsets``          +1.548
mos_lite  ``u_regs.set_offsets``          +3.483
mos_lp    ``u_regs.g_set[1].offsets``     +1.694
========  ==============================  ======

Earlier layouts of the same build
---------------------------------

Two layouts that the same build later replaced did fail, in the report as it
stood before commit ``d11c6d9``. The base's final layout of 16:17 lost 1.723
ns into ``u_jacobi.u_cordic.cosine[17]`` through ``step_select[3]`` and 0.779
ns into the working array's gates, with 20 unreset registers and 7 gates
failing, all of which the exception list now excuses. The grade's final layout
of 16:19 lost 0.563 ns from ``u_slots.set_index[3]`` into
``u_regs.set_offsets[199]`` (151 paths). That path can load part of a settings
set at the reset's assertion, and no exception can cover it, since the
register block keeps its registers through the core reset.

Not checked
-----------

* The deposit probe shows only that the listed registers' unknown values
  reach no output in the bench's three reset runs.
* A late clock-gate enable is taken to affect only the registers behind the
  gate.
* The rules were run with each level's layout, parasitics and sources given
  on the command line (``CLEAR_ARCS_ODB``, ``CLEAR_ARCS_SPEF_DIR``,
  ``CLEAR_ARCS_DESIGN``) rather than through the level targets, whose stamp
  checks were not run.
