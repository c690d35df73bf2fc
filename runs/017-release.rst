Run 017: release 1.0, one make signoff from a clean checkout
=============================================================

Commit ``d5ffb63`` (tag ``v1.0``) was cloned fresh, with ``build`` a link to an empty folder
under ``/var/cache``, and built and signed off by one command on 8 threads:

::

    make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"

It started at 08:01:12 and ended at 10:09:54 UTC (2 h 09 min) with ``signoff: every level and
own check passed`` and exit code 0. No stage was run by hand, and nothing was copied into the
build folder.

=================================== ============== ===========================================
Step                                Wall time      Result
=================================== ============== ===========================================
Tile to GDS and its views           28 min         setup +17.2 ps, hold +5.3 ps (flow's own)
Tile sign-off, beside the top       9.5 min        ``SIGNOFF PASS sgu_tile: 27 passed``
Top to GDS                          56 min         setup +15.2 ps, hold +5.0 ps, 0 router
                                                   violations (flow's own)
Top sign-off, beside the own checks 26 min         ``SIGNOFF PASS sgu_top: 29 passed``
Own checks and their fault targets  44 min         every check passes, every fault target
                                                   fails as it must
=================================== ============== ===========================================

Both sign-offs ran with ``--record`` and wrote ``runs/signoff.csv``; the lock check passed at
both levels. The tile's figures equal run 013's to the last digit (same RTL, flow and threads);
the top's differ from run 015's only by run 016's change to the final pass. The picture is this
run's top.

.. image:: img/sgu_top_run017.png

Tile
----

=================================== =============== ===============
Figure                              Run 017         Limit
=================================== =============== ===============
Setup slack, SS                     +17.2 ps        0
Hold slack, FF (every mode)         +5.3 ps         0
Insertion delay, SS / TT / FF       272 / 198 /     n/a
                                    157 ps
Port skew, SS                       27.2 ps         45.45 ps
Clock skew, SS                      53.1 ps         n/a
Clock slew, TT                      23.7 ps         60 ps
Slew, SS                            251 ps          320 ps
Static drop, VDD / VSS              0.24% / 0.25%   0.3%
Power (workload activity, TT)       8.50 mW         n/a
Cell area                           4,954 um2       n/a
Placed instances (taps aside)       31,166          about 25,000
  logic / clock / hold / repair     21,161 / 953 /
                                    7,532 / 1,520
Taps                                1,020
=================================== =============== ===============

Flow figures: global route -22.2 ps of setup before repair, +7.0 ps and +10.0 ps of hold after;
the routed tile +22.9 / +3.5 ps, then 173 hold buffers to +17.2 / +5.3 ps.

Top
---

=================================== =============== =============== ===============
Figure                              Run 015         Run 017         Limit
=================================== =============== =============== ===============
Setup slack, SS (every mode)        +15.6 ps        +15.2 ps        0
Hold slack, FF (every mode)         +5.1 ps         +5.1 ps         0
Removal, shift modes, FF            n/a             +18.6 ps        0
Insertion at port registers,        550 / 414 /     550 / 414 /     n/a
SS / TT / FF                        334 ps          334 ps
Port skew, SS                       29.0 ps         29.0 ps         45.45 ps
Clock slew, TT                      46.5 ps         46.5 ps         60 ps
Slew, SS                            passes          294 ps          320 ps
Static drop, VDD / VDD_SG / VSS     0.99 / 1.01 /   0.99 / 1.01 /   2.1%
                                    0.77%           0.77%
Power with the tiles (TT)           77.9 mW         77.9 mW         n/a
DRC markers                         0               0               0
Placed instances (taps aside)       28,139          28,136          about 15,000
  logic / clock / hold / repair     19,085 / 669 /  19,085 / 669 /
                                    2,469 / 5,916   2,466 / 5,916
=================================== =============== =============== ===============

The worst setup path is ``rst_n`` into band 7's reset gate of the rule registers (+15.2 ps,
909 ps maximum delay), the worst hold the scan link ``scan_in[33]`` into
``u_band_0.rcv_index[1]_reg`` (+5.1 ps at FF). Flow figures: global route +12.7 / +10.0 ps
after repair, detailed route +39.9 / +4.1 ps with 0 violations, the routed ECO -5.6 / +3.2 ps
after two DRT-1231 restarts (48 and 25 nets' wires removed), the final pass (report below)
routed to +15.2 / +5.0 ps with 0 violations.

::

    tile input u_tile_0/snd_valid[0]: setup 24.8 ps, hold 23.9 ps; hold8149 (BUFx2_ASAP7_75t_L, 9.1 ps at FF) removed
    tile input u_tile_1/snd_valid[0]: setup 25.0 ps, hold 23.8 ps; hold8192 (BUFx2_ASAP7_75t_L, 9.1 ps at FF) removed
    tile input u_tile_3/snd_valid[0]: setup 28.5 ps, hold 20.2 ps; hold8533 (BUFx2_ASAP7_75t_L, 9.1 ps at FF) removed
    tile input u_tile_2/snd_valid[0]: setup 29.1 ps; input3718 sized from BUFx2_ASAP7_75t_L to BUFx4f_ASAP7_75t_L (setup 32.9 ps, hold 17.8 ps)
    slew: 37 loads of u_band_0.rst_n_OR2x2_ASAP7_75t_L_B_Y split among 4 buffers
    cells added: 6, resized: 2, removed: 3, clock sinks moved: 1

The unit: 8 x 31,166 + 28,136 = 277,464 placed instances, taps aside, against the
specification's estimate of about 215,000; 62,722 of them are hold buffers (8 x 7,532 + 2,466).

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
``check-scan-shift``        pass     44 chain runs, 0 findings (1,404 s); both fault targets
                                     fail (4 and 1 findings)
``check-flat-timing``       pass     every mode at SS and FF: setup +5.5 ps (``func``, SS,
                                     ``snd_valid[16]`` into tile 2's ingress gate), hold
                                     +5.1 ps (``func_off``, FF); the fault target fails
``check-crossings``         pass     0 unclamped of 2,480 tile outputs; the fault netlist fails
``check-vt-share``          pass     SLVT 0 of 277,456 cells; the fault target fails
``check-power-cycle``       pass     3 off windows, 1,063 off samples, 1,120 full-rate cycles,
                                     75,608 words checked, 0 errors; the fault target gives
                                     3,195 errors
``check-clock-levels``      pass     flat, registers of both levels 526.8 to 598.6 ps at SS;
                                     each band's slice -10.7 to +3.8 ps from its tile's output
                                     registers at SS, -7.6 to 0.0 ps at FF (bound 50 ps)
``check-drain-iso``         pass     7 ``test_iso`` stops in DOWN_DRAIN, ``snd_ready`` held 0
=========================== ======== ==========================================================

Flat timing by mode (ps):

=========== ======== ========== ==========
Mode        Corner   Setup WNS  Hold WNS
=========== ======== ========== ==========
func        SS       +5.5       +13.9
func        FF       +236.5     +5.2
func_off    SS       +15.2      +5.8
func_off    FF       +282.5     +5.1
shift       SS       +685.7     +31.6
shift       FF       +802.9     +9.9
shift_off   SS       +685.7     +31.6
shift_off   FF       +802.9     +9.9
=========== ======== ========== ==========

Hand-off
--------

After the run, in the same build folder: ``make handoff`` (28 files in the manifest, ``GDS
MERGE PASS``, ``UNCLAMPED CROSSINGS PASS``), ``make check-handoff-timing`` (``240 figures
compared, largest difference -0.70 ps (SS rcv_data[2047] output rise)``, ``HANDOFF TIMING
PASS``), ``make ir-maps`` (worst points below; the pictures in ``runs/img/ir_*.png`` are now run 023's) and ``make
pictures``. The isolation report's summary and an excerpt are in ``runs/017-isolation.txt``.

::

    sgu_top VDD: worst drop 6.95 mV (0.99% of 0.7 V) at (968.27, 78.03) um, clkbuf_1_1__f_u_band_7.u_out_slice.head_clk/VDD on M1
    sgu_top VDD_SG: worst drop 7.07 mV (1.01% of 0.7 V) at (216.86, 36.78) um, u_tile_1/VDD on M1
    sgu_top VSS: worst drop 5.37 mV (0.77% of 0.7 V) at (445.12, 72.90) um, clkbuf_2_2_0_clock_band_registers_3_net/VSS on M1
    sgu_tile VDD: worst drop 1.68 mV (0.24% of 0.7 V) at (36.94, 42.39) um, clkbuf_2_3__f_lane_slice\[2\].u_queue.head_clk/VDD on M1
    sgu_tile VSS: worst drop 1.73 mV (0.25% of 0.7 V) at (40.66, 28.62) um, clkbuf_2_1_0_clk_regs/VSS on M1
