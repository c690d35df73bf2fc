Integration notes
=================

Blanes-SGU is delivered as one hard macro, ``sgu_top``, that contains eight copies of the hard
macro ``sgu_tile``. The chip sees only ``sgu_top``. This page lists what the chip must provide
and what it can rely on.

Supplies
--------

============ ======= ==================================================================
Supply       Volts   Use
============ ======= ==================================================================
``VDD``      0.7     always on: register port, sequencer, bands, clamps, output slices
``VDD_SG``   0.7     the eight tiles, switched off by the chip's regulator
``VSS``      0        shared ground
============ ======= ==================================================================

The three supplies enter on M9 from two staggered bump rows at 50 um pitch over the unit, with
VSS alternating with supply bumps and three ``VDD_SG`` bumps to each ``VDD`` bump. The UPF of
the unit defines the domains PD_TOP and PD_SG and the clamps. The chip's UPF must connect the
regulator's output to ``VDD_SG`` and keep ``VDD`` on whenever ``vreg_en`` can be high.

Bumps and pins
--------------

``flow/top/bumps.py`` places 40 bumps of 16 um in two rows, at y = 16.715 um and y = 66.715 um
from the die's south edge, on a 25 um column pitch from x = 14 um, alternating between the rows
(each row 50 um pitch, the rows staggered by 25 um). VSS alternates with supply bumps, and the
supply bumps run ``VDD`` then three ``VDD_SG`` from the west end, so that every ``VDD`` bump is
in the north row next to the band that draws its current:

======= ===== ==================================================================
Net     Bumps x (um), row
======= ===== ==================================================================
VDD     5     39, 239, 439, 639, 839 (north)
VDD_SG  15    64, 164, 264, 364, 464, 564, 664, 764, 864, 964 (south);
              139, 339, 539, 739, 939 (north)
VSS     20    14, 114, 214, ... 914 (south); 89, 189, 289, ... 989 (north)
======= ===== ==================================================================

Each bump sits on five M9 straps of its net, 1.6 um wide at a 3.2 um pitch, which run the height
of the die. The flow writes the list as ``build/sgu_top/bumps.csv``, and the top's LEF abstract
carries the straps as the supply pins.

The cluster ports of tile ``t`` are on M5 on the north edge above that tile, lane by lane, in the
order of the tile's own pins. ``clk`` is on the north edge at the middle of the die, between
tiles 3 and 4. ``reg_*``, ``vreg_*``, ``test_*``, ``rst_n``, ``scan_en`` and the top's scan
pins are on M4 on the west edge. The LEF abstract gives every pin's shape.

Power intent
------------

The UPF (``upf/sgu_top.upf``) declares two power domains and no supply sets: PD_TOP, the top's
own logic on ``VDD`` and ``VSS``, and PD_SG, the eight tile instances on ``VDD_SG`` and
``VSS``. One isolation strategy per tile (``iso_tile_0`` to ``iso_tile_7``) applies to the
tile's outputs with clamp value 0, location parent, and the band's ``clamp_open`` as isolation
signal, active low; the clamps are AND2 cells that the RTL instantiates, so no tool inserts
isolation. The power state table has ``tiles_on`` and ``tiles_off`` (``VDD`` on at 0.7 V
throughout). There are no retention registers and no level shifters: both rails are 0.7 V.

Power-up and power-down
-----------------------

Software writes ``POWER`` bit 0 on the register port, and the sequencer in the top's west end
runs the states of the interface description, section Power sequence. Power-up: ``vreg_en``
rises, the sequencer waits for 16 consecutive cycles of ``vreg_good`` after its two-flop
synchronizer, then starts the tile clocks with tile reset held for 16 cycles, releases reset,
opens the clamps 4 cycles later and drops ``drain`` 4 cycles after that. Power-down: ``drain``
rises, the sequencer waits for every tile to be idle and every output slice empty on two
consecutive cycles (time-out 1024 cycles, which sets ``dropped``), closes the clamps and asserts
tile reset for 16 cycles, stops the clocks and drops ``vreg_en``, then waits for ``vreg_good``
to fall. Write ``RULES`` before ``POWER``, or wait until ``STATUS`` shows the tiles on.

Regulator
---------

The regulator must raise ``vreg_good`` only once ``VDD_SG`` is within its valid range after
``vreg_en`` rises, and must drop it at least 10 ns before ``VDD_SG`` leaves that range, both
for a requested power-down and for a failure. ``vreg_good`` is synchronized inside the unit, so its edges may
come at any time. The unit never raises ``vreg_en`` again until ``vreg_good`` has fallen.

Clocks and resets
-----------------

``clk`` must be running for every power sequence, and a power-down completes only while the
clusters keep taking beats from the receive ports, or after the time-out of 1024 cycles.
``clk`` may stop while no power sequence runs, and a crossing write then waits for it.
``reg_clk`` is independent of ``clk``. The minimum reset lengths are in the interface
description, section Resets. Software must change a rule only while no cluster that uses it is
sending.

Clock at the pin
~~~~~~~~~~~~~~~~

``clk`` enters the top on the north edge between tiles 3 and 4 and drives the trunk's root
buffer only. In run 026 (release 1.2), the top's registers saw it 466.6 ps after the pin at
SS, 352.5 ps at TT and 286.4 ps at FF (mean of the port registers), and the registers of both
levels, flat, 448.7 to 507.3 ps after it at SS (release 1.0, run 017: 550, 414 and 334 ps, and
527 to 599 ps). The unit's timing models count their setup, hold and clock-to-output arcs
from the ``clk`` pin, so these delays are in them: the chip's tree balances the unit as one
sink whose port registers sit at those latencies, and the clusters' port registers should see
the clock at the same time. ``reg_clk`` reaches the register port's flip-flops 124.4 ps after
its pin at SS and 71.5 ps at FF (mean of its port registers, run 026). The source latency at the pin is the chip's; the port budgets below assume the
clusters' clock equals the unit's at its port registers.

Clusters
--------

The send and receive ports of tile ``t`` are on the north edge above the tile, lane by lane.
Both directions are budgeted at 364 ps (40% of the period) outside the unit, counted from the
mean clock arrival at the unit's port registers. The cluster must register its side of every
port.

Test
----

In test mode ``test_iso`` selects whether the tiles are powered and clocked (0) or clamped and
stopped (1). Shift runs at 100 MHz on both clocks; ``scan_en``, ``test_mode`` and ``test_iso``
are held at 0 in functional mode. There are 36 chains, each from ``scan_in[n]`` to
``scan_out[n]``, and each inverts (the kit's scan flip-flops have only an inverted output):

============ ========= ======== ==========================================================
Chains       Clock     Length   Where
============ ========= ======== ==========================================================
0 to 31      ``clk``   1,854    four in each tile (``4t`` to ``4t+3`` for tile ``t``), through
                                the tile's gated clock; they pass the tile's clamps, so
                                ``test_iso`` must be 0 while they shift
32 to 34     ``clk``   1,772 to the top's own registers, out and back along the strip, each
                       1,776    ending on a sequencer count register with a reset
35           reg_clk   128      the register port, ending on the crossing's request register
============ ========= ======== ==========================================================

The top's chain lengths are those of runs 017 and 023 (``build/sgu_top/reports/5_scan.txt``). In test
mode the reset synchronizers pass ``rst_n`` and ``reg_rst_n`` directly, so the tester drives
both resets; the flow repairs their removal and hold in the shift modes.

Resets
------

``rst_n`` must be held low for at least 8 ``clk`` cycles and ``reg_rst_n`` for at least 4
``reg_clk`` cycles; both may assert in any order and together. What each does alone is in the
interface description, section Resets.

Known limitations
-----------------

- Rules may change only while no cluster that uses them is sending; the unit does not enforce
  it. Write ``RULES`` before ``POWER``, or wait until ``STATUS`` shows the tiles on.
- A power-down whose output slices are not emptied by the clusters ends by time-out after 1024
  cycles and sets ``dropped``.
- The unit's static drop was signed off at the workload's power; the specification's limit is
  set at 1.25 times that power, which the drop scales with (section Power grid).
- The timing models are written without derates, and a chip's derates reach their delay
  arcs but not their setup and hold arcs, so the unit's own on-chip variation behind a port is
  not in the chip's view of that port. Inside the unit the same held for the tile's model: the
  top read about 29 ps of setup and 5 ps of hold more than flat timing on the tile's lane-0
  ``snd_valid`` paths (run 016), and its final pass keeps 35 ps of setup and 11 ps of hold on
  those inputs. A chip should time the unit's ports flat, or keep a like margin on them.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/sgu_tile`` and
``build/handoff/sgu_top`` from the routed databases of the last flow run. It never starts a
flow. The routed files are hashed, so the views are written again when their content changes,
and a view older than the database it was made from stops the target.
``build/handoff/MANIFEST`` lists every file with its size, its SHA-256 and the files that it was
made from.

===================== ==================== =============================== =========================================
View                  ``sgu_tile``         ``sgu_top``                     Made from
===================== ==================== =============================== =========================================
Layout                ``sgu_tile.gds``     ``sgu_top.gds``                 the level's streamed ``6_final.gds``
Abstract              ``sgu_tile.lef``     ``sgu_top.lef``                 ``write_abstract_lef`` on ``6_final.odb``
Timing models         ``sgu_tile_SS.lib``, ``sgu_top_SS.lib``,             ``write_timing_model`` on ``6_final.odb``
                      ``_TT``, ``_FF``     ``_TT``, ``_FF``                and ``6_final.spef``
Netlist               ``sgu_tile.v``       ``sgu_top.v``                   ``write_verilog`` on ``6_final.odb``
Netlist with supplies ``sgu_tile.pg.v``    ``sgu_top.pg.v``                ``write_verilog -include_pwr_gnd`` on
                                                                           ``6_final.odb``
Parasitics            ``sgu_tile.spef``    ``sgu_top.spef``                ``6_final.spef``
Constraints           ``sdc/func.sdc``,    ``sdc/func.sdc``, ``func_off``, the files that sign-off reads
                      ``shift``            ``shift``, ``shift_off``,
                                           ``clocks``, ``interface``
Power intent                               ``sgu_top.upf``                 ``upf/sgu_top.upf``
Isolation report                           ``isolation.rpt``,              ``make isolation-report`` on the final
                                           ``isolation_summary.rpt``       netlists and the UPF
===================== ==================== =============================== =========================================

The tile's abstract and timing models are the views of ``make tile-views``, with which the top
was built and signed off. The top's GDS contains the tile's own GDS, and ``make handoff`` takes
it only when every cell name of the tile's GDS is present and the tile cell is placed eight
times with the same instances, shapes and extent as in the tile's GDS (``gds_merged.rpt``).

Abstracts
~~~~~~~~~

The tile's abstract blocks M1 to M6 over its core and carries VDD and VSS on its M6 straps. The
top's abstract blocks M1 to M8 and the implant layers over its core, and carries VDD, VDD_SG
and VSS on its M9 straps, which are not blocked. The top's signal pins are on M5 along the
north edge and on M4 along the west edge.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session of its own corner, from the functional mode
(``func.sdc``) on the propagated clock tree and the extracted wires. The port drivers, derates
and clock uncertainty of the SDC are left out, since the chip applies its own. The top's model
reads the tiles through the tile's model of the same corner. Setup and hold arcs are measured
from the clock edge at the model's clock port, so they include the top's clock insertion delay.
The supply pins appear as plain input pins without ``pg_pin`` groups.

``make check-handoff-timing`` compares the top's SS and FF models with the top's own timing on
its final database and SPEF, for the first, middle and last bit of each cluster and register
port. It fails when a setup, hold or clock-to-output figure differs by more than 2 ps, or when
an arc has no path or a path has no arc.

Netlists and parasitics
~~~~~~~~~~~~~~~~~~~~~~~

``.v`` leaves out the fillers, decaps and taps. ``.pg.v`` contains every cell and connects the
supplies, with each tile's VDD on VDD_SG. The platform's extraction rules hold one process
corner, so one SPEF serves SS, TT and FF. The sign-off run extracts the same file again for each
corner.

Constraints
~~~~~~~~~~~

The mode files source ``clocks.sdc`` and ``interface.sdc`` by their repository path
``constraints/sgu_top/``, and every SDC sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``.
They must therefore be read from the root of a checkout on a machine with the sign-off command
installed.

Isolation report
~~~~~~~~~~~~~~~~

``isolation.rpt`` lists every tile output with its net, clamp instance and cell, the value the
clamp drives while its enable is low, the clamp's enable net and the isolation signal that the
enable was traced to. ``isolation_summary.rpt`` counts the outputs by tile and by port. The
report fails on any unclamped crossing.

``make handoff-faults`` runs each hand-off check on a copy with one fault (a model arc moved by
5 ps, a top GDS whose tile cell is empty, a buffer between a tile output and its clamp) and
fails unless each check fails.

Static IR drop
--------------

The drop of each supply is signed off at both levels against the limits in the specification,
section Power grid. ``make ir-maps`` draws the drop of every supply of each level from the
voltage files of the last sign-off into ``build/handoff/ir``, one picture a net with the worst
point marked and the tile outlines drawn, and lists the worst point of each net in
``worst.txt`` there.

Run 026 (release 1.2) gave at the workload's power (76.6 mW with the tiles
at TT):

======= ======= ============================ ========================================
Level   Net     Worst drop                   Where
======= ======= ============================ ========================================
top     VDD     6.59 mV, 0.94% (limit 2.1%)  (990.2, 80.2) um, band 7's slice clock
top     VDD_SG  6.88 mV, 0.98% (limit 2.1%)  (216.9, 36.8) um, tile 1's supply pin
top     VSS     4.54 mV, 0.65% (limit 2.1%)  (834.5, 72.9) um, band 6's register clock
tile    VDD     1.76 mV, 0.25% (limit 0.3%)  (80.1, 17.6) um in the tile, a clock leaf
tile    VSS     1.81 mV, 0.26% (limit 0.3%)  (15.1, 25.9) um in the tile, a level-3
                                             clock buffer
======= ======= ============================ ========================================

The worst path from a bump to a tile's cell is VDD_SG at the top plus the tile's own share,
0.98% + 0.25% = 1.23% at the workload's power (release 1.0, run 017: 1.01% + 0.24%). Static
drop is linear in current, so at 1.25 times that power it is about 1.5%, against the
specification's 3%. The pictures are ``runs/img/ir_sgu_top_VDD.png``,
``ir_sgu_top_VDD_SG.png`` and ``ir_sgu_top_VSS.png``.
