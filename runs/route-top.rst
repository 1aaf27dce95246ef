Top clock tree, routing and sign-off, route-t1 to route-t3
==========================================================

The top was routed with the four routed partitions of route-1 as
hardened blocks (RTL of the top at 76cde82 with the tx_builder park
register).

route-t1: detailed routing left 12 shorts on M6 and M7 at partition
pins. Top M6 power straps ended 0.18 um short of a partition M6 pin on
the same track, so the pin could only be reached from M7 over a 69 nm
stub. The straps are now cut back before routing, and route-t2 was clean.

The whole sign-off of route-t2 (signoff-t1, 15 min 18 s) failed five
checks:

::

   FAIL  slack    setup/func/SS: -0.060676 ns, scan_in[30] to u_partition_3/scan_in[6]
                  hold/shift/SS: -0.053089 ns, east_rx_data[68] to u_east_mux...spare_data[68]
   FAIL  clocks   slew/func/TT: 107.92 ps (at most 60), 60 of 3467 pins over
   FAIL  crossings  2 crossings with no [[crossing]] entry: link_rst_n, east_rst_n
   FAIL  levels   endpoint_partition: no run of its own has judged this GDS
   ERROR record   runs/signoff.csv has no row for cornice

Causes and fixes, in route-t3:

- Clock slew: each descriptor memory's clock pin was hung straight on a
  register leaf net. Each now gets its own buffer, and the worst clock
  slew at typical fell to 44.9 ps with no pin over.
- Shift-mode hold: the flow repaired hold in functional mode only. A hold
  repair in shift mode closed the 133 to 138 east input endpoints, which
  now read +25 ps at SS and +14 ps at FF.
- East outputs: the forwarding flop of ``east_clk_out`` now stands next to
  its port. The forwarded edge still reaches the port about 86 ps (FF)
  after the east flops launch, so the outputs took about seven hold
  buffers each. Output hold now reads +52.2 ps at FF.
- Crossings: the two asynchronous resets are listed as reset crossings.
- Levels: the partition's own whole run (signoff-p2) passes on its GDS.
- Setup from ``scan_in``: in functional mode ``scan_en`` is held at 0 and
  no scan flop takes its scan input, but the partitions' timing views
  cannot carry that case. The functional constraints now cut setup (not
  hold) from ``scan_in``; with that, every slack item passed.

================ ================ ================ ================ ==============
Run              Setup at SS (ps) Hold at FF (ps)  Router markers   Cells, area
================ ================ ================ ================ ==============
route-t1         n/a              n/a              12               n/a
route-t2         -42.6            +11.8            0                18,131, 2,534 um2
route-t3         -46.2 (scan_in)  +4.4             0                18,346, 2,548 um2
================ ================ ================ ================ ==============

Clock figures of route-t3 from the flow's report, including the
partitions' trees from their views: link insertion 312.7 to 413.9 ps at
SS with 101.2 ps of skew on the rising edge (its latest sink is a memory
clock pin), east 310.8 to 405.8 ps with 103.1 ps on the falling edge, both
including the 5% derate spread. The flat clock report of route-t2 (own-1)
read 69.1 ps of link skew and 56.9 ps of east skew on rising edges at SS,
and that of route-t3 (own-2, record signoff-top) 47.8 ps and 57.7 ps,
within the limit of 100 ps. Hold buffers take 6.7% of the top's cell area and
SLVT 6.4% of its cells. IR drop 0.77% on VDD and 0.71% on VSS against the
top's 2%.
