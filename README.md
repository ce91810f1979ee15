# Juvisy-PMS

Juvisy-PMS is a four-channel flux modulation synthesizer for the parametric couplers of a superconducting quantum
controller, built as a hard macro in ASAP7 at 1 GHz. Each channel plays pulse commands from the sequencer as a stream
of 16-bit flux DAC codes, one per clk_syn cycle: a phase-coherent oscillator with a quarter-wave sine table and slope
interpolation, a stored half envelope, and a 128-segment quadratic that inverts the coupler's flux-to-frequency curve.
Stark-phase accumulators report a virtual-Z correction for both qubits of the pair when a pulse ends, and a register
ring loads the tables and settings. The block has about 77,000 cells after placement and 12 SRAMs.

![Placement by region with the clk_syn trunk and its five gates (run 017)](runs/placement.png)

![Routing on M4 to M7 of the released block (run 017)](runs/layout.png)

Release 1.2 is the block of run 018. One `make signoff` built it from an empty build folder in a fresh clone at
commit 2e34c2a and ended **SIGNOFF PASS** (30 passed; not applicable: frozen, antenna, levels, faults), and every
project check on the routed block passed (runs/018). `signoff run signoff/pms.toml --release` on that build passed
too. Run 018 repeated run 017, an earlier build of the same stage inputs at 583c26c, with every stage's database the
same byte for byte, and `runs/signoff.csv` holds the figures of that block (recorded on run 017's build, and written
again unchanged on run 018's). The tag `v1.2` marks the commit that records the release, and the release notes
(`doc/release.rst`) list the deliverables and their checksums. Release 1.1 (run 015, tag `v1.1`) took two invocations at two commits, and release 1.0 (run 010, tag
`v1.0`) four in one build folder.

The flow now builds the same block each time at one commit and thread count. Two runs at the same commit had parted
because OpenDB hands out the numbers of removed objects last-freed first, and the timing-driven global placement
removes its trial buffers in an order that changes from run to run. Later stages then numbered their new cells and
nets differently, and the detailed router, which takes them in number order, laid other tracks. The free numbers are
now put in one order after each stage (runs/017). The ECO's detailed route can stop with DRT-1231 on a pin that it
was not asked to touch (runs/016), and the flow then runs the ECO again with that cell's nets cleared as well. That
retry cleared the stop on run 016's database, and runs 017 and 018 did not need it.

The runs before that each found one cause and fixed it (runs/011 to runs/016). The ECO read the SDC before the
parasitics and missed hold (433f9d7). Gates at their regions' centres left clk_syn insertion at 352.0 ps, and gates at
the middle of their registers brought it to about 320 ps (5e2c1cd). An ECO slew buffer was weaker than the cell it
relieved (e4131f3). The placement repair listed the pins of some nets in a different order each time, and every net's
pins are now put in name order (beae5d6). An ECO delay cell placed by its net's driver ended 95 um of wire from its
memory pin and missed slew, and the cells now go at their loads (0f86929). RTL is frozen (see below).

## Targets

Figures from run 018 (commit 2e34c2a), equal to run 017's (commit 583c26c).

| target | limit | measured | source |
|---|---|---|---|
| sustained sample rate | 4.0 GS/s | 4.000 GS/s | bench `test=workload`, signoff goals |
| command to DAC latency | 22 + d cycles, at most 24 | exactly 22 + d | bench `test=latency_malformed` |
| setup slack at SS, 5% OCV, extracted | 0 | +38.5 ps (func SS), +280.4 (TT), +328.6 (FF); +5,147 ps (shift SS) | signoff slack |
| hold slack at FF and SS, 5% OCV, extracted | 0 | +2.8 ps (FF), +3.7 ps (SS), after the ECO mended 9 routed endpoints short of its 3 ps margin by up to 7.2 ps | signoff slack |
| slew and capacitance at SS | 0.32 ns | met on every pin | signoff electrical |
| DRC / LVS | clean | 0 judged markers (43,617 in the rules that stock blocks also break) / clean; no antenna check, the kit has no antenna rules | signoff drc, lvs |
| clock insertion delay at SS with 5% OCV (clk_syn / clk_seq), SRAM pins included | at most 350 ps | 328.5 / 280.9 ps (312.9 / 267.5 ps without the derate) | `make clock-report` |
| skew within clk_syn / clk_seq / clk_ring (SS; FF), with the derate | at most 80 ps | 68.4 / 8.3 / 26.9 ps; 67.3 / 7.4 / 18.9 ps at FF | `make clock-report` |
| skew between clk_syn and clk_seq at crossing flops, with the derate | at most 80 ps | 34.3 ps (SS), 29.3 ps (FF) | `make clock-report` |
| five regional gates, all enables closed | | enable setup slack +521.8 to +692.0 ps, hold +183.9 to +334.2 ps at SS | `make clock-report` |
| clk_syn flops behind a gate | at least 85% | 92.2% | `make clock-report` |
| SLVT share of cells | at most 35% | 0% (LVT 49.3%, RVT 50.7% of 79,294 cells) | `make block-figures` |
| outline | 5:1, long edges north and south; at most 33,700 um2 | 410.40 x 82.08 um, 33,686 um2 | signoff goals |
| starting utilisation | 52% | 49.9% after the scan swap (run 002); 51.4% routed, memories counted as cells | signoff |
| signal layers | M1 to M7 | detailed route on M2 to M7, 0 violations | signoff routing |
| idle power against full load | at most 15% | 12.10% (2.69 of 22.27 mW, standard cells at SS) | `make power-windows` |
| static IR drop per rail | at most 2.5% | 0.73% (4.6 mV) | signoff ir |
| scan chains | 16, each in one domain | 16 chains (14 x 565/566 clk_syn, 188 clk_seq, 246 clk_ring), shift passes on the routed netlist | `make scan-shift` |
| RTL lines and branches covered | 90% | 99.1% and 98.6% | signoff coverage |
| mutants caught (all / control) | 85% / 70% | 90% / 90% | signoff mutants |

Figures through the SRAMs rest on their typical-only views, and the power and IR figures on the specification's
macro powers, so those are estimates. Nothing is open: `signoff/pending` is empty. The thinnest margins are hold at FF
(+2.8 ps) and at SS (+3.7 ps on a scan input), which leave the chip little room for its own variation there, and
clk_syn skew (68.4 ps of 80), which moved by up to 17 ps from one placement to the next with where the clock balance
leaves its branches (runs/015).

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

One `make signoff` from an empty build folder takes about 83 minutes on this machine at the flow's pinned thread
counts: in run 017, 2 minutes for synthesis, 6 for floorplan and placement, 3 for the clock tree, 5 for global route
with the clock balance, 21 for detailed routing on 12 threads, 17 for the ECO, and 28 for the final database, GDS,
views, the whole sign-off and the project's checks (runs/017). At a fixed commit and thread count the flow builds the
same block each time: every net's pins are put in name order after the placement repair (runs/014), and OpenDB's free
object numbers are put in one order after each stage (runs/017).
