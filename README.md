# Juvisy-PMS

Juvisy-PMS is a four-channel flux modulation synthesizer for the parametric couplers of a superconducting quantum
controller, built as a hard macro in ASAP7 at 1 GHz. Each channel plays pulse commands from the sequencer as a stream
of 16-bit flux DAC codes, one per clk_syn cycle: a phase-coherent oscillator with a quarter-wave sine table and slope
interpolation, a stored half envelope, and a 128-segment quadratic that inverts the coupler's flux-to-frequency curve.
Stark-phase accumulators report a virtual-Z correction for both qubits of the pair when a pulse ends, and a register
ring loads the tables and settings. The block has about 77,000 cells after placement and 12 SRAMs.

![Layout after the clock tree and global route](runs/layout.png)

The block is **not signed off**. It has reached the clock tree and global route at 1 GHz with no overflow. Detailed
routing has not converged yet (runs/005), so there is no GDS and the whole sign-off run has not been made.
`signoff/pending` lists every open item with the figure reached so far.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sustained sample rate | 4.0 GS/s | 4.000 GS/s | bench `test=workload` |
| command to DAC latency | 22 + d cycles, at most 24 | exactly 22 + d | bench `test=latency_malformed` |
| setup slack at SS, 5% OCV (clk_syn / clk_seq) | 0 | +71.9 / +238.7 ps after the tree, placement parasitics | runs/004 |
| hold slack at FF (clk_syn / clk_seq) | 0 | +13.8 / +19.7 ps after the tree | runs/004 |
| clock insertion delay at SS (clk_syn / clk_seq) | at most 350 ps | **375 / 364 ps**, missed | runs/004 |
| skew within clk_syn / clk_seq, and between them at crossing flops | at most 80 ps | 54 / 9 ps, and 22 ps | runs/004 |
| five regional gates, all enables closed | | 5 gates, enable setup slack +487 to +660 ps | runs/004 |
| clk_syn flops behind a gate | at least 85% | 92.2% | runs/004 |
| SLVT share of cells | at most 35% | 0% | runs/004 |
| outline | 5:1, long edges north and south | 410.40 x 82.08 um | runs/002 |
| starting utilisation | 52% | 49.9% after the scan swap | runs/002 |
| signal layers | M1 to M7 | global route on M2 to M7, no overflow | runs/004 |
| idle power against full load | at most 15% | 11.95% (2.72 of 22.75 mW), an estimate on the global-route database | `make power-windows`, runs/004 database |
| static IR drop per rail | at most 2.5% | not measured | |
| RTL lines and branches covered | 90% | 99.1% and 98.6% | `make bench` |
| mutants caught (all / control) | 85% / 70% | 90% / 90% | `make bench` |

Figures after the clock tree rest on estimated parasitics, and the SRAM figures on their typical-only views, so both
are estimates until a routed run is extracted.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/channel/` holds the channel datapath, `rtl/lib/` the wrappers |
| `model/` | the Python reference model, bit-exact at the sample level |
| `tb/` | the top-level testbench, the four-state reset bench and the macro model that the kit lacks |
| `tests/` | model tests, and `tests/cases/` with the vectors and their generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the ORFS configuration and the Tcl scripts per stage |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification, the review table and the integration notes (reStructuredText) |
| `runs/` | the table of runs, a record of each run that decided something, and the layout picture |

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the project's sign-off, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 12 or later, the ASAP7 kit
as installed with the flow, Python 3.11 with pytest, and GNU make.

## Use

    make test        # what CI runs: model tests, bench, coverage and mutants, four-state simulation,
                     # flow through global placement, early sign-off, floorplan check
    make bench       # signoff's lock, design, bench, coverage and mutants checks on the RTL
    make place       # synthesis, floorplan and placement
    make cts route gds  # clock tree, routing, final database and GDS
    make clock-report   # insertion, skew, gate enables and gated share per region
    make four-state  # no control output unknown after any reset (Icarus)
    make power-windows  # idle against full-load standard-cell power, from the workload's two windows
    make scan-shift  # a pattern through every scan chain (Verilator)
    make views       # hand-off views from the routed database
    make signoff     # the whole sign-off on the final database

`build/` holds every result. It can be a link to a cache folder; every stage is redone when the content of its
inputs changes. CI takes about 30 minutes on this machine, most of it synthesis and global placement.

Not yet run: `make views` and `make signoff`, which need the routed database. The project's own checks that have run
are the model tests, the four-state simulation, the scan shift simulation (on the placed netlist), the clock report
(after the tree), the idle and full-load power windows (on the global-route database, with placement parasitics) and
the floorplan check.
