# Juvisy-PMS

Juvisy-PMS is a four-channel flux modulation synthesizer for the parametric couplers of a superconducting quantum
controller, built as a hard macro in ASAP7 at 1 GHz. Each channel plays pulse commands from the sequencer as a stream
of 16-bit flux DAC codes, one per clk_syn cycle: a phase-coherent oscillator with a quarter-wave sine table and slope
interpolation, a stored half envelope, and a 128-segment quadratic that inverts the coupler's flux-to-frequency curve.
Stark-phase accumulators report a virtual-Z correction for both qubits of the pair when a pulse ends, and a register
ring loads the tables and settings. The block has about 77,000 cells after placement and 12 SRAMs.

![Placement by region with the clk_syn trunk and its five gates (run 010)](runs/placement.png)

![Routing on M4 to M7 of the released block (run 010)](runs/layout.png)

Release 1.0 is the block of run 010, built from an empty build folder and signed off at commit 4697d73, with its views
committed at 4dff38f; the tag `v1.0` marks the commit that records the release (2e0fd1e). `make signoff` ended
**SIGNOFF PASS** and `signoff run signoff/pms.toml --release` ended **SIGNOFF PASS** (30 passed); the project's own
checks on the routed block all pass (runs/010). The release notes (`doc/release.rst`) list the deliverables and their
checksums. The block was not built by a single `make` at one commit: the release run needed four invocations in the
same build folder after three flow faults, each fixed in the next commit (runs/010). Two later builds by one `make
signoff` from an empty build folder did not close: run 011 (commit bc8495c) missed hold after the ECO, which commit
433f9d7 fixed, and run 012 (commit 433f9d7) passed every timing check but missed clk_syn insertion by 2.0 ps (352.0
ps at SS with the derate), because the global route does not repeat between runs and moved the east spine's wire by
7.5 ps (runs/011, runs/012). Run 013 (commit 5e2c1cd) places each regional gate at the middle of its registers,
which brought clk_syn insertion to 320.2 ps, but its ECO raised the slew on one net to 0.362 ns, which commit e4131f3
fixed; a second invocation in that build redid the ECO and left only the committed views and the recorded figures
failing, which a block that signs off renews (runs/013). The release stays the block of run 010. RTL is frozen (see below).

## Targets

Figures from run 010 (commit 4697d73) unless a row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| sustained sample rate | 4.0 GS/s | 4.000 GS/s | bench `test=workload`, signoff goals |
| command to DAC latency | 22 + d cycles, at most 24 | exactly 22 + d | bench `test=latency_malformed` |
| setup slack at SS, 5% OCV, extracted | 0 | +27.9 ps (func SS), +278.8 (TT), +325.4 (FF); +5,024 ps (shift SS) | signoff slack |
| hold slack at FF and SS, 5% OCV, extracted | 0 | +2.8 ps (FF), +4.4 ps (SS), after the ECO mended 10 routed misses of up to 3.1 ps | signoff slack |
| slew and capacitance at SS | 0.32 ns | met on every pin | signoff electrical |
| DRC / LVS | clean | 0 judged markers (43,639 in the rules that stock blocks also break) / clean; no antenna check, the kit has no antenna rules | signoff drc, lvs |
| clock insertion delay at SS with 5% OCV (clk_syn / clk_seq), SRAM pins included | at most 350 ps | 337.5 / 302.0 ps (321.5 / 287.6 ps without the derate) | `make clock-report` |
| skew within clk_syn / clk_seq / clk_ring (SS; FF) | at most 80 ps | 50.8 / 7.1 / 15.4 ps; 59.1 / 6.2 ps at FF | `make clock-report` |
| skew between clk_syn and clk_seq at crossing flops | at most 80 ps | 34.0 ps (SS), 29.4 ps (FF) | `make clock-report` |
| five regional gates, all enables closed | | enable setup slack +522.8 to +689.8 ps, hold +180.9 to +330.3 ps at SS | `make clock-report` |
| clk_syn flops behind a gate | at least 85% | 92.2% | `make clock-report` |
| SLVT share of cells | at most 35% | 0% (LVT 49.2%, RVT 50.8% of 79,459 cells) | `make block-figures` |
| outline | 5:1, long edges north and south; at most 33,700 um2 | 410.40 x 82.08 um, 33,686 um2 | signoff goals |
| starting utilisation | 52% | 49.9% after the scan swap (run 002); 51.4% routed, memories counted as cells | signoff |
| signal layers | M1 to M7 | detailed route on M2 to M7, 0 violations | signoff routing |
| idle power against full load | at most 15% | 12.17% (2.71 of 22.30 mW, standard cells at SS) | `make power-windows` |
| static IR drop per rail | at most 2.5% | 0.73% (4.6 mV) | signoff ir |
| scan chains | 16, each in one domain | 16 chains (14 x 565/566 clk_syn, 188 clk_seq, 246 clk_ring), shift passes on the routed netlist | `make scan-shift` |
| RTL lines and branches covered | 90% | 99.1% and 98.6% | signoff coverage |
| mutants caught (all / control) | 85% / 70% | 90% / 90% | signoff mutants |

Figures through the SRAMs rest on their typical-only views, and the power and IR figures on the specification's
macro powers, so those are estimates. Nothing is open: `signoff/pending` is empty.

## RTL freeze

The RTL is frozen at commit 84c5dd6, the last commit that changed `rtl/`. The routed runs asked for no RTL change: their
misses were closed in the layout. From here on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message.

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
| `doc/` | the plan, the interface specification, the clock trunk, the review table, the verification plan, the integration notes and the release notes (reStructuredText) |
| `views/` | the hand-off LEF and Liberty at SS, TT and FF, generated by `make views` (each says so in its first line) |
| `handoff/` | the hand-off reports of the released block: clock latency and skew by region, power by region, views check |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |

## Tools

The project needs the `signoff` command (version 1.6 or later), which is the project's sign-off, and OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 12 or later, the ASAP7 kit
as installed with the flow, Python 3.11 with pytest, and GNU make.

## Use

    make test        # what CI runs: model tests, bench, coverage and mutants, four-state simulation,
                     # flow through global placement, early sign-off, floorplan check
    make bench       # signoff's lock, design, bench, coverage and mutants checks on the RTL
    make place       # synthesis, floorplan and placement
    make cts route gds  # clock tree, routing with the ECO stage, final database and GDS
    make views       # hand-off views from the routed database (build/views/)
    make signoff     # every stage to GDS and the views, the whole sign-off, and beside it the routed checks,
                     # the worst paths and the pictures
    make routed-checks  # scan shift, four-state, clock report, block figures, power and views check
    make clock-report   # insertion with and without the derate, skew, gate enables, gated share, latency by stage
    make power-windows  # idle and full-load power by region, and the idle share
    make views-check    # the LEF and Liberty read and timed at the chip level, against the block's own timing
    make scan-shift  # a pattern through every scan chain (Verilator)
    make four-state  # no control output unknown after any reset (Icarus)
    make block-figures  # threshold-voltage shares and utilisation of the routed block
    make worst-paths # worst three setup and hold paths per clock pair at SS and FF
    make pictures    # placement by region with the trunk, and the routing on M4 to M7
    make handoff     # copy the hand-off reports and views of the routed block into handoff/ and views/

`build/` holds every result. It can be a link to a cache folder; every stage is redone when the content of its
inputs changes. CI takes about 30 minutes on this machine, most of it synthesis and global placement.

The release run's stages took 7 minutes for synthesis, 12 for floorplan and placement, 10 for the clock tree, 13 for
global route with the clock balance, 50 for detailed routing on 12 threads, 33 for the ECO, 19 for the final
database, GDS and views, and 25 for the whole sign-off on 8 cores with the project's checks beside it
(runs/010). One `make signoff` from an empty build folder took 92 minutes in run 012 on the same thread counts,
25 of them in detailed routing (runs/012). The global route stage does not repeat between runs at the same commit
and thread count (runs/011), so a rebuilt block and its views differ slightly from the released ones.
