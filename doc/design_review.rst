Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases
through it and recomputing its budgets. Each fault that could be shown is listed below with
its failing case, the fix now in the specification, and the test or run that covers it. Rows
R10 to R12 came from a later reading of the plan and were handled the same way, R13 to R17
from a reading of the clock trunk, the rule chain and the reset distribution before they were
built, and R18 from a directed test of a ``test_iso`` stop while draining. Tests are
named as runs of the top-level testbench (``sgu_tb``, with its ``+test=`` argument).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile 3 is idle, a beat is accepted in the same cycle, the clamps close in the next and
       the tile reset clears the beat. Under independent traffic the tiles are seldom idle
       together, so power-down ends by time-out and drops over 100 words per tile. With
       ``rcv_ready`` low, two beats stay in the output slice and appear after power-up.
     - high
     - ``drain`` holds ``snd_ready`` low first. The clamps close after every tile reports
       ``idle`` on two consecutive cycles. A time-out longer than a full tile's drain sets
       ``dropped``. The output slices clear with the tile reset.
     - ``test=power``, cases "power-down and power-up in mid-traffic" and "power-down
       time-out with rcv_ready low sets dropped"
   * - R2
     - With a two-phase handshake, a pulse on ``rst_n`` drops ``vreg_en``, the request returns
       while the synchronized ``vreg_good`` is still 1 from the falling rail, and the clamps
       open on unknown outputs. Off-on writes 20 ns apart, a glitch on ``vreg_good`` and a fall
       while on do the same.
     - high
     - Four-phase handshake. Power-up starts only with ``good`` low and waits for 16
       consecutive high cycles. A fall of ``good`` while powered closes the clamps, asserts
       tile reset and sets ``fault``.
     - ``test=power``, cases "back-to-back off and on writes", "vreg_good glitches during
       power-up" and "vreg_good falls while on"
   * - R3
     - In ``shift`` the sequencer's flops are on a top chain, so ``vreg_en`` follows shifted
       data. In ``shift_off`` the tile ICGs' test enable on ``scan_en`` keeps the tile clocks
       running.
     - high
     - In test mode the clamps, ``vreg_en`` and the tile clock gates (test enable included)
       follow ``test_iso``.
     - ``test=power``, cases "test mode, vreg_en and clamps follow test_iso" and "test mode,
       test_iso stops the tile clocks with words in flight"; ``make check-scan-shift``, which
       holds ``vreg_en`` and the clamp enables still in ``shift`` and ``shift_off`` and counts
       the tile clock edges in each
   * - R4
     - A toggle crossing with each side reset by its own reset: after an odd number of writes,
       ``rst_n`` alone makes the ``clk`` side capture again and power the tiles up by itself,
       ``reg_rst_n`` alone loads reset values in mid-traffic, and writes during ``rst_n`` are
       acknowledged and lost.
     - high
     - Four-phase request and acknowledge, which recover from a reset of either side. The
       register port resends every crossing value after either reset ends. A crossing write is
       acknowledged only after the ``clk`` side has taken it.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_both``
   * - R5
     - ``rst_n`` asserts mid-cycle and ``snd_ready`` comes from a flop that resets only at the
       next edge, so a beat is accepted during reset. The same holds for the tile's
       synchronous reset and for ``reg_ack``.
     - medium
     - The clamp enable is gated by the band's reset synchronizer output, which asserts
       asynchronously, ``reg_ack`` by the register port's, and the tile's ``snd_ready`` by its
       ``rst_n``.
     - ``test=reset_core``, ``test=reset_reg``
   * - R6
     - The shift field is 2 bits and the plan read ``e[s+2:s]``, which for ``s = 3`` selects a
       missing bit 5. Model, RTL and netlist disagree, and four-state simulation spreads X
       through the arbiter.
     - medium
     - Lane is ``(a * ((e >> s) mod 8) + b) mod 8`` with ``e`` zero-extended.
     - ``test=rules`` (every value of every rule field against the model)
   * - R7
     - ``cfg_rule`` to ``u_tile_7`` takes 67 ps clock-to-output, about 324 ps of wire and 480 ps
       of destination logic, 922 ps against 909 before OCV. The clamp enable to ``snd_ready[7]``
       with its 364 ps output delay reaches about 925 ps.
     - high
     - Every control that crosses the strip is registered again in the band above its tile,
       the tile registers ``cfg_rule`` at its pins, and a reset synchronizer sits in each band.
       The register that drives a tile's ICG enable is on that ICG's branch.
     - run 002: every control has positive placed slack in every mode (worst +3.7 ps)
   * - R8
     - At 9.4 mA per VDD_SG bump, scaling a measured case of the kit gives about 2.1% at the
       top alone, over a 1.8% share. A VDD bump at x = 195 um leaves the west end about 2% down
       on VDD.
     - high
     - Split of 0.3% in the tile and 2.1% at the top. A VDD bump at the west end, staggered
       rows, VDD_SG and VSS on nearly all of M8 over the tiles. The top's drop is run at
       floorplan with the real bumps.
     - run 002: VDD_SG 1.93% and VSS 1.03%, VDD 3.57% and still open; sign-off ``ir``
       at both levels not run yet
   * - R9
     - With 45-bit entries the queues hold about 3,240 flops at ``DEPTH`` 8, not 2,600. The
       25,000 estimate counts placed instances, and the tree and buffers add 10 to 20% to a
       synthesized count, so sizing on synthesis alone overshoots by about 3,000 cells.
     - medium
     - Flop count corrected. ``DEPTH`` is set within 4 to 12 from the first synthesis and
       placement, and the model takes it as a parameter.
     - run 001: 18,704 placed at 8, 22,287 at 12, the value chosen
   * - R10
     - A tile holds its last two beats and the cluster keeps ``rcv_ready`` low. On power-down
       both beats move into the output slice, the tile is then idle for two cycles, the clamps
       close and the tile reset clears the slice. Up to 16 accepted words are lost and
       ``dropped`` stays clear.
     - high
     - The clamps close only when every tile is idle and every output slice is empty, on two
       consecutive cycles. The time-out and ``dropped`` cover both.
     - ``test=power``, case "power-down with rcv_ready low while beats sit in the output
       slices, then drained"
   * - R11
     - A cluster holds beat A on ``snd_valid`` through a power-up. The tile's own ``snd_ready``
       rises before its clamp opens, so the tile stores A in every such cycle while the cluster
       sees ready low, and A is delivered several times.
     - high
     - ``drain`` stays asserted from OFF until four cycles after the clamps open.
     - ``test=power``, case "power beat held on snd_valid through a power-up"
   * - R12
     - Tiles stream with stride 1 when ``reg_rst_n`` alone is pulsed. The rule register
       returns to 0 and is resent, so stride 0 sends every word of a beat to lane 0 as valid
       data. A beat accepted on the edge where ``snd_ready`` falls is decoded with the new
       rules even if ``drain`` travels with them.
     - high
     - A resend after a register-port reset carries a reset mark. The ``clk`` side then powers
       the tiles down, whatever power request the resend carries, and keeps the old rules until
       the sequencer is in OFF.
     - ``test=reset_reg``, case "reg_rst_n alone in mid-traffic", whose scoreboard expects
       the old rules, and the cases "reg_rst_n in ON, a POWER write of 1 in the first reg_clk
       cycle after it" and in each power-up state
   * - R13
     - The proposed clock trunk hangs the west end's branch on the quarter node of bands 0
       and 1, which then drives about 62 fF against 30 fF at the other quarter nodes. Tiles 0
       and 1 come 15 to 25 ps late at SS, with no cell left to pull them back, which moves
       their port registers towards the skew limit and cuts FF hold on ``snd_valid`` into
       tile 0.
     - medium
     - The west end has a branch of its own from the root, four BUFx12 over four equal
       segments. Each tile's gate sits behind a trim buffer that an ECO can resize.
     - run 010: tile gate arrivals at SS after the tree and on the global routes
   * - R14
     - The cluster inputs' budget counts from a band register, and sign-off gives no
       reconvergence credit between that reference and the tile's clock pin. With the band
       registers aimed at the tile's registers, ``snd_valid`` into tile 7 missed setup by 24 ps
       on the placement estimate.
     - medium
     - Band registers are aimed 25 ps before the tile's registers, which returns the setup
       and keeps FF hold on ``snd_valid`` positive on the same estimate.
     - run 010: setup at SS and hold at FF from ``snd_*``, and port skew at sign-off
   * - R15
     - A delay chain on ``rst_n`` at the port, sized for the shift modes' removal, slows the
       asynchronous assertion to band 7's synchronizer, whose output closes the clamps in the
       cycle in which ``rst_n`` falls.
     - medium
     - The delay goes only in front of the west end's synchronizers and is sized from the
       routed shift-mode slack. The bands' synchronizers keep the direct net.
     - run 010: shift-mode removal and hold at FF; ``rst_n`` paths in the functional mode
   * - R16
     - With the rules passing east one band a cycle, a ``RULES`` write taken during a
       power-up can reach tile 7 up to nine cycles after tile 0, after the tiles' ready has
       risen. Rules held after a register-port reset are acknowledged before they reach any
       tile.
     - low
     - The specification states both cases. Software writes ``RULES`` before ``POWER`` or
       waits for ``STATUS.on``, as the rule that rules change only on idle send ports already
       requires.
     - ``test=rules`` and ``test=power`` (rules written while the tiles are off, then tile
       7's first beat); the bench checks each tile's ``cfg_rule`` when its reset is released
   * - R17
     - Paths whose clocks split at the root or a half node (the rule hop between bands 3 and
       4, the west end into band 0, scan links between bands) carry about 270 ps of uncommon
       clock at FF, 27 ps of derate and 8 ps of uncertainty, against about 40 ps of data path.
     - low
     - Hold repair on those paths is expected, and its count is reported with each run.
     - run 010: hold buffers by stage
   * - R18
     - Test mode, the sequencer in DOWN_DRAIN with the output slices full: ``test_iso`` rises
       two cycles before ``drain`` reaches the tiles' ``snd_ready`` flip-flops and falls eight
       cycles later. The clamps opened as it fell, one edge before the restarted tile clock
       had loaded ``drain``, so every tile showed ``snd_ready`` high for one cycle and took a
       beat while draining.
     - medium
     - The tile's ``snd_ready`` pin is gated with ``drain`` as well as ``rst_n``, so it falls in
       the cycle ``drain`` reaches the pin and no stale register value passes. A first fix in
       the band (clamps opened two edges after ``test_iso`` falls, the tile's ``snd_valid`` and
       ``rcv_ready`` gated with the clamp enable) passed the tests but put an AND on the
       ``snd_valid`` port path, 23.7 ps, and missed setup by 21.8 ps at global route.
     - ``make check-drain-iso`` (seven stops from two cycles before ``drain`` arrives to 20
       after); it failed on the RTL before the fix

Cases checked without a fault: full rate and 7-cycle latency on the main path; no word lost,
doubled or reordered by refusal and hold; no deadlock or starvation under random traffic;
every odd-stride permutation passes the Omega network without conflict (enumerated by the
reference model); the arbitration loop at about 600 to 730 ps in LVT at SS; tile and strip
shapes; pin count against the tile's M5 tracks; the area of the north band; shuffle wiring
against horizontal tracks; hold at FF from tile to slice.
