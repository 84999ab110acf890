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

*The top's clock nets (run `top-full-11`, whose clock tree `top-full-12` and `top-full-16`
keep): the `core_clk` trunk (red) along the strip above the four
partitions, the `ring_clk` trunks (magenta) down the channels to the
partitions' west pins, the top's tree (yellow) over the north-west quarter
and the eight write-data SRAMs (cyan). The routed top is in
`runs/top-full-16.png`, the partition in `runs/port-full-5.png`.*

## Targets and results

The partition `cqt_port` is **signed off**: `SIGNOFF PASS cqt_port: 29
passed` (`port-signoff-5`, on run `port-full-5`), as in its earlier runs
and under the release bars of release 1.0 (`port-release-1`). The top
`cqt_top` and so the design are **not signed off**. The last sign-off run
of the top (`top-signoff-11`, on run `top-full-16`, the layout that the
flow of commit `175bf25` builds) ends `SIGNOFF OPEN cqt_top: 28 passed;
open: electrical`: slack at every corner and mode, routing, clocks, DRC,
LVS and IR pass, and only electrical stays open (slew on 646 pins at SS
and capacitance on 11 hold buffers), the one row of `signoff/pending`.
The project's flat checks pass in full on it (`make checks`,
`make scan-shift`, `make xcheck`). The table gives the specification's
targets against what has been measured, with the run behind each figure
(records in `runs/`); the figures are those of commit `175bf25`'s build
unless a row names another run. "Sign-off" means the `signoff` command's
own figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | 1700 M requests/s | 1700.7 | sign-off bench, `top-signoff-11` |
| One port from a non-empty window | 850 M requests/s | 850.3 | sign-off bench, `top-signoff-11` |
| Half the headers writes | (no target) | 1133.9 M requests/s, the data lanes' limit (*Interface*); 1134.4 before the bench of `4865f37`, whose added register reads move the run | sign-off bench, `top-signoff-11` |
| Testbench on RTL and netlists | every run passes | 16 of 16 bench items and 24 of 24 gate-level runs at each level | `port-signoff-5`, `top-signoff-11` |
| Coverage, lines and branches | 90% | top 99.5% / 99.1%, partition 99.6% / 99.1% | sign-off, in CI |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 28 / 19, top 28 / 20 | `port-signoff-5`, `top-signoff-11` |
| Partition sign-off | SIGNOFF PASS | **PASS**, 29 checks | `port-signoff-5` |
| Partition setup and hold | slack >= 0 at SS and FF | setup +16.8 ps at SS, hold +5.4 ps at FF | `port-signoff-5` |
| Partition utilization | 54% | 54.3% | `port-signoff-5` |
| Partition IR drop | at most 1.0% (this level's share) | 0.70% | `port-signoff-5` |
| Top sign-off | SIGNOFF PASS | OPEN: 28 checks pass (slack, routing, clocks, LVS, DRC and IR among them); electrical open | `top-signoff-11` |
| Top setup, SS | slack >= 0 | registers +29.3 ps, outputs +30.3 ps | `top-signoff-11` |
| Top hold, FF | slack >= 0 | +2.5 ps, after a routed ECO put delay cells on 105 SRAM data inputs and two register inputs | `top-signoff-11` |
| Top IR drop | at most 2% (this level's share) | VSS 1.41%, VDD 1.11% (bumps as 10 um pads, an assumption of the parent die) | `top-signoff-11` |
| Top layout | routed, DRC and LVS clean | no router marker (the notch keep-out of the routed ECO); LVS passes; DRC passes (258 rules) in the 336 of 1,677 windows that the deck runs | `top-full-16`, `top-signoff-11` |
| Top slew | at most 320 ps | 646 pins over at SS, worst 0.822 ns, on nets that run down the channels between the strip and the south margin, and 11 hold buffers over the 23.04 fF capacitance limit (open); 24 and none in trial `top-full-15`, which the flow does not keep | `top-signoff-11`, `top-signoff-10` |
| Top clock-pin slew, TT | at most 60 ps (sign-off's ASAP7 bar) | 0 of 11,478 pins over, worst 43.2 ps | `top-signoff-11` |
| Flat timing, both levels | closed at SS and FF | **closed**: func SS setup +16.8 ps, SS hold +7.5 ps, FF setup +165.1 ps, FF hold +2.5 ps, shift SS setup +481.1 ps (-13.8 ps at func SS on `top-full-12`, before the partition-pin buffers) | `make checks` on `top-signoff-11` |
| Insertion delay from the top port | at most 595 ps | 446.8 to 536.5 ps at SS, 294.2 to 373.8 ps at FF | `make flat-clock` on `top-signoff-11` |
| Core clock skew, flat | at most 100 ps | 89.8 ps at SS, 79.6 ps at FF | `make flat-clock` on `top-signoff-11` |
| Hold buffers | under 10% of cell area | partition 2.0%, top 7.3%, both 3.8% | `make checks` on `top-signoff-11` |
| SLVT share | at most 35% | partition 1.0%, top 4.4% | `make checks` on `top-signoff-11` |
| Channels between partitions | at most 12 um | 9.92 to 10.11 um | `make checks` on `top-signoff-11` |
| Scan shift, 25 chains | every chain shifts | 25 of 25 on the final netlists (the partition's netlist alone, 5 of 5); the four-state check passes (69,814 checks) | `make scan-shift`, `make xcheck` on `top-full-16` |

## What is closed and what is open

Closed:

- The specification (`doc/`), the two protocol models (`make model`), the RTL
  of both levels, now frozen, and the self-checking testbench, with every run
  passing at both levels on RTL and on the synthesized and final netlists
  started from random register values.
- Coverage and mutants at both levels, in CI and in the sign-off runs.
- The partition, from synthesis to GDS through `make` (run `port-full-5`),
  signed off: `SIGNOFF PASS cqt_port: 29 passed` (`port-signoff-5`), and
  under the release bars of release 1.0 (`port-release-1`).
- Release 1.0 (section below): one `make signoff` from a fresh clone
  rebuilt every database of both levels byte for byte.
- At the top (`top-full-16`, `top-signoff-11`): setup and hold at every
  corner and mode (setup +29.3 ps at SS, hold +2.5 ps at FF), routing with
  no router marker, LVS, DRC in the deck's windows, the static IR drop of
  both rails, the clocks (clock-pin slew at TT 43.2 ps at most, port
  registers within 37.3 ps of their mean), equivalence, the RTL match,
  every gate-level run, crossings, levels and the power figure (351.2 mW).
- Flat timing at SS and FF in both modes (`make checks` on
  `top-signoff-11`). The last flat miss, -13.8 ps at func SS on the scan
  input into P3, came from a 400 ps edge at the partition's pin, which the
  partition's view cannot show the top; the routed ECO now puts a buffer
  beside each partition input pin over 100 ps on the extraction, 51 pins
  (*Constraints*, section What the flow must do; `runs/top-full-16.rst`).
- Clock distribution: the flat insertion delay (446.8 to 536.5 ps at SS,
  294.2 to 373.8 ps at FF) and the flat skew (89.8 ps at SS, 79.6 ps at FF)
  over every flop, SRAM and register-file clock pin (`make flat-clock` on
  `top-signoff-11`). The clock stage of commit `48d494b` leaves the tree
  builder's dummy loads out of the centre of a buffer's loads and aims the
  partitions 30 ps before the top's target (`runs/top-full-10.rst`,
  `runs/top-full-11.rst`).
- Hold closure: the last hold misses at FF, SRAM data inputs of the
  write-data beats whose paths were already of the slowest flavour, closed
  with a routed ECO (`flow/eco_route.tcl`): delay cells at the load pins
  (or before an output port), legalized with every other cell locked, a
  new detailed route from the incremental global route's guides, and a
  second swap ECO after it. The same stage widens the notch's routing
  obstructions by 0.2 um for the detailed route (`runs/top-full-12.rst`).
- The shares (hold buffers, SLVT, utilization, channels) and the scan
  shift through all 25 chains.
- `make handoff` builds the views of both levels with a manifest
  (*Integration notes*, section Views); it last ran on the databases of
  `port-full-5` and `top-full-12` (57 files), not yet on `top-full-16`.

Open (rows of `signoff/pending`, and records in `runs/`):

- Top slew and capacitance (`cqt_top:electrical`): 646 pins over 320 ps
  at SS, worst 0.822 ns, and 11 hold buffers over the 23.04 fF capacitance
  limit (`top-signoff-11`). Most of the nets behind them run over 100 um
  down a channel between the strip and the south margin, on M3 or M5,
  with no repeater site on the way. Four attempts missed: global routes
  that pushed them up to M7 traded the misses for overflow
  (`runs/top-full-8.rst`); repeater sites in the channels ended the global
  route with 564 and 576 overflows (`runs/top-full-9.rst`); the design
  repair in the routed ECO judged the nets it split on wire load models,
  left 710 slew misses and cost 294.5 ps of setup (trial c of
  `runs/top-full-12.rst`); and the write-data port buffers at the
  partitions' north edges (`PORT_BUFFERS_BEYOND_BLOCKS`, run
  `top-full-15`, `top-signoff-10`) left 24 slew misses and no capacitance
  miss, but the router took the 155 um port wires down the channel on M3
  rather than over the partitions on M7, 31 outputs missed setup by up to
  43.1 ps, and the new clock tree put two port registers 83 ps after their
  mean and flat skew to 124.7 ps (`runs/top-full-15.rst`). The flow keeps
  that switch off. What the next attempt needs: the ECO stages choosing
  the sign-off's reference registers for the port budgets (the flow read
  those outputs at +34.4 ps where the sign-off read -43.1 ps), the port
  delay cells beside their drivers, M7 over the partitions for the port
  wires, and the moved port registers balanced in the clock stage.
- DRC passes on the windows that the sign-off's deck draws
  (336 of 1,677); the whole die was not run.
- The partition's scan inputs carry hold cells that their 0 ps minimum
  input delay asked for; a budget of 100 ps would leave none. It changes
  the partition's constraints and needs the partition signed off again.
- The partition's Liberty views carry no transition limit on their input
  pins, so the top's design repair cannot see a slow edge there; the
  routed ECO's buffers stand in for it (*Constraints*, section What the
  flow must do).
- Four data-lane credits sustain the full request rate only while at most 2
  of 7 headers on a lane are writes; half writes give 1133.9 M requests/s in
  the bench (*Design review*, C8).
- Five surviving mutants, listed in *Verification* with the reason that
  no check at the ports can see them in zero-delay simulation (an inverted
  clock-gate clock, two configuration-crossing changes, a reset
  synchronizer's first stage and a queue flag that reset clears anyway).
  The bench's new checks caught the other four of the nine (CI of
  `4865f37`), and they pass the sign-off's gate-level runs on the final
  netlists at both levels.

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
  figures of `port-signoff-2` and `top-signoff-8` (the top's figures
  above are those of the later `top-full-16`).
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
(`top-full-16`); every database before it and the partition's are the
release's.

## RTL freeze

The RTL of both levels is frozen as of run `top-full-3`, and has not
changed since. The die outline
that the partitions at 54% and the measured channels and strip give is a
bounding box of 420.672 x 382.080 um with the north-east notch from
(210.432, 197.184) um, an L area of 121,858 um2 (*Design plan*, sections Die
outline and RTL freeze). An RTL change now needs a reason from a report, a
review or a failing test.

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
flow through placement, `signoff run --early` at both levels, the project's
sign-off checks and the scan shift check on their known bad inputs, and the
floorplan and scan target check (also on a known bad input).

`make` builds both levels to GDS and the partition's views; `make signoff`
then runs `signoff run` on the partition and the top, the flat timing, flat
clock and share checks (`make checks`), the scan shift simulation through all
25 chains (`make scan-shift`) and the four-state check, and fails unless all
pass. Stage targets: `make synth`, `make place`, `make route`, `make final`,
`make views`, `make pictures`, and `make model` for the protocol models.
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
| `checks/` | flat timing, flat clock and share checks across both levels |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the design plan, interface, constraints, verification and integration notes |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | CI script, model tests, the four-state check, the scan shift check and test inputs |
