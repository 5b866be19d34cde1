Converter replay and SDRAM reset count after a core-domain reset
================================================================

Two faults came from the same confusion. After a core-domain reset, port_lost of SDRAM ports 1 to 4 stays high for a few tens of cycles while the ports' reset handshake runs, and two units took that port_lost as a sign of an SDRAM-domain reset.

Converter replay
----------------

The converter leaves its core reset in CONVERT_SWEEP, and the port-loss branch took it to CONVERT_LOST. CONVERT_LOST went on to CONVERT_SETUP whenever the ring was known, so the converter restarted the job held in job_slot, job_config and job_buffer, which no reset clears. That was the last job before the reset, possibly into the buffer that video holds, or power-up contents when no PA frame had been sent. The restart is meant for an SDRAM-domain reset during a conversion.

The converter now keeps a flag job_taken, cleared by the core reset and set by the job take in CONVERT_IDLE. CONVERT_LOST returns to CONVERT_SETUP only with the flag set, and otherwise to CONVERT_RING, from which the next raw publish starts a job. The job registers are therefore used only after a job take has loaded them. An SDRAM-domain reset during a conversion still restarts it, because that job was taken after the last core reset.

The unit testbench had not seen the fault, because its ports never raised port_lost after a core reset. It now raises it from the reset until 40 cycles after it and checks that no word is written in the 40,000 cycles after a core reset. The runs with a core reset in mid-conversion, while idle with buffer 0 held, and before the first publish failed on the previous converter:

.. code-block:: text

   unit-convert: speckle_linear_short +core_reset=1
     convert tb: ERROR 3944 words written after the core reset without a publish
     convert tb: ERROR header of buffer 1 is 00000301 00000124 00000100 00000002, not 00000301 00000125 00000100 00000002
   unit-convert: speckle_linear_short +core_reset=2
     convert tb: ERROR 3944 words written after the core reset without a publish
     convert tb: ERROR expected sequence 2 in buffer 1, the one after the held buffer 0
   unit-convert: point_linear +core_reset=3
     convert tb: ERROR read of 8 words at 14776320 outside the raw slot
     convert tb: ERROR 4136 words written after the core reset without a publish

The PA raw path, the drain, video fetch and the host DMA were read for the same pattern and left unchanged. The raw path breaks only a frame that is open or announcing, and the core reset clears both. The drain marks a slot bad only while one is open, and after a core reset it repeats only the header marking of the board reset if that was cut. Video fetch only reads and waits for the next frame start. The host DMA already ignores port_lost until the port has been ready once since the usb reset.

SDRAM reset count
-----------------

sdram_status counted rising edges of port_lost[2] with a history flop that the core reset set low, so the board reset and every core-domain reset each counted one SDRAM-domain reset. It now registers the SDRAM-domain reset in sdram_clk and brings the level into core_clk through a two-flop synchronizer (sdram.core.status.reset_to_core, a new row of the crossing table). The core side counts rising edges of that level. Its history flop has no reset, so an SDRAM-domain reset that is still asserted when the core domain leaves reset is not counted.

``make unit-sdram-status`` was run on the new block and on the previous one behind the new ports, with port_lost high from either reset until 40 core cycles after it:

.. code-block:: text

   status tb: ERROR after the board reset: 0x0408 reads 1, expected 0
   status tb: ERROR after a core-domain reset: 0x0408 reads 1, expected 0
   status tb: ERROR after a second SDRAM-domain reset: 0x0408 reads 1, expected 2
   status tb: ERROR after both resets together: 0x0408 reads 1, expected 0

The third error comes from the wrapper's port_lost, which was still high from the first reset when the second began.

Results
-------

The runs with the fixes used the working tree of commit f980819, which also holds the converter fix of 46bc330. The "before" column used rtl/convert/overlay_converter.sv and rtl/sdram/sdram_status.sv of d1806d7 in the unit testbenches only.

=================================== ========================= ==============================
Run                                 d1806d7                   With the fixes
=================================== ========================= ==============================
``make unit-convert``               8 passed, 3 failed        11 passed, 0 failed
``make unit-sdram-status``          FAIL, 4 errors            PASS
``make crosscheck``                 not run                   53 of 53 rows matched, pass
``make clockcheck``                 not run                   pass
``make lint``                       not run                   clean
top-level cases (list below)        not run                   11 passed, 0 failed
``make sim-ci SIM_JOBS=3``          not run                   35 passed, 0 failed
=================================== ========================= ==============================

Before the table row was added, ``make crosscheck`` on the new netlist failed its self-test with "sdram.core.status.reset_to_core.stages_TRELLIS_FF_Q takes sdram.core.status.resetting_TRELLIS_FF_Q from sdram_pll.pll.CLKOP into core_pll.pll.CLKOP, and no row of the table covers it".

The top-level cases were run with ``make sim-ci SIM_JOBS=3`` and SIM_CI_CASES set to host_dma_sdram_reset, first_cycle_sdram, core_reset_midset, first_cycle_core, register_sweep, pa_overlay_points, pa_overlay_sdram_reset, sdram_reset_pa, core_reset_twice, core_reset_after_set and video_pixel_reset (seed 1). first_cycle_sdram checks that 0x0408 counts its SDRAM-domain reset once, and register_sweep reads 0x0408 as 0 after the board reset. The whole ``make sim-ci SIM_JOBS=3 SIM_BUILD_JOBS=3`` (35 CI cases, seed 1) then ran on the same binary in about 18 minutes. The Verilator build of the targeted run used the default SIM_BUILD_JOBS of 4.

Not run
-------

No top-level case covers either fault yet, so the replay after a core-domain reset and the count of 0x0408 after a core-domain reset were checked only in the unit testbenches. Place and route, the timing of the new crossing's routed delays, ``make sdram-timing``, the netlist smoke test, coverage and ``make full`` were not run. While that netlist was synthesized, the converter file was swapped for its old version for the unit run on d1806d7. Yosys had read the sources minutes before, the build key of the netlist matched the fixed sources, and the converter change adds no crossing, so the crossing checks are not affected.
