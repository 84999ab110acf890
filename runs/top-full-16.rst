Top of top-full-12 with buffers at the partitions' slow input pins: flat timing closed
======================================================================================

Run ``top-full-16`` is the flow of commit ``175bf25``
(``PORT_BUFFERS_BEYOND_BLOCKS_cqt_top=0`` again), run in the project's own
build at 12 threads (``make THREADS=12 final views``). The partition and
every stage of the top up to the via stage came out byte for byte as
``port-full-5`` and ``top-full-12`` (the global placements of both levels
ran again for a new stamp variable and gave the same databases; the via
database is md5 ``ee72697a...``), so only the routed ECO, the second swap
ECO and the finishing stage ran. The routed ECO now also puts a ``BUFx6f``
beside each partition input pin whose slew on the extraction exceeds
100 ps (``ECO_ROUTE_BLOCK_PIN_SLEW_PS``; *Constraints*, section What the
flow must do), the cure for ``top-full-12``'s one flat setup miss.
Sign-off: ``port-signoff-5`` and ``top-signoff-11`` (``--record``), then
``make checks scan-shift xcheck``.

Routed ECO
----------

- Partition input pins: 1,500 read, 51 over 100 ps at SS, the worst
  ``u_port3/scan_in[2]`` at 409.5 ps (32.7 ps on the estimate after its
  buffer), then ``u_port0/scan_in[4]`` at 272.4 ps and three
  ``ring_in_data`` pins of P0 near 215 ps.
- Hold: 107 endpoints under the 5 ps margin at FF (worst -6.9 ps), each
  given a delay cell: 105 SRAM data inputs (``wd_in``) and two register
  inputs; no output port among them.
- Detailed route from the guides: 67 min at 12 threads, peak 34.8 GB,
  0 markers.
- Second swap ECO: 108 cells faster for setup, 21 slower for hold; the flow
  reads setup +25.0 ps and hold +2.5 ps. 57,113 cells, 9,604.6 um2.

Sign-off
--------

``port-signoff-5``: ``SIGNOFF PASS cqt_port: 29 passed``.

``top-signoff-11``: ``SIGNOFF OPEN cqt_top: 28 passed; open: electrical``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-signoff-8`` (``top-full-12``)
     - ``top-signoff-11`` (``top-full-16``)
   * - setup at SS (registers / outputs)
     - +26.1 ps
     - +29.3 ps / +30.3 ps
   * - hold at FF
     - +3.8 ps
     - +2.5 ps (an SRAM data input)
   * - port registers' skew, ``core_clk``, SS
     - within 58.8 ps
     - 37.3 ps
   * - clock-pin slew at TT
     - 43.2 ps
     - 43.2 ps
   * - slew over 320 ps at SS
     - 647 pins, worst 0.833 ns
     - 646 pins, worst 0.822 ns (open)
   * - capacitance over 23.04 fF
     - 12 hold buffers
     - 11 hold buffers, worst 34.25 fF (open)
   * - IR drop VSS / VDD
     - 1.41% / 1.11%
     - 1.41% / 1.11%
   * - routing, DRC (deck's windows), LVS
     - pass
     - pass

``make checks`` on these two sign-off runs:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-full-12``
     - ``top-full-16``
   * - flat setup, func SS
     - -13.8 ps (``scan_in[22]`` into P3)
     - +16.8 ps; through the partition inputs +90.6 ps
   * - flat hold, SS / FF
     - +7.9 ps / +3.8 ps
     - +7.5 ps / +2.5 ps; through the partition inputs +48.5 / +5.6 ps
   * - flat setup, func FF / shift SS
     - +166.1 ps / +481.1 ps
     - +165.1 ps / +481.1 ps
   * - flat clock, SS: insertion, skew
     - 446.7 to 536.4 ps, 89.8 ps
     - 446.8 to 536.5 ps, 89.8 ps
   * - flat clock, FF: insertion, skew
     - 294.1 to 374.7 ps, 80.6 ps
     - 294.2 to 373.8 ps, 79.6 ps
   * - shares (hold buffers, SLVT, utilization, channels)
     - pass
     - pass
   * - scan shift, 25 chains; four-state check
     - pass
     - pass

Result
------

Flat timing passes at SS and FF in both modes, and the flat clock stays
within its targets. The top's own timing, clocks, routing, LVS, DRC and
IR pass as before. The one item left open at the top is electrical: the
slew and capacitance misses on the channel nets, which the buffers at the
partition pins do not touch (646 and 11 against 647 and 12). The design
is not signed off.

The layout is ``runs/top-full-16.png``; it differs from ``top-full-12``'s
only by the routed ECO's cells.
