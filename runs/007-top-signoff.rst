Run 007: top rebuilt on the signed-off tile, balanced tree, second full sign-off
===============================================================================

The top was laid out again from synthesis with ``make top-gds THREADS=8 TOP_THREADS=8`` on the
tile of run 006, on the flow of commit ``a9a83a1`` up to detailed routing; its shift-mode and ECO
stages are those of commit ``cbf13e4``, and its sign-off configuration (IR feed points) that of
``6f32131``. It was signed off with ``signoff run signoff/sgu_top.toml -j 8 --record``. The
flow took 53 minutes to the routed database on 8 threads, and the ECO 15 minutes.

.. image:: img/sgu_top_final.png

Changes
-------

- Synthesis keeps the RTL's bus ports, so the testbench binds to both netlists and
  ``gatesim``, ``power`` and ``ir`` run. The grid's followpin-to-M7 stacks use a 78 nm V6 cut
  pitch (66 nm gave the 24,074 V6 spacing markers of run 005).
- Every scan chain ends on a flop with a reset (sequencer count bits on ``clk``, the register
  port's acknowledge on ``reg_clk``), so ``scan_out`` is known after reset.
- The builder's tree spread the top's registers over 440 ps. Own balance passes pad each early
  branch as high in the tree as its registers allow, after the tree and again on the global
  routes, which left the 2nd to 98th percentile within 26 ps on both estimates. The tile gates
  are ICGx4, and each tile is padded with BUFx4 and BUFx2 to within about 5 ps of 25 ps after
  the registers' mean.
- A stage on the routed wires repairs hold in the shift mode, where the tester drives the
  resets. The ECO then repairs slew, setup and hold and routes again only the nets that changed
  and the nets of cells beside them. A first version that routed every net again moved the
  clock arrivals by up to 120 ps and lost 75 ps of setup, and its crossing check moved hold
  buffers after routing (1,572 opens at sign-off); that layout was not kept.
- The IR feed points lie on the M9 straps that pdngen drew: it draws three of the five straps
  under each pad, 0.8 um west of their listing, and none in a few places.

================================ ============== =============== ===============
Figure                           Global route   Detailed route  After ECO
================================ ============== =============== ===============
Setup WNS, flow (SS)             -35.6 ps       -35.9 ps        -64.4 ps
Hold WNS, flow (SS and FF)       +9.3 ps        -46.7 ps        -22.2 ps
Router violations                n/a            0               0
Instances (with fill)            37,699         94,686          98,152
================================ ============== =============== ===============

At global route the worst paths were ``snd_valid`` into the tiles. The tiles' input budget
leaves the top about 35 ps less than the tile's own, and the tiles' clock branch shares only
the ``clk`` port with the top's tree, so the 5% derates take both insertion delays (about
800 and 500 ps) from the ``snd_valid`` window: setup and hold slack on one pin summed to only
2 to 21 ps per tile. The detailed routes moved the clock arrivals again (2nd to 98th
percentile 675 to 749 ps on the extracted wires, against 794 to 823 ps on the global routes),
which the ECO, keeping the clock routes, no longer undoes.

Sign-off
--------

The recorded run took 31 minutes on 8 cores and ended ``SIGNOFF OPEN sgu_top (not signed
off): 26 passed; open: slack, clocks, electrical``. Every open item has its row in
``signoff/pending``. It passed lock, size, placement, structure, design, equiv, grid, lvs,
parasitics, corners, routing, crossings, macros, power, ir, bench, rtl, coverage, gatesim,
mutants, exceptions, constrained, sdc, drc, levels and goals. An earlier run on the same layout
with the feed points that lay partly off the straps ended ``SIGNOFF FAIL`` on ``ir`` alone
besides the same open items.

=============================== ============================= ============================
Figure                          Run 005                       Run 007 (limit)
=============================== ============================= ============================
Setup, SS                       -137.9 ps (156 endpoints)     -64.4 ps, 11 endpoints (0)
Hold, functional, FF            -14.0 ps                      -21.4 ps, 8 endpoints (0)
Removal and hold, shift modes   -124.5 ps, -61.1 ps           -58.6 ps, -29.2 ps (0)
Port skew, SS                   134 ps                        65.5 ps (45 ps)
Clock slew, TT                  327 ps on 91 pins             95 ps on 61 pins (60 ps)
Slew                            537 ps                        339 ps on 6 pins (320 ps)
Static drop VDD, VDD_SG, VSS    not run                       1.07%, 1.05%, 1.59% (2.1%)
DRC                             24,074 (V6.S.1-2-3)           0 judged (3 checks passed)
Top cells (taps and fill aside) 40,140                        39,158 (about 15,000)
Power (sign-off activity)       not run                       80.8 mW, tiles included
Hold buffers                    about 14,500                  about 13,000
=============================== ============================= ============================

The setup misses are the rule registers of the west end into bands 6 and 7::

    fail setup/func/SS: -0.064382 ns (at least 0), cfg_rules[11]_reg/QN to
      u_band_7.tile_cfg_rule[11]_reg/D; 11 of 13709 endpoints miss, by 0.3232 ns in all

The project's own checks on the same netlists and SPEF files:

=========================== ======== ==========================================================
Check                       Result   Figures
=========================== ======== ==========================================================
``check-crossings``         pass     0 unclamped of 2,480 tile outputs
``check-vt-share``          pass     SLVT 0.00%, LVT 98.7%, RVT 1.3%
``check-floorplan-top``     pass     0 failures on the placed database
``check-power-cycle``       pass     every output known in the three off windows, workload
                                     correct after power-up (8 minutes)
``check-reset``             pass     RTL and synthesized netlists of both levels; the patched
                                     RTL fails as it must
``check-flat-timing``       fail     setup -64.4 ps at SS, hold -15.2 ps at FF (functional),
                                     -22.2 ps at FF (shift)
``check-clock-levels``      fail     at SS the output slices of bands 0, 3, 6 and 7 arrive 53
                                     to 73 ps before their tiles' output registers (bound 50)
``check-scan-shift``        pass     44 chain runs over both levels, 0 findings (31 minutes)
=========================== ======== ==========================================================

Not done
--------

- Nothing in the flow balances the clock on the extracted wires without routing the clock
  again, so the skew that detailed routing adds stays (port skew, clock levels, part of the
  setup misses).
- The ``snd_valid`` window needs the tiles' clock branch to share more of the top's tree, or
  more slack inside the tile on those inputs; neither was tried.
- pdngen keeps three of the five M9 straps under each pad; the grid was not redrawn.
