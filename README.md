# Alphecca-CQT

Alphecca-CQT is a CXL.mem QoS telemetry throttle for four x16 root ports, in
ASAP7 at 850 MHz. It decodes each M2S request from the home agent's two lanes
to one of four ports, sorts it into one of four QoS classes, and holds back
the logical devices that report overload in their S2M responses. Each port
issues at most one request per cycle, picked by weighted round robin from a
small window of each class's oldest requests. The top level `cqt_top` holds
the HDM decoders, the shared write-data buffer (eight 64x256 SRAMs) and the
head of a 200 MHz register ring. The partition `cqt_port` is hardened once
and placed four times, each with eight 128x64 register files for its class
queues.

<img src="runs/top-full-11-clock.png" width="420" alt="cqt_top clock nets, run top-full-11">

*The top's clock nets (run `top-full-11`): the `core_clk` trunk (red)
along the strip above the four partitions, the `ring_clk` trunks (magenta)
down the channels to the partitions' west pins, the top's tree (yellow)
over the north-west quarter and the eight write-data SRAMs (cyan). The
routed top of the present RTL is in `runs/top-full-19.png`, its partition
in `runs/port-full-7.png`.*

## Targets and results

The head's RTL makes every ready a register of its own clock (commit
`b2ba9bf`). Both levels were built from it from an empty `build/` by
`make THREADS=12 signoff`, a second `make THREADS=12 signoff` on the same
`build/` finishing the top after the first was stopped (runs
`port-full-7` and `top-full-19`, record `runs/top-full-19.rst`, flow of
commit `2971ed7`). The figures below are from those runs.

The head's flow (commits `614d63d` to `62ef0ba` and the comment fixes
after them) changes the top's clock tree: clock gates whose loads spread
wider than 80 um are cloned over them before the tree is built, the leaves
are balanced at SS and FF, and the routing stage balances them once more
on the global route; the top's detailed route is a stage of its own. The
partition's stages do what they did (its clock stage and views came out
byte for byte the same). On the top's new clock-stage database the
project's flat clock check gives 75.5 ps at SS and 60.6 ps at FF on
placement estimates and 105.2 and 91.8 ps on the global route, which read
142.4 and 153.9 ps on `top-full-19`'s (record `runs/top-full-20.rst`).
The head's top (`top-full-20`) has run through its clock stage and the
global-route part of its routing stage (setup -0.6 ps and hold +7.0 ps on
the global route, no overflow; flat clock skew 79.9 ps at SS and 72.5 ps
at FF on its global-route estimate); its detailed route and every stage after
it are still to run, so it has no routed database, no sign-off and no
figure in the table below.

- The partition `cqt_port` is **signed off**: `SIGNOFF PASS cqt_port: 29
  passed` (`port-signoff-6`, and again `port-signoff-7` with the same
  figures).
- The top `cqt_top` is **not signed off**: `SIGNOFF FAIL cqt_top (not
  signed off): 28 passed; failed: clocks; open: electrical`
  (`top-signoff-12`). Six port registers of one home-agent request lane
  clock 60.4 ps after the port registers' mean at FF, over the 58.8 ps
  limit, and 636 pins miss the slew limit at SS. The project's flat clock
  check fails too (skew 112.1 ps at SS and 126.2 ps at FF, over 100 ps),
  on the same lanes' registers. Timing, routing, LVS, DRC on the deck's
  windows, IR, the bench, mutants and coverage pass at the top, and so do
  the flat timing, shares and reset-path checks.

The table gives the specification's targets against what has been
measured, with the run behind each figure (records in `runs/`). "Sign-off"
means the `signoff` command's own figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | 1700 M requests/s | 1700.7 | sign-off bench, `port-signoff-6`, `top-signoff-12` |
| One port from a non-empty window | 850 M requests/s | 850.3 | sign-off bench, `port-signoff-6`, `top-signoff-12` |
| Half the headers writes | (no target) | 1133.9 M requests/s with the writes of each lane sent to the four ports in turn, at the bound of the data lanes' credit loop; writes spread at random over the ports reach less (*Interface*, Home-agent interface) | sign-off bench, `port-signoff-6` |
| Testbench on RTL and netlists | every run passes | 16 of 16 bench items at both levels; 24 of 24 gate-level runs at each level on the synthesized and final netlists | `port-signoff-6`, `top-signoff-12` |
| Coverage, lines and branches | 90% | partition 99.6% / 99.1%, top 99.5% / 99.1% | `port-signoff-6`, `top-signoff-12` |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 27 / 19, top 28 / 20 | `port-signoff-6`, `top-signoff-12` |
| Partition sign-off | SIGNOFF PASS | **PASS**, 29 checks | `port-signoff-6` |
| Partition setup and hold | slack >= 0 at SS and FF | setup +6.6 ps at SS, hold +5.2 ps at FF | `port-signoff-6` |
| Partition slew and capacitance | at most 320 ps, 23.04 fF | 0 pins over; worst 307.9 ps, 14.97 fF at SS | `port-signoff-6` |
| Partition utilization | 54% | 54.3% | `port-full-7` |
| Partition IR drop | at most 1.0% (this level's share) | VSS 0.70%, VDD 0.68% | `port-signoff-6` |
| Scan shift | every chain shifts | 25 of 25 chains through both levels on the final netlists, 5 of 5 on the partition alone; four-state check passes (69,814 checks) | `make scan-shift`, `make xcheck` on `port-full-7`, `top-full-19` |
| Raw resets reach only the synchronizers | (constraints' reason) | passes on the final netlists, 20 synchronizer flops; 6 output ports reached on the synthesized netlists of `732b4f9` | `make reset-paths` on `top-signoff-12`, CI |
| Top sign-off | SIGNOFF PASS | **FAIL**: 28 checks passing, clocks failed, electrical open | `top-signoff-12` |
| Top setup, SS | slack >= 0 | registers +5.8 ps, outputs +36.7 ps | `top-signoff-12` |
| Top hold, FF | slack >= 0 | +5.0 ps | `top-signoff-12` |
| Top port registers' clock skew | at most 58.8 ps | 45.4 ps at SS, 53.4 ps at TT, 60.4 ps at FF (6 of 1,832 over; failed) | `top-signoff-12` |
| Top slew and capacitance | at most 320 ps, 23.04 fF | 636 pins over 320 ps at SS, worst 0.891 ns (open); 0 pins over 23.04 fF, worst 20.89 fF | `top-signoff-12` |
| Top IR drop | at most 2% | VSS 1.41%, VDD 1.11% | `top-signoff-12` |
| Flat timing | closed at SS and FF | func SS setup +6.6 ps, hold +7.1 ps; FF hold +5.0 ps; shift mode passes | `make checks` on `top-signoff-12` |
| Flat clock | skew at most 100 ps, insertion at most 595 ps | skew 112.1 ps at SS, 126.2 ps at FF (failed); insertion up to 556.2 ps at SS | `make checks` on `top-signoff-12` |

## What is closed and what is open

Closed on the head:

- The specification (`doc/`), the two protocol models (`make model`), the
  RTL of both levels and the self-checking testbench, with every run
  passing at both levels on the RTL and on the synthesized and final
  netlists started from random register values.
- The readies: every ready is a register of its own clock, the bench's
  `+test=reset_edges` checks that none changes before the next edge of its
  clock after a reset is asserted between edges (it fails on `732b4f9`),
  and the reset-path check finds no path from a raw reset to an output, on
  the synthesized and on the final netlists.
- Coverage and mutants at both levels, in CI and in the sign-off runs.
- The partition, from synthesis to GDS through `make` (run `port-full-7`),
  signed off: `SIGNOFF PASS cqt_port: 29 passed` (`port-signoff-6`), with
  its scan shift and the four-state check.
- Scan shift through all 25 chains of the top's final netlist.
- The top's timing at every corner and mode, routing (0 router markers),
  LVS, DRC on the deck's windows and IR (`top-signoff-12`), and the flat
  timing, shares and reset-path checks across both levels.

Open:

- Top clock skew (`cqt_top:clocks`, failed in `top-signoff-12`): six port
  registers of `g_request[1].u_ha_ingress` sit 60.4 ps after the port
  registers' mean at FF (limit 58.8 ps), and the flat clock skew is
  112.1 ps at SS and 126.2 ps at FF (limit 100 ps), from the FIFO
  registers of both request lanes, each lane's gates clocking 122
  registers over up to 187 um behind three buffer levels. The head's clock
  stage mends that (gate copies, balance at both corners, a second
  balance on the global route); it is judged on estimates only, and its
  routed layout and sign-off are still to run (`runs/top-full-20.rst`). A
  clock ECO of flavour swaps on the routed database (`flow/eco_clock.tcl`,
  outside the build, run at commit `7899502` on `top-full-19`) narrowed the
  port skew by 1.6 ps only.
- Top slew (`cqt_top:electrical`, the row of `signoff/pending`): 636 pins
  over 320 ps at SS in `top-signoff-12`, on nets that run over 100 um down
  a channel between the strip and the south margin; no capacitance miss
  is left. Six attempts missed (records `runs/top-full-8.rst`, `-9`,
  `-12`, `-15`, `-17` and `-18`). The last two gave the global router
  more of M7: M7 -1.0 (`top-full-17`) did not converge in the detailed
  route, and M7 -0.5 with half the M7 tracks beside the partitions
  obstructed for the global router (`top-full-18`) left 183 slew misses on
  the routed extraction but three M6 shorts at partition ring pins. The
  flow keeps the router's own capacities; both settings stay in
  `flow/layers.tcl` for trials and for the layer probe (`make
  layer-probe`).
- DRC passes on the windows that the sign-off's deck draws; the whole die
  was not run.
- The partition's scan inputs carry hold cells that their 0 ps minimum
  input delay asked for; a budget of 100 ps would leave none.
- The partition's Liberty views carry no transition limit on their input
  pins, so the top's design repair cannot see a slow edge there; the
  routed ECO's buffers stand in for it (*Constraints*, section What the
  flow must do).
- Four data-lane credits sustain the full request rate with 1 write in 4
  headers; above that the data lanes set the rate (*Interface*,
  Home-agent interface).
- Six surviving mutants, listed in *Verification* with the reason that no
  check at the top's ports can see them in zero-delay simulation, among
  them `req_ready` held high in reset, whose only load is a top register
  that the shared reset clears anyway.

## Release 1.0

Release 1.0 is commit `9ff1cd0`: the frozen RTL, the bench and models, the
constraints, the flow and the sign-off configurations of that commit. It
was built once from a fresh clone with an empty `build/` by `make
THREADS=12 signoff` (4 h 59 min) and `make handoff`, and signed off with
`signoff run signoff/NAME.toml --release` at both levels, after a
`--record` run of each had written `runs/signoff.csv` (record
`runs/release-1.0.rst`).

- Every stage database of both levels came out byte for byte the same as
  those of `port-full-5` and `top-full-12`; its sign-off runs gave the
  figures of `port-signoff-2` and `top-signoff-8` (the figures above are
  those of the later `port-full-7` and `top-full-19`).
- The partition passes the release bars: `SIGNOFF PASS cqt_port: 29
  passed` (`port-release-1`).
- The top does not: `SIGNOFF FAIL cqt_top: 29 passed; failed: electrical`
  (`top-release-1`), since an open item fails under the release bars. So
  the design is not signed off. The best figures of what stays open are
  those of the lists above (647 slew pins at SS, worst 0.833 ns; 12
  capacitance pins, worst 34.34 fF; flat func SS setup -13.8 ps on one
  scan-input path).
- `make handoff` built the views of both levels in the release's build,
  57 files with a manifest naming runs `port-full-6` and `top-full-13` and
  commit `9ff1cd0` (marked dirty for the `runs/signoff.csv` that the
  `--record` runs had written; *Integration notes*, section Views). GDS, netlists, SPEF and
  Liberty are not in the repository.

The release does not contain a signed-off top: the electrical item (slew on
647 pins, capacitance on 12 hold buffers) and the one flat scan-input path
stay open, DRC ran on the deck's windows only, and the write-mix limit is
kept. The commits after `9ff1cd0` add bench checks that catch four more
mutants, the write-data port-buffer placement of `top-full-14` and
`top-full-15` behind a switch that is off, and, in the routed ECO,
delay cells before output ports and buffers at the partitions' slow input
pins. The last two change the top's database from the routed ECO on
(`top-full-16`). The readies of commit `b2ba9bf` change the RTL, so no
database of either level is the release's after it.

## RTL freeze

The RTL of both levels was frozen as of run `top-full-3`. The one change
since is commit `b2ba9bf`, which drives every ready from a register of its
own clock, after a test showed the readies falling between clock edges at
a reset. The die outline that the partitions at 54% and the measured
channels and strip give is a bounding box of 420.672 x 382.080 um with the
north-east notch from (210.432, 197.184) um, an L area of 121,858 um2
(*Design plan*, sections Die outline and RTL freeze). An RTL change needs a
reason from a report, a review or a failing test.

## Building and testing

The project needs the installed tools: Yosys (with `read_slang`), OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur (`make model` only),
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off
command `signoff`, which judges every level and is not part of this
repository.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the four-state check, `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the partition's
flow through placement, `signoff run --early` at both levels, the
reset-path check on the synthesized netlists, the project's sign-off checks
and the scan shift check on their known bad inputs, the floorplan and scan
target check (also on a known bad input), and the layer probe's analysis on
a small case and a broken one.

`make` builds both levels to GDS and the partition's views; `make signoff`
then runs `signoff run` on the partition and the top, the flat timing, flat
clock, share and reset-path checks (`make checks`), the scan shift simulation through all
25 chains (`make scan-shift`) and the four-state check, and fails unless all
pass. Stage targets: `make synth`, `make place`, `make route`, `make final`,
`make views`, `make pictures`, `make layer-probe` (the top's global route
alone on its clock-stage database, with the layer settings given), and
`make model` for the protocol models. `make clock-estimate
ESTIMATE_STAGE=cts ESTIMATE_FROM=global_routing` (or `placement`) runs the
flat clock check on a built stage database of the top with estimated
parasitics, to judge a clock tree before detailed routing. `make
FINISH_FROM_cqt_top=eco_clock` adds the clock ECO of `flow/eco_clock.tcl`
to the top ahead of its final stage; the flow leaves it off (last run at
commit `7899502`).
`make handoff HANDOFF_RUN_cqt_port=<run> HANDOFF_RUN_cqt_top=<run>` writes
the integration views of the final databases to `build/handoff/`.
Build output goes to `build/`, which may be a link to a folder outside the
checkout. `THREADS` sets the tools' threads (8 by default).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the project's models of the kit's SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the target check |
| `checks/` | flat timing, flat clock, share and reset-path checks across both levels |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the design plan, interface, constraints, verification and integration notes |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | CI script, model tests, the four-state check, the scan shift check and test inputs |
