Integration notes
=================

Cornice-SA is delivered as one hard block, ``cornice``, in ASAP7. It contains
four placements of the hardened ``endpoint_partition``, which you do not need
to handle separately. The link layer abuts its west edge, and the emulator
bridge sits across a channel on its east edge. The ports and the packet
formats are given in the Cornice-SA interface, and
the behaviour in the Cornice-SA specification.

Levels and pins
---------------

====================== ============================================== ==========
Level                  Contents                                       Layers
====================== ============================================== ==========
``cornice``            west strip, east strip, channels, 2            M1 to M7,
                       ``fakeram_256x64``                             M8 and M9
                                                                      for power
``endpoint_partition`` endpoint engine, 8 ``fakeregfile_128x64``      M1 to M6
====================== ============================================== ==========

=================== ================================================ ================
Pins                Ports                                            Clock
=================== ================================================ ================
west edge           ``link_clk``, ``link_rst_n``, ``east_rst_n``,    ``link_clk``
                    ``link_rx_*``, ``link_tx_*``
east edge           ``east_rx_*``, ``east_tx_*``, ``east_clk_out``   ``east_clk_out``
north edge, west    ``scan_mode``, ``scan_en``, ``scan_in[39:0]``,   ``link_clk``
end                 ``scan_out[39:0]``
=================== ================================================ ================

The die is about 215 x 300 um.

Clocks
------

You supply ``link_clk`` (825 ps) at the west edge. The block derives the
east clock itself and forwards it on ``east_clk_out`` (3,300 ps, 50% duty,
rising with every fourth ``link_clk`` edge). The bridge must launch and
capture every east port on ``east_clk_out``. In scan shift ``link_clk``
carries the 10 ns shift clock and ``east_clk_out`` is held low.

Both clock trees are balanced to about 460 ps from the ``link_clk`` port at
SS, against your limits of 595 ps (link) and 714 ps (east), with at most
100 ps of skew. The clock report of the hand-off gives the measured insertion
delay and skew of each clock for the top and for every partition instance.
The ``east_clk_out`` port lags the ``link_clk`` port by the west-to-east
crossing of its flop's output, and that lag is part of the east port
timing.

Port timing assumes 330 ps of external delay on the west ports (relative to
``link_clk``) and 1.5 ns on the east ports (relative to ``east_clk_out``), for
both input and output, with a minimum of 0 for hold.

Resets
------

Both resets are asynchronous and active low. They are synchronized inside the
block, so you can drive them from any clock.

=============== ================== ===========================================
Reset           Minimum length     Effect
=============== ================== ===========================================
``link_rst_n``  16 link cycles     whole block. The east side leaves reset eight
                                   east cycles after the release.
``east_rst_n``  32 link cycles     east side only. The link side keeps serving
                                   the host.
=============== ================== ===========================================

Note that ``link_rx_ready`` rises about four link cycles after
``link_rst_n`` is released, and ``east_rx_ready`` about eight east cycles
after that. An east reset discards OUT packets whose last beat is between the
block's buffers and ``east_tx``. Reset the bridge together with
``east_rst_n`` so that it drops any packet whose last beat it had not taken.
The descriptor memory is not cleared by either reset.

Bridge obligations
------------------

The block relies on the bridge to do the following:

- Send IN DATA packets only against IN credits, which the block returns on
  ``east_tx``. After any reset the bridge holds no IN credit.
- Send OUT credits on ``east_rx``, one count for each free packet buffer,
  after every reset. The block sends an OUT DATA packet only against such a
  credit, and counts at most 2,047 outstanding credits per endpoint.
- Accept every beat on ``east_tx`` within a bounded time. It must never hold
  ``east_tx_ready`` low while it waits for an IN credit, because the credit
  may be queued behind that beat.
- Load the descriptors with CONFIG packets before the host enumerates the
  device. A descriptor read that meets a CONFIG write of the same word
  returns the old or the new word.
- Start an IN packet within about 20 east cycles of a credit, to keep a
  single IN endpoint at full rate.

Power
-----

The supply is 0.63 V at SS. Power is taken from bumps on an M8 and M9 mesh
over the whole block. The static IR drop stays within 2% in the top grid
and 1% inside each partition, 3% in all, with 2.0 mW for each
``fakeregfile_128x64`` and 2.5 mW for each ``fakeram_256x64``.

Views
-----

The hand-off contains, for the top and for ``endpoint_partition``:

=========== ==============================================================
View        Use
=========== ==============================================================
GDS         layout, merged with the kit's cells and macros
LEF         abstract for placement and routing
Liberty     timing at SS and FF, in ``func`` and ``shift``
netlist     routed Verilog netlist
SPEF        extracted parasitics
SDC         constraints by mode (``func`` and ``shift``)
=========== ==============================================================

The hand-off also contains the port budgets of the partition and the clock
report. The README states whether the block is signed off.
