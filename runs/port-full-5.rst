Partition with sign-off extraction and the swap ECO
===================================================

Run ``port-full-5`` rebuilt ``cqt_port`` from its placement stage through
``make THREADS=12 views`` at commit ``8343d54``; the ECO, final and view
stages ran again (``make THREADS=3 views``) at commit ``cf458f7``, once the
ECO had its final form. At commit ``46bc577`` the routing stage's settings became per
level and the partition's routing stage ran again at 12 threads with the same
commands: its routed database came out byte for byte the same, so the later
stages did not run again. Synthesis, floorplan and placement had not changed since
``port-full-4`` (the placement stage ran again for the new legalizer setting,
which is empty at this level, and gave the same figures).

What changed against ``port-full-4``:

- The flow's extraction is the sign-off's: cut resistances from the
  platform's via figures, and the result read back from a SPEF
  (``flow/extract.tcl``). On ``port-full-4``'s final database the flow,
  timing straight from its extraction, read the worst path at +171.0 ps
  (its first net at 3.5 fF) where the sign-off read -2.3 ps (5.5 fF in the
  SPEF); read from the SPEF, the flow reads -2.3 ps too.
- The routing stage repairs setup with a 10 ps margin, then slew,
  capacitance and fanout (``repair_design``), then hold.
- The ECO stage swaps threshold-voltage flavours on extracted parasitics and
  applies the swaps to the routed database in a second session
  (``flow/eco.tcl``, ``flow/eco_apply.tcl``), and the final stage reads its
  database.

=============================  =========  =========  ============  =========  ===========
Figure                         place      cts        global route  routed     after ECO
=============================  =========  =========  ============  =========  ===========
Setup slack, SS                -11.3 ps   0.0 ps     +3.7 ps       -8.2 ps    +16.8 ps
Setup TNS, SS                  -26.1 ps   0          0             -8.2 ps    0
Hold slack, SS and FF                     +10.1 ps   +10.2 ps      +5.4 ps    +5.4 ps
Hold buffers, share of area               2.0%       2.0%                     2.0%
Cell area                      4,210 um2  4,575 um2  4,579 um2                4,579 um2
SLVT share of cells            0.0%       0.8%       1.0%                     1.0%
Utilization                    51.4%      54.3%      54.3%                    54.3%
Cells                          23,951     26,310     26,345                   26,345
=============================  =========  =========  ============  =========  ===========

The routed and ECO columns are the flow's timing on the extraction above
(``build/cqt_port/reports/eco_metrics.txt``, ``finish_metrics.txt``). The
detailed router converged in seven passes (9,796, 1,365, 1,077, 35, 1, 1 and
0 violations); the routing stage took 2,063 s at 12 threads.

The global route's estimate read +3.7 ps and the extraction -8.2 ps on the
window's token path (``g_class[3].u_window.g_token[0].token_ok`` to
``g_token[2].token_ok``), so the 10 ps repair margin was 2 ps short there.
The ECO swapped 30 cells on that path and its neighbours, 23 to LVT and 7 to
SLVT (``build/cqt_port/eco_swaps.txt``), and no hold margin of 5 ps was lost.
The partition's four views (LEF and three Liberty files) and its latency file
came out byte for byte the same as before the ECO, so the top's stages did
not run again. The slow view session gives a mean register insertion of
236.6 ps on core_clk and 167.0 ps on ring_clk from the clock pins (183.0 and
134.0 ps in ``port-full-4``, whose views were extracted without coupling).

Two ECO attempts on the way
---------------------------

The first ECO session saved its database after extracting. The extractor
rewrites each net's wires in the database, and that final database failed
the sign-off's routing rules (2,575 corner-spacing errors on M2 to M6) and
its GDS comparison (6 wires missing). That sign-off run was stopped; the
swaps are now applied in a session without extraction.

In one session, timing after a swap read -2494.7 ps of setup slack where a
fresh session read the same database at +16.8 ps. The ECO reads the SPEF
again after each round of swaps.

Sign-off
--------

The whole sign-off of this database is in ``runs/port-signoff-2.rst``.

Picture
-------

``runs/port-full-5.png`` is the final database from ``make pictures
PICTURE_STAGE=final PICTURE_KIND=clock``: the eight register files (cyan)
in two columns along the west and east edges, the cell outlines without
fill, decaps and taps, and the clock nets over them. The ``core_clk`` port
net is red, from the pin at the middle of the north edge to the root
buffer, the rest of its tree yellow and its leaf nets dim green. The
``ring_clk`` tree (magenta) enters low on the west edge.
