Top with the routed ECO: delay cells on the hold misses, a new route, and the notch keep-out
============================================================================================

Run ``top-full-12`` adds the routed ECO stage (``flow/eco_route.tcl``,
after the via stage) and a second swap ECO (stage ``eco_final``, the swap
ECO of ``flow/eco.tcl`` on the routed ECO's database) to ``top-full-11``'s
database of the via stage, with the scripts of the commit that lands this
record, at 12 threads (``make THREADS=12 build/cqt_top/eco_route.odb``,
then ``make THREADS=8 build/cqt_top/eco_final.odb`` and ``make THREADS=12
build/cqt_top/final.odb``). Nothing before the via stage ran again: the
changed swap ECO scripts (they now name the stages they start from and
make) rebuilt the partition's and the top's ECO databases byte for byte
the same (md5 ``749121b7584ac9123769374787b40a4a`` and
``171af180bab2470fa6a07be8295c99e4``). After the run, comments of
``flow/eco_route.tcl`` were reworded and nothing else in it changed; its
stage stamp was written again for the new text without a new run.

The stage follows the routed ECO round of the sign-off command's closing
notes (section ECOs). It runs in three sessions: ``extract`` writes the parasitics of the
via stage's database as the sign-off extracts them; ``edit`` takes the
fill out, starts an incremental global route, puts a delay cell at each
load pin under the 5 ps hold margin at the fast corner (``HB1xp67``, then a
larger one while the pin stays under the margin, placed at the load pin),
legalizes the new cells with every other cell locked, destroys the wires
of the changed nets and of the nets that the routing stage left with
markers, ends the incremental global route and writes the guides; ``route``
routes the die again in detail from those guides, with the notch's routing
obstructions widened by 0.2 um on M4 to M7 for the route only.

How the stage came to be (trials on ``top-full-11``'s via database)
---------------------------------------------------------------------

==========  ===================================  ============================================
Trial       What ran                             Result
==========  ===================================  ============================================
a           one session: extraction, timer,      stopped by the kernel at 34 GB in the
            edits and detailed route, with the   detailed route's first iteration (another
            wires of the unchanged nets kept     build of 15 GB ran beside it); the router
                                                 had taken up every guide of the die
b           three sessions, unchanged wires      ``[ERROR DRT-1231] Pin g_request[1].
            kept                                 u_ha_ingress.fifo_kept[903]$_DFF_P_/SE does
                                                 not have access point`` after 23 minutes,
                                                 on the scan enable of a register that no
                                                 edit had touched
c           three sessions, every wire out       62 minutes at 12 threads, peak 35.5 GB; the
            ahead of the detailed route; slew    router's one marker again, at the very
            and capacitance repair               place of ``top-full-11``'s (``_01250_``, M4,
            (``repair_design``) before the       (210.37, 205.92) um), through its last 16
            delay cells                          iterations; on the sign-off's timing
                                                 (``--only slack,electrical``): hold passes
                                                 at every corner (+0.8 ps at FF), no
                                                 capacitance miss (12 before), but 710 slew
                                                 misses at SS (640 before) and setup -294.5
                                                 ps at SS on 126 outputs
==========  ===================================  ============================================

In trial c the repair found 707 slew misses on the extraction and put 559
buffers on them (34 cells resized), but judged the nets it split on wire
load models (``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``), so it sized them as if the wires were short: on
``ll2_wd_data[234]`` a ``BUFx2`` (``wire42776``) now drives the next
``BUFx12f`` of a channel run, which takes 502.5 ps at SS, and the output
misses by 294.5 ps. The repair is switched off (``ECO_ROUTE_REPAIR_DESIGN``
= 0) and slew stays an open item. Trial c's delay cells had stood at the
driver, where one ``HB1xp67`` on a long net read 359 ps of slew on the
placement's estimate; the kept stage places them at the load.

The kept run
------------

================================  ==========  ==========  ===========  =====================================
Stage                             setup (ps)  hold (ps)   cells        note
================================  ==========  ==========  ===========  =====================================
via stage (``top-full-11``)       +25.2       -6.9        56,955       107 endpoints under the 5 ps hold
                                                                       margin at FF, 37 of them under 0
routed ECO, edits (estimate)      +25.2       +5.0        57,062       106 ``HB1xp67`` and one ``HB2xp67``
                                                                       at the load pins, none left for
                                                                       want of setup room; the wires of
                                                                       215 nets out, 213 routed again
                                                                       globally
routed ECO, detailed route        +9.5        -0.0        57,062       0 markers after 27 iterations
(flow's extraction)                                                    (21,525, 3,858, 3,058, 126, ...);
                                                                       3,856 s at 12 threads, peak 34.4 GB
second swap ECO                   +25.2       +3.8        57,062       43 cells faster for setup, 14
                                                                       slower for hold (13 launching
                                                                       registers of the SRAM data, LVT to
                                                                       RVT)
================================  ==========  ==========  ===========  =====================================

The new route moved hold on paths that the ECO had not touched: the
SRAM data input ``wd_in[182]`` of ``g_buffer[2]``'s beat 1, above the
margin before, read -0.0 ps after it, and its launching register was LVT.
A sign-off of that database (``top-signoff-7``) ended ``SIGNOFF FAIL``, 27
passed: hold at FF -0.05 ps on that one endpoint (slack open), electrical
open, and routing failed only on its pending row, under which nothing
failed any more (the marker is gone); setup +14.7 ps at SS, hold +7.9 ps
at SS, DRC and LVS pass, IR 1.41%, power 351.2 mW. The second swap ECO
made that register and twelve more of the beat RVT.

The keep-out: with the notch's obstructions widened by 0.2 um for the
detailed route only, the router left no marker, where the routing stage
and trial c had stopped on the same one.

Layout of the final database: ``runs/top-full-12.png``.

Sign-off (``top-signoff-8``)
----------------------------

``signoff run signoff/cqt_top.toml`` on this run's final database, with
``port-signoff-2`` as the partition's run and ``signoff/pending`` without
the rows for the top's slack and routing::

    SIGNOFF OPEN cqt_top (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

==============  =======  ===================================================================
Check           Verdict  What it read
==============  =======  ===================================================================
slack           pass     setup +26.1 ps at SS, +126.9 ps at TT, +176.9 ps at FF; hold +7.9 ps
                         at SS, +8.8 ps at TT, +3.8 ps at FF (func; shift alike or better)
routing         pass     no marker, open or short; 1,146,205 um of wire on M2 to M7
clocks          pass     clock-pin slew at TT 43.2 ps at most, 0 of 11,478 pins over; port
                         registers of ``core_clk`` within 38.5 ps of their mean (486.0 ps)
                         at SS
electrical      open     slew over 320 ps on 647 pins at SS (640 in ``top-signoff-6``),
                         worst 0.833 ns at ``wire29556/A``; capacitance over 23.04 fF on
                         12 pins, worst 34.34 fF at ``hold37562/Y``
ir              pass     VSS 1.409%, VDD 1.106% (at most 2%)
drc, lvs        pass     the deck's 258 rules; no short, every port labelled
power           pass     351.2 mW
==============  =======  ===================================================================

The sign-off ran about 19 minutes (its DRC check 1,552 s).

Project checks on this run (summaries as printed)::

    FAIL flat_timing func SS: setup WNS -13.8 TNS -13.8 ps, 1 violating endpoints; hold WNS 7.9
        TNS 0.0 ps, 0 violating endpoints; boundary WNS (ps) in setup -13.8, in hold 48.0, out
        setup 48.8, out hold 81.7
    PASS flat_timing shift SS: setup WNS 481.1 TNS 0.0 ps, 0 violating endpoints; hold WNS 7.9
        TNS 0.0 ps, 0 violating endpoints
    PASS flat_timing func FF: setup WNS 166.1 TNS 0.0 ps, 0 violating endpoints; hold WNS 3.8
        TNS 0.0 ps, 0 violating endpoints; boundary WNS (ps) in setup 321.2, in hold 6.3, out
        setup 290.9, out hold 26.6
    PASS flat_timing shift FF: setup WNS 854.8 TNS 0.0 ps, 0 violating endpoints; hold WNS 3.8
        TNS 0.0 ps, 0 violating endpoints
    PASS flat_clock SS: 33968 flop, 8 SRAM and 64 register-file clock pins, insertion 446.7 to
        536.4 ps, skew 89.8 ps
    PASS flat_clock FF: 33968 flop, 8 SRAM and 64 register-file clock pins, insertion 294.1 to
        374.7 ps, skew 80.6 ps
    PASS shares: 10 passed, 0 failed (hold buffers 2.0% partition, 7.3% top, 3.8% both;
        SLVT 1.0%, 4.4%, 2.2%; partition utilization 54.3%; channels 9.92 to 10.11 um)

``make scan-shift-top`` on the final netlists: 25 of 25 chains.

The one flat miss, func SS setup::

    Startpoint: scan_in[22] (input port clocked by core_clk)
    Endpoint: u_port3/g_class[0].u_queue.u_high.write_address[6]$_SDFFE_PN0P_
         176.4  702.2 v input external delay
     51.0   16.9   38.6 1076.1 v wire35613/Y (BUFx16f_ASAP7_75t_R), the last of five repeaters
     10.3  201.0  471.6 1547.7 v u_port3/hold8530/Y (HB4xp67_ASAP7_75t_R)
                           1556.4   data arrival time
                           1542.6   data required time
                            -13.8   slack (VIOLATED)

The top's net from the last repeater to P3's ``scan_in[2]`` pin carries
51 fF and arrives with about 400 ps of slew (a slew miss of the
electrical item), and the partition's hold cell on that input, an
``HB4xp67`` sized for a 0 ps minimum input delay, then takes 471.6 ps.
The sign-off times the same path through the partition's Liberty view,
whose setup constraint at ``scan_in[2]`` is a scalar 55 ps that does not
grow with the input slew, and read it at +119.4 ps on ``top-signoff-6``'s
database (a probe of the sign-off's own timing session, func SS). A shorter slew at that pin, or a partition scan-input budget
that leaves no hold cell there, would cure it.

What this run leaves
--------------------

``top-full-12`` is the top's best run: hold, routing and clocks close, and
the sign-off leaves only the electrical item (slew on the channel nets, and
capacitance on 12 hold buffers) open. Flat timing misses only the one
func-mode scan-input path above.
