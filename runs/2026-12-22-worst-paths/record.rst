Twenty worst core_clk paths of the release RTL
==============================================

nextpnr-ecp5 reports one critical path per clock, so the twenty worst core_clk paths of each seed, one per endpoint, were rebuilt from the routed netlists with ``scripts/worst_paths.py``. The runs are the four free placements of the release RTL (4ba625f, synthesis key 7c490107a25210e6, seeds 1 to 4, ``--placer static``), whose clock figures are given in "Place and route of the final RTL". Every slack below is against the 11.111 ns period of core_clk at 90 MHz, and no core_clk endpoint has a negative slack on any seed.

Those runs were made before the pnr rule wrote route delays or the detailed timing report. Each routed netlist was therefore loaded again with ``scripts/reload_routed.py``, which runs nextpnr-ecp5 with ``--no-pack --no-place``, routes only the global clock nets afresh ("Routing 0 arcs" for the rest) and runs the route delay hook and ``--detailed-timing-report``. A second place and route of the same four seeds from the same netlist and options, started with the hook of dd9ab09, reproduced the earlier logs line for line apart from run times and then stopped at the hook (see "Cause and fix" below), so the reloaded netlists are the routed designs of these seeds.

The figures were made at commit eda5720 with these commands, shown for seed 1 (pnr-c325672b1e245703; seed 2 is pnr-eeb036ab37365aa8, seed 3 pnr-3cc83fc1182b75a8, seed 4 pnr-c97e14391438ac6a)::

    scripts/reload_routed.py --netlist $RUN/straiten_top_routed.json --lpf constraints/straiten.lpf --out build/reload/seed1
    scripts/worst_paths.py --netlist $RUN/straiten_top_routed.json --delays build/reload/seed1/route_delays.jsonl \
        --report $RUN/report.json --reload-report build/reload/seed1/report.json --clock core_clk --count 20

Check against nextpnr
---------------------

The script times the netlist twice. With every carry cell timed as the lower half of its slice, as nextpnr times a reloaded netlist, it must agree with every endpoint arrival of the reload's detailed report. With the real carry halves it must agree with every critical path segment and with the fmax of every clock in the run's own report. All four seeds pass both.

====== ================== ================ ================ =================
Seed   Reload endpoints   Reload segments  Run segments     fmax of 6 clocks
====== ================== ================ ================ =================
1      94,717 of 94,717   158 of 158       156 of 156       agree
2      94,717 of 94,717   138 of 138       138 of 138       agree
3      94,717 of 94,717   202 of 202       152 of 152       agree
4      94,717 of 94,717   216 of 216       154 of 154       agree
====== ================== ================ ================ =================

The reload endpoints are those of all six clocks and the asynchronous ports. An endpoint agrees when its minimum and maximum arrival from every launching clock are within 2 ps of the report. The worst path of each seed is the critical path that nextpnr printed for core_clk, with the same start, end, total and split between logic and routing.

Results
-------

============ =========== ====== ====== ====== ====== ===========
Start unit   End unit    Seed 1 Seed 2 Seed 3 Seed 4 Worst slack
============ =========== ====== ====== ====== ====== ===========
sequencer    sequencer   6      10     8      0      1.267
sequencer    drain       14     0      0      0      1.348
sdram        converter   0      1      6      20     1.401
sdram        sdram       0      8      0      0      1.441
lanes        lanes       0      1      2      0      1.551
sdram        sequencer   0      0      1      0      1.787
lanes        sequencer   0      0      3      0      1.881
============ =========== ====== ====== ====== ====== ===========

The counts are paths among each seed's twenty worst and the slack is in ns. The paths have 1.48 to 2.17 ns of logic and 7.29 to 8.29 ns of routing, with five to eight cell levels, except two paths of seed 3 inside lane 4's pixel stage (``slope`` to ``along``, 4.17 ns of logic through a multiplier, 4.94 ns of routing). The registers behind each pair:

===================== ===================================================== ===================================== ======
Pair                  Start register                                        End register (pin)                    Seeds
===================== ===================================================== ===================================== ======
sequencer, drain      sequencer.drain_valid                                 drain.abort_count (data)              1
sequencer, sequencer  sequencer.link_up_before                              sequencer.accepted_k (enable)         2
sequencer, sequencer  sequencer.release_error_seen                          sequencer.lane_right, lane_left (en.) 1
sequencer, sequencer  sequencer.tables.commit_state                         table RAM read address (ADB)          3
sdram, converter      sdram.core.core_rst                                   converter.walk command and refill     2, 3, 4
sdram, sdram          sdram.core.core_rst                                   port 4 command and write Gray counts  2
sdram, sequencer      sdram.core.core_rst                                   sequencer.write_phase                 3
lanes, sequencer      lanes[2].resampler.ready                              sequencer.set_state, line_position    3
lanes, lanes          lanes[5].resampler.u_walk.pixel_z, lanes[4] slope     lane's own edge and along registers   2, 3
===================== ===================================================== ===================================== ======

The listings of each seed, with every start and end cell, are written by the script with ``--out``, and ``--json`` adds every port of each path. ``sdram.core.core_rst`` starts the worst path of seeds 3 and 4 and 36 of the 80 paths. On seed 3 that path runs through the client requests of the reset bridges of SDRAM ports 3 and 4 and then four LUTs of ``converter.walk`` (``stop``, ``command_valid``, ``record_valid``) to the enable of ``command_member``. The worst path of seed 1 runs from ``sequencer.drain_valid`` through six LUTs of the drain (``ring_known``, ``abort_take``, ``cut``) to ``abort_count``.

Cause and fix
-------------

The route delay hook of dd9ab09 iterated ``net.users`` in a for loop. In nextpnr-ecp5 0.11.1 that raises "'nextpnrpy_ecp5.PortRefVectorIterator' object is not iterable" at the first net, and nextpnr then exits before it writes the routed netlist and the report. 709551e steps the iterator by hand, and the hook now writes 122,080 nets on the whole design.

A plain reload with ``--no-pack --no-place`` failed in global routing ("cannot route global from X0/Y0/G_CLKO_TDCC5 to X0/Y0/G_ULPCLK0"), because nextpnr gives out the globals in another order on a reload and collides with the restored clock routing. ``reload_routed.py`` drops the routing of the nine global nets first. The reload also loses the carry chain offsets, so nextpnr times every carry cell as the lower half. The self-test (``make paths-selftest``) shows both reports agreeing on a probe and the reload's report rejected when taken as a run's.

Unchecked
---------

The runs' own reports have no detailed net timing, so their endpoints were compared only through the reload. Hold and minimum arrivals were compared but not listed. The unit of a cell is the first part of its name, so the carry cells that nextpnr names ``$nextpnr_CCU2C_*`` count as top level, which does not affect any start or end register above. The self-test is not in CI.
