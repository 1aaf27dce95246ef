Hold-cell breakdown of rebuild-21
=================================

Release 2.1 signed off with hold cells at 9.21% of the standard-cell area
in ``endpoint_partition``, 8.87% in ``endpoint_partition_c4``, 7.20% in
``cornice`` and 6.71% in ``cornice_c4``. This record splits every one of
them by the path that needed it, on the final layouts of rebuild-21, and
names the fix that each class was given.

How the cells were split
------------------------

``make hold-breakdown SIGNOFF_RUNS=<runs> HOLD_RUN=rebuild-21`` runs
``scripts/hold_breakdown.py`` on each level's sign-off run. For each mode
(``func``, ``shift``) and corner (SS, FF) it opens a session of its own
with the run's database, extracted parasitics, libraries and constraints,
and ``scripts/hold_paths.tcl`` reports the least-slack hold path through
every cell named ``holdN``. Each cell is then counted once, under the mode
and corner of its least-slack path, in the first class that fits:

=============  ==============================================================
Class          Path
=============  ==============================================================
scan input     ends at a register's scan input (SI)
input port     starts at an input port (by port)
macro input    ends at a register file's input (by pin)
output port    ends at an output port
internal       any other path (by the unit of the capturing register)
=============  ==============================================================

The *bare slack* of a cell is its path's slack less the delay of the hold
cells on that path, so it shows what the path would have without them.
The sessions run in the sign-off command's own timer, because the layout
tool does not read the sign-off database (its schema is older).

Every cell of the four levels lies on a timed hold path, and in every class
the least slack came at FF. The shift mode set it for 11 to 67 scan-input
cells a level and for 18 of the top's output-port cells, and the functional
mode for all others.

Cells and area by class (cells / um2)

===========  ======================  =========================  ============  ==============
Class        ``endpoint_partition``  ``endpoint_partition_c4``  ``cornice``   ``cornice_c4``
===========  ======================  =========================  ============  ==============
scan input   393 / 29.8              335 / 25.6                 1710 / 137.5  1583 / 119.4
input port   417 / 37.6              571 / 51.7                 496 / 44.0    498 / 44.8
macro input  510 / 40.8              258 / 19.4                 13 / 1.1      0 / 0.0
internal     174 / 15.4              143 / 13.1                 205 / 17.1    306 / 24.2
output port  4 / 0.3                 0 / 0.0                    146 / 12.1    97 / 7.2
All          1498 / 123.9            1307 / 109.8               2570 / 211.8  2484 / 195.7
===========  ======================  =========================  ============  ==============

Largest groups (bare slack in ps, median over the group)
--------------------------------------------------------

``endpoint_partition``

===========  =======================  =====  ====  ==========
class        port, pin or unit        cells  um2   bare slack
===========  =======================  =====  ====  ==========
input port   in_data[*]               288    26.2  -12.7
macro input  wdata_in[*]              328    25.6  -5.5
scan input   u_engine                 282    20.6  12.7
macro input  waddr_in[*]              103    8.9   -15.1
macro input  raddr_in[*]              63     4.9   -7.8
input port   rxd_data[*]              48     4.4   -21.9
internal     g_context[4]             46     4.1   -0.9
internal     g_context[0]             38     3.3   4.3
input port   req_length[*]            33     3.1   -22.7
internal     g_context[3]             34     3.1   59.7
===========  =======================  =====  ====  ==========

``endpoint_partition_c4``

===========  =======================  =====  ====  ==========
class        port, pin or unit        cells  um2   bare slack
===========  =======================  =====  ====  ==========
input port   in_data[*]               400    37.1  -20.4
macro input  wdata_in[*]              205    15.1  0.2
scan input   u_engine                 180    13.4  12.1
input port   rxd_data[*]              57     4.8   -24.5
internal     g_context[0]             48     4.7   -25.0
internal     g_context[2]             39     3.7   -15.7
macro input  waddr_in[*]              44     3.5   -0.2
scan input   scan_in port scan_in[*]  39     3.3   -39.8
input port   req_length[*]            39     3.2   -23.8
internal     g_context[3]             29     2.4   51.2
===========  =======================  =====  ====  ==========

``cornice``

===========  =================  =====  ====  ==========
class        port, pin or unit  cells  um2   bare slack
===========  =================  =====  ====  ==========
scan input   u_east_mux         1227   98.6  7.5
input port   east_rx_data[*]    384    35.2  -17.6
scan input   u_tx_builder       220    17.9  9.9
internal     u_east_mux         167    14.2  8.4
scan input   u_control_engine   159    12.6  10.5
output port  east_tx_data[*]    126    10.5  2.5
scan input   u_rx_parser        102    8.1   10.6
input port   link_rx_data[*]    94     7.2   -32.1
internal     u_tx_builder       23     1.8   28.2
output port  link_tx_data[*]    17     1.4   31.9
===========  =================  =====  ====  ==========

``cornice_c4``

===========  =================  =====  ====  ==========
class        port, pin or unit  cells  um2   bare slack
===========  =================  =====  ====  ==========
scan input   u_east_mux         1123   83.2  11.4
input port   east_rx_data[*]    385    35.1  -18.2
internal     u_east_mux         285    22.6  33.5
scan input   u_control_engine   181    14.7  11.9
scan input   u_tx_builder       171    12.9  14.1
input port   link_rx_data[*]    96     8.3   -32.7
scan input   u_rx_parser        104    8.1   12.7
output port  east_tx_data[*]    97     7.2   2.9
internal     u_tx_builder       9      0.7   20.5
internal     u_control_engine   8      0.6   29.2
===========  =================  =====  ====  ==========

Causes
------

Scan inputs
  The chains were stitched by place before the clock tree, so a chain left
  its clock leaf at every few flops: of the top's 3,720 hops, 2,053 joined
  two flops on different clock nets, and 1,563 of the top's 1,710
  scan-input cells sat on such hops (bare slack 7.3 ps against the 20 ps
  repair margin). Hops within one leaf needed a cell only 145 times (bare
  17.2 ps). The partition showed the same, 335 of 393 cells on hops between
  leaves. The functional mode set the need, because the scan input's hold
  arc is timed under both modes.

Partition inputs
  The partition was repaired against a minimum input delay of 0 ps at its
  mean clock arrival. In the same run at FF the top delivered every
  link-side input at least 15.1 ps (base) and 22.1 ps (derivative) after
  the clock of the partition's reference register, and every east input at
  least 34.3 ps and 29.9 ps (``make port-arrival``). That is the top
  register's clock-to-output and wire, which the budget did not count. The
  scan inputs came 18.9 ps and 5.2 ps after it. Flat slack through the
  pins does not give this figure, because it holds the partition's own
  repaired margin too.

Clock crossings
  The partition's paths between its two clocks carry 50 ps of hold
  uncertainty, 40 ps of it for the mismatch that the top may leave between
  the clock pins. The mismatch measured in rebuild-21 stayed within 20.3 ps
  (base) and 14.4 ps (derivative).

Register-file writes
  The register file asks for 50 ps of hold at every write input, and its
  write clock comes through a clock gate at about the registers' arrival.
  Two or three cells sat on nearly every write data and address bit
  (bare slack -5.5 ps on ``wdata_in`` in the base).

Top inputs and outputs
  ``east_rx_data`` (384 cells, bare -17.6 ps), the link inputs (about 105
  cells) and ``east_tx_data`` (126) follow the block's own port budgets
  and the 30 ps earlier input on the link inputs. Internal cells are mostly
  the partition's paths between its two clocks, which carry 50 ps of hold
  uncertainty for the clock pin mismatch (*Partition port budgets*).

Fixes
-----

===================== ======================================================
Class                 Fix tried (withdrawn after rebuild-27)
===================== ======================================================
Scan inputs           Chains ordered again after the tree, by place and
                      clock arrival (``scan_reorder.tcl``, c65c5b5).
Partition inputs      Kept at 0 ps. Minimums from what the top delivers
                      failed sign-off's rule for block inputs.
Register-file writes  Write gates' clocks taken from earlier nets of the
                      tree where the write setup and the skew allow
                      (``memory_clocks.tcl``, c65c5b5).
Top ports             Kept. They follow the block's port budgets.
Clock crossings       Hold uncertainty between the clocks from 50 to 40 ps,
                      with the clock pin allowance from 40 to 30 ps.
===================== ======================================================

The layout runs that judged each fix, and the breakdown after it, are in
*Hold recovery*. The fixes were withdrawn after the last clean run.
