Full-size cases of the final RTL
================================

Every full-size case but cine_ring_wrap was run in Verilator with ``make sim-full`` (seed 1), five at a time on a clean copy of the tracked files, while the place and route of the same round loaded the machine. The RTL changed three times while they ran, so the cases are split over three commits.

* The 29 cases in the table ran on commit df25ba8.
* full_rate_traffic and pa_host_traffic ran on the working tree that became 714227f (runs/2026-12-21-host-rate). Its RTL is that of df25ba8 with the arbiter's quanta written as one vector, which scripts/check_equivalence.sh proves equal to that of df25ba8 (4e948c2).
* The final RTL of fb47f9d adds a one-cycle delay to the SDRAM command counters (75687b8) and chooses the clear's next block in two registered stages (fb47f9d). On it, ``make sim-ci`` passed 21 of 21 short cases, and the six full-size cases that abort, swap or reset a set mid-way were run again: abort_all_blocks, video_probe_swap, convex11_swap, core_reset_twice, pa_error_line60 and video_aborted_set all passed.

Results on df25ba8
------------------

======================= ====== ========= ======== ======== ====== ===== ===== =======
Case                    Result Sim (µs)  Wall (s) Frame in Lines  Lines Holds Longest
                                                  memory          while       hold
                                                  (µs)            low         (µs)
======================= ====== ========= ======== ======== ====== ===== ===== =======
abort_all_blocks        pass   7,992.8   342      113.7    2,860  0     0     0.00
convex11_swap           pass   15,458.0  823      114.9    5,664  0     0     0.00
core_reset_after_set    pass   10,616.3  567      113.7    3,840  0     0     0.00
core_reset_twice        pass   18,223.2  865      114.3    6,720  1     1     14.65
first_cycle_sdram       pass   3,793.3   144      295.0    368    0     0     0.00
first_cycle_usb         pass   2,793.2   93       295.3    368    0     0     0.00
four_state_short        pass   711.1     27       378.0    20     0     0     0.00
group_conflict_n11_full pass   11,478.8  605      46.1     4,224  0     0     0.00
group_conflict_n9_full  pass   9,478.3   480      46.1     3,456  0     0     0.00
host_dma_sdram_reset    pass   4,005.4   121      295.0    80     0     0     0.00
host_dma_usb_reset      pass   2,875.1   105      295.0    80     0     0     0.00
pa_at_set_end           pass   16,213.0  874      164.7    6,016  0     0     0.00
pa_error_line60         pass   29,046.9  1,230    173.0    10,944 0     0     0.00
pa_overlay_100hz        pass   27,442.5  1,125    -        640    0     0     0.00
pa_overlay_10hz         pass   105,711.1 4,593    114.0    4,096  0     0     0.00
pa_overlay_sdram_reset  pass   16,643.7  802      -        256    0     0     0.00
pa_overlay_speckle      pass   19,800.9  1,056    167.7    3,712  0     0     0.00
pa_stop_line60          pass   29,312.6  1,152    172.8    10,944 2     2     13.12
point_linear_n5_full    pass   5,544.1   209      113.7    1,920  0     0     0.00
sdram_reset_pa          pass   18,731.4  946      164.8    6,976  0     0     0.00
speckle_convex_n9_full  pass   9,547.9   404      114.8    3,456  0     0     0.00
speckle_linear_n11_full pass   11,546.3  608      113.7    4,224  0     0     0.00
tilt_limit              pass   18,491.9  975      220.5    6,720  0     0     0.00
video_aborted_set       pass   66,494.1  1,288    113.7    2,880  0     0     0.00
video_link_stop         pass   66,508.0  1,294    113.7    2,880  1     1     14.65
video_offset_limits     pass   66,496.3  1,195    113.7    960    0     0     0.00
video_overlay           pass   33,200.6  600      166.0    1,088  0     0     0.00
video_pixel_reset       pass   74,104.8  1,253    113.7    960    0     0     0.00
video_probe_swap        pass   66,655.1  1,363    114.9    3,288  0     0     0.00
======================= ====== ========= ======== ======== ====== ===== ===== =======

29 passed, 0 failed. Every published frame equalled the model in all 122,880 bytes, every displayed video frame in every active pixel, every overlay in all its bytes, and every DMA word the model's frame or header word. No line was dropped. The lines started while link_fc_p was low are the one line that the flow-control rule allows after each fall, in the cases that stop the link clock or reset a domain, and the link model held the next line back each time.

abort_all_blocks left 32 dirty blocks, which were cleared 1,039 cycles after the abort with at most 439 words in the line FIFO; on fb47f9d the same case gave 1,040 cycles and 440 words. The longest time from a set's last line to its frame in memory was 295.3 µs in the short-frame reset cases and 220.5 µs in tilt_limit. four_state_short, the 20-line set of the four-state run, was in memory 378.0 µs after its last line, also within the 1 ms.

Memory traffic on 714227f
-------------------------

================= ====== ========= ================== ==================== ===========
Case              Result Host rate Worst frame in     Video wait (bound    Wall (s)
                         (MB/s)    memory (µs)        175 cycles)
================= ====== ========= ================== ==================== ===========
full_rate_traffic pass   147.2     266.5              144                  1,572
pa_host_traffic   pass   149.4     132.7              140                  1,152
================= ====== ========= ================== ==================== ===========

Both cases ran with the USB bridge model at the assumed availability of 75%, and every port stayed within its derived wait bound (runs/2026-12-21-host-rate).

Unchecked
---------

cine_ring_wrap takes about four hours and was not run in this round; it passed at 9b6eae7. The other 23 cases were not run again on fb47f9d, whose changes since df25ba8 touch only the SDRAM command counters and the choice of the block to clear after an abort.
