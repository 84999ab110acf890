Top with clock-gate copies and a balance at both corners
========================================================

Run ``top-full-20`` builds the head's RTL (that of ``top-full-19``) with a
new clock stage at the top and a second balance in its routing stage. The
flow is that of commits ``614d63d`` (clock-gate copies, balance at SS and
FF, balance on the global route), ``b930f79`` and ``b874c67`` (two faults
of the routing stage's balance found by its first two runs) and
``62ef0ba`` (the top's detailed route as a stage of its own). It ran on
the ``build/`` of ``top-full-19`` with ``make THREADS=12``, so the stages
up to placement kept their databases: their inputs did not change.

The partition's stages read the changed clock-stage and view scripts, but
with the partition's settings they do what they did: its clock stage wrote
a database byte for byte the same as ``port-full-7``'s, its four views too,
and its routing stage, run again after ``route.tcl`` changed, a routed
database that left the swap ECO's inputs unchanged. The partition of
``port-full-7`` and its sign-off ``port-signoff-7`` stand.

Cause in ``top-full-19``
------------------------

Read from ``top-full-19``'s clock-stage and final databases (arrival of
``core_clk`` at each register's clock pin, grouped by the clock gate above
it):

- Each of the 16 home-agent ingress entry gates clocked 122 registers
  spread over 178 to 187 um (half perimeter), and each ingress input gate
  122 over 150 to 203 um. The tree builder put three levels of buffers and
  77 um of wire on average between a gate and its registers (93 um behind
  an input gate).
- On placement estimates the balance lined those leaves up with the rest
  at SS (537 to 572 ps against 536 to 558 ps for the ungated registers),
  but at FF they came at 370 to 406 ps against 346 to 380 ps: a leaf made
  late by long wires gains less at the fast corner than a leaf made late by
  delay buffers, and the balance judged SS only.
- Routing moved whole regions of the tree: from the clock stage to the
  final database the mean arrival of a gate's registers moved by -41 to
  +45 ps at SS depending on where they lie, and the top's register spread
  grew from 42.1 to 101.1 ps at SS and from 55.0 to 103.7 ps at FF in the
  flat clock check.

Clock stage
-----------

- Clock gates wider than 80 um are cloned over their loads before the tree
  is built: 31 of the 56 gates, 144 copies (all 18 home-agent ingress
  gates, four output gates, six stage gates and one beat gate of the
  write-data buffers, one launch gate and one write-data ingress input
  gate).
- The top balances at SS and FF, each leaf taking the buffer count that
  makes the larger of its two errors smallest in each corner's own ps, with
  the partitions at their fast view's mean register arrival (123.8 ps,
  ``cqt_port_latency_fast.txt``, new with this flow). A trial that counted
  the fast error in slow-corner ps put the partitions' registers 28 ps
  apart at SS on the same placement (17 ps this way) and was not kept.

Clock-stage log (placement estimates, ``core_clk``):

.. code-block:: text

   Clock tree: 31 clock gates wider than 80 um cloned, 144 copies
   Clock balance: core_clk round 1, leaves 304.3 to 511.1 ps, target 511.0 ps, partitions 481.0 ps, buffer 25.0 ps
   Clock balance: core_clk round 1 at the fast corner, leaves 175.5 to 323.2 ps, target 298.1 ps, partitions 279.6 ps, buffer 16.7 ps
   Clock balance: core_clk round 4, leaves 475.6 to 521.9 ps, target 511.0 ps, partitions 481.0 ps, buffer 17.4 ps
   Clock balance: core_clk round 4 at the fast corner, leaves 265.2 to 314.1 ps, target 298.1 ps, partitions 279.6 ps, buffer 8.7 ps
   Metrics: stage cts cells 56284 cell_area_um2 9636.3 setup_wns_ps -0.8 hold_wns_ps 9.4 hold_buffer_area_pct 5.5

The balance target fell from 541.3 to 511.0 ps at SS: the latest leaves
are no longer the gated ones, and the partitions (aimed 30 ps early) set
it.

Flat clock check before routing
-------------------------------

``make clock-estimate`` runs the project's flat clock check on a stage
database with estimated parasitics (the same at both corners) and the
partition's sign-off netlist and parasitics. Skew in ps, with the top's
register spread in brackets:

================================================  ===================  ===================
Database, parasitics                              SS                   FF
================================================  ===================  ===================
``top-full-19`` clock stage, placement            75.3 (42.1)          90.1 (55.0)
``top-full-19`` clock stage, global route         142.4 (98.3)         153.9 (109.8)
``top-full-19`` final, routed extraction          112.1 (101.1)        126.2 (103.7)
``top-full-20`` clock stage, placement            75.5 (32.8)          60.6 (28.3)
``top-full-20`` clock stage, global route         105.2 (58.3)         91.8 (51.6)
``top-full-20`` routing stage, global route       79.9                 72.5
``top-full-20`` via finish, routed extraction     84.4                 61.2
================================================  ===================  ===================

The routing stage's row is ``make clock-estimate ESTIMATE_STAGE=grouted
ESTIMATE_FROM=global_routing`` on the routing stage's saved database,
after its balance and repairs: insertion 466.2 to 546.1 ps at SS and
303.1 to 375.6 ps at FF, latest ``g_request[1].u_ha_ingress.fifo_kept[697]``
at SS and ``forward_header[910]`` at FF, earliest a register-file clock pin
of ``u_port3`` and of ``u_port0``. Both pass the 100 ps target on the
estimate that read ``top-full-19`` about 30 ps worse than its routed
extraction. The last row is the project's flat clock check on the
sign-off extraction of ``top-signoff-13`` (section Sign-off of the
via-stage finish).

The global route reproduces the final's spread of the top's registers and
its latest registers (the request lanes' FIFO and input registers); it
reads the top's clock about 50 ps later than the extraction at SS and the
partitions about 17 ps later, so its flat skew is the pessimistic one.
On the new clock stage the latest sinks on the global route are the
write-data buffer's registers of ``g_buffer[3]`` at SS (541.0 ps) and the
lane-steer forward headers at FF (373.8 ps); the home-agent ingress is no
longer among them.

Routing stage
-------------

The routing stage balances both clocks again on the global route before
its repairs. Its first run stopped in that balance (a delay buffer's name,
counted from 1 in the new session, was taken; ``dbInst_create`` gave
NULL), its second after it, in the setup repair, with ``EST-0104
inconsistent parasitics state``: the global route's estimate leaves the
estimator's list of edited nets as it is. The third run (commit ``c244649``) went through the balance, with the
same figures as the second:

.. code-block:: text

   Clock balance: core_clk round 1, leaves 489.8 to 584.2 ps, target 555.7 ps, partitions 525.7 ps, buffer 25.0 ps
   Clock balance: core_clk round 1 at the fast corner, leaves 273.0 to 349.9 ps, target 334.3 ps, partitions 316.2 ps, buffer 16.7 ps
   Clock balance: core_clk round 5, leaves 523.1 to 574.1 ps, target 555.7 ps, partitions 525.7 ps, buffer 18.5 ps
   Clock balance: core_clk round 5 at the fast corner, leaves 292.7 to 349.4 ps, target 334.3 ps, partitions 316.2 ps, buffer 9.1 ps
   Clock balance: ring_clk round 3, leaves 547.6 to 607.3 ps, target 584.1 ps, partitions 554.1 ps, buffer 18.6 ps
   Clock balance: ring_clk round 3 at the fast corner, leaves 308.0 to 332.5 ps, target 330.6 ps, partitions 314.6 ps, buffer 9.3 ps

At FF the latest ``core_clk`` leaves (349.4 ps) are leaves that the clock
stage delayed and that are late at FF only; the balance cannot make a leaf
earlier. ``ring_clk``'s partitions come 54 ps later on the global route
than on placement estimates, and the ring's target, 30 ps after them,
moves with them.

Status
------

The routing stage ended after its repairs, in 2,601 s, and saved
``grouted.odb`` with its guides. Its global route has no overflow on any
layer. Setup repair on the global route found 171 endpoints and hold repair
571 (1,114 in ``top-full-19``), with 250 hold buffers:

==========================  ==================  ==================
Global route, after repair  ``top-full-19``     ``top-full-20``
==========================  ==================  ==================
setup WNS / TNS             -43.6 / -334.5 ps   -0.6 / -0.6 ps
hold WNS                    +10.0 ps            +7.0 ps
hold buffers, cell area     7.4%                5.8%
cells                       56,385              58,577
cell area                   9,526.7 um2         9,902.6 um2
==========================  ==================  ==================

The 2,192 more cells are the gate copies and the delay buffers of the two
balances; the area is 3.9% more.

Detailed route, swap ECO and via stage
--------------------------------------

``make THREADS=12 signoff`` on this ``build/`` (flow of commit
``79e705f``) ran the partition's clock stage again (same database, so
nothing after it ran) and then the top's detailed route from
``grouted.odb``: 14,791 s, with the detailed router's first two
iterations at 69 and 86 minutes (22,957 and 4,453 violations; 38 and 51
minutes in ``top-full-19``'s routed ECO, whose route is the same size) and
0 violations at the end. The partition's sign-off ran beside the first
27 minutes of it, which is part of the slower start. 1,164,538 um of wire.

The swap ECO read the routed extraction at setup -90.9 ps and hold
-17.8 ps and left setup -28.8 ps on one output (``ll2_wd_data[104]``,
the next at +25.6 ps) and hold -13.6 ps on four registers of
``g_decoder[0].u_hdm_decoder`` and one of ``g_request[0].u_ha_ingress``
(657 swaps; 58,577 cells, 9,902.6 um2, 5.8% hold buffers, 5.0% SLVT). The
via stage took out 68 supply vias.

The routed ECO (about two hours of detailed route in ``top-full-19``), the
second swap ECO and the final stage from them did not run: they did not
fit in the time left. To read the routed clock tree at sign-off, the top
was finished from the via stage's database instead (``make
FINISH_FROM_cqt_top=vias build/cqt_top/final.odb``) and signed off as
``top-signoff-13``, with the project's checks on it. That layout lacks the
routed ECO's delay cells and partition-pin buffers, so its timing and slew
figures are not those of the flow's final.

Sign-off of the via-stage finish (``top-signoff-13``)
-----------------------------------------------------

``signoff run signoff/cqt_top.toml -j 10 --out
build/signoff/cqt_top_b`` on the via-stage finish, with the partition's
sign-off of the same session (``port-signoff-8``: ``SIGNOFF PASS
cqt_port: 29 passed``, the figures of ``port-signoff-7`` on the same
partition database, under signoff 1.6d). Checks as they reported (the DRC
check had not reported when this record was written; see README):

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   FAIL  slack        38 of 39 items passed
         fail output_setup/func/SS: -0.034933 ns (at least 0), ll2_wd_data[104]$_DFF_P_/QN to ll2_wd_data[104]; 1 of 1646 endpoints miss
   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 669 pins over; worst wire29404/A 0.749 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst hold40450/Y 26.09 fF (at most 23.04)
   PASS  size, placement, design, structure, equiv, parasitics, corners,
         crossings, grid, coverage, rtl, macros, bench, gatesim, power,
         mutants, lvs, ir, routing, exceptions, constrained, sdc

Worst slack of the sign-off's timing (``timing/func/CORNER/sta.tsv``):
setup -34.9 ps at SS (that one output), +66.3 ps at TT, +126.7 ps at FF;
hold +9.3 ps at SS, +8.2 ps at TT, +5.0 ps at FF.

The clock targets of this issue of the layout pass:

==========================================  ===================  ===================
Figure                                      ``top-full-19``      ``top-full-20``,
                                                                 via-stage finish
==========================================  ===================  ===================
sign-off ``clocks`` (port registers' skew)  FAIL, 60.4 ps at FF  PASS, 16 of 16
flat clock skew, SS (limit 100 ps)          112.1 ps             84.4 ps
flat clock skew, FF (limit 100 ps)          126.2 ps             61.2 ps
``core_clk`` insertion, SS (limit 595 ps)   556.2 ps             444.6 to 529.0 ps
``core_clk`` insertion, FF                  --                   295.4 to 356.6 ps
``ring_clk`` insertion, SS (limit 595 ps)   not measured         477.9 to 552.7 ps
``ring_clk`` insertion, FF                  not measured         309.1 to 381.8 ps
hold buffers, top cell area                 --                   5.8%
==========================================  ===================  ===================

Flat clock check (``make flat-clock TOP_SIGNOFF=build/signoff/cqt_top_b``):

.. code-block:: text

   PASS flat_clock SS: 33973 flop, 8 SRAM and 64 register-file clock pins, insertion 444.6 to 529.0 ps, skew 84.4 ps, latest u_port0/g_class[0].u_window.g_slot[2].payload[23]$_DFF_P_/CLK, earliest g_buffer[0].u_wdata_buffer.g_beat[0].u_sram.u_macro/clk; ring_clk insertion 477.9 to 552.7 ps, latest u_ring_head.command_data[1]$_DFF_P_/CLK
   PASS flat_clock FF: 33973 flop, 8 SRAM and 64 register-file clock pins, insertion 295.4 to 356.6 ps, skew 61.2 ps, latest u_port3/g_class[0].u_window.g_slot[2].payload[23]$_DFF_P_/CLK, earliest u_port0/g_class[0].u_queue.u_low.u_macro/rclk; ring_clk insertion 309.1 to 381.8 ps, latest u_port3/u_ring_node.ring_status[107]$_DFF_P_/CLK

The latest sinks are now partition registers, not the request lanes'
FIFO registers, and the write-data SRAMs are the earliest at SS. The
global-route estimate of the routing stage (79.9 / 72.5 ps) read this
layout 4.5 ps better at SS and 11.3 ps worse at FF than its extraction.

Flat timing (``make flat-timing`` on the same folders):

.. code-block:: text

   FAIL flat_timing func SS: setup WNS -32.1 TNS -32.1 ps, 1 violating endpoints; hold WNS -3.2 TNS -3.2 ps, 1 violating endpoints
   FAIL flat_timing shift SS: setup WNS 456.0 TNS 0.0 ps, 0 violating endpoints; hold WNS -3.2 TNS -3.2 ps, 1 violating endpoints
   PASS flat_timing func FF: setup WNS 121.4 TNS 0.0 ps, 0 violating endpoints; hold WNS 3.4 TNS 0.0 ps, 0 violating endpoints

   PASS flat_timing shift FF: setup WNS 815.4 TNS 0.0 ps, 0 violating endpoints; hold WNS 3.4 TNS 0.0 ps, 0 violating endpoints

The flat hold miss at SS, in both modes, is ``node_in_ready`` of the top,
from the input port ``ring_out_ready`` (``ring_clk``).

Shares pass (10 of 10: hold buffers 5.8% of the top's cell area, 2.1% of
the partition's, 3.4% of both levels; SLVT 5.0% at the top). ``make
scan-shift``: 25 of 25 chains through both levels on the final netlists.
``make xcheck``: ``XCHECK PASS: 69814 checks of the control outputs``.
``make reset-paths``: ``PASS reset_paths: 20 synchronizer flops reached,
no output and no other endpoint``. The layout picture of this finish is
``runs/top-full-20.png`` (``make pictures PICTURE_STAGE=final``).

What stays open on this layout, and why it is not the flow's final:

- Setup at SS on one output, ``ll2_wd_data[104]`` (-34.9 ps at sign-off,
  -32.1 ps flat, the next output at +25.6 ps in the flow's reading). The
  swap ECO had no cell left to swap on it.
- Hold: one flat endpoint at -3.2 ps at SS, ``node_in_ready`` from the
  input port ``ring_out_ready`` (the sign-off's timing of the top with the partition's views passes
  hold at every corner, +5.0 ps at FF). Such misses are what the routed
  ECO's delay cells are for; it did not run.
- Slew: 669 pins over 320 ps at SS, worst 0.749 ns (``top-full-19``: 636,
  worst 0.891 ns), and one capacitance pin (``hold40450/Y``, 26.09 fF).
  The routed ECO's buffers at the partitions' slow input pins (49 in
  ``top-full-19``) are missing here; the worst pin is better than the
  0.822 ns stated before, the count is 23 pins over the 646 stated
  before.

So the clock mend is read on a routed, extracted layout at sign-off and
passes, but this layout is not signed off (``SIGNOFF FAIL`` on slack with
electrical open), and the flow's own final (routed ECO, second swap ECO)
of ``top-full-20`` has not been built. ``make THREADS=12 signoff`` on this
``build/`` resumes at the routed ECO from the saved via-stage database.

