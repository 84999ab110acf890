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

==========================================  ===================  ===================
Database, parasitics                        SS                   FF
==========================================  ===================  ===================
``top-full-19`` clock stage, placement      75.3 (42.1)          90.1 (55.0)
``top-full-19`` clock stage, global route   142.4 (98.3)         153.9 (109.8)
``top-full-19`` final, routed extraction    112.1 (101.1)        126.2 (103.7)
``top-full-20`` clock stage, placement      75.5 (32.8)          60.6 (28.3)
``top-full-20`` clock stage, global route   105.2 (58.3)         91.8 (51.6)
``top-full-20`` routing stage, global route  79.9                72.5
==========================================  ===================  ===================

The last row is ``make clock-estimate ESTIMATE_STAGE=grouted
ESTIMATE_FROM=global_routing`` on the routing stage's saved database,
after its balance and repairs: insertion 466.2 to 546.1 ps at SS and
303.1 to 375.6 ps at FF, latest ``g_request[1].u_ha_ingress.fifo_kept[697]``
at SS and ``forward_header[910]`` at FF, earliest a register-file clock pin
of ``u_port3`` and of ``u_port0``. Both pass the 100 ps target on the
estimate that read ``top-full-19`` about 30 ps worse than its routed
extraction.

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

``top-full-20`` is not finished: there is no routed figure, no picture and
no sign-off of this flow yet. The stages still to run are the detailed
route (``flow/droute.tcl``, from ``grouted.odb``), the swap ECO, the via stage, the routed ECO, the
second swap ECO and the final stage, then ``make signoff`` with the
project's checks; ``make THREADS=12 signoff`` on this ``build/`` starts
where the saved databases end. The partition's clock stage and views will
run once more first, since comments of ``flow/clock_balance.tcl`` changed
after its last run; on each of its earlier runs of this flow they wrote the same databases as before.

What is known from the estimates: the flat skew on the global route of the
new clock stage, before the routing stage's balance, is 105.2 ps at SS and
91.8 ps at FF. The same estimate read ``top-full-19``'s clock stage 30.3
and 27.7 ps worse than its final extraction. The routing stage's balance
then narrowed the top's ``core_clk`` leaves to 523.1 to 574.1 ps at SS and
292.7 to 349.4 ps at FF on the global route; whether the flat skew and the
port registers' skew pass on the routed layout is what the rest of the run
decides. Two things to read in it: the leaves late at FF only, which the
balance cannot move, and ``ring_clk``'s insertion (607.3 ps at most on the
global route, 30 ps after its partitions by the advance), which no limit
of the specification names but which is new.
