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

The picture is the routed layout of pass 3 (`runs/closure_pass.rst`):
wiring on M2 to M7, each layer in a colour of its own, the seven SRAMs in
grey, and the eng_clk trunk and its tap branches in red. From west to
east: the register band and the upright descriptor store, the scoreboard
pair at the north, the window, and the four staging banks along the south
edge.

## Targets and results

The targets are the specification's, and the locked limits stand in
`signoff/edgero_pme.limits.toml`. A figure names the run that gave it.
"Pass 3" is `make signoff THREADS=8` in a clean clone, started at 081bf57
and taken on through 2d36a34 after three stopped stages
(`runs/closure_pass.rst`); "pass 1" is the first full pass
(`runs/first_pass.rst`).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| eng_clk setup at SS (889 ps, OCV, 27 ps uncertainty) | slack >= 0, routed | -4.1 ps (1 of 25,239 endpoints); pass 1: -112.4 ps (217) | pass 3 sign-off, 2d36a34 |
| Hold in func, SS, TT and FF | slack >= 0 | +1.2 ps at SS, -7.2 ps at TT, -11.8 ps at FF (2 endpoints, `scan_in[0]` into a scan input); pass 1: -26.9 ps at FF (161) | pass 3 sign-off |
| Hold and output hold in shift | slack >= 0 | +0.5 ps at SS, -7.3 ps at TT, -12.5 ps at FF, on the same path; output hold met; pass 1: -222.8 ps and -100.8 ps | pass 3 sign-off |
| Throughput, eight bank queues | at most 131 cycles a page | 128 cycles a page | bench `test=workload`, pass 3 sign-off |
| Tier swaps, chains, hot destinations | reported | 152.9, 135.6, 124.9 cycles a page | bench, pass 3 sign-off |
| Commit latency | at most 10,334 ps (6 eng_clk + 5 cxl_clk cycles) | 6,488 ps | bench `test=latency`, pass 3 sign-off |
| Cells | about 50,000 (`WINDOW_ENTRIES` 24 to 48) | 65,141 after synthesis at 24 entries, 69,054 placed | pass 3 sign-off |
| Die area | at most 32,000 um2 | 38,212.8 um2 (5:1, 432.81 x 88.29 um) | pass 3 sign-off |
| Outline | 5:1 at 54% starting utilization | 5:1 (430.65 x 86.13 um core) at 45.1% | `make check-floorplan`, pass 3 |
| Routing | M1 to M7, power on M8 and M9; no overflow; clean | signal on M2 to M7, 596,888 um; global route overflow 0; router violations 0; DRC and LVS checks pass | pass 3 |
| eng_clk insertion and skew, extracted | 350 ps and 80 ps at SS and FF | 362.7 ps and 63.3 ps at SS, 241.3 ps and 55.3 ps at FF; pass 1: 476.4 ps and 133.3 ps | `doc/trunk_report.rst`, pass 3 |
| eng_clk taps and port registers | taps within 15 ps, port registers within 20 ps; sign-off port skew 44.45 ps | taps 26.2 ps; port registers 25.5 ps at SS, 19.9 ps at FF; sign-off port skew passes | trunk report and sign-off, pass 3 |
| Gated share of eng_clk flops | at least 85% | 95.2% (10,930 of 11,480) | trunk report, pass 3 |
| cxl_clk and fab_clk insertion | reported | 310.6 ps and 291.3 ps at SS, brought to eng_clk's for shift | `doc/trunk_report.rst`, pass 3 |
| Clock slew | 60 ps at TT | 80.9 ps on 8 pins (the enable registers' clock pins); pass 1: 160.6 ps on 111 | pass 3 sign-off |
| Signal slew | 0.32 ns | 0.378 ns on 38 to 73 data pins; `scan_en` has its tree (pass 1: 715 ns on 11,859 pins) | pass 3 sign-off |
| Power | reported | 97.3 mW (clock 19.2 mW, leakage 1.0 mW), estimate on the typical-only SRAM views | pass 3 sign-off |
| Static IR drop | 3% per rail | 23.1% on VDD, 9.6% on VSS, fed at the top's 16 points a rail | pass 3 sign-off |
| Gate-level simulation | bench passes on the netlists | passes on the synthesized and final netlists | pass 3 sign-off |
| Scan | 16 + 1 + 1 chains by location; shift passes | 18 chains, 716 to 717 engine flops; shift simulation of the final netlist 18 of 18 | `make signoff`, pass 3 |
| Reset | no control output unknown after reset | passes on RTL and final netlist (four-state, Icarus) | `make signoff`, pass 3 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | pass 3 sign-off |
| Line and branch coverage | 90% | 100% and 100% | pass 3 sign-off; `make test` |
| Protocol models | no error, covers reached | 1.94 and 4.81 million states, no error | `make model`, 04d1cec |

## What is closed and what is open

The design is not signed off. Pass 3's sign-off (`make signoff` on the
routed database, with the ECO round's repair left out, section 6 of
`runs/closure_pass.rst`) ended `SIGNOFF FAIL`: 21 checks passed, and it
failed four checks only because `signoff/pending` still held rows that
now pass (gatesim, power, shift output hold, port skew), and `record`
because its figures moved from pass 1's. Run again on the same database
with the settled pending list and `--record` (at 7a30dfd's pending list,
in the pass 3 build), it ended `SIGNOFF OPEN`: 23 checks passed, among
them DRC, LVS, equivalence (with the gate copies), crossings, routing,
grid, macros, bench, gate-level simulation, power, coverage and mutants,
and ir, slack, clocks, electrical and goals are open. `runs/signoff.csv`
holds its figures. The misses are listed in `signoff/pending`, each with
its figure:

- Setup at SS by 4.1 ps on one path, and hold by 7 to 12 ps at TT and FF
  on one input path (`scan_in[0]` into a scan input) in both modes. The
  ECO round repaired them on extracted parasitics (SS +3.1 ps, FF hold
  +10.0 ps on its estimates), but its detailed route was stopped by the
  out-of-memory killer while the sign-off ran beside it, so it is not
  shown to finish.
- Static IR drop: 23.1% on VDD and 9.6% on VSS from the top's feed points,
  against 3%. Pass 1 fed every strap and could not run the check; the
  grid over the staging banks is the first suspect and is not traced.
- The eng_clk insertion, 362.7 ps at SS against 350, and tap balance,
  26.2 ps against 15 (33 taps along the whole strip for the gate copies).
- Clock slew at the enable registers (80.9 ps at TT against 60) and data
  slew on up to 73 pins (0.378 ns against 0.32).
- Die area and starting utilization: the descriptor store must stand
  upright, which sets the height of the 5:1 core.
- The trunk keeps the least width at double spacing, because the kit's
  deck refuses double-width M6 and M7 wires.

Closed: the specification (`doc/`), the two Murphi models, the reference
model, the RTL at full size, the self-checking testbench, mutants and
coverage in CI, constraints for both modes, vector ports through the
flow, the scan_en tree, the clock gate copies (review rows U1 to U9 in
`doc/design_review.rst`), repair on global-route parasitics, the shift
balance of the three clocks, and a flow that goes from a clean checkout to
GDS and the hand-off views. `doc/trunk_report.rst` gives the top the clock
figures of pass 3. Release 1.0 is not made.

## RTL freeze

The RTL is frozen at commit 592eb79 (`runs/rtl_freeze.rst`): 100% of
lines and branches covered, with no exclusion, and coverage runs in CI.
Every later change to `rtl/` must name the report, review finding or
failing test that calls for it. None has been made since.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the three kit SRAM macros |
| `tb/`, `model/`, `tests/cases/` | testbenches, reference model, test inputs and broken cases of the project's own checks |
| `murphi/` | protocol models of the messages and the window pipeline |
| `constraints/` | one SDC per sign-off mode (`func`, `shift`), and the flow's own (`flow.sdc`, func with scan_en free) |
| `flow/` | one Yosys or OpenROAD script per stage, settings in `flow/config.tcl` |
| `scripts/` | the project's own checks: floorplan and scan targets, trunk report, scan shift and reset simulations, hand-off views |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `doc/` | interface, design and unit specifications, design review, integration notes, trunk report |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only `SIGNOFF PASS` signs the design off. The project's own checks
(`scripts/`) judge only what `signoff` does not: the floorplan and scan
targets, the eng_clk trunk figures and gated share, the scan shift of
every chain, the four-state reset simulation and the read-back of the
hand-off views. It also needs Verilator 5, Icarus Verilog, Yosys 0.69
with `read_slang`, OpenROAD, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), read where they lie.
`make model` needs Rumur (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench and coverage, mutants, the flow through placement with the early sign-off and the floorplan checks, the four-state reset simulation, and the refusals of the broken cases |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff run` in both modes at three corners and the project's own checks on the final database; it records its runtime in `build/edgero_pme/signoff_time.txt` |
| `make place`, `global-route`, `route`, `final`, `views` | the flow up to a stage, into `build/edgero_pme/` |
| `make trunk-report`, `trunk-report-doc` | insertion, skew, tap balance and gated share of eng_clk; the account for the top in `doc/trunk_report.rst` |
| `make check-views` | the hand-off views read back against the final database |
| `make layout-image` | the routed layout picture, `runs/layout.png` |
| `make early` | `signoff run --early` on the placed database |
| `make model` | both Murphi models |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
