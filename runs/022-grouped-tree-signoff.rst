Runs 022 and 023: the grouped tile clock tree signed off at both levels
=======================================================================

Run 021 left the grouped tile clock tree (``flow/tile/cts_groups.tcl``) with one miss: the
tile's static IR drop, 0.32% on VDD and 0.38% on VSS against 0.3%, at the level-3 BUFx16f
buffers of a tree to 712 pins. Run 022 is one ``make signoff`` from a clean checkout of commit
``3f7e870``, which fixes that; its top failed only shift-mode hold. Run 023 is ``make
signoff`` of commit ``209d09c``, which fixes that, in run 022's build folder: make rebuilt only
the top's last stage and what follows it. Release 1.0 (tag ``v1.0``, run 017) is unchanged.

Changes, each with the build that showed its cause
--------------------------------------------------

=========== ==================================================================================
Commit      Change and cause
=========== ==================================================================================
``3f7e870`` Clock groups of at most 20 registers, not 16 (``flow/tile/clock_groups.tcl``). On
            a copy of run 021's tile from the scan database on (groups of 20, one session
            each stage), the tree had 601 pins, and the routed tile read 0.25% and 0.26% of
            static drop in sign-off's ``ir`` check, 187.7 ps of insertion at SS and 45.4 ps
            of clock slew at TT; run 021's groups of 16 needed a tree of 712 pins with a
            level of BUFx16f buffers (30.9 uW each) that read 0.38%.

            The tile's final repair keeps the clock nets' routes when it routes the design
            again (``flow/tile/eco.tcl``). On the copy above, the repair lifted hold to 10 ps
            (34 buffers), and routing every net again, the clock nets with them, moved the
            registers' arrivals: sign-off read +1.7 ps of hold at FF (``scan_in[0]`` into
            ``head_entry[36]_reg``; the flow's report put the port budget's reference at
            106.0 ps and the capture clock at 122.1 ps). With the clock routes kept, 102.7
            and 121.5 ps, and sign-off read +6.0 ps. A second trial that kept the reroute of every
            net and repaired hold to 15 ps instead read +10.9 ps, but with 634 buffers
            added; it was not taken.

            The IR row leaves ``signoff/pending``.
``209d09c`` A stage on the top's final wires (``flow/top/shift_final.tcl``, in the recipe
            of ``6_final.odb``): hold in the shift mode at FF, repaired when it is under
            3 ps, with the fast Liberty without the ICG arcs' condition. In run 022 the
            ECO, after the shift-mode stage, added a BUFx4 to the west end's clock chain
            (14.8 ps at FF), and the top's sign-off failed hold in both shift modes at FF:
            -3.4 ps from ``rst_n`` into ``u_cdc.core_ready_reg`` and three more west-end
            registers. A session on run 022's final top with the kit's Liberty read
            +6.0 ps there: OpenSTA passes no clock through an ICG whose SE the shift mode
            holds at 1, so the registers behind the gates go untimed, and the port budgets
            then count from another reference register (``status_fault_reg``, 278.1 ps at
            FF, where sign-off's reference, band 0's ``spare_beat[157]_reg``, sits at
            268.8 ps). With the condition removed from the ICG arcs the session read
            -3.4 ps, equal to sign-off, and one hold buffer repaired it (+7.0 ps before
            its route).
=========== ==================================================================================

Run 022: one make signoff from a clean checkout of ``3f7e870``
--------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a fresh clone of commit
``3f7e870``, with ``build`` a link to an empty folder under ``/var/cache``, started at 22:34:17
UTC on 24 December. No stage was run by hand and nothing was copied into the build folder.
The tile reached GDS and its views at 23:06 and its sign-off ended at 23:25; the top reached
GDS at 00:29, and its sign-off and the own checks beside it ended at 01:23:32, when
``make`` ended with ``signoff: failed: sgu_top`` (2 h 49 min; the top's global and detailed
routes took 14 and 22 minutes, against 5 and 12 in run 021). Both sign-offs were recorded with
``--record``; the clone's ``runs/signoff.csv`` is kept here as ``runs/022-signoff.csv``.

The tile signed off::

    PASS  ir           2 of 2 items passed, 1000 s
    SIGNOFF PASS sgu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top failed one check::

    FAIL  slack        76 of 78 items passed, 307 s
            fail hold/shift/FF: -0.003355 ns (at least 0), rst_n to u_cdc.core_ready_reg/D; 4 of 13659 endpoints miss, by 0.009064 ns in all
            fail hold/shift_off/FF: -0.003355 ns (at least 0), rst_n to u_cdc.core_ready_reg/D; 4 of 8459 endpoints miss, by 0.009064 ns in all
    SIGNOFF FAIL sgu_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on run 022's netlists, among them ``check-flat-timing``, which read
+6.0 ps of shift-mode hold at FF where sign-off read -3.4 ps: it timed the shift modes with
the kit's ICG Liberty, as the flow did (see run 023).

Run 023: make signoff of ``209d09c`` in run 022's build folder
--------------------------------------------------------------

In run 022's clone, ``git pull`` brought commit ``209d09c``, and ``make signoff THREADS=8
SIGNOFF_ARGS="-j 8 --record"`` started at 01:37 UTC. By the content stamps make rebuilt only
``build/sgu_top/6_final.inputs`` and what follows it: the top's final pass (the same database
as run 022's, +25.0 / +7.1 ps, 0 router violations), the new shift-mode stage and its route,
the top's GDS, both sign-offs and every own check. The tile and the top's earlier stages are
run 022's. ``make`` ended at 02:55:28 with ``signoff: every level and own check passed`` and
exit code 0 (1 h 18 min). Both sign-offs were recorded with ``--record``; the clone's
``runs/signoff.csv`` is ``runs/signoff.csv`` here, and release 1.0's is kept as
``runs/017-signoff.csv``.

The shift-mode stage on the final wires (``build/sgu_top/reports/6_shift_final.txt``)::

    shift mode on the final wires: setup worst slack 804.7 ps, hold worst slack -3.4 ps (FF)
    after repair (new nets without wires): setup worst slack 804.7 ps, hold worst slack 7.0 ps (FF)
    cells added: 1, resized: 0
    nets routed again: 2 changed, 6 beside changed cells

Its route ended with 0 router violations. The sign-offs::

    PASS  slack        78 of 78 items passed, 387 s
    SIGNOFF PASS sgu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sgu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: img/sgu_top_final.png

Tile (runs 022 and 023 signed off the same database)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== =============== =============== ===============
Figure (sign-off)                   Run 017         Run 023         Limit
                                    (release 1.0)
=================================== =============== =============== ===============
Setup slack, SS                     +17.2 ps        +21.4 ps        0
Hold slack, FF (every mode)         +5.3 ps         +6.0 ps         0
Insertion delay, SS / TT / FF       272 / 198 /     187.7 / 139.5 / n/a
                                    157 ps          112.9 ps
Clock skew, SS                      53.1 ps         32.3 ps         n/a
Port skew, SS                       27.2 ps         15.5 ps         45.45 ps
Clock slew, TT                      23.7 ps         45.4 ps         60 ps
Slew, SS                            251 ps          250 ps          320 ps
Static drop, VDD / VSS              0.24% / 0.25%   0.25% / 0.26%   0.3%
Power (workload activity, TT)       8.50 mW         8.27 mW         n/a
Cell area                           4,954 um2       4,481 um2       n/a
Placed instances (taps aside)       31,166          24,767          about 25,000
  logic / clock / hold / repair     21,161 / 953 /  21,159 / 535 /
                                    7,532 / 1,520   1,551 / 1,522
=================================== =============== =============== ===============

Flow figures: the tree's 601 pins, mean register arrival 193.4 ps at SS on the placement
estimate and 342 hold endpoints before repair; global route -10.8 ps of setup before repair,
+14.5 / +10.0 ps after; the routed tile +23.4 / +7.0 ps, then 34 hold buffers and the reroute
with the clock routes kept to +21.4 / +5.3 ps. The worst hold at sign-off is the scan input
``scan_in[0]`` into ``head_entry[36]_reg`` (+6.0 ps at FF).

Top
~~~

=================================== =============== =============== =============== ===============
Figure (sign-off)                   Run 017         Run 022         Run 023         Limit
                                    (release 1.0)
=================================== =============== =============== =============== ===============
Setup slack, SS (every mode)        +15.2 ps        +25.0 ps        +25.0 ps        0
Hold slack, FF (every mode)         +5.1 ps         -3.4 ps         +7.0 ps         0
Removal, shift modes, FF            +18.6 ps        +1.2 ps         +13.9 ps        0
Insertion at port registers,        550 / 414 /     467.6 / 354.0 / 467.6 / 354.0 / n/a
SS / TT / FF                        334 ps          287.9 ps        287.9 ps
Port skew, SS                       29.0 ps         35.8 ps         35.8 ps         45.45 ps
Clock slew, TT                      46.5 ps         29.4 ps         29.4 ps         60 ps
Slew, SS                            294 ps          308 ps          308 ps          320 ps
Static drop, VDD / VDD_SG / VSS     0.99 / 1.01 /   0.98 / 0.98 /   0.98 / 0.98 /   2.1%
                                    0.77%           0.66%           0.66%
Power with the tiles (TT)           77.9 mW         76.6 mW         76.6 mW         n/a
DRC markers                         0               0               0               0
Placed instances (taps aside)       28,136          31,833          31,834          about 15,000
  logic / clock / hold / repair     19,085 / 669 /  19,085 / 661 /  19,085 / 661 /
                                    2,466 / 5,916   6,197 / 5,890   6,198 / 5,890
=================================== =============== =============== =============== ===============

Run 023's worst setup path is band 7's reset synchronizer into its slice's spare clock-gate
enable (+25.0 ps), the worst hold ``rcv_ready[2]`` into band 2's ``spare_full_reg`` in the
shift mode (+7.0 ps at FF), the worst removal ``reg_rst_n`` into the register port's reset
synchronizer (+13.9 ps at FF); the removal from ``rst_n`` into band 0's synchronizer, +1.2 ps
in run 022, is +31.9 ps at SS and +20.7 ps at TT, since the stage's one buffer delays
``rst_n`` ahead of it as well. Flow figures: global route -70.1 ps of setup before repair,
+22.8 / +9.2 ps after; detailed route +30.5 / -7.6 ps; the ECO's route +25.0 / +3.0 ps; the
final pass (its report as in run 021, 5 cells added, band 3's drained register moved to
another tree) +25.0 / +7.1 ps, 0 router violations.

The unit: 8 x 24,767 + 31,834 = 229,970 placed instances, taps aside, against the
specification's estimate of about 215,000 (277,464 in release 1.0); 18,606 of them are hold
buffers (8 x 1,551 + 6,198), against 62,722.

Own checks
~~~~~~~~~~

On run 023's final netlists and SPEF files, by ``make signoff``:

=========================== ======== ==========================================================
Check                       Result   Figures
=========================== ======== ==========================================================
``check-floorplan-tile``    pass     placed tile database, 0 failures
``check-floorplan-top``     pass     placed top database, 0 failures
``check-reset``             pass     RTL and both synthesized netlists; the patched RTL of
                                     each level fails
``check-scan-shift``        pass     44 chain runs, 0 findings (1,700 s); both fault targets
                                     fail (4 and 1 findings)
``check-flat-timing``       pass     every mode at SS and FF: setup +21.4 ps (``func``, SS),
                                     hold +7.1 ps (``func`` and ``func_off``, FF), shift
                                     modes +9.3 ps at FF; the fault targets fail
``check-crossings``         pass     0 unclamped of 2,480 tile outputs; the fault netlist fails
``check-vt-share``          pass     SLVT 0 of 229,962 cells; the fault target fails
``check-power-cycle``       pass     3 off windows, 1,063 off samples, 1,120 full-rate cycles,
                                     75,608 words checked, 0 errors; the fault target gives
                                     3,195 errors
``check-clock-levels``      pass     flat, registers of both levels 444.2 to 516.7 ps at SS
                                     (272.4 to 326.2 ps at FF); each band's slice -32.0 to
                                     -16.5 ps from its tile's output registers at SS, -23.5
                                     to -14.9 ps at FF (bound 50 ps)
``check-drain-iso``         pass     7 ``test_iso`` stops in DOWN_DRAIN, ``snd_ready`` held 0
=========================== ======== ==========================================================

After the run, ``check-flat-timing`` was changed (commit ``610e0cc``: the shift modes read the
fast and slow Liberty without the ICG arcs' condition, so that the registers behind clock
gates are timed there, and a new fault target gives it Liberty that keeps the condition).
``make check-flat-timing check-flat-timing-fault`` of that commit on run 023's netlists, in the
same build folder: pass, every mode at SS and FF, setup +21.4 ps (``func``, SS), hold +7.1 ps
at FF in every mode and +23.4 ps at SS in every mode (the shift modes had read +9.3 and
+30.6 ps with the kit's Liberty); all three fault targets fail as they must, the new one with
``error: the shift modes' Liberty still holds the ICG arc condition``.

Hand-off
~~~~~~~~

After the run, in the same build folder: ``make handoff`` (28 files in the manifest, ``GDS
MERGE PASS``, ``UNCLAMPED CROSSINGS PASS``), ``make check-handoff-timing`` (``240 figures
compared, largest difference -1.02 ps (SS rcv_valid[63] output rise)``, ``HANDOFF TIMING
PASS``), ``make ir-maps`` (pictures ``runs/img/ir_*.png``; worst points below) and ``make
pictures``. The isolation report's summary and an excerpt are in ``runs/023-isolation.txt``.

::

    sgu_top VDD: worst drop 6.89 mV (0.98% of 0.7 V) at (967.73, 78.57) um, clkbuf_1_1__f_u_band_7.u_out_slice.head_clk/VDD on M1
    sgu_top VDD_SG: worst drop 6.88 mV (0.98% of 0.7 V) at (216.86, 36.78) um, u_tile_1/VDD on M1
    sgu_top VSS: worst drop 4.62 mV (0.66% of 0.7 V) at (833.87, 72.90) um, FILLER_267_15424/VSS on M1
    sgu_tile VDD: worst drop 1.76 mV (0.25% of 0.7 V) at (80.14, 17.55) um, clkbuf_leaf_66_clk/VDD on M1
    sgu_tile VSS: worst drop 1.81 mV (0.26% of 0.7 V) at (15.07, 25.92) um, clkbuf_3_0__f_clk/VSS on M1

What was not run
~~~~~~~~~~~~~~~~

A ``make signoff`` of ``209d09c`` (or of a later commit) from a clean checkout. Every stage
before the top's ``6_final`` is run 022's, built from a clean checkout of ``3f7e870``, and
``3f7e870`` and ``209d09c`` differ in the top's last stage, the specification and nothing else
that a stage reads; main is therefore signed off but not released.
