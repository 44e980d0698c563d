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

The picture is the placed design of run flow-08 (made by `make
placed-image`): macros in light grey, gates in dark grey, and flops coloured
by unit (release yellow, tracker red, hazard orange, banks 0 and 1 blue,
banks 2 and 3 light blue, metadata purple, ingress green, control pink). The
routed layout of the same run is `doc/images/zts_routed.png` (`make
images`).

## Targets and results

The table gives each target against the latest measured figure and the run
that measured it. Timing through the macros rests on their typical-only
views and is an estimate.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Hit lookups per cycle | 4.0 | 4.000 | bench `test=workload`, RTL of c1ec103 |
| Hit latency | at most 8 cycles | 8 | bench `test=workload`, RTL of c1ec103 |
| Miss sectors per cycle per 64 entries | at least 0.625 | 0.627 (0.4703 at 48 entries) | bench `test=workload`, RTL of c1ec103 |
| Tracker entries | 48 to 96 | 48 | RTL parameter |
| Coverage | 90% of lines and branches | lines 99.5%, branches 99.4% | `signoff run`, flow-08 |
| Setup, 875 MHz, 5% OCV, func | WNS at least 0 at every corner | -3.0 ps at SS (one endpoint), +121 ps at TT, +184 ps at FF | `signoff run`, flow-08 |
| Hold, func and shift | at least 0 at every corner | +36 ps at SS, +20 ps at TT, +6 ps at FF, both modes | `signoff run`, flow-08 |
| Skew in the core domain | at most 80 ps at each corner | 110.2 ps at SS, 66.4 ps at FF | `make check-clocks`, flow-08 |
| Port registers | within 25 ps of their mean | 28.6 ps at SS, 17.7 ps at FF | `make check-clocks`, flow-08 |
| Synthesized cells | about 50,000 (plan) | 74,739, with 12,364 flops | flow-07 |
| Placed instances | about 50,000 (plan) | 91,375 | flow-08 |
| Utilization | 52% at the start | 52.0% at the start, 61.1% final | flow-08 |
| SLVT share | at most 25% of cells | 9.3% | `make check-size`, flow-08 |
| Router violations, DRC, LVS | none | 0 router violations; DRC 125 markers of 2 rules; LVS pass | `signoff run`, flow-08 |
| Manufacturability rules | no violation | padding 0, reserved tracks 0, clock trunks 4,548 shapes below M6 | `make check-rules`, flow-08 |
| Static IR drop | at most 2% per rail | 2.33% VDD, 2.35% VSS | `signoff run`, flow-08 |
| Power at 875 MHz, workload | reported | 79.96 mW | `signoff run`, flow-08 |

The design is not signed off. The first full pass (run flow-08) ended
SIGNOFF FAIL with 23 checks passed: setup missed by 3 ps on one endpoint,
25 scan-enable pins and 3 clock pins over their slew limits, IR drop over
2%, two DRC rules on the upper metals, and, in the project's own checks, the
clock trunks, core skew and port-register spread. Each miss stands with its
figure in `signoff/pending`.

The RTL is frozen at commit c1ec103 (the Casablanca-ZTS specification,
section 12). The runs that made the figures are in `runs/`, with the full
pass in `runs/flow-08.rst`.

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
| `make cts groute route eco finish` | Clock tree, routing, the ECO round on the sign-off extraction, fill and GDS |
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
