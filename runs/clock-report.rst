Clock report of rebuild-6
=========================

This is build/own/clock_report.txt of run rebuild-6 (design commit eaf5cac),
written by scripts/flat_report.py through ``make own-clock-report`` from the
flat timing sessions of the signed-off layouts, and copied here unchanged.
The release run checked rebuild-7, whose layouts and clock report equal
these. Insertion is in ps from the ``link_clk`` port at each corner, with
the 5% derate.

::

   Clock insertion delay and skew of cornice, flat from the link_clk port

   Latencies are arrivals of the rising edge with the 5% derate. Earliest is the least early
   arrival of a group's sinks, latest the greatest late arrival, and skew the spread of the late
   arrivals. The limits apply to all sinks of a clock. A register that drives a forwarded clock
   is listed by itself and left out of the skew of the clock that feeds it.
   In shift mode link_clk reaches every sink through the open east gate, and east_clk names
   the branch behind the gate. The clock pins of each partition instance are read at the
   first leaf pin behind them, and the mismatch is the east_clk arrival less the link_clk
   arrival.

   Mode func, corner SS
     clock         group                 sinks  earliest ps  latest ps  skew ps  limit
     link_clk      cornice                1219        291.0      417.0     68.2
     link_clk      u_partition_0          1266        297.7      370.2     20.3
     link_clk      u_partition_1          1266        297.2      369.7     20.3
     link_clk      u_partition_2          1266        278.7      348.4     20.3
     link_clk      u_partition_3          1266        299.9      372.8     20.3
     link_clk      forwarding register       1        200.9      231.7           not a skew sink
     link_clk      all                    6283        278.7      417.0     89.0  595 ps, skew 100 ps
     east_clk      cornice                2253        285.6      358.8     15.2
     east_clk      u_partition_0           430        317.7      396.3     16.5
     east_clk      u_partition_1           430        310.6      388.2     16.4
     east_clk      u_partition_2           430        286.6      360.7     16.3
     east_clk      u_partition_3           430        282.3      355.6     17.1
     east_clk      all                    3973        282.3      396.3     57.9  714 ps, skew 100 ps
     east_clk_out  port east_clk_out         1        327.8      383.7           reported only

     instance        link_clk pin ps  east_clk pin ps      mismatch ps  limit
                       early    late    early    late    early    late
     u_partition_0     173.1   201.5    186.7   221.6    +13.6   +20.1  40 ps
     u_partition_1     172.7   201.1    179.7   213.8     +7.0   +12.7  40 ps
     u_partition_2     159.1   185.2    156.1   186.8     -3.0    +1.6  40 ps
     u_partition_3     175.2   203.7    156.0   186.8    -19.1   -17.0  40 ps

   Mode func, corner FF
     clock         group                 sinks  earliest ps  latest ps  skew ps  limit
     link_clk      cornice                1219        134.6      198.2     38.5
     link_clk      u_partition_0          1266        153.5      193.0     14.3
     link_clk      u_partition_1          1266        153.0      192.5     14.3
     link_clk      u_partition_2          1266        138.0      174.9     14.3
     link_clk      u_partition_3          1266        148.7      187.2     14.3
     link_clk      forwarding register       1        110.7      127.7           not a skew sink
     link_clk      all                    6283        134.6      198.2     38.5  595 ps, skew 100 ps
     east_clk      cornice                2253        152.9      196.9     19.6
     east_clk      u_partition_0           430        178.2      225.1     14.4
     east_clk      u_partition_1           430        171.0      216.7     14.5
     east_clk      u_partition_2           430        157.1      201.0     14.6
     east_clk      u_partition_3           430        159.5      204.5     15.0
     east_clk      all                    3973        152.9      225.1     47.8  714 ps, skew 100 ps
     east_clk_out  port east_clk_out         1        169.4      197.5           reported only

     instance        link_clk pin ps  east_clk pin ps      mismatch ps  limit
                       early    late    early    late    early    late
     u_partition_0      88.1   102.2    109.6   129.6    +21.4   +27.5  40 ps
     u_partition_1      87.8   101.8    102.5   121.4    +14.7   +19.6  40 ps
     u_partition_2      75.7    87.6     89.0   106.0    +13.3   +18.4  40 ps
     u_partition_3      85.1    98.2     93.0   110.6     +7.8   +12.4  40 ps

   Mode shift, corner SS
     clock         group                 sinks  earliest ps  latest ps  skew ps  limit
     link_clk      cornice                1219        291.0      417.0     68.2
     link_clk      u_partition_0          1266        297.7      370.2     20.3
     link_clk      u_partition_1          1266        297.2      369.7     20.3
     link_clk      u_partition_2          1266        278.7      348.4     20.3
     link_clk      u_partition_3          1266        299.9      372.8     20.3
     link_clk      forwarding register       1        200.9      231.7           not a skew sink
     link_clk      all                    6283        278.7      417.0     89.0  595 ps, skew 100 ps
     east_clk      cornice                2253        285.6      358.8     15.2
     east_clk      u_partition_0           430        317.7      396.3     16.5
     east_clk      u_partition_1           430        310.6      388.2     16.4
     east_clk      u_partition_2           430        286.6      360.7     16.3
     east_clk      u_partition_3           430        282.3      355.6     17.1
     east_clk      all                    3973        282.3      396.3     57.9  714 ps, skew 100 ps
     east_clk_out  port east_clk_out    held low in shift, no clock

     instance        link_clk pin ps  east_clk pin ps      mismatch ps  limit
                       early    late    early    late    early    late
     u_partition_0     173.1   201.5    186.7   221.6    +13.6   +20.1  40 ps
     u_partition_1     172.7   201.1    179.7   213.8     +7.0   +12.7  40 ps
     u_partition_2     159.1   185.2    156.1   186.8     -3.0    +1.6  40 ps
     u_partition_3     175.2   203.7    156.0   186.8    -19.1   -17.0  40 ps

   Mode shift, corner FF
     clock         group                 sinks  earliest ps  latest ps  skew ps  limit
     link_clk      cornice                1219        134.6      198.2     38.5
     link_clk      u_partition_0          1266        153.5      193.0     14.3
     link_clk      u_partition_1          1266        153.0      192.5     14.3
     link_clk      u_partition_2          1266        138.0      174.9     14.3
     link_clk      u_partition_3          1266        148.7      187.2     14.3
     link_clk      forwarding register       1        110.7      127.7           not a skew sink
     link_clk      all                    6283        134.6      198.2     38.5  595 ps, skew 100 ps
     east_clk      cornice                2253        152.9      196.9     19.6
     east_clk      u_partition_0           430        178.2      225.1     14.4
     east_clk      u_partition_1           430        171.0      216.7     14.5
     east_clk      u_partition_2           430        157.1      201.0     14.6
     east_clk      u_partition_3           430        159.5      204.5     15.0
     east_clk      all                    3973        152.9      225.1     47.8  714 ps, skew 100 ps
     east_clk_out  port east_clk_out    held low in shift, no clock

     instance        link_clk pin ps  east_clk pin ps      mismatch ps  limit
                       early    late    early    late    early    late
     u_partition_0      88.1   102.2    109.6   129.6    +21.4   +27.5  40 ps
     u_partition_1      87.8   101.8    102.5   121.4    +14.7   +19.6  40 ps
     u_partition_2      75.7    87.6     89.0   106.0    +13.3   +18.4  40 ps
     u_partition_3      85.1    98.2     93.0   110.6     +7.8   +12.4  40 ps

   PASS clock report of cornice: 0 misses
