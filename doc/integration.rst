Integration notes
=================

Alphecca-CQT throttles the CXL.mem requests of four x16 root ports, and the I/O
die carries two of them, one per half. Each sits between the home agent on its
north edge and the four link layers on its south edge, with the IOMMU in the
notch of its L outline. The plan puts the outline at about 390 x 380 um with
the north-east quarter (about 195 x 190 um) removed (estimate). The floorplan
run of ``cqt_top`` gives the real figures, and the LEF view carries them.

This page lists what the block needs from the chip around it. The signals
themselves are specified in *Interface*.

Clocks
------

==============  ==========  ===================================================
Clock           Frequency   Pin and condition
==============  ==========  ===================================================
``core_clk``    850 MHz     west edge, level with the strip above P2 and P3
``ring_clk``    200 MHz     west edge, asynchronous to ``core_clk``
scan shift      100 MHz     both clock pins, with ``scan_en`` and ``test_mode``
                            high
==============  ==========  ===================================================

The I/O budgets (470 ps on the home-agent lanes, 530 ps on the link-layer
ports, 2.25 ns on the ring) count from the mean clock arrival at the block's
own port registers, not from its clock pin. The neighbours' port registers
must therefore be clocked at that same arrival, within 25 ps either way, and
the neighbour's share of each budget includes its own offset within that
window. The arrival to match is the measured mean insertion delay at the port
registers in the flat clock report of the sign-off run, at most 595 ps from the
clock pin. The plan aims at about 550 ps (estimate). The first flat run on
the routed top (``make checks`` on ``top-signoff-1``) measured 535 to 717 ps
at the top's registers and 560 to 630 ps at the partitions' at the slow
corner, over the 595 ps limit; the second (``make checks`` on
``top-signoff-2``) measured 422.5 to 496.1 ps at the top's registers and
453.9 to 530.5 ps at the partitions', within it. The latest layout, run
``top-full-20`` finished from its via stage (``make flat-clock`` on
``top-signoff-13``), measures 444.6 to 529.0 ps at the slow corner and
295.4 to 356.6 ps at the fast one over every register, SRAM and
register-file clock pin of both levels, with ``ring_clk`` at 477.9 to
552.7 ps and 309.1 to 381.8 ps; the sign-off's reference register, the
top port register nearest the port registers' mean, is clocked at
477.4 ps at SS, 375.1 ps at TT and 321.0 ps at FF (the ``clocks`` check of
``top-signoff-13``). That layout lacks the routed ECO (*Alphecca-CQT design plan*,
section How the flow builds it). The
partition's port registers are
clocked 245 ps after its pin on average, with a spread of 17 ps (sign-off run
``port-signoff-2``).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted at any
time, each alone or both together. Each must stay low for at least 50 ns, as
*Interface* (section Clocks and resets) requires. At power-on both are asserted
together. Software then programs all five ring nodes and clears
``CTRL.CFG_LOST`` in each, and only then does the block grant the home agent
any credit. In scan test ``test_mode`` takes the raw resets around the
synchronizers, and the tester holds both high while it shifts.

Ready and credits
-----------------

No port accepts a transfer while the logic behind it is in reset. Each ready
below is low during that reset, and while it is low the sender holds no
credits and sends nothing.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Interface
     - Ready
     - Credits and what the neighbour must do
   * - home-agent request lanes
     - ``ha_ready``
     - 8 per lane, granted as one pulse per cycle once ``ha_ready`` is high
       and every ring node holds a loaded configuration. For one header per
       cycle the home agent must send on a returned credit within 4 cycles
       of its pulse.
   * - home-agent data lanes
     - ``ha_ready``
     - 4 per lane. The lane's credit loop is at least 5 cycles in the
       block, and longer while the other lane's beat or a read holds the
       port's staging or SRAM, so a home agent that sends on a data credit
       2 cycles after its pulse gets at most 4 beats in 7 cycles. Each write header should go at least one cycle
       before its beat 0, or the beat waits a cycle for its line.
   * - link layer of port p
     - ``ll<p>_ready``
     - The port holds at most 63 credits of the link layer. After
       ``ll<p>_ready`` rises the link layer grants one credit for each free
       request slot, then one as each older request drains, up to its full
       count. It must never grant more credits than it has free slots,
       counting slots that still hold requests sent before the reset. For the
       full rate of one request per cycle, its credit count must exceed its
       credit loop in cycles.
   * - register ring
     - ``ring_in_ready``
     - No credits. A word moves when valid and ready are both high.

The data lanes limit the share of writes. A lane's four data credits carry
at most four beats per loop and a write takes two. With 1 write in 4 headers
on each lane the two lanes keep 1.7 G requests/s across the four ports. The
bounds below take every data credit back at n+5, for a home agent that sends
on a data credit 1 or 2 cycles after its pulse. They hold only while no beat
waits for the other lane's beat or for a read at its port's staging or SRAM,
so traffic that spreads writes over all four ports can stay below them at
every share above 1 in 4. The RTL of this release keeps the limit.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Writes among each lane's headers
     - Bound, M requests/s, sent 2 cycles after the pulse
     - Bound, M requests/s, sent 1 cycle after the pulse
     - Measured in the testbench, sent 1 cycle after the pulse
   * - 1 in 4
     - 1,700
     - 1,700
     - 1,700.7 (``+test=workload``)
   * - 2 in 7
     - 1,700
     - 1,700
     - not measured
   * - 1 in 3
     - 1,457
     - 1,700
     - not measured
   * - 1 in 2, as in a copy stream
     - 971
     - 1,133
     - 1,133.9 (``+test=half_writes``)

Both measured runs send the writes of each lane to the four ports in turn
(Verilator 5.046, ``+period_ns=1.176``, the bench runs of sign-off run
``port-signoff-6``, which simulates the whole block).

A falling ``ha_ready`` cancels every write whose header and both beats have not
all been accepted. The home agent drops the beats that it still owes for those
writes, and after the new credit grant it resumes with a header on each request
lane and a beat 0 on each data lane. The block has forgotten those writes too.

A falling ``ll<p>_ready`` cancels every write whose header has been sent on
``ll<p>_req_*`` and whose beats have not. The link layer must discard such a
write. The port sends no stale beat after its reset.

The S2M taps have no flow control. They are observations only and are ignored
while the partition is in reset.

Pins
----

=======  ============================================================  =====
Edge     Ports                                                         Pins
=======  ============================================================  =====
north    ``ha_req0_*``, ``ha_req1_*``, ``ha_wd0_*``, ``ha_wd1_*``,      811
         ``ha_err_*``, ``ha_ready``, on the north-west quarter
south    ``ll0_*`` to ``ll3_*``, each port's pins below its own         1,816
         partition, P0 at the west end
west     ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``,    124
         ``ring_in_*``, ``ring_out_*``, ``scan_en``, ``test_mode``,
         ``scan_in``, ``scan_out``
=======  ============================================================  =====

Signal pins on the north edge are on M5, and so are the south edge's
link-layer request, credit, ready and tap pins (197 a port), each right
below the partition's own pin. The write-data pins ``ll<p>_wd_valid`` and
``ll<p>_wd_data`` (257 a port) are on M7, spread under their partition,
since their wires come from the north quarter and cross the partition on
M7. The west edge's pins are on M6 (the top's LEF view, ``make handoff``
on ``top-full-12``). The block has no pin on the east edge or on the edges
of the notch.

Power
-----

The block's top supply layer is M9, and its M8 and M9 mesh covers the whole
outline. M9 runs north-south in groups of three 2 um straps, 5 um apart: VDD
centred on x = 20 + 40i um and VSS on x = 40 + 40i um from the block's
origin, each with a strap of its own rail 5 um to either side. M8 runs
east-west, 2 um straps at a 6 um pitch. The parent die feeds the block
through bumps at y = 20 + 40j um on the centre strap of each group: 70 for
VDD (x up to 380 um south of the notch's edge and up to 180 um north of it)
and 61 for VSS (up to 360 and 160 um).

=========================  ==================================================
Assumption of the parent   Value
=========================  ==================================================
bump pitch, each rail      40 um in x and y, VDD and VSS 20 um apart in x
bump pad                   10 um, which touches the centre strap along 8 um
                           and the two side straps of its rail
parent's drop to the pads  not part of the block's budget
=========================  ==================================================

The sign-off's static IR analysis feeds each bump at five points on M9 under
its pad (``signoff/feed_points.py``). The drop inside the block is at most 3%
of the supply on each rail, 2% in the top and 1% in the partitions. The
partitions are counted at their own sign-off run's power and the kit
memories at 3 mW for each register file and 4 mW for each write-data SRAM
on top of their Liberty power.

Scan
----

================================  ======================================================
Chains                            Ports
================================  ======================================================
top, 4 core and 1 ring            ``scan_in[4:0]``, ``scan_out[4:0]``, ring chain in
                                  bit 4
partition p, 4 core and 1 ring    ``scan_in`` and ``scan_out`` bits 5+5p to 9+5p, ring
                                  chain in bit 9+5p
================================  ======================================================

There are 25 chains. A ring chain shifts on ``ring_clk`` and a core chain on
``core_clk``, both at 100 MHz with ``scan_en`` and ``test_mode`` high. The scan
ports have 3 ns of the 10 ns shift period outside the block. The scan flops
have inverting outputs, so each chain's length and parity come from the scan
insertion report of the delivered netlist.

Views
-----

``make handoff HANDOFF_RUN_cqt_port=<run> HANDOFF_RUN_cqt_top=<run>`` builds
the views from the final databases of both levels and their sign-off runs
into ``build/handoff/``. ``manifest.tsv`` there gives each file's level,
corner or mode, md5, source, commit and run. A view that can't be built
fails the target, and ``make handoff-bad-inputs`` shows each of its checks
failing on a bad input.

==================  ========================================================
View                Files in ``build/handoff/``
==================  ========================================================
GDS                 ``cqt_port.gds``, ``cqt_top.gds`` (the partition merged)
LEF                 ``cqt_port.lef``, ``cqt_top.lef``
Liberty             ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
netlist             ``cqt_port.v``, ``cqt_top.v``, ``cqt_top_flat.v``
SPEF                ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
SDC                 ``<level>_func.sdc``, ``<level>_shift.sdc``
flat reports        ``reports/flat/`` (timing), ``reports/clock/`` (clock)
==================  ========================================================

The top's LEF obstructs the L only, as two rectangles a layer, so the notch
is free, and every signal pin lies on an edge of the L on its layer. Each
Liberty view is written in an OpenROAD session of its own corner, from an
SDC without ``set_driving_cell``, on the sign-off's parasitics of that
corner. The flat netlist holds the top and the partition, each module once,
and links in OpenSTA with no black box. The SPEF files are the sign-off's
extraction. The SDC files are written by OpenSTA from the mode's
constraints and source nothing. Their port delays keep the clock reference
of the constraints as ``-reference_pin`` to a port register's clock pin,
rather than a number.

Open items
----------

The block is not signed off at the top level. The partition of the
present RTL is signed off (``port-signoff-6``). The top of the present RTL
(``top-signoff-12``, on run ``top-full-19``) ended ``SIGNOFF FAIL`` with 28
checks passed, timing, routing, DRC, LVS and IR among them: clocks failed
and electrical is open, the row of ``signoff/pending``. The figures below
are of that run. The present flow changes the top's clock tree for the two
clock items (*Plan*, section How the flow builds it); its layout has not
been routed or signed off yet.

=========================  ==================================================
Item                       Best figure and what it means for the parent
=========================  ==================================================
port registers' clock      60.4 ps at FF for six input registers of the
skew                       second request lane, over the 58.8 ps limit
                           (45.4 ps at SS, 53.4 ps at TT); the port timing
                           itself passes at every corner
flat clock skew            112.1 ps at SS and 126.2 ps at FF over the
                           100 ps target, between the request lanes' FIFO
                           registers (latest) and SRAM and register-file
                           clock pins (earliest); timing passes flat at
                           every corner with it
slew at the top            636 pins over 320 ps at SS, worst 0.891 ns, on
                           nets that run down the channels between the strip
                           and the south margin with no repeater on the way;
                           their timing passes at every corner, but the slew
                           limit does not. No pin is over the capacitance
                           limit.
partition scan inputs      hold cells from a 0 ps minimum input delay, which
                           a 100 ps budget would remove; the partition would
                           be signed off again
write mix                  half the headers writes give at most 1,133 M
                           requests/s, and less with writes spread over the
                           four ports (section Ready and credits)
=========================  ==================================================

Flat timing passes at SS and FF in both modes on every path (``make
checks`` on ``top-signoff-12``), so none of these items is a timing
failure.

The top's own Liberty views, like the partition's, carry no transition
limit on their input pins, while the top is signed off with a ``BUFx4`` at
each input (its port constraints): the parent should give each input an
edge of that order. Inside the block the routed ECO buffers each
partition input pin whose slew exceeds 100 ps at SS for the same reason
(*Constraints*, section What the flow must do).
