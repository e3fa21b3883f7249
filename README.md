# Edgero-PME

Edgero-PME is the batched page-move engine of a CXL tiered memory expander.
Host software hands it rings of 128-bit descriptors over AHB-Lite; the engine
fetches them, holds back any page that shares a page number with a page in
flight, copies each 4 KB page as 64 line reads and 64 line writes through
credit-based memory ports, and reports every finished page to the CXL
controller over a 64-bit commit channel. It is one flat level,
`edgero_pme`, on ASAP7 at 1.125 GHz (889 ps), with seven kit SRAMs, three
asynchronous clocks and four regional clock gates behind a planned eng_clk
trunk, in a 5:1 strip between the CXL controller (north) and the memory
fabric (south).

![routed layout](runs/layout.png)

The picture is the routed layout of the first full pass (`make signoff`
from a clean clone at f4cdb82, resumed at 26480c1; `runs/first_pass.rst`):
wiring on M2 to M7, each layer in a colour of its own, the seven SRAMs in
grey, and the eng_clk trunk in red. From west to east: the
register band and the upright descriptor store, the scoreboard pair at the
north, the window, and the four staging banks along the south edge.

## Targets and results

The targets come from the customer's requirements and the locked limits in
`signoff/edgero_pme.limits.toml`. A figure names the run that gave it.
"Pass 1" is the first full pass, `make signoff` from a clean clone at
f4cdb82, resumed at 26480c1 after its ECO round stopped
(`runs/first_pass.rst`); its sign-off is the last complete one.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| eng_clk setup at SS (889 ps, OCV, 27 ps uncertainty) | slack >= 0, routed | -112.4 ps (217 endpoints), with the ECO repair off; the repair's trial on that database: 0.0 ps on estimates | pass 1 sign-off; `runs/first_pass.rst` |
| Hold in func, SS, TT and FF | slack >= 0 | -26.9 ps at FF (161 endpoints), -3.7 ps at TT; the repair's trial: +10.0 ps at FF on estimates | pass 1 sign-off |
| Hold in shift | slack >= 0 | -222.8 ps at SS (90 endpoints); output hold -100.8 ps (101 ports) | pass 1 sign-off |
| Placed setup at SS, trial netlist | about -45 ps | -4.6 ps (TNS -0.005 ns), ideal clocks | `runs/place_drain_search.rst`, 592eb79 |
| Throughput, eight bank queues | at most 131 cycles a page | 128 cycles a page | bench `test=workload`, pass 1 sign-off at f4cdb82 |
| Tier swaps, chains, hot destinations | reported | 152.9, 135.6, 124.9 cycles a page | bench, pass 1 sign-off |
| Commit latency | 6 eng_clk + 5 cxl_clk cycles (10,334 ps) | 6,488 ps (bench) | bench `test=latency`, pass 1 sign-off |
| Cells | about 50,000 (`WINDOW_ENTRIES` 24 to 48) | 65,141 after synthesis at 24 entries | pass 1 sign-off (`synth_cells`) |
| Outline | 5:1 at 54% starting utilization | 5:1 (430.65 x 86.13 um core) at 45.1% | `make check-floorplan` on pass 1's final database |
| SLVT share | at most 32% of cells | 2.4% (1,618 of 67,207 logic cells) | pass 1 final database |
| Routing | M1 to M7, power on M8 and M9; no overflow; clean | signal on M2 to M7; global route overflow 0; router violations 0; DRC and LVS checks pass | `runs/first_pass.rst`, pass 1 sign-off |
| eng_clk insertion and skew, extracted | 350 ps and 80 ps at SS and FF | 476.4 ps and 117.8 ps at SS, 329.6 ps and 123.0 ps at FF | trunk report, pass 1 final database |
| eng_clk taps and port registers | taps within 15 ps, port registers within 20 ps | taps 8.7 ps; port registers 117.8 ps; sign-off port skew 83.1 ps against 44.45 | trunk report and sign-off, pass 1 |
| Gated share of eng_clk flops | at least 85% | 95.2% (10,930 of 11,480) | trunk report, pass 1 |
| Scan | 16 + 1 + 1 chains by location; shift passes | 18 chains, 716 to 717 engine flops; shift simulation of the final netlist 18 of 18 | `make signoff`, pass 1 |
| Reset | no control output unknown after reset | passes on RTL, synthesized and final netlists (four-state, Icarus) | `make signoff`, pass 1; `make test` |
| Static IR drop | 3% per rail | not run: the power check cannot run on the netlist's split ports | pass 1 sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | pass 1 sign-off |
| Line and branch coverage | 90% | 100% and 100% | pass 1 sign-off; `make test` |
| Protocol models | no error, covers reached | 1.94 and 4.81 million states, no error | `make model`, 04d1cec |

## What is closed and what is open

The design is not signed off. Pass 1's sign-off ended `SIGNOFF FAIL`:
10 checks passed, 13 failed only because `signoff/pending` still listed
them from before routing, and the rest failed on the misses below. With
the pending list settled, the same final database was signed off again
with `--record` (2b2693d, in the pass 1 build): `SIGNOFF OPEN`, 22 checks
passed (DRC, LVS, equivalence, crossings, routing, grid, macros, bench,
coverage and mutants among them), and gatesim, power, ir, slack, clocks
and electrical open, each failing item under its row in
`signoff/pending`. Its figures are in `runs/signoff.csv`, written by
`signoff run --record`.

Closed: the specification (`doc/`), the two Murphi models, the reference
model, the RTL at full size, frozen at 592eb79 (`runs/rtl_freeze.rst`),
the self-checking testbench, mutants and coverage in CI, constraints for
both modes, and a flow that goes from a clean checkout to GDS and the
hand-off views (`make signoff`: about 160 minutes on 8 threads, over
pass 1's two stops, 93 of them in routing).

Open:

- Gate-level simulation, power and IR drop: synthesis splits the ports into
  one escaped port per bit, which the flow's scripts expect, so sign-off
  cannot build the bench on either netlist.
- Hold in shift mode: the crossings into the synchronizers' first stages
  and the `cmt_*` and `scan_out[16]` outputs; the ECO round repairs hold
  in func only.
- `scan_en` has no buffer tree (slew up to 715 ns at its 11,859 pins). The
  ECO round has a tree script, kept off until its nets route
  (`flow/eco.tcl`).
- The eng_clk tree: insertion 476.4 ps against 350, skew 123.0 ps against
  80, port registers 117.8 ps apart against 20, and a clock slew of
  160.6 ps at the write-data port registers. The tree stage balances on
  placement estimates.
- The trunk keeps the least width at double spacing, because the kit's
  deck refuses double-width M6 and M7 wires.
- Starting utilization is 45.1% against 54%: the descriptor store must
  stand upright, which sets the height of the 5:1 core.
- The cell count is 30% above the estimate of 50,000 at the smallest
  window that the plan allows.
- The ECO round's repair: it was off in pass 1. With it on (pass 2, at
  f58bd21) the repair reached 0.0 ps setup at SS and +10.0 ps hold at FF
  on estimates, but the round's detailed route stopped after 78 minutes on
  a pin without access point (DRT-1231), so pass 1's setup and func hold
  misses stand.

Weaknesses found and not yet closed: five surviving mutants whose effect
the interface leaves free (slot choice, write order, status freshness;
argued in `tests/cases/README.rst`), and a read-back drop fault of the
scoreboard that the two-state simulator cannot show, because it turns the
model's unknown read data into a fixed value.

## RTL freeze

The RTL is frozen at commit 592eb79 (`runs/rtl_freeze.rst`): 100% of
lines and branches covered, with no exclusion, and coverage runs in CI.
Every later change to `rtl/` must name the report, review finding or
failing test that calls for it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the three kit SRAM macros |
| `tb/`, `model/`, `tests/cases/` | testbenches, reference model, test inputs |
| `murphi/` | protocol models of the messages and the window pipeline |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | one Yosys or OpenROAD script per stage, settings in `flow/config.tcl` |
| `scripts/` | the project's own checks: floorplan and scan targets, trunk report, scan shift and reset simulations |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `doc/` | interface, design and unit specifications, design review, integration notes |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only `SIGNOFF PASS` signs the design off. The project's own checks
(`scripts/`) judge only what `signoff` does not: the floorplan and scan
targets, the eng_clk trunk figures and gated share, the scan shift of
every chain and the four-state reset simulation. It also needs
Verilator 5, Icarus Verilog, Yosys 0.69 with `read_slang`, OpenROAD,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), read where they lie. `make model` needs
Rumur (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench and coverage, mutants, the flow through placement with the early sign-off and the floorplan checks, and the four-state reset simulation |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff run` in both modes at both corners and the project's own checks on the final database; it records its runtime in `build/edgero_pme/signoff_time.txt` |
| `make place`, `route`, `final`, `views` | the flow up to a stage, into `build/edgero_pme/` |
| `make trunk-report` | insertion, skew, tap balance and gated share of eng_clk |
| `make layout-image` | the routed layout picture, `runs/layout.png` |
| `make early` | `signoff run --early` on the placed database |
| `make model` | both Murphi models |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
