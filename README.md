# Juvisy-PMS

Juvisy-PMS is a four-channel flux modulation synthesizer for the parametric couplers of a superconducting quantum
controller, built as a hard macro in ASAP7 at 1 GHz. Each channel plays pulse commands from the sequencer as a stream
of 16-bit flux DAC codes, one per clk_syn cycle: a phase-coherent oscillator with a quarter-wave sine table and slope
interpolation, a stored half envelope, and a 128-segment quadratic that inverts the coupler's flux-to-frequency curve.
Stark-phase accumulators report a virtual-Z correction for both qubits of the pair when a pulse ends, and a register
ring loads the tables and settings. The routed block has 79,078 cells and 12 SRAMs (run 023).

![Placement by region with the clk_syn trunk and its five gates (run 021)](runs/placement.png)

![Routing on M4 to M7 of release 1.3 (run 021)](runs/layout.png)

![The ECO's cells (red) and rerouted nets (blue) around the register block (run 023)](runs/eco.png)

Release 1.4 is release 1.3's layout with one functional ECO, the `STATUS` register at ring address 0x0002, which
gives each channel's busy bit in one read (eco/01-status-register). `make` rebuilds release 1.3's database from
release 1.3's sources, which it lays in `build/release-1.3` by reversing the ECO's diffs on a copy of `rtl/`, `tb/`,
`tests/`, `model/` and `design.json`, and it goes on only if that database's netlist and date-zeroed GDS carry release
1.3's SHA-256 (`eco/release-1.3.sha256`). The ECO is then a scripted stage on that database, with no new placement,
clock tree or full route: `flow/scripts/eco_logic.py` finds the patch between the routed netlist and the new RTL's
synthesis, and `flow/scripts/eco_patch.tcl` places the new cells beside their connections with every start cell locked
and reroutes only the changed nets. The routed hold and slew ECO and the final stage follow as before. Ports, pins,
outline, clock tree and scan chains are unchanged, and the LEF is the same byte for byte.

Run 023, one `make signoff` from an empty build folder in a fresh clone at commit f5b4ec8, built release 1.3's layout
again with its checksums, applied the ECO and signed off the result with `signoff/pms_eco.toml`. Every check passed
but one of the ECO's own goals: setup at SS is +75.0 ps, 0.8 ps short of release 1.3's +75.8 ps, on release 1.3's
own worst path, so the block is **not signed off** against that goal, and `signoff/pending` lists it. Every
specification limit is met. Release 1.3 stays buildable and signed off: `signoff/pms.toml` on run 023's start
database ended SIGNOFF PASS (`make signoff-1.3` runs it). That run read the commit's empty pending list and release 1.3's recorded figures. Run again at the commit that records release 1.4, the same configuration fails only its record check: `runs/signoff.csv` now holds release 1.4's figures, and one of them (`eco_cells_changed`) is a goal that release 1.3's configuration does not measure.

ECO figures (run 023): the new netlist's cone of the changed nets holds 751 cells, of which 168 match no routed net.
The ECO added 179 cells (168 of logic, 6 buffers for start nets that took many new loads, 5 slew buffers from the
routed ECO) and removed 153, against a goal of at most 1,502 (twice the cone). It moved no start cell and rerouted 610
of the block's 79,342 nets (goal at most 793, 1%). The frozen check passed on ports, pins, pin order, outline, clock
tree and placement, and `equiv` proved the ECO'd netlist against the new synthesis.

## Targets

Figures from run 023 (commit f5b4ec8), release 1.4.

| target | limit | measured | source |
|---|---|---|---|
| sustained sample rate | 4.0 GS/s | 4.000 GS/s | bench `test=workload`, signoff goals |
| command to DAC latency | 22 + d cycles, at most 24 | exactly 22 + d | bench `test=latency_malformed` |
| setup slack at SS, 5% OCV, extracted | 0 | +75.0 ps (func SS), +305.1 (TT), +348.0 (FF); +5,070 ps (shift SS) | signoff slack |
| hold slack at FF and SS, 5% OCV, extracted | 0 | +3.2 ps (FF), +12.7 ps (SS) | signoff slack |
| slew and capacitance at SS | 0.32 ns | met on every pin | signoff electrical |
| DRC / LVS | clean | 0 judged markers (41,617 in the rules that stock blocks also break) / clean; no antenna check, the kit has no antenna rules | signoff drc, lvs |
| clock insertion delay at SS with 5% OCV (clk_syn / clk_seq), SRAM pins included | at most 350 ps | 287.0 / 254.9 ps (273.3 / 242.7 ps without the derate) | `make clock-report` |
| skew within clk_syn / clk_seq / clk_ring (SS; FF), with the derate | at most 80 ps | 36.2 / 11.4 / 7.0 ps; 44.9 / 11.2 / 6.0 ps at FF | `make clock-report` |
| skew between clk_syn and clk_seq at crossing flops, with the derate | at most 80 ps | 22.1 ps (SS), 38.4 ps (FF) | `make clock-report` |
| five regional gates, all enables closed | | enable setup slack +539.9 to +686.1 ps, hold +196.7 to +328.0 ps at SS | `make clock-report` |
| each regional gate closed when idle and open for its commands | | all five, on the RTL and the routed netlist; the three power-only mutants caught | `make gate-check` |
| clk_syn flops behind a gate | at least 85% | 92.2% | `make clock-report` |
| SLVT share of cells | at most 35% | 0.8%, the clock cells (LVT 48.7%, RVT 50.5% of 79,078 cells) | `make block-figures` |
| outline | 5:1, long edges north and south; at most 33,700 um2 | 410.40 x 82.08 um, 33,686 um2 | signoff goals |
| starting utilisation | 52% | 49.9% after the scan swap (run 002); 51.3% routed, memories counted as cells | signoff |
| signal layers | M1 to M7 | detailed route on M2 to M7, 0 violations | signoff routing |
| idle power against full load | at most 15% | 13.07% (3.12 of 23.83 mW, standard cells at SS) | `make power-windows` |
| static IR drop per rail | at most 2.5% | 0.73% (4.6 mV) | signoff ir |
| scan chains | 16, each in one domain | 16 chains (14 x 565/566 clk_syn, 188 clk_seq, 246 clk_ring), shift passes on the routed netlist | `make scan-shift` |
| RTL lines and branches covered | 90% | 99.1% and 98.6% | signoff coverage |
| mutants caught (all / control) | 85% / 70% | 90% / 90% | signoff mutants |

Figures through the SRAMs rest on their typical-only views, and the power and IR figures on the specification's
macro powers, so those are estimates. One item is open in `signoff/pending`: the ECO's goal of keeping release 1.3's
setup margin at SS (+75.8 ps), missed by 0.8 ps on release 1.3's own worst path, from the clk_syn reset synchroniser
into the shadow settings (runs/022). The STATUS logic's own worst setup path is at +138.6 ps. The thinnest margin is hold at FF
(+3.2 ps into channel 3's coefficient memory, on its typical-only view), which leaves the chip little room for its own
variation there. From clk_seq to clk_syn hold at FF is +10.9 ps, so the chip may add at most 10 ps of clk_syn lag
against clk_seq (integration notes).

## RTL freeze

The RTL was frozen at commit 84c5dd6. The one change since is release 1.4's `STATUS` register, made at 9068966 for the
change request that eco/01-status-register/README.md describes, and carried into the layout as an ECO. From here on an
RTL change needs a reason from a report, a review finding, a failing test or a change request, written in its commit
message.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/channel/` holds the channel datapath, `rtl/lib/` the wrappers |
| `model/` | the Python reference model, bit-exact at the sample level |
| `tb/` | the top-level testbench, the four-state reset bench and the macro model that the kit lacks |
| `tests/` | model tests, and `tests/cases/` with the vectors and their generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the ORFS configuration and the Tcl scripts per stage |
| `signoff/` | the sign-off configurations (`pms_eco.toml` for the released block, `pms.toml` for release 1.3, the ECO's start), the specification's limits and the pending list |
| `doc/` | the plan, the interface specification, the clock trunk, the review table, the verification plan, the integration notes and the release notes (reStructuredText) |
| `views/` | the hand-off LEF and Liberty at SS, TT and FF, generated by `make views` (each says so in its first line) |
| `handoff/` | the hand-off reports of the released block: clock latency and skew by region, power by region, views check |
| `eco/` | each ECO's RTL and bench diffs against release 1.3 with its description, and release 1.3's checksums |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the project's sign-off, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 12 or later, the ASAP7 kit
as installed with the flow, KLayout for the pictures, Python 3.11 with pytest and NumPy, GNU patch and GNU make.

## Use

    make test        # what CI runs: model tests, bench, coverage and mutants, four-state simulation,
                     # gate check on the RTL, flow through global placement, early sign-off, floorplan check
    make bench       # signoff's lock, design, bench, coverage and mutants checks on the RTL
    make start       # release 1.3's layout from its reversed sources, the ECO's start (variant base)
    make eco         # the ECO on that layout: new synthesis, patch, incremental route, final GDS (variant eco)
    make eco-report  # the ECO's edits, rerouted nets, router violations, paths through its cells, picture
    make signoff-1.3 # release 1.3's sign-off (signoff/pms.toml) on the start database
    make place       # synthesis, floorplan and placement of the start
    make cts route gds  # clock tree, routing with the hold ECO, final database and GDS of the block
    make views       # hand-off views from the routed database (build/views/)
    make signoff     # the start, the ECO, the views, the whole sign-off of the released block, and beside it
                     # the routed checks, the worst paths, the pictures and the ECO report
    make routed-checks  # scan shift, four-state, clock report, block figures, power, views and gate checks
    make clock-report   # insertion with and without the derate, skew, gate enables, gated share, latency by stage
    make power-windows  # idle and full-load power by region, and the idle share
    make gate-check  # each regional gate closed when idle and open for commands, routed netlist and mutants
    make views-check    # the LEF and Liberty read and timed at the chip level, against the block's own timing
    make scan-shift  # a pattern through every scan chain (Verilator)
    make four-state  # no control output unknown after any reset (Icarus)
    make block-figures  # threshold-voltage shares and utilisation of the routed block
    make worst-paths # worst three setup and hold paths per clock pair at SS and FF
    make pictures    # placement by region with the trunk, and the routing on M4 to M7
    make handoff     # copy the hand-off reports and views of the routed block into handoff/ and views/

`build/` holds every result. It can be a link to a cache folder; every stage is redone when the content of its
inputs changes. CI takes about 15 minutes on this machine, most of it synthesis and global placement.

One `make signoff` from an empty build folder takes about 165 minutes on this machine at the flow's pinned thread
counts (run 023): about 90 to rebuild release 1.3's layout, 3 for the new synthesis, 47 for the functional ECO, the
routed hold and slew ECO and the final stage, and 25 for the views, the whole sign-off and the project's checks. The
start's own stages took, in run 020, 3 minutes for synthesis, 6 for floorplan and placement, 2.5 for the clock tree, 5.5 for global
route with the clock balance, 20 for detailed routing on 12 threads, 31 for the ECO, whose detailed route stopped
twice on a pin without access and was run again each time with that cell's nets cleared, and 33 for the final
database, GDS, views, the whole sign-off and the project's checks (runs/020). At a fixed commit and thread count the
flow builds the same block each time: every net's pins are put in name order after the placement repair (runs/014),
and OpenDB's free object numbers are put in one order after each stage (runs/017).
