Sign-off of the routed block
============================

Releases 2.2 and 3.1, release run so-22 on commit 28fc9bf
---------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=14`` on a clean clone with an empty build folder, 4,038 s::

  SIGNOFF PASS ofdm_acq_fixes: 30 passed; not applicable: lock, frozen, antenna, levels
  SIGNOFF PASS ofdm_acq_1g25: 30 passed; not applicable: lock, frozen, antenna, levels

Release 2.2's mutants caught 26 of 30 and 16 of 20 in control logic (survivor 0 of the break record read stays,
``runs/mutants.rst``); record 16 of 16 and rebuilt 4 of 4 on both. Every own check of the project passed on both
layouts, and make ended with exit 0. The clone had no lock at hand; ``signoff lock`` in this checkout passes. The run
before it, so-21 on 21833b2, failed the design check at once (14 main runs, at most 12) and was stopped.

Releases 2.2 and 3.1, release run so-20 on commit b60c0ee
---------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=14`` on a clean clone with an empty build folder. Both layouts came out
with the figures of f3 and g8. Release 2.2's sign-off failed on the mutant bar alone::

  FAIL  mutants      1 of 2 items passed, 1408 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL ofdm_acq_fixes (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, antenna, levels

The clone's draw differed from the checkout's and held two survivors in the mended logic (``runs/mutants.rst``). The
run was stopped during release 3.1's sign-off once commit 21833b2 added the tests that catch both.

Releases 2.2 and 3.1, record runs so-f3 and so-g4
-------------------------------------------------

``make fixes-signoff`` and ``make 1g25-signoff`` with ``SIGNOFF_FLAGS=--record`` and 12 threads, in this checkout at
commit 11f4ef2, on layouts f3 and g8 (``runs/fixes.rst``). The sign-off refuses ``--record`` together with
``--release``, so the first try with both stopped before any check (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), and the record runs came first.

::

  SIGNOFF PASS ofdm_acq_fixes: 30 passed; not applicable: frozen, antenna, levels, record
  SIGNOFF PASS ofdm_acq_1g25: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed on both layouts: floorplan 76 of 76, pins 5 of 5, GDS layers 5 of 5, SLVT 1 of 1, views 29 of
29, scan shift 22 of 22 and four-state 18 of 18. Before them, the record run on layout f2 failed ``clocks`` (clock slew
64.23 ps at TT, at most 60), and the first trial sign-off of ``make fixes`` on release 2.1's RTL (so-f0) failed
``rebuilt``, ``record`` and ``faults``; ``runs/fixes.rst`` gives both.

Release 3.0 run on commit 5710793
---------------------------------

Release 3.0, the speed grade at 800 ps, was signed off together with every earlier release in one run on a clean
clone of commit 5710793, with an empty build folder, by::

    make signoff SIGNOFF_FLAGS=--release THREADS=14

The target built release 1.0 from the frozen RTL, the ECO layout of release 1.1, the compact layout of release 2.0,
the metal-only layout of release 2.1 and the grade's layout, then ran the five configurations under the release bars,
each followed by the project's own checks on its layout (run so-19, 17:48 to 20:10 UTC, 142 minutes on 15 cores, the
first 23 of them beside the CI run ci-7 at a lower priority). Each build gave the committed views (``rebuilt``, 4 of 4
on each), and each configuration's figures matched ``runs/signoff.csv`` (``record``, 16 of 16 on each)::

    SIGNOFF PASS ofdm_acq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS ofdm_acq_eco: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS ofdm_acq_compact: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS ofdm_acq_metal: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS ofdm_acq_1g25: 30 passed; not applicable: lock, frozen, antenna, levels

A clone has no lock at hand, so ``lock`` had nothing to judge in this run, as in so-17 and so-18; ``signoff lock`` in
the working checkout passed the same day (53 locked files unchanged). Every own check passed on each layout:
floorplan and scan 56 of 56 (releases 1.0 and 1.1), 73 of 73 (release 2.0), 78 of 78 (release 2.1) and 76 of 76
(release 3.0); the grade's pins against release 2.0's abstract 5 of 5; GDS layers 5 of 5; SLVT 1 of 1; views 29 of 29;
scan shift 22 of 22; four-state 18 of 18 on each, with ``ID`` read as ac01, ac02, ac02, ac03 and ac03
(``runs/release_3_0_excerpt.txt``).

=========================  ================  ================  ================  ================  ================
Figure (so-19)             Release 1.0       Release 1.1       Release 2.0       Release 2.1       Release 3.0
=========================  ================  ================  ================  ================  ================
``clk_core`` period        909 ps            909 ps            909 ps            909 ps            800 ps
Setup, ``func``, SS        +51.3 ps          +51.3 ps          +23.2 ps          +23.2 ps          +31.1 ps
Setup, ``func``, TT        +210.9 ps         +210.6 ps         +219.9 ps         +219.7 ps         +187.4 ps
Setup, ``func``, FF        +258.1 ps         +258.1 ps         +278.9 ps         +278.4 ps         +226.0 ps
Hold, ``func``, FF         +9.8 ps           +9.8 ps           +9.8 ps           +9.9 ps           +9.9 ps
Hold, ``func``, SS         +21.5 ps          +21.9 ps          +26.2 ps          +26.2 ps          +25.6 ps
Hold, ``func``, TT         +14.7 ps          +14.9 ps          +14.4 ps          +14.4 ps          +14.5 ps
Static IR, worst rail      1.70%             1.70%             1.25%             1.25%             1.47% (VSS)
Power (TT, workload)       82.18 mW          82.19 mW          82.55 mW          82.54 mW          88.44 mW
Placed and routed cells    57,391            57,507            54,478            54,478            55,871
Cell area                  9,113.7 um2       9,123.5 um2       8,915.9 um2       8,915.9 um2       9,069.7 um2
Mutants (main bench)       27/30, 16/20      27/30, 16/20      27/30, 16/20      27/30, 16/20      27/30, 16/20
Coverage, lines/branches   98.2% / 97.5%     98.2% / 97.5%     98.2% / 97.5%     98.0% / 97.3%     98.0% / 97.2%
``symbol_cycles``          8,242             8,242             8,242             8,242             8,242
Faults                     none planted      none planted      none planted      7 of 7            7 of 7
=========================  ================  ================  ================  ================  ================

Release 2.1's control mutants now catch 16 of 20, against 15 of 20 in so-17: the ring access run's write of ``CTRL``
bit 2 (``eco/metal/tb_halt.patch``) catches survivor 111. The seven survivors left in each draw are the ones traced in
``runs/mutants.rst`` (numbered 13, 14, 25, 96, 97, 106 and 110 in the grade's draw). The grade's figures equal those
of its own sign-off so-g2 below, since the rebuilt layout is run g6's. The grade's IR is 1.36% on VDD and 1.47% on
VSS, within the 1.70% goal of its configuration (``goals`` 5 of 5).

The grade's sign-off after release 3.0, run so-g3
--------------------------------------------------

On a clean clone of commit ed60b7f, which adds ``grade/four_state.patch`` (the grade's four-state run at 800 ps) and
records only, ``make 1g25-signoff SIGNOFF_FLAGS=--release THREADS=14`` built the grade's layout from an empty build
folder and gave ``SIGNOFF PASS ofdm_acq_1g25: 30 passed; not applicable: lock, frozen, antenna, levels`` under the
release bars in 29 minutes, with ``rebuilt`` 4 of 4 and ``record`` 16 of 16 (setup +31.1 ps at SS, hold +9.9 ps at
FF, 88.44 mW, IR 1.47% on the worse rail, as in so-19). Every own check passed: floorplan 76 of 76, pins 5 of 5, GDS
layers 5 of 5, SLVT 1 of 1, views 29 of 29, scan shift 22 of 22, and four-state 18 of 18 with ``clk_core`` at 800 ps
(``ID`` ac03; 4,096 forwarded samples with no unknown bit). This run covers release 3.0's configuration alone; the
other four were not run on this commit.

Speed grade (release 3.0), run so-g2
------------------------------------

The grade's configuration ``signoff/ofdm_acq_1g25.toml`` ran whole on layout g6, built again by ``make 1g25
THREADS=14`` on commit 0f6bd7e, by::

    make 1g25-signoff THREADS=14 SIGNOFF_FLAGS=--record GRADE_SIGNOFF_OUT=build/so_g2

It gave ``SIGNOFF PASS ofdm_acq_1g25: 30 passed; not applicable: frozen, antenna, levels, record`` in 74 minutes, and
wrote the grade's 14 figures into ``runs/signoff.csv`` (record has nothing to compare in a recording run). Setup at
SS +31.1 ps, hold +9.9 ps at FF, power 88.44 mW, mutants 27 of 30 and 16 of 20, faults 7 of 7, gate-level simulation
24 of 24, DRC on 120 of 600 windows. Every own check passed on the layout: floorplan 76 of 76, pins against release
2.0's abstract 5 of 5, GDS layers 5 of 5, SLVT 2.2%, views 29 of 29, scan shift 22 of 22 and four-state 18 of 18
(``runs/1g25_signoff_excerpt.txt``). This is not a release run: the release bars were not applied.

Release 2.1 run on commit 69338e0
---------------------------------

Release 2.1, the metal-only change of release 2.0, was signed off together with every earlier release in one run on a
clean checkout of commit 69338e0 (tag ``v2.1``), with an empty build folder, by::

    make signoff SIGNOFF_FLAGS=--release THREADS=14

The target built release 1.0 from the frozen RTL, the ECO layout of release 1.1, the compact layout of release 2.0 and
the metal-only layout of release 2.1 on release 2.0's final database, then ran the four configurations under the
release bars, each followed by the project's own checks on its layout (run so-17). It took 125 minutes on 14
cores. Each build gave the committed views (``rebuilt``), and each configuration's main figures matched
``runs/signoff.csv`` (``record``)::

    SIGNOFF PASS ofdm_acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ofdm_acq_eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS ofdm_acq_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ofdm_acq_metal: 32 passed; not applicable: antenna, levels

Every own check passed on each layout: floorplan and scan 56 of 56 (releases 1.0 and 1.1), 73 of 73 (release 2.0)
and 78 of 78 (release 2.1, with the used spares checked), GDS layers 5 of 5, SLVT 5.25%, 5.24%, 3.64% and 3.64%,
views check 29 of 29, scan shift 22 of 22 and four-state 18 of 18 on each (``ID`` reads ac01, ac02, ac02 and ac03).

An earlier run of the same command on commit 581a6b2 (so-16) passed the first three configurations with every own
check, and stopped on release 2.1's: the target had built neither the patched sources under ``build/metal_src/`` nor
their synthesis, which that configuration reads, because the layout starts from release 2.0's database instead. Commit
69338e0 makes the sign-off target build both. Its layouts of releases 1.0 to 2.0 and release 2.1's DEF equal so-17's.

=========================  ==================  ==================  ==================  ==================
Figure                     Release 1.0         Release 1.1         Release 2.0         Release 2.1
=========================  ==================  ==================  ==================  ==================
Die area                   78,153.9 um2        78,153.9 um2        59,946.0 um2        59,946.0 um2
Setup slack, SS            +51.3 ps            +51.3 ps            +23.2 ps            +23.2 ps
Hold slack, FF             +9.8 ps             +9.8 ps             +9.8 ps             +9.9 ps
Static IR, VDD / VSS       1.46% / 1.70%       1.46% / 1.70%       1.23% / 1.25%       1.23% / 1.25%
Power (TT, workload)       82.18 mW            82.19 mW            82.55 mW            82.54 mW
Cell area                  9,113.7 um2         9,123.5 um2         8,915.9 um2         8,915.9 um2
Mutants (main bench)       27 of 30, 16 of 20  27 of 30, 16 of 20  27 of 30, 16 of 20  27 of 30, 15 of 20
Gate-level runs            24 of 24            24 of 24            24 of 24            24 of 24
Faults                     none planted        none planted        none planted        7 of 7
=========================  ==================  ==================  ==================  ==================

Release 2.1's control mutants caught 15 of 20 against the bar of 70%: besides release 2.0's four control survivors,
survivor 111 inverts the ``ADDR_CTRL`` match in the next state of ``ctrl_halt_on_exhaust``, and the main bench does not
see it. The nine new runs are in the extra bench, which the release bars leave out.

``runs/signoff_excerpt_2_1.txt`` holds the verdicts and check lines of release 2.1 in run so-17 and the own checks'
summaries.

Release 2.0 runs on commits 8e2e4d0 and da57fe8
-------------------------------------------------

Release 2.0, the compact derivative, was signed off on a clean checkout of commit 8e2e4d0, with an
empty build folder, by::

    make compact-signoff SIGNOFF_FLAGS=--release THREADS=14

The target built release 1.1's patched RTL and netlist, laid out run c11 again and ran the compact
configuration under the release bars, then the project's own checks on its layout (run so-15). The
layout came out equal to run c11's, the build gave the committed views (``rebuilt``), and the main
figures matched ``runs/signoff.csv`` (``record``, 16 of 16)::

    SIGNOFF PASS ofdm_acq_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed on the layout: floorplan and scan 73 of 73 (port registers within 22.3 um,
880 spare cells, reach of 162 to 180 spare gates), GDS layers 5 of 5, SLVT 3.6%, views check 29 of
29 (each model within 0.62 ps), scan shift 22 of 22 on the reordered chains and four-state 18 of 18
(``ID`` reads ac02). The run took 27 minutes on 14 cores, beside three DRC seed runs at low priority.

Releases 1.0 and 1.1 were run the same way on a clean checkout of commit da57fe8 by
``make signoff SIGNOFF_FLAGS=--release THREADS=14`` (run so-14), which builds and runs all three
configurations in turn::

    SIGNOFF PASS ofdm_acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ofdm_acq_eco: 31 passed; not applicable: antenna, levels, faults

Every own check passed on both layouts, with the figures of run so-13. The third configuration, on
the compact layout of run c10, failed one item, and the run was stopped there::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_ring_n

Commits 49a2e73 and 8e2e4d0 fixed that in the compact flow alone (``runs/compact.rst``, section
Port buffers). They add a hook to the placement script that release 1.0 does not use, and its
placement database came out byte for byte as before, so none of its later stages ran again. Release
1.0's final DEF and both releases' views rebuilt from commit 8e2e4d0 equal those of run so-14. No
single run of ``make signoff`` has covered all three configurations on commit 8e2e4d0.

=========================  ===========================  ===========================  ===========================
Figure                     Release 1.0 (so-14)          Release 1.1 (so-14)          Release 2.0 (so-15)
=========================  ===========================  ===========================  ===========================
Die area                   78,153.9 um2                 78,153.9 um2                 59,946.0 um2
Setup slack, SS            +51.3 ps                     +51.3 ps                     +23.2 ps
Hold slack, FF             +9.8 ps                      +9.8 ps                      +9.8 ps
Static IR, VDD / VSS       1.46% / 1.70%                1.46% / 1.70%                1.23% / 1.25%
Power (TT, workload)       82.18 mW                     82.19 mW                     82.55 mW
Cell area                  9,113.7 um2                  9,123.5 um2                  8,915.9 um2
Wire length                325,230 um                   326,520 um                   337,920 um
Mutants (main bench)       27 of 30, 16 of 20           27 of 30, 16 of 20           27 of 30, 16 of 20
Gate-level runs            24 of 24                     24 of 24                     24 of 24
DRC                        161 of 805 windows           161 of 805 windows           120 of 600 windows
=========================  ===========================  ===========================  ===========================

``runs/signoff_excerpt_2_0.txt`` holds the check lines of run so-15 and the own checks' summaries.

Release 1.1 run on commit cc4011e
---------------------------------

Release 1.1 was signed off on a clean checkout of commit cc4011e, with an empty build folder, by::

    make signoff SIGNOFF_FLAGS=--release THREADS=14

The target built release 1.0 from the frozen RTL, then the ECO layout of release 1.1 on its final
database, and ran both sign-off configurations under the release bars, each followed by the
project's own checks on its layout. It took 82 minutes on 14 cores, with no other run beside it
(run so-13). The build gave the same views as the committed ones for both layouts (``rebuilt``), and
each configuration's main figures matched ``runs/signoff.csv`` (``record``, 16 of 16)::

    SIGNOFF PASS ofdm_acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ofdm_acq_eco: 31 passed; not applicable: antenna, levels, faults

Every own check passed on both layouts. ``runs/signoff_excerpt_1_1.txt`` holds the check lines and
the own checks' summaries.

=========================  ====================================  ====================================
Figure                     Release 1.0 (``ofdm_acq``)            Release 1.1 (``ofdm_acq_eco``)
=========================  ====================================  ====================================
Setup slack, SS            +51.3 ps                              +51.3 ps (same path)
Setup slack, TT / FF       +210.9 / +258.1 ps                    +210.6 / +258.1 ps
Hold slack, FF             +9.8 ps (``scan_in[0]`` path)         +9.8 ps (same path)
Hold slack, SS / TT        +21.5 / +14.7 ps                      +21.9 / +14.9 ps
Shift setup slack, SS      +5.35 ns                              +5.35 ns
Static IR drop             VDD 1.46%, VSS 1.70%                  VDD 1.46%, VSS 1.70%
Power (TT, workload)       82.18 mW                              82.19 mW
Cells, cell area           57,391, 9,113.7 um2                   57,507, 9,123.5 um2
Wire length                325,235 um                            326,517 um
Coverage (main bench)      98.17% / 97.47%                       98.17% / 97.47%
Mutants (main bench)       27 of 30, 16 of 20                    27 of 30, 16 of 20
Gate-level runs            24 of 24                              24 of 24
DRC                        161 of 805 windows, 0 violations      161 of 805 windows, 0 violations
Frozen against 1.0         (none)                                154 cells added, 38 removed, 0
                                                                 resized, 0 moved, 348 nets rerouted
=========================  ====================================  ====================================

A first release run on commit 8bbd6e1 was stopped after ``rebuilt`` failed in the main
configuration (run so-12): its pattern ``views/ofdm_acq_*.lib`` also matched the ECO layout's
committed views, so it counted six committed files against three built. Commit cc4011e names each
corner's view on its own. The layout and every other input were the same.

Release run on commit 2b4b28c
-----------------------------

Release 1.0 was signed off on a clean checkout of commit 2b4b28c, with an empty build folder, by::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/so_release THREADS=8

The flow rebuilt the layout of run 13 exactly (the same figures at every stage). The whole target
took 109 minutes on 8 cores, with other runs beside it, and the sign-off, under the release bars,
gave::

  SIGNOFF PASS ofdm_acq: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the extra bench does not count, so coverage and mutants are those of the main bench
alone, and the record check compares the run's main figures with ``runs/signoff.csv``, which they
matched. The project's own checks passed in the same run (``runs/own_checks.rst``).
``runs/signoff_excerpt.txt`` holds the summary and ``runs/timing_excerpt.txt`` the worst paths.

=========================  ==================================================================
Figure                     Value
=========================  ==================================================================
Setup slack                51.3 ps at SS (``u_pilot_track.wide_a[0]`` to ``wide_digit[2][19]``)
Hold slack                 9.8 ps at FF (``scan_in[0]`` to a scan input in ``u_pilot_track``)
Static IR drop             VDD 1.46%, VSS 1.70%, at 82.2 mW (TT, workload run)
Cell area                  9,113.7 um2, 57,391 cells
Wire length                325,235 um
Port register skew         at most 9.1 ps from the mean arrival (``clk_core``, SS)
Gate-level runs            24 of 24 items
Mutants (main bench)       27 of 30 overall, 16 of 20 in control logic
Coverage (main bench)      98.2% of lines, 97.5% of branches
Committed views            4 of 4 equal to the rebuilt ones (``rebuilt``)
Outline goal               die area 78,153.9 um2 (goal 78,100 to 78,200)
=========================  ==================================================================

The DRC check drew the same 161 of 805 windows as earlier runs. Four more runs with ``--seed`` 1 to
4 checked 313 distinct windows in all, with no judged marker (``runs/drc_windows.rst``).

Release run on commit 6fac893
-----------------------------

The first release run, on a clean checkout of commit 6fac893 with the same command, failed one
item::

  FAIL  design       13 of 14 items passed, 108 s
  SIGNOFF FAIL ofdm_acq (not signed off): 29 passed; failed: design; not applicable: frozen, antenna, levels, faults

The item was ``bench/inside``: the main testbench may not reach inside the design, and the new bin
pipeline check and the lock sweep's monitor were bound into ``plc_search`` and ``smp_buffer`` from
the testbench file. Earlier whole runs had no such probe. Commit 2b4b28c moved both into
``tb/ofdm_acq_probes.sv``, which only the extra bench compiles. The design check then passed 14 of
14, and every run of both benches passed (``--only bench,coverage``). Every other check of the
failed run passed with the figures above, and its own checks passed too.

Whole run on commit 829de5c
---------------------------

The whole sign-off ran on a clean checkout of commit 829de5c, rebuilt from synthesis to GDS by
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (layout of run 13 in ``runs/runs.csv``; the clean
build reproduced run 13's figures exactly). The sign-off took 3,907 s on 8 cores::

  SIGNOFF PASS ofdm_acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff_excerpt.txt`` holds its summary and ``runs/timing_excerpt.txt`` its worst paths. The
whole run before it, on commit e85d6b7 with the same layout and the bench before the checks for the
surviving mutants, also gave SIGNOFF PASS with the same figures, except mutants at 26 of 30 and 15 of
20.

=========================  ==================================================================
Figure                     Value
=========================  ==================================================================
Setup slack                51.3 ps at SS (``u_pilot_track.wide_a[0]`` to ``wide_digit[2][19]``)
Hold slack                 9.8 ps at FF (``scan_in[0]`` to a scan input in ``u_pilot_track``)
Static IR drop             VDD 1.46%, VSS 1.70%, at 82.2 mW (TT, workload run)
Cell area                  9,113.7 um2, 57,391 cells
Wire length                325,235 um
Port register skew         at most 9.1 ps from the mean arrival (``clk_core``, SS)
Gate-level runs            24 of 24 items
Mutants                    27 of 30 overall, 16 of 20 in control logic
Coverage                   98.2% of lines, 97.5% of branches
=========================  ==================================================================

The DRC check drew 161 of the die's 805 windows, and 58,660 markers in 14 rules that stock blocks
also break were not judged. The LVS check traced metal and vias to the cells' pins, since the kit
has no device-level deck. The SRAMs' timing rests on a typical-only view.

The project's own checks ran in the same ``make signoff`` and passed (``runs/own_checks.rst``).

An unplanned run
----------------

A dry run of the new ``signoff`` target (``make -n``) started a whole sign-off of ``build/pd12``
without being asked to, because make runs a recipe that calls make even with ``-n``. It ran while
the flow was still rewriting that folder from run 11 to run 12, so its inputs changed under it, and
it overlapped other sign-off runs for most of its 76 minutes. It ended in SIGNOFF PASS (29
passed), but since its inputs were mixed it is not counted, and no figure here comes from it.

Run 9 and run 11
----------------

Earlier, the first whole sign-off ran on the layout of run 9, with every check in both modes::

  signoff run signoff/ofdm_acq.toml -D results=build/pd -j 8 --out build/so_final --record

It took 72 minutes on 8 cores. ``runs/signoff_excerpt.txt`` holds its summary.

Verdict of run 9
----------------

25 checks passed and 5 had nothing to judge (frozen, antenna, rebuilt, levels, faults). Four
failed:

- ``electrical``: ten pins over the slew limit of 320 ps at the slow and typical corners, in both
  modes, all on the net that carries ``scan_mode`` to the seven reset synchronizers' bypass
  cells (worst ``u_rst_smp.u_bypass/A1``, 536 ps at the slow corner).
- ``gatesim``, ``goals`` and ``record``: every item passed, and each check failed only because a
  row of ``signoff/pending`` still named it. Those rows are removed.

Timing passed with extracted parasitics: setup slack 51.7 ps and hold slack 3.1 ps over all modes
and corners. The static drop was 1.43% on VDD and 1.82% on VSS at 82.1 mW, the router's checker
and the deck found no violation, and the bench, coverage, mutants and the gate-level runs passed.

Slew on the scan_mode net
-------------------------

Setup repair after placement had rebuffered ``scan_mode`` and left an INVx1 at the south edge to
drive the seven bypass cells across the die. The functional constraints hold ``scan_mode`` at 0 by
case analysis, and repair does not look at a net that is constant, so no later step resized it. Freeing ``scan_mode`` for the first ``repair_design`` alone (run 10) did not
help, since the rebuffering came after it. From run 11 the flow repairs slew with ``scan_en`` and
``scan_mode`` free after every timing repair before routing (``repair_design_free`` in
``flow/setup.tcl``). The net is now driven by a BUFx3, and the slew checks pass.

========================================  ==============  ==============  ==============
Figure                                    Run 9           Run 10          Run 11
========================================  ==============  ==============  ==============
Worst slew, scan_mode net, slow (ps)      536             498             under 320
``electrical`` items passed               9 of 13         9 of 13         13 of 13
Setup slack, sign-off (ps)                51.7            met             50.0
Hold slack, sign-off (ps)                 3.1             met             3.1
========================================  ==============  ==============  ==============

Run 11
------

The checks that a change of the layout can move ran again on run 11, with ``--record``:

=============  ==============  ===================================================
Check          Items           Figure
=============  ==============  ===================================================
structure      6 of 6
equiv          6 of 6
lvs            7 of 7
grid           7 of 7
macros         7 of 7
placement      4 of 4          cell area 8,946.7 um2
electrical     13 of 13
slack          42 of 42        setup 50.0 ps, hold 3.1 ps
clocks         22 of 22
ir             2 of 2          VDD 1.46%, VSS 1.68% at 82.1 mW
routing        6 of 6          wire length 324,637 um
drc            3 of 3          161 of 805 windows drawn
=============  ==============  ===================================================

``runs/signoff.csv`` holds the figures of run 9's whole run, with those of these checks renewed
from run 11.

The function checks (design, bench, coverage, mutants, gatesim), the logic checks other than
``structure`` and ``equiv``, and the timing checks ``corners``, ``parasitics``, ``sdc``,
``constrained`` and ``exceptions`` were not run again on run 11. They passed on run 9, and runs 10
and 11 changed only buffers and sizes on test and reset nets.

The project's own checks on run 11: the floorplan and scan check passed 53 of 53 items on the final
DEF, the GDS layer check 5 of 5, and the SLVT check 1 of 1 (5.46% SLVT). The scan shift simulation of the final netlist passed all 16 chains (22 of 22 items), written to
``build/pd/scan_sim``. The four-state check reads the RTL only and was not run here.
