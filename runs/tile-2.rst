Tile run 2: scan, clock tree, routing and views
================================================

The tile was taken from synthesis to a routed, filled and streamed layout, with scan chains, a built clock tree and views for the top. The flow now swaps every flop for its scan twin after the floorplan, fixes the slice registers, stitches four chains after global placement, builds the tree behind the root gate, routes on M2 to M5 and fills the rows. Sign-off's slack, electrical, clocks, placement and routing checks pass on the result (``--only``, so the verdict is PARTIAL).

All 3,678 flops became scan flops (2,863 ``SDFHx1`` in RVT, 388 in LVT, 375 in SLVT, 51 ``SDFHx2`` and one ``SDFHx3``), and the 481 inferred clock gates, which synthesis had given a tied test enable, now take ``scan_en`` like the root gate. The chains hold 920, 920, 919 and 919 flops. Each covers an upright strip of the core and runs down and up columns about 2 um wide, so that it follows the stacks of slice registers. The 2,809 slice registers keep their planned sites through routing.

The scan flops cost 5 points of utilization (71% after placement). Legalization then lost 50 ps on the path from ``g_lane[0]``'s aligned product to ``u_tree.partial_q[17]``, which read -23.5 ps after detailed placement, so the detailed placement step now repairs setup once more and legalizes again (+27.9 ps). The first tree kept every clock gate at the size that synthesis chose, and left buffers behind nearly all of them: 789 buffers and up to 232 ps of insertion at SS. Letting the tree size the gates (``TILE_CLOCK_GATE_SIZES``) and clustering 32 sinks a leaf gave 131 buffers and 165 to 183 ps by the tree's own estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (placement)
     - Run 2 (routed)
   * - Cells (taps and fillers aside)
     - 23,691
     - 24,084
   * - Cell area
     - 3,268 um2
     - 3,614 um2
   * - Setup WNS at SS
     - +10.1 ps, ideal clocks
     - +29.0 ps, TNS 0 (sign-off +40.1 ps)
   * - Hold at SS and FF
     - +51.5 and +18.8 ps, ideal clocks
     - +21.4 and +7.6 ps (sign-off +21.0 and +7.4 ps)
   * - Clock insertion at SS
     - none
     - 142 to 192 ps with derates, mean 166 ps
   * - Skew between registers
     - none
     - 20.0 ps (sign-off)
   * - SLVT share
     - 5.8%
     - 14.9%
   * - Router violations
     - not run
     - 0
   * - Wire length
     - not run
     - 166,866 um

Repair added 192 hold buffers, 57 after the tree and 135 at global routing, most of them on scan shift paths (``SI``), which the mission constraints time as well. Global routing left no overflow, and the tightest spot, at the tree registers in the middle, was at 113%. The kit's LEF has no antenna rules, so no repair ran. Detailed routing ended with no violations after seven iterations, and the whole flow from synthesis to views takes under two minutes.

The abstract (``build/tile/ktc_tile.lef``) and the SS and FF timing views were written each in a session with only that corner loaded, from the mission constraints without ``set_driving_cell``. The fast view gives 187 ps from ``clk`` to ``scan_out[0]``, against 352 ps in the slow one.

The slice check (``scripts/check_slices.py``) found all 2,809 registers on their sites, and fails on a site list with one register a site off. The first version of the site list took each flop's origin instead of its lower-left corner, so every flipped row read one row off; the check caught that. The scan shift simulation passes 512 bits through every chain at 200 MHz, and fails on a chain order one flop short and on a netlist with one ``SI`` tied low.

The equivalence check (``make tile-equivalence`` with ``TILE_EQUIVALENCE_SOURCE`` at ``6_final.odb``) proved the routed netlist equal to the RTL in 10 s, with ``scan_en`` held at 0.

Not run here: sign-off's drc, lvs, power, ir and function checks, and the top with the routed views.
