I/O registers of the pin budgets
================================

``make ioregcheck`` now checks every pin register that the budgets of "Video output", "SDRAM interface" and "USB FIFO bridge" put in the I/O logic, read from the netlist that the pack run writes (see "I/O register check" in the Verification document). It was run on the pack of the RTL of d1806d7 (commit 9885250, synthesis key 05e692b8add812b1, pack-60708a44ac89e6b9) and again after the fix (commit aa83872, synthesis key d9abb2130feb4d7d, pack-17ea144cbfc99b08), each with ``make ioregcheck``.

Cause
-----

The enables of usb_data and usb_be came from ``drive_at_pin``, a single fabric flop in usb_fifo_port whose inverted output drove the T input of all 36 bus pads along the top edge. No bus pin therefore had a tristate register in its SIOLOGIC. The data pins had their input and output registers there, and the byte-enable pins, whose output is a constant, had no IOLOGIC at all. The pack log showed nothing wrong, because a pin driven from the fabric gives no message:

.. code-block:: text

   check_ioregs: USB data tristate: usb_data[0] at X54/Y0/PIOA keeps its tristate register out of the I/O logic (host.port.data_pin[0].pin.buffer$IOL has TSREG.OUTREGMODE = 'unset', not 'FF')
   check_ioregs: USB byte-enable tristate: usb_be[0] at X18/Y0/PIOA has no IOLOGIC line in the pack log
   check_ioregs: USB data tristate: 0 of 32 pins have their tristate register in I/O logic
   check_ioregs: USB byte-enable tristate: 0 of 4 pins have their tristate register in I/O logic

Fix
---

Every data and byte-enable pin now has its own tristate register, a usb_output_register with INIT 1 loaded from ``!drive``, as every SDRAM DQ pin has. It holds the inverse of ``drive_at_pin`` in every cycle, including the cycles of a usb-domain reset, because neither has a reset. ``drive_at_pin`` stays as the fabric copy that the control logic, the simulation check of the port and the testbench read.

.. code-block:: text

   Info: IOLOGIC component host.port.enable_pin[0].enable.set_type.register_cell connected to PIO Bel X18/Y0/PIOA
   check_ioregs: USB data tristate: 32 of 32 pins have their tristate register in I/O logic
   check_ioregs: USB byte-enable tristate: 4 of 4 pins have their tristate register in I/O logic
   check_ioregs self-test: 19 passed, 0 failed

Results
-------

=============================== ==================== ====================
Group                           9885250              aa83872
=============================== ==================== ====================
video data and sync             27 of 27             27 of 27
video clock (ODDRX1F)           1 of 1               1 of 1
SDRAM clock (ODDRX1F)           1 of 1               1 of 1
SDRAM command, address and DQM  24 of 24             24 of 24
SDRAM DQ output                 32 of 32             32 of 32
SDRAM DQ tristate               32 of 32             32 of 32
SDRAM DQ input                  32 of 32             32 of 32
USB data output                 32 of 32             32 of 32
USB data tristate               0 of 32              32 of 32
USB data input                  32 of 32             32 of 32
USB byte-enable tristate        0 of 4               4 of 4
USB strobes                     3 of 3               3 of 3
USB flags                       2 of 2               2 of 2
self-test                       17 passed, 2 failed  19 passed, 0 failed
check                           failed               passed
SIOLOGIC in the pack log        37                   41
TRELLIS_FF after synthesis      45,454               45,493
logic LUTs before packing       35,249               35,595
=============================== ==================== ====================

The two self-test cases that failed on 9885250 are those of the two USB tristate groups, which had no register to take out. After 0e385a4 changed the ODDRX1F case of the self-test, ``make ioregcheck`` gave the same result on the pack of aa83872. The fix adds 36 flip-flops, but synthesis of the whole design gave 39 more, and 346 more logic LUTs, 152 more L6MUX21 and 201 more PFUMX. usb_fifo_port synthesized alone with its pin modules (``synth_ecp5 -top usb_fifo_port``, both versions) grew from 162 to 198 TRELLIS_FF with 89 LUT4 in each, so the other differences arise elsewhere in the flattened design. Where was not traced.

Other runs on aa83872:

====================================================== =====================================================
Command                                                Result
====================================================== =====================================================
``make lint``                                          clean
``make host-sim``                                      29 passed, 0 failed
``tb/run_cases.py`` with first_cycle_usb and           both passed (seed 1), 69.5 s and 69.8 s
host_dma_usb_reset
``make sim-ci``                                        stopped after 7 of 35 cases, all 7 passed
``scripts/check_flow.py`` and its ``--self-test``      4 passed; 13 passed
``scripts/run_checks.py --self-test``                  6 passed
====================================================== =====================================================

``make sim-ci`` was stopped because the loaded machine ran it at about 100 s a case. The seven cases that passed were core_reset_midset, crc_error_midset, first_cycle_core, video_first_switch, link_return_50us, probe_swap and release_error_last_strip. first_cycle_usb and host_dma_usb_reset send DMA words to the host, so they drive usb_data and usb_be through the new registers, and first_cycle_usb raises the usb-domain reset while the bus is driven. The four-state run in Icarus was not made. Its check of the USB output enable reads ``drive_at_pin``, which is now a copy of the 36 pin registers and not the registers themselves.

Not checked
-----------

The design itself was only synthesized and packed. Placement, routing, timing, the bitstream and the netlist run were not made, so what the extra LUTs do to the core_clk margins is not known. A probe with one bus pin at the site of usb_data[0] (X54/Y0/PIOA) and all three registers (tests/cases/flow/siologic_tristate_probe.sv and .lpf) went through synthesis, nextpnr-ecp5 and ecppack without a warning, and its configuration sets IOLOGICA.TSREG.OUTREGMODE, IOLOGICA.OUTREG.OUTREGMODE and IOLOGICA.FF.INREGMODE to FF, so the top-edge SIOLOGIC takes the tristate register. The commands were::

    yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v; read_slang -D SYNTHESIS --empty-blackboxes \
        -v /usr/local/share/yosys/ecp5/cells_bb.v tests/cases/flow/siologic_tristate_probe.sv --top siologic_tristate_probe; \
        synth_ecp5 -top siologic_tristate_probe -json probe.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf tests/cases/flow/siologic_tristate_probe.lpf --json probe.json \
        --textcfg probe.config -q -l pnr.log
    ecppack --input probe.config --bit probe.bit

No figure of the USB budget was measured, and the board was not used.
