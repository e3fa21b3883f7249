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

The picture is the routed layout of release 1.1 (`runs/release_1_1.rst`):
wiring on M2 to M7, each layer in a colour of its own, the seven SRAMs in
grey, and the eng_clk trunk and its tap branches in red. From west to
east: the register band and the upright descriptor store, the scoreboard
pair at the north, the window, and the four staging banks along the south
edge.

## 1. Release 1.2

Release 1.2 is commit cae9965. It keeps release 1.1's database (pass 4,
built by `make views THREADS=8` in a clean clone at d802ca2, up to
detailed routing, followed by the two ECO rounds of `flow/eco.tcl`;
`runs/release_1_1.rst`) and writes the hand-off timing models anew:
`write_timing_model` counted the constraints' output load twice and left
each port's net out, so `flow/views_timing.tcl` now reads the constraints
without output loads and times every output's clock-to-output and
transition tables again on the extracted wires, at each load of the
table. `make check-views` now judges every output arc, and passes 27 of
27 items (`runs/release_1_2.rst`). `make signoff` at cae9965, in a clean
clone with that build folder, reran no stage and ended `SIGNOFF OPEN`
(29 checks passed; only the goals open, on the die-area row of
`signoff/pending`); slack, clocks, record and rebuilt pass. Of the
project's own checks (34 minutes, status 1), only the trunk report
failed: its insertion target (352.4 ps against 350) and the plan's tap
and port-register budgets. The views' read-back, scan shift, reset
simulation and the floorplan checks passed, and every broken case was
refused. `signoff run --release` was not run: its bars allow nothing
open, and the die-area goal is open.
The design is not signed off: the misses of section 3 stand in
`signoff/pending`. Release 1.1 and 1.0 are in `runs/release_1_1.rst` and
`runs/release_1_0.rst`.

Release 1.3 is being built (`runs/release_1_3.rst`). Its changes have
landed: the descriptor store's write is registered (an RTL change after
the freeze, for the insertion miss), every SRAM clock pin has a buffer of
its own, the tree's drivers stay beside their taps and slow tree nets are
split, the ECO round times clock slew at TT, the outputs carry the 320 ps
transition limit and the port buffers of pins under the staging banks
are placed over their pins, the FF timing model is a hold view, and the
floorplan check counts the SLVT share. They were judged at the tree stage
and on global-route parasitics, and the release build is routed: 0
router violations, eng_clk insertion 333.8 ps and skew 38.9 ps at SS on
the extracted wires, worst clock pin slew 36.6 ps at TT, no output over
320 ps, setup -7.5 ps at SS and hold -0.9 ps at FF before the ECO rounds.
Its first ECO round stopped when the router found scan pins without
an access point (DRT-1231). The round's own remedy then failed on a name
fault, which is fixed in 42096b3. In the round's second run the remedy's
second attempt stopped on two other scan pins, so the remedy does not
converge on this die (`runs/release_1_3.rst`, section 10).

Since then the RTL has changed again, for five defects (section 4), and
neither release 1.2's database, views and sign-off nor release 1.3's
release build holds the mends. They are being rebuilt from an empty build
folder together with release 1.3's changes, with more setup and hold
margin in the global-route repair so that the routed layout needs no ECO
round, and with an ECO route that starts again from the guides after a
stop on a pin without an access point. This mend build reached global
route at 095c5bf with +24.3 ps of setup at SS, +10.1 ps of hold at FF and
no overflow (`runs/release_1_3.rst`, section 11). Its detailed route, ECO
rounds, final stage, views and sign-off have not been made, so the
layout figures below are release 1.2's and 1.1's unless a row names
release 1.3 or the mend build, and none of them is of the current RTL.

## 2. Targets and results

The targets are the specification's, and the locked limits stand in
`signoff/edgero_pme.limits.toml`. A figure names the run that gave it.
"Release 1.2" is release 1.1's database with the timing views of
cae9965, signed off by `make signoff` at cae9965 (`runs/release_1_2.rst`);
its sign-off figures equal release 1.1's, which are therefore named
below as release 1.1's. "Release 1.1" is pass 4 with the two ECO rounds
of `flow/eco.tcl`, signed off by `make signoff` at 26c25aa
(`runs/release_1_1.rst`). "Release 1.0"
is the flow of `make views THREADS=8` in a clean clone at d802ca2 with an
empty build folder, signed off at 2468d3e (`runs/release_1_0.rst`); "pass
3" and "pass 1" are the earlier full passes (`runs/closure_pass.rst`,
`runs/first_pass.rst`). Rows whose figure did not change name release 1.1
all the same, since its sign-off measured them again.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| eng_clk setup at SS (889 ps, OCV, 27 ps uncertainty) | slack >= 0, routed | +0.7 ps; release 1.0: +0.5 ps, pass 3: -4.1 ps, pass 1: -112.4 ps | release 1.1 sign-off, 26c25aa |
| Hold in func, SS, TT and FF | slack >= 0, and 5 ps kept for flat timing | +28.4 ps at SS, +16.6 ps at TT, +8.5 ps at FF (`scan_in[0]` into a scan input); release 1.0: -1.6 ps at FF | release 1.1 sign-off |
| Hold and output hold in shift | slack >= 0 | +28.4 ps at SS, +16.6 ps at TT, +8.9 ps at FF; output hold met; release 1.0: -2.5 ps at FF | release 1.1 sign-off |
| Throughput, eight bank queues | at most 131 cycles a page | 128 cycles a page | bench `test=workload`, `signoff run --only design,bench,coverage` at cb882bf |
| Tier swaps, chains, hot destinations | reported | 147.2, 135.5, 133.8 cycles a page; release 1.1: 152.9, 135.6, 124.9 | bench, cb882bf |
| Commit latency | at most 10,334 ps (6 eng_clk + 5 cxl_clk cycles) | 6,357 ps; release 1.1: 6,488 ps | bench `test=latency`, cb882bf |
| Cells | about 50,000 (`WINDOW_ENTRIES` 24 to 48) | 65,141 after synthesis at 24 entries; mend build 65,845 | release 1.1 sign-off; mend build synthesis, 095c5bf |
| Die area | at most 32,000 um2 | 38,212.8 um2 (5:1, 432.81 x 88.29 um) | release 1.1 sign-off |
| Outline | 5:1 at 54% starting utilization | 5:1 (430.65 x 86.13 um core) at 45.1% | `make check-floorplan`, release 1.1 |
| Routing | M1 to M7, power on M8 and M9; no overflow; clean | signal on M2 to M7, 596,558 um; global route overflow 0; router violations 0 after each ECO round; DRC and LVS checks pass | release 1.1 |
| eng_clk insertion and skew, extracted | 350 ps and 80 ps at SS and FF | 352.4 ps and 59.6 ps at SS, 238.2 ps and 53.4 ps at FF; release 1.0: 352.5 ps, pass 3: 362.7 ps, pass 1: 476.4 ps | `doc/trunk_report.rst`, release 1.1 |
| eng_clk taps and port registers | taps within 25 ps, port registers within 40 ps (derived from the skew and port skew targets, design specification section 6.1; the plan gave 15 and 20); sign-off port skew 44.45 ps | taps 24.4 ps; port registers 24.7 ps at SS, 20.5 ps at FF; sign-off port skew 17.1 ps; release 1.3 on global-route parasitics: taps 12.8 ps, port registers 31.1 ps | trunk report and sign-off, release 1.1; `runs/release_1_3.rst` |
| Gated share of eng_clk flops | at least 85% | 95.2% (10,930 of 11,480) | trunk report, release 1.1 |
| cxl_clk and fab_clk insertion | reported | cxl_clk 309.5 ps, fab_clk 304.0 ps at SS (190.3 and 187.0 ps at FF), brought to eng_clk's mean for shift | `doc/trunk_report.rst`, release 1.1 |
| Clock slew | 60 ps at TT | met, worst 58.8 ps (0 of 11,892 pins over); release 1.0: 75.0 ps on 20 pins, pass 3: 80.9 ps on 8 | release 1.1 sign-off |
| Signal slew and capacitance | 0.32 ns | met, worst 0.317 ns; pass 3: 0.378 ns on 73 pins | release 1.1 sign-off |
| Power | reported | 93.3 mW at TT, estimate on the typical-only SRAM views | release 1.1 sign-off |
| Static IR drop | 3% per rail | 2.36% on VDD, 2.06% on VSS, fed at 16 pads a rail (integration notes, section 5); pass 3: 23.1% and 9.6% | release 1.1 sign-off |
| Hand-off views | read back within 2% of the final database | every output's clock-to-output and transition within 0.1% and 1.7% (0 of 974 arcs over 2% at SS and FF), 27 of 27 items; release 1.1: 22 of 23, 462 of 740 memory output arcs over 2%. With the FF model as a hold view (earliest clock-to-output, d7520ed) on release 1.2's database: 41 of 41 items, earliest arcs within 0.1%, all 708 input holds equal to the database's; the model with the latest arrivals is refused | `make check-views`, release 1.2 |
| Gate-level simulation | bench passes on the netlists | passes on the synthesized and final netlists | release 1.1 sign-off |
| Scan | 16 + 1 + 1 chains by location; shift passes | 18 chains, 11,854 scan flops; shift simulation of the final netlist 18 of 18, broken chains refused | `make signoff`, release 1.1 |
| Reset | no control output unknown after reset | passes on RTL and final netlist (four-state, Icarus) | `make signoff`, release 1.1 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20, at cb882bf with the mends of issue 22, as at 93353b6 and in release 1.1. The two survivors that can break a rule are caught in RTL simulation by probes of an extra bench, which the mutants check cannot count (`tests/cases/README.rst`, section 4) | `signoff run --only mutants`, cb882bf |
| SLVT share of cells | at most 32% | 2.4% (1,791 of 73,106) on release 1.2's final database; 0.0% placed | `make check-floorplan`, 293e88b |
| Line and branch coverage | 90% | 100% and 100% by the bench of `design.json`, with one exclusion (the `LOST` clear's last step, reached only from an unknown power-up count) | `signoff run --only design,bench,coverage`, cb882bf; `make test` |
| Protocol models | no error, covers reached | 1.94 and 4.81 million states, no error | `make model`, 04d1cec |

## 3. What is closed and what is open

Closed: the specification (`doc/`), the two Murphi models, the reference
model, the RTL at full size, the self-checking testbench, mutants and
coverage in CI, constraints for both modes, the flow from a clean checkout
to GDS and the hand-off views with ECO rounds whose detailed routes each
ended clean on their first attempt, timing models whose output arcs are
timed on the extracted wires (release 1.2), and, in release 1.1, setup and hold
in every mode and corner (with 8.5 ps of hold kept at FF for flat timing), clock slew, the
static IR drop, signal slew and capacitance, routing, DRC, LVS,
equivalence, crossings, gate-level simulation and power: every sign-off
check but the die-area goal. `doc/trunk_report.rst` and
`doc/integration.rst` give the top the clock figures, feed points and
views of release 1.2 (release 1.1's database). The layout checks hold
for release 1.1's RTL; the current RTL (section 4) has passed the bench,
coverage, mutants and the four-state reset simulation, and the flow
through global route.

Open, each a row of `signoff/pending` with its figure:

- eng_clk insertion of 352.4 ps at SS against 350 on release 1.1's
  layout, on the descriptor store's clock pin alone (every other pin reads
  339.1 ps or less); its lateness was the setup margin of the store's
  write data (`runs/release_1_2.rst`, section 5). Release 1.3 registers
  the store's write and gives the pin a buffer of its own: on
  global-route parasitics at ec75f44 the insertion reads 350.2 ps against
  release 1.1's 379.6 there, with 422.9 ps of setup into the store
  (`runs/release_1_3.rst`). The tap and port-register spreads (24.4 and
  24.7 ps) meet the budgets that the specification now derives from the
  skew and port skew targets (25 and 40 ps).
- Die area and starting utilization: the descriptor store must stand
  upright, which sets the height of the 5:1 core.
- The trunk keeps the least width at double spacing, because the kit's
  deck refuses double-width M6 and M7 wires.

Not yet done: the mend build's detailed route, ECO rounds, final stage,
views and `make signoff`, and the records that follow them, so the
current RTL is not signed off in either mode; the views in `views/` and
the integration notes are release 1.2's, of the RTL before the mends. A
clean clone at a79f608 rebuilt every stage from an empty build folder to
global route identical byte for byte to release 1.3's release build. The
whole flow takes longer than one working session (about an hour and a
half to global route and about two hours of detailed routing), so `make`
keeps each finished ECO round and takes it up again on a run whose inputs
have the same content.

Weaknesses: the worst clock slew of release 1.1, 58.8 ps at TT, leaves
1.2 ps to the limit; release 1.3 builds the tree for 55 ps (42.9 ps on
global-route parasitics, 36.6 ps on the routed layout's extracted wires
before the ECO rounds) and its ECO round times clock slew at TT, but
neither is shown on a final layout yet. Release 1.1's ECO rounds
were run by hand with the recipe's commands; `make` then reran the ECO
stage from the routed database through its loop of rounds, at cae9965 on
8 threads, and wrote an `eco.odb` identical byte for byte to release
1.1's (`runs/release_1_2.rst`, section 8). The timing models' output
tables are the timer's own figures at their loads, so the read-back
checks how they were written and interpolated, not the extraction under
them. The FF model is now a hold view (earliest clock-to-output), so a top
that checks setup at FF against it is optimistic by 6.1 to 54.3 ps at
10 fF; hold at SS against the SS model is optimistic by a spread that was
not measured. Release 1.2's output `mem_wr_dat_data[135]` reads 325.7 ps
of transition at SS and 10 fF, over the cells' 320 ps limit, which
sign-off did not judge because the limit was in the cells' Liberty only
(`runs/release_1_3.rst`, section 5); the constraints now carry it on every
output. The two mutants that can break a rule are caught only by probes
in an extra bench, which the mutants check does not count.

Weaknesses of the mends: the register block reads the fab reset
synchronizer's first stage to tell an AHB address phase sampled while
`fab_rst_n` was low from one sampled at the first edge after its rise,
and `ahb_hreadyout` depends on that stage, which has a whole `fab_clk`
cycle to settle. The crossings check refuses a first stage that feeds
more than the second, so `fab_rst_n` into its own synchronizer is listed
under scheme `other` with that reason and is printed as not verified. The
bench does not judge the port valids at the first clock edge of
power-up: a random start can hold a reset synchronizer's output high
already, and the simulators' edge-triggered models of the port flops'
asynchronous set first act at that edge. Every edge of a later reset is
judged. The last step of the `LOST` clear, which only an unknown
power-up count reaches, is excluded from coverage.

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
| `views/` | the LEF and Liberty models of release 1.2, as generated |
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
