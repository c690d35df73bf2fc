Run 026: release 1.2, the power request held with the rules after a register-port reset
=======================================================================================

Commit ``5368cbb`` changes the register crossing. A resend after ``reg_rst_n`` that carried
``POWER`` = 1 (a ``POWER`` write in the first ``reg_clk`` cycle after the reset) never brought the
sequencer to OFF: the marked message set ``rule_hold`` and loaded the power request from the
message's power bit, and the sequencer leaves ON, or aborts a power-up, only on a request of 0.
``rule_hold``, which only OFF clears, then never ended, and every later ``RULES`` write stayed in
the pending register, so the tiles went on decoding with the rules from before the reset.
``sgu_cdc`` now keeps the carried bit in ``power_message`` and gives the sequencer
``power_message && !rule_hold``. The sequencer powers the tiles down after any marked message,
the held rules load at the first edge in OFF, and the carried request is acted on from the
next cycle. The tile is unchanged.

Testbench
---------

``test=reset_reg`` gained five cases (``resend_carries_power``): rules ``04040404`` and
``POWER`` = 1, ``reg_rst_n`` for 4 ``reg_clk`` cycles, a ``POWER`` write of 1 in the first cycle
after it, ``STATUS`` polled until ``on``, ``RULES`` = ``84848484``, then four full beats on every
tile checked against those rules (lane (e + 4) mod 8). The first starts in ON, the others in
UP_WAIT (``vreg_good`` held low) and, by raising ``vreg_good`` ahead of the measured arrival,
in UP_RESET, UP_RELEASE and UP_OPEN, where ``vreg_en`` must fall 20, 30 and 30 cycles after the
resend arrives.

======================================== ====================================================
Bench (``signoff run --only bench``)     Result
======================================== ====================================================
previous ``sgu_cdc``, all cases          fails in the ON case: ``tile 0: word 0c000583 (index
                                         24, rule 2, send lane 3) arrived on lane 0``, the
                                         acknowledged rules ``84848484`` give lane 4
previous ``sgu_cdc``, ON case left out   fails in UP_WAIT: ``vreg_en still high 200 cycles
                                         after a marked resend in UP_WAIT``
``5368cbb``                              16 of 16 items pass; the resend reached the
                                         sequencer 51.4 ns after ``reg_rst_n`` ended, and
                                         ``vreg_en`` fell 20, 30 and 30 cycles after it
======================================== ====================================================

The cases in UP_RESET, UP_RELEASE and UP_OPEN were run only on the new RTL, since the previous
one stops at the earlier cases. ``signoff run --only lock,design,bench,coverage,mutants`` on
the top passed (coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20).

The run
-------

The tile's inputs are those of release 1.1. It was built first, at commit ``f2edcb7``, by
``make tile-gds tile-views THREADS=8`` into an empty build folder (14:23 to 14:53 UTC on 25
December). The checkout was then moved to ``3f1f874`` (the change above and documents), and
one command built the rest and signed off in the same folder:

::

    make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"

It ran from 14:53:48 to 17:39:49 (2 h 46 min) and ended with ``signoff: every level and own
check passed`` and exit code 0. Make found every tile stage's inputs unchanged and rebuilt none
of them. No stage was run by hand, and nothing was copied into the build folder.

=================================== ============== ===========================================
Step                                Wall time      Result
=================================== ============== ===========================================
Tile to GDS and views, beforehand   30 min         setup +21.4 ps, hold +5.3 ps (flow's own)
Tile sign-off, beside the top       13 min         ``SIGNOFF PASS sgu_tile: 27 passed``
Top to GDS                          117 min        setup +45.0 ps, hold +7.7 ps, 0 router
                                                   violations (flow's own); shift-mode stage
                                                   on the final wires +7.7 ps
Top sign-off, beside the own checks 37 min         ``SIGNOFF PASS sgu_top: 29 passed``
Own checks and their fault targets  49 min         every check passes, every fault target
                                                   fails as it must
=================================== ============== ===========================================

The tile's rows of ``runs/signoff.csv`` came out equal to run 024's to the last digit, and
its flow reports give the same slack. Its netlist was not compared with run 024's, whose build
folder no longer exists.

The top took 47 minutes longer than in run 024. Hold repair after global route took 27
minutes (1,850 endpoints under the 10 ps margin, 1,981 buffers), and the ECO's detailed route
stopped three times on a pin without access (DRT-1231) and the final pass's once, each time
started again by make::

    u_band_1.u_out_slice.spare_beat\[215\]_reg/SI without access: wires of 30 nets removed
    u_band_7.rcv_data\[43\]_reg/SI without access: wires of 41 nets removed
    u_band_4.u_out_slice.spare_beat\[85\]_reg/SI without access: wires of 19 nets removed
    u_band_1.rcv_data\[180\]_reg/SE without access: wires of 44 nets removed

Make allows five sessions for each route, so the ECO's route used four of them.

Top
---

=================================== =============== =============== ===============
Figure (sign-off)                   Run 024         Run 026         Limit
                                    (release 1.1)   (release 1.2)
=================================== =============== =============== ===============
Setup slack, SS (every mode)        +25.0 ps        +45.0 ps        0
Hold slack, FF (every mode)         +7.0 ps         +7.7 ps         0
Removal, shift modes, FF            +13.9 ps        +17.7 ps        0
Insertion at port registers,        467.6 / 354.0 / 466.6 / 352.5 / n/a
SS / TT / FF                        287.9 ps        286.4 ps
Port skew, SS                       35.8 ps         26.1 ps         45.45 ps
Port skew, FF                       28.4 ps         21.7 ps         45.45 ps
Registers of both levels, flat,     444.2 to 516.7  448.7 to 507.3  n/a
SS                                  ps              ps
Registers of both levels, flat,     272.4 to 326.2  274.7 to 317.1  n/a
FF                                  ps              ps
Clock slew, TT                      29.4 ps         31.9 ps         60 ps
Slew, SS                            308 ps          319 ps          320 ps
Static drop, VDD / VDD_SG / VSS     0.98 / 0.98 /   0.94 / 0.98 /   2.1%
                                    0.66%           0.65%
Power with the tiles (TT)           76.6 mW         76.6 mW         n/a
DRC markers                         0               0               0
Cell area                           4,134 um2       4,155 um2       n/a
Placed instances (taps aside)       31,834          32,126          about 15,000
  logic / clock / hold / repair     19,085 / 661 /  19,114 / 741 /
                                    6,198 / 5,890   6,394 / 5,877
=================================== =============== =============== ===============

The worst slew, 319 ps against 320, is at ``place1183/A``, a buffer of the ``rst_n``
distribution along the strip. It passes by 1 ps, so a later change to the top's floorplan or
reset buffering must watch it.

The top's flow, from its reports::

    after global route: setup worst slack -119.9 ps, total negative slack -225.9 ps, hold worst slack 1.7 ps
    after repair: setup worst slack 21.3 ps, total negative slack 0.0 ps, hold worst slack 9.7 ps
    setup worst slack 23.5 ps, total negative slack 0.0 ps; hold worst slack -3.8 ps (SS and FF)
    cells added: 794, resized: 11, removed: 0
    after the ECO: setup worst slack 45.0 ps, total negative slack 0.0 ps, hold worst slack 7.7 ps (SS and FF)
    shift mode on the final wires: setup worst slack 807.8 ps, hold worst slack 7.7 ps (FF)

The worst path after global route was ``drain_reg`` to ``u_band_7.tile_drain_reg``, across
the strip, which repair buffered as in earlier runs. The unit: 8 x 24,767 + 32,126 = 230,262
placed instances, taps aside, against the specification's estimate of about 215,000.

.. image:: img/sgu_top_final.png

Own checks
----------

On this run's final netlists and SPEF files, by ``make signoff``:

=========================== ======== ==========================================================
Check                       Result   Figures
=========================== ======== ==========================================================
``check-floorplan-tile``    pass     placed tile database, 0 failures
``check-floorplan-top``     pass     placed top database, 0 failures
``check-reset``             pass     RTL and both synthesized netlists; the patched RTL of
                                     each level fails
``check-scan-shift``        pass     44 chain runs, 0 findings (1,578 s); both fault targets
                                     fail (4 and 1 findings)
``check-flat-timing``       pass     setup +21.4 ps (``func``, SS), hold +7.7 ps (FF, every
                                     mode); the three fault targets fail
``check-crossings``         pass     0 unclamped of 2,480 tile outputs; the fault netlist fails
``check-vt-share``          pass     SLVT 0 of 230,254 cells; the fault target fails
``check-power-cycle``       pass     3 off windows, 1,063 off samples, 1,120 full-rate cycles,
                                     75,608 words checked, 0 errors; the fault target gives
                                     3,195 errors
``check-clock-levels``      pass     each band's slice -26.3 to -16.0 ps from its tile's
                                     output registers at SS, -20.6 to -14.2 ps at FF (bound
                                     50 ps)
``check-drain-iso``         pass     7 ``test_iso`` stops in DOWN_DRAIN, ``snd_ready`` held 0
=========================== ======== ==========================================================

Flat timing by mode (ps):

=========== ======== ========== ==========
Mode        Corner   Setup WNS  Hold WNS
=========== ======== ========== ==========
func        SS       +21.4      +25.5
func        FF       +247.6     +7.7
func_off    SS       +45.0      +25.5
func_off    FF       +294.6     +7.7
shift       SS       +692.8     +25.5
shift       FF       +807.8     +7.7
shift_off   SS       +692.8     +25.5
shift_off   FF       +807.8     +7.7
=========== ======== ========== ==========

Hand-off
--------

After the run, in the same build folder: ``make handoff`` (``MANIFEST: 28 files``, ``GDS MERGE
PASS``, ``UNCLAMPED CROSSINGS PASS``), ``make check-handoff-timing`` (``240 figures compared,
largest difference -1.24 ps (SS rcv_data[1024] output rise)``, ``HANDOFF TIMING PASS``), ``make
isolation-report``, ``make ir-maps`` and ``make pictures``. The manifest names the commit as
``3f1f8743ce19-dirty``, since ``--record`` had rewritten ``runs/signoff.csv`` and the old
pictures had been removed before ``make pictures``. The tile's pictures and IR maps came out
byte for byte equal to run 024's, which puts its layout where release 1.1 had it. The top's
pictures and its VDD and VSS maps are new in ``runs/img``, and the isolation report's summary
and an excerpt are in ``runs/026-isolation.txt``. Worst drop points::

    sgu_top VDD: worst drop 6.59 mV (0.94% of 0.7 V) at (990.20, 80.19) um, clkbuf_leaf_14_u_band_7.u_out_slice.head_clk/VDD on M1
    sgu_top VDD_SG: worst drop 6.88 mV (0.98% of 0.7 V) at (216.86, 36.78) um, u_tile_1/VDD on M1
    sgu_top VSS: worst drop 4.54 mV (0.65% of 0.7 V) at (834.52, 72.90) um, clkbuf_0_clock_band_registers_6_net/VSS on M1
    sgu_tile VDD: worst drop 1.76 mV (0.25% of 0.7 V) at (80.14, 17.55) um, clkbuf_leaf_66_clk/VDD on M1
    sgu_tile VSS: worst drop 1.81 mV (0.26% of 0.7 V) at (15.07, 25.92) um, clkbuf_3_0__f_clk/VSS on M1

What was not run
----------------

A second build to show that the top's run repeats, and a comparison of the tile's netlist
with release 1.1's. The sign-off's DRC ran on a sample of windows, as its notes state (the
tile's 36 of 96, the top's 182 of 909).
