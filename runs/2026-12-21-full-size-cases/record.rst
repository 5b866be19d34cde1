Full-size cases of the whole engine
===================================

The full-size cases were run with ``make sim-full`` (Verilator, seed 1) on clean copies of the tracked files, once the video unit, the overlay converter and the host DMA were in. The cases of the video, the converter, the host DMA, the memory traffic and the domain resets ran at commit 58140d8, and the earlier full-size cases ran again at commit 5e79ed3 or later, whose RTL is that of 58140d8. The ring case cine_ring_wrap ran at commit 9b6eae7, before this round of changes, because it takes four hours. Since 58140d8 every case also checks every active pixel of every displayed video frame against the reference model.

Results
-------

======================== ====== ========== ============ =========== ============ ========= ==========
Case                     Result Lines      Cine         PA headers  Lines sent   Longest   Wall time
                                           publishes    judged      while        frame in  (s)
                                                                    link_fc_p    memory
                                                                    was low      (µs)
======================== ====== ========== ============ =========== ============ ========= ==========
video_offset_limits      pass   960        1            0           0            113.7     1,022
video_pixel_reset        pass   960        1            0           0            113.7     1,122
video_overlay            pass   1,088      1            1           0            166.1     627
video_probe_swap         fail   3,288      1            0           2            113.7     1,276
pa_overlay_100hz         pass   640        0            5           0                      1,006
pa_overlay_speckle       fail   3,712      2            2           0            167.5     724
pa_overlay_sdram_reset   pass   256        0            2           0                      525
host_dma_sdram_reset     pass   80         1            0           0            295.0     110
host_dma_usb_reset       pass   80         1            0           0            295.0     76
first_cycle_sdram        pass   368        2            1           0            295.0     106
first_cycle_usb          fail   368        3            1           0            295.1     81
full_rate_traffic        fail   11,904     12           3           0            180.2     1,258
cine_ring_wrap           pass   4,840      483          0           5            404.1     14,834
======================== ====== ========== ============ =========== ============ ========= ==========

In the converter cases every published overlay equalled the model's in all 122,880 bytes (four in pa_overlay_100hz, two each in pa_overlay_speckle and pa_overlay_sdram_reset, three in full_rate_traffic). pa_overlay_sdram_reset restarted the conversion into the same buffer after the SDRAM-domain reset and published it correctly, which decides the review row SDRAM-RESET-PA-WRITE. In the host cases every DMA word equalled the model's frame and header words, and after the SDRAM-domain reset the rest of the read came as zeros with the error status set.

cine_ring_wrap published 483 sets, so the 481-slot ring wrapped, and every slot matched the model when it was published and the newest slot again at the end. Its five lines sent while link_fc_p was low fall in the clock stop that the case makes. The training after that stop took 50.7 µs with the receiver of 9b6eae7, which the testbench of that commit did not yet judge.

Failures
--------

video_probe_swap cuts a linear set after 600 lines with the first line of a convex set. The cut set's slot was marked bad, link_fc_p then fell for 6.6 µs while the link model started two lines of the convex set, and the convex set was never published, so no frame after the cut reached the screen. The specification's "Next-set hold and line FIFO" says that the line FIFO absorbs the hold after an abort without flow control.

pa_overlay_speckle stored both PA frames and published both overlays correctly, but the video check failed: at the vertical sync after the second set's publish the checker allowed set 2 on screen, the model's video file holds no image for set 2, and the pixels then differed from the frame the checker expected. This is a disagreement between the model's estimate of which sets can be shown and the checker, and its cause was not found.

first_cycle_usb forces the usb-domain reset during a DMA read. Three usb_clk cycles after the forced request, and before the domain reset was seen asserted, the bridge wrote one word to the host with usb_be 0000 and data zero, which the USB bridge model reports as an unexpected word. The specification does not allow a write strobe with no byte enabled, and the cause in the host bridge was not found.

full_rate_traffic met every check except the host rate: the host received 97.1 MB/s over its request of 1,966,080 bytes against the 100 MB/s of the requirements. The measured waits of every port are in the specification's "SDRAM budget".

Unchecked
---------

The Icarus four-state run of the top level (``make sim-icarus``) does not build: Icarus 13 rejects constructs in tb/tb_pkg.sv, tb/publish_checker.sv and rtl/seq/set_tracker.sv. Line coverage and the netlist smoke test were not run.
