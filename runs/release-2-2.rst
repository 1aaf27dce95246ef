Mends for release 2.2: SEL value, endpoint 0 order, shift assertion, forwarding register
========================================================================================

Main after 2.1 mends three faults of 2.1's RTL at both sizes, counts the
register that drives ``east_clk_out`` in the ``link_clk`` skew, and delays
that register into the skew at the tree. Both partitions' netlists, final
DEFs and LEF abstracts are byte-equal to those of rebuild-28, a clean build
of 2.1's flow and RTL, and both tops are laid out again. The clean record
run rebuild-30 signed off all four levels with the sign-off command, but the
tops missed three own targets, so no release 2.2 was made (see *Result of
rebuild-30*).

SEL value after 16 stores
-------------------------

``east_mux`` loaded a SEL value when a 4-bit count of stores differed
from the count it had loaded last, and an east reset set the loaded count
back to that of the last beat the bridge took. Sixteen stores between two
loads, during an east reset or while the bridge held a SEL beat on
``east_tx``, brought the count back round, so the bridge kept the old
value for good. A wider count only moves the case. ``control_engine`` now
keeps a flag from each store until the east side loads the value, cleared
only at a link edge that also clocks the east domain (``east_edge``, the
east gate's enable). ``east_mux`` keeps the latest loaded value owed until
the bridge takes its beat with no newer one waiting, and during an east
reset its beat register follows the latest value while one is owed or new.
No comparison of a wrapping count is left on the SEL path. The other
change-detecting pairs between the domains were read and need no change:
``context_buffer``'s east toggle changes at most once per east cycle and is
followed at every link edge, and the CONFIG beat toggle is a full handshake
with at most one beat outstanding.

Endpoint 0 answer order
-----------------------

An endpoint 0 data packet with no data stage owed took the STALL register,
which ``tx_builder`` arbitrates apart from ``control_engine``, so its STALL
could leave ahead of an earlier endpoint 0 answer that still waited for
``link_tx``. ``rx_parser`` now holds such a packet while a
``control_engine`` request is pending, and holds an endpoint 0 request
while an endpoint 0 STALL is owed. The STALL register is the only path to
``link_tx`` for endpoint 0 answers besides ``control_engine``.

Register-file assertion in scan shift
-------------------------------------

``buffer_ram``'s check that a memory clock pulses only with its enable had
no exception for the test enable, which holds the gates open in shift. It
now has one, as ``descriptor_ram``'s has. Synthesis does not see it, and
both partitions' synthesized netlists are byte-equal to those of 2.1's RTL
(rebuild-28).

Tests
-----

Four runs of the project's testbench show the faults: ``sel_east_reset``,
``sel_bridge_stall``, ``ep0_stall_order`` and ``scan_shift_idle``
(tests/README.rst, *Extra cases*). On 2.1's RTL each fails at both sizes:

::

   [3238] ERROR the bridge holds SEL 6786870fc1c4 600 cycles after the east reset, expected the latest stored cb0be0cac801 (16 values not sent)
   [3031] ERROR the bridge holds SEL 9456b246226c 600 cycles after the bridge released east_tx, expected the latest stored f8db0b0129a8 (16 values not sent)
   [5267] ERROR SET_SEL: endpoint 0 answers out of request order in 4 of 20 trials, first in trial 12, stall seed 0ffbde79: ACK seq 1 nump 1, DP of 0 bytes, STALL, ACK seq 1 nump 0, expected ACK, DP of 0 bytes, ACK seq 1 nump 0, STALL
   ERROR: .../rtl/buffer_ram.sv:34: [ProcAssertFail] immediate assertion failed

On the mended RTL all four pass at both sizes. rebuild-29 first ran them
in the sign-off bench, and every level failed its design check, because
the sign-off command allows twelve bench runs and the twelve were taken.
Both partitions also failed the gate-level runs of the shift case, where
the RTL units around the netlist saw shifted values and
``control_engine``'s protocol assertions fired. The four runs are now made
by ``make ci`` in the project's simulator, and ``make
extra-cases-negative`` sees each fail on a copy of the unmended RTL.

The forwarding register in the skew
-----------------------------------

The clock report put the register that drives ``east_clk_out`` in a group
of its own and left it out of the ``link_clk`` skew. Counted, it made
2.1's skew 122.3 ps at SS and 62.2 ps at FF in the base (rebuild-28),
where the README gave 82.4 ps, and 123.3 ps and 55.4 ps in the derivative,
where it gave 78.9 ps. The
register is fed from the ``link_clk`` port ahead of the tree, with its
delay chosen for the east ports' hold. The tree stage now puts buffers in
front of it until its late arrival at SS is within 88 ps of the latest
``link_clk`` sink that the tree reports with the partitions' own trees.
In rebuild-30 the base's register came 131.7 ps before that sink before
the step and 72.1 ps after two buffers. ``east_clk_out`` then comes later,
so the east outputs' hold repair grows and the inputs' shrinks. At the
tree, before repair, the east hold slacks moved as follows (SS / FF):

=============== ================ ================
East ports      Before the step  After the step
=============== ================ ================
Inputs          -0.1 / -13.7 ps  +52.5 / +14.7 ps
Outputs         +11.8 / +4.1 ps  -48.8 / -28.1 ps
=============== ================ ================

The flat clock report of rebuild-30 then read, at SS:

=================================== ================ ================
Figure                              Base             Derivative
=================================== ================ ================
Forwarding register, late           330.8 ps         312.2 ps
Latest ``link_clk`` sink            410.6 ps         406.6 ps
Earliest other sink, late           308.2 ps         350.1 ps
``link_clk`` skew, SS / FF          102.4 / 61.5 ps  94.3 / 48.2 ps
``east_clk`` skew, SS / FF          48.3 / 37.4 ps   101.3 / 68.0 ps
``east_clk_out`` at SS              410.0 to         394.2 to
                                    475.9 ps         455.8 ps
=================================== ================ ================

In the derivative the register is the earliest ``link_clk`` sink and
meets the limit. In the base it is not, and the base misses the
``link_clk`` limit by 2.4 ps between the top's earliest register and the
partitions' latest, whose ``link_clk`` pins came at up to
211.2 ps against 196.9 ps in 2.1. The derivative misses the ``east_clk``
limit by 1.3 ps, between the top's CONFIG-beat and partition reset
registers (306.7 to 316 ps late) and the partitions' latest (408.0 ps).
Neither cause was traced further. Both misses stand in ``signoff/pending``
under the clock report's key, so the report reads OPEN at both tops.

Link inputs' setup
------------------

rebuild-29's base top failed sign-off setup at SS by 2.0 ps on three
paths from ``link_tx_ready`` to ``tx_builder``'s skid register, behind
three hold buffers on the port, where the flow's route report had no setup
slack under +5.7 ps. The flow picks the port budgets' reference register
once, at the tree and for both corners, and sign-off picks it at each
corner on the routed layout, which had already led to the link inputs'
hold margin. The flow now also repairs the link inputs' setup against a
maximum input delay 15 ps after the budget (``LINK_INPUT_SETUP_PS``), and
the hold repair keeps clear of that setup. In rebuild-30 the flow's route
report gave +27.3 ps at SS and the top's sign-off +19.4 ps on the same
path, but the flat analysis read -13.4 ps (*Result of rebuild-30*).

Result of rebuild-30
--------------------

rebuild-30 was the clean ``make signoff SIGNOFF_FLAGS=--record`` of
617e88f, six threads, 172 min 14 s beside rebuild-28's last steps and CI
run ci-28. The sign-off command passed all four levels
(``endpoint_partition`` and ``endpoint_partition_c4`` with 28 checks,
``cornice`` and ``cornice_c4`` with 29). Both partitions' final DEFs and
LEF abstracts are byte-equal to rebuild-28's, which laid out 2.1's flow and
RTL on this machine and passed every record check. Scan shift (8 of 8 and
40 of 40 chains) and four-state simulation passed at both sizes. The own
checks failed three items, listed in *The forwarding register in the skew*
and here:

=================================== ================ ================ ================
Figure                              2.1              Base, rebuild-30 Derivative,
                                    (base / deriv.)                   rebuild-30
=================================== ================ ================ ================
Top's own setup / hold, sign-off    +40.4 / +14.3,   +19.4 / +16.6 ps +56.6 / +14.8 ps
                                    +35.3 / +13.4 ps
Flat ``link_clk`` setup, SS         +43.5 / +41.0 ps -13.4 ps, missed +42.3 ps
Flat hold, FF                       +16.3 / +13.4 ps +16.6 ps         +13.5 ps
Hold buffers, top                   7.20% / 6.71%    6.42%            5.68%
SLVT, top                           4.03% / 1.71%    3.59%            1.20%
Power, block, TT                    108.989 /        108.871 mW       91.251 mW
                                    91.298 mW
Static drop, top                    0.25% / 0.25%    0.25%            0.30%
Synthesized cells, top              11,004 / 10,888  10,867           10,805
Mutants, top (all, control)         30, 19 / 30, 20  30, 19           30, 20
=================================== ================ ================ ================

The flat setup miss is on the path that sign-off reads at +19.4 ps: from
``link_tx_ready`` through the three hold buffers on the port to the skid
register, clocked at 272 ps. In the flat analysis the budget counts from
the mean arrival over the partitions' registers too, which came later
with their pins, so the input arrives later there than at the top's own
sign-off.

Runs
----

=========== ======= ============================================================
Run         Commit  Result
=========== ======= ============================================================
rebuild-28  6b9deaa clean ``make signoff`` of main at 2.1's flow and RTL on this
                    machine, 6 threads: SIGNOFF PASS at all four levels with the
                    record check, every own check passed; read again with the
                    forwarding register counted, its skew was 122.3 ps (base)
                    and 123.3 ps (derivative) at SS
rebuild-29  72ae8c6 clean, with ``--record``: every level failed the design check
                    (16 bench runs at the tops, 13 at the partitions, at most
                    12), the partitions failed the shift case's gate-level
                    runs, and the base top failed setup at SS by 2.0 ps;
                    stopped
rebuild-30  617e88f clean ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS
                    at all four levels, own checks failed at both tops (above)
ci-28       5ee9e27 ``make ci``: 27 of 27 in 46 min 48 s, beside rebuild-30
ci-29       836ae6e ``make ci`` after the records: 27 of 27 in 39 min 26 s,
                    beside exp-45
exp-46      617e88f both tops routed again from rebuild-30's placement with
                    the first rule for early sinks (*Closing the three
                    misses*)
exp-47      617e88f the same with the flow of ce83699: every own target met
rebuild-31  ce83699 clean ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS
                    at all four levels, every own check passed, 151 min
exp-48      ce83699 clean layouts of both designs beside rebuild-31: all four
                    final DEFs and both partition LEFs byte-equal
rebuild-32  e4180d0 clean layouts of the release commit: byte-equal as exp-48
ci-30       e4180d0 ``make ci`` on the release commit: 27 of 27 in 25 min 46 s,
                    beside the release run
rel-2.2     e4180d0 release run of the four configurations (*Release runs*)
=========== ======= ============================================================

Pictures of the four routed levels of rebuild-31 are in ``runs/pictures/``
at half size (``make pictures`` at each size, then ``make
layout-pictures``).

A trial for the flat setup
--------------------------

exp-45 routed rebuild-30's base top again from its placement, with the
link inputs' setup margin at 45 ps in place of 15 ps, and timed it with
the sign-off command's parasitics and slack checks and the own flat timing
and clock report. The flow's route report read +54.6 ps at SS, the top's
own setup +50.2 ps and hold +15.9 ps, the flat setup +13.3 ps on the same
skid register path, and the hold buffers 6.5% of the top's cell area. The
``link_clk`` skew stayed at 102.6 ps, so the margin mends the setup miss
alone. Main keeps 15 ps, which its record run used, and the trial was not
taken through a whole sign-off.

Closing the three misses
------------------------

The flat clock report of rebuild-30 lists each sink's late arrival. At the
base top a single ``link_clk`` sink was more than 95 ps before the
partitions' latest register: the descriptor memory ``u_ram_0`` at
308.2 ps against 410.6 ps. The next top sink came at 318.7 ps. At the
derivative's top a single ``east_clk`` sink was: the reset register
``u_clock_reset.partition_east_rst_n[3]`` at 306.7 ps against 408.0 ps,
with the next at 315.5 ps. The forwarding register, delayed to 88 ps by
the tree stage's own estimate, read 79.8 ps (base) and 94.4 ps
(derivative) flat, 7.7 and 10.6 ps further from the latest sink than the
tree stage had put it.

The tree stage now delays every early top sink the same way as the
forwarding register, to within 84 ps of its clock's latest sink at SS
(``SINK_SKEW_PS``): top flops of ``link_clk`` and ``east_clk``, one buffer
for the early flops of each clock net, and the descriptor memories after
their buffers are sized again. The link inputs' setup margin is 45 ps, as
in exp-45. Both tops were routed again from rebuild-30's placement, which
the flow reproduced byte for byte, and timed with the sign-off command's
parasitics and slack checks and the own flat timing and clock report, at
6 threads each:

- exp-46 sized each delay buffer up as long as the gap stayed within
  84 ps. The base top's ``u_ram_0`` got a BUFx12 (92.3 to 63.3 ps before
  the latest sink at the tree), and in the derivative 37 ``east_clk``
  flops on four nets were delayed, two of them from 85.6 to 39.6 ps before
  the latest sink. Base: link skew 93.8 ps, flat link setup +14.8 ps, top
  setup/hold +50.7/+15.8 ps. Derivative: east skew 89.1 ps, link skew
  64.5 ps, top setup/hold +71.8/+17.4 ps.
- exp-47, the flow of ce83699, takes for each buffer the size that leaves
  the largest gap within 84 ps. The figures at SS:

  ==================================== ================ ================
  Figure                               Base, exp-47     Derivative, exp-47
  ==================================== ================ ================
  Flat ``link_clk`` skew, SS / FF      93.9 / 63.6 ps   93.7 / 48.3 ps
  Flat ``east_clk`` skew, SS / FF      48.6 / 37.0 ps   88.8 / 61.6 ps
  Flat ``link_clk`` setup, SS          +22.4 ps         +68.3 ps
  Flat hold, FF                        +16.9 ps         +13.5 ps
  Top's own setup / hold, sign-off     +56.1 / +16.9 ps +64.5 / +15.9 ps
  Hold buffers, flow's route report    6.4%             5.6%
  ==================================== ================ ================

  The derivative's ``link_clk`` skew is the forwarding register again,
  83.8 ps before the latest sink at the tree and 93.7 ps flat.

Result of rebuild-31
--------------------

rebuild-31 was the clean ``make signoff SIGNOFF_FLAGS=--record`` of
ce83699, six threads, from a clone on this machine. The sign-off command
passed all four levels (``endpoint_partition`` and
``endpoint_partition_c4`` with 28 checks, ``cornice`` and ``cornice_c4``
with 29), and every own check passed at both sizes: flat timing, port
budgets, clock report, hold buffers, SLVT, outline and channels. Scan shift
flushed 8 of 8 and 40 of 40 chains at both sizes, and four-state
simulation passed. The partitions' final DEFs and LEF abstracts are
byte-equal to rebuild-30's and rebuild-28's, and the tops' final DEFs to
exp-47's, so the flat figures of *Closing the three misses* are
rebuild-31's.

=================================== ================ ================
Figure                              Base             Derivative
=================================== ================ ================
Top's own setup / hold, sign-off    +56.1 / +16.9 ps +64.5 / +15.9 ps
Flat ``link_clk`` setup, SS         +22.4 ps         +68.3 ps
Flat hold, SS / FF                  +39.9 / +16.9 ps +30.8 / +13.5 ps
Flat skew, ``link_clk``, SS / FF    93.9 / 63.6 ps   93.7 / 48.3 ps
Flat skew, ``east_clk``, SS / FF    48.6 / 37.0 ps   88.8 / 61.6 ps
Hold buffers, top                   6.38%            5.61%
SLVT, top                           2.63%            1.70%
Power, block, TT                    108.853 mW       91.262 mW
Static drop, top                    0.25%            0.31%
Mutants, top (all, control)         30, 19 of 20     30, 20 of 20
Coverage, top (lines, branches)     99.8%, 99.7%     99.8%, 99.7% top
=================================== ================ ================

exp-48 laid out both designs of ce83699 again from another clean clone at
six threads, beside rebuild-31 (``make route-partition place-top
route-top`` at each size, no sign-off): all four final DEFs and both
partition LEFs matched rebuild-31's byte for byte.

Release runs
------------

- rebuild-32 cloned the release commit e4180d0 and ran the same layout
  steps at six threads, in 14 min: all four final DEFs and both partition
  LEFs matched rebuild-31's byte for byte. The sign-off runs were not
  repeated on them, since their inputs are the same files.
- rel-2.2, ``signoff run signoff/LEVEL.toml --release -j 8`` for the four
  configurations on rebuild-31's build with the release commit's files:
  SIGNOFF PASS for ``endpoint_partition`` and ``endpoint_partition_c4``
  with 29 checks and for ``cornice`` and ``cornice_c4`` with 30, the record
  check passed at each, in 76 min 5 s beside rebuild-32 and ci-30.
- ``make handoff`` on rebuild-31's build at the release commit: 24 files
  in ``build/handoff/cornice`` and 24 in ``build/handoff/cornice_c4``,
  each MANIFEST naming commit e4180d0 and both sign-offs PASS.
  ``make pin-table RUN=rebuild-31`` at both sizes changed only the run's
  name in ``doc/pins.rst`` and ``doc/pins_c4.rst``, so the tops' outline,
  pins and obstructions are 2.1's. The hand-off views were not compared
  with 2.1's file by file, because 2.1's hand-off is not on this machine.

Excerpt of rebuild-31's make logs (``build/signoff-base.log`` and ``build/signoff-c4.log``): the verdicts and the own checks' result lines, cut at 150 characters.

::

   SIGNOFF PASS endpoint_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cornice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing of cornice: 0 misses in 4 mode and corner sessions
   PASS port budgets of cornice: 0 misses in 256 group checks
   PASS clock report of cornice: 0 misses
   PASS hold buffers of endpoint_partition: 1498 cells, 123.9 um2, 9.21% of standard-cell area, limit under 10% (BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R)
   PASS SLVT of endpoint_partition: 230 of 9387 cells, 2.45%, limit 25%
   PASS hold buffers of cornice: 2429 cells, 183.4 um2, 6.38% of standard-cell area, limit under 10% (BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R)
   PASS SLVT of cornice: 556 of 21121 cells, 2.63%, limit 25%
   PASS outline aspect: 136.08 x 56.16 um (east-west by north-south), 2.42:1, allowed 2.25 to 2.75 with the long side east-west
   PASS partition utilization: 58.8% of a 7196 um2 core, target 54 +/- 5%
   PASS partition channels: u_partition_1 to u_partition_0 9.89 um; u_partition_2 to u_partition_1 10.08 um; u_partition_3 to u_partition_2 10.08 um, at
   scan-shift: 8 chains, longest 211 flops, 847 shift cycles of 10 ns
   scan-shift: 40 chains, longest 468 flops, 1875 shift cycles of 10 ns
   signoff: every step passed
   SIGNOFF PASS endpoint_partition_c4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cornice_c4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat timing of cornice_c4: 0 misses in 4 mode and corner sessions
   PASS port budgets of cornice_c4: 0 misses in 256 group checks
   PASS clock report of cornice_c4: 0 misses
   PASS hold buffers of endpoint_partition_c4: 1307 cells, 109.7 um2, 8.87% of standard-cell area, limit under 10% (BUFx2_ASAP7_75t_R, BUFx3_ASAP7_75t_R,
   PASS SLVT of endpoint_partition_c4: 186 of 8648 cells, 2.15%, limit 25%
   PASS hold buffers of cornice_c4: 1977 cells, 156.7 um2, 5.61% of standard-cell area, limit under 10% (BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R)
   PASS SLVT of cornice_c4: 331 of 19492 cells, 1.70%, limit 25%
   PASS outline aspect: 126.58 x 51.30 um (east-west by north-south), 2.47:1, allowed 2.25 to 2.75 with the long side east-west
   PASS partition utilization: 58.5% of a 6080 um2 core, target 54 +/- 5%
   PASS partition channels: u_partition_1 to u_partition_0 9.95 um; u_partition_2 to u_partition_1 9.95 um; u_partition_3 to u_partition_2 10.14 um, at m
   scan-shift: 8 chains, longest 201 flops, 807 shift cycles of 10 ns
   scan-shift: 40 chains, longest 466 flops, 1867 shift cycles of 10 ns
   signoff: every step passed

What failed or went unchecked
-----------------------------

- 2.1's layouts carry the forwarding register's skew miss (122.3 and
  123.3 ps at SS); 2.2 replaces them.
- The flat ``link_clk`` skew of 2.2 is 93.9 and 93.7 ps against 100 ps,
  and flat timing read the delayed sinks up to 10 ps further from the
  latest sink than the tree stage. The 84 ps target leaves 6.1 and 6.3 ps.
- The link inputs' setup margin of 45 ps stands in the flow alone. Flat
  setup on ``link_tx_ready``'s paths missed in rebuild-27, rebuild-29 and
  rebuild-30, each with the budget counted from a mean arrival that moved
  with the tree; the margin covers the difference of these layouts, and a
  new tree can move the mean again.
- exp-46 and exp-47 were timed with the sign-off command's parasitics and
  slack checks only, and their other figures come from rebuild-31, whose
  tops are byte-equal to exp-47's.
- The four new runs are not in the sign-off bench, so they count neither
  for its coverage and mutants nor for its gate-level runs, and the shift
  case could not run at gate level (tests/README.rst, *Extra cases*).
- The project's simulator fails the derivative's ``control`` run on 2.1's
  RTL as on the mended one, and the sign-off's simulator passes it
  (tests/README.rst, *Known misses*).
- The top units' protocol assertions have no exception for scan mode.
- Carried over: typical-only memory views, the sampled DRC deck, untestable
  spare pins, the chapter 9 citations unchecked against the USB 3.2 text,
  and the survivors listed in tests/README.rst.
