Keflavik-TC integration guide
=============================

``ktc_top`` is a hard partition of 477.576 x 580.770 um (277,361.8 um2) in ASAP7, clocked at 900.9 ps, and your chip holds eight copies of it. Each copy contains sixteen hardened ``ktc_tile`` blocks, 20 SRAM macros and the partition's own logic, and meets the chip through its ports, one clock, two resets, twenty scan chains and its bumps. The partition and the tile were signed off in the second closure run, ``make signoff`` on commit 8271a42 (runs top-11 and tile-7). Release 1.0, commit 6949171, was signed off at the release bar on an earlier layout (runs top-10 and tile-6). Runs are named as in the run table of the Runs document.

The function of every port is given in :doc:`interface`. The outline, the grid, the clock trees and the budgets are derived in the Floorplan, Power grid, Clock structure and Timing budgets sections of :doc:`specification`. A figure below that no run recorded is marked as derived, with what it was derived from.

Placing a copy
--------------

The outline is locked at 477.576 x 580.770 um (RTL freeze, runs tile-3 and top-3). Signal pins lie on the south edge (M5) and the east edge (M4), and the west and north edges have none. The partition routes its signals and clock on M2 to M7 and keeps M8 and M9 for its power grid, so plan no chip routing across a copy. The bump sites are fixed in the partition's own coordinates (see Power), so place each copy where its bump sites fall on your bump grid.

Ports
-----

A budget is the time that your side of a path may take, counted from the mean clock arrival of the partition's registers at that corner. The partition's side keeps the rest of the cycle after 27 ps of setup uncertainty. A minimum of 0 means that the partition assumes your inputs change no earlier than the clock edge, and that your registers need no hold time beyond it. In every run each input was driven by a ``BUFx4_ASAP7_75t_R`` and each output drove 5 fF, so keep your drivers and loads near those. The budgets are those of the top's constraints and limits, and the second closure run met them in sign-off (setup +14.2 ps at SS, hold +10.0 ps at FF, run top-11).

Load and result
~~~~~~~~~~~~~~~

These ports face the NoC router two partitions away and run on ``clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Edge and layer
     - Budget, max / min (ps)
   * - ``ld_valid``, ``ld_data[255:0]``, ``ld_last``
     - in
     - south, under the A SRAM stack, M5
     - 430 / 0
   * - ``ld_ready``
     - out
     - south, under the A SRAM stack, M5
     - 430 / 0
   * - ``res_ready``
     - in
     - south, under the result SRAMs, M5
     - 430 / 0
   * - ``res_valid``, ``res_data[255:0]``, ``res_last``
     - out
     - south, under the result SRAMs, M5
     - 430 / 0

Register block
~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``axil_clk``, which is internal (``clk`` divided by two, 1,801.8 ps). You sample and drive these ports and ``irq`` on the ``clk`` edges at which ``axil_phase`` was high in the cycle before, as :doc:`interface` describes. Their budgets count from the mean ``clk`` arrival, as those of the load ports do, and a transfer has two ``clk`` cycles, from one marked edge to the next. The register block is clocked through the divider, about 285 ps after the mean ``clk`` arrival at SS (run top-11), and the partition meets the 0 ps minimum itself with hold buffers at those inputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Edge and layer
     - Budget, max / min (ps)
   * - ``axil_awvalid``, ``axil_awaddr``, ``axil_wvalid``, ``axil_wdata``, ``axil_wstrb``, ``axil_bready``, ``axil_arvalid``, ``axil_araddr``, ``axil_rready``
     - in
     - ``clk``, marked edges
     - east, beside the array, M4
     - 720 / 0
   * - ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_bresp``, ``axil_arready``, ``axil_rvalid``, ``axil_rdata``, ``axil_rresp``
     - out
     - ``clk``, marked edges
     - east, beside the array, M4
     - 720 / 0
   * - ``irq``
     - out
     - ``clk``, marked edges
     - east, beside the array, M4
     - 320 / 0
   * - ``axil_phase``
     - out
     - ``clk``
     - east, beside the array, M4
     - 430 / 0

``axil_wdata[31:27]`` are read by nothing, because no register field lies above bit 26.

Clock, resets and test
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Edge and layer
     - Mission mode
     - Shift mode
   * - ``clk``
     - in
     - south, at x = 275.532 um, M5
     - 900.9 ps
     - 5,000 ps
   * - ``rst_n``
     - in
     - south, east of the result SRAMs, M5
     - at most 450 ps to the synchronizer, no hold check
     - at most 3,000 ps, no hold check
   * - ``axil_rst_n``
     - in
     - east, beside the array, M4
     - at most 450 ps to the synchronizer, no hold check
     - at most 3,000 ps, no hold check
   * - ``scan_en``
     - in
     - south, east of the result SRAMs, M5
     - held low
     - 2,000 / 0 ps
   * - ``test_mode``
     - in
     - south, east of the result SRAMs, M5
     - held low
     - held high
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - south, east of the result SRAMs, M5
     - at most 900.9 ps of wire and logic, no hold check
     - 2,000 / 0 ps

In shift mode every port but the two resets and ``test_mode`` has 2,000 ps on each side, 40% of the shift period. The spans of each group along its edge are given in the Floorplan section of :doc:`specification`. Buses keep their bits side by side in index order.

The constraints take their reference from the sign-off command's procedure ``at_mean_arrival``, which places each budget at the mean clock arrival of the partition's registers once the tree is built. If you time the partition with other procedures, give the budgets the same reference.

Clocks
------

``clk`` enters at the middle of the south edge, on the array's centre line, and one tree carries it to the top's registers and to the sixteen tile clock pins. Each SRAM hangs on a branch of its own. Each tile's tree starts behind its root clock gate. ``axil_clk`` is made inside the partition by the divider and never leaves it. ``axil_phase`` is a ``clk`` output that is high in the ``clk`` cycle which ends with a rising ``axil_clk`` edge. In shift mode ``test_mode`` bypasses the divider, and every register runs on ``clk``.

Balance your clock against these figures, which are the partition's clock as its neighbours see it. Insertion is the latest clock arrival at a register of ``clk`` after the ``clk`` pin, with the 5% late derate, and skew the spread over all registers of ``clk`` in the top and its tiles. Both leave out the SRAMs, which are clocked early on purpose, and the register block on ``axil_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
     - Run
   * - Insertion, flat through the hierarchy
     - 465 ps
     - 313 ps
     - 640 ps
     - top-11
   * - Skew, flat through the hierarchy
     - 81 ps
     - 62 ps
     - 120 ps
     - top-11
   * - Earliest register arrival (insertion less skew)
     - 384 ps
     - 251 ps
     -
     - derived from top-11
   * - Tile's own insertion, ``clk`` pin to registers
     - 142 to 192 ps, mean 166 ps
     - not recorded
     -
     - tile-2
   * - Tile's own skew
     - 20 ps
     - not recorded
     -
     - tile-3
   * - Arrival at the tile clock pins
     - 249 to 303 ps
     - not recorded
     -
     - top-2, on global routes
   * - SRAM clock lead over the median of its drivers
     - 43 to 95 ps, median 64 ps
     - 25 to 57 ps, median 33 ps
     -
     - top-3

The arrival at the tile pins was recorded only on the first routed top (run top-2), and the SRAM lead last in run top-3; neither was recorded again on the released layout.

The tile clock roots sit at the middle of each tile's north edge, on M5, where the root gate ``u_clock_gate`` is the pin's only load. Tile ``(r,c)`` has its lower left corner at x = 114.576 + 83.472c um and y = 135.312 + 84.336(3 - r) um, with row 0 at the north, so the roots lie at these places (derived from the floorplan and the tile's pin plan).

.. list-table::
   :header-rows: 1

   * - Tile row
     - y of the root (um)
   * - 0
     - 460.680
   * - 1
     - 376.344
   * - 2
     - 292.008
   * - 3
     - 207.672

The roots of columns 0 to 3 lie at about x = 150.3, 233.8, 317.3 and 400.7 um, within half a micron, because the pin takes the free track nearest the middle of the edge.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the register block. Each is asserted asynchronously and released through a two-flop synchronizer in the control strip at the east of the array. Their order and minimum lengths are given in the Resets section of :doc:`specification`, which is the one you must follow. The synchronizers stay off the scan chains, and ``test_mode`` bypasses them in shift mode, where the tester holds both resets steady while the chains shift.

Scan
----

Every register but the three reset synchronizers (the core's, the register block's and the port reset's) lies on one of twenty chains, each on one clock, so none needs a lockup latch. Chain ``k`` of the four tiles of row ``r`` forms chain ``4r+k``, and the top's own registers form chains 16 to 19.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers each
     - Clock in mission mode
     - Run
   * - ``4r`` and ``4r+1`` (r = 0 to 3)
     - 3,680 (four tile chains of 920)
     - ``clk``
     - derived from tile-2
   * - ``4r+2`` and ``4r+3``
     - 3,676 (four tile chains of 919)
     - ``clk``
     - derived from tile-2
   * - 16, 17, 18
     - 2,953
     - ``clk``
     - top-3
   * - 19
     - 245
     - ``axil_clk``
     - top-3

To shift, you hold ``test_mode`` and ``scan_en`` high and run ``clk`` at 200 MHz (5 ns). The longest chain then takes 3,680 cycles, 18.4 us, for one load (derived). The tile chains run from ``scan_in`` straight into the column-0 tiles, and each of chains 16 to 19 enters through two buffers beside its first register. In mission mode hold ``scan_en`` and ``test_mode`` low, which the mission constraints assume. A shift through every chain of the routed netlists passed in runs tile-2 (512 bits at 200 MHz) and top-3, and again among the own checks of the second closure run (top-11).

Power
-----

The partition has one supply pair, VDD and VSS, at 0.7 V in the drop analysis (run top-11). Its supply pins are the M9 straps, and current enters at the bumps on them. M8 and M9 carry only power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - Pitch
   * - M8
     - horizontal
     - 1.6 um wide, 3.4 um between the VDD and VSS straps
     - 10.0 um for a VDD and VSS pair, offset 2.5 um
   * - M9
     - vertical
     - three straps of 1.8 um, 5.1 um apart, under each bump column
     - VDD and VSS columns in turn every 20 um, each net's every 40 um

The bumps are 12 um pads. VSS columns are centred at x = 10.18 + 40k um and VDD columns at x = 30.18 + 40k um (k = 0 to 11), with a bump every 40 um along each column at y = 20 + 40j um (j = 0 to 13). That gives 168 bumps a net (derived from ``signoff/ktc_top.bumps.toml``). In the drop analysis each bump feeds each of its three straps at its centre and 4.8 um to either side, 1,512 points a net (run top-11).

The rail budget is 3% of the supply, 2.5% for the top and 0.5% for the tile. The tile's drop adds to the top's at the tile's feed points, which are its M5 straps under the top's own M6 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Limit
     - Run
   * - Top, worst point (tile (3,3)'s feed point)
     - 1.90% (13.3 mV)
     - 1.97% (13.8 mV)
     - 2.5% (17.5 mV)
     - top-11
   * - Top, at the tiles' feed points
     - 9.6 to 13.3 mV
     - 8.1 to 13.8 mV
     -
     - top-11
   * - Top, at the SRAM pins
     - 4.9 to 8.2 mV
     - 5.5 to 6.9 mV
     -
     - top-11
   * - Top, its own cells
     - 6.6 mV
     - 7.0 mV
     -
     - top-11
   * - Tile
     - 0.35% (2.46 mV)
     - 0.40% (2.80 mV)
     - 0.5% (3.5 mV)
     - tile-7
   * - Top and tile together
     - 2.25%
     - 2.37%
     - 3%
     - derived from top-11 and tile-7

The runs loaded the partition with these powers, all on the ``workload`` bench run at TT.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 0.7 V
     - Run
   * - Each tile, its own run's power
     - 18.0 mW
     - 25.8 mA (derived)
     - tile-7
   * - Each SRAM, counted as active
     - 8.0 mW
     - 11.4 mA (derived)
     - configured in the top's limits
   * - The whole partition
     - 552.2 mW
     - 0.79 A (derived)
     - top-11
   * - Eight copies
     - 4.42 W
     - 6.3 A (derived)
     - derived from top-11

How the 552.2 mW divides among the tiles, the SRAMs and the top's own cells was not reconciled in the runs.

Hand-off views and corners
--------------------------

``make handoff`` builds the set below into ``build/handoff``, with a manifest that lists each file with its level, corner or mode and the commit that built it. The second closure run built all 25 files from its own databases, and the port check passed on each level's LEF, Liberty and netlist (run top-11). Its corners are those of the runs: SS (0.63 V, 100 C) for setup, SS and FF for hold, and TT for power and IR drop.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The partition with the routed tile's GDS and the kit's cells. The SRAMs are empty cells, since the kit has no SRAM layout, and you merge their layouts.
   * - LEF
     - The partition's abstract, with its outline, pins, and supply pins on the M9 bump straps. It blocks M1 to M8 over the whole partition: M8 holds the partition's grid, which is not a pin, so your routing must not cross it.
   * - Liberty
     - The partition's timing model at SS and at FF, each corner written in a session of its own
   * - Netlists
     - The final netlists of the top and of the tile, with scan
   * - SPEF
     - The extracted wires of the top and of the tile. The flow extracts with the kit's one rule set and reads the same file at SS and FF, so there is one extraction corner.
   * - SDC
     - The partition's constraints for the ``func`` and ``shift`` modes
   * - Slice placement script
     - The tile's slice placement, which fixes its datapath registers on their sites

These figures are estimates, and you should keep margin against them:

- Every path through an SRAM, at every corner, because the SRAM has a typical view only. Its own delays carry 10% derates instead of 5%. The sign-off run notes those paths as estimates (run top-11).
- The top's sign-off slack (setup +14.2 ps, hold +24.6 ps at SS and +10.0 ps at FF, run top-11), which times each tile by its Liberty view and not its netlist. Timed flat with the tiles' netlists and wires, the partition has setup +18 ps and hold +18 ps at SS and setup +208 ps and hold +7 ps at FF in mission mode, and shift setup +284 ps at SS (run top-11, ``make hierarchy-check``).
- The top's IR drop and power, which take each tile as its own run's power at its feed points and each SRAM as a configured 8.0 mW.
- The partition's Liberty and LEF of the hand-off, which rest on the tile's Liberty views and abstract and on the SRAM's typical view.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Case
     - What it means for you
   * - The split of the partition's 552.2 mW among tiles, SRAMs and the top's own cells
     - Not reconciled
   * - The constraints source the sign-off command's SDC helper, whose ``at_mean_arrival`` sets each port budget against the register nearest the mean clock arrival of the layout
     - Read the partition's SDC where that helper is installed, or ask for constraints written out from the final layout
   * - The link-fault runs and the clock gate probe reach inside the design, so they are not run on netlists
     - Gate-level simulation covers the design's own bench only
   * - The flat timing leaves 25 endpoints unconstrained in mission mode and 28 in shift mode (runs top-3 and top-11), among them ``axil_wdata[31:27]`` and the scan inputs of the column-0 tiles
     - Listed, not judged

The design review (:doc:`design_review`) lists each case with what covers it.
