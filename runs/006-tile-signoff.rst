Run 006: tile with a denser supply grid, signed off
===================================================

The tile was laid out again from its power grid with ``make tile-gds tile-views THREADS=8`` on
the flow of commit ``2a03728`` and signed off with ``signoff run signoff/sgu_tile.toml -j 6
--record``. The run ended ``SIGNOFF PASS sgu_tile: 27 passed`` in 13 minutes.

.. image:: img/sgu_tile_final.png

Changes
-------

Run 004 left two items open. The static drop reached 0.58% on VDD and 0.34% on VSS against
0.3%, with the supplies ideal at six and seven M6 pin shapes 10.752 um apart, so most of the
drop was in the M5 straps between them. The M6 straps now alternate every 42 tracks (5.376 um
a pair), 13 pin shapes a net, and block 39 more of the 1,096 M6 tracks. One scan link missed
hold at FF by 0.074 ps with the flow's 5 ps of margin, so hold is now repaired with 10 ps.

The first sign-off of the new layout then failed ``electrical``: 26 pins of one buffered net of
76 loads reached 340 ps of slew at SS against 320 ps. The net had been under 288 ps before the
ECO stage routed everything again. The ECO now repairs slew with 20% of margin, applies the
flow's cell restrictions (it did not before), reads the SPEF for each corner and locks only the
cells that repair leaves alone.

============================== =============== =============== ===============
Figure                         Run 004         Run 006          Limit
============================== =============== =============== ===============
Setup slack, SS                +14.4 ps        +3.3 ps          0
Hold slack, FF                 -0.074 ps       +6.0 ps          0
Static drop, VDD               0.58%           0.28%            0.3%
Static drop, VSS               0.34%           0.25%            0.3%
Port skew, SS                  23.9 ps         25.5 ps          45 ps
Clock slew, TT                 25 ps           25.2 ps          60 ps
Power (sign-off activity)      8.51 mW         8.61 mW          n/a
Cells (taps and fill aside)    29,154          31,752           about 25,000
Hold buffers                   4,916           8,009            n/a
Utilization                    63.9%           65.9%            n/a
Mutants                        29/30, 19/20    30/30, 20/20     85%, 70%
============================== =============== =============== ===============

The flow's own figures were +5.7 ps of setup after global route, +19.9 ps after detailed
routing (0 markers, 11 minutes) and +7.3 ps after the ECO (134 buffers, 0 markers). The 10 ps
hold margin cost about 3,000 buffers, which is most of the growth in cells. The two surviving
mutants of run 004 are killed by a new test-mode case of the power run (commit ``268e3fe``).

Reproduction
------------

The flow of run 004 (commit ``00671b2``) was also run from a clean clone with an empty build
folder: synthesis, placement, the routed DEF and the netlist came out byte for byte the same as
run 004's (the GDS differs in its time stamp), and its sign-off ended as run 004's did
(``SIGNOFF OPEN``, 25 passed). The tile took 45 minutes to GDS and views on 8 threads.
