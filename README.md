# Juvisy-PMS

Juvisy-PMS is a four-channel flux modulation synthesizer for the parametric couplers of a superconducting quantum
controller, built as a hard macro in ASAP7 at 1 GHz. Each channel plays pulse commands from the sequencer as a stream
of 16-bit flux DAC codes, one per clk_syn cycle: a phase-coherent oscillator with a quarter-wave sine table and slope
interpolation, a stored half envelope, and a 128-segment quadratic that inverts the coupler's flux-to-frequency curve.
Stark-phase accumulators report a virtual-Z correction for both qubits of the pair when a pulse ends, and a register
ring loads the tables and settings. The routed block has 79,094 cells and 12 SRAMs (run 025).

![Placement by region with the clk_syn trunk and its five gates (run 025)](runs/placement.png)

![Routing on M4 to M7 (run 025)](runs/layout.png)

Release 1.5 is the block laid out anew from the current RTL. Against release 1.3 it adds the `STATUS` register at
ring address 0x0002, which gives each channel's busy bit in one read, and the ring bridge now answers performed for a
ring write that has already acted when `rst_syn_n` arrives (before, it could answer busy with the table entry written
or `ERRORS` cleared). Release 1.4 carried `STATUS` as an ECO on release 1.3's layout and was not signed off; its
diffs, scripts and sign-off configuration stay in `eco/01-status-register`, outside the build and CI, and run at
commit 69d26c1. The LEF is byte for byte release 1.3's, so the outline, the pins and their order are unchanged.

Run 025, one `make signoff` from an empty build folder in a fresh clone at commit 308bfd7, ended **SIGNOFF PASS**
with every project check passing, and `signoff run signoff/pms.toml --release` on its build passed as well
(runs/025). It rebuilt run 024's layout byte for byte, since the RTL change between the two commits leaves the
synthesized database unchanged. Run 026, one `make signoff` at commit 9fc3df8, which adds bench tests of channel N
and of accesses cut off by `rst_ring_n`, and `make bench-faults`, ended SIGNOFF PASS as well, the record check
among its 30, with release 1.5's netlist, GDS and views (runs/026).

## Targets

Figures from run 025 (commit 308bfd7), release 1.5.

| target | limit | measured | source |
|---|---|---|---|
| sustained sample rate | 4.0 GS/s | 4.000 GS/s | bench `test=workload`, signoff goals |
| command to DAC latency | 22 + d cycles, at most 24 | exactly 22 + d | bench `test=latency_malformed` |
| setup slack at SS, 5% OCV, extracted | 0 | +57.3 ps (func SS), +299.4 (TT), +344.1 (FF); +5,073 ps (shift SS) | signoff slack |
| hold slack at FF and SS, 5% OCV, extracted | 0 | +3.5 ps (FF), +14.3 ps (SS) | signoff slack |
| slew and capacitance at SS | 0.32 ns | met on every pin | signoff electrical |
| DRC / LVS | clean | 0 judged markers (41,519 in the rules that stock blocks also break) / clean; no antenna check, the kit has no antenna rules | signoff drc, lvs |
| clock insertion delay at SS with 5% OCV (clk_syn / clk_seq), SRAM pins included | at most 350 ps | 274.9 / 254.7 ps (261.8 / 242.6 ps without the derate) | `make clock-report` |
| skew within clk_syn / clk_seq / clk_ring (SS; FF), with the derate | at most 80 ps | 34.0 / 13.0 / 8.1 ps; 37.9 / 12.3 / 8.1 ps at FF | `make clock-report` |
| skew between clk_syn and clk_seq at crossing flops, with the derate | at most 80 ps | 20.6 ps (SS), 38.0 ps (FF) | `make clock-report` |
| five regional gates, all enables closed | | enable setup slack +513.5 to +665.3 ps, hold +213.4 to +352.8 ps at SS | `make clock-report` |
| each regional gate closed when idle and open for its commands | | all five, on the RTL and the routed netlist; the three power-only mutants caught | `make gate-check` |
| clk_syn flops behind a gate | at least 85% | 92.2% (7,297 of 7,917) | `make clock-report` |
| SLVT share of cells | at most 35% | 0.8%, the clock cells (LVT 48.6%, RVT 50.6% of 79,094 cells) | `make block-figures` |
| outline | 5:1, long edges north and south; at most 33,700 um2 | 410.40 x 82.08 um, 33,686 um2 | signoff goals |
| starting utilisation | 52% | 49.9% after the scan swap (run 002); 51.5% routed, memories counted as cells | signoff |
| signal layers | M1 to M7 | detailed route on M2 to M7, 0 violations | signoff routing |
| idle power against full load | at most 15% | 13.24% (3.14 of 23.71 mW, standard cells at SS) | `make power-windows` |
| static IR drop per rail | at most 2.5% | 0.73% (4.6 mV) | signoff ir |
| scan chains | 16, each in one domain | 16 chains (14 x 565/566 clk_syn, 188 clk_seq, 246 clk_ring), shift passes on the routed netlist | `make scan-shift` |
| RTL lines and branches covered | 90% | 99.1% and 99.0% | signoff coverage |
| mutants caught (all / control) | 85% / 70% | 90% / 90% | signoff mutants |

Figures through the SRAMs rest on their typical-only views, and the power and IR figures on the specification's
macro powers, so those are estimates. Nothing is open in `signoff/pending`. Setup at SS is 18.5 ps below release
1.3's (+75.8 ps). The worst path now runs from the command register in clk_seq into the dispatch's start registers in
clk_syn. The thinnest margin is hold at FF (+3.5 ps on a scan hop from channel 0 to channel 1), which leaves the chip
little room for its own variation there. From clk_seq to clk_syn hold at FF is +12.2 ps, so the chip may add at most
12 ps of clk_syn lag against clk_seq (integration notes).

## RTL freeze

The RTL was frozen at commit 84c5dd6. Two changes have been made since, each for a reason written in its commit
message: the `STATUS` register (9068966), for the change request that eco/01-status-register/README.md describes,
and the ring bridge's answer to a write that has acted when `rst_syn_n` arrives (d378a41 and c047994), for a failing
test. From here on an RTL change needs a reason from a report, a review finding, a failing test or a change request,
written in its commit message.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/channel/` holds the channel datapath, `rtl/lib/` the wrappers |
| `model/` | the Python reference model, bit-exact at the sample level |
| `tb/` | the top-level testbench, the four-state reset bench and the macro model that the kit lacks |
| `tests/` | model tests, `tests/cases/` with the vectors and their generator, and the deliberate faults of the gate check and of `make bench-faults` |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the ORFS configuration and the Tcl scripts per stage |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | the plan, the interface specification, the clock trunk, the review table, the verification plan, the integration notes and the release notes (reStructuredText) |
| `views/` | the hand-off LEF and Liberty at SS, TT and FF, generated by `make views` (each says so in its first line) |
| `handoff/` | the hand-off reports of the released block: clock latency and skew by region, power by region, views check |
| `eco/` | release 1.4's `STATUS` ECO: its RTL and bench diffs against release 1.3, its scripts and sign-off configuration, which run at commit 69d26c1, and release 1.3's checksums |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the project's sign-off, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 12 or later, the ASAP7 kit
as installed with the flow, KLayout for the pictures, Python 3.11 with pytest, GNU patch and GNU make.

## Use

    make test        # what CI runs: model tests, bench, coverage and mutants, bench faults, four-state simulation,
                     # gate check on the RTL, flow through global placement, early sign-off, floorplan check
    make bench       # signoff's lock, design, bench, coverage and mutants checks on the RTL
    make bench-faults   # one-line faults in copies of the RTL (tests/bench_faults), each caught by its bench run
    make place       # synthesis, floorplan and placement
    make cts route gds  # clock tree, routing with the hold ECO, final database and GDS of the block
    make views       # hand-off views from the routed database (build/views/)
    make signoff     # every stage to GDS, the views and the whole sign-off, and beside it the routed checks,
                     # the worst paths and the pictures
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
inputs changes. CI took 31 minutes at commit 9fc3df8 on the machine of run 026 (about 15 on the one before), most
of it the bench checks, synthesis and global placement.

One `make signoff` from an empty build folder takes about 105 minutes on this machine at the flow's pinned thread
counts (run 024): 4 minutes for synthesis, 7.5 for floorplan and placement, 4.5 for the clock tree, 6.5 for global
route with the clock balance, 25.5 for detailed routing on 12 threads, 21 for the routed hold and slew ECO, 5 for the
final database and GDS, and 31 for the views, the whole sign-off and the project's checks. At a fixed commit and thread count the
flow builds the same block each time: every net's pins are put in name order after the placement repair (runs/014),
and OpenDB's free object numbers are put in one order after each stage (runs/017).
