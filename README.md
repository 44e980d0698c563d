# Casablanca-ZTS

`zts` is the depth-tile prefetch and eviction scheduler of a GPU depth cache,
one block per render-output partition. It takes 64-bit tile-coverage records
from the coarse rasterizer, looks up four tiles a cycle in a four-bank tag
store, fetches missing compressed tiles from L2 over a credited request
channel, writes back dirty victims, and hands one tile-ready token per record
to the depth test in coverage order. It is one flat block in ASAP7 with 13
SRAM macros, clocked at 875 MHz (`clk`) with a 400 MHz AHB-Lite port
(`hclk`).

This is release 1.0 of the block, made by run flow-11 (`make signoff` on a
clean clone; its flow files are those of commit 089d7be). The block is
**not signed off**: sign-off's setup and slew checks and three of the
project's own checks are still open, as listed below. Every view of the
hand-off is built and read back.

![Routed layout of release 1.0](doc/images/zts_routed.png)

The picture is the routed layout of run flow-11 (made by `make images`).
The placed design of the same run, with the flops coloured by unit, is
`doc/images/zts_placed.png`.

## Targets and results

The table gives each target against the figure of release run flow-11,
unless another run is named. Timing through the macros rests on their
typical-only views and is an estimate.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Hit lookups per cycle | 4.0 | 4.000 | bench `test=workload` in the sign-off run |
| Hit latency | at most 8 cycles | 8 | bench `test=workload` in the sign-off run |
| Miss sectors per cycle per 64 entries | at least 0.625 | 0.627 (0.4703 at 48 entries) | bench `test=workload` in the sign-off run |
| Tracker entries | 48 to 96 | 48 | RTL parameter |
| Coverage | 90% of lines and branches | lines 99.5%, branches 99.4% | `signoff run` |
| Setup, 875 MHz, 5% OCV, func | WNS at least 0 at every corner | **-45.2 ps at SS** (8 endpoints), +121 ps at TT, +179 ps at FF | `signoff run` |
| Setup, scan shift | WNS at least 0 | +487 ps at SS | `signoff run` |
| Hold, func and shift | at least 0 at every corner | +29 ps at SS, +18 ps at TT, +0.8 ps at FF | `signoff run` |
| Slew, capacitance, fanout | within Liberty | **8 pins over 320 ps** (the `test_mode` net) | `signoff run` |
| Clock-pin slew | at most 60 ps at TT | 42.5 ps | `signoff run` |
| Skew in the core domain | at most 80 ps at each corner | **87.9 ps at SS**, 67.2 ps at TT, 55.0 ps at FF | `make check-clocks` |
| Port registers | within 25 ps of their mean | **27.4 ps at SS**, 20.6 ps at TT, 16.6 ps at FF | `make check-clocks` |
| Placed instances | about 50,000 (plan) | 85,474 | `signoff run` |
| Die area | 30,400 to 30,430 um2 | 30,423 um2 (212.598 x 143.100 um) | `signoff run` |
| Utilization | 52% at the start | 52.0% at the start, 60.7% final | `make check-size` |
| SLVT share | at most 25% of cells | 10.0% | `make check-size` |
| Router violations, DRC, LVS | none | 0 router violations; DRC 0 markers in the judged rules (55,272 in 16 rules that stock blocks also break, on 66 of 330 windows); LVS pass | `signoff run` |
| Manufacturability rules | no violation | padding 0, reserved tracks 0, **clock trunks 4,845 shapes below M6** | `make check-rules` |
| Static IR drop | at most 2% per rail | 0.84% VDD, 0.76% VSS | `signoff run` |
| Power at 875 MHz, workload | reported | 79.95 mW | `signoff run` |
| Scan | full scan, shift at 100 MHz | 9 chains, 12,364 flops, 0 wrong bits | `make scan-shift` |

The sign-off run gave SIGNOFF FAIL with 23 checks passed. Its `clocks`,
`ir` and `drc` checks failed only on rows of `signoff/pending` that no
longer matched a miss, which were then removed. `slack` and `electrical`
stay open:

- Setup at SS, -45.2 ps on 8 clock-gate enables of the tracker. The ECO
  round read +25.2 ps after its repair, and the routing of the changed nets
  lost the rest.
- Slew on the `test_mode` net (26 loads, no buffer), which every mode holds
  constant, so no repair step saw it.
- In the project's checks: clock trunks, core skew and port-register spread
  at SS, and 57 clock buffers left without loads by the leaf split.

Run flow-12 then made the ECO round again on the release's routed layout,
with `test_mode` freed for slew repair, the unloaded buffers removed and
hold repaired to 5 ps instead of 20 ps (commit 7812fc4, whose earlier
stages are those of the release). The slew misses and unloaded buffers
are gone, but setup read -56.8 ps on the same path and two port paths
missed hold by 0.28 ps, so the release stays flow-11. `signoff/pending`
holds the misses of flow-12, which `make signoff` on the current commit
rebuilds, with their causes (`runs/flow-12.rst`).

The RTL is frozen at commit c1ec103 (the Casablanca-ZTS specification,
section 12). The runs that made the figures are in `runs/`, with the
release run in `runs/flow-11.rst`. The integration notes
(`doc/integration.rst`) describe the hand-off.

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
| `make flow-checks-fails` | Each of those checks on its bad case |
| `make signoff` | The whole flow from a clean build, the project's checks with their bad cases, `signoff run` in full and the hand-off |
| `make handoff` | The hand-off views from the final layout into `build/handoff`, each read back |
| `make handoff-check-fails` | Each read-back of the hand-off run on its bad input |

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
| `scripts/` | The project's own checks, the hand-off views and their read-backs |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, review, models, verification |
| `runs/` | Table of runs and a record of each run that decided something |

The design is one flat level, so flat timing across a hierarchy does not
apply.
