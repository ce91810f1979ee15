# Juvisy-PMS

Juvisy-PMS is a four-channel flux modulation synthesizer for the parametric couplers of a superconducting quantum
controller, built as a hard macro in ASAP7 at 1 GHz. Each channel plays pulse commands from the sequencer as a stream
of 16-bit flux DAC codes, one per clk_syn cycle: a phase-coherent oscillator with a quarter-wave sine table and slope
interpolation, a stored half envelope, and a 128-segment quadratic that inverts the coupler's flux-to-frequency curve.
Stark-phase accumulators report a virtual-Z correction for both qubits of the pair when a pulse ends, and a register
ring loads the tables and settings. The routed block has 79,052 cells and 12 SRAMs (run 021).

![Placement by region with the clk_syn trunk and its five gates (run 021)](runs/placement.png)

![Routing on M4 to M7 of the released block (run 021)](runs/layout.png)

Release 1.3 is the block of run 021. One `make signoff` built it from an empty build folder in a fresh clone at
commit 6a35629 and ended **SIGNOFF PASS** (30 passed; not applicable: frozen, antenna, levels, faults), and every project check on the routed block passed, the
gate check among them (runs/021). `signoff run signoff/pms.toml --release` on that build passed too. Run 021 repeated
run 020, an earlier build of the same stage inputs at 328c372, with every stage's database the same byte for byte,
and `runs/signoff.csv` holds the figures of that block. The tag `v1.3` marks the commit that records the release, and
the release notes (`doc/release.rst`) list the changes against release 1.2 and the checksums of the deliverables.

Against release 1.2 the RTL and the outline are unchanged. Every pin now has a fixed position computed from the
outline and the regions, and the integration notes give the pin table that the chip plans against. Each channel's
datapath is held in its own placement region, as the plan's floorplan has it, so the gates stand at their region
centres, and the clock cells are SLVT to keep the longer spine within the insertion limit (runs/019). Each timing
view has an early companion for hold at the chip, and the views' clock-to-output tables carry the delay of the pin
wire into the chip's load (runs/020). Setup at SS went from +38.5 to +75.8 ps, hold at FF from +2.8 to +3.2 ps and
at SS from +3.7 to +12.7 ps, clk_syn insertion from 328.5 to 287.4 ps and clk_syn skew from 68.4 to 36.7 ps (SS,
with the derate). The idle share rose from 12.10% to 13.07%, because each regional tree now spans its whole region
and the SLVT clock cells leak more.

## Targets

Figures from run 021 (commit 6a35629), equal to run 020's (commit 328c372).

| target | limit | measured | source |
|---|---|---|---|
| sustained sample rate | 4.0 GS/s | 4.000 GS/s | bench `test=workload`, signoff goals |
| command to DAC latency | 22 + d cycles, at most 24 | exactly 22 + d | bench `test=latency_malformed` |
| setup slack at SS, 5% OCV, extracted | 0 | +75.8 ps (func SS), +304.4 (TT), +347.4 (FF); +5,072 ps (shift SS) | signoff slack |
| hold slack at FF and SS, 5% OCV, extracted | 0 | +3.2 ps (FF), +12.7 ps (SS), after the ECO mended 2 routed endpoints short of its 3 ps margin by up to 0.9 ps | signoff slack |
| slew and capacitance at SS | 0.32 ns | met on every pin | signoff electrical |
| DRC / LVS | clean | 0 judged markers (41,545 in the rules that stock blocks also break) / clean; no antenna check, the kit has no antenna rules | signoff drc, lvs |
| clock insertion delay at SS with 5% OCV (clk_syn / clk_seq), SRAM pins included | at most 350 ps | 287.4 / 254.8 ps (273.7 / 242.7 ps without the derate) | `make clock-report` |
| skew within clk_syn / clk_seq / clk_ring (SS; FF), with the derate | at most 80 ps | 36.7 / 11.5 / 7.0 ps; 45.2 / 11.3 / 6.0 ps at FF | `make clock-report` |
| skew between clk_syn and clk_seq at crossing flops, with the derate | at most 80 ps | 22.6 ps (SS), 38.8 ps (FF) | `make clock-report` |
| five regional gates, all enables closed | | enable setup slack +539.6 to +686.5 ps, hold +196.3 to +328.2 ps at SS | `make clock-report` |
| each regional gate closed when idle and open for its commands | | all five, on the RTL and the routed netlist; the three power-only mutants caught | `make gate-check` |
| clk_syn flops behind a gate | at least 85% | 92.2% | `make clock-report` |
| SLVT share of cells | at most 35% | 0.8%, the clock cells (LVT 48.7%, RVT 50.5% of 79,052 cells) | `make block-figures` |
| outline | 5:1, long edges north and south; at most 33,700 um2 | 410.40 x 82.08 um, 33,686 um2 | signoff goals |
| starting utilisation | 52% | 49.9% after the scan swap (run 002); 51.3% routed, memories counted as cells | signoff |
| signal layers | M1 to M7 | detailed route on M2 to M7, 0 violations | signoff routing |
| idle power against full load | at most 15% | 13.07% (3.11 of 23.83 mW, standard cells at SS) | `make power-windows` |
| static IR drop per rail | at most 2.5% | 0.73% (4.6 mV) | signoff ir |
| scan chains | 16, each in one domain | 16 chains (14 x 565/566 clk_syn, 188 clk_seq, 246 clk_ring), shift passes on the routed netlist | `make scan-shift` |
| RTL lines and branches covered | 90% | 99.1% and 98.6% | signoff coverage |
| mutants caught (all / control) | 85% / 70% | 90% / 90% | signoff mutants |

Figures through the SRAMs rest on their typical-only views, and the power and IR figures on the specification's
macro powers, so those are estimates. Nothing is open: `signoff/pending` is empty. The thinnest margin is hold at FF
(+3.2 ps into channel 3's coefficient memory, on its typical-only view), which leaves the chip little room for its own
variation there. From clk_seq to clk_syn hold at FF is +10.9 ps, so the chip may add at most 10 ps of clk_syn lag
against clk_seq (integration notes).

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
                     # gate check on the RTL, flow through global placement, early sign-off, floorplan check
    make bench       # signoff's lock, design, bench, coverage and mutants checks on the RTL
    make place       # synthesis, floorplan and placement
    make cts route gds  # clock tree, routing with the ECO stage, final database and GDS
    make views       # hand-off views from the routed database (build/views/)
    make signoff     # every stage to GDS and the views, the whole sign-off, and beside it the routed checks,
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
inputs changes. CI takes about 15 minutes on this machine, most of it synthesis and global placement.

One `make signoff` from an empty build folder takes about 100 minutes on this machine at the flow's pinned thread
counts: in run 020, 3 minutes for synthesis, 6 for floorplan and placement, 2.5 for the clock tree, 5.5 for global
route with the clock balance, 20 for detailed routing on 12 threads, 31 for the ECO, whose detailed route stopped
twice on a pin without access and was run again each time with that cell's nets cleared, and 33 for the final
database, GDS, views, the whole sign-off and the project's checks (runs/020). At a fixed commit and thread count the
flow builds the same block each time: every net's pins are put in name order after the placement repair (runs/014),
and OpenDB's free object numbers are put in one order after each stage (runs/017).
