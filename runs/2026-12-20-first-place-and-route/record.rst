First place and route of the whole design
==========================================

The whole design was synthesized with Yosys (``synth_ecp5``) and placed and routed once with nextpnr-ecp5 0.11.1 for the LFE5U-85F-8 in CABGA381, with the committed LPF, ``--placer static``, seed 1 and two threads. The run finished in 23 minutes. It does not close timing: core_clk reaches 80.52 MHz against 90 MHz. Every other clock passes.

The netlist was built from the working tree on top of commit 2edf3a8, with the link receiver as later committed in 6449c69 and the accumulation banks in an intermediate state of the timing rework that landed in a later commit. The nextpnr invocation was the one of ``make pnr`` run by hand on that netlist, because the rework changed the sources under the content-keyed stage folder.

Results
-------

========================= ============ ========== ========
Clock                     Fmax (MHz)   Target     Result
========================= ============ ========== ========
core_clk                  80.52        90         fail
sdram_clk                 182.62       125        pass
link_clk                  129.28       100        pass
usb_clk                   153.42       100        pass
pixel_clk                 207.51       74.25      pass
osc25_clk                 299.94       25         pass
========================= ============ ========== ========

========================= ========== ========== =======
Resource                  Used       Device     Share
========================= ========== ========== =======
LUT4 and carry cells      43,085     83,640     51.5%
Flip-flops                36,942     83,640     44.2%
EBR (DP16KD)              152        208        73.1%
18 × 18 multipliers       53         156        34.0%
I/O                       148        365        40.5%
========================= ========== ========== =======

Synthesis gave 29,351 LUT4, 4,795 carry cells, 3,249 PFUMX and 269 distributed RAM blocks. The video unit, the overlay converter and host DMA are not built, so these figures are below the plan's 47,300 LUTs. nextpnr printed no hold violation after routing. The 23 crossings that nextpnr lists have at most 2.51 ns of routed delay between two clocks, against a bound of one period of the faster clock (8 ns or more). The longest pin path is 4.69 ns (led[3]).

Cause of the core_clk miss
--------------------------

The worst core_clk path is 1.65 ns of logic and 10.76 ns of routing::

    sequencer.drain_valid (88,36) -> drain.ring_known -> sequencer.dc_fire -> sequencer.drain_valid_LUT4_D
      -> trackers[0].release_taken -> sequencer.release_load -> sequencer.abort_load (88,36)
      -> 4.95 ns of routing -> sequencer.dc_touched flip-flop enable at (6,68)

The drain command handshake is combinational across the sequencer and the drain (dc_ready depends on dc_valid in the same cycle), and its result enables 32 flip-flops that the placer put at the far corner. The fix is to register the handshake in the sequencer (issue a command only from registered state and load dc_touched from a registered abort), which removes the round trip between units.

The picture shows the lanes (red) spread over most of the die and the 120 bank EBRs (blue) gathered at the lower left, with the sequencer (yellow), link (purple), SDRAM controller (orange), drain (green) and host bridge (brown) near their pins.

.. image:: placement.png

Unchecked
---------

Only seed 1 was run. The link's edge clock (link_eclk) drives no fabric path, so nextpnr reports no figure for it, and its capture window rests on the paper budget of the specification. The out-of-context runs of the units are in the record of unit timing.
