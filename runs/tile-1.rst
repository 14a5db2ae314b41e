Tile run 1: first synthesis and placement
=========================================

The tile was synthesized at full size (16 lanes) and placed on its designed floorplan, with the slice script fixing every lane, tree and accumulator register before global placement.

Synthesis gave 21,276 cells, 3,678 flops and 482 clock gates (481 inferred and the root gate), 3,085 um2, with LVT 21.6%, RVT 66.2% and SLVT 12.2% of the cells. That is about 12% over the planned 19,000 cells and well inside the sign-off capacity, so ``LANES`` stays at 16 and the sixteen tiles hold about 340,000 cells before placement buffers. The core was sized from 68% of the synthesized area, with every flop counted at its scan twin's size, which gives a 71.5 x 72.4 um die instead of the planned 60 x 60 um. The array's column pitch becomes about 84 um with 12 um channels.

The first RTL drop missed the clock at placement on two nets. The format field of the step control had 309 loads across the multipliers, and the injection decode reached ``a_out_data`` through a 256-way select. The RTL now keeps a copy of the format and of the injection hit in every lane, and both paths meet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells after placement
     - 23,691 (1,303 port buffers, 462 tie cells)
   * - Utilization
     - 66%
   * - Registers fixed on slice sites
     - 2,809
   * - Setup WNS at SS
     - +10.1 ps, TNS 0
   * - Hold at SS and FF, ideal clocks
     - +51.5 ps and +18.8 ps
   * - Global-route overflow (M2 to M5)
     - 0, M4 busiest at 48%
   * - SLVT share after placement
     - 5.8%

The five worst paths all end in the multiply and exponent-maximum stages, starting at a lane's format register (slack 10 to 14 ps, 24 to 30 levels). The accumulator loop has 39.7 ps of slack and the ``a_out`` ports about 20 ps.

Not yet run: scan flop swap and stitching, the clock tree, routing, DRC of the power-grid vias, and sign-off timing with extracted parasitics.
