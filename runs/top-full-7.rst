Top with M7 open over the partitions, clock trunks through islands, and a denser grid
=======================================================================================

Run ``top-full-7`` took ``cqt_top`` from floorplan to GDS on the views of
``port-full-5``, with the scripts of commit ``dc4ef63``: floorplan to clock
stage at 8 threads (``make THREADS=8 --eval 'build/cqt_port/final.odb: ;'
build/cqt_top/cts.odb``), routing, ECO and final stages at 12 threads. The
routing stage took 8,180 s, of which the detailed route about 105 minutes,
with a memory peak of 44.8 GB. ``top-signoff-3`` judged its final database.

What changed against ``top-full-6``
-----------------------------------

- Routing (``flow/route.tcl``): the global router gets M8 at no capacity
  (``GRT_SPARE_LAYER_cqt_top = M8``), so that it sees M7 open over the
  partitions. The top keeps the global route it repaired on
  (``ROUTE_INCREMENTAL_cqt_top = 1``): the repair's cells are legalized and
  only their nets routed again, and hold is repaired once more on that
  route if it reads below zero. The partition keeps its second global route
  from scratch.
- Clock trunks (``flow/clock_balance.tcl``, ``clock_trunk``): each trunk
  runs from its port to the strip's row (the height of the ``core_clk``
  port), along it with a ``BUFx12f`` every 60 um, and to its pin. A
  ``core_clk`` trunk ends in a buffer 2 um above the partition's pin; a
  ``ring_clk`` trunk goes down the channel beside the partition through three
  clock islands (``flow/floorplan_cqt_top.tcl``), 4 rows each, one beside
  the pin and one every 37 um up to the strip. The islands are blocked to
  the placer until the clock stage.
- Balance targets: the partitions aim 35 ps before the top's target
  (``CLOCK_BLOCK_ADVANCE_PS``), and the target reaches the latest
  partition plus that advance where a partition pin is later than the
  percentile (``ring_clk``).
- Spread leaves (``split_spread_leaves``, ``CLOCK_LEAF_SPAN_UM = 40``): a
  leaf whose sinks span more than 40 um (half perimeter) is split into
  groups, and the leaf buffer is cloned at each group's centre.
- ``test_mode`` (``STATIC_INPUTS``): a buffer at its pin, and its net is
  repaired with the case analysis lifted.
- Power grid (``flow/pdn_cqt_top.tcl``): M8 2.0 um at a 6 um pitch (1.6 at
  10), M9 in groups of three 2.0 um straps 5 um apart around each feed
  column (one 1.6 um strap), and M7 over the partitions at a 5.4 um pitch
  (10.8).
- Sign-off sources (``signoff/cqt_top.toml``, from
  ``signoff/feed_points.py``): each bump as a 10 um pad, five points on the
  M9 straps under it.

Stages
------

========================  ==========  ==========  ===========  ===================
Stage                     setup (ps)  hold (ps)   cells        note
========================  ==========  ==========  ===========  ===================
placement, SS             -64.3       (ideal)     40,874       ``top-full-6``: -62.8
clock stage               +0.7        +8.7        54,913       5,063 hold buffers
global route, kept        -10.2       +4.5        55,566       7 overflow edges
routed, extracted         -89.8       -8.3        55,566       9 router markers
after the ECO             +5.8        -4.0        55,566       ``top-full-6``: -18.0 / -0.7
========================  ==========  ==========  ===========  ===================

The global route with M8 at no capacity had 7 overflow edges, all on M6
(``top-full-6``'s trial with the spare layer: 32). The setup repair on it
met its 10 ps margin and the hold repair inserted 344 buffers; the
incremental route of the 1,477 changed nets read +4.5 ps of hold, so the
second hold pass did not run, and the detailed router followed that route.
The routed setup miss (-89.8 ps) is on the lane 2 and 3 write-data outputs
(``ll2_wd_data``, ``ll3_wd_data``), 80 ps worse than on the global route;
the ECO made 469 cells faster and met setup with 5.8 ps to spare. Hold
stays at -4.0 ps on ``g_decoder[0].u_hdm_decoder.range_address[24]`` at
FF, whose short path had no slower flavour left.

The clock stage split 30 ``core_clk`` leaves wider than 40 um with 73 cloned
buffers (none of ``ring_clk``). On placement parasitics its balance aimed
``core_clk`` at 565.3 ps (521.0 in ``top-full-6``) with the partitions at
530.3 ps, and ``ring_clk`` at 532.1 ps, which the latest partition pin
(497.1 ps) set; the four ``ring_clk`` partition pins came within 7 ps of
each other (432.6 to 553.5 ps in ``top-full-6``). Its hold repair met 4,356
endpoints, the worst a scan input of lane 0's home-agent ingress at -79.1
ps, and inserted 5,063 buffers (hold buffers 5.5% of the cell area after
the stage, 6.2% at the end).

The detailed route ended at 9 markers after its 64 iterations: three M6
shorts with the obstruction of ``u_port0`` and ``u_port1`` near their edges,
and six M7 shorts or spacing errors with VSS at y = 10.04 to 10.10 um, where
write-data nets leave the partitions' M7 straps for the south margin. A
session of its own that destroyed the 9 nets' wires and ran the detailed
router again started a track assignment of every net (a full route of two
hours) and was stopped after 7 minutes; the markers stay.

M7 over the partitions: what the global router gives it
-------------------------------------------------------

The global router's own resource table (``GRT-0053``, *Original
Resources*, before the layer adjustments) on the ``top-full-6`` clock-stage
database, with every signal net but the 1,024 write-data nets removed so
that it ran in seconds (probe, not a flow stage):

===============================================  =============  =============
Setting                                          M6             M7
===============================================  =============  =============
partitions removed from the database             3,114,960      2,959,236
M7 top layer (``top-full-6``)                    1,672,972      1,669,595
M7 top layer, abstract without its M6 OBS        2,201,692      2,959,236
M8 given at no capacity (``GRT_SPARE_LAYER``)    1,672,972      2,222,041
M8 and M9 given at no capacity                   1,672,972      2,222,041
===============================================  =============  =============

The partitions take 1,289,641 M7 track-edges out of 2,959,236 when M7 is
the top layer, about all of M7 over their 4 x 92.6 x 142.0 um, although
their abstract blocks M1 to M6 only. Without the M6 obstruction M7 gets all
of it back, so the router closes a layer over a block when the layer below
is the block's obstruction and there is no layer above. With M8 given at no
capacity, 552,446 of the 1,289,641 come back (43%); why not all of them was
not found. The partition's abstract keeps its M6 obstruction, because the
partition routes and straps on M6, and the routing stage gives the global
router M8 at no capacity (``GRT_SPARE_LAYER_cqt_top = M8``); the detailed
router stops at M7.

Routed, the trial of ``top-full-6`` with the spare layer had 65, 69, 45 and
43 nets on M7 over P0 to P3 (8,719, 9,518, 6,117 and 5,494 um of wire),
against 3, 1, 1 and 0 nets without it (from the routed DEF).

M7 budget over a partition: 92.6 um is 1,447 M7 tracks at 0.064 um. The
top's M7 straps there (17 pairs at a 5.4 um pitch) take about a quarter of
them with their spacing, the crossing signals under 70 nets (5%), and the
rest is margin, of which the global router counts 43% as open.

The partition, run again
------------------------

The scripts that changed are shared with the partition, so its clock,
routing, ECO and final stages ran again from ``port-full-5``'s placed
database with the current scripts, at its thread count of 12, in a build
folder of their own (``make BUILD=... THREADS=12 --eval '<placed.odb>: ;'
<final.odb>``). Every database came out byte for byte the same:

=================  ============  ===========
Database           md5 (first 8)  same
=================  ============  ===========
``cts.odb``        ``4cf7eac2``   yes
``routed.odb``     ``26d5c2b6``   yes
``eco.odb``        ``749121b7``   yes
``final.odb``      ``749121b7``   yes
``final.v``        ``8181a7ef``   yes
``final.def``      ``0092a64e``   yes
``final.gds``      differs only in the 350 date stamps of its structures
=================  ============  ===========

So the partition's views, ``port-signoff-2`` and its figures stand for the
current flow. A first attempt of the routing stage stopped at its end
(``invalid command name "t_drc"``) because the routing script was edited
while it ran; the run above started after that edit.

Power grid: where the drop built up
-----------------------------------

Static analyses of ``top-signoff-2``'s final database (OpenROAD's
``analyze_power_grid`` in a session of our own, with the sign-off run's
instance powers and feed points, which gave its 3.75% on VSS) with one part
of the grid made nearly ideal at a time (its resistance times 0.01):

=========================================  ===========
Change                                     worst VSS
=========================================  ===========
none                                       3.75%
M9 and V8 ideal                            2.34%
M8 and V7 ideal                            2.04%
M7 and V6 ideal                            3.13%
each feed point a 10 um pad on M9          2.99%
each feed point a 16 um pad on M9          2.51%
M9 x 0.27, M8 x 0.48 (the new grid, est.)  2.12%
the same with 10 um pads                   1.91%
=========================================  ===========

The drop builds up in M8 and M9 between the feed points, and the partitions'
67 mW each comes in through the M7 straps above them. M8 and M9 were
widened to the deck's 2.0 um, M8 set to a 6 um pitch, M9 given two more
straps per feed column, M7 over the partitions doubled, and the bumps taken
as 10 um pads.

Result against ``top-full-6``
-----------------------------

=====================================  ==================  ==================
Figure (sign-off or make checks)       ``top-full-6``      ``top-full-7``
=====================================  ==================  ==================
top setup at SS / hold at FF           -18.5 / -0.7 ps     +7.4 / +4.3 ps
static IR drop, VSS / VDD              3.748% / 2.716%     1.41% / 1.11%
slew pins over 320 ps at SS            804                 561
clock pins over 60 ps at TT            177                 219
router markers                         0                   9
flat setup at SS, func                 -52.1 ps            +6.5 ps
flat hold at FF                        -8.7 ps             -23.7 ps
flat skew at SS / FF                   108.0 / 82.9 ps     127.1 / 155.3 ps
hold buffers, top                      5.8%                6.2%
=====================================  ==================  ==================

Closed by this run: the top's own timing and its IR drop at sign-off, the
flat timing at SS in both modes, the partition clock pins' slew and the
``test_mode`` slew. Worse: the top's own clock spread (so the flat skew and
the flat hold at FF) and the 9 router markers at the partitions' south edge
and sides, which fail routing, LVS and DRC. Details are in
``runs/top-signoff-3.rst``.

Next: the top's register spread at the clock stage, read sink by sink on
the routed design against the placement estimate (the lane 0 home-agent
ingress gates and P2's write-data buffer are its ends); an incremental
repair of the router markers (clearing every other net's guides made the
track assignment incremental, but the first iteration still walked the
whole die, 10% in 8 minutes at 28 GB, and was stopped); the M7 strap ends
at the partitions' south edge, where the markers lie; and, for the 549
crossing nets, a registered feedthrough or a wider M7 rule.

Layout
------

``runs/top-full-7.png`` is the final database (``make pictures
PICTURE_STAGE=final``) and ``runs/top-full-7-clock.png`` its clock nets
(``PICTURE_KIND=clock``): the ``core_clk`` trunk (red) along the strip to
a buffer above each partition's pin, the ``ring_clk`` trunks (magenta) down
the west margin and the channels through the clock islands to the
partitions' west pins, and the top's tree (yellow) over the north-west
quarter.
