.. ============================================================================
.. run11_forty_links.rst   Forty links and an empty bucket slot
.. ============================================================================

=========================================
Runs 11 to 15: Forty Links, an Empty Slot
=========================================

1 Result
========

The RTL moved to ``NUM_LINKS`` = 40 between runs 10 and 11, so the netlist
has five bucket macros. The floorplan script stopped on the missing
``u_bucket_5`` (run 11); it now keeps the slot of a bucket macro that the
parameter leaves out, so the other macros keep their places.

2 Cause and Fixes
=================

In run 12 the placer filled the empty slot south-east of ``u_bucket_4`` with
logic, whose nets reached the band only through the channels and the gap
between the columns. The global route overflowed real tracks there (up to
515% of the adjusted capacity near x = 1325 um, y = 442 um, and 26,487 gcell
edges short of free tracks). From run 13 the slot takes no cells during
global placement.

Run 14 tried gaps of 60 um between the macro columns to relieve the gap at
rows 4 and 5. It made that gap worse (180%), because rows stop only 20 um
beside the macros, so the wider gap held 20 um of rows, which filled with
gates; the gaps went back to 40 um, and run 15 rebuilt run 13's state from
an empty build folder with the same figures.

The figures of the runs are given in the following table.

==================================  =========  =========  =========
Figure                              Run 12     Run 13     Run 14
==================================  =========  =========  =========
Gap between columns (um)            40         40         60
Empty slot blocked                  no         yes        yes
Gcell edges short of real tracks    26,487     0          0
Overflow vs adjusted (tracks)       n/r        7,422      16,607
WNS after global route (ns)         -1.685     0.000      -1.864
Utilization (section 7.3)           35.8%      35.9%      n/r
==================================  =========  =========  =========

Run 12 reported its overflow against widened capacity, so its adjusted figure
is not given.
