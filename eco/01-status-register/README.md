# ECO 01: STATUS register

## Request

Software that loads a channel's tables learned that the channel was playing only from a refused access (status
busy), and had to retry. Release 1.4 adds `STATUS` at ring address 0x0002, read only: bit c is 1 while channel c has
a pulse accepted and not yet finished at `flux_code`, which is the condition that refuses a table access of that
channel, taken at the clock edge where the read is decided. Bits [63:N] read 0. A write or a broadcast write to
0x0002 is an address error, as for `ID`. The interface specification (Address map) gives the timing.

## RTL change

`rtl.diff` is the whole RTL change, as a diff against release 1.3's RTL. The register block gets each channel's
`pulsing` level, decodes 0x0002 as a read-only register and puts the busy bits on its read data. No register is
added, and the ports, clocks, scan chains and memories are unchanged. `bench.diff` holds the matching changes to the
testbench, the model and the test vectors.

## Where the ECO stands

Release 1.4 was this ECO on release 1.3's layout. It was not signed off: setup at SS came out 0.8 ps short of the
ECO's own goal (Figures below). The block has since been laid out anew from `rtl/` (README), so the ECO's scripts lie
here, outside the build and CI, and run at commit 69d26c1, where they sat at the paths in the table:

| file | at 69d26c1 | what it does |
|---|---|---|
| `flow/eco_logic.py` | `flow/scripts/` | finds the patch between the routed netlist and the new synthesis |
| `flow/eco_patch.tcl` | `flow/scripts/` | applies, places and routes the patch |
| `flow/eco_clear_pins.txt` | `flow/` | pins whose cells' nets the patch routes again from the start |
| `scripts/eco_report.sh`, `eco_paths.tcl`, `eco_picture.py` | `scripts/` | `make eco-report` |
| `scripts/gds_checksum.py` | `scripts/` | SHA-256 of a GDS with its dates zeroed |
| `release-1.3.sha256` | `eco/` | release 1.3's netlist and GDS checksums |
| `signoff/pms_eco.toml` | `signoff/` | the ECO'd block's sign-off, with `signoff/pms.common.toml` of that commit |

At that commit make laid release 1.3's sources in `build/release-1.3` by reversing both diffs on a copy of `rtl/`,
`tb/`, `tests/`, `model/` and `design.json`, built release 1.3's layout from them (variant `base`) and stopped unless
that layout's netlist and date-zeroed GDS carried release 1.3's SHA-256. `make eco` then ran the steps below (variant
`eco`). The diffs are against release 1.3 and reverse only on the sources of that commit.

## Changed logic

The STATUS decode changes the address-error output of the register block (`decode_error`) and the read multiplexer
of `register_data[15:0]`. Before the change a read of 0x0002 was an address error that carried channel 0's `KA`
setting on the read data, which the bridge discarded. Now it returns the busy bits on [3:0] and zeros on [15:4], so
all sixteen bits of the multiplexer change along with the decode. In the ring bridge these nets feed the answer data
and status registers, the state register and the register strobe.

## Method

`make eco` (flow/flow.mk at 69d26c1, variant `eco`) ran these steps on release 1.3's final database:

1. Synthesis of the new RTL with the base flow's synthesis script and settings (`1_synth.odb`).
2. `eco_logic.py` compares the start's routed netlist with the new synthesized one. Registers, memories
   and ports are cut points with the same names in both. A bit-parallel simulation of both netlists on the same
   random cut-point values (16,384 patterns in eight blocks of different densities of ones, so that a 16-bit address
   compare is met) gives each net a signature. Compare points are the register, memory and output inputs, scan
   ports aside. Where they differ, the script re-drives the most upstream named nets whose function changed
   (`decode_error` and `register_data[15:0]`, each from the top of its buffer tree), builds their new logic from the
   synthesized cells, and reuses every start net whose signature the new logic needs, outside the fan-out of the
   re-driven nets. Start cells left without a load are removed. The patched netlist is simulated again on other
   values and must equal the new netlist at every compare point; the same check must fail with one load move left
   out.
3. `eco_patch.tcl` applies the edit list to the database, places each new cell at the mean of its
   connections and legalises the new cells alone with every start cell locked, then reroutes only the nets whose
   connections changed (`global_route -start_incremental` / `-end_incremental`, `detailed_route`).
4. The routed hold and slew ECO of the base flow (`eco_find.tcl`, `eco_apply.tcl`), the fill, and the final stage
   with its GDS and SPEF.

No global placement, clock tree build or full route ran, and no clock, scan, pin or outline change was made.
`pms_eco.toml` signed the result off with a `[frozen]` table against the start database and the ECO's own
targets.

## Figures

From run 023 (runs/023), equal to the third attempt of runs/022.

| figure | value | goal |
|---|---|---|
| compare points differing before / after the patch | 19 / 0 | 0 after |
| changed cone as synthesized (fan-in of the re-driven nets) | 751 cells, 168 of them new | |
| cells added / removed | 179 / 153 (168 logic, 6 buffers, 5 slew buffers added) | at most 1,502 together |
| start cells moved | 0 | 0 |
| nets rerouted | 610 of 79,342 | at most 793 (1%) |
| new cells placed from the mean of their connections | at most 4.4 um | |
| detailed route violations by iteration, functional ECO | 1,364, 132, 91, 2, 2, 0 | |
| detailed route violations by iteration, hold and slew ECO | 112, 35, 33, 2, 2, 0 | |
| worst setup / hold through the new cells, SS | +138.6 / +142.3 ps | |
| worst setup / hold through the new cells, FF | +524.3 / +54.4 ps | |
| block setup at SS | +75.0 ps | release 1.3's +75.8 ps: missed |
| block hold at FF / SS | +3.2 / +12.7 ps | release 1.3's +3.2 / +12.7 ps |
| clk_syn skew (signoff) | 41.2 ps | release 1.3's 41.5 ps |

The block's worst setup path is release 1.3's own, from the clk_syn reset synchroniser into `shadow_bias[47]`. It
lost 0.8 ps where the router mended wires beside the new cells (0.3 fF more on the reset-tree net behind
`u_registers/_3061_`), and the goal was left open. `make eco-report` wrote the edits by name, the
rerouted nets, the paths and the picture to `build/eco/`; runs/023 holds an excerpt.
