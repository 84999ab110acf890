Write-data output registers: cause of the output setup miss and two placement trials
=====================================================================================

Run ``top-full-21`` looks for the cause of the one setup miss of the top,
``ll2_wd_data[104]`` at SS (-34.9 ps in ``top-signoff-13``, the via-stage
finish of ``top-full-20``; -40.8 ps on the flow's own final of commit
``993edf8`` built from a clean checkout with ``make signoff``), and tries
two ways of placing the write-data output registers. Neither is kept: both
clear the outputs on placement estimates and pass the clock stage, and
both break the routing stage's clock balance. The flow of the head holds
no output register (``OUTPUT_REGISTERS_AT_PINS_cqt_top`` empty in
``flow/config.mk``) and places as ``top-full-20`` does.

The run started from an empty ``build/`` (the build of ``top-full-20`` was
lost with its machine). The partition was rebuilt with ``make THREADS=12``
and signed off again (``port-signoff-9``: ``SIGNOFF PASS cqt_port: 29
passed``, setup +6.6 ps, hold +5.2 ps, 4,571.2 um2, the figures of
``port-signoff-8``).

Cause
-----

The top's placement of the head's flow, rebuilt at 4 threads and again
at 12 with the option below off, gives the figures of ``top-full-19`` and
``top-full-20`` exactly (40,933 cells, 7,594.7 um2, setup -26.2 /
-73.9 ps on placement estimates). On it each
write-data output port is driven by its output register (``wd_data`` of
the write-data buffer, ``SDFHx1``) through an inverter, repeaters and the
port buffer held at the pin. Register to pin, Manhattan distance, and the
output's slack on placement estimates with ideal clocks (a probe script run
on ``placed.odb``, not part of the flow):

=====  =====================  =====================
Port   distance, mean / max   worst output slack
=====  =====================  =====================
ll0    197.2 / 230.5 um       +219.2 ps
ll1    191.9 / 230.2 um       +222.3 ps
ll2    380.8 / 430.3 um       +34.3 ps
ll3    383.9 / 444.7 um       -1.1 ps
=====  =====================  =====================

The registers of ``ll2`` and ``ll3`` stand between the write-data
buffers' logic and the strip (x 93 to 276 um, y 177 to 267 um; their
buffers' SRAMs stand at y 276 to 323 um), and their wires run through
the strip and down the channels, which have no cell
rows, to the south margin: 355 um for ``ll2_wd_data[104]``, whose path on
placement estimates is

.. code-block:: text

   ll2_wd_data[104]$_DFF_P_/QN (SDFHx1)   95.3 ps
   three BUFx3 repeaters, INVx3            186.5 ps
   wire30004 (BUFx12), 64.5 ps of wire to wire30003 (BUFx12)   210.4 ps
   output2034 (BUFx2), port                 48.1 ps
   arrival 540.3 ps, required 611.0 ps (530 ps output delay, 35 ps uncertainty), slack +70.7 ps

With the clock tree and the routed wires the link layer's 530 ps leave
no margin on these paths; the RTL means the output register to stand at
the port's south edge (``wdata_buffer``, "output register at the port's
south edge"), where the long wire would lie on the register's input with
the whole cycle.

Trial a: all 1,028 registers beside their pins
----------------------------------------------

``flow/global_place.tcl`` holds the register that drives a named output
through its port buffer (and at most two inverters or buffers) two rows
inside the buffer at the pin, fixed through global placement like the
buffer (``OUTPUT_REGISTERS_AT_PINS_cqt_top := ll*_wd_*``).

- Global placement: ``Port buffers: 2726 held at their pins, 0 of them
  beyond a partition, 1028 output registers`` held.
- Placement: every write-data output at +449.2 ps or more (registers 0.8
  to 2.6 um from their pins); setup -32.3 / -233.9 ps on the write-data
  buffers' free counters; 41,381 cells, 7,731.8 um2.
- Clock stage: 33 gates cloned into 142 copies; ``core_clk`` round 4
  leaves 481.8 to 528.5 ps at SS (target 517.1 ps) and 271.1 to 317.0 ps
  at FF; setup +0.3 ps, hold +9.5 ps, 56,472 cells, 9,786.9 um2, hold
  buffers 5.4% (``top-full-20``: -0.8 ps, +9.4 ps, 56,284 cells,
  9,636.3 um2, 5.5%). ``make clock-estimate``: 77.6 ps at SS (insertion
  432.6 to 510.2 ps) and 62.2 ps at FF (``top-full-20``: 75.5 and
  60.6 ps).
- Routing stage: the first global route ended with no overflow after 16
  extra iterations, but the
  balance on it read ``core_clk`` later than ``top-full-20``'s did:

  .. code-block:: text

     Clock balance: core_clk round 1, leaves 499.5 to 612.5 ps, target 589.9 ps, partitions 559.9 ps, buffer 25.0 ps
     Clock balance: core_clk round 2, leaves 551.9 to 747.5 ps, target 589.9 ps, partitions 559.9 ps, buffer 18.0 ps
     Clock balance: core_clk round 3, leaves 563.3 to 836.1 ps, target 589.9 ps, partitions 559.9 ps, buffer 18.4 ps
     Clock balance: core_clk round 5, leaves 563.3 to 836.1 ps, target 589.9 ps, partitions 559.9 ps, buffer 19.5 ps

  (``top-full-20``: round 1 489.8 to 584.2 ps, partitions 525.7 ps,
  round 5 523.1 to 574.1 ps.) The delay buffers of round 1 took the
  global route's demand from 2,024,267 to 2,099,159 and its overflow from
  0 to 259, and round 2 to 380, mostly M5, all at the pin faces of the
  beat-0 SRAMs of the write-data buffers of P2 and P3 (x 56 um and 153 to
  165 um, y 290 to 310 um, 62 edges), on the staging registers' and load
  data nets and on delay-buffer nets. The latest leaves are those
  staging registers (``g_buffer[3].u_wdata_buffer.g_beat[0].data``); at
  FF the leaves reach 501.9 ps. Setup repair on the global route went
  from -187.7 ps to +10.5 ps; hold repair found 700 endpoints, worst
  -113.9 ps (the scan input of a ``g_buffer[3]`` staging register). The
  stage was stopped there.

Trial b: the registers of ll2 and ll3 above their partitions
------------------------------------------------------------

``OUTPUT_REGISTERS_AT_PINS_cqt_top := ll2_wd_* ll3_wd_*`` with
``OUTPUT_REGISTERS_ABOVE_BLOCKS := 1``: the 514 registers stand at the
north edge of the partition above their pin, in the strip where the
``core_clk`` trunk runs, 155 um from the pin, and the wire down lies
between register and pin as for ``ll0`` and ``ll1``.

- Placement: ``ll2`` outputs at +302.2 ps or more, ``ll3`` at +312.9 ps
  or more, ``ll0`` and ``ll1`` as before; setup -27.1 / -187.1 ps; 42,695
  cells (1,762 more than without: repeaters on the registers' inputs),
  7,560.7 um2.
- Clock stage: 32 gates cloned into 140 copies; round 4 leaves 477.6 to
  524.8 ps at SS (target 513.0 ps) and 267.9 to 312.1 ps at FF; setup
  -2.4 ps, hold +9.0 ps, 57,606 cells, 9,510.7 um2, hold buffers 5.5%.
  ``make clock-estimate``: 86.8 ps at SS (426.4 to 513.1 ps, latest a
  staging register of ``g_buffer[2]``) and 61.1 ps at FF.
- Routing stage: the first global route needed 24 extra iterations and
  ended with no overflow at a demand of 2,199,719; the balance read the
  partitions at 571.2 ps and the leaves at 501.6 to 625.7 ps (round 1),
  its delay buffers brought 198 overflows, and round 2 read 554.5 to
  736.1 ps at SS and 311.3 to 453.4 ps at FF. The stage was stopped there.

The head's flow without the option
----------------------------------

``make THREADS=12 signoff`` on the head, with the option's setting empty,
rebuilt the top with ``top-full-20``'s figures: placement as above, clock
stage 56,284 cells, 9,636.3 um2, setup -0.8 ps, hold +9.4 ps, hold
buffers 5.5%, and in the routing stage the same first balance round
(leaves 489.8 to 584.2 ps at SS, partitions 525.7 ps). Its first global
route has a demand of 2,007,395 (trial a 2,024,267, trial b 2,199,719),
and round 1's delay buffers add 21,714 to it with no overflow (trial a:
74,892 and 259 overflows). So in trial a the total wire barely grew; the
clock at the partitions came 34 ps later on the global route against
6 ps later on placement estimates (clock stage: 487.1 ps against
481.0 ps), and the balance, aiming 30 ps after the partitions and so
34 ps higher, added 3.4 times the wire of the head's first round. The
head's routing stage ended in 1,609 s with ``top-full-20``'s figures:
58,577 cells, 9,902.6 um2, setup -0.6 ps and hold +7.0 ps on the global
route, hold buffers 5.8%. Its detailed route was running when this
record was written.

Outcome
-------

Both placements clear the outputs by 300 ps or more on placement
estimates, and both move enough wire into the write-data buffers of P2
and P3, whose staging registers were already the latest leaves of
``top-full-20``'s clock stage read on the global route, that the routing stage's global
route reads the clock 34 and 46 ps later at the partitions, and its
balance's delay buffers then overflow it there. The flow keeps the
placement of ``top-full-20`` (the option's setting is empty), so the
output miss stays open (``cqt_top:slack`` in ``signoff/pending``), and
the head's top has no routed layout of its own in this run. The balance
that adds delay on a congested global route is a weakness of the routing
stage that these trials found; it has not been changed.

What was not run: the detailed route, ECO and sign-off of either trial,
and any trial that keeps the registers and changes the routing stage.
