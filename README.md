# Blanes-SGU

Blanes-SGU is the scatter-gather network of a stream-programmed baseband accelerator. Eight
identical tiles (`sgu_tile`), one for each 8-lane vector cluster, take eight 32-bit complex
samples per cycle, compute each word's destination lane from its element index and one of four
stride-and-offset rules, and deliver the words through a three-stage Omega network with
per-lane deferred queues. The tiles sit on the switchable rail VDD_SG in a 12:1 strip under a
top (`sgu_top`) on VDD, which holds the register port, the power-state sequencer, the
isolation clamps and a registered output slice per tile. The target is ASAP7 at 1.1 GHz.

**Both levels are signed off, in release 1.2.** Run 026, one `make signoff` of commit
`3f1f874` (tag `v1.2`), gave `SIGNOFF PASS` for the tile (27 passed) and the top (29 passed),
and every own check passed, flat timing across both levels among them. Release 1.2 holds the
sequencer's power request while a resend after `reg_rst_n` holds the rules (commit `5368cbb`),
and the commits after `3f1f874` change only run records and documents. The top, and so the
unit, stay over the specification's cell estimates (below, under Status).

![Routed top, 1000.5 x 83.4 um: the eight tiles (grey) under the band of output slices, clamps and clock gates, the register port and sequencer at the west end](runs/img/sgu_top_final.png)

## Targets and results

Every figure is from run 026 (record `runs/026-release.rst`): `make signoff THREADS=8
SIGNOFF_ARGS="-j 8 --record"` of commit `3f1f874`, recorded in `runs/signoff.csv`, on a build
folder that held only the tile, built by make from the same tile sources just before. The own
checks ran on its netlists within the same command, and the hand-off targets after it on the
same build folder (`make handoff`: 28 files, `GDS MERGE PASS`; `make check-handoff-timing`: 240
figures, largest difference 1.24 ps, `HANDOFF TIMING PASS`). The tile's figures equal release
1.1's (run 024) to the last digit. Release 1.1's figures are in `runs/024-release.rst` and
`runs/024-signoff.csv`, release 1.0's in `runs/017-release.rst` and `runs/017-signoff.csv`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile | 0.909 ns at SS, 27 ps uncertainty, 5% OCV | setup +21.4 ps | run 026 |
| Core clock, top | 0.909 ns at SS, every mode | setup +45.0 ps | run 026 |
| Hold, every mode, SS to FF | no violation | tile +6.0 ps; top +7.7 ps (removal in the shift modes +17.7 ps) | run 026 |
| Port skew | within 45 ps of the mean | tile 15.5 ps; top 26.1 ps | run 026 |
| Clock slew | 60 ps at TT | tile 45.4 ps; top 31.9 ps | run 026 |
| Clock insertion at SS | about 600 ps at the tiles' registers, 575 ps at the bands' (derived in the specification, section Clocking) | 466.6 ps at the top's port registers (286.4 ps at FF); the tile's tree 187.7 ps; 448.7 to 507.3 ps at the registers of both levels, flat | run 026, `make check-clock-levels` |
| Conflict-free throughput | 8 words per cycle per tile | 8.000 | `sgu_tb`, test=conflict_free |
| Latency without contention | at most 9 cycles | 7 | `sgu_tb`, test=latency |
| Tile size | about 25,000 placed instances | 24,767 (21,159 logic, 535 clock, 1,551 hold, 1,522 repair) | run 026 |
| Top size | about 15,000 of its own | 32,126 (19,114 logic, 741 clock, 6,394 hold, 5,877 repair) | run 026 |
| Unit size | about 215,000 | 230,262 (8 x 24,767 + 32,126) | run 026 |
| SLVT share | at most 35% of instances | 0.00% (0 of 230,254 cells) | `make check-vt-share`, run 026 |
| Static IR drop, tile share | 0.3% | VDD 0.25%, VSS 0.26% | run 026 |
| Static IR drop, top | 2.1% of 0.7 V per supply | VDD 0.94%, VDD_SG 0.98%, VSS 0.65% (pictures `runs/img/ir_*.png`, `make ir-maps`) | run 026 |
| Unclamped VDD_SG to VDD crossings | 0 | 0 of 2,480 tile outputs | `make check-crossings`, `make isolation-report` (`runs/026-isolation.txt`), run 026 |
| Power-cycle simulation on the final netlist | passes | passes (3 off windows, 75,608 words, 0 errors) | `make check-power-cycle`, run 026 |
| Scan shift through every chain | passes | passes (44 chain runs, 0 findings) | `make check-scan-shift`, run 026 |
| Flat timing, every mode, SS and FF | no violation | setup +21.4 ps (`func`, SS), hold +7.7 ps (FF, every mode) | `make check-flat-timing`, run 026 |
| DRC, LVS, routing | clean | clean at both levels | run 026 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | run 026 |
| Mutants | 26 of 30 and 14 of 20 in control | 30 of 30 and 20 of 20 at both levels | run 026 |
| Power with the tiles | none set | 76.6 mW at TT on the workload (tile 8.27 mW) | run 026 |
| Sign-off | SIGNOFF PASS at both levels | tile `SIGNOFF PASS` (27 passed); top `SIGNOFF PASS` (29 passed) | run 026 |

## Releases

Release 1.2 is commit `3f1f874`, tagged `v1.2`. Run 026 is its `make signoff` (2 h 46 min on 8
threads, after 30 minutes for the tile; record `runs/026-release.rst`). It signs off the same
set as release 1.1 below, on both levels and every own check. Against release 1.1 it changes
one thing in the RTL: the register crossing gives the sequencer no power request while a
marked resend holds the rules, so that a resend after `reg_rst_n` that carries `POWER` = 1
still powers the tiles down before the held rules load (design review R12, `test=reset_reg`).
The tile is the same, and the top was laid out again from synthesis. The documents gained the
timing of the resend, `vreg_en`, `core_ready` and the STATUS synchronizers, and the meaning of
`dropped`.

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

The RTL was frozen at commit `2f3ed22`. It changed three times since, each time for a reason
from a report or a failing test: in commit `3d9466b`, for the setup misses of run 007 (the rules
pass east one band a cycle, and a `RULES` write is acknowledged once tile 7's pin register
holds them), in commit `ecb9fed`, for the failing drain test (the tile's `snd_ready` is gated
with `drain` as well as `rst_n`; design review R18), and in commit `5368cbb`, for a failing
reset case (the sequencer sees no power request while a marked resend holds the rules, so a
resend that carries `POWER` = 1 still powers the tiles down before the held rules load; design
review R12). The last change is in the top alone. The outlines that the specification's
utilization gives are:

| Level | Width | Height | Area |
|---|---|---|---|
| `sgu_tile` | 112.320 um | 70.144 um | 7,878.6 um2 |
| `sgu_top` (die) | 1000.512 um | 83.430 um | 83,472.7 um2 |

A later RTL change needs a reason from a report, a review or a failing test.

## Status

Closed: both levels signed off with every own check passing in one `make signoff` of release
1.2 (run 026; `signoff/pending` is empty), as in releases 1.1 (run 024) and 1.0 (run 017). Also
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

- Sizes: the tile has 24,767 placed instances against about 25,000, and the top 32,126 against
  about 15,000, so the unit sits at 230,262 against about 215,000 (run 026); the top's hold
  buffers (6,394) and repair and port buffers (5,877) are most of the excess. No function is
  padded or cut to meet the estimate. Run 025 (record `runs/025-hold-delay-cells.rst`, not
  merged) repaired hold after the tree with the kit's HB delay cells at each level: both levels
  passed every sign-off check but the comparison with the recorded figures, at 23,882 and
  29,661 placed instances (about 220,700 for the unit), but the tile's hold fell to +0.8 ps,
  too thin for the flat margin, and no own check ran on it.
- Known weaknesses: the tile's Liberty views hold no on-chip variation of the tile's own paths
  (the top derates the model's delay arcs, not its check arcs), which the top's view reads
  about 29 ps of setup and 5 ps of hold too well on the lane-0 `snd_valid` paths (run 016); the
  final pass covers it on the inputs under 35 ps, and `make check-flat-timing` is the check
  that shows it. The top's shift-mode stage before the ECO (`flow/top/shift_hold.tcl`) times
  the shift modes with the kit's ICG Liberty, which leaves the registers behind clock gates
  untimed and picks another port reference register than sign-off; the stage on the final wires
  (`flow/top/shift_final.tcl`) reads Liberty without that arc condition and repaired the one
  miss that this left in run 022 (-3.4 ps). The placer does not hold a band's cells in its
  inclusive region (band 3's drained register stood in the channel east of its tile, moved by
  the final pass); the ECO's repairs count no wire on the nets they change (EST-0027), which
  the final pass mends on the extracted wires; the ECO's detailed route stops on DRT-1231 and
  is started again by make, up to five sessions a route (twice in run 017, three times in the
  ECO's route and once in the final pass's in run 026). The top's worst data slew in run 026 is
  319 ps against the limit of 320, on `place1183/A` in the `rst_n` distribution along the
  strip. The power-down after a marked resend is tested in UP_RESET, UP_RELEASE and UP_OPEN by
  timing `vreg_good` ahead of the resend's measured arrival, so the state it lands in is shown
  only by when `vreg_en` falls (20, 30 and 30 cycles after it, as the abort from each state
  takes).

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
beside it 57: 2 h 37 min for `make signoff`. In run 026 the top took 117 minutes to GDS, with
four sessions of the ECO's detailed route, and the own checks 49.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
tile's flow through global placement with the floorplan and scan check
(`scripts/check_floorplan.py`), `signoff run --early` on the tile's placed database and the
top's synthesized netlist, and the four-state reset simulation. On a clean clone of commit
`bf14577` it took 11 minutes on this machine.

Build results go to `build/`, which may be a link to a cache folder; `make` rebuilds
everything from committed files.
