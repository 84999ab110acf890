Third whole sign-off of the top, and the flat checks
====================================================

``signoff run signoff/cqt_top.toml`` (signoff 1.6d) judged the final
database of ``top-full-7`` in both modes at SS, TT and FF, with
``port-signoff-2`` as its levels reference, in about 47 minutes (2,738 s in
the DRC deck). It ran without ``--record``; the top's rows of
``runs/signoff.csv`` were then written from this run's ``report.json``.

Verdict
-------

::

    SIGNOFF FAIL cqt_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

``slack`` and ``ir`` failed only on their rows in ``signoff/pending`` ("nothing
fails under the pending row: remove the row"); every other item of both
passed, and the rows are removed. ``record`` failed on the figures of the
last run in ``runs/signoff.csv``, now written from this one.

==============  =======  ===================================================================
Check           Result   What it found
==============  =======  ===================================================================
slack           pass     setup +7.4 ps at SS in func, hold +4.3 ps at FF, in both modes
                         (``top-signoff-2``: -18.5 and -0.7 ps)
ir              pass     1.41% on VSS (9.8 mV) and 1.11% on VDD, limit 2%, with each bump
                         a 10 um pad (``top-signoff-2``: 3.748% and 2.716%, points)
routing         fail     the 9 markers that the detailed router left: 3 M7 shorts and 3 M7
                         spacing errors with VSS at y = 10.07 um, 3 M6 shorts with the
                         obstruction of ``u_port0`` and ``u_port1``
lvs             fail     3 shorts, VSS to ``net29124``, ``net29489`` and ``net33327`` on M7,
                         the same markers
drc             fail     2 markers of M7.AUX.3 (M7 may not bend) at (122.05, 10.10) um, on
                         one of those nets
electrical      open     561 pins over the 320 ps slew limit at SS (804 before), worst
                         0.747 ns at ``wire29522/A``; the five cells behind ``test_mode``
                         pass
clocks          open     clock-pin slew at TT over 60 ps on 219 of 11,478 pins (177 before),
                         worst 161.5 ps at ``g_request[0].u_ha_ingress.fifo_kept[366]``;
                         the partition clock pins pass (up to 267.4 ps before)
==============  =======  ===================================================================

Power at the workload is 350.8 mW (the four partitions 67.2 mW each).

The slew misses
---------------

549 of the 561 pins are repeater inputs in the south margin whose drivers
stand in the strip; their nets cross a partition on M7 now rather than run
down a channel, over some 143 um where no repeater can stand (net bounding
boxes of 151 um at the median). Opening M7 to the global router did not
bring them under 320 ps. What is left for them is a registered feedthrough
in the partition or a wider M7 rule for these nets; neither was tried.

The clock-pin slew misses are registers of lane 0's home-agent ingress
behind ``BUFx12f`` leaves of 4 to 8 registers (spans under 40 um, so the
clock stage did not split them), and two clock gates whose own clock pins
read 153 and 179 ps, one of them behind a repeater that the clock stage's
design repair put on a clock net. The cause of the leaves' slew, whether
the gates' input slew or routed detours near the north edge, was not read.

Flat checks (make checks) and scan shift
----------------------------------------

::

    PASS flat_timing func SS: setup WNS 6.5 TNS 0.0 ps, 0 violating endpoints; hold WNS 13.7 TNS 0.0 ps, ...
    PASS flat_timing shift SS: setup WNS 481.1 TNS 0.0 ps, 0 violating endpoints; hold WNS 13.7 TNS 0.0 ps, ...
    FAIL flat_timing func FF: setup WNS 152.4 TNS 0.0 ps, 0 violating endpoints; hold WNS -23.7 TNS -1807.5 ps, 296 violating endpoints; boundary WNS (ps) in setup 389.3, in hold 14.5, out setup 300.0, out hold 38.5
    FAIL flat_clock SS: 33968 flop, 8 SRAM and 64 register-file clock pins, insertion 470.6 to 597.7 ps, skew 127.1 ps, ...
    FAIL flat_clock FF: 33968 flop, 8 SRAM and 64 register-file clock pins, insertion 294.9 to 450.2 ps, skew 155.3 ps, ...
    PASS shares: 10 passed, 0 failed

============================  ==============  ==============  ==============
Flat ``core_clk`` (ps)        SS, top-full-6  SS, top-full-7  FF, top-full-7
============================  ==============  ==============  ==============
top registers                 422.5 to 496.1  489.3 to 597.7  338.3 to 450.2
top SRAMs                     427.9 to 448.6  472.2 to 506.0  316.8 to 357.7
partition registers           453.9 to 530.5  474.4 to 535.5  298.3 to 366.2
partition register files      450.1 to 484.4  470.6 to 489.1  294.9 to 327.3
skew                          108.0           127.1           155.3
============================  ==============  ==============  ==============

The partitions now lie within 7 ps of each other at SS (22.6 ps before),
so the trunks through the islands and the common partition target work.
The top's own registers spread over 108.4 ps at SS and 111.8 ps at FF (73.7
and 60.6 ps before), which alone is over the limit. The clock stage's
target rose from 521 to 565 ps on placement parasitics, with the leaf split
and the new trunks in the same run, and the partitions, aimed 35 ps before
it, came out at the early side of the top's spread rather than in its
middle. Which of the changes widened the top's spread was not read sink by
sink. The latest register is in P2's write-data buffer
(597.7 ps, over the 595 ps insertion limit by 2.7 ps).

The flat hold misses at FF are top input ports into the HDM decoders'
registers. In the flat design the ports' input delay counts from the clock
at ``u_port3/cfg_floor[91]`` (311.7 ps at FF), the reference that the
constraints' procedure picked there, while the decoders' registers are
clocked at 414 ps. The top alone picks its reference among its own
registers and passes hold at FF (+4.3 ps). The boundary paths pass.

``make scan-shift`` shifted all 25 chains of the final netlists (5 of 5 in
the partition, 25 of 25 at the top).
