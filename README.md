# Casablanca-ZTS

`zts` is the depth-tile prefetch and eviction scheduler of a GPU depth cache,
one block per render-output partition. It takes 64-bit tile-coverage records
from the coarse rasterizer, looks up four tiles a cycle in a four-bank tag
store, fetches missing compressed tiles from L2 over a credited request
channel, writes back dirty victims, and hands one tile-ready token per record
to the depth test in coverage order. It is one flat block in ASAP7 with 13
SRAM macros, clocked at 875 MHz (`clk`) with a 400 MHz AHB-Lite port
(`hclk`).

This is release 2.2 of the block, made by run flow-24: one
`make signoff FLOW_THREADS=14` from a clean checkout of commit b853005 with
an empty build, whose layout equals that of run flow-23. It is not signed
off. `signoff run` passes 27 checks and fails one item, rule V7.M7.EN.1 of
the DRC deck, whose 14 markers are an artifact of the deck's windows
(below) and stand as a `tool:` row in `signoff/pending`, which
`signoff run` reads as open (SIGNOFF OPEN). Every project check on the
layout passes, the product's clock-trunk rule included, and every view of
the hand-off is built and read back, so `make signoff` exits 0. Earlier
releases are superseded (`runs/runs.rst`).

The flow in this checkout is release 2.2's. Against release 2.1 (run
flow-20) it moves a split leaf's buffer to the centre of the registers it
keeps in the clock tree stage; the first ECO round puts any buffer that
its own leaf split moved back where it stood; each ECO round calls the
detailed router once a session, for at most 20 iterations, and when the
router stops on pins without access or ends with 1 to 100 markers,
routes again in a new session the database with the wires round them
taken out, up to five sessions; and global routing and the ECO rounds put
M3 to M5 keep-outs beside each run of three or more unused memory pins
(`runs/flow-23.rst`, section 1). Its hand-off SDCs name the four memory
masters to the clock arrival procedure of the machine's `sdc.tcl` (below).

![Routed layout of release 2.2](doc/images/zts_routed.png)

The picture is the routed layout of run flow-23, drawn by `make images`,
which is also run flow-24's: the two runs' final netlists are the same
file, their GDS differ only in dates, and every stage's report is equal.
The placed design of the same run, with the flops coloured by unit, is
`doc/images/zts_placed.png`.

## Targets and results

The table gives each target against the figure of release run flow-24.
Timing through the macros rests on their typical-only views and is an
estimate.

| Target | Goal | Measured | Source |
|---|---|---|---|
| Hit lookups per cycle | 4.0 | 4.000 | bench `test=workload` in the sign-off run |
| Hit latency | at most 8 cycles | 8 | bench `test=workload` in the sign-off run |
| Miss sectors per cycle | 0.469 at 48 entries (0.625 scaled to 64) | 0.4703 (0.627 scaled to 64) | bench `test=workload` in the sign-off run |
| Tracker entries | 48 to 96 build and work | 48 | RTL parameter |
| Coverage | 90% of lines and branches | lines 99.5%, branches 99.4% | `signoff run` |
| Setup, 875 MHz, 5% OCV, func | WNS at least 0 at every corner | +26.7 ps at SS, +138 ps at TT, +197 ps at FF | `signoff run` |
| Setup, scan shift | WNS at least 0 | +519 ps at SS, +716 ps at TT, +825 ps at FF | `signoff run` |
| Hold, func and shift | at least 0 at every corner | +18.4 ps at SS, +13.2 ps at TT, +10.0 ps at FF | `signoff run` |
| Slew, capacitance, fanout | within Liberty | 0 pins over (worst slew 287.3 ps of 320 at SS) | `signoff run` |
| Clock-pin slew | at most 60 ps at TT | 45.6 ps | `signoff run` |
| Skew in the core domain | at most 80 ps at each corner | 73.8 ps at SS, 60.7 ps at TT, 54.7 ps at FF | `make check-clocks` (sign-off's extraction) |
| Port registers | within 25 ps of their mean | 14.8 ps at SS, 11.8 ps at TT, 11.0 ps at FF | `make check-clocks` (sign-off's extraction) |
| Placed instances | about 50,000 (plan) | 80,964 | `signoff run` |
| Outline | 3:2; die area 32,350 to 32,370 um2 | 220.320 x 146.880 um die, 1.500 to 1; 32,360.6 um2 | `make check-floorplan`; die area `signoff run` |
| Utilization | 52% as placement starts, with full scan | 52.05% as placement starts (scan flops and taps in), 55.8% final | `make check-floorplan`, `make check-size` |
| SLVT share | at most 25% of cells | 9.1% | `make check-size` |
| Router violations, DRC, LVS | none | 0 router violations; LVS pass; DRC: 14 markers of rule V7.M7.EN.1 in the deck's windows, 0 on the whole layout (`make check-drc-rule`), 0 in the other judged rules (59,010 in rules that stock blocks also break) | `signoff run` |
| Manufacturability rules | no violation | padding 0, reserved tracks 0, clock trunks 0 | `make check-rules` |
| Static IR drop | at most 2% per rail | 0.84% VDD, 0.79% VSS | `signoff run` |
| Power at 875 MHz, workload | reported | 81.47 mW | `signoff run` |
| Scan | full scan, shift at 100 MHz | 9 chains, 12,375 flops, 0 wrong bits | `make scan-shift` |
| Hand-off views | each read back against the block | abstract, netlist (both modes) and Liberty SS/TT/FF pass; netlist hold at SS 18.405 ps, equal to sign-off's | `make handoff` |

The worst setup path is `u_hazard.state[2]` into `u_hazard.scan_dirty`
(+26.7 ps at SS), and the worst hold path a scan hop between two dirty
flops of tag bank 1 at FF (+10.0 ps).

Sign-off's DRC runs its deck on windows of the GDS. All 14 markers of
rule V7.M7.EN.1 lie on a V7 cut of a supply via stack (M5 to M8) that a
window's edge crosses: the window holds part of the stack's cuts, and the
top or bottom cut it keeps has no M7 beyond it. The same rule of the kit's
deck, run flat on the whole final GDS (`make check-drc-rule`, in
`make flow-checks` from commit 945b151), finds 0 markers, and fails
on a layout made of such a cut-out (`tests/cases/drc_rule_bad.py`).
`signoff` 1.6d read the same 14 markers in the sign-off runs of flow-20,
flow-23 and flow-24, and again when run with `--only drc` on release 2.0's
layout.

The product's clock-trunk rule (trunks on M6 and M7 only, apart from the
via stack at each pin) is met by routing the trunks first, alone, with M2
to M5 blocked outside a 0.9 um window round each of their pins, and
holding them as fixed metal while the other nets are routed
(`flow/trunk_route.py`). Later passes route the strays again, a set at a
time whose strays keep out of each other's room, with each of M2 to M5
open only where the stray's own stack metal stood; the ECO rounds make
such passes for the trunks they touch, and the passes go on while a
trunk is without its wire. The tree stage moves a split leaf's buffer to
the centre of the registers it keeps, so that the trunks into such
buffers do not all climb over one column of them. In flow-23 and flow-24
the route stage left no trunk below M6 after seven passes, and the ECO
rounds' passes none after three and one (`runs/flow-23.rst`, section 2);
release 2.1 missed the rule on one trunk (`runs/flow-20.rst`, section 3).

The hand-off SDC is the project's SDC, whose port budgets count from a
reference register that `at_mean_arrival` of the machine's `sdc.tcl`
chooses nearest the mean clock arrival, with the memories left out. That
procedure finds the memories only through an OpenROAD database, so the
hand-off SDCs name the four memory masters to it when no such database is
loaded (`scripts/handoff_manifest.py`), and the netlist read-back in
OpenSTA's `sta` then chooses sign-off's register. Without them, `sta`
read hold at SS 1.437 ps below sign-off's in run flow-23
(`runs/flow-23.rst`, section 6).

The RTL is frozen at commit c1ec103 and changed once since, at commit
91c7036, so that a completion one cycle ahead of its request is dropped
and counted as stale (the Casablanca-ZTS specification, section 12). The
runs that made the figures are in `runs/`, with the release run in
`runs/flow-24.rst`. The integration notes (`doc/integration.rst`) describe
the hand-off.

## Building and testing

The project needs the `signoff` command (the sign-off tool of this machine),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (platform asap7), Yosys,
Verilator, Icarus Verilog and Python 3. Rumur is needed only for `make model`.

The test command, run by CI on every landing, is:

    make ci

It runs `signoff run signoff/zts.toml --only lock,design,bench,coverage,mutants`
and the four-state reset simulation with its bad case, and beside them the
flow through placement with `signoff run --early` on the placed database and
the floorplan check with its bad case. It takes 15 to 20 minutes on 15 cores.
Other targets:

| Target | What it does |
|---|---|
| `make bench` | The testbench's twelve runs on the RTL, outside signoff |
| `make model` | The Murphi protocol models (outside CI) |
| `make synth floorplan place` | Flow stages, each saving a database in `build/flow` |
| `make cts groute route eco eco2 finish` | Clock tree, routing (clock trunks first), two ECO rounds each on the sign-off extraction of the layout before it, fill and GDS |
| `make flow-checks` | The project's own checks on the final layout: scan shift, rules, skew (on sign-off's extraction, `make final-parasitics`), size |
| `make flow-checks-fails` | Each of those checks on its bad case |
| `make signoff` | The whole flow from a clean build, the project's checks with their bad cases, `signoff run` in full and the hand-off; the release runs as `make signoff FLOW_THREADS=14` (3 hours 17 minutes on 15 cores in run flow-24) |
| `make handoff` | The hand-off views from the final layout into `build/handoff`, each read back |
| `make check-drc-rule` | DRC rule V7.M7.EN.1 of the kit's deck, flat on the whole final GDS (in `make flow-checks`) |
| `make handoff-check-fails` | Each read-back of the hand-off run on its bad input |

`build/` may be a link to a folder elsewhere. Every stage reruns when the
content of its inputs changes, the thread count included, so later targets
on a build take the `FLOW_THREADS` that the build was made with.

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
