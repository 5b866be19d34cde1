Full-size cases
===============

Seven of the twelve full-size cases (U = 192) ran in Verilator through ``make sim-full`` on clean checkouts: point_linear_n5_full, speckle_convex_n9_full, speckle_linear_n11_full, pa_at_set_end and tilt_limit at commit 42d7c9a, and core_reset_twice, sdram_reset_pa and pa_at_set_end at commit 99350fa. Every one passed. Every published frame matched the reference model in all 122,880 bytes, every good raw PA slot matched in all 81,920 bytes, and no set that the case expects to lose was published.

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
======================== ====== ========== ============ ============= ======================= ==========

The run at 42d7c9a also measured the time from the end of a set's last line on the link to its good header in the SDRAM model. The longest was 220.4 µs (tilt_limit, the linear geometry at the tilt limit, with six stripes left at the last line), and in pa_at_set_end, with a PA frame on the link after the set, it was 164.7 µs. The limit of 1 ms was met with a margin of 780 µs in every publish. At the full line rate no line was sent while link_fc_p was low, so no line was dropped, except in core_reset_twice, where 13 lines arrived while the core domain was held in reset and cleared its banks, which the case expects.

Unchecked
---------

convex11_swap, core_reset_after_set, pa_error_line60, pa_stop_line60 and cine_ring_wrap did not run. cine_ring_wrap needs about 483 ms of simulated time. The worst group-conflict geometry of the specification is not among the cases.
