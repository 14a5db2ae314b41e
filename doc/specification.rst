Keflavik-TC specification
=========================

Keflavik-TC is the tensor core partition of an ADAS inference accelerator. It multiplies a 64x256 A tile by a 256x64 B tile in BF16, or a 64x512 A tile by a 512x64 B tile in FP8 (E4M3 or E5M2), and returns the 64x64 product in FP32. The partition is built in ASAP7 and runs at 1.11 GHz (900.9 ps). Sixteen copies of one hardened tile, ``ktc_tile``, form a 4x4 systolic array. The top level, ``ktc_top``, holds 20 SRAM macros, the loader, the operand feeders, write-back with its twin comparator and vote, the drain, the fault sequencer and an AXI4-Lite register block.

Ports, registers and the exact outcome of every request are given in :doc:`interface`. This document gives the function, the arithmetic, the schedule, fault handling, resets, clocking, scan, the floorplan, the power grid and the timing budgets. How a chip places the partition is given in :doc:`integration`.

Sizing
------

``LANES`` in ``ktc_pkg`` is the number of lanes a tile. It is 16, so one step takes one whole operand word. The value 8 would halve throughput and need two steps a word. The first synthesis fits the tools' capacity at 16, so only 16 is built.

Operands and formats
--------------------

An operand word is 256 bits. It holds 16 BF16 values (value ``e`` in bits ``16e+15:16e``) or 32 FP8 values (value ``e`` in bits ``8e+7:8e``), all along K. Subnormal inputs are flushed to zero. Each format is decoded by its own table.

.. list-table:: Operand decode
   :header-rows: 1

   * - Format
     - Fields (sign.exponent.fraction)
     - Bias
     - Exponent field 0
     - Largest exponent field
     - Significand
   * - BF16
     - 1.8.7
     - 127
     - zero
     - 255: infinity if fraction 0, else NaN
     - 8 bits
   * - E4M3
     - 1.4.3
     - 7
     - zero
     - 15: a normal value, except S.1111.111, which is NaN. There is no infinity, and the largest value is 448 (S.1111.110).
     - 4 bits
   * - E5M2
     - 1.5.2
     - 15
     - zero
     - 31: infinity if fraction 0, else NaN
     - 3 bits

The format code is 0 for BF16, 1 for E4M3 and 2 for E5M2.

Arithmetic
----------

Products
~~~~~~~~

A lane multiplies one BF16 pair, or two FP8 pairs: value ``2l`` of A with value ``2l`` of B, and value ``2l+1`` of A with value ``2l+1`` of B. Every product is exact. It is written as a 16-bit significand ``P`` with 14 fraction bits (so ``2^14 <= P < 2^16``), an unbiased exponent ``e = ea + eb`` and a sign, and its value is ``P * 2^(e-14)``. FP8 significand products are shifted left to the same 14 fraction bits (by 8 for E4M3 and by 10 for E5M2).

A product is special when either operand is infinity or NaN, and zero when either operand is zero and neither is special. Special and zero products take no part in the exponent maximum or the sum.

.. list-table:: Special products
   :header-rows: 1

   * - Operands
     - Product
   * - NaN and anything, or infinity and zero
     - NaN
   * - infinity and a finite nonzero value, or two infinities
     - infinity, with the XOR of the signs

Alignment and sum
~~~~~~~~~~~~~~~~~

A step is one A word times one B word: 16 products in BF16, 32 in FP8. Let ``emax`` be the largest exponent of the step's finite nonzero products. Each such product is aligned into a window of 26 bits (2 integer and 24 fraction bits below ``2^emax``) and truncated towards zero:

``p = floor((P * 2^10) / 2^(emax-e))``, and ``p`` is negated when the product is negative.

Shifts of 26 or more give 0. The step sum is ``S = sum(p)``, an exact 32-bit two's complement value (``|S| < 2^31``), worth ``S * 2^(emax-24)``. The step's nominal exponent is ``es = emax + 7``, so the step equals ``S * 2^(es-31)``. A step whose sum ``S`` is 0 is zero, whether it has no finite nonzero products or they cancel or are truncated away.

Each step also yields three flags: NaN (some product is NaN), positive infinity and negative infinity.

Accumulation
~~~~~~~~~~~~

An accumulator holds a 33-bit two's complement significand ``M`` and an exponent ``ea``, and is worth ``M * 2^(ea-31)``. It is normalized: ``2^31 <= M < 2^32`` or ``-2^32 <= M < -2^31``, or it is zero. Nothing is rounded until the output.

The first step of an output loads the accumulator with the normalized step. Every later step is added as follows.

1. If the accumulator is zero, the result is the normalized step. If the step is zero, the accumulator is unchanged.
2. Otherwise let ``eb = max(ea, es)``. Both operands are shifted into a 35-bit window with 2 guard bits: ``Wa = floor(M * 4 / 2^(eb-ea))`` and ``Ws = floor(S * 4 / 2^(eb-es))``. ``floor`` rounds towards minus infinity, as an arithmetic right shift does.
3. ``T = Wa + Ws`` is exact and is worth ``T * 2^(eb-33)``.
4. If ``T`` is 0 the result is zero. Otherwise let ``n`` be the number of bits of ``T`` (of ``~T`` when ``T`` is negative), without the sign. The result is ``M' = floor(T * 2^(32-n))`` and ``ea' = eb + n - 34``.

Normalizing the step (the load, and case 1) is step 4 applied to ``T = 4 * S`` with ``eb = es``. Bits dropped by the normalization are lost, and no sticky bit is kept for the rounding.

The recurrence takes two cycles. Step 2 and the add form the first cycle and step 4 the second, and the two accumulators of a tile take turns, so the loop never waits. Exponents stay within -300 and +300 for every input.

The flags are ORed into the accumulator over the output's steps (loaded on the first step).

Rounding
~~~~~~~~

An output is rounded once to FP32 after its last step.

.. list-table:: Output rule
   :header-rows: 1

   * - Accumulator
     - FP32 result
   * - NaN flag, or both infinity flags
     - 0x7FC00000
   * - positive infinity flag
     - 0x7F800000
   * - negative infinity flag
     - 0xFF800000
   * - zero
     - 0x00000000
   * - finite and nonzero
     - as below

For a finite nonzero accumulator the sign is that of ``M`` and the magnitude is ``|M|``. If ``|M| = 2^32`` it becomes ``2^31`` and ``ea`` grows by one. The FP32 exponent field is ``E = ea + 127``. If ``E >= 255`` the result is infinity of that sign, and if ``E <= 0`` it is zero of that sign. Otherwise the 24 upper bits of ``|M|`` are kept and rounded to nearest, ties to even, on the 8 bits below them. A carry out of the significand raises ``E`` by one, and ``E = 255`` then gives infinity.

The arithmetic is bit-exact by these rules, which is what the twin check needs. Approximate arithmetic is never used.

Data flow and schedule
----------------------

Array row ``r`` computes output rows ``16r`` to ``16r+15`` and array column ``c`` computes output columns ``16c`` to ``16c+15`` in normal mode, so tile ``(r,c)`` owns a 16x16 block. Its outputs are computed in 128 pairs, ``(i, 2jp)`` and ``(i, 2jp+1)`` for local row ``i`` (0 to 15) and pair ``jp`` (0 to 7), in the order ``i`` then ``jp``. One pair takes 32 steps: for each K-chunk ``k`` from 0 to 15, step ``2k`` multiplies A word ``(i,k)`` by B word ``(2jp,k)`` into accumulator 0, and step ``2k+1`` multiplies the same A word by B word ``(2jp+1,k)`` into accumulator 1. A pass over the block is 128 x 32 = 4,096 steps, one a cycle.

Row feeder ``r`` reads A SRAM ``r`` once every two cycles and repeats the word, and column feeder ``c`` reads B SRAM ``c`` every cycle. Row feeder ``r`` starts ``r`` cycles late and column feeder ``c`` starts ``c`` cycles late. Each tile registers its A and B words, uses them, and forwards A east and B south on the next cycle, so tile ``(r,c)`` receives the words of one step together, ``r+c`` cycles after tile ``(0,0)``.

Every A word travels with its step control: valid, accumulator select, first, last, format, pass tag, ``i`` and ``jp``. Every A word with its step control, every B word and every result on the result chain carries even parity on each byte. The feeders generate it from the SRAM read register onward. Each tile checks it at its input registers (on every cycle, valid or not), checks that the B valid equals the A valid, and reports a link fault. A cycle with the B valid high and the A valid low is still taken as a step, so the result that it completes carries the link-error flag. A result whose output used a step with a link fault carries a link-error flag. Faults in SRAM contents are common to both twins and are not detected.

The result chain
~~~~~~~~~~~~~~~~

Results flow south through each column on the result chain, one slot a cycle. A tile places its two results of a pair into a small holding buffer and inserts each one into the first empty slot that passes. An entry carries the FP32 value, the tile row, ``i``, ``j``, the pass tag and the link-error flag. A tile checks the parity of every chain slot it receives. An entry that fails gets its link-error flag set and its parity made again, so only the first tile below the fault reports it. Write-back checks the parity of every slot that leaves row 3 in the same way. Because every tile of a column runs the same schedule, shifted by its row, the traffic on chain ``c+1`` is that on chain ``c`` one cycle later. Write-back uses this to compare columns cycle by cycle.

Memories
~~~~~~~~

All 20 SRAMs are ``fakeram7_256x256`` behind the wrapper ``ktc_sram``. Read data is used only in the cycle after the read. The project's own simulation model overwrites on a write, where the kit's model ORs.

.. list-table:: SRAMs
   :header-rows: 1

   * - SRAMs
     - Contents
   * - ``A[r][h]``, 8
     - Operand half ``h`` of array row ``r``: A word ``(i,k)`` at address ``16i+k``
   * - ``B[c][h]``, 8
     - Operand half ``h`` of array column ``c``: B word ``(j,k)`` at address ``16j+k``
   * - ``R[b][x]``, 4
     - Result buffer ``b``, quarters ``2x`` and ``2x+1`` at addresses ``128(q mod 2) + 8i + jp``

A result word gathers what one column delivers for one pair: element ``2r+t`` (bits ``64r+32t+31:64r+32t``) of the word of quarter ``q``, row ``i``, pair ``jp`` is output ``(16r+i, 16q+2jp+t)``. The drain sends the 512 words of a result buffer in address order, quarter 0 first, so write-back needs no reorder buffer.

Products
~~~~~~~~

The loader fills the two operand halves in turn, 0, 1, 0 and so on. A product is the content of one half. Products are numbered from 0 after a core reset, and product ``n`` uses operand half ``n mod 2`` and result buffer ``n mod 2``.

A product starts when its half is full, its result buffer has been drained, and the passes ahead of it have been issued. The array then never stalls inside a pass, and passes follow each other without a gap. The format and mode of a product are copied from ``CTRL`` when the load port takes the first word of its half, and are kept with the half.

A half is released to the loader after the last result of its product, and of any rerun, has been compared and written. Results are drained in product order.

Safe mode and fault handling
----------------------------

A quarter is one 16-column block of the result, the share of one array column in normal mode.

Safe passes
~~~~~~~~~~~

A safe product takes two passes. In pass ``h`` (0, then 1), the tile pairs ``(r,0)``, ``(r,1)`` compute quarter ``h`` and ``(r,2)``, ``(r,3)`` compute quarter ``2+h``. One SRAM read serves both columns of a pair: B SRAM ``h`` is read on column 0's schedule and its word reaches column 1 one register later, and B SRAM ``2+h`` is read on column 2's schedule and reaches column 3 one register later. Write-back compares the twins' results and writes one copy.

A half mismatches when, anywhere in its pass, the twins' chain entries differ (in presence, tag or value), either carries a link-error flag, or a result of either twin is missing.

Reruns
~~~~~~

A mismatched half is rerun after the pass in progress when the mismatch is found. Its two quarters are rerun one after the other, ``h`` and then ``2+h``, each as a pass of 4,096 cycles in which all four columns compute the same quarter. The quarter's B SRAM is read once on column 0's schedule and reaches column ``c`` through ``c`` registers. Every result is then voted among the four tiles of its row.

.. list-table:: Vote for one output of a rerun
   :header-rows: 1

   * - Clean results (present, no link-error flag)
     - Outcome
   * - A value held by more than half of the clean results, and by at least two
     - That value is written. Every tile whose clean result differs, or whose result is missing, is odd.
   * - Anything else
     - 0x7FC00000 is written, and the output has no majority.

A flagged result is left out of the vote, so a wrong operand that reached several tiles is never delivered as a corrected value. Each rerun half has one outcome.

.. list-table:: Outcome of a rerun half
   :header-rows: 1

   * - Vote results over the half
     - Outcome
   * - Some output without a majority
     - Uncorrectable: the product is marked faulty, and every odd tile is recorded in ``FAULT_TILES``.
   * - Otherwise, some odd tile
     - Corrected: every odd tile is recorded in ``FAULT_TILES``.
   * - Otherwise
     - Transient

Each outcome counts in ``FAULT_COUNTS`` and sets its interrupt cause. The sequencer then goes on with the next pass. A rerun is never rerun.

Normal mode
~~~~~~~~~~~

In normal mode nothing is compared. A result with a link-error flag, or a result that is missing, is written as 0x7FC00000, the product is marked faulty and the ``LINK`` cause is set.

Link faults
~~~~~~~~~~~

Every parity failure at a tile's input sets that tile's bit in ``LINK_TILES``, in every mode.

Fault injection
~~~~~~~~~~~~~~~

``INJECT`` selects a set of tiles and one kind. A pass uses ``INJECT`` as it stood before the ``clk`` edge on which the pass starts, and keeps that value for the whole pass. For a half that waits for nothing else, that edge is the third ``clk`` edge after its last word is taken. With ``ONCE`` set it is used by the next pass only, and its ``KIND`` then reads 0.

.. list-table:: Injection kinds
   :header-rows: 1

   * - Kind
     - Effect in each selected tile
   * - 1, result
     - Bit ``BIT`` mod 32 of every result is inverted before its parity is made, so only a comparison finds it.
   * - 2, A word
     - Bit ``BIT`` (0 to 255) of the forwarded A word is inverted after its parity is made, so every tile east of it sees a link fault. Each selected tile of a row inverts the same bit, so a tile sees the fault only when an odd number of selected tiles lie west of it in its row: two cancel.
   * - 3, drop
     - No result is inserted into the chain.

Resets
------

``rst_n`` resets the core and ``axil_rst_n`` the register block. Each is asserted asynchronously and released synchronously by a two-flop synchronizer. A third synchronizer on ``axil_clk``, the port reset, takes the AND of both, so either reset asserts it. All other registers have synchronous resets.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Empties both operand halves and result buffers, stops every pass, clears the sequencer, loader, feeders, write-back and drain, resets the control pipeline of every tile (whose clock enables are forced on meanwhile), restarts product numbering, and holds the divider, so ``axil_clk`` stops and ``axil_phase`` stays low. It ends any AXI4-Lite transfer through the port reset, and the register block keeps its contents. Words waiting in the load port's input buffer are cleared with the loader, and their load errors are not reported. ``ld_ready`` and ``res_valid`` are low from the assertion, and ``ld_ready`` rises at the seventh ``clk`` edge after the release.
   * - ``axil_rst_n``
     - 8 ``clk`` cycles while ``rst_n`` is high
     - Returns every register to its reset value and ends any AXI4-Lite transfer through the port reset. Events that occur meanwhile are lost. The core keeps running, and products whose loading starts later take the reset ``CTRL`` value.

The port reset holds ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID``, ``RVALID`` and ``irq`` low. They go low at the assertion without a clock edge, because the synchronizer's output gates them, so they are known and low at every ``clk`` edge after either reset is asserted, from power-on too. The port reset is released at the second ``axil_clk`` edge after both resets are high. After a core reset ``axil_clk`` restarts only with the divider, so that is the sixth ``clk`` edge after ``rst_n`` is released. ``irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` again from the first ``axil_clk`` edge after the release, and the readies rise at the second. ``BVALID`` and ``RVALID`` stay low until a new transfer. The handshake registers and the ``irq`` register are reset synchronously at the ``axil_clk`` edges that the port reset holds, so they are clean when it is released.

A transfer that has not completed at the assertion is ended as follows. Once a write's address and data have both been accepted, its register has changed, and a response not yet taken is dropped. A write with only one channel accepted, and a read whose address was accepted, are dropped without effect. The master must drop every transfer ended this way, because no response will come. A request that it still offers is accepted once the readies rise, and is handled normally.

When both are asserted together, the register block is reset at the first two ``axil_clk`` edges after the divider restarts, because its synchronizer still holds reset then. The port reset is released at the same edge as the register block's.

Clocking
--------

``clk`` is the core clock, 900.9 ps. ``axil_clk`` is ``clk`` divided by two in ``ktc_clock_div`` and is synchronous to it. ``axil_phase`` is high in the ``clk`` cycle that ends with a rising ``axil_clk`` edge. Signals from the core to the register block are collected in the ``clk`` domain and handed over in the cycle in which ``axil_phase`` is high, so none is lost or counted twice. In ``shift`` mode ``test_mode`` bypasses the divider and every register runs on ``clk``.

Each tile has a root clock gate, ``ktc_clock_gate``, whose enable comes from the sequencer and is retimed by a register next to the tile. It is forced on during a core reset so that the tile's synchronous reset acts. The sequencer turns a tile's clock on four cycles before the first step of a pass reaches it, and off once the tile's last result of the last pass has left it. With no work queued every tile is gated off.

Clock structure
---------------

Each level builds a tree of its own. A tile register is clocked through the top's tree to the tile's ``clk`` pin and then through the tile's root gate and tree, so the partition's targets apply flat, from the ``clk`` port to every register of both levels.

Top tree
~~~~~~~~

``clk`` enters on M5 at the middle of the south edge (x = 275.532 um), below the gap between the result pairs, so that the root lies on the array's centre line. One tree runs from there to the sixteen tile pins and to the top's registers and 1,049 clock gates (run top-3). It is built at SS from SLVT buffers (``BUFx16f`` down to ``BUFx4``) without inverters, aims at 40 ps of skew, clusters 32 sinks a leaf and is routed on M4 to M7. The tile's timing views are written with the tile's propagated tree, so their clock arcs carry the tile's insertion and the builder feeds each tile pin that much ahead of the top's registers.

The SRAMs are kept off this tree. Left on it, the builder puts them on one macro tree with the tiles, far from the registers that drive them. Their clock pins are taken off ``clk`` before the tree is built, and each SRAM is then hung on a ``BUFx4`` SLVT buffer of its own beside its clock pin. The buffer is fed from the tree net that clocks the SRAM 50 ps ahead of the median SS arrival at the registers that drive its inputs. The branch delay is first taken as 40 ps plus 0.6 ps a micron from the feeding net, then corrected by what the timer finds over at most four rounds, and each SRAM keeps the feeder that came closest. Clocking the SRAMs ahead of their drivers gives their inputs hold margin, so hold repair adds almost no cells at SRAM pins (1 in run top-3).

Tile tree
~~~~~~~~~

The tile's ``clk`` pin lies at the middle of its north edge on M5, and its one load is the root gate ``u_clock_gate`` (an ``ICGx1``). The gate's enable is ``tile_clk_en`` from the retiming register beside the tile, and its test enable is ``scan_en``. Behind it the tree reaches the tile's 3,678 registers through the 481 clock gates that synthesis infers (run tile-1), whose test enables are joined to ``scan_en`` after the floorplan. The builder may resize those gates from ``ICGx2`` to ``ICGx5``, because gates left at the smallest size needed a buffer behind nearly every one (789 buffers and up to 232 ps of insertion, run tile-2). It aims at 30 ps of skew, clusters 32 sinks a leaf and is routed on M4 and M5.

Divider
~~~~~~~

``ktc_clock_div`` makes ``axil_clk``. Its phase flop toggles on every ``clk`` edge outside a core reset and drives ``axil_phase``, and the divider flop follows the phase flop one cycle later. An AO22 selects the divider in mission mode and ``clk`` while ``test_mode`` is high. The constraints define ``axil_clk`` on the buffer ``u_axil_buf`` behind that selector, because the tree builder fails on a generated clock at the divider flop's own output. The sinks of ``axil_clk`` are the 245 registers of the register block (run top-3).

Clock budgets
~~~~~~~~~~~~~

The targets hold at SS and at FF. The flat figures are the latest clock arrival at a register of ``clk`` after the ``clk`` port, with the 5% late derate, and the spread of those arrivals over every register of ``clk`` in the top and its tiles. They leave out the SRAMs, which lead on purpose, and the register block on ``axil_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - SS
     - FF
     - Run
   * - Tile tree skew
     - 30 ps, the builder's aim
     - 20 ps
     - not recorded
     - tile-3
   * - Tile insertion, ``clk`` pin to registers
     - none
     - 142 to 192 ps, mean 166 ps
     - not recorded
     - tile-2
   * - SRAM lead over the median of its drivers
     - 50 ps at SS
     - 43 to 95 ps, median 64 ps
     - 25 to 57 ps, median 33 ps
     - top-3
   * - Insertion through the hierarchy
     - 640 ps
     - 465 ps
     - 313 ps
     - top-11
   * - Skew through the hierarchy
     - 120 ps
     - 81 ps
     - 62 ps
     - top-11

Against its targets the partition keeps 175 ps of insertion and 39 ps of skew at SS, and 327 ps and 58 ps at FF (run top-11).

Scan
----

Every register except the three reset synchronizers is on a scan chain. The tile has 4 chains. At the top, chain ``k`` of the four tiles of row ``r`` is joined into top chain ``4r+k``, and the top's own registers form chains 16 to 19. Every clock gate has a test enable driven by ``scan_en``. The chains are stitched by location after a first global placement. Each chain stays on one clock, so none needs a lockup latch: the register block's registers, which run on ``axil_clk`` in mission mode, form chain 19 alone, and chains 16 to 18 share the rest of the top's registers equally. Each of the top's chains enters through two buffers beside its first register, because only the shift mode times that path.

The shift is at 200 MHz (5 ns), with ``test_mode`` and ``scan_en`` high. The longest chains are the tile rows, about 3,680 registers each, so one pattern takes about 3,700 shift cycles.

Floorplan
---------

Both outlines were fixed at the RTL freeze (commit ``c4072d4``), and each level's limits hold its die area as a goal (at most 5,174 um2 for the tile and 277,362 um2 for the top). The kit's grid has sites of 0.054 um, rows of 0.27 um, and M4 and M5 tracks every 0.048 um.

Tile outline
~~~~~~~~~~~~

The tile's core is a square sized for 68% utilization of the synthesized cells. The flops are swapped for their scan twins after the floorplan, so each counts at its twin's size. Synthesis gave 3,085 um2 with 3,678 flops (run tile-1), and a scan flop is 0.27 um wider than its plain flop, 0.073 um2 more, so about 3,353 um2 are placed. The square's side is then sqrt(3,353 / 0.68) = 70.22 um. Each side is rounded up to whole groups of four sites and four rows, so that the core splits into 4 x 4 slices of whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 70.416 x 71.280 um (1,304 sites by 264 rows), 5,019.3 um2
   * - Margin
     - 0.54 um on each side
   * - Die
     - 71.496 x 72.360 um, 5,173.5 um2
   * - Slice
     - 17.604 x 17.820 um (326 sites by 66 rows)
   * - Utilization
     - 71% after placement with scan (run tile-2), 72.0% routed (3,614 um2 of cells, run tile-3)

Tile pins
~~~~~~~~~

A crosses the tile from west to east on M4, and B and the result chain cross it from north to south on M5. Every output leaves at the height or x position where its input entered, so that abutting tiles meet straight across the channel. Pins are 0.024 x 0.24 um on the 0.048 um tracks, and the north and south pins keep off the tracks of the M5 supply straps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``a_in_data``, ``a_in_par``
     - west
     - M4
     - Bits ``64p+63:64p`` beside slice row ``p``, bit 0 lowest, each byte followed by its parity bit
   * - ``a_in_ctl``, ``a_in_ctl_par``
     - west
     - M4
     - The middle of the edge
   * - ``a_out_*``
     - east
     - M4
     - At the heights of their inputs
   * - ``b_in_data``, ``b_in_par``
     - north
     - M5
     - The bits of lanes ``q``, ``q+4``, ``q+8`` and ``q+12`` above slice column ``q``, each lane's in order
   * - ``tile_row``, ``tile_inject_*``, ``tile_clk_en``, ``tile_link_fault``
     - north
     - M5
     - Between slice columns 0 and 1
   * - ``acc_in_*``, ``b_in_valid``, ``clk``
     - north
     - M5
     - Between slice columns 1 and 2, ``clk`` at the middle of the edge
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - M5
     - Between slice columns 2 and 3
   * - ``b_out_*``, ``acc_out_*``
     - south
     - M5
     - Below their inputs

Slice plan
~~~~~~~~~~

Lane ``4p+q`` lies in slice row ``p``, counted from the south, and slice column ``q``, counted from the west, so its A bits enter beside its slice and its B bits above it. A lane's registers form a block, 36 rows high, of upright stacks with one flop a row and the bits rising northwards. From the slice's outer edge inwards the stacks hold the operands with their parity, the product with its exponents, sign and live bits, the held product, and the two aligned products. Gaps of 60, 8, 40 and 8 sites between the stacks leave room for the multiplier ahead of the product and the shifters ahead of the aligned products. Each stack is as wide as its widest scan flop.

Each block keeps to the outer corner of its slice, 0.54 um in from the edges. Blocks in slice columns 0 and 1 run eastwards and those in columns 2 and 3 are mirrored, and blocks in slice rows 0 and 1 stand at the slice's south edge and those in rows 2 and 3 at its north edge. The middle of the core is left as a cross for the adder tree. Its first-stage registers stand at the centre in four stacks of 32 bits, the step sum 36 rows below them, and the accumulators (the add stage, the normalized significand and both exponents) 44 rows below the sum, towards the south edge where the result chain leaves. The placement fixes 2,809 registers on these sites before global placement (run tile-1), and they keep their sites through routing (run tile-2). Global placement fills the rest of the core at a density of 0.72.

Top outline
~~~~~~~~~~~

The top's width is whichever is larger, the B row or the A stack, the array and the control strip side by side. Its height stacks, from the south, the port strip, the result SRAMs, the write-back gap, the array, the routing band and the B row. The tile pitch is the tile and a 12 um channel, rounded down to the 0.048 um track pitch, so that no channel is wider than 12 um and every macro pin lies on a track. The SRAM (``fakeram7_256x256``) is 33.25 x 84 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - From
     - Size (um)
   * - Tile pitch
     - 71.496 + 12 and 72.360 + 12, rounded down to 0.048 um
     - 83.472 x 84.336
   * - Channels between tiles
     - The pitch less the tile
     - 11.976
   * - Array
     - Three pitches and a tile each way
     - 321.912 x 325.368
   * - SRAM pair
     - Two SRAMs and a 35 um feeder channel
     - 101.5 x 84
   * - Width of the B row
     - Four pairs and three gaps of 5.5 um
     - 422.5
   * - Width across the array
     - An A pair, a 12 um gap, the array and a 40 um control strip
     - 475.412
   * - Core width
     - The larger width, rounded up to a site
     - 475.416
   * - Core height
     - 30 + 84 + 20 + 325.368 + 35 + 84 = 578.368, rounded up to a row
     - 578.610
   * - Die
     - The core and 1.08 um margins
     - 477.576 x 580.770 (1.216:1), 277,361.8 um2

Macro placement
~~~~~~~~~~~~~~~

The macros follow the data flow. B words enter the array from the north and flow south, so the B SRAM row spans the north edge. A words flow east, so the A SRAM pairs stack at the west, pair ``r`` beside array row ``r``. Results leave row 3 at the south, so the result SRAMs lie under the array. The sequencer, register block, divider and reset synchronizers keep to a strip east of the array, near the register block's pins. In each SRAM pair half 0 is mirrored on the west and half 1 stands on the east, so both face the feeder channel between them. Every tile stands in R0, because A must leave east at the heights where it entered west. Macros sit on the 0.048 um track pitch, because the router finds no access to an SRAM or tile pin off its track (run top-2).

.. list-table::
   :header-rows: 1

   * - Macros
     - Lower left corner (um)
     - Orientation
   * - Tile ``(r,c)``
     - x = 114.576 + 83.472c, y = 135.312 + 84.336(3 - r), row 0 at the north
     - R0
   * - B pair of column ``c``
     - y = 495.648, x = 1.104, 125.712, 250.368 and 374.976, spread evenly over the core width
     - half 0 MY, half 1 R0
   * - A pair of row ``r``
     - x = 1.104, y = 375.648 - 85.008r, stacked down from the array's top edge with 1 um between SRAMs
     - half 0 MY, half 1 R0
   * - Result pair ``b``
     - y = 31.296, x = 141.312 and 308.256, each centred under array columns ``2b`` and ``2b+1``
     - half 0 MY, half 1 R0

The A SRAMs keep 1 um apart because a pin at the top of one lay within spacing of the obstruction of the one above when they abutted (run top-2). Rows stop 1 um short of every macro, and taps end each row piece.

Channels and strips
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Space
     - Size (um)
     - Holds
   * - Channels between tiles
     - 11.976
     - The A, B and chain links between tiles and the tile control
   * - Feeder channel of each SRAM pair
     - 35
     - The feeder logic at both SRAMs' pins
   * - Routing band, between the array and the B row
     - 34.968
     - The B buses on their way to their columns, and at its west end the loader's last write stage, which drives all sixteen A and B SRAMs
   * - Gap between the A stack and the array
     - 11.966
     - The A links into the column-0 tiles
   * - Write-back gap, between the result SRAMs and the array
     - 20.016
     - Write-back
   * - Port strip, under the result SRAMs
     - 30.216
     - The south edge's ports and their buffers
   * - Control strip, east of the array
     - 34.008
     - The sequencer, register block, divider and reset synchronizers

Global routing left no overflow. Its tightest place was at 125% of what detailed routing can fill, at (194, 544) um, which lies at the east side of the feeder channel of column 1's B pair, and 3.7% of the die was above 100% (run top-5). On the released layout the last global route gives 123% at (195, 519) um, in the same channel, and again 3.7% of the die above 100% (run top-10). Global placement spreads the top's own logic round the macros at a density of 0.55.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``ld_*``
     - south
     - M5
     - x = 1.104 to 102.610, under the A stack
   * - ``res_*``
     - south
     - M5
     - x = 141.312 to 409.762, under the result pairs
   * - ``clk``
     - south
     - M5
     - x = 275.532, between the result pairs
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - M5
     - x = 409.762 to 477.576
   * - ``axil_*``, ``irq``
     - east
     - M4
     - y = 135.312 to 460.680, beside the array

The bits of each bus stand side by side in index order, pins keep at least two tracks apart and 5 um from the corners, and the west and north edges have no pins. Signals route on M2 to M7 and the clock on M4 to M7, and M8 and M9 are left to the power grid. The tile routes on M2 to M5.

Power grid
----------

The supply is one pair, VDD and VSS, at 0.7 V in the drop analysis (run top-11). The budget for static drop is 3% of a rail, of which the top takes 2.5% (17.5 mV) and the tile 0.5% (3.5 mV). The tile's grid ends on M5 straps, which are its supply pins, and the top joins them from M6. The top's grid ends on M9, whose straps lie under the bumps.

.. list-table:: Grid layers
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - Tile
     - M1, M2 rails
     - along the rows
     - 0.018
     -
     - 0.54
     - 0
   * - Tile
     - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 1.2
   * - Top
     - M1, M2 rails
     - along the rows
     - 0.018
     -
     - 0.54
     - 0
   * - Top
     - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 2.7
   * - Top
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 10.8
     - 2.7
   * - Top
     - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8
     - 5.4
   * - Top
     - M8
     - horizontal
     - 1.6
     - 3.4
     - 10.0
     - 2.5
   * - Top
     - M9, three straps a bump column
     - vertical
     - 1.8
     - 3.3 within a column
     - 40 a net
     - 4.0, 9.1 and 14.2
   * - Over each SRAM
     - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 1.35
   * - Over each tile
     - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 3.636 from the halo's edge

Each pitch holds one strap of each net, the spacing being that between them, and offsets count from the core's edge. The SRAM and tile grids cover each macro and a 1 um halo round it. The SRAM's M5 straps cross its M4 supply pins and join the top's M6. The cuts from M6 to M7 and from M8 to M9 stand at pitches of 0.078 um and 0.114 um, wider than the default, because the default breaks the via spacing rules of the kit's deck.

M9 may be no wider than 2 um in the kit's deck, so each 12 um bump pad lies over three straps of 1.8 um. Their centres stand (12 - 1.8) / 2 = 5.1 um apart, which leaves gaps of 3.3 um. The grid generator drops a strap of such a group when its gap to the one before is 2 um or less (run top-4).

The top's own M6 straps over each tile stand at 5.4 um, half the core pitch, placed so that one strap of each net crosses the tile's mid-height, where the drop analysis feeds each of the tile's M5 straps. They join the tile's M5 straps below and the core's M7 straps above. With the core's M6 alone, whose 10.8 um pitch does not divide the 84.336 um tile pitch, the crossings fell 0.5 to 5.7 um from those feed points, and the top dropped 4.09% on VDD and 4.23% on VSS (run top-4).

The core's M5 straps stand at 5.4 um, half the pitch of M6 and M7, because every core strap stops at a macro's halo. At 10.8 um the rows beside an SRAM or a tile ran on for up to 10.3 um past the last strap on their M1 and M2 rails, fed from one side, and the top's own cells there dropped 13.7 mV. At 5.4 um the same places drop 5 to 6 mV (run top-6).

Bumps
~~~~~

VDD and VSS bump columns alternate every 20 um, so each net's columns stand 40 um apart, and each column has a bump every 40 um. The bump file ``signoff/ktc_top.bumps.toml`` is written by ``scripts/bump_sources.py`` from the routed top's DEF. It finds every M9 strap of each net and feeds each strap, under each bump, at the bump's centre and 4.8 um to either side.

.. list-table::
   :header-rows: 1

   * - Figure
     - VSS
     - VDD
   * - Column centres, x (um)
     - 10.18 + 40k, k = 0 to 11
     - 30.18 + 40k, k = 0 to 11
   * - Bump rows, y (um)
     - 20 + 40j, j = 0 to 13
     - 20 + 40j, j = 0 to 13
   * - Bumps a net
     - 168
     - 168
   * - Straps a net
     - 36
     - 36
   * - Feed points a net
     - 1,512
     - 1,512

.. list-table:: Static drop
   :header-rows: 1

   * - Point
     - VDD
     - VSS
     - Limit
     - Run
   * - Top, worst (tile (3,3)'s feed point)
     - 1.90% (13.3 mV)
     - 1.97% (13.8 mV)
     - 2.5%
     - top-11
   * - Top, the tiles' feed points
     - 9.6 to 13.3 mV
     - 8.1 to 13.8 mV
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
     - 0.5%
     - tile-7

The top's drop analysis counts each tile at its own run's power (18.0 mW, run tile-7) and each SRAM at 8.0 mW, as if always active. Together, the top's worst drop and the tile's give 2.25% on VDD and 2.37% on VSS against 3% (derived from runs top-11 and tile-7).

Timing budgets
--------------

Both levels are timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, on every clock with the same uncertainty and derates. A port budget is the time outside the level, counted from the mean clock arrival of the level's registers once the tree is built, and from the ideal clock before it. The time left inside is the period less the uncertainty and the budget.

.. list-table:: Common settings
   :header-rows: 1

   * - Setting
     - Value
   * - Clocks
     - ``clk`` 900.9 ps in mission mode and 5,000 ps in shift mode, ``axil_clk`` 1,801.8 ps (``clk`` divided by two, mission mode only)
   * - Uncertainty
     - 27 ps for setup, 8 ps for hold
   * - Derates
     - 0.95 early and 1.05 late
   * - SRAM derates
     - 0.90 early and 1.10 late on the SRAM's own delays and checks
   * - Boundary
     - A ``BUFx4_ASAP7_75t_R`` drives every input, and every output drives 5 fF
   * - Mode pins
     - ``test_mode`` low in mission mode and high in shift mode, ``scan_en`` low in mission mode and timed as a port in shift mode

The SRAM has a typical view only, so its own delays get twice the margin of the other cells, and every path through it remains an estimate at SS and FF.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, max / min (ps)
     - Left inside (ps)
   * - ``ld_valid``, ``ld_data``, ``ld_last``, ``res_ready`` in, ``ld_ready``, ``res_valid``, ``res_data``, ``res_last`` out
     - ``clk``
     - 430 / 0
     - 443.9
   * - ``axil_phase`` out
     - ``clk``
     - 430 / 0
     - 443.9
   * - AXI4-Lite inputs and outputs
     - ``clk``, two cycles
     - 720 / 0
     - 1,054.8
   * - ``irq`` out
     - ``clk``, two cycles
     - 320 / 0
     - 1,454.8
   * - ``scan_in``, ``scan_out`` in mission mode
     - none
     - at most 900.9 from or to the port, clock latency left out, no hold check
     -
   * - ``rst_n``, ``axil_rst_n`` in mission mode
     - none
     - at most 450 to the synchronizers, no hold check
     -
   * - Every port but the resets and ``test_mode``, in shift mode
     - ``clk``
     - 2,000 / 0
     - 2,973
   * - ``rst_n``, ``axil_rst_n`` in shift mode
     - none
     - at most 3,000, no hold check
     -

The load and result ports face the NoC router two partitions away. ``axil_phase`` is launched by ``clk`` and has the budget of the other ``clk`` ports, because it can't meet 720 ps in a ``clk`` cycle. The scan ports carry no data in mission mode, so there they are only bounded to one cycle of wire and logic, and the bound leaves out clock latency because the chain ends sit up to a whole tile tree below the top's clock. In shift mode the tester takes 40% of the period on each side.

Every port budget counts from the mean ``clk`` arrival at the registers. The AXI4-Lite ports and ``irq`` are driven and sampled only at the ``clk`` edges that ``axil_phase`` marks, so they have two ``clk`` cycles from one marked edge to the next, and their hold checks stay on the launching edge. The register block's registers are clocked through the divider, about 285 ps after the mean ``clk`` arrival at SS (run top-11), so hold buffers at the register block's inputs meet the 0 ps minimum. ``scan_en`` is timed in shift mode like every other port, through the tree that the placement stage builds for it.

Tile ports
~~~~~~~~~~

The tile's budgets follow from the paths between tiles and from the top's registers beside each tile.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget, max / min (ps)
     - Left inside (ps)
   * - ``a_*``, ``b_*``, ``acc_*``
     - mission
     - 550 / 50 in, 550 / 0 out
     - 323.9
   * - ``rst_n``, ``tile_*``, ``scan_*``
     - mission
     - 450 / 50 in, 450 / 0 out
     - 423.9
   * - Every port
     - shift
     - 2,000 / 50 in, 2,000 / 0 out
     - 2,973

A path from tile to tile is a register, the injection XOR and a port buffer, a channel of at most 12 um, and the next tile's port buffer and register. At SS the register, XOR and buffer take about 130 ps (55, 30 and 47 ps), and the tile's own wire to a far edge up to 80 ps more. With 550 ps outside, each tile keeps 323.9 ps inside, and the channel gets 873.9 - 2 x 323.9 = 226.1 ps. The earliest input is a neighbour's clock-to-output with its port buffer at FF, about 56 ps, taken as 50 ps. The control inputs come from registers of the top beside the tile, which are clocked ahead of the tile's tree, so 450 ps outside leaves 423.9 ps for the reset's fan-out. In shift mode the tile takes the top's 2,000 ps, because its chains join those of its neighbours.

The tile's timing views are written from its routed layout and propagated tree, each corner in a session of its own, from the mission constraints without the port drivers, so that the top's own drivers stand in for them.

Repair margins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
   * - Tile
     - 10
     - 5
   * - Top
     - 10
     - 15

The top's larger hold margin covers the tile's views, whose hold figures leave out the 5% derate on the tile's own tree and paths. The last design repair of the tile, after global routing, keeps a 15% slew margin for the extracted wires (run tile-3).

At the top, setup repair on the global routes works to a 30 ps margin, the margin that the routed top keeps in sign-off (run top-6). The top's mission constraints hold ``scan_en`` and ``test_mode`` at 0, so the flow's repairs give their nets no slew. Left to the repairs, the buffers on ``scan_en`` form chains over 60 deep, so the placement stage replaces them by a tree that groups the net's 10,084 loads by place, 24 to a leaf buffer (683 buffers in 6 levels, run top-11), and the tile's scan enable gets its own port buffer. An ECO stage on the routed database therefore lifts that case analysis, extracts the routed wires and moves the driver of every pin within 5% of the 320 ps slew limit to a faster threshold flavour of the same cell, which has the same layout, so that no wire or cell moves (run top-8).
