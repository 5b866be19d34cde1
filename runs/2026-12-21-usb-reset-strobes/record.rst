USB strobes at a usb-domain reset
=================================

first_cycle_usb forces the usb-domain reset during a DMA read. It failed at 58140d8 and again on the RTL of 2c91079 with ``make sim-full SIM_FULL_CASES=first_cycle_usb`` (Verilator, seed 1):

.. code-block:: text

   1545.130 us  reset: usb domain reset forced for 64 cycles of osc25_clk
   1545.160 us  usb: ERROR word to the host with usb_be 0000
   1545.160 us  usb: ERROR unexpected word 0x00000000 to the host
   1545.245 us  reset: usb reset asserted, DMA read cut after 2 words

The force takes effect at the next osc25_clk edge, and the note of the assertion comes 0.1 µs after the assertion. The reset therefore asserted at about 1545.145 µs, and the bad word was taken at the second usb_clk edge after it.

Cause
-----

Every pin of the USB port is registered in an I/O cell, and the registers of usb_wr_n, usb_rd_n and usb_oe_n have no reset. At the first usb_clk edge of the reset, the usb_wr_n register loaded the send decision made in the cycle before, while ``drive_at_pin``, which enables usb_data and usb_be, was cleared by the reset at the same edge. usb_wr_n was then low for one cycle with the bus released, and the bridge model took a word whose data and byte enables read as zero. The read strobe had the same fault, so a read decided before the reset could take one host word in the first cycle of the reset, and the port then dropped it. The testbench forces ``dut.resets.usb_hold`` as the reset controller drives it, so the fault is in rtl/host/usb_fifo_port.sv and not in the testbench.

Fix
---

The reset now gates the inputs of the three strobe registers to the idle level, so the strobes are high from the first edge of the reset. ``drive_at_pin`` and ``rd_n_at_pin`` follow the I/O registers without a reset of their own, so the bus is released one cycle after usb_wr_n is high. The reset asserts asynchronously, and a register can see it one edge later than another. In that case a word launched at the edge where the reset arrives still finds the bus driven and is taken with its data and all four byte enables. In normal operation the port sends only in its WRITE state, in which ``drive`` is high, so no other path gives a word without byte enables. A simulation check in the port reports usb_wr_n low with the bus released.

The testbench now treats a word taken at the first usb_clk edge after the assertion as the last word of the cut read, because it was launched before the reset, and it still fails the case on any later word and on any word with a byte enable low. Such a word was on the pins before the reset asserted, so no RTL can hold it back. Before, in first_cycle_usb it met the end of the collecting task at the same edge, and the language leaves the order of the two open, and in host_dma_usb_reset (command ``Q usb``) it always failed the case as an unexpected word. At seed 3 first_cycle_usb took such a word, the third word of the pattern with all byte enables, and the old testbench failed the fixed RTL on it as an unexpected word (table below). The probe now requires the USB strobes high from the second usb_clk edge of the reset instead of the fifth. The unit bench has two new checks, which raise the reset 4 ns after an edge at which the port has decided to send or to read, and the checker self-test has a step for a word launched before the reset.

Results
-------

The runs with the fix were made on the working tree of commit 0b9a9f2. The column 2c91079 used rtl/host/usb_fifo_port.sv of that commit with the rest of the working tree, through a copy of rtl/files.f given as ``SIM_RTL_LIST``, and the unit bench was built with the same Verilator command as ``make host-sim``. The row of the old testbench used tb/straiten_tb.sv and tb/usb_bridge_model.sv of 2c91079 through ``SIM_TB_MODULES``.

=================================== ============================ ===================================
Run                                 2c91079 port                 With the fix
=================================== ============================ ===================================
first_cycle_usb                     fail, 3 errors               pass
first_cycle_usb, old testbench      fail, 2 errors               pass
first_cycle_usb, seeds 2 and 3      not run                      pass, pass
first_cycle_usb, old tb, seed 3     not run                      fail, 1 error
host_dma_usb_reset                  not run                      pass
host_dma_usb_reset, seeds 2 and 3   not run                      pass, pass
host_dma_sdram_reset                not run                      pass
``make host-sim``                   26 passed, 3 failed          29 passed, 0 failed
``make sim-selftest``               not run                      20 passed, 0 failed
``make sim-ci``                     not run                      20 passed, 0 failed
``make host-timing``, usb_clk       165.21, 161.81 (seeds 1, 2)  162.23, 158.63 (seeds 1, 2)
``make host-timing``, core_clk      342.00, 391.85 (seeds 1, 2)  328.30, 342.94 (seeds 1, 2)
=================================== ============================ ===================================

The seeds other than 1 were run with ``python3 tb/run_cases.py --seed N`` on the binary of ``make sim-full``. At seed 3 the log of first_cycle_usb shows the word that the old testbench refused:

.. code-block:: text

   1545.977 us  usb: word 0xa5020202 taken at the first usb_clk edge of the usb-domain reset, launched before it
   1546.075 us  reset: usb reset asserted, DMA read cut after 2 words

The figures of 2c91079 for ``make host-timing`` are those of runs/2026-12-20-unit-timing, made with the host RTL of a2cb293, which 2c91079 still has. With the testbench of the fix, first_cycle_usb on the old port failed on three errors at 1545.160 µs: the word with usb_be 0000, the unexpected word, and ``usb strobes in a usb reset: rd_n 1 wr_n 0 oe_n 1``. The unit bench on the old port reported ``bad word to the host: data 00000000 be 0000`` and one host word taken after the first edge of the reset. With the old port's strobe and bus enable planted back under the new simulation check, the unit bench, built the same way, stopped at 4089.791 µs on ``usb_wr_n low with usb_data and usb_be released``, at the edge where the host model reported the bad word. The host bridge out of context used 912 LUT4 and 943 flip-flops with the fix, against 905 and 943 before, and its worst usb_clk path on both seeds still runs from the DMA buffer EBR to ``word_data``.

The whole design with the fix passed ``make synth``, ``make clockcheck`` and ``make pack`` (51,657 LUT4 and carry cells, 44,876 flip-flops, 164 EBRs), and the three strobe registers stay in their I/O cells. ``make pnr SEED=1`` met every clock, and ``make timing`` passed with no hold violation in the log:

.. code-block:: text

   Info: Max frequency for clock             '$glbnet$sdram_clock': 149.68 MHz (PASS at 125.00 MHz)
   Info: Max frequency for clock                '$glbnet$link_clk': 128.04 MHz (PASS at 100.00 MHz)
   Info: Max frequency for clock                       'usb_clock': 113.84 MHz (PASS at 100.00 MHz)
   Info: Max frequency for clock               '$glbnet$pixel_clk': 109.53 MHz (PASS at 74.25 MHz)
   Info: Max frequency for clock                '$glbnet$core_clk': 91.45 MHz (PASS at 90.00 MHz)

The worst usb_clock path (8.78 ns, 7.57 ns of it routing) runs from ``next_valid`` through the send decision into the data register of usb_data[31], a path that the fix does not change. At 58140d8 usb_clk reached at least 118.36 MHz on four seeds.

Unchecked
---------

Seeds 2 to 4 of the whole design were not run with the fix. ``make host-timing`` stands fabric flip-flops in for the I/O cells, and the routed run does not report the slack of the path from the reset into the strobe registers on its own. The case of two registers seeing the reset one edge apart is argued above and not simulated, because Verilator has no delays. Only first_cycle_usb at seed 3 took a word at the first edge of the reset, and host_dma_usb_reset never did, so the rule was not exercised in the ``Q usb`` path of a case. The other full-size cases and ``make sim-icarus`` were not run.
