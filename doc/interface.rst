Keflavik-TC interface
=====================

This is what you see at the ports and registers of ``ktc_top``, and at the ports of the hardened tile ``ktc_tile``. The arithmetic and the schedule are in :doc:`specification`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900.9 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ld_valid``, ``ld_ready``, ``ld_data``, ``ld_last``
     - in, out, in, in
     - 1, 1, 256, 1
     - ``clk``
     - Load port
   * - ``res_valid``, ``res_ready``, ``res_data``, ``res_last``
     - out, in, out, out
     - 1, 1, 256, 1
     - ``clk``
     - Result port
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - Register block reset, active low
   * - ``axil_phase``
     - out
     - 1
     - ``clk``
     - High in the ``clk`` cycle that ends with a rising ``axil_clk`` edge
   * - ``axil_aw*``: ``awvalid``, ``awready``, ``awaddr``
     - in, out, in
     - 1, 1, 12
     - ``axil_clk``
     - AXI4-Lite write address
   * - ``axil_w*``: ``wvalid``, ``wready``, ``wdata``, ``wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axil_clk``
     - AXI4-Lite write data
   * - ``axil_b*``: ``bvalid``, ``bready``, ``bresp``
     - out, in, out
     - 1, 1, 2
     - ``axil_clk``
     - AXI4-Lite write response
   * - ``axil_ar*``: ``arvalid``, ``arready``, ``araddr``
     - in, out, in
     - 1, 1, 12
     - ``axil_clk``
     - AXI4-Lite read address
   * - ``axil_r*``: ``rvalid``, ``rready``, ``rdata``, ``rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axil_clk``
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - ``axil_clk``
     - Level interrupt, ``|(IRQ_STATUS & IRQ_ENABLE)``, from a register, low during either reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - ``clk``
     - Scan shift enable, test mode (bypasses the divider)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``clk``
     - Scan chains

The AXI4-Lite ports are named ``axil_awvalid``, ``axil_awready`` and so on. ``axil_clk`` is internal. An outside master samples and drives them on the ``clk`` edges at which ``axil_phase`` was high in the cycle before.

Load port
~~~~~~~~~

A transfer happens on a rising ``clk`` edge with ``ld_valid`` and ``ld_ready`` both high. A half is loaded as 2,048 words: the 1,024 A words, word ``16g+k`` holding row ``g`` (0 to 63) and K-chunk ``k`` (0 to 15), then the 1,024 B words, word ``1024+16g+k`` holding column ``g`` and K-chunk ``k``. ``ld_last`` is high on word 2,047 and on no other.

.. list-table:: Load cases
   :header-rows: 1

   * - Case
     - Outcome
   * - ``ld_last`` high before word 2,047
     - The half is discarded and stays empty, ``LOAD_ERROR`` is set, and the next word is word 0 of the same half.
   * - ``ld_last`` low on word 2,047
     - The same.
   * - Both halves full or busy
     - The port's two-word input buffer takes up to two more words of the next half, and ``ld_ready`` then stays low until a half is released.
   * - ``ld_valid`` low for any number of cycles
     - The load simply waits.
   * - ``ld_valid`` withdrawn before a transfer
     - No word is taken.

Result port
~~~~~~~~~~~

A transfer happens on a rising ``clk`` edge with ``res_valid`` and ``res_ready`` both high. A product gives 512 words in the order of the result buffer, ``res_last`` high on the last. Word ``w`` holds quarter ``q = w / 128``, local row ``i = (w / 8) mod 16`` and pair ``jp = w mod 8``, and its element ``2r+t`` (bits ``64r+32t+31:64r+32t``) is output ``(16r+i, 16q+2jp+t)`` of the 64x64 result. Once ``res_valid`` is high, it stays high and the word stays the same until the transfer. Holding ``res_ready`` low only delays the drain. While a result buffer is not drained, the product after next cannot start.

Registers
---------

All registers are 32 bits, at word addresses, on ``axil_clk``. Unlisted bits read 0 and ignore writes. ``WSTRB`` selects the bytes written. A write or read at an address not listed, or not 4-byte aligned, gets ``SLVERR``, changes nothing and reads 0. Every other access gets ``OKAY``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B544301
     - Block and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [1:0] ``FORMAT`` (0 BF16, 1 E4M3, 2 E5M2; a write of 3 leaves the field unchanged), [2] ``SAFE``
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - For half ``h`` at bit ``8h``: [1:0] state (0 empty, 1 loading, 2 full, 3 computing), [3:2] format, [4] safe. Format and safe keep the values of the half's last load, complete or discarded, while it is empty, and a core reset clears them. [16] the half that the loader is filling or fills next, which changes when a half is complete. [17] drain active.
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``DONE`` (a product has been drained), [1] ``TRANSIENT``, [2] ``CORRECTED``, [3] ``UNCORRECTABLE``, [4] ``LINK`` (faulty product in normal mode), [5] ``LOAD_ERROR``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [5:0], one bit a cause
   * - 0x014
     - ``FAULT_TILES``
     - W1C
     - 0
     - [15:0], bit ``4r+c``: tile ``(r,c)`` was odd in a vote
   * - 0x018
     - ``LINK_TILES``
     - W1C
     - 0
     - [15:0], bit ``4r+c``: a parity check at tile ``(r,c)``'s inputs failed
   * - 0x01C
     - ``FAULT_COUNTS``
     - RO, a write clears
     - 0
     - [7:0] mismatched halves, [15:8] transient, [23:16] corrected, [31:24] uncorrectable, each saturating at 255. A write clears the counts whose bytes ``WSTRB`` selects.
   * - 0x020
     - ``INJECT``
     - RW
     - 0
     - [15:0] ``TILES``, bit ``4r+c`` selects tile ``(r,c)``, [17:16] ``KIND`` (0 off, 1 result, 2 A word, 3 drop), [25:18] ``BIT``, [26] ``ONCE``
   * - 0x024
     - ``PRODUCTS``
     - RO
     - 0
     - Products drained since the register block's reset
   * - 0x028
     - ``LAST_PRODUCT``
     - RO
     - 0
     - Of the last drained product: [15:0] product number, [16] safe, [17] rerun, [18] faulty

A read returns the register as it stood before the edge that accepts its address. A drain shows in ``DONE``, ``PRODUCTS`` and ``LAST_PRODUCT`` from the first ``axil_clk`` edge at least two ``clk`` edges after its last transfer, and every fault event of a product shows before its drain ends.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CTRL`` written while a half is loading
     - The write applies to the first half whose first word the load port takes on a ``clk`` edge after the ``axil_clk`` edge that raises ``BVALID``. The half being loaded keeps its format and mode.
   * - ``CTRL`` written while a product computes
     - No effect on that product or on a loaded half.
   * - ``INJECT`` written during a pass
     - Used from the next pass start on.
   * - ``ONCE`` injection reaching a rerun pass
     - It acts on the rerun, so a transient fault there is recorded as a corrected fault of that tile.
   * - A fault found during a rerun
     - Decided by the vote of that rerun, with no further rerun.
   * - A hardware event and a W1C write of the same bit on one edge
     - The bit is set.
   * - A write of ``FAULT_COUNTS`` and a count event on one edge
     - The event is counted after the clear.
   * - A read and a write of one register accepted on one edge
     - The read returns the value before the write.
   * - Write address and write data on different edges
     - The write happens on the edge at which both have been accepted. Each channel accepts one beat and then waits for the response to be taken. The read address channel likewise accepts one address and then waits for its data to be taken.
   * - ``rst_n`` or ``axil_rst_n`` asserted during an AXI4-Lite transfer
     - The transfer ends and gets no response, and the master must drop it. A write whose address and data have both been accepted has changed its register. Any other write is dropped without effect. ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID``, ``RVALID`` and ``irq`` are low from the assertion until the port reset is released, as given in :doc:`specification` under Resets.
   * - ``rst_n`` alone while ``irq`` is high
     - ``irq`` is low during the reset. ``IRQ_STATUS`` and ``IRQ_ENABLE`` keep their values, so ``irq`` goes high again at the first ``axil_clk`` edge after the port reset is released.
   * - Back-pressure on ``res_*`` during a rerun
     - The rerun goes on. Only the drain waits.
   * - Several products end while ``DONE`` is set
     - ``DONE`` stays set once. ``PRODUCTS`` counts each.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - Clock, synchronous reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - north
     - Scan
   * - ``tile_clk_en``
     - in
     - 1
     - north
     - Enable of the root clock gate
   * - ``tile_row``
     - in
     - 2
     - north
     - Array row, tied at the top
   * - ``tile_inject_kind``, ``tile_inject_bit``
     - in
     - 2, 8
     - north
     - Fault injection for this tile
   * - ``tile_link_fault``
     - out
     - 1
     - north
     - High for one cycle for each cycle with a parity failure at the inputs
   * - ``a_in_data``, ``a_in_par``, ``a_in_ctl``, ``a_in_ctl_par``
     - in
     - 256, 32, 14, 2
     - west
     - A word and step control
   * - ``a_out_*``
     - out
     - as ``a_in_*``
     - east
     - Forwarded A word, one cycle later
   * - ``b_in_data``, ``b_in_par``, ``b_in_valid``
     - in
     - 256, 32, 1
     - north
     - B word
   * - ``b_out_*``
     - out
     - as ``b_in_*``
     - south
     - Forwarded B word, one cycle later
   * - ``acc_in_valid``, ``acc_in_data``, ``acc_in_tag``, ``acc_in_par``
     - in
     - 1, 32, 12, 6
     - north
     - Result chain
   * - ``acc_out_*``
     - out
     - as ``acc_in_*``
     - south
     - Result chain

Step control ``a_*_ctl``: [0] valid, [1] accumulator select, [2] first, [3] last, [5:4] format, [6] pass tag, [10:7] ``i``, [13:11] ``jp``. Parity bit ``n`` of ``a_*_ctl_par`` covers bits ``8n+7:8n``.

Chain tag ``acc_*_tag``: [3:0] ``j``, [7:4] ``i``, [9:8] tile row, [10] pass tag, [11] link error. ``acc_*_par`` bits 0 to 3 cover the data bytes, bit 4 covers tag [7:0], and bit 5 covers the valid bit and tag [11:8] together. An empty slot is all zero.

Parity is even: each parity bit is the XOR of the bits it covers. ``a_in_par`` bit ``n`` covers ``a_in_data`` bits ``8n+7:8n``, and ``b_in_par`` likewise.
