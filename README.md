# Blanes-SGU

Blanes-SGU is the scatter-gather network of a stream-programmed baseband accelerator. Eight
identical tiles (`sgu_tile`), one for each 8-lane vector cluster, take eight 32-bit complex
samples per cycle, compute each word's destination lane from its element index and one of four
stride-and-offset rules, and deliver the words through a three-stage Omega network with
per-lane deferred queues. The tiles sit on the switchable rail VDD_SG in a 12:1 strip under a
top (`sgu_top`) on VDD, which holds the register port, the power-state sequencer, the
isolation clamps and a registered output slice per tile. The target is ASAP7 at 1.1 GHz.

**Both levels are signed off, in release 1.1.** Run 024, one `make signoff` of commit
`e404e6a` (tag `v1.1`) from a clean checkout, gave `SIGNOFF PASS` for the tile (27 passed) and
the top (29 passed), and every own check passed, flat timing across both levels among them.
The commits after `e404e6a` change only run records and documents. The top, and so the unit,
stay over the specification's cell estimates (below, under Status).

![Routed top, 1000.5 x 83.4 um: the eight tiles (grey) under the band of output slices, clamps and clock gates, the register port and sequencer at the west end](runs/img/sgu_top_final.png)

## Targets and results

Every figure is from run 024 (record `runs/024-release.rst`): `make signoff THREADS=8
SIGNOFF_ARGS="-j 8 --record"` of commit `e404e6a` from a clean checkout, recorded in
`runs/signoff.csv`. The own checks ran on its netlists within the same command, and the
hand-off targets after it on the same build folder (`make handoff`: 28 files, `GDS MERGE PASS`;
`make check-handoff-timing`: 240 figures, largest difference 1.02 ps, `HANDOFF TIMING PASS`).
Run 024's figures equal to the last digit those of run 023, the last build of the same flow
(record `runs/022-grouped-tree-signoff.rst`). Release 1.0's figures are in its record,
`runs/017-release.rst`, and in `runs/017-signoff.csv`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile | 0.909 ns at SS, 27 ps uncertainty, 5% OCV | setup +21.4 ps | run 024 |
| Core clock, top | 0.909 ns at SS, every mode | setup +25.0 ps | run 024 |
| Hold, every mode, SS to FF | no violation | tile +6.0 ps; top +7.0 ps (removal in the shift modes +13.9 ps) | run 024 |
| Port skew | within 45 ps of the mean | tile 15.5 ps; top 35.8 ps | run 024 |
| Clock slew | 60 ps at TT | tile 45.4 ps; top 29.4 ps | run 024 |
| Clock insertion at SS | about 600 ps at the tiles' registers, 575 ps at the bands' (derived in the specification, section Clocking) | 467.6 ps at the top's port registers (287.9 ps at FF); the tile's tree 187.7 ps; 444.2 to 516.7 ps at the registers of both levels, flat | run 024, `make check-clock-levels` |
| Conflict-free throughput | 8 words per cycle per tile | 8.000 | `sgu_tb`, test=conflict_free |
| Latency without contention | at most 9 cycles | 7 | `sgu_tb`, test=latency |
| Tile size | about 25,000 placed instances | 24,767 (21,159 logic, 535 clock, 1,551 hold, 1,522 repair) | run 024 |
| Top size | about 15,000 of its own | 31,834 (19,085 logic, 661 clock, 6,198 hold, 5,890 repair) | run 024 |
| Unit size | about 215,000 | 229,970 (8 x 24,767 + 31,834) | run 024 |
| SLVT share | at most 35% of instances | 0.00% (0 of 229,962 cells) | `make check-vt-share`, run 024 |
| Static IR drop, tile share | 0.3% | VDD 0.25%, VSS 0.26% | run 024 |
| Static IR drop, top | 2.1% of 0.7 V per supply | VDD 0.98%, VDD_SG 0.98%, VSS 0.66% (pictures `runs/img/ir_*.png`, `make ir-maps`) | run 024 |
| Unclamped VDD_SG to VDD crossings | 0 | 0 of 2,480 tile outputs | `make check-crossings`, `make isolation-report` (`runs/024-isolation.txt`), run 024 |
| Power-cycle simulation on the final netlist | passes | passes (3 off windows, 75,608 words, 0 errors) | `make check-power-cycle`, run 024 |
| Scan shift through every chain | passes | passes (44 chain runs, 0 findings) | `make check-scan-shift`, run 024 |
| Flat timing, every mode, SS and FF | no violation | setup +21.4 ps (`func`, SS), hold +7.1 ps (FF, every mode) | `make check-flat-timing`, run 024 |
| DRC, LVS, routing | clean | clean at both levels | run 024 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | run 024 |
| Mutants | 26 of 30 and 14 of 20 in control | 30 of 30 and 20 of 20 at both levels | run 024 |
| Power with the tiles | none set | 76.6 mW at TT on the workload (tile 8.27 mW) | run 024 |
| Sign-off | SIGNOFF PASS at both levels | tile `SIGNOFF PASS` (27 passed); top `SIGNOFF PASS` (29 passed) | run 024 |

## Releases

Release 1.1 is commit `e404e6a`, tagged `v1.1`. Run 024 is its one `make signoff` from a clean
checkout (2 h 37 min on 8 threads; record `runs/024-release.rst`). Signed off: both levels,
every sign-off check (slack in every mode and corner, hold, removal, port skew, clock and data
slew, IR, power, DRC, LVS, routing, equivalence, gate-level simulation, crossings, coverage,
mutants, lock), and every own check (flat timing, clock across levels, scan shift, reset,
crossings, power cycle, VT share, floorplan, the drain test). `make handoff` built the views of
run 024 (28 files, `GDS MERGE PASS`, `UNCLAMPED CROSSINGS PASS`) and `make
check-handoff-timing` passed (240 figures, largest difference 1.02 ps). Against release 1.0 it
has the grouped tile clock tree (187.7 ps of insertion at SS against 272 ps, 1,551 hold buffers
a tile against 7,532), the tile's SDC with `snd_valid`'s minimum input delay, the tile's repair
margins, the top's final pass, and the top's stage that repairs shift-mode hold on the final
wires. What stays open is not a sign-off limit: the top's cell count against the
specification's estimate (under Status).

Release 1.0 is commit `d5ffb63`, tagged `v1.0`, and run 017 is its clean `make signoff`
(2 h 09 min; record `runs/017-release.rst`, figures in `runs/017-signoff.csv`), with both
levels and every own check signed off on the stock tile clock tree. `make TILE_TREE=stock`
still builds that tree, but on later scripts, so release 1.0 itself is built from its tag.

## RTL freeze

The RTL was frozen at commit `2f3ed22`. It changed twice since, each time for a reason from a
report or a failing test: in commit `3d9466b`, for the setup misses of run 007 (the rules pass
east one band a cycle, and a `RULES` write is acknowledged once tile 7's pin register holds
them), and in commit `ecb9fed`, for the failing drain test (the tile's `snd_ready` is gated
with `drain` as well as `rst_n`; design review R18). The outlines that the specification's
utilization gives are:

| Level | Width | Height | Area |
|---|---|---|---|
| `sgu_tile` | 112.320 um | 70.144 um | 7,878.6 um2 |
| `sgu_top` (die) | 1000.512 um | 83.430 um | 83,472.7 um2 |

A later RTL change needs a reason from a report, a review or a failing test.

## Status

Closed: both levels signed off with every own check passing in one clean `make signoff` of
release 1.1 (run 024; `signoff/pending` is empty), as in release 1.0 before it (run 017). Also
closed: the specification (`doc/`), the reference model and vectors, the RTL of both levels,
the testbench with twelve runs, the constraints of every mode, the UPF, the flow to GDS for
both levels with the top's designed clock trunk, the tile's clock tree through its clock gates
and a final ECO pass on the routed wires, the hand-off views (`make handoff`, `make
isolation-report`, `make ir-maps`, `make check-handoff-timing`), the integration notes
(`doc/integration.rst`) and the project's own checks (`scripts/`, `mk/`).

The tile's clock tree meets the aims that were set for it: 187.7 ps of insertion at SS (aim
under 200 ps) and 1,551 hold buffers (aim about 2,000), against 272 ps and 7,532 in release
1.0. It clones each clock gate for every group of at most 20 of its registers, hangs the free
registers on leaf buffers, builds a BUFx16f tree to those 601 pins and stitches the scan chains
in clock order (records `runs/018-tile-clock-groups.rst`, `runs/021-grouped-tree.rst` and
`runs/022-grouped-tree-signoff.rst`).

Open:

- Sizes: the tile has 24,767 placed instances against about 25,000, and the top 31,834
  against about 15,000, so the unit sits at 229,970 against about 215,000; the top's hold
  buffers (6,198) and repair and port buffers (5,890) are most of the excess. No function is
  padded or cut to meet the estimate. Run 025 (record `runs/025-hold-delay-cells.rst`, not
  merged) repaired hold after the tree with the kit's HB delay cells at each level: both
  levels passed every sign-off check but the comparison with the recorded figures, at 23,882
  and 29,661 placed instances (about 220,700 for the unit), but the tile's hold fell to
  +0.8 ps, too thin for the flat margin, and no own check ran on it.
- Known weaknesses: the tile's Liberty views hold no on-chip variation of the tile's own paths
  (the top derates the model's delay arcs, not its check arcs), which the top's view reads
  about 29 ps of setup and 5 ps of hold too well on the lane-0 `snd_valid` paths (run 016);
  the final pass covers it on the inputs under 35 ps, and `make check-flat-timing` is the check
  that shows it. The top's shift-mode stage before the ECO (`flow/top/shift_hold.tcl`) times
  the shift modes with the kit's ICG Liberty, which leaves the registers behind clock gates
  untimed and picks another port reference register than sign-off; the stage on the final
  wires (`flow/top/shift_final.tcl`) reads Liberty without that arc condition and repaired the
  one miss that this left in run 022 (-3.4 ps). The placer does not hold a band's cells in its
  inclusive region (band 3's drained register stood in the channel east of its tile, moved by
  the final pass); the ECO's repairs count no wire on the nets they change (EST-0027), which
  the final pass mends on the extracted wires; the ECO's detailed route stops on DRT-1231 and
  is started again by make (twice in run 017).

## Tools

The project needs `signoff` (the sign-off command, installed on the machine; only SIGNOFF
PASS is sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`), GNU make and Python 3.11 or later. The ASAP7 platform
is read in place from `$FLOW_HOME/platforms/asap7`.

## Use

    make                   # both levels to GDS: the tile with its views, then the top
    make signoff           # both levels to GDS, signoff run on each, then the own checks
    make tile-gds          # the tile from synthesis to GDS (tile-place, tile-cts, ... on the way)
    make tile-views        # the tile's LEF and Liberty of each corner, one corner a session
    make TILE_TREE=stock tile-gds    # the tile on the stock clock tree of release 1.0 (on today's scripts)
    make top-gds           # the top to GDS, with the tile's views and GDS
    make check-flat-timing check-crossings check-vt-share check-scan-shift check-power-cycle
    make check-drain-iso check-clock-levels
    make handoff ir-maps   # hand-off views and IR pictures from the last flow and sign-off
    make vectors           # the model's vectors, when DEPTH or the model changes
    make ci                # the test command that CI runs (.ci/run)

A stage is built again when the content of its inputs changes, not their dates. On 8 threads,
in run 024 (a clean checkout) the tile took 30 minutes to GDS and its views and its sign-off
11 (beside the top's flow); the top took 70 minutes to GDS, and its sign-off and the own checks
beside it 57: 2 h 37 min for `make signoff`. Run 017 took 2 h 09 min, run 022 2 h 49 min.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
tile's flow through global placement with the floorplan and scan check
(`scripts/check_floorplan.py`), `signoff run --early` on the tile's placed database and the
top's synthesized netlist, and the four-state reset simulation. On a clean clone of commit
`e404e6a` it took 14 minutes on this machine, beside a sign-off run.

Build results go to `build/`, which may be a link to a cache folder; `make` rebuilds
everything from committed files.
