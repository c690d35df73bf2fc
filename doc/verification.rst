Blanes-SGU verification
=======================

The design is verified against a cycle-accurate reference model of one tile and its output
slice, written in Python from the specification before the RTL. A self-checking testbench,
``sgu_tb``, drives ``sgu_top`` through its ports and compares every output in every cycle with
the model's vectors and with the rules of the interface description. The sign-off command runs
the testbench on the RTL and on the netlists and draws mutants from the RTL. A four-state
reset simulation in Icarus covers what the command does not, the unknown values that a
missing reset leaves behind.

Reference model and vectors
---------------------------

The model (``model/sgu_model.py``) follows the cycle rules of the specification, section Tile
pipeline, and takes ``DEPTH`` from the RTL package. ``model/gen_vectors.py`` writes the vectors
in ``tests/cases``. Each file is a series of segments, each with its own rule value, that ends
with the tile drained, so the testbench can play one segment on every tile at once.

===================== ================================================================
File                  Traffic
===================== ================================================================
``random.vec``        random beats and masks under every shift, with the receiver ready
                      from 30% to 100% of cycles
``hotspot.vec``       full beats to one or two lanes, with long receiver stalls
``rules.vec``         every value of every field of every rule, in 16 segments
``conflict_free.vec`` every odd-stride permutation at full rate, on which ``snd_ready``
                      must stay high
===================== ================================================================

The generator checks the model as it writes. A conflict-free stream must keep eight words per
cycle and never use a conflict buffer, and every segment must drain with no word left.
``make vectors`` writes the files again when the package, the model or the generator
changes, and ``make check-vectors`` fails when the committed files differ from what the
generator writes.

Testbench
---------

``sgu_tb`` is the top's testbench (``tb/sgu_tb.sv``, with a regulator model in
``tb/sgu_regulator.sv``). The test is chosen with ``+test=NAME`` and the random seed with
``+seed=N``. Every run starts from both resets. Every register access is timed in ``reg_clk``
edges from the request: a plain access must be acknowledged at edge ``n + 2`` and a crossing
write at edge ``n + 7`` while the ``clk`` side runs and the port is not resending. In all twelve
runs each such crossing write is acknowledged at ``n + 7``, for every phase between the clocks
that the seeds give.

=================== ===========================================================================
Test                What it covers
=================== ===========================================================================
``workload``        full injection with uniformly random destinations on all tiles for 3,000
                    cycles, the activity for power (``FIGURE workload_words_per_cycle``)
``conflict_free``   the lowest tile's steady rate on conflict-free beats
                    (``FIGURE conflict_free_words_per_cycle``, must be 8)
``latency``         single words and conflict-free beats (``FIGURE latency_cycles``, at most 9)
``model``           ``random.vec``, ``hotspot.vec`` and ``conflict_free.vec``, cycle by cycle
``rules``           ``rules.vec``, cycle by cycle; the first beat on every tile after a
                    power-up, with the rules at their reset value, written while the tiles are
                    off, and written just before the ``POWER`` write; beats on every tile in
                    the first cycle after a ``RULES`` acknowledge rises (eight rounds)
``regs``            reset values, address decoding, read-only and unused addresses,
                    back-to-back requests, crossing writes while ``clk`` is stopped
``power``           power cycles in mid-traffic, output slices full at power-down, the
                    time-out and ``dropped``, ``vreg_good`` glitches and falls, the fault lock,
                    a power-up withdrawn in UP_WAIT, UP_RESET, UP_RELEASE and UP_OPEN
                    (``vreg_en`` must fall 0, 20, 30 or 30 cycles after the write arrives),
                    and ``test_iso`` in test mode
``reset_core``      ``rst_n`` alone, crossing writes during it, power-up and traffic after it
``reset_reg``       ``reg_rst_n`` in each cycle of a read and alone, power-up after it, and a
                    ``POWER`` write of 1 carried by the marked resend, from ON and from each
                    power-up state, with the words after a following ``RULES`` write checked
                    against the new rules
``reset_both``      both resets together from a random start state (also run with seed 2)
``backpressure``    four rounds of random traffic with slow receivers on every tile, each
                    drained before the rules change
=================== ===========================================================================

The beats that follow a rule change carry indices that the new rules send to another lane than
both the previous rules and the reset value, so a tile that still decodes with stale rules
delivers a word on the wrong lane, and the message names the rules that gave that lane.

``make check-drain-iso`` runs a directed testbench of its own on the RTL
(``tests/power/sgu_drain_iso_tb.sv``, in Icarus, outside the sign-off bench), which stops and
releases the tiles with ``test_iso`` in DOWN_DRAIN, from two cycles before ``drain`` reaches the
tiles' ``snd_ready`` flip-flops to 20 cycles after, and requires ``snd_ready`` at 0 at every
``clk`` sample from that arrival until the next ``POWER`` write of 1. The clamps open as
``test_iso`` falls, so the tile's ``snd_ready`` pin is gated with ``drain`` itself and not only
with the flip-flops that ``drain`` reaches a cycle later. ``make check-drain-iso-fault`` runs it on
a copy of the RTL with the tile's ``snd_ready`` gated by ``rst_n`` alone and requires it to fail
(it reports the stops 2 and 1 cycles early).

Coverage
--------

``signoff run --only coverage`` measures the lines and branches that all twelve runs reach
together, and CI holds both levels to 90%. The runs reach every line and branch of both levels.
One line is excluded in ``signoff/sgu_top.coverage.toml``: the default arm of the sequencer's
next-state case, which no state code reaches, since ``state`` resets to OFF and loads only
named states.

Mutants
-------

``signoff run --only mutants`` changes one operator or constant of the RTL at a time and runs
the testbench against each mutant. A mutant that survives gets a test that kills it. The
control logic is mutated separately from the datapath.

Four-state reset simulation
---------------------------

The check starts every flip-flop and every input at an unknown value, applies the resets at
their minimum lengths from the interface description, section Resets, and then reports every
unknown value on a control output. It runs in Icarus on the RTL and on the synthesized
netlists of both levels, with the kit's cell models. ``make check-reset`` runs all four and
then the fault described below.

The inputs are driven as follows.

* ``clk`` and ``reg_clk`` run from time 0, with a phase between them that follows the seed.
* ``rst_n`` is held low for 8 ``clk`` cycles and ``reg_rst_n`` for 4 ``reg_clk`` cycles, both
  from time 0. The tile's ``rst_n`` is held low for 16 cycles.
* ``test_mode``, ``test_iso`` and ``scan_en`` are 0, and ``vreg_good`` is 0 until the regulator
  model raises it.
* The cluster and register inputs are unknown during reset (``--inputs x``, the default) or
  random (``--inputs random``). Handshake inputs are driven to known values as each reset ends.
  With unknown inputs the data stays unknown until a beat is sent.
* The tile's ``cfg_rule`` and ``drain`` come from reset registers in the top, so the tile run
  drives them known, with ``drain`` high until 4 cycles after reset.

These outputs must never be unknown once the named reset has ended.

============ ============= ================================================================
Level        Reset         Outputs
============ ============= ================================================================
``sgu_top``  ``rst_n``     ``snd_ready``, ``rcv_valid``, ``vreg_en``, ``scan_out``, and
                           ``rcv_data`` and ``rcv_index`` of every lane whose valid is high
``sgu_top``  ``reg_rst_n`` ``reg_ack``, and ``reg_rdata``, which must be 0 while
                           ``reg_ack`` is low
``sgu_tile`` ``rst_n``     ``snd_ready``, ``rcv_valid``, ``idle``, and the data of valid
                           lanes
============ ============= ================================================================

While its reset is asserted, ``snd_ready`` and ``rcv_valid`` of the top, ``reg_ack`` and
``reg_rdata``, and the tile's ``snd_ready`` must be exactly 0, because each is gated by its
reset before any clock edge. The outputs are sampled on every falling edge of ``clk``.

After the resets, the top run reads ``ID``, waits for ``STATUS.core_ready``, writes a random
rule value and powers the tiles up, sends random beats for 300 cycles, powers them down,
powers them up again and sends for 100 more cycles. A regulator model raises ``vreg_good``
40 ns after ``vreg_en`` rises and drops it 20 ns after ``vreg_en`` falls. Every output of every
tile is forced unknown while VDD_SG is off, as a switched-off rail would leave it, from 2 ns
after ``vreg_good`` falls (and from time 0) until it rises again. Before the first power-up the tiles have never been reset,
so the first power-up also starts them from unknown state. The tile run sends random beats
with random receiver readiness for 300 cycles after reset.

``scripts/reset_four_state.py`` builds the runs under ``build/reset``. The kit has Verilog
models for its RVT cells only, so the script writes copies for the LVT and SLVT cells with the
names changed. The top netlist has one port per bit, and the script wraps it to give the
testbench the buses. The script fails on any unknown value, on a missing file or tool, on a
run that ends without a verdict and on one that runs past its time limit.

============================= ======= =================== ==========================
Run                           Result  Samples after reset Beats delivered
============================= ======= =================== ==========================
``sgu_tile`` RTL              pass    304                 159
``sgu_tile`` netlist          pass    304                 159
``sgu_top`` RTL               pass    1,375               1,842
``sgu_top`` netlist           pass    1,375               1,842
============================= ======= =================== ==========================

The netlists are the synthesized ones (``1_synth.v``) of each level, before scan stitching,
with ``--inputs x`` and seed 1. The top netlist run takes about 80 s, the others under 10 s.

The fault ``tests/faults/queue_head_reset.patch`` removes the reset of the head valid flag of
every deferred queue. The script applies it to a copy of the RTL with ``--patch``, and
``--expect-fail`` then requires the check to fail. It reports ``idle`` unknown from the first
sample after reset in the tile, and ``snd_ready`` and ``rcv_valid`` unknown once the clamps
open in the top.

Limits of the check
~~~~~~~~~~~~~~~~~~~

* A register that has lost its reset but loads a known value at every edge, such as one that
  follows a reset register, is known again one edge after the reset ends. The check finds only
  lost resets whose unknown value persists.
* Icarus ignores the cells' timing, so glitches and reset recovery are not checked.
* The tile's internal state is not made unknown at the second power-down, only its outputs.
  Its reset from unknown state is covered by the first power-up and by the tile run.
* The fall of ``vreg_good`` while the tiles are on, which closes the clamps a few cycles later,
  is not run here, because the interface description gives no margin between that fall and the
  rail leaving its valid range.
* The scan chains are not yet stitched, so ``scan_out`` is the tile's constant or the top's
  ``scan_in``, and the final netlist is not yet available.

Checks on the final netlists
----------------------------

These checks cover what the sign-off command does not judge. Each reads the routed netlists of
both levels (``6_final.v``) and, for timing, the flow's SPEF of each level (``6_final.spef``).
Each runs from ``make`` and exits nonzero on a miss, on a missing file and on any line of a
tool's output that it cannot place. Each has a fault target that passes only when the check
fails on a bad input.

======================= ======================================= =====================================
Target                  What it checks                          Fault that it is seen to fail on
======================= ======================================= =====================================
``check-scan-shift``    every chain of both levels (4 in the    two links swapped, and ``scan_en``
                        tile, 36 in the top) traced from the    tied low, in copies of the tile
                        netlist, then shifted in Icarus with    netlist
                        a pattern of its length plus 64 bits
``check-flat-timing``   both netlists linked flat with each     an SDC pin that matches nothing, and
                        tile's SPEF (``read_spef -path``), the  a tile SPEF with ten nets removed;
                        four top modes at SS and at FF, one     a missing SPEF stops it before sta
                        corner a session, no negative slack
``check-crossings``     every tile output reaches only the      a buffer between ``u_tile_3``'s
                        isolation cell that the UPF names for   ``snd_ready`` and its clamp
                        its tile, with the enable from VDD
``check-vt-share``      SLVT cells at most 35% of all instances LVT cells swapped to SLVT in a copy
                        of both levels, fillers, decaps and     of the tile netlist
                        taps aside
``check-power-cycle``   the top with eight tile netlists:       the clamp of tile 3's ``snd_ready``
                        power-down with every tile output       tied open in a copy of the top
                        forced unknown while VDD_SG is off,     netlist
                        no unknown top output, then power-up,
                        reset and the conflict-free workload
``check-clock-levels``  clock arrival at every register across  the routed design itself, whose tiles
                        both levels at SS and FF; each tile's   of bands 2 and 3 run 58 and 77 ps
                        output registers within 50 ps of its    after their slices at SS (run 005)
                        band's output slice
======================= ======================================= =====================================
