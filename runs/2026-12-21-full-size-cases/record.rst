Full-size cases of the whole engine
===================================

The full-size cases were run with ``make sim-full`` (Verilator, seed 1) on clean copies of the tracked files once the video unit, the overlay converter and the host DMA were in. The cases of the video, the converter, the host DMA, the memory traffic and the domain resets ran at commit 58140d8, and the earlier full-size cases at commit b55cae8, whose RTL is that of 58140d8. Since 58140d8 every case also checks every active pixel of every displayed video frame against the reference model. The ring case cine_ring_wrap ran at commit 9b6eae7, before this round of changes, because it takes four hours. video_probe_swap ran again with the clear fix of commit 6085bab.

Results
-------

======================== ====== ====== ======= ======= ======== ======== ======
Case                     Result Lines  Cine    PA      Lines    Longest  Wall
                                       publish headers while    frame in time
                                               judged  link_fc  memory   (s)
                                                       low      (µs)
======================== ====== ====== ======= ======= ======== ======== ======
point_linear_n5_full     pass   1,920  2       0       0        113.7    286
speckle_convex_n9_full   pass   3,456  2       0       0        114.8    469
speckle_linear_n11_full  pass   4,224  2       0       0        113.7    518
pa_at_set_end            pass   6,016  6       2       0        164.7    771
tilt_limit               pass   6,720  6       0       0        220.5    873
core_reset_twice         pass   6,720  4       0       7        113.7    816
sdram_reset_pa           pass   6,976  6       2       0        162.5    839
convex11_swap            pass   5,664  3       0       2        114.9    733
core_reset_after_set     pass   3,840  3       0       0        113.7    519
pa_stop_line60           pass   10,944 10      3       14       173.1    1,362
pa_error_line60          pass   10,944 10      3       0        173.0    1,304
group_conflict_n9_full   pass   3,456  2       0       0        46.1     461
group_conflict_n11_full  pass   4,224  2       0       0        46.1     558
video_link_stop          pass   2,880  2       0       7        113.7    1,361
video_aborted_set        pass   2,880  2       0       0        113.7    1,342
video_offset_limits      pass   960    1       0       0        113.7    1,022
video_pixel_reset        pass   960    1       0       0        113.7    1,122
video_overlay            pass   1,088  1       1       0        166.1    627
video_probe_swap         fail   3,288  1       0       2        113.7    1,276
pa_overlay_10hz          pass   4,096  4       2       0        113.8    4,022
pa_overlay_100hz         pass   640    0       5       0                 1,006
pa_overlay_speckle       fail   3,712  2       2       0        167.5    724
pa_overlay_sdram_reset   pass   256    0       2       0                 525
host_dma_sdram_reset     pass   80     1       0       0        295.0    110
host_dma_usb_reset       pass   80     1       0       0        295.0    76
first_cycle_sdram        pass   368    2       1       0        295.0    106
first_cycle_usb          fail   368    3       1       0        295.1    81
full_rate_traffic        fail   11,904 12      3       0        180.2    1,258
cine_ring_wrap           pass   4,840  483     0       5        404.1    14,834
======================== ====== ====== ======= ======= ======== ======== ======

With the clear fix of 6085bab, video_probe_swap passed in 1,329 s, with the convex set published and every byte equal to the model, and one line sent while link_fc_p was low, the one that the flow-control rule allows.

Every published frame matched the model in all 122,880 bytes, and no set that a case expects to lose was published. The lines sent while link_fc_p was low fall in the clock stops, core resets and probe swaps that the cases make. The group conflict cases, with 9 and 11 angles 0.016 degrees apart at the full line rate, dropped no line and published each set 46.1 µs after its last line. In the converter cases every published overlay equalled the model's in all 122,880 bytes (two in pa_overlay_10hz, four in pa_overlay_100hz, two each in pa_overlay_speckle and pa_overlay_sdram_reset, three in full_rate_traffic). pa_overlay_sdram_reset restarted the conversion into the same buffer after the SDRAM-domain reset and published it correctly, which decides the review row SDRAM-RESET-PA-WRITE. In the host cases every DMA word equalled the model's frame and header words, and after the SDRAM-domain reset the rest of the read came as zeros with the error status set.

cine_ring_wrap published 483 sets, so the 481-slot ring wrapped, and every slot matched the model when it was published and the newest slot again at the end. The training after its clock stop took 50.7 µs with the receiver of 9b6eae7, which the testbench of that commit did not yet judge.

Failures
--------

video_probe_swap cuts a linear set after 600 lines with the first line of a convex set. A shortened run with the sequencer, clear and FIFO states printed showed the cause. The clear of the cut set's 26 dirty blocks took 42 cycles a block instead of 32, because it released its pause and waited for the pipelines again before every block, so the next set was held for 1,102 cycles. The line FIFO filled, link_fc_p fell, and the link model, which never holds a line back, started a second line after the fall, which the FIFO dropped. The tag gap then aborted the convex set. A link model that obeys the flow-control rule lost nothing in the same run. Commit 6085bab clears the blocks back to back under one pause, which gives a hold of 852 cycles.

pa_overlay_speckle stored both PA frames and published both overlays correctly, but the video check failed. At the vertical sync after the second set's publish the checker allowed set 2 on screen, the model's video file holds no image for set 2, and the pixels then differed from the frame the checker expected. This is a disagreement between the model's estimate of which sets can be shown and the checker, and its cause was not found.

first_cycle_usb forces the usb-domain reset during a DMA read. Three usb_clk cycles after the forced request, and before the domain reset was seen asserted, the bridge wrote one word with usb_be 0000 and data zero to the host, which the USB bridge model reports as an unexpected word. The cause in the host bridge was not found.

full_rate_traffic met every check except the host rate: the host received 97.1 MB/s over its request of 1,966,080 bytes against the 100 MB/s of the requirements. The measured waits of every port are in the specification's "SDRAM budget".

Unchecked
---------

The Icarus four-state run of the top level (``make sim-icarus``) does not build, because Icarus 13 rejects constructs in tb/tb_pkg.sv, tb/publish_checker.sv and rtl/seq/set_tracker.sv. Line coverage and the netlist smoke test were not run. The cases other than video_probe_swap were not run again after 6085bab.
