Top power grid, ir-1 to ir-3
============================

In rebuild-1 the top's static drop was 6.59% on VDD and 6.10% on VSS
against the top's share of 2%. ``scripts/ir_layers.py`` read the segment
currents that the sign-off command left in its ``ir/`` folder and followed
the largest current from the worst partition pin up to the M9 pins, with
each segment's resistance taken from the DEF (strap widths, via cuts) and
the kit's sheet and cut resistances:

::

   Net VDD
     sign-off's worst pin: 46.1 mV (6.59%) at 99.792, 224.421 in u_partition_0
     walk from M6 (99.792, 221.721) to M9 along the largest currents: 37.7 mV
       M8-M9    0.01 mV     M8      10.85 mV     M7      13.11 mV
       M7-M8    0.21 mV     M6-M7    1.84 mV     M6      11.69 mV
   Net VSS
     sign-off's worst pin: 42.7 mV (6.10%) at 99.792, 27.045 in u_partition_3
     walk from M6 (99.792, 29.745) to M9 along the largest currents: 35.9 mV
       M8-M9    0.05 mV     M8      15.22 mV     M7      11.47 mV
       M7-M8    0.19 mV     M6-M7    2.44 mV     M6       6.54 mV

The walk's resistances are estimates and its sums stay 15% under the
sign-off's figures, but they place the drop: about equal thirds on the
partitions' 0.288 um M6 pins, on the 0.544 um M7 straps (10.8 um pitch) and
on the M8 straps (21.6 um pitch), and almost none in the vias or on M9. The
worst region is the middle of every partition, at x = 99.8 um. The segment
currents show why: the analysis enters each partition pin shape's current
at the shape's middle, so up to 13.5 mA leave one point of each 135 um M6
strap, 1.1 um from the nearest M7 strap.

Two changes followed, each tried with ``signoff run --only ir`` on the
routed rebuild-1 top with the grid rebuilt in place:

========================================== ============ ============
Run and change                             VDD          VSS
========================================== ============ ============
ir-1: rebuild-1 as routed                  6.59%        6.10%
ir-2: M7 at 5.4 um, M8 and M9 at 10.8 um   5.46%        4.15%
ir-3: ir-2 and the split partition pins    0.54%        0.54% or less
========================================== ============ ============

The denser mesh alone leaves the point entry in place. The partition's
cells draw their current through its M5 straps, one pair every 2.7 um, so
the abstract now lists each M6 strap as 50 pieces centred on those straps
(``scripts/split_supply_pins.py``, run after the views are written), and
the analysis then enters the current where it really enters. The grid's
derivation is in the specification's power section.

With the routed layouts of the changed RTL, the whole sign-off read 0.54%
(3.8 mV) at the top in signoff-t4, and the partition read 0.33% (2.3 mV), so
the two levels sum to 0.87% against the 3% of the requirement. The worst
point of the top is now in the west strip, at the descriptor memories' M4
pins. Timing, routing and DRC passed in the same run.
