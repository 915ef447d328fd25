=====================
Analyzer interface
=====================

The analyzer takes the front end's symbol stream on 18 LVDS pairs and is run by a host over gigabit Ethernet. It keeps captures, an event log and uploaded waveforms in one SDRAM, updates its own image in the configuration flash, and exchanges a trigger with other equipment. This document gives what is seen at the pins and through the host address space: ports, clocks, registers, readout formats, and the outcome wherever two requests meet on one address or resource. The behaviour behind it is in ``specification.rst``.

Ports and pins
--------------

The device is an LFE5U-85F, speed grade 8, in the CABGA554 package. Banks 2, 3, 6 and 7 run at 2.5 V and banks 0, 1, 4 and 8 at 3.3 V. Pins are set in ``constraints/analyzer.lpf``, and the table below follows it. For an LVDS pair the true pin is the one placed, and the complement is its partner in the same I/O pair.

.. list-table:: Link (LVDS inputs, 100-ohm internal termination)
   :header-rows: 1

   * - Port
     - Pins (true, complement)
     - Bank
     - Standard
     - Function
   * - ``lvds_clock``
     - C2, C1
     - 7
     - LVDS
     - Forwarded clock, 250 MHz, centred on the data eyes at the transmitter. Left PLL input (ULC).
   * - ``lvds_x[0]``
     - L2, M1
     - 6
     - LVDS
     - X pair 0 (XI bits 0 and 1)
   * - ``lvds_x[1]``
     - N1, N2
     - 6
     - LVDS
     - X pair 1
   * - ``lvds_x[2]``
     - P4, P5
     - 6
     - LVDS
     - X pair 2
   * - ``lvds_x[3]``
     - R4, T5
     - 6
     - LVDS
     - X pair 3
   * - ``lvds_x[4]``
     - V4, U5
     - 6
     - LVDS
     - X pair 4 (XQ bits 0 and 1)
   * - ``lvds_x[5]``
     - W4, V6
     - 6
     - LVDS
     - X pair 5
   * - ``lvds_x[6]``
     - T3, U3
     - 6
     - LVDS
     - X pair 6
   * - ``lvds_x[7]``
     - P2, P1
     - 6
     - LVDS
     - X pair 7
   * - ``lvds_frame``
     - V1, U2
     - 6
     - LVDS
     - Frame pair
   * - ``lvds_y[0]``
     - L25, M26
     - 3
     - LVDS
     - Y pair 0 (YI bits 0 and 1)
   * - ``lvds_y[1]``
     - N26, N25
     - 3
     - LVDS
     - Y pair 1
   * - ``lvds_y[2]``
     - P23, P22
     - 3
     - LVDS
     - Y pair 2
   * - ``lvds_y[3]``
     - R23, T22
     - 3
     - LVDS
     - Y pair 3
   * - ``lvds_y[4]``
     - V23, U22
     - 3
     - LVDS
     - Y pair 4 (YQ bits 0 and 1)
   * - ``lvds_y[5]``
     - W23, V21
     - 3
     - LVDS
     - Y pair 5
   * - ``lvds_y[6]``
     - T24, U24
     - 3
     - LVDS
     - Y pair 6
   * - ``lvds_y[7]``
     - P25, P26
     - 3
     - LVDS
     - Y pair 7

Every data and frame pair runs at 500 Mb/s. The bit order on the pairs and the link words are in the specification. Pair skew of up to 2 ns (one bit period) is trained out.

.. list-table:: Ethernet PHY (RGMII, LVCMOS25, bank 2, outputs with fast slew)
   :header-rows: 1

   * - Port
     - Direction
     - Pin
     - Function
   * - ``rgmii_txc``
     - Out
     - F22
     - Transmit clock, 125 MHz, 90 degrees after the data
   * - ``rgmii_tx_ctl``
     - Out
     - F23
     - Transmit enable and error, DDR
   * - ``rgmii_txd[0]`` to ``rgmii_txd[3]``
     - Out
     - H21, J21, K21, H23
     - Transmit data, DDR
   * - ``rgmii_rxc``
     - In
     - K23
     - Receive clock, 125 MHz (primary clock input PCLKT2_1)
   * - ``rgmii_rx_ctl``
     - In
     - L23
     - Receive data valid and error, DDR
   * - ``rgmii_rxd[0]`` to ``rgmii_rxd[3]``
     - In
     - N21, N22, K22, J23
     - Receive data, DDR
   * - ``mdc``
     - Out
     - L22
     - Management clock, 1.95 MHz
   * - ``mdio``
     - In and out
     - M21
     - Management data, pulled up
   * - ``phy_reset_n``
     - Out
     - M23
     - PHY reset, low for 10 ms after configuration

.. list-table:: SDRAM (LVCMOS33, fast slew, 8 mA)
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Bank
   * - ``sdram_dq[0]`` to ``sdram_dq[15]``
     - In and out
     - B4, A4, D5, C5, E6, D6, C6, B6, A5, A6, A8, A9, B8, C8, E8, D8
     - 0
   * - ``sdram_dqm[0]``, ``sdram_dqm[1]``
     - Out
     - D9, C9
     - 0
   * - ``sdram_clk``
     - Out
     - B13
     - 1
   * - ``sdram_cke``
     - Out
     - A18
     - 1
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - Out
     - E19, D19, C19, B19
     - 1
   * - ``sdram_ba[0]``, ``sdram_ba[1]``
     - Out
     - C18, D18
     - 1
   * - ``sdram_a[0]`` to ``sdram_a[12]``
     - Out
     - B14, A14, A15, D16, E16, B16, C16, A16, A17, B17, C17, D17, E17
     - 1

.. list-table:: Flash and board (LVCMOS33)
   :header-rows: 1

   * - Port
     - Direction
     - Pin
     - Bank
     - Function
   * - ``osc_clk``
     - In
     - A24
     - 1
     - 25 MHz oscillator, PLL input (URC)
   * - ``flash_cs_n``
     - Out
     - AA2
     - 8
     - Flash chip select (configuration pin CSSPIN), pulled up
   * - ``flash_mosi``
     - Out
     - AE2
     - 8
     - Flash data out (configuration pin MOSI)
   * - ``flash_miso``
     - In
     - AD2
     - 8
     - Flash data in (configuration pin MISO), pulled up
   * - ``reset_n``
     - In
     - AA22
     - 4
     - Reset of every domain while low, pulled up
   * - ``trigger_in``
     - In
     - AA23
     - 4
     - Capture trigger on a rising edge, high and low for at least 33 ns, pulled down
   * - ``trigger_out``
     - Out
     - AB24
     - 4
     - High for 1.4 us (128 core cycles) on every accepted capture trigger
   * - ``reboot_n``
     - Out
     - AA24
     - 4
     - Open drain (a tristate output whose data is 0, with the pin's pull-up), wired to PROGRAMN on the board. Pulled low for 16 us to reconfigure the device, released otherwise
   * - ``led[0]``
     - Out
     - AB25
     - 4
     - Both link sides trained
   * - ``led[1]``
     - Out
     - AA25
     - 4
     - A valid block committed in the last 0.1 s
   * - ``led[2]``
     - Out
     - AE25
     - 4
     - Playback running
   * - ``led[3]``
     - Out
     - AD25
     - 4
     - An Ethernet frame received in the last 0.1 s

The flash clock leaves on the dedicated CCLK pin through the USRMCLK primitive, so it has no port of its own. That makes 102 pins in all.

Every output is driven by its unit: the SDRAM pins by the memory controller, the PHY pins by the MAC, ``trigger_out`` by the capture ring (high for 128 core cycles on every accepted trigger), the flash pins and ``reboot_n`` by the flash writer, and the LEDs as the table above says.

Clocks at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Domain and use
   * - ``osc_clk``
     - 25 MHz
     - Reference of the core PLL (90 MHz, core) and the mem PLL (125 MHz, mem)
   * - ``lvds_clock``
     - 250 MHz
     - Link PLL, edge clocks and 125 MHz link_l and link_r
   * - ``rgmii_rxc``
     - 125 MHz
     - eth_rx
   * - ``rgmii_txc``
     - 125 MHz, mem PLL at 90 degrees
     - Output
   * - ``sdram_clk``
     - 125 MHz, mem PLL at 180 degrees
     - Output
   * - CCLK
     - 31.25 MHz while the flash writer works
     - Output, mem domain

The timing budgets of the SDRAM and RGMII pins are in the specification (SDRAM interface timing, Ethernet), with their assumed figures marked. The link's budget is the link receiver's training, which centres each pair's eye.

Host address space
------------------

The host reads and writes 32-bit words at byte addresses through the register bridge. Addresses are word aligned. Single accesses and bursts of up to 256 words use the same space.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
     - Access
   * - 0x0000_0000 to 0x0000_FFFF
     - Registers
     - By register, below
   * - 0x0001_0000 to 0x0001_7FFF
     - Held histogram copy, X then Y
     - Read only
   * - 0x0001_8000 to 0x0001_850F
     - Error-vector snapshot
     - Read only
   * - 0x1000_0000 to 0x11FF_FFFF
     - SDRAM, byte address minus 0x1000_0000
     - Read and write

A read of an unmapped address returns 0 and a write to it is ignored. A write to a read-only register or window is ignored. Both are answered with an OK status. Otherwise an access answered OK has been executed, and a read answered OK returns the register's value. An access to a register of a domain that is in reset is answered busy and not executed.

Register map
------------

The core registers of the `Core control and counters`_ and `Link`_ tables are in ``rtl/top/core_regs.sv``, apart from ``CORE_SOURCE`` and ``CORE_STATUS``, which belong to the core-stream source. The top-level testbench can also write them through its own flops in ``analyzer_top``, which share the core register port with the register bus, around a core reset only.

Access is RW (read and write), RO (read only), WO (write only, reads 0, each written 1 starts an action) or W1C (read, and writing 1 clears the bit). Registers in the mem domain are served by the bridge directly. Registers in the core domain are reached over the register bus, which adds about 10 core cycles. Values of RW registers are kept through a reset of their domain, except ``MDIO_CTRL``, which a mem reset clears with the MDIO engine. Counters wrap at 2^32 unless a width is given.

Identification and control
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: mem domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``VERSION``
     - RO
     - 0x0001_0000
     - 31:16 major and 15:0 minor version of this register map
   * - 0x0004
     - ``BUILD_ID``
     - RO
     - Build
     - First 32 bits of the source commit of the image, set by the flow
   * - 0x0008
     - ``FEATURES``
     - RO
     - 0 or 2
     - Bit 0 joint-polarization search present (0 in this image), bit 1 golden image
   * - 0x000C
     - ``SCRATCH``
     - RW
     - 0
     - Free for the host
   * - 0x0010
     - ``RESET_CTRL``
     - WO
     -
     - Bits 0 link_l, 1 link_r, 2 core, 3 mem, 4 eth_rx. Each reset request is held for 32 mem cycles, at least 16 cycles of its domain. A mem reset starts after the response has been sent.
   * - 0x0014
     - ``CLOCK_STATUS``
     - RO, W1C
     - 0
     - Bits 0 to 2 lock of the link, core and mem PLLs now. Bits 8 to 10 set when that PLL lost lock (W1C, kept through every reset).
   * - 0x0018
     - ``REBOOT``
     - WO
     -
     - Writing 0x5245_424F is a reboot request, handled like opcode 0x30: ``reboot_n`` goes low for 16 us, 1 ms after the response has been sent. Other values are ignored. Answered busy while a flash command runs.

Ethernet
~~~~~~~~

.. list-table:: mem domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0100
     - ``MAC_HIGH``
     - RW
     - 0x0000_0200
     - 15:0 first two bytes of our MAC address (02:00:5A:00:00:01)
   * - 0x0104
     - ``MAC_LOW``
     - RW
     - 0x5A00_0001
     - Last four bytes of our MAC address
   * - 0x0108
     - ``IP_ADDRESS``
     - RW
     - 0xC0A8_0A0A
     - Our IPv4 address (192.168.10.10)
   * - 0x010C
     - ``UDP_PORT``
     - RW
     - 0x0000_4268
     - 15:0 our UDP port (17,000)
   * - 0x0110
     - ``MDIO_CTRL``
     - RW
     - 0
     - Bit 31 start, reads 1 while busy. Bit 30 write. 20:16 PHY address, 12:8 PHY register.
   * - 0x0114
     - ``MDIO_DATA``
     - RW
     - 0
     - 15:0 data to write, or data read when bit 31 of ``MDIO_CTRL`` has fallen
   * - 0x0118
     - ``RX_FRAMES``
     - RO
     - 0
     - Frames received with a good FCS
   * - 0x011C
     - ``RX_BAD_FCS``
     - RO
     - 0
     - Frames with a bad FCS
   * - 0x0120
     - ``RX_DROPPED``
     - RO
     - 0
     - Good frames dropped for their size, address, protocol or port, or because the receive FIFO or the bridge could not take them
   * - 0x0124
     - ``TX_FRAMES``
     - RO
     - 0
     - Frames sent

A change of the MAC address, IP address or port applies from the next received frame. The response to the write that changed it is sent from the old values.

SDRAM and event log
~~~~~~~~~~~~~~~~~~~

.. list-table:: mem domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0200
     - ``SDRAM_STATUS``
     - RO
     - 0
     - Bit 0 initialized, about 100 us after configuration or a mem reset
   * - 0x0204
     - ``SDRAM_ADDRESS``
     - RW
     - 0
     - 24:2 byte address of the window (1:0 read 0)
   * - 0x0208
     - ``SDRAM_DATA``
     - RW
     -
     - Reads or writes the word at ``SDRAM_ADDRESS``, which then advances by 4 and wraps at 32 MiB. The access waits until the host port is idle and is answered when it is done, a write once its word is queued and a read with the word from the SDRAM, however long the other ports' traffic delays it. Before ``SDRAM_STATUS`` bit 0 is set, reads return 0, writes are dropped and the address stays.
   * - 0x020C
     - ``EVLOG_WRITTEN``
     - RO
     - 0
     - Words of the result stream written into the event-log ring since the last mem reset or restart, counted once their transaction is in the SDRAM. Word n is at SDRAM byte address 0x040_0000 + 4 (n mod 524,288).
   * - 0x0210
     - ``EVLOG_CTRL``
     - WO
     -
     - Bit 0 restart, applied once no transaction of the event log is in flight: the count returns to 0 and the next whole record goes to the ring base (the rest of a record the log stands in is discarded)

Playback
~~~~~~~~

.. list-table:: mem domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0300
     - ``PLAY_CTRL``
     - WO
     -
     - Bit 0 start, bit 1 stop. A start waits until the SDRAM is initialized and has no effect while playback runs.
   * - 0x0304
     - ``PLAY_FIRST``
     - RW
     - 0
     - 6:0 first waveform slot, 0 to 99
   * - 0x0308
     - ``PLAY_COUNT``
     - RW
     - 1
     - 6:0 number of slots, 1 to 100
   * - 0x030C
     - ``PLAY_MODE``
     - RW
     - 0
     - Bit 0 loop until stopped
   * - 0x0310
     - ``PLAY_STATUS``
     - RO
     - 0
     - Bit 0 running. 14:8 slot being read. Bit 16 the last stop cut a block. Bit 17 the last start was refused because ``PLAY_FIRST + PLAY_COUNT`` exceeds 100 or ``PLAY_COUNT`` is 0.
   * - 0x0314
     - ``PLAY_BLOCKS``
     - RO
     - 0
     - Blocks closed with an end word or a void mark since the last start. A block cut by a stop is not counted.

Playback feeds the chain only while ``CORE_SOURCE`` selects it. A mem reset stops playback and clears ``PLAY_STATUS`` and ``PLAY_BLOCKS``, and the three settings keep their values.

Flash
~~~~~

.. list-table:: mem domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0408
     - ``FLASH_STATUS``
     - RO
     - 0
     - Bit 0 busy (a flash command running, or the flash's own busy bit after a mem reset). Bit 1 the last flash command was refused for its address (status 6). Bit 2 the last flash command was refused for the update order (status 7). Bit 3 first page invalidated. Bit 4 armed for the first-page program. Bit 5 the last verify failed (status 8). 15:8 the flash status register as last read.
   * - 0x040C
     - ``FLASH_ID``
     - RO
     - 0
     - 23:0 JEDEC ID from the last read ID command

There is no flash command register. Flash commands, with their flash address and page data, go only through bridge requests with opcode 0x20 (see `Flash commands`_), and 0x0400, 0x0404 and 0x0500 to 0x05FC are unmapped. Erase and program are refused outside the primary image, 0x000000 to 0x3FFFFF. A refused command sends nothing to the flash. Bits 1 to 5 of ``FLASH_STATUS`` are cleared by a mem reset and by configuration.

Core control and counters
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: core domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1000
     - ``PHASE_CTRL``
     - RW
     - 0x0000_0003
     - Bit 0 16-QAM (0 for QPSK), bit 1 differential, 3:2 test phases (0 for 16, 1 for 8, 2 for 4, 3 is kept as written and selects 16), 5:4 window (0 for 63, 1 for 33, 2 for 15, 3 for 9 symbols). Bit 6 is reserved for joint search and reads 0. Sampled at the first symbol of each block.
   * - 0x1004
     - ``CORE_SOURCE``
     - RW
     - 0
     - Bit 0 selects playback (1) or the link (0), applied at the next block boundary at the gearbox
   * - 0x1008
     - ``CORE_STATUS``
     - RO
     - 0
     - Bit 0 a block in flight at the gearbox, bit 1 source in use, bit 2 a block start held for a histogram sweep
   * - 0x1100
     - ``COUNTER_CTRL``
     - WO
     -
     - Bit 0 snapshot: copies every counter below into the ``SNAP_`` registers. Bit 1 clear. With both bits the counters are cleared right after the copy, and no block commits between the two.
   * - 0x1104
     - ``SNAP_BLOCKS_VALID``
     - RO
     - 0
     - Committed blocks, 32 bits (counter 0x10). 0x1108 reads 0.
   * - 0x110C
     - ``SNAP_BLOCKS_VOID``
     - RO
     - 0
     - Void records written, 32 bits (counter 0x11). A core reset inside a block of the link adds two, inside a played block one.
   * - 0x1110
     - ``SNAP_LAST_INDEX``
     - RO
     - 0xFFFF_FFFF
     - Index of the last committed valid block, 0xFFFF_FFFF when none has committed since the last clear
   * - 0x1114, 0x1118
     - ``SNAP_SLIPS_X``, ``SNAP_SLIPS_Y``
     - RO
     - 0
     - Declared slips in committed blocks, 32 bits each (counters 0x12 and 0x13)
   * - 0x111C
     - ``SNAP_RESULTS_DROPPED``
     - RO
     - 0
     - Result records dropped for a full result FIFO or while mem is in reset, as the event log counts them
   * - 0x1140 + 0x40 p + 0x10 t
     - ``SNAP_BITS``
     - RO
     - 0
     - Bits of tributary t (0 to 3) of polarization p (0 for X, 1 for Y), 48 bits, low word first (counter 8 p + 2 t)
   * - 0x1148 + 0x40 p + 0x10 t
     - ``SNAP_ERRORS``
     - RO
     - 0
     - Errors of that tributary, 48 bits, low word first (counter 8 p + 2 t + 1)
   * - 0x11C0 + 4 c
     - ``SNAP_VOIDS``
     - RO
     - 0
     - Void records of cause c (1 to 15). Their sum is ``SNAP_BLOCKS_VOID``, and 0x11C0 reads 0.

The counters sit behind the core's counter read port (``rtl/chain/analyzer_core.sv``), whose addresses are given in parentheses. A read there returns the counter one core cycle after its address. The 16 tributary counters are 48 bits and the four block and slip counters 32 bits. The last index and the void records per cause are kept in ``core_regs`` from the core's commit pulses, and the dropped records are counted in the core domain by the event log. The host sees all of them only through the ``SNAP_`` registers, so that a set read from the snapshot always belongs to one block boundary.

A write of ``COUNTER_CTRL`` with bit 0 copies the counters into a 64-word RAM, one word a cycle, and is answered 57 core cycles after the request, once the last word is in the RAM. A read after that answer therefore sees the whole snapshot. During the copy the core's record writer waits as if its output FIFO were full, so no block or void record commits from the second cycle after the request until the cycle of the answer. A record that was ending then commits after the copy, and after the clear when bit 1 was written too. The result stream pauses for those cycles and verdicts wait in the core's queue. Snapshots written back to back, as a burst write of ``COUNTER_CTRL`` does, leave the writer about one cycle in six, which still writes the longest record group of a block (150 words) in well under the 21,845 cycles of a block. ``SNAP_RESULTS_DROPPED`` does not wait for commits and holds the count of the last cycle of the copy.

The snapshot stays until the next one and is kept through every reset. A core reset during the copy cuts it short: the register bus answers the write busy, the snapshot holds old and new words, and the host writes ``COUNTER_CTRL`` again. The counters are kept through every reset, the reset pin included. Only ``COUNTER_CTRL`` bit 1 clears them, and a block that commits in the cycle of the clear is counted after it. Configuration clears the counters and the snapshot, so ``SNAP_LAST_INDEX`` then reads 0xFFFF_FFFF. When no copy runs the port rests at counter 0, which the top-level testbench reads around a core reset.

``core_regs`` answers a read of ``PHASE_CTRL`` and every write other than a snapshot 1 core cycle after the request, a read of 0x1100 to 0x11FC 2 cycles after it, a read of 0x1500 to 0x15FC 3 cycles after it, and a snapshot 57 cycles after it. Addresses in these two ranges that the tables do not name read 0, and ``COUNTER_CTRL`` reads 0.

Histograms and error vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: core domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1200
     - ``HIST_CTRL``
     - WO
     -
     - Bit 0 swap request
   * - 0x1204
     - ``HIST_STATUS``
     - RO
     - 0
     - Bit 0 active copy. Bit 1 swap pending. Bit 2 the held copy has been cleared for a pending swap, which waits for a merge to end. Bits 4, 5 held copy saturated in X, Y. Bits 6, 7 active copy saturated in X, Y. Bits 8, 9 held and active copy incomplete (a merge or clear cut by a core reset, or a valid block that found no set).
   * - 0x1208
     - ``HIST_HELD_BLOCKS``
     - RO
     - 0
     - Blocks merged into the held copy
   * - 0x120C
     - ``HIST_HELD_LAST``
     - RO
     - 0xFFFF_FFFF
     - Index of the last block merged into the held copy
   * - 0x1210
     - ``HIST_ACTIVE_BLOCKS``
     - RO
     - 0
     - Blocks merged into the active copy so far
   * - 0x1214
     - ``HIST_HOLDS``
     - RO
     - 0
     - Block starts that found no set ready and were not binned (0 while the core-stream source honours ``start_hold``, see the specification's Set allocation and hold)
   * - 0x1300
     - ``EV_CTRL``
     - WO
     -
     - Bit 0 clear the cumulative error-vector sums and their flags
   * - 0x1304
     - ``EV_STATUS``
     - RO
     - 0
     - Bits 0, 1 overflow in X, Y in the latest snapshot. Bit 2 incomplete (a commit was cut by a core reset and its block is not in the sums), until the next ``EV_CTRL`` clear.

Capture
~~~~~~~

.. list-table:: core domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1400
     - ``CAP_CTRL``
     - WO
     -
     - Bit 0 arm, bit 1 disarm, bit 2 host trigger
   * - 0x1404
     - ``CAP_CONFIG``
     - RW
     - 0x0000_000F
     - Trigger enables: bit 0 slip X, bit 1 slip Y, bit 2 trigger input, bit 3 host. Bit 8 rearm after every drain.
   * - 0x1408
     - ``CAP_POST``
     - RW
     - 8,192
     - 13:0 symbols written after the trigger symbol before the ring freezes
   * - 0x140C
     - ``CAP_STATUS``
     - RO
     - 0
     - 1:0 state (0 idle, 1 armed, 2 counting after a trigger, 3 frozen and draining). Bit 4 an arm request waits for the drain. 12:8 slot of the next capture.
   * - 0x1410
     - ``CAP_DONE``
     - RO
     - 0
     - Captures drained. Capture c (from 0) is in slot c mod 32.
   * - 0x1414
     - ``CAP_MISSED``
     - RO
     - 0
     - Cycles in which an enabled trigger source fired while the ring was not armed (idle, counting, or frozen and draining)

The statistics answer a register read or any write 2 core cycles after the request, a read of the histogram window 3 cycles after it, and a read of the error-vector window 4 to 7 cycles after it (words 0 to 3 after 4, the sums after 5, and up to 2 more while a commit uses the RAM). Addresses 0x1200 to 0x14FF that the tables do not name read 0.

Link
~~~~

Each status register is one word of the link receiver's status port (``status_select`` and ``status_word`` in ``rtl/link/link_rx.sv``, specification, Status), whose select value is given in parentheses. The training states, the realign and restart counts and the pair entries are copies that each link side republishes every 256 link cycles, so they can be up to 2 us old. The trained flags, the cause and the block counts are current.

.. list-table:: core domain
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1500
     - ``LINK_CTRL``
     - WO
     -
     - Bit 0 restart training of the left side, bit 1 of the right side (not built, the link receiver has no restart input yet, so a write is answered and ignored)
   * - 0x1504
     - ``LINK_STATUS``
     - RO
     - 0
     - (select 0) Bits 0, 1 left and right side trained. 10:8 and 14:12 training state of the left and right side (0 off, 1 search, 2 sweep, 3 centring, 4 aligning, 5 tracking, 6 scan). 19:16 cause of the last voided block.
   * - 0x1508
     - ``LINK_BLOCKS``
     - RO
     - 0
     - (select 1) Blocks ended at the merger, valid and void
   * - 0x150C
     - ``LINK_VOIDS``
     - RO
     - 0
     - (select 2) Blocks voided at the merger
   * - 0x1510
     - ``LINK_REALIGN``
     - RO
     - 0
     - (select 3) 7:0 and 15:8 word-boundary changes and training restarts of the left side, 23:16 and 31:24 the same for the right side, each wrapping at 256
   * - 0x1540 + 4 i
     - ``LINK_PAIR_LEFT``
     - RO
     - 0
     - (select 8 + i, and 16 for i = 8) Pair i (0 to 7 for X0 to X7, 8 for the frame pair): 7:0 eye width in taps, 14:8 centre tap, 17:16 bit-slip offset (word boundary), 19:18 cycle delay
   * - 0x1580 + 4 i
     - ``LINK_PAIR_RIGHT``
     - RO
     - 0
     - (select 24 + i) Pair i (0 to 7 for Y0 to Y7), as for the left side

For a read, ``core_regs`` drives the receiver's status select for two cycles in place of select 0, where it rests otherwise and returns the word that the receiver registers. The link PLL lock is in ``CLOCK_STATUS``. The receiver keeps no count of FIFO overflows, which show only as blocks voided with cause 11.

Readout formats
---------------

Histograms
~~~~~~~~~~

The held copy is read at 0x0001_0000 (X) and 0x0001_4000 (Y), one bin a word, bin w at offset 4w with w = 64 bin(zI) + bin(zQ), so bin(zI) is the row and bin(zQ) the column, both counting up from -128. Bits 17:0 hold the count and bits 31:18 are 0. The binning, the saturation at 2^18 - 1 and the swap are in the specification. ``HIST_STATUS``, ``HIST_HELD_BLOCKS`` and ``HIST_HELD_LAST`` describe the copy. While a swap is pending (``HIST_STATUS`` bit 1) the held copy is being cleared and a read returns an undefined value. For example, a clean 16-QAM block puts its corner point (96, 96) into bin 64 x 56 + 56 = 3,640.

Error-vector snapshot
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Error-vector snapshot at 0x0001_8000 (324 words)
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - 31:24 0xB4, bit 0 overflow in X and bit 1 overflow in Y at the time of the snapshot
   * - 1
     - Blocks in the sums
   * - 2
     - Index of the last block in the sums, 0xFFFF_FFFF when there is none
   * - 3
     - 0
   * - 4 + 10 p to 13 + 10 p
     - Point p of X (0 to 15): the count, the sum of eI, the sum of eQ, the sum of eI^2 and the sum of eQ^2
   * - 164 + 10 p to 173 + 10 p
     - Point p of Y, as for X

Each of the five values takes two words, low word first, as a 64-bit number: unsigned for the count and the squares, two's complement for the sums of eI and eQ. Point p = 4 iI + iQ, as in the specification, with iI and iQ counting the levels up from the most negative. A read of word 0 selects the latest complete snapshot for the words that follow, unless a commit or clear is writing at that moment, in which case the snapshot selected before stays. A read that starts at word 0 and runs to word 323 therefore returns one complete snapshot, whatever commits happen meanwhile. Words 324 and above of the window read 0.

Counter snapshot
~~~~~~~~~~~~~~~~

The ``SNAP_`` registers (0x1104 to 0x11FC) are read after a write of ``COUNTER_CTRL`` with bit 0, best as one burst of 64 words from 0x1100. Word w of the burst is at 0x1100 + 4w. For example, the bits of X tributary 0 are words 16 (low) and 17 (high) and its errors words 18 and 19, so the BER since the last clear is (2^32 word 19 + word 18) / (2^32 word 17 + word 16). Words 48 + c hold the void records of cause c.

Event log, block results and slip log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event log is the result stream of the specification, word for word: block, slip and void records in the order the core wrote them. It lies in the SDRAM ring at 0x040_0000 (2 MiB), read through the SDRAM part of the address space. The slip log is the slip records in it. The slips of a block come before its block record, and a voided block has only its void record. The host reads words below ``EVLOG_WRITTEN`` and compares the count with its own read position. A difference of more than 524,288 words means the oldest words were overwritten. A record dropped for a full result FIFO, or while mem is in reset, is missing whole and counted in ``SNAP_RESULTS_DROPPED``. After a mem reset or a restart the log starts again at the ring base with a whole record, and records that waited in the result FIFO when a mem reset began are lost uncounted. For example, a 16-QAM block with one slip in X adds a slip record (0xB2, 2 words) and its block record (0xB1, 22 words), so ``EVLOG_WRITTEN`` grows by 24.

Captures
~~~~~~~~

Capture c is in SDRAM slot c mod 32 at 0x000_0000 + 0x2_0000 (c mod 32), in the slot layout of the specification (symbols, flags, descriptor). The descriptor is written last, so a slot whose capture number in descriptor word 1 equals c is complete for capture c.

Waveform upload
~~~~~~~~~~~~~~~

A block for playback is written as 32-bit symbol words (31:24 XI, 23:16 XQ, 15:8 YI, 7:0 YQ, symbol k at offset 4k) into slot s of the waveform area at 0x070_0000 + 0x4_0000 s, and described by table entry s at 0x060_0000 + 16 s (block index, length in symbols, header-good flag in bit 0, 0). A block sends min(length, 65,536) symbols. A bad header closes it with cause 1, and with a good header a length below 65,536 closes it with cause 4 and one above with cause 5, as the specification's Playback section gives. The table entry is read when the block's turn comes, so an entry may be changed for a slot that a running playback has not reached yet.

Register bridge
---------------

The bridge listens on UDP port ``UDP_PORT`` (17,000 after reset) at ``IP_ADDRESS``. Every request is one UDP datagram and gets at most one response, sent to the source address and port of the request. Fields are big-endian. Words of the payload are 32 bits, most significant byte first. The rules that decide each response are in the specification (Register bridge protocol).

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Bits
     - Field
     - Contents
   * - 0 to 1
     - 16
     - Magic
     - 0x5341
   * - 2
     - 8
     - Version
     - 1
   * - 3
     - 8
     - Opcode
     - See below
   * - 4 to 7
     - 32
     - Host nonce
     - Drawn by the host for the session
   * - 8 to 11
     - 32
     - Bridge nonce
     - From the open-session response, 0 in an open-session request
   * - 12 to 15
     - 32
     - Sequence number
     - 0 for the first request of a session, 0 in an open-session request
   * - 16 to 19
     - 32
     - Address
     - Host byte address, word aligned, or flash byte address for a flash command
   * - 20 to 21
     - 16
     - Length
     - Payload words of the request, or words asked for by a read, 0 to 256
   * - 22
     - 8
     - Flash command
     - For opcode 0x20, else 0 (anything else is a bad request)
   * - 23
     - 8
     - Reserved
     - 0
   * - 24 on
     - 32 each
     - Payload
     - Write data, page data or verify arguments

.. list-table:: Opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Length
     - Payload of the request
     - Payload of the OK response
   * - 0x01
     - Read
     - 1
     - None
     - 1 word
   * - 0x02
     - Write
     - 1
     - 1 word
     - None
   * - 0x03
     - Burst read
     - 1 to 256
     - None
     - Length words, from consecutive addresses
   * - 0x04
     - Burst write
     - 1 to 256
     - Length words
     - None
   * - 0x10
     - Open session
     - 0
     - None
     - None (the bridge nonce is in the header)
   * - 0x20
     - Flash command
     - By command
     - By command
     - By command
   * - 0x30
     - Reboot
     - 0
     - None
     - None

.. list-table:: Flash commands (opcode 0x20)
   :header-rows: 1

   * - Code
     - Command
     - Request payload
     - Response payload
     - Refused when
   * - 1
     - Read ID
     - None
     - 1 word, JEDEC ID in bits 23:0
     -
   * - 2
     - Read page
     - None
     - 64 words
     -
   * - 3
     - Invalidate first page (zeros over page 0 of the primary image, unless it is blank)
     - None
     - None
     -
   * - 4
     - Erase the 64 KiB block holding the address
     - None
     - None
     - Outside the primary image, or first page not invalidated
   * - 5
     - Program the page at the address
     - 64 words
     - None
     - Outside the primary image. Page 0 when not armed, any other page when the first page is not invalidated.
   * - 6
     - Verify
     - 2 words: image length in bytes from address 0x100, CRC-32 of those bytes
     - None
     - Verify failed (status 8) when the CRC differs or page 0 is not blank, which also leaves the writer unarmed and sets ``FLASH_STATUS`` bit 5

The length field of a flash command is 1 for read ID, 64 for read page and program, 2 for verify and 0 for invalidate and erase. Its address is word aligned like any other, and program and read page take the page that holds it. The writer's first-page-invalid and armed flags are shown in ``FLASH_STATUS`` (bits 3 and 4) and are cleared by a mem reset and by configuration.

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bytes
     - Bits
     - Field
     - Contents
   * - 0 to 1
     - 16
     - Magic
     - 0x5341
   * - 2
     - 8
     - Version
     - 1
   * - 3
     - 8
     - Opcode
     - Opcode of the request
   * - 4 to 7
     - 32
     - Host nonce
     - Echo of the request
   * - 8 to 11
     - 32
     - Bridge nonce
     - Echo of the request, or the session's bridge nonce for an open-session response
   * - 12 to 15
     - 32
     - Sequence number
     - Echo of the request
   * - 16
     - 8
     - Status
     - See below
   * - 17
     - 8
     - Reserved
     - 0
   * - 18 to 19
     - 16
     - Length
     - Payload words that follow
   * - 20 on
     - 32 each
     - Payload
     - Only with status 0

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Executed
     - Host action
   * - 0
     - OK
     - Yes (or a replay of the cached response)
     - Done
   * - 1
     - Busy
     - No
     - Resend after its timeout
   * - 2
     - State-lost
     - No
     - Open a new session, read the device to learn what the outstanding requests did
   * - 3
     - Out-of-order
     - No
     - Resend the oldest outstanding request first
   * - 4
     - Stale
     - No
     - Ignore, it answers a late copy
   * - 5
     - Bad request
     - No, nothing is cached
     - Host software error
   * - 6
     - Refused, address
     - Yes, nothing sent to the flash
     - Host software error
   * - 7
     - Refused, update order
     - Yes, nothing sent to the flash
     - Restart the update from the invalidate
   * - 8
     - Verify failed
     - Yes
     - Program the image again
   * - 9
     - Flash timeout
     - Yes, the flash stayed busy for 4.3 s
     - Check the flash, read ``FLASH_STATUS``

A request is a bad request when its magic, version, opcode, flash command or length is not in the tables, when its address is not word aligned, when a read or write runs across 0x1000_0000 or 0x1200_0000, or when the datagram is shorter than the header plus the payload. Its response echoes the header as received, which is undefined for a datagram shorter than the 24-byte header. An access to a register of a domain that is in reset is answered busy and not executed, and leaves the sequence number unused.

The response to an open-session request carries the session's bridge nonce and length 0. A replayed response carries the status, length, opcode and payload of the first execution, with the nonces and sequence number of the request it answers.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A request that arrives while the bridge holds another one, waiting behind a response being sent
     - Dropped without an answer and counted in ``RX_DROPPED``. The host's resend after its timeout gets it through.
   * - Two copies of one request
     - The first is executed. A later copy gets busy while the first runs, the cached response once it has finished, and stale when it is older than the last two sequence numbers.
   * - Request n + 1 while request n runs (a burst or a flash command)
     - Busy, not executed. The host sends it again after n has finished.
   * - Request n + 2 arrives before n + 1
     - Out-of-order, not executed.
   * - Request after a mem reset, a reconfiguration or a newer open session
     - State-lost, not executed, including late copies of requests sent before the event.
   * - Mem reset while a request executes
     - The execution stops where it is (a register write either happened or not, a burst is cut, a flash transfer is cut) and no response is sent. The resend gets state-lost.
   * - Flash command and mem reset
     - The SPI transfer is cut. An erase or program that the flash had started finishes in the flash. The writer's flags are cleared, so the update restarts from the invalidate. ``FLASH_STATUS`` bit 0 shows the flash busy until it finishes.
   * - Flash command while another flash command runs
     - Busy, not executed.
   * - Reboot while a flash command or burst runs
     - Busy, not executed.
   * - Any request after a reboot has executed
     - Not taken until the device has reconfigured, then state-lost.
   * - Open session while a request runs
     - Busy. The running request finishes in the old session.
   * - Open session with the open session's host nonce
     - The same bridge nonce again, nothing changes.
   * - Open session with a new host nonce
     - Replaces the session. Requests of the old session then get state-lost.
   * - Two hosts
     - Only one session is open. The later open takes over and the other host gets state-lost.
   * - Counter snapshot and a block or void record ending in the core
     - The record waits for the copy (at most 57 core cycles) and commits after it, and after the clear when ``COUNTER_CTRL`` bit 1 was written with bit 0
   * - Counter clear and a commit in the same core cycle
     - The commit counts after the clear
   * - Core reset during a counter snapshot
     - Answered busy. The snapshot holds a mix of old and new words until the next complete one.
   * - Power loss or reboot in any step of an update
     - The device boots the golden image until page 0 of the new image has been programmed, and the new image afterwards.

Flash commands
~~~~~~~~~~~~~~

Flash commands go only through opcode 0x20, so that the bridge answers busy while one runs and caches its result like any other request. There is no flash command register. ``FLASH_STATUS`` reports the writer's state: bit 0 busy, bits 1 and 2 the last command refused for its address or for the update order, bit 3 first page invalidated, bit 4 armed for the first-page program and bit 5 the last verify failed. A host that got state-lost reads it to learn what its outstanding flash command did.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource. Where it says the order is free, either outcome is correct and a test must accept both.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Swap request while a merge runs
     - The merge finishes into the active copy. The held copy is cleared meanwhile and the roles change when the clear has finished and no merge is running.
   * - Swap request in the cycle a merge starts
     - That merge goes into the old active copy, because the clear has not finished.
   * - Swap request while a merge waits behind another (blocks shorter than 65,536 symbols only)
     - The roles change after both merges, so both blocks are in the copy that becomes held.
   * - Swap request while a swap is pending
     - No further effect
   * - Swap request during a burst read of the held copy
     - The clear starts at once. Bins read after the request return undefined values. The host reads the held copy only while ``HIST_STATUS`` bit 1 is clear.
   * - Burst read of the held copy while a swap is pending
     - Answered with undefined values
   * - Error-vector snapshot read during a commit or an ``EV_CTRL`` clear
     - The snapshot selected by the last read of word 0 is returned unchanged. A read of word 0 during the commit keeps that snapshot, so the committing block appears only in a read that starts after the commit.
   * - Core reset while a swap is pending
     - The swap is cancelled and the copies keep their roles. The host requests it again.
   * - Counter snapshot or clear against a block commit in the same cycle
     - The command takes effect first. The block is counted after it, so it is in the new interval and not in the snapshot. Every block is counted exactly once.
   * - ``EV_CTRL`` clear during a commit
     - The clear waits until the commit has finished, and the committed block is cleared with the rest. The clear then writes a snapshot of zeros, so a read after it shows no blocks.
   * - ``PHASE_CTRL`` written in mid-block
     - The block in flight keeps its mode. The new value applies from the next block whose first symbol enters after the write has completed. A write completing in the cycle of a first symbol applies from the block after.
   * - ``CORE_SOURCE`` written in mid-block
     - Applied at the next block boundary at the gearbox
   * - Capture arm while the ring is not idle
     - Armed or counting: no effect. Frozen and draining: remembered (``CAP_STATUS`` bit 4), and the ring arms when the drain has finished.
   * - Capture disarm while counting after a trigger
     - The capture completes, and an arm request waiting is dropped.
   * - Trigger while counting, frozen or idle
     - Counted in ``CAP_MISSED``, no trigger output
   * - Two trigger sources in the same cycle
     - One capture, with both sources in the descriptor
   * - Host write and playback read on the same SDRAM words
     - The order is free at the granularity of 64-byte transactions. The host must not write a slot that a running playback lists.
   * - Host read of a capture slot during its drain
     - The order is free. The capture is complete when its descriptor shows its number.
   * - Host read of the event log and the event-log port writing
     - Every word below the ``EVLOG_WRITTEN`` value read before is already in the SDRAM.
   * - Host write into the event-log ring or a capture slot while the hardware writes it
     - The order is free and the contents are mixed.
   * - Host accesses among themselves, single or burst
     - Executed in request order. A read after a write returns the written data.
   * - Playback start while running
     - No effect
   * - Playback start right after a stop
     - Held until the reads of the stopped playback have landed, at most about 100 mem cycles, then executed
   * - ``SDRAM_DATA`` access while a burst of the bridge runs on the SDRAM
     - Held until the burst's transactions are done and its read words have left, then executed, so the two keep request order
   * - ``EVLOG_CTRL`` restart while the event log writes
     - Applied after the transactions in flight. Every word counted before the restart is in the SDRAM, and the ring restarts with a whole record.
   * - Playback stop while running
     - The block in flight is cut and voided with cause 4, within a few cycles. The stop does not wait for any SDRAM transfer.
   * - Flash command while the writer or the flash is busy
     - Answered busy by the bridge and not executed, nothing is sent
   * - Mem reset during a flash command
     - Chip select rises at once, ending the transfer. An erase or program already started in the flash completes there. After the reset the writer reads the flash's busy bit and answers flash commands busy until it is clear (``FLASH_STATUS`` bit 0). The update order is restarted by the host.
   * - Reboot request (opcode 0x30 or ``REBOOT``) while a flash command runs
     - Answered busy, no reboot
   * - Register access to a domain in reset, or in the first cycles after its reset
     - Answered busy and not executed, until the domain's ports are ready again
   * - MAC, IP or port change and a frame in flight
     - The change applies from the next received frame.
   * - ``RESET_CTRL`` mem bit
     - The response is sent first, then the mem domain resets and the bridge closes its session. The host opens a new one, which gets a new bridge nonce, because the nonce counter keeps running through the reset.
   * - ``LINK_CTRL`` restart during a block
     - That side writes void marks (cause 15) until its training is complete again, so the block in flight is voided.
