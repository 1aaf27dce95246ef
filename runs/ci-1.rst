First CI run, ci-1
==================

The CI checks ran once on commit 5939167 before landing, in 4 min 25 s:

================== ======== ======= ===========================================
Step               Result   Time    Note
================== ======== ======= ===========================================
function_cornice   failed   158 s   lock, design, bench pass; mutants 21 of 30
function_partition failed   14 s    the partition's bench lacked the reference
                                    model and the descriptor memory's model
synthesis          passed   2 s
partition          passed   27 s    link +69.3 ps, east +332.8 ps
placement
floorplan check    passed   0 s     rejects a rotated macro (3 failures)
on a bad input
equivalence        passed   3 s     placed partition against the RTL
early sign-off     passed   26 s    partition, placed DEF
early sign-off     passed   35 s    top, synthesized netlist
================== ======== ======= ===========================================

The partition's bench now lists both files, and the mutant score is on the
pending list until the survivors get sharper tests.
