Blanes-SGU interface
====================

Blanes-SGU connects eight vector clusters to each other lane by lane. Each cluster sees one
tile through a send port and a receive port. Software sees the unit through a register port
on its own clock, and the chip's regulator sees it through a four-phase handshake. This page
gives everything that is visible at the ports of ``sgu_top`` and at the pins of ``sgu_tile``,
with the timing that a testbench needs to check it.

Clocks and conventions
----------------------

``clk`` runs at 1.1 GHz (0.909 ns). ``reg_clk`` runs at 100 MHz and has no phase relation to
``clk``. Every port of the cluster interface and every port of the register interface is
sampled and driven on the rising edge of its clock. A cycle is one period of ``clk`` unless
a ``reg_clk`` cycle is named.

Tile ``t`` of the top (``u_tile_t``, west to east) owns bits ``[8t+7:8t]`` of the per-lane
buses and bit ``t`` of the per-tile buses. Lane ``i`` of tile ``t`` is lane ``l = 8t + i`` of
the top. Its word is ``snd_data[32l+31:32l]`` and its index ``snd_index[5l+4:5l]``, and the
same layout holds for ``rcv_data`` and ``rcv_index``. The rule select of tile ``t`` is
``snd_rule[2t+1:2t]``.

Top ports
---------

========================== ===== ===== ==========================================================
Port                       Dir   Width Description
========================== ===== ===== ==========================================================
``clk``                    in    1     core clock
``rst_n``                  in    1     core reset, active low, asserts asynchronously
``snd_valid``              in    64    a word is offered on the lane
``snd_ready``              out   8     the tile accepts a beat in this cycle
``snd_data``               in    2048  32-bit complex sample per lane
``snd_index``              in    320   5-bit element index per lane
``snd_rule``               in    16    rule select per tile, for the whole beat
``rcv_valid``              out   64    a word is delivered on the lane
``rcv_ready``              in    8     the cluster takes the tile's beat in this cycle
``rcv_data``               out   2048  word per lane
``rcv_index``              out   320   element index per lane
``reg_clk``                in    1     register port clock
``reg_rst_n``              in    1     register port reset, active low, asserts asynchronously
``reg_req``                in    1     access request, held until acknowledged
``reg_we``                 in    1     1 for a write
``reg_addr``               in    8     byte address
``reg_wdata``              in    32    write data
``reg_ack``                out   1     one-cycle acknowledge
``reg_rdata``              out   32    read data, valid with ``reg_ack``
``vreg_en``                out   1     request to the regulator to switch VDD_SG on
``vreg_good``              in    1     VDD_SG is within its valid range, asynchronous
``scan_en``                in    1     scan shift enable
``test_mode``              in    1     test mode, held at 1 through scan
``test_iso``               in    1     in test mode, clamps the tiles and stops their clocks
``scan_in``                in    36    scan chain inputs
``scan_out``               out   36    scan chain outputs
========================== ===== ===== ==========================================================

Scan chains ``4t`` to ``4t+3`` belong to tile ``t`` and chains 32 to 35 to the top. Chain 35
is the top's ``reg_clk`` chain. In functional mode ``scan_en``, ``test_mode`` and ``test_iso``
are held at 0.

Tile pins
---------

``sgu_tile`` has the top's cluster ports at one tile's width and the pins below. Every output
of the tile passes a clamp in the top before it reaches anything else.

=============== ===== ===== ===============================================================
Pin             Dir   Width Description
=============== ===== ===== ===============================================================
``clk``         in    1     gated core clock from the tile's clock gate in the top
``rst_n``       in    1     tile reset, active low, synchronous
``snd_valid``   in    8     per lane
``snd_ready``   out   1     from a flip-flop, gated with ``rst_n`` and ``drain``
``snd_data``    in    256
``snd_index``   in    40
``snd_rule``    in    2
``rcv_valid``   out   8     per lane, from the receive register
``rcv_ready``   in    1     from the top's output slice, registered there
``rcv_data``    out   256
``rcv_index``   out   40
``cfg_rule``    in    32    the four rules, registered at the tile's pins
``drain``       in    1     holds ``snd_ready`` low from the cycle it arrives
``idle``        out   1     no word is held anywhere in the tile
``scan_en``     in    1
``scan_in``     in    4
``scan_out``    out   4
=============== ===== ===== ===============================================================

Send port
---------

A beat is the set of lanes whose ``snd_valid`` bit is high. The beat moves in a cycle in which
``snd_ready`` is high and at least one bit of the tile's ``snd_valid`` is high. Every lane of
the beat carries its own word and index, and the whole beat uses the rule that
``snd_rule`` selects. A cluster that sees ``snd_ready`` low holds its beat unchanged.

``snd_ready`` comes from a flip-flop in the tile and never depends on ``snd_valid`` in the
same cycle. It is high only while ``drain`` is low and every deferred queue can take the beat in
the ingress register and one more. Its exact rule is in the specification, section Deferred
queues.

Receive port
------------

A beat moves in a cycle in which ``rcv_ready`` is high and at least one bit of the tile's
``rcv_valid`` is high. All valid lanes of the beat move together. Words keep their index, and
a word sent on any lane arrives on the lane that its rule selects. The order in which words
of different send lanes arrive is given by the reference model, cycle by cycle. Words from one
send lane to one receive lane arrive in the order sent.

With no contention, a word offered in cycle ``n`` and accepted in that cycle is delivered in
cycle ``n + 7``, when ``rcv_ready`` is high. ``rcv_valid`` is 0 while the tile's clamps are
closed.

Destination rule
----------------

``cfg_rule`` and the rule register hold four rules, rule ``r`` in bits ``[8r+7:8r]``.

====== ====== =====================================
Bits   Field  Meaning
====== ====== =====================================
[1:0]  shift  ``s``, right shift of the index
[4:2]  stride ``a``
[7:5]  offset ``b``
====== ====== =====================================

A word with index ``e`` goes to lane ``(a * ((e >> s) mod 8) + b) mod 8``, with ``e``
zero-extended, so that every field value is defined. For ``s = 3`` the lane depends on
``e[4:3]`` alone.

Register port
-------------

A request is held on ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` until
``reg_ack`` is high for one ``reg_clk`` cycle. A read returns its data on ``reg_rdata`` in
the acknowledge cycle, and ``reg_rdata`` is 0 in every other cycle. The requester drops
``reg_req`` in the cycle after the acknowledge or issues its next request there. Address bits
``[1:0]`` are ignored.

A read is acknowledged in the second cycle after ``reg_req`` is seen: with ``reg_req``
sampled high at ``reg_clk`` edge ``n``, ``reg_ack`` is sampled high at edge ``n + 2``. A write
to ``ID`` or ``STATUS`` or to an unused address is acknowledged in the same way and has no
effect, with ``reg_rdata`` at 0. A write to ``RULES`` or ``POWER`` is a crossing write: it is
acknowledged only after the ``clk`` side has taken the new value and, for ``RULES``, after
the value has reached every tile's pin register. Rules held after a register-port reset
are the exception: they wait in the clk side's pending register until the sequencer is in
OFF (see Resets). A crossing write is acknowledged at edge ``n + 7`` while
the ``clk`` side runs, and waits while the ``clk`` side is in reset.

======= ======== ======= ============ ====================================================
Address Name     Access  Reset        Description
======= ======== ======= ============ ====================================================
0x00    ID       RO      0x53475501   unit identifier
0x04    RULES    RW      0x00000000   the four destination rules
0x08    POWER    RW      0x00000000   bit 0: 1 requests the tiles on; bits 31:1 read 0
0x0C    STATUS   RO      see below    power state and events
======= ======== ======= ============ ====================================================

Every other address reads 0.

===== ============ =============================================================================
Bit   Name         Description
===== ============ =============================================================================
0     on           the sequencer is in ON and the tiles take traffic
1     busy         the sequencer is in any state but OFF and ON
2     fault        ``vreg_good`` fell while the tiles were powered
3     dropped      a power-down ended by its time-out, and words may have been lost
4     good         ``vreg_good`` as synchronized to ``clk``
5     core_ready   the ``clk`` side is out of reset and has acknowledged the port's resend after
                   the last reset of either side
31:6  reserved     read 0
===== ============ =============================================================================

STATUS bits are synchronized one by one to ``reg_clk`` and lag the ``clk`` side by up to
three ``reg_clk`` cycles, and ``core_ready`` by up to four. ``reg_rst_n`` also clears the STATUS
synchronizers, so an access acknowledged before the sixth ``reg_clk`` edge after the reset ends
reads STATUS as 0. ``fault`` and ``dropped`` stay set until the next power-up starts.

Requests that meet
~~~~~~~~~~~~~~~~~~

The register port serves one request at a time, so two requests never meet inside it.
A write to ``RULES`` or ``POWER`` that arrives while the port is resending its values after
a reset is acknowledged after the message that carries it. A resend carries the port's values
as they stand when its request rises, so a write that arrived earlier is carried by it and
acknowledged after it. Rules may change only while the send ports that use them are
idle, and the unit does not enforce this.

A ``POWER`` write that arrives during a power-up or power-down is taken at once. A request off
during a power-up aborts it as the Power sequence gives, and a request on during a power-down
is acted on from OFF. Back-to-back writes of 0 and 1 therefore end with the tiles on, after a
full power-down.

Power sequence
--------------

The tiles are powered only while ``POWER`` bit 0 is 1. The sequencer in the top moves
through the states below. ``good`` is ``vreg_good`` after a two-flop synchronizer.

============== ======== ========== ======== ====== ===== ================================================
State          vreg_en  Tile clock Tile rst Clamps drain Leaves when
============== ======== ========== ======== ====== ===== ================================================
OFF            0        stopped    asserted closed 1     request on, no fault lock, ``good`` low
UP_WAIT        1        stopped    asserted closed 1     ``good`` high 16 consecutive cycles
UP_RESET       1        running    asserted closed 1     after 16 cycles
UP_RELEASE     1        running    released closed 1     after 4 cycles
UP_OPEN        1        running    released open   1     after 4 cycles
ON             1        running    released open   0     request off
DOWN_DRAIN     1        running    released open   1     drained, or time-out
DOWN_RESET     1        running    asserted closed 1     after 16 cycles
DOWN_CLOCK     1        stopped    asserted closed 1     after 4 cycles
DOWN_VREG      0        stopped    asserted closed 1     ``good`` low
============== ======== ========== ======== ====== ===== ================================================

A request off in UP_WAIT goes to DOWN_VREG, in UP_RESET to DOWN_RESET, and in UP_RELEASE or
UP_OPEN to DOWN_DRAIN.

``drain`` stays asserted from OFF until four cycles after the clamps open, so that a tile's own
``snd_ready`` never rises before the clamped port's. A cluster that holds a beat through a
power-up therefore has it accepted exactly once.

In DOWN_DRAIN the sequencer waits 8 cycles for ``drain`` to reach every ``snd_ready``. It then
closes the clamps once every tile reports ``idle`` and every output slice is empty, on two
consecutive cycles. The sequencer sees each tile's ``idle`` register and each output slice's
empty flag through two registers, the band's and one at the west end. With the 8-cycle wait,
DOWN_RESET therefore begins 10 cycles after DOWN_DRAIN at the earliest. The cluster must take
the beats in the output slices for this to happen. If that has not happened 1024 cycles after
DOWN_DRAIN began, the clamps close anyway and ``dropped`` is set. Outside a fault, every
accepted word is either delivered before the clamps close or counted by ``dropped``, and no
word is delivered after a later power-up that was accepted before it.

The regulator must keep VDD_SG valid for at least 10 ns after ``vreg_good`` falls. The fall
passes two synchronizer flops, the sequencer and the band register before the clamps close,
which takes up to 4 cycles (3.6 ns), and the rest is margin. A fall of ``good`` in any state
from UP_RESET to DOWN_CLOCK closes the clamps and asserts tile
reset on the next edge, sets ``fault`` and the fault lock, and starts DOWN_RESET again with its
full 16 cycles. The words that the tiles and output slices hold are lost, and ``dropped`` is
not set. The fault lock holds the sequencer in OFF until the next crossing write or resend
reaches the ``clk`` side. A short high pulse on ``good`` in UP_WAIT restarts the count and is
not a fault.

The tiles' clamps and clock gates follow the sequencer through the registers in the band above
each tile, one cycle later than the sequencer's own state. ``vreg_en`` comes from the
sequencer's own register and changes with its state. In test mode the clamps, the clock gates
and ``vreg_en`` follow ``test_iso`` directly, in the same cycle. With ``test_iso`` at 0 the
clamps are open, ``vreg_en`` is 1 and the tile clocks run. With ``test_iso`` at 1 the clamps are
closed, ``vreg_en`` is 0 and the tile clocks are stopped, ``scan_en`` included.

While a tile's clamps are closed its ``snd_ready`` and ``rcv_valid`` are 0 and its ``idle``
and ``scan_out`` read 0 in the top.

Resets
------

============= ================= =================================================================
Reset         Minimum length    What it does alone
============= ================= =================================================================
``rst_n``     8 ``clk`` cycles  Clears the ``clk`` side: sequencer to OFF, rules to 0, output
                                slices emptied. The clamps close in the cycle ``rst_n`` falls,
                                and ``vreg_en`` falls at the first ``clk`` edge after ``rst_n``
                                asserts. Words held in the tiles are lost. When it ends, the
                                ``clk`` side waits 32 cycles and raises its internal ready flag,
                                and the register port then resends RULES and POWER, so the tiles
                                return to the state that software last wrote. A message on its
                                way when ``rst_n`` asserts is taken again as soon as the ready
                                flag rises, before the resend. A crossing write during the reset
                                is acknowledged after the resend.
``reg_rst_n`` 4 ``reg_clk``     Clears the register port: RULES and POWER to 0, any pending
              cycles            access dropped. ``reg_ack`` falls in the cycle the reset asserts.
                                A message on its way may still be taken up to one ``reg_clk``
                                cycle after the reset asserts. When it ends, the port resends its
                                values marked as a reset. As soon as the ``clk`` side takes the
                                marked resend, it powers the tiles down in the usual order, as it
                                would for a POWER write of 0, also when the resend carries
                                POWER = 1 or a power-up is in progress. It keeps the old rules
                                until the sequencer is in OFF, so that no beat is decoded with
                                the reset rules. The held rules load at the first ``clk`` edge in
                                OFF, and the power request that the resend or a later write
                                carries is acted on from the next cycle.
tile rst_n    16 cycles         Generated by the sequencer. Clears every word, pointer and flag
                                of the tile. ``snd_ready`` falls in the cycle it asserts.
============= ================= =================================================================

The register port's reset synchronizer releases two ``reg_clk`` cycles after ``reg_rst_n``
rises, so the first access after that reset is acknowledged at most two cycles later than
usual. Both resets may assert together and in any order. ``rst_n`` is synchronized again above each
tile, and that synchronizer's output, which asserts asynchronously, closes the tile's clamps.
``reg_ack`` is gated by the register port's reset synchronizer in the same way. Outside test
mode, no port completes a handshake in the cycle in which its reset asserts, and the first
access after a reset ends is served normally.

Scan
----

In test mode the reset synchronizers pass ``rst_n`` and ``reg_rst_n`` directly. ``rst_n`` does
not close the clamps in test mode, so the tester holds ``snd_valid`` at 0 in the cycle in which
it asserts ``rst_n``. A beat taken in that cycle would be lost with the tile's words. Chains
start and end at ``scan_in`` and ``scan_out``, stay within one domain and one clock, and
invert, since the kit's scan flip-flops have only an inverted output.
