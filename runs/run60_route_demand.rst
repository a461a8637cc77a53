.. ============================================================================
.. run60_route_demand.rst   Route demand of release 1.2 by net class
.. ============================================================================

===================================
Run 60: Route Demand by Net Class
===================================

1 Cause
=======

The die area of 5.30 mm2 is the one target that keeps B0 from sign-off.
Runs 35 to 37 failed it on overflow at narrow passes, but they also used
85% or more of the adjusted capacity in total. Before a new arrangement is
drawn, the demand of this netlist was measured by net class, and the
passes of the released layout were counted against their tracks.

2 Method
========

``scripts/route_demand.py`` reads a placed DEF, the global route's guides
and the macro abstracts. Flat synthesis names only registers and macros,
so an unnamed cell takes the unit of the named cells on its nets, by vote
over a few rounds (30 of 130,863 cells stay unnamed). A net's class
follows from the units of its pins. Usage is counted on the guides of the
adjusted route, one track for each gcell edge that a guide spans on met1
to met4, and a cut counts each net once per layer and gcell where its
guide crosses.

Two placements were read. The released layout is release 1.2's route
stage, rebuilt in the clone of its release run (its placed DEF equals run
58's, MD5 70a53e76). Run 37's arrangement at 1,945 by 2,723 um was rebuilt
from its record with ``make concept CONCEPT=run37``, since its scripts were
not kept. It reproduces that record's worst spot at (510.6, 676.2) um,
beside the south-west next-pointer macro, with 110,183 tracks of overflow
where the record gives 140,587.

3 Demand by class
=================

The route demand of the two placements is listed in the following table,
in thousands of gcell-edge tracks.

==========================================  ========  ========
Class                                       Released  Run 37
==========================================  ========  ========
Link tiles, nets within one tile            248.3     255.6
Nets between units, other than below        136.8     130.1
Nets that reach three tiles or more         115.9     107.5
Register block, own nets                    79.0      66.8
Nets between two tiles                      69.5      70.9
Macro port nets, all twelve macros          40.7      35.5
Sampler, own nets                           28.5      34.1
Clock, before the tree                      25.7      21.6
Scanners into the pick                      17.1      10.8
Enqueue broadcast to the tiles              13.9      11.3
Scan chains                                 1.7       3.8
Other units' own nets                       177.1     216.5
Total                                       954.2     964.5
Half-perimeter wire length (m)              5.76      5.45
Adjusted capacity (M tracks)                1.816     1.258
Usage of the adjusted capacity              52.5%     76.5%
==========================================  ========  ========

The nets within one tile are the largest class and are local (33 um of
half perimeter on average). The classes that follow the arrangement, the
nets between units, between tiles and to three tiles or more, make about
34% of the demand. The unit pairs with the most nets between them are the
tiles and the register block (1,338 by the vote), the tiles and the pick
(837) and the tiles and ``dls_enqueue`` (569).

4 Cuts of the released layout
=============================

The cuts that an arrangement must cross are listed in the following table.
Tracks are the real tracks of the cut's layers.

=====================================  =========  ======  ====
Cut                                    Crossings  Tracks  Use
=====================================  =========  ======  ====
Band to the strip above row 1          114        210     54%
Band to channel 1 (below row 1)        141        273     52%
Band to channel 2                      93         273     34%
Band to channel 3                      151        273     55%
Band to channel 4                      168        273     62%
Band to channel 5                      120        273     44%
Band to the strip below row 6          60         202     30%
Between the macro columns, all rows    593        12,943  5%
Band, north-south, at row 1            1,509      2,130   71%
Band, north-south, at row 2            1,348      1,920   70%
Band, north-south, at row 3            1,834      2,130   86%
Band, north-south, at row 4            1,915      2,130   90%
Band, north-south, at row 5            2,010      2,130   94%
Band, north-south, at row 6            1,992      2,130   94%
=====================================  =========  ======  ====

The band's north-south traffic, not the channels, comes closest to the
tracks, and it grows to the south, where the link tiles stand. At rows 5
and 6 the met2 crossings exceed the met2 tracks (1,498 and 1,580 on 1,420),
which the router covers with met4.

5 Result
========

At 1,945 by 2,723 um the adjusted capacity is 1.26 M tracks against 1.82
M on the released outline. The released layout finishes detailed routing
from 52.5% of its capacity, so an arrangement at 5.30 mm2 has to bring the
demand to about 0.66 M tracks, 31% below the released layout's. Run 37's
arrangement needs 0.96 M, 76.5%. Section 7.5 of the specification derives
the arrangements of runs 61 to 63 from these figures.
