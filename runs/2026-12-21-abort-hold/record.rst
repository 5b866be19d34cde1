Hold after an abort with a twelve-line FIFO
===========================================

The runs below were made on the working tree on top of 2c91079, committed as 5187901. Every case ran in the Verilator testbench at seed 1, with ``make sim-ci`` and ``make sim-full`` one case at a time, three cases side by side. The figures marked before come from runs/2026-12-21-full-size-cases (6085bab), from the CI run of 6085bab and, for abort_all_blocks, from a run on the RTL of 2c91079.

Cause and fix
-------------

After an abort, the clear of all 32 blocks holds the next set for about 1,044 core cycles. The six-line FIFO absorbed about 1,080 at the full line rate, which left about 40 cycles. No case dirtied all 32 blocks, and the link model never held a line back, so a run could not show whether a design leaning on flow control passed.

The line FIFO now has 1,024 words in four DP16KD of 1,024 × 18, so it holds twelve lines, and its pointers, the published Gray pointer and the fill register 0x012C are one bit wider. link_fc_p keeps its rule and now falls above 860 words. At the full line rate the FIFO absorbs a hold of about 2,530 cycles, 2.4 times the worst clear ("Next-set hold and line FIFO" in the specification). The clear itself was not changed, so ``make accum-timing`` was not run again.

The link model now obeys the flow-control rule at the latest point it allows. The testbench counts the dirty blocks of every abort clear, and the case abort_all_blocks cuts a set after 940 of its 960 lines, when its strips have written all 32 blocks, and requires all 32 dirty.

Results
-------

================================== ========================== ==========================
Figure                             Before (six lines)         After (twelve lines)
================================== ========================== ==========================
hold absorbed at the full rate     about 1,080 cycles         about 2,530 cycles
worst clear (32 blocks)            about 1,044 cycles         about 1,044 cycles
video_probe_swap, link_fc_p        fell for 2.0 µs, 1 line    stayed high through the
                                   started while low          clear, no line while low
video_probe_swap, highest fill     not read                   376 words
abort_all_blocks                   pass, link_fc_p low 5.9    pass, 32 blocks, 1,037
                                   µs, 1 line while low, 1    cycles, 439 words,
                                   line held 1.55 µs          link_fc_p high
DP16KD after synthesis             164                        166
LUT4 / flip-flops after synthesis  34,707 / 45,092            34,665 / 45,107
================================== ========================== ==========================

Lines from the log of abort_all_blocks::

     2893.212 us  clear: abort clear of 32 dirty blocks done 1037 cycles after the abort
     5492.323 us  publish: set 2 in cine slot 0: all 122880 bytes match
     7992.171 us  publish: set 3 in cine slot 1: all 122880 bytes match
     7992.822 us  clear: most dirty blocks in one abort clear 32, longest clear 1037 cycles, highest line FIFO fill 439 words
    CASE abort_all_blocks PASS at 7992.822 us

The case was then given the step ``check_drops``, which reads both dropped-line counters (0x0120 and 0x0124) at its end and expects zero, and it passed again with the same figures on the final testbench build (``make sim-full SIM_FULL_CASES=abort_all_blocks``, 329 s).

``make sim-ci`` passed 20 of 20. The full-size cases that stop the clock, swap the probe or reset a domain gave the results below. The lines while low and the holds are those of the link model that obeys the rule.

======================= ====== ======= ===== ===========
Case                    Result Lines   Holds Wall time
                               while              (s)
                               low
======================= ====== ======= ===== ===========
abort_all_blocks        pass   0       0     330
video_probe_swap        pass   0       0     1,497
convex11_swap           pass   0       0     807
core_reset_twice        pass   1       1     795
pa_stop_line60          pass   2       2     1,300
video_link_stop         pass   1       1     1,405
video_aborted_set       pass   0       0     1,423
video_pixel_reset       pass   0       0     1,220
core_reset_after_set    pass   0       0     472
sdram_reset_pa          pass   0       0     886
pa_overlay_sdram_reset  pass   0       0     601
first_cycle_sdram       pass   0       0     127
first_cycle_usb         fail   0       0     100
host_dma_sdram_reset    pass   0       0     116
host_dma_usb_reset      pass   0       0     106
video_offset_limits     pass   0       0     912
video_overlay           pass   0       0     489
======================= ====== ======= ===== ===========

first_cycle_usb fails as before, on the word with usb_be 0000 that the bridge writes as the forced usb reset begins. The runs with ``+link_ignore_fc`` are in the verification document ("Flow control and aborts").

Both checks were seen to fail. The generator refused abort_all_blocks cut after 300 lines ("no cut set writes 32 blocks before its abort, at most 16"), and gap_reveals_new_set with ``B 32`` added to its stimulus failed in the testbench with "no abort left 32 dirty blocks, at most 14".

Unchecked
---------

``make link-timing`` (seed 1, link pads placed, a third above the clocks) gave 144.8 MHz on link_clk and 150.0 MHz on core_clk, against 146.4 and 171.2 MHz with two EBRs, both above their targets of 133 and 120 MHz. Place and route of the whole design, ``make units``, ``make link-timing-ooc`` and ``make test`` were not run with the deeper FIFO. The core_clk margin of the committed seed was already missed at 6085bab, and the two EBRs were not placed in the whole design. cine_ring_wrap and the full-size cases that do not stop, swap or reset were not run. The runs of ``make sim-ci`` and of the first full-size cases used a testbench build from before ``+link_ignore_fc`` was added to the link model, which changes nothing while that plusarg is absent. abort_all_blocks was also run on the RTL of 2c91079, whose FIFO has six lines, with the same testbench build (the five link files of 2c91079 in place of the new ones). It passed with the link model that holds lines back, but link_fc_p fell for 5.9 µs, one line started while it was low and the next was held for 1.55 µs. With ``+link_ignore_fc`` it passed as well, with four lines started while link_fc_p was low and none dropped. The six-line FIFO therefore held the worst clear in this run, with link_fc_p down, as the derivation of about 40 cycles of margin predicts.
