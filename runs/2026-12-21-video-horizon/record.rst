Video file over the whole run
=============================

The runs below were made on the working tree on top of 2c91079, whose RTL, testbench and model other than model/straiten_model/video.py are those of 6085bab. Every case ran with ``make sim-full`` or ``make sim-ci`` (Verilator, seed 1).

Cause and fix
-------------

pa_overlay_speckle failed on the video check, although both sets and both overlays matched the model. The generator listed the vertical syncs of video.txt only up to the end of the stimulus, at 15.92 ms in this case, and the first vertical sync after the first frame falls at about 16.2 ms. It therefore wrote no grey image at all. The testbench does not stop at the end of the stimulus. It waits for the overlay of the second PA frame, which the converter published 3.7 ms after its raw slot, and it checks video all that time. At the sync at 16.69 ms the newest cine notice was set 2, published at 15.93 ms with a good header, so the checker expected set 2 on screen, as the rule of "Video" in the specification gives. The video unit showed set 2, and the checker compared it with a zero image area, because it had no image for set 2.

The RTL and the checker both follow the specification, and the estimate was wrong. The generator now lists the syncs up to the latest time at which the testbench can still be checking video. That is the end of the stimulus plus the default end wait of 2 ms, or in a converter case 10 ms after the latest publish of the last good raw frame, with 5 ms more for every SDRAM-domain reset after it, plus the margin of the estimate. Only the list of images changes. The sets that must be shown and the count of whole frames are still judged against the end of the stimulus. The check itself is unchanged.

Lines from the log before the fix::

    16688.840 us  video: ERROR set 2 may be on screen, but video.txt gives no image for it
    19794.933 us  video: ERROR frame 2 pixel (419, 40) got 010101 expected 000000
    CASE pa_overlay_speckle FAIL at 19794.933 us: 10 errors, first: video: set 2 may be on screen, but video.txt gives no image for it

and after it::

    16017.185 us  video: frame 1, whole: all 921600 pixels match no slot (image area zero), no overlay
    19794.933 us  video: frame 2, cut in line 139: all 179195 pixels match set 2 from cine slot 1, overlay of PA frame 1 from buffer 0
    CASE pa_overlay_speckle PASS at 19794.933 us

Results
-------

=================== ============================== =================== ==============================
Case                Before                         After               Command
=================== ============================== =================== ==============================
pa_overlay_speckle  FAIL, 10 errors, 829.9 s       PASS, 866.6 s       ``make sim-full``
video_overlay       not run                        PASS, 701.2 s       ``make sim-full``
video_aborted_set   not run                        PASS, 1,394.6 s     ``make sim-full``
convex11_swap       not run                        PASS, 535.7 s       ``make sim-full``
pa_at_set_end       not run                        PASS, 626.6 s       ``make sim-full``
full_rate_traffic   not run                        FAIL, 1 error       ``make sim-full``
video_first_switch  not run                        PASS, 591.4 s       ``make sim-ci``
=================== ============================== =================== ==============================

The full-size cases ran two at a time (``SIM_JOBS=2``). full_rate_traffic failed only on the host rate of 97.1 MB/s, as before, and its second frame, cut at line 670 by the end of the run, matched set 6 with the overlay of PA frame 1 in all 858,121 pixels. ``make sim-ci`` gave 20 passed, 0 failed, and ``make video-unit`` 9 passed. ``make model-test`` gave 113 passed. The new unit test test_images_cover_the_wait_for_the_last_overlay builds a short converter case of the same shape and asks for the image of set 2. Its image assertion, run against the model of 2c91079, failed with no image listed.

The generator of the working tree was run on the 48 case files other than cine_ring_wrap, and the images, the sets that must be shown and the count of whole frames were compared with the model of 2c91079. Only the images changed, in four cases: pa_overlay_speckle gains sets 1 and 2, convex11_swap sets 3 and 4, pa_at_set_end sets 5 and 6, and full_rate_traffic set 12.

Unchecked
---------

cine_ring_wrap was left out of the comparison because of its length and was not run. The comparison was made with a script outside the repository. In pa_overlay_speckle set 2 was on screen only in the frame that the end of the run cut at line 139, so it was never checked in a whole frame. The lines of this case came 176 to 180 µs later than the generator's timeline, because the generator counts the 804 register writes as taking no time. This was not changed.
