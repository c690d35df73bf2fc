# Blanes-SGU

Blanes-SGU is the scatter-gather network of a stream-programmed baseband accelerator. Eight
identical tiles (`sgu_tile`), one for each 8-lane vector cluster, take eight 32-bit complex
samples per cycle, compute each word's destination lane from its element index and one of four
stride-and-offset rules, and deliver the words through a three-stage Omega network with
per-lane deferred queues. The tiles sit on the switchable rail VDD_SG in a 12:1 strip under a
top (`sgu_top`) on VDD, which holds the register port, the power-state sequencer, the
isolation clamps and a registered output slice per tile. The target is ASAP7 at 1.1 GHz.

**Release 1.0 is signed off.** One `make signoff` from a clean checkout of commit `d5ffb63`
(tag `v1.0`, run 017) built both levels to GDS and gave `SIGNOFF PASS` for the tile (27
passed) and the top (29 passed), and every own check passed, flat timing across both levels
among them. Both levels stay over the specification's cell estimates (below, under Status).
Since then `make` builds the tile on a new clock tree by default, and that design is **not
signed off**: its one clean `make signoff` (run 021, commit `5b10177`) failed the tile's static
IR drop (0.32% on VDD and 0.38% on VSS against 0.3%), and with it the top's `levels` check,
which reads the tile's verdict; every other sign-off check of both levels and every own check
passed, flat timing among them. The miss is in `signoff/pending`; release 1.0 is rebuilt from
tag `v1.0`.

![Routed top, 1000.5 x 83.4 um: the eight tiles (grey) under the band of output slices, clamps and clock gates, the register port and sequencer at the west end](runs/img/sgu_top_final.png)

## Targets and results

Every figure is from run 017, the release run (record `runs/017-release.rst`): `make signoff
THREADS=8 SIGNOFF_ARGS="-j 8 --record"` on a fresh clone of commit `d5ffb63` with an empty build
folder, recorded in `runs/signoff.csv`. The own checks ran on its netlists within the same
command; the hand-off targets ran after it on the same build folder.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, tile | 0.909 ns at SS, 27 ps uncertainty, 5% OCV | setup +17.2 ps | run 017 |
| Core clock, top | 0.909 ns at SS, every mode | setup +15.2 ps | run 017 |
| Hold, every mode, SS to FF | no violation | tile +5.3 ps; top +5.1 ps (removal in the shift modes +18.6 ps) | run 017 |
| Port skew | within 45 ps of the mean | tile 27.2 ps; top 29.0 ps | run 017 |
| Clock slew | 60 ps at TT | tile 23.7 ps; top 46.5 ps | run 017 |
| Clock insertion at SS | about 600 ps at the tiles' registers, 575 ps at the bands' (derived in the specification, section Clocking) | 550 ps at the top's port registers (334 ps at FF); 526.8 to 598.6 ps at the registers of both levels, flat | run 017, `make check-clock-levels` |
| Conflict-free throughput | 8 words per cycle per tile | 8.000 | `sgu_tb`, test=conflict_free |
| Latency without contention | at most 9 cycles | 7 | `sgu_tb`, test=latency |
| Tile size | about 25,000 placed instances | 31,166 (21,161 logic, 953 clock, 7,532 hold, 1,520 repair) | run 017 |
| Top size | about 15,000 of its own | 28,136 (19,085 logic, 669 clock, 2,466 hold, 5,916 repair) | run 017 |
| Unit size | about 215,000 | 277,464 (8 x 31,166 + 28,136) | run 017 |
| SLVT share | at most 35% of instances | 0.00% | `make check-vt-share`, run 017 |
| Static IR drop, tile share | 0.3% | VDD 0.24%, VSS 0.25% | run 017 |
| Static IR drop, top | 2.1% of 0.7 V per supply | VDD 0.99%, VDD_SG 1.01%, VSS 0.77% (pictures `runs/img/ir_*.png`, `make ir-maps`) | run 017 |
| Unclamped VDD_SG to VDD crossings | 0 | 0 of 2,480 tile outputs | `make check-crossings`, `make isolation-report` (`runs/017-isolation.txt`), run 017 |
| Power-cycle simulation on the final netlist | passes | passes (3 off windows, 75,608 words, 0 errors) | `make check-power-cycle`, run 017 |
| Scan shift through every chain | passes | passes (44 chain runs, 0 findings) | `make check-scan-shift`, run 017 |
| Flat timing, every mode, SS and FF | no violation | setup +5.5 ps (`func`, SS), hold +5.1 ps (`func_off`, FF) | `make check-flat-timing`, run 017 |
| DRC, LVS, routing | clean | clean at both levels | run 017 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | run 017 |
| Mutants | 26 of 30 and 14 of 20 in control | 30 of 30 and 20 of 20 at both levels | run 017 |
| Power with the tiles | none set | 77.9 mW at TT on the workload (tile 8.50 mW) | run 017 |
| Sign-off | SIGNOFF PASS at both levels | tile `SIGNOFF PASS` (27 passed); top `SIGNOFF PASS` (29 passed) | run 017 |

## Release 1.0

Release 1.0 is commit `d5ffb63`, tagged `v1.0`. Run 017 is its one `make signoff` from a clean
checkout (2 h 09 min on 8 threads; the tile's sign-off ran beside the top's flow, the top's
beside the own checks), and every figure in the table above is that run's. Signed off: both
levels, every sign-off check (slack in every mode and corner, hold, removal, port skew, clock
and data slew, IR, power, DRC, LVS, routing, equivalence, gate-level simulation, crossings,
coverage, mutants, lock), and every own check (flat timing, clock across levels, scan shift,
reset, crossings, power cycle, VT share, floorplan, the drain test). `make handoff` built the
views of run 017 (28 files, `GDS MERGE PASS`, `UNCLAMPED CROSSINGS PASS`) and `make
check-handoff-timing` passed (240 figures, largest difference 0.70 ps).

What stayed open at release 1.0 was not a sign-off limit: the cell counts against the
specification's estimates, and the tile's clock tree against the aims that were set for it
(under 200 ps of insertion and about 2,000 hold buffers). Commits after `d5ffb63` make the
grouped tile clock tree the default and change the tile's SDC (`snd_valid`'s minimum input
delay), the tile's repair margins and the top's final pass; `make TILE_TREE=stock` still builds
the stock tile tree, but on those later scripts, so release 1.0 itself is built from the tag.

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

Closed: release 1.0, both levels signed off in one clean `make signoff` (run 017) with every
own check passing. Also closed: the specification (`doc/`), the reference model and vectors,
the RTL of both levels, the testbench with twelve runs, the constraints of every mode, the UPF,
the flow to GDS for both levels with the top's designed clock trunk and a final ECO pass on the
routed wires, the hand-off views (`make handoff`, `make isolation-report`, `make ir-maps`,
`make check-handoff-timing`), the integration notes (`doc/integration.rst`) and the project's
own checks (`scripts/`, `mk/`). Flat timing, the last open check (-4.6 ps in run 015), passes
since the final pass gives the tile inputs the margin that the tile's timing model leaves out
(run 016: +5.5 ps).

Open:

- Sizes: the tile has 31,166 placed instances against about 25,000 and the top 28,136 against
  about 15,000, so the unit sits at 277,464 against about 215,000; 62,722 of them are hold
  buffers (7,532 a tile, 2,466 in the top). No function is padded or cut to meet the estimate.
- The released tile's clock tree misses its aims: 272 ps of insertion at SS (aim under
  200 ps) and 7,532 hold buffers (aim about 2,000). Run 012's tree through the clock gates cut
  the hold buffers to 767 but failed the tile's port skew, and its branch was lost. The grouped
  tree (records `runs/018-tile-clock-groups.rst` and `runs/021-grouped-tree.rst`), now the
  default, clones each gate for every group of at most 16 of its registers, hangs the free
  registers on leaf buffers, builds a BUFx16f tree to those 712 pins and stitches the scan
  chains in clock order. In run 021, one `make signoff` from a clean checkout of `5b10177`,
  its tile has 186.2 ps of insertion at SS, 13.8 ps of port skew, 34.1 ps of clock slew and
  1,433 hold buffers in 24,782 placed instances, and passes every sign-off check but `ir`:
  VDD 0.32% and VSS 0.38% against 0.3%, at the tree's level-3 BUFx16f buffers (about 31 uW
  each; the tile draws 8.70 mW, against 7.69 mW with groups of 24 in run 020). The top on it
  passes every check but `levels` (setup +33.1 ps, hold +8.0 ps, 461.2 ps of clock latency at SS against 550,
  port skew 38.5 ps), flat timing passes (+13.5 ps of setup, +6.8 ps of hold), and the unit
  holds 230,443 placed instances (8 x 24,782 + 32,187) against 277,464 in release 1.0 and about
  215,000. Three trials of the tile alone after run 021 (record) pass the drop: groups of 20
  with 192.6 ps of insertion but 1.7 ps of hold, and BUFx12 or BUFx12f trees at 0.21 to 0.22%
  with 202 to 217 ps; none is in the flow yet.
- Known weaknesses: the tile's Liberty views hold no on-chip variation of the tile's own paths
  (the top derates the model's delay arcs, not its check arcs), which the top's view reads
  about 29 ps of setup and 5 ps of hold too well on the lane-0 `snd_valid` paths (run 016);
  the final pass covers it on the inputs under 35 ps, and `make check-flat-timing` is the check
  that shows it. The placer does not hold a band's cells in its inclusive region (band 3's
  drained register stood in the channel east of its tile, moved by the final pass); the ECO's
  repairs count no wire on the nets they change (EST-0027), which the final pass mends on the
  extracted wires; the ECO's detailed route stops on DRT-1231 and is started again by make
  (twice in run 017).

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
in run 017 the tile took 28 minutes to GDS and its views and its sign-off 9.5 (beside the
top's flow); the top took 56 minutes to GDS and its sign-off 26 (DRC is most of it), beside the
own checks, which took 44 minutes, the scan shift 23 of them: 2 h 09 min for `make signoff`.

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
tile's flow through global placement with the floorplan and scan check
(`scripts/check_floorplan.py`), `signoff run --early` on the tile's placed database and the
top's synthesized netlist, and the four-state reset simulation. On a clean clone of commit
`9ffc7bf` it took 11.6 minutes on this machine, beside another run.

Build results go to `build/`, which may be a link to a cache folder; `make` rebuilds
everything from committed files.
