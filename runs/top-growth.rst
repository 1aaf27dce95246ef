Growth of the top from 1.5 to 2.0
=================================

The top's placed cells went from 18,446 in 1.5 (rebuild-14 and rebuild-15)
to 21,499 in 2.0 (rebuild-17), 3,053 more, and its hold buffers from 4.40%
to 7.20% of the standard-cell area. The layout flow reports the cells that
each of its steps adds, and both rebuilds' logs give those counts for the
top, so the growth is split below step by step. The synthesized logic comes
from the sign-off's synthesis figure and from syntheses of the top's RTL at
both releases, and rebuild-17's hold buffers are counted from its final DEF
by the input port whose fan-out they sit on. No layout was run.

Step by step
------------

Each row counts placed cells, ties included, so that the rows add up to the
placed figure of each release. The placement rows come from the placement
summary and the router's repair steps in the logs of rebuild-15 and
rebuild-17.

========================================== ======== ======== ======== ====================================
Category                                   1.5      2.0      Growth   Source
========================================== ======== ======== ======== ====================================
Synthesized cells of the top               9,838    11,004   +1,166   sign-off figure ``synth_cells``
                                                                      (1.5 records, rebuild-17)
Spare cells, 36 groups of 21               756      756      0        logs, rebuild-17's final DEF
Port buffers inserted at placement         367      367      0        logs
Ties outside the spare groups              5        5        0        placed less standard cells
Placement repair, net                      4,474    4,731    +257     placement summary less the rows
                                                                      above
Clock tree buffers                         205      219      +14      logs
Setup repair after the tree, net           -293     0        +293     logs
Slew repair after the tree                 6        9        +3       logs
Repair at global route, net                1,771    1,839    +68      logs
Hold buffers                               1,352    2,570    +1,218   logs, own hold-buffer check
Other steps, by difference                 -35      -1       +34      the flow's own clock buffers and
                                                                      the buffers its clock scripts
                                                                      remove again
Placed cells                               18,446   21,499   +3,053   runs table (rebuild-14, rebuild-17)
========================================== ======== ======== ======== ====================================

Each spare group holds 19 gates, a flop and a tie. The spares add nothing,
because 1.5 seeded the same 36 groups after global placement and 2.0 fixes
them in the floorplan. Four rows carry the growth.

- The synthesized logic adds 1,166 cells, 1,160 of them for the chapter 9
  answers (below), and the placement repair 257 more. At placement the top
  holds 16,822 cells against 15,399 (the flops 3,769 against 3,510).
- The hold buffers add 1,218, 1,090 of them in the repair after the clock
  tree and 128 at global route.
- The repair after the tree removed 470 buffers and inserted 177 in 1.5,
  at a setup margin of 0. At 15 ps in 2.0 it resized 3,595 cells and moved
  no buffer, so 293 buffers that 1.5 took out stay.
- The clock tree adds 14 buffers.

Chapter 9 logic
---------------

The top was synthesized flat at 1.5 (f76bb1c), at 0364683, which takes
1.4's and 1.5's metal spins into the RTL, and at 2.0 (0cc1375), each with
rebuild-17's timing view of the partition. The 2.0 netlist is byte-equal
to rebuild-17's. Run top-syn-1 gives 9,830 standard cells for 1.5 (its
sign-off recorded 9,838 against its own partition view), top-syn-2 9,844
with the spins, and top-syn-3 11,004. The chapter 9 answers therefore add
1,160 cells and the spins 14.

Runs top-syn-4 to top-syn-6 repeat them with each unit of the top kept as
its own module, which moves the totals by up to 1.3%. The unit counts move
by up to 49 cells without a change of their RTL (``tx_builder`` between
top-syn-4 and top-syn-5), because each unit is sized against its
neighbours' borders.

==================== ============== ============== ==============
Unit                 1.5            2.0            Growth
                     (registers)    (registers)
==================== ============== ============== ==============
``u_control_engine`` 1,481 (445)    2,178 (586)    +697 (+141)
``u_east_mux``       4,975 (2,095)  5,275 (2,157)  +300 (+62)
``u_rx_parser``      1,319 (398)    1,501 (438)    +182 (+40)
``u_tx_builder``     1,919 (515)    2,043 (531)    +124 (+16)
``u_clock_reset``    57 (21)        57 (21)        0
top level            13             21             +8
All                  9,764 (3,474)  11,075 (3,733) +1,311 (+259)
==================== ============== ============== ==============

The control engine takes the halt bits, SET_SEL's data stage, the
interface requests and the configuration check. The bridge side takes the
SEL packet, the receive parser the refusals and the SETUP holds, and
``tx_builder`` the drop of a halted context's responses.

Hold buffers
------------

The hold buffers take 211.7 um2 of 2,941.3 um2 in 2.0, against 114.7 of
2,609.1 um2 in 1.5. The repair after the tree found 1,073 endpoints short
of hold in 1.5 and 1,912 in 2.0. The worst was the link input into
``u_rx_parser.word_q`` in both, at -26.3 ps in 1.5 and -60.0 ps in 2.0,
which counts the link inputs' earlier input of 30 ps. Between the two
releases the flow also raised its hold margin on every path from 15 to 20
ps and its setup margin from 0 to 15 ps.

In rebuild-17's final DEF, the hold buffers in the fan-out of each input
port, up to the first register, are:

========================== ============ ==========
Input ports                Hold buffers Area (um2)
========================== ============ ==========
``link_rx_data``           94
``link_rx_valid``          11
``link_rx_last``           8
``link_tx_ready``          2
link inputs                107          8.4
east inputs                389          35.6
whole top                  2,570        211.7
========================== ============ ==========

The 30 ps margin of the link inputs thus accounts for 107 hold buffers at
most, 0.27 points of the 7.20%. Without any of them the share would be
6.93%. The records put its net cost lower still. base-8, which added the
margin to base-4 and changed nothing else, placed 6 cells and 3 um2 more.
Most of the growth lies elsewhere. 1,717 of the 2,570 buffers end at a
register's scan input, 1,227 of those in ``u_east_mux``, and 282 at a data
input. The release records did not count 1.5's hold buffers by port, so the
rest of the 1,218 is not split between the higher margin, the 259 new
registers and their scan paths, and the east inputs.
``scripts/port_hold_buffers.py`` follows the east ports alone and only
through chains of buffers, so these counts come from a scratch script that
walks each port's cone.

Clock tree
----------

The tree builder placed 205 buffers in 1.5 and 219 in 2.0. rebuild-17's
clock nets carry no inverter. Besides the tree buffers they hold 15 of the
flow's own buffers (4 for the memories' clocks, 7 for the forwarding flop
and 4 delaying partition clock pins) and 26 clock gates. 13 trunk buffers
were sized up in 2.0, which adds area but no cells. 1.5's own clock
buffers were not counted in its records and fall in the row of other steps.

A reference for each corner
---------------------------

The port budgets count from the register whose clock arrival is nearest
the mean. The flow picks it once for both corners after the clock tree,
and sign-off picks it at each corner on the routed layout. In base-4,
without the 30 ps margin, the flow repaired the link inputs to 20 ps and
sign-off read -6.1 ps at SS and -2.6 ps at FF, 26.1 and 22.6 ps less. The
flow's settings record that the single pick for both corners put the link
inputs at most 4 ps better at FF than sign-off reads them.

rebuild-17 shows where the rest comes from. The flow's reference was
``u_control_engine.sel_value[43]``, picked after the tree. On the routed
layout sign-off picked ``u_control_engine.sel_shift[45]`` at both corners,
whose clock arrives 7.4 ps later at SS and 3.2 ps later at FF.

=============================== ================================ ================================
Sign-off, rebuild-17            SS                               FF
=============================== ================================ ================================
Reference register              ``sel_shift[45]``, 315.2 ps      ``sel_shift[45]``, 158.3 ps
Flow's reference register       ``sel_value[43]``, 307.9 ps      ``sel_value[43]``, 155.1 ps
Worst link input hold           +86.7 ps, ``link_tx_ready`` to   +37.2 ps, ``link_rx_data[3]``
                                ``skid_valid``                   to ``word_q[3]``
=============================== ================================ ================================

The flow had repaired these paths to 50 ps against its own reference after
the tree. A separate pick at each corner would not have changed
rebuild-17's reference, and in base-4 it accounts for at most 4 of the 22.6
to 26.1 ps. The larger part arises after the tree, in the repairs and the
routing, which move clock arrivals and with them the register nearest the
mean. A reference taken for each corner at the tree would therefore not
replace the 30 ps margin. A reference taken again for each corner after
global routing, with the link inputs' hold repaired there, might, and it
can gain back at most the 107 buffers above.

That experiment needs two layouts of the top from rebuild-17's placement
(59ad774) with the margin set to 0. The first sets the link inputs' budgets
for each corner at the tree, and the second sets them again after global
routing, ahead of the hold repair there. Both need a procedure of the
flow's own for the per-corner reference, because the flow takes its
reference from the sign-off's own constraint procedure, which picks one
register for all the corners loaded together. Each layout then needs the
top's sign-off, to compare the link inputs' hold at SS and FF (at least 0,
and the release's own +10 ps at FF), the hold buffers at the link inputs
(107 in rebuild-17) and the hold share. A third layout at a hold margin of
15 ps would split the remaining growth.

Runs
----

========== ================================================== ==========================
Run        What                                               Result
========== ================================================== ==========================
top-syn-1  synthesis of the top, f76bb1c, flat                9,830 standard cells
top-syn-2  synthesis of the top, 0364683 (spins), flat        9,844
top-syn-3  synthesis of the top, 0cc1375, flat                11,004, byte-equal to
                                                              rebuild-17's netlist
top-syn-4  top-syn-1 with each unit kept as a module          9,764
top-syn-5  top-syn-2 with each unit kept as a module          9,719
top-syn-6  top-syn-3 with each unit kept as a module          11,075
========== ================================================== ==========================

The syntheses ran in scratch clones with the project's synthesis script,
and the kept units in a scratch copy of it. The counts of rebuild-17 come
from its final DEF and its sign-off reports. 1.5's build is gone, so its
figures come from the records and from rebuild-15's log, whose counts
match rebuild-14's. Not checked: the split of the hold growth beyond the
link inputs, 1.5's own clock buffers, and any of the layouts above.
