Keflavik-TC specification
=========================

Keflavik-TC is the tensor core partition of an ADAS inference accelerator. It multiplies a 64x256 A tile by a 256x64 B tile in BF16, or a 64x512 A tile by a 512x64 B tile in FP8 (E4M3 or E5M2), and returns the 64x64 product in FP32. The partition is built in ASAP7 and runs at 1.11 GHz (900.9 ps). Sixteen copies of one hardened tile, ``ktc_tile``, form a 4x4 systolic array. The top level, ``ktc_top``, holds 20 SRAM macros, the loader, the operand feeders, write-back with its twin comparator and vote, the drain, the fault sequencer and an AXI4-Lite register block.

Ports, registers and the exact outcome of every request are given in :doc:`interface`. This document gives the function, the arithmetic, the schedule, fault handling, resets, the floorplan and the clocking.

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

A product starts when its half is full, its result buffer has been drained, and the passes ahead of it have been issued. The array then never stalls inside a pass, and passes follow each other without a gap. The format and mode of a product are copied from ``CTRL`` when the loader accepts the first word of its half, and are kept with the half.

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
     - Uncorrectable: the product is marked faulty.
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

``INJECT`` selects a set of tiles and one kind. It is sampled when each pass starts and holds for that whole pass. With ``ONCE`` set it is used by the next pass only, and its ``KIND`` then reads 0.

.. list-table:: Injection kinds
   :header-rows: 1

   * - Kind
     - Effect in each selected tile
   * - 1, result
     - Bit ``BIT`` (0 to 31) of every result is inverted before its parity is made, so only a comparison finds it.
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
     - Empties both operand halves and result buffers, stops every pass, clears the sequencer, loader, feeders, write-back and drain, resets the control pipeline of every tile (whose clock enables are forced on meanwhile), restarts product numbering, and holds the divider, so ``axil_clk`` stops and ``axil_phase`` stays low. It ends any AXI4-Lite transfer through the port reset, and the register block keeps its contents. ``ld_ready`` and ``res_valid`` are low from the first ``clk`` edge after assertion until the reset has been released for 4 cycles.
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

Scan
----

Every register except the two reset synchronizers is on a scan chain. The tile has 4 chains. At the top, chain ``k`` of the four tiles of row ``r`` is joined into top chain ``4r+k``, and the top's own registers form chains 16 to 19. Every clock gate has a test enable driven by ``scan_en``. The chains are stitched by location after a first global placement. Each chain stays on one clock, so none needs a lockup latch: the register block's registers, which run on ``axil_clk`` in mission mode, form chain 19 alone, and chains 16 to 18 share the rest of the top's registers equally. Each of the top's chains enters through two buffers beside its first register, because only the shift mode times that path.

The shift is at 200 MHz (5 ns), with ``test_mode`` and ``scan_en`` high. The longest chains are the tile rows, about 3,680 registers each, so one pattern takes about 3,700 shift cycles.
