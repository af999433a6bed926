# Anabranch-DFP

Anabranch-DFP is a float-glass distortion processor in IHP SG13G2. It takes
the 1,024-pixel lines of a line-scan camera that views a fringe screen through
the moving glass ribbon, demodulates the fringes (carrier mixer, symmetric
FIR, CORDIC), subtracts a stored no-glass reference phase, unwraps the phase
along the line and from the line above, and returns maps of refractive power
and distortion, decimated 2x2, on a 16-bit bus. The core runs at 115 MHz,
one pixel a cycle, with eight SRAM macros, in a 72-pad die.

![Routed chip](runs/layout_final.png)

The routed chip (run 12): three rows of 512x64 macros, the logic bands between
them, the clock trunks on the upper layers, and the pad ring.

**Status: not signed off.** The chip is built from RTL to a routed,
density-filled GDS with seal ring by `make gds`. In sign-off run 12 every
check that finished passed on the design in every mode at the slow, typical
and fast corners; the kit's DRC decks had not finished when the session
stopped, so there is no verdict and no recorded row yet. `signoff/pending`
lists what is open. The RTL is frozen: later RTL changes need a reason from
a report, a review or a failing test.

## Targets

The table gives each target of the specification against the latest figure
and the run that measured it. Run records are in `runs/`. Figures of run 12
are from the sign-off command on the final database with extracted
parasitics, or from the project's own scripts on that database.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput (`line_cycles`) | at most 1,056 | 1,024 | 11 (bench `workload`, `throughput`); bench passes in 12 |
| Cells (logic, no pads or macros) | about 32,000 planned, 64,000 ceiling | 40,406 at `FIR_TAPS` = 8 (synthesis); 52,704 placed cells at the end | 01, 12 |
| Setup, every mode, slow corner | met | met: clk_core +0.79 ns (flow report) | 12 |
| Hold, every mode and corner | met | met | 12 |
| clk_core insertion from the pad | at most 3.5 ns | 2.82 ns from the pad's output (slow, extracted) | 12 (`clock_tree_check.sh`) |
| Skew in each domain and shift group | at most 0.6 ns | 0.41 ns in a domain, 0.19 ns in a group (slow) | 12 (`clock_tree_check.sh`) |
| Clock pin slew | at most 150 ps (typical) | met | 12 |
| Slew and load at every pin | the kit's and the macros' limits | met | 12 |
| Flops on one shift edge | at most 30% | 23.6% | 12 (`shift_edges.tcl`) |
| Scan chains | 6, lengths within 2% | 829 to 830 flops (0.12%), all shift intact | 12 (`scan_shift_sim.sh`) |
| Stagger outputs with SDF (review R5) | one edge a period | 0 violations, every chain intact, both corners | 12 (`stagger_gate_sim.sh`) |
| BIST on the final netlist (review R8) | map FIFO fault found at every cam_clk phase | 5 of 5 phases, clean run passes | 12 (`bist_gate_sim.sh`) |
| Four-state reset simulation | no unknown output | none unknown | 12 (`reset_x_sim.sh`) |
| Gate-level bench on the final netlist | passes from every start | passes | 12 |
| Hold-buffer area | under 8% of cell area | 2.01% | 12 (`hold_buffers.tcl`) |
| Static IR drop, function | at most 1.6% | 0.28% (VDD), 0.22% (VSS) | 12 |
| Static IR drop, shift | at most 1.6% | 0.16% (VDD), 0.15% (VSS) at 44.1 mW | 12 (`signoff/dfp_shift.toml`) |
| Utilization at the floorplan | 53% | 53.2% (62.0% with the tree and repairs) | 02, 12 |
| Die | at least 2.48 x 2.64 mm | 2.487 x 2.651 mm | 02 |
| Bench on the RTL | every run passes | 16 of 16 items | 12 |
| Mutants | 85% of all, 70% in control | 29 of 30, 16 of 20 | 11; passes in 12 |
| Coverage (lines, branches) | 90% | 99.4%, 99.1% | 11; passes in 12 |
| Synchronizers and crossings | clean | clean | 12 |
| Routing, antennas, grid | clean | clean | 12 |
| LVS | clean | clean | 12 |
| DRC | clean | run 11: two Metal5 minimum-area markers on the clock trunk, the rest clean; run 12: the deck that found them logged 0, two decks unfinished, no verdict | 11, 12 |

## Running

The test command, which continuous integration runs, is

    make ci

It checks the reference model and the committed test cases, runs the unit
testbenches and the sign-off command's function checks on the RTL (`lock`,
`design`, `bench`, `mutants`, `coverage`), synthesizes and places the chip,
holds the placed design to the floorplan and scan targets
(`scripts/check_floorplan.tcl`), runs that check once more on a bad copy of
the placed database (a synchronizer's first stage rewired into a lockup
latch, `tests/cases/sync_ahead_of_latch.tcl`) and expects it to fail, and
runs `signoff run --early` on the placed database. Other targets:

| Target | What it does |
| --- | --- |
| `make place` | synthesis, floorplan, scan replacement, power grid, placement, scan stitching |
| `make gds` | clock trees, global and detailed routing, the post-route ECO, fill, GDS with seal ring and density fill |
| `make signoff` | `make gds`, then the full sign-off run, the shift power and IR run, and the own scripts |
| `make own-checks` | the project's own scripts on a database (`OWN_CHECK_DB=...`) |
| `make check-floorplan` | the floorplan and scan check |
| `make check-floorplan-fault` | the floorplan and scan check on a bad input, expected to fail its synchronizer item |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make model-check` | model self-test, test cases and sine table up to date |
| `make cases` | regenerate the test cases for the current `FIR_TAPS` |
| `make scan-ports` | regenerate `signoff/scan_ports.toml` from the flow's chain file |

Build output goes to `build/`. Another build folder can be given with
`FLOW_OUT=...`, and the sign-off configuration then takes
`-D results=FOLDER/results`. The back end runs at 8 threads; results repeat
at that count.

The project's own scripts, which `make own-checks` runs, cover what the
sign-off command does not:

| Script | What it checks |
| --- | --- |
| `scripts/scan_port_offsets.py --check` | the listed scan port registers match the chain file |
| `scripts/scan_shift_sim.sh` | a pattern through every chain comes out after exactly its length |
| `scripts/reset_x_sim.sh` | no control output is unknown after reset (Icarus, four-state) |
| `scripts/shift_edges.tcl` | scan flops on one shift edge |
| `scripts/hold_buffers.tcl` | hold-buffer area |
| `scripts/clock_tree_check.sh` | insertion, skew per domain and shift group, shift edges, both corners |
| `scripts/bist_gate_sim.sh` | BIST on the final netlist at five cam_clk phases with a map FIFO fault |
| `scripts/stagger_gate_sim.sh` | stagger outputs with SDF through capture, shift and capture |

## Tools

The flow needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU Make, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the chip, one module per file; `dfp_chip` is the top |
| `tb/` | self-checking testbench and SRAM models with fault injection |
| `model/` | bit-exact reference model, test-case and sine-table generators |
| `tests/cases/` | generated test cases (camera stream, reference, expected maps) |
| `flow/` | synthesis settings, constraints by mode, the flow's own stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, data path arithmetic, design review |
| `runs/` | run table and records |

## Open items

`signoff/pending` lists what is open after run 12:

- DRC: run 11 found two Metal5 minimum-area markers on two clock trunk
  nets, which the post-route ECO's router had changed. The ECO now puts
  the trunk wires back (run 12: one trunk net changed and put back), and run
  12's routing check finds no minimum-area violation; the kit deck that
  found them logged 0 in run 12, but two other decks had not finished when
  the session stopped, so the command gave no DRC verdict.
- `runs/signoff.csv` has no row: the command writes it only with
  `--record` on a full run (`make signoff SIGNOFF_FLAGS=--record`), and run
  12 stopped before its end.
- The post-route ECO's router changes clock trunk nets on which no cell
  changed (at the trunk buffers' pins). Why is not known; the ECO keeps the
  trunk wires aside and puts them back, which is a workaround.
- `make signoff` has not yet run in one piece from a fresh clone: run 11
  built from an empty build folder, run 12 from the scan stitch on, and the
  sign-off runs were started by hand.

## RTL freeze

The RTL was frozen with run 10. One change came after it, with the failing
test that called for it: the clock gates open while `rst_n` is low
(`rtl/clock_gate.sv`), because the gate-level bench on run 10's final
netlist failed from random start seed 2 at reset release (the map FIFO
model: port B enabled within a cycle of a B_BIST_EN change). The cell models
clear a register at a reset edge or at a clock edge during reset, and
registers behind a gate closed through reset kept their random start. Run
11's gate-level bench passes from every start. Any later change needs a
reason from a report, a review or a failing test.
