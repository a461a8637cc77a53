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

The route demand of the released layout is listed by class in the following
table, with the half-perimeter wire length of the nets, the length of
their guides, and their usage in gcell-edge tracks. The last column gives
the usage of run 37's arrangement.

==========================================  ======  =========  ==========  ========  ========
Class                                       Nets    HPWL (mm)  Route (mm)  Tracks    Run 37
==========================================  ======  =========  ==========  ========  ========
Link tiles, nets within one tile            45,295  1,508.7    1,713.0     248,264   255,572
Nets between units, other than below        4,596   850.4      944.2       136,841   130,102
Nets that reach three tiles or more         1,698   665.4      799.4       115,856   107,497
Register block, own nets                    11,692  489.8      545.4       79,050    66,812
Nets between two tiles                      3,307   408.9      479.4       69,473    70,876
Sampler, own nets                           7,146   180.3      196.7       28,502    34,104
Clock, before the tree                      406     74.0       177.5       25,728    21,568
Scanners into the pick                      717     99.4       118.1       17,122    10,789
Enqueue broadcast to the tiles              169     79.6       95.7        13,872    11,338
Scan chains                                 52      11.2       11.5        1,667     3,813
Macro port nets, all twelve macros          876     266.7      281.0       40,733    35,499
Other units' own nets                       20,191  1,128.5    1,222.2     177,108   216,497
Total                                       96,145  5,762.9    6,584.1     954,216   964,467
==========================================  ======  =========  ==========  ========  ========

The adjusted capacity is 1.816 M tracks on the released outline and 1.258
M in run 37's arrangement, so the usage is 52.5% and 76.5%.

The nets within one tile are the largest class and are local (33 um of
half perimeter on average). The classes that follow the arrangement, the
nets between units, between tiles and to three tiles or more, make about
34% of the demand. The unit pairs with the most nets between them are the
tiles and the register block (1,338 by the vote), the tiles and the pick
(837) and the tiles and ``dls_enqueue`` (569).

The port nets of each macro are listed in the following table, with their
capture registers and the logic of their wrappers.

================  ====  =========  ======  ================  ==============
Macro             Nets  HPWL (mm)  Tracks  Run 37 HPWL (mm)  Run 37 tracks
================  ====  =========  ======  ================  ==============
``u_profile``     121   26.0       4,004   25.2              4,590
``u_flow``        89    36.3       5,411   12.1              1,878
``u_link``        119   25.8       4,051   10.3              1,655
``u_desc_0``      56    10.9       1,694   18.1              2,989
``u_desc_1``      80    34.9       5,215   18.8              3,012
``u_next_0``      25    5.7        868     17.9              2,918
``u_next_1``      34    14.4       2,415   22.0              3,549
``u_bucket_0``    64    17.4       2,620   10.5              1,688
``u_bucket_1``    68    24.4       3,714   26.2              4,110
``u_bucket_2``    66    20.8       3,152   7.3               1,118
``u_bucket_3``    71    23.3       3,526   24.1              4,033
``u_bucket_4``    83    26.8       4,063   24.8              3,959
================  ====  =========  ======  ================  ==============

4 Cuts
======

The cuts that an arrangement must cross are listed in the following
tables. Tracks are the real tracks of the cut's layers. The released
layout's are given first.

=====================================  =========  ======  ====
Cut, released layout                   Crossings  Tracks  Use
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

In run 37's arrangement, the channels of 60 um lie below rows 1 and 3, the
wide channels of 184 um below rows 2 and 4, and the next-pointer macros
stand in the band's north-west and south-west corners.

========================================  =========  ======  ====
Cut, run 37's arrangement                 Crossings  Tracks  Use
========================================  =========  ======  ====
Band to the strip above row 1             298        297     100%
Band to channel 1 (60 um)                 123        262     47%
Band to channel 2 (184 um)                850        813     105%
Band to channel 3 (60 um)                 285        262     109%
Band to channel 4 (184 um)                928        813     114%
Band to the strip below row 5             105        274     38%
Between the macro columns, all rows       3,273      11,914  27%
Band, north-south, beside ``u_next_0``    613        739     83%
Band, north-south, at row 2               1,762      1,591   111%
Band, north-south, at row 3               2,244      1,591   141%
Band, north-south, at row 4               1,880      1,591   118%
Band, north-south, beside ``u_next_1``    59         75      79%
========================================  =========  ======  ====

The narrower band (488 um) carries as much north-south traffic as the
released one, and the wide channels, which the placer fills with logic,
carry six times the crossings of a released channel. Every main cut of run
37's arrangement is over its real tracks, not only the passes beside the
next-pointer macros.

5 Result
========

At 1,945 by 2,723 um the adjusted capacity is 1.26 M tracks against 1.82
M on the released outline. The released layout finishes detailed routing
from 52.5% of its capacity, so an arrangement at 5.30 mm2 has to bring the
demand to about 0.66 M tracks, 31% below the released layout's. Run 37's
arrangement needs 0.96 M, 76.5%. Section 7.5 of the specification derives
the arrangements of runs 61 to 63 from these figures.
