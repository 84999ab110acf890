Verification
============

The block is tested at the top level by one self-checking testbench,
``cqt_tb``, which instantiates ``cqt_top`` once as ``dut`` and works only at its
ports. It is written from *Interface* and does not look inside the RTL. The
partition ``cqt_port`` is tested where it stands, as the four instances
``dut.u_port0`` to ``dut.u_port3``. Issue order is compared with a reference
model of the partition written in Python. A separate four-state simulation in
Icarus checks that no control output is unknown after reset.

Testbench
---------

The bench plays every neighbour of the block:

- A home agent drives both request lanes and both data lanes. It holds no
  credit while ``ha_ready`` is low, sends a header or a beat only on a credit
  it holds, and sends each write's beats in lane order, in the cycle of their
  header or later. When ``ha_ready`` falls it drops the beats it still owes and
  starts again with a header and a beat 0 after the new grant.
- Four link layers (``cqt_link_layer``) each have 32 request slots that drain
  at a rate set by the run. A link layer grants a credit only while
  ``ll<p>_ready`` is high and only for a free slot, counting the slots that
  still hold requests sent before a reset.
- Tap drivers put NDR and DRS reports on every port, directed or at random.
- A ring driver queues commands, sends them as header and data words with
  idle cycles between words when the run asks for them, and checks every
  answer in ring order. It keeps two copies of every register: one with every
  posted write and one with the answered writes only.

Every request carries a unique tag, and every write's beats are a function of
its tag, so each request and beat can be checked where it leaves. The checks,
and the rule of *Interface* that each one holds the RTL to, are:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Rule
   * - Each request leaves exactly once, on the port that the HDM decoders
       select, or on ``ha_err_*`` of its lane, with every header bit as sent
       except ``line``, and ``line`` 0 for reads
     - HDM decoding and misses; M2S request header
   * - Within one port, lane, class and LD, requests leave in lane order;
       misses are reported in lane order
     - Classification and queues; Where requests meet
   * - Beat 0 of a write on ``ll<p>_req_*`` in cycle k is on ``ll<p>_wd_*`` in
       cycle k+3 and beat 1 in k+4, with that write's data; no other beat
       appears; no two writes leave a port in consecutive cycles
     - Link-layer interface, write data
   * - An LD never issues more than its bucket and rate allow: the bound starts
       at 17 tokens, gains (R+1)/256 a cycle up to 17, and loses one per
       request
     - Rate control; Lookahead window and pick
   * - A severe report for LD x in cycle c leaves less than one token for the
       request on ``ll<p>_req_*`` in cycle c+7
     - Rate control
   * - A bucket pays only for its own LD's requests: with every LD at rate 0
       on a full bucket, 16 requests of each LD all leave as they arrive
     - Rate control
   * - Requests of one LD queued behind held requests of other LDs in their
       class issue in consecutive cycles while the LD has tokens and the port
       has credits
     - Lookahead window and pick
   * - ``LD_RATE`` follows the DevLoad table, steps, floor, ceiling and both taps
     - Rate control
   * - The home agent never holds more than 8 request or 4 data credits per
       lane, and holds them all again when the block is idle
     - Home-agent interface, credits
   * - No port sends without a link-layer credit or while ``ll<p>_ready`` is
       low; no credit is returned while ``ha_ready`` is low; no home-agent
       credit comes before ``CFG_LOST`` is clear in all five nodes
     - Ready and credit grant; Link-layer credits; Configuration copies
   * - Headers and beats offered while the core is in reset, and link-layer
       credits given then, are never used
     - Requirements, ports in reset
   * - ``CFG_LOST`` stays set through the writes that program a node, until 1
       is written to it
     - Registers; Configuration copies
   * - Configuration reads return the written value with unlisted bits 0,
       unmapped addresses answer with ``error`` and read 0, a hop above 4
       comes back with neither flag and the hop less 5, every other field
       comes back unchanged
     - Ring frame; Registers
   * - ``ISSUED`` and ``ERR_COUNT`` equal the bench's counts once idle, and a
       read in traffic is at most 20 ring cycles old
     - Registers; Ring frame
   * - After each reset the registers that a ring read shows are the ones in
       use, a node shows either its whole configuration or ``CFG_LOST`` with
       reset values, and a command to a restoring node returns expired
     - Configuration copies
   * - ``ha_ready``, ``ll<p>_ready`` and ``ring_in_ready`` change only at an
       edge of their own clock. From the second ``core_clk`` edge after
       ``core_rst_n`` is asserted ``ha_ready`` and ``ll<p>_ready`` are low, and
       from the second ``ring_clk`` edge after ``ring_rst_n`` is asserted
       ``ring_in_ready`` and ``ring_out_valid`` are low
     - Clocks and resets; Ready and credit grant; Link-layer credits; Register
       ring interface

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run
that passes 200 us of simulated time. Error lines start with ``BENCH FAIL``
and name the cycle.

Rules the bench had to decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Interface* is silent on a few points that the bench needs. We chose the
smallest rule in each case:

- The home agent decides at each edge from the ``ha_ready`` it samples there,
  so it may still send a header or a beat in the first cycle of a low
  ``ha_ready``. The block ignores them, and the bench counts such a header as
  lost with the others.
- A reset that the bench asserts in the same time step as an edge of its clock
  counts as asserted after that edge, so the next edge may still see the
  readies high.
- The three registers of a decoder are written by three commands, so a
  request inside the block may see any configuration between the last
  answered one and the last posted one, not only the old or the new.
- The arbiter starts at class 0 with a count of 0 after reset.
- After any ring reset, power-on included, the nodes expire commands until
  they have restored their copies. The bench reads ``CTRL`` of every node until
  all five answer before it programs or checks anything.
- ``CORE_VALID`` is checked only once ``CFG_LOST`` has been cleared.
- *Interface* leaves the choice of a write's line to the top. To bring the
  last two free lines of a port to both sides of a group of eight,
  ``+test=write_data`` aims its writes with the plan's allocation (the lowest
  free line to lane 0, the highest to lane 1). No check depends on which line
  is chosen, so another allocation only moves the case.

Reference model and directed cases
----------------------------------

``model/cqt_model.py`` models one partition cycle by cycle at the pick:
classes, the three-entry windows, eligibility, weighted round robin with the
claims searched from their own pointer, token buckets and DevLoad reports. It
takes the cycle in which each header reaches its class queue and, for writes,
the cycle from which the line is ready. Token accrual is an 8-bit
accumulator that adds R+1 each cycle. *Interface* fixes only the rate, not the
phase, so no compared order depends on when a token arrives.
``tests/test_model.py`` (pytest, 19 tests) holds the model to the rules. Run
with a wrong expected rate in a copy, it failed as it should. The model also
keeps the earlier readings of the claim rule, with claims searched from the
turn, and two of the tests show that either reading starves class 1 in the
design review's case R2.

``tests/cases/gen_order_cases.py`` writes ``port_rate.hex`` and
``spacing.hex``. Each holds the configuration, the headers for both lanes, and
for each port the issue order that the model predicts, a bounded wait, or the
window for the port figure. The bench sends every header while the ports hold
no link-layer credit, waits until all are queued and every line is ready, and
then releases the ports. From then on the order depends only on the queues and
the arbiter.

The order is compared on ports 0 to 2 of ``port_rate`` and on all four ports
of ``spacing``. Orders are compared only where *Interface* fixes them. These
are left free and are not compared:

- the order of two lanes' requests within one class, so each compared class
  is fed from one lane;
- any order that depends on when a token arrives, so compared cases keep
  every rate at 255;
- issue order under random traffic, where the bench checks the rules above
  instead.

Runs
----

The runs are listed in ``design.json`` and in ``designs/cqt_port.json``. Each
gets ``+period_ns`` of ``core_clk``, and ``ring_clk`` is 5 ns with a phase
drawn from the seed. Every run starts with both resets together for at least
50 ns, programs all five nodes, reads ``CTRL`` of each to see that
``CFG_LOST`` is still set, and clears it in each. The same read comes before
every later clear of ``CFG_LOST``.

The sign-off command takes at most twelve runs, so ``+test`` may name several
tests joined by ``+``, which then run in turn in one simulation. A later test
keeps the configuration and traffic settings that the one before it left.
``+test=core_reset+reset_edges`` is run this way.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it does
     - Rules and findings
   * - ``+test=workload``
     - Both lanes send every cycle, to the four ports in turn, one write in
       four and the writes visiting the ports in turn; optimal and light
       reports on the taps. Prints ``FIGURE sustained_mreq_per_s`` over a
       2000-cycle window, and ``workload_start_ns`` and ``workload_end_ns``
       for the activity window.
     - Sustained rate; all checks
   * - ``+test=half_writes``
     - As ``workload``, with every second header on each lane a write.
       Prints ``FIGURE sustained_half_writes_mreq_per_s`` over the same
       window.
     - The data lanes' write limit (*Design review*, C8); all checks
   * - ``+test=port_rate``
     - Four classes with weights 1, 3, 0 and 2 on port 0, one class with
       windows and spacing on port 1, two weights on port 2, all prefilled.
       Compares the order with the model and prints
       ``FIGURE port_mreq_per_s`` over 151 picks of port 0.
     - Lookahead window and pick; weight 0 acts as 1
   * - ``+test=write_data``
     - Writes with a decode miss between them on one lane, with beat delays
       of 0 to 12 cycles, then random writes into ports whose 64 lines are
       reused many times, with both data lanes into one port. Reads share
       their LD's write class while beats lag far behind, a throttled LD
       holds the lower half of every port's lines, and a port with all 64
       lines held must still forward a read. Last, the two lines left free in
       a port are taken by both lanes in one cycle.
     - R1; write data at k+3 and k+4; line reuse; staging; no line named by
       two writes
   * - ``+test=spacing``
     - Four prefilled ports. Port 0 has a write class with reads behind its
       writes. Port 1 has writes in classes 0 and 1 and reads in class 2,
       with weights 2, 1, 1 and 1. Port 2 has writes alone in classes 0 and
       1 and reads and writes in class 2, with weights 1, 1 and 2. Port 3 has
       a write and a read of other LDs in classes 0 and 1 and reads alone in
       class 2, with weights 2, 2 and 1. Compares the order with the model,
       and every class must issue within 24 cycles while it holds requests.
     - R2; C2
   * - ``+test=tokens``
     - One LD at rate 0 with 18 reads; one link-layer credit at a time;
       severe, severe beside light, and moderate reports on LD 9;
       ``LD_LIMIT`` with the ceiling below the floor and weights of 0 in
       traffic; every kind of report on every LD of every port, against a
       floor and ceiling of its own, with the rates read after each round;
       requests of every class passing an older one of an LD held at rate 0.
       Then, in each class of every port, 12 reads of one LD behind two LDs
       held by a severe report in every cycle, and last every LD at rate 0
       with 16 reads each on every port.
     - R3; R6; DevLoad loop; both taps for one LD; one bucket per LD
   * - ``+test=decode``
     - Overlapping decoders, 1, 2 and 4 ways, granularities 256 B to 16 KB
       and 7 read as 6, a disabled decoder, misses, a decoder at the top of
       the address space, a two-way interleave on decoders 1 to 3, and
       decoder and class map writes in traffic.
     - HDM decoding; configuration write during traffic
   * - ``+test=core_reset``
     - Three core resets of the minimum length in traffic, with writes waiting
       for beats, headers, beats and link-layer credits offered in reset, one
       link layer full at each reset, and a credit in the first cycle of
       ``ll<p>_ready``. Reads the configuration back after each.
     - R4; R5; C1; C6
   * - ``+test=reset_edges``
     - Traffic on both lanes in every cycle. ``core_rst_n`` alone is asserted
       400 ps into a ``core_clk`` cycle in which a header is on lane 0 and a
       request on a link-layer port, and later ``ring_rst_n`` alone 1 ns into
       a ``ring_clk`` cycle in which a word is on ``ring_in`` and
       ``ring_in_ready`` is high. The readies of the reset's own clock
       (``ha_ready`` and ``ll0_ready`` to ``ll3_ready``, or ``ring_in_ready``)
       are sampled before the assertion, 10 ps after it, 10 ps before the
       next edge and 10 ps after that edge. They must be high in the first
       three samples and low in the last. The core readies must stay high
       through the ring reset, and the header of the reset cycle must never
       leave. After each reset, traffic resumes and the configuration and
       ``CTRL`` are read back.
     - Clocks and resets; Ready and credit grant; Link-layer credits;
       Register ring interface
   * - ``+test=ring_reset``
     - Three ring resets of the minimum length in traffic, with four commands
       waiting at ``ring_in`` to go in the first ring cycle after reset, one of
       them a write to a node that may still be restoring.
     - R4; R5; C5
   * - ``+test=both_resets``
     - Both resets from a random point in traffic. Then five second resets
       at the start of a restore: one with both raw resets low together,
       which must lose the configuration, and four that start after the
       first reset ended, in both orders, which must give the whole
       configuration or ``CFG_LOST``. Then core and ring resets in turn at
       each ring cycle 0 to 10 after a decoder write is taken, and both
       resets together at three of them, with the value in use checked by
       traffic after each.
     - Configuration copies; C4; resets in each cycle of a transfer
   * - ``+test=ring``
     - Reset values and unmapped addresses, every writable bit of the head and
       one partition, values of our own, writes to read-only and unmapped
       registers, hops 5 to 15, every floor and ceiling of every partition
       with a value of its own, 40 commands with ``ring_out_ready`` high 30%
       of the time, then traffic and the status registers.
     - Ring frame; Registers
   * - ``+test=random +seed=1``
     - Random decoders, class maps, weights, steps and limits, random traffic,
       drain rates, beat delays and reports, a decoder and weight write in
       traffic, and back-pressure at ``ring_out``. Rates are read after the
       overload reports.
     - Every check at once

The design review's findings R7, R8 and C3 concern the floorplan and timing
and are left to the flow's runs, not the bench. C7 rests on the ``pipeline``
run of the protocol models, because no run of the bench sets up its case.

Results
-------

The sign-off command checks the bench at both levels, ``signoff run
signoff/cqt_top.toml --only lock,design,bench,mutants,coverage`` and the same
with ``signoff/cqt_port.toml``, as CI runs them. At the partition level the
bench runs through the top and checks the four instances. Both levels were
run on the RTL as committed with "Readies from registers of their own clock"
and the bench that adds ``+test=reset_edges`` (Verilator 5.046,
``+period_ns=1.176``, so ``core_clk`` at 1.176 ns).

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 21 21

   * - Level
     - lock
     - design
     - bench
     - mutants, all
     - mutants, control
   * - ``cqt_top``
     - 2 of 2
     - 14 of 14
     - 16 of 16
     - 28 of 30 (bar 85%)
     - 20 of 20 (bar 70%)
   * - ``cqt_port``
     - 2 of 2
     - 14 of 14
     - 16 of 16
     - 27 of 30 (bar 85%)
     - 19 of 20 (bar 70%)

The same two mutants survive at the top as in the CI run of commit
``4865f37``. The partition, which read 28 of 30 and 19 of 20 there, keeps
its three survivors and adds one on the new ``req_ready`` register (section
Misses that stay open). Before the checks for the mutants below the top
read 26 of 30 and 20 of 20 and the partition 27 of 30 and 18 of 20 (CI of
the commit that masks the outputs at power-up). The twelve runs pass at both
levels with the cycles and figures below:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Run
     - Cycles
     - Notes
   * - ``+test=workload``
     - 3817
     - ``FIGURE sustained_mreq_per_s`` 1700.7 (goal 1700)
   * - ``+test=half_writes``
     - 3847
     - ``FIGURE sustained_half_writes_mreq_per_s`` 1133.9, 1,332 beats on
       each data lane in the window
   * - ``+test=port_rate``
     - 2076
     - ``FIGURE port_mreq_per_s`` 850.3 (goal 850); orders as the model
   * - ``+test=write_data``
     - 11227
     - 193 decode misses
   * - ``+test=spacing``
     - 2282
     - orders as the model on all four ports, no class waits 24 cycles
   * - ``+test=tokens``
     - 31347
     -
   * - ``+test=decode``
     - 4191
     - 1,544 decode misses
   * - ``+test=core_reset+reset_edges``
     - 8915
     - 29 slots still held at ``ll1_ready``, 67 writes cut between header
       and data, 255 headers offered in reset. ``core_rst_n`` asserted at
       6144.412 ns with a header on lane 0 and one request on a link-layer
       port, ``ring_rst_n`` at 7430.418 ns with a word on ``ring_in``.
   * - ``+test=ring_reset``
     - 5305
     - 12 commands expired while nodes restored
   * - ``+test=both_resets``
     - 16147
     - Three second resets lost the configuration, among them the one with
       both resets low together, and two kept it. In the transfers the three
       with both resets lost it and the eleven single resets kept it.
   * - ``+test=ring``
     - 15781
     -
   * - ``+test=random +seed=1``
     - 8434
     -

The sustained figure uses a steady mix of one write in four.

Resets between edges
~~~~~~~~~~~~~~~~~~~~

The ready checks were seen to fail on the RTL of ``732b4f9``, in which the
readies came from the synchronized reset through logic and fell as soon as a
raw reset was asserted. The present bench and ``design.json`` were copied
into a worktree of that commit and the bench check was run there at both
levels. At the top ``reset_edges`` failed
with these lines, among others::

   BENCH FAIL cycle 5216: ha_ready or ll<p>_ready changed between core_clk edges, at 6133.828 ns
   BENCH FAIL cycle 5216 ll3: request while ll_ready is low
   BENCH FAIL cycle 5216: credit returned on lane 0 while ha_ready is low
   BENCH FAIL cycle 5217: ha_ready changed before the next core_clk edge after core_rst_n was asserted (0 0)
   BENCH FAIL cycle 5217: ll0_ready changed before the next core_clk edge after core_rst_n was asserted (0 0)
   BENCH FAIL cycle 6306: ring_in_ready changed between ring_clk edges, at 7415.418 ns
   BENCH FAIL cycle 6309: ring_in_ready changed before the next ring_clk edge after ring_rst_n was asserted (0 0)

``ll1_ready`` to ``ll3_ready`` failed as ``ll0_ready`` did. The other reset
runs failed on the timing checks that every run makes:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - ``732b4f9``, before the mend
     - ``b2ba9bf``, "Readies from registers of their own clock"
   * - ``+test=core_reset+reset_edges`` (top)
     - 21 errors
     - pass
   * - ``+test=core_reset`` (partition)
     - 10 errors
     - pass
   * - ``+test=ring_reset``
     - 3 errors at each level
     - pass
   * - ``+test=both_resets``
     - 36 errors at each level
     - pass
   * - the other nine runs
     - pass
     - pass

Mutants
~~~~~~~

The mutant check simulates the bench on the RTL as Yosys reads it. Its
first runs failed before any mutant, with the bench failing on the mutant-free
design at both levels::

   BENCH FAIL cycle 1099: tag 0001 (address 000004dd9c840) reported as a decode miss, decoded to 0
   BENCH FAIL cycle 4896: 109 requests never left the block

The HDM fields of the ring head and the floor and ceiling fields of the ring
nodes were written through variable part-selects. Yosys writes such a select
as one that starts below bit 0, and Verilator evaluates that wrongly, so every
field above bit 0 kept its reset value. The fields are now written through
constant selects under an index compare, and the bench passes on that design.
The first mutant scores were 22 of 30 and 16 of 20 for the top and 26 of 30
and 17 of 20 for the partition. New checks in ``+test=ring``,
``+test=decode``, ``+test=tokens``, ``+test=write_data`` and
``+test=random`` raised them to the figures above.

Four mutants that survived the figures above are now caught by checks of
their own, each taken from *Interface*: the reads behind held requests and
the round at rate 0 in ``+test=tokens``, the last two free lines in
``+test=write_data``, and the read of ``CTRL`` before ``CFG_LOST`` is cleared,
which every run makes. For each mutant a copy of the RTL was made with the
drawn line changed by hand and run in Verilator with the bench check's
options. The runs below failed on the copy, and all twelve runs pass on the
RTL as it stands. The sign-off command's mutant runs in CI (figures above)
catch all four.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Mutant
     - Runs that fail
     - First error line
   * - ``class_queue.sv:57``
     - ``+test=tokens``
     - ``ll3 class 2: the read of LD 8 and 12 of LD 10 took 24 cycles,
       expected 13 in a row``
   * - ``rate_ctrl.sv:115``
     - ``+test=tokens``
     - ``ll0: 203 of 256 reads left with every LD at rate 0 on a full
       bucket``
   * - ``wdata_buffer.sv:65``
     - ``+test=write_data``
     - ``ll0: beat 0 of write tag 0b52 has the wrong data``
   * - ``ring_node.sv:98``
     - 9 of 12, all but ``tokens``, ``core_reset`` and ``both_resets``
     - ``node 1 CTRL reads 00000002 before 1 was written to CFG_LOST,
       expected CFG_LOST set``

Misses that stay open
~~~~~~~~~~~~~~~~~~~~~

These mutants survive. The first five change nothing that *Interface*
defines at the ports in a zero-delay simulation, so no check was added for
them. The last changes a partition port that the bench cannot read (section
Not run and not tested). A copy of the RTL with each one made by hand passed
all twelve runs in Verilator, the first five with the bench from before
``+test=reset_edges`` and the last with the present one. The level is the
one whose mutant run drew it.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Level
     - Mutant
     - Change, and why the ports do not show it
   * - top
     - ``config_transfer.sv:172``
     - The core capture on port 3 without ``!config_acknowledge``, so the
       same held copy is captured again. The ring copy cannot change while
       the core still sees the request, so the second capture writes the
       value that is already there.
   * - top
     - ``clock_gate.sv:11``
     - The clock inverted at the ring head's core-copy clock gate, so the
       copy is taken half a cycle early. A write is answered only after the
       copy is taken, and requests already inside the block may use either
       value.
   * - partition
     - ``reset_sync.sv:14``
     - The first stage of the ring-reset synchronizer is never reset, so the
       partition's ring logic leaves reset one ring cycle early. *Interface*
       fixes no cycle for that, and the ring head, whose synchronizer is
       intact, sends no word before its own two cycles. The runs pass with
       their cycle counts moved by the earlier restore.
   * - partition
     - ``config_transfer.sv:173``
     - The status snapshot reloads while its request is up. In zero-delay
       simulation the ring still takes a whole snapshot, only a newer one.
       The hazard is one of the crossing.
   * - partition
     - ``class_queue.sv:71``
     - ``fetched`` of class 3's queue is not reset. From the second edge of a
       reset the window is empty, so the queue's own logic hands the held
       entry to it and clears ``fetched``, and the window's reset drops the
       entry. Every reset of the stated length is longer than that. With
       ``+test=core_reset`` changed to stop every port's link-layer credits
       before each reset, the copy showed ``fetched`` set at the first two
       edges of the reset and then clear, and the run passed. The change is
       not kept, because it checks nothing new.
   * - partition
     - ``cqt_port.sv:105``
     - ``req_ready`` stays high in reset. Its only load is the top's
       ``port_up`` register, which the top's own reset also clears, and the
       top and the partitions share ``core_rst_n``, so ``port_up`` is low
       exactly when it would be without the mutant. The runs passed with the
       same cycle counts. The copy of the bench that reads the partitions'
       readies by hierarchical reference failed on it with ``req_ready`` high
       after the first edge of the reset (``+test=reset_edges``), so only a
       check inside ``dut`` can catch it.

Four-state check
----------------

``tests/xcheck/run.sh`` builds ``tests/xcheck/xcheck_tb.sv`` with the RTL,
``models/*.sv`` and the kit's clock-gate cell model (read from the PDK at run
time) in Icarus, and checks at every clock that the outputs below are 0 or 1
from six cycles after reset on: ``ha_req<l>_credit``, ``ha_wd<l>_credit``,
``ha_err_valid``, ``ha_ready``, ``ll<p>_req_valid``, ``ll<p>_wd_valid``,
``ll<p>_ready``, ``ring_in_ready`` and ``ring_out_valid``, and ``ha_err_tag`` and
``ring_out_data`` while their valid is high. It programs the ring, runs
traffic with misses and reports, then a core reset and a ring reset, and
passes only if over 1000 requests left the block and some missed. On the RTL
of the results above it passed with 69,190 checks. It failed with ``ll_ready
of port 2 is x`` when that output was forced to X in a copy.

Coverage
--------

The sign-off command's coverage check runs in CI at both levels (``signoff run
... --only lock,design,bench,mutants,coverage``). It needs 90% of the RTL's
lines and of its branches over all runs together, and no exclusion is listed.
On the RTL of the freeze the top reached 99.5% of lines (799 of 803) and 99.1%
of branches (337 of 340), and the partition 99.6% and 99.1%. On the RTL and
bench of section Results the top reached 99.5% of lines (811 of 815) and
99.1% of branches (341 of 344), and the partition 99.6% (469 of 471) and
99.1% (220 of 222). What is not reached is listed in the run's
``coverage/uncovered.txt``: the saturation of the top's decode-miss counter
(``cqt_top.sv`` line 231, which needs 65,536 misses), the ring stage's
default case, which no state encoding reaches, and the test-mode arm of
``reset_sync``, because no run raises ``test_mode``.

Flat checks
-----------

The sign-off command judges each level on its own, and at the top the
partition is only a Liberty view. Four scripts in ``checks/`` cover the rest:
flat timing and the flat core clock across both levels, the area and
floorplan shares of the final databases, and the paths of the raw resets.
They read the output of a whole
``signoff run`` of each level, from ``build/signoff/cqt_port`` and
``build/signoff/cqt_top`` (make variables ``PORT_SIGNOFF`` and ``TOP_SIGNOFF``).

``checks/flat_timing.tcl`` and ``checks/flat_clock.tcl`` run in OpenSTA with one
corner loaded. They read both levels' ``layout/final.v``, link ``cqt_top`` with
the partition module under ``u_port0`` to ``u_port3``, and read the top's
parasitics and the partition's once for each copy (``read_spef -path``). The
top's SDC of the mode is then read with propagated clocks, OCV, and recovery,
removal and clock-gating checks. SS Liberty goes with the SS parasitics and FF
Liberty with the FF parasitics. ``checks/shares.py`` reads each level's
``layout/final.odb`` in OpenROAD.

========================  ==================================================  =================
Check                     What is measured                                    Limit
========================  ==================================================  =================
``flat-timing``           setup and hold in ``func`` and ``shift`` at SS and  slack at least 0
                          FF, with the worst paths through the partition
                          copies' input pins and through their output pins
``flat-clock``            ``core_clk`` arrival in ``func`` from the port at   at most 595 ps
                          every flop, SRAM and register-file clock pin of
                          both levels
``flat-clock``            latest minus earliest of those arrivals             at most 100 ps
``flat-clock``            arrival of every other clock that enters at a top   at most 595 ps
                          port (``ring_clk``) at each flop of that clock
``shares``                ``hold*`` instances over the cell area, for the     under 10%
                          partition, the top, and four partitions with the
                          top
``shares``                ``*_ASAP7_75t_SL`` cells over all cells             at most 35%
``shares``                partition cells, taps and macros over its core      54% within 3
                                                                              points
``shares``                gap between neighbouring partitions                 0 to 12 um
========================  ==================================================  =================

Cell area and cell counts are taken as in the flow's run table, without taps,
fillers, decaps or macros. The utilization is counted as in *Alphecca-CQT
design plan*, section Partition outline, and a miss counts either way,
because the partition outline was sized for 54%.

The clock arrival of a sink is the midpoint of its early and late arrival, so
the 5% OCV derates do not count as skew. The SRAM clock pins are ``rclk`` and
``wclk`` of every ``fakeregfile_128x64`` and ``clk`` of every
``fakeram7_64x256``, taken from the clock pins of their Liberty views. Clock
gates are not sinks. The report gives each level and kind of sink a row of
its own (the top's flops and SRAMs, each partition copy's flops and register
files), and the check fails unless it finds exactly 8 SRAM clock pins at the
top and 16 register-file clock pins in each copy, all on ``core_clk``.
The insertion limit of the specification holds from every top clock port,
so the flops clocked only by another clock of a top port (``ring_clk``)
are left out of the skew and timed for insertion alone, on rows of their
own in the report.

A session fails when a file is missing, a module is left as a black box, a
leaf has no Liberty view, a driver with loads has no or partial parasitics, a
register clock pin misses either clock edge, or a report holds no path. The
SEQ Liberty is read from copies that ``checks/checks.mk`` writes, in which the
ICG cells' CLK to GCLK arc has no ``when`` condition, because with it OpenSTA
passes no rising edge through a gate that ``scan_en`` holds open in shift, and
the registers behind it go untimed. Flat timing reads only the top's SDC, so
the top's SDC also derates the register files when they are present. Port
budgets count from the mean clock arrival, which in a flat session runs over
the registers of every level.

``checks/reset_paths.tcl`` checks the reason that *Constraints* gives for the
exceptions on the raw resets. It reads the netlists of both levels with SS
Liberty and no parasitics or SDC, holds ``scan_en`` and ``test_mode`` at 0,
and lets the timer through the flops' clear-to-output arcs, which it
otherwise stops at. Every ``DFFASRHQNx1`` must be a flop of ``u_core_reset``
or ``u_ring_reset``, and every one of them must be reached from
``core_rst_n`` or ``ring_rst_n``. No path may run from a raw reset to an
output port, through the synchronizers or not. With the synchronizers' arcs
disabled, no path from a raw reset may end anywhere but at a gate input that
the held test controls close (the bypass of each synchronizer). ``make
reset-paths`` runs it on the final netlists, and CI runs it on the
synthesized ones (``RESET_NETLISTS``). On the synthesized netlists of
``732b4f9`` it found 6 output ports at the top (``ha_ready``,
``ll0_ready`` to ``ll3_ready``, ``ring_in_ready``) and 3 on the partition
alone. On those of ``b2ba9bf`` it passes with 20 synchronizer flops.

``make checks`` runs all four, each even if another fails, and writes a
``summary.txt`` under ``build/checks/``.

Bad inputs
~~~~~~~~~~

``make checks-bad-inputs`` (in CI) runs each script on small inputs in
``tests/cases/``: a hand-written two-level design in ``checks_flat/``
(``tiny_top`` with two copies of ``tiny_port``, flops, a clock gate and one SRAM
of each kind) and two fact files. The late register-file clock, the register file
left out and the late ``ring_clk`` flop (``tiny_top_late_ring``) are
generated from the hand-written files by
``tests/cases/gen_checks_flat_cases.py``. Each case must fail with its own line and
each control must pass.

==============================================  ==============================================
Case                                            Line printed
==============================================  ==============================================
``tiny_top`` as given, ``func`` and ``shift``;  ``PASS`` lines (flat clock skew 38.9 ps at SS)
``checks_shares_good.json``
shift mode with the kit's own SEQ Liberty       ``2 register clock pins without both clock
                                                edges``
20 kohm ahead of ``u_port1``'s clock            ``hold through the partition inputs -503.7
                                                ps``, ``skew 698.3 ps over 100``,
                                                ``insertion 789.4 ps ... over 595``
6 kohm, 20 fF ahead of a register file's rclk   ``skew 290.8 ps over 100, from
                                                u_port0/capture_reg/CLK to
                                                u_port1/queue_ram/rclk``
30 kohm, 30 fF ahead of a ``ring_clk`` flop     ``ring_clk insertion 667.7 ps at
                                                ring_reg/CLK over 595``
register file left out of the partition         ``0 of 2 register-file clock pins found in
                                                u_port0``
partition netlist left out                      ``Creating black box for u_port0``
``u_port1`` parasitics left out                 ``5 unannotated drivers``
``checks_shares_bad.json``                      a ``FAIL`` line each for 12% hold buffers,
                                                40% SLVT, 64% utilization and a 15 um channel
``reset_paths/good.v``                          ``PASS reset_paths`` (synchronizer, register,
                                                port)
``reset_paths/bad_output.v``                    ``raw reset reaches 1 output ports``
                                                (synchronizer straight to the port)
``reset_paths/bad_register.v``                  ``raw reset reaches 1 endpoints around the
                                                synchronizers`` (raw reset into a register)
==============================================  ==============================================

The first run on real data (the partition's sign-off run before the fanout
nets were renamed, read as its own top) stopped at 648 partially unannotated
drivers: nets that shared their name with a fanout-tree buffer, whose inner
SPEF nodes OpenSTA took for the buffer's pins. The flow now names those nets
apart.

Results on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks`` ran on the layouts and parasitics of the sign-off runs
``port-signoff-2`` and ``top-signoff-1`` (record ``runs/top-signoff-1.rst``),
and again with ``top-signoff-2`` (record ``runs/top-signoff-2.rst``). The
first run:

==========================  =================================================
Check                       Result
==========================  =================================================
flat timing, SS             setup -71.4 ps at 25 write-data outputs in
                            ``func`` (open), +481.1 ps in ``shift``; hold
                            +4.2 ps
flat timing, FF             hold -16.8 ps at 29 endpoints, -4.9 ps into the
                            partitions (open); setup +60.8 ps
flat clock, SS              insertion 364.9 to 716.9 ps, skew 352.1 ps (open)
shares                      10 of 10 pass
==========================  =================================================

The second run:

==========================  =================================================
Check                       Result
==========================  =================================================
flat timing, SS             setup -52.1 ps at 5 endpoints in ``func`` (a scan
                            input into P3, the partitions' ready outputs,
                            one write-data output; open), +481.1 ps in
                            ``shift``; hold +5.7 ps
flat timing, FF             hold -8.7 ps at 12 endpoints (open); setup
                            +85.3 ps
flat clock, SS              insertion 422.5 to 530.5 ps, skew 108.0 ps (open)
flat clock, FF              insertion 286.0 to 368.9 ps, skew 82.9 ps
shares                      10 of 10 pass
==========================  =================================================

The latest run, on ``port-signoff-8`` and ``top-signoff-13`` (run
``top-full-20`` finished from its via stage, without the routed ECO;
record ``runs/top-full-20.rst``):

==========================  =================================================
Check                       Result
==========================  =================================================
flat timing, SS             setup -32.1 ps at one write-data output in
                            ``func`` (open), +456.0 ps in ``shift``; hold
                            -3.2 ps at ``node_in_ready`` in both modes (open)
flat timing, FF             setup +121.4 ps, hold +3.4 ps, both modes
flat clock, SS              insertion 444.6 to 529.0 ps, skew 84.4 ps;
                            ``ring_clk`` 477.9 to 552.7 ps
flat clock, FF              insertion 295.4 to 356.6 ps, skew 61.2 ps;
                            ``ring_clk`` 309.1 to 381.8 ps
shares                      10 of 10 pass
reset paths                 pass, 20 synchronizer flops
==========================  =================================================

The first two runs' sign-off of the top fails ``equiv``, ``rtl`` and one
gate-level run on one functional fault of the flow: the scan restitch after
the clock tree re-drove a net that fed a register read multiplexer as well
as ``scan_out[4]``. The scan shift simulation does not see it, since it
checks only the chains.

Scan shift
----------

``make scan-shift`` shifts data through every scan chain of the final
gate-level netlists in Icarus, in two runs: the partition alone with its five
chains, and the top with its four partitions and all 25 chains.
``PORT_NETLIST`` and ``TOP_NETLIST`` name the netlists, by default
``build/cqt_port/final.v`` and ``build/cqt_top/final.v``. A missing netlist, a
chain that cannot be traced, a note from the compiler, a simulator error or a
time-out fails the run.

The chains are first traced in the netlist by ``tests/scan/trace_chains.py``.
The trace starts at ``scan_out[i]`` and walks back through buffers, hold
buffers, inverters and the SI pin of each scan flop until it reaches
``scan_in[i]``. That gives the chain's length L and its parity, since every
``SDFH`` stage and every inverter inverts. At the top a partition instance
stands for the chain traced in the partition netlist. The tracer also checks
that every scan flop is on exactly one chain, that its SE pin is driven by
``scan_en`` without inversion, and that the chains on bits 4, 9, 14, 19 and 24
shift on the rising edge of ``ring_clk`` and all others on ``core_clk``.

The testbench ``tests/scan/scan_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1
and both raw resets high. It runs both clocks at 100 MHz, with ``ring_clk``
3 ns behind ``core_clk``, and drives all chains at once for twice the longest
chain plus 128 cycles: 64 cycles of 0011, then 128 bits from a 32-bit LFSR
seeded for each chain, then a walking one and a walking zero every 97 + 2i
cycles. No two chains get the same data, so two crossed chains cannot pass.
From cycle L on, every bit at ``scan_out[i]`` must be the bit sent L cycles
earlier, inverted on an odd chain, and an X fails. The flops start at X, so
the first known bit must come exactly in cycle L.

The cells use the kit's own Verilog models, read from the PDK at run time.
``tests/scan/sim_cells.py`` writes them into the build folder for all three Vt
flavours, because the kit ships them for RVT only, without their timing
sections, and gives each flop 50 ps from clock to output. Without that delay a
flop at the end of a deeper branch of the zero-delay clock tree would capture
the new value of the flop before it. The SRAMs use ``models/*.sv``.

Results
~~~~~~~

========================  ====================================  ==============  ======
Run                       Chains                                Length, parity  Result
========================  ====================================  ==============  ======
partition, port-full-4    0 to 3                                1434, even      pass
partition, port-full-4    4 (``ring_clk``)                      655, odd        pass
partition, port-full-5    all 5                                 as above        pass
top, top-full-4           all 25 (20 in the partitions, 5 own)                  pass
top, top-full-6           all 25 (20 in the partitions, 5 own)                  pass
========================  ====================================  ==============  ======

In every chain that passed, the first known bit came in the traced cycle and
no bit was wrong. The partition run shifted 2,996 cycles in 70 s on one core;
the top run on the final netlists of ``top-full-4`` and ``port-full-5``
shifted 5,626 cycles in 799 s. The chains shift, but the restitch that gave
the top's chain 4 its new end also changed one functional connection (section Flat checks, Results on
the routed top, and ``runs/top-signoff-1.rst``); the restitch now moves only
the chain's own connection, and the top of ``top-full-6`` shifted all 25
chains on its final netlist in 720 s.
The chains of ``port-full-4`` were stitched again along the clock leaves, and
the lengths match the stitching report. Before the final netlists existed,
the check also passed on the netlists of ``port-full-3`` and the placed top
of ``top-full-2`` (25 of 25 chains, 5,460 cycles in 10 minutes 35 s).

``make scan-bad-input`` (in CI) runs the same check on two small netlists in
``tests/cases/`` and passes only when the check fails on each for the expected
reasons. In ``scan_swapped_link.v`` chains 1 and 2 cross after their first
flop, and in ``scan_broken_link.v`` the third flop of chain 3 takes SI from a
logic gate::

   trace: chain 1: starts at scan_in[2]
   trace: chain 2: starts at scan_in[1]
   SCAN FAIL: 3 passed, 2 failed
   trace: chain 3: broken after 2 flops: logic1 is driven by NOR2x1_ASAP7_75t_L _02_/Y
   SCAN FAIL: 4 passed, 1 failed

The scan shift run does not check shift timing, since it has zero delay, or
capture, since ``scan_en`` never falls, and it does not compare the order of
the flops within a chain with the flow's stitching report.

Not run and not tested
----------------------

- The partitions' ``req_ready`` and ``ring_in_ready`` and the ready of the
  ring head's return buffer are not seen at the top's ports, and the
  sign-off command's design check fails a bench that refers to anything
  inside ``dut``. ``+test=reset_edges`` therefore checks them only through
  their effect at the ports, and ``ll<p>_ready``, which is partition p's
  ``ll_ready`` with no register between. A copy of the bench that also
  sampled them, and each partition's ``ll_ready``, by hierarchical reference
  was run once in Verilator with ``+test=reset_edges``. On ``b2ba9bf`` all 13
  signals held their value until the next edge of their clock and were low
  after it, and on ``732b4f9`` all 13 fell at the assertion. The copy is not
  kept.
- The gate-level runs (gatesim) with the bench that adds ``reset_edges``
  passed 24 of 24 on the synthesized and final netlists of both levels
  (``port-signoff-6`` on ``port-full-7``, ``top-signoff-12`` on
  ``top-full-19``).
- The checks added for the mutants (section Mutants) have run through the
  sign-off command's bench, mutant and coverage checks in CI (commit
  ``4865f37``), and through its gate-level runs on the synthesized and final
  netlists of ``port-full-5`` and ``top-full-12`` (``signoff run ... --only
  gatesim`` at both levels, 24 of 24 items each).
- The flat checks and the top's scan shift run on final netlists only.
  Their last run was on ``top-full-19`` (``make signoff``): flat timing,
  shares, reset paths and the scan shift through 25 chains passed, and the
  flat clock check failed on the top's clock skew (*Integration notes*,
  section Open items).
- Scan: ``scan_en`` and ``test_mode`` stay 0 in every run of the functional
  bench, and the scan shift run does not capture.
- The taps in reset: reports sent while a partition is in reset are not
  shown to be ignored, because the rate returns to its ceiling after a core
  reset in any case.
- The exact cycle in which ``ha_ready`` rises after reset, and the internal
  credit loops between the top and the partitions, which are not visible at
  the ports.
- Issue order under random traffic, and the phase of token accrual.
- A decoder whose base plus size is above 2\ :sup:`24`. The decoder at the top
  of the address space in ``+test=decode`` ends exactly at 2\ :sup:`24`.
- A reset at least 60 ns after the other ended must keep the configuration.
  ``+test=core_reset`` and ``+test=ring_reset`` require that, but
  ``+test=both_resets`` also accepts a lost configuration after its single
  resets.
