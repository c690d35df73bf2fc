Run 016: flat timing, the final pass on tile inputs (trial on run 015's routed ECO)
===================================================================================

Run 015 signed off both levels, but ``make check-flat-timing`` (both routed netlists timed
flat, one corner a session) missed setup at SS in ``func`` by 4.6 ps, on ``snd_valid[0]``,
``[8]`` and ``[24]`` into the ingress clock gates of tiles 0, 1 and 3 (TNS -10.1 ps).

Cause
-----

The same paths through the top's own timing, which reads the tile as its Liberty view, at
``u_tile_0/snd_valid[0]`` in run 015 (one OpenROAD session with SS and FF, the
functional constraints and the routed SPEF):

=============================== ============ ============ ==========
Path                            Top's view   Flat         Difference
=============================== ============ ============ ==========
``snd_valid[0]`` setup, SS      +24.8 ps     -4.6 ps      29.4 ps
``snd_valid[1]`` setup, SS      +50.2 ps     +21.3 ps     28.9 ps
``snd_valid[0]`` hold, FF       +23.9 ps     +18.7 ps     5.2 ps
=============================== ============ ============ ==========

The tile's model is written without derates (``flow/tile/views.tcl``), and the top derates
the model's delay arcs but not its check arcs, so the 5% early and late derates of the tile's
own clock and data paths behind the pin are missing from the top's view: about 29 ps of setup
on these paths. Lane 0's path inside the tile is 25 ps longer than lane 1's (its own hold
buffer, 28.7 ps at SS, then an OR4 and an OA21 into the gate's enable, whose setup is
58.6 ps), so only the lane-0 inputs fail. Ahead of the pin, each of the four passed a BUFx2
hold buffer at the port (20.9 ps at SS, 9.1 ps at FF) and a BUFx2 port buffer (28.1 ps at SS).
Of the top's tile inputs, only these four read less than 35 ps of setup in the top's view.

Fix
---

The final pass (``flow/top/eco_final.tcl``, section "tile inputs") treats a tile input whose
setup slack reads under 35 ps (the 29.4 ps difference and 5 ps) as short of margin: it removes
the hold buffers on the chain of single-load buffers that drives the input, each only while the
hold slack left, less the buffer's delay at FF, stays at 11 ps or more (the 5.2 ps difference
and the 5 ps hold margin), and if the setup slack is still under 35 ps it sizes the chain's
other buffers up to BUFx4f, keeping each only if setup rises and hold stays at 11 ps. The
functional inputs are untimed in the shift modes (checked on run 015: ``inf`` in ``shift``).
``make signoff`` also runs each level's sign-off beside the next step (the tile's beside the
top's flow, the top's beside the own checks).

Trial
-----

Commit ``d5ffb63``'s final pass was run by ``make top-gds THREADS=8`` in run 015's build
folder; only ``6_final`` and the GDS were built again (the stage's input hash changed, every
other stage's did not). The pass's report:

::

    tile input u_tile_0/snd_valid[0]: setup 24.8 ps, hold 23.9 ps; hold8149 (BUFx2_ASAP7_75t_L, 9.1 ps at FF) removed
    tile input u_tile_1/snd_valid[0]: setup 25.0 ps, hold 23.8 ps; hold8192 (BUFx2_ASAP7_75t_L, 9.1 ps at FF) removed
    tile input u_tile_3/snd_valid[0]: setup 28.5 ps, hold 20.2 ps; hold8533 (BUFx2_ASAP7_75t_L, 9.1 ps at FF) removed
    tile input u_tile_2/snd_valid[0]: setup 29.1 ps; input3718 sized from BUFx2_ASAP7_75t_L to BUFx4f_ASAP7_75t_L (setup 32.9 ps, hold 17.8 ps)
    tile inputs: 3 hold buffers removed, 1 buffers sized

Tile 2's hold buffer stayed, since its hold slack less the buffer's 9.1 ps would have left
10.5 ps. A first version without the sizing left that input at -0.1 ps flat.

``make check-flat-timing`` on the trial's netlists:

=========== ======== ================= ================= ================= =================
Mode        Corner   Setup, run 015    Setup, run 016    Hold, run 015     Hold, run 016
=========== ======== ================= ================= ================= =================
func        SS       -4.6 ps           +5.5 ps           passes            +13.9 ps
func        FF       passes            +236.5 ps         passes            +5.2 ps
func_off    SS       passes            +15.2 ps          passes            +5.8 ps
func_off    FF       passes            +282.5 ps         passes            +5.1 ps
shift       SS, FF   passes            +685.7, +802.9    passes            +31.6, +9.9 ps
shift_off   SS, FF   passes            +685.7, +802.9    passes            +31.6, +9.9 ps
=========== ======== ================= ================= ================= =================

``FLAT TIMING PASS``. The worst setup is now ``snd_valid[16]`` into tile 2's ingress gate
(+5.5 ps); the worst hold at FF is ``snd_valid[24]`` into tile 3's lane-0 input register
(+5.2 ps), whose hold buffer was removed (15.1 ps in run 015).

The trial's top sign-off (``signoff run signoff/sgu_top.toml -j 6``, not recorded):
``SIGNOFF PASS sgu_top: 29 passed``, setup +15.2 ps and hold +5.1 ps (figures
``setup_slack_ns=0.015219 hold_slack_ns=0.005089 power_mw=77.935``).

The release run (run 017) builds both levels from a clean checkout of ``d5ffb63`` and is the
record of this change.
