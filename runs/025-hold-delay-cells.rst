Run 025: hold repair with the kit's delay cells (experiment, not merged)
========================================================================

Most of the unit's excess over the specification's estimate of about 215,000 placed instances
is hold delay. In run 024's final top, 4,517 of the 6,198 hold buffers stand on chains ahead
of the tiles' ``snd_data`` (3,811), ``snd_index`` (601), ``scan_in`` (80) and ``snd_rule``
(25) pins, and most of the rest on scan links in the bands (a count by a short probe that
follows each hold buffer's output to its first sink other than a buffer). The band's registers,
from which the cluster inputs' budget counts, see the clock about 25 ps before the tile's
registers (specification, section Clocking), so every cluster data bit needs about 20 to
30 ps of delay at FF ahead of its tile pin. The flow repairs hold with BUFx2 (about 9 ps at
FF), since the platform's list of cells not to use bars every ``*xp*`` cell and with it the
kit's HB delay cells.

Two ideas were tried on copies of run 024's build folder, each from the stage that it
changes. Neither is merged: main stays release 1.1.

Port buffers on the cluster data inputs
---------------------------------------

The top's placement removed the 2,368 port buffers of ``snd_data`` and ``snd_index`` after
``buffer_ports``, so that the hold buffers would serve as port buffers. Hold repair after the
tree then added 5,698 buffers where run 024 added 3,425, and the top had 30,511 instances after
repair against 30,606: the port buffer's own delay had been part of the hold delay. Dropped at
the tree.

HB delay cells in hold repair after the tree
--------------------------------------------

``unset_dont_use`` of HB1xp67 to HB4xp67 (the ``_L`` flavour) ahead of ``repair_timing
-hold`` in the tree stage of each level (branches ``top-hold-delay-cells`` and
``tile-hold-delay-cells``; later repairs keep the list as it is). Repair chose HB4xp67 for
every buffer it added there (area 0.102 um2 against 0.073 for BUFx2). The top ran from its
tree stage to GDS on run 024's tile views, on 8 threads; the tile from its tree stage to GDS
on 4 threads. Each was then signed off with ``signoff run`` into a folder of its own, without
``--record``:

=================================== =============== =============== =============== ===============
Figure                              Tile, run 024   Tile, HB cells  Top, run 024    Top, HB cells
=================================== =============== =============== =============== ===============
Hold buffers after the tree         1,471           590             3,425           2,730
Hold buffers at global route        1,517           645             5,913           3,815
Setup / hold, global route repaired +14.5 / +10.0   +15.1 / +10.0   +22.8 / +9.2    +7.9 / +10.0
Setup / hold, routed                +23.4 / +6.6    +24.9 / +6.7    +30.5 / -7.6    +44.7 / +2.5
Hold buffers, final                 1,551           666             6,198           4,027
                                                    (590 HB4xp67)                   (2,733 HB4xp67)
Placed instances, final             24,767          23,882          31,834          29,661
Cell area                           4,481 um2       4,434 um2       4,134 um2       4,055 um2
Setup slack, SS (sign-off)          +21.4 ps        +28.9 ps        +25.0 ps        +17.4 ps
Hold slack, FF (sign-off)           +6.0 ps         +0.8 ps         +7.0 ps         +7.8 ps
Power (TT)                          8.27 mW         8.13 mW         76.6 mW         76.2 mW
=================================== =============== =============== =============== ===============

Both sign-offs passed every check but ``record``, which compares the figures with
``runs/signoff.csv`` (run 024's) and failed on the wire length, as it must for a changed
layout (tile 175,490 um against 179,600, top 163,250 um against 169,030). DRC, LVS and routing
were clean, so the HB cells routed without trouble at both levels. With both changes the unit
would come to about 8 x 23,882 + 29,661 = 220,700 placed instances against 229,970, and with
less cell area.

What is open before it can be merged:

- The tile's hold at sign-off is +0.8 ps (``scan_in[0]`` into ``head_entry[36]_reg``), against
  +6.0 ps in run 024. The tile's final repair reached only +0.1 ps (21 buffers), and flat
  timing has read hold inside a tile 4 to 6 ps worse than the tile alone, so the margin is too
  thin. The final repair's limit on that input was not looked into.
- The top here was built on run 024's tile views, not on the tile with HB cells, and flat
  timing, scan shift, power cycle and the other own checks were not run on either.
- One clean ``make signoff`` of both changes together, recorded.
