# Juvisy-PMS

Juvisy-PMS is a four-channel flux modulation synthesizer for the parametric couplers of a superconducting quantum
controller, built as a hard macro in ASAP7 at 1 GHz. Each channel plays pulse commands from the sequencer as a stream
of 16-bit flux DAC codes, one per clk_syn cycle: a phase-coherent oscillator with a quarter-wave sine table and slope
interpolation, a stored half envelope, and a 128-segment quadratic that inverts the coupler's flux-to-frequency curve.
Stark-phase accumulators report a virtual-Z correction for both qubits of the pair when a pulse ends, and a register
ring loads the tables and settings. The block has about 77,000 cells and 12 SRAMs.

![Placed layout](runs/placed.png)

The block is **not signed off**. It has reached global and detailed placement at 1 GHz; clock tree, routing, GDS and
the whole sign-off run are still to come, and `signoff/pending` lists every open item.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| sustained sample rate | 4.0 GS/s | 4.000 GS/s | bench `test=workload` |
| command to DAC latency | 22 + d cycles, at most 24 | exactly 22 + d | bench `test=latency_malformed` |
| setup slack clk_syn, SS, placed, OCV 5% | 0 | +128.7 ps | runs/002 |
| setup slack clk_seq, SS, placed | 0 | +282.1 ps | runs/002 |
| starting utilisation | 52% | 49.9% | runs/002 |
| outline | 5:1 | 410.4 x 82.08 um | runs/002 |
| SLVT share of cells | at most 35% | 0% | runs/002 |
| global-route overflow at placement | 0 | 0 | runs/002 |
| clock insertion delay (clk_syn, clk_seq) | at most 350 ps | not built yet | |
| clock skew | at most 80 ps | not built yet | |
| clk_syn flops behind a gate | at least 85% | not measured yet | |
| idle power against full load | at most 15% | not measured yet | |
| static IR drop | at most 2.5% per rail | not measured yet | |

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

    make test        # what CI runs: model tests, bench and mutants, flow through global placement, early sign-off
    make bench       # signoff's lock, design, bench and mutants checks on the RTL
    make place       # synthesis, floorplan and placement
    make four-state  # no control output unknown after any reset (Icarus)
    make signoff     # every stage, then the whole sign-off

`build/` holds every result. It can be a link to a cache folder; every stage is redone when the content of its
inputs changes.
