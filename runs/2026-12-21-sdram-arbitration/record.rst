SDRAM arbitration under the whole memory traffic
================================================

The strict priority below the PA raw port was replaced by a deficit round robin of the drain, the converter's two ports and the host, and the arbiter now decides only when the engine holds nothing but the command on the bus. The runs below were made on the working tree on top of commit 2c91079, committed as e5ccdbf. The full-size cases ran in Verilator with seed 1, two at a time, while other runs loaded the machine.

Cause
-----

At 2c91079 the host and the converter were served only when the drain had no burst ready, and the drain always has one while it drains. In full_rate_traffic port 5 waited up to 19,948 SDRAM cycles and the overlay port 18,457. The bounds of 84 and 308 cycles for video and the PA raw port counted one command of a lower port, but the arbiter granted a new command as soon as its offer register was free. The engine then held up to three decided commands behind the one on the bus (offer, split stage and head), so a priority port waited for up to four. The figures of 279 and 458 cycles also counted from the head of the queue, which for the PA raw port includes the arrival of its own words.

Fix
---

Video and the PA raw port keep their priority. Ports 2 to 5 share the rest in a deficit round robin with quanta of 174, 12, 9 and 61 SDRAM cycles, a command costing its words plus 8. The arbiter grants only when the engine's split and head stages are empty, which costs nothing while commands are at least 4 words long, because the next command reaches the head 6 cycles after the grant. The derivation of the shares, the 1 ms figure and every port's wait bound is in the specification, "SDRAM budget". The testbench now measures each port's wait from the cycle its head command is ready and fails a case with ``traffic`` whose port waits longer than its bound.

Results
-------

``make sim-full SIM_FULL_CASES="full_rate_traffic pa_host_traffic"``. pa_host_traffic ran alone with ``python3 tb/run_cases.py --seed 1 --jobs 1 --simulator build/sim/verilator/Vstraiten_tb --cases-dir build/cases --out-dir build/sim/full2 --timeout 21600 pa_host_traffic``, the command that make runs, after the case file moved its second PA frame to 10.1 ms after the first (the first run, with the frames 9.6 ms apart, was stopped). The wall times were 1,562 s for full_rate_traffic and 1,190 s for pa_host_traffic, and 1,254 s and 977 s without the stall spells. Waits are in SDRAM cycles from ready to the first data word.

==================== ====== ================== ================== ================
Port                 Bound  full_rate_traffic  full_rate_traffic  pa_host_traffic
                            at 2c91079 (1)     now                now
==================== ====== ================== ================== ================
video                175    279                157                150
PA raw               398    458                281                116
drain                3,845  420                463                326
converter, raw       5,020  869                551                517
converter, overlay   9,124  15,843             1,416              1,570
host DMA             4,600  19,948             1,030              421
==================== ====== ================== ================== ================

(1) From the head of the queue, the only measure at 2c91079. The same measure gives 161, 326, 467, 556, 9,649 and 1,035 cycles now.

Both cases published every set, PA frame and overlay equal to the model, dropped no line, sent no line while link_fc_p was low, overflowed no port FIFO and had no video row late. Every set was in memory within 265.0 µs (full_rate_traffic) and 121.2 µs (pa_host_traffic) of its last line, and every DMA word equalled its reference.

::

   25521.209 us  usb: DMA command 0: 1966080 bytes received at 98.1 MB/s
   31584.524 us  ports: controller efficiency 29.1% from the first line to the end of the stimulus: 1128288 data cycles of 3875013 cycles
   CASE full_rate_traffic FAIL at 31584.524 us: 1 errors, first: usb: host received 98.1 MB/s, below 100.0 MB/s
   20459.737 us  usb: DMA command 0: 1474560 bytes received at 98.4 MB/s
   CASE pa_host_traffic FAIL at 23753.434 us: 1 errors, first: usb: host received 98.4 MB/s, below 100.0 MB/s

Both cases still fail the host floor, by less than 2%. The limit is the USB bridge model and not the SDRAM. Its stall spells (each cycle starts one with probability 1/16, 1 to 32 cycles long) hold usb_txe_n high in about 51% of the cycles, and the bridge sends at most one word every other cycle, so the host can receive about 98 to 100 MB/s even from an idle SDRAM. host_dma_slots, with almost no other traffic, received 98.1 MB/s for a cine slot and 99.6 MB/s for a raw slot. At 2c91079 full_rate_traffic received 97.1 MB/s, so the starvation cost only about 1 MB/s of the shortfall. With the stall spells off (``--plusarg=+usb_no_stall``, out-dir build/sim/full-nostall) the host received 195.2 MB/s in full_rate_traffic and 197.1 MB/s in pa_host_traffic, and both cases passed. Every wait was again within its bound (video 152 and 145, PA raw 269 and 131, drain 496 and 278, converter raw 415 and 414, converter overlay 1,538 and 1,534, host 693 and 412 cycles), and every set was in memory within 266.4 and 135.0 µs.

A check that the wait bound fails was made twice. ``make sim-selftest`` holds a command ready for 20 cycles and judges it against bounds of 30 and 10 cycles (0 and 1 errors, 21 of 21 steps passed). A copy of host_dma_slots with ``traffic`` and every bound set to 10 cycles (built under build/probe, not committed) failed with five errors, for example ``port 2 (drain) waited 202 SDRAM cycles from ready to its first data word, beyond its bound of 10``. Port 0 moved nothing in that case and was not judged.

``make sim-ci`` passed 20 of 20 cases, ``make model-test`` 112 tests and ``make lint`` was clean. ``make synth``, ``make clockcheck`` and ``make pack`` passed, with 34,825 LUT4 and 45,158 flip-flops after synthesis and 52,071 LUT4 and carry cells (62%), 44,942 flip-flops, 164 EBR, 63 multipliers and 148 I/O after packing.

Timing
------

``make sdram-timing`` synthesizes sdram_core alone and places and routes it out of context with clocks a third above their targets (sdram_clk 166.7 MHz). The same synthesis and place-and-route commands were run on the sources of 2c91079 for comparison.

============================ ======= ============ =========================================
Sources                      Seed    sdram_clk    Worst path
============================ ======= ============ =========================================
2c91079                      1       169.46 MHz   EBR output of a write FIFO to its staging register
round robin                  1       165.37 MHz   EBR output of a write FIFO to its staging register
round robin                  2       163.85 MHz   arbiter credit to grant to the choice register
============================ ======= ============ =========================================

sdram_clk closes at 125 MHz with at least 31% of margin but misses the third above by up to 1.7%. On seed 1 the first version, which charged the credit in the cycle of the grant, reached 155.52 MHz, and one that charged it a cycle later through one shared adder 150.42 MHz, both with the credit update on the worst path. The charge now lands a cycle later, and each port has its own credit adder. A simulation check in the arbiter reports any decision in the cycle of a late charge. It was seen to fail on a copy of the RTL whose decision ignored the choice register (not committed), where host_dma_slots stopped at 847.6 µs with ``shared-port decision in the cycle of a late charge``. The whole design was not placed and routed.

Not run
-------

The other full-size cases, ``make units``, ``make pnr`` and the Murphi models were not run. The measured waits of the shared ports are 11% to 22% of their bounds, so the cases do not reach the worst cases that the bounds allow for, such as the overlay port paying back its debt over eight turns during a PA frame. Video reached 90% of its bound and the PA raw port 71%.
