Unit baseline of release 1.0
============================

The growth limit of the depth-dependent weights is judged against the units of release 1.0 as synthesized, not against the plan's estimates. ``make units`` ran on a clean clone of commit 4ba625f (release 1.0), and ``scripts/check_growth.py --write-baseline`` turned its hierarchical statistics into tests/cases/flow/unit_baseline.tsv. LUTs count each carry cell as two, as in the specification's "Resources". The register decode, the global registers, the reset controller and the one top-level LUT are judged together as one unit, as "Resources" lists them.

==================== ======== ======== ===== ====== ======
Unit                 LUTs     FF       EBR   MULT   DPRAM
==================== ======== ======== ===== ====== ======
banks                12,525   8,532    120   0      60
converter            3,800    2,842    3     7      32
drain                1,217    628      0     5      38
host                 860      983      1     0      8
lanes (six)          19,308   22,008   24    48     108
link                 4,531    2,577    4     0      41
registers and resets 695      378      0     0      0
sdram                3,521    3,436    6     0      48
sequencer            4,719    2,948    4     0      0
video                1,836    1,648    4     3      0
total                53,012   45,980   166   63     335
==================== ======== ======== ===== ====== ======

The figures differ from the table of "Resources", which came from commit 76632fa, by the two EBRs of the twelve-line FIFO in the link and by the later RTL changes of the release.

``make growth`` synthesizes the current RTL the same way and fails when a unit's LUTs, EBRs or multipliers pass 110% of these figures. Before judging, its self-test shows the check failing on a baseline cut to 80% and on a baseline with a unit missing, and refusing a table with a bad header. On af74c54, whose RTL is that of release 1.0, it reported every unit at +0.0% and passed.
