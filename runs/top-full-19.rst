Both levels with the readies from registers
===========================================

Runs ``port-full-7`` and ``top-full-19`` are the flow of commit
``b2ba9bf``, which makes every ready a register of its own clock (``ha_ready``,
each partition's ``req_ready`` and ``ll_ready``, and ``ring_in_ready`` of each
ring stage and of the return buffer) and routes the top at the global
router's own capacities again (``GRT_LAYER_ADJUSTMENTS_cqt_top`` and
``GRT_OBSTRUCTED_SHARE_cqt_top`` empty, so the top's flow is that of commit
``175bf25``). They were run from an empty ``build/`` by ``make THREADS=12
signoff`` on a new machine, which was stopped in the top's routed ECO when
a session ended. A second ``make THREADS=12 signoff`` on the same
``build/`` (commit ``2971ed7``) found every stage's inputs unchanged up to
there, ran the routed ECO again from its extraction step and went on to
the sign-off and the checks. The RTL change reaches synthesis, so every
database of both levels is new. The commits between ``b2ba9bf`` and
``2971ed7`` change the bench, the documents and the project's checks,
none of which any stage reads.

Partition, ``port-full-7``
--------------------------

Synthesis gave 23,035 cells. Yosys merges the two ready registers of the
partition into one flop, which drives ``ll_ready`` and, through a buffer,
``req_ready``. Both ports met their budgets with it.

============================  ================  ================
Figure                        ``port-full-5``   ``port-full-7``
============================  ================  ================
setup, flow, final            +16.8 ps          +6.6 ps
hold, flow, final             +5.4 ps           +5.2 ps
cells                         26,345            26,361
cell area                     4,579 um2         4,571.2 um2
utilization                   54.3%             54.3%
router markers                0                 0
routing stage                 1,834 s           3,413 s
============================  ================  ================

The swap ECO made 28 cells slower for hold and none faster for setup.
The routing stage's detailed route ended with 0 markers.

Sign-off ``port-signoff-6`` (``signoff run signoff/cqt_port.toml -j 3``,
run beside the top's routing stage): ``SIGNOFF PASS cqt_port: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``. Lines from its
report:

.. code-block:: text

   slack  setup/func/SS   0.006552 ns, u_pick.credit_ok$_SDFF_PN0_/QN to g_class[3].u_window.g_token[1].token_ok$_DFF_P_/D
   slack  hold/func/FF    0.005165 ns, u_ingress.g_lane[1].input_hdr[29]$_DFF_P_/QN to u_ingress.g_lane[1].entry[425]$_DFF_P_/D
   electrical slew/func/SS  0 pins over; worst _29258_/B 0.3079 ns (at most 0.32)
   clocks port_skew/func/SS/core_clk  0.015957 ns (at most 0.0588); 0 of 421 port registers over
   ir     drop/VSS        0.69914 % (at most 1)
   mutants all            27 of 30 caught; control 19 of 20
   gatesim                24 of 24 items

The bench figures are unchanged: sustained 1,700.7 M requests/s, half
writes 1,133.9, one port 850.3. The partition's scan shift on its final
netlist passed 5 of 5 chains (``make scan-shift-port``), and the
four-state check passed with 69,814 checks (``make xcheck``). Picture:
``runs/port-full-7.png``.

Top, ``top-full-19``
--------------------

The stages up to the clock stage ran as in the flow of ``175bf25``:
placement setup -26.2 ps on estimates, clock stage setup +0.3 ps and hold
+9.3 ps, 55,385 cells, hold buffers 6.4% of the cell area.

- Routing stage, 11,176 s (6,928 s in ``top-full-18``). The global route
  left no overflow (M7 at 11.1% of its planned track-edges). Setup repair
  on the global route went from -111.0 ps to +10.9 ps, but the hold repair
  that followed (1,114 endpoints, worst -61.5 ps on a scan input of the
  request lane's FIFO) ran 37 minutes on one thread and left setup at
  -43.6 ps (TNS -334.5 ps) and hold at +10.0 ps, 56,385 cells, hold
  buffers 7.4%. The detailed route ended with 0 markers after 2 h at 12
  threads (20,709 and 3,630 markers after the first two iterations), peak
  36.7 GB, 1,139,044 um of wire.
- Swap ECO on the extraction: setup -92.1 ps and hold -7.4 ps before it,
  +25.4 ps and -2.5 ps after it (1,066 cells faster for setup, 27 slower
  for hold).
- Supply vias: 209 s.
- Routed ECO, edit step: 49 partition input pins over 100 ps buffered (the
  worst ``u_port0/scan_in[4]`` at 239.7 ps), 9 endpoints under the 5 ps
  hold margin given a delay cell (the worst -2.5 ps at
  ``g_request[1].u_ha_ingress.input_kept[119]``), 116 nets rerouted.
- Routed ECO, detailed route: the whole die again from the guides, 7,535 s
  at 12 threads (20,855, 3,743, 2,876, 119 and 32 markers after the first
  five iterations, 0 after the 26th), peak 34.8 GB. The extraction step
  took 140 s and the edit step 370 s.
- Second swap ECO: setup -44.8 ps and hold +2.6 ps on its extraction
  before it, +8.4 ps and +4.9 ps after it, 214 swaps (479 s).
- Final stage: 341 s; 56,443 cells, 9,534.4 um2 of cell area, utilization
  47.1%, SLVT 4.7% of the cells, hold buffers 7.4% of the cell area.

The second ``make`` ran the partition's sign-off again before the top's
(``port-signoff-7``): the same verdict and the same figures as
``port-signoff-6``.

Sign-off ``top-signoff-12`` (``signoff run signoff/cqt_top.toml``, 2,580 s,
most of it in DRC): ``SIGNOFF FAIL cqt_top (not signed off): 28 passed;
failed: clocks; open: electrical; not applicable: frozen, antenna,
rebuilt, faults``. Lines from its report, shortened:

.. code-block:: text

   slack  setup/func/SS   0.005764 ns, ha_wd0_data[150] to g_data[0].u_wdata_ingress.input_data[150]$_DFF_P_/D
   slack  output_setup/func/SS  0.036664 ns, ll3_wd_data[73]$_DFF_P_/QN to ll3_wd_data[73]
   slack  hold/func/FF    0.005021 ns, g_buffer[2].u_wdata_buffer.g_beat[1].data[201]$_DFF_P_/QN to ...u_sram.u_macro/wd_in[201]
   electrical slew/func/SS  636 pins over; worst wire29400/A 0.8912 ns (at most 0.32)
   electrical capacitance/func/SS  0 pins over; worst hold39436/Y 20.89 fF (at most 23.04)
   clocks port_skew/func/SS/core_clk  0.045361 ns (at most 0.0588); 0 of 1832 port registers over
   clocks port_skew/func/TT/core_clk  0.053376 ns (at most 0.0588); 0 of 1832 port registers over
   clocks port_skew/func/FF/core_clk  0.060362 ns (at most 0.0588), g_request[1].u_ha_ingress.input_kept[44]$_DFF_P_/CLK at 0.4059, mean 0.3455; 6 of 1832 port registers over
   ir     drop/VSS        1.4089 % (at most 2); drop/VDD 1.1061 %
   mutants all            28 of 30 caught; control 20 of 20
   gatesim                24 of 24 items
   drc                    3 of 3 items passed

Power 351 mW at TT on the workload run; coverage 99.5% of lines and 99.1%
of branches. Timing, routing, LVS, DRC, IR and the bench pass.

The project's checks (``make -k checks scan-shift xcheck``, run by the
same ``make signoff`` on the sign-off's netlists and extraction), their
summary lines shortened:

.. code-block:: text

   PASS flat_timing func SS: setup WNS 6.6 ps, hold WNS 7.1 ps, 0 violating endpoints
   PASS flat_timing func FF: setup WNS 143.6 ps, hold WNS 5.0 ps
   PASS flat_timing shift SS: setup WNS 456.0 ps, hold WNS 7.1 ps
   PASS flat_timing shift FF: setup WNS 815.4 ps, hold WNS 5.0 ps
   FAIL flat_clock SS: insertion 444.1 to 556.2 ps, skew 112.1 ps, latest g_request[1].u_ha_ingress.fifo_kept[630]$_DFF_P_/CLK, earliest g_buffer[1].u_wdata_buffer.g_beat[0].u_sram.u_macro/clk
   FAIL flat_clock FF: insertion 283.0 to 409.2 ps, skew 126.2 ps, latest g_request[0].u_ha_ingress.fifo_kept[652]$_DFF_P_/CLK, earliest u_port0/g_class[0].u_queue.u_low.u_macro/rclk

The shares check and the reset-path check pass on the final netlists
(``PASS shares: 10 passed``; ``PASS reset_paths: 20 synchronizer flops
reached, no output and no other endpoint``). The scan shift passed 5 of 5
chains on the partition and 25 of 25 through both levels on the top's
final netlist (829 s), and the four-state check passed again with 69,814
checks.

Clock skew at the home-agent ingress
------------------------------------

Both clock failures come from one part of the tree: the registers of the
two home-agent request lanes (``g_request[0]`` and ``g_request[1]``
``u_ha_ingress``) clock late.

- The port registers that miss at FF are six of
  ``g_request[1].u_ha_ingress.input_kept``, all on the leaf net
  ``clock_delay_2295_net``: two delay buffers (``clock_delay_2294``,
  ``clock_delay_2295``, ``BUFx4f`` LVT) that the clock stage's balance put
  in front of seven registers behind the lane's input clock gate, under a
  ``BUFx12f`` SLVT leaf of the tree. The 180 ``input_kept`` registers of
  that lane average 385.5 ps at FF against a mean of 345.5 ps over the
  1,832 port registers. The worst of them reads 45.4 ps off the mean at SS
  and 53.4 ps at TT: its arrival shrinks from 543.0 ps at SS to 405.9 ps at
  FF, the mean from 497.7 to 345.5 ps. The balance judges the leaves at SS
  only. Which part of that path scales less was not traced.
- The flat clock's latest sinks are the lanes' FIFO registers
  (``fifo_kept``), 556.2 ps at SS and 409.2 ps at FF, against SRAM and
  register-file clock pins at 444.1 and 283.0 ps. The clock stage's log
  already reported them: five leaves of the spread-leaf split
  (``clock_group_17_net`` to ``clock_group_21_net``) late at 567.2 to
  570.2 ps on placement estimates against a target of 541.3 ps. The
  balance only delays early leaves, so late ones stay where the tree
  builder hung them. ``top-full-16``, on the RTL before the readies became
  registers, had a flat skew of 89.8 ps at SS and 80.6 ps at FF.
- The clock paths, read from the final database: each entry clock gate of
  a request lane (``u_entry_gate``) hangs one buffer level below the
  input clock gate (under ``clkbuf_leaf_23_core_clk``), and behind each
  gate the tree builder put three levels of ``BUFx12f`` with 2 to 4 loads
  each (``clkbuf_0_*``, ``clkbuf_2_*``, ``clkbuf_4_*``), then the
  spread-leaf split's ``BUFx4f`` (``clock_group_*``) in front of 3
  registers. Every cell on those paths is SLVT already. The six late port
  registers hang on ``clock_delay_2295`` (``BUFx4f`` LVT) under
  ``clkbuf_4_7_0`` of the lane's input clock gate.

Trial of a clock ECO on the routed database (``flow/eco_clock.tcl`` of
commit ``7899502``, run outside ``make`` on ``eco_final.odb`` in a scratch
folder, not part of this build): flavour swaps of the clock cells in front
of the port registers that lie furthest from the mean at FF, on the flow's
own extraction, which read the port registers' skew at 60.1 ps (the
sign-off's 60.4 ps) over 1,827 port registers (the sign-off's 1,832).

=========================  ==============================================
Target in the ECO          Result
=========================  ==============================================
45 ps (the config's)       10 delay buffers to SLVT in the first round:
                           skew 58.5 ps; the next two rounds swapped clock
                           cells above them and were taken back, since the
                           skew did not narrow; 10 swaps
50 ps (an earlier form of  3 delay buffers to SLVT: skew 58.4 ps; the next
the same script)           round was taken back (58.5 ps)
=========================  ==============================================

Setup and hold stayed at +8.4 ps and +4.9 to +5.0 ps in both trials. A swap moves
a leaf by under 2 ps, and the clock gates above the leaves are SLVT
already, so no flavour swap closes either failure with margin: the
port-register skew would sit about 0.1 ps under its limit at sign-off,
and the flat skew, 12 and 26 ps over, is out of reach. The stage stays
in the flow switched off (``FINISH_FROM_cqt_top=eco_clock`` on make's
command line turns it on). The mend belongs in the clock stage: fewer
buffer levels behind the home-agent ingress clock gates, or a balance
that can move a late leaf, judged at FF as well as SS. Neither was tried.

Result
------

=============================  ====================  =======================
Figure                         ``top-full-16``       ``top-full-19``
                               (``top-signoff-11``)  (``top-signoff-12``)
=============================  ====================  =======================
global route setup / hold      +10.3 / +5.8 ps       -43.6 / +10.0 ps
                               (``top-full-11``)
router markers, routing stage  1 (``top-full-11``)   0
setup, SS (registers)          +29.3 ps              +5.8 ps
hold, FF                       +2.5 ps               +5.0 ps
slew misses at SS, worst       646, 0.822 ns         636, 0.891 ns
capacitance misses             11                    0
port-register skew, FF         within 58.8 ps        60.4 ps, 6 over
flat timing, SS and FF         pass                  pass
flat clock skew, SS / FF       89.8 / 80.6 ps        112.1 / 126.2 ps
verdict                        OPEN (electrical)     FAIL (clocks), OPEN
                                                     (electrical)
=============================  ====================  =======================

The partition of the head is signed off again. The top of the head is
built, timed and checked, and is not signed off: the port registers'
clock skew at FF and the flat clock skew fail, and slew at SS stays open.
Timing, routing, LVS, DRC on the deck's windows, IR, the flat timing, the
shares, the reset paths and the scan shift pass. Picture of the routed top:
``runs/top-full-19.png``.
