Release starts and released parts for the power revision of lmm_stepper_f60
===========================================================================

The power revision of ``lmm_stepper_f60`` (specification, section 12) changes the RTL (the SRAM
clock gates, the kept loading-mouth modules) and keeps v1.2-f60's outline, pins and pin order. This
record names the rebuilt start of that frozen check and the checks that the 40-forward parts keep
their netlists and layouts on the changed RTL and flow scripts. Every run is on 2026-12-25, on
branch ``release`` from commit ``cb22e9a``, with at most 8 threads. Times are wall-clock
seconds of ``/usr/bin/time``; digests are sha256. The run table numbers them: run 213 is ``make
release-f60`` (section 1), run 214 its frozen check (section 2), run 215 the grade's rebuild and
release 1.2's start and netlist, run 216 the two parts' lock, design and bench items, and run 217
their equiv and rtl checks (section 3).

1. Rebuilt release v1.2-f60
---------------------------

``make release-f60`` (``flow/f60.mk``) extracts commit ``f306e22`` (tag v1.2-f60) with
``git archive`` into ``build/release_f60``, runs that tree's own ``make vt-f60`` there, from
synthesis to the Vt recovery's final layout, and holds its final DEF to the released digest with
``sha256sum --check``. Only then are the DEF, database, GDS, SDC, netlist and scan chain report
copied to ``build/release_f60/start/``, the DEF last. ``make signoff-f60`` now builds it before
the layout, so the sign-off's ``[frozen]`` check has its start in a clean clone.

``make release-f60`` in the work tree, with the project's build folder, 12:22:03 to 12:26:40 UTC:

* Verdict: exit 0, ``6_final.def: OK``.
* Time: 276.47 s, from synthesis (55,991 cells, 16,470 registers) to the copies.
* Peak resident memory of one process: 1.94 GB.
* Final DEF: ``e1935996fca5ded7abfcb3aff5660d61a64d12114d0a9d160f0b7ed90edfdd9a``, the
  released digest.
* Synthesized netlist of the tree: ``edee7b7bb811``.

The start's files:

====================  ================
file                  sha256
====================  ================
``6_final.def``       ``e1935996fca5``
``6_final.odb``       ``560bc096f6f3``
``6_final.gds``       ``48baca22294c``
``6_final.sdc``       ``4f70962b0e28``
``6_final.v``         ``089d5f98dbba``
``scan_chains.tsv``   ``810493e03a5e``
====================  ================

The same command in a fresh clone of branch ``release`` (commit ``f1c3203``) with an empty build
folder, 12:36:22 to 12:40:58 UTC: exit 0, ``6_final.def: OK``, 276.10 s.

The digest check on a bad input: with ``start/`` removed, ``make release-f60
RELEASE_F60_DEF_SHA256=`` followed by 64 zeros stopped at the check, with no ``start/`` written::

    .../f60_vt/6_final.def: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match
    make: *** [flow/f60.mk:191: .../build/release_f60/start/6_final.def] Error 1

``make`` exited 2. ``make release-f60`` with the committed digest then passed and wrote the start
again.

2. Frozen section of the power revision
---------------------------------------

``signoff/lmm_stepper_f60.toml`` gains ``[frozen]`` with start
``build/release_f60/start/6_final.def`` and keep ``pins``, ``pin_order`` and ``outline``. No
netlist, placement or wiring is held, since the RTL changes.

* ``signoff validate signoff/lmm_stepper_f60.toml``: "The keys, types and limits are valid. No
  check was run."
* ``signoff run signoff/lmm_stepper_f60.toml --only frozen -j 2 --out
  build/signoff/rev_frozen_f60``: PASS, 3 of 3 items (pins, pin order and outline, each 0
  changes), 99.91 s.
* Layout of that run: the final DEF in ``build/flow_f60`` at 12:53:31 UTC
  (``611b70f18438``), made by a layout run outside this record.
* Start of that run: ``e1935996fca5``.
* Its figures: 8,408 cells added, 7,834 removed, 26,251 resized, 58,041 moved, 81,611 nets
  rerouted.

3. Released parts on the changed RTL and flow scripts
-----------------------------------------------------

Release 1.2, ``make release-1.2``: nothing to be done (``build/release_1.2/start/6_final.odb``
newer than release 1.1's). Digest read from ``build/release_1.2/start/6_final.def`` and from
the tree's ``metal_eco/6_final.def``:
``ef0d3d9345fb16874685ebffb62c8e13431e2597d806b5e5b933a72392d9c949``.

The grade, ``make vt-1067``, 12:41:32 to 12:45:41 UTC:

* Verdict: exit 0.
* Time: 248.91 s.
* Synthesis ran again on the changed RTL. The netlist ``build/synth_1067/lmm_stepper.v`` is
  byte-identical to the one before (``c75d3803c4d6``).
* The flow started anew at its synthesis step: ``constraints/lmm_stepper.sdc`` differs from the
  copy in the grade's earlier work folder, because the constraints changed at commit ``b5b8a53``,
  after that layout.
* The changed flow scripts act on no part of the grade: "Scan swap: 15931 flip-flops, 1325 clock
  gates on scan_en, 0 macro clock gates with SE low", and "SRAM clock pins held off the tree: 14,
  0 of them behind a clock gate".
* Final DEF: ``c8b43d52fd237477246b5e0912990b9f70abf780184eb05316928d1d9526af32``, the grade's
  released digest.

Release 1.2's netlist, ``make synth SYNTH_DIR=build/rel_synth_937`` in a folder of its own,
9.23 s: ``0cd67981876e``. That is byte-identical to ``build/synth/lmm_stepper.v`` and to
release 1.2's rebuilt tree.

Layouts read by the sign-off configurations (``[files]``):

* ``signoff/lmm_stepper.toml`` (release 1.2) reads
  ``build/flow/results/asap7/lmm_stepper/metal_eco/6_final.def``, ``ef0d3d9345fb``, the digest
  of release 1.2's rebuilt layout, and ``build/synth/lmm_stepper.v``, ``0cd67981876e``. Its
  ``[frozen]`` start is release 1.1's rebuilt DEF.
* ``signoff/lmm_stepper_1067.toml`` (the grade) reads
  ``build/flow/results/asap7/lmm_stepper/g1067_vt/6_final.def``, ``c8b43d52fd23``, the layout
  of the ``make vt-1067`` above, and ``build/synth_1067/lmm_stepper.v``, ``c75d3803c4d6``.

The sign-off runs below read the changed RTL: ``rtl/lmm_ram_state.sv`` ``5dfec4e97ad0`` and
``rtl/lmm_ldmem.sv`` ``a09cbb06efeb`` in each report's inputs. They ran one at a time, each with
``-j 4``, in a clone of branch ``release`` at commit ``f1c3203`` with the project's build folder
and the lock that ``signoff lock`` reads beside it. In the work tree ``signoff lock`` gives LOCK
N/A, since no lock stands beside it. In the clone, ``signoff lock`` gives LOCK PASS, 0 of 185
locked files missing or changed.

========================================================  ================  =======================================  ========
command (``signoff run CONFIG ... -j 4 --out``)           start (UTC)       items                                    time
========================================================  ================  =======================================  ========
``lmm_stepper.toml --only lock,design,bench``             12:49:51          lock 3 of 3, design 14 of 14 (22 s),     38.71 s
``build/signoff/rev_bench_937``                                             bench 14 of 14 (36 s)
``lmm_stepper_1067.toml --only lock,design,bench``        12:50:54          lock 3 of 3, design 14 of 14 (21 s),     36.68 s
``build/signoff/rev_bench_1067``                                            bench 14 of 14 (34 s)
``lmm_stepper.toml --only equiv,rtl``                     12:51:42          equiv 6 of 6 (44 s), rtl 7 of 7 (367 s)  375.06 s
``build/signoff/rev_eq_937``
``lmm_stepper_1067.toml --only equiv,rtl``                12:58:02          equiv 6 of 6 (36 s), rtl 7 of 7 (354 s)  362.46 s
``build/signoff/rev_eq_1067``
========================================================  ================  =======================================  ========

* Verdict of each: every check listed passed; SIGNOFF PARTIAL (``--only``), exit 0.
* Bench figures: ``bench_cycles_per_update=1`` for both parts, steady window 127.42 to 181.97 us
  (release 1.2) and 123.73 to 171.73 us (the grade).
* equiv and rtl are compared only with ``scan_en`` = 0; the 8 scan outputs are not compared.
* rtl is not a full proof. 882 of 49,180 compare points (release 1.2) and 886 of 49,180 (the
  grade) rest on 20,000 random cycles, from ``u_drift_corrector.gen_factor[0].partial_high[10]``
  on. The run ``--out build/signoff/eq937_809a18d``, on commit ``809a18d``'s RTL and the same
  layout, gave 880.
* Peak resident memory of one process: 0.78 GB in the bench runs and 4.1 GB in the equiv runs.

Not run here: the whole sign-off of any part, the power revision's layout and its other checks,
and the released parts' checks other than those listed.
