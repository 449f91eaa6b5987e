# Peterhead-L2P

Peterhead-L2P is the logical-to-physical map engine of an enterprise SSD
controller. It caches the map from a 32-bit logical page number to a 34-bit
physical page address at two granularities: a fine tier of single pages with
SEC-DED, and a coarse tier of extents that map a span of 64 pages with one
base and an override mask. Four hardened slices (`l2p_slice`, three
`fakeram_256x128` each) sit under one top level (`l2p_top`, four
`fakeregfile_128x64` span trackers), in ASAP7 at 1.0 GHz at SS (0.63 V,
100 C).

![Placed top](runs/img/l2p_top_place.png)

The design is not signed off. This checkout holds the specification, the
models, the full RTL and testbench, constraints in four modes, and the flow
from synthesis to GDS with clock trees, routing, a timing ECO stage, the final
database and the hand-off views. The slice has been routed with no violation and
streamed to GDS (run 011) and the top routed globally with no overflow (run 012). Neither
level has yet been through its final stage or a full `signoff` run, and
RTL freeze is not declared. `signoff/pending` lists the misses known so far.

## Targets

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Lookups accepted, spread traffic | 100% | 100% | bench `workload` |
| Updates accepted, spread traffic | 100% | 100% | bench `workload` |
| Lookup latency without contention | at most 10 cycles | 8 idle, 9 worst in the run | bench `latency` |
| MBIST of all 16 macros in parallel | at most 3,500 cycles | 2,567 (RTL, own macro models) | bench `mbist` |
| Slice placed timing at SS, ideal clock | WNS no worse than -50 ps | +95.4 ps, TNS 0 | runs/008 |
| Top placed timing at SS, ideal clock | WNS no worse than -50 ps | +2.5 ps, TNS 0 | runs/009 |
| SLVT share of cells | at most 32% a level | slice 1.5%, top 3.3% | runs/008, runs/009 |
| Scan chains, longest within 2% of shortest | 2% | slice 1,511 to 1,512; top 2,025 to 2,026 of its own | runs/008, runs/009 |
| Slice size | about 25,000 cells, 105 x 157 um | 26,189 cells, 108.70 x 162.00 um | runs/008 |
| Top size | about 17,000 cells, 266 x 334 um | 34,693 cells, 273.46 x 344.25 um | runs/009 |
| Static IR drop | 2.5% top, 0.5% slice | top 1.69% VDD, 1.93% VSS (early, grid only); slice 9.6 mV, 1.5%, at clock gates before the tree | runs/006, runs/004 |
| Slice routed timing at SS and FF, flow's mode | closed | setup +15.6 ps, hold -19.0 ps (TNS -81.3 ps) on the final extraction | runs/011 |
| Top timing at global route, flow's mode | closed | setup -11.8 ps, hold -52.4 ps | runs/012 |
| Routing | no overflow, no violation | slice: no overflow, 0 violations; top: no overflow at global route | runs/011, runs/012 |
| Setup and hold in four modes, both levels, sign-off | closed | not run | |
| Shift, reset and MBIST simulation on the netlist | pass | placed netlists: every chain's length and polarity matched, no control output unknown, MBIST 2,567 cycles; final netlists not run | `make gatesim` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 29/30 and 20/20, slice 30/30 and 18/20 | sign-off `mutants` |
| Coverage of lines and branches | 90% | top 99.8% and 99.5%, slice 100% and 100% | sign-off `coverage` |

The top has twice its estimated cells. Its four request queues take three
requests a cycle each and hold a whole request with its 64-bit extent mask in
every entry. The MBIST figure comes from RTL simulation with the project's own
macro models, and the drop figures rest on the macros' estimated power, so
both are estimates until the final netlist and sign-off runs. The pictures are
of the placed slice of run 004 and the placed top of run 007.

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
sign-off command. `make model` also needs Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench and mutants at both levels, the slice flow through global placement with the floorplan check, and the early sign-off of both levels |
| `make model` | Both Murphi models and their broken variants |
| `make slice-place`, `make top-place` | A level through placement |
| `make slice-final`, `make top-final` | A level through clock tree, routing, ECO, the final database and GDS |
| `make handoff` | GDS, LEF, Liberty a corner, netlist, SPEF a corner and the constraints of each mode, for both levels |
| `make signoff` | Both levels to GDS, then `signoff` on each and the hand-off views |
| `make static-checks`, `make static-selftest` | Flat timing, static drop, SLVT share, chain balance, utilization, aspect and channels on the final layouts, and each check failing on a bad case |
| `make gatesim`, `make gatesim-selftest` | Scan shift, four-state reset and MBIST on the final netlists, and each check failing on a broken netlist |

`build/` holds every result and is never committed. The top's stages read the
slice's views, which `make` writes from the slice's final database, so a build
from a clean checkout runs the slice to GDS before the top starts.
`make signoff`, the own checks on the final files and the hand-off have not
been run yet.
