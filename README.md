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

The picture is the routed layout of release 1.3 (`runs/release_1_3.rst`,
section 11): wiring on M2 to M7, each layer in a colour of its own, the
seven SRAMs in grey, and the eng_clk trunk and its tap branches in red.
From west to east: the register band and the upright descriptor store,
the scoreboard pair at the north, the window, and the four staging banks
along the south edge.

## 1. Release 1.3

Release 1.3 is commit ded292f, whose records follow in later commits.
Its database is the mend build (`runs/release_1_3.rst`, section 11).
`make views THREADS=8` in a clean
clone at 095c5bf with an empty build folder made every stage up to
global route. The same command in a clean clone at 61b03e1, whose RTL,
constraints and flow equal 095c5bf's, took those stages up by their
content stamps and made the detailed route (0 violations), the ECO stage,
the final stage and the views. On the extracted wires the routed layout
met setup, hold, slew, capacitance and clock slew at SS and FF, so the ECO
stage passed it on with no round.

Release 1.3 holds the RTL with the descriptor store's write register and
the mends of five defects (section 4). Its flow gives every SRAM clock pin
a buffer of its own, keeps the tree's drivers beside their taps, times
clock slew at TT in the ECO round, constrains every output to the cells'
320 ps transition limit, places the port buffers of pins under the
staging banks over their pins, and keeps 25 ps of setup and 12 ps of hold
margin in the global-route repair. Its FF timing model is a hold view.

`signoff run --record` at ded292f on that build ended `SIGNOFF OPEN`:
28 checks passed, and only the goals are open, on the die-area row of
`signoff/pending`. Slack in both modes at SS, TT and FF, clocks,
crossings, DRC, LVS, equivalence, gate-level simulation, IR drop, the
bench, coverage and mutants passed. The project's own checks of `make
signoff`, run one by one on the same build, all passed: the trunk report
(every target met), the views' read-back, scan shift, the reset
simulation and the floorplan checks (81 passed, the starting
utilization open on its pending row), and every broken case was refused.
`make signoff` was not run as one command on this build.
`signoff run --release` was not run, since its bars allow nothing open.
The design is not signed off while the die-area goal stands open.

Earlier releases are recorded in `runs/release_1_2.rst`,
`runs/release_1_1.rst` and `runs/release_1_0.rst`.

## 2. Targets and results

The targets are the specification's, and the locked limits stand in
`signoff/edgero_pme.limits.toml`. A figure names the run that gave it.
"Release 1.3" is the mend build's final database, signed off by
`signoff run --record` at ded292f, with the project's own checks of
`make signoff` run one by one on the same build (`runs/release_1_3.rst`,
section 11). Figures of earlier releases are in their records.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| eng_clk setup at SS (889 ps, OCV, 27 ps uncertainty) | slack >= 0, routed | +7.1 ps (`u_fetch.cand_descriptor[19]` into `u_window.admit_match[5]`) | release 1.3 sign-off, ded292f |
| Hold in func, SS, TT and FF | slack >= 0, and 5 ps kept for flat timing | +24.8 ps at SS, +9.6 ps at TT, +1.4 ps at FF (`scan_in[13]` into a scan input); the 5 ps kept for flat timing is missed at FF | release 1.3 sign-off |
| Hold and output hold in shift | slack >= 0 | +23.3 ps at SS, +9.8 ps at TT, +1.7 ps at FF; output hold met | release 1.3 sign-off |
| Throughput, eight bank queues | at most 131 cycles a page | 128 cycles a page | bench `test=workload`, release 1.3 sign-off |
| Tier swaps, chains, hot destinations | reported | 147.2, 135.5, 133.8 cycles a page | bench, release 1.3 sign-off |
| Commit latency | at most 10,334 ps (6 eng_clk + 5 cxl_clk cycles) | 6,357 ps | bench `test=latency`, release 1.3 sign-off |
| Cells | about 50,000 (`WINDOW_ENTRIES` 24 to 48) | 65,971 after synthesis at 24 entries | release 1.3 sign-off |
| Die area | at most 32,000 um2 | 38,212.8 um2 (5:1, 432.81 x 88.29 um) | release 1.3 sign-off |
| Outline | 5:1 at 54% starting utilization | 5:1 (430.65 x 86.13 um core) at 45.3% | `make check-floorplan`, release 1.3 |
| Routing | M1 to M7, power on M8 and M9; no overflow; clean | signal on M2 to M7, 599,828 um; global route overflow 0; router violations 0; DRC and LVS checks pass | release 1.3 |
| eng_clk insertion and skew, extracted | 350 ps and 80 ps at SS and FF | 338.8 ps and 39.9 ps at SS, 221.1 ps and 29.2 ps at FF | `doc/trunk_report.rst`, release 1.3 |
| eng_clk taps and port registers | taps within 25 ps, port registers within 40 ps (derived from the skew and port skew targets, design specification section 6.1); sign-off port skew 44.45 ps | taps 13.4 ps; port registers 32.4 ps at SS, 27.3 ps at FF; sign-off port skew 16.8 ps at SS (0 of 685 port registers over) | trunk report and sign-off, release 1.3 |
| Gated share of eng_clk flops | at least 85% | 95.2% (11,067 of 11,620) | trunk report, release 1.3 |
| cxl_clk and fab_clk insertion | reported | cxl_clk 312.2 ps, fab_clk 318.5 ps at SS (192.1 and 197.4 ps at FF), brought to eng_clk's mean for shift | `doc/trunk_report.rst`, release 1.3 |
| Clock slew | 60 ps at TT | met, worst 30.7 ps (0 of 12,005 pins over) | release 1.3 sign-off |
| Signal slew and capacitance | 0.32 ns | met, worst 0.315 ns at SS (`u_stage.return_data[123]` SI) | release 1.3 sign-off |
| Power | reported | 93.3 mW at TT, estimate on the typical-only SRAM views | release 1.3 sign-off |
| Static IR drop | 3% per rail | 2.32% on VDD, 2.38% on VSS, fed at 16 pads a rail (integration notes, section 5) | release 1.3 sign-off |
| Hand-off views | read back within 2% of the final database | 41 of 41 items: every output's clock-to-output (latest at SS, earliest at FF) within 0.1% and transition within 1.7%, all 708 input holds equal to the database's; the FF model with the latest arrivals is refused | `make check-views`, release 1.3 |
| Gate-level simulation | bench passes on the netlists | passes on the synthesized and final netlists (24 of 24 items) | release 1.3 sign-off |
| Scan | 16 + 1 + 1 chains by location; shift passes | 18 chains, 11,964 scan flops; shift simulation of the final netlist 18 of 18, broken chains refused | `make scan-shift`, release 1.3 |
| Reset | no control output unknown after reset | passes on RTL and final netlist (four-state, Icarus) | `make reset-sim`, release 1.3 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20. The two survivors that can break a rule are caught in RTL simulation by probes of an extra bench, which the mutants check cannot count (`tests/cases/README.rst`, section 4) | release 1.3 sign-off |
| SLVT share of cells | at most 32% | 3.1% (2,252 of 73,400) on the final database | `make check-floorplan`, release 1.3 |
| Line and branch coverage | 90% | 100% and 100% (no line or branch left uncovered) by the bench of `design.json`, with one exclusion (the `LOST` clear's last step, reached only from an unknown power-up count) | release 1.3 sign-off; `make test` |
| Protocol models | no error, covers reached | 1.94 and 4.81 million states, no error | `make model`, 04d1cec |

## 3. What is closed and what is open

Closed: the specification (`doc/`), the two Murphi models, the reference
model, the RTL at full size, the self-checking testbench, mutants and
coverage in CI, constraints for both modes, and the flow from a clean
checkout to GDS and the hand-off views. In release 1.3, setup and hold in
every mode and corner (with only 1.4 ps of hold at FF, as the weaknesses
below say), clock slew, the static IR drop, signal slew and capacitance,
routing, DRC, LVS, equivalence, crossings, gate-level simulation and power
pass: every sign-off check but the die-area goal. The eng_clk trunk meets
its insertion, skew, tap, port-register and gated-share targets.
`doc/trunk_report.rst` and `doc/integration.rst` give the top the clock
figures, feed points and views of release 1.3.

Open, each a row of `signoff/pending` with its figure:

- Die area and starting utilization: the descriptor store must stand
  upright, which sets the height of the 5:1 core.
- The trunk keeps the least width at double spacing, because the kit's
  deck refuses double-width M6 and M7 wires.

Weaknesses:

- Hold at FF is +1.4 ps in func and +1.7 ps in shift, less than the 5 ps
  that the block keeps for flat timing at the top, which can read a
  block's hold 4 to 6 ps worse than the block alone. Global route left
  +10.1 ps, and the routed wires took 8.6 ps of it. An ECO round for hold
  costs about a full detailed route on this die and was not run.
- The ECO route's restart after a pin without an access point (DRT-1231)
  takes every non-clock signal wire off and routes again from the guides.
  Release 1.3 needed no ECO round, so that path has not run on this
  design.
- The register block reads the fab reset synchronizer's first stage to
  tell an AHB address phase sampled while `fab_rst_n` was low from one
  sampled at the first edge after its rise, and `ahb_hreadyout` depends on
  that stage, which has a whole `fab_clk` cycle to settle. The crossings
  check refuses a first stage that feeds more than the second, so
  `fab_rst_n` into its own synchronizer is listed under scheme `other`
  with that reason and is printed as not verified.
- The bench does not judge the port valids at the first clock edge of
  power-up: a random start can hold a reset synchronizer's output high
  already, and the simulators' edge-triggered models of the port flops'
  asynchronous set first act at that edge. Every edge of a later reset is
  judged. The last step of the `LOST` clear, which only an unknown
  power-up count reaches, is excluded from coverage.
- The two mutants that can break a rule are caught only by probes in an
  extra bench, which the mutants check does not count.
- The timing models' output tables are the timer's own figures at their
  loads, so the read-back checks how they were written and interpolated,
  not the extraction under them. The FF model is a hold view (earliest
  clock-to-output), so a top that checks setup at FF against it is
  optimistic by the spread between the latest and earliest arrival,
  6.1 to 54.3 ps at 10 fF on release 1.2's database and not measured on
  release 1.3's. Hold at SS against the SS model is optimistic by a
  spread that was not measured.

## 4. RTL freeze

The RTL is frozen at commit 592eb79 (`runs/rtl_freeze.rst`): 100% of
lines and branches covered, with no exclusion, and coverage runs in CI.
Every later change to `rtl/` must name the report, review finding or
failing test that calls for it. Three have been made, each listed with its
reason in `runs/rtl_freeze.rst`: the descriptor store's write register
(4dc22d7), for the eng_clk insertion miss at the store's clock pin; the
mends of five defects (0d30456, 20013a7), each with a test that failed
before it: port valids standing at the first edge of an asynchronously
asserted reset, a descriptor read waiting for a credit that stopped every
line read, AHB accesses around the release of `fab_rst_n`, the status
snapshot reloaded during a reset, and the `LOST` Gray bus cleared in one
step; and the staging unit's occupied-slot count (095c5bf), for the
timing of the issue path. Coverage stays at 100% with one exclusion,
the last step of the `LOST` clear, which only an unknown power-up count
reaches.

## 5. Layout of the repository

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
| `views/` | the LEF and Liberty models of release 1.3, as generated |
| `doc/` | interface, design and unit specifications, design review, integration notes, trunk report |
| `runs/` | run table, run records, trial scripts, layout pictures |

The trial scripts and patches in `runs/` serve their records only. They
stay outside the build, `make` and CI, and run at the commits given in the
following table.

| Script | Record | Runs at |
|---|---|---|
| `runs/desc_store_trial.tcl`, `runs/desc_store_trial.py` | `runs/desc_store_trial.rst` | b40da41 |
| `runs/ir_grid_trial.tcl` | `runs/ir_grid.rst` | a94318d |
| `runs/pin_buffer_trial.patch` (to `flow/eco.tcl`) | `runs/release_1_2.rst`, section 4 | 90c9aed |
| `runs/store_clock_trial.tcl` | `runs/release_1_2.rst`, section 5 | cae9965 |

## 6. Tools

The project needs the machine's `signoff` command, which is its sign-off;
only `SIGNOFF PASS` signs the design off. The project's own checks
(`scripts/`) judge only what `signoff` does not: the floorplan and scan
targets, the eng_clk trunk figures and gated share, the scan shift of
every chain, the four-state reset simulation and the read-back of the
hand-off views. It also needs Verilator 5, Icarus Verilog, Yosys 0.69
with `read_slang`, OpenROAD, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), read where they lie.
`make model` needs Rumur (Debian package `rumur`).

## 7. Commands

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off of lock, design, bench and coverage, mutants, the flow through placement with the early sign-off and the floorplan checks, the four-state reset simulation, and the refusals of the broken cases |
| `make signoff` | everything from a clean checkout to GDS and the views, then `signoff run` in both modes at three corners and the project's own checks on the final database; it records its runtime in `build/edgero_pme/signoff_time.txt` |
| `make place`, `global-route`, `route`, `eco`, `final`, `views` | the flow up to a stage, into `build/edgero_pme/` |
| `make trunk-report`, `trunk-report-doc` | insertion, skew, tap balance and gated share of eng_clk; the account for the top in `doc/trunk_report.rst` |
| `make check-views` | the hand-off views read back against the final database |
| `make layout-image` | the routed layout picture, `runs/layout.png` |
| `make early` | `signoff run --early` on the placed database |
| `make model` | both Murphi models |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
