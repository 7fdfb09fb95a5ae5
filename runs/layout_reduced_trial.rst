Reduced-outline trial on the development netlist
================================================

After the placement, ``flow/reduced_trial.tcl`` globally routes the base, then
moves columns B and C 141 um west (die 2,679 um wide), shifts the channel
cells with them, rebuilds rows, fences, taps, pins and grid, legalises and
routes again. Run on 2026-12-22 with the development netlist.

=================== ============ ============ ========================
outline             logic region density      global route overflow
=================== ============ ============ ========================
base, 2,820 um      695.3 um     50.1%        0
reduced, 2,679 um   554.5 um     62.2%        0
=================== ============ ============ ========================

Density counts every cell whose centre lies between columns A and B, taps and
buffers included, over the region's full height. Global-route wire length went
from 2.49 m to 2.35 m, and the tightest gcell stood at 143% and 139% of what
detailed routing can fill.

The rise of 12 points is near the plan's "about a quarter". The logic region
of the development netlist is lighter than the plan's 0.30 mm2, so the real
netlist must be run through the trial before the outline is frozen. The clock
tree, timing repair and detailed routing were not run.
