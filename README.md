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

<img src="runs/top-full-7-clock.png" width="420" alt="cqt_top clock nets, run top-full-7">

*The top's clock nets (run `top-full-7`): the `core_clk` trunk (red) along
the strip above the four partitions, the `ring_clk` trunks (magenta) down
the channels to the partitions' west pins, the top's tree (yellow) over the
north-west quarter and the eight write-data SRAMs (cyan). The routed top is
in `runs/top-full-7.png`, the partition in `runs/port-full-5.png`.*

## Targets and results

The partition `cqt_port` is **signed off** (`SIGNOFF PASS`, run
`port-signoff-2`). The top `cqt_top` and so the design are **not signed
off**: the last whole sign-off run of the top (`top-signoff-3`, on run
`top-full-7`) fails on the detailed router's 9 markers (routing, LVS, DRC)
and leaves slew and clock-pin slew open. The table gives the
specification's targets against what has been measured, with the run
behind each figure (records in `runs/`). The partition's database is from
the flow at commit `46bc577`; the current scripts rebuilt its clock,
routing, ECO and final stages byte for byte the same (`runs/top-full-7.rst`),
so its figures hold for the current flow. The top's figures come from
`top-full-7`, built with the scripts of commit `dc4ef63`, and
`top-signoff-3`. "Sign-off" means the `signoff` command's own figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput, four ports | 1700 M requests/s | 1700.7 | sign-off bench, `top-signoff-3` |
| One port from a non-empty window | 850 M requests/s | 850.3 | sign-off bench, `top-signoff-3` |
| Half the headers writes | (no target) | 1134.4 M requests/s, the data lanes' limit (*Interface*) | sign-off bench, `top-signoff-3` |
| Testbench on RTL and netlists | every run passes | partition 15 of 15 bench items and 22 of 22 gate-level runs; top 16 of 16 and 24 of 24 | `port-signoff-2`, `top-signoff-3` |
| Coverage, lines and branches | 90% | top 99.5% / 99.1%, partition 99.6% / 99.1% | sign-off, in CI |
| Mutants, all / control | 26 of 30 / 14 of 20 | partition 27 / 18, top 26 / 20 | sign-off, in CI |
| Partition sign-off | SIGNOFF PASS | **PASS**, 28 checks | `port-signoff-2` |
| Partition setup and hold | slack >= 0 at SS and FF | setup +16.8 ps at SS, hold +5.4 ps at FF | `port-signoff-2` |
| Partition utilization | 54% | 54.3% | `port-signoff-2` |
| Partition IR drop | at most 1.0% (this level's share) | 0.70% | `port-signoff-2` |
| Top sign-off | SIGNOFF PASS | FAIL: 22 checks pass; routing, LVS and DRC fail on the router's markers; slew and clock-pin slew open | `top-signoff-3` |
| Top setup, SS | slack >= 0 | +7.4 ps | `top-signoff-3` |
| Top hold, FF | slack >= 0 | +4.3 ps | `top-signoff-3` |
| Top IR drop | at most 2% (this level's share) | VSS 1.41%, VDD 1.11% (bumps as 10 um pads, an assumption of the parent die) | `top-signoff-3` |
| Top layout | routed, DRC and LVS clean | 9 router markers at the partitions' edges: 3 shorts in LVS, 2 DRC markers (open) | `top-full-7`, `top-signoff-3` |
| Top slew | at most 320 ps | 561 pins over at SS, worst 0.747 ns, on nets that cross a partition (open) | `top-signoff-3` |
| Top clock-pin slew, TT | at most 60 ps (sign-off's ASAP7 bar) | 219 of 11,478 pins over, worst 161.5 ps (open) | `top-signoff-3` |
| Flat timing, both levels | closed at SS and FF | SS: setup +6.5 ps, hold +13.7 ps in func and shift; FF: hold -23.7 ps on 296 top input paths (open) | `make checks` on `top-signoff-3` |
| Insertion delay from the top port | at most 595 ps | 470.6 to 597.7 ps at SS (open), 294.9 to 450.2 ps at FF | `make checks` on `top-signoff-3` |
| Core clock skew, flat | at most 100 ps | 127.1 ps at SS, 155.3 ps at FF (open); 108.0 and 82.9 ps in `top-full-6` | `make checks` on `top-signoff-3` |
| Hold buffers | under 10% of cell area | partition 2.0%, top 6.2%, both 3.4% | `make checks` on `top-signoff-3` |
| SLVT share | at most 35% | partition 1.0%, top 4.2% | `make checks` on `top-signoff-3` |
| Channels between partitions | at most 12 um | 9.92 to 10.11 um | `make checks` on `top-signoff-3` |
| Scan shift, 25 chains | every chain shifts | 25 of 25 on the final netlists | `make scan-shift` on `top-full-7` |

## What is closed and what is open

Closed:

- The specification (`doc/`), the two protocol models (`make model`), the RTL
  of both levels, now frozen, and the self-checking testbench, with every run
  passing at both levels on RTL and on the synthesized and final netlists
  started from random register values.
- Coverage and mutants at both levels, in CI.
- The partition, from synthesis to GDS through `make` (run `port-full-5`),
  signed off: `SIGNOFF PASS cqt_port: 28 passed` (`port-signoff-2`).
- At the top (`top-full-7`, `top-signoff-3`): setup and hold at every corner
  and mode, the static IR drop of both rails, equivalence, the RTL match,
  every gate-level run, crossings, levels and the power figure (350.8 mW).
  The global router now sees M7 open over the partitions (M8 given to it at
  no capacity) and the hold repair runs on the global route that is kept.
- Flat timing at SS in both modes, the shares (hold buffers, SLVT,
  utilization, channels) and the scan shift through all 25 chains.
- `make handoff` builds the views of both levels with a manifest
  (*Integration notes*, section Views): 57 files from the databases of
  `port-full-5` and `top-full-7` and the sign-off runs `port-signoff-2` and
  `top-signoff-3`, with the flat netlist linked in OpenSTA without a black
  box. The copied flat reports show the open items below.

Open (rows of `signoff/pending`, and records in `runs/`):

- Top routing: the detailed router left 9 markers (`top-full-7`), 6 of them
  where write-data nets leave the partitions' M7 straps at their south edge
  and 3 at the partitions' sides, so routing, LVS (3 shorts) and DRC fail.
  Routing the 9 nets again in a session of its own ran over the whole die
  and was stopped.
- Top slew: 561 pins over 320 ps at SS, 549 of them on nets from the strip
  to the south margin that now cross a partition on M7, about 143 um without
  a site for a repeater. A registered feedthrough in the partition or a
  wider M7 rule is the next cure; neither was tried.
- Clock: the top's own registers spread over 108.4 ps at SS (73.7 ps in
  `top-full-6`), so the flat skew is 127.1 ps at SS and 155.3 ps at FF and
  the latest register is 2.7 ps over the 595 ps insertion limit; the four
  partitions now lie within 7 ps of each other. Clock-pin slew at TT is over
  60 ps on 219 pins, at lane 0's home-agent ingress.
- Flat hold at FF: -23.7 ps on 296 paths from the top's input ports into
  the HDM decoders, whose clock comes 102 ps after the reference that the
  constraints pick in the flat design; the boundary paths pass.
- The partition's scan inputs carry hold cells that their 0 ps minimum
  input delay asked for (one `HB4xp67` of up to 352 ps in the flat design on
  chain 2 of P3); a budget of 100 ps would leave none. It changes the
  partition's constraints and needs the partition signed off again.
- Four data-lane credits sustain the full request rate only while at most 2
  of 7 headers on a lane are writes; half writes give 1134.4 M requests/s in
  the bench (*Design review*, C8).
- Nine surviving mutants, listed in *Verification*, each still to get a
  better test.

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
