Partition whole sign-off with record, signoff-p2
================================================

signoff-p2 ran the whole sign-off of the routed partition of route-1 (RTL
f531d04; no partition file has changed since) with the configuration that
now lists the scan that layout adds and relates ``east_clk`` to
``link_clk``, and with the testbench that runs all twelve runs at the
partition. It took 5 min 30 s on 6 threads and wrote runs/signoff.csv.

::

   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS endpoint_partition: 27 passed; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults, record

Figures: setup +101.5 ps at SS, hold +9.6 ps at FF, power on the workload
65.1 mW, 1,271.9 um2 of cells in a 7,205.6 um2 core. The flat timing of
the whole design, where the partition's hold can read a few picoseconds
worse, is in the top's record.
