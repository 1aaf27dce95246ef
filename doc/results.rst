Cornice-SA targets and results
==============================

Cornice-SA has two designs, the base and the four-context derivative, both
of release 2.2. Both are measured on their routed layouts against the targets of the
statement of work, and the README's *Targets and results* table sets the
figures of each beside the limits. The changes, known limitations and open
items of each release are in the *Cornice-SA release notes*.

The two designs
---------------

Release 2.0 is the base. Both levels passed their whole sign-off (SIGNOFF
PASS for ``endpoint_partition`` and ``cornice``) in run rebuild-17, a clean
``make signoff`` beside the locked limits of the specification. Every own
check passed in that run, the clock report included. rebuild-18, the clean
rebuild of the release commit 6dfd00f, passed every step again with the
same figures and layouts.

Release 2.1 adds the four-context derivative beside the unchanged base, as
the levels ``endpoint_partition_c4`` and ``cornice_c4``. With four contexts
in each partition it has OUT and IN endpoints 1 to 8, where the base has
OUT endpoints 1 to 12 and IN endpoints 1 to 8. Its RTL is written from the
RTL of the base by ``scripts/derive_c4.py``, which changes only the module
names and the number of contexts. One rule of ``tx_builder`` follows the
size.

rebuild-21 was a clean ``make signoff SIGNOFF_FLAGS=--record`` of both
designs beside the locked limits. It signed off all four levels (SIGNOFF
PASS for ``endpoint_partition``, ``cornice``, ``endpoint_partition_c4`` and
``cornice_c4``). Every own check, scan shift and four-state simulation
passed at both sizes.

Release 2.2 mends three faults of the tops' RTL at both sizes and lays
both tops out again. Its clean record run rebuild-31 signed off all four
levels, and every own check, scan shift and four-state simulation passed
at both sizes. The clock report now counts the register that drives
``east_clk_out`` in the ``link_clk`` skew. Counted, 2.1's layouts read
122.3 ps (base) and 123.3 ps (derivative) at SS, over the 100 ps limit
(rebuild-28); 2.2's read 93.9 and 93.7 ps.

Where the figures come from
---------------------------

The figures of 2.2 come from rebuild-31, the clean rebuild that recorded
them, with the layouts that rebuild-32 laid out again from the release
commit byte for byte (release record *Mends for release 2.2*). The partitions'
layouts, and so their figures, are 2.1's: rebuild-17 recorded the base's
and rebuild-21 the derivative's.

The power of the derivative comes from its own run of the sustained
workload. That run sends four packets for each of its 16 endpoint
directions in 15.7 us, where the 20 directions of the base take 22.4 us.
The run is shorter than the one of the base, and the power row of the table
notes this.

Timing is measured at SS with 5% OCV and the uncertainties of the
specification. It uses the routed layouts with extracted parasitics, flat
across both levels. Hold is also checked at FF.

The derivative is held to the limits of the base, apart from its die area
and the planned size of the partition in the sign-off limits. That size is
15,000 cells, where the base plans 17,000.

Each row of the README's table is one line of a CSV table, so you can
change a figure in place.

Notes on the limits
-------------------

The outline was set from the placement at 55% utilization (run r9, see the
specification's *Size as built*). The partition places at about 56% and
ends at 58.8% in the outline check (58.5% by the placer). The clock tree,
hold buffers, timing repair and the spare cells add cells after the outline
is fixed. The outline check therefore allows 54% plus or minus 5 points,
and an aspect ratio within 10% of 2.5:1.

The clock pin allowance is a figure of the partition itself. It was set
from the mismatch measured on routed tops, with a margin (*Partition port
budgets*, *Clock pins*).

The planned size of 92,000 cells in the specification is corrected to what
was built. That is 5 contexts per partition with 40 two-clock macros and 2
descriptor memories.

What was not run or not checked
-------------------------------

The verification limits of 2.2, and those of earlier releases that still
hold, are listed in the *Cornice-SA release notes* (*Release 2.2*). The
release record *Mends for release 2.2* gives what failed or went
unchecked.

The protocol models (``make model``) and the model variants that must fail
(``make model-variants``) run outside CI (*Using Cornice-SA*, *Make
targets*).

Pictures
--------

The README shows ``runs/cornice_small.png``, which ``make readme-picture``
makes from ``runs/cornice_routed.png``. The target averages each 3 x 3 block
of pixels into one with the klayout Python module (``PYTHON_EXE``), because
that module has no scaling of its own. The picture in ``runs/`` was made
with ``PYTHON_EXE=/opt/eda/bin/python3`` and klayout 0.30.12. The two large
pictures below stay in ``runs/``.

The routed top level of release 2.2, ``cornice``, has its partitions
stacked north to south (``runs/cornice_routed.png``, run rebuild-31).

.. image:: ../runs/cornice_routed.png
   :alt: Routed top level of release 2.2, partitions stacked north to south

The routed top level of the four-context derivative in release 2.2 is
``cornice_c4`` (``runs/cornice_c4_routed.png``, run rebuild-31).

.. image:: ../runs/cornice_c4_routed.png
   :alt: Routed top level of the four-context derivative in release 2.2
