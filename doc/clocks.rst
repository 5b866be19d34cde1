Clock and reset plan
====================

The engine runs in six clock domains, fed from four clock inputs. Three PLLs make core_clk, sdram_clk and pixel_clk from the two oscillators, and a fourth PLL removes the insertion delay of usb_clk. The link clock is forwarded by the beamformer and drives an edge clock and a divide-by-two. A reset controller on osc25_clk combines the reset pin, the PLL locks, the link monitor and the software reset register, and it releases each domain through a synchronizer clocked by that domain. Every signal that passes between two domains goes through one of the synchronizers in "Clock crossings".

Every setting, cycle count and instance name below was read from the RTL (rtl/top, rtl/host/usb_clock_pll.sv, rtl/link, rtl/sdram, rtl/video, rtl/drain, rtl/convert) and from constraints/straiten.lpf at commit 2b6a149, and the USB PLL at commit df25ba8. The balls and banks come from "Pin and bank plan". The derivations of the PLL settings and the hold analysis are in "Compounding engine specification".

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 9 37 20 12

   * - Clock
     - MHz
     - Period
     - Source
     - LPF constraint
     - Network
   * - osc25_clk
     - 25
     - 40.0 ns
     - oscillator on ball U16, bank 3 (LRC_GPLL0T_IN)
     - FREQUENCY PORT "osc25_clk" 25 MHz
     - primary
   * - link_eclk
     - 200
     - 5.00 ns
     - forwarded LVDS clock on ball F2, bank 7 (PCLKT7_0), through ECLKSYNCB
     - FREQUENCY PORT "link_clk_p" 200 MHz
     - edge clock ECLK0 of bank 7
   * - link_clk
     - 100
     - 10.0 ns
     - CLKDIVF with DIV "2.0" from link_eclk
     - derived from link_clk_p
     - primary
   * - core_clk
     - 90
     - 11.1 ns
     - core PLL, CLKOP
     - derived from osc25_clk
     - primary
   * - sdram_clk
     - 125
     - 8.00 ns
     - SDRAM PLL, CLKOP
     - derived from osc25_clk
     - primary
   * - sdram_clk_shift
     - 125
     - 8.00 ns
     - SDRAM PLL, CLKOS, 144° (3.2 ns) after sdram_clk
     - derived from osc25_clk
     - primary
   * - pixel_clk
     - 74.25
     - 13.5 ns
     - pixel PLL, CLKOP, from the oscillator on ball P3, bank 6 (LLC_GPLL0T_IN)
     - FREQUENCY PORT "osc27_clk" 27 MHz
     - primary
   * - usb_clk
     - 100
     - 10.0 ns
     - USB PLL, CLKOS through the DCCA usb_pll.tree, 0.625 ns ahead of ball A19, bank 1 (URC_GPLL1T_IN)
     - FREQUENCY PORT "usb_clk" 100 MHz
     - primary, through the explicit DCCA

The LPF constrains only the four input ports. nextpnr-ecp5 derives the PLL and CLKDIVF outputs from them, and the flow check (scripts/check_flow.py, run by ``make planted`` in CI) fails if an input lacks its FREQUENCY or if the LPF names a derived clock at a frequency other than the one in this table. The Network column comes from the packing log of ``make pack`` at commit 2b6a149, in which nextpnr-ecp5 promoted the seven fabric clocks to global networks and link_eclk to ECLK0 of bank 7. In the top level the SDRAM clock net is called sdram_clock and the deskewed USB clock usb_clock, so that they differ from the pins sdram_clk and usb_clk.

Two pins carry a clock out. sdram_clk follows sdram_clk_shift through an ODDRX1F with D0 high and D1 low (sdram.phy.clock_pin). vid_clk is pixel_clk forwarded through an ODDRX1F with D0 low and D1 high (video.output_stage.forward), so it rises on the falling edge of pixel_clk. Their budgets are in "SDRAM interface" and "Video output" of the specification.

PLL settings
^^^^^^^^^^^^

Every PLL is an EHXPLLL with FEEDBK_PATH set to CLKOP. The three PLLs of clock_pll take CLKFB from CLKOP directly. The USB PLL takes it from a DCCA of its own that drives CLKOP onto a primary network with no other load, so the loop aligns that network with the pin. usb_clk is the secondary output CLKOS with CLKOS_CPHASE 10 and CLKOS_FPHASE 5, which is 45 eighths of a VCO period after CLKOP and so three eighths (0.625 ns) ahead of it, and a second DCCA drives it onto its own primary network. A phase set on CLKOP itself would have no effect, because the loop aligns its own feedback with the input. The lead centres the input setup and hold of the USB pins ("USB FIFO bridge" in the specification).

====== =============== ========== ======== ========= ========= ======= ========= ============================================
PLL    Instance        Input      CLKI_DIV CLKFB_DIV CLKOP_DIV VCO     PFD       Outputs
====== =============== ========== ======== ========= ========= ======= ========= ============================================
core   core_pll.pll    osc25_clk  5        18        7         630 MHz 5 MHz     core_clk 90 MHz
SDRAM  sdram_pll.pll   osc25_clk  1        5         5         625 MHz 25 MHz    sdram_clk 125 MHz, sdram_clk_shift 125 MHz
pixel  pixel_pll.pll   osc27_clk  4        11        8         594 MHz 6.75 MHz  pixel_clk 74.25 MHz
USB    usb_pll.pll     usb_clk    1        1         6         600 MHz 100 MHz   usb_clk 100 MHz on CLKOS, 0.625 ns ahead of the pin
====== =============== ========== ======== ========= ========= ======= ========= ============================================

CLKOP_CPHASE is CLKOP_DIV − 1 on every PLL. The SDRAM PLL sets CLKOS_DIV to 5, CLKOS_CPHASE to 6 and CLKOS_FPHASE to 0, which puts CLKOS two VCO periods (3.2 ns, 144°) after CLKOP. clock_pll turns the top-level parameter SDRAM_CLOCK_PHASE (144) into these values and stops elaboration if a VCO leaves 400 to 800 MHz or a phase detector leaves 3.125 to 400 MHz.

The loop filter attributes (ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2) are set on every PLL instance. You must keep them when you change a divider, because nextpnr writes zero for any attribute that is missing. The reasons for two oscillator PLLs, the choice of the USB PLL input and the routed feedback path are in "PLL settings" of the specification.

Clock domains
-------------

========== =============== ======================================================================================================
Domain     Clock           Contains
========== =============== ======================================================================================================
link       link_clk        IDDRX2F gearing (link.capture), lane alignment and 8b/10b, training, deskew, framing and CRC, the line
                           FIFO write side, the link side of the status snapshot, and the clock monitor's heartbeat counter
core       core_clk        register decode, global registers, the core side of the host bridge, the core side of the link
                           (monitor, link_up, line FIFO read, status copy), sequencer and configuration tables, PA raw path,
                           six lanes, accumulation banks, drain, overlay converter, video registers and the colour table write
                           port, the client sides of SDRAM ports 1 to 4, and the core side of the SDRAM status
sdram      sdram_clk       SDRAM controller, arbiter, engine, PHY and read capture, and the SDRAM sides of all six ports
pixel      pixel_clk       video timing, fetch, line buffers, scaler, output stage, the colour table read port and the client
                           side of SDRAM port 0
usb        usb_clk         USB FIFO pins, host bridge, DMA, the usb side of the register crossing and the client side of SDRAM
                           port 5
osc25      osc25_clk       reset controller
========== =============== ======================================================================================================

link_eclk clocks only the eight IDDRX2F cells and the CLKDIVF, and sdram_clk_shift clocks only the ODDRX1F of the sdram_clk pin. Neither has a fabric path. The port numbers are those of "SDRAM controller and arbiter" in the specification.

Resets
------

Every domain has its own reset. It is asserted asynchronously and released on the fourth edge of the domain's clock, because domain_reset_sync has a three-flop chain and one output flop for each copy. Most logic samples its reset synchronously, so a unit enters reset on the first edge of its clock after the assertion. The reset controller itself is reset only by configuration and by the reset pin.

Reset sources
^^^^^^^^^^^^^

All sources meet in reset_controller (instance resets). The reset pin, the four PLL locks, the link reset request and the four software reset requests pass through the ten-bit level synchronizer resets.source_sync, and each domain's hold is registered once more before it drives its synchronizer. Cycle counts are in osc25_clk cycles (40 ns) from the first edge that samples the changed input.

========================= ========================== =========================== ================================== =====================================
Source                    Domains                    Asserted                    Released                           Note
========================= ========================== =========================== ================================== =====================================
power-on and reset_n      every domain, usb_reset_n  4 cycles after reset_n      link, core board reset and         the count restarts while reset_n
                                                     falls                       usb_reset_n 260 cycles after       is low, and usb_reset_n follows
                                                                                 reset_n rises, the other domains   only this source
                                                                                 as for a PLL lock
PLL lock loss             core, SDRAM, pixel, usb    4 cycles after LOCK falls   258 cycles after LOCK returns      a lock must hold for 256 cycles,
                          (one PLL each)                                                                            and the count starts only after the
                                                                                                                    board reset ends
software reset, 0x0008    link, core, SDRAM, pixel   4 cycles after the core     64 cycles after the last request   a write while the reset is pending
                          (bits 0 to 3)              raises the request                                             or asserted extends it to 64 cycles
                                                                                                                    after the later write, and the usb
                                                                                                                    domain has no bit
link monitor              link                       3 cycles after the request  3 cycles after the request falls   the request stays high while
                                                     rises                                                          link_clk is absent and for 256
                                                                                                                    core cycles after it returns
========================= ========================== =========================== ================================== =====================================

Add four cycles of the domain clock to every release. The link clock is taken as absent after 64 core cycles without a change of the heartbeat (link.monitor). A software reset of the core domain is sent only after the host has received the acknowledge of the write. From that write until the reset arrives, the register bus takes no new access (globals.bus_hold). The request is a level that the core holds until the reset controller's acknowledge (software_reset_ack, synchronized by globals.status_sync) shows every requested bit.

Release order after power-on
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When reset_n rises, or after configuration with reset_n high, the domains leave reset in this order:

1. The link domain, the core board reset and usb_reset_n, 260 cycles (10.4 µs) after reset_n rises. Link training starts here, because link_clk needs no PLL.
2. The core, SDRAM and pixel domains, 517 cycles (20.7 µs) after reset_n rises, each provided that its PLL was locked when the board reset ended. A PLL that locks later releases its domain 258 cycles after its lock is sampled.
3. The usb domain, once the USB bridge runs usb_clk after usb_reset_n rises, the USB PLL locks and its 256-cycle count ends.

Each release then takes four edges of the domain clock. A bench of the reset controller alone (Icarus 13, ``iverilog -g2012`` on rtl/top/reset_controller.sv, domain_reset_sync.sv and level_synchronizer.sv, run once and not kept) gave 260 and 517 cycles for the first two steps, 258 cycles after a lock return and a hold of 64 cycles for a software reset, with every domain clock running.

What a domain reset clears
^^^^^^^^^^^^^^^^^^^^^^^^^^

No port accepts a transfer while the logic behind it is in reset, and a FIFO or handshake between two domains is held in reset on both sides while either side is.

.. list-table::
   :header-rows: 1
   :widths: 8 22 22 24 24

   * - Domain
     - Cleared
     - Kept
     - Ports while in reset
     - After release
   * - link
     - lanes, training, deskew, framing, the dropped-line count, the link side of the status snapshot
     - ECLKSYNCB, CLKDIVF and IDDRX2F, which are never reset, and the heartbeat counter
     - line FIFO reset on both sides, line_valid and link_up low, link_fc_p low
     - the lanes are trained and aligned again, and the next set starts at a line with k = 0
   * - core
     - register bus, sequencer, lanes, bank control, drain, PA raw path, converter, video registers, the core sides of the link, of the host bridge and of SDRAM ports 1 to 4
     - configuration tables and their valid bits, the record that the slot headers were marked after the board reset, and the contents of every EBR
     - line FIFO and SDRAM ports 1 to 4 reset on both sides, register accesses wait in the host bridge
     - all 120 banks are cleared (1,024 cycles), the cine slot and overlay buffer follow what video holds, the raw ring restarts at slot 0 with sequence 1, and the first set starts at a line with k = 0
   * - SDRAM
     - controller, arbiter, engine and the SDRAM sides of all six ports
     - the SDRAM contents, since the refresh pause is far below 64 ms
     - cmd_ready and wr_ready low on every port, port_lost high, port FIFOs reset on both sides
     - initialization without the 200 µs power-up wait (precharge all, 8 refreshes, mode register), then every open slot is marked bad
   * - pixel
     - video timing, fetch, line buffers, held slots
     - the colour table
     - port 0 reset on both sides, vid_de low, syncs inactive, vid_rgb zero, vid_clk running
     - timing restarts at the first line, and video takes the newest notices, which the core domain sends again
   * - usb
     - host bridge, DMA, DMA status and refused count
     - nothing in the domain
     - port 5 and the register handshake reset on both sides, usb_rd_n, usb_wr_n and usb_oe_n high from the first usb_clk edge of the reset, usb_data and usb_be released one cycle later
     - the bridge waits for the next command word, and a DMA read in progress is lost and must be repeated by the host

The core board reset (resets.core_board_sync) is a seventh synchronized reset in core_clk that only power-on and reset_n assert. It clears the configuration tables and their valid bits (sequencer), the header marking of the drain and the PA raw path, and the converter's first sweep of the overlay buffers. The engine therefore resumes after a core-domain reset without the host loading the tables again. A commit in progress when a core-domain reset asserts is abandoned, and that configuration reads not valid. usb_reset_n is asserted only by the board reset, because the USB bridge supplies usb_clk and would stop it. The recovery of each unit after its reset is described under "Errors, resets and recovery" in the specification.

Copies of the core reset
^^^^^^^^^^^^^^^^^^^^^^^^

resets.core_sync drives fourteen copies of the core reset, one for each unit, all released on the same edge: the register bus, the link, the sequencer, each of the six lanes, the banks, the drain, the SDRAM ports, video and the converter. The lanes and the accumulation banks register their copy once more near their loads (each lane once, the bank control once and each of the 24 bank groups once), so they enter and leave reset one core cycle after the other units. The SDRAM controller does the same for the client side of each of ports 1 to 4 (sdram.core.g_core_reset[p]), because those ports sit beside their clients in different parts of the die. The handshakes stay safe in that cycle for these reasons:

- The lanes gate lw_space_left, lw_space_right and sc_ready with their own registered reset, and the arbiter gates dr_ready with the banks' own, so neither accepts a transfer while it is still in reset.
- The sequencer starts nothing before bank_clear_done, which the banks raise more than 1,024 cycles after their release, and the drain reads nothing before the sequencer's first release.
- The lanes and the banks leave reset on the same edge, so the request and credit loop between them starts from its reset state on both sides.
- At assertion, the lanes and the banks run one cycle longer than the other units, on inputs that the other units already hold at their reset values, and then reset as well.
- The clients of SDRAM ports 1 to 4 drive cmd_valid and wr_valid low from the first cycle of their reset, so a port takes nothing in the cycle before its own copy asserts. After the release the port reports port_lost until its reset handshake has run, which takes far longer than the one cycle.

Reset bridges between domains
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The line FIFO ORs the link reset and its core copy and releases the result through two flops in each clock (link.line_fifo.write_reset_sync and read_reset_sync). Each SDRAM port runs a handshake (sdram.core.g_port[p].port.reset_bridge) in which a client reset raises a request into the SDRAM domain, the SDRAM side holds the port and acknowledges, and the hold is released only after 32 SDRAM cycles with the request low. port_lost is high from the client reset until the client has seen that release, so it stays high for a few tens of cycles after the client domain leaves reset. An SDRAM-domain reset holds every port through the same handshake.

Clock crossings
---------------

Every crossing is one of four kinds, and each kind has a rule for its routed delays.

* A Gray-coded pointer or counter through two flops. The routed delays of its bits, from the launching flop to the first synchronizer flop, must differ by less than one period of the destination clock, so a reader never sees two bits of one change in different cycles.
* A two-flop synchronizer for a single bit, which may be a level or a toggle. The path into the first flop is not constrained, but its routed delay is held below one destination period, and the route between the two flops must be below 2.0 ns to leave the first flop its settling time.
* A request and acknowledge handshake for a quasi-static word. The word is loaded before the request rises and held until the acknowledge returns, and the receiver samples it two flops after the request. Its bits must arrive within one destination period.
* A dual-clock RAM. The FIFO memories are read only at addresses that the synchronized write pointer has passed, so their data have settled for at least two cycles of the reading clock. The command FIFO of each SDRAM port is held in distributed RAM, whose read path runs through fabric and is bounded like a handshake word. A write and a read of the same colour table entry in the same cycle may return either value, and every later read returns the new one.

The table lists each crossing by the instance path of its receiving flops in straiten_top, where p is the port number. An instance path covers the flops whose names begin with it. Each handshake has two rows, one for the word and request at the receiver and one for the acknowledge at the sender. The sender of each word is the instance of the same name on the other side (drain.notice_sender for video.fetch.cine_receiver, for example), and the data FIFO of a port is a write FIFO (g_write) on ports 1, 2 and 4 and a read FIFO (g_read) on ports 0, 3 and 5. Synthesis names the flops of the link status copy after the logic they feed, so that row names the held word on the sending side instead (kind "word source").

.. list-table::
   :header-rows: 1
   :widths: 42 20 16 6 10 8

   * - Receiving instance
     - Module
     - From, to
     - Bits
     - Kind
     - Bound
   * - link.line_fifo.write_gray_meta
     - link_line_fifo
     - link, core
     - 11
     - Gray
     - 10.0 ns
   * - link.line_fifo.read_gray_meta
     - link_line_fifo
     - core, link
     - 11
     - Gray
     - 10.0 ns
   * - link.line_fifo.write_reset_sync
     - link_line_fifo
     - core, link
     - 1
     - reset
     - 10.0 ns
   * - link.line_fifo.read_reset_sync
     - link_line_fifo
     - link, core
     - 1
     - reset
     - 10.0 ns
   * - link.monitor.beat
     - link_monitor
     - link, core
     - 1
     - toggle
     - 10.0 ns
   * - link.ready_sync
     - link_receiver
     - link, core
     - 1
     - two-flop
     - 10.0 ns
   * - link.status.request_sync
     - link_status
     - core, link
     - 1
     - toggle
     - 10.0 ns
   * - link.status.acknowledge_sync
     - link_status
     - link, core
     - 1
     - toggle
     - 10.0 ns
   * - link.status.held
     - link_status
     - link, core
     - 261
     - word source
     - 10.0 ns
   * - link.status.clear_sync
     - link_status
     - core, link
     - 1
     - toggle
     - 10.0 ns
   * - sdram.core.g_port[p].port.commands.write_to_sdram
     - sdram_gray_sync
     - client, SDRAM
     - 5
     - Gray
     - 8.00 ns
   * - sdram.core.g_port[p].port.commands.read_to_client
     - sdram_gray_sync
     - SDRAM, client
     - 5
     - Gray
     - 8.00 ns
   * - sdram.core.g_port[p].port.commands.memory
     - sdram_command_fifo
     - client, SDRAM
     - 30
     - RAM
     - 8.00 ns
   * - sdram.core.g_port[p].port.g_write.data_fifo.write_to_sdram
     - sdram_gray_sync
     - client, SDRAM
     - 10
     - Gray
     - 8.00 ns
   * - sdram.core.g_port[p].port.g_write.data_fifo.read_to_client
     - sdram_gray_sync
     - SDRAM, client
     - 10
     - Gray
     - 8.00 ns
   * - sdram.core.g_port[p].port.g_read.data_fifo.write_to_client
     - sdram_gray_sync
     - SDRAM, client
     - 10
     - Gray
     - 8.00 ns
   * - sdram.core.g_port[p].port.g_read.data_fifo.read_to_sdram
     - sdram_gray_sync
     - client, SDRAM
     - 10
     - Gray
     - 8.00 ns
   * - sdram.core.g_port[p].port.reset_bridge.hold_to_client
     - sdram_sync_bit
     - SDRAM, client
     - 1
     - two-flop
     - 8.00 ns
   * - sdram.core.g_port[p].port.reset_bridge.request_to_sdram
     - sdram_sync_bit
     - client, SDRAM
     - 1
     - two-flop
     - 8.00 ns
   * - sdram.core.g_port[p].port.reset_bridge.acknowledge_to_sdram
     - sdram_sync_bit
     - client, SDRAM
     - 1
     - two-flop
     - 8.00 ns
   * - sdram.core.status.request_to_sdram
     - sdram_sync_bit
     - core, SDRAM
     - 1
     - toggle
     - 8.00 ns
   * - sdram.core.status.acknowledge_to_core
     - sdram_sync_bit
     - SDRAM, core
     - 1
     - toggle
     - 8.00 ns
   * - sdram.core.status.reset_to_core
     - sdram_sync_bit
     - SDRAM, core
     - 1
     - two-flop
     - 8.00 ns
   * - sdram.core.status.copy
     - sdram_status
     - SDRAM, core
     - word
     - handshake
     - 8.00 ns
   * - video.fetch.cine_receiver
     - word_handshake_receive
     - core, pixel
     - 41
     - handshake
     - 11.1 ns
   * - drain.notice_sender
     - word_handshake_send
     - pixel, core
     - 1
     - acknowledge
     - 11.1 ns
   * - video.fetch.overlay_receiver
     - word_handshake_receive
     - core, pixel
     - 34
     - handshake
     - 11.1 ns
   * - converter.notice_sender
     - word_handshake_send
     - pixel, core
     - 1
     - acknowledge
     - 11.1 ns
   * - drain.held_receiver
     - word_handshake_receive
     - pixel, core
     - 50
     - handshake
     - 11.1 ns
   * - video.fetch.cine_held_sender
     - word_handshake_send
     - core, pixel
     - 1
     - acknowledge
     - 11.1 ns
   * - converter.held_receiver
     - word_handshake_receive
     - pixel, core
     - 36
     - handshake
     - 11.1 ns
   * - video.fetch.overlay_held_sender
     - word_handshake_send
     - core, pixel
     - 1
     - acknowledge
     - 11.1 ns
   * - video.settings_receiver
     - word_handshake_receive
     - core, pixel
     - 43
     - handshake
     - 11.1 ns
   * - video.registers.settings_sender
     - word_handshake_send
     - pixel, core
     - 1
     - acknowledge
     - 11.1 ns
   * - video.registers.status_receiver
     - word_handshake_receive
     - pixel, core
     - 43
     - handshake
     - 11.1 ns
   * - video.status_sender
     - word_handshake_send
     - core, pixel
     - 1
     - acknowledge
     - 11.1 ns
   * - host.crossing.to_core
     - level_synchronizer
     - usb, core
     - 1
     - two-flop
     - 10.0 ns
   * - host.crossing.host_write
     - register_crossing
     - usb, core
     - 1
     - handshake
     - 10.0 ns
   * - host.crossing.host_addr
     - register_crossing
     - usb, core
     - 16
     - handshake
     - 10.0 ns
   * - host.crossing.host_wdata
     - register_crossing
     - usb, core
     - 32
     - handshake
     - 10.0 ns
   * - host.crossing.to_usb
     - level_synchronizer
     - core or osc25, usb
     - 2
     - two-flop
     - 10.0 ns
   * - host.crossing.request_rdata
     - register_crossing
     - core, usb
     - 32
     - handshake
     - 10.0 ns
   * - host.status_receive
     - word_handshake_receive
     - usb, core
     - 64
     - handshake
     - 10.0 ns
   * - host.status_acknowledge_sync
     - level_synchronizer
     - core, usb
     - 1
     - two-flop
     - 10.0 ns
   * - host.unknown_count.gray_sync
     - count_crossing
     - usb, core
     - 16
     - Gray
     - 10.0 ns
   * - globals.status_sync
     - level_synchronizer
     - osc25 or PLL, core
     - 8
     - two-flop
     - 11.1 ns
   * - resets.source_sync
     - level_synchronizer
     - core, pin or PLL, osc25
     - 10
     - two-flop
     - 11.1 ns
   * - resets.link_sync
     - domain_reset_sync
     - osc25, link
     - 1
     - reset
     - 10.0 ns
   * - resets.core_sync
     - domain_reset_sync
     - osc25, core
     - 14
     - reset
     - 11.1 ns
   * - resets.core_board_sync
     - domain_reset_sync
     - osc25, core
     - 1
     - reset
     - 11.1 ns
   * - resets.sdram_sync
     - domain_reset_sync
     - osc25, SDRAM
     - 1
     - reset
     - 8.00 ns
   * - resets.pixel_sync
     - domain_reset_sync
     - osc25, pixel
     - 1
     - reset
     - 13.5 ns
   * - resets.usb_sync
     - domain_reset_sync
     - osc25, usb
     - 1
     - reset
     - 10.0 ns

host.crossing.to_usb carries the register acknowledge and core_in_reset, which is the reset controller's core_hold and lets the host bridge wait while the core domain is in reset. The PLL LOCK outputs and the reset pin have no clock, so the tool lists no path into their first flops.

The crossing check (scripts/check_crossings.py, ``make crosscheck``) reads the synthesized netlist and follows every input of every flop, EBR, distributed RAM and I/O register back through the LUTs, carry chains and multiplexers to the clocked cells that drive it. It fails when an input takes a signal from another clock and no row of this table names the receiving cell (or the row of kind "word source" names the sending cell), and when a row matches no crossing. Its self-test drops a row, adds a row that names nothing, and moves one drain flop into pixel_clk, and it must reject all three. On the netlist of commit 2b6a149, 1,355 cell inputs take a signal from another clock, and all 52 rows are matched. Paths from the pins and from the PLL LOCK outputs are not followed.

The dual-clock EBRs need no synchronizer, because each port of an EBR is clocked on its own:

=============================================== ================== ==================== ======
Instance                                        Module             Write, read          Bits
=============================================== ================== ==================== ======
link.line_fifo.ram                              link_line_ram      link, core           66
sdram.core.g_port[p].port.g_write.data_fifo     sdram_write_fifo   client, SDRAM        32
sdram.core.g_port[p].port.g_read.data_fifo      sdram_read_fifo    SDRAM, client        32
video.colour_table.memory                       video_colour_table core, pixel          32
=============================================== ================== ==================== ======

The Bound column is the figure that scripts/check_timing.py applies, which is the shorter period of the two clocks. The check reads the worst path that nextpnr-ecp5 lists for each ordered pair of clocks in the report of a routed run (``make timing``) and fails when that path is not below its bound. It does not check the skew of a Gray pointer's bits or the 2.0 ns route between two synchronizer flops, and it does not see the dual-clock RAMs, whose ports are clocked separately. In the whole-design runs of commit 58140d8 (``make seeds``, seeds 1 to 4, runs/2026-12-21-whole-design) the largest routed delay of a crossing was 3.05 ns, from the link reset into the line FIFO's core-side reset synchronizer on seed 2, against a bound of 10.0 ns. The delays of the other crossings were not kept.

Paths inside one clock
----------------------

The LPF holds no multicycle or false path, and nextpnr-ecp5 takes neither. scripts/check_flow.py fails on any LPF statement other than FREQUENCY, LOCATE, IOBUF, SYSCONFIG and BLOCK, so a MULTICYCLE line stops CI. It accepts a BLOCK line, which nextpnr-ecp5 does not apply, and the LPF holds none. Every path between two flops of one clock is therefore timed as a single cycle, so no such path needs a proof or a testbench assertion. That includes the paths whose logic has more than one cycle by design:

- The link deskew passes a column at most every other link_clk cycle, and the decoders and the CRC use the two cycles in two registered halves.
- The sequencer writes the two copies of a same-lane line in alternate cycles, and a lane takes one word every other cycle on each side.
- The USB bridge pulses usb_wr_n at most every other cycle.
- The configuration tables, the video settings and every register word are read by their own domain as ordinary single-cycle paths, even where they change only between sets.

The routed runs met every clock with all these paths timed in a single cycle (runs/2026-12-21-whole-design). If you ever relax one of them, you must add a proof or a testbench assertion that the enable holds, because the flow will not see the exception.

Hold and clock sources
----------------------

No clock may pass through logic, because nextpnr-ecp5 misses hold between two clocks derived through logic. The clock source check (``make clockcheck``, in CI) enforces this on the synthesized netlist, as described under "Hold" in the specification. link_eclk has no fabric path and is not timed by the tool. Its capture window is budgeted on paper under "Link capture" in the specification.
