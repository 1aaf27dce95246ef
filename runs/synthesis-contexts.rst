First synthesis and the number of contexts
==========================================

The plan sets ``CONTEXTS`` from the first synthesis to the value in the
range 3 to 5 that comes nearest the planned size of 92,000 cells (top
12,000, each partition 20,000).

Run synth-1 synthesized the partition RTL at the SS corner with scratch
constraints at 825 ps and 3,300 ps:

========== ======= =========================== =================
Contexts   Cells   Worst slack (estimate, ps)  Macros
========== ======= =========================== =================
3          4,175   +7                          6
4          4,907   +4                          8
5          5,587   +2                          10
========== ======= =========================== =================

The top's own units came to about 8,900 cells (rx_parser 1,243,
tx_builder 1,284, control_engine 1,383, east_mux 4,890, clock_reset 47).
Every value in range falls far short of the plan, and 5 comes nearest, so
``CONTEXTS`` was set to 5: OUT endpoints 1 to 12, IN endpoints 1 to 8, 40
two-clock macros and 2 descriptor macros. Nothing was padded or cut.

The planned size is corrected to what run r9 placed: 8,157 cells in each
partition and 13,678 at the top, about 46,300 in all. The specification
states the corrected figure. The locked limits keep their planned
``cells`` values, which bound the synthesized netlists from above only.
