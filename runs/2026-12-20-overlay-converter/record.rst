Overlay converter, unit runs
============================

The overlay converter was checked alone on the working tree before its first commit, bf38e56. ``make unit-convert`` compares it with the reference model, and ``make convert-timing`` synthesizes it with Yosys (``synth_ecp5``) and places and routes it with nextpnr-ecp5 0.11.1 out of context (``--85k --package CABGA381 --speed 8 --out-of-context``, two threads) against core_clk at 120 MHz, a third above its target. The whole design was then synthesized and packed with ``make synth pack`` and run through ``make sim-ci``.

Timing and size
---------------

The first version reached 103.33 MHz. Its worst path ran from the depth register of the pixel walk through the window check and the placement of the new window into the refill base, two carry chains and a compare in one cycle. The placement now takes a cycle of its own. The next worst paths ran from the same registers, and from the window base memory, through the range and window compares into the issue decision, which enables about 250 flip-flops. These flags are now formed a cycle ahead from the loaded, stepped or refilled values, and the base of the next strip's right ray is read when its command is formed and follows any refill of that ray until the command is taken.

The first version also set each ray up with the lane's whole strip setup, which computes two rays in step, although a PA ray is set up alone. The converter now runs one copy of the lane's ray arithmetic (lane_ray_setup) with the lane's schedule less its row steps. A bit-serial setup on one adder was tried and dropped, because it came out larger (4,009 LUT4 and carry cells).

========== ====================== ======= ======= ===== ========
Version    Fmax by seed (MHz)     LUT4    FF      EBR   MULT18
========== ====================== ======= ======= ===== ========
first      103.33 (seed 1)        4,212   3,051   3     8
final      123.29, 125.68, 122.96 4,083   2,701   3     7
========== ====================== ======= ======= ===== ========

The LUT4 figure counts carry cells as nextpnr does (TRELLIS_COMB), and 32 more LUTs serve as distributed RAM for the window bases and the word queue. The flags formed a cycle ahead cost about 260 LUT4 over the version between, which reached 124.22 MHz on seed 1 but 117.45 MHz after an unrelated change. The worst routed path of seed 1 now runs from a depth register through the step adder and the window compare into the window flag::

    Info: Max frequency for clock 'clk': 123.29 MHz (PASS at 120.00 MHz)
    Info: 3.47 ns logic, 4.64 ns routing

In the whole design, ``make synth pack`` reported 47,968 LUT4 and carry cells (57%), 40,242 flip-flops, 157 EBRs (75%) and 60 multipliers. The README gives 152 EBRs and 53 multipliers for commit c514c1b. Of the 5 more EBRs, 3 are in the converter and 2 are the FIFOs of ports 3 and 4, which synthesis removed while those ports were tied off. The netlist now holds port FIFOs for ports 1 to 4 and none for the idle ports 0 and 5.

Model comparison
----------------

``make unit-convert`` ended with ``9 passed, 0 failed``. Every published overlay equals the model in all 122,880 bytes.

====================================== ============= =============
Run                                    Core cycles   Window reads
====================================== ============= =============
point_linear                           306,132       2,560
speckle_convex                         334,423       3,191
speckle_linear_short (80 PA rays)      242,815       1,760
speckle_convex_narrow (9 PA rays)      135,928       210
speckle_convex +lose_row=150           502,491       3,191
====================================== ============= =============

The cycles run from the raw publish to the overlay publish, with reads returned 12 to 42 cycles after they are taken. A window that started one word below the missing pair needed 2,944 and 3,198 reads and 320,917 and 333,766 cycles in the first two runs, so the window now starts at the pair's own word.

The check was seen to fail. The first convex run, before a sign extension of Dz was fixed, differed from the model in 34,067 pixels. With one byte of the expected overlay changed, point_linear failed with one pixel. With a vector folder missing its plusargs file, or with no testbench binary, every affected run failed and named the reason. ``make convert-timing`` stopped with an error on the first version.

Not checked
-----------

The converter exceeds its plan of about 2,800 LUTs by about 1,300. Hold is not reported out of context. The frame time under a draining set and a PA frame is derived in "PA raw path and overlay converter", not measured, and no top-level case lasts until a conversion ends. The whole design was not placed and routed with the converter.
