# Casablanca-ZTS

`zts` is the depth-tile prefetch and eviction scheduler of a GPU depth cache,
one block per render-output partition. It takes 64-bit tile-coverage records
from the coarse rasterizer, looks up four tiles a cycle in a four-bank tag
store, fetches missing compressed tiles from L2 over a credited request
channel, writes back dirty victims, and hands one tile-ready token per record
to the depth test in coverage order. It is one flat block in ASAP7 with 13
SRAM macros, clocked at 875 MHz (`clk`) with a 400 MHz AHB-Lite port
(`hclk`).

This is release 1.4 of the block, made by run flow-17 (the route stage and
`make finish` on the build of release run flow-15, whose stages before
routing it kept, and the rest of `make signoff` after it; its flow files
are those of commit 2964e9e, its route stage partly by hand as
`runs/flow-17.rst` says). `signoff run` gives **SIGNOFF PASS** with 28
checks passed, and every project check passes, the product's three
manufacturability rules included (clock trunks on M6 and M7 only: 0
shapes below M6, 328 in release 1.3). Every view of the hand-off is built
and read back. Releases 1.0 (run flow-11), 1.1 (run flow-13), 1.2 (run
flow-14) and 1.3 (run flow-15) are superseded.

![Routed layout of release 1.4](doc/images/zts_routed.png)

The picture is the routed layout of run flow-17 (made by `make images`).
The placed design of the same run, with the flops coloured by unit, is
`doc/images/zts_placed.png`.

## Targets and results

The table gives each target against the figure of release run flow-17.
Timing through the macros rests on their typical-only views and is an
estimate.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Hit lookups per cycle | 4.0 | 4.000 | bench `test=workload` in the sign-off run |
| Hit latency | at most 8 cycles | 8 | bench `test=workload` in the sign-off run |
| Miss sectors per cycle per 64 entries | at least 0.625 | 0.627 (0.4703 at 48 entries) | bench `test=workload` in the sign-off run |
| Tracker entries | 48 to 96 | 48 | RTL parameter |
| Coverage | 90% of lines and branches | lines 99.5%, branches 99.4% | `signoff run` |
| Setup, 875 MHz, 5% OCV, func | WNS at least 0 at every corner | +26.1 ps at SS, +130 ps at TT, +191 ps at FF | `signoff run` |
| Setup, scan shift | WNS at least 0 | +487 ps at SS, +668 ps at TT, +767 ps at FF | `signoff run` |
| Hold, func and shift | at least 0 at every corner | +14.9 ps at SS, +12.3 ps at TT, +8.5 ps at FF | `signoff run` |
| Slew, capacitance, fanout | within Liberty | 0 pins over (worst slew 300.6 ps of 320 at FF) | `signoff run` |
| Clock-pin slew | at most 60 ps at TT | 43.8 ps | `signoff run` |
| Skew in the core domain | at most 80 ps at each corner | 72.3 ps at SS, 60.2 ps at TT, 54.9 ps at FF | `make check-clocks` (sign-off's extraction) |
| Port registers | within 25 ps of their mean | 13.7 ps at SS, 12.5 ps at TT, 12.3 ps at FF | `make check-clocks` (sign-off's extraction) |
| Placed instances | about 50,000 (plan) | 80,962 | `signoff run` |
| Die area | 30,400 to 30,430 um2 | 30,423 um2 (212.598 x 143.100 um) | `signoff run` |
| Utilization | 52% at the start | 52.0% at the start, 59.0% final | `make check-size` |
| SLVT share | at most 25% of cells | 10.6% | `make check-size` |
| Router violations, DRC, LVS | none | 0 router violations; DRC 0 markers in the judged rules (54,991 in rules that stock blocks also break); LVS pass | `signoff run` |
| Manufacturability rules | no violation | padding 0, reserved tracks 0, clock trunks 0 | `make check-rules` |
| Static IR drop | at most 2% per rail | 0.84% VDD, 0.76% VSS | `signoff run` |
| Power at 875 MHz, workload | reported | 79.92 mW | `signoff run` |
| Scan | full scan, shift at 100 MHz | 9 chains, 12,364 flops, 0 wrong bits | `make scan-shift` |

The sign-off run gave SIGNOFF PASS: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The
worst setup path is the depth-test port `dt_token_ready` into
`u_release.out0[23]` (+26.1 ps at SS), and the worst hold path a bank-1
register into the write data of its memory `u_bank1.u_way23` at FF
(+8.5 ps; +9.6 ps in release 1.3, +0.25 ps in release 1.2, before the
ECO rounds read the port budgets after the extraction and gave the
endpoints under 10 ps a buffer of their own).

The last item to close was the clock-trunk rule of the product: trunks on
M6 and M7 only, apart from the via stack at each pin. The detailed router
takes no layer range for a single net, and routed with the other nets it
stepped trunks down to M5 and M4 wherever a run on M6 changed track (5,480
shapes in release 1.1). The flow routes the trunks first, alone, with M2
to M5 blocked outside a 0.9 um window round each of their pins, and holds
them as fixed metal while the other nets are routed (`flow/trunk_route.py`,
`runs/flow-14.rst`). Later passes route the strays again, a set at a time
whose strays keep out of each other's room, with each of M2 to M5 open
only where the stray's own stack metal stood, and stop their router at 20
iterations; the ECO rounds make such passes for the trunks they touch, and
the hold's release keeps the trunks' guides so that they can
(`runs/flow-15.rst`, `runs/flow-17.rst`). In release 1.4 no trunk shape
lies below M6 away from its pins (328 shapes on 26 nets in release 1.3):
the route stage left 990 shapes on 18 nets, the first ECO round 35 on one
net, and the second round's pass routed that net cleanly. Nearly all the
strays were on the trees of the release unit's 32 window clock gates,
whose registers each spread over most of the unit, so that 32 trees of
the same span overlap (`runs/flow-16.rst`, section 2).

Release 1.1 closed the rest after release 1.0 (`runs/flow-13.rst`): the ECO
round repairs setup by sizing only, a second ECO round repairs by sizing on
the sign-off extraction of the first round's routed result, and the
project's clock check reads the SPEF of `signoff run --only parasitics`,
since OpenROAD's extraction reaches the timer only through a SPEF file.

The RTL is frozen at commit c1ec103 (the Casablanca-ZTS specification,
section 12). The runs that made the figures are in `runs/`, with the
release run in `runs/flow-17.rst`. The integration notes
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
| `make cts groute route eco eco2 finish` | Clock tree, routing (clock trunks first), two ECO rounds each on the sign-off extraction of the layout before it, fill and GDS |
| `make flow-checks` | The project's own checks on the final layout: scan shift, rules, skew (on sign-off's extraction, `make final-parasitics`), size |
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
| `flow/` | The flow's Tcl library, the trunk routing in Python, and settings |
| `scripts/` | The project's own checks, the hand-off views and their read-backs |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, review, models, verification |
| `runs/` | Table of runs and a record of each run that decided something |

The design is one flat level, so flat timing across a hierarchy does not
apply.
