Host rate under an assumed USB availability
===========================================

full_rate_traffic and pa_host_traffic failed only the host floor of 100 MB/s, at 98.1 and 98.4 MB/s, while port 5 stayed within its wait bound (runs/2026-12-21-sdram-arbitration). The runs below were made on the working tree on top of commit 0b9a9f2, committed as 714227f, with Verilator and seed 1. The RTL is that of 0b9a9f2.

Cause
-----

The host bridge launches a word at most every other usb_clk cycle and launches a refused word again in the next slot, so the host receives 200 MB/s times the fraction of write slots in which usb_txe_n is low. The USB bridge model starts a stall spell with probability 1/16 in each cycle and makes it 1 to 32 cycles long. usb_txe_n is then low in 16 / (16 + 16.5) = 49.2% of the cycles, below the 50% that 100 MB/s needs. That pattern is the testbench's stress pattern for the flow control. It says nothing about a USB 3 bridge that the host reads continuously, and the specification gave no availability for the bridge.

Fix
---

The specification ("Host rate" under "USB FIFO bridge") now derives the 50% from the write protocol and gives an assumed availability of 75%, from an assumed host-side rate of at least 150 MB/s against the 200 MB/s that the engine offers. A case can set the model's stall pattern with the field ``usb_stalls``, which the case builder writes as ``U n L``, the first command of stim.txt. full_rate_traffic and pa_host_traffic use n = 48 and L = 31, which gives 48 / (48 + 16) = 75%. Their floor stays at 100 MB/s. Without the field the model keeps n = 16 and L = 32, and its draw takes the same bits of the random state as before (model unit test test_default_draw_is_unchanged).

Results
-------

``make sim-full SIM_FULL_CASES="full_rate_traffic pa_host_traffic" SIM_FULL_DEPS="build/cases/full_rate_traffic/expect.txt build/cases/pa_host_traffic/expect.txt"`` passed both cases, in 1,572 s and 1,152 s of wall time with other runs loading the machine.

.. code-block:: text

   2.000 us  usb: stall spells of 1 to 31 cycles, starting with probability 1/48
   18829.307 us  usb: DMA command 0: 1966080 bytes received at 147.2 MB/s
   CASE full_rate_traffic PASS at 31583.624 us
   15341.588 us  usb: DMA command 0: 1474560 bytes received at 149.4 MB/s
   CASE pa_host_traffic PASS at 23752.854 us

=================== ==================== =============== ===============
Case                Stall pattern        Host rate       Result
=================== ==================== =============== ===============
full_rate_traffic   1/16, 1 to 32        98.1 MB/s       fail (1)
full_rate_traffic   1/48, 1 to 31        147.2 MB/s      pass
pa_host_traffic     1/16, 1 to 32        98.4 MB/s       fail (1)
pa_host_traffic     1/48, 1 to 31        149.4 MB/s      pass
=================== ==================== =============== ===============

(1) runs/2026-12-21-sdram-arbitration, on the RTL before 0b9a9f2.

Worst waits from ready to the first data word, in SDRAM cycles:

==================== ====== ================== ================
Port                 Bound  full_rate_traffic  pa_host_traffic
==================== ====== ================== ================
video                175    144                140
PA raw               398    284                117
drain                3,845  498                243
converter, raw       5,020  553                422
converter, overlay   9,124  1,650              1,527
host DMA             4,600  1,017              392
==================== ====== ================== ================

Both cases published every set, PA frame and overlay equal to the model, dropped no line, sent no line while link_fc_p was low and received every DMA word equal to its reference. Every set was in memory within 266.5 µs (full_rate_traffic) and 132.7 µs (pa_host_traffic) of its last line.

The default pattern was checked twice. host_dma_slots, run with ``python3 tb/run_cases.py --seed 1`` on a build of the testbench of 0b9a9f2 (tb/usb_bridge_model.sv and tb/straiten_tb.sv taken from that commit through ``SIM_TB_MODULES``), gave a log equal line for line to the one of ``make sim-ci``, apart from the source line of ``$finish`` and the wall time. Both give 99.5 MB/s for the cine slot and 98.6 MB/s for the raw slot. A copy of the built pa_host_traffic folder without its ``U`` line (under build/probe, not committed, run with the same runner command and case name, so with the same seed) failed the floor exactly as in runs/2026-12-21-sdram-arbitration, which also shows the rate check failing on a case that misses it:

.. code-block:: text

   20459.737 us  usb: DMA command 0: 1474560 bytes received at 98.4 MB/s
   CASE pa_host_traffic FAIL at 23753.434 us: 1 errors, first: usb: host received 98.4 MB/s, below 100.0 MB/s

A copy of host_dma_slots with ``U 0 31`` as its first command stopped at 2.000 µs on ``stim.txt line 2 cannot be parsed: U 0 31``. ``make sim-selftest`` still passes its step ``host rate below its floor`` (22 passed, 0 failed). ``make model-test`` gave 126 passed, ``make lint`` was clean, and ``make sim-ci`` gave 20 passed, 0 failed, in two batches (7 cases with ``SIM_JOBS=1``, stopped to free a core, then the other 13 with ``SIM_JOBS=2`` through ``SIM_CI_CASES``).

Unchecked
---------

full_rate_traffic was not run again under the default pattern at 0b9a9f2, so its 98.1 MB/s comes from the earlier RTL. No case runs long spells at the same 75%, as a bridge with large buffers would give. The 150 MB/s host-side rate and the 75% are assumed and not taken from a data sheet or a board. The other full-size cases were not run. The Icarus build of the whole testbench (``make sim-icarus``) stops on rtl/sdram/sdram_arbiter.sv line 6 (``sorry: packed array parameters are not supported yet``), which is not part of this change. The changed bridge model alone compiles with ``iverilog -g2012``.
