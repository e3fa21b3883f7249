# Edgero-PME

Edgero-PME is the batched page-move engine of a CXL tiered memory expander.
Host software hands it rings of 128-bit descriptors over AHB-Lite; the engine
fetches them, holds back any page that shares a page number with a page in
flight, copies each 4 KB page as 64 line reads and 64 line writes through
credit-based memory ports, and reports every finished page to the CXL
controller over a 64-bit commit channel. It is one flat level,
`edgero_pme`, on ASAP7 at 1.125 GHz (889 ps), with seven kit SRAMs, three
asynchronous clocks and four regional clock gates, in a 5:1 strip between the
CXL controller (north) and the memory fabric (south).

![placed layout](runs/place.png)

The density picture above is that of the placement at 35575ff
(`runs/place_late.rst`): west
region with the upright descriptor store and the scoreboard pair, the
window in the middle, the four staging banks and their two channels in the
east half.

## Targets and results

The targets come from the customer's requirements and the locked limits in
`signoff/edgero_pme.limits.toml`. A figure names the run that gave it.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| eng_clk setup at SS (889 ps, OCV, 27 ps uncertainty) | slack >= 0 routed; about -45 ps placed | -77.2 ps placed, ideal clocks (TNS -4.8 ns) | `runs/place_late.rst`, c94591a |
| Hold at SS | slack >= 0 | +17.1 ps placed, ideal clocks (FF not run) | `runs/place_late.rst`, c94591a |
| Throughput, eight bank queues | at most 131 cycles a page | 128 cycles a page | bench `test=workload`, c94591a |
| Tier swaps, chains, hot destinations | reported | 152.9, 135.6, 124.9 cycles a page | bench, c94591a |
| Commit latency | 6 eng_clk + 5 cxl_clk cycles (10,334 ps) | 6,488 ps | bench `test=latency`, 35575ff |
| Cells | about 50,000 (`WINDOW_ENTRIES` 24 to 48) | 63,840 at 24 entries (57,110 without buffers) | `runs/window_entries.rst`, `make synth` at c94591a |
| Outline | 5:1 at 54% starting utilization | 5:1 (430.65 x 86.13 um) at 44.7% | `make floorplan` at c94591a |
| SLVT share | at most 32% of cells | 4 cells (0.0%) placed | `runs/place_late.rst` |
| Routing layers | M1 to M7, power on M8 and M9 | set in `flow/config.tcl`; not routed | |
| eng_clk insertion and skew | 350 ps and 80 ps at SS and FF | not built | |
| Gated share of eng_clk flops | at least 85% | not measured | |
| Static IR drop | 3% per rail | not run | |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | `signoff --only mutants`, 35575ff |
| Line and branch coverage | 90% | 100% and 100% | `signoff --only coverage`, 35575ff |
| Protocol models | no error, covers reached | 1.94 and 4.81 million states, no error | `make model`, 04d1cec |

## What is closed and what is open

The design is not signed off. What has landed is the trial netlist: the
specification (`doc/`), the two Murphi models, the reference model, the
whole RTL at full size, the self-checking testbench with its twelve runs,
constraints for both modes and the flow through placement on a designed
floorplan. `signoff run --only lock,design,bench,mutants,coverage` passes,
and so does the early sign-off of the placed database.

Open, each with its figure in `signoff/pending`:

- Placed setup slack at SS is -77.2 ps, on the start of the staging drain
  search, against the bar of about -45 ps for the trial netlist.
- Starting utilization is 44.7% against 54%. The descriptor store cannot be
  routed turned a quarter (`runs/desc_store_trial.rst`), so it stands
  upright and sets the height of the 5:1 core.
- The cell count is 28% above the estimate of 50,000 at the smallest window
  that the plan allows.
- Nothing downstream of placement exists yet: scan stitching, the eng_clk
  trunk and regional trees, routing, GDS, the full sign-off in both modes,
  the trunk report, the scan shift and four-state reset simulations, and
  IR drop. Figures that rest on the SRAMs' typical-only views are
  estimates.

Weaknesses found and not yet closed: five surviving mutants whose effect
the interface leaves free (slot choice, write order, status freshness;
argued in `tests/cases/README.rst`), and a read-back drop fault
of the scoreboard that the two-state simulator cannot show, because it
turns the model's unknown read data into a fixed value.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the three kit SRAM macros |
| `tb/`, `model/`, `tests/cases/` | top-level testbench, reference model, test inputs |
| `murphi/` | protocol models of the messages and the window pipeline |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | one Yosys or OpenROAD script per stage, settings in `flow/config.tcl` |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration, locked limits, pending misses |
| `doc/` | interface, design and unit specifications, design review |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only `SIGNOFF PASS` signs the design off. It also needs Verilator 5,
Yosys 0.69 with `read_slang`, OpenROAD, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), read where they lie.
`make model` needs Rumur (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off of lock, design and bench, mutants, and the flow through global placement with the early sign-off and the floorplan checks |
| `make place` | synthesis, scan replacement, floorplan, power grid and placement into `build/edgero_pme/` |
| `make early` | `signoff run --early` on the placed database |
| `make model` | both Murphi models |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.
