Top run 2: clock tree and routing
=================================

The top was taken from placement through its clock tree, hold repair, global routing and detailed routing. Fill, the final database and the GDS are not made yet.

The first detailed route stopped at once with no access point on 18,972 SRAM and tile pins. The floorplan had put the macros on the site and row grid, and their pins missed the M4 and M5 tracks by 6 to 30 nm. The macros now sit on the 48 nm track pitch, with the tile pitch rounded down to it (channels of 11.98 um). The second route left 12 violations, all spacing and shorts on M4 at the top pins of the lower A SRAMs of each stack, which abutted the SRAM above. The stacked SRAMs now keep a micron apart, and the third route ended with no violation.

The SRAM clock pins are taken off before the tree is built and each is hung on a buffer of its own, fed from the tree net that puts it about 50 ps ahead of its drivers. The tree builder is given the tile's own insertion (142 to 192 ps at SS), because the tile's views report none, and without it the tile registers were clocked about 160 ps after the top's. Repair after global routing added the rest of the hold cells, and ``repair_design`` is left out of that stage because it buffered 23,000 nets into and over the tiles without a limit broken.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree and repair
     - At global route, after repair
   * - Setup at SS
     - +25.7 ps (TNS -5.7 ps)
     - +62.7 ps, TNS 0
   * - Hold at SS and FF
     - +32.7 and +6.6 ps
     - +39.1 and +12.5 ps
   * - Clock arrival at tile pins, SS
     - 257 to 312 ps
     - 249 to 303 ps
   * - Clock arrival at SRAM pins, SS
     - 385 to 438 ps
     - 368 to 420 ps
   * - Clock arrival at top registers, SS
     - 437 to 524 ps
     - 428 to 533 ps
   * - Tile and top registers within
     - 124.0 ps
     - 140.4 ps (target 120)
   * - Hold cells
     - 2,166 (4 at SRAM pins)
     - 3,528 in all
   * - Cells
     - 59,903
     - 61,260

Global routing on M2 to M7 ended with no overflow, and detailed routing with no violation. The routed netlist was proved equal to the RTL, with the tiles and SRAMs compared at their pins.

A rebuild from a clean checkout in another folder did not give the same layout. It read +30.5 ps of setup, +28.0 and +12.3 ps of hold and 153.3 ps between the tile and top registers at global route, with no router violation, and its placement estimate was -25.6 ps on the ``ld_last`` port path, which the repair after the tree closes. The cause of the difference between build folders is not yet found, so CI judges the slack at the last stage only.

Misses and what is not run: the registers of the tiles and the top lie within 140.4 ps at global route, over the 120 ps target, with the top's registers late against the tile pins. Insertion through the hierarchy is at most about 303 + 192 = 495 ps at SS, inside 640 ps. Fill, the final database, the GDS, IR drop and the sign-off command's layout and timing checks of the top are not run yet.
