eco-01-rebuild: release 1.3 rebuilt as an engineering change
============================================================

Release 1.3 held the record spacing change in place in ``rtl/``, ``tb/``,
``model/`` and ``tests/cases``, and rebuilt release 1.2's database from
its commit by ``git archive``. The tree now holds release 1.2's design
itself, and the change is a folder of patches:

* ``rtl``, ``tb``, ``model``, ``tests/test_model.py`` and ``design.json``
  equal commit 51c5ed6. ``tests/cases`` does too, with two folders added
  for the directed runs of the review of release 1.4 (``lock_clear`` and
  ``valid_pause``) and their two rows in its README.
* ``eco/01_record_spacing`` holds ``rtl.patch``, ``bench.patch``,
  ``model.patch`` and ``cases.patch``: the changes from 51c5ed6 to release
  1.3 in ``rtl/burst_timing.sv``, the testbench and ``design.json``, the
  model and its unit tests, and the cases' scenarios and notes. The
  testbench patch also adds ``+cases=DIR``, so that a copy's bench reads
  the copy's cases.
* ``make eco1-sources`` copies the sources to ``build/eco/01_record_spacing``,
  applies the patches with no fuzz, generates every case again with the
  copy's generator and rewrites the copy's ``design.json`` to name the
  copy's files (``flow/eco_sources.sh``, ``flow/eco_design.py``). The
  regenerated cases equal release 1.3's committed cases, byte for byte.
* The frozen design is built by the stages that built release 1.2, from
  this tree alone. The patch stage (``make eco1-patch``) synthesizes the
  copy and patches the frozen design's final database as before.
* ``signoff/durian_ssc.toml`` judges the frozen design again, and
  ``signoff/durian_ssc_eco1.toml`` the patched layout, with the ``[frozen]``
  table and goals on its figures. Both include the locked limits and the
  shared ``signoff/common.toml``.

Result
------

Built at 8 threads in ``build/flow`` on commit 4643e43, then again after the
held-net routing moved to ``flow/held_routing.tcl`` (commit c8de1b8):

==========================  ===================================  ========
layout                      SHA-256 of the DEF                    equal to
==========================  ===================================  ========
frozen design (eco stage)   ``07c3dda3...ef93fed0c``  release 1.2's final DEF
first change (patch stage)  ``a33c086c...bc856d6c5e5``  release 1.3's patched DEF
==========================  ===================================  ========

``make start-check`` and ``make eco1-check`` compare the two DEFs with the
recorded sums and fail on any other file. The stage times were 94 s for
the clock tree, 285 s for routing, 81 s for the ECO stage, 26 s for the
change's sources, 11 s for its synthesis and 383 s for the patch.

The sign-off runs of both configurations on these layouts are recorded in
``runs/release-1.4.rst``. The form change moved no figure, so the record
rows of ``durian_ssc`` are release 1.2's and those of ``durian_ssc_eco1``
release 1.3's.
