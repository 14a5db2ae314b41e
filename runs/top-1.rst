Top run 1: first placement, and the port paths fixed in the RTL
================================================================

The top was synthesized with the tile as a hardened block and placed on its designed floorplan. The floorplan is derived from the real tile (71.5 x 72.4 um) and the SRAM sizes, so the outline came out at 477.6 x 580.5 um (1.22:1), larger than the planned 430 x 530 um. The array sits at a tile pitch of 83.5 x 84.2 um. Both pitches are rounded down to the site and row grid, because the first floorplan rounded each tile's position on its own and left channels of up to 12.15 um, which the floorplan check caught.

The first placement missed 900.9 ps at SS only on port and tile-control paths. Every register-to-register path met.

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - Cause and fix
   * - ``ld_valid`` to the loader's half format
     - -88.6 ps, 18 cells, 573 um
     - The port fed deep loader logic. A two-word skid buffer now takes the port into flops.
   * - Loader state to ``ld_ready``
     - -69.8 ps
     - ``ld_ready`` now comes from a flop.
   * - Sequencer injection settings to ``tile_inject_bit``
     - -57 ps, 450 to 610 um
     - Every ``tile_*`` input now comes from a register beside its tile, decided a cycle ahead.
   * - ``rst_n`` and ``axil_rst_n`` through the synchronizers' bypass
     - -580 to -730 ps, cut by an exception
     - The bypass is now a kit AO22 that case analysis resolves, and the exception is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS, ideal clocks
     - -88.6 ps
     - 0 (worst slack +28.9 ps, ``ld_valid`` into the skid buffer)
   * - TNS
     - -2,287 ps
     - 0
   * - Top's own cells from synthesis
     - 34,506
     - 32,032
   * - Utilization
     - 53.6%
     - 53.5%
   * - Global-route overflow (M2 to M7)
     - 0
     - 0

The hottest spot of the global route lies in the feeder channels of the B row, at about 4% of the die above 100% demand, and none overflows. The placement uses the views of the routed tile. The placed netlist was proved equal to the RTL, with the tiles compared at their pins.

Not yet run at the top: the clock tree (with the SRAM clock branch), hold repair, routing, IR drop and the sign-off command's layout and timing checks.
