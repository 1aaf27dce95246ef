Runs
====

Every run that decided something has a record beside this table. The RTL
freeze is recorded in rtl-freeze.rst. Setup
and hold are worst slacks at SS and FF respectively, from the flow's own
report at the stage reached (ideal clocks before the clock tree). Overflow
counts global-route gcell edges over the adjusted capacity (none over the
real capacity unless noted). Routed runs count router violations in the
overflow column after detailed routing. ECO runs give the worst setup and
hold through the fix's spares from the placement, before routing, and the
spare runs the top's figures.

========== ============ ====================== ========= ============== ============ ========= ============= ================= ===========================
Run        Level        Stage reached          RTL       Setup (ps)     TNS (ps)     Hold (ps) Overflow      Cells, area       Record
========== ============ ====================== ========= ============== ============ ========= ============= ================= ===========================
synth-1    partition    synthesis (trial)      3df6a41   +4             0            n/a       n/a           4,907, 2,872 um2  `synthesis-contexts`_
synth-1    partition    synthesis, 5 contexts  3df6a41   +2             0            n/a       n/a           5,587             `synthesis-contexts`_
synth-2    partition    synthesis              5939167   -36 (ideal)    -314         n/a       n/a           6,659, 3,714 um2
synth-2    cornice      synthesis              5939167   -13 (ideal)    -133         n/a       n/a           9,411
r2         partition    placement              ffdac43   n/a            n/a          n/a       n/a           3.00:1 outline    `place-partition`_
r7         partition    placement              b3db9bd   +64.7 link     0            n/a       1,039         n/a               `place-partition`_
r8         partition    placement              b3db9bd   +50.7 link     0            -8.3      269           8,228, 1,188 um2  `place-partition`_
r8         cornice      placement              b3db9bd   +115.5 link    0            +0.9      1             13,850, 2,190 um2 `place-top`_
r9         partition    placement              f531d04   +69.3 link     0            -8.3      263           8,157, 1,186 um2  `place-partition`_
r9         cornice      placement              f531d04   +69.5 link     0            +1.2      1             13,678, 2,153 um2 `place-top`_
ci-1       partition    global placement (CI)  5939167   +69.3 link     0            -8.3      n/a           8,157, 1,186 um2  `ci-1`_
route-1    partition    routed, GDS            f531d04   +91.6 link     0            +10.2     0             8,424, 1,244 um2  `route-partition`_
signoff-p1 partition    whole sign-off         f531d04   +101 link      0            +9.6      n/a           8,424, 1,272 um2  `route-partition`_
signoff-p2 partition    whole sign-off: PASS   f531d04   +101 link      0            +9.6      0             8,424, 1,272 um2  `signoff-partition`_
route-t1   cornice      detailed route         76cde82   n/a            n/a          n/a       12            n/a               `route-top`_
route-t2   cornice      routed, GDS            76cde82   -42.6 link     -70.9        +11.8     0             18,131, 2,534 um2 `route-top`_
signoff-t1 cornice      whole sign-off: FAIL   76cde82   -60.7 link     -103         -53 shift 0             18,131, 2,534 um2 `route-top`_
route-t3   cornice      routed, GDS            76cde82   -46.2 link     -115.5       +4.4      0             18,346, 2,548 um2 `route-top`_
signoff-t2 cornice      whole sign-off: FAIL   76cde82   >= 0           0            >= 0      0             18,346, 2,548 um2 `signoff-top`_
own-2      both, flat   own sign-off checks    76cde82   +48.1 link     0            +5.7      n/a           n/a               `signoff-top`_
rebuild-1  both, clean  GDS, both sign-offs    38b28f4   +43.3 link     0            -1.5 FF   0             18,750, 2,594     `make-signoff-1`_
ir-1..3    cornice      ir check only          38b28f4   n/a            n/a          n/a       n/a           n/a               `power-grid`_
model-1    both         protocol models        d3ef73f   n/a            n/a          n/a       n/a           n/a               specification
signoff-t4 cornice      whole sign-off         e959109   +36.4 link     0            +11.9     0             18,594            `power-grid`_
rebuild-2  both, clean  GDS, both sign-offs    27e4b76   -16.3 top      -16          n/a       0             n/a               `make-signoff-2`_
rebuild-3  both, clean  GDS, both sign-offs    8855c63   >= 0           0            >= 0      0             n/a               `make-signoff-2`_
rebuild-4  both, clean  GDS, both sign-offs    36ddac2   >= 0           0            >= 0      0             n/a               `make-signoff-2`_
rebuild-5  both, clean  GDS, both: PASS        8a87cb8   +33.3 link     0            +6.1      0             19,406, 2,658     `make-signoff-2`_
bench-1    cornice      RTL testbench          83c7e33   n/a            n/a          n/a       n/a           n/a               `bench-throughput`_
bench-2    cornice      RTL testbench          5939167   n/a            n/a          n/a       n/a           n/a               `bench-throughput`_
bench-3    cornice      RTL testbench          76cde82   n/a            n/a          n/a       n/a           n/a               `bench-throughput`_
bench-4    cornice      RTL testbench          428dc5a   n/a            n/a          n/a       n/a           n/a               `bench-throughput`_
trial-1    both         GDS, both sign-offs    3e231ab+  +19.7 east     0            +6.2 FF   0             17,525, 2,522     `make-signoff-3`_
trial-2    cornice      GDS, top sign-off      fcb43be   +22.9 link     0            +6.8 FF   0             17,666, 2,520     `make-signoff-3`_
rebuild-6  both, clean  GDS, both: PASS        eaf5cac   +22.9 link     0            +6.8 FF   0             17,666, 2,520     `make-signoff-3`_
rebuild-7  both, clean  GDS, both: PASS        b533dc2   +22.9 link     0            +6.8 FF   0             17,666, 2,520     `make-signoff-3`_
rel-1.1    both         release run: PASS      b533dc2   n/a            n/a          n/a       n/a           n/a               `make-signoff-3`_
eco-1      ECO top      ECO to GDS, sign-off   c69b9f5   +23.4 link     0            +6.8 FF   0             17,719, 2,526     `eco-1`_
rebuild-8  all, clean   GDS, three: PASS       1fb7d19   +23.4 link     0            +6.8 FF   0             17,719, 2,526     `eco-1`_
rebuild-9  all, clean   GDS, three: PASS       d4e0d29   +23.4 link     0            +6.8 FF   0             17,719, 2,526     `eco-1`_
rel-1.2    all          release run: PASS      d4e0d29   n/a            n/a          n/a       n/a           n/a               `eco-1`_
pwr-1      both         GDS, both sign-offs    692338a+  +25.4 link     0            +9.2 FF   0             17,541, 2,510     `power-1`_
pwr-2      cornice      GDS, top sign-off      2bd60c1   +27.8 link     0            +9.7 FF   0             17,478, 2,546     `power-1`_
rebuild-10 both, clean  GDS, both: PASS        29096c5   +27.8 link     0            +9.7 FF   0             17,478, 2,546     `power-1`_
eco-null-1 cornice      null ECO to GDS        29096c5+  n/a            n/a          n/a       0             17,478, 2,546     `power-1`_
rebuild-11 both, clean  GDS, both: PASS        cb4a0e8   +27.8 link     0            +9.7 FF   0             17,478, 2,546     `power-1`_
rel-1.3    both         release run: PASS      cb4a0e8   n/a            n/a          n/a       n/a           n/a               `power-1`_
spare-1    both         GDS (route reports)    2792f36+  +20.3 link     0            +4.2 FF   0             18,068, 2,550     `eco-2`_
spare-2    both         GDS (route reports)    2792f36+  +26.2 link     0            +11.3 FF  0             17,602, 2,528     `eco-2`_
spare-3    both         GDS, both sign-offs    2792f36+  +69.3 link     0            +8.7 FF   0             18,183, 2,602     `eco-2`_
spare-4    both         GDS, both sign-offs    2792f36+  +33.4 link     0            +11.7 FF  0             18,177, 2,586     `eco-2`_
spare-5    both         GDS, both sign-offs    abd6dd4+  +32.8 link     0            +9.8 FF   0             18,203, 2,600     `eco-2`_
eco-2a     cornice      ECO patch: no mapping  2792f36+  n/a            n/a          n/a       n/a           78 gates          `eco-2`_
eco-2b     cornice      ECO patch              2792f36+  n/a            n/a          n/a       n/a           46 spares         `eco-2`_
eco-2c     cornice      ECO to GDS, frozen     2792f36+  n/a            n/a          n/a       0             46 spares         `eco-2`_
eco-2d     cornice      ECO to GDS             abd6dd4+  +83.1 link     n/a          +49.0 FF  0             47 spares         `eco-2`_
eco-2e     cornice      ECO to GDS             b70d166   +61.5 link     n/a          +46.9 FF  0             57 spares         `eco-2`_
eco-2f     cornice      ECO to GDS, sign-off   ea405dd   +61.5 link     n/a          +46.9 FF  0             57 spares         `eco-2`_
rebuild-12 all, clean   GDS, all three: PASS   bacd114   +22.7 link     0            +2.0 FF   0             18,446, 2,611     `eco-2`_
rebuild-13 all, clean   GDS, all three: PASS   bbf9bda   +22.7 link     0            +2.0 FF   0             18,446, 2,611     `eco-2`_
rel-1.4    all          release run: PASS      bbf9bda   n/a            n/a          n/a       n/a           n/a               `eco-2`_
burst-1    cornice      bench, 1.4 plus case   4026768   n/a            n/a          n/a       n/a           2 errors (IN 4,8) `eco-3`_
model-2    both         protocol models        4026768   n/a            n/a          n/a       n/a           35.3 M, 3.8 M     `eco-3`_
model-3    partition    model, grants of 3     88931f7   n/a            n/a          n/a       n/a           6,652,756 states  `eco-3`_
model-4    partition    model, held ZLP: fails 88931f7   n/a            n/a          n/a       n/a           11,553 states     `eco-3`_
eco-3a     cornice      ECO patch (scratch)    4026768+  n/a            n/a          n/a       n/a           71 spares         `eco-3`_
eco-3b     cornice      spin to GDS            4026768+  +0.5 link      n/a          +45.3 FF  0             44 spares         `eco-3`_
eco-3c     cornice      spin to GDS, slack     4026768+  +4.7 link      n/a          +56.6 FF  0             46 spares         `eco-3`_
eco-3d     cornice      spin to GDS, slack     4026768+  +31.1 link     n/a          +43.9 FF  0             47 spares         `eco-3`_
eco-3e     cornice      spin, sign-off: frozen 4026768+  +31.1 link     n/a          +56.5 FF  0             47 spares         `eco-3`_
eco-3f     cornice      spin, sign-off         4026768+  +31.0 link     n/a          +56.6 FF  0             47 spares         `eco-3`_
views-1    cornice      synthesis, view change 4026768+  n/a            n/a          n/a       n/a           n/a               `eco-3`_
ci-19      all          make ci: 19 of 19      88931f7   n/a            n/a          n/a       n/a           6 min 6 s         `eco-3`_
rebuild-14 all, clean   GDS, all four: PASS    d5c4088   +22.7 link     0            +2.1 FF   0             18,446, 2,611     `eco-3`_
rebuild-15 all, clean   GDS, all four: PASS    f76bb1c   +22.7 link     0            +2.1 FF   0             18,446, 2,611     `eco-3`_
rel-1.5    all          release run: PASS      f76bb1c   n/a            n/a          n/a       n/a           n/a               `eco-3`_
model-5    both         halt model, first rule 21b06d4+  n/a            n/a          n/a       n/a           113.3 M, 591 s    specification
model-6    both         halt model, 3 runs     156f28e   n/a            n/a          n/a       n/a           34.6/26.4/25.6 M  specification
part2-0    partition    routed, 1.5 flow       0364683   +15.3 link     0            +14.3     0             9,310, 1,322 um2  `release-2`_
part2-3    partition    routed, spares placed  0364683   +48.6 link     0            +9.2      0             9,197, 1,320 um2  `release-2`_
part2-5    partition    routed, new engine     9011b2c   +77.3 link     0            +16.0     0             9,450, 1,353 um2  `release-2`_
part2-9    partition    routed, pins planned   9011b2c   +48.2 link     0            +12.2     0             9,387, 1,345 um2  `release-2`_
so2-part-4 partition    sign-off: record only  9011b2c   +53.8 link     0            +15.8     0             9,387, 1,345 um2  `release-2`_
top2-0     cornice      routed, 1.5 flow       0364683   +47.9 link     0            +7.7      0             18,530, 2,601 um2 `release-2`_
top2-2     cornice      routed, max_skew 30    0364683   +35.1 link     0            +5.8      0             n/a               `release-2`_
top2-10    cornice      routed, held chains    0364683   +34.6 link     0            +13.2     0             19,147, 2,653 um2 `release-2`_
so2-top-3  cornice      sign-off: levels only  0364683   +27.1 link     0            +14.2     0             19,147, 2,655 um2 `release-2`_
own2-1     all          own checks: 9 of 9     0364683   +30.4 flat     0            +14.9     n/a           skew 60.8 ps      `release-2`_
base-1     cornice      routed, 2.0 RTL        aa9d6af   +36.9 link     0            -47.8 FF  0             20,609, 2,850 um2 `release-2`_
base-3     cornice      routed, spare table    aa9d6af   +38.0 link     0            +14.0     0             20,178, 2,847 um2 `release-2`_
base-4     cornice      sign-off slack: hold   5af434f   +12.4 link     0            -6.1 SS   0             21,300, 2,916 um2 `release-2`_
base-7     cornice      routed, hold margin 30 5af434f   +14.8 link     0            +18.0     0             24,134, 3,136 um2 `release-2`_
base-8     cornice      sign-off slack, clocks 878f456   +6.7 link      0            +16.6     0             21,306, 2,919 um2 `release-2`_
base-11    cornice      own clock report       878f456+  +29.7 link     0            +16.1     0             skew 89.1 ps      `release-2`_
base-12    cornice      own clock report       59ad774   +40.4 link     0            +14.3     0             skew 82.4 ps      `release-2`_
bench-m2   cornice      bench: 12 runs, extra  9f8e742   n/a            n/a          n/a       n/a           out 526, in 530   `release-2`_
ecotrial-1 cornice      trial fix mapped twice cfcfbd9   n/a            n/a          n/a       n/a           71 + 71 spares    doc/eco.rst
null-eco-2 cornice      null ECO to GDS        e6ff79c   n/a            n/a          n/a       0             0 cells, 0 nets   doc/eco.rst
ci-21      all          make ci: 15 of 15      59ad774   n/a            n/a          n/a       n/a           7 min 37 s        `release-2`_
rebuild-16 all, clean   GDS, both: PASS; own:  9f8e742   +6.7 link      0            +16.6 FF  0             21,306, 2,921     `release-2`_
                        skew 111.4 ps
rebuild-17 both, clean  GDS, both: PASS        59ad774   +40.4 link     0            +14.3 FF  0             21,499, 2,943     `release-2`_
rebuild-18 both, clean  GDS, both: PASS        6dfd00f   +40.4 link     0            +14.3 FF  0             21,499, 2,943     `release-2`_
rel-2.0    both         release run: PASS      6dfd00f   n/a            n/a          n/a       n/a           n/a               `release-2`_
ci-22      all          make ci: 15 of 15      6dfd00f   n/a            n/a          n/a       n/a           7 min 51 s        `release-2`_
synth-c4-1 both, c4      synthesis              7abe89a   -25.5 (ideal)  n/a          n/a       n/a           6,304; 10,871     `synthesis-c4`_
c4-part-0  partition_c4 placement, no spares   7abe89a   +21.2 link     0            -11.6     35            7,592, 1,106 um2  `floorplan-c4`_
c4-top-0   cornice_c4   placement, no spares   7abe89a   +85.5 link     0            +4.1      n/a           15,477, 2,427 um2 `floorplan-c4`_
c4-part-1  partition_c4 routed, GDS            7abe89a   +49.6 link     0            +17.2 FF  0             8,736, 1,235 um2  `layout-c4`_
c4p-1      partition_c4 sign-off pre-check     7abe89a   +56.0 link     0            +17.7 FF  n/a           n/a               `layout-c4`_
c4-top-1   cornice_c4   sign-off pre-check     7abe89a   +25.8 link     0            -19.8     n/a           19,635, 2,801 um2 `layout-c4`_
c4-top-3   cornice_c4   sign-off pre-check     7abe89a   +28.3 link     0            +11.9     n/a           19,644, 2,802 um2 `layout-c4`_
own-c4-1   both, c4     own checks: clock pins 7abe89a   n/a            n/a          n/a       n/a           44.6 ps at SS     `layout-c4`_
c4-part-2  partition_c4 routed, pins from plan 7abe89a   +48.3 link     0            +18.4 FF  0             10.7% hold bufs   `layout-c4`_
c4-top-5   cornice_c4   sign-off pre-check     7abe89a   +38.9 link     0            +15.2     n/a           19,791, 2,816 um2 `layout-c4`_
own-c4-2   both, c4     own checks: 3 of 3     7abe89a   +41.4 link     0            +15.2 FF  n/a           skew 55.9 ps      `layout-c4`_
so-c4p-1   partition_c4 whole sign-off: FAIL   7abe89a   +56.0 link     0            +17.7 FF  0             mutants, record   `layout-c4`_
so-c4t-1   cornice_c4   whole sign-off: FAIL   7abe89a   +38.9 link     0            +15.2     0             IN 531, levels    `release-2-1`_
c4-top-6   cornice_c4   sign-off pre-check     2a9f6ef   +40.5 link     0            +15.2     n/a           19,951, 2,818 um2 `layout-c4`_
ci-24      all          make ci: 24 of 24      f6eec03   n/a            n/a          n/a       n/a           16 min 11 s       `release-2-1`_
rebuild-19 all, clean   GDS, 3 of 4 signed     7f23c3c   n/a            n/a          n/a       0             outline 59.1%     `layout-c4`_
                        off, stopped
c4-part-5  partition_c4 routed, 3 columns more 7f23c3c   +69.8 link     0            +16.0 FF  0             8,648, 1,237 um2  `floorplan-c4`_
c4-top-7   cornice_c4   sign-off pre-check     7f23c3c   +35.7 link     0            +11.5     n/a           n/a               `layout-c4`_
rebuild-20 all, clean   GDS, 3 of 4 PASS;      17cc563   +40.4 link     0            +14.3 FF  15 at c4 top  base byte-equal   `release-2-1`_
                        c4 top routing FAIL
c4t-8      cornice_c4   routing pre-check      7ccd3e4   +35.3 link     0            +13.4     0             n/a               `release-2-1`_
rebuild-21 all, clean   GDS, all four: PASS    7ccd3e4   +35.3 link c4  0            +13.4 FF  0             21,547, 2,917     `release-2-1`_
ci-25      all          make ci: 24 of 24      4e43537   n/a            n/a          n/a       n/a           16 min 40 s       `release-2-1`_
rel-2.1    all          release run: PASS x4   4e43537   n/a            n/a          n/a       n/a           n/a               `release-2-1`_
rebuild-22 all, clean   layouts of 2.1         4e43537   n/a            n/a          n/a       0             DEFs byte-equal   `rebuild-22`_
mutequiv-1 survivors    equivalence proofs     e423937   n/a            n/a          n/a       n/a           0 of 7 proved     `mutant-equivalence`_
p1 to p17  partitions   routed (hold trials)   various   see record     0            see rec.  0 or repaired 4.3 to 9.2% hold  `hold-recovery`_
t1 to t13  tops         routed (hold trials)   various   see record     0            see rec.  0             2.7 to 5.8% hold  `hold-recovery`_
rebuild-23 all, clean   sign-off: sdc FAIL x2  e6391eb   n/a            n/a          n/a       n/a           stopped           `hold-recovery`_
rebuild-24 all, clean   c4 partition routing   5517154   n/a            n/a          n/a       462           stopped           `hold-recovery`_
rebuild-25 all, clean   tops: equiv FAIL       879b727   n/a            n/a          n/a       0             stopped           `hold-recovery`_
rebuild-26 all, clean   base partition routing 656243c   n/a            n/a          n/a       26            stopped           `hold-recovery`_
ci-26      all          make ci: 24 of 24      c65c5b5   n/a            n/a          n/a       n/a           20 min 38 s       `hold-recovery`_
rebuild-27 all, clean   3 of 4 PASS, c4 top    c65c5b5   -17.2 link c4  -80.4        +17.0 FF  0             19,539, 2,766     `hold-recovery`_
                        setup FAIL
rebuild-22 tops, again  routed, folded trim    84a9a9c   n/a            n/a          n/a       0             DEFs byte-equal   `rebuild-22`_
ci-27      all          make ci: 24 of 24      19e3387   n/a            n/a          n/a       n/a           16 min 3 s        `hold-recovery`_
rebuild-28 all, clean   4 of 4 PASS, 2.1 flow  6b9deaa   +40.4 top      0            +14.3 top 0             21,499, 2,943     `release-2-2`_
                        on a new machine
rebuild-29 all, clean   design FAIL, base top  72ae8c6   -2.0 top       -4.1         n/a       0             stopped           `release-2-2`_
                        setup FAIL
rebuild-30 all, clean   4 of 4 PASS, base own  617e88f   +19.4 top,     0 top        +16.6 top 0             21,119, 2,878     `release-2-2`_
                        flat setup and skew              -13.4 flat
                        FAIL
ci-28      all          make ci: 27 of 27      5ee9e27   n/a            n/a          n/a       n/a           46 min 48 s       `release-2-2`_
exp-45     base top     routed again from the  617e88f   +50.2 top,     0            +15.9 top 0             21,163, 2,875     `release-2-2`_
                        tree, link setup                 +13.3 flat
                        margin 45 ps
ci-29      all          make ci: 27 of 27      836ae6e   n/a            n/a          n/a       n/a           39 min 26 s       `release-2-2`_
exp-46     tops         routed again from the  617e88f   +50.7 top,     0            +15.8 top 0             21,322, 2,882     `release-2-2`_
                        tree, early sinks                +14.8 flat
                        delayed, sized up                (base)
exp-47     tops         routed again from the  617e88f   +56.1 top,     0            +16.9 top 0             21,121, 2,874     `release-2-2`_
                        tree, flow of ce83699            +22.4 flat
                                                         (base)
rebuild-31 all, clean   4 of 4 PASS, every own ce83699   +56.1 top,     0            +16.9 top 0             21,121, 2,874     `release-2-2`_
                        check passed                     +22.4 flat
                                                         (base)
exp-48     all, clean   layouts only, DEFs     ce83699   n/a            n/a          n/a       0             byte-equal        `release-2-2`_
                        byte-equal to
                        rebuild-31's
rebuild-32 all, clean   layouts of the release e4180d0   n/a            n/a          n/a       0             byte-equal        `release-2-2`_
                        commit, DEFs equal
ci-30      all          make ci: 27 of 27      e4180d0   n/a            n/a          n/a       n/a           25 min 46 s       `release-2-2`_
rel-2.2    all          release run: PASS      e4180d0   n/a            n/a          n/a       n/a           n/a               `release-2-2`_
ci-32      all          make ci: 28 of 28,     5610e1f   n/a            n/a          n/a       n/a           28 min 9 s
                        with descriptor_high
========== ============ ====================== ========= ============== ============ ========= ============= ================= ===========================

The queue proofs (queue-proof-5, commit 122832f) proved the queue flags and
the engine's equivalence to 1.5 at 5 and 4 contexts by k-induction at
k = 1, and are recorded in `queue-proof`_.

The east clock had at least +102 ps of setup slack in every placement run
(+333 ps in the partition and +145 ps at the top in r9).

The worst paths of rebuild-17 at each level and flat, and what limits each,
are recorded in `signoff-partition`_ and `signoff-top`_, and its clock
report in `clock-report`_, each beside the earlier run that the record
first held.

The recorded figures in runs/signoff.csv are those of ``endpoint_partition``
and ``cornice``. The rows of ``cornice_eco`` and ``cornice_eco2`` were
removed once those configurations had left main. The sign-off command's
help says only that a run's main figures must lie within 2% of the file,
but its runs show that the record check of a configuration reads the rows
of its own name alone. In rebuild-18 it compared exactly 21 figures for
``cornice`` and 20 for ``endpoint_partition`` and found no recorded figure
unmeasured, while the ECO tops' rows, with a cell area 11% below the base
top's, were still in the file. rebuild-17's ``--record`` had likewise
renewed the base rows and left the ECO rows as they were.

.. _synthesis-contexts: synthesis-contexts.rst
.. _synthesis-c4: synthesis-c4.rst
.. _floorplan-c4: floorplan-c4.rst
.. _layout-c4: layout-c4.rst
.. _release-2-1: release-2-1.rst
.. _rebuild-22: rebuild-22.rst
.. _release-2-2: release-2-2.rst
.. _mutant-equivalence: mutant-equivalence.rst
.. _hold-recovery: hold-recovery.rst
.. _queue-proof: queue-proof.rst
.. _place-partition: place-partition.rst
.. _place-top: place-top.rst
.. _ci-1: ci-1.rst
.. _route-partition: route-partition.rst
.. _signoff-partition: signoff-partition.rst
.. _route-top: route-top.rst
.. _signoff-top: signoff-top.rst
.. _clock-report: clock-report.rst
.. _make-signoff-1: make-signoff-1.rst
.. _bench-throughput: bench-throughput.rst
.. _power-grid: power-grid.rst
.. _make-signoff-2: make-signoff-2.rst
.. _make-signoff-3: make-signoff-3.rst
.. _eco-1: eco-1.rst
.. _power-1: power-1.rst
.. _eco-2: eco-2.rst
.. _eco-3: eco-3.rst
.. _release-2: release-2.rst
.. _in-throughput: in-throughput.rst
.. _top-growth: top-growth.rst
