# Peterhead-L2P

Peterhead-L2P is the logical-to-physical map engine of an enterprise SSD
controller. It caches the map from a 32-bit logical page number to a 34-bit
physical page address at two granularities: a fine tier of single pages with
SEC-DED, and a coarse tier of extents that map a span of 64 pages with one
base and an override mask. Four hardened slices (`l2p_slice`, three
`fakeram_256x128` each) sit under one top level (`l2p_top`, four
`fakeregfile_128x64` span trackers), in ASAP7 at 1.0 GHz at SS (0.63 V,
100 C).

![Routed top](runs/img/l2p_top_051.png)

Both levels are signed off. A build from an empty folder took the slice
from synthesis to SIGNOFF PASS with the committed files (run 049), and runs
050 and 051 wrote the same databases again at the current scripts: setup
+8.0 ps at SS, hold +12.7 ps at FF, drop 0.290%, DRC, LVS and routing
clean, 111.996 x 167.130 um (18,718 um2, 53% utilized).

The top on the current RTL (commit `7143413`, see RTL freeze) passes
`signoff` (run 051): setup +16.6 ps at SS and hold +5.1 ps at FF in every
mode, no pin over the slew limit, DRC, LVS and routing clean, 283.392 x
354.510 um (100,465 um2). Run 050 laid it out from global routing to the
final database, and run 051 took its hold-fixed database through the new
slew repair, a second slew round, a second hold fix and the final stage.
The hand-off views' Liberty files lack the derates inside each level, which
`signoff/pending` lists as open.

The slice's layout is built from the data flow: its three SRAMs in one
row across the middle of the core, a strap pair at the row ends beside each macro's pin edge, hold
repaired on the global routes, two ECO rounds, a hold fix that buffers only
the pins under 10 ps, and two slew repairs. Every reroute in an ECO stage
keeps the wires of the nets it does not change, takes off the nets at any
violation left and routes them again, and ends a partial reroute with the
router run over the whole design. A partial reroute that a failed attempt
stopped routes that attempt's nets again with the ones the router names,
and one left with violations gives way to a whole reroute. The slew repair
splits a long net with a buffer halfway, but a net whose halfway point lies
over a slice is routed again with M2 to M5 closed over the slice columns,
so that it crosses on M6. It also routes again every net whose wires do
not reach all of its pins (`flow/open_check.tcl`), and it and the final
stage fail on an open net. The top's
global routing weighs the wires' resistance (`-resistance_aware`), which
kept `promo_ready`'s crossing of the west slice straight on M6, though the
crossings as a whole strayed about as much as before (run 050). The top has a west port strip of 8 um
with a `BUFx12f` beside every data input pin, clock pins that the tree
builder left far from their driver hung on a near leaf of their branch,
and M8 and M9 supply straps over the four slices (the picture, run 051).
The routes of the 24 crossings that the slew repair took back onto M6 are
in `runs/img/l2p_top_051_crossings.png`.
The slice of run 049 is in `runs/img/l2p_slice_049.png`.

## Targets

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Lookups accepted, spread traffic | 100% | 100% | bench `workload` |
| Updates accepted, spread traffic | 100% | 100% | bench `workload` |
| Lookup latency without contention | at most 10 cycles | 8 idle, 9 worst in the run | bench `latency` |
| MBIST of all 16 macros in parallel | at most 3,500 cycles | 2,567 on the final netlists, clean and with a stuck bit in each macro type (own check); in the bench also with several bits failing at several rows of two SRAMs and two trackers | `make gatesim` (run 051), bench `mbist_fault` |
| SLVT share of cells | at most 32% a level | slice 1.2% (run 049), top 2.9% (run 051) (own check) | runs/049, runs/051 |
| Scan chains, longest within 2% of shortest | 2% | slice 1,511 to 1,512 (run 049); top 8,070 to 8,075 a whole chain (run 051); shift simulation through every chain passes on the final netlists (slice run 049, top run 051) | `make gatesim`, `make static-checks`, runs/049, runs/051 |
| Slice size | about 25,000 cells; die 18,000 to 19,400 um2 (goal) | 26,189 cells synthesized; 111.996 x 167.130 um, 18,718 um2 | runs/049 |
| Top size | about 35,000 cells (revised plan); die at most 105,000 um2 (goal) | 35,464 cells synthesized; 283.392 x 354.510 um, 100,465 um2 | runs/049 |
| Static IR drop, own check | 2.5% top, 0.5% slice, at most 3% summed on each rail | slice 0.470% VDD, 0.403% VSS (run 049); top 1.857% VDD, 2.129% VSS, summed with the slice 2.327% and 2.531% (run 051) | runs/049, runs/051 |
| Static IR drop, sign-off | 2.5% top, 0.5% slice | slice 0.290% (fed at its M6 pins, run 049); top 1.851% VDD and 1.755% VSS at the 189 bump points (run 051) | runs/049, runs/051 |
| Slice final timing at SS and FF, flow's mode | closed | setup +8.0 ps, hold +12.7 ps, no slew miss | runs/049 |
| Top timing at SS and FF, flow's mode, slice's views | closed | setup +16.6 ps, hold +10.0 ps, no slew pin (run 051) | runs/051 |
| Top own flat timing over the slices' netlists | closed | setup +8.0 ps at SS, hold +7.5 ps at FF (run 051) | runs/051 |
| Routing | no overflow, no violation | slice: 0 violations after every reroute and in the whole-design check, sign-off `routing` passes (run 049); top: no overflow at global routing (run 050), 0 violations after every reroute and no open net in the final database, sign-off `routing` and `lvs` pass (run 051); DRC passes at both levels | runs/049, runs/050, runs/051 |
| Setup and hold in four modes, both levels, sign-off | closed | slice: setup +8.0 ps, hold +12.7 ps, every mode and corner passing (run 049); top: setup +16.6 ps, hold +5.1 ps, every mode and corner passing (run 051) | runs/049, runs/051 |
| Slew, sign-off | 320 ps | slice: no pin over (run 049); top: no pin over, worst 315.9 ps at `output6986/A` at SS (run 051) | runs/049, runs/051 |
| Clock slew and port skew, sign-off | 60 ps, 50 ps | slice: clock slew 47.2 ps, port skew 48.4 ps, passing (run 049); top: `clocks` passes, 44 of 44 items (run 051) | runs/049, runs/051 |
| Slice utilization, own check | 53% +-2 | 52.8% | runs/049 |
| Shift, reset and MBIST simulation on the netlist | pass | `make gatesim` on the final netlists: four chains a level, four-state reset at both levels and three MBIST runs pass (run 051) | runs/051 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29/30 and 20/20 after the bench's fairness check, slice 30/30 and 18/20 | sign-off `mutants` |
| Coverage of lines and branches | 90% | top 99.78% and 99.53%, slice 100% and 100%, both in CI | sign-off `coverage` |

The top has twice its estimated cells. Its four request queues take three
requests a cycle each and hold a whole request with its 64-bit extent mask
in every entry.

The top bench's run `resets,mbist_reset_race,snapshot_reset_race` starts
from a random power-up state: its plusargs in `designs/l2p_top.json` add
`+verilator+rand+reset+2`, which fills every variable of the RTL and the
bench that has no initial value with values drawn from the seed that
sign-off passes (`+verilator+seed+1`). In sign-off's `bench` and
`coverage` checks the other eleven top runs and the twelve slice runs start
from zeros; its `mutants` check starts them from ones. A register whose
reset is lost but whose reset value is zero therefore shows in `bench` only
in that run: with the reset of the counters' upper halves dropped
(`rtl/top/l2p_counters.sv`, `high <= '0`), the run fails at its first
counter check, LOOKUPS reading `8d690001` where the bench counted 1, and
the other eleven runs pass (run 052).

## Known weaknesses

These were found by the sign-off mutation and coverage checks, by reading
the code, or by the duplicate finder, and are not fixed.

| Item | What is known | Why it stays |
|---|---|---|
| Top mutant survivor (`l2p_mbist_sequencer`, read enable of the trackers' test port forced on whenever the march is idle) | Caught by no run. The extra reads land on the row that the last march operation read, and the tracker discards read data that no update follows. Only an update pushed in the first cycle after an MBIST start could be decided on the wrong row. | The interface specification (MBIST_STATUS) has MBIST started with the engine idle and defines no result otherwise, so no test can expect one. The design does not block that start. |
| Slice mutant survivor (`l2p_slice_inflight`, reset of an entry's age dropped) | Caught by no run | The age is read only together with the entry's pending bit, which is reset, and the allocation that sets pending also sets the age. The mutant is equivalent. |
| Slice mutant survivor (`l2p_slice_respond`, result register loaded in every cycle) | Changes `rsp_result` only while `rsp_valid` is low | The interface specification does not say what a data output carries while its valid is low, and the top stores results only with valid. A mutant that changes data only while valid is low will survive. |
| Power-up state in the benches | In sign-off's `bench` check only the top's `resets,mbist_reset_race,snapshot_reset_race` run starts from a random state. A lost reset of a zero-valued register in the slice shows only through that run of the top bench, and only where the register reaches the top's ports within it; the slice bench starts all its runs from zeros. | A random start in a slice run was not tried. Each bench has twelve runs, the most that sign-off allows, so a random start goes into an existing run. A random start hides a lost reset only where the drawn value equals the reset value. |
| Top coverage, counter carry into the upper 16 bits | Not reached in the bench | It needs 65,536 events on one counter, which would triple the register run in every mutant and netlist run |
| Top coverage, MBIST cycle count stopping at 4,095 | Unreachable | Every engine finishes in 2,567 cycles |
| MBIST fault model | The macro models inject stuck-at bits on reads, one or several bits at several rows of chosen instances | Transition and coupling faults are not simulated, and the down elements of March C- never decide the first failure in the directed case |
| Repeated flow code | After the merge into `flow/eco_common.tcl` the duplicate finder still lists the end-of-stage reports of `flow/cts.tcl` and `flow/final.tcl`, the sizing stage's setup pass against the threshold-voltage stage's passes, and each ECO stage's own list of cells to lock | The reports differ in content, and `flow/cts.tcl` and `flow/final.tcl` share only `flow/common.tcl` with the ECO stages, so a shared procedure there would rerun every stage of both levels; the passes differ in what they accept |
| Code repeated by this revision | The duplicate finder, against the first pass: the two macro models' several-bit mask code, the search for the spine's first row in `flow/place.tcl` and `flow/global_route.tcl`, the two key-value file readers of `scripts/static/ir_drop.tcl`, and the two instantiations of the shared queue and arbiter in the event queue and the response return | The models are two kinds of macro with their own widths; the flow scripts read no common file that only the top's placement and global-route stages share; the instantiations are what sharing the modules leaves |
| Code repeated in run 051's changes | `scripts/crossing_picture.tcl` decodes wires with its own copy of the opcode loop of `open_check::wire_shapes` in `flow/open_check.tcl`, and `flow/slew_fix.tcl` and `flow/final.tcl` each fail on `open_nets` in the same lines beside `check_routed`. The check belongs in `check_routed`, which every reroute already calls, and one decoder of center lines could serve both scripts. | `flow/open_check.tcl`, `flow/route_check.tcl` and the two stage scripts are read by the slew and final stages of both levels, so either change reruns them on the signed-off layouts |
| Code repeated in run 049's changes | The duplicate finder, against `daacee4`: `pin_box` in `flow/reroute.tcl` against `net_span` (the box of a net's pins), and two of the `promote_toggle` cases in the bench, which break a run in the same steps on different spans | `net_span` is read by every ECO stage of both levels, and merging the two would rerun them on run 049's signed-off slice; the bench cases differ in their spans and expectations |
| Global-route parasitics against extraction | On the top's detailed routes, the 20 worst endpoints of either estimate differ by 16.1 ps on average in setup (up to 44.7 ps) and 9.8 ps in hold (up to 21.1 ps), with no correlation of the slacks; hold reads 10 to 21 ps better on the global routes where it misses after extraction (run 047, `make top-correlate`) | The global-route stage repairs hold with a 15 ps margin and the ECO round repairs what extraction shows. A margin or a derate fitted to this correlation was not tried. |
| ECO repair on placement estimates | The top's ECO round placed `wire18670`, a BUFx24 driving 123 loads (107.7 fF), which reached 515 ps of slew on its extracted wires; the slew repair split it and the threshold-voltage stage recovered the setup (run 047). | The final database passes, but the repair of such nets depends on the later stages |
| Hand-off timing views | The Liberty views leave out the 5% derates inside the level: at SS the slice's model reads setup up to 22.9 ps and hold up to 30.5 ps better than the slice's own timing, and its outputs' early arrival up to 117.9 ps late, so hold at a receiving register reads too good; the top's model reads setup up to 61.8 ps better at its input ports and early arrival up to 49.9 ps late (run 051, `make static-views`) | `write_timing_model` sets the constraints' derating factors aside while it builds a model, and writes one late arc an output; the top is also timed flat over the slices' netlists by the own check, which passes |
| Hold fix beside the supply via stacks | In run 049 the slice's hold fix at a 15 ps margin put 27 buffers beside scan inputs and macro data pins, and its reroute stood at 21 violations against the M3 and M4 pads of the via stacks from the M2 rails to the M5 straps, at the places of run 048. Taking off the nets at the violations, the short nets beside them and 69 clock nets across them (7 with their tree rule put back) did not move them. | The hold fix now buffers only the pins under 10 ps (one pin in run 049), and its reroute ends clean; a hold fix that needs many buffers in those places may stand again. The router's choice of access points beside a via stack was not changed. |
| Thin hold margin at the top's ports | Sign-off reads hold 5.1 ps at `fill_skid[49]` from `fill_data[49]` (run 051), and it read the lookup skid inputs 3.5 to 4.7 ps worse than the flow's timing did. The slew repair's reroute of two lookup crossings onto M6 brought them to -1.3 ps at sign-off before the second hold fix. | The hold fix after the slew repairs buffers every load pin under 10 ps in the flow's timing. A margin fitted to the flow's difference from sign-off was not tried |
| Resistance-aware routing and closed thin layers only in some stages | The top's global-route stage routes with `-resistance_aware` but leaves M2 to M5 open in the channels, and in run 050 it sent 24 crossings down to the north-south channel on M4. Only the slew stage closes the thin layers over the slice columns, for the crossings that miss slew. The ECO round, sizing and hold stages route globally without the flag. Those calls, with the pair "take the wires off, route globally", belong in one procedure of `flow/routing.tcl`, and the ECO round's own retry loop beside `route_with_access_retries` should merge into it. | A change in those scripts reruns every ECO stage of both levels, and one in the global-route stage the top from there. The slew stage takes back every crossing over the slew limit (run 051), but 157 of 458 crossings still run more than 40 um over their half perimeter, and `output6986/A` reads 315.9 ps at sign-off against 320 |
| ECO reroute after a removed buffer | The ECO round reroutes the nets of new, resized and moved cells. When its repair removed `place5732` in run 050, the loads joined `net5692`, whose wires stayed as they were, and three pins were left open. The router and its whole-design check passed the net. | The slew stage finds and reroutes such nets, and the slew and final stages fail on one left open. Adding the nets of removed cells to the ECO round's list changes `flow/eco_common.tcl`, which every ECO stage reads. |
| Snapshot case in the bench | `snapshot_reset_race` passes on the RTL before `7143413` as well: the copy that the old RTL made just after `rst_n` took the just-cleared counters, so no port shows it. The mutants that make the start flag of the MBIST sequencer or the counters true after the first edge out of reset are equivalent, since the acknowledge follows the request at the same edge. | The test stays as a check of the handshake and of the snapshots' reset |
| Fairness check in the bench | The check that waiting slices are served in turn is armed only in the burst run's two phases, where the bench knows what the top holds, and it assumes the top holds six responses and three events a slice | Under random traffic the ports do not show when an item reaches the top |
| Level settings outside the stamps | The router's threads, the ECO rounds, the ECO reroute and the hold margins of each level (`Makefile`: `LEVEL_router_threads`, `LEVEL_eco_rounds`, `LEVEL_eco_reroute`, `LEVEL_grt_hold_margin`, `LEVEL_post_route_hold_margin`, `LEVEL_hold_fix_margin`) reach the scripts through the environment, and a stage reruns only when the content of a script, the constraints or the views it reads changes | A change of one of these settings needs the stages that read it removed by hand; a stamp of them would rerun every built stage at its first build |
| Dates set by hand | The slice's stamps of `flow/global_route.tcl`, `flow/eco.tcl` and `flow/hold_fix.tcl` were dated back after changes that left the slice's commands as they were (runs 035, 040, 041). | This concerns the layouts of runs 035 to 047 only. The slice of run 049 was built from an empty folder. |
| Stamps passed over with `make -o` | The slice's later `make` calls in runs 043 and 046 were given `-o` on its stamps of `flow/place.tcl`, `flow/cts.tcl`, `flow/global_route.tcl`, `flow/eco.tcl`, `flow/reroute.tcl` and `flow/hold_fix.tcl`, and the top's stamp of `flow/reroute.tcl` once in run 047. The far-clock-pin step of `flow/cts.tcl` also runs at the slice, where it buffered one clock-gate pin, so the slice's clock tree and every stage after it differ from run 043's. | The top layout of run 047 rests on such a slice. The slice of run 049 was built from an empty folder with the committed scripts and signed off. |

## RTL freeze

RTL freeze is declared at commit `ee68b18`. It contains the whole RTL under
`rtl/`: the slice (`rtl/slice/`, nine files), the top (`rtl/top/`, eleven
files) and the shared blocks (`rtl/common/`, eight files). The top's RTL
changed once after it, at commit `7143413`, for two faults that directed
cases showed. An update accepted with `CTRL.promote_en` clear now clears the
tracker row of its span, so that a run it broke cannot complete later, and
an MBIST run or a counter snapshot requested before or during `rst_n` starts
nothing after the release. The bench runs `promote_toggle` and
`mbist_reset_race` fail on the RTL before that commit. The slice's RTL is as
frozen. A change after this point needs such a reason, written in its
commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and shared blocks, `slice/`, `top/` |
| `tb/` | Self-checking testbench, reference model, own macro models |
| `model/` | Murphi models of the ordering rules (`make model`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and `flow/sdc/` by mode |
| `signoff/` | Sign-off configurations; the `*.limits.toml` files are locked |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification and plan (reStructuredText) |
| `runs/` | Run table and records |
| `scripts/` | The project's own checks |

Start with `doc/interface.rst` (ports, registers, ordering rules), then
`doc/plan.rst` (the implementation), `doc/floorplan.rst`, `doc/model.rst` and
`doc/design_review.rst`.

## Tools

The flow needs the tools installed on the build machine: Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and `signoff`, the project's
sign-off command, which the project needs and which judges every level;
only its SIGNOFF PASS counts as signed off. `make model` also needs
Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, mutants and coverage at both levels, the slice flow through global placement with the floorplan check, and the early sign-off of both levels. Each of these seven checks runs even when another fails, and the last line, `ci: N passed, M failed`, names every check that failed and makes the command fail |
| `make model` | Both Murphi models and their broken variants |
| `make slice-place`, `make top-place` | A level through placement |
| `make slice-final`, `make top-final` | A level through clock tree, routing, the ECO rounds, the hold fix, two slew repairs, the final database and GDS; at the top also sizing on extracted wires before the hold fix, the hold fix again after the slew repairs, and threshold-voltage swaps |
| `make handoff` | GDS, LEF, Liberty a corner, netlist, SPEF a corner, the constraints of each mode and the final database, for both levels |
| `make handoff-results` | The final-netlist simulations' results for the hand-off folder, after `make gatesim` |
| `make signoff` | Both levels to GDS, then `signoff` on each, the hand-off views and the own checks (`make -k signoff` goes on past a failure) |
| `make static-checks`, `make static-selftest` | Flat timing, static drop, SLVT share, chain balance, utilization, aspect and channels on the final layouts, and each check, the flow's open-net check included, failing on a bad case |
| `signoff run signoff/l2p_top.toml --only slack,clocks,electrical -D stage=5_2_route --out build/signoff/NAME` | A trial of some sign-off checks on a routed stage's database of the top; no sign-off |
| `make gatesim`, `make gatesim-selftest` | Scan shift, four-state reset and MBIST on the final netlists, and each check failing on a broken netlist |

`build/` holds every result and is never committed. The top is synthesized
on views of the slice's clock-tree stage. Its layout up to detailed routing
reads the views of the slice's detailed routing, on that stage's extracted
wires, and its ECO stages, final database and GDS read the views of the
final slice; each LEF must equal the first. A build from a clean checkout
therefore starts the top's floorplan once the slice is routed, and runs the
top's floorplan to detailed routing beside the slice's ECO stages. Every top
stage runs again when the content of the views it reads changes. Each stage
reads the database before it through a checksum stamp, so a stage that
writes the same database again stops the chain there. Detailed routing and
the ECO stages run on ten threads at the slice and twelve at the top, since
the router's result depends on the thread count. The top's threshold-voltage
swaps (`5_6_vt`) wrote the same database when run again on the same input
(run 042).
