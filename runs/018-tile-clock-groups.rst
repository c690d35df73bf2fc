Runs 018 and 019: the tile's clock tree built through its clock gates (not released)
=====================================================================================

A second attempt at the tile's clock aims (under 200 ps of insertion at SS and about 2,000
hold buffers), after the gated tree of run 012. It is in the flow as ``make TILE_TREE=groups``
(``flow/tile/cts_groups.tcl`` and ``flow/tile/clock_groups.tcl``); ``make`` without it still
builds release 1.0's tree (``flow/tile/cts.tcl``): with this tree the unit missed flat setup by
8.5 ps (run 018), and the top's final pass stopped on a router error (run 019), so no unit on
it is signed off.

Cause
-----

Under the stock tree (runs 003 to 017) the tree builder takes the 162 clock gates as sinks,
balances their clock pins against the 238 free registers and hangs two or three buffer levels
below each gate. The gated registers then arrive about 100 ps after the free ones, the scan
chains, stitched by location before the tree, link registers of different branches, and about
2,900 endpoints at SS and FF miss hold before repair: the tile of run 017 carries 7,532 hold
buffers, and its registers see the clock 272 ps after the pin at SS.

Changes
-------

``flow/tile/clock_groups.tcl``, sourced by ``flow/tile/cts_groups.tcl`` on the scan stage's
database, ahead of the tree:

- Each clock gate's registers are halved along the longer side of their box until every group
  has at most 24 registers within 45 um of half perimeter (the limits of run 012, whose first
  attempt, by count alone, broke the clock slew limit). The gate becomes an ICGx5 (LVT) at the
  centre of its first group, and a clone with the same enable and test enable drives each
  other group: 211 clones. The free registers get a BUFx8 leaf for each group: 23 leaves.
- The scan chains are stitched again, group after group in the scan stage's column order of
  the groups' centres and within a group in the same order, then cut into the same four chains
  of 1,854 flip-flops with the same ports and input buffers. Each chain changes clock group 97
  to 100 times. ``repair_design`` then buffers the new links, with ``scan_en`` free.
- ``clock_tree_synthesis -clk_nets clk`` builds the tree from the pin to the 396 gates and
  leaves, with the builder's sink clustering. The two BUFx2 that delayed the beat gate's clock
  pin in the stock flow are gone: the beat gate's 298 registers are 13 groups like any other.
- Repair and the later stages are those of the stock flow (hold margin 10 ps).

Trees compared on the placement estimate, before hold repair (run 018, ``make tile-cts
THREADS=4`` on the scan stage's database of run 017, one build folder each):

=============================================== ============ ============ ============ ============
Tree (builder's sink clustering)                own choice   none         size 20,     size 30,
                                                                          60 um        80 um
=============================================== ============ ============ ============ ============
Mean arrival at SS                              207.1 ps     214.1 ps     220.4 ps     232.9 ps
Arrivals at SS, least to most                   186.5-216.0  189.0-223.4  196.7-231.0  183.0-247.5
Port registers, largest offset from their mean  14.4 ps      18.3 ps      18.4 ps      24.3 ps
Buffers from the pin to a gate                  4            4            3            3
Hold endpoints before repair, SS and FF         316          326          343          421
Instances after the tree's hold repair          25,300       25,308       25,402       25,806
=============================================== ============ ============ ============ ============

The builder's own clusters are kept. Larger clusters take one buffer level out but load each
cluster buffer with 20 or 30 gate pins over up to 80 um, which costs more than the level.

Run 018
-------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a fresh clone of commit
``53d41c8`` (branch ``tile-clock2``), started 14:06 UTC. The tile's sign-off failed ``rtl``,
``structure``, ``equiv``, ``crossings``, ``gatesim``, ``power``, ``ir`` and ``parasitics``,
all on one fault of the script: a leaf buffer and its output net had the same name::

    ERROR: Cannot add cell `\clk_leaf_0' because a signal with the same name was already created

Commit ``d7fd2b0`` names the nets ``clk_leaf_N_clk``. The run went on to the top, which was
built to GDS on this tile (47 minutes) and read:

=========================================== =============== ===============
Figure (top, flow's own, run 018)           Run 017         Run 018
=========================================== =============== ===============
Hold buffers added at the tree              731             3,962
Setup and hold after global route repair    +12.7, +10.0 ps +20.0, +9.2 ps
Setup and hold after detailed route         +39.9, +4.1 ps  +26.0, -15.6 ps
Setup and hold after the routed ECO         -5.6, +3.2 ps   +29.1, +6.8 ps
Setup and hold after the final pass         +15.2, +5.0 ps  +29.8, +7.1 ps
Clock latency at SS, sign-off               550 ps          474.6 ps
=========================================== =============== ===============

``make check-flat-timing`` on both netlists failed, in part on the misnamed nets, which had
no parasitics, and in part on a real miss: setup -8.5 ps in ``func`` at SS (TNS -55.1 ps),
from ``snd_valid`` into the enable of a tile's beat clock gate, in tiles 3, 5 and 7::

    Startpoint: snd_valid[42] (input port clocked by clk)
    Endpoint: u_tile_5/u_ingress.u_beat_clock_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
         363.6  895.9 v input external delay
          21.3  919.1 v hold12301/Y (BUFx2_ASAP7_75t_L)
          22.0  941.2 v hold8944/Y (BUFx2_ASAP7_75t_L)
          27.7  968.9 v input3701/Y (BUFx2_ASAP7_75t_L)
          26.5  995.4 v u_tile_5/hold2782/Y (BUFx2_ASAP7_75t_L)
          24.4 1019.8 v u_tile_5/input1406/Y (BUFx2_ASAP7_75t_L)
          67.1 1086.8 v u_tile_5/_25501_/Y (OR4x1_ASAP7_75t_L)
          76.6 1163.4 v u_tile_5/_25502_/Y (OA21x2_ASAP7_75t_L)
          40.7 1204.1 v u_tile_5/wire2204/Y (BUFx12f_ASAP7_75t_L)
          42.9 1247.1 v u_tile_5/wire2203/Y (BUFx12f_ASAP7_75t_L)
          14.5 1261.6 v u_tile_5/u_ingress.u_beat_clock_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)
          ...
         -46.1 1253.0   library setup time
                -8.5   slack (VIOLATED)

The top's own view of the same pin read +35.9 ps of setup (a session on the final database
with the tile's views, ``get_property slack_max`` at ``u_tile_5/snd_valid[2]``): the model gap
is 44.4 ps here, against 29.4 ps under the stock tree (run 016). The gating check sits at the
gate's clock pin, one ICG ahead of the registers to which the input budget counts, so the
enable from ``snd_valid`` has about 45 ps less than a register input; the stock flow's two
delay buffers on the beat gate's clock had given that back. The enable now also fans out to 13
gates, through two BUFx12f. And since the tile now repairs few of its input paths, the top
adds the hold delay on ``snd_valid`` ahead of the tile (two BUFx2 here), inside the tile's
400 ps budget.

A trial of the top's final pass with its setup floor for tile inputs raised from 35 to 50 ps
(that gap and 5 ps), on run 018's build, stopped on ``GRT-0703`` (no routed segment at a pin)
when it sized a tile input's port buffer, and gave no figures. It could not have closed the
miss in any case: the ``snd_valid[0]`` inputs, which miss by up to 7.6 ps flat, hold only 12 to 19 ps of hold
slack in the top's view, too little to lose a 9.6 ps hold buffer at the 11 ps floor. The change
was not kept. The fix belongs in the tile (next steps, below).

Run 019
-------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a fresh clone of commit ``d7fd2b0``
(branch ``tile-clock2``, the tree as default), with ``build`` a link to an empty folder under
``/var/cache``, started 14:54 UTC. The tile's figures below are that run's sign-off
(``SIGNOFF PASS sgu_tile: 27 passed``); its figures were recorded in the clone's
``runs/signoff.csv`` and are kept here as ``runs/019-signoff.csv``. ``runs/signoff.csv`` stays
release 1.0's.

=================================== =============== =============== ===============
Figure (tile, sign-off)             Run 017         Run 019         Limit or aim
=================================== =============== =============== ===============
Setup slack, SS                     +17.2 ps        +7.6 ps         0
Hold slack, FF (every mode)         +5.3 ps         +5.5 ps         0
Mean clock arrival at SS            272 ps          206.1 ps        under 200 ps
Clock skew, SS                      53.1 ps         32.1 ps         n/a
Port skew, SS                       27.2 ps         20.2 ps         45.45 ps
Clock slew, TT                      23.7 ps         57.4 ps         60 ps
Static drop, worst of VDD and VSS   0.25%           0.20%           0.3%
Power (workload activity, TT)       8.50 mW         7.81 mW         n/a
Cell area                           4,954 um2       4,393 um2       n/a
Placed instances (taps aside)       31,166          24,338          about 25,000
  logic / clock / hold / repair     21,161 / 953 /  21,159 / 400 /
                                    7,532 / 1,520   1,257 / 1,522
=================================== =============== =============== ===============

Flow figures of the tile in run 019: after the tree 316 hold endpoints before repair and 1,199
cells of repair; global route -6.3 ps of setup before repair, +3.3 / +10.0 ps after; routed
+10.3 / +6.4 ps with 0 violations; the last stage's 21 hold buffers and route to +7.6 /
+3.4 ps (``scan_en`` free).

The routed tile of run 019 (lane slices in colour, the Omega network dark):

.. image:: img/sgu_tile_run019.png

The top was built on this tile to its routed ECO: the routed ECO +25.0 / +7.8 ps with 0 violations after two
DRT-1231 restarts. The final pass then stopped where the trial above had stopped::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco_final.tcl, 207 GRT-0703

Line 207 is the ``replace_cell`` that sizes a tile input's port buffer to BUFx4f (section "tile
inputs" of ``flow/top/eco_final.tcl``), which ran because some tile input read under 35 ps of
setup in the top's view; under the stock tree the same step sized ``input3718`` cleanly (run
017). With no final database, the top's sign-off failed every check that reads it, and the own
checks that read the top's netlist (scan shift, flat timing, crossings, VT share, power cycle)
could not run; their fault targets that read only the tile's netlist failed as they must (scan
shift on the tile: link swap and enable faults found). The run ended at 16:27 UTC with ``make``
failing, as it must. The recorded figures are in ``runs/019-signoff.csv``: the tile's, and
the top's six checks that ran.

Run 018's top, on its own tile, had passed every check of its sign-off but ``levels`` (which
fails while the tile's report fails): ``SIGNOFF FAIL sgu_top (not signed off): 28 passed;
failed: levels``, with setup +29.8 ps (every mode, SS), hold +5.2 ps (``shift``, FF), 474.6 ps
of clock latency at SS (550 ps in run 017), port skew 26.5 ps, clock slew 41.4 ps at TT and
0.97% of static drop. Its top had 31,680 placed instances (19,084 logic, 732 clock, 5,986
hold, 5,878 repair), against 28,136 in run 017, so the unit would be 8 x 24,339 + 31,680 =
226,392 against 277,464 in run 017 and about 215,000 in the specification.

What stays open
---------------

- Insertion: 206.1 ps at SS against the aim of under 200 ps. Four buffer levels of about
  35 ps each stand above the gates, and the pin's own port driver adds about 21 ps; the trees
  with fewer levels were slower (table above).
- Clock slew: 57.4 ps at TT against 60, on a gate clone that drives 24 registers; a smaller
  group span would give margin, at more clones.
- Flat timing: the beat gate's enable from ``snd_valid``, as above. Next steps, each to be
  judged on the tile's placement and on flat timing after the top's final pass: give the beat
  gate and its clones their own branch, delayed by about one ICG so that their clock pins see
  the edge with the port registers (run 012's port branch, with its delay stopped on the
  earliest register this time); or clone the beat gate with a larger group, so that its
  enable drives fewer gates; or give ``snd_valid`` a tighter budget in the tile's SDC. With
  450 ps in place of 400 for ``snd_valid`` alone (a scratch copy of the SDC, ``make
  TILE_TREE=groups`` to the tree on the same commit), the tile's placement met it after repair,
  +7.6 ps on the beat gate's enable with 207.7 ps of mean arrival; that tile was not routed.
- The top's final pass: sizing a tile input's port buffer by ``replace_cell`` inside the
  global router's incremental mode stops on ``GRT-0703`` with this tile (run 019 and the trial
  of run 018's build). A tile that leaves its inputs more setup would not reach that step; the
  step itself needs the pin's routed segment restored, or the sizing done outside the
  incremental mode and its nets' wires destroyed, as the ECO's own reroute does.
- ``make signoff`` with ``TILE_TREE=groups`` from a clean checkout, once flat timing passes,
  then a release of its own.
