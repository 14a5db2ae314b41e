Top run 6: the channels' drop, and the setup margin on the global routes
=========================================================================

Two changes to the top's layout scripts, each found on a clean build and measured on the next one. The drop figures come from the sign-off command's ir check alone (``signoff run signoff/ktc_top.toml --only ir``), with the activity of its own gate-level workload run. These runs had no sign-off run of the tile beside them, so each tile drew only what its Liberty view states (the sign-off command notes power and IR drop as estimates then): the same check on this pass's final layout reported 262.8 mW, against 551.7 mW in run top-5 with the tile's run. The figures for the top's own cells match those of run top-5 on the old grid (13.7 mV at the same A feeder register, 13.8 against 14.2 mV at the same clock buffer), but the tiles' feed points are underloaded here, and the closure run measures them.

Drop in the channels
--------------------

Run top-5 measured the top's drop at 1.95% on VDD and 2.03% on VSS, against 1.58% for the top's own cells in run top-4, and the cause had not been read. The ir check on a clean build of commit 5f942dc (the grid of run top-5) gave the same worst points. Binned by 5 um, the VDD drop map of the feeder channel between the A SRAM columns (x from 34.4 to 69.4 um) rises from about 2 mV at its west side to 13.7 mV at its east end, and the channel between the A SRAMs and tile column 0 (x from 102.6 to 114.6 um) reaches 13.2 mV. Both maxima lie at the ends of rows beside a macro.

The core grid's M5 straps, at 10.8 um, stop at each macro's halo. In the feeder channel the last VDD strap before A1's halo stood at 57.97 um, and the rows ran on for 10.3 um to 68.26 um on their 18 nm M1 and M2 rails alone, fed from one side. A rail fed from one end at 10.3 um drops about four times as much as one between two straps 10.8 um apart, which matches the 13.7 mV against 3 to 4 mV in mid-channel. The M6 straps over the tiles of run top-5 made this worse: with the tiles' own M6 grid, the core's M6 straps stop at each tile's halo instead of crossing the array, so the channel straps are tied to the rest of the grid only through M7.

Commit 284e645 puts the core's M5 straps at 5.4 um, so that no row ends more than about 5 um past a strap. The M5 straps over the SRAMs and tiles belong to their macro grids and are unchanged.

.. list-table:: Worst drop by region, ir check, mV
   :header-rows: 1

   * - Region
     - VDD, 10.8 um M5 (5f942dc)
     - VDD, 5.4 um M5
   * - Feeder channel between the A SRAMs
     - 13.7 (at the A feeder register, 67.4, 396.1 um)
     - 6.3
   * - Channel between the A SRAMs and tile column 0
     - 13.2
     - 5.4
   * - B SRAM row and routing band
     - 10.9
     - 8.2 (B SRAM pin, 17.7, 537.6 um)
   * - Tile feed points
     - 10.9
     - 3.4
   * - Rest of the top
     - 8.8
     - 7.2

.. list-table:: ir check
   :header-rows: 1

   * - Net
     - 10.8 um M5 (5f942dc)
     - 5.4 um M5
   * - VDD
     - 1.95% (13.7 mV)
     - 1.17% (8.2 mV)
   * - VSS
     - 1.97% (13.8 mV, clock buffer at 105.6, 412.6 um)
     - 0.99% (6.94 mV, B SRAM pin)

The layout with 5.4 um straps was built from 5f942dc with only the grid changed. Its own report gave setup +39.6 ps and hold +30.9 / +11.7 ps (against +27.5 ps and +23.0 / +8.9 ps), with 3,300 more hold cells and about 30 ps more clock insertion, whose cause was not read. The final layout of this pass (1f98233, below) has not been through the ir check yet.

Setup margin on the global routes
---------------------------------

A clean build of 284e645, which also holds the new register-block reset, ended at -3.2 ps setup at SS in the top's own report:

::

   u_drain.fifo_data[155]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1197.7 1200.9   -3.2 (VIOLATED)
   u_drain.fifo_data[209]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1196.2 1198.4   -2.2 (VIOLATED)
   u_drain.fifo_data[107]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1212.7 1214.4   -1.7 (VIOLATED)

The path starts at ``res_ready`` (430 ps outside) and passes ``port_buffer_4`` (47.5 ps) and five hold buffers. The flow puts a buffer back at each input port whose net the repair left reaching logic, and this one came after the last repair and lay at the port, away from the loads. The global-route stage had also ended at -4.3 ps, since its setup repair worked to 10 ps and the hold repair after it kept no setup margin.

Commit 1f98233 makes the global-route stage repair setup to 30 ps, lets hold repair keep that margin, and runs both repairs once more when ports were buffered again. Detailed routing has not given back setup on this top (+12.2 to +27.5 ps, +37.9 to +39.6 ps and -4.3 to -3.2 ps on the last three builds), so the global-route margin is the sign-off margin to aim for.

.. list-table:: Top's own report, same sources
   :header-rows: 1

   * - Figure
     - 284e645
     - 1f98233
   * - Setup at SS on the global routes
     - -4.3 ps
     - +51.0 ps
   * - Setup at SS, routed and extracted
     - -3.2 ps, TNS -7.0 ps
     - +41.3 ps, TNS 0
   * - Hold at SS and FF, routed
     - +17.9 and +9.1 ps
     - +18.4 and +10.4 ps
   * - Cells
     - 61,799
     - 62,069
   * - Router violations
     - 0
     - 0

Not run here: the whole sign-off run on these layouts, which the closure run does.
