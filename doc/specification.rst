Blanes-SGU specification
========================

Blanes-SGU is the scatter-gather network of a stream-programmed baseband accelerator. It moves
complex samples between the eight lanes of each of eight vector clusters. Every cluster has its
own tile, ``sgu_tile``, which is hardened once and placed eight times in the top, ``sgu_top``.
The tiles sit on the switchable rail VDD_SG, and the top stays on VDD. The unit is built in
ASAP7 for a core clock of 1.1 GHz. The ports, registers and sequences that users see are in
the interface description. This page gives the structure, the cycle rules that the reference
model and the RTL share, the floorplan and the clocking.

Tile pipeline
-------------

A word passes seven registers from the send port to the top's receive port. Without contention
it is delivered seven cycles after it is accepted, against a limit of nine.

===== ===================== ===============================================================
Edge  Unit                  Register written at the end of the cycle
===== ===================== ===============================================================
0     ``sgu_ingress``       ingress register: 8 words, indices, valid mask, rule select
1     ``sgu_dest`` (8)      head register or deferred queue, with the lane one-hot
2     ``sgu_arbiter``       Omega input register
3     ``sgu_omega`` stage 1 stage 1 output register
4     ``sgu_omega`` stage 2 stage 2 output register
5     ``sgu_omega`` stage 3 receive register, driving the tile's ``rcv_`` pins
6     ``sgu_out_slice``     output slice in the top, driving the top's ``rcv_`` ports
===== ===================== ===============================================================

The cycle rules below are exact. The reference model follows them cycle by cycle, and its
vectors are compared with the RTL on every output in every cycle.

Ingress
~~~~~~~

The ingress register loads the beat in every cycle in which the beat moves (``snd_ready`` and
any bit of ``snd_valid``), with the lanes that are valid. In any other cycle its valid mask is
cleared. Words, indices and the rule select load only with the beat.

Destination units
~~~~~~~~~~~~~~~~~

``cfg_rule`` is registered at the tile's pins. Lane ``i``'s destination unit applies rule
``snd_rule`` of the ingress register to the index in the ingress register and writes the lane
one-hot into queue ``i``, together with the word and index (a 45-bit entry).

Deferred queues
~~~~~~~~~~~~~~~

Queue ``i`` belongs to send lane ``i`` and feeds Omega input ``i``. It has a head register and
a first-in first-out store of ``DEPTH`` entries, so it holds at most ``DEPTH + 1`` words.
``DEPTH`` is set in the RTL package (see Sizes). In each cycle, with ``pop`` the
arbiter's grant to the head and ``in`` the valid word from the destination unit:

* When the head is empty or pops, it takes the oldest stored word if there is one, otherwise
  ``in``. A word ``in`` that does not go to the head is stored behind the others.
* When the head is valid and does not pop, ``in`` is stored.

Let ``held`` be the number of words in queue ``i`` after the edge, and ``flight`` be 1 while
``snd_ready`` is high in the current cycle. At each edge ``snd_ready`` is set for the next cycle
to ``rst_n and not drain and (held + flight + 1 <= DEPTH + 1 for every queue)``. The condition
counts the beat in the ingress register as present whether or not one was sent, so that
``snd_ready`` depends on no input of the same cycle. Under full conflict-free load every queue
holds only its head, and ``snd_ready`` stays high.

The tile's ``snd_ready`` pin is this register ANDed with ``rst_n`` and with ``not drain``, so
that it falls in the cycle in which the tile reset or ``drain`` arrives. A tile whose clock was
stopped by ``test_iso`` while ``drain`` rose therefore refuses the first beat after the restart,
although its register still holds the ``snd_ready`` from before the stop. Both pins come from
registers in the band, so ``snd_ready`` still depends on no cluster input of the same cycle.

Arbiter
~~~~~~~

Omega input register ``i`` is free in a cycle when it is empty or when the first Omega stage
takes its word in that cycle. The head of queue ``i`` requests its lane when it is valid and
input register ``i`` is free. Each destination lane ``d`` has a round-robin arbiter with a
pointer ``p[d]`` (0 at reset). It grants the first requester among queues ``p[d]``,
``p[d]+1``, ... ``p[d]+7`` (mod 8), and after a grant to queue ``g`` sets ``p[d]`` to
``g + 1`` (mod 8). A pointer without a grant keeps its value. A granted head pops and its word
loads Omega input register ``i``. An input register that is free and gets no word becomes
empty.

This is the one loop that must close in a single cycle: head registers, request matrix, the
eight arbiters, pop, head refill and head register.

Omega network
~~~~~~~~~~~~~

The network has three stages of four 2x2 switches, ``sgu_switch``. Each stage is preceded by a
perfect shuffle: the word at position ``p`` (bits ``p2 p1 p0``) goes to position
``p1 p0 p2``, and switch ``k`` takes positions ``2k`` (its input 0) and ``2k+1`` (its input 1).
Stage 1 routes on bit 2 of the destination lane, stage 2 on bit 1 and stage 3 on bit 0, to
output 0 for a 0 and output 1 for a 1. Output ``j`` of switch ``k`` is position ``2k + j`` of
the stage's output register. After three stages each word sits at the position of its lane.

Each switch input ``j`` has a one-word conflict buffer. The input is ready when its buffer is
empty, and this ready is a register, so that no back-pressure path spans more than one stage. In
each cycle the switch forms one candidate for each input: the buffered word if there is one,
otherwise the arriving word if the previous stage offers one and the input is ready. Output
``o`` of the switch is free when its register is empty or is taken by the next stage in the
cycle. Then:

* A candidate alone on a free output moves to it.
* Two candidates for one free output: a buffered word wins over an arriving one. Between two of
  a kind the switch's toggle decides (input 0 when the toggle is 0), and the toggle inverts.
* A candidate that does not move stays in the buffer, or enters it if it was arriving.

The toggle changes only when it decides. Stage 3 writes the receive register, whose words all
leave together when ``rcv_ready`` is high. An output register that is free and gets no word
becomes empty.

The conflict-free patterns are beats in which the rule has an odd stride and a shift of 0 to 2,
and lane ``i`` carries an index whose bits ``[s+2:s]`` equal ``i``. A shift of 3 leaves only
``e[4:3]``, four values, so it cannot give a full beat of eight lanes. Every such beat is a permutation
``(a * i + b) mod 8``, which an Omega network passes with no internal conflict (the model checks
all 32 permutations). A tile sustains eight words per cycle on them.

``idle`` is a register set at each edge when the tile held no word after the previous edge, in
the ingress register, the queues and heads, the Omega registers and buffers, and the receive
register.

Top
---

=================== ============ ======================================================================
Unit                Clock        Purpose
=================== ============ ======================================================================
``sgu_regs``        ``reg_clk``  register port, rule and power registers, status
``sgu_cdc``         both         request/acknowledge crossing of rules and power, status synchronizers
``sgu_power_seq``   ``clk``      power-state sequencer and regulator handshake
``sgu_band``        ``clk``      one per tile: control registers, reset synchronizer, clock gate, clamps
``sgu_out_slice``   ``clk``      one per tile, two-entry receive slice
``sgu_iso_clamp``   none         AND2 clamps in VDD on every tile output
``sgu_clock_gate``  ``clk``      ICG wrapper
``sgu_sync``        any          two-flop synchronizer wrapper
``sgu_reset_sync``  any          reset synchronizer wrapper, bypassed in test mode
=================== ============ ======================================================================

Output slice
~~~~~~~~~~~~

The slice is a two-entry first-in first-out store of beats. Its ready to the tile is high when
it holds fewer than two beats, taken from registers. A tile beat enters when any clamped
``rcv_valid`` is high and the slice is ready. The oldest beat drives the top's ``rcv_`` ports,
and leaves when ``rcv_ready`` is high. The slice empties while its tile's reset is asserted.

Register crossing
~~~~~~~~~~~~~~~~~

The register port sends its values to ``clk`` as one held message of 34 bits: the rules, the
power request and a reset mark. A four-phase request and acknowledge qualify it, each
synchronized by two flops. The register side raises the request with the message held, the
``clk`` side takes the message when it sees the request, waits ten cycles for the rules to
reach the pin register of the east tile and raises the acknowledge, the register side drops the request, and the
``clk`` side drops the acknowledge. A four-phase exchange recovers from a reset of either side
in any phase, because each side's level returns to 0 with its reset and the other side waits
for that level.

The register side sends a message after each crossing write, after its own reset ends (with the
reset mark) and when the ``clk`` side's ready flag rises. With the ``clk`` side out of reset,
the request for the marked resend rises at the fifth ``reg_clk`` edge after ``reg_rst_n`` ends.
After ``rst_n``, the resend's request rises at the third ``reg_clk`` edge after the ready flag
rises, or later if a message is still on its way. The ``clk`` side takes a request at the third
``clk`` edge after it rises, once its ready flag is high.

On the ``clk`` side a marked message holds the rules. From then on every new rule value waits in
a pending register and is applied when the sequencer reaches OFF. While the rules are held the
sequencer sees no power request, so it powers the tiles down as the interface description,
section Resets, gives. Any message clears the fault lock.

Clocking
--------

``clk`` enters at the middle of the north edge and runs as a trunk along the band north of the
tiles. Each tile's clock comes from an ICG in its band. The top's tree starts each tile's clock
earlier than the top's registers by the tile's own insertion delay, so that the output slices
and the tile's port registers see one clock. Every register bank with an enable is gated
through ``sgu_clock_gate``, whose test enable is ``scan_en``.

The clock is distributed by a designed trunk, built by the flow's own script from the
positions of the tiles and the ``clk`` pin:

=============== ========= ==================================================================
Level           Cells     Place
=============== ========= ==================================================================
root            1         at the ``clk`` pin, in the channel between tiles 3 and 4
repeater        2         halfway to each half node, 120 um from the root
half            2         above the middle of tiles 0 to 3 and of tiles 4 to 7
quarter         4         above the middle of each pair of tiles, 120 um from its half
leaf            8         above the centre of each tile, 60 um from its quarter
west branch     4         three repeaters and a leaf over four equal segments to the west end
=============== ========= ==================================================================

Every trunk cell is a BUFx12, and every tile's leaf sits behind five of them and about 420 um of
wire. The trunk's nets are routed at twice the spacing on M4 to M7, and its cells are
fixed once placed. Each leaf drives two branches. One is a trim buffer and the tile's ICG
(ICGx4, for a sharp edge at the tile's clock pin), placed in the band's first row straight above
the tile's clock pin. The other is a delay chain and the band's own tree: a root buffer that
drives the band's clock gates and one buffer for its free registers, below which the stock
tree builder builds the local trees. Every path between a band and its tile therefore shares
the clock down to the leaf, and only the branches below it differ.

The tile's own tree is built through its clock gates (``flow/tile/cts_groups.tcl`` and
``flow/tile/clock_groups.tcl``, runs 018 to 022). Each gate is cloned, as an ICGx5, once for
every group of at most 20 of its registers within 45 um of half perimeter; each clone stands at
the centre of its group and drives it with no buffer between, so the group's size sets the
clock slew (groups of 24 read up to 64.37 ps at TT, run 020; groups of 20 read 45.4 ps, run
022). The free registers get a BUFx8 leaf for each such group. The tree builder builds the
tree from the pin to these 601 pins with a BUFx16f root over BUFx12f and BUFx16f, and the scan
chains are stitched again in clock order, group after group, so that few scan links cross
between branches. Groups of at most 16 gave 712 pins, a larger tree whose level-3 BUFx16f
buffers missed the static IR drop (0.38% against 0.3%, run 021). Its registers see the clock
187.7 ps after the pin at SS, 139.5 ps at TT and 112.9 ps at FF (run 022), and the tile
carries 1,551 hold buffers. The tile's final repair routes every signal net again but keeps
the clock nets' routes, so that the registers' arrivals stay those on which hold was
repaired. The beat gate's
clock pin is one ICG ahead of the registers against which the input budget counts, so its
enable from ``snd_valid`` has about 45 ps less than a register input. The tile therefore takes
``snd_valid``'s hold delay itself, on the branches to its registers behind the fork to the
enable (section Tile port budgets), and the top adds none ahead of the pin: with hold buffers
there, flat timing missed that enable's setup by 8.5 ps (run 018). Release 1.0's tree, the
builder's from the pin to the 162 gates with two or three buffer levels below each (272 ps at
SS and 7,532 hold buffers, run 017), is kept as ``make TILE_TREE=stock``.

The band's registers must see the clock 25 ps before its tile's registers, which see it at the
ICG's output plus the tile's insertion delay from its Liberty view. The cluster inputs' budget
counts from a band register, and sign-off gives no reconvergence credit between that reference
and the tile's clock pin, so the derates take both branches below the leaf. Without the offset
``snd_valid`` misses setup at SS, and with it FF hold on ``snd_valid`` stays positive. The
chain ahead of each band's root is set to that aim with BUFx4 and BUFx2 steps, after the early
branches inside the band have been padded up to the band's 98th percentile. Both are set on the
placement estimate, again on the global routes, and once more by adding cells on the extracted
wires. The west end's registers are aimed at the mean of the bands. A register or gate takes the
clock from the band that it stands in, since the placer may move a band's control register
away from its band.

Insertion delay
  The trunk's five BUFx12 and about 420 um of wire bring ``clk`` to a leaf in about 260 ps at
  SS, and the trim buffer and the tile's ICG add about 65 ps, so a tile's clock pin sees the
  edge about 325 ps after the ``clk`` pin. The tile's own tree adds its insertion delay from
  its view (272 ps at SS in runs 013 and 017), so the tile's registers sit at about 600 ps,
  and the band's registers are aimed 25 ps before them, at about 575 ps. Half of run 007's
  650 to 800 ps is out of reach while the tile's own tree takes 272 ps: the figure chosen is
  the tile's insertion plus the trunk, with no pad on the trunk. Run 017, the release run,
  measured 550 ps at the top's port registers and 527 to 599 ps at the registers of both
  levels, flat, at SS. On the grouped tile tree the top measured 474.6 ps at its port
  registers at SS in run 018 (tile 206 ps), 461.2 ps in run 021 (tile 186.2 ps) and
  467.6 ps in run 022 (tile 187.7 ps), with the registers of both levels 444.2 to 516.7 ps
  after the pin, flat; the grouped tree thus takes the tiles' registers about 85 ps earlier
  than release 1.0's.

The register that drives a tile's ICG enable is on the band's tree, so it is clocked about one
tile insertion delay after the ICG, and the gating check keeps the rest of the period.

A wire from the west end to the east tile is about 840 um and costs about 330 ps on M6 with
optimal repeaters, a third of the period. Every control that crosses the strip (rules,
``drain``, tile reset, clock enable, clamp enable, and ``idle`` on its way back) is therefore
registered again in the band above its tile, and the sequencer's counts include that cycle.
The core reset is synchronized again above each tile.

The rules are the exception. In run 007 their one-cycle path from the west end to the bands
of tiles 6 and 7 missed setup by 64 ps, so each band's rule register takes its value from the
band to its west, and band 0 from the rule register of the west end. New rules reach band
``k`` in cycle ``k + 1`` after the west end holds them, and tile 7's pin register in cycle 9.
The acknowledge of a ``RULES`` write waits for that. Rules held after a register-port reset
load when the sequencer reaches OFF and reach every tile before the earliest release of a tile
reset, at least 32 cycles later. A ``RULES`` write that is taken during a power-up can reach
tile 7 up to nine cycles after tile 0 and after the tiles' ready has risen, so software writes
``RULES`` before ``POWER``, or waits for ``STATUS.on``, as the rule that rules change only
while the send ports that use them are idle requires.

Power domains
-------------

The tiles are the domain PD_SG on VDD_SG, and everything else is PD_TOP on VDD. Both rails are
0.7 V and share VSS. Every tile output passes an AND2 clamp in PD_TOP whose other input is the
clamp enable, so valid and ready signals read 0 while the tiles are off. The clamp cells are
kit cells instantiated in ``sgu_iso_clamp`` and placed in the band. Scan chains stay within one
domain.

Floorplan
---------

The tile is 1.6:1 with its long side north. Its outline is set from the first synthesis at 52%
starting utilization, because the perfect-shuffle wiring crosses the tile's full width and is
wire-bound. The eight tiles sit in one row along the south edge of the die, west to east and
not mirrored, with 8 um channels. A 12 um band north of the tiles holds each tile's output
slice, clamps, clock gate, control registers and reset synchronizer directly above it. The west
end holds the register port, the sequencer and the synchronizers. The die is about 12:1.

Cluster ports and tile scan pins sit on the north edge above their tiles, lane by lane, and the
tile's signal pins sit on its north edge in the same order, so that top and tile pins line up.
``clk`` enters at the middle of the north edge. ``reg_``, ``vreg_``, ``test_``, ``rst_n`` and
the top's scan pins are on the west edge. Inside a tile the eight lanes are columns from west to
east in pin order, with the queues and arbiters in the middle.

Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the three supplies.

Tile port budgets
~~~~~~~~~~~~~~~~~

The top gives the clusters 364 ps (40% of the period) outside its cluster ports, counted from
the mean clock arrival at the port registers. The tile's budgets add the top's own share of
each path.

===================================== ======== ===============================================
Tile pins                             Budget   Outside the tile
===================================== ======== ===============================================
``snd_*`` and ``scan_in`` inputs      400 ps   364 ps at the top's port, its port buffer and
                                               about 20 um of wire to the tile pin
``snd_ready`` and ``scan_out``        400 ps   a clamp in the band, wire and the top's 364 ps
``rcv_*`` and ``idle`` outputs        180 ps   a clamp and wire to the output slice or a band
                                               register directly above, and its setup
``rcv_ready``, ``cfg_rule``,          180 ps   clock-to-output of a band register directly
``drain``, ``rst_n`` inputs                    above, and wire
===================================== ======== ===============================================

The minimum delay outside the tile is 0 on every input but ``snd_valid``, which may arrive
30 ps before the mean clock arrival. In the top's view the tile's timing model needed up to
17.7 ps more hold at FF on ``snd_valid`` than the tile's own timing gave (run 018), and the
top's hold repair adds 10 ps of margin; the tile takes both, behind the fork to its beat gate's
enable. The nets from the ``snd_valid`` pins to their port buffers are held from repair, since
hold repair otherwise put the delay ahead of the fork.

Power grid
----------

The tile has M1 and M2 followpins, M5 vertical straps and M6 horizontal straps. The M6 straps
are its supply pins, and they are narrow and evenly spaced to leave the shuffle wiring its
tracks. The top has followpins on VDD, M7 straps down to the tile pins and its own rows, M8
straps along the strip and M9 straps under the bump columns. The band above the tiles draws
the top's current along the strip, so its four M8 straps are 2.0 um wide (three VDD, one VSS)
and every VDD followpin in the band carries a 0.288 um M6 strap as well.

Supply enters from two staggered bump rows at 50 um pitch. VSS alternates with supply bumps,
three VDD_SG to each VDD. The first VDD bump is at x = 39 um, in the west end beside the
register port and the sequencer, and every VDD bump is in the north row, next to the band. Over the tiles VDD_SG and VSS take nearly all of M8.
Each 16 um bump sits on five M9 straps of its net, 1.6 um wide at a 3.2 um pitch, which run
the height of the strip and take vias to every M8 strap of their net that they cross. The IR
analysis feeds each strap at nine points 2 um apart under its bump.

The limit is 3% of drop on each supply at 1.25 times the power of full injection with uniformly
random destinations. Static drop is linear in current, so the limit is 2.4% at the workload's
own power, which is what sign-off measures. The drops of the two levels add, and the budget is
split into 0.3% inside a tile, fed at its M6 pins, and 2.1% at the top, from the bumps to the
tile pins and the top's cells. The first estimate is 11.5 mW per tile and 20 mW in the top at
the typical corner, so each VDD_SG bump carries about 9.4 mA.

Sizes
-----

A tile is estimated at 25,000 placed instances and the top at 15,000 of its own. With 45-bit
entries, the queues and heads hold ``8 x (DEPTH + 1) x 45`` flip-flops, the Omega network about
2,200 (24 output registers and 24 buffers of 40 bits and 8 input registers) and the ports about
600. ``DEPTH`` may lie between 4 and 12. It was set from the first synthesis and placement to
bring the tile's placed instances nearest 25,000.

====== ============ ========= ============ =================== =========
DEPTH  Synthesized  Flops     Placed       Tile outline (um)   Note
====== ============ ========= ============ =================== =========
4      n/a          n/a       15,693       89.856 x 56.192
8      17,770       5,960     18,704       101.520 x 63.360
12     21,221       7,416     22,287       112.320 x 70.144    chosen
====== ============ ========= ============ =================== =========

Placed counts leave out taps and endcaps. Each step of ``DEPTH`` adds about 900 instances, so
12 is the value nearest the estimate. The tile then stays about 2,700 instances under it before
the clock tree and hold repair, and no function is added to close the gap.

Derived sizes
-------------

Tile outline
  At ``DEPTH`` 12 the synthesized tile, with its flip-flops replaced by scan flip-flops, has
  3,966 um2 of cells. At 52% this needs a core of 7,626 um2, which at 1.6:1 is 110.6 x 68.6 um.
  With core margins of 0.864 um at the sides and 0.54 um at the south and north, rounded to the
  M5 pitch and the row height, the tile is 112.320 x 70.144 um.

Tile pins
  The tile has 657 signal pins, all on M5 along its north edge. Of the 2,340 M5 tracks across
  112.32 um, 2,147 are clear of the M5 straps, so the pins stand 3.27 tracks (0.157 um) apart
  on average.

Tile supply straps
  The M6 straps are 0.16 um wide, VDD and VSS alternating every 5.376 um, which takes about 5%
  of the M6 tracks over the tile and leaves the rest to the perfect-shuffle wiring.

Die
  The west end is 40.176 um, the eight tiles take 8 x 112.320 um and the seven channels
  7 x 8.208 um, with a 4.32 um margin at the east end: 1000.512 um. The height is the tile,
  a 0.54 um halo, a 12.2 um band and the margins: 83.430 um. The die is 12.0:1.

Latency
  A word accepted in cycle ``n`` is in the ingress register after edge ``n``, in its head
  register after ``n + 1``, in the Omega input register after ``n + 2``, in the three stage
  registers after ``n + 3`` to ``n + 5`` and in the output slice after ``n + 6``. It is
  delivered in cycle ``n + 7``, two cycles inside the limit of 9.

IR budget
  The limit of 3% at 1.25 times the workload's power is 2.4% at the workload's power. The
  drops of the two levels add, so the tile takes 0.3% and the top 2.1%.
