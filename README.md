# Casablanca-ZTS

`zts` is the depth-tile prefetch and eviction scheduler of a GPU depth cache,
one block per render-output partition. It takes 64-bit tile-coverage records
from the coarse rasterizer, looks up four tiles a cycle in a four-bank tag
store, fetches missing compressed tiles from L2 over a credited request
channel, writes back dirty victims, and hands one tile-ready token per record
to the depth test in coverage order. It is one flat block in ASAP7 with 13
SRAM macros, clocked at 875 MHz (`clk`) with a 400 MHz AHB-Lite port
(`hclk`).

![Placed floorplan](doc/images/zts_placed.png)

The picture is the placed design of run flow-06 (made by `make
placed-image`): macros in light grey, gates in dark grey, and flops coloured
by unit (release yellow, tracker red, hazard orange, banks 0 and 1 blue,
banks 2 and 3 light blue, metadata purple, ingress green, control pink).

## Targets and results

The table gives each target against the latest measured figure and the run
that measured it. Figures at placement use ideal clocks and the macros'
typical-only timing views, so they are estimates.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Hit lookups per cycle | 4.0 | 4.000 | bench `test=workload`, c1ec103 |
| Hit latency | at most 8 cycles | 8 | bench `test=workload`, c1ec103 |
| Miss sectors per cycle per 64 entries | at least 0.625 | 0.627 (0.4703 at 48 entries) | bench `test=workload`, c1ec103 |
| Tracker entries | 48 to 96 | 48 | RTL parameter |
| Bench, coverage, mutants | pass | pass; lines 99.5%, branches 99.4% | `signoff --only lock,design,bench,coverage,mutants`, 00a720e |
| Setup at SS, 875 MHz, 5% OCV | WNS at least 0 | +48.5 ps at placement | flow-06, 00a720e |
| Synthesized cells | about 45,000 to 49,000 (plan) | 73,638, with 12,364 flops | flow-06 |
| Placed instances | about 50,000 (plan) | 71,836 | flow-06 |
| Starting utilization | 52% | 52.0% (55.3% placed) | flow-06 |
| SLVT share | at most 25% of cells | 10.8% placed | flow-06 |
| Skew in the core domain | at most 80 ps | 46 ps at FF on placement parasitics, earlier RTL | flow-05 (clock tree) |
| Global route overflow | 0 | 0, earlier RTL | flow-05 |
| Detailed route, DRC, LVS, IR drop, power | clean, 2% | not reached | \- |
| Manufacturability rules | zero violations | not yet run on a routed database | \- |

The design is not signed off. The routed database, the full `signoff run`
and the project's own routed-layout checks are still to be done, and the
open items stand in `signoff/pending`. The runs that made the figures are in
`runs/`.

## Building and testing

The project needs the `signoff` command (the sign-off tool of this machine),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (platform asap7), Yosys,
Verilator, Icarus Verilog and Python 3. Rumur is needed only for `make model`.

The test command, run by CI on every landing, is:

    make ci

It runs `signoff run signoff/zts.toml --only lock,design,bench,coverage,mutants`
and the four-state reset simulation with its bad case, and beside them the
flow through placement with `signoff run --early` on the placed database and
the floorplan check with its bad case. It takes about 15 minutes on 15 cores.
Other targets:

| Target | What it does |
|---|---|
| `make bench` | The testbench's twelve runs on the RTL, outside signoff |
| `make model` | The Murphi protocol models (outside CI) |
| `make synth floorplan place` | Flow stages, each saving a database in `build/flow` |
| `make cts groute route finish` | Clock tree, routing and GDS |
| `make flow-checks` | The project's own checks on the final layout: scan shift, rules, skew, size |
| `make signoff` | The whole flow from a clean checkout, `signoff run` in full and the project's own checks |

`build/` may be a link to a folder elsewhere. Every stage reruns when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with SRAM, clock-gate and synchronizer wrappers |
| `models/` | Behavioural models of the SRAM macros |
| `tb/` | The self-checking testbench and its reference model |
| `model/` | Murphi models of the fill protocol and the lookup pipeline |
| `constraints/` | One SDC per mode (`func`, `shift`) |
| `flow/` | The flow's Tcl library and settings |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, review, models, verification |
| `runs/` | Table of runs and a record of each run that decided something |

The design is one flat level, so flat timing across a hierarchy does not
apply.
