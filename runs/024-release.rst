Run 024: release 1.1, one make signoff from a clean checkout
=============================================================

Commit ``e404e6a`` (tag ``v1.1``) was cloned fresh, with ``build`` a link to an empty folder
under ``/var/cache``, and built and signed off by one command on 8 threads:

::

    make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"

It started at 03:35:15 UTC on 25 December and ended at 06:12:06 (2 h 37 min) with
``signoff: every level and own check passed`` and exit code 0. No stage was run by hand, and nothing was copied
into the build folder. The flow and RTL are those of run 023 (commit ``209d09c``; the commits
after it change only the own flat-timing check, the records and the documents), and run 024
is the first clean build of them.

=================================== ============== ===========================================
Step                                Wall time      Result
=================================== ============== ===========================================
Tile to GDS and its views           30 min         setup +21.4 ps, hold +5.3 ps (flow's own)
Tile sign-off, beside the top       11 min         ``SIGNOFF PASS sgu_tile: 27 passed``
Top to GDS                          70 min         setup +25.0 ps, hold +7.1 ps, 0 router
                                                   violations (flow's own); shift-mode stage
                                                   -3.4 ps, then +7.0 ps with one buffer
Top sign-off, beside the own checks 34 min         ``SIGNOFF PASS sgu_top: 29 passed``
Own checks and their fault targets  57 min         every check passes, every fault target
                                                   fails as it must
=================================== ============== ===========================================

Both sign-offs ran with ``--record``. The clone's ``runs/signoff.csv`` equals run 023's byte
for byte, the final Verilog netlists of both levels equal run 023's (the SPEF files too, apart
from their date line), and every flow report of both levels equals run 022's and 023's. The
figures of run 023 therefore stand for what ``make`` builds from a clean checkout. The top's
global route took 11 minutes and its detailed route 14 (run 022: 14 and 22), and the ECO's
route ran in one session, with no DRT-1231 stop.

Tile
----

=================================== =============== =============== ===============
Figure (sign-off)                   Run 017         Run 024         Limit
                                    (release 1.0)   (release 1.1)
=================================== =============== =============== ===============
Setup slack, SS                     +17.2 ps        +21.4 ps        0
Hold slack, FF (every mode)         +5.3 ps         +6.0 ps         0
Insertion delay, SS / TT / FF       272 / 198 /     187.7 / 139.5 / n/a
                                    157 ps          112.9 ps
Clock skew, SS                      53.1 ps         32.3 ps         n/a
Clock skew, FF (flat, tile 0)       n/a             18.2 ps         n/a
Port skew, SS                       27.2 ps         15.5 ps         45.45 ps
Port skew, FF                       n/a             8.7 ps          45.45 ps
Clock slew, TT                      23.7 ps         45.4 ps         60 ps
Slew, SS                            251 ps          250 ps          320 ps
Static drop, VDD / VSS              0.24% / 0.25%   0.25% / 0.26%   0.3%
Power (workload activity, TT)       8.50 mW         8.27 mW         n/a
Cell area                           4,954 um2       4,481 um2       n/a
Cell area over core area            65.3%           59.1%           n/a
Placed instances (taps aside)       31,166          24,767          about 25,000
  logic / clock / hold / repair     21,161 / 953 /  21,159 / 535 /
                                    7,532 / 1,520   1,551 / 1,522
=================================== =============== =============== ===============

Top
---

=================================== =============== =============== ===============
Figure (sign-off)                   Run 017         Run 024         Limit
                                    (release 1.0)   (release 1.1)
=================================== =============== =============== ===============
Setup slack, SS (every mode)        +15.2 ps        +25.0 ps        0
Hold slack, FF (every mode)         +5.1 ps         +7.0 ps         0
Removal, shift modes, FF            +18.6 ps        +13.9 ps        0
Insertion at port registers,        550 / 414 /     467.6 / 354.0 / n/a
SS / TT / FF                        334 ps          287.9 ps
Port skew, SS                       29.0 ps         35.8 ps         45.45 ps
Port skew, FF                       n/a             28.4 ps         45.45 ps
Registers of both levels, flat,     527 to 599 ps   444.2 to 516.7  n/a
SS                                                  ps
Registers of both levels, flat,     n/a             272.4 to 326.2  n/a
FF                                                  ps
Clock slew, TT                      46.5 ps         29.4 ps         60 ps
Slew, SS                            294 ps          308 ps          320 ps
Static drop, VDD / VDD_SG / VSS     0.99 / 1.01 /   0.98 / 0.98 /   2.1%
                                    0.77%           0.66%
Power with the tiles (TT)           77.9 mW         76.6 mW         n/a
DRC markers                         0               0               0
Placed instances (taps aside)       28,136          31,834          about 15,000
  logic / clock / hold / repair     19,085 / 669 /  19,085 / 661 /
                                    2,466 / 5,916   6,198 / 5,890
=================================== =============== =============== ===============

The top's flow, from its reports::

    after global route: setup worst slack -70.1 ps, total negative slack -190.1 ps, hold worst slack 0.2 ps
    after repair: setup worst slack 22.8 ps, total negative slack 0.0 ps, hold worst slack 9.2 ps
    routed: setup worst slack 30.5 ps, total negative slack 0.0 ps, hold worst slack -7.6 ps (SS and FF)
    cells added: 298, resized: 11, removed: 0
    after the ECO: setup worst slack 25.0 ps, total negative slack 0.0 ps, hold worst slack 7.1 ps (SS and FF)
    shift mode on the final wires: setup worst slack 804.7 ps, hold worst slack -3.4 ps (FF)
    after repair (new nets without wires): setup worst slack 804.7 ps, hold worst slack 7.0 ps (FF)

The unit: 8 x 24,767 + 31,834 = 229,970 placed instances, taps aside, against the
specification's estimate of about 215,000 (277,464 in release 1.0). 18,606 of them are hold
buffers (8 x 1,551 + 6,198), against 62,722 in release 1.0. The top's excess over its estimate
is its hold buffers, 4,528 of them on chains ahead of the tiles' ``snd_data``, ``snd_index``,
``scan_in`` and ``snd_rule`` pins (count of run 021), and its repair and port buffers.

The routed top of run 024:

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
``check-scan-shift``        pass     44 chain runs, 0 findings (1,783 s); both fault targets
                                     fail (4 and 1 findings)
``check-flat-timing``       pass     every mode at SS and FF, the shift modes with the
                                     Liberty without the ICG arcs' condition: setup +21.4 ps
                                     (``func``, SS), hold +7.1 ps (FF, every mode); the three
                                     fault targets fail
``check-crossings``         pass     0 unclamped of 2,480 tile outputs; the fault netlist fails
``check-vt-share``          pass     SLVT 0 of 229,962 cells; the fault target fails
``check-power-cycle``       pass     3 off windows, 1,063 off samples, 1,120 full-rate cycles,
                                     75,608 words checked, 0 errors; the fault target gives
                                     3,195 errors
``check-clock-levels``      pass     flat, registers of both levels 444.2 to 516.7 ps at SS;
                                     each band's slice -32.0 to -16.5 ps from its tile's
                                     output registers at SS, -23.5 to -14.9 ps at FF (bound
                                     50 ps)
``check-drain-iso``         pass     7 ``test_iso`` stops in DOWN_DRAIN, ``snd_ready`` held 0
=========================== ======== ==========================================================

Flat timing by mode (ps):

=========== ======== ========== ==========
Mode        Corner   Setup WNS  Hold WNS
=========== ======== ========== ==========
func        SS       +21.4      +23.4
func        FF       +242.7     +7.1
func_off    SS       +40.4      +23.4
func_off    FF       +301.7     +7.1
shift       SS       +683.2     +23.4
shift       FF       +804.7     +7.1
shift_off   SS       +683.2     +23.4
shift_off   FF       +804.7     +7.1
=========== ======== ========== ==========

Hand-off
--------

After the run, in the same build folder: ``make handoff`` (28 files in the manifest, ``GDS
MERGE PASS``, ``UNCLAMPED CROSSINGS PASS``), ``make check-handoff-timing`` (``240 figures
compared, largest difference -1.02 ps (SS rcv_valid[63] output rise)``, ``HANDOFF TIMING
PASS``), ``make ir-maps`` and ``make pictures``. The IR maps and layout pictures came out
byte for byte equal to run 023's in ``runs/img``. The isolation report's summary and an
excerpt are in ``runs/024-isolation.txt``. Worst drop points::

    sgu_top VDD: worst drop 6.89 mV (0.98% of 0.7 V) at (967.73, 78.57) um, clkbuf_1_1__f_u_band_7.u_out_slice.head_clk/VDD on M1
    sgu_top VDD_SG: worst drop 6.88 mV (0.98% of 0.7 V) at (216.86, 36.78) um, u_tile_1/VDD on M1
    sgu_top VSS: worst drop 4.62 mV (0.66% of 0.7 V) at (833.87, 72.90) um, FILLER_267_15424/VSS on M1
    sgu_tile VDD: worst drop 1.76 mV (0.25% of 0.7 V) at (80.14, 17.55) um, clkbuf_leaf_66_clk/VDD on M1
    sgu_tile VSS: worst drop 1.81 mV (0.26% of 0.7 V) at (15.07, 25.92) um, clkbuf_3_0__f_clk/VSS on M1

The worst path from a bump to a tile's cell is VDD_SG at the top plus the tile's own share,
0.98% + 0.25% = 1.23% at the workload's power. Static drop is linear in current, so at 1.25
times that power it is about 1.5%, against the specification's 3%.

What was not run
----------------

A second clean build to show that the run repeats: run 024's netlists and reports equal
run 022's and 023's, which were built on the same machine at the same thread count. The
sign-off's DRC ran on a sample of windows, as its notes state (the tile's 36 of 96, the
top's 182 of 909).
