Runs 020 and 021: the grouped tile clock tree in a clean make signoff (not released)
====================================================================================

Runs 018 and 019 left the grouped tile clock tree (``flow/tile/cts_groups.tcl`` and
``flow/tile/clock_groups.tcl``) with a signed-off tile and an unsigned unit: flat setup missed
by 8.5 ps from ``snd_valid`` into the enable of a tile's beat clock gate, and the top's final
pass stopped on ``GRT-0703``. Run 020 is the builds that found and fixed the next causes; run
021 is one ``make signoff`` from a clean checkout of commit ``5b10177``, with this tree as the
default. Its tile fails the static IR drop, so nothing here is released; release 1.0 (tag
``v1.0``, run 017) stands.

Changes, each with the build that showed its cause
--------------------------------------------------

=========== ==================================================================================
Commit      Change and cause
=========== ==================================================================================
``e15a933`` The grouped tree becomes the default (``make TILE_TREE=stock`` builds release
            1.0's). Its tree has a BUFx16f root over BUFx12f and BUFx16f: on the placement
            estimate of run 017's scan database, one tree a session, the mean arrival at SS
            fell from 207.1 to 194.5 ps (BUFx24 as root and in the list: 207.8 ps).
            ``snd_valid`` may arrive 30 ps before the mean clock arrival (tile SDC of both
            modes): in run 018's top the tile's model needed up to 17.7 ps more hold at FF on
            ``snd_valid`` than the tile's own timing gave, and the top put that delay, two
            BUFx2 of about 43 ps at SS, ahead of the pin and so on the path to the beat gate's
            enable (a probe of run 018's final top counted 4,187 top hold buffers in front of
            tile inputs, 88 of them on ``snd_valid``). The top's final pass removes
            tile-input hold buffers before its global route: ``remove_buffers`` inside the
            incremental route had stopped on ``GRT-0703``, and run 019's top then passed its
            final pass (+29.8 / +7.8 ps, 0 router violations).
``da9a540`` The nets from the ``snd_valid`` pins to their port buffers are held from repair.
            In the first build of ``e15a933`` the tile's hold repair put three BUFx2 (66 ps at
            SS) between the pin and its port buffer, ahead of the fork to the enable, whose
            setup fell from 30.7 to 1.7 ps after the tree; held, it stays at 30.7 ps.
``35fb4bf`` Clock groups of at most 16 registers, not 24. In run 020's first build the tile's
            sign-off failed only ``clocks``: 64.37 ps of clock slew at TT (limit 60) on a
            group of 23 registers within 22 um.
``e24f6f3`` Tile setup repaired to 15 ps at global route, and to 10 ps ahead of the ECO's
            route. In run 020's second build the global-route repair ended at +0.4 ps, the
            routed tile read -0.8 ps and the ECO's tile -6.1 ps (Omega valid into the head
            entries, 11 endpoints), and the tile's sign-off failed ``slack``.
``c918a03`` The ECO's setup repair inside the global router's incremental mode. A trial on
            the second build's routed tile crashed in the router's callback (signal 11 in
            ``addDirtyNet``) when sizing outside it.
``56328d7`` The ECO's setup repair, by sizing alone, after its slew and hold repair: with the
            global routes in place ahead of them, ``repair_design`` stopped on ``RSZ-0074``
            in a second trial. On that routed tile the repair sized 2 cells.
``5b10177`` The top's final pass moves a register that stands over 40 um from its clock
            buffer, with no other register buffer within 30 um, along its row to 30 um from
            its own buffer. In run 020's first build the top's sign-off failed only
            ``clocks`` (and ``levels``, which follows the tile): band 3's drained register,
            61 um east of its band's buffer, read 63.9 ps of clock slew at TT. On a copy of
            that build's routed ECO the pass moved the drained registers of bands 2 and 3 to
            474.96 um, and its route ended with 0 router violations at +36.6 / +5.2 ps; a
            session at TT on the routed trial read 28.7 ps of slew at both clock pins,
            against 63.9 and 61.0 ps on the build itself (sign-off: 63.9 ps).
=========== ==================================================================================

Run 020
-------

All builds ran ``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a fresh clone with
``build`` a link to an empty folder under ``/var/cache``.

- First build, commit ``e15a933``, started 16:53 UTC: stopped after the tile's clock-tree
  stage, whose report showed the enable at 1.7 ps (above). A first start of it had been
  stopped incompletely, and its sub-make ran in the same folder beside the second start; that
  folder was discarded. Started again on a fresh clone of ``da9a540`` at 17:07 UTC; this is
  "run 020's first build" in the scripts' comments. Figures below.
- Second build, commit ``35fb4bf``, started 17:44 UTC: stopped during the tile's sign-off once
  it had failed ``slack`` (-6.1 ps, above).
- Builds of ``e24f6f3`` (18:22), ``c918a03`` (18:36) and ``56328d7`` (18:53) were stopped
  before the tile's ECO, each when a trial of the next change showed the stage would fail or
  when the next change was made; none reached a sign-off.

Run 020's first build, commit ``da9a540``:

=========================================== =============== ===============
Figure                                      Tile            Top
=========================================== =============== ===============
Clock tree, placement estimate              396 pins, mean  0 hold buffers
                                            194.5 ps at SS  ahead of
                                                            ``snd_valid``
                                                            (global route)
Setup and hold after global route repair    +10.3, +10.0 ps +7.2, +9.2 ps
Setup and hold, routed                      +13.4, +6.3 ps  +37.0, -11.6 ps
Setup and hold after the ECO (and final     +12.9, +8.1 ps  +36.6, +5.2 ps
pass)
Sign-off                                    FAIL ``clocks`` FAIL ``clocks``,
                                            (26 passed)     ``levels``
                                                            (27 passed)
Clock latency at SS, sign-off               183.9 ps        453.0 ps
Port skew, SS                               21.0 ps         36.6 ps
Clock slew, TT                              64.37 ps        63.9 ps
Setup, hold (sign-off)                      +12.9, +8.1 ps  +36.8, +5.2 ps
=========================================== =============== ===============

Its own checks passed scan shift and flat timing: ``func`` at SS setup +10.8 ps, hold at FF
+5.2 ps in every mode, so the beat gate's enable no longer binds across the levels.

Run 021: one make signoff from a clean checkout of ``5b10177``
--------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a fresh clone of commit
``5b10177``, with ``build`` a link to an empty folder under ``/var/cache``, started at 19:00:46
UTC. No stage was run by hand and nothing was copied into the build folder. The tile reached
GDS and its views at 19:24 and its sign-off ended at 19:34; the top reached GDS at 20:15 and
its sign-off ended at 20:45; the own checks and their fault targets ended at 21:05, and
``make`` ended with ``signoff: failed: sgu_tile sgu_top`` (2 h 05 min). Both sign-offs were recorded with
``--record`` in the clone's ``runs/signoff.csv``, which is kept here as
``runs/021-signoff.csv``; ``runs/signoff.csv`` stays release 1.0's.

The tile fails one check::

    FAIL  ir           0 of 2 items passed, 562 s
            fail drop/VDD: 0.32314 % (at most 0.3), 2.26 mV at hold2596 (15.471, 52.11)
            fail drop/VSS: 0.38071 % (at most 0.3), 2.67 mV at clkbuf_3_2__f_clk (15.498, 52.38)
    SIGNOFF FAIL sgu_tile (not signed off): 26 passed; failed: ir; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

and the top fails only ``levels``, which reads the tile's verdict::

    FAIL  levels       0 of 1 items passed, 0 s
            fail sgu_tile: build/signoff/sgu_tile/report.json says FAIL
    SIGNOFF FAIL sgu_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The drop is one point: the level-3 buffer ``clkbuf_3_2__f_clk`` (BUFx16f, 30.9 uW at the
workload's activity, the largest single power in the tile) on its M1 rail, with a hold buffer
beside it. The rest of the tile stays under about 0.2% (the map below,
from ``make ir-maps`` on this run's voltage files). With 712 tree pins the eight level-3
buffers each drive 13 to 15 BUFx16f leaves (41 to 43 fF), and the tile draws 8.70 mW, against
7.69 mW with 396 pins in run 020's first build, whose worst drop was 0.24%.

.. image:: img/ir_sgu_tile_VSS_run021.png

=================================== =============== =============== =============== ===============
Figure (sign-off)                   Tile, run 017   Tile, run 021   Top, run 017    Top, run 021
                                    (release 1.0)                   (release 1.0)
=================================== =============== =============== =============== ===============
Setup slack, SS (every mode)        +17.2 ps        +21.0 ps        +15.2 ps        +33.1 ps
Hold slack, FF (every mode)         +5.3 ps         +6.8 ps         +5.1 ps         +8.0 ps
Removal, shift modes, FF            n/a             n/a             +18.6 ps        +14.2 ps
Clock latency at SS                 272 ps          186.2 ps        550 ps          461.2 ps
Clock skew, SS                      53.1 ps         26.6 ps         n/a             58.7 ps
Port skew, SS (limit 45.45 ps)      27.2 ps         13.8 ps         29.0 ps         38.5 ps
Clock slew, TT (limit 60 ps)        23.7 ps         34.1 ps         46.5 ps         37.5 ps
Static drop (limit 0.3% tile,       0.24 / 0.25%    0.32 / 0.38%    0.99 / 1.01 /   0.96 / 1.03 /
2.1% top): VDD / (VDD_SG) / VSS                                     0.77%           0.78%
Power at TT, workload               8.50 mW         8.70 mW         77.9 mW         80.2 mW
Cell area                           4,954 um2       4,514 um2       3,865 um2       4,161 um2
Placed instances, taps aside        31,166          24,782          28,136          32,187
  logic / clock / hold / repair     21,161 / 953 /  21,159 / 661 /  19,085 / 669 /  19,084 / 781 /
                                    7,532 / 1,520   1,433 / 1,529   2,466 / 5,916   6,442 / 5,880
=================================== =============== =============== =============== ===============

The unit: 8 x 24,782 + 32,187 = 230,443 placed instances, against 277,464 in release 1.0 and
about 215,000 in the specification; 17,906 of them are hold buffers (8 x 1,433 + 6,442), against
62,722. The top's hold buffers rose from 2,466 to 6,442: 4,528 of them stand on chains of
buffers ahead of the tiles' ``snd_data`` (3,792), ``snd_index`` (638), ``scan_in`` (62) and
``snd_rule`` (36) pins, none ahead of ``snd_valid`` (a count on this run's final top). The
grouped tile pads few of its inputs for hold itself, and those inputs have about 280 ps of
setup slack in the top's view (run 018), so the buffers cost no setup there.

Flow figures. Tile: 712 tree pins (527 gate clones, 23 leaves), mean arrival 194.0 ps at SS on
the placement estimate, 343 hold endpoints before repair; global route -12.1 ps (TNS
-221.7 ps) before repair, +14.6 / +10.0 ps after it; routed +15.1 / +6.9 ps; the ECO's 21 hold
buffers and sizing to +21.0 / +6.8 ps, 0 router violations. Top: hold buffers ahead of the
tiles' ``snd_valid`` pins 0; global route +13.6 / +9.5 ps after repair; routed +15.8 /
-1.0 ps; routed ECO +32.1 / +8.0 ps after one DRT-1231 restart; the final pass moved the
drained registers of bands 2 and 3 (506.25 and 515.97 um) to 30 um from band 3's register
buffer and routed to +33.1 / +8.0 ps with 0 violations.

The routed tile of run 021 (lane slices in colour, the Omega network dark):

.. image:: img/sgu_tile_run021.png

Own checks
~~~~~~~~~~

On this run's final netlists and SPEF files, by the same ``make signoff``:

=========================== ======== ==========================================================
Check                       Result   Figures
=========================== ======== ==========================================================
``check-floorplan-tile``    pass     0 failures
``check-floorplan-top``     pass     0 failures
``check-reset``             pass     RTL and both synthesized netlists; each patched RTL fails
``check-scan-shift``        pass     44 chain runs, 0 findings (1,577 s); both fault targets
                                     fail (4 and 1 findings)
``check-flat-timing``       pass     setup +13.5 ps (``func``, SS), hold +6.8 ps (``func``,
                                     FF); the fault target fails
``check-crossings``         pass     0 unclamped crossings; the fault netlist fails
``check-vt-share``          pass     SLVT 0 of 230,435 cells; the fault target fails
``check-power-cycle``       pass     3 off windows, 1,063 off samples, 1,120 full-rate cycles,
                                     75,608 words checked, 0 errors; the fault target gives
                                     3,195 errors
``check-clock-levels``      pass     registers of both levels 441.0 to 512.4 ps at SS, flat;
                                     each band's slice 5.3 to 27.8 ps before its tile's output
                                     registers at SS, 8.5 to 22.4 ps at FF (bound 50 ps)
``check-drain-iso``         pass     7 ``test_iso`` stops in DOWN_DRAIN, ``snd_ready`` held 0
=========================== ======== ==========================================================

Flat timing by mode (ps):

=========== ======== ========== ==========
Mode        Corner   Setup WNS  Hold WNS
=========== ======== ========== ==========
func        SS       +13.5      +24.9
func        FF       +240.1     +6.8
func_off    SS       +33.1      +24.9
func_off    FF       +283.7     +8.0
shift       SS       +641.2     +31.5
shift       FF       +780.6     +9.7
shift_off   SS       +641.2     +31.5
shift_off   FF       +780.6     +9.7
=========== ======== ========== ==========

No hand-off views were built from this run, since it is not a release.

Trials of the tile alone after run 021
--------------------------------------

To find a tree that keeps the insertion under 200 ps and the drop under 0.3%, three tiles were
built to GDS from fresh clones of ``c66a51f``, each with one change to the tree and otherwise
run 021's scripts, beside run 021 on 2 or 3 threads, and judged by ``signoff run
signoff/sgu_tile.toml --only power,ir,clocks,slack``:

=================================== =============== =============== =============== ===============
Figure (sign-off, tile alone)       Run 021:        Groups of 20,   Groups of 16,   Groups of 16,
                                    groups of 16,   BUFx16f tree    BUFx4 to BUFx12 BUFx8 and
                                    BUFx16f tree                    tree, BUFx12    BUFx12f below a
                                                                    root            BUFx16f root
=================================== =============== =============== =============== ===============
Mean arrival, placement estimate    194.0 ps        193.4 ps        219.8 ps        200.7 ps
Clock latency at SS                 186.2 ps        192.6 ps        217.4 ps        202.3 ps
Setup, hold                         +21.0, +6.8 ps  +21.5, +1.7 ps  +21.7, +5.9 ps  +17.1, +4.9 ps
Port skew, SS                       13.8 ps         16.2 ps         11.9 ps         9.4 ps
Clock slew, TT                      34.1 ps         46.5 ps         33.3 ps         32.9 ps
Static drop, worst of VDD and VSS   0.38%           0.26%           0.21%           0.22%
Power at TT, workload               8.70 mW         8.28 mW         9.09 mW         9.17 mW
Placed instances, taps aside        24,782          24,767          24,875          24,848
  clock / hold                      661 / 1,433     535 / 1,551     853 / 1,336     853 / 1,311
=================================== =============== =============== =============== ===============

Each of the three passes the four checks that it ran. Groups of 20 are the only one under
200 ps, but its hold slack is 1.7 ps (2.2 ps in the flow's own reading after the ECO, whose
hold repair aims at 10 ps), where flat timing has read hold inside a tile 4 to 6 ps worse than
the tile alone. A fourth build after run 021, groups of 20 on 8 threads from a fresh clone of
``9ffc7bf`` with a second hold repair added after the ECO's setup sizing, gave the same figures
to the last digit as the build of groups of 20 on 3 threads: that repair found nothing under
its margin, and the hold fell from +7.0 ps on the routed tile to +2.2 ps (flow's reading) when
the ECO, after repairing 33 endpoints to its 10 ps margin on the wires it could estimate,
routed every net again. Its sign-off run failed ``ir`` only on the pending row, which had
nothing under it. The loss is in the ECO's full reroute, not in its setup sizing. The trees of
BUFx12 and BUFx12f spread the clock's current over more and smaller buffers and keep the drop
near 0.2%, at 202.3 and 217.4 ps of insertion. None of them has been built into a unit; the next
step is groups of 20, with the ECO's hold margin raised to cover its full reroute (or its
reroute kept to the changed nets, as the top's is), in one ``make signoff`` from a clean
checkout.
