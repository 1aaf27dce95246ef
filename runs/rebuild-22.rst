Clean layouts of release 2.1's commit (rebuild-22)
==================================================

Release 2.1 was signed off on rebuild-21, and the clean rebuild of its
release commit was not run then, so its derivative's layouts came from one
clean run only. Run rebuild-22 laid out the release commit 4e43537 again
from a fresh clone with an empty home, ``make route-partition`` and then
``make route-top`` at each size, six threads each, as ``make signoff``
does.

============================== =============================================
File                           Against rebuild-21
============================== =============================================
``endpoint_partition`` DEF     byte-equal
``endpoint_partition_c4`` DEF  byte-equal
``cornice`` DEF                byte-equal
``cornice_c4`` DEF             byte-equal
both partition LEF abstracts   byte-equal
============================== =============================================

Routing reported 9.2% and 8.9% hold cells in the partitions and 7.2% and
6.7% in the tops, as in rebuild-21. The sign-off runs were not repeated on
this build, since their inputs are the same files. Running the layouts
first without ``route-partition`` placed the tops against the partitions'
placement views, and their merge then stopped for want of the partitions'
GDS; that attempt was discarded.

The tops were routed once more on the same build with main's folded
strap trimming, one proc for the partitions' west and east edges in place
of the two copies of 2.1 (a second routing in rebuild-22). It cut 10 and 19 straps as
before, and both top DEFs stayed byte-equal to rebuild-21's.
