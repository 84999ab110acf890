Top with the write-data port buffers at the partitions' north edges, routed and signed off
===========================================================================================

Run ``top-full-15`` built ``cqt_top`` with ``PORT_BUFFERS_BEYOND_BLOCKS_cqt_top=1``
(the change of trial ``top-full-14``, ``runs/top-full-14.rst``) from its
floorplan database through the routed ECO and the sign-off, at 12 threads
(``make THREADS=12 final views``), on the partition of ``port-full-5``
(every partition database came out byte for byte the same). Its global
placement at 12 threads gave the same database as ``top-full-14``'s at 3
threads (md5 ``ef814819...``), so the placement and clock stages are those
of ``top-full-14``. The routed ECO stage ran with the scripts of commit
``2e57cf8`` (two changes, below); nothing before it depends on them.
Sign-off: ``port-signoff-4`` (partition) and ``top-signoff-10`` (top, with
``--record``), then ``make checks scan-shift xcheck``.

The flow leaves the change switched off again after this run (``flow/config.mk``),
for the reasons under Results.

Changes in the routed ECO stage
-------------------------------

- The stage's first attempt stopped at its hold edits with ``ECO route: no
  pin ha_err_tag[15]``: the first endpoint under the hold margin was an
  output port, which the stage had never met. A port endpoint now gets its
  delay cell on the port's net, between its driver and the port, placed at
  the port's pin, where the port is the net's only load.
- A ``BUFx6f`` goes just outside the partition's edge beside each partition
  input pin whose slew on the extraction exceeds 100 ps
  (``ECO_ROUTE_BLOCK_PIN_SLEW_PS``). The partition is signed off with a
  buffer at each input, and its Liberty view has no transition limit on the
  pin, so the top's own timing cannot see a slow edge there (see
  *Constraints*, section What the flow must do). A first version took every
  block master and so buffered 361 pins, most of them SRAM data inputs
  near 100 ps; it was stopped before the detailed route and the stage now
  takes the partition's master only. Of 1,500 partition input pins read,
  55 were over 100 ps, the worst ``u_port3/scan_in[2]`` at 524.5 ps.

Stage figures
-------------

From the flow's logs, at SS (the flow's extraction from the ECO on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Cells
     - Notes
   * - clock stage
     - +3.9 ps
     - +9.6 ps
     - 52,743
     - as ``top-full-14``
   * - routing (global route)
     - +10.2 ps
     - +6.1 ps
     - 53,823
     - detailed route 116 min, peak 36.5 GB, 0 markers
   * - swap ECO
     - +25.3 ps
     - -10.0 ps
     - 53,823
     - 80 cells faster, 118 slower
   * - routed ECO
     - +25.3 ps (before)
     - +5.0 ps (estimate)
     - 53,902
     - 55 partition-pin buffers, 24 delay cells (23 of them at output ports);
       detailed route 61 min, peak 33.2 GB, 0 markers
   * - final
     - -1.2 ps
     - +5.1 ps
     - 53,902
     - worst ``u_port2/scan_en``, whose pin buffer added its delay

Sign-off
--------

``port-signoff-4``: ``SIGNOFF PASS``, 29 checks; its record check passes on
the bench figures of the current bench (``runs/signoff.csv``).

``top-signoff-10``: ``SIGNOFF FAIL``, 26 checks passed; slack and clocks
fail and electrical stays open.

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-signoff-8`` (``top-full-12``)
     - ``top-signoff-10`` (``top-full-15``)
   * - electrical: slew over 320 ps at SS
     - 647 pins, worst 833 ps
     - 24 pins, worst 659.4 ps (``hold_eco_17.../A``)
   * - electrical: capacitance
     - 12 hold buffers over 23.04 fF
     - none over (worst 8.9 fF)
   * - slack: setup at SS, registers
     - +26.1 ps
     - +34.4 ps
   * - slack: output setup at SS
     - passes
     - -43.1 ps on ``ll2_wd_data[118]``, 31 of 1,646 outputs
   * - slack: hold at SS, TT, FF
     - passes
     - -7.6 ps on one path, ``scan_in[0]`` to ``ll0_wd_valid``'s scan input
   * - clocks: port registers' skew (``core_clk``, func)
     - passes
     - 82.9 ps at SS against 58.8, ``ll3_wd_valid`` at 596.0 ps, mean
       513.1 ps; 2 of 1,833 port registers over
   * - IR drop, VSS / VDD
     - passes
     - 1.41% / 1.11% (limit 2%)

Flat, ``make checks`` on these sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-full-12``
     - ``top-full-15``
   * - setup at SS, func
     - -13.8 ps, one path (``scan_in[22]`` into P3)
     - -38.2 ps on 26 write-data outputs; through the partition inputs +113.4 ps
   * - hold at FF
     - +3.8 ps
     - -20.4 ps on 10 endpoints (top input ports ``scan_in[0]``,
       ``scan_in[1]``, ``ha_req1_hdr[126]``, ...); through the partition
       inputs -5.8 ps
   * - flat clock skew, SS / FF
     - within 100 ps
     - 124.7 ps / 133.5 ps; insertion 597.4 ps at SS against 595, latest
       ``forward_header[800]``
   * - hold-buffer share, SLVT, utilization, channels
     - pass
     - pass (top 7.4%, over both levels 3.8%)
   * - scan shift, 25 chains
     - pass
     - pass

Results
-------

- Electrical: the write-data buffers at the north edges took 623 slew
  misses and every capacitance miss away. Of the 24 left, 5 are the inputs
  of the routed ECO's delay cells at the write-data outputs
  ``ll0_wd_data[118]``, ``[119]``, ``[129]``, ``[130]`` and ``[156]``: the
  cell stands at the port and its input is the whole wire from the north
  edge (the worst, 659.4 ps); the 18 at ``ha_err_tag`` outputs pass. The delay cell belongs beside the driver, with the port's
  wire behind a buffer strong enough for it.
- The partition-pin buffers closed the flat setup miss behind the slow
  edge: the flat setup through the partition inputs is +113.4 ps at SS,
  against -13.8 ps on ``top-full-12``.
- Output setup: the 155 um wire from a ``BUFx6f`` at P2's north edge to
  its pin at the south edge did not go over the partition on M7. Read from
  the routed database, ``ll2_wd_data[118]`` runs 163 um on M3 and 53 um on
  M4 (down the channel) and 0.1 um on M7; on the sign-off's extraction it
  carries 50.9 fF, 724.5 ps of slew at the port and 239.7 ps of wire
  delay. The M7 capacity over the partitions (``runs/top-full-8.rst``) is
  therefore still the cause; the buffers moved the long
  wire from the repeaters' nets to the port's net, where no repair acts.
- The flow's own timing of the final database read these outputs at +34.4
  ps or better, where the sign-off read -43.1 ps, with the same arrival
  (1205.1 ps): the two chose different reference registers for the port
  budgets (the mean-arrival register is chosen when the SDC is read,
  which the flow does before it reads the parasitics). The flow's ECOs
  therefore did not see the misses.
- Clocks: the new placement moved the write-data port registers; their
  tree put two of them 83 ps after the port registers' mean, and the
  latest partition-side register to 597.4 ps, which took flat skew over
  100 ps.

Excerpts
--------

``top-signoff-10``, func at SS, the worst output path (the clock
lines and two of the four repeaters left out;
``timing/func/SS/setup.rpt``):

.. code-block:: text

                       0.0242    0.0005    0.5444 ^ ll2_wd_data[118]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.3102    0.0485    0.0791    0.6235 v ll2_wd_data[118]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1   13.2233    0.0492    0.0446    0.6680 v wire27721/Y (BUFx3_ASAP7_75t_L)
        1   12.8628    0.0484    0.0573    0.7253 v wire27720/Y (BUFx3_ASAP7_75t_L)
        1    2.9162    0.0628    0.0756    0.9170 ^ _26375_/Y (INVx1_ASAP7_75t_R)
        1   50.9201    0.0420    0.0484    0.9654 ^ output2049/Y (BUFx6f_ASAP7_75t_R)
                       0.7245    0.2397    1.2051 ^ ll2_wd_data[118] (out)
                                           1.2051   data arrival time
                                -0.5300    1.1620   output external delay
                                           1.1620   data required time
                                           1.1620   data required time
                                          -1.2051   data arrival time
                                          -0.0431   slack (VIOLATED)

``top-signoff-10``, func at SS, the first slew misses (``max_slew.rpt``):

.. code-block:: text

   max slew
   
   Pin                                        Limit        Slew       Slack
   ------------------------------------------------------------------------
   hold_eco_1735819/A                      0.320000    0.659445   -0.339445 (VIOLATED)
   hold_eco_1035812/A                      0.320000    0.631614   -0.311614 (VIOLATED)
   wire28504/A                             0.320000    0.595736   -0.275736 (VIOLATED)
   hold_eco_935811/A                       0.320000    0.583432   -0.263432 (VIOLATED)
   hold_eco_435806/A                       0.320000    0.571443   -0.251443 (VIOLATED)
   wire28685/A                             0.320000    0.559885   -0.239885 (VIOLATED)

``make checks`` on ``top-signoff-10`` (flat timing and flat clock summaries,
lines cut at 200 characters):

.. code-block:: text

   FAIL flat_timing func SS: setup WNS -38.2 TNS -389.6 ps, 26 violating endpoints; hold WNS -6.9 TNS -6.9 ps, 1 violating endpoints; boundary WNS (ps) in setup 113.4, in hold 39.8, out setup 12.1, out h
   FAIL flat_timing func FF: setup WNS 116.7 TNS 0.0 ps, 0 violating endpoints; hold WNS -20.4 TNS -68.0 ps, 10 violating endpoints; boundary WNS (ps) in setup 409.2, in hold -5.8, out setup 281.3, out h
   FAIL flat_clock SS: 33968 flop, 8 SRAM and 64 register-file clock pins, insertion 472.7 to 597.4 ps, skew 124.7 ps, latest forward_header[800]$_DFF_P_/CLK, earliest g_buffer[0].u_wdata_buffer.g_beat[1
   FAIL flat_clock FF: 33968 flop, 8 SRAM and 64 register-file clock pins, insertion 308.9 to 442.5 ps, skew 133.5 ps, latest forward_header[800]$_DFF_P_/CLK, earliest u_port0/g_class[0].u_queue.u_low.u_

Next
----

Read the SDC again after the extraction in the ECO stages so that they
choose the sign-off's reference registers; put the port hold delay cells
beside their drivers; give M7 over the partitions to the write-data port
nets; and balance the moved port registers in the clock stage. Until
then the flow builds the layout of ``top-full-12`` with the routed ECO's
partition-pin buffers (run ``top-full-16``).
