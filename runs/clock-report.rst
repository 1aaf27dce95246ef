Clock report of rebuild-17 and rebuild-6
=========================================

Release 2.0, rebuild-17
-----------------------

The excerpt below is the functional mode of ``own/clock_report.txt`` in
the build of rebuild-17 (commit 59ad774), written by
``scripts/flat_report.py`` through ``make own-clock-report`` from the flat
timing runs of the signed-off layouts. rebuild-18 wrote the same file.
The shift mode blocks equal the functional ones, apart from
``east_clk_out``, which is held low in shift. Insertion is in ps from the
``link_clk`` port at each corner, with the 5% derate.

::

   Clock insertion delay and skew of cornice, flat from the link_clk port

   Mode func, corner SS
     clock         group                 sinks  earliest ps  latest ps  skew ps  limit
     link_clk      cornice                1439        265.0      380.6     66.7
     link_clk      u_partition_0          1282        303.1      396.3     40.2
     link_clk      u_partition_1          1282        302.7      395.9     40.2
     link_clk      u_partition_2          1282        298.7      391.3     40.2
     link_clk      u_partition_3          1282        293.1      385.3     40.2
     link_clk      forwarding register       1        238.0      274.1           not a skew sink
     link_clk      all                    6567        265.0      396.3     82.4  595 ps, skew 100 ps
     east_clk      cornice                2331        286.8      377.2     45.2
     east_clk      u_partition_0           434        289.3      380.5     36.2
     east_clk      u_partition_1           434        288.9      380.0     36.2
     east_clk      u_partition_2           434        280.1      369.6     36.3
     east_clk      u_partition_3           434        273.8      362.5     36.3
     east_clk      all                    4067        273.8      380.5     54.3  714 ps, skew 100 ps
     east_clk_out  port east_clk_out         1        357.6      415.9           reported only

     instance        link_clk pin ps  east_clk pin ps      mismatch ps  limit
                       early    late    early    late    early    late
     u_partition_0     169.7   196.9    170.2   201.6     +0.5    +4.7  40 ps
     u_partition_1     169.3   196.5    169.9   201.3     +0.6    +4.8  40 ps
     u_partition_2     163.4   189.7    161.5   191.3     -1.9    +1.6  40 ps
     u_partition_3     161.8   188.0    156.1   185.3     -5.7    -2.7  40 ps

   Mode func, corner FF
     clock         group                 sinks  earliest ps  latest ps  skew ps  limit
     link_clk      cornice                1439        130.7      189.4     36.4
     link_clk      u_partition_0          1282        161.4      212.8     24.2
     link_clk      u_partition_1          1282        161.0      212.3     24.2
     link_clk      u_partition_2          1282        154.1      204.3     24.2
     link_clk      u_partition_3          1282        155.3      205.8     24.2
     link_clk      forwarding register       1        130.9      150.6           not a skew sink
     link_clk      all                    6567        130.7      212.8     59.9  595 ps, skew 100 ps
     east_clk      cornice                2331        151.2      209.0     35.0
     east_clk      u_partition_0           434        167.5      222.0     25.2
     east_clk      u_partition_1           434        167.2      221.6     25.2
     east_clk      u_partition_2           434        156.8      209.5     25.3
     east_clk      u_partition_3           434        154.2      206.5     25.2
     east_clk      all                    4067        151.2      222.0     48.0  714 ps, skew 100 ps
     east_clk_out  port east_clk_out         1        185.8      216.1           reported only

     instance        link_clk pin ps  east_clk pin ps      mismatch ps  limit
                       early    late    early    late    early    late
     u_partition_0      89.7   103.6    105.6   123.7    +15.9   +20.2  40 ps
     u_partition_1      89.3   103.1    105.4   123.5    +16.0   +20.3  40 ps
     u_partition_2      81.8    94.4     95.6   112.1    +13.8   +17.7  40 ps
     u_partition_3      84.1    97.2     93.0   109.2     +8.9   +12.0  40 ps

   PASS clock report of cornice: 0 misses

The latest ``link_clk`` sinks are now the partitions' registers, at up to
396.3 ps in ``u_partition_0``, and the top's own latest sink is at
380.6 ps. rebuild-16, before the slow trunk buffers of the top's tree were
sized, read a skew of 111.4 ps with the top's latest sink at 461.1 ps, and
failed this report (run record *Release 2.0: a new base for both
levels*).

================================= =============== ===============
Figure                            1.1             2.0
                                  (rebuild-6)     (rebuild-17)
================================= =============== ===============
``link_clk`` sinks                6,283           6,567
``link_clk`` latest, SS (ps)      417.0           396.3
``link_clk`` skew, SS / FF (ps)   89.0 / 38.5     82.4 / 59.9
``east_clk`` latest, SS (ps)      396.3           380.5
``east_clk`` skew, SS / FF (ps)   57.9 / 47.8     54.3 / 48.0
Clock pins apart, SS / FF (ps)    20.1 / 27.5     5.7 / 20.3
``east_clk_out`` at SS (ps)       327.8 to 383.7  357.6 to 415.9
``east_clk_out`` at FF (ps)       169.4 to 197.5  185.8 to 216.1
================================= =============== ===============

Release 1.1, rebuild-6
----------------------

The clock report of rebuild-6 (design commit eaf5cac) was the first to
pass. The release run of 1.1 checked rebuild-7, whose layouts and clock
report equal these. Its functional blocks follow, and its shift blocks
equal them in the same way.

::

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

   PASS clock report of cornice: 0 misses
