Full-size cases
===============

Eleven of the twelve full-size cases (U = 192) ran in Verilator through ``make sim-full`` on clean checkouts: point_linear_n5_full, speckle_convex_n9_full, speckle_linear_n11_full, pa_at_set_end and tilt_limit at commit 42d7c9a, core_reset_twice, sdram_reset_pa and pa_at_set_end at commit 99350fa, and convex11_swap, core_reset_after_set, pa_error_line60 and pa_stop_line60 at commit dc531a1. All passed except pa_error_line60, which failed and passed after the fix described below. Every published frame matched the reference model in all 122,880 bytes, every good raw PA slot matched in all 81,920 bytes, and no set that the case expects to lose was published.

Results
-------

======================== ====== ========== ============ ============= ======================= ==========
Case                     Result Lines      Cine         PA headers    Lines sent while        Wall time
                                           publishes    judged        link_fc_p was low       (s)
======================== ====== ========== ============ ============= ======================= ==========
point_linear_n5_full     pass   1,920      2            0             0                       185
speckle_convex_n9_full   pass   3,456      2            0             0                       314
speckle_linear_n11_full  pass   4,224      2            0             0                       389
pa_at_set_end            pass   6,016      6            2             0                       559
tilt_limit               pass   6,720      6            0             0                       635
core_reset_twice         pass   6,720      4            0             13                      600
sdram_reset_pa           pass   6,976      6            2             0                       610
convex11_swap            pass   5,664      3            0             2                       561
core_reset_after_set     pass   3,840      3            0             0                       388
pa_stop_line60           pass   10,944     10           3             26                      1,030
pa_error_line60          fail   5,951      6            1             0                       604
pa_error_line60, fixed   pass   10,944     10           3             0                       835
======================== ====== ========== ============ ============= ======================= ==========

The run at 42d7c9a also measured the time from the end of a set's last line on the link to its good header in the SDRAM model. The longest was 220.4 µs (tilt_limit, the linear geometry at the tilt limit, with six stripes left at the last line), and in pa_at_set_end, with a PA frame on the link after the set, it was 164.7 µs. The limit of 1 ms was met with a margin of 780 µs in every publish. At the full line rate no line was sent while link_fc_p was low, so no line was dropped, except in core_reset_twice, where 13 lines arrived while the core domain was held in reset and cleared its banks, which the case expects.

pa_error_line60 failed at dc531a1 with "set 2 is published, but it must never be". A CRC error at line 60 of a PA frame in the middle of set 2 dropped that line. The PA frame was correctly stored bad, but the tag gap that PA line 61 revealed was overwritten when line 62 was checked, so the B-mode set carried on and was published. A lost line may have been a B-mode line, so the sequencer now aborts the set in progress on a gap that a PA line reveals (commit 5573f02). With that change the case passed on the working tree that became 5573f02. In pa_stop_line60 the 26 lines sent while link_fc_p was low fall in the clock stop that the case makes, and in convex11_swap the 2 lines fall in the probe swap, whose partial set the case expects to lose.

Unchecked
---------

cine_ring_wrap did not run. cine_ring_wrap needs about 483 ms of simulated time. The worst group-conflict geometry of the specification is not among the cases.
