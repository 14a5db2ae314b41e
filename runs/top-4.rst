Top run 4: M9 straps within the deck's width limit, and the top's whole sign-off run
=====================================================================================

The RTL, the tile and the top's constraints are those of run top-3 (commit c4072d4). Only the top's power grid changed (commit c86f7b9); the figures below are from a clean build at 8 threads of commit 973221e, whose layout equals that of c86f7b9.

Power grid
----------

Run top-3's sign-off run found 24 markers of M9.W.5 (M9 wider than 2.0 um), one on each M9 strap: the straps under the bump columns were 6 um wide, and the deck allows 2 um. Each bump column is now three straps of 1.8 um that together span a 12 um pad: VDD and VSS columns alternate 20 um apart, and bumps sit every 40 um along each column. pdngen drops a strap of such a group when its gap to the one before is 2 um or less (tried at gaps of 1.3, 1.4 and 2.0 um, kept at 3.0 um and more), so the straps stand 5.1 um apart, with 3.3 um gaps. The IR-drop feed points follow the straps: three along each strap under each pad, 36 straps and 504 feed points a net (``scripts/bump_sources.py``, which writes ``signoff/ktc_top.bumps.toml`` from the routed top's DEF).

Layout
------

The grid change moved the placement, so the top's figures differ from run top-3's although its netlist and constraints did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-3
     - This run
   * - Setup at SS, top's own report on extracted wires
     - +55.9 ps
     - +33.2 ps, TNS 0
   * - Hold at SS and FF, top's own report
     - +23.6 and +11.2 ps
     - +22.8 and +6.9 ps
   * - Setup, flat, func at SS (``make hierarchy-check``)
     - +31 ps
     - +31 ps
   * - Hold, flat, func and shift at SS and FF
     - +21 and +8 ps
     - +21 and +8 ps
   * - Clock insertion, flat, SS and FF (target 640 ps)
     - 467 and 306 ps
     - 459 and 315 ps
   * - Clock skew over all registers, flat, SS and FF (target 120 ps)
     - 65 and 46 ps
     - 86 and 76 ps
   * - SLVT share, tile, top and in total (at most 28%)
     - 14.9%, 14.8%, 14.9%
     - 14.9%, 14.1%, 14.8%
   * - Idle power against full load, standard cells, TT (at most 14%)
     - 3.7%
     - 3.7% (12.9 mW against 354.2 mW)
   * - Standard cells (hold cells)
     - 61,120 (4,302)
     - 62,050 (5,022)
   * - Global route
     - no overflow; tightest 122% at (194, 530) um, 4.1% of the die above 100%
     - no overflow; tightest 121% at (125, 519) um, 3.9% of the die above 100%
   * - Router violations
     - 0
     - 0

Every own check (``make own-checks``) passed on this build, and each failed again on its damaged input.

Sign-off
--------

The top's whole sign-off run on this layout (``signoff run signoff/ktc_top.toml -j 8 --record``, excerpt in ``signoff-top-2.txt``) ended in SIGNOFF FAIL on one check. It passed lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, crossings, mutants, placement, grid, lvs, power (551.5 mW), drc (no marker in any rule the deck judges, on 567 of the die's 2,832 windows, drawn by the command), electrical, parasitics, slack (42 of 42 items; setup +37.8 ps, hold +9.4 ps), corners, clocks, sdc, constrained, exceptions, macros, routing, levels and goals, and wrote its figures to ``signoff.csv``. It failed ir, on both nets:

- VDD drops 4.09% (28.6 mV at ``g_row[3].g_col[1].u_tile``, at 232.38, 171.49 um) and VSS 4.23% (29.6 mV at ``g_row[3].g_col[2].u_tile``), against the top's 2.5%. The average drop is 1.2 mV on each net, at 0.551 W in all.
- The worst points are the tiles' feed points, each on the tile's middle M5 strap at the tile's mid-height. Their drop follows the distance from there to the nearest M6 strap of the net in the top's grid, whose 10.8 um pitch does not divide the 84.336 um tile pitch: 26 to 30 mV in tile rows 2 and 3 (3.3 to 5.7 um), 13 to 21 mV in rows 0 and 1 (0.5 to 1.6 um). The top's own cells drop at most 10.3 mV on VDD and 11.1 mV on VSS (1.58%), the SRAMs at most 8.2 mV. The loss is therefore in the tiles' thin M5 straps (0.12 um) between the top's M6 crossings and in those crossings' vias, not in the bumps or the upper mesh.

The miss is listed in ``signoff/pending``.

The fix follows from the figures: a grid of the top's own over each tile, with M6 straps at half the core pitch and one of each net across the tile's mid-height, joined to the core's M7 straps. It is commit 44fb859. Built and routed at full size, that layout met its own report (setup +27.5 ps at SS, hold +23.0 ps SS and +8.9 ps FF on extracted wires, 64,532 cells, no global-route overflow, no router violation); its IR drop is not yet measured, since the trial sign-off run of its ir check was stopped for memory while the whole run above shared the machine.
